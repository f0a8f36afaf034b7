# ENGINE HAND-OFF
# Final views of the routed engine, beside the placed views that let the top
# start early. Clocks are propagated, and the Liberty views are timed on the
# flow's extracted parasitics, one corner a session.
ENGINE_HANDOFF       := $(ENGINE)/handoff
ENGINE_FINAL_DB      ?= $(ENGINE_RESULTS)/6_final.odb
ENGINE_FINAL_SPEF    ?= $(ENGINE_RESULTS)/6_final.spef
ENGINE_FINAL_NETLIST ?= $(ENGINE)/final/eq_engine.v
ENGINE_FINAL_GDS     ?= $(ENGINE)/final/eq_engine.gds
ENGINE_HANDOFF_FILES := $(addprefix $(ENGINE_HANDOFF)/eq_engine,.lef .v .gds _func.sdc _shift.sdc \
	$(foreach corner,slow fast typical,_$(corner).lib _$(corner).spef))

# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# file, linked under each corner's name.
$(ENGINE_HANDOFF)/eq_engine.lef: $(ENGINE)/final/eq_engine.def $(ENGINE_SDC) constraints/eq_engine_shift.sdc \
		flow/eq_engine/views.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	grep -v set_driving_cell $(ENGINE_SDC) > $(@D)/views.sdc
	cp $(ENGINE_FINAL_SPEF) $(@D)/eq_engine_slow.spef
	ln -f $(@D)/eq_engine_slow.spef $(@D)/eq_engine_fast.spef
	ln -f $(@D)/eq_engine_slow.spef $(@D)/eq_engine_typical.spef
	$(call engine_view,slow,$(ENGINE_SLOW_LIBS),$(@D),$(ENGINE_FINAL_DB),1,LEF=$@ SPEF=$(@D)/eq_engine_slow.spef)
	$(call engine_view,fast,$(ENGINE_FAST_LIBS),$(@D),$(ENGINE_FINAL_DB),1,SPEF=$(@D)/eq_engine_fast.spef)
	$(call engine_view,typical,$(ENGINE_TYPICAL_LIBS),$(@D),$(ENGINE_FINAL_DB),1,SPEF=$(@D)/eq_engine_typical.spef)
	cp $(ENGINE_FINAL_NETLIST) $(@D)/eq_engine.v
	cp $(ENGINE_FINAL_GDS) $(@D)/eq_engine.gds
	cp $(ENGINE_SDC) $(@D)/eq_engine_func.sdc
	cp constraints/eq_engine_shift.sdc $(@D)/eq_engine_shift.sdc

$(filter-out %.lef,$(ENGINE_HANDOFF_FILES)): $(ENGINE_HANDOFF)/eq_engine.lef

.PHONY: eq_engine-handoff
eq_engine-handoff: $(ENGINE_HANDOFF_FILES)

VIEW_STEPS += eq_engine-handoff

# TOP HAND-OFF
# The routed top as one hard block: its merged GDS, an abstract whose mesh
# layers are the supply pins, one Liberty view a corner with the engines
# timed by their own views of that corner, the routed netlist, the SPEF, and
# the SDC of each mode as committed. The Liberty views are written like the
# engine's, one corner a session from an SDC without the driving cells.
TOP_HANDOFF       := $(TOP)/handoff
TOP_FINAL_DB      ?= $(TOP_RESULTS)/6_final.odb
TOP_FINAL_SPEF    ?= $(TOP_RESULTS)/6_final.spef
TOP_FINAL_NETLIST ?= $(TOP)/final/monrovia_eq.v
TOP_FINAL_GDS     ?= $(TOP)/final/monrovia_eq.gds
TOP_HANDOFF_FILES := $(addprefix $(TOP_HANDOFF)/monrovia_eq,.lef .v .gds _func.sdc _shift.sdc \
	$(foreach corner,slow fast typical,_$(corner).lib _$(corner).spef))
TOP_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/monrovia_eq/config.mk)
TOP_VIEW_LEFS      = $(TOP_CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(ENGINE_VIEWS)/eq_engine.lef

# $(call top_view,CORNER,LIBS[,EXTRA_VARIABLES])
top_view = TECH_LEF=$(ENGINE_TECH_LEF) LEFS="$(TOP_VIEW_LEFS)" \
	LIBS="$(2) $(ENGINE_LIB_DIR)/fakeram7_2048x39.lib $(ENGINE_VIEWS)/eq_engine_$(1).lib" DB=$(TOP_FINAL_DB) \
	SDC=$(TOP_HANDOFF)/views.sdc SPEF=$(TOP_HANDOFF)/monrovia_eq_$(1).spef LIB=$(TOP_HANDOFF)/monrovia_eq_$(1).lib \
	MAX_ROUTING_LAYER=$(TOP_ROUTING_LAYER) FLOW_HOME=$(FLOW_HOME) $(3) \
	$(call layout_script,flow/monrovia_eq/views.tcl,$(TOP_HANDOFF)/$(1).log)

$(TOP_HANDOFF)/monrovia_eq.lef: $(TOP)/final/monrovia_eq.def $(TOP_SDC) constraints/monrovia_eq_shift.sdc \
		flow/monrovia_eq/views.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SDC) > $(@D)/views.sdc
	cp $(TOP_FINAL_SPEF) $(@D)/monrovia_eq_slow.spef
	ln -f $(@D)/monrovia_eq_slow.spef $(@D)/monrovia_eq_fast.spef
	ln -f $(@D)/monrovia_eq_slow.spef $(@D)/monrovia_eq_typical.spef
	$(call top_view,slow,$(call corner_libs,SS),LEF=$@)
	$(call top_view,fast,$(filter-out %250407.lib.gz,$(call corner_libs,FF)))
	$(call top_view,typical,$(call corner_libs,TT))
	cp $(TOP_FINAL_NETLIST) $(@D)/monrovia_eq.v
	cp $(TOP_FINAL_GDS) $(@D)/monrovia_eq.gds
	cp $(TOP_SDC) $(@D)/monrovia_eq_func.sdc
	cp constraints/monrovia_eq_shift.sdc $(@D)/monrovia_eq_shift.sdc

$(filter-out %.lef,$(TOP_HANDOFF_FILES)): $(TOP_HANDOFF)/monrovia_eq.lef

.PHONY: monrovia_eq-handoff
monrovia_eq-handoff: $(TOP_HANDOFF_FILES)

VIEW_STEPS += monrovia_eq-handoff

# COMMITTED VIEWS
# The abstract and the three Liberty views of each level are committed under
# handoff/ (handoff/README.rst). This step writes them from the hand-off sets
# into build/views, with the writer's first comment line replaced by one that
# names the step, and the sign-off command's rebuilt check holds the
# committed copies to these (signoff/*.toml, [[rebuilt]]). After a new
# layout: make committed-views, then copy build/views/ over handoff/.
VIEWS_OUT      := $(BUILD)/views
VIEW_HEADER    := Hand-off view written by make committed-views from the routed layout; not edited by hand.
ENGINE_VIEW_FILES := $(addprefix $(VIEWS_OUT)/eq_engine/eq_engine,.lef _slow.lib _typical.lib _fast.lib)
TOP_VIEW_FILES    := $(addprefix $(VIEWS_OUT)/monrovia_eq/monrovia_eq,.lef _slow.lib _typical.lib _fast.lib)

# $(call committed_view,SOURCE,TARGET,COMMENT_START,COMMENT_END)
committed_view = mkdir -p $(dir $(2)) && \
	sed '1s|^$(3) *generated-by:.*$$|$(3) $(VIEW_HEADER)$(4)|' $(1) > $(2).tmp && \
	head -1 $(2).tmp | grep -qF 'make committed-views' && mv $(2).tmp $(2)

$(filter %.lef,$(ENGINE_VIEW_FILES)): $(VIEWS_OUT)/eq_engine/%: $(ENGINE_HANDOFF)/%
	$(call committed_view,$<,$@,#,)
$(filter %.lib,$(ENGINE_VIEW_FILES)): $(VIEWS_OUT)/eq_engine/%: $(ENGINE_HANDOFF)/%
	$(call committed_view,$<,$@,/\*, */)
$(filter %.lef,$(TOP_VIEW_FILES)): $(VIEWS_OUT)/monrovia_eq/%: $(TOP_HANDOFF)/%
	$(call committed_view,$<,$@,#,)
$(filter %.lib,$(TOP_VIEW_FILES)): $(VIEWS_OUT)/monrovia_eq/%: $(TOP_HANDOFF)/%
	$(call committed_view,$<,$@,/\*, */)

.PHONY: committed-views
committed-views: $(ENGINE_VIEW_FILES) $(TOP_VIEW_FILES)

VIEW_STEPS += committed-views

# Each level's sign-off run reads them in its rebuilt check.
eq_engine-signoff: $(ENGINE_VIEW_FILES)
monrovia_eq-signoff: $(TOP_VIEW_FILES)

# FLAT TIMING
# Both levels' routed netlists linked together, each engine copy with the
# engine's SPEF under its instance, in every mode at the slow and fast
# corners, one session each. A session stops on a file that it can't read,
# on loaded drivers without parasitics and on a report that it can't parse.
TOP_FLAT             := $(TOP)/flat
TOP_FLAT_NETLIST     ?= $(TOP)/final/monrovia_eq.v
TOP_FLAT_SPEF        ?= $(TOP_RESULTS)/6_final.spef
FLAT_MAX_UNANNOTATED ?= 0
FLAT_MODES           := func shift
FLAT_CORNERS         := slow fast
flat_libs = $(call corner_libs,$(1)) $(addprefix $(ENGINE_LIB_DIR)/,fakeram7_2048x39.lib fakeram_256x128.lib)

# $(call flat_session,MODE,CORNER,LIBS)
flat_session = LIBS="$(3)" TOP_NETLIST=$(TOP_FLAT_NETLIST) TOP_SPEF=$(TOP_FLAT_SPEF) \
	ENGINE_NETLIST=$(ENGINE_HANDOFF)/eq_engine.v ENGINE_SPEF=$(ENGINE_HANDOFF)/eq_engine_$(2).spef ENGINE_COUNT=4 \
	SDC=constraints/monrovia_eq_$(1).sdc MODE=$(1) CORNER=$(2) MAX_UNANNOTATED=$(FLAT_MAX_UNANNOTATED) \
	REPORT=$(TOP_FLAT)/$(1)_$(2).rpt SUMMARY=$(TOP_FLAT)/$(1)_$(2).sum \
	$(call layout_script,flow/monrovia_eq/flat_timing.tcl,$(TOP_FLAT)/$(1)_$(2).log)

$(TOP_FLAT)/summary.txt: $(TOP)/final/monrovia_eq.def $(ENGINE_HANDOFF)/eq_engine.lef flow/monrovia_eq/flat_timing.tcl \
		$(foreach mode,$(FLAT_MODES),constraints/monrovia_eq_$(mode).sdc)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call flat_session,func,slow,$(call flat_libs,SS))
	$(call flat_session,func,fast,$(filter-out %250407.lib.gz,$(call flat_libs,FF)))
	$(call flat_session,shift,slow,$(call flat_libs,SS))
	$(call flat_session,shift,fast,$(filter-out %250407.lib.gz,$(call flat_libs,FF)))
	cat $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(@D)/$(mode)_$(corner).sum)) > $@

# Negative setup or hold slack fails the target after the summary is written.
.PHONY: monrovia_eq-flat
monrovia_eq-flat: $(TOP_FLAT)/summary.txt
	@grep -v ' path ' $<
	@awk '$$3 == "setup_wns" && ($$4 < 0 || $$10 < 0) { miss = 1 } END { exit miss }' $< || \
	  { echo "flat timing: negative slack, see $(TOP_FLAT)"; exit 1; }

# In make signoff a listed miss lets the later steps run, as in CI.
.PHONY: monrovia_eq-flat-step
monrovia_eq-flat-step:
	$(MAKE) monrovia_eq-flat || $(call listed,monrovia_eq_flat)

SIGNOFF_STEPS += monrovia_eq-flat-step

# GDS AT BOTH LEVELS
# The top's GDS must hold every engine copy with the engine's own layout.
.PHONY: monrovia_eq-gds-check
monrovia_eq-gds-check: $(TOP)/final/monrovia_eq.def $(ENGINE)/final/eq_engine.def
	$(PYTHON) flow/monrovia_eq/gds_check.py --top-gds $(TOP)/final/monrovia_eq.gds --top monrovia_eq \
	  --block-gds $(ENGINE)/final/eq_engine.gds --block eq_engine --copies 4

.PHONY: monrovia_eq-gds-step
monrovia_eq-gds-step:
	$(MAKE) monrovia_eq-gds-check || $(call listed,monrovia_eq_gds)

SIGNOFF_STEPS += monrovia_eq-gds-step

# ENGINE OUTPUT LOADS
# The load that each engine output pin drives in the top's routed layout, at
# the slow corner on the top's extracted parasitics. The largest sets the
# engine's output load in its constraints and port budgets.
.PHONY: monrovia_eq-engine-loads
monrovia_eq-engine-loads: $(TOP)/final/monrovia_eq.def
	mkdir -p $(TOP)/engine_loads
	LIBS="$(call flat_libs,SS) $(ENGINE_VIEWS)/eq_engine_slow.lib" TOP_NETLIST=$(TOP_FLAT_NETLIST) \
	  TOP_SPEF=$(TOP_FLAT_SPEF) REPORT=$(TOP)/engine_loads/loads.txt \
	  $(call layout_script,flow/monrovia_eq/engine_loads.tcl,$(TOP)/engine_loads/loads.log)
	@grep "largest engine output load" $(TOP)/engine_loads/loads.log
