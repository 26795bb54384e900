UNIT_SIZES := $(FLOW)/unit_sizes

TEST_STEPS += unit-sizes

# each lookup and egress unit synthesized alone against release 1.0: a count
# that grows by more than a tenth fails. A baseline a third smaller than the
# lookup unit must fail too.
.PHONY: unit-sizes
unit-sizes:
	@command -v yosys >/dev/null || { echo "unit-sizes: yosys not found"; exit 1; }
	@mkdir -p $(UNIT_SIZES) $(RESULTS)
	@rm -f $(RESULTS)/unit-sizes.txt
	@rc=0; $(PYTHON) flow/unit_sizes.py --rtl rtl --work $(UNIT_SIZES) --out $(UNIT_SIZES)/sizes.txt \
		--baseline runs/unit-sizes-1.0.txt --results unit-sizes \
		> $(UNIT_SIZES)/check.txt 2> $(UNIT_SIZES)/growth.txt || rc=$$?; \
	if [ $$rc -gt 1 ]; then cat $(UNIT_SIZES)/growth.txt; echo "unit-sizes: size check did not run"; exit 1; fi; \
	cat $(UNIT_SIZES)/check.txt >> $(RESULTS)/unit-sizes.txt
	@rc=0; $(PYTHON) flow/unit_sizes.py --rtl rtl --work $(UNIT_SIZES) --out $(UNIT_SIZES)/sizes_small.txt \
		--baseline tests/cases/unit_sizes_small.txt --results small \
		> $(UNIT_SIZES)/small.txt 2>/dev/null || rc=$$?; \
	if [ $$rc -gt 1 ]; then echo "unit-sizes: size check did not run on the small baseline"; exit 1; fi; \
	if grep -q '^FAIL small:mfib_lookup-tenth' $(UNIT_SIZES)/small.txt; then echo "PASS unit-sizes:small-baseline-fails"; \
	else echo "FAIL unit-sizes:small-baseline-fails"; fi >> $(RESULTS)/unit-sizes.txt
	@cat $(UNIT_SIZES)/growth.txt
