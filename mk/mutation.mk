# Planted-bug check: every fault of tests/cases/mutations.csv must be caught

.PHONY: mutation

mutation:
	$(PYTHON) -m pytest -q tests/mutation

test: mutation
