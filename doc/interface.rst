Orewa-XC interface
==================

This document gives what is seen at the ports and registers of ``orewa_xc``
and of its port partition ``orewa_port``. It is written to verify from. The
design and its timing are described in the plan (doc/plan.rst).

Conventions
-----------

Port ``p`` is 0 to 3, and port 3 protects ports 0 to 2. A slot is 0 to 79.
A slot word is 256 bits wide and holds two 128-bit lanes: lane 0 is bits
[127:0] and lane 1 is bits [255:128]. Lane 0 always holds the older of two
words. Every reset is active low. All widths are in bits and all register
offsets are byte addresses.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_sys``
     - in
     - 1
     -
     - core clock, 1.125 GHz in ``func``, 200 MHz in ``shift``
   * - ``sys_rst_n``
     - in
     - 1
     - async
     - core reset
   * - ``mframe_pulse``
     - in
     - 1
     - ``clk_sys``
     - chip multiframe pulse, phases the chip slot counter
   * - ``div_align_pulse``
     - in
     - 1
     - ``clk_sys``
     - chip divider alignment pulse
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - scan shift when both are 1
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48 each
     - ``clk_sys`` in ``shift``
     - bits 0 to 15 are the top's chains, bit 16 + 8p + c is chain c of
       partition p
   * - ``s_axi_aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 16
     - ``div2``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``
     - in, out, in
     - 1, 1, 32
     - ``div2``
     - write data channel (no byte strobes: every write writes 32 bits)
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``div2``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 16
     - ``div2``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``div2``
     - read data channel
   * - ``rx_clk_<p>``
     - in
     - 1
     -
     - framer clock of port p, 818.7 MHz +/-100 ppm
   * - ``rx_rst_n_<p>``
     - in
     - 1
     - async
     - reset of the write side of port p
   * - ``rx_data_<p>``
     - in
     - 128
     - ``rx_clk_<p>``
     - demapped word, one every ``rx_clk`` cycle
   * - ``rx_slot_<p>``
     - in
     - 7
     - ``rx_clk_<p>``
     - slot number of the word, 0 to 79 in strict round-robin order
   * - ``rx_frame_<p>``
     - in
     - 1
     - ``rx_clk_<p>``
     - 1 with the slot 0 word that starts a multiframe
   * - ``rx_fail_<p>``
     - in
     - 1
     - ``rx_clk_<p>``
     - signal fail
   * - ``tx_data_<p>``
     - out
     - 512
     - ``div4``
     - slot pair: [255:0] slot 2k, [511:256] slot 2k+1, lanes as above
   * - ``tx_pair_<p>``
     - out
     - 6
     - ``div4``
     - k, 0 to 39
   * - ``tx_valid_<p>``
     - out
     - 4
     - ``div4``
     - one per 128-bit lane of ``tx_data_<p>``, bit i for bits
       [128i+127:128i]

The AXI4-Lite port runs on ``div2``, which the block divides from
``clk_sys``. The fabric samples and drives it on the chip's ``div2`` phase,
which ``div_align_pulse`` sets. The egress ports run on ``div4`` in the same
way.

Partition ports
---------------

``orewa_port`` has the ingress and egress ports of one port on its south
edge, without the ``_<p>`` suffix (``rx_clk``, ``rx_rst_n``, ``rx_data``,
``rx_slot``, ``rx_frame``, ``rx_fail``, ``tx_data``, ``tx_pair``,
``tx_valid``). The ports to the top are on its north edge:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_sys``, ``clk_div2``, ``clk_div4``
     - in
     - 1 each
     -
     - the three synchronous clocks
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - the core reset, ``sys_rst_n`` as it reaches the partition
   * - ``ctl_phase``
     - in
     - 1
     - ``clk_sys``
     - 0 in the ``clk_sys`` cycle that starts at a ``div2`` rising edge,
       1 in the other
   * - ``ctl_slot``
     - in
     - 7
     - ``div2``
     - slot to present, ``ING_LATENCY`` cycles ahead
   * - ``ctl_commit``
     - in
     - 1
     - ``div2``
     - one-cycle pulse: apply the shadow service mask from the egress word
       that is on ``egr_*`` in this cycle
   * - ``ing_data``, ``ing_valid``
     - out
     - 256, 2
     - ``div2``
     - ingress slot word and its lane-valid bits
   * - ``ing_fail``
     - out
     - 1
     - ``div2``
     - source-failed bit of the slot word
   * - ``ing_port_fail``
     - out
     - 1
     - ``div2``
     - port failed: signal fail or loss of alignment, extended and
       synchronized, for protection
   * - ``egr_data``, ``egr_valid``
     - in
     - 256, 2
     - ``div2``
     - egress slot word and its lane-valid bits
   * - ``egr_fail``, ``egr_written``
     - in
     - 1, 1
     - ``div2``
     - source-failed and written bits of the egress slot word
   * - ``egr_slot``
     - in
     - 7
     - ``div2``
     - slot of the egress word; even slots arrive in the ``div2`` cycle that
       starts at a ``div4`` rising edge
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 4, 32
     - ``div2``
     - configuration request, ``cfg_valid`` high for one cycle
   * - ``cfg_ack``, ``cfg_rdata``
     - out
     - 1, 32
     - ``div2``
     - one-cycle acknowledge 1 to 4 cycles after the request, read data
       valid with it
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - static
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``clk_sys`` in ``shift``
     - the partition's chains

Partition timing contract
-------------------------

- ``ctl_slot`` = n sampled at ``div2`` edge k gives the slot word of slot n
  on ``ing_*`` from edge k + ``ING_LATENCY`` (``orewa_pkg``) for one cycle.
- ``egr_*`` carries one slot word per ``div2`` cycle in slot order. The
  partition pairs slot 2k with slot 2k+1 by the parity of ``egr_slot``.
- ``ctl_commit`` is high in the cycle in which ``egr_*`` holds slot 0 of the
  first slot cycle switched under the new map. The active service mask takes
  the shadow value from that word on.

Register map
------------

Every register is 32 bits wide. A read of an unmapped address returns 0 with
SLVERR, and a write there is dropped with SLVERR.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - content
   * - 0x0000
     - ``ID``
     - RO
     - 0x4F58_0001
   * - 0x0004
     - ``SCRATCH``
     - RW
     - free for software, reset to 0
   * - 0x0010
     - ``COMMIT``
     - RW
     - write bit 0 = 1 to request a commit; read: bit 0 pending, bit 1
       shadow owned by the commit logic, bit 2 post-reset fill running
   * - 0x0014
     - ``COMMIT_COUNT``
     - RO
     - commits applied since reset, bits [15:0], wrapping
   * - 0x0020
     - ``PROTECT_STATUS``
     - RO
     - bits [3:0] failed-port set sampled at the last slot-cycle boundary,
       bits [11:8] live ``ing_port_fail`` of ports 0 to 3
   * - 0x0100 + 0x40p + 4i
     - ``PORT[p].REG[i]``
     - see below
     - partition p's configuration register i (0 to 15)
   * - 0x0400 + 4n
     - ``OVERRIDE[n]``
     - RW
     - slot n of port 3: bit w (0 to 2) = 1 lets port 3 protect slot n of
       working port w, reset to 0
   * - 0x1000 + 8t
     - ``MAP_LO[t]``
     - RW
     - shadow map row t, bits [31:0]
   * - 0x1004 + 8t
     - ``MAP_HI[t]``
     - RW
     - shadow map row t, bits [63:32]

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - i
     - name
     - access
     - content
   * - 0 to 2
     - ``MASK_SHADOW[i]``
     - RW
     - shadow egress service mask, slots 32i to 32i+31 (slots 64 to 79 in
       bits [15:0] of word 2), reset to 0
   * - 3 to 5
     - ``MASK_ACTIVE[i-3]``
     - RO
     - active egress service mask, same layout
   * - 6
     - ``PORT_STATUS``
     - RO
     - bit 0 extended fail level, bit 1 read side aligned to a frame
   * - 7
     - ``DROPPED``
     - RO
     - words dropped because the writer lapped them, bits [15:0],
       saturating
   * - 8
     - ``SEQ_ERRORS``
     - RO
     - slot sequence errors, bits [15:0], saturating
   * - 9
     - ``REALIGNS``
     - RO
     - re-alignments of the read side, bits [15:0], saturating

Counters clear only on ``sys_rst_n``. Registers 10 to 15 read 0.

Routing map row
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [7p+6:7p]
     - read address of ``I_p`` (p = 0 to 3); 80 to 127 read nothing
   * - [29+2q:28+2q]
     - crossbar select of ``E_q``: the ``I_p`` whose read word it takes
   * - [42+7q:36+7q]
     - write address of ``E_q``; 80 to 127 write nothing

The "no connection" row is 0xFFFF_FFF0_0FFF_FFFF. A row is written by
writing ``MAP_LO`` and then ``MAP_HI``: a ``MAP_LO`` write only loads a
staging register, and a ``MAP_HI[t]`` write writes the staged low word and
its own data into row t.
