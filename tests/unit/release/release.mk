BUILD ?= build
ifndef SIM
include tools/tools.mk
endif

RELEASE_UNIT_BUILD := $(BUILD)/unit/release
RELEASE_UNIT_RTL ?= rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(wildcard rtl/*.sv))
RELEASE_UNIT_MODELS ?= $(wildcard tb/models/*.sv)
RELEASE_UNIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RELEASE_UNIT_FILES = $(RELEASE_UNIT_RTL) $(RELEASE_UNIT_MODELS) -v $(RELEASE_UNIT_CELLS) tests/unit/release/tb_release.sv

.PHONY: test-release test-release-sim test-release-verilate

test-release: test-release-sim test-release-verilate

# four-state run
test-release-sim:
	mkdir -p $(RELEASE_UNIT_BUILD)
	$(call simulate,tb_release) $(RELEASE_UNIT_FILES) > $(RELEASE_UNIT_BUILD)/sim.log 2>&1; \
	status=$$?; \
	grep -v '^ *>' $(RELEASE_UNIT_BUILD)/sim.log | tail -n 25; \
	test $$status -eq 0 && grep -q '^PASS tb_release' $(RELEASE_UNIT_BUILD)/sim.log

# two-state run with the assertions compiled in
test-release-verilate:
	mkdir -p $(RELEASE_UNIT_BUILD)
	$(VERILATE) --binary --timing --assert -Wno-fatal --top-module tb_release -Mdir $(RELEASE_UNIT_BUILD)/obj -j $(THREADS) \
	  $(RELEASE_UNIT_FILES) > $(RELEASE_UNIT_BUILD)/verilate.log 2>&1 || (tail -n 25 $(RELEASE_UNIT_BUILD)/verilate.log; exit 1)
	$(RELEASE_UNIT_BUILD)/obj/Vtb_release > $(RELEASE_UNIT_BUILD)/run.log 2>&1; \
	status=$$?; \
	grep -v '^ *>' $(RELEASE_UNIT_BUILD)/run.log | tail -n 25; \
	test $$status -eq 0 && grep -q '^PASS tb_release' $(RELEASE_UNIT_BUILD)/run.log
