handoff_dir := build/handoff$(grade)
handoff_log := build/handoff_logs$(grade)
modes := func shift
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

.PHONY: handoff handoff-check test-handoff-check port-budgets test-port-budgets

# timing of one level on its final netlist and parasitics
# The sessions run in OpenROAD, whose timer reads -reference_pin as the
# sign-off's does, so that the numbers written out match the sign-off.
# $(call level_timing,ENVIRONMENT,SCRIPT,LOG)
level_timing = mkdir -p $(dir $(3)) && env RESULTS_DIR=$(handoff_log) REPORTS_DIR=$(handoff_log) $(1) \
  openroad -no_init -no_splash -exit $(2) > $(3) 2>&1 || { tail -n 5 $(3); exit 1; }

level_env_mfib_way = LEVEL=mfib_way LEVEL_RESULTS=$(way)
level_env_mfib = LEVEL=mfib LEVEL_RESULTS=$(release_top) ADDITIONAL_LEFS="$(way)/views/mfib_way.lef $(SENSOR_LEF)" \
  ADDITIONAL_LIBS="$(way)/views/mfib_way_ss.lib $(SENSOR_LIB)"
level_inputs_mfib_way = $(way)/final.v $(way)/final.spef
level_inputs_mfib = $(release_top)/final.v $(release_top)/final.spef $(way_views) $(foreach corner,$(corners),views/tvsense_$(corner).lib)
timing_scripts := scripts/level_timing.tcl flow/common.tcl
mode_sdc = constraints/$(1)_io.sdc constraints/$(1)_$(2).sdc

# stand-alone constraints by mode and corner, and their check
# Each hand-off SDC is timed against the project's constraints on the same
# netlist and parasitics: the worst setup and hold slack and the slack of
# every port must agree within 3 ps.
# $(call handoff_sdc_rules,LEVEL,MODE,CORNER)
define handoff_sdc_rules
$(handoff_dir)/$(1)/$(1)_$(2)_$(3).sdc: scripts/handoff_sdc.tcl $(timing_scripts) flow/$(1)/setup.tcl \
  $(call mode_sdc,$(1),$(2)) $(level_inputs_$(1))
	mkdir -p $$(@D)
	$$(call level_timing,$(level_env_$(1)) CORNER=$(3) SDC_FILES="$(call mode_sdc,$(1),$(2))" SDC_OUTPUT=$$@,scripts/handoff_sdc.tcl,$(handoff_log)/$(1)_$(2)_$(3)_sdc.log)

$(handoff_log)/$(1)_$(2)_$(3)_project.tsv: scripts/handoff_slacks.tcl $(timing_scripts) flow/$(1)/setup.tcl \
  $(call mode_sdc,$(1),$(2)) $(level_inputs_$(1))
	$$(call level_timing,$(level_env_$(1)) CORNER=$(3) SDC_FILES="$(call mode_sdc,$(1),$(2))" SLACK_FILE=$$@,scripts/handoff_slacks.tcl,$$@.log)

$(handoff_log)/$(1)_$(2)_$(3)_handoff.tsv: scripts/handoff_slacks.tcl $(timing_scripts) flow/$(1)/setup.tcl \
  $(handoff_dir)/$(1)/$(1)_$(2)_$(3).sdc $(level_inputs_$(1))
	$$(call level_timing,$(level_env_$(1)) CORNER=$(3) SDC_FILES=$(handoff_dir)/$(1)/$(1)_$(2)_$(3).sdc SLACK_FILE=$$@,scripts/handoff_slacks.tcl,$$@.log)

$(handoff_log)/$(1)_$(2)_$(3).txt: scripts/compare_slacks.py $(handoff_log)/$(1)_$(2)_$(3)_project.tsv \
  $(handoff_log)/$(1)_$(2)_$(3)_handoff.tsv
	$(PYTHON_EXE) scripts/compare_slacks.py $(handoff_log)/$(1)_$(2)_$(3)_project.tsv \
	  $(handoff_log)/$(1)_$(2)_$(3)_handoff.tsv --label "$(1) $(2) $(call upper,$(3))" | tee $$@
endef

handoff_levels := mfib_way mfib
handoff_sdcs :=
handoff_checks :=
$(foreach level,$(handoff_levels),$(foreach mode,$(modes),$(foreach corner,$(corners), \
  $(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))) \
  $(eval handoff_sdcs += $(handoff_dir)/$(level)/$(level)_$(mode)_$(corner).sdc) \
  $(eval handoff_checks += $(handoff_log)/$(level)_$(mode)_$(corner).txt))))

handoff-check: $(handoff_checks)
	cat $^ > $(handoff_log)/check.txt
	@echo "handoff-check: $(words $^) hand-off SDCs reproduce their level's slacks, in $(handoff_log)/check.txt"

# The check must refuse a hand-off SDC in which one input arrives late.
test-handoff-check: $(handoff_log)/mfib_way_func_ss_project.tsv $(handoff_dir)/mfib_way/mfib_way_func_ss.sdc
	$(call level_timing,$(level_env_mfib_way) CORNER=ss \
	  SDC_FILES="$(handoff_dir)/mfib_way/mfib_way_func_ss.sdc tests/cases/late_key_valid.sdc" \
	  SLACK_FILE=$(test_dir)/handoff_late.tsv,scripts/handoff_slacks.tcl,$(test_dir)/handoff_late.log)
	if $(PYTHON_EXE) scripts/compare_slacks.py $< $(test_dir)/handoff_late.tsv --label "mfib_way func SS" \
	  > $(test_dir)/handoff_check.log; then \
	  echo "compare_slacks passed a hand-off SDC with a late near_key_valid"; exit 1; \
	fi
	grep -q 'MISS mfib_way func SS port near_key_valid setup' $(test_dir)/handoff_check.log

# budgets of the way at its pins, with ideal clocks
budget_sdcs := $(foreach mode,$(modes),$(handoff_dir)/mfib_way/mfib_way_budget_$(mode).sdc)
$(handoff_dir)/mfib_way/mfib_way_budget_%.sdc: scripts/handoff_sdc.tcl $(timing_scripts) flow/mfib_way/setup.tcl \
  constraints/mfib_way_io.sdc constraints/mfib_way_func.sdc constraints/mfib_way_shift.sdc $(level_inputs_mfib_way)
	mkdir -p $(@D)
	$(call level_timing,$(level_env_mfib_way) CORNER=ss IDEAL_CLOCKS=1 SDC_FILES="$(call mode_sdc,mfib_way,$*)" \
	  SDC_OUTPUT=$@,scripts/handoff_sdc.tcl,$(handoff_log)/mfib_way_budget_$*_sdc.log)

# netlists with fill, taps and decaps and their supply pins
$(handoff_dir)/mfib_way/mfib_way_physical.v: $(way)/6_final.odb
$(handoff_dir)/mfib/mfib_physical.v: $(release_top)/6_final.odb
$(handoff_dir)/mfib_way/mfib_way_physical.v $(handoff_dir)/mfib/mfib_physical.v: scripts/handoff_netlist.tcl
	mkdir -p $(@D) $(handoff_log)
	ODB_FILE=$(filter %.odb,$^) NETLIST_FILE=$@ $(PNR) $(PNR_FLAGS) scripts/handoff_netlist.tcl > $(handoff_log)/$(notdir $(@:.v=.log)) 2>&1

# views copied as the flow wrote them
# $(call copy_rule,TARGET,SOURCE)
define copy_rule
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

handoff_copies := \
  mfib_way/mfib_way.gds=$(way)/final.gds \
  mfib_way/mfib_way.v=$(way)/final.v \
  mfib_way/mfib_way.spef=$(way)/final.spef \
  mfib_way/mfib_way.lef=$(way)/views/mfib_way.lef \
  mfib_way/mfib_way_scan_chains.txt=$(way)/scan_chains.txt \
  $(foreach corner,$(corners),mfib_way/mfib_way_$(corner).lib=$(way)/views/mfib_way_$(corner).lib) \
  mfib/mfib.gds=$(release_top)/final.gds \
  mfib/mfib.v=$(release_top)/final.v \
  mfib/mfib.spef=$(release_top)/final.spef \
  mfib/mfib.lef=$(release_top)/views/mfib.lef \
  mfib/mfib_scan_chains.txt=$(release_top)/scan_chains.txt \
  $(foreach corner,$(corners),mfib/mfib_$(corner).lib=$(release_top)/views/mfib_$(corner).lib) \
  tvsense/tvsense.lef=$(SENSOR_LEF) \
  $(foreach corner,$(corners),tvsense/tvsense_$(corner).lib=views/tvsense_$(corner).lib) \
  tvsense/tvsense.sv=model/tvsense.sv
$(foreach pair,$(handoff_copies),$(eval $(call copy_rule,$(handoff_dir)/$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair))))))

# outline, pins, area and clock insertion of the views, and where the top
# places its blocks, for the documents
handoff_lefs := $(handoff_dir)/mfib_way/mfib_way.lef $(handoff_dir)/mfib/mfib.lef $(handoff_dir)/tvsense/tvsense.lef
handoff_libs := $(foreach level,mfib_way mfib,$(foreach corner,$(corners),$(handoff_dir)/$(level)/$(level)_$(corner).lib))
$(handoff_dir)/views.txt: scripts/handoff_views.py $(handoff_lefs) $(handoff_libs) $(release_top)/final.def
	$(PYTHON_EXE) scripts/handoff_views.py --lef $(handoff_lefs) --lib $(handoff_libs) \
	  --def $(release_top)/final.def --blocks mfib_way tvsense > $@

# every spare cell of the levels that carry them, with its place and ties
handoff_spares := $(foreach level,$(spare_levels),$(handoff_dir)/$(level)/$(level)_spare_cells.txt)
$(handoff_dir)/mfib_way/mfib_way_spare_cells.txt: $(way)/final.def
$(handoff_dir)/mfib/mfib_spare_cells.txt: $(release_top)/final.def
$(handoff_spares): scripts/spare_list.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/spare_list.py $(filter %.def,$^) --level $(notdir $(@D)) > $@

# the list must stop on a spare cell that is not fixed (a hand-written DEF
# in which the NAND2 of group 1 is only placed)
.PHONY: test-spare-list
test-spare-list:
	mkdir -p $(checks_dir)/tests
	if $(PYTHON_EXE) scripts/spare_list.py tests/cases/spare_loose.def --level mfib > $(checks_dir)/tests/spare_list.log 2>&1; then \
	  echo "spare_list passed a spare cell that is not fixed"; exit 1; \
	fi
	grep -q 'spare_list: 1 spare cells are not fixed, first spare_g01_nand2' $(checks_dir)/tests/spare_list.log

handoff_files := $(addprefix $(handoff_dir)/,$(foreach pair,$(handoff_copies),$(word 1,$(subst =, ,$(pair))))) \
  $(handoff_dir)/mfib_way/mfib_way_physical.v $(handoff_dir)/mfib/mfib_physical.v \
  $(handoff_sdcs) $(budget_sdcs) $(handoff_dir)/views.txt $(handoff_spares)

$(handoff_dir)/SHA256SUMS: $(handoff_files)
	cd $(handoff_dir) && sha256sum $(patsubst $(handoff_dir)/%,%,$^) > SHA256SUMS

handoff: $(handoff_dir)/SHA256SUMS
	@echo "handoff: $(words $(handoff_files)) files in $(handoff_dir), listed in $(handoff_dir)/SHA256SUMS"

# port budgets of the way against the flat timing of both levels
# Each way pin's arrival (inputs) or required time (outputs) is taken from a
# flat session, worst over the four ways and the corners below, and held to
# the budget SDC of its mode, at both ends of each net: an input's arrival
# against its budget, an output's required time at the receiving side and its
# own earliest arrival against its hold budget. A budget that the layouts
# exceed is a miss and stops the target.
budget_sessions := func-ss func-ff shift-ss shift-ff
budget_tables := $(foreach session,$(budget_sessions),$(flat_dir)/budgets_$(subst -,_,$(session)).tsv)

$(budget_tables): $(flat_dir)/budgets_%.tsv: scripts/port_budgets.tcl scripts/flat_design.tcl $(flat_inputs)
	$(call layout,$(flat_env) REPORTS_DIR=$(flat_dir) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)), \
	  scripts/port_budgets.tcl,$(flat_dir)/budgets_$*.log) > /dev/null

# Flat timing gives an output's arrival at its driver, so the wire inside the
# way from the driver to the pin is taken from the way's own layout and added.
$(flat_dir)/way_pin_wires.tsv: scripts/way_pin_wires.tcl $(way)/6_final.odb $(way)/final.spef
	$(call layout,$(way_env) REPORT_FILE=$@,scripts/way_pin_wires.tcl,$(flat_dir)/way_pin_wires.log) > /dev/null

$(flat_dir)/port_budgets.rst: scripts/port_budget_table.py $(budget_tables) $(budget_sdcs) $(flat_dir)/way_pin_wires.tsv
	$(PYTHON_EXE) scripts/port_budget_table.py $(foreach mode,$(modes),--budget $(mode)=$(handoff_dir)/mfib_way/mfib_way_budget_$(mode).sdc) \
	  $(foreach session,$(budget_sessions),--measured $(word 1,$(subst -, ,$(session))):$(call upper,$(word 2,$(subst -, ,$(session))))=$(flat_dir)/budgets_$(subst -,_,$(session)).tsv) \
	  --wires $(flat_dir)/way_pin_wires.tsv --table $@ | tee $(flat_dir)/port_budgets.txt

port-budgets: $(flat_dir)/port_budgets.rst

# the table must fail on a key that arrives before its early budget, and
# stop on an output whose wire inside the way it does not have
test-port-budgets: $(handoff_dir)/mfib_way/mfib_way_budget_func.sdc
	mkdir -p $(checks_dir)/tests
	if $(PYTHON_EXE) scripts/port_budget_table.py --budget func=$< --measured func:FF=tests/cases/budgets_early_key.tsv \
	  --wires tests/cases/way_pin_wires.tsv --table $(checks_dir)/tests/port_budgets.rst > $(checks_dir)/tests/port_budgets.log; then \
	  echo "port_budget_table passed a key that arrives 20 ps after the clock"; exit 1; \
	fi
	grep -q 'MISS near key func at FF: .* hold 20.0 against 30.0, slack -10.0 (u_way1/near_key_valid FF)' $(checks_dir)/tests/port_budgets.log
	if $(PYTHON_EXE) scripts/port_budget_table.py --budget func=$< --measured func:FF=tests/cases/budgets_early_key.tsv \
	  --wires tests/cases/way_pin_wires_missing.tsv --table $(checks_dir)/tests/port_budgets_missing.rst \
	  > $(checks_dir)/tests/port_budgets_missing.log 2>&1; then \
	  echo "port_budget_table passed an output with no wire to its pin"; exit 1; \
	fi
	grep -q 'port_budget_table: no wire of output far_key_valid in tests/cases/way_pin_wires_missing.tsv' $(checks_dir)/tests/port_budgets_missing.log

# crossings of the top with the ways as timing views, against flat timing,
# which shows how closely the way's views stand for its netlist
view_corners := ss tt ff
view_crossings := $(foreach corner,$(view_corners),$(flat_dir)/view_crossings_func_$(corner).txt)

$(view_crossings): $(flat_dir)/view_crossings_func_%.txt: scripts/view_crossings.tcl scripts/crossings.tcl \
  $(release_top)/6_final.odb $(release_top)/final.spef $(way_views)
	$(call layout,$(release_top_env) REPORTS_DIR=$(flat_dir) MODE=func CORNER=$*,scripts/view_crossings.tcl,$(flat_dir)/view_crossings_func_$*.log) > /dev/null

.PHONY: view-crossings
view-crossings: scripts/compare_crossings.py $(view_crossings) flat-timing
	$(PYTHON_EXE) scripts/compare_crossings.py --flat $(foreach corner,$(view_corners),$(flat_dir)/func_$(corner).txt) \
	  --views $(view_crossings) --table $(flat_dir)/view_crossings.rst | tee $(flat_dir)/view_crossings.txt
