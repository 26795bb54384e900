TEST_STEPS += mutate

FLOW_MUTATE := $(FLOW)/mutate
MUTATE_CASE := tests/cases/mutate_uncaught.tsv

# cores that the copies may keep busy together; empty takes the job slots
# of a parallel make, or else every core
MUTATE_JOBS ?=
MUTATE_ARGS  = --python $(if $(findstring /,$(PYTHON)),$(abspath $(PYTHON)),$(PYTHON)) \
               $(if $(FLOW_STUBS),--stubs $(abspath $(FLOW_STUBS))) \
               $(if $(MUTATE_JOBS),-j $(MUTATE_JOBS))

# every row of the case table is a fault that nothing can catch, so the
# script must fail each one
.PHONY: mutate
mutate:
	@command -v verilator >/dev/null || { echo "mutate: verilator not found"; exit 1; }
	@test -f tests/mutations.tsv || { echo "mutate: tests/mutations.tsv not found"; exit 1; }
	@test -f $(MUTATE_CASE) || { echo "mutate: $(MUTATE_CASE) not found"; exit 1; }
	@mkdir -p $(FLOW_MUTATE) $(RESULTS)
	@$(PYTHON) flow/mutate.py run --build $(FLOW_MUTATE) $(MUTATE_ARGS) > $(RESULTS)/mutate.txt \
		|| { echo "mutate: flow/mutate.py did not run"; exit 1; }

	@$(PYTHON) flow/mutate.py run --build $(FLOW_MUTATE)/uncaught --table $(MUTATE_CASE) $(MUTATE_ARGS) \
		> $(FLOW_MUTATE)/uncaught.txt || { echo "mutate: flow/mutate.py did not run on $(MUTATE_CASE)"; exit 1; }
	@ids=$$(awk -F'\t' '$$1 ~ /^U[0-9]+$$/ {print $$1}' $(MUTATE_CASE)); \
	test -n "$$ids" || echo "FAIL mutate:rejects-no-case" >> $(RESULTS)/mutate.txt; \
	for id in $$ids; do \
		if grep -qx "FAIL mutate:$$id" $(FLOW_MUTATE)/uncaught.txt; then echo "PASS mutate:rejects-$$id"; \
		else echo "FAIL mutate:rejects-$$id"; fi; \
	done >> $(RESULTS)/mutate.txt
	@tail -1 $(FLOW_MUTATE)/mutate.log
	@cat $(RESULTS)/mutate.txt
