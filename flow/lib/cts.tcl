source flow/lib/common.tcl
source flow/lib/skew.tcl
source flow/lib/scan.tcl
source flow/lib/restitch.tcl
load_stage 3_place
keep_wrapper_cells
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and each is then driven by a copy of the nearest leaf buffer of the
# ungated tree. Leaf balancing brings these copies to a little ahead of the
# registers, by CTS_SRAM_ADVANCE, where the write paths allow it.
proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend detached [list $pin [$pin getNet]]
    $pin disconnect
  }
  return $detached
}

proc clock_buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  return [string match "BUF*" [[$inst getMaster] getName]]
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "*DFF*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match "SDF*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Leaf buffers of the ungated tree below a net, that is buffers that drive
# registers. Clock gates are not passed, because an SRAM must never be gated
# by the enable of its neighbours.
proc leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
        set output [clock_buffer_output $inst]
        # the tree builder's dummy loads drive nothing
        if {$output eq "NULL"} continue
        lappend pending $output
        if {[drives_registers $output]} {
          lappend leaves $inst
        }
      }
    }
  }
  return $leaves
}

proc attach_sram_clocks {detached} {
  set block [ord::get_db_block]
  set count 0
  foreach entry $detached {
    lassign $entry pin net
    set leaves [leaf_buffers $net]
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # Where every register of a clock region stands behind a clock gate,
    # there is no leaf buffer to copy, and the SRAM gets a buffer of its own
    # on the region's net, so that leaf balancing can still delay it. Hung
    # on that net directly, a buffer partition SRAM came 60 ps ahead of its
    # region.
    set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
    set input_net $net
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set master [$leaf getMaster]
        set input_net [[$leaf findITerm A] getNet]
      }
    }
    set name "clkbuf_sram_[incr count]"
    set buffer [odb::dbInst_create $block $master $name]
    set clock_net [odb::dbNet_create $block "${name}_net"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    # The copy stands outside the macro at its clock pin. Beside its twin,
    # one in the middle of a channel column reached a pin at the end of the
    # macro's 84 um pin edge with 13 fF of wire, at 154 ps of slew.
    set macro_box [[$pin getInst] getBBox]
    if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
      set x [expr {[$macro_box xMin] - [$master getWidth] - [ord::microns_to_dbu 1.0]}]
    } else {
      set x [expr {[$macro_box xMax] + [ord::microns_to_dbu 1.0]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts "cts: [llength $detached] SRAM clock pins on the register tree"
}

# clock tree
# A level with a clock plan of its own builds it in its own script.
if {[file exists flow/$::env(DESIGN)/clock.tcl]} {
  source flow/$::env(DESIGN)/clock.tcl
} else {
  # Clock gates are upsized first, because each drives a tree of its own
  # and an ICGx1 into that tree costs about 100 ps of insertion.
  foreach inst [instances_of ICGx1_ASAP7_75t_R] {
    $inst swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
  }
  clone_clock_gates $::env(CTS_GATE_MASTER) $::env(CTS_GATE_SINKS)
  detailed_placement
  set detached [detach_sram_clocks]
  clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_ARGS) -apply_ndr none
  split_wide_leaves $::env(CTS_LEAF_SPAN)
  # The copies hang on their leaf's parent net, which then reached across
  # the partition with up to 29 loads and lost 128 ps on one stage, so long
  # clock nets get repeaters before the leaves are balanced.
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(CTS_MAX_WIRE)
  attach_sram_clocks $detached
  set_propagated_clock [all_clocks]
  balance_clock_tree $::env(CTS_DELAY_BUFFER) $::env(CTS_SKEW_STEP) $::env(CTS_SKEW_TOLERANCE) \
    $::env(CTS_SKEW_ROUNDS) $::env(CTS_SRAM_ADVANCE)
  if {[info exists ::env(CTS_MEAN_LATENCY)]} {
    pad_clock_root $::env(CTS_DELAY_BUFFER) $::env(CTS_MEAN_LATENCY)
  }
}
scan_restitch $::env(CTS_SCAN_WINDOW)
if {[llength [info procs retune_clock]]} {
  retune_clock
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]
save_stage 4_1_tree
if {[info exists ::env(CTS_TREE_ONLY)]} {
  estimate_parasitics -placement
  report_clock_latency -clock core_clk -digits 1
  exit
}

# The port budgets count from the mean clock arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_1_tree

# timing repair
# The gate clones share their original's scan enable net, so scan_en is let
# go again while that net is repaired. The channel's clones left 109 enable
# pins at 616 ps of slew (run channel-11).
unset_case_analysis [get_ports scan_en]
# test_mode likewise, which at the top crosses the die to the test clock
# mux select and every partition (722 ps of slew there in run top-13)
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
read_constraints
repair_timing -setup -setup_margin 0 -max_utilization $::env(CTS_MAX_UTILIZATION) -repair_tns 100
if {$::env(CTS_REPAIR_HOLD)} {
  repair_hold $::env(CTS_MAX_UTILIZATION)
}

detailed_placement {*}$::env(CTS_LEGALIZE_ARGS)
check_placement -verbose
estimate_parasitics -placement
check_supplies
if {[info exists ::region_names]} {
  report_regions "after repair"
}
report_stage 4_cts
report_clock_skew -digits 1 > [report_file 4_cts.skew]
report_vt_share [report_file 4_cts.vt]
save_stage 4_cts
