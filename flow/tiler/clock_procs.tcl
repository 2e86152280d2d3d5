# Shetland-TLR top clock tree: procedures that delay roots and register clock pins
# Sourced by the tree step (post_cts.tcl) and the slow-corner balancing session (balance.tcl).

# Delay a root by stages that copy the east trunk
# The east tree's latency is mostly its trunk: buffers of the tile tree's kind, each driving
# the tile tree's spacing of wire. Delay buffers of one small cell beside a root gave the
# same latency at SS but about half of it at FF, where wire slows less than cells, so at FF
# the west tree stood 200 ps ahead of the east one and port skew was 74 ps (top-d01). Each
# stage here is therefore the trunk's buffer, placed alternately at the root and one spacing
# away from it toward the middle of the die, so that each stage drives the trunk's length of
# wire. A stage goes ahead of the root, on the net that feeds it, on a row near the root's.
set ::delay_stages 0
proc tiles_right {} {
  set right 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "lane_tile" } {
      set right [expr { max($right, [[$inst getBBox] xMax]) }]
    }
  }
  return $right
}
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
  set spacing [ord::microns_to_dbu $::env(TILE_TREE_SPACING)]
  set turn [expr { $::delay_stages % 12 }]
  if { $root_y - 7 * $row_height < [$core yMin] } {
    set y [expr { $root_y + (2 + $turn) * $row_height }]
  } else {
    set y [expr { $root_y + ($turn / 2 + 1) * ($turn % 2 ? -1 : 1) * $row_height }]
  }
  set x $root_x
  # A root east of the tiles takes its stages up or down the east strip, since a horizontal
  # stage wire there would cross the tile rows, where the tiles own M1 to M6.
  if { $away && $root_x > [tiles_right] } {
    set y [expr { 2 * $root_y < [$core yMin] + [$core yMax] ? $root_y + $spacing : $root_y - $spacing }]
    set y [expr { [$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height }]
  } elseif { $away } {
    set x [expr { 2 * $root_x < [$core xMin] + [$core xMax] ? $root_x + $spacing : $root_x - $spacing }]
  }
  set x [expr { [$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth] }]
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

# Add one delay buffer ahead of a root and size it to land nearest the target
# BUFx4 alone steps by about 43 ps, so a root stopped within half a step of its target stood up to
# 21 ps after it; with the other registers' spread below their roots and the route's additions,
# that put the latest registers past 595 ps on top-e03. The buffer keeps the size that brings the
# root nearest its target, and a root already within REGISTER_FINE_PS of it takes none.
proc fine_delay { root_name added target measure } {
  set before [eval $measure]
  delay_root $root_name $added $::env(REGISTER_DELAY_BUFFER) 0
  set root [[ord::get_db_block] findInst $root_name]
  set inst ""
  foreach iterm [[[$root findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
    }
  }
  set best [[$inst getMaster] getName]
  set best_gap [expr { abs([eval $measure] - $target) }]
  foreach cell $::env(REGISTER_FINE_CELLS) {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set gap [expr { abs([eval $measure] - $target) }]
    if { $gap < $best_gap } {
      set best $cell
      set best_gap $gap
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  estimate_parasitics -placement
  return [expr { $best_gap < abs($before - $target) }]
}

# Delay a root to a target latency, read by a command
# Trunk stages go in while a stage still fits below the target, then single delay buffers
# beside the root while the root is more than half a step short. A stage is taken to be as
# long as the last one, and at least REGISTER_STAGE_PS. Stages that were let run past the
# target by up to half a stage left the tile flops and the AXI tree 21 ps late (top-d02), and
# the east strip's roots 26 to 29 ps late (tree step, exploratory).
# A root east of the tiles takes its first stage up or down the strip, which costs both the wire
# to the stage and the wire back, about 150 ps at SS with the wire estimate by direction (top-e02
# trials), so such a root is held to that figure before it takes a stage.
proc delay_to { root_name target measure } {
  set step $::env(REGISTER_DELAY_STEP_PS)
  set added 0
  set stages 0
  set least $::env(REGISTER_STAGE_PS)
  lassign [[[ord::get_db_block] findInst $root_name] getLocation] root_x
  if { $root_x > [tiles_right] } {
    set least $::env(REGISTER_STRIP_STAGE_PS)
  }
  set stage_ps $least
  set latency [eval $measure]
  while { $latency + $stage_ps <= $target } {
    delay_root $root_name [incr added] $::env(TILE_TREE_BUFFER) [expr { $stages % 2 == 0 }]
    incr stages
    set before $latency
    set latency [eval $measure]
    set stage_ps [expr { max($latency - $before, $least) }]
  }
  set fine 0
  while { $latency < $target - $::env(REGISTER_FINE_PS) } {
    incr fine
    set closer [fine_delay $root_name [incr added] $target $measure]
    set latency [eval $measure]
    if { !$closer } {
      break
    }
  }
  puts [format "Clock tree: %d trunk stages and %d delay buffers ahead of %s, at %.1f ps against %.1f ps" \
    $stages $fine $root_name $latency $target]
}

# A shared delay spine at the port
# Every root that the port buffer feeds is delayed by tapping a common chain of stages of the
# east trunk's kind, the spine, instead of a chain of its own. Top-d07 gave each of six roots a
# chain of its own, 54 stages in all, each driving 100 um of wire back and forth over the same
# twelve rows of the south channel. After routing each of those wires carried about 20 fF of
# coupling to its neighbours and took 31 ps at SS against about 20 estimated, so the west port
# root's ten stages came out 127 ps after the clk mean. On one spine the roots share every stage
# up to their tap: an error of the estimate is then common to them, and the paths between their
# registers get the shared stages back as clock reconvergence pessimism. The spine's stages stand
# alternately near the roots and one trunk spacing east of them, every other row, staggered by a
# few sites so that their pins do not stack, and each stage wire takes the non-default rule of the
# tree's root nets (double spacing). Stage k is named clock_spine_k and drives clock_spine_k_net.
proc spine_port_net {} {
  set block [ord::get_db_block]
  set port_buffer [$block findInst clock_port_buffer]
  if { $port_buffer eq "NULL" } {
    error "clock_port_buffer not found"
  }
  return [[$port_buffer findITerm Y] getNet]
}
proc spine_rule {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL" } {
      return [$net getNonDefaultRule]
    }
  }
  set rules [$block getNonDefaultRules]
  if { [llength $rules] > 0 } {
    return [lindex $rules 0]
  }
  return "NULL"
}
proc spine_net { k } {
  if { $k == 0 } {
    return [spine_port_net]
  }
  set block [ord::get_db_block]
  set inst [$block findInst clock_spine_$k]
  if { $inst ne "NULL" } {
    return [[$inst findITerm Y] getNet]
  }
  if { $k > $::env(SPINE_MAX_STAGES) } {
    error "the spine would need more than $::env(SPINE_MAX_STAGES) stages"
  }
  set input [spine_net [expr { $k - 1 }]]
  set master [[ord::get_db] findMaster $::env(TILE_TREE_BUFFER)]
  set inst [odb::dbInst_create $block $master clock_spine_$k]
  set net [odb::dbNet_create $block clock_spine_${k}_net]
  $net setSigType CLOCK
  set rule [spine_rule]
  if { $rule ne "NULL" } {
    $net setNonDefaultRule $rule
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  lassign [[$block findInst clock_port_buffer] getLocation] port_x port_y
  set x [expr { $port_x + [ord::microns_to_dbu $::env(SPINE_OFFSET)] \
    + ($k % 2 == 0 ? [ord::microns_to_dbu $::env(TILE_TREE_SPACING)] : 0) + $k * 10 * $site_width }]
  set x [expr { [$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width }]
  # Every other row up to the fifteenth stage, then the rows between
  set row [expr { $k <= 15 ? 1 + 2 * $k : 2 * ($k - 15) }]
  set y [expr { $port_y + $row * $row_height }]
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y } {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}
# Give every net of the scripted tree the root nets' non-default rule (double spacing)
# Top-d09's routed spine, whose stage wires took the rule, carried 10 to 11 fF a stage wire and
# took 40.2 ps a stage at SS, where the east trunk's stages, of the same buffer and length but
# without the rule, carried 15 to 22 fF (10 to 19 fF of it coupling) and took 47.4 ps; the tile
# tree's two level-2 branches of each row, of equal length, differed by 19 to 47 ps. With the
# rule on every scripted net (the port buffer's net, the roots' and trunks' nets, the spine, the
# delay stages and the tile tree), each stage sees about the same few neighbours, and the
# estimate's clock wire (CLOCK_WIRE_RES, CLOCK_WIRE_CAP) is taken from the spine's. The nets are
# those of clock sig type whose names start with clock_, as the tree step names them.
proc clock_tree_rule {} {
  set rule [spine_rule]
  if { $rule eq "NULL" } {
    error "no non-default rule for the clock tree's nets"
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" && [string match clock_* [$net getName]] \
           && [$net getNonDefaultRule] eq "NULL" } {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  puts "Clock tree: non-default rule [$rule getName] given to $count more tree nets"
}

# The spine stage that a root hangs on: 0 for the port buffer's net, -1 for any other net
proc spine_tap_of { root_name } {
  set block [ord::get_db_block]
  set net [[[$block findInst $root_name] findITerm A] getNet]
  if { $net eq [spine_port_net] } {
    return 0
  }
  if { [regexp {^clock_spine_([0-9]+)_net$} [$net getName] -> k] } {
    return $k
  }
  return -1
}
proc spine_tap { root_name k } {
  set block [ord::get_db_block]
  set pin [[$block findInst $root_name] findITerm A]
  set net [spine_net $k]
  $pin disconnect
  $pin connect $net
  estimate_parasitics -placement
}
# Move a root down the spine while a stage leaves it short of its target or at most
# REGISTER_FINE_PS past it, then add sized delay buffers beside it while it is more than
# REGISTER_FINE_PS short. Delay buffers can only add, so a stage that would overshoot is left
# out. A root on another net (the east trunk's) is delayed by a chain of its own (delay_to).
proc spine_to { root_name target measure } {
  set k [spine_tap_of $root_name]
  if { $k < 0 } {
    delay_to $root_name $target $measure
    return
  }
  set step $::env(REGISTER_DELAY_STEP_PS)
  set latency [eval $measure]
  while { $latency < $target - $step / 2.0 } {
    spine_tap $root_name [expr { $k + 1 }]
    set later [eval $measure]
    if { $later > $target + $::env(REGISTER_FINE_PS) } {
      spine_tap $root_name $k
      break
    }
    incr k
    set latency $later
  }
  set latency [eval $measure]
  set fine 0
  while { $latency < $target - $::env(REGISTER_FINE_PS) } {
    set closer [fine_delay $root_name [incr fine] $target $measure]
    set latency [eval $measure]
    if { !$closer } {
      break
    }
  }
  puts [format "Clock tree: %s on spine stage %d with %d delay buffers, at %.1f ps against %.1f ps" \
    $root_name $k $fine $latency $target]
}

# Mean latency at the slow corner of one clock's registers whose names match a pattern
# Synthesis names the scissor capture flops scissor_core at the top and the snapshot flops
# snapshot_value in the counters, with a bit index and a cell suffix.
# The slow corner's value of a {corner seconds} dictionary; the only one in a session of one corner
proc slow_value { corners } {
  if { [dict exists $corners slow] } {
    return [dict get $corners slow]
  }
  if { [dict size $corners] == 1 } {
    return [lindex [dict values $corners] 0]
  }
  error "no slow corner among [dict keys $corners]"
}
proc clock_register_latency { clock_name pattern } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if { ![dict exists $all $clock_name] } {
    error "no register is clocked by $clock_name"
  }
  set values {}
  dict for {pin corners} [dict get $all $clock_name] {
    if { [regexp $pattern [get_full_name [$pin instance]]] } {
      lappend values [slow_value $corners]
    }
  }
  if { [llength $values] == 0 } {
    error "no register clocked by $clock_name matches $pattern"
  }
  return [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e12 }]
}

# Delay a set of clock pins to a target latency of the registers that a command measures
# Each clock net that reaches the pins gets a branch buffer that drives only them, and then
# stages of the delay buffer go in ahead of every branch buffer while the registers are more
# than half a step short of the target.
# Put a buffer ahead of some loads of one clock net, on a net of its own, by database edits
# insert_buffer put no buffer ahead of a clock gate's clock pin alone (top-d05 trial), so the
# buffer and its net are made here; legalizing places the buffer later.
proc buffer_loads { iterms cell name x y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if { $master eq "NULL" } {
    error "cell $cell not found"
  }
  set input_net [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    if { [$iterm getNet] ne $input_net } {
      error "[[$iterm getInst] getName] is not on [$input_net getName]"
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    error "instance $name exists"
  }
  set net [odb::dbNet_create $block ${name}_net]
  if { $net eq "NULL" } {
    error "net ${name}_net exists"
  }
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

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
    set head [buffer_loads [lmap pin $group { sta::sta_to_db_pin $pin }] $::env(REGISTER_DELAY_BUFFER) \
      ${label}_branch_$index $x $y]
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
      set name ${label}_delay_[llength $next]_$stages
      set stage [buffer_loads [list [$head findITerm A]] $::env(REGISTER_DELAY_BUFFER) $name $x $y]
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
