# Holds a placed database and the flow's settings to the floorplan and scan
# targets. Every finding is printed, and any finding fails the check.

set level $::env(DESIGN)
set database $::env(CHECK_DATABASE)
set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# targets
# Starting utilization, pin edges by port pattern, and the top routing and
# supply layers from the level's limits file.
set targets {
  llr_channel {
    utilization 53
    edges {pcs_* south host_tx* north rxq* north pfc* north credit* north cfg_* north stat_* north
      link_up north init_tag* north rst_n north scan_* north test_mode north core_clk north}
  }
  llr_rxbuf {
    utilization 50
    edges {rxq* south pfc* south credit* south host_rx* north cfg_* west rst_n west scan_* west
      test_mode west core_clk south}
  }
  llr_top {
    utilization {}
    edges {pcs_* south host_* north s_axi_* west axi_clk_out west core_rst_n west axi_rst_n west
      scan_* west test_mode west core_clk south}
  }
}
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer

# utilization
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts "utilization [format %.1f $utilization]% of [format %.0f $core_area] um2"
set target [dict get $targets $level utilization]
if {$target ne ""} {
  set start_report $::env(CHECK_START_REPORT)
  if {![file exists $start_report] || ![regexp {starting utilization ([0-9.]+)} [read [open $start_report]] -> start]} {
    fault "no starting utilization in $start_report"
  } else {
    puts "starting utilization [format %.2f $start]% of the fixed outline"
    if {abs($start - $target) > 1.0} {
      fault "starting utilization [format %.2f $start]% is not the specification's $target%"
    }
  }
  if {$utilization < $target - 1.0} {
    fault "placed utilization [format %.1f $utilization]% lies below the starting $target%"
  }
}

# macros
# Each macro is R0 or MY, inside the core and clear of every other macro,
# and no standard cell lies within its halo.
set halo [expr {[info exists ::env(FLOOR_MACRO_HALO)] ? $::env(FLOOR_MACRO_HALO) : $::env(FLOOR_BLOCK_HALO)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "macros [llength $macros]"
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    fault "macro $name has orientation [$macro getOrient]"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is not fixed ([$macro getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fault "macro $name overlaps [$other getName]"
    }
  }
}
set keep_out [ord::microns_to_dbu [expr {$halo - 0.01}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $keep_out && [$cell xMin] < [$box xMax] + $keep_out &&
        [$cell yMax] > [$box yMin] - $keep_out && [$cell yMin] < [$box yMax] + $keep_out} {
      fault "cell [$inst getName] lies within the halo of [$macro getName]"
    }
  }
}

# pins
# Each port lies on the edge of its interface, and on no layer above the
# level's top routing layer.
set die [$block getDieArea]
set top_number [string range $top_layer 1 end]
set supply_number [string range $top_supply_layer 1 end]
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [string range [[$box getTechLayer] getName] 1 end]
      if {$supply && $number != $supply_number && $number > $top_number} {
        fault "supply pin $name is on M$number, not on $top_supply_layer"
      }
      if {!$supply && $number > $top_number} {
        fault "pin $name is on M$number, above $top_layer"
      }
      if {$supply} continue
      incr pin_count
      set edge ""
      if {[$box yMin] <= [$die yMin]} { set edge south }
      if {[$box yMax] >= [$die yMax]} { set edge north }
      if {[$box xMin] <= [$die xMin]} { set edge west }
      if {[$box xMax] >= [$die xMax]} { set edge east }
      set wanted ""
      foreach {pattern side} [dict get $targets $level edges] {
        if {[string match $pattern $name]} {
          set wanted $side
          break
        }
      }
      if {$wanted eq ""} {
        fault "pin $name belongs to no interface"
      } elseif {$edge ne $wanted} {
        fault "pin $name lies on the [expr {$edge eq "" ? "inside" : "$edge edge"}], not on the $wanted edge"
      }
    }
  }
}
puts "pins $pin_count"
if {$level eq "llr_top"} {
  set clock [[$block findBTerm core_clk] getBBox]
  if {[um [$clock xMin]] > $::env(FLOOR_WEST_STRIP)} {
    fault "core_clk enters [format %.1f [um [$clock xMin]]] um from the south-west corner"
  }
}

# routing layers
if {[string range [lindex [split $::env(PLACE_LAYERS) -] end] 1 end] > $top_number} {
  fault "the flow routes signals up to $::env(PLACE_LAYERS), above $top_layer"
}
if {[string range [lindex [split $::env(PLACE_CLOCK_LAYERS) -] end] 1 end] > $top_number} {
  fault "the flow routes clocks up to $::env(PLACE_CLOCK_LAYERS), above $top_layer"
}

# outline and channels
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "die [format %.2f $die_width] x [format %.2f $die_height] um"
if {$level eq "llr_top"} {
  set ratio [expr {$die_width / $die_height}]
  if {$ratio < 1.4 || $ratio > 1.6} {
    fault "outline is [format %.2f $ratio]:1, not about 3:2"
  }
  foreach first $macros {
    foreach second $macros {
      set a [$first getBBox]
      set b [$second getBBox]
      set gap_x [expr {[um [$b xMin]] - [um [$a xMax]]}]
      set gap_y [expr {[um [$b yMin]] - [um [$a yMax]]}]
      set overlap_y [expr {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
      set overlap_x [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]}]
      if {$overlap_y && $gap_x > 0 && $gap_x < 50 && $gap_x > 12.0} {
        fault "channel between [$first getName] and [$second getName] is [format %.2f $gap_x] um wide"
      }
      if {$overlap_x && $gap_y > 0 && $gap_y < 50 && $gap_y > 12.0} {
        fault "channel between [$first getName] and [$second getName] is [format %.2f $gap_y] um high"
      }
    }
  }
}

# scan chains
# Each own scan input heads a chain through SI pins and lockup latches, and
# through any buffers that repair added, to the scan output of the same bit.
# The other scan inputs run through a partition to their outputs. Chain
# lengths in flops may differ by one at most. A chain passes only SDFH flops
# and DLL latches, so it can never end on a reset synchronizer's DFFASRHQN.
source flow/lib/scan.tcl
set balance_tolerance 1

# chain pins that a net feeds, each with the inversion on the way
proc chain_loads {net inverted} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D"} {
      lappend found [list $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      lappend found [list "[$inst getName]/$pin" $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet] $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  return $found
}

# the port or partition pin behind a net, through buffers
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 512} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc domain_of {inst} {
  return [scan_clock_domain [[$inst findITerm CLK] getNet]]
}

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQN* $master]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fault "flop [$inst getName] is a $master, not a scan flop"
    }
  } elseif {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[scan_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fault "SE of [$inst getName] does not come from scan_en"
    }
  } elseif {[string match ICG* $master] && [scan_source [[$inst findITerm SE] getNet]] ne "scan_en"} {
    fault "SE of clock gate [$inst getName] does not come from scan_en"
  }
}
if {$plain_flops > 5} {
  fault "[expr {$plain_flops - 5}] more flops are not scan flops"
}

set inputs {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend inputs [list [scan_port_index [$bterm getName]] $bterm]
  }
}
set lengths {}
set chains 0
foreach item [lsort -integer -index 0 $inputs] {
  set input [lindex $item 1]
  set name [$input getName]
  set index [scan_port_index $name]
  set output "scan_out\[$index\]"
  if {[$block findBTerm $output] eq "NULL"} {
    fault "$name has no $output"
    continue
  }
  incr chains
  set next [chain_loads [$input getNet] 0]

  # chain through a partition
  if {[llength $next] == 1 && [string match */scan_in* [lindex $next 0 0]]} {
    set pin [lindex $next 0 0]
    set back [scan_source [[$block findBTerm $output] getNet]]
    regexp {^(.*)/scan_in\[(\d+)\]$} $pin -> partition bit
    if {$back ne "$partition/scan_out\[$bit\]"} {
      fault "$name enters $pin, but $output comes from [expr {$back eq "" ? "nothing" : $back}]"
    }
    puts "scan chain $index through $partition"
    continue
  }

  # own chain
  set length 0
  set lockups 0
  set previous ""
  set latch ""
  set where $name
  set first ""
  while {1} {
    if {[llength $next] != 1} {
      fault "chain $index: $where feeds [llength $next] chain pins, not one"
      break
    }
    lassign [lindex $next 0] target inverted
    if {$inverted} {
      fault "chain $index: an inverter stands between $where and the next element"
    }
    if {[string match scan_out* $target]} {
      if {$target ne $output} {
        fault "chain $index ends at $target, not at $output"
      }
      break
    }
    if {[string match */* $target]} {
      fault "chain $index runs into partition pin $target"
      break
    }
    if {[info exists on_chain($target)]} {
      fault "chain $index: [$target getName] is already on chain $on_chain($target)"
      break
    }
    set on_chain($target) $index
    if {[string match DLL* [[$target getMaster] getName]]} {
      incr lockups
      set latch $target
      set next [chain_loads [[$target findITerm Q] getNet] 0]
    } else {
      incr length
      if {$first eq ""} {
        set first [$target getName]
      }
      if {$previous ne "" && [domain_of $previous] ne [domain_of $target]} {
        if {$latch eq ""} {
          fault "chain $index changes clock from [domain_of $previous] to [domain_of $target] at [$target getName] without a lockup latch"
        } elseif {[domain_of $latch] ne [domain_of $previous]} {
          fault "chain $index: lockup latch [$latch getName] is clocked by [domain_of $latch], not by the launching [domain_of $previous]"
        }
      }
      set previous $target
      set latch ""
      set next [chain_loads [[$target findITerm QN] getNet] 0]
    }
    set where [$target getName]
  }
  lappend lengths $length
  puts "scan chain $index: $length flops, $lockups lockup latches, from $first to $where"
}
if {!$chains} {
  fault "the level has no scan chains"
}
set loose 0
foreach flop $scan_flops {
  if {![info exists on_chain($flop)]} {
    incr loose
    if {$loose <= 5} {
      fault "scan flop [$flop getName] is on no chain"
    }
  }
}
if {$loose > 5} {
  fault "[expr {$loose - 5}] more scan flops are on no chain"
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $balance_tolerance} {
    fault "chain lengths [join $lengths {, }] differ by $spread flops, more than $balance_tolerance"
  }
}
puts "scan flops [llength $scan_flops], own chains [llength $lengths]"

if {$faults} {
  puts "check_floorplan: $faults findings"
  exit 1
}
puts "check_floorplan: clean"
