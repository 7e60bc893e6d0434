Closing run of release 1.3 (Q4)
===============================

Q4 is one ``make signoff THREADS=8`` on a clean clone of commit ef3baee,
with an empty build folder and the locked copy beside it. It rebuilt
release 1.2.1 at both levels from RTL to GDS, ran sign-off and the
project's checks on it, applied the ECO of release 1.3 to the rebuilt top
(``eco/``), and ran sign-off and the same checks on the ECO's top. It took
8,887 s and ended with status 0.

First attempt
-------------

The first clone (commit b788164) stopped at sign-off's lock check of
``orewa_port``::

    FAIL  lock         2 of 3 items passed, 0 s
            fail files: 2 of 104 locked files are missing or changed: tb/README.rst, tb/orewa_tb.sv

The corrections of the interface had also reworded one sentence of the
bench's README and one comment of the bench, and ``tb/`` is locked. Both
files went back to the locked copy, the corrected wording moved into the
ECO's bench patch, and the run was started again from ef3baee. Its layout
stages had already shown that the flow rebuilds the same databases.

Results
-------

Every configuration gave **SIGNOFF PASS** (``excerpts/signoff_Q4.txt``),
and every project check passed on both tops (``excerpts/checks_Q4.txt``).
The figures that sign-off records came out equal to the committed
``runs/signoff.csv`` at all three configurations, so the rebuilt levels
and the ECO match G8 and Q3 to the last digit the record keeps.

.. list-table::
   :header-rows: 1

   * - figure
     - ``orewa_port``
     - ``orewa_xc``
     - ``orewa_xc_eco``
   * - sign-off
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 30 checks
   * - setup slack, SS
     - +163.1 ps
     - +164.8 ps
     - +164.7 ps
   * - hold slack, FF
     - +9.7 ps
     - +11.5 ps
     - +11.5 ps
   * - placed cells
     - 11,395
     - 56,773
     - 56,857 (84 added, 0 removed, resized or moved)
   * - nets rerouted
     -
     -
     - 213
   * - power at TT, workload (estimate)
     - 19.98 mW
     - 224.89 mW
     - 224.90 mW
   * - coverage, lines and branches
     - 100.0%, 98.5%
     - 99.4%, 98.2%
     - 98.4%, 97.5%
   * - mutants caught, all and control
     - 29 of 30, 19 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The frozen check of ``orewa_xc_eco`` passed 13 of 13 with the same nine
nets excepted on M6 and M7 as in Q3, which shows that the ECO script
reproduces its layout on a rebuilt top.

Keep-out
--------

Q4 is the first run in which ``make signoff`` reads the northeast keep-out
on the final layouts. The keep-out check looked at the 60 x 60 um square
(x = 429.996 to 489.996 um, y = 130.080 to 190.080 um) of the final DEF of
``orewa_xc`` and of ``orewa_xc_eco``, and found no cell instance, special
wire or via, routed wire or via, pin shape or fill on M1 to M5 in it. No
routed net of either top reaches the square at all, on any layer. The
check's bad case (``tests/cases/keepout_bad.def``) fails on all seven kinds
of shape and lets its M6 wire, M6 pin and M6-to-M7 vias pass. The
floorplan picture, drawn again from Q4's top, reads an empty corner square
of 63.56 um.

Release runs
------------

``signoff run --release -j 14`` then ran at each configuration on Q4's
build, one at a time, each with its own output folder, and each gave
**SIGNOFF PASS** with its record check 16 of 16 against the figures that
Q4 recorded (``excerpts/*_release_Q4.txt``). At a release only the locked
bench counts for mutants.

.. list-table::
   :header-rows: 1

   * - configuration
     - checks
     - time
     - mutants caught, all and control
   * - ``orewa_port``
     - 29
     - 999 s
     - 26 of 30, 18 of 20
   * - ``orewa_xc``
     - 30
     - 2,933 s
     - 27 of 30, 18 of 20
   * - ``orewa_xc_eco``
     - 31
     - 2,942 s
     - 26 of 30, 18 of 20

The survivors are those of the releases of G8 and Q3. At ``orewa_xc_eco``
they include ``lockout_q`` inverted in ``PROTECT_ACTIVE``, which only the
command runs of the ECO's extra bench read.

CI
--

``.ci/run`` on a clean clone of ef3baee, with an empty ``HOME``, passed in
1,413 s. That CI has the ECO's coverage group (1,180 s of it, on 2 cores)
and the keep-out check's bad case (failed as it must, on all seven kinds).
It ran at low priority beside the release runs of ``orewa_port`` and
``orewa_xc`` on 14 cores. Alone on the machine, on a clean clone of
da00180, it passed in 1,055 s.

Not run
-------

Q4 ran no hand-off target (``make handoff``, ``make handoff-eco``).
