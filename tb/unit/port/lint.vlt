// ============================================================================
// lint.vlt : lint waivers for the port unit
// ============================================================================
`verilator_config

// The shared package serves every unit, so most of its constants are unused
// in any one of them.
lint_off -rule UNUSEDPARAM -file "*npb_pkg.sv"
