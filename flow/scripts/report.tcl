source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
file mkdir $build/reports
set prefix $build/reports/${stage}_${mode}_$corner

# One corner a session, as sign-off judges, with the routed parasitics where the stage has them. The
# parasitics come before the constraints, as in sign-off, because the port budgets count from the register
# whose clock arrival lies nearest the mean when the constraints are read. A placement estimate needs the
# clocks, so the constraints are read again after it.
load_design $::env(FLOW_DB) $corner
set_wire_models
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  read_mode_constraints $mode
} else {
  read_mode_constraints $mode
  estimate_parasitics -placement
  read_mode_constraints $mode
}

# slack
set summary [open $prefix.txt w]
foreach {side word} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  puts $summary [format "%s %s %s worst %.1f ps total %.1f ps failing %d" $stage $corner $word $worst $total $violators]
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_$word.rpt
}
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > ${prefix}_setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > ${prefix}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > ${prefix}_electrical.rpt

# cells by threshold flavour
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts $summary [format "%s %s cells %d slvt %d (%.1f%%)" $stage $corner $cells $slvt [expr {100.0 * $slvt / $cells}]]
close $summary

if {$mode eq "func"} {
  write_clock_arrivals ${prefix}_clocks.json $corner
}
