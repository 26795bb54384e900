COVERAGE      := $(BUILD)/coverage
COVERAGE_BIN  := $(COVERAGE)/obj/tb_top
COVERAGE_GOAL ?= 90
COVERAGE_JOBS ?= 4
# sources whose simulated text holds only continuous assignments and
# instances, so Verilator gives them no line point; any other source without
# points fails the report
COVERAGE_NO_POINTS := rtl/top/mfib_clocks.v rtl/sram/mfib_sram_clock.v

.PHONY: coverage coverage-build coverage-report

coverage-build:
	@command -v verilator >/dev/null || { echo "coverage: verilator not found"; exit 1; }
	@mkdir -p $(COVERAGE)
	@verilator --binary --timing --coverage-line -O2 -CFLAGS -O2 -j $(COVERAGE_JOBS) --timescale 1ps/1fs \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
		-I$(RTL_INC) --top-module tb_top -Mdir $(COVERAGE)/obj -o tb_top \
		$(SIM_TOP_TB) $(RTL_SRC) > $(COVERAGE)/build.log 2>&1 \
		|| { tail -20 $(COVERAGE)/build.log; echo "coverage: verilator build failed"; exit 1; }

# one top-level scenario with its own data file; the scenario's own checks
# are kept beside it
coverage-case-%:
	@run=$(COVERAGE)/$*; rm -rf $$run; \
	$(PYTHON) tb/top/gen.py $* $$run > $(COVERAGE)/$*.gen.log 2>&1 \
		|| { cat $(COVERAGE)/$*.gen.log; echo "coverage: $*: generator failed"; exit 1; }; \
	rc=0; timeout $(SIM_TOP_LIMIT) $(COVERAGE_BIN) +dir=$$run +timeout_ns=$$(cat $$run/timeout.txt) \
		+verilator+error+limit+1000000 +verilator+coverage+file+$$run/coverage.dat > $$run/sim.log 2>&1 || rc=$$?; \
	echo $$rc > $$run/sim.rc; \
	$(PYTHON) tb/top/check.py $$run $* $$run/results.txt > $$run/check.log 2>&1 \
		|| echo "FAIL sim-top:$*:checker" >> $$run/results.txt

coverage: coverage-build
	@$(MAKE) --no-print-directory -j $(COVERAGE_JOBS) $(addprefix coverage-case-,$(SIM_TOP_CASES))
	@$(MAKE) --no-print-directory coverage-report

# every scenario must leave its data, and a scenario fails on any failed
# check that tests/known_misses.txt does not list
coverage-report:
	@mkdir -p $(RESULTS)
	@rm -f $(RESULTS)/coverage.txt $(COVERAGE)/merged.dat
	@awk '!/^#/ && NF {print $$1}' tests/known_misses.txt > $(COVERAGE)/known.txt
	@status=0; for case in $(SIM_TOP_CASES); do \
		if [ ! -s $(COVERAGE)/$$case/coverage.dat ]; then echo "coverage: $$case left no data"; status=1; \
		elif grep '^FAIL' $(COVERAGE)/$$case/results.txt | awk '{print $$2}' \
			| grep -qvxF -f $(COVERAGE)/known.txt; then echo "FAIL coverage:scenario-$$case"; \
		elif [ -s $(COVERAGE)/$$case/results.txt ]; then echo "PASS coverage:scenario-$$case"; \
		else echo "FAIL coverage:scenario-$$case"; fi; \
	done > $(COVERAGE)/scenarios.txt; cat $(COVERAGE)/scenarios.txt; exit $$status
	@verilator_coverage --write $(COVERAGE)/merged.dat $(foreach case,$(SIM_TOP_CASES),$(COVERAGE)/$(case)/coverage.dat) \
		> $(COVERAGE)/merge.log 2>&1 || { cat $(COVERAGE)/merge.log; echo "coverage: merge failed"; exit 1; }
	@rc=0; $(PYTHON) flow/coverage.py $(COVERAGE)/merged.dat --files $(RTL_SRC) --no-points $(COVERAGE_NO_POINTS) \
		--goal $(COVERAGE_GOAL) --report $(COVERAGE)/report.txt --uncovered $(COVERAGE)/uncovered.txt \
		--results $(COVERAGE)/units.txt || rc=$$?; \
	if [ $$rc -gt 1 ]; then echo "coverage: report could not be made"; exit 1; fi; \
	cat $(COVERAGE)/scenarios.txt $(COVERAGE)/units.txt > $(RESULTS)/coverage.txt; \
	echo "uncovered lines: $(COVERAGE)/uncovered.txt"; \
	grep '^FAIL' $(RESULTS)/coverage.txt; \
	! grep -q '^FAIL' $(RESULTS)/coverage.txt
