Header-cache rebanking and latency
==================================

The header cache holds 256 outer-header templates of up to 128 bytes, which is 256 x 1,024 = 262,144 bits.
It now sits on eight ``fakeram_256x128`` macros, arranged two deep (banks) by four wide (16-byte columns).
The architecture was drawn around a wider SRAM, and we rebanked the cache onto this shape when the new memory release withdrew that one, keeping the committed latency of 12 core cycles.

Why the 256x256 shape went
--------------------------

The first architecture used ``fakeram7_256x256``, and four of those held the cache.
The new memory release withdraws that shape, and the block must be built from the shapes that remain.
The technology set-up therefore copies the kit without ``fakeram7_256x256``, and a CI test fails if the netlist or the flow configuration names any macro other than ``fakeram_256x128`` and ``fakeregfile_128x64``.

``fakeram_256x128`` has the same 256 rows at half the width, so eight of them hold the same bits.
The macro area hardly changes, as the table shows.

.. list-table::
   :header-rows: 1

   * - shape
     - size (um)
     - count
     - area (um\ :sup:`2`)
   * - ``fakeram7_256x256`` (withdrawn)
     - 33.25 x 84.0
     - 4
     - 11,172
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 8
     - 11,236

What the rebanking does cost is in the read: twice the macro count, and a 2:1 bank mux between the macros and the header builder.
The specification lists this as a known risk, because the header read feeds the 512-bit merge and the latency bound leaves no stage to add.

Organisation
------------

A template is two 64-byte beats, so each bank holds one half and each column 16 bytes of that half.
The row is the template pointer from the tunnel entry.

.. list-table::
   :header-rows: 1

   * - template bytes
     - bank
     - column *w*
     - instance
   * - 0 to 63
     - 0
     - bytes 16\ *w* to 16\ *w* + 15
     - ``u_header_cache/g_bank[0].g_column[w].u_sram/u_macro``
   * - 64 to 127
     - 1
     - bytes 64 + 16\ *w* to 64 + 16\ *w* + 15
     - ``u_header_cache/g_bank[1].g_column[w].u_sram/u_macro``

A header is read one half per cycle, and all four macros of one bank are read together.
The two macros of a column form a mirrored pair along the south edge (bank 0 in MY, bank 1 in R0), so that their pins face a shared 15 um channel.
The bank mux and the header register of that column sit at the channel's north mouth.
The four pairs abut in one row of 4 x (16.72 + 15 + 16.72) = 194 um, flush with the east end of the south edge.

AXI reads and writes of a template take a cycle in which their bank is not read for a header.
Under one-beat packets at full rate bank 0 is read in every cycle, so after 16 cycles of waiting the issue stage skips one read of that bank to make room.
The control document, section "Header cache", gives the details of these accesses.

The read cycle
--------------

The header read spans three pipeline cycles, counted from the cycle in which the start beat is accepted.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - header-cache work
   * - 4
     - issue
     - the scheduler picks a subport, and the picked beat's template pointer and bank enable reach the macros' address and enable pins
   * - 5
     - header read
     - macro output, 2:1 bank mux per column, 512-bit header register
   * - 6
     - header build
     - the builder writes the frame's fields into the registered half

The bank mux has a register of its own at the end of cycle 5.
Without it the macro output, the mux and the header builder's field writes and checksum would share one cycle.
With it the read cycle holds only the macro's clock-to-output (218 ps in the typical-only Liberty, 240 ps with the 10% macro derate), up to 84 um of channel wire, one mux level and the register's setup, which the plan budgets at about 350 of the 970 ps available.

The register costs one pipeline cycle, and that cycle is part of the 9 that the pipeline takes, so no spare cycle is used for it.
In cells it costs 512 mux bits, 512 header flip-flops behind one clock gate, and four bank-select flip-flops, one per column.
We keep one select flop per column because a single flop driving all 512 selects along the 194 um row missed timing by 120 ps at placement.

The 12 SRAMs are clocked ahead of the registers that take their data.
On the routed database of run rel7 the header macros see the clock 84.0 to 116.5 ps before the earliest of their read registers (own clock check), which moves that much time from the issue cycle into the read cycle.
The plan states this lead as a designed figure with a limit of 150 ps for the header cache and 80 ps for the tunnel table (``doc/plan.rst``, section "Clocks"), and the own clock check holds each macro to it; the sign-off figures below show both sides of the trade.

Sign-off slack of the header read
---------------------------------

The figures are from sign-off's timing of run rel7 (flow inputs of commit c95a8f6, RTL as frozen at 0760e8e; ``signoff run signoff/sundew_enc.toml --only clocks`` at commit 2b74019, whose timing tables are those of the whole run), in the func mode with extracted parasitics, 5% OCV and 30 ps of setup uncertainty (10 ps for hold).
Sign-off's endpoint table keeps the worst path of each endpoint, and the rows below group the header-cache endpoints by cycle.
Setup is at SS (0.63 V, 100 C), hold at FF.
The macro views are typical only, so every figure through a macro is an estimate.

.. list-table::
   :header-rows: 1

   * - cycle
     - endpoints
     - count
     - worst setup slack (SS)
     - worst hold slack (FF)
     - worst setup path starts at
   * - 4
     - macro address inputs (``addr_in``)
     - 64
     - +28.7 ps
     - +105.4 ps
     - ``u_header_cache/rd_block[0]``
   * - 4
     - macro enable and write enable (``ce_in``, ``we_in``)
     - 16
     - +32.0 ps
     - +118.7 ps
     - ``u_header_cache/rd_block[0]`` (``ce_in``), a skid queue's ``head_present`` (``we_in``)
   * - 5
     - header register (``rd_data``)
     - 512
     - +12.5 ps
     - +55.4 ps
     - the column's bank-select flop ``half_select``
   * - 6
     - header builder registers whose worst path starts at ``rd_data``
     - 491 (setup), 186 (hold)
     - +6.9 ps
     - +26.8 ps
     - the header register

Every header-cache endpoint meets setup and hold, and the header builder's +6.9 ps is the block's worst setup slack in this run.
The read cycle's worst paths come from the bank-select fanout rather than from the macro data, as in route-b.

Run route-b (frozen RTL, detailed routing stopped with 39,073 violations) had read -16.7 ps on the address inputs, +11.8 ps on the header register and -55.3 ps on the header builder, whose capture clock arrived 39 ps after the header register's gated clock.
The RTL is unchanged since; what closed these paths lies in the flow and is recorded run by run in ``runs/`` (route-e to rel7): clean routing, each macro clock pin on a leaf of its own with the designed lead, the route stage's repair on extracted wires with a setup margin set from the measured gap between the flow's estimate and sign-off, and the final stage's threshold swaps.
The worst path of route-b, kept for comparison::

    Startpoint: u_header_cache/rd_data[395]$_DFF_P_
    Endpoint: u_header_build/header[225]$_DFF_P_
        0.4807 ^ u_header_cache/rd_data[395]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1.4416 ^ u_header_build/header[225]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        1.4077   data required time
       -1.4631   data arrival time
       -0.0553   slack (VIOLATED)

Latency
-------

Latency is counted from the cycle in which a start beat is transferred at the TM port to the first cycle in which the first beat of its first frame is on the ``mac_*`` ports, with no backpressure.
The testbench run ``+test=latency`` sends 14 single packets into an idle block over seven profiles (L from 20 to 128 bytes, IPv4 and IPv6, fragmented and not).
It prints the largest latency as ``FIGURE latency_cycles`` and fails when that figure is over 12.

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - measured
     - run
   * - start beat accepted to first beat presented
     - at most 12 cycles
     - 9 cycles
     - ``+test=latency`` in ``signoff run signoff/sundew_enc.toml --only bench`` on commit 5a7c991 (RTL as frozen at 0760e8e)

The 9 cycles are the plan's pipeline with the bank mux register included, so the 3 spare cycles of the bound are still unused.
We checked that the figure follows the RTL by adding four register stages to every ``mac_*`` output in a scratch copy of the RTL, and the run then printed 13 and failed.
