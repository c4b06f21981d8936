# Where a partition's hold cells stand: each cell that hold repair inserted
# (hold<N>) and each input delay (input_delay<N>) is followed forward through
# the chain of such cells to the first other load, and counted by that load's
# kind: a register's D or SI pin, an SRAM input bus, other logic, or a net
# that fans out. Writes a table to HOLD_LOADS_OUT.

foreach name {HOLD_LOADS_ODB HOLD_LOADS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold cell loads: $name is not set"
  }
}
read_db $::env(HOLD_LOADS_ODB)
set block [ord::get_db_block]

proc is_hold_cell {inst} {
  return [regexp {^(hold|input_delay)[0-9]+$} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "hold cell loads: [$inst getName] has no output"
}

array set count {}
set cells 0
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} {
    continue
  }
  incr cells
  set current $inst
  for {set step 0} {$step < 64} {incr step} {
    set net [output_net $current]
    if {$net eq "NULL"} {
      error "hold cell loads: [$current getName] drives no net"
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [is_hold_cell [[lindex $loads 0] getInst]]} {
      set current [[lindex $loads 0] getInst]
      continue
    }
    break
  }
  if {$step == 64} {
    error "hold cell loads: the chain behind [$inst getName] does not end"
  }
  set kinds {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend kinds "SRAM [regsub {\[[0-9]+\]$} $pin {}]"
    } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
      lappend kinds "register $pin"
    } else {
      lappend kinds "other logic"
    }
  }
  set kinds [lsort -unique $kinds]
  if {[llength $loads] == 0} {
    set kind "partition output"
  } elseif {[llength $kinds] > 1} {
    set kind "several kinds"
  } else {
    set kind [lindex $kinds 0]
  }
  if {[llength $loads] > 1} {
    set kind "fan-out to $kind"
  }
  set cell_kind [regsub {[0-9]+$} [$inst getName] {}]
  incr count($cell_kind|$kind)
}

set file [open $::env(HOLD_LOADS_OUT) w]
puts $file "hold cell loads of $::env(HOLD_LOADS_ODB)"
puts $file "cells $cells"
foreach key [lsort [array names count]] {
  lassign [split $key |] cell_kind kind
  puts $file [format "%-12s %-28s %6d" $cell_kind $kind $count($key)]
}
close $file
puts "hold cell loads: $cells cells, table in $::env(HOLD_LOADS_OUT)"
