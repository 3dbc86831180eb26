# Kolkwitzia-PSE tall derivative: the configuration of signoff/kpse.toml with
# the derivative's limits and build folder; the design file, constraints,
# modes, clocks, checks and planted faults are the same (tests/test_grades.py).
include = "signoff/kpse_tall.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/kpse_tall/synth/kpse.v"
def = "build/kpse_tall/pnr/final.def"
gds = "build/kpse_tall/pnr/final.gds"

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

# planted faults, one for each serious finding of the design review
[[fault]]
patch = "tests/faults/abandon_flags_per_depth.patch"
fails = "bench:run/test=abandon,seed=2"

[[fault]]
patch = "tests/faults/lambda_shared_by_parities.patch"
fails = "bench:run/test=stalls,seed=9"

[[fault]]
patch = "tests/faults/image_sent_only_after_write.patch"
fails = "bench:run/test=reset_main,seed=4"

[[fault]]
patch = "tests/faults/budget_first_come.patch"
fails = "bench:run/test=budget,seed=6"

[[fault]]
patch = "tests/faults/drop_at_pop.patch"
fails = "bench:run/test=abandon,seed=2"

[[fault]]
patch = "tests/faults/stats_banks_not_facing.patch"
build = "make GRADE=kpse_tall -o build/kpse_tall/synth/kpse.v place"
needs = ["build/kpse_tall/synth/kpse.v"]
command = "make GRADE=kpse_tall -o build/kpse_tall/synth/kpse.v check-floorplan"
says = "floorplan check failed: macro_statistics_banks"

[[fault]]
patch = "tests/faults/funding_equal_shares.patch"
fails = "bench:run/test=budget,seed=6"

[[fault]]
patch = "tests/faults/cut_spares_expansion.patch"
fails = "bench:run/test=abandon,seed=2"

[[fault]]
patch = "tests/faults/record_without_group.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "tests/faults/cut_refills_window.patch"
fails = "bench:run/test=abandon,seed=2"

[[fault]]
patch = "tests/faults/hold_admitted_beat_held.patch"
fails = "bench:run/test=regs,seed=8"

[[fault]]
patch = "tests/faults/image_before_register_reset.patch"
fails = "bench:run/test=reset_main,seed=4"
