cts-skew: port registers of clk brought to the block's mean arrival
===================================================================

Sign-off holds the clock arrival of every port register (a register that a data port reaches or that drives one) to 5% of the period, 50 ps, from the block's mean clock arrival, at every corner.
Runs route-f and route-g failed that item at SS on extracted wires, with 61.6 ps and 59.6 ps.
The tree stage now finds the port registers of clk, groups them by the net below their clock gate (or by their leaf where none is gated), and puts a chain of BUFx2 buffers at the root of every group whose earliest register is over 30 ps ahead of the mean, until the group's mean is within 10 ps of the block's (``flow/post_cts.tcl``, before the clk_axi balance).

Both databases below are tree stages with the same inputs as route-g's.
"Before" is ``4_cts.odb`` of a full run at commit 7c4ff6b, whose log gives route-g's clk_axi balance (1.8 ps) and hold buffers (2,731), and "after" is the tree stage alone rerun on a copy of that run's placement with the new step (``make cts``; synthesis, floorplan and placement were up to date).
Figures are from OpenROAD sessions of our own with the kit's Liberty of one corner, the func SDC with the tree marked as built, propagated clocks and placement parasitics (clock wires on M5), unless the flow's log is named.
A register's arrival is taken midway between its early and late rise, as in ``scripts/check_clocks.tcl``.

Cause
-----

We find 1,132 port registers of clk, the count that sign-off reported, and 546 of them lie below the input register's clock gate ``u_input_reg/u_gate/u_icg`` (placed at 33.3, 114.8 um, at the west edge).
That subtree arrives 41.1 ps ahead of the mean at SS on estimated wires, and every other group lies within 31 ps of it::

    clk registers 24217, mean_clock_arrival clk 484.5 ps
    port registers 1132, over 50 ps 0, worst u_input_reg/in_data[235]$_DFF_P_ -48.9 ps (arrival 435.7 against mean 484.5)
    group u_input_reg/u_gate/u_icg     546 registers, mean  -41.1 ps,  -48.9 to  -14.6
    group u_output/u_gate/u_icg        512 registers, mean  -19.2 ps,  -25.6 to  -14.6
    group ungated                       52 registers, mean   +6.8 ps,   -3.7 to  +17.5

The clock path of ``in_data[235]`` has ten cells, against twelve for the register that the port budgets take as the mean (``g_queue[1].u_skid_queue/g_entry[3].beat[146]``, 518.3 ps).
Its branch has one delay buffer fewer above the gate (that register's path has ``delaybuf_40_clk``), and the gated subtree below the gate has three levels where that register's has four::

    1254.7 ^ clkbuf_leaf_5_clk/Y (BUFx12_ASAP7_75t_L)
    1291.6 ^ u_input_reg/u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    1323.6 ^ clkbuf_0_u_input_reg/gclk/Y (BUFx12_ASAP7_75t_L)
    1366.2 ^ clkbuf_2_0_0_u_input_reg/gclk/Y (BUFx12_ASAP7_75t_L)
    1405.2 ^ clkbuf_leaf_14_u_input_reg/gclk/Y (BUFx12_ASAP7_75t_L)
    1405.4 ^ u_input_reg/in_data[235]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The estimate is optimistic for this group.
On route-g's routed database, sign-off gave the same register 395.7 ps against a mean of 455.3 ps on extracted wires (59.6 ps ahead, 253 registers over), where the estimate on the tree stage gives 435.7 ps against 484.5 ps.
The mean moved 29 ps and the register 40 ps.
On the estimate no port register is over the bound, so the tree stage's own figures never showed the fault, and a group has to sit well inside the bound there, which is why the step acts at 30 ps.

Fix
---

The step in the tree stage reported::

    Port registers of clk: 1132 in 39 groups
    Port registers on u_input_reg/gclk: 546, mean +3.1 ps from the block's at the slow corner, 3 buffers at the root
    Port registers of clk at the slow corner: worst -30.1 ps from the mean (u_control/u_csr/hc_acc_wdata[5]$_DFF_P_)
    [WARNING FLW-0974] Port register u_control/u_csr/hc_acc_wdata[5]$_DFF_P_ is -30.1 ps from the mean clock arrival

The three buffers sit between the gate and the subtree at the gate's place, so the gate's own enable timing is unchanged.
The warning names a scan-chain head below the CSR copy gate, which was 29.0 ps ahead before the change.
The delayed subtree moved the block mean by 1.1 ps and took that register just past 30 ps, after the step had chosen its groups, so it was not delayed.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst port register at SS
     - -48.9 ps (``u_input_reg/in_data[235]``)
     - -30.1 ps (``u_control/u_csr/hc_acc_wdata[5]``)
   * - worst port register at FF
     - -29.1 ps (``u_input_reg/in_data[235]``)
     - +29.1 ps (``u_input_reg/in_data[115]``)
   * - input register group at SS, mean (range)
     - -41.1 ps (-48.9 to -14.6)
     - +3.5 ps (-4.3 to +30.0)
   * - input register group at FF, mean (range)
     - -20.1 ps (-29.1 to +3.2)
     - +5.8 ps (-3.2 to +29.1)
   * - clk mean at SS and FF
     - 484.5 and 274.4 ps
     - 485.6 and 275.0 ps
   * - clk_axi after clk, flow log (at the balance)
     - +1.8 ps
     - +0.8 ps
   * - clk_axi after clk, ``scripts/check_clocks.tcl``
     - +19.5 ps (18 of 18 passed)
     - +18.4 ps (18 of 18 passed)
   * - setup and hold after repair, flow log
     - +20.0 ps and +5.0 ps
     - +20.0 ps and +5.0 ps
   * - hold buffers, flow log
     - 2,731
     - 2,968
   * - hold cells on the tm inputs
     - 446, on 445 of 547 inputs
     - 814, on 527 of 547 inputs
   * - hold from the tm inputs into ``u_input_reg`` at FF
     - +0.9 ps
     - +1.4 ps
   * - setup from ``u_input_reg/in_data`` into the skid queues at SS
     - +523.0 ps
     - +502.8 ps
   * - setup from any ``u_input_reg`` register at SS
     - +29.4 ps
     - +27.5 ps
   * - setup from the tm inputs at SS
     - +49.5 ps
     - +25.0 ps
   * - sign-off equivalence on the tree stage (``make equiv-cts``)
     - 6 of 6 (route-g)
     - 6 of 6
   * - time of ``flow/post_cts.tcl``
     - 1,069 s on 8 threads
     - 1,490 s on 3 threads

Later clocking of the input registers costs hold on the tm inputs at FF, where the port budgets' reference register is about 20 ps ahead of the mean.
Hold repair met it with 368 more delay cells on those inputs, and 237 more hold buffers in all.
The paths that the later launch lengthens lost 2 to 20 ps and keep over 27 ps.
The worst setup path from the tm inputs (into the skid queues' ready flops) lost 24.5 ps in its data path, not its clock, and stays above the repair's 20 ps margin.

Not checked
-----------

No database with this change has been routed, extracted or judged by sign-off, so the clocks item itself has not been seen to pass.
On the estimate's bias above, the input group should land at about 15 ps ahead to 20 ps behind the mean on extracted wires, and the worst register is then one of the CSR copy head or the ``u_output`` group (mac_data), about 27 to 30 ps ahead on the estimate.
If those move by as much as the input group did, they reach about 40 ps.
The route stage's ECO balances clk_axi on extracted wires but not the port registers.
The other groups were not followed to the routed database, and the step has run on this one placement only.
