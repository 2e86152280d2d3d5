# Shetland-TLR top ECO preparation

read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# Time the routed clock as the first pass will see it
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/$::env(ECO_SOURCE).spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# List the SRAM clock pins and the nets they share
# The tree builder clusters the SRAMs' clock pins with their neighbours, and on top-e04e one leaf
# buffer drove two mask banks 62 um apart and a tag bank over 162 um of wire. Behind 4 kohm, their
# 25 fF pins saw 320 to 350 ps of slew and a latency of 709 ps at SS against the registers' 545,
# and hold repair at TT then put delay cells on the paths into them that cost setup 405 ps.
proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || [string match lane_tile* [$master getName]] } {
      continue
    }
    set iterm [$inst findITerm clk]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lappend pins $iterm
    }
  }
  return $pins
}

proc report_sram_clocks { when } {
  foreach iterm [sram_clock_pins] {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    puts [format "ECO: SRAM clock %s: %-48s %6.1f ps, slew %5.1f ps" $when [[$iterm getInst] getName] \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
  }
}
report_sram_clocks before

remove_fillers
global_route -start_incremental

# Drive each shared SRAM clock pin from a buffer beside it
# The long leaf wire then carries one buffer input in place of the SRAM pins, and the SRAM's own
# net is a few microns long. An SRAM alone on its leaf keeps it.
set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set buffer_width [$buffer_master getWidth]
set changed {}
set buffers {}
set count 0
foreach iterm [sram_clock_pins] {
  set net [$iterm getNet]
  set loads 0
  foreach other [$net getITerms] {
    if { [$other isInputSignal] } {
      incr loads
    }
  }
  if { $loads < 2 } {
    continue
  }
  set inst [$iterm getInst]
  set name sram_clock_buffer_$count
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -net [get_nets -of_objects [get_pins [$inst getName]/clk]] \
    -load_pins [get_pins [$inst getName]/clk] -buffer_name $name -net_name ${name}_net
  set pin_box [$iterm getBBox]
  set x [expr { [$pin_box xMin] - $buffer_width - [ord::microns_to_dbu 1.0] }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set new_net [$iterm getNet]
  foreach other [$new_net getITerms] {
    if { [$other isOutputSignal] } {
      set buffer [$other getInst]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  lappend changed [$net getName] [$new_net getName]
  $new_net setSigType CLOCK
  puts [format "ECO: %s drives %s/clk from (%.2f, %.2f) um" [$buffer getName] [$inst getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr count
}

# Move the scan output buffers beside the tile pins that drive them
# The port buffers stood at the east edge, 90 um from the last tile column's scan outputs, whose
# lockup latches drive weakly: on 17 fF of wire the tile's arc took 303 ps at SS against about
# 275 ps into a buffer's pin, and the buffer added 59 ps on the slow edge. The functional-mode
# budget of 300 ps leaves nothing for the top's wire, and top-e04e's ECO stopped at -43.3 ps there.
set moved 0
foreach bterm [$block getBTerms] {
  if { ![string match scan_out* [$bterm getName]] } {
    continue
  }
  set port_net [$bterm getNet]
  set port_iterms [$port_net getITerms]
  if { [llength $port_iterms] != 1 } {
    continue
  }
  set buffer [[lindex $port_iterms 0] getInst]
  set input_net [[$buffer findITerm A] getNet]
  set tile_pin ""
  foreach iterm [$input_net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set tile_pin $iterm
    }
  }
  if { $tile_pin eq "" || [llength [$input_net getITerms]] != 2 } {
    continue
  }
  set pin_box [$tile_pin getBBox]
  $buffer setLocation [expr { [$pin_box xMax] + [ord::microns_to_dbu 1.0] }] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  lappend changed [$input_net getName] [$port_net getName]
  incr moved
}
puts "ECO: $moved scan output buffers moved beside their tile pins"

# Legalize the new and moved buffers alone
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off the changed nets
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
puts "ECO: prepared: $count SRAM clock buffers, $moved scan output buffers moved, [llength [lsort -unique $changed]] nets changed, $::env(ECO_TARGET).odb written"
