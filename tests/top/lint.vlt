`verilator_config
lint_off -file "*/ihp-sg13g2/libs.ref/*"
