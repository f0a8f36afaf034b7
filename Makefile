# VARIABLES
# Shared with the level rules that are included below:
#   BUILD          build output, one folder a level (BUILD/LEVEL)
#   PYTHON         Python 3 for the project's own scripts
#   NUM_CORES      threads of one synthesis or layout run
#   FLOW_HOME      OpenROAD-flow-scripts (flow folder)
#   RTL_FILES      every RTL file, packages first
#   SIGNOFF        the sign-off command
#   CI_STEPS       targets of `make ci`, in order; each level appends its own
#   SIGNOFF_STEPS  targets of `make signoff`; each level appends its own
#   VIEW_STEPS     hand-off view targets of `make views`; each level appends its own
#   content_stamp  $(call content_stamp,FILES) in the recipe of a stamp file
#                  that depends on FORCE rewrites it only when the contents of
#                  FILES change, so stages restart from content, not dates
#   listed         $(call listed,KEY) succeeds when signoff/pending lists KEY
#   expect_faults  $(call expect_faults,CASE,COMMAND) succeeds when COMMAND,
#                  a check run on the bad input in CASE, exits 1 and prints
#                  every line of CASE/expected.txt
#   flow_make      $(call flow_make,LEVEL) runs one level's flow make
BUILD     ?= build
PYTHON    ?= python3
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF   ?= signoff

RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))

CI_STEPS      :=
SIGNOFF_STEPS :=
VIEW_STEPS    :=

content_stamp = mkdir -p $(@D) && sha256sum $(1) > $@.$$$$ && \
	{ cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv -f $@.$$$$ $@; }

listed = { grep -qE '^$(1)[[:space:]]' signoff/pending && echo "listed miss: $(1)"; }

expect_faults = mkdir -p $(BUILD)/cases && log=$(BUILD)/cases/$(notdir $(1)).log; \
	$(2) > $$log 2>&1; status=$$?; cat $$log; \
	test $$status -eq 1 || { echo "$(1): the check exited $$status on a bad input, not 1"; exit 1; }; \
	while IFS= read -r fault; do \
	  grep -qF -- "$$fault" $$log || { echo "$(1): the check did not report: $$fault"; exit 1; }; \
	done < $(1)/expected.txt

flow_make = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(BUILD)/$(1)/flow) \
	NUM_CORES=$(NUM_CORES) $(FLOW_TOOL_VARS)

.PHONY: all ci signoff views FORCE
all: eq_engine-route

# BENCH VECTORS
# The vectors are committed, and this rewrites them from tests/cases and the
# model after either changes.
.PHONY: vectors
vectors:
	$(PYTHON) model/gen_cases.py

include tools/tools.mk

# ENGINE PARTITION
ENGINE         := $(BUILD)/eq_engine
ENGINE_RESULTS := $(ENGINE)/flow/results/asap7/eq_engine/base
ENGINE_LOGS    := $(ENGINE)/flow/logs/asap7/eq_engine/base
ENGINE_SDC     := constraints/eq_engine_func.sdc
ENGINE_RTL     := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/eq_engine.json'))['files']))")
ENGINE_CONFIG  := flow/eq_engine/config.mk constraints/eq_engine_func.sdc flow/common/flow_scan.sdc flow/common/pre_floorplan.tcl $(LAYOUT_TOOL_SETTINGS)

ENGINE_FLOORPLAN_TCL := $(addprefix flow/eq_engine/,outline.tcl macros.tcl pins.tcl taps.tcl pdn.tcl pdn_check.tcl) flow/common/scan_swap.tcl
ENGINE_PLACE_TCL     := $(addprefix flow/eq_engine/,scan_stitch.tcl)
ENGINE_CTS_TCL       := $(addprefix flow/eq_engine/,clock.tcl repair.tcl)
ENGINE_ROUTE_TCL     := flow/eq_engine/route.tcl

# synthesis
$(ENGINE)/synth.sum: FORCE
	@$(call content_stamp,$(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl $(wildcard tools/synth_margin_eq_engine.sdc))

$(ENGINE)/synth/eq_engine.v: $(ENGINE)/synth.sum
	$(call synthesize,eq_engine,$(ENGINE)/synth,$(ENGINE_SDC),$(ENGINE_RTL))

# floorplan: outline, macros, pins, taps, grid and scan flops
$(ENGINE)/floorplan.sum: $(ENGINE)/synth/eq_engine.v FORCE
	@$(call content_stamp,$< $(ENGINE_CONFIG) $(ENGINE_FLOORPLAN_TCL))

$(ENGINE)/floorplan.def: $(ENGINE)/floorplan.sum
	mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE)/synth/eq_engine.v $(ENGINE_RESULTS)/1_2_yosys.v
	cat $(ENGINE_SDC) flow/common/flow_scan.sdc > $(ENGINE)/flow/flow.sdc
	cp $(ENGINE)/flow/flow.sdc $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call flow_make,eq_engine) do-1_synth
	DB=$(ENGINE_RESULTS)/1_synth.odb OUTLINE=$(ENGINE)/flow/outline \
	  $(call layout_script,flow/eq_engine/outline.tcl,$(ENGINE)/outline.log)
	$(call flow_make,eq_engine) do-floorplan
	DB=$(ENGINE_RESULTS)/2_floorplan.odb DEF=$@ NETLIST=$(ENGINE)/floorplan.v \
	  $(call layout_script,flow/eq_engine/export.tcl,$(ENGINE)/floorplan_export.log)
	cp $(ENGINE)/floorplan.v $(ENGINE)/last.v

# placement, with the scan chains stitched after global placement
$(ENGINE)/place.sum: $(ENGINE)/floorplan.def FORCE
	@$(call content_stamp,$< $(ENGINE_CONFIG) $(ENGINE_PLACE_TCL))

$(ENGINE)/placed.def: $(ENGINE)/place.sum
	$(call flow_make,eq_engine) do-place
	DB=$(ENGINE_RESULTS)/3_place.odb DEF=$@ NETLIST=$(ENGINE)/placed.v \
	  $(call layout_script,flow/eq_engine/export.tcl,$(ENGINE)/place_export.log)
	cp $(ENGINE)/placed.v $(ENGINE)/last.v

# clock tree and timing repair
$(ENGINE)/cts.sum: $(ENGINE)/placed.def FORCE
	@$(call content_stamp,$< $(ENGINE_CONFIG) $(ENGINE_CTS_TCL))

$(ENGINE)/cts.def: $(ENGINE)/cts.sum
	$(call flow_make,eq_engine) do-cts
	DB=$(ENGINE_RESULTS)/4_cts.odb DEF=$@ NETLIST=$(ENGINE)/cts.v \
	  $(call layout_script,flow/eq_engine/export.tcl,$(ENGINE)/cts_export.log)
	cp $(ENGINE)/cts.v $(ENGINE)/last.v

# global and detailed routing
$(ENGINE)/route.sum: $(ENGINE)/cts.def FORCE
	@$(call content_stamp,$< $(ENGINE_CONFIG) $(ENGINE_ROUTE_TCL))

$(ENGINE)/grt.def: $(ENGINE)/route.sum
	$(call flow_make,eq_engine) do-5_1_grt
	DB=$(ENGINE_RESULTS)/5_1_grt.odb DEF=$@ \
	  $(call layout_script,flow/eq_engine/export.tcl,$(ENGINE)/grt_export.log)

# Detailed routing is saved as it left the router, so that the timing ECO
# below restarts from it alone.
$(ENGINE)/droute.sum: $(ENGINE)/grt.def
	$(call flow_make,eq_engine) do-5_2_route
	cp $(ENGINE_RESULTS)/5_2_route.odb $(ENGINE_RESULTS)/5_2_route_pre_eco.odb
	sha256sum $(ENGINE_RESULTS)/5_2_route_pre_eco.odb > $@

# timing ECO on the routed database, then fill
$(ENGINE)/eco.sum: $(ENGINE)/droute.sum FORCE
	@$(call content_stamp,$< $(ECO_SCRIPT) flow/common/slvt_recover.tcl flow/common/hold_trim.tcl $(ENGINE_CONFIG))

$(ENGINE)/routed.def: $(ENGINE)/eco.sum
	$(call eco_timing,eq_engine,$(ENGINE)/flow/flow.sdc)
	$(call flow_make,eq_engine) do-5_3_fillcell do-5_route do-5_route.sdc
	DB=$(ENGINE_RESULTS)/5_route.odb DEF=$@ NETLIST=$(ENGINE)/routed.v \
	  $(call layout_script,flow/eq_engine/export.tcl,$(ENGINE)/route_export.log)
	cp $(ENGINE)/routed.v $(ENGINE)/last.v

# final database, GDS and reports
$(ENGINE)/final/eq_engine.def: $(ENGINE)/routed.def
	$(call flow_make,eq_engine) do-finish do-gds
	mkdir -p $(@D)
	cp $(ENGINE_RESULTS)/6_final.def $@
	cp $(ENGINE_RESULTS)/6_final.gds $(@D)/eq_engine.gds
	cp $(ENGINE_RESULTS)/6_final.v $(@D)/eq_engine.v

# early views of the clocked engine: abstract LEF and one Liberty view a
# corner, each corner in a session of its own and timed from an SDC without
# the driving cells, which would be counted into every arc. They are taken
# after the clock tree, so that the engine's clock pin shows its insertion
# delay and the top's tree can balance against it.
ENGINE_VIEW_DB    ?= $(ENGINE_RESULTS)/4_cts.odb
ENGINE_VIEW_CLOCK ?= 1
ENGINE_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ENGINE_TECH_LEF   := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ENGINE_LEFS        = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
corner_libs        = $(sort $(wildcard $(ENGINE_LIB_DIR)/asap7sc7p5t_*_[LRS]*VT_$(1)_nldm_2*.lib*))
ENGINE_SLOW_LIBS   = $(call corner_libs,SS) $(ENGINE_LIB_DIR)/fakeram_256x128.lib
ENGINE_FAST_LIBS   = $(filter-out %250407.lib.gz,$(call corner_libs,FF)) $(ENGINE_LIB_DIR)/fakeram_256x128.lib
ENGINE_TYPICAL_LIBS = $(call corner_libs,TT) $(ENGINE_LIB_DIR)/fakeram_256x128.lib

# $(call engine_view,CORNER,LIBS,OUT_DIR,DB,CLOCK_BUILT,EXTRA_VARIABLES)
engine_view = TECH_LEF=$(ENGINE_TECH_LEF) LEFS="$(ENGINE_LEFS)" LIBS="$(2)" DB=$(4) \
	SDC=$(3)/views.sdc PLACED_CLOCK=$(5) LIB=$(3)/eq_engine_$(1).lib $(6) FLOW_HOME=$(FLOW_HOME) \
	$(call layout_script,flow/eq_engine/views.tcl,$(3)/$(1).log)

$(ENGINE)/views/eq_engine.lef: $(ENGINE)/cts.def $(ENGINE_SDC) flow/eq_engine/views.tcl
	mkdir -p $(@D)
	grep -v set_driving_cell $(ENGINE_SDC) > $(@D)/views.sdc
	$(call engine_view,slow,$(ENGINE_SLOW_LIBS),$(@D),$(ENGINE_VIEW_DB),$(ENGINE_VIEW_CLOCK),LEF=$@)
	$(call engine_view,fast,$(ENGINE_FAST_LIBS),$(@D),$(ENGINE_VIEW_DB),$(ENGINE_VIEW_CLOCK))
	$(call engine_view,typical,$(ENGINE_TYPICAL_LIBS),$(@D),$(ENGINE_VIEW_DB),$(ENGINE_VIEW_CLOCK))

$(addprefix $(ENGINE)/views/eq_engine_,slow.lib fast.lib typical.lib): $(ENGINE)/views/eq_engine.lef

# slow-corner timing of the last placed or clocked stage
ENGINE_TIMING_DB    ?= $(ENGINE_RESULTS)/3_place.odb
ENGINE_TIMING_CLOCK ?= 0
eq_engine-timing:
	TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef LEFS="$(ENGINE_LEFS)" \
	  LIBS="$(ENGINE_SLOW_LIBS)" DB=$(ENGINE_TIMING_DB) SDC=$(ENGINE_SDC) PLACED_CLOCK=$(ENGINE_TIMING_CLOCK) \
	  FLOW_HOME=$(FLOW_HOME) $(call layout_script,flow/eq_engine/timing.tcl,$(ENGINE)/timing.rpt)

# equivalence of the last netlist with the RTL
# The radix stages and the transform read past the ends of some arrays,
# where the RTL gives x, so the netlist may hold any value there.
$(ENGINE)/equiv/pass: $(ENGINE)/last.v
	$(call equiv_check,eq_engine,$<,$(ENGINE)/synth/stages,$(ENGINE)/equiv,$(ENGINE_RTL),,,--x-any)
	touch $@

.PHONY: eq_engine-synth eq_engine-floorplan eq_engine-place eq_engine-cts eq_engine-grt
.PHONY: eq_engine-route eq_engine-final eq_engine-equiv eq_engine-views eq_engine-early eq_engine-check \
	eq_engine-floorplan-check eq_engine-floorplan-bad eq_engine-vt
.PHONY: eq_engine-timing eq_engine-front eq_engine-slack eq_engine-picture eq_engine-signoff ci-eq_engine
.PHONY: eq_engine-unit-sizes
eq_engine-synth: $(ENGINE)/synth/eq_engine.v
eq_engine-floorplan: $(ENGINE)/floorplan.def
eq_engine-place: $(ENGINE)/placed.def
eq_engine-cts: $(ENGINE)/cts.def
eq_engine-grt: $(ENGINE)/grt.def
eq_engine-route: $(ENGINE)/routed.def
eq_engine-final: $(ENGINE)/final/eq_engine.def
eq_engine-equiv: $(ENGINE)/equiv/pass
eq_engine-views: $(ENGINE)/views/eq_engine.lef

eq_engine-front:
	$(SIGNOFF) run signoff/eq_engine.toml --only lock,design,bench,coverage,mutants

eq_engine-early: $(ENGINE)/placed.def
	$(SIGNOFF) run signoff/eq_engine.toml --early $<

# The floorplan and scan targets are checked on the placed design, and the
# SLVT share on the routed one, since repair after placement changes it most.
# They are two targets, so that a listed miss of one does not leave out the
# other.
eq_engine-check: eq_engine-floorplan-check eq_engine-vt

eq_engine-floorplan-check: $(ENGINE)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --outline $(ENGINE)/flow/outline.json \
	  --config flow/eq_engine/config.mk

# The check must fail on the committed bad case, with each fault that the
# case was written to show.
eq_engine-floorplan-bad:
	@$(call expect_faults,tests/cases/floorplan_bad,$(PYTHON) scripts/check_floorplan.py \
	  --def tests/cases/floorplan_bad/placed.def --outline tests/cases/floorplan_bad/outline.json \
	  --config tests/cases/floorplan_bad/config.mk)

eq_engine-vt: $(ENGINE)/routed.def
	$(PYTHON) scripts/vt_share.py $<

eq_engine-slack:
	$(PYTHON) scripts/check_flow.py --logs $(ENGINE_LOGS) --reports $(ENGINE)/flow/reports/asap7/eq_engine/base \
	  --name eq_engine --pending signoff/pending

# congestion map of a global route trial on the placement, routed again by
# OpenROAD for its heat map
eq_engine-picture: $(ENGINE)/placed.def
	LEFS="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(ENGINE_LEFS)" \
	DEF=$< REPORT=$(ENGINE)/congestion.rpt HEATMAP=$(ENGINE)/congestion.csv \
	QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -threads $(NUM_CORES) flow/eq_engine/picture.tcl \
	  > $(ENGINE)/picture.log 2>&1
	$(PYTHON) scripts/heatmap_png.py --csv $(ENGINE)/congestion.csv --png runs/eq_engine_grt_trial.png --width 480

# cells of each engine unit synthesized alone, for the size breakdown in the
# specification
ENGINE_UNITS := xform radix_stage xform_cmul xform_twiddle xform_pair ep_solve ep_scalar mm \
	pam_dimension cavity sched cfg
eq_engine-unit-sizes:
	mkdir -p $(ENGINE)/unit_sizes
	@for unit in $(ENGINE_UNITS); do \
	  $(call unit_size,$$unit,$(ENGINE)/unit_sizes/$$unit.log,$(ENGINE_RTL)) || exit 1; \
	done

eq_engine-signoff: $(ENGINE)/final/eq_engine.def
	$(SIGNOFF) run signoff/eq_engine.toml

# The top's decks take the engine's GDS as checked only where a run of the
# engine passed drc and lvs on that same file (signoff/monrovia_eq.toml).
ENGINE_DECKS := $(BUILD)/so_eng_decks
$(ENGINE_DECKS)/report.json: $(ENGINE)/final/eq_engine.def
	$(SIGNOFF) run signoff/eq_engine.toml --only drc,lvs --out $(ENGINE_DECKS)

.PHONY: eq_engine-decks
eq_engine-decks: $(ENGINE_DECKS)/report.json

# Each step that misses stops CI unless signoff/pending lists it, and the
# steps after it still run, so that one miss does not hide another.
# The top's front checks run beside the engine's layout, and the engine's
# equivalence check beside the top's layout (flow/monrovia_eq/rules.mk), to
# keep CI within its time.
ci-eq_engine:
	$(MAKE) eq_engine-front
	$(MAKE) eq_engine-floorplan-bad
	$(MAKE) -j2 --no-print-directory ci-eq_engine-flow ci-monrovia_eq-front
	$(MAKE) eq_engine-early || $(call listed,eq_engine_early)
	$(MAKE) eq_engine-floorplan-check || $(call listed,eq_engine_floorplan)
	$(MAKE) eq_engine-vt || $(call listed,eq_engine_vt)
	$(MAKE) eq_engine-slack

ci-eq_engine-flow:
	{ $(MAKE) -j1 eq_engine-route && $(MAKE) --no-print-directory ci-prune-eq_engine; } || \
	  $(call listed,eq_engine_flow)

ci-eq_engine-equiv:
	$(MAKE) -j1 eq_engine-equiv || $(call listed,eq_engine_equiv)

# A whole CI run filled about 22 GB of disk with every stage's database, and
# a CI run ran out of disk at 54 minutes. Once a level is routed, and again
# once the engine's hand-off views are written, CI deletes the stage files
# that no later step reads: the databases between the saved stages, the
# timing ECO's working parasitics and the fill stage's copies. The stages a
# restart needs (3_place, 4_cts, 5_2_route, 5_2_route_pre_eco, 5_route) and
# 6_final stay. Other builds keep them all.
# $(call ci_prune,RESULTS_DIR,LAST_DATABASE)
CI_PRUNE_FILES := $(addsuffix .odb,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
	3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt \
	5_2_route_eco_slow 5_3_fillcell 6_1_fill) 6_1_merged.gds route.guide \
	$(foreach part,slow_before slow_repaired slow_kept slow both_before both,5_2_eco_$(part).spef)
ci_prune = test -s $(1)/$(2) && rm -f $(addprefix $(1)/,$(CI_PRUNE_FILES)) && df -h $(1) | tail -1

ci-prune-eq_engine:
	$(call ci_prune,$(ENGINE_RESULTS),5_route.odb)

.PHONY: ci-eq_engine-flow ci-eq_engine-equiv ci-prune-eq_engine

# The project's own sign-off scripts for the engine run after the sign-off
# command, with the same listed misses as in CI. The four-state check and the
# top's scripts are in the top's step (flow/monrovia_eq/rules.mk).
eq_engine-signoff-scripts:
	$(MAKE) eq_engine-floorplan-check || $(call listed,eq_engine_floorplan)
	$(MAKE) eq_engine-vt || $(call listed,eq_engine_vt)
	$(MAKE) eq_engine-scan || $(call listed,eq_engine_scan)

.PHONY: eq_engine-signoff-scripts

CI_STEPS      += ci-eq_engine
SIGNOFF_STEPS += eq_engine-signoff eq_engine-signoff-scripts
VIEW_STEPS    += eq_engine-views

# TOP LEVEL
-include flow/monrovia_eq/rules.mk
-include flow/checks.mk
-include flow/handoff.mk

# PROJECT TARGETS
ci:
	@for step in $(CI_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

signoff:
	@for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done

views: $(VIEW_STEPS)

FORCE:
