# ---------------------------------------------------------------
# Makefile  build and check targets of the awg block
# ---------------------------------------------------------------

include tools/tools.mk

# ===============================================================
# Inputs
# ===============================================================

MODES       ?= 6
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC    := constraints/awg_func.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CELL_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS    := $(foreach master,$(SRAM_MASTERS),$(firstword \
                    $(wildcard $(PLATFORM_DIR)/lib/$(master)_slow_1p08V_125C.lib) \
                    $(SRAM_KIT_DIR)/lib/$(master)_slow_1p08V_125C.lib))
EQ_LIBS      := $(CELL_LIB) $(SRAM_LIBS)

# ===============================================================
# Folders
# ===============================================================

BUILD       ?= build/flow
SYNTH_DIR   := $(BUILD)/synth
PLACE_DIR   := $(BUILD)/place
LOG_DIR     := $(BUILD)/logs
FLOW_COMMON := flow/settings.tcl flow/common.tcl

# ===============================================================
# Synthesis
# ===============================================================

.PHONY: synth synth-modes
synth: $(SYNTH_DIR)/awg.v

$(SYNTH_DIR)/awg.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/settings.tcl
	$(call synthesize,$(SYNTH_DIR),$(MODES))

# Cell counts at the other accepted sizes, synthesis only
synth-modes:
	for modes in 4 5 7; do \
	    $(MAKE) --no-print-directory SYNTH_DIR=$(BUILD)/synth_modes$$modes MODES=$$modes \
	        $(BUILD)/synth_modes$$modes/awg.v || exit 1; \
	done

# ===============================================================
# Layout through global placement
# ===============================================================

.PHONY: floorplan scan grid place report
floorplan: $(PLACE_DIR)/2_floorplan.odb
scan:      $(PLACE_DIR)/3_scan.odb
grid:      $(PLACE_DIR)/4_grid.odb
place:     $(PLACE_DIR)/5_place.odb

$(PLACE_DIR)/2_floorplan.odb: $(SYNTH_DIR)/awg.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC)
	$(call layout,flow/floorplan.tcl,$(SDC_FUNC),$(LOG_DIR)/2_floorplan.log)

$(PLACE_DIR)/3_scan.odb: $(PLACE_DIR)/2_floorplan.odb flow/scan_swap.tcl
	$(call layout,flow/scan_swap.tcl,$(SDC_FUNC),$(LOG_DIR)/3_scan.log)

$(PLACE_DIR)/4_grid.odb: $(PLACE_DIR)/3_scan.odb flow/power_grid.tcl
	$(call layout,flow/power_grid.tcl,$(SDC_FUNC),$(LOG_DIR)/4_grid.log)

$(PLACE_DIR)/5_place.odb: $(PLACE_DIR)/4_grid.odb flow/place.tcl flow/scan_stitch.tcl
	$(call layout,flow/place.tcl,$(SDC_FUNC),$(LOG_DIR)/5_place.log)

# Placed timing and the flow's own checks, in each mode
report: $(PLACE_DIR)/awg_func.timing.rpt $(PLACE_DIR)/awg_shift.timing.rpt

$(PLACE_DIR)/%.timing.rpt: $(PLACE_DIR)/5_place.odb flow/report.tcl scripts/stage_slack.tcl constraints/%.sdc
	$(call layout,flow/report.tcl,constraints/$*.sdc,$(LOG_DIR)/report_$*.log)

# ===============================================================
# Checks
# ===============================================================

.PHONY: check-floorplan test-check-floorplan equivalence early ci-flow

check-floorplan: $(PLACE_DIR)/5_place.odb
	$(call layout,scripts/check_floorplan.tcl,$(SDC_FUNC),$(LOG_DIR)/check_floorplan.log)
	grep -h "^FLOORPLAN" $(LOG_DIR)/check_floorplan.log

# The faulted copy of the placed design must fail the floorplan check, on
# each of the four faults that it holds.
FLOORPLAN_FAULTS := orientation/cal0 pin_sides keepout/seg0 chain/3

test-check-floorplan: $(PLACE_DIR)/5_place.odb
	$(call layout,tests/cases/floorplan_faults.tcl,$(SDC_FUNC),$(LOG_DIR)/floorplan_faults.log)
	if FLOW_CHECK_STAGE=5_place_faulted $(MAKE) --no-print-directory check-floorplan \
	        LOG_DIR=$(LOG_DIR)/faulted > /dev/null 2>&1; then \
	    echo "check_floorplan passed a faulted layout"; exit 1; \
	fi
	for fault in $(FLOORPLAN_FAULTS); do \
	    grep -h "^FAIL $$fault:" $(LOG_DIR)/faulted/check_floorplan.log || { echo "fault $$fault not found"; exit 1; }; \
	done

equivalence: $(PLACE_DIR)/5_place.odb
	$(call equivalence)

early: $(PLACE_DIR)/5_place.odb
	signoff run signoff/awg.toml --early $(PLACE_DIR)/5_place.def

ci-flow: report check-floorplan test-check-floorplan equivalence early
