# Gather latency from the sort pins to the gather pins, on the layout netlists and on the RTL

LATENCY_NETLIST_hos_top ?= $(BUILD)/hos_top/6_final.v
LATENCY_NETLIST_hos_bank ?= $(BUILD)/hos_bank/6_final.v
LATENCY_NETLIST_hos_xbar ?= $(BUILD)/hos_xbar/6_final.v
LATENCY_LIMIT ?= 10
LATENCY_OUT ?= $(BUILD)/latency

LATENCY_NETLISTS = $(LATENCY_NETLIST_hos_top) $(LATENCY_NETLIST_hos_bank) $(LATENCY_NETLIST_hos_xbar)
LATENCY_BENCH = tests/latency/hos_latency_tb.sv

.PHONY: latency-pins latency-pins-bad-case latency-rtl

# Limit, output folder. The bench imports the package, and the bank's netlist instantiates the SRAM model.
latency_pins = mkdir -p $(2) && \
  echo "gate-level gather latency of $(LATENCY_NETLISTS), limit $(1), log in $(2)/latency.log" && \
  python3 scripts/cell_flavours.py --netlists $(LATENCY_NETLISTS) --cell-models $(SIM_CELL_MODELS) \
    --out $(2)/cell_flavours.v && \
  printf '%s\n' rtl/hos_pkg.sv $(2)/cell_flavours.v $(LATENCY_NETLISTS) model/fakeram7_64x256.sv $(LATENCY_BENCH) \
    > $(2)/files.f && \
  { $(call gate_sim_run,$(2)/files.f,hos_latency_tb,1,$(2)/latency.log,+latency_limit=$(1)); status=$$?; \
    grep -E 'latency:|RESULT|LATENCY' $(2)/latency.log | head -n 30; exit $$status; }

latency-pins:
	@$(call latency_pins,$(LATENCY_LIMIT),$(LATENCY_OUT)/pins)

# The RTL instantiates kit cells (clock gates, the clock mux), so their models go in beside it
latency-rtl:
	@mkdir -p $(LATENCY_OUT)/rtl
	@printf '%s\n' $(RTL_FILES_hos_top) model/fakeram7_64x256.sv $(LATENCY_BENCH) > $(LATENCY_OUT)/rtl/files.f
	@echo "gather latency of the RTL, limit $(LATENCY_LIMIT), log in $(LATENCY_OUT)/rtl/latency.log"
	@$(call sim_run,$(LATENCY_OUT)/rtl/files.f,hos_latency_tb,1,$(LATENCY_OUT)/rtl/latency.log,\
	  $(SIM_CELL_MODELS) +latency_limit=$(LATENCY_LIMIT)); status=$$?; \
	  grep -E 'latency:|RESULT|LATENCY' $(LATENCY_OUT)/rtl/latency.log | head -n 30; exit $$status

# Fault run: a limit of 8 cycles, below the nine of the pipeline, must fail on the first request
latency-pins-bad-case:
	@rm -f $(LATENCY_OUT)/bad/latency.log
	@! ( $(call latency_pins,8,$(LATENCY_OUT)/bad) )
	@grep -qE 'request 0 took (9|10) cycles, over the limit of 8' $(LATENCY_OUT)/bad/latency.log
