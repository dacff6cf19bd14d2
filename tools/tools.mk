# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl

# place and route, with OpenROAD's command line and Tcl
PNR := laypnr
PNR_EXE := $(shell command -v $(PNR))
PNR_FLAGS := -no_init -no_splash -threads 8 -exit

# the router's own options, which the layout scripts take from the environment:
# a skew bound and buffers only for the clock tree, and repair that leaves
# ports held by case analysis alone
PNR_CTS_ARGS := -max_skew 25 -no_inverters
PNR_REPAIR_DESIGN_ARGS := -case_ports

# simulation, four-state, and two-state through Verilator
SIM := poppy sim
SIM_FLAGS := --threads 4
VERILATE := poppy verilate

# $(call netlist_sim,TOP,FILE_LIST,PLUSARGS) runs a gate netlist from X,
# with the cells' timing checks and path delays left out
netlist_sim = $(SIM) $(SIM_FLAGS) -nospecify --timescale 1ns/1ps --top $(1) -f $(2) $(3)

# $(call bench_sim,TOP) is the command that runs the RTL testbench, to which
# the file list and plusargs are added
bench_sim = $(SIM) $(SIM_FLAGS) --timescale 1ns/1ps --top $(1)

# $(call random_start,MODULE,SEED) starts every flip-flop of MODULE and the
# modules below it from a two-state value drawn from SEED
random_start = --two-state=random:$(2) --two-state-module $(1)

# every tool that the flow calls must be on the path
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck signoff openroad klayout verilator; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# equivalence, from a job file
EQUIV := eqcheck
EQUIV_FLAGS := --config
EQUIV_REFERENCE := gatesyn ref

# make build/synth/LEVEL/synth.v synthesizes mfib_way or mfib (ways as black boxes) at SS
build/synth/%/synth.v: $(SYNTH_SCRIPT) constraints/%_io.sdc constraints/%_func.sdc $(wildcard rtl/*.sv) views/tvsense_ss.lib views/tvsense.lef
	rm -rf $(@D)
	mkdir -p $(@D)
	MFIB_GRADE=1000 TMPDIR=/tmp $(SYNTH) --run-record $(@D)/run.json $(SYNTH_SCRIPT) $* $(@D) > $(@D)/synth.log 2>&1

# make build/eco/synth/LEVEL/synth.v synthesizes the ECO's patched copy of the
# sources with the same script and settings, run from the copy's root
build/eco/synth/%/synth.v: $(SYNTH_SCRIPT) build/eco/src/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cd build/eco/src && MFIB_GRADE=1000 TMPDIR=/tmp $(SYNTH) --run-record $(CURDIR)/$(@D)/run.json $(CURDIR)/$(SYNTH_SCRIPT) $* \
	  $(CURDIR)/$(@D) > $(CURDIR)/$(@D)/synth.log 2>&1

# make build/synth_1100/LEVEL/synth.v synthesizes the same copy, the sources
# of release 1.2, for the 1,100 MHz grade: the constraints read its 909 ps
# clock
build/synth_1100/%/synth.v: $(SYNTH_SCRIPT) build/eco/src/applied.txt
	rm -rf $(@D)
	mkdir -p $(@D)
	cd build/eco/src && MFIB_GRADE=1100 TMPDIR=/tmp $(SYNTH) --run-record $(CURDIR)/$(@D)/run.json $(CURDIR)/$(SYNTH_SCRIPT) $* \
	  $(CURDIR)/$(@D) > $(CURDIR)/$(@D)/synth.log 2>&1

include tools/equiv.mk
