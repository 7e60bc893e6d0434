Run K1: the top's hold cells at their cause
===========================================

Release 1.1 (run G4) ends with 4,920 hold cells at the top against 3,159 in
W3, and 4,806 of them were placed by the hold repair at global route. On the
extracted layout most of the padded ``div2`` paths keep far more than the
margin. K1 reads one of them three ways and reruns the top's global route,
routing and final stages from G4's clock-tree database (commit 97ece33's
flow, 8 threads).

Cause
-----

We read the path from ``u_port1/ing_data[56]`` to
``u_switch.u_ingress_select.data_q[312]/D`` (``div2`` to ``div2``, FF, func)
with both corners loaded at the global-route estimate as the flow does, with
the fast corner alone, and on G4's extraction.

.. list-table:: Path 1 at FF (ps); the extracted column holds G4's four hold cells (50.7 ps)
   :header-rows: 1

   * - term
     - global route, both corners
     - global route, FF alone
     - extracted
   * - launch: ``clk_sys`` trunk, partition 1's gate, pin
     - 184.2
     - 191.5
     - 153.0
   * - partition clock-to-output
     - 117.8
     - 117.8
     - 117.8
   * - capture: trunk, ``div2`` gate, tree
     - 295.5
     - 299.3
     - 248.6
   * - reconvergence pessimism
     - -13.2
     - -13.7
     - -9.6
   * - hold time and uncertainty
     - 15.8
     - 15.8
     - 15.7
   * - slack
     - +3.3
     - +7.4
     - +66.2 (+15.5 without the cells)

The trunk reads 25 to 30 ps slower at global route than extracted, but it is
common to launch and capture and the reconvergence credit takes it back.
The ``div2`` tree below the gate reads 17 ps later and the partition's chain
9 ps later, so the path is 8 ps worse at global route, and loading both
corners costs another 4 ps. Neither explains 4,806 cells: repairing at FF
alone still placed 4,367.

The count comes from the repair itself. By default it pads every end whose
slack lies within its reach, not only those under the margin. Before repair,
752 ``div2`` to ``div2`` ends that G4 padded read 21 under 0 ps, 114 between
0 and 10 ps and 566 above 10 ps (median about 24 ps), and the 566 were padded
by a median of 30 ps. With ``-hold_missed_only`` only the ends under the
10 ps margin get cells.

Result
------

.. list-table:: Hold cells at the top (``scripts/hold_buffers.tcl``)
   :header-rows: 1

   * - group
     - G4
     - K1
   * - placed by the repair at global route
     - 4,806
     - 1,711
   * - placed by the repair at detailed route
     - 66
     - 237
   * - final, all
     - 4,920
     - 1,996
   * - ``div2`` to ``div2``
     - 1,453
     - 349
   * - ``div2`` to ``clk_sys`` (TSI write data)
     - 971
     - 23
   * - ``div4`` to ``div4`` (``tx_*``)
     - 843
     - 0
   * - each ``rx_clk`` to itself
     - 1,586
     - 1,586

On the flow's own extraction of K1 at FF in both modes the worst hold is
+4.1 ps on ``div2`` (G4 +4.6, at the same ``u_axi_slave.reg_wdata[4]/D``),
+13.3 on ``clk_sys``, +13.6 on ``div4`` and +10.3 on the ``rx`` clocks. Setup
at SS is +175.4 ps (``clk_sys``), +206.0 (``div2``) and +210.8 (``div4``).
Routing left no marker, and the design area fell from 50,154 to 49,921 um2.
The flow's top now repairs hold at global route with ``-hold_missed_only``,
its margin of 10 ps unchanged.

The partition's repair at global route pads too: 151 cells for 477 ends that
met the margin, beside 17 for real misses. Run K2 builds the partition of
release 1.1 (commit ffd74ca's RTL) through its final stage with
``-hold_missed_only`` after the clock tree and at global route. The repair
after the clock tree then places 1,070 cells (G4 1,127) and the one at global
route 21 (G4 168), and the final partition holds 1,091 hold cells against
1,295. On the flow's extraction hold stays met at FF: ``div2`` +6.3 ps (G4
+7.6), ``div4`` +7.4 (+7.3), ``clk_sys`` +11.5 (+12.1), ``rx_clk`` +12.4
(+14.0), and setup is unchanged or better.

Not run on K1 or K2: sign-off and its own extraction (the hold figures above
are the flow's), and hold at SS in a session of its own.
