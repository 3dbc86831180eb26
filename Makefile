# Kolkwitzia-PSE build

# Configuration: kpse, the 1.0 GHz product (the default), kpse_1200, the
# same block closed with the main clock at 1.2 GHz, or kpse_tall, the 1.0 GHz
# grade laid out for a tall slot. Each has its own sign-off configuration,
# layout settings or constraints, and build folder.
GRADE ?= kpse
ifeq ($(GRADE),kpse)
BUILD ?= build
else ifeq ($(GRADE),kpse_1200)
BUILD ?= build/kpse_1200
# SLVT cells are open to synthesis and to every repair; the project's
# threshold check holds their share.
SYNTH_VTS ?= LVT RVT SLVT
SYNTH_SDC ?= constraints/kpse_1200_func.sdc
PNR_SDC_LAYOUT ?= constraints/kpse_1200_flow.sdc
PNR_SDC_FUNC ?= constraints/kpse_1200_func.sdc
PNR_SDC_VIEWS ?= constraints/kpse_1200_views.sdc
PARENT_SDC ?= flow/parent/kpse_1200_parent.sdc
PNR_GRADE_SETTINGS ?= flow/grade_kpse_1200.tcl
else ifeq ($(GRADE),kpse_tall)
# The derivative for a tall slot: the 1.0 GHz grade's netlist, clocks and
# constraints in another outline, with its own pin order.
BUILD ?= build/kpse_tall
PNR_GRADE_SETTINGS ?= flow/grade_kpse_tall.tcl
PNR_PIN_FILE ?= flow/kpse_tall.pins
else
$(error GRADE is kpse, kpse_1200 or kpse_tall, not $(GRADE))
endif
PNR_PIN_FILE ?= flow/kpse.pins
export PNR_GRADE_SETTINGS PNR_PIN_FILE
SIGNOFF_CONFIG ?= signoff/$(GRADE).toml
# Synthesis, simulation and the picture run on this many threads. Runs
# repeat exactly only at a fixed count, and the recorded figures were made
# at 8; the layout stages pin their own counts in flow/settings.tcl.
THREADS ?= 8

.PHONY: all ci test-model test-units bench-signoff bench-mutants early-place
all: place

include $(sort $(wildcard tools/*.mk))

# the grades' configurations and constraints against each other
.PHONY: test-grades
test-grades:
	python3 -m pytest -q tests/test_grades.py

# reference model and its vectors
test-model:
	python3 -m pytest -q tests/model

# unit testbenches
test-units:
	tests/unit/run.sh
	tests/unit/run_eval.sh
	tests/unit/run_back.sh
	tests/unit/run_sched.sh
	python3 -m pytest -q tests/unit/test_power_breakdown.py

# testbench under the sign-off rules, with the mutants once it passes
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

# constraints and taps of the placed design
early-place: $(PNR_RUN)/8_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RUN)/8_detail.def --out $(BUILD)/signoff/early

# the lock of the other configurations, which the sign-off of the default
# one does not read
LOCK_CONFIGS ?= kpse_1200 kpse_tall
.PHONY: lock-configs
lock-configs:
	@for config in $(LOCK_CONFIGS); do \
	  echo "lock: signoff/$$config.toml"; \
	  signoff run signoff/$$config.toml --only lock --out $(BUILD)/signoff/lock_$$config || exit 1; \
	done

# The tall derivative's placement and its checks, in its own build folder.
# The layout variables that this make exports are dropped first, since the
# configuration's own defaults would not override them.
LAYOUT_EXPORTS = PNR_GRADE_SETTINGS PNR_PIN_FILE PNR_RUN PNR_NETLIST PNR_SDC_LAYOUT PNR_SDC_FUNC PNR_HOOKS \
  PNR_FINAL PNR_VIEWS PNR_SDC_VIEWS
.PHONY: ci-tall
ci-tall:
	env $(addprefix -u ,$(LAYOUT_EXPORTS)) $(MAKE) --no-print-directory GRADE=kpse_tall \
	  place check-floorplan check-slices test-pnr-checks

# continuous integration, as the README names it
ci: test-model test-grades lock-configs bench-mutants place check-place check-floorplan check-slices check-vt check-scan test-pnr-checks equivalence-place early-place ci-tall

# full sign-off of the routed design, then the project's own checks
SIGNOFF_OWN = scan-shift reset-xcheck reset-xcheck-netlist check-vt check-keepout check-floorplan check-slices check-spares
.PHONY: signoff signoff-own
SIGNOFF_FLAGS ?= -j 8
signoff: $(PNR_FINAL)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(GRADE)
	$(MAKE) --no-print-directory final-reading
	$(MAKE) --no-print-directory signoff-own

signoff-own:
	@failed=""; \
	for target in $(SIGNOFF_OWN) "clock-report CLOCK_STAGE=16_hold"; do \
	  echo "own check: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# The base-layer check fails on copies of a GDS with one cell moved by a
# site and with one cell resized.
BASE_LAYERS_GDS ?= $(PNR_FINAL)/final.gds
BASE_LAYERS_FAIL ?= $(BUILD)/eco/base_layers_fail
.PHONY: test-base-layers
test-base-layers:
	python3 scripts/base_layer_copies.py $(BASE_LAYERS_GDS) $(BASE_LAYERS_FAIL)
	@for copy in moved resized; do \
	  echo "base layers: $(BASE_LAYERS_GDS) against its $$copy copy, log in $(BASE_LAYERS_FAIL)/$$copy.log"; \
	  python3 scripts/check_base_layers.py $(BASE_LAYERS_GDS) $(BASE_LAYERS_FAIL)/$$copy.gds > $(BASE_LAYERS_FAIL)/$$copy.log 2>&1; \
	  status=$$?; grep -E 'DIFFERENT|first difference|PASS|FAIL' $(BASE_LAYERS_FAIL)/$$copy.log; \
	  if [ $$status -eq 0 ] || ! grep -q 'FAIL .* layers differ' $(BASE_LAYERS_FAIL)/$$copy.log; then \
	    echo "base layers: the check did not fail on the $$copy copy"; exit 1; fi; \
	done
	@echo "base layers: the check failed on both spoiled copies, as it must"

# The two grades' abstracts must have the same outline, pins and keep-out,
# so that the chip can take either.
GRADE_LEFS ?= build/pnr/views/kpse.lef build/kpse_1200/pnr/views/kpse.lef
.PHONY: compare-grade-lef
compare-grade-lef:
	python3 scripts/compare_lef.py $(GRADE_LEFS) --names kpse kpse_1200

# Setup and hold requirements at the inputs, output times and clock tree
# paths that the timing models carry, by port group, handed off with the
# views.
.PHONY: port-requirements
views: port-requirements
port-requirements: $(PNR_VIEWS)/kpse_slow.lib $(PNR_VIEWS)/kpse_fast.lib
	python3 scripts/port_requirements.py slow=$(PNR_VIEWS)/kpse_slow.lib fast=$(PNR_VIEWS)/kpse_fast.lib \
	  --out $(PNR_VIEWS)/kpse_port_requirements.tsv

# The views' parasitics against the sign-off's own extraction of the same
# layout, after a sign-off run of the grade
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(GRADE)
.PHONY: check-views-spef
check-views-spef: $(PNR_VIEWS)/kpse_slow.lib $(PNR_VIEWS)/kpse_fast.lib
	python3 scripts/spef_total.py $(PNR_VIEWS)/kpse_slow.spef --against $(VIEWS_SIGNOFF)/parasitics/SS.spef
	python3 scripts/spef_total.py $(PNR_VIEWS)/kpse_fast.spef --against $(VIEWS_SIGNOFF)/parasitics/FF.spef

# Power of the grade's sign-off run by unit, class and flip-flop band
POWER_SIGNOFF ?= $(BUILD)/signoff/$(GRADE)
.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) --config $(SIGNOFF_CONFIG) --out $(BUILD)/power_breakdown.txt

# the 1.2 GHz grade's picture in the documents
doc/layout_1200.png: build/kpse_1200/pnr/main/layout.png
	cp $< $@

# the tall derivative's picture in the documents
doc/layout_tall.png: build/kpse_tall/pnr/main/layout.png
	cp $< $@
