# orewa_port back end: clock trees, routing, final checks, GDS and views

include tools/backend.mk

PYTHON_EXE ?= python3
CTS_THREADS ?= $(THREADS)
ROUTE_THREADS ?= 8

PORT_BACKEND_SETTINGS := $(PORT_SETTINGS) flow/common/report.tcl flow/common/corners.tcl

# $(call port_backend_stage,NAME,DATABASE,SCRIPT,INPUT,THREADS,MORE_ENV)
define port_backend_stage
$(PORT_STAMPS)/$(1): FORCE $(4)
	@$$(call content_stamp,$$@,$(4) flow/port/$(3).tcl $(wildcard flow/common/$(3).tcl) $(PORT_BACKEND_SETTINGS) $(PORT_SDC_ALL),$$(PORT_ENV) $(6))

$(PORT_DIR)/$(2).odb: $(PORT_STAMPS)/$(1)
	@echo "$(PORT_TOP): $(1)"
	@start=$$$$(date +%s); \
	$(PORT_ENV) $(6) $$(call pnr_threads_command,flow/port/$(3).tcl,$(PORT_DIR)/$(2).log,$(5)) > /dev/null 2>&1 \
	  || { tail -30 $(PORT_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(PORT_DIR)/stage_times.txt
endef

$(eval $(call port_backend_stage,cts,9_cts,cts,$(PORT_DIR)/8_placed.odb,$(CTS_THREADS),))
$(eval $(call port_backend_stage,global-route,10_global_route,route,$(PORT_DIR)/9_cts.odb,$(ROUTE_THREADS),ROUTE_STEP=global))
$(eval $(call port_backend_stage,route,11_route,route,$(PORT_DIR)/10_global_route.odb,$(ROUTE_THREADS),ROUTE_STEP=detailed))
$(eval $(call port_backend_stage,eco,11_eco,eco,$(PORT_DIR)/11_route.odb,$(ROUTE_THREADS),))
$(eval $(call port_backend_stage,final,12_final,finish,$(PORT_DIR)/11_eco.odb,$(CTS_THREADS),))

# The final stage also leaves the DEF, the netlist and the SPEF; the kit has
# one set of extraction rules, so one SPEF serves every corner
$(PORT_DIR)/final.def $(PORT_DIR)/final.v $(PORT_DIR)/final.spef: $(PORT_DIR)/12_final.odb

.PHONY: port-cts port-global-route port-route port-eco port-final
port-cts: $(PORT_DIR)/9_cts.odb
port-global-route: $(PORT_DIR)/10_global_route.odb
port-route: $(PORT_DIR)/11_route.odb
port-eco: $(PORT_DIR)/11_eco.odb
port-final: $(PORT_DIR)/12_final.odb

# GDS: the routed DEF with the kit's cell layouts; the ring macros have none
PORT_GDS_ENV := TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' MACRO_LEFS='$(call macro_lefs,$(PORT_MACROS))' \
  LAYER_TECH='$(PLATFORM_DIR)/KLayout/asap7.lyt' \
  CELL_GDS='$(CELL_GDS)' \
  EMPTY_CELLS='fake.*'

# The final stage writes the DEF with its database, so the GDS follows the
# content of both through a stamp, as every other stage does.
$(PORT_STAMPS)/gds: FORCE $(PORT_DIR)/12_final.odb
	@$(call content_stamp,$@,$(PORT_DIR)/final.def scripts/merge_gds.py,$(PORT_GDS_ENV))

$(PORT_DIR)/final.gds: $(PORT_STAMPS)/gds
	@echo "$(PORT_TOP): gds"
	@$(PORT_GDS_ENV) $(PYTHON_EXE) scripts/merge_gds.py $(PORT_DIR)/final.def $(PORT_TOP) $@ > $(PORT_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(PORT_DIR)/final_gds.log; exit 1; }
	@tail -3 $(PORT_DIR)/final_gds.log

.PHONY: port-gds
port-gds: $(PORT_DIR)/final.gds

# Views for the top
# One session for each corner, from copies of the constraints without
# set_driving_cell, which would count the port driver into every arc.
PORT_VIEWS := $(PORT_DIR)/views
PORT_VIEW_SDC := $(PORT_VIEWS)/sdc
PORT_VIEW_CORNERS := SS TT FF
port_view_libs = $(if $(filter SS,$(1)),$(LIBS_SLOW_CELLS),$(if $(filter TT,$(1)),$(LIBS_TYP_CELLS),$(LIBS_FAST_CELLS))) \
  $(call macro_libs,$(PORT_MACROS))

$(PORT_STAMPS)/views: FORCE $(PORT_DIR)/12_final.odb
	@$(call content_stamp,$@,$(PORT_DIR)/12_final.odb flow/port/views.tcl $(PORT_SETTINGS) $(PORT_SDC_ALL),$(PORT_VIEW_CORNERS))

$(PORT_VIEWS)/done: $(PORT_STAMPS)/views
	@mkdir -p $(PORT_VIEW_SDC)
	@for sdc in $(PORT_SDC_ALL); do grep -v '^ *set_driving_cell' $$sdc > $(PORT_VIEW_SDC)/$$(basename $$sdc); done
	@$(foreach corner,$(PORT_VIEW_CORNERS), \
	  echo "$(PORT_TOP): views $(corner)"; \
	  $(PORT_ENV) VIEW_CORNER=$(corner) VIEW_LIBS='$(call port_view_libs,$(corner))' VIEWS_DIR='$(PORT_VIEWS)' \
	    VIEW_SDC='$(PORT_VIEW_SDC)/$(notdir $(PORT_SDC_FUNC))' \
	    $(call pnr_threads_command,flow/port/views.tcl,$(PORT_VIEWS)/views_$(corner).log,$(THREADS)) > /dev/null 2>&1 \
	    || { tail -20 $(PORT_VIEWS)/views_$(corner).log; exit 1; };)
	@touch $@

.PHONY: port-views
port-views: $(PORT_VIEWS)/done
