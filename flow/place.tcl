# Placement: timing-driven global placement, repair, legalization

source [file join [file dirname [info script]] settings.tcl]
load_stage 4_scan.odb
set_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Port buffers
buffer_ports

# A tie cell can have hundreds of loads, which repair_design leaves alone.
# Each load gets its own tie cell instead.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Core reset registers
# rst_n is sampled by its pin and registered again in each band, so each
# band register is placed at the middle of its band on the centre line,
# where the band's reset loads surround it, and legalized with the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set sram_height [[[ord::get_db] findMaster $sram_master] getHeight]
set memory_top [expr {[$core yMin] + 2 * $sram_height + round(($sram_gap + $macro_halo) * $dbu)}]
set control_bottom [expr {[$core yMax] - round(30.0 * $dbu)}]
set rst_pin [lindex [[$block findBTerm rst_n] getBPins] 0]
set rst_box [$rst_pin getBBox]
set reset_targets [list \
  reset_sample_n  [expr {([$rst_box xMin] + [$rst_box xMax]) / 2}] [expr {[$core yMax] - round(2.0 * $dbu)}] \
  reset_control_n $centre_x [expr {($control_bottom + [$core yMax]) / 2}] \
  reset_execute_n $centre_x [expr {($memory_top + $control_bottom) / 2}] \
  reset_memory_n  $centre_x [expr {([$core yMin] + $memory_top) / 2}]]
foreach {register x y} $reset_targets {
  set inst [$block findInst "$register\$_DFF_P_"]
  if {$inst eq "NULL"} { error "place: no register $register" }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "place: %s starts at (%.1f, %.1f) um" $register [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The scan stage's global placement, which the chains were stitched by,
# stands. An incremental global placement here found every cell placed and
# returned without moving one (GPL-0156) in every run up to r26.
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup, repaired again once the cells are legal
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Reports
set report [open $build_dir/reports/5_place_summary.txt w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
}
set bypass [find_timing_paths -path_group bypass -scenes slow -sort_by_slack -group_path_count 1]
puts $report [format "bypass group at slow: worst slack %.1f ps" [get_property [lindex $bypass 0] slack]]
set cell_count 0
set slvt_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
foreach {register x y} $reset_targets {
  lassign [[$block findInst "$register\$_DFF_P_"] getLocation] x y
  puts $report [format "%s at (%.1f, %.1f) um" $register [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report [format "cells %d (taps left out), SLVT %d (%.1f%%), cell area %.1f um2" \
  $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}] $cell_area]
close $report
puts [exec cat $build_dir/reports/5_place_summary.txt]

report_checks -path_group bypass -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/5_place_bypass.rpt
report_checks -scenes slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/5_place_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 > $build_dir/reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/5_place_electrical.rpt

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
