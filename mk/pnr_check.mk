PNR_CHECK := $(FLOW)/pnr_check

TEST_STEPS += pnr-check

# flow/pnr_report.py on small runs: a clean one must pass, one with a hold
# violation that the router reports must fail hold and its crossing into an
# unconstrained clock, one with a capture clock built in fabric must fail
# the global clock check, and the clean log cut before its timing section
# must fail the timing lines and hold
#
# the crossing runs carry a gray count from a 10 ns to a 40 ns clock and a
# handshake back. Routed direct, every crossing must pass. With the count
# delayed to between the two periods, the data past two fast periods and
# one register crossing that the table leaves out, those three must fail.
# The request must fail through one stage, and with logic between its two
# stages. A second load on a first stage of the gray count must fail, and
# pass where the table names it. A table row that no routed path takes, and
# a first-stage load named for a crossing without a synchronizer, must
# fail. A report whose launching clocks disagree with the netlist must
# fail, the crossing tables of the clock and reset plan must agree with the
# constraints, and a table that gives the gray count the capturing period
# must not.
#
# a distributed RAM and a block RAM written on one clock and read on the
# other must give no crossing path, which is why the clock and reset plan
# leaves the FIFO data words without a routed bound
#
# the release runs clear registers of the 40 ns clock from a pin, as CS_N
# clears the SPI receiver. Routed direct the release must pass, delayed to
# between its bound and the period it must fail, and a second path from the
# pin into a data input of a cleared register must fail. The plan's CS_N row
# must fail at one period, and so must a bound whose t_CSS or recovery time
# cannot be read.
#
# name, then the parameters of tests/cases/pnr_crossing/crossing.v, or of
# release.v for a name that starts with release
PNR_CHECK_CROSSING := good:STRAY=0 slow:GRAY_DELAY=40:DATA_DELAY=60:STRAY=1 single:REQUEST_STAGES=1 \
	gated:REQUEST_LOGIC=1 tapped:GRAY_TAP=1 \
	release_direct:CLEAR_DELAY=0 release_late:CLEAR_DELAY=60 release_sampled:SAMPLED=1

.PHONY: pnr-check
pnr-check:
	@command -v nextpnr-ecp5 >/dev/null || { echo "pnr-check: nextpnr-ecp5 not found"; exit 1; }
	@rm -rf $(PNR_CHECK)
	@mkdir -p $(RESULTS)
	@for design in clean planted late_capture $(PNR_CHECK_CROSSING) memories; do \
		name=$${design%%:*}; \
		mkdir -p $(PNR_CHECK)/$$name; \
		if [ "$$name" = memories ]; then \
			source=tests/cases/pnr_crossing/memories.v; top=memories; lpf=tests/cases/pnr_crossing/pins.lpf; delays=""; \
		elif [ "$$name" = "$$design" ]; then \
			source="tests/cases/pnr_hold/$$design.v"; top=$$design; lpf=tests/cases/pnr_hold/pins.lpf; delays=""; \
		else \
			source=tests/cases/pnr_crossing/crossing.v; top=crossing; lpf=tests/cases/pnr_crossing/pins.lpf; \
			case $$name in release*) source="$$source tests/cases/pnr_crossing/release.v"; top=release;; esac; \
			delays="chparam $$(echo $${design#*:} | tr : '\n' | sed 's/=/ /; s/^/-set /' | tr '\n' ' ') $$top"; \
		fi; \
		yosys -q -p "read_verilog $$source" -p "$$delays" \
			-p "synth_ecp5 -top $$top -json $(PNR_CHECK)/$$name/netlist.json" \
			> $(PNR_CHECK)/$$name/yosys.log 2>&1 || { echo "pnr-check: yosys failed on $$name"; exit 1; }; \
		nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf $$lpf \
			--json $(PNR_CHECK)/$$name/netlist.json --seed 1 --threads 1 \
			--report $(PNR_CHECK)/$$name/report.json --detailed-timing-report \
			--write $(PNR_CHECK)/$$name/routed.json --log $(PNR_CHECK)/$$name/nextpnr.log \
			> /dev/null 2>&1; echo $$? > $(PNR_CHECK)/$$name/rc; \
	done
	@cp -r $(PNR_CHECK)/clean $(PNR_CHECK)/truncated
	@sed -i '/Routing complete/q' $(PNR_CHECK)/truncated/nextpnr.log
	@echo 0 > $(PNR_CHECK)/truncated/rc
	@cp -r $(PNR_CHECK)/good $(PNR_CHECK)/relabelled
	@cp -r $(PNR_CHECK)/tapped $(PNR_CHECK)/listed
	@cp -r $(PNR_CHECK)/good $(PNR_CHECK)/stale
	@sed -i 's/"<async>"/"posedge $$glbnet$$clk_fast$$TRELLIS_IO_IN"/g' $(PNR_CHECK)/relabelled/report.json
	@for design in clean planted late_capture truncated; do \
		$(PYTHON) flow/pnr_report.py --dir $(PNR_CHECK)/$$design --lpf tests/cases/pnr_hold/pins.lpf \
			--crossings tests/cases/pnr_hold/crossings.rst --results $$design > $(PNR_CHECK)/$$design/results.txt \
			|| { echo "pnr-check: flow/pnr_report.py failed on $$design"; exit 1; }; \
	done
	@for design in good slow single gated tapped relabelled; do \
		$(PYTHON) flow/pnr_report.py --dir $(PNR_CHECK)/$$design --lpf tests/cases/pnr_crossing/pins.lpf \
			--crossings tests/cases/pnr_crossing/crossings.rst --results $$design > $(PNR_CHECK)/$$design/results.txt \
			|| { echo "pnr-check: flow/pnr_report.py failed on $$design"; exit 1; }; \
	done
	@$(PYTHON) flow/pnr_report.py --dir $(PNR_CHECK)/listed --lpf tests/cases/pnr_crossing/pins.lpf \
		--crossings tests/cases/pnr_crossing/tapped.rst --results listed > $(PNR_CHECK)/listed/results.txt \
		|| { echo "pnr-check: flow/pnr_report.py failed on listed"; exit 1; }
	@$(PYTHON) flow/pnr_report.py --dir $(PNR_CHECK)/stale --lpf tests/cases/pnr_crossing/pins.lpf \
		--crossings tests/cases/pnr_crossing/stale.rst --results stale > $(PNR_CHECK)/stale/results.txt \
		|| { echo "pnr-check: flow/pnr_report.py failed on stale"; exit 1; }
	@for design in release_direct release_late release_sampled; do \
		$(PYTHON) flow/pnr_report.py --dir $(PNR_CHECK)/$$design --lpf tests/cases/pnr_crossing/pins.lpf \
			--crossings tests/cases/pnr_crossing/release.rst --results $$design > $(PNR_CHECK)/$$design/results.txt \
			|| { echo "pnr-check: flow/pnr_report.py failed on $$design"; exit 1; }; \
	done
	@$(PYTHON) flow/pnr_report.py --dir $(PNR_CHECK)/memories --lpf tests/cases/pnr_crossing/pins.lpf \
		--crossings tests/cases/pnr_crossing/memories.rst --results memories > $(PNR_CHECK)/memories/results.txt \
		|| { echo "pnr-check: flow/pnr_report.py failed on memories"; exit 1; }
	@$(PYTHON) flow/pnr_report.py --check-table --crossings doc/clocks_resets.rst --lpf constraints/mfib.lpf \
		--results plan > $(PNR_CHECK)/plan.txt 2> $(PNR_CHECK)/plan.log \
		|| { echo "pnr-check: flow/pnr_report.py failed on the clock and reset plan"; exit 1; }
	@$(PYTHON) flow/pnr_report.py --check-table --crossings tests/cases/pnr_crossing/wrong_bound.rst \
		--lpf tests/cases/pnr_crossing/pins.lpf --results wrong_bound > $(PNR_CHECK)/wrong_bound.txt \
		2> $(PNR_CHECK)/wrong_bound.log || { echo "pnr-check: flow/pnr_report.py failed on wrong_bound"; exit 1; }
	@sed '/^SPI CS_N clear /s/  [0-9]*\.[0-9][0-9]$$/  40.00/' doc/clocks_resets.rst > $(PNR_CHECK)/old_bound.rst
	@sed '/^t_CSS /d' doc/interface.rst > $(PNR_CHECK)/no_setup.rst
	@sed '/^t_CSS /s/>= /=> /' doc/interface.rst > $(PNR_CHECK)/bad_setup.rst
	@echo '{}' > $(PNR_CHECK)/no_recovery.json
	@for variant in old_bound:--crossings=$(PNR_CHECK)/old_bound.rst no_setup:--interface=$(PNR_CHECK)/no_setup.rst \
			bad_setup:--interface=$(PNR_CHECK)/bad_setup.rst no_timing:--timing=$(PNR_CHECK)/none.json \
			no_recovery:--timing=$(PNR_CHECK)/no_recovery.json; do \
		name=$${variant%%:*}; \
		$(PYTHON) flow/pnr_report.py --check-table --crossings doc/clocks_resets.rst --lpf constraints/mfib.lpf \
			$${variant#*:} --results $$name > $(PNR_CHECK)/$$name.txt 2> $(PNR_CHECK)/$$name.log \
			|| { echo "pnr-check: flow/pnr_report.py failed on $$name"; exit 1; }; \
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
	  ! grep -q "FAIL" $(PNR_CHECK)/good/results.txt \
		&& grep -q "PASS good:crossing-gray-count" $(PNR_CHECK)/good/results.txt \
		&& grep -q "PASS good:crossing-request-data" $(PNR_CHECK)/good/results.txt \
		&& echo "PASS pnr-check:crossing-good-passes" || echo "FAIL pnr-check:crossing-good-passes"; \
	  grep -q "FAIL slow:crossing-gray-count" $(PNR_CHECK)/slow/results.txt \
		&& awk '/^gray count / { found = 1; inside = $$8 > 10 && $$8 < 40 } END { exit !(found && inside) }' \
			$(PNR_CHECK)/slow/summary.txt \
		&& grep -q "^gray count .* over the bound" $(PNR_CHECK)/slow/summary.txt \
		&& echo "PASS pnr-check:gray-between-periods-fails" || echo "FAIL pnr-check:gray-between-periods-fails"; \
	  grep -q "FAIL slow:crossing-request-data" $(PNR_CHECK)/slow/results.txt \
		&& echo "PASS pnr-check:handshake-data-fails" || echo "FAIL pnr-check:handshake-data-fails"; \
	  grep -q "FAIL slow:crossing-unclassified" $(PNR_CHECK)/slow/results.txt \
		&& grep -q "unclassified crossing clk_fast -> clk_slow: count.* -> stray" $(PNR_CHECK)/slow/summary.txt \
		&& echo "PASS pnr-check:unclassified-fails" || echo "FAIL pnr-check:unclassified-fails"; \
	  grep -qx "FAIL single:crossing-request" $(PNR_CHECK)/single/results.txt \
		&& grep -qx "PASS single:crossing-gray-count" $(PNR_CHECK)/single/results.txt \
		&& grep -q "synchronizer not found: request: request_meta.*: the first stage also drives" \
			$(PNR_CHECK)/single/summary.txt \
		&& echo "PASS pnr-check:one-stage-fails" || echo "FAIL pnr-check:one-stage-fails"; \
	  grep -qx "FAIL gated:crossing-request" $(PNR_CHECK)/gated/results.txt \
		&& grep -qx "PASS gated:crossing-gray-count" $(PNR_CHECK)/gated/results.txt \
		&& grep -q "synchronizer not found: request: request_meta.*: the first stage also drives" \
			$(PNR_CHECK)/gated/summary.txt \
		&& echo "PASS pnr-check:logic-between-stages-fails" || echo "FAIL pnr-check:logic-between-stages-fails"; \
	  grep -qx "FAIL tapped:crossing-gray-count" $(PNR_CHECK)/tapped/results.txt \
		&& grep -qx "PASS tapped:crossing-request" $(PNR_CHECK)/tapped/results.txt \
		&& grep -q "synchronizer not found: gray count: gray_meta.*: the first stage drives 2 registers" \
			$(PNR_CHECK)/tapped/summary.txt \
		&& echo "PASS pnr-check:second-load-fails" || echo "FAIL pnr-check:second-load-fails"; \
	  ! grep -q "FAIL" $(PNR_CHECK)/listed/results.txt \
		&& grep -qx "PASS listed:crossing-gray-count" $(PNR_CHECK)/listed/results.txt \
		&& echo "PASS pnr-check:listed-load-passes" || echo "FAIL pnr-check:listed-load-passes"; \
	  grep -qx "FAIL stale:crossing-spare-request" $(PNR_CHECK)/stale/results.txt \
		&& grep -qx "PASS stale:crossing-request" $(PNR_CHECK)/stale/results.txt \
		&& grep -qx "FAIL stale:crossing-table" $(PNR_CHECK)/stale/results.txt \
		&& grep -q "crossing table: request data: other loads" $(PNR_CHECK)/stale/summary.txt \
		&& echo "PASS pnr-check:stale-rows-fail" || echo "FAIL pnr-check:stale-rows-fail"; \
	  ! grep -q "FAIL" $(PNR_CHECK)/memories/results.txt \
		&& grep -qx "PASS memories:crossing-unclassified" $(PNR_CHECK)/memories/results.txt \
		&& grep -q '"type": "TRELLIS_RAMW"' $(PNR_CHECK)/memories/routed.json \
		&& grep -q '"type": "DP16KD"' $(PNR_CHECK)/memories/routed.json \
		&& echo "PASS pnr-check:memory-words-untimed" || echo "FAIL pnr-check:memory-words-untimed"; \
	  grep -q "FAIL relabelled:crossing-trace" $(PNR_CHECK)/relabelled/results.txt \
		&& echo "PASS pnr-check:relabelled-report-fails" || echo "FAIL pnr-check:relabelled-report-fails"; \
	  grep -qx "PASS plan:crossing-table" $(PNR_CHECK)/plan.txt \
		&& echo "PASS pnr-check:plan-table-passes" || echo "FAIL pnr-check:plan-table-passes"; \
	  grep -qx "FAIL wrong_bound:crossing-table" $(PNR_CHECK)/wrong_bound.txt \
		&& echo "PASS pnr-check:wrong-bound-fails" || echo "FAIL pnr-check:wrong-bound-fails"; \
	  ! grep -q "FAIL" $(PNR_CHECK)/release_direct/results.txt \
		&& grep -qx "PASS release_direct:crossing-select-clear" $(PNR_CHECK)/release_direct/results.txt \
		&& grep -q "^select clear .* 19\.71 " $(PNR_CHECK)/release_direct/summary.txt \
		&& echo "PASS pnr-check:release-direct-passes" || echo "FAIL pnr-check:release-direct-passes"; \
	  grep -qx "FAIL release_late:crossing-select-clear" $(PNR_CHECK)/release_late/results.txt \
		&& grep -qx "PASS release_late:crossing-unclassified" $(PNR_CHECK)/release_late/results.txt \
		&& awk '/^select clear / { found = 1; inside = $$9 > $$10 && $$9 < 40 } END { exit !(found && inside) }' \
			$(PNR_CHECK)/release_late/summary.txt \
		&& grep -q "^select clear .* over the bound" $(PNR_CHECK)/release_late/summary.txt \
		&& echo "PASS pnr-check:release-between-bound-and-period-fails" \
		|| echo "FAIL pnr-check:release-between-bound-and-period-fails"; \
	  grep -qx "FAIL release_sampled:crossing-select-clear" $(PNR_CHECK)/release_sampled/results.txt \
		&& grep -q "^release not at a clear input: select clear: .*: \(M\|DI\) of a TRELLIS_FF" \
			$(PNR_CHECK)/release_sampled/summary.txt \
		&& echo "PASS pnr-check:release-into-data-fails" || echo "FAIL pnr-check:release-into-data-fails"; \
	  grep -qx "FAIL old_bound:crossing-table" $(PNR_CHECK)/old_bound.txt \
		&& grep -q "^SPI CS_N clear .* CS_N release  *40\.00$$" $(PNR_CHECK)/old_bound.rst \
		&& grep -q "^SPI CS_N clear: stated bound" $(PNR_CHECK)/old_bound.log \
		&& echo "PASS pnr-check:release-old-bound-fails" || echo "FAIL pnr-check:release-old-bound-fails"; \
	  grep -qx "FAIL no_setup:crossing-table" $(PNR_CHECK)/no_setup.txt \
		&& grep -q "no t_CSS row" $(PNR_CHECK)/no_setup.log \
		&& grep -qx "FAIL bad_setup:crossing-table" $(PNR_CHECK)/bad_setup.txt \
		&& grep -q "t_CSS limit '=> " $(PNR_CHECK)/bad_setup.log \
		&& echo "PASS pnr-check:release-setup-unread-fails" || echo "FAIL pnr-check:release-setup-unread-fails"; \
	  grep -qx "FAIL no_timing:crossing-table" $(PNR_CHECK)/no_timing.txt \
		&& grep -q "none.json" $(PNR_CHECK)/no_timing.log \
		&& grep -qx "FAIL no_recovery:crossing-table" $(PNR_CHECK)/no_recovery.txt \
		&& grep -q "no LSR setup" $(PNR_CHECK)/no_recovery.log \
		&& echo "PASS pnr-check:release-recovery-unread-fails" || echo "FAIL pnr-check:release-recovery-unread-fails"; \
	} > $(RESULTS)/pnr-check.txt
	@cat $(RESULTS)/pnr-check.txt
