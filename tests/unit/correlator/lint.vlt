`verilator_config
// the package holds constants for the whole slice
lint_off -rule UNUSEDPARAM -file "*/pme_pkg.sv"
