# mau_top: make rules, included after flow/flow.mk

TOP_BUILD := build/mau_top
TOP_THREADS ?= 14
TOP_CORNERS := SS FF TT

# Partition abstracts
# The partitions' own flow writes, from the routed database after its tree, the
# LEF and one timing view a corner (abstract-mau_stage, abstract-mau_hub).
STAGE_PLACED ?= build/mau_stage/4_place.odb
HUB_PLACED ?= build/mau_hub/4_place.odb
STAGE_VIEWS ?= build/mau_stage/abstract
HUB_VIEWS ?= build/mau_hub/abstract
STAGE_LEF ?= $(STAGE_VIEWS)/mau_stage.lef
HUB_LEF ?= $(HUB_VIEWS)/mau_hub.lef
TOP_POWER := $(TOP_BUILD)/power

TOP_ENV = TOP_BUILD=$(TOP_BUILD) THREADS=$(TOP_THREADS) STAGE_LEF=$(STAGE_LEF) HUB_LEF=$(HUB_LEF) \
  STAGE_VIEWS=$(STAGE_VIEWS) HUB_VIEWS=$(HUB_VIEWS) POWER_DIR=$(TOP_POWER) TMPDIR=/tmp QT_QPA_PLATFORM=offscreen
TOP_OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# Content stamps
# A stamp holds the hashes of its step's inputs and is rewritten only when one
# of them changes, so a step reruns on new content and never on a new date.
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out top-force,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a step with its log, and shows the log's end if it fails.
define top_run
	@mkdir -p $(TOP_BUILD)/logs
	@echo "$(1) -> $(TOP_BUILD)/logs/$(2).log"
	@$(TOP_ENV) $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || (tail -40 $(TOP_BUILD)/logs/$(2).log; exit 1)
endef

# Picture of a checkpoint: $(1) database, $(2) picture, $(3) 1 to draw the supply mesh
define top_image
	@IMAGE_DB=$(1) IMAGE_PNG=$(2) IMAGE_RESOLUTION=0.25 IMAGE_SUPPLY=$(3) QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD) flow/top_image.tcl > $(TOP_BUILD)/logs/image.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/image.log; exit 1)
endef

.PHONY: top-force synth-mau_top views-mau_top floorplan-mau_top pdn-mau_top place-mau_top cts-mau_top groute-mau_top \
  route-mau_top eco-mau_top gds-mau_top abstract-mau_top ir-mau_top
top-force:

# Synthesis
TOP_RTL = $(filter-out rtl/macros/%,$(wildcard rtl/mau_*.sv))

$(TOP_BUILD)/1_synth.stamp: $(TOP_RTL) flow/top_synth.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.stamp
	$(call top_run,yosys -c flow/top_synth.tcl,1_synth)

synth-mau_top: $(TOP_BUILD)/1_synth.v

# Timing views come with the LEF
$(foreach corner,$(TOP_CORNERS),$(STAGE_VIEWS)/mau_stage_$(corner).lib): $(STAGE_LEF) ;
$(foreach corner,$(TOP_CORNERS),$(HUB_VIEWS)/mau_hub_$(corner).lib): $(HUB_LEF) ;

TOP_VIEW_FILES = $(STAGE_LEF) $(HUB_LEF) \
  $(foreach corner,$(TOP_CORNERS),$(STAGE_VIEWS)/mau_stage_$(corner).lib $(HUB_VIEWS)/mau_hub_$(corner).lib)
views-mau_top: $(TOP_VIEW_FILES)

# Partition power estimates, for the drop analysis
define top_power_rules
$(TOP_POWER)/$(1)_power.stamp: $(2) constraints/$(1).func.sdc flow/top_power.tcl flow/platform.tcl top-force
	$$(top_stamp)

$(TOP_POWER)/$(1)_power.txt: $(TOP_POWER)/$(1)_power.stamp
	$$(call top_run,LEVEL=$(1) PLACED_DB=$(2) LEVEL_SDC=constraints/$(1).func.sdc $$(TOP_OPENROAD) flow/top_power.tcl,power_$(1))
endef
$(eval $(call top_power_rules,mau_stage,$(STAGE_PLACED)))
$(eval $(call top_power_rules,mau_hub,$(HUB_PLACED)))

# Floorplan
$(TOP_BUILD)/2_floorplan.stamp: $(TOP_BUILD)/1_synth.v $(STAGE_LEF) $(HUB_LEF) $(STAGE_VIEWS)/mau_stage_SS.lib \
    $(HUB_VIEWS)/mau_hub_SS.lib flow/top_floorplan.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.stamp
	$(call top_run,$(TOP_OPENROAD) flow/top_floorplan.tcl,2_floorplan)
	$(call top_image,$@,$(TOP_BUILD)/2_floorplan.png,0)

floorplan-mau_top: $(TOP_BUILD)/2_floorplan.odb

# Power grid
$(TOP_BUILD)/3_pdn.stamp: $(TOP_BUILD)/2_floorplan.odb flow/top_pdn.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.stamp
	$(call top_run,$(TOP_OPENROAD) flow/top_pdn.tcl,3_pdn)
	$(call top_image,$@,$(TOP_BUILD)/3_pdn.png,1)

pdn-mau_top: $(TOP_BUILD)/3_pdn.odb

# Placement
$(TOP_BUILD)/4_place.stamp: $(TOP_BUILD)/3_pdn.odb constraints/mau_top.func.sdc $(STAGE_VIEWS)/mau_stage_SS.lib \
    $(HUB_VIEWS)/mau_hub_SS.lib flow/top_place.tcl flow/top_scan.tcl flow/top_common.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.stamp
	$(call top_run,$(TOP_OPENROAD) flow/top_place.tcl,4_place)
	$(call top_image,$@,$(TOP_BUILD)/4_place.png,0)

place-mau_top: $(TOP_BUILD)/4_place.odb

# Clock tree
TOP_TREE_VIEWS = $(foreach corner,SS FF,$(STAGE_VIEWS)/mau_stage_$(corner).lib $(HUB_VIEWS)/mau_hub_$(corner).lib)

$(TOP_BUILD)/5_cts.stamp: $(TOP_BUILD)/4_place.odb constraints/mau_top.func.sdc $(TOP_TREE_VIEWS) \
    flow/top_cts.tcl flow/top_common.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/5_cts.stamp
	$(call top_run,$(TOP_OPENROAD) flow/top_cts.tcl,5_cts)
	$(call top_image,$@,$(TOP_BUILD)/5_cts.png,0)

cts-mau_top: $(TOP_BUILD)/5_cts.odb

# Global route with repair; the congestion picture comes from the routing session
$(TOP_BUILD)/6_groute.stamp: $(TOP_BUILD)/5_cts.odb constraints/mau_top.func.sdc $(TOP_TREE_VIEWS) \
    flow/top_groute.tcl flow/top_common.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/6_groute.odb: $(TOP_BUILD)/6_groute.stamp
	$(call top_run,$(TOP_OPENROAD) flow/top_groute.tcl,6_groute)

groute-mau_top: $(TOP_BUILD)/6_groute.odb

# Detailed route, antennas, filler cells
$(TOP_BUILD)/7_route.stamp: $(TOP_BUILD)/6_groute.odb constraints/mau_top.func.sdc $(STAGE_VIEWS)/mau_stage_SS.lib \
    $(HUB_VIEWS)/mau_hub_SS.lib flow/top_route.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/7_route.odb: $(TOP_BUILD)/7_route.stamp
	$(call top_run,$(TOP_OPENROAD) flow/top_route.tcl,7_route)

# ECO: partition clock feeds balanced on extracted parasitics by flavour swaps of their delay stages
$(TOP_BUILD)/8_eco.stamp: $(TOP_BUILD)/7_route.odb constraints/mau_top.func.sdc $(TOP_TREE_VIEWS) \
    flow/top_eco.tcl flow/top_common.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/8_eco.odb: $(TOP_BUILD)/8_eco.stamp
	$(call top_run,env ROLE=repair $(TOP_OPENROAD) flow/top_eco.tcl,8_eco_repair)
	$(call top_run,env ROLE=apply $(TOP_OPENROAD) flow/top_eco.tcl,8_eco_apply)

eco-mau_top: $(TOP_BUILD)/8_eco.odb

# Final database, DEF and netlist, then extraction and timing
$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/8_eco.odb constraints/mau_top.func.sdc $(TOP_TREE_VIEWS) \
    flow/top_final.tcl flow/top_common.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.stamp
	$(call top_run,$(TOP_OPENROAD) flow/top_final.tcl,final)
	$(call top_image,$@,$(TOP_BUILD)/final.png,0)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v: $(TOP_BUILD)/final.odb ;

route-mau_top: $(TOP_BUILD)/final.odb

# GDS, streamed with KLayout from the final DEF, merged with the partitions' GDS
STAGE_GDS ?= build/mau_stage/final.gds
HUB_GDS ?= build/mau_hub/final.gds

$(TOP_BUILD)/gds.stamp: $(TOP_BUILD)/final.def $(STAGE_GDS) $(HUB_GDS) $(STAGE_LEF) $(HUB_LEF) \
    flow/top_gds.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/gds.stamp
	$(call top_run,tclsh flow/top_gds.tcl $(TOP_BUILD)/final.def $@ $(STAGE_GDS) $(HUB_GDS),final_gds)

gds-mau_top: $(TOP_BUILD)/final.gds

# Abstract of the segment for the switch, one corner a session like the partitions'
TOP_ABSTRACT_VIEWS = $(foreach corner,$(TOP_CORNERS),$(STAGE_VIEWS)/mau_stage_$(corner).lib $(HUB_VIEWS)/mau_hub_$(corner).lib)

$(TOP_BUILD)/abstract.stamp: $(TOP_BUILD)/final.odb constraints/mau_top.func.sdc $(TOP_ABSTRACT_VIEWS) \
    flow/top_abstract.tcl flow/top_common.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/abstract/mau_top.lef: $(TOP_BUILD)/abstract.stamp
	$(call top_run,env CORNER=SS $(TOP_OPENROAD) flow/top_abstract.tcl,abstract_SS)
	$(call top_run,env CORNER=FF $(TOP_OPENROAD) flow/top_abstract.tcl,abstract_FF)
	$(call top_run,env CORNER=TT WRITE_LEF=1 $(TOP_OPENROAD) flow/top_abstract.tcl,abstract_TT)

abstract-mau_top: $(TOP_BUILD)/abstract/mau_top.lef

# Static drop of the top's grid
$(TOP_BUILD)/4_place.ir.stamp: $(TOP_BUILD)/4_place.odb $(STAGE_VIEWS)/mau_stage_TT.lib $(HUB_VIEWS)/mau_hub_TT.lib \
    $(TOP_POWER)/mau_stage_power.txt $(TOP_POWER)/mau_hub_power.txt flow/top_ir.tcl flow/platform.tcl top-force
	$(top_stamp)

$(TOP_BUILD)/4_place.VDD.voltage: $(TOP_BUILD)/4_place.ir.stamp
	$(call top_run,$(TOP_OPENROAD) flow/top_ir.tcl,4_place_ir)

ir-mau_top: $(TOP_BUILD)/4_place.VDD.voltage
