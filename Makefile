BUILD   := build
VENV    := $(BUILD)/venv
PYTHON  := $(if $(wildcard $(VENV)/bin/python),$(VENV)/bin/python,python3)
RTL_INC := rtl/include
RTL_SRC := $(sort $(wildcard rtl/*/*.v))
RESULTS := $(BUILD)/results

export PYTHONPATH := $(CURDIR)/sw

# each fragment adds its steps to TEST_STEPS and writes one line per check
# into $(RESULTS)/<step>.txt
TEST_STEPS :=
.DEFAULT_GOAL := test

include $(sort $(wildcard mk/*.mk))

# the steps run in a make of their own, after the results are cleared; a
# step that cannot run stops it, and the summary still prints
.PHONY: test venv clean-results
test: clean-results
	$(MAKE) --no-print-directory $(TEST_STEPS); steps=$$?; \
	$(PYTHON) flow/summary.py $(RESULTS); summary=$$?; \
	test $$steps -eq 0 -a $$summary -eq 0

venv:
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest docutils

clean-results:
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
