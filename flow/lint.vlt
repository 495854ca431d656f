`verilator_config

// The shared package holds the constants of every unit, so a lint of part of the
// hierarchy always leaves some of them unused.
lint_off -rule UNUSEDPARAM -file "*rtl/core/vio_pkg.sv"
