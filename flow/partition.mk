# Partitions: floorplan, scan, power grid and placement, and the views that
# the top level reads. Each stage saves an .odb and a DEF under build/LEVEL.

PARTITIONS := hos_bank hos_xbar
PARTITION_LIB := $(wildcard flow/lib/*.tcl)
PICTURE_TOOL ?= openroad

# Views for the top come from the routed database; ABSTRACT_STAGE=3_place
# gives early ones from the placement
ABSTRACT_STAGE ?= 6_final

KIT_DIR := $(FLOW_HOME)/platforms/asap7
GDS_MERGE := $(PYTHON_EXE) flow/stages/gds_merge.py
GDS_KIT_ARGS := --lyt $(KIT_DIR)/KLayout/asap7.lyt \
  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,--lef $(KIT_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef --gds $(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
  --lef $(KIT_DIR)/lef/fakeram7_64x256.lef --allow-empty '^fakeram7_64x256$$'

# $(call partition_stage,LEVEL,SCRIPT,RESULTS) runs flow/LEVEL/SCRIPT.tcl
partition_stage = mkdir -p $(3)/logs && \
  RESULTS_DIR=$(abspath $(3)) $(call pnr_run,flow/$(1)/$(2).tcl,$(3)/logs/$(2).log) \
  || { tail -n 20 $(3)/logs/$(2).log; exit 1; }

# $(call shared_stage,LEVEL,SCRIPT,RESULTS) runs flow/stages/SCRIPT.tcl for LEVEL
shared_stage = mkdir -p $(3)/logs && \
  PARTITION=$(1) RESULTS_DIR=$(abspath $(3)) $(call pnr_run,flow/stages/$(2).tcl,$(3)/logs/$(2).log) \
  || { tail -n 20 $(3)/logs/$(2).log; exit 1; }

# A stage runs again when the content of its scripts or constraints changes,
# not their dates. It depends on a stamp that holds their digests, which is
# written again only when one of them differs.
STAMPS := $(BUILD)/stamps
.PHONY: FORCE
FORCE:

# $(call stamp,NAME,FILES) gives the stamp's path and defines its rule once
stamp = $(eval $(call stamp_rule,$(1),$(2)))$(STAMPS)/$(1).sha
define stamp_rule
ifndef stamp_rule_$(1)
stamp_rule_$(1) := 1
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $(STAMPS) && sha256sum $(2) > $$@.new && \
	  if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endif
endef

define partition_rules
$(1)_OUT := $$(BUILD)/$(1)
$(1)_INPUTS := flow/$(1)/setup.tcl $$(PARTITION_LIB) constraints/$(1).func.sdc

$$($(1)_OUT)/1_floorplan.odb: build/synth/$(1)/netlist.v $$(call stamp,$(1).floorplan,flow/$(1)/floorplan.tcl constraints/pin_order.csv $$($(1)_INPUTS))
	$$(call partition_stage,$(1),floorplan,$$($(1)_OUT))

$$($(1)_OUT)/1_scan.odb: $$($(1)_OUT)/1_floorplan.odb $$(call stamp,$(1).scan,flow/$(1)/scan.tcl $$($(1)_INPUTS))
	$$(call partition_stage,$(1),scan,$$($(1)_OUT))

$$($(1)_OUT)/1_pdn.odb: $$($(1)_OUT)/1_scan.odb $$(call stamp,$(1).pdn,flow/$(1)/pdn.tcl $$($(1)_INPUTS))
	$$(call partition_stage,$(1),pdn,$$($(1)_OUT))

$$($(1)_OUT)/2_gpl.odb: $$($(1)_OUT)/1_pdn.odb $$(call stamp,$(1).global_place,flow/$(1)/global_place.tcl $$($(1)_INPUTS))
	$$(call partition_stage,$(1),global_place,$$($(1)_OUT))

$$($(1)_OUT)/3_place.odb: $$($(1)_OUT)/2_gpl.odb $$(call stamp,$(1).place,flow/$(1)/place.tcl $$($(1)_INPUTS))
	$$(call partition_stage,$(1),place,$$($(1)_OUT))

$$($(1)_OUT)/3_place.def: $$($(1)_OUT)/3_place.odb

$$($(1)_OUT)/4_cts.odb: $$($(1)_OUT)/3_place.odb $$(call stamp,$(1).cts,flow/$(1)/cts.tcl flow/stages/clock.tcl $$($(1)_INPUTS))
	$$(call partition_stage,$(1),cts,$$($(1)_OUT))

$$($(1)_OUT)/5_1_grt.odb: $$($(1)_OUT)/4_cts.odb $$(call stamp,$(1).global_route,flow/stages/global_route.tcl $$($(1)_INPUTS))
	$$(call shared_stage,$(1),global_route,$$($(1)_OUT))

$$($(1)_OUT)/5_2_route.odb: $$($(1)_OUT)/5_1_grt.odb $$(call stamp,$(1).detail_route,flow/stages/detail_route.tcl)
	$$(call shared_stage,$(1),detail_route,$$($(1)_OUT))

$$($(1)_OUT)/5_2_eco.odb: $$($(1)_OUT)/5_2_route.odb $$(call stamp,$(1).eco,flow/stages/eco.tcl)
	$$(call shared_stage,$(1),eco,$$($(1)_OUT))

$$($(1)_OUT)/5_3_fill.odb: $$($(1)_OUT)/5_2_eco.odb $$(call stamp,$(1).fill,flow/stages/fill.tcl)
	$$(call shared_stage,$(1),fill,$$($(1)_OUT))

$$($(1)_OUT)/6_final.odb $$($(1)_OUT)/6_final.def $$($(1)_OUT)/6_final.spef &: $$($(1)_OUT)/5_3_fill.odb $$(call stamp,$(1).final,flow/stages/final.tcl)
	$$(call shared_stage,$(1),final,$$($(1)_OUT))

$$($(1)_OUT)/6_final.gds: $$($(1)_OUT)/6_final.def $$(call stamp,$(1).gds,flow/stages/gds_merge.py)
	$$(GDS_MERGE) --def $$< $$(GDS_KIT_ARGS) --out $$@ > $$($(1)_OUT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $$($(1)_OUT)/logs/gds.log; exit 1; }

# Each corner's view in a session of its own, from ABSTRACT_STAGE
$$($(1)_OUT)/$(1)_%.lib: $$($(1)_OUT)/$$(ABSTRACT_STAGE).odb $$(call stamp,$(1).views,flow/lib/abstract.tcl $$($(1)_INPUTS))
	mkdir -p $$($(1)_OUT)/logs && PARTITION=$(1) CORNER=$$* STAGE=$$(ABSTRACT_STAGE) RESULTS_DIR=$$(abspath $$($(1)_OUT)) \
	  $$(call pnr_run,flow/lib/abstract.tcl,$$($(1)_OUT)/logs/views_$$*.log) \
	  || { tail -n 20 $$($(1)_OUT)/logs/views_$$*.log; exit 1; }

$$($(1)_OUT)/$(1).lef: $$($(1)_OUT)/$(1)_ss.lib

$$($(1)_OUT)/3_place.png: $$($(1)_OUT)/3_place.def flow/lib/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$$< PICTURE_PNG=$$(abspath $$@) \
	  $$(PICTURE_TOOL) -exit -no_init -no_splash flow/lib/picture.tcl > $$($(1)_OUT)/logs/picture.log 2>&1

.PHONY: place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) views-$(1) abstract-$(1) picture-$(1)
place-$(1): $$($(1)_OUT)/3_place.odb
cts-$(1): $$($(1)_OUT)/4_cts.odb
route-$(1): $$($(1)_OUT)/5_3_fill.odb
eco-$(1): $$($(1)_OUT)/5_2_eco.odb
final-$(1): $$($(1)_OUT)/6_final.def
gds-$(1): $$($(1)_OUT)/6_final.gds
views-$(1): $$($(1)_OUT)/6_final.odb
	$$(MAKE) abstract-$(1) ABSTRACT_STAGE=6_final
abstract-$(1): $$($(1)_OUT)/$(1).lef $$(foreach corner,ss tt ff,$$($(1)_OUT)/$(1)_$$(corner).lib)
picture-$(1): $$($(1)_OUT)/3_place.png
endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# CI: the bank from a fresh floorplan through global placement with scan
# stitched, in a folder of its own. The stage scripts fail on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply.
.PHONY: ci-place-hos_bank
ci-place-hos_bank: build/synth/hos_bank/netlist.v
	rm -rf $(BUILD)/hos_bank/ci
	$(call partition_stage,hos_bank,floorplan,$(BUILD)/hos_bank/ci)
	$(call partition_stage,hos_bank,scan,$(BUILD)/hos_bank/ci)
	$(call partition_stage,hos_bank,pdn,$(BUILD)/hos_bank/ci)
	$(call partition_stage,hos_bank,global_place,$(BUILD)/hos_bank/ci)

# Local utilization of the bank's north rows, channel and south rows
.PHONY: utilization-hos_bank
utilization-hos_bank: $(BUILD)/hos_bank/3_place.odb flow/hos_bank/local_utilization.tcl
	$(call partition_stage,hos_bank,local_utilization,$(BUILD)/hos_bank)
