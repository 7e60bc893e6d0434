Orewa-XC integration notes
==========================

These notes are for the chip team that places ``orewa_xc`` in the OTN
switch chip. The ports and registers are specified in "Orewa-XC
interface", and the design in "Orewa-XC plan".

Clocks and pulses
-----------------

The chip delivers ``clk_sys`` at 1.125 GHz on the west edge. The block
divides ``div2`` (562.5 MHz) and ``div4`` (281.25 MHz) from it itself, and
the fabric and the mappers must run on the same phase, which the chip's
``div_align_pulse`` sets. Send one ``div_align_pulse`` before the first
release of ``sys_rst_n``; until then the divided clocks have no defined
phase. A later pulse that finds the dividers aligned changes nothing, and
one that moves them only lengthens a ``div4`` cycle, never shortens one.
``mframe_pulse`` phases the chip slot counter. Both pulses are ``clk_sys``
inputs with a 355 ps budget and must be at least one ``clk_sys`` cycle wide.

Each framer clock ``rx_clk_<p>`` is asynchronous to everything and enters
on the south edge under its partition. In scan shift (``test_mode`` = 1,
``scan_en`` = 1) every flop runs on ``clk_sys`` at 200 MHz: the divider
muxes pass ``clk_sys`` and each partition's rx clock mux passes its
``clk_sys`` pin.

Resets
------

``sys_rst_n``, ``s_axi_aresetn`` and ``rx_rst_n_<p>`` are active low,
asserted asynchronously and released through synchronizers in the block.
The core reset needs at least 8 ``div2`` cycles with every clock running,
``rx_rst_n_<p>`` at least 4 ``rx_clk`` cycles and ``s_axi_aresetn`` at least 4
``div2`` cycles. A core reset alone never moves the dividers and never cuts
an AXI4-Lite transfer short: an accepted transfer completes with SLVERR.

Floorplan and pins
------------------

The top is 490.0 x 190.1 um. The four partitions stand along the south
edge, and each port's ``rx_*`` and ``tx_*`` pins lie on the south edge
directly under its partition, on M3 and M5. AXI4-Lite, ``clk_sys``, the
resets, the pulses and the test pins are on the west edge. The 60 x 60 um
keep-out at the north-east corner (the fuse bank and process monitor) has
no cells and no routing or grid below M6. Signals use M1 to M7; the grid's
M7 straps cover the die for the chip's grid to meet.

Views
-----

``make signoff`` leaves the hand-off views in ``build/orewa_xc`` and
``build/orewa_port``: GDS (the fakeram and fakeregfile macros have no
layout and are empty cells), netlists and SPEF of both levels, the
partition's LEF abstract and Liberty for each corner, and the SDC of each
mode in ``constraints/``. The top's own abstract and timing views are not
yet written.
The SDC sources ``/opt/signoff/sdc.tcl`` for its port budgets, which count
from the mean clock arrival at the port registers.

Test
----

Scan uses ``scan_in`` and ``scan_out`` bits 0 to 23 for the top's own
chains and bits 24 + 8p + c for chain c of partition p, each of at most 600
flops. SDFH flops have only an inverted output, so a chain inverts its data
an odd or even number of times; the stitching report gives each chain's
length and inversion.
