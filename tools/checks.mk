# The project's own checks beside sign-off: command lines and targets
# Included by the Makefile after tools/tools.mk, whose tool names it uses.

CHECK_DIR := $(BUILD)/checks
CHECK_SIGNOFF := $(BUILD)/signoff

# Timer sessions and simulations
CHECK_TIMER = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit
CHECK_SIM = $(SIM_EXE) sim -nospecify --threads $(THREADS)

# Libraries for timing, every threshold that repair may use
CHECK_VTS := LVT RVT SLVT
CHECK_MACROS := fakeram7_256x256 fakeram7_128x64 fakeregfile_128x64
CHECK_LIBS_SLOW = $(call cell_libs,SS,$(CHECK_VTS)) $(call macro_libs,$(CHECK_MACROS))
CHECK_LIBS_FAST = $(call cell_libs,FF,$(CHECK_VTS)) $(call macro_libs,$(CHECK_MACROS))
CHECK_CELL_LEFS = $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_PORT_LEFS = $(TECH_LEF) $(CHECK_CELL_LEFS) $(call macro_lefs,fakeregfile_128x64)
CHECK_XC_LEFS = $(TECH_LEF) $(CHECK_CELL_LEFS) $(call macro_lefs,fakeram7_256x256 fakeram7_128x64) $(XC_PORT_LEF)
CHECK_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
CHECK_MACRO_MODELS = $(foreach macro,$(CHECK_MACROS),tb/macros/$(macro).v)

# Inputs: sign-off's final layouts, netlists and parasitics by default
CHECK_PORT_DB ?= $(CHECK_SIGNOFF)/orewa_port/layout/final.def
CHECK_XC_DB ?= $(CHECK_SIGNOFF)/orewa_xc/layout/final.def
CHECK_PORT_NETLIST ?= $(CHECK_SIGNOFF)/orewa_port/layout/final.v
CHECK_XC_NETLIST ?= $(CHECK_SIGNOFF)/orewa_xc/layout/final.v
CHECK_PORT_CHAINS ?= $(PORT_DIR)/scan_chains.tsv
CHECK_XC_CHAINS ?= $(XC_DIR)/scan_chains.tsv
CHECK_PORT_START ?= $(PORT_DIR)/4_scan.odb
CHECK_PORT_PLACED ?= $(PORT_DIR)/final.def
check_spef = $(CHECK_SIGNOFF)/$(1)/parasitics/$(2).spef
CHECK_PORT_SPEF_SLOW ?= $(call check_spef,orewa_port,SS)
CHECK_PORT_SPEF_FAST ?= $(call check_spef,orewa_port,FF)
CHECK_XC_SPEF_SLOW ?= $(call check_spef,orewa_xc,SS)
CHECK_XC_SPEF_FAST ?= $(call check_spef,orewa_xc,FF)
CHECK_PARTITIONS := u_port0 u_port1 u_port2 u_port3
check_flat_spef = $(CHECK_XC_SPEF_$(1)) $(foreach instance,$(CHECK_PARTITIONS),$(instance)=$(CHECK_PORT_SPEF_$(1)))

# Both levels linked, for the clock tree across the hierarchy and flat timing
CHECK_FLAT_ENV = CHECK_TOP=orewa_xc CHECK_NETLISTS='$(CHECK_PORT_NETLIST) $(CHECK_XC_NETLIST)' \
  CHECK_LIBS_SLOW='$(CHECK_LIBS_SLOW)' CHECK_LIBS_FAST='$(CHECK_LIBS_FAST)' \
  CHECK_SPEF_SLOW='$(call check_flat_spef,SLOW)' CHECK_SPEF_FAST='$(call check_flat_spef,FAST)' \
  CHECK_SDC_FUNC=$(XC_SDC_FUNC) CHECK_SDC_SHIFT=$(XC_SDC_SHIFT) CHECK_TIMER='$(CHECK_TIMER)' CHECK_OUT=$(CHECK_DIR)/flat

# One level's database with its own parasitics
# $(call check_level_env,LEVEL,DB,LEFS,SPEF,SDC)
check_level_env = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_LEFS='$(3)' CHECK_SPEF_SLOW='$(4)' \
  CHECK_LIBS_SLOW='$(CHECK_LIBS_SLOW) $(if $(filter top,$(1)),$(call xc_port_lib,slow))' \
  CHECK_SDC_FUNC=$(5) CHECK_RC=$(PLATFORM_DIR)/setRC.tcl

CHECK_SIM_ENV = CHECK_SIM='$(CHECK_SIM)' CHECK_CELL_MODELS=$(CHECK_CELL_MODELS) \
  CHECK_MACRO_MODELS='$(CHECK_MACRO_MODELS)' CHECK_OUT=$(CHECK_DIR)

.PHONY: checks checks-clock-tree checks-pairs checks-flat checks-slvt checks-utilization
.PHONY: checks-four-state checks-scan checks-gates checks-keepout checks-cases checks-gate-cases checks-keepout-case
.PHONY: checks-visit checks-bench-cases

checks: checks-clock-tree checks-pairs checks-flat checks-slvt checks-utilization checks-four-state checks-scan checks-gates checks-keepout checks-visit

# Clock tree: each level, then both levels linked
CHECK_TREE_LINES := grep -E '^(clock|clk|div|rx|note|PASS|FAIL)'

.PHONY: checks-clock-tree-port checks-clock-tree-top checks-clock-tree-flat
checks-clock-tree: checks-clock-tree-port checks-clock-tree-top checks-clock-tree-flat

checks-clock-tree-port:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(call check_level_env,partition,$(CHECK_PORT_DB),$(CHECK_PORT_LEFS),$(CHECK_PORT_SPEF_SLOW),$(PORT_SDC_FUNC)) \
	  $(CHECK_TIMER) -log $(CHECK_DIR)/clock_tree_port.log scripts/clock_tree_report.tcl | $(CHECK_TREE_LINES)

checks-clock-tree-top:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(call check_level_env,top,$(CHECK_XC_DB),$(CHECK_XC_LEFS),$(CHECK_XC_SPEF_SLOW),$(XC_SDC_FUNC)) \
	  $(CHECK_TIMER) -log $(CHECK_DIR)/clock_tree_top.log scripts/clock_tree_report.tcl | $(CHECK_TREE_LINES)

checks-clock-tree-flat:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; $(CHECK_FLAT_ENV) $(CHECK_TIMER) -log $(CHECK_DIR)/clock_tree_flat.log scripts/clock_tree_report.tcl | $(CHECK_TREE_LINES)

# Six clock pairs and flat timing, across the hierarchy
CHECK_PAIRS_TABLE = $(CHECK_DIR)/clock_pairs.tsv

checks-pairs:
	$(CHECK_FLAT_ENV) CHECK_PAIRS_TABLE=$(CHECK_PAIRS_TABLE) tclsh scripts/pair_slack.tcl

checks-flat:
	$(CHECK_FLAT_ENV) tclsh scripts/flat_timing.tcl

# SLVT share of each level's final netlist
checks-slvt:
	python3 scripts/slvt_share.py $(CHECK_PORT_NETLIST) $(CHECK_XC_NETLIST)

# Partition utilization, at the start and once placed
# The start is the floorplan once the scan flops are swapped in, which the
# core was sized for.
$(CHECK_DIR)/port_start.def: $(CHECK_PORT_START)
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_def %s\n' $< $@ > $(CHECK_DIR)/write_def.tcl
	$(CHECK_TIMER) -log $(CHECK_DIR)/write_def.log $(CHECK_DIR)/write_def.tcl > /dev/null

checks-utilization: $(CHECK_DIR)/port_start.def
	python3 scripts/utilization.py $< $(CHECK_PORT_LEFS) --stage start
	python3 scripts/utilization.py $(CHECK_PORT_PLACED) $(CHECK_PORT_LEFS) --stage placed

# Four-state reset on the RTL, then on both final netlists
checks-four-state:
	$(CHECK_SIM_ENV) scripts/four_state_reset.sh
	$(CHECK_SIM_ENV) scripts/four_state_reset.sh $(CHECK_XC_NETLIST) $(CHECK_PORT_NETLIST)

# Scan flush of the partition's chains and the top's own
checks-scan:
	$(CHECK_SIM_ENV) scripts/scan_flush.sh partition $(CHECK_PORT_CHAINS) $(CHECK_PORT_NETLIST)
	$(CHECK_SIM_ENV) CHECK_PORT_CHAINS=$(CHECK_PORT_CHAINS) scripts/scan_flush.sh top $(CHECK_XC_CHAINS) $(CHECK_XC_NETLIST) $(CHECK_PORT_NETLIST)

# Clock gates on the RTL: the workload with every gate's assertions live
checks-gates:
	$(CHECK_SIM_ENV) scripts/gate_bench.sh +test=workload +seed=1
	$(CHECK_SIM_ENV) scripts/gate_bench.sh +test=align +seed=1

# Northeast keep-out of the top's final layout
CHECK_KEEPOUT_LINES := grep -E '^(keep-out|routed nets|PASS|FAIL|KEEP-OUT)'

checks-keepout:
	@mkdir -p $(CHECK_DIR)
	set -o pipefail; CHECK_DEF=$(CHECK_XC_DB) CHECK_LEFS='$(CHECK_XC_LEFS)' \
	  $(CHECK_TIMER) -log $(CHECK_DIR)/keepout.log scripts/keepout_check.tcl | $(CHECK_KEEPOUT_LINES)

# Each check once on its bad case in tests/cases, which must fail
CHECK_CASE_ENV = CHECK_TOP=case_top CHECK_NETLISTS=tests/cases/timing_case.v \
  CHECK_LIBS_SLOW='$(CHECK_LIBS_SLOW)' CHECK_LIBS_FAST='$(CHECK_LIBS_FAST)' \
  CHECK_SPEF_SLOW='tests/cases/timing_case_top.spef u_part0=tests/cases/timing_case_part.spef' \
  CHECK_SPEF_FAST='tests/cases/timing_case_top.spef u_part0=tests/cases/timing_case_part.spef' \
  CHECK_SDC_FUNC=tests/cases/timing_case.sdc CHECK_SDC_SHIFT=tests/cases/timing_case.sdc \
  CHECK_TIMER='$(CHECK_TIMER)' CHECK_OUT=$(CHECK_DIR)/cases

# An rx_clk to clk_sys crossing inside the copy that only the partition's
# own bound fails
CHECK_CASE_RX_ENV = CHECK_TOP=case_rx_top CHECK_NETLISTS=tests/cases/timing_case_rx.v \
  CHECK_LIBS_SLOW='$(CHECK_LIBS_SLOW)' CHECK_LIBS_FAST='$(CHECK_LIBS_FAST)' \
  CHECK_SPEF_SLOW=u_part0=tests/cases/timing_case_rx_part.spef CHECK_SPEF_FAST=u_part0=tests/cases/timing_case_rx_part.spef \
  CHECK_SDC_FUNC=tests/cases/timing_case_rx.sdc CHECK_SDC_SHIFT=tests/cases/timing_case_rx.sdc \
  CHECK_TIMER='$(CHECK_TIMER)' CHECK_OUT=$(CHECK_DIR)/cases/rx

# $(call check_must_fail,NAME,COMMAND)
define check_must_fail
	@mkdir -p $(CHECK_DIR)/cases
	@if $(2) > $(CHECK_DIR)/cases/$(1).log 2>&1; then \
	  echo "$(1): the bad case passed"; exit 1; \
	else \
	  echo "$(1): $$(grep -E '^FAIL' $(CHECK_DIR)/cases/$(1).log | tail -1)"; \
	fi
endef

checks-cases:
	$(call check_must_fail,clock_tree,$(CHECK_CASE_ENV) CHECK_LEVEL=top $(CHECK_TIMER) scripts/clock_tree_report.tcl)
	$(call check_must_fail,pair_slack,$(CHECK_CASE_ENV) CHECK_PAIRS_TABLE=$(CHECK_DIR)/cases/clock_pairs.tsv tclsh scripts/pair_slack.tcl)
	$(call check_must_fail,flat_timing,$(CHECK_CASE_ENV) tclsh scripts/flat_timing.tcl)
	$(call check_must_fail,flat_timing_rx,$(CHECK_CASE_RX_ENV) tclsh scripts/flat_timing.tcl)
	$(call check_must_fail,slvt_share,python3 scripts/slvt_share.py tests/cases/slvt_bad.v)
	$(call check_must_fail,utilization,python3 scripts/utilization.py tests/cases/utilization_bad.def $(TECH_LEF) $(CHECK_CELL_LEFS))
	$(call check_must_fail,four_state_reset,$(CHECK_SIM_ENV) CHECK_OUT=$(CHECK_DIR)/cases scripts/four_state_reset.sh tests/cases/four_state_bad_xc.sv tests/cases/four_state_case_port.sv)
	$(call check_must_fail,four_state_gate_step,$(CHECK_SIM_ENV) CHECK_OUT=$(CHECK_DIR)/cases/gate_step scripts/four_state_reset.sh tests/cases/four_state_gate_step_xc.sv tests/cases/four_state_case_port.sv)
	$(call check_must_fail,four_state_bank_gate,$(CHECK_SIM_ENV) CHECK_OUT=$(CHECK_DIR)/cases/bank_gate scripts/four_state_reset.sh tests/cases/four_state_bank_gate_xc.sv tests/cases/four_state_case_port.sv)
	$(call check_must_fail,four_state_gate_cell,$(CHECK_SIM_ENV) CHECK_OUT=$(CHECK_DIR)/cases/gate_cell scripts/four_state_reset.sh tests/cases/four_state_known_xc.sv tests/cases/four_state_stale_gate_port.sv)
	$(call check_must_fail,four_state_gates,$(CHECK_SIM_ENV) CHECK_OUT=$(CHECK_DIR)/cases/gates CHECK_SIM_ARGS=+skip_align scripts/four_state_reset.sh)
	$(call check_must_fail,scan_flush,$(CHECK_SIM_ENV) CHECK_OUT=$(CHECK_DIR)/cases CHECK_MACRO_MODELS= scripts/scan_flush.sh partition tests/cases/scan_bad_chains.tsv tests/cases/scan_bad_port.v)

# The keep-out case holds one shape of each kind in the square, and shapes
# on M6 and above that must pass
checks-keepout-case:
	@mkdir -p $(CHECK_DIR)/cases
	@if CHECK_DEF=tests/cases/keepout_bad.def CHECK_LEFS='$(TECH_LEF) $(CHECK_CELL_LEFS)' \
	    $(CHECK_TIMER) scripts/keepout_check.tcl > $(CHECK_DIR)/cases/keepout.log 2>&1; then \
	  echo "keepout: the bad case passed"; exit 1; \
	fi
	@$(CHECK_KEEPOUT_LINES) $(CHECK_DIR)/cases/keepout.log
	@test "$$(grep -c '^FAIL' $(CHECK_DIR)/cases/keepout.log)" -eq 7 \
	  || { echo "keepout: the bad case must fail on all seven kinds of shape"; exit 1; }

# The clock gate cases are whole bench runs, so they run beside the others
checks-gate-cases:
	$(call check_must_fail,gate_tsi_open,$(CHECK_SIM_ENV) scripts/gate_bench.sh --patch tests/cases/tsi_gate_open.patch +test=workload +seed=1)
	$(call check_must_fail,gate_map_open,$(CHECK_SIM_ENV) scripts/gate_bench.sh --patch tests/cases/map_gate_open.patch +test=workload +seed=1)
	$(call check_must_fail,gate_context_open,$(CHECK_SIM_ENV) scripts/gate_bench.sh --patch tests/cases/context_gate_open.patch +test=workload +seed=1)
	$(call check_must_fail,gate_context_shift_closed,$(CHECK_SIM_ENV) scripts/gate_bench.sh --patch tests/cases/context_gate_shift_closed.patch +test=align +seed=1)
	$(call check_must_fail,gate_ring_open,$(CHECK_SIM_ENV) scripts/gate_bench.sh --patch tests/cases/ring_read_gate_open.patch +test=workload +seed=1)

# The partition bench at 80 contexts, which sign-off cannot run since its
# benches take no parameter
checks-visit:
	$(CHECK_SIM_ENV) scripts/bench_run.sh $(CHECK_SOURCES) tests/bench/orewa_port_visit_tb.sv orewa_port_visit_tb +test=unvisited +seed=1

# Both runs of the unvisited slots on release 1.3's design, which must fail
checks-bench-cases:
	$(call check_must_fail,moves_release_1_3,$(CHECK_SIM_ENV) scripts/bench_run.sh $(SOURCES_1_3) $(SOURCES_1_3)/tb/orewa_tb.sv orewa_tb +test=mframe_moves +seed=1)
	$(call check_must_fail,moves_72_release_1_3,$(CHECK_SIM_ENV) scripts/bench_run.sh $(SOURCES_1_3) $(SOURCES_1_3)/tb/orewa_tb.sv orewa_tb +test=mframe_moves +moves_cycle=72 +seed=1)
	$(call check_must_fail,visit_release_1_3,$(CHECK_SIM_ENV) scripts/bench_run.sh $(SOURCES_1_3) tests/bench/orewa_port_visit_tb.sv orewa_port_visit_tb +test=unvisited +seed=1)

CI_TARGETS += checks-cases checks-gate-cases checks-keepout-case checks-visit checks-bench-cases
