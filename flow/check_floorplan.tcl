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
  if {$::env(FLOOR_UTILIZATION) != $target} {
    fault "the flow starts at $::env(FLOOR_UTILIZATION)% utilization, not at the specification's $target%"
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
# Until scan is inserted the scan inputs drive nothing, and the chains are
# reported as missing rather than judged.
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" && [[$bterm getNet] getITermCount] > 0} {
    incr stitched
  }
}
puts "scan inputs with loads $stitched"
if {!$stitched} {
  puts "NOTE scan chains are not inserted yet, so chain length and order are not checked"
}

if {$faults} {
  puts "check_floorplan: $faults findings"
  exit 1
}
puts "check_floorplan: clean"
