OOC_LOOKUP_DIR := $(BUILD)/lookup/ooc
OOC_LOOKUP_SRC := rtl/common/mfib_sync.v rtl/common/mfib_flush_fsm.v \
                  rtl/common/mfib_async_fifo.v $(wildcard rtl/lookup/*.v rtl/sram/*.v)

# the engine at 125 MHz (93.75 MHz in the design), the controller at 200 MHz
# (150 MHz in the design)
OOC_LOOKUP_UNITS := mfib_lookup_engine:125 mfib_sram_ctrl:200 mfib_lookup_core:167

.PHONY: ooc-lookup
ooc-lookup: $(foreach unit,$(OOC_LOOKUP_UNITS),$(OOC_LOOKUP_DIR)/$(word 1,$(subst :, ,$(unit))).log)
	cat $(OOC_LOOKUP_DIR)/*.fmax

# An out-of-context netlist has no pads, so the I/O register attribute is
# dropped here. The paths into the I/O cells are timed by the full run.
$(OOC_LOOKUP_DIR)/%.json: $(OOC_LOOKUP_SRC)
	mkdir -p $(OOC_LOOKUP_DIR)
	yosys -q -l $(OOC_LOOKUP_DIR)/$*.synth.log \
	    -p "read_verilog -I$(RTL_INC) $(OOC_LOOKUP_SRC); synth_ecp5 -nowidelut -top $*; setattr -unset syn_useioff; write_json $@"

# nextpnr fails the run when a clock misses its target
$(OOC_LOOKUP_DIR)/%.log: $(OOC_LOOKUP_DIR)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq $(word 2,$(subst :, ,$(filter $*:%,$(OOC_LOOKUP_UNITS)))) \
	    --json $< --report $(OOC_LOOKUP_DIR)/$*.report.json --quiet --log $@.tmp
	grep "Max frequency for clock" $@.tmp | tail -n 2 > $(OOC_LOOKUP_DIR)/$*.fmax
	mv $@.tmp $@
