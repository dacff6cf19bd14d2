checks_dir := build/checks$(grade)
flat_dir := build/flat$(grade)
SIGNOFF_TOP_DIR ?= build/signoff/$(notdir $(release_top))

.PHONY: checks check-targets check-way-targets check-top-targets check-sensor flat-timing clock-report
.PHONY: hold-groups hold-way-groups hold-top-groups
.PHONY: test-checks test-check-targets test-check-sensor test-flat-timing test-clock-report test-hold-groups

# the levels that carry spare cells at each grade (constraints/mfib_grade.tcl:
# top_spares and way_spare_sites)
spare_levels_1000 :=
spare_levels_1100 := mfib
spare_levels := $(spare_levels_$(GRADE))

checks: check-targets check-sensor flat-timing clock-report handoff-check hold-groups port-budgets $(if $(spare_levels),spare-reach)
test-checks: test-check-targets test-check-sensor test-flat-timing test-clock-report test-handoff-check test-hold-groups test-port-budgets \
  $(if $(spare_levels),test-spare-reach)

# utilization, outline, channels and SLVT share of the final layouts
way_cells := $(checks_dir)/mfib_way/cells.txt

check-targets: check-way-targets check-top-targets

check-way-targets: $(way)/6_final.odb
	$(call layout,$(way_env) LEVEL=mfib_way REPORTS_DIR=$(checks_dir)/mfib_way,scripts/check_targets.tcl,$(checks_dir)/mfib_way/check_targets.log)

check-top-targets: $(release_top)/6_final.odb check-way-targets
	$(call layout,$(release_top_env) LEVEL=mfib REPORTS_DIR=$(checks_dir)/mfib WAY_CELLS=$(way_cells),scripts/check_targets.tcl,$(checks_dir)/mfib/check_targets.log)

# keep-out, supply and interface of the sensor at the routed top, with the
# drop taken from the last sign-off run of the top
check-sensor: $(release_top)/6_final.odb $(release_top)/final.spef
	$(call layout,$(release_top_env) REPORTS_DIR=$(checks_dir)/mfib SIGNOFF_DIR=$(SIGNOFF_TOP_DIR),scripts/check_sensor.tcl,$(checks_dir)/mfib/check_sensor.log)

# flat timing over both levels, one session for each mode and corner
flat_sessions := func-ss func-tt func-ff shift-ss shift-tt shift-ff
flat_inputs := $(release_top)/final.v $(release_top)/final.spef $(way)/final.v $(way)/final.spef
flat_env = TOP_RESULTS=$(release_top) WAY_RESULTS=$(way) RESULTS_DIR=$(flat_dir)
session_env = MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(word 2,$(subst -, ,$(1)))

.PHONY: $(addprefix flat-timing-,$(flat_sessions))
flat-timing: $(addprefix flat-timing-,$(flat_sessions))
	cat $(foreach session,$(flat_sessions),$(flat_dir)/$(subst -,_,$(session)).txt) > $(flat_dir)/report.txt

$(addprefix flat-timing-,$(flat_sessions)): flat-timing-%: $(flat_inputs)
	$(call layout,$(flat_env) REPORTS_DIR=$(flat_dir) $(call session_env,$*),scripts/flat_timing.tcl,$(flat_dir)/$*.log)

# clock arrival at the partition boundaries and the top's ports, flat
.PHONY: clock-report-ss clock-report-ff
clock-report: clock-report-ss clock-report-ff

clock-report-ss clock-report-ff: clock-report-%: $(flat_inputs)
	$(call layout,$(flat_env) REPORTS_DIR=$(checks_dir)/mfib $(call session_env,func-$*),scripts/clock_report.tcl,$(checks_dir)/mfib/clock_report_$*.log)

# hold cells of the final layouts by endpoint group, split at the tree stage
hold-groups: hold-way-groups hold-top-groups

hold-way-groups: $(way)/6_final.odb
	$(call layout,$(way_env) LEVEL=mfib_way LAYOUT=$(way)/6_final.odb TREE_DEF=$(way)/4_cts.def \
	  REPORT_FILE=$(checks_dir)/mfib_way/hold_groups.txt,scripts/hold_groups.tcl,$(checks_dir)/mfib_way/hold_groups.log)

hold-top-groups: $(release_top)/6_final.odb
	$(call layout,$(release_top_env) LEVEL=mfib LAYOUT=$(release_top)/6_final.odb TREE_DEF=$(top)/4_cts.def \
	  REPORT_FILE=$(checks_dir)/mfib/hold_groups.txt,scripts/hold_groups.tcl,$(checks_dir)/mfib/hold_groups.log)

# known faults
# Each check must fail once on a planted fault and name what it missed.
test_dir := $(checks_dir)/tests

test-check-targets:
	if $(call layout,$(release_top_env) LEVEL=mfib REPORTS_DIR=$(test_dir) WAY_CELLS=tests/cases/mfib_way_slvt_cells.txt,scripts/check_targets.tcl,$(test_dir)/check_targets.log); then \
	  echo "check_targets passed a way that is nine tenths SLVT"; exit 1; \
	fi
	grep -q 'MISS engine SLVT share' $(test_dir)/check_targets.log

test-check-sensor:
	if $(call layout,$(release_top_env) REPORTS_DIR=$(test_dir) SIGNOFF_DIR=tests/cases/sensor_drop,scripts/check_sensor.tcl,$(test_dir)/check_sensor.log); then \
	  echo "check_sensor passed a 1.4% drop on VDD_SENS"; exit 1; \
	fi
	grep -q 'MISS VDD_SENS static drop (1.4' $(test_dir)/check_sensor.log

test-flat-timing:
	if $(call layout,$(flat_env) REPORTS_DIR=$(test_dir) EXTRA_SDC=tests/cases/slow_way1.sdc $(call session_env,func-ss),scripts/flat_timing.tcl,$(test_dir)/flat_timing.log); then \
	  echo "flat_timing passed with u_way1 twice as slow"; exit 1; \
	fi
	grep -q 'flat_timing: MISS worst setup func SS -[0-9.]* ns from u_way1/' $(test_dir)/flat_timing.log

test-clock-report:
	if $(call layout,$(flat_env) REPORTS_DIR=$(test_dir) EXTRA_SDC=tests/cases/slow_way1.sdc $(call session_env,func-ss),scripts/clock_report.tcl,$(test_dir)/clock_report.log); then \
	  echo "clock_report passed with the clock of u_way1 twice as slow"; exit 1; \
	fi
	grep -q 'MISS SS spine to u_way1 key' $(test_dir)/clock_report.log
	if $(call layout,$(flat_env) REPORTS_DIR=$(test_dir) EXTRA_SDC=tests/cases/late_way1_clock.sdc $(call session_env,func-ss),scripts/clock_report.tcl,$(test_dir)/clock_report_bound.log); then \
	  echo "clock_report passed with the clock of u_way1 20% late"; exit 1; \
	fi
	grep -Eq 'MISS SS u_way0 to u_way1 result: .* worst offset \+3[0-9.]+, bound 30$$' $(test_dir)/clock_report_bound.log

hold_case := tests/cases/mfib_way_loose_hold_cell.def

test-hold-groups:
	if $(call layout,$(way_env) LEVEL=mfib_way LAYOUT=$(hold_case) TREE_DEF=$(hold_case) \
	  REPORT_FILE=$(test_dir)/hold_groups.txt,scripts/hold_groups.tcl,$(test_dir)/hold_groups.log); then \
	  echo "hold_groups passed a hold cell that feeds nothing"; exit 1; \
	fi
	grep -q 'hold_groups: hold2 feeds no endpoint' $(test_dir)/hold_groups.log
	if $(call layout,$(way_env) LEVEL=mfib_way LAYOUT=$(hold_case) TREE_DEF=$(test_dir)/no_such_stage.def \
	  REPORT_FILE=$(test_dir)/hold_groups.txt,scripts/hold_groups.tcl,$(test_dir)/hold_groups_missing.log); then \
	  echo "hold_groups passed without the tree stage's DEF"; exit 1; \
	fi
	grep -q 'hold_groups: missing $(test_dir)/no_such_stage.def' $(test_dir)/hold_groups_missing.log

# slack at the registers that the ECO changes, on a routed top, one session
# a corner: ECO_CONES_TOP=build/mfib measures release 1.1 before the ECO
ECO_CONES_TOP ?= build/mfib_eco1
.PHONY: eco-cones eco-cones-ss eco-cones-ff
eco-cones: eco-cones-ss eco-cones-ff

eco-cones-ss eco-cones-ff: eco-cones-%: $(ECO_CONES_TOP)/6_final.odb $(ECO_CONES_TOP)/final.spef
	$(call layout,$(release_top_env) RESULTS_DIR=$(ECO_CONES_TOP) REPORTS_DIR=$(checks_dir)/$(notdir $(ECO_CONES_TOP)) \
	  CORNER=$(call upper,$*),scripts/eco_cones.tcl,$(checks_dir)/$(notdir $(ECO_CONES_TOP))/eco_cones_$*.log)

# reach of the spare cells on the routed levels, with the setup slack at SS
# of the registers near each group
.PHONY: spare-reach test-spare-reach $(addprefix spare-reach-,$(spare_levels))
spare-reach: $(addprefix spare-reach-,$(spare_levels))

spare-reach-mfib_way: $(way)/6_final.odb $(way)/final.spef
	$(call layout,$(way_env) LEVEL=mfib_way REPORTS_DIR=$(checks_dir)/mfib_way CORNER=SS,scripts/spare_reach.tcl,$(checks_dir)/mfib_way/spare_reach.log)

spare-reach-mfib: $(release_top)/6_final.odb $(release_top)/final.spef
	$(call layout,$(release_top_env) LEVEL=mfib REPORTS_DIR=$(checks_dir)/mfib CORNER=SS,scripts/spare_reach.tcl,$(checks_dir)/mfib/spare_reach.log)

# the check must miss with the group nearest the priority stage taken out
test-spare-reach: $(release_top)/6_final.odb $(release_top)/final.spef
	if $(call layout,$(release_top_env) LEVEL=mfib REPORTS_DIR=$(test_dir) CORNER=SS SPARE_DROP=spare_g01,scripts/spare_reach.tcl,$(test_dir)/spare_reach.log); then \
	  echo "spare_reach passed with group spare_g01 taken out"; exit 1; \
	fi
	grep -q 'spare_reach: MISS near reach' $(test_dir)/spare_reach.log
