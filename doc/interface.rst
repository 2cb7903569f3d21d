Sundew-ENC interface
====================

This document describes what is seen at the ports and registers of ``sundew_enc`` in release 1.1.
It is written so that the block can be verified from it alone.
The packet function itself (templates, lengths, fragmentation and checksums) is described in the plan, section "Encapsulation and fragmentation", and the reference model follows both (``model/``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.0 GHz in the functional mode
   * - ``clk_axi``
     - in
     - AXI4-Lite clock, ``clk`` divided by 2 in the chip's clock generator; every rising edge of ``clk_axi`` coincides with a rising edge of ``clk``
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``rst_axi_n``
     - in
     - AXI reset, active low, synchronous to ``clk_axi``

Both resets must be held low for at least four ``clk_axi`` cycles.
The two clocks are synchronous, so there is no synchronizer between the domains.
The integration must hold the skew between the ``clk`` and ``clk_axi`` pins within the limit given in the integration notes.

Traffic-manager input (west edge)
---------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``tm_valid``
     - 1
     - in
     - a beat is offered
   * - ``tm_ready``
     - 4
     - out
     - one bit per subport; registered
   * - ``tm_subport``
     - 2
     - in
     - subport of the beat
   * - ``tm_sop``
     - 1
     - in
     - start beat of a packet
   * - ``tm_eop``
     - 1
     - in
     - end beat of a packet
   * - ``tm_nbytes``
     - 7
     - in
     - valid bytes in the beat, 1 to 64; exactly 64 on every beat but the end beat
   * - ``tm_data``
     - 512
     - in
     - byte k on bits 8k+7 to 8k, byte 0 first on the wire
   * - ``tm_tunnel``
     - 9
     - in
     - tunnel index, read on the start beat only
   * - ``tm_len``
     - 14
     - in
     - packet length in bytes (1 to 16383), read on the start beat only

A beat is transferred in a cycle in which ``tm_valid`` and ``tm_ready[tm_subport]`` are both high.
Beats of one subport are in order, and the packets of one subport never interleave, while beats of different subports interleave freely.
``tm_ready[s]`` is low while ``rst_n`` is low and falls when the skid queue of subport ``s`` has no free entry left.
The traffic manager may offer a beat on a subport whose ready is low, but it is not taken.
``tm_ready`` rises after ``rst_n`` whether or not ENABLE is set, so that a disabled block takes and drops traffic rather than holding the traffic manager.

Every packet is either sent whole or dropped whole (no output at all), except for the error cases below.
A packet is dropped whole when:

* ``CTRL.ENABLE`` is 0 when its start beat reaches the plan stage,
* its tunnel entry is not valid,
* its outer IP length (L - O + ``tm_len``) exceeds the path MTU and the entry's fragment-enable flag is 0,
* it needs fragmenting and the fragment payload F is less than T + 8 (the smallest usable MTU, see the plan).

MAC output (east edge)
----------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``mac_valid``
     - 1
     - a beat is presented; there is no backpressure
   * - ``mac_subport``
     - 2
     - subport of the beat
   * - ``mac_sop``
     - 1
     - first beat of a frame
   * - ``mac_eop``
     - 1
     - last beat of a frame
   * - ``mac_nbytes``
     - 7
     - valid bytes, 1 to 64; 64 on every beat but the last
   * - ``mac_data``
     - 512
     - byte k on bits 8k+7 to 8k
   * - ``mac_err``
     - 1
     - on a last beat, the MAC must discard the frame; low on every other beat

Every output is driven from a register.
While ``mac_valid`` is low, ``mac_sop``, ``mac_eop`` and ``mac_err`` are low, and ``mac_subport``, ``mac_nbytes`` and ``mac_data`` hold the values of the last beat.
Each fragment of a datagram is a frame of its own.
The frames of one subport leave in the order of their packets, and the fragments of a datagram in the order of their offsets, while beats of other subports may come between them.
A ``mac_sop`` on a subport whose frame has had no ``mac_eop`` tells the MAC to discard the open frame.
The block uses this after ``rst_n`` and when a start beat arrives on a subport whose packet has no end (missing end, below).
On a last beat with ``mac_err`` high, ``mac_data`` and ``mac_nbytes`` carry no meaning.

Latency is counted from the cycle in which a start beat is transferred at the TM port to the first cycle in which the first beat of its first frame is on the ``mac_*`` ports.
It is 9 cycles when the block is idle, and the specification allows at most 12.
The bound is that of an idle block. With other subports busy, a start beat also waits for its round-robin turn at the issue stage.

AXI4-Lite slave (north edge)
----------------------------

The slave has the standard AXI4-Lite signals with a 16-bit byte address and 32-bit data, all on ``clk_axi``.
Every input is registered at the boundary and every output comes from a register.
The slave serves one transaction at a time.
A write is taken when both ``axil_awvalid`` and ``axil_wvalid`` are high, and ``axil_awready`` and ``axil_wready`` are raised together for one cycle.
When a read and a write are both waiting, the slave takes the kind that it did not take last, and the write if it has taken nothing since ``rst_axi_n``.
The response is OKAY, or SLVERR for an unmapped address, a write with ``axil_wstrb`` other than 4'b1111 (nothing is written), a write to a read-only register (nothing is written), or a transaction cut by ``rst_n`` (below).
Address bits 1:0 are ignored.
``axil_rdata`` has no reset value and holds its value from one read response to the next, except that a read whose answer meets the edge at which ``rst_axi_n`` is first sampled low may load it.
``axil_rresp`` and ``axil_bresp`` are OKAY after ``rst_axi_n`` and hold their values from one response to the next.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x0000
     - ID
     - RO
     - 0x53450002
     - block identifier and version
   * - 0x0004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE; the other bits read as 0
   * - 0x0008
     - DRAIN
     - RW
     - 0
     - a write (any data) takes a snapshot of the packets whose start beats were accepted at least two ``clk`` cycles before the ``clk_axi`` cycle in which ``axil_awready`` is high; a read returns in bits 3:0 one bit per subport, set while a packet in the last snapshot is unfinished, and bits 31:4 read as 0
   * - 0x0100 + 0x20 s + 4 k
     - subport counters
     - RO
     - 0
     - counter k of subport s (table below)
   * - 0x0180 + 4 k
     - block counters
     - RO
     - 0
     - counter k of the whole block (table below)
   * - 0x0400 + 4 p
     - PROFILE[p]
     - RW
     - 0
     - profile p, 0 to 15 (layout below)
   * - 0x1000 + 8 t
     - TUNNEL[t].COUNTER
     - RW
     - none
     - fragment identifier counter of tunnel t, 0 to 511
   * - 0x1004 + 8 t
     - TUNNEL[t].CONFIG
     - RW
     - none
     - path MTU, template pointer and flags of tunnel t (layout below)
   * - 0x8000 + 128 n + b
     - TEMPLATE[n]
     - RW
     - none
     - bytes b to b+3 of template n, byte b in bits 7:0

Every counter is 32 bits, counts up by one for each event, and wraps.
Counter slots 6 and 7 of each subport window and slot 7 of the block window are unmapped and answer SLVERR.
A counter read returns the count as it stands in the second ``clk`` cycle of the ``clk_axi`` cycle in which ``axil_arready`` is high.
That count includes a ``mac_sop`` or ``mac_eop`` from two cycles after it is on the port, a TM beat from four cycles after its transfer, and a drop from six cycles after the transfer of its start beat.
Counters are cleared by ``rst_n`` alone.

.. list-table:: Subport counters
   :header-rows: 1

   * - k
     - name
     - counts
   * - 0
     - IN_PACKETS
     - start beats accepted
   * - 1
     - OUT_FRAMES
     - frames started at the MAC port (``mac_sop``)
   * - 2
     - OUT_FRAGMENTS
     - frames started that are fragments of a fragmented datagram, the first fragment included
   * - 3
     - DROPPED
     - packets dropped whole
   * - 4
     - ERRORED
     - frames ended with ``mac_err``
   * - 5
     - DISCARDED_BEATS
     - beats taken and discarded outside any packet (after ``rst_n`` until a start beat, after an error until the end beat, and a beat that is not a start beat while no packet is open)

.. list-table:: Block counters
   :header-rows: 1

   * - k
     - name
     - counts
   * - 0
     - DROP_DISABLED
     - packets dropped because ENABLE was 0
   * - 1
     - DROP_INVALID_TUNNEL
     - packets whose tunnel entry is not valid
   * - 2
     - DROP_OVER_MTU
     - packets over the MTU of a tunnel whose fragment-enable flag is 0
   * - 3
     - DROP_MIN_MTU
     - packets that need fragmenting with F < T + 8
   * - 4
     - ERR_LENGTH
     - packets whose end beat came early, late or with a byte count other than ``tm_len`` implies
   * - 5
     - ERR_NBYTES
     - packets with a beat of 0 or more than 64 bytes, or a non-end beat of fewer than 64
   * - 6
     - ERR_MISSING_END
     - start beats that arrived while their subport's packet had no end beat

.. list-table:: PROFILE[p]
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - HDR_LEN
     - template length L in bytes, 1 to 128
   * - 14:8
     - IP_OFFSET
     - offset O of the outer IP header, even
   * - 15
     - IPV6
     - 1 for an outer IPv6 header, 0 for IPv4
   * - 22:16
     - TLEN_OFFSET
     - offset of the 16-bit tunnel length field in the template
   * - 23
     - TLEN_ENABLE
     - 1 to write the tunnel length field
   * - 31:24
     - (none)
     - read as 0

.. list-table:: TUNNEL[t].CONFIG
   :header-rows: 1

   * - bits
     - field
     - description
   * - 13:0
     - MTU
     - path MTU in bytes, bounding the outer IP packet
   * - 21:14
     - TEMPLATE
     - template pointer
   * - 25:22
     - PROFILE
     - profile index
   * - 26
     - VALID
     - 1 when the entry may be used
   * - 27
     - FRAG_ENABLE
     - 1 to fragment packets over the MTU, 0 to drop them
   * - 28
     - SET_DF
     - 1 to set DF in the outer IPv4 header of packets sent unfragmented
   * - 31:29
     - (reserved)
     - stored and read back as written

SET_DF is for tunnels that run path-MTU discovery.
It changes only the flags and offset field and the checksum of an IPv4 frame that is not fragmented (see "Frames").
The drop and fragment decisions, the identifier counter and every length are the same whether it is set or not, and an IPv6 profile ignores it.
Release 1.0 (commit e036fc7, ID 0x53450001) only stores bit 28 and sends flags and offset 0 for unfragmented packets.

A legal profile has O even, L from 1 to 128 and at least O + 20 (IPv4) or O + 40 (IPv6), TLEN_OFFSET + 2 no more than L when TLEN_ENABLE is 1, and the tunnel length field outside the outer IP header (U + 2 at most O, or U at least O + 20 for IPv4 and O + 40 for IPv6).
A packet that is fragmented over IPv6 with L over 120 counts as a packet on an illegal profile.
The outcome of a packet that uses an illegal profile is not specified, but the block keeps its framing and keeps running.

Tunnel table and header cache have no reset value, and software writes every entry it uses before it sets ENABLE.

Header-cache writes
~~~~~~~~~~~~~~~~~~~

The header cache is written 16 bytes at a time.
The words at offsets 0, 4 and 8 of an aligned 16-byte group are held in a staging register, and a write to the word at offset 12 writes the whole group into the macro.
Software writes the four words of a group in that order.
The staging register is shared by all groups and is not cleared by either reset.
A read returns the template bytes as stored in the macro.

Frames
------

A packet of P bytes (``tm_len``) on tunnel t uses the tunnel entry t, its profile (L, O, IPV6, TLEN_OFFSET U, TLEN_ENABLE) and its template of L bytes.
The outer IP packet of an unfragmented frame is L - O + P bytes long, and the frame is the template, with the fields below written, followed by the P packet bytes.
Template bytes that are not written are copied unchanged.
Multi-byte fields are written most significant byte first.

**Fragmenting.**
A packet is fragmented when L - O + P exceeds the MTU and FRAG_ENABLE is 1.
Its fragment payload is F = floor((MTU - H) / 8) x 8, with H = 20 for IPv4 and 48 for IPv6, computed at full signed width.
Its tunnel header is the T template bytes after the outer IP header, T = L - O - 20 (IPv4) or L - O - 40 (IPv6).
If F < T + 8 the packet is dropped (DROP_MIN_MTU).
Otherwise the fragmentable part of the datagram is the T tunnel-header bytes followed by the P packet bytes, and fragment k (from 0) carries bytes kF to min((k+1)F, T+P) - 1 of it, with an offset of kF/8 units and MF set on every fragment but the last.
The first fragment's frame is the whole template followed by the first F - T packet bytes.
A later fragment's frame is the template up to the end of the outer IP header (O + 20 or O + 40 bytes), regenerated, followed by its slice.
For IPv6 the 8-byte fragment header is inserted after the 40-byte IPv6 header in every fragment, so the template bytes from O + 40 on follow at O + 48.

**IPv4 fields** (IPV6 = 0), in every frame:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - O+2, O+3
     - total length
     - 20 + the frame's IP payload bytes (L - O + P when not fragmented)
   * - O+4, O+5
     - identification
     - counter bits 15:0
   * - O+6, O+7
     - flags and offset
     - DF in bit 14, equal to SET_DF when not fragmented and 0 in every fragment. MF in bit 13 and the offset in bits 12:0, both 0 when not fragmented. A frame sent whole therefore has 0x4000 or 0x0000
   * - O+10, O+11
     - header checksum
     - ~(~C + total length + identification + flags and offset), 16-bit ones' complement sums with end-around carry, where C is the template's checksum

The template holds zero in total length, identification and flags and offset, and C is computed over that.
The checksum always covers the flags and offset field as written, DF included.
For example, take C = 0x66EB, total length 0x05DC and identification 0x0001.
~C is 0x9914, and adding the two fields gives 0x9EF1.

.. list-table:: Worked checksum example
   :header-rows: 1

   * - frame
     - flags and offset
     - ~C + fields
     - header checksum
   * - first fragment (MF set, offset 0), either value of SET_DF
     - 0x2000
     - 0xBEF1
     - 0x410E
   * - not fragmented, SET_DF = 1
     - 0x4000
     - 0xDEF1
     - 0x210E
   * - not fragmented, SET_DF = 0
     - 0x0000
     - 0x9EF1
     - 0x610E

With the IPv4 VXLAN template of the plan (O = 14, L = 50) and an MTU of 1500, the first row is the first fragment of a 2000-byte packet, and the other two are a 1464-byte packet sent whole.

**IPv6 fields** (IPV6 = 1):

.. list-table::
   :header-rows: 1

   * - bytes
     - field
     - value
   * - O+4, O+5
     - payload length
     - L - O - 40 + P when not fragmented; 8 + the frame's fragmentable bytes for a fragment
   * - O+6
     - next header
     - 44 in a fragment, else unchanged
   * - O+40
     - fragment header, next header
     - the template's byte O+6
   * - O+41
     - fragment header, reserved
     - 0
   * - O+42, O+43
     - offset and M
     - offset in bits 15:3, M in bit 0
   * - O+44 to O+47
     - identification
     - counter bits 31:0

The template holds zero in the payload length.

**Tunnel length field** (TLEN_ENABLE = 1), in the unfragmented frame and the first fragment only: the 16-bit field at U holds L - U + 4 + P, the length of a UDP datagram whose length field is at U.
It holds the whole datagram's value in a first fragment too.
In an IPv6 fragment a field at U >= O + 40 lies at U + 8.

**Identifier.**
Every packet that reaches the lookup takes the counter value of its tunnel as its identifier, and the counter is incremented, whether the packet is sent or dropped.

Accesses that meet
------------------

**AXI against lookups on the tunnel table.**
Every access to the tunnel table takes a lookup slot, a cycle in which no start beat is in the lookup stage, and the accesses are carried out in slot order.
An AXI read returns the entry after every lookup that took an earlier slot, its counter increment included.
An AXI write to TUNNEL[t].COUNTER replaces the counter, and a lookup in a later slot gets the written value, while a lookup in an earlier slot keeps the value it read.
A write to TUNNEL[t].CONFIG follows the same rule for all of its fields, SET_DF included.
A lookup in a later slot than the write uses the new word, and one in an earlier slot the old.
No write is lost to a counter write-back.
When an access has waited ``ACCESS_WAIT_LIMIT`` (16) cycles, the block holds every ``tm_ready`` low for one cycle to make a slot.

**AXI against header reads on the header cache.**
A header-cache write or read by AXI uses a cycle in which the addressed bank is not read for a header.
When it has waited 16 cycles, the issue stage skips one cycle of reads of that bank to make one.
A header read in a later cycle sees the new bytes.
With both rules, an access to the tunnel table or the header cache is answered within 24 ``clk`` cycles (12 ``clk_axi`` cycles) of its address handshake.

**Two start beats of one tunnel.**
Each packet of a tunnel takes the counter value it reads as its identifier, and the table keeps that value plus one.
Start beats of one tunnel in consecutive cycles or two cycles apart, on any subports, get consecutive identifiers in the order in which they were accepted.

**Profile and table writes during traffic.**
A packet uses its tunnel entry as read at its lookup, its profile as read at its plan stage, and the template as read at each header read, and every fragment reads the template again.
Rewriting a template, profile or tunnel entry that a packet in flight uses can therefore change frames of that packet.
To rewrite one safely, software stops using it (for example, points the tunnel at another template), writes DRAIN, and waits until DRAIN reads 0.
Every packet in the snapshot has then left or been dropped.

**ENABLE during traffic.**
ENABLE is read once per packet, at its plan stage, so a packet is sent whole or dropped whole.
A packet whose start beat is accepted within four cycles of the address handshake of a write to CTRL, or to the packet's PROFILE, may see either value.

Errors
------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - counted in
   * - end beat before ``tm_len`` bytes, or with fewer bytes than ``tm_len`` implies
     - the frame in progress ends with ``mac_err``, and no later fragment is sent
     - ERR_LENGTH, ERRORED
   * - no end beat once ``tm_len`` bytes have arrived, or more bytes than ``tm_len`` on the end beat
     - the last frame ends at its planned end with ``mac_err``, and the beats up to the end beat are discarded
     - ERR_LENGTH, ERRORED, DISCARDED_BEATS
   * - beat of 0 or over 64 bytes, or a non-end beat of fewer than 64
     - the frame in progress ends with ``mac_err``, no later fragment is sent, and the beats up to the end beat are discarded
     - ERR_NBYTES, ERRORED, DISCARDED_BEATS
   * - start beat while the subport's packet has no end
     - the open packet is cut with no end beat, and the new packet starts with ``mac_sop``. If the new packet is dropped, the open frame stays open until the subport's next frame starts.
     - ERR_MISSING_END
   * - beat that is not a start beat while no packet is open
     - discarded
     - DISCARDED_BEATS
   * - invalid tunnel, over the MTU with fragmenting off, MTU below the smallest usable value, ENABLE low
     - the packet is dropped whole
     - DROPPED and its reason

In every error case the frames of the packet that ended before the error was found are sent whole and correct.
The beat that shows an error is not itself counted as discarded, and the beats after it up to and including the end beat are.
An end beat with more bytes than ``tm_len`` implies discards nothing.
An illegal byte count is counted in ERR_NBYTES alone, not also in ERR_LENGTH.
A packet that is dropped whole is still counted in ERR_LENGTH or ERR_NBYTES when its beats are bad.
"The frame in progress" is the frame that holds the bad beat's first byte (for a beat of 0 bytes, the frame that would hold the packet's next byte).

Resets
------

**rst_n alone.**
The core returns to reset, and packets in flight are lost.
``tm_ready`` and ``mac_valid`` are low from the first cycle of the reset.
CTRL, DRAIN, the profiles and the counters return to 0, so the block is disabled.
The tunnel table and header cache keep their contents.
The AXI slave sees the core reset through a registered status bit and takes no address while it is set.
A transaction that it had already taken completes with SLVERR.
After the reset each subport discards beats until a start beat, because the traffic manager may resume in the middle of a packet.
A frame that was open at the MAC port gets no end beat, and the next frame on its subport starts with ``mac_sop``.

**rst_axi_n alone.**
The AXI slave returns to reset, and its ready and valid outputs are low from the first cycle of the reset.
The core keeps forwarding.
A table write is carried out with the address and data it was given once the slave has raised ``axil_awready`` and ``axil_wready`` for it.
Its response is dropped.

**First cycle after a reset.**
A TM beat offered in the first cycle after ``rst_n`` ends is not taken, because ``tm_ready`` is registered and rises one cycle later.
From then on every ``tm_ready`` is high until its queue fills.
An AXI address offered in the first cycle after either reset ends is taken at the next ``clk_axi`` edge at which the slave is idle and the core is out of reset.

Test and scan
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_en``
     - 1
     - in
     - scan shift enable, high in the shift mode
   * - ``test_mode``
     - 1
     - in
     - holds every clock gate open, high in the shift mode
   * - ``scan_in``
     - 16
     - in
     - chain inputs
   * - ``scan_out``
     - 16
     - out
     - chain outputs; tied low in the RTL, driven by the chains after scan insertion

Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``clk_axi`` flip-flops.
Every scan flip-flop has only an inverted output, so each chain inverts at every stage.
