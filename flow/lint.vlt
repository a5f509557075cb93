`verilator_config
lint_off -file "tb/primitives/*"
