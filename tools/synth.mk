# Synthesis with gatesyn

SYNTH_OUT ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/kpse_func.sdc
SYNTH_PACKAGE ?= rtl/kpse_pkg.sv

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

# Units that are not in rtl/ yet come from SYNTH_STANDINS, a folder of
# modules with the same ports, and so does any helper module in it.
SYNTH_STANDINS ?=
SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SOURCES = $(foreach file,$(SYNTH_RTL),$(if $(filter rtl/kpse_pkg.sv,$(file)),$(SYNTH_PACKAGE),$(if $(wildcard $(file)),$(file),$(SYNTH_STANDINS)/$(notdir $(file))))) \
  $(if $(SYNTH_STANDINS),$(filter-out $(addprefix $(SYNTH_STANDINS)/,$(notdir $(SYNTH_RTL))),$(wildcard $(SYNTH_STANDINS)/*.sv)))

.PHONY: synth
synth: $(SYNTH_OUT)/kpse.v

# The sources are copied first, so that the reference of the equivalence
# check reads exactly the text that was synthesized.
$(SYNTH_OUT)/kpse.v: tools/synth.tcl $(SYNTH_SDC) $(SYNTH_SOURCES) design.json
	rm -rf $(SYNTH_OUT)/src
	mkdir -p $(SYNTH_OUT)/src
	cp $(SYNTH_SOURCES) $(SYNTH_OUT)/src/
	@echo "synth: $(words $(SYNTH_SOURCES)) sources, $(words $(SYNTH_LIBS)) libraries, $(THREADS) threads, log in $(SYNTH_OUT)/kpse.log"
	SYNTH_OUT=$(SYNTH_OUT) SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" THREADS=$(THREADS) \
	  SYNTH_SOURCES="$(addprefix $(SYNTH_OUT)/src/,$(notdir $(SYNTH_SOURCES)))" \
	  gatesyn --run-record $(SYNTH_OUT)/kpse.run.json tools/synth.tcl > $(SYNTH_OUT)/kpse.report 2> $(SYNTH_OUT)/kpse.log \
	  || { tail -20 $(SYNTH_OUT)/kpse.log; exit 1; }
	grep -E '^(Warning|ERROR)' $(SYNTH_OUT)/kpse.log || true
	grep -E '^synth:' $(SYNTH_OUT)/kpse.report
	cat $(SYNTH_OUT)/kpse.counts
