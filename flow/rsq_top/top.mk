TOP_BUILD := $(BUILD)/rsq_top
TOP_FLOW := flow/rsq_top

# the partition's abstract and timing views, from its own layout
EGRESS_LEF ?= $(BUILD)/rsq_egress/views/rsq_egress.lef
EGRESS_LIB ?= $(BUILD)/rsq_egress/views/rsq_egress_slow.lib
EGRESS_FAST_LIB ?= $(EGRESS_LIB:_slow.lib=_fast.lib)
EGRESS_GDS ?= $(BUILD)/rsq_egress/final.gds

EGRESS_ROUTE_LEF := $(TOP_BUILD)/rsq_egress_route.lef

TOP_ENV = BLOCK=rsq_top BUILD_DIR=$(TOP_BUILD) MACRO_LEF=$(EGRESS_ROUTE_LEF) MACRO_LIB=$(EGRESS_LIB) \
  EGRESS_SLOW_LIB=$(EGRESS_LIB) EGRESS_FAST_LIB=$(EGRESS_FAST_LIB)
TOP_LIB := flow/lib.tcl $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/top_lib.tcl constraints/rsq_top.sdc \
  $(EGRESS_ROUTE_LEF) $(EGRESS_LIB)
top_stage = $(TOP_ENV) $(LAYOUT) -log $(TOP_BUILD)/$(1).log $(2) > /dev/null || { tail -20 $(TOP_BUILD)/$(1).log; exit 1; }

# the partition as the top's router sees it: M1 to M5 closed, M6 obstructed by the floorplan track by track
$(EGRESS_ROUTE_LEF): $(EGRESS_LEF) $(TOP_FLOW)/route_view.py
	mkdir -p $(@D)
	python3 $(TOP_FLOW)/route_view.py M6 M1,M2,M3,M4,M5 M5 $< $@

# floorplan to placement
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl $(TOP_LIB)
	$(call top_stage,floorplan,$(TOP_FLOW)/floorplan.tcl)

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/floorplan.odb flow/scan.tcl $(TOP_LIB)
	$(call top_stage,scan,flow/scan.tcl)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/scan.odb $(TOP_FLOW)/place.tcl flow/scan_stitch.tcl $(TOP_LIB)
	$(call top_stage,place,$(TOP_FLOW)/place.tcl)

# bus repeaters, then a global route that checks the spine and the bus tracks
$(TOP_BUILD)/buses.odb: $(TOP_BUILD)/place.odb $(TOP_FLOW)/buses.tcl $(TOP_LIB)
	$(call top_stage,buses,$(TOP_FLOW)/buses.tcl)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/buses.odb $(TOP_FLOW)/global_route.tcl $(TOP_LIB)
	$(call top_stage,global_route,$(TOP_FLOW)/global_route.tcl)

# clock tree and timing repair, routing, and an ECO on the routed database
$(TOP_BUILD)/clock.odb: $(TOP_BUILD)/global_route.odb $(TOP_FLOW)/clock.tcl $(TOP_LIB) $(EGRESS_FAST_LIB)
	$(call top_stage,clock,$(TOP_FLOW)/clock.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/clock.odb $(TOP_FLOW)/route.tcl $(TOP_LIB)
	$(call top_stage,route,$(TOP_FLOW)/route.tcl)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_FLOW)/eco.tcl $(TOP_LIB)
	$(call top_stage,eco,$(TOP_FLOW)/eco.tcl)

# fill and hand-off files, from the routed database or from its ECO
TOP_FINISH_FROM ?= eco
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/$(TOP_FINISH_FROM).odb $(TOP_FLOW)/finish.tcl $(TOP_LIB)
	FINISH_FROM=$(TOP_FINISH_FROM) $(call top_stage,final,$(TOP_FLOW)/finish.tcl)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

# GDS: the kit's cell layouts and the partition's GDS merged under the routed DEF
KLAYOUT ?= klayout -zz
CELL_GDS ?= $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(EGRESS_GDS) $(EGRESS_LEF) $(TOP_FLOW)/merge_gds.py
	$(KLAYOUT) -r $(TOP_FLOW)/merge_gds.py -rd def_path=$< -rd gds_path=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(abspath $(EGRESS_LEF))" -rd partition_gds=$(abspath $(EGRESS_GDS)) \
	  -rd cells="$(CELL_GDS)" -rd allow_empty=fakeram7_128x64 -rd layers=$(LAYER_MAP) \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# pictures
$(TOP_BUILD)/global_route.png: $(TOP_BUILD)/global_route.odb $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) EGRESS_LEF=$(EGRESS_LEF) PICTURE_DEF=$(abspath $(TOP_BUILD)/global_route.def) PICTURE_PNG=$(abspath $@) \
	$(DRAW) -log $(@D)/picture.log $(TOP_FLOW)/picture.tcl > /dev/null

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	$(TOP_ENV) EGRESS_LEF=$(EGRESS_LEF) PICTURE_DEF=$(abspath $(TOP_BUILD)/final.def) PICTURE_PNG=$(abspath $@) \
	PICTURE_ROUTES=1 $(DRAW) -log $(@D)/picture_final.log $(TOP_FLOW)/picture.tcl > /dev/null

.PHONY: floorplan-top place-top buses-top global-route-top clock-top route-top eco-top final-top gds-top
.PHONY: picture-top picture-final-top layout-top
floorplan-top: $(TOP_BUILD)/floorplan.odb
place-top: $(TOP_BUILD)/place.odb
buses-top: $(TOP_BUILD)/buses.odb
global-route-top: $(TOP_BUILD)/global_route.odb
clock-top: $(TOP_BUILD)/clock.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
final-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/final.gds
picture-top: $(TOP_BUILD)/global_route.png
picture-final-top: $(TOP_BUILD)/final.png
layout-top: final-top gds-top picture-final-top

# the block's hand-off views, one corner in each session
TOP_VIEWS := $(TOP_BUILD)/views/rsq_top.lef $(foreach corner,slow fast typical,$(TOP_BUILD)/views/rsq_top_$(corner).lib)
TOP_VIEW_INPUTS := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_FLOW)/views.tcl $(TOP_LIB) \
  $(EGRESS_FAST_LIB) $(EGRESS_LIB:_slow.lib=_typical.lib)
top_views = EGRESS_TYPICAL_LIB=$(EGRESS_LIB:_slow.lib=_typical.lib) CORNER=$(1) $(call top_stage,views_$(1),$(TOP_FLOW)/views.tcl)

$(TOP_BUILD)/views/rsq_top.lef $(TOP_BUILD)/views/rsq_top_slow.lib &: $(TOP_VIEW_INPUTS)
	$(call top_views,slow)
$(TOP_BUILD)/views/rsq_top_fast.lib $(TOP_BUILD)/views/rsq_top_typical.lib: $(TOP_BUILD)/views/rsq_top_%.lib: $(TOP_VIEW_INPUTS)
	$(call top_views,$*)
.PHONY: views-top
views-top: $(TOP_VIEWS)
