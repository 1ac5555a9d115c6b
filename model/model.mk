PYTHON ?= python3
VECTOR_SCRATCH = $(BUILD)/model/vectors

.PHONY: model-deps model-test vectors vectors-check

model-deps:
	@$(PYTHON) -c 'import gmpy2, pytest' 2>/dev/null || $(PYTHON) -m pip install -q -r model/requirements.txt

model-test: model-deps vectors-check
	$(PYTHON) -m pytest -p no:cacheprovider -q model

vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases

# the committed vectors must be what the generator writes today
vectors-check:
	rm -rf $(VECTOR_SCRATCH)
	$(PYTHON) model/gen_vectors.py --out $(VECTOR_SCRATCH) >/dev/null
	cd $(VECTOR_SCRATCH) && for file in *.hex; do cmp $$file $(CURDIR)/tests/cases/$$file || exit 1; done
