# Clock trees, routing and hand-off views with laypnr; the GDS with KLayout

ROUTE_COMMON = flow/route_common.tcl flow/route_settings.tcl flow/extract.tcl $(PNR_COMMON)
ROUTE_SDC = $(PNR_SDC_LAYOUT) $(PNR_SDC_FUNC) $(SDC_SHARED)
PNR_FINAL ?= $(BUILD)/pnr
PNR_VIEWS ?= $(PNR_FINAL)/views
PNR_SDC_VIEWS ?= constraints/kpse_views.sdc
CLOCK_STAGE ?= 10_timing
KLAYOUT ?= klayout
export PNR_FINAL PNR_VIEWS PNR_SDC_VIEWS

define route_stage
$(call pnr_sum,$(1),$(2))

$(PNR_RUN)/$(1).odb: $(PNR_RUN)/$(1).sum
	@echo "pnr: $(1) in $(PNR_RUN), log in $(PNR_RUN)/$(1).log"
	$(LAYPNR) -exit flow/$(1).tcl > $(PNR_RUN)/$(1).log 2>&1 || { rm -f $$@; tail -30 $(PNR_RUN)/$(1).log; exit 1; }
	@grep -E '^(tree|scan|slack|timing|route|antenna|fill|hold|vt|final|Design area)' $(PNR_RUN)/$(1).log || true
endef

$(eval $(call route_stage,9_cts,flow/9_cts.tcl $(ROUTE_COMMON) $(PNR_RUN)/8_detail.odb $(ROUTE_SDC) $(call pnr_hook,cts)))
$(eval $(call route_stage,9_scan,flow/9_scan.tcl flow/scan_common.tcl $(ROUTE_COMMON) $(PNR_RUN)/9_cts.odb $(ROUTE_SDC)))
$(eval $(call route_stage,10_timing,flow/10_timing.tcl $(ROUTE_COMMON) $(PNR_RUN)/9_scan.odb $(ROUTE_SDC) $(call pnr_hook,timing)))
$(eval $(call route_stage,11_groute,flow/11_groute.tcl $(ROUTE_COMMON) $(PNR_RUN)/10_timing.odb $(ROUTE_SDC) $(call pnr_hook,global_route)))
$(eval $(call route_stage,12_fill,flow/12_fill.tcl $(ROUTE_COMMON) $(PNR_RUN)/11_groute.odb))
$(eval $(call route_stage,13_droute,flow/13_droute.tcl $(ROUTE_COMMON) $(PNR_RUN)/12_fill.odb $(ROUTE_SDC) $(call pnr_hook,detail_route)))
$(eval $(call route_stage,14_final,flow/14_final.tcl $(ROUTE_COMMON) $(PNR_RUN)/13_droute.odb $(ROUTE_SDC) $(call pnr_hook,final)))
$(eval $(call route_stage,15_eco,flow/15_eco.tcl $(ROUTE_COMMON) $(PNR_RUN)/14_final.odb $(ROUTE_SDC)))
$(eval $(call route_stage,15_vt,flow/15_vt.tcl $(ROUTE_COMMON) $(PNR_RUN)/15_eco.odb $(ROUTE_SDC) $(call pnr_hook,final)))
$(eval $(call route_stage,16_hold,flow/16_hold.tcl $(ROUTE_COMMON) $(PNR_RUN)/15_vt.odb $(ROUTE_SDC) $(call pnr_hook,routed_hold)))

# The clock report reads estimated wires up to global routing and each
# routed stage's own extracted ones after it.
$(eval $(call pnr_sum,clock_$(CLOCK_STAGE),scripts/clock_report.tcl $(ROUTE_COMMON) $(PNR_RUN)/$(CLOCK_STAGE).odb $(PNR_SDC_FUNC)))

$(PNR_RUN)/reports/clock_$(CLOCK_STAGE).txt: $(PNR_RUN)/clock_$(CLOCK_STAGE).sum
	@echo "pnr: clock report of $(CLOCK_STAGE), log in $(PNR_RUN)/clock_$(CLOCK_STAGE).log"
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_WIRES=$(if $(filter 14_final 15_eco 15_vt 16_hold,$(CLOCK_STAGE)),$(PNR_RUN)/$(CLOCK_STAGE).spef,$(if $(filter 11_groute 12_fill,$(CLOCK_STAGE)),global_routing,placement)) \
	  $(LAYPNR) -exit scripts/clock_report.tcl > $(PNR_RUN)/clock_$(CLOCK_STAGE).log 2>&1 \
	  || { grep -E '^(clock|clk|reg_clk) ' $(PNR_RUN)/clock_$(CLOCK_STAGE).log; tail -5 $(PNR_RUN)/clock_$(CLOCK_STAGE).log; exit 1; }
	@grep -E '^(clock|clk|reg_clk) ' $(PNR_RUN)/clock_$(CLOCK_STAGE).log

# Hold ends by class, as the repair after the tree first sees them, or on
# the final stage's extracted wires, with the hold buffers of that stage.
HOLD_STAGE ?= 9_scan
$(PNR_RUN)/reports/hold_$(HOLD_STAGE).txt: $(PNR_RUN)/$(HOLD_STAGE).odb flow/report_hold.tcl $(ROUTE_COMMON) $(ROUTE_SDC)
	@echo "pnr: hold ends of $(HOLD_STAGE), log in $(PNR_RUN)/hold_$(HOLD_STAGE).log"
	HOLD_STAGE=$(HOLD_STAGE) HOLD_WIRES=$(if $(filter 14_final 15_eco 15_vt 16_hold,$(HOLD_STAGE)),$(PNR_RUN)/$(HOLD_STAGE).spef,placement) \
	  $(LAYPNR) -exit flow/report_hold.tcl > $(PNR_RUN)/hold_$(HOLD_STAGE).log 2>&1 \
	  || { rm -f $@; tail -5 $(PNR_RUN)/hold_$(HOLD_STAGE).log; exit 1; }
	@cat $@

# The final reading: the routed database timed in laypnr on OpenROAD's
# extraction of its DEF, which the hold repair wrote and sign-off repeats
$(PNR_RUN)/reports/reading_summary.txt: $(PNR_RUN)/16_hold.odb flow/17_reading.tcl $(ROUTE_COMMON) $(ROUTE_SDC) $(call pnr_hook,final)
	@echo "pnr: final reading, log in $(PNR_RUN)/17_reading.log"
	$(LAYPNR) -exit flow/17_reading.tcl > $(PNR_RUN)/17_reading.log 2>&1 || { rm -f $@; tail -10 $(PNR_RUN)/17_reading.log; exit 1; }
	@grep -E '^reading' $(PNR_RUN)/17_reading.log

.PHONY: final-reading
final-reading: $(PNR_RUN)/reports/reading_summary.txt

# hand-off: the final database's DEF where sign-off reads it, with its
# extraction
$(PNR_FINAL)/final.def: $(PNR_RUN)/16_hold.odb
	cp $(PNR_RUN)/16_hold.def $@
	cp $(PNR_RUN)/16_hold.odb $(PNR_FINAL)/final.odb
	cp $(PNR_RUN)/16_hold.spef $(PNR_FINAL)/final.spef

$(PNR_FINAL)/final.gds: $(PNR_FINAL)/final.def scripts/merge_gds.py flow/settings.tcl
	@echo "gds: merging $< with the cell layouts, log in $(PNR_FINAL)/final_gds.log"
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd source=$< -rd out=$@ -rd settings=flow/settings.tcl \
	  > $(PNR_FINAL)/final_gds.log 2>&1 || { tail -20 $(PNR_FINAL)/final_gds.log; exit 1; }
	@grep -E '^gds' $(PNR_FINAL)/final_gds.log

# views: the block's abstract, netlist and SDC from the final stage, and a
# timing model and SPEF for each corner, each corner in a session of its own
$(PNR_VIEWS)/kpse.lef: $(PNR_FINAL)/final.def flow/views.tcl scripts/abstract_keepout.py $(ROUTE_COMMON) $(PNR_SDC_FUNC) $(SDC_SHARED)
	@mkdir -p $(PNR_VIEWS)
	VIEW_KIND=abstract $(LAYPNR) -exit flow/views.tcl > $(PNR_VIEWS)/abstract.log 2>&1 || { rm -f $@; tail -20 $(PNR_VIEWS)/abstract.log; exit 1; }
	@grep -E '^view' $(PNR_VIEWS)/abstract.log
	python3 scripts/abstract_keepout.py $@ $(PNR_VIEWS)/keepout.txt || { rm -f $@; exit 1; }

$(PNR_VIEWS)/kpse_%.lib: $(PNR_FINAL)/final.def flow/views.tcl $(ROUTE_COMMON) $(PNR_SDC_VIEWS) $(SDC_SHARED) $(call pnr_hook,plain_timing)
	@mkdir -p $(PNR_VIEWS)
	VIEW_KIND=timing VIEW_CORNER=$* $(LAYPNR) -exit flow/views.tcl > $(PNR_VIEWS)/timing_$*.log 2>&1 || { tail -20 $(PNR_VIEWS)/timing_$*.log; exit 1; }
	@grep -E '^view' $(PNR_VIEWS)/timing_$*.log

# spare map of the final layout, handed off with the views
$(PNR_VIEWS)/kpse_spares.tsv: $(PNR_FINAL)/final.def scripts/spare_map.py scripts/defread.py flow/settings.tcl
	@mkdir -p $(PNR_VIEWS)
	python3 scripts/spare_map.py $< $@

# pin order and pin table of the final layout, handed off with the views
$(PNR_VIEWS)/kpse_pins.tsv: $(PNR_FINAL)/final.def scripts/pin_table.py scripts/defread.py $(PNR_PIN_FILE)
	@mkdir -p $(PNR_VIEWS)
	cp $(PNR_PIN_FILE) $(PNR_VIEWS)/kpse.pins
	python3 scripts/pin_table.py $< $@

.PHONY: hold-report cts scan-order cts-repair global-route fill detail-route final-stage vt-swap hold-repair clock-report route gds lef lib views check-keepout
.PHONY: spare-map pin-table check-spares
cts: $(PNR_RUN)/9_cts.odb
scan-order: $(PNR_RUN)/9_scan.odb
cts-repair: $(PNR_RUN)/10_timing.odb
global-route: $(PNR_RUN)/11_groute.odb
fill: $(PNR_RUN)/12_fill.odb
detail-route: $(PNR_RUN)/13_droute.odb
final-stage: $(PNR_RUN)/14_final.odb
vt-swap: $(PNR_RUN)/15_vt.odb
hold-repair: $(PNR_RUN)/16_hold.odb
clock-report: $(PNR_RUN)/reports/clock_$(CLOCK_STAGE).txt
hold-report: $(PNR_RUN)/reports/hold_$(HOLD_STAGE).txt
route: $(PNR_FINAL)/final.def
gds: $(PNR_FINAL)/final.gds
lef: $(PNR_VIEWS)/kpse.lef
lib: $(PNR_VIEWS)/kpse_slow.lib $(PNR_VIEWS)/kpse_fast.lib
spare-map: $(PNR_VIEWS)/kpse_spares.tsv
views: lef lib spare-map pin-table
pin-table: $(PNR_VIEWS)/kpse_pins.tsv

# keep-out of the routed layout: blockages, cells, wires and pins
check-keepout: $(PNR_FINAL)/final.def
	$(LAYPNR) -exit scripts/check_keepout.tcl > $(PNR_FINAL)/check_keepout.log 2>&1 \
	  || { grep -E '^keep-out' $(PNR_FINAL)/check_keepout.log; tail -3 $(PNR_FINAL)/check_keepout.log; exit 1; }
	@grep -E '^keep-out' $(PNR_FINAL)/check_keepout.log

# Spares of the final layout: free, fixed as the spare stage left them, as
# the map lists them, and within reach of every placeable point.
check-spares: $(PNR_VIEWS)/kpse_spares.tsv
	python3 scripts/check_spares.py $(PNR_FINAL)/final.def --map $(PNR_VIEWS)/kpse_spares.tsv \
	  --stage-def $(PNR_RUN)/7_spares.def

# The routing checks pass on the layout and fail on copies made wrong on
# purpose: one with a cell, a wire and a supply shape in the keep-out and its
# M3 blockage gone, one with a port register clocked six buffers late, and
# the placement before the tree.
ROUTE_CHECKS ?= $(BUILD)/pnr/route_checks
.PHONY: test-route-checks
test-route-checks: $(PNR_FINAL)/final.def $(PNR_RUN)/10_timing.odb $(PNR_RUN)/8_detail.odb
	@mkdir -p $(ROUTE_CHECKS)
	COPY_KIND=keepout ROUTE_CHECKS=$(ROUTE_CHECKS) $(LAYPNR) -exit scripts/route_check_copies.tcl > $(ROUTE_CHECKS)/keepout.log 2>&1 \
	  || { tail -20 $(ROUTE_CHECKS)/keepout.log; exit 1; }
	COPY_KIND=clock ROUTE_CHECKS=$(ROUTE_CHECKS) $(LAYPNR) -exit scripts/route_check_copies.tcl > $(ROUTE_CHECKS)/clock.log 2>&1 \
	  || { tail -20 $(ROUTE_CHECKS)/clock.log; exit 1; }
	@passed=0; failed=0; \
	note() { if [ "$$2" -eq 0 ]; then echo "PASS $$1"; passed=$$((passed + 1)); else echo "FAIL $$1"; failed=$$((failed + 1)); fi; }; \
	log=$(ROUTE_CHECKS)/keepout_clean.log; \
	$(LAYPNR) -exit scripts/check_keepout.tcl > $$log 2>&1; code=$$?; \
	[ $$code -eq 0 ] && grep -q '^keep-out: passed' $$log; note keepout_clean $$?; \
	log=$(ROUTE_CHECKS)/keepout_wrong.log; \
	PNR_FINAL=$(ROUTE_CHECKS)/keepout $(LAYPNR) -exit scripts/check_keepout.tcl > $$log 2>&1; code=$$?; \
	[ $$code -eq 1 ] && grep -q '^keep-out: FAIL 1 cells inside' $$log; note keepout_cell $$?; \
	[ $$code -eq 1 ] && grep -qE '^keep-out: FAIL [0-9]+ wire or via shapes of signal nets inside, such as on keepout_probe' $$log; \
	note keepout_wire $$?; \
	[ $$code -eq 1 ] && grep -q '^keep-out: FAIL 1 supply shapes' $$log; note keepout_supply $$?; \
	[ $$code -eq 1 ] && grep -q '^keep-out: FAIL no routing blockage on M3' $$log; note keepout_blockage $$?; \
	log=$(ROUTE_CHECKS)/clock_clean.log; \
	CLOCK_STAGE=10_timing $(LAYPNR) -exit scripts/clock_report.tcl > $$log 2>&1; code=$$?; \
	[ $$code -eq 0 ] && grep -q '^clock report: passed' $$log; note clock_report_clean $$?; \
	log=$(ROUTE_CHECKS)/clock_wrong.log; \
	PNR_RUN=$(ROUTE_CHECKS)/clock CLOCK_STAGE=10_timing $(LAYPNR) -exit scripts/clock_report.tcl > $$log 2>&1; code=$$?; \
	[ $$code -eq 1 ] && grep -qE '^clock report: FAIL clk at (slow|fast): port register .* lies \+' $$log; \
	note clock_report_late_register $$?; \
	log=$(ROUTE_CHECKS)/clock_untreed.log; \
	CLOCK_STAGE=8_detail $(LAYPNR) -exit scripts/clock_report.tcl > $$log 2>&1; code=$$?; \
	[ $$code -eq 1 ] && grep -qE '^clock report: FAIL clk has no tree: [0-9]+ of' $$log; note clock_report_no_tree $$?; \
	echo "route checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Leakage of the final layout at TT and SS, from the power report
LEAKAGE_CORNERS ?= TT SS

.PHONY: leakage
leakage: $(PNR_FINAL)/final.def
	@for corner in $(LEAKAGE_CORNERS); do \
	  LEAKAGE_CORNER=$$corner LEAKAGE_DB=$(PNR_FINAL)/final.odb $(LAYPNR) -exit scripts/report_leakage.tcl \
	    > $(PNR_FINAL)/leakage_$$corner.log 2>&1 || { tail -5 $(PNR_FINAL)/leakage_$$corner.log; exit 1; }; \
	  grep -E '^leakage' $(PNR_FINAL)/leakage_$$corner.log; \
	  awk -v corner=$$corner '/^(Sequential|Combinational|Macro|Total) / { printf "leakage %s %s %.4f mW\n", corner, $$1, $$4 * 1e3 }' \
	    $(PNR_FINAL)/leakage_$$corner.log; \
	done
