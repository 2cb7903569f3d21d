place-6: the frozen RTL placed
=============================

This run placed the RTL of commit 0760e8e, the last RTL pass: the template checksum picked behind the header register, a registered reset in every unit, clock-gate enables from flops only, and the dead registers removed.
``make final NUM_CORES=7`` ran synthesis, floorplan and placement in about 25 minutes.
Synthesis gave 106,510 cells (sign-off's size check), and the floorplan script sized the core at 293.76 x 196.02 um::

    Outline: cells 16328 um2 (flops as scan flops), macros 12359 um2, core 293.760 x 196.020 um, 49.8% utilised
    Placed: WNS -149.6 ps, TNS -11766.5 ps at the slow corner, clocks ideal

The checksum group of place-5 is gone.
The worst paths now run from the bank select of the header cache to its read-data register, through about 600 ps of wire buffers that fan the select out to the 512-bit bank mux::

    13   23.6  228.1  150.2  150.2 v u_header_cache/half_select[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    ...
    12   18.5   29.3  126.2  756.6 v u_header_cache/wire18844/Y (BUFx16f_ASAP7_75t_R)
                            1096.4   data arrival time
                            -149.6   slack (VIOLATED)

These paths end at registers that capture SRAM read data, and the SRAM clock leaves put the SRAMs 50 to 85 ps ahead of those registers after the tree (run cts-a).
With the tree built and the port budgets read again, the post-tree repair met setup (+0.12 ps at the slow corner with placement parasitics, run route-b), so no further RTL change was made for this group.

.. list-table::
   :header-rows: 1

   * - figure
     - place-5
     - place-6
   * - synthesized cells
     - 108,694
     - 106,510
   * - core (um)
     - 295.1 x 196.8
     - 293.8 x 196.0
   * - setup WNS, slow corner, ideal clocks (ps)
     - -162.1
     - -149.6
   * - setup TNS (ns)
     - -2.4
     - -11.8
   * - worst group
     - template checksum
     - header-cache bank select to read data

Hold and congestion at placement were not read for this run; they were read after the tree and after global routing (run route-b).
