TEST_STEPS += mutate

FLOW_MUTATE := $(FLOW)/mutate

.PHONY: mutate
mutate:
	@command -v verilator >/dev/null || { echo "mutate: verilator not found"; exit 1; }
	@test -f tests/mutations.tsv || { echo "mutate: tests/mutations.tsv not found"; exit 1; }
	@mkdir -p $(FLOW_MUTATE) $(RESULTS)
	@$(PYTHON) flow/mutate.py run --build $(FLOW_MUTATE) \
		--python $(if $(findstring /,$(PYTHON)),$(abspath $(PYTHON)),$(PYTHON)) \
		$(if $(FLOW_STUBS),--stubs $(abspath $(FLOW_STUBS))) > $(RESULTS)/mutate.txt \
		|| { echo "mutate: flow/mutate.py did not run"; exit 1; }
	@cat $(RESULTS)/mutate.txt
