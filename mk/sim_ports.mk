TEST_STEPS += sim-ports

SIM_PORTS_DIR    := $(BUILD)/ports/sim
SIM_PORTS_RESULT := $(RESULTS)/sim_ports.txt
SIM_PORTS_CDC    := rtl/common/mfib_async_fifo.v rtl/common/mfib_flush_fsm.v \
                    rtl/common/mfib_sync.v rtl/common/mfib_reset_sync.v
SIM_PORTS_MAC    := rtl/mac/mfib_rx_mac.v rtl/mac/mfib_crc32_byte.v $(SIM_PORTS_CDC)
SIM_PORTS_PARSER := rtl/parser/mfib_parser.v
SIM_PORTS_KEY    := rtl/top/mfib_key_stage.v
SIM_PORTS_EGRESS := rtl/egress/mfib_egress.v rtl/mac/mfib_crc32_byte.v
SIM_PORTS_MODELS := tb/models/ecp5_ddr.v

# lint one unit: top, sources
define sim_ports_lint
	if verilator --lint-only -Wall -I$(RTL_INC) --top-module $(1) $(2) \
	        > $(SIM_PORTS_DIR)/lint_$(1).log 2>&1; \
	then echo "PASS sim_ports:lint:$(1)"; else echo "FAIL sim_ports:lint:$(1)"; fi \
	    >> $(SIM_PORTS_RESULT)
endef

# run one testbench: name, sources. A bench that does not compile stops
# make; one that stops early or runs out of time leaves a FAIL line.
define sim_ports_bench
	iverilog -g2005 -Wall -I$(RTL_INC) -Itb/common -o $(SIM_PORTS_DIR)/$(1).vvp $(2) \
	    > $(SIM_PORTS_DIR)/$(1).compile.log 2>&1 \
	    || { cat $(SIM_PORTS_DIR)/$(1).compile.log; echo "FAIL sim_ports:$(1):compile" \
	         >> $(SIM_PORTS_RESULT); exit 1; }
	$(LIMIT) 120 vvp -n $(SIM_PORTS_DIR)/$(1).vvp > $(SIM_PORTS_DIR)/$(1).log 2>&1 || true
	grep -E '^(PASS|FAIL) ' $(SIM_PORTS_DIR)/$(1).log >> $(SIM_PORTS_RESULT) || true
	grep -q '^DONE ' $(SIM_PORTS_DIR)/$(1).log \
	    && echo "PASS sim_ports:$(1):completed" >> $(SIM_PORTS_RESULT) \
	    || echo "FAIL sim_ports:$(1):completed" >> $(SIM_PORTS_RESULT)
endef

.PHONY: sim-ports
sim-ports:
	@command -v verilator > /dev/null && command -v iverilog > /dev/null \
	    && command -v vvp > /dev/null || { echo "sim-ports: simulator missing"; exit 1; }
	mkdir -p $(SIM_PORTS_DIR) $(RESULTS)
	rm -f $(SIM_PORTS_RESULT)
	$(call sim_ports_lint,mfib_rx_mac,$(SIM_PORTS_MAC) $(SIM_PORTS_MODELS))
	$(call sim_ports_lint,mfib_parser,$(SIM_PORTS_PARSER))
	$(call sim_ports_lint,mfib_key_stage,$(SIM_PORTS_KEY))
	$(call sim_ports_lint,mfib_egress,$(SIM_PORTS_EGRESS) $(SIM_PORTS_MODELS))
	$(call sim_ports_bench,tb_rx_mac,tb/mac/tb_rx_mac.v $(SIM_PORTS_MODELS) $(SIM_PORTS_MAC))
	if grep -nE '\bdut\.' tb/mac/tb_rx_mac.v > $(SIM_PORTS_DIR)/tb_rx_mac.inside.txt; \
	then echo "FAIL sim_ports:tb_rx_mac:ports_only"; else echo "PASS sim_ports:tb_rx_mac:ports_only"; fi \
	    >> $(SIM_PORTS_RESULT)
	$(call sim_ports_bench,tb_parser,tb/parser/tb_parser.v $(SIM_PORTS_PARSER))
	$(call sim_ports_bench,tb_key_stage,tb/parser/tb_key_stage.v $(SIM_PORTS_KEY) $(SIM_PORTS_PARSER))
	$(call sim_ports_bench,tb_egress,tb/egress/tb_egress.v $(SIM_PORTS_MODELS) $(SIM_PORTS_EGRESS))
	@echo "sim-ports: $$(grep -c '^PASS' $(SIM_PORTS_RESULT)) passed," \
	    "$$(grep -c '^FAIL' $(SIM_PORTS_RESULT)) failed"
