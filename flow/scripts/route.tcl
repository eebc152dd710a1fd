source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
set stop_after_global [expr {[info exists ::env(FLOW_GLOBAL_ONLY)] && $::env(FLOW_GLOBAL_ONLY)}]

load_design $build/5_cts.odb SS
read_mode_constraints func
set_dont_touch $cfg_clock_buffer
hold_divider_path
set_wire_models
set_dont_use $dont_use

# The floorplan put every macro's pins on track before the power grid was drawn (macro_tracks.tcl); a
# macro off its tracks here would need a move that leaves the grid's vias off its rails, so it stops the stage.
source flow/scripts/macro_tracks.tcl
set block [ord::get_db_block]
set off_track [macros_off_track]
if {[llength $off_track]} {
  error "macros off their tracks: [join $off_track {; }]"
}

# global route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set offset [global_route_offset $build/reports/route_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

# repair on the global routes, at the slow corner, keeping the hold buffers
# The global routes read the slew of long nets low: runs 7 and 8 had about 20 pins 5 to 26% over the limit
# once extracted on nets that passed here with a margin of 10%.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_timing.rpt
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
write_guides $build/6_route.guide
if {$stop_after_global} {
  write_db $build/6_1_global.odb
  exit
}

# detailed route
keep_cell_grid $offset

# The kit has no antenna rules, so there is nothing for repair_antennas to do; check_antennas still runs.
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $build/reports/route_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

# The router's patches are lost once parasitics are extracted, so the database is written first.
write_db $build/6_route.odb
extract_routed $build/6_route.spef
