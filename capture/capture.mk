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

# The product is release 1.4 with its capture hold mended in metal.
CAPTURE_product_NETLIST := build/scan_eco/scan_final/awg_final.v
CAPTURE_product_REPORT  := build/lowpower/place/scan_chains.rpt
CAPTURE_product_DESIGN  := build/ended/src/design.json

CAPTURE_g144_NETLIST := build/g144/scan_final/awg_final.v
CAPTURE_g144_REPORT  := build/g144/place/scan_chains.rpt
CAPTURE_g144_DESIGN  := build/eco/src/design.json

CAPTURE_m4_NETLIST := build/m4/scan_final/awg_final.v
CAPTURE_m4_REPORT  := build/m4/place/scan_chains.rpt
CAPTURE_m4_DESIGN  := build/m4/src/design.json

CAPTURE_deep_NETLIST := build/deep/scan_final/awg_final.v
CAPTURE_deep_REPORT  := build/deep/place/scan_chains.rpt
CAPTURE_deep_DESIGN  := build/deep/src/design.json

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
# Self-tests
# ===============================================================

.PHONY: test-capture test-capture-ci test-capture-models test-capture-cut test-capture-collision test-capture-swap \
        test-capture-compare-models

CAPTURE_FAULT_PART    ?= product
CAPTURE_FAULT_DIR     := $(CAPTURE_DIR)/faults
CAPTURE_FAULT_NETLIST  = $(CAPTURE_$(CAPTURE_FAULT_PART)_NETLIST)
CAPTURE_FAULT_REPORT   = $(CAPTURE_$(CAPTURE_FAULT_PART)_REPORT)
CAPTURE_FAULT_DESIGN   = $(CAPTURE_$(CAPTURE_FAULT_PART)_DESIGN)
CAPTURE_FAULT_RTL      = $(CAPTURE_$(CAPTURE_FAULT_PART)_RTL)
CAPTURE_COLLISION_LINE := ^capture FAIL: pattern 1 \(collision\): 32 bits unload known
CAPTURE_CUT_LINE       := ^capture FAIL: pattern 0 \(random\): [0-9]+ mismatches, by chain 3:
CAPTURE_MASK_LINE      := ^capture FAIL: SRAM compare: [0-9]+ differences, 1P_512x64 [1-9][0-9]* 1P_256x32 [1-9][0-9]* \
                          2P_256x32_A [1-9][0-9]* 2P_256x32_B [1-9][0-9]* 1P_1024x64 [1-9][0-9]* 1P_512x32 [1-9][0-9]*;

test-capture: test-capture-models test-capture-cut test-capture-collision test-capture-compare-models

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
