# Conebill-MWD, ORFS configuration
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

export DESIGN_NAME = mwd
export DESIGN_NICKNAME = mwd
export PLATFORM = asap7
export NUM_CORES ?= 8

# sources
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mwd_pkg.sv \
                       $(filter-out %/mwd_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/mwd_func.sdc
export MWD_SDC = $(SDC_FILE)

# SRAM macros
MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# corners
# Synthesis maps at the slow corner, and every later stage repairs at both ends. The macros have
# only a typical view, so it stands in at both corners (the SDC derates it).
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 900
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
# The outline is fixed at RTL freeze: the frozen netlist (14,388 um2 of cells and 7,198 um2 of SRAM)
# at 52% starting utilization needs 41,512 um2 of core. The rows start 2.7 um up and the top edge
# lies on the M4 track grid (0.144 um), so that the north SRAM row sits flush: 750 rows (202.5 um)
# meet both, and 3,796 sites (204.984 um) give the area, at an aspect of 0.988. The die adds the
# end-cap margins of 2.592 um and 2.7 um: 210.168 x 207.9 um, 43,694 um2. The derivation is in the
# specification (Floorplan).
export MWD_OUTLINE_CELL_AREA = 14388
export DIE_AREA = 0 0 210.168 207.900
export CORE_AREA = 2.592 2.700 207.576 205.200
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MWD_PIN_ORDER = $(OBJECTS_DIR)/pin_order.csv
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_before.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_after.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl
export MWD_SCAN_CHAINS = 32
export MWD_SCAN_REPORT = $(REPORTS_DIR)/scan_chains.txt

# clock tree and repair
# The tree builder takes only the nets that flow/clock_structure.tcl leaves to it. The transmit
# branch and the receive capture nets are built by hand.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_before.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_after.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -clk_nets {core_clk_root cfg_clk_root rx0_domain_clk rx1_domain_clk}
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
# repair_design aims below the slew and capacitance limits, so that routed wires, which are longer
# than the placement estimates, stay within them (47 pins over 320 ps at SS in run r07).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SETUP_SLACK_MARGIN = 15

# reports
# The stock metric reports time every stage again, which takes minutes at this size. The project's
# own timing and signoff runs read the databases instead.
export SKIP_REPORT_METRICS = 1

# routing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report_before.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The tree's nets above the leaves go on M6 and M7. On M4 and M5 they share the signal nets' most
# used layers, and in run r19 global route bent the core_clk port net 45 um south around congestion
# (199 um of M4 and M5 for 105 um of distance), which made the whole tree arrive 95 ps late. The leaf
# nets stay on the signal layers.
export MIN_CLK_ROUTING_LAYER = M6
export MWD_SYNC_STAGES = 2
