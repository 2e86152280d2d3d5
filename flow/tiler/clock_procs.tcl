# Shetland-TLR top clock tree: procedures that delay roots and register clock pins
# Sourced by the tree step (post_cts.tcl) and the slow-corner balancing session (balance.tcl).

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
