# ---------------------------------------------------------------
# capture.mk  scan capture simulation of the parts in production
# ---------------------------------------------------------------

# Included after the scan shift section of the Makefile, whose netlist
# and chain report the short form reuses.

CAPTURE_DIR         ?= build/capture
CAPTURE_PATTERNS    ?= 64
CAPTURE_CI_PATTERNS ?= 2
CAPTURE_SEED        ?= 1

# ===============================================================
# Parts
# ===============================================================

CAPTURE_PARTS := product g144 m4 deep

# Each part is its release 1.9 layout, laid out anew from its patched
# copy, whose final netlist its own checks write.
CAPTURE_product_NETLIST := build/stall/product/scan_final/awg_final.v
CAPTURE_product_REPORT  := build/stall/product/place/scan_chains.rpt
CAPTURE_product_DESIGN  := build/stall/product/src/design.json

CAPTURE_g144_NETLIST := build/stall/g144/scan_final/awg_final.v
CAPTURE_g144_REPORT  := build/stall/g144/place/scan_chains.rpt
CAPTURE_g144_DESIGN  := build/stall/g144/src/design.json

CAPTURE_m4_NETLIST := build/stall/m4/scan_final/awg_final.v
CAPTURE_m4_REPORT  := build/stall/m4/place/scan_chains.rpt
CAPTURE_m4_DESIGN  := build/stall/m4/src/design.json

CAPTURE_deep_NETLIST := build/stall/deep/scan_final/awg_final.v
CAPTURE_deep_REPORT  := build/stall/deep/place/scan_chains.rpt
CAPTURE_deep_DESIGN  := build/stall/deep/src/design.json

# The RTL files come from each design.json unless CAPTURE_<part>_RTL
# names others.
CAPTURE_product_RTL ?=
CAPTURE_g144_RTL    ?=
CAPTURE_m4_RTL      ?=
CAPTURE_deep_RTL    ?=

# ===============================================================
# Check
# ===============================================================

# $(1) netlist, $(2) chain report, $(3) design.json, $(4) RTL files or
# nothing for the design's list, $(5) out folder, $(6) random patterns,
# $(7) seed, $(8) further options of the driver
define capture_check
	mkdir -p $(5)
	python3 capture/capture.py --netlist $(1) --report $(2) --design $(3) $(if $(strip $(4)),--rtl $(4)) \
	    --simulator "$(CAPTURE_SIMULATOR)" --work $(5) --patterns $(6) --seed $(7) $(8)
endef

# As capture_check, which must fail with a line that matches $(9); its
# output goes to $(5).out.
define capture_refuses
	mkdir -p $(5)
	if python3 capture/capture.py --netlist $(1) --report $(2) --design $(3) $(if $(strip $(4)),--rtl $(4)) \
	    --simulator "$(CAPTURE_SIMULATOR)" --work $(5) --patterns $(6) --seed $(7) $(8) > $(5).out 2>&1; then \
	    cat $(5).out; echo "capture passed a faulted input ($(5))"; exit 1; \
	fi
	grep -hE "$(strip $(9))" $(5).out || { cat $(5).out; exit 1; }
endef

.PHONY: capture-parts $(addprefix capture-,$(CAPTURE_PARTS)) capture-ci capture-compare-models

capture-parts: $(addprefix capture-,$(CAPTURE_PARTS))

$(addprefix capture-,$(CAPTURE_PARTS)): capture-%:
	$(call capture_check,$(CAPTURE_$*_NETLIST),$(CAPTURE_$*_REPORT),$(CAPTURE_$*_DESIGN),$(CAPTURE_$*_RTL),\
	    $(CAPTURE_DIR)/$*,$(CAPTURE_PATTERNS),$(CAPTURE_SEED))

# Short form on the placed netlist that CI builds, with the 1.0 RTL
capture-ci: $(SCAN_NETLIST)
	$(call capture_check,$(SCAN_NETLIST),$(SCAN_REPORT),design.json,,$(CAPTURE_DIR)/ci,$(CAPTURE_CI_PATTERNS),$(CAPTURE_SEED))

# Each SRAM model beside the kit's model on random accesses
capture-compare-models:
	mkdir -p $(CAPTURE_DIR)/compare
	python3 capture/capture.py --compare-models --simulator "$(CAPTURE_SIMULATOR)" --work $(CAPTURE_DIR)/compare \
	    --seed $(CAPTURE_SEED)

# ===============================================================
# Pattern views
# ===============================================================

# The view of each part, written by atpg-<part> on the netlist above.
# The driver refuses a view written for another netlist. ATPG_BUILD comes
# from atpg.mk, which the Makefile includes after this file, so these
# are expanded only when used.
CAPTURE_product_VIEW = $(ATPG_BUILD)/product/patterns.view
CAPTURE_g144_VIEW    = $(ATPG_BUILD)/g144/patterns.view
CAPTURE_m4_VIEW      = $(ATPG_BUILD)/m4/patterns.view
CAPTURE_deep_VIEW    = $(ATPG_BUILD)/deep/patterns.view

# $(1) view, $(2) netlist, $(3) chain report, $(4) out folder, $(5) part
define pattern_sim
	mkdir -p $(4)
	python3 capture/capture.py --view $(1) --netlist $(2) --report $(3) --simulator "$(CAPTURE_SIMULATOR)" \
	    --work $(4) --part $(5)
endef

.PHONY: pattern-sim-parts $(addprefix pattern-sim-,$(CAPTURE_PARTS)) pattern-sim-ci

pattern-sim-parts: $(addprefix pattern-sim-,$(CAPTURE_PARTS))

$(addprefix pattern-sim-,$(CAPTURE_PARTS)): pattern-sim-%:
	$(call pattern_sim,$(CAPTURE_$*_VIEW),$(CAPTURE_$*_NETLIST),$(CAPTURE_$*_REPORT),$(CAPTURE_DIR)/view_$*,$*)

# The view of atpg-ci on the placed netlist of CI
pattern-sim-ci:
	$(call pattern_sim,$(ATPG_CI_DIR)/patterns.view,$(SCAN_NETLIST),$(SCAN_REPORT),$(CAPTURE_DIR)/view_ci,ci)

# ===============================================================
# Self-tests
# ===============================================================

.PHONY: test-capture test-capture-ci test-capture-models test-capture-cut test-capture-collision test-capture-swap \
        test-capture-compare-models test-capture-outputs

CAPTURE_FAULT_PART    ?= product
CAPTURE_FAULT_DIR     := $(CAPTURE_DIR)/faults
CAPTURE_FAULT_NETLIST  = $(CAPTURE_$(CAPTURE_FAULT_PART)_NETLIST)
CAPTURE_FAULT_REPORT   = $(CAPTURE_$(CAPTURE_FAULT_PART)_REPORT)
CAPTURE_FAULT_DESIGN   = $(CAPTURE_$(CAPTURE_FAULT_PART)_DESIGN)
CAPTURE_FAULT_RTL      = $(CAPTURE_$(CAPTURE_FAULT_PART)_RTL)
CAPTURE_COLLISION_LINE := ^capture FAIL: pattern 1 \(collision\): 32 bits unload known
CAPTURE_CUT_LINE       := ^capture FAIL: pattern 0 \(random\): [0-9]+ mismatches, by chain 3:
CAPTURE_OUTPUT_LINE    := ^capture FAIL: pattern 0 \(random\): [0-9]+ output mismatches, first edge 0 dac_valid netlist
CAPTURE_MASK_LINE      := ^capture FAIL: SRAM compare: [0-9]+ differences, 1P_512x64 [1-9][0-9]* 1P_256x32 [1-9][0-9]* \
                          2P_256x32_A [1-9][0-9]* 2P_256x32_B [1-9][0-9]* 1P_1024x64 [1-9][0-9]* 1P_512x32 [1-9][0-9]*;

test-capture: test-capture-models test-capture-cut test-capture-collision test-capture-compare-models \
              test-capture-outputs test-pattern-sim

# The SRAM model bench with the collision rule taken out
test-capture-models:
	mkdir -p $(CAPTURE_FAULT_DIR)
	if python3 capture/capture.py --models-only --no-collision-rule --simulator "$(CAPTURE_SIMULATOR)" \
	    --work $(CAPTURE_FAULT_DIR)/models > $(CAPTURE_FAULT_DIR)/models.out 2>&1; then \
	    cat $(CAPTURE_FAULT_DIR)/models.out; echo "the SRAM models passed without their collision rule"; exit 1; \
	fi
	grep -h "^capture FAIL: SRAM models: 2P same-word" $(CAPTURE_FAULT_DIR)/models.out

# Chain 3 of a final netlist with a hold cell on one of its links tied
# low. The trace must stop at the cut, and a run that takes the order of
# the intact netlist must unload wrong bits, most of them on chain 3.
test-capture-cut:
	mkdir -p $(CAPTURE_FAULT_DIR)
	python3 tests/cases/scan_chain_swap.py --fault cut $(CAPTURE_FAULT_NETLIST) $(CAPTURE_FAULT_DIR)/awg_cut.v
	$(call capture_refuses,$(CAPTURE_FAULT_DIR)/awg_cut.v,$(CAPTURE_FAULT_REPORT),$(CAPTURE_FAULT_DESIGN),\
	    $(CAPTURE_FAULT_RTL),$(CAPTURE_FAULT_DIR)/cut,2,$(CAPTURE_SEED),,^capture FAIL: chain 3 ends after)
	$(call capture_refuses,$(CAPTURE_FAULT_DIR)/awg_cut.v,$(CAPTURE_FAULT_REPORT),$(CAPTURE_FAULT_DESIGN),\
	    $(CAPTURE_FAULT_RTL),$(CAPTURE_FAULT_DIR)/cut_traced,2,$(CAPTURE_SEED),--trace $(CAPTURE_FAULT_NETLIST),\
	    $(CAPTURE_CUT_LINE))

# The SRAM models without their collision rule: the collided read word
# then unloads known.
test-capture-collision:
	$(call capture_refuses,$(CAPTURE_FAULT_NETLIST),$(CAPTURE_FAULT_REPORT),$(CAPTURE_FAULT_DESIGN),\
	    $(CAPTURE_FAULT_RTL),$(CAPTURE_FAULT_DIR)/collision,2,$(CAPTURE_SEED),--no-collision-rule,\
	    $(CAPTURE_COLLISION_LINE))

# Self-tests of the short form. The placed netlist has no hold cells to
# cut, so chain 3 gets two scan inputs swapped instead.
test-capture-ci: test-capture-models test-capture-swap
	$(call capture_refuses,$(SCAN_NETLIST),$(SCAN_REPORT),design.json,,$(CAPTURE_DIR)/ci_collision,\
	    $(CAPTURE_CI_PATTERNS),$(CAPTURE_SEED),--no-collision-rule,$(CAPTURE_COLLISION_LINE))

test-capture-swap: $(SCAN_NETLIST)
	mkdir -p $(CAPTURE_DIR)/ci_faults
	python3 tests/cases/scan_chain_swap.py --fault swap $(SCAN_NETLIST) $(CAPTURE_DIR)/ci_faults/awg_swap.v
	$(call capture_refuses,$(CAPTURE_DIR)/ci_faults/awg_swap.v,$(SCAN_REPORT),design.json,,$(CAPTURE_DIR)/ci_swap,\
	    $(CAPTURE_CI_PATTERNS),$(CAPTURE_SEED),,^capture FAIL: chain 3: )

# The SRAM models with the write mask ignored inside each of them: every
# port must then differ from the kit's model.
test-capture-compare-models:
	mkdir -p $(CAPTURE_FAULT_DIR)
	if python3 capture/capture.py --compare-models --ignore-mask --simulator "$(CAPTURE_SIMULATOR)" \
	    --work $(CAPTURE_FAULT_DIR)/compare_mask --seed $(CAPTURE_SEED) > $(CAPTURE_FAULT_DIR)/compare_mask.out 2>&1; then \
	    cat $(CAPTURE_FAULT_DIR)/compare_mask.out; echo "the SRAM comparison passed models that ignore the mask"; exit 1; \
	fi
	grep -hE "$(strip $(CAPTURE_MASK_LINE))" $(CAPTURE_FAULT_DIR)/compare_mask.out \
	    || { cat $(CAPTURE_FAULT_DIR)/compare_mask.out; exit 1; }

# The buffer on dac_valid turned into an inverter: the unloads still
# agree, and the first output strobe must differ.
test-capture-outputs:
	mkdir -p $(CAPTURE_FAULT_DIR)
	python3 capture/fault_inputs.py output $(CAPTURE_FAULT_NETLIST) $(CAPTURE_FAULT_DIR)/awg_output.v --port dac_valid
	$(call capture_refuses,$(CAPTURE_FAULT_DIR)/awg_output.v,$(CAPTURE_FAULT_REPORT),$(CAPTURE_FAULT_DESIGN),\
	    $(CAPTURE_FAULT_RTL),$(CAPTURE_FAULT_DIR)/outputs,2,$(CAPTURE_SEED),,$(CAPTURE_OUTPUT_LINE))

# ===============================================================
# Self-tests of the pattern view simulation
# ===============================================================

# Each faulted view keeps the first 8 patterns of the part's view, the
# four reset patterns among them, and faults pattern 6. A flipped bit must
# fail as the one mismatch at the place that the fault names, and a strobe
# record taken out or cut short must be refused before the run.
PATTERN_FAULT_DIR      := $(CAPTURE_DIR)/view_faults
PATTERN_FAULT_VIEW      = $(CAPTURE_$(CAPTURE_FAULT_PART)_VIEW)
PATTERN_FAULT_OPTIONS  := --patterns 8 --pattern 6
PATTERN_FLIP_unload    := ^capture view FAIL: $(CAPTURE_FAULT_PART): 1 mismatched bit \(unload 1, strobe 0\) in 1 of 8
PATTERN_FLIP_strobe    := ^capture view FAIL: $(CAPTURE_FAULT_PART): 1 mismatched bit \(unload 0, strobe 1\) in 1 of 8
PATTERN_DAMAGE_drop    := ^capture view FAIL: $(CAPTURE_FAULT_PART): \S+/drop_strobe.view line [0-9]+: expected 'strobe', \
                          found: unload 0 [01X]+
PATTERN_DAMAGE_cut     := ^capture view FAIL: $(CAPTURE_FAULT_PART): \S+/cut_strobe.view line [0-9]+: strobe of pattern 6 \
                          has 168 bits, expected 169,

# $(1) faulted view, $(2) out stem, $(3) pattern of the verdict, $(4) text
# that the verdict must also hold
define pattern_sim_refuses
	if python3 capture/capture.py --view $(1) --netlist $(CAPTURE_FAULT_NETLIST) --report $(CAPTURE_FAULT_REPORT) \
	    --simulator "$(CAPTURE_SIMULATOR)" --work $(2) --part $(CAPTURE_FAULT_PART) > $(2).out 2>&1; then \
	    cat $(2).out; echo "the pattern view simulation passed a faulted view ($(1))"; exit 1; \
	fi
	grep -E "$(strip $(3))" $(2).out | grep -F "$(4)" || { cat $(2).out; exit 1; }
endef

.PHONY: test-pattern-sim test-pattern-sim-flip-unload test-pattern-sim-flip-strobe test-pattern-sim-drop-strobe \
        test-pattern-sim-cut-strobe

test-pattern-sim: test-pattern-sim-flip-unload test-pattern-sim-flip-strobe test-pattern-sim-drop-strobe \
                  test-pattern-sim-cut-strobe

test-pattern-sim-flip-unload test-pattern-sim-flip-strobe: test-pattern-sim-flip-%:
	mkdir -p $(PATTERN_FAULT_DIR)
	python3 capture/fault_inputs.py view $(PATTERN_FAULT_VIEW) $(PATTERN_FAULT_DIR)/flip_$*.view $(PATTERN_FAULT_OPTIONS) \
	    --fault flip-$* > $(PATTERN_FAULT_DIR)/flip_$*.where || { cat $(PATTERN_FAULT_DIR)/flip_$*.where; exit 1; }
	$(call pattern_sim_refuses,$(PATTERN_FAULT_DIR)/flip_$*.view,$(PATTERN_FAULT_DIR)/flip_$*,$(PATTERN_FLIP_$*),\
	    first $$(cat $(PATTERN_FAULT_DIR)/flip_$*.where))

test-pattern-sim-drop-strobe test-pattern-sim-cut-strobe: test-pattern-sim-%-strobe:
	mkdir -p $(PATTERN_FAULT_DIR)
	python3 capture/fault_inputs.py view $(PATTERN_FAULT_VIEW) $(PATTERN_FAULT_DIR)/$*_strobe.view $(PATTERN_FAULT_OPTIONS) \
	    --fault $*-strobe
	$(call pattern_sim_refuses,$(PATTERN_FAULT_DIR)/$*_strobe.view,$(PATTERN_FAULT_DIR)/$*_strobe,$(PATTERN_DAMAGE_$*))
