HOST_OOC := $(BUILD)/host/ooc
HOST_SRC := rtl/common/mfib_sync.v $(sort $(wildcard rtl/host/*.v))

.PHONY: ooc-host
ooc-host:
	mkdir -p $(HOST_OOC)
	yosys -q -l $(HOST_OOC)/yosys.log \
		-p "read_verilog -I$(RTL_INC) $(HOST_SRC)" \
		-p "synth_ecp5 -nowidelut -top mfib_host -json $(HOST_OOC)/mfib_host.json" \
		-p "tee -o $(HOST_OOC)/utilization.txt stat"
	# sck gets its own 25 MHz, the default 167 MHz is for clk
	echo 'ctx.addClock("spi_sck", 25)' > $(HOST_OOC)/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
		--placer static --freq 167 --pre-pack $(HOST_OOC)/clocks.py \
		--json $(HOST_OOC)/mfib_host.json \
		--report $(HOST_OOC)/report.json \
		--log $(HOST_OOC)/nextpnr.log
