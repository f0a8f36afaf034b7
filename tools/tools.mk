# TOOL COMMANDS
SYNTH_EXE  := gatesyn
LAYOUT_EXE := $(shell command -v laypnr)
SIM_EXE    := poppy
EQUIV_EXE  := eqcheck

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,RTL_FILES)
synthesize = rm -rf $(2)/stages && mkdir -p $(2) && \
	$(SYNTH_EXE) --run-record $(2)/run_record.json tools/synth.tcl \
	$(1) $(2) $(3) $(NUM_CORES) $(4) > $(2)/synth.log 2>&1 || \
	{ tail -40 $(2)/synth.log; exit 1; }

# LAYOUT
# The flow runs every stage in the layout tool, and our own scripts run in it
# as plain OpenROAD Tcl.
# Repair settings of the layout tool's own go in before the floorplan;
LAYOUT_TOOL_SETTINGS := tools/layout_settings.tcl
# The top reads its own, which source these and add high effort.
TOP_LAYOUT_TOOL_SETTINGS := tools/layout_settings_top.tcl
# flow/common/pre_floorplan.tcl sets the forbidden cells apart and then reads
# these settings.
FLOW_TOOL_VARS = OPENROAD_EXE=$(LAYOUT_EXE) PRE_FLOORPLAN_TCL=$(abspath flow/common/pre_floorplan.tcl) \
	LAYOUT_TOOL_SETTINGS=$(abspath $(LAYOUT_TOOL_SETTINGS))

# CLOCK TREE OF THE TOP
# The tree builder spends skew on timing unless its own -max_skew bounds it,
# and had moved port registers up to 44 ps from the mean arrival, against 5%
# of the period at sign-off. CTS_ARGS replaces the flow's own flags, so those
# are given again.
# At 25 ps (setting run28, top run 28) the bound lay below the builder's own
# reserve for cells, legalizing and routing (69 ps, CTS-0911), and the
# builder then spent 166 ps of skew on purpose (CTS-0912), which left the
# east edge's port registers late. The default, balanced (-max_skew 80
# -may_skew 0), gives a tree with no skew on purpose (68 ps on trial top run
# 30; record: Both levels, eleventh pass). Changing it on the command line
# needs build/monrovia_eq/cts.sum removed.
TOP_CTS_TREE          ?= balanced
TOP_CTS_SKEW_run28    := -max_skew 25
TOP_CTS_SKEW_balanced := -max_skew 80 -may_skew 0
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets \
	-buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} $(TOP_CTS_SKEW_$(TOP_CTS_TREE))
TOP_TOOL_VARS = CTS_ARGS="$(TOP_CTS_ARGS)" LAYOUT_TOOL_SETTINGS=$(abspath $(TOP_LAYOUT_TOOL_SETTINGS))
TOP_CTS_SETTINGS := tools/tools.mk

# $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYOUT_EXE) -exit -no_init -threads $(NUM_CORES) $(1) > $(2) 2>&1 || \
	{ tail -40 $(2); exit 1; }

# TIMING ECO
# $(call eco_timing,LEVEL,SDC[,FLOW_VARIABLES]) repairs the routed database of
# one level under the flow's make, in ECO_ROUNDS rounds of repair and routing
# a session: first the slow corner alone, with the SLVT share brought under
# the cap, then both corners together.
ECO_SCRIPT := tools/eco_timing.tcl
ECO_ROUNDS ?= 3
ECO_SLVT_CAP ?= 0.279
ECO_FAST_HOLD_MARGIN ?= 3
# $(call eco_session,LEVEL,SDC,FLOW_VARIABLES,SESSION,CORNERS,INPUT,OUTPUT)
eco_session = $(call flow_make,$(1)) $(3) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_2_eco_$(4) \
	ECO_SESSION=$(4) CORNERS="$(5)" ECO_INPUT=$(6) ECO_OUTPUT=$(7) ECO_SDC=$(abspath $(2)) ECO_ROUNDS=$(ECO_ROUNDS) \
	ECO_SLVT_SCRIPT=$(abspath flow/common/slvt_recover.tcl) ECO_SLVT_CAP=$(ECO_SLVT_CAP) \
	ECO_HOLD_TRIM_SCRIPT=$(abspath flow/common/hold_trim.tcl) \
	ECO_FAST_HOLD_MARGIN=$(ECO_FAST_HOLD_MARGIN)
eco_timing = $(call eco_session,$(1),$(2),$(3),slow,slow,5_2_route_pre_eco.odb,5_2_route_eco_slow.odb) && \
	$(call eco_session,$(1),$(2),$(3),both,slow fast,5_2_route_eco_slow.odb,5_2_route.odb)

# EQUIVALENCE
# $(call equiv_check,TOP,NETLIST,STAGES_DIR,WORK_DIR,RTL_FILES[,BLACK_BOXES[,CLOCKS[,OPTIONS]]])
equiv_check = $(PYTHON) tools/equiv.py --top $(1) --netlist $(2) --stages $(3) \
	--work $(4) --threads $(NUM_CORES) $(addprefix --blackbox ,$(6)) $(addprefix --clock ,$(7)) $(8) $(5)

# TOOL CHECK
tool-versions:
	@$(SYNTH_EXE) --version
	@$(LAYOUT_EXE) -version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

.PHONY: tool-versions

# UNIT SIZES
# $(call unit_size,MODULE,LOG,RTL_FILES) synthesizes one unit alone for area
unit_size = $(SYNTH_EXE) tools/unit_size.tcl $(1) $(NUM_CORES) $(3) > $(2) 2>&1 && \
	printf '%s: %s\n' $(1) "$$(grep -m1 'FLOW-040' $(2) | sed 's/^Note: \[FLOW-040\] //; s/;.*//')"

# SIMULATION CHECKS
# $(call simulate,FILE_LIST,TOP,LOG) compiles and runs one four-state
# simulation. A run that ends in $error or a failed assertion exits 1. Wall
# time and peak memory go to LOG.time.
simulate = /usr/bin/time -f '%e s wall, %M kB peak' -o $(3).time \
	$(SIM_EXE) sim -f $(1) --top $(2) --threads $(NUM_CORES) > $(3) 2>&1 || \
	{ tail -20 $(3); exit 1; }

# $(call bench_command,FILE_LIST,TOP) is the command line of one simulation on
# one thread, for scripts that start many runs and add their own plusargs.
bench_command = $(SIM_EXE) sim -f $(1) --top $(2) --threads 1 --build-threads 1
