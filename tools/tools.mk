# ---------------------------------------------------------------
# tools.mk  tool commands of the awg flow
# ---------------------------------------------------------------

GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck
POPPY    ?= poppy
SIMULATOR ?= $(POPPY)
THREADS  ?= 8

# ===============================================================
# Synthesis
# ===============================================================

# $(1) output folder, $(2) MODES
define synthesize
	mkdir -p $(1)
	$(GATESYN) tools/synth.tcl $(1) $(2) $(SDC_FUNC) $(RTL_FILES) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	cat $(1)/synth_counts.txt
endef

# ===============================================================
# Layout
# ===============================================================

# Messages by which the layout tool tells of a constraint that matches
# nothing: an object not found, or an exception left with an empty list.
UNMATCHED := \[WARNING STA-0(3[4-9][0-9]|47[0-9])\]

# $(1) stage script, $(2) constraints, $(3) log; a stage with an unmatched
# constraint fails.
define layout
	mkdir -p $(PLACE_DIR) $(LOG_DIR)
	FLOW_BUILD=$(PLACE_DIR) FLOW_SDC=$(2) FLOW_NETLIST=$(SYNTH_DIR)/awg.v FLOW_MODE=$(notdir $(basename $(2))) \
	    $(LAYPNR) -threads $(THREADS) -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	! grep -E "$(UNMATCHED)" $(3)
endef

ROUTE_CHECKS := tools/route_checks.tcl

# The router accepts edges over their adjusted capacity, while tracks are
# still free, with only a note. The global routing stage fails on that note.
GROUTE_OVERFLOW  := \[INFO GRT-9010\]
OVERFLOW_EXCERPT := tools/excerpts/groute_overflow.log

# $(1) log of global routing
define overflow_free
	! grep -E "$(GROUTE_OVERFLOW)" $(1)
endef

# $(1) stage script, $(2) constraints, $(3) log, for the stages after
# placement; they read both modes' constraints and both corners.
define route_stage
	mkdir -p $(ROUTE_DIR) $(LOG_DIR)
	FLOW_PLACE=$(PLACE_DIR) FLOW_ROUTE=$(ROUTE_DIR) FLOW_BUILD=$(ROUTE_DIR) FLOW_FINAL_DEF=$(FINAL_DIR)/awg.def \
	FLOW_SDC=$(2) FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_MODE=$(notdir $(basename $(2))) FLOW_NETLIST=$(SYNTH_DIR)/awg.v \
	FLOW_ROUTE_CHECKS=$(ROUTE_CHECKS) \
	    $(LAYPNR) -threads $(THREADS) -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	! grep -E "$(UNMATCHED)" $(3)
endef

# ===============================================================
# Equivalence
# ===============================================================

comma := ,
space := $(subst ,, )

# The checker refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level down.
EQ_DIR    = $(realpath $(dir $(BUILD)))/$(notdir $(BUILD))/equivalence
EQ_BUDGET ?= 600

define equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top awg -G MODES=$(MODES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	FLOW_BUILD=$(PLACE_DIR) FLOW_SDC=$(SDC_FUNC) FLOW_NETLIST=$(EQ_DIR)/in/placed.v \
	    $(LAYPNR) -threads $(THREADS) -exit flow/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/netlist.log; exit 1; }
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" tools/eqcheck_job.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(EQ_DIR)/run.log; \
	    test $$status -eq 0
endef

# ===============================================================
# Scan shift and reset simulations
# ===============================================================

SIM_THREADS       ?= 4
SCAN_SIMULATOR    ?= $(SIMULATOR) sim -nospecify --top awg_scan_tb --threads $(SIM_THREADS)
XCHECK_SIMULATOR  ?= $(SIMULATOR) sim -nospecify --top awg_xcheck_tb --threads $(SIM_THREADS)

# The capture driver fills in the top of each of its benches. Builds are
# held to the same threads, since they otherwise take every core.
CAPTURE_SIMULATOR ?= $(SIMULATOR) sim -nospecify --top {top} --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# The bench with the release 1.1 shadow bound in. The second start sets
# every register and memory word to 0, so that no compared value is
# unknown on both sides.
SHADOW_SIMULATOR  ?= $(SIMULATOR) sim -nospecify --top awg_tb --threads $(SIM_THREADS)
SHADOW_ZERO_START ?= --x-initial 0

# $(1) script, $(2) netlist written, $(3) log
define scan_netlist
	mkdir -p $(dir $(2))
	FLOW_BUILD=$(PLACE_DIR) FLOW_SDC=$(SDC_FUNC) FLOW_NETLIST=$(2) \
	    $(LAYPNR) -threads $(SIM_THREADS) -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# $(1) script, $(2) database, $(3) netlist written, $(4) log
define scan_netlist_from
	mkdir -p $(dir $(3))
	FLOW_BUILD=$(dir $(2)) FLOW_DATABASE=$(2) FLOW_SDC=$(SDC_FUNC) FLOW_NETLIST=$(3) \
	    $(LAYPNR) -threads $(SIM_THREADS) -exit $(1) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

# ===============================================================
# Hand-off views
# ===============================================================

# $(1) script, $(2) log, $(3) further settings of the session, such as
# its corner. Each session loads one corner at most, so that no view
# takes another corner's delays.
define view_stage
	mkdir -p $(dir $(2)) $(VIEW_WORK)
	FLOW_BUILD=$(VIEW_WORK) FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_MODEL_SDC=$(VIEW_MODEL_SDC) \
	FLOW_VIEW_SOURCE=$(VIEW_SOURCE) FLOW_VIEW_DIR=$(VIEW_DIR) FLOW_VIEW_WORK=$(VIEW_WORK) $(3) \
	    $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
	! grep -E "$(UNMATCHED)" $(2)
endef

# $(1) script, $(2) log, $(3) settings of the session. A drawing that walks
# wires is written by the layout tool, whose database commands include the
# wire shape iterator that openroad's Tcl lacks.
define drawing_stage
	mkdir -p $(dir $(2))
	$(3) $(LAYPNR) -threads $(THREADS) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# ===============================================================
# Equivalence of a routed database
# ===============================================================

# $(1) RTL files, $(2) routed database, $(3) synthesis folder whose stage
# hints name the registers, $(4) work folder under the real build folder.
# The proof holds scan_en low and takes the scan outputs off both sides.
define routed_equivalence
	rm -rf $(4) && mkdir -p $(4)/in
	$(GATESYN) ref --top awg -G MODES=$(MODES) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	    -o $(4)/in/ref.v $(1) > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	FLOW_BUILD=$(4) FLOW_DATABASE=$(2) FLOW_SDC=$(SDC_FUNC) FLOW_NETLIST=$(4)/in/routed.v \
	    $(LAYPNR) -threads $(THREADS) -exit scripts/eq_netlist.tcl > $(4)/netlist.log 2>&1 \
	    || { tail -20 $(4)/netlist.log; exit 1; }
	cp -r $(3)/stages $(4)/in/stages
	sed -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" tools/eqcheck_routed_job.yaml > $(4)/job.yaml
	cd $(4) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(4)/run.log; \
	    test $$status -eq 0
endef

# ===============================================================
# Pin access of the hand-off LEF
# ===============================================================

PIN_THREADS ?= 4

# $(1) script, $(2) log, $(3) further settings of the session. The trial
# top reads the router's own checks, as the routed report does.
define pin_stage
	mkdir -p $(dir $(2))
	FLOW_ROUTE_CHECKS=$(ROUTE_CHECKS) $(3) \
	    $(LAYPNR) -threads $(PIN_THREADS) -exit $(1) > $(2) 2>&1 || { grep -h "^FAIL" $(2) || tail -20 $(2); exit 1; }
endef

# ===============================================================
# Changes on a finished layout
# ===============================================================

# $(1) script, $(2) start database, $(3) output folder, $(4) final DEF,
# $(5) log, $(6) further settings of the session
define eco_stage
	mkdir -p $(3) $(dir $(4)) $(dir $(5))
	FLOW_PLACE=$(PLACE_DIR) FLOW_ROUTE=$(3) FLOW_BUILD=$(3) FLOW_ECO_START=$(2) FLOW_FINAL_DEF=$(4) \
	FLOW_SDC=$(SDC_FUNC) FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_ROUTE_CHECKS=$(ROUTE_CHECKS) $(6) \
	    $(LAYPNR) -threads $(THREADS) -exit $(1) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
	! grep -E "$(UNMATCHED)" $(5)
endef

# $(1) stage script, $(2) constraints, $(3) log, $(4) folder that holds
# the saved stage, $(5) further settings of the session. As route_stage,
# for a layout outside ROUTE_DIR, such as a change on a finished one.
define route_stage_in
	mkdir -p $(4) $(dir $(3))
	FLOW_PLACE=$(PLACE_DIR) FLOW_ROUTE=$(strip $(4)) FLOW_BUILD=$(strip $(4)) \
	FLOW_SDC=$(2) FLOW_SDC_SHIFT=$(SDC_SHIFT) FLOW_MODE=$(notdir $(basename $(2))) \
	FLOW_ROUTE_CHECKS=$(ROUTE_CHECKS) $(5) \
	    $(LAYPNR) -threads $(THREADS) -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	! grep -E "$(UNMATCHED)" $(3)
endef

# ===============================================================
# Workload activity and stage power
# ===============================================================

POWER_THREADS   ?= 3
ACTIVITY_FORMAT ?= saif

# The bench built on a netlist, with a dump of the design under test,
# and its run. The netlist's generated nets are named from an
# underscore, which the simulator leaves out of a dump unless told.
ACTIVITY_BUILD ?= $(SIMULATOR) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT --x-initial unique --x-assign unique --trace-$(ACTIVITY_FORMAT) --trace-underscore \
                  -j $(POWER_THREADS) --top-module {top} -Mdir {work}/obj -o {binary}
ACTIVITY_RUN   ?= {binary} +verilator+rand+reset+2

# $(1) netlist, $(2) design.json that names the bench, $(3) activity file,
# $(4) work folder
define workload_activity
	python3 scripts/workload_activity.py $(1) --design $(2) --build "$(ACTIVITY_BUILD)" --run "$(ACTIVITY_RUN)" \
	    --dump $(3) --work $(4)
endef

# $(1) database, $(2) activity file, $(3) its scope, $(4) parasitics
# (placement, global_routing or a SPEF file), $(5) report, $(6) log
stage_power_run = FLOW_POWER_DB=$(1) FLOW_POWER_ACTIVITY=$(2) FLOW_POWER_SCOPE=$(3) FLOW_POWER_PARASITICS=$(4) \
    FLOW_POWER_REPORT=$(5) FLOW_POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) FLOW_SDC=$(SDC_FUNC) \
    $(LAYPNR) -threads $(POWER_THREADS) -exit scripts/stage_power.tcl > $(6) 2>&1

define stage_power
	mkdir -p $(dir $(5)) $(dir $(6))
	rm -f $(5)
	$(call stage_power_run,$(1),$(2),$(3),$(4),$(5),$(6)); status=$$?; \
	    grep -h "^STAGE\|^ANNOTATED\|^CONSISTENT\|^POWER\|^CLOCKNET\|^FAIL" $(5) || tail -20 $(6); test $$status -eq 0
endef

# As stage_power on a faulted input, which the report must refuse with
# a line that matches $(6). $(5) is the stem of its report and log.
define stage_power_refuses
	mkdir -p $(dir $(5))
	rm -f $(5).rpt
	if $(call stage_power_run,$(1),$(2),$(3),$(4),$(5).rpt,$(5).log); then \
	    echo "stage power passed a faulted input (log $(5).log)"; exit 1; \
	fi
	grep -h "$(6)" $(5).rpt
endef
