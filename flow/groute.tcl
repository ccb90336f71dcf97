# Global routing and electrical repair on its parasitics

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] routing.tcl]
read_kit
read_db $build_dir/6_cts.odb
set_estimates
set_wire_rc -clock -layer M5
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set start [clock seconds]

# Constraints once the wires have an estimate
# The SDC measures the mean register arrival for the port budgets when it
# is read, so it comes after the parasitics.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]

# Layers and capacity
# M8 and M9 carry only the grid. M2 holds most of the cell pins' access,
# so it is derated hardest to keep the detailed router's first passes short.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_layer_adjustments

# Global route
# Overflow that the global router leaves is handed to the detailed router,
# and the count goes into the summary, so a congested run is seen and not
# stopped an hour in.
pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/7_1_groute_congestion.rpt
set overflow_markers 0
if {[file exists $build_dir/reports/7_1_groute_congestion.rpt]} {
  set stream [open $build_dir/reports/7_1_groute_congestion.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type*" $line]} { incr overflow_markers }
  }
  close $stream
}
puts "global route: $overflow_markers congestion markers"
estimate_parasitics -global_routing

proc slack_summary {label} {
  set line $label
  foreach corner {slow fast} {
    append line [format "  %s: setup WNS %.1f TNS %.1f hold WNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
  puts $line
  return $line
}
set summary [list [slack_summary "global route:"]]

# Slew, capacitance and hold on global-route parasitics
# Only moved and new cells are routed again, in incremental global route.
# With the tree balanced, hold repair here only has data paths to pad.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
# The incremental pass keeps the first pass's policy on overflow. Without
# it, the two units of overflow left in r10 stopped the stage (GRT-0116).
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
check_placement -verbose
lappend summary [slack_summary "after repair:"]

# Setup is repaired in the ECO stage on extracted parasitics.
# repair_timing -setup on global-route parasitics, run between the
# incremental pairs as the stock flow does, had not finished its first
# reporting interval of the 252 failing endpoints after 25 minutes (r11).

write_db $build_dir/7_1_groute.odb

set report [open $build_dir/reports/7_1_groute_summary.txt w]
puts $report [join $summary \n]
puts $report "global route congestion markers $overflow_markers"
puts $report "runtime [expr {[clock seconds] - $start}] s"
close $report
report_checks -path_group bypass -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/7_1_groute_bypass.rpt
report_checks -scenes slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/7_1_groute_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/7_1_groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_1_groute_electrical.rpt

