# Check the top's signal nets that have no wire: each must join abutting tile pins
#
# The lane tiles pass their chains to their neighbours by abutment: a tile's output pin
# touches the next tile's input pin, and the top draws no wire between them, so an
# extractor finds nothing to extract on those nets. This check finds every signal net of
# the routed top without a wire and holds it to two rules: all its pins are tile pins, and
# every pin touches another pin of the net on the same layer. Any other net without a wire
# is an open.
#
# Usage: ABUT_ODB=6_final.odb [ABUT_SHIFT_TILE=name] openroad -exit abutting_nets.tcl
# ABUT_SHIFT_TILE moves one tile by one site first, to show the check failing.
# Prints 'Abutting nets: PASS' or 'Abutting nets: FAIL' as its last line.

if { ![info exists ::env(ABUT_ODB)] || ![file exists $::env(ABUT_ODB)] } {
  puts "Abutting nets: FAIL (no database: set ABUT_ODB)"
  exit 1
}
read_db $::env(ABUT_ODB)
set block [ord::get_db_block]

if { [info exists ::env(ABUT_SHIFT_TILE)] } {
  set inst [$block findInst $::env(ABUT_SHIFT_TILE)]
  if { $inst == "NULL" } {
    puts "Abutting nets: FAIL (tile $::env(ABUT_SHIFT_TILE) not found)"
    exit 1
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $x + 54 }] $y
  puts "Abutting nets: moved $::env(ABUT_SHIFT_TILE) east by one site"
}

# The pin shapes of an instance pin, in the top's coordinates, by layer
# The tiles stand unrotated (R0), which the top's placement check requires; another
# orientation is reported rather than transformed.
proc pin_boxes { iterm } {
  set inst [$iterm getInst]
  if { [$inst getOrient] != "R0" } {
    error "[$inst getName] is [$inst getOrient], not R0"
  }
  lassign [$inst getOrigin] x y
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if { $layer == "NULL" } {
        continue
      }
      lappend boxes [list [$layer getName] [expr { $x + [$box xMin] }] [expr { $y + [$box yMin] }] \
        [expr { $x + [$box xMax] }] [expr { $y + [$box yMax] }]]
    }
  }
  return $boxes
}

proc touching { first second } {
  foreach a $first {
    foreach b $second {
      if { [lindex $a 0] eq [lindex $b 0] && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] \
        && [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4] } {
        return 1
      }
    }
  }
  return 0
}

set abutting 0
set wireless 0
set failures {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] != "NULL" } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr wireless
  if { [llength [$net getBTerms]] > 0 } {
    lappend failures "[$net getName]: a port with no wire"
    continue
  }
  set ok 1
  foreach iterm $iterms {
    if { [[[$iterm getInst] getMaster] getName] != "lane_tile" } {
      lappend failures "[$net getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not a tile pin"
      set ok 0
      break
    }
  }
  if { !$ok } {
    continue
  }
  set shapes {}
  foreach iterm $iterms {
    lappend shapes [pin_boxes $iterm]
  }
  for { set index 0 } { $index < [llength $iterms] } { incr index } {
    set others 0
    for { set other 0 } { $other < [llength $iterms] } { incr other } {
      if { $other != $index && [touching [lindex $shapes $index] [lindex $shapes $other]] } {
        set others 1
        break
      }
    }
    if { !$others } {
      set iterm [lindex $iterms $index]
      lappend failures "[$net getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] touches no other pin of the net"
      set ok 0
      break
    }
  }
  if { $ok } {
    incr abutting
  }
}

puts "Abutting nets: $wireless signal nets without a wire, $abutting of them join touching tile pins"
foreach failure [lrange $failures 0 9] {
  puts "  $failure"
}
if { [llength $failures] > 10 } {
  puts "  and [expr { [llength $failures] - 10 }] more"
}
if { $wireless == 0 || [llength $failures] > 0 } {
  puts "Abutting nets: FAIL"
  exit 1
}
puts "Abutting nets: PASS"
