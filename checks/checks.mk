CHECKS_DIR := $(BUILD)/checks
CHECK_TOOL := openroad -exit -no_splash -threads 1

# limits of the statement of work that the sign-off command does not hold
UTIL_LIMIT_rsq_egress := 62
CHANNEL_LIMIT := 12
HOLD_AREA_LIMIT := 7
SLVT_LIMIT := 32

# layout of a level: DEF_<level> if given, else the latest stage that the flow has written
CHECK_STAGES := final eco route global_route cts place
check_def = $(or $(DEF_$(1)),$(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(BUILD)/$(1)/$(stage).def)) $(BUILD)/$(1)/place.def))

SETTINGS_rsq_egress ?= flow/rsq_egress/setup.tcl
SETTINGS_rsq_top ?= flow/rsq_top/setup.tcl

CHECK_KIT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
CHECK_LEFS_rsq_egress = $(CHECK_KIT_LEFS)
CHECK_LEFS_rsq_top = $(CHECK_KIT_LEFS) $(EGRESS_LEF)

# routed partition for the top's M6 wires, always the final stage from which the abstract is made
CHECK_PARTITION_DEF_rsq_top = $(or $(DEF_rsq_egress),$(BUILD)/rsq_egress/final.def)

CHECK_ENV = CHECK_CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHECK_HOLD_LIMIT=$(HOLD_AREA_LIMIT) CHECK_SLVT_LIMIT=$(SLVT_LIMIT)

# one check on one level, judged against the pending list
define run_check
@mkdir -p $(CHECKS_DIR)
@$(CHECK_ENV) CHECK_LEVEL=$(2) CHECK_DEF=$(call check_def,$(2)) CHECK_LEFS="$(CHECK_LEFS_$(2))" \
CHECK_SETTINGS=$(SETTINGS_$(2)) CHECK_UTIL_LIMIT=$(UTIL_LIMIT_$(2)) CHECK_PARTITION_DEF=$(CHECK_PARTITION_DEF_$(2)) \
$(CHECK_TOOL) checks/$(1).tcl > $(CHECKS_DIR)/$(1)_$(2).log 2>&1 || true
@python3 checks/pending.py $(1) $(2) $(CHECKS_DIR)/$(1)_$(2).log
endef

.PHONY: checks check-floorplan-egress check-floorplan-top check-targets-egress check-targets-top
checks: check-floorplan-egress check-floorplan-top check-targets-egress check-targets-top

check-floorplan-egress:
	$(call run_check,floorplan,rsq_egress)

check-floorplan-top:
	$(call run_check,floorplan,rsq_top)

check-targets-egress:
	$(call run_check,targets,rsq_egress)

check-targets-top:
	$(call run_check,targets,rsq_top)

# each check must fail on each faulty layout in tests/cases with the listed item
.PHONY: check-selftest check-cases
check-selftest:
	$(CHECK_ENV) CHECK_KIT_LEFS="$(CHECK_KIT_LEFS)" CHECK_TOOL="$(CHECK_TOOL)" \
	CHECK_LOG_DIR=$(CHECKS_DIR)/selftest python3 checks/selftest.py

check-cases:
	python3 tests/cases/checks_cases.py
