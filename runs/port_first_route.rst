Partition: clock trees, routing and first sign-off timing
==========================================================

The placed partition was taken through clock trees, global and detailed
routing, fill and extraction (flow of commit c57a95c), and sign-off's
``slack`` and ``electrical`` checks were run on the result.

The first tree let repair resize the clock buffers, and the slew at the
register clock pins reached 220 ps with about 280 ps of insertion. The tree
cells are now locked once built. Hanging the two ring macros' clock pins on
the trunk slowed the whole tree, so each macro pin gets a buffer of its own
from its clock's root. The three synchronous trees are balanced to one
insertion delay by buffers at the root of the earliest; they ended at 152,
154 and 150 ps at the slow corner, within 4.6 ps of each other (R8).

The first sign-off timing run missed one hold check in ``shift`` at the
fast corner (``scan_in[7]`` into an ``rx_clk`` register's scan input, -11 ps),
because only ``func`` had been repaired. Shift is now timed and repaired
with func at the slow and fast corners. Moving the tree to LVT buffers then
left 1.3 ps of hold, and a hold repair on extracted wires after detailed
routing brought it back.

Detailed routing at first left 660 markers (width table and minimum area on
M3): the pin script drew the M3 pins 0.024 um wide, which the M3 width table
does not allow. The routing stage narrows them to 0.018 um before global
routing, and the route is then clean.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS ``clk_sys`` / ``div2`` / ``div4`` / ``rx_clk`` (ps)
     - worst hold (ps)
     - markers
     - cells
   * - placed (ideal clocks)
     - 262 / 250 / 236 / 447
     - 29.7
     -
     - 11,192
   * - clock trees
     - 252 / 178 / 142 / 421
     - 10.2
     -
     - 12,650
   * - routed, extracted
     - 252 / 170 / 178 / 420
     - 9.0
     - 0
     - 12,916
   * - sign-off ``slack`` (SS setup, FF hold)
     - 256 / 171 / 177 / 421
     - 9.8
     -
     -

The sign-off ``slack`` and ``electrical`` checks passed in both modes at
every corner. Hold repair added 1,631 buffers (12.6% of the cells). About
460 of the padded endpoints are input ports with a minimum input delay of
0, and most of the rest lie under the 24 ps hold margin between the
partition's clocks; a realistic minimum delay from the top would save
several hundred, which is left open. The ring macros' timing views are
typical only, so paths that touch them are estimates.

The RTL of this run is older than the read-side fixes of
``bench_first_runs.rst``. With the fixed RTL (commit 87b8204) the partition
synthesizes to 10,766 logic cells and 3,845 registers and routes clean with
+250 / +186 / +164 / +419 ps of setup and +8 ps of hold in the flow's own
report; its sign-off figures are in ``signoff_first_full.rst``.
