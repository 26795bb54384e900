TEST_STEPS += sim-host

HOST_SIM := $(BUILD)/host/sim
HOST_TB  := tb/host/tb_mfib_host.v

# The tests fall into five groups, each run from its own reset in a
# simulation of its own, and the five run side by side. The collector fails
# a test that no group reported and one that two groups reported.
HOST_GROUPS := registers counters counter_atomic table ring

# A group's failures go into the results as soon as it ends, so that the
# planted-fault run can stop a copy early. The collector then writes the
# whole result over them.
.PHONY: sim-host
sim-host:
	mkdir -p $(HOST_SIM) $(RESULTS)
	rm -f $(HOST_SIM)/tb.vvp $(HOST_SIM)/*.log $(RESULTS)/sim_host.txt
	iverilog -g2005 -I$(RTL_INC) -o $(HOST_SIM)/tb.vvp $(HOST_TB) \
		rtl/common/mfib_sync.v $(sort $(wildcard rtl/host/*.v))
	-cd $(HOST_SIM) && { \
		for group in $(HOST_GROUPS); do \
			{ $(LIMIT) 300 vvp -n tb.vvp +group=$$group > $$group.log 2>&1; \
			  grep '^FAIL sim_host:' $$group.log >> $(abspath $(RESULTS))/sim_host.txt; } & \
		done; \
		wait; }
	$(PYTHON) tb/host/collect_results.py $(HOST_TB) $(foreach group,$(HOST_GROUPS),$(HOST_SIM)/$(group).log) \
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
	-cd $(HOST_RULES_SIM) && $(LIMIT) 300 vvp -n tb.vvp > run.log 2>&1
	$(PYTHON) tb/host/collect_results.py $(HOST_RULES_TB) $(HOST_RULES_SIM)/run.log \
		> $(RESULTS)/sim_host_rules.txt
