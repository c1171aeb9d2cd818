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

$(handoff_view_stamps): $(ECI_STAMPS)/views_%.$(ECI_HASH_views): $(call eci_stamp,finish) $(HANDOFF_VIEWS)/eci_views.sdc
	@mkdir -p $(ECI_LOGS) $(ECI_STAMPS) $(HANDOFF_VIEWS)
	@rm -f $(ECI_STAMPS)/views_$*.*
	@echo "eci: views $*"
	@start=$$(date +%s); \
	cd $(ECI_BUILD) && $(eci_env) SDC_FILE=$(HANDOFF_VIEWS)/eci_views.sdc VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_VIEWS) \
	  $(ECI_PNR) -exit $(ECI_ROOT)/flow/top_views.tcl > $(ECI_LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(ECI_LOGS)/views_$*.log; echo "views $* failed, see $(ECI_LOGS)/views_$*.log"; exit 1; }; \
	echo "eci: views $* took $$(( $$(date +%s) - start )) s" | tee -a $(ECI_LOGS)/views_$*.log
	@touch $@

# hand-off: layout, netlists with scan, timing, parasitics and constraints of both levels
handoff_sources := \
  eci.gds=$(ECI_BUILD)/final.gds \
  eci.lef=$(HANDOFF_VIEWS)/eci.lef \
  eci.v=$(ECI_BUILD)/final.v \
  eci_slice.v=$(pnr_views)/eci_slice.v \
  $(foreach corner,$(handoff_corners),eci_$(corner).lib=$(HANDOFF_VIEWS)/eci_$(corner).lib \
    eci_$(corner).spef=$(HANDOFF_VIEWS)/eci_$(corner).spef eci_slice_$(corner).spef=$(pnr_views)/eci_slice_$(corner).spef) \
  eci_func.sdc=$(ECI_ROOT)/constraints/eci_func.sdc \
  eci_shift.sdc=$(ECI_ROOT)/constraints/eci_shift.sdc

.PHONY: top-views handoff
top-views: $(handoff_view_stamps)

# A file that is missing or empty stops the target before anything is copied, and the folder
# is written anew, so that it never mixes two runs.
handoff: top-views pnr-views
	@missing=0; for pair in $(handoff_sources); do \
	  test -s $${pair#*=} || { echo "handoff: missing $${pair#*=}"; missing=1; }; done; \
	test $$missing -eq 0
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for pair in $(handoff_sources); do cp $${pair#*=} $(HANDOFF_DIR)/$${pair%%=*}; done
	@cd $(HANDOFF_DIR) && { printf '%-24s %12s  %s\n' file bytes sha256; \
	  for pair in $(handoff_sources); do name=$${pair%%=*}; \
	    printf '%-24s %12d  %s\n' $$name $$(stat -c %s $$name) $$(sha256sum $$name | cut -d' ' -f1); done; } > manifest.txt
	@echo "handoff: $$(( $$(wc -l < $(HANDOFF_DIR)/manifest.txt) - 1 )) files in $(HANDOFF_DIR)"
