# place and route of the top level eci; included by the Makefile
# stages: floorplan, pdn, pins, place, then an early global route and pictures

ECI_ROOT ?= $(CURDIR)
ECI_BUILD ?= $(ECI_ROOT)/build/eci
ECI_NETLIST ?= $(ECI_BUILD)/synth.v
ECI_SDC ?= $(ECI_ROOT)/constraints/eci_func.sdc
ECI_SLICE_LEF ?= $(ECI_BUILD)/provisional/eci_slice.lef
ECI_SLICE_LIB ?= $(ECI_BUILD)/provisional/eci_slice.lib
ECI_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ECI_PNR ?= laypnr
ECI_IMAGER ?= openroad -gui
ECI_PYTHON ?= python3

ECI_RESULTS := $(ECI_BUILD)/results
ECI_REPORTS := $(ECI_BUILD)/reports
ECI_LOGS := $(ECI_BUILD)/logs
ECI_STAMPS := $(ECI_BUILD)/stamps

eci_env = PLATFORM_DIR=$(ECI_PLATFORM_DIR) NETLIST=$(ECI_NETLIST) SDC_FILE=$(ECI_SDC) \
  SLICE_LEF=$(ECI_SLICE_LEF) SLICE_LIB=$(ECI_SLICE_LIB) \
  RESULT_DIR=$(ECI_RESULTS) REPORT_DIR=$(ECI_REPORTS)

# each stamp is named by a hash of its inputs and of the stage before it
eci_hash = $(firstword $(shell cat $(1) /dev/null 2>/dev/null | { cat; echo '$(2)'; } | sha256sum))
eci_views := $(ECI_ROOT)/flow/eci.tcl $(ECI_NETLIST) $(ECI_SDC) $(ECI_SLICE_LEF) $(ECI_SLICE_LIB)
ECI_HASH_floorplan := $(call eci_hash,$(eci_views) $(ECI_ROOT)/flow/top_floorplan.tcl,$(ECI_PNR))
ECI_HASH_pdn := $(call eci_hash,$(ECI_ROOT)/flow/top_pdn.tcl,$(ECI_HASH_floorplan))
ECI_HASH_pins := $(call eci_hash,$(ECI_ROOT)/flow/top_pins.tcl,$(ECI_HASH_pdn))
ECI_HASH_place := $(call eci_hash,$(ECI_ROOT)/flow/top_place.tcl,$(ECI_HASH_pins))
ECI_HASH_groute := $(call eci_hash,$(ECI_ROOT)/flow/top_groute.tcl $(ECI_ROOT)/flow/top_band_usage.py,$(ECI_HASH_place))
ECI_HASH_images := $(call eci_hash,$(ECI_ROOT)/flow/top_images.tcl,$(ECI_HASH_place))

eci_stamp = $(ECI_STAMPS)/$(1).$(ECI_HASH_$(1))

define eci_stage
	@mkdir -p $(ECI_RESULTS) $(ECI_REPORTS) $(ECI_LOGS) $(ECI_STAMPS)
	@rm -f $(ECI_STAMPS)/$(1).*
	cd $(ECI_BUILD) && $(eci_env) $(ECI_PNR) -exit $(ECI_ROOT)/flow/top_$(1).tcl > $(ECI_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(ECI_LOGS)/$(1).log; exit 1; }
	@touch $@
endef

.PHONY: eci-check-views eci-floorplan eci-pdn eci-pins eci-place eci-groute eci-images eci-top eci-top-clean

eci-check-views:
	@for f in $(ECI_NETLIST) $(ECI_SDC) $(ECI_SLICE_LEF) $(ECI_SLICE_LIB); do \
	  test -s $$f || { echo "missing $$f"; exit 1; }; done

$(call eci_stamp,floorplan): | eci-check-views
	$(call eci_stage,floorplan)
$(call eci_stamp,pdn): $(call eci_stamp,floorplan)
	$(call eci_stage,pdn)
$(call eci_stamp,pins): $(call eci_stamp,pdn)
	$(call eci_stage,pins)
$(call eci_stamp,place): $(call eci_stamp,pins)
	$(call eci_stage,place)

$(call eci_stamp,groute): $(call eci_stamp,place)
	@mkdir -p $(ECI_LOGS)
	@rm -f $(ECI_STAMPS)/groute.*
	cd $(ECI_BUILD) && $(eci_env) $(ECI_PNR) -exit $(ECI_ROOT)/flow/top_groute.tcl > $(ECI_LOGS)/groute.log 2>&1 \
	  || { tail -20 $(ECI_LOGS)/groute.log; exit 1; }
	$(ECI_PYTHON) $(ECI_ROOT)/flow/top_band_usage.py --def $(ECI_RESULTS)/placed.def \
	  --guide $(ECI_RESULTS)/route.guide --congestion $(ECI_REPORTS)/groute_congestion.rpt --log $(ECI_LOGS)/groute.log \
	  --out $(ECI_REPORTS)/band_usage.rpt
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
eci-place: $(call eci_stamp,place)
eci-groute: $(call eci_stamp,groute)
eci-images: $(call eci_stamp,images)
eci-top: eci-place eci-groute eci-images

eci-top-clean:
	rm -rf $(ECI_RESULTS) $(ECI_REPORTS) $(ECI_LOGS) $(ECI_STAMPS)
