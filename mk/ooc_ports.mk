# out-of-context timing of the port units, outside CI
OOC_PORTS_DIR   := $(BUILD)/ports/ooc
OOC_PORTS_UNITS := mfib_rx_mac mfib_parser mfib_key_stage mfib_egress
OOC_PORTS_RTL   := rtl/mac/mfib_crc32_byte.v rtl/mac/mfib_rx_mac.v rtl/parser/mfib_parser.v \
                   rtl/top/mfib_key_stage.v \
                   rtl/egress/mfib_egress.v rtl/common/mfib_async_fifo.v \
                   rtl/common/mfib_flush_fsm.v rtl/common/mfib_sync.v rtl/common/mfib_reset_sync.v

.PHONY: ooc-ports
.SECONDARY: $(foreach unit,$(OOC_PORTS_UNITS),$(OOC_PORTS_DIR)/$(unit).json)
ooc-ports: $(foreach unit,$(OOC_PORTS_UNITS),$(OOC_PORTS_DIR)/$(unit).timing)
	cat $^

# The DDR cells must sit in I/O tiles, which an out-of-context run has none
# of, so their pins are turned into ports of the unit before synthesis.
$(OOC_PORTS_DIR)/%.json: $(OOC_PORTS_RTL)
	mkdir -p $(OOC_PORTS_DIR)
	yosys -q -l $(OOC_PORTS_DIR)/$*.yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_verilog -I$(RTL_INC) $(OOC_PORTS_RTL); hierarchy -top $*; proc; flatten; \
	    expose -evert t:IDDRX1F t:ODDRX1F; delete -port w:*.SCLK w:*.RST; synth_ecp5 -nowidelut -top $* -json $@; \
	    tee -o $(OOC_PORTS_DIR)/$*.stat stat"

$(OOC_PORTS_DIR)/%.timing: $(OOC_PORTS_DIR)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
	    --freq 167 --json $< --report $(OOC_PORTS_DIR)/$*.report.json \
	    -l $(OOC_PORTS_DIR)/$*.nextpnr.log > /dev/null 2>&1 || true
	grep -q "Program finished normally" $(OOC_PORTS_DIR)/$*.nextpnr.log
	awk '/Routing complete/ { routed = 1 } routed && /Max frequency for clock/' \
	    $(OOC_PORTS_DIR)/$*.nextpnr.log | sed 's/^/$*: /' > $@
