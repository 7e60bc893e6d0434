Release 1.3 ECO
===============

Release 1.3 adds the protection commands ``PROTECT_CMD`` (lockout and
forced switch) and ``PROTECT_ACTIVE`` to the top, as a functional ECO on
the routed top of release 1.2.1. ``rtl/``, ``constraints/``, ``flow/`` and
``tools/synth.tcl`` stay as release 1.2.1 has them, and ``make`` still
builds that release exactly. The function is specified in "Orewa-XC
interface" (Protection commands) and the plan (Protection commands, and
ECO of release 1.3).

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``rtl.patch``
     - The command register in the switch's register decode, its sampled
       copy beside the failed-port set and its egress copy, the choice of
       each direction with the commands, and the two registers' decode and
       read data (``orewa_protect``, ``orewa_switch_regs``,
       ``orewa_switch``).
   * - ``tb.patch``
     - The reference model with the commands, and seven runs of the bench
       (``cmd_force``, ``cmd_lockout``, ``cmd_port3``, ``cmd_compete``,
       ``cmd_race``, ``cmd_resets``, ``cmd_registers``). The locked twelve
       runs are unchanged.
   * - ``eco.mk``
     - Make targets: the patched copy of ``rtl/`` and ``tb/`` in
       ``build/orewa_xc_eco/sources``, its synthesis with the frozen script
       (the reference for equivalence), the layout, its GDS, the hand-off
       views, the project's checks and the CI checks.
   * - ``orewa_xc_eco.tcl``
     - The layout script on the frozen top's final database: it adds and
       connects the cells, places them near their loads with every frozen
       cell locked, clocks each new register from the nearest ``div2`` leaf
       with room, puts it into the nearest ``div2`` scan chain, routes the
       touched nets on M5 and below, repairs slew and hold on the ECO's own
       nets, and finishes as the frozen flow does.
   * - ``orewa_xc_eco.json``
     - The design as sign-off reads it: the patched copy and its bench.

``make eco-layout eco-gds eco-synth`` builds the ECO's top from release
1.2.1's, and ``signoff run signoff/orewa_xc_eco.toml`` judges it, with the
frozen table and the ECO's goals. ``make checks-eco`` runs the project's
checks on it. The runs are recorded in ``runs/eco_release_1_3.rst``.
