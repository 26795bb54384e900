NETLIST       := $(BUILD)/netlist
NETLIST_BIN   := $(NETLIST)/obj/tb_top
NETLIST_CASE  := smoke
NETLIST_JOBS  ?= 4
# wall-clock limit of the simulation, in seconds
NETLIST_LIMIT ?= 10800
NETLIST_LIB   := $(shell yosys-config --datdir 2>/dev/null)

# every net of mfib_top that the top-level testbench probes by name, which
# synthesis would otherwise rename; keep costs a few LUTs
NETLIST_PROBES = $(sort $(patsubst dut.%,%,$(shell grep -ohE 'dut\.[A-Za-z_][A-Za-z0-9_]*' $(SIM_TOP_TB))))

# yosys's cell models, read as libraries so that a project model of the same
# cell takes precedence: DP16KD, which yosys declares as a black box, and
# TRELLIS_IO, whose test of T against z Verilator cannot build
NETLIST_MODELS := tb/netlist/ecp5_dp16kd.v tb/netlist/ecp5_io.v tb/models/ecp5_ddr.v tb/models/ecp5_pll.v
NETLIST_CELLS  := $(NETLIST_LIB)/ecp5/common_sim.vh $(NETLIST_LIB)/ecp5/ccu2c_sim.vh $(NETLIST_LIB)/simcells.v
NETLIST_TB      = $(filter-out tb/models/ecp5_ddr.v tb/models/ecp5_pll.v,$(SIM_TOP_TB))

.PHONY: netlist-smoke netlist-synth netlist-build

netlist-synth:
	@command -v yosys >/dev/null || { echo "netlist-smoke: yosys not found"; exit 1; }
	@mkdir -p $(NETLIST)
	@rm -f $(NETLIST)/mfib_top.json $(NETLIST)/mfib_top.v
	@start=$$(date +%s); \
	yosys -q -l $(NETLIST)/yosys.log -p "read_verilog -I$(RTL_INC) $(FLOW_SRC); \
		setattr -set keep 1 $(foreach probe,$(NETLIST_PROBES),$(FLOW_TOP)/w:$(probe)); \
		script flow/synth.ys; write_json $(NETLIST)/mfib_top.json; write_verilog -noattr $(NETLIST)/mfib_top.v" \
		> /dev/null 2>&1 || { tail -20 $(NETLIST)/yosys.log; echo "netlist-smoke: synthesis failed"; exit 1; }; \
	echo "yosys: $$(( $$(date +%s) - start )) s" > $(NETLIST)/time.txt
	@$(PYTHON) flow/netlist_cells.py $(NETLIST)/mfib_top.json --models $(NETLIST_MODELS) $(NETLIST_CELLS) \
		> $(NETLIST)/cells.txt 2>&1 || { cat $(NETLIST)/cells.txt; echo "netlist-smoke: cells without a model"; exit 1; }

netlist-build: netlist-synth
	@command -v verilator >/dev/null || { echo "netlist-smoke: verilator not found"; exit 1; }
	@start=$$(date +%s); \
	verilator --binary --timing -O2 -CFLAGS -O1 -j $(NETLIST_JOBS) --timescale 1ps/1fs \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-MODDUP \
		-I$(NETLIST_LIB)/ecp5 --top-module tb_top -Mdir $(NETLIST)/obj -o tb_top \
		$(NETLIST_TB) $(NETLIST_MODELS) $(addprefix -v ,$(NETLIST_CELLS)) $(NETLIST)/mfib_top.v \
		> $(NETLIST)/build.log 2>&1 || { tail -20 $(NETLIST)/build.log; echo "netlist-smoke: verilator build failed"; exit 1; }; \
	echo "verilator: $$(( $$(date +%s) - start )) s" >> $(NETLIST)/time.txt

# the smoke scenario and its checker, as in sim-top, on the netlist
netlist-smoke: netlist-build
	@mkdir -p $(RESULTS)
	@rm -f $(RESULTS)/netlist_smoke.txt
	@run=$(NETLIST)/$(NETLIST_CASE); rm -rf $$run; \
	$(PYTHON) tb/top/gen.py $(NETLIST_CASE) $$run > $(NETLIST)/gen.log 2>&1 \
		|| { cat $(NETLIST)/gen.log; echo "netlist-smoke: generator failed"; exit 1; }; \
	start=$$(date +%s); rc=0; \
	timeout $(NETLIST_LIMIT) $(NETLIST_BIN) +dir=$$run +timeout_ns=$$(cat $$run/timeout.txt) \
		+verilator+error+limit+1000000 > $$run/sim.log 2>&1 || rc=$$?; \
	echo "simulation: $$(( $$(date +%s) - start )) s, exit $$rc" >> $(NETLIST)/time.txt; \
	$(PYTHON) tb/top/check.py $$run $(NETLIST_CASE) $$run/results.txt > $$run/check.log 2>&1 \
		|| { cat $$run/check.log; echo "FAIL sim-top:$(NETLIST_CASE):checker" >> $$run/results.txt; }; \
	if [ $$rc -ne 0 ]; then echo "FAIL sim-top:$(NETLIST_CASE):simulator-exit" >> $$run/results.txt; fi; \
	sed 's/ sim-top:/ netlist-smoke:/' $$run/results.txt > $(RESULTS)/netlist_smoke.txt
	@cat $(NETLIST)/time.txt
	@tail -1 $(NETLIST)/$(NETLIST_CASE)/check.log
	@grep -c '^PASS' $(RESULTS)/netlist_smoke.txt | sed 's/$$/ netlist-smoke checks passed/'
	@grep '^FAIL' $(RESULTS)/netlist_smoke.txt; ! grep -q '^FAIL' $(RESULTS)/netlist_smoke.txt
