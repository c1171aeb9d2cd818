# views of the top with laypnr, and the hand-off of both levels; included by the Makefile after
# pnr.mk and pnr_top.mk, whose variables and stamps it reads

HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_VIEWS ?= $(ECI_BUILD)/views
handoff_corners := slow typical fast

# each corner in a session of its own and from constraints without set_driving_cell, which
# would count the clock port's driver into every arc
$(HANDOFF_VIEWS)/eci_views.sdc: $(ECI_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# each corner's stamp is named by a hash of the script, the typical slice view, the view folder
# and the finish stage
ECI_HASH_views := $(call eci_hash,$(ECI_ROOT)/flow/top_views.tcl $(ECI_ROOT)/flow/abstract_edges.tcl $(ECI_SLICE_LIB_TYPICAL),$(ECI_HASH_finish) $(HANDOFF_VIEWS))
handoff_view_stamps := $(foreach corner,$(handoff_corners),$(ECI_STAMPS)/views_$(corner).$(ECI_HASH_views))

$(handoff_view_stamps): $(ECI_STAMPS)/views_%.$(ECI_HASH_views): $(call eci_stamp,finish) $(HANDOFF_VIEWS)/eci_views.sdc \
    $(ECI_SLICE_LEF) $(ECI_SLICE_LIB) $(ECI_SLICE_LIB_FAST) $(ECI_SLICE_LIB_TYPICAL)
	@mkdir -p $(ECI_LOGS) $(ECI_STAMPS) $(HANDOFF_VIEWS)
	@rm -f $(ECI_STAMPS)/views_$*.*
	@echo "eci: views $*"
	@start=$$(date +%s); \
	cd $(ECI_BUILD) && $(eci_env) SDC_FILE=$(HANDOFF_VIEWS)/eci_views.sdc VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_VIEWS) \
	  $(ECI_PNR) -exit $(ECI_ROOT)/flow/top_views.tcl > $(ECI_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(ECI_LOGS)/views_$*.log; echo "views $* failed, see $(ECI_LOGS)/views_$*.log"; exit 1; }; \
	echo "eci: views $* took $$(( $$(date +%s) - start )) s" | tee -a $(ECI_LOGS)/views_$*.log
	@touch $@

# shift mode, a corner after the function mode's session, whose parasitics it reads, and with
# the slice's shift view of that corner
ECI_SHIFT_SDC ?= $(ECI_ROOT)/constraints/eci_shift.sdc
ECI_HASH_shift_views := $(call eci_hash,,shift $(ECI_HASH_views))
handoff_shift_stamps := $(foreach corner,$(handoff_corners),$(ECI_STAMPS)/views_shift_$(corner).$(ECI_HASH_shift_views))

$(HANDOFF_VIEWS)/eci_shift_views.sdc: $(ECI_SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(handoff_shift_stamps): $(ECI_STAMPS)/views_shift_%.$(ECI_HASH_shift_views): $(ECI_STAMPS)/views_%.$(ECI_HASH_views) \
    $(HANDOFF_VIEWS)/eci_shift_views.sdc $(pnr_views)/eci_slice_shift_%.lib
	@mkdir -p $(ECI_LOGS) $(ECI_STAMPS) $(HANDOFF_VIEWS)
	@rm -f $(ECI_STAMPS)/views_shift_$*.*
	@echo "eci: views shift $*"
	@start=$$(date +%s); \
	cd $(ECI_BUILD) && $(eci_env) SDC_FILE=$(HANDOFF_VIEWS)/eci_shift_views.sdc \
	  SLICE_LIB=$(pnr_views)/eci_slice_shift_slow.lib SLICE_LIB_TYPICAL=$(pnr_views)/eci_slice_shift_typical.lib \
	  SLICE_LIB_FAST=$(pnr_views)/eci_slice_shift_fast.lib VIEW_CORNER=$* VIEW_MODE=shift VIEW_DIR=$(HANDOFF_VIEWS) \
	  $(ECI_PNR) -exit $(ECI_ROOT)/flow/top_views.tcl > $(ECI_LOGS)/views_shift_$*.log 2>&1 \
	  || { tail -20 $(ECI_LOGS)/views_shift_$*.log; echo "views shift $* failed, see $(ECI_LOGS)/views_shift_$*.log"; exit 1; }; \
	echo "eci: views shift $* took $$(( $$(date +%s) - start )) s" | tee -a $(ECI_LOGS)/views_shift_$*.log
	@touch $@

# hand-off of both levels: layout, die, netlist with scan, timing of both modes, parasitics and
# the constraints of both modes
# $(call handoff_level,LEVEL,GDS,DEF,VIEWS,FUNCTION SDC,SHIFT SDC)
handoff_level = $(1).gds=$(2) $(1).def=$(3) $(1).lef=$(4)/$(1).lef \
  $(foreach corner,$(handoff_corners),$(1)_$(corner).lib=$(4)/$(1)_$(corner).lib \
    $(1)_shift_$(corner).lib=$(4)/$(1)_shift_$(corner).lib $(1)_$(corner).spef=$(4)/$(1)_$(corner).spef) \
  $(1)_func.sdc=$(5) $(1)_shift.sdc=$(6)

handoff_sources := \
  $(call handoff_level,eci_slice,$(PNR_BUILD)/final.gds,$(PNR_BUILD)/final.def,$(pnr_views),$(PNR_SDC),$(PNR_SHIFT_SDC)) \
  eci_slice.v=$(pnr_views)/eci_slice.v \
  $(call handoff_level,eci,$(ECI_BUILD)/final.gds,$(ECI_BUILD)/final.def,$(HANDOFF_VIEWS),$(ECI_SDC),$(ECI_SHIFT_SDC)) \
  eci.v=$(ECI_BUILD)/final.v

.PHONY: top-views handoff
top-views: $(handoff_view_stamps) $(handoff_shift_stamps)

# A file that is missing or empty stops the target before anything is copied, and the folder
# is written anew, so that it never mixes two runs. The gathered set is then checked.
handoff: top-views pnr-views $(pnr_output_finish)
	@missing=0; for pair in $(handoff_sources); do \
	  test -s $${pair#*=} || { echo "handoff: missing $${pair#*=}"; missing=1; }; done; \
	test $$missing -eq 0
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for pair in $(handoff_sources); do cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*}; done
	@cd $(HANDOFF_DIR) && { printf '%-28s %12s  %s\n' file bytes sha256; \
	  for pair in $(handoff_sources); do name=$${pair%%=*}; \
	    printf '%-28s %12d  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1); done; } > manifest.txt
	@echo "handoff: $$(( $$(wc -l < $(HANDOFF_DIR)/manifest.txt) - 1 )) files in $(HANDOFF_DIR)"
	@$(MAKE) --no-print-directory check-handoff CHECK_HANDOFF_DIR=$(HANDOFF_DIR)
