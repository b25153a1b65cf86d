# ============================================================================
# model.mk  Murphi models of the ordering rules
# ============================================================================

RUMUR        ?= rumur
MODEL_CC     ?= cc
MODEL_DIR    := build/model
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  := 300

.PHONY: model

# $(1) model source, $(2) run name
define run_model
	$(RUMUR) --threads 2 --deadlock-detection stuttering --output $(MODEL_DIR)/$(2).c $(1)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(2) $(MODEL_DIR)/$(2).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(2) > $(MODEL_DIR)/$(2).log 2>&1 \
	  || { tail -n 60 $(MODEL_DIR)/$(2).log; echo "MODEL FAIL $(2)"; exit 1; }
	@grep -q 'No error found' $(MODEL_DIR)/$(2).log
	@grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_DIR)/$(2).log | sed 's/^[[:space:]]*/MODEL PASS $(2): /'
endef

# The committed bank model has the spine register of the outer pairs. The
# inner pairs are checked on a copy without it.
model:
	command -v $(RUMUR) >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	mkdir -p $(MODEL_DIR)
	$(call run_model,model/hbu_messages.m,hbu_messages)
	$(call run_model,model/hbu_bank_pipe.m,hbu_bank_pipe)
	sed 's/SPINE_REGISTER : true;/SPINE_REGISTER : false;/' model/hbu_bank_pipe.m > $(MODEL_DIR)/hbu_bank_pipe_inner.m
	grep -q 'SPINE_REGISTER : false;' $(MODEL_DIR)/hbu_bank_pipe_inner.m
	$(call run_model,$(MODEL_DIR)/hbu_bank_pipe_inner.m,hbu_bank_pipe_inner)
