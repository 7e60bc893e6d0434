Hold buffers
============

The layout of run S3 held 14,592 hold cells at the top (a fifth of its
cells) and 1,544 in each partition. ``make hold-buffers`` groups each
level's hold cells (named ``hold<N>`` by repair, and the flow's
``scan_delay_<N>``) by the worst hold path through them at the fast corner,
on extracted parasitics in both modes. On S3 it gave:

.. list-table::
   :header-rows: 1

   * - top group
     - cells
     - clock pair
     - short without them (ps)
   * - channel registers to the TSI write data inputs
     - 10,928
     - ``div2`` to ``clk_sys``
     - 11.7
   * - top ``rx_*`` ports to the partitions' ``rx_*`` pins
     - 1,835
     - ``rx_clk_<p>``
     - 30.4
   * - TSI address, chip enable and write enable
     - 354
     - ``div2`` to ``clk_sys``
     - about -5
   * - ingress select to the TSI write registers
     - 230
     - ``div2``
     -
   * - partition ``ing_*`` to the ingress select
     - 222
     - ``div2``
     - -38.8
   * - map read data
     - 191
     - ``div2``
     - -63.5

In the partition, 374 cells sat behind the ``rx_*`` ports, 360 in the
gearbox (``div2`` to ``div4``), 328 between the lane holds and ``ing_data``
(``clk_sys`` to ``div2``), 298 behind ``egr_*`` and 72 behind ``cfg_*``.

Causes and fixes
----------------

- The TSI macros led their channel registers by only 25 ps at the fast
  corner, which left every write input some 12 ps short of the macro's
  50 ps hold time. The plan sizes the lead at about 70 ps, and the
  clock-tree script now aims at 70. The clock-tree stage also repaired hold
  on estimates that read the macro clocks about 60 ps later against their
  registers than global routes and extraction do, which padded these
  inputs to a median 72 ps of slack. Hold is now repaired from global
  routes on.
- The north inputs of the partition had minimum input delays of 0. The
  top's registers change them 21 to 25 ps after the partition's reference
  edge at the earliest, and budgets of 15 ps (inputs) and 10 ps (outputs)
  took the partition's hold cells from 1,360 to 1,112 in run K4. Sign-off's
  sdc check wants every minimum delay at most 0 against the mean clock
  arrival, so the closing run failed on them, and they were taken back.
- The top's ``rx_*`` budgets count from an ideal ``rx_clk_<p>``, because no
  register of the top sits on it, while the partitions' ``rx`` registers sit
  behind their own tree. This group is unchanged.
- The inter-clock hold uncertainty of 24 ps inside the partition is kept,
  because flat timing still shows the top adding to it.

.. list-table::
   :header-rows: 1

   * - run
     - top
     - each partition
   * - S3 (commit e5ce0db)
     - 14,592
     - 1,544
   * - K2 (lead 25 ps, repair at the clock-tree stage)
     - 11,444
     - 1,360
   * - K4 (lead 70 ps, repair from global routes, north budgets)
     - 4,260
     - 1,112
   * - W1, the closing whole run
     - 3,931
     - 1,360

The counts in the last table are the ``hold<N>`` cells of each final DEF.
The groups of W1 were not counted.
