source flow/lib/common.tcl
load_stage 5_2_route
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set changes [open [report_file 5_3_clock_eco.txt] w]
if {![llength $::env(ECO_CLOCK_TOLERANCE)]} {
  close $changes
  exit
}

# mean latency of the sinks under each leaf driver, slow and fast added, in
# ps, with the parasitics in force
proc leaf_means {} {
  set groups {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      dict lappend groups [[$driver getInst] getName] [expr {1e12 * ([dict get $corners slow] + [dict get $corners fast])}]
    }
  }
  set means {}
  dict for {leaf values} $groups {
    dict set means $leaf [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  }
  return $means
}

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($share / 100.0 * [llength $sorted]))}]]
}

proc spread {means} {
  set values [dict values $means]
  return [format "%.1f to %.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# tree stage estimate and routed latency
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
set estimated [leaf_means]
read_extracted_parasitics $::env(OUT)/5_2_route.spef
set routed [leaf_means]
puts "clock eco: [dict size $routed] leaves, estimated [spread $estimated], routed [spread $routed] (slow and fast added)"

# Leaves well ahead of the goal get delay cells in front, and leaves well
# behind it get a stronger driver. The goal lies near the latest leaves, so
# that few are slowed and the insertion delay barely moves.
set registers [dict filter $routed script {leaf mean} {expr {![string match clkbuf_sram_* $leaf]}}]
set tolerance $::env(ECO_CLOCK_TOLERANCE)
set step $::env(CTS_SKEW_STEP)
set goal [expr {[percentile [dict values $registers] $::env(ECO_CLOCK_PERCENTILE)] - $tolerance}]
set sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
  BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set delayed 0
set upsized 0
set block [ord::get_db_block]
dict for {leaf mean} $routed {
  set leaf_goal [expr {$goal - ([string match clkbuf_sram_* $leaf] ? $::env(CTS_SRAM_ADVANCE) : 0)}]
  set departure [expr {$mean - ([dict exists $estimated $leaf] ? [dict get $estimated $leaf] : $mean)}]
  set master [[[$block findInst $leaf] getMaster] getName]
  if {$mean < $leaf_goal - $tolerance} {
    set count [expr {int(round(($leaf_goal - $mean) / $step))}]
    if {$count > 0} {
      puts $changes [format "delay %s %d %.1f %.1f" $leaf $count $mean $departure]
      incr delayed
    }
  } elseif {$mean > $leaf_goal + 2 * $tolerance} {
    set size [string map {_L _SL _R _SL} $master]
    set index [lsearch -exact $sizes $size]
    if {$index >= 0 && $index < [llength $sizes] - 1} {
      puts $changes [format "upsize %s %s %.1f %.1f" $leaf [lindex $sizes [expr {$index + 1}]] $mean $departure]
      incr upsized
    }
  }
}
close $changes
puts [format "clock eco: goal %.1f ps, %d leaves to delay, %d to upsize" $goal $delayed $upsized]
