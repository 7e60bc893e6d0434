Patches
=======

``rtl/`` and ``tb/`` hold the frozen sources of release 1.2.1 and stay as
they are. Every later change to the design or to its bench is a patch here.
``make`` copies both folders to ``build/sources``, applies the patches in
the order below and builds both levels from that copy, and sign-off's
configurations read it.

.. list-table::
   :header-rows: 1

   * - file
     - what it holds
   * - ``rtl.patch``
     - Release 1.3: the protection commands ``PROTECT_CMD`` (lockout and
       forced switch) and ``PROTECT_ACTIVE`` (``orewa_protect``,
       ``orewa_switch_regs``, ``orewa_switch``), specified in "Orewa-XC
       interface", Protection commands.
   * - ``align.patch``
     - Release 1.4: the context sweep of the alignment read side
       (``orewa_align``), so that a slot that the chip slot counter leaves
       out for a long time never delivers another slot's word (the plan,
       Context sweep).
   * - ``tb.patch``
     - The reference model with the protection commands, the seven runs of
       the commands (``cmd_*``) and the runs of the moved multiframe. The
       locked twelve runs are unchanged.

The release 1.3 ECO
-------------------

Release 1.3 added the protection commands as a functional ECO on the routed
top of release 1.2.1. Release 1.4 lays both levels out again from the
patched copy, so the ECO's own files are no longer part of the build or of
CI: ``eco.mk`` (its make targets), ``orewa_xc_eco.tcl`` (the layout script
on the frozen top's final database), ``orewa_xc_eco.json`` and
``signoff/orewa_xc_eco.toml`` (its sign-off configuration, with the frozen
table and its goals), and ``tools/eco_hooks.tcl``. They run at commit
ef3baee, where ``make signoff`` builds release 1.2.1, applies the ECO and
signs off all three configurations (run Q4, ``runs/closing_run_q4.rst``).
