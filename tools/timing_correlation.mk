# Correlation of the flow's final timing with sign-off's, laypnr against
# OpenROAD's timer, after a sign-off run of the grade

CORR_DIR ?= $(BUILD)/correlation
CORR_SIGNOFF ?= $(BUILD)/signoff/$(GRADE)
CORR_WORST ?= 100
CORR_VTS ?= RVT LVT SLVT
corr_session = CORR_CORNER=$(2) CORR_SDC=$(PNR_SDC_FUNC) CORR_OUT=$(CORR_DIR)/$(1)_$(2) CORR_VTS="$(CORR_VTS)" \
  $(3) > $(CORR_DIR)/$(1)_$(2).log 2>&1 || { tail -5 $(CORR_DIR)/$(1)_$(2).log; exit 1; }

.PHONY: correlate
correlate: $(PNR_RUN)/16_hold.odb
	@test -f $(CORR_SIGNOFF)/timing/func/SS/sta.tsv -a -f $(CORR_SIGNOFF)/timing/func/FF/sta.tsv \
	  || { echo "correlation: no sign-off timing in $(CORR_SIGNOFF); run make signoff first"; exit 1; }
	@mkdir -p $(CORR_DIR)
	@failed=""; \
	for corner in SS FF; do \
	  side=$$([ $$corner = SS ] && echo max || echo min); \
	  echo "correlation: $(CORR_WORST) worst $$side ends at $$corner, flow against sign-off, in $(CORR_DIR)"; \
	  awk -F'\t' -v side=$$side '$$1 == "slack" && $$2 == side { print $$5 "\t" side " " $$6 }' \
	    $(CORR_SIGNOFF)/timing/func/$$corner/sta.tsv | sort -g | head -$(CORR_WORST) | cut -f2 > $(CORR_DIR)/signoff_$$corner.worst.txt; \
	  $(call corr_session,flow,$$corner,CORR_DB=$(PNR_RUN)/16_hold.odb CORR_SPEF=$(PNR_RUN)/16_hold.spef CORR_HOOK=final \
	    CORR_ENDS=$(CORR_DIR)/signoff_$$corner.worst.txt CORR_OWN_WORST=$(CORR_WORST) PNR_HOOKS=$(PNR_HOOKS) laypnr -exit scripts/correlate_paths.tcl); \
	  $(call corr_session,signoff,$$corner,CORR_DB=$(CORR_SIGNOFF)/layout/final.odb CORR_SPEF=$(CORR_SIGNOFF)/parasitics/$$corner.spef \
	    CORR_ENDS=$(CORR_DIR)/flow_$$corner.ends.txt CORR_ALL_SLACKS=0 CORR_LIBERTY_DIR=$(CORR_SIGNOFF)/liberty openroad -no_splash -no_init -exit scripts/correlate_paths.tcl); \
	  python3 scripts/correlate_split.py --side $$side --signoff $(CORR_SIGNOFF)/timing/func/$$corner/sta.tsv \
	    --flow $(CORR_DIR)/flow_$$corner.slacks.tsv --signoff-paths $(CORR_DIR)/signoff_$$corner.paths.rpt \
	    --flow-paths $(CORR_DIR)/flow_$$corner.paths.rpt --ends $(CORR_DIR)/flow_$$corner.ends.txt \
	    > $(CORR_DIR)/$$corner.txt; status=$$?; cat $(CORR_DIR)/$$corner.txt; \
	  [ $$status -eq 0 ] || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "correlation failed at:$$failed"; exit 1; fi; \
	echo "correlation passed at SS and FF"
