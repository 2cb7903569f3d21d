views-rel7: hand-off views of the rel7 database
===============================================

``make NUM_CORES=12 signoff`` in the rel7 clone at commit 2b74019 built the views from rel7's final database (``make views``, its first step) at 06:03 UTC, and ``make check-views`` read them back at 07:46 UTC in the same clone.
The scripts are those described in `views-route-b <views-route-b.rst>`_; each Liberty model is written in an OpenROAD session of its own, with only that corner's libraries loaded.
This is the database that the sign-off record of rel7 judges (record ``rel7``).

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
   * - GDS
     - ``sundew_enc.gds``
   * - LEF abstract
     - ``sundew_enc.lef``
   * - Liberty, func mode, SS, TT and FF
     - ``sundew_enc_ss.lib``, ``sundew_enc_tt.lib``, ``sundew_enc_ff.lib``
   * - netlists
     - ``sundew_enc.v``, and ``sundew_enc_supply.v`` with supply pins
   * - SPEF (one set of extraction rules serves all corners)
     - ``sundew_enc.spef``, linked as ``sundew_enc_ss.spef``, ``_tt`` and ``_ff``
   * - SDC as sign-off reads it
     - ``sundew_enc_func.sdc``, ``sundew_enc_shift.sdc``

Read-back
---------

OpenROAD read the abstract and the three Liberty models, and every item passed::

    check_abstract.tcl          24 passed, 0 failed
    check_liberty.tcl (SS)      18 passed, 0 failed
    check_liberty.tcl (TT)      18 passed, 0 failed
    check_liberty.tcl (FF)      18 passed, 0 failed

The abstract is 298.080 x 200.340 um with all 1,228 ports as pins on their sides and layers (TM west, MAC east, the rest north), VDD as 26 and VSS as 25 M9 straps (route-i: 24 each; the edge straps add them), M1 to M6 and M8 obstructed over the whole block, and M7 obstructed on 66.45% of it with nothing over the 25 reserved bands.
A scratch chip around the abstract routed with 0 router violations, and a feed-through with its pins in a band crossed the block on M7 with 234.8 um of wire for 234.9 um straight, while one with its pins over the obstruction went round it (521.3 um).

.. list-table:: Liberty models against the port budgets
   :header-rows: 1

   * - corner
     - mean clock arrival clk / clk_axi
     - ``tm_`` inputs, setup slack against 450 ps
     - ``mac_`` outputs, setup slack against 400 ps
     - smallest hold slack of any group
   * - SS
     - 393.4 / 448.2 ps
     - 140.6 ps
     - 270.9 ps
     - 49.3 ps (``tm_`` inputs)
   * - TT
     - 294.9 / 324.2 ps
     - 259.2 ps
     - 352.9 ps
     - 40.0 ps (``tm_`` inputs)
   * - FF
     - 238.5 / 252.1 ps
     - 326.0 ps
     - 396.5 ps
     - 28.4 ps (``tm_`` inputs)

Every group met its budget at every corner.
Six ports have no arc in the functional mode: the four unread AXI address bits and the two constant response bits listed under ``[[allow]]`` in the sign-off configuration.

Not checked
-----------

The GDS, the netlists and the SPEF were not read back by another tool here, and the Liberty port timing was compared with the port budgets, not item by item with sign-off's port figures.
