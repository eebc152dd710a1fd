source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
set round $::env(FLOW_ECO)
set corner $::env(FLOW_CORNER)
set input $build/$::env(FLOW_IN)
set output $build/$::env(FLOW_OUT)
set stem [file tail $output]

# One corner a session, as sign-off times: with SS and FF loaded together the divided clk_cfg takes a
# latency mixed from both, and a round then chases or prints clk_cfg paths that sign-off does not see.
load_design $input.odb $corner
set_wire_models

# The parasitics come before the constraints, as in sign-off: the port budgets count from the register
# whose clock arrival lies nearest the mean, which the constraints pick when they are read. Read ahead of
# the parasitics, they picked a pin 11.5 ps later at FF than sign-off did.
read_spef $input.spef
read_mode_constraints func
set_dont_touch $cfg_clock_buffer
hold_divider_path
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Clock pins of registers, clock gates and macros over a slew, with their nets. Sign-off limits the
# registers' pins to 60 ps at TT on its own extraction, and the target keeps a tenth of that for the
# difference from the flow's. Only register leaves are mended here: the gates hang on the trunk, and the
# macros' pins have end buffers of their own from the tree. Those over the target are listed.
set clock_slew_target 54.0
proc clock_slews {target} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach entry [clock_pins $inst] {
      lassign $entry kind iterm
      if {$kind in {enable divider}} {
        set kind register
      }
      set slew [sta::pin_property [sta::find_pin [iterm_name $iterm]] slew_max]
      if {$slew > $target} {
        lappend found [list [[$iterm getNet] getName] $iterm $slew $kind]
      }
    }
  }
  return $found
}

proc register_slews {target} {
  return [lsearch -all -inline -index 3 [clock_slews $target] register]
}

proc electrical_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc failing_count {round} {
  global clock_slew_target
  switch $round {
    clock {return [llength [register_slews $clock_slew_target]]}
    hold {return [sta::endpoint_violation_count min]}
    slew {return [electrical_count]}
    setup {return [expr {[sta::endpoint_violation_count max] + [electrical_count]}]}
  }
}

proc worst_slacks {} {
  return [format "setup worst %.1f ps (%d failing), hold worst %.1f ps (%d failing)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
}

# The slew round judges every net, whichever mode holds it constant.
set slacks [worst_slacks]
if {$round eq "slew"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
}
set failing [failing_count $round]
puts "eco $round: $failing failing endpoints and pins at entry; $slacks"
if {$round eq "clock"} {
  foreach entry [lsearch -all -inline -not -index 3 [clock_slews $clock_slew_target] register] {
    puts [format "eco clock: %s pin %s at %.1f ps is left as it is" [lindex $entry 3] [iterm_name [lindex $entry 1]] [lindex $entry 2]]
  }
}

# A round with nothing to mend passes its database on. The database comes last, so that a round cut off
# leaves no database for make to take as done.
# The copies are dated now, because file copy keeps the source's time to the second only, which make
# then reads as older than the round's input.
proc write_last {odb spef} {
  global output
  file copy -force $spef $output.spef
  file mtime $output.spef [clock seconds]
  file copy -force $odb $output.odb.part
  file mtime $output.odb.part [clock seconds]
  file rename -force $output.odb.part $output.odb
}
if {$failing == 0} {
  write_last $input.odb $input.spef
  puts "eco $round: nothing to mend, database passed on"
  exit
}

# cells at the round's start, with their places, masters and pin counts
set block [ord::get_db_block]
set places {}
set masters {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# New cells and nets take the round's name and a number that the database does not hold.
set new_count 0
proc new_name {kind} {
  global new_count stem
  set block [ord::get_db_block]
  while 1 {
    incr new_count
    # the kind comes first, since write_verilog does not escape a name that starts with a digit
    set name ${kind}_${stem}_$new_count
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
      return $name
    }
  }
}

# A net's far loads go to a new buffer of the given master at their centre, fed from source.
proc split_far {net far source master} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name [new_name split]
  set buffer [odb::dbInst_create $block $master $name]
  set far_net [odb::dbNet_create $block ${name}_net]
  $far_net setSigType [$net getSigType]
  $buffer setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $buffer setPlacementStatus PLACED
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $far_net
    }
  }
  return $buffer
}

global_route -start_incremental
if {$round eq "clock"} {
  # A leaf whose far register pins are over the target gets a copy of its buffer on the same input, at
  # those pins' centre, so that they keep their stage count. A leaf driven by a clock gate or an inverter,
  # or with no other load, is reported.
  set misses {}
  foreach entry [register_slews $clock_slew_target] {
    dict lappend misses [lindex $entry 0] [lrange $entry 1 2]
  }
  dict for {name entries} $misses {
    set net [$block findNet $name]
    if {[$net getFirstOutput] eq "NULL"} {
      puts "eco clock: net $name, driven from a port, is left as it is"
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    set far [lmap entry $entries {lindex $entry 0}]
    set worst [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]
    if {![string match BUF* [$master getName]] || [llength $far] == [llength [$net getITerms]] - 1} {
      puts [format "eco clock: net %s (%s, %d pins over, worst %.1f ps) is left as it is" $name [$master getName] [llength $far] $worst]
      continue
    }
    set buffer [split_far $net $far [[$driver findITerm A] getNet] $master]
    puts [format "eco clock: net %s split, %d pins (worst %.1f ps) on %s (%s)" $name [llength $far] $worst [$buffer getName] [$master getName]]
  }
} elseif {$round eq "hold"} {
  # scan enable is left free, so that the chains get hold repair as well
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 4
  set_case_analysis 0 [get_ports scan_en]
} elseif {$round eq "slew"} {
  # The repair of the setup round judges slew on the global routes, which read lower than the extracted
  # wires, so a few nets stay just over the limit, at FF as much as at SS.
  set ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  set nets {}
  tee -variable checks -quiet {report_check_types -max_slew -max_capacitance -violators}
  foreach {line name} [regexp -all -inline -line {^([^-\s]\S*)\s.*\(VIOLATED\)$} $checks] {
    set slash [string last / $name]
    if {$slash < 0} {
      puts "eco slew: port $name is left as it is"
      continue
    }
    # the database keeps the escapes of bus-like instance names, which the timer drops
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      puts "eco slew: $name is left as it is"
      continue
    }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    dict set nets [$net getName] $net
  }

  # A net with many loads keeps its driver for its near half, and its far half gets a buffer of the
  # driver's size at that half's centre, because a larger driver no longer helps once the wire sets the
  # edge. Other nets have their driver raised.
  set split_loads 16
  foreach {name net} $nets {
    set driver ""
    set loads {}
    # loads on cells that must not be touched stay on the driver
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} {
      puts "eco slew: net $name is left as it is"
      continue
    }
    set inst [$driver getInst]
    if {[llength $loads] < $split_loads} {
      # The driver goes up four sizes. A driver outside the ladders, or marked do-not-touch, keeps its size:
      # the round that this replaces kept the previous net's size when the name did not parse, and raised
      # do-not-touch cells.
      set original [$inst getMaster]
      set raised ""
      if {![$inst isDoNotTouch] && [regexp {^([A-Z]+x[0-9]+f?)(_.*)$} [$original getName] -> size suffix]} {
        foreach ladder $ladders {
          set index [lsearch -exact $ladder $size]
          if {$index >= 0} {
            set raised [lindex $ladder [expr {min($index + 4, [llength $ladder] - 1)}]]
          }
        }
      }
      if {$raised eq "" || $raised eq $size || [[ord::get_db] findMaster $raised$suffix] eq "NULL"} {
        puts "eco slew: [$inst getName] ([$original getName]) is left as it is"
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $raised$suffix]
      puts "eco slew: [$inst getName] $size -> $raised"
      continue
    }

    lassign [$driver getAvgXY] found driver_x driver_y
    set ranked {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
    }
    set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    # A buffer's far half gets a copy of it on the same input, so that those loads see no extra stage;
    # a buffer behind the driver lost 14 ps of setup on the transmit outputs. Any other driver gets a
    # buffer behind it.
    set master [$inst getMaster]
    set source $net
    if {[string match BUF* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set source [$iterm getNet]
        }
      }
    } else {
      set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    }
    set buffer [split_far $net [lmap entry $far {lindex $entry 3}] $source $master]
    puts "eco slew: net $name split, [llength $far] of [llength $loads] loads on [$buffer getName] ([$master getName])"
  }
} else {
  repair_design -slew_margin 10 -cap_margin 10
  # Rebuffering builds each net's tree from its global route, and stops where that route reaches only
  # some of the pins (RSZ-0074); the round then sizes and swaps alone.
  if {[catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal} message]} {
    puts "eco $round: repair_timing stopped ($message), repaired again without buffering"
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
  }
}

# Only new and resized cells move in legalization, so that the wires of the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set rerouted [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    dict set rerouted $name 1
  }
}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco $round: [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/${stem}_congestion.rpt
global_connect

# The router can stop on a pin of an untouched cell that the new cells left without an access point
# (DRT-1231). That pin's net loses its wires as well, and the route starts again.
proc destroy_wires {name reason} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: $name routed again ($reason)"
    return 1
  }
  return 0
}
proc route_eco {report} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 6} {incr attempt} {
    set failed [catch {tee -variable route_log [list detailed_route -output_drc $report -verbose 1]} message]
    set stuck [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {!$failed || ![llength $stuck]} {
      break
    }
    foreach {line pin} $stuck {
      set slash [string last / $pin]
      set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
      destroy_wires [[$iterm getNet] getName] "access to $pin"
    }
  }
  if {$failed} {
    error $message
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  return [lindex $counts end]
}

# A route that ends with violations is done again once with the wires of the nets in its markers removed.
set report $build/reports/${stem}_drc.rpt
set violations [route_eco $report]
for {set attempt 0} {$violations > 0 && $attempt < 1} {incr attempt} {
  set file [open $report]
  set markers [read $file]
  close $file
  set count 0
  foreach {line sources} [regexp -all -inline -line {srcs:(.*)$} $markers] {
    foreach source [regexp -all -inline {\S+} $sources] {
      regsub {^net:} $source {} source
      incr count [destroy_wires $source "$violations violations left"]
    }
  }
  if {$count == 0} {
    break
  }
  set violations [route_eco $report]
}

# Then the whole block is routed afresh, global routes included: run 24's hold round ended at 54 violations
# by its new buffers' nets whether the marked nets (twice) or every signal net were routed again within
# the old global routes, and at none once routed from new ones.
if {$violations > 0} {
  puts "eco $round: $violations violations left, the block routed again from a new global route"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  keep_cell_grid [global_route_offset $build/reports/${stem}_congestion.rpt]
  set violations [route_eco $report]
}
if {$violations > 0} {
  error "eco $round: detailed routing left $violations violations ($report)"
}
check_antennas -report_file $build/reports/${stem}_antennas.rpt
if {![design_is_routed]} {
  error "eco $round: nets are left unrouted"
}

# The router's patches are lost once parasitics are extracted, so the database is written first, under a
# name that make does not take for the round's, and renamed once the parasitics are written.
write_db $output.odb.part
extract_routed $output.spef

# The figures after the round are the next round's entry, since the constraints picked the registers of
# the port budgets before the round's parasitics.
file rename -force $output.odb.part $output.odb
