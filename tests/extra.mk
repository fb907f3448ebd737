# ---------------------------------------------------------------
# extra.mk  extra bench vectors and survivor checks of the parts
# ---------------------------------------------------------------

# ===============================================================
# Extra bench of the four parts in production
# ===============================================================

# The adder survivors of the 1.7 mutant draws and the ENDED sets, written
# from each part's own model into its source copy under test names of
# their own. The operand search of the searched survivors runs each time.
# Each part's configuration runs them as its extra bench, and the writer
# fails unless that list and the written runs agree.
EXTRA_DIR       ?= build/extra
EXTRA_JOBS      ?= 4
EXTRA_CASES      = python3 tests/cases/extra_cases.py
EXTRA_SURVIVORS  = python3 tests/cases/extra_survivors.py --simulator "$(SIMULATOR) verilate" --jobs $(EXTRA_JOBS)
EXTRA_PARTS     := product g144 m4 deep

.PHONY: extra-vectors $(addprefix extra-vectors-,$(EXTRA_PARTS)) $(addprefix extra-vectors-stall-,$(EXTRA_PARTS))
extra-vectors: $(addprefix extra-vectors-,$(EXTRA_PARTS)) $(addprefix extra-vectors-stall-,$(EXTRA_PARTS))

extra-vectors-product: $(END_DESIGN)
	$(EXTRA_CASES) --source $(END_SRC) --config signoff/awg_lp_scan.toml --work $(EXTRA_DIR)/product

extra-vectors-g144: $(ECO_DESIGN)
	$(EXTRA_CASES) --source $(ECO_SRC) --config signoff/awg_144.toml --work $(EXTRA_DIR)/g144

extra-vectors-m4: $(M4_DESIGN)
	$(EXTRA_CASES) --source $(M4_SRC) --config signoff/awg_m4.toml --work $(EXTRA_DIR)/m4

extra-vectors-deep: $(DEEP_DESIGN)
	$(EXTRA_CASES) --source $(DEEP_SRC) --config signoff/awg_deep.toml --work $(EXTRA_DIR)/deep

# The same runs in each part's release 1.9 copy, which its 1.9
# configuration reads. The copies' rules come from stall/stall.mk, which
# the Makefile includes after this file, so their paths are spelt out.
EXTRA_STALL_product_CONFIG := signoff/awg_lp_stall.toml
EXTRA_STALL_g144_CONFIG    := signoff/awg_144_stall.toml
EXTRA_STALL_m4_CONFIG      := signoff/awg_m4_stall.toml
EXTRA_STALL_deep_CONFIG    := signoff/awg_deep_stall.toml

$(addprefix extra-vectors-stall-,$(EXTRA_PARTS)): extra-vectors-stall-%: build/stall/%/src/design.json
	$(EXTRA_CASES) --source build/stall/$*/src --config $(EXTRA_STALL_$*_CONFIG) --work $(EXTRA_DIR)/stall_$* \
	    --core-stages 4

# ===============================================================
# Survivors written into copies of each part's RTL
# ===============================================================

# The locked bench on the RTL and on a copy with each survivor that the
# part has. The RTL must pass every extra run from both starts, and each
# survivor must fail its own run from both.
.PHONY: extra-survivors $(addprefix extra-survivors-,$(EXTRA_PARTS)) $(addprefix extra-survivors-stall-,$(EXTRA_PARTS))
extra-survivors: $(addprefix extra-survivors-,$(EXTRA_PARTS)) $(addprefix extra-survivors-stall-,$(EXTRA_PARTS))

extra-survivors-product: extra-vectors-product
	$(EXTRA_SURVIVORS) --source $(END_SRC) --config signoff/awg_lp_scan.toml --work $(EXTRA_DIR)/product/survivors

extra-survivors-g144: extra-vectors-g144
	$(EXTRA_SURVIVORS) --source $(ECO_SRC) --config signoff/awg_144.toml --work $(EXTRA_DIR)/g144/survivors

extra-survivors-m4: extra-vectors-m4
	$(EXTRA_SURVIVORS) --source $(M4_SRC) --config signoff/awg_m4.toml --work $(EXTRA_DIR)/m4/survivors

extra-survivors-deep: extra-vectors-deep
	$(EXTRA_SURVIVORS) --source $(DEEP_SRC) --config signoff/awg_deep.toml --work $(EXTRA_DIR)/deep/survivors

$(addprefix extra-survivors-stall-,$(EXTRA_PARTS)): extra-survivors-stall-%: extra-vectors-stall-%
	$(EXTRA_SURVIVORS) --source build/stall/$*/src --config $(EXTRA_STALL_$*_CONFIG) \
	    --work $(EXTRA_DIR)/stall_$*/survivors

# ===============================================================
# Both scripts on bad inputs
# ===============================================================

# The writer must refuse a configuration that leaves out one of the runs
# that it writes. The survivor check must refuse a survivor paired with a
# run that does not reach it (bit 0 of the tie with the bit 9 pattern),
# and the select survivor of seed 8, which is equivalent on the block's
# clocks.
EXTRA_TEST_DIR := $(EXTRA_DIR)/test

.PHONY: test-extra-vectors test-extra-survivors
test-extra-vectors: $(END_DESIGN)
	mkdir -p $(EXTRA_TEST_DIR)
	sed '/"+test=extra_ended_carry +seed=35"/d' signoff/awg_lp_scan.toml > $(EXTRA_TEST_DIR)/awg_lp_scan.toml
	if $(EXTRA_CASES) --source $(END_SRC) --config $(EXTRA_TEST_DIR)/awg_lp_scan.toml \
	        --work $(EXTRA_TEST_DIR)/vectors > $(EXTRA_TEST_DIR)/vectors.out 2>&1; then \
	    cat $(EXTRA_TEST_DIR)/vectors.out; echo "the writer took a configuration without extra_ended_carry"; exit 1; \
	fi
	grep -h "^extra cases FAIL: .*not listed: +test=extra_ended_carry +seed=35; not written: none" \
	    $(EXTRA_TEST_DIR)/vectors.out

test-extra-survivors: extra-vectors-product
	if $(EXTRA_SURVIVORS) --source $(END_SRC) --config signoff/awg_lp_scan.toml --work $(EXTRA_TEST_DIR)/survivors \
	        --pair tie_bit0:extra_tie_bit9 --pair select_term:extra_ended_select > $(EXTRA_TEST_DIR)/survivors.out 2>&1; \
	then \
	    cat $(EXTRA_TEST_DIR)/survivors.out; echo "the survivor check passed two survivors that no run catches"; exit 1; \
	fi
	cat $(EXTRA_TEST_DIR)/survivors.out
	test $$(grep -c "^     \(tie_bit0 extra_tie_bit9\|select_term extra_ended_select\) from the .* start: passes" \
	    $(EXTRA_TEST_DIR)/survivors.out) -eq 4 || { echo "the two survivors were not both refused from both starts"; exit 1; }
	! grep -q "^     design " $(EXTRA_TEST_DIR)/survivors.out || { echo "the RTL failed an extra run"; exit 1; }

# ===============================================================
# Mutant draws of the deep-memory derivative with the extra bench
# ===============================================================

# The draws that left the five survivors, run again with the extra bench
EXTRA_DRAWS ?= 10 14 15 16

.PHONY: extra-draws-deep
extra-draws-deep: extra-vectors-deep
	for seed in $(EXTRA_DRAWS); do \
	    signoff run signoff/awg_deep.toml --only design,bench,mutants --seed $$seed \
	        --out build/signoff/deep_mutants_extra_$$seed -j $(THREADS) || exit 1; \
	done
