# fit of the per-layer wire rc to extraction (rc-fit), its check on both routed levels
# (check-rc-fit) and the table of stage margins and drift (check-margins); the router's call
# is check_router of tools/checks.mk

RC_FIT_BUILD = $(BUILD)/rcfit
RC_FIT_PYTHON ?= python3
RC_FIT_SLICE_DB ?= $(BUILD)/eci_slice/final.odb
RC_FIT_TOP_DB ?= $(BUILD)/eci/final.odb
RC_FIT_SLICE_LIB ?= $(BUILD)/eci_slice/views/eci_slice_slow.lib
RC_FIT_KIT ?= $(KIT_BUILD)
# the check times the flow's own estimate; tests/cases/rc_fit_platform.tcl gives the platform's values
RC_FIT_RC ?= $(RC_FIT_KIT)/layer_rc.tcl
RC_FIT_LIMIT ?= 25
RC_FIT_ROUNDS ?= 10
# scales to start from (a best.txt of an earlier fit), the platform's values when empty, and
# the largest change of a scale in a round, first three rounds and later ones
RC_FIT_START ?=
RC_FIT_TRUST_FIRST ?= 0.2
RC_FIT_TRUST ?= 0.1
# rounds of random search after the fit, candidates in each and their spread
RC_FIT_SEARCH_ROUNDS ?= 6
RC_FIT_CANDIDATES ?= 40
RC_FIT_SPREAD ?= 0.08
RC_FIT_RUN ?= $(shell git describe --always --dirty 2>/dev/null) on the routed slice of \
  $(shell date -r $(RC_FIT_SLICE_DB) '+%F %H:%M' 2>/dev/null) and top of $(shell date -r $(RC_FIT_TOP_DB) '+%F %H:%M' 2>/dev/null)

MARGIN_SLICE_REPORTS ?= $(BUILD)/eci_slice/reports
MARGIN_TOP_REPORTS ?= $(BUILD)/eci/reports
MARGIN_SLICE_SETTINGS ?= flow/eci_slice.tcl
MARGIN_TOP_SETTINGS ?= flow/eci.tcl

rc_fit_db_slice = $(RC_FIT_SLICE_DB)
rc_fit_db_top = $(RC_FIT_TOP_DB)
rc_fit_sdc_slice = constraints/eci_slice_func$(sdc_suffix).sdc
rc_fit_sdc_top = constraints/eci_func$(sdc_suffix).sdc

# $(call rc_fit_router,LEVEL,MODE,FOLDER,RC,TRIALS), one shell command
rc_fit_router = mkdir -p $(3) && test -f $(rc_fit_db_$(1)) && \
  $(call check_router,RC_LEVEL=$(1) RC_DB=$(rc_fit_db_$(1)) RC_SLICE_LIB=$(RC_FIT_SLICE_LIB) RC_KIT=$(RC_FIT_KIT) \
  RC_MODE=$(2) RC_OUT=$(3) RC_RC=$(4) RC_TRIALS=$(5) RC_SDC=$(rc_fit_sdc_$(1)),flow/rc_fit.tcl,$(3)/$(2).log) \
  || { test -f $(3)/$(2).log && tail -20 $(3)/$(2).log; echo "rc fit: $(1) $(2) failed on $(rc_fit_db_$(1)), see $(3)/$(2).log"; exit 1; }

# extraction at the centre and global routes under every trial of fit/trials.txt, both levels
rc_fit_trials = \
  $(call rc_fit_router,slice,extract,$(RC_FIT_BUILD)/fit/slice,$(RC_FIT_KIT)/layer_rc_platform.tcl,$(RC_FIT_BUILD)/fit/trials.txt); \
  $(call rc_fit_router,top,extract,$(RC_FIT_BUILD)/fit/top,$(RC_FIT_KIT)/layer_rc_platform.tcl,$(RC_FIT_BUILD)/fit/trials.txt); \
  $(call rc_fit_router,slice,sweep,$(RC_FIT_BUILD)/fit/slice,$(RC_FIT_KIT)/layer_rc_platform.tcl,$(RC_FIT_BUILD)/fit/trials.txt); \
  $(call rc_fit_router,top,sweep,$(RC_FIT_BUILD)/fit/top,$(RC_FIT_KIT)/layer_rc_platform.tcl,$(RC_FIT_BUILD)/fit/trials.txt)

.PHONY: rc-fit check-rc-fit check-rc-fit-slice check-rc-fit-top check-margins

# Each round sweeps every quantity by one step around the scales of the last round on both
# levels, then fits both levels at once, since one table serves them both. The extraction is
# repeated at the centre of each round, because its slack moves a little with the rc values.
# Slack is not linear in the scales, since the global route itself follows the rc values, so a
# round moves each scale by a bounded step. A random search around the best scales follows,
# each candidate screened on the extraction of the round's centre and the chosen one measured
# on its own in the next round. The table takes the best scales measured, never a prediction.
rc-fit: $(RC_FIT_KIT)/kit.tcl
	@rm -rf $(RC_FIT_BUILD)/fit
	@mkdir -p $(RC_FIT_BUILD)/fit
	@$(if $(RC_FIT_START),cp $(RC_FIT_START),touch) $(RC_FIT_BUILD)/fit/scales.txt
	@for round in $$(seq 1 $(RC_FIT_ROUNDS)); do \
	  echo "rc fit: round $$round"; \
	  $(RC_FIT_PYTHON) flow/rc_fit.py trials --centre $(RC_FIT_BUILD)/fit/scales.txt \
	    --output $(RC_FIT_BUILD)/fit/trials.txt || exit 1; \
	  $(rc_fit_trials); \
	  for level in slice top; do for table in extracted global; do \
	    cp $(RC_FIT_BUILD)/fit/$$level/$$table.tsv $(RC_FIT_BUILD)/fit/$$level/$${table}_round$$round.tsv; done; done; \
	  trust=$$(if [ $$round -le 3 ]; then echo $(RC_FIT_TRUST_FIRST); else echo $(RC_FIT_TRUST); fi); \
	  $(RC_FIT_PYTHON) flow/rc_fit.py fit --trials $(RC_FIT_BUILD)/fit/trials.txt --trust $$trust \
	    --level $(RC_FIT_BUILD)/fit/slice --level $(RC_FIT_BUILD)/fit/top \
	    --best $(RC_FIT_BUILD)/fit/best.txt --output $(RC_FIT_BUILD)/fit/scales.txt || exit 1; \
	done
	@cp $(RC_FIT_BUILD)/fit/best.txt $(RC_FIT_BUILD)/fit/scales.txt
	@for round in $$(seq 1 $$(( $(RC_FIT_SEARCH_ROUNDS) + 1 ))); do \
	  count=$$(if [ $$round -le $(RC_FIT_SEARCH_ROUNDS) ]; then echo $(RC_FIT_CANDIDATES); else echo 0; fi); \
	  echo "rc fit: search $$round, $$count candidates"; \
	  $(RC_FIT_PYTHON) flow/rc_fit.py search --centre $(RC_FIT_BUILD)/fit/scales.txt --around $(RC_FIT_BUILD)/fit/best.txt \
	    --count $$count --spread $(RC_FIT_SPREAD) --seed $$round --output $(RC_FIT_BUILD)/fit/trials.txt || exit 1; \
	  $(rc_fit_trials); \
	  $(RC_FIT_PYTHON) flow/rc_fit.py pick --trials $(RC_FIT_BUILD)/fit/trials.txt \
	    --level $(RC_FIT_BUILD)/fit/slice --level $(RC_FIT_BUILD)/fit/top \
	    --best $(RC_FIT_BUILD)/fit/best.txt --output $(RC_FIT_BUILD)/fit/scales.txt || exit 1; \
	done
	$(RC_FIT_PYTHON) flow/rc_fit.py table --scales $(RC_FIT_BUILD)/fit/best.txt \
	  --stock $(RC_FIT_KIT)/layer_rc_platform.tcl --run "$(RC_FIT_RUN)" --limit $(RC_FIT_LIMIT) \
	  --output kit/layer_rc_fit.tcl
	@echo "rc fit: kit/layer_rc_fit.tcl written; make kit folds it into $(RC_FIT_KIT)/layer_rc.tcl"

# global-route slack against extracted slack on the 1,000 worst setup endpoints at SS
check-rc-fit: check-rc-fit-slice check-rc-fit-top

check-rc-fit-slice check-rc-fit-top: check-rc-fit-%: $(RC_FIT_KIT)/kit.tcl
	@test -f $(RC_FIT_RC) || { echo "missing $(RC_FIT_RC)"; exit 1; }
	@rm -rf $(RC_FIT_BUILD)/check/$*
	@$(call rc_fit_router,$*,extract,$(RC_FIT_BUILD)/check/$*,$(RC_FIT_RC),)
	@$(call rc_fit_router,$*,sweep,$(RC_FIT_BUILD)/check/$*,$(RC_FIT_RC),)
	$(RC_FIT_PYTHON) flow/rc_fit.py measure --level $(RC_FIT_BUILD)/check/$* --trial base --limit $(RC_FIT_LIMIT)

# each stage's worst setup slack against the extracted slack of the finished level
check-margins:
	@mkdir -p $(RC_FIT_BUILD)
	$(RC_FIT_PYTHON) checks/margins.py --level slice $(MARGIN_SLICE_REPORTS) $(MARGIN_SLICE_SETTINGS) \
	  --level top $(MARGIN_TOP_REPORTS) $(MARGIN_TOP_SETTINGS) --output $(RC_FIT_BUILD)/margins.txt
