Scan enable slew at the top (run E1)
====================================

Failing lines (closing whole run W2, sign-off of ``orewa_xc``, electrical):
``slew/func/SS`` and ``slew/shift/SS``, four pins over, worst
``u_switch.g_ingress[2].u_tsi.flags[0][160]$_DFFE_PP_/SE`` at 0.3259 ns
against 0.32, on a net of the ``scan_en`` buffer tree driven by one BUFx2
with 18 loads.

Cause. The constraints hold ``scan_en`` constant in both modes (0 in
``func``, 1 in ``shift``). The timer then computes no slew on the nets of
its buffer tree, so the routed repair, which mends slew and load only where
the timer reports a violation, never saw that tree, while sign-off checks
slew on every net. A second fault showed while this was traced: the ECO's
own extractions were not handed to the timer, so the ECO's "before" and
"after" figures read stale estimates (its repair rounds extract for
themselves and were not affected).

Fix (commit 7a1fd1d, both levels). The ECO lifts the case analysis of
``scan_en``, repairs slew and load with its 25 % margins, legalizes and
routes the new cells, and puts the case analysis back from each mode's
constraints. Its extractions now reach the timer.

Figures, working build of 7a1fd1d (``make xc-gds``, 8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - before the repair
     - after
   * - worst slew with ``scan_en`` not constant, flow's extraction, SS
     - 330.1 ps (the same SE pin)
     - 259.0 ps (``_049208_/A2``)
   * - cells added
     -
     - 13 at the top, none in the partition
   * - ECO's worst setup / hold, flow's extraction
     - +93.1 / +9.4 ps
     - +93.0 / +9.4 ps

Sign-off's electrical group alone on that layout
(``signoff run signoff/orewa_xc.toml --only electrical``): every slew and
capacitance item passes in both modes at all three corners, worst slew
0.2414 ns at SS. The group still failed, on the pending row of this item,
which was read when that run began and had nothing left under it; the row
was then removed (commit f9aa800). The closing whole run W3 judges the
fix again.
