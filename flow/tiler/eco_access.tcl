# Shetland-TLR top ECO: free the pins that the router found no access to

# A detailed route after the passes can stop with DRT-1231 on a pin whose net kept its wire
# (top-e01: an SE pin in the reorder's write buffers, 20 minutes into the first iteration).
# The wires of those pins' nets are taken off, and the route runs again from this database.
read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE).odb
set block [ord::get_db_block]
set stream [open $::env(ECO_ROUTE_LOG)]
set pins {}
foreach line [split [read $stream] "\n"] {
  if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
    lappend pins $pin
  }
}
close $stream
if { [llength $pins] == 0 } {
  puts "ECO: FAIL, no DRT-1231 pin in $::env(ECO_ROUTE_LOG)"
  exit 1
}

# Take the wire off each pin's net
set freed 0
foreach name [lsort -unique $pins] {
  set inst [$block findInst [file dirname $name]]
  set iterm [expr { $inst eq "NULL" ? "NULL" : [$inst findITerm [file tail $name]] }]
  if { $iterm eq "NULL" } {
    puts "ECO: FAIL, pin $name not found"
    exit 1
  }
  set net [$iterm getNet]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr freed
  }
  puts "ECO: access: $name on [expr { $net eq "NULL" ? "no net" : [$net getName] }]"
}
write_db $::env(RESULTS_DIR)/$::env(ECO_TARGET).odb
puts "ECO: access done, wires taken off $freed nets"
