MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib

# synthesis
export SYNTH_VT := RVT
export SYNTH_CLOCK_PS := 914
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
export SYNTH_BLACKBOXES :=
export SYNTH_BLACKBOX_PARAMETERS :=

# floorplan
# Each slice stands over its channel partition, so a slice is as wide as a
# channel's die and the slices are as far apart as the channels.
# outline, frozen with the RTL at 50% starting utilization (run rxbuf-12)
export FLOOR_CORE_HEIGHT := 125.280
export FLOOR_SLICE_WIDTH := 109.188
export FLOOR_SLICE_GAP := 11.772
export FLOOR_CORE_MARGIN := 1.08
export FLOOR_MACRO_HALO := 1.5
export FLOOR_CONTROL_SHARE := 18
export FLOOR_TAP_DISTANCE := 25
export FLOOR_PIN_VERTICAL := M5
export FLOOR_PIN_HORIZONTAL := M4
export FLOOR_PIN_LENGTH := 0.192

# power grid
export PDN_STRAP_PITCH := 5.4

# placement
export PLACE_VT := RVT LVT SLVT
# The scan flops may be upsized once they are in; synthesis alone keeps
# away from them.
export PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
export PLACE_PORT_BUFFER := BUFx2_ASAP7_75t_R
export PLACE_PORT_BUFFERS := all
export PLACE_DENSITY := 0.60
export PLACE_SLVT_LIMIT := 28
export PLACE_MAX_UTILIZATION := 70
export PLACE_REPAIR_TIMING := 1
export PLACE_LAYERS := M2-M5
export PLACE_CLOCK_LAYERS := M4-M5

# global routing
export GROUTE_LAYERS := M2-M5
export GROUTE_CLOCK_LAYERS := M4-M5
export GROUTE_MAX_UTILIZATION := $(PLACE_MAX_UTILIZATION)

# clock tree, routing and finish
include flow/lib/stages.mk
# The partition is 436 um wide, so its long branches get fewer repeaters.
export CTS_ARGS := -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 50
# Its leaves are balanced to a looser tolerance, because each leaf padded
# there costs delay buffers on some of its 13,000 registers.
export CTS_SKEW_TOLERANCE := 40
# The H of the upper tree has arms of 121 um, which its buffers drive
# without repeaters.
export CTS_UPPER_SPAN := 125
export CTS_UPPER_BUFFER := BUFx24_ASAP7_75t_SL
# Clock nets get repeaters only beyond the H's arms of 121 um, because at
# 80 um, and at 130 um, they went into one arm of the H and not the other,
# 27 and 15 ps apart. The repair has no way to leave a net alone.
export CTS_MAX_WIRE := 150
# The closing stage starts from the routed database, without the clock and
# hold ECO. In run rxbuf-17 the clock ECO delayed 366 leaves by a cell
# towards the latest, and the hold repair that followed read 8,248 misses
# (-65.9 ps) on global-route parasitics that missed pins on many nets
# (GRT-0304). Hold was met at global routing (+10.4 ps SS, +9.2 ps FF), so
# the closing stage repairs what extraction shows.
export CLOSE_SOURCE := 5_2_route
# Its closing stage routes only the nets it changes. Routing every wire
# again lost 35 ps of setup in rxbuf-20 and 244 ps in rxbuf-21 against the
# stage's estimates. rxbuf-20's second pass routed its changed nets without
# a violation, but on rxbuf-21 the router still stopped on a pin without
# access (DRT-1231) after pin access was found again, and the stage then
# routes every wire again.
export CLOSE_REROUTE := changed
# Since every wire is routed again, setup repair may size and buffer. Routed,
# the partition's worst paths lost 60 ps against global routing (rxbuf-17),
# through weak buffers on select nets of 30 to 45 fF that only sizing
# mends, so it repairs to a wider margin.
export CLOSE_SETUP_MOVES :=
export CLOSE_SETUP_MARGIN := 20
# Nets whose pins the repair leaves as they were are timed on their
# extraction again, and setup repair runs up to four more rounds on it. In
# rxbuf-22 both passes ended 200 ps or more under the figure the stage had
# timed on placement estimates (+20.3 and +20.0 ps against -245.4 and
# -193.4 ps once routed).
export CLOSE_KEEP_EXTRACTION := 4
# New nets, such as those of the wire buffers on nets over 100 um, are
# estimated with twice the platform's wire resistance (see close.tcl).
export CLOSE_ESTIMATE_RESISTANCE := 2
# Three clock pins read 61.2 ps at TT against the clocks check's 60 ps in
# rxbuf-23 (u_slice0.xon_threshold[42] and two more), which the stage's
# 72 ps at SS had left, so leaf drivers step up from 68 ps, as in the top.
export CLOSE_CLOCK_SLEW := 68
# No hold buffer is taken out. Taking 1,142 out in rxbuf-17 left buffers of
# a configuration input's chain driving 22 to 25 fF of wire that the stage
# had timed without it, 160 ps under setup once routed.
export CLOSE_HOLD_RECOVERY_MARGIN :=
# A second closing pass starts from the first one's routed database and
# routes only the nets it changes. After the first pass's full reroute the
# partition stood at -15.1 ps of setup with 92 nets over the stage's slew
# limit (run rxbuf-20), which its placement estimates had not shown.
export AGAIN_REROUTE := changed
# The closing stage buffers every data net longer than 100 um. Its repair
# left a hold buffer's 103 um net to a configuration register as it was,
# although the net's extraction gave 502.5 ps at SS (run rxbuf-20, 48.1 fF
# of wire from the west edge into slice 0). On that database the limit
# buffers 407 nets with 409 cells; at 60 um it took 3,573.
export CLOSE_MAX_WIRE := 100
# A slew ECO on the second pass's routed database splits the clock leaves
# still over 68 ps at SS, whose gates the closing stage could not step up (in
# rxbuf-24 an ICGx8DC with 31 flops reached 77.1 ps at TT against the clocks
# check's 60), and buffers nets with a load over 300 ps (the worst was
# 316.6 ps at SS in rxbuf-24).
export SLEW_SOURCE := again/5_4_close
export SLEW_ECO_LIMIT := 300
export SLEW_ECO_CLOCK_LIMIT := 68
export SLEW_ECO_BUFFER := BUFx12f_ASAP7_75t_R
export FINISH_SOURCE := slew/5_6_slew
