TOP          := $(BUILD)/monrovia_eq
TOP_RESULTS  := $(TOP)/flow/results/asap7/monrovia_eq/base
TOP_LOGS     := $(TOP)/flow/logs/asap7/monrovia_eq/base
TOP_REPORTS  := $(TOP)/flow/reports/asap7/monrovia_eq/base
TOP_SDC      := constraints/monrovia_eq_func.sdc
TOP_FLOW_SDC := flow/common/flow_scan.sdc flow/monrovia_eq/flow_port_hold.sdc flow/monrovia_eq/flow_scan_bound.sdc
TOP_ECO_SDC  := flow/common/flow_scan.sdc flow/monrovia_eq/flow_scan_hold.sdc flow/monrovia_eq/flow_scan_bound.sdc
TOP_CONFIG   := flow/monrovia_eq/config.mk $(TOP_SDC) $(TOP_FLOW_SDC) $(TOP_ECO_SDC) flow/common/pre_floorplan.tcl $(LAYOUT_TOOL_SETTINGS) $(TOP_LAYOUT_TOOL_SETTINGS)

# The hardened engine's abstract and timing views, one Liberty file a corner,
# taken from the routed engine. The early views of the engine's clock tree
# gave a clock latency over the routed engine's, so a top balanced to them
# missed hold at sign-off.
ENGINE_VIEWS ?= $(ENGINE)/handoff
TOP_ENGINE_VIEWS := $(addprefix $(ENGINE_VIEWS)/,eq_engine.lef eq_engine_slow.lib eq_engine_fast.lib eq_engine_typical.lib)

TOP_FLOORPLAN_TCL := $(addprefix flow/monrovia_eq/,outline.py pins.tcl macros.tcl taps.tcl pdn.tcl pdn_check.tcl) flow/common/scan_swap.tcl
TOP_PLACE_TCL     := $(addprefix flow/monrovia_eq/,global_place.tcl scan_stitch.tcl engine_spill.tcl port_buffers.tcl channels.tcl clock.tcl repair.tcl)
TOP_FLOW_VARS     := ENGINE_VIEWS=$(abspath $(ENGINE_VIEWS)) $(TOP_TOOL_VARS)

# synthesis, with each engine as a black box that its slow view times
# (tools/synth.tcl reads the Liberty files named in SYNTH_EXTRA_LIBS)
$(TOP)/synth.sum: $(TOP_ENGINE_VIEWS) FORCE
	@$(call content_stamp,$(RTL_FILES) $(TOP_SDC) $(ENGINE_VIEWS)/eq_engine_slow.lib tools/synth.tcl $(wildcard tools/synth_margin_monrovia_eq.sdc))

# The library is set in the recipe's own shell, since a target-specific
# export would reach the engine's synthesis among the prerequisites too.
$(TOP)/synth/monrovia_eq.v: $(TOP)/synth.sum
	export SYNTH_EXTRA_LIBS=$(ENGINE_VIEWS)/eq_engine_slow.lib; \
	$(call synthesize,monrovia_eq,$(TOP)/synth,$(TOP_SDC),$(RTL_FILES))

# outline from the engine abstract
$(TOP)/flow/outline.mk: $(ENGINE_VIEWS)/eq_engine.lef flow/monrovia_eq/outline.py
	mkdir -p $(@D)
	$(PYTHON) flow/monrovia_eq/outline.py --lef $< --out $(TOP)/flow/outline

# floorplan: engines, prior buffers, pins, taps and grid
$(TOP)/floorplan.sum: $(TOP)/synth/monrovia_eq.v $(TOP)/flow/outline.mk FORCE
	@$(call content_stamp,$(filter-out FORCE,$^) $(TOP_CONFIG) $(TOP_FLOORPLAN_TCL))

$(TOP)/floorplan.def: $(TOP)/floorplan.sum
	mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/monrovia_eq.v $(TOP_RESULTS)/1_2_yosys.v
	cat $(TOP_SDC) $(TOP_FLOW_SDC) > $(TOP)/flow/flow.sdc
	cp $(TOP)/flow/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow_make,monrovia_eq) $(TOP_FLOW_VARS) do-1_synth do-floorplan
	DB=$(TOP_RESULTS)/2_floorplan.odb DEF=$@ NETLIST=$(TOP)/floorplan.v \
	  $(call layout_script,flow/monrovia_eq/export.tcl,$(TOP)/floorplan_export.log)
	cp $(TOP)/floorplan.v $(TOP)/last.v

# placement
# The scan stitch runs inside placement, after global placement.
$(TOP)/place.sum: $(TOP)/floorplan.def FORCE
	@$(call content_stamp,$< $(TOP_CONFIG) flow/monrovia_eq/global_place.tcl flow/monrovia_eq/scan_stitch.tcl flow/monrovia_eq/engine_spill.tcl flow/monrovia_eq/port_buffers.tcl flow/monrovia_eq/channels.tcl)

$(TOP)/placed.def: $(TOP)/place.sum
	$(call flow_make,monrovia_eq) $(TOP_FLOW_VARS) do-place
	DB=$(TOP_RESULTS)/3_place.odb DEF=$@ NETLIST=$(TOP)/placed.v \
	  $(call layout_script,flow/monrovia_eq/export.tcl,$(TOP)/place_export.log)
	cp $(TOP)/placed.v $(TOP)/last.v

# clock tree and timing repair
$(TOP)/cts.sum: $(TOP)/placed.def FORCE
	@$(call content_stamp,$< $(TOP_CONFIG) $(TOP_PLACE_TCL) $(TOP_CTS_SETTINGS))

$(TOP)/cts.def: $(TOP)/cts.sum
	$(call flow_make,monrovia_eq) $(TOP_FLOW_VARS) do-cts
	DB=$(TOP_RESULTS)/4_cts.odb DEF=$@ NETLIST=$(TOP)/cts.v \
	  $(call layout_script,flow/monrovia_eq/export.tcl,$(TOP)/cts_export.log)
	cp $(TOP)/cts.v $(TOP)/last.v

# global and detailed routing
$(TOP)/grt.def: $(TOP)/cts.def
	$(call flow_make,monrovia_eq) $(TOP_FLOW_VARS) do-5_1_grt
	DB=$(TOP_RESULTS)/5_1_grt.odb DEF=$@ \
	  $(call layout_script,flow/monrovia_eq/export.tcl,$(TOP)/grt_export.log)

# Detailed routing is saved as it left the router, so that the timing ECO
# below restarts from it alone.
$(TOP)/droute.sum: $(TOP)/grt.def
	$(call flow_make,monrovia_eq) $(TOP_FLOW_VARS) do-5_2_route
	cp $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_2_route_pre_eco.odb
	sha256sum $(TOP_RESULTS)/5_2_route_pre_eco.odb > $@

# timing ECO on the routed database, then fill
$(TOP)/eco.sum: $(TOP)/droute.sum FORCE
	@$(call content_stamp,$< $(ECO_SCRIPT) flow/common/slvt_recover.tcl flow/common/hold_trim.tcl flow/monrovia_eq/eco_port_hold.tcl $(TOP_CONFIG))

# The ECO reads the port budgets again on extracted wires, so it also repairs
# hold at the data ports and the scan inputs, which the flow's own
# constraints leave out.
$(TOP)/routed.def: $(TOP)/eco.sum
	cat $(TOP_SDC) $(TOP_ECO_SDC) > $(TOP)/flow/eco.sdc
	$(call eco_timing,monrovia_eq,$(TOP)/flow/eco.sdc,$(TOP_FLOW_VARS))
	$(call flow_make,monrovia_eq) $(TOP_FLOW_VARS) do-5_3_fillcell do-5_route do-5_route.sdc
	DB=$(TOP_RESULTS)/5_route.odb DEF=$@ NETLIST=$(TOP)/routed.v \
	  $(call layout_script,flow/monrovia_eq/export.tcl,$(TOP)/route_export.log)
	cp $(TOP)/routed.v $(TOP)/last.v

# final database and GDS
# The engine's own GDS is merged in, so the top waits for the engine's final
# stage here.
$(TOP)/final/monrovia_eq.def: $(TOP)/routed.def $(ENGINE)/final/eq_engine.def
	$(call flow_make,monrovia_eq) $(TOP_FLOW_VARS) ADDITIONAL_GDS=$(abspath $(ENGINE)/final/eq_engine.gds) \
	  do-finish do-gds
	mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.gds $(@D)/monrovia_eq.gds
	cp $(TOP_RESULTS)/6_final.v $(@D)/monrovia_eq.v

# bump feed points for the drop analysis, read off the M9 straps
# The table is committed in the sign-off configuration, so CI checks it
# against the floorplan of each run: a table left from an earlier outline had
# fed only the south-west 716 x 352 um of the die.
monrovia_eq-bumps: $(TOP)/floorplan.def
	$(PYTHON) flow/monrovia_eq/bumps.py --def $< --toml signoff/monrovia_eq.toml

monrovia_eq-bumps-check: $(TOP)/floorplan.def
	$(PYTHON) flow/monrovia_eq/bumps.py --def $< --toml signoff/monrovia_eq.toml --check

# layout picture of the last database that was exported
monrovia_eq-picture:
	LEFS="$(abspath $(FLOW_HOME))/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(ENGINE_VIEWS)/eq_engine.lef" \
	DEF=$(lastword $(wildcard $(TOP)/floorplan.def $(TOP)/placed.def $(TOP)/cts.def $(TOP)/routed.def)) \
	IMAGE=$(abspath runs/monrovia_eq_floorplan.png) WIDTH=900 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/monrovia_eq/picture.tcl > $(TOP)/picture.log 2>&1

.PHONY: monrovia_eq-synth monrovia_eq-floorplan monrovia_eq-place monrovia_eq-cts monrovia_eq-grt
.PHONY: monrovia_eq-route monrovia_eq-final monrovia_eq-equiv monrovia_eq-early monrovia_eq-front
.PHONY: monrovia_eq-slack monrovia_eq-check monrovia_eq-floorplan-check monrovia_eq-floorplan-bad monrovia_eq-vt
.PHONY: monrovia_eq-signoff monrovia_eq-signoff-scripts monrovia_eq-bumps monrovia_eq-bumps-check monrovia_eq-picture ci-monrovia_eq
monrovia_eq-synth: $(TOP)/synth/monrovia_eq.v
monrovia_eq-floorplan: $(TOP)/floorplan.def
monrovia_eq-place: $(TOP)/placed.def
monrovia_eq-cts: $(TOP)/cts.def
monrovia_eq-grt: $(TOP)/grt.def
monrovia_eq-route: $(TOP)/routed.def
monrovia_eq-final: $(TOP)/final/monrovia_eq.def

monrovia_eq-equiv: $(TOP)/last.v
	$(call equiv_check,monrovia_eq,$<,$(TOP)/synth/stages,$(TOP)/equiv,$(RTL_FILES),eq_engine,clk reg_clk)

monrovia_eq-front:
	$(SIGNOFF) run signoff/monrovia_eq.toml --only lock,design,bench,coverage,mutants

monrovia_eq-early: $(TOP)/placed.def
	$(SIGNOFF) run signoff/monrovia_eq.toml --early $<

# The floorplan and scan targets are checked on the placed top, with the
# figures read from the flow's settings, the sign-off limits, the
# specification's port table and the macros' views. The SLVT share is
# checked on the routed top.
monrovia_eq-check: monrovia_eq-floorplan-check monrovia_eq-vt

TOP_CELL_LEFS := $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

# $(call top_floorplan_check,DEF,OUTLINE,CONFIG)
top_floorplan_check = $(PYTHON) scripts/check_floorplan.py --level top --def $(1) --outline $(2) --config $(3) \
	--design designs/monrovia_eq.json --limits signoff/monrovia_eq.limits.toml \
	--outline-script flow/monrovia_eq/outline.py --platform $(FLOW_HOME)/platforms/asap7 \
	--views $(abspath $(ENGINE_VIEWS)) $(addprefix --lef ,$(TOP_CELL_LEFS))

monrovia_eq-floorplan-check: $(TOP)/placed.def
	$(call top_floorplan_check,$<,$(TOP)/flow/outline.json,flow/monrovia_eq/config.mk)

# The check must fail on the committed bad case, with each fault that the
# case was written to show.
monrovia_eq-floorplan-bad:
	@$(call expect_faults,tests/cases/floorplan_bad_top,$(call top_floorplan_check, \
	  tests/cases/floorplan_bad_top/placed.def,tests/cases/floorplan_bad_top/outline.json, \
	  tests/cases/floorplan_bad_top/config.mk))

monrovia_eq-vt: $(TOP)/routed.def
	$(PYTHON) scripts/vt_share.py $<

monrovia_eq-slack:
	$(PYTHON) scripts/check_flow.py --logs $(TOP_LOGS) --reports $(TOP_REPORTS) \
	  --name monrovia_eq --pending signoff/pending

monrovia_eq-signoff: $(TOP)/final/monrovia_eq.def $(ENGINE_DECKS)/report.json
	$(SIGNOFF) run signoff/monrovia_eq.toml

# The top's drop analysis joins each engine's supply pin to one node in the
# middle of each of its M6 stripes, so a stripe's whole current enters the
# top's grid there. This run gives the same check an analysis copy of the
# engine's abstract whose stripes are cut half-way between the engine's own
# M5 straps, so that each piece carries the current of one strap crossing, at
# the crossing (scripts/supply_pieces.py). The hand-off abstract is not cut.
TOP_IR_VIEWS := $(ENGINE)/ir_views
TOP_IR_SPREAD := $(BUILD)/so_top_ir_spread

monrovia_eq-ir-spread: $(TOP)/final/monrovia_eq.def $(ENGINE)/final/eq_engine.def
	rm -rf $(TOP_IR_VIEWS) && mkdir -p $(TOP_IR_VIEWS)
	$(PYTHON) scripts/supply_pieces.py --lef $(ENGINE_VIEWS)/eq_engine.lef --def $(ENGINE)/final/eq_engine.def \
	  --out $(TOP_IR_VIEWS)/eq_engine.lef
	for view in eq_engine_slow.lib eq_engine_typical.lib eq_engine_fast.lib; do \
	  ln -s $(abspath $(ENGINE_VIEWS))/$$view $(TOP_IR_VIEWS)/$$view || exit 1; done
	$(SIGNOFF) run signoff/monrovia_eq.toml --only ir -D engine_views=$(abspath $(TOP_IR_VIEWS)) --out $(TOP_IR_SPREAD)

.PHONY: monrovia_eq-ir-spread

# The project's own sign-off scripts for the top and the four-state check of
# both levels run after the sign-off command, with the same listed misses as
# in CI. Flat timing and the GDS check follow as steps of their own
# (flow/handoff.mk).
monrovia_eq-signoff-scripts:
	$(MAKE) monrovia_eq-floorplan-check || $(call listed,monrovia_eq_floorplan)
	$(MAKE) monrovia_eq-vt || $(call listed,monrovia_eq_vt)
	$(MAKE) monrovia_eq-bumps-check || $(call listed,monrovia_eq_bumps)
	$(MAKE) monrovia_eq-scan || $(call listed,monrovia_eq_scan)
	$(MAKE) monrovia_eq-ir-spread || $(call listed,monrovia_eq_ir_spread)
	$(MAKE) xcheck || $(call listed,xcheck)

ci-monrovia_eq:
	$(MAKE) monrovia_eq-floorplan-bad
	$(MAKE) -j2 --no-print-directory ci-eq_engine-equiv ci-monrovia_eq-flow
	$(MAKE) monrovia_eq-early || $(call listed,monrovia_eq_early)
	$(MAKE) monrovia_eq-floorplan-check || $(call listed,monrovia_eq_floorplan)
	$(MAKE) monrovia_eq-vt || $(call listed,monrovia_eq_vt)
	$(MAKE) monrovia_eq-bumps-check || $(call listed,monrovia_eq_bumps)
	$(MAKE) monrovia_eq-slack
	$(MAKE) monrovia_eq-equiv || $(call listed,monrovia_eq_equiv)
	$(MAKE) xcheck || $(call listed,xcheck)
	$(MAKE) eq_engine-scan || $(call listed,eq_engine_scan)
	$(MAKE) monrovia_eq-scan || $(call listed,monrovia_eq_scan)

ci-monrovia_eq-front:
	$(MAKE) -j1 monrovia_eq-front

# The engine's stage files are pruned once its hand-off views are written
# (ci_prune in the Makefile), the top's once it is routed.
ci-monrovia_eq-flow:
	{ $(MAKE) -j1 eq_engine-handoff && $(MAKE) --no-print-directory ci-prune-eq_engine && \
	  $(MAKE) -j1 monrovia_eq-route && \
	  $(MAKE) --no-print-directory ci-prune-monrovia_eq; } || $(call listed,monrovia_eq_flow)

ci-prune-monrovia_eq:
	$(call ci_prune,$(TOP_RESULTS),5_route.odb)

.PHONY: ci-monrovia_eq-flow ci-monrovia_eq-front ci-prune-monrovia_eq

CI_STEPS      += ci-monrovia_eq
SIGNOFF_STEPS += monrovia_eq-signoff monrovia_eq-signoff-scripts
