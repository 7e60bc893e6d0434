# Hand-off views of both levels for chip integration

# Sign-off's folders, as the project's checks read them
ifndef check_spef
include tools/checks.mk
endif

OPENROAD ?= openroad
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
handoff_cell_libs = $(if $(filter SS,$(1)),$(LIBS_SLOW_CELLS),$(if $(filter TT,$(1)),$(LIBS_TYP_CELLS),$(LIBS_FAST_CELLS)))
handoff_corner_name = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# The top's own views
# As for the partition: one session for each corner, from copies of the
# constraints without set_driving_cell.
XC_OWN_VIEWS := $(XC_DIR)/views
XC_OWN_VIEW_SDC := $(XC_OWN_VIEWS)/sdc
XC_OWN_VIEW_INPUTS = $(XC_DIR)/10_final.odb $(XC_DIR)/final.spef flow/xc/views.tcl $(XC_SETTINGS) $(XC_SDC_ALL) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call xc_port_lib,$(call handoff_corner_name,$(corner))))
xc_own_view_libs = $(call handoff_cell_libs,$(1)) $(call macro_libs,$(XC_MACROS)) \
  $(call xc_port_lib,$(call handoff_corner_name,$(1)))

$(XC_STAMPS)/views: FORCE $(XC_DIR)/10_final.odb $(XC_VIEWS)/done
	@$(call content_stamp,$@,$(XC_OWN_VIEW_INPUTS),$(HANDOFF_CORNERS))

$(XC_OWN_VIEWS)/done: $(XC_STAMPS)/views
	@mkdir -p $(XC_OWN_VIEW_SDC)
	@for sdc in $(XC_SDC_ALL); do grep -v '^ *set_driving_cell' $$sdc > $(XC_OWN_VIEW_SDC)/$$(basename $$sdc); done
	@$(foreach corner,$(HANDOFF_CORNERS), \
	  echo "$(XC_TOP): views $(corner)"; \
	  $(XC_ENV) VIEW_CORNER=$(corner) VIEW_LIBS='$(call xc_own_view_libs,$(corner))' VIEWS_DIR='$(XC_OWN_VIEWS)' \
	    VIEW_SDC='$(XC_OWN_VIEW_SDC)/$(notdir $(XC_SDC_FUNC))' \
	    $(call pnr_command,flow/xc/views.tcl,$(XC_OWN_VIEWS)/views_$(corner).log) > /dev/null 2>&1 \
	    || { tail -20 $(XC_OWN_VIEWS)/views_$(corner).log; exit 1; };)
	@touch $@

.PHONY: xc-own-views
xc-own-views: $(XC_OWN_VIEWS)/done

# Sessions on a level's final layout with sign-off's parasitics, one corner
# in each
orewa_port_RESULTS = $(PORT_DIR)
orewa_port_MACRO_LEFS = $(call macro_lefs,$(PORT_MACROS))
orewa_port_LIBS_SS = $(LIBS_SLOW_CELLS) $(call macro_libs,$(PORT_MACROS))
orewa_port_LIBS_FF = $(LIBS_FAST_CELLS) $(call macro_libs,$(PORT_MACROS))
orewa_xc_RESULTS = $(XC_DIR)
orewa_xc_MACRO_LEFS = $(call macro_lefs,$(XC_MACROS)) $(XC_PORT_LEF)
orewa_xc_LIBS_SS = $(LIBS_SLOW_CELLS) $(call macro_libs,$(XC_MACROS)) $(call xc_port_lib,slow)
orewa_xc_LIBS_FF = $(LIBS_FAST_CELLS) $(call macro_libs,$(XC_MACROS)) $(call xc_port_lib,fast)

# $(call handoff_session,LEVEL,CORNER,SCRIPT,LOG)
handoff_session = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$($(1)_MACRO_LEFS)' \
  HANDOFF_LIBS='$($(1)_LIBS_$(2))' HANDOFF_DEF=$($(1)_RESULTS)/final.def HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(2).spef \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit -log $(4) $(3)

# The file is resolved at SS, where the budgets bind, and must time SS
# exactly as its source does. At FF the source picks its own reference
# registers, so a port's slack may move by the distance of the SS reference
# from the FF mean, which sign-off bounds at 30 ps for port registers here.
HANDOFF_FAST_TOLERANCE := 30

# $(call handoff_sdc_step,LEVEL,CORNER,SCRIPT,STEP,MORE_ENV)
define handoff_sdc_step
@$(5) HANDOFF_FIGURES=$(HANDOFF_LOGS)/$(1)_$$*_$(2).figures \
	  $(call handoff_session,$(1),$(2),$(3),$(HANDOFF_LOGS)/$(1)_$$*_$(4)_$(2).log) > /dev/null 2>&1 \
	  || { grep -E '^(FAIL|  )|Error' $(HANDOFF_LOGS)/$(1)_$$*_$(4)_$(2).log || tail -20 $(HANDOFF_LOGS)/$(1)_$$*_$(4)_$(2).log; exit 1; }
endef

# A sign-off report names the digest of every input it judged
# $(call handoff_same_layout,REPORT,DEF)
handoff_same_layout = (digest=$$(sha256sum $(2) | cut -d ' ' -f 1); grep -q "$$digest" $(1) \
  || { echo "FAIL handoff parasitics: $(1) judged another layout than $(2)"; exit 1; })

# Views of one level
# $(call handoff_level,LEVEL,RESULTS,DATABASE,VIEWS,SDC_INPUTS)
define handoff_level
HANDOFF_FILES += $(foreach file,$(1).gds $(1).v views.done parasitics.done $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc), \
  $(HANDOFF_DIR)/$(1)/$(file))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(2)/$(3).odb
	@mkdir -p $$(@D)
	cp $(2)/final.v $$@

# LEF and Liberty, once each corner is seen to be faster than the one before
$(HANDOFF_DIR)/$(1)/views.done: $(4)/done scripts/check_view_corners.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	tclsh scripts/check_view_corners.tcl $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(1)_$(corner).lib) \
	  | tee $(HANDOFF_LOGS)/$(1)_view_corners.log
	cp $(4)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(1)_$(corner).lib) $$(@D)
	@touch $$@

# Sign-off's parasitics, only from a run on this very layout
$(HANDOFF_DIR)/$(1)/parasitics.done: $(2)/$(3).odb $(foreach corner,$(HANDOFF_CORNERS),$(call check_spef,$(1),$(corner)))
	@mkdir -p $$(@D)
	@$$(call handoff_same_layout,$(CHECK_SIGNOFF)/$(1)/report.json,$(2)/final.def)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call check_spef,$(1),$(corner)) $$(@D)/$(1)_$(corner).spef;)
	@touch $$@

# Constraints of each mode, resolved on the final DEF by the open timer that
# sign-off runs, then read back alone at both corners. The layout tool's
# session counts the TSI macro clock pins among a clock's registers, which
# sign-off leaves out, so its reference pins would differ from sign-off's.
$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: constraints/$(1)_%.sdc $(5) $(HANDOFF_DIR)/$(1)/parasitics.done \
    flow/common/handoff_sdc.tcl flow/common/handoff_session.tcl scripts/check_handoff_sdc.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "$(1): hand-off sdc $$*"
	$(call handoff_sdc_step,$(1),SS,flow/common/handoff_sdc.tcl,write,HANDOFF_SDC=$$< HANDOFF_OUT=$$@)
	$(call handoff_sdc_step,$(1),FF,flow/common/handoff_sdc.tcl,write,HANDOFF_SDC=$$<)
	$(call handoff_sdc_step,$(1),SS,scripts/check_handoff_sdc.tcl,check,HANDOFF_SDC=$$@ HANDOFF_TOLERANCE=0)
	$(call handoff_sdc_step,$(1),FF,scripts/check_handoff_sdc.tcl,check,HANDOFF_SDC=$$@ HANDOFF_TOLERANCE=$(HANDOFF_FAST_TOLERANCE))
	@for corner in SS FF; do \
	  log=$(HANDOFF_LOGS)/$(1)_$$*_check_$$$$corner.log; \
	  if grep -E '$(UNMATCHED_SDC_PATTERN)' $$$$log; then echo "$$@ names objects that the layout does not have"; exit 1; fi; \
	  echo "$$$$corner: $$$$(grep -E '^PASS' $$$$log)"; \
	done
endef

$(eval $(call handoff_level,orewa_port,$(PORT_DIR),12_final,$(PORT_VIEWS),$(PORT_SDC_ALL)))
$(eval $(call handoff_level,orewa_xc,$(XC_DIR),10_final,$(XC_OWN_VIEWS),$(XC_SDC_ALL) $(XC_VIEWS)/done))

.PHONY: handoff
handoff: $(HANDOFF_FILES)

# The hand-off checks, each once on its bad case in tests/cases, which must fail
HANDOFF_CASE_FIGURES := $(HANDOFF_LOGS)/orewa_port_func_SS.figures

.PHONY: handoff-cases
handoff-cases: $(HANDOFF_DIR)/orewa_port/orewa_port_func.sdc
	$(call check_must_fail,handoff_parasitics,$(call handoff_same_layout,tests/cases/handoff_signoff_report.json,$(PORT_DIR)/final.def))
	$(call check_must_fail,view_corners,tclsh scripts/check_view_corners.tcl tests/cases/view_corner_slow.lib tests/cases/view_corner_fast_bad.lib)
	$(call check_must_fail,handoff_sdc_unresolved,HANDOFF_SDC=tests/cases/handoff_unresolved.sdc HANDOFF_FIGURES=$(HANDOFF_CASE_FIGURES) HANDOFF_TOLERANCE=0 \
	  $(call handoff_session,orewa_port,SS,scripts/check_handoff_sdc.tcl,$(CHECK_DIR)/cases/handoff_sdc_unresolved_session.log))
	$(call check_must_fail,handoff_sdc_clocks_only,HANDOFF_SDC=tests/cases/handoff_clocks_only.sdc HANDOFF_FIGURES=$(HANDOFF_CASE_FIGURES) HANDOFF_TOLERANCE=0 \
	  $(call handoff_session,orewa_port,SS,scripts/check_handoff_sdc.tcl,$(CHECK_DIR)/cases/handoff_sdc_clocks_only_session.log))

# Only a whole sign-off run leaves these
$(CHECK_SIGNOFF)/%.spef:
	@echo "no $@: run the whole sign-off of that level first"; exit 1
