set slvt_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set extraction_rules $platform_dir/rcx_patterns.rules
set clock_buffer BUFx12_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_sizes [lmap size {2 3 4 4f 5 6f 8 10 12 12f} {string cat BUFx $size _ASAP7_75t_L}]
# The trunk's root and spine buffers drive 70 um of wire and six branches each; at BUFx12 the spine's
# input slew was 59 ps at SS (run 12).
set trunk_buffer BUFx24_ASAP7_75t_L

# The cell libraries of one corner in LVT and SLVT, and the macro's only (typical) view.
proc corner_libs {corner} {
  global cell_libs macro_lib
  set libs {}
  foreach lib $cell_libs {
    lappend libs [string map [list _SS_ _${corner}_] $lib]
  }
  foreach lib $cell_libs {
    lappend libs [string map [list _SS_ _${corner}_] [string map {_LVT_ _SLVT_} $lib]]
  }
  lappend libs $macro_lib
  return $libs
}

# Read a stage's database with one corner, or several for repair. SLVT joins the database's libraries
# at the first stage that can use it.
proc load_design {odb corners} {
  global slvt_lef
  suppress_message STA 1212
  read_db $odb
  if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] eq "NULL"} {
    read_lef $slvt_lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    foreach lib [corner_libs [lindex $corners 0]] {
      read_liberty $lib
    }
  }
}

# The platform's RC for signal wires, and M5 for the clock, which the tree is routed on mostly. M8 and M9
# carry no resistance in the platform.
proc set_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
}

# Constraints of a mode after the tree is built, so that the port budgets count from the mean arrival.
proc read_mode_constraints {mode} {
  global sdc_func sdc_shift
  set ::clock_tree_built 1
  read_sdc [set sdc_$mode]
}

# The nets from the divider register to the clk_cfg buffer carry a clock that the timer sees as data up to
# the buffer, where clk_cfg is defined. Repair would buffer them for the hold of the divider's other loads,
# which moves clk_cfg, so they and their cells are left untouched.
proc hold_divider_path {} {
  global cfg_clock_buffer
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name $cfg_clock_buffer]]
  while {$inst ne "NULL" && [$inst getName] ne "u_control_divider.divided_reg"} {
    set net [[clock_input $inst] getNet]
    set_dont_touch [get_nets [$net getName]]
    set inst [[$net getFirstOutput] getInst]
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Extracted parasitics of the routed database, with the cut resistances of the platform's RC script,
# which the technology LEF lacks, written and then read for timing.
proc extract_routed {spef} {
  global extraction_rules
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_spef $spef
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock pins of registers and macros below a net, through buffers and inverters, and through clock gates
# unless stop_at_gates is set.
proc tree_sinks {net {stop_at_gates 0}} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst] || ([is_clock_gate $inst] && !$stop_at_gates && $pin eq "CLK")} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[is_clock_gate $inst] && $pin eq "CLK"} {
        lappend sinks $iterm
      } elseif {$pin in {CLK wclk rclk}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Buffers and inverters of a clock tree below a net, down to the clock gates.
proc tree_buffers {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend found $inst
          lappend pending $next
        }
      }
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Latest and earliest rising arrival at a pin, in ps. find_pin takes the name as it is, where get_pins
# would match it as a pattern, which is slow over thousands of sinks.
proc late_arrival {name} {
  return [sta::pin_property [sta::find_pin $name] arrival_max_rise]
}

proc early_arrival {name} {
  return [sta::pin_property [sta::find_pin $name] arrival_min_rise]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [late_arrival [iterm_name $iterm]]}]
  }
  return [expr {[llength $iterms] ? $sum / [llength $iterms] : 0.0}]
}

proc register_pins {iterms} {
  set registers {}
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Region of an instance, from the unit names u_<region>_<unit> and u_gate_<region>.
proc region_of {name} {
  if {[regexp {^u_gate_(receive_[ew])_(core|rx)\.} $name -> region]} {
    return $region
  }
  if {[regexp {^u_gate_([a-z]+_[ew])\.} $name -> region]} {
    return $region
  }
  if {[regexp {^u_((receive|splice|loopback|transmit)_[ew])[._]} $name -> region]} {
    return $region
  }
  if {[string match u_bus_* $name]} {
    return bus
  }
  if {[string match u_control_* $name]} {
    return control
  }
  return other
}

# The connected clock pins of a register, macro or clock gate, each with its kind, or none for other cells.
proc clock_pins {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set pins {wclk rclk}
    set kind macro
  } elseif {[is_clock_gate $inst]} {
    set pins {CLK}
    set kind gate
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [$master getName]]} {
    set pins {CLK}
    set kind register
    if {[string match u_gate_*.enable_reg $name]} {
      set kind enable
    } elseif {$name eq "u_control_divider.divided_reg"} {
      set kind divider
    }
  } else {
    return {}
  }
  set found {}
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend found [list $kind $iterm]
    }
  }
  return $found
}

# Every clock pin of a register, macro or clock gate with its clock, region, kind, arrivals and slew, and
# for each region gate the setup slack of its enable at the gate's own clock arrival, as JSON.
proc write_clock_arrivals {file corner} {
  set rows {}
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    }
    foreach entry [clock_pins $inst] {
      lassign $entry kind iterm
      set full [iterm_name $iterm]
      set sta_pin [sta::find_pin $full]
      set clocks [lsort -unique [lmap clock [sta::pin_property $sta_pin clocks] {get_name $clock}]]
      lappend rows [format {{"pin": "%s", "clock": "%s", "region": "%s", "kind": "%s", "late": %.2f, "early": %.2f, "slew": %.2f}} \
        [string map {\\ \\\\} $full] [join $clocks ,] [region_of [$inst getName]] $kind [late_arrival $full] \
        [early_arrival $full] [sta::pin_property $sta_pin slew_max]]
    }
  }
  set enables {}
  foreach gate $gates {
    set name [$gate getName]
    set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max] 0]
    set slack [expr {$path eq "" ? "null" : [format %.2f [get_property $path slack]]}]
    set clocks [lsort -unique [lmap clock [sta::pin_property [sta::find_pin $name/CLK] clocks] {get_name $clock}]]
    lappend enables [format {{"gate": "%s", "region": "%s", "clock": "%s", "arrival": %.2f, "slack": %s}} \
      $name [region_of $name] [join $clocks ,] [late_arrival $name/CLK] $slack]
  }
  set out [open $file w]
  puts $out [format "{\n\"corner\": \"%s\",\n\"sinks\": \[\n%s\n\],\n\"enables\": \[\n%s\n\]\n}" \
    $corner [join $rows ",\n"] [join $enables ",\n"]]
  close $out
}

# A global route of the whole block. A macro pin whose centre lies exactly on a routing cell edge gets its
# guide in the cell that its access point is not in, and detailed routing then ends on it (DRT-0206). The
# cell grid is offset, and the design routed again, until no pin centre lies on a cell edge. The offset is
# returned for keep_cell_grid.
proc global_route_offset {report} {
  set block [ord::get_db_block]
  global_route -congestion_report_file $report -verbose
  lassign [[$block getGCellGrid] getGridPatternY 0] cell_origin cell_count cell_step
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
          lappend centres [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        }
      }
    }
  }
  set offset $cell_origin
  while {[llength [lsearch -all -exact [lmap centre $centres {expr {($centre - $offset) % $cell_step}}] 0]]} {
    incr offset
  }
  if {$offset != $cell_origin} {
    puts "routing cell grid offset by $offset dbu in y"
    global_route -grid_origin [list 0 $offset] -congestion_report_file $report -verbose
  }
  return $offset
}

# The database keeps the cell grid of the first global route, which the detailed router reads, so it is
# given the offset one.
proc keep_cell_grid {offset} {
  set grid [[ord::get_db_block] getGCellGrid]
  lassign [$grid getGridPatternX 0] grid_x grid_x_count grid_x_step
  lassign [$grid getGridPatternY 0] grid_y grid_y_count grid_y_step
  if {$grid_y != $offset} {
    $grid resetGrid
    $grid addGridPatternX $grid_x $grid_x_count $grid_x_step
    $grid addGridPatternY $offset $grid_y_count $grid_y_step
  }
}
