MODEL_DIR := $(BUILD)/model

.PHONY: model model-faults

# both models on the design; outside CI
model:
	rm -rf $(MODEL_DIR)/design
	mkdir -p $(MODEL_DIR)/design
	model/check.sh commit_msg 0 $(MODEL_DIR)/design > $(MODEL_DIR)/design.txt
	model/check.sh commit_pipe 0 $(MODEL_DIR)/design >> $(MODEL_DIR)/design.txt
	cat $(MODEL_DIR)/design.txt $(MODEL_DIR)/design/summary.txt
	test $$(grep -c '^PASS ' $(MODEL_DIR)/design.txt) = 2

# each planted fault must be caught with its own report
model-faults:
	rm -rf $(MODEL_DIR)/faults
	mkdir -p $(MODEL_DIR)/faults
	grep -v '^#' model/faults.txt | while read model fault expected; do \
	    model/check.sh $$model $$fault $(MODEL_DIR)/faults "$$expected"; \
	done > $(MODEL_DIR)/faults.txt
	cat $(MODEL_DIR)/faults.txt $(MODEL_DIR)/faults/summary.txt
	test $$(grep -c '^PASS ' $(MODEL_DIR)/faults.txt) = $$(grep -vc '^#' model/faults.txt)
