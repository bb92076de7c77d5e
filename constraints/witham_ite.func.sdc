# Functional mode: core_clk at 1.0 GHz, mem_clk at 800 MHz, asynchronous
set core_period 1000
set mem_period 1250

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mem_clk -period $mem_period [get_ports mem_clk]

# Test controls held off
# The flow sets witham_free_test_ports so that placement and repair also see the shift paths.
if {![info exists ::witham_free_test_ports]} {
    # Scan enable is low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    # Test mode is low in functional operation
    set_case_analysis 0 [get_ports test_mode]
}

source constraints/witham_ite.sdc
