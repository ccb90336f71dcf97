# Scan netlist and chain lengths from a placed database

set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_BUILD)
read_db $odb_file
set block [ord::get_db_block]

# Netlist without physical-only cells
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $out_dir/scan_netlist.v
puts "scan_shift: netlist written without [join $physical {, }]"

# Chain walk
# Each chain is followed from scan_in through SI and QN, and through any
# buffer or inverter that repair put on the way, to scan_out. Inverters
# count into the polarity as well as the flops. A QN also drives functional
# logic, so only the branches that end on an SI pin or the port are kept.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# Next flops on the chain from a net, each with the inverters on its way,
# and the inverters on the way to the port if the net reaches it
proc scan_next {net port} {
  set found {}
  set at_port ""
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverters
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set at_port $inverters }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inverters]
      } elseif {[is_repeater $inst]} {
        set step [string match INV* [[$inst getMaster] getName]]
        lappend pending [list [output_net $inst] [expr {$inverters + $step}]]
      }
    }
  }
  list $found $at_port
}

set chains [open $out_dir/chains.txt w]
set instance_count [llength [$block getInsts]]
set failed 0
set chain 0
while {[set in_term [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set out_port "scan_out\[$chain\]"
  set net [$in_term getNet]
  set flops 0
  set inverters 0
  set ok 0
  while {$flops <= $instance_count} {
    lassign [scan_next $net $out_port] next at_port
    if {$at_port ne ""} {
      incr inverters $at_port
      set ok 1
      break
    }
    if {[llength $next] != 1} break
    lassign [lindex $next 0] flop step
    incr flops
    incr inverters $step
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ok} {
    puts "scan_shift: chain $chain does not run from scan_in\[$chain\] to $out_port ($flops flops traced)"
    set failed 1
  }
  puts $chains "$chain $flops $inverters"
  puts "scan_shift: chain $chain traced, $flops flops, $inverters inverters"
  incr chain
}
close $chains
if {$chain == 0 || $failed} { exit 1 }
