# Congestion map of the top's global routes, by layer and region
# Included by the Makefile after tools/tools.mk and tools/checks.mk, whose
# command lines and bad-case rule it uses.

XC_CONGESTION_DB ?= $(XC_DIR)/8_global_route.odb
XC_CONGESTION_DIR := $(BUILD)/checks/congestion
XC_CONGESTION_LAYERS ?= M6 M7

# The database is read as it stands and never named as a prerequisite,
# because its flow rule would rerun every stage before it.
.PHONY: xc-congestion xc-congestion-pictures xc-congestion-case
xc-congestion:
	@test -f $(XC_CONGESTION_DB) || { echo "FAIL  no $(XC_CONGESTION_DB)"; exit 1; }
	@mkdir -p $(XC_CONGESTION_DIR)
	CONGESTION_DB=$(XC_CONGESTION_DB) CONGESTION_OUT=$(XC_CONGESTION_DIR) \
	  $(call pnr_command,scripts/congestion_map.tcl,$(XC_CONGESTION_DIR)/congestion_map.log) > /dev/null \
	  || { tail -5 $(XC_CONGESTION_DIR)/congestion_map.log; exit 1; }
	python3 scripts/congestion_map.py $(XC_CONGESTION_DIR)/congestion.tsv $(XC_CONGESTION_DIR)/outlines.tsv \
	  --out $(XC_CONGESTION_DIR) --layers $(XC_CONGESTION_LAYERS)

# The pictures kept in runs/
xc-congestion-pictures: xc-congestion
	cp $(XC_CONGESTION_DIR)/congestion_layers.png runs/xc_congestion_layers.png
	$(foreach layer,$(XC_CONGESTION_LAYERS),cp $(XC_CONGESTION_DIR)/congestion_$(layer).png runs/xc_congestion_$(layer).png;)

# A grid without capacity must fail, not draw an empty map
XC_CONGESTION_CASE = tests/cases/congestion_unrouted.tsv tests/cases/congestion_unrouted_outlines.tsv

xc-congestion-case:
	$(call check_must_fail,congestion_map,python3 scripts/congestion_map.py $(XC_CONGESTION_CASE) --out $(CHECK_DIR)/cases/congestion)
