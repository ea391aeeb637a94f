set level $::env(READBACK_LEVEL)
set views $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set faults 0
proc fault {message} {
  global faults level
  puts "FAIL $level: $message"
  incr faults
}

# A read and every warning or error it gives, as findings.
# with_output_to_variable returns the message of an error instead of
# raising it, so the read ends in an empty return and any other result is a
# finding too.
proc quiet_read {what script} {
  set script "uplevel #0 [list $script]; return"
  set message [with_output_to_variable log $script]
  puts -nonewline $log
  foreach line [regexp -all -line -inline {^\[(?:WARNING|ERROR) .*$} $log] {
    fault "$what: $line"
  }
  if {$message ne ""} {
    fault "$what: $message"
  }
}

foreach file [list $views/$level/$level.lef $views/$level/$level.v] {
  if {![file readable $file]} {
    fault "[file tail $file] is missing from $views/$level"
  }
}
foreach block $::env(READBACK_BLOCKS) {
  if {![file readable $views/$block/$block.lef]} {
    fault "$block.lef is missing from $views/$block"
  }
}
if {$faults} {
  exit 1
}

# kit
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
foreach vt {R L SL} {
  read_lef [lindex [lsort [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]] 0]
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}

# partition abstracts
foreach block $::env(READBACK_BLOCKS) {
  quiet_read "$block.lef" { read_lef $views/$block/$block.lef }
}

# netlist
# The timing views are read back by the timing session, so their absence
# here is no finding.
suppress_message ORD 2011
quiet_read "$level.v" {
  read_verilog $views/$level/$level.v
  link_design $level
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fault "$level.v did not link"
  exit 1
}
set instances [llength [$block getInsts]]
puts "$level.v: $instances instances, [llength [$block getBTerms]] ports, linked"
if {!$instances} {
  fault "$level.v links with no instances"
}

# own abstract, read after the netlist so that its macro does not stand in
# for the netlist's top module
quiet_read "$level.lef" { read_lef -library $views/$level/$level.lef }
set master ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $level] ne "NULL"} {
    set master [$lib findMaster $level]
  }
}
if {$master eq ""} {
  fault "$level.lef has no macro $level"
  exit 1
}
puts [format "%s.lef: macro %s, %.3f x %.3f um, %d pins" $level $level \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength [$master getMTerms]]]
if {[$master getType] ne "BLOCK"} {
  fault "$level.lef gives $level the class [$master getType], not BLOCK"
}
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  dict set ports $name 1
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fault "port $name of $level.v has no pin in $level.lef"
  } elseif {[$bterm getSigType] ni {POWER GROUND} && ![llength [$mterm getMPins]]} {
    fault "pin $name of $level.lef has no shape"
  } elseif {[$bterm getIoType] ne [$mterm getIoType]} {
    fault "pin $name is [$bterm getIoType] in $level.v and [$mterm getIoType] in $level.lef"
  }
}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND} && ![dict exists $ports [$mterm getName]]} {
    fault "pin [$mterm getName] of $level.lef is no port of $level.v"
  }
}

if {$faults} {
  puts "readback_layout $level: $faults findings"
  exit 1
}
puts "readback_layout $level: clean"
