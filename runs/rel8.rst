rel8: release 1.1 from RTL
==========================

Run rel8 lays out release 1.1 from its RTL: release 1.0's RTL with SET_DF and the plan's two drops for illegal profiles (design review R7.1, R7.2), and a floorplan whose full-width M9 straps take three rail stacks at each crossing (R7.3, record ir-three-stacks).
It is ``make NUM_CORES=12`` in the main clone with an empty ``build/`` (a link to a cache folder), with the flow inputs of commit ce14acf, on 12 threads throughout.
Commit 6e6bf85 later added a bench run to ``design.json``, which is a synthesis input by its whole content, so the clone keeps ``design.json`` as of ce14acf while the run goes on.
Synthesis ran a second time for that reason, with the same inputs as the first, and wrote a netlist of the same size (15,616,955 bytes); its content was not compared with the first, which it replaced.
Every later stage then printed up to date.

Stages to global routing
------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - synthesis
     - 3 min (Yosys)
     - 107,233 cells, 723 more than release 1.0's frozen RTL
   * - floorplan
     - 3 min
     - 41,195 rail stacks, 14,959 mesh pieces, 63,257 V8 cuts, both supply nets in one piece
   * - placement
     - 11 min
     - global placement's routing overflow estimate 0.86% of tiles; WNS -131.2 ps, TNS -18.8 ns at SS with ideal clocks (place-6: -149.6 ps, -11.8 ns)
   * - tree
     - 15 min, 3.2 GB
     - two clock nets split (worst register clock pin 39.7 ps at SS on the estimate), clk_axi 3.7 ps after clk, port registers within +28.2 ps of the mean; repair met setup with its 20 ps margin and hold with 5 ps, area +1.2%
   * - tree-stage equivalence
     - 
     - 6 of 6 items of sign-off's equivalence check pass
   * - global routing
     - 43 min, 4.4 GB
     - no overflow; wire length 1,395,068 um; repair left setup at -68.0 ps on 34 endpoints and met hold with 1,711 buffers

Global routing's resources against rel7's show the two extra stacks under each strap on M3, M5 and M7 (about 1.5%, 1.6% and 2.5% fewer resources)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1153096        431261           37.40%             0 /  0 /  0
    M3             1666480        592126           35.53%             0 /  0 /  0
    M4             1242469        446858           35.97%             0 /  0 /  0
    M5             1670256        238446           14.28%             0 /  0 /  0
    M6             1403779        299376           21.33%             0 /  0 /  0
    M7             1036112         17458            1.68%             0 /  0 /  0
    Total          8172192       2025525           24.79%             0 /  0 /  0

Setup after global routing
--------------------------

Rel7's repair after global routing met its 20 ps margin on every endpoint.
Here 34 endpoints are left, all address pins of the header-cache macros, worst ``addr_in[7]`` of bank 1 column 3 at the east end of the macro row::

    516.6  516.6   clock network delay (propagated)
            583.4 ^ u_header_cache/rd_block[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     ...    u_scheduler/g_subport[3].u_engine/...   (pick of the next beat)
            988.7 v u_scheduler/_1117_/Y (AO222x2_ASAP7_75t_SL)
     29.2   1039.3 v u_header_cache/place11580/Y (BUFx12f_ASAP7_75t_SL)
    271.7   90.5 1129.9 v u_header_cache/place11579/A (BUFx12f_ASAP7_75t_SL)
            1314.5 v u_header_cache/g_bank[1].g_column[3].u_sram/u_macro/addr_in[7] (fakeram_256x128)
    325.6 1325.6   clock network delay (propagated)
           -68.9   slack (VIOLATED)

The path runs from the read-block register through the subport engine's pick and the address mux, then about 90 ps of wire to the east macro.
The own clock check on this database puts the header-cache SRAM clocks 96.9 to 109.2 ps ahead of their earliest read registers at SS (at most 150; rel7 84.0 to 116.5 ps), and the read side of the same macros has 141 to 563 ps of slack.
So the lead is as in rel7, and the data path is about 100 ps longer than rel7's, where sign-off read +28.7 ps into ``addr_in``.
Why the path grew was not found: none of release 1.1's new cells is on it, and where placement put the scheduler against rel7's was not compared.
The read side's slack would allow a smaller lead for these macros, at the cost of hold at their inputs, which is the choice that design review R5.2 leaves open.

Hold repair after global routing took 1,711 buffers, against rel7's 93, for 2,258 endpoints (worst -58.3 ps, TNS -29.8 ns, most on scan-in and data pins of skid-queue and header-builder registers). Why the estimate after global routing moved so far from the tree stage's was not traced.

Detailed routing
----------------

The route stage started from this database at 14:45 UTC on 12 threads, and it was stopped in its third pass at 16:00, once run rel9 had met setup after global routing with the header-cache clock change that this run pointed to.
Its first two passes show what the three stacks cost the router:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it, rel8
     - time, rel8
     - violations after it, rel7
     - time, rel7
   * - 0
     - 55,420
     - 29 min
     - 50,549
     - 52 min
   * - 1
     - 9,095
     - 35 min
     - 8,528
     - 1 h 10 min

The router's peak was 36.4 GB after pass 1, with a global-routing run of three threads beside it.

Not done
--------

Rel8 was not routed to the end, extracted or signed off, and its hold figure after global routing (1,711 buffers) was not explained.
