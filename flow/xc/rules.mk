# Top level: views of the partition, synthesis and the flow through placement

XC_TOP := orewa_xc
XC_DIR ?= $(BUILD)/$(XC_TOP)
XC_STAMPS := $(XC_DIR)/stamps
XC_MACROS := fakeram7_256x256 fakeram7_128x64
XC_RTL ?= rtl/orewa_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/xc/*.sv))
XC_SDC_FUNC := constraints/orewa_xc_func.sdc
XC_SDC_SHIFT := constraints/orewa_xc_shift.sdc
XC_SDC_ALL := $(XC_SDC_FUNC) $(XC_SDC_SHIFT) constraints/orewa_xc_common.sdc constraints/orewa_xc_gates.sdc
XC_SETTINGS := flow/xc/settings.tcl flow/common/open.tcl flow/common/report.tcl

# Partition views
# The abstract and the timing model of each corner come from the routed
# partition (flow/port/backend.mk), each corner written in a session of its
# own from constraints without set_driving_cell.
XC_VIEWS ?= $(PORT_VIEWS)
XC_PORT_LEF := $(XC_VIEWS)/orewa_port.lef
xc_view_corner = $(if $(filter slow,$(1)),SS,$(if $(filter typical,$(1)),TT,FF))
xc_port_lib = $(XC_VIEWS)/orewa_port_$(call xc_view_corner,$(1)).lib

.PHONY: xc-views
xc-views: $(XC_VIEWS)/done

# Synthesis, with the partition as a hardened block
XC_SYNTH_LIBS = $(call macro_libs,$(XC_MACROS)) $(call xc_port_lib,slow)

$(XC_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(XC_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(XC_STAMPS)/synth: FORCE $(XC_DIR)/rtl.f $(XC_VIEWS)/done
	@$(call content_stamp,$@,$(XC_RTL) $(XC_SDC_ALL) $(call xc_port_lib,slow) tools/synth.tcl,$(call synth_stamp_words,$(XC_TOP),$(XC_SYNTH_LIBS)))

$(XC_DIR)/synth.v: $(XC_STAMPS)/synth
	$(call synth_command,$(XC_TOP),$(XC_DIR),$(XC_DIR)/rtl.f,$(XC_SDC_FUNC),$(XC_SYNTH_LIBS)) > $(XC_DIR)/synth.log 2>&1 || { tail -20 $(XC_DIR)/synth.log; exit 1; }
	@cat $(XC_DIR)/synth_counts.tsv

.PHONY: xc-synth
xc-synth: $(XC_DIR)/synth.v

# Synthesis with the partition as a black box, for the early check of the
# constraints before any partition is placed
XC_BOX_DIR := $(XC_DIR)/box
XC_BOX_RTL = $(XC_RTL) rtl/port/orewa_port.sv

$(XC_BOX_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(XC_BOX_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(XC_STAMPS)/synth_box: FORCE $(XC_BOX_DIR)/rtl.f
	@$(call content_stamp,$@,$(XC_BOX_RTL) $(XC_SDC_ALL) tools/synth.tcl,$(call synth_stamp_words,$(XC_TOP),$(call macro_libs,$(XC_MACROS)),$(PORT_TOP)))

$(XC_BOX_DIR)/synth.v: $(XC_STAMPS)/synth_box
	$(call synth_command,$(XC_TOP),$(XC_BOX_DIR),$(XC_BOX_DIR)/rtl.f,$(XC_SDC_FUNC),$(call macro_libs,$(XC_MACROS)),$(PORT_TOP)) > $(XC_BOX_DIR)/synth.log 2>&1 || { tail -20 $(XC_BOX_DIR)/synth.log; exit 1; }
	@cat $(XC_BOX_DIR)/synth_counts.tsv

.PHONY: xc-synth-box
xc-synth-box: $(XC_BOX_DIR)/synth.v

# Layout stages: each reads the database of the one before
XC_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  MACRO_LEFS='$(call macro_lefs,$(XC_MACROS)) $(XC_PORT_LEF)' \
  LIBS_SLOW='$(LIBS_SLOW_CELLS) $(call macro_libs,$(XC_MACROS)) $(call xc_port_lib,slow)' \
  DONT_USE='$(PNR_DONT_USE)' RESULTS_DIR='$(XC_DIR)' DESIGN_TOP='$(XC_TOP)' \
  NETLIST='$(XC_DIR)/synth.v' SDC_FUNC='$(XC_SDC_FUNC)' SDC_SHIFT='$(XC_SDC_SHIFT)'

# $(call xc_stage,NAME,DATABASE,SCRIPT,INPUT)
define xc_stage
$(XC_STAMPS)/$(1): FORCE $(4)
	@$$(call content_stamp,$$@,$(4) flow/xc/$(3).tcl $(wildcard flow/common/$(3).tcl) $(XC_SETTINGS) $(XC_SDC_ALL),$$(XC_ENV))

$(XC_DIR)/$(2).odb: $(XC_STAMPS)/$(1)
	@echo "$(XC_TOP): $(3)"
	@start=$$$$(date +%s); \
	$(XC_ENV) $$(call pnr_command,flow/xc/$(3).tcl,$(XC_DIR)/$(2).log) > /dev/null 2>&1 \
	  || { tail -30 $(XC_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(XC_DIR)/stage_times.txt

.PHONY: xc-$(1)
xc-$(1): $(XC_DIR)/$(2).odb
endef

$(eval $(call xc_stage,floorplan,1_floorplan,floorplan,$(XC_DIR)/synth.v))
$(eval $(call xc_stage,pins,2_pins,pins,$(XC_DIR)/1_floorplan.odb))
$(eval $(call xc_stage,power,3_power,power,$(XC_DIR)/2_pins.odb))
$(eval $(call xc_stage,global-place,4_global_place,global_place,$(XC_DIR)/3_scan.odb))
$(eval $(call xc_stage,repair,5_repair,repair,$(XC_DIR)/4_stitch.odb))
$(eval $(call xc_stage,place,6_placed,detail_place,$(XC_DIR)/5_repair.odb))
$(eval $(call xc_stage,global-route,7_global_route,global_route,$(XC_DIR)/6_placed.odb))

# Pictures of the placed design and of its global-route congestion
OPENROAD ?= openroad
XC_IMAGE_ENV = XC_LEFS='$(TECH_LEF) $(CELL_LEFS) $(call macro_lefs,$(XC_MACROS)) $(XC_PORT_LEF)' \
  XC_DEF='$(XC_DIR)/6_placed.def' XC_IMAGE_DIR='$(XC_DIR)' QT_QPA_PLATFORM=offscreen

$(XC_DIR)/6_placed.png: $(XC_DIR)/6_placed.odb flow/xc/image.tcl flow/xc/settings.tcl
	$(XC_IMAGE_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/xc/image.tcl > $(XC_DIR)/image.log 2>&1 \
	  || { tail -20 $(XC_DIR)/image.log; exit 1; }

.PHONY: xc-image
xc-image: $(XC_DIR)/6_placed.png

# Early sign-off of the constraints: on the netlist with the partition as a
# black box, which needs no partition run, and on the placed top
.PHONY: xc-early xc-early-placed
xc-early: $(XC_BOX_DIR)/synth.v
	signoff run signoff/$(XC_TOP).toml --early $(XC_BOX_DIR)/synth.v -j $(THREADS)

xc-early-placed: $(XC_DIR)/6_placed.odb
	signoff run signoff/$(XC_TOP).toml --early $(XC_DIR)/6_placed.def

.PHONY: xc-all
xc-all: xc-global-route xc-image

# CI: the early sign-off of the top on its netlist with the partition as a black box
CI_TARGETS += xc-early

-include flow/xc/backend.mk
