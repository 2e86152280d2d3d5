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
lassign [tile_pin_latency] pin_mean pin_min pin_max
set tile_flops [expr { $pin_mean + $tile_insertion }]
puts [format "Clock tree: tile pins %.1f ps (%.1f to %.1f), tile flops %.1f ps" $pin_mean $pin_min $pin_max $tile_flops]
set means [register_latency]
dict for {root mean} $means {
  puts [format "Clock tree: %s registers at %.1f ps" $root $mean]
}
set common [expr { max($tile_flops, [dict get $means clock_core_root_net] + $::env(REGISTER_EARLY_PS), \
  [dict get $means clock_east_root_net] + $::env(REGISTER_EARLY_PS)) }]
puts [format "Clock tree: tile flops and register trees brought to %.1f ps" $common]

# Delay a root by stages that copy the east trunk
# The east tree's latency is mostly its trunk: buffers of the tile tree's kind, each driving
# the tile tree's spacing of wire. Delay buffers of one small cell beside a root gave the
# same latency at SS but about half of it at FF, where wire slows less than cells, so at FF
# the west tree stood 200 ps ahead of the east one and port skew was 74 ps (top-d01). Each
# stage here is therefore the trunk's buffer, placed alternately at the root and one spacing
# east of it, so that each stage drives the trunk's length of wire. A stage goes ahead of the
# root, on the net that feeds it. Stages lie on rows of their own above the roots.
set ::delay_stages 0
proc delay_root { root_name added cell away } {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  set input [[$root findITerm A] getNet]
  set name ${root_name}_delay_$added
  insert_buffer -buffer_cell $cell -net [get_nets [$input getName]] \
    -load_pins [get_pins $root_name/A] -buffer_name $name -net_name ${name}_net
  # insert_buffer appends a number to the name given, so the new buffer is found as the driver
  # of the root's input.
  set root_input [[$root findITerm A] getNet]
  $root_input setSigType CLOCK
  set inst ""
  foreach iterm [$root_input getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
    }
  }
  if { $inst eq "" || ![string match ${name}* [$inst getName]] } {
    error "no delay buffer found ahead of $root_name"
  }
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  lassign [$root getLocation] root_x root_y
  set x [expr { $away ? $root_x + [ord::microns_to_dbu $::env(TILE_TREE_SPACING)] : $root_x }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth] }]
  set y [expr { $root_y + (2 + $::delay_stages % 12) * $row_height }]
  incr ::delay_stages
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  estimate_parasitics -placement
  if { $added > 40 } {
    error "$root_name not delayed to its target after 40 buffers"
  }
}

# Delay a root to a target latency, read by a command
# Trunk stages go in while a stage still fits below the target, then single delay buffers
# beside the root while the root is more than half a step short. A stage is taken to be as
# long as the last one, and the first as REGISTER_STAGE_PS. Stages that were let run past the
# target by up to half a stage left the tile flops and the AXI tree 21 ps late (top-d02).
proc delay_to { root_name target measure } {
  set step $::env(REGISTER_DELAY_STEP_PS)
  set added 0
  set stages 0
  set stage_ps $::env(REGISTER_STAGE_PS)
  set latency [eval $measure]
  while { $latency + $stage_ps <= $target + $step / 2.0 } {
    delay_root $root_name [incr added] $::env(TILE_TREE_BUFFER) [expr { $stages % 2 == 0 }]
    incr stages
    set before $latency
    set latency [eval $measure]
    set stage_ps [expr { $latency - $before }]
  }
  set fine 0
  while { $latency < $target - $step / 2.0 } {
    delay_root $root_name [incr added] $::env(REGISTER_DELAY_BUFFER) 0
    incr fine
    set latency [eval $measure]
  }
  puts [format "Clock tree: %d trunk stages and %d delay buffers ahead of %s, at %.1f ps against %.1f ps" \
    $stages $fine $root_name $latency $target]
}

proc tile_flop_latency {} {
  return [expr { [lindex [tile_pin_latency] 0] + $::tile_insertion }]
}
proc root_latency { root_net_name } {
  return [dict get [register_latency] $root_net_name]
}

delay_to clock_tile_root $common tile_flop_latency
lassign [tile_pin_latency] pin_mean pin_min pin_max
puts [format "Clock tree: tile pins at %.1f ps (%.1f to %.1f), tile flops %.1f ps against %.1f ps" \
  $pin_mean $pin_min $pin_max [expr { $pin_mean + $tile_insertion }] $common]

# Mean latency at the slow corner of one clock's registers whose names match a pattern
# Synthesis names the scissor capture flops scissor_core at the top and the snapshot flops
# snapshot_value in the counters, with a bit index and a cell suffix.
proc clock_register_latency { clock_name pattern } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all $clock_name] } {
    error "no register is clocked by $clock_name"
  }
  set values {}
  dict for {pin corners} [dict get $all $clock_name] {
    if { [regexp $pattern [get_full_name [$pin instance]]] } {
      lappend values [dict get $corners slow]
    }
  }
  if { [llength $values] == 0 } {
    error "no register clocked by $clock_name matches $pattern"
  }
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e12 }]
}

# The AXI root is delayed on its axi_clk registers alone
# Its tree also holds the scissor capture and counter snapshot registers, which stand ahead
# of the divider's clock gate and its subtree; their mean pulled the root later, which left
# the axi_clk registers 91 ps after the other trees at SS (top-d03: 940.2 ps against 848.8).
# They are matched to the axi_clk registers below.
set targets [dict create clock_core_root [expr { $common - $::env(REGISTER_EARLY_PS) }] \
  clock_east_root [expr { $common - $::env(REGISTER_EARLY_PS) }] \
  clock_axi_root $common]
dict for {root_name target} $targets {
  if { $root_name eq "clock_axi_root" } {
    set measure [list clock_register_latency axi_clk {.}]
  } else {
    set root_net [[[$block findInst $root_name] findITerm Y] getNet]
    set measure [list root_latency [$root_net getName]]
  }
  delay_to $root_name $target $measure
}

# Delay a set of clock pins to a target latency of the registers that a command measures
# Each clock net that reaches the pins gets a branch buffer that drives only them, and then
# stages of the delay buffer go in ahead of every branch buffer while the registers are more
# than half a step short of the target.
proc branch_driver { iterm } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  error "no driver for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc delay_pins_to { label pins target measure } {
  set block [ord::get_db_block]
  set step $::env(REGISTER_DELAY_STEP_PS)
  set latency [eval $measure]
  if { $latency >= $target - $step / 2.0 } {
    puts [format "Clock tree: %s at %.1f ps, not short of %.1f ps" $label $latency $target]
    return
  }
  set groups [dict create]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] $pin
  }
  set heads {}
  set index 0
  dict for {net_name group} $groups {
    set xs {}
    set ys {}
    foreach pin $group {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr { [::tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [::tcl::mathop::+ {*}$ys] / [llength $ys] }]
    insert_buffer -buffer_cell $::env(REGISTER_DELAY_BUFFER) \
      -net [get_nets -of_objects [lindex $group 0]] -load_pins $group \
      -buffer_name ${label}_branch_$index -net_name ${label}_branch_${index}_net
    set first [sta::sta_to_db_pin [lindex $group 0]]
    set head [branch_driver $first]
    if { ![string match ${label}_branch_${index}* [$head getName]] } {
      error "no branch buffer found ahead of the $label registers"
    }
    [$first getNet] setSigType CLOCK
    $head setLocation $x $y
    $head setPlacementStatus PLACED
    lappend heads [list $head $x $y]
    incr index
  }
  estimate_parasitics -placement
  set latency [eval $measure]
  set stages 1
  while { $latency < $target - $step / 2.0 } {
    if { $stages > 30 } {
      error "$label not delayed to its target after 30 stages"
    }
    set next {}
    foreach entry $heads {
      lassign $entry head x y
      set input [$head findITerm A]
      set name ${label}_delay_[llength $next]_$stages
      insert_buffer -buffer_cell $::env(REGISTER_DELAY_BUFFER) \
        -net [get_nets -of_objects [get_pins [$head getName]/A]] \
        -load_pins [get_pins [$head getName]/A] -buffer_name $name -net_name ${name}_net
      set stage [branch_driver $input]
      if { ![string match ${name}* [$stage getName]] } {
        error "no delay stage found ahead of [$head getName]"
      }
      [$input getNet] setSigType CLOCK
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      lappend next [list $stage $x $y]
    }
    set heads $next
    incr stages
    estimate_parasitics -placement
    set latency [eval $measure]
  }
  puts [format "Clock tree: %d branches of %d stages ahead of the %s registers, at %.1f ps against %.1f ps" \
    [llength $heads] $stages $label $latency $target]
}

# Match the scissor capture and counter snapshot registers to the axi_clk registers
# Both sets trade data with the axi_clk registers every AXI cycle and with the core's
# registers, and the plan puts them on a branch matched to axi_clk within 30 ps. On the AXI
# tree they stood 159.5 and 77.7 ps ahead of it (top-d03), and the scan hop and the paths from
# the scissor registers into the dispatcher then took hold buffers that put the scissor paths
# into the counters 757 ps over the period at SS. The snapshot registers stand behind their
# own clock gate, which is delayed as a whole; the scissor registers are delayed at their
# clock pins.
set axi_target [clock_register_latency axi_clk {.}]
set scissor_pattern {^scissor_core(\\?\[|\$|$)}
set snapshot_pattern {^u_counters[/.]snapshot_value(\\?\[|\$|$)}
set scissor_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if { [regexp $scissor_pattern [get_full_name [$pin instance]]] } {
    lappend scissor_pins $pin
  }
}
if { [llength $scissor_pins] == 0 } {
  error "no scissor capture register found"
}
delay_pins_to scissor_match $scissor_pins $axi_target \
  [list clock_register_latency clk $scissor_pattern]
delay_pins_to snapshot_match [get_pins u_counters/u_snapshot_gate/u_icg/CLK] $axi_target \
  [list clock_register_latency clk $snapshot_pattern]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold are repaired after this step, one corner a session (hold_repair.tcl)
# With both corners loaded, axi_clk gets one corner's latency up to the divider at the other
# too, which showed setup misses of 234 ps between the AXI registers and the counters at the
# global route of top-d02 and a 514 ps hold miss that single-corner timing puts at 46 ps.
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
