Run H1: the top's hold cells and clock slew from G7 to G8
=========================================================

Release 1.2.1 (run G8) changed only ``orewa_port``, which gained 32 flops
for the 16-bit sequence-error count. The top's RTL and flow are those of
release 1.2 (run G7), yet the top came out with 3,816 hold cells against
2,661, and its worst register clock pin slew at TT rose from 35.0 to
54.6 ps (limit 60). H1 traces both on copies of G7's and G8's databases. We
counted the hold cells of each final layout by endpoint with
``scripts/hold_buffers.tcl`` on sign-off's FF parasitics, and repeated the
top's global-route stage, which placed almost all of the new cells (2,055
in G7, 3,206 in G8), on each release's clock-tree database with each
release's partition views, on 4 threads.

Cause
-----

Most of the rise, about 800 cells, comes from the partition's ``rx_clk``
tree. Sixteen of the new flops are on ``rx_clk`` (488 registers in G7, 504
in G8), and the tree below the rx clock mux grew from two buffer levels to
three (16 buffers to 21). At FF the clock now reaches
``u_rx_write.data_q[5]`` 8.2 ps later. The partition times its ``rx_*``
inputs against the mean ``rx_clk`` arrival with a minimum delay of 0, and
that mean moved less, so its own check of the path kept 10.9 ps of slack
(16.5 in G7) with the same two hold cells. The hold requirement that its
model gives at the pin grew instead, by 8.2 to 8.7 ps for ``rx_data[5]`` and by
9.5 ps on average over the 128 ``rx_data`` pins (27.7 to 37.2 ps, first
table entry, rising). At the top, ``rx_clk_<p>`` runs from its pin
straight to the partition pin with no tree to trim, so the top pads every
one of the 548 ingress paths by about 10 ps more. The hold cells on the
``rx_*`` pins went from 2,170 to 2,967, with the median hold time and
uncertainty of those paths up from 45.5 to 55.2 ps and the skew (3.7 and
4.0 ps) and unpadded data delay (13.0 ps) unchanged.

The partition's ``div2`` and ``clk_sys`` trees also gained a level (5 and
4), and the hold requirements of the north inputs rose as well, by 9 to
10 ps at FF on ``egr_data``. Those cost the top nothing, because the top
aims each partition's clock pins early by the model's insertion delay
(107.4 ps in G7, 111.8 ps in G8, at SS), and no hold cell sits on a path
into a ``ctl_*``, ``egr_*`` or ``cfg_*`` pin in either run.

The other 360 or so cells come from the top's own layout. Its netlist is
unchanged, but the partition's outline changed from 92.502 x 47.52 um to
92.286 x 48.06 um, which moved the top's placement, and the top's ``div2``
tree came out with four levels instead of five (mean register arrival 416.9
against 389.7 ps at SS in the clock-tree step). More hold cells went to the
ingress selector's registers behind ``ing_*``, to ``u_axi_slave`` behind the
AXI pins and to the scan inputs of the TSI wrappers. The TSI macro clock
chains start at the trunk end and can only be delayed, so with earlier
``div2`` registers the lead of ``I_0``'s macro clock over its registers at
FF fell from 60.5 to 27.3 ps, and the TSI macro inputs took 121 hold cells
against 10.

The slew comes from one leaf of the new ``div2`` tree. ``clkbuf_leaf_19``
(a BUFx24 at 50.7, 89.1 um) drives 13 write-data registers of ``E_0`` near
x = 50 um and 6 registers of ``u_ingress_select.data_q`` near x = 87 um, all
54 to 65 um north of it (104.5 um half-perimeter). Its 19 pins are the 19
worst of the top at TT. The next worst pin, on another leaf, reads 34.6 ps
on the flow's extraction, where G7's worst reads 34.1, so the rest of the
tree is as good as G7's.

Lines from the reports
----------------------

Partition FF model, hold of ``rx_data[5]`` against ``rx_clk``, first row of
the rising table (``orewa_port_FF.lib``):

.. code-block:: text

   G7  values("26.76,25.62,24.5,22.74,20.55,17.74,14.67,11.89",\
   G8  values("34.94,33.81,32.68,30.91,28.71,25.91,22.86,20.12",\

Partition at FF on its own extraction, capture clock of the
``rx_data[5]`` hold path:

.. code-block:: text

   G7  27.50   69.76 ^ clkbuf_leaf_0__03643_/Y (BUFx8_ASAP7_75t_SL)
        0.57   70.33 ^ u_rx_write.data_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   G8  16.09   56.02 ^ clkbuf_2_0__f__03675_/Y (BUFx12f_ASAP7_75t_SL)
       20.86   76.88 ^ clkbuf_leaf_0__03675_/Y (BUFx8_ASAP7_75t_SL)
        1.69   78.57 ^ u_rx_write.data_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The top's clock-tree step (``7_cts.log``), G7 then G8:

.. code-block:: text

   cts: lead of u_switch.g_ingress\[0\].u_tsi.u_ram.u_macro/clk over its channel registers,
        slow fast shift_slow shift_fast: 82.4 60.5 82.4 60.5
   cts: lead of u_switch.g_ingress\[0\].u_tsi.u_ram.u_macro/clk over its channel registers,
        slow fast shift_slow shift_fast: 35.3 27.3 35.3 27.3

Sign-off's clock check of the top:

.. code-block:: text

   G7  slew/func/TT  35.017 ps (at most 60), u_switch.u_bridge.data_q[205]$_DFF_P_/CLK
   G8  slew/func/TT  54.604 ps (at most 60), u_switch.u_ingress_select.data_q[199]$_DFF_P_/CLK

Figures
-------

.. list-table:: Hold cells of the top by endpoint, final layouts (``scripts/hold_buffers.tcl``, FF, both modes)
   :header-rows: 1

   * - endpoints
     - G7
     - G8
   * - partition ``rx_*`` pins (4 x 137)
     - 2,170
     - 2,967
   * - TSI wrapper registers, scan inputs
     - 224
     - 360
   * - TSI macro inputs (``wd_in``, ``addr_in``)
     - 10
     - 121
   * - ``u_axi_slave`` registers
     - 14
     - 84
   * - ``u_ingress_select`` registers behind ``ing_*``
     - 128
     - 184
   * - all others
     - 115
     - 100
   * - total
     - 2,661
     - 3,816

.. list-table:: The top's global-route stage repeated on a copy of each clock-tree database, with each release's partition views
   :header-rows: 1

   * - tree database
     - partition views
     - hold cells placed by the stage
     - hold cells on ``rx_*`` after it
   * - G7
     - G7
     - 2,068
     - 1,783
   * - G7
     - G8
     - 2,911
     - 2,661
   * - G8
     - G7
     - 2,352
     - 1,785
   * - G8
     - G8
     - 3,229
     - 2,663

The first and last rows repeat the stage counts of the builds exactly. The
views alone add 843 and 877 cells, nearly all on ``rx_*``, and the top's own
database adds 284 and 318.

.. list-table:: G7 against G8
   :header-rows: 1

   * - figure
     - G7
     - G8
   * - partition ``rx_clk`` registers, buffer levels below the mux
     - 488, 2
     - 504, 3
   * - partition ``rx_clk`` registers at FF, min / mean / max (ps)
     - 63.8 / 66.9 / 72.1
     - 68.8 / 71.0 / 72.9
   * - ``rx_data`` hold in the FF model, mean of 128 pins (ps)
     - 27.7
     - 37.2
   * - partition ``div2`` tree, levels and sinks
     - 4, 1,940
     - 5, 1,956
   * - top ``div2`` tree levels, mean register arrival at SS (clock-tree step)
     - 5, 416.9 ps
     - 4, 389.7 ps
   * - lead of ``I_0``'s macro clock at FF (clock-tree step)
     - 60.5 ps
     - 27.3 ps
   * - worst clock pin slew at TT, sign-off / flow's extraction
     - 35.0 / 34.1 ps
     - 54.6 / 51.1 ps
   * - its leaf, sinks, half-perimeter
     - ``clkbuf_leaf_115`` (BUFx16f), 19, 83.2 um
     - ``clkbuf_leaf_19`` (BUFx24), 19, 104.5 um
   * - hold cells, partition each / top
     - 1,320 / 2,661
     - 1,139 / 3,816

The partitions placed 181 fewer hold cells each, only 24 of them on the
``rx_*`` ports (297 against 273), so the chip as a whole holds about 430
more than G7 rather than 1,155.

Not checked
-----------

No fix was tried. We did not separate whether the partition's new outline
or its new SS model moved the top's placement and tree, since that needs
the top rebuilt from its floorplan. On the same G8 tree database, ``I_0``'s
macro clock read 18 ps later at FF with G8's views than with G7's, and only
that pairing padded the TSI write inputs at global route. We did not find
out why. Sign-off was not run again. The TT slews marked as the flow's come
from its own extraction, and flat timing across both levels was not redone.
