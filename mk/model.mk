# Reference model, its cases and the Murphi models
#
#   make model        both Murphi models (outside CI; needs the rumur package)
#   make cases        regenerate tests/cases from the Python model
#   make model-test   the Python model's self-checks, and tests/cases up to date
#   make model-sizes  the self-checks at the smallest and largest CORES

MODEL_DIR := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MURPHI_MODELS := link_flow window_pipeline
PYTHON ?= python3

.PHONY: model cases model-test model-sizes

model: $(foreach m,$(MURPHI_MODELS),$(MODEL_DIR)/$(m).verifier)
	@failed=0; \
	for m in $(MURPHI_MODELS); do \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$m.verifier > $(MODEL_DIR)/$$m.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$$m.log | tail -n 1); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$$m.log; then \
	    echo "$$m: pass, $$states, $$seconds s"; \
	  else \
	    echo "$$m: FAIL (exit $$status after $$seconds s), see $(MODEL_DIR)/$$m.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The verifier is built without -march=native; -mcx16 gives it the 16-byte compare-and-swap.
$(MODEL_DIR)/%.verifier: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --colour off --deadlock-detection stuttering --output $(MODEL_DIR)/$*.c $<
	cc -std=gnu11 -O2 -mcx16 -o $@ $(MODEL_DIR)/$*.c -lpthread

cases:
	$(PYTHON) model/lsc_cases.py --out tests/cases

model-test:
	cd model && $(PYTHON) -m unittest test_lsc
	@rm -rf $(MODEL_DIR)/cases
	$(PYTHON) model/lsc_cases.py --out $(MODEL_DIR)/cases
	@for f in $(MODEL_DIR)/cases/*; do \
	  cmp -s $$f tests/cases/$${f##*/} || { echo "tests/cases/$${f##*/} is not what make cases writes"; exit 1; }; \
	done; echo "tests/cases up to date"

MODEL_SIZES ?= 2 10

model-sizes:
	@for cores in $(MODEL_SIZES); do \
	  echo "reference model at CORES = $$cores"; \
	  (cd model && LSC_CORES=$$cores $(PYTHON) -m unittest test_lsc) || exit 1; \
	done
