# Liberty view against the block's own timing

set start_time [clock milliseconds]

proc say { message } {
  set seconds [expr { ([clock milliseconds] - $::start_time) / 1000.0 }]
  puts [format "Model check: %s (%.0f s)" $message $seconds]
}

proc fail { message } {
  say "FAIL, $message"
  exit 1
}

proc existing_file { path } {
  if { ![file readable $path] } {
    fail "$path not found"
  }
  return $path
}

# Group the signal ports by name without the bit index, leaving out the clock ports
proc port_groups { clock_ports } {
  set groups [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { $name in $clock_ports || [get_property $port direction] ni {input output inout} } {
      continue
    }
    regsub {\[\d+\]$} $name "" group
    dict lappend groups $group $port
  }
  return $groups
}

# Worst slack through one port group, or none
proc worst_slack { ports side } {
  set direction [get_property [lindex $ports 0] direction]
  set option [expr { $direction eq "input" ? "-from" : "-to" }]
  set worst ""
  foreach path_end [find_timing_paths $option $ports -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path_end slack]
    if { $slack ne "" && [string is double $slack] && ($worst eq "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return [expr { $worst eq "" ? "none" : [format %.1f $worst] }]
}

# Time every port group at both sides
proc group_figures { groups } {
  set figures [dict create]
  dict for {group ports} $groups {
    set direction [get_property [lindex $ports 0] direction]
    dict set figures $group [list $direction [worst_slack $ports max] [worst_slack $ports min]]
  }
  return $figures
}

set design $::env(DESIGN_NAME)
set corner $::env(MODEL_CORNER)
set out_dir $::env(MODEL_OUT)
file mkdir $out_dir
set figures_file $out_dir/${design}_${corner}_own.txt
set constraints_file $out_dir/${design}_${corner}_ports.sdc
set wrapper_file $out_dir/${design}_wrapper.v

if { $::env(MODEL_PHASE) eq "own" } {
  # Read the block as the views were written from it
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
  set spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
  set routed [file exists $spef]
  set ::clock_tree_built $routed
  set ::env(LANE_TILE_VIEWS) 1
  say "$design from $::env(VIEW_SOURCE).odb at the $corner corner, [expr { $routed ? {routed} : {placed} }]"

  # Count the port budgets from the clock edge at the port
  # The model's arcs run from its clock pin, so the budgets that the constraints count from the
  # register nearest the mean arrival are counted from the port here, in both sessions alike.
  proc clock_port_reference { command code result operation } {
    if { [string match */sdc.tcl [lindex $command end]] } {
      proc ::at_mean_arrival { clock } {
        return [list -clock [get_name [get_clocks $clock]]]
      }
    }
  }
  trace add execution source leave clock_port_reference

  # Define a clock made inside the block on its master's port
  # The model relates the arcs of that clock's registers to the master's port, so its edges and
  # budgets count from that port here too. Its registers still see it through the clock gate and
  # tree that make it, and its paths to and from the master are false, since each port is timed
  # against one clock.
  proc port_masters { port } {
    set masters {}
    foreach clock [all_clocks] {
      set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
      if { ![get_property $clock is_generated] && [get_full_name $port] in $sources } {
        lappend masters [get_name $clock]
      }
    }
    return $masters
  }
  set moved_clocks {}
  rename ::create_generated_clock ::model_create_generated_clock
  proc ::create_generated_clock { args } {
    set source [lindex $args [expr { [lsearch -exact $args -source] + 1 }]]
    set masters [port_masters $source]
    if { [llength [get_ports -quiet $source]] == 0 || [llength $masters] != 1 } {
      return [::model_create_generated_clock {*}$args]
    }
    lappend ::moved_clocks [lindex $args [expr { [lsearch -exact $args -name] + 1 }]] [lindex $masters 0]
    ::model_create_generated_clock {*}[lrange $args 0 end-1] -master_clock [lindex $masters 0] -add $source
  }

  # Read the constraints without their driving cells, as the views do
  # set_drive does not replace a driving cell, and the wrapper drives the model's pins ideally.
  rename ::set_driving_cell ::model_set_driving_cell
  proc ::set_driving_cell { args } {}
  read_sdc $::env(CONSTRAINTS_SDC)
  rename ::set_driving_cell {}
  rename ::model_set_driving_cell ::set_driving_cell
  rename ::create_generated_clock {}
  rename ::model_create_generated_clock ::create_generated_clock
  foreach {name master} $moved_clocks {
    set_false_path -from [get_clocks $master] -to [get_clocks $name]
    set_false_path -from [get_clocks $name] -to [get_clocks $master]
    say "$name defined on the port of $master"
  }
  set_drive 0 [all_inputs]
  if { $routed } {
    read_spef $spef
    set_propagated_clock [all_clocks]
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]

  # Time the block once, which also gives generated clocks their waveform
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  # Write the port constraints for the wrapper
  # Only commands on ports and clocks carry over, and the derates, since the model's delay arcs are
  # written without them for the level that reads the model to derate. A clock without a port
  # becomes a virtual clock of the same waveform. Propagation carries over too, because an ideal
  # clock takes the model's clock tree delay off its arcs.
  set written $out_dir/${design}_${corner}_written.sdc
  write_sdc -no_timestamp -digits 4 $written
  set channel [open $written]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set kept {}
  set clock_ports {}
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    if { [llength [get_ports -quiet $sources]] == 0 } {
      set waveform [lmap edge [$clock waveform] { format %.4f [sta::time_sta_ui $edge] }]
      lappend kept [format "create_clock -name %s -period %.4f -waveform {%s}" \
        [get_name $clock] [get_property $clock period] $waveform]
    } elseif { ![get_property $clock is_generated] } {
      lappend clock_ports {*}$sources
    }
  }
  foreach line [split $text "\n"] {
    if { ![regexp {^(create_clock|create_generated_clock|set_timing_derate|set_clock_uncertainty|set_input_delay|set_output_delay|set_load|set_drive|set_input_transition|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_case_analysis|set_propagated_clock)\s} $line] } {
      continue
    }
    if { [regexp {get_(pins|cells|nets|lib_cells|lib_pins)} $line] } {
      continue
    }
    lappend kept $line
  }
  set channel [open $constraints_file w]
  puts $channel [join $kept "\n"]
  close $channel

  # Write the wrapper around one model instance
  set buses [dict create]
  set directions [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [get_property $port direction] ni {input output inout} } {
      continue
    }
    if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
      dict lappend buses $bus $bit
    } else {
      dict set buses $name {}
    }
    dict set directions [regsub {\[\d+\]$} $name ""] [get_property $port direction]
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range [expr { [llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : "" }]
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $wrapper_file w]
  puts $channel "module ${design}_wrapper ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design u_model (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel

  # Time each port group of the block
  set groups [port_groups $clock_ports]
  set figures [group_figures $groups]
  set channel [open $figures_file w]
  puts $channel "# $design at the $corner corner from $::env(VIEW_SOURCE).odb: group, direction, setup and hold slack in ps"
  dict for {group values} $figures {
    puts $channel "$group [join $values { }]"
  }
  close $channel
  say "[dict size $figures] port groups timed, clock ports [join $clock_ports {, }]"
  say "done"
  exit 0
}

# Read the model in its wrapper
set model [existing_file $::env(MODEL_LIB)]
set report_file $out_dir/[file rootname [file tail $model]].txt
existing_file $figures_file
read_liberty $model
read_verilog [existing_file $wrapper_file]
link_design ${design}_wrapper
read_sdc [existing_file $constraints_file]
say "$model read in ${design}_wrapper"

# Read the block's own figures
set own [dict create]
set channel [open $figures_file]
foreach line [split [read $channel] "\n"] {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 4 } {
    fail "line not understood in $figures_file: $line"
  }
  dict set own [lindex $line 0] [lrange $line 1 end]
}
close $channel

# Time the same groups on the model
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set groups [port_groups $clock_ports]
set figures [group_figures $groups]

# Compare and write the report
# No limit is set on the difference. A group that either side can't time at all fails.
set untimed {}
set lines {}
lappend lines [format "%-16s %-6s %9s %9s %8s %9s %9s %8s" group dir "own su" "model su" diff "own ho" "model ho" diff]
dict for {group values} $own {
  lassign $values direction own_setup own_hold
  if { ![dict exists $figures $group] } {
    lappend untimed "$group: not in the model"
    continue
  }
  lassign [dict get $figures $group] - model_setup model_hold
  if { $own_setup eq "none" && $own_hold eq "none" } {
    lappend untimed "$group: no path in the block"
  } elseif { $model_setup eq "none" && $model_hold eq "none" } {
    lappend untimed "$group: no path in the model"
  }
  set setup_difference [expr { "none" in [list $own_setup $model_setup] ? "-" : [format %+.1f [expr { $model_setup - $own_setup }]] }]
  set hold_difference [expr { "none" in [list $own_hold $model_hold] ? "-" : [format %+.1f [expr { $model_hold - $own_hold }]] }]
  lappend lines [format "%-16s %-6s %9s %9s %8s %9s %9s %8s" $group $direction \
    $own_setup $model_setup $setup_difference $own_hold $model_hold $hold_difference]
}
foreach group [dict keys $figures] {
  if { ![dict exists $own $group] } {
    lappend untimed "$group: not in the block"
  }
}
set channel [open $report_file w]
puts $channel "# $design at the $corner corner: worst slack in ps at each port group, the block's own timing"
puts $channel "# against $model in a wrapper; budgets count from the clock edge at the port; diff is model less own"
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
say "report in $report_file"
foreach group $untimed {
  puts "FAIL  $group"
}
if { [llength $untimed] > 0 } {
  fail "[llength $untimed] of [dict size $own] port groups not timed"
}
say "PASS, [dict size $own] port groups compared"
