Sundew-ENC integration notes
============================

``sundew_enc`` is one flat hard block of 298.08 x 200.34 um, placed 32 times in the chip, one copy per 400G port group.
Every copy is the same layout with the same views.
The traffic manager (TM) connects on the west edge, the MAC on the east edge, and the AXI4-Lite master, clocks, resets and scan on the north edge.
The south edge has no pins, and the SRAMs sit flush with it.
This note gives what the chip must provide at the block's boundary and what it gets from us.
The behaviour at each port and register is specified in the interface specification, and the design in the plan.

.. list-table:: Numbers for the chip
   :header-rows: 1

   * - item
     - value
   * - ``clk`` period
     - 1.000 ns (func), 10 ns (shift)
   * - ``clk_axi`` period
     - 2.000 ns (func), 10 ns (shift), rising edges on every other rising edge of ``clk``
   * - skew between the ``clk`` and ``clk_axi`` pins
     - at most 20 ps, either direction, at every corner
   * - reset pulse
     - at least 4 ``clk_axi`` cycles (8 ``clk`` cycles), both clocks running
   * - static IR drop, bump to cell
     - 3% of the supply per rail, 2% for the block and 1% for the chip
   * - M7 left to the chip
     - 25 vertical bands of 4 um, one in every 12 um, about 1,550 tracks
   * - scan
     - 16 chains, shifted at 100 MHz

Clocks
------

``clk`` and ``clk_axi`` are synchronous.
``clk_axi`` is ``clk`` divided by 2 in the chip's clock generator, and its rising edges must coincide with every other rising edge of ``clk``.
There are no synchronizers between the two domains, and every path between them is timed as an ordinary path of one ``clk`` period.

Both clock pins are at the centre of the north edge.
Inside the block the two trees are built and balanced against each other, but the skew between the two clock pins is the chip's.
The chip must hold it within 20 ps, in either direction and at every corner.
Our SDC adds those 20 ps to the uncertainty of every crossing in both directions, so crossings are signed off with 30 + 20 = 50 ps for setup and 10 + 20 = 30 ps for hold.
If the chip cannot meet the limit, the block must be signed off again with the larger value, because the hold margin of every crossing depends on it.

In the shift mode both clocks run at 100 MHz from the tester, and ``test_mode`` holds every clock gate open.

Resets
------

``rst_n`` resets the ``clk`` domain and ``rst_axi_n`` the ``clk_axi`` domain.
Both are active low and synchronous, so the chip must drive each from a register on its own clock (after the chip's reset synchronizer), and both clocks must run while a reset is asserted.
Each reset is timed as an ordinary input of its own clock.

At power-up both resets are asserted together for at least 4 ``clk_axi`` cycles and may be released in either order.
The AXI slave takes no address while the core is in reset, so an access that software starts early simply waits.
After the core reset the block is disabled, and software loads the profiles, tunnel entries and templates and then sets ``CTRL.ENABLE``.
``tm_ready`` rises one cycle after ``rst_n`` is released, even while the block is disabled, so the TM is never held and a disabled block drops what it takes.

A tunnel that runs path-MTU discovery gets SET_DF (bit 28 of ``TUNNEL[t].CONFIG``), and its IPv4 packets that are sent whole then carry DF, while its fragments never do.
Software can tell from ID, which reads 0x53450002 in release 1.1, that the block honours the bit.
Release 1.0 (commit e036fc7, ID 0x53450001) only stores bit 28 and sends flags and offset 0 for unfragmented packets.

Either reset may also be asserted alone, and the table below gives what each does.
The full outcome at every port is in the interface specification, section "Resets".

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - software afterwards
   * - ``rst_n``
     - packets in flight are lost, ``tm_ready`` and ``mac_valid`` are low from the first reset cycle, CTRL, DRAIN, the profiles and the counters return to 0, and the tunnel table and header cache keep their contents. An AXI transaction already taken answers SLVERR.
     - rewrite the profiles and set ``CTRL.ENABLE``
   * - ``rst_axi_n``
     - the AXI slave returns to reset and its ready and valid outputs are low, while the core keeps forwarding. A table write that the core has already taken is still carried out, and its response is lost.
     - repeat the transaction whose response was lost, if its outcome is in doubt

After a core reset each subport discards TM beats until a start beat, because a TM that was not reset may resume in the middle of a packet.
A frame that was open at the MAC port gets no end beat, and the next frame on its subport starts with ``mac_sop``, which tells the MAC to discard the open frame.

Port budgets
------------

The budgets below are those of the block's SDC, and the chip must meet them from its side.
Each budget is the part of the period that lies outside the block, counted from the mean arrival of the port's clock at the block's registers, not from the clock pin.
The chip's tree must therefore bring the clock to a neighbour's registers at the same time as to ours.
Every port also has a minimum delay of 0, so a neighbour may change an input right at the clock edge, and it must accept that our outputs may change right after it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - direction
     - outside budget (func)
     - left inside
   * - ``tm_valid``, ``tm_subport``, ``tm_sop``, ``tm_eop``, ``tm_nbytes``, ``tm_data``, ``tm_tunnel``, ``tm_len``
     - ``clk``
     - in
     - 450 ps
     - 520 ps to the input register
   * - ``tm_ready``
     - ``clk``
     - out
     - 450 ps
     - 520 ps from its register
   * - ``mac_*``
     - ``clk``
     - out
     - 400 ps
     - 570 ps from the ``mac_*`` registers
   * - ``axil_*``
     - ``clk_axi``
     - in and out
     - 1.0 ns of 2.0 ns
     - 970 ps
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - in, out
     - 500 ps
     - 470 ps
   * - ``rst_axi_n``, ``scan_in[15]``, ``scan_out[15]``
     - ``clk_axi``
     - in, out
     - 500 ps
     - 1,470 ps

In the shift mode every port has 3.0 ns outside of its 10 ns period.
Every input is timed as driven by a ``BUFx2_ASAP7_75t_R`` and every output with a 10 fF load, and the slew limit is 320 ps.
A weaker driver or a larger load than these is outside what we sign off.

The block also relies on these rules of its neighbours.

* The TM counts a beat as transferred only in a cycle with ``tm_valid`` and ``tm_ready[tm_subport]`` both high, and it may keep offering a beat while that ready is low.
* The TM gives the packet's tunnel and its exact length in bytes (``tm_len``, 1 to 16383) with the start beat, because the outer header leaves about 9 cycles later, long before the end beat arrives.
* Every TM beat but the end beat carries 64 bytes, and packets of one subport never interleave, while beats of different subports may.
* The TM paces each subport to its MAC rate, because the MAC side has no backpressure. The extra output beats of a regenerated header cost at most two input cycles, which the skid queues absorb.
* The MAC takes every beat with ``mac_valid`` high and keeps one open frame per subport. It discards a frame that ends with ``mac_err``, or whose subport sees a new ``mac_sop`` before its ``mac_eop``, and it treats each fragment as a frame of its own.
* The AXI master follows AXI4-Lite, with 32-bit data and a 16-bit address, and keeps its valid and payload steady until ready.

Floorplan and M7 bands
----------------------

The block is signed off in orientation R0.
A copy may also be placed MX (north and south swapped) where the chip brings AXI, clocks and resets from the south, because that keeps the TM and MAC edges and the M7 bands.
Note that byte 0 of the TM and MAC data is then at the south end of both edges instead of the north end.
MY and rotated placements would swap or turn the TM and MAC edges and are not allowed.
Two copies can abut on their south edges, one R0 and one MX, because no pin lies on that edge.

Signals in the block use M1 to M7, and power uses M8 and M9.
One third of the M7 tracks are left to the chip for neighbouring slices' buses that cross over the block.
They are vertical bands over the whole height of the block, drawn as routing blockages in our floorplan and left open in the LEF abstract.
The band positions come from ``M7_RESERVE_OFFSET`` (4 um), ``M7_RESERVE_WIDTH`` (4 um) and ``M7_RESERVE_PERIOD`` (12 um) in the flow configuration, counted from the die's west edge.
Band *k* (0 to 24) runs from x = 4 + 12\ *k* to 8 + 12\ *k* um, so the first band is at 4 to 8 um and the last at 292 to 296 um.
Each band holds 4 / 0.064 = 62 M7 tracks, so the 25 bands give the chip about 1,550 tracks.
The bands are in the same place in every copy, so a bus crosses a column of copies in a straight line.
Our timing sign-off sees no wires in the bands, so the coupling from the chip's wires there is not included in the block's timing.

Supply and IR drop
------------------

The block has two supply pins, ``VDD`` and ``VSS``, both on the M9 straps and nowhere else.
The 3% limit covers the on-die path from bump to cell, and the package and the bumps themselves are outside it.
The drops of the chip's path and of the block add, so the limit is shared out: the block takes 2% from the feed points below, and the chip keeps 1% for its bump map, pad and redistribution metal, and the chip metal that joins a bump to a strap where the bump does not fall exactly on a feed point.

We assume a bump site every 50 um for each rail, centred on the die, with VSS offset from VDD by 25 um in x and in y.
Each site is moved in x onto the nearest M9 strap of its net, which gives the points below (die coordinates).

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - sites
   * - ``VDD``
     - 46.56, 94.56, 154.56, 202.56, 250.56
     - 50.17, 100.17, 150.17
     - 15
   * - ``VSS``
     - 26.56, 74.56, 122.56, 170.56, 218.56, 278.56
     - 25.17, 75.17, 125.17, 175.17
     - 24

A chip whose bump map is coarser than 50 um per rail over the block must check the block's drop with its own bump map.
The IR analysis charges 2.0 mW for each 256x128 macro and 0.8 mW for each 128x64, 19.2 mW in all, and the cells' power from the sign-off workload.

On run route-i, before the edge straps, sign-off's static analysis at the bench's workload (49.9 mW) read 2.96% on VDD and 3.52% on VSS, both at the die's west edge, where the rails ran to their first strap with a stack at one end only.
The floorplan then got a narrow strap of each net at the west edge and a VDD strap at the east edge. On run rel7, placed and routed with them, sign-off's static analysis at the bench's workload (49.8 mW) reads 2.03% (14.2 mV) on VSS and 2.29% (16.0 mV) on VDD, over the block's 2% on both rails.
Release 1.1 (run rel9) has three rail stacks at each crossing of a full-width M9 strap instead of one, and sign-off's static analysis at the bench's workload (50.0 mW) reads 1.92% (13.5 mV) on VDD and 1.40% (9.8 mV) on VSS, within the block's 2% on both rails.
These figures hold for the bump sites above, and a coarser chip bump map raises them.
The chip's own path from its bumps to these feed points keeps the plan's 1% share; of the 3%, release 1.1 leaves it 1.08% (7.6 mV) on VDD and 1.60% (11.2 mV) on VSS.
Release 1.0 (run rel7) read 2.29% on VDD and 2.03% on VSS and leaves the chip only 0.71% (5.0 mV) and 0.97% (6.8 mV).

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - shift mode
   * - ``scan_en``
     - 1
     - high
   * - ``test_mode``
     - 1
     - high, holds every clock gate open
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs

Chains 0 to 14 hold the ``clk`` flip-flops and chain 15 the ``clk_axi`` flip-flops, so no chain mixes clocks and there is no lock-up latch.
Both clocks shift at 100 MHz.
Every scan flip-flop has only an inverted output, so each stage inverts and a chain of odd length delivers its data inverted at ``scan_out``.

.. list-table:: Chain lengths in runs route-b and rel7 (own scan shift check on the final netlist)
   :header-rows: 1

   * - chains
     - clock
     - flip-flops
     - out at ``scan_out``
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - ``clk``
     - 1,614
     - as shifted in
   * - 2, 4, 6, 8, 10, 12, 14
     - ``clk``
     - 1,615
     - inverted
   * - 15
     - ``clk_axi``
     - 90
     - as shifted in

A full load takes 1,615 shift cycles, 16.2 us at 100 MHz.
The chain order changes with every routed build, so the test program takes it from that build's netlist.
Only the func and shift modes are signed off, so a capture cycle at speed with ``test_mode`` high is not covered by our timing.

Rewriting a template or profile
-------------------------------

A packet reads its tunnel entry at its lookup, its profile at its plan stage, and its template at every header read, once per fragment.
A template, profile or tunnel entry that packets in flight still use must therefore not be rewritten directly.
Software drains it first with the DRAIN register.

1. Stop using the entry. Write the new values into a spare template or profile slot, and point every tunnel that used the old one at the spare with one write of ``TUNNEL[t].CONFIG`` each, which changes the template pointer and the profile index together. The write replaces the whole word, so it repeats the tunnel's MTU, VALID, FRAG_ENABLE and SET_DF.
2. Write DRAIN with any data. The write takes a snapshot of the packets whose start beats were accepted at least two ``clk`` cycles before the ``clk_axi`` cycle in which ``axil_awready`` is high.
3. Read DRAIN until it reads 0. Bit *s* stays set while a packet of subport *s* in the snapshot is unfinished, and a dropped packet counts as unfinished until its end beat has been taken. Every packet in the snapshot has then left or been dropped.
4. The old entry is now free and may be rewritten.

For example, to change template 17, which tunnel 5 uses with profile 2, software writes the new template into entry 18, writes ``TUNNEL[5].CONFIG`` with template pointer 18 and profile 2, writes DRAIN, and polls it until it reads 0.
After that template 17 can be reused.
``CTRL.ENABLE`` needs no drain, because it is read once per packet.

Views
-----

``make views`` builds the hand-off views from the flow's routed database into ``build/views/``, and ``make check-views`` reads the abstract and the Liberty models back in OpenROAD.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - GDS
     - ``sundew_enc.gds``
     - the routed block with its standard cells and macros
   * - LEF
     - ``sundew_enc.lef``
     - abstract with the size, the signal pins, ``VDD`` and ``VSS`` on M9, and obstructions on M1 to M8 over the whole block except the 25 M7 bands
   * - Liberty
     - ``sundew_enc_ss.lib``, ``sundew_enc_tt.lib``, ``sundew_enc_ff.lib``
     - one model per corner (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C), written in the func mode
   * - Verilog
     - ``sundew_enc.v``, ``sundew_enc_supply.v``
     - the gate-level netlist after scan stitching, and a copy with supply pins and physical cells for comparison with the layout
   * - SPEF
     - ``sundew_enc_ss.spef``, ``sundew_enc_tt.spef``, ``sundew_enc_ff.spef``
     - parasitics of the routed block, one extraction serving every corner because the kit has one set of extraction rules
   * - SDC
     - ``sundew_enc_func.sdc``, ``sundew_enc_shift.sdc``
     - the constraints of each mode as sign-off reads them, written out flat

The Liberty models are written without a driving cell on any input, so the chip's own drivers are not counted twice.
``write_timing_model`` sets the SDC's derates aside, so the models carry neither the 5% on-chip variation nor the 10% macro derate, and the chip must apply its own.
Each model keeps only the latest clock-to-output path of an output, so a hold check at the chip level against our outputs is optimistic by the spread of those paths.
Each model comes with the mean clock arrival at the registers for its corner (``sundew_enc_ss.arrival`` and so on), which is the reference of the port budgets above.
The memories have typical-only timing views, so timing through them is an estimate in every Liberty model.
The chip's global router must be guided through the M7 bands: with the abstract's obstructions on M6 and M8, OpenROAD's global router sent a test feed-through around the block rather than through a band, and kept it in the band only once given a straight M7 guide.
