# Orewa-XC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.SUFFIXES:
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

# Build folder: a link in a work tree, a plain folder in a clean checkout
BUILD := build
ifeq ($(wildcard $(BUILD)/.),)
  $(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)
endif

THREADS ?= 4

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF := $(PLATFORM_DIR)/lef
SIGNOFF_SDC_DIR ?= /opt/signoff

# Liberty by corner: $(call cell_libs,CORNER,VTS), CORNER is SS, TT or FF
cell_libs = $(foreach vt,$(2), \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
# SLVT cells are read for the clock trees and dividers only, and barred
# everywhere else
CELL_VTS := LVT RVT SLVT
LIBS_SLOW_CELLS := $(call cell_libs,SS,$(CELL_VTS))
LIBS_TYP_CELLS := $(call cell_libs,TT,$(CELL_VTS))
LIBS_FAST_CELLS := $(call cell_libs,FF,$(CELL_VTS))

# LEF: technology, cells by threshold, macros by name
TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
macro_libs = $(foreach macro,$(1),$(KIT_LIB)/$(macro).lib)
macro_lefs = $(foreach macro,$(1),$(KIT_LEF)/$(macro).lef)

# Cells left out
# Every flop maps to DFFHQN, whose scan twin SDFH is swapped in after the
# floorplan, so flops without a twin (DFFHQx4, falling-edge) and latches are
# barred; the small and fractional drives are barred as in the kit's flow.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*
SYNTH_DONT_USE := $(KIT_DONT_USE) *_ASAP7_75t_SL SDF* DFFHQx4* DFFL* DHL* DLL*
PNR_DONT_USE := $(KIT_DONT_USE) *_ASAP7_75t_SL DFFHQx4* DFFL* DHL* DLL*

include tools/tools.mk

# Content stamps
# A stage reruns only when the bytes of its inputs, or the words of its
# command, change: the stamp file is rewritten only then, and stages depend
# on stamps, not on the inputs' dates.
# $(call content_stamp,STAMP,FILES,WORDS)
define content_stamp
mkdir -p $(dir $(1)); \
{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new; \
if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: FORCE
FORCE:

# Sources
# rtl/ and tb/ are the frozen sources of release 1.2.1. The design is built
# from a copy with the patches of the protection commands and their bench
# runs (release 1.3) and of the context sweep (release 1.4) applied.
SOURCES := $(BUILD)/sources
SOURCE_PATCHES := eco/rtl.patch eco/align.patch eco/tb.patch
FROZEN_FILES = $(shell find rtl tb -type f | sort)
patched = $(addprefix $(SOURCES)/,$(1))

$(BUILD)/stamps/sources: FORCE
	@$(call content_stamp,$@,$(FROZEN_FILES) $(SOURCE_PATCHES),sources)

$(SOURCES)/done: $(BUILD)/stamps/sources
	rm -rf $(SOURCES)
	mkdir -p $(SOURCES)
	cp -r rtl tb $(SOURCES)/
	for patch in $(SOURCE_PATCHES); do \
	  patch -d $(SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

.PHONY: sources
sources: $(SOURCES)/done

# The project's checks simulate the patched copy
export CHECK_SOURCES := $(SOURCES)

# Release 1.3's design with the bench of today, on which the runs of the
# unvisited slots must fail
SOURCES_1_3 := $(BUILD)/sources_1_3
SOURCE_PATCHES_1_3 := eco/rtl.patch eco/tb.patch

$(BUILD)/stamps/sources_1_3: FORCE
	@$(call content_stamp,$@,$(FROZEN_FILES) $(SOURCE_PATCHES_1_3),sources)

$(SOURCES_1_3)/done: $(BUILD)/stamps/sources_1_3
	rm -rf $(SOURCES_1_3)
	mkdir -p $(SOURCES_1_3)
	cp -r rtl tb $(SOURCES_1_3)/
	for patch in $(SOURCE_PATCHES_1_3); do \
	  patch -d $(SOURCES_1_3) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

help:
	@echo "make port-synth port-floorplan port-pins port-power port-scan port-global-place"
	@echo "     port-stitch port-repair port-place port-check port-check-case port-early port-equiv"
	@echo "     port-image port-ci signoff-quick ci tool-versions"

# Port partition
PORT_TOP := orewa_port
PORT_DIR ?= $(BUILD)/$(PORT_TOP)
PORT_STAMPS := $(PORT_DIR)/stamps
PORT_MACROS := fakeregfile_128x64
PORT_RTL ?= $(call patched,rtl/orewa_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)))
XC_RTL ?= $(call patched,rtl/orewa_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/xc/*.sv)))
PORT_SDC_FUNC := constraints/orewa_port_func.sdc
PORT_SDC_SHIFT := constraints/orewa_port_shift.sdc
PORT_SDC_ALL := $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) constraints/orewa_port_common.sdc
PORT_SETTINGS := flow/port/settings.tcl flow/common/open.tcl flow/common/report.tcl

PORT_ENV := PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(call macro_lefs,$(PORT_MACROS))' \
  LIBS_SLOW='$(LIBS_SLOW_CELLS) $(call macro_libs,$(PORT_MACROS))' \
  LIBS_FAST='$(LIBS_FAST_CELLS) $(call macro_libs,$(PORT_MACROS))' \
  DONT_USE='$(PNR_DONT_USE)' RESULTS_DIR='$(PORT_DIR)' DESIGN_TOP='$(PORT_TOP)' \
  NETLIST='$(PORT_DIR)/synth.v' SDC_FUNC='$(PORT_SDC_FUNC)' SDC_SHIFT='$(PORT_SDC_SHIFT)'

# Synthesis
$(PORT_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(PORT_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PORT_STAMPS)/synth: FORCE $(PORT_DIR)/rtl.f $(SOURCES)/done
	@$(call content_stamp,$@,$(PORT_RTL) $(PORT_SDC_ALL) tools/synth.tcl,$(call synth_stamp_words,$(PORT_TOP),$(call macro_libs,$(PORT_MACROS))))

# The partition's outline follows its cell area, and the top's floorplan and
# clock trees follow the outline: 1.35 um more width took the top's div2 tree
# from four levels to five, about 30 ps later at every register (runs R2, R4).
$(PORT_STAMPS)/synth $(PORT_DIR)/synth.v: SYNTH_EFFORT = $(PORT_SYNTH_EFFORT)

$(PORT_DIR)/synth.v: $(PORT_STAMPS)/synth
	$(call synth_command,$(PORT_TOP),$(PORT_DIR),$(PORT_DIR)/rtl.f,$(PORT_SDC_FUNC),$(call macro_libs,$(PORT_MACROS))) > $(PORT_DIR)/synth.log 2>&1 || { tail -20 $(PORT_DIR)/synth.log; exit 1; }
	@cat $(PORT_DIR)/synth_counts.tsv

.PHONY: port-synth
port-synth: $(PORT_DIR)/synth.v

# Layout stages: each reads the database of the one before
# $(call port_stage,NAME,DATABASE,SCRIPT,INPUT)
define port_stage
$(PORT_STAMPS)/$(1): FORCE $(4)
	@$$(call content_stamp,$$@,$(4) flow/port/$(3).tcl $(wildcard flow/common/$(3).tcl) $(PORT_SETTINGS) $(PORT_SDC_ALL),$$(PORT_ENV))

$(PORT_DIR)/$(2).odb: $(PORT_STAMPS)/$(1)
	@echo "$(PORT_TOP): $(3)"
	@start=$$$$(date +%s); \
	$(PORT_ENV) $$(call pnr_command,flow/port/$(3).tcl,$(PORT_DIR)/$(2).log) > /dev/null 2>&1 \
	  || { tail -30 $(PORT_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(PORT_DIR)/stage_times.txt

.PHONY: port-$(1)
port-$(1): $(PORT_DIR)/$(2).odb
endef

$(eval $(call port_stage,floorplan,1_floorplan,floorplan,$(PORT_DIR)/synth.v))
$(eval $(call port_stage,pins,2_pins,pins,$(PORT_DIR)/1_floorplan.odb))
$(eval $(call port_stage,power,3_power,power,$(PORT_DIR)/2_pins.odb))
$(eval $(call port_stage,scan,4_scan,scan_swap,$(PORT_DIR)/3_power.odb))
$(eval $(call port_stage,global-place,5_global_place,global_place,$(PORT_DIR)/4_scan.odb))
$(eval $(call port_stage,stitch,6_stitch,scan_stitch,$(PORT_DIR)/5_global_place.odb))
$(eval $(call port_stage,repair,7_repair,repair,$(PORT_DIR)/6_stitch.odb))
$(eval $(call port_stage,place,8_placed,detail_place,$(PORT_DIR)/7_repair.odb))

# Floorplan check on the placed DEF, and once on a bad case that must fail
PORT_CHECK_ENV := TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(call macro_lefs,$(PORT_MACROS))'

.PHONY: port-check port-check-case
port-check: $(PORT_DIR)/8_placed.odb
	@$(PORT_CHECK_ENV) CHECK_DEF=$(PORT_DIR)/8_placed.def $(call pnr_command,scripts/check_floorplan.tcl,$(PORT_DIR)/check_floorplan.log) | grep -E '^(PASS|FAIL|FLOORPLAN)'

port-check-case:
	@mkdir -p $(PORT_DIR)
	@$(PORT_CHECK_ENV) CHECK_DEF=tests/cases/floorplan_bad.def $(call pnr_command,scripts/check_floorplan.tcl,$(PORT_DIR)/check_floorplan_case.log) > /dev/null 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(PORT_DIR)/check_floorplan_case.log; \
	  if [ $$status -eq 0 ]; then echo "the bad case passed the floorplan check"; exit 1; fi; \
	  echo "the bad case failed the floorplan check, as it must"

# CI: synthesis and the flow through global placement and stitching, its
# checks in both modes, then equivalence of the stitched netlist with the RTL
PORT_EQUIV_DIR := $(PORT_DIR)/equiv
PORT_EQUIV_CLOCKS := clk_sys clk_div2 clk_div4 rx_clk

$(PORT_STAMPS)/ci: FORCE $(PORT_DIR)/6_stitch.odb
	@$(call content_stamp,$@,$(PORT_DIR)/6_stitch.odb flow/port/ci_checks.tcl $(PORT_SETTINGS) $(PORT_SDC_ALL),ci)

$(PORT_DIR)/ci_checks.done: $(PORT_STAMPS)/ci
	@for mode in func shift; do \
	  sdc=constraints/orewa_port_$$mode.sdc; log=$(PORT_DIR)/ci_checks_$$mode.log; \
	  netlist=$$([ $$mode = func ] && echo "NETLIST_OUT=$(PORT_EQUIV_DIR)/in/net_scan.v"); \
	  env $(PORT_ENV) CHECK_SDC=$$sdc $$netlist $(call pnr_command,flow/port/ci_checks.tcl,$$log) > /dev/null 2>&1 \
	    || { grep -E 'CI FAIL|Error' $$log; exit 1; }; \
	  if grep -E '$(UNMATCHED_SDC_PATTERN)' $$log; then echo "$$sdc names objects that do not exist"; exit 1; fi; \
	  echo "ci checks: $$mode clean"; \
	done
	@touch $@

$(PORT_EQUIV_DIR)/in/ref.v: $(PORT_DIR)/synth.v
	@mkdir -p $(@D)
	$(call reference_command,$(PORT_TOP),$(PORT_DIR)/rtl.f,$@,scan_out,$(LIBS_SLOW_CELLS) $(call macro_libs,$(PORT_MACROS))) > $(PORT_EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(PORT_EQUIV_DIR)/ref.log; exit 1; }
	rm -rf $(PORT_EQUIV_DIR)/in/stages && cp -r $(PORT_DIR)/synth_stages $(PORT_EQUIV_DIR)/in/stages

# The scan outputs leave the netlist's ports, as they left the reference
$(PORT_EQUIV_DIR)/in/net.v: $(PORT_DIR)/ci_checks.done
	sed -e 's/^\(\s*\)output \(\[[0-9]*:0\] \)\?scan_out;/\1wire \2scan_out;/' \
	    -e '1,/);/{s/\bscan_out\b, *//;s/, *scan_out\b//}' $(PORT_EQUIV_DIR)/in/net_scan.v > $@

# The job holds the functional mode (scan_en and test_mode low), lets an x of
# the RTL take any value (the reference's findings name two), and checks no
# glitches, since the design has several clocks.
$(PORT_EQUIV_DIR)/job.yaml: $(PORT_EQUIV_DIR)/in/ref.v $(PORT_EQUIV_DIR)/in/net.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(PORT_TOP)"; \
	  echo "verilog_design2_top: $(PORT_TOP)"; \
	  echo "liberty_files: [$(shell echo $(LIBS_SLOW_CELLS) $(call macro_libs,$(PORT_MACROS)) | sed 's/ \+/, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(shell echo $(PORT_EQUIV_CLOCKS) | sed 's/ \+/, /g')]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 900"; } > $@

$(PORT_EQUIV_DIR)/done: $(PORT_EQUIV_DIR)/job.yaml
	$(call equiv_command,$(realpath $(PORT_EQUIV_DIR)),job.yaml,equiv.log) \
	  || { tail -5 $(realpath $(PORT_EQUIV_DIR))/equiv.log; exit 1; }
	@echo "equivalence: the stitched netlist equals the RTL"
	@touch $@

# Early sign-off of the constraints and taps on the placed DEF
PORT_SIGNOFF ?= signoff/$(PORT_TOP).toml

.PHONY: port-equiv port-ci port-early
port-equiv: $(PORT_EQUIV_DIR)/done

port-early: $(PORT_DIR)/8_placed.odb
	signoff run $(PORT_SIGNOFF) --early $(PORT_DIR)/8_placed.def -j $(THREADS)

port-ci: $(PORT_DIR)/ci_checks.done port-equiv port-check port-check-case port-early

# Sign-off's quick groups at both levels
# Sign-off's function checks on the sources, as CI runs them. Each level and
# group is a run of its own in a folder of its own, so that make can start
# them side by side: every group builds its own bench, and one source file of
# that bench takes about ten minutes to compile on one core whatever -j says.
SIGNOFF_QUICK_CORES ?= 2
SIGNOFF_MUTANT_CORES ?= 4

# $(call signoff_quick,LEVEL,CONFIG,CHECKS,GROUP,CORES)
define signoff_quick
.PHONY: signoff-quick-$(1)-$(4)
signoff-quick-$(1)-$(4):
	signoff run signoff/$(2).toml --only $(3) -j $(5) --out $(BUILD)/signoff/quick_$(1)/$(4)

SIGNOFF_QUICK += signoff-quick-$(1)-$(4)
endef

comma := ,
$(eval $(call signoff_quick,port,orewa_port,lock$(comma)design,design,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,port,orewa_port,bench,bench,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,port,orewa_port,coverage,coverage,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,port,orewa_port,mutants,mutants,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,xc,orewa_xc,lock$(comma)design,design,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,xc,orewa_xc,bench,bench,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,xc,orewa_xc,coverage,coverage,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,xc,orewa_xc,mutants,mutants,$(SIGNOFF_MUTANT_CORES)))

.PHONY: signoff-quick
signoff-quick: $(SIGNOFF_QUICK)

# Whole sign-off: both levels from RTL to GDS, the sign-off command at each
# level, one at a time, then the project's own checks
.PHONY: signoff
SIGNOFF_CORES ?= 12
# Both levels and the checks run whatever the verdict of each, and the
# target fails if any of them did.
signoff: port-gds port-views xc-gds
	status=0; \
	signoff run signoff/orewa_port.toml --record -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/orewa_xc.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Clock segment delays from the kit's cells and wires at SS and FF, for the
# plan's clock budget
.PHONY: clock-segments
clock-segments:
	mkdir -p $(BUILD)/clock_segments
	PLATFORM_DIR=$(PLATFORM_DIR) BUDGET_DIR=$(BUILD)/clock_segments \
	  $(call pnr_command,scripts/clock_segments.tcl,$(BUILD)/clock_segments/run.log) > /dev/null 2>&1 \
	  || { tail -20 $(BUILD)/clock_segments/run.log; exit 1; }
	@grep -A12 "^Table 3" $(BUILD)/clock_segments/tables.txt

# Picture of the placed partition, and its congestion in the log
OPENROAD ?= openroad

$(PORT_DIR)/8_placed.png: $(PORT_DIR)/8_placed.odb flow/port/image.tcl
	$(PORT_CHECK_ENV) IMAGE_DEF=$(PORT_DIR)/8_placed.def IMAGE_DIR=$(PORT_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/port/image.tcl > $(PORT_DIR)/image.log 2>&1 \
	  || { tail -20 $(PORT_DIR)/image.log; exit 1; }

.PHONY: port-image
port-image: $(PORT_DIR)/8_placed.png

.PHONY: tool-versions
tool-versions:
	@$(tool_versions)

# The partition's back end, the top's rules and the project's own checks;
# each may add its targets to CI_TARGETS
CI_TARGETS := signoff-quick port-ci
-include flow/port/backend.mk
-include flow/xc/rules.mk
-include tools/checks.mk
-include tools/congestion.mk
-include tools/hold.mk
-include flow/handoff.mk
CI_TARGETS += xc-congestion-case xc-floorplan-picture-case

# Every step that reads the patched copy waits for it
$(SIGNOFF_QUICK) $(XC_STAMPS)/synth $(XC_STAMPS)/synth_box: $(SOURCES)/done
checks-four-state checks-gates checks-cases checks-gate-cases checks-visit: $(SOURCES)/done
checks-bench-cases: $(SOURCES)/done $(SOURCES_1_3)/done

# CI: the partition's flow and checks, and the top's, side by side
# Sign-off's quick groups come first in CI_TARGETS, because the longest of
# them sets the time of the whole run. Each target's output is printed whole
# once it ends.
CI_JOBS ?= 8

.PHONY: ci ci-targets
ci:
	@$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-targets

ci-targets: $(CI_TARGETS)

# Floorplan picture of the top for the README, and its bad case
.PHONY: xc-floorplan-picture xc-floorplan-picture-case
xc-floorplan-picture: $(XC_DIR)/final.def scripts/floorplan_picture.py scripts/congestion_map.py
	python3 scripts/floorplan_picture.py $(XC_DIR)/final.def \
	  --lef $(CELL_LEFS) $(call macro_lefs,$(XC_MACROS)) $(XC_PORT_LEF) \
	  --out runs/orewa_xc_floorplan.png

xc-floorplan-picture-case:
	$(call check_must_fail,floorplan_picture,python3 scripts/floorplan_picture.py tests/cases/floorplan_picture_keepout.def \
	  --lef $(CELL_LEFS) $(call macro_lefs,$(XC_MACROS)) tests/cases/floorplan_picture_port.lef --out $(CHECK_DIR)/cases/floorplan_picture.png)

# Pictures of the routed levels for runs/ and the README, drawn by OpenROAD
# from each level's final DEF
.PHONY: pictures
pictures:
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(PORT_MACROS))' PICTURE_DEF=$(PORT_DIR)/final.def \
	  PICTURE_FILE=runs/orewa_port_layout.png PICTURE_WIDTH=400 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(PORT_DIR)/picture.log 2>&1
	PICTURE_LEFS='$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(XC_MACROS)) $(XC_PORT_LEF)' PICTURE_DEF=$(XC_DIR)/final.def \
	  PICTURE_FILE=runs/orewa_xc_layout.png PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit flow/common/picture.tcl > $(XC_DIR)/picture.log 2>&1
