# equivalence in eqcheck of the placed slice with its RTL, and of the patched top's netlist with the
# patched RTL; included by the Makefile after the lists of RTL and the patched sources

EQUIV_TOOL ?= eqcheck
EQUIV_REF_TOOL ?= gatesyn
EQUIV_CASE ?=
EQUIV_WALL_S ?= 1200
EQUIV_THREADS ?= 4
EQUIV_BAD_CASE ?= tests/cases/equiv_gate_swap.tcl

equiv_top := eci_slice
equiv_name := $(equiv_top)$(if $(EQUIV_CASE),_$(basename $(notdir $(EQUIV_CASE))))
equiv_dir := $(BUILD)/equiv/$(equiv_name)
equiv_sources := $(filter %.v,$(RTL))
equiv_scan_outputs := scan_out
equiv_tap_cells := TAPCELL_ASAP7_75t_R

# the slow libraries and the macros', as absolute paths
equiv_libs = $$(echo 'source $(BUILD)/kit/kit.tcl; puts [join [lmap lib [concat $$kit(lib,SS) $$kit(macro_libs)] {file normalize $$lib}]]' | tclsh)

# The tool refuses paths through a symbolic link and inputs in its own folder, so it runs in
# the real folder under build/ and reads everything from in/ below it, the hints of synthesis too.
# Arguments: folder, top, stages of synthesis, wall budget in seconds, further keys of the job.
define equiv_prove
	@rm -f $(1)/equivalent $(1)/exit
	@rm -rf $(1)/in/stages
	cp -r $(3) $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/compared.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(for lib in $(equiv_libs); do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'egr_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(4)"; \
	  for key in $(5); do echo "$$key"; done; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(1)/job.yaml
	@real=$$(readlink -f $(1)); start=$$(date +%s); \
	( cd $$real && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 ); status=$$?; \
	echo $$status > $(1)/exit; \
	grep -h 'Verdict:' $(1)/run.log | tail -1 | cut -c1-400; \
	echo "eqcheck: $(notdir $(1)) exit $$status in $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0 || { echo "eqcheck: $(notdir $(1)) is not proved equal, see $$real/run.log"; exit 1; }
	@touch $(1)/equivalent
endef

# netlists of the placed slice: place.v whole, in/compared.v without scan outputs and tap cells
$(equiv_dir)/in/compared.v: $(PNR_BUILD)/place.odb $(PNR_ROOT)/flow/equiv_netlist.tcl $(EQUIV_CASE)
	@mkdir -p $(@D)
	@rm -f $@
	cd $(PNR_ROOT) && EQUIV_DB=$(PNR_BUILD)/place.odb EQUIV_CASE=$(EQUIV_CASE) EQUIV_NETLIST=$(abspath $(equiv_dir))/place.v \
	  EQUIV_COMPARED=$(abspath $@) EQUIV_REMOVE_PORTS='$(equiv_scan_outputs)' EQUIV_REMOVE_CELLS='$(equiv_tap_cells)' \
	  $(PNR_TOOL) -exit flow/equiv_netlist.tcl > $(equiv_dir)/netlist.log 2>&1 \
	  || { tail -20 $(equiv_dir)/netlist.log; echo "eqcheck: netlist failed, see $(equiv_dir)/netlist.log"; exit 1; }
	@test -s $@

# reference of the RTL as synthesis reads it, without the scan outputs that the RTL ties to 0
$(equiv_dir)/in/reference.v: $(RTL) $(BUILD)/kit/kit.tcl
	@mkdir -p $(@D)
	$(EQUIV_REF_TOOL) ref --top $(equiv_top) $$(for lib in $(equiv_libs); do echo --lib $$lib; done) -I rtl \
	  $(addprefix --remove-port ,$(equiv_scan_outputs)) -o $@ --findings $(equiv_dir)/in/reference.findings \
	  $(equiv_sources) > $(equiv_dir)/reference.log 2>&1 \
	  || { rm -f $@; tail -20 $(equiv_dir)/reference.log; exit 1; }

$(equiv_dir)/equivalent: $(equiv_dir)/in/compared.v $(equiv_dir)/in/reference.v $(BUILD)/$(equiv_top)/synth.v
	$(call equiv_prove,$(equiv_dir),$(equiv_top),$(BUILD)/$(equiv_top)/stages,$(EQUIV_WALL_S))

.PHONY: equiv-slice equiv-slice-bad equiv-clean
equiv-slice: $(equiv_dir)/equivalent

# the check must reject a layout with one gate changed, and with exit 1 (not equivalent) rather
# than no answer
equiv-slice-bad:
	@rm -f $(BUILD)/equiv/$(equiv_top)_$(basename $(notdir $(EQUIV_BAD_CASE)))/exit
	@if $(MAKE) --no-print-directory equiv-slice EQUIV_CASE=$(EQUIV_BAD_CASE); then \
	  echo "eqcheck: $(EQUIV_BAD_CASE) passed, so the check cannot fail"; exit 1; fi
	@bad=$(BUILD)/equiv/$(equiv_top)_$(basename $(notdir $(EQUIV_BAD_CASE))); \
	test "$$(cat $$bad/exit 2>/dev/null)" = 1 || { echo "eqcheck: $(EQUIV_BAD_CASE) ended without a verdict of not equivalent"; exit 1; }; \
	echo "eqcheck: $(EQUIV_BAD_CASE) rejected as expected"

# the patched top's netlist against the patched RTL, the slice a black box in both
EQUIV_ECO_CASE ?=
EQUIV_ECO_WALL_S ?= 600
EQUIV_ECO_BAD_CASE ?= tests/cases/equiv_eco_damage.py

equiv_eco_name := eci_eco$(if $(EQUIV_ECO_CASE),_$(basename $(notdir $(EQUIV_ECO_CASE))))
equiv_eco_dir := $(BUILD)/equiv/$(equiv_eco_name)

$(equiv_eco_dir)/in/compared.v: $(BUILD)/eco/synth/synth.v $(EQUIV_ECO_CASE)
	@mkdir -p $(@D)
	@rm -f $@
	$(if $(EQUIV_ECO_CASE),python3 $(EQUIV_ECO_CASE) $< $@,cp $< $@)
	@test -s $@

$(equiv_eco_dir)/in/reference.v: $(ECO_SRC)/applied $(BUILD)/kit/kit.tcl
	@mkdir -p $(@D)
	$(EQUIV_REF_TOOL) ref --top eci --blackbox eci_slice $$(for lib in $(equiv_libs); do echo --lib $$lib; done) \
	  -I $(ECO_SRC)/rtl --threads $(EQUIV_THREADS) -o $@ --findings $(equiv_eco_dir)/in/reference.findings \
	  $(ECO_SRC)/rtl/*.v > $(equiv_eco_dir)/reference.log 2>&1 \
	  || { rm -f $@; tail -20 $(equiv_eco_dir)/reference.log; exit 1; }

# The job names both resets. Without them a fault behind registers, as all of the patched logic
# is, ends with no answer (exit 2) and never as not equivalent. With two clocks the tool applies
# the reset at once and counts no tick, so reset_cycles (the specification's 40) is there only
# because the mode asks for it.
equiv_eco_keys := 'reset: {rst_n: 0, egr_rst_n: 0}' 'reset_cycles: 40'

$(equiv_eco_dir)/equivalent: $(equiv_eco_dir)/in/compared.v $(equiv_eco_dir)/in/reference.v $(BUILD)/eco/synth/synth.v \
  tools/equiv.mk
	$(call equiv_prove,$(equiv_eco_dir),eci,$(BUILD)/eco/synth/stages,$(EQUIV_ECO_WALL_S),$(equiv_eco_keys))

.PHONY: equiv-eco equiv-eco-bad
equiv-eco: eco-synth $(equiv_eco_dir)/equivalent

# the arbiter's request register blind to stream_release must end as not equivalent (exit 1)
equiv-eco-bad:
	@bad=$(BUILD)/equiv/eci_eco_$(basename $(notdir $(EQUIV_ECO_BAD_CASE))); rm -f $$bad/exit; \
	if $(MAKE) --no-print-directory equiv-eco EQUIV_ECO_CASE=$(EQUIV_ECO_BAD_CASE); then \
	  echo "eqcheck: $(EQUIV_ECO_BAD_CASE) passed, so the check cannot fail"; exit 1; fi; \
	test "$$(cat $$bad/exit 2>/dev/null)" = 1 || { echo "eqcheck: $(EQUIV_ECO_BAD_CASE) ended without a verdict of not equivalent"; exit 1; }; \
	echo "eqcheck: $(EQUIV_ECO_BAD_CASE) rejected as expected"

equiv-clean:
	rm -rf $(BUILD)/equiv
