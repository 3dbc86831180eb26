# Parent-level reading of the hand-off views: gatesyn for the parent
# registers, laypnr for its floorplan and for timing. Not part of ci.
# The models and the flat figures must both be timed without the sign-off
# projection that final.odb carries (set_signoff_aim), so the check looks
# for the plain_timing hook in the log of each.

VIEWS_CHECK ?= $(BUILD)/views_check
VIEWS_CHECK_LEF ?= $(PNR_VIEWS)/kpse.lef
PARENT_SDC ?= flow/parent/kpse_parent.sdc
VIEWS_CORNERS = slow fast
PARENT_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz

.PHONY: views-check test-views-check
views-check:
	@mkdir -p $(VIEWS_CHECK)
	@failed=""; \
	echo "views: abstract $(VIEWS_CHECK_LEF)"; \
	python3 scripts/check_views_lef.py $(VIEWS_CHECK_LEF) --pins $(PNR_PIN_FILE) || failed="$$failed abstract"; \
	echo "views: parent registers, log in $(VIEWS_CHECK)/synth.log"; \
	gatesyn --top kpse_parent $(addprefix --lib ,$(PARENT_LIBS)) --lib $(PNR_VIEWS)/kpse_slow.lib \
	  --threads $(THREADS) --sdc $(PARENT_SDC) --same-polarity --dont-use 'DFF*QN*' \
	  -o $(VIEWS_CHECK)/kpse_parent.v flow/parent/kpse_parent.sv > $(VIEWS_CHECK)/synth.log 2>&1 \
	  || { tail -5 $(VIEWS_CHECK)/synth.log; failed="$$failed synthesis"; }; \
	echo "views: parent floorplan, log in $(VIEWS_CHECK)/layout.log"; \
	PARENT_DIR=$(VIEWS_CHECK) PARENT_LEF=$(VIEWS_CHECK_LEF) PARENT_SDC=$(PARENT_SDC) $(LAYPNR) -exit flow/parent/parent_layout.tcl \
	  > $(VIEWS_CHECK)/layout.log 2>&1 || failed="$$failed layout"; \
	grep -E '^parent' $(VIEWS_CHECK)/layout.log; \
	if grep -E '^\[(ERROR|WARNING) ODB' $(VIEWS_CHECK)/layout.log; then failed="$$failed lef_read"; fi; \
	for corner in $(VIEWS_CORNERS); do \
	  echo "views: $$corner timing through the model and of the flat layout"; \
	  grep -q '^hook .*/plain_timing.tcl' $(PNR_VIEWS)/timing_$$corner.log 2>/dev/null \
	    || { echo "views: the $$corner model was not written with the plain_timing hook, see $(PNR_VIEWS)/timing_$$corner.log"; \
	         failed="$$failed model_$$corner"; }; \
	  VIEW_CORNER=$$corner PARENT_DIR=$(VIEWS_CHECK) PARENT_LEF=$(VIEWS_CHECK_LEF) PARENT_SDC=$(PARENT_SDC) \
	    $(LAYPNR) -exit flow/parent/parent_timing.tcl \
	    > $(VIEWS_CHECK)/timing_$$corner.log 2>&1 || { tail -3 $(VIEWS_CHECK)/timing_$$corner.log; failed="$$failed timing_$$corner"; }; \
	  VIEW_CORNER=$$corner PARENT_DIR=$(VIEWS_CHECK) $(LAYPNR) -exit flow/parent/flat_timing.tcl \
	    > $(VIEWS_CHECK)/flat_$$corner.log 2>&1 || { tail -3 $(VIEWS_CHECK)/flat_$$corner.log; failed="$$failed flat_$$corner"; }; \
	  grep -q '^hook .*/plain_timing.tcl' $(VIEWS_CHECK)/flat_$$corner.log \
	    || { echo "views: the $$corner flat timing ran without the plain_timing hook"; failed="$$failed flat_$$corner"; }; \
	done; \
	python3 scripts/compare_port_figures.py $(VIEWS_CHECK) --corners $(VIEWS_CORNERS) \
	  --known flow/parent/known_differences.tsv > $(VIEWS_CHECK)/ports.txt \
	  || failed="$$failed ports"; \
	grep -v 'FAIL' $(VIEWS_CHECK)/ports.txt; grep 'FAIL' $(VIEWS_CHECK)/ports.txt | head -10; \
	if [ -n "$$failed" ]; then echo "views check failed:$$failed"; exit 1; fi; \
	echo "views check passed"

# the abstract check and the port comparison on copies made wrong on purpose
test-views-check:
	PNR_VIEWS=$(PNR_VIEWS) VIEWS_CHECK=$(VIEWS_CHECK) python3 -m pytest -q tests/pnr/test_views_lef.py
