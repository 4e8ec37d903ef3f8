`verilator_config

// The bench's own variables stay out of the trace. Traced, its forked tasks stopped Verilator 5.046 with an
// internal error in V3Localize.
tracing_off -file "*/fap_tb.sv"
tracing_off -file "*/power_activity.sv"
