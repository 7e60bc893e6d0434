Runs E1 to E7 and G5: clock gates of release 1.2, first attempt
===============================================================

The gates of the plan's Bank and macro gates section were built in two
steps. Trial clock trees of the partition (E1 to E4, to global route on 4
threads) decided which register banks keep their multiplexers, and G5 is a
whole ``make signoff`` from a clean checkout of eed2ca0 with the macro gates
at both levels, the rx bank gates in the partition and hold repair on
missed ends only. E6 and E7 are layouts of the partition (E6) and of both
levels (E7) from later commits, without sign-off.

Partition trees
---------------

The partition builds ``clk_sys``, ``div2`` and ``div4`` to one insertion
delay, and its latest ``div2`` sinks had 22 ps left against the 420 ps limit
in G4. The table gives the latest ``div2`` register at the slow corner after
the clock-tree stage, from each run's own latency report (G4 on the same
report: 149.8 ps).

.. list-table::
   :header-rows: 1

   * - run
     - gates in the partition
     - mean after balancing (ps)
     - latest ``div2`` (ps)
     - cells at global route
   * - E1
     - 40 context, 4 mask, 2 error, 1 even-slot, 2 ring read, 2 rx
     - 141.0
     - 166.2 (a context)
     - 11,442
   * - E2
     - as E1 without the context gates
     - 146.0
     - 164.5 (the active mask)
     - 11,983
   * - E3
     - 2 ring read, 2 rx
     - 141.9
     - 158.2
     - 12,478
   * - E4
     - as E3, the ring gates held out of the tree and fed from the root
     - 165.8
     - 187.9
     - not counted
   * - E5
     - as E1, ring gates as in E4
     - 149.3
     - 174.7 (a context)
     - not counted

Every ``div2`` gate put its bank 15 to 25 ps behind the ungated ``div2``
sinks, and the tree builder balanced by moving the whole partition later,
so at G4's delivery from the top the latest ``div2`` sinks would reach 414
to 424 ps. The ``div2`` banks therefore keep their multiplexers, and with
them about 780 of the cells that E1 saved in each partition. Feeding the
ring gates from the root as G4 fed the macros (E4) made the trees later,
not earlier, which we did not trace. E3's configuration went into G5.

G5
--

.. list-table:: G5 against G4 (sign-off's figures where named, else the flow's)
   :header-rows: 1

   * - figure
     - G4
     - G5
   * - ``orewa_port`` sign-off
     - PASS (27)
     - FAIL: crossings (27 passed)
   * - ``orewa_xc`` sign-off
     - PASS (28)
     - FAIL: gatesim (23 of 24), levels
   * - power at TT on the workload, sign-off
     - 240.5 mW
     - 227.87 mW
   * - partition power at TT on the workload (sign-off)
     - 22.39 mW
     - 20.73 mW
   * - top's own SRAMs, Liberty part (sign-off's instances)
     - 28.79 mW
     - 22.77 mW
   * - top's own standard cells (sign-off's instances)
     - 22.17 mW
     - 22.19 mW
   * - placed cells, partition / top
     - 12,666 / 58,360
     - 12,479 / 56,159
   * - placed cells in all
     - 109,024
     - 106,075
   * - hold cells, partition / top
     - 1,295 / 4,920
     - 1,169 / 2,758
   * - TSI lead at FF, west pair (flow)
     - 40.6 and 53.5 ps
     - 36.0 and 36.4 ps

Sign-off's power at the top is 227.87 mW, 12.6 mW (5.3%) below G4. The
project's checks that ran passed (clock tree, clock pairs, SLVT share,
utilization, four-state reset with the 26 gates of G5, scan flush of both
levels, and the clock gate bench) but for flat timing. The clock tree check
gives ``div2`` at most 372.6 ps at the top's registers and 379.6 ps in the
partitions (G4 394.9 and 398.0, limit 420), ``clk_sys`` 313.7 to 338.0 ps at
the top (350), and a ``clk_sys`` skew across the hierarchy of 60.0 ps (100),
so G5's partitions have about 40 ps of ``div2`` room where G4's trees left
22; the ``div2`` bank gates of E1 may fit there and should be tried again.

Three failures remain, two from the rx bank gates and the scan chains and
one from the hold repair.

- Flat timing misses hold at FF by 4.7 ps on two top-level paths in both
  modes, the worst ``s_axi_wdata[29]`` to ``u_axi_slave.reg_wdata[29]/D``
  (sign-off's own worst hold at the top is +2.1 ps, at the partition +6.7
  ps). With hold repair on missed ends only at detailed route and ECO, such
  ends are left just over the flow's 5 ps, where G4's repair had padded
  them, and flat timing reads them worse. The repair on extracted wires
  needs a larger margin with ``-hold_missed_only``, which was not tried.

- The partition's crossing check failed on the held slot-0 count: with its
  source registers behind a gate, scan stitching put them where
  ``scan_out[7]`` takes ``u_rx_write.seq_error_count`` with no qualifier.
  The same gates made ``rx_clk`` inside the partition about 15 ps later,
  and the top then placed 2,445 hold cells on the partitions' ``rx_*``
  inputs (``make hold-buffers``) against 1,586 in G4, for 24 multiplexers
  saved. The rx gates were taken out again (commit 6e4299a), and the
  crossing check passes on the rebuilt partition (E7).
  Run G6 failed the same way without any rx gate (``release_1_2.rst``):
  the cause was the order of the crossing entries, not the gates, which
  this paragraph blamed.
- The top's gate-level runs of the bench's ``align`` test failed on the
  final netlist alone (the synthesis netlist passes): in the scan shift
  window ``s_axi_arready`` never rose. The bench holds ``test_mode`` and
  ``scan_en`` high for 64 ``clk_sys`` cycles with ``scan_in`` at 0 and
  expects the AXI4-Lite outputs to move. ``s_axi_arready`` is
  ``arready_q`` and ``core_ready``, and ``core_ready`` needs
  ``u_axi_slave.settle[2]``. In G5 the stitching by location put
  ``settle[2]`` at the head of chain 4, where it takes ``scan_in`` and holds
  0 through the whole window (in G4 it stood at position 126 of chain 7 and
  passed other contents by). Not fixed here: the chain order must keep
  ``settle[2]`` off a chain's head, or at a place where the shifted
  contents raise it within 64 cycles.

The macro gates pass the bench in the project's simulator with every
assertion live (12 runs), and sign-off's bench, mutants, coverage, timing,
power, drc and the other groups passed at both levels; the top's levels
check failed only because the partition's report did. The clock gates cut the
top's SRAM power by 6.0 mW and the four partitions' power by 6.6 mW, as the
baseline predicted for their SRAMs (6.0 and 7.0). The west TSI pair's
lead at FF fell to 36 ps, so review row R32 stays open.

E7
--

E7 builds both levels from the design of 6e4299a (the rx gates gone), to
the final stage on 4 threads. The partition holds 12,679
placed cells (1,374 hold cells, 1,261 of them placed after the clock tree),
the top 55,555 (2,154 hold cells), 106,271 in all, and the flow's timing
is met at both levels. The partition's crossing check passes.

Short excerpts of G5's sign-off are in ``excerpts/signoff_G5.txt``. Not
run: sign-off of E7. Targets of release 1.2 after this first attempt:
power 227.87 mW against at most 216, placed cells about 106,100 against at
most 104,000; both stay open.
