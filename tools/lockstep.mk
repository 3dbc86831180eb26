# Lockstep run of the current RTL against release 1.5 in Poppy

LOCKSTEP_BASE ?= e3c000c
# release 1.7's mended start and reset logic, taken by the release copy too
LOCKSTEP_MEND ?= 47eb31e cac6287
LOCKSTEP_OUT ?= $(BUILD)/lockstep
LOCKSTEP_RUN ?= +test=workload +seed=1
LOCKSTEP_THREADS ?= 4
LOCKSTEP_SIM = $(POPPY) sim --threads $(LOCKSTEP_THREADS) --build-threads $(LOCKSTEP_THREADS) \
  -I $(1) -f $(1)/sources.f --top kpse_tb $(LOCKSTEP_RUN) +period_ns=1.0

.PHONY: lockstep lockstep-fault
lockstep:
	@mkdir -p $(LOCKSTEP_OUT)/run
	python3 tests/lockstep/lockstep.py prepare --base $(LOCKSTEP_BASE) $(addprefix --mend ,$(LOCKSTEP_MEND)) --out $(LOCKSTEP_OUT)/run
	@echo "lockstep: $(LOCKSTEP_RUN), log in $(LOCKSTEP_OUT)/run/sim.log"
	@start=$$(date +%s); $(call LOCKSTEP_SIM,$(LOCKSTEP_OUT)/run) > $(LOCKSTEP_OUT)/run/sim.log 2>&1; \
	  status=$$?; echo "lockstep: simulation took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  python3 tests/lockstep/lockstep.py verdict $(LOCKSTEP_OUT)/run/sim.log || exit 1; \
	  [ $$status -eq 0 ] || { echo "lockstep: FAIL the simulator exited with $$status"; exit 1; }

# The same run with a reset value changed in the copy of the current RTL:
# the comparison must report that register.
lockstep-fault:
	@mkdir -p $(LOCKSTEP_OUT)/fault
	python3 tests/lockstep/lockstep.py prepare --fault --base $(LOCKSTEP_BASE) $(addprefix --mend ,$(LOCKSTEP_MEND)) --out $(LOCKSTEP_OUT)/fault
	@echo "lockstep: $(LOCKSTEP_RUN) with the planted fault, log in $(LOCKSTEP_OUT)/fault/sim.log"
	@$(call LOCKSTEP_SIM,$(LOCKSTEP_OUT)/fault) > $(LOCKSTEP_OUT)/fault/sim.log 2>&1; \
	  python3 tests/lockstep/lockstep.py verdict --fault $(LOCKSTEP_OUT)/fault/sim.log
