Closing whole run W2
====================

``make signoff`` from a clean checkout of commit 6ce7154 with an empty
build folder: both levels from RTL to GDS, sign-off at each level with
``--record`` (``signoff.csv``), then the project's checks.

- ``orewa_port``: SIGNOFF PASS, 27 checks passed. Setup +184.6 ps, hold
  +6.2 ps, 12,666 placed cells, die 4,587 um2, 22.4 mW, IR drop 0.44%.
- ``orewa_xc``: SIGNOFF FAIL on electrical only: four scan enable pins at
  0.326 ns against 0.32 at SS (listed in ``signoff/pending``). Slack,
  clocks (register clock slew at TT), DRC, LVS, IR, mutants, coverage and
  the rest pass. Setup +120.3 ps, hold +4.7 ps, 56,380 placed cells, die
  93,138 um2, 240.3 mW (estimate: typical-only SRAM views), IR drop 1.86%.
- Project checks: six clock pairs all 24 met; flat timing passes in both
  modes at both corners; SLVT 1.2% / 0.7%; utilization 54.5% / 61.1%;
  four-state reset and scan flush pass. The clock-tree check fails: div2
  at the top's registers 384 to 433 ps and at u_port0 449 to 460 ps, u_port1
  422 to 433 ps (limit 420), clk_sys skew across the hierarchy 122.8 ps
  (limit 100). The line "floorplan_picture: FAIL a component overlaps the
  keep-out" that this run printed comes from the picture script's bad case
  (``tests/cases/floorplan_picture_keepout.def``), which must fail and
  did; an earlier reading of it as a failure of the run was wrong.

The hand-off views were not built from this run, and ``signoff run
--release`` was not run.
