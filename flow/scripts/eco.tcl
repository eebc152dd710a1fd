source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
set round $::env(FLOW_ECO)
set input $build/$::env(FLOW_IN)
set output $build/$::env(FLOW_OUT)

# Hold is repaired with both corners loaded, so that its buffers keep setup at the slow corner, and setup
# with the slow corner alone, whose divided clock is then timed as sign-off times it. Slew is judged at
# both corners.
# The clock round judges the clock pins' slew at TT, where sign-off limits it.
set corners [dict get {clock TT hold {SS FF} setup SS slew {SS FF}} $round]
load_design $input.odb $corners
read_mode_constraints func
set_dont_touch $cfg_clock_buffer
hold_divider_path
set_wire_models
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $input.spef
  } else {
    read_spef $input.spef
  }
}
# The setup round mends slew and capacitance as well: long nets of the ports and the bus exceed the
# Liberty limits once extracted.
# Clock pins of registers, clock gates and macros over the slew target at TT, by net. Sign-off allows 60 ps
# on its own extraction; the target keeps a tenth of that for the difference from the flow's.
set clock_slew_target 54.0
proc clock_slew_misses {target} {
  set misses {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {wclk rclk}
    } elseif {[is_clock_gate $inst] || [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
      set pins {CLK}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slew [sta::pin_property [sta::find_pin [iterm_name $iterm]] slew_max]
      if {$slew > $target} {
        dict lappend misses [[$iterm getNet] getName] [list $iterm $slew]
      }
    }
  }
  return $misses
}

if {$round eq "clock"} {
  set misses [clock_slew_misses $clock_slew_target]
  set failing [llength [concat {*}[dict values $misses]]]
} elseif {$round eq "hold"} {
  set failing [sta::endpoint_violation_count min]
} elseif {$round eq "slew"} {
  # every net is judged, whichever mode holds it constant
  unset_case_analysis [get_ports {scan_en test_mode}]
  set failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
} else {
  set failing [expr {[sta::endpoint_violation_count max] + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
puts "eco $round: $failing failing endpoints and pins"
if {$failing == 0} {
  write_db $output.odb
  file copy -force $input.spef $output.spef
  exit
}

# cells and pins before the edit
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

# A net's far loads go to a new buffer of the given master at their centre, fed from source.
set split_count 0
proc split_far {net far source master} {
  global split_count round
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  incr split_count
  set buffer [odb::dbInst_create $block $master eco_${round}_split_$split_count]
  set far_net [odb::dbNet_create $block eco_${round}_split_net_$split_count]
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
  # A leaf whose far pins are over the target gets a copy of its buffer on the same input, at those pins'
  # centre, so that they keep their stage count: run 16's control tree clocked splice_open_reg over 77 um of
  # leaf wire from its cluster (91 ps at TT). A leaf driven by a clock gate or an inverter is reported.
  dict for {name entries} $misses {
    set net [$block findNet $name]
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
} elseif {$round eq "slew"} {
  # The repair above judges slew on the global routes, which read lower than the extracted wires, so a
  # few nets stay just over the limit, at FF as much as at SS.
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
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [$net getSigType] eq "CLOCK"} {
      puts "eco slew: net $name is left as it is"
      continue
    }
    set inst [$driver getInst]
    if {[llength $loads] < $split_loads} {
      regexp {^([A-Z]+x[0-9]+f?)(_.*)$} [[$inst getMaster] getName] -> size suffix
      set raised ""
      foreach ladder $ladders {
        set index [lsearch -exact $ladder $size]
        if {$index >= 0} {
          set raised [lindex $ladder [expr {min($index + 4, [llength $ladder] - 1)}]]
        }
      }
      if {$raised eq "" || $raised eq $size || [[ord::get_db] findMaster $raised$suffix] eq "NULL"} {
        puts "eco slew: [$inst getName] ([[$inst getMaster] getName]) is left as it is"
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
    # A buffer's far half gets a copy of it on the same input, so that those loads see no extra stage; run
    # 12's split put a buffer behind the driver instead and lost 14 ps of setup on the transmit outputs.
    # Any other driver gets a buffer behind it.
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
  # some of the pins (RSZ-0074, run 15's second setup round); the round then sizes and swaps alone.
  if {[catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal} message]} {
    puts "eco $round: repair_timing stopped ($message), repaired again without buffering"
    repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
  }
}

# Only new and resized cells move in legalization, so that the wires of the others stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
      || [dict get $masters $name] ne [[$inst getMaster] getName]} {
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
global_route -end_incremental -congestion_report_file $build/reports/eco_${round}_congestion.rpt
global_connect

# The router can stop on a pin of an untouched cell that its moved neighbours left without an access point
# (DRT-1231). That pin's net loses its wires as well, and the route starts again. A route that ends with
# violations is done again from the global routes, with every signal wire removed.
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
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: [$net getName] routed again for $pin"
    }
  }
  if {$failed} {
    error $message
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  return [lindex $counts end]
}

if {[route_eco $build/reports/eco_${round}_drc.rpt] > 0} {
  puts "eco $round: violations left, every signal net routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {[route_eco $build/reports/eco_${round}_drc.rpt] > 0} {
    error "detailed routing left violations"
  }
}
check_antennas -report_file $build/reports/eco_${round}_antennas.rpt
if {![design_is_routed]} {
  error "nets are left unrouted"
}

write_db $output.odb
extract_routed $output.spef
if {$round eq "clock"} {
  set left [clock_slew_misses $clock_slew_target]
  puts "eco clock: [llength [concat {*}[dict values $left]]] clock pins over $clock_slew_target ps after the round"
}
