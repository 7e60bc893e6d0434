# orewa_xc back end: scan, clock trees, routing, fill and GDS

# Scan flops after the power grid, chains after global placement
$(eval $(call xc_stage,scan,3_scan,scan_swap,$(XC_DIR)/3_power.odb))
$(eval $(call xc_stage,stitch,4_stitch,scan_stitch,$(XC_DIR)/4_global_place.odb))

# The partition's back end brings the thread-pinned command line
ifndef pnr_threads_command
include tools/backend.mk
endif

XC_CTS_THREADS ?= $(THREADS)
XC_ROUTE_THREADS ?= 8

# The back-end stages time both corners, with the partition's fast view
XC_BACKEND_ENV = $(XC_ENV) \
  LIBS_FAST='$(LIBS_FAST_CELLS) $(call macro_libs,$(XC_MACROS)) $(call xc_port_lib,fast)'
XC_BACKEND_INPUTS = $(XC_SETTINGS) flow/common/corners.tcl $(XC_SDC_ALL) $(call xc_port_lib,slow) $(call xc_port_lib,fast)

# $(call xc_backend_stage,NAME,DATABASE,SCRIPT,INPUT,THREADS,MORE_ENV)
define xc_backend_stage
$(XC_STAMPS)/$(1): FORCE $(4)
	@$$(call content_stamp,$$@,$(4) flow/xc/$(3).tcl $(wildcard flow/common/$(3).tcl) $(XC_BACKEND_INPUTS),$$(XC_BACKEND_ENV) $(6))

$(XC_DIR)/$(2).odb: $(XC_STAMPS)/$(1)
	@echo "$(XC_TOP): $(1)"
	@start=$$$$(date +%s); \
	$(XC_BACKEND_ENV) $(6) $$(call pnr_threads_command,flow/xc/$(3).tcl,$(XC_DIR)/$(2).log,$(5)) > /dev/null 2>&1 \
	  || { tail -30 $(XC_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(XC_DIR)/stage_times.txt

.PHONY: xc-$(1)
xc-$(1): $(XC_DIR)/$(2).odb
endef

# The clock-tree stage sources one script a tree
XC_CTS_STEPS := $(sort $(wildcard flow/xc/cts_*.tcl))
$(eval $(call xc_backend_stage,cts,7_cts,cts,$(XC_DIR)/6_placed.odb $(XC_CTS_STEPS),$(XC_CTS_THREADS),))
$(eval $(call xc_backend_stage,route-global,8_global_route,route,$(XC_DIR)/7_cts.odb,$(XC_ROUTE_THREADS),ROUTE_STEP=global))
$(eval $(call xc_backend_stage,route,9_route,route,$(XC_DIR)/8_global_route.odb,$(XC_ROUTE_THREADS),ROUTE_STEP=detailed))
$(eval $(call xc_backend_stage,eco,9_eco,eco,$(XC_DIR)/9_route.odb flow/xc/pin_trim.tcl flow/xc/cts_common.tcl flow/common/route.tcl,$(XC_ROUTE_THREADS),))
$(eval $(call xc_backend_stage,final,10_final,finish,$(XC_DIR)/9_eco.odb,$(XC_CTS_THREADS),))

# The final stage also leaves the DEF, the netlist and the SPEF
$(XC_DIR)/final.def $(XC_DIR)/final.v: $(XC_DIR)/10_final.odb

# GDS: the routed DEF with the kit's cell layouts and the partition's own
# GDS; the fakeram macros have no layout and stay empty.
XC_PORT_GDS ?= $(PORT_DIR)/final.gds
XC_GDS_ENV = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(call macro_lefs,$(XC_MACROS)) $(XC_PORT_LEF)' \
  LAYER_TECH='$(PLATFORM_DIR)/KLayout/asap7.lyt' \
  CELL_GDS='$(CELL_GDS) $(XC_PORT_GDS)' \
  EMPTY_CELLS='fake.*'

# The partition's GDS is hashed, not remade here: its own back end runs first.
$(XC_STAMPS)/gds: FORCE $(XC_DIR)/10_final.odb
	@test -f $(XC_PORT_GDS) || { echo "no $(XC_PORT_GDS): run the partition's back end first"; exit 1; }
	@$(call content_stamp,$@,$(XC_DIR)/final.def $(XC_PORT_GDS) scripts/merge_gds.py,$(XC_GDS_ENV))

$(XC_DIR)/final.gds: $(XC_STAMPS)/gds
	@echo "$(XC_TOP): gds"
	@$(XC_GDS_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(XC_DIR)/final.def $(XC_TOP) $@ > $(XC_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(XC_DIR)/final_gds.log; exit 1; }
	@tail -3 $(XC_DIR)/final_gds.log

.PHONY: xc-gds xc-backend
xc-gds: $(XC_DIR)/final.gds
xc-backend: xc-gds
