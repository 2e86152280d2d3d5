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
set ::tile_insertion $tile_insertion

# Bring the tile flops and the west and east register trees to one latency
# Sign-off holds every register on a port path within 5% of the period of their mean, and the
# intake's registers in the west end, the drain's in the east strip and the tile flops trade
# data every cycle. The east tree is the latest of the three by nature, since its trunk runs
# the width of the die (top-c08: tile flops 632 ps, west registers 324 ps, east 822 ps), so
# the other two are delayed to it: the west tree and the tile tree by buffers ahead of their
# roots. The AXI tree is brought to the same latency: held at the divided clock's 420 ps cap
# (top-d01, placement and tree), its scissor capture registers launched 430 ps before the
# dispatcher's registers, and the hold buffers that this took put the scissor paths 223 ps
# over the period. A tree already later than its target gets no buffer.
# Match the two rows' tile pins
# The rows' trunks take the same number of stages, but the upper row's is longer by its rise in
# the west end (24 ps later at the tree step, exploratory). The earlier row's top nodes take the
# buffer size that brings the rows closest, level by level from the top, and delay buffers only
# where that leaves more than half a delay step; one delay buffer there overshot by 11 ps.
source $::env(PROJECT_ROOT)/flow/tiler/clock_procs.tcl
proc row_pin_latency { row } {
  sta::worst_slack_cmd max
  set bottoms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "lane_tile" } {
      dict set bottoms [[$inst getBBox] yMin] 1
    }
  }
  set bottom [lindex [lsort -integer [dict keys $bottoms]] $row]
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "lane_tile" || [[$inst getBBox] yMin] != $bottom } {
      continue
    }
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      lappend values [dict get $corners slow]
    }
  }
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e12 }]
}
set rows_before [list [row_pin_latency 0] [row_pin_latency 1]]
set early [expr { [lindex $rows_before 0] < [lindex $rows_before 1] ? 0 : 1 }]
set late [expr { 1 - $early }]
proc row_gap {} {
  return [expr { abs([row_pin_latency 1] - [row_pin_latency 0]) }]
}
set node [[ord::get_db_block] findInst [lindex $::tile_top_nodes $early]]
set level [regsub {^clock_tile_r[01]_(l[0-9]+)_.*$} [$node getName] {\1}]
set level_number [string range $level 1 end]
foreach depth [list $level_number [expr { $level_number - 1 }]] {
  set nodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match clock_tile_r${early}_l${depth}_* [$inst getName]] } {
      lappend nodes $inst
    }
  }
  set best [[[lindex $nodes 0] getMaster] getName]
  set best_gap [row_gap]
  foreach cell $::env(ROW_MATCH_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    foreach inst $nodes {
      $inst swapMaster $master
    }
    estimate_parasitics -placement
    if { [row_gap] < $best_gap } {
      set best $cell
      set best_gap [row_gap]
    }
  }
  foreach inst $nodes {
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  estimate_parasitics -placement
  puts [format "Clock tree: row %d level %d nodes take %s, rows %.1f ps apart" $early $depth $best $best_gap]
}
set added 0
while { [row_pin_latency $late] - [row_pin_latency $early] > $::env(REGISTER_DELAY_STEP_PS) / 2.0 } {
  if { $added >= 10 } {
    error "the tile rows not matched after 10 delay buffers"
  }
  delay_root [lindex $::tile_top_nodes $early] [incr added] $::env(REGISTER_DELAY_BUFFER) 0
}
puts [format "Clock tree: rows' tile pins at %.1f and %.1f ps, %d delay buffers ahead of row %d, now %.1f and %.1f ps" \
  {*}$rows_before $added $early [row_pin_latency 0] [row_pin_latency 1]]

lassign [tile_pin_latency] pin_mean pin_min pin_max
set tile_flops [expr { $pin_mean + $tile_insertion }]
puts [format "Clock tree: tile pins %.1f ps (%.1f to %.1f), tile flops %.1f ps" $pin_mean $pin_min $pin_max $tile_flops]
set means [register_latency]
dict for {root mean} $means {
  puts [format "Clock tree: %s registers at %.1f ps" $root $mean]
}
set matched_roots {clock_axi_root_net clock_scissor_root_net clock_snapshot_root_net}
proc boundary_offset { root_net } {
  if { [string match clock_west_launch_root* $root_net] } {
    return $::env(BOUNDARY_OFFSET_PS)
  }
  if { [string match clock_east_landing_root* $root_net] } {
    return [expr { -$::env(BOUNDARY_OFFSET_PS) }]
  }
  return 0
}
set common $tile_flops
dict for {root mean} $means {
  if { $root ni $matched_roots && $root ne "" && [boundary_offset $root] == 0 } {
    set common [expr { max($common, $mean + $::env(REGISTER_EARLY_PS)) }]
  }
}
puts [format "Clock tree: tile flops and register trees brought to %.1f ps" $common]

proc tile_flop_latency {} {
  return [expr { [lindex [tile_pin_latency] 0] + $::tile_insertion }]
}
proc root_latency { root_net_name } {
  return [dict get [register_latency] $root_net_name]
}

# The tile pins stay under their own target even where another tree stands later
set tile_target [expr { min($common, $::env(TILE_PIN_TARGET_PS) + $tile_insertion) }]
spine_to clock_tile_root $tile_target tile_flop_latency
lassign [tile_pin_latency] pin_mean pin_min pin_max
puts [format "Clock tree: tile pins at %.1f ps (%.1f to %.1f), tile flops %.1f ps against %.1f ps" \
  $pin_mean $pin_min $pin_max [expr { $pin_mean + $tile_insertion }] $common]
proc channel_latency { roots } {
  set means [register_latency]
  set values {}
  foreach root $roots {
    lappend values [dict get $means $root]
  }
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] }]
}
foreach {head roots} $::channel_feeds {
  spine_to $head $common [list channel_latency $roots]
}
# The boundary registers are placed against the tile flops that they trade data with, and not
# against the common latency: where the tile pins are held to their own target the tile flops
# stand earlier than the other trees, and at the common latency plus the offset the launching
# registers stood at 611 ps at the tree step, past the 595 ps for any flop (top-e04a).
foreach root_net $::register_root_nets {
  if { $root_net in $matched_roots } {
    continue
  }
  set target [expr { $common - $::env(REGISTER_EARLY_PS) }]
  if { [boundary_offset $root_net] != 0 } {
    set target [expr { $tile_target + [boundary_offset $root_net] }]
  }
  spine_to [regsub {_net$} $root_net ""] $target [list root_latency $root_net]
}

# The AXI tree, the scissor and snapshot registers and the port registers are balanced in a
# session of their own at the slow corner (balance.tcl)
# With both corners loaded here, axi_clk took the fast corner's latency up to the divider's
# clock gate at the slow corner too: this step read the axi_clk registers at 842.3 ps on top-d04,
# where a session with the slow corner alone reads 959.5 ps on the same database and sign-off
# 994.3 ps after routing. The AXI root, matched here, then carried 11 trunk stages too many.

# Setup and hold are repaired after this step, one corner a session (hold_repair.tcl)
# With both corners loaded, axi_clk gets one corner's latency up to the divider at the other
# too, which showed setup misses of 234 ps between the AXI registers and the counters at the
# global route of top-d02 and a 514 ps hold miss that single-corner timing puts at 46 ps.
clock_tree_rule
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
