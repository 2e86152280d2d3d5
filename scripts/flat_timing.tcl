# Flat timing across the tile boundary

set project_root [file dirname [file dirname [file normalize [info script]]]]
set start_time [clock milliseconds]

proc say { message } {
  set seconds [expr { ([clock milliseconds] - $::start_time) / 1000.0 }]
  puts [format "Flat timing: %s (%.0f s)" $message $seconds]
}

proc setting { variable {default ""} } {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    return $::env($variable)
  }
  if { $default eq "" } {
    error "$variable is not set"
  }
  return $default
}

proc existing_file { path } {
  if { ![file readable $path] } {
    error "$path not found"
  }
  return $path
}

# Pick the corner and the view of the tiles
set corner [setting FLAT_CORNER]
if { $corner ni {SS FF} } {
  error "FLAT_CORNER must be SS or FF"
}
set view [setting FLAT_VIEW]
if { $view ni {flat model} } {
  error "FLAT_VIEW must be flat or model"
}
set design [setting FLAT_DESIGN tiler]
set top_netlist [existing_file [setting TOP_NETLIST]]
set top_spef [existing_file [setting TOP_SPEF]]
set sdc_file [existing_file [setting FLAT_SDC $project_root/constraints/tiler_func.sdc]]
set out_dir [setting FLAT_OUT $project_root/build/flat_timing]
file mkdir $out_dir
if { $view eq "flat" } {
  set tile_netlist [existing_file [setting TILE_NETLIST]]
  set tile_spef [existing_file [setting TILE_SPEF]]
} else {
  set view_name [dict get {SS slow FF fast} $corner]
  set tile_model [existing_file [setting TILE_MODEL $project_root/build/views/lane_tile_$view_name.lib]]
  set flat_figures [existing_file $out_dir/${corner}_flat.txt]
}
say "$design at $corner with the tiles as $view"

# Read the cells of the corner and the SRAMs
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {L R SL} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $nldm/asap7sc7p5t_${family}_${flavour}VT_${corner}_nldm_$stamp.lib.gz
  }
  lappend libraries $nldm/asap7sc7p5t_SEQ_${flavour}VT_${corner}_nldm_220123.lib
}
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  lappend libraries $nldm/$sram.lib
}
if { $view eq "model" } {
  lappend libraries $tile_model
}
foreach library $libraries {
  read_liberty [existing_file $library]
}
say "[llength $libraries] Liberty files read"

# Link the top with its tiles
read_verilog $top_netlist
if { $view eq "flat" } {
  read_verilog $tile_netlist
}
link_design $design
set tiles [get_cells -quiet -filter "ref_name == lane_tile" *]
if { [llength $tiles] == 0 } {
  error "no lane_tile instance in $top_netlist"
}
set tile_names {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
}
set tile_names [lsort -dictionary $tile_names]

# Check that each tile is what the view says
# A netlist that holds a stub of the tile, or none, would leave the flat tiles empty.
foreach name $tile_names {
  set children [llength [get_cells -quiet $name/*]]
  if { $view eq "flat" && $children == 0 } {
    error "$name holds no cells, so the tile netlist was not linked in"
  }
  if { $view eq "model" && $children > 0 } {
    error "$name holds cells, so it is not the Liberty model"
  }
}
say "[llength $tile_names] lane tiles linked"

# Read the parasitics of each level
# OpenSTA keys a net's parasitics by the highest net it joins, so the tile's own part of each
# boundary net would be dropped. The stitched file, read last, replaces each boundary net with
# the top's wire and the tile's wire joined at the tile pin.
read_spef $top_spef
if { $view eq "flat" } {
  foreach name $tile_names {
    read_spef -path $name $tile_spef
  }
  set boundary_spef $out_dir/${corner}_boundary.spef
  exec python3 $project_root/scripts/stitch_spef.py --top $top_spef --tile $tile_spef \
    --out $boundary_spef >@ stdout 2>@ stderr
  read_spef $boundary_spef

  # Join the tiles' wires on the nets between abutting tiles
  # Where two tile pins meet without a wire of the top, the top's SPEF has no net, so the stitch
  # above never sees it and both tiles' port wires would be dropped. Each such net is written
  # with a resistor of 0.001 in the top's unit from its driving pin to each load pin, and stitched
  # the same way.
  set stitched {}
  foreach line [split [exec grep {^\*D_NET} $boundary_spef] \n] {
    dict set stitched [string map {\\ {}} [lindex $line 1]] 1
  }
  set abutting {}
  set open_nets 0
  set other_nets 0
  foreach pin [get_pins -of_objects $tiles] {
    set net [$pin net]
    if { $net eq "" || [dict exists $stitched [get_full_name $net]] || [dict exists $abutting [get_full_name $net]] } {
      continue
    }
    set drivers {}
    set loads {}
    set foreign 0
    foreach net_pin [get_pins -of_objects $net] {
      if { [get_property [$net_pin instance] ref_name] ne "lane_tile" } {
        set foreign 1
      } elseif { [get_property $net_pin direction] eq "output" } {
        lappend drivers $net_pin
      } else {
        lappend loads $net_pin
      }
    }
    if { $foreign || [llength $drivers] != 1 || [llength $loads] == 0 } {
      if { !$foreign && [llength $drivers] == 1 } {
        incr open_nets
      } else {
        incr other_nets
      }
      dict set abutting [get_full_name $net] {}
      continue
    }
    dict set abutting [get_full_name $net] [list [lindex $drivers 0] $loads]
  }
  proc spef_name { name } {
    return [string map {[ \\[ ] \\] . \\.} $name]
  }
  proc spef_pin { pin } {
    set tile [get_full_name [$pin instance]]
    return "[spef_name $tile]:[spef_name [string range [get_full_name $pin] [string length $tile/] end]]"
  }
  set abutting_spef $out_dir/${corner}_abutting.spef
  set channel [open $abutting_spef w]
  set top_channel [open $top_spef]
  while { [gets $top_channel line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line] } {
    puts $channel $line
  }
  close $top_channel
  set written 0
  dict for {name ends} $abutting {
    if { [llength $ends] == 0 } {
      continue
    }
    lassign $ends driver loads
    puts $channel "\n*D_NET [spef_name $name] 0\n*CONN"
    puts $channel "*I [spef_pin $driver] O *D lane_tile"
    foreach load $loads {
      puts $channel "*I [spef_pin $load] I *D lane_tile"
    }
    puts $channel "*CAP\n*RES"
    set index 0
    foreach load $loads {
      puts $channel "[incr index] [spef_pin $driver] [spef_pin $load] 0.001"
    }
    puts $channel "*END"
    incr written
  }
  close $channel
  if { $written > 0 } {
    set abutting_stitched $out_dir/${corner}_abutting_stitched.spef
    exec python3 $project_root/scripts/stitch_spef.py --top $abutting_spef --tile $tile_spef \
      --out $abutting_stitched >@ stdout 2>@ stderr
    read_spef $abutting_stitched
  }
  say "$written nets between abutting tiles stitched, $open_nets open tile outputs and $other_nets\
    other nets without top parasitics left as they are"
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
     || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  error "parasitic annotation report not understood: $annotation"
}
say "parasitics read, $unannotated drivers unannotated and $partial partially"

# Keep the macros and the tiles' own registers out of the port reference
# The sign-off times the tiles as models and skips every macro, so the port budgets count from
# the mean of the top's own registers. The SDC sources the arrival helpers afresh, so the
# filter is put back after each source of them.
set macro_cells {lane_tile fakeram_256x128 fakeram7_64x256 fakeram7_64x28}
proc keep_macros_out { command code result operation } {
  if { ![string match */sdc.tcl [lindex $command end]] } {
    return
  }
  if { [info commands ::clock_arrival::all_latencies] ne "" } {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies { {skip {}} } {
    set found {}
    dict for {clock pins} [::clock_arrival::all_latencies [concat $skip $::macro_cells]] {
      dict for {pin corners} $pins {
        set name [get_full_name [$pin instance]]
        set top [lindex [split $name /] 0]
        if { [lsearch -exact -sorted -dictionary $::tile_names $top] < 0 } {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave keep_macros_out

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc_file
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set reference [::clock_arrival::latencies]
say [format "constraints read and timed, port budgets from the mean clk arrival of %d registers, %.1f ps" \
  [dict size [dict get $reference clk]] [mean_clock_arrival clk]]

# Find the worst slack through each pin group of each tile
# The enables scan_en_in and scan_en_out are held low by the SDC and carry no path.
set groups {job_in res_in ctl_in scan_in job_out res_out ctl_out scan_out}
set figures {}
foreach name $tile_names {
  foreach group $groups {
    set pins [get_pins -quiet $name/$group*]
    if { [llength $pins] == 0 } {
      error "$name has no $group pins"
    }
    foreach side {max min} {
      set worst ""
      foreach path_end [find_timing_paths -through $pins -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr { [get_property $path_end slack] }]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      dict set figures $name $group $side [expr { $worst eq "" ? "none" : [format %.1f $worst] }]
    }
  }
  say "$name timed"
}

# Measure each tile clock pin
# A model's clock pin is a leaf pin. A flat tile's clock pin is hierarchical, so the loads
# of the tile's own clock net stand in for it.
foreach name $tile_names {
  if { $view eq "model" } {
    set pins [get_pins $name/clk]
  } else {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk]] {
      if { [get_property $pin direction] eq "input" } {
        lappend pins $pin
      }
    }
  }
  set early {}
  set late {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {key seconds} [::clock_arrival::edges $vertex rise min] {
      if { [lindex $key 0] eq "clk" } { lappend early [expr { $seconds * 1e12 }] }
    }
    dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
      if { [lindex $key 0] eq "clk" } { lappend late [expr { $seconds * 1e12 }] }
    }
  }
  if { [llength $early] == 0 || [llength $late] == 0 } {
    error "$name/clk has no arrival of clk"
  }
  dict set figures $name clk min [format %.1f [tcl::mathfunc::min {*}$early]]
  dict set figures $name clk max [format %.1f [tcl::mathfunc::max {*}$late]]
}

# Write the figures of this session
set channel [open $out_dir/${corner}_$view.txt w]
dict for {name entries} $figures {
  dict for {group sides} $entries {
    puts $channel [list $name $group [dict get $sides max] [dict get $sides min]]
  }
}
close $channel
say "figures written to $out_dir/${corner}_$view.txt"

# Print the flat figures
if { $view eq "flat" } {
  puts ""
  puts [format "%-34s %-9s %10s %10s" Tile Group "Setup ps" "Hold ps"]
  dict for {name entries} $figures {
    dict for {group sides} $entries {
      puts [format "%-34s %-9s %10s %10s" $name $group [dict get $sides max] [dict get $sides min]]
    }
  }
  puts ""
  say "clock rows give the early (hold) and late (setup) arrival at each tile clock pin, not slack"
  say "done, flat figures of [dict size $figures] tiles written for the model session to compare"
  exit 0
}

# Read the flat figures of the same corner
set flat {}
set channel [open $flat_figures]
foreach line [split [read $channel] \n] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [llength $line] != 4 } {
    error "$flat_figures: line not understood: $line"
  }
  lassign $line name group setup hold
  dict set flat $name $group [dict create max $setup min $hold]
}
close $channel

# Compare the models with the flat netlist
# Each group must be timed in both sessions or in neither. A group can be untimed in one tile,
# where the top ties its pins or leaves them open (the result inputs of the first column, the
# job outputs of the last), but never in every tile. The clock pins are printed for reference.
set limit 10.0
set timed_somewhere {}
set largest {max {+0.0 {every group}} min {+0.0 {every group}}}
set judged 0
set failed 0
set untimed 0
puts ""
puts [format "%-34s %-9s %9s %9s %7s %9s %9s %7s  %s" Tile Group "Flat su" "Model su" Diff \
  "Flat ho" "Model ho" Diff Verdict]
foreach name $tile_names {
  if { ![dict exists $flat $name] } {
    error "$flat_figures has no figures for $name"
  }
  foreach group [concat $groups clk] {
    if { ![dict exists $flat $name $group] } {
      error "$flat_figures has no $group figures for $name"
    }
    set row [list $name $group]
    set compared 0
    set mismatched 0
    foreach side {max min} {
      set flat_slack [dict get $flat $name $group $side]
      set model_slack [dict get $figures $name $group $side]
      set difference "-"
      if { $flat_slack ne "none" && $model_slack ne "none" } {
        incr compared
        set difference [format %+.1f [expr { $model_slack - $flat_slack }]]
        if { abs($difference) > $limit } {
          incr mismatched
        }
        if { $group ne "clk" && abs($difference) > abs([lindex [dict get $largest $side] 0]) } {
          dict set largest $side [list $difference "$name $group"]
        }
      } elseif { $flat_slack ne "none" || $model_slack ne "none" } {
        incr mismatched
      }
      lappend row $flat_slack $model_slack $difference
    }
    if { $compared } {
      dict set timed_somewhere $group 1
    }
    if { $group eq "clk" } {
      set verdict arrival
    } elseif { $mismatched } {
      set verdict FAIL
    } elseif { $compared } {
      set verdict PASS
    } else {
      set verdict untimed
    }
    puts [format "%-34s %-9s %9s %9s %7s %9s %9s %7s  %s" {*}$row $verdict]
    switch $verdict {
      PASS { incr judged }
      FAIL { incr judged; incr failed }
      untimed { incr untimed }
    }
  }
}
puts ""
say "clock rows give the early (hold) and late (setup) arrival at each tile clock pin, not slack"
say "model less flat, largest: setup [join [dict get $largest max] { ps at }], hold [join [dict get $largest min] { ps at }]"
foreach group $groups {
  if { ![dict exists $timed_somewhere $group] } {
    say "FAIL, $group is untimed in every tile"
    exit 1
  }
}
if { $failed } {
  say "FAIL, $failed of $judged pin groups differ by more than $limit ps or are timed in one view only, $untimed untimed in both"
  exit 1
}
say "PASS, $judged pin groups within $limit ps, $untimed untimed in both"
