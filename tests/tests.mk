scan_dir := build/scan$(grade)
cell_dir := $(PLATFORM_DIR)/verilog/stdcell

.PHONY: scan-sim scan-way-sim scan-top-sim test-scan-sim test-scan-edge-sim
.PHONY: xprop-sim xprop-way-sim xprop-top-sim test-xprop-sim

# placed netlists
way_placed := $(scan_dir)/mfib_way/3_place.v
top_placed := $(scan_dir)/mfib/3_place.v
way_chains := $(way)/scan_chains.txt
top_chains := $(top)/scan_chains.txt

$(way_placed): $(way)/3_place.odb flow/write_netlist.tcl
$(top_placed): $(top)/3_place.odb flow/write_netlist.tcl
$(way_placed) $(top_placed):
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR) $(PNR_FLAGS) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

$(way_chains): $(way)/3_place.odb
$(top_chains): $(top)/3_place.odb

# cell models
# The kit models its RVT cells only, and the LVT and SLVT cells are the same
# functions under other names. Each flip-flop output is given 10 ps, so that
# a flip-flop whose clock passes a gate or buffer of zero delay still takes
# its neighbour's old value.
cell_models := $(foreach vt,R L SL,$(scan_dir)/cells/asap7_$(vt).v) $(cell_dir)/empty.v

$(scan_dir)/cells/asap7_%.v: $(wildcard $(cell_dir)/asap7sc7p5t_*_RVT_*.v)
	mkdir -p $(@D)
	cat $^ | sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/\bbuf (\(QN\?\), \(int_fwire_IQN\?\));/buf #0.01 (\1, \2);/' > $@

way_sources = $(cell_models) model/fakeram_256x128.sv
top_sources = $(way_sources) model/fakeram_256x64.sv model/fakeram7_64x256.sv model/tvsense.sv

# $(call simulate,FOLDER,NAME,TOP,SOURCES,PLUSARGS) writes the file list and
# runs it, keeping the log beside it
simulate = mkdir -p $(1) && printf '%s\n' $(4) > $(1)/$(2).f && \
  $(call netlist_sim,$(3),$(1)/$(2).f,$(5)) 2>&1 | tee $(1)/$(2).log

# scan shift
scan-sim: scan-way-sim scan-top-sim

scan-way-sim: $(cell_models) $(way_placed) $(way_chains)
	$(call simulate,$(scan_dir)/mfib_way,scan_shift,scan_shift_way_tb, \
	  $(way_sources) $(way_placed) tests/scan_shift_check.sv tests/scan_shift_way_tb.sv, \
	  +chains=$(way_chains))

scan-top-sim: $(cell_models) $(way_placed) $(top_placed) $(way_chains) $(top_chains)
	$(call simulate,$(scan_dir)/mfib,scan_shift,scan_shift_top_tb, \
	  $(top_sources) $(way_placed) $(top_placed) tests/scan_shift_check.sv tests/scan_shift_top_tb.sv, \
	  +chains=$(top_chains) +way_chains=$(way_chains))

# four-state reset
xprop-sim: xprop-way-sim xprop-top-sim

xprop-way-sim: $(cell_models) $(way_placed)
	$(call simulate,$(scan_dir)/mfib_way,xprop,xprop_way_tb, \
	  $(way_sources) $(way_placed) tests/xprop_way_tb.sv)

xprop-top-sim: $(cell_models) $(way_placed) $(top_placed)
	$(call simulate,$(scan_dir)/mfib,xprop,xprop_top_tb, \
	  $(top_sources) $(way_placed) $(top_placed) tests/xprop_top_tb.sv)

# known faults
# Each test must fail on a copy of the placed way with one fault, and name
# the chain or the output that it breaks.
fault_dir := $(scan_dir)/faults
fault_chain := 2

test-scan-sim: $(cell_models) $(way)/3_place.odb $(way_chains)
	$(call layout,RESULTS_DIR=$(way) FAULT=chain_link CHAIN=$(fault_chain) \
	  NETLIST=$(fault_dir)/chain_link.v,scripts/inject_fault.tcl,$(fault_dir)/chain_link_inject.log)
	if $(call simulate,$(fault_dir),scan_shift,scan_shift_way_tb, \
	  $(way_sources) $(fault_dir)/chain_link.v tests/scan_shift_check.sv tests/scan_shift_way_tb.sv, \
	  +chains=$(way_chains)); then \
	  echo "the shift test passed a way with chain $(fault_chain) cut"; exit 1; \
	fi
	grep -q 'mfib_way chain $(fault_chain) of' $(fault_dir)/scan_shift.log
	grep -q 'mfib_way: 4 passed, 1 failed' $(fault_dir)/scan_shift.log

# a copy of the placed top whose sens_clk chain ends in its falling-edge
# flip-flops instead of starting with them
fault_edge_chain := 27

test-scan-edge-sim: $(cell_models) $(way_placed) $(top)/3_place.odb $(way_chains) $(top_chains)
	$(call layout,RESULTS_DIR=$(top) FAULT=falling_tail CHAIN=$(fault_edge_chain) \
	  NETLIST=$(fault_dir)/falling_tail.v,scripts/inject_fault.tcl,$(fault_dir)/falling_tail_inject.log)
	if $(call simulate,$(fault_dir),scan_shift_top,scan_shift_top_tb, \
	  $(top_sources) $(way_placed) $(fault_dir)/falling_tail.v tests/scan_shift_check.sv tests/scan_shift_top_tb.sv, \
	  +chains=$(top_chains) +way_chains=$(way_chains)); then \
	  echo "the shift test passed a top with the falling-edge flip-flops of chain $(fault_edge_chain) at its tail"; exit 1; \
	fi
	grep -q 'mfib chain $(fault_edge_chain) of' $(fault_dir)/scan_shift_top.log
	grep -q 'mfib: 27 passed, 1 failed' $(fault_dir)/scan_shift_top.log

test-xprop-sim: $(cell_models) $(way)/3_place.odb
	$(call layout,RESULTS_DIR=$(way) FAULT=output_register PORT=near_res_hit \
	  NETLIST=$(fault_dir)/output_register.v,scripts/inject_fault.tcl,$(fault_dir)/output_register_inject.log)
	if $(call simulate,$(fault_dir),xprop,xprop_way_tb, \
	  $(way_sources) $(fault_dir)/output_register.v tests/xprop_way_tb.sv); then \
	  echo "the four-state test passed a way whose near_res_hit register never loads"; exit 1; \
	fi
	grep -q 'mfib_way near_res_hit unknown' $(fault_dir)/xprop.log

# the ECO's routed top, with the placed ways
eco_netlist := $(eco_top)/final.v
eco_chains := $(eco_top)/scan_chains.txt
.PHONY: scan-eco-sim xprop-eco-sim

scan-eco-sim: $(cell_models) $(way_placed) $(eco_netlist) $(way_chains) $(eco_chains)
	$(call simulate,$(scan_dir)/mfib_eco1,scan_shift,scan_shift_top_tb, \
	  $(top_sources) $(way_placed) $(eco_netlist) tests/scan_shift_check.sv tests/scan_shift_top_tb.sv, \
	  +chains=$(eco_chains) +way_chains=$(way_chains))

xprop-eco-sim: $(cell_models) $(way_placed) $(eco_netlist)
	$(call simulate,$(scan_dir)/mfib_eco1,xprop,xprop_top_tb, \
	  $(top_sources) $(way_placed) $(eco_netlist) tests/xprop_top_tb.sv)

# second testbench, on the APB reset's effect on the counters and the sensor
# domain, and on the trie's clear after a core reset in traffic
reset_dir := build/reset_bench$(grade)
reset_files := $(bench_rtl) $(bench_models) tests/mfib_reset_tb.sv
reset_runs := counter_reset sensor_reset sensor_power_up trie_clear
reset_period := $(if $(grade),+period_ns=0.909)
power_up_seeds := $(shell seq 1 48)

# $(call bench_passed,LOG) is true when the last line of LOG is BENCH PASS
bench_passed = [ "$$(grep -v '^ *$$' $(1) | tail -n 1)" = "BENCH PASS" ]

.PHONY: test-resets test-power-up test-trie-clear

test-resets:
	mkdir -p $(reset_dir)
	printf '%s\n' $(reset_files) > $(reset_dir)/files.f
	@failed=0; \
	for run in $(reset_runs); do \
	  log=$(reset_dir)/$$run.log; \
	  SECONDS=0; \
	  $(call bench_sim,mfib_reset_tb) -f $(reset_dir)/files.f +test=$$run $(reset_period) > $$log 2>&1; \
	  if $(call bench_passed,$$log); then \
	    echo "pass $$run ($$SECONDS s)"; \
	  else \
	    echo "FAIL $$run ($$SECONDS s, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(reset_runs)) runs failed"; \
	test $$failed -eq 0

# the power-up run from a random two-state start of the design, once a seed
test-power-up:
	mkdir -p $(reset_dir)/power_up
	printf '%s\n' $(reset_files) > $(reset_dir)/files.f
	@failed=0; \
	for seed in $(power_up_seeds); do \
	  log=$(reset_dir)/power_up/seed_$$seed.log; \
	  $(call bench_sim,mfib_reset_tb) $(call random_start,mfib,$$seed) -f $(reset_dir)/files.f \
	    +test=sensor_power_up +seed=$$seed $(reset_period) > $$log 2>&1; \
	  if $(call bench_passed,$$log); then \
	    echo "pass seed $$seed"; \
	  else \
	    echo "FAIL seed $$seed ($$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$failed of $(words $(power_up_seeds)) seeds failed"; \
	test $$failed -eq 0

# The trie_clear run must fail on a copy of rtl/ whose trie stage registers
# keep their request through a core reset (the reset of 'live' left out), and
# name a row that the clear left.
trie_fault_dir := $(reset_dir)/fault_trie_live

test-trie-clear:
	rm -rf $(trie_fault_dir)
	mkdir -p $(trie_fault_dir)/rtl
	cp rtl/*.sv $(trie_fault_dir)/rtl/
	sed -i "s/^\( *\)live <= 1'b0;$$/\1;/" $(trie_fault_dir)/rtl/mfib_trie.sv
	test "$$(diff rtl/mfib_trie.sv $(trie_fault_dir)/rtl/mfib_trie.sv | grep -c '^>')" -eq 1
	printf '%s\n' $(patsubst rtl/%,$(trie_fault_dir)/rtl/%,$(bench_rtl)) $(bench_models) \
	  tests/mfib_reset_tb.sv > $(trie_fault_dir)/files.f
	$(call bench_sim,mfib_reset_tb) -f $(trie_fault_dir)/files.f +test=trie_clear $(reset_period) \
	  > $(trie_fault_dir)/trie_clear.log 2>&1
	@if $(call bench_passed,$(trie_fault_dir)/trie_clear.log); then \
	  echo "the trie_clear run passed a trie whose stages keep a request through a core reset"; exit 1; \
	fi
	grep -q 'ERROR .*lookup of trie level [1-5] row [0-5] gives .* data c0de' $(trie_fault_dir)/trie_clear.log
	@echo "the trie_clear run fails on the copy: $$(grep -c '^ERROR' $(trie_fault_dir)/trie_clear.log) errors"
