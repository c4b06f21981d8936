# Own simulations outside the sign-off command: four-state reset check and scan shift

# Four-state run of the top from unknown registers. XSIM_RTL names another copy of rtl/ for a fault run.
XSIM_RTL ?= rtl
XSIM_OUT ?= $(BUILD)/xsim
XSIM_FILES = $(patsubst rtl/%,$(XSIM_RTL)/%,$(RTL_FILES_hos_top)) model/fakeram7_64x256.sv tests/xsim/hos_xsim_tb.sv

.PHONY: xsim xsim-bad-case scan-sim-hos_bank scan-sim-hos_xbar scan-sim-hos_top scan-sim-all scan-sim-bad-case \
  scan-lockup-bad-case

# The RTL instantiates kit cells (clock gates, the clock mux), so their models go in beside it
xsim:
	@mkdir -p $(XSIM_OUT)
	@printf '%s\n' $(XSIM_FILES) > $(XSIM_OUT)/files.f
	@echo "four-state simulation of hos_top from $(XSIM_RTL)/, log in $(XSIM_OUT)/xsim.log"
	@$(call sim_run,$(XSIM_OUT)/files.f,hos_xsim_tb,1,$(XSIM_OUT)/xsim.log,$(SIM_CELL_MODELS)); status=$$?; \
	  grep -E 'xsim:|RESULT|XSIM' $(XSIM_OUT)/xsim.log | head -n 20; exit $$status

# Scan shift through every chain of the newest stitched netlist of a level. A later stage's netlist can be
# left over from an earlier run, so the newest file is taken rather than the latest stage. The top takes the
# partitions' netlists and chain lists as well, since its chains run through them. Before the run, the bench
# generator checks that a chain passes from one clock tree to another only through a listed lockup latch.
scan_netlist = $(firstword $(shell ls -t $(wildcard $(BUILD)/$(1)/3_place.v $(BUILD)/$(1)/4_cts.v $(BUILD)/$(1)/5_route.v $(BUILD)/$(1)/6_final.v) 2> /dev/null))
SCAN_NETLIST_hos_bank ?= $(call scan_netlist,hos_bank)
SCAN_NETLIST_hos_xbar ?= $(call scan_netlist,hos_xbar)
SCAN_NETLIST_hos_top ?= $(call scan_netlist,hos_top)
SCAN_CHAINS_hos_bank ?= $(BUILD)/hos_bank/scan_chains.txt
SCAN_CHAINS_hos_xbar ?= $(BUILD)/hos_xbar/scan_chains.txt
SCAN_CHAINS_hos_top ?= $(BUILD)/hos_top/scan_chains.txt
SCAN_LOCKUPS_hos_top ?= $(BUILD)/hos_top/scan_lockups.txt
SCAN_OUT ?= $(BUILD)/scan

SCAN_FILES_hos_bank = $(SCAN_NETLIST_hos_bank) model/fakeram7_64x256.sv
SCAN_FILES_hos_xbar = $(SCAN_NETLIST_hos_xbar)
SCAN_FILES_hos_top = $(SCAN_NETLIST_hos_top) $(SCAN_NETLIST_hos_bank) $(SCAN_NETLIST_hos_xbar) model/fakeram7_64x256.sv
scan_args_hos_bank = --chains $(1) --netlists $(SCAN_NETLIST_hos_bank)
scan_args_hos_xbar = --chains $(1) --netlists $(SCAN_NETLIST_hos_xbar)
scan_args_hos_top = --chains $(1) --lockups $(SCAN_LOCKUPS_hos_top) --bank-chains $(SCAN_CHAINS_hos_bank) \
  --xbar-chains $(SCAN_CHAINS_hos_xbar) --netlists $(SCAN_NETLIST_hos_top) $(SCAN_NETLIST_hos_bank) $(SCAN_NETLIST_hos_xbar)

# Level, chain list, output folder
scan_sim = mkdir -p $(3) && \
  python3 scripts/scan_bench.py --level $(1) $(call scan_args_$(1),$(2)) --cell-models $(SIM_CELL_MODELS) \
    --bench tests/scan/hos_scan_tb.sv --out $(3) && \
  printf '%s\n' $(3)/cell_flavours.v $(SCAN_FILES_$(1)) $(3)/hos_scan_tb.sv > $(3)/files.f && \
  { $(call gate_sim_run,$(3)/files.f,hos_scan_tb,1,$(3)/scan.log); status=$$?; \
    grep -E 'scan:|RESULT|SCAN' $(3)/scan.log | head -n 20; exit $$status; }

scan-sim-hos_bank scan-sim-hos_xbar scan-sim-hos_top: scan-sim-%:
	@$(call scan_sim,$*,$(SCAN_CHAINS_$*),$(SCAN_OUT)/$*)

scan-sim-all: scan-sim-hos_bank scan-sim-hos_xbar scan-sim-hos_top

# Fault runs: each must fail, with the expected message
xsim-bad-case:
	@rm -rf $(XSIM_OUT)/bad && mkdir -p $(XSIM_OUT)/bad && cp -r rtl $(XSIM_OUT)/bad/
	@sed -i "/^      commit_resp_valid <= '0;/d" $(XSIM_OUT)/bad/rtl/top/hos_commit_frontend.sv
	@! cmp -s rtl/top/hos_commit_frontend.sv $(XSIM_OUT)/bad/rtl/top/hos_commit_frontend.sv
	@printf '%s\n' $(patsubst rtl/%,$(XSIM_OUT)/bad/rtl/%,$(RTL_FILES_hos_top)) model/fakeram7_64x256.sv \
	  tests/xsim/hos_xsim_tb.sv > $(XSIM_OUT)/bad/files.f
	@echo "four-state simulation with the reset of commit_resp_valid removed, log in $(XSIM_OUT)/bad/xsim.log"
	@! $(call sim_run,$(XSIM_OUT)/bad/files.f,hos_xsim_tb,1,$(XSIM_OUT)/bad/xsim.log,$(SIM_CELL_MODELS))
	@grep -E 'RESULT|XSIM' $(XSIM_OUT)/bad/xsim.log
	@grep -q 'commit_resp_valid xx' $(XSIM_OUT)/bad/xsim.log

# Stages 99 and 100 of the bank's chain 0 swapped in a copy of its list
scan-sim-bad-case:
	@mkdir -p $(SCAN_OUT)/bad
	@awk 'NR == FNR { if ($$1 == 0 && $$2 == 99) first = $$3; if ($$1 == 0 && $$2 == 100) second = $$3; next } \
	  $$1 == 0 && $$2 == 99 { $$3 = second } $$1 == 0 && $$2 == 100 { $$3 = first } { print }' \
	  $(SCAN_CHAINS_hos_bank) $(SCAN_CHAINS_hos_bank) > $(SCAN_OUT)/bad/scan_chains.txt
	@! ( $(call scan_sim,hos_bank,$(SCAN_OUT)/bad/scan_chains.txt,$(SCAN_OUT)/bad) )
	@grep -qE 'chain 0 stage (99|100) QN' $(SCAN_OUT)/bad/scan.log

# The top's chains with their lockup latches left out of the list, so that they change clock trees unguarded
scan-lockup-bad-case:
	@mkdir -p $(SCAN_OUT)/bad-lockup
	@test $$(grep -vc '^#' $(SCAN_LOCKUPS_hos_top)) -gt 0
	@grep '^#' $(SCAN_LOCKUPS_hos_top) > $(SCAN_OUT)/bad-lockup/scan_lockups.txt
	@! python3 scripts/scan_bench.py --level hos_top --chains $(SCAN_CHAINS_hos_top) \
	  --lockups $(SCAN_OUT)/bad-lockup/scan_lockups.txt --bank-chains $(SCAN_CHAINS_hos_bank) \
	  --xbar-chains $(SCAN_CHAINS_hos_xbar) --netlists $(SCAN_NETLIST_hos_top) $(SCAN_NETLIST_hos_bank) \
	  $(SCAN_NETLIST_hos_xbar) --cell-models $(SIM_CELL_MODELS) --bench tests/scan/hos_scan_tb.sv \
	  --out $(SCAN_OUT)/bad-lockup > $(SCAN_OUT)/bad-lockup/bench.log 2>&1
	@cat $(SCAN_OUT)/bad-lockup/bench.log
	@grep -q 'passes from clock tree .* without a lockup latch' $(SCAN_OUT)/bad-lockup/bench.log
