# Hold buffers of each level, counted on its routed database at the fast corner
# Included by the Makefile after tools/checks.mk, whose inputs it uses.

HOLD_DIR = $(CHECK_DIR)/hold

# $(call hold_env,LEVEL,DB,LEFS,LIBS,SPEF,SDC_FUNC,SDC_SHIFT)
hold_env = CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_LEFS='$(3)' CHECK_LIBS_FAST='$(4)' \
  CHECK_SPEF_FAST='$(5)' CHECK_SDC_FUNC=$(6) CHECK_SDC_SHIFT=$(7) \
  CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_TIMER='$(CHECK_TIMER)' CHECK_OUT=$(HOLD_DIR)

.PHONY: hold-buffers hold-buffers-port hold-buffers-top
hold-buffers: hold-buffers-port hold-buffers-top

hold-buffers-port:
	$(call hold_env,partition,$(CHECK_PORT_DB),$(CHECK_PORT_LEFS),$(CHECK_LIBS_FAST),$(CHECK_PORT_SPEF_FAST),$(PORT_SDC_FUNC),$(PORT_SDC_SHIFT)) \
	  tclsh scripts/hold_buffers.tcl

hold-buffers-top:
	$(call hold_env,top,$(CHECK_XC_DB),$(CHECK_XC_LEFS),$(CHECK_LIBS_FAST) $(call xc_port_lib,fast),$(CHECK_XC_SPEF_FAST),$(XC_SDC_FUNC),$(XC_SDC_SHIFT)) \
	  tclsh scripts/hold_buffers.tcl
