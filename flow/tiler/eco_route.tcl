# Shetland-TLR top ECO route

read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
set block [ord::get_db_block]
set summary $::env(REPORTS_DIR)/eco_summary.txt

# Count the nets that the timing passes took the wires off
# Nets that only join touching tile pins have no wire and need none.
proc needs_wire { net } {
  if { [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    return 0
  }
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      return 1
    }
  }
  return 0
}
set open_nets 0
foreach net [$block getNets] {
  if { [needs_wire $net] && [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
puts "ECO: route: $open_nets nets to route"

# Route them around the kept wires
# In a new session every net that still has its wire counts as routed, and the router's first
# three iterations leave such nets alone. The first iteration still visits the whole die, so the
# route takes as long however few nets changed.
set drc_report $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $drc_report
set violations 0
if { [file exists $drc_report] } {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $stream
}

# Put the fill back
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set out [open $summary a]
puts $out "route: $open_nets nets routed, $violations router violations left"
close $out
puts "ECO: route: $open_nets nets routed, $violations router violations left"
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
puts "ECO: route done, $::env(ECO_TARGET).odb written"
