# CI
.PHONY: ci model-test

ci:
	scripts/ci_steps.sh

model-test:
	python3 -m pytest -q model
