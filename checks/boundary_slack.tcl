set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set views $::env(BOUNDARY_VIEWS)
set reports $::env(CHECK_REPORTS)

# port groups of each partition, where <c> stands for the channel
set groups {
  llr_channel {pcs_rx_* pcs_tx_* host_tx_* rxq_* pfc_* credit_* cfg_* stat_* init_tag* link_up rst_n}
  llr_rxbuf {rxq<c>_* host_rx<c>_* pfc<c>_* credit<c>_* cfg_* rst_n}
}
# The clock has no budget. scan_en and test_mode are held by case analysis
# in func, so the scan ports carry no function there. Flat timing checks
# them in shift.
set held {core_clk scan_en test_mode scan_in* scan_out*}

proc matches {pattern name} {
  return [string match [string map {<c> {[0-9]}} $pattern] $name]
}

# partition constraints
# Every port delay line of the written constraints must be read, and every
# group must have one, because a group without a budget has nothing to
# report against.
set failures 0
set delays {}
dict for {level patterns} $groups {
  set file $views/$level/${level}_$mode.sdc
  if {![file readable $file]} {
    puts "FAIL $level has no ${level}_$mode.sdc under $views"
    incr failures
    continue
  }
  set stream [open $file]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]((?: -\S+)*?)(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
      $line -> direction value clock options reference ports]} {
      puts "FAIL ${level}_$mode.sdc line $number is not read: $line"
      incr failures
      continue
    }
    set sides {max min}
    if {[string match "* -max*" $options]} {
      set sides max
    } elseif {[string match "* -min*" $options]} {
      set sides min
    }
    foreach port $ports {
      foreach side $sides {
        dict set delays $level $port $direction $side [list $value $clock $reference]
      }
    }
  }
  close $stream
  foreach pattern $patterns {
    set found 0
    if {[dict exists $delays $level]} {
      foreach port [dict keys [dict get $delays $level]] {
        if {[matches $pattern $port]} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      puts "FAIL $level $pattern has no port delay in ${level}_$mode.sdc"
      incr failures
    }
  }
}
if {$failures} {
  exit 1
}

# flat session
source checks/flat_design.tcl

# Ports of each group and direction, with the delays the partition's own
# constraints give them. A port in no group, or without a delay, is a finding.
set rows {}
set budgets {}
dict for {name level} $instances {
  foreach pin [get_pins $name/*] {
    set port [string range [get_full_name $pin] [string length $name/] end]
    set direction [get_property $pin direction]
    set passed 0
    foreach pattern $held {
      if {[string match $pattern $port]} {
        set passed 1
      }
    }
    if {$passed} continue
    set group ""
    foreach pattern [dict get $groups $level] {
      if {[matches $pattern $port]} {
        set group $pattern
        break
      }
    }
    if {$group eq ""} {
      fault "port $port of $level is in no port group"
      continue
    }
    set key [list $level $group $direction]
    dict lappend rows $key $pin
    foreach side {max min} {
      if {![dict exists $delays $level $port $direction $side]} {
        fault "$level $group $direction has no $side $direction delay on $port"
        continue
      }
      lassign [dict get $delays $level $port $direction $side] value clock reference
      dict set budgets $key $side [format %.0f $value] 1
      dict set budgets $key clock $clock 1
      dict set budgets $key reference $reference 1
    }
  }
}

# worst slack through each group, setup and hold
proc worst {pins side} {
  set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set result {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![llength $result] || $slack < [lindex $result 0]} {
      set result [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $result
}

file mkdir $reports
set summary [open $reports/boundary_slack_$corner.summary w]
proc record {line} {
  global summary
  puts $line
  puts $summary $line
}
record "flat $mode $corner, partition constraints from $views"
record [format "%-11s %-13s %-6s %9s %5s %-9s %9s %9s  %s" level group dir max min clock setup hold reference]
set details {}
set ordered {}
dict for {level patterns} $groups {
  foreach group $patterns {
    foreach direction {input output} {
      if {[dict exists $rows [list $level $group $direction]]} {
        lappend ordered [list $level $group $direction]
      }
    }
  }
}
foreach key $ordered {
  set pins [dict get $rows $key]
  lassign $key level group direction
  set setup [worst $pins max]
  set hold [worst $pins min]
  foreach {side result} [list setup $setup hold $hold] {
    if {![llength $result]} {
      fault "no $side path crosses $level $group ($direction) at $corner"
    } else {
      lappend details [format "  %-5s %8.1f ps  %-11s %-13s %s -> %s" $side [lindex $result 0] $level $group \
        [lindex $result 1] [lindex $result 2]]
    }
  }
  set slacks [lmap result [list $setup $hold] {expr {[llength $result] ? [format %.1f [lindex $result 0]] : "-"}}]
  set given [lmap field {max min clock reference} {
    expr {[dict exists $budgets $key $field] ? [join [dict keys [dict get $budgets $key $field]] /] : "-"}
  }]
  record [format "%-11s %-13s %-6s %9s %5s %-9s %9s %9s  %s" $level $group $direction {*}[lrange $given 0 2] \
    {*}$slacks [lindex $given 3]]
}
record "worst paths"
foreach line $details {
  record $line
}
close $summary

if {$faults} {
  puts "boundary_slack $mode $corner: $faults findings, figures $reports/boundary_slack_$corner.summary"
  exit 1
}
puts "boundary_slack $mode $corner: figures $reports/boundary_slack_$corner.summary"
