# Hold to and from the AXI domain's clocks at the fast corner, in a session
# that reads that corner alone, on a routed database and its extraction
# (HOLD_SOURCE). A two-corner session gives a generated clock part of the
# slow corner's latency, so the closing stage read -0.5 ps of hold where
# sign-off found -10.0 ps at FF from the AXI registers into the partitions'
# pins (top-20). The core clock's hold stays with the closing stage, whose
# sessions also see setup at the slow corner: repaired here in shift mode,
# where setup has 10 ns, its buffers cost func setup at SS.
source flow/lib/common.tcl

# the fast corner alone
proc read_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message PPL 70
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  define_corners fast
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_FAST_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# hold between clocks outside the AXI domain is set false here
proc time_axi_only {} {
  set axi {}
  foreach clock [get_clocks -quiet $::env(ECO_HOLD_UNTIMED_CLOCKS)] {
    lappend axi [get_name $clock]
  }
  if {![llength $axi]} {
    error "hold: no clock matches $::env(ECO_HOLD_UNTIMED_CLOCKS) in mode $::env(SIGNOFF_MODE)"
  }
  set others {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ni $axi} {
      lappend others $clock
    }
  }
  if {[llength $others]} {
    set_false_path -hold -from $others -to $others
  }
}

proc read_mode {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set_propagated_clock [all_clocks]
  time_axi_only
}

load_stage $::env(HOLD_SOURCE)
if {[llength $::env(ECO_HOLD_CELLS)]} {
  unset_dont_use $::env(ECO_HOLD_CELLS)
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "hold: the database holds no global route"
}
# One round a session (HOLD_ROUND): the first from HOLD_SOURCE, the second
# from the first's result when that still misses on its extraction, as one
# endpoint of top-20 did (-3.8 ps into the buffer partition's threshold
# pins). Within the first round's session the repair re-estimated that
# endpoint's nets at +10.5 ps and left it, so the second starts afresh.
set round $::env(HOLD_ROUND)

# nets that the repair makes or splits are estimated from their placement
estimate_parasitics -placement
read_spef $::env(OUT)/$::env(HOLD_SOURCE).spef

# The core clock's hold stays with the closing stage, whose repair keeps
# CLOSE_SETUP_MARGIN of setup. Where that leaves an endpoint that misses
# hold on the extraction, the endpoint gets one buffer (HOLD_ECO_CORE_CELL),
# as u_rxbuf/host_rx3_ready needed in top-21 (-1.8 ps in func and -3.8 ps in
# shift at FF, with 33.8 ps of setup at SS). They are found before the AXI
# domain's repair, whose estimates replace the extraction. More than
# HOLD_ECO_CORE_LIMIT such endpoints stop the stage, because this session
# does not see setup.
set core_misses {}
set core_lines {}
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_constraints
  set_propagated_clock [all_clocks]
  set axi [lmap clock [get_clocks -quiet $::env(ECO_HOLD_UNTIMED_CLOCKS)] {get_name $clock}]
  set core {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ni $axi} {
      lappend core $clock
    }
  }
  foreach path_end [find_timing_paths -path_delay min -from $core -to $core -slack_max 0 -group_path_count 100 \
    -endpoint_path_count 1] {
    set pin [get_full_name [$path_end pin]]
    if {$pin ni $core_misses} {
      lappend core_misses $pin
      lappend core_lines [format "hold: round %d, %s, core clock endpoint %s at %.1f ps" $round $mode $pin \
        [expr {1e12 * [$path_end slack]}]]
      puts [lindex $core_lines end]
    }
  }
}
if {[llength $core_misses] > $::env(HOLD_ECO_CORE_LIMIT)} {
  error "hold: [llength $core_misses] core clock endpoints miss hold, over $::env(HOLD_ECO_CORE_LIMIT)"
}

set worst {}
foreach mode {func shift} {
  read_mode $mode
  lappend worst [expr {1e12 * [sta::worst_slack_cmd min]}]
}
puts [format "hold: round %d, fast hold of the AXI domain %.1f ps (func) and %.1f ps (shift) before" $round {*}$worst]
if {$round > 1 && [tcl::mathfunc::min {*}$worst] >= 0 && ![llength $core_misses]} {
  puts "hold: round $round not needed"
  exit
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental
set summary [open [report_file 5_7_hold.txt] [expr {$round == 1 ? "w" : "a"}]]
foreach mode {func shift} {
  read_mode $mode
  set start [expr {1e12 * [sta::worst_slack_cmd min]}]
  report_checks -path_delay min -group_path_count 5 -digits 1 > [report_file 5_7_hold_${mode}_$round.rpt]
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    lappend misses [get_full_name [$path_end pin]]
  }
  set count [llength [$block getInsts]]
  repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) -max_utilization $::env(ECO_MAX_UTILIZATION)
  set added [expr {[llength [$block getInsts]] - $count}]
  set line [format "hold: round %d, %s fast hold %.1f ps before, %.1f ps after, %d cells added" $round $mode \
    $start [expr {1e12 * [sta::worst_slack_cmd min]}] $added]
  puts $line
  puts $summary $line

  # repair_timing judges on its own estimates and can leave an endpoint
  # that misses on the extraction. Each such endpoint gets a delay cell.
  if {!$added} {
    set index 0
    foreach pin $misses {
      insert_buffer -buffer_cell [lindex $::env(ECO_HOLD_CELLS) 0] -load_pins [get_pins $pin] \
        -buffer_name hold_eco_${round}_${mode}_$index -net_name hold_eco_net_${round}_${mode}_$index
      set line "hold: round $round, $mode, delay cell before $pin"
      puts $line
      puts $summary $line
      incr index
    }
  }
}

set index 0
foreach pin $core_misses {
  insert_buffer -buffer_cell $::env(HOLD_ECO_CORE_CELL) -load_pins [get_pins $pin] \
    -buffer_name hold_eco_core_${round}_$index -net_name hold_eco_core_net_${round}_$index
  incr index
}
foreach line $core_lines {
  puts $summary $line
}
close $summary
unset ::env(SIGNOFF_MODE)
read_constraints
set_propagated_clock [all_clocks]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
if {![llength $added]} {
  puts "hold: round $round added no cell"
  if {$::env(HOLD_SOURCE) ne "5_7_hold"} {
    file copy -force $::env(OUT)/$::env(HOLD_SOURCE).odb $::env(OUT)/5_7_hold.odb
    file copy -force $::env(OUT)/$::env(HOLD_SOURCE).spef $::env(OUT)/5_7_hold.spef
  }
  exit
}

# The new buffers are legalized alone, and only their nets lose their wires.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
pin_access
detailed_route -output_drc [report_file 5_7_hold_drc_$round.rpt] -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
global_connect
check_placement -verbose
save_stage 5_7_hold

read_extracted_parasitics $::env(OUT)/5_7_hold.spef
set worst {}
foreach mode {func shift} {
  read_mode $mode
  lappend worst [expr {1e12 * [sta::worst_slack_cmd min]}]
}
puts [format "hold: round %d, fast hold of the AXI domain %.1f ps (func) and %.1f ps (shift) after routing" $round {*}$worst]
