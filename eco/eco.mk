# Release 1.3: the protection commands as a functional ECO on the routed top
# of release 1.2.1. The frozen sources are patched in a copy under build/,
# the copy is synthesized with the frozen script, and the layout script edits
# the frozen top's final database.

ECO_TOP := orewa_xc
ECO_DIR := $(BUILD)/orewa_xc_eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_SOURCES := $(ECO_DIR)/sources
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_FROZEN_FILES = $(shell find rtl tb -type f | sort)

# Patched copies of rtl/ and tb/
$(ECO_STAMPS)/sources: FORCE
	@$(call content_stamp,$@,$(ECO_FROZEN_FILES) $(ECO_PATCHES),sources)

$(ECO_SOURCES)/done: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCES) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/done

# Synthesis of the patched copy with the frozen script: the reference for
# equivalence with the edited layout
$(ECO_DIR)/rtl.f: $(ECO_SOURCES)/done
	{ echo $(ECO_SOURCES)/rtl/orewa_pkg.sv; ls $(ECO_SOURCES)/rtl/common/*.sv | sort; \
	  ls $(ECO_SOURCES)/rtl/xc/*.sv | sort; } > $@

$(ECO_STAMPS)/synth: FORCE $(ECO_DIR)/rtl.f $(XC_VIEWS)/done
	@$(call content_stamp,$@,$(ECO_DIR)/rtl.f $(ECO_STAMPS)/sources $(XC_SDC_ALL) $(call xc_port_lib,slow) tools/synth.tcl,$(call synth_stamp_words,$(ECO_TOP),$(XC_SYNTH_LIBS)))

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth
	$(call synth_command,$(ECO_TOP),$(ECO_DIR),$(ECO_DIR)/rtl.f,$(XC_SDC_FUNC),$(XC_SYNTH_LIBS)) > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	@cat $(ECO_DIR)/synth_counts.tsv

.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth.v

# Layout: the ECO script on the frozen top's final database, then the frozen
# finish (fill, checks, the routed design and its parasitics)
ECO_THREADS ?= $(XC_ROUTE_THREADS)
ECO_ENV = $(XC_BACKEND_ENV) RESULTS_DIR='$(ECO_DIR)' ECO_START='$(XC_DIR)/10_final.odb' \
  ECO_CHAINS_IN='$(XC_DIR)/scan_chains.tsv' ECO_HOOKS=tools/eco_hooks.tcl
ECO_LAYOUT_INPUTS = $(XC_DIR)/10_final.odb $(XC_DIR)/scan_chains.tsv eco/orewa_xc_eco.tcl tools/eco_hooks.tcl \
  flow/common/finish.tcl $(XC_BACKEND_INPUTS)

$(ECO_STAMPS)/layout: FORCE $(XC_DIR)/10_final.odb
	@$(call content_stamp,$@,$(ECO_LAYOUT_INPUTS),$(ECO_ENV))

$(ECO_DIR)/10_final.odb: $(ECO_STAMPS)/layout
	@echo "$(ECO_TOP): ECO"
	@start=$$(date +%s); \
	$(ECO_ENV) $(call pnr_threads_command,eco/orewa_xc_eco.tcl,$(ECO_DIR)/eco.log,$(ECO_THREADS)) > /dev/null 2>&1 \
	  || { tail -30 $(ECO_DIR)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(ECO_DIR)/stage_times.txt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.tsv: $(ECO_DIR)/10_final.odb

.PHONY: eco-layout
eco-layout: $(ECO_DIR)/10_final.odb

# GDS of the ECO's top, merged as the frozen top's
$(ECO_STAMPS)/gds: FORCE $(ECO_DIR)/10_final.odb
	@test -f $(XC_PORT_GDS) || { echo "no $(XC_PORT_GDS): run the partition's back end first"; exit 1; }
	@$(call content_stamp,$@,$(ECO_DIR)/final.def $(XC_PORT_GDS) scripts/merge_gds.py,$(XC_GDS_ENV))

$(ECO_DIR)/final.gds: $(ECO_STAMPS)/gds
	@echo "$(ECO_TOP): ECO gds"
	@$(XC_GDS_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(ECO_DIR)/final.def $(ECO_TOP) $@ > $(ECO_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/final_gds.log; exit 1; }
	@tail -3 $(ECO_DIR)/final_gds.log

.PHONY: eco-gds
eco-gds: $(ECO_DIR)/final.gds

# Hand-off views of the ECO's top: GDS, netlist, sign-off's parasitics and
# the resolved constraints, as for the frozen top
ECO_HANDOFF := $(HANDOFF_DIR)/orewa_xc_eco
orewa_xc_eco_RESULTS = $(ECO_DIR)
orewa_xc_eco_MACRO_LEFS = $(orewa_xc_MACRO_LEFS)
orewa_xc_eco_LIBS_SS = $(orewa_xc_LIBS_SS)
orewa_xc_eco_LIBS_FF = $(orewa_xc_LIBS_FF)

$(ECO_HANDOFF)/orewa_xc_eco.gds: $(ECO_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO_HANDOFF)/orewa_xc_eco.v: $(ECO_DIR)/10_final.odb
	@mkdir -p $(@D)
	cp $(ECO_DIR)/final.v $@

$(ECO_HANDOFF)/parasitics.done: $(ECO_DIR)/10_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(call check_spef,orewa_xc_eco,$(corner)))
	@mkdir -p $(@D)
	@$(call handoff_same_layout,$(CHECK_SIGNOFF)/orewa_xc_eco/report.json,$(ECO_DIR)/final.def)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call check_spef,orewa_xc_eco,$(corner)) $(@D)/orewa_xc_eco_$(corner).spef;)
	@touch $@

# Resolved constraints of each mode, as the frozen hand-off makes them; the
# rule is evaluated so that the frozen step's stem reaches the recipe
define eco_handoff_sdc
$(ECO_HANDOFF)/orewa_xc_eco_%.sdc: constraints/orewa_xc_%.sdc $(XC_SDC_ALL) $(XC_VIEWS)/done $(ECO_HANDOFF)/parasitics.done \
    flow/common/handoff_sdc.tcl flow/common/handoff_session.tcl scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "orewa_xc_eco: hand-off sdc $$*"
	$(call handoff_sdc_step,orewa_xc_eco,SS,flow/common/handoff_sdc.tcl,write,HANDOFF_SDC=$$< HANDOFF_OUT=$$@)
	$(call handoff_sdc_step,orewa_xc_eco,FF,flow/common/handoff_sdc.tcl,write,HANDOFF_SDC=$$<)
	$(call handoff_sdc_step,orewa_xc_eco,SS,scripts/check_handoff_sdc.tcl,check,HANDOFF_SDC=$$@ HANDOFF_TOLERANCE=0)
	$(call handoff_sdc_step,orewa_xc_eco,FF,scripts/check_handoff_sdc.tcl,check,HANDOFF_SDC=$$@ HANDOFF_TOLERANCE=$(HANDOFF_FAST_TOLERANCE))
	@for corner in SS FF; do \
	  log=$(HANDOFF_LOGS)/orewa_xc_eco_$$*_check_$$$$corner.log; \
	  if grep -E '$(UNMATCHED_SDC_PATTERN)' $$$$log; then echo "$$@ names objects that the layout does not have"; exit 1; fi; \
	  echo "$$$$corner: $$$$(grep -E '^PASS' $$$$log)"; \
	done
endef
$(eval $(eco_handoff_sdc))

HANDOFF_ECO_FILES := $(foreach file,orewa_xc_eco.gds orewa_xc_eco.v parasitics.done $(foreach mode,$(HANDOFF_MODES),orewa_xc_eco_$(mode).sdc), \
  $(ECO_HANDOFF)/$(file))

.PHONY: handoff-eco
handoff-eco: $(HANDOFF_ECO_FILES)
handoff: handoff-eco

# The project's own checks on the ECO's top, its patched RTL and bench, with
# the frozen partition
ECO_CHECK_VARS = CHECK_DIR=$(BUILD)/checks_eco \
  CHECK_XC_DB=$(CHECK_SIGNOFF)/orewa_xc_eco/layout/final.def \
  CHECK_XC_NETLIST=$(CHECK_SIGNOFF)/orewa_xc_eco/layout/final.v \
  CHECK_XC_SPEF_SLOW=$(call check_spef,orewa_xc_eco,SS) CHECK_XC_SPEF_FAST=$(call check_spef,orewa_xc_eco,FF) \
  CHECK_XC_CHAINS=$(ECO_DIR)/scan_chains.tsv CHECK_SOURCES=$(ECO_SOURCES)

.PHONY: checks-eco
checks-eco: $(ECO_SOURCES)/done
	$(MAKE) -k checks $(ECO_CHECK_VARS)

# CI: sign-off's lock, design, bench, coverage and mutant checks of the
# ECO's configuration on the patched copy. Its mutant check runs the most benches
# of all CI targets (2,083 s on 4 cores beside a sign-off run), so it gets
# more cores.
ECO_MUTANT_CORES ?= 6
$(eval $(call signoff_quick,eco,orewa_xc_eco,lock$(comma)design,design,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,eco,orewa_xc_eco,bench,bench,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,eco,orewa_xc_eco,coverage,coverage,$(SIGNOFF_QUICK_CORES)))
$(eval $(call signoff_quick,eco,orewa_xc_eco,mutants,mutants,$(ECO_MUTANT_CORES)))
signoff-quick-eco-design signoff-quick-eco-bench signoff-quick-eco-coverage signoff-quick-eco-mutants: $(ECO_SOURCES)/done
CI_TARGETS += signoff-quick-eco-design signoff-quick-eco-bench signoff-quick-eco-coverage signoff-quick-eco-mutants
