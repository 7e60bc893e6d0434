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
words, and a slot word with one valid lane has it in lane 0 (lane-valid bits
01), so lane-valid bits 10 never occur. The payload of an invalid lane is
undefined. Every reset is active low. All widths are in bits and all
register offsets are byte addresses. A cycle number such as B + 6 counts
``div2`` cycles from the edge named, and "cycle x" is the ``div2`` cycle that
starts at edge x.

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
     - 56 each
     - ``clk_sys`` in ``shift``
     - bits 0 to 23 are the top's chains, bit 24 + 8p + c is chain c of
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

In ``func`` each ``scan_out`` bit follows the last flop of its chain once the
chains are stitched. That flop has no reset, so the bit carries no meaning
outside ``shift``.

``rx_clk_<p>`` must run at all times, reset or not. The block sees every
signal of port p on that clock, so a stopped clock is not seen as a
failure. No protection switch follows, and the port's slots leave in
service with no valid lane.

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
     - one-cycle acknowledge in one of cycles c + 1 to c + 4 for a request
       in cycle c, read data valid with it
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
- ``ctl_slot`` steps by one a cycle or jumps to 0, as the chip slot counter
  does. A slot that jumps leave unvisited, for any length of time, loses
  the words that the writer laps (counted in ``DROPPED``) and never carries
  another slot's word. The partition's context sweep relies on that order,
  and a sequence that the top never presents, such as a visit on a new
  context every fourth cycle, could slow it below once a slot cycle.
- ``egr_*`` carries one slot word per ``div2`` cycle in slot order. The
  partition pairs slot 2k with slot 2k+1 by the parity of ``egr_slot``.
  ``tx_pair`` is ``egr_slot`` / 2 (rounded down), so ``egr_slot`` 80 to 127
  leaves as AIS with ``tx_pair`` 40 to 63.
- ``ctl_commit`` is high in the cycle in which ``egr_*`` holds slot 0 of the
  first slot cycle switched under the new map. The active service mask takes
  the shadow value from that word on.
- ``orewa_port`` finds the ``div2`` phase of each ``clk_sys`` cycle from
  its own clocks, so no phase signal crosses from the top.
- ``egr_written`` = 0 marks an unwritten slot. ``egr_valid`` and
  ``egr_fail`` are then 0 and ``egr_data`` is undefined.
- ``cfg_valid`` high in cycle c gives ``cfg_ack`` in one of cycles c + 1 to
  c + 4 (c + 2 for ``orewa_port``), and a write takes effect by the edge
  that raises ``cfg_ack``. The top starts no new request before it has
  seen ``cfg_ack``.
- While ``ctl_rst_n`` is asserted the partition drives ``ing_valid`` = 0,
  ``ing_fail`` = 1, ``ing_port_fail`` = 1, ``cfg_ack`` = 0, ``tx_valid`` = 0
  and ``tx_pair`` = 0. After its release the partition serves a ``cfg_valid``
  sampled on the fourth ``div2`` edge or later, and drops one sampled
  earlier without ``cfg_ack``.

Register map
------------

Every register is 32 bits wide. A read of an unmapped address returns 0 with
SLVERR, and a write there is dropped with SLVERR. The unmapped addresses
include ``MAP_LO[t]`` and ``MAP_HI[t]`` for t of 80 or more and
``OVERRIDE[n]`` for n of 80 or more.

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
   * - 0x0028
     - ``PROTECT_CMD``
     - RW
     - protection commands, reset to 0: bit 0 ``LOCKOUT`` (lockout of
       protection), bits [6:4] ``FORCE`` (forced switch of working ports 0
       to 2)
   * - 0x002C
     - ``PROTECT_ACTIVE``
     - RO
     - bits [2:0] working ports switched to port 3 at the last slot-cycle
       boundary, bit 4 lockout in force at that boundary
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

Counters clear only on ``sys_rst_n``. Registers 10 to 15 read 0. A write to
registers 3 to 15 has no effect, because the top's register decode answers
it OKAY itself and sends the partition no request. Bits [31:16] of
``MASK_SHADOW[2]`` are ignored and read 0.

``REALIGNS`` counts every alignment of the read side, the first one after
``sys_rst_n`` included. Each ``rx_rst_n_<p>`` or loss of alignment leads to
an alignment, and losses that come again before the read side has aligned
lead to one alignment together. A capture that is lost again within 16
``rx_clk`` cycles may count together with the next alignment.
``SEQ_ERRORS`` is updated only at an alignment, with all errors that the
write side counted since the one before, up to 65,535 of them. The held
error count changes only when framing is acquired, so an alignment never
takes an error made after the slot 0 word that it aligned on. A slot 0 word
without ``rx_frame`` is not an error. A slot out of sequence, or
``rx_frame`` with a slot other than 0, is a loss of alignment, and a single
skipped slot number counts exactly one error and one alignment. ``DROPPED`` counts every word
that the writer lapped before it was read. The first word of each slot can be
lapped before the slot's first visit after an alignment, so ``DROPPED`` can
grow by at most 80 at each alignment, the first included, and never grows in
steady traffic at up to 100 ppm. The words of a slot that the chip slot
counter leaves out are counted about once a slot cycle as they are lapped,
not at the slot's next visit.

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
its own data into row t. There is one staging register for all rows, so the
t of a ``MAP_LO`` write does not matter. The staging register is not reset,
so a ``MAP_HI`` write after ``sys_rst_n`` that no ``MAP_LO`` write precedes
writes an undefined low word.

Map row t switches middle slot t. Two rules decide what an egress slot
carries:

- A read address of 80 to 127 reads an empty word (payload 0, both lane-valid
  bits 0, source-failed bit 0). If the row's write address for ``E_q`` is
  below 80, that egress slot is written with the empty word. It is not AIS,
  and it leaves with both lane-valid bits low if it is in service.
- When several rows of one slot cycle write the same ``E_q`` slot, the row
  with the highest middle slot wins, because it writes last. One ``I_p``
  slot can feed several egress slots (multicast).

Register behaviour
~~~~~~~~~~~~~~~~~~

Reads and writes of the registers above behave as follows, beyond their
content column.

- A write to a read-only register is dropped and answered OKAY.
- Address bits [1:0] are ignored.
- A write to ``COMMIT`` with bit 0 = 0 answers at once and does nothing. A
  write with bit 0 = 1 waits while the post-reset fill runs or a commit owns
  the shadow bank (bits 2 and 1), as given in `Ordering and races`_. Reads of
  ``COMMIT`` never wait.
- ``COMMIT`` bit 0 (pending) is set from the cycle after the commit request
  is taken until every partition has received ``ctl_commit``, which is B + 86
  for a commit that lands at boundary B (see `Timing at the ports`_). Bit 1
  (shadow owned) is set from the same cycle until B + 80, the last write of
  the shadow copy. Bit 2 (fill running) is set from the release of
  ``sys_rst_n`` until both map banks hold the "no connection" row in every
  row.
- ``COMMIT_COUNT`` counts when the map read bank switches, at B - 1, so it
  shows a commit before any traffic changes.
- ``OVERRIDE[n]`` holds bits [2:0], and its other bits read 0. A write whose
  last channel handshakes at edge h is used by every read of entry n in
  cycle h + 2 or later (ingress B - 1 + n, egress B + 3 + n).
- ``PROTECT_CMD`` holds bits 0 and [6:4], and its other bits read 0. It is
  sampled at each slot-cycle boundary together with the failed-port set, as
  given in `Protection commands`_. ``PROTECT_ACTIVE`` changes only at a
  boundary, at the same edge as ``PROTECT_STATUS`` bits [3:0].
- ``DROPPED``, ``SEQ_ERRORS`` and ``REALIGNS`` stop at 0xFFFF.
- A ``MAP_LO[t]`` read returns bits [31:0] of shadow row t as the bank holds
  it, not the staging register.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

Every ready is a register that rises for one cycle in answer to a valid
sampled high at the previous ``div2`` edge. A write takes its address and
data in either order or together, and is accepted when its first channel
handshakes. The responses come from registers. Counted in ``div2`` cycles
from the cycle in which ``arvalid`` (or ``awvalid`` and ``wvalid`` together)
is first high:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - target
     - ready
     - ``rvalid`` or ``bvalid``
   * - ``ID``, ``SCRATCH``, ``PORT[p].REG[i]`` write with i = 3 to 15,
       every unmapped address not listed below (0x0600 to 0x0FFF included)
     - cycle 1
     - cycle 4
   * - ``PORT[p].REG[i]`` read, ``MASK_SHADOW`` write
     - cycle 1
     - cycle 6 to 9
   * - ``COMMIT``, ``COMMIT_COUNT``, ``PROTECT_STATUS``, ``OVERRIDE``,
       ``PROTECT_CMD``, ``PROTECT_ACTIVE``, unmapped addresses in 0x0010 to
       0x00FF, 0x0400 to 0x05FF and 0x1000 to 0x1FFF
     - cycle 1
     - cycle 6
   * - ``MAP_LO``, ``MAP_HI`` write, when it need not wait
     - cycle 1
     - cycle 7
   * - ``MAP_LO``, ``MAP_HI`` read, when it need not wait
     - cycle 1
     - cycle 8

A transfer that waits (see `Ordering and races`_) answers that much later.
There is no timeout. A partition that never acknowledges holds the port until
``sys_rst_n``.

Timing at the ports
-------------------

The slot-cycle boundary B is the ``div2`` edge from which the partitions
present slot 0 on ``ing_*``. It cannot be seen at the ports, but every
boundary B shows on ``tx_*``, because pair 0 of the egress sweep that
belongs to B leaves at B + 10. After the release of ``sys_rst_n``,
``tx_valid`` and ``tx_pair`` stay 0 for about ten ``div4`` cycles, until the
slot delay line has filled. From then on ``tx_pair`` carries the same k on
all four ports, counts 0 to 39 without a gap and changes at every ``div4``
rising edge. The chip slot counter runs from the release and the first
``mframe_pulse`` sets it to 0, so that pulse can move ``tx_pair`` back to 0
once. The counts below are in
``div2`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - when
   * - pair 0 of the egress sweep of boundary B on ``tx_*``
     - B + 10, then pair k at B + 10 + 2k
   * - a word of ingress slot n of the slot cycle that starts at B (slot n on
       ``ing_*`` at B + n) on ``tx_*``, in egress slot s = 2k or 2k + 1
     - B + 170 + 2k
   * - a ``COMMIT`` write whose last channel handshakes at edge h
     - lands at the first boundary B with B >= h + 4
   * - first egress slot cycle under the new map on ``tx_*``
     - B + 90 (pair 0), on all four ports
   * - ``rx_fail_<p>`` reaching the pin in cycle t0
     - switch at the first boundary B with B >= t0 + 6. A boundary at
       t0 + 5 can already take it, by the phase of ``rx_clk``.
   * - egress bridge of that switch on port 3
     - from the egress sweep of B, pair 0 at B + 10
   * - ingress selector of that switch
     - from the ingress slot cycle that starts at B, on ``tx_*`` from B + 170
   * - a ``PROTECT_CMD`` write whose last channel handshakes at edge h
     - sampled at the first boundary B with B >= h + 3, then bridged and
       selected like a switch at B

For example, a ``COMMIT`` handshake 4 cycles before a boundary lands at it,
and one 3 cycles before lands 80 cycles later. The protection switch is never
later than the first boundary 8 or more cycles after ``rx_fail`` reaches the
pin, and it may be as early as the first boundary 5 or more cycles after.
For the two slot cycles after the switch, port 3 carries what ``E_w``
already held. Those are words of port w from before the failure, and AIS
where a word was read during the failure and so carries its source-failed
bit.

Protection commands
~~~~~~~~~~~~~~~~~~~

``PROTECT_CMD`` carries the two commands that protection software gives
besides signal fail. ``LOCKOUT`` (bit 0) stops all protection: while it is in
force, no slot of port 3 protects any working port, whatever has failed.
``FORCE`` bit w (bit 4 + w, w = 0 to 2) makes working port w count as failed
for protection, whether its signal has failed or not. The precedence is
``LOCKOUT`` first, then the failure of port 3 itself (nothing is protected,
as without commands), then ``FORCE`` and signal fail alike. In each slot n
the protected port is still the lowest-numbered working port that is
enabled in ``OVERRIDE[n]`` and is failed or forced. Two forced ports, or a
forced and a failed one, enabled in one entry therefore give that slot to
the lower port, and the other one is not protected in that slot. Note that
this ranks a forced switch with signal fail by port number, where G.808.1
ranks a forced switch above the signal fail of another working port.
Software that wants that order forces only the port it means to protect and
keeps the other ports out of the entries it shares. The map, the service
masks and the override table are not touched, and software may change the
command at any time. Protection stays revertive, as in release 1.2.1: there
is no wait-to-restore, and software that wants one sets ``FORCE`` for the
failed port and clears it when its own timer has run.

The command is sampled at each slot-cycle boundary B at the same edge as the
failed-port set, and goes to the egress bridge with the egress copy of that
set, so both directions switch from the same boundary, exactly as for a
signal fail (ingress from the slot cycle that starts at B, egress from the
sweep of B). The slave raises no ready while another transfer is in
progress, so h below is always the handshake of a transfer that is served
at once. A write whose last channel handshakes at edge h is sampled at the
first boundary B with B >= h + 3, and its ``bvalid`` is first high at h + 4
(cycle 6 in `AXI4-Lite timing`_). The boundary that takes the command
therefore lies between one cycle before the response and 78 cycles after
it, and no boundary after the response misses it. The egress bridge then
changes on ``tx_*`` from B + 10 and the ingress selector from B + 170.

``PROTECT_ACTIVE`` shows what the boundary decided. Bit w is set when
working port w is a candidate for protection, that is failed or forced,
while neither a lockout nor the failure of port 3 holds protection back.
Slot n then protects the lowest candidate enabled in ``OVERRIDE[n]``, so a
candidate that no entry enables, or that a lower candidate pre-empts in
every entry, is protected in no slot. Bit 4 is set while a lockout is in
force. ``PROTECT_STATUS`` keeps showing the failed-port set and the live
signal fail without the commands, and shows whether port 3 has failed.

``PROTECT_CMD`` holds bits 0 and [6:4]. Its other bits read 0, and writing
them has no effect. ``PROTECT_ACTIVE`` bits 3 and [31:5] read 0. There are
no byte strobes, so every write writes the whole command.

With ``PROTECT_CMD`` at 0 the block behaves exactly as release 1.2.1. The
windows after a command are those of a signal fail. When a command starts a
protection of port w at B, port 3 carries ``E_w``'s slot words from B + 10.
The destinations of port w's slot n still carry what ``I_w`` held, port w's
own words, until B + 169, and port 3's words from B + 170. When a command
ends it at B (``LOCKOUT`` set, or the last reason for port w cleared), port
3 carries ``E_3`` again from B + 10, the destinations of port w's slot n
carry port 3's words until B + 169 and then port w's own words, which arrive
as AIS while port w's signal has failed, and port 3's own slot n, pre-empted
until then, reaches its destinations again from B + 170.

Only ``sys_rst_n`` clears ``PROTECT_CMD``, together with its sampled copies
and the failed-port set. ``s_axi_aresetn`` and ``rx_rst_n_<p>`` leave it
alone. From the release of ``sys_rst_n`` ``PROTECT_CMD`` and
``PROTECT_ACTIVE`` read 0 until a written command is sampled, and a write
waits like any other transfer until the logic behind the port is ready (see
`Reset behaviour at the ports`_). A write accepted before ``sys_rst_n``
asserts never takes effect after the release. A port whose read side has
not yet aligned counts as failed, so after a reset a forced port is
protected only once port 3 has aligned.

Words that never leave as traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These words of port p never leave any egress port as traffic, unprotected
or protected:

- every word sent with ``rx_fail_<p>`` = 1,
- every word sampled on the second ``rx_clk`` edge after ``rx_rst_n_<p>``
  asserts or later, until the slot 0 word that frames the port again,
- every word from an out-of-sequence slot number until the next slot 0 word
  with ``rx_frame_<p>``,
- every word that the read side has not read when an out-of-sequence slot
  number or ``rx_rst_n_<p>`` reaches it.

A port reset is counted in ``rx_clk`` edges that sample the pins. No word
sampled on the second edge after ``rx_rst_n_<p>`` asserts or later is
written, and one sampled on the first may be. After the release the port
frames on the first slot 0 word with ``rx_frame_<p>`` sampled on the fourth
``rx_clk`` edge or later. One on the third edge may frame, and one on the
first or second never does.

Their egress slots show AIS or no valid lane instead. After such a run of
words ends, the first word of each slot that leaves again as traffic was
sent at most 128 + 81 word times after the end of the run (the fail hold and
one multiframe), in a slot that port 3 did not protect. A later first word
is a loss after recovery. A protected slot returns to port p's own words at
the revert (`Protection commands`_).

Ordering and races
------------------

The AXI4-Lite slave serves one transfer at a time, and each transfer
becomes exactly one request on the internal register bus. A transfer that
arrives while another is in progress waits until that one's response has
been taken. Transfers therefore take effect in the order in which the slave
accepts them, and a transfer that has to wait keeps every later transfer
waiting behind it. When a read and a write are both valid at one edge of an
idle slave, the kind that was not served last goes first, and after
``s_axi_aresetn`` that is the write. A write counts for this choice once
``awvalid`` or ``wvalid`` is high. A read and a write of one register
presented together therefore return the old value if the read goes first
and the new value otherwise. A read that follows the write of an RW register
returns the written value.

The table gives the outcome wherever two requests can meet on one address
or resource. "Waits" means that the transfer is accepted and its response is
held back until the condition ends.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - requests that meet
     - outcome
   * - shadow map access (``MAP_LO``, ``MAP_HI``) during the post-reset fill
     - Waits until ``COMMIT`` bit 2 is clear. A read then returns the
       "no connection" row.
   * - shadow map access during a commit, from the accepted request to the
       last copy write
     - Waits until ``COMMIT`` bit 1 is clear. A write then lands in the
       shadow bank after the copy and stays there for the next commit. A
       read returns the copied row (the active map) unless it was written
       since.
   * - ``COMMIT`` write during the post-reset fill
     - Waits until ``COMMIT`` bit 2 is clear, like a map access.
   * - two commits (a ``COMMIT`` write while an earlier commit owns the
       shadow bank)
     - The second write waits until the first commit's copy has finished
       (``COMMIT`` bit 1 clear, B + 81 for a first commit that lands at B).
       It is then a new request, pending together with the first, and lands
       at B + 160 at the earliest. ``COMMIT`` bit 0 and the service-mask lock
       stay set without a gap until the second commit's ``ctl_commit``.
       Both commits count in ``COMMIT_COUNT``. If the shadow was not written
       in between, the second commit leaves the traffic as it is.
   * - shadow map write against a commit
     - A write whose response came before the ``COMMIT`` write was accepted
       is part of the commit. A write that the slave accepts after the
       ``COMMIT`` write waits as above and goes into the next commit. Writes
       to ``MAP_LO`` and ``MAP_HI`` are not reordered.
   * - ``MASK_SHADOW`` write against a commit
     - A write whose response came before the ``COMMIT`` write was accepted
       is part of the commit. A later write waits from the accepted commit
       request until every partition has received ``ctl_commit``, so it never
       takes effect with that commit. ``COMMIT`` bit 0 stays set for the same
       time. A wait here holds every later transfer too, ``COMMIT`` reads
       included.
   * - ``OVERRIDE``, ``SCRATCH`` or partition register write (other than
       ``MASK_SHADOW``) during a commit
     - Never waits for the commit. An ``OVERRIDE`` write takes effect slot by
       slot as given below, whatever the commit is doing.
   * - ``MASK_SHADOW`` write against a read of ``MASK_ACTIVE``
     - Free. The active mask changes only at ``ctl_commit``.
   * - ``OVERRIDE[n]`` write against a protection switch
     - The entry is read each time slot n is processed, so the write takes
       effect in each direction from the next time that direction processes
       slot n. Software changes an entry only while neither port 3 nor a
       working port whose bit changes has failed. If it does otherwise, the
       ingress and egress directions of slot n can switch one slot cycle
       apart, and only slot n of the ports involved can carry one slot
       cycle of the wrong source or AIS.
   * - commit, service-mask change or override write at the same boundary
       as a protection switch
     - Both take effect from that boundary. The traffic is that of the new
       map and masks with the protection of the new failed-port set applied.
       A slot of port 3 that protects a working port must be in port 3's
       service mask, or it leaves as AIS.
   * - ``PROTECT_STATUS`` read at a boundary
     - Free. The read returns the failed-port set before or after the
       sample.
   * - ``PROTECT_CMD`` write at the same boundary as a signal fail or its
       end
     - Both are sampled at that boundary when the write meets B >= h + 3.
       The slot goes to the lowest enabled port that is failed or forced,
       unless the sampled ``LOCKOUT`` or port 3's failure holds protection
       back. A write that misses B is sampled at the next boundary, and the
       signal fail alone decides at B.
   * - ``PROTECT_CMD`` write against a commit or a service-mask change
     - Independent. Each takes effect at its own boundary. Where they meet
       at one boundary B, ``tx_*`` carries the old map and masks with the new
       egress bridge from B + 10, the new map and masks with the ingress
       selected under the old command from B + 90, and both new from
       B + 170. A bridged slot is judged by port 3's mask of the moment, so
       software commits port 3's mask first and writes the command once
       ``COMMIT`` bit 0 has cleared.
   * - ``OVERRIDE[n]`` write while a port is forced
     - As against a protection switch (below): a forced port counts as
       failed, so software changes an entry only while neither port 3 nor a
       working port whose bit changes has failed or is forced, or while a
       lockout is in force.
   * - ``PROTECT_CMD`` or ``PROTECT_ACTIVE`` read at a boundary
     - Free. ``PROTECT_CMD`` returns the last value written.
       ``PROTECT_ACTIVE`` returns the decision before or after the sample.
   * - read of a counter while it counts, or of ``COMMIT`` or
       ``COMMIT_COUNT`` at the boundary of a commit
     - Free. The read returns the value before or after.
   * - ``SCRATCH``, ``ID``
     - Never wait.

Reset behaviour at the ports
----------------------------

The AXI4-Lite handshake and response state is reset only by
``s_axi_aresetn``. ``sys_rst_n`` resets the logic behind the slave, and
while that logic is in reset the port behaves as follows:

- No new transfer is accepted. ``s_axi_awready``, ``s_axi_wready`` and
  ``s_axi_arready`` stay low while ``sys_rst_n`` is asserted and until the
  logic behind the port is out of reset. The half of a write whose other
  half was already taken can still be taken, so that the write completes.
- A response that is already valid is held until it is taken.
- A transfer accepted earlier completes with SLVERR, and a read returns 0
  with it.
- Every accepted transfer gets its response unless ``s_axi_aresetn`` is
  asserted.

The logic behind the port is ready 7 to 11 ``div2`` cycles after the
release of ``sys_rst_n`` (12.4 to 19.6 ns), by the ``div4`` phase and how
the synchronizers resolve. A ready can rise from the cycle after that, in
answer to a valid already waiting. The port stops taking transfers in the
``div2`` cycle after the first ``div2`` edge that follows the assertion of
``sys_rst_n``. A transfer whose valid is sampled at that first ``div2`` edge
keeps its turn and is served first when the port opens. A transfer whose
internal acknowledge comes in that same cycle also completes with SLVERR,
and such a write may or may not have taken effect before the reset cleared
the registers.

``s_axi_aresetn`` alone clears the handshake and response state within two
``div2`` edges of its assertion and drops a response that is waiting to be
taken. A request that had already reached the internal register bus still
completes inside the block, so a write caught in that way can take effect
without a response. The slave takes no new transfer until that request has
completed. The configuration is never reset by ``s_axi_aresetn``.

While ``sys_rst_n`` is asserted, ``tx_valid`` and ``tx_pair`` of every port
are 0. After the release every egress slot is unwritten and leaves as AIS,
with lane-valid bits from the pacer, until the first commit that connects
it. During ``rx_rst_n_<p>`` and until port p is aligned again, the egress
slots fed by port p show AIS (source failed) or no valid lane. The first
words after the alignment are fresh and in sequence. ``s_axi_aresetn`` and
``rx_rst_n_<p>`` do not touch ``tx_*`` otherwise.

Pulse timing
------------

Multiframe pulse
~~~~~~~~~~~~~~~~

``mframe_pulse`` is sampled on ``clk_sys`` and must be at least one
``clk_sys`` cycle wide. The top captures it in a ``clk_sys`` register and
holds it until the next ``div4`` edge, and the chip slot counter loads 0 only
on a ``div4`` edge. The delay from the pulse to slot 0 therefore depends on
the ``clk_sys`` phase within the ``div4`` cycle in which the pulse is
sampled. With e0 the ``clk_sys`` edge at which the pulse is first sampled
high and phi the divider count in the ``clk_sys`` cycle that starts at e0,
the chip slot counter holds 0 in the ``div2`` cycle that starts d ``clk_sys``
edges after e0, always at a ``div4`` edge. Only the rising edge of the pulse
counts, so a pulse wider than one ``clk_sys`` cycle loads once. Counted in
``clk_sys`` edges after e0:

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - phi
     - counter at 0, d
     - ``ctl_slot`` = 0 at the partitions
     - boundary B
     - pair 0 of its egress sweep on ``tx_*``
   * - 0
     - 4
     - 6
     - 20
     - 40
   * - 1
     - 3
     - 5
     - 19
     - 39
   * - 2
     - 2
     - 4
     - 18
     - 38
   * - 3
     - 5
     - 7
     - 21
     - 41

Pulses at counts 0, 1 and 2 of one ``div4`` cycle load the counter at the
same ``div4`` edge, and a pulse at count 3 loads it one ``div4`` cycle later.
After reset the counter runs free with even slots in the first half of a
``div4`` cycle, before the first pulse too. A pulse that moves the counter is
a traffic hit, which "Orewa-XC plan", Moving the multiframe, bounds.

Divider alignment pulse
~~~~~~~~~~~~~~~~~~~~~~~

``div_align_pulse`` is sampled on ``clk_sys``, must be high for at least one
``clk_sys`` cycle and must have been low in the cycle before. Only its
rising edge counts, so a longer pulse aligns on its first cycle. The
``div4`` rising edge that is aligned to the chip falls on the fourth
``clk_sys`` edge after the edge that first samples the pulse high. Until
then the dividers run to the end of their current ``div4`` cycle and hold
with ``div2`` and ``div4`` low, so the ``div4`` cycle in which the pulse
falls lasts 4 + h ``clk_sys`` cycles and no cycle is shortened:

.. list-table::
   :header-rows: 1
   :widths: 32 14 20 20 14

   * - divider count in the ``clk_sys`` cycle after the sampling edge
     - hold h, ``clk_sys`` cycles
     - ``div4`` low before the aligned edge, ``clk_sys`` cycles
     - ``div2`` low before the aligned edge, ``clk_sys`` cycles
     - that ``div4`` cycle, ns
   * - 0
     - 0
     - 3
     - 1
     - 3.556
   * - 1
     - 1
     - 4
     - 2
     - 4.444
   * - 2
     - 2
     - 5
     - 3
     - 5.333
   * - 3
     - 3
     - 6
     - 4
     - 6.222

A pulse on the chip phase (count 0) changes nothing. From the aligned edge
on, ``div4`` rises every fourth and ``div2`` every second ``clk_sys`` edge.
A second rising edge of the pulse before the aligned edge of the first moves
the aligned edge to four edges after the second, so the hold lasts longer
than the table gives. While traffic runs, the pulse must not rise again
within two slot cycles (160 ``div2`` cycles) of the aligned edge of the last
one, because the alignment ring has room for the hold of one pulse in a slot
cycle. Before the first pulse the divided clocks may
start in any phase and with short cycles, and in a four-state simulation
they are unknown. One
``div_align_pulse`` is required before the first release of ``sys_rst_n``,
and ``sys_rst_n`` never moves the dividers.
