SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
.DEFAULT_GOAL := all

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_CORES ?= 8
export TMPDIR := /tmp
PYTHON_EXE ?= python3

# clock grade: 1000 builds the 1.0 GHz way and top from rtl/, and the ECO's
# top on it; 1100 builds the 1,100 MHz grade from the patched copy of the
# sources (build/eco/src), into folders of its own. The constraints and the layout scripts read the grade's
# values by name from constraints/mfib_grade.tcl, through MFIB_GRADE.
GRADE ?= 1000
ifeq ($(GRADE),1000)
grade :=
synth_dir := build/synth
else ifeq ($(GRADE),1100)
grade := _1100
synth_dir := build/synth_1100
else
$(error GRADE is 1000 or 1100, not $(GRADE))
endif
export MFIB_GRADE := $(GRADE)

WAY_NETLIST ?= $(synth_dir)/mfib_way/synth.v
TOP_NETLIST ?= $(synth_dir)/mfib/synth.v
WAY_SDC ?= constraints/mfib_way_func.sdc constraints/mfib_way_io.sdc
WAY_VIEW_SDC ?= constraints/mfib_way_func.sdc
TOP_SDC ?= constraints/mfib_func.sdc constraints/mfib_io.sdc
SENSOR_LEF ?= views/tvsense.lef
SENSOR_LIB ?= views/tvsense_ss.lib

way := build/mfib_way$(grade)
top := build/mfib$(grade)
eco_top := build/mfib_eco1

# Since release 1.2 the checks and the hand-off package take the ECO's top
# at 1.0 GHz; the grade's take its own top.
ifeq ($(GRADE),1000)
release_top := $(eco_top)
else
release_top := $(top)
endif
corners := ss tt ff
way_views := $(way)/views/mfib_way.lef $(foreach corner,$(corners),$(way)/views/mfib_way_$(corner).lib)

.PHONY: all place way-place top-place way-views FORCE
.PHONY: way-cts way-route way-eco way-final way-picture
.PHONY: top-cts top-route top-final top-picture
.PHONY: check-floorplan check-way-floorplan check-top-floorplan test-check-floorplan

all: place check-floorplan

place: way-place way-views top-place
way-place: $(way)/3_place.odb
way-cts: $(way)/4_cts.odb
way-route: $(way)/5_route.odb
way-eco: $(way)/5_eco.odb
way-final: $(way)/final.gds
way-picture: $(way)/layout.png
top-place: $(top)/3_place.odb
top-cts: $(top)/4_cts.odb
top-route: $(top)/5_route.odb
top-final: $(top)/final.gds
top-picture: $(top)/layout.png
way-views: $(way_views)

# stage sums
# Each stage keeps a sum of its inputs, the router's version and the kit's
# path beside its output. The sum file is rewritten only when the sum
# changes, so a stage is redone when an input changes in content, and not
# when it is merely touched or rebuilt the same.
%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(PNR) -version; echo '$(PLATFORM_DIR) $(NUM_CORES) $(PNR_CTS_ARGS) $(PNR_REPAIR_DESIGN_ARGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

way_env = RESULTS_DIR=$(way) REPORTS_DIR=$(way)/reports \
  SYNTH_NETLIST_FILES=$(WAY_NETLIST) SDC_FILE="$(WAY_SDC)" \
  CTS_ARGS="$(PNR_CTS_ARGS)" REPAIR_DESIGN_ARGS="$(PNR_REPAIR_DESIGN_ARGS)"
top_env = RESULTS_DIR=$(top) REPORTS_DIR=$(top)/reports \
  SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE="$(TOP_SDC)" \
  ADDITIONAL_LEFS="$(way)/views/mfib_way.lef $(SENSOR_LEF)" \
  ADDITIONAL_LIBS="$(way)/views/mfib_way_ss.lib $(SENSOR_LIB)" \
  CTS_ARGS="$(PNR_CTS_ARGS)" REPAIR_DESIGN_ARGS="$(PNR_REPAIR_DESIGN_ARGS)"

release_top_env = $(top_env) RESULTS_DIR=$(release_top) REPORTS_DIR=$(release_top)/reports

# $(call layout,ENVIRONMENT,SCRIPT,LOG)
layout = mkdir -p $(dir $(3)) && env $(1) $(PNR) $(PNR_FLAGS) $(2) 2>&1 | tee $(3)

# way partition
way_common := flow/common.tcl flow/mfib_way/setup.tcl constraints/mfib_grade.tcl $(WAY_SDC)

$(way)/1_floorplan.sum: $(way_common) flow/scan_swap.tcl flow/mfib_way/floorplan.tcl $(WAY_NETLIST)
$(way)/1_floorplan.odb: $(way)/1_floorplan.sum
	$(call layout,$(way_env),flow/mfib_way/floorplan.tcl,$(way)/logs/1_floorplan.log)

$(way)/2_pdn.sum: $(way_common) flow/mfib_way/pdn.tcl $(way)/1_floorplan.odb
$(way)/2_pdn.odb: $(way)/2_pdn.sum
	$(call layout,$(way_env),flow/mfib_way/pdn.tcl,$(way)/logs/2_pdn.log)

$(way)/3_place.sum: $(way_common) flow/checks.tcl flow/scan_stitch.tcl flow/place_report.tcl flow/spares.tcl flow/mfib_way/place.tcl \
  $(way)/2_pdn.odb
$(way)/3_place.odb: $(way)/3_place.sum
	$(call layout,$(way_env),flow/mfib_way/place.tcl,$(way)/logs/3_place.log)

$(way)/4_cts.sum: $(way_common) flow/mfib_way/cts.tcl constraints/mfib_way_hold_repair.sdc $(way)/3_place.odb
$(way)/4_cts.odb: $(way)/4_cts.sum
	$(call layout,$(way_env),flow/mfib_way/cts.tcl,$(way)/logs/4_cts.log)

$(way)/5_route.sum: $(way_common) flow/eco.tcl flow/mfib_way/route.tcl constraints/mfib_way_hold_repair.sdc $(way)/4_cts.odb
$(way)/5_route.odb: $(way)/5_route.sum
	$(call layout,$(way_env),flow/mfib_way/route.tcl,$(way)/logs/5_route.log)

# engineering change on the routed way: slew misses of the extracted wires
$(way)/5_eco.sum: $(way_common) flow/eco.tcl flow/mfib_way/eco.tcl $(way)/5_route.odb
$(way)/5_eco.odb: $(way)/5_eco.sum
	$(call layout,$(way_env),flow/mfib_way/eco.tcl,$(way)/logs/5_eco.log)

$(way)/6_final.sum: $(way_common) flow/mfib_way/final.tcl $(way)/5_eco.odb
$(way)/6_final.odb $(way)/final.def $(way)/final.v $(way)/final.spef &: $(way)/6_final.sum
	$(call layout,$(way_env),flow/mfib_way/final.tcl,$(way)/logs/6_final.log)

# The kit's SRAMs have no layout, so they stay empty cells in the GDS.
way_gds_cells := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
way_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(way)/final.gds: scripts/stream_gds.py $(way)/final.def
	$(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(way)/final.def $@ \
	  --lef $(way_lefs) --gds $(way_gds_cells) --empty '^fakeram' 2>&1 | tee $(way)/logs/stream_gds.log

$(way)/layout.png: scripts/layout_picture.tcl $(way)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(way)/final.def IMAGE_FILE=$@ \
	  MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef openroad -no_init -no_splash -exit \
	  scripts/layout_picture.tcl 2>&1 | tee $(way)/logs/layout_picture.log

# views of the routed way for the top, each corner in a session of its own
$(way)/views/mfib_way.sum: $(way_common) flow/mfib_way/abstract.tcl $(way)/6_final.odb
$(way)/views/mfib_way.lef: $(way)/views/mfib_way.sum
	$(call layout,$(way_env),flow/mfib_way/abstract.tcl,$(way)/logs/abstract.log)

$(foreach corner,$(corners),$(way)/views/mfib_way_$(corner).sum): $(way_common) \
  flow/mfib_way/timing_model.tcl $(way)/6_final.odb $(way)/final.spef
$(way)/views/mfib_way_%.lib: $(way)/views/mfib_way_%.sum
	$(call layout,$(way_env) SDC_FILE="$(WAY_VIEW_SDC)" CORNER=$*,flow/mfib_way/timing_model.tcl,$(way)/logs/timing_model_$*.log)

# views of the placed way, for an early check of the top before the way is
# routed
placed_views_dir := $(way)/placed_views
placed_views := $(placed_views_dir)/mfib_way.lef $(foreach corner,$(corners),$(placed_views_dir)/mfib_way_$(corner).lib)

$(placed_views_dir)/mfib_way.lef: $(way)/3_place.odb flow/mfib_way/abstract.tcl
	$(call layout,$(way_env) VIEW_STAGE=3_place VIEW_DIR=$(placed_views_dir),flow/mfib_way/abstract.tcl,$(way)/logs/placed_abstract.log)

$(placed_views_dir)/mfib_way_%.lib: $(way)/3_place.odb flow/mfib_way/timing_model.tcl
	$(call layout,$(way_env) SDC_FILE="$(WAY_VIEW_SDC)" CORNER=$* VIEW_STAGE=3_place VIEW_DIR=$(placed_views_dir),flow/mfib_way/timing_model.tcl,$(way)/logs/placed_timing_model_$*.log)

# top
top_common := flow/common.tcl flow/mfib/setup.tcl constraints/mfib_grade.tcl $(TOP_SDC) $(way_views) $(SENSOR_LEF) $(SENSOR_LIB)

$(top)/1_floorplan.sum: $(top_common) flow/scan_swap.tcl flow/mfib/floorplan.tcl $(TOP_NETLIST)
$(top)/1_floorplan.odb: $(top)/1_floorplan.sum
	$(call layout,$(top_env),flow/mfib/floorplan.tcl,$(top)/logs/1_floorplan.log)

$(top)/2_pdn.sum: $(top_common) flow/mfib/pdn.tcl $(top)/1_floorplan.odb
$(top)/2_pdn.odb $(top)/power_sources.txt &: $(top)/2_pdn.sum
	$(call layout,$(top_env),flow/mfib/pdn.tcl,$(top)/logs/2_pdn.log)

$(top)/3_place.sum: $(top_common) flow/checks.tcl flow/scan_stitch.tcl flow/place_report.tcl flow/spares.tcl flow/mfib/place.tcl \
  $(top)/2_pdn.odb
$(top)/3_place.odb: $(top)/3_place.sum
	$(call layout,$(top_env),flow/mfib/place.tcl,$(top)/logs/3_place.log)

# From the clock tree on, setup and hold are repaired at the slow and the
# fast corner, so the fast views of the way and the sensor come in too.
top_late := $(top_common) $(SENSOR_LIB:_ss.lib=_ff.lib)

$(top)/4_cts.sum: $(top_late) flow/mfib/cts.tcl $(top)/3_place.odb
$(top)/4_cts.odb: $(top)/4_cts.sum
	$(call layout,$(top_env),flow/mfib/cts.tcl,$(top)/logs/4_cts.log)

$(top)/5_route.sum: $(top_late) flow/mfib/route.tcl $(top)/4_cts.odb
$(top)/5_route.odb: $(top)/5_route.sum
	$(call layout,$(top_env),flow/mfib/route.tcl,$(top)/logs/5_route.log)

$(top)/6_final.sum: $(top_late) flow/mfib/final.tcl $(top)/5_route.odb $(top)/power_sources.txt
$(top)/6_final.odb $(top)/final.def $(top)/final.v $(top)/final.spef &: $(top)/6_final.sum
	$(call layout,$(top_env),flow/mfib/final.tcl,$(top)/logs/6_final.log)

# hand-off views of the routed top, each corner in a session of its own
TOP_VIEW_SDC ?= constraints/mfib_func.sdc
top_views := $(top)/views/mfib.lef $(foreach corner,$(corners),$(top)/views/mfib_$(corner).lib)
.PHONY: top-views
top-views: $(top_views)

$(top)/views/mfib.sum: $(top_late) flow/mfib/abstract.tcl $(top)/6_final.odb
$(top)/views/mfib.lef: $(top)/views/mfib.sum
	$(call layout,$(top_env),flow/mfib/abstract.tcl,$(top)/logs/abstract.log)

$(foreach corner,$(corners),$(top)/views/mfib_$(corner).sum): $(top_late) \
  $(SENSOR_LIB:_ss.lib=_tt.lib) flow/mfib/timing_model.tcl $(top)/6_final.odb $(top)/final.spef
$(top)/views/mfib_%.lib: $(top)/views/mfib_%.sum
	$(call layout,$(top_env) SDC_FILE="$(TOP_VIEW_SDC)" CORNER=$*,flow/mfib/timing_model.tcl,$(top)/logs/timing_model_$*.log)

# The way's own GDS is merged in, so the way is streamed first. The sensor
# and the kit's SRAMs have no layout, so they stay empty cells.
top_macro_lefs := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(way)/views/mfib_way.lef $(SENSOR_LEF)
top_lefs := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(top_macro_lefs)
top_way_gds := $(way)/final.gds
top_empty := ^(fakeram|tvsense)

# The reader takes LEF paths from the DEF's folder, so they are given whole.
$(top)/final.gds: scripts/stream_gds.py $(top)/final.def $(top_way_gds)
	$(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(top)/final.def $@ \
	  --lef $(abspath $(top_lefs)) --gds $(way_gds_cells) $(top_way_gds) --empty '$(top_empty)' 2>&1 | tee $(top)/logs/stream_gds.log

$(top)/layout.png: scripts/layout_picture.tcl $(top)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(top)/final.def IMAGE_FILE=$@ \
	  MACRO_LEFS="$(top_macro_lefs)" openroad -no_init -no_splash -exit \
	  scripts/layout_picture.tcl 2>&1 | tee $(top)/logs/layout_picture.log

# floorplan and scan targets
check-floorplan: check-way-floorplan check-top-floorplan

check-way-floorplan: $(way)/3_place.odb
	$(call layout,$(way_env) LEVEL=mfib_way DEF_FILE=$(way)/3_place.def,scripts/check_floorplan.tcl,$(way)/logs/check_floorplan.log)

check-top-floorplan: $(top)/3_place.odb
	$(call layout,$(top_env) LEVEL=mfib DEF_FILE=$(top)/3_place.def,scripts/check_floorplan.tcl,$(top)/logs/check_floorplan.log)

# the check must refuse a way with known faults, and say which
bad_floorplan_log := $(way)/logs/check_floorplan_bad.log
test-check-floorplan:
	if $(call layout,$(way_env) LEVEL=mfib_way DEF_FILE=tests/cases/mfib_way_bad_floorplan.def,scripts/check_floorplan.tcl,$(bad_floorplan_log)); then \
	  echo "check_floorplan passed a floorplan with known faults"; exit 1; \
	fi
	grep -q 'mfib_way misses [0-9]* targets' $(bad_floorplan_log)

# early sign-off of the constraints and taps on the placed layouts, the top
# with the timing views of the placed way
.PHONY: early early-way early-top

early: early-way early-top

early-way: $(way)/3_place.odb
	signoff run signoff/mfib_way$(grade).toml --early $(way)/3_place.def --out build/signoff/mfib_way$(grade).early

early-top: $(top)/3_place.odb $(way_views)
	signoff run signoff/mfib$(grade).toml --early $(top)/3_place.def --out build/signoff/mfib$(grade).early \
	  -D way_views=$(way)/views

# the top's synthesized netlist against the views of the placed way, which
# needs no routed way
.PHONY: early-top-netlist
early-top-netlist: $(TOP_NETLIST) $(placed_views)
	signoff run signoff/mfib$(grade).toml --early $(TOP_NETLIST) --out build/signoff/mfib$(grade).early \
	  -D way_views=$(placed_views_dir)

# testbench, scan and simulation checks
include tb/bench.mk
include tests/tests.mk

# own checks of the routed levels: targets, sensor, flat timing, clocks
include scripts/checks.mk

# the README's picture, committed with the run that drew it
README_DEF ?= $(top)/3_place.def
.PHONY: readme-picture
readme-picture:
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.7 PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(README_DEF) \
	  IMAGE_FILE=doc/images/mfib$(grade)_layout.png MACRO_LEFS="$(top_macro_lefs)" openroad -no_init -no_splash -exit \
	  scripts/layout_picture.tcl 2>&1 | tail -1

# the way's picture beside it in the integration notes
WAY_PICTURE_DEF ?= $(way)/final.def
.PHONY: way-readme-picture
way-readme-picture:
	QT_QPA_PLATFORM=offscreen RESOLUTION=0.4 PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(WAY_PICTURE_DEF) \
	  IMAGE_FILE=doc/images/mfib_way$(grade)_layout.png MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tail -1

# sign-off of every level from the sources: at 1.0 GHz the way first, then
# the top of release 1.1 and the ECO's top, then the project's own checks on
# the ECO's top; for the 1,100 MHz grade its way and top and the checks on
# them. The two share only the ECO's patched sources, which are made first;
# then they build side by side, each on NUM_CORES threads, with their logs
# in build/logs. The sign-off runs take turns through a lock, since each
# --record rewrites runs/signoff.csv. A failure of either stops it and is the
# next work.
.PHONY: signoff signoff-1000 signoff-grade signoff-way signoff-top signoff-eco
SIGNOFF_LOCK := flock $(CURDIR)/build/signoff.lock
ifeq ($(GRADE),1000)
signoff: eco-source
	mkdir -p build/logs
	$(MAKE) --no-print-directory signoff-1000 > build/logs/signoff_1000.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory GRADE=1100 signoff-grade > build/logs/signoff_1100.log 2>&1 & second=$$!; \
	status=0; \
	wait $$first || { status=1; echo "signoff: the 1.0 GHz part failed"; tail -n 40 build/logs/signoff_1000.log; }; \
	wait $$second || { status=1; echo "signoff: the grade failed"; tail -n 40 build/logs/signoff_1100.log; }; \
	grep -h "^SIGNOFF" build/logs/signoff_1000.log build/logs/signoff_1100.log; \
	exit $$status

signoff-1000: signoff-way signoff-top signoff-eco scan-sim xprop-sim scan-eco-sim xprop-eco-sim checks
else
signoff: signoff-grade
endif

signoff-grade: signoff-way signoff-top scan-sim xprop-sim checks

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-way: $(way)/final.gds $(way_views)
	mkdir -p build && $(SIGNOFF_LOCK) signoff run signoff/mfib_way$(grade).toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff-top: signoff-way $(top)/final.gds
	mkdir -p build && $(SIGNOFF_LOCK) signoff run signoff/mfib$(grade).toml -j $(NUM_CORES) -D way_views=$(way)/views $(SIGNOFF_FLAGS)

signoff-eco: signoff-way $(eco_top)/final.gds build/eco/synth/mfib/synth.v
	mkdir -p build && $(SIGNOFF_LOCK) signoff run signoff/mfib_eco1.toml -j $(NUM_CORES) -D way_views=$(way)/views $(SIGNOFF_FLAGS)

# hand-off package of the partition and the top
include scripts/handoff.mk

# release 1.2: functional ECO of the reverse-path check on the routed top
# The patches in eco/ change a copy of the sources in the build folder, and
# the ECO's synthesis reads that copy. A patch that no longer applies
# exactly, with no offset of context, stops make.
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SRC ?= build/eco/src
eco_copied := rtl tb model views constraints

$(ECO_SRC)/applied.txt: $(ECO_PATCHES) $(foreach dir,$(eco_copied),$(wildcard $(dir)/*))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(eco_copied) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F 0 --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done | tee $@.log
	mv $@.log $@

.PHONY: eco-source test-eco-source
eco-source: $(ECO_SRC)/applied.txt

# a patch whose context the sources no longer hold must stop the copy
test-eco-source:
	mkdir -p build/eco
	if $(MAKE) --no-print-directory eco-source ECO_SRC=build/eco/stale ECO_PATCHES=tests/cases/stale_rpf_check.patch \
	  > build/eco/stale.log 2>&1; then \
	  echo "eco-source applied a patch whose context has changed"; exit 1; \
	fi
	grep -q "Hunk #[0-9]* FAILED" build/eco/stale.log
	test ! -e build/eco/stale/applied.txt

# the ECO on the routed top of release 1.1, then the top's final stage on
# its result
eco_env = $(top_env) RESULTS_DIR=$(eco_top) REPORTS_DIR=$(eco_top)/reports ECO_START=$(top)/6_final.odb

.PHONY: eco eco-final test-eco-query test-eco-repair
eco: $(eco_top)/final.gds
eco-final: $(eco_top)/6_final.odb

$(eco_top)/5_route.sum: $(top_late) flow/eco.tcl flow/mfib_eco1/eco.tcl $(top)/6_final.odb
$(eco_top)/5_route.odb: $(eco_top)/5_route.sum
	$(call layout,$(eco_env),flow/mfib_eco1/eco.tcl,$(eco_top)/logs/5_eco.log)

$(eco_top)/power_sources.txt $(eco_top)/scan_chains.txt: $(eco_top)/%: $(top)/%
	mkdir -p $(@D)
	cp $< $@

$(eco_top)/6_final.sum: $(top_late) flow/mfib/final.tcl $(eco_top)/5_route.odb $(eco_top)/power_sources.txt
$(eco_top)/6_final.odb $(eco_top)/final.def $(eco_top)/final.v $(eco_top)/final.spef &: $(eco_top)/6_final.sum
	$(call layout,$(eco_env),flow/mfib/final.tcl,$(eco_top)/logs/6_final.log)

# hand-off views of the ECO's top, each corner in a session of its own
eco_views := $(eco_top)/views/mfib.lef $(foreach corner,$(corners),$(eco_top)/views/mfib_$(corner).lib)
.PHONY: eco-views
eco-views: $(eco_views)

$(eco_top)/views/mfib.sum: $(top_late) flow/mfib/abstract.tcl $(eco_top)/6_final.odb
$(eco_top)/views/mfib.lef: $(eco_top)/views/mfib.sum
	$(call layout,$(eco_env),flow/mfib/abstract.tcl,$(eco_top)/logs/abstract.log)

$(foreach corner,$(corners),$(eco_top)/views/mfib_$(corner).sum): $(top_late) \
  $(SENSOR_LIB:_ss.lib=_tt.lib) flow/mfib/timing_model.tcl $(eco_top)/6_final.odb $(eco_top)/final.spef
$(eco_top)/views/mfib_%.lib: $(eco_top)/views/mfib_%.sum
	$(call layout,$(eco_env) SDC_FILE="$(TOP_VIEW_SDC)" CORNER=$*,flow/mfib/timing_model.tcl,$(eco_top)/logs/timing_model_$*.log)

$(eco_top)/final.gds: scripts/stream_gds.py $(eco_top)/final.def $(top_way_gds)
	$(PYTHON_EXE) scripts/stream_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(eco_top)/final.def $@ \
	  --lef $(abspath $(top_lefs)) --gds $(way_gds_cells) $(top_way_gds) --empty '$(top_empty)' 2>&1 | tee $(eco_top)/logs/stream_gds.log

# the ECO must stop when a register that it looks for is not found
eco_test_dir := build/eco/tests
test-eco-query: $(top)/6_final.odb
	mkdir -p $(eco_test_dir)
	ECO_START=$(top)/6_final.odb RENAMED_DB=$(eco_test_dir)/renamed.odb $(PNR) $(PNR_FLAGS) tests/eco_renamed.tcl \
	  > $(eco_test_dir)/renamed.log 2>&1
	if $(call layout,$(eco_env) RESULTS_DIR=$(eco_test_dir)/renamed REPORTS_DIR=$(eco_test_dir)/renamed \
	  ECO_START=$(eco_test_dir)/renamed.odb,flow/mfib_eco1/eco.tcl,$(eco_test_dir)/eco_renamed.log); then \
	  echo "the ECO ran on a top whose priority reverse-path register has another name"; exit 1; \
	fi
	grep -q 'eco: 0 registers match u_result.priority_rpf\*, not one' $(eco_test_dir)/eco_renamed.log
	test ! -e $(eco_test_dir)/renamed/5_route.odb

# the cones of the changed registers in the synthesis of release 1.1 and in
# that of the patched copy
eco_registers := u_tag_shift.g_stage[2].g_check.rpf_match* u_result.priority_rpf* u_result.priority_bitmap*
.PHONY: eco-difference
eco-difference: scripts/logic_difference.py build/synth/mfib/synth.v build/eco/synth/mfib/synth.v
	$(PYTHON_EXE) scripts/logic_difference.py build/synth/mfib/synth.v build/eco/synth/mfib/synth.v \
	  $(foreach register,$(eco_registers),--register '$(register)') | tee build/eco/logic_difference.txt

# the ECO must repair a hold miss on its own paths and place and route the
# cells that the repair adds
test-eco-repair: $(top)/6_final.odb
	mkdir -p $(eco_test_dir)/repair
	$(call layout,$(eco_env) RESULTS_DIR=$(eco_test_dir)/repair REPORTS_DIR=$(eco_test_dir)/repair \
	  SDC_FILE="$(TOP_SDC) tests/cases/eco_hold_miss.sdc",flow/mfib_eco1/eco.tcl,$(eco_test_dir)/eco_repair.log)
	grep -q '^eco: hold misses after the ECO' $(eco_test_dir)/eco_repair.log
	grep -Eq '^repair: [1-9][0-9]* cells added for hold in [1-4] rounds, none resized' $(eco_test_dir)/repair/eco_cells.txt
