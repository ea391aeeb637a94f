set ::env(SIGNOFF_MODE) func
set reports $::env(CHECK_REPORTS)
source checks/flat_design.tcl

# limits, in ps
set core_insertion_limit 595
set divided_insertion_limit 714
set skew_limit 100

# sinks
# Every flop and SRAM clock pin is a sink. Clock gates are part of the tree.
# The divider's own register is clocked early on purpose, so it is held to the
# insertion limit but left out of the skew.
set divider_registers {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach cell [get_fanin -to [get_property $clock sources] -flat -startpoints_only -only_cells] {
      lappend divider_registers [get_full_name $cell]
    }
  }
}
set sinks [all_registers -edge_triggered -clock_pins]
if {![llength $sinks]} {
  fault "no register clock pins were found"
  exit 1
}

# Each latency is taken midway between the early and the late arrival, which
# removes the constraints' 5% derates. It counts from the clock edge at the
# core_clk port, so it includes the delay of the constraints' driving cell
# there, which errs on the safe side. The limits hold at every corner.
set groups {}
set unclocked {}
set worst {}
foreach pin $sinks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set latency [expr {($late + $early) / 2.0}]
  set clock [expr {"core_clk" in $clocks ? "core_clk" : [lindex $clocks 0]}]
  set full_name [get_full_name $pin]
  set first [lindex [split $full_name /] 0]
  set place [expr {[dict exists $instances $first] ? $first : "top"}]
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $divider_registers} {
    set place divider
  }
  dict lappend groups [list $place $clock] $latency
  if {![dict exists $worst $clock] || $latency > [lindex [dict get $worst $clock] 0]} {
    dict set worst $clock [list $latency $full_name]
  }
}

# figures by partition instance and for the top's own registers
file mkdir $reports
set name clock_tree_$corner
set summary [open $reports/$name.summary w]
proc record {line} {
  global summary
  puts $line
  puts $summary $line
}
record [format "%-12s %-12s %6s %8s %8s %8s %8s" place clock sinks min max mean spread]
set core_low {}
set core_high {}
foreach key [lsort -dictionary [dict keys $groups]] {
  lassign $key place clock
  set values [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  record [format "%-12s %-12s %6d %8.1f %8.1f %8.1f %8.1f" $place $clock [llength $values] $low $high $mean [expr {$high - $low}]]
  if {$clock eq "core_clk" && $place ne "divider"} {
    lappend core_low $low
    lappend core_high $high
  }
}

# limits
dict for {clock entry} $worst {
  lassign $entry latency pin
  set limit [expr {$clock eq "core_clk" ? $core_insertion_limit : $divided_insertion_limit}]
  record [format "insertion %s %.1f ps at %s, limit %d ps" $clock $latency $pin $limit]
  if {$latency > $limit} {
    fault [format "insertion of %s reaches %.1f ps at %s, over %d ps" $clock $latency $pin $limit]
  }
}
if {[llength $core_low]} {
  set skew [expr {[tcl::mathfunc::max {*}$core_high] - [tcl::mathfunc::min {*}$core_low]}]
  record [format "skew core_clk %.1f ps, limit %d ps" $skew $skew_limit]
  if {$skew > $skew_limit} {
    fault [format "skew across core_clk is %.1f ps, over %d ps" $skew $skew_limit]
  }
} else {
  fault "no sink is clocked by core_clk"
}
dict for {instance level} $instances {
  if {![dict exists $groups [list $instance core_clk]]} {
    fault "core_clk reaches no sink in $instance"
  }
}
if {[llength $unclocked]} {
  fault "[llength $unclocked] sinks have no clock arrival, first [lindex $unclocked 0]"
}
close $summary

if {$faults} {
  puts "clock_tree $corner: $faults findings, figures $reports/$name.summary"
  exit 1
}
puts "clock_tree $corner: clean, figures $reports/$name.summary"
