# ============================================================================
# model.mk : reference model, case files and Murphi models
# ============================================================================

PYTHON        ?= python3
RUMUR         ?= rumur
CC_MODEL      ?= gcc
MODEL_BUILD   := build/model
CASES_DIR     := tests/cases/reference_layout
MURPHI_MODELS := pxm_gather pxm_ring

.PHONY: cases model model-rate

# Reference layout files read by the testbench
cases:
	$(PYTHON) model/pxm_model.py cases --out $(CASES_DIR)

# Murphi models, outside CI (about five minutes together)
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MURPHI_MODELS)))

$(MODEL_BUILD)/%.log: murphi/%.m
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads 4 --output $(MODEL_BUILD)/$*.c $<
	$(CC_MODEL) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout 300 $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.run || (tail -40 $(MODEL_BUILD)/$*.run; exit 1)
	grep -q "No error found" $(MODEL_BUILD)/$*.run
	grep -A2 "State Space Explored" $(MODEL_BUILD)/$*.run | tail -1
	mv $(MODEL_BUILD)/$*.run $@

# Sustained rate of the reference layout at the allowed queue depths
model-rate:
	$(PYTHON) model/pxm_rate.py --depth 12 16 24
