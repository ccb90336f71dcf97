# Liberty view of the routed slice, one corner a session

source [file join [file dirname [info script]] settings.tcl]
set corner $::env(VIEW_CORNER)
set library_corner [dict get {slow SS fast FF} $corner]
suppress_message STA 1212
foreach lib [corner_libs $library_corner] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $build_dir/final.odb
read_spef $build_dir/views/veu_slice_$corner.spef

# write_timing_model counts a port's driving cell into every arc, which
# would hide about 25 ps of hold at the top. The SDC is read here with its
# set_driving_cell lines skipped.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE $corner
read_sdc $flow_dir/veu_slice.sdc

write_timing_model -library_name veu_slice_$corner -cell_name veu_slice \
  $build_dir/views/veu_slice_$corner.lib
