# views of the top with laypnr, and the hand-off of both levels; included by the Makefile after
# pnr.mk and pnr_top.mk, whose variables and stamps it reads

HANDOFF_DIR ?= $(CURDIR)/$(BUILD)/handoff

# the top handed off: the ECO'd top of release 1.1 (tools/eco.mk), or with HANDOFF_TOP=eci
# release 1.0.1's routed top. A speed grade has no ECO and hands off its own routed top.
HANDOFF_TOP ?= $(if $(grade_suffix),eci,eco)
ifeq ($(HANDOFF_TOP)$(grade_suffix),eco_$(GRADE))
$(error HANDOFF_TOP=eco is release 1.1's top, and the $(GRADE) MHz grade has none)
endif
ifeq ($(HANDOFF_TOP),eco)
HANDOFF_TOP_BUILD := $(CURDIR)/build/eco
HANDOFF_TOP_RUN := eci_eco
HANDOFF_TOP_READY := $(HANDOFF_TOP_BUILD)/final.def
HANDOFF_TOP_HASH = $(call eci_hash,$(HANDOFF_TOP_READY) $(HANDOFF_TOP_BUILD)/final.gds,eco)
else
HANDOFF_TOP_BUILD := $(ECI_BUILD)
HANDOFF_TOP_RUN := eci$(grade_suffix)
HANDOFF_TOP_READY := $(call eci_stamp,finish)
HANDOFF_TOP_HASH = $(ECI_HASH_finish)
endif
HANDOFF_VIEWS ?= $(HANDOFF_TOP_BUILD)/views
HANDOFF_STAMPS := $(HANDOFF_TOP_BUILD)/stamps
HANDOFF_LOGS_TOP := $(HANDOFF_TOP_BUILD)/logs
handoff_top_env = RESULT_DIR=$(HANDOFF_TOP_BUILD)/results REPORT_DIR=$(HANDOFF_TOP_BUILD)/reports
handoff_corners := slow typical fast

# each corner in a session of its own and from constraints without set_driving_cell, which
# would count the clock port's driver into every arc
$(HANDOFF_VIEWS)/eci_views.sdc: $(ECI_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# each corner's stamp is named by a hash of the script, the typical slice view, the view folder
# and the finish stage
ECI_HASH_views := $(call eci_hash,$(ECI_ROOT)/flow/top_views.tcl $(ECI_ROOT)/flow/abstract_edges.tcl $(ECI_SLICE_LIB_TYPICAL),$(HANDOFF_TOP_HASH) $(HANDOFF_VIEWS))
handoff_view_stamps := $(foreach corner,$(handoff_corners),$(HANDOFF_STAMPS)/views_$(corner).$(ECI_HASH_views))

$(handoff_view_stamps): $(HANDOFF_STAMPS)/views_%.$(ECI_HASH_views): $(HANDOFF_TOP_READY) $(HANDOFF_VIEWS)/eci_views.sdc \
    $(ECI_SLICE_LEF) $(ECI_SLICE_LIB) $(ECI_SLICE_LIB_FAST) $(ECI_SLICE_LIB_TYPICAL)
	@mkdir -p $(HANDOFF_LOGS_TOP) $(HANDOFF_STAMPS) $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_STAMPS)/views_$*.*
	@echo "eci: views $*"
	@start=$$(date +%s); \
	cd $(HANDOFF_TOP_BUILD) && $(eci_env) $(handoff_top_env) SDC_FILE=$(HANDOFF_VIEWS)/eci_views.sdc VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_VIEWS) \
	  $(ECI_PNR) -exit $(ECI_ROOT)/flow/top_views.tcl > $(HANDOFF_LOGS_TOP)/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS_TOP)/views_$*.log; echo "views $* failed, see $(HANDOFF_LOGS_TOP)/views_$*.log"; exit 1; }; \
	echo "eci: views $* took $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS_TOP)/views_$*.log
	@touch $@

# shift mode, a corner after the function mode's session, whose parasitics it reads, and with
# the slice's shift view of that corner
ECI_SHIFT_SDC ?= $(ECI_ROOT)/constraints/eci_shift.sdc
ECI_HASH_shift_views := $(call eci_hash,,shift $(ECI_HASH_views))
handoff_shift_stamps := $(foreach corner,$(handoff_corners),$(HANDOFF_STAMPS)/views_shift_$(corner).$(ECI_HASH_shift_views))

$(HANDOFF_VIEWS)/eci_shift_views.sdc: $(ECI_SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(handoff_shift_stamps): $(HANDOFF_STAMPS)/views_shift_%.$(ECI_HASH_shift_views): $(HANDOFF_STAMPS)/views_%.$(ECI_HASH_views) \
    $(HANDOFF_VIEWS)/eci_shift_views.sdc $(pnr_views)/eci_slice_shift_%.lib
	@mkdir -p $(HANDOFF_LOGS_TOP) $(HANDOFF_STAMPS) $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_STAMPS)/views_shift_$*.*
	@echo "eci: views shift $*"
	@start=$$(date +%s); \
	cd $(HANDOFF_TOP_BUILD) && $(eci_env) $(handoff_top_env) SDC_FILE=$(HANDOFF_VIEWS)/eci_shift_views.sdc \
	  SLICE_LIB=$(pnr_views)/eci_slice_shift_slow.lib SLICE_LIB_TYPICAL=$(pnr_views)/eci_slice_shift_typical.lib \
	  SLICE_LIB_FAST=$(pnr_views)/eci_slice_shift_fast.lib VIEW_CORNER=$* VIEW_MODE=shift VIEW_DIR=$(HANDOFF_VIEWS) \
	  $(ECI_PNR) -exit $(ECI_ROOT)/flow/top_views.tcl > $(HANDOFF_LOGS_TOP)/views_shift_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS_TOP)/views_shift_$*.log; echo "views shift $* failed, see $(HANDOFF_LOGS_TOP)/views_shift_$*.log"; exit 1; }; \
	echo "eci: views shift $* took $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS_TOP)/views_shift_$*.log
	@touch $@

# hand-off of both levels: layout, die, netlist with scan, timing of both modes, sign-off's
# parasitics and the constraints of both modes at each corner
HANDOFF_SIGNOFF_DIR ?= $(CURDIR)/build/signoff
HANDOFF_TIMER ?= laypnr -exit
HANDOFF_JOBS ?= 4
HANDOFF_LOGS ?= $(CURDIR)/$(BUILD)/checks/handoff_sdc
handoff_signoff_corner_slow := SS
handoff_signoff_corner_typical := TT
handoff_signoff_corner_fast := FF

# $(call handoff_level,LEVEL,GDS,DEF,VIEWS,SIGN-OFF RUN)
handoff_level = $(1).gds=$(2) $(1).def=$(3) $(1).lef=$(4)/$(1).lef \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib=$(4)/$(1)_$(corner).lib \
    $(1)_shift_$(corner).lib=$(4)/$(1)_shift_$(corner).lib \
    $(1)_$(corner).spef=$(HANDOFF_SIGNOFF_DIR)/$(5)/parasitics/$(handoff_signoff_corner_$(corner)).spef)
handoff_run_eci_slice := eci_slice$(grade_suffix)
handoff_run_eci := $(HANDOFF_TOP_RUN)

handoff_sources := \
  $(call handoff_level,eci_slice,$(PNR_BUILD)/final.gds,$(PNR_BUILD)/final.def,$(pnr_views),$(handoff_run_eci_slice)) \
  eci_slice.v=$(pnr_views)/eci_slice.v \
  $(call handoff_level,eci,$(HANDOFF_TOP_BUILD)/final.gds,$(HANDOFF_TOP_BUILD)/final.def,$(HANDOFF_VIEWS),$(HANDOFF_TOP_RUN)) \
  eci.v=$(HANDOFF_TOP_BUILD)/final.v

# sign-off's extraction must be of the layout handed off, so no SPEF may be older than its DEF
handoff_spef_ages := $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF_DIR)/$(handoff_run_eci_slice)/parasitics/$(corner).spef:$(PNR_BUILD)/final.def \
  $(HANDOFF_SIGNOFF_DIR)/$(HANDOFF_TOP_RUN)/parasitics/$(corner).spef:$(HANDOFF_TOP_BUILD)/final.def)

# Each level, mode and corner gets its own SDC, in which the timer has resolved the reference
# register of the port budgets on the hand-off's netlist and parasitics.
# $(call handoff_sdc,LEVEL,MODE,CORNER,PROJECT SDC,SLICE LEVEL)
define handoff_sdc
$(HANDOFF_DIR)/$(1)_$(2)_$(3).sdc: $(ECI_ROOT)/flow/handoff_sdc.tcl $(4) $(HANDOFF_DIR)/$(1).v $(HANDOFF_DIR)/$(1)_$(3).spef
	@mkdir -p $(HANDOFF_LOGS)
	@cd $(ECI_ROOT) && HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_SDC=$(4) HANDOFF_BLOCKS="$(5)" HANDOFF_OUTPUT=$$@ \
	  HANDOFF_SIGNOFF_SDC=$(HANDOFF_SIGNOFF_DIR)/$(handoff_run_$(1))/timing/$(2)/$(handoff_signoff_corner_$(3))/effective.sdc \
	  $(HANDOFF_TIMER) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -5 $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log; echo "handoff: $$(@F) failed, see $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log"; exit 1; }
	@grep '^handoff sdc: $(1) ' $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log
endef
$(foreach corner,$(handoff_corners), \
  $(eval $(call handoff_sdc,eci_slice,func,$(corner),$(PNR_SDC),)) \
  $(eval $(call handoff_sdc,eci_slice,shift,$(corner),$(PNR_SHIFT_SDC),)) \
  $(eval $(call handoff_sdc,eci,func,$(corner),$(ECI_SDC),eci_slice)) \
  $(eval $(call handoff_sdc,eci,shift,$(corner),$(ECI_SHIFT_SDC),eci_slice)))
handoff_sdc_files := $(foreach level,eci_slice eci,$(foreach mode,func shift,$(foreach corner,$(handoff_corners),\
  $(HANDOFF_DIR)/$(level)_$(mode)_$(corner).sdc)))
handoff_names := $(foreach pair,$(handoff_sources),$(firstword $(subst =, ,$(pair)))) $(notdir $(handoff_sdc_files))

.PHONY: top-views handoff handoff-sdc
top-views: $(handoff_view_stamps) $(handoff_shift_stamps)
handoff-sdc: $(handoff_sdc_files)

# A file that is missing or empty, or a SPEF older than its layout, stops the target before
# anything is copied, and the folder is written anew, so that it never mixes two runs. The
# constraints are generated into it from the copied files, and the gathered set is then checked.
handoff: top-views pnr-views $(pnr_output_finish)
	@missing=0; for pair in $(handoff_sources); do \
	  test -s $${pair#*=} || { echo "handoff: missing $${pair#*=}"; missing=1; }; done; \
	for pair in $(handoff_spef_ages); do \
	  if [ -e $${pair%%:*} ] && [ $${pair%%:*} -ot $${pair#*:} ]; then \
	    echo "handoff: $${pair%%:*} is older than $${pair#*:}"; missing=1; fi; done; \
	test $$missing -eq 0
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for pair in $(handoff_sources); do cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*}; done
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-sdc && \
	  echo "handoff: constraints of both levels took $$(( $$(date +%s) - start )) s"
	@cd $(HANDOFF_DIR) && { printf '%-28s %12s  %s\n' file bytes sha256; \
	  for name in $(handoff_names); do \
	    printf '%-28s %12d  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1); done; } > manifest.txt
	@echo "handoff: $$(( $$(wc -l < $(HANDOFF_DIR)/manifest.txt) - 1 )) files in $(HANDOFF_DIR)"
	@$(MAKE) --no-print-directory check-handoff CHECK_HANDOFF_DIR=$(HANDOFF_DIR)
