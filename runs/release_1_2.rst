Runs T1 and G6: release 1.2, second attempt
===========================================

The second attempt at release 1.2's targets adds the partitions' ``div2``
bank gates that trials E1 to E5 had left out for lack of ``div2`` room (see
``gating_g5.rst``), and fixes the two failures of run G5 that were not in
the design: the top's scan-shift window in the gate-level ``align`` runs and
flat hold at FF.

Changes against G5
------------------

- Partition ``div2`` bank gates: the 40 alignment contexts, the alignment
  unit's error and realign registers, three shadow mask words, the active
  mask and the even-slot hold of the egress gearbox (47 gates a partition),
  each with its assertions (rises only with its enable, open in ``shift``).
- Scan stitching at the top puts ``u_axi_slave.settle[2]`` right behind
  ``u_axi_slave.arready_q`` (plan, Scan).
- Hold repair on extracted wires pads missed ends to 10 ps in the partition
  and 15 ps at the top, at detailed route and ECO (5 ps in G5).
- The four-state reset check covers every clock-gating cell of the design,
  not only the gates that it names.

T1: trial layout
----------------

Both levels to GDS on 8 threads from the working tree that became 5121c4a,
in a build folder of its own, without sign-off.

.. list-table:: T1 against G5 and E7 (flow's figures, T1's clock tree on the flow's extraction)
   :header-rows: 1

   * - figure
     - G5
     - E7
     - T1
   * - partition placed cells
     - 12,479
     - 12,679
     - 11,329
   * - partition hold cells
     - 1,169
     - 1,374
     - 1,214
   * - top placed cells
     - 56,159
     - 55,555
     - 56,381
   * - top hold cells
     - 2,758
     - 2,154
     - 3,468
   * - placed cells in all
     - 106,075
     - 106,271
     - 101,697
   * - partition's latest ``div2`` register from its pin, SS
     - 142.1 (sign-off's extraction)
     -
     - 144.6
   * - setup WNS partition / top (ps)
     - +169.9 / -
     - +142.0 / -
     - +156.9 / +185.5
   * - hold WNS partition / top (ps)
     - +6.7 / +2.1 (sign-off)
     - +8.0 / -
     - +10.1 / +15.0

The partition's ``div2`` tree took the 47 gates with its latest register
2.5 ps later than in G5, so the 40 ps of room that G5 showed are nearly all
left. The gates remove about 1,150 cells a partition (their load
multiplexers, and hold cells on the context banks' inputs). The top's hold
cells rose by about 1,300 against E7, the price of padding its missed ends
to 15 ps instead of 5.

The locked bench's ``align`` run on T1's two final netlists (the flow's
``final.v``, kit cell models, project's simulator) passed, with
``s_axi_arready`` rising 16 times in the 64-cycle shift window. The
partition's mutants (sign-off's ``mutants`` group alone on the RTL of T1)
passed with 26 of 30 caught in the whole draw and 18 of 20 in the control
draw; the survivors are listed under Release 1.2 below. The project's
gate bench on the workload passed with every assertion live, and failed
with the bad case ``context_gate_open.patch`` (643,164 assertion
failures).

G6: whole run, stopped
----------------------

``make signoff`` from a clean checkout of 5121c4a on 8 threads, started
04:01. Its layout equals T1's (same placed cells and timing at every stage
on the same thread count). Sign-off at ``orewa_port`` gave SIGNOFF FAIL
with 26 checks passed and two failed:

- ``rtl``: reading the RTL left one ``$mem_v2`` cell unmapped. Written from
  forty processes, one on each context's gated clock, ``context_base`` was
  read as one memory with forty write clocks. Each context now holds its
  base in a register of its own generate block (ed1109a); the ``rtl`` group
  alone then passes against G6's netlist.
- ``crossings``: chain 7 (``rx_clk``) ended on
  ``u_rx_write.seq_error_count``, as in G5, and the configuration's
  qualified entry, which came first, took that flop's path to
  ``scan_out[7]`` and failed it, leaving nothing to the entry written for
  chains that end at ``scan_out``. The rx gates that run G5's record blamed
  for this were not its cause: the chain order was. That entry now comes
  first (e8539be); the ``crossings`` group alone then passes on G6's build.

Figures of G6's partition sign-off: 19.97 mW at TT on the workload (G5
20.73), 11,329 placed cells, mutants 26 of 30 (whole draw) and 18 of 20
(control), bench, coverage, gate-level simulation, timing, power, IR and
DRC passed. With the partition failed the top could not pass its levels
check, so the top's sign-off was stopped 25 minutes in and run G7 started
from e8539be.

A3: trial of the TSI flag banks (third attempt at the power target)
-------------------------------------------------------------------

After the partitions' banks, the largest group of registers that load
rarely sits at the top: the TSIs' flag rows (lane valids and source failed,
and at the egress the written bits), 4,480 registers that the design clocked
on every ``div2`` edge although each row is written once every 160. Trial
A3 (branch ``trial-a3-tsi-flag-banks``, commit 58b9650) puts each page's
rows in banks of eight behind a clock gate, 240 gates in all, which pass 3
to 5% of ``div2`` edges on the workload (the project's gate bench). The
bench's ``workload``, ``switch`` and ``protect`` runs passed with every
assertion live. Only the top was laid out (4 threads, T1's partition
views), and sign-off's ``power`` group was run alone on the trial's top and,
for comparison, on T1's.

.. list-table:: A3 against T1, the top alone
   :header-rows: 1

   * - figure
     - T1
     - A3
   * - top's power at TT on the workload, sign-off's power group alone, the partitions only at their Liberty and fixed macro figures (estimate)
     - 145.00 mW
     - 141.73 mW
   * - top's own placed cells
     - 56,381
     - 53,274
   * - top's hold cells
     - 3,468
     - 4,053
   * - top's ``clk_sys`` registers, latest from the pin (flow's extraction, SS)
     - 327.0 ps
     - 354.7 ps (limit 350)
   * - ``div2`` latest register across the hierarchy (same)
     - 390.1 ps
     - 399.5 ps

The banks save 3.3 mW and about 3,100 cells at the top. But the tree stage
aims the top's ``clk_sys`` registers and the partitions' clock pins from the
mean ``div2`` arrival, and the 240 gated branches moved that mean 26.6 ps
later, so the top's ``clk_sys`` registers missed their 350 ps limit by
4.7 ps. The trees need to aim from the ungated ``div2`` sinks, or the gates
to take the place of a tree level, before A3 can be built; it was not
carried into a whole run. Added to the best whole run, it would still leave
the power about 6 mW above 216 mW.

G7: whole run, release 1.2
--------------------------

``make signoff`` from a clean checkout of e8539be with the locked copy of
the bench beside it, 8 threads, started 04:56, exit 0 after 7,616 s.
Excerpt: ``excerpts/signoff_G7.txt``; power and cell tables:
``power_g7.rst``.

- ``orewa_port``: SIGNOFF PASS, 28 checks passed (lock, rtl and crossings
  among them). ``orewa_xc``: SIGNOFF PASS, 29 passed, gatesim 24 of 24 (the
  scan-shift window of the ``align`` runs included) and levels.
- Project checks: all passed; clock trees at each level and across the
  hierarchy, six clock pairs (24 results), flat timing (worst hold +1.3 ps
  at FF, ``s_axi_wdata[22]`` to ``u_axi_slave.reg_wdata[22]``), SLVT share
  (1.3% and 0.7%), utilization (54.5% and 61.5%), four-state reset (220
  gate cells known in the RTL and the netlists), scan flush (8 and 56
  chains), gate bench (``workload`` and ``align``).
- Power at TT on the workload 224.92 mW (partition 19.98 mW), placed cells
  11,372 a partition and 55,768 at the top, 101,256 in all; hold cells
  1,320 and 2,661.
- Clock trees: the partitions' latest ``div2`` register 408.2 ps from the
  top's pin (G5 379.6), with 28.0 ps of ``div2`` skew inside the partition
  (G5 5.8): the gated banks arrive later than the ungated ``div2`` sinks,
  as trials E1 to E5 had shown, and the room that G5 found is mostly used.
  The top's ``clk_sys`` registers 317.6 to 333.2 ps (350), ``clk_sys`` skew
  across the hierarchy 69.5 ps (100).
- TSI leads over their registers at FF (flow's figures at the tree stage):
  52.3 to 74.5 ps, the west pair 52.3 and 60.5 ps (G4 40.6 and 53.5, G5
  36.0 and 36.4).
- Flat hold on the top's AXI4-Lite write data is thin: the flow pads it to
  15 ps, sign-off at the top reads +8.7 ps and flat timing +1.3 ps. Their
  input budgets count from a partition clock pin, whose latency the
  partition's timing view gives a few ps off the flat tree.

``signoff run --release`` on G7's build, each level with its own output
folder: ``orewa_port`` SIGNOFF PASS, 29 checks passed in 1,143 s;
``orewa_xc`` SIGNOFF PASS, 30 passed in 4,355 s; the record check passed
at both (16 of 16 figures within 2% of ``signoff.csv``). Excerpts:
``excerpts/orewa_port_release_G7.txt`` and
``excerpts/orewa_xc_release_G7.txt``.

Release 1.2
-----------

Release 1.2 is commit e8539be, whose ``make signoff`` in G7 gave SIGNOFF
PASS at both levels and every project check. It makes release 1.1's design
cheaper to run and smaller with no function, margin or check given away.
Clock gates sit at the SRAM macros' clocks (the eight TSIs and two map banks
at the top, each ring's read clock in the partitions) and on the
partitions' rarely loaded ``div2`` register banks (the plan's Bank and macro
gates). Hold repair pads only the ends under its margin, and the scan chain
at the top's AXI4-Lite slave is reordered. Later commits add records and
documents and the optional duty log of the power tables' generator, and
change no layout, up to a7a939e, which starts release 1.2.1
(``second_bench.rst``).

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - G4 (1.1)
     - G7 (1.2)
     - target of 1.2
   * - power at TT on the workload, both levels (sign-off, estimate)
     - 240.5 mW
     - 224.92 mW (-6.5%)
     - at most 216 mW: **missed**, pending
   * - placed cells, four partitions and the top
     - 109,024
     - 101,256 (-7.1%)
     - at most 104,000: met
   * - placed cells, ``orewa_port`` each / ``orewa_xc`` own
     - 12,666 / 58,360
     - 11,372 / 55,768
     -
   * - hold cells, ``orewa_port`` each / ``orewa_xc`` own
     - 1,295 / 4,920
     - 1,320 / 2,661
     -
   * - sign-off
     - PASS at both levels
     - PASS at both levels
     - PASS at both levels: met

Power and cells by group, for G4 and G7, are in the plan's Sizing section,
from the tables that ``scripts/power_breakdown.py`` writes into
``power_g4.rst`` and ``power_g7.rst``. The power target is missed after
three attempts (G5 at 227.87 mW, G7 at 224.92 mW and trial A3, all above)
and stays in ``signoff/pending``. Of the total, 124 mW is the fixed figure
that the limits add to the 18 macros, and about 59 mW the SRAMs' Liberty
energy of the accesses that the function makes. The 8.9 mW still missing
would have to come out of the 42 mW that all standard cells of G7 draw, a
fifth of them.

Weaknesses found at this release and left:

- Flat hold at FF is thin on the top's AXI4-Lite write data inputs (+1.3 ps
  in flat timing where sign-off at the top reads +8.7 ps), as described
  under G7.
- Sign-off's mutants leave four of 30 in the whole draw and two of 20 in
  the control draw of the partition alive. Two are test-enable faults of
  the context gates, which the gate bench's ``align`` run catches by
  assertion. ``seq_errors[10]`` stuck at 0 needs over 1,023 sequence errors
  in one window. The others are a two-word skip in the dropped count and
  the control draw's ``hold_valid`` and ``pair_valid`` faults.
- The partitions' latest ``div2`` register is 408.2 ps from the top's pin
  against 420 (G5 379.6).
