source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(ECO_FLOW)

load_design $build/eco_1_patch.odb SS
set block [ord::get_db_block]

# The patch left the nets whose pins it changed without wires and with new global routes.
set handle [open $build/reports/eco_patch_unwired.txt]
set names [split [string trim [read $handle]] \n]
close $handle
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL" || [llength [$net getGuides]] == 0} {
    error "eco route: net $name is not ready for detailed routing"
  }
}

# The router can stop on a pin of an untouched cell that new neighbours left without an access point
# (DRT-1231). That pin's net loses its wires as well, and the route starts again.
set extra {}
for {set attempt 0} {$attempt < 6} {incr attempt} {
  set failed [catch {tee -variable route_log [list detailed_route -output_drc $build/reports/eco_route_drc.rpt \
    -drc_report_iter_step 10 -verbose 1]} message]
  set stuck [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {!$failed || ![llength $stuck]} {
    break
  }
  foreach {line pin} $stuck {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend extra [$net getName]
    puts "eco route: [$net getName] routed again for $pin"
  }
}
if {$failed} {
  error $message
}
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
set violations [lindex $counts end]
if {$violations eq "" || $violations > 0} {
  error "eco route: detailed routing ended with [expr {$violations eq {} ? {no count of} : $violations}] violations"
}
check_antennas -report_file $build/reports/eco_route_antennas.rpt
if {![design_is_routed -verbose]} {
  error "eco route: nets are left unrouted"
}

set extra [lsort -unique $extra]
set rerouted [lsort -unique [concat $names $extra]]
set handle [open $build/reports/eco_route.json w]
puts $handle [format "\{\n \"nets_rerouted\": %d,\n \"nets_unwired\": %d,\n \"nets_without_access\": %d,\n \"violations\": %d\n\}" \
  [llength $rerouted] [llength $names] [llength $extra] $violations]
close $handle
set handle [open $build/reports/eco_route_nets.txt w]
puts $handle [join $rerouted \n]
close $handle
puts "eco route: nets_rerouted [llength $rerouted] ([llength $extra] for pin access), $violations violations"

# The router's patches are lost once parasitics are extracted, so the database is written first, under a
# name of its own until the parasitics are written too.
write_def $build/eco_2_route.def
write_db $build/eco_2_route.partial.odb
extract_routed $build/eco_2_route.spef
file rename -force $build/eco_2_route.partial.odb $build/eco_2_route.odb
