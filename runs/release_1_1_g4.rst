Release 1.1: whole run G4 of the gated division
===============================================

G4 is one ``make signoff THREADS=8`` on a clean checkout of ffd74ca with an
empty build folder: both levels from RTL to GDS, sign-off with
``--record`` at ``orewa_port`` and then at ``orewa_xc``, then the project's
checks. It took 154 min 45 s and ended with exit status 0. Its layout
repeats G3's (same flow, same thread count): the flow's final timing
tables of both levels are equal to G3's figure for figure. Excerpts:
``excerpts/orewa_port_signoff_G4.txt``, ``excerpts/orewa_xc_signoff_G4.txt``,
``excerpts/clock_tree_G4.txt`` and ``excerpts/clock_pairs_G4.txt``; the
figures written by ``--record`` are those of ``signoff.csv``.

Sign-off
--------

- ``orewa_port``: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna,
  rebuilt, levels, faults and record not applicable).
- ``orewa_xc``: SIGNOFF PASS, 28 checks passed (lock, frozen, antenna,
  rebuilt, faults and record not applicable). Setup +153.8 ps at SS, hold
  +7.4 ps at FF, both modes; worst signal slew 0.245 ns at SS against
  0.32; register clock pin slew 39.1 ps at TT against 60; static IR drop
  1.86% against 2%; 58,360 placed cells, utilization 55.6%; power at TT
  240.5 mW with the partitions (an estimate, on the SRAMs' typical-only
  views).
- The partition's figures equal W3's but for power (22.39 mW against
  22.36), since only its constraints' waveform of ``div2`` and ``div4``
  changed.

Project checks
--------------

All passed on sign-off's layouts, netlists and parasitics: clock trees at
each level and across the hierarchy, the six clock pairs (24 results, worst
hold +7.3 ps at FF, ``clk_sys`` to ``div2``), flat timing in both modes at
SS and FF, SLVT share (1.2% and 1.1%), utilization (54.5% at the start and
61.1% placed), the four-state reset on the RTL and both netlists, and the
scan flush of the partition's 8 chains and the top's 56. The four-state
check of this run is the one of ffd74ca; its later form, which also asserts
the 14 clock gates known and at their rates, passed on G3's netlists, which
are the same layout.

Clock tree check, SS, ``func``, sign-off's parasitics, against W3 (the last
run of the flop-and-mux divider):

.. list-table::
   :header-rows: 1

   * - figure
     - W3
     - G4
     - limit
   * - ``div2`` at the top's registers
     - 384.0 to 432.8 ps
     - 352.5 to 394.9 ps
     - 420
   * - ``div2`` at the partitions' registers
     - 418.3 to 459.7 ps
     - 376.1 to 398.0 ps
     - 420
   * - ``clk_sys`` at the top's registers
     - 314.2 to 323.8 ps
     - 313.3 to 335.7 ps
     - 350
   * - ``clk_sys`` at the partitions' registers
     - 409.5 to 437.0 ps
     - 366.3 to 380.7 ps
     - 600
   * - ``clk_sys`` skew across the hierarchy
     - 122.8 ps
     - 67.4 ps
     - 100
   * - ``div4`` at every register
     - 412 to 446 ps
     - 373.5 to 389.2 ps
     - 715
   * - spread of a partition's three pins
     - up to 7.6 ps
     - up to 4.7 ps
     - 10

Both clock rows that release 1.0 left open are met: ``div2`` with 22.0 ps
to spare at its latest sink (partition 1), the ``clk_sys`` skew across the
hierarchy with 32.6 ps. The top's ``clk_sys`` registers keep 14.3 ps under
their limit. Sign-off's extraction reads these trees 13 to 15 ps later than
the flow's extraction of G3 (``div2`` at most 398.0 against 384.3 ps).

TSI macro lead (review R32)
---------------------------

The clock-tree step reports each TSI macro's lead over its channel
registers. At FF two stay short of the aim of 70 ps, as in G1: ``I_0`` 40.6
ps and ``E_0`` 53.5 ps; the others lie between 62.1 and 74.6 ps, and at SS
all between 65.7 and 109.1 ps. The lead exists to pay for the macros' hold
time. Flat across the hierarchy, the worst hold from a ``div2`` register to
a ``clk_sys`` macro pin at FF is +26.2 ps (``E_2``'s ``wd_in``, both
modes), so the short leads cost hold cells, not margin.

Hold cells
----------

``make hold-buffers`` on G4's build, FF, sign-off's parasitics: 1,295 in
the partition (as in W3) and 4,920 at the top (W3: 3,159), of which 1,453
are ``div2`` to ``div2``, 963 ``div2`` to the TSI macros' ``clk_sys`` and 843
``div4`` to ``div4`` (the ``tx_*`` ports). The top's ``div2`` to ``div2``
cells sit on paths whose worst hold slack has a median of 58.4 ps with
28.6 ps of padding, so most of them would not be needed on the extracted
layout. Traced in the flow's logs: the hold repair at global route found
48 ``div2`` endpoints at up to -33.4 ps and 694 endpoints in all under its
10 ps margin, and inserted 4,806 cells; on the extracted database those
paths read 30 ps and more better. A timer session on G3's final database
gave the same hold slack through three of these cells with one corner
loaded and with two (85.7 to 85.9 ps), so mixing corners in one session is
not the cause on the final database. Why the global-route estimates read
these paths so much worse was not traced further. Hold margin is not given
away: taking the cells out would be an ECO that removes only cells whose
paths keep the margin without them.

Release run
-----------

After the run, on its build in the clean checkout, ``signoff run
--release`` at ``orewa_port`` and then at ``orewa_xc`` gave SIGNOFF PASS at
both: ``orewa_port`` 28 checks passed, ``orewa_xc`` 29, the record among
them (16 of 16 figures within 2% of those that G4 wrote to
``signoff.csv``). Excerpts: ``excerpts/orewa_port_release_G4.txt`` and
``excerpts/orewa_xc_release_G4.txt``.

Main's head after these records gives, in a clone with G4's build copied
in, a synthesis netlist of ``orewa_xc`` byte for byte equal to G4's, and
make redoes no later stage of either level: the assertions added to the
clocking unit after ffd74ca do not reach the netlist.

``make handoff`` on G4's build wrote every hand-off view of both levels. Its
first invocation stopped at the top's parasitics, because sign-off's
report of the release run was not yet written; the second, after it,
passed: the Liberty corners each faster than the one before, and the
resolved SDC of each mode, read alone, within 0.000 ps of its source at SS
and within 0.78 ps (top) and 8.36 ps (partition) at FF. The second
invocation resynthesized the top first; the synthesis stamp holds the
thread count, and the two invocations ran on 4 and 8 threads, which is the
likely cause but was not traced. The netlist came out byte for byte equal
to G4's, so no later stage was redone.

Release 1.1
-----------

Release 1.1 is commit ffd74ca. It makes ``div2`` and ``div4`` with clock
gates (the plan's Gated division, review rows R30 to R35). G4 signed off
both levels from one ``make signoff`` on a clean checkout in about 155
minutes on 8 threads, every project check passed, the clock tree check
included, and ``signoff run --release`` passed on that build. The commits
up to dcd473b add the records of G4, an assertion in the clocking unit on
the gated edges, the clock gates to the four-state check, and bad cases for
both, and change no layout. Later commits change the design (release 1.2).

Closed since release 1.0, from the project's clock tree check on sign-off's
SS parasitics: the ``div2`` insertion (at most 398.0 ps against 420) and
the ``clk_sys`` skew across the hierarchy (67.4 ps against 100).

Open at this release, in ``signoff/pending`` with its figure and cause: the
planned size, about 109,000 placed cells against 99,000. Sign-off does not
read this row, which is the plan's.

``make handoff`` builds, for each level, the GDS merged with the kit's cells,
the abstract LEF, Liberty at SS, TT and FF, the final netlist, sign-off's
SPEF at SS, TT and FF, and the SDC of ``func`` and ``shift`` resolved on the
final layout (``doc/integration.rst``). The SRAM macros stand in the GDS as
empty cells, because the kit has no layout of them. None of these views is
committed. The 8.36 ps at FF in the hand-off check above is the
partition's ``shift`` mode.
