# Synthesis with gatesyn

SYNTH_OUT ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/kpse_func.sdc
SYNTH_SEED ?= 0
SYNTH_BY_UNIT ?= 0

# Slow-corner Liberty. Sequential cells come from LVT alone, so every
# flip-flop and clock gate is LVT, and that file goes first to set the units
# (ps, fF). The macros come last.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach vt,$(1),$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
    AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(ASAP7_LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
SYNTH_VTS ?= LVT RVT
SYNTH_CELL_LIBS = $(call asap7_libs,$(SYNTH_VTS))
SYNTH_MACRO_LIBS = $(addprefix $(ASAP7_LIB_DIR)/,fakeram_256x128.lib fakeregfile_128x64.lib fakeram7_256x32.lib)
SYNTH_LIBS = $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# The RTL files of design.json, taken from SYNTH_RTL_DIR. Units that are not
# there yet come from SYNTH_STANDINS, a folder of modules with the same
# ports, and so does any helper module in it.
SYNTH_RTL_DIR ?= rtl
SYNTH_PACKAGE ?= $(SYNTH_RTL_DIR)/kpse_pkg.sv
SYNTH_STANDINS ?=
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
synth_file = $(patsubst rtl/%,$(SYNTH_RTL_DIR)/%,$(1))
SYNTH_SOURCES = $(foreach file,$(SYNTH_RTL),$(if $(filter rtl/kpse_pkg.sv,$(file)),$(SYNTH_PACKAGE),$(if $(wildcard $(call synth_file,$(file))),$(call synth_file,$(file)),$(SYNTH_STANDINS)/$(notdir $(file))))) \
  $(if $(SYNTH_STANDINS),$(filter-out $(addprefix $(SYNTH_STANDINS)/,$(notdir $(SYNTH_RTL))),$(wildcard $(SYNTH_STANDINS)/*.sv)))

.PHONY: synth
synth: $(SYNTH_OUT)/kpse.v

# The sources are copied first, so that the reference of the equivalence
# check reads exactly the text that was synthesized. A copy of them and of
# the stages is kept under the netlist's checksum, so that a layout placed
# from an older netlist can still be proved against its own RTL.
$(SYNTH_OUT)/kpse.v: tools/synth.tcl $(SYNTH_SDC) $(SDC_SHARED) $(SYNTH_SOURCES) design.json
	rm -rf $(SYNTH_OUT)/src
	mkdir -p $(SYNTH_OUT)/src
	cp $(SYNTH_SOURCES) $(SYNTH_OUT)/src/
	printf '%s\n' $(notdir $(SYNTH_SOURCES)) > $(SYNTH_OUT)/src/sources.f
	@echo "synth: $(words $(SYNTH_SOURCES)) sources, $(words $(SYNTH_LIBS)) libraries, $(THREADS) threads, log in $(SYNTH_OUT)/kpse.log"
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_SEED=$(SYNTH_SEED) SYNTH_BY_UNIT=$(SYNTH_BY_UNIT) THREADS=$(THREADS) \
	  SYNTH_SOURCES="$(addprefix $(SYNTH_OUT)/src/,$(notdir $(SYNTH_SOURCES)))" \
	  gatesyn --run-record $(SYNTH_OUT)/kpse.run.json tools/synth.tcl > $(SYNTH_OUT)/kpse.report 2> $(SYNTH_OUT)/kpse.log \
	  || { tail -20 $(SYNTH_OUT)/kpse.log; exit 1; }
	grep -E '^(Warning|ERROR)' $(SYNTH_OUT)/kpse.log || true
	grep -E '^synth:' $(SYNTH_OUT)/kpse.report
	sum=$$(sha256sum $(SYNTH_OUT)/kpse.v | cut -c1-16); rm -rf $(SYNTH_OUT)/kept/$$sum; mkdir -p $(SYNTH_OUT)/kept/$$sum; \
	  cp -r $(SYNTH_OUT)/src $(SYNTH_OUT)/stages $(SYNTH_OUT)/kept/$$sum/
	@if [ "$(SYNTH_BY_UNIT)" = 1 ]; then awk '/^=== / { module = $$2 } / cells$$/ && module != "design" \
	  { printf "synth: %-20s %7d cells %10.1f um2\n", module, $$1, $$2 }' $(SYNTH_OUT)/kpse.report; fi
	cat $(SYNTH_OUT)/kpse.counts

# Evaluator sweep: the RTL of one commit, synthesized once for each count
# with a modified copy of the package
SWEEP_COMMIT ?= HEAD
SWEEP_OUT ?= $(BUILD)/sweep
SWEEP_EVALUATORS ?= 2 3 4 5

.PHONY: synth-evaluators
synth-evaluators:
	rm -rf $(SWEEP_OUT)
	mkdir -p $(SWEEP_OUT)/tree
	git archive $(SWEEP_COMMIT) rtl | tar -x -C $(SWEEP_OUT)/tree
	@echo "sweep: RTL of $$(git rev-parse --short $(SWEEP_COMMIT)), evaluators $(SWEEP_EVALUATORS), seed $(SYNTH_SEED)"
	for count in $(SWEEP_EVALUATORS); do \
	  mkdir -p $(SWEEP_OUT)/evaluators_$$count; \
	  sed -E "s/(localparam int EVALUATORS = )[0-9]+;/\1$$count;/" $(SWEEP_OUT)/tree/rtl/kpse_pkg.sv \
	    > $(SWEEP_OUT)/evaluators_$$count/kpse_pkg.sv; \
	  grep -q "EVALUATORS = $$count;" $(SWEEP_OUT)/evaluators_$$count/kpse_pkg.sv || exit 1; \
	  $(MAKE) --no-print-directory synth SYNTH_RTL_DIR=$(SWEEP_OUT)/tree/rtl SYNTH_OUT=$(SWEEP_OUT)/evaluators_$$count \
	    SYNTH_PACKAGE=$(SWEEP_OUT)/evaluators_$$count/kpse_pkg.sv SYNTH_SEED=$(SYNTH_SEED) || exit 1; \
	done
	@echo "sweep: evaluators, cells, logic cells, registers, area (um2), wns (ps)"
	@for count in $(SWEEP_EVALUATORS); do \
	  awk -v count=$$count '{ value[$$1] = $$2 } END { print "sweep:", count, value["cells"], value["logic_cells"], \
	    value["registers"], value["area_um2"], value["wns_ps"] }' $(SWEEP_OUT)/evaluators_$$count/kpse.counts; \
	done
