PYTHON ?= python3
MODEL_DIR ?= model
CASES_DIR ?= tests/cases
MODEL_RUN = OPENBLAS_NUM_THREADS=4 OMP_NUM_THREADS=4 $(PYTHON) -B

.PHONY: model-check vectors

# a check run on a mutated input permutation must fail
model-check:
	$(MODEL_RUN) $(MODEL_DIR)/check_model.py
	@if $(MODEL_RUN) $(MODEL_DIR)/check_model.py --mutate > /dev/null; then \
		echo "model-check: mutated input permutation was not detected"; exit 1; \
	fi
	$(MODEL_RUN) $(MODEL_DIR)/gen_vectors.py --check --out $(CASES_DIR)

vectors:
	$(MODEL_RUN) $(MODEL_DIR)/gen_vectors.py --out $(CASES_DIR)
