# Settings from the clock tree on, shared by every level. A level's setup
# file includes this after its placement settings and may override any of
# them.

# clock tree
# Clock wires are estimated on M5, where the tree runs, and not at the
# platform's default resistance, which is nearly three times higher.
export CTS_WIRE_LAYER := M5
# The tree's buffers are SLVT, as in the H-tree, because in LVT the buffer
# partition's tree took 541 to 680 ps at the slow corner from its pin.
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_GATE_MASTER := ICGx4_ASAP7_75t_L
# registers a clock gate drives, at most, once it is cloned
export CTS_GATE_SINKS := 32
export CTS_ARGS := -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -distance_between_buffers 25
# Leaf nets are routed on M2 and M3 like signals, at 36 to 46 ohm/um, so a
# leaf's registers may span at most this half-perimeter in um. Wider leaves
# are split after the tree is built.
export CTS_LEAF_SPAN := 30
# longest clock wire without a repeater after the split, in um
export CTS_MAX_WIRE := 80
# Leaves more than the tolerance ahead of the latest get delay buffers, in
# steps a little longer than one buffer's delay so that they converge from
# below. Both are in picoseconds of slow and fast latency added.
export CTS_DELAY_BUFFER := BUFx4_ASAP7_75t_L
export CTS_SKEW_STEP := 30
export CTS_SKEW_TOLERANCE := 20
export CTS_SKEW_ROUNDS := 3
# SRAM leaves are balanced to this much ahead of the registers, in ps of
# slow and fast latency added, about 35 ps at the slow corner, where the
# inputs of the macro have that much setup slack at the tree stage.
export CTS_SRAM_ADVANCE := 60
# upper tree of a partition with a clock plan of its own
export CTS_UPPER_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_BRANCH_BUFFER := BUFx12f_ASAP7_75t_SL
# longest upper-tree wire between two buffers, in um
export CTS_UPPER_SPAN := 65
# A region with fewer clock sinks than this joins its nearest neighbour.
export CTS_REGION_SINKS := 40
# region delay step, in ps of slow and fast latency added, before it is
# measured, a little over one delay cell so that the first pass stays below
export CTS_REGION_STEP := 40
export CTS_ENABLE_BUFFER := BUFx4_ASAP7_75t_R
# Mean sink latency from the clock pin at the slow corner that every
# partition is padded up to, in ps. The buffer partition's tree is the
# slowest, with a mean of 301 ps at the tree stage (trial rxbuf-15), so the
# channel, about 253 ps unpadded, is brought to it and the two means meet.
# At 270 ps the channel's mean lay 36 ps under the buffer partition's on
# global-route parasitics (channel-19).
export CTS_TARGET_LATENCY := 300
export CTS_MAX_UTILIZATION := $(PLACE_MAX_UTILIZATION)
# options of the legalization that follows repair
export CTS_LEGALIZE_ARGS :=
# Hold is repaired with a margin, because routing moved the channel's scan
# inputs by up to 60 ps against the tree stage's estimate. A margin of 40 ps
# put seven hold buffers on some host inputs and failed their setup by
# 102 ps, so the margin stays at 20 ps.
export CTS_HOLD_MARGIN := 20
# The chains are stitched again after the tree in order of falling clock
# arrival. A hop may be captured at most this much later than it is launched,
# in picoseconds of slow and fast latency added. On the channel's tree this
# took the scan inputs that miss hold from 851 to 78 at the fast corner.
export CTS_SCAN_WINDOW := 10
# a bound on hold buffers, as a share of the instances, that leaves room for
# the port inputs and for any chains stitched by location alone
export CTS_HOLD_BUFFER_PERCENT := 40
export CTS_REPAIR_HOLD := 1

# options of the legalizations during repair at global routing
export GROUTE_LEGALIZE_ARGS :=

# detailed routing
export ROUTE_ITERATIONS := 64

# hold repair on the routed database
# Repair reads global-route parasitics, which put the channel's PCS inputs
# up to 19 ps earlier than extraction did. With a margin of 10 ps they still
# missed hold by 9 ps at FF after the ECO (trial on run channel-12).
export ECO_MAX_UTILIZATION := $(PLACE_MAX_UTILIZATION)
export ECO_HOLD_MARGIN := 25
export ECO_HOLD_UNTIMED_CLOCKS :=
# cells released from the don't-use list for the hold ECO (none by default,
# see run channel-18)
export ECO_HOLD_CELLS :=
# Clock leaves whose routed latency lies more than the tolerance from the
# goal, near the latest leaves (this percentile of them), are corrected
# before hold repair. Both are in ps of slow and fast latency added; an
# empty tolerance leaves the tree as routed.
export ECO_CLOCK_TOLERANCE := 20
export ECO_CLOCK_PERCENTILE := 90

# closing ECO on the extracted parasitics of the ECO's routed database
export CLOSE_SOURCE := 5_3_eco
# nets whose wires are routed again: changed, or all
export CLOSE_REROUTE := changed
# Where the router stops on a pin without an access point (DRT-1231), the
# nets of that pin's instance are routed again too, up to this many times,
# before every wire is.
export CLOSE_ACCESS_RETRIES := 3
# Clock leaf drivers step up within a family while any of their registers
# sees more than this slew at the slow corner, in ps.
export CLOSE_CLOCK_SLEW := 72
export CLOSE_CLOCK_SIZES := \
  ICGx4_ASAP7_75t_L,ICGx4_ASAP7_75t_SL,ICGx5_ASAP7_75t_SL,ICGx6p67DC_ASAP7_75t_SL,ICGx8DC_ASAP7_75t_SL \
  BUFx4_ASAP7_75t_SL,BUFx6f_ASAP7_75t_SL,BUFx8_ASAP7_75t_SL,BUFx12f_ASAP7_75t_SL,BUFx16f_ASAP7_75t_SL
# Setup is met by threshold voltage swaps, which keep the wires, to this
# margin. On channel-20's routed database 61 swaps took -28.6 ps to +10.2 ps.
export CLOSE_SETUP_MARGIN := 10
# moves of the setup repair, as its -sequence; empty allows every move
export CLOSE_SETUP_MOVES := vt_swap
# Hold repair here reads extraction, so a small margin serves.
export CLOSE_HOLD_MARGIN := 5
# A hold buffer is taken out where its hold slack exceeds its delay at the
# slow corner by this margin, in ps. With 8, 968 of the channel's 4,894 came
# out with its hold unchanged at both corners (trial on channel-21). Empty
# takes none out.
export CLOSE_HOLD_RECOVERY_MARGIN := 8
# Data slew is repaired to this limit in ps, under the specification's 320.
export CLOSE_SLEW_LIMIT := 270
# longest data net of the closing stage's electrical repair, in um (none)
export CLOSE_MAX_WIRE :=
# Rounds of setup repair after the first, each timed with the extraction
# given back to every net whose pins the repair left as they were. Empty
# leaves changed nets on their placement estimates, with no further round.
export CLOSE_KEEP_EXTRACTION :=
# factor on the platform's signal wire resistance in the closing stage's
# estimates (empty: the platform's)
export CLOSE_ESTIMATE_RESISTANCE :=

# finish
export FINISH_SOURCE := 5_4_close
# Decaps go first, and every threshold voltage gets its own filler, because
# the implant layers must run unbroken along a row.
export FINISH_FILL_CELLS := $(foreach vt,$(PLACE_VT),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 \
  FILLER FILLERxp5,$(cell)_ASAP7_75t_$(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(vt))))))

# timing views
export ABSTRACT_SOURCE := 6_final
