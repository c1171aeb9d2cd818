BUILD = build
KIT_BUILD = build/kit
comma := ,

# Grades and releases. GRADE=r14 builds release 1.4 in build/r14, the 800 MHz product: the frozen
# sources with the flag-mask patches and release 1.4's, under release 1.1's constraints and its
# own flow settings. GRADE=850 builds the 850 MHz grade of release 1.4 in build/850 from the same
# sources under the grade's constraints and flow settings. The default is the frozen design,
# release 1.0.1, with release 1.1's ECO on its top.
GRADE ?= 800
ifneq ($(GRADE),800)
BUILD = build/$(GRADE)
grade_suffix = _$(GRADE)
CHECK_SDC = constraints/eci_func$(sdc_suffix).sdc
PORT_SDC_eci_func = constraints/eci_func$(sdc_suffix).sdc
PORT_SDC_eci_slice_func = constraints/eci_slice_func$(sdc_suffix).sdc
CHECK_SLICE_REPORT = build/signoff/eci_slice$(grade_suffix)/report.json
CHECK_TOP_REPORT = build/signoff/eci$(grade_suffix)/report.json
PORT_SIGNOFF_DIR = build/signoff
PORT_RUN_eci = eci$(grade_suffix)
PORT_RUN_eci_slice = eci_slice$(grade_suffix)
endif
ifeq ($(GRADE),850)
sdc_suffix = _850
# At 1176 ps the default synthesis built the bucket loops as ripple adders that met the clock
# with no slack by its own estimate, and placement bought the margin with larger cells.
SYNTH_EFFORT = high
endif
FLOW_HOME ?= /opt/orfs/flow
PLATFORM = $(FLOW_HOME)/platforms/asap7
export FLOW_HOME

include tools/tools.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/eco.mk
include tools/handoff.mk
include tools/checks.mk
include checks/checks.mk
include checks/rc_fit.mk

.PHONY: all kit synth synth-slice synth-top FORCE
all: synth

# A stage reruns when the content of its inputs changes. Each stage keeps a
# list of its inputs' hashes, rewritten only when the list differs, so that
# its date moves with the content and never with a touch or a fresh checkout.
define refresh
	@mkdir -p $(@D)
	@{ $(1); } > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# kit
KIT_INPUTS = kit/make_kit.tcl kit/layer_rc_fit.tcl $(PLATFORM)/setRC.tcl $(PLATFORM)/rcx_patterns.rules \
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*.lib* $(PLATFORM)/lib/NLDM/fakeregfile_*.lib $(PLATFORM)/lef/*.lef)

kit: $(KIT_BUILD)/kit.tcl

$(KIT_BUILD)/inputs.sha: FORCE
	$(call refresh,sha256sum $(KIT_INPUTS))

$(KIT_BUILD)/kit.tcl: $(KIT_BUILD)/inputs.sha
	tclsh kit/make_kit.tcl $(KIT_BUILD)

# copies of the frozen RTL and bench with patches applied
RTL = $(sort $(wildcard rtl/*.v rtl/*.vh))

# $(call patched_sources,FOLDER,PATCHES)
define patched_sources
$(1).sha: FORCE
	$$(call refresh,sha256sum $(RTL) $(sort $(wildcard tb/*)) $(2))

$(1)/applied: $(1).sha
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -p1 -s -d $(1) < $$$$patch || exit 1; done
	sha256sum $(2) > $$@
endef

# release 1.1: the flag-mask change
ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = eco/flag_mask_rtl.patch $(wildcard eco/flag_mask_bench.patch)
$(eval $(call patched_sources,$(ECO_SRC),$(ECO_PATCHES)))

# release 1.4: the flag path held clear through a core reset, bucket headroom loaded with
# its settings, and the delay update's SHIFT carried with its sample
RELEASE_PATCHES = eco/release_1.4_rtl.patch $(wildcard eco/release_1.4_bench.patch)

# a grade or release: the flag-mask change, release 1.4's and the grade's own restructured logic
GRADE_SRC = $(BUILD)/src
GRADE_PATCHES = $(ECO_PATCHES) $(RELEASE_PATCHES) $(sort $(wildcard grade/$(GRADE)/*.patch))
$(eval $(call patched_sources,$(GRADE_SRC),$(GRADE_PATCHES)))

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/applied

# synthesis, the slice on its own and the top with the slice as a black box; a grade
# synthesizes its own sources
ifeq ($(GRADE),800)
SYNTH_RTL = $(RTL)
SYNTH_RTL_DIR =
else
SYNTH_RTL = $(GRADE_SRC)/applied
SYNTH_RTL_DIR = $(GRADE_SRC)/rtl
endif
SYNTH_INPUTS = $(SYNTH_RTL) tools/synth.tcl $(KIT_BUILD)/kit.tcl $(KIT_BUILD)/inputs.sha

synth: synth-slice synth-top
synth-slice: $(BUILD)/eci_slice/synth.v
synth-top: $(BUILD)/eci/synth.v

$(BUILD)/%/inputs.sha: FORCE $(KIT_BUILD)/kit.tcl $(SYNTH_RTL)
	$(call refresh,sha256sum $(SYNTH_INPUTS) constraints/$*_func$(sdc_suffix).sdc; echo '$(SYNTH_VERSION)$(if $(SYNTH_EFFORT), effort $(SYNTH_EFFORT))')

$(BUILD)/eci_slice/synth.v: $(BUILD)/eci_slice/inputs.sha
	$(call synth_run,eci_slice,$(BUILD)/eci_slice,$(SYNTH_RTL_DIR),constraints/eci_slice_func$(sdc_suffix).sdc)

$(BUILD)/eci/synth.v: $(BUILD)/eci/inputs.sha
	$(call synth_run,eci,$(BUILD)/eci,$(SYNTH_RTL_DIR),constraints/eci_func$(sdc_suffix).sdc)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/applied

# the patched top, synthesized as the frozen top was
eco-synth: $(BUILD)/eco/synth/synth.v

$(BUILD)/eco/synth/inputs.sha: FORCE $(ECO_SRC)/applied $(KIT_BUILD)/kit.tcl
	$(call refresh,sha256sum $(ECO_SRC)/applied tools/synth.tcl $(KIT_BUILD)/kit.tcl $(KIT_BUILD)/inputs.sha constraints/eci_func.sdc; echo '$(SYNTH_VERSION)')

$(BUILD)/eco/synth/synth.v: $(BUILD)/eco/synth/inputs.sha
	$(call synth_run,eci,$(BUILD)/eco/synth,$(ECO_SRC)/rtl,constraints/eci_func.sdc)

# equivalence of the placed slice, after the sources are listed
include tools/equiv.mk

# continuous integration
CI_JOBS ?= 14
CI_LOGS = $(BUILD)/ci
ci_steps = ci-tools ci-function-eci ci-function-slice ci-function-850 ci-table-pins ci-flow ci-equiv ci-early-r14 \
  ci-early-850

# A sign-off run passes here when it exits 0 and its last line is PASS, OPEN or PARTIAL; OPEN
# means that all that failed is on the pending list.
define ci_signoff
	@mkdir -p $(CI_LOGS)
	@echo "ci: signoff run $(1)"
	@signoff run $(1) > $(CI_LOGS)/$(2).log 2>&1; status=$$?; verdict=$$(tail -1 $(CI_LOGS)/$(2).log); \
	grep -E '^(PASS|FAIL|OPEN|N/A) ' $(CI_LOGS)/$(2).log; echo "$$verdict"; \
	if [ $$status -ne 0 ] || ! echo "$$verdict" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; then \
	  tail -40 $(CI_LOGS)/$(2).log | grep -Ev '^(PASS|N/A) '; echo "ci: $(2) failed (exit $$status)"; exit 1; fi
endef

# Every step runs even after one has failed, so that a landing sees all its faults at once. The
# later steps judge whatever layout the flow left.
.PHONY: ci $(ci_steps)
ci:
	@passed=0; failed=0; for step in $(ci_steps); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-tools:
	@test -n "$(SYNTH_VERSION)" || { echo "ci: the synthesis tool is not installed"; exit 1; }
	@test -n "$(PNR_VERSION)" || { echo "ci: the place-and-route tool is not installed"; exit 1; }
	@test -n "$(EQUIV_VERSION)" || { echo "ci: the equivalence checker is not installed"; exit 1; }
	@command -v signoff > /dev/null || { echo "ci: signoff is not installed"; exit 1; }
	@echo "ci: $(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION)"

# Every step checks release 1.4, the delivered product, at 800 MHz unless it names the 850 MHz
# grade; the table-pin bench alone runs on the frozen sources.
# function: lock, design, benches, coverage and mutants of both levels
ci-function-eci:
	$(MAKE) --no-print-directory GRADE=r14 grade-sources
	$(call ci_signoff,signoff/eci_r14.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_JOBS),function_eci_r14)

ci-function-slice:
	$(MAKE) --no-print-directory GRADE=r14 grade-sources
	$(call ci_signoff,signoff/eci_slice_r14.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(CI_JOBS),function_eci_slice_r14)

# the 850 MHz grade: lock, design and bench of its sources at 1176 ps
ci-function-850:
	$(MAKE) --no-print-directory GRADE=850 grade-sources
	$(call ci_signoff,signoff/eci_850.toml --only lock$(comma)design$(comma)bench -j $(CI_JOBS),function_eci_850)

# constraints of both levels, the slice on its placement and the top on its netlist
ci-early-r14:
	@$(MAKE) --no-print-directory -j 2 ci-early-r14-slice ci-early-r14-eci

.PHONY: ci-early-r14-slice ci-early-r14-eci
ci-early-r14-slice:
	$(call ci_signoff,signoff/eci_slice_r14.toml --early build/r14/eci_slice/place.def -j 4,early_eci_slice_r14)

ci-early-r14-eci:
	$(call ci_signoff,signoff/eci_r14.toml --early build/r14/eci/synth.v -j 4,early_eci_r14)

# the grade's levels side by side, on the netlists that ci-flow synthesized
ci-early-850:
	@$(MAKE) --no-print-directory -j 2 ci-early-850-slice ci-early-850-eci

.PHONY: ci-early-850-slice ci-early-850-eci
ci-early-850-slice:
	$(call ci_signoff,signoff/eci_slice_850.toml --early build/850/eci_slice/synth.v -j 4,early_eci_slice_850)

ci-early-850-eci:
	$(call ci_signoff,signoff/eci_850.toml --early build/850/eci/synth.v -j 4,early_eci_850)

# the bench with the register files' enables checked at their pins
ci-table-pins: check-table-pins

# kit, synthesis of both levels of both grades, and the slice through placement with its
# floorplan check
ci-flow:
	$(MAKE) --no-print-directory kit
	$(MAKE) --no-print-directory -j 2 grade-synth
	$(MAKE) --no-print-directory GRADE=r14 pnr

.PHONY: grade-synth
grade-synth:
	$(MAKE) --no-print-directory GRADE=850 synth
	$(MAKE) --no-print-directory GRADE=r14 synth

ci-equiv:
	$(MAKE) --no-print-directory GRADE=r14 equiv-slice equiv-slice-bad

# pictures of the routed levels for the README, scaled from the finish stages' images
.PHONY: images
# release 1.1 shows the ECO'd top, a grade its own top
image_top = $(if $(grade_suffix),$(BUILD)/eci/final.png,$(BUILD)/eco/final.png)
images: $(image_top) $(BUILD)/eci_slice/final.png
	convert $(image_top) -resize 1200x -colors 256 doc/images/eci$(grade_suffix).png
	convert $(BUILD)/eci_slice/final.png -resize 500x -colors 256 doc/images/eci_slice$(grade_suffix).png

# sign-off: every level from its sources to GDS, the sign-off command on each level, slice first,
# then the project's own checks, each in a make call of its own. Every part runs even after one
# fails. The summary names every own check that failed and fails on a part that failed or on an
# own check that failed without a row in signoff/pending.
SIGNOFF_JOBS ?= 8
# SIGNOFF_RECORD=--record writes each level's main figures to runs/signoff.csv, to be committed
SIGNOFF_RECORD ?=
# Release 1.4: both levels of the 800 MHz product are built from their sources in build/r14, held
# to release 1.4's DEF files, signed off on their own configurations and checked, spare cells
# included. The 850 MHz grade follows in build/850 in the same way. The parts of release 1.1 (the
# rebuild of release 1.0.1 and the ECO on its top) are kept for that release and run on their own
# with make signoff-1.1.
signoff_parts = signoff-build check-release-defs check-final-defs signoff-slice check-top-power signoff-eci-eco \
  eco-margin-reports
grade_signoff_parts = signoff-build-grade check-final-defs signoff-slice check-top-power signoff-eci
# the targets of checks in checks/checks.mk, to be kept in step with it
signoff_checks = check-scan check-reset-x check-flat-timing check-clock-skew check-slice-utilization \
  check-top-floorplan check-ir-split check-table-pins check-port-timing check-rc-fit check-margins
r14_signoff_checks = $(signoff_checks) check-spares

SIGNOFF_RESULTS ?= build/signoff/results.txt
SIGNOFF_PENDING ?= signoff/pending

# $(call signoff_each,PARTS,MAKE ARGUMENTS,NAME SUFFIX); parts named check-* are own checks
define signoff_each
	@for part in $(1); do \
	  case $$part in check-*) kind=check; keep=-k;; *) kind=part; keep=;; esac; \
	  if $(MAKE) --no-print-directory $$keep $(2) $$part; then result=passed; else result=FAILED; fi; \
	  echo "$$kind $$part$(3) $$result" >> $(SIGNOFF_RESULTS) || exit 1; \
	  if [ $$kind = check ]; then echo "signoff: $$part$(3) $$result"; else echo "signoff: $(2) $$part $$result"; fi; \
	done
endef

.PHONY: signoff signoff-1.1 signoff-850 signoff-r14 signoff-summary signoff-summary-cases signoff-build-grade \
  $(signoff_parts)
signoff:
	@rm -f $(SIGNOFF_RESULTS) && mkdir -p $(dir $(SIGNOFF_RESULTS))
	$(call signoff_each,$(grade_signoff_parts),GRADE=r14,-r14)
	$(call signoff_each,$(r14_signoff_checks),GRADE=r14,-r14)
	$(call signoff_each,$(grade_signoff_parts),GRADE=850,-850)
	$(call signoff_each,$(signoff_checks),GRADE=850,-850)
	@$(MAKE) --no-print-directory signoff-summary

signoff-1.1:
	@rm -f $(SIGNOFF_RESULTS) && mkdir -p $(dir $(SIGNOFF_RESULTS))
	$(call signoff_each,$(signoff_parts),,)
	$(call signoff_each,$(signoff_checks),$(ECO_CHECKS),)
	@$(MAKE) --no-print-directory signoff-summary

signoff-r14:
	@rm -f $(SIGNOFF_RESULTS) && mkdir -p $(dir $(SIGNOFF_RESULTS))
	$(call signoff_each,$(grade_signoff_parts),GRADE=r14,-r14)
	$(call signoff_each,$(r14_signoff_checks),GRADE=r14,-r14)
	@$(MAKE) --no-print-directory signoff-summary

signoff-850:
	@rm -f $(SIGNOFF_RESULTS) && mkdir -p $(dir $(SIGNOFF_RESULTS))
	$(call signoff_each,$(grade_signoff_parts),GRADE=850,-850)
	$(call signoff_each,$(signoff_checks),GRADE=850,-850)
	@$(MAKE) --no-print-directory signoff-summary

signoff-summary:
	@$(CHECK_PYTHON) checks/signoff_summary.py --results $(SIGNOFF_RESULTS) --pending $(SIGNOFF_PENDING)

# a check that failed without a row, or one that stands in for a tool: row, fails the summary,
# and a pending one alone passes it
signoff-summary-cases:
	$(call check_case,signoff-summary,summary_not_pending,SIGNOFF_RESULTS=tests/cases/signoff_results_not_pending.txt \
	  SIGNOFF_PENDING=tests/cases/signoff_pending.txt,^FAIL own check check-flat-timing-850 failed and is not a row)
	$(call check_case,signoff-summary,summary_tool_row,SIGNOFF_RESULTS=tests/cases/signoff_results_tool_row.txt \
	  SIGNOFF_PENDING=tests/cases/signoff_pending.txt,^FAIL own check check-port-timing failed and stands in)
	@$(MAKE) --no-print-directory signoff-summary SIGNOFF_RESULTS=tests/cases/signoff_results_pending.txt \
	  SIGNOFF_PENDING=tests/cases/signoff_pending.txt > $(CHECK_BUILD)/cases/summary_pending.log 2>&1 \
	  || { tail -5 $(CHECK_BUILD)/cases/summary_pending.log; echo "case summary_pending: signoff-summary failed on a pending check"; exit 1; }
	@grep -q '^signoff: check-margins-850 FAILED, pending' $(CHECK_BUILD)/cases/summary_pending.log \
	  || { cat $(CHECK_BUILD)/cases/summary_pending.log; echo "case summary_pending: check-margins-850 not named as pending"; exit 1; }
	@echo "case summary_pending: signoff-summary passed: $$(tail -1 $(CHECK_BUILD)/cases/summary_pending.log)"

check-cases: signoff-summary-cases check-final-defs-case check-spares-cases-r14

# the spare check reads release 1.4's layouts
.PHONY: check-spares-cases-r14
check-spares-cases-r14:
	$(MAKE) --no-print-directory GRADE=r14 check-spares-cases

signoff-build-grade:
	$(MAKE) --no-print-directory kit synth
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory top

signoff-build:
	$(MAKE) --no-print-directory kit synth
	$(MAKE) --no-print-directory slice
	$(MAKE) --no-print-directory top
	$(MAKE) --no-print-directory eco

signoff-slice:
	$(call ci_signoff,signoff/eci_slice$(grade_suffix).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD),signoff_eci_slice$(grade_suffix))

signoff-eci:
	$(call ci_signoff,signoff/eci$(grade_suffix).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD),signoff_eci$(grade_suffix))

signoff-eci-eco:
	$(call ci_signoff,signoff/eci_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD),signoff_eci_eco)

# the frozen layouts that the ECO starts from are release 1.0.1's, byte for byte
RELEASE_DEFS ?= eco/release_1.0.1_def.sha256

.PHONY: check-release-defs check-release-defs-case
check-release-defs:
	@sha256sum --check --strict $(RELEASE_DEFS) || { echo "FAIL a final DEF differs from release 1.0.1's"; exit 1; }

check-release-defs-case:
	$(call check_case,check-release-defs,release_defs_changed,RELEASE_DEFS=tests/cases/release_defs_changed.sha256,^FAIL a final DEF differs)

# the ECO'd top is release 1.1's, and a grade's levels are those of its last signed layout
grade_defs = eco/$(if $(filter r14,$(GRADE)),release_1.4,grade$(grade_suffix))_def.sha256
FINAL_DEFS ?= $(if $(grade_suffix),$(grade_defs),eco/release_1.1_def.sha256)

.PHONY: check-final-defs check-final-defs-case grade-def-checksums
check-final-defs:
	@sha256sum --check --strict $(FINAL_DEFS) || { echo "FAIL a final DEF differs from $(FINAL_DEFS)"; exit 1; }

check-final-defs-case:
	$(call check_case,check-final-defs,final_defs_changed,GRADE=850 FINAL_DEFS=tests/cases/final_defs_changed.sha256,^FAIL a final DEF differs)

# The grade's or release's file is generated by this target from its build, when a new layout has
# been signed off, and names the run (GRADE_LAYOUT_RUN="run 28, layout B").
grade-def-checksums:
	@test -n "$(grade_suffix)" -a -n "$(GRADE_LAYOUT_RUN)" || { echo "grade-def-checksums: give GRADE and GRADE_LAYOUT_RUN"; exit 1; }
	{ echo "# generated by make GRADE=$(GRADE) grade-def-checksums ($(GRADE_LAYOUT_RUN))"; \
	  sha256sum $(BUILD)/eci_slice/final.def $(BUILD)/eci/final.def; } > $(grade_defs).new || { rm -f $(grade_defs).new; exit 1; }
	mv $(grade_defs).new $(grade_defs)

# The own checks on the ECO'd top with the slices, in folders of their own. The stage margins
# take the frozen top's stages and the ECO'd top's extracted slack after the ECO stage.
ECO_CHECKS = CHECK_BUILD=$(BUILD)/checks_eco RC_FIT_BUILD=$(BUILD)/rcfit_eco CHECK_TOP_DB=$(BUILD)/eco/final.odb \
  CHECK_TOP_NETLIST=$(BUILD)/eco/final.v CHECK_TOP_SYNTH=$(BUILD)/eco/synth/synth.v \
  CHECK_TOP_SPEF_ss=$(BUILD)/eco/results/final.spef CHECK_TOP_SPEF_ff=$(BUILD)/eco/results/final.spef \
  CHECK_TOP_REPORT=$(BUILD)/signoff/eci_eco/report.json PORT_RUN_eci=eci_eco RC_FIT_TOP_DB=$(BUILD)/eco/final.odb \
  MARGIN_TOP_REPORTS=$(BUILD)/eco/margins

.PHONY: eco-margin-reports signoff-checks-eco
eco-margin-reports:
	@rm -rf $(BUILD)/eco/margins
	@mkdir -p $(BUILD)/eco/margins
	cp $(BUILD)/eci/reports/place_timing.rpt $(BUILD)/eci/reports/cts_timing.rpt $(BUILD)/eci/reports/groute_timing.rpt \
	  $(BUILD)/eco/margins/
	cp $(BUILD)/eco/reports/eco_after_timing.rpt $(BUILD)/eco/margins/finish_timing.rpt

signoff-checks-eco: eco-margin-reports
	$(MAKE) --no-print-directory -k checks check-rc-fit check-margins $(ECO_CHECKS)

signoff-checks:
	$(MAKE) --no-print-directory -k checks check-rc-fit check-margins

# the top's [power] settings: each slice's power from the slice's sign-off run, and the feed points
# from the top's ir stage. The check holds the committed file to both.
TOP_POWER_SETTINGS ?= signoff/eci$(grade_suffix).power.toml
TOP_POWER_SLICE_REPORT ?= build/signoff/eci_slice$(grade_suffix)/report.json
TOP_POWER_SOURCES ?= $(BUILD)/eci/power_sources.toml
top_power = python3 flow/top_power_settings.py $(1) --slice-report $(TOP_POWER_SLICE_REPORT) --slice-run eci_slice$(grade_suffix) \
  --slice-gds $(BUILD)/eci_slice/final.gds --sources $(TOP_POWER_SOURCES) --settings $(TOP_POWER_SETTINGS)

.PHONY: top-power-settings check-top-power check-top-power-cases
top-power-settings:
	$(call top_power,write)

check-top-power:
	$(call top_power,check --tolerance 0.01)

check-top-power-cases:
	$(call check_case,check-top-power,top_power_slice_high,TOP_POWER_SLICE_REPORT=tests/cases/top_power_slice_high.json,^FAIL slice power)
	$(call check_case,check-top-power,top_power_bumps_moved,TOP_POWER_SETTINGS=tests/cases/top_power_bumps_moved.toml,^FAIL feed points of VDD)

# The drop at the specification's register-file power, 1.5 and 0.8 mW a macro. Sign-off adds those
# figures to the macros' own Liberty power, so this run gives the register files Liberty copies
# without power and repeats sign-off's power and ir checks on the same layouts, slice first. The
# split is then added as for sign-off's figures. Run it after make signoff.
SPEC_POWER_DIR ?= $(BUILD)/ir_spec

.PHONY: ir-spec-power
ir-spec-power:
	python3 flow/spec_power.py eci_slice --out $(SPEC_POWER_DIR)
	$(call ci_signoff,$(SPEC_POWER_DIR)/eci_slice.toml --only power$(comma)ir -j $(SIGNOFF_JOBS) --out $(SPEC_POWER_DIR)/signoff/eci_slice,ir_spec_eci_slice)
	python3 flow/spec_power.py eci --out $(SPEC_POWER_DIR) --slice-report $(SPEC_POWER_DIR)/signoff/eci_slice/report.json
	$(call ci_signoff,$(SPEC_POWER_DIR)/eci.toml --only power$(comma)ir -j $(SIGNOFF_JOBS) --out $(SPEC_POWER_DIR)/signoff/eci,ir_spec_eci)
	$(MAKE) --no-print-directory check-ir-split CHECK_SLICE_REPORT=$(SPEC_POWER_DIR)/signoff/eci_slice/report.json \
	  CHECK_TOP_REPORT=$(SPEC_POWER_DIR)/signoff/eci/report.json

# repair buffers and hold cells by step and cause, release 1.1 against release 1.4, from the
# census that each stage writes; the unit counts eight slices and the top
.PHONY: instance-census
instance-census:
	python3 checks/instance_census.py --level "slice 1.1" build/eci_slice/final.def build/eci_slice/reports 8 \
	  --level "slice 1.4" build/r14/eci_slice/final.def build/r14/eci_slice/reports 8 \
	  --level "top 1.1" build/eco/final.def build/eci/reports 1 \
	  --level "top 1.4" build/r14/eci/final.def build/r14/eci/reports 1

# instances of each level and of the whole unit by kind, from the netlists and routed layouts
.PHONY: instance-counts
instance-counts:
	python3 checks/instance_counts.py --slice $(BUILD)/eci_slice/synth.v $(BUILD)/eci_slice/final.def \
	  --top $(BUILD)/eci/synth.v $(BUILD)/eci/final.def
