Closing whole run W3
====================

``make signoff THREADS=8`` from a clean checkout of commit 1f06171 with an
empty build folder: both levels from RTL to GDS, sign-off at each level
with ``--record`` (``signoff.csv``), then the project's checks. Excerpts:
``excerpts/*_W3.txt``.

Sign-off
--------

- ``orewa_port``: **SIGNOFF PASS**, 27 checks passed (not applicable:
  lock, frozen, antenna, rebuilt, levels, faults, record). Setup +184.6 ps
  (SS), hold +6.2 ps (FF), 12,666 placed cells, die 4,587 um2, utilization
  61.1%, 22.4 mW (estimate: typical-only SRAM views), IR drop 0.44%,
  register clock slew 28.5 ps at TT.
- ``orewa_xc``: **SIGNOFF PASS**, 28 checks passed (not applicable: lock,
  frozen, antenna, rebuilt, faults, record). Setup +120.4 ps (SS), hold
  +4.8 ps (FF), 56,393 placed cells, die 93,138 um2, utilization 55.4%,
  240.3 mW (estimate), IR drop 1.86% against 2%, worst slew 0.2414 ns at SS
  (the scan enable tree of W2 is mended, run E1), register clock slew
  32.1 ps at TT.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - six clock pairs, flat, both modes, SS and FF
     - PASS, 24 of 24 met; worst hold 2.4 ps (``clk_sys`` to ``div2``,
       ``func``, FF)
   * - flat timing across the hierarchy
     - PASS in both modes at both corners
   * - SLVT share
     - PASS, 1.2% (partition), 0.7% (top), limit 25%
   * - utilization
     - PASS, 54.5% at the start stage, 61.1% placed (partition)
   * - four-state reset, RTL and final netlists
     - PASS
   * - scan flush, partition (8 chains) and top (56 chains)
     - PASS
   * - clock tree, partition alone
     - PASS: ``clk_sys`` 132 to 136, ``div2`` 124 to 134, ``div4`` 121 to
       125, ``rx_clk`` 133 to 138 ps from its pins
   * - clock tree, top alone
     - FAIL: ``div2`` 384.0 to 432.8 ps against 420
   * - clock tree, across the hierarchy
     - FAIL: ``div2`` at the partitions' registers 418 to 460 ps against
       420, and ``clk_sys`` skew 122.8 ps against 100 (top registers 314
       to 324 ps, partitions 409 to 437 ps). The partition clock pins lie
       within 7.6, 0.2, 4.0 and 3.9 ps of each other (limit 10), which the
       ECO's trim of run E2 brought there.

The clock tree check reads sign-off's SS parasitics here, which read
longer clock paths than the flow's extraction of runs E1 and E2 (``div2``
at the top up to 432.8 ps against 413.0). The misses stand in
``signoff/pending`` with their causes.

Hand-off and release
--------------------

After the run, on its build: ``make handoff`` built every view of both
levels (the Liberty corners each faster than the one before; the resolved
SDC read alone matched its source to 0.000 ps at SS and within 8.4 ps at
FF), and ``signoff run --release`` gave SIGNOFF PASS at ``orewa_port`` (28
checks passed) and at ``orewa_xc`` (29), the record check comparing the
figures with ``signoff.csv``.

Release 1.0
-----------

Release 1.0 is commit 1f06171. Both levels were signed off in W3 from one
``make signoff`` on a clean checkout, and ``signoff run --release`` passed
on that build. Two clock rows stayed open with the flop-and-mux divider:
the ``div2`` insertion and the ``clk_sys`` skew across the hierarchy (the
table above). Release 1.1 closed both with the gated division
(``release_1_1_g4.rst``). Release 1.0 stays buildable from its commit.
