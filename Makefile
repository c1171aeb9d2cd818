BUILD = build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

include tools/tools.mk
include tools/pnr.mk
include tools/pnr_top.mk

.PHONY: all kit synth synth-slice synth-top FORCE
all: synth

# A stage reruns when the content of its inputs changes. Each stage keeps a
# list of its inputs' hashes, rewritten only when the list differs, so that
# its date moves with the content and never with a touch or a fresh checkout.
define refresh
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# kit
KIT_INPUTS = kit/make_kit.tcl $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules \
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*.lib* $(PLATFORM)/lib/NLDM/fakeregfile_*.lib $(PLATFORM)/lef/*.lef)

kit: $(BUILD)/kit/kit.tcl

$(BUILD)/kit/inputs.sha: FORCE
	$(call refresh,sha256sum $(KIT_INPUTS))

$(BUILD)/kit/kit.tcl: $(BUILD)/kit/inputs.sha
	tclsh kit/make_kit.tcl $(BUILD)/kit

# synthesis, the slice on its own and the top with the slice as a black box
RTL = $(sort $(wildcard rtl/*.v rtl/*.vh))
SYNTH_INPUTS = $(RTL) tools/synth.tcl $(BUILD)/kit/kit.tcl $(BUILD)/kit/inputs.sha

synth: synth-slice synth-top
synth-slice: $(BUILD)/eci_slice/synth.v
synth-top: $(BUILD)/eci/synth.v

$(BUILD)/%/inputs.sha: FORCE $(BUILD)/kit/kit.tcl
	$(call refresh,sha256sum $(SYNTH_INPUTS) constraints/$*_func.sdc; echo '$(SYNTH_VERSION)')

$(BUILD)/eci_slice/synth.v: $(BUILD)/eci_slice/inputs.sha
	$(call synth_run,eci_slice,$(BUILD)/eci_slice)

$(BUILD)/eci/synth.v: $(BUILD)/eci/inputs.sha
	$(call synth_run,eci,$(BUILD)/eci)
