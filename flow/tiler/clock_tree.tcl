# Shetland-TLR top clock tree structure

source $::env(PROJECT_ROOT)/flow/scripts/pre_cts.tcl
# Estimate the clock wires by direction, as the routed tree gave them (back_end.mk)
set_wire_rc -clock -h_resistance $::env(CLOCK_WIRE_RES) -h_capacitance $::env(CLOCK_WIRE_CAP) \
  -v_resistance $::env(CLOCK_WIRE_RES_V) -v_capacitance $::env(CLOCK_WIRE_CAP_V)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster $::env(TILE_TREE_BUFFER)]
if { $buffer_master == "NULL" } {
  error "tile tree buffer $::env(TILE_TREE_BUFFER) not found"
}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Place a buffer on the row grid, driving a new net
proc tree_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $::env(TILE_TREE_BUFFER)]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core [$block getCoreArea]
  set x [expr { [$core xMin] + int(round(([ord::microns_to_dbu $x] - [$core xMin]) / double($site_width))) * $site_width }]
  set y [expr { [$core yMin] + int(([ord::microns_to_dbu $y] - [$core yMin]) / $row_height) * $row_height }]
  set inst [odb::dbInst_create $block $buffer_master $name]
  # Take the row's orientation, so that the rails meet the cell's supply pins even where
  # the buffer is fixed and legalizing leaves it as it is.
  foreach row [$block getRows] {
    if { [[$row getBBox] yMin] == $y && [[$row getBBox] xMin] <= $x && [[$row getBBox] xMax] > $x } {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $inst
}

# Move a load onto a net, and drop the placeholder net it leaves
proc move_load { iterm net } {
  set old [$iterm getNet]
  if { $old != "NULL" } {
    $iterm disconnect
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  $iterm connect $net
}

proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

proc pin_center { iterm } {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# Take out the buffers that placement repair put on the clock net
# Repair treats the ideal clock as a long wire and strings buffers along it, which
# the tree built here replaces.
set removed 1
set placement_buffers 0
while { $removed } {
  set removed 0
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if { [$load isInputSignal] } {
        move_load $load $clock_net
      }
    }
    odb::dbInst_destroy $inst
    if { [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0 } {
      odb::dbNet_destroy $output
    }
    incr placement_buffers
    set removed 1
    break
  }
}
puts "Clock tree: $placement_buffers placement buffers taken off the clock net"

# Collect the tile clock pins by row, west to east
set rows [dict create]
foreach iterm [$clock_net getITerms] {
  if { [[[$iterm getInst] getMaster] getName] != "lane_tile" } {
    continue
  }
  lassign [pin_center $iterm] x y
  dict lappend rows [ord::dbu_to_microns [[[$iterm getInst] getBBox] yMin]] [list $x $y $iterm]
}
set row_bottoms [lsort -real [dict keys $rows]]
if { [llength $row_bottoms] != 2 } {
  error "expected two tile rows, found [llength $row_bottoms]"
}

# Split the port into the tile tree and three register trees
# The AXI tree holds the clock divider's gate and the core-side registers that the AXI
# side reads, so that they stand on branches of matched latency. The core tree holds
# the west end's registers, and the east tree those of the east end.
set channel_height [expr { floor(($::env(CHANNEL_WIDTH) - 0.1) / [ord::dbu_to_microns $row_height] + 1e-6) * [ord::dbu_to_microns $row_height] }]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set south_y [expr { $core_bottom + $channel_height / 2 - [ord::dbu_to_microns $row_height] / 2 }]
lassign [pin_center [lindex [$clock_port getBPins] 0]] port_x port_y
set tile_pins {}
dict for {bottom entries} $rows {
  foreach entry $entries {
    lappend tile_pins [lindex $entry 2]
  }
}
foreach iterm $tile_pins {
  $iterm disconnect
}
set sinks [$clock_net getITerms]

# One buffer at the port drives the four roots beside it
# The port's driver sees one buffer and a few microns of wire. The port buffer and the
# roots are fixed in place, since legalizing them moved two roots 50 to 120 um into the
# west end (top-c06), and the port's weak driver then took 90 ps to reach them.
set port_buffer [tree_buffer clock_port_buffer $port_x [expr { $core_bottom + 1 + [ord::dbu_to_microns $row_height] }] $clock_net]
set port_net [output_net $port_buffer]
set axi_root [tree_buffer clock_axi_root $port_x [expr { $core_bottom + 1 }] $port_net]
set core_root [tree_buffer clock_core_root [expr { $port_x - 2 }] [expr { $core_bottom + 1 }] $port_net]
set tile_root [tree_buffer clock_tile_root [expr { $port_x + 2 }] [expr { $core_bottom + 1 }] $port_net]
set east_trunk_root [tree_buffer clock_east_trunk_root [expr { $port_x + 4 }] [expr { $core_bottom + 1 }] $port_net]
foreach inst [list $port_buffer $axi_root $core_root $tile_root $east_trunk_root] {
  $inst setPlacementStatus FIRM
}

# Split the core registers at the middle of the tile rows
# One tree over both ends gave its east leaves 600 ps more latency than its west
# ones (top-c05). The east end's registers, and the pipes east of the middle, get
# a root of their own at the east end, fed by a trunk along the south channel.
set tile_xs {}
foreach iterm $tile_pins {
  lappend tile_xs [lindex [pin_center $iterm] 0]
}
set split_x [expr { ([tcl::mathfunc::min {*}$tile_xs] + [tcl::mathfunc::max {*}$tile_xs]) / 2 }]
set east_sinks {}
set west_sinks {}
set axi_sinks {}
set scissor_sinks {}
set snapshot_sinks {}
proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}
proc is_gate_pin { iterm } {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}
# Split sinks into register clock pins and clock gates
# A clock gate's registers stand a gate and its own tree after the registers that hang on the
# same root directly, 100 to 150 ps later on the tree step of the east strip (exploratory), so
# gates get roots of their own, which are balanced on their registers' latency.
proc split_gated { sinks } {
  set direct {}
  set gated {}
  foreach iterm $sinks {
    if { [is_gate_pin $iterm] } {
      lappend gated $iterm
    } else {
      lappend direct $iterm
    }
  }
  return [list $direct $gated]
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if { [matches_any $name $::env(AXI_MATCHED_REGISTERS)] } {
    lappend axi_sinks $iterm
  } elseif { [matches_any $name $::env(SCISSOR_MATCHED_REGISTERS)] } {
    lappend scissor_sinks $iterm
  } elseif { [matches_any $name $::env(SNAPSHOT_MATCHED_REGISTERS)] } {
    lappend snapshot_sinks $iterm
  } elseif { [lindex [pin_center $iterm] 0] >= $split_x } {
    lappend east_sinks $iterm
  } else {
    lappend west_sinks $iterm
  }
}
if { [llength $east_sinks] == 0 } {
  error "no registers east of x $split_x um"
}
set tiles_right 0
set tiles_left 1e9
foreach iterm $tile_pins {
  set tiles_right [expr { max($tiles_right, [ord::dbu_to_microns [[[$iterm getInst] getBBox] xMax]]) }]
  set tiles_left [expr { min($tiles_left, [ord::dbu_to_microns [[[$iterm getInst] getBBox] xMin]]) }]
}

# Find the registers that trade data with the first and last tile columns
# The registers that launch into the tiles' inputs and those that capture the tiles' outputs,
# through any buffers and inverters between, get trees of their own: the launching ones stand a little after
# the common latency and the capturing ones a little before it, as the tile's own edge
# registers do, so that these chain paths keep hold margin at the boundary. Tile outputs into
# the reorder missed hold by up to 26 ps at FF on top-d11.
proc is_buffer { inst } {
  return [expr { [string match {[BI][UN][FV]*} [[$inst getMaster] getName]] && [$inst findITerm Y] ne "NULL" }]
}
proc is_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match DFF* $master] || [string match SDF* $master] }]
}
set launching [dict create]
set capturing [dict create]
foreach tile [$block getInsts] {
  if { [[$tile getMaster] getName] ne "lane_tile" } {
    continue
  }
  set row [lsearch -real $row_bottoms [ord::dbu_to_microns [[$tile getBBox] yMin]]]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      set frontier [list $net]
      while { [llength $frontier] > 0 } {
        set frontier [lassign $frontier current]
        foreach load [$current getITerms] {
          set inst [$load getInst]
          if { ![$load isInputSignal] || [[$inst getMaster] isBlock] } {
            continue
          }
          if { [is_buffer $inst] } {
            lappend frontier [[$inst findITerm Y] getNet]
          } elseif { [is_register $inst] && [[$load getMTerm] getName] eq "D" } {
            dict set capturing [$inst getName] $row
          }
        }
      }
    } elseif { [$iterm isInputSignal] } {
      set current $net
      for { set hops 0 } { $hops < 20 } { incr hops } {
        set driver ""
        foreach other [$current getITerms] {
          if { [$other isOutputSignal] } {
            set driver $other
          }
        }
        if { $driver eq "" || [[[$driver getInst] getMaster] isBlock] } {
          break
        }
        set inst [$driver getInst]
        if { [is_buffer $inst] } {
          set current [[$inst findITerm A] getNet]
        } else {
          if { [is_register $inst] } {
            dict set launching [$inst getName] $row
          }
          break
        }
      }
    }
  }
}
puts [format "Clock tree: %d registers launch into the tiles, %d capture from them" \
  [dict size $launching] [dict size $capturing]]

# Give the port registers trees of their own at each end
# Sign-off holds every register on a port path within 5% of the period (47 ps) of the clock's
# mean arrival. On the west and east trees they spread with those trees' leaves: on top-d04 the
# intake's 344 port registers stood 58 ps after the mean, 33 counter registers behind in_valid
# 111 ps after it and the drain's input registers 98 ps before it (134 ps in all at SS), and
# the late ones drew hold buffers onto in_valid that put the input 270 ps over setup. A small
# tree of their own at each end is shorter than the big ones, so its root can be delayed to
# the common latency like the others. A port register behind a clock gate goes with its gate.
# The registers are found as sign-off finds them in the functional mode, with the scan enable
# held at 0.
proc port_register_names {} {
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {clk rst_n rst_axi_n} && [get_full_name $port] ne $::env(SCAN_ENABLE_PORT) } {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set inst [[$end pin] instance]
    if { $inst ne "NULL" } {
      dict set names [get_full_name $inst] $inst
    }
  }
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    foreach pin [[$end path] pins] {
      if { [regexp {/(Q|QN)$} [get_full_name $pin]] } {
        dict set names [get_full_name [$pin instance]] [$pin instance]
        break
      }
    }
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  return $names
}
set port_names [port_register_names]
set port_sinks [dict create]
dict for {name sta_inst} $port_names {
  set inst [sta::sta_to_db_inst $sta_inst]
  if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set net [$clock_pin getNet]
  if { $net ne $clock_net } {
    # Behind a clock gate: take the gate's clock pin, if the gate hangs on the clock net
    set gate ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]] } {
        set gate [[$other getInst] findITerm CLK]
      }
    }
    if { $gate eq "" || [$gate getNet] ne $clock_net } {
      continue
    }
    set clock_pin $gate
  }
  dict set port_sinks [[$clock_pin getInst] getName] $clock_pin
}
set west_port_sinks {}
set east_port_sinks {}
set kept_west {}
set kept_east {}
foreach iterm $west_sinks {
  if { [dict exists $port_sinks [[$iterm getInst] getName]] } {
    lappend west_port_sinks $iterm
  } else {
    lappend kept_west $iterm
  }
}
foreach iterm $east_sinks {
  if { [dict exists $port_sinks [[$iterm getInst] getName]] } {
    lappend east_port_sinks $iterm
  } else {
    lappend kept_east $iterm
  }
}
set west_sinks $kept_west
set east_sinks $kept_east

# Take the boundary registers off the west and east trees
set launch_sinks {}
set kept_west {}
foreach iterm $west_sinks {
  if { [dict exists $launching [[$iterm getInst] getName]] } {
    lappend launch_sinks $iterm
  } else {
    lappend kept_west $iterm
  }
}
set west_sinks $kept_west
set landing_groups [dict create]
set kept_east {}
foreach iterm $east_sinks {
  set name [[$iterm getInst] getName]
  if { [dict exists $capturing $name] } {
    dict lappend landing_groups [dict get $capturing $name] $iterm
  } else {
    lappend kept_east $iterm
  }
}
set east_sinks $kept_east
set launch_root [tree_buffer clock_west_launch_root [expr { $port_x - 6 }] [expr { $core_bottom + 1 }] $port_net]
$launch_root setPlacementStatus FIRM
puts [format "Clock tree: %d launching sinks on the west launch root, capturing sinks by row: %s" \
  [llength $launch_sinks] [lmap {row group} $landing_groups { list $row [llength $group] }]]
set west_port_root [tree_buffer clock_west_port_root [expr { $port_x - 4 }] [expr { $core_bottom + 1 }] $port_net]
set west_port_gated_root [tree_buffer clock_west_port_gated_root [expr { $port_x - 8 }] [expr { $core_bottom + 1 }] $port_net]
set core_gated_root [tree_buffer clock_core_gated_root [expr { $port_x - 10 }] [expr { $core_bottom + 1 }] $port_net]
foreach inst [list $west_port_root $west_port_gated_root $core_gated_root] {
  $inst setPlacementStatus FIRM
}
lassign [split_gated $west_sinks] west_sinks west_gated_sinks
lassign [split_gated $west_port_sinks] west_port_sinks west_port_gated_sinks
puts [format "Clock tree: %d port registers, %d port sinks on the west port root and %d on the east one" \
  [dict size $port_names] [llength $west_port_sinks] [llength $east_port_sinks]]

# Split the east registers into strip bands and channel groups
# One root for the whole east end put its registers 262 ps below the root (top-d11), much of it
# in wires from the strip to the middle channel's pipes. The strip's registers are split into
# bands of about equal count, each on a root of its own, and the registers east of the middle
# that stand in a channel get a root in that channel.
proc channel_of { y } {
  set index 0
  foreach bottom $::row_bottoms {
    if { $y < $bottom } {
      return $index
    }
    incr index
  }
  return $index
}
set ::row_bottoms $row_bottoms
proc centroid { entries } {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set y [expr { $y + [lindex $entry 0] }]
    set x [expr { $x + [lindex $entry 1] }]
  }
  return [list [expr { $x / [llength $entries] }] [expr { $y / [llength $entries] }]]
}
proc path_point { points distance } {
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x1 y1
    lassign [lindex $points $index] x2 y2
    set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
    if { $distance <= $length || $index == [llength $points] - 1 } {
      set fraction [expr { $length > 0 ? min(1.0, $distance / $length) : 0.0 }]
      return [list [expr { $x1 + ($x2 - $x1) * $fraction }] [expr { $y1 + ($y2 - $y1) * $fraction }]]
    }
    set distance [expr { $distance - $length }]
  }
}
proc path_length { points } {
  set total 0.0
  for { set index 1 } { $index < [llength $points] } { incr index } {
    lassign [lindex $points [expr { $index - 1 }]] x1 y1
    lassign [lindex $points $index] x2 y2
    set total [expr { $total + abs($x2 - $x1) + abs($y2 - $y1) }]
  }
  return $total
}

# Take the west registers that stand in a channel off the core root
# On the core root with the west end's registers, the tree builder put the top of its tree at
# their centroid in the middle channel, 160 um east of the west end, and the west end's 189
# registers then stood behind a detour of eight buffers out to it and back: 636 to 661 ps from
# the port on top-e03, routed, where the root's mean was 574 ps.
set west_channel_groups [dict create]
set kept_west {}
foreach iterm $west_sinks {
  lassign [pin_center $iterm] x y
  if { $x >= $tiles_left } {
    dict lappend west_channel_groups [channel_of $y] $iterm
  } else {
    lappend kept_west $iterm
  }
}
set west_sinks $kept_west
set strip_entries {}
set channel_groups [dict create]
set gated_entries {}
foreach iterm $east_sinks {
  lassign [pin_center $iterm] x y
  if { [is_gate_pin $iterm] } {
    lappend gated_entries [list $y $x $iterm]
  } elseif { $x >= $tiles_right } {
    lappend strip_entries [list $y $x $iterm]
  } else {
    dict lappend channel_groups [channel_of $y] $iterm
  }
}
if { [llength $strip_entries] == 0 } {
  error "no registers in the east strip"
}
set strip_entries [lsort -real -index 0 $strip_entries]
set band_count $::env(EAST_STRIP_ROOTS)
set bands {}
for { set band 0 } { $band < $band_count } { incr band } {
  set first [expr { $band * [llength $strip_entries] / $band_count }]
  set last [expr { ($band + 1) * [llength $strip_entries] / $band_count - 1 }]
  lappend bands [lrange $strip_entries $first $last]
}
set east_x [lindex [centroid $strip_entries] 0]
set band_ys {}
foreach entries $bands {
  lappend band_ys [lindex [centroid $entries] 1]
}
set strip_y [expr { ([tcl::mathfunc::min {*}$band_ys] + [tcl::mathfunc::max {*}$band_ys]) / 2 }]

# Run the east trunk along the south channel and up the strip to its middle
# The last stage stands at the middle of the strip's roots and drives them all on one net up
# and down the strip; each root is then delayed to the common latency on its own.
set east_length [expr { ($east_x - $port_x) + abs($strip_y - $south_y) }]
# A stage may run up to a quarter of the spacing long rather than add one more stage.
set east_stages [expr { max(1, int(ceil($east_length / $::env(TILE_TREE_SPACING) - 0.25))) }]
set previous [output_net $east_trunk_root]
set trunk_nets [list $previous]
for { set stage 1 } { $stage <= $east_stages } { incr stage } {
  set along [expr { $stage * $east_length / $east_stages }]
  if { $along <= $east_x - $port_x } {
    set x [expr { $port_x + $along }]
    set y $south_y
  } else {
    set x $east_x
    set y [expr { $south_y + ($along - ($east_x - $port_x)) * ($strip_y > $south_y ? 1 : -1) }]
  }
  set previous [output_net [tree_buffer clock_east_trunk_$stage $x $y $previous]]
  lappend trunk_nets $previous
}
set strip_net $previous
set early_net [lindex $trunk_nets [expr { max(0, $east_stages - $::env(EAST_GATED_TAP_BACK)) }]]
set east_roots {}
set band 0
foreach entries $bands {
  lassign [centroid $entries] x y
  set root [tree_buffer clock_east_root_$band $x $y $strip_net]
  lappend east_roots [list $root [lmap entry $entries { lindex $entry 2 }]]
  incr band
}

# Feed each channel group from the west end, with a head of its own beside the port
# Fed from the east trunk through the strip, the east channel groups' roots stood at 562 to 568
# ps at the tree step of top-e03, after some 1,000 um of trunk and feed, and set much of the
# latency that every other tree was delayed to; fed from the trunk stage nearest them they stood
# about 170 ps early and needed delay stages along the crowded channel. A feed from the port
# rises in the west end beside the upper tile row's trunk and runs along the channel, about 600
# um to the east groups, so that each group stands early, and its head is delayed on the spine as
# the port's roots are (post_cts.tcl). A group spreads up to 250 um along the channel, and on one
# root it stood 40 ps after every other tree (tree step, exploratory), so its roots are spread
# along the channel on the feed's last net.
set ::channel_feeds {}
set channel_roots {}
set feed_x [expr { $tiles_left - $::env(WEST_FEED_INSET) }]
set head_x [expr { $port_x + 10 }]
foreach {side groups part_count} [list west $west_channel_groups $::env(WEST_CHANNEL_ROOTS) \
                                    east $channel_groups $::env(EAST_CHANNEL_ROOTS)] {
  dict for {channel group} $groups {
    set entries [lsort -real -index 1 [lmap iterm $group { list {*}[lreverse [pin_center $iterm]] $iterm }]]
    lassign [centroid $entries] group_x group_y
    set head_name clock_${side}_channel_feed_${channel}_0
    set head [tree_buffer $head_name $head_x [expr { $core_bottom + 1 }] $port_net]
    $head setPlacementStatus FIRM
    set path [list [list $head_x $south_y] [list $feed_x $south_y] [list $feed_x $group_y] [list $group_x $group_y]]
    if { $channel == 0 } {
      set path [list [list $head_x $south_y] [list $group_x $south_y]]
    }
    set head_x [expr { $head_x + 2 }]
    set length [path_length $path]
    set stages [expr { max(1, int(ceil($length / $::env(TILE_TREE_SPACING) - 0.25))) }]
    set previous [output_net $head]
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      lassign [path_point $path [expr { $stage * $length / $stages }]] x y
      set previous [output_net [tree_buffer clock_${side}_channel_feed_${channel}_$stage $x $y $previous]]
    }
    set parts [expr { min($part_count, [llength $entries]) }]
    set roots {}
    for { set part 0 } { $part < $parts } { incr part } {
      set first [expr { $part * [llength $entries] / $parts }]
      set last [expr { ($part + 1) * [llength $entries] / $parts - 1 }]
      set piece [lrange $entries $first $last]
      lassign [centroid $piece] x y
      set root [tree_buffer clock_${side}_channel_root_${channel}_$part $x $y $previous]
      lappend channel_roots [list $root [lmap entry $piece { lindex $entry 2 }]]
      lappend roots [[output_net $root] getName]
      puts [format "Clock tree: %d %s sinks in channel %d on a root at %.1f %.1f um" [llength $piece] $side $channel $x $y]
    }
    lappend ::channel_feeds $head_name $roots
    puts [format "Clock tree: %s channel %d fed from the port over %.1f um in %d stages" $side $channel $length $stages]
  }
}
dict for {row group} $landing_groups {
  set entries [lmap iterm $group { list {*}[lreverse [pin_center $iterm]] $iterm }]
  lassign [centroid $entries] x y
  set root [tree_buffer clock_east_landing_root_$row $x $y $strip_net]
  lappend east_roots [list $root $group]
}
set east_port_entries [lmap iterm $east_port_sinks { list {*}[lreverse [pin_center $iterm]] $iterm }]
if { [llength $east_port_entries] == 0 } {
  error "no port registers at the east end"
}
# Split the east port registers into bands too
# Most stand behind clock gates along the east edge, and one root for all of them put them 570 ps
# from the port, the latest of every tree (tree step, exploratory). The gates' bands take the
# trunk's net a stage ahead of the strip net, as the other east gates do below.
set direct_entries {}
set port_gated_entries {}
foreach entry $east_port_entries {
  if { [is_gate_pin [lindex $entry 2]] } {
    lappend port_gated_entries $entry
  } else {
    lappend direct_entries $entry
  }
}
set port_bands $::env(EAST_PORT_ROOTS)
set east_port_roots {}
foreach {kind entries_all net} [list "" $direct_entries $strip_net gated_ $port_gated_entries $early_net] {
  set entries_all [lsort -real -index 0 $entries_all]
  for { set band 0 } { $band < $port_bands } { incr band } {
    set first [expr { $band * [llength $entries_all] / $port_bands }]
    set last [expr { ($band + 1) * [llength $entries_all] / $port_bands - 1 }]
    set entries [lrange $entries_all $first $last]
    if { [llength $entries] == 0 } {
      continue
    }
    lassign [centroid $entries] x y
    set root [tree_buffer clock_east_port_${kind}root_$band $x $y $net]
    lappend east_port_roots [list $root [lmap entry $entries { lindex $entry 2 }]]
  }
}

# Hang the east clock gates on roots of their own, a trunk stage earlier
# Their registers stand a gate and its tree later, so their roots take the trunk's net some
# stages ahead of the strip net, and are delayed to the common latency from there.
set gated_entries [lsort -real -index 0 $gated_entries]
set gated_count [expr { min($::env(EAST_GATED_ROOTS), [llength $gated_entries]) }]
for { set band 0 } { $band < $gated_count } { incr band } {
  set first [expr { $band * [llength $gated_entries] / $gated_count }]
  set last [expr { ($band + 1) * [llength $gated_entries] / $gated_count - 1 }]
  set entries [lrange $gated_entries $first $last]
  lassign [centroid $entries] x y
  set root [tree_buffer clock_east_gated_root_$band $x $y $early_net]
  lappend east_roots [list $root [lmap entry $entries { lindex $entry 2 }]]
}
puts [format "Clock tree: %d east clock gates on %d roots on %s" [llength $gated_entries] $gated_count [$early_net getName]]
puts [format "Clock tree: east trunk of %d stages to %.1f %.1f um, %d strip roots for %d sinks" \
  $east_stages $east_x $strip_y $band_count [llength $strip_entries]]

# The scissor capture and counter snapshot registers on roots of their own beside the port
# They trade data with the axi_clk registers every AXI cycle, and the plan matches them to
# axi_clk. On the AXI root, behind delay buffers at their clock pins, they stood 135 ps before
# the dispatcher's registers at FF where they stood 22 ps after them at SS (top-d06, tree step),
# since the buffers' delay shrinks at FF and the trunk's wire does not; the hold buffers that
# this took put the paths from them into the counters 252 ps over the period at SS. On a root
# of their own they are delayed by trunk stages like the other trees (balance.tcl). The
# snapshot registers stand behind their clock gate, so they get a root apart from the scissor
# registers.
set scissor_root [tree_buffer clock_scissor_root [expr { $port_x + 6 }] [expr { $core_bottom + 1 }] $port_net]
set snapshot_root [tree_buffer clock_snapshot_root [expr { $port_x + 8 }] [expr { $core_bottom + 1 }] $port_net]
$scissor_root setPlacementStatus FIRM
$snapshot_root setPlacementStatus FIRM

set ::register_root_nets [list [[output_net $axi_root] getName] [[output_net $core_root] getName] \
  [[output_net $west_port_root] getName] \
  [[output_net $scissor_root] getName] [[output_net $snapshot_root] getName]]
lappend ::register_root_nets [[output_net $launch_root] getName] [[output_net $core_gated_root] getName] \
  [[output_net $west_port_gated_root] getName]
foreach entry $east_port_roots {
  lappend ::register_root_nets [[output_net [lindex $entry 0]] getName]
}
foreach entry $east_roots {
  lappend ::register_root_nets [[output_net [lindex $entry 0]] getName]
}
foreach entry $channel_roots {
  lappend ::register_root_nets [[output_net [lindex $entry 0]] getName]
}
foreach iterm $axi_sinks {
  move_load $iterm [output_net $axi_root]
}
foreach iterm $scissor_sinks {
  move_load $iterm [output_net $scissor_root]
}
foreach iterm $snapshot_sinks {
  move_load $iterm [output_net $snapshot_root]
}
foreach iterm $west_sinks {
  move_load $iterm [output_net $core_root]
}
foreach entry $channel_roots {
  lassign $entry root group
  foreach iterm $group {
    move_load $iterm [output_net $root]
  }
}
foreach entry $east_roots {
  lassign $entry root group
  foreach iterm $group {
    move_load $iterm [output_net $root]
  }
}
foreach iterm $west_port_sinks {
  move_load $iterm [output_net $west_port_root]
}
foreach iterm $launch_sinks {
  move_load $iterm [output_net $launch_root]
}
foreach iterm $west_gated_sinks {
  move_load $iterm [output_net $core_gated_root]
}
foreach iterm $west_port_gated_sinks {
  move_load $iterm [output_net $west_port_gated_root]
}
foreach entry $east_port_roots {
  lassign $entry root group
  foreach iterm $group {
    move_load $iterm [output_net $root]
  }
}
puts [format "Clock tree: %d AXI-matched, %d scissor and %d snapshot sinks, %d west and %d east sinks on %d east roots" \
  [llength $axi_sinks] [llength $scissor_sinks] [llength $snapshot_sinks] [llength $west_sinks] [llength $east_sinks] [llength $east_roots]]

# Build the tile tree from the leaves up
# Each level joins two neighbours at their midpoint, in the channel below the row, so
# every tile pin sits behind the same number of buffers and the same length of wire.
set level_nodes {}
foreach bottom $row_bottoms {
  set y [expr { $bottom - $channel_height / 2 - [ord::dbu_to_microns $row_height] / 2 }]
  set nodes {}
  foreach entry [lsort -real -index 0 [dict get $rows $bottom]] {
    lappend nodes [list [lindex $entry 0] [lindex $entry 2]]
  }
  set level 1
  while { [llength $nodes] > 1 } {
    set parents {}
    foreach {left right} $nodes {
      set x [expr { ([lindex $left 0] + [lindex $right 0]) / 2 }]
      set name [format "clock_tile_r%d_l%d_%d" [lsearch $row_bottoms $bottom] $level [llength $parents]]
      set net [odb::dbNet_create $block ${name}_in]
      $net setSigType CLOCK
      set inst [tree_buffer $name $x $y $net]
      foreach child [list $left $right] {
        move_load [lindex $child 1] [output_net $inst]
      }
      lappend parents [list $x [$inst findITerm A]]
    }
    set nodes $parents
    incr level
  }
  lappend level_nodes [list [lindex $nodes 0 0] $y [lindex $nodes 0 1]]
}

# Run a trunk of its own to each row's top node
# The upper row's trunk rises in the west end, west of the first tile column, and runs along the
# middle channel: the global router gives M7 no capacity over a tile (a rise over the lower row
# took 197 overflow on one net, exploratory), as it gave no layer there on top-c08. Both trunks
# take the same number of stages, and the earlier row is matched to the later one after the tree
# builder has run (post_cts.tcl).
set rise_x [expr { $tiles_left - 3.0 }]
lassign [lindex $level_nodes 0] lower_x lower_y lower_input
lassign [lindex $level_nodes 1] upper_x upper_y upper_input
set ::tile_top_nodes [list [[$lower_input getInst] getName] [[$upper_input getInst] getName]]
set paths [list \
  [list [list $port_x $south_y] [list $lower_x $lower_y]] \
  [list [list $port_x $south_y] [list $rise_x $south_y] [list $rise_x $upper_y] [list $upper_x $upper_y]]]
set spacing $::env(TILE_TREE_SPACING)
set stages 1
foreach path $paths {
  set stages [expr { max($stages, int(ceil([path_length $path] / $spacing - 0.25))) }]
}
set row 0
foreach path $paths input [list $lower_input $upper_input] {
  set length [path_length $path]
  set previous [output_net $tile_root]
  for { set stage 1 } { $stage < $stages } { incr stage } {
    lassign [path_point $path [expr { $stage * $length / $stages }]] x y
    set previous [output_net [tree_buffer clock_tile_trunk_r${row}_$stage $x $y $previous]]
  }
  move_load $input $previous
  puts [format "Clock tree: row %d trunk of %.1f um in %d stages" $row $length $stages]
  incr row
}

puts [format "Clock tree: tile tree of %d pins, both rows' trunks rising at x %.1f um" [llength $tile_pins] $rise_x]

# Give the tree builder the register tree and the gated nets below it
# A root that feeds only a few clock gates near it drives them itself. On such a net the tree
# builder put two buffer levels between the root and its gates, 45 ps at SS, and the east gates'
# roots set the latency that every other tree was delayed to (top-e03, tree step). Gates far from
# their root keep the tree: the west port gates, 150 um and more from their root at the port,
# saw a clock slew of 107 ps at SS driven directly (top-e04c, tree step).
set tree_nets {}
foreach net_name $::register_root_nets {
  set net [$block findNet $net_name]
  set root ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    } elseif { [$iterm isOutputSignal] } {
      set root $iterm
    }
  }
  lassign [pin_center $root] root_x root_y
  set near_gates 0
  foreach iterm $loads {
    lassign [pin_center $iterm] x y
    if { [is_gate_pin $iterm] && abs($x - $root_x) + abs($y - $root_y) <= $::env(GATED_ROOT_DIRECT_UM) } {
      incr near_gates
    }
  }
  if { $near_gates == [llength $loads] && $near_gates <= $::env(GATED_ROOT_DIRECT_GATES) } {
    puts "Clock tree: $net_name drives its $near_gates clock gates directly"
    continue
  }
  lappend tree_nets $net_name
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# The tree builder splits its net list on spaces and looks each name up as the database spells it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "] \
  -buf_list $::env(CTS_BUF_LIST)]
puts "Clock tree: register tree on [llength $tree_nets] nets"
