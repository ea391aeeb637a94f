source flow/lib/common.tcl
load_stage $::env(SETUP_SOURCE)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(OUT)/$::env(SETUP_SOURCE).spef
}

# The port budgets count from the mean clock arrival, which the SDC finds
# when it is read. Read before the extraction, it took a register 12.6 ps
# early as the reference and gave -1.9 ps on rxq_data[4] where sign-off
# found +12.5 ps (channel-31), so the SDC is read again, and the extraction
# after it for the output loads that the SDC sets.
proc read_timing {spef} {
  read_constraints
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}
read_timing $::env(OUT)/$::env(SETUP_SOURCE).spef

proc report_misses {label} {
  puts [format "setup: %s setup %.1f ps, tns %.1f ps, hold %.1f ps" $label \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
}
report_misses before

# threshold voltage swaps alone, which keep every cell in its place and size
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_ECO_MARGIN) \
  -max_utilization $::env(ECO_MAX_UTILIZATION)
global_route -end_incremental -allow_congestion
report_misses after

# a swap that changed a cell's size or added one would need new wires
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "setup: $name was added"
  }
  set master [$inst getMaster]
  if {[$master getName] eq [dict get $before $name]} continue
  set old [[ord::get_db] findMaster [dict get $before $name]]
  if {[$old getWidth] != [$master getWidth]} {
    error "setup: $name changed width from [dict get $before $name] to [$master getName]"
  }
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "setup: cells were removed"
}
puts "setup: $swaps cells swapped"

# The incremental global route leaves the swapped cells' nets open where
# their wires meet the pins (64 nets in channel-31), so those nets are
# routed again. Should the router stop on a pin without access (DRT-1231),
# the nets of the instances it names lose their wires as well and it runs
# again, up to CLOSE_ACCESS_RETRIES times.
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "setup: [dict size $nets] nets to route again"
pin_access
set retries 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc [report_file 5_8_setup_drc.rpt] -drc_report_iter_step 10 \
    -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$retries >= $::env(CLOSE_ACCESS_RETRIES)} {
    error "setup: detailed routing stopped ($message) after $retries retries"
  }
  set nets {}
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {![dict size $nets]} {
    error "setup: detailed routing stopped ($message)"
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  incr retries
  puts "setup: detailed routing stopped ($message), [dict size $nets] nets routed again"
}
global_connect

check_placement -verbose
save_stage 5_8_setup

# no routing after extraction in one session (see the closing stage)
read_extracted_parasitics $::env(OUT)/5_8_setup.spef
read_timing $::env(OUT)/5_8_setup.spef
report_misses routed
report_stage 5_8_setup
