# Targets that sign-off does not measure, on a database after the clock tree or routing

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
set odb_file $::env(TARGETS_ODB)
read_kit
read_db $odb_file
set_estimates

# Parasitics
# A routed database is judged on the extracted parasitics that the flow
# writes beside it, and any other on placement estimates with clock wires on
# M5, as the flow's own stages estimate them. The SDC measures the mean
# register arrival for the port budgets when it is read, so it comes after.
set spef [file rootname $odb_file].spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set parasitics [file tail $spef]
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failed 0
set unmeasured 0

proc result {target value limit verdict} {
  puts [format "%-26s %-46s %-22s %s" $target $value $limit $verdict]
  if {$verdict eq "FAIL"} { incr ::failed }
  if {$verdict eq "not measured"} { incr ::unmeasured }
}
proc verdict {condition} {
  expr {[uplevel 1 [list expr $condition]] ? "ok" : "FAIL"}
}
proc inst_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

puts "measure_targets: $odb_file ($parasitics)"
puts [format "%-26s %-46s %-22s %s" target measured limit verdict]

# Utilization
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cell_count 0
set slvt_count 0
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [inst_area $inst]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [inst_area $inst]}]
  } elseif {[$master getType] ni $physical && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [inst_area $inst]}]
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
  }
}
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set start_area [odb::dbDoubleProperty_find $block veu_start_cell_area]
if {$start_area eq "NULL"} {
  result "starting utilization" "no recorded synthesized area" "47% to 48%" "not measured"
} else {
  set start [expr {100 * ([$start_area getValue] + $tap_area + $macro_area) / $core_area}]
  result "starting utilization" [format "%.2f%%" $start] "48% set the outline at freeze" "--"
}
result "utilization, all" [format "%.2f%% (%.0f+%.0f+%.0f um2)" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}] \
  $cell_area $tap_area $macro_area] "none after the start" "--"
result "utilization, cells alone" [format "%.2f%% of %.0f um2 core" [expr {100 * $cell_area / $core_area}] $core_area] "none after the start" "--"

# Outline
set core_aspect [expr {$core_height / $core_width}]
set die_aspect [expr {double([$die dy]) / [$die dx]}]
result "aspect ratio, core" [format "%.3f (%.2f x %.2f um)" $core_aspect $core_width $core_height] "4.00 within 1%" \
  [verdict {abs($core_aspect - 4.0) < 0.04}]
result "aspect ratio, die" [format "%.3f" $die_aspect] "4.00 within 1%" [verdict {abs($die_aspect - 4.0) < 0.04}]

# Threshold voltage
set slvt_share [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 100.0}]
result "SLVT share of cells" [format "%.2f%% (%d of %d)" $slvt_share $slvt_count $cell_count] "at most 35%" \
  [verdict {$cell_count > 0 && $slvt_share <= 35.0}]

# Clock insertion and skew
# We take the network latency of every register clock pin, rising edge,
# without the 5% derates, so that the spread is the tree's own.
# The specification's target: at most 60 ps across all clk registers at SS
set clk_skew_limit 60.0
set tree_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clktrunk|clktap)} [$inst getName]]} { incr tree_cells }
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock {clk ring_clk} {
  foreach scene {slow fast} {
    set corner [dict get {slow SS fast FF} $scene]
    if {$tree_cells == 0} {
      result "$clock insertion, $corner" "no clock tree in the database" "none stated" "not measured"
      continue
    }
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $scene -digits 1
    set report [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s+([-0-9.]+) skew} $report -> minimum maximum skew]} {
      result "$clock insertion, $corner" "latency report not parsed" "none stated" "not measured"
      continue
    }
    result "$clock insertion, $corner" "$minimum to $maximum ps" "none stated" "--"
    if {$clock eq "clk" && $corner eq "SS"} {
      result "$clock skew, $corner" "$skew ps" "at most $clk_skew_limit ps" [verdict {$skew <= $clk_skew_limit}]
    } else {
      result "$clock skew, $corner" "$skew ps" "none stated" "--"
    }
  }
}

# Pin sides
set edge_rules {
  top    {bnd_* int_* scan_* clk rst_n ring_clk ring_rst_n}
  bottom {dma_* prm_*}
  west   {ring_in_*}
  east   {ring_out_*}
}
set misplaced {}
set signal_pins 0
set pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $edge_rules {
    foreach pattern $patterns {
      if {$side eq "" && [string match $pattern $name]} { set side $edge }
    }
  }
  set boxes {}
  foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
  if {$side eq "" || [llength $boxes] == 0} { lappend misplaced $name; continue }
  foreach box $boxes {
    lappend pin_layers [[$box getTechLayer] getRoutingLevel]
    switch $side {
      top    { set on_edge [expr {[$box yMax] == [$die yMax]}] }
      bottom { set on_edge [expr {[$box yMin] == [$die yMin]}] }
      west   { set on_edge [expr {[$box xMin] == [$die xMin]}] }
      east   { set on_edge [expr {[$box xMax] == [$die xMax]}] }
    }
    if {!$on_edge} { lappend misplaced $name }
  }
}
set misplaced [lsort -unique $misplaced]
result "pin sides" "[llength $misplaced] of $signal_pins off their edge" "0" [verdict {$signal_pins > 0 && [llength $misplaced] == 0}]
if {[llength $misplaced]} { puts "  off their edge: [lrange $misplaced 0 9]" }

# SRAM orientation, pins facing the centre
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  incr srams
  set box [$inst getBBox]
  set edge [expr {[$box xMin] == [$core xMin] ? "west" : ([$box xMax] == [$core xMax] ? "east" : "inside")}]
  set wanted [dict get {west MY east R0 inside "on an edge"} $edge]
  result "SRAM orientation" "[$inst getName] [$inst getOrient], $edge" $wanted [verdict {[$inst getOrient] eq $wanted}]
}
if {$srams != 4} { result "SRAM count" $srams 4 FAIL }

# Routing layers of signal wires and pins
set max_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set routed 0
set above {}
set top_level 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer eq "NULL"} continue
    set level [$layer getRoutingLevel]
    if {$level > $top_level} { set top_level $level }
    if {$level > $max_level && [$net getName] ni $above} { lappend above [$net getName] }
  }
}
if {$routed == 0} {
  result "signal wire layers" "no signal wires in the database" "M1 to $max_routing_layer" "not measured"
} else {
  result "signal wire layers" "$routed nets, top M$top_level, [llength $above] above" "M1 to $max_routing_layer" \
    [verdict {[llength $above] == 0}]
  if {[llength $above]} { puts "  above $max_routing_layer: [lrange $above 0 9]" }
}
set pin_top [tcl::mathfunc::max 0 {*}$pin_layers]
result "signal pin layers" "top M$pin_top" "M1 to $max_routing_layer" [verdict {$pin_top > 0 && $pin_top <= $max_level}]

# Verdict
if {$failed} {
  puts "measure_targets: FAIL ($failed missed, $unmeasured not measured)"
  exit 1
}
if {$unmeasured} {
  puts "measure_targets: FAIL ($unmeasured not measured in this database)"
  exit 1
}
puts "measure_targets: PASS"
