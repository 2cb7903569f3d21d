route-h: clean checkout at commit 7c4ff6b, stopped in the router's second pass
================================================================================

Run route-h is ``make NUM_CORES=8 signoff`` in a fresh clone of commit 7c4ff6b with an empty ``build/``, on a machine of the same kind as before (15 cores, 48 GB, no swap) but a new one.
It was to judge the ECO after its two fixes (R5.17 and the port slew step of commit 27d554f) on a database that sign-off's routing and DRC checks read.
It was stopped by hand 44 minutes into the detailed router's second pass, 3 h 34 min after its start, because at the rate measured the route stage alone would have needed about 6 h more.

Up to global routing
--------------------

Every stage up to global routing gave route-g's figures: 2,731 hold buffers after the tree, clk_axi 1.8 ps after clk on estimated wires, sign-off's equivalence on the tree stage 6 of 6, and a global route with no overflow and 1,386,210 um of wire, setup +20.0 ps and hold +5.0 ps after its repair (100 hold buffers).

Time on this machine
--------------------

The same work took about twice as long as in route-g.

.. list-table::
   :header-rows: 1

   * - step
     - route-g
     - route-h
   * - global routing with its repair (``5_1_grt``)
     - about 14 min
     - 24 min 11 s
   * - router pass 0
     - 31.2 min, 51,039 violations
     - 73 min 52 s (CPU 9 h 17 min), 51,156 violations, peak 30.4 GB
   * - router pass 1
     - 38.3 min
     - 40% done after 44 min when stopped

Route-g's router used 14 h 41 min of CPU over its 1 h 55 min, which puts its first pass at about 4 h of CPU against 9 h 17 min here for nearly the same work.
From 23:20 to 01:00 UTC other jobs ran beside the router (the tree-stage runs of records cts-skew, ir-stacks and cts-next at nice 19 for the last, and CI), and the router still held its eight cores (about 800% CPU) throughout.
The rate did not improve once they had ended, so the machine itself is slower, not the other jobs.
At that rate the router would have ended after about 4 h 30 min, the ECO about 2 h 30 min later, and a whole ``make signoff`` would take about 9 to 10 h.

Consequence
-----------

Nothing of this run was judged by sign-off; the ECO's result after its fixes is still unseen.
A whole run no longer fits in one working session on this kind of machine at 8 threads, so the next route run must either start with a session of its own for it, or shorten the route stage (the ECO's second router call, which visits the whole die, took 1 h 7 min in route-g).
