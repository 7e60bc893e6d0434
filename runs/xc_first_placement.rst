Top: first placement and global route
=====================================

The first top (RTL of commit d6e12bb, flow of commit cc85d43) was
synthesized with the partition as a hardened block, its views written from
the placed partition, and taken through placement and global route at the
slow corner with ideal clocks.

Synthesis gave 41,207 logic cells, 12,016 of them registers, and 14 macros
(the four partitions, eight TSIs and two map banks), against 19,000 cells
planned for the top. About 12,700 cells are inverters behind flops:
ASAP7's flops have only an inverted output, and synthesis keeps every
register at the RTL's polarity so that equivalence holds register by
register. Placement brought 51,629 cells, 23,668 of them buffers and
inverters, plus 10,146 taps.

The first placement spread the ``div2`` registers that drive a TSI macro and
those that take its read data up to 100 um from the macro. Holding each
pair's 1,888 such cells in its channel by a region moved the worst
``clk_sys`` path from +154 ps to +302 ps (on a stand-in partition view).

.. list-table::
   :header-rows: 1

   * - clock
     - placed WNS (ps)
     - global route WNS (ps)
     - placed hold (ps)
   * - ``clk_sys``
     - +180
     - +128
     - +38
   * - ``div2``
     - +206
     - +124
     - +26
   * - ``div4``
     - +233
     - +173
     - +59
   * - ``rx_clk_<p>``
     - +529
     - +531
     - +47

TNS was 0 for every clock. Global route (10 rounds) ended with no
overflow on any layer; 5.7% of the die stood above what detailed routing can
fill, the tightest over ``E_1`` at 123%. Nets spanning more than 100 um east
to west carry 42% of their horizontal length on M6 (R12); no layer was
forced. The congestion picture from OpenROAD's own global route came out
empty, so only the router's figures show congestion.

Paths to watch: the ``E_q`` flag-array read had 18 gate levels (+193 ps at
global route), and the registers that drive both the flag array and the
macro pins made repair build buffer chains in front of the macro. Both
were changed in the RTL afterwards (commit 5e6b020).
