source flow/settings.tcl
source flow/scripts/backend.tcl
set base $::env(ECO_BASE)
set build $::env(ECO_FLOW)
set mode $::env(ECO_MODE)
set plan_file $::env(ECO_PLAN)
set prefix $::env(ECO_PREFIX)
file mkdir $build/reports

# The base is read and never written: every output goes to the ECO's own folder.
read_db $base/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# start cells: place, orientation, status and master
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# fillers
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco patch: $fillers fillers removed"

# nets without wires in the base
set unwired_base [dict create]
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    dict set unwired_base [$net getName] 1
  }
}

# The global router follows the edits from here on, so that it routes exactly the nets whose pins change.
if {$mode eq "patch"} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  global_route -start_incremental
}

# Every connection made or broken is recorded by net, so that exactly those nets lose their wires.
set touched [dict create]
proc attach {iterm net} {
  global touched
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
proc detach {iterm} {
  global touched
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco patch: no instance $name in the base"
  }
  return $inst
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# An input port's loads sit behind its port buffer and any hold buffers, so new loads join the net after them.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "eco patch: no net on port $name"
  }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    set inst [$load getInst]
    if {![$load isInputSignal] || ![is_buffer $inst]} {
      break
    }
    set next [[$inst findITerm Y] getNet]
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  return $net
}

# plan
set handle [open $plan_file]
set plan [split [string trim [read $handle]] \n]
close $handle

set new_nets [dict create]
set new_cells {}
set tie_nets [dict create]
proc resolve {reference} {
  global new_nets tie_nets prefix
  set block [ord::get_db_block]
  lassign [split $reference :] kind name
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      return [dict get $new_nets $name]
    }
    tie {
      return [dict get $tie_nets $name]
    }
    port {
      return [port_net $name]
    }
    pin {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "eco patch: no pin $name"
      }
      if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}_leaf_[llength [dict keys $new_nets]]]
        dict set new_nets [$net getName] $net
        attach $iterm $net
      }
      return [$iterm getNet]
    }
  }
  error "eco patch: unknown reference $reference"
}

# nets and cells of the new cones
foreach line $plan {
  if {[lindex $line 0] eq "net"} {
    set name [lindex $line 1]
    if {[$block findNet $name] ne "NULL"} {
      error "eco patch: net $name exists in the base"
    }
    dict set new_nets $name [odb::dbNet_create $block $name]
  }
}
foreach line $plan {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line kind name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "eco patch: cannot create $name ($master_name)"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach {pin reference} $pins {
    if {[string match tie:* $reference]} {
      if {![dict exists $tie_nets [string range $reference 4 end]]} {
        set net [odb::dbNet_create $block ${name}_net]
        dict set tie_nets [string range $reference 4 end] $net
        dict set new_nets [$net getName] $net
      }
    }
  }
  foreach {pin reference} $pins {
    attach [$inst findITerm $pin] [resolve $reference]
  }
}

# changed registers: D leaves its old cone for the new one
set old_nets {}
foreach line $plan {
  if {[lindex $line 0] ne "reconnect"} {
    continue
  }
  lassign $line kind name pin reference
  set inst [find_inst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco patch: changed register $name is [[$inst getMaster] getName], not a scan flop"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
  }
  attach $iterm [resolve $reference]
}

# scan chains of the base, from the plan
set chains {}
set excluded {}
foreach line $plan {
  if {[lindex $line 0] eq "chain"} {
    lappend chains [lrange $line 1 3]
  } elseif {[lindex $line 0] eq "excluded"} {
    set excluded [lrange $line 1 end]
  }
}
if {[llength $chains] == 0} {
  error "eco patch: the plan holds no scan chains"
}
proc chain_of {name} {
  global chains
  foreach chain $chains {
    if {[lsearch -exact [lindex $chain 2] $name] >= 0} {
      return $chain
    }
  }
  return ""
}

# The net that drives a scan input, traced back through buffers, must start at the previous flop's QN.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# removed registers leave their chain, whose next flop takes their scan input
foreach line $plan {
  if {[lindex $line 0] ne "remove"} {
    continue
  }
  set name [lindex $line 1]
  set inst [find_inst $name]
  set chain [chain_of $name]
  if {$chain eq ""} {
    error "eco patch: removed register $name is in no chain"
  }
  lassign $chain index domain names
  set position [lsearch -exact $names $name]
  set scan_input [[$inst findITerm SI] getNet]
  if {$position < [llength $names] - 1} {
    attach [[find_inst [lindex $names [expr {$position + 1}]]] findITerm SI] $scan_input
  } else {
    error "eco patch: removed register $name ends chain $index, which the patch does not handle"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend old_nets [$iterm getNet]
      detach $iterm
    }
  }
  odb::dbInst_destroy $inst
  set chains [lmap chain $chains {
    if {[lindex $chain 0] == $index} {
      lreplace $chain 2 2 [lreplace $names $position $position]
    } else {
      set chain
    }
  }]
}

# new registers as scan flops, as scan_swap.tcl swaps them: SDFH of the same drive and flavour, QN kept
set new_flops {}
foreach line $plan {
  if {[lindex $line 0] ne "flop"} {
    continue
  }
  lassign $line kind name master_name data output peers
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    error "eco patch: new register $name is $master_name, which has no scan twin"
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_${flavour}]
  set inst [odb::dbInst_create $block $twin $name]
  lappend new_cells $inst
  attach [$inst findITerm D] [resolve $data]
  if {$output eq ""} {
    set net [odb::dbNet_create $block ${prefix}_scan_[llength $new_flops]]
    dict set new_nets [$net getName] $net
  } else {
    set net [resolve $output]
  }
  attach [$inst findITerm QN] $net
  lappend new_flops [list $inst $peers]
}

# dead logic
# A cell whose outputs drive nothing is removed, back from the old D nets, and so is a net left with no pin.
set removed {}
set pending [lmap net $old_nets {$net getName}]
while {[llength $pending]} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [is_clock_gate $inst] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]
        || ![dict exists $start [$inst getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
        detach $iterm
      }
    }
    detach $driver
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    lappend pending {*}$inputs
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set removed [lsort $removed]

# new cells at the centre of the pins they connect to: the drivers of their inputs and the loads of their
# outputs, relaxed a few times since new cells pull on each other
proc iterm_point {iterm placed} {
  set inst [$iterm getInst]
  if {[dict exists $placed $inst]} {
    return [dict get $placed $inst]
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

set placed [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {SI SE CLK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [driver_iterm $net]
        if {$driver ne "NULL"} {
          lappend points [iterm_point $driver $placed]
        } else {
          foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        }
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && [$load getInst] ne $inst} {
            lappend points [iterm_point $load $placed]
          }
        }
      }
    }
    set points [lsearch -all -inline -not -exact $points ""]
    if {[llength $points]} {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
      dict set placed $inst [list $x $y]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "eco patch: [$inst getName] connects to no placed pin"
  }
  lassign [dict get $placed $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Clock: a new flop hangs on the nearest leaf net of its clock that already clocks flops of its own region,
# so that it sees their insertion delay.
set chain_limit 400
foreach entry $new_flops {
  lassign $entry inst peers
  set name [$inst getName]
  set region [region_of $name]
  set best ""
  set best_distance 0
  foreach peer $peers {
    if {[region_of $peer] ne $region} {
      continue
    }
    set clock [[find_inst $peer] findITerm CLK]
    set net [$clock getNet]
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set leaf_distance [distance [$driver getInst] $inst]
    if {$best eq "" || $leaf_distance < $best_distance} {
      set best $net
      set best_distance $leaf_distance
    }
  }
  if {$best eq ""} {
    error "eco patch: no clock leaf in region $region for $name"
  }
  attach [$inst findITerm CLK] $best
  puts [format "eco patch: %s clocked from %s (leaf driver %.1f um away)" $name [$best getName] [microns $best_distance]]

  # Scan: the new flop goes ahead of the flop of its clock's chains whose detour is least. A synchronizer's
  # first stage keeps its second stage next to it.
  set domains {}
  foreach peer $peers {
    set chain [chain_of $peer]
    if {$chain ne ""} {
      dict set domains [lindex $chain 1] 1
    }
  }
  if {[dict size $domains] != 1} {
    error "eco patch: the clock peers of $name are in chains of [dict size $domains] domains"
  }
  set domain [lindex [dict keys $domains] 0]
  set best ""
  foreach chain $chains {
    lassign $chain index chain_domain names
    if {$chain_domain ne $domain || [llength $names] >= $chain_limit} {
      continue
    }
    for {set position 1} {$position < [llength $names]} {incr position} {
      set before [lindex $names [expr {$position - 1}]]
      if {[string match *first_stage* $before]} {
        continue
      }
      set previous [find_inst $before]
      set next [find_inst [lindex $names $position]]
      set detour [expr {[distance $previous $inst] + [distance $inst $next] - [distance $previous $next]}]
      if {$best eq "" || $detour < [lindex $best 0]} {
        set best [list $detour $index $position]
      }
    }
  }
  if {$best eq ""} {
    error "eco patch: no chain of $domain has room for $name"
  }
  lassign $best detour index position
  set chain_position [lsearch -exact -index 0 $chains $index]
  lassign [lindex $chains $chain_position] index domain names
  set previous [find_inst [lindex $names [expr {$position - 1}]]]
  set next [find_inst [lindex $names $position]]
  set source [scan_source [$next findITerm SI]]
  if {$source eq "NULL" || [$source getInst] ne $previous} {
    error "eco patch: chain $index is not continuous ahead of [$next getName]"
  }
  attach [$inst findITerm SI] [[$next findITerm SI] getNet]
  attach [$inst findITerm SE] [[$next findITerm SE] getNet]
  attach [$next findITerm SI] [[$inst findITerm QN] getNet]
  lset chains $chain_position 2 [linsert $names $position $name]
  puts [format "eco patch: %s stitched into chain %d between %s and %s (detour %.1f um)" $name $index \
    [$previous getName] [$next getName] [microns $detour]]
}

# figures
set nets_rerouted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend nets_rerouted $name
  }
}
set cells_added [llength $new_cells]
set cells_removed [llength $removed]
set figures [format "\"cells_added\": %d,\n \"cells_removed\": %d,\n \"nets_added\": %d,\n \"nets_rerouted\": %d,\n \"fillers_removed\": %d" \
  $cells_added $cells_removed [dict size $new_nets] [llength $nets_rerouted] $fillers]
puts "eco patch: cells_added $cells_added, cells_removed $cells_removed, nets_rerouted [llength $nets_rerouted]"

proc write_list {file items} {
  set handle [open $file w]
  foreach item $items {
    puts $handle $item
  }
  close $handle
}

if {$mode eq "estimate"} {
  set handle [open $build/reports/eco_estimate_database.json w]
  puts $handle "\{\n $figures\n\}"
  close $handle
  write_list $build/reports/eco_estimate_nets.txt $nets_rerouted
  write_list $build/reports/eco_estimate_removed.txt $removed
  exit
}

# Only new cells move in legalization: every start cell is locked, and gets its own status back after.
set statuses {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# Changed nets lose their wires, and get new global routes while the start cells are still locked, since
# the router may legalize again where it meets congestion.
foreach name $nets_rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
tee -variable global_log [list global_route -end_incremental -verbose -congestion_report_file $build/reports/eco_patch_congestion.rpt]
foreach entry $statuses {
  lassign $entry inst status
  $inst setPlacementStatus $status
}
global_connect
regexp {rerouting (\d+) nets} $global_log -> global_count
if {![info exists global_count] || $global_count < [llength $nets_rerouted]} {
  error "eco patch: the global router took [expr {[info exists global_count] ? $global_count : 0}] nets, the patch changed [llength $nets_rerouted]"
}
# Where it meets congestion the global router also takes wires off other nets, which then need detailed
# routing as well.
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && ![dict exists $unwired_base [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unwired [$net getName]
  }
}
set unwired [lsort $unwired]
puts "eco patch: [llength $unwired] nets without wires for detailed routing"
set unguided {}
foreach name $nets_rerouted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  error "eco patch: [llength $unguided] changed nets have no global route, first [lindex $unguided 0]"
}
check_placement -verbose -report_file_name $build/reports/eco_patch_placement.json

# no start cell may move, change or lose its status
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] location orient status master
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient] || $status ne [$inst getPlacementStatus]} {
    lappend moved $name
  }
}
set figures "$figures,\n \"cells_moved\": [llength $moved],\n \"nets_global_routed\": $global_count,\n \"nets_unwired\": [llength $unwired]"
if {[llength $moved]} {
  error "eco patch: [llength $moved] start cells moved, first [lindex $moved 0]"
}

# updated chain definition for the shift simulation
set handle [open $build/scan_chains.json w]
set excluded_names [join [lmap name $excluded {format {"%s"} [string map {\\ \\\\} $name]}] {, }]
puts $handle "\{\n  \"chain_limit\": $chain_limit,\n  \"excluded\": \[$excluded_names\],\n  \"chains\": \["
set chain_count [llength $chains]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index domain names
  set quoted [join [lmap name $names {format {"%s"} [string map {\\ \\\\} $name]}] {, }]
  set separator [expr {$index < $chain_count - 1 ? "," : ""}]
  set length [llength $names]
  puts $handle "    \{\"index\": $index, \"domain\": \"$domain\", \"length\": $length, \"inversions\": $length,\
    \"scan_in\": \"scan_in\[$index\]\", \"scan_out\": \"scan_out\[$index\]\",\n     \"flops\": \[$quoted\]\}$separator"
}
puts $handle "  \]\n\}"
close $handle

set handle [open $build/reports/eco_patch.json w]
puts $handle "\{\n $figures\n\}"
close $handle
write_list $build/reports/eco_patch_nets.txt $nets_rerouted
write_list $build/reports/eco_patch_removed.txt $removed
write_list $build/reports/eco_patch_added.txt [lmap inst $new_cells {$inst getName}]
write_list $build/reports/eco_patch_unwired.txt $unwired

# the database last, so that an interrupted run leaves none
write_def $build/eco_1_patch.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/eco_1_patch.v
write_db $build/eco_1_patch.odb
