Orewa-XC design review
======================

A review of the plan worked concrete cases through it before design work
started: area and pin counts against the floorplan, the timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Every finding below comes with the case that fails, and the
design has been changed for each one. R22 to R27 are six further failing
cases, and R28 and R29 were found in this project's own work; each is fixed
in the design as well. The state names the runs of the table of runs that
cover each row: W3 is the closing whole run (``make signoff`` from a clean
checkout), which runs sign-off's bench, gate simulation and every other
check at both levels and then the project's own checks; X1 and P1 are the
first placed runs. R30 to R35 were found by working the gated division of
the plan's clock trees through a small model netlist in the timer and the
simulator, before that structure was built; their states name run G1, its
first layout, which sign-off has not judged as a whole. R36 to R49 came
from a review of the bank and macro gates of release 1.2, worked from the
requirements and the plan's clocking, reset, commit, power and scan sections
alone before the gates were built; trial clock trees of the partition
(runs E1 to E4) and run G5 answer them. R53 to R55 were found
by the second bench (``tests/bench``), which was written from the plan and
the interface to catch mutants that the top-level bench lets through. R56
to R69 come from a review of the protection commands of release 1.3,
worked from the requirements and the plan's protection, commit, reset and
AXI4-Lite sections with the change written in, before its RTL patch was
written. The covering runs are the release 1.3 bench's (``eco/tb.patch``).
R70 and R71 were found by verification of release 1.3 and are answered in
release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 18 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - state
   * - R1
     - All TSIs swap pages on one edge. The ``E_q`` writes of middle slots 78
       and 79 arrive two cycles after the swap and land in the next page, so
       a commit that moves a connection from middle slot 79 to slot 5 loses
       one word of an unchanged connection, and the reverse move repeats one.
     - serious
     - The page bit is issued with the slot count or the map row and travels
       down each pipeline. Every TSI port swaps at its own offset, and the
       write and read sweeps of one page are exactly 80 ``div2`` cycles
       apart.
     - ``+test=switch``: connections through middle slots 0, 1, 78 and 79,
       a commit that moves one between 79 and 5 and back, every other
       connection checked word for word.
     - passed (W3)
   * - R2
     - Masks, map read bank and TSI pages all switch on the commit edge. The
       partitions then apply the new masks to a slot cycle still switched
       under the old map, which sends a stale row as traffic, and the first
       rows of the new slot cycle are read from the old bank.
     - serious
     - The commit is distributed for one ``div2`` edge and every unit applies
       it at its own fixed offset: the map read bank at B - L, the TSI
       pipelines at B and the partition masks with the first egress word
       switched under the new map.
     - ``+test=switch``: a commit that connects an unconnected egress slot
       and removes another, checked word for word at the switch-over.
     - passed (W3)
   * - R3
     - Port 3 carries no extra traffic and its mask marks slot 7
       unconnected. When port 0 fails, the bridge sends ``E_0`` slot 7 out
       on port 3, where the mask replaces it with AIS.
     - serious
     - An unconnected slot is told by the written bit beside ``E_q``, which
       travels with the word through the bridge. The partition mask only
       says which slots are provisioned, and port 3's mask includes every
       slot that protects a working port.
     - ``+test=protect``: protection switch of port 0 with port 3 idle. The
       protected traffic must leave port 3.
     - passed (W3)
   * - R4
     - AIS sent with both lanes valid in every slot gives 1.80 Gb/s a slot
       against 1.31 Gb/s nominal, 37% above an ODU4 port, in every slot from
       reset on.
     - serious
     - AIS replaces the payload only. Its lane-valid bits come from a pacer
       at the nominal 116.4 lanes a slot cycle.
     - ``+test=ais``: valid lanes of each AIS slot per slot cycle within one
       lane of nominal over a window.
     - passed (W3)
   * - R5
     - The ring position of the frame marker moves by 80 mod 128 every
       multiframe (97.7 ns) and crossed through one synchronizer per bit. A
       torn sample (80 to 32 changes three bits) places all 80 slots wrongly.
     - serious
     - Only the write count of the slot 0 word crosses. It changes only at a
       re-alignment and crosses as held data with a synchronized toggle.
     - Sign-off crossing check (qualified crossing). ``+test=ppm +ppm=100``
       and ``+test=ppm +ppm=-100`` with the slot of every word checked.
     - passed (W3)
   * - R6
     - ``rx_rst_n`` cleared the Gray write count. A change from 200 to 0
       flips several bits at once, so the read side can take up to 55 stale
       entries as new.
     - serious
     - ``rx_rst_n`` stops the writes and clears framing only. The count holds
       and then resumes in single steps, a restart level crosses, and the
       read side re-aligns on the next frame marker. Only ``sys_rst_n``
       clears the count.
     - ``+test=rxreset``: ``rx_rst_n`` alone in mid-traffic at several
       phases. No stale word may leave, and the first words after
       re-alignment must be right.
     - passed (W3)
   * - R7
     - The map row had no code for "no write". Unused rows (all zero) write
       ``E_1`` row 0 in middle slots 1 to 79, so port 1 slot 0 carries port
       0 slot 0.
     - serious
     - Write addresses 80 to 127 write nothing. After ``sys_rst_n`` the
       hardware fills both banks with "no connection" rows before any map
       access is answered.
     - ``+test=ais``: reset, program one connection, every other egress slot
       must be AIS.
     - passed (W3)
   * - R8
     - The partition is hardened with its three clocks aligned at its pins,
       but the top can add an offset between ``div2`` and ``div4``. The
       gearbox hold at the common edge has about 20 ps at FF, so 512 bits
       fail in every copy, and only flat timing shows it.
     - serious
     - The partition builds its ``clk_sys``, ``div2`` and ``div4`` trees to
       one insertion delay, the top delivers the three pins within 10 ps of
       each other, and the partition constraints carry an inter-clock hold
       margin.
     - Flat timing across the hierarchy at FF in both modes. The six-pair
       slack report.
     - passed: flat timing and the six clock pairs (W3); the three clock
       pins of each partition within 7.6 ps at most (clock tree check, W3)
   * - R9
     - The single port of the shadow map bank is claimed twice. An AXI4-Lite
       write just before the boundary meets the read of the new active bank,
       two commits in a row race the last rows of the copy, and reads during
       the copy get no free cycle.
     - serious
     - The commit logic owns the shadow port from the accepted request to
       the last copy write, and shadow accesses wait. A second commit waits
       for the first boundary after the copy. A commit lands at the first
       boundary at least D + L cycles after the request, and ``COMMIT`` bit 0
       shows it pending.
     - ``+test=switch``: a commit requested in each of the last 8 cycles
       before a boundary, two commits back to back, shadow reads and writes
       racing a commit and its copy.
     - passed (W3)
   * - R10
     - ``sys_rst_n`` reset the divider flops, which then restart on any
       ``clk_sys`` edge. ``div2`` and ``div4`` end up as much as 2.67 ns off
       the fabric and the mappers, and the first AXI4-Lite access fails.
     - serious
     - ``sys_rst_n`` does not reset the dividers. Only ``div_align_pulse``
       sets their phase, and one pulse is required before the first release
       of ``sys_rst_n``.
     - ``+test=sysreset``: ``sys_rst_n`` alone in mid-traffic, then an
       AXI4-Lite access in the first cycle after release, with the fabric and
       mapper models on the chip phase.
     - passed (W3)
   * - R11
     - In ``shift`` the clock mux bypasses the divider flop, so the ``div2``
       registers lose its clock-to-output. The hold lead of the TSI macros
       falls by about 40 ps at FF and about 2,130 TSI inputs fail hold.
     - serious
     - The ``shift`` leg of each divider clock mux carries a hold buffer
       matched to the divider flop's clock-to-output, 3 ps long at FF. The
       macro clock lead is sized at FF in both modes.
     - Sign-off hold slack in ``shift`` at FF. Flat timing in ``shift``.
     - passed at each level and flat in ``shift`` (W3)
   * - R12
     - The 1,536 east-west bus wires need 117% of the M6 tracks over the TSI
       row and 211% of the band's M4.
     - serious
     - The buses run on M6 over the TSI row, the band and the partitions
       (about 2,600 tracks) with M7 for the north-south jogs. M4 in the band
       is left to local wiring.
     - Global route of the top with its congestion map and no overflow, in a
       run record.
     - passed (X1, W3)
   * - R13
     - Cells counted at synthesis alone. The tree, repair and hold buffers
       add 8 to 24% on this kit, so 99,000 synthesized cells become 111,000
       to 127,000 placed, and ``NUM_CONTEXTS`` moves the total by only about
       4%.
     - serious
     - Cells are counted at synthesis and at the first placed run after
       repair. ``NUM_CONTEXTS`` is set on the placed total, and if the total
       is still off the planned size is corrected in the documents.
     - Cell counts in the runs table, at synthesis and after placement and
       repair.
     - counted (P1, X1, S3, W3); planned size corrected, open
   * - R14
     - A ``div_align_pulse`` that re-phases the dividers by a jump can make
       one ``div4`` cycle 2.67 ns long.
     - minor
     - A re-alignment lets the dividers run to the end of their ``div4``
       cycle and holds them until the aligned edge, so no cycle is ever
       shortened.
     - ``+test=align``: ``div_align_pulse`` at each phase in mid-traffic,
       with an assertion on the shortest ``div2`` and ``div4`` high and low
       times seen at the ports.
     - passed (W3)
   * - R15
     - ``mframe_pulse`` and ``div_align_pulse`` are independent, so slot 0 can
       reach the gearbox in either half of a ``div4`` cycle and a pair is
       lost.
     - minor
     - The slot counter loads only on a ``div4`` edge, and the gearbox pairs
       by slot parity.
     - ``+test=mframe``: ``mframe_pulse`` at both ``div4`` parities.
     - passed (W3)
   * - R16
     - A context phase of 7 bits (the ring index) cannot tell a word 50
       writes ahead from one written 78 writes ago.
     - minor
     - Contexts hold a write count of 8 bits with the lap bit.
     - ``+test=ppm`` at +100 and -100 ppm.
     - passed (W3)
   * - R17
     - Two ring macros side by side cannot both face the logic, and stacked
       they need 67.2 um of a 55 um partition.
     - minor
     - The two pin edges face each other across a channel of at least 14 um.
     - Floorplan check script (macro orientation, channel width).
     - passed (floorplan check, P1)
   * - R18
     - TSI pair 3 centred over partition 3 runs 40 um into the keep-out.
     - minor
     - The pairs are packed westward and the row ends west of x = 430 um.
     - Floorplan check script (keep-out, no cell and no wire below M6).
     - passed (keep-out check, Q4): on the final DEF of ``orewa_xc``
       and of ``orewa_xc_eco`` it found no cell, special or routed wire
       or via, pin shape or fill on M1 to M5 in the square
   * - R19
     - Three budget rows were wrong. The TSI read row charged ``clk_sys``
       uncertainty although ``div2`` captures, the write row left out the
       macro clock lead and the OCV, and the ring margin left out the
       crossing latency (7 cycles, not 11).
     - minor
     - The rows and the margin are recomputed in the specification. With the
       read side as built and the crossing bound of the constraints, the
       margin is 5 cycles.
     - Placed timing reports in the run records.
     - passed (run records)
   * - R20
     - ``shift`` defined only a scan clock, so the six-pair report had nothing
       in ``shift`` and the names of flat timing did not match.
     - minor
     - ``clk_sys``, ``div2`` and ``div4`` keep their names in both modes.
     - The six-pair slack report in both modes.
     - passed: 24 of 24 pair results met (W3)
   * - R21
     - Moving ``mframe_pulse`` backwards leaves slots waiting up to 158
       ``div2`` cycles, beyond the ring, and a commit in flight switches on
       the old boundary.
     - minor
     - The move is specified as a traffic hit of at most eight slot cycles,
       with words lost or AIS but never repeated, reordered or stale, and a
       commit in flight is re-timed to the new boundary.
     - ``+test=mframe``: ``mframe_pulse`` moved in mid-traffic, checked
       against the stated hit.
     - passed (W3)
   * - R22
     - An override entry that names one preselected working port cannot
       give 1:3 protection. If entry n names port 0 and port 1 fails, slot n
       of port 1 is lost although port 3 has the slot free.
     - serious
     - Each entry has one enable bit per working port. At each boundary the
       protected port of slot n is the lowest-numbered failed working port
       whose bit is set, and nothing is protected while port 3 has failed.
     - ``+test=protect``: protection switch with ``rx_fail`` at several
       phases of the slot cycle, two working ports failed, and port 3
       failed.
     - passed (W3)
   * - R23
     - Words written during signal fail wait up to a slot cycle in the ring
       and are read as good after the fail clears. A failure shorter than a
       slot cycle can also fall between two boundary samples and never
       switch.
     - serious
     - The fail level is held for 128 words after the last failed word, and
       the write count lags the level by at least two ``rx_clk`` cycles. A
       word written during a failure is therefore read with the level high,
       and every failure spans at least one boundary.
     - ``+test=protect``: a failure of one word, still seen at a boundary.
     - passed (W3)
   * - R24
     - One pacer common to the AIS slots of a port gets the total rate right
       but can run a single slot up to 10% fast.
     - serious
     - Each partition runs a nominal-rate round-robin word counter in which
       word i belongs to slot i mod 80. An AIS slot marks valid the one or
       two words that the counter gave it since its previous visit.
     - ``+test=ais``: valid lanes of each AIS slot, per slot, within one lane
       of nominal over a window.
     - passed (W3)
   * - R25
     - A service-mask write meant for the next commit reaches a partition
       after the commit request and before that partition's ``ctl_commit``,
       so it takes effect with the previous commit.
     - serious
     - The masks are flops and ``ctl_commit`` copies shadow to active in one
       cycle. The top holds shadow-mask writes waiting, and the commit
       pending, from the accepted request until every partition has received
       ``ctl_commit``.
     - ``+test=switch``: a service-mask write just after the commit request,
       which must go into the next commit.
     - passed (W3)
   * - R26
     - A core reset alone dropped AXI4-Lite transfers already accepted, so the
       fabric waits for a response forever.
     - serious
     - Only ``s_axi_aresetn`` resets the handshake and response state. During
       ``sys_rst_n`` no new transfer is accepted, a valid response is held
       until taken, and an accepted transfer completes with SLVERR.
     - ``+test=sysreset``: ``sys_rst_n`` while an accepted read waits for a
       partition, and each reset alone in mid-traffic with an access in the
       first cycle after it ends.
     - passed (W3)
   * - R27
     - A ``mframe_pulse`` of one ``clk_sys`` cycle can fall between the
       ``div2`` or ``div4`` edges that sample it, and the slot counter is
       never phased.
     - serious
     - The pulse is captured in a ``clk_sys`` register and held until the
       next ``div4`` edge, where the counter loads 0. The pulse must be at
       least one ``clk_sys`` cycle wide.
     - ``+test=mframe``: ``mframe_pulse`` one ``clk_sys`` cycle wide at each
       of the four ``clk_sys`` phases of a ``div4`` cycle.
     - passed (W3)
   * - R28
     - The plan gives the top 16 scan chains of at most 600 flops, which hold
       9,600 flops. The top's RTL holds about 12,000.
     - serious
     - The top has 24 chains (``scan_in`` and ``scan_out`` bits 0 to 23), so
       each stays under 600 flops. The partitions keep 8 chains each, wired
       straight to bits 24 to 55.
     - Scan stitching report and the project's scan flush of the top.
     - passed (scan flush, W3)
   * - R29
     - A phase signal registered in the top (``ctl_phase``) reaches the
       partition one ``clk_sys`` cycle late and cannot mark the extra cycles
       of a divider hold, so the partition's ring reads slip by one word in a
       re-alignment.
     - serious
     - ``ctl_phase`` is dropped. The partition compares a ``div2`` toggle of
       its own with a ``clk_sys`` sample of it and makes no ring read in a
       cycle that a hold adds.
     - ``+test=align``: ``div_align_pulse`` at each divider count in
       mid-traffic, every word checked.
     - passed (W3)

   * - R30
     - The divider is clocked at the trunk end, about 100 ps before the
       partition gates, whose chains are delayed to the aim. A gate's enable
       for the next cycle leaves the divider at edge k and can reach the
       gate before its latch closes at the same edge. In the model netlist
       the hold slack at partition 2's gates was +0.6 ps at SS and -2.7 ps
       at FF without margins, and -17.0 and -16.4 ps with the 5% derate and
       8 ps of hold uncertainty. A miss makes that partition's ``div2`` rise
       one ``clk_sys`` cycle early, or gives a runt pulse.
     - serious
     - Clock the divider no earlier than the latest gate. Its registers
       hang on the top's ``clk_sys`` tree, which is aimed 30 ps ahead of
       the top's ``div2`` registers and so after every gate (in the model,
       a late divider gave +95.4 ps at SS and +50.5 ps at FF).
     - Clock-gating setup and hold of all 14 gates at SS and FF in both
       modes, and a netlist simulation through a re-alignment asserting
       that all five ``div2`` gates rise in one cycle.
     - fixed in the flow; G1's own timing, gating checks included, meets
       hold (+9.0 ps), and sign-off's slack group passed in the whole run
       G4 (release 1.1, both modes, all corners, the 14 gates' clock-gating
       checks among its paths); the project's four-state check, on G4's
       netlists, holds the five ``div2`` gates (and the five ``div4`` and
       four ``clk_sys`` gates) in step at every sample through a second
       alignment, and fails on ``tests/cases/four_state_gate_step_xc.sv``
   * - R31
     - Synthesis turns a gate whose enable is tied high into a wire. The
       partition's ``clk_sys`` pin then arrives one gate delay (25.0 ps at
       SS, 14.2 ps at FF in the model) ahead of its divided pins, which
       breaks the 10 ps window and the 24 ps inter-clock hold margin.
     - serious
     - Keep every gate through synthesis by a ``dont_touch`` attribute
       in the gate wrapper.
     - The clock-tree step stops unless it finds 14 gates.
     - fixed (G1's netlist holds 14)
   * - R32
     - The gate is about 60 ps (SS) and 35 ps (FF) faster than the divider
       path, so the top's ``div2`` registers move earlier and the TSI macro
       lead of 70 ps at FF falls to about 35 ps if the macro chains are
       left as they are.
     - moderate
     - Tune the TSI chains again on the new arrivals. The gate's rising
       arc is the same in both modes, so one tuning serves ``func`` and
       ``shift``.
     - Flat hold at FF on the TSI pins in both modes, with the lead
       reported.
     - open: in G1 and G4 the leads of ``I_0`` and ``E_0`` are 40.6 and
       53.5 ps at FF, against 70; flat hold at the TSI macro pins at FF is
       met in both modes in G4 (worst +26.2 ps), paid for with hold cells
   * - R33
     - At zero delay a register on a gated clock takes the old value of a
       ``clk_sys`` register that changes at the same edge, as silicon does.
       On the flop-made clock it took the new value. The plan's Phase
       signals paragraph gives the old order as its reason.
     - minor
     - Keep the rule that such registers never change at an edge where the
       capturing clock rises, and give the new reason in the plan.
     - The bench's phase, TSI and gearbox runs on the gated RTL.
     - passed (sign-off's bench, mutants and coverage on 19bdd1d)
   * - R34
     - The constraints assert the gated waveform (``-edges``). The timer
       would pass an enable that is one count off or one that fires during
       an alignment hold.
     - moderate
     - An assertion in the clocking unit that each gate output rises only
       where ``sys_count`` becomes 0 or 2 (``div2``) or 0 (``div4``), never
       while it is held at 3.
     - The bench's alignment run at every divider phase, with the
       assertion on.
     - passed in the project's simulator: the clocking unit asserts it at
       all ten divided gates (the top's two, each partition's ``div2`` and
       ``div4``); the bench's ``align``, ``sysreset``, ``workload`` and
       ``mframe`` runs pass with it, and ``align`` fails on
       ``tests/cases/div2_enable_odd.patch``; sign-off's bench group passes
       on 7751e2f (19 of 19 items)
   * - R35
     - While the enable is unknown the gate output is unknown in every high
       phase of ``clk_sys``, as the divider flop's was. The kit's gate model
       is a primitive latch that the bench's compiler does not accept for
       netlist runs.
     - minor
     - The alignment loads a known count before the aligned edge, as now. A
       behavioural gate model goes with the project's netlist runs.
     - Four-state netlist run from unknown that asserts all 14 gate outputs
       known from the aligned edge on.
     - passed: the project's simulator takes the kit's gate model, so no
       behavioural model was written; its four-state check asserts all 14 gate outputs known from the end of the alignment wait
       and rising at their rates, on the RTL and on G3's netlists; it fails
       without the alignment (10 gates unknown)
   * - R36
     - A gated bank with a synchronous reset gets no edge while its enable,
       made only of its load condition, stays low through a core reset, so
       it keeps its old value after the reset.
     - serious
     - Every gated bank's enable includes the reset that clears it. No
       register bank with a reset is gated in this release (the rx error
       and held-count banks were gated so in G5 and then left out), and the
       alignment contexts, which have no reset, stay ungated.
     - The bench's ``sysreset`` (seeds 1 and 2) and ``rxreset`` runs with
       the gates' assertions live.
     - passed in the project's simulator on 7edc132 (``scripts/gate_bench.sh``)
   * - R37
     - The plan would remove a ``div2`` gate that comes out late in layout,
       but the gate replaced the bank's multiplexers in the RTL, so removing
       it in layout changes the function.
     - serious
     - Gate or multiplexer is decided in the RTL from a trial clock tree.
     - Trial trees E1 to E4 of the partition: every ``div2`` gate made its
       branch 15 to 25 ps later, so the partition's ``div2`` banks keep
       their multiplexers.
     - done (plan, Bank and macro gates)
   * - R38
     - A minimum-length core reset that overlaps a divider hold gives
       ``div4`` three edges instead of four, so a ``div4`` register with a
       synchronous reset may miss it.
     - moderate
     - None needed so far: the reset synchronizers assert at once, and the
       registers behind them reset on the second edge of their clock, so
       the three ``div4`` edges of the case suffice.
     - The second bench's ``resethold`` run (``tests/bench``): a 16-cycle
       ``sys_rst_n`` placed just after a ``div4`` edge, across a three-cycle
       hold, then the state, a commit and traffic.
     - not shown to fail: passed in the simulator on a7a939e's RTL, and in
       sign-off's bench and mutant checks of run G8
   * - R39
     - In a cycle that a divider hold adds, a ``clk_sys`` gate whose enable
       comes from the ``div2`` phase may pass an edge that reads the ring
       once too often.
     - serious
     - The ring's read gate is enabled by ``ren`` itself, which is low in an
       added cycle because the read side reads nothing there. The capture
       banks are not gated.
     - The bench's ``align`` and ``mframe`` runs with the ring gate's
       assertion live.
     - passed in the project's simulator on 7edc132
   * - R40
     - One gate over a bank that is written in parts (a service mask written
       by 32-bit words) loads the words not written.
     - serious
     - One gate for each part, or none. The service masks are not gated in
       this release.
     - None needed while the masks keep their multiplexers.
     - closed by design
   * - R41
     - A gated branch comes later than the ungated sinks of its clock, so
       paths into it lose hold, and the ring's read clock may come after the
       registers that drive the ring's address.
     - moderate
     - The flow repairs hold at FF in both modes, with the gates in place.
     - Sign-off's hold at FF in both modes on G5.
     - passed in G5 (sign-off's hold +6.7 ps at the partition, +2.1 at the
       top); flat timing missed by 4.7 ps on two top input paths with no
       gate on them (``runs/gating_g5.rst``)
   * - R42
     - A gate on either side of the ``div2`` to ``div4`` gearbox eats its
       hold margin of about 20 ps at FF.
     - moderate
     - The gearbox, the TSI data stages, the phase registers and the
       synchronizers are never gated.
     - The six-pair report on G5.
     - closed by design
   * - R43
     - The TSI gate's enable path ends at the gate's clock pin, ahead of the
       macro pin, and a gate in the macro's chain shrinks its lead at FF.
     - moderate
     - The gate stands beside the macro at the end of its chain, and the
       chain is tuned with the gate in it. The enable comes from ``div2``
       request registers and the ``clk_sys`` phase flop, all launched by
       ``clk_sys`` edges.
     - Gate enable slack at the top's global route: +170.7 ps at SS, +107.2
       at FF; sign-off's timing of the gates on G5.
     - passed in G5 (sign-off's timing, gating checks included); the west
       pair's leads fell to 36 ps at FF, see R32
   * - R44
     - The assertion that a gated clock rises only with its enable misses a
       gate that passes too few edges, ``shift``, and netlists.
     - moderate
     - Too few edges leave a macro or bank behind, which the bench's data
       checks find. The partition's gates also assert every edge in
       ``shift``. Netlists are run by sign-off's gate-level simulation.
     - ``scripts/gate_bench.sh`` on the workload; bad cases
       ``tests/cases/*_gate_open.patch``; sign-off's gatesim on G5.
     - passed in the project's simulator on 7edc132; sign-off's gatesim on
       G5 failed on the bench's scan-shift window, not on a gate
       (``runs/gating_g5.rst``)
   * - R45
     - An enable that is unknown after power-up makes its gated clock
       unknown, and an RTL run may pass where a netlist run fails.
     - moderate
     - Each enable is made of registers that the reset clears.
     - The four-state reset check on G5's netlists. It checks the divider
       gates by name and the design's control outputs, and from release
       1.2's partition bank gates on every clock-gating cell of the design
       as well, whatever its name.
     - passed on G5's netlists, with all 26 gates of G5 named and known
       from the settle point; fails on ``four_state_bank_gate_xc.sv``; the
       cell-wide part passed on the RTL of T1 (220 gate cells) and fails on
       ``four_state_stale_gate_port.sv``
   * - R46
     - A scan link from an ungated flop into a gated bank can miss hold in
       ``shift``, and a test enable of ``test_mode`` leaves the enables'
       logic unobserved by scan.
     - minor
     - The flow repairs hold in ``shift`` too. This project tests scan by
       flush only and has no capture mode, so the enables are tested by the
       bench, not by scan.
     - Scan flush of both levels' chains on G5's netlists.
     - passed in G5
   * - R47
     - A map gate enabled by anything but the bank's own ``ce_in`` would
       drop the commit's copy writes.
     - serious
     - The gate's enable is the very net that drives ``ce_in``.
     - The bench's ``switch`` and ``registers`` runs (commits with copies).
     - passed in the project's simulator on 7edc132
   * - R48
     - Scripts or constraints that find the divider gates by cell would take
       the new gates for clock sources.
     - moderate
     - The constraints find the divider gates under the clocking unit by
       name, and scan stitching follows a bank gate to its clock.
     - Sign-off's timing group (clocks) on G5.
     - passed in G5
   * - R49
     - A protection switch that needs a gated bank to change would wait for
       an edge.
     - moderate
     - No gated bank lies on the fail or override path.
     - The bench's ``protect`` run.
     - passed in the project's simulator on 7edc132
   * - R50
     - The bench's scan-shift window expects ``s_axi_arready`` to rise and
       never stay high for two ``clk_sys`` cycles, which in a netlist
       depends on where stitching puts ``arready_q`` and ``settle[2]``; in
       G5 ``settle[2]`` headed a chain and the top's gate-level ``align``
       runs failed.
     - serious
     - ``settle[2]`` follows ``arready_q`` directly on its chain, so the
       ready output in ``shift`` is high only in the cycle after
       ``arready_q``'s shifted content rises (see the plan's Scan section).
     - The bench's ``align`` run on trial layout T1's netlists in the
       project's simulator; sign-off's gatesim on G7.
     - passed on T1 (``s_axi_arready`` rose 16 times in the 64 cycles) and
       in G7 (gatesim 24 of 24)
   * - R51
     - Hold repair on missed ends at 5 ps leaves ends that flat timing
       across the hierarchy reads 4 to 7 ps worse, where input budgets count
       from a partition's clock pin; G5 missed flat hold by 4.7 ps at FF.
     - moderate
     - Missed ends are padded to 10 ps in the partition and 15 ps at the
       top at detailed route and ECO.
     - The project's flat timing check on G7.
     - passed in G7, but by 1.3 ps on ``s_axi_wdata[22]`` at FF, where
       sign-off at the top reads +8.7 ps: the gap between the partition's
       timing view and the flat tree stays, and is listed as a weakness;
       in G8 the worst flat hold at FF is +6.9 ps, inside a partition
   * - R52
     - The partition's ``div2`` bank gates make their banks' clock later
       than the ungated ``div2`` sinks, which can push the partition's
       latest ``div2`` sink over 420 ps at the far partition.
     - serious
     - Built only once the partitions had about 40 ps of ``div2`` room
       (G5); judged on trial layout T1 before the whole run.
     - The project's clock tree check on T1 (flow's extraction) and on G7.
     - T1: the partition's latest ``div2`` register 144.6 ps from its pin
       (G5 142.1); G7: 408.2 ps from the top's pin against 420, with 28.0 ps
       of ``div2`` skew inside the partition; passed
   * - R53
     - 300 sequence errors that all come before one alignment of the read
       side (framing lost on the word after each frame marker) read 44 in
       ``SEQ_ERRORS``: the write side counted in 8 bits, and the read side
       added the difference modulo 256.
     - serious
     - The write side's count, its held copy and the read side's copies
       are 16 bits wide, as wide as ``SEQ_ERRORS`` (commit a7a939e).
     - The second bench's ``burst`` run, which fails on the 8-bit count.
     - passed in the simulator on a7a939e, and in run G8
   * - R54
     - The interface said that each loss of alignment adds one to
       ``REALIGNS``, but losses that come again before the read side has
       aligned lead to one alignment, which the count takes once (300
       losses in ``burst`` added 1).
     - minor
     - The interface now says what the plan says: ``REALIGNS`` counts the
       read side's alignments.
     - The second bench's ``errors`` and ``burst`` runs.
     - passed in run G8
   * - R55
     - The interface said that ``tx_pair`` counts without a gap from the
       release of ``sys_rst_n``, but it stays 0 with ``tx_valid`` low until
       the slot delay line has filled, and the first ``mframe_pulse`` can
       move it back to 0 once.
     - minor
     - The interface now gives both.
     - The second bench's ``slots`` and ``resethold`` runs.
     - passed in run G8
   * - R56
     - A forced switch and a signal fail are ranked by port number: with port 0
       failed and port 1 forced on one entry, port 0 takes the slot, and with
       the ports swapped the forced one does. G.808.1 ranks a forced switch
       above the signal fail of another working port.
     - minor
     - None in the design: the specification asks for FORCE and signal fail
       alike, the lowest port first. The interface now says so and names the
       difference from G.808.1, with what software does to get that order.
     - ``cmd_compete`` (two forced ports, and a forced and a failed port, on
       one entry)
     - passed in the simulator (release 1.3 bench, ``cmd_compete``); it fails
       with the G.808.1 order in the model
   * - R57
     - ``PROTECT_ACTIVE`` bits [2:0] were called the ports switched to port 3,
       but a port counts there when it is failed or forced, even if no entry
       enables it or a lower port takes every slot it shares.
     - minor
     - The interface defines the bits as the candidates for protection and says
       how a slot picks among them; ``PROTECT_STATUS`` shows port 3's failure.
     - ``cmd_force``, ``cmd_port3`` and ``cmd_registers``
     - passed in the simulator
   * - R58
     - ``PROTECT_CMD`` puts port w in bit 4 + w, ``PROTECT_ACTIVE`` in bit w
       with the lockout in bit 4, so a driver that copies one into the other
       forces the wrong ports.
     - minor
     - None: the layout is the specification's. The interface gives both
       layouts in the register map.
     - ``cmd_registers`` (walking one through both registers)
     - passed in the simulator
   * - R59
     - An ``OVERRIDE`` write under a forced switch of a healthy port, taken
       between the ingress and egress reads of its slot, switches egress one
       slot cycle ahead of ingress; the software rule covered only failed
       ports.
     - minor
     - The rule now covers forced ports: software changes an entry only while
       neither port 3 nor a port whose bit changes has failed or is forced, or
       while a lockout is in force. Carrying the ingress read to the egress
       decision would change release 1.2.1's behaviour with the command at 0.
     - None: a rule for software, as for signal fail
     - closed in the interface; no test
   * - R60
     - The h + 3 rule (and the commit's h + 4) would give the wrong boundary
       for a transfer that handshakes while the slave is busy.
     - minor
     - The interface now states that the slave raises no ready while a transfer
       is in progress, so h is always the handshake of a transfer that is
       served at once.
     - ``cmd_race`` (the boundary rule, h + 2 misses and h + 3 takes)
     - passed in the simulator; h + 2 taking the boundary, or h + 4 needed,
       fails it
   * - R61
     - The timing text said that the wait from the response to the boundary is
       0 cycles and that the boundary before the response takes the command
       too, and that the switch follows within 80 cycles.
     - minor
     - The interface now gives the sampling boundary between one cycle before
       ``bvalid`` and 78 after it, and the ``tx_*`` times of both directions.
     - ``cmd_race``
     - passed in the simulator
   * - R62
     - A command and a commit at one boundary were said to carry the new map
       with the new protection from that boundary, but ``tx_*`` shows the old
       map with the new bridge, then the new map with the old ingress
       selection, before both are new.
     - minor
     - The interface gives the three windows and has software commit port 3's
       mask first.
     - ``cmd_race`` (a commit and a command that land at one boundary)
     - passed in the simulator (``cmd_race``, a commit and a command at one
       boundary)
   * - R63
     - The reset values of the sampled copies and of ``PROTECT_ACTIVE`` were
       not stated, nor what a read shows right after ``sys_rst_n``.
     - minor
     - ``sys_rst_n`` clears the command, its copies and the failed-port set,
       and both registers read 0 from the release until a written command is
       sampled.
     - ``cmd_resets`` and ``cmd_registers``
     - passed in the simulator
   * - R64
     - Unused bits of both registers and the lack of byte strobes were not
       stated.
     - minor
     - The interface states them.
     - ``cmd_registers``
     - passed in the simulator
   * - R65
     - What a write caught by a reset does was not stated for the commands.
     - minor
     - A write accepted before ``sys_rst_n`` asserts never takes effect after
       the release; ``s_axi_aresetn`` and ``rx_rst_n_<p>`` leave the command
       alone.
     - ``cmd_resets`` (each reset alone in mid-traffic, and a write in the
       first cycle after each)
     - passed in the simulator (``sys_rst_n`` in six cycles of a write)
   * - R66
     - The windows after a switch by a command, and after a command ends a
       protection, were not stated.
     - minor
     - The interface gives them, the same as for a signal fail.
     - ``cmd_force`` and ``cmd_lockout``
     - passed in the simulator
   * - R67
     - The race row read "the lowest port that counts as failed under both",
       which can be read as failed and forced.
     - minor
     - Reworded: failed or forced, unless a lockout or port 3's failure holds
       protection back.
     - ``cmd_race``
     - passed in the simulator
   * - R68
     - Protection reverts at the first boundary after the fail hold, with no
       wait-to-restore, which G.808.1 users expect.
     - minor
     - None in the design, which keeps release 1.2.1's revertive protection.
       The interface says how software builds a wait-to-restore from ``FORCE``.
     - None: a rule for software
     - closed in the interface; no test
   * - R69
     - The claim that the locked bench runs unchanged had to be checked,
       because 0x0028 and 0x002C stop answering SLVERR.
     - minor
     - The locked bench probes 0x0008, 0x000C, 0x0018, 0x0024, 0x00FC, 0x0540,
       0x1280, 0x2000, 0x8000 and 0xFFFC, none of them the new offsets.
     - The locked bench's 12 runs on the patched RTL
     - passed in the simulator: the 12 runs of the locked bench on the patched
       RTL
   * - R70
     - Four ``mframe_pulse`` moves 78 ``div2`` cycles apart leave slots 78 and
       79 unvisited for 392 cycles. The 9-bit wait of their context then
       aliases, and slot 78 delivers a word of slot 30. At 80 contexts a
       ``ctl_slot`` sequence that leaves slot 78 unvisited for 240 cycles does
       the same.
     - major
     - A sweep checks one context a cycle and skips and counts the lapped
       words, so a context never waits long enough to alias (the plan,
       Context sweep).
     - ``mframe_moves`` and ``mframe_moves +moves_cycle=72`` (patched
       bench), ``unvisited`` (partition bench at 80 contexts); all three fail
       on release 1.3's design (``checks-bench-cases``)
     - passed in the simulator, and in sign-off's coverage and mutant checks
       at both levels, which run them with no mutant on (R5)
   * - R71
     - Two divider alignment pulses within one slot cycle, each holding the
       dividers for three ``clk_sys`` cycles, take the oldest word of some
       slots past the lap limit at 40 contexts, and ``DROPPED`` grows by 2 or
       4 in steady traffic, which the interface allowed.
     - minor
     - None in the design. The interface now allows no second pulse within
       two slot cycles of the last aligned edge while traffic runs.
     - None: a rule for the system
     - closed in the interface; no test

One risk was not shown to fail and is watched: the ``div2`` insertion delay
at the far sinks of partition 3, estimated at 370 to 480 ps against the 420
ps limit. The dividers stand near the middle of the band for this reason.
