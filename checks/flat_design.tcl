set corner $::env(FLAT_CORNER)
set signoff_root $::env(FLAT_SIGNOFF)
set top llr_top
set partitions {llr_channel llr_rxbuf}
set faults 0
proc fault {message} {
  global faults
  puts "FAIL $message"
  incr faults
}

# A missing netlist or parasitics file stops the check here, because timing
# without the extracted wires is no sign-off figure.
foreach level [concat $top $partitions] {
  foreach file [list $signoff_root/$level/layout/final.v $signoff_root/$level/parasitics/$corner.spef] {
    if {![file readable $file]} {
      fault "$level has no [file tail [file dirname $file]]/[file tail $file] under $signoff_root/$level"
    }
  }
}
if {$faults} {
  exit 1
}

# libraries
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}

# netlists
foreach level [concat $top $partitions] {
  read_verilog $signoff_root/$level/layout/final.v
}
# A module that is not found becomes a black box with only a warning.
sta::redirect_string_begin
link_design $top
set log [sta::redirect_string_end]
puts -nonewline $log
set black_boxes [regexp -all -line {not found\. Creating black box} $log]
if {$black_boxes} {
  fault "$black_boxes instances are left as black boxes when the top is linked"
  exit 1
}

# partition instances
set instances {}
foreach level $partitions {
  set found [get_cells -quiet -filter "ref_name == $level" *]
  if {![llength $found]} {
    fault "the top holds no instance of $level"
  }
  foreach cell $found {
    dict set instances [get_full_name $cell] $level
  }
}
if {$faults} {
  exit 1
}
puts "instances [join [lmap {name level} $instances {string cat $name " " $level}] ", "]"

# parasitics
read_spef $signoff_root/$top/parasitics/$corner.spef
dict for {name level} $instances {
  read_spef -path $name $signoff_root/$level/parasitics/$corner.spef
}

# Drivers without a load (unused macro outputs, the tree's dummy loads, open
# ports) have no net in the parasitics and are passed over.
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
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> count listed partial]} {
  fault "the annotation report could not be read"
  exit 1
}
set unannotated {}
foreach line [split $listed "\n"] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [loads $pin]} {
    lappend unannotated $name
  }
}
puts "parasitics: [llength $unannotated] loaded drivers without parasitics, $partial partly annotated"
foreach name [lrange $unannotated 0 9] {
  puts "  no parasitics: $name"
}
if {[llength $unannotated] || $partial} {
  fault "[llength $unannotated] loaded drivers have no parasitics and $partial are partly annotated"
}

# constraints
# The SDC counts port budgets from the mean arrival of the propagated clock,
# and any warning while it is read means a constraint that matched nothing.
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc constraints/$top.sdc
set log [sta::redirect_string_end]
puts -nonewline $log
set sdc_warnings [regexp -all -line {^(Warning|Error)} $log]
if {$sdc_warnings} {
  fault "$sdc_warnings warnings or errors while constraints/$top.sdc was read"
}
set_propagated_clock [all_clocks]

# The SRAM views are typical only, so their cells keep twice the derate, as
# in the partitions' own constraints.
foreach sram {fakeram_256x128 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}
