# SCAN SHIFT SIMULATION
# The netlists are read as the flow left them, so these targets never start a
# layout run. Cells are modelled from the SS Liberty of the three Vt flavours.
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS     = $(foreach vt,LVT RVT SLVT,$(foreach group,AO OA INVBUF SIMPLE SEQ, \
	$(firstword $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))

ENGINE_SCAN_NETLIST ?= $(ENGINE)/routed.v
ENGINE_STITCH_LOG   ?= $(ENGINE_LOGS)/3_3_place_gp.log
TOP_SCAN_NETLIST    ?= $(TOP)/routed.v
TOP_STITCH_LOG      ?= $(TOP_LOGS)/3_3_place_gp.log

# $(call scan_flush,DIR,NETLIST,TOP,TRACE_OPTIONS,MODEL_FILES,RAM_MODELS)
# The trace and the simulation may fail and the steps after them still run,
# because the report repeats the trace's findings and fails on any chain that
# did not come back whole.
scan_flush = rm -rf $(1) && mkdir -p $(1) && \
	$(PYTHON) scripts/cell_models.py $(addprefix --lib ,$(SCAN_LIBS)) --netlist $(2) \
	  --skip fakeram_256x128 --skip fakeram7_2048x39 --skip eq_engine --out $(1)/cells.v && \
	{ $(PYTHON) scripts/scan_flush.py trace --netlist $(2) --top $(3) $(4) \
	  --json $(1)/chains.json --bench $(1)/scan_chains.svh --model $(1)/$(3)_chains.v || true; } && \
	printf '%s\n' -I$(abspath $(1)) $(abspath $(1)/cells.v $(5) $(6) $(2)) \
	  $(abspath tb/scan/scan_flush_tb.sv) > $(1)/files.f && \
	{ ( $(call simulate,$(1)/files.f,scan_flush_tb,$(1)/sim.log) ) || true; } && \
	cat $(1)/sim.log.time && \
	$(PYTHON) scripts/scan_flush.py report --json $(1)/chains.json --log $(1)/sim.log

.PHONY: eq_engine-scan monrovia_eq-scan
eq_engine-scan:
	$(call scan_flush,$(ENGINE)/scan,$(ENGINE_SCAN_NETLIST),eq_engine, \
	  --stitch-log $(ENGINE_STITCH_LOG),,tb/unit/sram_256x128_model.sv)

# Each engine stands in as a model of its own chains, with the lengths and
# inversions traced from the hardened engine's netlist. The top's stitch log
# names its chains by their scan_in port.
monrovia_eq-scan:
	mkdir -p $(TOP)
	$(PYTHON) scripts/scan_flush.py trace --netlist $(ENGINE_SCAN_NETLIST) --top eq_engine \
	  --stitch-log $(ENGINE_STITCH_LOG) --json $(TOP)/engine_chains.json --model $(TOP)/eq_engine_chains.v
	$(call scan_flush,$(TOP)/scan,$(TOP_SCAN_NETLIST),monrovia_eq, \
	  --stitch-log $(TOP_STITCH_LOG) --macro eq_engine=$(TOP)/engine_chains.json, \
	  $(TOP)/eq_engine_chains.v,tb/unit/prior_ram_model.sv)

# RESET CHECK IN FOUR STATES
# Each level's RTL starts from unknown registers. XCHECK_TOP_RTL and
# XCHECK_ENGINE_RTL may name another copy of the RTL, and XCHECK_OPTIONS adds
# defines such as +define+NAME.
XCHECK             := $(BUILD)/xcheck
XCHECK_TOP_RTL    ?= $(RTL_FILES)
XCHECK_ENGINE_RTL ?= $(ENGINE_RTL)
XCHECK_OPTIONS    ?=

# $(call xcheck_run,LEVEL,RTL_FILES)
xcheck_run = printf '%s\n' $(XCHECK_OPTIONS) $(abspath $(XCHECK)/cells.v tb/unit/sram_256x128_model.sv \
	  tb/unit/prior_ram_model.sv $(2) tb/xcheck/$(1)_xcheck_tb.sv) > $(XCHECK)/$(1).f && \
	$(call simulate,$(XCHECK)/$(1).f,$(1)_xcheck_tb,$(XCHECK)/$(1).log) && \
	cat $(XCHECK)/$(1).log.time && \
	grep -q '^xcheck: pass, $(1),' $(XCHECK)/$(1).log && grep '^xcheck:' $(XCHECK)/$(1).log

.PHONY: xcheck
xcheck:
	rm -rf $(XCHECK) && mkdir -p $(XCHECK)
	$(PYTHON) scripts/cell_models.py --cell ICGx1_ASAP7_75t_R \
	  --lib $(firstword $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)) --out $(XCHECK)/cells.v
	$(call xcheck_run,eq_engine,$(XCHECK_ENGINE_RTL))
	$(call xcheck_run,monrovia_eq,$(XCHECK_TOP_RTL))

# ITERATION EXCESS OF TWO ALLOCATIONS
# Every ordered pair of sizes in one engine, at second-allocation delays a
# step apart, refined around the largest excess of each first size. Then the
# later outer iterations: equal pairs of every size over decoder delays a step
# apart, and unequal pairs at EXCESS_UNEQUAL_STEP. The later iterations alone
# run about 34,000 cases, some 14 minutes on three jobs. EXCESS_SIZES may
# name a few sizes for a shorter run, and EXCESS_OPTIONS adds options of the
# sweep script (--outer-only, --first-only, --outer 3).
EXCESS               := $(BUILD)/eq_engine/excess
EXCESS_STEP          ?= 16
EXCESS_UNEQUAL_STEP  ?= 256
EXCESS_JOBS          ?= 3
EXCESS_SIZES         ?=
EXCESS_OPTIONS       ?=

# $(call pair_bench_files,DIR,RTL_FILES)
pair_bench_files = rm -rf $(1) && mkdir -p $(1) && \
	$(PYTHON) scripts/cell_models.py --cell ICGx1_ASAP7_75t_R \
	  --lib $(firstword $(wildcard $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)) --out $(1)/cells.v && \
	printf '%s\n' $(abspath $(2) $(1)/cells.v tb/unit/sram_256x128_model.sv \
	  tb/unit/engine_pair_tb.sv) > $(1)/files.f

.PHONY: eq_engine-excess
eq_engine-excess:
	$(call pair_bench_files,$(EXCESS),$(ENGINE_RTL))
	$(PYTHON) scripts/excess_sweep.py --work $(EXCESS)/cases --jobs $(EXCESS_JOBS) --step $(EXCESS_STEP) \
	  --unequal-step $(EXCESS_UNEQUAL_STEP) \
	  --command "$(call bench_command,$(abspath $(EXCESS)/files.f),engine_pair_tb)" \
	  $(if $(EXCESS_SIZES),--sizes $(EXCESS_SIZES)) $(EXCESS_OPTIONS)

# DESCRIPTOR SEQUENCE
# Allocations given as SIZE:INNER:OUTER, offered in order to one engine, each
# to the first free slot, with the decoder answering SEQUENCE_DELAY cycles
# after each LLR set but the last. SEQUENCE_RTL may name another copy of the
# engine RTL.
SEQUENCE       := $(BUILD)/eq_engine/sequence
SEQUENCE_LIST  ?= 1536:4:4 1500:4:4 240:4:4
SEQUENCE_DELAY ?= 100
SEQUENCE_RTL   ?= $(ENGINE_RTL)

.PHONY: eq_engine-sequence
eq_engine-sequence:
	$(call pair_bench_files,$(SEQUENCE),$(SEQUENCE_RTL))
	printf '%s %s %s\n' $(subst :, ,$(SEQUENCE_LIST)) > $(SEQUENCE)/allocations.txt
	$(call bench_command,$(abspath $(SEQUENCE)/files.f),engine_pair_tb) \
	  +sequence=$(abspath $(SEQUENCE)/allocations.txt) +delay=$(SEQUENCE_DELAY) > $(SEQUENCE)/sim.log 2>&1 || true
	grep -E '^(ALLOCATION|SEQUENCE|ERROR)' $(SEQUENCE)/sim.log || true
	grep -q '^BENCH PASS' $(SEQUENCE)/sim.log
