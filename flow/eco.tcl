# Timing ECO on the routed database: repair on extracted parasitics, then route again

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]
read_kit
read_db $build_dir/7_route.odb
set_estimates
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set start [clock seconds]

set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 X

proc slack_summary {label} {
  set line $label
  foreach corner {slow fast} {
    append line [format "  %s: setup WNS %.1f TNS %.1f hold WNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  append line [format "  slew pins over %d, capacitance pins over %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}

# Timing as routed
# Extraction rewrites the routed wires in the database: it orders them and
# drops the router's patches, and the detailed router then found over two
# million violations in nets that it should have kept (run r20). The
# repairs therefore work on the route stage's own SPEF, and this session
# extracts only after its database is written. The SDC measures the mean
# register arrival for the port budgets when it is read, so it comes after
# the parasitics. A placement estimate set up before the SPEF is read
# stopped the repair with an inconsistent parasitics state (EST-0104, run
# r15), so repairs work on the extracted parasitics alone.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_route.spef
}
set ::clock_tree_built 1
read_constraints
set summary [list [slack_summary "before:"]]

# Repair on extracted parasitics
# A round repairs, legalizes only new and resized cells, routes the block
# again, writes the database and then extracts the new route. The next
# round, if any, repairs on that extraction. Rounds stop when setup and hold
# are met at both corners and no pin is over its slew or capacitance limit.
proc met {} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < 0} {
      return 0
    }
  }
  if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    return 0
  }
  return 1
}

# Fill, supplies, the stage's database and the extraction of its route
# The database is written before extraction, which rewrites the routed
# wires in it (run r20); a later round drops those wires anyway.
proc write_routed {label} {
  global block vt_tags build_dir rules summary
  remove_fillers
  set fillers {}
  foreach vt $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement
  global_connect
  write_db $build_dir/8_eco.odb
  write_def $build_dir/8_eco.def
  write_verilog $build_dir/8_eco.v
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/8_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/8_eco.spef
  }
  lappend summary [slack_summary $label]
}

# The output term of a net, or NULL
proc net_output_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

# Larger sizes of a clock tree cell, in its own function and threshold
# voltage, smallest first (the sizes that clock_balance.tcl chooses from)
proc clock_cell_larger_sizes {master} {
  if {[regexp {^BUFx([0-9]+f?)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
    set sizes {2 3 4f 6f 8 12f 16f 24}
    set pattern BUFx%s_ASAP7_75t_%s
  } elseif {[regexp {^ICGx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> size flavour]} {
    set sizes {1 2 3 4 5}
    set pattern ICGx%s_ASAP7_75t_%s
  } else {
    return {}
  }
  set index [lsearch -exact $sizes $size]
  if {$index < 0} { return {} }
  set larger {}
  foreach size [lrange $sizes [expr {$index + 1}] end] {
    lappend larger [format $pattern $size $flavour]
  }
  return $larger
}

# The worst slew at SS over the pins a clock cell drives and its own input
proc clock_cell_worst_slew {inst} {
  set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set worst 0.0
  foreach term [concat [[$output getNet] getITerms] [list $input]] {
    if {![$term isInputSignal]} continue
    set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set rounds $eco_rounds
set clock_slew_limit 70.0
set clock_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set clock_buffers 0
set clock_resizes 0
set slew_limit 320.0
set split_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set split_buffers 0
set dbu [$block getDbUnitsPerMicron]
set touched_total 0
set markers 0
set start_insts [llength [$block getInsts]]
set round_count 0
for {set round 1} {$round <= $rounds && ![met]} {incr round} {
  incr round_count
  report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/8_eco_electrical_before_$round.rpt
  set placed {}
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Incremental global routing keeps the routed nets' guides; where the
  # database holds none the round routes globally in full.
  set incremental [expr {![catch {global_route -start_incremental} message]}]
  if {!$incremental} { puts "eco: no incremental global route ($message)" }

  # Clock pins with a slow edge
  # A register placed far from the rest of its leaf cluster sees the whole
  # leaf wire at its clock pin: issue.ex_fma_op[2] had 90 ps of slew at SS
  # after the tree and 75.8 ps at TT on the r15 route, against sign-off's
  # 60 ps at TT. 70 ps at SS stands for 60 ps at TT, from the ratio of the
  # two corners' slews on the clock pins of r15.
  # The leaf's driver is sized up first, in its own threshold voltage, to
  # the smallest size that brings every pin it drives within the limit: a
  # clock buffer put in front of one register delayed it by 26 ps and made
  # it the latest clk register of run r32 (391.1 ps, against 365.3 ps for
  # the next), which took the clk spread from 43.7 to 69.6 ps. On r32's
  # routed database, BUFx3 in place of that leaf's BUFx2 took the pin from
  # 68.1 to 48.2 ps and its arrival from 379.1 to 370.5 ps. A sized cell
  # keeps its nets' extracted parasitics, and legalization below moves it
  # as a resized cell. Only where the largest size still leaves a pin slow
  # does a clock buffer halfway between the driver and the pin split the
  # wire.
  set slow_clock_pins [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $clock_slew_limit} continue
    set sink [sta::sta_to_db_pin $pin]
    set driver [net_output_term [$sink getNet]]
    if {$driver eq "NULL"} continue
    dict lappend slow_clock_pins [[$driver getInst] getName] [list $pin $slew]
  }
  dict for {name pins} $slow_clock_pins {
    set inst [$block findInst $name]
    set original [[$inst getMaster] getName]
    set sized 0
    foreach candidate [clock_cell_larger_sizes $original] {
      $inst swapMaster [[ord::get_db] findMaster $candidate]
      set worst [clock_cell_worst_slew $inst]
      if {$worst <= $clock_slew_limit} {
        set sized 1
        break
      }
    }
    if {$sized} {
      incr clock_resizes
      puts [format "eco: %d clock pins of %s over %.1f ps; %s sized from %s to %s, worst slew %.1f ps" \
        [llength $pins] $name $clock_slew_limit $name $original $candidate $worst]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $original]
    foreach item $pins {
      lassign $item pin slew
      set sink [sta::sta_to_db_pin $pin]
      set driver [net_output_term [$sink getNet]]
      lassign [$sink getAvgXY] ok sink_x sink_y
      lassign [$driver getAvgXY] ok driver_x driver_y
      set x [expr {($sink_x + $driver_x) / 2.0 / $dbu}]
      set y [expr {($sink_y + $driver_y) / 2.0 / $dbu}]
      incr clock_buffers
      set buffer [odb::dbInst_create $block $clock_buffer_master eco_clkbuf_$clock_buffers]
      set leaf [$sink getNet]
      set branch [odb::dbNet_create $block eco_clknet_$clock_buffers]
      $branch setSigType CLOCK
      $sink disconnect
      $sink connect $branch
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm Y] connect $branch
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $buffer setPlacementStatus PLACED
      puts [format "eco: %s at %.1f ps; clock buffer eco_clkbuf_%d at (%.2f, %.2f)" \
        [get_full_name $pin] $slew $clock_buffers $x $y]
    }
  }

  # The buffers are made in the database, inside the incremental global
  # route so that their nets get guides, and the detailed placement below
  # legalizes them. insert_buffer stopped here with a floating-point
  # exception in the detailed placer's legality check
  # (dpl::Opendp::pointOffMacro).
  remove_fillers

  # Slew and capacitance first: on the r15 route 320 pins were over the
  # kit's 320 ps slew limit at SS, and repair_timing leaves those alone.
  # The margin keeps the repaired pins clear of the limit once rerouted.
  repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin

  # Loads still over the limit
  # repair_design judges a net's wire by its own estimate, which put ten
  # scan_en loads at about 250 ps where the extracted route gave 335 ps, so
  # it left them alone through two rounds (run r28). Such loads are split
  # off their net by a buffer halfway from the driver, as the clock pins
  # above are.
  set slow_loads [dict create]
  set stream [open $build_dir/reports/8_eco_electrical_before_$round.rpt]
  while {[gets $stream line] >= 0} {
    if {![string match "*(VIOLATED)" $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] <= $slew_limit} continue
    set sink [sta::sta_to_db_pin $pin]
    set net [$sink getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict lappend slow_loads [$net getName] $sink
  }
  close $stream
  dict for {name sinks} $slow_loads {
    set net [$block findNet $name]
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} continue
    set x 0.0
    set y 0.0
    foreach sink $sinks {
      lassign [$sink getAvgXY] ok sink_x sink_y
      set x [expr {$x + $sink_x / double([llength $sinks])}]
      set y [expr {$y + $sink_y / double([llength $sinks])}]
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set x [expr {($x + $driver_x) / 2.0}]
    set y [expr {($y + $driver_y) / 2.0}]
    incr split_buffers
    set buffer [odb::dbInst_create $block $split_buffer_master eco_splitbuf_$split_buffers]
    set branch [odb::dbNet_create $block eco_splitnet_$split_buffers]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    puts [format "eco: %d loads of %s over %.0f ps; buffer eco_splitbuf_%d at (%.2f, %.2f)" \
      [llength $sinks] $name $slew_limit $split_buffers [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }

  # Pin swaps and buffer removal change nets without a new or resized cell
  # to show it, so both are left out here.
  repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $route_hold_margin \
    -skip_pin_swap -skip_buffer_removal

  # Only new and resized cells move in legalization
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Changed cells
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  incr touched_total [dict size $touched]
  puts "eco round $round: [dict size $touched] nets on new, resized or moved cells"
  if {![dict size $touched]} {
    if {$incremental} { global_route -end_incremental -allow_congestion }
    break
  }
  if {$incremental} {
    global_route -end_incremental -allow_congestion
  } else {
    set_layer_adjustments
    global_route -congestion_iterations 30 -allow_congestion
  }

  # Detailed route of the whole block again
  # Every signal wire is dropped and the block is routed again on its guides.
  # Keeping the routed wires and routing only the changed nets left 76
  # violations on M2 (shorts and spacing where new cells sat under kept
  # wires) and ran out of memory in the router's stubborn-tile passes (run
  # r27), while the whole block routes clean in about 50 minutes.
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route \
    -output_drc $build_dir/reports/8_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
  set markers 0
  set stream [open $build_dir/reports/8_eco_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type*" $line]} { incr markers }
  }
  close $stream
  puts "eco round $round: detailed route violations $markers"
  lappend summary "round $round: detailed route violations $markers"
  write_routed "after round $round:"
}
set changed [expr {[llength [$block getInsts]] - $start_insts}]

# With no round run the routed block stands as it is
if {!$round_count} {
  write_routed "after:"
}
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/8_eco_electrical.rpt

set report [open $build_dir/reports/8_eco_summary.txt w]
puts $report [join $summary \n]
puts $report "rounds $round_count, nets rerouted $touched_total, instances added $changed (fillers included), clock drivers sized $clock_resizes, clock buffers $clock_buffers, split buffers $split_buffers, detailed route violations $markers"
set bypass [find_timing_paths -path_group bypass -scenes slow -sort_by_slack -group_path_count 1]
puts $report [format "bypass group at slow: worst slack %.1f ps" [get_property [lindex $bypass 0] slack]]
puts $report "runtime [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $build_dir/reports/8_eco_summary.txt]

report_checks -path_group bypass -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/8_eco_bypass.rpt
report_checks -scenes slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/8_eco_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/8_eco_hold.rpt
