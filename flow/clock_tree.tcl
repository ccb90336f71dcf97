# clk tree of veu_slice: trunk, band taps, clock gates by their registers, leaf clusters
#
# The tree is built by structure so that every clk register sits at the same
# depth. A binary trunk runs down the centre line from the clk pin and ends in
# 16 taps, one for each lane half of eight bands of 34 um, each trunk end
# reaching its taps through a level of tap drivers. Each tap drives the
# clock gates of its region and one group buffer for the ungated registers
# there, which matches the gate's delay. Below a gate or a group buffer, one
# level of leaf buffers drives clusters of up to 16 registers. The stock tree
# builder (run r21) put the gates on a macro tree of their own and balanced it
# against the register tree with chains of delay buffers, which spread the
# insertion delay over 165 ps at SS.

# Settings
# Eight bands of 34 um and two lane halves give 16 taps. A leaf buffer
# drives up to 16 registers within 20 um, a gate or a group buffer up to
# four leaves within 16 um, a tap up to ten gates and group buffers within
# its band, and a tap driver up to six taps within 24 um. Gates are sized
# by their leaves (ICGx1 for one, ICGx3 to ICGx5 for two to four), which
# brought their mean delays within 15 ps of each other (run r27), and
# the group buffer is the smallest, so that its delay matches a gate's.
set band_count 8
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_repeater_distance 70.0
set tap_buffer BUFx24_ASAP7_75t_L
set tap_driver BUFx24_ASAP7_75t_L
set tap_driver_loads 6
set tap_driver_diameter 24.0
set group_buffer BUFx2_ASAP7_75t_L
set leaf_buffer BUFx12f_ASAP7_75t_L
set leaf_cluster_size 16
set leaf_cluster_diameter 20.0
set gate_leaves 4
set tap_loads 10
set gate_masters {ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_diameter 16.0
set tap_diameter 34.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} { expr {round($value * $::dbu)} }

proc term_xy {term} {
  lassign [$term getAvgXY] ok x y
  if {!$ok} {
    lassign [[$term getInst] getLocation] x y
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc clock_buffer {name master x y input_net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

# Clusters by recursive halving of the bounding box along its longer side,
# until each holds at most the limit and spans at most the diameter. Halving
# the box rather than the count keeps a few far registers of a net (a tag
# register by the issue logic, say) out of the cluster of the rest. Items are
# {x y payload}.
proc clusters {items limit diameter} {
  if {![llength $items]} { return {} }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $low_x}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - $low_y}]
  if {[llength $items] <= $limit && max($width, $height) <= $diameter} { return [list $items] }
  if {$width > $height} {
    set axis 0
    set cut [expr {$low_x + $width / 2.0}]
  } else {
    set axis 1
    set cut [expr {$low_y + $height / 2.0}]
  }
  set low {}
  set high {}
  foreach item $items {
    if {[lindex $item $axis] <= $cut} { lappend low $item } else { lappend high $item }
  }
  if {![llength $low] || ![llength $high]} {
    set half [expr {[llength $items] / 2}]
    set low [lrange $items 0 [expr {$half - 1}]]
    set high [lrange $items $half end]
  }
  return [concat [clusters $low $limit $diameter] [clusters $high $limit $diameter]]
}

proc term_items {terms} {
  set items {}
  foreach term $terms { lappend items [concat [term_xy $term] [list $term]] }
  return $items
}

proc payloads {items} {
  set result {}
  foreach item $items { lappend result [lindex $item 2] }
  return $result
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Leaf level: a buffer at the centre of each cluster of sinks, fed by net
proc leaf_level {prefix leaf_clusters net} {
  set index 0
  foreach cluster $leaf_clusters {
    lassign [centroid $cluster] x y
    set terms [payloads $cluster]
    foreach term $terms { $term disconnect }
    set leaf_net [clock_buffer "${prefix}_leaf_$index" $::leaf_buffer $x $y $net]
    foreach term $terms { $term connect $leaf_net }
    incr index
  }
  return $index
}

# Buffers that placement left on clock nets
# repair_design and repair_timing see the gated clock nets as long wires
# before the tree exists, and buffer them (r21 had one between a drain
# store's gate and its registers). They come out before the tree is built.
proc remove_clock_buffers {net} {
  set removed 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr removed [remove_clock_buffers [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      incr removed [remove_clock_buffers $output]
      set loads [$output getITerms]
      odb::dbInst_destroy $inst
      foreach load $loads {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbNet_destroy $output
      incr removed
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      error "clock tree: inverter [$inst getName] on clock net [$net getName]"
    }
  }
  return $removed
}

set clock_net [[$block findBTerm clk] getNet]
puts "clock tree: [remove_clock_buffers $clock_net] buffers removed from clk nets"

# Sinks of clk
set gates {}
set ungated {}
foreach term [$clock_net getITerms] {
  if {![$term isInputSignal]} continue
  set master [[$term getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates [$term getInst]
  } else {
    lappend ungated $term
  }
}
puts "clock tree: [llength $gates] clock gates and [llength $ungated] ungated sinks on clk"

# Gated sinks
set gated_sinks [dict create]
foreach gate $gates {
  set sinks {}
  foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$term isInputSignal]} continue
    if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
      error "clock tree: [[$term getInst] getName] is a gate behind the gate [$gate getName]"
    }
    lappend sinks $term
  }
  dict set gated_sinks [$gate getName] $sinks
}

# Trunk
# A binary trunk from the middle of the column reaches eight band centres
# with equal wire on every branch, and each band centre splits into a west
# and an east tap in the middle of its lane half. The pin's wire down to the
# middle is shared by every register. Repeaters on the long branches keep
# the slew low and stay in the same place on both sides.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_bottom [$core yMin]
set band_height [expr {double([$core dy]) / $band_count}]
set quarter_width [expr {[$core dx] / 4}]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set mid_y [expr {round($core_bottom + $band_height * $band_count / 2)}]

foreach term [$clock_net getITerms] { $term disconnect }
set net $clock_net
set top_y [expr {[$core yMax] - [um 1.0]}]
set net [clock_buffer clktrunk_root $trunk_buffer $pin_x $top_y $net]
set repeaters [expr {int(ceil(double($top_y - $mid_y) / [um $trunk_repeater_distance])) - 1}]
for {set step 1} {$step <= $repeaters} {incr step} {
  set y [expr {$top_y - ($top_y - $mid_y) * $step / ($repeaters + 1)}]
  set net [clock_buffer "clktrunk_spine_$step" $trunk_buffer $centre_x $y $net]
}
set net [clock_buffer clktrunk_mid $trunk_buffer $centre_x $mid_y $net]

# Halving: each level splits every branch point into two, half a span apart
set points [list [list $mid_y $net]]
set span [expr {$band_height * $band_count}]
set level 0
while {$span > $band_height * 1.5} {
  incr level
  set span [expr {$span / 2}]
  set next {}
  foreach point $points {
    lassign $point y net
    foreach direction {-1 1} side {low high} {
      set branch_y [expr {round($y + $direction * $span / 2)}]
      set branch_net $net
      set length [expr {$span / 2}]
      set repeaters [expr {int(ceil($length / [um $trunk_repeater_distance])) - 1}]
      for {set step 1} {$step <= $repeaters} {incr step} {
        set repeater_y [expr {round($y + $direction * $length * $step / ($repeaters + 1))}]
        set branch_net [clock_buffer "clktrunk_l${level}_[llength $next]_r$step" $trunk_buffer \
          $centre_x $repeater_y $branch_net]
      }
      set branch_net [clock_buffer "clktrunk_l${level}_[llength $next]" $trunk_buffer \
        $centre_x $branch_y $branch_net]
      lappend next [list $branch_y $branch_net]
    }
  }
  set points $next
}
# Each trunk end drives the tap drivers of its band, at their size
foreach point $points {
  [[net_driver [lindex $point 1]] getInst] swapMaster [$db findMaster $tap_driver]
}
if {[llength $points] != $band_count} {
  error "clock tree: trunk ends in [llength $points] points, expected $band_count"
}

# Taps, one for each lane half of every band
set taps {}
foreach point [lsort -integer -index 0 $points] {
  lassign $point y net
  set band [llength $taps]
  foreach side {west east} direction {-1 1} {
    set x [expr {$centre_x + $direction * $quarter_width}]
    set tap_net [clock_buffer "clktap_[expr {[llength $taps] / 2}]_$side" $tap_buffer $x $y $net]
    lappend taps [list $x $y $tap_net]
  }
}
set taps [lsort -integer -index 1 $taps]

proc nearest_tap {x y} {
  set best ""
  set best_distance 1e30
  foreach tap $::taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($x - $tap_x) + 2.0 * abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Gates by their registers
# The registers of a gate are clustered into leaves, and each group of up to
# four leaves gets a gate of its own, a copy of the synthesized one on the
# same enables, placed at the centre of its leaves and sized to their count.
# Every gate then drives the same load for its size, so gated registers sit
# one gate and one leaf below their tap whatever the size of their stage (the FMA's product stage has
# 227 registers, most stages 32).
set leaf_count 0
set copies 0
foreach gate $gates {
  set leaf_clusters [clusters [term_items [dict get $gated_sinks [$gate getName]]] \
    $leaf_cluster_size [um $leaf_cluster_diameter]]
  set leaf_items {}
  foreach cluster $leaf_clusters { lappend leaf_items [concat [centroid $cluster] [list $cluster]] }
  set index 0
  foreach group [clusters $leaf_items $gate_leaves [um $gate_diameter]] {
    if {$index == 0} {
      set group_gate $gate
    } else {
      set group_gate [odb::dbInst_create $block [$gate getMaster] "clkgate_[$gate getId]_$index"]
      foreach pin {ENA SE} { [$group_gate findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      set copy_net [odb::dbNet_create $block "clkgate_[$gate getId]_${index}_net"]
      $copy_net setSigType CLOCK
      [$group_gate findITerm GCLK] connect $copy_net
      incr copies
    }
    $group_gate swapMaster [$db findMaster [lindex $gate_masters [expr {[llength $group] - 1}]]]
    lassign [centroid $group] x y
    $group_gate setLocation [expr {$x - [[$group_gate getMaster] getWidth] / 2}] $y
    $group_gate setPlacementStatus PLACED
    [$group_gate findITerm CLK] connect [nearest_tap $x $y]
    incr leaf_count [leaf_level "clkleaf_[$gate getId]_$index" [payloads $group] \
      [[$group_gate findITerm GCLK] getNet]]
    incr index
  }
}

# Ungated sinks: a group buffer in place of the gate, then leaves
set by_tap [dict create]
foreach term $ungated {
  lassign [term_xy $term] x y
  dict lappend by_tap [nearest_tap $x $y] $term
}
set group_count 0
dict for {tap_net terms} $by_tap {
  set leaf_clusters [clusters [term_items $terms] $leaf_cluster_size [um $leaf_cluster_diameter]]
  set leaf_items {}
  foreach cluster $leaf_clusters { lappend leaf_items [concat [centroid $cluster] [list $cluster]] }
  foreach group [clusters $leaf_items $gate_leaves [um $gate_diameter]] {
    lassign [centroid $group] x y
    set group_net [clock_buffer "clkgroup_$group_count" $group_buffer $x $y $tap_net]
    incr leaf_count [leaf_level "clkgroup_${group_count}" [payloads $group] $group_net]
    incr group_count
  }
}
# Dense regions
# The file's entry gates crowd two taps of the middle band (17 loads, where
# the memory band's taps have 4), which made those registers the latest.
# A tap with more than its share of loads is split: its loads are clustered
# again and each further cluster gets a tap of its own at its centre, fed
# from the same trunk end. A tap with no loads is taken out.
set tap_count [llength $taps]
foreach tap $taps {
  lassign $tap x y tap_net
  set loads {}
  foreach term [$tap_net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  set tap_inst [[net_driver $tap_net] getInst]
  if {![llength $loads]} {
    odb::dbInst_destroy $tap_inst
    odb::dbNet_destroy $tap_net
    incr tap_count -1
    continue
  }
  set load_clusters [clusters [term_items $loads] $tap_loads [um $tap_diameter]]
  set trunk_net [[$tap_inst findITerm A] getNet]
  set tap_name [$tap_inst getName]
  foreach cluster [lrange $load_clusters 1 end] {
    lassign [centroid $cluster] x y
    set terms [payloads $cluster]
    foreach term $terms { $term disconnect }
    set extra_net [clock_buffer "${tap_name}_[incr tap_count]" $tap_buffer $x $y $trunk_net]
    foreach term $terms { $term connect $extra_net }
  }
}

# Tap drivers
# A trunk end in the middle bands fed up to 29 taps across its band, and the
# slow edge of that net made the taps there 40 ps later than those of the
# memory band (run r26). Each trunk end now reaches its taps through one
# level of tap drivers, each with up to six taps, in every band alike, so
# that every register keeps the same depth.
set driver_count 0
foreach point $points {
  set trunk_net [lindex $point 1]
  set tap_inputs {}
  foreach term [$trunk_net getITerms] {
    if {[$term isInputSignal]} { lappend tap_inputs $term }
  }
  foreach cluster [clusters [term_items $tap_inputs] $tap_driver_loads [um $tap_driver_diameter]] {
    lassign [centroid $cluster] x y
    set terms [payloads $cluster]
    foreach term $terms { $term disconnect }
    set driver_net [clock_buffer "clktapdriver_$driver_count" $tap_driver $x $y $trunk_net]
    foreach term $terms { $term connect $driver_net }
    incr driver_count
  }
}
# Scan enable of the gates
# A gate moves to the centre of its leaves, and its copies take the
# synthesized gate's SE net, so SE pins ended up to 60 um from the scan_en
# buffer that drives them. Routed, those wires gave up to 402 ps of slew at
# SS where the placement estimate saw 250 ps, and repair_design never
# buffered them (run r28). Each gate therefore takes scan_en from the
# buffered net whose scan flops lie nearest to it.
set ::scan_port_net [[$block findBTerm scan_en] getNet]
proc carries_scan_enable {net} {
  while {$net ne $::scan_port_net} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}
set enable_points {}
set enable_checked [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} continue
  set name [$net getName]
  if {![dict exists $enable_checked $name]} {
    dict set enable_checked $name [carries_scan_enable $net]
  }
  if {![dict get $enable_checked $name]} continue
  lassign [[$inst findITerm SE] getAvgXY] ok x y
  lappend enable_points [list $x $y $net]
}
set moved_enables 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set term [$inst findITerm SE]
  set net [$term getNet]
  if {$net eq "NULL" || ![carries_scan_enable $net]} continue
  lassign [$inst getLocation] gate_x gate_y
  set best $net
  set best_distance inf
  foreach point $enable_points {
    lassign $point x y candidate
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    $term disconnect
    $term connect $best
    incr moved_enables
  }
}
puts "clock tree: $moved_enables gates take scan_en from a nearer buffer"

puts "clock tree: $tap_count taps, $driver_count tap drivers, [expr {[llength $gates] + $copies}] gates ($copies copies), $group_count group buffers, $leaf_count leaf buffers"
