Top: first whole sign-off run and the project's checks
======================================================

The routed top (layout of commit e5ce0db, built on the routed partition of
run S2) went through the whole ``signoff run signoff/orewa_xc.toml`` in 66
minutes (run S3), and the project's own checks then ran on sign-off's
netlists and parasitics (run C1).

::

   FAIL  structure    fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  crossings    fail unlisted/func: 12 crossings (rx_rst_n_<p>, scan_in and scan_out into the partitions' pins)
   FAIL  electrical   fail slew/func/SS: 10 pins over; worst rebuffer88/A 0.3467 ns (at most 0.32)
   FAIL  clocks       fail slew/func/TT: 81.299 ps (at most 60); 810 of 12243 pins over
   FAIL  levels       orewa_port's report says FAIL, and rtl/xc/orewa_regs.sv changed since
   ERROR record       runs/signoff.csv has no row for orewa_xc
   figures: setup_slack_ns=0.058225 hold_slack_ns=0.000362 power_mw=242.66 (estimate)

Every other check passed: lock, design, bench (19 items, 104.7 Gb/s),
coverage (99.4% of lines, 98.3% of branches), mutants (90% and 85%),
gate simulation, equivalence, rtl, size, placement, grid, macros, routing,
DRC, LVS, parasitics, corners, slack (42 items), constrained, exceptions,
SDC, power, IR drop (VSS 1.88%, VDD 1.70%, against 2%) and goals.

The structure and crossing findings are configuration: the byte address
bits 1 and 0 select nothing in a map of 32-bit registers, and raw resets
and scan pins that pass straight to a partition are judged by the
partition's own sign-off. Both are now listed (commit 524e548), and on the
same layout both checks pass (run S3b, ``--only structure,crossings``). The slew miss on one net comes from sign-off's extraction reading
about 20% more than the flow's on a buffer net; the last routed repair now
keeps 25% in hand. The clock pin slew miss needs a tree with a slew target
at the leaves, which is not yet built.

The project's checks (run C1):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock trees, top
     - ``div2`` 529 to 593 ps against 420; ``clk_sys`` up to 586 ps against
       350, 454 ps of skew with the two divider flops counted; ``div4`` 566
       ps, met
   * - clock trees, across the hierarchy
     - partition sinks: ``clk_sys`` 556 to 579 ps (600), ``div2`` 574 to 590
       ps (420), ``div4`` 569 to 589 ps (715), ``rx_clk`` 136 to 143 ps (350)
   * - six clock pairs
     - 22 of 24 met; ``div2`` to ``clk_sys`` hold -4.2 ps (func, FF) and
       -9.8 ps (shift, FF)
   * - flat timing
     - hold -9.8 ps inside partition 3 (``read_toggle`` to
       ``toggle_sample``); func-mode setup down to -291 ps on scan paths
       between the top's scan pins and the partitions' ``rx_clk`` flops
   * - SLVT share
     - 0.0% at both levels
   * - utilization of the partition
     - 54.5% at the start, 61.0% placed
   * - four-state reset
     - passed on the RTL and on both netlists
   * - scan flush
     - 8 partition chains and 56 top chains, 7,113 bits, none wrong

The ``div2`` insertion miss is set by the clock structure: the ``clk_sys``
trunk from the west pin to the band takes about 130 ps and the divider
flop, inverter and mux about 190 ps before the ``div2`` tree starts, and
the partition adds about 145 ps. The ``clk_sys`` registers of the top were
delayed on purpose to meet the ``div2`` registers they exchange data with.
The flat hold miss is R8: the top delivers partition 3's three clock pins
up to 22 ps apart against the 10 ps the partition was hardened for. The
func-mode scan misses are paths that only shift uses; the top's bounds on
them name partition pins, which the flat netlist does not have.
