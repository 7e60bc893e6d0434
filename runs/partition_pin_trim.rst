Partition clock pins on extracted wires (run E2)
================================================

The plan's clock trees ask the top to deliver the ``clk_sys``, ``div2`` and
``div4`` pins of each partition within 10 ps of each other, which the
partition's inter-clock hold margin counts on. The clock tree check now
reads this across the hierarchy (commit 8b30244): for each partition, the
earliest arrival at the cells behind each pin, late, without OCV, at SS
in ``func``.

Failing lines (working build of 7a1fd1d, the flow's extraction, SS):

.. code-block:: text

   clock_pins partition    clk_sys      div2      div4 spread_ps   limit
   clock_pins u_port0        317.5     326.7     316.2      10.4      10  FAIL
   clock_pins u_port1        297.9     303.9     293.0      10.9      10  FAIL
   clock_pins u_port2        311.1     299.1     297.1      14.0      10  FAIL
   clock_pins u_port3        307.1     311.7     302.6       9.1      10

Cause. The clock-tree step chooses the size and threshold of the head
cell of each chain to a partition pin on global-route estimates, where
the spreads were at most 5.7 ps at SS and 7.5 ps at FF. Extracted wires
move the three chains of a partition apart by up to 14 ps, since they
differ in length and cells.

Fix (commit 1f06171). The top's ECO takes every cell that drives one
partition pin alone and gives it, cell by cell and twice over, the
threshold voltage of the same cell that keeps the three pins closest at
both corners without moving their mean at SS. A threshold swap keeps the
footprint, the pins and the routes. The ECO's repair runs after it.

Figures, working build of 1f06171 (``make xc-gds``, 8 threads), the
ECO's own reading at the pins, mean of early and late, SS / FF:

.. list-table::
   :header-rows: 1

   * - partition
     - before, spread SS / FF
     - after, spread SS / FF
   * - ``u_port0``
     - 9.8 / 9.2 ps
     - 7.2 / 7.6 ps
   * - ``u_port1``
     - 9.3 / 5.4 ps
     - 1.7 / 1.8 ps
   * - ``u_port2``
     - 12.8 / 1.4 ps
     - 1.9 / 5.0 ps
   * - ``u_port3``
     - 7.9 / 5.2 ps
     - 2.5 / 2.4 ps

Twelve cells changed threshold. The flat clock tree check on the same
build reads 9.2, 1.8, 2.9 and 4.6 ps (limit 10). The ECO's worst setup and
hold stayed at +93.0 and +9.4 ps. The other results of the check did not
change in kind: ``div2`` at the registers of ``u_port0`` (433 to 444 ps)
and ``u_port3`` (418 to 428 ps) and the ``clk_sys`` skew across the
hierarchy (126.7 ps) stay over their limits. The closing whole run W3
judges the fix again.
