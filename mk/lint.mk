# shared by the flow fragments
FLOW         := $(BUILD)/flow
FLOW_TOP     := mfib_top
FLOW_CELLS   := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
FLOW_UNITS   := mfib_rx_mac mfib_parser mfib_lookup mfib_buffer mfib_egress mfib_punt mfib_host

# units not yet in rtl/ are taken from FLOW_STUBS when it is set, and every
# step then reports itself as stubbed
FLOW_STUBS   ?=
FLOW_MISSING := $(strip $(foreach unit,$(FLOW_UNITS),$(if $(shell grep -lE '^\s*module\s+$(unit)\b' $(RTL_SRC) /dev/null),,$(unit))))
FLOW_SRC     := $(RTL_SRC) $(if $(FLOW_STUBS),$(foreach unit,$(FLOW_MISSING),$(FLOW_STUBS)/$(unit).v))
FLOW_SPACE   := $(subst ,, )
FLOW_STUBBED := $(if $(FLOW_MISSING),$(if $(FLOW_STUBS),stubbed,missing)-$(subst $(FLOW_SPACE),+,$(FLOW_MISSING)))

TEST_STEPS += lint

.PHONY: lint lpf
lint:
	@command -v verilator >/dev/null || { echo "lint: verilator not found"; exit 1; }
	@test -f $(FLOW_CELLS) || { echo "lint: $(FLOW_CELLS) not found"; exit 1; }
	@mkdir -p $(FLOW)/lint $(RESULTS)
	@rm -f $(RESULTS)/lint.txt
	@rc=0; verilator --lint-only -Wall -I$(RTL_INC) --top-module $(FLOW_TOP) flow/lint.vlt $(FLOW_CELLS) $(FLOW_SRC) \
		> $(FLOW)/lint/verilator.log 2>&1 || rc=$$?; \
	if [ $$rc -ge 126 ]; then echo "lint: verilator did not run (exit $$rc)"; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "PASS lint:verilator"; else echo "FAIL lint:verilator"; fi >> $(RESULTS)/lint.txt
	@$(if $(FLOW_STUBBED),echo "FAIL lint:units-$(FLOW_STUBBED)" >> $(RESULTS)/lint.txt)
	@rc=0; $(PYTHON) flow/pincheck.py > $(FLOW)/lint/pincheck.log 2>&1 || rc=$$?; \
	if [ $$rc -gt 1 ]; then cat $(FLOW)/lint/pincheck.log; exit 1; fi; \
	if [ $$rc -eq 0 ]; then echo "PASS lint:pincheck"; else echo "FAIL lint:pincheck"; fi >> $(RESULTS)/lint.txt
	@$(PYTHON) flow/gen_lpf.py $(FLOW)/lint/mfib.lpf || exit 1; \
	if cmp -s $(FLOW)/lint/mfib.lpf constraints/mfib.lpf; then echo "PASS lint:lpf-generated"; else echo "FAIL lint:lpf-generated"; fi >> $(RESULTS)/lint.txt
	@for case in tests/cases/pins_*.txt; do \
		name=$$(basename $$case .txt); rc=0; \
		$(PYTHON) flow/pincheck.py --case $$case > $(FLOW)/lint/$$name.log 2>&1 || rc=$$?; \
		if [ $$rc -gt 1 ]; then cat $(FLOW)/lint/$$name.log; exit 1; fi; \
		if [ $$rc -eq 0 ]; then echo "PASS lint:pincheck-rejects-$$name"; else echo "FAIL lint:pincheck-rejects-$$name"; fi >> $(RESULTS)/lint.txt; \
	done
	@rc=0; $(PYTHON) flow/doccheck.py doc/*.rst > $(FLOW)/lint/doccheck.txt 2> $(FLOW)/lint/doccheck.log || rc=$$?; \
	if [ $$rc -gt 1 ]; then cat $(FLOW)/lint/doccheck.txt $(FLOW)/lint/doccheck.log; exit 1; fi; \
	sed 's/^\(PASS\|FAIL\) /\1 lint:doc-/' $(FLOW)/lint/doccheck.txt >> $(RESULTS)/lint.txt
	@rc=0; $(PYTHON) flow/doccheck.py tests/cases/doc_malformed.rst > /dev/null 2>&1 || rc=$$?; \
	if [ $$rc -gt 1 ]; then echo "lint: flow/doccheck.py did not run"; exit 1; fi; \
	if [ $$rc -eq 1 ]; then echo "PASS lint:doccheck-rejects-malformed"; else echo "FAIL lint:doccheck-rejects-malformed"; fi >> $(RESULTS)/lint.txt
	@cat $(RESULTS)/lint.txt

lpf:
	$(PYTHON) flow/gen_lpf.py constraints/mfib.lpf
