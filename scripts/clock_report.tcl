# Clock arrival of clk at the registers, SRAMs and partition pins of one level's final layout, at one corner.
#
# With CLOCK_PORT_SLEWS set (a list of slews in ps), a partition's report
# gives instead its registers' mean arrival for each of those slews at its
# clock port, with no driving cell there. The top drives a partition's clock
# pin from a delay buffer beside it, and the slew that this buffer gives
# decides the partition's own latency: with the SDC's driving cell in its
# place, the crossbar's registers read 11.4 ps later at SS than flat timing
# of the top put them. The top reads its own mean from this table at the
# slew at each partition pin.

set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl
source $root/flow/lib/checks.tcl

foreach name {LEVEL ODB SPEF SDC CORNER RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock report: $name is not set"
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set partition_libs [expr {[info exists ::env(PARTITION_LIBS)] ? $::env(PARTITION_LIBS) : ""}]
foreach file [concat $::env(ODB) $::env(SDC) $partition_libs] {
  if {![file exists $file]} {
    error "clock report: $file does not exist"
  }
}

# Database and parasitics at one corner
read_kit_liberty $corner
foreach lib $partition_libs {
  read_liberty $lib
}
read_db $::env(ODB)
if {$::env(SPEF) eq "placement"} {
  set_kit_estimates
  estimate_parasitics -placement
  set parasitics "placement estimate"
} elseif {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics spef
} else {
  error "clock report: $::env(SPEF) does not exist"
}

set port_slews [expr {[info exists ::env(CLOCK_PORT_SLEWS)] ? $::env(CLOCK_PORT_SLEWS) : ""}]
if {$port_slews ne "" && $partition_libs ne ""} {
  error "clock report: a level with partitions has no slew table of its clock port"
}

# The port budgets in the SDC count from the tree's mean arrival. For the
# slew table the SDC leaves the ports without driving cells, which would
# hold the clock port's slew.
set ::clock_tree_built 1
if {$port_slews ne ""} {
  set ::port_drivers 0
}
read_sdc_checked $::env(SDC)
set_propagated_clock [all_clocks]

# Arrivals are taken midway between early and late, so that the derates for
# on-chip variation do not count as skew
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
proc rising_arrival {pin} {
  global to_ps
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2 * $to_ps}]
}

# Slew table: the registers' mean arrival for each slew at the clock port
if {$port_slews ne ""} {
  set clock_port [get_ports clk]
  set result [open $::env(RESULT) w]
  puts $result "level $level"
  puts $result "corner $corner"
  puts $result "odb $::env(ODB)"
  puts $result "parasitics $parasitics"
  foreach slew $port_slews {
    set_input_transition $slew $clock_port
    set times {}
    set unread 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
        continue
      }
      set arrival [rising_arrival $pin]
      if {$arrival eq ""} {
        incr unread
      } else {
        lappend times $arrival
      }
    }
    if {$unread > 0 || [llength $times] == 0} {
      error "clock report: at a clock port slew of $slew ps, $unread registers without a rising arrival\
        and [llength $times] with one"
    }
    puts $result [format "registers_mean_at_port_slew_ps %g %.3f %d" $slew \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
  }
  close $result
  puts "clock report: $level at $corner, register means at clock port slews $port_slews ps, written to $::env(RESULT)"
  exit 0
}

# The greatest rising slew at a pin
proc rising_slew {pin} {
  global to_ps
  with_output_to_variable text {report_slews -digits 3 $pin}
  if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+)} $text -> least greatest]} {
    error "clock report: no rising slew at [get_full_name $pin]"
  }
  return [expr {$greatest * $to_ps}]
}

# Registers, SRAMs and partitions on the rising edge of clk
set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set registers {}
set srams {}
set partitions {}
set unread {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [get_property $pin instance]
  set master [get_property $inst ref_name]
  set arrival [rising_arrival $pin]
  if {$arrival eq ""} {
    lappend unread $name
  } elseif {$master ni $blocks} {
    lappend registers [list $name $arrival]
  } elseif {$master in $macro_masters} {
    lappend srams [list $name $arrival]
  } else {
    lappend partitions [list [get_full_name $inst] $master $arrival [rising_slew $pin]]
  }
}
set falling [llength [all_registers -fall_clock clk -clock_pins]]

set result [open $::env(RESULT) w]
puts $result "level $level"
puts $result "corner $corner"
puts $result "odb $::env(ODB)"
puts $result "parasitics $parasitics"
puts $result "unread [llength $unread] [lrange $unread 0 2]"
puts $result "falling $falling"

# Count, minimum, mean and maximum of a group
proc summary {result group pins} {
  puts $result "$group [llength $pins]"
  if {[llength $pins] == 0} {
    return
  }
  set sorted [lsort -real -index 1 $pins]
  set times [lmap pin $pins {lindex $pin 1}]
  lassign [lindex $sorted 0] first_pin first
  lassign [lindex $sorted end] last_pin last
  puts $result [format "%s_min_ps %.3f %s" $group $first $first_pin]
  puts $result [format "%s_mean_ps %.3f" $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
  puts $result [format "%s_max_ps %.3f %s" $group $last $last_pin]
}
summary $result registers $registers
summary $result srams $srams
foreach partition [lsort -dictionary -index 0 $partitions] {
  lassign $partition inst master arrival slew
  puts $result [format "partition %s %s %.3f %.3f" $inst $master $arrival $slew]
}
close $result

puts "clock report: $level at $corner, [llength $registers] registers, [llength $srams] SRAMs,\
  [llength $partitions] partitions, [llength $unread] pins without a rising arrival, written to $::env(RESULT)"
