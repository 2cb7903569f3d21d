cts-next: the port register step, the rail end stacks and the review fixes through global routing
==================================================================================================

Records cts-skew and ir-stacks judged their changes each on a database without the other, and the review that followed (design review R5.18 to R5.21) changed both.
This run builds floorplan, placement and the tree stage with all of it, at commit 87bd79b, on 6 threads, from the synthesis of a full run at commit 7c4ff6b (same RTL and synthesis inputs).
It ran to ``make equiv-cts``, and then the flow's global routing step alone (``do-5_1_grt`` with the route stage's settings, 8 threads).

Floorplan
---------

With the M6 step of an end stack kept 0.15 um clear of SRAM M5 straps of both nets (R5.18), fewer ends get a stack::

    Rail stacks: 13598 single-cut stacks from M2 to M9, 0 crossings left without one
    Rail stacks: 884 more at rail ends beside a strap, 306 rail ends left without one
    M8 mesh: 5091 strap pieces, 69657 V8 cuts
    M8 mesh: 576 stacks from the SRAM M5 straps
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Record ir-stacks had 1,190 end stacks and no end left out.
We wrote every supply shape of M3 to M7 out of the floorplan databases and ran KLayout's spacing check on each layer (18, 24, 24, 32 and 30 nm) with a scratch script that is not kept.
It finds the one M6 pair of R5.18 on the floorplan of record ir-stacks, at (215.512, 52.704) to (215.608, 52.728) um, and nothing on any of these layers on this floorplan or on that of the run at 7c4ff6b.
The kit's deck was not run on this floorplan.

Tree stage
----------

The port register step now chooses its groups in every round (R5.20).
On this placement the input register group was not early enough to be chosen, and two others were::

    Port registers of clk: 1132 in 37 groups
    Port registers on u_merge/g_residue\[0\].gclk: 2, mean -9.2 ps from the block's at the slow corner, 2 buffers at the root
    Port registers on u_output/gclk: 512, mean +4.2 ps from the block's at the slow corner, 2 buffers at the root
    Port registers of clk at the slow corner: worst +26.5 ps from the mean (g_queue[0].u_skid_queue/g_entry[4].beat[0]$_DFF_P_)
    Clock arrival at the slow corner: clk_axi 3.6 ps after clk, 19 buffers at its root

No group was left outside 30 ps, so no group line or warning FLW 974 followed.

.. list-table::
   :header-rows: 1

   * - figure
     - run at 7c4ff6b (8 threads)
     - this run (6 threads)
   * - worst port register of clk at SS, estimated wires
     - -48.9 ps (``u_input_reg/in_data[235]``, record cts-skew)
     - +26.5 ps
   * - setup after repair, flow log
     - +20.0 ps
     - +19.9 ps (1 endpoint under the 20 ps margin)
   * - hold after repair, flow log
     - +5.0 ps, 2,731 hold buffers
     - +5.0 ps, 3,071 hold buffers
   * - sign-off equivalence on the tree stage
     - 6 of 6
     - 6 of 6
   * - tree stage time and peak
     - not read
     - 35 min 33 s, 3.0 GB

Static drop
-----------

``scripts/ir_cuts.tcl`` (clock cells at OpenSTA's power, the rest scaled to the 49.6 mW workload; SRAM cuts now only those on an SRAM M5 strap, R5.21) on this tree stage::

    Load: cells 110.26 mW from OpenSTA, scaled by 0.0498 to 5.49 mW, clock cells 24.91 mW, macros 19.20 mW, 49.60 mW in all
    VDD worst cell pin drop 15.78 mV (2.25% of 0.70 V, limit 3%) at clkbuf_3_0_0_g_queue\[1\].u_skid_queue\/g_entry\[4\].data_clk (28.4580, 115.8300)
    VDD worst macro pin drop 11.06 mV (1.58% of 0.70 V, limit 3%) at u_tunnel_table/g_macro\[0\].u_regfile/u_macro (6.3400, 19.1040)
    VSS worst cell pin drop 15.06 mV (2.15% of 0.70 V, limit 3%) at clkbuf_leaf_21_u_input_reg\/gclk (3.3480, 155.5200)
    VSS worst macro pin drop 5.94 mV (0.85% of 0.70 V, limit 3%) at u_tunnel_table/g_macro\[0\].u_regfile/u_macro (6.3400, 18.7200)

The worst points are the same kind as in record ir-stacks (skid queue clock buffers on VDD, west-edge input register leaves on VSS), and the 306 ends left without a stack did not bring the SRAM leaves back to the top.
The SRAM cut groups now count 424 VDD and 408 VSS cuts on each of V5, V6 and V7 (the end stacks' cuts over the macros had raised V6 and V7 to 533 before), and the largest SRAM cut current is 146.8 uA.

Global routing
--------------

Global routing ended with no overflow on any layer::

    M3             1692651        577675           34.13%             0 /  0 /  0
    M5             1697537        243113           14.32%             0 /  0 /  0
    M7             1063050         23162            2.18%             0 /  0 /  0
    Total          8306617       2039995           24.56%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1402716 um

Its repair met hold but not setup::

        final |       1 |     544 |       74 |      3 |    37 |    +0.0% |  -12.427 |    -6261.6 |      -23.2 |      3 | u_header_cache/g_bank\[1\].g_column\[3\].u_sram/u_macro/addr_in[7]
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 526 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure after global routing and its repair
     - route-h (commit 7c4ff6b, 8 threads)
     - this run
   * - overflow
     - 0
     - 0
   * - wire length
     - 1,386,210 um
     - 1,402,716 um
   * - setup, flow's estimate
     - +20.0 ps
     - -12.4 ps on 3 endpoints
   * - hold, flow's estimate
     - +5.0 ps, 100 hold buffers
     - +5.0 ps, 526 hold buffers
   * - time and peak
     - 24 min 11 s
     - 39 min 44 s, 4.2 GB

The three setup misses are address pins of one header-cache macro (``g_bank[1].g_column[3]``).
Timed in a session of our own on global-route parasitics (SS, 14.9 ps short), the path runs from ``u_header_cache/rd_block[1]`` through the scheduler's bank select to the macro's address, and its last stage is a BUFx12f that drives 35 fF over a wire of 87 ps to ``addr_in[7]`` (196 ps of slew at the pin).
The macro's clock comes from ``sram_clock_leaf_7`` on a leaf of the main tree at 319.7 ps, while the launch register sits behind the register tree's delay chain at 526.6 ps.
No stage of this run changed that path's logic or the macro clock step, so the miss most likely follows from this run's placement on 6 threads, but that was not shown; it is the kind of miss that the route stage's ECO repairs on extracted wires.

First pass of the router
------------------------

The flow's detailed routing step then ran on this global route with 12 threads, to see the new stacks' effect on pin access and the first pass, and the time at a higher thread count on this machine.
It was stopped by hand at the start of the second pass (the setting meant to stop it after one pass did not reach the router), so no violation report was written.

.. list-table::
   :header-rows: 1

   * - figure
     - route-h (8 threads, commit 7c4ff6b)
     - this run (12 threads)
   * - pin access
     - 12 min 11 s
     - 8 min 56 s, no pin without an access point
   * - pass 0 violations
     - 51,156
     - 49,834
   * - pass 0 time, CPU time
     - 73 min 52 s, 9 h 17 min
     - 43 min 43 s, 8 h 26 min
   * - pass 0 memory
     - 29.1 GB, peak 30.4 GB
     - 29.1 GB, peak 31.6 GB

The router found access to every pin beside the new end stacks, and its first pass ended with 1,322 fewer violations than route-h's.
On 12 threads the first pass took 59% of route-h's time for 1.2 GB more peak memory, so the thread count, not memory, sets the route stage's length on this machine. Route-h's first pass had other jobs beside it for part of its time (see its record), and this one had none, so part of the gain may come from that.

Not checked
-----------

- Detailed routing only through its first pass, so neither the router's end state nor the kit's rules are known. The placement and tree stage ran on 6 threads, and the full flow runs on 8, so this placement will not repeat exactly in a full run; the port register step chose different groups here than in record cts-skew.
- No sign-off check but equiv. The clocks item on extracted wires, IR with the bench's own power per cell, DRC and the router's pin access at the 223 or more end stacks beside macro pins are still to be seen.
- Which of the 306 ends left out matter was not studied beyond the worst-drop figures above.
