Sundew-ENC plan
===============

Sundew-ENC is the egress encapsulation and outer-fragmentation slice of the carrier switch.
It takes packets from the traffic manager (TM) on a 512-bit stream that is channelized across four subports, looks up each packet's tunnel, puts a stacked outer header from a template in front of it, cuts packets that exceed the tunnel's path MTU into IP fragments with regenerated headers, and sends the result to the MAC.
The chip carries 32 copies, one per 400G port group, so the block is hardened once and closed in ASAP7 at 1.0 GHz, and every copy is the same layout.

The architecture was first drawn around a 256x256 SRAM, which the current memory release withdraws.
We keep the latency committed to the system, 12 core cycles, and rebank the header cache onto eight 256x128 macros.
The block then has 12 macros.
The specification estimates about 49,000 placed standard cells, and the block as built has about 131,000 placed instances (see "Size and area").

The ports and registers are specified in the interface specification, which rules wherever it is more precise than this plan.
The pipeline micro-architecture, the control path (tables, AXI slave, statistics) and the test plan each have a document of their own.

Level, clocks and modes
-----------------------

There is one level, ``sundew_enc``.
At about 131,000 placed instances and 12 macros it places and routes flat in one run, because a split would put the 512-bit merge across a partition boundary.
The first routed run (route-b) needed 47.8 GB in its first detailed-routing pass on a 48 GB machine.
Bringing that down, with the single-cut rail stacks (see "Power grid and IR drop") and fewer hold buffers on the scan links, is part of closure, and a partition is the fallback if it cannot be done.

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - source
   * - ``clk``
     - 1.000 ns
     - 10 ns
     - chip PLL
   * - ``clk_axi``
     - 2.000 ns
     - 10 ns
     - chip clock generator, ``clk`` divided by 2

The rising edges of ``clk_axi`` coincide with every other rising edge of ``clk``.
The two clocks are synchronous and no clock is asynchronous, so every path between them is timed as an ordinary path.
The tightest such path has one ``clk`` period (1 ns), and there are no synchronizers and no multicycle paths.
Both trees are built inside the block and balanced against each other.
The skew between the two clock pins is outside the block, so the chip holds it to a limit and our SDC adds that limit to the inter-clock uncertainty (see the integration notes).

The functional mode ``func`` has ``scan_en`` and ``test_mode`` low.
The shift mode ``shift`` has both high, with both clocks at 100 MHz from the tester.
Each mode has its own SDC.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_axi_n`` the ``clk_axi`` domain.
Both are active low and synchronous to their own clock, and every flip-flop has a synchronous reset or none, because the ASAP7 scan flip-flops have no asynchronous reset.
The clock-gate wrapper holds its gate open while its domain's reset is asserted, so a gated register is reset even when its enable is low.

Either reset can be asserted alone.
A core reset loses the packets in flight, returns the configuration and counters to their defaults (block disabled) and leaves the tunnel table and header cache as they were.
An AXI reset leaves the core forwarding, and a table write that the core has already taken is still carried out.
What each port does during and after each reset is specified in the interface specification, section "Resets".

Ports
-----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins
     - clock
     - outside budget
   * - TM input (``tm_*``)
     - west
     - 551
     - ``clk``
     - 450 ps in and out
   * - MAC output (``mac_*``)
     - east
     - 525
     - ``clk``
     - 400 ps out
   * - AXI4-Lite slave (``axil_*``)
     - north
     - 114
     - ``clk_axi``
     - 1.0 ns in and out
   * - clocks, resets, test (``scan_*``, ``test_mode``)
     - north centre
     - 38
     - own clock
     - 0.5 ns (func), 3.0 ns (shift)

The west count is 1 (``tm_valid``) + 4 (``tm_ready``) + 2 (subport) + 2 (``tm_sop``, ``tm_eop``) + 7 (``tm_nbytes``) + 512 (data) + 9 (tunnel) + 14 (length) = 551.
The east count is 1 + 2 + 2 + 7 + 512 + 1 (``mac_err``) = 525.
The AXI slave has 16-bit addresses and 32-bit data, which gives 114 pins, and the north centre has the two clocks, two resets, ``scan_en``, ``test_mode`` and 16 chain inputs and outputs (38).
The north edge carries 152 pins in all.

The MAC side has no backpressure, because per-subport flow control is the TM's (four ``tm_ready`` bits).
The TM gives the packet's length (``tm_len``) with the start beat.
At 9 cycles of latency the outer header leaves when at most 9 beats (576 bytes) of the packet have arrived, so the outer length fields, the checksum and the fragmentation decision cannot wait for the end beat.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organisation
   * - tunnel table, 512 x 64
     - ``fakeregfile_128x64`` (1R1W)
     - 4
     - ``tm_tunnel[8:7]`` selects the macro, ``tm_tunnel[6:0]`` the row
   * - header cache, 256 x 128 bytes
     - ``fakeram_256x128`` (1RW)
     - 8
     - two banks of four macros, one bank per template half and one row per template

The tunnel table's read port serves lookups and its write port serves the counter write-back, so a write-back never blocks a lookup.
A lookup's write-back uses the write mask, so it touches only the counter bits.
A read and a write of the same row in one cycle return the old data.

Rebanking the header cache
~~~~~~~~~~~~~~~~~~~~~~~~~~

The header cache holds 256 templates of up to 128 bytes, which is 256 x 1,024 = 262,144 bits.
That was four macros of the withdrawn 256x256 shape, and it is eight of the 256x128 shape, each 16 bytes wide.
A template is two 64-byte beats, so we arrange the eight macros two deep by four wide.
Bank 0 holds template bytes 0 to 63 and bank 1 holds bytes 64 to 127, and macro *w* of a bank holds bytes 16\ *w* to 16\ *w* + 15 of its half.
A header is read one half per cycle, and a 2:1 bank mux picks the bank that was read.

.. list-table:: Template byte placement
   :header-rows: 1

   * - template byte *b*
     - bank
     - macro in the bank
     - bits of the 128-bit word
     - row
   * - 0 to 63
     - 0
     - *b* / 16
     - 8 (*b* mod 16) + 7 to 8 (*b* mod 16)
     - template pointer
   * - 64 to 127
     - 1
     - (*b* - 64) / 16
     - 8 (*b* mod 16) + 7 to 8 (*b* mod 16)
     - template pointer

The cost is the bank mux and twice the macro count in the header read.
We give the bank mux a register of its own, so the macro read and the merge are in different cycles (see "Timing budgets").
The two macro areas compare as 8 x 16.72 x 84.0 = 11,236 um\ :sup:`2` against 4 x 33.25 x 84.0 = 11,172 um\ :sup:`2` for the old shape, so the rebanking costs no macro area worth mentioning.

AXI reads and writes of the header cache use a cycle in which the addressed bank is not read for a header.
Under full-rate one-beat packets bank 0 is read in every cycle, so an access waits at most 16 cycles (``ACCESS_WAIT_LIMIT``) before the issue stage skips one read of that bank.
Accesses to the tunnel table take a lookup slot in the same way and go down the lookup pipeline, so lookups and accesses to one row are ordered and no counter write is lost.
The outcomes of accesses that meet are specified in the interface specification, section "Accesses that meet".

Macro views
~~~~~~~~~~~

The technology set-up copies the kit's views into the build folder without ``fakeram7_256x256``, and a CI test fails if the netlist or the flow configuration names any macro other than ``fakeram_256x128`` and ``fakeregfile_128x64``.
Both macros get behavioural models of our own with the LEF's pins.
The kit's macro Liberty files are typical-only views, so the macros are derated by 10% at every corner, and timing figures through them are estimates.

Table layouts
-------------

.. list-table:: Tunnel entry (one 64-bit word)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - fragment identifier counter
   * - 45:32
     - path MTU in bytes
   * - 53:46
     - template pointer
   * - 57:54
     - profile index
   * - 58
     - valid
   * - 59
     - over-MTU action (1 fragment, 0 drop)
   * - 60
     - set DF in the outer IPv4 header of a packet sent whole (SET_DF)
   * - 63:61
     - reserved

Bits 63:32 are the register TUNNEL[t].CONFIG and bits 31:0 are TUNNEL[t].COUNTER.

The profile table has 16 entries of 24 bits in ``clk``-domain flip-flops.
A profile holds what the templates of one stack shape share, which keeps the tunnel entry at 64 bits.

.. list-table:: Profile entry
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - template length L, 1 to 128
   * - 14:8
     - outer IP offset O, even
   * - 15
     - outer IP version (1 for IPv6)
   * - 22:16
     - offset U of the 16-bit tunnel length field
   * - 23
     - tunnel length enable

The legal profiles, and the register addresses of all three tables, are given in the interface specification.

Encapsulation and fragmentation
-------------------------------

An emitted frame is the template (L bytes) followed by the packet (P = ``tm_len`` bytes).
The first O bytes of the template are link and label headers, and the outer IP packet is the rest.
The path MTU bounds the outer IP packet, so a packet is fragmented when L - O + P exceeds the MTU, or dropped and counted when the tunnel's over-MTU action is drop.
The template holds zero in the outer length, identification and fragment fields, and its IPv4 checksum is computed over those zeros.
Every frame gets its own lengths and fields, and the IPv4 checksum is updated as the ones' complement of (the complement of the template's checksum plus the three new fields).

Tunnels that run path-MTU discovery need DF in the outer IPv4 header, and the tunnel entry's SET_DF bit (bit 28 of TUNNEL[t].CONFIG) asks for it.
An IPv4 packet sent whole carries DF = SET_DF, which makes its flags and offset 0x4000 or 0x0000, and its checksum covers the value written.
Every fragment carries DF = 0 whatever SET_DF says, and an IPv6 profile ignores the bit.
SET_DF changes nothing else, so the drop and fragment decisions, the identifier counter and every length are the same with it or without it.
Release 1.0 (commit e036fc7, ID 0x53450001) only stores bit 28 and sends flags and offset 0 for unfragmented packets.

Fragments are cut on 8-byte boundaries.
Each fragment's IP payload is F = floor((MTU - H) / 8) x 8 bytes, except the last, where H is 20 for IPv4 and 48 for IPv6 (40 bytes of header and the 8-byte fragment header).
The fragmentable part of the datagram is the tunnel header (the T template bytes after the outer IP header) followed by the packet.
The first fragment carries the whole template, and later fragments carry the template only up to the end of the outer IP header, regenerated, so the tunnel header rides in the first fragment alone.
For IPv6 the fragment header is inserted after the 40-byte IPv6 header, and every template byte from O + 40 on moves up by 8.
A packet fragmented over IPv6 with L over 120 counts as one on an illegal profile, so that no legal header exceeds 120 + 8 = 128 bytes, which is two beats. The plan stage drops a packet whose first or later header would pass 128 bytes, and one whose later fragments would carry under 8 bytes, since both can arise only from an illegal profile and would break the framing.
The field-by-field values are given in the interface specification, section "Frames".

A first fragment must carry the T bytes of tunnel header and at least 8 packet bytes, which needs F >= T + 8.
The smallest usable MTU is therefore H + 8 x ceil((T + 8) / 8).
For an IPv4 VXLAN template (O = 14, L = 50, T = 16) that is 20 + 24 = 44 bytes.
For a 128-byte IPv4 template with O = 14 (T = 94) it is 20 + 104 = 124 bytes, so an MTU of 68 would leave no room for the tunnel header.
A packet that needs fragmenting below that MTU is dropped and counted.
F is computed at full signed width, because an MTU below H makes MTU - H negative.

Every packet that reaches the lookup takes its tunnel's counter as its identifier, and the counter is incremented.
IPv4 uses counter bits 15:0 and IPv6 bits 31:0.
There is one counter per tunnel, incremented in arrival order across all subports, so identifiers stay unique per tunnel across subports.

Example
~~~~~~~

Take an IPv4 VXLAN template (O = 14, L = 50, so T = 50 - 14 - 20 = 16), an MTU of 1500 and a 2000-byte packet whose tunnel counter reads 1.
The outer IP packet would be 36 + 2000 = 2036 bytes, which is over the MTU, and F = floor(1480 / 8) x 8 = 1480.
The fragmentable part is 16 + 2000 = 2016 bytes, so there are two fragments.

.. list-table::
   :header-rows: 1

   * - fragment
     - fragmentable bytes
     - header
     - packet bytes
     - frame
     - total length
     - flags and offset
   * - 0
     - 0 to 1479
     - 50 (whole template)
     - 0 to 1463
     - 1514 bytes, 24 beats
     - 1500 (0x05DC)
     - 0x2000 (MF, offset 0)
   * - 1
     - 1480 to 2015
     - 34 (to the end of IP)
     - 1464 to 1999
     - 570 bytes, 9 beats
     - 556 (0x022C)
     - 0x00B9 (offset 185)

Both fragments carry identification 0x0001 and DF = 0, whatever the tunnel's SET_DF says.
A 1464-byte packet on the same tunnel is sent whole as a 1500-byte outer packet, with flags and offset 0x4000 when SET_DF is set and 0x0000 when it is not.
The checksums of the first fragment and of both cases of the whole packet are the worked example of the interface specification, section "Frames".
The UDP length in the first fragment is that of the whole datagram, 8 + 8 + 2000 = 2016.

The example also shows why the merge's rotate amount belongs to the fragment.
Fragment 0 moves the payload by 50 lanes (L mod 64).
Fragment 1's payload starts at packet byte 1464, which is lane 56 of input beat 22, behind a 34-byte header, so it moves by (34 - 56) mod 64 = 42 lanes.
The two amounts differ by 8, and they always differ by a multiple of 8 because fragments are cut on 8-byte boundaries.
The bytes carried from one beat to the next are realigned by that difference at each fragment start.
For this realignment and the stream framing the merge follows the handling of headers that are not a multiple of the bus width in the diploma thesis on a PCI Express interface with DMA on an FPGA (sections 4.1.3, 4.1.5, 4.2.3 and 4.2.4).
Its micro-architecture is in the pipeline description.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - 0
     - accept
     - TM beat into the input register
   * - 1
     - lookup
     - tunnel-table read for a start beat, beat into its subport's skid queue
   * - 2
     - entry
     - counter increment with forwarding, write-back
   * - 3
     - plan
     - profile read, emitted length, fragment decision and size, DF, rotate amount
   * - 4
     - issue
     - one subport picked, header-cache read of the needed half
   * - 5
     - header read
     - bank mux into the header register, payload rotate by 32, 16 and 8 bytes
   * - 6
     - header build
     - lengths, identifier, offset and MF, checksum, IPv6 fragment header, rotate by 4, 2 and 1 bytes
   * - 7
     - merge
     - per-lane select of carried bytes, header and rotated payload
   * - 8
     - output
     - ``mac_*`` registers

Latency is counted from the cycle in which the start beat is transferred at the TM port to the first cycle in which its first output beat is on the ``mac_*`` ports.
The ``mac_*`` registers load at the end of cycle 8, so the beat is on the port in cycle 9 and the latency of an idle block is 9 cycles.
That leaves 3 of the committed 12 cycles spare.
We hold them for timing, and any that is used is recorded in the pipeline description.

The issue scheduler picks one subport a cycle, round robin among heads whose plan is ready, and creates exactly one output beat's work, so nothing after it stalls.
A head beat stays for extra issues when it yields more than one output beat, and a regenerated header costs at most two such issues.
Those issues are the input stall that the skid queues absorb.

DF is formed in the plan stage as SET_DF and not IPv6 and not fragmented, and it travels in the packet plan and the issued beat to the header builder.
The issue stage adds DF's share of the checksum (0x4000) to a copy of the identification that only the checksum reads.
The checksum adder of the header-build cycle, which holds the block's worst setup path, therefore has no DF input.
The pipeline description gives the registers that carry the bit.

Skid queue depth
~~~~~~~~~~~~~~~~

Each subport has a skid queue of ``SKID_DEPTH`` entries, and ``SKID_DEPTH`` is the only sizing parameter.
An entry holds about 600 bits: 512 of data, 7 of byte count, 2 of framing, 14 of length, the 64-bit tunnel entry as looked up, and a few state bits including the plan-ready bit.
An entry counts as used from the cycle its beat is accepted, and ``tm_ready`` is registered from the count after that cycle's accept and issue.

The depth is set by one busy subport.
A start beat accepted in cycle *a* can issue in cycle *a* + 4 at the earliest.
With one beat in and one out per cycle, every beat therefore stays in its entry for four cycles, and at the end of each cycle *t* four entries are used, by the beats accepted in cycles *t* - 3 to *t*.
Because ``tm_ready`` for the next cycle is registered from that count, it stays high only if a fifth entry is free, so the one-subport throughput needs ``SKID_DEPTH`` >= 5.
At a depth of 4 the queue fills, ready falls for one cycle, and a later start beat then waits one cycle at the head, so one cycle in five is lost (80%).
With four busy subports the other subports' heads cover a start beat's wait, so the depth is set by the case of one busy subport.

.. list-table::
   :header-rows: 1

   * - ``SKID_DEPTH``
     - one busy subport
     - queue flip-flops (4 x depth x 600)
     - synthesized cells
   * - 4
     - 80%
     - 9,600
     - 39,000
   * - 5
     - 100%
     - 12,000
     - 42,500
   * - 6
     - 100%
     - 14,400
     - 46,000

One step of depth adds 4 x 600 = 2,400 flip-flops and about 3,500 synthesized cells (14,000 cells / 16 entries x 4 entries).
The requirement accepts 2 to 6, and only depths that pass the throughput run are used, so the choice is 5 or 6.
The first synthesis counts the cells, and ``SKID_DEPTH`` is set to the passing depth that comes nearest 49,000 placed cells.
The throughput run gave 94% at a depth of 4 and 100% at 5 and 6, and every depth synthesized far above this table, so ``SKID_DEPTH`` is 5 (see "Size and area").

Size and area
-------------

Estimate
~~~~~~~~

Before the first synthesis we sized the block from the estimate below.

.. list-table:: Synthesis estimate at ``SKID_DEPTH`` = 4
   :header-rows: 1

   * - unit
     - flip-flops
     - cells
   * - input register
     - 560
     - 600
   * - skid queues, 4 x 4 x 600 bits
     - 9,600
     - 14,000
   * - tunnel lookup and counter
     - 150
     - 900
   * - profile table and fragment plan
     - 600
     - 2,000
   * - issue scheduler, subport state
     - 500
     - 2,000
   * - header path (bank mux, AXI staging)
     - 700
     - 1,500
   * - header builder
     - 600
     - 3,500
   * - rotator, two stages
     - 1,100
     - 4,500
   * - merge (four residues, lane select)
     - 2,100
     - 4,000
   * - output framing
     - 550
     - 900
   * - AXI slave, registers, statistics
     - 1,700
     - 5,000
   * - total
     - 18,160
     - 38,900

We round these to 18,000 flip-flops and 39,000 cells below.
Repair, hold and clock buffers add 25 to 35% on ASAP7.
The known parts add up to about 24% before any setup repair: hold in scan shift (about 5,000), port buffers (1,220), the clock tree (900), hold at the macro inputs (930) and at inputs with zero minimum delay (1,200), which is 9,250 of 39,000.
That gives 48,800 to 52,700 placed cells at a depth of 4.

The standard-cell area follows from the scan flip-flop (SDFHx1, 1.35 x 0.27 = 0.365 um\ :sup:`2`) and an average of 0.09 um\ :sup:`2` for the other cells.
The macros are 8 x 16.72 x 84.0 + 4 x 8.36 x 33.6 = 11,236 + 1,124 = 12,360 um\ :sup:`2`.
Utilization is cells and macros over the core, and the outline is a 1.5:1 rectangle at 50%.

.. list-table:: Outline estimate at 50% utilization
   :header-rows: 1

   * - ``SKID_DEPTH``
     - placed cells
     - cell area
     - core area
     - core outline
   * - 4
     - 49,000
     - 18,000 x 0.365 + 31,000 x 0.09 = 9,360 um\ :sup:`2`
     - 2 x (9,360 + 12,360) = 43,440 um\ :sup:`2`
     - 255 x 170 um
   * - 5
     - 52,800
     - 9,360 + 2,400 x 0.365 + 1,400 x 0.09 = 10,360 um\ :sup:`2`
     - 45,440 um\ :sup:`2`
     - 261 x 174 um
   * - 6
     - 56,600
     - 11,360 um\ :sup:`2`
     - 47,440 um\ :sup:`2`
     - 267 x 178 um

The width is sqrt(1.5 x core area), so 43,440 um\ :sup:`2` gives 255 x 170 um.
A step of depth adds 2,400 flip-flops and about 1,400 other placed cells (1,100 synthesized, plus 30% repair), which is 1,000 um\ :sup:`2` of cells and 2,000 um\ :sup:`2` of core.
Tap and end-cap cells (0.029 um\ :sup:`2` each, one every 25 um of row) add under 200 um\ :sup:`2`, which is under half a percent of utilization.

Measured size
~~~~~~~~~~~~~

The first syntheses showed that the estimate above is far too low.
The table compares the block as built with the specification's estimate of about 49,000 placed cells and with the plan's figures at the chosen depth.

.. list-table:: Size against the estimate
   :header-rows: 1

   * - figure
     - estimate
     - as built
     - run
   * - synthesized cells at ``SKID_DEPTH`` = 5
     - 42,500
     - 106,510
     - place-6
   * - placed instances after routing
     - about 49,000
     - 130,658
     - route-b
   * - hold buffers, nearly all on scan links
     - about 5,000
     - 17,915
     - route-b
   * - scan flip-flops
     - 20,400
     - 24,307
     - route-b

The difference lies in a few units, not in the depth.
A hierarchical synthesis of the first full RTL with ABC mapping (recorded in the runs under "Skid depth: first synthesis and the choice of 5") split the cells as follows.

.. list-table:: Cells by unit at ``SKID_DEPTH`` = 5
   :header-rows: 1

   * - unit
     - estimate
     - first synthesis
   * - skid queues (four)
     - 17,500
     - 27,864
   * - header builder
     - 3,500
     - 13,714
   * - merge
     - 4,000
     - 11,940
   * - rotator
     - 4,500
     - 7,266
   * - frame engines, statistics, header cache and the other units
     - 13,000
     - 24,700
   * - total
     - 42,500
     - 85,484

The queues, the header builder, the merge and the rotator account for 31,000 of the 43,000 extra cells.
A queue entry holds the 512-bit beat with its byte count, flags and the packet's plan, about 730 bits against the 600 planned (14,644 flip-flops in 20 entries), so one step of depth costs about 2,900 flip-flops and 5,500 cells.
The flow synthesizes without ABC, the setting that the sign-off tool's notes for ASAP7 report as meeting the clock, and that gives 106,510 cells for the frozen RTL (run place-6).
Placement and routing then add repair, clock and hold buffers.
Nearly every scan link needs a hold buffer, because the QN of an SDFH wired straight to the next SI is faster than the hold time plus the hold uncertainty at the fast corner.
With those buffers the block has 130,658 placed instances in run route-b.

The specification's 49,000 is an estimate, and no depth in the allowed range comes near it.
Depth 4, which fails the throughput run, would save only about 5,500 cells.
The design is therefore neither padded nor cut to reach 49,000.
The locked size setting stays at ``cells = 98000``, twice the estimate, and the sign-off size check allows 1.5 times it (147,000 synthesized cells).
The frozen netlist passes that check with 106,510 cells (run route-b), and a doubling would still be caught.

Outline
~~~~~~~

The outline is fixed at RTL freeze (commit 0760e8e) from the measured area of that netlist in run place-6.
Flip-flops are counted as their scan flip-flops, since the scan swap comes after the floorplan.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - step
     - arithmetic
     - result
   * - cells after scan
     -
     - 16,328 um\ :sup:`2`
   * - macros
     - 8 x 16.72 x 84.0 + 4 x 8.36 x 33.6
     - 12,359 um\ :sup:`2`
   * - core area at 50%
     - 2 x (16,328 + 12,359)
     - 57,374 um\ :sup:`2`
   * - core width at 1.5:1
     - sqrt(1.5 x 57,374) = 293.36, rounded up to a multiple of 0.432 um
     - 293.76 um
   * - core height
     - 293.76 / 1.5 = 195.84, rounded up to a whole row of 0.27 um
     - 196.02 um (726 rows)
   * - die, with a 2.16 um margin on each side
     - 298.08 x 200.34
     - 59,717 um\ :sup:`2`
   * - utilization of the frozen netlist
     - (16,328 + 12,359) / (293.76 x 196.02)
     - 49.8%

The width step of 0.432 um is a common multiple of the 0.054 um placement site and the 0.048 um M4 track.
The margin of 2.16 um is a common multiple of the 0.27 um row and the M4 track, so that the SRAMs flush with the south edge have their pins on track.

The locked limits hold the die at 59,720 um\ :sup:`2` at most, which leaves 3 um\ :sup:`2`, so closure may not grow the die.
The floorplan script no longer sizes the core from the netlist.
It takes the core as fixed figures, ``CORE_WIDTH_FIXED`` and ``CORE_HEIGHT_FIXED`` in the flow configuration, so a later netlist cannot move the floorplan.
After routing in run route-b the cells and macros fill 55.0% of the core.

Floorplan
---------

.. code-block:: text

           AXI pins (M5, M7)    clocks, resets, scan at the centre
    +----------------------------------------------------------------+
    | input reg,   lookup,    AXI slave,  header build,   output     |
 TM | skid         plan,      registers,  rotator and     regs       | MAC
    | queues       scheduler  statistics  merge                      |
    |                                                                |
    |                                                                |
    +--------+       +---+---+---+---+---+---+---+---+---+---+---+---+
    |RF|  |RF|       |H0 |   |H1 |H0 |   |H1 |H0 |   |H1 |H0 |   |H1 |
    +--------+       |   |   |   |   |   |   |   |   |   |   |   |   |
    |RF|  |RF|       |   |   |   |   |   |   |   |   |   |   |   |   |
    |  |  |  |       |   |   |   |   |   |   |   |   |   |   |   |   |
    +--------+-------+---+---+---+---+---+---+---+---+---+---+---+---+
     tunnel          header cache, slices 0 to 3, each a pair
     table           with its channel between H0 and H1

The header cache is one row of four pairs along the south edge, flush with the east end.
A pair is the bank-0 and bank-1 macro of one 16-byte slice, mirrored (bank 0 MY, bank 1 R0) so that their pin edges face a shared 15 um channel.
Each pair is 16.72 + 15 + 16.72 = 48.44 um wide, and the four pairs abut back to back in 4 x 48.44 = 193.76 um, which runs from 100 um east of the core's west edge to its east edge.
The channel is 15 um because rows narrower than 14 um get no tap cells.
Between 400 and 530 signals leave each channel northwards (two macros' 128 read bits, shared write data, address and controls), against 15 x (27.8 + 20.8 + 2/3 x 15.6) = 880 vertical tracks on M3, M5 and the open part of M7.
The bank mux and read register of each slice sit at the channel's north mouth.
Soft blockages keep logic out of the channel in global placement and leave it to the hold buffers of the macro inputs.

The tunnel table is two mirrored pairs of regfiles with 15 um channels (8.36 + 15 + 8.36 = 31.7 um wide), stacked to 2 x 33.6 = 67.2 um at the south-west corner.
Between the tunnel table and the header cache the south edge has 100 - 31.7 = 68 um without macros.
The north band is 196.02 - 84.0 = 112 um tall above the header cache and 196.02 - 67.2 = 129 um tall above the tunnel table.
From west to east it holds the input register and skid queues beside the TM pins, then lookup, plan and scheduler, then the header builder, rotator and merge above the header pairs' mouths, then output framing and the ``mac_*`` registers beside the MAC pins.
The AXI slave, registers and statistics sit at the north centre under their pins.

Pins
~~~~

TM data is on the west edge and MAC data on the east edge in the same byte order, byte 0 at the north end, so an unrotated lane runs straight across.
West and east pins are spread evenly over the core height of 196.02 um, and they alternate between M4 and M6, which are horizontal in ASAP7.
Up to 2 um above the top of the header cache (88.2 um from the south edge of the die) only M6 is used, because the macros' M4 obstructions reach the core edge (the regfile column on the west, the east-most 256x128 on the east).
The north pins form one group at the centre of the north edge, 0.6 um apart.
They alternate between M7 and M5, and a pin that would fall in a reserved M7 band goes on M5.
The AXI write channel is west of the clocks, resets and test pins, and the read channel is east of them.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - spacing
     - spacing on one layer where two alternate
   * - west
     - 551
     - 196.02 / 552 = 0.355 um
     - 0.71 um
   * - east
     - 525
     - 196.02 / 526 = 0.373 um
     - 0.75 um
   * - north
     - 152
     - 0.6 um, in a group 151 x 0.6 = 90.6 um wide
     - 1.2 um

The tightest case is M6 alone beside the macros, where pins are 0.355 um apart, which is five to six M6 tracks (0.064 um), so there is room for the pin placer's spacing.

M7 reservation
~~~~~~~~~~~~~~

One third of the M7 tracks are kept for neighbouring slices' buses that cross over the block.
They are vertical bands 4 um wide in every 12 um over the whole block, drawn as routing blockages by the floorplan script and left open in the LEF abstract.
The first band starts 4 um from the west edge of the die, so the 298.08 um width holds 25 bands, the last from 292 to 296 um.
Each band holds 4 / 0.064 = 62 tracks, so about 25 x 62 = 1,550 M7 tracks are left to the chip.
Signals use M1 to M7 and power uses M8 and M9.

Rotator region
~~~~~~~~~~~~~~

The byte rotator is a log shifter across the 64 lanes, and its wires, not its cells, set its size.
Across the middle of the lanes the 32-byte step moves all 512 bits, the 16-byte step 256, and the 8, 4, 2 and 1-byte steps 128, 64, 32 and 16, counting the wrapped bytes.
That is 1,008 vertical wires through one cut.
M3, M5 and the open two thirds of M7 give 27.8 + 20.8 + 10.4 = 59 vertical tracks per um, so the wires alone would fill 17 um.
We give the rotator a region about 50 um wide, so that its wires take about a third of the vertical tracks there (1,008 / (50 x 59) = 34%), and the mux cells keep M3 for their own pins.
The cell density is held low in that region.
The shift that realigns carried bytes at a fragment start moves 8-byte groups, and built as its own log shifter it would add 512 + 256 + 128 = 896 wires through the same cut, so it shares the rotator's region and its track budget.

Clock trees
-----------

``clk`` enters at the centre of the north edge, and its trunk runs on M5 and M6 with double spacing.
The tree has about 24,000 register sinks (24,307 scan flip-flops in both domains in run route-b) and 16 macro clock pins (one on each header macro, two on each regfile).
Clock slew is checked before timing repair against the 60 ps limit at the typical corner.
The port registers of each interface sit at one tree level so that their arrivals stay within the port-skew limit.
The tree builder does not do this by itself for a gated subtree: the 512 ``tm_data`` input registers below the input register's clock gate came out about 51 ps ahead of the block's mean at SS on extracted wires (run route-f), against a bound of 50 ps.
After the tree, the port registers of ``clk`` are grouped by the net below their clock gate, or by their leaf where none is gated, and a group whose earliest register is over 30 ps ahead of the mean on estimated wires gets a chain of buffers below its gate until its mean is within 10 ps of the block's.
The 30 ps keeps room for extraction, which moved the input registers about 11 ps further ahead than the estimate in route-g (record cts-skew).

SRAM clocks
~~~~~~~~~~~

A macro clock pin is 25 fF, which is 25 / 0.49 = 51 flop clock pins, so each gets its own leaf buffer sized for it.
The 16 macro clock pins are taken off their nets before clock tree synthesis, because the tree builder would otherwise give them a macro tree of their own.
After the tree is built, each pin is put back on a leaf buffer of its own (BUFx4), placed in the channel beside the pin.
That buffer hangs on the ungated clock net above the clock gate of the registers that take the macro's read data, so the macros are never gated off.

This clocks each macro ahead of its read registers by about the delay of their clock gate and the subtree below it.
For the header cache, four BUFx2 ahead of the leaf buffer then give back about 68 ps of that lead at SS (``HEADER_SRAM_CLOCK_DELAY``).
In run route-b, with extracted parasitics, the lead was 98.7 to 114.0 ps for the header cache and 16.3 to 22.0 ps for the tunnel table, and in route-e about 90 to 100 ps for the header cache.
The lead is a designed figure.
It gives the read cycle that much more time, and it costs the same time on the setup of the SRAM inputs (address, write data and enables), which sign-off timing must still meet.
SRAM input hold, about 50 ps at every corner, gets easier rather than harder, because the registers that drive the inputs are clocked after the macro.

The project's clock check holds each macro to a limit on the lead, taken against the earliest of its read registers.
For a regfile only the read clock counts, since only it launches the read data.
A macro clocked later than its read registers passes the check, because that costs setup on the read path, which sign-off timing covers.

.. list-table::
   :header-rows: 1

   * - macro
     - lead in run route-b (extracted)
     - lead in run rel7 (extracted)
     - limit in the clock check
   * - ``fakeram_256x128`` (header cache)
     - 98.7 to 114.0 ps
     - 84.0 to 116.5 ps
     - 150 ps
   * - ``fakeregfile_128x64`` (tunnel table)
     - 16.3 to 22.0 ps
     - 9.5 to 16.1 ps
     - 80 ps

Run route-b was judged against an earlier rule that no macro may be clocked ahead of its read registers, so its 12 SRAM items failed.
In runs route-i (header cache 72.6 to 103.6 ps, tunnel table 12.7 to 20.3 ps) and rel7 every macro passes these limits, and sign-off's slack check passes setup and hold into the SRAM inputs.
On rel8's global routing, with release 1.1's RTL, the header-cache address pins missed setup by up to 68 ps with a lead of 96.9 to 109.2 ps at SS, while the read paths of the same macros kept 141 ps or more, so the lead was worth more on the address side.
With the four buffers the lead is 25.8 to 40.3 ps at SS after the tree (record rel8).

``clk_axi``
~~~~~~~~~~~

``clk_axi`` has its own small tree of a few hundred sinks, balanced to the insertion delay of ``clk`` within 20 ps.
The balance is judged on the routed database with extracted parasitics.
After the tree the flow puts a chain of buffers at the ``clk_axi`` root that makes up the difference on wires estimated from placement, but that estimate does not hold after routing.
In run route-b the post-tree balance read 6.3 ps on estimated wires, where the routed database gave 151.9 ps.
The final balance must therefore be made after routing, on extracted wires.
The route stage's ECO does this (``flow/eco.tcl``). In run route-i it shortened the chain from 19 to 17 buffers and took the gap from +42.5 to +5.4 ps on extracted wires, which the own clock check read again on the final database. In run rel7 it took the gap from +46.3 ps to +8.9 ps on the final database with a chain of 17 buffers (record rel7).

Clock gating
------------

The clock-gate wrapper contains the ASAP7 integrated clock gate with its test enable on ``test_mode``, so every gate is open in the shift mode.
It gates each skid-queue entry, each subport's carried bytes, each pipeline stage's valid group, the statistics and the configuration registers.
Its gate is held open while its domain's reset is asserted (see "Resets").

Power grid and IR drop
----------------------

M1 and M2 carry the follow-pin rails of the rows.
Vertical M9 straps 1.6 um wide sit in the free 8 um between the reserved M7 bands, one VDD and one VSS strap in each 12 um band period, 2.4 um apart.
Horizontal M8 straps carry the current east and west, since M9 runs north and south only.
pdngen's own M8 straps are 0.06 um wide, midway between two rails, and the M8 mesh adds four 1.6 um straps per net in every 23.76 um, VDD and VSS alternating 2.97 um apart.
A wide strap over a rail would cut the other net's stacks, so each one is opened around those stack landings with 0.05 um clearance.
Over each SRAM, M5 straps reach the macro's M4 supply pins and climb to M8, at pdngen's straps and at every mesh strap of their net.
Signals own M3 to M7, and there is no other power on those layers.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch for one net
   * - M1, M2
     - follow-pin rails
     - 0.018 um
     - 0.54 um
   * - M3 to M8
     - one single-cut stack, V2 to V8, at every same-net rail crossing under an M9 strap
     - one track
     - 12 um across, 0.54 um up
   * - M5
     - straps over each SRAM
     - 0.12 um
     - 3.0 um
   * - M8
     - pdngen straps, and the mesh straps opened around the other net's stacks
     - 0.06 um, and 1.6 um
     - 23.76 um, and four in 23.76 um
   * - M9
     - vertical straps, and one 0.44 um strap of each net at the west edge and a VDD one at the east edge
     - 1.6 um, and 0.44 um
     - 12 um

The rails reach M9 through via stacks alone.
At every crossing of a rail with an M9 strap of its own net there is one stack of single-cut vias, V2 to V8, which steps from track to track.
It goes up from the rail to an M3 track, across on M4 to an M5 track, across on M6 to an M7 track under the strap, and then up through a landing on M8 to the strap.
Each metal patch sits on a track and has at least the layer's minimum area.
M3, M5 and M7 therefore each lose one track under a strap, and no M7 shape is wider than a track.

On the fixed outline each net has 24 M9 straps and about 363 rails, which makes about 17,400 same-net crossings.
The macros cover about a fifth of the core and have no rails, which leaves about 13,700.
The grid step builds 13,598 stacks and leaves no crossing without one.

The rails in the SRAM channels are only about 14 um long and cross one M9 strap of each net, so a crossing stack alone feeds them from one end.
A channel rail also carries the SRAM clock leaf buffers, which switch every cycle and sit at the rail's far end beside the macro clock pins.
Every rail end therefore gets a stack of its own where a same-net M9 strap lies over it or at most 1 um past it, of the same single-cut form, with V2 to V5 0.1 um inside the end and the M6 patch stepping to an M7 track under the strap.
An end is left without one where no strap of its net lies within 1 um of it, as for the VDD rails of the east-most header channel, whose strap ends 1.35 um short.
It is also left out where the step would pass within 0.15 um of an SRAM M5 strap of either net, because the mesh later copies a stack onto that strap, and a copied M6 landing once stood 24 nm from a step (kit rule M6.S.1 asks 32 nm).
The grid step builds 884 end stacks and leaves 306 ends out.

We build the stacks this way because pdngen's own stack is as wide as the strap on every layer.
With a 1.6 um stack at every same-net crossing and a strap of one net or the other every 6 um on average, the stacks blocked 1.6 / 6, about a quarter, of the vertical tracks on M3, M5 and M7 (about 44 M3 tracks under each strap).
They also drew M7 shapes over the layer's 640 nm width limit.
Run route-b, which had those stacks, shows both.
Its DRC deck reported 3,882 ``M7.W.2`` markers, and 9,655 of the 10,000 shorts that the router listed were on M3.

IR drop
~~~~~~~

The static drop is limited to 3% of the supply per rail, 21 mV at the typical corner (0.70 V), from bump to cell.
The drops of the chip's path and of the block add, so the limit is shared out between the two levels.
The block takes 2% (14 mV), measured from the assumed feed points below, and the chip keeps 1% for its own path: the real bump map, pad and redistribution metal, and the chip metal that joins a bump to our straps where it does not fall exactly on a feed point.
The sign-off configuration holds the block to its 2%.

The feed points are the chip's bump sites on the M9 straps, never a whole strap, because a whole strap fed at every point hides the lateral drop along M9.
We assume a 50 um grid of sites per rail, centred on the die, with VSS offset from VDD by 25 um in x and in y.
Each site is moved sideways onto the nearest M9 strap of its net, by up to 5.5 um, and a grid row that misses the straps is left out.
The sites are generated from the floorplan database (``make power-sources``) and stand in the power section of the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - rail
     - sites
     - x (um)
     - y (um)
   * - VDD
     - 5 x 3 = 15
     - 46.56 to 250.56
     - 50.17 to 150.17
   * - VSS
     - 6 x 4 = 24
     - 26.56 to 278.56
     - 25.17 to 175.17

Inside each grid no point is more than 39 um from a site of its rail, which is half the diagonal of the largest grid cell (60 x 50 um, where two neighbouring sites moved apart onto their straps).
The VDD grid has one row and one column fewer than the VSS grid, so the four corners of the core are about 66 um from the nearest VDD site, and we expect the largest VDD drop there.

Macro power for the IR analysis is fixed at 2.0 mW for each 256x128 and 0.8 mW for each 128x64, which is 8 x 2.0 + 4 x 0.8 = 19.2 mW, or 27 mA at 0.70 V (2.9 mA a header macro).
Every macro is charged in every cycle, although at most five of the eight header macros work in one (a bank for a header and one macro for an AXI access), so the figure is on the safe side.
The kit's macro Liberty carries its own clock-pin energy, 1.345 pJ an edge or 2.69 mW a clock pin at 1 GHz, and 0.13 mW of leakage.
With one clock pin on a header macro and two on a regfile, that would add 8 x 2.82 + 4 x 5.51 = 44.6 mW to the stated 19.2 mW, which is 64 mW of macros.
The set-up script therefore writes run-time copies of both Liberty files with internal and leakage power removed and timing unchanged, and the sign-off configuration gives the macro power as exactly 2.0 and 0.8 mW.
Until the first power run we take about 50 mW for the whole block at the typical corner (19.2 mW of macros and about 30 mW of cells, most of it clock), which is 71 mA, or about 5 mA a VDD site.
That figure is an estimate and is replaced by the sign-off power run.

The drop on one rail has three parts in series: the rail between two straps, the stack at the strap, and the M9 and M8 mesh from that strap to a bump site.
Each rail segment between two straps of its net is 12 um long and feeds the two rows on either side of it, 12 x 0.54 = 6.48 um\ :sup:`2` of cells.
Spread over the 57,600 um\ :sup:`2` core, 71 mA is 1.2 uA per um\ :sup:`2`, or 8 uA for a segment, and we take 10 uA to allow for denser regions.
A stack feeds half a segment on each side of its strap, so it carries one segment's current.
Via resistances come from the kit's RC set-up, and the rail is M1 (70.4 ohm/um) and M2 (46.2 ohm/um) in parallel.

.. list-table:: Drop budget for one rail
   :header-rows: 1

   * - part
     - arithmetic
     - drop
   * - stack, V2 to V8
     - 2 x 17.2 + 2 x 11.8 + 2 x 8.2 + 6.3 = 81 ohm, at 10 uA
     - 0.8 mV
   * - rail between two straps
     - 28 ohm/um x 12 um = 336 ohm, 10 uA spread along it and fed from both ends, 336 x 10 uA / 8
     - 0.4 mV
   * - M9 and M8 mesh to the bump sites
     - 71 mA into 15 VDD sites, 4.7 mA a site
     - to be measured
   * - limit
     - 3% of 0.70 V
     - 21 mV

The stack and the rail take about 1.2 mV, under 6% of the limit, which leaves nearly all of it to the mesh, where the current of many straps gathers towards each bump site.
The strap pitch is set by the bands, since each 12 um band period holds one strap of each net in its free 8 um.
The stack current grows with the pitch and the rail drop with its square, so a strap of each net every 24 um would still take only about 1.6 mV in the stack and 1.7 mV in the rail.
It would halve the M9 straps that carry the current to the bump sites, though, and that mesh holds the rest of the budget, so we keep a strap of each net in every band period.
With the 0.06 um M8 straps alone, sign-off's IR check on run route-b read 9.66% on VDD and 11.0% on VSS, nearly all of it in the west and east 50 um and at the macros, where current must travel sideways on M8.
The mesh brought OpenROAD's own analysis after the tree, with the bump sites as sources and the bench's 50.3 mW, from 10.5% to 2.3% on VDD and from 10.9% to 1.7% on VSS (record ir-grid).
Sign-off's IR check on run route-g, with the mesh and the bench's 49.6 mW, read 3.94% on VDD and 3.18% on VSS, both at SRAM clock leaf buffers in the tunnel-table channels.
The budget above had assumed 10 uA a stack and a rail fed from both ends, but there four BUFx4 leaves on one channel rail drew about 82 uA through a single stack 10 um away, and rail and stack took 19 mV of the 26 mV at the worst pin (record ir-stacks).
With the rail end stacks, OpenROAD's analysis after the tree reads 2.25% on VDD and 2.15% on VSS, with the clock cells at their own power (record cts-next).
Sign-off's IR check on the routed run route-i, with those stacks, read 2.96% on VDD and 3.52% on VSS, both at the die's west edge.
West of the first band the rails ran 8.4 um (VDD) and 12.4 um (VSS) from the core edge to their first strap, with a stack at that end alone, under the ``tm_*`` input buffers and the input register's clock leaves.
A narrow M9 strap of each net (0.44 um) now stands in the free 4 um strip at the west edge, and one VDD strap at the east edge over the last band, whose stacks keep their M7 on the last free track west of the band.
On the same routed database our own analysis puts the worst VSS pin of route-i from 12.9 to 5.1 mV and the worst VDD pin at the west edge from 11.7 to 7.9 mV (record ir-edge).
Run rel7 was placed and routed with these straps, and sign-off's IR check on it reads 2.03% (14.2 mV) on VSS and 2.29% (16.0 mV) on VDD at the bench's 49.8 mW (record rel7), over the block's 2% on both rails.
The largest share at the worst pins was the single-cut stack at the strap, about 80 ohm, which carried up to eight times the 10 uA of the budget above (records ir-stacks and ir-edge).
A full-width strap therefore now takes three stacks at each crossing of a rail of its net, 0.5 um apart, which divides that share by three for two more M3, M5 and M7 tracks under each strap.
Sign-off's IR check on run rel9, with the three stacks, reads 1.92% (13.5 mV) on VDD and 1.40% (9.8 mV) on VSS at the bench's 50.0 mW (record rel9), within the block's 2%.

Scan
----

Every flip-flop is a scan flip-flop.
The flops are swapped to SDFH by a database script, because the flow's own scan replacement fails on ASAP7, and are stitched by location after global placement into 16 chains.
After the clock tree, chains 0 to 14 are stitched again by clock leaf, so that most links join two flops on one leaf net and clock reconvergence pessimism removal takes the derate off them.
This cut the scan links that need hold delay from about 16,500 to about 2,200 (run route-d).
Chains 0 to 14 hold the ``clk`` flops, balanced within 5%, and chain 15 holds the ``clk_axi`` flops alone, so no chain mixes clocks and no lock-up latch is needed.
SDFH has only an inverted output, so each chain inverts at every stage.

.. list-table::
   :header-rows: 1

   * - ``SKID_DEPTH``
     - flip-flops
     - chains 0 to 14
     - chain 15
     - load at 100 MHz
   * - 4
     - 18,000
     - (18,000 - 250) / 15 = 1,183 each
     - about 250
     - 11.8 us
   * - 5
     - 20,400
     - 1,343 each
     - about 250
     - 13.4 us
   * - 6
     - 22,800
     - 1,503 each
     - about 250
     - 15.0 us

The ``clk_axi`` domain is the AXI slave alone (registered inputs and outputs, the request to the core and its state), about 250 flops.
Chain 15 is therefore short, and the 5% balance applies to chains 0 to 14 only.
The table is the plan's estimate.
The block as built has 24,307 scan flip-flops in run route-b, for the reasons given in "Size and area".

Threshold-voltage mix
---------------------

LVT is the base flavour, and flops and clock buffers are LVT.
RVT is allowed everywhere.
SLVT is used only where timing repair needs it, at most 25% of placed standard cells, because of the die's leakage budget across 32 slices.
In run route-b that limit was 32,664 of 130,658 cells, and 1,684 (1.3%) were SLVT.
The project's own count is run after each flow stage.

The three flavours of a cell share one layout apart from their implant layers (size, pins and obstructions are equal for all 212 cells of the kit's LEFs), so a swap of flavour in place never touches a wire.
The final stage uses this for its last timing repair (``flow/final_eco.tcl``).
It extracts the filled, routed database in a session of its own and then walks the failing paths: on a setup path a cell goes one step faster (RVT to LVT, LVT to SLVT), and on a hold path one step slower.
A swap stays only when its endpoint improves and when neither the cell's output pins nor the drivers of its inputs drop below the 5 ps setup or 2 ps hold margin where they were above it.
The drivers are watched because the input capacitance differs by 2 to 5% between flavours.
The nets that the cell drives must also stay under 288 ps of slew (the 320 ps limit less 10%), since a slower flavour raises the output transition by up to a fifth.
Registers, clock gates and every cell on a clock net are left alone, and SLVT stays under 20% of the cells.
The step ends after 1,000 trials, so a rerun gives the same netlist, and a 90 minute limit stops the stage with an error.
If the worst setup or hold slack ends below both its start and its margin, the swaps are taken back, last first, until it no longer does.
The first version took back every swap on any loss, which threw away good hold repairs on the flow's small example design (design review R5.22).
In a trial on the global routing database of run cts-next timed on the global router's estimate (record final-eco), the figures that the swaps were judged on were not repeated by a fresh estimate, and the take-back acted; the cause was not traced.
With extracted parasitics the timing after a swap and after reading the SPEF again was the same on the example design.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C, with 30 ps of setup uncertainty and 5% derates (10% on the macros, whose views are typical only).
Hold is met at the fast corner (FF, 0.77 V, 0 C) with 10 ps of uncertainty.
Between ``clk`` and ``clk_axi`` the pin-skew limit of 20 ps is added in both directions, so those paths see 50 ps for setup and 30 ps for hold.
Gate delays below are taken from the LVT slow-corner library at moderate loads, and wire delays from the flow's layer RC (M5 19.3 ohm and 0.17 fF a um).

.. list-table::
   :header-rows: 1

   * - path
     - arithmetic (ps)
     - used of the period
   * - header read
     - macro 218 + 10% = 240, channel wire up to 84 um 13, bank mux 42, setup 35, skew between the macro's and the flop's leaf 20
     - 350 of 970
   * - tunnel counter
     - regfile 240, wire 10, 4:1 select 70, forward mux 40, 32-bit increment 185 (five carry levels and the sum), setup 35
     - 580 of 970
   * - counter forward loop
     - clock to output 95, forward mux 40, increment 185, setup 35
     - 355 of 970
   * - rotator stage
     - (clock to output 95, three mux levels of 45 with wires up to 80 um of 30, setup 35) + 5%
     - 375 of 970
   * - TM input
     - 1000 - 450 outside - 30
     - 520 left inside
   * - MAC output
     - 1000 - 400 outside - 30
     - 570 left inside
   * - AXI
     - 2000 - 1000 outside - 30
     - 970 left inside, registered at the boundary
   * - ``clk`` to ``clk_axi`` and back
     - 1000 - 30 - 20
     - 950

The header read is the known risk of the rebanking.
With its own register after the bank mux it uses a third of the cycle, and the header builder gets the whole of cycle 6.
The counter must increment and forward to a follower of the same tunnel in one cycle.
The loop that does so is 355 ps, provided that the tunnel compare which selects the forward is made while the regfile is read.

The macros' inputs need about 50 ps of hold at every corner.
At the fast corner a buffer gives about 10 ps, so an input needs up to five, and the channel has room for them.
