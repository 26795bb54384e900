TEST_STEPS += sw-test

.PHONY: sw-test
sw-test:
	mkdir -p $(BUILD)/sw $(RESULTS)
	rm -f $(BUILD)/sw/junit.xml
	-$(PYTHON) -m pytest -q -p no:cacheprovider sw/tests --junitxml=$(BUILD)/sw/junit.xml
	$(PYTHON) flow/junit2results.py $(BUILD)/sw/junit.xml sw > $(RESULTS)/sw.txt
