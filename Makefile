SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include tools/equiv.mk

-include flow/rsq_top/top.mk
-include tests/unit/*/*.mk
-include tests/scan/scan.mk
-include tests/xprop/xprop.mk
-include checks/checks.mk
-include checks/gate.mk
-include checks/side_patches.mk

.PHONY: help
help:
	@echo "make test      testbench, sign-off function checks and flow checks (the CI entry)"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff   the hand-off views of both levels, with checked stand-alone SDCs, in build/handoff"

# sign-off command
SIGNOFF := signoff
SIGNOFF_JOBS ?= 4

# CI entry
.PHONY: test test-function test-units test-flow
test: test-function test-units test-flow

test-function:
	$(SIGNOFF) run signoff/rsq_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top_function -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rsq_egress.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_egress_function -j $(SIGNOFF_JOBS)

test-units: test-heap test-egress test-top test-release test-reset test-time-step test-xprop check-selftest gate-selftest

# each level as far as its flow reaches in CI, then the checks on what it built
CI_EGRESS_STAGE ?= layout-egress
CI_TOP_STAGE ?= layout-top
test-flow:
	$(MAKE) $(CI_EGRESS_STAGE)
	$(MAKE) abstract-egress
	$(MAKE) $(CI_TOP_STAGE)
	$(MAKE) early-egress early-top
	$(MAKE) checks
	$(MAKE) side-patches
	$(MAKE) gate
	$(MAKE) equiv-egress
	$(MAKE) equiv-top
	$(MAKE) test-scan

.PHONY: early-egress early-top
early-egress:
	$(SIGNOFF) run signoff/rsq_egress.toml --early $(BUILD)/rsq_egress/place.def --out $(BUILD)/signoff/early_rsq_egress -j $(SIGNOFF_JOBS)
early-top:
	$(SIGNOFF) run signoff/rsq_top.toml --early $(BUILD)/rsq_top/place.def --out $(BUILD)/signoff/early_rsq_top -j $(SIGNOFF_JOBS)
-include checks/flat/flat.mk

# every level from a clean checkout to GDS, then the sign-off command and the project's own checks
# The release bars fail any open item and compare the figures with runs/signoff.csv. The command writes that
# record only in a run without the bars: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS ?= --release
SIGNOFF_LEVELS := rsq_egress rsq_top
.PHONY: signoff layout
layout:
	$(MAKE) layout-egress
	$(MAKE) layout-top

signoff: layout
	@failed=""; \
	for level in $(SIGNOFF_LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$$level -j $(SIGNOFF_JOBS) \
	    || failed="$$failed $$level"; \
	done; \
	for check in checks side-patches flat-timing clock-report test-scan test-xprop; do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "not passed:$$failed"; exit 1; fi

# hand-off views of both levels in one folder
include flow/handoff.mk
