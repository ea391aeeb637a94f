source flow/lib/common.tcl
source flow/lib/view_derate.tcl

# A corner session writes the Liberty view of that corner, and the slow one
# also the abstract and the netlist. A mode session writes the constraints of
# its mode at the slow corner.
set design $::env(DESIGN)
set views $::env(HANDOFF)/$design
file mkdir $views
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}

# views of one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib [dict get [list slow $::env(SLOW_LIBS) typical $::env(TYPICAL_LIBS) fast $::env(FAST_LIBS)] $corner] {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
# The top is timed on the partitions' own hand-off views, written from their
# final databases, and not on the views it was built with.
foreach block $::env(HANDOFF_BLOCKS) {
  read_liberty $::env(HANDOFF)/$block/${block}_$corner.lib
}

# final database and its parasitics
read_db $::env(OUT)/6_final.odb
read_spef $::env(OUT)/6_final.spef
set ::clock_tree_built 1

# constraints
if {[info exists ::env(VIEW_CORNER)]} {
  # The top sets its driving cell in every session, and write_timing_model
  # would add that cell's delay to every arc of the view. The command is
  # therefore passed over while a corner session reads the constraints.
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
  read_constraints
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
} else {
  read_constraints
}
set_propagated_clock [all_clocks]

# constraints of the mode
if {![info exists ::env(VIEW_CORNER)]} {
  write_sdc -digits 3 $views/${design}_$::env(SIGNOFF_MODE).sdc
  exit
}

# timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
# A partition's view gets the derates that write_timing_model leaves out
# (view_derate.tcl). The top's view is left as written: its AXI ports are
# timed on the AXI clocks, and the view's arcs of them lack the derates.
if {$design ne "llr_top"} {
  derate_view $views/${design}_$corner.lib $corner core_clk
}
file copy -force $::env(OUT)/6_final.spef $views/${design}_$corner.spef
if {$corner ne "slow"} {
  exit
}

# abstract and netlist
# Fillers, decaps and tap cells have no timing view, and a netlist that
# names them does not link in static timing, so they are left out.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
