OOC_BUFFER_DIR   ?= $(BUILD)/buffer/ooc
OOC_BUFFER_SRC   := $(sort $(wildcard rtl/buffer/*.v))
OOC_BUFFER_SEED  ?= 1
OOC_BUFFER_SEEDS ?= 1 2 3 4

# outside CI. A seed fails when clk misses 167 MHz, and ooc-buffer-seeds runs
# every seed, one nextpnr and one core each, before it reports.
.PHONY: ooc-buffer ooc-buffer-seeds
ooc-buffer: ooc-buffer-seed-$(OOC_BUFFER_SEED)

ooc-buffer-seeds: $(OOC_BUFFER_DIR)/mfib_buffer.json
	$(MAKE) --no-print-directory -k -j4 $(foreach seed,$(OOC_BUFFER_SEEDS),ooc-buffer-seed-$(seed)); \
	    status=$$?; cat $(foreach seed,$(OOC_BUFFER_SEEDS),$(OOC_BUFFER_DIR)/seed$(seed)/fmax.txt); exit $$status

# the data blocks are counted before place and route, so a netlist with a
# multiplier or a lost output register fails here
$(OOC_BUFFER_DIR)/mfib_buffer.json: $(OOC_BUFFER_SRC)
	mkdir -p $(OOC_BUFFER_DIR)
	yosys -q -l $(OOC_BUFFER_DIR)/synth.log \
	    -p "read_verilog -I$(RTL_INC) $(OOC_BUFFER_SRC)" \
	    -p "synth_ecp5 -nowidelut -top mfib_buffer -json $@.tmp" \
	    -p "tee -o $(OOC_BUFFER_DIR)/stat.txt stat"
	$(PYTHON) tb/buffer/ebr_count.py $@.tmp | tee $(OOC_BUFFER_DIR)/ebr.txt
	mv $@.tmp $@

# the figures after routing are kept before the exit status of nextpnr is
# passed on
ooc-buffer-seed-%: $(OOC_BUFFER_DIR)/mfib_buffer.json
	rm -rf $(OOC_BUFFER_DIR)/seed$*
	mkdir -p $(OOC_BUFFER_DIR)/seed$*
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --placer static --freq 167 --seed $* --threads 1 --detailed-timing-report \
	    --json $< --report $(OOC_BUFFER_DIR)/seed$*/report.json \
	    --log $(OOC_BUFFER_DIR)/seed$*/pnr.log > /dev/null 2>&1; \
	    echo $$? > $(OOC_BUFFER_DIR)/seed$*/rc
	awk '/Routing complete/ { routed = 1 } routed && /Max frequency for clock/' \
	    $(OOC_BUFFER_DIR)/seed$*/pnr.log | sed 's/^/seed $*: /' > $(OOC_BUFFER_DIR)/seed$*/fmax.txt
	grep -E "Total (LUT4s|DFFs)|DP16KD:" $(OOC_BUFFER_DIR)/seed$*/pnr.log \
	    | sed 's/^/seed $*: /' > $(OOC_BUFFER_DIR)/seed$*/usage.txt
	grep -q "'clk'" $(OOC_BUFFER_DIR)/seed$*/fmax.txt
	cat $(OOC_BUFFER_DIR)/seed$*/fmax.txt
	exit $$(cat $(OOC_BUFFER_DIR)/seed$*/rc)
