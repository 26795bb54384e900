TEST_STEPS += sim-host

HOST_SIM := $(BUILD)/host/sim
HOST_TB  := tb/host/tb_mfib_host.v

# the ring tests run beside the rest, which keeps the step under two minutes
.PHONY: sim-host
sim-host:
	mkdir -p $(HOST_SIM) $(RESULTS)
	rm -f $(HOST_SIM)/tb.vvp $(HOST_SIM)/main.log $(HOST_SIM)/ring.log
	iverilog -g2005 -I$(RTL_INC) -o $(HOST_SIM)/tb.vvp $(HOST_TB) \
		rtl/common/mfib_sync.v $(sort $(wildcard rtl/host/*.v))
	-cd $(HOST_SIM) && { \
		timeout 300 vvp -n tb.vvp +no_ring > main.log 2>&1 & \
		timeout 300 vvp -n tb.vvp +ring > ring.log 2>&1; \
		wait; }
	$(PYTHON) tb/host/collect_results.py $(HOST_TB) $(HOST_SIM)/main.log $(HOST_SIM)/ring.log \
		> $(RESULTS)/sim_host.txt

# rules that the pins of the top level cannot reach: the reset pin during a
# transfer and the transfers queued when it comes
TEST_STEPS += sim-host-rules

HOST_RULES_SIM := $(BUILD)/host/rules
HOST_RULES_TB  := tb/host/tb_host_rules.v

.PHONY: sim-host-rules
sim-host-rules:
	mkdir -p $(HOST_RULES_SIM) $(RESULTS)
	rm -f $(HOST_RULES_SIM)/tb.vvp $(HOST_RULES_SIM)/run.log
	iverilog -g2005 -I$(RTL_INC) -o $(HOST_RULES_SIM)/tb.vvp $(HOST_RULES_TB) \
		rtl/common/mfib_sync.v $(sort $(wildcard rtl/host/*.v))
	-cd $(HOST_RULES_SIM) && timeout 300 vvp -n tb.vvp > run.log 2>&1
	$(PYTHON) tb/host/collect_results.py $(HOST_RULES_TB) $(HOST_RULES_SIM)/run.log \
		> $(RESULTS)/sim_host_rules.txt
