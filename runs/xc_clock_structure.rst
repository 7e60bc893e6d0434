Clock structure of the top
==========================

Run C1 measured ``div2`` at 529 to 593 ps against its limit of 420, and
``clk_sys`` at the top's registers at up to 586 ps against 350. We read the
slow-corner clock path to the latest ``div2`` register of the layout of run
S3 (flat, extracted, no derates):

.. code-block:: text

    5.1    5.1 ^ clk_sys (in)
   24.1   29.2 ^ clock_trunk_1/Y (BUFx16f_ASAP7_75t_L)
   44.5   73.8 ^ clock_trunk_2/Y (BUFx16f_ASAP7_75t_L)
   50.6  124.4 ^ clock_trunk_3/Y (BUFx16f_ASAP7_75t_L)
   80.2  205.2 v u_divider.div2_flop/QN (SDFHx1_ASAP7_75t_R)
   18.1  223.3 ^ _047930_/Y (INVx1_ASAP7_75t_R)
   44.2  267.4 ^ u_div2_mux.u_mux/Y (AO22x2_ASAP7_75t_R)
   29.1  296.6 ^ clock_mux_root/Y (BUFx16f_ASAP7_75t_L)
  ...five tree levels...
   16.0  586.4 ^ u_tsi.read_word_q[220]/CLK

So 124 ps went on the trunk from the west pin to the middle of the band,
143 ps on the RVT divider flop, inverter and mux, and 290 ps on the root
buffer and an LVT tree of five levels. The ``clk_sys`` registers of the top
were delayed on purpose to meet the ``div2`` registers, which put them at
586 ps too.

Fix
---

The structure stays as the plan draws it (the pin on the west edge, the
dividers in the middle of the band, where the longest way to a sink is
shortest), and each segment was made faster:

- The divider flop, its inverter and the mux take their strongest SLVT
  twins (``SDFHx4``, ``INVx3``, ``AO22x2``), and the shift leg's delay cell
  is chosen again to match them (``HB2xp67``, within 3 ps).
- The trunk has three SLVT ``BUFx24`` on 0.16 um M6 and M7 wires, the next
  width the kit allows above the minimum.
- Every tree, at both levels, is built from SLVT buffers with a sink slew
  aim of 70 ps at the slow corner. SLVT cells are read by the flow but
  barred everywhere outside the clock network.
- The top's ``clk_sys`` registers lead its ``div2`` registers by 80 ps
  instead of meeting them, which keeps them under 350 ps and within 100 ps
  of the partitions' ``clk_sys`` registers.

The clock-tree script of the top was split into one step a tree. We also
found that, with both corners loaded, this timer gives a divided clock the
same fast-corner arrivals as a session with the fast corner alone (the
arrivals at the divider, the mux and five registers agreed to 0.1 ps), so
the chains are trimmed at both corners on the arrivals as reported.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - ``div2`` at the top (ps)
     - ``div2`` in the partitions (ps)
     - ``clk_sys`` at the top (ps)
     - hold buffers, top / partition
   * - C1 (S3 layout)
     - RVT divider, LVT trees
     - 530 to 593
     - 574 to 590
     - up to 586
     - 14,592 / 1,544
   * - K1
     - SLVT divider and trees, wide trunk; clock-tree stage only, on the
       placement of S3
     - mean 435 on global routes
     -
     -
     -
   * - K2
     - K1 through GDS with the 40-context partition
     - 381 to 429
     - 419 to 444
     - 279 to 308
     - 11,444 / 1,360
   * - K3
     - forced strong roots in both levels' trees, hold repair left to the
       global-route stage
     - mean 471 on global routes
     - partition model 133 (K2: 116)
     -
     - 16,504 / 830
   * - K4
     - K2 with a TSI lead of 70 ps, hold repair from global routes on, and
       the ECO stage
     - 389 to 444
     - 426 to 446
     - 284 to 296
     - 4,260 / 1,112

Figures are the project's clock-tree report on the flow's own extraction
at the slow corner, except where marked. K1 to K4 ran on the work tree that
became commit 4f0155d, each with the settings named above. Hold buffers are
the cells named hold<N> in the final DEF. K3 was dropped:
a forced root buffer adds a level to each tree.

The ``div2`` limit is still missed by up to 26 ps, and it stays open. What
is left is the sum of the segments: about 100 ps of trunk, 80 of divider
path, 30 of mux root and 210 of tree from the middle of the band to the far
TSI channels, and for the partitions about 95 ps of chain to their pins and
120 ps of their own tree. The figures of the closing whole run are in its
record.
