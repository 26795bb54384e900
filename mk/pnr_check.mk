PNR_CHECK := $(FLOW)/pnr_check

TEST_STEPS += pnr-check

# flow/pnr_report.py on small runs: a clean one must pass, one with a hold
# violation that the router reports must fail hold and its crossing into an
# unconstrained clock, one with a capture clock
# built in fabric must fail the global clock check, and the clean log cut
# before its timing section must fail the timing lines and hold
.PHONY: pnr-check
pnr-check:
	@command -v nextpnr-ecp5 >/dev/null || { echo "pnr-check: nextpnr-ecp5 not found"; exit 1; }
	@rm -rf $(PNR_CHECK)
	@mkdir -p $(RESULTS)
	@for design in clean planted late_capture; do \
		mkdir -p $(PNR_CHECK)/$$design; \
		yosys -q -p "read_verilog tests/cases/pnr_hold/$$design.v" \
			-p "synth_ecp5 -top $$design -json $(PNR_CHECK)/$$design/netlist.json" \
			> $(PNR_CHECK)/$$design/yosys.log 2>&1 || { echo "pnr-check: yosys failed on $$design"; exit 1; }; \
		nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf tests/cases/pnr_hold/pins.lpf \
			--json $(PNR_CHECK)/$$design/netlist.json --seed 1 --threads 1 \
			--report $(PNR_CHECK)/$$design/report.json --detailed-timing-report \
			--write $(PNR_CHECK)/$$design/routed.json --log $(PNR_CHECK)/$$design/nextpnr.log \
			> /dev/null 2>&1; echo $$? > $(PNR_CHECK)/$$design/rc; \
	done
	@cp -r $(PNR_CHECK)/clean $(PNR_CHECK)/truncated
	@sed -i '/Routing complete/q' $(PNR_CHECK)/truncated/nextpnr.log
	@echo 0 > $(PNR_CHECK)/truncated/rc
	@for design in clean planted late_capture truncated; do \
		$(PYTHON) flow/pnr_report.py --dir $(PNR_CHECK)/$$design --lpf tests/cases/pnr_hold/pins.lpf \
			--results $$design > $(PNR_CHECK)/$$design/results.txt \
			|| { echo "pnr-check: flow/pnr_report.py failed on $$design"; exit 1; }; \
	done
	@{ ! grep -q "FAIL" $(PNR_CHECK)/clean/results.txt && grep -q "PASS clean:hold" $(PNR_CHECK)/clean/results.txt \
		&& echo "PASS pnr-check:clean-passes" || echo "FAIL pnr-check:clean-passes"; \
	  grep -q "FAIL planted:hold" $(PNR_CHECK)/planted/results.txt \
		&& grep -q "Hold/min time violation" $(PNR_CHECK)/planted/nextpnr.log \
		&& echo "PASS pnr-check:planted-hold-fails" || echo "FAIL pnr-check:planted-hold-fails"; \
	  grep -q "FAIL planted:crossing-clk-delayed\[16\]" $(PNR_CHECK)/planted/results.txt \
		&& echo "PASS pnr-check:unbounded-crossing-fails" || echo "FAIL pnr-check:unbounded-crossing-fails"; \
	  grep -q "FAIL late_capture:clocks-on-globals" $(PNR_CHECK)/late_capture/results.txt \
		&& echo "PASS pnr-check:fabric-clock-fails" || echo "FAIL pnr-check:fabric-clock-fails"; \
	  grep -q "FAIL truncated:timing-line-clk" $(PNR_CHECK)/truncated/results.txt \
		&& grep -q "FAIL truncated:hold" $(PNR_CHECK)/truncated/results.txt \
		&& echo "PASS pnr-check:truncated-fails" || echo "FAIL pnr-check:truncated-fails"; \
	} > $(RESULTS)/pnr-check.txt
	@cat $(RESULTS)/pnr-check.txt
