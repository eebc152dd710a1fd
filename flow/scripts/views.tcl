source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set views $build/views
file mkdir $views

# One corner a session: with several loaded, the fast view would get the slow clock-to-output.
load_design $build/6_final.odb $corner

if {$::env(FLOW_VIEW) eq "sdc"} {
  read_mode_constraints $mode
  write_sdc -no_timestamp -digits 3 $views/${design}_$mode.sdc
  exit
}

# The timing views leave out the ports' driving cells, which write_timing_model would count into every arc
# and so give the top a hold margin that the block does not have.
rename ::sta::set_driving_cell ::sta::set_driving_cell_skipped
proc ::sta::set_driving_cell {args} {}
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
# the parasitics before the constraints, as in sign-off, so that the port budgets count from its register
extract_routed $views/${design}_$corner.spef
read_mode_constraints $mode
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# AXI arcs
# write_timing_model relates arcs only to clocks defined on ports, and the AXI ports are timed on clk_cfg,
# which is defined inside the block after the divider. Their arcs are measured on clk_cfg with no external
# delay or uncertainty and added to the Liberty against the clk_core pin, from which clk_cfg's latency
# counts.
# As write_timing_model does, the derates are set aside. Outputs keep the constraints' load.
set config_period [get_property [get_clocks clk_cfg] period]
set_clock_uncertainty 0 [get_clocks clk_cfg]
unset_timing_derate
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" {axi_a* axi_b* axi_r* axi_w*}]
set_input_delay 0 -clock clk_cfg $axi_inputs
set_output_delay 0 -clock clk_cfg $axi_outputs

# The timer launches these inputs at clk_cfg's latency up to its definition, late on the setup path and
# early on the hold path, and credits the difference as reconvergence pessimism. Counted from the clk_core
# pin instead, the setup figure (data delay less capture latency plus setup time) is the period less that
# early latency and the setup slack, and the hold figure is the late latency less the hold slack.
set arcs {}
foreach port [lmap object $axi_inputs {get_full_name $object}] {
  set setup {}
  set hold {}
  foreach edge {rise fall} {
    # a path found is valid only until the next search
    set found {}
    foreach delay_type {max min} {
      set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay_type -group_path_count 1]
      if {[llength $path]} {
        dict set found $delay_type [list [get_property [lindex [get_property $path points] 0] arrival] \
                                          [get_property $path slack]]
      }
    }
    if {[dict size $found] < 2} {
      continue
    }
    lassign [dict get $found max] late_launch late_slack
    lassign [dict get $found min] early_launch early_slack
    lappend setup [expr {$config_period - $early_launch - $late_slack}]
    lappend hold [expr {$late_launch - $early_slack}]
  }
  if {[llength $setup] == 2} {
    set groups ""
    foreach kind {hold setup} {
      append groups [format "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : %s_rising;\n        rise_constraint(scalar) {\n          values(\"%.5f\");\n        }\n        fall_constraint(scalar) {\n          values(\"%.5f\");\n        }\n      }\n" $kind {*}[set $kind]]
    }
    dict set arcs $port $groups
  }
}
# an output's figure is its arrival, which counts from the clk_core pin
foreach port [lmap object $axi_outputs {get_full_name $object}] {
  set values {}
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_to [get_ports $port] -path_delay max -group_path_count 1]
    if {[llength $path]} {
      lappend values [get_property [lindex [get_property $path points] end] arrival]
    }
  }
  if {[llength $values] == 2} {
    dict set arcs $port [format "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n        cell_rise(scalar) {\n          values(\"%.5f\");\n        }\n        cell_fall(scalar) {\n          values(\"%.5f\");\n        }\n      }\n" {*}$values]
  }
}

set file [open $views/${design}_$corner.lib]
set liberty [read $file]
close $file
dict for {port group} $arcs {
  set head [string first "\n    pin(\"$port\") \{\n      direction : " $liberty]
  set capacitance [string first "\n      capacitance : " $liberty $head]
  set at [expr {[string first "\n" $liberty [expr {$capacitance + 1}]] + 1}]
  if {$head < 0 || [string range $liberty $at [expr {$at + 5}]] ne "    \}\n"} {
    error "views: pin $port not found, or it has arcs already"
  }
  set liberty "[string range $liberty 0 [expr {$at - 1}]]$group[string range $liberty $at end]"
}
set file [open $views/${design}_$corner.lib w]
puts -nonewline $file $liberty
close $file
puts "views: AXI arcs on [dict size $arcs] ports"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells {FILLER* TAPCELL*} $views/$design.v
}
