FOURSTATE      := $(BUILD)/four_state
FOURSTATE_CASE := tests/cases/fourstate_resets.py
FOURSTATE_RUN  := $(FOURSTATE)/run
# wall-clock limit of the run, in seconds
FOURSTATE_LIMIT ?= 1800

# watched: every register of the elaborated RTL that has a word of the rule
# in its own name and no data word (state machines, handshakes, pointers and
# counters, reset and synchronizer stages), every output of mfib_top but the
# data buses, and the output enables of those buses. FOURSTATE_WIDE=1 adds
# every one-bit register. Memory arrays start at zero, as configured block
# and distributed RAM do, and registers start unknown.
FOURSTATE_RULE      := (^|_)[a-z]?(state|valid|ready|req|ack|busy|pending|done|abort|aborted|aborting|start|issue|issued|count|ptr|pointer|gray|credit|room|avail|used|rst|reset|hold|stage|level|lock|flush|drain|epoch|full|empty|active)(_|[0-9]|$$)
FOURSTATE_EXCLUDE   := (^|_)[a-z]?data(_|[0-9]|$$)
FOURSTATE_WIDE      ?=
FOURSTATE_DATA_PINS := rgmii_txd sram_a_addr sram_b_addr sram_a_dq sram_b_dq spi_miso mdio
FOURSTATE_ENABLES   := sram_a_dq_t sram_b_dq_t mdio_oe
FOURSTATE_EXPECT    := pin port0 port1 port2 port3 port4 port5 port6 port7 core lookup sram_a sram_b

.PHONY: four-state

four-state:
	@command -v iverilog >/dev/null || { echo "four-state: iverilog not found"; exit 1; }
	@command -v yosys >/dev/null || { echo "four-state: yosys not found"; exit 1; }
	@mkdir -p $(FOURSTATE) $(RESULTS)
	@rm -f $(RESULTS)/four_state.txt $(FOURSTATE)/design.json
	@yosys -q -l $(FOURSTATE)/yosys.log -p "read_verilog -lib $(FLOW_CELLS); read_verilog -I$(RTL_INC) $(RTL_SRC); \
		hierarchy -top $(FLOW_TOP); proc; write_json $(FOURSTATE)/design.json" > /dev/null 2>&1 \
		|| { tail -20 $(FOURSTATE)/yosys.log; echo "four-state: elaboration failed"; exit 1; }
	@$(PYTHON) flow/fourstate.py signals $(FOURSTATE)/design.json --rule '$(FOURSTATE_RULE)' --exclude '$(FOURSTATE_EXCLUDE)' \
		$(if $(FOURSTATE_WIDE),--single-bits) --zero-memories \
		--data-pins $(FOURSTATE_DATA_PINS) --enables $(FOURSTATE_ENABLES) \
		--list $(FOURSTATE)/signals.txt --include $(FOURSTATE)/fourstate_signals.vh || exit 1
	@iverilog -g2012 -I$(RTL_INC) -I$(FOURSTATE) -s tb_top -s tb_fourstate -o $(FOURSTATE)/tb_fourstate.vvp \
		tb/top/tb_fourstate.v $(SIM_TOP_TB) $(RTL_SRC) > $(FOURSTATE)/build.log 2>&1 \
		|| { tail -20 $(FOURSTATE)/build.log; echo "four-state: iverilog build failed"; exit 1; }
	@rm -rf $(FOURSTATE_RUN)
	@$(PYTHON) flow/fourstate.py scenario $(FOURSTATE_CASE) $(FOURSTATE_RUN) || exit 1
	@rc=0; timeout $(FOURSTATE_LIMIT) vvp -n $(FOURSTATE)/tb_fourstate.vvp +dir=$(FOURSTATE_RUN) \
		+timeout_ns=$$(cat $(FOURSTATE_RUN)/timeout.txt) > $(FOURSTATE_RUN)/sim.log 2>&1 || rc=$$?; \
	echo $$rc > $(FOURSTATE_RUN)/sim.rc; \
	if [ $$rc -ne 0 ]; then tail -5 $(FOURSTATE_RUN)/sim.log; echo "four-state: simulation ended with $$rc"; fi
	@rc=0; $(PYTHON) flow/fourstate.py check $(FOURSTATE_RUN) --expect $(FOURSTATE_EXPECT) \
		--results $(RESULTS)/four_state.txt || rc=$$?; \
	if [ $$rc -gt 1 ]; then echo "four-state: no verdict"; exit 1; fi; \
	if [ $$(cat $(FOURSTATE_RUN)/sim.rc) -ne 0 ]; then echo "FAIL four-state:simulator-exit" >> $(RESULTS)/four_state.txt; fi; \
	! grep -q '^FAIL' $(RESULTS)/four_state.txt
