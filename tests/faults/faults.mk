# Planted faults: each row of the table must be caught by its own check

PYTHON ?= python3

.PHONY: faults
faults:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/faults
	$(PYTHON) tests/faults/run.py
