Via resistance, leaf buffers and the clk_sys lead (runs V1 and V2)
=================================================================

Run W1 left three sign-off misses at the top and one at the partition:
hold at FF on one top input into a partition scan pin (-3.0 ps), register
clock pin slew at TT (71.7 ps on 501 pins against 60), and the partition's
``rx_rst_n`` port buffer. The flow's own extraction had read the hold path
as met. Runs V1 and V2 are flow runs in the working build, judged by the
flow's final extraction and the project's checks read on the flow's SPEF
(not by sign-off), to find the causes before the next whole run.

Extraction without vias
-----------------------

The technology LEF gives the cut layers no resistance, so the flow's
extraction read every via as 0 ohm, while sign-off sets each cut layer's
resistance before it extracts. The kit's RC file gives the same figures
for the estimates (``set_layer_rc -via``). The flow now puts them on the
technology's cut layers in every session (``set_cut_resistances`` in
``flow/common/open.tcl``). On the partition the ECO then read -6.6 ps of
hold before its repair and +7.3 ps after, and a partition sign-off run on
that layout passed every check but the pending row of the port buffer,
which it reported as clear (the row was removed). At the top the ECO read
-101.6 ps before repair and +9.4 ps after (V1).

Leaf buffers outside the TSI channels
-------------------------------------

The worst clock pins of W1 hung on ``div2`` leaf buffers whose own outputs
switched in 26 ps. Read on W1's sign-off parasitics, the leaf net
``clknet_leaf_32`` ran from its buffer at y = 176 um to 50 registers at
y = 118 to 122 um: the registers beside each TSI macro form a group held
inside that macro's channel, the tree builder had put the leaf buffer on
the nearest free site outside it, and every later legalization moved a
buffer placed inside back out. Aiming the tree at 55 ps at SS in place of
70 did not help (the worst pins read 82 ps at SS in the first trial),
because the slew is in the wire, which the kit's one set of wire values
makes nearly equal at every corner (W1: 74.2 ps at SS, 71.7 at TT).

The top's tree step now moves each leaf buffer that lies more than 10 um
from the middle of its sinks onto the nearest free site there, holds it
while the legalizer makes room, and adds it to the channel's group
(``hold_clock_cells`` in ``flow/xc/cts_common.tcl``). It moved 82 leaf
buffers by 30.3 um on average; none was more than 10 um from its sinks at
the end of the step, and the routed tree read no register clock slew over
the 55 ps aim at SS.

.. list-table::
   :header-rows: 1

   * - figure (top)
     - W1 (sign-off)
     - V1 (flow extraction)
   * - worst register clock slew at TT
     - 71.7 ps, 501 pins over 60
     - 32.8 ps
   * - ``div2`` at the top's registers
     - 397 to 449 ps
     - 370 to 413 ps
   * - ``clk_sys`` at the top's registers
     - 339 to 375 ps
     - 293 to 309 ps
   * - ``div2`` at the partitions' registers
     - 433 to 458 ps
     - 406 to 444 ps
   * - ``clk_sys`` skew across the hierarchy
     - 106 ps
     - 127 ps
   * - flat timing, six clock pairs
     - 548 shift holds fail; pairs met
     - pass; pairs met

The shift-mode flat holds cleared with the top's shift ingress budgets
counted from ``clk_sys`` (``constraints/orewa_xc_shift.sdc``).

The clk_sys lead (V2)
---------------------

With the top's ``clk_sys`` registers now at 293 to 309 ps and the
partitions' at up to 420 ps, the lead of 80 ps over ``div2`` came out as
89 ps once extracted. Run V2 set it to 50 ps, which should have put the
registers near 325 to 340 ps. Detailed routing then left one metal spacing
marker on M7 on the wide trunk net ``clock_trunk_315307`` beside the
dividers (at 244.83, 77.06 um), which the ECO's repair did not close and
two rounds of destroying and routing that net again reproduced. The final
stage stopped on it. The lead went back to 80 ps, and the nets under any
marker are now routed again after detailed routing and after the ECO
(``reroute_marked_nets`` in ``flow/common/route.tcl``), which does nothing
on a clean layout. The ``clk_sys`` skew across the hierarchy stays open.
