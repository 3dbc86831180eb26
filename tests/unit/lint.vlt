`verilator_config

// The package holds constants for every unit.
lint_off -rule UNUSEDPARAM -file "*/kpse_pkg.sv"

// Cell models are behavioural views of the kit, not project RTL.
lint_off -file "*/sim/*.v"

// The prune unit reads the gradient fields of the node's own set alone.
lint_off -rule UNUSEDSIGNAL -file "*/kpse_prune.sv" -match "*'sets'*"

// A carry-save word stays below the sum it stands for, so the analysis
// reads only the bits of the sum's width.
lint_off -rule UNUSEDSIGNAL -file "*/kpse_analysis.sv" -match "*'sum_words'*"
lint_off -rule UNUSEDSIGNAL -file "*/kpse_analysis.sv" -match "*'sum_column'*"
lint_off -rule UNUSEDSIGNAL -file "*/kpse_analysis.sv" -match "*'gh_column'*"
lint_off -rule UNUSEDSIGNAL -file "*/kpse_analysis.sv" -match "*'gv_column'*"
