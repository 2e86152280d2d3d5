# Lane tile edge clock offsets and repair

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Find the registers at each edge
proc edge_registers { pins } {
  set names {}
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { $inst != "NULL" && [$inst findITerm CLK] != "NULL" } {
      dict set names [$inst getName] 1
    }
  }
  return $names
}
set chain_in [get_ports {job_in* res_in* ctl_in}]
set chain_out [get_ports {job_out* res_out* ctl_out}]
set west [edge_registers [get_fanout -from $chain_in -endpoints_only -flat]]
set east [edge_registers [get_fanin -to $chain_out -startpoints_only -flat]]
puts "Edge offsets: [dict size $west] west registers, [dict size $east] east registers"

# Collect the leaf nets of the tree with their register clock pins
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "CLK" &&
         ![string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] > 0 } {
    lappend leaves [list $net $sinks]
  }
}

# Insert one buffer ahead of a group of clock pins, at the middle of the group
proc delay_clock_pins { iterms name } {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach iterm $iterms {
    set location [[$iterm getInst] getLocation]
    set x [expr { $x + [lindex $location 0] }]
    set y [expr { $y + [lindex $location 1] }]
  }
  set count [llength $iterms]
  set cell [expr { $count > 12 ? $::env(EDGE_DELAY_BUFFER_LARGE) : $::env(EDGE_DELAY_BUFFER) }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  $buffer setLocation [expr { $x / $count }] [expr { $y / $count }]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Delay the east registers by a buffer
# The tree builder balances every sink to one arrival and ignores pin latencies. A
# buffer behind each leaf makes the east registers late, and the west registers stay
# at the tree's arrival, a little before the mean.
set later 0
foreach leaf $leaves {
  lassign $leaf net sinks
  set east_sinks {}
  foreach iterm $sinks {
    if { [dict exists $east [[$iterm getInst] getName]] } {
      lappend east_sinks $iterm
    }
  }
  if { [llength $east_sinks] > 0 } {
    delay_clock_pins $east_sinks clock_east_[incr later]
  }
}
puts "Edge offsets: $later buffers for the east registers"
global_connect
detailed_placement
estimate_parasitics -placement

# Report the offsets at each edge against the mean
source /opt/signoff/sdc.tcl
set groups {west {} east {} all {}}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set seconds [lindex [dict values $corners] 0]
    dict lappend groups all $seconds
    foreach side {west east} {
      if { [dict exists [set $side] $name] } {
        dict lappend groups $side $seconds
      }
    }
  }
}
foreach side {all west east} {
  set values [dict get $groups $side]
  if { [llength $values] == 0 } {
    error "no clock arrivals found for the $side registers"
  }
  set mean [expr { [tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values] }]
  puts [format "Edge offsets: %s registers %d, mean %.1f ps, from %.1f to %.1f ps" $side [llength $values] \
    [expr { $mean * 1e12 }] [expr { [tcl::mathfunc::min {*}$values] * 1e12 }] [expr { [tcl::mathfunc::max {*}$values] * 1e12 }]]
}
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
