# the project's own checks; the tools they call are named in tools/checks.mk

CHECK_BUILD = $(BUILD)/checks
CHECK_PYTHON ?= python3
CHECK_CELL_MODELS ?= $(PLATFORM)/verilog/stdcell
CHECK_MACRO_MODELS = models/fakeregfile_128x64.v models/fakeregfile_64x64.v

# databases, parasitics and reports of the routed levels
CHECK_SLICE_DB ?= $(BUILD)/eci_slice/final.odb
CHECK_TOP_DB ?= $(BUILD)/eci/final.odb
CHECK_SLICE_NETLIST ?= $(BUILD)/eci_slice/views/eci_slice.v
CHECK_TOP_NETLIST ?= $(BUILD)/eci/final.v
CHECK_SLICE_SYNTH ?= $(BUILD)/eci_slice/synth.v
CHECK_TOP_SYNTH ?= $(BUILD)/eci/synth.v
CHECK_SLICE_SPEF_ss ?= $(BUILD)/eci_slice/views/eci_slice_slow.spef
CHECK_SLICE_SPEF_ff ?= $(BUILD)/eci_slice/views/eci_slice_fast.spef
CHECK_TOP_SPEF_ss ?= $(BUILD)/eci/results/final.spef
CHECK_TOP_SPEF_ff ?= $(BUILD)/eci/results/final.spef
CHECK_SDC ?= constraints/eci_func.sdc
CHECK_SLICE_REPORT ?= $(BUILD)/signoff/eci_slice/report.json
CHECK_TOP_REPORT ?= $(BUILD)/signoff/eci/report.json

# a file of tests/cases applied to the database before a check, to see it fail
CHECK_CASE ?=

# the gathered hand-off views of both levels, the folder of their timing tables, and the
# sign-off command's folder, which the plain timing sessions must not see
CHECK_HANDOFF_DIR ?= $(BUILD)/handoff
CHECK_HANDOFF_TABLES ?= $(CHECK_BUILD)/handoff
CHECK_HANDOFF_HIDE ?= /opt/signoff

.PHONY: checks check-cases check-scan check-scan-slice check-scan-top check-reset-x \
  check-reset-x-slice-synth check-reset-x-slice-final check-reset-x-top-synth check-reset-x-top-final \
  check-flat-timing check-clock-skew check-slice-utilization check-top-floorplan check-ir-split \
  check-handoff check-handoff-cases check-table-pins check-table-pins-cases

checks: check-scan check-reset-x check-flat-timing check-clock-skew check-slice-utilization \
  check-top-floorplan check-ir-split check-table-pins check-port-timing

$(CHECK_BUILD)/cells.v: checks/cell_models.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) checks/cell_models.py --models $(CHECK_CELL_MODELS) --output $@

# $(call check_netlist,DATABASE,NETLIST,CASE)
define check_netlist
	@mkdir -p $(dir $(2))
	@test -f $(1) || { echo "missing $(1)"; exit 1; }
	@$(call check_router,CHECK_DB=$(1) CHECK_NETLIST=$(2) CHECK_CASE=$(3),checks/write_netlist.tcl,$(2).log) \
	  || { tail -5 $(2).log; exit 1; }
endef

# $(call check_bench_result,LOG,LINES,END); a run must reach its last line
define check_bench_result
	@grep -E '$(2)' $(1) || true
	@if grep -qE '^(ERROR|FATAL)|: error|^simulator exit' $(1) || ! grep -q '$(3)' $(1); then \
	  grep -E '^(ERROR|FATAL)|: error|^simulator exit' $(1) | head -10; echo "failed, see $(1)"; exit 1; fi
endef

# scan shift through every chain
check-scan: check-scan-slice check-scan-top

check-scan-slice: $(CHECK_BUILD)/cells.v
	$(call check_netlist,$(CHECK_SLICE_DB),$(CHECK_BUILD)/scan_slice/eci_slice.v,$(CHECK_CASE))
	$(CHECK_PYTHON) checks/scan_chains.py --top eci_slice --chains 5 --include $(CHECK_BUILD)/scan_slice/chains.svh \
	  $(CHECK_BUILD)/scan_slice/eci_slice.v
	@$(call check_sim,$(CHECK_BUILD)/scan_slice,scan_shift_tb,DUT=eci_slice,$(CHECK_BUILD)/cells.v \
	  $(CHECK_MACRO_MODELS) $(CHECK_BUILD)/scan_slice/eci_slice.v tests/bench/scan_shift_tb.sv,$(CHECK_BUILD)/scan_slice/sim.log) \
	  || echo "simulator exit status $$?" >> $(CHECK_BUILD)/scan_slice/sim.log
	$(call check_bench_result,$(CHECK_BUILD)/scan_slice/sim.log,^chain,scan shift: done)

check-scan-top: $(CHECK_BUILD)/cells.v
	$(call check_netlist,$(CHECK_SLICE_DB),$(CHECK_BUILD)/scan_top/eci_slice.v,)
	$(call check_netlist,$(CHECK_TOP_DB),$(CHECK_BUILD)/scan_top/eci.v,$(CHECK_CASE))
	$(CHECK_PYTHON) checks/scan_chains.py --top eci --chains 43 --include $(CHECK_BUILD)/scan_top/chains.svh \
	  $(CHECK_BUILD)/scan_top/eci_slice.v $(CHECK_BUILD)/scan_top/eci.v
	@$(call check_sim,$(CHECK_BUILD)/scan_top,scan_shift_tb,DUT=eci,$(CHECK_BUILD)/cells.v $(CHECK_MACRO_MODELS) \
	  $(CHECK_BUILD)/scan_top/eci_slice.v $(CHECK_BUILD)/scan_top/eci.v tests/bench/scan_shift_tb.sv,$(CHECK_BUILD)/scan_top/sim.log) \
	  || echo "simulator exit status $$?" >> $(CHECK_BUILD)/scan_top/sim.log
	$(call check_bench_result,$(CHECK_BUILD)/scan_top/sim.log,^chain,scan shift: done)

# no control output unknown once reset has acted, from all-X
check-reset-x: check-reset-x-slice-synth check-reset-x-slice-final check-reset-x-top-synth check-reset-x-top-final

reset_x_lines = ^(req_ready|unknown)

check-reset-x-slice-synth: $(CHECK_BUILD)/cells.v
	@mkdir -p $(CHECK_BUILD)/reset_x_slice_synth
	@test -f $(CHECK_SLICE_SYNTH) || { echo "missing $(CHECK_SLICE_SYNTH)"; exit 1; }
	@$(call check_sim,$(CHECK_BUILD)/reset_x_slice_synth,reset_x_slice_tb,,$(CHECK_BUILD)/cells.v $(CHECK_MACRO_MODELS) \
	  $(CHECK_SLICE_SYNTH) tests/bench/reset_x_slice_tb.sv,$(CHECK_BUILD)/reset_x_slice_synth/sim.log) \
	  || echo "simulator exit status $$?" >> $(CHECK_BUILD)/reset_x_slice_synth/sim.log
	$(call check_bench_result,$(CHECK_BUILD)/reset_x_slice_synth/sim.log,$(reset_x_lines),reset check: done)

check-reset-x-slice-final: $(CHECK_BUILD)/cells.v
	$(call check_netlist,$(CHECK_SLICE_DB),$(CHECK_BUILD)/reset_x_slice_final/eci_slice.v,$(CHECK_CASE))
	@$(call check_sim,$(CHECK_BUILD)/reset_x_slice_final,reset_x_slice_tb,,$(CHECK_BUILD)/cells.v $(CHECK_MACRO_MODELS) \
	  $(CHECK_BUILD)/reset_x_slice_final/eci_slice.v tests/bench/reset_x_slice_tb.sv,$(CHECK_BUILD)/reset_x_slice_final/sim.log) \
	  || echo "simulator exit status $$?" >> $(CHECK_BUILD)/reset_x_slice_final/sim.log
	$(call check_bench_result,$(CHECK_BUILD)/reset_x_slice_final/sim.log,$(reset_x_lines),reset check: done)

check-reset-x-top-synth: $(CHECK_BUILD)/cells.v
	@mkdir -p $(CHECK_BUILD)/reset_x_top_synth
	@test -f $(CHECK_TOP_SYNTH) -a -f $(CHECK_SLICE_SYNTH) || { echo "missing a synthesized netlist"; exit 1; }
	@$(call check_sim,$(CHECK_BUILD)/reset_x_top_synth,reset_x_top_tb,,$(CHECK_BUILD)/cells.v $(CHECK_MACRO_MODELS) \
	  $(CHECK_SLICE_SYNTH) $(CHECK_TOP_SYNTH) tests/bench/reset_x_top_tb.sv,$(CHECK_BUILD)/reset_x_top_synth/sim.log) \
	  || echo "simulator exit status $$?" >> $(CHECK_BUILD)/reset_x_top_synth/sim.log
	$(call check_bench_result,$(CHECK_BUILD)/reset_x_top_synth/sim.log,$(reset_x_lines),reset check: done)

check-reset-x-top-final: $(CHECK_BUILD)/cells.v
	$(call check_netlist,$(CHECK_SLICE_DB),$(CHECK_BUILD)/reset_x_top_final/eci_slice.v,)
	$(call check_netlist,$(CHECK_TOP_DB),$(CHECK_BUILD)/reset_x_top_final/eci.v,$(CHECK_CASE))
	@$(call check_sim,$(CHECK_BUILD)/reset_x_top_final,reset_x_top_tb,,$(CHECK_BUILD)/cells.v $(CHECK_MACRO_MODELS) \
	  $(CHECK_BUILD)/reset_x_top_final/eci_slice.v $(CHECK_BUILD)/reset_x_top_final/eci.v tests/bench/reset_x_top_tb.sv,$(CHECK_BUILD)/reset_x_top_final/sim.log) \
	  || echo "simulator exit status $$?" >> $(CHECK_BUILD)/reset_x_top_final/sim.log
	$(call check_bench_result,$(CHECK_BUILD)/reset_x_top_final/sim.log,$(reset_x_lines),reset check: done)

# flat timing and clock skew: the hand-off netlists of both levels with their parasitics,
# the top and all eight slices, a session a corner
# $(call check_flat,SCRIPT,CORNERS,LOG STEM)
define check_flat
	@mkdir -p $(CHECK_BUILD)/flat
	@status=0; $(foreach corner,$(2),\
	  $(call check_router,CHECK_CORNER=$(corner) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	    CHECK_SLICE_NETLIST=$(CHECK_SLICE_NETLIST) CHECK_TOP_SPEF=$(CHECK_TOP_SPEF_$(corner)) \
	    CHECK_SLICE_SPEF=$(CHECK_SLICE_SPEF_$(corner)) CHECK_SDC=$(CHECK_SDC),$(1),$(CHECK_BUILD)/flat/$(3)_$(corner).log) \
	  || status=1; grep -E '^(flat|(top|u_slice[0-9]) +[0-9]+ registers|earliest|latest|Error)' $(CHECK_BUILD)/flat/$(3)_$(corner).log;) exit $$status
endef

check-flat-timing:
	$(call check_flat,checks/flat_timing.tcl,ss ff,timing)

check-clock-skew:
	$(call check_flat,checks/clock_skew.tcl,ss ff,skew)

# floorplan targets of the routed levels
check-slice-utilization:
	@mkdir -p $(CHECK_BUILD)/floorplan
	@$(call check_router,CHECK_DB=$(CHECK_SLICE_DB) CHECK_CASE=$(CHECK_CASE),checks/slice_utilization.tcl,$(CHECK_BUILD)/floorplan/slice.log) \
	  || { grep -E '^(slice|FAIL|Error)' $(CHECK_BUILD)/floorplan/slice.log; exit 1; }
	@grep -E '^(core|slice)' $(CHECK_BUILD)/floorplan/slice.log

check-top-floorplan:
	@mkdir -p $(CHECK_BUILD)/floorplan
	@$(call check_router,CHECK_DB=$(CHECK_TOP_DB) CHECK_CASE=$(CHECK_CASE),checks/top_floorplan_check.tcl,$(CHECK_BUILD)/floorplan/top.log) \
	  || { grep -E '^(slices|pins|top|FAIL|Error)' $(CHECK_BUILD)/floorplan/top.log | head -40; exit 1; }
	@grep -E '^(slices|pins|top)' $(CHECK_BUILD)/floorplan/top.log

# static drop of both levels added per rail
check-ir-split:
	$(CHECK_PYTHON) checks/ir_split.py --slice $(CHECK_SLICE_REPORT) --top $(CHECK_TOP_REPORT) --limit 3.0

# The bench with the register files' enables checked at their pins, after Interface, Table
# accesses. The sign-off bench looks at the ports alone, so this build binds the checker in.
check-table-pins:
	tb/run_pins.sh $(CHECK_BUILD)/table_pins

# each enable check fails on a copy of the RTL damaged by a case of tests/cases
check-table-pins-cases:
	tb/run_pins.sh $(CHECK_BUILD)/cases/read_enable_forced tests/cases/read_enable_forced.sed eci_ram_64x64.v b2b 'throttle table enables'
	tb/run_pins.sh $(CHECK_BUILD)/cases/read_enable_late tests/cases/read_enable_late.sed eci_ram_128x64.v b2b 'read in [0-9]+ and written'
	tb/run_pins.sh $(CHECK_BUILD)/cases/write_enable_late tests/cases/write_enable_late.sed eci_ram_64x64.v b2b 'throttle table read in [0-9]+ and written in'
	tb/run_pins.sh $(CHECK_BUILD)/cases/pace_writes_count tests/cases/pace_writes_count.sed eci_lane.v b2b 'count table read in [0-9]+ and written in [0-9]+ cycles, expected'

# Pins, outline and corners of the hand-off views agree, and the manifest holds. The hand-off's
# constraints stand alone and time every port as the project's own do, setup at slow and hold
# at fast.
check-handoff:
	$(CHECK_PYTHON) checks/handoff_check.py --dir $(CHECK_HANDOFF_DIR) --tables $(CHECK_HANDOFF_TABLES) \
	  --timer '$(HANDOFF_TIMER)' --hide '$(CHECK_HANDOFF_HIDE)' --jobs 4 \
	  $(foreach level,eci_slice eci,$(foreach mode,func shift,--sdc $(level)_$(mode)=$(PORT_SDC_$(level)_$(mode)))) eci_slice eci

# Every port of both levels in both modes, setup at SS and hold at FF, in the router on sign-off's
# own extraction. The router's timer takes an output budget's reference register as a capture
# clock, with its early arrival for setup, its late one for hold and credit for the clock path
# that it shares with the launch. It stands in for sign-off's port table, which counts from the
# late arrival for setup and the early one for hold (run 20, Output budgets and the reference
# register's arrival).
PORT_SIGNOFF_DIR ?= $(BUILD)/signoff
PORT_SDC_eci_func ?= constraints/eci_func.sdc
PORT_SDC_eci_shift ?= constraints/eci_shift.sdc
PORT_SDC_eci_slice_func ?= constraints/eci_slice_func.sdc
PORT_SDC_eci_slice_shift ?= constraints/eci_slice_shift.sdc
port_db_eci = $(CHECK_TOP_DB)
port_db_eci_slice = $(CHECK_SLICE_DB)
# the sign-off run of each level whose extraction is read
PORT_RUN_eci ?= eci
PORT_RUN_eci_slice ?= eci_slice
port_spef_ss = SS
port_spef_ff = FF
port_lib_func_ss = eci_slice_slow.lib
port_lib_func_ff = eci_slice_fast.lib
port_lib_shift_ss = eci_slice_shift_slow.lib
port_lib_shift_ff = eci_slice_shift_fast.lib
# scan_en is held by case analysis in both modes; the top's resets are synchronized on entry
# and have no hold check; bits 27 to 31 of each request word and 16 to 31 of the slice's bus
# write word are read by nothing
port_untimed_ss = scan_en
port_untimed_ff_eci = scan_en rst_n egr_rst_n
port_untimed_ff_eci_slice = scan_en
port_reserved_eci = req_data 32 27 31
port_reserved_eci_slice = req_data 32 27 31 bus_wdata 32 16 31

# $(call port_session,LEVEL,MODE,CORNER)
port_session = $(call check_router,PORT_LEVEL=$(1) PORT_CORNER=$(3) PORT_DB=$(port_db_$(1)) \
  PORT_SPEF=$(PORT_SIGNOFF_DIR)/$(PORT_RUN_$(1))/parasitics/$(port_spef_$(3)).spef PORT_SDC=$(PORT_SDC_$(1)_$(2)) \
  PORT_TABLE=$(CHECK_BUILD)/ports/$(1)_$(2)_$(3).tsv PORT_SLICE_LIB=$(BUILD)/eci_slice/views/$(port_lib_$(2)_$(3)) \
  PORT_UNTIMED='$(or $(port_untimed_$(3)),$(port_untimed_$(3)_$(1)))' PORT_RESERVED='$(port_reserved_$(1))',\
  checks/port_timing.tcl,$(CHECK_BUILD)/ports/$(1)_$(2)_$(3).log)

.PHONY: check-port-timing
check-port-timing:
	@mkdir -p $(CHECK_BUILD)/ports
	@status=0; $(foreach level,eci_slice eci,$(foreach mode,func shift,$(foreach corner,ss ff,\
	  echo "$(level) $(mode) $(corner):"; $(call port_session,$(level),$(mode),$(corner)) || status=1; \
	  grep -E '^(port |FAIL|Error)' $(CHECK_BUILD)/ports/$(level)_$(mode)_$(corner).log \
	    || { tail -3 $(CHECK_BUILD)/ports/$(level)_$(mode)_$(corner).log; status=1; };))) exit $$status

# every check fails on its case, with the message named
# $(call check_case,TARGET,CASE NAME,ARGUMENTS,PATTERN)
define check_case
	@mkdir -p $(CHECK_BUILD)/cases
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1) $(3) > $(CHECK_BUILD)/cases/$(2).log 2>&1; then \
	  echo "case $(2): $(1) passed on a bad input"; exit 1; fi
	@grep -qE '$(4)' $(CHECK_BUILD)/cases/$(2).log \
	  || { tail -5 $(CHECK_BUILD)/cases/$(2).log; echo "case $(2): $(1) failed, but not with '$(4)'"; exit 1; }
	@echo "case $(2): $(1) failed: $$(grep -m1 -E '$(4)' $(CHECK_BUILD)/cases/$(2).log)"
endef

# the hand-off's cases are damaged copies of the gathered set, each with its own timing tables
handoff_cases := library_pin lef_size sdc_source sdc_budget
handoff_case = CHECK_HANDOFF_DIR=$(CHECK_BUILD)/cases/handoff_$(1) CHECK_HANDOFF_TABLES=$(CHECK_BUILD)/cases/handoff_$(1).timing

check-handoff-cases:
	@for case in $(handoff_cases); do $(CHECK_PYTHON) tests/cases/handoff_damage.py --case $$case \
	  --source $(CHECK_HANDOFF_DIR) --output $(CHECK_BUILD)/cases/handoff_$$case || exit 1; done
	$(call check_case,check-handoff,handoff_library_pin,$(call handoff_case,library_pin),^FAIL eci_slice: eci_slice_shift_fast.lib lacks 1 pin of the netlist: flag_taken)
	$(call check_case,check-handoff,handoff_lef_size,$(call handoff_case,lef_size),^FAIL eci: eci.lef size [0-9.]+ x [0-9.]+ um against the DEF)
	$(call check_case,check-handoff,handoff_sdc_source,$(call handoff_case,sdc_source),^FAIL eci_slice: eci_slice_func_slow.sdc line [0-9]+ sources eci_slice_budgets.tcl)
	$(call check_case,check-handoff,handoff_sdc_budget,$(call handoff_case,sdc_budget),^FAIL eci: func slow: [0-9]+ ports differ by more than 1 ps in setup slack)

check-cases: check-handoff-cases check-table-pins-cases check-release-defs-case
	@mkdir -p $(CHECK_BUILD)/cases
	sed -f tests/cases/port_grant_budget.sed constraints/eci_func.sdc > $(CHECK_BUILD)/cases/port_grant_budget.sdc
	$(call check_case,check-port-timing,port_grant_budget,PORT_SDC_eci_func=$(CHECK_BUILD)/cases/port_grant_budget.sdc,^FAIL setup gnt_)
	$(call check_case,check-scan-slice,scan_inverted_output,CHECK_CASE=tests/cases/scan_inverted_output.tcl,^chain 2: bit)
	$(call check_case,check-scan-slice,scan_enable_cut,CHECK_CASE=tests/cases/scan_enable_cut.tcl,^chain [0-4]: bit)
	$(call check_case,check-flat-timing,flat_uncertainty,CHECK_SDC=tests/cases/flat_uncertainty.sdc,^flat ss setup: worst slack -)
	$(call check_case,check-clock-skew,skew_slice_derate,CHECK_SDC=tests/cases/skew_slice_derate.sdc,above 100)
	$(call check_case,check-slice-utilization,slice_cells_removed,CHECK_CASE=tests/cases/slice_cells_removed.tcl,^FAIL utilization)
	$(call check_case,check-slice-utilization,slice_slvt_swap,CHECK_CASE=tests/cases/slice_slvt_swap.tcl,^FAIL SLVT)
	$(call check_case,check-top-floorplan,top_slices_moved,CHECK_CASE=tests/cases/top_slices_moved.tcl,^FAIL channel)
	$(call check_case,check-ir-split,ir_sum,CHECK_SLICE_REPORT=tests/cases/ir_slice_report.json \
	  CHECK_TOP_REPORT=tests/cases/ir_top_report.json,^FAIL VDD)

# spare cells of the routed levels: counts by type and region, ties and distance, against the
# level's settings
SPARES_SLICE_DEF ?= $(BUILD)/eci_slice/final.def
SPARES_TOP_DEF ?= $(BUILD)/eci/final.def
SPARES_SLICE_SETTINGS ?= flow/eci_slice$(grade_suffix).tcl
SPARES_TOP_SETTINGS ?= flow/eci$(grade_suffix).tcl
SPARES_SLICE_LEF ?= $(BUILD)/eci_slice/views/eci_slice.lef
spares_lefs = $(foreach flavour,L R SL,--lef $(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: check-spares check-spares-slice check-spares-top check-spares-cases
check-spares: check-spares-slice check-spares-top

check-spares-slice:
	$(CHECK_PYTHON) checks/spares.py --level eci_slice --def $(SPARES_SLICE_DEF) --settings $(SPARES_SLICE_SETTINGS) \
	  $(spares_lefs) --lef $(PLATFORM)/lef/fakeregfile_128x64.lef --lef $(PLATFORM)/lef/fakeregfile_64x64.lef

check-spares-top:
	$(CHECK_PYTHON) checks/spares.py --level eci --def $(SPARES_TOP_DEF) --settings $(SPARES_TOP_SETTINGS) \
	  $(spares_lefs) --lef $(SPARES_SLICE_LEF)

# the slice's spare check fails on a spare input untied, on a tie net named as its cell, on a dense
# region short of a group and on a cell beyond the distance once a group of the grid is gone
check-spares-cases:
	@mkdir -p $(CHECK_BUILD)/cases
	$(CHECK_PYTHON) tests/cases/spares_damage.py --case untie --def $(SPARES_SLICE_DEF) --output $(CHECK_BUILD)/cases/spares_untied.def
	$(CHECK_PYTHON) tests/cases/spares_damage.py --case name --def $(SPARES_SLICE_DEF) --output $(CHECK_BUILD)/cases/spares_net_named.def
	$(CHECK_PYTHON) tests/cases/spares_damage.py --case group --region regs --def $(SPARES_SLICE_DEF) \
	  --output $(CHECK_BUILD)/cases/spares_group_removed.def
	$(CHECK_PYTHON) tests/cases/spares_damage.py --case group --region grid --pick northwest --def $(SPARES_SLICE_DEF) \
	  --output $(CHECK_BUILD)/cases/spares_grid_removed.def
	$(call check_case,check-spares-slice,spares_untied,SPARES_SLICE_DEF=$(CHECK_BUILD)/cases/spares_untied.def,^FAIL spare_[a-z0-9]+_[0-9]+_nand2_0/A is on no net)
	$(call check_case,check-spares-slice,spares_net_named,SPARES_SLICE_DEF=$(CHECK_BUILD)/cases/spares_net_named.def,^FAIL spare_[a-z0-9_]+_tie(lo|hi)_[0-9]+: tie net named as a cell)
	$(call check_case,check-spares-slice,spares_group_removed,SPARES_SLICE_DEF=$(CHECK_BUILD)/cases/spares_group_removed.def,^FAIL region regs has 3 groups)
	$(call check_case,check-spares-slice,spares_grid_removed,SPARES_SLICE_DEF=$(CHECK_BUILD)/cases/spares_grid_removed.def,^FAIL [0-9]+ of [0-9]+ cells lie over)
