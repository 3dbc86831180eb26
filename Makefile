# Kolkwitzia-PSE build

BUILD ?= build
# Synthesis, simulation and the picture run on this many threads. Runs
# repeat exactly only at a fixed count, and the recorded figures were made
# at 8; the layout stages pin their own counts in flow/settings.tcl.
THREADS ?= 8
SIGNOFF_CONFIG ?= signoff/kpse.toml

.PHONY: all ci test-model test-units bench-signoff bench-mutants early-place
all: place

include $(sort $(wildcard tools/*.mk))

# reference model and its vectors
test-model:
	python3 -m pytest -q tests/model

# unit testbenches
test-units:
	tests/unit/run.sh
	tests/unit/run_eval.sh
	tests/unit/run_back.sh
	tests/unit/run_sched.sh

# testbench under the sign-off rules, with the mutants once it passes
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/mutants

# constraints and taps of the placed design
early-place: $(PNR_RUN)/8_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_RUN)/8_detail.def --out $(BUILD)/signoff/early

# continuous integration, as the README names it
ci: test-model bench-mutants place check-place check-floorplan check-slices check-vt check-scan test-pnr-checks equivalence-place early-place

# full sign-off of the routed design, then the project's own checks
SIGNOFF_OWN = scan-shift reset-xcheck check-vt check-keepout check-floorplan check-slices check-spares
.PHONY: signoff signoff-own
SIGNOFF_FLAGS ?= -j 8
signoff: $(PNR_FINAL)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/kpse
	$(MAKE) --no-print-directory signoff-own

signoff-own:
	@failed=""; \
	for target in $(SIGNOFF_OWN) "clock-report CLOCK_STAGE=14_final"; do \
	  echo "own check: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"
