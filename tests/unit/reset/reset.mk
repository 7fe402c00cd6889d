BUILD ?= build
ifndef SIM
include tools/tools.mk
endif

RESET_UNIT_BUILD := $(BUILD)/unit/reset
RESET_UNIT_SEEDS ?= 1 2 3
RESET_UNIT_RTL ?= rtl/rsq_pkg.sv $(filter-out rtl/rsq_pkg.sv,$(wildcard rtl/*.sv))
RESET_UNIT_MODELS ?= $(wildcard tb/models/*.sv)
RESET_UNIT_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_UNIT_FILES = $(RESET_UNIT_RTL) $(RESET_UNIT_MODELS) -v $(RESET_UNIT_CELLS) tests/unit/reset/tb_reset.sv

.PHONY: test-reset test-reset-sim test-reset-verilate

test-reset: test-reset-sim test-reset-verilate

# four-state runs, the partitions starting from random values
test-reset-sim:
	mkdir -p $(RESET_UNIT_BUILD)
	@for seed in $(RESET_UNIT_SEEDS); do \
	  log=$(RESET_UNIT_BUILD)/sim_$$seed.log; \
	  $(call simulate,tb_reset) $(call SIM_RANDOM_START,$$seed,rsq_egress) $(RESET_UNIT_FILES) +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  grep -v '^ *>' $$log | grep -m 10 -E '^ERROR|^PASS|^FAIL'; \
	  test $$status -eq 0 && grep -q '^PASS tb_reset' $$log || exit 1; \
	done

# two-state runs, every register starting from random values
test-reset-verilate:
	mkdir -p $(RESET_UNIT_BUILD)
	$(VERILATE) --binary --timing --assert -Wno-fatal --x-initial unique --top-module tb_reset \
	  -Mdir $(RESET_UNIT_BUILD)/obj -j $(THREADS) $(RESET_UNIT_FILES) > $(RESET_UNIT_BUILD)/verilate.log 2>&1 \
	  || (tail -n 25 $(RESET_UNIT_BUILD)/verilate.log; exit 1)
	@for seed in $(RESET_UNIT_SEEDS); do \
	  log=$(RESET_UNIT_BUILD)/run_$$seed.log; \
	  $(RESET_UNIT_BUILD)/obj/Vtb_reset +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed > $$log 2>&1; \
	  status=$$?; \
	  grep -m 10 -E '%Error|^PASS|^FAIL' $$log; \
	  test $$status -eq 0 && grep -q '^PASS tb_reset' $$log || exit 1; \
	done
