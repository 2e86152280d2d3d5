# Shetland-TLR top: the upper tile row's clock branch, before global routing
#
# The tree script joins the two rows in the south channel and lets the upper
# row's branch rise straight over the lower row. The global router finds no
# vertical capacity for it over a tile (top-c08: 180 overflow on that one net,
# and the same with only the tiles and that net left), so the branch is
# redrawn here: it leaves the tile root beside the port, rises in the west end
# west of the first tile column, and runs east along the middle channel to the
# upper row's first node. It has as many buffers as the lower row's path from
# the tile root (three trunk buffers, the join and its rise-matching buffer).

set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(TILE_TREE_BUFFER)]

proc find_instance { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "row 1 branch: $name not found"
  }
  return $inst
}
proc location_um { inst } {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

set tile_root [find_instance clock_tile_root]
set join [find_instance clock_tile_join]
set upper_node [find_instance clock_tile_r1_l3_0]
set upper_input [$upper_node findITerm A]
if { [[$upper_input getNet] getName] != [[[$join findITerm Y] getNet] getName] } {
  error "row 1 branch: the upper row's node is not driven by the join"
}

# The path: east along the south channel to the west of the first tile column,
# north to the middle channel, east to the upper row's node
set first_column_x 1e9
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "lane_tile" } {
    set first_column_x [expr { min($first_column_x, [ord::dbu_to_microns [[$inst getBBox] xMin]]) }]
  }
}
lassign [location_um $tile_root] root_x root_y
lassign [location_um $join] - south_y
lassign [location_um $upper_node] node_x node_y
set rise_x [expr { $first_column_x - 3.0 }]
set points [list [list $root_x $root_y] [list $rise_x $south_y] [list $rise_x $node_y] [list $node_x $node_y]]
set lengths {}
set total 0.0
for { set index 1 } { $index < [llength $points] } { incr index } {
  lassign [lindex $points [expr { $index - 1 }]] x1 y1
  lassign [lindex $points $index] x2 y2
  set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  lappend lengths $length
  set total [expr { $total + $length }]
}
proc point_at { points lengths distance } {
  for { set index 0 } { $index < [llength $lengths] } { incr index } {
    set length [lindex $lengths $index]
    if { $distance <= $length || $index == [llength $lengths] - 1 } {
      lassign [lindex $points $index] x1 y1
      lassign [lindex $points [expr { $index + 1 }]] x2 y2
      set fraction [expr { $length > 0 ? $distance / $length : 0 }]
      return [list [expr { $x1 + ($x2 - $x1) * $fraction }] [expr { $y1 + ($y2 - $y1) * $fraction }]]
    }
    set distance [expr { $distance - $length }]
  }
}

# Count the lower row's buffers from the tile root to its first node
$upper_input disconnect
set stages 0
set net [[$tile_root findITerm Y] getNet]
set lower_node [find_instance clock_tile_r0_l3_0]
while { 1 } {
  set next ""
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set next [$iterm getInst]
    }
  }
  if { $next == "" } {
    error "row 1 branch: the lower row's path ends before its first node"
  }
  if { $next == $lower_node } {
    break
  }
  incr stages
  if { $stages > 20 } {
    error "row 1 branch: the lower row's path has no end"
  }
  set net [[$next findITerm Y] getNet]
}

# Place the buffers evenly along the path and move the node onto the last one
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set previous [[$tile_root findITerm Y] getNet]
for { set stage 1 } { $stage <= $stages } { incr stage } {
  lassign [point_at $points $lengths [expr { $total * $stage / ($stages + 1) }]] x y
  set x [expr { [$core xMin] + int(round(([ord::microns_to_dbu $x] - [$core xMin]) / double($site_width))) * $site_width }]
  set y [expr { [$core yMin] + int(([ord::microns_to_dbu $y] - [$core yMin]) / $row_height) * $row_height }]
  set name clock_tile_r1_branch_$stage
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $previous
  set previous [odb::dbNet_create $block ${name}_net]
  $previous setSigType CLOCK
  # The branch's nets take the tile tree's non-default rule, as the tree step gave it
  set rule [[[$tile_root findITerm Y] getNet] getNonDefaultRule]
  if { $rule ne "NULL" } {
    $previous setNonDefaultRule $rule
  }
  [$inst findITerm Y] connect $previous
}
$upper_input connect $previous
global_connect
detailed_placement
check_placement
puts [format "Row 1 branch: %d buffers over %.1f um, rising at x %.1f um" $stages $total $rise_x]
