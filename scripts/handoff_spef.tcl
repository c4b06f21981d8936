# Extraction of one level's final layout at one corner, from its database or its DEF

set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl

set corner $::env(HANDOFF_CORNER)
set layout $::env(HANDOFF_LAYOUT)
set out $::env(HANDOFF_OUT)

# A DEF needs the kit's LEF and the views of the blocks that it places
if {[file extension $layout] eq ".def"} {
  read_kit_lef
  foreach view [expr {[info exists ::env(HANDOFF_BLOCK_LEFS)] ? $::env(HANDOFF_BLOCK_LEFS) : {}}] {
    read_lef $view
  }
  read_def $layout
} else {
  read_db $layout
}
read_kit_liberty $corner

# The kit's rules hold one process corner, so every corner gets the same wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out
puts "handoff: $out from [file tail $layout] at [string toupper $corner]"
