set corner $::env(TAP_CORNER)
set database $::env(TAP_DATABASE)
set reports $::env(CHECK_REPORTS)
source flow/lib/common.tcl
source flow/llr_top/clock_arrival.tcl

# limit, in ps
set spread_limit 15

set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

# views of one corner
# One corner a session, as at sign-off, because a generated clock's latency
# mixes the corners when several are loaded.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners $corner
set libraries [dict get [list slow [concat $::env(SLOW_LIBS) $::env(BLOCK_SLOW_LIBS)] \
  fast [concat $::env(FAST_LIBS) $::env(BLOCK_FAST_LIBS)]] $corner]
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty -corner $corner $lib
}
read_db $database
set ::clock_tree_built 1
read_constraints

# parasitics
# The routed top reads its extracted parasitics, and the tree stage is
# estimated from placement with the clock wires on the tree's layer.
set parasitics ""
if {[info exists ::env(TAP_PARASITICS)]} {
  set parasitics $::env(TAP_PARASITICS)
}
if {$parasitics ne ""} {
  if {![file readable $parasitics]} {
    puts "FAIL parasitics $parasitics cannot be read"
    exit 1
  }
  sta::redirect_string_begin
  set failed [catch { read_spef -corner $corner $parasitics } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    puts "FAIL $parasitics cannot be read: $message"
    exit 1
  }
  if {[regexp -line {^\[(WARNING|ERROR) } $log]} {
    puts "FAIL $parasitics was read with warnings or errors"
    exit 1
  }
  set wires "extracted ([file tail $parasitics])"
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  set wires "estimated from placement"
}
set_propagated_clock [all_clocks]

file mkdir $reports
set summary [open $reports/tap_arrival_$corner.summary w]
proc record {line} {
  global summary
  puts $line
  puts $summary $line
}
set views [dict get [list slow $::env(BLOCK_SLOW_LIBS) fast $::env(BLOCK_FAST_LIBS)] $corner]
record "database $database, parasitics $wires"
record "partition views [join $views {, }]"

# taps
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend taps [$inst findITerm core_clk]
  }
}
record [format "%-12s %8s %8s  %s" partition tap sinks source]
set arrivals {}
set means {}
foreach tap $taps {
  set name [[$tap getInst] getName]
  set arrival [clock_arrival [get_pins $name/core_clk] $corner core_clk]
  if {$arrival eq ""} {
    fault "core_clk does not reach the clock pin of $name"
    continue
  }
  lappend arrivals $arrival
  lassign [partition_arrival $tap $corner] mean source
  if {$mean eq ""} {
    record [format "%-12s %8.1f %8s  %s" $name $arrival - "no clock tree path in the view"]
    continue
  }
  lappend means $mean
  record [format "%-12s %8.1f %8.1f  %s" $name $arrival $mean $source]
}
if {[llength $arrivals] != 5} {
  fault "expected five partition clock pins, found [llength $arrivals] reached by core_clk"
}
if {[llength $arrivals]} {
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  record [format "tap arrival spread %.1f ps, limit %d ps" $spread $spread_limit]
  if {$spread > $spread_limit} {
    fault [format "tap arrival spread at the %s corner is %.1f ps, over %d ps" $corner $spread $spread_limit]
  }
}

# top registers by branch
# Each branch root's registers are found through the buffers below it. The
# divider's branch is clocked early on purpose, and the AXI registers behind
# it are shown in its place.
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_pins [sta::sta_to_db_pin $pin] $pin
}
proc registers_below {net register_pins} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $register_pins $iterm]} {
        lappend found [dict get $register_pins $iterm]
        continue
      }
      set inputs 0
      set output ""
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal]} {
          set output [$pin getNet]
        }
      }
      if {$inputs == 1 && $output ne "" && $output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

if {[llength $means]} {
  set partition_mean [mean $means]
  record [format "partitions' mean sink arrival %.1f ps" $partition_mean]
} else {
  record "partitions' mean sink arrival unknown, the views carry no clock tree path at this corner"
}
record [format "%-12s %-9s %6s %8s %8s %8s %8s" branch clock sinks min max mean offset]
set top_values {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^branch_(.*)_root$} [$inst getName]] && [$inst getName] ne "axi_root"} continue
  set branch [regsub {^branch_(.*)_root$} [$inst getName] {\1}]
  set clock [expr {$branch eq "axi_root" ? "axi_clk" : "core_clk"}]
  set values {}
  foreach pin [registers_below [[$inst findITerm Y] getNet] $register_pins] {
    set arrival [clock_arrival $pin $corner $clock]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} continue
  set branch_mean [mean $values]
  if {$clock eq "axi_clk"} {
    set axi_mean $branch_mean
  }
  set offset [expr {[llength $means] ? [format %+8.1f [expr {$branch_mean - $partition_mean}]] : "-"}]
  if {$clock eq "core_clk" && $branch ne "divider"} {
    set top_values [concat $top_values $values]
  }
  record [format "%-12s %-9s %6d %8.1f %8.1f %8.1f %8s" $branch $clock [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $branch_mean $offset]
}
set port_root [$block findInst branch_port_root]
if {$port_root ne "NULL" && [info exists axi_mean]} {
  set arrival [clock_arrival [get_pins [$port_root getName]/Y] $corner axi_clk]
  record [format "forwarded clock at its port buffer %.1f ps, %+.1f ps from the AXI registers' mean" \
    $arrival [expr {$arrival - $axi_mean}]]
}
if {[llength $top_values] && [llength $means]} {
  record [format "top core_clk registers %d, mean %.1f ps, %+.1f ps from the partitions' mean" \
    [llength $top_values] [mean $top_values] [expr {[mean $top_values] - $partition_mean}]]
}
close $summary

if {$faults} {
  puts "tap_arrival $corner: $faults findings, figures $reports/tap_arrival_$corner.summary"
  exit 1
}
puts "tap_arrival $corner: clean, figures $reports/tap_arrival_$corner.summary"
