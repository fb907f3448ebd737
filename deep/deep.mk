# ---------------------------------------------------------------
# deep.mk  build rules of the deep-memory derivative
# ---------------------------------------------------------------

# ===============================================================
# Release 1.7: the deep-memory derivative
# ===============================================================

# The 1.4 sources with the derivative's patches applied after the 1.1,
# power and interrupt patches, in a copy of their own. The copy's model
# writes its vectors into the copy, and its bench reads them there, so the
# 1.4 vectors stay as they are. A patch that does not exist yet is left
# out, and the order of the others holds.
DEEP_DIR     := build/deep
DEEP_SRC     := $(DEEP_DIR)/src
DEEP_MODES   := 7
DEEP_PATCHES := $(wildcard deep/rtl.patch deep/model.patch deep/tb.patch)
DEEP_DESIGN  := $(DEEP_SRC)/design.json

# The patch adds the deeper SRAMs' wrappers, so the RTL list is the copy's
# own, read once the copy exists.
DEEP_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DEEP_DESIGN))

.PHONY: deep-src
deep-src: $(DEEP_DESIGN)

$(DEEP_DESIGN): $(END_DESIGN) $(DEEP_PATCHES)
	rm -rf $(DEEP_SRC) && mkdir -p $(DEEP_DIR)
	cp -r $(END_SRC) $(DEEP_SRC)
	rm -rf $(DEEP_SRC)/tests/cases $(DEEP_SRC)/gen_cases.log
	for patch in $(DEEP_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(DEEP_SRC) < $$patch || exit 1; \
	done
	sed -i 's|$(END_SRC)/|$(DEEP_SRC)/|' $@ $(DEEP_SRC)/tb/awg_tb.sv
	! grep -rq '$(END_SRC)' $@ $(DEEP_SRC)/tb $(DEEP_SRC)/rtl
	python3 $(DEEP_SRC)/model/gen_cases.py --out $(DEEP_SRC)/tests/cases > $(DEEP_SRC)/gen_cases.log \
	    || { cat $(DEEP_SRC)/gen_cases.log; exit 1; }
	tail -1 $(DEEP_SRC)/gen_cases.log

# The floorplan check's faults, in the product's arrangement
DEEP_FLOORPLAN_FAULTS := orientation/cal0 orientation/desc pins_face/desc rows/desc rows/tier supply/seg1 \
                         pin_sides pin_timestamp keepout/seg0 chain/3 outline

# The derivative is its sources built in their own folder with the
# product's settings and its own, by the stage rules of the Makefile.
# deep-TARGET makes TARGET for it, such as deep-synth, deep-place or
# deep-final. Its SRAM list names the deeper macros for the rules that
# read their views: synthesis, equivalence and the GDS merge.
DEEP_SETTINGS := $(LP_SETTINGS) deep/settings.tcl
DEEP_MASTERS  := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SIGNOFF_DEEP  := build/signoff/awg_deep

# The released func model reads axi_awaddr[13]'s setup 11.8 ps pessimistic
# at the slow corner, beyond the comparison's 10 ps, and cannot change. The
# test-mode models, written the same way, read it the same.
DEEP_COMPARE_LISTED := slow_1p08V_125C:axi_awaddr[13]:setup:0.013

DEEP_VARS      = BUILD=$(DEEP_DIR) MODES=$(DEEP_MODES) RTL_FILES="$(DEEP_RTL)" GRADE_SETTINGS="$(DEEP_SETTINGS)" \
                 SRAM_MASTERS="$(DEEP_MASTERS)" FLOORPLAN_SCRIPT=deep/floorplan.tcl \
                 SIGNOFF_CONFIG=signoff/awg_deep.toml SIGNOFF_FULL=$(SIGNOFF_DEEP) \
                 SCAN_DIR=$(DEEP_DIR)/scan SCAN_FINAL_DIR=$(DEEP_DIR)/scan_final \
                 ENDPOINTS=$(DEEP_DIR)/endpoint_classes.txt ENDPOINT_MODES=func,shift,capture \
                 ROUTE_MODES="awg_func awg_shift awg_capture" VIEW_MODES="func shift capture" \
                 VIEW_COMPARE_LISTED="$(DEEP_COMPARE_LISTED)" LATENCY_FINAL_WORK=build/latency/deep_final \
                 LATENCY_SOURCE=$(DEEP_SRC) PIN_DIR=$(DEEP_DIR)/pins FLOORPLAN_FAULTS="$(DEEP_FLOORPLAN_FAULTS)" \
                 PICTURE_ROUTED=doc/images/awg_deep_routed.png \
                 PICTURE_TITLE="awg deep-memory derivative routed layout" PICTURE_COMMAND="make deep-picture-routed"

deep-%: $(DEEP_DESIGN)
	$(MAKE) --no-print-directory $(DEEP_VARS) $*

# ===============================================================
# Derivative sign-off and checks on its layout
# ===============================================================

DEEP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
DEEP_XCHECK       := $(DEEP_DIR)/xcheck
DEEP_EQ_DIR        = $(realpath $(dir $(DEEP_DIR)))/$(notdir $(DEEP_DIR))/equivalence_routed

.PHONY: deep-signoff deep-checks deep-function deep-model-test deep-latency deep-reset-xcheck \
        deep-routed-equivalence deep-routed-equivalence-run deep-frames-power deep-ended-cases \
        deep-second-placement ci-deep

# The frozen items are compared with the 1.4 layout, so that is made first.
deep-signoff: $(DEEP_DESIGN)
	$(MAKE) --no-print-directory ended-layout
	$(MAKE) --no-print-directory $(DEEP_VARS) final picture-routed
	signoff run signoff/awg_deep.toml --out $(SIGNOFF_DEEP) -j $(THREADS) $(DEEP_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory deep-checks

deep-checks: deep-model-test deep-latency deep-reset-xcheck deep-routed-equivalence deep-frames-power \
             deep-ended-cases deep-second-placement
	$(MAKE) --no-print-directory $(DEEP_VARS) latency-final endpoint-classes test-endpoint-classes \
	    scan-shift-final test-scan-shift-final check-views test-check-views model-compare test-model-compare \
	    pin-access test-pin-access check-spares test-check-spares route-report check-floorplan \
	    test-check-floorplan test-floorplan-band antenna-strict

# The derivative's bench, coverage and mutants, without a layout
deep-function: $(DEEP_DESIGN)
	signoff run signoff/awg_deep.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_deep \
	    -j $(THREADS)

deep-model-test: $(DEEP_DESIGN)
	python3 $(DEEP_SRC)/model/test_model.py

# Latency on the derivative's RTL and on its synthesized netlist
deep-latency: $(DEEP_DESIGN)
	python3 scripts/check_latency.py --source $(DEEP_SRC) --simulator "$(SIMULATOR) verilate" --jobs $(THREADS) \
	    --work build/latency/deep_rtl
	$(MAKE) --no-print-directory $(DEEP_VARS) $(DEEP_DIR)/synth/awg.v
	python3 scripts/check_latency.py $(DEEP_DIR)/synth/awg.v --source $(DEEP_SRC) \
	    --simulator "$(SIMULATOR) verilate" --jobs $(THREADS) --work build/latency/deep_netlist

# Four-state reset on the derivative's RTL and on its final netlist
deep-reset-xcheck: $(DEEP_DESIGN)
	python3 scripts/reset_xcheck.py --rtl-dir $(DEEP_SRC)/rtl --design $(DEEP_DESIGN) \
	    --simulator "$(XCHECK_SIMULATOR)" --work $(DEEP_XCHECK)/rtl
	$(MAKE) --no-print-directory $(DEEP_VARS) $(DEEP_DIR)/scan_final/awg_final.v
	python3 scripts/reset_xcheck.py --netlist $(DEEP_DIR)/scan_final/awg_final.v \
	    --simulator "$(XCHECK_SIMULATOR)" --work $(DEEP_XCHECK)/netlist

# The routed, filled database proved equal to the derivative's RTL. The
# proof runs under the derivative's variables, so that it reads the deeper
# SRAMs' models.
deep-routed-equivalence: $(DEEP_DESIGN)
	$(MAKE) --no-print-directory $(DEEP_VARS) $(DEEP_DIR)/final/awg.def deep-routed-equivalence-run

deep-routed-equivalence-run:
	$(call routed_equivalence,$(RTL_FILES),$(DEEP_DIR)/route/9_fill.odb,$(DEEP_DIR)/synth,$(DEEP_EQ_DIR))

# The sign-off power check on the derivative's frames run, a figure beside
# its workload's without a goal
deep-frames-power: $(DEEP_DESIGN)
	mkdir -p $(FRAMES_DIR)/deep
	cp $(DEEP_DESIGN) $(FRAMES_DIR)/deep/design.json
	signoff run signoff/awg_deep_frames.toml --only power --out build/signoff/frames_deep -j $(THREADS) \
	    > $(FRAMES_DIR)/deep/power.log 2>&1; \
	grep -h "power\|SIGNOFF" $(FRAMES_DIR)/deep/power.log; \
	grep -q "^PASS  power" $(FRAMES_DIR)/deep/power.log

deep-ended-cases: $(DEEP_DESIGN)
	$(ENDED_CASES) --source $(DEEP_SRC) --work $(ENDED_CASES_DIR)/deep

# A second placement of the same floorplan, with another seed, routed in
# a folder of its own. Its routed report holds the stage spread to the
# same limit, so that the spread is shown not to rest on one placement.
DEEP_SECOND     := build/deep_second
DEEP_SECOND_SET := $(DEEP_SETTINGS) deep/second_placement.tcl

deep-second-placement: $(DEEP_DESIGN)
	$(MAKE) --no-print-directory $(DEEP_VARS) BUILD=$(DEEP_SECOND) GRADE_SETTINGS="$(DEEP_SECOND_SET)" \
	    SCAN_DIR=$(DEEP_SECOND)/scan SCAN_FINAL_DIR=$(DEEP_SECOND)/scan_final PIN_DIR=$(DEEP_SECOND)/pins \
	    ROUTE_MODES=awg_func route-report
	grep -h "stage spread" $(DEEP_SECOND)/route/awg_func.routed.rpt

# Through global placement, with the floorplan check and its faults, the
# equivalence of the placed netlist and the early sign-off
ci-deep: deep-report deep-check-floorplan deep-test-check-floorplan deep-equivalence deep-early
	$(MAKE) --no-print-directory $(DEEP_VARS) check-spares SPARE_DATABASE=$(DEEP_DIR)/place/5_place.odb
