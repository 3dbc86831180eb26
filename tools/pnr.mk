# Floorplan and placement with laypnr; the picture with OpenROAD

PNR_RUN ?= $(BUILD)/pnr/main
PNR_NETLIST ?= $(BUILD)/synth/kpse.v
PNR_SDC_LAYOUT ?= constraints/kpse_flow.sdc
PNR_SDC_FUNC ?= constraints/kpse_func.sdc
PNR_HOOKS ?= tools/pnr_hooks
export PNR_RUN PNR_NETLIST PNR_SDC_LAYOUT PNR_SDC_FUNC PNR_HOOKS

LAYPNR ?= laypnr
OPENROAD ?= openroad
export OPENROAD

PNR_COMMON = flow/common.tcl flow/settings.tcl $(PNR_GRADE_SETTINGS)
SDC_SHARED = $(wildcard constraints/kpse_clocks.sdc constraints/kpse_budgets.sdc constraints/kpse_crossings.sdc constraints/kpse_*_body.sdc)

# Each stage has a sum of its inputs' content: scripts, the previous stage's
# database, netlist, constraints and the router's hook for the step. The sum
# file is rewritten only when that content changes, so a stage reruns only
# then.
define pnr_sum
$(PNR_RUN)/$(1).sum: $(2) pnr-always
	@mkdir -p $(PNR_RUN)
	@{ echo "$(PNR_NETLIST) $(PNR_SDC_LAYOUT) $(PNR_SDC_FUNC)"; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define pnr_stage
$(call pnr_sum,$(1),$(2))

$(PNR_RUN)/$(1).odb: $(PNR_RUN)/$(1).sum
	@echo "pnr: $(1) in $(PNR_RUN), log in $(PNR_RUN)/$(1).log"
	$(LAYPNR) -exit $(firstword $(2)) > $(PNR_RUN)/$(1).log 2>&1 || { tail -30 $(PNR_RUN)/$(1).log; exit 1; }
	@grep -E '^(netlist|core|macro|keep-out|pins|scan|slices|worst slack|tns|Design area|spares: [0-9e])' $(PNR_RUN)/$(1).log || true
endef

pnr_hook = $(wildcard $(PNR_HOOKS)/$(1).tcl)

$(eval $(call pnr_stage,1_floorplan,flow/1_floorplan.tcl $(PNR_COMMON) $(PNR_PIN_FILE) $(PNR_NETLIST)))
$(eval $(call pnr_stage,2_grid,flow/2_grid.tcl $(PNR_COMMON) $(PNR_RUN)/1_floorplan.odb))
$(eval $(call pnr_stage,3_taps,flow/3_taps.tcl $(PNR_COMMON) $(PNR_RUN)/2_grid.odb))
$(eval $(call pnr_stage,4_scan,flow/4_scan.tcl $(PNR_COMMON) $(PNR_RUN)/3_taps.odb))
$(eval $(call pnr_stage,5_slices,flow/5_slices.tcl $(PNR_COMMON) $(PNR_RUN)/4_scan.odb))
$(eval $(call pnr_stage,6_global,flow/6_global.tcl $(PNR_COMMON) $(PNR_RUN)/5_slices.odb $(PNR_SDC_LAYOUT) $(SDC_SHARED) $(call pnr_hook,global_place)))
$(eval $(call pnr_stage,6_stitch,flow/scan_stitch.tcl flow/scan_common.tcl $(PNR_COMMON) $(PNR_RUN)/6_global.odb))
$(eval $(call pnr_stage,7_repair,flow/7_repair.tcl $(PNR_COMMON) $(PNR_RUN)/6_stitch.odb $(PNR_SDC_LAYOUT) $(SDC_SHARED) $(call pnr_hook,repair)))
$(eval $(call pnr_stage,7_spares,flow/7_spares.tcl $(PNR_COMMON) $(PNR_RUN)/7_repair.odb $(PNR_RUN)/slots.tsv))
$(eval $(call pnr_stage,8_detail,flow/8_detail.tcl $(PNR_COMMON) $(PNR_RUN)/7_spares.odb $(PNR_SDC_LAYOUT) $(SDC_SHARED) $(call pnr_hook,detail_place)))
$(eval $(call pnr_sum,report_place,flow/report_place.tcl $(PNR_COMMON) $(PNR_RUN)/8_detail.odb $(PNR_SDC_FUNC) $(SDC_SHARED) $(call pnr_hook,report)))

# The report writes no database; its summary stands for it.
$(PNR_RUN)/reports/place_summary.txt: $(PNR_RUN)/report_place.sum
	@echo "pnr: placement report in $(PNR_RUN)/reports"
	$(LAYPNR) -exit flow/report_place.tcl > $(PNR_RUN)/report_place.log 2>&1 || { tail -30 $(PNR_RUN)/report_place.log; exit 1; }
	@cat $@

# Placement checks. The report is removed first and written only when every
# item passes, so that a failed check reruns.
$(eval $(call pnr_sum,check_place,flow/check_place.tcl $(PNR_COMMON) $(PNR_RUN)/8_detail.odb $(PNR_SDC_FUNC)))

$(PNR_RUN)/reports/check_place.txt: $(PNR_RUN)/check_place.sum
	@echo "pnr: placement checks, log in $(PNR_RUN)/check_place.log"
	@rm -f $@
	@$(LAYPNR) -exit flow/check_place.tcl > $(PNR_RUN)/check_place.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|placement check)' $(PNR_RUN)/check_place.log || tail -20 $(PNR_RUN)/check_place.log; \
	  test $$status -eq 0 -a -f $@

# The same checks on a DEF named by PNR_CHECK_DEF, such as a copy made wrong
# on purpose; reports go to PNR_RUN.
check-place-def:
	@test -f "$(PNR_CHECK_DEF)" || { echo "pnr: PNR_CHECK_DEF names no DEF ($(PNR_CHECK_DEF))"; exit 1; }
	@mkdir -p $(PNR_RUN)/reports
	PNR_CHECK_DEF=$(PNR_CHECK_DEF) $(LAYPNR) -exit flow/check_place.tcl

$(eval $(call pnr_sum,report_ir,flow/report_ir.tcl $(PNR_COMMON) $(PNR_RUN)/8_detail.odb $(PNR_SDC_FUNC)))

$(PNR_RUN)/reports/place_ir.txt: $(PNR_RUN)/report_ir.sum
	@echo "pnr: drop estimate in $(PNR_RUN)/reports"
	$(LAYPNR) -exit flow/report_ir.tcl > $(PNR_RUN)/report_ir.log 2>&1 || { tail -30 $(PNR_RUN)/report_ir.log; exit 1; }
	@cat $@

.PHONY: pnr-always floorplan grid taps scan-swap slices global-place scan-stitch repair spares place pnr-report pnr-ir
.PHONY: pnr-picture check-floorplan check-slices check-place check-place-def test-pnr-checks
pnr-always:

floorplan: $(PNR_RUN)/1_floorplan.odb
grid: $(PNR_RUN)/2_grid.odb
taps: $(PNR_RUN)/3_taps.odb
scan-swap: $(PNR_RUN)/4_scan.odb
slices: $(PNR_RUN)/5_slices.odb
global-place: $(PNR_RUN)/6_global.odb
scan-stitch: $(PNR_RUN)/6_stitch.odb
repair: $(PNR_RUN)/7_repair.odb
spares: $(PNR_RUN)/7_spares.odb
place: $(PNR_RUN)/8_detail.odb $(PNR_RUN)/reports/check_place.txt
check-place: $(PNR_RUN)/reports/check_place.txt
pnr-report: $(PNR_RUN)/reports/place_summary.txt
pnr-ir: $(PNR_RUN)/reports/place_ir.txt

# picture of the placed design, with its colours packed into a palette
pnr-picture: $(PNR_RUN)/layout.png
$(PNR_RUN)/layout.png: flow/layout_image.tcl scripts/png_palette.py $(PNR_RUN)/8_detail.odb
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(PNR_RUN) PNR_IMAGE=$(PNR_RUN)/layout_full.png \
	  $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/layout_image.tcl > $(PNR_RUN)/layout_image.log 2>&1 \
	  || { tail -20 $(PNR_RUN)/layout_image.log; exit 1; }
	python3 scripts/png_palette.py --marks $(PNR_RUN)/layout_full.png.marks $(PNR_RUN)/layout_full.png $@ \
	  "generated by flow/layout_image.tcl and scripts/png_palette.py from $(PNR_RUN)/8_detail.def, spare cells in cyan"

# the picture in the documents, taken from the main run
doc/layout.png: $(BUILD)/pnr/main/layout.png
	cp $< $@

check-floorplan: $(PNR_RUN)/8_detail.odb
	python3 scripts/check_floorplan.py $(PNR_RUN)/8_detail.def --floorplan $(PNR_RUN)/3_taps.def $(PNR_CHECK_FLAGS)

check-slices: $(PNR_RUN)/8_detail.odb
	python3 scripts/check_slices.py $(PNR_RUN)/8_detail.def $(PNR_RUN)/slots.tsv

test-pnr-checks: $(PNR_RUN)/8_detail.odb
	python3 -m pytest -q tests/pnr/test_layout_checks.py tests/pnr/test_place_checks.py tests/pnr/test_spare_checks.py \
	  tests/pnr/test_base_layers.py tests/pnr/test_compare_def_nets.py tests/pnr/test_compare_lef.py \
	  tests/pnr/test_port_requirements.py tests/pnr/test_spef_total.py

# the floorplan stage stops on macros within a halo of each other
.PHONY: test-floorplan-stop
test-floorplan-stop: build/kpse_tall/synth/kpse.v
	PNR_ROUTER=$(LAYPNR) FP_STOP_RUN=build/kpse_tall/pnr/floorplan_stop tests/pnr/floorplan_stop.sh
