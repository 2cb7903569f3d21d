eco1: ECO 1, the outer DF flag, on release 1.0's routed database
=================================================================

Release 1.0 is commit e036fc7, backed by run rel7.
ECO 1 makes TUNNEL[t].CONFIG bit 28 into SET_DF, which sets DF in the outer IPv4 header of a packet that is sent whole, and moves the ID to 0x53450002.
The RTL, model and bench changes are patches in ``eco/``, applied by ``make eco-src`` to a copy of the tree in ``build/eco1/src``, which ``make eco-synth`` synthesises exactly as release 1.0 was.
``eco/eco1.tcl`` then makes the change as named edits on rel7's ``6_final.odb`` in the flow variant ``eco1``, so 1.0's database is only read.
All runs below are in the rel7 build folder, whose 1.0 stages print up to date at this commit.

Registers whose next state changes
----------------------------------

``eco/compare_registers.py`` flattens both synthesized netlists, cuts every flop, clock gate and macro, and proves each register's next-state function and each output equal or not (ABC: SAT sweeping, then one SAT call per output left).
Against release 1.0 it finds exactly the list in ``eco/registers.txt``::

    compared 26250 cut points and ports; 50 left after SAT sweeping
    changed 50, new 43, removed 0
    REGISTERS PASS

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - why
   * - ``u_header_build/header[8k+6]``, k = 0, 2, ..., 62
     - 32 changed
     - bit 6 of an even lane can carry DF (lane O + 6)
   * - ``u_header_build/fields_q[323..338]`` (field sum)
     - 16 changed
     - the header-read sum reads the identification copy
   * - ``u_control/u_csr/core_data[0]``, ``[1]``
     - 2 changed
     - ID 0x53450002
   * - ``u_scheduler/ident_check[15:0]``
     - 16 new
     - identification plus DF's checksum share, issue stage
   * - ``g_queue[s].u_skid_queue/g_entry[i].entry_plan[175]``
     - 20 new
     - DF at the most significant end of each queue entry's plan
   * - ``u_scheduler/g_subport[s].u_engine/kept_q[96]``
     - 4 new
     - DF in each frame engine's packet copy
   * - ``u_scheduler/issue_fields_q[129]``, ``u_plan/set_df``, ``u_header_build/fields_q[279]``
     - 3 new
     - DF in the issue register, SET_DF of the looked-up tunnel, DF bit of the flags byte (a constant flop that 1.0's synthesis removed)

With an empty list the same run fails with ``REGISTERS FAIL`` and one line for each of the 93 registers (run of 2026-12-25, before the list was written), which is the check's failing case.

Trial of the edits
------------------

``make eco-trial`` runs the edits alone on 1.0's synthesized database (``1_synth.odb``) and compares the edited netlist with the new synthesis: 254 logic cells and 43 flops added, 57 gate inputs of the field sum moved to the identification copy, 1 buffer swept, and ``changed 0, new 0, removed 0``, ``REGISTERS PASS``.

Runs on the routed database
---------------------------

Every run reads rel7's ``6_final.odb`` and ``6_final.spef``, removes the 181,338 filler cells (the database has no metal fill), makes the edits and compares the edited netlist with the new synthesis before anything is placed or routed.

.. list-table::
   :header-rows: 1

   * - try
     - what happened
     - fix
   * - 1
     - stopped at the edits: ``no instance u_scheduler/_0475_``. Two of the four engines' pick nets were renamed by repair, and the flow's buffer removal had taken out the synthesis buffers that the script named instead
     - the gates ahead of those buffers (``_0473_``, ``_0460_``) name the nets (``ECO_PICK_DRIVERS`` in the Makefile)
   * - 2
     - the comparison failed with 291 registers all over the block: the miter tied each side's ``scan_out`` ports to one wire, so the synthesized netlist's constant 0 overrode the chain ends of the routed one
     - outputs left out of the comparison get a wire of their own on each side
   * - 3
     - comparison passed (``changed 0``), but timing before repair read -401 ps of hold at 8,351 endpoints: the flow SDC was read without ``::clock_tree_built``, so the port budgets counted from an ideal clock
     - parasitics, then the flag and the SDC, then the parasitics again, as in the route stage's ECO
   * - 4
     - timing right, but setup repair stopped with ``GRT-0703`` when its buffer removal met a routed net under incremental global routing
     - ``repair_timing -skip_buffer_removal``, and the identification adder placed among the registers it reads
   * - 5
     - edits, comparison and repair as below; the router, called in the same session, had 22.5 GB at 10% of its first pass and 32.8 GB at 20% (the full route of rel7 had 12.3 GB and 18.4 GB there), and the session stood at 35.4 GB when it was stopped, 16 min into the pass, before the machine's 47 GB ran out
     - the ECO split into three stages with a database each: edits, repair and incremental global routing (``eco-place``), detailed routing alone in a session that loads nothing else (``eco-drt``), extraction, timing and fill (``eco-route``)
   * - 6
     - the router session stopped at once: ``invalid command name "append_env_var"``
     - the session sources the flow's utilities
   * - 7
     - the router alone reached its first pass's end; see below
     - open

In tries 5 to 7 (the same edits and repair each time), after the edits and before any repair, the new nets estimated from placement and the rest extracted::

    slow setup -65.3 ps, slow hold -10.5 ps, fast hold -19.9 ps; setup endpoints 9, hold endpoints 3, slew pins 84

The nine setup endpoints are ``u_scheduler/ident_check[6..14]`` (the carry of the +0x4000 into the upper bits), the hold endpoints three new flops with short paths.
``repair_design`` inserted 24 buffers on 12 nets, setup repair at a 10 ps margin resized 32 cells (9 up, 23 threshold swaps) and inserted one buffer, and hold repair at 5 ps inserted 9 buffers::

    After repair, before routing: slow setup 10.2 ps, slow hold 10.3 ps, fast setup 219.6 ps, fast hold 5.0 ps

Incremental global routing, and the cells against rel7 at that point::

    Wires removed from 1385 nets; incremental global routing took the wires of 31 more; 1753 nets to route
    Cells against the start: 333 added, 1 removed, 13 resized, 0 moved, 189 reconnected

Every net that keeps its wires has its guides cleared before the router runs, because a router started on a routed database routes every net with guides again (``runs/final-eco.rst``).
On the flow's example design (ORFS ``gcd``, routed, ten cells resized in a fresh session and legalised without locking, so that global routing took the wires of 81 more nets), 358 of its 431 nets kept their wires unchanged through such a router call, and all nets were routed after it.

Router call (try 7)
-------------------

``make eco-drt`` on 12 threads, a session that loads only the database::

    Database read, 1753 nets to route: 0.5 GB resident
    pin access:  elapsed time = 00:12:58, memory = 1455 MB
    iteration 0: 10% 00:07:19 16.2 GB, 20% 00:12:09 26.6 GB, 30% 00:15:24 29.6 GB, 50% 00:27:23 30.8 GB, 90% 00:50:12 32.0 GB
    [INFO DRT-0199]   Number of violations = 11078.
    [INFO DRT-0267] cpu time = 10:16:03, elapsed time = 00:54:00, memory = 29890.86 (MB), peak = 33475.81 (MB)

.. list-table:: Violations after the first pass
   :header-rows: 1

   * - kind
     - count
   * - short
     - 4,591
   * - end-of-line keep-out
     - 2,403
   * - metal spacing
     - 1,294
   * - recheck
     - 1,308
   * - cut spacing (V3 to V6)
     - 990
   * - end of line
     - 491
   * - corner spacing
     - 1

The second pass brought the count down to 1,524 in 46 min (peak 35.0 GB)::

    [INFO DRT-0199]   Number of violations = 1524.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     10      0     12      0     85      0     21
    EOL                  0     20      0     13      0      4      0      2      0      1      0
    Metal Spacing      319    492      0     11      0      3      0      3      0      8      0
    Recheck              5     50      0     30      0      4      0      0      0      0      0
    Short                0    190      4     15      0      8      0      9      0      4      0
    eolKeepOut           0    117      0     39      0     24      0     12      0      9      0

The 319 M1 spacing violations are the same number after both passes, and the router, which routes from M2 up, cannot change M1. They most likely come from the cells' own M1 where new cells stand next to old ones, which has not been checked; more passes will not remove them.
The third pass did not finish: at 90% (16 min in) the router stopped with an error, so the ECO database was not written::

    Completing 80% with 1253 violations.
    [ERROR DRT-1231] Pin g_queue\[2\].u_skid_queue/g_entry\[0\].beat\[422\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin g_queue\[0\].u_skid_queue/g_entry\[1\].entry_plan\[11\]$_DFF_P_/SE does not have access point

Neither flop is new or next to a new cell, and both nets (``net18064``, ``net17645``) kept their wires.
The scan flop's SE pin has an M2 shape along the cell besides its M1 part, and the kept wire of ``net17645`` lands on that M2 shape at its far end from the pin's preferred access point.
The router names a pin so when a routing window holds a wire that touches the pin but none of the pin's access points, which it computes again in each session, for all cells.

The pass covers the whole die, as the route stage's own ECO router does (1 h 48 min and 41.7 GB in run route-i), so its time and memory do not follow the number of nets to route.
Its 11,078 violations against 1,753 nets to route, most of them shorts and spacing on M2 to M6, point at the nets that kept their wires: without guides the router cannot move them, so a new cell whose pins lie under such a wire, or a new net that must cross one, can only be left in violation.
The fix that follows from this is to take the wires, and keep the guides, of every net that runs over a new or moved cell or near a changed pin as well, so that the router may move them; try 8 does it.

Router call (try 8)
-------------------

Commit caa7c72, ``make eco-drt`` on 12 threads, from the same placed database.
Before the router, ``eco/eco1_free_nets.tcl`` takes the wires of three kinds of kept net and makes guides from those wires, so that the router's first passes route them again along their old course, to access points of its own session:

- the two nets of the pins named by DRT-1231 in try 7;
- nets with an M2 segment on a scan enable pin's M2 shape (the kind of pin that stopped try 7);
- nets with M1 or M2 shapes over a new or resized cell or within 0.108 um of it (three M2 tracks).

::

    Cells new or resized against release 1.0: 346
    Scan enable pins with an M2 shape: 39
    Kept wires: 2 nets named by the router; 559 nets with an M2 segment on a scan enable pin's M2 shape; 1116 more nets have M1 or M2 wires within 0.108 um of a new or resized cell
    Wires freed for rerouting along their old course: 1677 nets, 287760 guides

Two wider rules were measured on the same database in a session without the router, and left out: every pin with an M2 shape (D and SI of the scan flops, XOR gates, full adders and more) freed 14,455 nets, and a wire that does not end on its pin's stored preferred access point matched 107,344 nets, since the router often reaches a pin at another of its access points.

Frozen table against the database before routing
-------------------------------------------------

``signoff run --only frozen`` on a copy of the configuration that names ``5_1_eco1_prep.odb`` as the database (the copy was not kept), three times while the router of try 8 ran:

- first: placement found 4 changes (the swept inverter ``u_header_build/_17337_``, removed; the resized buffers ``u_scheduler/place12040``, ``place12183`` and ``place12184``, moved by 0.05 to 0.59 um), clock tree 26 changes, and 6 excepted names matched nothing: the names that hold brackets are escaped in the database, which ``?`` did not stand for;
- second, with those four cells excepted and ``??`` for each bracket: placement passed, clock tree still 26 changes;
- third, with ``*`` for the brackets: placement and clock tree passed (4 and 43 changes allowed); only ``FILLER*`` and ``DECAP*`` matched nothing, since the check leaves fill out, and both were taken off the list.

Router passes of try 8
----------------------

Pin access took 10 min 39 s (12 threads), as in try 7. The passes, from ``build/flow/logs/asap7/sundew_enc/eco1/5_2_eco1_route.log``:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - peak memory
     - violations after it
   * - 1 (first, incremental)
     - 1 h 01 min
     - 34.0 GB
     - 29,313
   * - 2 (incremental)
     - 1 h 06 min
     - 35.0 GB
     - 2,375
   * - 3 (incremental)
     - 26 min
     - 35.0 GB
     - 1,489
   * - 4 (repair of markers)
     - 12 min
     - 35.0 GB
     - 811: M1 spacing 319, M2 spacing 475, 17 others

With twice the nets to route (3,430: 1,753 from the edits and 1,677 freed), the first pass left 2.6 times try 7's violations; the second brought them to 2,375 (try 7: 1,524).

The markers of the second pass (``eco1_drc.rpt-1.rpt``, written by ``-drc_report_iter_step 1``) show what the 319 M1 spacing violations are: 330 M1 markers, each between a supply rail (VDD or VSS) and a clock net, on 177 nets, 166 of them nets that kept their wires, all with the tree's double-spacing rule, mostly the roots of the gated clocks (``clknet_0_*``).
A typical one lies between the top of a rail at y = 135.279 um and a clock net's shape at 135.297 um: 18 nm, the layer's own spacing, but half of the rule's.
These wires are release 1.0's, which passed sign-off (routing and the kit's DRC deck); the route stage's router ended on them with no violation.
So the router of an ECO session holds kept wires of a net with a non-default rule to that rule against the rails, and cannot move them in its incremental passes.
No check here was run to say why the route stage's router did not.
Cell against cell M1 was measured as well, on the database before routing: of the 296 abutments of a new or resized cell, the smallest gap between two M1 shapes of signal pins or obstructions was 27 nm, as in a sample of 2,272 abutments of old cells, so the cells' own M1 is not the cause.

The fourth pass, the first that may move kept wires, cleared everything but 17 markers and the rail markers, which did not move at all.
With the router's default of 64 passes and no database written before the last, the run was stopped at 30% of the fifth pass, about 3 h after it started.
Since try 7 had routed without DRT-1231 in its first two passes and left fewer violations other than the rail markers after its second pass (about 710 against about 1,580), freeing the nets at new cells did not help.

Router call (try 9)
-------------------

Commit ae00146, ``make eco-drt`` on 12 threads, from the same placed database:

- the two named nets and the nets on scan enable pins' M2 shapes lose their wires, with guides from them, as in try 8;
- the nets at new or resized cells keep their wires;
- the tree's double-spacing rule is taken off the nets that keep their wires;
- the router ends after its 20th pass at the latest, so that the database is written and its markers can be read.

In a session without the router, on the same database::

    Kept wires: 2 nets named by the router; 559 nets with an M2 segment on a scan enable pin's M2 shape
    Wires freed for rerouting along their old course: 561 nets, 164322 guides
    Double-spacing rule taken off 285 nets that keep their wires; kept on 0 nets routed again

Passes of try 9, from ``5_2_eco1_route.log``:

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - 1
     - 26 min (peak 31.9 GB)
     - 19,485, none on M1
   * - 2
     - 27 min
     - 1,597
   * - 3
     - 5 min
     - 731
   * - 4 to 11
     - 1 to 5 min each
     - 217, 194, 191, 180, 176, 176, 174, 173

Without the double-spacing rule on the kept clock wires the rail markers were gone from the first pass, and each of the first two passes took under half of try 8's time.
The 173 markers left after the eleventh pass (``eco1_drc.rpt-10.rpt``: 134 M2 shorts, 30 M2 end-of-line keep-out, 9 others) all lie within 0.5 um of a new or resized cell, 45 of them on a net of the patch; try 8, which freed the nets with M1 or M2 wires at those cells, had 17 markers besides the rail markers after four passes.
The run was stopped in its twelfth pass, 1 h 20 min in, without a database.

Router call (try 10)
--------------------

Commit 55047c6: the rules of try 8 (the two named nets, the nets on scan enable pins' M2 shapes, the nets with M1 or M2 wires within 0.108 um of a new or resized cell; 1,677 nets) with the double-spacing rule off the clock nets that keep their wires (285), and at most 20 passes.

Passes of try 10, from ``5_2_eco1_route.log`` (pin access 9 min 39 s, 12 threads):

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations after it
   * - 1
     - 30 min (peak 32.4 GB)
     - 28,339, 1 on M1
   * - 2
     - 26 min
     - 1,559
   * - 3
     - 6 min
     - 582
   * - 4
     - 2 min
     - 14
   * - 5, 6
     - 8 s, 6 s
     - 11, 11
   * - 7
     - 2 min
     - 0

::

    Detailed routing done in 76.3 min: 28.1 GB resident, 32.3 GB peak, 01:35:02
    Router violations left: 0

The routed ECO database ``5_2_eco1_route.odb`` was written, and ``make eco-final`` (extraction, timing on the extracted wires, fill, the final stage and GDS) was started on it.

Timing on try 10's extracted wires
----------------------------------

``make eco-route`` (``eco/eco1_finish.tcl``: extraction in a session of its own, then the flow SDC with the tree built and propagated clocks, both corners)::

    After routing, extracted: slow setup -94.3 ps, slow hold 13.2 ps, fast setup 220.2 ps, fast hold 3.2 ps; setup endpoints 582, hold endpoints 0, slew pins 16

The 582 endpoints are header builder registers (``u_header_build/header[*]``).
The worst path was read against rel7 on one slow corner in sessions of their own (same launch flop, same endpoint ``header[162]``):

.. list-table::
   :header-rows: 1

   * - 
     - rel7 (6_final.odb, 6_final.spef)
     - try 10 (5_2_eco1_route.odb, its extraction)
   * - ``ip_pair_q[32]`` QN: fanout, load, slew, delay
     - 3, 4.1 fF, 62.7 ps, 84.1 ps
     - 4, 17.7 fF, 225.3 ps, 154.7 ps
   * - ``_10284_`` (INVx3, fanout 24): slew, delay
     - 91.0 ps, 50.1 ps
     - 135.5 ps, 84.2 ps
   * - slack to ``header[162]``
     - +15.5 ps
     - -94.3 ps

The fourth load is the patch's ``eco1_lane22_1/B`` (NOR2x1), which the ECO placed at (194.3, 120.4) um, about 30 um left of and 20 um above its driver at (224.3, 100.2) um.
The SDFHx1 flop, which has only QN and the weakest drive, now drives that wire as well as the header builder's critical cone through ``_10284_``.
The repair before routing read +10.2 ps and did not act on it.
The reason: the script reads release 1.0's SPEF for every net after the edits, so a net whose pins the edits changed, such as this one, keeps 1.0's wire with three loads and no wire to the new load.
This was checked on the placed ECO database (``5_1_eco1_grt.odb``) in two scratch sessions on one slow corner (scripts not kept):

- with rel7's SPEF read after the edits, as the script does: the QN net has fanout 4 but 4.1 fF, and the path has +15.5 ps;
- with placement estimates for every net: the QN net has 13.5 fF (134.0 ps), and the path has +8.2 ps, since the estimates make the rest of the path faster than its routed wires.

Neither shows the miss. What would show it is rel7's SPEF for the nets that the edits left alone and placement estimates for the nets that they changed, for example from a copy of the SPEF without the changed nets; that has not been tried.
The fix that follows is to take that input from a buffered copy of the signal near the patch cell, or to place the cell next to its driver, and then repair on the extracted wires with incremental routing (design review R6.3). It has not been tried.

``make eco-final`` (fill, the final stage's threshold swaps in ``flow/final_eco.tcl``, GDS) ran on this database in 23 min and wrote ``6_final.odb`` and ``6_final.gds`` of the variant::

    Final ECO setup round 1: 588 paths under the margin, 873 cells swapped faster, 0 clock leaf buffers swapped slower; worst setup -52.6 ps, hold 3.2 ps; 1000 trials
    [WARNING FLW-0978] Final ECO stopped at its limit of 1000 trials
    Final ECO, after: 872 cells on another threshold (873 swaps kept, 873 for setup, 0 for hold, 0 for slew, of 1000 tried); SLVT 2.2% of the cells
      slow setup: worst -52.6 ps, total -4.80 ns
      fast hold: worst 3.2 ps, total 0.00 ns
      setup endpoints failing 381, hold endpoints failing 0

Swaps cannot make up a 13.6 fF wire on an SDFHx1 output, so release 1.1 misses setup by 52.6 ps at SS on this database.

Checks on the ECO's final database
----------------------------------

``signoff run signoff/sundew_enc_eco1.toml --only routing,frozen,goals,placement --out`` a scratch folder, at commit 2dd986e::

    PASS  placement    4 of 4 items passed, 110 s
    PASS  frozen       6 of 6 items passed, 427 s
            note: placement: frozen.except allows 4 changes
            note: clock_tree: frozen.except allows 43 changes
    PASS  routing      6 of 6 items passed, 985 s
    ERROR goals        5 of 7 items passed, 0 s
    SIGNOFF FAIL sundew_enc_eco1 (not signed off): 3 passed; failed: goals; not run: ...

The two goal items that did not pass are the bench's latency and throughput, which this partial run did not measure (``this run measured no figure bench_max_latency_cycles``); the ECO's own goals pass with cells added 333 (at most 400), removed 1 (50), moved 3 (100) and nets rerouted 3,441 (3,600); 852 cells were resized, most of them by the final stage's threshold swaps.
This is not a sign-off: slack, drc, lvs, equiv and the rest did not run, and setup at SS is known to miss (-52.6 ps).

``make eco-own-checks`` on the same database: macros, clocks (18 passed), M7 bands (6), utilisation, scan shift (16 chains, 24,350 scan flops, lengths 90 to 1,628) and the four-state bench of the patched copy (19, ID 0x53450002) all pass, 0 failed.
