Release 1.4: the context sweep (R1 to R5)
=========================================

Release 1.3 let a slot deliver another slot's word. When ``mframe_pulse``
moves the chip slot counter again before the slots that the last move left
out come round, a slot can go unvisited for more than 415 writes. The 9-bit
wait of its context then aliases, and its next visit reads a word of slot
n + 32 (four moves 78 ``div2`` cycles apart leave slots 78 and 79 unvisited
for 392 cycles, and slot 78 then carries words of slot 30). Release 1.4 adds
a sweep of the contexts to the read side (the plan, Context sweep), as
``eco/align.patch`` on the frozen ``rtl/``, and lays both levels out again
from the patched copy. The release 1.3 ECO on the routed top is no longer
part of the build.

Tests
-----

The patched bench gains ``mframe_moves`` (four moves one ``div4`` cycle
early, so that slots 78 and 79 wait 392 cycles) and ``mframe_moves
+moves_cycle=72`` (slots 72 to 79 wait 368 cycles), and the partition bench
``tests/bench/orewa_port_visit_tb.sv`` runs ``unvisited`` on one partition
at 80 contexts. All three fail on release 1.3's design and pass on release
1.4's, in the simulator; ``make ci`` runs the failing side as bad cases
(``checks-bench-cases``)::

    moves_release_1_3: ERROR port 0 slot 78: lane 0 carries port 0 slot 30 seq 43
    visit_release_1_3: ERROR slot 78: word of slot 30 seq 25 (word 2030 of the port) delivered as slot 78

``+moves_cycle=72`` was added after CI's mutant check at the top drew a
mutant that lets the sweep index move on while the sweep is held; with
only slots 78 and 79 left out it survived, and with slots 72 to 79 left
out the run kills it.

The commit messages of 7565279 and 06377aa say that every run of the
top-level bench passed on the patched copy. Those runs were started by a
shell loop that dropped each run's ``+test`` argument, so all of them ran
the default run. The runs were repeated properly on the design of 94c5b0b,
where all 21 runs of the patched top-level bench, the second bench's seven
and the partition bench's ``unvisited`` passed.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed
     - result
   * - R1
     - eef7bb2
     - first sweep: each context register chose between the sweep and the
       visit's write-back
     - the partition grew by 101.7 um2 to 174 rows; its north edge at
       y = 56.70 um lay under the top's M6 supply pair at 56.53 to 57.20 um,
       and the top's router left 134 shorts on M6 at the partitions' north
       pins, so the top's final stage stopped (no parasitics kept)
   * - R2
     - 06377aa
     - one write bus per context parity
     - 172 rows; SIGNOFF PASS at both levels, but the top's div2 tree came
       out five levels deep (four in Q4), 29 ps later on average, and the
       project's clock tree check failed: top ``clk_sys`` 357.6 to 373.2 ps
       (limit 350), ``div2`` in ``u_port1`` and ``u_port2`` up to 420.0 and
       424.2 ps (limit 420). Every other project check passed.
   * - E1, E2
     - 06377aa
     - trial tops through the clock trees: E1 the new top with release
       1.3's partition views, E2 release 1.2.1's top with R2's partition
     - E1: four levels, ``div2`` mean 296.0 ps; E2: five levels, 323.7 ps.
       The partition's outline, not the top's netlist, decides the depth.
   * - R4
     - 94c5b0b
     - the sweep reads through the visit's lookup at 40 contexts
     - 170 rows again but 1694 sites (1.35 um wider than Q4); the top's
       ``div2`` tree had five levels again and its ``clk_sys`` aim was
       413.6 ps, so the run was stopped during sign-off
   * - T3
     - 94c5b0b, partition at high synthesis effort
     - 1685 sites (0.86 um wider than Q4)
     - four levels; the clock tree check on the flow's own parasitics
       passed (top ``clk_sys`` 305.7 to 330.7 ps, ``div2`` at most 380.6 ps)
   * - R5
     - f78b683
     - the partition synthesized at high effort in the build
     - SIGNOFF PASS at both levels and every project check passed, in
       5,728 s; the top's ``div2`` tree four levels deep

The top's clock trees are built by the frozen flow and take their depth
from where the top's registers are placed, which follows the partitions'
outline. The depth changed between 92.3 and 93.6 um of partition width,
and we have no rule for where. A partition that grows again can take the
top's ``div2`` tree to five levels, and the clock tree check will show it.

Run R5
------

R5 is one ``make signoff THREADS=8`` on a clean clone of f78b683 with the
locked copy beside it. It ended with status 0 after 5,728 s
(``excerpts/signoff_R5.txt``, ``excerpts/checks_R5.txt``). The figures
that its floorplan and clock-tree stages print equal those of trial T3,
which ran on 4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - Q4 (release 1.3)
     - R5 (release 1.4)
   * - sign-off
     - PASS at both levels
     - PASS at both levels (28 and 29 checks)
   * - partition die
     - 92.29 x 48.06 um
     - 93.15 x 48.06 um
   * - registers, partition / top
     - 3,540 / 12,241 (12,253 with the ECO)
     - 3,549 / 12,253
   * - placed cells, partition each / top
     - 11,395 / 56,773
     - 11,460 / 56,965
   * - setup slack at SS, partition / top
     - +163.1 / +164.8 ps
     - +173.2 / +162.8 ps
   * - hold slack at FF, partition / top
     - +9.7 / +11.5 ps
     - +9.9 / +8.4 ps
   * - top ``clk_sys`` insertion (limit 350 ps)
     - 303.9 to 313.8 ps
     - 325.7 to 348.8 ps
   * - latest ``div2`` register (limit 420 ps)
     - 387.9 ps
     - 396.8 ps
   * - register clock pin slew at TT, top
     - 54.6 ps
     - 37.1 ps
   * - power at TT on the workload (estimate)
     - 224.89 mW (224.90 with the ECO)
     - 225.47 mW
   * - coverage, lines and branches, partition / top
     - 100.0%, 98.5% / 99.4%, 98.2%
     - 100.0%, 98.7% / 99.4%, 98.4%
   * - mutants caught, all and control, partition / top
     - 29 of 30, 19 of 20 / 28 of 30, 18 of 20
     - 29 of 30, 18 of 20 / 27 of 30, 18 of 20

The top's ``clk_sys`` registers pass their limit by 1.2 ps. The top's
``div2`` tree has four levels, as in Q4, but its mean at the top's
registers came out 11 ps later (302.2 against 290.9 ps on global routes),
and the ``clk_sys`` registers follow it.

Survivors
---------

Of the draw's survivors, all but one are those of earlier draws, whose
reasons ``second_bench.rst`` gives. The new one is in the partition's
control draw: ``index_s3 == sweep_index`` stuck at 0 in ``sweep_blocked``.
It is equivalent, as we read the RTL: a visit at stage 3 either writes its
context back in this cycle, and then the sweep waits anyway, because the
visit's context is the sweep's and so shares its write bus, or it was
dropped and writes nothing. With the mutant on, ``mframe_moves``, ``mframe_moves
+moves_cycle=72``, ``mframe``, ``workload``, ``lapping``, ``contexts`` and
``unvisited`` all passed in the simulator, and the assertion that no sweep
meets a write-back on one context did not fire. No test can kill it, and
the RTL keeps the term.

Release runs and hand-off
-------------------------

On R5's build, one at a time with their own output folders:
``signoff run --release`` at ``orewa_port`` SIGNOFF PASS, 29 checks in
1,010 s, and at ``orewa_xc`` SIGNOFF PASS, 30 checks in 2,975 s, the record
16 of 16 at both (``excerpts/orewa_port_release_R5.txt``,
``excerpts/orewa_xc_release_R5.txt``). Their mutant checks judge the locked
bench alone: 27 of 30 and 17 of 20 in the partition's draw, 26 of 30 and
16 of 20 at the top. The locked bench never leaves a slot unvisited for
long and never gives a protection command, so there the mutants that stop
the sweep (``sweep_ready`` stuck at 0, one context's sweep stuck off, the
sweep index moving on while held) and one of the commands survive; the
patched bench's runs kill them in R5's draw. ``make handoff`` on the same
build passed its checks and wrote the views of both levels (16 minutes).

