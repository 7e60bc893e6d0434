Runs
====

Each row is one run of the flow or of sign-off. Slack is the worst over
both modes at the slow corner (setup) and the fast corner (hold), in ps;
the placed rows use ideal clocks, the routed rows extracted parasitics.
Cells are placed cells without taps and fill; the synthesis rows give
logic cells without buffers and ties. Figures that touch the SRAM macros
rest on their typical-only views and are estimates. A record (.rst) stands
beside each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - P1
     - ``orewa_port``
     - 6c945a9
     - detailed placement
     - +236
     - 0
     - +30
     - 0
     -
     - 4,256 core
     - 9,485 synth, 11,192 placed
     - ``port_first_placement.rst``
   * - X1
     - ``orewa_xc``
     - cc85d43
     - global route
     - +124
     - 0
     - +26
     - 0
     -
     - 93,139 die
     - 41,207 synth, 51,629 placed
     - ``xc_first_placement.rst``
   * - P2
     - ``orewa_port``
     - c57a95c
     - GDS, sign-off slack
     - +131
     - 0
     - +9.8
     - 0
     - 0 router markers
     - 2,029 cells
     - 12,916
     - ``port_first_route.rst``
   * - B1
     - both (bench)
     - d6e12bb
     - RTL bench
     -
     -
     -
     -
     -
     -
     - 1 of 12 runs passed
     - ``bench_first_runs.rst``
   * - B2
     - both (bench)
     - 59ce5b5
     - sign-off bench
     -
     -
     -
     -
     -
     -
     - 12 of 12 runs passed, 104.7 Gb/s
     - ``bench_first_runs.rst``
   * - S1
     - ``orewa_port``
     - 59ce5b5
     - whole sign-off
     - +151
     - 0
     - +6.7
     - 0
     - GDS stale
     - 4,981 die
     - 10,776 synth
     - ``signoff_first_full.rst``
   * - S2
     - ``orewa_port``
     - 061b3cb
     - whole sign-off; DRC and LVS again at 94c4b87
     - +135
     - 0
     - +8.4
     - 0
     - 0
     - 4,986 die
     - 14,190
     - ``signoff_first_full.rst``
   * - S4
     - ``orewa_port``
     - 00429c8
     - whole sign-off with --record: SIGNOFF PASS
     - +135
     - 0
     - +8.4
     - 0
     - 0
     - 4,986 die
     - 14,190
     - ``signoff_first_full.rst``
   * - S3
     - ``orewa_xc``
     - e5ce0db
     - whole sign-off
     - +58
     - 0
     - +0.4
     - 0
     - 0
     - 93,138 die
     - 68,153
     - ``signoff_top_full.rst``
   * - S3b
     - ``orewa_xc``
     - 524e548
     - structure and crossings only, on the layout of S3
     -
     -
     -
     -
     -
     -
     -
     - ``signoff_top_full.rst``
   * - C1
     - both (own checks)
     - 524e548
     - clock trees, pairs, flat timing, SLVT, utilization, four-state, scan
     - -291 (flat, scan paths)
     -
     - -9.8 (flat)
     -
     -
     -
     -
     - ``signoff_top_full.rst``
   * - G1
     - ``orewa_xc``
     - e5ce0db
     - congestion map of the global routes of S3
     -
     -
     -
     - 3,352 gcells above the adjusted capacity, 2,460 on M6 and 84 on M7
     -
     -
     -
     - ``xc_congestion.rst``
   * - K1 to K4
     - ``orewa_xc``
     - 4f0155d (work tree)
     - clock structure trials, through GDS from K2 on
     -
     -
     -
     -
     -
     -
     - 57,000 to 66,000 top
     - ``xc_clock_structure.rst``, ``hold_buffers.rst``
   * - F1
     - both (own check)
     - 15fd589
     - flat timing on the layout of S3 with the partition's crossings mapped
     - +55.2
     -
     - -411 (shift)
     -
     -
     -
     -
     - ``flat_timing.rst``
   * - W1
     - both
     - 65dd818 (layout of 2529df1)
     - ``make signoff`` from a clean checkout: GDS, sign-off with ``--record``, checks
     - +168.8 / +172.6
     - 0
     - +7.8 / -3.0
     - 0
     - clean
     - 4,587 / 93,138 die
     - 12,723 / 57,183 placed
     - ``closing_run.rst``
   * - V1
     - both
     - fff4246
     - GDS in the working build, judged on the flow's extraction and the project's checks
     - +183.8 / +93.1
     - 0
     - +7.3 / +9.4
     - 0
     - clean
     -
     -
     - ``clock_leaves.rst``
   * - V2
     - ``orewa_xc``
     - 65e315e
     - failed at the final stage: one spacing marker on the trunk (clk_sys lead 50 ps)
     - +97.8
     - 0
     - +9.2
     - 0
     - 1 marker
     -
     -
     - ``clock_leaves.rst``
   * - W2
     - both
     - 6ce7154
     - ``make signoff`` from a clean checkout: GDS, sign-off with ``--record``, checks
     - +184.6 / +120.3
     - 0
     - +6.2 / +4.7
     - 0
     - clean
     - 4,587 / 93,138 die
     - 12,666 / 56,380 placed
     - ``closing_run_w2.rst``
   * - E1
     - ``orewa_xc``
     - 7a1fd1d
     - GDS in the working build, sign-off's electrical group alone
     - +93.0 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - clean
     - 93,138 die
     -
     - ``scan_enable_slew.rst``
   * - E2
     - ``orewa_xc``
     - 1f06171
     - GDS in the working build, judged on the flow's extraction and the clock tree check
     - +93.0 (flow)
     - 0
     - +9.4 (flow)
     - 0
     - clean
     - 93,138 die
     -
     - ``partition_pin_trim.rst``
   * - W3
     - both
     - 1f06171
     - ``make signoff`` from a clean checkout: GDS, SIGNOFF PASS at both levels with ``--record``, checks
     - +184.6 / +120.4
     - 0
     - +6.2 / +4.8
     - 0
     - clean
     - 4,587 / 93,138 die
     - 12,666 / 56,393 placed
     - ``closing_run_w3.rst``
   * - G1
     - both
     - 578c7d2
     - GDS in the working build (gated division), judged on the flow's extraction by the clock tree check and the hold cell count
     - +183.8 / +153.7 (flow)
     - 0
     - +7.3 / +9.0 (flow)
     - 0
     - clean
     - 4,587 / 93,138 die
     -
     - ``gated_division_g1.rst``
   * - G2
     - ``orewa_xc``
     - (not kept)
     - GDS in the working build: clk_sys lead 40 ps and TSI chains from trunk taps; clock tree check passes, hold cells 5,565; taps taken out
     - +148.1 (flow)
     - 0
     - +5.6 (flow)
     - 0
     - clean
     - 93,138 die
     -
     - ``gated_division_g1.rst``
   * - G3
     - ``orewa_xc``
     - eff5847
     - GDS in the working build: clk_sys lead 40 ps; clock tree check passes on the flow's extraction
     - +156.5 (flow)
     - 0
     - +9.1 (flow)
     - 0
     - clean
     - 93,138 die
     -
     - ``gated_division_g1.rst``
   * - G4
     - both
     - ffd74ca
     - release 1.1: ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels, every project check passed (clock tree check included)
     - +153.8
     - 0
     - +7.4
     - 0
     - passed
     - 93,138 die
     - 12,666 a partition, 58,360 top
     - ``release_1_1_g4.rst``
   * - K1
     - ``orewa_xc``
     - 97ece33
     - G4's clock-tree database rerouted with hold repair at global route on missed ends only
     - +175.4 (flow)
     - 0
     - +4.1 (flow)
     - 0
     - clean
     - 93,138 die
     - 1,996 hold cells (G4 4,920)
     - ``hold_repair_k1.rst``
   * - K2
     - ``orewa_port``
     - ffd74ca and the option
     - release 1.1's partition to its final stage with hold repair on missed ends only
     - +187.9 (flow)
     - 0
     - +6.3 (flow)
     - 0
     - clean
     -
     - 1,091 hold cells (G4 1,295)
     - ``hold_repair_k1.rst``
   * - E1
     - ``orewa_port``
     - 52a3589 and the gates
     - global route: every bank gate; latest div2 166.2 ps at the tree stage (G4 149.8)
     - +183.5 (flow)
     - 0
     - +10.2 (flow)
     - 2
     - -
     - -
     - 11,442
     - ``gating_g5.rst``
   * - E2
     - ``orewa_port``
     - as E1
     - global route: E1 without the context gates; latest div2 164.5 ps
     - +176.3 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - -
     - -
     - 11,983
     - ``gating_g5.rst``
   * - E3
     - ``orewa_port``
     - as E1
     - global route: ring read and rx gates only; latest div2 158.2 ps
     - +153.8 (flow)
     - 0
     - +10.0 (flow)
     - 0
     - -
     - -
     - 12,478
     - ``gating_g5.rst``
   * - E4
     - ``orewa_port``
     - as E3
     - clock trees: ring gates fed from the root; latest div2 187.9 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``gating_g5.rst``
   * - E5
     - ``orewa_port``
     - as E1
     - clock trees: E1 with ring gates as in E4; latest div2 174.7 ps
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - ``gating_g5.rst``
   * - G5
     - both
     - eed2ca0
     - ``make signoff`` from a clean checkout: FAIL at ``orewa_port`` (crossings) and ``orewa_xc`` (gatesim, levels), flat hold -4.7 ps at FF; power 227.87 mW
     - +169.9 (port)
     - 0
     - +6.7 (port)
     - 0
     - passed
     - 93,138 die
     - 12,479 a partition, 56,159 top
     - ``gating_g5.rst``
   * - E7
     - both
     - 6e4299a
     - final stage of both levels, rx gates gone; partition crossings pass
     - +142.0 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - clean
     - 93,138 die
     - 12,679 a partition, 55,555 top
     - ``gating_g5.rst``
   * - T1
     - both
     - 5121c4a (design)
     - final stage and GDS of both levels on 8 threads, partition ``div2`` bank gates, chain order and hold margins of release 1.2; no sign-off
     - +156.9 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - clean
     - 93,138 die
     - 11,329 a partition, 56,381 top
     - ``release_1_2.rst``
   * - G6
     - both
     - 5121c4a
     - ``make signoff`` from a clean checkout, stopped: ``orewa_port`` SIGNOFF FAIL (rtl, crossings; 26 passed), the top's sign-off stopped; partition power 19.97 mW
     - +156.9 (flow)
     - 0
     - +10.1 (flow)
     - 0
     - clean
     - 93,138 die
     - 11,329 a partition, 56,381 top
     - ``release_1_2.rst``
   * - A3
     - ``orewa_xc``
     - 58b9650 (branch)
     - final stage of the top on 4 threads with T1's partition views, TSI flag banks behind 240 gates; sign-off's power group alone: 141.73 mW against T1's 145.00 (same method); top's ``clk_sys`` registers 354.7 ps against 350
     - +152.7 (flow)
     - 0
     - +15.0 (flow)
     - 0
     - clean
     - 93,138 die
     - 53,274 top
     - ``release_1_2.rst``
   * - G7
     - both
     - e8539be
     - ``make signoff`` from a clean checkout with the locked bench beside it: SIGNOFF PASS at both levels, every project check passed; power 224.92 mW; release 1.2
     - +166.2 (port)
     - 0
     - +8.7 (top)
     - 0
     - passed
     - 93,138 die
     - 11,372 a partition, 55,768 top
     - ``release_1_2.rst``
   * - M1
     - ``orewa_port``
     - 69a730b's bench on G7's build
     - sign-off's bench and mutant checks alone, with the second bench (before its ``burst`` run): mutants 29 of 30 and 19 of 20 (G7 26 and 18)
     -
     -
     -
     -
     -
     -
     -
     - ``second_bench.rst``
   * - G8
     - both
     - 69a730b
     - ``make signoff`` from a clean checkout with the locked bench beside it: SIGNOFF PASS at both levels, every project check passed; 16-bit sequence-error count, second bench; power 224.89 mW
     - +163.1 (port)
     - 0
     - +9.7 (port)
     - 0
     - passed
     - 93,138 die
     - 11,395 a partition, 56,773 top
     - ``second_bench.rst``
   * - H1
     - both
     - G7's and G8's builds (e8539be, 69a730b)
     - trace on G7's and G8's databases: hold cells by endpoint on the final layouts, and the top's global-route stage repeated on both tree databases with each release's partition views
     -
     -
     -
     -
     -
     -
     - 2,661 / 3,816 top hold cells (G7 / G8), 2,170 / 2,967 on the ``rx_*`` pins
     - ``hold_rise_g8.rst``

   * - Q1
     - ``orewa_xc`` (ECO)
     - before 85d609a, on G8's top
     - ECO of release 1.3, first layout; sign-off's logic, timing, placement and routing groups: frozen failed on M6 and M7 (22 nets)
     - +164.6
     - 0
     - +11.5
     - 0
     - passed
     - 93,138 die
     - 83 added, 205 nets rerouted
     - ``eco_release_1_3.rst``
   * - Q2
     - ``orewa_xc`` (ECO)
     - 85d609a
     - five ECO layouts that keep the new wires off M6 (try 3 stopped at 88,008 router violations), a hold cell on the ECO's own end
     -
     -
     - +15.0 (layout tool)
     - 0
     - 0 router markers
     - 93,138 die
     - 84 added; 9 frozen nets differ on M6 and above
     - ``eco_release_1_3.rst``
   * - Q3
     - ``orewa_xc`` (ECO)
     - abfad04
     - whole sign-off of ``orewa_xc_eco`` with --record on a copy of G8's build: SIGNOFF PASS, 30 checks; power 224.90 mW
     - +164.7
     - 0
     - +11.5
     - 0
     - passed
     - 93,138 die
     - 56,857 top (84 added, 0 removed or moved, 213 nets rerouted)
     - ``eco_release_1_3.rst``
   * - Q4a
     - all three
     - b788164
     - ``make signoff`` from a clean checkout: stopped by sign-off's lock check at ``orewa_port`` (two locked bench files reworded)
     -
     -
     -
     -
     -
     -
     -
     - ``closing_run_q4.rst``
   * - Q4
     - all three
     - ef3baee
     - ``make signoff`` from a clean checkout with the locked copy beside it, 8,887 s: SIGNOFF PASS at ``orewa_port``, ``orewa_xc`` and ``orewa_xc_eco``, every project check passed on both tops, the keep-out check among them; then ``signoff run --release`` passed at all three (release 1.3)
     - +163.1 (port)
     - 0
     - +9.7 (port)
     - 0
     - passed
     - 93,138 die
     - 11,395 a partition, 56,773 top, 56,857 ECO top
     - ``closing_run_q4.rst``
   * - R1
     - both
     - eef7bb2
     - ``make signoff``: the partition with the first context sweep, 174 rows; the top's final stage stopped on 134 shorts on M6 at the partitions' north pins, under the top's supply straps
     -
     -
     -
     -
     - 134 shorts (top)
     - 4,630 partition die
     -
     - ``release_1_4.rst``
   * - R2
     - both
     - 06377aa
     - ``make signoff``: 172 rows; SIGNOFF PASS at ``orewa_port`` and ``orewa_xc``; the project's clock tree check failed (top ``clk_sys`` 373.2 ps, ``div2`` 424.2 ps), every other project check passed
     - +169.0 (port), +146.3 (top)
     - 0
     - +9.2 (port), +9.7 (top)
     - 0
     - passed
     - 4,551 partition die
     -
     - ``release_1_4.rst``
   * - R4
     - both
     - 94c5b0b
     - ``make signoff``, stopped in sign-off: 170 rows, 1694 sites; the top's div2 tree five levels deep again, ``clk_sys`` aimed at 413.6 ps
     -
     -
     -
     -
     -
     -
     -
     - ``release_1_4.rst``
   * - T3
     - both
     - 94c5b0b
     - trial: the partition at high synthesis effort (1685 sites), the top through routing on 4 threads; div2 tree four levels, clock tree check passed on the flow's parasitics
     -
     -
     -
     -
     -
     -
     -
     - ``release_1_4.rst``
   * - R5
     - both
     - f78b683
     - ``make signoff`` from a clean checkout, 5,728 s: SIGNOFF PASS at ``orewa_port`` and ``orewa_xc``, every project check passed (release 1.4)
     - +173.2 (port), +162.8 (top)
     - 0
     - +9.9 (port), +8.4 (top)
     - 0
     - passed
     - 4,477 partition die, 93,138 top die
     - 11,460 a partition, 56,965 top
     - ``release_1_4.rst``

Short excerpts of the sign-off reports of S3, S4, W1 and W3, and the
clock-pair and clock-tree tables of C1, W1 and W3, the clock-tree tables of G1 and G3, the sign-off, clock-tree and clock-pair excerpts of G4, the sign-off and project-check excerpts of G7 and G8, the sign-off excerpt of Q3, the sign-off, project-check and release excerpts of Q4, and the sign-off, project-check and release excerpts of R5, are in ``excerpts/``. The floorplan picture ``orewa_xc_floorplan.png`` is drawn by ``make xc-floorplan-picture`` from R5's top. The pictures ``orewa_port_layout.png`` and ``orewa_xc_layout.png`` are drawn
by ``make pictures`` from each level's final DEF in R5, and the congestion maps
``xc_congestion_*.png`` by ``make xc-congestion-pictures`` from the top's
global-route database.
