# Own checks on revision B0: the bank of the layout ECO, and B0's top, which is A0's top layout with that bank.
# Each target runs A0's rule again in a second make, with B0's files in place of A0's.

B0_CHECKS := $(ECO_OUT)/checks
B0_BANK_NETLIST := $(ECO_LAYOUT)/6_final.v
B0_BANK_CHAINS := $(ECO_LAYOUT)/scan_chains.txt
b0_make = $(MAKE) --no-print-directory

# Like A0's checks, these never start the flow that builds their inputs, so a missing input fails here
b0_inputs = for file in $(1); do test -f $$file || { echo "B0: no $$file (make eco-b0 writes the B0 bank)"; exit 1; }; done

.PHONY: xsim-b0 xsim-b0-bad-case scan-sim-all-b0 scan-sim-b0-bad-case latency-pins-b0 latency-pins-b0-bad-case \
  flat-timing-b0 flat-timing-b0-bad-case check-floorplan-b0 check-floorplan-b0-bad-case check-targets-b0 \
  check-targets-b0-bad-case b0-bad-cases

# Four-state run
xsim-b0: $(ECO_B0)/patched
	@$(b0_make) xsim XSIM_RTL=$(ECO_B0)/rtl XSIM_OUT=$(B0_CHECKS)/xsim

# The B0 arbiter with its loss count neither reset nor cleared: the unknown count withholds the sub-bank's
# read, and the gather is never answered
B0_XSIM_BAD := $(B0_CHECKS)/xsim/bad
xsim-b0-bad-case: $(ECO_B0)/patched
	@rm -rf $(B0_XSIM_BAD) && mkdir -p $(B0_XSIM_BAD) && cp -r $(ECO_B0)/rtl $(B0_XSIM_BAD)/
	@sed -i -e "/wait_count <= 2'd0;/d" -e "s/wait_count + 2'd1 : 2'd0;/wait_count + 2'd1 : wait_count;/" \
	  $(B0_XSIM_BAD)/rtl/bank/hos_bank_arbiter.sv
	@! grep -q "2'd1 : 2'd0;" $(B0_XSIM_BAD)/rtl/bank/hos_bank_arbiter.sv
	@! $(b0_make) xsim XSIM_RTL=$(B0_XSIM_BAD)/rtl XSIM_OUT=$(B0_XSIM_BAD)
	@grep -q 'xsim: no gather response' $(B0_XSIM_BAD)/xsim.log

# Scan shift of the bank and of the top through it. The crossbar is shared with A0 and unchanged, so
# scan-sim-all alone shifts its chains.
B0_SCAN = SCAN_OUT=$(B0_CHECKS)/scan SCAN_NETLIST_hos_bank=$(B0_BANK_NETLIST) SCAN_CHAINS_hos_bank=$(B0_BANK_CHAINS)

scan-sim-all-b0:
	@$(call b0_inputs,$(B0_BANK_NETLIST) $(B0_BANK_CHAINS))
	@$(b0_make) scan-sim-hos_bank scan-sim-hos_top $(B0_SCAN)

scan-sim-b0-bad-case:
	@$(call b0_inputs,$(B0_BANK_NETLIST) $(B0_BANK_CHAINS))
	@$(b0_make) scan-sim-bad-case $(B0_SCAN)

# Gather latency at the top's pins with B0's bank netlist
B0_LATENCY = LATENCY_OUT=$(B0_CHECKS)/latency LATENCY_NETLIST_hos_bank=$(B0_BANK_NETLIST)

latency-pins-b0:
	@$(call b0_inputs,$(B0_BANK_NETLIST))
	@$(b0_make) latency-pins $(B0_LATENCY)

latency-pins-b0-bad-case:
	@$(call b0_inputs,$(B0_BANK_NETLIST))
	@$(b0_make) latency-pins-bad-case $(B0_LATENCY)

# Flat timing with B0's bank netlist and extracted wires. The ECO's final summary gives the bank's slack alone.
B0_FLAT = FLAT_OUT=$(B0_CHECKS)/flat_timing FLAT_BANK_NETLIST=$(B0_BANK_NETLIST) \
  FLAT_BANK_SPEF=$(ECO_LAYOUT)/6_final.spef FLAT_BANK_ALONE=$(ECO_LAYOUT)/reports/6_final_summary.txt

flat-timing-b0:
	@$(call b0_inputs,$(B0_BANK_NETLIST) $(ECO_LAYOUT)/6_final.spef $(ECO_LAYOUT)/reports/6_final_summary.txt)
	@$(b0_make) flat-timing $(B0_FLAT)

flat-timing-b0-bad-case:
	@$(call b0_inputs,$(B0_BANK_NETLIST) $(ECO_LAYOUT)/6_final.spef)
	@$(b0_make) flat-timing-bad-case $(B0_FLAT)

# Floorplan and scan targets. B0's top is A0's placed top with B0's bank view. The ECO places its cells in
# A0's routed bank, so the bank's final layout stands in for a placed one and is held to the final
# utilization. The crossbar is shared with A0 and unchanged, so only its view and settings are read here.
B0_FLOORPLAN_INPUTS = $(TOP_BUILD)/3_place.def $(TOP_BUILD)/scan_chains.txt $(XBAR_LEF) $(ECO_LAYOUT)/hos_bank.lef \
  $(ECO_LAYOUT)/6_final.def
b0_floorplan = $(FLOORPLAN_CHECK) --lef $(ECO_LAYOUT)/hos_bank.lef --lef $(XBAR_LEF) \
  --def hos_top=$(TOP_BUILD)/3_place.def --def hos_bank=$(ECO_LAYOUT)/6_final.def --final hos_bank \
  --chains hos_top=$(TOP_BUILD)/scan_chains.txt --chains hos_bank=$(1)

check-floorplan-b0: check-pin-order
	@$(call b0_inputs,$(B0_FLOORPLAN_INPUTS) $(B0_BANK_CHAINS))
	$(call b0_floorplan,$(B0_BANK_CHAINS))

# B0's chain list without the first new register, which then stands in no chain
B0_FLOORPLAN_BAD := $(B0_CHECKS)/floorplan/bad
check-floorplan-b0-bad-case:
	@$(call b0_inputs,$(B0_FLOORPLAN_INPUTS) $(B0_BANK_CHAINS) $(ECO_LAYOUT)/new_registers.txt)
	@mkdir -p $(B0_FLOORPLAN_BAD)
	@REGISTER="$$(head -n 1 $(ECO_LAYOUT)/new_registers.txt | cut -d ' ' -f 1)" \
	  awk '$$3 != ENVIRON["REGISTER"]' $(B0_BANK_CHAINS) > $(B0_FLOORPLAN_BAD)/scan_chains.txt
	@test $$(wc -l < $(B0_FLOORPLAN_BAD)/scan_chains.txt) -eq $$(($$(wc -l < $(B0_BANK_CHAINS)) - 1))
	@! $(call b0_floorplan,$(B0_FLOORPLAN_BAD)/scan_chains.txt) > $(B0_FLOORPLAN_BAD)/floorplan.log 2>&1
	@cat $(B0_FLOORPLAN_BAD)/floorplan.log
	@grep -q "FAIL hos_bank scan chains: 1 scan flops in no chain" $(B0_FLOORPLAN_BAD)/floorplan.log

# Target checks with B0's bank layout and views, and the IR-drop split on the B0 sign-off runs
B0_TARGETS = TARGETS_OUT=$(B0_CHECKS)/targets TARGET_FINAL_hos_bank=$(ECO_LAYOUT)/6_final \
  TARGET_VIEWS_hos_bank=$(ECO_LAYOUT) IR_REPORT_hos_bank=$(BUILD)/signoff/hos_bank_b0/report.json \
  IR_REPORT_hos_top=$(BUILD)/signoff/hos_top_b0/report.json

check-targets-b0:
	@$(call b0_inputs,$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.odb $(ECO_LAYOUT)/hos_bank.lef)
	@$(b0_make) check-targets $(B0_TARGETS)

check-targets-b0-bad-case:
	@$(call b0_inputs,$(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/6_final.odb)
	@$(b0_make) check-targets-bad-case $(B0_TARGETS)

b0-bad-cases: xsim-b0-bad-case scan-sim-b0-bad-case latency-pins-b0-bad-case flat-timing-b0-bad-case \
  check-floorplan-b0-bad-case check-targets-b0-bad-case
