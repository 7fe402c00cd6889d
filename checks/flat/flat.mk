FLAT := $(BUILD)/flat
FLAT_STA ?= $(LAYOUT)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

# limits and the clock budgets, in ps
FLAT_MIN_SLACK ?= 0
CLOCK_MAX_INSERTION ?= 646
CLOCK_MAX_LEVEL_SKEW ?= 60
CLOCK_MAX_SKEW ?= 120
CLOCK_PLAN_INSERTION ?= 600
CLOCK_PLAN_PIN ?= 350
CLOCK_PLAN_BRANCH ?= 250
CLOCK_PLAN_LEAD ?= 40

# routed netlists and extracted parasitics of both levels
# spef reads the routed levels. estimate writes both netlists and their parasitics from placed databases, as a
# check of the scripts and a preview, never as a sign-off figure.
FLAT_PARASITICS ?= spef
FLAT_EGRESS_NETLIST ?= $(BUILD)/rsq_egress/final.v
FLAT_TOP_NETLIST ?= $(BUILD)/rsq_top/final.v
FLAT_EGRESS_SPEF_slow ?= $(BUILD)/rsq_egress/final.spef
FLAT_EGRESS_SPEF_fast ?= $(BUILD)/rsq_egress/final.spef
FLAT_TOP_SPEF_slow ?= $(BUILD)/rsq_top/final.spef
FLAT_TOP_SPEF_fast ?= $(BUILD)/rsq_top/final.spef

# estimates from the latest placed stage with a clock tree, else the placement
flat_latest_db = $(firstword $(wildcard $(BUILD)/$(1)/cts.odb) $(BUILD)/$(1)/place.odb)
FLAT_EGRESS_DB ?= $(call flat_latest_db,rsq_egress)
FLAT_TOP_DB ?= $(call flat_latest_db,rsq_top)
FLAT_EGRESS_LIB ?= $(BUILD)/rsq_egress/rsq_egress_slow.lib
FLAT_ESTIMATES := $(foreach level,rsq_egress rsq_top,$(FLAT)/estimate/$(level).v $(FLAT)/estimate/$(level).spef)

ifeq ($(FLAT_PARASITICS),estimate)
override FLAT_EGRESS_NETLIST := $(FLAT)/estimate/rsq_egress.v
override FLAT_TOP_NETLIST := $(FLAT)/estimate/rsq_top.v
$(foreach corner,slow fast,$(eval override FLAT_EGRESS_SPEF_$(corner) := $(FLAT)/estimate/rsq_egress.spef))
$(foreach corner,slow fast,$(eval override FLAT_TOP_SPEF_$(corner) := $(FLAT)/estimate/rsq_top.spef))
FLAT_INPUTS := $(FLAT_ESTIMATES)
else ifneq ($(FLAT_PARASITICS),spef)
$(error FLAT_PARASITICS is spef or estimate, not $(FLAT_PARASITICS))
endif

# cells that may lack a timing view
FLAT_PHYSICAL_CELLS ?= TAPCELL* FILLER* DECAP*

FLAT_LIBS_slow = $(SLOW_VIEWS) $(MACRO_LIB)
FLAT_LIBS_fast = $(FAST_VIEWS) $(MACRO_LIB)
FLAT_DB_rsq_egress = $(FLAT_EGRESS_DB)
FLAT_DB_rsq_top = $(FLAT_TOP_DB)
FLAT_ESTIMATE_LIBS_rsq_egress = $(FLAT_LIBS_slow)
FLAT_ESTIMATE_LIBS_rsq_top = $(FLAT_LIBS_slow) $(FLAT_EGRESS_LIB)

.PHONY: flat-timing clock-report flat-always
flat-always:

# estimated netlist and parasitics of one level
# a step that stops is only reported here, because the timing sessions then fail on the missing file
$(FLAT)/estimate/%.v $(FLAT)/estimate/%.spef: flat-always
	@mkdir -p $(@D)
	@rm -f $(FLAT)/estimate/$*.v $(FLAT)/estimate/$*.spef
	@FLAT_LIBS="$(FLAT_ESTIMATE_LIBS_$*)" FLAT_DB=$(FLAT_DB_$*) FLAT_NETLIST=$(FLAT)/estimate/$*.v \
	FLAT_SPEF=$(FLAT)/estimate/$*.spef \
	$(LAYOUT) checks/flat/estimate.tcl > $(FLAT)/estimate/$*.log 2>&1 \
	|| echo "estimate of $* from $(FLAT_DB_$*) stopped, see $(FLAT)/estimate/$*.log"

# one timing session a mode and corner
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT)/%.result: flat-always $(FLAT_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@SIGNOFF_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_OUT=$(FLAT)/$* \
	FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" \
	FLAT_NETLISTS="$(FLAT_EGRESS_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_TOP=rsq_top FLAT_PARTITION=rsq_egress \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_corner,$*)) \
	FLAT_PARTITION_SPEF=$(FLAT_EGRESS_SPEF_$(call flat_corner,$*)) \
	FLAT_SDC=constraints/rsq_top.sdc FLAT_MACRO_CELL=fakeram7_128x64 \
	FLAT_PHYSICAL_CELLS='$(FLAT_PHYSICAL_CELLS)' \
	$(FLAT_STA) checks/flat/timing.tcl > $(FLAT)/$*.log 2>&1 \
	|| { echo "flat timing $*: stopped, see $(FLAT)/$*.log"; grep -m 3 -i -E "^(\[ERROR|Error)" $(FLAT)/$*.log; true; }

# reports
FLAT_REPORT_ENV = FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_MIN_SLACK=$(FLAT_MIN_SLACK) \
  CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION) CLOCK_MAX_LEVEL_SKEW=$(CLOCK_MAX_LEVEL_SKEW) \
  CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW) CLOCK_PLAN_INSERTION=$(CLOCK_PLAN_INSERTION) \
  CLOCK_PLAN_PIN=$(CLOCK_PLAN_PIN) CLOCK_PLAN_BRANCH=$(CLOCK_PLAN_BRANCH) CLOCK_PLAN_LEAD=$(CLOCK_PLAN_LEAD)

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner).result))
	@$(FLAT_REPORT_ENV) tclsh checks/flat/report.tcl timing $(FLAT)/flat_timing $^

# clock report, and the same figures as a document beside sign-off's
# the document is written from extracted parasitics only. It is also written when a limit is missed, to show the
# miss, and make fails after it.
CLOCK_REPORT ?= doc/clock_report.rst
CLOCK_SIGNOFF ?= $(BUILD)/signoff/rsq_top/timing
CLOCK_CORRELATION ?= checks/flat/correlation.txt
CLOCK_GAP_EXPLAINED ?= 10
CLOCK_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(FLAT)/func_$(corner).result)
CLOCK_DOCUMENT_SESSIONS = $(CLOCK_SESSIONS) $(foreach corner,$(FLAT_CORNERS),$(FLAT)/shift_$(corner).result)
CLOCK_TIMER = $(if $(filter $(LAYOUT),$(FLAT_STA)),the layout tool,$(firstword $(FLAT_STA)))
CLOCK_DOCUMENT_ENV = $(FLAT_REPORT_ENV) CLOCK_SIGNOFF=$(CLOCK_SIGNOFF) CLOCK_CORRELATION=$(CLOCK_CORRELATION) \
  CLOCK_GAP_EXPLAINED=$(CLOCK_GAP_EXPLAINED) CLOCK_PARTITION_SDC=constraints/rsq_egress.sdc \
  CLOCK_TIMER="$(CLOCK_TIMER)"

clock-report: $(CLOCK_DOCUMENT_SESSIONS)
	@status=0; \
	$(FLAT_REPORT_ENV) tclsh checks/flat/report.tcl clock $(FLAT)/clock_report $(CLOCK_SESSIONS) || status=1; \
	if [ "$(FLAT_PARASITICS)" = spef ]; then \
	  $(CLOCK_DOCUMENT_ENV) tclsh checks/flat/document.tcl $(CLOCK_REPORT) $(CLOCK_DOCUMENT_SESSIONS) || exit 1; \
	else \
	  echo "$(CLOCK_REPORT) not written: the parasitics are estimates"; \
	fi; \
	exit $$status
