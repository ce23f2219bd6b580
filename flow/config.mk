# design
export DESIGN_NAME     = archerfish_chip
export DESIGN_NICKNAME = archerfish
export PLATFORM        = ihp-sg13g2
export NUM_CORES       = 8

SRAM_1P  = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_2P  = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Both macros come from the kit: the platform's copy of the single-port
# Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF, which stops repair.
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(SRAM_KIT)/lef/$(sram).lef)
export ADDITIONAL_GDS       = $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(SRAM_KIT)/gds/$(sram).gds)
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(SRAM_KIT)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(SRAM_KIT)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAM_1P) $(SRAM_2P),$(SRAM_KIT)/lib/$(sram)_fast_1p32V_m55C.lib)

# Both corners are loaded in every stage, so that repair sees setup at slow and hold at fast.
export CORNERS = slow fast

# synthesis
export VERILOG_FILES          = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = flow/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8474
export ABC_AREA               = 1

# ABC would take the input pads for buffers; the platform adds its own list after this one.
export DONT_USE_CELLS = sg13g2_IOPad*

# floorplan
export FOOTPRINT_TCL       = flow/pad_ring.tcl
export MAKE_TRACKS         = flow/make_tracks.tcl
export FASTROUTE_TCL       = flow/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal2
export REMOVE_ABC_BUFFERS  = 1
export DONT_BUFFER_PORTS   = 1
export PRE_FLOORPLAN_TCL   = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export TAPCELL_TCL         = flow/keepout.tcl
export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/pad_straps.tcl

# DIE_AREA and CORE_AREA, fixed at the first synthesis by flow/core_size.tcl
-include flow/core_side.mk

# placement
export PLACE_DENSITY            = 0.5
export GPL_TIMING_DRIVEN        = 0
export GPL_ROUTABILITY_DRIVEN   = 1
export POST_GLOBAL_PLACE_TCL    = flow/scan_stitch.tcl
export PRE_RESIZE_TCL           = flow/place_repair.tcl
# Sign-off's extraction read line-bus and bank-input nets up to a third above
# the flow's estimates (run r6b), so repair_design keeps that much margin at
# placement, after the tree and at global route.
export CAP_MARGIN               = 25
export SLEW_MARGIN              = 25

# clocks
# The tree is built from a tap at the centre of the clk sinks
# (flow/clock_trunk.tcl), and timing is repaired only after the
# constraints have been read again with the tree in place.
export PRE_CTS_TCL            = flow/clock_trunk.tcl
export POST_CTS_TCL           = flow/cts_repair.tcl
export PROJECT_SDC            = flow/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The kit's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 250
export HOLD_SLACK_MARGIN = 0.1
# The repair after the tree and at global route keeps the fanout limit. Its
# buffer removal gave the drivers of removed buffers their loads, up to 51
# (run r13), which only the ECO split again.
export SKIP_BUFFER_REMOVAL = 1
# Setup is repaired to 0.1 ns above zero, the margin allowed at the ECO's
# input, for what detailed routing and extraction add to the estimates.
export SETUP_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL  = flow/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_repair.tcl
export PRE_DETAIL_ROUTE_TCL  = flow/detail_route_setup.tcl
export POST_DETAIL_ROUTE_TCL = flow/detail_route_antenna.tcl
# Rounds after the second only added a diode to nets that diodes did not
# cure (r14: five on one net, r15: fifteen on u_core.bist_dout[54]), over
# the fanout limit; flow/detail_route_antenna.tcl takes what is left.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export FILL_CELLS            = sg13g2_fill_1 sg13g2_fill_2
