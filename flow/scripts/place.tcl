source flow/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/3_pdn.odb
suppress_message STA 1212
foreach lib [concat $cell_libs [list $macro_lib]] {
  read_liberty $lib
}

# scan flops
source flow/scripts/scan_swap.tcl
global_connect

# constraints and wire models
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_touch $cfg_clock_buffer

# The placer and the repair see scan_en and test_mode free, so that their nets are buffered and timed like
# any other. The functional report below holds them again.
unset_case_analysis [get_ports {scan_en test_mode}]

# The bus stages stand in the spine, a third of the height from the north and the south edge. Left free,
# the placer put both stages by the south pins, so the 512 input wires ran 130 um from the north edge
# across the splice logic, were over the slew limit once extracted, and the ECO's buffers on them could
# not be routed there.
set block [ord::get_db_block]
set spine_left [expr {$die_width / 2 - $bus_spine_width / 2}]
set spine_right [expr {$die_width / 2 + $bus_spine_width / 2}]
foreach {name pattern centre} [list bus_stage_one u_bus_pipeline.stage_one* [expr {$die_height - $bus_stage_offset}]                                     bus_stage_two u_bus_pipeline.bus_out* $bus_stage_offset] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $spine_left] [ord::microns_to_dbu [expr {$centre - $bus_stage_height / 2}]] \
    [ord::microns_to_dbu $spine_right] [ord::microns_to_dbu [expr {$centre + $bus_stage_height / 2}]]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "$name: $members flops in the spine around y = $centre um"
}

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location, stitched before repair so that their nets are buffered with the rest
source flow/scripts/scan_stitch.tcl

# The channel's partial blockages guide only the global placer. The detailed placer would treat them as
# hard, so they become soft before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# electrical repair, with the new buffers on the supplies
estimate_parasitics -placement
repair_design
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build/reports/place_check.json

# timing at the slow corner in functional mode, clocks still ideal
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $build/reports/place_wns.rpt
report_tns -digits 1 > $build/reports/place_tns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $build/reports/place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.rpt
report_design_area > $build/reports/place_area.rpt

# The ten worst setup paths with their depth, and how much of each is cell and how much wire delay. A
# scan flop's SI shares the net of its D, so each endpoint flop is listed once.
set ranked {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
  lappend ranked [list [get_property $path slack] $path]
}
set summary [open $build/reports/place_top_paths.rpt w]
puts $summary [format "%8s %6s %8s %8s  %s" slack levels cell wire "startpoint -> endpoint"]
set listed {}
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry slack path
  set endpoint [get_full_name [get_property $path endpoint]]
  set flop [expr {[string first / $endpoint] > 0 ? [file dirname $endpoint] : $endpoint}]
  if {$flop in $listed || [llength $listed] == 10} {
    continue
  }
  lappend listed $flop
  set start [get_full_name [get_property $path startpoint]]
  set levels 0
  set cell 0.0
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    if {$previous ne ""} {
      lassign $previous previous_name previous_arrival
      if {[string first / $name] > 0 && [file dirname $name] eq [file dirname $previous_name]} {
        set cell [expr {$cell + $arrival - $previous_arrival}]
        incr levels
      } else {
        set wire [expr {$wire + $arrival - $previous_arrival}]
      }
    }
    set previous [list $name $arrival]
  }
  # a register's clock-to-output arc is no logic level
  if {[string first / $start] > 0} {
    incr levels -1
  }
  puts $summary [format "%8.1f %6d %8.1f %8.1f  %s -> %s" $slack $levels $cell $wire $start $endpoint]
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
