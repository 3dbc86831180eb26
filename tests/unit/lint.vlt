`verilator_config

// The package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*/kpse_pkg.sv"

// Cell models are behavioural views of the kit, not project RTL.
lint_off -file "*/sim/*.v"
