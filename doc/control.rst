Control, tables and statistics
==============================

The control side of ``sundew_enc`` is split over two clocks.
The AXI4-Lite slave (``enc_axi_slave``) runs on ``clk_axi`` and does nothing but the bus protocol.
Everything it reaches lives on ``clk``: the register file and request sequencer (``enc_csr``), the statistics and DRAIN logic (``enc_stats``), and the two table units, ``enc_tunnel_table`` and ``enc_header_cache``.
``enc_control`` only connects the first three.
Because ``clk_axi`` is ``clk`` divided by 2 with coincident rising edges, signals between the domains are ordinary synchronous paths, timed in 1 ns, and there is no synchronizer anywhere on this side.

Register access
---------------

A bus transaction travels as one request from the slave to ``enc_csr`` and one answer back.
The slave owns a request bit and the request registers (address bits 15:2, write flag, data, and a flag that ``axil_wstrb`` was 4'b1111).
``enc_csr`` owns a small sequencer (IDLE, EXECUTE, TABLE, RESPOND), an acknowledge that is high in RESPOND, and the answer registers (data and an error bit).

.. list-table:: One register write, idle block
   :header-rows: 1

   * - ``clk_axi`` cycle
     - slave
     - core (two ``clk`` cycles each)
   * - k
     - sees ``axil_awvalid`` and ``axil_wvalid``, copies address and data, raises the request
     -
   * - k+1
     - ``axil_awready`` and ``axil_wready`` high, the address handshake completes
     - IDLE takes the request and copies it, then EXECUTE decodes it and writes the register
   * - k+2
     - samples the acknowledge
     - RESPOND, acknowledge high
   * - k+3
     - ``axil_bvalid`` high, request low
     - RESPOND until the request is seen low, then IDLE

A read follows the same steps with ``axil_arready`` and ``axil_rvalid``, and the read data is registered in EXECUTE from the register mux.
So an idle block gives the response of a register access three ``clk_axi`` cycles after the cycle in which it first sees the address valid.

The slave looks at ``axil_awvalid``, ``axil_wvalid`` and ``axil_arvalid`` only while it is idle, with no request and no response outstanding.
It needs both write channels valid before it takes a write, and raises both readies together for one cycle.
When a write and a read both wait, it takes the one that was not taken last time, and a flag reset to "read last" makes the first one a write.
It takes nothing while the core is busy (sequencer not in IDLE) or in reset.
The inputs go through at most a few gates into registers, and every ``axil_*`` output is a register, so the 1.0 ns outside budget leaves the rest of the 2.0 ns period to the logic.
``axil_rdata`` and ``axil_rresp`` are loaded only by a read answer and ``axil_bresp`` only by a write answer, so they hold between responses as the interface requires.
``axil_rdata`` has no reset, and it is unknown until the first read after power-up.
Its load is not gated by ``rst_axi_n``, so a read answer that meets the edge at which ``rst_axi_n`` is first sampled low still loads it, while ``axil_rvalid`` stays low.

``enc_csr`` decodes the copied address in EXECUTE.
An unmapped address, a write with a partial strobe, or a write to ID or a counter sets the error bit and changes nothing, and an error read returns 0.
A register access finishes in EXECUTE.
A PROFILE write goes into two tables in the same cycle, the one in ``enc_csr`` that AXI reads return and the copy in ``enc_plan`` that packets use, so the two never differ.
A tunnel or template access sets ``tt_acc_valid`` or ``hc_acc_valid`` and waits in TABLE for the unit's ``acc_done``, whose data is then the answer.
The address and data that the units see come straight from the sequencer's own copy, which stays put until the next request is taken.

Tunnel table
------------

The tunnel table holds 512 entries of 64 bits in four ``fakeregfile_128x64``.
Tunnel bits 8:7 pick the macro and bits 6:0 the row.
Lookups and AXI accesses share one pipeline, and an access is simply a lookup slot with a different operation.

.. list-table:: Table pipeline (cycle numbers of the packet pipeline)
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - start beat or AXI access picks its macro and presents the row to the read port, and its tunnel is compared with the two operations ahead of it
   * - 2
     - one-hot select of the read data, forwarding from the two operations before, then the increment or the AXI word merge, into the write-back register
   * - 3
     - write-back register drives the write port; ``lookup_entry`` or ``acc_done`` is valid
   * - 4
     - the written entry is held once more as the second forwarding source

Forwarding needs two sources because the register file's read and write share one edge.
An operation one slot ahead has not been written when we read, and one two slots ahead is written on the very edge that samples our read, so we get its old data.
The compares are made a cycle early, in the lookup stage, between the tunnel being read and the tunnels of the operations then in the entry stage and in the write-back register, which are one and two slots ahead of it.
Both results are registered, so in the entry stage the forward mux select comes straight from flops, newest first, and only the data path (macro output, 4:1, 3:1, 32-bit increment) is long.
The 4:1 select of the macro outputs is an AND-OR with one registered read enable per macro, so each select flop only steers the 64 outputs of its own macro.

A lookup writes back its entry with the counter plus one, and only the counter bits are enabled in ``wmask_in``.
The mask comes from a register of its own in the write-back stage, because it drives the mask pins of all four macros.
Its ``lookup_entry`` carries the counter value it read, which is the packet's identifier, so two start beats of one tunnel in consecutive cycles get consecutive identifiers.
An AXI write merges its 32-bit word into the forwarded entry and writes all 64 bits.
An AXI read returns the forwarded word, so it sees every lookup in an earlier slot, increment included.
For example, with TUNNEL[5].COUNTER at 7, a start beat of tunnel 5 in slot n, an AXI write of 100 to the counter in slot n+1 and another start beat of tunnel 5 in slot n+2 give the identifiers 7 and 100, and the table keeps 101.

An access takes the first cycle in which no start beat is in the lookup stage.
If it has waited 16 cycles (``ACCESS_WAIT_LIMIT``), ``lookup_hold`` is high for one cycle, the input stage holds every ``tm_ready`` low in the next cycle, and the lookup stage is empty one cycle after that.
The worst case is therefore 18 cycles from ``tt_acc_valid`` to the slot and 20 to ``acc_done``.
With the AXI side added, an access to the tunnel table or the header cache is answered within 24 ``clk`` cycles (12 ``clk_axi`` cycles) of its address handshake, as the interface specification ("Accesses that meet") gives.
``acc_done`` is a one-cycle pulse, and ``enc_csr`` drops ``tt_acc_valid`` in the following cycle.

Header cache
------------

The header cache holds 256 templates of 128 bytes in eight ``fakeram_256x128``, two banks of four.
Bank 0 holds template bytes 0 to 63 and bank 1 bytes 64 to 127, macro w of a bank holds bytes 16w to 16w+15, and the row is the template pointer.

.. list-table:: Header read
   :header-rows: 1

   * - cycle
     - work
   * - 4
     - the issue stage drives ``rd_read`` (one bit a bank) and ``rd_template``, and the four macros of that bank are enabled
   * - 5
     - macro outputs of both banks go through the 2:1 bank mux into the 512-bit header register
   * - 6
     - ``rd_data`` holds the half, byte k on bits 8k+7:8k

The header register is clocked only in cycles after a read, and it keeps its last value otherwise.
Each column has its own bank-select flop next to its macros, because a single select flop drove all 512 mux selects along the 194 um macro row and missed timing by 120 ps at placement.
The four flops are loaded with the bank-1 read, which is the same for all of them in every cycle that counts, and with their own column's access enable in cycles without a header read, so synthesis does not merge them.

A template is written 16 bytes at a time.
Words at offsets 0, 4 and 8 of a group go into a 96-bit staging register in the core domain, which takes one cycle and touches no macro.
The word at offset 12 writes the staging register and itself into one macro, in a cycle in which its bank is not read.
An access decides this from ``rd_want``, the banks that any frame engine would read if it were picked, which the engines form from their registers alone.
That is a superset of the bank actually read, so an access sometimes waits for a cycle that would have been free, but the macro row and write selects no longer wait for the round robin.
Note that the staging register is shared by every group and survives both resets, so software must write the four words of a group in order with no other group in between.
An AXI read of a template word enables one macro in a free cycle of its bank.
In the next cycle each column registers its word next to its macros, and in the cycle after that the addressed column's word goes to ``acc_rdata``.
The bank and word select of the first step are registered from the request address in the macro cycle, which is safe because the address holds still for the whole access, and which keeps the long wire from ``enc_csr`` off the macro output path.
Each column has its own bank and word select flops, cleared unless the access is to that column, so they are not merged and a single flop no longer drives the four columns' word muxes through a fanout tree.
Only the addressed column's word reaches ``acc_rdata``, so the cleared selects of the other columns do no harm.
We split the selection because a single-cycle select from the macro outputs across the whole row missed timing by 336 ps at placement.

.. list-table:: Header-cache access timing, from the cycle the access is carried out
   :header-rows: 1

   * - access
     - macro cycle
     - ``acc_done``
   * - write, offset 0, 4 or 8
     - none
     - next cycle
   * - write, offset 12
     - first cycle in which no engine wants the bank
     - next cycle
   * - read
     - first cycle in which no engine wants the bank
     - three cycles later

An access to a bank that some engine wants in every cycle waits 16 cycles.
Then ``rd_block`` is high for one cycle on that bank, no engine reads or wants it in that cycle, and the access takes it.
A header read in any later cycle sees the new bytes.

Resets
------

Both resets are synchronous and active low, and only control state has a reset.
Data registers (table pipeline, request copies, header register, staging) have none.
Each unit registers the reset of its domain and uses that copy for its registers and for the reset term of its clock gates, so no gate enable starts at a reset port.
Every clock gate is held open while that copy is low, so gated registers with a reset value see their reset even with their enable low.
The control side therefore enters and leaves ``rst_n`` one ``clk`` cycle after the port, well inside the four ``clk_axi`` cycles of the shortest reset.
The ``axil_*`` readies and valids take ``rst_axi_n`` directly, so they are low from the first reset cycle.
The staging register keeps an explicit load enable on the data side as well, because its gate is open during ``rst_n``.

.. list-table:: What each reset does to the control side
   :header-rows: 1

   * - state
     - ``rst_n`` alone
     - ``rst_axi_n`` alone
   * - slave outputs
     - unchanged; a taken transaction ends with SLVERR, no address is taken while the core is in reset
     - readies and valids low from the first reset cycle, response lost
   * - request in the core
     - sequencer back to IDLE, table access abandoned
     - finished from the core's own copy, acknowledge dropped when the request is seen low
   * - CTRL, profiles (both copies), counters, DRAIN
     - 0
     - kept
   * - tunnel table, header cache, staging register
     - kept
     - kept

The slave learns of the core reset from a status register that samples ``rst_n`` on every ``clk_axi`` edge.
While that bit is set the slave takes no address, and a request it is waiting on is answered with SLVERR at once and dropped.
The interface asks for a reset of at least four ``clk_axi`` cycles, and the slave drops its request within two, so the core never leaves reset with a stale request in front of it.
After ``rst_axi_n`` the slave takes a new request only once the core sequencer is back in IDLE, which keeps an old acknowledge from answering a new transaction.

Statistics and DRAIN
--------------------

The pipeline reports ``stat_events_t`` as one-cycle pulses, and ``enc_stats`` registers them once before use.
Each of the 31 counters (six per subport and seven for the block) is a 32-bit incrementer behind its own clock gate, which is enabled by the registered event.
A read takes the count in the second ``clk`` cycle of the ``clk_axi`` cycle in which ``axil_arready`` is high, and that count includes an output event from two cycles after it is on the port, a TM beat from four cycles after its transfer and a drop from six cycles after its start beat's transfer.
Counters wrap and only ``rst_n`` clears them.

For DRAIN we keep a 6-bit count of open packets per subport, up on ``in_packet`` and down on ``packet_done``.
A DRAIN write copies the count, including the events of that cycle, into a second counter per subport, which then counts down on each ``packet_done`` of its subport.
The subport's DRAIN bit is set while that counter is not zero.
Because packets of one subport finish in order, the bit falls exactly when the last packet in the snapshot has finished.
At the ports the snapshot holds the packets whose start beats were accepted at least two ``clk`` cycles before the ``clk_axi`` cycle in which ``axil_awready`` is high, as the DRAIN row of the interface specification gives.
The pipeline must pulse ``packet_done`` once for every ``in_packet``, dropped and cut packets included, or the counts drift until the next ``rst_n``.

Clock gating
------------

The gates are ``enc_clock_gate``, a wrapper of the kit's ``ICGx1_ASAP7_75t_R`` with ``test_mode`` on SE and the unit's registered reset forcing ENA.
Every enable below comes from flops through a few gates, because the gate's clock pin is about 240 ps ahead of the flops after the clock tree.

.. list-table:: Gated groups
   :header-rows: 1

   * - unit
     - group
     - enable
   * - ``enc_stats``
     - each statistics counter
     - its registered event
   * - ``enc_csr``
     - CTRL, each profile
     - the register write in EXECUTE
   * - ``enc_plan``
     - each profile of the plan's copy
     - the profile write from ``enc_csr``
   * - ``enc_csr``
     - request copy
     - request taken
   * - ``enc_axi_slave``
     - request registers
     - slave free to take a transaction (no request, no response, core idle and out of reset), so the AXI valid inputs stay off the enable
   * - ``enc_header_cache``
     - staging register
     - staging write
   * - ``enc_header_cache``
     - header register
     - header read in the cycle before
   * - ``enc_tunnel_table``
     - write-back register, second forwarding register
     - operation valid in the stage before

In simulation the gate's latch is an ``always_latch`` on the low phase of the clock, as signoff builds it from the Liberty.
With Verilator 5 and Icarus, a register on a gated clock then samples data launched on the free clock of the same edge without a race, in both domains.
The bench must generate ``clk_axi`` with a delay or a blocking assignment, because a divider written with a nonblocking assignment moves ``clk_axi`` into the NBA region, where every ``clk`` to ``clk_axi`` path races.

Memory models
-------------

``rtl/macros`` holds our own models of the two macros, with the LEF pins.
Both read synchronously, and a read and a write of one row in the same cycle return the old data.
``fakeregfile_128x64`` writes only the bits set in ``wmask_in``.
``fakeram_256x128`` reads on every enabled cycle, writes included, and keeps its output when not enabled.
The design uses a macro output only in the cycle after a read, so it does not depend on what the output does in other cycles.
