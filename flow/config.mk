# Farmington-OGM flow settings

# Kit
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SITE          := asap7sc7p5t

# Threshold flavours, primary first
# The primary flavour gives the flops, ties, taps and port buffers.
VT_ORDER      := LVT RVT SLVT
VT_TAGS       := L R SL
PRIMARY_TAG   := L
CELL_LEFS     := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Liberty by corner
lib_set        = $(foreach vt,$(VT_ORDER),\
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS     := $(strip $(call lib_set,SS))
DFF_LIB       := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# SRAM macros
# Only a typical view exists for these, so the same file serves every corner.
MACROS        := fakeram7_256x32 fakeram7_256x34 fakeram_256x64 fakeram_256x128 fakeram7_64x256
MACRO_LEFS    := $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS    := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)

# Synthesis
# DFFHQx4 and the negative-edge flops have no scan twin, so they stay out.
CLOCK_PERIOD_PS := 1250
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
ABC_DRIVER    := BUFx2_ASAP7_75t_L
ABC_LOAD_FF   := 3.9
KOGGE_STONE   := $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Floorplan
CORE_UTIL     := 0.47
ASPECT        := 1.5
DIE_MARGIN    := 2.16
TAP_CELL      := TAPCELL_ASAP7_75t_L
TAP_DISTANCE  := 25
MACRO_HALO    := 2.16
PIN_LAYERS_H  := M4 M6
PIN_LAYERS_V  := M5 M7

# Placement
# At 0.50 global routing of the tree needed 5 extra iterations against 9 at
# 0.62, with 0.5% less wire, and placement keeps WNS at -21.5 ps (run r5).
PLACE_DENSITY := 0.50
MIN_LAYER     := M2
MAX_LAYER     := M7

# Scan
SCAN_CHAINS   := 16

# Fast corner for hold repair
FAST_LIBS     := $(strip $(call lib_set,FF))
# Typical corner, at which the clock slew limit is judged (metal ECO stage)
TYP_LIBS      := $(strip $(call lib_set,TT))

# Clock tree
# Leaf clusters of 20 sinks within 30 um on M3 keep a BUFx12 leaf under the
# clock slew limit at the slow corner (plan, Clock tree and routing).
CLOCK_SLEW_LIMIT_PS := 60
CTS_BUFFERS   := BUFx12_ASAP7_75t_L
CTS_ROOT_BUF  := BUFx16f_ASAP7_75t_L
CTS_WIRE_LAYER := M3
CTS_CLUSTER_SIZE := 20
CTS_CLUSTER_DIAMETER := 30
# A clock net over the slew limit after the tree is halved once, unless its
# loads already span less than this half-perimeter (um). Halving again cut no
# more slew and added 93 ps of skew (run r9).
CLOCK_SPLIT_SPAN := 40
# Half-perimeter within which one clock gate drives its registers; a gate
# whose registers spread wider is copied (tree stage). The copies (80 um,
# runs r13 to r23) took the clock slew at global route from 114.9 to 96.5 ps
# (r20 against r16) but doubled the detailed route (r14: 6 h 15 min; r9's
# tree without them: about 2 h 50 min to 3 violations), which leaves no
# room in a working session for the ECO stages and sign-off. At 1000 um no
# gate is copied; the clock nets still over the limit after routing get
# repeaters in the metal ECO stage instead (plan, Metal ECO).
CLOCK_GATE_SPAN := 1000
# Each gate of a split group stands on its own point of a lattice of
# CLOCK_GATE_PITCH um, the free one nearest its registers' centre (tree stage).
# Gates that are not copied but whose registers spread over more than a
# half-perimeter of CLOCK_GATE_SPREAD_SPAN um are set out on the same
# lattice. Without that, 54 of the combiner's 64 side-band gates stood in one
# 20 um tile at 70% cell area with 341 clock nets, where r30's detailed route
# kept 230 of its 252 violations after its eighth pass. On the same placement
# a pitch of 8 um left at most 7 gates in a tile, 318 clock nets and 66% cell
# area in the densest tiles, with setup +2.6 ps and hold +10.7 ps (FF) at
# global route (r31b); a pitch of 4 um moved the stack to the next tile
# (17 gates, 351 clock nets, r31a).
CLOCK_GATE_PITCH := 8
CLOCK_GATE_SPREAD_SPAN := 100
# A split gate whose tree ends in at most CLOCK_GATE_DIRECT_SINKS loads
# drives them itself, at the drive strength CLOCK_GATE_DIRECT_CELL; 0 keeps
# the tree builder's buffers (tree stage).
CLOCK_GATE_DIRECT_SINKS := 0
CLOCK_GATE_DIRECT_CELL := ICGx4
CLOCK_SPLIT_DEPTH := 1
CTS_DELAY_BUFFER_DERATE := 1.0
HOLD_BUFFER   := BUFx2_ASAP7_75t_R
HOLD_MARGIN_PS := 12
SETUP_MARGIN_PS := 5
ECO_HOLD_MARGIN_PS := 4
# Setup margin of the ECO stage's repair. Its nets are routed again after the
# repair, so the stage leaves a few ps for the new wires.
ECO_SETUP_MARGIN_PS := 5
# Repeater on clock wires still over the slew limit after the routing.
ECO_CLOCK_REPEATER := BUFx16f_ASAP7_75t_L

# Routing
CLOCK_MIN_LAYER := M4
# Detailed routing at a 10% reserve on every layer left 67,426 violations
# after its first pass, most of them on M2 and M3 (run r4), while M5 to M7
# carried under a quarter of their capacity. Reserving more of M2 and M3 moves
# wires up: on the density 0.50 tree, M2 demand fell by about 30% and M7's
# rose fourfold, with no overflow after 11 extra iterations and 4.8% more
# wire (run r6). Pairs of layer and fraction held back.
LAYER_ADJUST  := M2 0.45 M3 0.35 M4 0.20 M5 0.10 M6 0.10 M7 0.10
# Gcells over capacity that global routing may leave to the detailed router
# after a repair (run r6 left two, each one track over).
GRT_OVERFLOW_LIMIT := 20
# Nets that the ECO stage routes again: all, touched (those on new, resized
# or moved cells) or none. A full route of the repaired placement took more
# than a working session and converged slowly (runs r11 and r12), and a route
# continued in a new session finds violations again on wires that the
# earlier session had left clean (r12). The touched route of r15 found
# 14,940 violations after its first pass, most of them M1 and M2 spacing to
# the rails at wires that the base route had left clean, and stopped twice on
# pins without an access point, an hour a restart. With none the stage swaps
# threshold voltages only, which needs no routing: setup by repair_timing's
# Vt swaps, hold by slower flavours on the short paths (ECO route stage);
# clock and slew misses stay as routed.
ECO_ROUTE := none
# Hold swaps of the threshold-voltage ECO: the setup slack at the slow corner
# that a swapped cell keeps (ps), and the rounds of swaps.
ECO_VT_HOLD_SETUP_PS := 20
ECO_VT_HOLD_ROUNDS := 4
# 1: the threshold-voltage ECO swaps clock drivers over the slew limit to
# SLVT before it repairs setup (trial r17: port skew 71.1 -> 68.5 ps SS).
ECO_VT_CLOCK := 1
# 1: it also swaps the clock cells of port registers later than the mean by
# more than PORT_SKEW_LIMIT_PS less ECO_PORT_SKEW_MARGIN_PS to SLVT, the
# lowest cell of each such register's clock path (within ECO_PORT_SKEW_DEPTH
# levels) first, for up to ECO_PORT_SKEW_ROUNDS rounds.
ECO_VT_PORT_SKEW := 1
# Port skew limit, 5% of the 1.25 ns period, as in the checks
PORT_SKEW_LIMIT_PS := 62.5
ECO_PORT_SKEW_MARGIN_PS := 20
ECO_PORT_SKEW_DEPTH := 3
ECO_PORT_SKEW_ROUNDS := 4
# Metal ECO stage: 1 adds clock repeaters, slew buffers and clock delay
# cells for early port registers on the routed database and routes their
# nets (see the plan, Metal ECO); 0 passes the ECO clean stage's database on
# unchanged. r32's round 1 had seemed not to converge (2,673 violations on
# which passes 4 to 64 spent no time); those were the count of an attempt
# stopped in the same session, which the flow now starts again in a new
# process (flow/scripts/route_retry.tcl, run r33).
ECO_METAL := 1
# Metal ECO stage: the cell put between an early port register's clock net
# and its clock pin.
ECO_PORT_DELAY_CELL := BUFx2_ASAP7_75t_R
# Metal ECO stage: a clock net whose slowest load sees more than the clock
# slew limit less this margin at the typical corner gets repeaters (ps).
ECO_METAL_CLOCK_MARGIN_PS := 10
# Metal ECO stage: signal nets with a load still over this slew (ps) after
# repair_design are halved with ECO_SLEW_REPEATER (the electrical limit).
ECO_SLEW_LIMIT_PS := 320
ECO_SLEW_REPEATER := BUFx12f_ASAP7_75t_L
# Cells whose nets the metal ECO route clears before it starts: on r14's
# route the router stopped on a pin of each of the first two without an
# access point (DRT-1231), in r15 and in r25, and on r32's on the SE pins of
# the last two (see the plan, Metal ECO). Each such stop costs a new
# process and the passes before it.
ECO_METAL_CLEAR_CELLS := u_alloc/ready_base[12]_reg u_stack/entry_addr[661]_reg u_combine/g_side[55].stored[18]_reg u_combine/g_side[16].stored[5]_reg
# Last detailed-routing pass of the ECO route stage. The router counts its
# passes from 0, so 64 runs it to its end. A lower limit writes the database
# with the violations left, and the clean stage then routes their nets
# again.
ECO_DRT_ITERS := 64
# Detailed-routing passes of the ECO revision's incremental routes, which
# run to the router's end in the revision's one session.
REVISION_DRT_ITERS := 64
FILL_CELLS    := $(foreach tag,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))
