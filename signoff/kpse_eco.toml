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

# Power over the workload's steady state, from the third CTU tree to the
# last, with every CTU spending its whole sample budget.
[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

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

# crossings, as in the frozen design's configuration
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle_q", "u_regs.ack_toggle_q"]
reason = "request and acknowledge toggles of the register image handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.send_image_q", "u_regs.status_held_q", "u_regs.ctu_count_held_q"]
reason = "held words of the image handshake, unchanged while the other side may copy them and copied only when the synchronized toggle shows a new round"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.stage_q"]
modes = ["func", "shift"]
reason = "main reset pin, asynchronous, into its two-flop reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_sync.stage_q"]
modes = ["func", "shift"]
reason = "register port reset pin, asynchronous, into its two-flop reset synchronizer on reg_clk"

[[crossing]]
scheme = "reset"
from = ["u_reg_rst_sync.stage_q[1]"]
to = ["u_regs.u_handshake_rst_sync.stage_q"]
modes = ["func", "shift"]
reason = "the register port's reset also clears the acknowledge toggle on clk, through a reset synchronizer of its own, so that a reset of the main domain alone cannot fake an acknowledge"
