FLOW_PNR  := $(FLOW)/pnr
# the committed seed is the one of seeds 1 to 4 that meets every clock in
# the run records
PNR_SEED  ?= 3
PNR_SEEDS ?= 1 2 3 4
# a nextpnr pre-place script. flow/preplace.py binds the eight transmit
# FIFO block RAMs by side (sixteenth to twentieth runs); flow/floorplan.py
# (unit regions), flow/port_bands.py (port bands) and flow/ebr_sites.py
# (every block RAM) are the trials recorded in runs/
PNR_PREPLACE ?= flow/preplace.py
# placer and router, by run record
PNR_PLACER ?= static
PNR_ROUTER ?= router1

.PHONY: pnr pnr-seeds pnr-run
pnr: synth-pack
	$(MAKE) --no-print-directory pnr-run SEEDS="$(PNR_SEED)"

pnr-seeds: synth-pack
	$(MAKE) --no-print-directory -j4 pnr-run SEEDS="$(PNR_SEEDS)"

# one nextpnr per seed, each on one core
pnr-run: $(foreach seed,$(SEEDS),pnr-seed-$(seed))
	@cat $(foreach seed,$(SEEDS),$(FLOW_PNR)/seed$(seed)/summary.txt $(RESULTS)/pnr-seed$(seed).txt)

pnr-seed-%:
	@command -v ecppack >/dev/null || { echo "pnr: ecppack not found"; exit 1; }
	@test -f $(FLOW_SYNTH)/mfib_top.json || { echo "pnr: no netlist, run synth-pack"; exit 1; }
	@rm -rf $(FLOW_PNR)/seed$*
	@mkdir -p $(FLOW_PNR)/seed$* $(RESULTS)
	-nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/mfib.lpf \
		--json $(FLOW_SYNTH)/mfib_top.json --placer $(PNR_PLACER) --router $(PNR_ROUTER) --seed $* --threads 1 \
		$(if $(PNR_PREPLACE),--pre-place $(PNR_PREPLACE)) \
		--report $(FLOW_PNR)/seed$*/report.json --detailed-timing-report --write $(FLOW_PNR)/seed$*/routed.json \
		--textcfg $(FLOW_PNR)/seed$*/mfib_top.config --log $(FLOW_PNR)/seed$*/nextpnr.log > /dev/null 2>&1; \
		echo $$? > $(FLOW_PNR)/seed$*/rc
	$(PYTHON) flow/pnr_report.py --dir $(FLOW_PNR)/seed$* --results pnr-seed$* > $(RESULTS)/pnr-seed$*.txt
	-$(PYTHON) flow/floorplan_report.py --dir $(FLOW_PNR)/seed$* > /dev/null \
		|| echo "FAIL pnr-seed$*:floorplan-report" >> $(RESULTS)/pnr-seed$*.txt
	@if [ "$$(cat $(FLOW_PNR)/seed$*/rc)" = 0 ]; then \
		ecppack --compress $(FLOW_PNR)/seed$*/mfib_top.config $(FLOW_PNR)/seed$*/mfib_top.bit \
			&& echo "PASS pnr-seed$*:bitstream" || echo "FAIL pnr-seed$*:bitstream"; \
	else echo "FAIL pnr-seed$*:bitstream"; fi >> $(RESULTS)/pnr-seed$*.txt
