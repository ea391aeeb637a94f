# The partitions enter the top as the views written from their placed databases.
BLOCKS := llr_channel llr_rxbuf
MACRO_LEFS := $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)/$(block).lef)
MACRO_LIBS :=
BLOCK_SLOW_LIBS := $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)/$(block)_slow.lib)
BLOCK_FAST_LIBS := $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)/$(block)_fast.lib)

# synthesis
export SYNTH_VT := RVT
export SYNTH_CLOCK_PS := 914
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
export SYNTH_BLACKBOXES := $(BLOCKS)
export SYNTH_BLACKBOX_PARAMETERS := REPLAY_DEPTH
# The partitions' SRAM views let the front end read their wrappers, which it
# parses although it does not elaborate them.
SYNTH_BLOCK_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

# floorplan
export FLOOR_BLOCK_VIEWS := $(MACRO_LEFS) $(BLOCK_SLOW_LIBS) $(BLOCK_FAST_LIBS)
export FLOOR_WEST_STRIP := 25
export FLOOR_PARTITION_GAP := 11.772
export FLOOR_STATION_CHANNEL := 12
# The partitions stand one halo inside the core on the east. On the north
# and south a strip of rows lies between them and the core edge for the
# port buffers, which had no legal site there in run top-7 and left 2,158
# ports unbuffered. The north strip must hold an M8 strap of the grid.
export FLOOR_EDGE_MARGIN := 2.16
export FLOOR_CORE_MARGIN := 1.08
export FLOOR_BLOCK_HALO := 1.08
export FLOOR_PORT_STRIP := 3.24
export FLOOR_M8_STRAPS = $(PDN_STRAP_PITCH) $(PDN_M8_OFFSET) $(PDN_M8_WIDTH)
export FLOOR_CONTROL_SHARE := 18
export FLOOR_TAP_DISTANCE := 25
export FLOOR_PIN_VERTICAL := M7
export FLOOR_PIN_HORIZONTAL := M6
export FLOOR_PIN_LENGTH := 0.256

# power grid
export PDN_STRAP_PITCH := 10.8
export PDN_M8_OFFSET := 1.0
export PDN_M8_WIDTH := 1.6

# placement
export PLACE_VT := RVT LVT SLVT
# The scan flops may be upsized once they are in; synthesis alone keeps
# away from them.
export PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*
export PLACE_PORT_BUFFER := BUFx2_ASAP7_75t_R
export PLACE_PORT_BUFFERS := all
# The station channel is under 12 um high, and with scan flops the stations
# filled it so that one flop found no legal site at a target density of 0.60.
export PLACE_DENSITY := 0.50
export PLACE_SLVT_LIMIT := 28
# The partitions fill about 85% of the top's core, so the limit on repair
# is counted over what is left beside them.
export PLACE_MAX_UTILIZATION := 95
export PLACE_REPAIR_TIMING := 1
# The stations fill the station channel, and with the port buffers beside
# them two station registers found no site within 27 um (run top-8, on the
# routed channel's views), so legalization may move a cell further.
export PLACE_LEGALIZE_ARGS := -max_displacement {500 320}
# The forwarded AXI clock is a clock on its port and has no data check. The
# partitions tie their scan outputs low until the chains are stitched, so
# their views have no arc to scan_out.
export PLACE_UNTIMED_PORTS := axi_clk_out scan_out*
export PLACE_LAYERS := M2-M7
export PLACE_CLOCK_LAYERS := M6-M7

# global routing
export GROUTE_LAYERS := M2-M7
export GROUTE_CLOCK_LAYERS := M6-M7
export GROUTE_MAX_UTILIZATION := $(PLACE_MAX_UTILIZATION)

# clock tree, routing and finish
include flow/lib/stages.mk
# The H-tree, its padded branches and the AXI domain's tree are built by the
# level's own clock script. Clock wires are estimated on M6, where the tree
# runs. The padded branches' roots and leaf trees use SLVT buffers, as the
# partitions' trees do, so that the top's registers and the partitions'
# sinks keep together at both corners.
export CTS_WIRE_LAYER := M6
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# Latency from a tap buffer's input to the sinks of its partition at the slow
# corner, in ps, which the padded branches follow while the partitions' views
# carry no clock tree path: about 235 inside the partition and 25 in the tap
# buffer.
export CTS_PARTITION_LATENCY := 260
# Hold buffers on ports that lead straight to a partition's pin find rows
# only in the port strips and the station channel. They may move anywhere in
# the core: with up to 150 um across and 30 um up, 3 of them found no legal
# site (run top-7, before the port strips).
export CTS_LEGALIZE_ARGS := -max_displacement {500 320}
# A repair buffer on such a net found no site within 27 um at global
# routing (run top-9).
export GROUTE_LEGALIZE_ARGS := -max_displacement {500 320}
# The tree stage, the ECO and the closing stage leave the AXI domain's hold
# to a session of the fast corner alone before the ECO (see clock.tcl and
# flow/lib/untimed_hold.tcl).
export ECO_HOLD_UNTIMED_CLOCKS := axi_clk axi_clk_out
# The top's own registers hang on branches tuned to the partitions' mean,
# so its routed clock is left as it is.
export ECO_CLOCK_TOLERANCE :=
# The top's hold is repaired by the ECO on the routed database alone. The
# tree stage's repair reads the constraints again for each mode, which drops
# the AXI domain's hold exceptions that the clock script sets, and in runs
# top-10 and top-11 it ran into its bound of 12,077 buffers (RSZ-0060).
export CTS_REPAIR_HOLD := 0
BLOCK_GDS := $(foreach block,$(BLOCKS),$(BUILD_ROOT)/$(block)/6_final.gds)
# The top's hold is repaired from its ECO on, and most of it is on input
# ports, where an input delay against a reference pin gets no clock
# reconvergence credit: about 30 ps at FF an input, which BUFx2 cells give
# in chains of two or three (13 ps for 0.073 um2 each). HB4xp67 gives about
# 34 ps for 0.102 um2, and the kit's HB cells routed without a violation in
# the channel's ECO (channel-18), where one cell an endpoint sufficed and they
# did not pay. Hold cells were 16.77% of the top's cell area in top-15.
export ECO_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Hold in shift is repaired against the functional period (see the SDC).
# The closing stage's hold passes read the same constraints.
export ECO_SHIFT_PERIOD := 914
export CLOSE_SHIFT_PERIOD := $(ECO_SHIFT_PERIOD)
# Its swaps to 10 ps of setup ended at -11.6 ps at sign-off in top-16, once
# routed, so the closing stage swaps to a wider margin.
export CLOSE_SETUP_MARGIN := 25
# Two station registers' clock pins read 60.1 ps at TT against 60 in top-16,
# which the stage's 72 ps at SS had left, so leaf drivers step up from 68.
export CLOSE_CLOCK_SLEW := 68
# A 137 um net from a north port register into channel 3 ended at 346.8 ps
# of slew in top-16, where the repair had left it, so every longer net is
# buffered. With a limit of 130 um, 13 nets from BUFx3 drivers by the north
# ports were cut exactly 130 um down the east side, and their wire buffers'
# inputs read up to 374.4 ps at SS once routed (top-17), which the stage's
# placement estimates had put under its 270 ps. A segment's wire delay goes
# with the square of its length, so at 90 um it is about half that at 130.
export CLOSE_MAX_WIRE := 90
# A second closing pass starts from the first one's routed database and its
# extraction, and routes only the nets it changes, as in the channel. The
# first pass of top-21 ended at -9.9 ps of setup at SS once routed
# (u_retry_stats.event_q[36] into a count register, 83 ps of clock skew
# against it) and -1.9 ps of hold at FF, where its estimates had read
# +24.4 ps. The second pass takes no hold buffer out, as in the channel.
# It routes every wire again. Routing only its changed nets left 1,850
# violations through every iteration and a second round in top-22, in the
# corridors that its 1,120 wire buffers went into: the west strip beside
# the buffer partition's edge and the station channel above channel 0.
export AGAIN_REROUTE := all
export AGAIN_HOLD_RECOVERY_MARGIN :=
# A slew ECO on the second closing pass's routed database. In top-19, at 90 um, 17
# inputs of the stage's wire buffers still read up to 365.5 ps at SS once
# routed, and one AXI clock leaf, a BUFx16f that the stage could not step up,
# drove s_axi_rdata[2]'s register at 241.9 ps at TT against the clocks check's
# 60. The ECO buffers every net with a load over 280 ps at either corner and
# splits each clock leaf still over 68 ps at SS.
export SLEW_SOURCE := again/5_4_close
export SLEW_ECO_LIMIT := 280
export SLEW_ECO_CLOCK_LIMIT := 68
export SLEW_ECO_BUFFER := BUFx12f_ASAP7_75t_R
# A hold ECO on the slew ECO's routed database, at the fast corner alone,
# on paths to and from the AXI domain's clocks. The closing stage's
# two-corner sessions read -0.5 ps of hold in top-20, where sign-off found
# -10.0 ps at FF in func on 21 paths from the AXI registers into the
# partitions' pins. Repaired here as well, the core clock's shift-mode
# paths took buffers on host_rx<c>_ready that cost 79.5 ps of func setup.
export HOLD_SOURCE := slew/5_6_slew
export HOLD_ECO_MARGIN := 10
export HOLD_ECO_CORE_CELL := BUFx2_ASAP7_75t_R
export HOLD_ECO_CORE_LIMIT := 8
export FINISH_SOURCE := hold/5_7_hold
