`verilator_config
// the assertions' disable iff reads the asynchronous reset, which lint takes for a
// synchronous use
lint_off -rule SYNCASYNCNET -file "*/smp_buffer.sv" -match "*rst_n*"
lint_off -rule SYNCASYNCNET -file "*/vit_trace.sv" -match "*rst_n*"
