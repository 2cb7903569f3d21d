Sundew-ENC design review
========================

The plan (``doc/plan.rst``) was reviewed before any design work by reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported only faults that they could show with a failing case.
The first reading looked for one kind of failure each in ordinary operation (R1), limits, errors and mode changes (R2) and the budgets (R3), and a second reading gave R4.
Later changes to the floorplan, power grid, clocking and the flow's repair steps got the same review (R5), checked where possible on the database named in each section.

The covering column names where the detail is kept, in a testbench run (``test=...``), a check, a run record in ``runs/`` or a document section.
Where no fix was made, the fix column gives the reason.
A row is fixed when its covering run passes on the current design, partly fixed when only part of the fix is in, and open otherwise.

Ordinary operation (R1)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R1.1
     - high
     - IPv4 VXLAN (O = 14, L = 50), MTU 1500, 2000-byte packet.
       The second fragment's payload must move by 42 lanes, and rotated by the packet's 50 it lands 8 lanes off.
     - The rotate amount is kept per fragment, (L' - b) mod 64, and the carried bytes are realigned at each fragment start.
     - ``test=frag_lanes``, ``test=random``
     - fixed
   * - R1.2
     - high
     - One subport alone with back-to-back 200-byte packets at ``SKID_DEPTH`` 4 loses one output cycle in five (80%).
     - ``SKID_DEPTH`` is 5, the smallest depth that passes a throughput run with a one-subport phase.
     - ``test=workload``, record ``skid_depth``
     - fixed
   * - R1.3
     - medium
     - IPv6 VXLAN (O = 14, L = 70), first fragment.
       The fragment header pushes template bytes 56 to 63 into the next beat, Next Header stays 17, and the UDP length lands on the identification.
     - Template bytes from O + 40 move up by 8, Next Header becomes 44, and a length field at or past O + 40 moves by 8.
     - ``test=frag_lanes``, ``test=random``
     - fixed
   * - R1.4
     - medium
     - Template checksum 0x66EB, new fields 0x05DC, 0x0001 and 0x2000.
       Adding the fields gives 0x8CC8 where 0x410E is right.
     - The complement of the template checksum's complement plus the new fields, with end-around carry.
     - ``test=frag_lanes``
     - fixed
   * - R1.5
     - low
     - A start beat taken in cycle 0 is on the MAC port in cycle 9, where the plan counted 8 with 4 spare.
     - Latency counts from the TM transfer to the first cycle on the port, 9 cycles with 3 spare.
     - ``test=latency`` (9 cycles)
     - fixed

Limits, errors and mode changes (R2)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R2.1
     - high
     - Power-up with both resets low and no AXI traffic.
       A register behind a clock gate enabled by its write strobe gets no edge and stays unknown.
     - The clock-gate wrapper holds its gate open while its domain's reset is asserted.
     - four-state run, ``test=reset_core``
     - fixed
   * - R2.2
     - high
     - ``SKID_DEPTH`` 4, a 128-byte template, beats b0 to b4 on one subport.
       A ready counted from written entries lets b4 into a full queue, and b0 can issue before its plan is ready.
     - An entry counts as used from its accept cycle, and a plan-ready bit per entry gates issue.
     - every run's scoreboard, ``test=workload``
     - fixed
   * - R2.3
     - high
     - IPv4, L = 34, O = 14, MTU 27 gives F = 0, so the fragment offset never advances and the subport hangs.
     - F is computed at full signed width, and a packet that needs fragments with F < T + 8 is dropped and counted.
     - ``test=errors``
     - fixed
   * - R2.4
     - high
     - ``rst_axi_n`` during a staged template write makes the core later write zeros, or write to template 0.
     - The core copies address and data into its own registers when it takes the request.
     - ``test=reset_axi``
     - fixed
   * - R2.5
     - medium
     - ``rst_n`` in mid-packet with the TM not reset.
       The MAC never sees the end of the cut frame, and the TM resumes with a body beat.
     - Each subport discards beats until a start beat, and a ``mac_sop`` on an open frame makes the MAC discard it (``doc/integration.rst``, Resets).
     - ``test=reset_core``
     - fixed

Budgets (R3)
------------

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R3.1
     - high
     - 18,000 flops in 16 chains is about 1,125 a chain, but ``clk_axi`` has only about 250 flops, so chain 15 cannot be within 5% without mixing clocks.
     - Chains 0 to 14 hold the ``clk`` flops within 5%, and chain 15 the ``clk_axi`` flops alone.
     - CI scan check, scan shift
     - fixed
   * - R3.2
     - medium
     - Sign-off adds the stated macro power to the kit Liberty's own 1.345 pJ an edge, so IR would see about 64 mW of macros instead of 19.2 mW.
     - Sign-off reads Liberty copies without internal and leakage power (``doc/plan.rst``, IR drop).
     - sign-off power and ir
     - fixed
   * - R3.3
     - medium
     - The buffer allowance of 15 to 25% was low, since hold, port and clock buffers add about 24% before setup repair.
     - The allowance is 25 to 35%, and ``SKID_DEPTH`` was set from the first synthesis and placement.
     - record ``place-1``, own utilisation check
     - fixed
   * - R3.4
     - medium
     - A 25 fF macro clock pin on a leaf buffer sized for 20 fF has 70 to 90 ps of slew at TT, against 60 ps.
     - Each macro clock pin gets a leaf buffer of its own (``doc/plan.rst``, SRAM clocks).
       Sign-off counts register clock pins only, and OpenSTA read route-i's 20 macro clock pins at 41.7 to 50.8 ps at TT.
     - own clock check, record ``route-i``
     - fixed
   * - R3.5
     - low
     - The east-most 256x128 and the regfile column obstruct M4 to the die edge, so M4 pins beside them would short.
     - Pins beside the macros use M6 only.
     - CI floorplan check, sign-off routing
     - fixed

Second reading of the plan (R4)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R4.1
     - high
     - Full-rate one-beat packets on four subports keep header-cache bank 0 and every lookup slot busy, so an AXI table access waits forever.
     - An access waits at most ``ACCESS_WAIT_LIMIT`` = 16 cycles, then the block makes a slot (``doc/control.rst``).
     - ``test=tables``
     - fixed
   * - R4.2
     - high
     - ``clk`` and ``clk_axi`` are timed from one ideal source, so 20 ps of pin skew in the chip can break a crossing that passes hold here.
     - The pin skew is limited to 20 ps and added to the crossings' uncertainty (``doc/integration.rst``, Clocks).
     - sign-off slack
     - fixed
   * - R4.3
     - high
     - An AXI write to TUNNEL[t].COUNTER lands between a lookup's read of that counter and its write-back, and is lost.
     - Every table access takes a lookup slot and goes down the lookup pipeline.
     - ``test=tables``
     - fixed
   * - R4.4
     - medium
     - A template rewritten during a fragmented packet that uses it gives later fragments the new header, and software cannot tell when the old one is free.
     - The DRAIN register (``doc/control.rst``, Statistics and DRAIN).
     - ``test=tables``
     - fixed

Closure changes to the floorplan, grid and clocking (R5.1 to R5.7)
------------------------------------------------------------------

These rows were checked where possible on the database of run route-d.

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R5.1
     - high
     - The ECO checked only for unrouted nets, so router violations left after it, as in route-b (39,073), would first show at sign-off.
     - The ECO reports its router's violation count, and the route cap no longer reaches its router.
     - sign-off routing, record ``rel7``
     - fixed
   * - R5.2
     - high
     - On route-d the header-cache SRAM clocks lead their read registers by 83 to 111 ps, taken from the address path (21.0 ps of slack).
       At the 150 ps limit that path would be 16 to 45 ps short while the clock check passes.
     - The lead was not set from both slacks.
       In rel7 it is 84.0 to 116.5 ps and setup into ``addr_in`` is +28.7 ps (``doc/rebanking.rst``, Sign-off slack of the header read).
       On rel8 the address side missed by 68 ps with 141 ps left on the read side, so four buffers ahead of each header-cache leaf buffer now take about 68 ps of the lead back (``HEADER_SRAM_CLOCK_DELAY``, record rel8).
       On rel9 the lead is 36.7 to 58.7 ps and sign-off's worst setup endpoint, +17.8 ps, is still a header-cache address pin; the chain is fixed, not set from both slacks in each run.
     - own clock check, sign-off slack
     - open
   * - R5.3
     - medium
     - The ECO balanced ``clk_axi`` before setting the parasitic source, so new chain buffers were timed without wire.
     - The source is set before the loop, and ``make signoff`` runs the own clock check.
     - own clock check (rel7 +8.9 ps)
     - fixed
   * - R5.4
     - medium
     - A rail stack is seven single cuts (80.7 ohm), and 1,346 of route-d's 2,230 rail segments hang on one stack.
     - The kit states no via current limit, so the worst rail stack's 59.0 uA is recorded and not judged.
       Sign-off IR on rel7 reads VSS 2.03% and VDD 2.29%; on rel9, with three stacks at each strap crossing, VSS 1.40% and VDD 1.92%.
     - records ``ir-cuts``, ``ir-edge``, ``rel7``
     - open
   * - R5.5
     - medium
     - A leftover ``ECO_SKIP_DETAILED_ROUTE=1`` made the ECO stop after global routing with success, and the stage was stamped done without it.
     - The stop after global routing ends the stage with an error.
     - record ``eco-hooks``
     - fixed
   * - R5.6
     - low
     - The CI scan check read the placed chains, which are stitched again after the tree, so only the shift simulation held the final chains.
     - ``tests/scan/trace_chains.py`` judges clock and balance, and ``make signoff`` runs the scan shift on the final database.
     - scan shift, record ``route-d``
     - fixed
   * - R5.7
     - high
     - The scan re-stitch after the tree moved a buffer that also fed ``u_input_reg/in_len[1]``, and 134 registers of route-e's netlist changed function.
     - The tail walk stops below the last net that carries the scan path alone.
     - sign-off equiv, record ``route-e``
     - fixed

ECO in the route session, single-cut SRAM stacks and stage stamps (R5.8 to R5.17)
---------------------------------------------------------------------------------

This reading was checked where possible on a scratch floorplan database with the change.

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R5.8
     - high
     - The route stage clears ``PRE_GLOBAL_ROUTE_TCL`` and two placement settings before routing, so the ECO would stop after the whole detailed routing.
     - ``flow/pre_detail_route.tcl`` keeps them under ``ECO_`` names and stops before routing if one is missing.
     - record ``eco-hooks``
     - fixed
   * - R5.9
     - medium
     - With ``-cut_pitch 0.08`` an SRAM stack has one cut on each of V5 to V7, about 127 uA a stack (16.5 MA/cm2 in V5).
     - The kit states no via current limit, so the largest SRAM cut current (146.9 uA) is recorded and not judged.
     - record ``ir-cuts``, sign-off ir
     - open
   * - R5.10
     - medium
     - The ECO adds extraction and a second router call to the route session on a 48 GB machine, and a failure loses the whole stage.
     - Memory is printed at each step (route-i's ECO router peaked at 41.7 GB in 1 h 48 min).
       The ECO's router still works over the whole die inside the route stage.
     - records ``route-f``, ``route-i``
     - partly fixed
   * - R5.11
     - low
     - The ECO settings came from the environment and were not in the route stage's stamp.
     - ``ECO_SETTINGS`` puts them on the route stage's command line.
     - reading the ``Makefile``
     - fixed
   * - R5.12
     - low
     - The stage stamp leaves out ``NUM_CORES``, so nothing recorded which thread count made a stage.
     - ``scripts/stage`` writes the count beside each stamp and prints it. A stage made at another count still stands.
     - rel7's stamps (record ``rel7``)
     - fixed
   * - R5.13
     - low
     - The widened M8 mesh openings move their notches out of M8.S.5, which sign-off judges, into M8.S.6 (4,503 markers), which it does not.
       The 40 nm landings break M8.S.8 (4,810) and M8.W.2 (19,900).
     - Sign-off does not judge these rules, and the plan does not yet name them.
       A 0.12 um clearance brought M8.S.6 to 313.
     - record ``grid-drc``
     - open
   * - R5.14
     - low
     - A column within 0.12 um of a strap end, or of another column, would leave M8 pieces too narrow (30 nm on test shapes).
     - This floorplan draws none, since the nearest column edge is 0.652 um from a strap end.
     - the kit's deck (record ``grid-drc``)
     - open
   * - R5.15
     - low
     - A mesh strap takes its extent from the last pdngen strap read, and read in rising y six SRAM stack copies would end off their strap.
     - pdngen's straps are read in falling y, and all 576 copies land on a strap.
     - the kit's deck (record ``grid-drc``)
     - open
   * - R5.16
     - high
     - The R5.7 fix missed the loads of the port's own net, and in route-f ``scan_out[13]`` also fed a slew buffer of functional loads, so 34 registers changed function.
     - The tail walk checks the port's own net first, and ``make equiv-cts`` checks the tree stage before routing.
     - ``make equiv-cts``, records ``route-f``, ``route-g``
     - fixed
   * - R5.17
     - high
     - The ECO's second router call ended clean by its own count, yet route-f failed sign-off routing, DRC and LVS.
       ``extract_parasitics`` in the session had dropped the router's patches (212,620 ``RECT`` patches became 1,262).
     - ``flow/extract.tcl`` extracts a written copy in a session of its own.
     - records ``route-f``, ``route-g``, ``route-i``
     - fixed

Port register step, rail end stacks and IR script (R5.18 to R5.21)
------------------------------------------------------------------

This reading was checked on the floorplan's supply shapes and on the tree-stage databases of records ``cts-skew`` and ``ir-stacks``.

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R5.18
     - medium
     - An end stack's M6 step faced a copied SRAM stack's M6 landing at 24 nm (M6.S.1 asks 32 nm), because only the other net's SRAM straps were avoided.
     - ``flow/rail_stacks.tcl`` keeps clear of SRAM M5 straps of both nets, which leaves 306 rail ends without a stack.
     - record ``cts-next``, sign-off drc
     - fixed
   * - R5.19
     - low
     - The plan blamed the SRAM clearance for the east-most header channel's rails keeping one stack, but the 1 um reach had excluded them.
     - The plan gives the 1 um reach as the reason.
     - ``doc/plan.rst``, Power grid and IR drop
     - fixed
   * - R5.20
     - low
     - The port register step chose its groups once, so a CSR register ended 30.1 ps early once another group moved the mean, with only a warning.
     - Groups are chosen again each round, and every group outside 30 ps is reported.
       The step does not stop the stage.
     - records ``cts-skew``, ``cts-next``
     - fixed
   * - R5.21
     - low
     - ``scripts/ir_cuts.tcl`` counted end-stack cuts inside a macro outline (437 on each of V6 and V7) as SRAM cuts.
     - A cut counts as an SRAM cut only on an SRAM M5 strap.
     - record ``cts-next``
     - fixed

Final stage threshold-swap ECO (R5.22 to R5.26)
-----------------------------------------------

This reading of ``flow/final_eco.tcl`` was checked on the flow's example design (``gcd``), where the kit's DRC deck gave the same results before and after the swaps.
Equivalence and LVS were not run there.

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R5.22
     - medium
     - The take-back undid every swap when the other side's worst slack fell at all, even above its margin (35 good hold swaps on ``gcd``).
     - A side counts as worse only below both its start and its margin, and swaps are taken back last first.
     - record ``final-eco``
     - fixed
   * - R5.23
     - medium
     - The step stopped at a wall-clock limit and kept its swaps, so three runs on ``gcd`` swapped 68, 65 and 64 cells.
     - 1,000 trials end the step, and a 90 minute limit stops the stage with an error.
     - record ``rel7`` (14 min)
     - fixed
   * - R5.24
     - medium
     - The step ignored slew, and a BUFx2 at 270.1 ps as LVT gives 331.1 ps as RVT, over 320 ps.
     - A swap that leaves a driven net over 288 ps and higher than before is refused.
     - sign-off electrical
     - fixed
   * - R5.25
     - low
     - Cells with no threshold left to try counted as trials (321 entries for 217 real trials on ``gcd``).
     - Only swaps made with ``replace_cell`` count.
     - final stage log
     - fixed
   * - R5.26
     - low
     - A swap was checked through its output pin only, although its input capacitance moves every path through its input drivers.
     - The drivers of the cell's input nets are watched as well.
     - record ``final-eco``
     - fixed

Final ECO on registers, clock leaves and slew (R5.27 to R5.31)
--------------------------------------------------------------

This reading was checked on ``gcd`` and on route-i's final netlist (record ``route-i``).

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R5.27
     - medium
     - Leaf swaps skipped every leaf with a dummy load (``clkload*``), 2,262 of route-i's 2,975 clock nets of registers and macros, the ``in_valid`` hold case among them.
     - A cell on a clock net whose outputs are all open is a passive load.
     - record ``route-i``
     - fixed
   * - R5.28
     - medium
     - The hold leaf swap also swapped the leaf's parent and judged no clock figure.
       On route-i one parent above 152 TM port registers would move them all about 7 ps earlier.
     - Only the leaf driver is swapped, one step. Port offsets and the clk_axi balance are not worked out again in the stage.
     - own clock check, sign-off clocks
     - partly fixed
   * - R5.29
     - medium
     - The data slew pass also swapped clock leaf buffers and kept any swap that lowered slew at all (on ``gcd`` a leaf moved 11.3 ps for 0.002 ps of slew).
     - The cells before a driver come from data nets only, and a swap stays only when the pin ends within its limit or gains 2 ps.
     - record ``route-i``
     - fixed
   * - R5.30
     - low
     - A port over its slew limit was dropped without a word (route-f ended with ``mac_data[511]`` at 334.4 ps).
     - A port takes the driver of its net, and violators left are listed.
     - sign-off electrical
     - fixed
   * - R5.31
     - low
     - The round line gave every swap the data cells' direction, although leaf swaps go the other way.
     - Data cells and clock leaf buffers are counted apart.
     - final stage log
     - fixed

Clock net split after the tree (R5.32 to R5.35)
-----------------------------------------------

This reading of ``flow/clock_split.tcl`` was checked on a copy of rel7's tree database (record ``cts-leaves``).

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R5.32
     - high
     - The split legalised its buffers while the SRAM channels were still blockages, which moved SRAM leaf buffers up to 22.9 um on a copy.
     - The stage's ``detailed_placement`` places the new buffers after the channels open.
     - tree stage log
     - fixed
   * - R5.33
     - medium
     - Splitting a tree net moves the registers below it (467 by more than 1 ps, -22.8 to +9.2 ps), and skew, port registers and clk_axi are not reported again after it.
     - The own clock check and sign-off judge the routed result, and both pass on rel7.
     - sign-off clocks
     - open
   * - R5.34
     - medium
     - The split comes after the scan re-stitch by leaf, so 13 of the 59 links into the split flops cross clock nets (4 before) and hold fell from -3.3 to -4.7 ps.
     - The stage's hold repair covers the links that cross clock nets.
     - sign-off slack
     - open
   * - R5.35
     - low
     - A net at ``CTS_LEAF_SPLITS`` still over the limit is skipped without a line, and the final slew line leaves out the macro pins.
     - Warning FLW 968 is printed when register pins stay over the limit, and the final line says that macros are left out.
     - tree stage log
     - partly fixed

ECO 1, the outer DF flag (R6)
-----------------------------

The change after release 1.0 (commit e036fc7, run rel7) was reviewed in two steps.
Rows R6.1 to R6.4 come from the review of the plan's section on the change, before any RTL was written.
Rows R6.5 to R6.9 come from a reader who had no part in the work and read the RTL patch, the register list and the ECO script against that section before the script first ran on the routed database.
The run record ``runs/eco1.rst`` holds the figures.
The ECO was not finished, because the repairs of R7 change the RTL and the block is laid out again from RTL with the change in its sources. Its scripts and patches run at commit 7dabb14, and R6.3, R6.5 and R6.7 stay open for that ECO alone.

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R6.1
     - high
     - Bit 6 of lane 24 carries DF for O = 18 and checksum bit 14 for O = 14, so a DF term in the header-build checksum adder changes the next state of nearly every header lane, and a cone copy pulls most of the header builder in around the +6.9 ps path.
     - DF's share of the checksum (0x4000) is added in the issue stage into a copy of the identification that only the header-read sum reads, and DF enters bit 6 of the flags byte through one header-read flop and the lane select. The edits are named ``eco1_*`` cells and pin moves, after a register comparison against ``eco/registers.txt``.
     - ``make eco-registers`` (50 changed and 43 new registers, and it fails on an empty list), sign-off equiv and slack on the ECO database
     - fixed
   * - R6.2
     - high
     - A DF member at the low end of the packed plan renumbers every flop of the queue entries, so the comparison finds the whole queue changed.
     - DF is the most significant member of the plan and of the engine's copy, and sits right below ``valid`` in the issued beat, so only new flops appear.
     - ``make eco-registers``, sign-off frozen
     - fixed
   * - R6.3
     - medium
     - A new flop stitched between two neighbours fails hold at FF in shift mode, and a repair after detailed routing leaves unrouted nets under fill and GDS.
     - Setup and hold (both modes, flow SDC with the scan enable free) are repaired on the placed ECO cells before routing, and a second repair on extracted wires is routed incrementally before fill.
     - sign-off slack, routing and lvs on the ECO database, ``make eco-own-checks`` (scan shift). Try 10's extracted wires miss setup by 94.3 ps in the header builder (a patch cell 50 um from a critical SDFHx1 driver, ``runs/eco1.rst``), so the second repair is needed.
     - open
   * - R6.4
     - medium
     - With the interface document only patched, integration checks 1.1 against 1.0's text (ID 0x53450001, flags 0x0000 and checksum 0x610E expected where 0x4000 and 0x210E are sent).
     - The documents describe 1.1 in place with the worked example and one sentence on 1.0.
     - ``test=set_df`` (worked example), ``doc/interface.rst``
     - fixed
   * - R6.5
     - high
     - A router started on a routed database routes every net again from its guides (``runs/final-eco.rst``), which in run route-e reached 44.7 GB at half of its first pass.
     - Before each detailed routing, every net that keeps its wires loses its guides, and the script stops when more than 3,000 nets are left to route. The router runs in a session of its own: in the editing session, with timing views and parasitics loaded, it had 35.4 GB at 20% of its first pass and was stopped. Kept wires that the router cannot move stopped or held three later calls (tries 7 to 9: DRT-1231 on SE pins' M2 shapes, the tree's double-spacing rule held against the rails on 1.0's clock wires, crowding at new cells); ``eco/eco1_free_nets.tcl`` frees such nets with guides from their wires and takes the rule off kept clock wires (try 10).
     - router calls in ``runs/eco1.rst``
     - open
   * - R6.6
     - high
     - The ECO's repairs read the flow SDC as if the tree were not built, so the port budgets count from an ideal clock: a first run read -401 ps of hold at 8,351 endpoints before any repair.
     - Parasitics are read, then the SDC with ``::clock_tree_built`` set and clocks propagated, then the parasitics again, as in the route stage's ECO.
     - ``runs/eco1.rst`` (after repair: setup +10.2 ps, hold +5.0 ps on estimated wires), sign-off slack
     - fixed
   * - R6.7
     - high
     - The ``[frozen]`` table keeps the clock tree and placement with only filler cells excepted, so the 43 new sinks fail it, and the ECO's own targets are missing.
     - The new flops, the swept inverter and the three resized buffers that legalisation moved are excepted by name, and cells added, removed, moved and nets rerouted are goals. Probed on the database before routing: placement and clock tree pass with those exceptions (fill is not compared).
     - sign-off frozen and goals
     - open
   * - R6.8
     - medium
     - In the second repair, cells placed in the first round are not locked and the nets to route are taken before legalisation, so a cell can move off its wires.
     - No cell is placed after routing. Violations left on the extracted wires go to the final stage's threshold swaps, which keep every footprint and wire.
     - ``eco/eco1_finish.tcl``, sign-off routing and lvs
     - fixed
   * - R6.9
     - medium
     - The bench and the four-state bench expect ID 0x53450001, and no run covers DF.
     - ``eco/03_bench.patch`` adds ``test=set_df`` and SET_DF in existing runs, and ``eco/04_fourstate.patch`` the new ID.
     - sign-off bench, ``make eco-own-checks`` (four-state)
     - fixed

Repairs after layout (R7)
-------------------------

These faults were found on the laid-out block, release 1.0 and the ECO on it.
Each RTL fix has a bench run that fails on the RTL before it and passes after it.

.. list-table::
   :header-rows: 1
   :widths: auto

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R7.1
     - low
     - An illegal profile (L < O + 20 or L < O + 40) gives T < 0, so F = 0 passes the F < T + 8 test. Every later fragment then carries min(F, bytes left) = 0 bytes and the subport sends 64-byte frames for ever (PROFILE 0x00000E14 at MTU 24).
     - The plan also drops a fragmenting packet with F < 8 (DROP_MIN_MTU). A legal profile has T >= 0, so F >= T + 8 >= 8 already.
     - ``test=illegal_profile``
     - fixed
   * - R7.2
     - low
     - A header over 128 bytes (L up to 255, L + 8 for an IPv6 fragment, or O + 20 and O + 48 for later fragments) gives beat 1 hdr_len - 64 header lanes with no bound, so ``mac_nbytes`` reads 65 to 127 (HDR_LEN 132, a 15-byte packet: 83).
     - The plan drops a packet whose first or later header would pass 128 bytes, counted as DROP_INVALID_TUNNEL. The two flags are formed in the entry cycle from the profile alone.
     - ``test=illegal_profile``
     - fixed
   * - R7.3
     - medium
     - The requirements share the 3% static drop between the levels, because their drops add, and the block's 2% share had been dropped from the plan. Run rel7 reads 2.29% on VDD and 2.03% on VSS, and the chip metal between a bump and a feed point comes on top.
     - The 2% share is restored in the limits, the plan and the integration notes. A full-width M9 strap takes three rail stacks at each crossing instead of one, since the stack's 80 ohm was the largest share at the worst pins.
     - sign-off ir on rel9: VDD 1.92%, VSS 1.40% (record rel9)
     - fixed
   * - R7.4
     - medium
     - The ECO's nets-rerouted goal was raised from 1,500 to 3,600 while the router call that would break it ran, so a target was relaxed after the fact.
     - The goal is 1,500 again, as set from the listed change, and the figure of 3,441 stands in the pending list with its cause.
     - ``signoff/sundew_enc_eco1.toml``, pending list
     - fixed
