# Hand-off views for chip integration: GDS, LEF, Liberty, netlist, SPEF and SDC
# of every level, and a file list. REVISION picks the stepping.

REVISION ?= A0
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# Each revision's folder and levels. B0 changes only the bank. The crossbar is
# frozen, so B0 reads the A0 crossbar views, which must be written first, and
# the top's views are written again around the B0 bank.
HANDOFF_DIR_A0 := $(BUILD)/handoff
HANDOFF_DIR_B0 := $(BUILD)/handoff/b0
HANDOFF_LEVELS_A0 := hos_bank hos_xbar hos_top
HANDOFF_LEVELS_B0 := hos_bank hos_top

# The folder that holds each level's final layout (6_final.odb, .def, .gds, .v).
# The B0 bank is the ECO's result on the A0 bank, and its folder follows the ECO flow.
HANDOFF_LAYOUT_A0_hos_bank ?= $(BUILD)/hos_bank
HANDOFF_LAYOUT_A0_hos_xbar ?= $(BUILD)/hos_xbar
HANDOFF_LAYOUT_A0_hos_top ?= $(BUILD)/hos_top
HANDOFF_LAYOUT_B0_hos_bank ?= $(BUILD)/eco/b0/layout
HANDOFF_LAYOUT_B0_hos_top ?= $(BUILD)/hos_top

HANDOFF_DIR := $(HANDOFF_DIR_$(REVISION))
HANDOFF_LEVELS := $(HANDOFF_LEVELS_$(REVISION))
HANDOFF_WORK := $(BUILD)/handoff-work/$(REVISION)
ifeq ($(HANDOFF_DIR),)
$(error REVISION is $(REVISION), not A0 or B0)
endif

# $(call handoff_block,LEVEL) is the folder of a partition's views for this revision
handoff_block = $(if $(filter $(1),$(HANDOFF_LEVELS)),$(HANDOFF_DIR)/$(1),$(HANDOFF_DIR_A0)/$(1))
HANDOFF_BANK := $(call handoff_block,hos_bank)
HANDOFF_XBAR := $(call handoff_block,hos_xbar)

handoff_fail = { tail -n 20 $(1); exit 1; }

# Files of one level: $(call handoff_files,LEVEL)
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),.$(mode).$(corner).sdc)))

# $(call handoff_level_rules,LEVEL)
define handoff_level_rules
$(1)_HANDOFF := $$(HANDOFF_DIR)/$(1)
$(1)_LAYOUT := $$(HANDOFF_LAYOUT_$$(REVISION)_$(1))
$(1)_WORK := $$(HANDOFF_WORK)/$(1)

$$($(1)_HANDOFF)/$(1).v: $$($(1)_LAYOUT)/6_final.v
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1)_%.spef: $$($(1)_LAYOUT)/6_final.odb $$($(1)_LAYOUT)/6_final.def scripts/handoff_spef.tcl flow/lib/kit.tcl \
    $(if $(filter hos_top,$(1)),$$(HANDOFF_BANK)/hos_bank.lef $$(HANDOFF_XBAR)/hos_xbar.lef)
	mkdir -p $$(@D) $$($(1)_WORK)/logs
	HANDOFF_CORNER=$$* HANDOFF_LAYOUT=$$(abspath $$($(1)_LAYOUT)/6_final.odb) HANDOFF_OUT=$$(abspath $$@) \
	  $$(call pnr_run,scripts/handoff_spef.tcl,$$($(1)_WORK)/logs/spef_$$*.log) \
	  || $$(call handoff_fail,$$($(1)_WORK)/logs/spef_$$*.log)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_rule,$(1),$(mode),$(corner))
))
endef

# One SDC: $(call handoff_sdc_rule,LEVEL,MODE,CORNER). The port delays hold
# each corner's clock arrival, so every mode has one file a corner.
define handoff_sdc_rule
$$($(1)_HANDOFF)/$(1).$(2).$(3).sdc: $$($(1)_LAYOUT)/6_final.odb $$($(1)_HANDOFF)/$(1)_$(3).spef constraints/$(1).$(2).sdc \
    scripts/handoff_sdc.tcl $(if $(filter hos_top,$(1)),$$(HANDOFF_BANK)/hos_bank_$(3).lib $$(HANDOFF_XBAR)/hos_xbar_$(3).lib)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$$(abspath constraints/$(1).$(2).sdc) \
	  HANDOFF_DB=$$(abspath $$($(1)_LAYOUT)/6_final.odb) HANDOFF_SPEF=$$(abspath $$($(1)_HANDOFF)/$(1)_$(3).spef) \
	  HANDOFF_OUT=$$(abspath $$@) \
	  $(if $(filter hos_top,$(1)),HANDOFF_BLOCK_LIBS="$$(abspath $$(HANDOFF_BANK)/hos_bank_$(3).lib $$(HANDOFF_XBAR)/hos_xbar_$(3).lib)") \
	  $$(call pnr_run,scripts/handoff_sdc.tcl,$$($(1)_WORK)/logs/sdc_$(2)_$(3).log) \
	  || $$(call handoff_fail,$$($(1)_WORK)/logs/sdc_$(2)_$(3).log)
endef

# Partitions: their GDS as routed, and their timing views from the partition
# flow's own script, each corner in a session of its own on that corner's
# extraction. The script reads and writes in one folder, so each corner gets
# a folder with links to the layout and the SPEF.
define handoff_partition_rules
$$($(1)_HANDOFF)/$(1).gds: $$($(1)_LAYOUT)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_HANDOFF)/$(1)_%.lib: $$($(1)_LAYOUT)/6_final.odb $$($(1)_HANDOFF)/$(1)_%.spef flow/lib/abstract.tcl constraints/$(1).func.sdc
	mkdir -p $$($(1)_WORK)/$$* $$($(1)_WORK)/logs
	ln -sfn $$(abspath $$($(1)_LAYOUT)/6_final.odb) $$($(1)_WORK)/$$*/6_final.odb
	ln -sfn $$(abspath $$($(1)_HANDOFF)/$(1)_$$*.spef) $$($(1)_WORK)/$$*/6_final.spef
	PARTITION=$(1) CORNER=$$* STAGE=6_final RESULTS_DIR=$$(abspath $$($(1)_WORK)/$$*) \
	  $$(call pnr_run,flow/lib/abstract.tcl,$$($(1)_WORK)/logs/views_$$*.log) \
	  || $$(call handoff_fail,$$($(1)_WORK)/logs/views_$$*.log)
	cp $$($(1)_WORK)/$$*/$(1)_$$*.lib $$@

$$($(1)_HANDOFF)/$(1).lef: $$($(1)_HANDOFF)/$(1)_ss.lib
	cp $$($(1)_WORK)/ss/$(1).lef $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(level))))
$(foreach level,$(filter-out hos_top,$(HANDOFF_LEVELS)),$(eval $(call handoff_partition_rules,$(level))))

# Top: its GDS merged with this revision's partition layouts, and its own
# timing views on the partitions' views of the same corner
TOP_HANDOFF_BLOCK_GDS := $(HANDOFF_BANK)/hos_bank.gds $(HANDOFF_XBAR)/hos_xbar.gds
TOP_HANDOFF_BLOCK_LEFS := $(HANDOFF_BANK)/hos_bank.lef $(HANDOFF_XBAR)/hos_xbar.lef

$(hos_top_HANDOFF)/hos_top.gds: $(hos_top_LAYOUT)/6_final.def $(TOP_HANDOFF_BLOCK_GDS) $(TOP_HANDOFF_BLOCK_LEFS) flow/stages/gds_merge.py
	mkdir -p $(@D) $(hos_top_WORK)/logs
	$(GDS_MERGE) --def $< $(GDS_KIT_ARGS) $(addprefix --lef ,$(TOP_HANDOFF_BLOCK_LEFS)) $(addprefix --gds ,$(TOP_HANDOFF_BLOCK_GDS)) \
	  --out $@ > $(hos_top_WORK)/logs/gds.log 2>&1 || $(call handoff_fail,$(hos_top_WORK)/logs/gds.log)

$(hos_top_HANDOFF)/hos_top_%.lib: $(hos_top_LAYOUT)/6_final.odb $(hos_top_HANDOFF)/hos_top_%.spef constraints/hos_top.func.sdc \
    $(HANDOFF_BANK)/hos_bank_%.lib $(HANDOFF_XBAR)/hos_xbar_%.lib scripts/handoff_top_views.tcl
	mkdir -p $(hos_top_WORK)/logs
	HANDOFF_CORNER=$* HANDOFF_DB=$(abspath $<) HANDOFF_SPEF=$(abspath $(hos_top_HANDOFF)/hos_top_$*.spef) \
	  HANDOFF_SDC=$(abspath constraints/hos_top.func.sdc) HANDOFF_OUT=$(abspath $@) HANDOFF_WORK=$(abspath $(hos_top_WORK)/$*) \
	  HANDOFF_BLOCK_LIBS="$(abspath $(HANDOFF_BANK)/hos_bank_$*.lib $(HANDOFF_XBAR)/hos_xbar_$*.lib)" \
	  $(call pnr_run,scripts/handoff_top_views.tcl,$(hos_top_WORK)/logs/views_$*.log) \
	  || $(call handoff_fail,$(hos_top_WORK)/logs/views_$*.log)

$(hos_top_HANDOFF)/hos_top.lef: $(hos_top_HANDOFF)/hos_top_ss.lib

# File list and check
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
HANDOFF_CHECK := python3 scripts/handoff_check.py --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)"

$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_check.py
	$(HANDOFF_CHECK) --write-manifest --dir $(HANDOFF_DIR) --levels "$(HANDOFF_LEVELS)"

.PHONY: handoff check-handoff check-handoff-bad-case
handoff: $(HANDOFF_DIR)/MANIFEST
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) --levels "$(HANDOFF_LEVELS)"

check-handoff:
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) --levels "$(HANDOFF_LEVELS)"

# Port slacks under the project's constraints and under the hand-off SDC, in
# the functional mode at the slow and the fast corner. The hand-off SDC may be
# tighter, never looser.
HANDOFF_COMPARE := $(HANDOFF_WORK)/compare
HANDOFF_COMPARE_CORNERS := ss ff

# $(call handoff_slacks,LEVEL,CORNER,SDC,RESULT)
handoff_slacks = mkdir -p $(HANDOFF_COMPARE) && HANDOFF_CORNER=$(2) HANDOFF_SDC=$(abspath $(3)) HANDOFF_OUT=$(abspath $(4)) \
  HANDOFF_DB=$(abspath $($(1)_LAYOUT)/6_final.odb) HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef) \
  $(if $(filter hos_top,$(1)),HANDOFF_BLOCK_LIBS="$(abspath $(HANDOFF_BANK)/hos_bank_$(2).lib $(HANDOFF_XBAR)/hos_xbar_$(2).lib)") \
  $(call pnr_run,scripts/handoff_compare.tcl,$(4).log) || $(call handoff_fail,$(4).log)

define handoff_compare_rules
$$(HANDOFF_COMPARE)/$(1).$(2).project: $$(HANDOFF_DIR)/MANIFEST constraints/$(1).func.sdc scripts/handoff_compare.tcl
	$$(call handoff_slacks,$(1),$(2),constraints/$(1).func.sdc,$$@)

$$(HANDOFF_COMPARE)/$(1).$(2).handoff: $$(HANDOFF_DIR)/MANIFEST scripts/handoff_compare.tcl
	$$(call handoff_slacks,$(1),$(2),$$(HANDOFF_DIR)/$(1)/$(1).func.$(2).sdc,$$@)
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
  $(eval $(call handoff_compare_rules,$(level),$(corner)))))

HANDOFF_COMPARE_PAIRS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
  $(HANDOFF_COMPARE)/$(level).$(corner).project $(HANDOFF_COMPARE)/$(level).$(corner).handoff))

.PHONY: check-handoff-timing
check-handoff-timing: $(HANDOFF_COMPARE_PAIRS)
	$(HANDOFF_CHECK) $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
	  --compare $(HANDOFF_COMPARE)/$(level).$(corner).project $(HANDOFF_COMPARE)/$(level).$(corner).handoff))

# The check must refuse an SDC that sources a file or calls a proc, a
# hand-off folder with a file missing and an SDC changed after its file list,
# and an SDC that gives the top's inputs 10 ps more than the project's
HANDOFF_BAD := $(BUILD)/handoff-work/bad
check-handoff-bad-case: $(HANDOFF_DIR)/MANIFEST $(HANDOFF_COMPARE)/hos_top.ss.project
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	! $(HANDOFF_CHECK) --sdc tests/cases/handoff_source.sdc > $(HANDOFF_BAD)/sdc.log 2>&1
	cat $(HANDOFF_BAD)/sdc.log
	grep -q "FAIL handoff_source.sdc:.*source" $(HANDOFF_BAD)/sdc.log
	grep -q "FAIL handoff_source.sdc:.*/opt" $(HANDOFF_BAD)/sdc.log
	grep -q "FAIL handoff_source.sdc:.*unknown command at_mean_arrival" $(HANDOFF_BAD)/sdc.log
	cp -al $(HANDOFF_DIR)/hos_bank $(HANDOFF_BAD)/hos_bank
	cp $(HANDOFF_DIR)/MANIFEST $(HANDOFF_BAD)/MANIFEST
	rm $(HANDOFF_BAD)/hos_bank/hos_bank_tt.spef $(HANDOFF_BAD)/hos_bank/hos_bank.func.ss.sdc
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_DIR)/hos_bank/hos_bank.func.ss.sdc; } > $(HANDOFF_BAD)/hos_bank/hos_bank.func.ss.sdc
	! $(HANDOFF_CHECK) --dir $(HANDOFF_BAD) --levels hos_bank > $(HANDOFF_BAD)/folder.log 2>&1
	cat $(HANDOFF_BAD)/folder.log
	grep -q "FAIL hos_bank/hos_bank_tt.spef: missing" $(HANDOFF_BAD)/folder.log
	grep -q "FAIL hos_bank/hos_bank.func.ss.sdc: differs from MANIFEST" $(HANDOFF_BAD)/folder.log
	grep -q "FAIL hos_bank/hos_bank.func.ss.sdc:1: source" $(HANDOFF_BAD)/folder.log
	awk '/^set_input_delay/ && / -max / {$$2 = sprintf("%.4f", $$2 - 10)} {print}' \
	  $(HANDOFF_DIR)/hos_top/hos_top.func.ss.sdc > $(HANDOFF_BAD)/hos_top.func.ss.loose.sdc
	$(call handoff_slacks,hos_top,ss,$(HANDOFF_BAD)/hos_top.func.ss.loose.sdc,$(HANDOFF_BAD)/hos_top.ss.loose)
	! $(HANDOFF_CHECK) --compare $(HANDOFF_COMPARE)/hos_top.ss.project $(HANDOFF_BAD)/hos_top.ss.loose > $(HANDOFF_BAD)/compare.log 2>&1
	cat $(HANDOFF_BAD)/compare.log
	grep -q "FAIL hos_top.ss.loose: inputs max: hand-off slack" $(HANDOFF_BAD)/compare.log
