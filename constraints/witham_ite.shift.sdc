# Scan shift mode: both clocks at 10 ns
set core_period 10000
set mem_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mem_clk -period $mem_period [get_ports mem_clk]

# Test controls held on
# Scan enable is high through the whole shift
set_case_analysis 1 [get_ports scan_en]
# Test mode is high through the whole shift
set_case_analysis 1 [get_ports test_mode]

source constraints/witham_ite.sdc
