# Metal-only ECO on spare cells with laypnr; the GDS with KLayout

ECO_CASE ?=
ECO_BASE ?= $(PNR_FINAL)/final.odb
ECO_BASE_GDS ?= $(basename $(ECO_BASE)).gds
ECO_BASE_DEF ?= $(basename $(ECO_BASE)).def
ECO_CASE_DIR ?= tests/cases/eco_$(ECO_CASE)
ECO_CHANGES ?= $(ECO_CASE_DIR)/change.eco
ECO_PATCH ?= $(ECO_CASE_DIR)/rtl.patch
ECO_DIR ?= $(BUILD)/eco/$(ECO_CASE)
ECO_STAGES ?= $(ECO_DIR)/synth/stages
PYTHON_EXE ?= python3

.PHONY: eco eco-base-layers eco-rtl eco-equivalence eco-need-case
eco-need-case:
	@test -n "$(ECO_CASE)" || { echo "eco: name the case with ECO_CASE"; exit 1; }

# The stage works on a copy of the base, and the old results go first so
# that a failed run leaves none behind. The base's DEF is copied too, as
# sign-off's start for the frozen check.
eco: eco-need-case
	@test -f "$(ECO_BASE)" || { echo "eco: no base database $(ECO_BASE)"; exit 1; }
	@test -f "$(ECO_BASE_DEF)" || { echo "eco: no base DEF $(ECO_BASE_DEF)"; exit 1; }
	@test -f "$(ECO_CHANGES)" || { echo "eco: no change file $(ECO_CHANGES)"; exit 1; }
	mkdir -p $(ECO_DIR)
	rm -rf $(ECO_DIR)/reports $(ECO_DIR)/base.* $(ECO_DIR)/change.eco $(ECO_DIR)/eco.* $(ECO_DIR)/eco_* $(ECO_DIR)/spares.tsv \
	  $(ECO_DIR)/nets.log
	mkdir -p $(ECO_DIR)/reports
	cp $(ECO_BASE) $(ECO_DIR)/base.odb
	cp $(ECO_BASE_DEF) $(ECO_DIR)/base.def
	cp $(ECO_CHANGES) $(ECO_DIR)/change.eco
	@echo "eco: $(ECO_CHANGES) on a copy of $(ECO_BASE), log in $(ECO_DIR)/eco.log"
	start=$$(date +%s); \
	PNR_RUN=$(ECO_DIR) ECO_CHANGES=$(ECO_DIR)/change.eco $(LAYPNR) -exit flow/eco_metal.tcl > $(ECO_DIR)/eco.log 2>&1 \
	  || { rm -f $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def; grep -E '^(eco|Error|\[ERROR)' $(ECO_DIR)/eco.log | tail -20; exit 1; }; \
	seconds=$$(( $$(date +%s) - start )); echo "runtime_s $$seconds" >> $(ECO_DIR)/reports/eco_summary.txt; \
	echo "eco: stage took $$seconds s"
	@grep -E '^(eco|slack)' $(ECO_DIR)/eco.log
	@echo "nets: $(ECO_DIR)/eco.def against $(ECO_DIR)/base.def, log in $(ECO_DIR)/nets.log"
	@$(PYTHON_EXE) scripts/compare_def_nets.py $(ECO_DIR)/base.def $(ECO_DIR)/eco.def --touched $(ECO_DIR)/reports/eco_touched_nets.txt \
	  > $(ECO_DIR)/nets.log 2>&1; status=$$?; grep -E 'not touched|gone|with other wires|PASS|FAIL' $(ECO_DIR)/nets.log; exit $$status
	@echo "gds: merging $(ECO_DIR)/eco.def with the cell layouts, log in $(ECO_DIR)/eco_gds.log"
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd source=$(ECO_DIR)/eco.def -rd out=$(ECO_DIR)/eco.gds -rd settings=flow/settings.tcl \
	  > $(ECO_DIR)/eco_gds.log 2>&1 || { rm -f $(ECO_DIR)/eco.gds; tail -20 $(ECO_DIR)/eco_gds.log; exit 1; }
	@grep -E '^gds' $(ECO_DIR)/eco_gds.log
	$(MAKE) --no-print-directory eco-base-layers

# every layer below M1 of the ECO's GDS against the base's
eco-base-layers: eco-need-case
	@echo "base layers: $(ECO_DIR)/eco.gds against $(ECO_BASE_GDS), log in $(ECO_DIR)/base_layers.log"
	@$(PYTHON_EXE) scripts/check_base_layers.py $(ECO_BASE_GDS) $(ECO_DIR)/eco.gds > $(ECO_DIR)/base_layers.log 2>&1; status=$$?; \
	  grep -E 'DIFFERENT|PASS|FAIL' $(ECO_DIR)/base_layers.log || tail -5 $(ECO_DIR)/base_layers.log; exit $$status

# The RTL with the case's patch, its design file and its synthesis, for the
# equivalence check and sign-off. An empty patch leaves the RTL as it is.
eco-rtl: eco-need-case
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	if [ -s $(ECO_PATCH) ]; then patch -p1 -d $(ECO_DIR) < $(ECO_PATCH); fi
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [name.replace("rtl/", sys.argv[1] + "/rtl/", 1) for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_DIR)
	$(MAKE) --no-print-directory synth SYNTH_RTL_DIR=$(ECO_DIR)/rtl SYNTH_OUT=$(ECO_DIR)/synth

# The ECO's netlist against the patched RTL, guided by the stages of the
# patched RTL's own synthesis. Those of the synthesis that the layout was
# placed from left eqcheck searching for 13 minutes on the SATD change
# (run eco_satd_truncate), which the patched stages proved in 40 s.
eco-equivalence: eco-need-case
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(ECO_DIR)/eco.v EQCHECK_DIR=$(ECO_DIR)/eqcheck \
	  EQCHECK_SOURCES=$(ECO_DIR)/synth/src EQCHECK_STAGES=$(ECO_STAGES)
