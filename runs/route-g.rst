route-g: clean checkout with the extraction and re-stitch fixes; route stage stopped after the ECO's router
===========================================================================================================

Run route-g is ``make NUM_CORES=8 signoff`` in a fresh clone with an empty ``build/``, on this machine's 48 GB with no swap, started at commit f74c20e.
The clone was moved to commit e097170 before its route stage began; the two commits differ in ``flow/eco.tcl`` (the port slew step), the design review and ``signoff/pending``, none of them an input of a stage before routing, so every stage ran with the inputs of commit e097170.
It is the first run with the scan re-stitch fix (R5.16), sign-off's equivalence check on the tree stage before routing (``make equiv-cts``), extraction in a session of its own (R5.17), the ECO's 15 ps setup margin and the ECO's port slew step.

The route stage failed after the ECO's router had finished, so ``make`` stopped there (``make rc=2`` after 4 h 12 min), and the ECO's routed database was lost.
The router's own database (``5_2_route_router.odb``) was taken through the flow's fill, final and GDS steps in a scratch work folder (``build/routeronly``) and judged by the whole sign-off there and by the own checks; these figures are for a database without the ECO.

Placement to global routing
---------------------------

The tree stage re-stitched chains 0 to 14 over 2,954 clock leaves (1,614 or 1,615 flops each), balanced clk_axi to 1.8 ps after clk on estimated wires and inserted 2,731 hold buffers.
Sign-off's equivalence check then passed on the tree stage's database::

    equiv-cts: 6 of 6 items of sign-off's equivalence check passed on the tree stage's database

Global routing ended with no overflow (1,386,210 um), and its repair met setup with the 20 ps margin (+20.0 ps) and hold with the 5 ps margin (+5.0 ps, 100 hold buffers) on estimated wires.

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - memory after it
   * - 0
     - 51,039
     - 31.2 min
     - 28.6 GB (peak 30.6 GB)
   * - 1
     - 8,663
     - 38.3 min
     - 30.5 GB (peak 33.1 GB)
   * - 2
     - 6,632
     - 28.1 min
     - 28.7 GB
   * - 3
     - 275
     - 14.6 min
     - 28.6 GB
   * - 4 and 5
     - 24, 0
     - 2.2 min
     - 28.2 GB

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 14:40:52, elapsed time = 01:54:30, memory = 28177.27 (MB), peak = 33110.25 (MB)

The router took 16 min longer than in route-f (1 h 38 min) on the same thread count; nothing else of size ran beside it, and the cause was not looked into.

ECO in the route session
------------------------

Both extractions ran in sessions of their own (``5_2_eco_before_extract.log``, ``5_2_eco_after_extract.log``), each in about a minute.
On extracted wires before the ECO, setup at SS was -25.8 ps, hold -8.9 ps, and clk_axi arrived 33.8 ps after clk.
The ECO shortened the clk_axi chain from 19 to 17 buffers (-6.1 ps on estimated wires), repaired 53 slew violations (61 buffers), sized the port buffer of ``mac_data[511]`` from BUFx2 to BUFx4 (334.1 ps to 273.4 ps against 320 ps), repaired 284 setup endpoints to +15.2 ps (7 buffers, 33 cells resized) and 215 hold endpoints to +5.1 ps (5 buffers), and took the wires off 2,750 nets (817 more by the global router).
Its router then ended clean:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 12,841
     - 27.6 min
   * - 1
     - 888
     - 30.5 min
   * - 2 to 4
     - 506, 28, 0
     - 9.1 min

The session held 28.9 GB before the ECO's router and 35.1 GB after it, with a peak of 39.4 GB by the router's count; ``time`` gave 40.3 GB for the stage.
The first pass again went over the whole die, with about as many violations as in route-f (13,110), so the patches that the in-session extraction removed there were not what made that pass long.

The stage then stopped::

    Error: detail_route.tcl, 73 missing value to go with key

The port slew step, run at global level, used the name ``before`` for a port's slew and so overwrote the ECO's timing figures of the same name, which the summary after the router reads.
The step's own test had run it alone, where no such name existed.
It is now a procedure (commit 27d554f), tested with the figures present.
The ECO's routed database was written only as the extraction's copy, which the script deletes after extraction, so nothing of the ECO's routing is kept.

Sign-off on the router's own database
-------------------------------------

``signoff run signoff/sundew_enc.toml -D work=build/routeronly`` on the router's own database after fill and GDS (commit e097170's configuration and ``signoff/pending``).
Every check that route-f failed on the re-stitch fault or on the ECO's geometry now passes; each of these failed only on its pending row of route-f, which nothing fails under any more::

    FAIL  equiv        6 of 7 items passed       fail pending/*: nothing fails under the pending row sundew_enc:equiv: remove the row
    FAIL  lvs          7 of 8 items passed       (the same for lvs)
    FAIL  gatesim      20 of 21 items passed     (the same for gatesim)
    FAIL  power        4 of 5 items passed       (the same for power)
    FAIL  rtl          7 of 8 items passed       (the same for rtl)
    FAIL  drc          3 of 4 items passed       (the same for drc; 126 of 630 windows)
    FAIL  routing      6 of 7 items passed       (the same for routing)

Those rows are removed from ``signoff/pending``.
What fails on this database:

.. list-table::
   :header-rows: 1

   * - check
     - route-g, router's own database
     - cause
   * - slack
     - setup -25.8 ps at SS on 87 of 50,147 endpoints (``u_header_cache/rd_data[12]`` to ``u_header_build/header[284]``); hold -8.9 ps at FF on 35, -4.8 ps at SS on 15
     - no ECO: these are the figures that the ECO repairs (route-f after its ECO: -7.5 ps on 1 endpoint, hold met)
   * - electrical
     - 106 pins over the 320 ps slew limit at SS (worst ``u_header_cache/_7890_/A2`` 381.3 ps), 53 at TT, 100 at FF
     - no ECO (route-f after its ECO: 1 pin)
   * - ir
     - VDD 3.94% (27.6 mV at ``sram_clock_leaf_9``, 12.2, 33.8 um), VSS 3.18% (22.3 mV at ``sram_clock_leaf_15``, 24.7, 67.5 um), against 3%
     - first sign-off IR on the present grid with the bench's workload; both worst points lie at the tunnel-table macros at the west edge; not analysed yet
   * - clocks
     - port skew of clk at SS 59.6 ps against 50 ps (``u_input_reg/in_data[235]`` at 395.7 ps against a mean of 455.3 ps), 253 of 1,132 port registers over; every other clock item passes
     - the tm_data input registers sit on the gated clock below ``u_input_reg/u_gate``, whose subtree arrives early

Over the func mode at SS in route-f, the 512 ``u_input_reg/in_data`` registers arrive 51.4 ps ahead of the block's mean clock arrival on average (30.7 to 61.6 ps), and 343 of the 353 port registers over the bound are theirs; they are the loads of the gated clock ``u_input_reg/gclk`` below ``u_input_reg/u_gate/u_icg``, placed at the west edge.
The ECO, had it finished, would have changed neither.

Own checks on the router's own database
---------------------------------------

Run in a second clone at commit e097170 on the same work folder:

- macro list: pass (8 fakeram_256x128, 4 fakeregfile_128x64)
- clocks: 17 of 18 passed; fails on clk_axi at +33.8 ps after clk (at most 20), which the ECO had brought to -6.1 ps on estimated wires before its router; clk spread 102.6 ps over 24,217 register clock pins, header-cache SRAMs 95.7 to 107.7 ps and tunnel-table regfiles 15.7 to 20.8 ps ahead of their earliest read register
- M7 bands: 6 of 6
- utilisation: cells and macros 52.3% of the core, 115,136 cells; SLVT 1.6%
- scan shift: 16 of 16 chains (1,614 or 1,615 flops and 90)
- four-state reset run: 19 of 19

The first call of the utilisation check there failed for want of the floorplan's database in the scratch folder (a link to it was then added); that was a fault of the scratch set-up, not of the design.

Sign-off's verdict on the router's own database, and its figures::

    SIGNOFF FAIL sundew_enc (not signed off): 17 passed; failed: gatesim, equiv, rtl, routing, power, drc, lvs; open: ir, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=17731 wire_length_um=1.1709e+06 power_mw=49.553 period_ns=1 setup_slack_ns=-0.025793 hold_slack_ns=-0.008905 ...

The seven checks in the failed list fail only on their stale pending rows.
Power at the bench's workload is 49.6 mW (route-b 50.3 mW); record fails on the moved cell area and setup figures and on the new ``power_mw`` figure, as its pending row says.
