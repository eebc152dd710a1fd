source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
set step $::env(FLOW_REPAIR)

# One corner a session, because with two loaded the divided clock's latency mixes the corners and repair
# chases clk_cfg paths that sign-off, one corner a session, does not see. Setup is repaired at the slow
# corner, hold at the fast one, and the setup that the hold buffers took is recovered at the slow corner.
load_design $::env(FLOW_IN) [dict get {setup SS hold FF recover SS} $step]
set_wire_models
read_mode_constraints func
estimate_parasitics -placement

# The port budgets count from the register whose clock arrival lies nearest the mean when the constraints
# are read, as sign-off picks it with the wires, so they are read again once the estimate is there.
read_mode_constraints func
set_dont_touch $cfg_clock_buffer
hold_divider_path
set_dont_use $dont_use

switch $step {
  setup {
    # the port buffers' long nets first
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin 10 -repair_tns 100
  }
  hold {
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

    # The route took up to 12 ps of hold at FF from SI paths launched on another clock leaf, and the ECO
    # could not route the buffers that they then needed (runs 24 to 26), so the SI pins alone get 12 ps more.
    set other_pins [concat \
      [get_pins -of_objects [all_registers] -filter "direction==input && lib_pin_name!=SI"] \
      [get_pins -of_objects [get_cells -filter "ref_name==$macro_name"] -filter "direction==input"] \
      [get_pins -of_objects [get_cells -filter "ref_name=~ICG*"] -filter "direction==input"]]
    set_false_path -hold -to $other_pins
    set_false_path -hold -to [all_outputs]
    repair_timing -hold -hold_margin [expr {5 + 12}]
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
