TEST_STEPS += sim-fifo

SIM_FIFO := $(BUILD)/sim_fifo
FIFO_RTL := rtl/common/mfib_async_fifo.v rtl/common/mfib_flush_fsm.v rtl/common/mfib_sync.v

.PHONY: sim-fifo
sim-fifo:
	mkdir -p $(SIM_FIFO) $(RESULTS)
	rm -f $(SIM_FIFO)/fifo.log
	iverilog -g2012 -Wall -Wno-timescale -I$(RTL_INC) -o $(SIM_FIFO)/tb.vvp $(FIFO_RTL) tb/fifo/tb_async_fifo.v
	-vvp -n $(SIM_FIFO)/tb.vvp +seed=1 > $(SIM_FIFO)/fifo.log 2>&1
	$(PYTHON) tb/lookup/collect.py sim_fifo $(SIM_FIFO)/fifo.log > $(RESULTS)/sim_fifo.txt
