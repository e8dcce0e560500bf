# kit
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
# threshold flavours; the first gives the flops, ties and port buffers
VT_LIST = LVT RVT SLVT
VT_TAGS = L R SL
PRIMARY_TAG = $(firstword $(VT_TAGS))

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

slow_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIBS = $(foreach vt,$(VT_LIST),$(call slow_libs,$(vt)))
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
DFF_LIB_FILE = $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(VT_LIST))_SS_nldm_220123.lib

# levels
KIT_MACROS = fakeram_256x64 fakeram_32x46
band_DESIGN = demb_band
band_MACROS = fakeram_256x64
band_BLACKBOXES =
band_KEEP_MODULES =
band_SCAN_CHAINS = clk_core:0,1,2,3,4,5
band_ASYNC_PORTS =
band_TOP_LAYER = M6
band_SYNTH_VT = LVT RVT SLVT

demb_DESIGN = demb
demb_MACROS = fakeram_32x46
demb_BLACKBOXES = demb_band
demb_KEEP_MODULES = demb_stitch demb_regport demb_regs demb_rst demb_cfg_stage
demb_SCAN_CHAINS = clk_core:0,1,2 clk_cfg:3
demb_ASYNC_PORTS = core_rst_n cfg_rst_n
demb_TOP_LAYER = M7
# The top maps without SLVT: with it, the stitcher's adders took 27.8% of the
# cells at synthesis, and timing repair can only add to that share.
demb_SYNTH_VT = LVT RVT

# synthesis
# DFFHQx4 and the other flops without a scan twin are kept out, so that every
# flop can be swapped for an SDFH cell after floorplan.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
CLOCK_GATE_MIN_FLOPS = 4
CLOCK_PERIOD_PS = 889
ABC_DRIVER_CELL = BUFx2_ASAP7_75t_$(PRIMARY_TAG)
ABC_LOAD_IN_FF = 3.898
TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$(PRIMARY_TAG) H
TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$(PRIMARY_TAG) L
MIN_BUF_CELL_AND_PORTS = BUFx2_ASAP7_75t_$(PRIMARY_TAG) A Y
SLVT_MAX_PCT = 28

# floorplan
ROUTED_UTIL_PCT = 51
PLACE_TO_ROUTE_GROWTH = 1.12
PLACE_REPAIR_GROWTH = 1.04
CORE_MARGIN_UM = 1.08
SRAM_CHANNEL_UM = 10.8
SRAM_HALO_UM = 2.16
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE_UM = 25
PIN_LAYER_EW = M4
PIN_LAYER_NS = M5
BAND_CHANNEL_UM = 10
# The base band's die from the outline proposed at RTL freeze (doc/spec.rst,
# Outline at RTL freeze): 51% as the plan defines it on the routed band-base-11
# cells. Without a setting the die is sized from the synthesized cells.
BAND_DIE_UM_base = 153.36 76.68

# spare cell clusters, columns by rows over the core (doc/spec.rst, Spare cells)
band_SPARE_GRID = 10 6
demb_SPARE_GRID = 5 5

# placement
PLACE_DENSITY = 0.60
# each -max port budget is this much tighter in the flow's sessions than in
# sign-off's, for sign-off's own choice of reference pin (flow/budgets.tcl)
PORT_BUDGET_MARGIN_PS = 12

# clock tree and repair
CORNERS = slow fast
CLOCK_WIRE_LAYER = M5
CTS_ROOT_BUF = BUFx12_ASAP7_75t_$(PRIMARY_TAG)
CTS_BUF_LIST = BUFx4_ASAP7_75t_$(PRIMARY_TAG) BUFx8_ASAP7_75t_$(PRIMARY_TAG) BUFx12_ASAP7_75t_$(PRIMARY_TAG)
# the tree's inner buffers; empty leaves the choice to the tree builder
CTS_TREE_BUF =
SETUP_MARGIN_PS = 5
# power recovery after the tree's and the global route's repair
# (flow/recover.tcl) leaves every path with at least this setup slack
RECOVER_MARGIN_PS = 20
# a band port register this far after the mean at SS after routing loses a
# delay buffer in the ECO stage (flow/eco.tcl), against sign-off's 44.45 ps
PORT_LATE_PS = 15
# flat timing reads hold inside a band 4 to 6 ps worse than the band alone
HOLD_MARGIN_PS = 15
# band clock plan (doc/spec.rst, Clock tree): gates in low threshold, the
# root gate sized for its branch, leaves of up to 30 sinks within 40 um and
# the tree builder's buffers at most every 100 um, a root buffer at the clock
# pin, then early leaf groups delayed in 20 ps steps to within 15 ps of the
# mean, and leaves over 55 ps of estimated slew at SS upsized up to a
# BUFx16f and then split in two. A leaf estimated at 76 ps at SS read 88.9
# ps at TT once routed (band-base-14), against 60. Leaves of 20 sinks within
# 30 um and the builder's own buffer distance gave the tree 0.19 mW more on
# the workload at the tree step (runs/power-4.rst)
band_CTS_CLUSTER_ARGS = -sink_clustering_size 30 -sink_clustering_max_diameter 40 -distance_between_buffers 100
demb_CTS_CLUSTER_ARGS =
CLOCK_GATE_SIZED = ICGx2_ASAP7_75t_L
CLOCK_ROOT_GATE = ICGx4_ASAP7_75t_L
CLOCK_ENABLE_AND = AND2x2_ASAP7_75t_L
CLOCK_PIN_BUF = BUFx16f_ASAP7_75t_L
CLOCK_TRIM_SLEW_PS = 55
CLOCK_TRIM_WINDOW_PS = 15
CLOCK_TRIM_STEP_PS = 20
CLOCK_TRIM_CELL = BUFx2_ASAP7_75t_L
CLOCK_SPLIT_CELL = BUFx8_ASAP7_75t_L
# each SRAM's own enable gate, sized for the SRAM's 25 fF clock pin
SRAM_GATE_CELL = ICGx4_ASAP7_75t_R
# delay buffer in front of a band's clock pin at the top (flow/balance.tcl)
CLOCK_BALANCE_CELL = BUFx2_ASAP7_75t_$(PRIMARY_TAG)
# the tree builder's delay chains rebuilt from this buffer, their last
# member kept (flow/delay_chains.tcl). BUFx2 tracked the bands' BUFx12 trees
# worse across corners (u_band1 21.5 ps late at SS, 3.1 ps early at FF after
# the balance); BUFx4 kept the offsets of the BUFx12 chains (runs/power-4.rst)
CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_$(PRIMARY_TAG)
# scan chains ordered again after the tree (flow/restitch.tcl): a next flop
# clocked later at FF than the flop before it, by more than the tolerance,
# costs the penalty for each ps over; a hop over SCAN_LONG_HOP_UM gets a
# buffer, as in flow/scan.py
SCAN_ORDER_TOLERANCE_PS = 0
SCAN_ORDER_PENALTY_UM_PER_PS = 2
SCAN_LONG_HOP_UM = 30

# routing
MIN_ROUTING_LAYER = M2
CLOCK_MIN_ROUTING_LAYER = M3
ROUTING_ADJUSTMENT = 0.25
# a metal-only change routes its nets on M2 to this layer
ECO_TOP_LAYER = M4
FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# the top's longest wire between repeaters, in um (flow/place_dp.tcl). The
# base top of the release run, without repeaters, drove the north bands' scan
# pins with up to 819 ps of slew (u_band2/scan_in[1]) against the kit's 320
# ps, unseen by sign-off, since a band's pin has no limit in its view.
MAX_WIRE_UM = 100

# top ECO after the hold ECO (flow/eco_top.tcl): a clock gate enable under
# this setup slack loses its latest inputs to an OR beside the gate, since
# flat timing read the root gate's enable 8.3 ps worse than sign-off
# (demb-base-26); clock pins over this slew at SS get a buffer; port
# register leaves this far from the port registers' mean at SS, late or
# early, are fed again (flow/port_leaves.tcl); setup is repaired by
# sizing to this margin
ENABLE_MARGIN_PS = 30
ENABLE_CELL_VT = SL
ECO_CLOCK_SLEW_PS = 60
ECO_PORT_LATE_PS = 30
ECO_SETUP_MARGIN_PS = 20
# a changed net wider than this keeps the global router's guides
ECO_BOX_GUIDE_UM = 20
