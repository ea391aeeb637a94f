set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set views $::env(HANDOFF)
set platform $::env(PLATFORM_DIR)
set faults 0
proc fault {message} {
  global faults level corner mode
  puts "FAIL $level $corner $mode: $message"
  incr faults
}

# a read and every warning or error it gives, as findings
proc quiet_read {what script} {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $script } message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  foreach line [regexp -all -line -inline {^(?:Warning|Error).*$} $log] {
    fault "$what: $line"
  }
  if {$failed} {
    fault "$what: $message"
  }
}

set files [list $level.v ${level}_$mode.sdc ${level}_$corner.spef ${level}_$corner.lib]
foreach file $files {
  if {![file readable $views/$level/$file]} {
    fault "$file is missing from $views/$level"
  }
}
foreach block $::env(READBACK_BLOCKS) {
  if {![file readable $views/$block/${block}_$corner.lib]} {
    fault "${block}_$corner.lib is missing from $views/$block"
  }
}
if {$faults} {
  exit 1
}

# kit libraries of the corner
suppress_msg 1212
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_2*.lib*]] 0]
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# partition views
foreach block $::env(READBACK_BLOCKS) {
  quiet_read "${block}_$corner.lib" { read_liberty $views/$block/${block}_$corner.lib }
}

# netlist
quiet_read "$level.v" {
  read_verilog $views/$level/$level.v
  link_design $level
}
if {[catch { get_ports * } ports] || ![llength $ports]} {
  fault "$level.v did not link"
  exit 1
}
set instances [llength [get_cells -hierarchical *]]
puts "$level.v: $instances instances linked"

# constraints and parasitics
quiet_read "${level}_$mode.sdc" { read_sdc $views/$level/${level}_$mode.sdc }
quiet_read "${level}_$corner.spef" { read_spef $views/$level/${level}_$corner.spef }

# Drivers without a load (unused macro outputs, open ports) have no net in
# the parasitics and are passed over.
proc loads {pin} {
  set count 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $connected finish
  return $count
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
  -> count listed partial]} {
  fault "the annotation report could not be read"
  exit 1
}
set unannotated 0
foreach line [split $listed "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fault "unannotated driver $name is not found in the netlist"
    incr unannotated
  } elseif {[loads $pin]} {
    set net [get_full_name [$pin net]]
    fault "net $net has no parasitics (driver $name)"
    incr unannotated
  }
}
if {$partial} {
  fault "$partial drivers are partly annotated"
}
puts "${level}_$corner.spef: $unannotated loaded drivers without parasitics, $partial partly annotated"

# own timing view
quiet_read "${level}_$corner.lib" { read_liberty $views/$level/${level}_$corner.lib }
set cell [get_lib_cells -quiet ${level}_$corner/$level]
if {![llength $cell]} {
  fault "${level}_$corner.lib has no cell $level"
} else {
  set view_pins {}
  foreach pin [get_lib_pins ${level}_$corner/$level/*] {
    dict set view_pins [get_name $pin] 1
  }
  foreach port $ports {
    if {![dict exists $view_pins [get_full_name $port]]} {
      fault "port [get_full_name $port] of $level.v has no pin in ${level}_$corner.lib"
    }
  }
  puts "${level}_$corner.lib: cell $level, [dict size $view_pins] pins"
}

# timing runs on the linked views
set paths [find_timing_paths -path_delay min_max -group_path_count 1]
if {![llength $paths]} {
  fault "report_checks finds no constrained path"
}
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

if {$faults} {
  puts "readback_timing $level $corner $mode: $faults findings"
  exit 1
}
puts "readback_timing $level $corner $mode: clean"
