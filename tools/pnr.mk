# place and route of the slice eci_slice with laypnr; included by the Makefile
# stages: floorplan, pdn, pins, scan, place, cts, route, eco, finish; each reads the database of
# the one before, and views writes the slice's LEF, Liberty and SPEF for the top, one corner a session

PNR_ROOT ?= $(CURDIR)
PNR_BUILD ?= $(PNR_ROOT)/$(BUILD)/eci_slice
PNR_NETLIST ?= $(PNR_BUILD)/synth.v
PNR_SDC ?= $(PNR_ROOT)/constraints/eci_slice_func$(sdc_suffix).sdc
PNR_KIT ?= build/kit
PNR_TOOL ?= laypnr
PNR_IMAGER ?= openroad

pnr_stages := floorplan pdn pins scan place cts route eco finish
pnr_logs := $(PNR_BUILD)/logs
pnr_stamps := $(PNR_BUILD)/stamps
pnr_env := PNR_BUILD=$(PNR_BUILD) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_KIT=$(PNR_KIT) PNR_GRADE=$(GRADE)
pnr_common := $(PNR_ROOT)/flow/eci_slice.tcl $(wildcard $(PNR_ROOT)/flow/eci_slice_$(GRADE).tcl) $(PNR_ROOT)/flow/open_stage.tcl \
  $(PNR_ROOT)/flow/hold_mend.tcl $(PNR_ROOT)/flow/census.tcl $(PNR_ROOT)/flow/spares.tcl \
  $(PNR_ROOT)/$(PNR_KIT)/kit.tcl $(PNR_ROOT)/$(PNR_KIT)/layer_rc.tcl $(wildcard $(PNR_ROOT)/$(PNR_KIT)/inputs.sha)

# the default netlist is the synthesis output, which the Makefile names by its relative path
ifeq ($(PNR_NETLIST),$(CURDIR)/$(BUILD)/eci_slice/synth.v)
$(PNR_NETLIST): $(BUILD)/eci_slice/synth.v
endif

# inputs by stage; the floorplan and placement stages read the constraints
pnr_inputs_floorplan := $(PNR_NETLIST) $(PNR_SDC)
pnr_inputs_pdn := $(PNR_BUILD)/floorplan.odb
pnr_inputs_pins := $(PNR_BUILD)/pdn.odb
pnr_inputs_scan := $(PNR_BUILD)/pins.odb $(PNR_ROOT)/flow/scan_stitch.tcl
pnr_inputs_place := $(PNR_BUILD)/scan.odb $(PNR_SDC)
pnr_inputs_cts := $(PNR_BUILD)/place.odb $(PNR_SDC)
pnr_inputs_route := $(PNR_BUILD)/cts.odb $(PNR_SDC)
pnr_inputs_eco := $(PNR_BUILD)/route.odb $(PNR_SDC)
pnr_inputs_finish := $(PNR_BUILD)/eco.odb $(PNR_SDC) $(PNR_ROOT)/flow/stream_gds.py $(PNR_ROOT)/flow/image.tcl

# the finish stage writes the GDS and the reports, and changes no database
pnr_output_finish := $(PNR_BUILD)/final.gds

# A stage's hash file is rewritten only when the content of its inputs changes, and the
# stage's database depends on that file, so a new time stamp alone reruns nothing.
define pnr_stage
$(pnr_stamps)/$(1).hash: $(PNR_ROOT)/flow/$(1).tcl $(pnr_common) $(pnr_inputs_$(1)) pnr-force
	@mkdir -p $$(@D)
	@cat $(PNR_ROOT)/flow/$(1).tcl $(pnr_common) $(pnr_inputs_$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(or $(pnr_output_$(1)),$(PNR_BUILD)/$(1).odb): $(pnr_stamps)/$(1).hash
	@mkdir -p $(pnr_logs)
	@echo "pnr: $(1)"
	@start=$$$$(date +%s); \
	cd $(PNR_ROOT) && $(pnr_env) $(PNR_TOOL) -exit flow/$(1).tcl > $(pnr_logs)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -30 $(pnr_logs)/$(1).log; echo "pnr: $(1) failed, see $(pnr_logs)/$(1).log"; exit 1; }; \
	echo "pnr: $(1) took $$$$(( $$$$(date +%s) - start )) s" | tee -a $(pnr_logs)/$(1).log
endef
$(foreach stage,$(pnr_stages),$(eval $(call pnr_stage,$(stage))))

$(PNR_BUILD)/place.def: $(PNR_BUILD)/place.odb
$(PNR_BUILD)/final.def: $(PNR_BUILD)/eco.odb

# views for the top, each corner in a session of its own and from constraints without
# set_driving_cell, which would count the clock port's driver into every arc
pnr_view_corners := slow typical fast
pnr_views := $(PNR_BUILD)/views

$(pnr_views)/eci_slice_views.sdc: $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(pnr_stamps)/views.hash: $(PNR_ROOT)/flow/views.tcl $(PNR_ROOT)/flow/abstract_edges.tcl $(pnr_common) $(PNR_BUILD)/eco.odb $(pnr_views)/eci_slice_views.sdc pnr-force
	@mkdir -p $(@D)
	@cat $(filter-out pnr-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(pnr_views)/eci_slice_%.lib: $(pnr_stamps)/views.hash
	@mkdir -p $(pnr_logs) $(@D)
	@echo "pnr: views $*"
	@start=$$(date +%s); \
	cd $(PNR_ROOT) && $(pnr_env) PNR_SDC=$(pnr_views)/eci_slice_views.sdc VIEW_CORNER=$* \
	  $(PNR_TOOL) -exit flow/views.tcl > $(pnr_logs)/views_$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(pnr_logs)/views_$*.log; echo "pnr: views $* failed, see $(pnr_logs)/views_$*.log"; exit 1; }; \
	echo "pnr: views $* took $$(( $$(date +%s) - start )) s" | tee -a $(pnr_logs)/views_$*.log
$(pnr_views)/eci_slice.lef: $(pnr_views)/eci_slice_slow.lib

# shift mode, a corner after the function mode's session, whose parasitics it reads
PNR_SHIFT_SDC ?= $(PNR_ROOT)/constraints/eci_slice_shift.sdc
pnr_shift_libs := $(foreach corner,$(pnr_view_corners),$(pnr_views)/eci_slice_shift_$(corner).lib)

$(pnr_views)/eci_slice_shift_views.sdc: $(PNR_SHIFT_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(pnr_stamps)/views_shift.hash: $(PNR_ROOT)/flow/views.tcl $(pnr_common) $(pnr_views)/eci_slice_shift_views.sdc pnr-force
	@mkdir -p $(@D)
	@cat $(filter-out pnr-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(pnr_shift_libs): $(pnr_views)/eci_slice_shift_%.lib: $(pnr_stamps)/views_shift.hash $(pnr_views)/eci_slice_%.lib
	@mkdir -p $(pnr_logs) $(@D)
	@echo "pnr: views shift $*"
	@start=$$(date +%s); \
	cd $(PNR_ROOT) && $(pnr_env) PNR_SDC=$(pnr_views)/eci_slice_shift_views.sdc VIEW_CORNER=$* VIEW_MODE=shift \
	  $(PNR_TOOL) -exit flow/views.tcl > $(pnr_logs)/views_shift_$*.log 2>&1 \
	  || { rm -f $@; tail -30 $(pnr_logs)/views_shift_$*.log; echo "pnr: views shift $* failed, see $(pnr_logs)/views_shift_$*.log"; exit 1; }; \
	echo "pnr: views shift $* took $$(( $$(date +%s) - start )) s" | tee -a $(pnr_logs)/views_shift_$*.log

# floorplan and scan targets on the placed slice
$(pnr_stamps)/floorplan_check.hash: $(PNR_ROOT)/checks/floorplan_check.tcl $(PNR_ROOT)/flow/eci_slice.tcl \
    $(PNR_BUILD)/place.def pnr-force
	@mkdir -p $(@D)
	@cat $(filter-out pnr-force,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(pnr_stamps)/floorplan_check.passed: $(pnr_stamps)/floorplan_check.hash
	@mkdir -p $(pnr_logs)
	@rm -f $@
	cd $(PNR_ROOT) && $(pnr_env) $(PNR_TOOL) -exit checks/floorplan_check.tcl > $(pnr_logs)/floorplan_check.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(pnr_logs)/floorplan_check.log | head -40; exit 1; }
	@grep -E '^(die|utilization|chain)' $(pnr_logs)/floorplan_check.log
	@touch $@

# the worst clk path of each group (bucket loop, table loops, macro writes, ports) at a stage
$(PNR_BUILD)/reports/%_path_groups.rpt: $(PNR_BUILD)/%.odb $(PNR_ROOT)/flow/path_groups.tcl
	@mkdir -p $(pnr_logs)
	cd $(PNR_ROOT) && $(pnr_env) GROUP_STAGE=$* $(PNR_TOOL) -exit flow/path_groups.tcl > $(pnr_logs)/path_groups_$*.log 2>&1 \
	  || { tail -20 $(pnr_logs)/path_groups_$*.log; exit 1; }
	@cat $@

.PHONY: pnr-path-groups
pnr-path-groups: $(PNR_BUILD)/reports/place_path_groups.rpt $(PNR_BUILD)/reports/cts_path_groups.rpt

# picture of the placed slice; the router draws none, so OpenROAD reads its DEF
$(PNR_BUILD)/place.png: $(PNR_BUILD)/place.def $(PNR_ROOT)/flow/image.tcl
	cd $(PNR_ROOT) && QT_QPA_PLATFORM=offscreen $(pnr_env) $(PNR_IMAGER) -exit flow/image.tcl \
	  > $(pnr_logs)/image.log 2>&1 || { tail -20 $(pnr_logs)/image.log; exit 1; }

.PHONY: pnr pnr-force pnr-check pnr-image pnr-views pnr-clean slice slice-stages $(addprefix pnr-,$(pnr_stages))
pnr-force:
$(foreach stage,$(pnr_stages),$(eval pnr-$(stage): $(or $(pnr_output_$(stage)),$(PNR_BUILD)/$(stage).odb)))
pnr-views: $(foreach corner,$(pnr_view_corners),$(pnr_views)/eci_slice_$(corner).lib) $(pnr_views)/eci_slice.lef \
  $(pnr_shift_libs)
# The stages' hashes are listed when make reads this file, so they are taken in a make call of
# their own once the netlist and the kit set-up stand.
slice: $(PNR_NETLIST)
	@$(MAKE) --no-print-directory slice-stages
slice-stages: pnr-check pnr-finish pnr-views
pnr-check: $(pnr_stamps)/floorplan_check.passed
pnr-image: $(PNR_BUILD)/place.png
pnr: pnr-place pnr-check

pnr-clean:
	rm -rf $(pnr_stamps) $(pnr_logs) $(PNR_BUILD)/reports $(pnr_views) $(addprefix $(PNR_BUILD)/,$(addsuffix .odb,$(pnr_stages))) \
	  $(PNR_BUILD)/place.def $(PNR_BUILD)/place.png $(addprefix $(PNR_BUILD)/final.,odb def gds png)
