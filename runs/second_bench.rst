Runs M1 and G8: the second bench and the sequence-error count
=============================================================

Sign-off's mutant check on G7 left six survivors in the partition's draw and
five at the top. We wrote a second bench of ``orewa_xc``
(``tests/bench/orewa_more_tb.sv``) from the plan and the interface, with
runs that reach counts, skips and reset corners that the locked top-level
bench leaves alone, and added it to both sign-off configurations as an extra
bench. Each of its checks was first seen to fail on the mutant that it was
written for, in the simulator, on the mutated netlists that G7's sign-off
left behind.

Run M1 is sign-off's bench and mutant checks of ``orewa_port`` (``--only
bench,mutants``) on G7's build with the second bench added, before the
``burst`` run existed.

.. list-table:: Partition draw, G7 against M1
   :header-rows: 1

   * - draw
     - G7
     - M1
   * - all (bar 26 of 30)
     - 26 of 30
     - 29 of 30
   * - control (bar 14 of 20)
     - 18 of 20
     - 19 of 20

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - mutant
     - result
     - run that catches it, or why none can
   * - ``u_align.seq_errors[10]`` stuck at 0
     - caught
     - ``errors``: 1,040 errors, ``SEQ_ERRORS`` read 16 under the mutant
   * - ``skipped_s3[1]`` stuck at 0 in the dropped sum
     - caught
     - ``lapping``: ``DROPPED`` grew by 0 where 80 words were skipped
   * - ``u_align.pair_valid`` stuck at 1
     - caught
     - ``contexts``: ``DROPPED`` odd after the first alignment
   * - test enable stuck at 0 at the rx clock mux select
     - caught
     - ``scanpause``: framer words written while ``clk_sys`` was held
   * - bit 2 of the timebase delay line's reset address inverted (top)
     - caught
     - ``slots`` and ``resethold``: ``tx_pair`` not 0 after the release
   * - test enable stuck at 0 at context 3's gate
     - survives
     - Shows only with ``test_mode`` high and ``clk_sys`` running, where
       the flops hold scan data and the RTL has no chain. The project's
       gate bench catches it in the netlists by assertion.
   * - ``slot_e1[0]`` stuck at 0 in ``hold_valid`` of the egress
     - survives
     - Shows only if two odd ``egr_slot`` values come back to back, which
       the top's slot counter never gives.
   * - ``div2_rst_q`` stuck at 1 in ``ing_port_fail`` (top)
     - survives
     - The top resets its copy of the fail one ``div2`` edge before the
       forced value could reach it, and after the release both designs
       show the fail until 128 words after framing.
   * - ``load_event`` inverted in ``seq_error_held`` (top)
     - survives
     - Loads the held error count one edge early. The count changes only
       at a capture, long before its toggle arrives, so the value is the
       same.
   * - ``row_first_q[1]`` stuck at 1 in a TSI's ``page_valid`` (top)
     - survives
     - Marks a page swept early only before its first sweep after reset,
       when every service mask is still 0 and every slot leaves as AIS.
   * - a constant bit of ``row_first_q``'s write inverted (top)
     - survives
     - One false first-row mark after reset makes page 0 read like an
       unswept page.

The reasons for the five survivors that the second bench cannot reach were
worked out by reading the RTL and tried in the simulator with the mutants
on; sign-off's proof did not decide them.

The sequence-error count
------------------------

A trial of the ``errors`` run with framing lost on the word after each frame
marker, so that 300 errors came before one alignment of the read side, read
44 in ``SEQ_ERRORS``. The write side counted errors in 8 bits and the read
side added the difference at each alignment, so multiples of 256 were lost,
where the plan says that all such errors reach ``SEQ_ERRORS`` (review row
R53). Commit a7a939e widens the count, its held copy and the read side's
copies to 16 bits, 32 flops a partition. The ``burst`` run repeats the
trial and fails on the 8-bit count:

.. code-block:: text

   port 2: 300 errors sent, SEQ_ERRORS 44, REALIGNS 2
   ERROR port 2: SEQ_ERRORS 44 after 300 errors

and passes on a7a939e (``SEQ_ERRORS 300`` on every port). The same trial
showed that ``REALIGNS`` takes such a burst once, as the plan says and the
interface did not (R54), and the ``slots`` run that ``tx_pair`` stays 0 for
about ten ``div4`` cycles after a core reset (R55). Both were fixed in the
interface. The ``resethold`` run (R38) passes.

Run G8
------

G8 is ``make signoff`` from a clean checkout of 69a730b (the wider count and
the second bench) with the locked bench beside it, on 8 threads, started
10:34 and ended 12:54. Both levels passed sign-off, and every project check
passed. The figures of G7 and G8 side by side:

.. list-table::
   :header-rows: 1

   * - figure
     - G7
     - G8
   * - sign-off
     - PASS at both levels
     - PASS at both levels
   * - mutants, ``orewa_port`` (all, control)
     - 26 of 30, 18 of 20
     - 29 of 30, 19 of 20
   * - mutants, ``orewa_xc`` (all, control)
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - registers a partition
     - 3,508
     - 3,540
   * - placed cells, partition each / top
     - 11,372 / 55,768
     - 11,395 / 56,773
   * - hold cells, partition each / top
     - 1,320 / 2,661
     - 1,139 / 3,816
   * - setup slack at SS, partition / top
     - +166.2 / +180.0 ps
     - +163.1 / +164.8 ps
   * - hold slack at FF, partition / top
     - +9.3 / +8.7 ps
     - +9.7 / +11.5 ps
   * - flat hold at FF (own check)
     - +1.3 ps
     - +6.9 ps
   * - latest ``div2`` register from the top's pin
     - 408.2 ps
     - 387.9 ps
   * - power at TT on the workload (estimate)
     - 224.92 mW
     - 224.89 mW

At the top the draw's survivors are the four that the table above explains
and the map's ``NO_CONNECTION`` constant, bit 61, on a row that no live
connection reads. G7's sign-off had set that one aside as a read that no
output uses; in G8 its analysis did not decide, and it counts as a
survivor. The partition's ``div2`` tree came out about 20 ps earlier than
in G7, and the top holds 1,155 more hold cells than G7, a rise whose cause
was not traced. All placed cells together are 102,353, within the 104,000
of release 1.2.

``signoff run --release`` on G8's build, each level with its own output
folder: ``orewa_port`` SIGNOFF PASS, 29 checks passed in 1,428 s, and
``orewa_xc`` SIGNOFF PASS, 30 checks passed in 4,147 s, the record among
them at both levels (16 of 16 figures within 2% of ``runs/signoff.csv``).
The README declares G8's commit, 69a730b, release 1.2.1.

Release 1.2.1
-------------

Release 1.2.1 is commit 69a730b, built and signed off in G8 (8,390 s on 8
threads). It is release 1.2 with the sequence-error count 16 bits wide from
the write side (R53), the second bench in sign-off's mutant and coverage
checks, and the interface corrected on ``REALIGNS`` and ``tx_pair`` after a
reset (R54, R55). Later commits add its records and documents and change no
layout.

- Sign-off: ``orewa_port`` passed 28 checks and ``orewa_xc`` 29, the lock
  group included at both levels.
- Project checks on G8, all passed: the clock tree check at each level and
  across the hierarchy (latest ``div2`` register 387.9 ps from the top's
  pin, G7 408.2), the six clock pairs (24 results met), flat timing in both
  modes at SS and FF (worst hold +6.9 ps at FF, G7 +1.3), SLVT share,
  utilization, four-state reset (220 gate cells known), scan flush of all
  chains, and the gate bench.
- Release run: the excerpts are ``excerpts/orewa_port_release_G8.txt`` and
  ``excerpts/orewa_xc_release_G8.txt``.
- Mutants: the second bench takes the partition's draw from 26 of 30 and
  18 of 20 to 29 of 30 and 19 of 20, and the top's stays at 27 of 30 and
  18 of 20. At a release only the locked bench counts, and it alone
  reaches 26 of 30 at the partition and 27 of 30 at the top.
- Against G7: power 224.89 mW (224.92) and placed cells 102,353 (101,256).
  Each partition holds 32 more registers for the wider count and 181 fewer
  hold cells, and the top 1,155 more hold cells, a rise whose cause was not
  traced. Both targets of release 1.2 stand as they did, cells met and
  power missed and pending.
