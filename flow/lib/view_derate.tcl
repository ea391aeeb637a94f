# On-chip variation in a partition's timing view
#
# write_timing_model leaves set_timing_derate out of the view it writes. On a
# test netlist at FF (an input through a buffer into a register behind four
# clock buffers) the derated analysis needs 46.65 ps of hold at the input,
# and the view held 43.91 ps, the figure without derates. At the top, every
# path into or out of a partition then lacks the derate on the partition's
# own clock and data paths: flat timing on the routed set of top-15 missed
# setup by 13.8 ps at SS into the buffer partition and hold by 9.7 ps at FF
# into its configuration registers, where the top, timed on the views, met
# both.
#
# Each data port is therefore timed twice against the clock port, with its
# input or output delay at zero, once with the level's derates and once
# without them, and the view's arcs of that port move by the difference in
# slack: the setup and hold constraints of an input by the difference in
# setup and in hold slack, and the clock-to-output delays of an output by
# the difference in its late arrival, in the slow and typical views, or in
# its early arrival, in the fast view, since one delay table serves both.
# The clock tree path arcs stay as written.

# slack of every data port at zero delay against the clock, with and
# without the derates, as a dict of port name to
# {setup_derated hold_derated setup_plain hold_plain}
proc view_port_slacks {clock_name} {
  set clock [get_clocks $clock_name]
  set sources [lmap source [get_property $clock sources] {get_name $source}]
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set ports [concat $inputs [all_outputs]]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock [all_outputs]
  set slacks {}
  foreach port $ports {
    dict set slacks [get_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  unset_timing_derate
  foreach port $ports {
    dict lappend slacks [get_name $port] [get_property $port slack_max] [get_property $port slack_min]
  }
  return $slacks
}

# a number is a finite slack if it parses and lies within a second
proc finite_slack {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# each number in a text moved by a delta
proc shift_numbers {text delta} {
  set out ""
  set pattern {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  while {[regexp -indices $pattern $text match]} {
    lassign $match first last
    append out [string range $text 0 [expr {$first - 1}]]
    append out [format %.5f [expr {[string range $text $first $last] + $delta}]]
    set text [string range $text [expr {$last + 1}] end]
  }
  return $out$text
}

# moves the arcs of a written view in place; corner is slow, typical or fast
proc derate_view {view corner clock_name} {
  set slacks [view_port_slacks $clock_name]
  set deltas {}
  dict for {name figures} $slacks {
    lassign $figures setup hold plain_setup plain_hold
    set delta {}
    if {[finite_slack $setup] && [finite_slack $plain_setup]} {
      dict set delta setup [expr {$plain_setup - $setup}]
    }
    if {[finite_slack $hold] && [finite_slack $plain_hold]} {
      dict set delta hold [expr {$plain_hold - $hold}]
    }
    dict set deltas $name $delta
  }

  set file [open $view]
  set lines [split [read $file] "\n"]
  close $file
  set pin ""
  set type ""
  set table ""
  set in_values 0
  set moved {}
  set unmoved {}
  set out {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set type ""
      set table ""
    } elseif {[regexp {timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(\w+)\s*\(\s*[\w]*\s*\)\s*\{} $line -> name]} {
      set table $name
    }
    set start -1
    if {!$in_values} {
      set start [string first "values(" $line]
      if {$start >= 0} {
        set in_values 1
        incr start 7
      }
    } else {
      set start 0
    }
    if {$in_values} {
      set delta ""
      set key ""
      switch -glob -- $type {
        setup_* { if {$table in {rise_constraint fall_constraint}} { set key setup } }
        hold_* { if {$table in {rise_constraint fall_constraint}} { set key hold } }
        rising_edge - falling_edge {
          if {$table in {cell_rise cell_fall}} {
            set key [expr {$corner eq "fast" ? "hold" : "setup"}]
          }
        }
      }
      if {$key ne "" && $pin ne ""} {
        if {![dict exists $deltas $pin]} {
          error "view derate: pin $pin of $view is not a port of the level"
        }
        if {[dict exists $deltas $pin $key]} {
          set delta [dict get $deltas $pin $key]
          # an output's early arrival comes earlier with the derates
          if {$type in {rising_edge falling_edge} && $corner eq "fast"} {
            set delta [expr {-$delta}]
          }
        }
      } elseif {$type ni {"" min_clock_tree_path max_clock_tree_path} && $table ni {rise_transition fall_transition}} {
        dict set unmoved "$pin $type" 1
      }
      set end [string first ");" $line $start]
      if {$end >= 0} {
        set in_values 0
      } else {
        set end [string length $line]
      }
      if {$delta ne ""} {
        set line [string range $line 0 [expr {$start - 1}]][shift_numbers [string range $line $start [expr {$end - 1}]] $delta][string range $line $end end]
        dict set moved "$pin $key" $delta
      }
    }
    lappend out $line
  }
  if {$in_values} {
    error "view derate: $view ends inside a table"
  }
  set file [open $view w]
  puts -nonewline $file [join $out "\n"]
  close $file

  set most {setup 0.0 hold 0.0}
  dict for {entry delta} $moved {
    lassign $entry pin key
    if {abs($delta) > abs([dict get $most $key])} {
      dict set most $key $delta
    }
  }
  puts [format "view derate: %s, %d port arcs moved, largest %.2f ps (setup) and %.2f ps (hold)" \
    $corner [dict size $moved] [dict get $most setup] [dict get $most hold]]
  if {[dict size $unmoved]} {
    puts "view derate: arcs left as written: [join [dict keys $unmoved] {, }]"
  }
  if {![dict size $moved]} {
    error "view derate: no arc of $view was moved"
  }
}
