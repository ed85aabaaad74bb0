MURPHI_DIR := model/murphi
MURPHI_OUT := build/murphi
MURPHI_THREADS ?= 2

# a model that passes five minutes counts as a failure
MURPHI_TIMEOUT := 300

RUMUR_FLAGS_reorder_messages := --deadlock-detection stuck
RUMUR_FLAGS_reorder_cycles := --deadlock-detection off --bound 12

.PHONY: model

model: $(MURPHI_OUT)/reorder_messages.pass $(MURPHI_OUT)/reorder_cycles.pass

$(MURPHI_OUT)/%.c: $(MURPHI_DIR)/%.m $(MURPHI_DIR)/model.mk
	mkdir -p $(MURPHI_OUT)
	rumur --threads $(MURPHI_THREADS) $(RUMUR_FLAGS_$*) $< --output $@

$(MURPHI_OUT)/%.verifier: $(MURPHI_OUT)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

$(MURPHI_OUT)/%.pass: $(MURPHI_OUT)/%.verifier
	rm -f $@
	timeout $(MURPHI_TIMEOUT) ./$< > $(MURPHI_OUT)/$*.log 2>&1
	grep -q 'No error found' $(MURPHI_OUT)/$*.log
	tail -n 4 $(MURPHI_OUT)/$*.log
	touch $@
