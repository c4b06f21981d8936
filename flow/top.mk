# Top level of the hit-object store: pins, floorplan, power grid and placement

TOP_BUILD := build/hos_top
TOP_FLOW := flow/hos_top
TOP_LIB_SCRIPTS := $(TOP_FLOW)/setup.tcl $(wildcard flow/lib/*.tcl)
TOP_NETLIST ?= build/synth/hos_top/netlist.v
TOP_SDC ?= constraints/hos_top.func.sdc
PIN_ORDER := constraints/pin_order.csv

# Partition views, written by the partition flow after placement
BANK_LEF ?= build/hos_bank/hos_bank.lef
XBAR_LEF ?= build/hos_xbar/hos_xbar.lef
BANK_LIB ?= build/hos_bank/hos_bank_ss.lib
XBAR_LIB ?= build/hos_xbar/hos_xbar_ss.lib
BANK_GDS ?= build/hos_bank/6_final.gds
XBAR_GDS ?= build/hos_xbar/6_final.gds

TOP_ENV = PARTITION=hos_top RESULTS_DIR=$(abspath $(TOP_BUILD)) NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) \
  PIN_ORDER=$(abspath $(PIN_ORDER)) BANK_LEF=$(abspath $(BANK_LEF)) XBAR_LEF=$(abspath $(XBAR_LEF)) \
  BANK_LIB=$(abspath $(BANK_LIB)) XBAR_LIB=$(abspath $(XBAR_LIB))

# One stage: script, stage name. A stage that fails after saving loses its
# database, so that make runs it again, and keeps its DEF and reports to look at.
top_stage = mkdir -p $(TOP_BUILD)/logs && \
  $(TOP_ENV) $(3) $(call pnr_run,$(1),$(TOP_BUILD)/logs/$(2).log) \
  || { rm -f $(TOP_BUILD)/$(2).odb; tail -n 30 $(TOP_BUILD)/logs/$(2).log; exit 1; }

.PHONY: pin-order check-pin-order place-hos_top route-trial-hos_top picture check-floorplan check-floorplan-ci check-floorplan-bad-case

pin-order: scripts/pin_order.py rtl/hos_pkg.sv
	python3 scripts/pin_order.py

check-pin-order:
	python3 scripts/pin_order.py --check

$(TOP_BUILD)/1_floorplan.odb: $(call stamp,hos_top.floorplan,$(TOP_FLOW)/floorplan.tcl $(TOP_LIB_SCRIPTS) $(TOP_SDC)) $(TOP_NETLIST) \
    $(BANK_LEF) $(XBAR_LEF) $(BANK_LIB) $(XBAR_LIB)
	$(call top_stage,$(TOP_FLOW)/floorplan.tcl,1_floorplan)

$(TOP_BUILD)/1_scan.odb: $(TOP_BUILD)/1_floorplan.odb $(call stamp,hos_top.scan,$(TOP_FLOW)/scan.tcl $(TOP_LIB_SCRIPTS))
	$(call top_stage,$(TOP_FLOW)/scan.tcl,1_scan)

$(TOP_BUILD)/1_pins.odb: $(TOP_BUILD)/1_scan.odb $(call stamp,hos_top.pins,$(TOP_FLOW)/pins.tcl $(PIN_ORDER) $(TOP_LIB_SCRIPTS))
	$(call top_stage,$(TOP_FLOW)/pins.tcl,1_pins)

$(TOP_BUILD)/1_pdn.odb: $(TOP_BUILD)/1_pins.odb $(call stamp,hos_top.pdn,$(TOP_FLOW)/pdn.tcl $(TOP_LIB_SCRIPTS))
	$(call top_stage,$(TOP_FLOW)/pdn.tcl,1_pdn)

$(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.def &: $(TOP_BUILD)/1_pdn.odb $(call stamp,hos_top.place,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/corridor.tcl rtl/hos_pkg.sv $(TOP_LIB_SCRIPTS) $(TOP_SDC))
	$(call top_stage,$(TOP_FLOW)/place.tcl,3_place)

place-hos_top: $(TOP_BUILD)/3_place.def

# Clock tree, routing and the final database, on the partitions' views of
# their routed databases. The routing stages are the partitions' own.
$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/3_place.odb $(call stamp,hos_top.cts,$(TOP_FLOW)/cts.tcl flow/stages/clock.tcl $(TOP_LIB_SCRIPTS) $(TOP_SDC))
	$(call top_stage,$(TOP_FLOW)/cts.tcl,4_cts)

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/4_cts.odb $(call stamp,hos_top.global_route,flow/stages/global_route.tcl $(TOP_LIB_SCRIPTS) $(TOP_SDC))
	$(call top_stage,flow/stages/global_route.tcl,5_1_grt)

$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_1_grt.odb $(call stamp,hos_top.detail_route,flow/stages/detail_route.tcl)
	$(call top_stage,flow/stages/detail_route.tcl,5_2_route)

$(TOP_BUILD)/5_2_eco.odb: $(TOP_BUILD)/5_2_route.odb $(call stamp,hos_top.eco,flow/stages/eco.tcl)
	$(call top_stage,flow/stages/eco.tcl,5_2_eco)

# Post-route ECO on the routed database, a stage of the top's own: slew and input hold,
# and the partitions' clocks matched to the top's on extracted wires,
# with each partition's register mean from its clock port slew table (tests/targets.mk)
TOP_CLOCK_REPORTS := $(foreach level,hos_bank hos_xbar,$(foreach corner,ss ff,build/targets/clock_$(level)_$(corner)_slews.txt))
$(TOP_BUILD)/5_2_mend.odb: $(TOP_BUILD)/5_2_eco.odb $(call stamp,hos_top.mend,$(TOP_FLOW)/mend.tcl $(TOP_FLOW)/corridor.tcl $(TOP_LIB_SCRIPTS)) \
    $(TOP_CLOCK_REPORTS)
	$(call top_stage,$(TOP_FLOW)/mend.tcl,5_2_mend,CLOCK_REPORTS='$(abspath $(TOP_CLOCK_REPORTS))')

$(TOP_BUILD)/5_3_fill.odb: $(TOP_BUILD)/5_2_mend.odb $(call stamp,hos_top.fill,flow/stages/fill.tcl $(TOP_LIB_SCRIPTS))
	$(call top_stage,flow/stages/fill.tcl,5_3_fill)

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def &: $(TOP_BUILD)/5_3_fill.odb $(call stamp,hos_top.final,flow/stages/final.tcl)
	$(call top_stage,flow/stages/final.tcl,6_final)

# The top's GDS holds the partitions' own
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(call stamp,hos_top.gds,flow/stages/gds_merge.py) $(BANK_GDS) $(XBAR_GDS)
	$(GDS_MERGE) --def $< $(GDS_KIT_ARGS) --lef $(BANK_LEF) --lef $(XBAR_LEF) --gds $(BANK_GDS) --gds $(XBAR_GDS) \
	  --out $@ > $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_BUILD)/logs/gds.log; exit 1; }

.PHONY: cts-hos_top route-hos_top final-hos_top gds-hos_top
cts-hos_top: $(TOP_BUILD)/4_cts.odb
route-hos_top: $(TOP_BUILD)/5_3_fill.odb
final-hos_top: $(TOP_BUILD)/6_final.def
gds-hos_top: $(TOP_BUILD)/6_final.gds

# Global route of the placed top with its congestion map; it passes with overflow
$(TOP_BUILD)/3_groute.def: $(TOP_BUILD)/3_place.odb $(TOP_FLOW)/route_trial.tcl
	$(call top_stage,$(TOP_FLOW)/route_trial.tcl,3_groute)
	python3 scripts/congestion_map.py $(TOP_BUILD)/reports/3_groute_congestion.rpt $(TOP_BUILD)/3_place.def \
	  $(TOP_BUILD)/reports/3_groute_congestion.png --lef $(BANK_LEF) --lef $(XBAR_LEF)

route-trial-hos_top: $(TOP_BUILD)/3_groute.def

# Pictures of the placed and the routed top, drawn without a display
picture: doc/layout_top.png doc/layout_top_routed.png

doc/layout_top_routed.png: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP_BUILD)/logs
	BANK_LEF=$(BANK_LEF) XBAR_LEF=$(XBAR_LEF) PICTURE_DEF=$< PICTURE_PNG=$(TOP_BUILD)/6_final.png PICTURE_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture_routed.log 2>&1
	convert $(TOP_BUILD)/6_final.png -colors 16 $@
	test $$(stat -c %s $@) -lt 300000

doc/layout_top.png: $(TOP_BUILD)/3_place.def $(TOP_FLOW)/picture.tcl
	mkdir -p $(TOP_BUILD)/logs
	BANK_LEF=$(BANK_LEF) XBAR_LEF=$(XBAR_LEF) PICTURE_DEF=$< PICTURE_PNG=$(TOP_BUILD)/3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl \
	  > $(TOP_BUILD)/logs/picture.log 2>&1
	convert $(TOP_BUILD)/3_place.png -colors 16 $@
	test $$(stat -c %s $@) -lt 300000

# Floorplan and scan targets of every level
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --pin-order $(PIN_ORDER) \
  --settings hos_top --settings hos_bank --settings hos_xbar

check-floorplan: check-pin-order $(TOP_BUILD)/3_place.def build/hos_bank/3_place.def build/hos_xbar/3_place.def
	$(FLOORPLAN_CHECK) --lef $(BANK_LEF) --lef $(XBAR_LEF) \
	  --def hos_top=$(TOP_BUILD)/3_place.def --def hos_bank=build/hos_bank/3_place.def \
	  --def hos_xbar=build/hos_xbar/3_place.def \
	  --chains hos_top=$(TOP_BUILD)/scan_chains.txt --chains hos_bank=build/hos_bank/scan_chains.txt \
	  --chains hos_xbar=build/hos_xbar/scan_chains.txt

# CI places the bank alone, through global placement
check-floorplan-ci:
	$(FLOORPLAN_CHECK) --def hos_bank=build/hos_bank/ci/2_gpl.def --chains hos_bank=build/hos_bank/ci/scan_chains.txt

# The check must fail on a strip channel of 16 um
check-floorplan-bad-case:
	mkdir -p $(TOP_BUILD)
	! python3 scripts/check_floorplan.py --no-kit --lef tests/cases/floorplan_partitions.lef \
	  --def hos_top=tests/cases/floorplan_channel_16um.def > $(TOP_BUILD)/floorplan_bad_case.log 2>&1
	cat $(TOP_BUILD)/floorplan_bad_case.log
	grep -q "FAIL hos_top channels: over 12.0 um: strip to bank 0 16.000 um" $(TOP_BUILD)/floorplan_bad_case.log
