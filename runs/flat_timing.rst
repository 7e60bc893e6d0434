Flat timing across the hierarchy
================================

Run C1 timed both levels flat (the top's netlist with four copies of the
partition, each copy with its own parasitics) and found func-mode setup
misses of up to -291 ps on scan paths between the top's scan pins and the
partitions' ``rx_clk`` flops:

.. code-block:: text

   func SS setup  -270.9  scan_in[55] -> u_port3/u_rx_write.ring_waddr[3]/SI
   func SS setup  -131    u_port1/u_rx_write.waddr_stage[4] -> scan_out[31]

The figures here are from the layout of run S3, with the flow's one SPEF
per level read at both corners, which is enough to judge the constraints.

Cause
-----

The flat run applied the partition's own bound on scan entry into
``rx_clk`` (888.9 ps, ``-ignore_clock_latency``) from the top's ``scan_in``
ports. In the flat design that bound covers the whole path from the west
edge: the top's 200 ps input delay, counted from the flat mean ``clk_sys``
arrival of 613 ps, and the top's long wires. The same block bounded
``rx_clk`` to ``clk_sys`` and ``div2`` up to the top's ``scan_out``, and it
applied both in shift mode, where neither level has such an exception.
Mapping the partition's port exceptions literally, from the copy's
``scan_in`` pins, gives the same -271 ps, because an exception on a
partition port becomes a whole-path bound in the flat design.

Fix
---

The flat run now maps only the crossings that lie wholly inside a copy,
which the top's own bounds cannot name: ``set_max_delay 888.9
-ignore_clock_latency`` and ``set_false_path -hold`` from ``rx_clk_<p>`` to
the ``clk_sys`` and ``div2`` register data pins of copy ``u_port<p>``, in
func mode only, with the partition's reason. That is 27 endpoints a copy
(the Gray count and level synchronizers, ``slot0_count_q`` and
``seq_error_held``). The paths from and to the partitions' scan and reset
pins are covered end to end by the top's own exceptions of the same kind.
A new bad case with an rx crossing inside a copy fails the flat check with
the mapping and passes without it.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - check
     - before (ps)
     - after (ps)
   * - func SS
     - setup
     - -270.9
     - +55.2
   * - func FF
     - hold
     - -0.9
     - -0.9
   * - shift SS
     - hold
     - +8.5
     - -411.2 on 548 endpoints
   * - shift FF
     - hold
     - -8.6
     - -270.1 on 550 endpoints

The shift-mode hold misses were hidden by the old mapping. Each is an
ingress pin into a framer-side flop of a partition (for example
``rx_data_1[7]`` to ``u_port1/u_rx_write.data_q[7]/D``). The top's shift
constraints count the ingress budgets from ``rx_clk_<p>``, which in the
flat shift design reaches no register, while the flops run on ``clk_sys``
through the rx clock mux with about 620 ps of latency. These D pins are not
selected in shift, so the misses are not functional. Counting those budgets
from ``clk_sys`` in the top's shift constraints gave +101.8 ps at SS and
+43.1 ps at FF in a trial, but its effect on the top's own sign-off was not
checked, so the constraint is unchanged and the misses stay listed under
``flat_timing``. The figures of the closing whole run are in its record.
