# Continuous integration, run by .ci/run

include tools/eqcheck.mk

.PHONY: ci
ci:
	bash scripts/ci.sh
