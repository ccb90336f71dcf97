# Clock tree: one tree per clock, SRAMs on the register tree, then repair

source [file join [file dirname [info script]] settings.tcl]
load_stage 5_place.odb
set_estimates
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set start [clock seconds]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the clock
# Left on, the tree builder gives the SRAMs a macro tree of their own, which
# clocked them far earlier than the registers around them. We take them off
# here and hang each one on a leaf of the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm clk]
  lappend sram_clock_pins $pin [$pin getNet]
  $pin disconnect
}

# Tree
# Clock wires are estimated on M5, where the trunks run, instead of the
# platform's average of all layers (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis \
  -buf_list $clock_buffer \
  -root_buf $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAM clock pins onto the register tree
# Each SRAM takes the leaf nearest to its clock pin among the nets that the
# buffers below the clk port drive without a clock gate between, so that it
# is clocked on every cycle and shares insertion delay with the registers
# around it.
proc is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc ungated_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$term getInst]
      if {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      } elseif {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        set drives_register 1
      }
    }
    if {$drives_register} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return NULL
}

set leaves [ungated_leaves [[$block findBTerm clk] getNet]]
puts "cts: [llength $leaves] ungated leaf nets under clk"
set sram_report {}
foreach {pin old_net} $sram_clock_pins {
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no ungated leaf for [[$pin getInst] getName]" }
  $pin connect $best
  lappend sram_report [format "%s on %s, driver %.1f um away" \
    [[$pin getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts [join $sram_report \n]

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Constraints again, with budgets at the built tree
# The SDC reads ::clock_tree_built to propagate the clocks and to count the
# port budgets from the mean register arrival at each corner.
set ::clock_tree_built 1
read_constraints

# Tree figures before repair
set tree_report $build_dir/reports/6_cts_tree.rpt
report_cts -out_file $build_dir/reports/6_cts_builder.rpt
set stream [open $tree_report w]
puts $stream [join $sram_report \n]
close $stream
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $tree_report
  report_clock_latency -scenes $corner -digits 1 >> $tree_report
}

# Setup and hold at both corners
# The hold margin covers the few picoseconds that hold reads worse in
# sign-off's one-corner sessions and in flat timing at the top.
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
set report [open $build_dir/reports/6_cts_summary.txt w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  set tns [sta::total_negative_slack -max -corner $corner]
  puts $report [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner $setup $tns $hold]
  foreach clock {clk ring_clk} {
    puts $report [format "%s: %s mean register arrival %.1f ps" $corner $clock [mean_clock_arrival $clock $corner]]
  }
}
set bypass [find_timing_paths -path_group bypass -scenes slow -sort_by_slack -group_path_count 1]
puts $report [format "bypass group at slow: worst slack %.1f ps" [get_property [lindex $bypass 0] slack]]
set buffers 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr buffers }
}
puts $report "clock buffers $buffers, instances [llength [$block getInsts]]"
puts $report "runtime [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $build_dir/reports/6_cts_summary.txt]

foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $tree_report
  report_clock_skew -hold -scenes $corner -digits 1 >> $tree_report
  report_clock_latency -scenes $corner -digits 1 >> $tree_report
}
report_checks -path_group bypass -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/6_cts_bypass.rpt
report_checks -scenes slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/6_cts_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/6_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/6_cts_electrical.rpt

write_db $build_dir/6_cts.odb
