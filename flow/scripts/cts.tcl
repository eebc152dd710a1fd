source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
file mkdir $build/reports

load_design $build/4_place.odb SS
set block [ord::get_db_block]
read_sdc $sdc_func
set_dont_touch $cfg_clock_buffer
set_wire_models
set_dont_use $dont_use

# port buffers
# Every port that switches gets a buffer of its own, and the hold buffers that inputs with no external
# minimum delay need then sit behind it, one for all its loads. Test mode and scan enable are freed for
# this, since buffer_ports skips inputs under case analysis.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc new_buffer {name master x y input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $inst
}

# A net never takes the name of a cell, which SPEF would confuse, so nets and cells are named apart.
proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# region gates
set gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
if {[llength $gates] != 10} {
  error "expected ten region gates, found [llength $gates]"
}

# Each gate stands at the centre of the sinks below it, and its enable register beside it.
foreach gate $gates {
  set region [regsub {\.u_gate$} [$gate getName] {}]
  set xs {}
  set ys {}
  foreach iterm [tree_sinks [output_net $gate]] {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  place_at $gate $x $y
  set enable [$block findInst $region.enable_reg]
  place_at $enable [expr {$x + [[$gate getMaster] getWidth]}] $y
  dict set gate_nets $region [[output_net $gate] getName]
  puts [format "gate %s at %.2f %.2f, %d sinks" $region [microns $x] [microns $y] [llength $xs]]
}

# The macros' clock pins are left off the tree, which would otherwise build them a tree of their own,
# and are joined to their register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# clk_core trunk
# The root buffer stands at the pin. Its net feeds the divider tap and the foot of the trunk, whose
# branches serve the bus, control and the two transmit regions, and the trunk runs up the spine to the
# centre, whose branches serve the receive, splice and loopback regions.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set pin_x [expr {([[$clock_pin getBBox] xMin] + [[$clock_pin getBBox] xMax]) / 2}]
set core [$block getCoreArea]
set foot_y [expr {[$core yMin] + [to_dbu 1.0]}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set port_net [$block findNet clk_core]
set loads [$port_net getITerms]
foreach iterm $loads {
  $iterm disconnect
}
set foot [new_net clock_core_foot]
new_buffer clock_core_root $trunk_buffer $pin_x $foot_y $port_net $foot
set centre [new_net clock_core_centre]
new_buffer clock_core_spine $trunk_buffer $pin_x $centre_y $foot $centre

set branches {}
foreach region {bus control transmit_e transmit_w} {
  set net [new_net clock_core_$region]
  dict set branches $region [new_buffer clock_core_${region}_branch $clock_buffer $pin_x $foot_y $foot $net]
}
foreach region {receive_e splice_e loopback_e receive_w splice_w loopback_w} {
  set net [new_net clock_core_$region]
  dict set branches $region [new_buffer clock_core_${region}_branch $clock_buffer $pin_x $centre_y $centre $net]
}

set divider_tap [$block findInst u_control_divider.divided_reg]
foreach iterm $loads {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {$inst eq $divider_tap} {
    $iterm connect $foot
    continue
  }
  set region [region_of $name]
  if {$region ni [dict keys $branches]} {
    error "clk_core sink $name belongs to no branch"
  }
  $iterm connect [output_net [dict get $branches $region]]
}

# receive clock trunks, from the pin to the gate of the receive write side
foreach port {e w} {
  set port_net [$block findNet clk_rx_$port]
  set pin [lindex [[$block findBTerm clk_rx_$port] getBPins] 0]
  lassign [list [[$pin getBBox] xMin] [[$pin getBBox] yMin]] x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [to_dbu 1.0]))}]
  set loads [$port_net getITerms]
  set net [new_net clock_rx_${port}_trunk]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  dict set branches receive_${port}_rx [new_buffer clock_rx_${port}_root $clock_buffer $x $y $port_net $net]
}

# The gates, their enable registers and the trunk buffers are legalized before the trees are built from
# them: a gate set at the centre of its sinks may stand on a macro, and run 12's final legalization moved
# the splice gates 26 and 36 um and the bus branch 68 um from where the trees and the balance took them.
set before {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] || [string match clock_* [$inst getName]]} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
detailed_placement
dict for {name location} $before {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set move [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$move > 2.0} {
    puts [format "legalized %s by %.1f um" $name $move]
  }
}
global_connect

# register trees below the branches, the gates and the divider
set cfg_net [output_net [$block findInst u_control_divider.u_clock_buffer.u_buffer]]
set tree_nets [list clock_core_bus clock_core_control [$cfg_net getName] {*}[dict values $gate_nets]]
# The tree and its dummy loads are LVT.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use $dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock pins on the tree
# Each macro clock pin gets a buffer of its own, fed from the latest tree net that leaves it early in its
# region's window and delayed from there, because the macros' inputs need about 50 ps of hold and their
# read data starts long paths.
set macro_lead 15.0
set hung {}
foreach entry $macro_pins {
  lassign $entry iterm net_name
  set index [llength $hung]
  set root [$block findNet $net_name]
  set target [expr {[mean_arrival [register_pins [tree_sinks $root]]] - $macro_lead}]
  set feeds [list [list $root 0.0]]
  # Another macro's pin net is no feed: its balance delays it later, and every macro behind it (run 14
  # hung three west macros behind a fourth, whose chain then clocked them at 370 to 382 ps).
  foreach buffer [tree_buffers $root] {
    if {![string match clock_macro_* [$buffer getName]] && [llength [tree_sinks [output_net $buffer]]]} {
      lappend feeds [list [output_net $buffer] [late_arrival "[$buffer getName]/Y"]]
    }
  }
  set feeds [lsort -real -index 1 $feeds]
  set pin_box [$iterm getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set wire [new_net clock_macro_wire_$index]
  set buffer [new_buffer clock_macro_$index $clock_buffer $x $y $root $wire]

  # An end buffer beside the pin, outside the halo, drives the last microns to it. Run 21's macro pins
  # were driven over 30 to 60 um of wire from the tree and took 55 to 89 ps of slew at TT.
  set macro_box [[$iterm getInst] getBBox]
  set end_master [[ord::get_db] findMaster $clock_buffer]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set end_x [expr {[$macro_box xMin] - [to_dbu $macro_halo] - [$end_master getWidth] - [to_dbu 0.2]}]
  } else {
    set end_x [expr {[$macro_box xMax] + [to_dbu $macro_halo] + [to_dbu 0.2]}]
  }
  set net [new_net clock_macro_pin_$index]
  new_buffer clock_macro_${index}_end $clock_buffer $end_x $y $wire $net
  $iterm connect $net
  set stage 45.0
  for {set try 0} {$try < 3} {incr try} {
    lassign [lindex $feeds 0] feed feed_arrival
    foreach candidate $feeds {
      if {[lindex $candidate 1] + $stage < $target} {
        lassign $candidate feed feed_arrival
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    # The buffer stands by the feed's driver and carries the wire to the pin itself: at the pin, the wire
    # loaded the tree (trial on run 14's placement: a west gate drove 13.6 fF to the macros, at 88 ps slew).
    foreach other [$feed getITerms] {
      if {[$other isOutputSignal]} {
        place_at $buffer {*}[centre [$other getInst]]
      }
    }
    estimate_parasitics -placement
    set arrival [late_arrival [iterm_name $iterm]]
    set stage [expr {$arrival - $feed_arrival}]
    if {$arrival < $target + 8.0} {
      break
    }
  }
  lappend hung [list $buffer $iterm $root]
}
global_connect
estimate_parasitics -placement

# branch balance
# Each branch is delayed at its root, by a chain of buffers, until its mean arrival reaches the latest
# branch of its clock. The enable registers and the receive domains' own flops beside their gates are
# brought to their region's leaves the same way. A buffer is kept only if it brings the mean nearer the
# target (run 12 kept buffers that overshot by 12 ps, and its receive_w and loopback_w leaves set the
# latest arrival, 351.7 ps against 350), and a chain whose mean lies above the target after legalization
# gives back its last buffers while that brings it nearer.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Take a delay buffer out: its loads go back to its input net.
proc remove_delay {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

proc delay_until {name load_pins sinks target} {
  global delay_buffer delay_sizes
  set added 0
  set removed 0
  set first [lindex $load_pins 0]
  lassign [centre [$first getInst]] x y
  set pins [get_pins [lmap iterm $load_pins {iterm_name $iterm}]]
  set mean [mean_arrival $sinks]
  while {$target - $mean > 1.0 && $added < 40} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $pins \
      -location [list [microns $x] [microns $y]] -buffer_name ${name}_delay -net_name ${name}_delayed
    set next [mean_arrival $sinks]
    if {$next - $target > $target - $mean} {
      remove_delay [driver_of $first]
      break
    }
    set mean $next
    incr added
  }
  while {$mean - $target > 1.0} {
    set buffer [driver_of $first]
    if {$buffer eq "NULL" || ![string match ${name}_delay* [$buffer getName]]} {
      break
    }
    set step [expr {[late_arrival "[$buffer getName]/Y"] - [late_arrival "[$buffer getName]/A"]}]
    if {$mean - $target <= $step / 2} {
      break
    }
    remove_delay $buffer
    set mean [mean_arrival $sinks]
    incr removed
  }
  # A stage is 20 to 25 ps, so the chain's last buffer then takes the size that brings the mean nearest
  # the target.
  set buffer [driver_of $first]
  set size ""
  if {$buffer ne "NULL" && [string match ${name}_delay* [$buffer getName]] && abs($mean - $target) > 2.0} {
    set best [$buffer getMaster]
    set best_error [expr {abs($mean - $target)}]
    foreach size $delay_sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set error [expr {abs([mean_arrival $sinks] - $target)}]
      if {$error < $best_error} {
        set best [$buffer getMaster]
        set best_error $error
      }
    }
    $buffer swapMaster $best
    estimate_parasitics -placement
    set mean [mean_arrival $sinks]
    set size [$best getName]
  }
  puts [format "balance %-28s %2d buffers added, %d removed, last %s, mean %.1f ps, target %.1f ps" \
    $name $added $removed $size $mean $target]
}

proc branch_sinks {region} {
  global gate_nets
  set block [ord::get_db_block]
  if {[dict exists $gate_nets $region]} {
    return [register_pins [tree_sinks [$block findNet [dict get $gate_nets $region]]]]
  }
  return [tree_sinks [$block findNet clock_core_$region] 1]
}

proc region_gate {region} {
  if {$region in {bus control}} {
    return $region
  }
  if {[string match receive_* $region]} {
    return u_gate_${region}_core
  }
  return u_gate_$region
}

proc core_branch_means {} {
  set means {}
  foreach region {bus control transmit_e transmit_w receive_e splice_e loopback_e receive_w splice_w loopback_w} {
    dict set means $region [mean_arrival [branch_sinks [region_gate $region]]]
  }
  return $means
}

# The target is the latest branch that has no delay buffer; a first pass, legalization, and a second pass
# from the legal places, since the buffers that join the trunk nets change the load that the others see.
proc undelayed_target {} {
  global branches
  set latest 0.0
  dict for {region mean} [core_branch_means] {
    set driver [driver_of [[dict get $branches $region] findITerm A]]
    if {$driver eq "NULL" || ![string match ${region}_delay* [$driver getName]]} {
      set latest [expr {max($latest, $mean)}]
    }
  }
  return $latest
}

# A branch whose latest pin would pass late_cap at the common mean is delayed less: the control tree spreads
# over the die's south half and its latest pin stands 20 ps after its mean (trial on run 12's placement),
# and routing and repair added 4 ps to the latest pin in run 12. The target for insertion is 350 ps.
proc latest_arrival {iterms} {
  set latest 0.0
  foreach iterm $iterms {
    set latest [expr {max($latest, [late_arrival [iterm_name $iterm]])}]
  }
  return $latest
}
set late_cap 335.0

foreach pass {1 2} {
  set core_target [undelayed_target]
  foreach region [dict keys [core_branch_means]] {
    set branch [dict get $branches $region]
    set sinks [branch_sinks [region_gate $region]]
    set target [expr {min($core_target, [mean_arrival $sinks] + $late_cap - [latest_arrival $sinks])}]
    delay_until $region [list [$branch findITerm A]] $sinks $target
  }
  detailed_placement
  estimate_parasitics -placement
}

# enable registers at their region's leaves
foreach region [dict keys $gate_nets] {
  set enable [$block findInst $region.enable_reg]
  set leaves [register_pins [tree_sinks [$block findNet [dict get $gate_nets $region]]]]
  delay_until ${region}_enable [list [$enable findITerm CLK]] [list [$enable findITerm CLK]] [mean_arrival $leaves]
}

# Leaves that the tree builder left early: a leaf buffer near its tree's root with few loads clocks them
# well before the rest of its region (run 12: u_receive_w_read.u_los_sync's first stage 65 ps before its
# region's mean and 78 ps before the latest clk_core pin, against 80 ps of skew allowed). Each leaf whose
# mean lies more than leaf_window before its tree's is brought to the tree's mean.
set leaf_window 30.0
set early 0
foreach root [list clock_core_bus clock_core_control [$cfg_net getName] {*}[dict values $gate_nets]] {
  set root_net [$block findNet $root]
  set tree_mean [mean_arrival [register_pins [tree_sinks $root_net]]]
  foreach buffer [tree_buffers $root_net] {
    set leaf {}
    foreach iterm [[output_net $buffer] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![is_repeater $inst] && ![is_clock_gate $inst] && ![[$inst getMaster] isBlock]} {
        lappend leaf $iterm
      }
    }
    if {[llength $leaf] && [mean_arrival $leaf] < $tree_mean - $leaf_window} {
      delay_until early_leaf_$early $leaf $leaf $tree_mean
      incr early
    }
  }
}

# Leaves whose latest pin passes late_cap: the leaf buffer takes the size that clocks its loads earliest.
set late 0
foreach root [list clock_core_bus clock_core_control [$cfg_net getName] {*}[dict values $gate_nets]] {
  foreach buffer [tree_buffers [$block findNet $root]] {
    set leaf [register_pins [tree_sinks [output_net $buffer] 1]]
    if {![llength $leaf] || [latest_arrival $leaf] <= $late_cap} {
      continue
    }
    set best [$buffer getMaster]
    set best_latest [latest_arrival $leaf]
    set before $best_latest
    foreach size {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set latest [latest_arrival $leaf]
      if {$latest < $best_latest} {
        set best [$buffer getMaster]
        set best_latest $latest
      }
    }
    $buffer swapMaster $best
    estimate_parasitics -placement
    incr late
    puts [format "late leaf %s: %s, latest %.1f ps from %.1f ps" [$buffer getName] [$best getName] $best_latest $before]
  }
}
estimate_parasitics -placement

# the receive domains' synchronizers beside their gates
foreach port {e w} {
  set leaves [register_pins [tree_sinks [$block findNet [dict get $gate_nets u_gate_receive_${port}_rx]]]]
  set local {}
  foreach iterm [[$block findNet clock_rx_${port}_trunk] getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_gate [$iterm getInst]] && ![is_repeater [$iterm getInst]]} {
      lappend local $iterm
    }
  }
  delay_until receive_${port}_rx_local $local $local [mean_arrival $leaves]
}

# clk_cfg, from the divider tap, balanced to the clk_core leaves
set cfg_loads {}
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend cfg_loads $iterm
  }
}
delay_until clk_cfg $cfg_loads [register_pins [tree_sinks $cfg_net]] $core_target

# macro clock pins, early in their region's window
foreach entry $hung {
  lassign $entry buffer iterm root
  set target [expr {[mean_arrival [register_pins [tree_sinks $root]]] - $macro_lead}]
  delay_until [$buffer getName] [list [$buffer findITerm A]] [list $iterm] $target
}

global_connect
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# tree as built, before repair
report_cts -out_file $build/reports/cts_tree.rpt
set summary [open $build/reports/cts_branches.rpt w]
dict for {region mean} [core_branch_means] {
  puts $summary [format "clk_core %-12s %6.1f ps" $region $mean]
}
puts $summary [format "clk_cfg  %-12s %6.1f ps" leaves [mean_arrival [register_pins [tree_sinks $cfg_net]]]]
foreach port {e w} {
  set leaves [register_pins [tree_sinks [$block findNet [dict get $gate_nets u_gate_receive_${port}_rx]]]]
  puts $summary [format "clk_rx_%s %-12s %6.1f ps" $port leaves [mean_arrival $leaves]]
}
close $summary

write_db $build/5_1_tree.odb
