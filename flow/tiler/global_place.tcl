# Shetland-TLR top after global placement

source $::env(PROJECT_ROOT)/flow/tiler/supplies.tcl

# Let the pipeline registers go, which pipes.tcl held in place for global placement
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_(tag|credit)_pipe/} [$inst getName]] && [$inst getPlacementStatus] == "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Pipes: $released registers released for legalizing"
if { $released == 0 } {
  error "pipes: no pipeline register was held in place"
}
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl
source $::env(PROJECT_ROOT)/flow/tiler/scan_ports.tcl

# Connect the chain output buffers
global_connect
