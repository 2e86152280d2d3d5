# Shetland-TLR top clock tree completion and repair

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source /opt/signoff/sdc.tcl

# Hold the clock gates' test enables as sign-off does
# The scan enable is left free in the flow so that the shift paths get hold repair, but
# its gating checks at the clock gates hold only in the shift mode, where every gate is
# open, and would otherwise steer the repair.
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set_case_analysis 0 [get_pins [$inst getName]/SE]
  }
}

# Follow a clock net up to a register root, through buffers and clock gates
proc clock_root { net gated_name } {
  upvar $gated_name gated
  set gated 0
  while { 1 } {
    if { [lsearch -exact $::register_root_nets [$net getName]] >= 0 } {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif { [$driver findITerm A] != "NULL" } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
}

estimate_parasitics -placement

# Measure the mean latency of the registers on each register tree, and of the tile clock pins
proc register_latency {} {
  set skip [::clock_arrival::macros]
  set totals {}
  dict for {clock pins} [::clock_arrival::latencies $skip] {
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set root [clock_root [$iterm getNet] gated]
      dict lappend totals $root [dict get $corners slow]
    }
  }
  set means {}
  dict for {root values} $totals {
    dict set means $root [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e12 }]
  }
  return $means
}
proc tile_pin_latency {} {
  sta::worst_slack_cmd max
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

# Delay the register trees toward the tile flops
# The tile flops clock after the top's own registers. The west and east trees are
# brought to REGISTER_EARLY_PS before their mean latency, which the paths into the
# first tiles and out of the last ones share, and the AXI tree to its cap less one
# step. A tree already later than its target gets no buffer.
lassign [tile_pin_latency] pin_mean pin_min pin_max
set tile_flops [expr { $pin_mean + $tile_insertion }]
puts [format "Clock tree: tile pins %.1f ps (%.1f to %.1f), tile flops %.1f ps" $pin_mean $pin_min $pin_max $tile_flops]
dict for {root mean} [register_latency] {
  puts [format "Clock tree: %s registers at %.1f ps" $root $mean]
}
set targets [dict create clock_core_root [expr { $tile_flops - $::env(REGISTER_EARLY_PS) }] \
  clock_east_root [expr { $tile_flops - $::env(REGISTER_EARLY_PS) }] \
  clock_axi_root [expr { $::env(AXI_TREE_CAP_PS) - $::env(REGISTER_DELAY_STEP_PS) }]]
dict for {root_name target} $targets {
  set root_net [[[$block findInst $root_name] findITerm Y] getNet]
  set added 0
  while { [dict get [register_latency] [$root_net getName]] < $target - $::env(REGISTER_DELAY_STEP_PS) / 2.0 } {
    incr added
    set input [[[$block findInst $root_name] findITerm A] getNet]
    insert_buffer -buffer_cell $::env(REGISTER_DELAY_BUFFER) -net [get_nets [$input getName]] \
      -load_pins [get_pins $root_name/A] -buffer_name ${root_name}_delay_$added \
      -net_name ${root_name}_delay_${added}_net
    [[[$block findInst $root_name] findITerm A] getNet] setSigType CLOCK
    estimate_parasitics -placement
    if { $added > 40 } {
      error "$root_name not delayed to its target after 40 buffers"
    }
  }
  puts [format "Clock tree: %d delay buffers ahead of %s, registers at %.1f ps against %.1f ps" $added $root_name \
    [dict get [register_latency] [$root_net getName]] $target]
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold, and legalize
repair_timing_helper -setup
estimate_parasitics -placement
# Hold repair stops at the resizer's buffer cap (RSZ-0060) with misses left; the buffers it
# placed stay, and the misses are left to sign-off's report.
if { [catch { repair_timing_helper -hold } message] } {
  puts "Clock tree: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
