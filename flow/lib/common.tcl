proc read_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  suppress_message STA 1140
  suppress_message PPL 70
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
  # the SRAM views are typical only and serve both corners
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
  }
  foreach lib $::env(BLOCK_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(BLOCK_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Every warning or error met while the constraints are read fails the stage,
# because a constraint that matches nothing is only a warning in OpenSTA.
proc read_constraints {} {
  with_output_to_variable log { read_sdc $::env(SDC_FILE) }
  puts -nonewline $log
  set faults [regexp -all -line -inline {^\[(WARNING|ERROR) .*$} $log]
  if {[llength $faults]} {
    error "constraints: [llength $faults] warnings or errors in $::env(SDC_FILE)"
  }
}

# electrical repair with the test inputs let go
# scan_en and test_mode are held by case analysis, and repair_design leaves a
# constant net alone. Held, the scan enable trunk of the buffer partition's
# clock gate enable buffers was never repaired after the tree stage and ended
# at 494 ps of slew once routed (rxbuf-18), so every repair_design runs with
# both let go, and the constraints are read again after it.
proc repair_electrical {args} {
  foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
      unset_case_analysis [get_ports $port]
    }
  }
  repair_design {*}$args
  read_constraints
}

# extracted parasitics
# extract_parasitics keeps its result in the database only, so timing read
# after it alone sees pin loads and no wire. Each corner reads the SPEF.
# The technology LEF gives the cuts no resistance, so they get the
# platform's values first (ohms a cut).
proc read_extracted_parasitics {spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc load_stage {name} {
  read_views
  read_db $::env(OUT)/$name.odb
  read_constraints
  source $::env(SET_RC_TCL)
  set_dont_use $::env(PLACE_DONT_USE)
}

proc save_stage {name} {
  write_db $::env(OUT)/$name.odb.tmp
  file rename -force $::env(OUT)/$name.odb.tmp $::env(OUT)/$name.odb
}

proc report_file {name} {
  file mkdir $::env(OUT)/reports
  return $::env(OUT)/reports/$name
}

# slack, area and worst paths for both corners
proc report_stage {stage} {
  set file [report_file $stage.rpt]
  set summary [open [report_file $stage.summary] w]
  foreach corner {slow fast} {
    puts $summary "$corner setup_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $corner max]}]]"
    puts $summary "$corner setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner max]}]]"
    puts $summary "$corner hold_wns_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $corner min]}]]"
  }
  close $summary
  sta::redirect_file_begin $file
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {fanout cap slew} -digits 1
  report_checks -path_delay max -corner slow -from [all_registers] -to [all_registers] -group_path_count 10 -digits 1
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
  report_design_area
  report_cell_usage -verbose
  sta::redirect_file_end
}

# The divider's buffer and the test clock mux carry the generated clocks, so
# repair must neither resize nor remove them. Clock gates stay free, because a
# dont_touch gate stops repair from buffering scan_en.
proc keep_wrapper_cells {} {
  foreach pattern {*u_gate *u_mux *u_select_inverter} {
    set cells [get_cells -quiet -hierarchical $pattern]
    if {[llength $cells]} {
      set_dont_touch $cells
    }
  }
}

proc load_netlist {} {
  read_views
  read_verilog $::env(OUT)/1_synth.v
  link_design $::env(DESIGN)
  read_constraints
  source $::env(SET_RC_TCL)
}

# standard cell and macro area of the linked netlist, in um2
proc netlist_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The outline is fixed in the level's setup, so the netlist's share of it
# is a result. The floorplan check reads it from the report.
proc report_start_utilization {cell_area macro_area core_width core_height} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
  puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]
  set report [open [report_file 2_1_floorplan.utilization] w]
  puts $report [format "starting utilization %.2f" $utilization]
  close $report
}

proc snap {value pitch {offset 0.0}} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# Two macros of one bank back to back: the first keeps its pins on the west
# edge (R0), the second is mirrored so that its pins face east (MY).
proc place_pair {west east x y} {
  set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0 -exact
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width}] $y] -orientation MY -exact
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

# Ports spread evenly over [from, to] on one edge of the die, in list order,
# each on a track of the layer that crosses that edge. An empty name keeps its
# slot free.
proc place_ports_along {ports edge from to} {
  set count [llength $ports]
  if {!$count} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set die_x [ord::dbu_to_microns [$die xMax]]
  set die_y [ord::dbu_to_microns [$die yMax]]
  if {$edge in {north south}} {
    set layer $::env(FLOOR_PIN_VERTICAL)
  } else {
    set layer $::env(FLOOR_PIN_HORIZONTAL)
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [ord::dbu_to_microns [$tech_layer getPitch]]
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  if {$edge in {north south}} {
    set size [list $width $::env(FLOOR_PIN_LENGTH)]
  } else {
    set size [list $::env(FLOOR_PIN_LENGTH) $width]
  }
  set offset [expr {$pitch / 4}]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach port $ports {
    if {$port eq ""} {
      incr index
      continue
    }
    set along [snap [expr {$from + ($index + 0.5) * $step}] $pitch $offset]
    switch $edge {
      north { set location [list $along $die_y] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
      east { set location [list $die_x $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# bus bits in order, with bit 0 first
proc bus {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# two lists merged element by element
proc interleave {first second} {
  set merged {}
  foreach a $first b $second {
    lappend merged $a $b
  }
  return $merged
}

# Every endpoint must be constrained, because an unconstrained one is never
# repaired and is seen only at sign-off. Only the ports that the level's
# settings name in PLACE_UNTIMED_PORTS, each with its reason, are passed over.
proc check_constraints {} {
  with_output_to_variable found { check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops }
  set exempt {}
  if {[info exists ::env(PLACE_UNTIMED_PORTS)]} {
    set exempt $::env(PLACE_UNTIMED_PORTS)
  }
  set faults 0
  foreach line [split $found "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning: There *" $line]} continue
    set passed 0
    foreach pattern $exempt {
      if {[string match $pattern $name]} {
        set passed 1
      }
    }
    if {!$passed} {
      puts $line
      incr faults
    }
  }
  if {$faults} {
    error "constraints: check_setup found unconstrained endpoints, unclocked registers or loops"
  }
}

# every supply pin of every instance on its net
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are unconnected"
  }
}

# cells of each threshold voltage, with the SLVT share held to its limit
proc report_vt_share {file} {
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr total
    switch -glob [$master getName] {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      default { dict incr counts RVT }
    }
  }
  set report [open $file w]
  dict for {vt count} $counts {
    puts $report "$vt $count [format %.1f [expr {100.0 * $count / max($total, 1)}]]%"
  }
  close $report
  set share [expr {100.0 * [dict get $counts SLVT] / max($total, 1)}]
  if {$share > $::env(PLACE_SLVT_LIMIT)} {
    error "vt: SLVT holds [format %.1f $share]% of the cells, over $::env(PLACE_SLVT_LIMIT)%"
  }
}

# Macro instances whose names match a regular expression, in name order. The
# names are matched without the escapes that the netlist puts before brackets.
proc get_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Ports spread over [from, to] as above, but clear of a 1 um gap around the
# given centre, where the partition's clock pin stands.
proc place_ports_around {ports edge from to centre} {
  set half [expr {int(round([llength $ports] * ($centre - 0.5 - $from) / ($to - $from - 1.0)))}]
  place_ports_along [lrange $ports 0 [expr {$half - 1}]] $edge $from [expr {$centre - 0.5}]
  place_ports_along [lrange $ports $half end] $edge [expr {$centre + 0.5}] $to
}

proc blanks {count} {
  return [lrepeat $count ""]
}

# The slots of the traffic pins over one channel: two groups of control pins
# and two data buses interleaved bit by bit. The channel, its buffer slice and
# the top all use this order over the same span, so that every wire through
# the station runs straight. Missing pins leave their slots free.
proc pin_slots {first_control second_control first_data second_data} {
  set first_control [concat $first_control [blanks [expr {14 - [llength $first_control]}]]]
  set second_control [concat $second_control [blanks [expr {29 - [llength $second_control]}]]]
  set first_data [concat $first_data [blanks [expr {256 - [llength $first_data]}]]]
  set second_data [concat $second_data [blanks [expr {256 - [llength $second_data]}]]]
  return [concat $first_control $second_control [interleave $first_data $second_data]]
}

proc dbu_master_width {name} {
  return [[[ord::get_db] findMaster $name] getWidth]
}

proc dbu_master_height {name} {
  return [[[ord::get_db] findMaster $name] getHeight]
}

# Hold is repaired in func and then in shift. scan_en is held by case
# analysis in func, so the scan inputs' hold paths appear only in the second
# pass, which reads the shift constraints.
proc repair_hold {max_utilization} {
  foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -max_utilization $max_utilization \
      -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
  }
  unset ::env(SIGNOFF_MODE)
  read_constraints
}
