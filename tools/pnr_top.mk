# place and route of the top level eci; included by the Makefile
# stages: floorplan, pdn, pins, scan, place, cts, groute, route, eco, finish, ir; images of the placement

ECI_ROOT ?= $(CURDIR)
ECI_BUILD ?= $(ECI_ROOT)/$(BUILD)/eci
ECI_NETLIST ?= $(ECI_BUILD)/synth.v
ECI_SDC ?= $(ECI_ROOT)/constraints/eci_func$(sdc_suffix).sdc
ECI_KIT ?= $(ECI_ROOT)/$(KIT_BUILD)

# the slice's own views; ECI_SLICE=provisional takes the stand-in abstract, which has no GDS
ECI_SLICE ?= views
ifeq ($(ECI_SLICE),provisional)
ECI_SLICE_LEF ?= $(ECI_BUILD)/provisional/eci_slice.lef
ECI_SLICE_LIB ?= $(ECI_BUILD)/provisional/eci_slice.lib
ECI_SLICE_LIB_FAST ?= $(ECI_BUILD)/provisional/eci_slice.lib
else
ECI_SLICE_LEF ?= $(ECI_ROOT)/$(BUILD)/eci_slice/views/eci_slice.lef
ECI_SLICE_LIB ?= $(ECI_ROOT)/$(BUILD)/eci_slice/views/eci_slice_slow.lib
ECI_SLICE_LIB_FAST ?= $(ECI_ROOT)/$(BUILD)/eci_slice/views/eci_slice_fast.lib
endif
ECI_SLICE_GDS ?= $(ECI_ROOT)/$(BUILD)/eci_slice/final.gds
ECI_SLICE_LIB_TYPICAL ?= $(ECI_ROOT)/$(BUILD)/eci_slice/views/eci_slice_typical.lib

ECI_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECI_PNR ?= laypnr
ECI_IMAGER ?= openroad -gui
ECI_KLAYOUT ?= klayout
ECI_PYTHON ?= python3
ECI_GDS_ALLOW_EMPTY ?= ^fakeregfile_

ECI_RESULTS := $(ECI_BUILD)/results
ECI_REPORTS := $(ECI_BUILD)/reports
ECI_LOGS := $(ECI_BUILD)/logs
ECI_STAMPS := $(ECI_BUILD)/stamps

eci_env = PLATFORM_DIR=$(ECI_PLATFORM_DIR) NETLIST=$(ECI_NETLIST) SDC_FILE=$(ECI_SDC) KIT_DIR=$(ECI_KIT) \
  SLICE_LEF=$(ECI_SLICE_LEF) SLICE_LIB=$(ECI_SLICE_LIB) SLICE_LIB_FAST=$(ECI_SLICE_LIB_FAST) \
  SLICE_LIB_TYPICAL=$(ECI_SLICE_LIB_TYPICAL) SLICE_GDS=$(ECI_SLICE_GDS) RESULT_DIR=$(ECI_RESULTS) REPORT_DIR=$(ECI_REPORTS) \
  GRADE=$(GRADE) PNR_HOOKS=$(ECI_ROOT)/tools/pnr_hooks.tcl

# each stamp is named by a hash of its inputs and of the stage before it
eci_hash = $(firstword $(shell cat $(1) /dev/null 2>/dev/null | { cat; echo '$(2)'; } | sha256sum))
eci_views := $(ECI_ROOT)/flow/eci.tcl $(wildcard $(ECI_ROOT)/flow/eci_$(GRADE).tcl) $(ECI_NETLIST) $(ECI_SDC) $(ECI_SLICE_LEF) $(ECI_SLICE_LIB) $(ECI_SLICE_LIB_FAST) \
  $(ECI_KIT)/kit.tcl $(ECI_KIT)/layer_rc.tcl
eci_common := $(ECI_ROOT)/flow/top_common.tcl $(ECI_ROOT)/flow/hold_mend.tcl $(ECI_ROOT)/flow/census.tcl \
  $(ECI_ROOT)/flow/spares.tcl $(ECI_ROOT)/tools/pnr_hooks.tcl
ECI_HASH_floorplan := $(call eci_hash,$(eci_views) $(ECI_ROOT)/flow/top_floorplan.tcl,$(ECI_PNR))
ECI_HASH_pdn := $(call eci_hash,$(ECI_ROOT)/flow/top_pdn.tcl,$(ECI_HASH_floorplan))
ECI_HASH_pins := $(call eci_hash,$(ECI_ROOT)/flow/top_pins.tcl,$(ECI_HASH_pdn))
ECI_HASH_scan := $(call eci_hash,$(ECI_ROOT)/flow/top_scan.tcl $(ECI_ROOT)/flow/scan_stitch.tcl,$(ECI_HASH_pins))
ECI_HASH_place := $(call eci_hash,$(ECI_ROOT)/flow/top_place.tcl $(eci_common),$(ECI_HASH_scan))
ECI_HASH_cts := $(call eci_hash,$(ECI_ROOT)/flow/top_cts.tcl $(eci_common),$(ECI_HASH_place))
ECI_HASH_groute := $(call eci_hash,$(ECI_ROOT)/flow/top_groute.tcl $(ECI_ROOT)/flow/top_band_usage.py $(eci_common),$(ECI_HASH_cts))
ECI_HASH_route := $(call eci_hash,$(ECI_ROOT)/flow/top_route.tcl $(eci_common),$(ECI_HASH_groute))
ECI_HASH_eco := $(call eci_hash,$(ECI_ROOT)/flow/top_eco.tcl $(eci_common),$(ECI_HASH_route))
ECI_HASH_finish := $(call eci_hash,$(ECI_ROOT)/flow/top_finish.tcl $(ECI_ROOT)/flow/top_gds.py \
  $(ECI_ROOT)/flow/top_final_image.tcl $(ECI_SLICE_GDS),$(ECI_HASH_eco))
ECI_HASH_ir := $(call eci_hash,$(ECI_ROOT)/flow/top_ir.tcl,$(ECI_HASH_finish))
ECI_HASH_images := $(call eci_hash,$(ECI_ROOT)/flow/top_images.tcl,$(ECI_HASH_place))

eci_stamp = $(ECI_STAMPS)/$(1).$(ECI_HASH_$(1))

# a stage runs the router on flow/top_STAGE.tcl in the build folder
eci_run = cd $(ECI_BUILD) && $(eci_env) $(ECI_PNR) -exit $(ECI_ROOT)/flow/top_$(1).tcl > $(ECI_LOGS)/$(1).log 2>&1 \
  || { tail -20 $(ECI_LOGS)/$(1).log; echo "$(1) failed, see $(ECI_LOGS)/$(1).log"; exit 1; }

define eci_stage
	@mkdir -p $(ECI_RESULTS) $(ECI_REPORTS) $(ECI_LOGS) $(ECI_STAMPS)
	@rm -f $(ECI_STAMPS)/$(1).*
	@echo "eci: $(1)"
	@start=$$(date +%s); $(call eci_run,$(1)); echo "eci: $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: eci-check-views eci-floorplan eci-pdn eci-pins eci-scan eci-place eci-cts eci-groute eci-route \
  eci-eco eci-finish eci-ir eci-images eci-top top eci-top-clean

eci-check-views:
	@for f in $(ECI_NETLIST) $(ECI_SDC) $(ECI_SLICE_LEF) $(ECI_SLICE_LIB) $(ECI_SLICE_LIB_FAST) $(ECI_KIT)/kit.tcl; do \
	  test -s $$f || { echo "missing $$f"; exit 1; }; done

$(call eci_stamp,floorplan): | eci-check-views
	$(call eci_stage,floorplan)
	@touch $@
$(call eci_stamp,pdn): $(call eci_stamp,floorplan)
	$(call eci_stage,pdn)
	@touch $@
$(call eci_stamp,pins): $(call eci_stamp,pdn)
	$(call eci_stage,pins)
	@touch $@
$(call eci_stamp,scan): $(call eci_stamp,pins)
	$(call eci_stage,scan)
	@touch $@
$(call eci_stamp,place): $(call eci_stamp,scan)
	$(call eci_stage,place)
	@touch $@
$(call eci_stamp,cts): $(call eci_stamp,place)
	$(call eci_stage,cts)
	@touch $@

# global route is judged on its own: any overflow in the band, or a layer of the band over
# 75% of its tracks, stops the flow ahead of detailed routing
$(call eci_stamp,groute): $(call eci_stamp,cts)
	$(call eci_stage,groute)
	$(ECI_PYTHON) $(ECI_ROOT)/flow/top_band_usage.py --def $(ECI_RESULTS)/grouted.def \
	  --guide $(ECI_RESULTS)/route.guide --congestion $(ECI_REPORTS)/groute_congestion.rpt --log $(ECI_LOGS)/groute.log \
	  --out $(ECI_REPORTS)/band_usage.rpt
	@touch $@

$(call eci_stamp,route): $(call eci_stamp,groute)
	$(call eci_stage,route)
	@touch $@
$(call eci_stamp,eco): $(call eci_stamp,route)
	$(call eci_stage,eco)
	@touch $@

# extracted timing, then the GDS merge with the slice's layout, then the picture
$(call eci_stamp,finish): $(call eci_stamp,eco)
	@test -s $(ECI_SLICE_GDS) || { echo "missing $(ECI_SLICE_GDS)"; exit 1; }
	$(call eci_stage,finish)
	cd $(ECI_BUILD) && $(ECI_KLAYOUT) -zz -r $(ECI_ROOT)/flow/top_gds.py -rd def_file=$(ECI_BUILD)/final.def \
	  -rd lyt=$(ECI_PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(ECI_GDS_ALLOW_EMPTY)' \
	  -rd lefs="$(ECI_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(ECI_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ECI_SLICE_LEF)" \
	  -rd gds="$(foreach flavour,L R SL,$(ECI_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(ECI_SLICE_GDS)" \
	  -rd out_file=$(ECI_BUILD)/final.gds > $(ECI_LOGS)/gds.log 2>&1 || { tail -20 $(ECI_LOGS)/gds.log; exit 1; }
	cd $(ECI_BUILD) && QT_QPA_PLATFORM=offscreen $(eci_env) $(ECI_IMAGER) -exit $(ECI_ROOT)/flow/top_final_image.tcl \
	  > $(ECI_LOGS)/final_image.log 2>&1 || { tail -20 $(ECI_LOGS)/final_image.log; exit 1; }
	@touch $@

# feed points of the micro-bumps, for the sign-off configuration (make top-power-settings)
$(call eci_stamp,ir): $(call eci_stamp,finish)
	$(call eci_stage,ir)
	@touch $@

$(call eci_stamp,images): $(call eci_stamp,place)
	@mkdir -p $(ECI_LOGS)
	@rm -f $(ECI_STAMPS)/images.*
	cd $(ECI_BUILD) && QT_QPA_PLATFORM=offscreen $(eci_env) $(ECI_IMAGER) -exit $(ECI_ROOT)/flow/top_images.tcl \
	  > $(ECI_LOGS)/images.log 2>&1 || { tail -20 $(ECI_LOGS)/images.log; exit 1; }
	@touch $@

eci-floorplan: $(call eci_stamp,floorplan)
eci-pdn: $(call eci_stamp,pdn)
eci-pins: $(call eci_stamp,pins)
eci-scan: $(call eci_stamp,scan)
eci-place: $(call eci_stamp,place)
eci-cts: $(call eci_stamp,cts)
eci-groute: $(call eci_stamp,groute)
eci-route: $(call eci_stamp,route)
eci-eco: $(call eci_stamp,eco)
eci-finish: $(call eci_stamp,finish)
eci-ir: $(call eci_stamp,ir)
eci-images: $(call eci_stamp,images)
eci-top: eci-finish eci-ir eci-images
# The stages' hashes read the slice's views when make reads this file, so the top is built in a
# make call of its own once the slice stands.
top: $(if $(filter provisional,$(ECI_SLICE)),,slice)
	@$(MAKE) --no-print-directory eci-top

eci-top-clean:
	rm -rf $(ECI_RESULTS) $(ECI_REPORTS) $(ECI_LOGS) $(ECI_STAMPS) \
	  $(addprefix $(ECI_BUILD)/,final.odb final.def final.v final.gds final.png power_sources.toml)
