Top bench: first runs against the RTL
=====================================

The first run of the twelve top-level bench runs against the full RTL
(commit d6e12bb) passed only ``+test=registers``. Every run with traffic
failed the same way: in a slot visit that carries two words, lane 0 held
the visit's second word and lane 1 the next slot's word, and the first word
was lost. The workload printed ``FIGURE egress_gbps 39.07``.

::

   ERROR tx cycle ...: port 2 slot 40 shows port 1 slot 3 seq 12 and port 1 slot 4 seq 11

The cause was in the partition's read side. ``ing_data`` is a ``div2``
register, and it sampled the ring macro's read data, which changes at every
read edge, E0 included. In zero-delay simulation the divided clock rises a
delta after ``clk_sys``, so the ``div2`` register saw the new value; in
silicon it sees the old one. We now hold each ring word in ``clk_sys``
registers that change only at E1 before the ``div2`` registers take them,
so simulation and silicon agree. This is a rule for the whole design: a
``clk_sys`` signal read by ``div2`` or ``div4`` logic must not change at E0.

The same runs showed two more faults. A ``div_align_pulse`` that moved the
dividers put a slot 17 word into slot 16 of every port, because the
registered phase signal from the top could not mark the cycles that a hold
adds; the partition now takes the phase from a ``div2`` toggle of its own,
and ``ctl_phase`` was dropped (R29). A moved ``mframe_pulse`` repeated words,
first in the partition (a slot revisited inside its read pipeline) and then
in the switch (a slot cycle cut short left old rows in an ``I_p`` page). Both
were fixed at the cause, each with a unit test that fails on the old RTL.

Under sign-off's own Verilator build two runs still failed although they
passed in ours. Verilator's code for ``push_back`` and ``pop_front`` on an
element of the bench's array of queues, indexed by a variable, acted on a
stale copy, so protection events were lost or taken twice. The bench now
changes those queues through constant indexes only.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - runs passed
     - ``egress_gbps``
   * - first
     - d6e12bb
     - 1 of 12
     - 39.07
   * - partition fixed
     - cd1eaf5
     - 11 of 12 (``mframe`` failed)
     - 104.70
   * - switch fixed, sign-off build
     - 59ce5b5
     - 12 of 12
     - 104.70

The last row is sign-off's ``bench`` check: 19 of 19 items passed.
