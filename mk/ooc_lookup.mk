OOC_LOOKUP_DIR   := $(BUILD)/lookup/ooc
OOC_LOOKUP_SRC   := rtl/common/mfib_sync.v rtl/common/mfib_flush_fsm.v \
                    rtl/common/mfib_async_fifo.v $(wildcard rtl/lookup/*.v rtl/sram/*.v)
OOC_LOOKUP_SEED  ?= 1
OOC_LOOKUP_SEEDS ?= 1 2 3 4

# the engine at 125 MHz (93.75 MHz in the design), the controller at 200 MHz
# (150 MHz), and the core side and the filter stage at 167 MHz (125 MHz)
OOC_LOOKUP_UNITS := mfib_lookup_engine:125 mfib_sram_ctrl:200 mfib_lookup_core:167 mfib_filter:167
OOC_LOOKUP_TOPS  := $(foreach unit,$(OOC_LOOKUP_UNITS),$(word 1,$(subst :, ,$(unit))))

# outside CI. Each run is one nextpnr on one core, and ooc-lookup-seeds runs
# every unit on every seed before it reports.
.PHONY: ooc-lookup ooc-lookup-seeds
ooc-lookup: $(OOC_LOOKUP_TOPS:%=$(OOC_LOOKUP_DIR)/%.json)
	$(MAKE) --no-print-directory -k -j3 \
	    $(foreach top,$(OOC_LOOKUP_TOPS),ooc-lookup-run-$(top)-$(OOC_LOOKUP_SEED)); \
	    status=$$?; cat $(foreach top,$(OOC_LOOKUP_TOPS),$(OOC_LOOKUP_DIR)/$(top)/seed$(OOC_LOOKUP_SEED)/fmax.txt); \
	    exit $$status

ooc-lookup-seeds: $(OOC_LOOKUP_TOPS:%=$(OOC_LOOKUP_DIR)/%.json)
	$(MAKE) --no-print-directory -k -j4 \
	    $(foreach top,$(OOC_LOOKUP_TOPS),$(foreach seed,$(OOC_LOOKUP_SEEDS),ooc-lookup-run-$(top)-$(seed))); \
	    status=$$?; cat $(foreach top,$(OOC_LOOKUP_TOPS),$(foreach seed,$(OOC_LOOKUP_SEEDS),$(OOC_LOOKUP_DIR)/$(top)/seed$(seed)/fmax.txt)); \
	    exit $$status

# An out-of-context netlist has no pads, so the I/O register attribute is
# dropped here. The paths into the I/O cells are timed by the full run.
$(OOC_LOOKUP_DIR)/%.json: $(OOC_LOOKUP_SRC)
	mkdir -p $(OOC_LOOKUP_DIR)
	yosys -q -l $(OOC_LOOKUP_DIR)/$*.synth.log \
	    -p "read_verilog -I$(RTL_INC) $(OOC_LOOKUP_SRC); synth_ecp5 -nowidelut -top $*; setattr -unset syn_useioff; write_json $@.tmp" \
	    -p "tee -o $(OOC_LOOKUP_DIR)/$*.stat.txt stat"
	mv $@.tmp $@

# ooc-lookup-run-<top>-<seed>
ooc_lookup_top  = $(word 1,$(subst -, ,$*))
ooc_lookup_seed = $(word 2,$(subst -, ,$*))
ooc_lookup_mhz  = $(word 2,$(subst :, ,$(filter $(ooc_lookup_top):%,$(OOC_LOOKUP_UNITS))))
ooc_lookup_run  = $(OOC_LOOKUP_DIR)/$(ooc_lookup_top)/seed$(ooc_lookup_seed)

# A seed fails when nextpnr fails, when the routed figure for clk is missing
# or below the target, or when any endpoint misses the target in the report.
# The figures are kept before the status is passed on.
ooc-lookup-run-%:
	test -n "$(ooc_lookup_mhz)" -a -n "$(ooc_lookup_seed)"
	rm -rf $(ooc_lookup_run)
	mkdir -p $(ooc_lookup_run)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --placer static --freq $(ooc_lookup_mhz) --seed $(ooc_lookup_seed) --threads 1 \
	    --json $(OOC_LOOKUP_DIR)/$(ooc_lookup_top).json \
	    --report $(ooc_lookup_run)/report.json --detailed-timing-report \
	    --log $(ooc_lookup_run)/nextpnr.log > /dev/null 2>&1; \
	    echo $$? > $(ooc_lookup_run)/rc
	awk '/Routing complete/ { routed = 1 } routed && /Max frequency for clock/' $(ooc_lookup_run)/nextpnr.log \
	    | sed 's/^/$(ooc_lookup_top) seed $(ooc_lookup_seed): /' > $(ooc_lookup_run)/fmax.txt
	$(PYTHON) tb/lookup/endpoints.py --mhz $(ooc_lookup_mhz) $(ooc_lookup_run)/report.json \
	    > $(ooc_lookup_run)/endpoints.txt; echo $$? > $(ooc_lookup_run)/endpoints.rc
	head -n 12 $(ooc_lookup_run)/endpoints.txt
	grep -q "clock 'clk'" $(ooc_lookup_run)/fmax.txt
	awk -v target=$(ooc_lookup_mhz) '{ for (i = 1; i < NF; i++) if ($$(i + 1) == "MHz" && $$i + 0 < target) bad = 1 } END { exit bad }' \
	    $(ooc_lookup_run)/fmax.txt
	test "$$(cat $(ooc_lookup_run)/endpoints.rc)" = 0
	exit $$(cat $(ooc_lookup_run)/rc)
