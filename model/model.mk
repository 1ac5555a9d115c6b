PYTHON ?= python3

.PHONY: model-deps model-test

model-deps:
	@$(PYTHON) -c 'import gmpy2, pytest' 2>/dev/null || $(PYTHON) -m pip install -q -r model/requirements.txt

model-test: model-deps
	$(PYTHON) -m pytest -p no:cacheprovider -q model
