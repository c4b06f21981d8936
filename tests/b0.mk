# Own checks on revision B0: the bank of the layout ECO, and B0's top, which is A0's top layout with that bank.
# Each target runs A0's rule again in a second make, with B0's files in place of A0's.

B0_CHECKS := $(ECO_OUT)/checks
B0_BANK_NETLIST := $(ECO_LAYOUT)/6_final.v
B0_BANK_CHAINS := $(ECO_LAYOUT)/scan_chains.txt
b0_make = $(MAKE) --no-print-directory

# Like A0's checks, these never start the flow that builds their inputs, so a missing input fails here
b0_inputs = for file in $(1); do test -f $$file || { echo "B0: no $$file (make eco-b0 writes the B0 bank)"; exit 1; }; done

.PHONY: xsim-b0 xsim-b0-bad-case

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
