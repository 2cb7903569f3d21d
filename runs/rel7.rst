rel7: edge straps and clock net split, routed
=============================================

Run rel7 is the flow of commit c95a8f6 on a clean clone: the edge straps of record ``ir-edge`` in the floorplan and the clock net split of record ``cts-leaves`` in the tree stage.
The clone was later moved forward to main's newer commits, which change only documents, CI and the testbench, so no stage input changed and no stage ran again.
The stage stamps record the thread counts: synthesis on 8 threads, floorplan, placement and the tree stage on 6, the route and final stages on 12 (``make NUM_CORES=12``), with the route stage started at 21:41 UTC.
Release 1.0 is commit e036fc7, backed by this run and its release sign-off (the fifth sign-off run below).

Global routing
--------------

Global routing ended with no overflow on any layer in 25 min 1 s (4.1 GB peak), against route-i's 39 min 36 s::

    M2             1153427        427281           37.04%             0 /  0 /  0
    M3             1692003        566355           33.47%             0 /  0 /  0
    M4             1268071        444391           35.04%             0 /  0 /  0
    M5             1696663        232518           13.70%             0 /  0 /  0
    M6             1430075        321696           22.50%             0 /  0 /  0
    M7             1062176         27683            2.61%             0 /  0 /  0
    Total          8302415       2019924           24.33%             0 /  0 /  0

The edge straps take about 0.05% of the M2 to M4 resources (M2 1,153,427 against route-i's 1,153,814).
The repair after global routing met the 20 ps setup margin on all 394 endpoints it found and added 93 hold buffers (route-i 526).

Detailed routing
----------------

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
     - peak memory
   * - 0
     - 50,549
     - 52 min
     - 31.6 GB
   * - 1
     - 8,528
     - 1 h 10 min
     - 35.6 GB
   * - 2
     - 6,077
     - 47 min
     - 35.6 GB
   * - 3
     - 340
     - 23 min
     - 35.6 GB
   * - 4 to 7
     - 15, 1, 1, 0
     - 8 min
     - 35.6 GB

The router ended with no violation after 3 h 20 min (route-i: 3 h 0 min, 49,834 after pass 0).
The session held 28.3 GB after the router's last pass and 29.3 GB after extraction and the SPEF reads.

Route-stage ECO
---------------

On the extracted wires before the ECO, setup read -34.0 ps and hold -13.0 ps, and clk_axi arrived +46.3 ps after clk at the slow corner.
The ECO shortened the clk_axi chain by two buffers to 17 (+6.7 ps on estimated wires), repaired 49 slew violations (59 buffers, 3 resized), sized the port buffers of ``mac_data[500]`` (355.6 to 276.0 ps) and ``mac_nbytes[3]`` (320.3 to 280.9 ps), repaired setup to +25.3 ps against its 25 ps margin (4 buffers, 59 cells resized of which 54 threshold swaps, 1 pin swap) and hold to +5.0 ps (35 buffers).
Wires were removed from 2,175 nets and the incremental global routing took 995 more (route-i 3,109 and 627).

The ECO's router ended with no violation (12,034 after its first pass, 961 after its second) and the route stage took 6 h 25 min in all.
On the extracted wires after it, the ECO's summary reads::

    ECO after detailed routing (extracted), 0 router violations
      clk_axi from clk at the slow corner: +46.3 ps before, +8.9 ps after, chain of 19 buffers now 17
      cells: 148 added, 2 removed, 63 resized (52 of them threshold-voltage swaps in place), 0 moved, 610 reconnected; 5 port buffers; 2175 nets routed again, 995 more by the global router
      slow setup: worst -34.0 ps, total -0.23 ns before; worst -12.0 ps, total -0.01 ns after
      slow hold: worst -3.6 ps, total -0.00 ns before; worst 10.3 ps, total 0.00 ns after
      fast hold: worst -13.0 ps, total -0.07 ns before; worst 0.6 ps, total 0.00 ns after
      setup endpoints failing: 28 before, 1 after
      slew pins failing: 122 before, 6 after

Routing took the worst setup endpoint 37.3 ps below the ECO's estimate (+25.3 to -12.0 ps), more than the 25 ps margin and route-i's 23.6 ps.
The six slew pins are inputs of ``u_merge`` cells, 0.2 to 1.8 ps over 320 ps at SS.
Both are left to the final stage's threshold-swap ECO.

Final stage
-----------

The final stage's threshold-swap ECO (14 min) closed both::

    Final ECO, after: 12 cells on another threshold (13 swaps kept, 3 for setup, 1 for hold, 9 for slew, of 13 tried); SLVT 1.6% of the cells
      slow setup: worst 6.9 ps, total 0.00 ns
      slow hold: worst 10.3 ps, total 0.00 ns
      fast setup: worst 219.6 ps, total 0.00 ns
      fast hold: worst 3.4 ps, total 0.00 ns
      setup endpoints failing 0, hold endpoints failing 0
      slew pins over the limit 6 before, 0 after; capacitance pins 0 before, 0 after

Its clock slew round found one candidate and kept no swap.
These are the flow's figures on its own extraction and SDC, not sign-off's.

Sign-off
--------

Five sign-off runs judged the final database, all in the rel7 clone.

1. ``signoff run signoff/sundew_enc.toml`` at commit ff443eb, started at 04:27 UTC directly after the final stage and ended by the end of that working session before its clocks and SDC checks reported.
   Every check that reported passed: lock, size, placement, design, structure, grid, crossings, bench, equiv (6 of 6), coverage, lvs (7 of 7), macros, mutants, gatesim (20 of 20), electrical (13 of 13), parasitics, slack (36 of 36), corners, power (49.8 mW), rtl, drc (3 of 3) and routing (6 of 6).
   The ir check's two drop items passed, VSS 2.03% (14.2 mV) and VDD 2.29% (16.0 mV) against 3%; its third item failed only because the pending row for ir had nothing failing under it, and that row was removed.
2. ``signoff run signoff/sundew_enc.toml --only clocks`` at commit 2b74019 with its own ``--out`` (06:03 UTC, 3,690 s) failed only on the pending row::

       FAIL  clocks       16 of 17 items passed, 3690 s
               fail pending/*: nothing fails under the pending row sundew_enc:clocks: remove the row

   Its items: register clock pin slew at TT 40.2 ps at worst (``g_queue[0].u_skid_queue/g_entry[0].entry_plan[45]$_DFF_P_/CLK``, 0 of 24,307 pins over 60 ps) in both modes, against route-i's 62.8 ps on one leaf; port register skew for clk 22.1 ps at SS, 16.8 ps at TT and 14.9 ps at FF (at most 50 ps), for clk_axi 3.7, 1.9 and 1.1 ps (at most 100 ps).
   The tree stage's split of over-loaded register clock nets (record ``cts-leaves``) is what moved the slew figure; the clocks row therefore left the pending list, which is now empty.
3. ``make NUM_CORES=12 signoff`` at commit 2b74019 (06:03 to 07:46 UTC): every stage up to date, the views built (record ``views-rel7``), then the whole sign-off, which passed every check but the same pending item of clocks::

       SIGNOFF FAIL sundew_enc (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

   and the own checks, all passing: clocks 18 of 18, macros, M7 bands 6 of 6, utilisation 3 of 3 (cell count +9.3%, area +9.5% from the floorplan's netlist), SLVT 2 of 2 (1.6%), scan shift 16 of 16 chains (1,614 and 1,615 flops on ``clk``, 90 on ``clk_axi``), four-state 19 of 19.
4. ``signoff run signoff/sundew_enc.toml --record`` at commit 4048791, with the empty pending list (07:45 to 09:00 UTC, 4,374 s)::

       SIGNOFF PASS sundew_enc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   Its figures are in ``runs/signoff.csv``: setup +6.9 ps at SS (``u_header_cache/rd_data[57]`` to ``u_header_build/header[162]``), hold +3.4 ps at FF (``u_input_reg/in_data[272]`` to a skid queue's SI pin) and +10.3 ps at SS, 101,462 timed endpoints, worst slew 309.5 ps at SS, power 49.8 mW, IR VSS 2.03% and VDD 2.29%, 106,507 synthesized cells, wire length 1.17 m.
5. ``signoff run signoff/sundew_enc.toml --release`` at commit 4048791 with that record (09:01 to 10:17 UTC, 4,522 s)::

       PASS  goals        3 of 3 items passed, 0 s
       PASS  record       16 of 16 items passed, 0 s
       SIGNOFF PASS sundew_enc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   Every recorded figure came out equal to the record, and the goals passed: latency 9 cycles (at most 12), throughput 100% (at least 100), die 59,717 um2 (at most 59,720).

The own clock check on the final database passed 18 of 18::

    pass: clk: 24217 register clock pins, mean insertion 447.0 ps, spread 93.4 ps (394.3 to 487.8)
    pass: clk_axi mean insertion 455.8 ps against clk 447.0 ps, +8.9 ps (at most 20)

The header-cache macros lead their earliest read register by 84.0 to 116.5 ps (at most 150) and the tunnel-table regfiles by 9.5 to 16.1 ps (at most 80).

Repeat on 12 threads
--------------------

A later chain of ``make NUM_CORES=12 signoff`` at commit d092813, from an empty ``build/`` and on 12 threads throughout, reproduced rel7 from synthesis to global routing.
Its tree stage split the same four clock nets (worst register clock-pin slew 38.6 ps), put clk_axi 6.7 ps after clk with 19 buffers and inserted 3,582 hold buffers, and sign-off's equivalence check on the tree database passed 6 of 6.
Its global routing gave the resource table above with no overflow, and the repair after it added 93 hold buffers.
The chain was stopped in detailed routing, because the whole of it (about 9.5 h) does not fit one working session, so routing, the final stage and sign-off were not run again on 12 threads.

Stage stamps after release
--------------------------

On 2026-12-25 a dry-run script of the ECO's set-up deleted the stamps of rel7's set-up, floorplan, tree and final stages (it removed each stamp before it stopped).
They were written again from the same hash of each stage's inputs and command line, and the stamps of the stages after them (synthesis, placement, the tree-stage equivalence and routing), which hash those stamps, all matched their stored values, so every stage of rel7 is up to date again at this commit and no database was touched.
