`verilator_config

// The package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*/kpse_pkg.sv"

// The cell model keeps its latch as plain combinational code.
lint_off -rule LATCH -file "*/ICGx2_ASAP7_75t_L.v"
