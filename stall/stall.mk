# ---------------------------------------------------------------
# stall.mk  release 1.9 builds of the parts in production
# ---------------------------------------------------------------

# ===============================================================
# Release 1.9: sources
# ===============================================================

# Each part's current sources with the reset patches applied, in a copy
# of their own. The copy's model writes its vectors into the copy, and its
# bench reads them there, so the released vectors stay as they are. A
# patch that does not exist yet is left out, and the order of the others
# holds.
STALL_DIR     := build/stall
STALL_PATCHES := $(wildcard stall/rtl.patch stall/tb.patch stall/model.patch stall/model_ended.patch \
                            stall/design.patch)
STALL_PARTS   := product g144 m4 deep

# The grade's sources come from release 1.1, which has no strobe pair at
# the end of a core reset, so the patch that moves that pair is left out.
STALL_product_PATCHES := $(STALL_PATCHES)
STALL_g144_PATCHES    := $(filter-out stall/model_ended.patch,$(STALL_PATCHES))
STALL_m4_PATCHES      := $(STALL_PATCHES)
STALL_deep_PATCHES    := $(STALL_PATCHES)

STALL_product_DIR := $(STALL_DIR)/product
STALL_g144_DIR    := $(STALL_DIR)/g144
STALL_m4_DIR      := $(STALL_DIR)/m4
STALL_deep_DIR    := $(STALL_DIR)/deep

STALL_product_SRC := $(STALL_product_DIR)/src
STALL_g144_SRC    := $(STALL_g144_DIR)/src
STALL_m4_SRC      := $(STALL_m4_DIR)/src
STALL_deep_SRC    := $(STALL_deep_DIR)/src

STALL_product_DESIGN := $(STALL_product_SRC)/design.json
STALL_g144_DESIGN    := $(STALL_g144_SRC)/design.json
STALL_m4_DESIGN      := $(STALL_m4_SRC)/design.json
STALL_deep_DESIGN    := $(STALL_deep_SRC)/design.json
STALL_DESIGNS        := $(foreach part,$(STALL_PARTS),$(STALL_$(part)_DESIGN))

# Names of the parts' sign-off configurations
STALL_product_NAME := awg_lp_stall
STALL_g144_NAME    := awg_144_stall
STALL_m4_NAME      := awg_m4_stall
STALL_deep_NAME    := awg_deep_stall

# The product's copy starts from the sources of release 1.4, the grade's
# from those of 1.1, and each derivative's from its own. Only the
# four-mode copy writes its vectors at a MODES other than its model's
# default.
STALL_product_BASE := $(END_SRC)
STALL_g144_BASE    := $(ECO_SRC)
STALL_m4_BASE      := $(M4_SRC)
STALL_deep_BASE    := $(DEEP_SRC)
STALL_m4_CASES     := --modes $(M4_MODES)

$(STALL_product_DESIGN): $(END_DESIGN)
$(STALL_g144_DESIGN):    $(ECO_DESIGN)
$(STALL_m4_DESIGN):      $(M4_DESIGN)
$(STALL_deep_DESIGN):    $(DEEP_DESIGN)

# The copies do not read each other, so they are made side by side.
.PHONY: stall-src
stall-src:
	$(MAKE) --no-print-directory -j $(words $(STALL_PARTS)) $(STALL_DESIGNS)

$(STALL_DESIGNS): $(STALL_DIR)/%/src/design.json: $(STALL_PATCHES)
	rm -rf $(STALL_$*_SRC) && mkdir -p $(STALL_$*_DIR)
	cp -r $(STALL_$*_BASE) $(STALL_$*_SRC)
	rm -rf $(STALL_$*_SRC)/tests/cases $(STALL_$*_SRC)/gen_cases.log
	for patch in $(STALL_$*_PATCHES); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(STALL_$*_SRC) < $$patch || exit 1; \
	done
	sed -i 's|$(STALL_$*_BASE)/|$(STALL_$*_SRC)/|' $@ $(STALL_$*_SRC)/tb/awg_tb.sv
	! grep -rq '$(STALL_$*_BASE)' $@ $(STALL_$*_SRC)/tb $(STALL_$*_SRC)/rtl
	python3 $(STALL_$*_SRC)/model/gen_cases.py --out $(STALL_$*_SRC)/tests/cases $(STALL_$*_CASES) \
	    > $(STALL_$*_SRC)/gen_cases.log || { cat $(STALL_$*_SRC)/gen_cases.log; exit 1; }
	tail -1 $(STALL_$*_SRC)/gen_cases.log

# A patch may add a file, so each copy's RTL list is its own design
# file's, read once the copy exists.
stall_rtl = $(if $(wildcard $(1)),$(shell python3 -c \
                'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

STALL_product_RTL = $(call stall_rtl,$(STALL_product_DESIGN))
STALL_g144_RTL    = $(call stall_rtl,$(STALL_g144_DESIGN))
STALL_m4_RTL      = $(call stall_rtl,$(STALL_m4_DESIGN))
STALL_deep_RTL    = $(call stall_rtl,$(STALL_deep_DESIGN))

# ===============================================================
# Release 1.9: layouts
# ===============================================================

# Every part is laid out anew from synthesis of its copy by the stage
# rules of the Makefile. Each set is the part's own with the paths that
# name its earlier build or sources given again. stall-PART-TARGET makes
# TARGET for a part, such as stall-m4-synth, stall-deep-place or
# stall-product-final.
#
# A part keeps its earlier settings, and the release 1.9 settings of
# every part and then its own, where it has them, follow.
STALL_product_SETTINGS := $(LP_SETTINGS) stall/settings.tcl stall/product.tcl
STALL_g144_SETTINGS    := $(G144_SETTINGS) stall/settings.tcl stall/grade.tcl
STALL_m4_SETTINGS      := $(M4_SETTINGS) stall/settings.tcl
STALL_deep_SETTINGS    := $(DEEP_SETTINGS) stall/settings.tcl stall/deep.tcl

# $(1) part
stall_paths = BUILD=$(STALL_$(1)_DIR) RTL_FILES="$(STALL_$(1)_RTL)" SOURCE_DIR=$(STALL_$(1)_SRC) \
              SIGNOFF_CONFIG=signoff/$(STALL_$(1)_NAME).toml SIGNOFF_FULL=build/signoff/$(STALL_$(1)_NAME) \
              SCAN_DIR=$(STALL_$(1)_DIR)/scan SCAN_FINAL_DIR=$(STALL_$(1)_DIR)/scan_final \
              ENDPOINTS=$(STALL_$(1)_DIR)/endpoint_classes.txt LATENCY_FINAL_WORK=build/latency/stall_$(1)_final \
              LATENCY_SOURCE=$(STALL_$(1)_SRC) PIN_DIR=$(STALL_$(1)_DIR)/pins \
              PICTURE_ROUTED=doc/images/awg_$(1)_stall_routed.png PICTURE_COMMAND="make stall-$(1)-picture-routed"

# The product's earlier set leaves out capture, which release 1.6 signed
# off on its change in metal. A new layout reports all three modes.
STALL_product_VARS = $(LP_VARS) $(call stall_paths,product) \
                     GRADE_SETTINGS="$(STALL_product_SETTINGS)" \
                     ROUTE_MODES="awg_func awg_shift awg_capture" VIEW_MODES="func shift capture" \
                     ENDPOINT_MODES=func,shift,capture \
                     PICTURE_TITLE="awg low-power product release 1.9 routed layout"

# The grade's routed report of mode func reads the grade's own
# constraints, so that its setup slack is judged at 144 MHz.
STALL_g144_VARS    = $(G144_VARS) $(call stall_paths,g144) \
                     GRADE_SETTINGS="$(STALL_g144_SETTINGS)" \
                     ROUTE_MODES="$(notdir $(basename $(G144_SDC))) awg_shift awg_capture" \
                     PICTURE_TITLE="awg 144 MHz grade release 1.9 routed layout"

STALL_m4_VARS      = $(M4_VARS) $(call stall_paths,m4) \
                     GRADE_SETTINGS="$(STALL_m4_SETTINGS)" \
                     PICTURE_TITLE="awg four-mode derivative release 1.9 routed layout"

# The listed model miss of the deep-memory derivative belongs to the
# released 1.7 model. The new layout's models are held to the
# comparison's tolerance.
STALL_deep_VARS    = $(DEEP_VARS) $(call stall_paths,deep) VIEW_COMPARE_LISTED= \
                     GRADE_SETTINGS="$(STALL_deep_SETTINGS)" \
                     PICTURE_TITLE="awg deep-memory derivative release 1.9 routed layout"

stall-product-%: $(STALL_product_DESIGN)
	$(MAKE) --no-print-directory $(STALL_product_VARS) $*

stall-g144-%: $(STALL_g144_DESIGN)
	$(MAKE) --no-print-directory $(STALL_g144_VARS) $*

stall-m4-%: $(STALL_m4_DESIGN)
	$(MAKE) --no-print-directory $(STALL_m4_VARS) $*

stall-deep-%: $(STALL_deep_DESIGN)
	$(MAKE) --no-print-directory $(STALL_deep_VARS) $*

# ===============================================================
# Checks of a source copy and of its layout
# ===============================================================

# These run under a part's set, which names its copy in SOURCE_DIR, for
# example make stall-m4-source-latency.
SOURCE_DIR ?= .

.PHONY: source-model-test source-latency source-reset-xcheck routed-equivalence

source-model-test:
	python3 $(SOURCE_DIR)/model/test_model.py

# Latency on the copy's RTL and on its synthesized netlist
source-latency: $(SYNTH_DIR)/awg.v
	python3 scripts/check_latency.py --source $(SOURCE_DIR) --simulator "$(SIMULATOR) verilate" --jobs $(THREADS) \
	    --work $(BUILD)/latency/rtl
	python3 scripts/check_latency.py $(SYNTH_DIR)/awg.v --source $(SOURCE_DIR) --simulator "$(SIMULATOR) verilate" \
	    --jobs $(THREADS) --work $(BUILD)/latency/netlist

# Four-state reset on the copy's RTL and on the final netlist, with the
# copy's bench, since the core domain enters reset two edges later from
# release 1.9 and the outputs are checked from cycle 3
XCHECK_START ?= 3

source-reset-xcheck: $(SCAN_FINAL_NETLIST)
	python3 scripts/reset_xcheck.py --rtl-dir $(SOURCE_DIR)/rtl --design $(SOURCE_DIR)/design.json \
	    --bench $(SOURCE_DIR)/tb/awg_xcheck_tb.sv --start $(XCHECK_START) \
	    --simulator "$(XCHECK_SIMULATOR)" --work $(XCHECK_DIR)/rtl
	python3 scripts/reset_xcheck.py --netlist $(SCAN_FINAL_NETLIST) --bench $(SOURCE_DIR)/tb/awg_xcheck_tb.sv \
	    --start $(XCHECK_START) --simulator "$(XCHECK_SIMULATOR)" --work $(XCHECK_DIR)/netlist

# The routed, filled database proved equal to the RTL that it was built
# from, with the part's MODES and SRAM models
routed-equivalence: $(ROUTE_DIR)/9_fill.odb
	$(call routed_equivalence,$(RTL_FILES),$(ROUTE_DIR)/9_fill.odb,$(SYNTH_DIR),$(EQ_DIR)_routed)

# ===============================================================
# Stage spread of the routed database
# ===============================================================

# The routed report of mode func fails on a spread over its settings'
# limit, which is the specification's 1.3 ns unless a part's settings
# change it. This step prints the stage table and the spread, and holds
# the spread to 1.3 ns itself, so that no settings file can loosen it.
STAGE_SPREAD_LIMIT := 1.3
STAGE_MODE          = $(notdir $(basename $(SDC_FUNC)))
STAGE_REPORT        = $(ROUTE_DIR)/$(STAGE_MODE).routed

.PHONY: stage-spread test-stage-spread route-report-lowered
stage-spread:
	case " $(ROUTE_MODES) " in *" $(STAGE_MODE) "*) ;; \
	    *) echo "FAIL stage spread: mode $(STAGE_MODE) is not among the routed modes $(ROUTE_MODES)"; exit 1;; esac
	$(MAKE) --no-print-directory $(STAGE_REPORT).rpt \
	    || { grep -h "^FAIL" $(LOG_DIR)/route_report_$(STAGE_MODE).log; exit 1; }
	cat $(STAGE_REPORT).stage_slack.rpt
	awk '/^stage spread / { found = 1; print; if ($$3 > $(STAGE_SPREAD_LIMIT)) { \
	         printf "FAIL stage spread %.3f ns over %.3f ns\n", $$3, $(STAGE_SPREAD_LIMIT); exit 1 } } \
	     END { if (!found) { print "FAIL stage spread: none in $(STAGE_REPORT).rpt"; exit 1 } }' $(STAGE_REPORT).rpt

# The routed report run again on the same database, in a folder of its
# own, with the limit that SPREAD_TEST_LIMIT names
SPREAD_TEST_DIR    = $(BUILD)/spread_test
SPREAD_TEST_LIMIT ?= 1.3

route-report-lowered: $(ROUTE_DIR)/9_fill.odb
	rm -rf $(SPREAD_TEST_DIR) && mkdir -p $(SPREAD_TEST_DIR)
	ln -s $(abspath $(ROUTE_DIR))/9_fill.odb $(SPREAD_TEST_DIR)/9_fill.odb
	echo "set stage_spread_limit $(SPREAD_TEST_LIMIT)" > $(SPREAD_TEST_DIR)/lowered.tcl
	$(call route_stage_in,flow/route_report.tcl,$(SDC_FUNC),$(SPREAD_TEST_DIR)/route_report.log,$(SPREAD_TEST_DIR), \
	    FLOW_GRADE_SETTINGS="$(GRADE_SETTINGS) $(SPREAD_TEST_DIR)/lowered.tcl")

# With a bound 0.1 ns under the measured spread, both this step and the
# routed report itself must fail on the spread.
test-stage-spread: stage-spread
	spread=$$(sed -n 's/^stage spread //p' $(STAGE_REPORT).rpt); \
	lowered=$$(awk -v spread=$$spread 'BEGIN { bound = spread - 0.1; printf "%.3f", (bound > 0 ? bound : 0) }'); \
	if $(MAKE) --no-print-directory stage-spread STAGE_SPREAD_LIMIT=$$lowered > $(STAGE_REPORT).lowered.out 2>&1; then \
	    cat $(STAGE_REPORT).lowered.out; echo "the stage spread step passed a bound of $$lowered ns"; exit 1; \
	fi; \
	grep -h "^FAIL stage spread $$spread ns over $$lowered ns" $(STAGE_REPORT).lowered.out || exit 1; \
	if $(MAKE) --no-print-directory route-report-lowered SPREAD_TEST_LIMIT=$$lowered \
	        > $(SPREAD_TEST_DIR).out 2>&1; then \
	    cat $(SPREAD_TEST_DIR).out; echo "the routed report passed a bound of $$lowered ns"; exit 1; \
	fi; \
	grep -h "^FAIL stage spread $$spread ns over $$lowered ns" $(SPREAD_TEST_DIR)/route_report.log

# ===============================================================
# Release 1.9 sign-off of each part
# ===============================================================

# Each sign-off first makes the part's previous fresh layout, against
# which its frozen items are compared, then the new layout and its
# picture, runs the sign-off command and the project's own checks.
STALL_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# Checks that every part runs on its new layout, under its own set
STALL_LAYOUT_CHECKS := route-report stage-spread test-stage-spread source-model-test source-latency source-reset-xcheck \
                       routed-equivalence latency-final endpoint-classes test-endpoint-classes \
                       scan-shift-final test-scan-shift-final check-views test-check-views \
                       model-compare test-model-compare pin-access test-pin-access \
                       check-floorplan test-check-floorplan antenna-strict

# The parts with spare cells in their base layers also check those, and
# the floorplan's stop on a netlist outside its band.
STALL_SPARE_CHECKS := check-spares test-check-spares test-floorplan-band

.PHONY: $(foreach part,$(STALL_PARTS),stall-$(part)-signoff stall-$(part)-checks stall-$(part)-function) \
        stall-g144-layout-budget stall-m4-frames-power stall-m4-cut-proof test-stall-m4-cut-proof \
        stall-product-ended-cases test-stall-product-ended-cases stall-m4-ended-cases test-stall-m4-ended-cases \
        stall-deep-ended-cases stall-deep-second-placement

# Low-power product, frozen against the 1.3 layout: 1.4 and 1.6 changed
# its metal alone.
stall-product-signoff: $(STALL_product_DESIGN)
	$(MAKE) --no-print-directory $(LP_VARS) final
	$(MAKE) --no-print-directory $(STALL_product_VARS) final picture-routed
	signoff run signoff/awg_lp_stall.toml --out build/signoff/awg_lp_stall -j $(THREADS) $(STALL_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory stall-product-checks

stall-product-checks:
	$(MAKE) --no-print-directory $(STALL_product_VARS) $(STALL_LAYOUT_CHECKS) $(STALL_SPARE_CHECKS)
	$(MAKE) --no-print-directory stall-product-ended-cases test-stall-product-ended-cases

# 144 MHz grade, frozen against its own 1.2 layout
stall-g144-signoff: $(STALL_g144_DESIGN)
	$(MAKE) --no-print-directory $(G144_VARS) final
	$(MAKE) --no-print-directory $(STALL_g144_VARS) final picture-routed
	signoff run signoff/awg_144_stall.toml --out build/signoff/awg_144_stall -j $(THREADS) $(STALL_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory stall-g144-checks

stall-g144-checks:
	$(MAKE) --no-print-directory $(STALL_g144_VARS) $(STALL_LAYOUT_CHECKS)
	$(MAKE) --no-print-directory stall-g144-layout-budget

# Four-mode derivative, frozen against its own 1.5 layout
stall-m4-signoff: $(STALL_m4_DESIGN)
	$(MAKE) --no-print-directory $(M4_VARS) final
	$(MAKE) --no-print-directory $(STALL_m4_VARS) final picture-routed
	signoff run signoff/awg_m4_stall.toml --out build/signoff/awg_m4_stall -j $(THREADS) $(STALL_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory stall-m4-checks

stall-m4-checks:
	$(MAKE) --no-print-directory $(STALL_m4_VARS) $(STALL_LAYOUT_CHECKS) $(STALL_SPARE_CHECKS)
	$(MAKE) --no-print-directory stall-m4-frames-power stall-m4-cut-proof test-stall-m4-cut-proof \
	    stall-m4-ended-cases test-stall-m4-ended-cases

# Deep-memory derivative, frozen against its own 1.7 layout
stall-deep-signoff: $(STALL_deep_DESIGN)
	$(MAKE) --no-print-directory $(DEEP_VARS) final
	$(MAKE) --no-print-directory $(STALL_deep_VARS) final picture-routed
	signoff run signoff/awg_deep_stall.toml --out build/signoff/awg_deep_stall -j $(THREADS) $(STALL_SIGNOFF_ARGS)
	$(MAKE) --no-print-directory stall-deep-checks

stall-deep-checks:
	$(MAKE) --no-print-directory $(STALL_deep_VARS) $(STALL_LAYOUT_CHECKS) $(STALL_SPARE_CHECKS)
	$(MAKE) --no-print-directory stall-deep-ended-cases stall-deep-second-placement

# ===============================================================
# Checks of one part
# ===============================================================

# The grade's routed layout timed class by class at its clocks, from its
# own views, one corner a session
STALL_g144_BUDGET := $(STALL_g144_DIR)/budget
STALL_g144_BUDGET_FILES := $(STALL_g144_BUDGET)/awg_144_slow.txt $(STALL_g144_BUDGET)/awg_144_fast.txt

stall-g144-layout-budget: $(STALL_g144_DESIGN)
	$(MAKE) --no-print-directory $(STALL_g144_VARS) $(STALL_g144_DIR)/views/awg_$(VIEW_SLOW).spef \
	    $(STALL_g144_DIR)/views/awg_$(VIEW_FAST).spef
	$(MAKE) --no-print-directory $(STALL_g144_BUDGET_FILES)
	cat $(STALL_g144_BUDGET_FILES)

$(STALL_g144_BUDGET)/awg_144_%.txt: $(STALL_g144_DIR)/final/awg.def $(G144_SDC) scripts/grade_budget.tcl
	mkdir -p $(STALL_g144_BUDGET)
	FLOW_BUDGET_DEF=$< FLOW_BUDGET_SPEF=$(STALL_g144_DIR)/views/awg_$(if $(filter slow,$*),$(VIEW_SLOW),$(VIEW_FAST)).spef \
	FLOW_BUDGET_CORNER=$* FLOW_SDC=$(G144_SDC) FLOW_BUDGET_REPORT=$@ \
	    openroad -threads 4 -exit scripts/grade_budget.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }
	grep -h "^BUDGET" $(basename $@).log

# The sign-off power check on the four-mode copy's own frames run, a
# figure without a goal. The frames configuration reads the layout in
# build/RELEASE, and a release name may hold no slash, so a link names
# the copy's layout there.
STALL_m4_FRAMES := $(FRAMES_DIR)/stall_m4

stall-m4-frames-power: $(STALL_m4_DESIGN)
	mkdir -p $(STALL_m4_FRAMES)
	ln -sfn stall/m4 build/stall_m4
	cp $(STALL_m4_DESIGN) $(STALL_m4_FRAMES)/design.json
	signoff run signoff/awg_frames.toml -D release=stall_m4 --only power --out build/signoff/frames_stall_m4 \
	    -j $(THREADS) > $(STALL_m4_FRAMES)/power.log 2>&1; \
	grep -h "power\|SIGNOFF" $(STALL_m4_FRAMES)/power.log; \
	grep -q "^PASS  power" $(STALL_m4_FRAMES)/power.log

# The four-mode copy's stage cut against the product copy's calibration
# stages, at MODES = 4 and 7, and the faulted rounding, which must fail
STALL_m4_CUT_PROOF := $(STALL_m4_DIR)/cut_proof

stall-m4-cut-proof: $(STALL_m4_DESIGN) $(STALL_product_DESIGN)
	for modes in 4 7; do \
	    scripts/cut_proof.sh $(STALL_product_SRC)/rtl $(STALL_m4_SRC)/rtl $$modes $(STALL_m4_CUT_PROOF)/modes$$modes \
	        || exit 1; \
	done

test-stall-m4-cut-proof: $(STALL_m4_DESIGN) $(STALL_product_DESIGN)
	rm -rf $(STALL_m4_CUT_PROOF)/faulted && mkdir -p $(STALL_m4_CUT_PROOF)/faulted
	cp -r $(STALL_m4_SRC)/rtl $(STALL_m4_CUT_PROOF)/faulted/rtl
	patch -s -p5 --no-backup-if-mismatch -d $(STALL_m4_CUT_PROOF)/faulted/rtl < tests/faults/m4_cut_rounding.patch
	if scripts/cut_proof.sh $(STALL_product_SRC)/rtl $(STALL_m4_CUT_PROOF)/faulted/rtl 4 \
	        $(STALL_m4_CUT_PROOF)/faulted/modes4 > $(STALL_m4_CUT_PROOF)/faulted.out 2>&1; then \
	    echo "the cut proof passed a faulted rounding"; exit 1; \
	fi
	grep -h "^cut proof FAIL: MODES = 4, a stage 1 value gives another code" $(STALL_m4_CUT_PROOF)/faulted.out

# The open ENDED cases on the copies that carry the interrupt, with the
# faults and survivors that the product and the four-mode derivative
# already ran. An end near a core reset is judged by the four flops from
# the port to the core domain.
STALL_ENDED_TARGETS := stall-product-ended-cases test-stall-product-ended-cases stall-m4-ended-cases \
                       test-stall-m4-ended-cases stall-deep-ended-cases

$(STALL_ENDED_TARGETS): ENDED_CASES += --core-stages 4

stall-product-ended-cases: $(STALL_product_DESIGN)
	$(ENDED_CASES) --source $(STALL_product_SRC) --work $(ENDED_CASES_DIR)/stall_product

test-stall-product-ended-cases: $(STALL_product_DESIGN)
	$(call ended_case_tests,$(STALL_product_SRC),$(ENDED_CASES_DIR)/test_stall_product,mutant:product6_carry3:ended_carry)

stall-m4-ended-cases: $(STALL_m4_DESIGN)
	$(ENDED_CASES) --source $(STALL_m4_SRC) --work $(ENDED_CASES_DIR)/stall_m4

test-stall-m4-ended-cases: $(STALL_m4_DESIGN)
	$(call ended_case_tests,$(STALL_m4_SRC),$(ENDED_CASES_DIR)/test_stall_m4,)

stall-deep-ended-cases: $(STALL_deep_DESIGN)
	$(ENDED_CASES) --source $(STALL_deep_SRC) --work $(ENDED_CASES_DIR)/stall_deep

# A second placement of the deep-memory copy with the other seed, routed
# in a folder of its own and held to the same stage spread
STALL_deep_SECOND := $(STALL_DIR)/deep_second

stall-deep-second-placement: $(STALL_deep_DESIGN)
	$(MAKE) --no-print-directory $(STALL_deep_VARS) BUILD=$(STALL_deep_SECOND) \
	    GRADE_SETTINGS="$(STALL_deep_SETTINGS) deep/second_placement.tcl" \
	    SCAN_DIR=$(STALL_deep_SECOND)/scan SCAN_FINAL_DIR=$(STALL_deep_SECOND)/scan_final \
	    PIN_DIR=$(STALL_deep_SECOND)/pins ROUTE_MODES=awg_func stage-spread

# ===============================================================
# Function and early checks for continuous integration
# ===============================================================

# Each part's bench, coverage and mutants on its copy, without a layout
stall-product-function stall-g144-function stall-m4-function stall-deep-function: stall-%-function: \
        $(STALL_DIR)/%/src/design.json
	signoff run signoff/$(STALL_$*_NAME).toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_$(STALL_$*_NAME) -j $(THREADS)

# Each part through global placement, with its floorplan check, the
# equivalence of its placed netlist and the early sign-off, as its
# earlier layout had them
.PHONY: $(foreach part,$(STALL_PARTS),ci-stall-$(part))
ci-stall-product: stall-product-report stall-product-check-floorplan stall-product-equivalence stall-product-early
	$(MAKE) --no-print-directory $(STALL_product_VARS) check-spares SPARE_DATABASE=$(STALL_product_DIR)/place/5_place.odb

ci-stall-g144: stall-g144-report stall-g144-check-floorplan stall-g144-equivalence stall-g144-early

ci-stall-m4: stall-m4-report stall-m4-check-floorplan stall-m4-test-check-floorplan stall-m4-equivalence stall-m4-early
	$(MAKE) --no-print-directory $(STALL_m4_VARS) check-spares SPARE_DATABASE=$(STALL_m4_DIR)/place/5_place.odb

ci-stall-deep: stall-deep-report stall-deep-check-floorplan stall-deep-test-check-floorplan stall-deep-equivalence \
               stall-deep-early
	$(MAKE) --no-print-directory $(STALL_deep_VARS) check-spares SPARE_DATABASE=$(STALL_deep_DIR)/place/5_place.odb
