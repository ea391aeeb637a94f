set database $::env(SHARES_DATABASE)
set reports $::env(CHECK_REPORTS)
set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}
if {![file readable $database]} {
  fault "no database at $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]

# limits, in percent
set hold_limit 10
set slvt_limit 28

# Standard cells are the instances with a signal pin that are not macros or
# partitions, so taps, fillers and decaps count in neither share. A hold
# buffer is a cell that repair_timing -hold inserted, which names each one
# hold and a number, or any delay cell (HB).
set cells 0
set cell_area 0.0
set hold_buffers 0
set hold_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set master_name [$master getName]
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold\d+$} $leaf] || [string match HB* $master_name]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt
  }
}
if {!$cells} {
  fault "$level holds no standard cells"
  exit 1
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
file mkdir $reports
set summary [open $reports/shares_$level.summary w]
foreach line [list \
  [format "%s standard cells %d, %.1f um2" $level $cells $cell_area] \
  [format "%s hold buffers %d, %.1f um2, %.2f%% of cell area, limit %d%%" $level $hold_buffers $hold_area $hold_share $hold_limit] \
  [format "%s SLVT cells %d, %.2f%% of cells, limit %d%%" $level $slvt $slvt_share $slvt_limit]] {
  puts $line
  puts $summary $line
}
close $summary
if {$hold_share > $hold_limit} {
  fault [format "hold buffers take %.2f%% of the cell area of %s, over %d%%" $hold_share $level $hold_limit]
}
if {$slvt_share > $slvt_limit} {
  fault [format "SLVT cells are %.2f%% of the cells of %s, over %d%%" $slvt_share $level $slvt_limit]
}

if {$faults} {
  puts "layout_shares $level: $faults findings"
  exit 1
}
puts "layout_shares $level: clean"
