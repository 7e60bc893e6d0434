Orewa-XC integration notes
==========================

``orewa_xc`` is the time-slot cross-connect of one 400G group. It is a
490.0 x 190.08 um block with four copies of the port partition
``orewa_port`` along its south edge, and the chip places it once per group.
These notes give what the chip team needs to place, connect and time it.
The ports and registers are specified in "Orewa-XC interface", and the
design in "Orewa-XC plan".

Views
-----

``make handoff`` collects the views of both levels in
``build/handoff/orewa_xc`` and ``build/handoff/orewa_port``. It needs the
routed layout of each level and a whole sign-off run on it, and it refuses
parasitics from a sign-off run on another layout.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - make target
     - run
     - source
   * - GDS
     - ``LEVEL.gds``
     - ``port-gds``, ``xc-gds``
     - W3 (commit 1f06171)
     - the routed DEF with the kit's cell layouts, and at the top the
       partition's own GDS
   * - abstract LEF
     - ``LEVEL.lef``
     - ``port-views``, ``xc-own-views``
     - W3 (commit 1f06171)
     - the final database
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``port-views``, ``xc-own-views``
     - W3 (commit 1f06171)
     - the final database in ``func``, one corner in each session
   * - netlist
     - ``LEVEL.v``
     - ``port-final``, ``xc-final``
     - W3 (commit 1f06171)
     - the final stage, without fill and tap cells
   * - SPEF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - ``signoff``
     - W3 (commit 1f06171)
     - sign-off's own extraction
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``handoff``
     - W3 (commit 1f06171)
     - the constraints of each mode, resolved on the final layout

The kit has no layout for the ``fakeram7_256x256``, ``fakeram7_128x64`` and
``fakeregfile_128x64`` macros, so they stand in the GDS as empty cells, and
every figure that rests on their typical-only views is an estimate.

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same parasitics. They come from sign-off's extraction, which also
timed the sign-off runs. The Liberty models were characterized on the
flow's own extraction from its final stage, which since commit 97f1a0a
counts the resistance of the vias as sign-off's extraction does.

The Liberty models are written for ``func``, each in a session with only
its own corner loaded, because a model written with several corners loaded
takes the slow clock-to-output at every corner. ``make handoff`` checks that
the clock-to-output arcs get faster from SS to TT to FF. The constraints
behind the models have no ``set_driving_cell``, because the model would
otherwise count the port driver into every arc. The models leave out
exceptions given with ``-through`` or ``-to``, so they may be tighter than
the block.

The top's abstract blocks M1 to M7 over the whole die and keeps its pins
and the M7 supply straps. Below M6 it leaves the keep-out open for the
chip's own cells. The partition's abstract leaves M6 open between its
supply straps, because the top runs its east-west buses there.

Release 1.4
~~~~~~~~~~~

Release 1.4 has the protection commands ``PROTECT_CMD`` (0x0028) and
``PROTECT_ACTIVE`` (0x002C) of release 1.3 and the context sweep of the
partitions' read side. Both levels are laid out again, so every view of
both levels is new, and ``make handoff`` writes them as for any release.
The top keeps its outline, pins and ports. The partition is 0.86 um wider
than release 1.3's, and the top's placement, trees and routes are new, so
the chip's timing is run again with the new views and scan patterns are
generated again (the top has 12 registers more, each partition 9).

Clocks and pulses
-----------------

The chip drives ``clk_sys`` from its PLL, at 1.125 GHz in ``func`` and at
200 MHz in ``shift``. The block divides ``div2`` and ``div4`` from it
itself, and the fabric and the mappers run on the same phase, which the
chip's ``div_align_pulse`` sets. Each ``rx_clk_<p>`` comes from the framer
of port p and is asynchronous to everything else.

.. list-table::
   :header-rows: 1

   * - pin
     - edge and layer
     - source
     - period
   * - ``clk_sys``
     - west, M6, y = 75.92 um
     - chip PLL
     - 888.9 ps in ``func``, 5.0 ns in ``shift``
   * - ``rx_clk_<p>``
     - south, under partition p
     - framer of port p
     - 1221.3 ps (818.7 MHz + 100 ppm)

Both pulses are sampled at a rising edge of ``clk_sys``, and only their
rising edge counts. The phase that each pulse sets is given in
"Orewa-XC interface", Pulse timing.

.. list-table::
   :header-rows: 1

   * - pulse
     - width
     - arrival after the ``clk_sys`` edge
     - effect
   * - ``mframe_pulse``
     - at least one ``clk_sys`` cycle
     - 0 to 355 ps
     - the chip slot counter holds 0 at the next ``div4`` edge (2 to 5
       ``clk_sys`` edges later)
   * - ``div_align_pulse``
     - at least one ``clk_sys`` cycle, low in the cycle before
     - 0 to 355 ps
     - the aligned ``div4`` rising edge falls on the fourth ``clk_sys``
       edge after the sampling edge

Insertion delay is the arrival of the rising edge from the ``clk_sys`` pin
(for ``rx_clk`` from its own pin), at SS in ``func`` with sign-off's
parasitics and without OCV, as the project's clock tree check reads it in
the closing whole run W3 (``make checks-clock-tree``). At a partition pin
the figure is the earliest arrival at the cells behind that pin.

.. list-table::
   :header-rows: 1

   * - clock
     - at the partition pins
     - top sinks
     - partition sinks, flat
     - partition alone, from its pins
     - limit
   * - ``clk_sys``
     - 313 to 336 ps
     - 314 to 324 ps
     - 409 to 437 ps
     - 132 to 136 ps
     - 350 ps top, 600 ps partition
   * - ``div2``
     - 313 to 343 ps
     - 384 to 433 ps
     - 418 to 460 ps
     - 124 to 134 ps
     - 420 ps
   * - ``div4``
     - 313 to 336 ps
     - 412 ps
     - 416 to 446 ps
     - 121 to 125 ps
     - 715 ps
   * - ``rx_clk_<p>``
     - not read in W3
     - none
     - 122 to 128 ps
     - 133 to 138 ps
     - 350 ps

The ``div2`` limit is not met, nor the 100 ps ``clk_sys`` skew across the
hierarchy (122.8 ps); both stand in the pending list with their causes.
The ``clk_sys`` trunk from the west pin to the band and the divider with
its mux take about 300 ps before the ``div2`` tree starts. The three clock
pins of each partition arrive within 7.6, 0.2, 4.0 and 3.9 ps of each
other (limit 10), which the partition's inter-clock hold margin counts on.

Ports and budgets
-----------------

Every budget counts from the mean arrival of its clock at the registers
behind the ports, so a tree's insertion delay neither helps nor hurts it.
Every minimum delay is 0, which sign-off requires against the mean clock
arrival.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with
5 fF.

.. list-table::
   :header-rows: 1

   * - ports of ``orewa_xc``
     - edge and layers
     - clock
     - ``func``
     - ``shift``
   * - ``rx_data_<p>``, ``rx_slot_<p>``, ``rx_frame_<p>``, ``rx_fail_<p>``
     - south, under partition p, M3 and M5
     - ``rx_clk_<p>``
     - input 540 ps
     - input 540 ps
   * - ``tx_data_<p>``, ``tx_pair_<p>``, ``tx_valid_<p>``
     - south, under partition p, M3 and M5
     - ``div4``
     - output 1600 ps
     - output 1600 ps
   * - ``s_axi_*``
     - west, M4 and M6
     - ``div2``
     - input and output 970 ps
     - input and output 970 ps
   * - ``mframe_pulse``, ``div_align_pulse``
     - west, M4 and M6
     - ``clk_sys``
     - input 355 ps
     - input 355 ps
   * - ``scan_in``, ``scan_out``
     - west, M4 and M6
     - ``clk_sys``
     - input and output 200 ps
     - input and output 2000 ps
   * - ``sys_rst_n``, ``s_axi_aresetn``, ``rx_rst_n_<p>``
     - west, and south for ``rx_rst_n_<p>``
     - none
     - assertion within 888.9 ps of every synchronizer, no hold check
     - as ``func``
   * - ``test_mode``, ``scan_en``
     - west
     - none
     - held at 0
     - held at 1

.. list-table::
   :header-rows: 1

   * - ports of ``orewa_port``
     - edge and layers
     - clock
     - ``func``
     - ``shift``
   * - ``rx_data``, ``rx_slot``, ``rx_frame``, ``rx_fail``
     - south, west part, M3 and M5
     - ``rx_clk``
     - input 540 ps
     - input 2500 ps
   * - ``tx_data``, ``tx_pair``, ``tx_valid``
     - south, east part, M3 and M5
     - ``div4``
     - output 1600 ps
     - output 2500 ps
   * - ``ctl_slot``, ``ctl_commit``, ``egr_*``, ``cfg_valid``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - north, M5
     - ``div2``
     - input 888.9 ps
     - input 2500 ps
   * - ``ing_*``, ``cfg_ack``, ``cfg_rdata``
     - north, M5
     - ``div2``
     - output 888.9 ps
     - output 2500 ps
   * - ``scan_in``, ``scan_out``
     - north, M5
     - ``clk_sys``
     - input and output 444.5 ps
     - input and output 2500 ps

The top's budgets are the chip's. The 540 ps at the ``rx_*`` pins is the
framer's output time and the wire to the block, the 1600 ps at the
``tx_*`` pins the wire to the mappers and their setup, and the 970 ps at
``s_axi_*`` the long way to the fabric. The 355 ps on the pulses is the
time of the chip's pulse registers and their wire. The 200 ps on the scan
pins in ``func`` only keeps the wire from the west edge to the far
partition short, since the chains stand still there. The partition's north
ports keep half of their clock's period inside the partition and leave the
other half to the top.

In the constraints of the repository the mean arrival is found by
sign-off's helper, which the hand-off SDC does not need. ``make handoff``
reads each mode's constraints on the final layout with sign-off's SS
parasitics, where the budgets bind, and writes them out. Each budget then
names as its ``-reference_pin`` the clock pin of the register whose arrival
stood nearest the mean arrival of that clock's registers. The ``rx_*``
budgets of the top name none, because every ``rx_clk`` register stands
inside a partition, so they count from the edge at the ``rx_clk_<p>`` pin.
A fresh session then reads the written file alone. It must time the layout
exactly as the constraints did at SS, and at FF within 30 ps, because there
the constraints would pick their own reference registers. On the layout of
run W3 the slack figures moved by at most 0.8 ps (``func``) and 8.4 ps
(``shift``) at FF in the partition and 4.3 ps in both modes at the top,
and by 0.000 ps at SS. The hand-off SDC names the
leaf pins of the hand-off netlist, so it serves only with the netlist and
SPEF of the same run.

Resets
------

Every reset is active low, asserted asynchronously and released through
synchronizers in the block, and the clocks that it clears must run while
it is asserted. At power-up the chip sends one ``div_align_pulse`` while
``sys_rst_n`` is asserted, and then releases ``sys_rst_n``. Software then
waits until ``COMMIT`` bit 2 is clear before it writes the map, the
override table and the service masks. The AXI4-Lite port takes no transfer
until 7 to 11 ``div2`` cycles (12.4 to 19.6 ns) after the release.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``sys_rst_n``
     - 8 ``div2`` cycles (14.3 ns)
     - the state on ``clk_sys``, ``div2`` and ``div4`` but the dividers,
       the datapath registers and the map's staging register, and the
       write count and framing of every port
   * - ``rx_rst_n_<p>``
     - 4 ``rx_clk`` cycles (4.9 ns)
     - the writes and framing of port p
   * - ``s_axi_aresetn``
     - 4 ``div2`` cycles (7.2 ns)
     - the AXI4-Lite handshake and response state

A core reset never moves the dividers, and an AXI4-Lite transfer that was
accepted before it completes with SLVERR. ``rx_clk_<p>`` must run at all
times, reset or not, because the write count and framing of each port are
cleared on it, and a stopped clock is not seen as a failure.
"Orewa-XC interface", Reset behaviour at the ports, gives the rest.

Test
----

Scan shift runs with ``test_mode`` and ``scan_en`` both at 1 and
``clk_sys`` at 200 MHz, and every flop then shifts on ``clk_sys``. In
``func`` both pins are held at 0. There is no capture mode.

.. list-table::
   :header-rows: 1

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - length
   * - 24 chains of the top's own flops
     - 0 to 23
     - at most 600 flops
   * - chain c of partition p (8 in each)
     - 24 + 8p + c
     - at most 600 flops

The ``SDFH`` scan flops have only an inverted output, so a bit arrives
inverted once for every flop that it passed. The stitching step writes the
order of every chain (chain, position, instance, clock) beside each level's
layout as ``scan_chains.tsv``.

Power and floorplan
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - power at TT (workload)
     - static IR drop
     - share of the 3% limit
   * - ``orewa_port``, each
     - 22.4 mW (run W3)
     - 0.44% (run W3)
     - 1%
   * - ``orewa_xc`` with its partitions
     - 240.3 mW (run W3)
     - 1.86% (run W3)
     - 2%

The power figures rest on the typical-only macro views and are estimates.
The drops of the two levels add, so a partition cell sees 2.30% in all.
The top's supply pins are M7 straps 0.544 um wide at a 10.8 um pitch over
the whole die, which the chip's grid meets from above.

The keep-out is the 60 x 60 um square at the north-east corner (x = 430.0
to 490.0 um, y = 130.08 to 190.08 um). It covers the chip's fuse bank and
process monitor and holds no cells of the block and no routing or grid
below M6, which the project's keep-out check reads on the final layout. The top routes signals on M2 to M7 and the partitions on M2 to
M5, with M1 for cell pins only. The north and east edges carry no pins.

Timing across the hierarchy
---------------------------

Each level's sign-off times the top with the partition's Liberty, so the
paths inside a partition as the top clocks it are timed only flat. The
project's six-pair report (``make checks-pairs``) gives the worst setup
and hold of each directed pair among ``clk_sys``, ``div2`` and ``div4``,
per mode and corner, flat across the hierarchy.
