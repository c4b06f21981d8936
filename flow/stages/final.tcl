# Final database, DEF and netlist of a routed partition

source [file dirname [info script]]/../$::env(PARTITION)/setup.tcl

read_kit_liberty ss
read_db $results/5_3_fill.odb
save_stage 6_final
write_verilog $results/6_final.v
# A route with shorts has no extraction, and the timing checks that read the
# SPEF then fail for want of it
file delete -force $results/6_final.spef
if {[file exists $results/5_3_fill.spef]} {
  file copy -force $results/5_3_fill.spef $results/6_final.spef
} else {
  puts "final: no SPEF, the route was not extracted"
}
