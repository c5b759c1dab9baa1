# Model targets

MODEL_PYTHON ?= python3
MODEL_SEEDS ?= 1 2 3 4 5
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1

.PHONY: model model-test

model: model-test
	$(MODEL_ENV) $(MODEL_PYTHON) -m model.scheduler --seeds $(MODEL_SEEDS)

model-test:
	$(MODEL_ENV) $(MODEL_PYTHON) -m pytest -v -p no:cacheprovider tests
