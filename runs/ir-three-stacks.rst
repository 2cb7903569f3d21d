ir-three-stacks: three rail stacks at each strap crossing, judged on rel8's tree stage
=====================================================================================

With the block's share of the static drop at 2% again (14 mV at 0.70 V), release 1.0 misses on both rails: sign-off reads 16.0 mV on VDD and 14.2 mV on VSS on run rel7.
Records ir-stacks and ir-edge found the largest share at the worst pins in the single-cut stack at the strap, whose seven cuts are about 80 ohm and carried up to 80 uA, eight times the 10 uA of the plan's budget.
The rail between two straps came next, and the mesh and the path to the bump site after that.

Fix
---

``flow/rail_stacks.tcl`` now puts three stacks at each crossing of a rail with a full-width (1.6 um) M9 strap of its net, at the strap centre and 0.5 um either side, each on its own M3, M5 and M7 track.
The narrow edge straps and the east strap over the last band keep one stack, and the rail ends beside a strap keep theirs.
The grid step of run rel8 reports::

    Rail stacks: 41195 single-cut stacks from M2 to M9, 0 left out at crossings
    Rail stacks: 884 more at rail ends beside a strap, 306 rail ends left without one
    M8 mesh: 14959 strap pieces, 63257 V8 cuts
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Release 1.0's grid had 14,281 stacks, 5,331 mesh pieces and 70,789 V8 cuts.
The mesh opens around the other net's landings under each M9 strap, and there are now three columns of them, so the mesh straps fall into more pieces and lose about a tenth of their V8 cuts to the stacks' cut clearance.
Every piece still joins its neighbours past the landings, and both nets stay in one piece.

Judging on one placement
------------------------

Rel8's tree-stage database (``4_cts.odb``) was copied, its supply wires and pins were deleted, and the grid was built again with ``flow/pdn.tcl``, ``pdngen``, release 1.0's one-stack ``flow/rail_stacks.tcl`` (from commit f7b0245) and ``flow/m8_mesh.tcl``.
This gave release 1.0's counts exactly, and the same steps with the present script gave rel8's own counts on its floorplan.
``scripts/ir_cuts.tcl`` (``WORKLOAD_MW=49.8``, two threads, 3.5 min and 2.6 GB each) then read both grids under the same cells and the same currents::

    Load: cells 107.94 mW from OpenSTA, scaled by 0.0547 to 5.91 mW, clock cells 24.69 mW, macros 19.20 mW, 49.80 mW in all

.. list-table:: Worst static drop, own analysis on rel8's tree stage at 49.8 mW
   :header-rows: 1

   * - rail
     - one stack (release 1.0's grid)
     - three stacks (rel8's grid)
   * - VDD, cell pin
     - 17.56 mV (2.51%), ``clkload2290`` (38.61, 143.91)
     - 11.13 mV (1.59%), skid-queue clock buffer (38.66, 114.75)
   * - VSS, cell pin
     - 16.53 mV (2.36%), skid-queue clock buffer (43.20, 144.18)
     - 11.65 mV (1.66%), the same buffer
   * - VDD, macro pin
     - 10.95 mV, tunnel-table regfile 0
     - 10.06 mV, header-cache bank 1 column 3
   * - VSS, macro pin
     - 5.96 mV, tunnel-table regfile 0
     - 6.23 mV, tunnel-table regfile 2

The worst pins stay clock buffers of the skid queues, and both rails fall by 4.9 to 6.4 mV.

Not checked
-----------

This is our own analysis, which spreads the cells that drive no clock at one activity, and at route-i's worst VSS pin it read about half of sign-off's figure (record ir-edge), so it compares grids and does not give the margin to the limit.
Sign-off's ir check has not run on a rel8 database, and the cost of the extra stacks in detailed routing is not known until rel8's router has run.
