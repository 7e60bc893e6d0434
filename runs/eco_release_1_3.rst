ECO of release 1.3 on release 1.2.1's routed top
================================================

Release 1.3 adds ``PROTECT_CMD`` and ``PROTECT_ACTIVE`` as a functional
ECO on the routed top of release 1.2.1 (run G8). The runs below all start
from G8's final top database, rebuilt to the byte by ``make`` from the
frozen sources, and edit it with ``eco/orewa_xc_eco.tcl`` at 8 threads. Each
ECO layout takes under two minutes.

Q1: first edit
--------------

The first layout added 80 cells (12 registers, 68 gates, after 3 unused
gates were taken out) and the repair 3 buffers on the slave's
``reg_write`` net, which the new load had pushed to 337 ps of slew against
320. Sign-off's logic, placement, timing and routing groups passed on it
(``--only``): equivalence with the patched RTL's synthesis 6 of 6 at the
first try, ``cells_added`` 83, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 205. The frozen check failed on M6 and
M7: 21 changes on M6, 3 on V6 and M7, all new vias and wires of 22 nets,
12 of them the ECO's own. Fill was not counted as a change, so the
``FILLER*`` exception matched nothing and was dropped.

A first repair of hold on the whole design padded every frozen end that
lies under the 15 ps margin and added 2,012 cells; it was stopped, and hold
is now mended on the ECO's own ends only.

Q2: keeping the ECO off M6
--------------------------

.. list-table::
   :header-rows: 1

   * - try
     - what kept the wires low
     - result
   * - 3
     - routing layers of the whole design lowered to M5
     - stopped: the router took every net above M5 as unrouted and began
       with 88,008 violations
   * - 4
     - every touched signal net held to M2-M5
     - 10 frozen nets differ on M6 and above; touched nets that ran on M6
       lost those wires
   * - 5
     - only the new nets held
     - 7 nets differ, among them 2 buffers of the repair, whose nets took
       the frozen net's layers
   * - 6
     - new nets, the repair's nets and touched nets with no wire above M5
       held
     - the ECO's hold check stopped it: 14.83 ps at the scan input of
       ``u_regs.reg_rdata[27]``, now fed by a new register, against 15
   * - 7
     - as 6, with a hold cell ahead of that pin
     - 84 cells; 9 frozen nets differ on M6 and above
   * - 8
     - as 7, with the layer command moved into a hook
     - the same DEF to the byte

In try 7 three touched nets that already ran on M6 (``_001061_`` and
``_001095_``, the slave's ``reg_wdata[0]`` and ``reg_addr[2]``, and
``_020986_``, the hold enable of the egress failed-port set) keep their
layers and are drawn again with their new branches, and six neighbours
(``_042032_``, ``net1334``, ``net13863``, ``net13934``, ``net1697`` and
``net19589``) were moved by the router to make way. These nine are named in
the frozen table with that reason. Holding every other wire (special nets
in a scratch session, spliced back) was not tried.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - Q1
     - try 7
   * - cells added (fill not counted)
     - about 83, at most 200
     - 83
     - 84 (80 of the edit, 3 repair buffers, 1 hold cell)
   * - cells removed, resized, moved
     - 0, at most 20 removed
     - 0, 0, 0
     - 0, 0, 0 (Q3)
   * - nets rerouted
     - about 150, at most 600
     - 205
     - 213 (Q3)
   * - frozen nets changed on M6 and above
     - 0
     - 10 (and 12 new nets)
     - 9, named
   * - worst setup, hold in the layout tool's timing (ps)
     - 
     - +180.4, +15.0
     - +180.4, +15.0

Q3: sign-off of the ECO
-----------------------

``signoff run signoff/orewa_xc_eco.toml --record -j 12`` at commit abfad04,
on try 7's layout (the same DEF that ``make eco-layout`` writes), with the
partition's G8 run beside it, gave **SIGNOFF PASS** with 30 checks in
5,495 s (``excerpts/signoff_Q3_eco.txt``). The frozen check passed on
ports, pins, pin order, outline, placement and every layer from M6 up,
with the nine nets above excepted and no other change. Equivalence with
the patched RTL's synthesis passed 6 of 6, and the bench ran the locked
twelve runs on the patched RTL, with the seven runs of the commands as an
extra bench (sign-off allows twelve runs in the bench itself).

.. list-table::
   :header-rows: 1

   * - figure
     - G8 (release 1.2.1)
     - Q3 (ECO)
   * - setup slack, SS
     - +164.8 ps
     - +164.7 ps
   * - hold slack, FF
     - +11.5 ps
     - +11.5 ps
   * - placed cells of the top
     - 56,773
     - 56,857 (+84)
   * - cells added, removed, resized, moved
     -
     - 84, 0, 0, 0
   * - nets rerouted
     -
     - 213
   * - power at TT, workload (estimate)
     - 224.89 mW
     - 224.90 mW
   * - static IR drop
     - 1.68%
     - 1.68%
   * - register clock pin slew at TT
     - 54.6 ps
     - 54.6 ps
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

``make checks-eco`` then ran the project's own checks on Q3's layout, the
patched RTL and bench and G8's partition, and every one passed
(``excerpts/checks_Q3_eco.txt``): the clock trees at each level and across
the hierarchy (``div2`` at the top 329.2 to 386.7 ps, 12,224 sinks), the
six clock pairs (worst hold +6.9 ps, ``clk_sys`` to ``div2`` in a
partition), flat timing (worst hold +6.9 ps at FF, as in G8), the SLVT
share (0.7% of 56,857 cells), utilization, four-state reset on the patched
RTL and on both netlists, the scan flush of all 56 chains with the new
registers in two of them, and the clock-gate bench on the patched RTL.

``signoff run signoff/orewa_xc_eco.toml --release -j 12`` on the same build
(commit 60ddda6) then gave **SIGNOFF PASS** with 31 checks in about 4,700
s, the record check 16 of 16 against Q3's figures
(``excerpts/orewa_xc_eco_release_Q3.txt``). At a release only the locked
bench counts for mutants: 26 of 30 and 18 of 20 were caught, at the bars.
Besides release 1.2.1's survivors it lets through ``lockout_q`` inverted
in ``PROTECT_ACTIVE``, which only the command runs read, and a constant
bit of the timebase's stage memory, which Q3's draw with both benches
caught.

Q3 is not the closing run of release 1.3: it judged the ECO on a copy of
G8's build, not on a ``make signoff`` from a clean checkout, which takes
both levels and the ECO through in one run. That closing run is Q4
(``closing_run_q4.rst``).
