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

.PHONY: test venv clean-results
test: clean-results

include $(sort $(wildcard mk/*.mk))

test: $(TEST_STEPS)
	$(PYTHON) flow/summary.py $(RESULTS)

venv:
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest

clean-results:
	rm -rf $(RESULTS)
	mkdir -p $(RESULTS)
