# Shetland-TLR top clock tree completion and repair

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source /opt/signoff/sdc.tcl

# Follow a clock net up to the register root, a clock gate or the port
proc clock_source { net } {
  while { 1 } {
    if { [$net getName] == [$::register_root_net getName] } {
      return registers
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return port
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      return gated
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return none
    }
  }
}

# Hang each SRAM clock pin on the nearest ungated leaf of the register tree
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getMTerm] getName] == "CLK" && [[[$iterm getInst] getMaster] getType] == "CORE" } {
      incr sinks
    }
  }
  if { $driver != "" && $sinks > 0 && [clock_source $net] == "registers" } {
    lappend leaves [list $net {*}[$driver getLocation]]
  }
}
if { [llength $leaves] == 0 } {
  error "no leaf of the register tree found"
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr { abs($x - [$box xMin]) + abs($y - [$box yMin]) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
estimate_parasitics -placement

# Measure the mean latency of the top's registers and of the tile clock pins
proc register_latency {} {
  set skip [::clock_arrival::macros]
  set values {}
  dict for {clock pins} [::clock_arrival::latencies $skip] {
    dict for {pin corners} $pins {
      lappend values [dict get $corners slow]
    }
  }
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e12 }]
}
proc tile_pin_latency {} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "lane_tile" } {
      continue
    }
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      lappend values [dict get $corners slow]
    }
  }
  return [list [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e12 }] \
    [expr { [tcl::mathfunc::min {*}$values] * 1e12 }] [expr { [tcl::mathfunc::max {*}$values] * 1e12 }]]
}

# Read the tile's own mean insertion at the slow corner, written with its views
set insertion_file $::env(TILE_VIEWS)/lane_tile_slow.insertion
if { ![file exists $insertion_file] } {
  error "tile insertion file $insertion_file not found"
}
set channel [open $insertion_file]
set tile_insertion [string trim [read $channel]]
close $channel

# Delay the register tree so that the top's registers meet the tile flops
# The tile tree is longer than the register tree, so its flops would otherwise clock
# well after the top's. The register tree stays under the divided clock's cap, because
# the AXI registers hang on it.
set register_mean [register_latency]
lassign [tile_pin_latency] pin_mean pin_min pin_max
set target [expr { min($pin_mean + $tile_insertion, $::env(REGISTER_TREE_CAP_PS)) }]
puts [format "Clock tree: registers %.1f ps, tile pins %.1f ps (%.1f to %.1f), tile flops %.1f ps, target %.1f ps" \
  $register_mean $pin_mean $pin_min $pin_max [expr { $pin_mean + $tile_insertion }] $target]
set root_input [[[$block findInst clock_register_root] findITerm A] getNet]
set added 0
while { $register_mean < $target } {
  incr added
  insert_buffer -buffer_cell $::env(REGISTER_DELAY_BUFFER) -net [get_nets [$root_input getName]] \
    -load_pins [get_pins clock_register_root/A] -buffer_name clock_register_delay_$added \
    -net_name clock_register_delay_${added}_net
  set root_input [[[$block findInst clock_register_root] findITerm A] getNet]
  $root_input setSigType CLOCK
  estimate_parasitics -placement
  set previous $register_mean
  set register_mean [register_latency]
  if { $register_mean - $previous < 1 } {
    error "delay buffer $added added no latency"
  }
  if { $added > 40 } {
    error "register tree not delayed to its target after 40 buffers"
  }
}
puts [format "Clock tree: %d delay buffers, registers at %.1f ps" $added $register_mean]
detailed_placement
estimate_parasitics -placement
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
