`verilator_config

// the device primitives are read from the synthesis tool's black-box
// library, whose modules have ports and no bodies
lint_off -file "*/ecp5/cells_bb.v"

// the table-domain reset holds start at their reset value from the
// configuration, before the first edge of their clock
lint_off -rule PROCASSINIT -file "*rtl/top/mfib_resets.v"

// rst_lookup, rst_sram_a and rst_sram_b are registered in their own clocks;
// the flush barrier of the shared FIFO takes them at its asynchronous reset
// input, where they can only change on that clock's edge
lint_off -rule SYNCASYNCNET -file "*rtl/top/mfib_resets.v" -match "*far*level*"
