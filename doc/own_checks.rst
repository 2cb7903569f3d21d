Own checks
==========

Some targets of ``sundew_enc`` are not measured by the sign-off command, so we check them with our own scripts.
The four-state reset simulation shows that no control output is unknown once reset has acted, starting from unknown inputs and uninitialised flip-flops.
The scan shift simulation pushes a pattern through every scan chain of the placed, stitched netlist and checks that it comes out at ``scan_out`` after exactly the chain's length.
After the clock tree and routing, four more scripts check the balance of the two clock trees, the reserved M7 bands, the growth of the standard cells and the SLVT share.
The macro list and the floorplan check run earlier in the flow, on the synthesised netlist and the placed database.
In CI the placed database comes from a global placement without its routability and timing loops (``CI_PLACE_SETTINGS`` in the Makefile, empty for the flow), which keeps the structure that the floorplan check judges (macros, blockages, bands, pins, taps, scan chains) but not the flow's wire length or timing.
Each script prints one ``pass:`` or ``FAIL:`` line per item, ends with a line ``N passed, N failed`` and exits non-zero on a failure.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - make target
   * - four-state reset
     - ``tests/fourstate/run_fourstate.sh [SOURCE_ROOT] [WORK_DIR]``
     - ``fourstate`` (``tests/fourstate/fourstate.mk``)
   * - scan shift
     - ``tests/scan/run_scan.sh [--odb FILE | --netlist FILE] [--work DIR]``
     - ``scan-shift`` (``tests/scan/scan.mk``, ``SCAN_ODB`` names a database)
   * - clock balance
     - ``openroad -no_init -exit scripts/check_clocks.tcl``
     - ``check-clocks`` (``tests/checks/checks.mk``, ``CLOCK_ODB``)
   * - M7 reservation
     - ``openroad -no_init -exit scripts/check_m7.tcl``
     - ``check-m7`` (``ROUTED_ODB``)
   * - utilisation and SLVT share
     - ``openroad -no_init -exit scripts/check_utilisation.tcl`` and ``scripts/count_slvt.tcl``
     - ``check-utilisation`` (``FINAL_ODB``)
   * - every check on a bad input
     - ``tests/checks/run_fail_once.sh [WORK_DIR]``
     - ``check-fail-once``

The simulations put their scratch files in ``build/own/``, and the fail-once test in ``build/own2/fail_once/``.
A missing tool, database or model, a compile error, a crash or a time-out fails the check.

Four-state reset simulation
---------------------------

The bench ``fourstate_tb`` runs the RTL of ``design.json`` in file order, with the macro models of ``rtl/macros/`` and a model of the ASAP7 clock gate ``ICGx1_ASAP7_75t_R`` in ``tests/cases/``.
That model follows the cell's Liberty statetable.
Its enable latch is transparent while ``CLK`` is low and holds ``ENA | SE``, and ``GCLK`` is ``CLK`` AND the latch.
The simulator is Icarus Verilog 13 with ``-g2012``.

Every input except the clocks and resets starts at X.
Both resets are held low for four ``clk_axi`` cycles, the specification's minimum, with the other inputs still at X.
The inputs then go to their idle levels (valids low, ``axil_bready`` and ``axil_rready`` high, ``scan_en`` and ``test_mode`` low).
After 300 idle cycles the bench writes profile 0, tunnel 5 (template 3, MTU 1500, valid), 48 template bytes and ENABLE over AXI4-Lite, reads ID, and sends one 100-byte packet of two beats on subport 1.

Watching starts in the middle of the first cycle, once both clocks have had one rising edge in reset, so it covers the rest of the reset as well as everything after it.
In the middle of every ``clk`` cycle the bench samples these outputs and counts any X or Z bit: ``tm_ready``, ``mac_valid``, ``mac_sop``, ``mac_eop``, ``mac_err``, ``mac_subport``, ``mac_nbytes``, ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_bresp``, ``axil_arready``, ``axil_rvalid``, ``axil_rresp`` and ``scan_out``.
Every output is one check item.
Four more items cover the traffic: all 16 writes answered OKAY, the ID read returns 0x53450002 with OKAY, both beats are taken within 100 cycles, and exactly one frame of 134 bytes (34 header and 100 packet bytes) leaves with no ``mac_err``.
Every wait is bounded, so a stuck handshake ends as a failed item and not as a hang.

Scan shift simulation
---------------------

The script writes a Verilog netlist from the newest placed database (``6_final``, ``5_route``, ``4_cts``, then ``3_place``) with OpenROAD, or takes a netlist that it is given.
Cell models are written at run time by Yosys ``read_liberty`` from the kit's typical Liberty files, because the kit's Verilog models cover the RVT flavour only and the netlist uses LVT, RVT and SLVT cells.
``read_liberty`` leaves out the clock gate, so the same ``ICGx1_ASAP7_75t_R`` model as above is used, and tap cells get empty modules.

``trace_chains.py`` finds each chain by walking back from ``scan_out[k]`` through the QN to SI connections of the SDFH flops, and through buffers and inverters, until it reaches ``scan_in[k]``.
It counts the flops and the inversions (one per SDFH stage, because SDFH has only QN, plus one per inverter), writes the order of every chain to ``chains.txt``, and fails a chain that ends anywhere else.
It also fails when a scan flop is on no chain, and it reports the clock port behind each chain's flops, traced through the clock tree and clock gates.

The bench ``scan_shift_tb`` holds ``scan_en`` and ``test_mode`` high and both resets inactive, and runs both clocks at the 100 MHz shift rate.
Each chain gets its own pattern, a pair of ones at a place set by the chain number followed by pseudo-random bits, as long as the longest chain plus 96 bits.
Bit n enters at clock edge n, so ``scan_out[k]`` must show bit ``n - L`` in cycle n, inverted when the chain inverts an odd number of times, where L is the traced length.
Every chain is checked over at least 96 bits after its flush, so a length that is wrong by one fails.

Clock balance
-------------

``clk_axi`` has its own small tree, and the specification wants its mean insertion delay at the registers within 20 ps of the mean of ``clk``.
The sign-off command times every crossing with propagated clocks but does not judge the two means against each other, so ``scripts/check_clocks.tcl`` does.
It reads a database after the clock tree (``CLOCK_ODB``, by default the newest of ``6_final``, ``5_route`` and ``4_cts``), the slow Liberty set of all three flavours with the macro views, and the functional SDC, and propagates the clocks.
Parasitics are extracted with the kit's rules when the database is routed.
Before routing they are estimated from placement, with clock wires on M5 as the tree builder assumes.

The latency of a clock pin is the midpoint of its early and late rising arrival at the slow corner, so the 5% derates cancel.
Clock gates and macros are not registers here.
The items are these:

* each clock port drives buffers or inverters only, so a tree is built,
* for each clock, the count, mean and spread (largest minus smallest latency) of its register clock pins,
* the ``clk_axi`` mean against the ``clk`` mean, at most 20 ps either way,
* every SRAM clock pin that launches read data, against the ``clk`` registers that capture that data.

The capture registers are found by walking forward from the macro's outputs through at most eight levels of logic, so they include the bank-mux register and the registers a cycle of logic further on.
A macro clocked ahead of every one of its capture registers fails, because its data then reaches them early and costs hold buffers.
A later macro clock only costs setup on the read path, which the timing sign-off covers.
Only a clock pin with a timing arc to the read data counts, which is ``rclk`` of the register file and not ``wclk``.

M7 reservation
--------------

One third of the M7 tracks, vertical bands 4 um wide in every 12 um, are left to the chip.
The floorplan makes each band a routing blockage, but a blockage only steers the router, so ``scripts/check_m7.tcl`` reads the routed database (``ROUTED_ODB``, by default ``6_final``, else ``5_route``) and looks for metal in the bands.
The band positions come from ``M7_RESERVE_PERIOD``, ``M7_RESERVE_WIDTH`` and ``M7_RESERVE_OFFSET`` in ``flow/config.mk``, and the blockages in the database must match them exactly.
The search uses the configured bands, so a blockage lost on the way cannot hide a wire.

The items are these:

* the M7 blockages equal the configured bands,
* some signal or clock nets carry routed wires, so an unrouted database fails,
* no signal or clock wire segment on M7 overlaps a band,
* no signal or clock via with M7 as its top or bottom layer overlaps a band,
* no supply shape on M7 overlaps a band,
* no supply via onto M7 overlaps a band, since the via stacks from the rails to M8 are kept out of the bands.

Supply straps on M8 and M9 cross the bands, and that is allowed.
Signals on M8 or M9 are not checked here, because the sign-off routing check already allows no signal above M7 (``[routing] top_layer``).

Utilisation and Vt mix
----------------------

The outline was fixed at 50% starting utilisation (scan flops and macros over the core), and the floorplan check holds the start to that.
``scripts/check_utilisation.tcl`` compares the final database (``FINAL_ODB``, by default ``6_final``) with the floorplan (``FLOORPLAN_ODB``, by default ``2_floorplan``).
It prints the utilisation of both, as cells and macros over the core and as cells over the core outside the macros.
It fails when the core or the macro area differ, or when the standard-cell count or area has grown by more than 35% since synthesis, which is the plan's allowance for repair, hold and clock buffers.

``scripts/count_slvt.tcl`` counts the flavour of every placed standard cell (``PLACED_ODB``, by default ``3_place``) and fails above 25% SLVT.
A placed standard cell is counted as the sign-off placement figures count it, so taps, filler and decap cells are left out, and so are the macros.
A cell whose name gives no flavour fails the first item, so a new library cannot slip past the count.

Fail-once test
--------------

``tests/checks/run_fail_once.sh`` runs every layout check on a good input and on a bad one, and fails unless each check passes on the first and fails on the second.
A bad input must fail on the item it was built for and exit with 1, so a crash does not count as a detected fault.
The test needs only the kit set-up, the synthesised netlist and the placed database, so it can run in CI.
It takes about one minute.

The post-route checks run on small blocks that ``tests/checks/small_block.tcl`` builds with odb calls from the kit's LEF files: a 150 by 100 um outline with the M7 bands, twelve registers on two clock trees, one ``fakeram_256x128`` with its own leaf buffer, and a chain of logic cells.
Each small block carries one fault.

.. list-table::
   :header-rows: 1

   * - check
     - good input
     - bad input
   * - clock balance
     - small block
     - six ``BUFx2`` cells ahead of the ``clk_axi`` root, and a missing database
   * - M7 reservation
     - small block with an M6 and M7 route in a free column and an M8 strap across the bands
     - an M7 run in a band, an M6 to M7 via in a band, an M7 supply strap in a band, and the unrouted block
   * - utilisation
     - small block against a start with ten cells fewer
     - twice the cells of the start
   * - SLVT share
     - small block, and the placed design
     - small block with most cells swapped to SLVT masters
   * - macro list
     - the synthesised netlist
     - a copy in which one ``fakeram_256x128`` is a ``fakeram7_256x256``
   * - floorplan and scan
     - the placed design
     - a copy of the placed design with one M7 blockage removed

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - four-state reset
     - RTL of ``6a5d863``
     - fails to compile in Icarus 13, see below
   * - four-state reset
     - the same RTL with the two constructs below rewritten, in a copy under ``build/own/``
     - 19 passed, 0 failed, 573 cycles watched
   * - four-state reset
     - RTL of ``0760e8e`` (RTL freeze), unmodified
     - 19 passed, 0 failed, 573 cycles watched
   * - scan shift
     - ``3_place.odb`` of the full design, 24,392 scan flops
     - 16 passed, 0 failed
   * - scan shift
     - an earlier ``3_place.odb`` with 2,453 scan flops
     - 16 passed, 0 failed

The traced chains of the full design are these.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - output
   * - 0 to 3, 5 to 8, 10 to 13
     - ``clk``
     - 1,620
     - as shifted in
   * - 4, 9, 14
     - ``clk``
     - 1,621
     - inverted
   * - 15
     - ``clk_axi``
     - 89
     - inverted

No inverter or buffer lies on any chain of this database, so the inversions are the flop count, and no chain mixes the two clocks.
A scan run took 5 minutes in one thread, nearly all of it in Icarus (1,717 shift cycles over 24,392 flops).

Layout checks
~~~~~~~~~~~~~

The checks first ran on ``4_cts.odb`` of run cts-a (``build/flow_a``), whose global routing stopped, with parasitics estimated from placement.
They then ran on ``6_final.odb`` of run route-b (the frozen RTL), with parasitics extracted from the routed wires, and the scan shift simulation ran on its final netlist.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - clock balance
     - ``6_final.odb`` (route-b)
     - 5 passed, 13 failed: clk mean 302.7 ps (spread 103.1), clk_axi 454.6 ps, 151.9 ps later; the 12 SRAM items fail (header cache about 92 ps, tunnel table 34 to 38 ps ahead of their read registers)
   * - M7 reservation
     - ``6_final.odb`` (route-b)
     - 6 passed, 0 failed
   * - utilisation
     - ``6_final.odb`` against ``2_floorplan.odb`` (route-b)
     - 3 passed, 0 failed: 49.7% to 55.0%, cells 106,248 to 130,658 (+23.0%), cell area +18.5%
   * - SLVT share
     - ``6_final.odb`` (route-b)
     - 2 passed, 0 failed, 1,684 of 130,658 cells (1.3%)
   * - scan shift
     - final netlist of ``6_final.odb`` (route-b), 24,307 scan flops
     - 16 passed, 0 failed

The earlier results on ``4_cts.odb`` of cts-a follow.

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - clock balance
     - ``4_cts.odb`` (``flow_a``)
     - 6 passed, 12 failed
   * - clock balance
     - ``3_place.odb`` (``flow``)
     - fails as it should: no tree, the ``clk`` port drives 2,087 cells
   * - M7 reservation
     - ``4_cts.odb`` (``flow_a``)
     - 5 passed, 1 failed: no net is routed yet, 25 of 25 bands and no supply shape in a band
   * - utilisation
     - ``4_cts.odb`` (``flow_a``) against ``2_floorplan.odb``
     - 3 passed, 0 failed
   * - utilisation
     - ``3_place.odb`` (``flow``) against ``2_floorplan.odb``
     - 3 passed, 0 failed
   * - SLVT share
     - ``4_cts.odb`` (``flow_a``)
     - 2 passed, 0 failed, 1,803 of 136,392 cells (1.3%)
   * - SLVT share
     - ``3_place.odb`` (``flow``)
     - 2 passed, 0 failed, 349 of 107,424 cells (0.3%)
   * - floorplan and scan
     - ``3_place.odb`` (``flow``)
     - 40 passed, 0 failed
   * - fail-once test
     - small blocks, ``1_2_yosys.v`` and ``3_place.odb`` (``flow``)
     - 17 passed, 0 failed

The clock trees of ``4_cts.odb`` are balanced, while every SRAM is clocked ahead of the registers that take its data.

.. list-table::
   :header-rows: 1

   * - clock pins
     - count
     - mean latency (ps)
     - spread (ps)
   * - ``clk`` registers
     - 24,215
     - 432.2
     - 80.1
   * - ``clk_axi`` registers
     - 89
     - 437.4 (+5.2 against ``clk``)
     - 9.8
   * - header cache ``clk``, 8 macros
     - 175 or 176 capture registers each
     - 361.1 to 388.7, 53 to 85 ahead of their capture registers' mean
     - 
   * - tunnel table ``rclk``, 4 macros
     - 143 or 156 capture registers each
     - 416.0 to 417.6, 26 to 28 ahead of their capture registers' mean
     - 

The plan hangs the SRAM clock pins on the register tree so that they are not clocked ahead of the flops, but each macro is clocked 15 to 71 ps before the earliest of its capture registers.

.. list-table::
   :header-rows: 1

   * - figure
     - ``2_floorplan.odb``
     - ``3_place.odb``
     - ``4_cts.odb``
   * - standard cells (no taps, filler or decap)
     - 108,031
     - 107,424
     - 136,392
   * - standard-cell area (um2)
     - 16,488
     - 16,604
     - 19,313
   * - cells and macros over the core
     - 49.7%
     - 49.9%
     - 54.5%
   * - cells over the core outside the macros
     - 36.1%
     - 36.3%
     - 42.2%
   * - growth since the floorplan, count and area
     - 
     - -0.6%, +0.7%
     - +26.3%, +17.1%

The core is 58,076 um2 and the macros take 12,359 um2.

Failure demonstrations
~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a broken input to see it fail.

.. list-table::
   :header-rows: 1

   * - check
     - broken input
     - outcome
   * - four-state reset
     - RTL copy in which the reset of ``used_q`` in ``enc_skid_queue`` is removed
     - 16 passed, 3 failed: ``tm_ready`` unknown from cycle 8 (the first cycle after reset) in all 763 following cycles, both beats not taken, no frame
   * - scan shift
     - netlist copy in which the SI pin of flop 800 of chain 5 is left open
     - 15 passed, 2 failed: the trace of chain 5 stops at the open pin after 820 flops, and 800 flops are on no chain
   * - scan shift
     - netlist copy in which the SE pin of flop 300 of chain 9 is tied low
     - 15 passed, 1 failed: chain 9 traces to its full 1,621 flops, but 46 of the 96 bits checked at ``scan_out[9]`` are wrong from the first one

The last case traces cleanly, so it shows that the simulation itself finds a chain that does not shift.

Findings
--------

Icarus 13 rejected two constructs of the RTL of ``6a5d863``, so the four-state check failed at compile time until they were rewritten in the RTL.

.. list-table::
   :header-rows: 1

   * - file
     - construct
     - Icarus 13
   * - ``rtl/enc_header_build.sv``
     - function argument of unpacked array type (``pick_byte``)
     - "Subroutine ports with unpacked dimensions are not yet supported"
   * - ``rtl/enc_skid_queue.sv``
     - member select on an element of an unpacked array of packed structs (``plan_q[slot].drop``)
     - elaboration aborts on an assertion in ``elab_expr.cc``

Indexing the byte array directly, and reading the array element into a ``packet_plan_t`` variable before selecting its fields, is enough.
Icarus also prints a "constant selects in always_* processes" notice for many struct fields, which only widens the sensitivity list and is harmless.

With those two rewrites no control output is ever unknown after the first reset edge.
Inside the block, a dump of every signal after 300 idle cycles shows unknown registers, all of them data qualified by a reset valid or state bit, or left without reset by the specification.

.. list-table::
   :header-rows: 1

   * - registers
     - file
     - qualified by
   * - entries, ``head_data``, ``head_flags``, ``head_desc``, ``head_plan``
     - ``enc_skid_queue.sv``
     - ``head_present``
   * - ``plan_q``, ``frame_q``, ``desc_q``
     - ``enc_frame_engine.sv``
     - ``active_q``
   * - beat fields of the input register
     - ``enc_input_reg.sv``
     - ``in_valid``
   * - the lane fields of the cycle 6 and 7 stage registers and the scheduler's ``issue_fields_q``
     - ``enc_stage_reg.sv``, ``enc_merge.sv``, ``enc_scheduler.sv``
     - the valid bit of each stage
   * - ``coarse_q``
     - ``enc_rotator.sv``
     - the stage valid bit
   * - ``fields_q``
     - ``enc_header_build.sv``
     - ``build_q``
   * - residues ``kept``
     - ``enc_merge.sv``
     - data only, and the packet above showed no unknown byte in any valid lane
   * - ``entry_tunnel``, ``current_entry``
     - ``enc_tunnel_table.sv``
     - the lookup valid bit
   * - ``request_address``, ``request_data``, ``request_strobe_full``
     - ``enc_axi_slave.sv``
     - ``request``
   * - ``copy_address``, ``copy_data``, ``copy_strobe_full``
     - ``enc_csr.sv``
     - the core-side state machine ``state``
   * - ``staging``
     - ``enc_header_cache.sv``
     - none, it is not cleared by either reset as specified
   * - ``axil_rdata``
     - ``enc_axi_slave.sv``
     - ``axil_rvalid``, no reset value as specified

The decoders that follow the unknown copies (``hit_*`` in ``enc_csr``) are unknown as well while no transaction is open, and so is ``core_error`` into the AXI slave, which is only used with ``request`` high.
The interface specification gives ``axil_bresp`` and ``axil_rresp`` no reset value, while the RTL resets both to OKAY, which is what lets this check pass on them.

Not run
-------

The scan check has run on ``3_place.odb`` only, because no later stage existed yet.
After clock-tree synthesis and hold repair the chains will hold clock and delay buffers, which the trace passes through, but that has not been exercised.
Neither simulation looks at timing, since both are zero-delay.
The clock balance, M7 and utilisation checks have not run on a routed database, because none existed yet.
Their extraction path (``extract_parasitics`` with the kit's rules) has run only on the small routed block.
On ``4_cts.odb`` the clock figures rest on parasitics estimated from placement, and the SRAM figures on typical-only macro views.
