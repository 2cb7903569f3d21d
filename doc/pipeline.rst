Sundew-ENC packet pipeline
==========================

The packet pipeline takes beats from the traffic manager, holds them in one skid queue per subport, and sends one output beat a cycle to the MAC.
Each output beat is planned in the issue stage and then built in four more stages from three sources: the outer header, the rotated payload beat and the subport's residue.
This note describes the pipeline of release 1.1 (``rtl/``) for a colleague who needs to change or verify it.
The port behaviour itself is specified in the interface document, and the encapsulation rules in the plan.

Stages
------

Cycle 0 is the cycle in which a beat is transferred at the TM port.
An idle block presents the first beat of the packet's first frame on the ``mac_*`` ports in cycle 9, which is the latency the testbench measures.
None of the three spare cycles allowed by the specification is used.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
     - module
     - work
     - registered at the end of the cycle
   * - 0
     - accept
     - ``enc_input_reg``
     - ``tm_valid`` and ``tm_ready[tm_subport]``
     - the beat, its tunnel and length
   * - 1
     - lookup
     - ``enc_input_check``, ``enc_skid_queue``, ``enc_tunnel_table``
     - framing check, tunnel-table read for a start beat
     - the beat and its flags in a queue entry, start beat's length and slot
   * - 2
     - entry
     - ``enc_tunnel_table``, ``enc_plan``
     - counter increment and forwarding, profile read, sizes from the MTU
     - tunnel entry with the packet's identifier, profile, MTU sizes and SET_DF
   * - 3
     - plan
     - ``enc_plan``
     - drop and fragment decision, DF, first frame and first beat
     - plan and plan-ready bit in the start beat's entry
   * - 4
     - issue
     - ``enc_scheduler``, ``enc_frame_engine``
     - round-robin pick, header-cache read, frame state update
     - issued beat fields, the checksum copy of the identification, and the one-hot select of the head beat's entry
   * - 5
     - header read
     - ``enc_header_cache``, ``enc_rotator``, ``enc_header_build``
     - macro output and bank mux, entry read, payload rotate by 32, 16 and 8 bytes, IPv4 field sum, lane decode
     - template half, coarse-rotated beat, field values and lane vectors
   * - 6
     - header build
     - ``enc_header_build``, ``enc_rotator``
     - template checksum select, field writes, checksum, IPv6 fragment header, rotate by 4, 2 and 1 bytes
     - built header half, rotated beat
   * - 7
     - merge
     - ``enc_merge``
     - per-lane select, residue update and realignment
     - merged beat and its framing bits
   * - 8
     - output
     - ``enc_output``
     - idle rules for the MAC port, statistics events
     - ``mac_*``

The issued beat's fields travel with it from cycle 5 to cycle 7, so every later stage sees the subport, header length, rotate amount and framing bits of its own beat.
The header fields end at the header builder, which registers what it needs in cycle 5, so ``enc_stage_reg`` (cycle 6) and the stage register inside ``enc_merge`` (cycle 7) carry only the framing and lane-select fields (``lane_issue_t``).

Input register and framing check
--------------------------------

The input register takes a beat whenever ``tm_valid`` and the registered ``tm_ready`` of its subport are both high.
In the next cycle ``enc_input_check`` classifies the beat against the state of its subport, which is whether a packet is open and how many of its ``tm_len`` bytes are still due.
The check writes four flags into the queue entry.

.. list-table::
   :header-rows: 1

   * - flag
     - meaning for the scheduler
   * - ``start``
     - the beat starts a packet and carries a plan
   * - ``bad``
     - the frame in progress must end here with ``mac_err`` (byte count of 0, over 64, or under 64 on a beat that is not the end, or an end beat that comes early)
   * - ``late``
     - the packet's bytes are complete but its end was wrong, so its last frame ends at the planned end with ``mac_err``
   * - ``packet_last``
     - the last beat that belongs to the packet, which ends a dropped packet

A beat that arrives while no packet is open (after ``rst_n``, after an error, or a stray body beat) belongs to no packet.
It is counted as discarded here and popped without output when it reaches the head.
A start beat that arrives while a packet is open raises ERR_MISSING_END, and the scheduler later closes the open packet when it meets this start beat.

Skid queues and ready
---------------------

Each subport has its own queue of ``SKID_DEPTH`` entries.
An entry holds the 512-bit beat, its flags and, for a start beat, the packet plan written two cycles later.
Every entry has its own clock gate for the beat and another for the plan.

``used`` counts a beat from the cycle it is accepted at the port until the cycle it is popped, so the beat in the input register is included.
``tm_ready[s]`` is loaded with ``used < SKID_DEPTH`` computed after that cycle's accept and pop, and is held low for one cycle when the tunnel table raises ``lookup_hold``.
The TM inputs arrive 450 ps into the cycle, so the queue forms the next ``used`` and the next ready for both outcomes (beat accepted or not) from its registers and the pop, and the accept only picks one of them.
The queue's accept is ``tm_valid``, its own ``tm_ready`` and a match on ``tm_subport``, so the 4:1 ready select of the input register is not on this path.
The queue therefore never holds more than ``SKID_DEPTH`` beats, and no beat that was accepted is lost.

The scheduler needs the head's flags, its plan-ready bit, its drop decision and the descriptor of its first output beat before it can pick.
These are kept in head registers that are loaded from the entry that will be at the head in the next cycle, or straight from a beat or plan being written into that entry.
The queue forms both candidates, the current head staying and the next entry moving up, before the pop is known, because the pop comes late in the cycle from the scheduler and should only drive the last mux.
The rest of the plan is selected by a one-hot copy of the read pointer (``head_slot``), because it feeds the engine's state update.

The beat data is not read in the issue cycle at all.
The scheduler registers a one-hot select of the picked queue's head entry, and the rotator reads that entry through an AND-OR mux in cycle 5.
This is safe because a popped entry keeps its beat until at least the end of cycle 5.
An entry can only be written at the edge at which it is popped if the queue is full while a beat of that subport waits in the input register, and ``used`` never lets that happen.

A start beat's entry stores only the part of the plan that differs between packets.
The first frame's beat index, residue count, fragment position and first-frame bit are fixed, its rotate amount is the low six bits of its header length, and it is the last frame unless the packet is fragmented, so the engine sets these itself (``first_frame_state``).

Plan
----

The tunnel table hands over the configuration half of the entry (MTU, template pointer, profile index and flags) in cycle 2, one cycle before the identifier.
In cycle 2 the plan reads the profile (L, O, IPv6, tunnel length offset U and its enable) and registers it with the MTU and with every sum that needs either the profile or the MTU but not both (both fragment payload sizes, L - O, L + P, both header lengths and the smallest first frame, L + 8 or L + 16).
The MTU test (L - O + P - MTU) is a three-input sum in cycle 3, with a carry-save step ahead of one prefix adder.
It was in cycle 2 as P - MTU, where at placement the regfile read, the 4:1 macro select and the 14-bit difference missed timing by 95 ps.
For the same reason each profile keeps its own L - O, formed from the write data, and L + P adds only the eight bits of L and selects between P[13:8] and P[13:8] + 1 on the carry.

The plan reads its own copy of the profile table, which ``enc_csr`` writes with the same AXI write as its own table.
The register block's table serves AXI reads only.
We keep the copy because the profile index comes out of the tunnel table at the south-west corner late in cycle 2, and at placement the trip to the register block in the north centre and back cost about 350 ps of buffers before the profile mux and the adders.
The other sums in cycles 2 and 3 use ``prefix_add`` from ``enc_pipe_pkg``, a 17-bit Kogge-Stone adder, and the drop tests use the sign of a difference rather than a compare.
The identifier is taken in cycle 3, and the rest of the plan is formed there.
Every value below is computed at 17-bit signed width so that an MTU below the header size gives a negative F.

.. list-table::
   :header-rows: 1

   * - value
     - formula
   * - outer IP length
     - L - O + P
   * - fragment payload F
     - floor((MTU - H) / 8) x 8, H = 20 or 48
   * - tunnel header T
     - L - O - 20 or L - O - 40
   * - drop
     - ENABLE low, entry not valid or a header that would pass 128 bytes, over the MTU with fragmenting off, or F < T + 8 or F < 8 (first reason only)
   * - first header length
     - L, or L + 8 for an IPv6 fragment
   * - first frame payload
     - F - T when fragmented, else P
   * - later header length
     - O + 20 or O + 48
   * - tunnel length value
     - L - U + 4 + P
   * - DF
     - SET_DF and not IPv6 and not fragmented

The plan also describes the packet's first output beat, so that an idle subport can be picked in cycle 4 without further work.
A dropped packet's plan carries only the drop bit.
The 128-byte and F < 8 tests meet only illegal profiles, where a header would overrun the two header beats or a fragment would carry no bytes and never end the packet. Their packets are counted as DROP_INVALID_TUNNEL and DROP_MIN_MTU.

Scheduler and frame engines
---------------------------

``enc_scheduler`` holds one ``enc_frame_engine`` per subport and picks one engine a cycle, round robin from the subport after the last one picked.
The last pick is kept one-hot, so the grant is a few gates deep, and the picked engine's fields reach the issue register through a one-hot AND-OR mux.
Every pick creates exactly one output beat or pops one beat that gives no output, so nothing after the issue stage ever stalls.

An engine keeps the packet's plan, the state of the frame it is cutting and the descriptor of the next output beat, all in registers.
Its copy of the plan leaves out the first frame, the first descriptor and the drop bit, which are read from the queue head at the start beat only.

.. list-table::
   :header-rows: 1

   * - register
     - holds
   * - ``frame_q.beat_index``
     - output beat of the frame (0, 1, or 2 for every later beat)
   * - ``frame_q.hdr_len``
     - header length of the frame, Lh
   * - ``frame_q.rotate``
     - rotate amount of the frame
   * - ``frame_q.payload_left``
     - payload bytes of the frame not yet issued
   * - ``frame_q.residue_bytes``
     - payload bytes already popped but not yet issued (0 to 64)
   * - ``frame_q.packet_left``
     - packet bytes after the end of this frame
   * - ``frame_q.frag_pos``
     - offset of the frame in the fragmentable part, kF
   * - ``frame_q.len_field``
     - IPv4 total length or IPv6 payload length of the frame
   * - ``desc_q``
     - next beat: sop, eop, header lanes, header half, byte count, payload bytes, and whether it pops the head

The descriptor follows from the frame state.
Beat 0 of a frame carries ``min(Lh, 64)`` header bytes from half 0 and beat 1 carries ``Lh - 64`` from half 1.
The rest of the beat is payload, up to the end of the frame.
A beat pops the head when it needs more payload than the residue still holds.
An engine can be picked when the header half it reads is not blocked by an AXI access and, if it pops, when its queue has a head.

The state update is the longest path of the issue stage, so it is built for speed.
The engine forms its next state and next descriptor twice, once from its own registers for a packet in progress and once from the head's plan for a start beat, and ``active_q`` only picks between the two results at the end.
The next descriptor (``next_desc``) is formed from the current registers rather than from the advanced state.
Within a frame the end test is made before the subtraction, as ``payload_left <= room + payload``, and at a frame end the next fragment's test ``min(F, packet_left) <= room`` is made as two compares in parallel.
Behind a start beat the test is simpler still, because beat 1 ends the frame exactly when the frame is at most 128 bytes (``payload_left <= 128 - Lh``).
Eligibility is also formed once from the engine's registers and once from the head registers, with ``active_q`` on the last mux.
The plan, frame and descriptor muxes take their select from a second flop, ``active_data_q``, which is also high while a dropped packet is popped, when no engine data is used.
That leaves ``active_q`` with a few dozen loads, so the pick starts without a deep buffer tree.
Next to it each engine forms ``read_half``, the header half its beat reads if it is picked, from registers alone.
The scheduler gives the header cache the bank reads of the pick as one AND-OR of the grant with these bits (``rd_read``), and their OR over all engines as the banks that an AXI access must not take (``rd_want``).

A header-only beat with an empty residue pops the head early.
For L = 100 this happens to the start beat in beat 0, and beat 1 then takes all of its payload from the residue.
The start beat leaves the queue a cycle sooner, which keeps ``tm_ready`` up on a single busy subport.

When the engine is idle it works from the head's plan, and a start beat whose plan is ready is picked like any other beat.
A start beat met by a pop while a packet is open closes that packet without an end beat.
A bad beat met by a pop ends the frame in progress with a beat that has ``mac_eop`` and ``mac_err`` high (and ``mac_sop`` too if the frame had not started).
A late beat sets a sticky bit that puts ``mac_err`` on the last beat of the packet's last frame.
A dropped packet is popped one beat a cycle up to its ``packet_last`` beat, and a non-start beat at the head of an idle engine is popped silently.
``packet_done`` pulses for the subport when a packet's last frame ends, when a dropped packet has been popped, when a packet is closed by a missing end and when an error ends it.

Fragments
~~~~~~~~~

At the end beat of a frame that is not the packet's last, the engine moves to the next fragment within the same update.
The next frame gets the later header length, a payload of ``min(F, packet_left)`` and a rotate amount that is smaller by F modulo 64.
Fragment k therefore has the rotate amount (L_first - kF) mod 64, where L_first is the first frame's header length.
The engine also marks the end beat so that the merge stage realigns the residue, as described below.

Header read and header build
----------------------------

The picked beat's template pointer and half go to the header cache in the issue cycle, and the template half arrives from the header register in cycle 6.
In cycle 5 ``enc_header_build`` works out where the outer IP header and the tunnel length field fall inside the half being read, and sums the three new IPv4 fields with an end-around carry (the identification with DF's share, see "Outer DF" below).
It registers the positions as one-hot lane vectors rather than as numbers: a header-start vector in lane pairs, a lane vector for the tunnel length field, and a vector of the lanes that an IPv6 fragment header moves.
The template's checksum C is picked in cycle 6 from the header register with the registered header-start vector, the same select that finds the IPv6 Next Header, and the new checksum is summed from it in the same cycle.
We keep the select out of cycle 5 because there it follows the macro read and the bank mux with its select fanout, and placement left that path at -162 ps (run place-5).
Taking C from each bank's raw macro outputs instead loaded the macro outputs so much that placement gave -259 ps (run place-4).
The header start is decoded in pairs because O is even, so a lane only ever meets field bytes of its own parity (an even lane can hold byte 2, 4, 6 or 10 of an IPv4 header, never byte 3).
A profile with an odd O is illegal, and its header bytes come out wrong while the framing stays intact.
In cycle 6 each lane takes the one field byte that its vector bits select, or the template byte, so no lane does arithmetic on positions.

.. list-table::
   :header-rows: 1

   * - field
     - written
   * - IPv4 total length, identification, flags and offset
     - every frame
   * - IPv4 checksum
     - every frame, as ~(~C + S) where S is the sum of total length, identification with DF's share, and MF and offset, registered in cycle 5, and C is picked in cycle 6
   * - IPv6 payload length
     - every frame
   * - IPv6 Next Header 44 and the 8-byte fragment header
     - every fragment
   * - tunnel length field
     - unfragmented frame and first fragment, at U or at U + 8 past O + 40 in an IPv6 fragment

For an IPv6 fragment every byte at or past O + 48 is taken from 8 bytes lower in the template.
In half 1 the lowest 8 of these come from bytes 56 to 63 of half 0, which are kept per subport when half 0 goes through the builder.
The template's Next Header (byte O + 6) is kept per subport in the same way, because it lies in half 0 while the fragment header may lie in half 1 when O is 24 or more.
Both halves of a frame come from the same subport's beats 0 and 1, and beat 0 always passes first.

Outer DF
~~~~~~~~

DF is a bit of the packet plan, formed in cycle 3 as SET_DF and not IPv6 and not fragmented, from the SET_DF bit that the plan registers with the tunnel entry in cycle 2.
The header builder only writes the bit it is given.
The bit sits at the most significant end of the packet plan in each queue entry (``packet_plan_t``) and of the engine's copy of the plan, and right below the valid bit of the issued beat (``issue_t``).
New members went at those ends so that the change, first made as an ECO on release 1.0's routed database, renumbered no existing register bit.

The header-build cycle holds the block's worst setup path (+6.9 ps at SS in run rel7, header register to header builder).
The same header-register bit can hold DF for one value of O and a checksum bit for another (bit 6 of lane 24 is DF for O = 18 and checksum bit 14 for O = 14), so a DF term in the cycle 6 checksum adder would change the next state of nearly every header lane.
We keep DF out of that adder.
In the issue cycle the scheduler registers ``ident_check``, the identification plus 0x4000 in ones' complement when DF is set, and the plain identification when it is not.
Only the cycle 5 field sum reads this copy, so S includes DF's share, while the identification bytes in the header still come from the issued beat.
DF itself goes into bit 6 of the flags byte (bit 14 of the flags word) in the field register in cycle 5, and the lane select of cycle 6 writes it with the rest of that byte.
Because O is even, the bit can only land in bit 6 of an even lane.

Take the VXLAN template (O = 14, L = 50), identification 0x0001, a 1464-byte packet sent whole and SET_DF set.
``ident_check`` is 0x4001, S is 0x05DC + 0x4001 + 0x0000 = 0x45DD, and with C = 0x66EB the checksum is ~(0x9914 + 0x45DD) = 0x210E, while byte O + 6 (lane 20) gets 0x40.

Rotator and merge
-----------------

A beat rotated by r puts input lane l on output lane (l + r) mod 64.
``enc_rotator`` rotates the head beat by the frame's amount in two stages, 32, 16 and 8 bytes in cycle 5 and 4, 2 and 1 bytes in cycle 6.

The merge stage builds each output lane from one of three sources.

.. list-table::
   :header-rows: 1

   * - lanes
     - source
   * - below the beat's header lanes
     - built header
   * - from there up to the rotate amount, or every remaining lane when the beat pops nothing
     - the subport's residue
   * - the rest
     - the rotated head beat

The residue of a subport is the last beat it popped, kept whole as it was rotated.
Its lanes below the rotate amount hold the end of that beat, which belongs at the start of the next output beat.
A beat that pops nothing (the spill of a packet end, or the beat after an early pop) takes every payload lane from the residue.

The rotate amount belongs to the fragment, so it changes by -F mod 64 (a multiple of 8) at each fragment start.
At the last beat of every fragment except the last, the merge stage stores the residue rotated by that difference, in whole 8-byte groups, so that the next fragment finds it at its own alignment.
Take IPv4 VXLAN with O = 14, L = 50, an MTU of 1500 and a 2000-byte packet.
F is 1480 and T is 16, so the first frame carries 1464 packet bytes and the second fragment starts at lane 56 of beat 22 behind a 34-byte header.
Its rotate amount is (50 - 1480) mod 64 = 42, and the residue is realigned by 56 bytes (7 groups).
The second fragment's first beat then holds the header in lanes 0 to 33, lanes 56 to 63 of beat 22 from the residue in lanes 34 to 41, and lanes 0 to 21 of beat 23 from the head in lanes 42 to 63.

Output
------

``enc_output`` loads the merged beat into the ``mac_*`` registers.
While no beat is issued, ``mac_valid``, ``mac_sop``, ``mac_eop`` and ``mac_err`` are low and the other outputs keep the last beat's values, because their registers load only with the beat's valid bit (``mac_data`` through a clock gate, ``mac_subport`` and ``mac_nbytes`` through a load enable).
OUT_FRAMES, OUT_FRAGMENTS and ERRORED events are taken here, and every statistics event is registered once more in the top before it goes to the control block.

Reset and clock gating
----------------------

All flip-flops use a synchronous reset or none.
Only valid bits, pointers, counts, engine modes, the round-robin pointer, ``mac_valid``, ``mac_sop``, ``mac_eop``, ``mac_err``, ``mac_subport`` and ``mac_nbytes`` are reset.
Every unit registers ``rst_n`` once and uses that copy for its own registers and for the reset term of its clock gates, so the whole unit leaves reset on one edge, one cycle after the port.
A gate's clock pin sits far up the clock tree, about 240 ps ahead of the flops it feeds, so its enable must come from a flop through no more than a gate or two, and never from a port.
The exceptions are the registers that must be low from the first reset cycle: ``tm_ready`` with the queue count behind it, and ``mac_valid``, ``mac_sop``, ``mac_eop``, ``mac_err``, ``mac_subport`` and ``mac_nbytes``.
They take ``rst_n`` directly and sit behind no gate.

Data registers are clock gated through ``enc_clock_gate``, and ``test_mode`` reaches every gate.

.. list-table::
   :header-rows: 1

   * - register
     - gate enable
   * - input register
     - any ``tm_ready`` bit high (the registered ready, not the accept)
   * - queue entry beat, queue entry plan
     - write of that entry (input register valid and subport, write pointer), plan write to that slot
   * - stage registers of cycles 6 and 7, merge register, coarse and fine rotator stages
     - the registered valid bit of the stage before
   * - field register, header register
     - issued header beat, header beat in the stage before
   * - residue of a subport
     - registered issue valid, subport and pop or realign
   * - ``mac_data``
     - merge register valid

The issue register and ``ident_check`` beside it have no gate and load every cycle, because their load condition is the round-robin pick, which is too deep for a gate enable.
The input register loads in every cycle in which some subport is ready, and ``in_valid`` alone says whether a beat was taken.
After ``rst_n`` the queues are empty and every subport discards beats until a start beat.

Throughput and skid depth
-------------------------

A start beat can be issued in the fourth cycle after it is accepted, and a body beat in the second.
On one busy subport the start beat of the next packet must be accepted while the last beats of the current packet are still queued.
With ``SKID_DEPTH`` = 4 this holds only when one of the last four output beats of each packet pops nothing, such as a spill beat at the packet end.
When a packet gives as many output beats as input beats, or its extra beat comes from the header at the front, one busy subport loses cycles.

.. list-table:: Output beats per cycle, one subport saturated, from the first to the last output beat
   :header-rows: 1

   * - traffic
     - SKID_DEPTH 4
     - SKID_DEPTH 5
   * - 200-byte packets, L = 50 and L = 100 alternating
     - 90.0%
     - 100%
   * - 200, 264 and 328-byte packets, L = 100
     - 90.0%
     - 100%
   * - 100 to 1500-byte packets, L = 100 and L = 120
     - 98.3%
     - 100%
   * - 64 to 763-byte packets over five profiles
     - 96.1%
     - 100%

With 200-byte packets on all four subports the output carries a beat in every cycle at ``SKID_DEPTH`` = 4.
These figures come from development simulations, not from the project's testbench.
The official throughput run decides the depth.
