# Lane tile outline

set db [ord::get_db]
set block [ord::get_db_block]
set site_width 0
set row_height 0
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    set site_width [ord::dbu_to_microns [$site getWidth]]
    set row_height [ord::dbu_to_microns [$site getHeight]]
    break
  }
}
if { $site_width == 0 } {
  error "site $::env(PLACE_SITE) not found"
}

# Count area as the scan netlist will have it
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} [$master getName] -> vt] } {
    set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    incr flop_count
  }
  set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] \
    * [ord::dbu_to_microns [$master getHeight]] }]
}

# Count edge pins
set west_pins 0
set east_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" || [$bterm getName] == "clk" } {
    continue
  }
  if { [$bterm getIoType] == "INPUT" } {
    incr west_pins
  } elseif { [$bterm getIoType] == "OUTPUT" } {
    incr east_pins
  }
}
set edge_pins [expr { max($west_pins, $east_pins) }]

# Size the core from area, utilization and aspect
set margin $::env(TILE_MARGIN)
set aspect $::env(TILE_ASPECT)
set pitch $::env(TILE_PIN_PITCH)
set core_area [expr { $cell_area / ($::env(TILE_UTILIZATION) / 100.0) }]
set linear [expr { 2 * $margin * (1 + $aspect) }]
set constant [expr { 4 * $margin * $margin - $core_area }]
set area_width [expr { ($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect) }]
set area_height [expr { $aspect * $area_width }]
set pin_height [expr { ($edge_pins - 1) * $pitch + 2 * $margin }]
set die_height [expr { max($area_height, $pin_height) }]
set core_height [expr { ceil(($die_height - 2 * $margin) / $row_height) * $row_height }]
set die_height [expr { $core_height + 2 * $margin }]
# The width steps by a whole number of sites and of M5 tracks. Tiles abut in a row at the
# top, so each tile's clock pin, on M5 at the middle of the south edge, then stands on the
# same M5 track offset in every column. The router finds no access point on a block pin
# whose centre is off its track (DRT-0073).
set m5_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M5] getPitch]]
set site_dbu [ord::microns_to_dbu $site_width]
set pitch_dbu [ord::microns_to_dbu $m5_pitch]
proc gcd { a b } { expr { $b == 0 ? $a : [gcd $b [expr { $a % $b }]] } }
set width_step [ord::dbu_to_microns [expr { $site_dbu / [gcd $site_dbu $pitch_dbu] * $pitch_dbu }]]
if { [ord::microns_to_dbu [expr { 2 * $margin }]] % $pitch_dbu != 0 } {
  error "the margins of $margin um leave the die width off the M5 pitch of $m5_pitch um"
}
set core_width [expr { ceil(($die_height / $aspect - 2 * $margin) / $width_step - 1e-6) * $width_step }]
set die_width [expr { $core_width + 2 * $margin }]
set utilization [expr { 100.0 * $cell_area / ($core_width * $core_height) }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $die_width - $margin }] \
  [expr { $die_height - $margin }]]

puts [format "Tile outline: %d flops, %.1f um2 of cells with scan flops" $flop_count $cell_area]
puts [format "Tile outline: %d pins per edge at %.3f um need %.2f um, area needs %.2f um" \
  $edge_pins $pitch $pin_height $area_height]
puts [format "Tile outline: die %.3f x %.3f um (aspect %.3f), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr { $die_height / $die_width }] $core_width $core_height $utilization]
