# Revision B0 of the bank: patches on a copy of the A0 sources, the B0 bench, and the layout ECO on A0's
# routed bank

ECO_OUT := $(BUILD)/eco
ECO_B0 := $(ECO_OUT)/b0
ECO_B0_PATCHES := $(sort $(wildcard eco/b0/*.patch))
ECO_B0_SOURCES := $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv model/*.sv doc/*.rst)

.PHONY: eco-b0-rtl eco-b0-bench eco-a0-bench eco-b0-bench-bad-case eco-b0-reset-bad-case

# B0 sources

$(ECO_B0)/patched: $(ECO_B0_PATCHES) $(ECO_B0_SOURCES)
	@rm -rf $(ECO_B0)/rtl $(ECO_B0)/tb $(ECO_B0)/model $(ECO_B0)/doc $@
	@mkdir -p $(ECO_B0) && cp -r rtl tb model doc $(ECO_B0)/
	@for patch in $(ECO_B0_PATCHES); do \
	  echo "B0: applying $$patch"; \
	  patch -p1 --forward --batch --no-backup-if-mismatch -d $(ECO_B0) < $$patch > /dev/null || exit 1; \
	done
	@! find $(ECO_B0) -name '*.rej' | grep .
	@touch $@

eco-b0-rtl: $(ECO_B0)/patched

# Bench runs through the simulator
# $(call eco_bench,DESIGN_JSON,OUTDIR,RUNS) runs the bench of a design description, one log per run. A run
# passes when the simulator ends without error and the log's last line is BENCH PASS. RUNS picks runs by
# plusargs (default: all of them).
eco_json = python3 -c 'import json, sys; d = json.load(open("$(1)")); print("\n".join($(2)))'

eco_bench = mkdir -p $(2) && \
  $(call eco_json,$(1),d["files"] + ["model/fakeram7_64x256.sv"] + d["bench"]["files"]) > $(2)/files.f && \
  $(call eco_json,$(1),d["bench"]["plusargs"]) > $(2)/runs.txt && \
  failed=0; \
  while read -r args; do \
    case " $(3) " in "  ") ;; *" $$args "*) ;; *) continue ;; esac; \
    name=$$(echo "$$args" | tr -d '+' | tr ' =' ',='); \
    $(call sim_run,$(2)/files.f,hos_tb,1,$(2)/$$name.log,$(SIM_CELL_MODELS) $$args); status=$$?; \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(2)/$$name.log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2)/$$name.log; then \
      echo "PASS $$name"; \
    else \
      echo "FAIL $$name (exit $$status, log $(2)/$$name.log)"; grep -m 5 -E 'BENCH (MISMATCH|FAIL)' $(2)/$$name.log; failed=1; \
    fi; \
    grep -h '^FIGURE' $(2)/$$name.log; \
  done < $(2)/runs.txt; \
  exit $$failed

eco-b0-bench: $(ECO_B0)/patched
	@echo "B0 bench on the B0 RTL, logs in $(ECO_OUT)/bench"
	@$(call eco_bench,eco/hos_top_b0.json,$(ECO_OUT)/bench,$(ECO_RUNS))

eco-a0-bench:
	@echo "A0 bench on the A0 RTL, logs in $(ECO_OUT)/bench-a0"
	@$(call eco_bench,designs/hos_top.json,$(ECO_OUT)/bench-a0,$(ECO_RUNS))

# Fault runs: each must fail, with the expected message. The B0 bench's arbiter run takes the A0 arbiter, and
# then a B0 arbiter whose count of losses survives a core reset.
ECO_BAD := $(ECO_OUT)/bad

eco_bad_copy = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_B0)/rtl $(ECO_B0)/tb $(ECO_B0)/model $(1)/ && \
  sed -e 's|build/eco/b0/|$(1)/|' eco/hos_top_b0.json > $(1)/design.json

eco-b0-bench-bad-case: $(ECO_B0)/patched
	@$(call eco_bad_copy,$(ECO_BAD)/a0_arbiter)
	@cp rtl/bank/hos_bank_arbiter.sv $(ECO_BAD)/a0_arbiter/rtl/bank/
	@echo "B0 arbiter run on the A0 arbiter, logs in $(ECO_BAD)/a0_arbiter"
	@! ( $(call eco_bench,$(ECO_BAD)/a0_arbiter/design.json,$(ECO_BAD)/a0_arbiter,+test=arbiter) )
	@grep -q 'expected the period RRRW' $(ECO_BAD)/a0_arbiter/test=arbiter.log

eco-b0-reset-bad-case: $(ECO_B0)/patched
	@$(call eco_bad_copy,$(ECO_BAD)/kept_count)
	@sed -i -e "/wait_count <= 2'd0;/d" \
	  -e "s/wait_count <= write_lost ? wait_count + 2'd1 : 2'd0;/wait_count <= write_lost ? wait_count + 2'd1 : write_start ? 2'd0 : wait_count;/" \
	  $(ECO_BAD)/kept_count/rtl/bank/hos_bank_arbiter.sv
	@! cmp -s $(ECO_B0)/rtl/bank/hos_bank_arbiter.sv $(ECO_BAD)/kept_count/rtl/bank/hos_bank_arbiter.sv
	@echo "B0 arbiter run with the count kept through a core reset, logs in $(ECO_BAD)/kept_count"
	@! ( $(call eco_bench,$(ECO_BAD)/kept_count/design.json,$(ECO_BAD)/kept_count,+test=arbiter) )
	@grep -q 'reset in a write.s wait, phase' $(ECO_BAD)/kept_count/test=arbiter.log
	@! grep -q 'expected the period' $(ECO_BAD)/kept_count/test=arbiter.log

# B0 synthesis, with the A0 bank's constraints and settings
ECO_B0_RTL_FILES := $(patsubst rtl/%,$(ECO_B0)/rtl/%,$(RTL_FILES_hos_bank))

# Synthesis runs again only when the B0 RTL's content changes, not on a change of the documents
$(ECO_B0)/rtl.sha: $(ECO_B0)/patched
	@sha256sum $(ECO_B0_RTL_FILES) > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_B0)/synth/netlist.v: $(ECO_B0)/rtl.sha $(SYNTH_SDC_hos_bank) $(TOOLS_DIR)/synth.tcl
	@echo "synthesis: B0 bank into $(@D)"
	@$(call synth_run,hos_bank,$(@D),$(ECO_B0_RTL_FILES),$(SYNTH_SDC_hos_bank))

.PHONY: eco-b0-synth
eco-b0-synth: $(ECO_B0)/synth/netlist.v

# Layout ECO on a copy of the A0 bank's routed database. ECO_START may name another A0 database; the
# chain list and the extracted wires are taken from the same folder.
ECO_START ?= $(BUILD)/hos_bank/6_final.odb
ECO_LAYOUT := $(ECO_B0)/layout
ECO_CELL_LIMIT := 300

eco_log = $(ECO_LAYOUT)/logs/$(or $(2),$(basename $(notdir $(1)))).log
eco_pnr = mkdir -p $(ECO_LAYOUT)/logs && RESULTS_DIR=$(abspath $(ECO_LAYOUT)) $(2) \
  $(call pnr_run,$(1),$(call eco_log,$(1),$(3))) \
  || { tail -n 20 $(call eco_log,$(1),$(3)); exit 1; }

# The A0 database is copied when its content differs from the copy, and is never a target here, so that
# nothing in this file rebuilds A0.
.PHONY: eco-force
$(ECO_LAYOUT)/a0.odb: eco-force
	@test -f $(ECO_START) || { echo "ECO: no A0 database $(ECO_START)"; exit 1; }
	@mkdir -p $(@D) && if ! cmp -s $(ECO_START) $@; then \
	  echo "ECO: copying $(ECO_START) into $(@D)"; \
	  cp $(ECO_START) $@ && cp $(dir $(ECO_START))6_final.spef $(@D)/a0.spef && \
	  cp $(dir $(ECO_START))scan_chains.txt $(@D)/a0_scan_chains.txt; \
	fi

$(ECO_LAYOUT)/a0.v $(ECO_LAYOUT)/a0.def &: $(ECO_LAYOUT)/a0.odb scripts/eco_b0_start.tcl
	@$(call eco_pnr,scripts/eco_b0_start.tcl)

$(ECO_LAYOUT)/patch.tcl: $(ECO_LAYOUT)/a0.v $(ECO_B0)/synth/netlist.v scripts/eco_patch.py
	@echo "ECO: patch from the B0 netlist, report in $(ECO_LAYOUT)/patch.txt"
	@python3 scripts/eco_patch.py --old $(ECO_LAYOUT)/a0.v --new $(ECO_B0)/synth/netlist.v --liberty $(SYNTH_LIBS) \
	  --tcl $@ --report $(ECO_LAYOUT)/patch.txt > $(ECO_LAYOUT)/logs/patch.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/logs/patch.log; exit 1; }
	@tail -n 1 $(ECO_LAYOUT)/logs/patch.log

$(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.v $(ECO_LAYOUT)/6_final.spef &: \
    $(ECO_LAYOUT)/patch.tcl scripts/eco_b0_layout.tcl
	@echo "ECO: patch, legal places, routes and fill, log in $(ECO_LAYOUT)/logs/eco_b0_layout.log"
	@$(call eco_pnr,scripts/eco_b0_layout.tcl,ECO_PATCH=$(abspath $<))
	@paste $(ECO_LAYOUT)/reports/a0_summary.txt $(ECO_LAYOUT)/reports/6_final_summary.txt | head -n 16

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/6_final.def
	$(GDS_MERGE) --def $< $(GDS_KIT_ARGS) --out $@ > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

# Each corner's view in a session of its own, as for A0, each with a log of
# its own (make -j runs the three corners side by side)
$(ECO_LAYOUT)/hos_bank_%.lib: $(ECO_LAYOUT)/6_final.odb flow/lib/abstract.tcl
	@$(call eco_pnr,flow/lib/abstract.tcl,PARTITION=hos_bank CORNER=$* STAGE=6_final,views_$*)

$(ECO_LAYOUT)/hos_bank.lef: $(ECO_LAYOUT)/hos_bank_ss.lib

# The chain list with the new registers in their places
$(ECO_LAYOUT)/scan_chains.txt: $(ECO_LAYOUT)/6_final.v scripts/eco_chains.py
	python3 scripts/eco_chains.py --chains $(ECO_LAYOUT)/a0_scan_chains.txt --new $(ECO_LAYOUT)/new_registers.txt \
	  --netlist $(ECO_LAYOUT)/6_final.v --start-netlist $(ECO_LAYOUT)/a0.v --out $@

.PHONY: eco-b0-layout eco-b0-gds eco-b0-views eco-b0-count eco-b0-count-bad-case eco-b0-leaves-bad-case eco-b0-scan
.PHONY: eco-b0-equiv eco-b0 eco-b0-bad-cases
eco-b0-layout: $(ECO_LAYOUT)/6_final.odb
eco-b0-gds: $(ECO_LAYOUT)/6_final.gds
eco-b0-views: $(ECO_LAYOUT)/hos_bank.lef $(foreach corner,ss tt ff,$(ECO_LAYOUT)/hos_bank_$(corner).lib)

# The frozen A0 top with the B0 bank's GDS. The top's DEF is read in place and is no target here.
ECO_TOP := $(ECO_B0)/top

$(ECO_TOP)/6_final.gds: $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/hos_bank.lef
	@test -f $(TOP_BUILD)/6_final.def || { echo "ECO: no A0 top layout $(TOP_BUILD)/6_final.def"; exit 1; }
	@mkdir -p $(ECO_TOP)/logs
	$(GDS_MERGE) --def $(TOP_BUILD)/6_final.def $(GDS_KIT_ARGS) --lef $(ECO_LAYOUT)/hos_bank.lef --lef $(XBAR_LEF) \
	  --gds $(ECO_LAYOUT)/6_final.gds --gds $(XBAR_GDS) --out $@ > $(ECO_TOP)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_TOP)/logs/gds.log; exit 1; }

.PHONY: eco-b0-top-gds
eco-b0-top-gds: $(ECO_TOP)/6_final.gds

# Cells added or moved against the A0 database, fill and taps aside
eco-b0-count: $(ECO_LAYOUT)/6_final.def
	@python3 scripts/eco_count.py --start $(ECO_LAYOUT)/a0.def --final $(ECO_LAYOUT)/6_final.def \
	  --limit $(ECO_CELL_LIMIT) --report $(ECO_LAYOUT)/reports/eco_cells.txt

# The count on a copy of the A0 DEF in which every cell stands one site further east
eco-b0-count-bad-case: $(ECO_LAYOUT)/6_final.def
	@mkdir -p $(ECO_BAD)
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && match($$0, /\( [0-9-]+ [0-9-]+ \)/) { split(substr($$0, RSTART + 2, RLENGTH - 4), xy, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " xy[1] + 54 " " xy[2] " )" substr($$0, RSTART + RLENGTH) } { print }' \
	  $(ECO_LAYOUT)/a0.def > $(ECO_BAD)/moved.def
	@! python3 scripts/eco_count.py --start $(ECO_LAYOUT)/a0.def --final $(ECO_BAD)/moved.def \
	  --limit $(ECO_CELL_LIMIT) --report $(ECO_BAD)/moved_cells.txt
	@grep -q '^verdict over' $(ECO_BAD)/moved_cells.txt

# The chain and leaf check on a copy of the ECO netlist in which the first new register has a clock net of
# its own
eco-b0-leaves-bad-case: $(ECO_LAYOUT)/scan_chains.txt
	@mkdir -p $(ECO_BAD)
	@REGISTER="$$(head -n 1 $(ECO_LAYOUT)/new_registers.txt | cut -d ' ' -f 1 | tr -d '\\')" \
	  perl -pe 'if (index($$_, "\\" . $$ENV{REGISTER} . " ") >= 0) { s/\.CLK\([^)]*\)/.CLK(eco_own_clock)/ }' \
	  $(ECO_LAYOUT)/6_final.v > $(ECO_BAD)/own_clock.v
	@grep -q 'CLK(eco_own_clock)' $(ECO_BAD)/own_clock.v
	@! python3 scripts/eco_chains.py --chains $(ECO_LAYOUT)/a0_scan_chains.txt --new $(ECO_LAYOUT)/new_registers.txt \
	  --netlist $(ECO_BAD)/own_clock.v --start-netlist $(ECO_LAYOUT)/a0.v --out $(ECO_BAD)/own_clock_chains.txt

# A shift through every chain of the ECO netlist, new registers included
eco-b0-scan: SCAN_NETLIST_hos_bank = $(ECO_LAYOUT)/6_final.v
eco-b0-scan: $(ECO_LAYOUT)/scan_chains.txt
	@$(call scan_sim,hos_bank,$<,$(ECO_OUT)/scan)

# The ECO netlist against the B0 RTL
eco-b0-equiv: RTL_FILES_hos_bank = $(ECO_B0_RTL_FILES)
eco-b0-equiv: EQUIV_STAGES = $(ECO_B0)/synth/stages
eco-b0-equiv: $(ECO_LAYOUT)/6_final.v $(ECO_B0)/synth/netlist.v
	@echo "equivalence: $< against the B0 RTL"
	@$(call equiv_run,hos_bank,$<,$(ECO_OUT)/equiv)

eco-b0: eco-b0-configs-check eco-b0-bench eco-b0-count eco-b0-scan eco-b0-equiv eco-b0-gds eco-b0-views
eco-b0-bad-cases: eco-b0-bench-bad-case eco-b0-reset-bad-case eco-b0-count-bad-case eco-b0-leaves-bad-case \
  eco-b0-configs-bad-case

# The B0 sign-off configurations follow the A0 ones; the B0 design descriptions are checked against A0's
.PHONY: eco-b0-configs eco-b0-configs-check eco-b0-configs-bad-case
eco-b0-configs:
	@python3 scripts/eco_configs.py

eco-b0-configs-check:
	@python3 scripts/eco_configs.py --check

# The check on a copy of the project's configurations in which the A0 bank's gained a line
eco-b0-configs-bad-case:
	@rm -rf $(ECO_BAD)/configs && mkdir -p $(ECO_BAD)/configs/signoff $(ECO_BAD)/configs/designs $(ECO_BAD)/configs/eco
	@cp signoff/hos_bank.toml signoff/hos_top.toml signoff/hos_bank_b0.toml signoff/hos_top_b0.toml $(ECO_BAD)/configs/signoff/
	@cp designs/hos_bank.json designs/hos_top.json $(ECO_BAD)/configs/designs/
	@cp eco/hos_bank_b0.json eco/hos_top_b0.json $(ECO_BAD)/configs/eco/
	@echo 'patience = 2' >> $(ECO_BAD)/configs/signoff/hos_bank.toml
	@! ( cd $(ECO_BAD)/configs && python3 $(abspath scripts/eco_configs.py) --check )
