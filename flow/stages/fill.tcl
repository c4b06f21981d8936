# Fill every gap in the rows, and time the routed partition on extracted wires

source [file dirname [info script]]/../$::env(PARTITION)/setup.tcl
source $root/flow/lib/report.tcl

# The last routed stage: the ECO's, or a level's own stage after it
open_clocked_stage [expr {[info exists routed_stage] ? $routed_stage : "5_2_eco"}]

# Plain fillers of every threshold flavour, since each row takes its
# neighbours' implant. Decap cells are left out because their M1 can clash
# with the routed wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_supplies {VDD VSS}

# Saved before extraction, which drops the router's patches from the database
save_stage 5_3_fill

# The timer keeps its estimates until the extraction is read back as SPEF.
# The constraints then count the port budgets from the routed tree's mean
# arrival, and the SPEF is read once more because the output loads that they
# set are timed wrongly until it is.
file delete -force $results/5_3_fill.spef
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "fill: not extracted and not timed, the route has shorts ($message)"
  exit
}
write_spef $results/5_3_fill.spef
read_spef $results/5_3_fill.spef
read_clocked_constraints
read_spef $results/5_3_fill.spef
report_clocked_stage 5_3_fill none
