set core_period 5000.0
set receive_period 5000.0

source [file join [file dirname [info script]] oxheart_rpe_clocks.sdc]

# scan shift: test_mode holds every clock gate open and hands the port resets to the domains
set_case_analysis 1 [get_ports test_mode]
# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan shift: the tester holds every reset pin deasserted while it shifts; scan_en takes each flop's input
# from its chain, so a reset would reach only the outputs that the synchronized resets gate
set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_rx_e_n rst_rx_w_n}]

set receive_input [expr {0.4 * $receive_period}]
set transmit_output [expr {0.4 * $core_period}]
set fabric_budget [expr {0.4 * $core_period}]
set bus_input [expr {0.4 * $core_period}]
set bus_output [expr {0.4 * $core_period}]
set control_budget [expr {0.4 * 2 * $core_period}]
set phase_budget [expr {0.4 * $core_period}]
set scan_budget [expr {0.4 * $core_period}]
set receive_scan_budget [expr {0.4 * $receive_period}]
set control_scan_budget [expr {0.4 * 2 * $core_period}]
set asynchronous_input [expr {0.4 * $core_period}]

source [file join [file dirname [info script]] oxheart_rpe_interfaces.sdc]
