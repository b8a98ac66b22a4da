# Continuous integration, run by .ci/run

.PHONY: ci
ci:
	bash scripts/ci.sh
