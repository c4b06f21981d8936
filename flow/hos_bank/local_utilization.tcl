# Utilization of the bank's regions after placement

source [file dirname [info script]]/setup.tcl
source $root/flow/lib/report.tcl

read_db $results/3_place.odb

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
set unit 1000.0
set column_x0 [expr {[tcl::mathfunc::min {*}[lmap box $macros {$box xMax}]] / $unit}]
set column_x1 [expr {[tcl::mathfunc::max {*}[lmap box $macros {$box xMin}]] / $unit}]
set column_y0 [expr {[tcl::mathfunc::min {*}[lmap box $macros {$box yMin}]] / $unit}]
set column_y1 [expr {[tcl::mathfunc::max {*}[lmap box $macros {$box yMax}]] / $unit}]
set middle_y [expr {($column_y0 + $column_y1) / 2}]
set middle_x [expr {($column_x0 + $column_x1) / 2}]
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]

set report [open $results/reports/3_place_local_utilization.txt w]
foreach {name x0 y0 x1 y1} [list \
    north_rows $margin $column_y1 $core_x1 $core_y1 \
    channel $column_x0 $column_y0 $column_x1 $column_y1 \
    channel_north $column_x0 $middle_y $column_x1 $column_y1 \
    channel_south $column_x0 $column_y0 $column_x1 $middle_y \
    south_rows $margin $margin $core_x1 $column_y0 \
    whole $margin $margin $core_x1 $core_y1] {
  set line [format "%-14s %6.1f %6.1f %6.1f %6.1f  %5.1f %%" $name $x0 $y0 $x1 $y1 [expr {100 * [box_utilization $x0 $y0 $x1 $y1]}]]
  puts $report $line
  puts $line
}
close $report
