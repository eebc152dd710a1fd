source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
set step $::env(FLOW_REPAIR)

# Setup is repaired with the slow corner alone, because with two loaded the divided clock's latency mixes
# the corners and repair chases clk_cfg paths that sign-off, one corner a session, does not see. Hold is
# repaired with both, so that its buffers leave setup at the slow corner intact, and what that leaves is
# repaired at the fast corner alone.
load_design $::env(FLOW_IN) [dict get {setup SS hold {SS FF} fast FF recover SS} $step]
read_mode_constraints func
set_dont_touch $cfg_clock_buffer
hold_divider_path
set_wire_models
set_dont_use $dont_use
estimate_parasitics -placement

switch $step {
  setup {
    # the port buffers' long nets first
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 10 -repair_tns 100
  }
  hold - fast {
    # scan enable is left free, so that the scan inputs get hold repair as well
    unset_case_analysis [get_ports scan_en]

    # Routing took up to 17 ps of hold at FF from the paths of the data inputs, which the placement
    # estimate does not show (runs 8 and 9), and the ECO could not route the hundreds of buffers that
    # they then needed. Those inputs are held to 12 ps more here, so that the ECO mends only stragglers.
    # A margin of 17 ps on every path needed more than 10,000 buffers.
    set input_hold_margin 12
    set_input_delay {*}$::east -min -$input_hold_margin $::east_receive
    set_input_delay {*}$::west -min -$input_hold_margin $::west_receive
    set_input_delay {*}$::core -min -$input_hold_margin [concat $::fabric_inputs [get_ports bus_in*]]
    repair_timing -hold -hold_margin 5
  }
  recover {
    # setup again after the hold buffers, keeping them
    repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffer_removal
  }
}
global_connect
detailed_placement
check_placement -verbose

write_db $::env(FLOW_OUT)
