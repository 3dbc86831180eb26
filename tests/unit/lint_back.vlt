`verilator_config

// The package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*/kpse_pkg.sv"

// The cell model and the stand-in gate keep their latch as plain
// combinational code.
lint_off -rule LATCH -file "*/ICGx2_ASAP7_75t_L.v"
lint_off -rule LATCH -file "*/stand_in/kpse_clock_gate.sv"

// Only the sign of each margin difference is used.
lint_off -rule UNUSEDSIGNAL -file "*/kpse_decide.sv" -match "*_gap*"

// The drain places a skipped child only at the right edge of a forced
// parent, so it reads the valid width alone.
lint_off -rule UNUSEDSIGNAL -file "*/kpse_drain.sv" -match "*done_valid_h*"

// The pair sum fits 21 bits, and each block drops the two bits that its
// rounding takes off.
lint_off -rule UNUSEDSIGNAL -file "*/kpse_satd.sv" -match "*'pair_words'*"
lint_off -rule UNUSEDSIGNAL -file "*/kpse_satd.sv" -match "*'resolve_low'*"

// The cost drops the bits below bit 8 once their carry is known.
lint_off -rule UNUSEDSIGNAL -file "*/kpse_cost.sv" -match "*'base_piece'*"
