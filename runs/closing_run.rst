Closing whole run W1
====================

``make signoff`` ran once from a clean checkout with an empty build folder:
both levels from RTL to GDS, sign-off at each level with ``--record``, then
the project's checks. The layout comes from commit 2529df1; the bench, the
pending list and the docs were taken up to 65dd818 before sign-off started,
which no layout stage reads. Excerpts are in ``excerpts/*_W1.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - ``orewa_port``
     - ``orewa_xc``
   * - verdict
     - FAIL, 26 passed, failed electrical (port buffer of ``rx_rst_n``)
     - FAIL, 25 passed, failed slack (hold -3.0 ps, one endpoint), clocks
       (slew 71.7 ps at TT on 501 pins), levels (the partition's verdict)
   * - setup / hold slack
     - +168.8 / +7.8 ps
     - +172.6 / -3.0 ps
   * - die area
     - 4,587 um2 (goal 5,000)
     - 93,138 um2 (goal 93,200)
   * - placed cells, hold cells
     - 12,723, 1,360
     - 57,183, 3,931
   * - power
     - 22.3 mW
     - 240.3 mW (estimate: typical-only SRAM views)

The six clock pairs, flat across the hierarchy, show no negative slack in
either mode at either corner (``excerpts/clock_pairs_W1.txt``). Flat timing
fails on 548 shift-mode ingress holds. The clock-tree report gives
``div2`` at 397 to 458 ps against 420 and the top's ``clk_sys`` registers at
up to 375 ps against 350. SLVT is 0.7 to 0.8% of cells, utilization 54.5%
at the start and 60.8% placed, and the scan flush and the four-state reset
pass. Each open item is in ``signoff/pending``. The hand-off views were not
built from this run.
