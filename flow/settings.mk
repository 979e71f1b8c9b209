# Birdwing-LTM flow settings, read by the Makefile and passed to every stage

# Run
FLOW_THREADS = 6

# Kit
KIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAM = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TECH_LEF = $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF = $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef
LIB_SLOW = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST = $(KIT_CELLS)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB_SOURCE = $(KIT_SRAM)/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
SRAM_LEF_SOURCE = $(KIT_SRAM)/lef/$(SRAM_MASTER).lef
SRAM_LIB = build/kit/$(SRAM_MASTER).lib
SRAM_LEF = build/kit/$(SRAM_MASTER).lef
SRAM_GATE_AREA = 0.06

# The cells that the kit update withdraws are barred from the start, with the
# platform's probe and low-power cells. and2_0 has its NPC 0.16 um from its
# edge, so beside a decap or any of ten logic masters with NPC on the edge it
# breaks npc.2 (0.27 um); and2_1 has the same footprint and no such notch.
DONT_USE = sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* \
	sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__clkbuf_1 \
	sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__fa_1 \
	sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
	sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__and2_0
TIE_CELL = sky130_fd_sc_hd__conb_1
TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
PLACE_SITE = unithd

# Synthesis
SYNTH_TOP = birdwing_ltm
# ABC's delay estimate runs about 4 ns short of the timer's at ss, so it is
# given 8 ns of the 12.86 ns period.
SYNTH_DELAY_PS = 8000
SYNTH_DRIVER = sky130_fd_sc_hd__buf_4
SYNTH_LOAD_FF = 10
SYNTH_BUFFER = sky130_fd_sc_hd__buf_4
# Every flop maps to dfxtp, whose scan twin is sdfxtp.
SYNTH_FLOP_DONT_USE = sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* \
	sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfr* \
	sky130_fd_sc_hd__dfs* sky130_fd_sc_hd__dfb*

# Floorplan
# The core was sized at 46% utilization and 3:2 and frozen at RTL freeze as
# rows and sites (3,223.22 x 2,148.80 um), so that later netlists keep the outline.
CORE_UTILIZATION = 46
DIE_ASPECT = 1.5
CORE_SITES = 7007
CORE_ROWS = 790
CORE_MARGIN = 20
MACRO_HALO = 10
MACRO_GAP = 60
READ_CHANNEL = 120
GROUP_GAP = 140
WRITE_CHANNEL = 60
PASS1_X = 240
PASS2_X = 300
# Macro top edges sit 0.8 um above a multiple of 6.9 um.
MACRO_Y_PITCH = 6.9
MACRO_Y_OFFSET = 0.8
CHANNEL_SOFT_BLOCKAGE = 1
PIN_LAYER_EAST_WEST = met3
PIN_LAYER_NORTH_SOUTH = met2
PIN_MIN_DISTANCE = 4
PIN_SOUTH_SPAN = 240
PIN_EAST_CENTER = 0.6
PIN_EAST_SPAN = 160
TAP_DISTANCE = 14
TAP_ROW_MIN = 14
TIE_SEPARATION = 5
SCAN_FLOP = sky130_fd_sc_hd__dfxtp
SCAN_TWIN = sky130_fd_sc_hd__sdfxtp

# Power grid
PDN_RAIL_WIDTH = 0.48
PDN_MET4_WIDTH = 1.6
PDN_MET4_PITCH = 27.14
PDN_MET4_OFFSET = 13.57
PDN_MET5_WIDTH = 1.6
PDN_MET5_PITCH = 27.2
PDN_MET5_OFFSET = 13.6
PDN_MACRO_HALO = 2

# Placement
SIGNAL_LAYERS = met1-met4
CLOCK_LAYERS = met3-met4
PLACE_DENSITY = 0.55
PLACE_PAD = 1
# Routability-driven placement, with the route stage's layer adjustments set
# ahead of it so that its congestion estimate counts the capacity the global
# router will have: in trial gp-F the detoured nets in the north-east hotspot
# fell from 238 to 90 at global route, for 0.07 ns of setup at placement
# (``routing_hotspot`` record). Keep the adjustments equal to ROUTE_LAYER_ADJUSTMENT.
PLACE_ROUTABILITY = 1
PLACE_LAYER_ADJUSTMENT = met1 0.45 met2 0.35 met3 0 met4 0
# Timing-driven placement kept two inner repair passes of 13,000 buffers each
# and took over 40 minutes. Once, with its repair undone, it took 35 minutes
# for 0.4 ns, so repair runs only after global placement.
PLACE_TIMING_DRIVEN = 0
PLACE_TIMING_OVERFLOW = 30
SCAN_CHAINS = 8
SCAN_CFG_CHAINS = 1
SCAN_CHAIN_SLACK = 1.1
SCAN_BAND = 40
SCAN_PORT_BUFFER = sky130_fd_sc_hd__buf_4
REPAIR_MAX_FANOUT = 20
# A 20% slew margin made repair take twice as long and add 1,400 more
# buffers, for a worse slack (-9.1 against -4.7 ns at ss).
REPAIR_SLEW_MARGIN = 0
REPAIR_CAP_MARGIN = 20
PLACE_REPAIR_TIMING = 1
IMAGE_WIDTH = 1200
