# Shetland-TLR top: spread the middle channel's pipelines along the channel
#
# The tag pipe carries tags from the dispatcher in the west end to the reorder banks in the
# east strip, and the credit pipe carries credits and counter events back. Each has
# registers at every stage so that no hop crosses more than part of the die in one cycle.
# Global placement is free to put them anywhere on the line between their ends, and in
# top-c08 it put all six stages of both pipes beside the seventh tile column: the credit
# pipe's last hop then ran 550 um west in one cycle (setup -439 ps at SS, and 9 slew misses
# on its wire). Here, before global placement, each stage is put in its own place along the
# middle channel, evenly spaced from the pipe's source end to its sink end, and held there
# (FIRM) so that the placer puts the gates and buffers around them; after global placement
# they are let go again for legalizing. Moved after global placement instead, the registers
# left their inverters and the placer's buffers behind, so a hop still crossed the die twice.

set block [ord::get_db_block]

# The middle channel: between the two tile rows, over the tile columns
set lower_top 1e9
set upper_bottom -1e9
set west_x 1e9
set east_x -1e9
set row_bottoms {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "lane_tile" } {
    continue
  }
  set box [$inst getBBox]
  lappend row_bottoms [$box yMin]
  set west_x [expr { min($west_x, [$box xMin]) }]
  set east_x [expr { max($east_x, [$box xMax]) }]
}
set row_bottoms [lsort -integer -unique $row_bottoms]
if { [llength $row_bottoms] != 2 } {
  error "pipes: expected two tile rows, found [llength $row_bottoms]"
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "lane_tile" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] == [lindex $row_bottoms 0] } {
    set lower_top [expr { min($lower_top, [$box yMax]) }]
  } else {
    set upper_bottom [expr { max($upper_bottom, [$box yMin]) }]
  }
}
set channel_y [expr { ($lower_top + $upper_bottom) / 2 }]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_pitch [ord::microns_to_dbu 1.62]

# Collect a pipe's registers by stage
# Stage registers are named STAGE_FIELD[bit], with the stages' bits packed; the last stage of
# a wide field is named out_FIELD. A field's width is that of its out_ register, or 1.
proc pipe_stages { prefix } {
  set block [ord::get_db_block]
  set members {}
  set widths [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match "${prefix}/*" $name] || ![[$inst getMaster] isSequential] } {
      continue
    }
    # The database keeps the bit's brackets escaped
    set plain [string map [list "\\" ""] $name]
    if { ![regexp "^${prefix}/(stage|out)_(\[a-z_\]+)\\\[(\[0-9\]+)\\\]" $plain - kind field bit] } {
      error "pipes: register $name does not follow the stage names"
    }
    lappend members [list $kind $field $bit $inst]
    if { $kind == "out" } {
      dict incr widths $field
    }
  }
  set stages [dict create]
  set last 0
  foreach member $members {
    lassign $member kind field bit inst
    if { $kind == "stage" } {
      set width [expr { [dict exists $widths $field] ? [dict get $widths $field] : 1 }]
      set stage [expr { $bit / $width }]
      # The out_ registers follow the last stage of their own field
      if { [dict exists $widths $field] } {
        set last [expr { max($last, $stage + 1) }]
      }
      dict lappend stages $stage $inst
    }
  }
  foreach member $members {
    lassign $member kind field bit inst
    if { $kind == "out" } {
      dict lappend stages $last $inst
    }
  }
  return $stages
}

# Place a pipe's stages evenly from its source end to its sink end, each stage in a block of
# eight rows above or below the channel's centre line, and hold them for global placement
proc spread_pipe { prefix from_x to_x first_row } {
  upvar channel_y channel_y row_height row_height column_pitch column_pitch
  set stages [pipe_stages $prefix]
  set count [dict size $stages]
  if { $count < 2 } {
    error "pipes: $prefix has $count stages"
  }
  set moved 0
  dict for {stage insts} $stages {
    set x [expr { int($from_x + ($stage + 1) * ($to_x - $from_x) / double($count + 1)) }]
    set index 0
    foreach inst [lsort -command { apply { {a b} { string compare [$a getName] [$b getName] } } } $insts] {
      set column [expr { $index / 8 }]
      set row [expr { $first_row + $index % 8 }]
      set location [list [expr { $x + $column * $column_pitch }] [expr { int($channel_y + $row * $row_height) }]]
      $inst setLocation {*}$location
      $inst setPlacementStatus FIRM
      incr index
      incr moved
    }
    puts [format "Pipes: %s stage %d, %d registers at x %.1f um" $prefix $stage [llength $insts] [ord::dbu_to_microns $x]]
  }
  return $moved
}

# The tag pipe runs west to east above the centre line, the credit pipe east to west below it
set moved [spread_pipe u_tag_pipe $west_x $east_x 1]
incr moved [spread_pipe u_credit_pipe $east_x $west_x -9]
puts "Pipes: $moved registers spread along the middle channel"
