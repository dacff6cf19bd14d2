# equivalence checks

equiv_kit := $(FLOW_HOME)/platforms/asap7/lib/NLDM
equiv_cells := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(equiv_kit)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
equiv_sources := rtl/mfib_pkg.sv $(filter-out rtl/mfib_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# levels
equiv_mfib_way_macros := $(equiv_kit)/fakeram_256x128.lib
equiv_mfib_way_clocks := clk
equiv_mfib_way_control_rule := on
equiv_mfib_way_reference := --remove-port scan_out

# under its control rule eqcheck gives no answer (exit 2) for a design with
# several clocks, so the top goes without it
equiv_mfib_macros := $(equiv_kit)/fakeram_256x64.lib $(equiv_kit)/fakeram7_64x256.lib $(abspath views/tvsense_ss.lib)
equiv_mfib_clocks := clk pclk sens_clk
equiv_mfib_control_rule := off
equiv_mfib_reference := --blackbox mfib_way

equiv_comma := ,
equiv_quote = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(strip $(1))))

.PHONY: equiv equiv-top test-equiv

# the placed way, with the scan outputs taken off because the chains
# make them differ from the RTL, where they are zero
build/equiv/mfib_way/placed.v: build/mfib_way/3_place.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR) $(PNR_FLAGS) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

build/equiv/mfib_way/in/netlist.v: build/equiv/mfib_way/placed.v scripts/remove_port.py
	mkdir -p $(@D)
	python3 scripts/remove_port.py $< $@ --top mfib_way --port scan_out

# the top as synthesized, with the ways as black boxes
build/equiv/mfib/in/netlist.v: build/synth/mfib/synth.v
	mkdir -p $(@D)
	cp $< $@

# a copy of the placed way with one gate inverted, which must fail
build/equiv/mfib_way/in/broken.v: build/equiv/mfib_way/in/netlist.v scripts/break_gate.py
	python3 scripts/break_gate.py $< $@

build/equiv/%/in/reference.v: $(equiv_sources) tools/equiv.mk
	mkdir -p $(@D)
	TMPDIR=/tmp $(EQUIV_REFERENCE) --top $* $(equiv_$*_reference) --ignore-assertions \
	  $(addprefix --lib ,$(equiv_cells) $(equiv_$*_macros)) \
	  --findings $(@D)/findings.txt -o $@ $(equiv_sources) > $(@D)/reference.log 2>&1

build/equiv/%/in/stages: build/synth/%/synth.v
	rm -rf $@
	mkdir -p $(@D)
	cp -r build/synth/$*/stages $@

# jobs: LEVEL/NAME.yaml checks in/NAME.v
build/equiv/mfib_way/netlist.yaml build/equiv/mfib_way/broken.yaml build/equiv/mfib/netlist.yaml: \
  tools/equiv_job.yaml tools/equiv.mk
	mkdir -p $(@D)
	level=$(notdir $(@D)); name=$(basename $(@F)); \
	sed -e "s|@TOP@|$$level|" -e "s|@NETLIST@|$$name.v|" -e "s|@NAME@|$$name|" \
	  -e "s|@LIBERTY@|$(call equiv_quote,$(equiv_cells) $(equiv_$(notdir $(@D))_macros))|" \
	  -e "s|@CLOCKS@|$(call equiv_quote,$(equiv_$(notdir $(@D))_clocks))|" \
	  -e "s|@CONTROL_RULE@|$(equiv_$(notdir $(@D))_control_rule)|" $< > $@

# eqcheck refuses a path through a symbolic link, and build/ is one
equiv_run = cd $$(readlink -f $(dir $(1))) && TMPDIR=/tmp $(EQUIV) $(EQUIV_FLAGS) $(notdir $(1))

equiv: build/equiv/mfib_way/netlist.yaml build/equiv/mfib_way/in/netlist.v \
  build/equiv/mfib_way/in/reference.v build/equiv/mfib_way/in/stages
	$(call equiv_run,$<)

equiv-top: build/equiv/mfib/netlist.yaml build/equiv/mfib/in/netlist.v \
  build/equiv/mfib/in/reference.v build/equiv/mfib/in/stages
	$(call equiv_run,$<)

test-equiv: build/equiv/mfib_way/broken.yaml build/equiv/mfib_way/in/broken.v \
  build/equiv/mfib_way/in/reference.v build/equiv/mfib_way/in/stages
	status=0; ($(call equiv_run,$<)) > build/equiv/mfib_way/broken.out 2>&1 || status=$$?; \
	tail -n 3 build/equiv/mfib_way/broken.out; \
	if [ $$status -ne 1 ]; then echo "test-equiv: a netlist with an inverted gate gave exit $$status, not 1"; exit 1; fi
