# Detailed routing of the global route, fill and extraction

source [file join [file dirname [info script]] settings.tcl]
read_kit
read_db $build_dir/7_1_groute.odb
set_estimates
set_wire_rc -clock -layer M5
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set start [clock seconds]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
if {![grt::have_routes]} {
  error "7_1_groute.odb holds no global route"
}
set ::clock_tree_built 1
read_constraints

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
set summary {}
set stream [open $build_dir/reports/7_1_groute_summary.txt]
while {[gets $stream line] >= 0} {
  if {[string match "*slack*" $line] || [string match "*: *setup*" $line]} { lappend summary $line }
}
close $stream
set overflow_markers 0
if {[file exists $build_dir/reports/7_1_groute_congestion.rpt]} {
  set stream [open $build_dir/reports/7_1_groute_congestion.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type*" $line]} { incr overflow_markers }
  }
  close $stream
}

# Detailed route
# The router runs to its own end: the first three passes rip up and route
# the whole die, the later ones only around the violations left. Stopped
# after the first pass, r15 left 26,771 violations, which no ECO or
# sign-off can carry, so the stage is now judged by the passes' counts in
# its log and the report of the last one.
detailed_route \
  -output_drc $build_dir/reports/7_route_drc.rpt \
  -output_maze $build_dir/logs/7_route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1
set markers 0
set stream [open $build_dir/reports/7_route_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type*" $line]} { incr markers }
}
close $stream
puts "detailed route: $markers violations"

# Fill every row
# Plain fillers only, because decaps placed after routing can break spacing
# to the routed M1.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def
write_verilog $build_dir/7_route.v

# Routed timing
# Extraction drops the router's patches, so it comes after the database
# and DEF are written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/7_route.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
lappend summary [slack_summary "routed, extracted:"]

# Reports
set report [open $build_dir/reports/7_route_summary.txt w]
puts $report [join $summary \n]
set bypass [find_timing_paths -path_group bypass -scenes slow -sort_by_slack -group_path_count 1]
puts $report [format "bypass group at slow: worst slack %.1f ps" [get_property [lindex $bypass 0] slack]]
puts $report "global route congestion markers $overflow_markers"
puts $report "detailed route violations $markers"
puts $report "runtime [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $build_dir/reports/7_route_summary.txt]

report_checks -path_group bypass -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/7_route_bypass.rpt
report_checks -scenes slow -group_path_count 5 -format full_clock_expanded > $build_dir/reports/7_route_setup.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/7_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/7_route_electrical.rpt
file delete $build_dir/reports/7_route_clock.rpt
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner -digits 1 >> $build_dir/reports/7_route_clock.rpt
  report_clock_skew -hold -scenes $corner -digits 1 >> $build_dir/reports/7_route_clock.rpt
  report_clock_latency -scenes $corner -digits 1 >> $build_dir/reports/7_route_clock.rpt
}
