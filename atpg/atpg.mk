# ---------------------------------------------------------------
# atpg.mk  stuck-at patterns and coverage of the parts in production
# ---------------------------------------------------------------

# Included after the scan shift section of the Makefile, whose netlist
# and chain report the short form reuses.

ATPG_BUILD       ?= build/atpg
ATPG_BIN         ?= $(ATPG_BUILD)/bin/atpg
ATPG_THREADS     ?= 6
ATPG_SEED        ?= 16
ATPG_SAMPLE_SEED ?= 1600
ATPG_SAMPLE      ?= 2000
ATPG_CXX         ?= g++
ATPG_CXXFLAGS    ?= -O2 -std=c++17 -pthread -Wall -Wextra

# One part: netlist, chain report and output folder
ATPG_NETLIST ?= build/stall/product/scan_final/awg_final.v
ATPG_CHAINS  ?= build/stall/product/place/scan_chains.rpt
ATPG_OUT     ?= $(ATPG_BUILD)/product

# ===============================================================
# Parts
# ===============================================================

# Each part is its release 1.9 layout. The views keep the folders of the
# integration notes, so they take the place of the 1.8 views there.
ATPG_PARTS := product g144 m4 deep

ATPG_product_NETLIST := build/stall/product/scan_final/awg_final.v
ATPG_product_CHAINS  := build/stall/product/place/scan_chains.rpt
ATPG_g144_NETLIST    := build/stall/g144/scan_final/awg_final.v
ATPG_g144_CHAINS     := build/stall/g144/place/scan_chains.rpt
ATPG_m4_NETLIST      := build/stall/m4/scan_final/awg_final.v
ATPG_m4_CHAINS       := build/stall/m4/place/scan_chains.rpt
ATPG_deep_NETLIST    := build/stall/deep/scan_final/awg_final.v
ATPG_deep_CHAINS     := build/stall/deep/place/scan_chains.rpt

# ===============================================================
# Program
# ===============================================================

ATPG_SOURCES := $(wildcard atpg/*.cpp)
ATPG_HEADERS := $(wildcard atpg/*.h)
ATPG_OBJECTS := $(patsubst atpg/%.cpp,$(ATPG_BUILD)/obj/%.o,$(ATPG_SOURCES))

$(ATPG_BUILD)/obj/%.o: atpg/%.cpp $(ATPG_HEADERS)
	mkdir -p $(dir $@)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -c $< -o $@

$(ATPG_BIN): $(ATPG_OBJECTS)
	mkdir -p $(dir $@)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) $^ -o $@

# ===============================================================
# Patterns and coverage of one part
# ===============================================================

# $(1) netlist, $(2) chain report, $(3) out folder, $(4) further options
# of the generator
define atpg_generate
	mkdir -p $(3)
	$(ATPG_BIN) generate --netlist $(1) --chains $(2) --out $(3)/patterns.view --seed $(ATPG_SEED) \
	    --threads $(ATPG_THREADS) $(4) > $(3)/generate.log 2>&1; status=$$?; cat $(3)/generate.log; exit $$status
endef

# $(1) netlist, $(2) chain report, $(3) out folder, $(4) further options
# of the coverage run
define atpg_coverage
	$(ATPG_BIN) coverage --netlist $(1) --chains $(2) --view $(3)/patterns.view --seed $(ATPG_SAMPLE_SEED) \
	    --sample $(ATPG_SAMPLE) --threads $(ATPG_THREADS) --report $(3)/coverage.txt $(4) > $(3)/coverage.log 2>&1; \
	    status=$$?; cat $(3)/coverage.log; exit $$status
endef

.PHONY: atpg-program atpg-patterns atpg-coverage atpg-parts $(addprefix atpg-,$(ATPG_PARTS))

atpg-program: $(ATPG_BIN)

atpg-patterns: $(ATPG_BIN)
	$(call atpg_generate,$(ATPG_NETLIST),$(ATPG_CHAINS),$(ATPG_OUT))

atpg-coverage: $(ATPG_BIN)
	$(call atpg_coverage,$(ATPG_NETLIST),$(ATPG_CHAINS),$(ATPG_OUT))

# Each part's pattern set is written before its sample is drawn.
atpg-parts: $(addprefix atpg-,$(ATPG_PARTS))

$(addprefix atpg-,$(ATPG_PARTS)): atpg-%: $(ATPG_BIN)
	$(call atpg_generate,$(ATPG_$*_NETLIST),$(ATPG_$*_CHAINS),$(ATPG_BUILD)/$*)
	$(call atpg_coverage,$(ATPG_$*_NETLIST),$(ATPG_$*_CHAINS),$(ATPG_BUILD)/$*)

# ===============================================================
# Short form and self-tests
# ===============================================================

# The placed netlist that CI builds: the generator targets a draw of its
# own and stops near 500 patterns, so its 200-fault sample is judged
# against a floor of 80 % test coverage, not the parts' rule. The
# self-tests use a smaller set of their own.
ATPG_CI_NETLIST ?= $(SCAN_NETLIST)
ATPG_CI_CHAINS  ?= $(SCAN_REPORT)
ATPG_CI_DIR     ?= $(ATPG_BUILD)/ci
ATPG_CI_OPTIONS := --targets 20000 --max-patterns 512 --random-batches 4
ATPG_TEST_DIR   ?= $(ATPG_BUILD)/test
ATPG_TEST_VIEW  := $(ATPG_TEST_DIR)/patterns.view

.PHONY: atpg-ci test-atpg atpg-selftest atpg-refuse-wrapper atpg-refuse-unobserved atpg-refuse-view

atpg-ci: $(ATPG_BIN) $(ATPG_CI_NETLIST)
	$(call atpg_generate,$(ATPG_CI_NETLIST),$(ATPG_CI_CHAINS),$(ATPG_CI_DIR),$(ATPG_CI_OPTIONS))
	$(ATPG_BIN) coverage --netlist $(ATPG_CI_NETLIST) --chains $(ATPG_CI_CHAINS) --view $(ATPG_CI_DIR)/patterns.view \
	    --seed $(ATPG_SAMPLE_SEED) --sample 200 --threads $(ATPG_THREADS) --pass-lower 80 --report $(ATPG_CI_DIR)/coverage.txt

test-atpg: atpg-selftest atpg-refuse-wrapper atpg-refuse-unobserved atpg-refuse-view

$(ATPG_TEST_VIEW): $(ATPG_BIN) $(ATPG_CI_NETLIST)
	$(call atpg_generate,$(ATPG_CI_NETLIST),$(ATPG_CI_CHAINS),$(ATPG_TEST_DIR),--targets 2000 --max-patterns 32 --random-batches 1)

# Cell kernels against their prime implicants, the sampler, the chain
# check and the SRAM wrapper rules on a small netlist of the program's own
atpg-selftest: $(ATPG_BIN)
	mkdir -p $(ATPG_TEST_DIR)/selftest
	$(ATPG_BIN) selftest --work $(ATPG_TEST_DIR)/selftest

# The self-test with one wrapper rule taken out must fail on that rule.
atpg-refuse-wrapper: $(ATPG_BIN)
	mkdir -p $(ATPG_TEST_DIR)/selftest
	for rule in collision unknown-write; do \
	    if $(ATPG_BIN) selftest --work $(ATPG_TEST_DIR)/selftest --drop-rule $$rule > $(ATPG_TEST_DIR)/selftest/$$rule.out 2>&1; then \
	        cat $(ATPG_TEST_DIR)/selftest/$$rule.out; echo "selftest passed without the $$rule rule"; exit 1; \
	    fi; \
	    grep -h "^selftest FAIL" $(ATPG_TEST_DIR)/selftest/$$rule.out || exit 1; \
	done

# A buffer added on scan_en whose output drives nothing: its faults must
# not count as detected, and the run must fail, with or without proofs.
ATPG_PROBE_DIR := $(ATPG_TEST_DIR)/unobserved

atpg-refuse-unobserved: $(ATPG_TEST_VIEW)
	mkdir -p $(ATPG_PROBE_DIR)
	sed 's/^endmodule/ wire atpg_probe_out;\n sg13g2_buf_1 atpg_probe (.A(scan_en), .X(atpg_probe_out));\nendmodule/' \
	    $(ATPG_CI_NETLIST) > $(ATPG_PROBE_DIR)/probe.v
	printf 'atpg_probe A 0\natpg_probe A 1\natpg_probe X 0\natpg_probe X 1\n' > $(ATPG_PROBE_DIR)/faults.txt
	for proofs in 0 1; do \
	    if $(ATPG_BIN) coverage --netlist $(ATPG_PROBE_DIR)/probe.v --chains $(ATPG_CI_CHAINS) \
	        --view $(ATPG_TEST_VIEW) --seed $(ATPG_SAMPLE_SEED) --faults $(ATPG_PROBE_DIR)/faults.txt \
	        --proofs $$proofs --threads $(ATPG_THREADS) --report $(ATPG_PROBE_DIR)/proofs$$proofs.txt \
	        > $(ATPG_PROBE_DIR)/proofs$$proofs.out 2>&1; then \
	        cat $(ATPG_PROBE_DIR)/proofs$$proofs.out; echo "coverage passed faults that nothing observes"; exit 1; \
	    fi; \
	    grep -h "^coverage FAIL" $(ATPG_PROBE_DIR)/proofs$$proofs.out || exit 1; \
	    grep -h "^fault atpg_probe" $(ATPG_PROBE_DIR)/proofs$$proofs.txt; \
	    if grep -h "^fault atpg_probe.*: detected," $(ATPG_PROBE_DIR)/proofs$$proofs.txt; then \
	        echo "an unobserved fault was counted as detected"; exit 1; \
	    fi; \
	done

# One known expected unload bit of the short form's view inverted: the
# coverage run must refuse the view.
atpg-refuse-view: $(ATPG_TEST_VIEW)
	awk 'BEGIN { done = 0 } /^unload / && !done && $$3 ~ /[01]/ { \
	        i = match($$3, /[01]/); c = substr($$3, i, 1) == "0" ? "1" : "0"; \
	        $$3 = substr($$3, 1, i - 1) c substr($$3, i + 1); done = 1 } { print }' \
	    $(ATPG_TEST_VIEW) > $(ATPG_TEST_DIR)/corrupt.view
	if $(ATPG_BIN) coverage --netlist $(ATPG_CI_NETLIST) --chains $(ATPG_CI_CHAINS) --view $(ATPG_TEST_DIR)/corrupt.view \
	    --seed $(ATPG_SAMPLE_SEED) --sample 20 --threads $(ATPG_THREADS) --proofs 0 > $(ATPG_TEST_DIR)/corrupt.out 2>&1; then \
	    cat $(ATPG_TEST_DIR)/corrupt.out; echo "coverage accepted a corrupted view"; exit 1; \
	fi
	grep -h "^coverage FAIL: the view differs" $(ATPG_TEST_DIR)/corrupt.out
