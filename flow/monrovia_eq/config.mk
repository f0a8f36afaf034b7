HERE    := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT := $(abspath $(HERE)/../..)

export DESIGN_NAME     = monrovia_eq
export DESIGN_NICKNAME = monrovia_eq
export PLATFORM        = asap7

# NETLIST AND CONSTRAINTS
# Synthesis runs outside the flow and leaves results/1_2_yosys.v, with the
# engines as black boxes.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
# The rules write flow.sdc, the functional constraints with the scan enable
# freed (flow/common/flow_scan.sdc).
export SDC_FILE      = $(WORK_HOME)/flow.sdc
export TOP_SDC       = $(SDC_FILE)

# LIBRARIES
# ENGINE_VIEWS holds the hardened engine's abstract and one Liberty file a corner.
ENGINE_VIEWS ?= $(PROJECT)/build/eq_engine/handoff
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(ENGINE_VIEWS)/eq_engine.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/eq_engine_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ENGINE_VIEWS)/eq_engine_fast.lib

# The platform sets its own list after this file, so override keeps ours.
# DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# FLOORPLAN
# outline.mk gives DIE_AREA and CORE_AREA, derived from the engine abstract.
-include $(WORK_HOME)/outline.mk
export FOOTPRINT_TCL       = $(HERE)/pins.tcl
export POST_FLOORPLAN_TCL  = $(HERE)/../common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HERE)/macros.tcl
export TAPCELL_TCL         = $(HERE)/taps.tcl
export PDN_TCL             = $(HERE)/pdn.tcl
export POST_PDN_TCL        = $(HERE)/pdn_check.tcl
export MACRO_PLACE_HALO    = 0.5 0.5

# ROUTING LAYERS
# The clock layers bind only the tree's trunk nets, not the leaf nets. From
# M4 up, the east trunk took M4 through the east channel, whose M6 the
# streams fill, while the west trunk took M6: on global-route wires the east
# edge's registers were clocked about 80 ps later against the mean than on
# placement wires, and the west edge's 15 ps (the scripts of top run 66).
# From M5 up, a horizontal trunk must take M6 at both edges.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
# The top's cells fill only the strips and channels, so density is set for
# those areas and not for the die.
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(HERE)/global_place.tcl
export PRE_DETAIL_PLACE_TCL   = $(HERE)/engine_spill.tcl
# Legalization also runs in the clock tree stage (repair.tcl), which clears
# the channels again.
export POST_DETAIL_PLACE_TCL  = $(HERE)/channels.tcl

# CLOCK TREE
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(HERE)/clock.tcl
export POST_CTS_TCL           = $(HERE)/repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Free sites on either side of each leaf buffer of the tree, set after the
# tree is built (repair.tcl); 0 leaves the tree's placement as it is. With
# the leaf buffers abutted, 16 of them on one rail of the east edge strip
# read 1.69% of static drop on VDD (top run 28); with 10 sites the top's IR
# with the engines' current spread passed (trial top run 30; record: Both
# levels, eleventh pass).
export LEAF_BUFFER_PADDING ?= 10
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# FINAL REPORT
export PRE_FINAL_REPORT_TCL   = $(HERE)/final_report.tcl

# TIMING ECO
# The joint session's repair reads a hold margin for the decoder's inputs
# (eco_port_hold.tcl).
export ECO_PORT_HOLD_TCL = $(HERE)/eco_port_hold.tcl
