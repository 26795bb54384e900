BUILD   := build
VENV    := $(BUILD)/venv
PYTHON  := $(if $(wildcard $(VENV)/bin/python),$(VENV)/bin/python,python3)
RTL_INC := rtl/include
RTL_SRC := $(sort $(wildcard rtl/*/*.v))
RESULTS := $(BUILD)/results

export PYTHONPATH := $(CURDIR)/sw

# verilator's C++ goes through ccache where it is installed. The cache is
# kept in the build folder and passed on to the planted-fault copies, whose
# models differ from the clean one in a single unit.
ifneq ($(shell command -v ccache),)
export OBJCACHE   ?= ccache
export CCACHE_DIR ?= $(abspath $(BUILD))/ccache
endif

# A simulation runs under $(LIMIT) N, a limit of N seconds of processor
# time and of 3N seconds of wall-clock time. The machine is shared, and a
# correct run slowed threefold by the load must not fail. A simulation
# stopped at either limit fails its checks and is listed in TIME_LIMITS, so
# that the planted-fault run never takes such a failure for a catch.
TIME_LIMITS := $(abspath $(BUILD))/time-limits.txt
LIMIT        = limit() { seconds=$$1; shift; (ulimit -c 0; ulimit -t $$seconds; exec timeout $$((3 * seconds)) "$$@"); \
                         rc=$$?; case $$rc in 124|137|152) echo "$$seconds $$*" >> $(TIME_LIMITS);; esac; return $$rc; }; limit

# each fragment adds its steps to TEST_STEPS and writes one line per check
# into $(RESULTS)/<step>.txt
TEST_STEPS :=
.DEFAULT_GOAL := test

include $(sort $(wildcard mk/*.mk))

# the steps run side by side in a make of their own, after the results are
# cleared, and share its TEST_JOBS job slots with the top-level scenarios
# and the planted-fault copies. A step that cannot run fails that make, and
# the summary still prints.
TEST_JOBS  ?= $(shell nproc)
TEST_FIRST := mutate sim-top synth-pack sim-host unit-sizes sim-lookup

TEST_ORDER  = $(foreach step,$(TEST_FIRST),$(filter $(step),$(TEST_STEPS))) $(filter-out $(TEST_FIRST),$(TEST_STEPS))
STEP_TIMES := $(BUILD)/step-times.txt

.PHONY: test venv clean-results
test: clean-results
	$(MAKE) --no-print-directory -k -j $(TEST_JOBS) --output-sync=target $(addprefix timed-,$(TEST_ORDER)); \
	steps=$$?; \
	$(PYTHON) flow/summary.py $(RESULTS) $(STEP_TIMES) $(TIME_LIMITS); summary=$$?; \
	test $$steps -eq 0 -a $$summary -eq 0

# each step in a make of its own, timed
timed-%:
	@/usr/bin/time -a -o $(STEP_TIMES) -f "$* %e %U %S" $(MAKE) --no-print-directory $*

venv:
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest docutils

clean-results:
	rm -rf $(RESULTS) $(STEP_TIMES) $(TIME_LIMITS)
	mkdir -p $(RESULTS)
