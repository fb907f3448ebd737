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
DEEP_VARS      = BUILD=$(DEEP_DIR) MODES=$(DEEP_MODES) RTL_FILES="$(DEEP_RTL)" GRADE_SETTINGS="$(DEEP_SETTINGS)" \
                 SRAM_MASTERS="$(DEEP_MASTERS)" FLOORPLAN_SCRIPT=deep/floorplan.tcl \
                 SIGNOFF_CONFIG=signoff/awg_deep.toml SIGNOFF_FULL=$(SIGNOFF_DEEP) \
                 SCAN_DIR=$(DEEP_DIR)/scan SCAN_FINAL_DIR=$(DEEP_DIR)/scan_final \
                 ENDPOINTS=$(DEEP_DIR)/endpoint_classes.txt ENDPOINT_MODES=func,shift,capture \
                 ROUTE_MODES="awg_func awg_shift awg_capture" LATENCY_FINAL_WORK=build/latency/deep_final \
                 LATENCY_SOURCE=$(DEEP_SRC) PIN_DIR=$(DEEP_DIR)/pins FLOORPLAN_FAULTS="$(DEEP_FLOORPLAN_FAULTS)" \
                 PICTURE_ROUTED=doc/images/awg_deep_routed.png \
                 PICTURE_TITLE="awg deep-memory derivative routed layout" PICTURE_COMMAND="make deep-picture-routed"

deep-%: $(DEEP_DESIGN)
	$(MAKE) --no-print-directory $(DEEP_VARS) $*
