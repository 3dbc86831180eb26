# Equivalence with eqcheck

SYNTH_OUT ?= $(BUILD)/synth
EQCHECK_NETLIST ?= $(SYNTH_OUT)/kpse.v
EQCHECK_STAGES ?= $(SYNTH_OUT)/stages
EQCHECK_SOURCES ?= $(SYNTH_OUT)/src
EQCHECK_WALL ?= 3600

# An x that the reference has (a read past the end of an array, say) may take
# any value in the netlist. Only findings of that kind turn on dont_care;
# without them every x of the reference must match whatever it holds.
EQCHECK_X_FINDINGS = ^(x|undriven|full_case|parallel_case)[[:space:]]

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with every input one level below.
EQCHECK_DIR ?= $(BUILD)/eqcheck
EQCHECK_REAL = $(shell mkdir -p $(EQCHECK_DIR) && cd $(EQCHECK_DIR) && pwd -P)
# The layout may size cells into any threshold voltage.
comma := ,
EQCHECK_LIBS = $(subst ' ','$(comma) ',$(patsubst %,'%',$(call asap7_libs,LVT RVT SLVT) $(SYNTH_MACRO_LIBS)))

.PHONY: eqcheck
eqcheck: $(EQCHECK_NETLIST)
	test -n "$(EQCHECK_REAL)" -a "$(EQCHECK_REAL)" != /
	rm -rf $(EQCHECK_REAL)
	mkdir -p $(EQCHECK_REAL)/in
	@echo "eqcheck: writing the reference without scan_out"
	gatesyn ref --top kpse --threads $(THREADS) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_REAL)/in/ref.findings -o $(EQCHECK_REAL)/in/ref.v -F $(EQCHECK_SOURCES)/sources.f 2> $(EQCHECK_REAL)/ref.log \
	  || { cat $(EQCHECK_REAL)/ref.log; exit 1; }
	grep -E '^(x|z|undriven|latch|full_case|parallel_case|warning|stop) ' $(EQCHECK_REAL)/in/ref.findings || true
	if grep -qE '$(EQCHECK_X_FINDINGS)' $(EQCHECK_REAL)/in/ref.findings; then echo dont_care; else echo free; fi \
	  > $(EQCHECK_REAL)/golden_x
	@echo "eqcheck: golden_x $$(cat $(EQCHECK_REAL)/golden_x)"
	@echo "eqcheck: copying $(EQCHECK_NETLIST) without scan_out"
	python3 tools/drop_port.py scan_out < $(EQCHECK_NETLIST) > $(EQCHECK_REAL)/in/kpse.v
	cp -r $(EQCHECK_STAGES) $(EQCHECK_REAL)/in/stages
	@echo "eqcheck: job in $(EQCHECK_REAL)/job.yaml"
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/kpse.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'kpse'"; \
	  echo "verilog_design2_top: 'kpse'"; \
	  echo "liberty_files: [$(EQCHECK_LIBS)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(cat $(EQCHECK_REAL)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQCHECK_WALL)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: eqcheck.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQCHECK_REAL)/job.yaml
	@echo "eqcheck: proving $(EQCHECK_NETLIST) against the RTL"
	cd $(EQCHECK_REAL) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E 'Verdict|difference' eqcheck.out; echo "eqcheck: exit $$status"; exit $$status

# The newest netlist of the layout, proved against the RTL and stages of the
# synthesized netlist that the floorplan read, found by its checksum
PNR_RUN ?= $(BUILD)/pnr/main
EQCHECK_PLACED ?= $(firstword $(wildcard $(PNR_RUN)/16_hold.v $(PNR_RUN)/15_eco.v) $(PNR_RUN)/8_detail.v)

.PHONY: eqcheck-place
eqcheck-place:
	@netlist=$$(head -1 $(PNR_RUN)/1_floorplan.sum | cut -d' ' -f1); \
	  sum=$$(grep " $$netlist$$" $(PNR_RUN)/1_floorplan.sum | cut -c1-16); \
	  kept=$(SYNTH_OUT)/kept/$$sum; \
	  echo "eqcheck: $(EQCHECK_PLACED) was placed from $$netlist ($$sum)"; \
	  test -n "$$sum" -a -f $$kept/src/sources.f || { echo "eqcheck: no synthesis of that netlist is kept in $(SYNTH_OUT)/kept"; exit 1; }; \
	  $(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(EQCHECK_PLACED) EQCHECK_DIR=$(BUILD)/eqcheck_place \
	    EQCHECK_SOURCES=$$kept/src EQCHECK_STAGES=$$kept/stages

# tool-neutral names for the root Makefile
.PHONY: equivalence equivalence-place
equivalence: eqcheck
equivalence-place: eqcheck-place
