# Finish: final database, DEF and netlist, with a timing summary

source [file join [file dirname [info script]] settings.tcl]
read_kit
read_db $build_dir/8_eco.odb
set start [clock seconds]

# Layout
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Parasitics
# The kit's extraction rules hold one RC set, so both corners carry the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}

# Constraints in functional mode, with budgets at the built tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE both
read_sdc $flow_dir/veu_slice.sdc

# Reports
set report [open $build_dir/reports/9_finish_summary.txt w]
foreach corner {slow fast} {
  puts $report [format "func %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
set bypass [find_timing_paths -path_group bypass -scenes slow -sort_by_slack -group_path_count 1]
puts $report [format "bypass group at slow: worst slack %.1f ps" [get_property [lindex $bypass 0] slack]]
puts $report "runtime [expr {[clock seconds] - $start}] s"
close $report
puts [exec cat $build_dir/reports/9_finish_summary.txt]
report_checks -path_group bypass -scenes slow -format full_clock_expanded -fields {slew cap fanout} \
  > $build_dir/reports/9_finish_bypass.rpt
