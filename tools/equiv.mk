# equivalence in eqcheck of the placed slice with its RTL (the frozen RTL, or a grade's or
# release's patched copy), of the patched top's netlist with the patched RTL, and of a speed
# grade's RTL with release 1.1's; included by the Makefile after the lists of RTL and the patched
# sources

EQUIV_TOOL ?= eqcheck
EQUIV_REF_TOOL ?= gatesyn
EQUIV_CASE ?=
EQUIV_WALL_S ?= 1200
EQUIV_THREADS ?= 4
EQUIV_BAD_CASE ?= tests/cases/equiv_gate_swap.tcl

equiv_top := eci_slice
equiv_name := $(equiv_top)$(if $(EQUIV_CASE),_$(basename $(notdir $(EQUIV_CASE))))
equiv_dir := $(BUILD)/equiv/$(equiv_name)
# the frozen RTL, or a grade's or release's patched copy
equiv_rtl_dir := $(if $(SYNTH_RTL_DIR),$(SYNTH_RTL_DIR),rtl)
equiv_scan_outputs := scan_out
equiv_tap_cells := TAPCELL_ASAP7_75t_R

# the slow libraries and the macros', as absolute paths
equiv_libs = $$(echo 'source $(KIT_BUILD)/kit.tcl; puts [join [lmap lib [concat $$kit(lib,SS) $$kit(macro_libs)] {file normalize $$lib}]]' | tclsh)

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
	$(call equiv_run,$(1))
endef

# the job in the folder; exit 0 alone passes
define equiv_run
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
$(equiv_dir)/in/reference.v: $(SYNTH_RTL) $(KIT_BUILD)/kit.tcl
	@mkdir -p $(@D)
	$(EQUIV_REF_TOOL) ref --top $(equiv_top) $$(for lib in $(equiv_libs); do echo --lib $$lib; done) -I $(equiv_rtl_dir) \
	  $(addprefix --remove-port ,$(equiv_scan_outputs)) -o $@ --findings $(equiv_dir)/in/reference.findings \
	  $(equiv_rtl_dir)/*.v > $(equiv_dir)/reference.log 2>&1 \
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

$(equiv_eco_dir)/in/reference.v: $(ECO_SRC)/applied $(KIT_BUILD)/kit.tcl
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

# a speed grade's RTL against release 1.1's patched RTL, both levels, the slice a black box in the top
RELEASE_SRC ?= build/eco/src
EQUIV_GRADE_CASE ?=
EQUIV_GRADE_WALL_S ?= 300
EQUIV_GRADE_BAD_CASE ?= tests/cases/equiv_grade_pacer_strict.patch

equiv_grade_levels := eci_slice eci
equiv_grade_boxes_eci := eci_slice
equiv_grade_name := grade_rtl$(if $(EQUIV_GRADE_CASE),_$(basename $(notdir $(EQUIV_GRADE_CASE))))
equiv_grade_dir := $(BUILD)/equiv/$(equiv_grade_name)
equiv_grade_src := $(if $(EQUIV_GRADE_CASE),$(equiv_grade_dir)/src,$(GRADE_SRC))
equiv_release_dir := $(BUILD)/equiv/release_rtl

# The tool refuses a reference of gatesyn ref as the compared design, and against a netlist its
# registers pair by behaviour, which leaves the 38 slice registers that equal others without a
# partner (exit 2). Each side is therefore synthesized at low effort for its words file, the text
# as read with the flip-flops named as in the netlist. A register bit must keep its flip-flop or
# be removed as unused, because the words take any other bit on trust.
# Arguments: folder, top, RTL folder, black boxes.
define equiv_words
	@rm -rf $(1)
	@mkdir -p $(1)
	$(EQUIV_REF_TOOL) -e 'source $(KIT_BUILD)/kit.tcl' 'set_thread_count $(EQUIV_THREADS)' \
	  'read_liberty {*}$$kit(lib,SS) {*}$$kit(macro_libs)' 'set_register_policy keep' 'set_keep_registers' \
	  'read_rtl -top $(2) -include $(3) -undefined fixed $(addprefix -blackbox ,$(4)) {*}[lsort [glob $(3)/*.v]]' \
	  'set_design_rules -same_polarity' 'synthesize -effort 0 -provable -stages $(1)/stages -words $(1)/words.v' \
	  'write_netlist $(1)/synth.v' 'write_register_record $(1)/registers.tsv' \
	  'write_reference -findings $(1)/reference.findings $(1)/reference.v' > $(1).log 2>&1 \
	  || { tail -20 $(1).log; echo "eqcheck: synthesis of $(3) for $(2) failed, see $(1).log"; exit 1; }
	@awk -F'\t' '/^#/ { next } { bits++ } $$2 != "kept" && !($$2 == "removed" && $$6 == "unused") { \
	  print "eqcheck: " $$1 " is " $$2 " (" $$6 ") in " FILENAME; lost++ } \
	  END { if (!bits) print "eqcheck: no register in " FILENAME; exit !(bits && !lost) }' $(1)/registers.tsv \
	  || { rm -f $(1)/words.v; exit 1; }
endef

# Registers pair by name, so the proof is combinational. Each level takes two proofs with the
# grade's netlist in the middle: the words of release 1.1 against it, and the grade's own words
# against it, so that the two texts are equal register by register.
# Arguments: folder, top, synthesis of the golden, synthesis of the compared netlist.
define equiv_paired
	@rm -f $(1)/equivalent $(1)/exit
	@rm -rf $(1)/in
	@mkdir -p $(1)/in
	cp $(3)/words.v $(1)/in/golden.v
	cp $(3)/reference.v.boxes $(1)/in/boxes.v
	cp $(4)/synth.v $(1)/in/compared.v
	cp -r $(4)/stages $(1)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - 'in/golden.v'"; \
	  echo "  - ['in/compared.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$$(for lib in $(equiv_libs); do printf "'%s', " $$lib; done | sed 's/, $$//')]"; \
	  echo "registers: paired"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: words"; \
	  echo "controls: plain"; \
	  echo "clock: ['clk', 'egr_clk']"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_GRADE_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(1)/job.yaml
	$(call equiv_run,$(1))
endef

# sources of both sides
.PHONY: equiv-release-sources
equiv-release-sources:
	$(MAKE) --no-print-directory GRADE=800 eco-sources
	@test -s $(RELEASE_SRC)/applied || { echo "eqcheck: missing $(RELEASE_SRC)/applied"; exit 1; }

$(equiv_release_dir)/sources.sha: FORCE equiv-release-sources
	$(call refresh,sha256sum $(RELEASE_SRC)/rtl/*)

$(equiv_grade_dir)/sources.sha: FORCE $(equiv_grade_src)/applied
	$(call refresh,sha256sum $(equiv_grade_src)/rtl/*)

ifneq ($(EQUIV_GRADE_CASE),)
$(equiv_grade_dir)/src/applied: $(GRADE_SRC)/applied $(EQUIV_GRADE_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(GRADE_SRC)/rtl $(@D)/
	patch -p1 -s -d $(@D) < $(EQUIV_GRADE_CASE) \
	  || { echo "eqcheck: $(EQUIV_GRADE_CASE) does not apply to $(GRADE_SRC)/rtl"; exit 1; }
	sha256sum $(EQUIV_GRADE_CASE) > $@
endif

.SECONDARY: $(foreach level,$(equiv_grade_levels),$(equiv_release_dir)/$(level)/words.v $(equiv_grade_dir)/$(level)/words.v)

$(equiv_release_dir)/%/words.v: $(equiv_release_dir)/sources.sha $(KIT_BUILD)/kit.tcl tools/equiv.mk
	$(call equiv_words,$(@D),$*,$(RELEASE_SRC)/rtl,$(equiv_grade_boxes_$*))

$(equiv_grade_dir)/%/words.v: $(equiv_grade_dir)/sources.sha $(KIT_BUILD)/kit.tcl tools/equiv.mk
	$(call equiv_words,$(@D),$*,$(equiv_grade_src)/rtl,$(equiv_grade_boxes_$*))

# proofs
$(equiv_grade_dir)/%_to_release/equivalent: $(equiv_release_dir)/%/words.v $(equiv_grade_dir)/%/words.v
	$(call equiv_paired,$(@D),$*,$(equiv_release_dir)/$*,$(equiv_grade_dir)/$*)

$(equiv_grade_dir)/%_to_grade/equivalent: $(equiv_grade_dir)/%/words.v
	$(call equiv_paired,$(@D),$*,$(equiv_grade_dir)/$*,$(equiv_grade_dir)/$*)

.PHONY: equiv-grade-rtl equiv-grade-rtl-bad
equiv-grade-rtl: $(foreach level,$(equiv_grade_levels),$(equiv_grade_dir)/$(level)_to_release/equivalent \
  $(equiv_grade_dir)/$(level)_to_grade/equivalent)

# the pacer's comparison made strict must end as not equivalent (exit 1), and no proof with no answer
equiv-grade-rtl-bad:
	@bad=$(BUILD)/equiv/grade_rtl_$(basename $(notdir $(EQUIV_GRADE_BAD_CASE))); rm -f $$bad/*/exit; \
	if $(MAKE) --no-print-directory equiv-grade-rtl EQUIV_GRADE_CASE=$(EQUIV_GRADE_BAD_CASE); then \
	  echo "eqcheck: $(EQUIV_GRADE_BAD_CASE) passed, so the check cannot fail"; exit 1; fi; \
	exits=$$(cat $$bad/*/exit 2>/dev/null); \
	if ! echo "$$exits" | grep -qx 1 || echo "$$exits" | grep -qvx '[01]'; then \
	  echo "eqcheck: $(EQUIV_GRADE_BAD_CASE) ended without a verdict of not equivalent"; exit 1; fi; \
	echo "eqcheck: $(EQUIV_GRADE_BAD_CASE) rejected as expected"
