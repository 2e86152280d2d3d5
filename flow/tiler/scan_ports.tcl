# Shetland-TLR top: a buffer at each of the top's own scan inputs
#
# The chains' first scan inputs are read by nothing in the RTL, so placement puts no buffer on
# those ports, and the stitch joins each port straight to its chain's first flop. Hold repair
# happened to put a buffer on three of the four (top-c08); sign-off's port buffer check failed
# on the fourth, scan_in[19]. Each one that drives no buffer gets one here, beside its pin.

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
if { $buffer_master == "NULL" } {
  error "scan ports: buffer $::env(SCAN_PORT_BUFFER) not found"
}
set added 0
for { set index $::env(SCAN_CHAIN_FIRST) } { $index < $::env(SCAN_CHAIN_FIRST) + $::env(SCAN_CHAIN_COUNT) } { incr index } {
  set port [$block findBTerm "scan_in\[$index\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "scan ports: scan_in\[$index\] is missing or unconnected"
  }
  set net [$port getNet]
  set loads {}
  set buffered 0
  foreach iterm [$net getITerms] {
    if { [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set buffered 1
    }
    lappend loads $iterm
  }
  if { $buffered } {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set chain_net [odb::dbNet_create $block "scan_in_chain_$index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  set pin_box [$port getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
puts "Scan ports: $added scan inputs buffered"
