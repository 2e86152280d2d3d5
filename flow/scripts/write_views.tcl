# Abstract views of a placed block

# Load one corner only, since write_timing_model gives every view the slowest corner's arcs otherwise
set corner $::env(VIEW_CORNER)
set library_files $::env([string toupper $corner]_LIB_FILES)
foreach library $library_files {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Read the constraints with their port delays and drivers set aside, and the parasitics
# The margins and early delays below are measured from the block's own registers, and the
# committed port delays would start the paths from the constraints' reference register. A
# driving cell would hide the input transitions set below, so the drivers are only recorded.
set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
set routed [file exists $spef]
set ::clock_tree_built $routed
set port_commands {set_input_delay set_output_delay set_driving_cell}
foreach command $port_commands {
  rename ::$command ::views_$command
  proc ::$command { args } {}
}
set budget_drivers {}
proc ::set_driving_cell { args } {
  lappend ::budget_drivers $args
}
read_sdc $::env(CONSTRAINTS_SDC)
foreach command $port_commands {
  rename ::$command {}
  rename ::views_$command ::$command
}

# Time the registers of a clock made inside the block from the clock port that feeds it
# write_timing_model writes arcs only for clocks defined on ports, so it wrote none at the top's
# AXI ports, whose registers run on axi_clk from the divider's clock gate. Without the generated
# clock the master clock reaches those registers through the same gate and tree, and their arcs
# relate to the master's port like every other.
proc remove_inner_clocks {} {
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    if { [get_property $clock is_generated] && [llength [get_ports -quiet $sources]] == 0 } {
      puts "Views: [get_name $clock] timed from its master's port"
      delete_generated_clock $clock
    }
  }
}
remove_inner_clocks
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_uncertainty 0 [all_clocks]
set_clock_latency -source 0 [all_clocks]

proc read_parasitics {} {
  if { $::routed } {
    read_spef $::spef
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}
read_parasitics

# Measure each input's setup and hold margins with the derates
# write_timing_model sets the derates aside, but the top derates only the delay arcs of the
# model and never its checks, so the checks carry the derates of the block's own paths. A
# virtual clock launches every input at 0, as write_timing_model's own input delays do.
set data_inputs [all_inputs -no_clocks]
create_clock -name views_input -period [get_property [lindex [all_clocks] 0] period]
set_input_delay 0 -clock views_input $data_inputs

proc input_margins { inputs } {
  set margins {}
  foreach input $inputs {
    set name [get_full_name $input]
    foreach {rf option} {rise -rise_from fall -fall_from} {
      foreach path_end [find_timing_paths $option $input -path_delay min_max \
                          -group_path_count 20 -endpoint_path_count 1] {
        if { ![$path_end is_check] } {
          continue
        }
        set edge [$path_end target_clk_edge]
        set key [list [get_name [$edge clock]] [$edge transition] [$path_end check_role]]
        set arrival [$path_end data_arrival_time]
        set latency [$path_end target_clk_delay]
        set margin [expr { ([$path_end min_max] eq "max" ? $arrival - $latency : $latency - $arrival)
                           + [$path_end margin] }]
        set margin [expr { $margin * 1e12 }]
        if { ![dict exists $margins $name $key $rf] || $margin > [dict get $margins $name $key $rf] } {
          dict set margins $name $key $rf $margin
        }
      }
    }
  }
  return $margins
}
set derated_margins [input_margins $data_inputs]
puts "Views: setup and hold margins of [dict size $derated_margins] inputs with the derates"

# Measure how the registers' clock arrivals move with the transition at the clock port
# The arcs above are timed with an ideal clock edge at the port, where the top brings a slow one
# that the block's first clock buffer passes on late. Every register sits behind that buffer, so
# each clock arc gets the registers' mean shift in a table over the clock port's transition.
set transitions {5 20 40 80 160}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports {*}[get_ports -quiet [get_full_name $source]]
  }
}

proc register_arrivals {} {
  sta::worst_slack_cmd max
  set sums {}
  set counts {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        dict for {key seconds} [::clock_arrival::edges $vertex $rf $side] {
          lassign $key clock corner edge
          set entry [list $clock $edge $side]
          dict set sums $entry [expr { [dict_value $sums $entry] + $seconds * 1e12 }]
          dict set counts $entry [expr { [dict_value $counts $entry] + 1 }]
        }
      }
    }
  }
  return [dict map {entry sum} $sums { expr { $sum / [dict get $counts $entry] } }]
}

proc dict_value { values key } {
  return [expr { [dict exists $values $key] ? [dict get $values $key] : 0.0 }]
}

# The shift at each transition, from the ideal edge, in ps: {clock edge side} {shifts}
proc clock_shifts {} {
  set_input_transition 0 $::clock_ports
  set ideal [register_arrivals]
  set shifts {}
  foreach transition $::transitions {
    set_input_transition $transition $::clock_ports
    dict for {entry arrival} [register_arrivals] {
      dict lappend shifts $entry [expr { $arrival - [dict get $ideal $entry] }]
    }
  }
  set_input_transition 0 $::clock_ports
  return $shifts
}
source /opt/signoff/sdc.tcl
set derated_shifts [clock_shifts]

# Time every register at a set of transitions at the clock pin, for the latencies written last
proc register_latencies {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      dict set found [get_full_name $pin] [lindex [dict values $corners] 0]
    }
  }
  return $found
}
set latency_steps {0 10 20 40 80 160}
set latencies_by_step {}
if { $routed } {
  foreach step $latency_steps {
    set_input_transition $step $clock_ports
    dict set latencies_by_step $step [register_latencies]
  }
  set_input_transition 0 $clock_ports
}

# Measure how each input's margins move with its own transition
# The margins above are timed with an ideal edge at the input, where the top drives it from a
# port buffer of the next tile or from its own logic. The change of the input's worst slack at
# each transition is taken as the change of its margin.
proc input_slacks { inputs } {
  sta::worst_slack_cmd max
  set slacks {}
  foreach input $inputs {
    foreach rf {rise fall} {
      foreach {role side} {setup max hold min} {
        dict set slacks [get_full_name $input] $rf $role [get_property $input slack_${side}_$rf]
      }
    }
  }
  return $slacks
}
set ideal_slacks [input_slacks $data_inputs]
set data_shifts {}
set unconstrained 0
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  dict for {name slacks} [input_slacks $data_inputs] {
    dict for {rf roles} $slacks {
      dict for {role slack} $roles {
        set ideal [dict get $ideal_slacks $name $rf $role]
        set shift 0.0
        if { abs($slack) < 1e6 && abs($ideal) < 1e6 } {
          set shift [expr { $ideal - $slack }]
        } else {
          incr unconstrained
        }
        dict lappend data_shifts [list $name $rf $role] $shift
      }
    }
  }
}
set_input_transition 0 $data_inputs
puts "Views: input margins at [join $transitions {, }] ps at each input, $unconstrained slacks without a path left as they are"

# Measure the early and late clock-to-output delays without the derates
# write_timing_model writes the late delay alone, which the top then uses for hold too.
unset_timing_derate
set plain_margins [input_margins $data_inputs]
set plain_shifts [clock_shifts]
puts "Views: register clock arrivals at [join $transitions {, }] ps at the clock port, late by\
  [join [lmap shift [dict get $plain_shifts [list [get_name [lindex [all_clocks] 0]] rise max]] { format %.1f $shift }] {, }] ps"
set output_delays {}
sta::worst_slack_cmd max
foreach output [all_outputs] {
  set name [get_full_name $output]
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while { [$paths has_next] } {
        set path [$paths next]
        if { ![regexp {[v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]
             || $clock eq "views_input" } {
          continue
        }
        set arrival [expr { [$path arrival] * 1e12 }]
        set key [list $clock $edge $rf $side]
        if { ![dict exists $output_delays $name $key]
             || ($side eq "min" && $arrival < [dict get $output_delays $name $key])
             || ($side eq "max" && $arrival > [dict get $output_delays $name $key]) } {
          dict set output_delays $name $key $arrival
        }
      }
      $paths finish
    }
  }
}
puts "Views: early and late clock-to-output delays of [dict size $output_delays] outputs"
delete_clock [get_clocks views_input]

# Read the committed constraints without port drivers or loads
# The parasitics are read again, since a load set after them is timed wrongly until then.
# Drive every input ideally, since write_timing_model would add a port driver to every arc.
# The tile's constraints leave their drivers out for the views. The top's set one on every input,
# and set_drive does not replace a driving cell: with it, the routed top's scan inputs' margins came
# out up to 55.13 ps apart from those measured above (top-e02), so the driving cells are left out as
# the constraints are read.
# The port delays are left out too, since write_timing_model sets them aside and a clock that an
# input delay with a reference pin names can't be deleted safely.
foreach command $port_commands {
  rename ::$command ::views_$command
  proc ::$command { args } {}
}
read_sdc $::env(CONSTRAINTS_SDC)
foreach command $port_commands {
  rename ::$command {}
  rename ::views_$command ::$command
}
remove_inner_clocks
set_drive 0 [all_inputs]
# Leave every output unloaded, since write_timing_model times its clock-to-output delays at the
# constraints' load and then adds its load axis on top of that.
set_load 0 [all_outputs]
read_parasitics
set_clock_latency -source 0 [all_clocks]

# Block every routing layer of the block over its whole area
# The block owns its layers up to MAX_ROUTING_LAYER, so the abstract reserves them all, and the
# LEF of the placed block is then the same as that of the routed one. The obstructions stay in
# this session and are not saved.
set block [ord::get_db_block]
set die [$block getDieArea]
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
  set level [$layer getRoutingLevel]
  if { $level >= 1 && $level <= $top_level } {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}

# Write the timing model
set design $::env(DESIGN_NAME)
set liberty $::env(RESULTS_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $liberty.model

# Find the clock of each clock port
set port_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [dict exists $port_clocks [get_full_name $source]] } {
      error "port [get_full_name $source] carries more than one clock"
    }
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}

# Rewrite one delay table of a clock arc over the clock port's transition
# A table over the load gets the transition as its first axis, a scalar one as its only axis.
# Each row is the written row moved by the lead and by the clock shift at that transition.
proc clock_table { lines lead shifts } {
  set header [lindex $lines 0]
  set indent [lindex [regexp -inline {^\s*} $header] 0]
  set loads ""
  set values ""
  foreach line $lines {
    regexp {index_1\("([^"]+)"\)} $line -> loads
    regexp {values\("([^"]+)"\)} $line -> values
  }
  set rows {}
  foreach shift $shifts {
    set row {}
    foreach value [split $values ,] {
      lappend row [format %.5f [expr { $value + $lead + $shift }]]
    }
    lappend rows "\"[join $row ,]\""
  }
  set axis [join $::transitions ", "]
  regexp {^\s*(\w+)\(} $header -> name
  if { $loads eq "" } {
    return [list "$indent$name\(views_clock_transition) \{" \
      "$indent  index_1(\"$axis\");" \
      "$indent  values(\"[join [lmap row $rows { string trim $row \" }] {, }]\");" "$indent\}"]
  }
  return [list "$indent$name\(views_clock_transition_load) \{" \
    "$indent  index_1(\"$axis\");" "$indent  index_2(\"$loads\");" \
    "$indent  values([join $rows {, }]);" "$indent\}"]
}

# Rewrite the clock-to-output delays of one arc, early or late
proc clock_arc { group pin clock edge side } {
  set rewritten {}
  set table {}
  set kind ""
  foreach line $group {
    if { [regexp {^\s*cell_(rise|fall)\(} $line -> kind] } {
      set table [list $line]
      continue
    }
    if { $kind eq "" } {
      lappend rewritten $line
      continue
    }
    lappend table $line
    if { [regexp {^\s*\}} $line] } {
      set lead 0.0
      if { $side eq "min" } {
        foreach bound {min max} {
          if { ![dict exists $::output_delays $pin [list $clock $edge $kind $bound]] } {
            error "no $bound delay of $pin ($kind) from $clock $edge measured for the model's arc"
          }
        }
        set lead [expr { [dict get $::output_delays $pin [list $clock $edge $kind min]]
                         - [dict get $::output_delays $pin [list $clock $edge $kind max]] }]
      }
      set shifts [dict get $::plain_shifts [list $clock [expr { $edge eq "^" ? "rise" : "fall" }] $side]]
      lappend rewritten {*}[clock_table $table $lead $shifts]
      set kind ""
    }
  }
  return $rewritten
}

# Rewrite the model's checks and clock-to-output arcs, and add an early twin of each
# The top keeps only the last of two arcs alike, and sdf_cond sets the twin apart from its arc
# without a condition that the top's case analysis could turn off.
set check_types {setup_rising {^ setup} hold_rising {^ hold} setup_falling {v setup} hold_falling {v hold}}
set channel [open $liberty.model]
set lines [split [read $channel] \n]
close $channel
set patched {}
set pin ""
set checks 0
set twins 0
set kept 0
set drift 0.0
for { set index 0 } { $index < [llength $lines] } { incr index } {
  set line [lindex $lines $index]
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin

  # Add the clock transition templates ahead of the first type or cell
  if { [regexp {^  (type|cell) \(} $line] && ![info exists templates_written] } {
    set axis [join $transitions ", "]
    lappend patched "  lu_table_template(views_check_transition) \{" \
      "    variable_1 : related_pin_transition;" "    variable_2 : constrained_pin_transition;" \
      "    index_1(\"$axis\");" "    index_2(\"$axis\");" "  \}" \
      "  lu_table_template(views_clock_transition) \{" \
      "    variable_1 : input_net_transition;" "    index_1(\"$axis\");" "  \}" \
      "  lu_table_template(views_clock_transition_load) \{" \
      "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"$axis\");" "    index_2(\"1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16\");" "  \}"
    set templates_written 1
  }
  if { ![regexp {^\s*timing\(\)\s*\{} $line] } {
    lappend patched $line
    continue
  }

  # Take the whole timing group
  set group [list $line]
  set depth 1
  while { $depth > 0 } {
    incr index
    set line [lindex $lines $index]
    incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    lappend group $line
  }
  set type ""
  set related ""
  regexp {timing_type : (\w+);} [join $group] -> type
  regexp {related_pin : "([^"]+)";} [join $group] -> related

  # Take each check's margin with the derates, over the clock and data transitions
  # The setup check moves with the early clock shift and the hold check with the late one. A
  # check that no register check was measured for stays as written: a bound on a path to a
  # synchronizer's first stage (set_max_delay on rst_n at the top) gives write_timing_model a
  # check, but no register check ends that path.
  if { [dict exists $check_types $type] } {
    lassign [dict get $check_types $type] edge role
    set clock [dict get $port_clocks $related]
    set key [list $clock $edge $role]
    if { ![dict exists $derated_margins $pin $key] } {
      lappend patched {*}$group
      incr kept
      continue
    }
    set side [expr { $role eq "setup" ? "min" : "max" }]
    set sign [expr { $role eq "setup" ? -1 : 1 }]
    set clock_shift [dict get $derated_shifts [list $clock [expr { $edge eq "^" ? "rise" : "fall" }] $side]]
    set table ""
    set rewritten {}
    foreach line $group {
      if { [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent table] } {
        continue
      }
      if { $table ne "" && [regexp {^\s*values\("([^"]+)"\);} $line -> written] } {
        if { ![dict exists $derated_margins $pin $key $table] } {
          error "no $role margin of $pin ($table) measured for the model's arc"
        }
        set drift [expr { max($drift, abs($written - [dict get $plain_margins $pin $key $table])) }]
        set margin [dict get $derated_margins $pin $key $table]
        set data_shift [dict get $data_shifts [list $pin $table $role]]
        set rows {}
        foreach shift $clock_shift {
          set row {}
          foreach data $data_shift {
            lappend row [format %.5f [expr { $margin + $sign * $shift + $data }]]
          }
          lappend rows "\"[join $row {, }]\""
        }
        set axis [join $transitions ", "]
        lappend rewritten "$indent${table}_constraint(views_check_transition) \{" \
          "$indent  index_1(\"$axis\");" "$indent  index_2(\"$axis\");" \
          "$indent  values([join $rows {, }]);"
        set table "closing"
        incr checks
        continue
      }
      if { $table eq "closing" } {
        set table ""
      }
      lappend rewritten $line
    }
    lappend patched {*}$rewritten
    continue
  }

  if { $type ni {rising_edge falling_edge} } {
    lappend patched {*}$group
    continue
  }
  set edge [expr { $type eq "rising_edge" ? "^" : "v" }]
  set clock [dict get $port_clocks $related]
  lappend patched {*}[clock_arc $group $pin $clock $edge max]
  set twin [clock_arc $group $pin $clock $edge min]
  lappend patched [lindex $twin 0] {        sdf_cond : "early";} {*}[lrange $twin 1 end]
  incr twins
}

# Check the measured margins against write_timing_model's own
# Without the derates both must agree, which shows that the margins were taken from the same
# paths.
if { $drift > 0.5 } {
  error [format "measured margins differ from write_timing_model's by up to %.2f ps" $drift]
}
set channel [open $liberty w]
puts -nonewline $channel [join $patched \n]
close $channel
file delete $liberty.model
puts [format "Views: %d checks with the derates, %d kept as written, %d early clock-to-output arcs, margins within %.2f ps of write_timing_model's" \
  $checks $kept $twins $drift]

# Write the abstract LEF
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef
puts "Views: $liberty and $design.lef from $::env(VIEW_SOURCE)"

# Write the pin-order file
# One section an edge (#W, #E, #S, #N), each pin as its layer, its offset along the edge in um
# (from the south end for W and E, from the west end for S and N) and its name, in edge order.
set pins_file $::env(RESULTS_DIR)/$design.pins
set edges [dict create W {} E {} S {} N {}]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$box xMin] == [$die xMin] } {
        set edge W
        set offset [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } elseif { [$box xMax] == [$die xMax] } {
        set edge E
        set offset [expr { ([$box yMin] + [$box yMax]) / 2 }]
      } elseif { [$box yMin] == [$die yMin] } {
        set edge S
        set offset [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } elseif { [$box yMax] == [$die yMax] } {
        set edge N
        set offset [expr { ([$box xMin] + [$box xMax]) / 2 }]
      } else {
        error "pin [$bterm getName] is not on the block's edge"
      }
      dict lappend edges $edge [list $offset $layer [$bterm getName]]
    }
  }
}
set channel [open $pins_file w]
puts $channel "# $design pin order, written by flow/scripts/write_views.tcl from $::env(VIEW_SOURCE).odb"
puts $channel "# edge sections; each line: layer, offset along the edge in um, pin"
dict for {edge entries} $edges {
  puts $channel "#$edge"
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry offset layer name
    puts $channel [format "%s %.3f %s" $layer [ord::dbu_to_microns $offset] $name]
  }
}
close $channel
puts "Views: pin order in $pins_file"

# Find the transition that the budgeted driver gives each clock pin
# The latencies below are taken at that transition, measured from the pin, between the two
# nearest transitions timed above. The driver is applied last, once the timing model is written,
# since it can't be removed and STA puts its delay on the pin's own net.
set values {}
if { $routed } {
  set clock_names [lmap port $clock_ports { get_full_name $port }]
  foreach driver $budget_drivers {
    foreach port [lindex $driver end] {
      if { [get_full_name $port] in $clock_names } {
        set_driving_cell {*}[lrange $driver 0 end-1] $port
      }
    }
  }
  set pin_transition 0.0
  foreach port $clock_ports {
    set pin_transition [expr { max($pin_transition, [get_property $port slew_max_rise]) }]
  }
  if { $pin_transition > [lindex $latency_steps end] } {
    error "clock pin transition behind the budgeted driver out of range: $pin_transition ps"
  }
  puts [format "Views: clock pin transition %.1f ps behind the budgeted driver" $pin_transition]

  # Take each register between the two nearest transitions
  set upper 1
  while { [lindex $latency_steps $upper] < $pin_transition } {
    incr upper
  }
  set low_step [lindex $latency_steps [expr { $upper - 1 }]]
  set high_step [lindex $latency_steps $upper]
  set weight [expr { ($pin_transition - $low_step) / double($high_step - $low_step) }]
  dict for {pin low} [dict get $latencies_by_step $low_step] {
    set high [dict get $latencies_by_step $high_step $pin]
    lappend values [expr { $low + $weight * ($high - $low) }]
  }
}

# Write the mean clock latency of the registers, which the top's tree is matched to
# An unbuilt tree is ideal and has no latency.
set insertion 0.0
if { $routed } {
  if { [llength $values] == 0 } {
    error "no register clock latencies found"
  }
  set insertion [expr { [::tcl::mathop::+ {*}$values] / [llength $values] * 1e12 }]
}
set channel [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
puts $channel [format "%.1f" $insertion]
close $channel
puts [format "Views: mean register clock latency %.1f ps at the %s corner" $insertion $corner]

# Write the earliest and latest register latency, which the top's clock report adds to the pins
set earliest 0.0
set latest 0.0
if { $routed } {
  set earliest [expr { [tcl::mathfunc::min {*}$values] * 1e12 }]
  set latest [expr { [tcl::mathfunc::max {*}$values] * 1e12 }]
}
set channel [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.insertion_range w]
puts $channel [format "%.1f %.1f" $earliest $latest]
close $channel

