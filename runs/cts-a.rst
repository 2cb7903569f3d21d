cts-a: clock tree on place-5, global routing stopped by GRT-0229
================================================================

This run took the placed database of place-5 (RTL of commit 5c83745, before the last RTL pass) through the clock tree, with ``-balance_levels`` and a BUFx12 tree, and then into global routing, in a work folder of its own (``build/flow_a``).
It decided three things: the RTL changes of the clock-gate enables, the handling of the clock-trunk rule in global routing, and that nearly every scan link needs a hold buffer.

Clock tree
----------

The tree met its own targets.
clk_axi was balanced by 16 buffers at its root::

    Clock arrival at the slow corner: clk_axi -3.0 ps after clk, 16 buffers at its root
    Worst register clock-pin slew at the slow corner: 85.1 ps

``scripts/check_clocks.tcl`` on the result read a clk mean of 432.2 ps over 24,215 register clock pins with an 80.1 ps spread, and clk_axi 5.2 ps later with a 9.8 ps spread.
The SRAM clock leaves, hung on the parents of the registers that capture the read data, left the SRAMs 53 to 85 ps (header cache) and 26 to 28 ps (tunnel table) ahead of the mean of those registers.

Setup after the tree
--------------------

The post-tree repair stopped at -54.7 ps on 66 endpoints, with the clock-gate enable of the input register worst::

    final |  11 | 585 | 61 | 17 | 47 | +0.1% | -54.674 | -5984.1 | -1486.6 | 66 | u_input_reg/u_gate/u_icg/ENA

The gate's clock pin is about 240 ps ahead of the flops it feeds, and its enable came from ``tm_valid`` and ``tm_subport`` through the ready select.
Commit 0760e8e took every clock-gate enable off the ports (the input register now loads while any subport is ready) and registered the core reset in each unit, so that no gate enable starts at ``rst_n`` either.

Hold after the tree
-------------------

Hold repair found 23,057 violating endpoints at the fast corner, almost all on SI pins, inserted 9,141 buffers and stopped at -55.3 ps (-21.5 ns TNS) with the 15 ps flow margin::

    final |  0 | 9141 | 0 | +5.5% | -55.334 | -21543.621 | events[14]$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

SDFH has only QN, and a QN wired straight to the next SI is shorter than the 10 ps hold uncertainty plus the hold time at the fast corner, whatever the skew.
Wiring each chain again after the tree, from the latest clock arrival to the earliest in 10 ps bins, cut the raw hold TNS of the scan links only from -139.7 ns to about -120 ns on this database, so it was not adopted: the links need a delay element, and hold repair is left to provide it.

Global routing
--------------

Global routing stopped three times in its first extra iteration, always at the same gcell::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (68, 119) usage=65535 limit=3400

The gcell lies under an M9 strap near (38.8, 67.8) um, where the via stacks from the rails to M9 leave no M5 capacity.
Scratch runs of the global router on the same database show what changes the outcome:

.. list-table::
   :header-rows: 1

   * - variant
     - result
     - overflow (M5 / M6)
   * - as built (spacing rule on 691 clock nets), pin access first
     - GRT-0229
     - 
   * - width and spacing rule on the 353 clock nets over 40 um, pin access first
     - GRT-0229
     - 
   * - no clock rule, pin access first
     - GRT-0229
     - 
   * - no clock rule, no pin access
     - routed
     - 415 / 473
   * - width and spacing rule on 691 nets, no pin access
     - routed
     - 995 / 2,297
   * - no clock rule, M5 and M6 derated 0.05, M7 0, no pin access
     - routed
     - 193 / 85

The remaining overflow sat in eleven gcells with no capacity under the M9 straps.
The flow now clears every non-default rule before global routing, derates M5 and M6 by 0.05 and M7 by 0, and allows the overflow of one in those gcells (``flow/pre_global_route.tcl``).
The double-spacing rule on the clock trunks is therefore not applied; that stays open.
The run was stopped here, since the RTL of the next run had changed.

Not checked: detailed routing, hold after global routing, and whether GRT-0229 depends on the placement (the next run's database routed globally with the same settings and no overflow).
