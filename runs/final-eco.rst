final-eco: trials of the final stage's threshold-swap ECO and of a router session on a routed database
=======================================================================================================

These trials were run on 2026-12-24 beside run route-i, at two threads, first with the script of commit 1e7d4b6 and then with the version that answers design review R5.22 to R5.26.
The full-size trial is on the global routing database of run cts-next; the others are on the flow's small example design (ORFS ``gcd`` on the ASAP7 platform), routed from scratch in a scratch folder with the platform's own settings.
No routed database of ``sundew_enc`` existed when they were run, so the step has not yet been seen on extracted wires of the block.

A router session on a routed database
-------------------------------------

The example design was routed, ten BUFx2 and INVx1 cells were resized up in a fresh session on ``5_2_route.odb``, the cells were legalised and globally routed incrementally, and ``detailed_route`` was called in that session.
The router assigned tracks to every wire again and its first pass ended at about the count of the first routing from scratch::

    first routing:      Done with 1464 vertical wires ... Number of violations = 63
    fresh session ECO:  Done with 1478 vertical wires ... Number of violations = 65

So a fresh session routes every net again from its guides.
The route stage's ECO therefore stays in the router's own session (``flow/post_detail_route.tcl``), and a repair after the route stage must leave the wires alone.

Threshold swaps on the example design
-------------------------------------

The kit's LVT, RVT and SLVT cell LEFs were compared cell by cell with the implant layers left out; all 212 cells are equal in size, pins and obstructions.
The example design was loaded with all three flavours and timed on its extracted SPEF.

.. list-table::
   :header-rows: 1

   * - trial
     - margins (setup, hold)
     - before
     - after
   * - setup only (SLVT limit raised to 50% for the trial)
     - 0 ps, 0 ps
     - setup -242.1 ps on 44 endpoints, hold +28.6 ps
     - setup -133.8 ps on 42, hold +28.6 ps; 217 swaps faster over three rounds
   * - hold only (every RVT cell first moved to LVT)
     - -1000 ps, 45 ps
     - hold +32.1 ps
     - hold +35.1 ps; 38 swaps slower, setup unchanged at -165.9 ps

After each trial the SPEF was read again and the worst setup slack was the same to the femtosecond (-133.8013871716 ps both times), so ``replace_cell`` leaves the extracted parasitics in place.
The first version of the script kept the timer's path objects across swaps and crashed in ``PathExpanded::expand``; the paths are now read into names before any swap.
The resizer's own move (``repair_timing -setup -sequence vt_swap``) printed an empty move sequence and swapped nothing on the same design, so the script makes the swaps itself.

Full-size trial on global routing estimates
-------------------------------------------

``FINAL_ECO_PARASITICS=global_route`` on cts-next's ``5_1_grt.odb``, setup margin 20 ps, hold margin 5 ps::

    Final ECO, before (global routing estimate; margins: setup 20 ps, hold 5 ps)
      slow setup: worst -14.9 ps, total -0.03 ns
      fast hold: worst 4.9 ps, total 0.00 ns
    Final ECO setup round 1: 19 paths under the margin, 5 cells swapped faster; worst setup -14.9 ps, hold -24.2 ps
    Final ECO hold round 1: 4 paths under the margin, 5 cells swapped slower; worst setup -14.9 ps, hold -17.5 ps
    [WARNING FLW-0980] Final ECO: worst setup slack -22.4 ps after the swaps against -14.9 ps before; every swap is taken back
    Final ECO, after: 0 cells on another threshold (0 swaps faster for setup, 0 slower for hold); SLVT 1.7% of the cells
      slow setup: worst -14.9 ps, total -0.03 ns
      fast hold: worst 4.9 ps, total 0.00 ns

On estimated wires the figures that the swaps were judged on were not repeated by a fresh estimate, and the take-back restored the database's timing exactly.
This is the take-back's failing case: it is seen to act on a bad input.
The cause of the difference on estimates was not traced; the final stage always times on extracted wires.
The worst setup endpoint (``u_header_cache/g_bank[1].g_column[3]`` address, a long wire from a BUFx12f) gained nothing from a swap, as expected for a wire-dominated path.
The session took 10 min 36 s and 3.8 GB, of which about 3 min went to reading the SDC and estimating.

The same trial with the reviewed script (take-back only below both the start and the margin, last swap first; watched input drivers; slew limit; trial count)::

    Final ECO setup round 1: 19 paths under the margin, 5 cells swapped faster; worst setup -1136.9 ps, hold -24.2 ps; 9 trials
    Final ECO hold round 1: 4 paths under the margin, 5 cells swapped slower; worst setup -14.9 ps, hold -17.5 ps; 17 trials
    [WARNING FLW-0980] Worst setup slack -22.4 ps after the swaps against -14.9 ps before, under its margin; swaps taken back, last first
    Final ECO, after: 9 cells on another threshold (11 swaps kept, 6 faster for setup, 5 slower for hold, of 18 tried); SLVT 1.7% of the cells
      slow setup: worst -14.9 ps, total -0.04 ns
      fast hold: worst 5.0 ps, total 0.00 ns
      setup endpoints failing 5, hold endpoints failing 0
      slew pins over the limit 6 before, 6 after; capacitance pins 0 before, 0 after

The in-session figure of -1,136.9 ps shows how far the estimate goes wrong after a swap, so the pin checks were fooled as well.
One swap was taken back and the worst setup slack came back to its start, but the setup endpoints under 0 ps went from 2 to 5 and the total from -0.03 to -0.04 ns: the take-back looks at the worst slack only.
On extracted wires the in-session timing matched the SPEF read again on the example design, so the pin checks there judge real figures; a run on the block's extracted wires is still to come.
The session took 9 min 8 s and 3.8 GB.
