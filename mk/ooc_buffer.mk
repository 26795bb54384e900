OOC_BUFFER_DIR  := $(BUILD)/buffer/ooc
OOC_BUFFER_SEED ?= 1

# nextpnr ends with an error when the clock misses its target; the figures
# are printed before that status is passed on
.PHONY: ooc-buffer
ooc-buffer:
	mkdir -p $(OOC_BUFFER_DIR)
	yosys -q -l $(OOC_BUFFER_DIR)/synth.log \
	    -p "read_verilog -I$(RTL_INC) $(wildcard rtl/buffer/*.v)" \
	    -p "synth_ecp5 -nowidelut -top mfib_buffer -json $(OOC_BUFFER_DIR)/mfib_buffer.json" \
	    -p "tee -o $(OOC_BUFFER_DIR)/stat.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq 167 --seed $(OOC_BUFFER_SEED) --detailed-timing-report --json $(OOC_BUFFER_DIR)/mfib_buffer.json \
	    --report $(OOC_BUFFER_DIR)/report.json --log $(OOC_BUFFER_DIR)/pnr.log \
	    > /dev/null 2>&1; echo $$? > $(OOC_BUFFER_DIR)/pnr.rc
	grep -E "Max frequency|Total LUT4s|Total DFFs|DP16KD:" $(OOC_BUFFER_DIR)/pnr.log
	$(PYTHON) tb/buffer/ebr_count.py $(OOC_BUFFER_DIR)/mfib_buffer.json
	exit $$(cat $(OOC_BUFFER_DIR)/pnr.rc)
