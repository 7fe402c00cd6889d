SIDE_PATCH_DIR := $(BUILD)/checks
# the layout tool reads the patches' rectangles from the wire decoder, which OpenROAD's Tcl binding leaves out
SIDE_PATCH_TOOL = $(PNR) -exit -no_splash -threads 1
SIDE_PATCH_STAGES ?= route eco final

SIDE_PATCH_LEFS_rsq_egress = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
SIDE_PATCH_LEFS_rsq_top = $(TECH_LEF) $(CELL_LEFS) $(EGRESS_LEF)

# M1 patches beside VIA12 in each routed stage of the levels, judged against the pending list
define run_side_patches
@mkdir -p $(SIDE_PATCH_DIR)
@failed=0; \
$(foreach level,$(1),for stage in $(SIDE_PATCH_STAGES); do \
  log=$(SIDE_PATCH_DIR)/side_patches_$(level)_$$stage.log; \
  CHECK_LEVEL=$(level) CHECK_DEF=$(BUILD)/$(level)/$$stage.def CHECK_LEFS="$(SIDE_PATCH_LEFS_$(level))" \
  $(SIDE_PATCH_TOOL) checks/side_patches.tcl > $$log 2>&1; \
  grep -E "^(by pin|by side)" $$log; \
  python3 checks/pending.py side_patches $(level) $$log || failed=1; \
done; ) \
exit $$failed
endef

.PHONY: side-patches side-patches-egress side-patches-top
side-patches:
	$(call run_side_patches,rsq_egress rsq_top)

side-patches-egress:
	$(call run_side_patches,rsq_egress)

side-patches-top:
	$(call run_side_patches,rsq_top)
