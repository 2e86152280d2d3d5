# Clock tree and cell mix report

set project_root [file dirname [file dirname [file normalize [info script]]]]

proc say { message } {
  puts "Clock report: $message"
}

proc required_file { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "$variable is not set"
  }
  set path $::env($variable)
  if { ![file readable $path] } {
    error "$variable: $path not found"
  }
  return $path
}

proc existing_file { path } {
  if { ![file readable $path] } {
    error "$path not found"
  }
  return $path
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Record one target with its figure and verdict
set targets {}
proc judge { name figure limit passed } {
  lappend ::targets [list $name $figure $limit [expr { $passed ? "PASS" : "FAIL" }]]
}

# Pick the level
if { ![info exists ::env(CLOCK_LEVEL)] || $::env(CLOCK_LEVEL) ni {tile top} } {
  error "CLOCK_LEVEL must be tile or top"
}
set level $::env(CLOCK_LEVEL)
set design [expr { $level eq "tile" ? "lane_tile" : "tiler" }]
set odb_file [required_file CLOCK_ODB]
if { [info exists ::env(CLOCK_SDC)] } {
  set sdc_file [required_file CLOCK_SDC]
} else {
  set sdc_file [existing_file $project_root/constraints/${design}_func.sdc]
}
set spef_file ""
if { [info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" } {
  set spef_file [required_file CLOCK_SPEF]
}
set views [expr { [info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "$project_root/build/views" }]
say "$level level, database $odb_file"

# Read the slow corner of every threshold flavour
suppress_message STA 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $nldm/asap7sc7p5t_${family}_${flavour}VT_SS_nldm_$stamp.lib.gz
  }
  lappend libraries $nldm/asap7sc7p5t_SEQ_${flavour}VT_SS_nldm_220123.lib
}
if { $level eq "top" } {
  set tile_library [existing_file $views/lane_tile_slow.lib]
  lappend libraries $tile_library
  foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
    lappend libraries $nldm/$sram.lib
  }
}
foreach library $libraries {
  read_liberty [existing_file $library]
}
say "[llength $libraries] Liberty files read at SS"
read_db $odb_file
set block [ord::get_db_block]
if { $block eq "NULL" } {
  error "$odb_file holds no block"
}

# Read the constraints with the tree built
# The tile's port drivers are set aside, since STA puts a driving cell's delay on the clock
# pin's own net. The budgeted clock driver is applied after the latencies have been timed.
set ::clock_tree_built 1
set budget_drivers {}
if { $level eq "tile" } {
  rename ::set_driving_cell ::budget_set_driving_cell
  proc ::set_driving_cell { args } {
    lappend ::budget_drivers $args
  }
}
read_sdc $sdc_file
if { $level eq "tile" } {
  rename ::set_driving_cell {}
  rename ::budget_set_driving_cell ::set_driving_cell
}
if { $spef_file ne "" } {
  read_spef $spef_file
  set parasitics "SPEF $spef_file"

  # Check that the SPEF matches the database
  # Unconnected outputs stay unannotated in a good file, but a driver with part of its
  # loads missing, or most drivers unannotated, means the names do not match.
  with_output_to_variable annotation { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    error "parasitic annotation report not understood: $annotation"
  }
  say "$unannotated drivers unannotated and $partial partially"
  if { $partial > 0 || $unannotated > [llength [$block getInsts]] / 2 } {
    error "$spef_file does not match $odb_file"
  }
} elseif { [info exists ::env(CLOCK_ESTIMATE)] && $::env(CLOCK_ESTIMATE) eq "global_route" } {
  # Estimate every net from its global route, on the platform's layer figures
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if { ![grt::have_routes] } {
    error "$odb_file holds no global route"
  }
  estimate_parasitics -global_routing
  set parasitics "global route's estimate"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if { [info exists ::env(CLOCK_WIRE_RES)] && [info exists ::env(CLOCK_WIRE_RES_V)] } {
    set_wire_rc -clock -h_resistance $::env(CLOCK_WIRE_RES) -h_capacitance $::env(CLOCK_WIRE_CAP) \
      -v_resistance $::env(CLOCK_WIRE_RES_V) -v_capacitance $::env(CLOCK_WIRE_CAP_V)
  } elseif { [info exists ::env(CLOCK_WIRE_LAYER)] } {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  }
  estimate_parasitics -placement
  set parasitics "placement estimate"
  if { [info exists ::env(CLOCK_WIRE_RES)] && [info exists ::env(CLOCK_WIRE_RES_V)] } {
    append parasitics [format ", clock wires at %s and %s kohm, %s and %s fF per um (horizontal, vertical)" \
      $::env(CLOCK_WIRE_RES) $::env(CLOCK_WIRE_RES_V) $::env(CLOCK_WIRE_CAP) $::env(CLOCK_WIRE_CAP_V)]
  } elseif { [info exists ::env(CLOCK_WIRE_LAYER)] } {
    append parasitics ", clock wires on $::env(CLOCK_WIRE_LAYER)"
  }
}
set_propagated_clock [all_clocks]
say "constraints $sdc_file, parasitics from the $parasitics"

# Measure every register clock pin
# Each latency lies midway between the early and late arrival of the active edge. Macros are
# no sinks of the tree and are left out.
source /opt/signoff/sdc.tcl
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set found [get_full_name [$pin instance]] \
        [list $clock [expr { [lindex [dict values $corners] 0] * 1e12 }]]
    }
  }
  return $found
}

if { $level eq "tile" } {
  # Time the registers at a set of transitions at the clock pin, from the pin
  set steps {0 10 20 40 80 160}
  set by_step {}
  foreach step $steps {
    set_input_transition $step [get_ports clk]
    dict set by_step $step [register_latencies]
  }

  # Find the transition that the budgeted driver gives the clock pin
  set driven 0
  foreach driver $budget_drivers {
    if { "clk" in [lmap port [lindex $driver end] { get_full_name $port }] } {
      set_driving_cell {*}$driver
      incr driven
    }
  }
  if { $driven == 0 } {
    error "the constraints set no driving cell on the clk pin"
  }
  set pin_transition [get_property [get_ports clk] slew_max_rise]
  say [format "clk pin transition behind the budgeted driver %.1f ps" $pin_transition]

  # Fail a transition beyond the timed range, and take the registers at its end
  set in_range [expr { $pin_transition <= [lindex $steps end] }]
  judge "clk pin transition, within the timed range (ps)" [format %.1f $pin_transition] \
    "<= [lindex $steps end]" $in_range
  if { !$in_range } {
    set pin_transition [lindex $steps end]
  }

  # Take each register between the two nearest transitions
  set upper 1
  while { [lindex $steps $upper] < $pin_transition } {
    incr upper
  }
  set low_step [lindex $steps [expr { $upper - 1 }]]
  set high_step [lindex $steps $upper]
  set weight [expr { ($pin_transition - $low_step) / double($high_step - $low_step) }]
  set measured {}
  dict for {name entry} [dict get $by_step $low_step] {
    lassign $entry clock low
    set high [lindex [dict get $by_step $high_step $name] 1]
    dict set measured $name [list $clock [expr { $low + $weight * ($high - $low) }]]
  }
  set ideal_max [tcl::mathfunc::max {*}[lmap entry [dict values [dict get $by_step 0]] { lindex $entry 1 }]]
  say [format "latest register %.1f ps from an ideal edge at the pin" $ideal_max]
} else {
  set measured [register_latencies]
}
set latency {}
set register_clock {}
dict for {name entry} $measured {
  lassign $entry clock time
  dict set latency $name $time
  dict set register_clock $name $clock
}
if { [dict size $latency] == 0 } {
  error "no register clock pin has a propagated clock arrival"
}
set register_times [dict values $latency]
set register_mean [mean $register_times]
set register_min [tcl::mathfunc::min {*}$register_times]
set register_max [tcl::mathfunc::max {*}$register_times]
say [format "%d registers, latency midway between early and late arrival %.1f to %.1f ps, mean %.1f ps" \
  [dict size $latency] $register_min $register_max $register_mean]

# Find the registers behind a set of pins
proc registers_of { pins } {
  set names {}
  foreach pin $pins {
    set name [get_full_name [$pin instance]]
    if { [dict exists $::latency $name] } {
      dict set names $name 1
    }
  }
  return [dict keys $names]
}

proc group_mean { names } {
  set values {}
  foreach name $names {
    lappend values [dict get $::latency $name]
  }
  return [mean $values]
}

if { $level eq "tile" } {
  # Judge insertion and skew inside the tile
  judge "insertion delay, worst register (ps)" [format %.1f $register_max] "<= 200" [expr { $register_max <= 200 }]
  set skew [expr { $register_max - $register_min }]
  judge "skew, latest less earliest (ps)" [format %.1f $skew] "<= 80" [expr { $skew <= 80 }]

  # Judge the edge registers against the tile mean
  set west [registers_of [get_fanout -from [get_ports {job_in* res_in* ctl_in}] -endpoints_only -flat]]
  set east [registers_of [get_fanin -to [get_ports {job_out* res_out* ctl_out}] -startpoints_only -flat]]
  if { [llength $west] == 0 || [llength $east] == 0 } {
    error "edge registers not found: [llength $west] west, [llength $east] east"
  }
  set west_offset [expr { [group_mean $west] - $register_mean }]
  set east_offset [expr { [group_mean $east] - $register_mean }]
  say [format "%d west registers at %.1f ps, %d east registers at %.1f ps" \
    [llength $west] [group_mean $west] [llength $east] [group_mean $east]]
  judge "west registers, mean less tile mean (ps)" [format %+.1f $west_offset] "-30 to 0" \
    [expr { $west_offset < 0 && $west_offset >= -30 }]
  judge "east registers, mean less tile mean (ps)" [format %+.1f $east_offset] "0 to +30" \
    [expr { $east_offset > 0 && $east_offset <= 30 }]
} else {
  # Read the tile's own mean insertion at SS
  set insertion_file [existing_file [expr { [info exists ::env(TILE_INSERTION)] ? \
    $::env(TILE_INSERTION) : "$views/lane_tile_slow.insertion" }]]
  set channel [open $insertion_file]
  set text [string trim [read $channel]]
  close $channel
  if { ![string is double -strict $text] || $text <= 0 } {
    error "$insertion_file holds no latency in ps: '$text'"
  }
  set tile_insertion $text
  say "tile insertion $tile_insertion ps from $insertion_file, the tile's mean register latency"
  set range_file [existing_file [regsub {\.insertion$} $insertion_file .insertion_range]]
  set channel [open $range_file]
  set text [string trim [read $channel]]
  close $channel
  if { [llength $text] != 2 || ![string is double -strict [lindex $text 0]] \
         || ![string is double -strict [lindex $text 1]] || [lindex $text 1] < [lindex $text 0] \
         || [lindex $text 0] <= 0 } {
    error "$range_file holds no earliest and latest latency in ps: '$text'"
  }
  lassign $text tile_earliest tile_latest
  say "tile registers $tile_earliest to $tile_latest ps from $range_file"

  # Measure each tile clock pin
  set tile_pins {}
  set tile_pin_transitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "lane_tile" } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == clk"]
    if { [llength $pin] != 1 } {
      error "[$inst getName] has no clock pin in the timer"
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if { ![dict exists $arrivals clk] } {
      error "[$inst getName]/clk has no arrival of clk"
    }
    dict set tile_pins [$inst getName] [expr { [lindex [dict values [dict get $arrivals clk]] 0] * 1e12 }]
    lappend tile_pin_transitions [get_property $pin slew_max_rise]
  }
  set tile_count [dict size $tile_pins]
  if { $tile_count > 0 } {
    say [format "tile clock pin transitions %.1f to %.1f ps; the tile's register latencies are taken at its own budgeted driver's transition" \
      [tcl::mathfunc::min {*}$tile_pin_transitions] [tcl::mathfunc::max {*}$tile_pin_transitions]]
  }
  judge "lane tile instances" $tile_count "16" [expr { $tile_count == 16 }]
  if { $tile_count == 0 } {
    error "no lane_tile instance in $odb_file"
  }
  set pin_times [dict values $tile_pins]
  set pin_min [tcl::mathfunc::min {*}$pin_times]
  set pin_max [tcl::mathfunc::max {*}$pin_times]
  say [format "%d tile clock pins at %.1f to %.1f ps" $tile_count $pin_min $pin_max]
  judge "clk to tile clock pin, 16 pins, worst (ps)" [format %.1f $pin_max] "<= 395" [expr { $pin_max <= 395 }]
  set pin_spread [expr { $pin_max - $pin_min }]
  judge "tile clock pins, 16 pins, spread (ps)" [format %.1f $pin_spread] "<= 15" [expr { $pin_spread <= 15 }]

  # Judge every flop of the block
  # Every register of the top, on clk and axi_clk, and each tile's registers from its pin
  # latency plus the tile's own earliest and latest register latency.
  # The skew is taken over the clk tree: the axi_clk registers and the clk registers that the
  # plan matches to them (scissor capture, counter snapshot) stand apart by design.
  set flop_max [expr { max($register_max, $pin_max + $tile_latest) }]
  set skew_times {}
  set matched 0
  dict for {name clock} $register_clock {
    if { $clock eq "clk" && ![regexp {^scissor_core(\\?\[|\$|$)} $name] \
           && ![regexp {^u_counters[/.]snapshot_value(\\?\[|\$|$)} $name] } {
      lappend skew_times [dict get $latency $name]
    } else {
      incr matched
    }
  }
  if { [llength $skew_times] == 0 } {
    error "no clk register outside the axi_clk branch"
  }
  set skew_max [expr { max([tcl::mathfunc::max {*}$skew_times], $pin_max + $tile_latest) }]
  set skew_min [expr { min([tcl::mathfunc::min {*}$skew_times], $pin_min + $tile_earliest) }]
  set flop_skew [expr { $skew_max - $skew_min }]
  say [format "%d top registers %.1f to %.1f ps, %d tiles' registers %.1f to %.1f ps" \
    [dict size $latency] $register_min $register_max $tile_count [expr { $pin_min + $tile_earliest }] \
    [expr { $pin_max + $tile_latest }]]
  say [format "clk tree: %d top registers and the tiles' registers %.1f to %.1f ps; %d axi_clk and matched registers apart" \
    [llength $skew_times] $skew_min $skew_max $matched]
  # Name the registers that stand over the limit, by the unit that holds them
  set late {}
  dict for {name time} $latency {
    if { $time > 595 } {
      regexp {^([^/.]+)} $name -> unit
      dict set late $unit [expr { [dict exists $late $unit] ? max([dict get $late $unit], $time) : $time }]
      dict incr late_count $unit
    }
  }
  say [format "tiles' registers at most %.1f ps; top registers over 595 ps: %d" [expr { $pin_max + $tile_latest }] \
    [expr { [info exists late_count] ? [::tcl::mathop::+ {*}[dict values $late_count]] : 0 }]]
  foreach unit [lsort [dict keys $late]] {
    say [format "  %s: %d registers, latest %.1f ps" $unit [dict get $late_count $unit] [dict get $late $unit]]
  }
  judge "clk to any flop, top and tiles, worst (ps)" [format %.1f $flop_max] "<= 595" [expr { $flop_max <= 595 }]
  judge "skew, clk tree's top and tile registers (ps)" [format %.1f $flop_skew] "<= 100" [expr { $flop_skew <= 100 }]

  # Judge the divided clock's registers
  set axi {}
  dict for {name clock} $register_clock {
    if { $clock eq "axi_clk" } {
      lappend axi $name
    }
  }
  if { [llength $axi] == 0 } {
    error "no register is clocked by axi_clk"
  }
  set axi_times {}
  foreach name $axi {
    lappend axi_times [dict get $latency $name]
  }
  set axi_max [tcl::mathfunc::max {*}$axi_times]
  set axi_mean [mean $axi_times]
  say [format "%d axi_clk registers, mean %.1f ps" [llength $axi] $axi_mean]
  judge "clk to axi_clk register, all of them, worst (ps)" [format %.1f $axi_max] "<= 420" [expr { $axi_max <= 420 }]

  # Judge the core-side registers matched to axi_clk
  # Synthesis names these flops after their signals, scissor_core at the top and
  # snapshot_value in the counters, with a bit index and a cell suffix.
  foreach {label pattern} {
    "scissor capture" {^scissor_core(\\?\[|\$|$)}
    "counter snapshot" {^u_counters[/.]snapshot_value(\\?\[|\$|$)}
  } {
    set names {}
    dict for {name clock} $register_clock {
      if { $clock eq "clk" && [regexp $pattern $name] } {
        lappend names $name
      }
    }
    if { [llength $names] == 0 } {
      error "no $label register found on clk"
    }
    set difference [expr { [group_mean $names] - $axi_mean }]
    set worst 0.0
    foreach name $names {
      set worst [expr { max($worst, abs([dict get $latency $name] - $axi_mean)) }]
    }
    say [format "%d %s registers, mean %.1f ps, farthest %.1f ps from the axi_clk mean" \
      [llength $names] $label [group_mean $names] $worst]
    judge "$label mean less axi_clk mean (ps)" [format %+.1f $difference] "-30 to +30" \
      [expr { abs($difference) <= 30 }]
  }
}

# Count the cells
# Fill and decap cells come from the fill step and tap cells from the floorplan, so none of
# them counts toward the threshold mix. Taps still count toward utilization.
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set excluded {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set name [$master getName]
  if { [$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name] } {
    dict incr excluded fill
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    dict incr excluded tap
    continue
  }
  incr cells
  if { [string match *_SL $name] } {
    incr slvt
  }
}
if { $cells == 0 } {
  error "no standard cell in $odb_file"
}
set slvt_share [expr { 100.0 * $slvt / $cells }]
say [format "%d standard cells, %d SLVT, left out: %d fill and decap, %d tap" $cells $slvt \
  [expr { [dict exists $excluded fill] ? [dict get $excluded fill] : 0 }] \
  [expr { [dict exists $excluded tap] ? [dict get $excluded tap] : 0 }]]
judge "SLVT share of standard cells (%)" [format %.2f $slvt_share] "<= 28" [expr { $slvt_share <= 28 }]

# Report utilization of the core
set core [$block getCoreArea]
set core_area [expr { [ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] }]
if { $core_area <= 0 } {
  error "core area of $odb_file is empty"
}
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
say [format "utilization %.1f%%: %.0f um2 of standard cells and %.0f um2 of macros in %.0f um2 of core" \
  $utilization $cell_area $macro_area $core_area]

# Print the table and the verdict
puts ""
puts [format "%-48s %10s %12s  %s" Target Measured Limit Verdict]
set failed 0
foreach row $targets {
  lassign $row name figure limit verdict
  puts [format "%-48s %10s %12s  %s" $name $figure $limit $verdict]
  if { $verdict ne "PASS" } {
    incr failed
  }
}
puts [format "%-48s %10.1f %12s  %s" "utilization, cells and macros over core (%)" $utilization "" reported]
puts ""
if { $failed } {
  say "FAIL, $failed of [llength $targets] targets missed"
  exit 1
}
say "PASS, [llength $targets] targets met"
