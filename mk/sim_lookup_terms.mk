TEST_STEPS += sim-lookup-terms

SIM_LOOKUP_TERMS := $(BUILD)/sim_lookup_terms
LOOKUP_TERMS_SRC  = tb/models/sram_nobl.v $(wildcard rtl/common/*.v rtl/lookup/*.v rtl/sram/*.v)
LOOKUP_TERMS_FLAGS := --binary --timing -O2 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
                      -I$(RTL_INC) -Itb/lookup

# the drain boundary and the lookup terms of the first-bit latency, each
# in a Verilator build of its own, built and run side by side
.PHONY: sim-lookup-terms sim-lookup-terms-build
sim-lookup-terms-build:
	mkdir -p $(SIM_LOOKUP_TERMS)
	rm -rf $(SIM_LOOKUP_TERMS)/drain $(SIM_LOOKUP_TERMS)/terms $(SIM_LOOKUP_TERMS)/data
	$(PYTHON) tb/lookup/gen_lookup.py --out $(SIM_LOOKUP_TERMS)/data --cases tests/cases/lookup_directed.txt \
	    --keys 512 --groups 60 --isolated 8 --seed 5 > $(SIM_LOOKUP_TERMS)/gen.log
	{ verilator $(LOOKUP_TERMS_FLAGS) --top-module tb_lookup_drain -Mdir $(SIM_LOOKUP_TERMS)/drain \
	    -o tb tb/lookup/tb_lookup_drain.v $(LOOKUP_TERMS_SRC) > $(SIM_LOOKUP_TERMS)/build_drain.log 2>&1 & \
	  verilator $(LOOKUP_TERMS_FLAGS) --top-module tb_lookup_terms -Mdir $(SIM_LOOKUP_TERMS)/terms \
	    -o tb tb/lookup/tb_lookup_terms.v $(LOOKUP_TERMS_SRC) > $(SIM_LOOKUP_TERMS)/build_terms.log 2>&1; \
	  terms=$$?; wait $$!; drain=$$?; \
	  test $$terms -eq 0 -a $$drain -eq 0 || { tail -20 $(SIM_LOOKUP_TERMS)/build_*.log; exit 1; }; }

LOOKUP_TERMS_ARGS = +dir=data +sram_a_init=data/bank_a.hex +sram_b_init=data/bank_b.hex \
                    +verilator+error+limit+100000

sim-lookup-terms: sim-lookup-terms-build
	mkdir -p $(RESULTS)
	-cd $(SIM_LOOKUP_TERMS) && { \
	    $(LIMIT) 300 ./drain/tb $(LOOKUP_TERMS_ARGS) +limit_ps=20000000000 > lookup_drain.log 2>&1 & \
	    $(LIMIT) 300 ./terms/tb $(LOOKUP_TERMS_ARGS) +limit_ps=40000000000 > lookup_terms.log 2>&1; \
	    wait; }
	$(PYTHON) tb/lookup/collect.py sim_lookup_terms $(SIM_LOOKUP_TERMS)/lookup_drain.log \
	    $(SIM_LOOKUP_TERMS)/lookup_terms.log > $(RESULTS)/sim_lookup_terms.txt
