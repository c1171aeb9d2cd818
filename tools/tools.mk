# synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
# $(call synth_run,TOP,FOLDER,RTL FOLDER,CONSTRAINTS)
synth_run = mkdir -p $(2) && SYNTH_SDC=$(4) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1

# place and route, and equivalence
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
