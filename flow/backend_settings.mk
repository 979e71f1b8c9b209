# Birdwing-LTM back-end settings, read by flow/backend.mk

# Run
BACKEND_THREADS = 8

# Clock tree
CTS_CLOCK_PORTS = clk cfg_clk
CTS_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
CTS_SCAN_ENABLE = scan_en
CTS_STAND_BUFFER = sky130_fd_sc_hd__clkbuf_16
# Tree levels as cell, fanout and estimated load in pF, and for the leaves a
# reach in um from the driver to its farthest sink. The leaves are sized for
# the 150 ps clock slew at tt. clkinv_16's table there gives 11 ps plus
# 0.63 ns/pF, and 0.22 pF of load as estimated at ss is about 0.2 pF at tt,
# so 135 ps at the driver. A leaf net may run on met1 and met2, and beyond
# 200 um its resistance added up to 200 ps at the far sinks (full-2), so no
# sink lies further than that from its leaf driver (trials in the clock slew
# record). Upper levels of 6 and 0.5 pF took the latest sink at global route
# from 3.649 to 3.484 ns against the 4 and 0.4 of cts-3. On place-6, 0.5 pF
# left upper nets of 0.47 pF at global route (0.31 pF of it wire, half as
# much again as the tree's own estimate), with 0.46 ns slews and stages of
# 0.4 ns on the latest path; 0.35 pF took the latest sink before the trim
# from 3.631 to 3.487 ns and after it from 3.689 to 3.513 ns (tree trials
# in the closure record).
CTS_LEAF_LEVEL = sky130_fd_sc_hd__clkinv_16:24:0.22:200
CTS_UPPER_LEVEL = sky130_fd_sc_hd__clkinv_16:6:0.35
CTS_WIRE_CAP = 0.0002
CTS_PORT_CELL = sky130_fd_sc_hd__clkinv_16
# Long tree wires get repeaters at most the spacing apart. A cluster of at
# most the span (half perimeter, both in um) keeps its driver at its centroid.
CTS_REPEATER_SPACING = 800
CTS_CENTROID_SPAN = 300
# Skew is trimmed with stand buffers of about this delay (ns at ss), where a
# subtree is early by more than the fraction of one.
CTS_STAND_DELAY = 0.3
CTS_BALANCE_FRACTION = 0.8
CTS_BALANCE_ROUNDS = 8
CTS_MACRO_MARGIN = 4
# Setup is repaired to 0.5 ns, the slack wanted after routing, so that the
# kit update's 12% more met1 to met3 capacitance is taken by a small ECO.
CTS_SETUP_MARGIN = 0.5
CTS_HOLD_MARGIN = 0.05
CTS_REPAIR_TNS = 100
# Chains of this many single-fanout rebuffer cells or more are taken out
# after setup and hold repair, and repair runs again (repair_common.tcl).
REPAIR_REBUFFER_CHAIN = 4

# Routing
# Layer capacity held back from the global router, as layer and fraction.
# With 0.1 on met3 and met4, 77 gcells over the curve registers overflowed by
# one track each at 16% mean usage, so those two layers keep their capacity.
ROUTE_LAYER_ADJUSTMENT = met1 0.45 met2 0.35 met3 0 met4 0
ROUTE_CONGESTION_ITERATIONS = 50
ROUTE_REPAIR_TIMING = 1
# Extracted wire capacitance ran 13% over the global-route estimate on the
# median net and 30% at the 90th percentile (route-4 slew violators against
# sign-off's extraction), so repair at global route aims 25% under the limit.
# Nets longer than the wire limit get repeaters, which also spares diodes.
ROUTE_SLEW_MARGIN = 25
ROUTE_MAX_WIRE_LENGTH = 1000
# Rounds of repair against the global route: the global route that ends a
# round can detour the nets that repair changed, which left 67 pins over the
# slew or load limit at this estimate in route-8, so a round follows while
# pins are over. On cts-9 (route-11) the rounds went the other way: setup
# at ss read -0.022, -1.707 and -4.755 ns after rounds 1 to 3, since each
# electrical pass put more long-wire repeaters on SRAM read-data nets that
# the global route had detoured (u_pass1.g_macro[1] dout1[15] to its
# register: 40 buffers of 0.23 ns within 170 um). One round is run, and the
# ECO stage takes the pins left over at their extracted wiring.
ROUTE_REPAIR_ROUNDS = 1
# Antenna repair at global route, iterations and margin; after the detailed
# route the ECO stage repairs in rounds of one iteration and a detailed route.
ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
ANTENNA_ITERATIONS = 5
ANTENNA_RATIO_MARGIN = 30
ANTENNA_ROUTE_ROUNDS = 3
DECAP_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 \
	sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
ROUTE_SEED = 1

# Engineering change
# Repair on the stage's own extraction of the routed database, at both
# corners. That extraction read ss setup 15 ps worse than sign-off's on
# route-4 (-0.145 against -0.130 ns), and the setup margin covers it.
ECO_SLEW_MARGIN = 10
ECO_CAP_MARGIN = 10
ECO_SETUP_MARGIN = 0.03
ECO_HOLD_MARGIN = 0.05
ECO_REPAIR_TNS = 100
# Buffer put beside the driver of a net that a detour in the detailed route
# left over its limit. buf_8 drives the 0.22 pF of route-8's longest detour
# within 0.3 ns.
ECO_DETOUR_BUFFER = sky130_fd_sc_hd__buf_8
# A changed net counts as detoured by the ECO's global route when its guides
# run longer than this ratio times its half perimeter plus this length (um),
# the measure of the placement trials.
ECO_DETOUR_RATIO = 3
ECO_DETOUR_EXTRA = 100
# Detailed routes again after a route that ends with violations, with the
# wires of the nets in them destroyed.
ECO_ROUTE_RETRIES = 2
# Rounds of the ECO stage. eco-7's first round on route-9 left 21 pins over
# the slew limit on one net that its antenna repair had rerouted (net9001,
# 1,326 um of wire over 21 pins), which a second round reads extracted.
ECO_ROUNDS = 3
# Latest clock sink wanted at ss after the ECO: the 3.5 ns limit less the
# 0.09 ns that the kit update's capacitance adds (capacitance what-if
# record), and at most this many stand buffers are taken out to reach it.
ECO_INSERTION_TARGET = 3.4
ECO_TRIM_LIMIT = 20
# A stand buffer is taken out only where its subtree stays within this of
# the latest sink: the 0.6 ns skew limit less 0.1 ns.
ECO_SKEW_TARGET = 0.5
# The incremental global route of the changed nets runs among the routed
# wires. It overflowed by 3,400 with the route stage's adjustments and by
# 3,033 without them (eco-2), so the ECO holds no capacity back.
ECO_LAYER_ADJUSTMENT = met1 0 met2 0 met3 0 met4 0

# Finish
FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 \
	sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
FINAL_IMAGE_WIDTH = 700

# Extraction
RCX_RULES_MAX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RCX_RULES_MIN = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Stream
CELL_GDS = $(KIT_CELLS)/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(KIT_SRAM)/gds/$(SRAM_MASTER).gds
KLAYOUT_TECH_SOURCE = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KLAYOUT_PROPERTIES_SOURCE = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp

# Views
VIEW_NAME_SS = ss_100C_1v60
VIEW_NAME_FF = ff_n40C_1v95

# Clock check
CLOCK_MAX_INSERTION = 3.5
CLOCK_MAX_SKEW = 0.6
CLOCK_FAULT_SKEW = 0.02
CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
CLOCK_LIB_TYPICAL = $(KIT_CELLS)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CLOCK_RULES_NOM = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Power recovery
# Leaves and stand buffers of the tree take the smallest cell that keeps the
# typical clock slew under 120 ps (limit 150 ps) and, for stand buffers, the
# delay of the clkbuf_16 within 20 ps at every corner.
POWER_LEAF_CELLS = sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
POWER_UPPER_CELLS = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
POWER_STAND_CELLS = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
POWER_CLOCK_SLEW = 0.12
POWER_STAND_TOLERANCE = 0.02
POWER_INSERTION_TARGET = 3.45
POWER_SKEW_TARGET = 0.55
POWER_SETUP_MARGIN = 0.05
POWER_HOLD_MARGIN = 0.05
POWER_GUARD_ROUNDS = 6
# Rounds of the whole stage, each without the cells the last one named
POWER_ROUNDS = 3
POWER_PORT_MARGIN = 0.03
# A path counts as below its floor only by more than this (ns). Changes
# elsewhere move the mean clock arrival, and with it a port path, by a
# picosecond or two: power-6's second round stopped on a port path 0.3 ps
# under the start slack that it had to keep, with no changed cell on it.
POWER_FLOOR_TOLERANCE = 0.005
# Data buffers of drive 8 and up with 1 ns of setup slack at ss drop to the
# smallest size of their family whose loads see at most 0.5 ns of slew at ss
# (limit 0.75 ns). In a trial on update-3, the 3,000 buffers of drive 2 to 6
# that could step down saved 0.4 mW between them.
POWER_DATA_FAMILIES = sky130_fd_sc_hd__buf_4,sky130_fd_sc_hd__buf_6,sky130_fd_sc_hd__buf_8,sky130_fd_sc_hd__buf_12,sky130_fd_sc_hd__buf_16 \
	sky130_fd_sc_hd__clkbuf_4,sky130_fd_sc_hd__clkbuf_8,sky130_fd_sc_hd__clkbuf_16
POWER_DATA_FROM = 8
POWER_DATA_SLACK = 1.0
POWER_DATA_SLEW = 0.5
