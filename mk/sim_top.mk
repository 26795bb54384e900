SIM_TOP       := $(BUILD)/sim_top
SIM_TOP_CASES := $(patsubst tests/cases/top_%.py,%,$(sort $(wildcard tests/cases/top_*.py)))
SIM_TOP_TB    := tb/top/tb_top.v tb/top/tb_rgmii_rx.v tb/top/tb_rgmii_tx.v tb/top/tb_filter_probe.v tb/top/tb_host_probe.v \
                 tb/models/sram_nobl.v tb/models/ecp5_ddr.v tb/models/ecp5_pll.v tb/models/mdio_phy.v
SIM_TOP_BIN   := $(SIM_TOP)/obj/tb_top
# wall-clock limit of one scenario, in seconds
SIM_TOP_LIMIT ?= 420
# verilator build jobs. Under a parallel make the build is kept off its job
# server, because verilator then drops -j and the planted-fault copies hold
# most of the slots.
SIM_TOP_JOBS  ?= $(shell nproc)

TEST_STEPS += sim-top

.PHONY: sim-top sim-top-long sim-top-build

sim-top-build:
	@command -v verilator >/dev/null || { echo "sim-top: verilator not found"; exit 1; }
	@mkdir -p $(SIM_TOP)
	@MAKEFLAGS= verilator --binary --timing -O2 -CFLAGS -O2 -j $(SIM_TOP_JOBS) --timescale 1ps/1fs \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
		-I$(RTL_INC) --top-module tb_top -Mdir $(SIM_TOP)/obj -o tb_top \
		$(SIM_TOP_TB) $(RTL_SRC) > $(SIM_TOP)/build.log 2>&1 \
		|| { tail -20 $(SIM_TOP)/build.log; echo "sim-top: verilator build failed"; exit 1; }

# the scenarios run as many at a time as there are cores, so that none is
# slowed past its wall-clock limit; under a parallel make they take its job
# slots instead, which the other steps share. A scenario that fails is
# recorded, one that cannot be generated or checked stops the step.
SIM_TOP_PAR   ?= $(shell nproc)
SIM_TOP_SHARE  = $(filter --jobserver-auth=%,$(MAKEFLAGS))

# the longest scenarios start first, so that none is left alone at the end
SIM_TOP_FIRST := filter_resets latency_worst smoke reset_sram_write punt_rate_full no_buffer filter_rules \
                 rate_replicated dr3_table_writes_under_reset model_sticky_abort punt_ports host_reset_access_ports \
                 host_tx filter_rate
SIM_TOP_ORDER  = $(foreach case,$(SIM_TOP_FIRST),$(filter $(case),$(SIM_TOP_CASES))) $(filter-out $(SIM_TOP_FIRST),$(SIM_TOP_CASES))

sim-top-case-%:
	@run=$(SIM_TOP)/$*; rm -rf $$run; \
	$(PYTHON) tb/top/gen.py $* $$run > $(SIM_TOP)/$*.gen.log 2>&1 \
		|| { cat $(SIM_TOP)/$*.gen.log; echo "sim-top: $*: generator failed"; exit 1; }; \
	rc=0; $(LIMIT) $(SIM_TOP_LIMIT) $(SIM_TOP_BIN) +dir=$$run +timeout_ns=$$(cat $$run/timeout.txt) \
		+verilator+error+limit+1000000 > $$run/sim.log 2>&1 || rc=$$?; \
	echo $$rc > $$run/sim.rc; \
	$(PYTHON) tb/top/check.py $$run $* $$run/results.txt > $$run/check.log 2>&1 \
		|| { cat $$run/check.log; echo "FAIL sim-top:$*:checker" >> $$run/results.txt; exit 1; }

sim-top: sim-top-build
	@mkdir -p $(RESULTS)
	@rm -f $(RESULTS)/sim_top.txt
	@status=0; $(MAKE) --no-print-directory -k $(if $(SIM_TOP_SHARE),,-j $(SIM_TOP_PAR)) \
		$(addprefix sim-top-case-,$(SIM_TOP_ORDER)) || status=1; \
	for case in $(SIM_TOP_CASES); do \
		if [ -s $(SIM_TOP)/$$case/results.txt ]; then cat $(SIM_TOP)/$$case/results.txt; \
		else echo "FAIL sim-top:$$case:no-results"; status=1; fi; \
	done > $(RESULTS)/sim_top.txt; \
	for case in $(SIM_TOP_CASES); do tail -1 $(SIM_TOP)/$$case/check.log 2>/dev/null; done; \
	grep -c '^PASS' $(RESULTS)/sim_top.txt | sed 's/$$/ sim-top checks passed/'; \
	grep '^FAIL' $(RESULTS)/sim_top.txt || true; \
	exit $$status

# full-length traffic at line rate on every port, also through replicated
# groups; outside CI. The scenarios run side by side, SIM_TOP_LONG_PAR at a
# time. One whose generator fails leaves no results and fails the target,
# while the others still run.
SIM_TOP_LONG_CASES := rate rate_replicated filter_rate latency_worst runt_flood_port runt_flood_engine short_frames broken_sender
SIM_TOP_LONG_PAR   ?= $(shell nproc)

sim-top-long-case-%:
	@run=$(SIM_TOP)/long/$*; rm -rf $$run; start=$$(date +%s); \
	$(PYTHON) tb/top/gen.py $* $$run --long || exit 1; \
	rc=0; $(SIM_TOP_BIN) +dir=$$run +timeout_ns=$$(cat $$run/timeout.txt) \
		+verilator+error+limit+1000000 > $$run/sim.log 2>&1 || rc=$$?; \
	echo $$rc > $$run/sim.rc; \
	$(PYTHON) tb/top/check.py $$run $* $$run/results.txt > $$run/check.log 2>&1 \
		|| echo "FAIL sim-top-long:$*:checker" >> $$run/results.txt; \
	grep -v '^[A-Z]* sim-top' $$run/check.log; \
	echo "$*: $$(( $$(date +%s) - start )) s"

sim-top-long: sim-top-build
	@mkdir -p $(SIM_TOP)/long
	@rm -f $(SIM_TOP)/long/results.txt
	@status=0; $(MAKE) --no-print-directory -k -j $(SIM_TOP_LONG_PAR) --output-sync=target \
		$(addprefix sim-top-long-case-,$(SIM_TOP_LONG_CASES)) || status=1; \
	for case in $(SIM_TOP_LONG_CASES); do \
		if [ -s $(SIM_TOP)/long/$$case/results.txt ]; then cat $(SIM_TOP)/long/$$case/results.txt; \
		else echo "FAIL sim-top-long:$$case:no-results"; fi; \
	done > $(SIM_TOP)/long/results.txt; \
	cat $(SIM_TOP)/long/results.txt; \
	grep -c '^PASS' $(SIM_TOP)/long/results.txt | sed 's/$$/ sim-top-long checks passed/'; \
	if grep -q '^FAIL' $(SIM_TOP)/long/results.txt; then exit 1; fi; \
	exit $$status
