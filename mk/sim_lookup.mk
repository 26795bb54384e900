TEST_STEPS += sim-lookup

SIM_LOOKUP := $(BUILD)/sim_lookup
LOOKUP_RTL  = $(wildcard rtl/common/*.v rtl/lookup/*.v rtl/sram/*.v)
LOOKUP_TB  := tb/lookup/tb_lookup.v tb/models/sram_nobl.v
ECP5_SIM    = $(shell yosys-config --datdir)/ecp5

# The lookup testbench runs in Verilator for speed and for the long run.
# Verilator is two-state, so a short pass of the same testbench and the SRAM
# model self-test also run under Icarus, where the X and Z checks can fire.
# The two runs of the testbench go side by side, and the Verilator results
# are written as soon as that run ends, so that the planted-fault run can
# judge a copy before the slower Icarus run is through.
VERILATOR_FLAGS := --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
                   --top-module tb_lookup -I$(RTL_INC)
IVERILOG_FLAGS   = -g2012 -Wno-timescale -DNO_INCLUDES -I$(RTL_INC) -I$(ECP5_SIM)

# verilator drops -j under a parallel make's job server, so the build is
# kept off it
.PHONY: sim-lookup sim-lookup-long sim-lookup-build
sim-lookup-build:
	mkdir -p $(SIM_LOOKUP)
	MAKEFLAGS= verilator $(VERILATOR_FLAGS) -Mdir $(SIM_LOOKUP)/obj -o tb_lookup $(LOOKUP_TB) $(LOOKUP_RTL) \
	    > $(SIM_LOOKUP)/verilator_build.log 2>&1 || (tail -30 $(SIM_LOOKUP)/verilator_build.log; exit 1)

sim-lookup: sim-lookup-build
	mkdir -p $(RESULTS)
	rm -rf $(SIM_LOOKUP)/ci $(SIM_LOOKUP)/four_state $(SIM_LOOKUP)/*.log
	$(PYTHON) tb/lookup/gen_lookup.py --out $(SIM_LOOKUP)/ci --cases tests/cases/lookup_directed.txt \
	    --keys 4000 --groups 200 --seed 1
	$(PYTHON) tb/lookup/gen_lookup.py --out $(SIM_LOOKUP)/four_state --cases tests/cases/lookup_directed.txt \
	    --keys 512 --groups 40 --isolated 8 --seed 3
	iverilog -g2012 -Wno-timescale -o $(SIM_LOOKUP)/sram_model.vvp tb/models/sram_nobl.v tb/lookup/tb_sram_model.v
	iverilog $(IVERILOG_FLAGS) -o $(SIM_LOOKUP)/four_state/tb.vvp -s tb_lookup $(LOOKUP_TB) \
	    tb/models/ecp5_ddr.v $(LOOKUP_RTL) -l $(ECP5_SIM)/cells_sim.v
	-vvp -n $(SIM_LOOKUP)/sram_model.vvp +sram_selftest_init=tests/cases/lookup_sram_init.hex \
	    > $(SIM_LOOKUP)/sram_model.log 2>&1
	{ (cd $(SIM_LOOKUP) && $(LIMIT) 600 vvp -n four_state/tb.vvp +dir=four_state +lookups=200 \
	        +rate_window_ns=2000 +limit_ps=3000000000 \
	        +sram_a_init=four_state/bank_a.hex +sram_b_init=four_state/bank_b.hex > lookup_4state.log 2>&1) & \
	  (cd $(SIM_LOOKUP) && ./obj/tb_lookup +dir=ci +lookups=4000 +limit_ps=20000000000 \
	        +verilator+error+limit+100000 +sram_a_init=ci/bank_a.hex +sram_b_init=ci/bank_b.hex \
	        > lookup.log 2>&1); \
	  $(PYTHON) tb/lookup/collect.py sim_lookup $(SIM_LOOKUP)/sram_model.log $(SIM_LOOKUP)/lookup.log \
	      > $(RESULTS)/sim_lookup.txt; \
	  status=$$?; wait; exit $$status; }
	$(PYTHON) tb/lookup/collect.py --rename lookup:=lookup_4state: sim_lookup \
	    $(SIM_LOOKUP)/lookup_4state.log >> $(RESULTS)/sim_lookup.txt

sim-lookup-long: sim-lookup-build
	mkdir -p $(SIM_LOOKUP)/long
	$(PYTHON) tb/lookup/gen_lookup.py --out $(SIM_LOOKUP)/long --cases tests/cases/lookup_directed.txt \
	    --keys 131072 --groups 2000 --seed 2
	-cd $(SIM_LOOKUP) && ./obj/tb_lookup +dir=long +lookups=1000000 +rate_window_ns=200000 \
	    +limit_ps=2000000000000 +verilator+error+limit+100000 \
	    +sram_a_init=long/bank_a.hex +sram_b_init=long/bank_b.hex > long/lookup.log 2>&1
	$(PYTHON) tb/lookup/collect.py sim_lookup_long $(SIM_LOOKUP)/long/lookup.log | tee $(SIM_LOOKUP)/long/results.txt
	grep -E "^(rate|stream|lookups)" $(SIM_LOOKUP)/long/lookup.log

TEST_STEPS += sim-top-table

SIM_TOP_TABLE := $(BUILD)/sim_top_table
TOP_TABLE_RTL := rtl/lookup/mfib_top_table.v rtl/lookup/mfib_top_ebr.v rtl/common/mfib_sync.v

# shared top level alone, host accesses against swept lookup resets
.PHONY: sim-top-table
sim-top-table:
	mkdir -p $(SIM_TOP_TABLE) $(RESULTS)
	iverilog -g2005 -I$(RTL_INC) -o $(SIM_TOP_TABLE)/tb.vvp tb/lookup/tb_top_table.v $(TOP_TABLE_RTL)
	-$(LIMIT) 300 vvp -n $(SIM_TOP_TABLE)/tb.vvp > $(SIM_TOP_TABLE)/top_table.log 2>&1
	$(PYTHON) tb/lookup/collect.py sim_top_table $(SIM_TOP_TABLE)/top_table.log \
	    > $(RESULTS)/sim_top_table.txt

TEST_STEPS += sim-filter

SIM_FILTER := $(BUILD)/sim_filter

# filter stage alone, with its registers moved between keys and results
.PHONY: sim-filter
sim-filter:
	mkdir -p $(SIM_FILTER) $(RESULTS)
	iverilog -g2005 -I$(RTL_INC) -o $(SIM_FILTER)/tb.vvp tb/lookup/tb_filter.v rtl/lookup/mfib_filter.v
	-$(LIMIT) 300 vvp -n $(SIM_FILTER)/tb.vvp > $(SIM_FILTER)/filter.log 2>&1
	$(PYTHON) tb/lookup/collect.py sim_filter $(SIM_FILTER)/filter.log > $(RESULTS)/sim_filter.txt
