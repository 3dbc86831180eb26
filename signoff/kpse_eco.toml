# Kolkwitzia-PSE metal-only ECO dry runs
include = "signoff/kpse.limits.toml"
name = "kpse-eco-$case"
design = "build/eco/$case/design.json"
patience = 3

[vars]
case = "select_split"

[files]
synth = "build/eco/$case/synth/kpse.v"
def = "build/eco/$case/eco.def"
gds = "build/eco/$case/eco.gds"

[frozen]
start = "build/eco/$case/base.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rewires spare cells that the base already holds, so cells, places, fill, ports and pins stay as they were and only wires and vias change"

[[mode]]
name = "func"
sdc = ["constraints/kpse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kpse_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is 0 in functional mode"
