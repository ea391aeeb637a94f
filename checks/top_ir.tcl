# Static IR drop of the top with each partition's current entering where the
# top's grid joins the partition's supply pins.
#
# The sign-off's ir check gives each partition a single node, joined to each
# of its supply pin shapes at that shape's centre, so a partition's whole
# current enters each M5 pin stripe of the partition midway between two of
# the top's M6 straps, 10.8 um apart, through about 21 ohm of stripe either
# side. In run top-17 that point carried 45 of the 62 mV it reported at
# channel 0. This check stands in for it (signoff/pending, llr_top:ir): each
# partition is given, in the session's copy of the database, a stand-in
# instance whose supply pins are small squares at every via between the top's
# M6 straps and the partition's M5 pins, and the partition's power goes on the
# stand-in. Its node then ties those points together, as the partition's own
# grid does, and the partition's own drop, from its own sign-off, is added to
# the drop the top shows there.
#
# Inputs (environment):
#   IR_DATABASE         the top's routed database
#   IR_POWER            instance power, one line a cell: name, cell, ..., total W
#                       (the sign-off's power/instances.tsv)
#   IR_PARTITIONS       instance, power in W, own drop in mV, for each partition
#   IR_SOURCES          the feed points (signoff/llr_top.bumps.toml)
#   IR_SUPPLY_V         supply voltage
#   IR_LIMIT_PCT        limit on the drop, in percent of the supply
#   IR_REPORT           report file; the database with the stand-ins is written
#                       beside it
#   IR_STEP             prepare (the stand-ins) or solve, each a session of its
#                       own, since a master made in a session has no timing
#                       cell there and the solver then stops
# Prints PASS or FAIL lines and exits 1 on a failure or on anything unread.

foreach name {IR_DATABASE IR_POWER IR_PARTITIONS IR_SOURCES IR_SUPPLY_V IR_LIMIT_PCT IR_REPORT IR_STEP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL top ir: $name is not set"
    exit 1
  }
}
set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

set stand_in_database [file rootname $::env(IR_REPORT)].odb
read_db [expr {$::env(IR_STEP) eq "prepare" ? $::env(IR_DATABASE) : $stand_in_database}]
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance in ohm a square (the kit has none in its technology LEF,
# and the values are those the sign-off's ir check applies)
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3}
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    fault "top ir: no layer $layer"
    continue
  }
  $found setResistance $value
}

# feed points: each a square of the M9 strap's width around the point
set sources {VDD {} VSS {}}
set net ""
set stream [open $::env(IR_SOURCES)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^sources\.(\w+) = \[} $line -> name]} {
    set net $name
  } elseif {[regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],?$} $line -> layer x y]} {
    if {$net eq ""} {
      fault "top ir: feed point outside a sources list: $line"
      continue
    }
    dict lappend sources $net [list $layer $x $y]
  } elseif {[regexp {^\]} $line]} {
    set net ""
  } elseif {[string trim $line] ne "" && ![regexp {^(#|\[power\])} [string trim $line]]} {
    fault "top ir: unread line in $::env(IR_SOURCES): $line"
  }
}
close $stream
foreach net {VDD VSS} {
  if {![llength [dict get $sources $net]]} {
    fault "top ir: no feed point for $net"
  }
}

# instance power
set power {}
set stream [open $::env(IR_POWER)]
gets $stream header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  fault "top ir: $::env(IR_POWER) has no instance and total_w columns"
}
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields end]
  if {![string is double -strict $watts]} {
    fault "top ir: unread power line: $line"
    continue
  }
  dict set power [lindex $fields 0] $watts
}
close $stream

set partitions {}
foreach {name watts own_mv} $::env(IR_PARTITIONS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    fault "top ir: no partition $name"
    continue
  }
  if {![string is double -strict $watts] || $watts <= 0 || ![string is double -strict $own_mv]} {
    fault "top ir: no power or own drop for $name"
    continue
  }
  dict set partitions $name [list $watts $own_mv]
}

if {$::env(IR_STEP) eq "prepare"} {
  # stand-in instances
  # Each partition's stand-in covers the die, with a square pin on M5 at every
  # via from M6 to M5 of the net inside the partition's outline.
  set lib [odb::dbLib_create $db top_ir_stand_in $tech]
  set die [$block getDieArea]
  set stand_ins {}
  dict for {name figures} $partitions {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set master [odb::dbMaster_create $lib "${name}_stand_in"]
    $master setType BLOCK
    $master setWidth [$die xMax]
    $master setHeight [$die yMax]
    set points {}
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      set mterm [odb::dbMTerm_create $master $net_name INOUT [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]]
      set mpin [odb::dbMPin_create $mterm]
      set count 0
      foreach swire [$net getSWires] {
        foreach via [$swire getWires] {
          if {![$via isVia]} continue
          set block_via [$via getBlockVia]
          if {$block_via eq "NULL" || [[$block_via getBottomLayer] getName] ne "M5"} continue
          set x [expr {([$via xMin] + [$via xMax]) / 2}]
          set y [expr {([$via yMin] + [$via yMax]) / 2}]
          if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
          odb::dbBox_create $mpin [$tech findLayer M5] [expr {$x - 60}] [expr {$y - 60}] [expr {$x + 60}] [expr {$y + 60}]
          incr count
        }
      }
      if {!$count} {
        fault "top ir: no via from M6 to $name's $net_name pins"
      }
      dict set points $net_name $count
    }
    $master setFrozen
    set stand_in [odb::dbInst_create $block $master "${name}_stand_in"]
    $stand_in setLocation 0 0
    $stand_in setPlacementStatus FIRM
    foreach net_name {VDD VSS} {
      [$stand_in findITerm $net_name] connect [$block findNet $net_name]
    }
    dict set stand_ins $name [list $stand_in $points]
  }
  write_db $stand_in_database
  if {$faults} {
    puts "FAIL top ir: $faults faults"
    exit 1
  }
  exit 0
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_SUPPLY_V) }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# the stand-ins and their joins
set stand_ins {}
dict for {name figures} $partitions {
  set stand_in [$block findInst "${name}_stand_in"]
  if {$stand_in eq "NULL"} {
    fault "top ir: no stand-in for $name"
    continue
  }
  set points {}
  foreach net_name {VDD VSS} {
    set count 0
    foreach mpin [[[$stand_in getMaster] findMTerm $net_name] getMPins] {
      incr count [llength [$mpin getGeometry]]
    }
    dict set points $net_name $count
  }
  dict set stand_ins $name [list $stand_in $points]
}

set unpowered 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $stand_ins [string map {_stand_in {}} $name]] && [string match *_stand_in $name]} continue
  if {[dict exists $partitions $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] 0.0
  } elseif {[dict exists $power $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $power $name]
  } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr unpowered
  }
}
if {$unpowered} {
  fault "top ir: $unpowered instances without power"
}
dict for {name entry} $stand_ins {
  psm::set_inst_power [lindex $entry 0] [sta::cmd_scene] [lindex [dict get $partitions $name] 0]
}

set report [open $::env(IR_REPORT) w]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # The net is fed at its feed points alone: its block pins become wires.
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach pin_box [$pin getBoxes] {
        odb::dbSBox_create $wire [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net top_ir_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach source [dict get $sources $net_name] {
    lassign $source layer x y
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 800}] [expr {$y - 800}] [expr {$x + 800}] [expr {$y + 800}]
  }
  $pin setPlacementStatus FIRM
  set voltages [file rootname $::env(IR_REPORT)].$net_name.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages
  if {![file exists $voltages]} {
    fault "top ir: $net_name: no voltage file"
    continue
  }

  # worst drop of the top's own cells, and at each stand-in
  set supply [expr {$net_name eq "VDD" ? $::env(IR_SUPPLY_V) : 0.0}]
  set worst 0.0
  set worst_at ""
  set at {}
  set stream [open $voltages]
  gets $stream header
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fault "top ir: $net_name: unread voltage line: $line"
      continue
    }
    set name [lindex $fields 0]
    set drop [expr {abs([lindex $fields 5] - $supply) * 1000.0}]
    if {[regexp {^(.*)_stand_in$} $name -> partition] && [dict exists $stand_ins $partition]} {
      if {![dict exists $at $partition] || $drop > [dict get $at $partition]} {
        dict set at $partition $drop
      }
    } elseif {[dict exists $partitions $name]} {
      continue
    } elseif {$drop > $worst} {
      set worst $drop
      set worst_at $name
    }
  }
  close $stream
  set limit_mv [expr {$::env(IR_LIMIT_PCT) / 100.0 * $::env(IR_SUPPLY_V) * 1000.0}]
  set line [format "%s top cells: worst %.2f mV (%.2f%%) at %s" $net_name $worst \
    [expr {$worst / 10.0 / $::env(IR_SUPPLY_V)}] $worst_at]
  puts $report $line
  puts $line
  if {$worst > $limit_mv} {
    fault "top ir: $line, over [format %.1f $limit_mv] mV"
  }
  dict for {partition entry} $stand_ins {
    if {![dict exists $at $partition]} {
      fault "top ir: $net_name: no voltage at $partition's stand-in"
      continue
    }
    set top_mv [dict get $at $partition]
    set own_mv [lindex [dict get $partitions $partition] 1]
    set total [expr {$top_mv + $own_mv}]
    set line [format "%s %s: %.2f mV at its %d joins + %.2f mV of its own = %.2f mV (%.2f%%)" $net_name $partition \
      $top_mv [dict get [lindex $entry 1] $net_name] $own_mv $total [expr {$total / 10.0 / $::env(IR_SUPPLY_V)}]]
    puts $report $line
    puts $line
    if {$total > $limit_mv} {
      fault "top ir: $line, over [format %.1f $limit_mv] mV"
    }
  }
}
close $report
if {$faults} {
  puts "FAIL top ir: $faults faults"
  exit 1
}
puts "PASS top ir: every rail within $::env(IR_LIMIT_PCT)% of $::env(IR_SUPPLY_V) V"
exit 0
