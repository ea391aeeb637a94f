source flow/lib/common.tcl
# Placement goes on in a session of its own, because repair_design crashed
# on a pin of a cell that the scan stitching had removed (SIGSEGV in
# dbITerm::getInst) when it ran in the session of the global placement.
load_stage 3_1_global
keep_wrapper_cells
set_routing_layers -signal $::env(PLACE_LAYERS) -clock $::env(PLACE_CLOCK_LAYERS)

# port buffers
# Sign-off wants a buffer at every port. buffer_ports passes over the inputs
# held by case analysis (scan_en, test_mode), which get theirs here, and the
# forwarded AXI clock's mux is kept as it is. At the top most ports lead
# straight to a partition pin, behind which the partition has its own port
# buffer, and the top's edges have no rows beside the partitions, where
# 2,108 such buffers found no legal site (DPL-0036). There only the ports
# that meet the top's own cells get a buffer.
if {$::env(PLACE_PORT_BUFFERS) eq "all"} {
  buffer_ports -inputs -outputs
}

proc needs_port_buffer {bterm clock_ports} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {$::env(PLACE_PORT_BUFFERS) eq "all"} {
        return 1
      }
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      if {![string match BUF* [$master getName]]} {
        return 1
      }
    } elseif {[$iterm isOutputSignal]} {
      if {[$inst isDoNotTouch]} {
        return 0
      }
      if {![string match BUF* [$master getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc buffer_port {bterm master} {
  set block [ord::get_db_block]
  # bus brackets are left out of the new names, because the extracted
  # parasitics would name such a net without escapes and lose it
  set name [string map {[ _ ] {}} [$bterm getName]]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
  # The port keeps its net, because the netlist names that net after the port.
  set inner [odb::dbNet_create $block "port_buffer_${name}_net"]
  foreach iterm [$net getITerms] {
    # a cell kept as it is (the clock mux's select inverter) is let go for the move
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $inst setDoNotTouch $kept
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  # beside the cell it serves, because the top's edges have no rows
  set box [$bterm getBBox]
  set location [list [$box xMin] [$box yMin]]
  foreach iterm [$inner getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $buffer && ![[$inst getMaster] isBlock]} {
      set location [$inst getLocation]
      break
    }
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffer [[ord::get_db] findMaster $::env(PLACE_PORT_BUFFER)]
set buffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[needs_port_buffer $bterm $clock_ports]} {
    lappend buffered [$bterm getName]
  }
}
foreach name $buffered {
  buffer_port [[ord::get_db_block] findBTerm $name] $port_buffer
}
puts "place: [llength $buffered] more port buffers ([join $buffered {, }])"

estimate_parasitics -placement
report_stage 3_1_global

# electrical repair and timing repair
# scan_en is held by case analysis, and repair_design leaves a constant net
# alone, so the hold is lifted while it runs. Left as it was, scan_en drove
# 4,395 scan and gate enables of the channel with 153 ns of slew. test_mode
# stays held, because at the top it reaches the clock mux, which is kept as
# it is, and repair_design stops on a buffer it cannot put there (RSZ-3006).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -setup_margin 0 -max_utilization $::env(PLACE_MAX_UTILIZATION) -repair_tns 100
}
set legalize_args {}
if {[info exists ::env(PLACE_LEGALIZE_ARGS)]} {
  set legalize_args $::env(PLACE_LEGALIZE_ARGS)
}
detailed_placement {*}$legalize_args
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_supplies
report_stage 3_place
report_vt_share [report_file 3_place.vt]
save_stage 3_place
