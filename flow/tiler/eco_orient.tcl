# Shetland-TLR top: ECO on the routed database for fixed cells placed against their row
#
# A fixed cell keeps the orientation it was created with, and legalizing does not flip it.
# Four clock root buffers of top-c08 stood unflipped on mirrored rows, so that their supply
# pins lay on the wrong rails (PSM-0069 in the final report). This stage flips each standard
# cell whose orientation differs from its row's, takes the wires off the nets on its pins,
# and routes those nets again. On a database without such cells it changes nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

set flipped {}
set nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  lassign [$inst getLocation] x y
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x } {
      if { [$inst getOrient] != [$row getOrient] } {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        lappend flipped [$inst getName]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if { $net != "NULL" && [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
            lappend nets $net
          }
        }
      }
      break
    }
  }
}
puts "ECO orientation: [llength $flipped] cells flipped: $flipped"

if { [llength $flipped] > 0 } {
  set nets [lsort -unique $nets]
  global_connect
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  puts "ECO orientation: [llength $nets] nets routed again"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
