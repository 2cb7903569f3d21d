ir-edge: straps at the die's west and east edges
================================================

Sign-off's IR check on route-i's routed database failed VSS and left VDD with almost no margin, at the bench's 49.9 mW::

    Net              : VSS
    Worstcase IR drop: 2.46e-02 V
    Percentage drop  : 3.52 %

The worst VSS pin is ``clkload639`` at (3.65, 77.76) um, 24.6 mV against the 21 mV limit.
VDD reads 20.7 mV (2.96%) at ``clkbuf_leaf_1_u_input_reg/gclk`` on the neighbouring rail, (3.62, 78.03) um.
The next VDD point is 20.1 mV at the east edge (``output1241``, 295.14, 86.67 um), and only 24 VDD pins read over 19.5 mV, all of them at these two places on the west and east edges.
Both worst pins sit among the ``tm_*`` input buffers and the input register's clock gate and leaves at the west edge.

We studied the cause with OpenROAD's analysis (``scripts/ir_cuts.tcl``, ``WORKLOAD_MW=49.9``, 2 threads) on a copy of route-i's ``6_final.odb``, and judged a grid change on copies of the same database.
The drop at a pin was split by solving the script's SPICE decks with ngspice for every node.

Own analysis against sign-off
-----------------------------

The script took 8 min 52 s and 3.5 GB, and printed::

    Clock cells kept at OpenSTA's power: 3716, 24.91 mW
    Load: cells 110.81 mW from OpenSTA, scaled by 0.0522 to 5.79 mW, clock cells 24.91 mW, macros 19.20 mW, 49.90 mW in all
    VDD worst cell pin drop 15.82 mV (2.26% of 0.70 V, limit 3%) at clkbuf_3_0_0_g_queue\[1\].u_skid_queue\/g_entry\[4\].data_clk (28.4580, 115.8300)
    VSS worst cell pin drop 15.16 mV (2.17% of 0.70 V, limit 3%) at FILLER_568_22 (3.3750, 155.5200)

Its worst VSS point is also at the west edge, at the end of another rail, but it reads 2.17% against sign-off's 3.52%, and 12.94 mV at sign-off's worst pin, about half of sign-off's figure.
The script spreads only 5.8 mW over all cells that drive no clock at one activity, so the cells at the west edge draw less than in sign-off's run, and the stack at (14.55, 77.76) um carries 28 uA against sign-off's 80 uA.
Its figures are therefore good for comparing grids, not for the margin to the limit.

Cause
-----

The first band of the M7 reservation starts 4 um from the die edge, so the first strap of each net stands at x = 10.56 um (VDD) and 14.56 um (VSS).
West of it the rails run 8.4 and 12.4 um from the core edge with a stack at their east end only.
The rail is M1 and M2 in parallel, about 28 ohm/um, and the heavy cells sit at its far end.
In sign-off's current file the VSS rail at y = 77.76 um carries 69 uA at x = 13.5 um and its stack 80 uA, eight times the 10 uA a stack of the drop budget in the Sundew-ENC plan (section "IR drop").

.. list-table:: Split of the drop at the two worst pins before the change (mV)
   :header-rows: 1

   * - pin
     - analysis
     - rail
     - stack
     - mesh between straps
     - bump site to strap
     - total
   * - ``clkload639`` VSS
     - sign-off, derived
     - 13.20
     - 6.47
     - 2.23
     - 2.73
     - 24.63
   * -
     - own
     - 8.72
     - 2.23
     - 1.44
     - 0.54
     - 12.94
   * - ``clkbuf_leaf_1`` VDD
     - sign-off, derived
     - 5.73
     - 6.03
     - 3.59
     - 5.38
     - 20.73
   * -
     - own
     - 3.72
     - 2.03
     - 1.40
     - 4.55
     - 11.70

Sign-off's split is derived from its own files.
The rail part is its pin voltage less the voltage beside the stack's foot, the stack part is the current in the stack's V2 cut times the seven cuts' 80.7 ohm of the kit's RC set-up, and the strap at 26.56 um (10.56 and 46.56 um for VDD) is found the same way from its own stack on that rail.
Rail and stack make 19.7 of the 24.6 mV on VSS and 11.8 of the 20.7 mV on VDD.

The mesh between the straps at 14.56 and 26.56 um is the smaller part.
Within 6 um of y = 78 um it is three 1.6 um VSS mesh straps (y = 73.55, 79.49 and 85.43 um) and pdngen's 0.06 um strap at 79.49 um.
Each mesh strap is opened once, at x = 22.40 to 22.69 um around the VDD landings, where three pieces about 1.07 um high in all are left, and it lands on each M9 strap through 42 to 48 V8 cuts (pdngen's strap through 14).
At 0.338 ohm per square that is 2.56 ohm of M8 and 0.3 ohm of cuts for one mesh strap from strap to strap, and 68 ohm for pdngen's strap.
Sign-off's current file has 0.82 mA on the strap at y = 73.55 um at x = 20 um, about 2.3 mV.
The strap at 14.56 um reads about 7 mV above its neighbour on the rails because its stacks carry the edge rows' current, so a denser mesh would leave the rail and stack drop where it is.

Fix
---

``flow/pdn.tcl`` adds a narrow M9 strap (0.44 um) of each net in the free strip between the core edge and the first band, VSS at x = 2.60 um and VDD at 3.40 um.
pdngen draws them, so that its own M8 straps, the mesh and the V8 arrays reach them, and ``flow/rail_stacks.tcl`` gives them a stack at every same-net rail as for any strap.
Under 0.5 um wide the two straps need only M9's minimum spacing, and their stacks keep about 0.6 um from the band.

At the east edge the core ends at 295.92 um, inside the last band (292 to 296 um), so no M7 track under a strap there is free.
A VDD strap of the same width stands over the band at 292.56 to 293.00 um, and its stacks keep their M7 on the last free track (291.79 um) and run the M8 landing 1.0 um east to the V8 cut under the strap.
M9 asks 1.0 um beside the last VSS strap, but pdngen dropped the strap without a message at 1.04 um and kept it at 1.12 um, so it stands 1.2 um away.
VSS gets no east strap, because its last strap is 5.4 um from the edge and sign-off reads 14.3 mV there.
The bump sites stay as they are, and ``scripts/power_sources.tcl`` would place them on the same straps.

The grid step reports::

    Rail stacks: 14281 single-cut stacks from M2 to M9, 0 crossings left without one
    Rail stacks: 884 more at rail ends beside a strap, 306 rail ends left without one
    M8 mesh: 5331 strap pieces, 70789 V8 cuts
    M8 mesh: 576 stacks from the SRAM M5 straps
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Before the change it built 13,598 stacks, 5,091 strap pieces and 69,657 V8 cuts.

Judging without a new placement
-------------------------------

On a copy of the routed database the VDD and VSS special wires and pins were deleted and the grid was built again with ``flow/pdn.tcl``, ``pdngen`` and ``flow/post_pdn.tcl``, as the floorplan stage runs them (about 1.5 min, 1.3 GB).
With the scripts unchanged this gave the floorplan stage's counts exactly, and the analysis read the same voltage at every one of the 304,312 pins of each net as on route-i's own grid.
Signal wires were left in place.

.. list-table:: Static drop, own analysis at 49.9 mW (mV)
   :header-rows: 1

   * - point
     - sign-off, route-i
     - before
     - after
   * - VSS, worst
     - 24.63 (3.52%)
     - 15.16 (2.17%), west edge (3.38, 155.52)
     - 12.41 (1.77%), clock buffer (55.73, 145.80)
   * - VSS, ``clkload639``
     - 24.63
     - 12.94
     - 5.07
   * - VSS, west 15 um, worst
     - 24.63
     - 15.16
     - 8.93, ``sram_clock_leaf_13``
   * - VDD, worst
     - 20.73 (2.96%)
     - 15.82 (2.26%), clock buffer (28.46, 115.83)
     - 15.79 (2.26%), same pin
   * - VDD, ``clkbuf_leaf_1``
     - 20.73
     - 11.70
     - 7.86
   * - VDD, west 15 um, worst
     - 20.73
     - 14.18
     - 12.63, ``sram_clock_leaf_9``
   * - VDD, ``output1241`` (east)
     - 20.06
     - 6.96
     - 5.67
   * - macro pins, VDD / VSS
     - 
     - 11.07 / 5.94
     - 11.01 / 5.97

At ``clkload639`` the split after the change is 1.02 mV of rail, 1.71 mV of stack, 1.79 mV of mesh from the new strap to the one at 26.56 um and 0.54 mV from the bump site, so rail and stack fell from 10.95 to 2.73 mV.
At ``clkbuf_leaf_1`` they fell from 5.75 to 1.68 mV, and at ``output1241`` from 2.20 to 0.74 mV.
The worst points of both nets are now inside the die and were not changed.
The west straps alone gave the same figures, apart from those at the east edge.

Cost
----

The change adds 683 stacks, 238 on each west strap and 207 on the east one.
Each new strap has one column of stacks, which takes one M3, one M5 and one M7 track along it (x = 2.57, 3.42 and 291.79 um), with short patches covering 6%, 10% and 10% of the column's height.
That is three tracks each out of 8,280 M3, 6,210 M5 and 4,658 M7 tracks, and two of the 51 M3, 38 M5 and 28 M7 tracks of the west strip.
Each stack also puts an M4 and an M6 patch of at most 0.085 um on one track beside its rail.
``scripts/check_m7.tcl`` finds no supply shape or stack in a band (6 passed), and the supply item of ``scripts/check_floorplan.tcl`` passes.
The smallest gap from a new shape to the other net is 50 nm on M8, the mesh's usual clearance at its openings, and 0.36 um on M9 between the two west straps.

The new shapes overlap 130 routed signal shapes on 85 nets (M3 88, M4 28, M5 5, M6 7, M7 2).
In the west strip they are 81 shapes on 61 nets, among them the input register's clock nets and ``in_data`` nets, and at the east 49 shapes on 24 nets, most of them ``mac_data`` port nets.
The west strip is where the routes from the ``tm_*`` pins come in on M4 and M6, so pin access there needs the router's judgement.

Sign-off's IR check on the new grid
-----------------------------------

Sign-off's own IR check was then run on the regridded copy of route-i's final database (the same file as the "after" column above), from a clone at commit 79e1b87 with ``signoff run signoff/sundew_enc.toml --only ir -D work=FOLDER --out FOLDER/signoff``, where the folder held the copy as ``6_final.odb`` beside route-i's netlist, GDS and SDC.
The check reran the bench's activity and power (49.9 mW, as in route-i's sign-off) and took 1,001 s::

    pass drop/VSS 2.0436 % (at most 3), 14.3 mV at output1205 (295.677, 86.94)
    pass drop/VDD 2.2854 % (at most 3), 16 mV at sram_clock_leaf_11 (24.705, 33.75)
    fail pending/* nothing fails under the pending row sundew_enc:ir: remove the row

.. list-table:: Sign-off's static drop at 49.9 mW
   :header-rows: 1

   * - net
     - route-i's grid
     - new grid, same placement and routes
   * - VSS
     - 24.6 mV (3.52%) at ``clkload639``, west edge
     - 14.3 mV (2.04%) at ``output1205``, east edge
   * - VDD
     - 20.7 mV (2.96%) at ``clkbuf_leaf_1_u_input_reg/gclk``, west edge
     - 16.0 mV (2.29%) at ``sram_clock_leaf_11``, west of the lower SRAM row

Both nets pass with the grid change alone.
The worst VSS point moved to the east edge, where VSS has no edge strap (14.3 mV, as the 14.3 mV read there before), and VDD's worst point is now an SRAM clock leaf buffer in its channel.
The pending row's failure is the tool's report that nothing failed under the row; the row stays until a routed run with the change is judged.

Not checked
-----------

- Sign-off's IR check ran on the new grid with route-i's placement and routes only (section above). A placement and routing with the grid has not been judged yet.
- No placement, routing or DRC ran with the change. The narrow M9 straps, the 1.0 um M8 landings at the east and the new mesh openings have not been through the kit's deck, and the routes above were not redone.
- The east strap's 1.2 um is set by what pdngen accepted in a trial, not by a rule.
- Sign-off's split is derived from its current and voltage files with the kit's via resistances, and sign-off uses resistances of its own.
