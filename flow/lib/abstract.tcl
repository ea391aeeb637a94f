source flow/lib/common.tcl
source flow/lib/view_derate.tcl

# One corner a session, because with both loaded the fast view would get the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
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
read_db $::env(OUT)/$::env(ABSTRACT_SOURCE).odb
set tree [expr {$::env(ABSTRACT_SOURCE) ni {3_place}}]
if {$tree} {
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
}
read_constraints
source $::env(SET_RC_TCL)
if {$::env(ABSTRACT_SOURCE) eq "6_final"} {
  read_extracted_parasitics $::env(OUT)/4_abstract_$corner.spef
} else {
  # clock wires as the tree stage estimated them
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
}

set view $::env(OUT)/$::env(DESIGN)_$corner.lib
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $view
# with the derates that write_timing_model leaves out (view_derate.tcl)
derate_view $view $corner core_clk

# clock tree path
# Views written before the clock tree still give the clock pin a clock tree
# path, the delay of the slowest clock gate into its unbuffered fan-out
# (746 ps in a channel at the slow corner). With ideal clocks the top
# subtracts it from every output arc, so it is set to zero until the views
# come from a database with a tree.
if {$tree} {
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
  }
  exit
}
set file [open $view]
set text [read $file]
close $file
set pattern {(clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
if {[regsub -all $pattern $text {\10.0\20.0} text] != 2} {
  error "abstract: $view does not have exactly two clock tree paths"
}
set file [open $view w]
puts -nonewline $file $text
close $file
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/$::env(DESIGN).lef
}
