TEST_STEPS += synth-pack

FLOW_SYNTH := $(FLOW)/synth

.PHONY: synth-pack
synth-pack:
	@command -v yosys >/dev/null || { echo "synth-pack: yosys not found"; exit 1; }
	@command -v nextpnr-ecp5 >/dev/null || { echo "synth-pack: nextpnr-ecp5 not found"; exit 1; }
	@mkdir -p $(FLOW_SYNTH) $(RESULTS)
	@rm -f $(RESULTS)/synth-pack.txt $(FLOW_SYNTH)/mfib_top.json
	@$(if $(FLOW_STUBBED),echo "FAIL synth-pack:units-$(FLOW_STUBBED)" >> $(RESULTS)/synth-pack.txt)
	@start=$$(date +%s); rc=0; \
	yosys -q -l $(FLOW_SYNTH)/yosys.log -p "read_verilog -I$(RTL_INC) $(FLOW_SRC); script flow/synth.ys; write_json $(FLOW_SYNTH)/mfib_top.json" \
		> /dev/null 2>&1 || rc=$$?; \
	echo "yosys: $$(( $$(date +%s) - start )) s, exit $$rc" > $(FLOW_SYNTH)/time.txt; \
	if [ $$rc -ge 126 ]; then echo "synth-pack: yosys did not run (exit $$rc)"; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "PASS synth-pack:yosys"; else echo "FAIL synth-pack:yosys"; fi >> $(RESULTS)/synth-pack.txt
	@if [ -f $(FLOW_SYNTH)/mfib_top.json ]; then \
		start=$$(date +%s); rc=0; \
		nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/mfib.lpf --json $(FLOW_SYNTH)/mfib_top.json \
			--pack-only --log $(FLOW_SYNTH)/pack.log > /dev/null 2>&1 || rc=$$?; \
		echo "nextpnr pack: $$(( $$(date +%s) - start )) s, exit $$rc" >> $(FLOW_SYNTH)/time.txt; \
		if [ $$rc -ge 126 ]; then echo "synth-pack: nextpnr did not run (exit $$rc)"; exit 1; fi; \
		if [ $$rc -eq 0 ]; then echo "PASS synth-pack:nextpnr-pack"; else echo "FAIL synth-pack:nextpnr-pack"; fi >> $(RESULTS)/synth-pack.txt; \
		$(PYTHON) flow/utilization.py --netlist $(FLOW_SYNTH)/mfib_top.json --log $(FLOW_SYNTH)/pack.log \
			--out $(FLOW_SYNTH)/utilization.txt --results synth-pack >> $(RESULTS)/synth-pack.txt || exit 1; \
		$(PYTHON) flow/ebr_check.py $(FLOW_SYNTH)/mfib_top.json > $(FLOW_SYNTH)/ebr_check.log 2>&1; rc=$$?; \
		if [ $$rc -gt 1 ]; then cat $(FLOW_SYNTH)/ebr_check.log; exit 1; fi; \
		if [ $$rc -eq 0 ]; then echo "PASS synth-pack:top-table-inputs-sync"; else echo "FAIL synth-pack:top-table-inputs-sync"; fi >> $(RESULTS)/synth-pack.txt; \
	else \
		echo "FAIL synth-pack:nextpnr-pack" >> $(RESULTS)/synth-pack.txt; \
		echo "FAIL synth-pack:top-table-inputs-sync" >> $(RESULTS)/synth-pack.txt; \
	fi
	@cat $(FLOW_SYNTH)/time.txt $(RESULTS)/synth-pack.txt
