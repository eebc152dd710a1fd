source flow/settings.tcl
source flow/scripts/backend.tcl
set build $::env(FLOW_BUILD)
set round $::env(FLOW_ECO)
set input $build/$::env(FLOW_IN)

# Hold is repaired with both corners loaded, so that its buffers keep setup at the slow corner, and setup
# with the slow corner alone, whose divided clock is then timed as sign-off times it. Slew is judged at
# both corners, and the clock pins' slew at TT, where sign-off limits it. A judgement reads one corner.
if {$round eq "judge"} {
  set corners [list $::env(FLOW_CORNER)]
} else {
  set corners [dict get {clock TT hold {SS FF} setup SS slew {SS FF}} $round]
  set output $build/$::env(FLOW_OUT)
  set stem [file tail $output]
}
load_design $input.odb $corners
set_wire_models

# The parasitics come before the constraints, as in sign-off: the port budgets count from the register
# whose clock arrival lies nearest the mean, which the constraints pick when they are read. Read ahead of
# the parasitics, they picked a pin 11.5 ps later at FF than sign-off did.
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $input.spef
  } else {
    read_spef $input.spef
  }
}
read_mode_constraints func
set_dont_touch $cfg_clock_buffer
hold_divider_path
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Clock pins of registers, clock gates and macros over a slew, with their nets. Sign-off limits the
# registers' pins to 60 ps at TT on its own extraction, and the target keeps a tenth of that for the
# difference from the flow's. Only registers are mended: the gates hang on the trunk, which the ECO keeps,
# and sign-off does not limit the macros' pins. Those are listed.
set clock_slew_target 54.0
set clock_slew_limit 60.0
proc clock_slews {target} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {wclk rclk}
      set kind macro
    } elseif {[is_clock_gate $inst]} {
      set pins {CLK}
      set kind gate
    } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
      set pins {CLK}
      set kind register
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

# judgement of a database at one corner, for the figures after the last round
if {$round eq "judge"} {
  set corner [lindex $corners 0]
  set lines [list "$::env(FLOW_IN) $corner [worst_slacks]"]
  lappend lines "$::env(FLOW_IN) $corner slew and capacitance [electrical_count] failing pins in functional mode"
  unset_case_analysis [get_ports {scan_en test_mode}]
  lappend lines "$::env(FLOW_IN) $corner slew and capacitance [electrical_count] failing pins, every net"
  foreach limit [list $clock_slew_target $clock_slew_limit] {
    set slews [clock_slews $limit]
    lappend lines [format "%s %s clock pins over %.1f ps: %d of registers, %d of clock gates, %d of macros" $::env(FLOW_IN) \
      $corner $limit [llength [lsearch -all -index 3 $slews register]] [llength [lsearch -all -index 3 $slews gate]] \
      [llength [lsearch -all -index 3 $slews macro]]]
  }
  file mkdir $build/reports
  set summary [open $build/reports/$::env(FLOW_IN)_judge_$corner.txt w]
  puts $summary [join $lines \n]
  close $summary
  puts [join $lines \n]
  exit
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

# Release 1.0's cells keep their places. The patch's cells and those of earlier rounds are not held, so
# that a resized one can be legalized elsewhere (the patch's copy of the core reset gate drove 26 loads
# and could not grow in place).
set frozen {}
set listing [open $::env(FLOW_BASE_CELLS)]
foreach name [split [string trim [read $listing]] "\n"] {
  if {[dict exists $places $name]} {
    dict set frozen $name 1
  }
}
close $listing
if {![dict size $frozen]} {
  error "eco $round: no cell of $::env(FLOW_BASE_CELLS) is in the database"
}
puts "eco $round: [dict size $frozen] of [dict size $places] cells are release 1.0's and keep their places"
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}

# New cells and nets take the round's name and a number that release 1.0's database does not hold.
set new_count 0
proc new_name {kind} {
  global new_count stem
  set block [ord::get_db_block]
  while 1 {
    incr new_count
    set name ${stem}_${kind}_$new_count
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

# A resized cell of release 1.0 keeps its origin. One that then overlaps another of release 1.0's cells, a
# macro's halo or the core's edge gets its old master back, because the legalizer would otherwise move it.
# The ECO's own cells give way in legalization, so they are not obstacles. Cells are found by row and by
# 2 um of x.
set dbu [$block getDbUnitsPerMicron]
set bucket_width [expr {2 * $dbu}]
set row_pitch [expr {round($row_height * $dbu)}]
set buckets {}
proc add_to_buckets {key box} {
  global buckets bucket_width row_pitch
  for {set row [expr {[$box yMin] / $row_pitch}]} {$row * $row_pitch < [$box yMax]} {incr row} {
    for {set column [expr {[$box xMin] / $bucket_width}]} {$column * $bucket_width < [$box xMax]} {incr column} {
      dict lappend buckets $row,$column $key
    }
  }
}
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set zone [odb::new_Rect [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    add_to_buckets [list zone $zone] $zone
  } elseif {[dict exists $frozen [$inst getName]]} {
    add_to_buckets [list inst $inst] $box
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    add_to_buckets [list zone [$blockage getBBox]] [$blockage getBBox]
  }
}

# what a cell of release 1.0 overlaps at its present size, or nothing
proc misfit {inst} {
  global buckets bucket_width row_pitch
  set box [$inst getBBox]
  add_to_buckets [list inst $inst] $box
  set core [[ord::get_db_block] getCoreArea]
  if {[$box xMax] > [$core xMax] || [$box xMin] < [$core xMin]} {
    return "the core's edge"
  }
  set keys {}
  for {set row [expr {[$box yMin] / $row_pitch}]} {$row * $row_pitch < [$box yMax]} {incr row} {
    for {set column [expr {[$box xMin] / $bucket_width}]} {$column * $bucket_width < [$box xMax]} {incr column} {
      if {[dict exists $buckets $row,$column]} {
        lappend keys {*}[dict get $buckets $row,$column]
      }
    }
  }
  foreach key [lsort -unique $keys] {
    lassign $key type object
    if {$type eq "inst" && $object ne $inst && [overlaps $box [$object getBBox]]} {
      return [$object getName]
    } elseif {$type eq "zone" && [overlaps $box $object]} {
      return "a macro's halo or a blockage"
    }
  }
  return ""
}

# Resized cells are indexed at their new size first, so that two neighbours that both grew are seen to
# meet.
set resized_count 0
proc revert_misfits {} {
  global frozen masters resized_count round
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      add_to_buckets [list inst $inst] [$inst getBBox]
      lappend resized $inst
    }
  }
  set resized_count [llength $resized]
  set reverted {}
  foreach inst $resized {
    set clash [misfit $inst]
    if {$clash ne ""} {
      set new_master [[$inst getMaster] getName]
      $inst swapMaster [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
      lappend reverted $inst
      puts "eco $round: resize reverted on [$inst getName] ($new_master would overlap $clash)"
    }
  }
  return $reverted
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
      # the driver goes up to four sizes, as far as it fits in place
      set original [$inst getMaster]
      set sizes {}
      if {![$inst isDoNotTouch] && [regexp {^([A-Z]+x[0-9]+f?)(_.*)$} [$original getName] -> size suffix]} {
        foreach ladder $ladders {
          set index [lsearch -exact $ladder $size]
          if {$index >= 0} {
            set sizes [lreverse [lrange $ladder [expr {$index + 1}] [expr {$index + 4}]]]
          }
        }
      }
      if {![llength $sizes]} {
        puts "eco slew: [$inst getName] ([$original getName]) is left as it is"
        continue
      }
      set raised ""
      foreach candidate $sizes {
        set master [[ord::get_db] findMaster $candidate$suffix]
        if {$master eq "NULL" || ![$inst swapMaster $master]} {
          continue
        }
        if {![dict exists $frozen [$inst getName]] || [misfit $inst] eq ""} {
          set raised $candidate
          break
        }
      }
      if {$raised eq ""} {
        $inst swapMaster $original
        puts "eco slew: [$inst getName] ([$original getName]) is left as it is, since no larger size fits in place"
        continue
      }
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
  # A resize that does not fit in place is taken back and its cell held, and the repair runs again, so
  # that it finds another move for that path.
  set held {}
  for {set pass 0} {$pass < 3} {incr pass} {
    if {[catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal} message]} {
      puts "eco $round: repair_timing stopped ($message), repaired again without buffering"
      repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_buffer_removal -skip_buffering -skip_gate_cloning
    }
    set misfits [revert_misfits]
    if {![llength $misfits]} {
      break
    }
    foreach inst $misfits {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# release 1.0's cells removed
set removed {}
dict for {name place} $frozen {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
if {[llength $removed]} {
  error "eco $round: the repair removed [llength $removed] of release 1.0's cells ([join [lrange $removed 0 9] {, }])"
}

# A resize that does not fit in place is taken back.
set reverted [revert_misfits]
puts "eco $round: $resized_count of release 1.0's cells resized, [llength $reverted] of them given their old master back"

# Only the ECO's cells move in legalization: release 1.0's are locked, and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    incr added
  } elseif {[dict exists $frozen $name] && [dict get $places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "eco $round: legalization moved [llength $moved] of release 1.0's cells ([join [lrange $moved 0 9] {, }])"
}
puts "eco $round: $added cells added, none of release 1.0's moved"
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

# A route that ends with violations is done again with the wires of the nets in its markers removed, twice
# at most; the frozen flow's last resort, every signal wire removed, would reroute the whole block.
set report $build/reports/${stem}_drc.rpt
set violations [route_eco $report]
for {set attempt 0} {$violations > 0 && $attempt < 2} {incr attempt} {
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

# Figures after the round count from the registers that the constraints picked at entry. With two corners
# loaded they are left to the next round's entry, since a query after the parasitics were read again
# crashed the timer (signal 11 in endpointViolationCount).
if {[llength $corners] == 1} {
  puts "eco $round: [failing_count $round] failing endpoints and pins after the round; [worst_slacks]"
}
file rename -force $output.odb.part $output.odb
