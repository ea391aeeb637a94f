MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

# synthesis
export SYNTH_VT := RVT
export SYNTH_CLOCK_PS := 914
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export SYNTH_ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_area.script
export SYNTH_BLACKBOXES :=
export SYNTH_BLACKBOX_PARAMETERS :=

# floorplan
# outline, frozen with the RTL at 53% starting utilization (run channel-16)
export FLOOR_CORE_HEIGHT := 196.560
export FLOOR_CORE_WIDTH := 107.028
export FLOOR_CORE_MARGIN := 1.08
export FLOOR_MACRO_HALO := 1.5
export FLOOR_NORTH_BAND := 12
export FLOOR_SOUTH_BAND := 8.64
export FLOOR_ROW_GAP := 6
export FLOOR_CONTROL_SHARE := 18
export FLOOR_PIN_VERTICAL := M5
export FLOOR_PIN_HORIZONTAL := M4
export FLOOR_PIN_LENGTH := 0.192
export FLOOR_TAP_DISTANCE := 25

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
# The channel's sinks are padded to a lower mean than the buffer partition's.
# Routed and extracted, the channel's tree ran later than its tree-stage
# estimate and the buffer partition's earlier: on the routed set of top-15,
# channel-23 and rxbuf-18 at SS, the channels' sinks had a mean of 592.2 ps
# after the top's clock pin, the buffer partition's 552.7 ps, and the latest
# channel sink set the block's insertion at 619.6 ps against 595. The target
# comes down by that difference of about 30 ps, which leaves the channel's
# unpadded tree (about 253 ps) below it.
export CTS_TARGET_LATENCY := 270
# A second closing pass starts from the first one's routed database and its
# extraction, and routes only the nets it changes. The first pass of
# channel-27 ended at +4.5 ps of setup with 34 nets over the stage's slew
# limit once routed, and the second pass gained setup (+6.2 ps) but buffered
# only two of those nets.
export AGAIN_REROUTE := changed
# The second pass takes no hold buffer out. On channel-27 it took out 7, whose
# loads moved onto net13071 while the extraction read back still had them on
# the old nets, and the electrical repair then stopped on a segmentation
# fault in that net's driver.
export AGAIN_HOLD_RECOVERY_MARGIN :=
# The closing stage repairs slew on placement estimates, and on channel-27
# both passes left the far loads of long wires on the lower layers over the
# specification's 320 ps once extracted (up to 324.5 ps at SS and 341.1 ps at
# FF after the second pass), so a slew ECO on the second pass's routed
# database buffers every net with a load over 280 ps at either corner.
export SLEW_SOURCE := again/5_4_close
export SLEW_ECO_LIMIT := 280
export SLEW_ECO_BUFFER := BUFx12f_ASAP7_75t_R
# Nets of eight loads or more get a buffer for each half of their loads. In
# channel-30 the net from a BUFx16f to 16 of the tx_framer's select
# registers read 320.2 ps at its far loads and lay on the worst path, where
# one buffer halfway to their centroid cost 61 ps of setup.
export SLEW_ECO_SPLIT := 8
# The slew ECO's database met setup by 0.2 ps at sign-off, from
# u_replay_ctrl.skip_known into a replay macro's address (channel-31), so
# threshold voltage swaps on its extraction take every path to 10 ps.
export SETUP_SOURCE := slew/5_6_slew
export SETUP_ECO_MARGIN := 10
export FINISH_SOURCE := setup/5_8_setup
