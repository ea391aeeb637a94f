# Mean of the early and late arrival of a rising edge at a pin, in ps, at one
# corner: of the clock itself, or of data launched by it. Empty where it does
# not reach the pin.
proc clock_arrival {pin corner clock {kind clock}} {
  sta::find_timing
  set marker [dict get {clock {\(clock prop\)} data clk_src} $kind]
  set times {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ (\\S+) \\S+ (\\S+) \\^ $marker" [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      lappend times [expr {1e12 * [$path arrival]}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Arrival of the divided clock at a pin at the slow corner, in ps. With both
# corners loaded, OpenSTA gives a generated clock the early source latency of
# the fast corner, so the source latency is rebuilt from the divider's output
# at the input of the gate that carries the clock. The gate's arc delay is
# taken as its largest, which is the slow corner's.
proc divided_arrival {pin gate} {
  set input [get_pins -of_objects $gate -filter "direction == input"]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  set network [expr {[clock_arrival $pin slow axi_clk] - [clock_arrival $output slow axi_clk]}]
  set delay [get_property [get_timing_edges -from $input -to $output] delay_max_rise]
  return [expr {[clock_arrival $input slow core_clk data] + $delay + $network}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tap to sink latency of a partition in ps, the mean of the minimum and
# maximum clock tree path of its clock pin in the view of one corner. Views
# written before the partition has a clock tree carry zero there, and the
# result is then empty.
proc partition_latency {master corner} {
  set views [dict get [list slow $::env(BLOCK_SLOW_LIBS) fast $::env(BLOCK_FAST_LIBS)] $corner]
  set view [lsearch -inline -glob $views */${master}_$corner.lib]
  if {$view eq ""} {
    error "partition_latency: no $corner view of $master"
  }
  set file [open $view]
  set text [read $file]
  close $file
  set scale 1.0
  if {[regexp {time_unit\s*:\s*"1ns"} $text]} {
    set scale 1000.0
  }
  set paths [regexp -all -inline {timing_type\s*:\s*(?:min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"} $text]
  if {[llength $paths] != 4} {
    error "partition_latency: $view does not have one minimum and one maximum clock tree path"
  }
  set latency [expr {$scale * ([lindex $paths 1] + [lindex $paths 3]) / 2}]
  if {$latency > 0} {
    return $latency
  }
  return ""
}

# Mean sink arrival of the partition behind a tap, in ps, and its source. A
# view without a clock tree also gives its clock pin the load of the whole
# unbuffered clock net, so the tap arrival means nothing then. The sinks are
# instead placed CTS_PARTITION_LATENCY after the tap buffer's input, at the
# slow corner only.
proc partition_arrival {tap corner} {
  set inst [$tap getInst]
  set latency [partition_latency [[$inst getMaster] getName] $corner]
  if {$latency ne ""} {
    set pin [get_pins [$inst getName]/[[$tap getMTerm] getName]]
    return [list [expr {[clock_arrival $pin $corner core_clk] + $latency}] view]
  }
  if {$corner ne "slow"} {
    return [list "" none]
  }
  set buffer [[[$tap getNet] getFirstOutput] getInst]
  set pin [get_pins [$buffer getName]/A]
  return [list [expr {[clock_arrival $pin $corner core_clk] + $::env(CTS_PARTITION_LATENCY)}] setting]
}
