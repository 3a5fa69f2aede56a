`verilator_config
// sch_rsp_valid reaches only the checks of walker_schema, which synthesis leaves out
lint_off -rule UNUSEDSIGNAL -file "*rtl/walker_schema.sv" -match "*'sch_rsp_valid'*"
