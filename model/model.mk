MODEL_BUILD ?= build/models
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MURPHI_MODELS := slot_protocol wakeup

.PHONY: model model-test $(MURPHI_MODELS:%=model-%)

model: model-test $(MURPHI_MODELS:%=model-%)

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

$(MODEL_BUILD)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run past the time limit fails, because the model must then be cut down
$(MURPHI_MODELS:%=model-%): model-%: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -A3 'State Space Explored' $(MODEL_BUILD)/$*.log
