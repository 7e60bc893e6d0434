Gated division, first layout (run G1)
=====================================

Release 1.0 missed the plan's ``div2`` insertion limit at the partitions'
far sinks (418 to 460 ps against 420) and the ``clk_sys`` skew across the
hierarchy (122.8 ps against 100) in run W3. Four earlier runs had only made
the flop-and-mux divider faster. G1 is the first layout of a different
structure: ``div2`` and ``div4`` are ``clk_sys`` passed by kit clock gates,
with a pair in the middle of the band for the top's trees and three gates
beside each partition's pins, each partition fed by a ``clk_sys`` chain
from the trunk (commits 19bdd1d and 578c7d2; the plan's Gated division).

G1 is the working build of 578c7d2 (both levels from synthesis to GDS,
8 threads), judged on the flow's own extraction by the project's clock tree
check and hold cell count. Sign-off was not run on it as a whole. A run of
its slack, electrical, clocks and sdc groups on G1's build (``--only``)
passed slack (42 of 42 items, both modes and all corners, the gates'
clock-gating checks among them) and electrical (13 of 13); its clocks and
sdc groups had not finished when this record was written.

Clock tree check, SS, ``func``, flow extraction (``make
checks-clock-tree-flat`` on G1):

.. code-block:: text

   clock     level        sinks    min_ps    max_ps   limit skew_ps   limit
   clk_sys   top             26     320.4     344.2     350    23.8      80
   clk_sys   hierarchy     2246     320.4     371.4       -    51.0     100
   div2      top          12212     338.4     383.4     420    45.0      80
   div2      u_port0       1940     368.5     378.8     420    10.3      80
   div2      u_port1       1940     371.5     381.8     420    10.3      80
   div2      u_port2       1940     370.3     380.6     420    10.3      80
   div2      u_port3       1940     364.4     374.7     420    10.3      80
   div4      hierarchy     2103     360.4     373.5       -    13.1     100
   clock_pins partition    clk_sys      div2      div4 spread_ps   limit
   clock_pins u_port0        263.0     264.9     264.1       1.9      10
   clock_pins u_port1        270.9     267.8     266.9       4.0      10
   clock_pins u_port2        267.1     266.6     268.3       1.6      10
   clock_pins u_port3        259.4     260.7     259.3       1.4      10
   PASS  clock tree: insertion delay and skew within their limits

.. list-table::
   :header-rows: 1

   * - figure, SS
     - W3 (sign-off's parasitics)
     - G1 (flow extraction)
     - limit
   * - ``div2`` at the top's registers
     - 384.0 to 432.8 ps
     - 338.4 to 383.4 ps
     - 420
   * - ``div2`` at the partitions' registers
     - 418.3 to 459.7 ps
     - 364.4 to 381.8 ps
     - 420
   * - ``clk_sys`` at the top's registers
     - 314.2 to 323.8 ps
     - 320.4 to 344.2 ps
     - 350
   * - ``clk_sys`` skew across the hierarchy
     - 122.8 ps
     - 51.0 ps
     - 100
   * - spread of a partition's three pins
     - up to 7.6 ps
     - up to 4.0 ps
     - 10
   * - top worst setup and hold (flow)
     - not taken
     - +153.7 ps, +9.0 ps
     -
   * - hold cells, top and partition (fast corner, ``make hold-buffers``)
     - 3,159 and 1,295
     - 4,401 and 1,295
     -

The partitions' pins now come at 259 to 271 ps, against 313 to 343 in W3,
since no pin waits for a divider, a mux and a chain from the middle of the
band, and each partition's three gates match at both corners. The top's
latest ``div2`` registers come about 50 ps earlier, close to what the gate
saves against the divider path (56 ps at SS in ``make clock-segments``),
though the two columns rest on different extractions.

What G1 leaves open:

- The W3 and G1 columns rest on different extractions. The figures count
  only once a whole run from a clean checkout judges them on sign-off's
  parasitics; both clock rows stay in ``signoff/pending`` until then.
- The top's ``clk_sys`` registers come within 5.8 ps of their 350 ps limit.
  Their lead of 30 ps on the top's ``div2`` mean is set on global-route
  estimates, which read about 30 ps late against extraction.
- The top's hold cells rose from 3,159 to 4,401: ``div2`` to ``div2``
  from 609 to 1,679 and ``div2`` to the TSI macros' ``clk_sys`` from 669
  to 992. The macro lead fell short at two macros, as review row R32
  expected: ``I_0``'s chain gives a lead of 40.6 ps at FF against the aim
  of 70, and ``E_0``'s 53.5. Their chains run from the trunk end to the
  far west of the TSI row, and delay can only be added. The ``div2`` to
  ``div2`` group was not traced further in this run. W3's count was taken
  from W3's build with W3's constraints, and with G1's partition views at
  the top, which the two builds share in all but the divided clocks'
  waveform.
- Review rows R34 (an assertion on the gate edges) and R35 (four-state
  netlist run) are not done.

Runs G2 and G3
--------------

G2 tried two fixes on G1's layout: a ``clk_sys`` lead of 40 ps instead of
30, and TSI chains that start on the trunk segment passing each macro, so
that the western macros' chains are short enough for the lead. The leads
at FF came out at 61.5 to 76.4 ps, but at SS those of pairs 0 and 1 fell to
6.4 to 22.1 ps: their chains now hold long RVT delay cells, which slow down
about twice from FF to SS while the ``div2`` tree slows by about 1.6. Hold
repair then padded the macro inputs at SS, and the top's hold cells rose to
5,565 (``div2`` to ``clk_sys`` 2,768). The clock tree check passed (G2
column below). The trunk taps were taken out again, and G3 keeps only the
lead of 40 ps.

.. list-table::
   :header-rows: 1

   * - figure, SS, flow extraction
     - G1
     - G2
     - G3
     - limit
   * - ``div2`` at the top's registers
     - 338.4 to 383.4 ps
     - 342.2 to 386.7 ps
     - 338.6 to 380.4 ps
     - 420
   * - ``div2`` at the partitions' registers
     - 364.4 to 381.8 ps
     - 372.3 to 390.8 ps
     - 360.5 to 384.3 ps
     - 420
   * - ``clk_sys`` at the top's registers
     - 320.4 to 344.2 ps
     - 322.0 to 340.1 ps
     - 299.9 to 321.2 ps
     - 350
   * - ``clk_sys`` skew across the hierarchy
     - 51.0 ps
     - 54.5 ps
     - 68.4 ps
     - 100
   * - spread of a partition's three pins
     - up to 4.0 ps
     - up to 2.2 ps
     - up to 3.9 ps
     - 10
   * - top worst setup and hold (flow)
     - +153.7, +9.0 ps
     - +148.1, +5.6 ps
     - +156.5, +9.1 ps
     -
   * - top hold cells
     - 4,401
     - 5,565
     - 4,920
     -

G3 (working build of the commit that adds these lines, clock tree table
in ``excerpts/clock_tree_G3.txt``) gives the top's ``clk_sys`` registers
28.8 ps of margin and keeps ``div2`` 35.7 ps under its limit everywhere.
Its TSI leads are G1's (``I_0`` 40.6 ps and ``E_0`` 53.5 ps at FF), and
its hold cells differ from G1's in the ``div2`` to ``div2`` group (1,453
against 1,679) and elsewhere by the scatter of repair; the rise against
W3 stays untraced. The TSI chains of the western pair need a delay that
tracks the ``div2`` tree across corners, which is the next step for R32.
