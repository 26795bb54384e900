HOST_OOC   := $(BUILD)/host/ooc
HOST_SRC   := rtl/common/mfib_sync.v $(sort $(wildcard rtl/host/*.v))
HOST_SEED  ?= 1
HOST_SEEDS ?= 1 2 3 4

# outside CI. A seed fails when clk misses 167 MHz, and ooc-host-seeds runs
# every seed, one nextpnr and one core each, before it reports.
.PHONY: ooc-host ooc-host-seeds
ooc-host: ooc-host-seed-$(HOST_SEED)

ooc-host-seeds: $(HOST_OOC)/mfib_host.json
	$(MAKE) --no-print-directory -k -j4 $(foreach seed,$(HOST_SEEDS),ooc-host-seed-$(seed)); \
	    status=$$?; cat $(foreach seed,$(HOST_SEEDS),$(HOST_OOC)/seed$(seed)/fmax.txt); exit $$status

# an out-of-context netlist has no pads, so the MISO output cell register
# stays in the fabric here
$(HOST_OOC)/mfib_host.json: $(HOST_SRC)
	mkdir -p $(HOST_OOC)
	yosys -q -l $(HOST_OOC)/yosys.log \
		-p "read_verilog -I$(RTL_INC) $(HOST_SRC)" \
		-p "synth_ecp5 -nowidelut -top mfib_host; setattr -unset syn_useioff; write_json $@.tmp" \
		-p "tee -o $(HOST_OOC)/utilization.txt stat"
	mv $@.tmp $@

# sck gets its own 25 MHz, the default 167 MHz is for clk. The figures are
# kept before the exit status of nextpnr is passed on.
ooc-host-seed-%: $(HOST_OOC)/mfib_host.json
	rm -rf $(HOST_OOC)/seed$*
	mkdir -p $(HOST_OOC)/seed$*
	echo 'ctx.addClock("spi_sck", 25)' > $(HOST_OOC)/seed$*/clocks.py
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
		--placer static --freq 167 --seed $* --threads 1 \
		--pre-pack $(HOST_OOC)/seed$*/clocks.py \
		--json $< --report $(HOST_OOC)/seed$*/report.json \
		--log $(HOST_OOC)/seed$*/nextpnr.log > /dev/null 2>&1; \
	    echo $$? > $(HOST_OOC)/seed$*/rc
	awk '/Routing complete/ { routed = 1 } routed && /Max frequency for clock/' \
		$(HOST_OOC)/seed$*/nextpnr.log | sed 's/^/seed $*: /' > $(HOST_OOC)/seed$*/fmax.txt
	grep -q "'clk'" $(HOST_OOC)/seed$*/fmax.txt
	grep -q "'spi_sck'" $(HOST_OOC)/seed$*/fmax.txt
	cat $(HOST_OOC)/seed$*/fmax.txt
	exit $$(cat $(HOST_OOC)/seed$*/rc)
