# Shetland-TLR top clock balancing at the slow corner, in a session of its own
#
# The tree step loads both corners, and there axi_clk takes the fast corner's latency up to the
# divider's clock gate at the slow corner too (top-d04: 842.3 ps there, 959.5 ps with the slow
# corner alone, 994.3 ps at sign-off after routing). Everything that is matched to axi_clk is
# therefore balanced here, with the slow corner alone, as sign-off times it: the AXI root, the
# scissor capture and counter snapshot registers, and then every register on a port path, which
# sign-off holds within 5% of the period of the clock's mean arrival (top-d04: 134 ps at SS,
# 383 of 675 registers over 47 ps).
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(BALANCE_SOURCE).odb
set_dont_use $::env(DONT_USE_CELLS)

# Estimate the clock wires before reading the SDC, as hold_repair.tcl does
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -h_resistance $::env(CLOCK_WIRE_RES) -h_capacitance $::env(CLOCK_WIRE_CAP) \
  -v_resistance $::env(CLOCK_WIRE_RES_V) -v_capacitance $::env(CLOCK_WIRE_CAP_V)
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -h_resistance $::env(CLOCK_WIRE_RES) -h_capacitance $::env(CLOCK_WIRE_CAP) \
  -v_resistance $::env(CLOCK_WIRE_RES_V) -v_capacitance $::env(CLOCK_WIRE_CAP_V)
estimate_parasitics -placement
source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/tiler/clock_procs.tcl

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set_case_analysis 0 [get_pins [$inst getName]/SE]
  }
}
# Stages of this session go on the rows above the roots after those of the tree step
set ::delay_stages [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] *_root_delay_*]]

# Slow-corner latency of one register clock pin, in ps
# Arrivals are found again after each change before the latency is read.
proc pin_latency { pin clock_name } {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if { ![dict exists $found $clock_name] } {
    error "[get_full_name $pin] is not clocked by $clock_name"
  }
  return [expr { [lindex [dict values [dict get $found $clock_name]] 0] * 1e12 }]
}

# The AXI root, until the latest axi_clk register reaches its target
# The axi_clk registers may stand at most 420 ps from the clk port; the target leaves room for
# routing, which added 34.8 ps to them between the tree step and sign-off on top-d04. The scissor
# and snapshot registers take the difference to the other clk registers on the next core path.
proc latest_register_latency { clock_name } {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set values {}
  dict for {pin corners} [dict get $all $clock_name] {
    lappend values [slow_value $corners]
  }
  return [expr { [tcl::mathfunc::max {*}$values] * 1e12 }]
}
set clk_mean [clock_register_latency clk {.}]
puts [format "Balance: clk registers at %.1f ps, axi_clk registers at %.1f ps, the latest at %.1f ps" \
  $clk_mean [clock_register_latency axi_clk {.}] [latest_register_latency axi_clk]]
spine_to clock_axi_root $::env(AXI_LATENCY_TARGET_PS) [list latest_register_latency axi_clk]

# The scissor capture and counter snapshot registers, to the axi_clk registers
# Both sets trade data with the axi_clk registers every AXI cycle and with the core's
# registers, and the plan puts them on a branch matched to axi_clk within 30 ps. Their root is
# delayed by trunk stages, as the AXI root is, so that the match holds at FF too: delay buffers
# at their clock pins left them 135 ps early at FF (top-d06).
# They stand a little after the axi_clk mean, inside the plan's 30 ps, to shorten the step to the
# other clk registers.
set axi_target [expr { [clock_register_latency axi_clk {.}] + $::env(SCISSOR_AFTER_AXI_PS) }]
set scissor_pattern {^scissor_core(\\?\[|\$|$)}
set snapshot_pattern {^u_counters[/.]snapshot_value(\\?\[|\$|$)}
spine_to clock_scissor_root $axi_target [list clock_register_latency clk $scissor_pattern]
spine_to clock_snapshot_root $axi_target [list clock_register_latency clk $snapshot_pattern]
detailed_placement
estimate_parasitics -placement

# The registers on clk port paths, as sign-off finds them in the functional mode
# Each register that an input other than the clock, the resets and the scan enable reaches, and
# each that reaches an output. The scan enable is held at 0 while they are found.
proc port_registers { clock_name } {
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni {clk rst_n rst_axi_n} && [get_full_name $port] ne $::env(SCAN_ENABLE_PORT) } {
      lappend inputs $port
    }
  }
  set instances [dict create]
  foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    set inst [[$end pin] instance]
    if { $inst ne "NULL" } {
      dict set instances [get_full_name $inst] 1
    }
  }
  foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 \
                 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
    foreach pin [[$end path] pins] {
      if { [regexp {/(Q|QN)$} [get_full_name $pin]] } {
        dict set instances [get_full_name [$pin instance]] 1
        break
      }
    }
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  sta::worst_slack_cmd max
  set macros [::clock_arrival::macros]
  puts "Balance: [dict size $instances] instances on port paths"
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    if { [dict exists $instances [get_full_name $inst]] && [[$inst cell] name] ni $macros } {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if { [dict exists $found $clock_name] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Spread of a set of pins about a target: count over the tolerance, earliest and latest
proc port_spread { pins target tolerance } {
  set over 0
  set values {}
  foreach pin $pins {
    set latency [pin_latency $pin clk]
    lappend values $latency
    if { abs($latency - $target) > $tolerance } {
      incr over
    }
  }
  return [list $over [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Bring the early port registers to the mean of the clk registers
# The registers are grouped by their clock net, and an early group gets a branch buffer of its
# own and then stages of the delay buffer. A late group is only reported: moved up its tree to an
# earlier net, with a branch buffer at the group (a trial on top-d04's tree step), the drain's
# output groups came out 50 ps later than before, since the earlier net then drove the wire to
# every group.
set port_pins [port_registers clk]
set target [clock_register_latency clk {.}]
set tolerance $::env(PORT_REGISTER_TOLERANCE_PS)
lassign [port_spread $port_pins $target $tolerance] over earliest latest
puts [format "Balance: %d port registers at clk, %d over %.0f ps of the mean %.1f ps (%.1f to %.1f)" \
  [llength $port_pins] $over $tolerance $target $earliest $latest]

set groups [dict create]
foreach pin $port_pins {
  set latency [pin_latency $pin clk]
  if { abs($latency - $target) <= $tolerance } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend groups [[$iterm getNet] getName] $pin
}
set heads {}
set index 0
set left 0
dict for {net_name group} $groups {
  set sum 0.0
  foreach pin $group {
    set sum [expr { $sum + [pin_latency $pin clk] }]
  }
  set mean [expr { $sum / [llength $group] }]
  if { $mean > $target } {
    puts [format "Balance: %d registers on %s at %.1f ps left late" [llength $group] $net_name $mean]
    incr left [llength $group]
    continue
  }
  set xs {}
  set ys {}
  foreach pin $group {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { [::tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [::tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set cell [expr { [llength $group] > $::env(PORT_BRANCH_SMALL_LOADS) ? $::env(PORT_BRANCH_BUFFER) : $::env(REGISTER_DELAY_BUFFER) }]
  set head [buffer_loads [lmap pin $group { sta::sta_to_db_pin $pin }] $cell port_branch_$index $x $y]
  lappend heads [list $head $x $y $group]
  incr index
}
estimate_parasitics -placement
foreach entry $heads {
  lassign $entry head x y group
  set sum 0.0
  foreach pin $group {
    set sum [expr { $sum + [pin_latency $pin clk] }]
  }
  puts [format "Balance: branch %s to %d registers at %.1f ps" [$head getName] [llength $group] [expr { $sum / [llength $group] }]]
}

# Stages of the delay buffer ahead of each branch that is short of the target
set rounds 0
set stages 0
while { 1 } {
  set short {}
  foreach entry $heads {
    lassign $entry head x y group
    set sum 0.0
    foreach pin $group {
      set sum [expr { $sum + [pin_latency $pin clk] }]
    }
    if { $sum / [llength $group] < $target - $::env(REGISTER_DELAY_STEP_PS) / 2.0 } {
      lappend short $entry
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  if { [incr rounds] > 30 } {
    error "port registers not brought to the target after 30 rounds"
  }
  set next {}
  foreach entry $heads {
    if { [lsearch -exact $short $entry] < 0 } {
      lappend next $entry
      continue
    }
    lassign $entry head x y group
    set stage [buffer_loads [list [$head findITerm A]] $::env(REGISTER_DELAY_BUFFER) port_delay_$stages $x $y]
    lappend next [list $stage $x $y $group]
    incr stages
  }
  set heads $next
  estimate_parasitics -placement
}
set target [clock_register_latency clk {.}]
lassign [port_spread $port_pins $target $tolerance] over earliest latest
puts [format "Balance: %d branches, %d late registers left, %d delay stages in %d rounds" \
  $index $left $stages $rounds]
puts [format "Balance: %d of %d port registers over %.0f ps of the mean %.1f ps (%.1f to %.1f)" \
  $over [llength $port_pins] $tolerance $target $earliest $latest]

clock_tree_rule
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/$::env(BALANCE_TARGET).odb
puts "Balance: done, $::env(BALANCE_TARGET).odb written"
