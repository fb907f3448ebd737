# ---------------------------------------------------------------
# Makefile  build and check targets of the awg block
# ---------------------------------------------------------------

include tools/tools.mk

# ===============================================================
# Inputs
# ===============================================================

# MODES follows the default of the RTL's top unless given on the command line.
MODES       ?= $(shell sed -n 's/^ *parameter *MODES *= *\([0-9][0-9]*\).*/\1/p' rtl/awg.v)
RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC    := constraints/awg_func.sdc
SDC_SHIFT   := constraints/awg_shift.sdc
SDC_CAPTURE := constraints/awg_capture.sdc

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CELL_LIB     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS    := $(foreach master,$(SRAM_MASTERS),$(firstword \
                    $(wildcard $(SRAM_KIT_DIR)/lib/$(master)_slow_1p08V_125C.lib) \
                    $(PLATFORM_DIR)/lib/$(master)_slow_1p08V_125C.lib))
EQ_LIBS      := $(CELL_LIB) $(SRAM_LIBS)

ifeq ($(strip $(MODES)),)
$(error MODES is neither given nor found in rtl/awg.v)
endif

# ===============================================================
# Folders
# ===============================================================

BUILD       ?= build/flow
SYNTH_DIR   := $(BUILD)/synth
PLACE_DIR   := $(BUILD)/place
ROUTE_DIR   := $(BUILD)/route
FINAL_DIR   := $(BUILD)/final
LOG_DIR     := $(BUILD)/logs

# A speed grade's settings, which override flow/settings.tcl. Releases 1.0
# and 1.1 have none.
GRADE_SETTINGS ?=
export FLOW_GRADE_SETTINGS := $(GRADE_SETTINGS)

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(GRADE_SETTINGS)

# Report names follow the constraint files of the two modes.
REPORT_MODES := $(notdir $(basename $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)))

# Capture is signed off on the parts in production only, so the routed
# report of other layouts leaves it out.
ROUTE_MODES  ?= $(notdir $(basename $(SDC_FUNC) $(SDC_SHIFT)))
SIGNOFF_CONFIG ?= signoff/awg.toml

# ===============================================================
# Synthesis
# ===============================================================

.PHONY: synth synth-modes FORCE
synth: $(SYNTH_DIR)/awg.v

# The file changes only with MODES, so a new value reruns every stage.
$(SYNTH_DIR)/modes.txt: FORCE
	mkdir -p $(SYNTH_DIR)
	echo $(MODES) | cmp -s - $@ || echo $(MODES) > $@

$(SYNTH_DIR)/awg.v: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/settings.tcl $(GRADE_SETTINGS) $(SYNTH_DIR)/modes.txt
	$(call synthesize,$(SYNTH_DIR),$(MODES))

# Cell counts at the other accepted sizes, synthesis only
synth-modes:
	for modes in $(filter-out $(MODES),4 5 6 7); do \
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

# A derivative with other macros names a floorplan script of its own.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl

$(PLACE_DIR)/2_floorplan.odb: $(SYNTH_DIR)/awg.v $(FLOORPLAN_SCRIPT) flow/floorplan_common.tcl $(FLOW_COMMON) $(SDC_FUNC)
	$(call layout,$(FLOORPLAN_SCRIPT),$(SDC_FUNC),$(LOG_DIR)/2_floorplan.log)

$(PLACE_DIR)/3_scan.odb: $(PLACE_DIR)/2_floorplan.odb flow/scan_swap.tcl
	$(call layout,flow/scan_swap.tcl,$(SDC_FUNC),$(LOG_DIR)/3_scan.log)

$(PLACE_DIR)/4_grid.odb: $(PLACE_DIR)/3_scan.odb flow/power_grid.tcl
	$(call layout,flow/power_grid.tcl,$(SDC_FUNC),$(LOG_DIR)/4_grid.log)

$(PLACE_DIR)/5_place.odb: $(PLACE_DIR)/4_grid.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/blockages.tcl
	$(call layout,flow/place.tcl,$(SDC_FUNC),$(LOG_DIR)/5_place.log)

# Placed timing and the flow's own checks, in each mode
report: $(foreach mode,$(REPORT_MODES),$(PLACE_DIR)/$(mode).timing.rpt)

$(PLACE_DIR)/%.timing.rpt: $(PLACE_DIR)/5_place.odb flow/report.tcl scripts/stage_slack.tcl constraints/%.sdc
	$(call layout,flow/report.tcl,constraints/$*.sdc,$(LOG_DIR)/report_$*.log)

# ===============================================================
# Clock trees, routing and fill
# ===============================================================

.PHONY: cts global-route detail-route eco finish gds route-report test-route-report final
cts:          $(ROUTE_DIR)/6_cts.odb
global-route: $(ROUTE_DIR)/7_groute.odb
detail-route: $(ROUTE_DIR)/8_route.odb
eco:          $(ROUTE_DIR)/8_eco.odb
finish:       $(FINAL_DIR)/awg.def
gds:          $(FINAL_DIR)/awg.gds
final:        gds route-report

ROUTE_COMMON := $(FLOW_COMMON) flow/corners.tcl

$(ROUTE_DIR)/6_cts.odb: $(PLACE_DIR)/5_place.odb flow/cts.tcl $(ROUTE_COMMON) $(SDC_FUNC) $(SDC_SHIFT)
	$(call route_stage,flow/cts.tcl,$(SDC_FUNC),$(LOG_DIR)/6_cts.log)

$(ROUTE_DIR)/7_groute.odb: $(ROUTE_DIR)/6_cts.odb flow/global_route.tcl
	$(call route_stage,flow/global_route.tcl,$(SDC_FUNC),$(LOG_DIR)/7_groute.log)
	$(call overflow_free,$(LOG_DIR)/7_groute.log)

$(ROUTE_DIR)/8_route.odb: $(ROUTE_DIR)/7_groute.odb flow/detail_route.tcl
	$(call route_stage,flow/detail_route.tcl,$(SDC_FUNC),$(LOG_DIR)/8_route.log)

# Repair on the extracted, routed block. Later fixes to the routed block
# go through this stage.
$(ROUTE_DIR)/8_eco.odb: $(ROUTE_DIR)/8_route.odb flow/eco.tcl $(ROUTE_CHECKS)
	$(call route_stage,flow/eco.tcl,$(SDC_FUNC),$(LOG_DIR)/8_eco.log)
	cat $(ROUTE_DIR)/8_eco.changes.rpt

# The fill stage also saves 9_fill.odb, which the routed reports read.
$(FINAL_DIR)/awg.def: $(ROUTE_DIR)/8_eco.odb flow/finish.tcl
	$(call route_stage,flow/finish.tcl,$(SDC_FUNC),$(LOG_DIR)/9_fill.log)

$(ROUTE_DIR)/9_fill.odb: $(FINAL_DIR)/awg.def ;

# KLayout merges the final DEF with the kit's cell and SRAM layouts.
GDS_LEFS    := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(master).lef) \
                   $(SRAM_KIT_DIR)/lef/$(master).lef))
GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
               $(foreach master,$(SRAM_MASTERS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(master).gds) \
                   $(SRAM_KIT_DIR)/gds/$(master).gds))

# $(1) DEF, $(2) GDS, $(3) log
define merge_gds
	rm -f $(2)
	klayout -zz -r flow/gds.py -rd in_def=$(1) -rd out_gds=$(2) -rd top=awg \
	    -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(GDS_LEFS)" -rd layouts="$(GDS_LAYOUTS)" > $(3) 2>&1 \
	    || { tail -20 $(3); exit 1; }
	test -s $(2) || { tail -20 $(3); exit 1; }
endef

$(FINAL_DIR)/awg.gds: $(FINAL_DIR)/awg.def flow/gds.py
	$(call merge_gds,$<,$@,$(LOG_DIR)/gds.log)

# Routed timing at both corners and the layout checks, in each mode
route-report: $(foreach mode,$(ROUTE_MODES),$(ROUTE_DIR)/$(mode).routed.rpt)

$(ROUTE_DIR)/%.routed.rpt: $(FINAL_DIR)/awg.def flow/route_report.tcl scripts/stage_slack.tcl $(ROUTE_CHECKS) \
                           constraints/%.sdc
	$(call route_stage,flow/route_report.tcl,constraints/$*.sdc,$(LOG_DIR)/route_report_$*.log)

# The globally routed stage has no wires, so the routed report must
# refuse it.
.PHONY: route-report-unrouted
route-report-unrouted: export FLOW_REPORT_STAGE = 7_groute
route-report-unrouted: $(ROUTE_DIR)/7_groute.odb
	$(call route_stage,flow/route_report.tcl,$(SDC_FUNC),$(LOG_DIR)/route_report_unrouted.log)

test-route-report: $(ROUTE_DIR)/7_groute.odb
	if $(MAKE) --no-print-directory route-report-unrouted > /dev/null 2>&1; then \
	    echo "route_report passed an unrouted layout"; exit 1; \
	fi
	grep -h "^FAIL" $(LOG_DIR)/route_report_unrouted.log

# The log of a global route that ended one track over must be refused.
.PHONY: test-groute-overflow
test-groute-overflow:
	if $(call overflow_free,$(OVERFLOW_EXCERPT)) > /dev/null; then \
	    echo "the overflow check passed a route over capacity"; exit 1; \
	fi

# ===============================================================
# Picture
# ===============================================================

.PHONY: picture picture-routed
picture:        $(PLACE_DIR)/awg_placed.png
picture-routed: $(FINAL_DIR)/awg_routed.png

# The routed picture's copy and its caption, which a speed grade names
# for itself
PICTURE_ROUTED  ?= doc/images/awg_routed.png
PICTURE_TITLE   ?= awg routed layout
PICTURE_COMMAND ?= make picture-routed

# The copies in doc/images carry no date or time chunk, so that a rebuild
# writes the same bytes as the committed picture
PNG_PLAIN := -define png:exclude-chunks=date,time

# OpenROAD draws the placed DEF. The copy in doc/images is cut to 32
# colours so that it stays small in the repository.
$(PLACE_DIR)/awg_placed.png: $(PLACE_DIR)/5_place.odb flow/picture.tcl flow/settings.tcl
	rm -f $@
	FLOW_DEF=$(PLACE_DIR)/5_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	test -s $@ || { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	mkdir -p doc/images
	magick $@ -colors 32 -set comment "awg placed layout at MODES = $(MODES), drawn by make picture from flow/picture.tcl" $(PNG_PLAIN) \
	    PNG8:doc/images/awg_placed.png

$(FINAL_DIR)/awg_routed.png: $(FINAL_DIR)/awg.def flow/picture.tcl flow/settings.tcl
	rm -f $@
	FLOW_DEF=$(FINAL_DIR)/awg.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -threads $(THREADS) -exit flow/picture.tcl > $(LOG_DIR)/picture_routed.log 2>&1 \
	    || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }
	test -s $@ || { tail -20 $(LOG_DIR)/picture_routed.log; exit 1; }
	mkdir -p doc/images
	magick $@ -colors 32 -set comment "$(PICTURE_TITLE) at MODES = $(MODES), drawn by $(PICTURE_COMMAND) from flow/picture.tcl" $(PNG_PLAIN) \
	    PNG8:$(PICTURE_ROUTED)

# ===============================================================
# Checks
# ===============================================================

.PHONY: check-floorplan test-check-floorplan equivalence early ci-flow ci-route ci-eco

check-floorplan: $(PLACE_DIR)/5_place.odb
	$(call layout,scripts/check_floorplan.tcl,$(SDC_FUNC),$(LOG_DIR)/check_floorplan.log)
	grep -h "^FLOORPLAN" $(LOG_DIR)/check_floorplan.log

# The faulted copy of the placed design must fail the floorplan check, on
# each of the faults that it holds.
FLOORPLAN_FAULTS ?= orientation/cal0 orientation/desc pins_face/desc rows/desc rows/tier \
                    supply/seg1 pin_sides pin_timestamp keepout/seg0 chain/3 outline

test-check-floorplan: $(PLACE_DIR)/5_place.odb
	$(call layout,tests/cases/floorplan_faults.tcl,$(SDC_FUNC),$(LOG_DIR)/floorplan_faults.log)
	if FLOW_CHECK_STAGE=5_place_faulted $(MAKE) --no-print-directory check-floorplan \
	        LOG_DIR=$(LOG_DIR)/faulted > /dev/null 2>&1; then \
	    echo "check_floorplan passed a faulted layout"; exit 1; \
	fi
	for fault in $(FLOORPLAN_FAULTS); do \
	    grep -h "^FAIL $$fault:" $(LOG_DIR)/faulted/check_floorplan.log || { echo "fault $$fault not found"; exit 1; }; \
	done

# The netlist at MODES = 6 is smaller than the frozen one at 7 and larger
# than the derivative's at 4, so on either fixed core the floorplan must
# stop on its starting utilization.
BAND_DIR := $(BUILD)/band

.PHONY: test-floorplan-band
test-floorplan-band:
	$(MAKE) --no-print-directory SYNTH_DIR=$(BAND_DIR)/synth MODES=6 $(BAND_DIR)/synth/awg.v > /dev/null
	if $(MAKE) --no-print-directory SYNTH_DIR=$(BAND_DIR)/synth PLACE_DIR=$(BAND_DIR)/place LOG_DIR=$(BAND_DIR)/logs \
	        MODES=6 $(BAND_DIR)/place/2_floorplan.odb > /dev/null 2>&1; then \
	    echo "floorplan passed a netlist outside the utilization band"; exit 1; \
	fi
	grep -h "outside the band" $(BAND_DIR)/logs/2_floorplan.log

equivalence: $(PLACE_DIR)/5_place.odb
	$(call equivalence)

early: $(PLACE_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/5_place.def

ci-flow: report check-floorplan test-check-floorplan test-floorplan-band equivalence early

# The release 1.1 change on CI's own routed 1.0 build, and the checks on it
ci-eco: eco-layout test-eco-layout eco-equivalence test-eco-equivalence eco-route-report eco-scan-shift \
        eco-reset-xcheck eco-views eco-pin-access

# The routed block, its own reports and the shift through its final netlist
ci-route: final test-route-report scan-shift-final test-scan-shift-final check-views test-check-views \
          model-compare test-model-compare

# ===============================================================
# Function checks
# ===============================================================

.PHONY: signoff-function model-test vectors-check latency latency-netlist latency-faults

SIGNOFF_CI := build/signoff/ci

signoff-function:
	signoff run signoff/awg.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI) -j $(THREADS)

model-test:
	python3 model/test_model.py

vectors-check:
	python3 model/gen_cases.py --check

latency:
	python3 scripts/check_latency.py --simulator "$(SIMULATOR) verilate" --jobs $(THREADS) --work build/latency/rtl

# The latency on the synthesized netlist
latency-netlist: $(SYNTH_DIR)/awg.v
	python3 scripts/check_latency.py $(SYNTH_DIR)/awg.v --simulator "$(SIMULATOR) verilate" --jobs $(THREADS) \
	    --work build/latency/netlist

# Each recorded bad output must be refused by the latency check.
LATENCY_FAULTS := latency_over latency_varying latency_shifted

latency-faults:
	for fault in $(LATENCY_FAULTS); do \
	    python3 scripts/check_latency.py --must-fail --log tests/cases/$$fault.log || exit 1; \
	done

# ===============================================================
# Continuous integration
# ===============================================================

# The generated sources come first, since every lane reads them. The
# layout lane and two lanes of function checks then run side by side, each
# on its own share of the cores and with its own log, and each step of a
# lane runs alone. The routed 1.0 block stays, the four parts of release
# 1.9 go through global placement, and the benches of their copies are
# spread over the lanes to balance them. No change on a finished layout
# is made here.
CI_SOURCES  := eco-src lp-src ended-src m4-src deep-src stall-src
CI_LANES    := layout function release
CI_layout   := ci-flow test-groute-overflow ci-route views-modes scan-shift test-scan-shift capture-ci test-capture-ci atpg-ci \
               pattern-sim-ci test-atpg reset-xcheck test-reset-xcheck \
               pin-access test-pin-access ci-stall-g144 ci-stall-product ci-stall-m4 stall-m4-function
CI_function := signoff-function model-test vectors-check latency latency-faults stall-g144-function \
               stall-g144-source-model-test stall-product-source-model-test stall-m4-source-model-test ci-stall-deep
CI_release  := test-lp-shadow stall-product-function ended-compare test-ended-compare stall-deep-source-model-test \
               stall-deep-function
CI_THREADS  := 5
CI_DIR      := build/ci

.PHONY: ci $(addprefix ci-lane-,$(CI_LANES))
ci:
	$(MAKE) --no-print-directory -j1 $(CI_SOURCES)
	$(MAKE) --no-print-directory -j1 extra-vectors
	mkdir -p $(CI_DIR)
	status=0; \
	$(MAKE) --no-print-directory -j $(words $(CI_LANES)) $(addprefix ci-lane-,$(CI_LANES)) || status=1; \
	for lane in $(CI_LANES); do cat $(CI_DIR)/$$lane.log; done; \
	grep -h "^ci lane" $(addprefix $(CI_DIR)/,$(addsuffix .log,$(CI_LANES))); \
	exit $$status

$(addprefix ci-lane-,$(CI_LANES)): ci-lane-%:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_$*); do \
	    echo "=== $$step"; \
	    begun=$$(date +%s); \
	    if $(MAKE) --no-print-directory -j1 THREADS=$(CI_THREADS) $$step; then \
	        passed=$$((passed + 1)); echo "=== $$step passed, $$(( $$(date +%s) - begun )) s"; \
	    else \
	        failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	    fi; \
	done > $(CI_DIR)/$*.log 2>&1; \
	echo "ci lane $*: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/$*.log; \
	test $$failed -eq 0

# ===============================================================
# Scan shift and reset simulations
# ===============================================================

.PHONY: scan-shift scan-shift-swapped test-scan-shift

SCAN_DIR     := build/scan
SCAN_NETLIST := $(SCAN_DIR)/awg_scan.v
SCAN_REPORT  := $(PLACE_DIR)/scan_chains.rpt

$(SCAN_NETLIST): $(PLACE_DIR)/5_place.odb scripts/scan_netlist.tcl
	$(call scan_netlist,scripts/scan_netlist.tcl,$@,$(SCAN_DIR)/netlist.log)

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --netlist $< --report $(SCAN_REPORT) \
	    --simulator "$(SCAN_SIMULATOR)" --work $(SCAN_DIR)/shift

# Chain 3 with the scan inputs of two flops swapped; this target must fail.
scan-shift-swapped: $(SCAN_NETLIST)
	python3 tests/cases/scan_chain_swap.py $< $(SCAN_DIR)/awg_scan_swapped.v
	python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/awg_scan_swapped.v --report $(SCAN_REPORT) \
	    --simulator "$(SCAN_SIMULATOR)" --work $(SCAN_DIR)/swapped

test-scan-shift: $(SCAN_NETLIST)
	if $(MAKE) --no-print-directory scan-shift-swapped > $(SCAN_DIR)/swapped.out 2>&1; then \
	    echo "scan shift passed a swapped chain"; exit 1; \
	fi
	grep -h "^scan shift FAIL: chain 3: first known" $(SCAN_DIR)/swapped.out

# The same shift on the netlist that ships, with its clock trees, hold
# cells and repair buffers. SCAN_SOURCE names the last stage's database.
.PHONY: scan-shift-final test-scan-shift-final

SCAN_SOURCE        ?= $(ROUTE_DIR)/9_fill.odb
SCAN_FINAL_DIR     := build/scan_final
SCAN_FINAL_NETLIST := $(SCAN_FINAL_DIR)/awg_final.v
SCAN_FINAL_REPORT  ?= $(SCAN_REPORT)

# The file changes only with SCAN_SOURCE, so naming another database
# writes the netlist again even where that database is older.
$(SCAN_FINAL_DIR)/source.txt: FORCE
	mkdir -p $(SCAN_FINAL_DIR)
	echo $(SCAN_SOURCE) | cmp -s - $@ || echo $(SCAN_SOURCE) > $@

$(SCAN_FINAL_NETLIST): $(SCAN_SOURCE) $(SCAN_FINAL_DIR)/source.txt scripts/scan_netlist.tcl
	$(call scan_netlist_from,scripts/scan_netlist.tcl,$(SCAN_SOURCE),$@,$(SCAN_FINAL_DIR)/netlist.log)
	grep -h "^NETLIST" $(SCAN_FINAL_DIR)/netlist.log

scan-shift-final: $(SCAN_FINAL_NETLIST)
	python3 scripts/scan_shift.py --netlist $< --report $(SCAN_FINAL_REPORT) \
	    --simulator "$(SCAN_SIMULATOR)" --work $(SCAN_FINAL_DIR)/shift

# Chain 3 of the final netlist with two scan inputs swapped, or with a
# hold cell on one of its links tied low; each target must fail.
SCAN_FINAL_FAULTS := swap cut

.PHONY: $(addprefix scan-shift-final-,$(SCAN_FINAL_FAULTS))
$(addprefix scan-shift-final-,$(SCAN_FINAL_FAULTS)): scan-shift-final-%: $(SCAN_FINAL_NETLIST)
	python3 tests/cases/scan_chain_swap.py --fault $* $< $(SCAN_FINAL_DIR)/awg_final_$*.v
	python3 scripts/scan_shift.py --netlist $(SCAN_FINAL_DIR)/awg_final_$*.v --report $(SCAN_FINAL_REPORT) \
	    --simulator "$(SCAN_SIMULATOR)" --work $(SCAN_FINAL_DIR)/$*

test-scan-shift-final: $(SCAN_FINAL_NETLIST)
	for fault in $(SCAN_FINAL_FAULTS); do \
	    if $(MAKE) --no-print-directory scan-shift-final-$$fault > $(SCAN_FINAL_DIR)/$$fault.out 2>&1; then \
	        echo "scan shift passed a final netlist with chain 3 broken ($$fault)"; exit 1; \
	    fi; \
	    grep -h "^chain 3 of" $(SCAN_FINAL_DIR)/$$fault.out || exit 1; \
	    grep -hE "^scan shift FAIL: chain 3: first known[^;]*(; chain 3: [^;]*)*$$" $(SCAN_FINAL_DIR)/$$fault.out \
	        || { echo "fault $$fault not found on chain 3 alone"; exit 1; }; \
	done

.PHONY: reset-xcheck reset-xcheck-bvalid test-reset-xcheck

XCHECK_DIR := $(SCAN_DIR)/xcheck

reset-xcheck: $(SYNTH_DIR)/awg.v
	python3 scripts/reset_xcheck.py --simulator "$(XCHECK_SIMULATOR)" --work $(XCHECK_DIR)/rtl
	python3 scripts/reset_xcheck.py --netlist $< --simulator "$(XCHECK_SIMULATOR)" --work $(XCHECK_DIR)/netlist

# A copy of the RTL in which axi_bvalid has lost its reset; this target
# must fail.
reset-xcheck-bvalid:
	rm -rf $(XCHECK_DIR)/bvalid && mkdir -p $(XCHECK_DIR)/bvalid
	cp -r rtl $(XCHECK_DIR)/bvalid/rtl
	patch -s -d $(XCHECK_DIR)/bvalid/rtl -p1 < tests/cases/reset_xcheck_bvalid.patch
	python3 scripts/reset_xcheck.py --rtl-dir $(XCHECK_DIR)/bvalid/rtl --simulator "$(XCHECK_SIMULATOR)" \
	    --work $(XCHECK_DIR)/bvalid

test-reset-xcheck:
	mkdir -p $(XCHECK_DIR)
	if $(MAKE) --no-print-directory reset-xcheck-bvalid > $(XCHECK_DIR)/bvalid.out 2>&1; then \
	    echo "reset xcheck passed a register without reset"; exit 1; \
	fi
	grep -h "^reset xcheck FAIL on .*: axi_bvalid unknown" $(XCHECK_DIR)/bvalid.out

# ===============================================================
# Sign-off
# ===============================================================

# The whole sign-off of release 1.9 from the sources: each of the four
# parts in production laid out anew from its patched copy, the sign-off
# command on it and the project's own checks, then its scan test with the
# simulation of its pattern view, and the extra bench's survivors written
# into copies of its RTL. Each part's previous fresh layout, which its
# frozen check reads, is built first, and those layouts are compared with
# the released ones. The layouts and checks of releases 1.0 to 1.8 keep
# their own targets, such as eco-signoff or m4-signoff, and are left out.
# SIGNOFF_ARGS takes --record or --release for the command, and
# STALL_SIGNOFF_ARGS for the four configurations of release 1.9.
#
# The sources are made first, the four copies of release 1.9 side by side,
# and the extra bench's vectors are written into them. Three lanes then
# run side by side at SIGNOFF_THREADS each: the product; the deep-memory
# derivative; and the grade followed by the four-mode derivative. Each
# part is followed by its scan test. Every layout stage is pinned to its
# thread count, and the released layouts rebuild byte for byte at any
# count.
SIGNOFF_FULL    := build/signoff/awg
SIGNOFF_THREADS ?= 5
SIGNOFF_LANES   := signoff-lane-product signoff-lane-deep signoff-lane-g144-m4

# The ATPG self-tests generate their short pattern set on the product's
# final netlist, since make signoff builds no 1.0 layout.
SIGNOFF_ATPG_TEST  = ATPG_CI_NETLIST=$(STALL_product_DIR)/scan_final/awg_final.v \
                     ATPG_CI_CHAINS=$(STALL_product_DIR)/place/scan_chains.rpt ATPG_TEST_DIR=build/atpg/test_stall

.PHONY: signoff signoff-1.0 latency-final $(SIGNOFF_LANES)
signoff:
	$(MAKE) --no-print-directory -j1 $(CI_SOURCES) atpg-program
	$(MAKE) --no-print-directory -j1 extra-vectors
	$(MAKE) --no-print-directory -j $(words $(SIGNOFF_LANES)) THREADS=$(SIGNOFF_THREADS) $(SIGNOFF_LANES)
	$(MAKE) --no-print-directory -j1 THREADS=$(SIGNOFF_THREADS) capture-compare-models test-capture
	$(MAKE) --no-print-directory -j1 THREADS=$(SIGNOFF_THREADS) test-atpg $(SIGNOFF_ATPG_TEST)
	$(MAKE) --no-print-directory -j1 extra-survivors test-extra-vectors test-extra-survivors
	$(MAKE) --no-print-directory check-released test-check-released

signoff-1.0: final
	signoff run signoff/awg.toml --out $(SIGNOFF_FULL) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory latency-final scan-shift-final test-scan-shift-final reset-xcheck test-reset-xcheck \
	    check-views model-compare endpoint-classes test-endpoint-classes pin-access test-pin-access

signoff-lane-product:
	$(MAKE) --no-print-directory -j1 stall-product-signoff
	$(MAKE) --no-print-directory -j1 capture-product atpg-product pattern-sim-product

signoff-lane-deep:
	$(MAKE) --no-print-directory -j1 stall-deep-signoff
	$(MAKE) --no-print-directory -j1 capture-deep atpg-deep pattern-sim-deep

signoff-lane-g144-m4:
	$(MAKE) --no-print-directory -j1 stall-g144-signoff
	$(MAKE) --no-print-directory -j1 capture-g144 atpg-g144 pattern-sim-g144
	$(MAKE) --no-print-directory -j1 stall-m4-signoff
	$(MAKE) --no-print-directory -j1 capture-m4 atpg-m4 pattern-sim-m4

# The five worst endpoints of each check in each mode, by class
ENDPOINTS      := build/signoff/endpoint_classes.txt
ENDPOINT_MODES ?= func,shift

.PHONY: endpoint-classes test-endpoint-classes
endpoint-classes:
	python3 scripts/endpoint_classes.py $(SIGNOFF_FULL)/timing --modes $(ENDPOINT_MODES) > $(ENDPOINTS) \
	    || { cat $(ENDPOINTS); exit 1; }
	cat $(ENDPOINTS)

# A copy of the timing reports with the slack lines of one report taken
# out must be refused.
test-endpoint-classes:
	rm -rf $(SIGNOFF_FULL).timing_unparsed && cp -r $(SIGNOFF_FULL)/timing $(SIGNOFF_FULL).timing_unparsed
	sed -i '/slack (MET)/d' $(SIGNOFF_FULL).timing_unparsed/func/fast_1p32V_m40C/hold.rpt
	if python3 scripts/endpoint_classes.py $(SIGNOFF_FULL).timing_unparsed > $(SIGNOFF_FULL).timing_unparsed.out; then \
	    echo "endpoint classes passed a report without slack"; exit 1; \
	fi
	grep -h "^endpoint classes FAIL: .*hold.rpt: unparsed path" $(SIGNOFF_FULL).timing_unparsed.out

# The latency on the final netlist that the sign-off command writes
LATENCY_FINAL_WORK ?= build/latency/final
LATENCY_SOURCE     ?= .

latency-final:
	python3 scripts/check_latency.py $(SIGNOFF_FULL)/layout/final.v --source $(LATENCY_SOURCE) \
	    --simulator "$(SIMULATOR) verilate" --jobs $(THREADS) --work $(LATENCY_FINAL_WORK)

# ===============================================================
# Views
# ===============================================================

# The views are written from the last stage of the layout. A later stage,
# such as an ECO after fill, names its own database and GDS here.
VIEW_SOURCE    ?= $(ROUTE_DIR)/9_fill.odb
VIEW_GDS       ?= $(FINAL_DIR)/awg.gds
VIEW_DIR       ?= $(BUILD)/views
VIEW_WORK      := $(VIEW_DIR)/work
VIEW_LOGS      := $(VIEW_DIR)/logs
VIEW_MODEL_SDC := $(VIEW_WORK)/awg_func.model.sdc
VIEW_SLOW      := slow_1p08V_125C
VIEW_FAST      := fast_1p32V_m40C
VIEW_CORNERS   := $(VIEW_SLOW) $(VIEW_FAST)
PYTHON_EXE     ?= python3

VIEW_LAYOUT := $(VIEW_DIR)/awg.lef $(VIEW_DIR)/awg.v $(VIEW_DIR)/awg_physical.v \
               $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/awg_$(corner).spef)
VIEW_MODES  ?= func shift
VIEW_SDC    := $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/awg_$(mode).sdc)

# Test modes whose models join the func ones. The view sets that hold the
# capture constraints, those of the parts in production, get a model of
# each mode, and the earlier releases keep func models alone.
VIEW_TEST_MODELS ?= $(if $(filter capture,$(VIEW_MODES)),$(filter-out func,$(VIEW_MODES)))
VIEW_MODEL_STEMS := $(VIEW_CORNERS) $(foreach mode,$(VIEW_TEST_MODELS),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_MODELS      := $(foreach stem,$(VIEW_MODEL_STEMS),$(VIEW_DIR)/awg_$(stem).lib)
VIEW_FILES       := $(VIEW_DIR)/awg.gds $(VIEW_LAYOUT) $(VIEW_MODELS) $(VIEW_SDC)

.PHONY: views check-views read-views test-check-views model-compare test-model-compare
views: $(VIEW_FILES)
	ls -l $(VIEW_FILES)

# The file changes only with VIEW_SOURCE, so naming another database
# writes the views again even where that database is older.
$(VIEW_WORK)/source.txt: FORCE
	mkdir -p $(VIEW_WORK)
	echo $(VIEW_SOURCE) | cmp -s - $@ || echo $(VIEW_SOURCE) > $@

# The fill stage writes 9_fill.odb together with the final DEF, so the
# DEF is brought up to date first.
$(VIEW_LAYOUT) &: $(VIEW_SOURCE) $(VIEW_WORK)/source.txt flow/views.tcl $(FLOW_COMMON) | $(FINAL_DIR)/awg.def
	$(call view_stage,flow/views.tcl,$(VIEW_LOGS)/views.log)
	grep -h "^VIEWS" $(VIEW_LOGS)/views.log

# Each model's constraints are its mode's alone, without the driving cells.
VIEW_MODEL_SDC_shift   := $(VIEW_WORK)/awg_shift.model.sdc
VIEW_MODEL_SDC_capture := $(VIEW_WORK)/awg_capture.model.sdc

$(VIEW_MODEL_SDC): $(SDC_FUNC)
$(VIEW_MODEL_SDC_shift): $(SDC_SHIFT)
$(VIEW_MODEL_SDC_capture): $(SDC_CAPTURE)
$(VIEW_MODEL_SDC) $(VIEW_MODEL_SDC_shift) $(VIEW_MODEL_SDC_capture):
	mkdir -p $(VIEW_WORK)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q "set_driving_cell" $@

$(VIEW_DIR)/awg_%.lib: $(VIEW_DIR)/awg_%.spef $(VIEW_SOURCE) $(VIEW_MODEL_SDC) flow/timing_model.tcl $(FLOW_COMMON)
	$(call view_stage,flow/timing_model.tcl,$(VIEW_LOGS)/model_$*.log,FLOW_VIEW_CORNER=$* FLOW_VIEW_MODE=func)
	grep -h "^VIEWS" $(VIEW_LOGS)/model_$*.log

# $(1) test mode, for the model of one corner
define test_model
	$(call view_stage,flow/timing_model.tcl,$(VIEW_LOGS)/model_$(1)_$*.log, \
	    FLOW_VIEW_CORNER=$* FLOW_VIEW_MODE=$(1) FLOW_MODEL_SDC=$(VIEW_MODEL_SDC_$(1)))
	grep -h "^VIEWS" $(VIEW_LOGS)/model_$(1)_$*.log
endef

$(VIEW_DIR)/awg_shift_%.lib: $(VIEW_DIR)/awg_%.spef $(VIEW_SOURCE) $(VIEW_MODEL_SDC_shift) flow/timing_model.tcl \
                             $(FLOW_COMMON)
	$(call test_model,shift)

$(VIEW_DIR)/awg_capture_%.lib: $(VIEW_DIR)/awg_%.spef $(VIEW_SOURCE) $(VIEW_MODEL_SDC_capture) flow/timing_model.tcl \
                               $(FLOW_COMMON)
	$(call test_model,capture)

$(VIEW_DIR)/awg.gds: $(VIEW_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

# The views keep the names awg_func.sdc, awg_shift.sdc and
# awg_capture.sdc whatever the constraint files of the build are called.
VIEW_SDC_awg_func    = $(SDC_FUNC)
VIEW_SDC_awg_shift   = $(SDC_SHIFT)
VIEW_SDC_awg_capture = $(SDC_CAPTURE)

$(VIEW_DIR)/awg_func.sdc: $(SDC_FUNC)
$(VIEW_DIR)/awg_shift.sdc: $(SDC_SHIFT)
$(VIEW_DIR)/awg_capture.sdc: $(SDC_CAPTURE)
$(VIEW_SDC): $(VIEW_SOURCE) flow/handoff_sdc.tcl
	$(call view_stage,flow/handoff_sdc.tcl,$(VIEW_LOGS)/sdc_$(notdir $(basename $@)).log, \
	    FLOW_SDC=$(VIEW_SDC_$(notdir $(basename $@))) FLOW_HANDOFF_SDC=$@)
	! grep -n "source " $@

# Each view read back by the tool that takes it; the first that fails
# stops the target.
CHECK_VIEWS := scripts/check_views.tcl

read-views:
	$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_lef.log,FLOW_CHECK_VIEW=lef)
	$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_netlist.log,FLOW_CHECK_VIEW=netlist)
	$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_liberty_slow.log,FLOW_CHECK_VIEW=liberty:$(VIEW_SLOW))
	$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_liberty_fast.log,FLOW_CHECK_VIEW=liberty:$(VIEW_FAST))
	$(if $(filter shift,$(VIEW_TEST_MODELS)),$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_liberty_shift_slow.log,\
	    FLOW_CHECK_VIEW=liberty:$(VIEW_SLOW):shift))
	$(if $(filter shift,$(VIEW_TEST_MODELS)),$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_liberty_shift_fast.log,\
	    FLOW_CHECK_VIEW=liberty:$(VIEW_FAST):shift))
	$(if $(filter capture,$(VIEW_TEST_MODELS)),$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_liberty_capture_slow.log,\
	    FLOW_CHECK_VIEW=liberty:$(VIEW_SLOW):capture))
	$(if $(filter capture,$(VIEW_TEST_MODELS)),$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_liberty_capture_fast.log,\
	    FLOW_CHECK_VIEW=liberty:$(VIEW_FAST):capture))
	$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_slow_func.log,FLOW_CHECK_VIEW=parasitics:$(VIEW_SLOW):awg_func)
	$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_slow_shift.log,FLOW_CHECK_VIEW=parasitics:$(VIEW_SLOW):awg_shift)
	$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_fast_func.log,FLOW_CHECK_VIEW=parasitics:$(VIEW_FAST):awg_func)
	$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_fast_shift.log,FLOW_CHECK_VIEW=parasitics:$(VIEW_FAST):awg_shift)
	$(if $(filter capture,$(VIEW_MODES)),$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_slow_capture.log,\
	    FLOW_CHECK_VIEW=parasitics:$(VIEW_SLOW):awg_capture))
	$(if $(filter capture,$(VIEW_MODES)),$(call view_stage,$(CHECK_VIEWS),$(VIEW_LOGS)/check_fast_capture.log,\
	    FLOW_CHECK_VIEW=parasitics:$(VIEW_FAST):awg_capture))
	$(PYTHON_EXE) scripts/check_views_gds.py --views $(VIEW_DIR) --map $(PLATFORM_DIR)/sg13g2.map \
	    > $(VIEW_LOGS)/check_gds.log 2>&1 || { cat $(VIEW_LOGS)/check_gds.log; exit 1; }
	grep -h "^VIEWS" $(VIEW_LOGS)/check_*.log

check-views: views
	$(MAKE) --no-print-directory read-views

# Each faulted copy of the views must fail the read-back, on its fault.
# The test-mode models add a missing scan_in setup, an arc on a port that
# case analysis holds, and on a reset port a removal arc, a missing
# recovery arc and a bound other than the constraints' own.
VIEW_MODEL_FAULTS := $(if $(filter shift,$(VIEW_TEST_MODELS)),liberty_shift_scan_in liberty_shift_scan_en \
                         liberty_shift_bound) \
                     $(if $(filter capture,$(VIEW_TEST_MODELS)),liberty_capture_removal liberty_capture_recovery \
                         liberty_capture_test_mode)
VIEW_FAULTS       := lef_truncated lef_top_metal2 lef_pin_layer liberty_truncated liberty_hold \
                     netlist_truncated spef_net gds_truncated $(VIEW_MODEL_FAULTS)

test-check-views: views
	for fault in $(VIEW_FAULTS); do \
	    rm -rf $(VIEW_DIR)/faulted/$$fault; \
	    python3 tests/cases/view_faults.py $$fault $(VIEW_DIR) $(VIEW_DIR)/faulted/$$fault || exit 1; \
	    if $(MAKE) --no-print-directory read-views VIEW_DIR=$(VIEW_DIR)/faulted/$$fault \
	            > $(VIEW_DIR)/faulted/$$fault.out 2>&1; then \
	        echo "check_views passed the faulted view $$fault"; exit 1; \
	    fi; \
	    grep -h "^FAIL $$(cat $(VIEW_DIR)/faulted/$$fault/expected.txt)" $(VIEW_DIR)/faulted/$$fault/logs/check_*.log \
	        || { echo "fault $$fault not found"; exit 1; }; \
	done

# The block through its models against its own flat timing, in each mode
# with a model and at each corner
COMPARE_DIR := $(VIEW_DIR)/compare

# Inputs of a released model that miss the comparison's tolerance, each
# as CORNER:PORT:CHECK:BOUND with its reason where the part sets it
VIEW_COMPARE_LISTED ?=

# $(1) mode, $(2) run, flat or model, $(3) results named after mode and corner
define model_compare
	$(call view_stage,scripts/model_compare.tcl,$(VIEW_LOGS)/compare_$(2)_$(3).log, \
	    FLOW_VIEW_CORNER=$* FLOW_VIEW_MODE=$(1) FLOW_COMPARE=$(2) FLOW_SDC=$(VIEW_SDC_awg_$(1)) \
	    FLOW_COMPARE_LISTED='$(VIEW_COMPARE_LISTED)')
endef

$(COMPARE_DIR)/flat_%.txt: $(VIEW_DIR)/awg_physical.v $(VIEW_DIR)/awg_%.spef $(SDC_FUNC) scripts/model_compare.tcl
	$(call model_compare,func,flat,$*)

$(COMPARE_DIR)/flat_shift_%.txt: $(VIEW_DIR)/awg_physical.v $(VIEW_DIR)/awg_%.spef $(SDC_SHIFT) \
                                 scripts/model_compare.tcl
	$(call model_compare,shift,flat,shift_$*)

$(COMPARE_DIR)/flat_capture_%.txt: $(VIEW_DIR)/awg_physical.v $(VIEW_DIR)/awg_%.spef $(SDC_CAPTURE) \
                                   scripts/model_compare.tcl
	$(call model_compare,capture,flat,capture_$*)

$(COMPARE_DIR)/model_%.txt: $(COMPARE_DIR)/flat_%.txt $(VIEW_DIR)/awg_%.lib $(VIEW_DIR)/awg.v $(SDC_FUNC) \
                            scripts/model_compare.tcl
	$(call model_compare,func,model,$*)

$(COMPARE_DIR)/model_shift_%.txt: $(COMPARE_DIR)/flat_shift_%.txt $(VIEW_DIR)/awg_shift_%.lib $(VIEW_DIR)/awg.v \
                                  $(SDC_SHIFT) scripts/model_compare.tcl
	$(call model_compare,shift,model,shift_$*)

$(COMPARE_DIR)/model_capture_%.txt: $(COMPARE_DIR)/flat_capture_%.txt $(VIEW_DIR)/awg_capture_%.lib \
                                    $(VIEW_DIR)/awg.v $(SDC_CAPTURE) scripts/model_compare.tcl
	$(call model_compare,capture,model,capture_$*)

COMPARE_FLAT  := $(foreach stem,$(VIEW_MODEL_STEMS),$(COMPARE_DIR)/flat_$(stem).txt)
COMPARE_MODEL := $(foreach stem,$(VIEW_MODEL_STEMS),$(COMPARE_DIR)/model_$(stem).txt)

model-compare: $(COMPARE_FLAT) $(COMPARE_MODEL)
	cat $(COMPARE_MODEL) > $(COMPARE_DIR)/model_compare.rpt
	cat $(COMPARE_DIR)/model_compare.rpt
	grep -h "^Worst port" $(COMPARE_MODEL)

# One corner's model of COMPARE_MODE against the flat results already in
# COMPARE_DIR, without remaking any view, for the tests below
COMPARE_MODE ?= func

compare-model-%:
	$(call model_compare,$(COMPARE_MODE),model,$(if $(filter func,$(COMPARE_MODE)),,$(COMPARE_MODE)_)$*)

# The fast model without the hold arcs of ts_strobe must fail the
# comparison on that port.
HOLD_FAULT := $(VIEW_DIR)/faulted/compare_hold

# A test-mode model whose input reads 20 ps optimistic, or whose output
# reads optimistic at all, must fail the comparison on that port.
COMPARE_FAULTS := $(if $(filter shift,$(VIEW_TEST_MODELS)),compare_shift_setup:shift:$(VIEW_SLOW):scan_in[0]) \
                  $(if $(filter capture,$(VIEW_TEST_MODELS)),compare_capture_output:capture:$(VIEW_FAST):scan_out[0])

test-model-compare: $(COMPARE_FLAT) $(VIEW_FILES)
	rm -rf $(HOLD_FAULT) && mkdir -p $(dir $(HOLD_FAULT))
	python3 tests/cases/view_faults.py liberty_hold $(VIEW_DIR) $(HOLD_FAULT)
	mkdir -p $(HOLD_FAULT)/compare
	cp $(COMPARE_DIR)/flat_$(VIEW_FAST).txt $(HOLD_FAULT)/compare/
	if $(MAKE) --no-print-directory compare-model-$(VIEW_FAST) VIEW_DIR=$(HOLD_FAULT) > $(HOLD_FAULT).out 2>&1; then \
	    echo "model_compare passed a model without the hold arcs of ts_strobe"; exit 1; \
	fi
	grep -h "^FAIL model_compare $(VIEW_FAST): timed in one run only: ts_strobe hold" \
	    $(HOLD_FAULT)/logs/compare_model_$(VIEW_FAST).log
	for case in $(COMPARE_FAULTS); do \
	    set -- $$(echo $$case | tr : ' '); \
	    fault=$(VIEW_DIR)/faulted/$$1; \
	    rm -rf $$fault; \
	    python3 tests/cases/view_faults.py $$1 $(VIEW_DIR) $$fault || exit 1; \
	    mkdir -p $$fault/compare; \
	    cp $(COMPARE_DIR)/flat_$$2_$$3.txt $$fault/compare/; \
	    if $(MAKE) --no-print-directory compare-model-$$3 COMPARE_MODE=$$2 VIEW_DIR=$$fault > $$fault.out 2>&1; then \
	        echo "model_compare passed the faulted model $$1"; exit 1; \
	    fi; \
	    grep -hF "FAIL model_compare $$2_$$3: $$4 $$(cat $$fault/expected.txt)" $$fault/logs/compare_model_$$2_$$3.log \
	        || { echo "fault $$1 not found"; exit 1; }; \
	done

# Test-mode models of the routed 1.0 block, in a view set of its own so
# that 1.0's stays as released. The set is read back, and only the faults
# of the test-mode models are tried on it, as its own make lists them.
VIEWS_MODES_DIR := build/views_modes

.PHONY: views-modes
views-modes:
	$(MAKE) --no-print-directory VIEW_DIR=$(VIEWS_MODES_DIR) VIEW_MODES="func shift capture" views read-views
	$(MAKE) --no-print-directory VIEW_DIR=$(VIEWS_MODES_DIR) VIEW_MODES="func shift capture" \
	    VIEW_FAULTS='$$(VIEW_MODEL_FAULTS)' test-check-views

# ===============================================================
# Release 1.1: the saturating counters, as an ECO on the 1.0 layout
# ===============================================================

# The 1.0 sources stay as they are. The patches in eco/ are applied, in
# this order, to a copy under build/, and the copy's vectors are written
# again from its patched reference model.
ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/design.patch
ECO_DESIGN  := $(ECO_SRC)/design.json
ECO_RTL     := $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(RTL_FILES) tb/awg_tb.sv $(wildcard model/*.py) design.json
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 $(ECO_SRC)/model/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_SRC)/gen_cases.log \
	    || { cat $(ECO_SRC)/gen_cases.log; exit 1; }
	tail -1 $(ECO_SRC)/gen_cases.log

# The patched RTL synthesized as 1.0 was. The layout keeps 1.0's cells;
# this netlist is what sign-off proves the ECO layout equal to.
ECO_SYNTH := $(ECO_DIR)/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/awg.v

$(ECO_SYNTH)/awg.v: RTL_FILES = $(ECO_RTL)
$(ECO_SYNTH)/awg.v: $(ECO_DESIGN) $(SDC_FUNC) tools/synth.tcl flow/settings.tcl
	$(call synthesize,$(ECO_SYNTH),$(MODES))

# The ECO's routed database proved equal to the patched RTL
ECO_ROUTED := $(ECO_DIR)/route/10_eco.odb
ECO_EQ_DIR  = $(realpath $(dir $(ECO_DIR)))/$(notdir $(ECO_DIR))/equivalence

.PHONY: eco-equivalence test-eco-equivalence
eco-equivalence: $(ECO_ROUTED) $(ECO_SYNTH)/awg.v
	$(call routed_equivalence,$(ECO_RTL),$(ECO_ROUTED),$(ECO_SYNTH),$(ECO_EQ_DIR))

# The routed 1.0 database, whose counters wrap, must fail the same proof,
# with the counters' D pins among the points that differ.
.PHONY: eco-equivalence-1p0
eco-equivalence-1p0: $(ROUTE_DIR)/9_fill.odb $(ECO_SYNTH)/awg.v
	$(call routed_equivalence,$(ECO_RTL),$(ROUTE_DIR)/9_fill.odb,$(ECO_SYNTH),$(ECO_EQ_DIR)_1p0)

test-eco-equivalence: $(ROUTE_DIR)/9_fill.odb $(ECO_SYNTH)/awg.v
	mkdir -p $(ECO_DIR)
	if $(MAKE) --no-print-directory eco-equivalence-1p0 EQ_BUDGET=60 > $(ECO_DIR)/equivalence_1p0.out 2>&1; then \
	    echo "the equivalence proof passed the 1.0 layout against the patched RTL"; exit 1; \
	fi
	grep -h "points that differ" $(ECO_EQ_DIR)_1p0/run.log
	grep -h "suspect: u_seq.early_count\[0\]" $(ECO_EQ_DIR)_1p0/run.log

# ===============================================================
# Pin access of the hand-off LEF
# ===============================================================

# A trial top routes a wire from its die edge to every signal pin of the
# LEF in VIEW_DIR and joins a TopMetal2 grid to the LEF's supply straps.
# The LEF is read as it stands and never remade here, so that
# VIEW_DIR=build/eco/views takes the views of a later layout once built.
PIN_DIR := build/pins
PIN_LEF ?= $(VIEW_DIR)/awg.lef
PIN_RUN ?= $(PIN_DIR)/$(subst /,_,$(patsubst build/%,%,$(VIEW_DIR)))

.PHONY: pin-access test-pin-access
pin-access:
	test -s $(PIN_LEF) || { echo "FAIL pin access: no LEF at $(PIN_LEF)"; exit 1; }
	rm -rf $(PIN_RUN) && mkdir -p $(PIN_RUN)
	python3 scripts/pin_access_top.py $(PIN_LEF) $(PIN_RUN)/awg_pin_top.v
	$(call pin_stage,scripts/pin_access.tcl,$(PIN_RUN)/pin_access.log,FLOW_PIN_LEF=$(PIN_LEF) FLOW_PIN_DIR=$(PIN_RUN))
	grep -h "^PINS" $(PIN_RUN)/pin_access.log

# Two faulted copies of the LEF must each fail on their fault: ts_strobe
# moved 5 um into the block, under the obstruction, and the VDD strap at
# x = 962 um taken out.
PIN_FAULT_DIR := $(PIN_DIR)/faulted
PIN_FAULTS    := pin_inside strap_deleted

$(PIN_FAULT_DIR)/pin_inside.lef: FAULT_EDIT = /^  PIN ts_strobe$$/,/^  END ts_strobe$$/s/RECT  0 \([0-9.]*\) 0.8 /RECT  5 \1 5.8 /
$(PIN_FAULT_DIR)/pin_inside.lef: FAULT_TEXT = pins access: 1 (ts_strobe)
$(PIN_FAULT_DIR)/strap_deleted.lef: FAULT_EDIT = /^  PIN VDD$$/,/^  END VDD$$/{/RECT  960 /d}
$(PIN_FAULT_DIR)/strap_deleted.lef: FAULT_TEXT = supply VDD straps: 1 (x 962.00)

$(PIN_FAULT_DIR)/%.lef: FORCE
	test -s $(PIN_LEF) || { echo "FAIL pin access: no LEF at $(PIN_LEF)"; exit 1; }
	mkdir -p $(PIN_FAULT_DIR)
	sed '$(FAULT_EDIT)' $(PIN_LEF) > $@
	! cmp -s $(PIN_LEF) $@ || { echo "the fault $* left the LEF unchanged"; exit 1; }
	echo "$(FAULT_TEXT)" > $(PIN_FAULT_DIR)/$*.expected

test-pin-access: $(foreach fault,$(PIN_FAULTS),$(PIN_FAULT_DIR)/$(fault).lef)
	for fault in $(PIN_FAULTS); do \
	    if $(MAKE) --no-print-directory pin-access PIN_LEF=$(PIN_FAULT_DIR)/$$fault.lef \
	            PIN_RUN=$(PIN_FAULT_DIR)/$$fault > $(PIN_FAULT_DIR)/$$fault.out 2>&1; then \
	        echo "pin access passed the faulted LEF $$fault"; exit 1; \
	    fi; \
	    grep -hF "FAIL $$(cat $(PIN_FAULT_DIR)/$$fault.expected)" $(PIN_FAULT_DIR)/$$fault/pin_access.log \
	        || { echo "fault $$fault not found"; exit 1; }; \
	done

# ===============================================================
# Release 1.1 layout
# ===============================================================

# The change is made on the routed, filled 1.0 database. The new cells
# take fill sites beside their logic, the touched nets are routed again
# and the gaps are filled.
ECO_ROUTE  := $(ECO_DIR)/route
ECO_FINAL  := $(ECO_DIR)/final
ECO_LOGS   := $(ECO_DIR)/logs
ECO_START  := $(ROUTE_DIR)/9_fill.odb
ECO_INPUTS := eco/layout.tcl eco/settings.tcl $(ROUTE_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(ROUTE_CHECKS)

.PHONY: eco-layout
eco-layout: $(ECO_FINAL)/awg.gds

# 9_fill.odb has no rule of its own, since the fill stage writes it
# together with the final DEF, so it is named once it exists.
$(ECO_ROUTE)/10_eco.odb $(ECO_FINAL)/awg.def &: $(FINAL_DIR)/awg.def $(wildcard $(ECO_START)) $(ECO_INPUTS)
	$(call eco_stage,eco/layout.tcl,$(ECO_START),$(ECO_ROUTE),$(ECO_FINAL)/awg.def,$(ECO_LOGS)/10_eco.log)
	cat $(ECO_ROUTE)/10_eco.changes.rpt

$(ECO_FINAL)/awg.gds: $(ECO_FINAL)/awg.def flow/gds.py
	$(call merge_gds,$<,$@,$(ECO_LOGS)/gds.log)

# The change run again on its own result must stop on the cells that it
# expects, and a start cell shifted by one site after legalization must
# stop it on the placement check.
ECO_FAULTS := $(ECO_ROUTE)/faulted

.PHONY: eco-layout-again eco-layout-shifted test-eco-layout
eco-layout-again: $(ECO_ROUTE)/10_eco.odb
	$(call eco_stage,eco/layout.tcl,$<,$(ECO_FAULTS)/again,$(ECO_FAULTS)/again/awg.def,$(ECO_LOGS)/faulted_again.log)

eco-layout-shifted: $(ECO_ROUTE)/10_eco.odb
	$(call eco_stage,eco/layout.tcl,$(ECO_START),$(ECO_FAULTS)/shifted,$(ECO_FAULTS)/shifted/awg.def, \
	    $(ECO_LOGS)/faulted_shifted.log,FLOW_ECO_SHIFT_CELL=_38920_)

test-eco-layout: $(ECO_ROUTE)/10_eco.odb
	mkdir -p $(ECO_LOGS)
	for fault in again shifted; do \
	    if $(MAKE) --no-print-directory eco-layout-$$fault > $(ECO_LOGS)/faulted_$$fault.out 2>&1; then \
	        echo "the layout ECO passed a faulted run ($$fault)"; exit 1; \
	    fi; \
	done
	grep -h "^ECO FAIL expected cells: " $(ECO_LOGS)/faulted_again.log
	grep -h "^ECO FAIL placement: cell _38920_ moved " $(ECO_LOGS)/faulted_shifted.log

# ===============================================================
# Release 1.1 sign-off and checks on the changed layout
# ===============================================================

SIGNOFF_ECO      := build/signoff/awg_eco
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO_VIEWS        := $(ECO_DIR)/views
ECO_SCAN         := $(ECO_DIR)/scan_final
ECO_XCHECK       := $(ECO_DIR)/xcheck
ECO_VIEW_VARS    := VIEW_SOURCE=$(ECO_ROUTED) VIEW_GDS=$(ECO_FINAL)/awg.gds VIEW_DIR=$(ECO_VIEWS)

.PHONY: eco-signoff eco-endpoint-classes eco-checks eco-function eco-model-test eco-latency eco-route-report eco-scan-shift \
        eco-reset-xcheck eco-views eco-pin-access

# The sign-off command on the changed layout, then the project's own
# checks on it
eco-signoff: eco-layout eco-synth
	signoff run signoff/awg_eco.toml --out $(SIGNOFF_ECO) -j $(THREADS) $(ECO_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory eco-latency eco-endpoint-classes eco-checks

eco-endpoint-classes:
	python3 scripts/endpoint_classes.py $(SIGNOFF_ECO)/timing > $(ECO_DIR)/endpoint_classes.txt \
	    || { cat $(ECO_DIR)/endpoint_classes.txt; exit 1; }
	cat $(ECO_DIR)/endpoint_classes.txt

eco-checks: eco-model-test eco-equivalence test-eco-layout eco-route-report eco-scan-shift eco-reset-xcheck \
            eco-views eco-pin-access

# The patched bench, coverage and mutants, without a layout
eco-function: eco-src
	signoff run signoff/awg_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco \
	    -j $(THREADS)

eco-model-test: eco-src
	python3 $(ECO_SRC)/model/test_model.py

# Latency on the final netlist that the sign-off command writes
eco-latency:
	python3 scripts/check_latency.py $(SIGNOFF_ECO)/layout/final.v --simulator "$(SIMULATOR) verilate" \
	    --jobs $(THREADS) --work build/latency/eco_final

# Routed timing, stage spread and the layout checks, in each mode
ECO_REPORTS := $(ECO_ROUTE)/awg_func.10_eco.rpt $(ECO_ROUTE)/awg_shift.10_eco.rpt

eco-route-report: $(ECO_REPORTS)
	cat $(ECO_REPORTS)

$(ECO_ROUTE)/awg_%.10_eco.rpt: $(ECO_ROUTED) flow/route_report.tcl scripts/stage_slack.tcl $(ROUTE_CHECKS) \
                               constraints/awg_%.sdc
	$(call route_stage_in,flow/route_report.tcl,constraints/awg_$*.sdc,$(ECO_LOGS)/route_report_$*.log, \
	    $(ECO_ROUTE),FLOW_REPORT_STAGE=10_eco)

# Scan shift through every chain of the changed netlist, and the two
# broken copies of chain 3, which must fail
eco-scan-shift: $(ECO_ROUTED)
	$(MAKE) --no-print-directory scan-shift-final test-scan-shift-final SCAN_SOURCE=$(ECO_ROUTED) \
	    SCAN_FINAL_DIR=$(ECO_SCAN)

# Four-state reset on the patched RTL and on the changed netlist
eco-reset-xcheck: eco-src eco-scan-shift
	python3 scripts/reset_xcheck.py --rtl-dir $(ECO_SRC)/rtl --simulator "$(XCHECK_SIMULATOR)" --work $(ECO_XCHECK)/rtl
	python3 scripts/reset_xcheck.py --netlist $(ECO_SCAN)/awg_final.v --simulator "$(XCHECK_SIMULATOR)" \
	    --work $(ECO_XCHECK)/netlist

# The 1.1 views, read back, faulted, and compared with flat timing
eco-views: $(ECO_ROUTED) $(ECO_FINAL)/awg.gds
	$(MAKE) --no-print-directory check-views test-check-views model-compare test-model-compare $(ECO_VIEW_VARS)

eco-pin-access: eco-views
	$(MAKE) --no-print-directory pin-access VIEW_DIR=$(ECO_VIEWS)

# The change's cells beside the counter flops, drawn from the final DEF
# of release 1.1 and kept in doc/images
.PHONY: picture-eco
picture-eco: $(ECO_FINAL)/awg_eco_counters.png

$(ECO_FINAL)/awg_eco_counters.png: $(ECO_FINAL)/awg.def eco/picture.tcl flow/settings.tcl
	rm -f $@
	FLOW_DEF=$< FLOW_IMAGE_MVG=$(ECO_FINAL)/awg_eco_counters.mvg \
	    openroad -threads $(THREADS) -exit eco/picture.tcl > $(ECO_LOGS)/picture.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/picture.log; exit 1; }
	magick mvg:$(ECO_FINAL)/awg_eco_counters.mvg $@
	mkdir -p doc/images
	magick $@ -colors 16 -set comment "awg release 1.1 cells (red) beside the counter flops (blue), drawn by make picture-eco from eco/picture.tcl" $(PNG_PLAIN) \
	    PNG8:doc/images/awg_eco_counters.png

# ===============================================================
# Released layouts
# ===============================================================

# The released files that make signoff builds again, rebuilt from these
# sources, must equal their released digests byte for byte: the fresh
# layouts of releases 1.2, 1.3, 1.5 and 1.7, against which the parts of
# release 1.9 are frozen, and the layouts, views and pattern views of the
# four 1.9 parts. The record keeps the digests of every other release file
# for builds at their own tags, and a path of two releases takes its last
# line. A listed file that is missing, or that has no line in the record,
# fails.
RELEASED       := runs/released.sha256
RELEASED_DIR   := build/released
RELEASED_VIEWS := awg.gds awg.lef awg.v awg_physical.v awg_slow_1p08V_125C.spef awg_fast_1p32V_m40C.spef \
                  $(foreach mode,func shift capture,awg_$(mode).sdc) \
                  $(foreach prefix,awg awg_shift awg_capture,$(prefix)_slow_1p08V_125C.lib $(prefix)_fast_1p32V_m40C.lib)
RELEASED_BUILT  = build/g144/final/awg.def build/g144/final/awg.gds \
                  build/lowpower/final/awg.def build/lowpower/final/awg.gds \
                  build/m4/final/awg.def build/m4/final/awg.gds \
                  build/deep/final/awg.def build/deep/final/awg.gds \
                  $(foreach part,$(STALL_PARTS),build/stall/$(part)/final/awg.def build/stall/$(part)/final/awg.gds \
                      $(addprefix build/stall/$(part)/views/,$(RELEASED_VIEWS)) build/atpg/$(part)/patterns.view)
RELEASED_LIST  ?= $(RELEASED_DIR)/built.sha256

.PHONY: check-released test-check-released
check-released:
	mkdir -p $(RELEASED_DIR)
	rm -f $(RELEASED_LIST)
	for file in $(RELEASED_BUILT); do \
	    test -f $$file || { echo "FAIL check-released: $$file is missing"; exit 1; }; \
	    lines=$$(awk -v file=$$file '/^[0-9a-f]/ && $$2 == file' $(RELEASED) | tail -1); \
	    test -n "$$lines" || { echo "FAIL check-released: $$file has no line in $(RELEASED)"; exit 1; }; \
	    echo "$$lines" >> $(RELEASED_LIST); \
	done
	sha256sum --strict -c $(RELEASED_LIST)

# The record with the digest of the first listed file changed, and a
# list that names a file that was never built, must each be refused.
RELEASED_FIRST := $(firstword $(RELEASED_BUILT))

test-check-released:
	mkdir -p $(RELEASED_DIR)
	awk -v file=$(RELEASED_FIRST) '$$2 == file { $$0 = ($$1 ~ /^0/ ? "1" : "0") substr($$0, 2) } { print }' \
	    $(RELEASED) > $(RELEASED_DIR)/faulted.sha256
	! cmp -s $(RELEASED) $(RELEASED_DIR)/faulted.sha256
	if $(MAKE) --no-print-directory check-released RELEASED=$(RELEASED_DIR)/faulted.sha256 \
	        RELEASED_LIST=$(RELEASED_DIR)/faulted_built.sha256 > $(RELEASED_DIR)/faulted.out 2>&1; then \
	    echo "check-released passed a changed digest"; exit 1; \
	fi
	grep -hx "$(RELEASED_FIRST): FAILED" $(RELEASED_DIR)/faulted.out
	if $(MAKE) --no-print-directory check-released RELEASED_BUILT=$(RELEASED_DIR)/never_built.def \
	        RELEASED_LIST=$(RELEASED_DIR)/missing_built.sha256 > $(RELEASED_DIR)/missing.out 2>&1; then \
	    echo "check-released passed a missing file"; exit 1; \
	fi
	grep -hx "FAIL check-released: $(RELEASED_DIR)/never_built.def is missing" $(RELEASED_DIR)/missing.out

# ===============================================================
# Speed grade of 144 MHz
# ===============================================================

G144_DIR := build/g144
G144_SDC := constraints/awg144_func.sdc

# The 1.1 layout timed class by class at the grade's clocks, from which
# the grade's budgets are derived. Each corner is read in its own session.
G144_BUDGET := $(G144_DIR)/budget
BUDGET_SPEF  = $(ECO_VIEWS)/awg_$(if $(filter slow,$(1)),$(VIEW_SLOW),$(VIEW_FAST)).spef

.PHONY: grade-budget
grade-budget: $(G144_BUDGET)/awg_1p1_slow.txt $(G144_BUDGET)/awg_1p1_fast.txt
	cat $^

# The 1.1 views are made by their own targets, with 1.1's view settings.
$(ECO_VIEWS)/awg_%.spef: $(ECO_ROUTED)
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) $@

$(G144_BUDGET)/awg_1p1_%.txt: $(ECO_FINAL)/awg.def $(call BUDGET_SPEF,slow) $(call BUDGET_SPEF,fast) $(G144_SDC) \
                              scripts/grade_budget.tcl
	mkdir -p $(G144_BUDGET)
	FLOW_BUDGET_DEF=$< FLOW_BUDGET_SPEF=$(call BUDGET_SPEF,$*) FLOW_BUDGET_CORNER=$* FLOW_SDC=$(G144_SDC) \
	FLOW_BUDGET_REPORT=$@ openroad -threads 4 -exit scripts/grade_budget.tcl > $(G144_BUDGET)/awg_1p1_$*.log 2>&1 \
	    || { tail -20 $(G144_BUDGET)/awg_1p1_$*.log; exit 1; }
	grep -h "^BUDGET" $(G144_BUDGET)/awg_1p1_$*.log

# The grade is the 1.1 sources built again at its clocks, in its own folder
# and with its own settings, by the stage rules above. g144-TARGET makes
# TARGET for the grade, such as g144-synth, g144-place or g144-final.
G144_SETTINGS := flow/grade144.tcl
SIGNOFF_G144  := build/signoff/awg_144
G144_VARS     := BUILD=$(G144_DIR) SDC_FUNC=$(G144_SDC) RTL_FILES="$(ECO_RTL)" GRADE_SETTINGS=$(G144_SETTINGS) \
                 SIGNOFF_CONFIG=signoff/awg_144.toml SIGNOFF_FULL=$(SIGNOFF_G144) SCAN_DIR=$(G144_DIR)/scan \
                 SCAN_FINAL_DIR=$(G144_DIR)/scan_final ENDPOINTS=$(G144_DIR)/endpoint_classes.txt \
                 ENDPOINT_MODES=func,shift,capture ROUTE_MODES="awg_func awg_shift awg_capture" \
                 VIEW_MODES="func shift capture" \
                 LATENCY_FINAL_WORK=build/latency/g144_final PIN_DIR=$(G144_DIR)/pins \
                 PICTURE_ROUTED=doc/images/awg144_routed.png PICTURE_TITLE="awg 144 MHz grade routed layout" \
                 PICTURE_COMMAND="make g144-picture-routed"

g144-%: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(G144_VARS) $*

# ===============================================================
# Speed grade sign-off and checks on its layout
# ===============================================================

G144_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
G144_XCHECK       := $(G144_DIR)/xcheck

.PHONY: g144-signoff g144-checks g144-reset-xcheck g144-layout-budget ci-g144

# The grade's frozen items are compared with the 1.1 layout, so that is
# made first.
g144-signoff: $(ECO_DESIGN) eco-layout
	$(MAKE) --no-print-directory $(G144_VARS) final
	signoff run signoff/awg_144.toml --out $(SIGNOFF_G144) -j $(THREADS) $(G144_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory g144-checks

g144-checks: g144-reset-xcheck g144-layout-budget g144-routed-equivalence
	$(MAKE) --no-print-directory $(G144_VARS) latency-final endpoint-classes test-endpoint-classes \
	    scan-shift-final test-scan-shift-final check-views test-check-views model-compare test-model-compare \
	    pin-access test-pin-access

# Four-state reset on the grade's final netlist. Its RTL is 1.1's, which
# eco-reset-xcheck runs.
g144-reset-xcheck: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(G144_VARS) $(G144_DIR)/scan_final/awg_final.v
	python3 scripts/reset_xcheck.py --netlist $(G144_DIR)/scan_final/awg_final.v --simulator "$(XCHECK_SIMULATOR)" \
	    --work $(G144_XCHECK)/netlist

# The grade's routed layout timed class by class, as the 1.1 layout was
# for the plan, from the grade's own views
G144_ROUTED_BUDGET := $(G144_BUDGET)/awg_144_slow.txt $(G144_BUDGET)/awg_144_fast.txt

g144-layout-budget: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(G144_VARS) $(G144_DIR)/views/awg_$(VIEW_SLOW).spef
	$(MAKE) --no-print-directory $(G144_ROUTED_BUDGET)
	cat $(G144_ROUTED_BUDGET)

$(G144_BUDGET)/awg_144_%.txt: $(G144_DIR)/final/awg.def $(G144_SDC) scripts/grade_budget.tcl
	mkdir -p $(G144_BUDGET)
	FLOW_BUDGET_DEF=$< FLOW_BUDGET_SPEF=$(G144_DIR)/views/awg_$(if $(filter slow,$*),$(VIEW_SLOW),$(VIEW_FAST)).spef \
	FLOW_BUDGET_CORNER=$* FLOW_SDC=$(G144_SDC) FLOW_BUDGET_REPORT=$@ \
	    openroad -threads 4 -exit scripts/grade_budget.tcl > $(G144_BUDGET)/awg_144_$*.log 2>&1 \
	    || { tail -20 $(G144_BUDGET)/awg_144_$*.log; exit 1; }
	grep -h "^BUDGET" $(G144_BUDGET)/awg_144_$*.log

# The grade's routed, filled database proved equal to the 1.1 RTL
G144_EQ_DIR = $(realpath $(dir $(G144_DIR)))/$(notdir $(G144_DIR))/equivalence_routed

.PHONY: g144-routed-equivalence
g144-routed-equivalence: $(ECO_DESIGN)
	$(MAKE) --no-print-directory $(G144_VARS) $(G144_DIR)/final/awg.def
	$(call routed_equivalence,$(ECO_RTL),$(G144_DIR)/route/9_fill.odb,$(G144_DIR)/synth,$(G144_EQ_DIR))

# The grade through global placement, with its floorplan check, the
# equivalence of its placed netlist and the early sign-off
ci-g144: g144-report g144-check-floorplan g144-equivalence g144-early

# ===============================================================
# Release 1.3: the low-power product at 115.2 MHz
# ===============================================================

# The 1.1 sources with the power patch applied after the 1.1 patches, in
# a copy of their own
LP_DIR     := build/lowpower
LP_SRC     := $(LP_DIR)/src
LP_PATCHES := lowpower/read_gates.patch lowpower/horner_gates.patch lowpower/calib_gates.patch
LP_DESIGN  := $(LP_SRC)/design.json
LP_RTL     := $(addprefix $(LP_SRC)/,$(RTL_FILES))

.PHONY: lp-src
lp-src: $(LP_DESIGN)

$(LP_DESIGN): $(ECO_DESIGN) $(LP_PATCHES)
	rm -rf $(LP_SRC) && mkdir -p $(LP_DIR)
	cp -r $(ECO_SRC) $(LP_SRC)
	for patch in $(LP_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(LP_SRC) < $$patch || exit 1; \
	done
	sed -i 's|$(ECO_SRC)/|$(LP_SRC)/|' $@
	! grep -q '$(ECO_SRC)' $@

# The patched bench, coverage and mutants, without a layout
.PHONY: lp-function
lp-function: $(LP_DESIGN)
	signoff run signoff/awg_lp.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lp -j $(THREADS)

# The low-power product is the patched sources built in their own folder
# with their own settings, by the stage rules above. lp-TARGET makes
# TARGET for it, such as lp-synth, lp-place or lp-final.
LP_SETTINGS := flow/lowpower.tcl
SIGNOFF_LP  := build/signoff/awg_lp
LP_VARS     := BUILD=$(LP_DIR) RTL_FILES="$(LP_RTL)" GRADE_SETTINGS=$(LP_SETTINGS) \
               SIGNOFF_CONFIG=signoff/awg_lp.toml SIGNOFF_FULL=$(SIGNOFF_LP) SCAN_DIR=$(LP_DIR)/scan \
               SCAN_FINAL_DIR=$(LP_DIR)/scan_final ENDPOINTS=$(LP_DIR)/endpoint_classes.txt \
               LATENCY_FINAL_WORK=build/latency/lp_final PIN_DIR=$(LP_DIR)/pins \
               PICTURE_ROUTED=doc/images/awg_lp_routed.png PICTURE_TITLE="awg low-power product routed layout" \
               PICTURE_COMMAND="make lp-picture-routed"

lp-%: $(LP_DESIGN)
	$(MAKE) --no-print-directory $(LP_VARS) $*

# ===============================================================
# Low-power product sign-off and checks on its layout
# ===============================================================

LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP_XCHECK       := $(LP_DIR)/xcheck
LP_EQ_DIR        = $(realpath $(dir $(LP_DIR)))/$(notdir $(LP_DIR))/equivalence_routed

.PHONY: lp-signoff lp-checks lp-reset-xcheck lp-routed-equivalence ci-lp

# The frozen items are compared with the 1.1 layout, so that is made first.
lp-signoff: $(LP_DESIGN) eco-layout
	$(MAKE) --no-print-directory $(LP_VARS) final
	signoff run signoff/awg_lp.toml --out $(SIGNOFF_LP) -j $(THREADS) $(LP_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory lp-checks

lp-checks: lp-reset-xcheck lp-routed-equivalence lp-shadow test-lp-shadow lp-layout-budget
	$(MAKE) --no-print-directory $(LP_VARS) latency-final endpoint-classes test-endpoint-classes \
	    scan-shift-final test-scan-shift-final check-views test-check-views model-compare test-model-compare \
	    pin-access test-pin-access check-spares test-check-spares corner-usage test-corner-usage window-usage

# Four-state reset on the patched RTL and on the final netlist
lp-reset-xcheck: $(LP_DESIGN)
	python3 scripts/reset_xcheck.py --rtl-dir $(LP_SRC)/rtl --simulator "$(XCHECK_SIMULATOR)" --work $(LP_XCHECK)/rtl
	$(MAKE) --no-print-directory $(LP_VARS) $(LP_DIR)/scan_final/awg_final.v
	python3 scripts/reset_xcheck.py --netlist $(LP_DIR)/scan_final/awg_final.v --simulator "$(XCHECK_SIMULATOR)" \
	    --work $(LP_XCHECK)/netlist

# The routed, filled database proved equal to the patched RTL
lp-routed-equivalence: $(LP_DESIGN)
	$(MAKE) --no-print-directory $(LP_VARS) $(LP_DIR)/final/awg.def
	$(call routed_equivalence,$(LP_RTL),$(LP_DIR)/route/9_fill.odb,$(LP_DIR)/synth,$(LP_EQ_DIR))

# Every test of the bench on the 1.3 RTL, with the 1.1 RTL bound beside
# it and compared at every edge, from an unknown and from a zero start
SHADOW_DIR := $(LP_DIR)/shadow

.PHONY: lp-shadow test-lp-shadow
lp-shadow: $(LP_DESIGN)
	python3 scripts/shadow_compare.py --source $(LP_SRC) --reference $(ECO_SRC) --simulator "$(SHADOW_SIMULATOR)" \
	    --zero-start="$(SHADOW_ZERO_START)" --work $(SHADOW_DIR)/design

# Each faulted gate, in the test named beside it, must show as a
# mismatch of the register named beside it, from both starts.
SHADOW_FAULTS := lp_products_value:splice:u_calib.stage1_sum lp_stage1_time:workload:u_interp.stage1_time

test-lp-shadow: $(LP_DESIGN)
	mkdir -p $(SHADOW_DIR)
	for case in $(SHADOW_FAULTS); do \
	    set -- $$(echo $$case | tr : ' '); \
	    if python3 scripts/shadow_compare.py --source $(LP_SRC) --reference $(ECO_SRC) \
	            --simulator "$(SHADOW_SIMULATOR)" --zero-start="$(SHADOW_ZERO_START)" \
	            --fault tests/faults/$$1.patch --tests $$2 --work $(SHADOW_DIR)/$$1 > $(SHADOW_DIR)/$$1.out 2>&1; then \
	        cat $(SHADOW_DIR)/$$1.out; echo "shadow compare passed the faulted RTL $$1"; exit 1; \
	    fi; \
	    cat $(SHADOW_DIR)/$$1.out; \
	    test $$(grep -c "SHADOW MISMATCH test=$$2 .* register $$3 dut=" $(SHADOW_DIR)/$$1.out) -eq 2 \
	        || { echo "fault $$1 not reported as a mismatch of $$3 from both starts"; exit 1; }; \
	done

# Through global placement, with the floorplan check, the equivalence of
# the placed netlist and the early sign-off
ci-lp: lp-report lp-check-floorplan lp-equivalence lp-early
	$(MAKE) --no-print-directory $(LP_VARS) check-spares SPARE_DATABASE=$(LP_DIR)/place/5_place.odb

# ===============================================================
# Spare cells
# ===============================================================

.PHONY: check-spares test-check-spares

# Every planned spare cell in the database, placed, fixed and tied
SPARE_DATABASE  ?= $(ROUTE_DIR)/9_fill.odb
SPARE_FAULT_DIR := $(BUILD)/spare_faults
SPARE_FAULTED   := $(SPARE_FAULT_DIR)/spares_faulted.odb

check-spares: export FLOW_DATABASE = $(SPARE_DATABASE)
check-spares: $(SPARE_DATABASE)
	$(call layout,scripts/check_spares.tcl,$(SDC_FUNC),$(LOG_DIR)/check_spares.log)
	grep -h "^SPARES" $(LOG_DIR)/check_spares.log

# A copy with faults planted in one group must fail, on each of them.
test-check-spares: export FLOW_DATABASE = $(SPARE_DATABASE)
test-check-spares: export FLOW_FAULTED_DATABASE = $(SPARE_FAULTED)
test-check-spares: check-spares
	mkdir -p $(SPARE_FAULT_DIR)
	$(call layout,tests/cases/spare_faults.tcl,$(SDC_FUNC),$(SPARE_FAULT_DIR)/spare_faults.log)
	sed -n 's/^FAULT //p' $(SPARE_FAULT_DIR)/spare_faults.log > $(SPARE_FAULT_DIR)/faults.txt
	test -s $(SPARE_FAULT_DIR)/faults.txt
	if $(MAKE) --no-print-directory check-spares SPARE_DATABASE=$(SPARE_FAULTED) \
	        LOG_DIR=$(SPARE_FAULT_DIR) > /dev/null 2>&1; then \
	    echo "check_spares passed a faulted layout"; exit 1; \
	fi
	while read -r fault; do \
	    grep -hF "FAIL $$fault " $(SPARE_FAULT_DIR)/check_spares.log || { echo "fault $$fault not found"; exit 1; }; \
	done < $(SPARE_FAULT_DIR)/faults.txt

# ===============================================================
# Power of a layout stage on the workload
# ===============================================================

# The workload run on the synthesized netlist that the layout was built
# from, priced at the typical corner on one saved stage. STAGE names the
# stage, such as 5_place or 7_groute. Stages before the global routes
# take their wires from placement, later ones from the routes, unless
# POWER_PARASITICS names a SPEF file.
STAGE               ?= 7_groute
POWER_NETLIST       ?= $(SYNTH_DIR)/awg.v
POWER_DESIGN        ?= $(firstword $(wildcard $(BUILD)/src/design.json) design.json)
POWER_DIR           ?= $(BUILD)/power
POWER_ACTIVITY      := $(POWER_DIR)/workload.$(ACTIVITY_FORMAT)
POWER_SCOPE         ?= awg_activity/bench/dut
POWER_MIN_ANNOTATED ?= 80
POWER_STAGE_DIR      = $(if $(filter 2_% 3_% 4_% 5_%,$(STAGE)),$(PLACE_DIR),$(ROUTE_DIR))
POWER_DB            ?= $(POWER_STAGE_DIR)/$(STAGE).odb
POWER_PARASITICS    ?= $(if $(filter 2_% 3_% 4_% 5_% 6_%,$(STAGE)),placement,global_routing)
POWER_REPORT        ?= $(POWER_DIR)/$(STAGE).power.rpt
POWER_LOG           ?= $(POWER_DIR)/logs/$(STAGE).power.log

.PHONY: stage-power test-stage-power

# The file changes only with the netlist's name, so naming another
# netlist runs the workload again.
$(POWER_DIR)/netlist.txt: FORCE
	mkdir -p $(POWER_DIR)
	echo $(POWER_NETLIST) | cmp -s - $@ || echo $(POWER_NETLIST) > $@

# The design file is read, not made, since under the lp- and g144-
# prefixes its rule would copy the sources again.
$(POWER_ACTIVITY): $(POWER_NETLIST) $(POWER_DIR)/netlist.txt scripts/workload_activity.py
	$(call workload_activity,$(POWER_NETLIST),$(POWER_DESIGN),$@,$(POWER_DIR)/workload)

stage-power: $(POWER_ACTIVITY) $(POWER_DB) scripts/stage_power.tcl $(SDC_FUNC)
	$(call stage_power,$(POWER_DB),$(POWER_ACTIVITY),$(POWER_SCOPE),$(POWER_PARASITICS),$(POWER_REPORT),$(POWER_LOG))

# The report must refuse the activity read one level too high, at the
# bench's own signals, and the activity of another synthesis, whose
# cells share this netlist's names but not their functions. 1.1's
# netlist is the other synthesis; it is named here and not made, since
# its rule does not hold under the prefixes.
POWER_FAULTS         := $(POWER_DIR)/faulted
POWER_OTHER_NETLIST  ?= $(ECO_SYNTH)/awg.v
POWER_OTHER_DESIGN   ?= $(ECO_DESIGN)
POWER_OTHER_ACTIVITY := $(POWER_FAULTS)/other.$(ACTIVITY_FORMAT)
POWER_SCOPE_REFUSAL  := ^FAIL stage_power: .* of the pins annotated
POWER_OTHER_REFUSAL  := ^FAIL stage_power: .* buffers and inverters agree

test-stage-power: $(POWER_ACTIVITY) $(POWER_DB) scripts/stage_power.tcl $(SDC_FUNC)
	$(call stage_power_refuses,$(POWER_DB),$(POWER_ACTIVITY),awg_activity/bench,$(POWER_PARASITICS),$(POWER_FAULTS)/scope,$(POWER_SCOPE_REFUSAL))
	$(call workload_activity,$(POWER_OTHER_NETLIST),$(POWER_OTHER_DESIGN),$(POWER_OTHER_ACTIVITY),$(POWER_FAULTS)/other)
	$(call stage_power_refuses,$(POWER_DB),$(POWER_OTHER_ACTIVITY),$(POWER_SCOPE),$(POWER_PARASITICS),$(POWER_FAULTS)/other,$(POWER_OTHER_REFUSAL))

# Each power measure judged at global route: the product's flow on the
# 1.1 sources with none, the first and the first two of the power patches,
# each in a folder of its own. The product's own build holds all three.
LP_ALL_PATCHES := $(LP_PATCHES)

.PHONY: lp-measures
lp-measures: $(foreach count,0 1 2,lp-measure-$(count))
	$(MAKE) --no-print-directory lp-global-route lp-stage-power STAGE=7_groute

lp-measure-%:
	$(MAKE) --no-print-directory LP_DIR=build/lowpower_m$* LP_PATCHES="$(wordlist 1,$*,$(LP_ALL_PATCHES))" \
	    lp-global-route lp-stage-power STAGE=7_groute

# ===============================================================
# Routing use at the corner of u_cal2
# ===============================================================

# FLOW_CORNER picks another corner, for example "cal3 sw", and
# FLOW_CORNER_LIMIT a fraction of capacity other than 1.0.
.PHONY: corner-usage test-corner-usage
corner-usage: $(ROUTE_DIR)/7_groute.odb scripts/corner_usage.tcl
	$(call route_stage,scripts/corner_usage.tcl,$(SDC_FUNC),$(LOG_DIR)/corner_usage.log)
	cat $${FLOW_CORNER_REPORT:-$(ROUTE_DIR)/corner_usage.rpt}

# The same report at each corner of the tier window, the north mouth among
# them
WINDOW_CORNERS := cal2_se cal3_sw cal2_ne cal3_nw

.PHONY: window-usage
window-usage: $(ROUTE_DIR)/7_groute.odb scripts/corner_usage.tcl
	for corner in $(WINDOW_CORNERS); do \
	    FLOW_CORNER="$$(echo $$corner | tr _ ' ')" FLOW_CORNER_REPORT=$(ROUTE_DIR)/corner_usage_$$corner.rpt \
	        $(MAKE) --no-print-directory corner-usage || exit 1; \
	done

# The report fails on a limit that the routed data exceeds and on a
# database without global routes, each for its own reason.
test-corner-usage: $(ROUTE_DIR)/7_groute.odb
	rm -f $(ROUTE_DIR)/corner_usage_test.rpt
	if FLOW_CORNER_LIMIT=0.5 FLOW_CORNER_REPORT=$(ROUTE_DIR)/corner_usage_test.rpt \
	    $(MAKE) --no-print-directory corner-usage > /dev/null 2>&1; then \
	    echo "corner-usage passed a limit of 0.5"; exit 1; \
	fi
	grep -qx FAIL $(ROUTE_DIR)/corner_usage_test.rpt
	if FLOW_CORNER_DB=$(ROUTE_DIR)/6_cts.odb $(MAKE) --no-print-directory corner-usage > /dev/null 2>&1; then \
	    echo "corner-usage passed a database without global routes"; exit 1; \
	fi
	grep -q "holds no global routing grid" $(LOG_DIR)/corner_usage.log

# ===============================================================
# Low-power product timed class by class
# ===============================================================

# The routed 1.1 and 1.3 layouts timed class by class at 1.1's clocks,
# from their own views, one corner a session
LP_BUDGET        := $(LP_DIR)/budget
LP_BUDGET_FILES  := $(foreach corner,slow fast,$(LP_BUDGET)/awg_1p1_$(corner).txt $(LP_BUDGET)/awg_lp_$(corner).txt)
LP_BUDGET_SPEF    = $(1)/awg_$(if $(filter slow,$(2)),$(VIEW_SLOW),$(VIEW_FAST)).spef

.PHONY: lp-layout-budget
lp-layout-budget: $(LP_DESIGN)
	$(MAKE) --no-print-directory $(ECO_VIEW_VARS) $(call LP_BUDGET_SPEF,$(ECO_VIEWS),slow) $(call LP_BUDGET_SPEF,$(ECO_VIEWS),fast)
	$(MAKE) --no-print-directory $(LP_VARS) $(call LP_BUDGET_SPEF,$(LP_DIR)/views,slow) \
	    $(call LP_BUDGET_SPEF,$(LP_DIR)/views,fast)
	$(MAKE) --no-print-directory $(LP_BUDGET_FILES)
	cat $(LP_BUDGET_FILES)

# $(1) DEF, $(2) views folder, $(3) corner, $(4) report
define lp_budget
	mkdir -p $(LP_BUDGET)
	FLOW_BUDGET_DEF=$(1) FLOW_BUDGET_SPEF=$(call LP_BUDGET_SPEF,$(2),$(3)) FLOW_BUDGET_CORNER=$(3) FLOW_SDC=$(SDC_FUNC) \
	FLOW_BUDGET_REPORT=$(4) openroad -threads 4 -exit scripts/grade_budget.tcl > $(basename $(4)).log 2>&1 \
	    || { tail -20 $(basename $(4)).log; exit 1; }
	grep -h "^BUDGET" $(basename $(4)).log
endef

$(LP_BUDGET)/awg_1p1_%.txt: $(ECO_FINAL)/awg.def $(SDC_FUNC) scripts/grade_budget.tcl
	$(call lp_budget,$<,$(ECO_VIEWS),$*,$@)

$(LP_BUDGET)/awg_lp_%.txt: $(LP_DIR)/final/awg.def $(SDC_FUNC) scripts/grade_budget.tcl
	$(call lp_budget,$<,$(LP_DIR)/views,$*,$@)

# ===============================================================
# Release 1.4: the ENDED interrupt, in metal only on the 1.3 layout
# ===============================================================

# The product's sources with the interrupt patches applied after the 1.1
# and power patches, in a copy of their own. The bench reads the vectors
# that the patched model writes into the copy.
END_DIR     := build/ended
END_SRC     := $(END_DIR)/src
END_PATCHES := $(wildcard ended/rtl.patch ended/tb.patch ended/model.patch ended/design.patch)
END_DESIGN  := $(END_SRC)/design.json
END_RTL     := $(addprefix $(END_SRC)/,$(RTL_FILES))

.PHONY: ended-src
ended-src: $(END_DESIGN)

$(END_DESIGN): $(LP_DESIGN) $(END_PATCHES)
	rm -rf $(END_SRC) && mkdir -p $(END_DIR)
	cp -r $(LP_SRC) $(END_SRC)
	for patch in $(END_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(END_SRC) < $$patch || exit 1; \
	done
	sed -i 's|$(LP_SRC)/|$(END_SRC)/|' $@
	! grep -q '$(LP_SRC)' $@
	python3 $(END_SRC)/model/gen_cases.py --out $(END_SRC)/tests/cases > $(END_SRC)/gen_cases.log \
	    || { cat $(END_SRC)/gen_cases.log; exit 1; }
	tail -1 $(END_SRC)/gen_cases.log

# The patched RTL synthesized as the product was. The layout keeps the
# product's cells; this netlist is what sign-off proves the ECO equal to.
END_VARS := BUILD=$(END_DIR) RTL_FILES="$(END_RTL)" GRADE_SETTINGS=$(LP_SETTINGS)

.PHONY: ended-synth
ended-synth: $(END_DESIGN)
	$(MAKE) --no-print-directory $(END_VARS) $(END_DIR)/synth/awg.v

# ===============================================================
# Release 1.4 layout
# ===============================================================

# The difference between the product's routed netlist and the patched
# RTL's synthesis, mapped onto the spare cells' functions
END_PATCH_DIR := $(END_DIR)/patch
END_PATCH     := $(END_PATCH_DIR)/patch.json
END_BASE      := $(LP_DIR)/scan_final/awg_final.v
TYPICAL_LIB   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYPICAL  := $(foreach master,$(SRAM_MASTERS),$(firstword \
                     $(wildcard $(SRAM_KIT_DIR)/lib/$(master)_typ_1p20V_25C.lib) \
                     $(PLATFORM_DIR)/lib/$(master)_typ_1p20V_25C.lib))

.PHONY: ended-patch
ended-patch: $(END_DESIGN)
	$(MAKE) --no-print-directory $(END_VARS) $(END_DIR)/synth/awg.v
	$(MAKE) --no-print-directory $(LP_VARS) $(END_BASE)
	$(MAKE) --no-print-directory $(END_PATCH)

$(END_PATCH): $(END_DIR)/synth/awg.v $(END_BASE) scripts/eco_patch.py
	mkdir -p $(END_PATCH_DIR)
	python3 scripts/eco_patch.py --base $(END_BASE) --new $(END_DIR)/synth/awg.v \
	    $(foreach lib,$(TYPICAL_LIB) $(SRAM_TYPICAL),--liberty $(lib)) --clock clk_core --clock clk_axi \
	    --inserted 'scan_out*' --out $@ --work $(END_PATCH_DIR) > $(END_PATCH_DIR)/patch.log 2>&1 \
	    || { grep -v reuses $(END_PATCH_DIR)/patch.log; exit 1; }
	grep -v reuses $(END_PATCH_DIR)/patch.log

# The script's two proofs of reuse, each on a pair of nets that it reuses
# and on pairs that differ: a 14-variable decode of another register's
# address, which random vectors cannot tell apart, and a 29-variable cone.
# Every pair must also differ from its complement.
END_PROOF_PAIRS := _01855_:_01613_:1 _02232_:_01906_:1 _02050_:_01906_:0 _01855_:_01612_:0

.PHONY: test-ended-patch
test-ended-patch: ended-patch
	python3 tests/cases/eco_patch_proofs.py --base $(END_BASE) --new $(END_DIR)/synth/awg.v \
	    $(foreach lib,$(TYPICAL_LIB) $(SRAM_TYPICAL),--liberty $(lib)) --work $(END_PATCH_DIR)/proofs \
	    $(foreach pair,$(END_PROOF_PAIRS),--pair $(pair))

# The patch on the product's routed, filled database, in its spare cells
END_ROUTE  := $(END_DIR)/route
END_FINAL  := $(END_DIR)/final
END_LOGS   := $(END_DIR)/logs
END_START  := $(LP_DIR)/route/9_fill.odb
END_INPUTS := ended/layout.tcl ended/settings.tcl $(LP_SETTINGS) $(ROUTE_COMMON) $(SDC_FUNC) $(SDC_SHIFT) $(ROUTE_CHECKS)

.PHONY: ended-layout
ended-layout: ended-patch
	$(MAKE) --no-print-directory $(END_FINAL)/awg.gds

# Under END_VARS the flow's own final rules name the same files.
ifneq ($(BUILD),$(END_DIR))
$(END_ROUTE)/10_eco.odb $(END_FINAL)/awg.def &: $(END_PATCH) $(wildcard $(END_START)) $(END_INPUTS)
	$(call eco_stage,ended/layout.tcl,$(END_START),$(END_ROUTE),$(END_FINAL)/awg.def,$(END_LOGS)/10_eco.log, \
	    FLOW_ECO_PATCH=$(END_PATCH_DIR)/patch.tcl FLOW_GRADE_SETTINGS=$(LP_SETTINGS))
	cat $(END_ROUTE)/10_eco.changes.rpt

$(END_FINAL)/awg.gds: $(END_FINAL)/awg.def flow/gds.py
	$(call merge_gds,$<,$@,$(END_LOGS)/gds.log)
endif

# The change's spares and their new wires over the whole die, drawn from
# the final DEF of release 1.4 and kept in doc/images
.PHONY: ended-picture
ended-picture: $(END_FINAL)/awg_spares.png

$(END_FINAL)/awg_spares.png: $(END_FINAL)/awg.def ended/picture.tcl ended/settings.tcl flow/settings.tcl
	rm -f $@ $(END_FINAL)/awg_spares.mvg
	$(call drawing_stage,ended/picture.tcl,$(END_LOGS)/picture.log, \
	    FLOW_DEF=$< FLOW_IMAGE_MVG=$(END_FINAL)/awg_spares.mvg FLOW_GRADE_SETTINGS=$(LP_SETTINGS))
	grep -h "^PICTURE" $(END_LOGS)/picture.log
	magick mvg:$(END_FINAL)/awg_spares.mvg $@
	mkdir -p doc/images
	magick $@ -colors 16 -set comment "awg release 1.4 spares used (red), left (blue) and their new wires (orange), drawn by make ended-picture from ended/picture.tcl" $(PNG_PLAIN) \
	    PNG8:doc/images/awg_lp_eco_spares.png

# ===============================================================
# Release 1.4 sign-off and checks on the changed layout
# ===============================================================

SIGNOFF_END      := build/signoff/awg_lp_eco
END_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
END_ROUTED       := $(END_ROUTE)/10_eco.odb
END_VIEWS        := $(END_DIR)/views
END_SCAN         := $(END_DIR)/scan_final
END_XCHECK       := $(END_DIR)/xcheck
END_EQ_DIR        = $(realpath $(dir $(END_DIR)))/$(notdir $(END_DIR))/equivalence_routed
END_VIEW_VARS    := $(LP_VARS) VIEW_SOURCE=$(END_ROUTED) VIEW_GDS=$(END_FINAL)/awg.gds VIEW_DIR=$(END_VIEWS)

.PHONY: ended-signoff ended-checks ended-function ended-routed-equivalence ended-scan-shift ended-reset-xcheck \
        ended-views ended-endpoint-classes ended-latency

# The frozen items are compared with the 1.3 layout, so that is made first.
ended-signoff: $(END_DESIGN)
	$(MAKE) --no-print-directory $(LP_VARS) final
	$(MAKE) --no-print-directory ended-layout ended-picture
	signoff run signoff/awg_lp_eco.toml --out $(SIGNOFF_END) -j $(THREADS) $(END_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory ended-checks

ended-checks: ended-routed-equivalence ended-scan-shift ended-reset-xcheck ended-views ended-endpoint-classes \
              ended-latency ended-masks test-gds-layers ended-compare test-ended-compare test-ended-patch \
              ended-pin-access ended-antenna ended-cases test-ended-cases

# The patched bench, coverage and mutants, without a layout. The
# product's configuration holds the function of 1.4 and its extra bench.
ended-function: $(END_DESIGN)
	signoff run signoff/awg_lp_scan.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ended \
	    -j $(THREADS)

# The changed database proved equal to the patched RTL
ended-routed-equivalence: $(END_DESIGN)
	$(MAKE) --no-print-directory ended-layout
	$(call routed_equivalence,$(END_RTL),$(END_ROUTED),$(END_DIR)/synth,$(END_EQ_DIR))

# Shift through all chains of the changed netlist, whose new flops are on
# none of them
ended-scan-shift: $(END_DESIGN)
	$(MAKE) --no-print-directory ended-layout
	$(MAKE) --no-print-directory $(LP_VARS) scan-shift-final test-scan-shift-final SCAN_SOURCE=$(END_ROUTED) \
	    SCAN_FINAL_DIR=$(END_SCAN)

# Four-state reset on the patched RTL and on the changed netlist
ended-reset-xcheck: $(END_DESIGN)
	python3 scripts/reset_xcheck.py --rtl-dir $(END_SRC)/rtl --simulator "$(XCHECK_SIMULATOR)" --work $(END_XCHECK)/rtl
	$(MAKE) --no-print-directory ended-scan-shift
	python3 scripts/reset_xcheck.py --netlist $(END_SCAN)/awg_final.v --simulator "$(XCHECK_SIMULATOR)" \
	    --work $(END_XCHECK)/netlist

# Hand-off views of the changed layout, each read back
ended-views: $(END_DESIGN)
	$(MAKE) --no-print-directory ended-layout
	$(MAKE) --no-print-directory $(END_VIEW_VARS) views check-views test-check-views model-compare test-model-compare

ended-endpoint-classes:
	python3 scripts/endpoint_classes.py $(SIGNOFF_END)/timing --modes func,shift,capture > $(END_DIR)/endpoint_classes.txt \
	    || { cat $(END_DIR)/endpoint_classes.txt; exit 1; }
	cat $(END_DIR)/endpoint_classes.txt

ended-latency:
	$(MAKE) --no-print-directory latency-final SIGNOFF_FULL=$(SIGNOFF_END) LATENCY_FINAL_WORK=build/latency/ended_final

# The hand-off LEF's pins and straps reached from a trial top, and the
# stricter antenna deck on the GDS, with its own faulted layouts
.PHONY: ended-pin-access ended-antenna
ended-pin-access: ended-views
	$(MAKE) --no-print-directory pin-access VIEW_DIR=$(END_VIEWS) PIN_DIR=$(END_DIR)/pins

ended-antenna: ended-layout
	$(MAKE) --no-print-directory antenna-strict test-antenna-strict ANTENNA_GDS=$(END_FINAL)/awg.gds

# ===============================================================
# Power on continuous frames
# ===============================================================

# The sign-off power check of releases 1.1, 1.3 and 1.4 on the 1.4
# bench's frames run: each release's design file with the 1.4 bench and
# vectors in place of its own, whose frames run drives no bit that 1.4
# adds. These figures stand beside the power goal, which the workload run
# judges.
FRAMES_RELEASES := eco lowpower ended
FRAMES_DIR      := build/frames

.PHONY: frames-power
frames-power: $(END_DESIGN)
	for release in $(FRAMES_RELEASES); do \
	    mkdir -p $(FRAMES_DIR)/$$release && \
	    python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	        design["bench"] = json.load(open(sys.argv[2]))["bench"]; \
	        json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	        build/$$release/src/design.json $(END_DESIGN) $(FRAMES_DIR)/$$release/design.json || exit 1; \
	    signoff run signoff/awg_frames.toml -D release=$$release --only power --out build/signoff/frames_$$release \
	        -j $(THREADS) > $(FRAMES_DIR)/$$release/power.log 2>&1; \
	    grep -h "power\|SIGNOFF" $(FRAMES_DIR)/$$release/power.log; \
	    grep -q "^PASS  power" $(FRAMES_DIR)/$$release/power.log || exit 1; \
	done

# ===============================================================
# Release 1.4 against release 1.3
# ===============================================================

# Every test of the 1.4 bench on the 1.4 RTL, with the 1.3 RTL bound
# beside it and compared at every edge, from an unknown and a zero start.
# irq is free, and so is bit 2 of the read data of IRQ_STATUS and
# IRQ_ENABLE. The runs go four at once on one simulator thread each,
# because a single run is no faster on more threads.
RELEASE_COMPARE_DIR  := $(END_DIR)/release_compare
RELEASE_COMPARE_JOBS ?= 4
RELEASE_COMPARE       = python3 scripts/release_compare.py --source $(END_SRC) --reference $(LP_SRC) \
                        --simulator "$(SHADOW_SIMULATOR)" --zero-start="$(SHADOW_ZERO_START)" \
                        --jobs $(RELEASE_COMPARE_JOBS)

.PHONY: ended-compare test-ended-compare
ended-compare test-ended-compare: SIM_THREADS = 1

ended-compare: $(END_DESIGN)
	$(RELEASE_COMPARE) --work $(RELEASE_COMPARE_DIR)/design

# Each fault, in the test named beside it, must show as a mismatch of
# axi_rdata from both starts. The bit 3 fault must also fail in the test
# in which ENDED moves irq, beside that free difference. A late irq alone
# must pass. An irq that ignores its enables passes the comparison, so
# the bench's own verdict must fail it.
RELEASE_FAULTS := ended_cmp_status_bit3:workload ended_cmp_early_clear:early ended_cmp_register_bit2:workload \
                  ended_cmp_status_bit3:early

test-ended-compare: $(END_DESIGN)
	mkdir -p $(RELEASE_COMPARE_DIR)
	for case in $(RELEASE_FAULTS); do \
	    set -- $$(echo $$case | tr : ' '); \
	    out=$(RELEASE_COMPARE_DIR)/$$1_$$2.out; \
	    if $(RELEASE_COMPARE) --fault tests/faults/$$1.patch --tests $$2 --work $(RELEASE_COMPARE_DIR)/$$1_$$2 \
	            > $$out 2>&1; then \
	        cat $$out; echo "release compare passed the faulted RTL $$1"; exit 1; \
	    fi; \
	    cat $$out; \
	    for start in unknown zero; do \
	        grep -q "MISMATCH run=$$2/$$start .* signal=axi_rdata " $$out \
	            || { echo "fault $$1 not reported as a mismatch of axi_rdata from the $$start start"; exit 1; }; \
	    done; \
	done
	test $$(grep -c "^FAIL early/.* irq_differ=[1-9]" $(RELEASE_COMPARE_DIR)/ended_cmp_status_bit3_early.out) -eq 2 \
	    || { echo "the bit 3 fault was not reported beside a free irq from both starts"; exit 1; }
	$(RELEASE_COMPARE) --fault tests/faults/ended_cmp_irq_late.patch --tests resets \
	    --work $(RELEASE_COMPARE_DIR)/irq_late > $(RELEASE_COMPARE_DIR)/irq_late.out 2>&1 \
	    || { cat $(RELEASE_COMPARE_DIR)/irq_late.out; echo "release compare refused a change of irq alone"; exit 1; }
	cat $(RELEASE_COMPARE_DIR)/irq_late.out
	test $$(grep -c "^PASS resets/.* irq differs at [1-9]" $(RELEASE_COMPARE_DIR)/irq_late.out) -eq 2 \
	    || { echo "the late irq was not seen from both starts"; exit 1; }
	if $(RELEASE_COMPARE) --fault tests/faults/ended_cmp_irq_unmasked.patch --tests workload \
	        --work $(RELEASE_COMPARE_DIR)/irq_unmasked > $(RELEASE_COMPARE_DIR)/irq_unmasked.out 2>&1; then \
	    cat $(RELEASE_COMPARE_DIR)/irq_unmasked.out; echo "release compare passed a failing bench"; exit 1; \
	fi
	cat $(RELEASE_COMPARE_DIR)/irq_unmasked.out
	test $$(grep -c "^FAIL workload/.* the bench itself failed" $(RELEASE_COMPARE_DIR)/irq_unmasked.out) -eq 2 \
	    || { echo "the bench's failure was not reported from both starts"; exit 1; }

# ===============================================================
# Mask layers of release 1.4
# ===============================================================

# The layers of the 1.4 GDS that differ from those of 1.3, compared cell
# by cell from the top. The base names must not differ: every mask that
# the kit's layer properties list ahead of Metal1, where the map's routing
# stack starts, and the markers that the cells below the top hold outside
# that stack, as gds_layers.py --derive-base gives them for the 1.3 GDS.
GDS_LAYER_DIR    := $(END_DIR)/gds_layers
GDS_BASE_FRONT   := Substrate,Activ,GatPoly,PolyRes,NWell,nBuLay,PWell,pSD,nSD,SalBlock,ThickGateOx,Cont
GDS_BASE_MARKERS := TEXT,SRAM,DigiBnd,prBoundary
GDS_BASE_LAYERS  := $(GDS_BASE_FRONT),$(GDS_BASE_MARKERS)
GDS_METAL_LAYERS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
GDS_LAYERS        = $(PYTHON_EXE) scripts/gds_layers.py --map $(PLATFORM_DIR)/sg13g2.map
LP_GDS           := $(LP_DIR)/final/awg.gds
END_GDS          := $(END_DIR)/final/awg.gds

.PHONY: ended-masks test-gds-layers
ended-masks: $(LP_GDS) $(END_GDS)
	$(GDS_LAYERS) --base $(GDS_BASE_LAYERS) --allow $(GDS_METAL_LAYERS) $(LP_GDS) $(END_GDS)

# The 1.3 GDS against itself must show no change, a copy with one square
# added on Metal3 in the top cell must show Metal3 alone, a copy with one
# on Activ must fail on that base layer, and one on TopMetal1 must fail as
# a mask outside Metal1 to Metal5 and their vias.
test-gds-layers: $(LP_GDS)
	mkdir -p $(GDS_LAYER_DIR)
	test "$$($(GDS_LAYERS) --derive-base $(LP_GDS) $(LP_GDS))" = "$(GDS_BASE_LAYERS)" \
	    || { echo "the base layers differ from those that the kit and the 1.3 GDS give"; exit 1; }
	$(GDS_LAYERS) --base $(GDS_BASE_LAYERS) $(LP_GDS) $(LP_GDS) > $(GDS_LAYER_DIR)/same.out \
	    || { cat $(GDS_LAYER_DIR)/same.out; exit 1; }
	cat $(GDS_LAYER_DIR)/same.out
	grep -qx "MASKS CHANGED: 0 ()" $(GDS_LAYER_DIR)/same.out
	$(PYTHON_EXE) tests/cases/gds_added_shape.py $(LP_GDS) $(GDS_LAYER_DIR)/awg_metal3.gds 30/0
	$(GDS_LAYERS) --base $(GDS_BASE_LAYERS) $(LP_GDS) $(GDS_LAYER_DIR)/awg_metal3.gds > $(GDS_LAYER_DIR)/metal3.out \
	    || { cat $(GDS_LAYER_DIR)/metal3.out; exit 1; }
	cat $(GDS_LAYER_DIR)/metal3.out
	grep -qx "MASKS CHANGED: 1 (Metal3)" $(GDS_LAYER_DIR)/metal3.out
	$(PYTHON_EXE) tests/cases/gds_added_shape.py $(LP_GDS) $(GDS_LAYER_DIR)/awg_activ.gds 1/0
	if $(GDS_LAYERS) --base $(GDS_BASE_LAYERS) $(LP_GDS) $(GDS_LAYER_DIR)/awg_activ.gds \
	        > $(GDS_LAYER_DIR)/activ.out; then \
	    cat $(GDS_LAYER_DIR)/activ.out; echo "gds layers passed a changed base layer"; exit 1; \
	fi
	cat $(GDS_LAYER_DIR)/activ.out
	grep -qx "FAIL base layer changed: Activ" $(GDS_LAYER_DIR)/activ.out
	$(PYTHON_EXE) tests/cases/gds_added_shape.py $(LP_GDS) $(GDS_LAYER_DIR)/awg_topmetal1.gds 126/0
	if $(GDS_LAYERS) --base $(GDS_BASE_LAYERS) --allow $(GDS_METAL_LAYERS) $(LP_GDS) \
	        $(GDS_LAYER_DIR)/awg_topmetal1.gds > $(GDS_LAYER_DIR)/topmetal1.out; then \
	    cat $(GDS_LAYER_DIR)/topmetal1.out; echo "gds layers passed a change outside Metal1 to Metal5"; exit 1; \
	fi
	cat $(GDS_LAYER_DIR)/topmetal1.out
	grep -qx "FAIL mask changed outside the allowed list: TopMetal1" $(GDS_LAYER_DIR)/topmetal1.out

# ===============================================================
# Stricter antenna deck
# ===============================================================

# The kit's antenna deck takes any diode on a net as protection, even one
# that only a higher metal joins. A copy made at run time takes that
# credit away: a layer's ratio is cleared only where a diode joins the net
# at or below that layer, and every net is held to the limits without a
# diode. Every marker fails. The GDS is read as it stands and never
# remade here, so ANTENNA_GDS=build/ended/final/awg.gds takes release 1.4.
# The deck takes every processor unless told, so it is given one thread.
# KLayout resolves a relative report path from the GDS's folder, and exits
# 0 where it then cannot write the report, so the paths are absolute and
# its log is searched for errors too.
ANTENNA_GDS ?= $(FINAL_DIR)/awg.gds
ANTENNA_DIR ?= build/antenna/$(subst /,_,$(patsubst build/%,%,$(basename $(ANTENNA_GDS))))
ANTENNA_KIT  = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TOP  = awg

.PHONY: antenna-strict test-antenna-strict
antenna-strict:
	test -s $(ANTENNA_GDS) || { echo "FAIL antenna: no GDS at $(ANTENNA_GDS)"; exit 1; }
	test -s $(ANTENNA_KIT)/antenna.drc || { echo "FAIL antenna: no deck at $(ANTENNA_KIT)"; exit 1; }
	rm -rf $(ANTENNA_DIR) && mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT)'|" $(ANTENNA_KIT)/antenna.drc > $(ANTENNA_DIR)/strict.drc
	test "$$(diff $(ANTENNA_KIT)/antenna.drc $(ANTENNA_DIR)/strict.drc | grep -c '^>')" = 4 \
	    && grep -qF "put('has_diode', 0)" $(ANTENNA_DIR)/strict.drc \
	    && grep -qF '{ "d" => diode, var =>' $(ANTENNA_DIR)/strict.drc \
	    && grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" $(ANTENNA_DIR)/strict.drc \
	    || { echo "FAIL antenna: the kit's deck no longer takes the four edits"; exit 1; }
	start=$$(date +%s); \
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=1 > $(ANTENNA_DIR)/antenna.log 2>&1 \
	    && ! grep -q "^ERROR" $(ANTENNA_DIR)/antenna.log \
	    || { tail -20 $(ANTENNA_DIR)/antenna.log; echo "FAIL antenna: klayout stopped on $(ANTENNA_GDS)"; exit 1; }; \
	echo "ANTENNA $(ANTENNA_GDS): strict deck ran $$(( $$(date +%s) - start )) s on one thread"
	python3 scripts/antenna_report.py --top $(ANTENNA_TOP) $(ANTENNA_DIR)/antenna.lyrdb

# Small layouts of one kit inverter whose input carries a 400 um Metal2
# wire. Alone, and with a diode cell that only a Metal3 jumper joins, each
# must fail on Ant.b_Metal2, and the kit's own deck must pass the second,
# so that it tells the two decks apart. With the diode joined on Metal1
# the layout must pass. A report that is missing or cut short, and a GDS
# that KLayout cannot read, must fail too.
ANTENNA_TEST  := build/antenna/test
ANTENNA_CELLS  = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
ANTENNA_CASES := gate_only:Ant.b_Metal2 late_diode:Ant.b_Metal2 diode_metal1:

test-antenna-strict:
	rm -rf $(ANTENNA_TEST) && mkdir -p $(ANTENNA_TEST)
	for case in $(ANTENNA_CASES); do \
	    set -- $$(echo $$case | tr : ' '); \
	    $(PYTHON_EXE) tests/cases/antenna_layout.py $$1 $(ANTENNA_CELLS) $(ANTENNA_TEST)/$$1.gds || exit 1; \
	    if $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_TEST)/$$1.gds \
	            ANTENNA_DIR=$(ANTENNA_TEST)/$$1 > $(ANTENNA_TEST)/$$1.out 2>&1; then \
	        result=pass; \
	    else \
	        result=fail; \
	    fi; \
	    cat $(ANTENNA_TEST)/$$1.out; \
	    if [ -n "$$2" ]; then \
	        [ $$result = fail ] || { echo "the strict deck passed the layout $$1"; exit 1; }; \
	        grep -q "^FAIL antenna $$2: " $(ANTENNA_TEST)/$$1.out || { echo "no $$2 marker on the layout $$1"; exit 1; }; \
	    else \
	        [ $$result = pass ] || { echo "the strict deck refused the protected layout $$1"; exit 1; }; \
	    fi; \
	done
	klayout -b -r $(ANTENNA_KIT)/antenna.drc -rd input=$(abspath $(ANTENNA_TEST))/late_diode.gds -rd topcell=$(ANTENNA_TOP) \
	    -rd report=$(abspath $(ANTENNA_TEST))/late_diode_kit.lyrdb -rd threads=1 > $(ANTENNA_TEST)/late_diode_kit.log 2>&1 \
	    || { tail -20 $(ANTENNA_TEST)/late_diode_kit.log; exit 1; }
	python3 scripts/antenna_report.py --top $(ANTENNA_TOP) $(ANTENNA_TEST)/late_diode_kit.lyrdb \
	    || { echo "the kit's deck refused the late diode too"; exit 1; }
	! python3 scripts/antenna_report.py $(ANTENNA_TEST)/missing.lyrdb > $(ANTENNA_TEST)/missing.out
	grep "^FAIL antenna: no report" $(ANTENNA_TEST)/missing.out
	head -c 3000 $(ANTENNA_TEST)/gate_only/antenna.lyrdb > $(ANTENNA_TEST)/cut.lyrdb
	! python3 scripts/antenna_report.py $(ANTENNA_TEST)/cut.lyrdb > $(ANTENNA_TEST)/cut.out
	grep "^FAIL antenna: cannot parse" $(ANTENNA_TEST)/cut.out
	echo "not a layout" > $(ANTENNA_TEST)/unreadable.gds
	! $(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_TEST)/unreadable.gds \
	    ANTENNA_DIR=$(ANTENNA_TEST)/unreadable > $(ANTENNA_TEST)/unreadable.out 2>&1
	grep "^FAIL antenna: klayout stopped" $(ANTENNA_TEST)/unreadable.out

# ===============================================================
# Release 1.5: the four-mode derivative
# ===============================================================

# The 1.4 sources with the derivative's patches applied after the 1.1,
# power and interrupt patches, in a copy of their own. The copy's model
# writes its vectors again at MODES = 4 into the copy, and its bench reads
# them there, so the 1.4 vectors stay as they are.
M4_DIR     := build/m4
M4_SRC     := $(M4_DIR)/src
M4_MODES   := 4
M4_PATCHES := $(wildcard m4/modes.patch m4/stage_cut.patch m4/model.patch)
M4_DESIGN  := $(M4_SRC)/design.json
M4_RTL     := $(addprefix $(M4_SRC)/,$(RTL_FILES))

.PHONY: m4-src
m4-src: $(M4_DESIGN)

$(M4_DESIGN): $(END_DESIGN) $(M4_PATCHES)
	rm -rf $(M4_SRC) && mkdir -p $(M4_DIR)
	cp -r $(END_SRC) $(M4_SRC)
	rm -rf $(M4_SRC)/tests/cases $(M4_SRC)/gen_cases.log
	for patch in $(M4_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(M4_SRC) < $$patch || exit 1; \
	done
	sed -i 's|$(END_SRC)/|$(M4_SRC)/|' $@ $(M4_SRC)/tb/awg_tb.sv
	! grep -rq '$(END_SRC)' $@ $(M4_SRC)/tb $(M4_SRC)/rtl
	python3 $(M4_SRC)/model/gen_cases.py --modes $(M4_MODES) --out $(M4_SRC)/tests/cases > $(M4_SRC)/gen_cases.log \
	    || { cat $(M4_SRC)/gen_cases.log; exit 1; }
	tail -1 $(M4_SRC)/gen_cases.log

# The floorplan check's faults in the derivative's arrangement
M4_FLOORPLAN_FAULTS := orientation/cal0 orientation/desc pins_face/desc rows/desc rows/segments supply/seg1 \
                       pin_sides pin_timestamp keepout/seg0 chain/3 outline

# The derivative is its sources built in their own folder with the
# product's settings and its own, by the stage rules above. m4-TARGET
# makes TARGET for it, such as m4-synth, m4-place or m4-final.
M4_SETTINGS := $(LP_SETTINGS) m4/settings.tcl
SIGNOFF_M4  := build/signoff/awg_m4
M4_VARS     := BUILD=$(M4_DIR) MODES=$(M4_MODES) RTL_FILES="$(M4_RTL)" GRADE_SETTINGS="$(M4_SETTINGS)" \
               FLOORPLAN_SCRIPT=m4/floorplan.tcl SIGNOFF_CONFIG=signoff/awg_m4.toml SIGNOFF_FULL=$(SIGNOFF_M4) \
               SCAN_DIR=$(M4_DIR)/scan SCAN_FINAL_DIR=$(M4_DIR)/scan_final ENDPOINTS=$(M4_DIR)/endpoint_classes.txt \
               ENDPOINT_MODES=func,shift,capture ROUTE_MODES="awg_func awg_shift awg_capture" \
               VIEW_MODES="func shift capture" \
               LATENCY_FINAL_WORK=build/latency/m4_final LATENCY_SOURCE=$(M4_SRC) PIN_DIR=$(M4_DIR)/pins \
               FLOORPLAN_FAULTS="$(M4_FLOORPLAN_FAULTS)" \
               PICTURE_ROUTED=doc/images/awg_m4_routed.png PICTURE_TITLE="awg four-mode derivative routed layout" \
               PICTURE_COMMAND="make m4-picture-routed"

m4-%: $(M4_DESIGN)
	$(MAKE) --no-print-directory $(M4_VARS) $*

# ===============================================================
# Open ENDED cases of release 1.4, on 1.4 and the derivative
# ===============================================================

# Ends at each edge of the resets' synchronizers, a clear between two
# ends of one frame, and the three survivors of the 1.4 mutant draws, on
# the patched bench with vector sets of their own. Outside the sign-off
# command, which takes no thirteenth run.
ENDED_CASES_DIR  := build/ended_open
ENDED_CASES_JOBS ?= 4
ENDED_CASES       = python3 tests/cases/ended_cases.py --simulator "$(SIMULATOR) verilate" --jobs $(ENDED_CASES_JOBS)

.PHONY: ended-cases test-ended-cases m4-ended-cases test-m4-ended-cases

ended-cases: $(END_DESIGN)
	$(ENDED_CASES) --source $(END_SRC) --work $(ENDED_CASES_DIR)/ended

m4-ended-cases: $(M4_DESIGN)
	$(ENDED_CASES) --source $(M4_SRC) --work $(ENDED_CASES_DIR)/m4

# Each fault or survivor, as option:name:case, must fail that case from
# both starts while the unmodified RTL passes it. The select survivor must
# pass every case with outputs equal to the RTL's, and the RTL must fail
# when its trace is judged by the model's order of events at the resets.
ENDED_CASE_FAULTS := fault:tests/faults/ended_level.patch:ended_axi \
                     fault:tests/faults/ended_enable_reset.patch:ended_axi \
                     fault:event_kept_in_core_reset:ended_core fault:ended_kept_in_axi_reset:ended_axi \
                     fault:clear_wins:ended_clears fault:select_dropped:ended_select \
                     mutant:tie_bit10:ended_carry

# $(1) source copy, $(2) work folder, $(3) further option:name:case entries
define ended_case_tests
	mkdir -p $(2)
	for entry in $(ENDED_CASE_FAULTS) $(3); do \
	    set -- $$(echo $$entry | tr : ' '); \
	    name=$$(basename $$2 .patch); \
	    if $(ENDED_CASES) --source $(1) --work $(2)/$$name --$$1 $$2 --tests $$3 > $(2)/$$name.out 2>&1; then \
	        cat $(2)/$$name.out; echo "ended cases passed $$name"; exit 1; \
	    fi; \
	    cat $(2)/$$name.out; \
	    test $$(grep -c "^FAIL variant  $$3 " $(2)/$$name.out) -eq 2 \
	        || { echo "$$name was not failed by $$3 from both starts"; exit 1; }; \
	    ! grep -q "^FAIL design\|^ended cases FAIL: [^0-9]" $(2)/$$name.out \
	        || { echo "the run of $$name failed for another reason"; exit 1; }; \
	done
	$(ENDED_CASES) --source $(1) --work $(2)/select_term --mutant select_term --expect-equal \
	    > $(2)/select_term.out 2>&1 || { cat $(2)/select_term.out; exit 1; }
	cat $(2)/select_term.out
	if $(ENDED_CASES) --source $(1) --work $(2)/model_rule --judge-rule model --tests ended_core,ended_axi \
	        > $(2)/model_rule.out 2>&1; then \
	    cat $(2)/model_rule.out; echo "ended cases passed the RTL judged by the model's order of events"; exit 1; \
	fi
	cat $(2)/model_rule.out
	test $$(grep -c "^FAIL design   ended_\(core\|axi\) " $(2)/model_rule.out) -eq 4 \
	    || { echo "the model's order of events was not refused in both cases from both starts"; exit 1; }
endef

test-ended-cases: $(END_DESIGN)
	$(call ended_case_tests,$(END_SRC),$(ENDED_CASES_DIR)/test_ended,mutant:product6_carry3:ended_carry)

test-m4-ended-cases: $(M4_DESIGN)
	$(call ended_case_tests,$(M4_SRC),$(ENDED_CASES_DIR)/test_m4,)

# ===============================================================
# Derivative sign-off and checks on its layout
# ===============================================================

M4_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
M4_XCHECK       := $(M4_DIR)/xcheck
M4_EQ_DIR        = $(realpath $(dir $(M4_DIR)))/$(notdir $(M4_DIR))/equivalence_routed

.PHONY: m4-signoff m4-checks m4-function m4-model-test m4-latency m4-reset-xcheck m4-routed-equivalence \
        m4-frames-power ci-m4

# The frozen items are compared with the 1.4 layout, so that is made first.
m4-signoff: $(M4_DESIGN)
	$(MAKE) --no-print-directory ended-layout
	$(MAKE) --no-print-directory $(M4_VARS) final picture-routed
	signoff run signoff/awg_m4.toml --out $(SIGNOFF_M4) -j $(THREADS) $(M4_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory m4-checks

m4-checks: m4-model-test m4-latency m4-reset-xcheck m4-routed-equivalence m4-frames-power m4-ended-cases \
           test-m4-ended-cases m4-cut-proof test-m4-cut-proof
	$(MAKE) --no-print-directory $(M4_VARS) latency-final endpoint-classes test-endpoint-classes \
	    scan-shift-final test-scan-shift-final check-views test-check-views model-compare test-model-compare \
	    pin-access test-pin-access check-spares test-check-spares route-report check-floorplan \
	    test-check-floorplan test-floorplan-band antenna-strict

# The stage cut of the derivative against the calibration stages before
# it, as one function of the stage 1 registers, at MODES = 4 and 7. The
# faulted rounding of the sign-off's fault list must fail the proof.
M4_CUT_PROOF := $(M4_DIR)/cut_proof

.PHONY: m4-cut-proof test-m4-cut-proof
m4-cut-proof: $(M4_DESIGN)
	for modes in 4 7; do \
	    scripts/cut_proof.sh $(END_SRC)/rtl $(M4_SRC)/rtl $$modes $(M4_CUT_PROOF)/modes$$modes || exit 1; \
	done

test-m4-cut-proof: $(M4_DESIGN)
	rm -rf $(M4_CUT_PROOF)/faulted && mkdir -p $(M4_CUT_PROOF)/faulted
	cp -r $(M4_SRC)/rtl $(M4_CUT_PROOF)/faulted/rtl
	patch -s -p5 --no-backup-if-mismatch -d $(M4_CUT_PROOF)/faulted/rtl < tests/faults/m4_cut_rounding.patch
	if scripts/cut_proof.sh $(END_SRC)/rtl $(M4_CUT_PROOF)/faulted/rtl 4 $(M4_CUT_PROOF)/faulted/modes4 \
	        > $(M4_CUT_PROOF)/faulted.out 2>&1; then \
	    echo "the cut proof passed a faulted rounding"; exit 1; \
	fi
	grep -h "^cut proof FAIL: MODES = 4, a stage 1 value gives another code" $(M4_CUT_PROOF)/faulted.out

# The derivative's bench, coverage and mutants, without a layout
m4-function: $(M4_DESIGN)
	signoff run signoff/awg_m4.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_m4 -j $(THREADS)

m4-model-test: $(M4_DESIGN)
	python3 $(M4_SRC)/model/test_model.py

# Latency on the derivative's RTL and on its synthesized netlist, at
# 13 + MODES cycles
m4-latency: $(M4_DESIGN)
	python3 scripts/check_latency.py --source $(M4_SRC) --simulator "$(SIMULATOR) verilate" --jobs $(THREADS) \
	    --work build/latency/m4_rtl
	$(MAKE) --no-print-directory $(M4_VARS) $(M4_DIR)/synth/awg.v
	python3 scripts/check_latency.py $(M4_DIR)/synth/awg.v --source $(M4_SRC) --simulator "$(SIMULATOR) verilate" \
	    --jobs $(THREADS) --work build/latency/m4_netlist

# Four-state reset on the derivative's RTL and on its final netlist
m4-reset-xcheck: $(M4_DESIGN)
	python3 scripts/reset_xcheck.py --rtl-dir $(M4_SRC)/rtl --simulator "$(XCHECK_SIMULATOR)" --work $(M4_XCHECK)/rtl
	$(MAKE) --no-print-directory $(M4_VARS) $(M4_DIR)/scan_final/awg_final.v
	python3 scripts/reset_xcheck.py --netlist $(M4_DIR)/scan_final/awg_final.v --simulator "$(XCHECK_SIMULATOR)" \
	    --work $(M4_XCHECK)/netlist

# The routed, filled database proved equal to the derivative's RTL
m4-routed-equivalence: MODES = $(M4_MODES)
m4-routed-equivalence: $(M4_DESIGN)
	$(MAKE) --no-print-directory $(M4_VARS) $(M4_DIR)/final/awg.def
	$(call routed_equivalence,$(M4_RTL),$(M4_DIR)/route/9_fill.odb,$(M4_DIR)/synth,$(M4_EQ_DIR))

# The sign-off power check on the derivative's own frames run, a figure
# beside 1.4's without a goal
m4-frames-power: $(M4_DESIGN)
	mkdir -p $(FRAMES_DIR)/m4
	cp $(M4_DESIGN) $(FRAMES_DIR)/m4/design.json
	signoff run signoff/awg_frames.toml -D release=m4 --only power --out build/signoff/frames_m4 -j $(THREADS) \
	    > $(FRAMES_DIR)/m4/power.log 2>&1; \
	grep -h "power\|SIGNOFF" $(FRAMES_DIR)/m4/power.log; \
	grep -q "^PASS  power" $(FRAMES_DIR)/m4/power.log

# Through global placement, with the floorplan check and its faults, the
# equivalence of the placed netlist and the early sign-off
ci-m4: m4-report m4-check-floorplan m4-test-check-floorplan m4-equivalence m4-early
	$(MAKE) --no-print-directory $(M4_VARS) check-spares SPARE_DATABASE=$(M4_DIR)/place/5_place.odb

# ===============================================================
# Release 1.6: scan capture of the parts in production
# ===============================================================

# The product misses capture hold on one scan enable of release 1.4. Its
# change in metal puts spare inverter pairs ahead of each such pin on the
# routed 1.4 database, and 1.4 itself stays as released.
SCAN_ECO_DIR    := build/scan_eco
SCAN_ECO_ROUTE  := $(SCAN_ECO_DIR)/route
SCAN_ECO_FINAL  := $(SCAN_ECO_DIR)/final
SCAN_ECO_LOGS   := $(SCAN_ECO_DIR)/logs
SCAN_ECO_START  := $(END_ROUTE)/10_eco.odb
SCAN_ECO_INPUTS := scan_eco/layout.tcl scan_eco/settings.tcl $(LP_SETTINGS) $(ROUTE_COMMON) $(SDC_FUNC) $(SDC_SHIFT) \
                   $(SDC_CAPTURE) $(ROUTE_CHECKS)

.PHONY: scan-eco-layout
scan-eco-layout: $(SCAN_ECO_FINAL)/awg.gds

$(SCAN_ECO_ROUTE)/11_capture.odb $(SCAN_ECO_FINAL)/awg.def &: $(wildcard $(SCAN_ECO_START)) $(SCAN_ECO_INPUTS)
	$(call eco_stage,scan_eco/layout.tcl,$(SCAN_ECO_START),$(SCAN_ECO_ROUTE),$(SCAN_ECO_FINAL)/awg.def, \
	    $(SCAN_ECO_LOGS)/11_capture.log,FLOW_SDC_CAPTURE=$(SDC_CAPTURE) FLOW_GRADE_SETTINGS=$(LP_SETTINGS))
	cat $(SCAN_ECO_ROUTE)/11_capture.changes.rpt

$(SCAN_ECO_FINAL)/awg.gds: $(SCAN_ECO_FINAL)/awg.def flow/gds.py
	$(call merge_gds,$<,$@,$(SCAN_ECO_LOGS)/gds.log)

SIGNOFF_SCAN_ECO      := build/signoff/awg_lp_scan
SCAN_ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SCAN_ECO_ROUTED  := $(SCAN_ECO_ROUTE)/11_capture.odb
SCAN_ECO_SCAN    := $(SCAN_ECO_DIR)/scan_final
SCAN_ECO_NETLIST := $(SCAN_ECO_SCAN)/awg_final.v
SCAN_ECO_GDS     := $(SCAN_ECO_FINAL)/awg.gds
SCAN_ECO_EQ_DIR   = $(realpath $(dir $(SCAN_ECO_DIR)))/$(notdir $(SCAN_ECO_DIR))/equivalence_routed
SCAN_ECO_VIEWS   := $(SCAN_ECO_DIR)/views

.PHONY: scan-eco-signoff scan-eco-checks scan-eco-routed-equivalence scan-eco-scan-shift scan-eco-reset-xcheck \
        scan-eco-views scan-eco-endpoint-classes scan-eco-masks scan-eco-latency scan-eco-antenna

# The 1.4 layout is the change's start and its frozen reference.
scan-eco-signoff: $(END_DESIGN)
	$(MAKE) --no-print-directory ended-layout
	$(MAKE) --no-print-directory scan-eco-layout
	signoff run signoff/awg_lp_scan.toml --out $(SIGNOFF_SCAN_ECO) -j $(THREADS) $(SCAN_ECO_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory scan-eco-checks

scan-eco-checks: scan-eco-routed-equivalence scan-eco-scan-shift scan-eco-reset-xcheck scan-eco-views \
                 scan-eco-endpoint-classes scan-eco-masks scan-eco-latency scan-eco-antenna

scan-eco-routed-equivalence: $(END_DESIGN)
	$(MAKE) --no-print-directory scan-eco-layout
	$(call routed_equivalence,$(END_RTL),$(SCAN_ECO_ROUTED),$(END_DIR)/synth,$(SCAN_ECO_EQ_DIR))

scan-eco-scan-shift: $(END_DESIGN)
	$(MAKE) --no-print-directory scan-eco-layout
	$(MAKE) --no-print-directory $(LP_VARS) scan-shift-final test-scan-shift-final SCAN_SOURCE=$(SCAN_ECO_ROUTED) \
	    SCAN_FINAL_DIR=$(SCAN_ECO_SCAN)

scan-eco-reset-xcheck: scan-eco-scan-shift
	python3 scripts/reset_xcheck.py --netlist $(SCAN_ECO_NETLIST) --simulator "$(XCHECK_SIMULATOR)" \
	    --work $(SCAN_ECO_DIR)/xcheck/netlist

# The product's views hold all three modes' constraints and models.
scan-eco-views: $(END_DESIGN)
	$(MAKE) --no-print-directory scan-eco-layout
	$(MAKE) --no-print-directory $(LP_VARS) VIEW_SOURCE=$(SCAN_ECO_ROUTED) VIEW_GDS=$(SCAN_ECO_GDS) \
	    VIEW_DIR=$(SCAN_ECO_VIEWS) VIEW_MODES="func shift capture" \
	    views check-views test-check-views model-compare test-model-compare

scan-eco-endpoint-classes:
	python3 scripts/endpoint_classes.py $(SIGNOFF_SCAN_ECO)/timing --modes func,shift,capture \
	    > $(SCAN_ECO_DIR)/endpoint_classes.txt \
	    || { cat $(SCAN_ECO_DIR)/endpoint_classes.txt; exit 1; }
	cat $(SCAN_ECO_DIR)/endpoint_classes.txt

# Latency on the final netlist that the sign-off command writes, and the
# stricter antenna deck on the change's GDS
scan-eco-latency:
	$(MAKE) --no-print-directory latency-final SIGNOFF_FULL=$(SIGNOFF_SCAN_ECO) \
	    LATENCY_FINAL_WORK=build/latency/scan_eco_final

scan-eco-antenna: $(SCAN_ECO_GDS)
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(SCAN_ECO_GDS)

# Only Metal1 to Metal5 and their vias may differ from release 1.4.
scan-eco-masks: $(END_GDS) $(SCAN_ECO_GDS)
	$(GDS_LAYERS) --base $(GDS_BASE_LAYERS) --allow $(GDS_METAL_LAYERS) $(END_GDS) $(SCAN_ECO_GDS)

# Scan capture simulation of each part's final netlist against its RTL
include capture/capture.mk

# Stuck-at patterns and coverage of each part's final netlist. The sample
# seed is the specification's, and each part's pattern set is written
# before its sample is drawn.
ATPG_SAMPLE_SEED := 62017
ATPG_THREADS     ?= $(THREADS)
include atpg/atpg.mk

# The scan test of the four parts in production, on the final netlists
# that their own checks write
.PHONY: scan-test
scan-test: capture-parts atpg-parts pattern-sim-parts capture-compare-models test-capture test-atpg

# Release 1.7: the deep-memory derivative
include deep/deep.mk

# Release 1.8: the extra bench of the four parts in production
include tests/extra.mk

# Release 1.9: the four parts laid out anew with the reset change
include stall/stall.mk
