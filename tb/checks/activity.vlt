`verilator_config

// Only the design under the testbench is traced. The power check adds the
// rules for the testbench's own file around the line of its dut instance: a
// rule over that line would drop every scope that is instantiated once below
// it, the top level's cells among them.
tracing_off -file "*bench_*.sv"
