# Targets that the sign-off command does not measure, on each level's final layout

TARGETS_OUT ?= $(BUILD)/targets
TARGET_LEVELS := hos_bank hos_xbar hos_top

# Final layouts. SPEF may be set to "placement" to time a placed layout on estimates, which the clock check fails.
TARGET_FINAL_hos_bank ?= $(BUILD)/hos_bank/6_final
TARGET_FINAL_hos_xbar ?= $(BUILD)/hos_xbar/6_final
TARGET_FINAL_hos_top ?= $(BUILD)/hos_top/6_final
TARGET_DEF_hos_bank ?= $(TARGET_FINAL_hos_bank).def
TARGET_DEF_hos_xbar ?= $(TARGET_FINAL_hos_xbar).def
TARGET_DEF_hos_top ?= $(TARGET_FINAL_hos_top).def
TARGET_ODB_hos_bank ?= $(TARGET_FINAL_hos_bank).odb
TARGET_ODB_hos_xbar ?= $(TARGET_FINAL_hos_xbar).odb
TARGET_ODB_hos_top ?= $(TARGET_FINAL_hos_top).odb
TARGET_SPEF_hos_bank ?= $(TARGET_FINAL_hos_bank).spef
TARGET_SPEF_hos_xbar ?= $(TARGET_FINAL_hos_xbar).spef
TARGET_SPEF_hos_top ?= $(TARGET_FINAL_hos_top).spef

# Partition views for the top: LEF, and Liberty at each corner
TARGET_VIEWS_hos_bank ?= $(BUILD)/hos_bank
TARGET_VIEWS_hos_xbar ?= $(BUILD)/hos_xbar

.PHONY: check-targets check-targets-bad-case check-utilization check-utilization-bad-case check-slvt \
  check-slvt-bad-case check-channels check-channels-bad-case check-clock check-clock-bad-case \
  check-ir-split check-ir-split-bad-case check-hold-cells check-hold-cells-bad-case hold-cell-loads

check-targets: check-utilization check-slvt check-channels check-clock check-ir-split check-hold-cells

check-targets-bad-case: check-utilization-bad-case check-slvt-bad-case check-channels-bad-case \
  check-clock-bad-case check-ir-split-bad-case check-hold-cells-bad-case

# Utilization of the partitions
check-utilization:
	python3 scripts/check_floorplan.py --only utilization \
	  --def hos_bank=$(TARGET_DEF_hos_bank) --def hos_xbar=$(TARGET_DEF_hos_xbar)

check-utilization-bad-case:
	@mkdir -p $(TARGETS_OUT)/bad
	@! python3 scripts/check_floorplan.py --only utilization --def hos_bank=tests/cases/targets_bank_30pct.def \
	  > $(TARGETS_OUT)/bad/utilization.log 2>&1
	@cat $(TARGETS_OUT)/bad/utilization.log
	@grep -q "FAIL hos_bank utilization: 30.0% against 52.0% +/- 2" $(TARGETS_OUT)/bad/utilization.log

# Hold cells of the partitions, counted in the routed layouts
check-hold-cells:
	python3 scripts/count_hold_cells.py --def hos_bank=$(TARGET_DEF_hos_bank) --def hos_xbar=$(TARGET_DEF_hos_xbar)

# Where the hold cells stand, by the kind of their first load (a table, not a check)
hold-cell-loads:
	@mkdir -p $(TARGETS_OUT)/logs
	@for level in hos_bank hos_xbar; do \
	  case $$level in hos_bank) odb=$(TARGET_ODB_hos_bank);; hos_xbar) odb=$(TARGET_ODB_hos_xbar);; esac; \
	  HOLD_LOADS_ODB=$$odb HOLD_LOADS_OUT=$(TARGETS_OUT)/hold_loads_$$level.txt \
	    $(call pnr_run,scripts/hold_cell_loads.tcl,$(TARGETS_OUT)/logs/hold_loads_$$level.log) \
	    || { tail -n 20 $(TARGETS_OUT)/logs/hold_loads_$$level.log; exit 1; }; \
	  cat $(TARGETS_OUT)/hold_loads_$$level.txt; \
	done

# The crossbar's final DEF with every buffer that setup repair inserted named as a hold cell
check-hold-cells-bad-case:
	@mkdir -p $(TARGETS_OUT)/bad
	@sed '/^COMPONENTS/,/^END COMPONENTS/ s/^\( *- *\)rebuffer/\1hold/' $(TARGET_DEF_hos_xbar) > $(TARGETS_OUT)/bad/hold.def
	@! python3 scripts/count_hold_cells.py --def hos_xbar=$(TARGETS_OUT)/bad/hold.def > $(TARGETS_OUT)/bad/hold.log 2>&1
	@rm -f $(TARGETS_OUT)/bad/hold.def
	@cat $(TARGETS_OUT)/bad/hold.log
	@grep -qE "FAIL hos_xbar hold cells: [0-9]+ against at most 2500" $(TARGETS_OUT)/bad/hold.log

# SLVT share at every level
check-slvt:
	python3 scripts/check_floorplan.py --only slvt \
	  --def hos_bank=$(TARGET_DEF_hos_bank) --def hos_xbar=$(TARGET_DEF_hos_xbar) --def hos_top=$(TARGET_DEF_hos_top)

# The bank's final DEF with every RVT cell turned SLVT
check-slvt-bad-case:
	@mkdir -p $(TARGETS_OUT)/bad
	@sed '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' $(TARGET_DEF_hos_bank) \
	  > $(TARGETS_OUT)/bad/slvt.def
	@! python3 scripts/check_floorplan.py --only slvt --def hos_bank=$(TARGETS_OUT)/bad/slvt.def \
	  > $(TARGETS_OUT)/bad/slvt.log 2>&1
	@rm -f $(TARGETS_OUT)/bad/slvt.def
	@cat $(TARGETS_OUT)/bad/slvt.log
	@grep -qE "FAIL hos_bank slvt share: [0-9]+ of [0-9]+ standard cells, [0-9.]+% against at most 35%" \
	  $(TARGETS_OUT)/bad/slvt.log

# Plain channels between the partitions at the top
check-channels:
	python3 scripts/check_floorplan.py --only channels --lef $(TARGET_VIEWS_hos_bank)/hos_bank.lef \
	  --lef $(TARGET_VIEWS_hos_xbar)/hos_xbar.lef --def hos_top=$(TARGET_DEF_hos_top)

check-channels-bad-case:
	@mkdir -p $(TARGETS_OUT)/bad
	@! python3 scripts/check_floorplan.py --only channels --no-kit --lef tests/cases/floorplan_partitions.lef \
	  --def hos_top=tests/cases/floorplan_channel_16um.def > $(TARGETS_OUT)/bad/channels.log 2>&1
	@cat $(TARGETS_OUT)/bad/channels.log
	@grep -q "FAIL hos_top channels: over 12.0 um: strip to bank 0 16.000 um" $(TARGETS_OUT)/bad/channels.log

# Clock skew and insertion delay: one session per level and corner writes
# build/targets/clock_LEVEL_CORNER.txt, and a second step holds them to the limits
CLOCK_LEVELS ?= $(TARGET_LEVELS)
CLOCK_CORNERS := ss ff
CLOCK_SKEW_LIMIT ?= 60
CLOCK_MISMATCH_LIMIT ?= 20
clock_result = $(TARGETS_OUT)/clock_$(1)_$(2).txt
# A partition's register mean for each of these slews at its clock port (scripts/clock_report.tcl), from
# which the top's mismatch takes the partition's mean at its pin's slew
CLOCK_PORT_SLEWS ?= 0 10 20 40 80 160
clock_slews = $(TARGETS_OUT)/clock_$(1)_$(2)_slews.txt
CLOCK_PARTITIONS := hos_bank hos_xbar
clock_libs_hos_top = $(TARGET_VIEWS_hos_bank)/hos_bank_$(1).lib $(TARGET_VIEWS_hos_xbar)/hos_xbar_$(1).lib

# The top's mismatch takes the partitions' means, so they are measured with it
clock_levels = $(CLOCK_LEVELS) $(if $(filter hos_top,$(CLOCK_LEVELS)),$(filter-out $(CLOCK_LEVELS),hos_bank hos_xbar))
CLOCK_RESULTS = $(foreach level,$(clock_levels),$(foreach corner,$(CLOCK_CORNERS),$(call clock_result,$(level),$(corner)) \
  $(if $(filter $(level),$(CLOCK_PARTITIONS)),$(call clock_slews,$(level),$(corner)))))

# The layout files are named in an inputs file with their times, not as
# prerequisites, so that a check never starts the flow that builds them. The
# file changes when a path is overridden or a layout is written again.
clock_files = $(TARGET_ODB_$(1)) $(filter-out placement,$(TARGET_SPEF_$(1))) $(call clock_libs_$(1),ss) \
  $(call clock_libs_$(1),ff)
clock_stamp = { echo 'parasitics $(TARGET_SPEF_$(1))'; stat -L -c '%n %Y %s' $(call clock_files,$(1)) 2>&1; }

define clock_rules
$(TARGETS_OUT)/clock_$(1).inputs: targets-force
	@mkdir -p $$(@D)
	@$(call clock_stamp,$(1)) | cmp -s - $$@ || $(call clock_stamp,$(1)) > $$@

$(call clock_result,$(1),ss) $(call clock_result,$(1),ff): $(call clock_result,$(1),%): $(TARGETS_OUT)/clock_$(1).inputs \
    constraints/$(1).func.sdc scripts/clock_report.tcl flow/lib/kit.tcl flow/lib/checks.tcl
	@mkdir -p $(TARGETS_OUT)/logs
	@echo "clock arrival of $(1) at $$*, log in $(TARGETS_OUT)/logs/clock_$(1)_$$*.log"
	@LEVEL=$(1) CORNER=$$* ODB=$(TARGET_ODB_$(1)) SPEF=$(TARGET_SPEF_$(1)) SDC=constraints/$(1).func.sdc \
	  PARTITION_LIBS='$$(call clock_libs_$(1),$$*)' RESULT=$$@ \
	  $$(call pnr_run,scripts/clock_report.tcl,$(TARGETS_OUT)/logs/clock_$(1)_$$*.log) \
	  || { rm -f $$@; tail -n 20 $(TARGETS_OUT)/logs/clock_$(1)_$$*.log; exit 1; }

$(call clock_slews,$(1),ss) $(call clock_slews,$(1),ff): $(call clock_slews,$(1),%): $(TARGETS_OUT)/clock_$(1).inputs \
    constraints/$(1).func.sdc scripts/clock_report.tcl flow/lib/kit.tcl flow/lib/checks.tcl
	@mkdir -p $(TARGETS_OUT)/logs
	@echo "clock port slews of $(1) at $$*, log in $(TARGETS_OUT)/logs/clock_$(1)_$$*_slews.log"
	@LEVEL=$(1) CORNER=$$* ODB=$(TARGET_ODB_$(1)) SPEF=$(TARGET_SPEF_$(1)) SDC=constraints/$(1).func.sdc \
	  CLOCK_PORT_SLEWS='$(CLOCK_PORT_SLEWS)' RESULT=$$@ \
	  $$(call pnr_run,scripts/clock_report.tcl,$(TARGETS_OUT)/logs/clock_$(1)_$$*_slews.log) \
	  || { rm -f $$@; tail -n 20 $(TARGETS_OUT)/logs/clock_$(1)_$$*_slews.log; exit 1; }
endef
$(foreach level,$(TARGET_LEVELS),$(eval $(call clock_rules,$(level))))

.PHONY: targets-force
targets-force:

check-clock: $(CLOCK_RESULTS)
	python3 scripts/check_clock_targets.py --skew-limit $(CLOCK_SKEW_LIMIT) \
	  --mismatch-limit $(CLOCK_MISMATCH_LIMIT) $(CLOCK_RESULTS)

# A skew limit of 1 ps on the bank, and a top whose third bank pin is 35 ps late
check-clock-bad-case: $(call clock_result,hos_bank,ss) $(call clock_result,hos_bank,ff)
	@mkdir -p $(TARGETS_OUT)/bad
	@! python3 scripts/check_clock_targets.py --skew-limit 1 $^ > $(TARGETS_OUT)/bad/clock_skew.log 2>&1
	@cat $(TARGETS_OUT)/bad/clock_skew.log
	@grep -qE "FAIL hos_bank ss skew: [0-9.]+ ps against at most 1 ps" $(TARGETS_OUT)/bad/clock_skew.log
	@! python3 scripts/check_clock_targets.py tests/cases/clock_mismatch/*.txt \
	  > $(TARGETS_OUT)/bad/clock_mismatch.log 2>&1
	@cat $(TARGETS_OUT)/bad/clock_mismatch.log
	@grep -q "FAIL hos_top ss u_bank2 mismatch: +35.0 ps against at most 20 ps" $(TARGETS_OUT)/bad/clock_mismatch.log

# Static IR drop: each level within its share, the top and the worst partition within the chip's
IR_REPORT_hos_top ?= $(BUILD)/signoff/hos_top/report.json
IR_REPORT_hos_bank ?= $(BUILD)/signoff/hos_bank/report.json
IR_REPORT_hos_xbar ?= $(BUILD)/signoff/hos_xbar/report.json
IR_LEVEL_LIMIT ?= 1.5
IR_CHIP_LIMIT ?= 3.0
ir_split = python3 scripts/check_ir_split.py --level-limit $(IR_LEVEL_LIMIT) --chip-limit $(IR_CHIP_LIMIT) \
  --top hos_top=$(1) --partition hos_bank=$(2) --partition hos_xbar=$(3)

check-ir-split:
	$(call ir_split,$(IR_REPORT_hos_top),$(IR_REPORT_hos_bank),$(IR_REPORT_hos_xbar))

# Reports written here: a bank over its share, and a crossbar report without the figure
IR_BAD := $(TARGETS_OUT)/bad/ir
check-ir-split-bad-case:
	@mkdir -p $(IR_BAD)
	@echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 1.2, "ir_drop_mv": 8.4}}' > $(IR_BAD)/hos_top.json
	@echo '{"verdict": "FAIL", "figures": {"ir_drop_pct": 1.9, "ir_drop_mv": 13.3}}' > $(IR_BAD)/hos_bank_high.json
	@echo '{"verdict": "PASS", "figures": {"ir_drop_pct": 1.1, "ir_drop_mv": 7.7}}' > $(IR_BAD)/hos_bank.json
	@echo '{"verdict": "PASS", "figures": {"ir_drop_pct": 1.0, "ir_drop_mv": 7.0}}' > $(IR_BAD)/hos_xbar.json
	@echo '{"verdict": "PASS", "figures": {"power_mw": 30.0}}' > $(IR_BAD)/hos_xbar_no_figure.json
	@! $(call ir_split,$(IR_BAD)/hos_top.json,$(IR_BAD)/hos_bank_high.json,$(IR_BAD)/hos_xbar.json) \
	  > $(IR_BAD)/high.log 2>&1
	@cat $(IR_BAD)/high.log
	@grep -q "FAIL hos_bank ir drop: 1.900% (13.3 mV) against at most 1.5%" $(IR_BAD)/high.log
	@grep -q "FAIL chip ir drop: hos_top 1.200% + worst partition 1.900% (hos_bank) = 3.100% against at most 3.0%" \
	  $(IR_BAD)/high.log
	@! $(call ir_split,$(IR_BAD)/hos_top.json,$(IR_BAD)/hos_bank.json,$(IR_BAD)/hos_xbar_no_figure.json) \
	  > $(IR_BAD)/missing.log 2>&1
	@cat $(IR_BAD)/missing.log
	@grep -q "FAIL hos_xbar ir drop: no figure ir_drop_pct in" $(IR_BAD)/missing.log
