# Hand-off SDC of one level, mode and corner, with the port budgets as plain numbers

set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/kit.tcl
source $root/flow/lib/checks.tcl

set design $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)
set out $::env(HANDOFF_OUT)

read_kit_liberty $corner
foreach view [expr {[info exists ::env(HANDOFF_BLOCK_LIBS)] ? $::env(HANDOFF_BLOCK_LIBS) : {}}] {
  read_liberty $view
}
read_db $::env(HANDOFF_DB)
set_kit_estimates
read_spef $::env(HANDOFF_SPEF)

# The project's constraints count each port delay from the clock arrival at
# one register near the mean, through a reference pin. We fold that register's
# arrival into the delay instead, so the written file needs neither the helper
# nor the pin. The timer takes the reference's late arrival for a launch at an
# input and its early one for a capture at an output, and the reverse for hold,
# so we fold the same. Output paths lose the reconvergence credit that the
# reference pin shared with the launching register, which only makes them
# stricter.
array set reference_early {}
array set reference_late {}

proc reference_arrival {clock pin} {
  global reference_early reference_late
  if {[info exists reference_early($clock)]} {
    return
  }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff: no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  set reference_early($clock) $early
  set reference_late($clock) $late
}

proc numeric_delay {direction arguments} {
  global reference_early reference_late
  set at [lsearch -exact $arguments -reference_pin]
  if {$at < 0} {
    return [list $arguments]
  }
  set pin [lindex $arguments $at+1]
  set arguments [lreplace $arguments $at $at+1]
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  reference_arrival $clock $pin

  # A call for both sides becomes one call for each
  set sides {}
  foreach side {-max -min} {
    if {$side in $arguments} {
      lappend sides $side
    }
  }
  if {$sides eq {}} {
    return [concat [numeric_delay $direction [list -reference_pin $pin -max {*}$arguments]] \
      [numeric_delay $direction [list -reference_pin $pin -min {*}$arguments]]]
  }
  if {[llength $sides] != 1} {
    error "handoff: both -max and -min in set_${direction}_delay $arguments"
  }
  set late [expr {($direction eq "input") == ($sides eq "-max")}]
  set arrival [expr {$late ? $reference_late($clock) : $reference_early($clock)}]

  # The delay is the first argument that is a number and follows no option value
  set taking_value 0
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$taking_value} {
      set taking_value 0
    } elseif {$word eq "-clock"} {
      set taking_value 1
    } elseif {[string is double -strict $word]} {
      set value [expr {$direction eq "input" ? $word + $arrival : $word - $arrival}]
      return [list [lreplace $arguments $index $index [format %.3f $value]]]
    }
  }
  error "handoff: no delay value in set_${direction}_delay $arguments"
}

rename set_input_delay project_set_input_delay
rename set_output_delay project_set_output_delay
proc set_input_delay {args} {
  foreach call [numeric_delay input $args] {
    uplevel 1 [list project_set_input_delay {*}$call]
  }
}
proc set_output_delay {args} {
  foreach call [numeric_delay output $args] {
    uplevel 1 [list project_set_output_delay {*}$call]
  }
}

set ::clock_tree_built 1
read_sdc_checked $sdc
set_propagated_clock [all_clocks]

# Insertion delay of each folded clock at the level's own registers, midway
# between early and late, for the file's header
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
array set insertion {}
foreach clock [array names reference_early] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] in $blocks} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $arrivals]} {
    error "handoff: no register arrival of $clock"
  }
  set insertion($clock) [list [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}

set raw $out.raw
write_sdc -no_timestamp $raw

# The writer's own header goes, and ours says where the numbers come from
set file [open $raw]
set lines [split [read $file] "\n"]
close $file
file delete $raw
while {[llength $lines] && [string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
if {[lsearch -glob $lines "*-reference_pin*"] >= 0} {
  error "handoff: a port delay still counts from a reference pin in $out"
}

set file [open $out w]
puts $file "# $design, mode $mode, corner [string toupper $corner] (times in ps, loads in fF)"
puts $file "# Written from [file tail $sdc] on the final layout, with clocks propagated. Each port"
puts $file "# delay includes the clock arrival at a register near the mean of the level's own registers"
puts $file "# at this corner, late for input setup and output hold, early for input hold and output setup:"
foreach clock [lsort [array names reference_early]] {
  puts $file [format "#   %s early %.1f ps, late %.1f ps" $clock $reference_early($clock) $reference_late($clock)]
}
puts $file "# Insertion delay at the registers, midway between early and late:"
foreach clock [lsort [array names insertion]] {
  lassign $insertion($clock) least mean most count
  puts $file [format "#   %s mean %.1f ps, from %.1f to %.1f ps (skew %.1f ps) over %d registers" \
    $clock $mean $least $most [expr {$most - $least}] $count]
}
puts $file [join $lines "\n"]
close $file
puts "handoff: $out, [llength $lines] lines, reference arrivals early [array get reference_early] late [array get reference_late]"
