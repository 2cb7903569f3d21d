rel9: release 1.1 with the header-cache clock lead shortened
============================================================

Run rel9 is rel8 with one change in the tree stage: four BUFx2 ahead of each header-cache SRAM clock leaf buffer (``HEADER_SRAM_CLOCK_DELAY=4``, commit 086f05a), which rel8's global routing pointed to (record rel8).
It runs in a second clone at commit 086f05a, whose ``design.json`` is kept at commit ce14acf's content, as in rel8.
Synthesis, floorplan and placement are rel8's, taken over with their stamps, since their inputs are the same.
The tree stage and global routing ran on three threads beside rel8's router, and the route stage on 12.

Tree stage
----------

The tree is rel8's, with two clock nets split (worst register clock pin 39.7 ps at SS on the estimate), clk_axi 3.7 ps after clk and the port registers within +28.2 ps of the mean.
The chain moves each header-cache macro's clock about 68 ps later, and the own clock check on the tree database reads the lead against the earliest read register as:

.. list-table::
   :header-rows: 1

   * - macros
     - rel8
     - rel9
     - limit
   * - header cache, 8 macros
     - 96.9 to 109.2 ps
     - 25.8 to 40.3 ps
     - 150 ps
   * - tunnel table, 4 macros
     - 23.6 to 28.8 ps
     - 23.6 to 28.8 ps
     - 80 ps

The stage's repair met setup with its 20 ps margin (565 cells resized, 30 buffers, against rel8's 820 and 50), and its worst endpoint moved from the header-cache address pins to a subport engine's descriptor register.
Sign-off's equivalence check on the tree database passed 6 of 6 items.
The stage took 20 min on three threads (rel8 15 min on 12).

Global routing
--------------

Global routing ended with no overflow and a wire length of 1,380,056 um (rel8 1,395,068 um)::

    M2             1153096        425922           36.94%             0 /  0 /  0
    M3             1666480        580842           34.85%             0 /  0 /  0
    M4             1242469        446560           35.94%             0 /  0 /  0
    M5             1670256        227345           13.61%             0 /  0 /  0
    M6             1403779        302066           21.52%             0 /  0 /  0
    M7             1036112         19151            1.85%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - after global routing
     - rel8
     - rel9
   * - setup before repair
     - -136.4 ps, TNS -42.8 ns, 864 endpoints
     - -30.0 ps, TNS -3.1 ns, 830 endpoints
   * - setup after repair
     - -68.0 ps on 34 endpoints (header-cache address pins)
     - met with the 20 ps margin (693 cells resized, 51 buffers)
   * - hold repair
     - 2,258 endpoints, 1,711 buffers
     - 110 endpoints, 103 buffers (rel7: 93)
   * - time, threads
     - 43 min, 12
     - 38 min, 3

The hold repair is back to rel7's size. The chain and the thread count are the only differences between the two runs up to here, and which paths rel8's 1,711 hold buffers served was not traced.

Detailed routing
----------------

The route stage started at 16:01 UTC on 12 threads.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 55,832
     - 29 min
   * - 1
     - 8,484
     - 31 min
   * - 2
     - 6,467
     - 25 min
   * - 3
     - 265
     - 13 min
   * - 4, 5
     - 6, 0
     - 2 min

The router ended with no violation after 1 h 40 min, against rel7's 3 h 20 min over eight passes, with a peak of 36.6 GB (rel7 35.6 GB).
Pin access took 5 min before the passes.
The two extra stacks under each strap therefore cost the router no time that shows.

Timing on the router's wires
----------------------------

The route stage's ECO extracted the router's database in a session of its own and timed it in both modes, before any change::

    Before the ECO: clk_axi +28.9 ps from clk at the slow corner
    worst slack max -9.9
    worst slack min -3.3

Rel7 read -34.0 ps of setup, -13.0 ps of hold and +46.3 ps for clk_axi at the same point.
The ECO then shortened the clk_axi chain to 17 buffers (+7.5 ps on estimated wires), resized three ``mac_data`` port buffers over the 320 ps slew limit (333.4 ps at most), and repaired 242 setup endpoints against its 25 ps margin (5 buffers, 34 cells resized, 28 of them threshold swaps) and 51 hold endpoints (39 buffers).
It removed the wires of 2,357 nets for its own router call, which was running at this record's commit.

The session ended during that router call, which ended the stage without a stamp.

A resume from the router's database, tried and stopped
------------------------------------------------------

The next session kept the clone and tried to finish the route stage from ``5_2_route_router.odb``, which the stage writes after its router's last pass, by running the ECO script in a fresh session that read that database (commit 3341bba, reverted in the next commit).
The ECO repeated itself exactly: the same figures before it (+28.9 ps, -9.9 ps, -3.3 ps), the same 17-buffer clk_axi chain, 242 setup and 51 hold endpoints, and wires removed from 2,357 nets.
Its router call read every net's guides (1,258,055, against 1,228,765 in the stage's first call) and assigned tracks for the whole block, as the stage's own ECO call does too (README, known weaknesses).
At a fifth of its first pass it reported 0 violations, as the stage's first call did there, but held 34.4 GB after 5 min 56 s, against 19.5 GB after 3 min 34 s in that first call, and it still grew.
Run route-e, the earlier fresh-session try (flow/eco.tcl), had reached 44.7 GB at half of its first pass, and this machine has 47 GB, so the call was stopped there; whether it would have ended clean is not known.
The ECO therefore stays in the route stage's own session, and the route stage was run again in full from the global-routing stamp at 18:55 UTC.

Route stage, second run
-----------------------

The route stage ran again in full from 18:55 UTC on 12 threads, with the same inputs.
Its router repeated the first run exactly (55,832, 8,484, 6,467, 265, 6 and 0 violations after its six passes, 1 h 40 min), and so did the ECO up to its router call: the same figures before it, the same chain, the same repairs, and wires removed from the same 2,357 nets.
The ECO's router call took 51 min in the same session, with 9,166, 586, 323, 24 and 0 violations after its five passes, and the session peaked at 42.3 GB (a 16 GB swap file was added beside the 47 GB of memory while it ran, and was not touched).
The ECO took 1 h 9 min in all, and the route stage 2 h 57 min.
On the extracted wires after it, the ECO's summary reads::

    ECO after detailed routing (extracted), 0 router violations
      clk_axi from clk at the slow corner: +28.9 ps before, +10.4 ps after, chain of 18 buffers now 17
      cells: 102 added, 1 removed, 38 resized (27 of them threshold-voltage swaps in place), 0 moved, 570 reconnected; 6 port buffers; 2357 nets routed again, 351 more by the global router
      slow setup: worst -9.9 ps, total -0.02 ns before; worst 18.6 ps, total 0.00 ns after
      slow hold: worst 7.7 ps, total 0.00 ns before; worst 12.9 ps, total 0.00 ns after
      fast setup: worst 221.2 ps, total 0.00 ns before; worst 221.1 ps, total 0.00 ns after
      fast hold: worst -3.3 ps, total -0.03 ns before; worst -0.1 ps, total -0.00 ns after
      setup endpoints failing: 5 before, 0 after
      hold endpoints failing: 15 before, 1 after
      slew pins failing: 108 before, 0 after
      capacitance pins failing: 0 before, 0 after

These are the flow's own figures, with the flow's SDC and its margins, not sign-off's.
Routing took the worst setup endpoint from the ECO's 25 ps margin to +18.6 ps, 6.4 ps lower, against 37.3 ps in rel7.
clk_axi ends +10.4 ps from clk, within the own clock check's 20 ps, and the stage warns at the ECO's own 10 ps.
One fast-corner hold endpoint reads -0.1 ps; the final stage's ECO follows.
Total wire length after routing: 1,164,329 um (rel7 1,172,460 um at sign-off).

Final stage
-----------

The final stage (15 min on 12 threads) ran its threshold-swap ECO on extracted wires, with the flow's margins of 5 ps for setup and 2 ps for hold::

    Final ECO, before (extracted wires; margins: setup 5 ps, hold 2 ps)
      slow setup: worst 18.6 ps, total 0.00 ns
      slow hold: worst 12.9 ps, total 0.00 ns
      fast setup: worst 221.4 ps, total 0.00 ns
      fast hold: worst -0.1 ps, total -0.00 ns
    Final ECO, after: 2 cells on another threshold (2 swaps kept, 0 for setup, 2 for hold, 0 for slew, of 2 tried); SLVT 1.9% of the cells
      slow setup: worst 17.8 ps, total 0.00 ns
      slow hold: worst 12.9 ps, total 0.00 ns
      fast setup: worst 221.4 ps, total 0.00 ns
      fast hold: worst 2.9 ps, total 0.00 ns

Layout picture of the final database (``make image IMAGE_STAGE=6_final``): ``runs/rel9_final.png``.

Own checks
----------

``make own-checks`` in the clone on the final database passed every check (log of 22:28 UTC):

- Clock check, 18 of 18: clk_axi +10.4 ps from clk (at most 20); clk's 24,262 register clock pins at a mean insertion of 438.8 ps and a spread of 93.1 ps at SS; the header-cache macros 36.7 to 58.7 ps ahead of their earliest read registers (at most 150) and the tunnel-table macros 15.8 to 24.6 ps (at most 80).
- M7 reservation, 6 of 6: 25 bands, no signal or supply shape or via in them; 116,291 of 116,295 signal and clock nets carry routed wires.
- Utilisation, 3 of 3: 106,963 cells (16,324 um2) at the floorplan to 116,794 (17,889 um2), +9.2% and +9.6%.
- SLVT, 2 of 2: 2,201 of 116,794 cells, 1.9% (at most 25).
- Scan shift: 24,352 scan flops on 16 chains (15 of 1,617 or 1,618 on clk, one of 90 on clk_axi), 16 of 16 shift.
- Four-state reset, 19 of 19.

Hand-off views
--------------

``make views`` built the views from the final database, each Liberty model in a session with only its corner's libraries, and ``make check-views`` read them back: abstract 24 passed, Liberty SS, TT and FF 18 passed each, none failed.
Mean clock arrival in the view sessions: clk 385.9, 289.3 and 234.1 ps, clk_axi 441.8, 319.9 and 249.0 ps at SS, TT and FF (rel7: 393.4/448.2, 294.9/324.2, 238.5/252.1).

The view sessions time the block with the port drivers dropped and the clocks' source latency at 0, as the models are written, and there the worst hold slack reads -9.75 ps at SS, -8.10 ps at TT and -8.37 ps at FF.
Traced at FF in a session set up the same way, the worst are clk-to-clk_axi paths from ``u_control/u_csr/core_data`` to ``u_control/u_axi_slave/axil_rdata`` (-8.4 ps, with the SDC's 30 ps inter-clock uncertainty) and ``tm_data`` inputs into the input register (-6.1 ps at the least input delay).
With the clock ports driven as the SDC drives them, sign-off's slack check judges hold (below).
The figures suggest that the block's own hold on those paths depends on the drive of its two clock ports, and how rel7's view sessions read them was not recorded.

Sign-off
--------

A first whole run in a clone of commit aa4a4db (no ``../shared`` there, so its lock check read N/A) passed every check it reached, and its ir check failed only because the pending row ``sundew_enc:ir`` no longer had a miss under it (VDD 1.92%, VSS 1.40%).
It was stopped after its routing check, the row was removed (commit cec61e8), and the whole run was made again in the main clone at that commit, with ``build`` linked to rel9's build folder::

    signoff run signoff/sundew_enc.toml -j 14 --record

It took 46 min and ended ``SIGNOFF PASS sundew_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Excerpts of its report:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack, setup SS
     - +17.8 ps, ``g_queue[1].u_skid_queue/head_slot[2]`` to ``u_header_cache/g_bank[0].g_column[2].u_sram/u_macro/addr_in[5]``
   * - slack, hold FF / TT / SS
     - +2.9 ps (``u_header_build/header[278]`` to a scan input of ``u_header_cache/rd_data[316]``), +9.2 ps, +12.9 ps
   * - ir
     - VDD 1.923% (13.5 mV) at a header-cache clock delay buffer, VSS 1.404% (9.83 mV) at an output buffer, at most 2
   * - power
     - 49.97 mW on ``test=workload`` at TT
   * - clocks
     - register clock pin slew 44.3 ps at TT (at most 60); clk port skew 33.4 / 25.0 / 20.5 ps at SS / TT / FF (at most 50)
   * - electrical
     - 0 pins over; worst slew 312.8 ps (FF) and 311.5 ps (``mac_data[497]``, SS), at most 320
   * - routing, drc, lvs
     - 6 of 6, 3 of 3 (126 of 630 windows, 258 rules), 7 of 7
   * - equiv, rtl, gatesim
     - 6 of 6, 7 of 7 (24 of 75,659 compare points on random cycles), 24 of 24
   * - bench, coverage, mutants
     - 16 of 16, lines 100% and branches 99.34%, 28 of 30 and 18 of 20 caught
   * - size
     - 98,907 cells without buffers and ties (at most 147,000)

``runs/signoff.csv`` holds the run's figures.

A first run with the release bars (``--release``, commit cd2b671 in a clone on the same build folder) was stopped at a session's landing, after its routing check, with every check it had reached passed.
The release bars were then run in full at commit 0cd35b8 (only documents and the sign-off record changed since cec61e8), on the same build folder, with 14 jobs: ``signoff run signoff/sundew_enc.toml --release -j 14`` ended ``SIGNOFF PASS``, 29 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults), in 63 min.
Its record check compared the run's 16 figures with ``runs/signoff.csv`` and passed; setup +17.8 ps and hold +2.9 ps are the same as above.
The exceptions check, the last to end, ended 63 min into the run, against 46 min in the ``--record`` run.
