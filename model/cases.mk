# Test cases and self-tests of the reference model

PYTHON ?= python3

.PHONY: cases model-test

cases:
	$(PYTHON) model/make_cases.py tests/cases --jobs 2

model-test:
	$(PYTHON) model/test_model.py
