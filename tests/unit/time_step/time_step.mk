BUILD ?= build
ifndef SIM
include tools/tools.mk
endif

TIME_STEP_UNIT_BUILD := $(BUILD)/unit/time_step
TIME_STEP_UNIT_RTL ?= rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(wildcard rtl/*.sv))
TIME_STEP_UNIT_MODELS ?= $(wildcard tb/models/*.sv)
TIME_STEP_UNIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TIME_STEP_UNIT_FILES = $(TIME_STEP_UNIT_RTL) $(TIME_STEP_UNIT_MODELS) -v $(TIME_STEP_UNIT_CELLS) tests/unit/time_step/tb_time_step.sv

.PHONY: test-time-step test-time-step-sim test-time-step-verilate

test-time-step: test-time-step-sim test-time-step-verilate

# four-state run
test-time-step-sim:
	mkdir -p $(TIME_STEP_UNIT_BUILD)
	$(call simulate,tb_time_step) $(TIME_STEP_UNIT_FILES) > $(TIME_STEP_UNIT_BUILD)/sim.log 2>&1; \
	status=$$?; \
	grep -v '^ *>' $(TIME_STEP_UNIT_BUILD)/sim.log | tail -n 25; \
	test $$status -eq 0 && grep -q '^PASS tb_time_step' $(TIME_STEP_UNIT_BUILD)/sim.log

# two-state run with the assertions compiled in
test-time-step-verilate:
	mkdir -p $(TIME_STEP_UNIT_BUILD)
	$(VERILATE) --binary --timing --assert -Wno-fatal --top-module tb_time_step -Mdir $(TIME_STEP_UNIT_BUILD)/obj -j $(THREADS) \
	  $(TIME_STEP_UNIT_FILES) > $(TIME_STEP_UNIT_BUILD)/verilate.log 2>&1 || (tail -n 25 $(TIME_STEP_UNIT_BUILD)/verilate.log; exit 1)
	$(TIME_STEP_UNIT_BUILD)/obj/Vtb_time_step > $(TIME_STEP_UNIT_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -v '^ *>' $(TIME_STEP_UNIT_BUILD)/run.log | tail -n 25; \
	test $$status -eq 0 && grep -q '^PASS tb_time_step' $(TIME_STEP_UNIT_BUILD)/run.log
