set mode $::env(SIGNOFF_MODE)
set reports $::env(CHECK_REPORTS)
source checks/flat_design.tcl

file mkdir $reports
set name flat_${mode}_$corner
set report [open $reports/$name.rpt w]
proc captured {script} {
  sta::redirect_string_begin
  uplevel 1 $script
  return [sta::redirect_string_end]
}

# constraint coverage
# Unclocked registers and broken generated clocks hide paths, so they fail.
# Unconstrained endpoints are listed in the report only.
set coverage [captured { check_setup -verbose -no_clock -generated_clocks -loops }]
set coverage_lines [llength [lsearch -all -regexp [split $coverage "\n"] {\S}]]
puts $report $coverage
puts $report [captured { check_setup -verbose -unconstrained_endpoints }]

# Setup is judged at SS and hold at every corner. Setup at FF is reported.
set judged [dict get {SS {max min} FF {min}} $corner]
proc region {pin} {
  global instances
  set first [lindex [split [get_full_name $pin] /] 0]
  return [expr {[dict exists $instances $first] ? $first : "top"}]
}
set lines {}
set findings {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  # Path ends are taken last, since the slack queries free them.
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  set paths [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    if {$side in $judged} {
      lappend findings "no $check paths were found"
    }
    continue
  }
  lappend lines [format "flat %s %s %-5s wns %8.1f ps  tns %10.1f ps  violating endpoints %d" \
    $mode $corner $check $wns $tns $violations]
  if {$side in $judged && $wns < 0} {
    lappend findings "$check at $corner in $mode: worst slack [format %.1f $wns] ps, $violations endpoints"
  }

  # worst paths, and the worst slack of each pair of levels among them
  set crossings {}
  set index 0
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    if {$index < 5} {
      lappend lines [format "  %8.1f ps  %s -> %s" $slack [get_full_name $start] [get_full_name $end]]
    }
    incr index
    set key "[region $start] -> [region $end]"
    if {![dict exists $crossings $key] || $slack < [dict get $crossings $key]} {
      dict set crossings $key $slack
    }
  }
  puts $report "$check worst slack by levels, over the [llength $paths] worst endpoints"
  foreach {key slack} [lsort -stride 2 -index 1 -real $crossings] {
    puts $report [format "  %8.1f ps  %s" $slack $key]
  }
  puts $report [captured { report_checks -path_delay $side -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 }]
}
close $report

set summary [open $reports/$name.summary w]
foreach line $lines {
  puts $line
  puts $summary $line
}
close $summary
foreach finding $findings {
  fault $finding
}
if {$coverage_lines} {
  fault "check_setup finds unclocked registers, generated clock faults or loops ($coverage_lines lines in $name.rpt)"
}
if {$faults} {
  puts "flat_timing $mode $corner: $faults findings, report $reports/$name.rpt"
  exit 1
}
puts "flat_timing $mode $corner: clean, report $reports/$name.rpt"
