TEST_STEPS += sim-buffer

SIM_BUFFER_DIR := $(BUILD)/buffer/sim
BUFFER_RTL     := $(wildcard rtl/buffer/*.v)
PUNT_RTL       := $(wildcard rtl/punt/*.v)

.PHONY: sim-buffer
sim-buffer:
	mkdir -p $(SIM_BUFFER_DIR) $(RESULTS)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(RTL_INC) \
	    --top-module tb_buffer -Mdir $(SIM_BUFFER_DIR)/vl -o tb_buffer \
	    tb/buffer/tb_buffer.v $(BUFFER_RTL) > $(SIM_BUFFER_DIR)/build.log 2>&1
	iverilog -g2005 -I$(RTL_INC) -o $(SIM_BUFFER_DIR)/tb_punt.vvp tb/punt/tb_punt.v $(PUNT_RTL)
	-iverilog -g2005 -I$(RTL_INC) -o $(SIM_BUFFER_DIR)/tb_buffer.vvp tb/buffer/tb_buffer.v $(BUFFER_RTL) \
	    > $(SIM_BUFFER_DIR)/icarus_buffer.log 2>&1; echo $$? > $(SIM_BUFFER_DIR)/icarus_buffer.rc
	-verilator --lint-only -Wall -I$(RTL_INC) --top-module mfib_buffer $(BUFFER_RTL) \
	    > $(SIM_BUFFER_DIR)/lint_buffer.log 2>&1; echo $$? > $(SIM_BUFFER_DIR)/lint_buffer.rc
	-verilator --lint-only -Wall -I$(RTL_INC) --top-module mfib_punt $(PUNT_RTL) \
	    > $(SIM_BUFFER_DIR)/lint_punt.log 2>&1; echo $$? > $(SIM_BUFFER_DIR)/lint_punt.rc
	-$(LIMIT) 120 $(SIM_BUFFER_DIR)/vl/tb_buffer > $(SIM_BUFFER_DIR)/buffer.log 2>&1; \
	    echo $$? > $(SIM_BUFFER_DIR)/buffer.rc
	-$(LIMIT) 60 vvp -n $(SIM_BUFFER_DIR)/tb_punt.vvp > $(SIM_BUFFER_DIR)/punt.log 2>&1; \
	    echo $$? > $(SIM_BUFFER_DIR)/punt.rc
	( if [ "$$(cat $(SIM_BUFFER_DIR)/lint_buffer.rc)" = 0 ]; then echo "PASS buffer.lint"; else echo "FAIL buffer.lint"; fi; \
	  if [ "$$(cat $(SIM_BUFFER_DIR)/icarus_buffer.rc)" = 0 ]; then echo "PASS buffer.icarus_elab"; else echo "FAIL buffer.icarus_elab"; fi; \
	  if [ "$$(cat $(SIM_BUFFER_DIR)/lint_punt.rc)" = 0 ]; then echo "PASS punt.lint"; else echo "FAIL punt.lint"; fi ) \
	    > $(RESULTS)/sim_buffer.txt
	$(PYTHON) tb/buffer/collect.py buffer tb/buffer/tb_buffer.v $(SIM_BUFFER_DIR)/buffer.log \
	    $(SIM_BUFFER_DIR)/buffer.rc >> $(RESULTS)/sim_buffer.txt
	$(PYTHON) tb/buffer/collect.py punt tb/punt/tb_punt.v $(SIM_BUFFER_DIR)/punt.log \
	    $(SIM_BUFFER_DIR)/punt.rc >> $(RESULTS)/sim_buffer.txt
