MODEL_PYTHON ?= python3
MODEL_CASES ?= tests/cases

.PHONY: model-test vectors

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m unittest model/test_fdr_model.py
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/gen_vectors.py --check $(MODEL_CASES)
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/gen_vectors.py --lanes 2 --check $(MODEL_CASES)

vectors:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/gen_vectors.py --out $(MODEL_CASES)
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) model/gen_vectors.py --lanes 2 --out $(MODEL_CASES)
