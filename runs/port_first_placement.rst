Partition: first synthesis and placement
=========================================

The first full-size ``orewa_port`` (RTL of commit 3d6402c, flow of commit
6c945a9, ``NUM_CONTEXTS`` = 80) was synthesized and taken through detailed
placement at the slow corner with scan flops, 5% derates and the setup
uncertainty in, with ideal clocks.

Synthesis gave 9,485 logic cells (buffers and ties aside), 3,482 of them
registers, and the two ring macros. That is less than half of the planned
20,000 cells, and it does not move much with the sizing parameter: 40
contexts would remove about 400 registers. We kept ``NUM_CONTEXTS`` at 80,
which brings the placed total of the chip nearest 99,000 (R13), and the
planned size is corrected in the plan.

The core was sized from the synthesized area at 54%: 91.64 x 46.44 um, 172
rows of 1,697 sites. The ring macros stand in the south-west corner, the
west one mirrored, with a 20.0 um channel between their pin edges (R17).

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS (ps)
     - TNS
     - hold WNS (ps)
   * - ``clk_sys``
     - +262
     - 0
     - +36
   * - ``div2``
     - +250
     - 0
     - +31
   * - ``div4``
     - +236
     - 0
     - +36
   * - ``rx_clk``
     - +447
     - 0
     - +30

Repair added 1,284 port buffers and a buffer tree on ``scan_en``, for 11,192
placed cells and taps at 57.6% of the core. A trial global route on M1 to M5
found no overflow at 20% usage. The 8 scan chains hold 459 to 523 flops, each
within one clock domain, so no lockup latch was needed. The stitched
netlist was proved equal to the RTL in about 5 s.

Nothing here needed pipelining. The hold figures are with ideal clocks and
decide nothing; the clock tree and hold repair came next
(``port_first_route.rst``).
