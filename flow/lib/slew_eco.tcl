source flow/lib/common.tcl
load_stage $::env(SLEW_SOURCE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
if {![grt::have_routes]} {
  error "slew: the database holds no global route"
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(OUT)/$::env(SLEW_SOURCE).spef
}
set block [ord::get_db_block]

proc report_misses {label} {
  puts [format "slew: %s setup %.1f ps, hold %.1f ps, %d slew misses over %s ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [sta::max_slew_violation_count] $::env(SLEW_ECO_LIMIT)]
}

# load pins over the limit at either corner, by net
# The closing stage repairs slew on placement estimates, which give a long
# wire on the lower layers about half its extracted resistance. Routed, the
# far loads of such a net end over the limit while the stage read them well
# under it (channel-27: 11 loads 55 um east of a BUFx10 at 318.5 ps).
set_max_transition $::env(SLEW_ECO_LIMIT) [current_design]
report_misses before
with_output_to_variable text { report_check_types -max_slew -violators -no_line_splits }
set nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "slew: no pin $pin in the database"
  }
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL"} continue
  dict set nets [$net getName] $net
}

# A buffer goes halfway between the driver and the centroid of the loads and
# takes every load, so that each half of the wire carries a quarter of its
# delay.
global_route -start_incremental
set count 0
dict for {name net} $nets {
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} {
    puts "slew: $name left alone, it has no driving cell or drives a port"
    continue
  }
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set load_x 0.0
  set load_y 0.0
  set pins {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set load_x [expr {$load_x / [llength $loads]}]
  set load_y [expr {$load_y / [llength $loads]}]
  set location [list [ord::dbu_to_microns [expr {round(($x + $load_x) / 2)}]] \
    [ord::dbu_to_microns [expr {round(($y + $load_y) / 2)}]]]
  insert_buffer -buffer_cell $::env(SLEW_ECO_BUFFER) -load_pins $pins -location $location \
    -buffer_name slew_eco_$count -net_name slew_eco_net_$count
  puts "slew: $name, [llength $loads] loads, buffered at $location"
  incr count
}
if {!$count} {
  error "slew: no net to buffer"
}

# The buffers are legalized alone, and only their nets lose their wires.
set held {}
foreach inst [$block getInsts] {
  if {[string match slew_eco_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
foreach inst [$block getInsts] {
  if {![string match slew_eco_* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
pin_access
detailed_route -output_drc [report_file 5_6_slew_drc.rpt] -drc_report_iter_step 10 \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
global_connect
check_placement -verbose
save_stage 5_6_slew

# no routing after extraction in one session (see the closing stage)
read_extracted_parasitics $::env(OUT)/5_6_slew.spef
set_max_transition $::env(SLEW_ECO_LIMIT) [current_design]
report_misses after
report_stage 5_6_slew
