Runs
====

Every run of the flow on the real RTL of ``sundew_enc`` that decided something is listed here, failed ones too, and has a record of its own.
A run takes whatever RTL is in ``rtl/`` when synthesis starts, so the RTL column gives the commit, or the commit and the content hash of the files in ``design.json`` when the tree had changes.
Placed timing is with ideal clocks and placement parasitics, at the slow corner (SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, with the flow's SDC.
Timing after the tree has propagated clocks and placement parasitics, and routed timing is sign-off's, with extracted parasitics in the func mode.
Overflow at placement is the global placer's congestion estimate (share of overflowed routing tiles), since no global route has run yet.
Cells are placed standard cells without taps, and the SLVT share is counted the same way (``make slvt``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - core (um)
     - cells
     - SLVT
   * - `place-1 <place-1.rst>`_
     - 00c2dcf
     - placed
     - -335.9
     - -1,138.2
     - -7.3
     - 2.9%
     - not routed
     - 303.3 x 202.2
     - 122,197
     - 24.5%
   * - `place-2 <place-2.rst>`_
     - 116b558 (hash 572d0f39b190)
     - placed
     - -286.7
     - -690.6
     - -7.0
     - 2.2%
     - not routed
     - 291.6 x 194.4
     - 104,718
     - 0.8%
   * - `place-3 <place-3.rst>`_
     - fb5d2db
     - placed
     - -133.7
     - -284.8
     - -5.3
     - 1.9%
     - not routed
     - 294.6 x 196.6
     - 107,664
     - 0.4%
   * - `place-4 <place-4.rst>`_
     - c0b90ec
     - placed
     - -259.3
     - -4.5
     - not read
     - not read
     - not routed
     - 295.5 x 197.1
     - 109,425 synthesized
     - not read
   * - `place-5 <place-5.rst>`_
     - 5c83745
     - placed
     - -162.1
     - -2.4
     - not read
     - not read
     - not routed
     - 295.1 x 196.8
     - 108,694 synthesized
     - not read
   * - `cts-a <cts-a.rst>`_
     - 5c83745
     - clock tree; global routing stopped (GRT-0229)
     - -54.7 after the tree
     - -6.0
     - -55.3 (15 ps margin)
     - not routed
     - not routed
     - 295.1 x 196.8
     - 136,392
     - 1.3%
   * - `place-6 <place-6.rst>`_
     - 0760e8e
     - placed
     - -149.6
     - -11.8
     - not read
     - not read
     - not routed
     - 293.8 x 196.0
     - 106,510 synthesized
     - not read
   * - `route-b <route-b.rst>`_
     - 0760e8e
     - routed (capped), GDS, whole sign-off
     - -55.3 (sign-off)
     - -3.2
     - -10.6 (sign-off)
     - 0 (global routing)
     - 39,073 router; 16 deck rules
     - 293.8 x 196.0
     - 130,658
     - 1.3%
   * - `route-c <route-c.rst>`_
     - 0760e8e
     - global route (detailed routing stopped at 34.5 GB)
     - +20.1 (flow, 20 ps margin met)
     - 0
     - +5.0 (flow, 5 ps margin met)
     - 0 (global routing)
     - not routed
     - 293.8 x 196.0
     - 128,182 (ORFS count)
     - not counted
   * - `route-d <route-d.rst>`_
     - 0760e8e
     - global route; one detailed-routing pass on a copy
     - +20.1 (flow, 20 ps margin met)
     - 0
     - +5.0 (flow, 5 ps margin met)
     - 0 (global routing)
     - 50,321 after the first pass (copy without rail cuts)
     - 293.8 x 196.0
     - 115,155 (ORFS count)
     - not counted
   * - `route-e <route-e.rst>`_
     - 0760e8e
     - routed (0 violations), GDS, whole sign-off, no ECO
     - -24.9 (sign-off)
     - -0.87
     - -11.6 (sign-off)
     - 0 (global routing)
     - 0 router; 2 deck rules (9 markers); function wrong (R5.7)
     - 293.8 x 196.0
     - 115,155
     - 1.6%
   * - `route-f <route-f.rst>`_
     - 0760e8e
     - routed (0 violations), ECO in the route session, GDS, whole sign-off
     - -7.5 (sign-off)
     - -0.01
     - +1.1 (flow, FF, after the ECO); sign-off hold met
     - 0 (global routing)
     - 0 router; ECO geometry breaks routing, DRC and LVS (R5.17); function wrong (R5.16)
     - 293.8 x 196.0
     - 115,383
     - 1.6%
   * - `route-g <route-g.rst>`_
     - 0760e8e
     - routed (0 violations); the route stage stopped after the ECO's router (name clash, fixed after the run); the router's own database filled, streamed and signed off in a scratch folder
     - -25.8 (sign-off, no ECO)
     - -0.58
     - -8.9 (sign-off, FF, no ECO)
     - 0 (global routing)
     - passes (126 windows); routing and LVS pass; function equal to the RTL
     - 293.8 x 196.0
     - 115,136
     - 1.6%
   * - `route-h <route-h.rst>`_
     - 0760e8e
     - global routing as in route-g; stopped by hand in the router's second pass, which ran at about half route-g's speed on this machine
     - +20.0 (global routing, estimated)
     - not read
     - +5.0 (global routing, estimated)
     - 0 (global routing)
     - not routed to the end
     - 293.8 x 196.0
     - not counted
     - not counted
   * - `route-i <route-i.rst>`_
     - 0760e8e
     - routed (0 violations), route-stage ECO routed clean, final stage with the extended threshold-swap ECO, whole sign-off: ir and clocks open
     - +3.8 (sign-off)
     - 0.00
     - +0.5 (sign-off, FF)
     - 0 (global routing)
     - passes (126 windows); routing and LVS pass; function equal to the RTL
     - 293.8 x 196.0
     - 116,228
     - 1.7%
   * - `rel7 <rel7.rst>`_
     - 0760e8e
     - clean clone, flow of c95a8f6 (edge straps, clock net split): routed (0 violations), route-stage ECO routed clean, final stage, whole sign-off: SIGNOFF PASS, release 1.0 (commit e036fc7)
     - +6.9 (sign-off)
     - 0.00
     - +3.4 (sign-off, FF)
     - 0 (global routing)
     - passes (126 windows); routing and LVS pass; function equal to the RTL
     - 293.8 x 196.0
     - 116,158
     - 1.6%
   * - `eco1 <eco1.rst>`_
     - 0760e8e with ``eco/01_rtl.patch``
     - ECO 1 on rel7's routed database: edits, register comparison (0 differ), repair and incremental global routing; detailed routing of 3,430 nets (try 10) ends with 0 violations; setup missed on the extracted wires (a patch cell 50 um from a critical driver); final stage with threshold swaps
     - -52.6 (final stage, SS)
     - -4.80
     - +3.2 (extracted, FF)
     - 
     - not run
     - 293.8 x 196.0
     - 116,490
     - 
   * - `rel8 <rel8.rst>`_
     - 3179100 (release 1.1)
     - flow of ce14acf (three rail stacks a strap crossing) in the main clone: global routing with its repair; router stopped in its third pass (55,420 and 9,095 violations after passes 0 and 1)
     - -68.0 (global routing estimate, 34 header-cache address pins)
     - -0.78
     - +5.0 (global routing estimate)
     - 0 (global routing)
     - not routed
     - 293.8 x 196.0
     - 
     - 
   * - `rel9 <rel9.rst>`_
     - 3179100 (release 1.1)
     - flow of 086f05a (header-cache clock chain) from rel8's placement: tree stage, global routing with its repair, router 0 violations, route-stage ECO routed clean (the stage run a second time), final stage, whole sign-off at commit cec61e8: SIGNOFF PASS, release 1.1
     - +17.8 (sign-off)
     - 0.00
     - +2.9 (sign-off, FF)
     - 0 (global routing)
     - passes (126 windows); routing and LVS pass; function equal to the RTL
     - 293.8 x 196.0
     - 116,794
     - 1.9%

In place-3 the setup figures are those of the scan enable, which the flow SDC then timed at the functional period.
Timed again with the corrected SDC, the same database gives -111.0 ps and -2.6 ns (see its record).

``place_latest.png`` is the layout of place-3, and ``final_latest.png`` the routed layout of rel7, drawn by ``make image IMAGE_ODB=<rel7>/6_final.odb IMAGE_OUT=runs/final_latest.png``.
``rel8_grt.png`` is rel8 after global routing, drawn the same way from a copy of its ``5_1_grt.odb``.
``rel9_final.png`` is rel9's final database, drawn by ``make image IMAGE_STAGE=6_final`` in its clone.
Each shows standard-cell density in 1 um squares (fill, taps, M1 and M2 left out), the macros as labelled boxes, the M9 straps in orange and the reserved M7 bands in blue.

The choice of ``SKID_DEPTH`` from the first synthesis and the throughput run is recorded in `skid_depth <skid_depth.rst>`_.

``signoff.csv`` is generated by ``signoff run signoff/sundew_enc.toml --record`` and holds the main figures of the whole sign-off of rel9 (commit cec61e8, ``SIGNOFF PASS``; rel7's, at commit 4048791, are in its history); sign-off's record check compares later runs with it.

Studies on one stage's database, which change no flow figure by themselves, have records of their own: `ir-grid <ir-grid.rst>`_ (OpenROAD's IR analysis of the M8 mesh), `eco-hooks <eco-hooks.rst>`_ (the route stage's ECO hooks on route-e's routed database), `grid-drc <grid-drc.rst>`_ (sign-off's DRC on the floorplan's grid), `ir-cuts <ir-cuts.rst>`_ (OpenROAD's IR analysis and the current in single via cuts on route-f's tree stage), `views-route-b <views-route-b.rst>`_, `views-route-f <views-route-f.rst>`_, `views-route-i <views-route-i.rst>`_ and `views-rel7 <views-rel7.rst>`_ (hand-off views read back), `cts-skew <cts-skew.rst>`_ (the port register step after the tree), `ir-stacks <ir-stacks.rst>`_ (the stacks at the channel rail ends), `cts-next <cts-next.rst>`_ (both with the review fixes, through global routing), `final-eco <final-eco.rst>`_ (the final stage's threshold-swap ECO, and a router session started on a routed database) `ir-edge <ir-edge.rst>`_ (straps at the die's west and east edges, judged on route-i's routed database) `cts-leaves <cts-leaves.rst>`_ (overloaded register clock nets split after the tree, judged on rel7's tree stage) `rel7 <rel7.rst>`_ (the edge straps and the split from a clean clone through routing, the final stage and sign-off) and `ir-three-stacks <ir-three-stacks.rst>`_ (three rail stacks at each strap crossing, judged on rel8's tree stage).
