# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set first_chain $::env(SCAN_CHAIN_FIRST)
set chain_count $::env(SCAN_CHAIN_COUNT)
set column_width $::env(SCAN_COLUMN_WIDTH)
set lockup_master_name [expr { [info exists ::env(SCAN_LOCKUP_CELL)] ? $::env(SCAN_LOCKUP_CELL) : "" }]

# Find the chain ports, ordered by height on their edge
set chains {}
for { set index $first_chain } { $index < $first_chain + $chain_count } { incr index } {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan port pair $index not found"
  }
  set pin_box [$scan_in getBBox]
  lappend chains [list [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }] $index $scan_in $scan_out]
}
set chains [lsort -integer -index 0 $chains]

# Collect the scan flops with their positions
set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set location [$inst getLocation]
  lappend flops [list [lindex $location 0] [lindex $location 1] [$inst getName] $inst]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  error "only $flop_count scan flops for $chain_count chains"
}

# Split the flops into horizontal bands of equal count, one a chain
set flops [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]
set column_dbu [ord::microns_to_dbu $column_width]
set ordered_chains {}
for { set band 0 } { $band < $chain_count } { incr band } {
  set start [expr { $band * $flop_count / $chain_count }]
  set end [expr { ($band + 1) * $flop_count / $chain_count - 1 }]
  set members {}
  foreach flop [lrange $flops $start $end] {
    set column [expr { [lindex $flop 0] / $column_dbu }]
    set height [expr { $column % 2 == 0 ? [lindex $flop 1] : -[lindex $flop 1] }]
    lappend members [list $column $height {*}[lrange $flop 2 3]]
  }

  # Walk each band west to east in columns, up one column and down the next
  set members [lsort -integer -index 1 [lsort -dictionary -index 2 $members]]
  set members [lsort -integer -index 0 $members]
  lappend ordered_chains $members
}

# Keep each synchronizer's second stage right behind its first, so that the first stage feeds nothing else
proc move_behind_first_stage { members } {
  set seconds {}
  set rest {}
  foreach member $members {
    if { [string match *sync_second* [lindex $member 2]] } {
      dict set seconds [string map {sync_second sync_first} [lindex $member 2]] $member
    } else {
      lappend rest $member
    }
  }
  set result {}
  foreach member $rest {
    lappend result $member
    set name [lindex $member 2]
    if { [dict exists $seconds $name] } {
      lappend result [dict get $seconds $name]
      dict unset seconds $name
    }
  }
  if { [dict size $seconds] > 0 } {
    error "synchronizer stages without their first stage in one chain: [dict keys $seconds]"
  }
  return $result
}

# Move second stages into the chain of their first stage
set all_seconds {}
set cleaned {}
foreach members $ordered_chains {
  set kept {}
  foreach member $members {
    if { [string match *sync_second* [lindex $member 2]] } {
      lappend all_seconds $member
    } else {
      lappend kept $member
    }
  }
  lappend cleaned $kept
}
set ordered_chains {}
foreach members $cleaned {
  foreach second $all_seconds {
    set first_name [string map {sync_second sync_first} [lindex $second 2]]
    if { [lsearch -index 2 -exact $members $first_name] >= 0 } {
      lappend members $second
    }
  }
  lappend ordered_chains [move_behind_first_stage $members]
}

# Remove a net whose only remaining pins are tie cell outputs, with those tie cells
proc drop_unloaded_ties { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      lappend ties [$iterm getInst]
    } else {
      return
    }
  }
  foreach tie $ties {
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}

# Stitch each chain from its scan input to its scan output
set lockup_master "NULL"
if { $lockup_master_name != "" } {
  set lockup_master [$db findMaster $lockup_master_name]
  if { $lockup_master == "NULL" } {
    error "lockup cell $lockup_master_name not found"
  }
}
set report_lines {}
set stitched 0
foreach chain $chains members $ordered_chains {
  lassign $chain - index scan_in scan_out
  set previous_net [$scan_in getNet]
  if { $previous_net == "NULL" } {
    set previous_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous_net
  }
  set names {}
  foreach member $members {
    set inst [lindex $member 3]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    if { $previous_net == "NULL" } {
      set previous_net [odb::dbNet_create $block "scan_link_[incr stitched]"]
      [$inst findITerm QN] connect $previous_net
    }
    lappend names [$inst getName]
  }

  # Find the port buffer that placement put on the scan output, and drop the tie cell that drove it
  set port_buffer "NULL"
  set port_net [$scan_out getNet]
  if { $port_net != "NULL" } {
    foreach iterm [$port_net getITerms] {
      if { [$iterm isOutputSignal] && [[$iterm getInst] findITerm A] != "NULL" } {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if { $port_buffer != "NULL" } {
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    drop_unloaded_ties $tie_net
    set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
    [$port_buffer findITerm A] connect $out_net
  } else {
    # Give the port a buffer of its own, since placement put none on a tied output
    if { $port_net != "NULL" } {
      $scan_out disconnect
      drop_unloaded_ties $port_net
    }
    set port_net [odb::dbNet_create $block "scan_out_$index"]
    $scan_out connect $port_net
    set port_buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER)] "scan_out_buffer_$index"]
    [$port_buffer findITerm Y] connect $port_net
    set pin_box [$scan_out getBBox]
    $port_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $port_buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "scan_chain_out_$index"]
    [$port_buffer findITerm A] connect $out_net
  }

  # Drive the output through a lockup latch that opens while the clock is low
  # Launch in the next tile then comes half a period after capture here, which covers the skew between tiles.
  set last [lindex $members end 3]
  if { $lockup_master != "NULL" } {
    set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
    [$latch findITerm D] connect $previous_net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q] connect $out_net
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    lappend names [$latch getName]
  } else {
    [$port_buffer findITerm A] disconnect
    odb::dbNet_destroy $out_net
    [$port_buffer findITerm A] connect $previous_net
  }
  lappend report_lines "chain $index [llength $members] flops scan_in\[$index\] to scan_out\[$index\]"
  foreach name $names {
    lappend report_lines "  $name"
  }
  puts "Scan chain $index: [llength $members] flops"
}

# Remove tie cells left without loads
set removed 0
foreach inst [$block getInsts] {
  if { ![string match scan_tie_low_* [$inst getName]] } {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
  if { [llength [$net getITerms]] == 1 } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# Write the chain list beside the results
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report [join $report_lines "\n"]
close $report
puts "Scan stitch: $flop_count flops in $chain_count chains, $removed tie cells removed, list in $::env(RESULTS_DIR)/scan_chains.txt"
