# out-of-context timing of the punt unit and the parser, outside CI. A seed
# fails when clk misses 167 MHz, and each target runs its four seeds side by
# side, one nextpnr and one core each, before it reports.
CROSS_OOC   := $(BUILD)/cross/ooc
CROSS_SEEDS ?= 1 2 3 4

.PHONY: ooc-cross ooc-punt ooc-parser
ooc-cross: ooc-punt ooc-parser

define cross_unit
	$(MAKE) --no-print-directory -k -j4 \
	    $(foreach seed,$(CROSS_SEEDS),$(CROSS_OOC)/$(1)/seed$(seed)/fmax.txt); \
	    status=$$?; cat $(foreach seed,$(CROSS_SEEDS),$(CROSS_OOC)/$(1)/seed$(seed)/fmax.txt); \
	    exit $$status
endef

define cross_synth
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)yosys.log \
	    -p "read_verilog -I$(RTL_INC) $<" \
	    -p "synth_ecp5 -nowidelut -top $(1) -json $@.tmp" \
	    -p "tee -o $(dir $@)utilization.txt stat"
	mv $@.tmp $@
endef

# the figures are kept before the exit status of nextpnr is passed on, and
# a log without a routed clk figure fails the seed
define cross_seed
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --placer static --freq 167 --seed $* --threads 1 \
	    --json $< --report $(dir $@)report.json --log $(dir $@)nextpnr.log > /dev/null 2>&1; \
	    echo $$? > $(dir $@)rc
	awk '/Routing complete/ { routed = 1 } routed && /Max frequency for clock/' \
	    $(dir $@)nextpnr.log | sed 's/^/$(1) seed $*: /' > $@
	grep -q "'clk'" $@
	exit $$(cat $(dir $@)rc)
endef

ooc-punt: $(CROSS_OOC)/mfib_punt/mfib_punt.json
	$(call cross_unit,mfib_punt)

ooc-parser: $(CROSS_OOC)/mfib_parser/mfib_parser.json
	$(call cross_unit,mfib_parser)

$(CROSS_OOC)/mfib_punt/mfib_punt.json: rtl/punt/mfib_punt.v
	$(call cross_synth,mfib_punt)

$(CROSS_OOC)/mfib_parser/mfib_parser.json: rtl/parser/mfib_parser.v
	$(call cross_synth,mfib_parser)

$(CROSS_OOC)/mfib_punt/seed%/fmax.txt: $(CROSS_OOC)/mfib_punt/mfib_punt.json
	$(call cross_seed,mfib_punt)

$(CROSS_OOC)/mfib_parser/seed%/fmax.txt: $(CROSS_OOC)/mfib_parser/mfib_parser.json
	$(call cross_seed,mfib_parser)
