# release 1.1's flag-mask ECO on the routed top; included by the Makefile after tools/pnr_top.mk
# stages: start (netlist of the start), patch (netlist edits), layout (place, route, time), finish (GDS, picture)

ECO_BUILD ?= $(ECI_ROOT)/build/eco
ECO_START ?= $(ECI_BUILD)/final.odb
ECO_START_CHAINS ?= $(ECI_REPORTS)/scan_chains.txt
ECO_NETLIST ?= $(ECO_BUILD)/synth/synth.v
ECO_THREADS ?= 8
ECO_LIBERTY = $(sort $(wildcard $(ECI_ROOT)/build/kit/lib/asap7sc7p5t_*_SS_*.lib))
ECO_PATCH_DIR := $(ECO_BUILD)/patch
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAMPS := $(ECO_BUILD)/stamps

eco_env = PLATFORM_DIR=$(ECI_PLATFORM_DIR) NETLIST=$(ECO_NETLIST) SDC_FILE=$(ECI_SDC) KIT_DIR=$(ECI_KIT) \
  SLICE_LEF=$(ECI_SLICE_LEF) SLICE_LIB=$(ECI_SLICE_LIB) SLICE_LIB_FAST=$(ECI_SLICE_LIB_FAST) \
  SLICE_LIB_TYPICAL=$(ECI_SLICE_LIB_TYPICAL) SLICE_GDS=$(ECI_SLICE_GDS) RESULT_DIR=$(ECO_RESULTS) REPORT_DIR=$(ECO_REPORTS) \
  THREADS=$(ECO_THREADS) START_DB=$(ECO_START) START_CHAINS=$(ECO_START_CHAINS) START_NETLIST=$(ECO_BUILD)/start.v PATCH_DIR=$(ECO_PATCH_DIR)

ECO_HASH_start = $(call eci_hash,$(ECO_START) $(ECI_ROOT)/flow/eco_start.tcl,$(ECI_PNR))
ECO_HASH_patch = $(call eci_hash,$(ECO_NETLIST) $(ECI_ROOT)/flow/eco_patch.py $(ECO_LIBERTY) \
  $(ECI_ROOT)/build/eci_slice/views/eci_slice.v,$(ECO_HASH_start))
ECO_HASH_layout = $(call eci_hash,$(ECI_ROOT)/flow/eco_flag_mask.tcl $(eci_views) $(eci_common) \
  $(ECO_START_CHAINS),$(ECO_HASH_patch) $(ECO_THREADS))
ECO_HASH_finish = $(call eci_hash,$(ECI_ROOT)/flow/top_gds.py $(ECI_ROOT)/flow/top_final_image.tcl \
  $(ECI_SLICE_GDS),$(ECO_HASH_layout))
eco_stamp = $(ECO_STAMPS)/$(1).$(ECO_HASH_$(1))

define eco_step
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_STAMPS) $(ECO_PATCH_DIR)
	@rm -f $(ECO_STAMPS)/$(1).*
	@echo "eco: $(1)"
	@start=$$(date +%s); cd $(ECO_BUILD) && $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/$(1).log; echo "eco: $(1) failed, see $(ECO_LOGS)/$(1).log"; exit 1; }; \
	  echo "eco: $(1) took $$(( $$(date +%s) - start )) s"
	@touch $@
endef

.PHONY: eco eco-layout eco-clean

# synthesis first, so that the stages hash the netlist that it leaves
eco:
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layout

eco-layout: $(call eco_stamp,finish)

$(call eco_stamp,start):
	@test -s $(ECO_START) || { echo "missing $(ECO_START)"; exit 1; }
	$(call eco_step,start,$(eco_env) $(ECI_PNR) -exit $(ECI_ROOT)/flow/eco_start.tcl)

$(call eco_stamp,patch): $(call eco_stamp,start)
	@test -s $(ECO_NETLIST) || { echo "missing $(ECO_NETLIST)"; exit 1; }
	$(call eco_step,patch,$(ECI_PYTHON) $(ECI_ROOT)/flow/eco_patch.py --new $(ECO_NETLIST) --old $(ECO_BUILD)/start.v \
	  --top eci --liberty $(ECO_LIBERTY) --macro eci_slice $(ECI_ROOT)/build/eci_slice/views/eci_slice.v \
	  --hold scan_en=0 --skip-port 'scan_out*' --physical 'TAPCELL*' --physical 'FILLER*' --physical 'DECAP*' \
	  --scan-flop SDFHx1_ASAP7_75t_R --inverter INVx1_ASAP7_75t_R --buffer BUFx2_ASAP7_75t_R \
	  --and-cells AND2x2_ASAP7_75t_R AND3x1_ASAP7_75t_R AND4x1_ASAP7_75t_R --or-cell OR2x2_ASAP7_75t_R \
	  --prefix eco_mask_ --out $(ECO_PATCH_DIR))

$(call eco_stamp,layout): $(call eco_stamp,patch)
	$(call eco_step,layout,$(eco_env) $(ECI_PNR) -exit $(ECI_ROOT)/flow/eco_flag_mask.tcl)

$(call eco_stamp,finish): $(call eco_stamp,layout)
	@test -s $(ECI_SLICE_GDS) || { echo "missing $(ECI_SLICE_GDS)"; exit 1; }
	$(call eco_step,finish,$(ECI_KLAYOUT) -zz -r $(ECI_ROOT)/flow/top_gds.py -rd def_file=$(ECO_BUILD)/final.def \
	  -rd lyt=$(ECI_PLATFORM_DIR)/KLayout/asap7.lyt -rd allow_empty='$(ECI_GDS_ALLOW_EMPTY)' \
	  -rd lefs="$(ECI_PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(ECI_PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(ECI_SLICE_LEF)" \
	  -rd gds="$(foreach flavour,L R SL,$(ECI_PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(ECI_SLICE_GDS)" \
	  -rd out_file=$(ECO_BUILD)/final.gds \
	  && QT_QPA_PLATFORM=offscreen $(eco_env) $(ECI_IMAGER) -exit $(ECI_ROOT)/flow/top_final_image.tcl)

eco-clean:
	rm -rf $(ECO_PATCH_DIR) $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_STAMPS) \
	  $(addprefix $(ECO_BUILD)/,start.v final.odb final.def final.v final.gds final.png)
