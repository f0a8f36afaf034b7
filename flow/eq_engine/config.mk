HERE    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT := $(abspath $(HERE)/../..)

export DESIGN_NAME     = eq_engine
export DESIGN_NICKNAME = eq_engine
export PLATFORM        = asap7

# NETLIST AND CONSTRAINTS
# Synthesis runs outside the flow and leaves results/1_2_yosys.v.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
# The Makefile writes flow.sdc, the functional constraints with the scan enable
# freed (flow/common/flow_scan.sdc).
export SDC_FILE      = $(WORK_HOME)/flow.sdc
# The flow unsets SDC_FILE before the clock tree hooks, which read ENGINE_SDC.
export ENGINE_SDC    = $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so override keeps ours.
# Flops stay LVT, and DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# FLOORPLAN
# outline.mk gives DIE_AREA and CORE_AREA, derived from the synthesized area.
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL       = $(HERE)/pins.tcl
export POST_FLOORPLAN_TCL  = $(HERE)/../common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HERE)/macros.tcl
export TAPCELL_TCL         = $(HERE)/taps.tcl
export PDN_TCL             = $(HERE)/pdn.tcl
export POST_PDN_TCL        = $(HERE)/pdn_check.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export MACRO_PLACE_HALO    = 2 2

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(HERE)/scan_stitch.tcl

# CLOCK TREE
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(HERE)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HERE)/repair.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL   = $(HERE)/route.tcl
