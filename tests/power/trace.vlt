`verilator_config

// Only the engine is traced. The bench's real variables would otherwise reach
// the trace, and the activity reader takes a real value's identifier for a
// time stamp when it begins with '#'.
tracing_off -scope "pqe_bench_pkg*"
tracing_off -scope "pqe_power_tb*"
tracing_on -scope "pqe_power_tb.bench.dut*"
