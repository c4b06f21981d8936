# Flat timing across the hierarchy: the top with every partition expanded from its final netlist and SPEF

FLAT_OUT ?= $(BUILD)/flat_timing
FLAT_TOP_NETLIST ?= $(BUILD)/hos_top/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/hos_top/6_final.spef
FLAT_BANK_NETLIST ?= $(BUILD)/hos_bank/6_final.v
FLAT_BANK_SPEF ?= $(BUILD)/hos_bank/6_final.spef
FLAT_XBAR_NETLIST ?= $(BUILD)/hos_xbar/6_final.v
FLAT_XBAR_SPEF ?= $(BUILD)/hos_xbar/6_final.spef
FLAT_SDC_func ?= constraints/hos_top.func.sdc
FLAT_SDC_shift ?= constraints/hos_top.shift.sdc

# Each partition's worst slack alone, to set beside its paths in the flat run
FLAT_BANK_ALONE ?= $(BUILD)/hos_bank/reports/5_3_fill_summary.txt
FLAT_XBAR_ALONE ?= $(BUILD)/hos_xbar/reports/5_3_fill_summary.txt

# Before the top is routed: FLAT_TOP_PLACED names its placed database, whose wires are then estimated
# in place of FLAT_TOP_SPEF, and FLAT_CLOCKS=ideal leaves out a clock tree that is not built yet.
# Either one makes the run incomplete, so it fails.
FLAT_TOP_PLACED ?=
FLAT_CLOCKS ?= propagated
FLAT_UNANNOTATED_LIMIT ?= 10

# One session per mode and corner, since the timer mixes the clock latencies of corners read together
FLAT_SESSIONS ?= func_ss func_ff shift_ss shift_ff
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2

FLAT_MAKEFILE := $(firstword $(MAKEFILE_LIST))
flat_top_spef = $(if $(FLAT_TOP_PLACED),$(FLAT_OUT)/hos_top_estimate.spef,$(FLAT_TOP_SPEF))
flat_mode = $(word 1,$(subst _, ,$(1)))

flat_env = FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
  FLAT_OUT=$(abspath $(FLAT_OUT)) FLAT_SDC=$(abspath $(FLAT_SDC_$(call flat_mode,$(1)))) \
  FLAT_TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(flat_top_spef)) \
  FLAT_BANK_NETLIST=$(abspath $(FLAT_BANK_NETLIST)) FLAT_BANK_SPEF=$(abspath $(FLAT_BANK_SPEF)) \
  FLAT_XBAR_NETLIST=$(abspath $(FLAT_XBAR_NETLIST)) FLAT_XBAR_SPEF=$(abspath $(FLAT_XBAR_SPEF)) \
  FLAT_BANK_ALONE=$(abspath $(FLAT_BANK_ALONE)) FLAT_XBAR_ALONE=$(abspath $(FLAT_XBAR_ALONE)) \
  FLAT_TOP_SPEF_ESTIMATED=$(if $(FLAT_TOP_PLACED),1,0) FLAT_CLOCKS=$(FLAT_CLOCKS) \
  FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT)

.PHONY: flat-timing flat-timing-bad-case $(addprefix flat-timing-session-,$(FLAT_SESSIONS))

# A session always ends here with its exit status in a file, so that the others run on and the
# summary is written before the check fails
$(addprefix flat-timing-session-,$(FLAT_SESSIONS)): flat-timing-session-%:
	@mkdir -p $(FLAT_OUT)/logs && rm -f $(addprefix $(FLAT_OUT)/$*,.status .digest .txt _paths.rpt)
	@$(call flat_env,$*) $(call pnr_run,scripts/flat_timing.tcl,$(FLAT_OUT)/logs/$*.log); \
	  echo $$? > $(FLAT_OUT)/$*.status

flat-timing:
	@mkdir -p $(FLAT_OUT)/logs
	@$(if $(FLAT_TOP_PLACED),echo "flat timing: top wires estimated from $(FLAT_TOP_PLACED)" && \
	  FLAT_TOP_PLACED=$(abspath $(FLAT_TOP_PLACED)) FLAT_TOP_SPEF=$(abspath $(flat_top_spef)) \
	  $(call pnr_run,scripts/flat_timing_estimate.tcl,$(FLAT_OUT)/logs/estimate.log) \
	  || { tail -n 20 $(FLAT_OUT)/logs/estimate.log; exit 1; },true)
	@echo "flat timing: sessions $(FLAT_SESSIONS), $(FLAT_JOBS) at a time, logs in $(FLAT_OUT)/logs"
	@$(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) -j $(FLAT_JOBS) THREADS=$(FLAT_THREADS) $(addprefix flat-timing-session-,$(FLAT_SESSIONS))
	@status=0; \
	{ echo "Flat timing of hos_top: worst slack, TNS (ps) and failing endpoints of each session,"; \
	  echo "and the worst path of each kind of crossing"; echo; \
	  for session in $(FLAT_SESSIONS); do \
	    if [ -s $(FLAT_OUT)/$$session.digest ]; then cat $(FLAT_OUT)/$$session.digest; \
	    else echo "$$session: no report"; grep -E '^(Error|flat timing: MISSING)' $(FLAT_OUT)/logs/$$session.log | sed 's/^/    /'; fi; \
	    [ "$$(cat $(FLAT_OUT)/$$session.status 2> /dev/null)" = 0 ] || status=1; \
	  done; } > $(FLAT_OUT)/summary.txt; \
	cat $(FLAT_OUT)/summary.txt; \
	exit $$status

# The core clock cut from 909 to 600 ps in a copy of the functional constraints
flat-timing-bad-case:
	@mkdir -p $(FLAT_OUT)/bad
	@sed 's/^create_clock -name clk -period 909 /create_clock -name clk -period 600 /' $(FLAT_SDC_func) \
	  > $(FLAT_OUT)/bad/hos_top.func.sdc
	@! cmp -s $(FLAT_SDC_func) $(FLAT_OUT)/bad/hos_top.func.sdc
	@! $(MAKE) --no-print-directory -f $(FLAT_MAKEFILE) flat-timing FLAT_OUT=$(FLAT_OUT)/bad FLAT_SESSIONS=func_ss \
	  FLAT_SDC_func=$(FLAT_OUT)/bad/hos_top.func.sdc > $(FLAT_OUT)/bad/flat_timing.log 2>&1
	@cat $(FLAT_OUT)/bad/summary.txt
	@grep -q '^clock clk period 600 ps' $(FLAT_OUT)/bad/func_ss.txt
	@grep -q '^FAIL func ss: worst setup slack -' $(FLAT_OUT)/bad/func_ss.txt
