source flow/lib/common.tcl
source flow/lib/upper_tree.tcl

# REGION_PARASITICS is placement, global_route or the path of a SPEF file.
set stage $::env(REGION_STAGE)
set parasitics $::env(REGION_PARASITICS)
load_stage $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(GROUTE_LAYERS) -clock $::env(GROUTE_CLOCK_LAYERS)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  default {
    foreach corner [sta::scenes] {
      read_spef -corner $corner $parasitics
    }
  }
}
report_regions "$stage on $parasitics parasitics"

# worst clock pin slew
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set slew [$vertex slew_scenes_string $edge $scene max 0 1]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  puts [format "clock: worst clock pin slew at %s %.1f ps (%s)" $corner $worst $worst_pin]
}
