`verilator_config

// Only the design is traced. The bench's reals and events would stop the power tool's reader.
tracing_off -scope "idle_ratio_harness*"
tracing_on -scope "idle_ratio_harness.bench.dut*"
