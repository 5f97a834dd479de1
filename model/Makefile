PYTHON ?= python3

check:
	$(PYTHON) self_check.py

cases:
	$(PYTHON) make_cases.py

vectors:
	$(PYTHON) unit_vectors.py

.PHONY: check cases vectors
