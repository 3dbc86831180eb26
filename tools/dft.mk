# Scan shift and reset simulation with Poppy, and the scan and Vt checks

# The stitching stage leaves the chain order and its netlist in the run
# folder. The final netlist and DEF take their place once they exist, with
# the order that the chains took after the clock tree.
DFT_OUT ?= $(BUILD)/dft
DFT_RUN ?= $(BUILD)/pnr/main
DFT_CHAINS ?= $(if $(wildcard $(DFT_RUN)/14_final.def),$(DFT_RUN)/scan_chains_tree.tsv,$(DFT_RUN)/scan_chains.tsv)
DFT_NETLIST ?= $(firstword $(wildcard $(DFT_RUN)/16_hold.v $(DFT_RUN)/15_eco.v) $(DFT_RUN)/6_stitch.v)
DFT_DEF ?= $(firstword $(wildcard $(DFT_RUN)/14_final.def) $(wildcard $(DFT_RUN)/8_detail.def) $(DFT_RUN)/6_stitch.def)
# The threshold check reads the final layout once the hold repair has
# written it, since the threshold recovery changes masters after 14_final.
DFT_VT_DEF ?= $(firstword $(wildcard $(DFT_RUN)/16_hold.def) $(DFT_DEF))
DFT_CUT_CHAIN ?= 3
XCHECK_NETLIST ?= $(BUILD)/synth/kpse.v
POPPY ?= poppy
dft_comma := ,

DFT_MODELS = sim/ICGx2_ASAP7_75t_L.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v sim/fakeram7_256x32.v
DFT_CELLS = $(DFT_OUT)/cells/asap7_cells.v
DFT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
POPPY_SIM = $(POPPY) sim --threads $(THREADS) --build-threads $(THREADS) -I scripts
POPPY_GATES = $(POPPY_SIM) -nospecify $(DFT_CELLS) $(DFT_MODELS)
DFT_LENGTHS = $$(awk -F'\t' 'NR > 1 { count[$$1]++ } END { for (chain in count) printf "+length%d=%d ", chain, count[chain] }' $(DFT_CHAINS))
DFT_SHOW = grep -E '^(PASS|FAIL|ERROR|scan shift|reset xcheck)' $(1) || tail -20 $(1)

# The kit's cell models exist for RVT only; the other flavours are copies
# made at run time.
$(DFT_CELLS): scripts/asap7_cells.py sim/ICGx2_ASAP7_75t_L.v
	python3 scripts/asap7_cells.py $@ --own sim/ICGx2_ASAP7_75t_L.v

.PHONY: dft-inputs scan-shift scan-shift-cut reset-xcheck reset-xcheck-netlist reset-xcheck-unreset reset-xcheck-gate
.PHONY: check-scan check-vt test-dft dft
dft-inputs:
	@test -f $(DFT_CHAINS) || { echo "dft: no chain order in $(DFT_CHAINS); stitch the chains first"; exit 1; }
	@test -f $(DFT_NETLIST) || { echo "dft: no stitched netlist $(DFT_NETLIST)"; exit 1; }

scan-shift: dft-inputs $(DFT_CELLS)
	@mkdir -p $(DFT_OUT)/scan
	@echo "dft: shifting every chain of $(DFT_NETLIST), log in $(DFT_OUT)/scan/shift.log"
	$(POPPY_GATES) $(DFT_NETLIST) scripts/scan_shift.sv --top scan_shift_tb $(DFT_LENGTHS) \
	  > $(DFT_OUT)/scan/shift.log 2>&1; status=$$?; $(call DFT_SHOW,$(DFT_OUT)/scan/shift.log); exit $$status

# A run that must fail: its log must show the one expected failure and the
# others passing.
define dft_must_fail
	$(1) > $(2) 2>&1; status=$$?; $(call DFT_SHOW,$(2)); \
	  if [ $$status -ne 0 ] && grep -q '$(3)' $(2) && grep -q '$(4)' $(2); then \
	    echo "dft: $(5) fails as it must"; else echo "dft: $(5) went unseen"; exit 1; fi
endef

# Cut one chain in a copy of the netlist: the shift test must fail on it.
scan-shift-cut: dft-inputs $(DFT_CELLS)
	@mkdir -p $(DFT_OUT)/scan
	python3 scripts/cut_chain.py $(DFT_NETLIST) $(DFT_CHAINS) $(DFT_OUT)/scan/cut.v --chain $(DFT_CUT_CHAIN)
	$(call dft_must_fail,$(POPPY_GATES) $(DFT_OUT)/scan/cut.v scripts/scan_shift.sv --top scan_shift_tb $(DFT_LENGTHS),$(DFT_OUT)/scan/cut.log,FAIL chain $(DFT_CUT_CHAIN):,8 passed$(dft_comma) 1 failed,the cut in chain $(DFT_CUT_CHAIN))

# Every clock gate cell of the models that a run compiles gets an enable
# monitor by a bind. The netlist run also checks the monitors' count against
# the netlist's clock gate instances.
XCHECK_BINDS = $(DFT_OUT)/xcheck/binds_rtl.sv
XCHECK_NETLIST_BINDS = $(DFT_OUT)/xcheck/binds_netlist.sv

$(XCHECK_BINDS): scripts/clock_gate_binds.py $(DFT_MODELS)
	python3 scripts/clock_gate_binds.py $@ $(DFT_MODELS)

reset-xcheck: $(XCHECK_BINDS)
	@echo "dft: reset from all X on the RTL, log in $(DFT_OUT)/xcheck/rtl.log"
	$(POPPY_SIM) $(DFT_MODELS) $(DFT_RTL) scripts/reset_xcheck.sv $(XCHECK_BINDS) --top reset_xcheck_tb \
	  > $(DFT_OUT)/xcheck/rtl.log 2>&1; status=$$?; $(call DFT_SHOW,$(DFT_OUT)/xcheck/rtl.log); exit $$status

reset-xcheck-netlist: $(DFT_CELLS)
	@mkdir -p $(DFT_OUT)/xcheck
	python3 scripts/clock_gate_binds.py $(XCHECK_NETLIST_BINDS) $(DFT_CELLS) $(DFT_MODELS) \
	  --netlist $(XCHECK_NETLIST) --plusargs $(DFT_OUT)/xcheck/netlist_gates.txt
	@echo "dft: reset from all X on $(XCHECK_NETLIST), log in $(DFT_OUT)/xcheck/netlist.log"
	$(POPPY_GATES) $(XCHECK_NETLIST) scripts/reset_xcheck.sv $(XCHECK_NETLIST_BINDS) --top reset_xcheck_tb \
	  $$(cat $(DFT_OUT)/xcheck/netlist_gates.txt) \
	  > $(DFT_OUT)/xcheck/netlist.log 2>&1; status=$$?; $(call DFT_SHOW,$(DFT_OUT)/xcheck/netlist.log); exit $$status

# A stand-in top whose reg_ack has no reset: the check must fail on it.
reset-xcheck-unreset: $(XCHECK_BINDS)
	$(call dft_must_fail,$(POPPY_SIM) $(DFT_MODELS) rtl/kpse_clock_gate.sv tests/dft/kpse_unreset.sv scripts/reset_xcheck.sv $(XCHECK_BINDS) --top reset_xcheck_tb,$(DFT_OUT)/xcheck/unreset.log,FAIL reg_ack,6 passed$(dft_comma) 1 failed,the unreset reg_ack)

# The RTL with one gate's enable ORed with a register that has no reset: the
# check must name that gate and pass everything else.
XCHECK_PLANT_UNIT ?= rtl/kpse_satd.sv
XCHECK_PLANT_GATE ?= u_sum16_gate
XCHECK_PLANT_COPY = $(DFT_OUT)/xcheck/plant/$(notdir $(XCHECK_PLANT_UNIT))
reset-xcheck-gate: $(XCHECK_BINDS)
	python3 scripts/plant_gate_enable.py $(XCHECK_PLANT_UNIT) $(XCHECK_PLANT_GATE) $(XCHECK_PLANT_COPY)
	$(call dft_must_fail,$(POPPY_SIM) $(DFT_MODELS) $(patsubst $(XCHECK_PLANT_UNIT),$(XCHECK_PLANT_COPY),$(DFT_RTL)) scripts/reset_xcheck.sv $(XCHECK_BINDS) --top reset_xcheck_tb,$(DFT_OUT)/xcheck/gate.log,FAIL clock gate enables:.*\.$(XCHECK_PLANT_GATE)\.u_icg at,6 passed$(dft_comma) 1 failed,the unknown enable of $(XCHECK_PLANT_GATE))

check-scan:
	python3 scripts/check_scan.py $(DFT_DEF) --chains $(DFT_CHAINS)

check-vt:
	python3 scripts/check_vt.py $(DFT_VT_DEF)

test-dft:
	DFT_DEF=$(DFT_DEF) DFT_CHAINS=$(DFT_CHAINS) python3 -m pytest -q tests/dft

dft: scan-shift scan-shift-cut reset-xcheck reset-xcheck-netlist reset-xcheck-unreset reset-xcheck-gate check-scan check-vt test-dft
