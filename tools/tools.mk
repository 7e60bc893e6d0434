# Command lines of the synthesis, layout, simulation and equivalence tools.
# Nothing outside tools/ names the tools; the Makefile calls these variables.

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# Synthesis
# $(call synth_command,TOP,OUT_DIR,FILE_LIST,SDC,MACRO_LIBS,BLACK_BOXES)
# The partition takes the higher effort, whose smaller area keeps its outline
# close to release 1.3's (see the Makefile).
SYNTH_EFFORT ?= medium
PORT_SYNTH_EFFORT ?= high
synth_command = $(SYNTH_EXE) tools/synth.tcl top=$(1) out=$(2) files=$(3) sdc=$(4) \
  sdc_dir=$(SIGNOFF_SDC_DIR) "libs=$(LIBS_SLOW_CELLS) $(5)" "dont_use=$(SYNTH_DONT_USE)" \
  "blackbox=$(6)" threads=$(THREADS) effort=$(SYNTH_EFFORT)

# Words of that command for a content stamp; the thread count changes no netlist
# $(call synth_stamp_words,TOP,MACRO_LIBS,BLACK_BOXES)
synth_stamp_words = $(subst threads=$(THREADS),,$(call synth_command,$(1),X,X,X,$(2),$(3)))

# Reference of the RTL for the equivalence check, scan outputs left off
# $(call reference_command,TOP,FILE_LIST,OUT_FILE,REMOVED_PORTS,LIBS)
reference_command = $(SYNTH_EXE) ref --top $(1) -f $(2) $(foreach lib,$(5),--lib $(lib)) \
  $(foreach port,$(4),--remove-port $(port)) --findings $(3).findings -o $(3)

# Place and route: one stage script, its log beside its database
# $(call pnr_command,SCRIPT,LOG)
pnr_command = $(PNR_EXE) -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1)

# Equivalence, run in the job's own folder
# $(call equiv_command,JOB_DIR,JOB_FILE,LOG)
equiv_command = cd $(1) && $(EQUIV_EXE) --config $(2) > $(3) 2>&1

# Simulation
# $(call sim_command,FILE_LIST,TOP,SEED)
sim_command = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)

# Versions, for the record of a run
tool_versions = $(SYNTH_EXE) --version; $(PNR_EXE) -version; $(SIM_EXE) --version; $(EQUIV_EXE) --version

# Warnings of the layout tool's timer for a constraint whose objects are not found
UNMATCHED_SDC_PATTERN := STA-0(36[0-9]|471)
