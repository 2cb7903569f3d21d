Sundew-ENC verification
=======================

The block is verified at its ports by one self-checking testbench, ``sundew_enc_tb``, against a reference model of the packet function.
Both were written from the interface specification and the plan alone, without reading the RTL below the top's port list, so that a misreading of the specification in the RTL shows up as a failure rather than being copied into the bench.

Reference model
---------------

The model (package ``enc_model``) takes one packet, what it sees of the tables (tunnel entry, profile, template and the ENABLE bit) and its identifier, and returns either a drop reason or the list of frames that must appear at the MAC port.
It covers the whole packet function of the interface specification, section "Frames": the unfragmented frame, the fragment size F at full signed width, the smallest usable MTU, the tunnel header in the first fragment only, the IPv4 total length, identification, flags and offset and the incremental checksum, the IPv6 payload length and the inserted fragment header with the template bytes behind it moved up by 8, and the tunnel length field with its shift in IPv6 fragments.
Each frame byte also carries the index of the packet byte it came from (or -1 for a header byte), which lets the bench judge a frame that was cut by an error.

The model is checked against the worked example of the interface specification (template checksum 0x66EB, fields 0x05DC, 0x0001 and 0x2000 give 0x410E) at the start of every run, and the ``frag_lanes`` run compares a whole frame built from that example with the block's output.

Testbench
---------

The bench drives the traffic-manager port and an AXI4-Lite master, and watches the MAC port and the AXI responses.
It keeps a shadow of everything software has written to the tables, so when a start beat is taken it knows the tunnel entry, profile, template and identifier that packet must use.
The identifier of each tunnel is counted in the order in which start beats are taken, which is how the specification numbers followers.

The traffic-manager driver has two modes.
In the scripted mode one list of beats and idle cycles is offered in order, and a beat stays on the bus until its subport is ready, which gives exact spacing for the follower and reset cases.
In the free mode every subport whose ready is high competes for the bus in round robin, with optional idle cycles and offers to subports whose ready is low.
Bytes outside ``tm_nbytes``, and ``tm_tunnel`` and ``tm_len`` on beats that are not start beats, are random, and so is every TM input while ``tm_valid`` is low.
Stimulus comes from the bench's own generator seeded by ``+seed``, so a run repeats exactly whatever start values the simulator gives its variables.
All ten runs give the same packet and cycle counts with ``+verilator+rand+reset`` at 0, at 1 (as the mutant check runs them) and at 2.
Note that the clocks get their low start value in the declaration.
An assignment at time 0 would be a falling edge whenever the simulator starts ``clk`` at 1 or X, and the driver would then draw one more idle beat from the generator and shift all later stimulus.

Checks
~~~~~~

The checks below run in every cycle after the first reset, whatever the run.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - frames
     - every frame of a subport equals the next expected frame byte for byte, in order, with no frame lost or extra and nothing left over when the run ends
   * - framing
     - ``mac_nbytes`` is 1 to 64 and 64 on every beat but the last, a frame opens with ``mac_sop`` and a beat without an open frame is an error, ``mac_err`` only on a last beat, and a ``mac_sop`` on a subport with an open frame only where the specification cuts that frame
   * - idle outputs
     - while ``mac_valid`` is low, ``mac_sop``, ``mac_eop`` and ``mac_err`` are low and ``mac_subport``, ``mac_nbytes`` and ``mac_data`` hold their last values
   * - core reset
     - ``mac_valid`` and ``tm_ready`` are low in every reset cycle, and ``tm_ready`` is all ones in the cycle after the first cycle out of reset
   * - AXI handshakes
     - ``axil_awready`` equals ``axil_wready`` and rises only with both valids, one transaction at a time, no response without an open transaction, no address taken while the core reset has been low for three ``clk_axi`` edges, ready and valid low in AXI reset cycles
   * - AXI responses
     - ``axil_rdata`` and ``axil_rresp`` hold between read responses and ``axil_bresp`` between write responses
   * - unknowns
     - no X on ``mac_valid``, ``mac_sop``, ``mac_eop``, ``mac_err``, ``tm_ready`` or the AXI ready and valid outputs (this matters in four-state simulation only)
   * - scan
     - ``scan_out`` is zero, as the RTL ties it low
   * - statistics
     - at the end of a run every subport and block counter reads what the bench counted, and the identifier counter of every tunnel used reads the shadow
   * - watchdog
     - a run that has not finished after 60,000 cycles ends with ``BENCH FAIL``

A packet with a stream error is judged as the interface specification's error table says.
The frames that end before the bad beat must be whole and correct, the next frame must end with ``mac_err``, and no later frame of the packet may appear.
In the frame that ends with ``mac_err``, header bytes and the packet bytes that arrived before the bad beat are compared, and it may not be longer than its planned frame.
For a late end (no end beat once ``tm_len`` bytes are in, or too many bytes on the end beat) the last frame must end with ``mac_err`` at exactly its planned length.
For a missing end beat the frames covered by the beats that arrived must be whole, and the next frame may be absent or open without an end, as long as the next start beat on the subport opens a new frame.

Runs
----

Every run is one entry of the bench's plusargs, run from the project root with ``+period_ns`` added by the sign-off tool.
The clocks follow ``+period_ns`` (``clk_axi`` at twice the period, its edges on ``clk`` edges).
Each run is between 900 and 23,000 cycles, and all ten together take about 5 s in Verilator on the RTL, well inside the 40 s that gate-level and mutant runs allow for.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the common ones
     - covers
   * - ``+test=workload``
     - free mode with no idle cycles, about 1,200 input beats of 64 to 1,800-byte packets on all four subports over four tunnels that fragment (IPv4 and IPv6, MTU 576 to 1,500), then each subport alone in turn with 8 packets behind a 128-byte template and 36 back-to-back 200-byte packets, so that every skid queue fills and wraps
     - prints ``FIGURE throughput_pct``, 100 times the output beats over the cycles from the first output beat to the last accepted input beat (the run fails below 100)
     - R1.2, R2.2, power activity
   * - ``+test=latency``
     - 14 single packets into an idle block, over seven profiles (L from 20 to 128, IPv4 and IPv6, fragmented and not)
     - prints ``FIGURE latency_cycles``, the largest number of cycles from the transfer of a start beat to the first cycle its first output beat is on the port (the run fails over 12)
     - R1.5
   * - ``+test=frag_lanes``
     - the worked checksum example, the VXLAN case of R1.1 (MTU 1,500, ``tm_len`` 2,000), then 44 fragmenting packets interleaved on all subports over ten tunnels whose F modulo 64 is 8, 24, 40 or 56. Then the offset sweep and the MTU edges (below)
     - the worked example's checksum is 0x410E, later fragments start at all eight 8-byte lanes for both IPv4 and IPv6 (the run fails if its own traffic misses a lane), and the model plans every MTU edge packet on its own side of the MTU
     - R1.1, R1.3, R1.4, field bytes at every lane, the fragment decision
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - six of the thirteen profiles, ten tunnels with random MTU (including at and below the smallest usable value), fragment flag and valid bit, 110 packets of 1 to 3,000 bytes on random subports, random idle cycles and blocked offers
     - common checks
     - general function, drops
   * - ``+test=followers``
     - start beats of one tunnel one and two cycles apart, on one subport and across subports, over the 16-bit and 32-bit identifier wraps
     - every start beat is taken at its intended spacing, and the identifiers run consecutively in acceptance order
     - identifier forwarding
   * - ``+test=errors``
     - early end (also exactly at a fragment boundary), short and long end beats, late end, beats of 0, 30 and 100 bytes, missing end beats, stray body beats, invalid tunnel, over-MTU drop at and one past the MTU, MTU at, just below and far below the smallest usable value, negative F, and the disabled block, with a good packet after a multi-beat drop on every subport. Then packet pairs on each subport in turn, 140 in all: a one-beat packet, a packet behind a 128-byte template, an invalid-tunnel drop, an over-MTU drop, an early end, a packet cut into one-beat fragments (F = 40) and a packet with a 30-byte beat, each followed after 0 to 4 idle cycles by a good packet of another tunnel, with the next pair right behind. Last, on each subport a dropped packet whose end beat is held back across a DRAIN snapshot
     - error frames as above, drops produce nothing, every counter read back, DRAIN reads 0 after the pairs, DRAIN shows exactly the subport of the held drop and clears once its end beat and a good packet are through
     - R2.3, error table
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic at both ports, the register defaults, the rest of the cut packets and a packet while disabled, a beat and an AXI read in the first cycle after the reset, and an AXI read and write cut by the core reset under full-rate lookups
     - the reset met an open frame and a packet in mid-transfer, defaults read back, tables kept, cut beats counted as discarded, the first-cycle beat is taken one cycle after the reset ends and the counters and the tunnel's identifier counter read back after it, the cut transactions answer SLVERR
     - R2.1, R2.5
   * - ``+test=reset_axi``
     - one-beat packets at full rate, and ``rst_axi_n`` alone four AXI cycles after a header-cache group write and after a tunnel-table write were taken
     - output continues through the AXI reset, both writes are carried out, a read offered at the edge that ends the AXI reset and a write offered one edge after the next one are each taken within 24 clk_axi edges, and the write reads back
     - R2.4
   * - ``+test=tables``
     - a read and a write waiting together after reset, the register map, SLVERR cases, header-cache staging, one whole template written and read back with random words and then their complements, all sixteen profile slots written in turn with shapes that differ from the slot before, read back and each used by one packet, a counter write under full-rate lookups of its own tunnel, header-cache and tunnel-table accesses under full-rate one-beat packets, a counter write between two lookups of an idle tunnel, DRAIN against long packets on two subports and then the other two, 36 trials of a header-cache group write under one-beat packets at full rate with one idle input cycle, placed 4 to 39 packets into the trial, and last the bank-1 accesses (below)
     - alternation from a write, field widths and reserved bits, nothing written on SLVERR, a group reaches the macro only with its last word, every template bit reads back at 0 and at 1, the identifiers switch exactly once from the old count to the written value, a lookup after a counter write on an idle tunnel takes the written value, a counter read under the same traffic returns the written value plus a number of lookups that lies between those taken before the read and those taken before its response, each access answers within 48 cycles of being taken (looser than the interface's 24 ``clk`` cycles from the address handshake), DRAIN is set for every subport with an earlier packet in flight and clear only when they have left, no packet taken within 12 cycles after the idle cycle comes out later than the packet before it, the trials include both an access that used the idle cycle and one that needed a skipped read, and all 16 bank-1 rounds finish while input is still queued
     - accesses that meet

Release 1.1 adds two runs, ``+test=set_df`` for the outer DF flag and ``+test=illegal_profile`` for the plan's drops of R7.1 and R7.2, and sets SET_DF on some tunnels of ``workload``, ``latency``, ``frag_lanes`` and ``random`` (drawn from a generator of its own, so the other draws stay as they were).

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks beyond the common ones
     - covers
   * - ``+test=set_df``
     - the worked checksum example with SET_DF 0 and 1, IPv4 fragment sets with SET_DF 1 on five profiles (one with the IP header across the beat boundary), IPv6 profiles with SET_DF 1, drops with SET_DF 1, packets at and one byte over the MTU, the offset sweep with SET_DF on, and two SET_DF writes under full-rate traffic, each between two counter writes to the same tunnel
     - ID reads 0x53450002, flags and offset and checksum 0x4000 and 0x210E with SET_DF and 0x0000 and 0x610E without, every fragment and every IPv6 frame without DF, and DF changing exactly once between the two identifier jumps around each SET_DF write
     - R6.4, R6.9
   * - ``+test=illegal_profile``
     - eight cases, each after both resets: HDR_LEN 20 (IPv4, MTU 24) and 40 (IPv6, MTU 50) with a 200-byte packet in four beats, HDR_LEN 132 with one 15-byte packet, MTUs from 0 up on eight profiles with L under O + H, every HDR_LEN from 129 to 255, IPv6 fragments with L from 121 to 128, later fragments whose IP header ends past byte 128 (IPv4 L 128 with O 110 to 126, IPv6 with O 82 to 100), odd O, tunnel-length fields outside the template or inside the IP header, HDR_LEN 0 and 1, and legal controls at L 120 (IPv6) and L 128 with O 108 (IPv4). Every packet on an illegal profile is followed by a legal packet on the same subport, on all four subports
     - an illegal packet's frames are not predicted, since the outcome is not specified, but each frame has ``mac_nbytes`` 1 to 64 and 64 on every beat but the last, no beat falls outside a frame, no ``mac_sop`` comes while a frame is open, and the packet's output ends within bounds derived from ``tm_len`` and F; the legal packets around them are compared exactly, the counters read back exactly where they do not depend on an illegal packet's outcome, and the drop reasons add up to the subports' DROPPED counts
     - R7.1, R7.2

``+test=illegal_profile`` fails on the RTL before the plan's two drops: a subport sends more frames than the bound allows and the legal packet behind never leaves (HDR_LEN 20 at MTU 24, IPv6 at MTU 50, the MTU sweep, HDR_LEN 0 and 1), and ``mac_nbytes`` reads 83 for HDR_LEN 132, 91 for 129, 118 for an IPv6 fragment with L 121 and 106 for a later fragment with O 110. With the drops every case passes, and the twelve runs take about 6 s of simulation.

On 1.0's RTL with only the bench and model patches applied, nine of the eleven runs fail (the ID in ``reset_core``, ``reset_axi`` and ``tables``, DF missing in the others), and with the RTL patch all eleven pass in about 6 s of simulation, with ``FIGURE throughput_pct`` 100 and ``FIGURE latency_cycles`` 9 as in release 1.0.

Three parts of those runs need a word more.

The offset sweep puts the IP header at every even offset O from 0 to 86.
For each offset it sends three packets of each kind, 8 bytes apart in length: IPv4 (L = 128), an IPv4 fragment set (MTU 184), IPv6 (L = 128) and, for O up to 80, an IPv6 fragment set (L = 120, MTU 184).
Byte O + 40 is then seen on every even lane of both template halves, in frames where it must be copied from the template (IPv4, unfragmented IPv6) and where it must hold the fragment header's next header (IPv6 fragments).
Three IPv4 templates serve all 44 offsets, and six IPv6 templates serve them for IPv6.
Offsets that share a template lie at most 32 apart, so byte O + 40 of one offset never falls into the zeroed fields of another (O + 2 to O + 7 for IPv4, the payload length for IPv6).
An IPv6 template takes only every second offset, so that byte O + 6, the next header that IPv6 fragments carry to O + 40, keeps a random value and is not zeroed by the payload length of the offset 2 above.
The bench makes byte O + 40 nonzero and different from byte O + 6.

The short packets leave the high byte of the outer IP length at 0 or 1, so IPv4 and IPv6 without fragmenting also get a fourth packet, 4,096 bytes longer than the first, which the sweep's MTU of 9,000 still sends whole.
Its total length (IPv4) or payload length (IPv6) has bit 12 set, so bit 4 of the high byte is seen at 1 on every even lane of the beat.

The MTU edges send packets whose outer IP length is MTU - 1, MTU and MTU + 1.
The IP header starts at byte 0 and L takes sixteen values (20, 23, 24, 32, 36, 48, 56, 64, 72, 96, 110 and 128 for IPv4, 40, 64, 96 and 128 for IPv6), so L - O includes every power of two that a legal profile allows.
There are 64 MTUs, sixteen of them at or beside powers of two up to 16,383 and 48 random ones from 60 to 1,600, and fragmenting is on for every second packet, so a packet over the MTU is either fragmented or dropped.
Before the frames are compared, the bench checks that the model plans MTU - 1 and MTU as one whole frame and MTU + 1 as over.

The bank-1 accesses run under 700 packets of 1 to 64 bytes at full rate on all subports, behind two 128-byte templates (IPv4, and IPv6 without fragmenting), so every packet reads both halves of the header cache.
In each of 16 rounds the bench reads a random bank-1 word (template bytes 64 to 127) of a template in use, writes a whole bank-1 group of a spare template and reads the four words back.
The frames of the packets check the header reads, and each access must answer within the 48-cycle bound.

Where the specification leaves room
-----------------------------------

The bench takes the following readings, and a failure on one of them is a question for the specification before it is one for the RTL.

* DISCARDED_BEATS counts the beats after a bad beat up to and including the end beat, not the bad beat itself. A packet with too many bytes on its end beat discards nothing.
* A packet with an illegal byte count is counted in ERR_NBYTES only, not also in ERR_LENGTH.
* A late end is a 64-byte beat at the place of the end beat without ``tm_eop``. The runs do not send a short beat without ``tm_eop`` there, which would also be an illegal byte count.
* ``tm_ready`` rises in the first cycle whose starting edge saw ``rst_n`` high, so a beat offered in the cycle in which ``rst_n`` rises is taken one cycle later.
* A header-cache or tunnel-table write is carried out once its handshake has happened. The bench applies ``rst_axi_n`` four ``clk_axi`` cycles after the handshake, so a reset closer to the handshake is not tested.
* An AXI access under full-rate traffic answers within 24 ``clk`` cycles of its address handshake (interface specification, "Accesses that meet"). The bench checks 48 cycles, so it would not see an access that takes 25 to 48.
* Address 0x0118 (past the six subport counters) and 0x019C (past the seven block counters) are unmapped and answer SLVERR.
* A dropped packet is unfinished, for DRAIN, until its end beat has been taken.
* The issue stage skips a header read only for an access that has waited 16 cycles. An access waiting when the bank has a free cycle takes that cycle, so no skip can follow within 16 cycles. The bench checks the packets taken in the 12 cycles after the idle cycle, and sees a skip as a packet that comes out one cycle later than the packet taken before it.

Showing that the checks fail
----------------------------

Every check was made to fail once, outside the repository, by building the bench around a wrapper that corrupts one output of the real top in a chosen way.
The wrapper is not part of the project, because the bench must not change the design under test.
The table lists what was injected and which check caught it.

.. list-table::
   :header-rows: 1

   * - injected fault
     - caught by
   * - one bit of ``mac_data`` flipped on one beat
     - frames
   * - one output beat suppressed
     - frames
   * - ``mac_err`` on a good frame
     - frames
   * - ``mac_subport`` or ``mac_data`` changing while ``mac_valid`` is low
     - idle outputs
   * - ``mac_sop`` while ``mac_valid`` is low
     - idle outputs
   * - ``tm_ready`` high during the core reset, or stuck high afterwards so that beats are lost
     - core reset, frames
   * - ``mac_nbytes`` one short on a last beat
     - frames
   * - ``mac_sop`` missing on a frame, ``mac_subport`` wrong on one beat
     - framing
   * - SLVERR on a good write, a flipped ``axil_rdata`` bit
     - AXI responses in the run that made the access
   * - ``axil_wready`` low while ``axil_awready`` is high
     - AXI handshakes
   * - ``axil_arready`` high in the AXI reset
     - AXI handshakes
   * - ``axil_rresp`` changing between responses
     - AXI responses
   * - counter reads one too high
     - statistics
   * - ``mac_valid`` stuck low, or ``tm_ready`` stuck low
     - the end-of-run drain, which fails the run when expected frames are still missing
   * - ``axil_bvalid`` with no write open
     - AXI handshakes
   * - ``scan_out`` not zero
     - scan
   * - ``tm_ready`` dropped for single cycles
     - none, as intended, because the bench must accept any backpressure

The checks of the held drop, the DRAIN clear, the whole-template read-back, the header-cache sweep, the offset sweep, the MTU edges and the bank-1 accesses were made to fail instead by corrupting their expectation in a copy of the bench, outside the repository.
Each corrupted copy failed its run (``errors``, ``frag_lanes`` or ``tables``) with the message shown, and the unchanged copy passed.

.. list-table::
   :header-rows: 1

   * - corrupted expectation
     - message
   * - DRAIN with a held drop expected on the next subport up
     - DRAIN reads 00000001 with a dropped packet open on subport 0
   * - DRAIN expected to clear to 1
     - DRAIN reads 00000000 after the packet pairs, with nothing in flight
   * - template word 31 expected with bit 21 inverted on the complement pass
     - TEMPLATE[204] word 31 (e67c) reads 4fa412d0, expected 4f8412d0
   * - latency bound after the idle cycle one lower
     - packet 419 taken 1 cycles after a free header-read cycle came out 0 cycles late
   * - sweep required to show no skipped read
     - the idle-cycle sweep did not cross from a used idle cycle to a skipped read
   * - byte O + 40 of the last offset of a template off by one in the shadow (``frag_lanes``)
     - packet 46 (subport 0, tunnel 300, tm_len 70) frame 0: byte 72 is de, expected df (packet byte -1, beat 1 lane 8)
   * - MTU of the packets at the MTU one lower in the shadow (``frag_lanes``)
     - packet 566 (subport 1, tunnel 401, tm_len 235) frame 0: byte 3 is ff, expected fc (packet byte -1, beat 0 lane 3)
   * - packets at the MTU required to be over it (``frag_lanes``)
     - MTU edge packets not planned on their side of the MTU
   * - bank-1 word of a template in use expected with bit 8 inverted (``tables``)
     - TEMPLATE[199] word 24 under traffic (e3e0) reads 65d9873b, expected 65d9863b
   * - bank-1 word of the spare template expected with bit 15 inverted after its write (``tables``)
     - TEMPLATE[230] word 16 after its write under traffic (f340) reads 5d2fdf50, expected 5d2f5f50
   * - 17 bank-1 rounds required instead of 16 (``tables``)
     - only 16 bank-1 access rounds ran under traffic

Mutant survivors
----------------

The sign-off tool's mutant check is run on the default draw (in CI) and with ``--seed 2``.
The table lists the survivors of the default draw on release 1.1's RTL and bench, from the whole sign-off of run rel9 (commit cec61e8), and of ``signoff run signoff/sundew_enc.toml --only mutants --seed 2`` on the same RTL and bench (run at commit 0cd35b8, whose RTL and bench are cec61e8's).
The default draw's survivors are the same four mutants as on commit ff443eb, at the lines of the present RTL.
The default draw catches 28 of 30 mutants over all modules and 18 of 20 in control logic, with one more of each proved equivalent.
``--seed 2`` catches 29 of 30 over all modules and 19 of 20 in control logic, with none proved equivalent.
On the RTL of commit ff443eb (release 1.0 before SET_DF) the same seed caught 29 of 30 and 20 of 20, with one control mutant set aside by the tool's rule for RAM idle pins and scan mode; the plan's new members changed the draw, which now takes a bit of a queue entry's stored plan (survivor 98).
Both runs pass the check (2 of 2 items), which allows some survivors, and each survivor is kept for the reason given.
Survivors of earlier RTL versions or benches that are not drawn or are caught now are not listed.
One of them was ``--seed 2``'s bit 4 of an IP length byte at lane 34 stuck at 0 in the header builder (``enc_header_build.sv:301``), which the long packets of the offset sweep now catch in ``frag_lanes``.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port-level test sees it
   * - ``enc_pipe_pkg.sv:131``, one group-generate term inverted in the adder that forms the fragment decision (default draw, survivor 30)
     - The term is the generate of bits 9 to 12 at the second level of the 17-bit prefix adder that sums P - MTU and L - O. It reaches only the carry into bit 13, and only when no carry comes up from bits 0 to 8 through bits 9 to 12. Flipping bit 13 alone changes the decision only for a sum of 0 or 8,192, and because L - O is at most 128, both sums always carry out of bit 8 through bits 9 to 12. An exhaustive run of the adder function for L - O from 20 to 128 and sums within 300 of 0 and of 8,192 found no difference. The MTU edges send 192 packets at MTU - 1, MTU and MTU + 1, and by the argument above none of them can kill it.
   * - ``enc_pipe_pkg.sv:230``, ``packet_left <= room`` stuck at 0 in the next-fragment end test (default draw, survivor 8)
     - The term is used when a fragment's frame ends in its first beat. That frame is O + 20 + F bytes (IPv4) or O + 48 + F bytes (IPv6), so F is then at most the room of the next fragment's first beat, 64 - (O + 20) or 64 - (O + 48), and the other term of the OR is already true.
   * - ``enc_clock_gate.sv:13``, the reset term of the gates of the fine rotator stage and of one skid-queue entry's data (default draw, survivors 104 and 106, control)
     - These gates feed only data registers without reset, which are written before they are used. Without the reset term they are not clocked during reset, which no output shows.
   * - ``enc_skid_queue.sv:161``, bit 22 of the stored plan of entry 2 of subport 2's skid queue stuck at 1 (``--seed 2``, survivor 98, control)
     - Bit 22 is the first beat descriptor's ``hdr`` flag. The plan unit builds both of its first-beat descriptors (plain and fragmented) with ``hdr`` set to the constant 1, so every plan write stores 1 there, the value the mutant forces. It acts only through the head descriptor of a start beat whose plan-ready bit is set, which follows a plan write into that entry (the frame engine's other uses of the head descriptor's ``hdr`` are masked by its start-send and active terms), so the value before the first write does not matter either. This is reasoning from the RTL; no formal proof was run, and the tool did not prove the mutant equivalent.
   * - ``enc_stats.sv:85``, bit 28 of one counter's increment stuck at 0 (``--seed 2``, survivor 11)
     - It shows only after 2^28 frames on one subport. The counters are read-only and cleared only by ``rst_n``, so no run can start them near that value.

Running
-------

The sign-off tool builds and runs the bench (``signoff run signoff/sundew_enc.toml --only design,bench``).
To run one case by hand, build with the same command the tool uses (Verilator ``--binary --timing``, the RTL files in order with ``rtl/enc_pkg.sv`` first, the macro models, ``model/enc_model.sv`` and ``tb/*.sv``, top ``sundew_enc_tb``) and start the binary from the project root with the run's plusargs and ``+period_ns=1``.
The last line is ``BENCH PASS`` or ``BENCH FAIL``, and each failed check prints one line starting with ``ERROR`` (the first 40 are printed).
