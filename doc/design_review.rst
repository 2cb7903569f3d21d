Sundew-ENC design review
========================

The plan was reviewed before design work, against the requirements and the plan alone.
Each finding below is a concrete case worked through the plan that fails, and each fix is now in the plan or the interface specification.
Findings R1 concern ordinary operation, R2 limits, errors and mode changes, and R3 the budgets.
Findings R4 came from a second reading of the plan.
Findings R5 came from a reading of the closure changes to the floorplan, power grid and clocking, checked where possible on the database of run route-d, and their fixes are not made yet.
Findings R5.8 onwards came from a reading of the later change that moved the ECO into the route stage's session, cut the SRAM grid's stacks to one cut a layer and took the thread count out of the stage stamps.
They were checked where possible on a scratch floorplan database built with that change.
Findings R5.18 onwards came from a reading of the port register step after the tree, the stacks at the rail ends and the IR script's treatment of clock cells, checked on the supply shapes of the floorplan and on the tree-stage databases of records cts-skew and ir-stacks.
On it no two V5 to V8 cuts of either net are closer than 45 nm, no copied mesh stack lands on one of pdngen's, every V8 cut lies at least 25 nm inside an M9 strap of its net, and every rail crossing has its stack.
By reading, the ECO's early return when it changed nothing ends only its own script, and a step that fails stops the route stage before ``5_2_route.odb`` is written.
Findings R5.22 onwards came from a reading of the final stage's threshold-swap ECO, checked on the flow's small example design. On that design the reading found that a final stage with the step writes every result and a merged GDS with the SLVT cells, that the kit's DRC deck gives the same results before and after the swaps, that the take-back restores the timing exactly, and that the script's SLVT count and the project's own count differ only by tie cells. Equivalence and LVS were not run on it.
Findings R5.27 onwards came from a reading of the final ECO's extension to registers, clock leaves and slew, checked on the example design and on route-i's final netlist and sign-off tables. The reading found the slew report parsed in full, names with brackets found, the take-back exact with leaf swaps among the swaps, two runs alike, the macro leaves free of dummy loads, and a slower header-cache leaf at about +16.6 ps at SS with the macro pins' slew at TT near 54 ps, under 60.
Findings R5.32 onwards came from a reading of the split of overloaded clock nets after the tree, checked on a copy of rel7's tree database. The reading found the copies of the driver in the same sense, the new nets typed as clock nets, the names unique and repeatable, the loop bounded, and no split net with a port register below it.

The last column names the testbench run (``+test=...``) or the flow and sign-off check that shows the fix works.
The state column says what the covering run showed on the current RTL, or that it has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 30 16 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - state
   * - R1.1
     - high
     - IPv4 VXLAN (O = 14, L = 50), MTU 1500, 2000-byte packet.
       The second fragment's payload starts at lane 56 of input beat 22 behind a 34-byte header, so it must move by (34 - 56) mod 64 = 42 lanes.
       Rotated by the packet's 50, its bytes land 8 lanes off, and so do the bytes carried into the next beat.
     - The rotate amount is kept per fragment, (L' - b) mod 64.
       The carried bytes are the whole rotated beat, realigned at each fragment start by the difference, which is a multiple of 8.
     - ``test=frag_lanes`` (every 8-byte lane, IPv4 and IPv6), ``test=random``
     - passes
   * - R1.2
     - high
     - One subport alone with back-to-back 200-byte packets at ``SKID_DEPTH`` 4.
       A start beat can issue only four cycles after it is accepted, the queue fills, ready falls, and the output loses one cycle in five (80%).
     - The throughput run has a one-subport phase, and only depths that pass it are used.
       The plan derives that one busy subport needs ``SKID_DEPTH`` >= 5, so the choice is 5 or 6.
     - ``test=workload``, FIGURE ``throughput_pct`` >= 100 in the one-subport and four-subport phases
     - passes at ``SKID_DEPTH`` 5 (94% at 4)
   * - R1.3
     - medium
     - IPv6 VXLAN (O = 14, L = 70), first fragment.
       The fragment header inserted at byte 54 pushes template bytes 56 to 63 into the second beat, Next Header stays 17, and the UDP length written at byte 58 lands on the fragment identification.
     - Template bytes from O + 40 move up by 8, and the top 8 bytes of half 0 are kept per subport for the second header beat.
       Next Header becomes 44 and its old value moves into the fragment header.
       A tunnel length field at or past O + 40 moves by 8.
     - ``test=frag_lanes`` (headers across the 64-byte boundary, interleaved subports), ``test=random``
     - passes
   * - R1.4
     - medium
     - Template checksum 0x66EB with the fields zeroed, new fields 0x05DC, 0x0001 and 0x2000.
       Adding the fields into the checksum gives 0x8CC8, and the right value is 0x410E.
     - The new checksum is the complement of (the complement of the template's checksum plus the new fields), with end-around carry.
     - ``test=frag_lanes`` (this worked example), ``test=random`` (every outer IPv4 checksum against the model)
     - passes
   * - R1.5
     - low
     - A start beat transferred in cycle 0 loads the ``mac_*`` registers at the end of cycle 8 and is on the port in cycle 9.
       The plan counted 8 cycles and showed 4 spare, so using them all would give 13.
     - Latency is counted from the TM transfer cycle to the first cycle the output beat is on the port, which is 9 in the plan with 3 spare.
     - ``test=latency``, FIGURE ``latency_cycles`` <= 12
     - passes (9 cycles)
   * - R2.1
     - high
     - Power-up with both resets low and no AXI traffic.
       A register behind a clock gate whose enable is its write strobe gets no clock edge in reset and stays unknown, and ``rst_n`` alone leaves the old settings.
     - The clock-gate wrapper holds its gate open while its domain's reset is asserted.
     - four-state reset simulation, ``test=reset_core`` (defaults after ``rst_n``)
     - passes (four-state run 19 of 19)
   * - R2.2
     - high
     - ``SKID_DEPTH`` 4, a 128-byte template, beats b0 to b4 on one subport in cycles 0 to 4.
       A ready counted from written queue entries lets b4 into a full queue, and b0 reaches the head before its plan is ready.
     - An entry counts as used from its accept cycle, and ready is registered from the count after that cycle's accept and issue.
       A plan-ready bit per entry gates the issue.
     - every run's scoreboard (no beat lost), ``test=workload`` under saturated single-subport traffic with two-beat headers
     - passes
   * - R2.3
     - high
     - IPv4, L = 34, O = 14, MTU 27: F = floor(7 / 8) x 8 = 0, the fragment offset never advances and the subport hangs.
       MTU 68 with L = 128: F = 48 cannot carry the 94-byte tunnel header.
     - F is computed at full signed width.
       A packet that needs fragmenting with F < T + 8 is dropped and counted, which sets the smallest usable MTU.
     - ``test=errors`` (MTU at, just below and far below the smallest usable value)
     - passes
   * - R2.4
     - high
     - A template write is staged, the core waits for a free bank-0 cycle, and ``rst_axi_n`` is asserted.
       The staging registers reset and the core later writes zeros, or writes to template 0.
     - The core copies address and data into its own registers when it takes the request, so the AXI reset cannot change a taken write.
     - ``test=reset_axi`` (header-cache and tunnel-table writes under traffic, then read back)
     - passes
   * - R2.5
     - medium
     - A 10-beat packet with 6 beats in and 4 out, ``rst_n`` for 4 cycles, TM not reset.
       The MAC never sees the end of the cut frame, and the TM resumes with a body beat that could go out as a good frame.
     - After ``rst_n`` each subport discards and counts beats until a start beat.
       A ``mac_sop`` on a subport with an open frame tells the MAC to discard that frame, which is an integration rule.
     - ``test=reset_core`` (reset in mid-packet at both ports, then traffic in the first cycle after it)
     - passes
   * - R3.1
     - high
     - 18,000 flops in 16 chains is about 1,125 a chain, but the ``clk_axi`` domain has only about 250 flops.
       Chain 15 cannot be within 5% unless chains mix clocks.
     - Chains 0 to 14 hold the ``clk`` flops, balanced within 5%, and chain 15 holds the ``clk_axi`` flops alone.
     - CI floorplan and scan check (chain count, balance, one clock a chain), scan shift simulation through every chain
     - passes on the routed netlist of run route-b (chains 0 to 14 of 1,614 or 1,615 ``clk`` flops, chain 15 of the 90 ``clk_axi`` flops, scan shift simulation through every chain)
   * - R3.2
     - medium
     - The kit's macro Liberty gives 1.345 pJ a clock edge, 2.7 mW a clock pin at 1 GHz.
       Sign-off adds the stated macro power on top, so the IR run would see about 64 mW of macros instead of 19.2 mW.
     - Run-time Liberty copies with internal and leakage power removed and timing unchanged, named in the sign-off configuration, and macro power given as exactly 2.0 and 0.8 mW.
     - sign-off power and ir checks (``macro_power_mw`` = 19.2)
     - copies built and named; power and ir ran in the whole sign-off run of route-b (see its record)
   * - R3.3
     - medium
     - The buffer allowance of 15 to 25% was low.
       Scan-shift hold (about 5,000), port buffers (1,220), the clock tree (900), macro-input hold (930) and hold at inputs with zero minimum delay (1,200) add about 24% before any setup repair.
     - The allowance is 25 to 35%.
       The first synthesis and placement give the real count, and ``SKID_DEPTH`` is set from it.
     - first synthesis and placement records in the run records
     - passes in route-i: hold repair added 3,071 buffers after the tree, 526 after global routing and 103 in the route ECO (route-b: 17,207 and 708, almost all on scan links, before the chains were stitched by clock leaf), and the own utilisation check reads 106,248 cells at the floorplan and 116,228 in the final database, +9.4%
   * - R3.4
     - medium
     - A macro clock pin is 25 fF, about 51 flop clock pins.
       Put back on a leaf buffer sized for 20 fF it has 70 to 90 ps of slew at the typical corner, against the 60 ps limit of ASAP7.
     - Each macro clock pin gets its own leaf buffer sized for it, from the parent of the registers at the channel mouth.
       Clock slew is checked before timing repair.
     - sign-off clocks check, clock tree stage record
     - passes in route-i: each SRAM clock pin has its own BUFx4 leaf, and the own clock check holds each macro to the designed lead of ``doc/plan.rst`` (header cache 72.6 to 103.6 ps against 150 ps, tunnel table 12.7 to 20.3 ps against 80 ps, 18 of 18 items), with SRAM input setup and hold passing in sign-off's slack check. Sign-off's clock slew item covers the 24,307 register clock pins only. An OpenSTA session on route-i's final database with sign-off's TT Liberty, SPEF and func SDC (propagated clocks) reads the 20 macro clock pins at 41.7 to 50.8 ps against 60 ps, the worst on ``g_bank[1].g_column[3]``; the tree stage of rel7 puts them at up to 64.8 ps at SS on estimated wires
   * - R3.5
     - low
     - The east-most 256x128 and the regfile column have M4 obstructions to the die edge, so M4 pins beside them would short.
     - Only M6 is used for pins beside the macros, and M4 and M6 elsewhere on the west and east edges.
     - CI floorplan check (pin sides and layers), sign-off routing check (shorts)
     - passes in route-i: the floorplan check holds the pin sides and layers, and sign-off's routing and drc checks pass with no shorts
   * - R4.1
     - high
     - Four subports of full-rate one-beat packets whose header and data fit one output beat.
       Every issue reads header-cache bank 0 and every cycle has a lookup, so an AXI template write waits for a free bank-0 cycle forever, and an AXI access to the tunnel table waits forever for a lookup slot.
     - Every table access waits at most ``ACCESS_WAIT_LIMIT`` = 16 cycles.
       Then the block makes a slot, by holding every ``tm_ready`` low for one cycle for the tunnel table, or by skipping one read of the addressed bank for the header cache.
     - ``test=tables`` (accesses under full-rate one-beat packets complete within the bound)
     - passes
   * - R4.2
     - high
     - The paths between ``clk`` and ``clk_axi`` are timed from one ideal source, so skew between the two clock pins in the chip is outside the hold sign-off.
       With 20 ps of pin skew, a crossing that passes hold with 15 ps of slack in the block fails in the chip.
     - The integration notes limit the skew between the two clock pins (20 ps), and the block's SDC adds that limit to the inter-clock setup and hold uncertainty in both directions.
     - sign-off timing (setup and hold in both modes at every corner)
     - passes in route-i: the inter-clock uncertainty is in the SDC, clk_axi arrives +5.4 ps from clk on the routed database (own clock check, at most 20 ps; route-b read about 150 ps), and sign-off's slack check passes setup and hold in both modes at every corner
   * - R4.3
     - high
     - A lookup of tunnel t reads its counter in cycle 1, an AXI write to TUNNEL[t].COUNTER lands in cycle 2, and the lookup's write-back of the old value plus one follows in cycle 3.
       The written value is lost.
     - Every table access takes a lookup slot and goes down the same read, forward and write-back pipeline as a lookup.
       Accesses and lookups are then ordered and a write cannot be lost to a write-back.
     - ``test=tables`` (a counter write while a lookup of that row is in flight, then later lookups use the written value)
     - passes
   * - R4.4
     - medium
     - Software rewrites a template while a packet that uses it is being fragmented.
       Every fragment reads the template again, so later fragments carry the new header, and software has no way to tell when the old one is out of use.
     - The DRAIN register.
       A write takes a snapshot of the packets accepted and not yet finished on each subport, and a read shows which subports still have some.
     - ``test=tables`` (DRAIN against packets in flight)
     - passes
   * - R5.1
     - high
     - The ECO's detailed routing ends with violations left, as the router did in run route-b (39,073 after its capped passes).
       The ECO stops only on unrouted nets (``design_is_routed``), never counts the router's markers, and leaves them out of ``5_4_eco.rpt``.
       It also hands ``DETAILED_ROUTE_END_ITERATION`` from the environment to its router.
       The stage then writes ``5_route.odb``, the final stage streams it, and the violations are first seen hours later by the sign-off routing check.
     - After ``detailed_route`` the ECO counts the markers in ``5_4_eco_drc.rpt``, prints the count in its summary and stops with an error when it is not zero.
       The route cap is not passed to the ECO's router.
     - ECO summary (router violations), sign-off routing check
     - fixed in ``flow/eco.tcl`` (read): the ECO takes the violation count from its router, prints it in its summary and report with a warning, and no longer passes the route stage cap to its router. As for the route stage, sign-off's routing check judges the count
   * - R5.2
     - high
     - Run route-d after global routing, slow corner, placement parasitics.
       The header-cache SRAM clocks arrive at 327 to 344 ps and their read registers at 414 to 472 ps, a lead of 83 to 111 ps on the earliest register.
       The macro address comes straight from the issue scheduler (``rd_block`` through the scheduler to ``addr_in``) with 21.0 ps of slack, and the address inputs (``addr_in[5]``, ``addr_in[1]``) were the worst endpoints of the repairs in route-b.
       The worst path out of the header-cache read data has 240 ps.
       The lead takes time from the critical side and gives it to the side with slack, and a lead at the clock check's 150 ps limit would leave the address path 16 to 45 ps short while the check passes.
       Hold into the read registers is not at risk (67.7 ps at SS, 108.9 ps at FF).
     - The header-cache lead is set from both slacks on the routed and repaired database, by hanging each SRAM leaf at the read registers' level or by adding delay at it, and the plan states the figure with its reason.
       The clock check prints each macro's worst setup slack into its inputs and out of its read data beside the lead, so that a lead paid for by the address path shows.
     - own clock check, sign-off timing (setup at SS into ``addr_in``)
     - open. In route-i the header-cache lead is 72.6 to 103.6 ps (own clock check) and was not set from both slacks. The address pins of ``g_bank[1].g_column[3]`` were the worst setup endpoints at -19.0 ps before the final stage's ECO, and sign-off's setup passed at +3.8 ps after it. In rel7 the lead is 84.0 to 116.5 ps, also not set from both slacks; sign-off setup at SS into ``addr_in`` is +28.7 ps there and every header-cache endpoint passes (``doc/rebanking.rst``, section "Sign-off slack of the header read")
   * - R5.3
     - medium
     - The ECO balances ``clk_axi`` between ``global_route -start_incremental`` and ``-end_incremental`` and before ``est::set_parasitics_src placement``.
       Each ``clk_axi_delay`` net it adds is therefore timed with no wire (EST-0027, as the script's own comment says), and after a shortening the merged net keeps extracted parasitics without its new load pin.
       The loop stops on those figures.
       After detailed routing the gap is measured on extracted wires, but a miss only raises warning FLW 984, and ``make signoff`` does not run the clock check.
       The +9.2 ps given for route-b was taken before detailed routing.
     - The parasitic source is set before the loop.
       After the last extraction the ECO corrects the chain by a buffer and routes again, or stops with an error when the gap exceeds the specification's 20 ps.
       ``make signoff`` runs the own checks, the clock check among them.
     - own clock check on ``5_route.odb``, sign-off hold on the crossings
     - fixed in ``flow/eco.tcl`` (read): the parasitic source is set before the balance loop. The gap after routing is judged by the own clock check, which ``make signoff`` now runs with the other own checks
   * - R5.4
     - medium
     - A rail stack is seven single cuts in series, 80.7 ohm with the kit's via resistances (V2 and V3 17.2, V4 and V5 11.8, V6 and V7 8.2, V8 6.3 ohm).
       In run route-d, 1,346 of the 2,230 rail segments (those that the macros cut short) have a single stack of their net, and the west 12.4 um of each full-width VSS rail hangs on the stack at 14.55 um.
       With default switching activity the standard cells of route-d draw about 134 mW at SS (an estimate), about 31 uA a stack.
       A 14 um channel rail at twice the mean power density carries about 36 uA through its one stack, which drops about 3 mV in the cuts and up to 7 mV along M1 and M2, half of the 18.9 mV allowed at 0.63 V before the straps and bumps.
       The same current is about 11 MA/cm2 in an 18 nm V2 cut.
       The kit gives no electromigration limit, sign-off does not judge current density, and no IR run has been made since the change.
     - Segments with one stack get a second one, and the VSS rails get a stack nearer their west end.
       The next routed database gets the sign-off IR run with the power workload, and its record gives the largest current in a single cut against a limit that the plan states.
     - sign-off power and ir checks, run record of the next routed run
     - open. Sign-off IR on route-i reads VSS 3.52% and VDD 2.96%, with the worst points at the die's west edge where the rails hang on one stack at their east end (record ir-edge); rel7, routed with the edge straps, reads VSS 2.03% and VDD 2.29% at sign-off (record rel7). No current-density figure on the single cuts has been judged, because the kit states no via current limit
   * - R5.5
     - medium
     - ``ECO_SKIP_DETAILED_ROUTE`` and the other ``ECO_*`` settings are read from the environment, and the stage hash covers only the command line and the input files.
       A shell that still exports ``ECO_SKIP_DETAILED_ROUTE=1`` from a look at the changes makes the ECO write ``5_4_eco_grt.odb`` and exit with success.
       The eco stage is stamped done, the final stage streams the route stage's ``5_route.odb`` without the ECO, and later runs report the ECO as up to date.
     - The skip path exits with an error after writing its database.
       The ECO settings are given on the make command line or written into a file that the eco stage lists among its inputs.
     - reading ``flow/eco.tcl`` and ``scripts/stage``
     - fixed in ``flow/eco.tcl`` (read): the stop after global routing ends the stage with an error and writes no ``5_route.odb``
   * - R5.6
     - low
     - The CI floorplan and scan check reads the placed database, whose chains are the ones stitched after placement.
       The chains are stitched again by clock leaf after the tree, so the chains that reach the GDS are held only by the shift simulation, which judges neither balance nor clock.
     - The chain part of the floorplan and scan check also runs on the database after the tree and on the routed one.
     - floorplan and scan check on the database after the tree, scan shift simulation
     - fixed: ``tests/scan/trace_chains.py`` now fails a chain with other than its one clock and chains 0 to 14 more than 5% apart, and ``make signoff`` runs the scan shift on the final database. On route-d after global routing chains 0 to 14 hold 1,614 or 1,615 ``clk`` flops and chain 15 holds 90 ``clk_axi`` flops
   * - R5.7
     - high
     - The scan re-stitch after the tree found each chain's tail by walking back from ``scan_out[k]`` through buffers to the last flop, and moved the first buffer input it met to the new chain's last flop.
       On chain 0 that buffer (``wire18437``, a long-wire repair buffer) also fed ``u_input_reg/_1106_``, a functional load of ``in_len[1]``, so the move handed that load another flop's output.
       Sign-off's equivalence and RTL checks on run route-e found 134 registers whose next state differs (skid-queue flags, the input check's due and open state, the plan length), and every bench run on the final netlist failed on a byte one bit off.
       The scan shift simulation, which only shifts, passed, and so did the equivalence check on the placed database.
     - The tail walk stops below the last net that carries the scan path alone, so a buffer that also feeds other loads stays where it is.
     - sign-off equiv and rtl on the database after the tree, gatesim on the final netlist
     - fixed in ``flow/scan_leaf_order.tcl``; run route-e's routed database has the fault and is not used for hand-off
   * - R5.8
     - high
     - The ECO now runs in the detailed-routing session, after the flow has cleared every setting that belongs to another stage.
       ``PRE_GLOBAL_ROUTE_TCL``, ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` and ``DETAIL_PLACEMENT_ARGS`` are among them.
       The ECO therefore stops at the line that sources ``PRE_GLOBAL_ROUTE_TCL`` (``can't read "::env(PRE_GLOBAL_ROUTE_TCL)": no such variable``), after the whole detailed routing (1 h 53 min in run route-e), and the route stage writes no ``5_2_route.odb``.
       With that line mended, the legalisation would stop on the missing cell padding after the repairs.
       ``DETAIL_PLACEMENT_ARGS`` is read with a default, so it would fall back without a message to the default displacement limit, within which the port buffers beside the SRAMs find no row.
     - The route stage runs with ``KEEP_VARS=1``, or the ECO reads these values from settings of its own that the flow does not clear.
       The ECO checks at its start that every setting it reads is present and stops with an error that names a missing one.
     - ECO summary (``5_2_eco.rpt``) of the next route run
     - fixed. Shown by running the flow's own list of the settings cleared for the route stage (``non_stage_variables.py route``) against the settings that ``flow/eco.tcl`` reads. ``flow/pre_detail_route.tcl`` now keeps the three under ``ECO_`` names before they are cleared and stops the stage before routing when any setting the ECO reads is missing. The route stage's two hooks were run on route-e's routed database with the router's second call left out, and the ECO ran to its stop after global routing
   * - R5.9
     - medium
     - With ``-cut_pitch 0.08`` pdngen's SRAM stack has one cut on each of V5 (``VIA56``), V6 and V7, where it had two on V5 and V6 before.
       The scratch floorplan has 832 such stacks (256 from pdngen and 576 copied by the mesh), 26 to 70 a net over a 256x128 macro and 10 to 12 over a 128x64.
       A 128x64 at 0.8 mW draws 1.27 mA at 0.63 V, about 127 uA a stack on average, and the 256x128 with 26 VSS stacks draws about 122 uA a stack.
       The three cuts in series are 28.2 ohm with the kit's via resistances (18.2 ohm before), so the mean stack drops about 3.6 mV of the 18.9 mV allowed per rail, and the stacks nearest an M9 strap carry more than the mean.
       127 uA is about 16.5 MA/cm2 in a 24 by 32 nm V5 cut and 12.4 MA/cm2 in a 32 nm V6 cut, three and a half times the current of a rail stack (R5.4).
       The macro drops of record ir-grid (10.0 and 4.9 mV at most) were taken with the two-cut stacks.
     - The SRAM stacks get a second cut on V5 and V6 back at a pitch that keeps 45 nm between cuts, for example as a second stack 0.08 um along the M5 strap where the 1.6 um mesh strap leaves room, or more stacks are placed over each macro.
       The plan states a current limit for one cut, and the IR study is repeated on the new grid with the largest current in a single SRAM cut reported.
     - own IR analysis on the new grid, sign-off ir check with the power workload, run record of the next routed run
     - open. Record ir-cuts (OpenROAD's analysis on route-f's tree stage, 50.3 mW): the largest current in one SRAM V5 cut is 146.9 uA (19.1 MA/cm2), the worst SRAM stack drops about 4.1 mV, and the rails read 1.68% (VDD) and 1.56% (VSS). The kit and its rule manual state no via current limit, so the currents are recorded and not judged, and no sign-off IR run has been made on the new grid
   * - R5.10
     - medium
     - In run route-e the route session held 26.8 GB after the router's last pass.
       The ECO now adds extraction, four reads of a 239 MB SPEF (two corners, twice) and a second router call on the route's own thread count (8 in route-e) to that session, on a 48 GB machine without swap.
       No run has measured this, and the ECO's router in a fresh session reached 45 GB.
       If the session is killed or any ECO step stops, the whole route stage (2 h 45 min in route-e) is lost and only ``5_2_route_router.odb`` is kept.
       No target runs the ECO alone, and every edit of ``flow/eco.tcl`` reruns global and detailed routing, because the script is now an input of the route stage.
       That the router's second call in the session routes only the changed nets has not been shown on this block either.
     - The next route run records the memory after the router's last pass, after extraction, after the SPEF reads and at the peak of the ECO's router, with the number of nets the second call routed.
       The ECO's router gets a thread count of its own that this record shows to fit.
     - run record of the next route run
     - partly done. Route-i's route stage recorded 28.4 GB resident (34.6 GB peak) after the router's last pass, 30.0 GB after extraction and the SPEF reads, and 40.7 GB at the peak of the ECO's router, which routed 3,109 changed nets and 627 more from the global router in 1 h 48 min on 12 threads. The ECO's router still runs on the route's thread count and works over the whole die, and the ECO is still part of the route stage
   * - R5.11
     - low
     - The eco stage and its command-line settings are gone, so ``ECO_CLOCK_GAP``, ``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` and the other ECO settings are again read from the environment and are not part of the route stage's stamp.
       A shell that exports ``ECO_HOLD_MARGIN=15`` gives a different routed database, and the next ``make`` reports the route stage up to date whichever value made it.
       A leftover ``ECO_SKIP_DETAILED_ROUTE=1`` now costs the whole route stage (FLW 985 after detailed routing).
     - The ECO settings are named on the route stage's command line in the Makefile, as they were on the eco stage's, so that the stamp covers them.
     - reading ``Makefile`` and ``flow/eco.tcl``
     - fixed in ``Makefile`` (read): ``ECO_SETTINGS`` names every ECO margin and limit on the route stage's command line, at the values the script takes by default
   * - R5.12
     - low
     - The stage stamp now leaves out ``NUM_CORES``, and nothing else records which thread count made a stage's database.
       The route stage's memory depends on it (47.8 GB on 7 threads in route-b), and with the ECO in the same session so does the ECO's.
       Global placement runs on several threads, and OpenROAD does not guarantee the same result on another count, so a placement stamped at one count stands when a later run asks for another, and a run record can name the wrong count.
       The new stamp text also puts every stamp from synthesis on out of date once.
     - ``scripts/stage`` writes the thread count of the run that made a stage beside its stamp and prints it when the stage is up to date, and the run records take the count from there.
     - reading ``scripts/stage``
     - fixed in ``scripts/stage``: the thread count goes into a file beside each stamp and is printed when a stage is up to date, as seen on a stage run with ``NUM_CORES=4``. Placement made at another count still stands, and the run records name the count
   * - R5.13
     - low
     - The widened openings of the M8 mesh keep 0.05 um between the other net's landing and the strap, and every notch side is now at least 0.12 um long.
       The kit's deck asks 120 nm beside an M8 edge of 120 to 500 nm (M8.S.6), so the change moves these notches out of M8.S.5, which sign-off judges, into M8.S.6, which sign-off counts among the rules that stock blocks break and does not judge.
       The deck's V7, M8, M9 and V8 rules over the whole die of the scratch floorplan's grid gave no marker of a judged rule, where the previous mesh code gave 232 M8.L.1 and 103 M8.S.5.
       They gave 4,503 M8.S.6 markers (4,619 before), 4,810 M8.S.8 and 19,900 M8.W.2, the last two from the 40 nm landings and unchanged.
     - The power-grid section of the plan states that the grid meets the judged deck rules and names M8.S.6, M8.S.8 and M8.W.2 as rules it breaks by construction, with the reason.
       A clearance of 0.12 um, tried on the scratch floorplan, brought M8.S.6 to 313, kept the judged rules clean, and left at least 611 nm of the 1,600 nm strap in each opened column instead of 1,061 nm.
     - the kit's deck over the whole die on the floorplan's grid, sign-off drc on the routed block
     - open
   * - R5.14
     - low
     - Only the openings' extent across the strap is cleared.
       Along the strap, a column that reaches less than 0.12 um past a strap end keeps column pieces as narrow as that overlap, and two columns less than 0.12 um apart leave no metal between them over the whole strap height.
       The strap loop, run in a Tcl shell on test shapes, gave column pieces 30 nm wide for a column that overlaps the west end by 30 nm (M8.W.1 and M8.L.1), and a 110 nm slot that cuts the strap in two for columns 110 nm apart.
       On the current floorplan the columns stand 12 um apart and the nearest column edge is 0.652 um from a strap end, so no such shape is drawn, but the strap ends follow pdngen's strap extents, which move with the M9 offsets and the outline.
     - Columns less than 0.12 um apart are merged, and a column that ends within 0.12 um of a strap end is extended to that end.
       The step stops with an error if it would still write a piece narrower or shorter than 0.12 um.
     - floorplan step (the mesh's error), the kit's deck over the whole die
     - open
   * - R5.15
     - low
     - Each mesh strap takes its extent from whichever pdngen M8 strap was read last among those that reach its centre, and the SRAM stack copies are placed at every M5 crossing without a check that the mesh strap covers that x.
       In the scratch floorplan pdngen's straps are read in falling y, and all 576 copies land inside a strap piece.
       Replayed with the straps read in rising y, six copies over the tunnel-table macros (x = 2.96 to 9.68 um) would fall off their strap and end in a lone 120 by 60 nm M8 pad (7,200 nm2 against the 7,520 nm2 of M8.A.1) with no V8 cut, one of them 20 nm from a strap end where M8.S.1 asks 40 nm.
       The supply check would still pass, since each stack stays connected through the macro's M5 strap.
     - A mesh strap takes the union of the extents of the pdngen straps that reach it, so the result no longer depends on the read order.
       A copy is placed only where its M8 landing lies inside a strap piece, and the step reports how many crossings it skipped.
     - floorplan step report, the kit's deck over the whole die
     - open
   * - R5.16
     - high
     - The scan re-stitch after the tree walks back from ``scan_out[k]`` through buffers to the chain's last flop and moves the input of the last buffer it passes to the new chain's tail.
       The fix for R5.7 checked the loads of each net below a buffer, but not those of the port's own net.
       In run route-f the net of ``scan_out[13]`` also fed a slew buffer (``u_merge/load_slew18408``) of the functional loads of ``u_merge/g_residue[3].kept[203]``, so the move handed those loads the output of ``kept[141]``, and one more chain did the same to a profile register of ``u_control/u_csr``.
       Sign-off's equivalence check on route-f's final database found 34 registers whose next state differs (``kept[11]`` and every 64th bit after it in all four residues, ``merged_data[203]``, ``core_data[7]``), the same 34 on the tree stage's database and none on the placed one, and every gate-level bench run failed on a byte one bit off.
     - The tail walk counts the loads of every net it would carry along, the port's own net first, and stops at the first net with any load besides the scan path.
       Sign-off's equivalence check runs on the tree stage's database before routing starts, so that a fault of this kind costs a tree stage and not a whole route.
     - sign-off equiv on the tree stage's database, gatesim on the final netlist
     - fixed in ``flow/scan_leaf_order.tcl``: with the fix, sign-off's equivalence check passes on a tree stage rerun from route-f's placed database (all registers equal). The old net of a port that keeps functional loads is renamed, since a net that kept the port's name tied those loads to the port again (68 registers differed on the first try). Sign-off's equivalence check on the tree stage's database is now ``make equiv-cts`` (``scripts/equiv_cts``), which the route stage waits for; it failed on route-f's tree stage database (34 registers) and passed on the rerun with the fix. In run route-g it passed before routing, and sign-off's equiv, rtl and gatesim passed on the router's own database after fill
   * - R5.17
     - high
     - The ECO's second ``detailed_route`` call inside the route session ended with 0 violations by its own count, but the layout it left breaks the kit's rules.
       Sign-off on run route-f found corner spacing on M2 to M7 (14,026 in the routing check), 34,438 ``V1.M2.EN.2``, 3,514 ``M3.S.6`` and 691 ``M2.S.6`` markers in 126 of the 630 DRC windows, and 15 M2 wires, vias or pins of the database missing from the GDS.
       The router's own database of the same run (``5_2_route_router.odb``), filled and streamed without the ECO, passed the same DRC windows, so the fault comes with the second call.
       The GDS merge of route-f warned 16 times of M2 paths with short-edged begin or end segments in the final DEF, one of them at (81.585, 81.963) um beside a missing wire at (80.934, 81.963) um, and gave no such warning on the router's own database.
       Cause, found after the run: the ECO called ``extract_parasitics`` in the route session, before its repair and again after its router.
       Extraction re-encodes the wire of every routed net (odb's ``orderWires``, a known open fault of the tool) and drops the router's patches.
       Written as DEF, route-f's router database holds 212,620 ``RECT`` patches (mostly M2 over V1 cuts) in 2.82 million lines of nets; the same database after one ``extract_parasitics`` in a session holds 1,262 patches in 0.65 million lines, the count and encoding of route-f's final database.
       So the ECO's router started from wires without their patches, and the extraction after it stripped the router's new patches again before ``5_2_route.odb`` was written.
     - The ECO never extracts in the route session: ``flow/extract.tcl`` extracts a written copy of the database in a session of its own, and the route session reads back only the SPEF.
       The SPEF so made from route-f's router database equals the one that route-f's session wrote, line for line after the header, so the ECO's timing is unchanged.
     - sign-off routing, drc and lvs on the next route run
     - fixed in ``flow/eco.tcl`` and ``flow/extract.tcl``: in run route-g both extractions ran in sessions of their own; the ECO's routed result of that run was lost to another fault (a name clash in the new port slew step, fixed in commit 27d554f), so sign-off's routing, DRC and LVS have passed only on the router's own database (route-g), and not yet on a database after the ECO's router
   * - R5.18
     - medium
     - A rail end stack breaks the kit's M6.S.1 (32 nm between M6 edges, judged by sign-off) beside an SRAM stack that the mesh copies later.
       The end check keeps the M6 step 0.15 um from SRAM M5 straps of the other net only, but the mesh copies a stack onto the M5 straps of both nets at every mesh row.
       On the floorplan of record ir-stacks, the VDD rail at y = 52.65 um in the channel from 216.27 to 230.26 um gets its west end stack with the M6 step at y = 52.672 to 52.704 um from x = 215.221 to 216.423 um.
       The step passes under the VDD M5 strap at x = 215.50 to 215.62 um, where the copied stack's M6 landing spans y = 52.728 to 52.782 um (x = 215.533 to 215.587 um).
       The two M6 shapes face each other over 54 nm at 24 nm.
       No other new shape of the 1,190 stacks comes closer than its layer's spacing to any supply shape, macro pin or obstruction, so this is the one place, but it is fixed by the floorplan and reaches every GDS.
       The DRC record of the change saw no judged marker because the deck ran on 126 of the 630 windows.
     - The end check also keeps the M6 step and the M7 patch at least 32 nm (M6) and 40 nm (M7, along the strap) from the M6 and M7 landings that the mesh will copy onto same-net M5 straps, or it moves the step to the next M6 track clear of them.
       The floorplan step then reports the closest approach between an end stack and any copied SRAM stack.
     - floorplan step report, the kit deck's M6 and M7 rules over the whole die on the floorplan's grid, sign-off drc on the routed block
     - fixed in ``flow/rail_stacks.tcl`` (commit 87bd79b): the step keeps clear of SRAM M5 straps of both nets. The floorplan of record cts-next builds 884 end stacks and leaves 306 ends out, and a KLayout spacing check of the supply shapes on M3 to M7 finds the one M6 pair on the earlier floorplan and none on the new one. The kit's deck and sign-off drc have not run on it
   * - R5.19
     - low
     - The plan's power-grid section says that an end is left without a stack where the M6 step would pass within 0.15 um of the other net's SRAM M5 strap, and that this leaves the VDD rails of the east-most header channel with one stack.
       In the floorplan the clearance rule left no end out (``0 rail ends left without one``).
       Those 156 rails start at x = 264.71 um and the nearest VDD M9 strap ends at 263.36 um, 1.35 um away, so the 1 um reach excludes them before the clearance is tested.
       The clearance rule has therefore never acted on this floorplan, and the plan gives a reader the wrong cause for ``sram_clock_leaf_3`` keeping 11.6 mV.
     - The plan states the 1 um reach as the reason for the east-most channel and says that the SRAM clearance has not removed any end on the present floorplan.
     - reading ``doc/plan.rst`` against the floorplan step's report
     - fixed in ``doc/plan.rst`` (Power grid and IR drop): the 1 um reach is given as the reason for the east-most header channel, with the clearance rule and its count
   * - R5.20
     - low
     - The port register step chooses its early groups once, before it adds any buffer, and judges the block afterwards only by its single worst register.
       In the tree stage of record cts-skew the CSR copy head ``u_control/u_csr/hc_acc_wdata[5]`` went from 29.0 to 30.1 ps ahead of the mean, because the delayed input group moved the mean by 1.1 ps.
       The step had already closed its list, so it left a register past its own 30 ps line and raised only warning FLW 974.
       The same step put the input group's latest register at +30.0 ps at SS and +29.1 ps at FF, and a group that is late is not reported at all, although the comment above the step says it is.
       The 30 ps line is what leaves room for the 11 ps that extraction added in route-g, and the record puts these registers at about 40 ps on extracted wires.
     - Each round chooses the early groups again against the new mean.
       The step reports every group whose earliest or latest register is more than 30 ps from the mean, at both corners, and stops the tree stage with an error when one is left after the last round.
     - tree stage report, sign-off clocks (port skew at SS and FF) on the next routed run
     - fixed in ``flow/post_cts.tcl`` (commit 87bd79b): groups are chosen again in every round, and every group outside 30 ps either way is reported. In record cts-next two groups were chosen and none was left outside 30 ps. The step warns but does not stop the stage, and reports at the slow corner only
   * - R5.21
     - low
     - ``scripts/ir_cuts.tcl`` counts every V5, V6 or V7 cut inside a macro outline as an SRAM cut.
       The rail end stacks step to an M9 strap that lies over the macro in the header channels, and 437 of their V6 cuts and 437 of their V7 cuts (312 and 125 of each on VDD and VSS) lie inside a macro outline.
       Their rail current now enters the SRAM group, which gives the largest current in one SRAM cut that R5.9 is judged by.
     - A cut counts as an SRAM cut only when its stack stands on an SRAM M5 strap, for example when the V5 cut below it lies on a 0.12 um M5 strap.
       The end stacks get a group of their own in the report.
     - own IR analysis on the floorplan with the end stacks (``ir_cuts.rpt``)
     - fixed in ``scripts/ir_cuts.tcl``: a V5, V6 or V7 cut inside a macro counts as an SRAM cut only on an SRAM M5 strap, and otherwise as a rail cut. In record cts-next the SRAM groups count 424 VDD and 408 VSS cuts on each of V5, V6 and V7
   * - R5.22
     - medium
     - The take-back in ``flow/final_eco.tcl`` undoes every swap when the worst setup or hold slack ends more than 0.1 ps below its value before the step, but each swap is allowed to take the other side down to its margin (setup 5 ps, hold 2 ps).
       So any kept swap that eats into the other side's worst endpoint throws away the whole repair, although no margin was broken.
       On the flow's small example design (``gcd``, every cell moved to LVT first, 404 ps clock, input hold delay 22 ps, the script unchanged with margins 5 and 2), setup stood at +8.0 ps and hold at -7.9 ps on 15 endpoints.
       The hold pass swapped 35 cells slower and brought hold to -4.9 ps with setup at +5.4 ps, above its margin, and warning FLW 980 then took all 35 back, so the step ended at -7.9 ps.
       With a 480 ps clock the same happened with setup at +84.0 ps before and +81.4 ps after.
       The same rule applies to setup swaps against the worst hold endpoint, which is the final stage's usual case (setup failing, hold met a few ps above 2 ps).
       The warning goes to the log only, and ``6_final_eco.rpt`` shows the restored figures without saying why.
     - A side is judged worse only when its worst slack ends below both its value before and its margin.
       On a breach, take back in reverse order only the swaps on paths to the endpoints that broke it, and read the SPEF again after that.
       Write the take-back and its reason into ``6_final_eco.rpt``.
     - example design with the settings above (hold kept, setup at or above 5 ps); final stage report of the next routed run
     - fixed in ``flow/final_eco.tcl``: a side counts as worse only below both its start and its margin, swaps are taken back last first until it is not, and the take-back is written into ``6_final_eco.rpt``. The take-back acts on all swaps of the side in turn, not only on those of the broken endpoints
   * - R5.23
     - medium
     - The step's result depends on the wall clock.
       It stops at ``FINAL_ECO_MINUTES`` (45) and keeps the swaps made so far, so the same inputs give a different final netlist on a slower or busier machine, and the stage stamp still marks the stage as made.
       On the example design, three runs with the same inputs and a 2.4 s limit swapped 68, 65 and 64 cells (setup TNS -2.63, -2.63 and -2.64 ns), and without the limit 114 cells every time (also at one thread).
       Whether 45 min binds on the full block has not been measured.
       The only full-size figures come from the trial on global routing estimates, where the passes took about 300 s for 12 kept swaps, and each SLVT trial there counts the SLVT share by walking every instance of the block.
     - Make the trial count the only rule that ends the step normally, so that a rerun gives the same netlist.
       Keep a time limit as a guard that stops the stage with an error rather than writing a partial result.
       Keep the SLVT count as a running figure that each kept swap updates, instead of walking every instance before each SLVT trial.
     - two runs of the final stage on the same route database give the same ``6_final.v``
     - fixed in ``flow/final_eco.tcl``: 1,000 trials end the step, and the 90 minute limit stops the stage with error FLW 979. The SLVT count is kept up to date by each swap. The time of the step on the block has not been measured on extracted wires
   * - R5.24
     - medium
     - The step does not look at slew or capacitance, and a swap one threshold slower raises the driver's output transition.
       In the kit's SS Liberty a BUFx2 whose output transition is 270.1 ps as LVT gives 331.1 ps as RVT at the same load and input slew (+22.6%), over the 320 ps limit.
       The route stage's ECO repairs slew only to a 10% margin (``ECO_SLEW_MARGIN=10``, pins up to 288 ps), and route-g had 106 pins over the limit at SS before its ECO, so pins near the limit are expected.
       The hold pass swaps port buffers and other drivers freely.
       On the example design its 35 kept hold swaps raised the transition at 14 output pins, for example ``input34/Y`` from 11.5 to 12.6 ps, and the step's figures report neither slew nor capacitance.
     - Reject a swap that leaves any pin of the swapped cell's nets over the limit less the route ECO's 10% margin, and report the slew and capacitance counts before and after as the route stage's ECO does.
     - ``6_final_eco.rpt`` with slew and capacitance counts; sign-off electrical on the next routed run
     - fixed in ``flow/final_eco.tcl``: a swap that leaves a net the cell drives over 288 ps (320 ps less 10%) and higher than before is refused, and the report gives the slew and capacitance counts before and after
   * - R5.25
     - low
     - The trial limit counts entries that are not trials.
       A cell is put in the tried set before the step finds out that it has no faster or slower neighbour or that the SLVT share is at its limit, so these count against the 2,000 trials and warning FLW 978 then reports the limit as reached.
       On the example design the setup passes filled 321 entries with 217 real trials (76 cells already at the end of the range, 28 held by the SLVT limit), and the hold passes 59 entries with 35 real trials (24 cells already RVT).
       In the block most cells are LVT or RVT from synthesis, so hold paths through RVT cells spend the budget in the same way.
     - Count only swaps that were tried with ``replace_cell``, and keep the skipped cells in a set of their own so that they are still not looked at again.
     - trial count in the final stage log against the number of swaps tried
     - fixed in ``flow/final_eco.tcl``: only swaps made with ``replace_cell`` count as trials; skipped cells stay in the looked-at set
   * - R5.26
     - low
     - A swap is checked on its own endpoint and on the other side through its output pin only.
       Its input capacitance also changes by 2 to 5% between thresholds, which moves the delay of the driver of each input net and so every other path through that driver.
       On the example design the first setup swap of ``_297_`` lowered the setup slack of 31 endpoints that have no path through ``_297_/Y`` by 0.13 to 0.18 ps, 295 such losses came with 190 kept setup swaps, and the hold swap of ``_346_`` took the failing endpoint ``ctrl.state.out[1]$_DFF_P_/D`` from -4.82 to -4.88 ps.
       Each loss is small, but nothing bounds their sum on endpoints that are not the worst, and on the worst one they trigger the take-back of R5.22.
     - Judge the other side, and the same side outside the swapped path, through the driver pins of the cell's input nets as well as through its output pin.
     - example design, no endpoint below its margin that was above it before the step
     - fixed in ``flow/final_eco.tcl``: the drivers of the cell's input nets are watched on both sides with its output pins, through the timer's pin slacks
   * - R5.27
     - medium
     - The useful-skew and clock-slew swaps of ``flow/final_eco.tcl`` never act on a clock leaf that carries a dummy load of the tree builder.
       ``final_eco_leaf`` returns nothing when any sink of the leaf net is neither a register nor a macro, and the dummy loads (``clkload*``, an inverter or buffer with its output unconnected) are such sinks.
       In route-i's ``6_final.v``, 2,262 of the 2,975 nets that clock registers or macros carry one (the 16 SRAM leaves and the 21-flop leaf of the clock slew failure do not).
       One of them is the leaf of the hold case that the change was written for. ``clknet_leaf_116_clk_regs`` has five SDFH flops, ``u_input_reg/in_valid`` among them, and ``clkload114`` (INVx5, output open), so the hold pass gets no leaf swap for tm_valid to in_valid (-3.8 ps at FF).
       On the example design (``gcd``), three of the four leaves carry ``clkload0`` to ``clkload2``. ``final_eco_leaf`` returns nothing for ``dpath.a_reg.out[11]``, whose leaf has ``clkload2``, and the clock slew round with a 10 ps threshold listed 4 drivers and made 1 trial.
       ``final_eco_sinks_below`` walks into the same dummies and asks for the net of an open pin, which prints STA-0361 and STA-0101 warnings for each one.
     - Treat a sink whose outputs are all unconnected as a passive load in ``final_eco_leaf``, ``final_eco_sinks_below`` and the slew pass's leaf test. It is neither swapped nor watched.
       This opens about four times as many leaves to clock swaps, so the fix of R5.28 should come with it.
     - example design: a hold endpoint on the leaf with ``clkload2`` gets a leaf swap tried; final stage log of the next routed run shows a leaf trial for ``in_valid`` if it still fails
     - fixed in ``flow/final_eco.tcl``: a cell on a clock net whose outputs are all open is a passive load, neither swapped nor watched, in the leaf test, the leaf pins and the slew pass
   * - R5.28
     - medium
     - The hold side of ``final_eco_leaf_swap`` also swaps the parent of the leaf one threshold faster, in the next round one more, and no clock check is judged afterwards.
       The only guards are 400 sinks and no clock gate below, and the watched pins are the data pins of those sinks.
       The check of port-register arrivals against the block mean (50 ps at every corner), the clk_axi balance and the SRAM lead limits are not looked at.
       On the example design (``gcd``, script unchanged, both corners, SLVT limit raised to 50% and the clock slew threshold set to 10 ps), the hold pass swapped the clock root buffer ``clkbuf_0_clk``, the parent of the failing endpoint's leaf, from RVT to LVT and in the next round to SLVT for ``ctrl.state.out[1]$_DFF_P_/D``. This moved every register of the design earlier and took that hold from -11.6 to -3.8 and then +0.7 ps.
       In route-i's netlist, ``clkbuf_2_3_0_u_input_reg/gclk`` (BUFx12, LVT) passes every test of ``final_eco_parent`` and ``final_eco_sinks_below``. It drives 11 leaves with 152 TM input registers below the input register's clock gate, which is the port group that came out 51 ps early in route-f and that ``flow/post_cts.tcl`` delays to within 10 ps of the mean.
       A failing hold from a TM port on one of those leaves moves all 152 port registers earlier. In the kit's SS Liberty, BUFx12 at 40 fF and 20 ps input slew is 45.2 ps as LVT and 38.0 ps as SLVT, so the group moves about 7 ps, and the failing leaf more because its driver is swapped too. That is the direction that failed in route-f.
       A hold swap on a header-cache leaf raises the macro's lead by about 10 ps (BUFx4 at 26 fF, 62.4 to 52.4 ps at SS) in the same way.
     - Swap only the leaf driver for hold, one step in the session. Take a parent only when none of the registers below it is a port register, using the groups that ``flow/post_cts.tcl`` forms.
       After the passes, work out each port register's offset from the block mean at both corners, as ``slow_arrivals`` in ``flow/post_cts.tcl`` does. Take back any clock swap that leaves a port register more than 30 ps from the mean or the clk_axi mean more than 20 ps from clk's.
     - example design: the hold case above fixed without a swap above the leaf; own clock check and sign-off clocks on the next routed run
     - partly fixed in ``flow/final_eco.tcl``: only the leaf driver is swapped, one step in the session, never its parent. The port offsets and the clk_axi balance are not worked out again in the session; the own clock check and sign-off clocks judge them after the stage
   * - R5.29
     - medium
     - The data slew pass also swaps "the cell before the driver", which is every driver of an input net of the driver.
       When the driver of the over-limit net is a register, that includes its clock leaf buffer, and ``final_eco_slew_pass`` keeps any swap after which the target's output slew is lower at all, even if the pin stays over its limit.
       On the example design with a 1,500 ps clock and a 60 ps slew limit, ``final_eco_slew_drivers`` listed ``{clkbuf_2_0__f_clk ctrl.state.out[2]$_DFF_P_}``.
       ``final_eco_slew_pass`` on that entry kept ``clkbuf_2_0__f_clk`` RVT to LVT with the reason "slew". The register's output slew went from 63.188 to 63.186 ps, still over 60 ps, while the clock of the leaf's 12 registers moved from 80.30 to 68.98 ps, 11.3 ps earlier. No clock check was judged.
       In a full run with the same settings, 13 of the 41 kept slew swaps lowered their target's slew by less than 0.25 ps. For example, ``_337_`` went RVT to LVT for 0.004 ps and then to SLVT for 0.02 ps of slew on the net of ``_511_``. Four of the 13 were to SLVT, and hold at the fast corner fell from 55.4 to 43.4 ps over the slew rounds.
     - Leave cells whose output net is a clock net out of the "cell before" list. The clock slew pass is the only place for clock cells.
       Keep a slew swap only when it brings the violating pin under its limit, or lowers it by a set amount (for example 2 ps).
     - example design with the settings above: no clock cell and no swap under the set amount kept for data slew
     - fixed in ``flow/final_eco.tcl``: the cells before a driver are taken only from data nets, and a slew swap stays only when the pin ends within its limit or gains 2 ps (``FINAL_ECO_SLEW_GAIN``)
   * - R5.30
     - low
     - A port over its slew limit is dropped without a word by ``final_eco_slew_drivers``.
       The report line names the port, ``get_pins`` finds nothing, and the loop goes on. Where the driver pin itself is under the limit because the slew builds up along the wire, nothing is tried. Route-f ended with one such port over the limit (``mac_data[511]``, 334.4 ps).
       On the example design with a 10 ps limit on ``resp_msg[0]`` and 5 fF on it, the report has ``resp_msg[0] 10.00 41.45 -31.45 (VIOLATED)`` and ``sta::max_slew_violation_count`` is 1, but ``final_eco_slew_drivers`` returns an empty list.
     - For a line that names a port, take the driver of the port's net (``get_ports``). Write every violator that was not tried into ``6_final_eco.rpt``.
     - example design with the port limit above: the port's driver is tried
     - fixed in ``flow/final_eco.tcl``: a port takes the driver of its net, and every violator left at the end is listed in ``6_final_eco.rpt``
   * - R5.31
     - low
     - The round lines misreport leaf swaps.
       ``final_eco_pass`` adds the count from ``final_eco_leaf_swap`` to its own, and the round line calls them all "swapped slower" for hold and "swapped faster" for setup, although a hold leaf swap makes a clock buffer faster and a setup leaf swap makes one slower.
       On the example design the log says ``Final ECO hold round 1: 1 paths under the margin, 1 cells swapped slower`` for ``clkbuf_0_clk`` RVT to LVT.
       The per-swap lines of ``6_final_eco.rpt`` are correct.
     - Count clock swaps on their own in the round line, for example "1 data cell slower, 1 clock buffer faster".
     - example design log
     - fixed in ``flow/final_eco.tcl``: the round line counts data cells and clock leaf buffers apart, each with its direction
   * - R5.32
     - high
     - The split's own ``detailed_placement`` runs inside ``flow/post_cts.tcl`` before ``flow/open_channels.tcl``, so the SRAM channels are still hard placement blockages and the 16 SRAM leaf buffers, placed 1.5 um from their pins inside the channels, have not been legalised yet.
       Before this change the first legalisation after them came after the channels were opened.
       On a copy of rel7's tree database with the six opened channels made hard again, as the flow has them at this point, 13 of the 16 leaf buffers sat inside a blockage. The split (same four nets and lines as the record) then moved them by up to 22.9 um: ``sram_clock_leaf_9`` from (11.99, 33.48) to (34.88, 33.48), ``sram_clock_leaf_8`` 22.8 um, leaves 10 and 11 10.0 um, leaves 12 to 15 1.9 to 2.4 um. DPL reported max displacement 23.7 um and no warning.
       The record's 0.8 um came from a database whose channels were already open.
     - Legalise only the new buffers (place them on a legal site near the centroid, or run ``detailed_placement`` after ``flow/open_channels.tcl``, leaving the final ``detailed_placement`` to do it). Report the SRAM leaf displacement after the stage.
     - tree stage log: SRAM leaf buffers within 2 um of their pins, ``check_placement`` clean
     - fixed in ``flow/clock_split.tcl``: the step no longer legalises; the new buffers are legalised by the stage's ``detailed_placement`` after the SRAM channels open
   * - R5.33
     - medium
     - A net whose sinks include tree buffers is split with its subtrees, and the moved half gets a new wire and driver, so the registers below change arrival. The tree keeps its levels but not their balance.
       On rel7's tree database, after the split of ``clknet_3_0_0_g_queue[0].u_skid_queue/g_entry[4].data_clk`` (7 leaf buffers and ``beat[350]`` moved), 467 ``clk`` registers moved by more than 1 ps at SS, from -22.8 ps (``g_entry[4].beat[436]``) to +9.2 ps.
       The record judges this only by the worst ``report_clock_skew`` path, which lies elsewhere. The skew, the port register line and the clk_axi balance are printed before the split (lines 368, 407 and 419 of ``flow/post_cts.tcl``) and not again after it.
       ``splittable`` looks only at direct sinks, so a port register group, an ICG or an SRAM leaf below a tree buffer sink would not stop a split. On rel7 none of the 2,817 splittable nets has one below (checked), so the port offsets moved by 0.01 ps at most.
     - Split only nets whose sinks are all registers, and take a lone register off a trunk net by moving it to the nearest leaf of the same gate instead. If tree buffers stay allowed, walk below them for port registers, ICGs and SRAM leaves, and repeat the skew, port register and clk_axi reports after the split.
     - tree stage log after the split: registers below split nets within 2 ps of their earlier arrival, port register and clk_axi lines repeated
     - open: the arrivals below a split tree net are not reported again after the split; the own clock check and sign-off judge the routed result, and on rel7 both pass (port register skew 22.1 ps at SS, clk_axi +8.9 ps, register clock pin slew 40.2 ps at TT)
   * - R5.34
     - medium
     - The scan re-stitch by clock leaf (``flow/scan_leaf_order.tcl``, line 161 of ``flow/post_cts.tcl``) runs before the split (line 428), so every split cuts links that the re-stitch had put on one leaf.
       The record counts 4 of the 59 scan links into the split nets' flops from another clock net before and 13 after, and the worst hold on its database went from -3.3 to -4.7 ps. Each such link loses pessimism removal on the last level and needs hold delay from the repair that follows, which is what the re-stitch is there to avoid.
     - Run the split before the re-stitch (with its own propagated-clock estimate), or split the sinks of a net along scan order, or stitch the chains of the affected leaves again after the split.
     - tree stage log: scan links into split nets from another clock net no more than before the split
     - open: the scan chains are not stitched again after the split, and the stage's hold repair covers the links that cross clock nets
   * - R5.35
     - low
     - The step's reports understate what it leaves.
       A net that reaches ``CTS_LEAF_SPLITS`` while still over the limit is skipped with no line (line 127 of ``flow/clock_split.tcl``), and there is no warning when the final worst slew is over ``CTS_LEAF_SLEW_LIMIT``.
       A net refused for fewer than three pins or for its driver (ICG, HB cell, port) is reported as "a sink is a gate, macro, SRAM leaf or port register".
       The final "worst register clock-pin slew" leaves the macro pins out, while the line of the same name before the split (line 423 of ``flow/post_cts.tcl``) counts them. On rel7 the second line reads 38.6 ps with the SRAM pins at 64.8 ps.
     - Report every net left over the limit with its reason, warn with a message id when the worst is over the limit, and give the two slew lines the same scope or different names.
     - tree stage log
     - partly fixed in ``flow/clock_split.tcl``: the final line says that macros are left out, and warning FLW 968 is printed when register pins stay over the limit; the reason printed for a net that is not split and the net that reaches its split limit are unchanged
