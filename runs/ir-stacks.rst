ir-stacks: rail stacks at the ends of the SRAM channel rails
============================================================

Sign-off's IR check on route-g's router database read 3.94% on VDD (27.6 mV at ``sram_clock_leaf_9``, 12.2, 33.8 um) and 3.18% on VSS (22.3 mV at ``sram_clock_leaf_15``, 24.7, 67.5 um) at the bench's 49.6 mW, against 3% (21 mV).
Both worst pins are SRAM clock leaf buffers in the tunnel-table channels.
This study found the cause with OpenROAD's own analysis (``scripts/ir_cuts.tcl``) and judged a grid change on the tree stage of a full flow run at commit 7c4ff6b (``4_cts.odb``, SHA-1 starting 9ceec1dd).

Set-up
------

The script ran as in record ir-cuts with ``WORKLOAD_MW=49.6``.
It scales every cell by one factor (0.2353 here) from OpenSTA's power at an input activity of 0.01 to the workload, so a clock leaf buffer, which switches every cycle whatever the workload, gets a quarter of its current.
We therefore also ran the script with every cell that drives a clock net kept at OpenSTA's figure (3,713 cells, 24.53 mW, on the database before the change) and only the rest scaled (by 0.056).
That run finds sign-off's two worst pins at nearly its figures (26.10 against 27.6 mV, 20.81 against 22.3 mV), so the split of the drop below comes from it.
The script now does this by default, and ``SCALE_CLOCK=1`` gives the single scale of the earlier records.
Run again in that form on the database after the change, it printed::

    Clock cells kept at OpenSTA's power: 3725, 25.07 mW
    Load: cells 104.94 mW from OpenSTA, scaled by 0.0508 to 5.33 mW, clock cells 25.07 mW, macros 19.20 mW, 49.60 mW in all
    VDD worst cell pin drop 16.54 mV (2.36% of 0.70 V, limit 3%) at clkbuf_3_1_0_g_queue\[1\].u_skid_queue\/g_entry\[4\].data_clk (50.7600, 117.9900)
    VSS worst cell pin drop 15.23 mV (2.18% of 0.70 V, limit 3%) at clkbuf_leaf_7_u_input_reg\/gclk (3.8340, 85.8600)

The split solves the script's SPICE decks with ngspice for every node voltage, with scratch scripts that are not kept.
For a pin, the mesh part runs from the bump sites to the top of the nearest stack on the pin's rail, the stack part from there down to the rail's M2, and the rail part from the stack along the rail to the pin.

Cause
-----

The rails in the SRAM channels are about 14 um long (11.07 to 25.00 um in the tunnel-table channels), and each crosses the centre of only one M9 strap of its net, so each had exactly one stack per net.
In the tunnel-table channels the VDD stack stands at x = 22.36 um and the VSS stack at 14.55 um.
The clock leaf buffers sit 1.5 um from the macro clock pins, at the far end of one of the two rails.
A regfile has two clock pins 0.144 um apart, so its two BUFx4 leaves are placed in the rows on either side of one rail.
In the lower tunnel-table channel all four leaves (20.6 uA each at OpenSTA's power) hang on the VDD rail at y = 33.75 um and draw 82 uA through its single stack, and the upper channel's four leaves do the same on the VSS rail at y = 67.50 um.

.. list-table:: Drop at the worst pins before the change, clock cells at OpenSTA's power
   :header-rows: 1

   * - pin
     - drop
     - mesh
     - stack
     - rail
     - stack on the rail
   * - ``sram_clock_leaf_9`` VDD (12.18, 33.75)
     - 26.10 mV (3.73%)
     - 7.00 mV
     - 6.63 mV
     - 12.47 mV
     - one, 10.18 um away
   * - ``sram_clock_leaf_15`` VSS (24.70, 67.50)
     - 20.81 mV (2.97%)
     - 2.15 mV
     - 6.11 mV
     - 12.55 mV
     - one, 10.15 um away

The plan's drop budget takes 10 uA a stack and a rail fed from both ends (1.2 mV for the two).
Here the rail is fed from one end over 10 um and its stack carries eight times that current, so rail and stack together take 19.1 mV at ``sram_clock_leaf_9`` and 18.7 mV at ``sram_clock_leaf_15``.
The header-cache channels have the same layout, and their bank-0 leaves read 10.6 to 11.8 mV on VDD, of which 5.5 to 6.2 mV is rail.

Fix
---

``flow/rail_stacks.tcl`` now gives a rail end a stack of its own where a same-net M9 strap lies over the end or at most 1 um past it.
The stack keeps to the plan's form (one cut on each of V2 to V8, on tracks, out of the M7 bands): V2 to V5 stand 0.1 um inside the rail end, and the M6 patch steps sideways to an M7 track under the strap, 0.06 um inside its edge.
An end is left out where that step would pass within 0.15 um of an SRAM M5 strap of the other net, because the mesh script copies SRAM stacks onto those straps afterwards.
The channel rails now have a stack at each end except in the east-most header channel, where the VDD strap stands 1.34 um past the rail end with a VSS M5 strap in between, so its 156 VDD rails keep one stack.
The floorplan step reports::

    Rail stacks: 13598 single-cut stacks from M2 to M9, 0 crossings left without one
    Rail stacks: 1190 more at rail ends beside a strap, 0 rail ends left without one
    M8 mesh: 5197 strap pieces, 69573 V8 cuts
    M8 mesh: 576 stacks from the SRAM M5 straps
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Before the change the mesh had 4,773 strap pieces and 69,947 V8 cuts, and the new landings open the other net's mesh straps in more places.

Results
-------

The floorplan, placement and tree stages were rerun with the change on 3 threads (the run before it used 8).

The tree stage took 28 min 49 s with a peak of 2.9 GB.
Both analyses were run on its database with the same set-up.

.. list-table:: Worst static drop, own analysis at 49.6 mW after the tree
   :header-rows: 1

   * - analysis
     - rail
     - before (commit 7c4ff6b)
     - after
   * - clock cells at OpenSTA's power
     - VDD
     - 26.10 mV (3.73%), ``sram_clock_leaf_9`` (12.18, 33.75)
     - 16.54 mV (2.36%), clock buffer ``clkbuf_3_1_0`` of the skid queues (50.76, 117.99)
   * -
     - VSS
     - 20.81 mV (2.97%), ``sram_clock_leaf_15`` (24.70, 67.50)
     - 15.23 mV (2.18%), ``clkbuf_leaf_7_u_input_reg/gclk`` (3.83, 85.86)
   * - script as it stands (one scale)
     - VDD
     - 11.53 mV (1.65%), header-cache mouth (183.49, 88.83)
     - 12.97 mV (1.85%), port buffer ``output1285`` (294.92, 86.67)
   * -
     - VSS
     - 10.71 mV (1.53%), header-cache mouth (186.54, 87.48)
     - 10.61 mV (1.52%), header-cache mouth (187.19, 87.48)
   * - macro pins, script as it stands
     - VDD / VSS
     - 10.83 / 5.93 mV
     - 10.71 / 5.88 mV

.. list-table:: Split at the two leaves, clock cells at OpenSTA's power
   :header-rows: 1

   * - pin
     - before
     - after
     - mesh
     - stack
     - rail
   * - ``sram_clock_leaf_9`` VDD
     - 26.10 mV
     - 12.50 mV
     - 7.42 mV
     - 3.01 mV
     - 2.07 mV
   * - ``sram_clock_leaf_15`` VSS
     - 20.81 mV
     - 6.85 mV
     - 1.50 mV
     - 3.52 mV
     - 1.83 mV

The bank-0 leaves of the header-cache channels fall from 10.6 to 11.8 mV on VDD to 6.0 to 6.4 mV, except ``sram_clock_leaf_3`` in the east-most channel, which keeps 11.6 mV.
The worst pins are now elsewhere and no longer at the SRAMs.
On VDD they are the clock buffers of the skid queues, 4 to 6 um from the nearest stack in the middle of a 12 um segment, and on VSS the cells at the west die edge, whose rails run 12.4 um from the core edge to the first VSS strap with no stack.
The script's own VDD figure rose because the port buffer ``output1285`` was placed 2.8 um further east this time, at the east end of a rail 8.4 um past its last VDD stack (8.01 mV at its old place).

Placement
---------

The placement and tree stages ran again because the floorplan's database changed, although no placement blockage did.
Their summary figures moved by less than 1%, apart from the hold buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - before (8 threads)
     - after (3 threads)
   * - placed cells, taps left out
     - 106,170, 16,413.7 um2
     - 106,156, 16,417.5 um2
   * - wire length after detailed placement
     - 895,816 um
     - 895,670 um
   * - overflowed tiles at the end of global placement
     - 1.19%
     - 1.17%
   * - cells after the tree, and cells and macros in the core
     - 114,962, 52.2%
     - 115,241, 52.3%
   * - setup and hold after the tree's repair
     - +20.0 ps, +5.0 ps, 2,731 hold buffers
     - +20.0 ps, +5.0 ps, 2,931 hold buffers
   * - clk_axi against clk at the slow corner
     - +1.8 ps
     - -4.0 ps

93% of the cells stand at another place than before (median 1.8 um). The thread count changed as well, so this cannot be put down to the grid, and the placement cannot be compared cell by cell.
``scripts/check_utilisation.tcl`` passes on the new tree stage (3 of 3).

Routing and DRC
---------------

Each channel end with stacks loses one M3 and one M5 track to a column of short patches about 0.6 um from the macro edge, and the M7 track under the strap edge, about 4 of the 880 vertical tracks of a header channel.
No new shape is on M7 in a reserved band (``scripts/check_m7.tcl`` on the new floorplan: no supply shape or via stack in a band).
For 223 of the 1,190 end stacks the M4 patch is on the track of a macro pin less than 1 um away, so those pins must leave by V4 at the pin or jog around it.

Sign-off's DRC alone on the floorplan's grid, streamed as in record grid-drc (126 windows, default seed), finds no judged marker before or after the change.
The markers in the six rules that stock blocks break too, which sign-off does not judge, grow from 16,340 to 17,157: M8.W.2 +290, V7.M8.AUX.2 +196, V5.M6.AUX.2 +195, M8.S.8 +70 and M8.S.6 +66.
The item ``gds/cells`` fails in both, because the floorplan's cells are not placed yet.

Bump sites
----------

The VDD grid centred on the die has rows at y = 0.17 and 200.17 um, outside the M9 straps (2.15 to 198.19 um), and ``scripts/power_sources.tcl`` leaves them out, as the plan's "IR drop" section says for a row that misses the straps.
That reading holds, since the section puts every site on an M9 strap and has no chip grid between the bumps and our straps.
If those ten sites were moved 2 um along the strap onto its end instead, ``sram_clock_leaf_9`` would read 23.58 mV instead of 26.10 mV before the change, so the model is not what breaks the limit.
The model is left unchanged.

Not checked
-----------

- No routed database and no sign-off IR check were run with the change. The figures are OpenROAD's analysis after the tree with placement parasitics, and sign-off uses the bench's own power per cell.
- The clock-kept analysis is a bound of our own making: it charges the clock at OpenSTA's activity and spreads only 5.3 to 5.9 mW over all other cells.
- Routing, the router's memory and pin access with the new patches were not tried, and DRC covered 126 of 630 windows of the floorplan only.
- The placement and tree stages ran on 3 threads where the run before used 8, so their differences are not all due to the grid.
- The script's cut groups count V5 to V7 of an end stack over a macro as SRAM cuts.
