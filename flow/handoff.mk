HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := rsq_egress rsq_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
CLOCK_REPORT ?= doc/clock_report.rst

handoff_env_rsq_egress = $(call LAYOUT_ENV,rsq_egress)
handoff_env_rsq_top = $(TOP_ENV)
handoff_inputs_rsq_egress := flow/rsq_egress/setup.tcl
handoff_inputs_rsq_top := $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/top_lib.tcl $(EGRESS_LIB) $(EGRESS_FAST_LIB) $(EGRESS_ROUTE_LEF)

# $(call handoff_session,LEVEL,LOG,SCRIPT), in the level's folder of stand-alone SDCs
handoff_session = $(handoff_env_$(1)) $(LAYOUT) -log $(BUILD)/$(1)/sdc/$(2).log $(3) > /dev/null \
  || { tail -30 $(BUILD)/$(1)/sdc/$(2).log; exit 1; }

# $(call handoff_check,LEVEL,CORNERS,NAME), of the written SDC against the slacks of the original constraints
handoff_check = env -u SIGNOFF_MODE -u SDC_NO_DRIVER CHECK_SDC=$< CHECK_REFERENCE=$(<:.sdc=_reference.rpt) \
  CHECK_CORNERS="$(2)" CHECK_REPORT=$(BUILD)/$(1)/sdc/$(3)_check.rpt $(call handoff_session,$(1),$(3)_check,flow/check_sdc.tcl)

# netlist and parasitics, which the finishing stage writes with the database
$(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final.spef): %/final.spef: %/final.odb ;

# layout, netlist, parasitics and views, each under the level's name
define handoff_copy
$(HANDOFF)/$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_level
$(eval $(call handoff_copy,$(1)/$(1).odb,$(BUILD)/$(1)/final.odb))
$(eval $(call handoff_copy,$(1)/$(1).def,$(BUILD)/$(1)/final.def))
$(eval $(call handoff_copy,$(1)/$(1).gds,$(BUILD)/$(1)/final.gds))
$(eval $(call handoff_copy,$(1)/$(1).v,$(BUILD)/$(1)/final.v))
$(eval $(call handoff_copy,$(1)/$(1).spef,$(BUILD)/$(1)/final.spef))
$(eval $(call handoff_copy,$(1)/$(1).lef,$(BUILD)/$(1)/views/$(1).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(1)/$(1)_$(corner).lib,$(BUILD)/$(1)/views/$(1)_$(corner).lib)))

# stand-alone SDC of each mode, written on the final layout and checked on the netlist before it is handed off
$(eval $(call content_stamp,$(BUILD)/$(1)/sdc/handoff_sdc.md5,flow/lib.tcl flow/handoff_lib.tcl flow/write_sdc.tcl \
  flow/check_sdc.tcl constraints/$(1).sdc $(handoff_inputs_$(1)),$(SLOW_VIEWS) $(FAST_VIEWS) $(MACRO_LIB) $(CELL_LEFS)))

$(BUILD)/$(1)/sdc/$(1)_%.sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/sdc/handoff_sdc.md5
	SIGNOFF_MODE=$$* HANDOFF_SDC=$$@ $$(call handoff_session,$(1),$(1)_$$*_write,flow/write_sdc.tcl)

# both corners in one session, then each alone as sign-off reads them
$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/sdc/$(1)_%.sdc $(BUILD)/$(1)/final.v
	$$(call handoff_check,$(1),slow fast,$(1)_$$*)
	$$(call handoff_check,$(1),slow,$(1)_$$*_slow)
	$$(call handoff_check,$(1),fast,$(1)_$$*_fast)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
.SECONDARY: $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(BUILD)/$(level)/sdc/$(level)_$(mode).sdc))

# the partition's port budget, the same at every placement, beside the clock report
$(HANDOFF)/rsq_egress/rsq_egress_budget.rst: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/rsq_egress/rsq_egress_$(mode).sdc) \
  $(TOP_BUILD)/final.v flow/port_budget.py
	python3 flow/port_budget.py --placements $(TOP_BUILD)/final.v --out $@ $(filter %.sdc,$^)

# the check must refuse an SDC with one port delay moved by 1 ps, and one that sources the sign-off helpers
EDITED_SDC := $(EGRESS)/sdc/edited_func.sdc
check_edited = env -u SIGNOFF_MODE -u SDC_NO_DRIVER CHECK_SDC=$(1) CHECK_REFERENCE=$(EGRESS)/sdc/rsq_egress_func_reference.rpt \
  CHECK_CORNERS="slow fast" CHECK_REPORT=$(EDITED_SDC:.sdc=_check.rpt) $(handoff_env_rsq_egress) $(LAYOUT) -log $(EGRESS)/sdc/check_edited.log \
  flow/check_sdc.tcl > /dev/null
.PHONY: handoff-sdc-selftest
handoff-sdc-selftest: $(EGRESS)/sdc/rsq_egress_func.sdc
	sed 's/^set_input_delay 600\.0000 \(.* -max .*\[get_ports {in_data\[17\]}\]\)$$/set_input_delay 601.0000 \1/' $< > $(EDITED_SDC)
	! cmp -s $< $(EDITED_SDC)
	if $(call check_edited,$(EDITED_SDC)); then echo "the check passed $(EDITED_SDC)"; exit 1; fi
	grep FAIL $(EDITED_SDC:.sdc=_check.rpt)
	tail -1 $(EGRESS)/sdc/check_edited.log
	if $(call check_edited,constraints/rsq_egress.sdc); then echo "the check passed constraints/rsq_egress.sdc"; exit 1; fi
	tail -1 $(EGRESS)/sdc/check_edited.log

$(CLOCK_REPORT):
	@echo "$@ is missing: the hand-off carries the clock report beside the partition's port budget"; exit 1

$(eval $(call handoff_copy,rsq_egress/clock_report.rst,$(CLOCK_REPORT)))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),\
  .odb .def .gds .v .spef .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)))
HANDOFF_FILES += $(HANDOFF)/rsq_egress/rsq_egress_budget.rst $(HANDOFF)/rsq_egress/clock_report.rst

# manifest
# Files that the list no longer names are taken out of the folder, so that it holds what the manifest lists.
$(HANDOFF)/manifest.txt: $(HANDOFF_FILES)
	@find $(HANDOFF) -type f ! -name manifest.txt | sort | comm -23 - <(printf '%s\n' $^ | sort) \
	  | while read stale; do echo "removed $$stale"; rm $$stale; done
	@{ printf '%-34s %-10s %-11s %12s  %s\n' file level view bytes md5; \
	  for file in $^; do \
	    name=$${file#$(HANDOFF)/}; \
	    case $$name in \
	      *_slow.lib) view=slow ;; *_typical.lib) view=typical ;; *_fast.lib) view=fast ;; \
	      *_func.sdc) view=func ;; *_shift.sdc) view=shift ;; *_budget.rst) view=func,shift ;; *) view=- ;; \
	    esac; \
	    printf '%-34s %-10s %-11s %12s  %s\n' $$name $${name%%/*} $$view $$(stat -c %s $$file) $$(md5sum < $$file | cut -c1-32); \
	  done; } > $@

.PHONY: handoff
handoff: $(HANDOFF)/manifest.txt
	cat $<
