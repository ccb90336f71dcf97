# Scan: swap flops to SDFH, stitch nine chains by placement

source [file join [file dirname [info script]] settings.tcl]
load_stage 3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap to scan flops
# SDFH of the same drive replaces every DFFHQN. It has QN only, so the
# chains invert at every stage. odb's swapMaster refuses masters with more
# pins, so each flop is recreated under its own name on its own nets.
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} { error "scan: no SDFHx$drive for [$inst getName]" }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    lappend scan_flops $scan_flop
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $name]} {
    error "scan: [$inst getName] is a $name, which has no scan twin here"
  }
}
puts "scan: [llength $scan_flops] flops swapped"

# Scan enable to every SE
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $scan_flops {
  [$inst findITerm SE] connect $scan_enable
}

# Clock of each flop, traced back through clock gates and buffers to a port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs $term }
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      if {[llength $inputs] != 1} break
      set clock_input [lindex $inputs 0]
    }
    set net [$clock_input getNet]
  }
  error "scan: clock of [[$iterm getInst] getName] does not reach a port"
}

# Synthesis buffers
# Synthesis buffered the select and source nets without knowing where
# their loads would be, so that a select buffer's ten loads lay anywhere in
# the column. They are removed here, and repair_design buffers the nets
# again once the loads are placed.
remove_buffers

# A rough placement to stitch by
# The operand muxes need more wire than their cell area suggests, so the
# placer inflates cells where its own estimate of routing demand is high.
global_placement -density $place_density -routability_driven

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc port_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Flops by clock, with their centres
set core_flops {}
set ring_flops {}
foreach inst $scan_flops {
  set entry [list $inst {*}[centre $inst]]
  switch [clock_port [$inst findITerm CLK]] {
    clk      { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default  { error "scan: [$inst getName] is clocked from neither clk nor ring_clk" }
  }
}

# Chain order
# Each chain first takes the flops nearest its scan_in and scan_out pins,
# which sit in the control band. The other core flops are cut by x into one
# strip per chain, and the chain runs down the west half of its strip and up
# the east half. No chain may end on a synchronizer's first stage, whose
# output must reach only the second stage.
proc nearest {entries point {exclude {}}} {
  set best ""
  set best_distance 1e9
  foreach entry $entries {
    set inst [lindex $entry 0]
    if {$inst in $exclude} continue
    set d [distance [lrange $entry 1 2] $point]
    if {$d < $best_distance} { set best $entry; set best_distance $d }
  }
  if {$best eq ""} { error "scan: no flop left to end a chain on" }
  return $best
}
proc first_stages {entries} {
  set found {}
  foreach entry $entries {
    if {[string match *first_stage* [[lindex $entry 0] getName]]} { lappend found [lindex $entry 0] }
  }
  return $found
}
proc without {entries taken} {
  set kept {}
  foreach entry $entries {
    if {[lindex $entry 0] ni $taken} { lappend kept $entry }
  }
  return $kept
}
proc u_order {entries} {
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  set west [lsort -real -decreasing -index 2 [lrange $entries 0 [expr {$half - 1}]]]
  set east [lsort -real -index 2 [lrange $entries $half end]]
  set order {}
  foreach entry [concat $west $east] { lappend order [lindex $entry 0] }
  return $order
}

set ends {}
set taken [first_stages $core_flops]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [lindex [nearest $core_flops [port_centre "scan_in\[$chain\]"] $taken] 0]
  lappend taken $first
  set last [lindex [nearest $core_flops [port_centre "scan_out\[$chain\]"] $taken] 0]
  lappend taken $last
  lappend ends [list $first $last]
}
set rest [lsort -real -index 1 [without $core_flops [concat {*}$ends]]]
set count [llength $rest]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set from [expr {$chain * $count / $scan_chain_count}]
  set to [expr {($chain + 1) * $count / $scan_chain_count - 1}]
  lassign [lindex $ends $chain] first last
  lappend chains [list $chain clk [concat $first [u_order [lrange $rest $from $to]] $last]]
}

set chain $scan_chain_count
set first [lindex [nearest $ring_flops [port_centre "scan_in\[$chain\]"] [first_stages $ring_flops]] 0]
set last [lindex [nearest $ring_flops [port_centre "scan_out\[$chain\]"] [concat $first [first_stages $ring_flops]]] 0]
lappend chains [list $chain ring_clk [concat $first [u_order [without $ring_flops [list $first $last]]] $last]]

# Stitching
# scan_out leaves synthesis tied low, so the tie is taken off each port
# before the chain end drives it.
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain clock scan_in scan_out position instance"
foreach entry $chains {
  lassign $entry chain clock order
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_term connect $in_net
  }
  set previous $in_net
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      [$inst findITerm QN] connect $previous
    }
    puts $chain_file "$chain $clock scan_in\[$chain\] scan_out\[$chain\] $position [$inst getName]"
    incr position
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_term getNet]
  if {$tie_net ne "NULL"} {
    $out_term disconnect
    if {[llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
      foreach term [$tie_net getITerms] { odb::dbInst_destroy [$term getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  $out_term connect $previous

  set head [distance [centre [lindex $order 0]] [port_centre "scan_in\[$chain\]"]]
  set tail [distance [centre [lindex $order end]] [port_centre "scan_out\[$chain\]"]]
  puts [format "scan: chain %d on %s, %d flops, ends %.1f and %.1f um from its pins" \
    $chain $clock [llength $order] $head $tail]
}
close $chain_file

write_db $build_dir/4_scan.odb
