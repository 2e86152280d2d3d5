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
if { $corner ni {SS TT FF} } {
  error "FLAT_CORNER must be SS, TT or FF"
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
  set view_name [dict get {SS slow TT typical FF fast} $corner]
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

# Find the leaf loads beyond a tile pin
# A flat tile's pins are hierarchical and carry no timing. Every path through such a pin ends at
# a leaf load on its far side, inside the tile for an input and outside it for an output, so the
# worst slack of those loads is the worst slack through the pin. A model's pins are leaf pins.
proc far_loads { pin } {
  if { [$pin is_leaf] } {
    return [list $pin]
  }
  if { [get_property $pin direction] eq "input" } {
    set term [$pin term]
    set queue [expr { $term eq "NULL" ? {} : [list [$term net]] }]
  } else {
    set queue [list [$pin net]]
  }
  set loads {}
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net eq "NULL" || [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set members [$net pin_iterator]
    while { [$members has_next] } {
      set member [$members next]
      if { $member eq $pin } {
        continue
      }
      if { [$member is_leaf] || [$member is_top_level_port] } {
        if { [$member is_load] } {
          lappend loads $member
        }
      } elseif { [$member term] ne "NULL" } {
        lappend queue [[$member term] net]
      }
    }
    $members finish
    set terms [$net term_iterator]
    while { [$terms has_next] } {
      set outer [[$terms next] pin]
      if { $outer ne $pin } {
        lappend queue [$outer net]
      }
    }
    $terms finish
  }
  return $loads
}

# Take the worst slack of some leaf pins, none where no path is constrained
proc worst_slack { pins side } {
  set worst none
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if { $slack eq "INF" } {
      continue
    }
    if { ![string is double -strict $slack] } {
      error "[get_full_name $pin]: slack_$side '$slack' is not a number"
    }
    if { $worst eq "none" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "none" } {
    return none
  }
  return [format %.2f $worst]
}

# Find the worst setup and hold slack through each boundary pin of each tile
# The enables scan_en_in and scan_en_out are held low by the SDC and carry no path.
set groups {job_in res_in ctl_in scan_in job_out res_out ctl_out scan_out}
set figures {}
set pin_count 0
foreach name $tile_names {
  foreach group $groups {
    set pins [get_pins -quiet $name/$group*]
    if { [llength $pins] == 0 } {
      error "$name has no $group pins"
    }
    foreach pin $pins {
      set loads [far_loads $pin]
      set pin_name [string range [get_full_name $pin] [string length $name/] end]
      dict set figures $name $group $pin_name [list [worst_slack $loads max] [worst_slack $loads min]]
      incr pin_count
    }
  }
}
say "worst setup and hold slack found through each of $pin_count boundary pins"

# Check the pin slacks against a path search through each group
# The worst path through a whole group must be the worst of its pins' own, which shows that the
# far sides were traced right.
set group_worst {}
foreach name $tile_names {
  foreach group $groups {
    set pins [get_pins $name/$group*]
    foreach side {max min} index {0 1} {
      set searched none
      foreach path_end [find_timing_paths -through $pins -path_delay $side \
                          -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if { $searched eq "none" || $slack < $searched } {
          set searched $slack
        }
      }
      set worst none
      dict for {pin_name slacks} [dict get $figures $name $group] {
        set slack [lindex $slacks $index]
        if { $slack ne "none" && ($worst eq "none" || $slack < $worst) } {
          set worst $slack
        }
      }
      if { ($worst eq "none") != ($searched eq "none")
           || ($worst ne "none" && abs($worst - $searched) > 0.05) } {
        error "$name $group: worst $side slack $worst ps over its pins but $searched ps by a path search"
      }
      dict set group_worst $name $group $side $worst
    }
  }
  say "$name pin slacks agree with a path search through each group"
}

# Measure each tile clock pin
# A model's clock pin is a leaf pin. A flat tile's clock pin is hierarchical, so the loads
# of the tile's own clock net stand in for it.
set arrivals {}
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
  dict set arrivals $name min [format %.1f [tcl::mathfunc::min {*}$early]]
  dict set arrivals $name max [format %.1f [tcl::mathfunc::max {*}$late]]
}

# Write the figures of this session
set channel [open $out_dir/${corner}_$view.txt w]
dict for {name entries} $figures {
  dict for {group pins} $entries {
    dict for {pin_name slacks} $pins {
      puts $channel [list $name $group $pin_name {*}$slacks]
    }
  }
  puts $channel [list $name clk clk [dict get $arrivals $name max] [dict get $arrivals $name min]]
}
close $channel
say "figures written to $out_dir/${corner}_$view.txt"

# Print the worst slack of each group
puts ""
puts [format "%-34s %-9s %5s %6s %10s %10s" Tile Group Pins Timed "Setup ps" "Hold ps"]
dict for {name entries} $figures {
  dict for {group pins} $entries {
    set timed 0
    dict for {pin_name slacks} $pins {
      if { [lindex $slacks 0] ne "none" || [lindex $slacks 1] ne "none" } {
        incr timed
      }
    }
    puts [format "%-34s %-9s %5d %6d %10s %10s" $name $group [dict size $pins] $timed \
      [dict get $group_worst $name $group max] [dict get $group_worst $name $group min]]
  }
  puts [format "%-34s %-9s %5s %6s %10s %10s" $name clk - - [dict get $arrivals $name max] \
    [dict get $arrivals $name min]]
}
puts ""
say "clock rows give the late (setup) and early (hold) arrival at each tile clock pin, not slack"
if { $view eq "flat" } {
  say "done, flat figures of $pin_count pins in [dict size $figures] tiles written for the model session to compare"
  exit 0
}

# Read the flat figures of the same corner
set flat {}
set flat_arrivals {}
set channel [open $flat_figures]
foreach line [split [read $channel] \n] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [catch { llength $line } length] || $length != 5 } {
    error "$flat_figures: line not understood: $line"
  }
  lassign $line name group pin_name setup hold
  foreach slack [list $setup $hold] {
    if { $slack ne "none" && ![string is double -strict $slack] } {
      error "$flat_figures: line not understood: $line"
    }
  }
  if { $group eq "clk" } {
    dict set flat_arrivals $name [dict create max $setup min $hold]
  } else {
    dict set flat $name $group $pin_name [list $setup $hold]
  }
}
close $channel
say "flat figures of [dict size $flat] tiles read from $flat_figures"

# Match the pins of both sessions
set flat_only {}
set model_only {}
foreach {from to list} {flat figures flat_only figures flat model_only} {
  dict for {name entries} [set $from] {
    dict for {group pins} $entries {
      foreach pin_name [dict keys $pins] {
        if { ![dict exists [set $to] $name $group $pin_name] } {
          lappend $list $name/$pin_name
        }
      }
    }
  }
}
if { [llength $flat_only] || [llength $model_only] } {
  say "flat session only: [llength $flat_only] pins [lrange $flat_only 0 9]"
  say "model session only: [llength $model_only] pins [lrange $model_only 0 9]"
  say "FAIL at $corner, [expr { [llength $flat_only] + [llength $model_only] }] pins found in one session only"
  exit 1
}

# Compare the models with the flat netlist on every pin
# A pin must be timed in both views or in neither. A pin can be untimed in both where the top
# ties or leaves it open (the result inputs of the first column, the job outputs of the last), but
# a group never in every tile.
set limit 10.0
set compared {max 0 min 0}
set compared_pins 0
set untimed_pins 0
set misses {}
set largest {max {- none} min {- none}}
set summary {}
set pin_rows {}
dict for {name entries} $figures {
  dict for {group pins} $entries {
    set row [dict create pins [dict size $pins] compared 0 missed 0 max {- -} min {- -}]
    dict for {pin_name slacks} $pins {
      set cells [list $name/$pin_name $group]
      set pin_compared 0
      set pin_missed 0
      foreach side {max min} index {0 1} {
        set flat_slack [lindex [dict get $flat $name $group $pin_name] $index]
        set model_slack [lindex $slacks $index]
        set difference -
        if { $flat_slack ne "none" && $model_slack ne "none" } {
          set pin_compared 1
          dict incr compared $side
          set difference [format %+.1f [expr { $model_slack - $flat_slack }]]
          set current [lindex [dict get $largest $side] 0]
          if { $current eq "-" || abs($difference) > abs($current) } {
            dict set largest $side [list $difference $name/$pin_name]
          }
          set group_largest [lindex [dict get $row $side] 0]
          if { $group_largest eq "-" || abs($difference) > abs($group_largest) } {
            dict set row $side [list $difference $pin_name]
          }
          if { abs($difference) > $limit } {
            set pin_missed 1
            lappend misses [list [expr { abs($difference) }] $name/$pin_name $side $flat_slack $model_slack $difference]
          }
        } elseif { $flat_slack ne "none" || $model_slack ne "none" } {
          set pin_missed 1
          lappend misses [list 1e9 $name/$pin_name $side $flat_slack $model_slack "timed in one view only"]
        }
        lappend cells $flat_slack $model_slack $difference
      }
      if { $pin_compared } {
        incr compared_pins
        dict incr row compared
      } elseif { !$pin_missed } {
        incr untimed_pins
      }
      if { $pin_missed } {
        dict incr row missed
      }
      lappend cells [expr { $pin_missed ? "FAIL" : ($pin_compared ? "PASS" : "untimed") }]
      lappend pin_rows $cells
    }
    dict set summary $name $group $row
  }
}

# Write every pin's comparison
set pin_report $out_dir/${corner}_pins.txt
set channel [open $pin_report w]
set pin_format "%-48s %-9s %9s %9s %7s %9s %9s %7s  %s"
puts $channel [format $pin_format Pin Group "Flat su" "Model su" Diff "Flat ho" "Model ho" Diff Verdict]
foreach cells $pin_rows {
  puts $channel [format $pin_format {*}$cells]
}
close $channel
say "comparison of each pin written to $pin_report"

# Print the largest difference in each group
puts ""
puts [format "%-34s %-9s %5s %8s %7s %-14s %7s %-14s %6s" Tile Group Pins Compared "Setup" "at" \
  "Hold" "at" Misses]
set failed_groups 0
set judged_groups 0
set timed_somewhere {}
dict for {name entries} $summary {
  dict for {group row} $entries {
    lassign [dict get $row max] setup_difference setup_pin
    lassign [dict get $row min] hold_difference hold_pin
    puts [format "%-34s %-9s %5d %8d %7s %-14s %7s %-14s %6d" $name $group [dict get $row pins] \
      [dict get $row compared] $setup_difference $setup_pin $hold_difference $hold_pin [dict get $row missed]]
    if { [dict get $row compared] > 0 } {
      dict set timed_somewhere $group 1
    }
    if { [dict get $row missed] > 0 } {
      incr judged_groups
      incr failed_groups
    } elseif { [dict get $row compared] > 0 } {
      incr judged_groups
    }
  }
}
puts ""
foreach name $tile_names {
  if { ![dict exists $flat_arrivals $name] } {
    error "$flat_figures has no clock arrival for $name"
  }
  set flat_late [dict get $flat_arrivals $name max]
  set flat_early [dict get $flat_arrivals $name min]
  set model_late [dict get $arrivals $name max]
  set model_early [dict get $arrivals $name min]
  say [format "%s clk arrival, late %.1f ps flat and %.1f ps model, early %.1f ps flat and %.1f ps model" \
    $name $flat_late $model_late $flat_early $model_early]
}

# List the pins that miss
if { [llength $misses] > 0 } {
  puts ""
  puts [format "%-48s %-6s %9s %9s  %s" Pin Check Flat Model "Model less flat"]
  set shown 0
  foreach miss [lsort -real -decreasing -index 0 $misses] {
    lassign $miss magnitude pin_name side flat_slack model_slack difference
    if { [incr shown] > 40 } {
      puts "... [expr { [llength $misses] - 40 }] more setup and hold misses in $pin_report"
      break
    }
    puts [format "%-48s %-6s %9s %9s  %s" $pin_name [dict get {max setup min hold} $side] \
      $flat_slack $model_slack $difference]
  }
}

# Give the verdict of this corner
set missed_pins 0
foreach cells $pin_rows {
  if { [lindex $cells end] eq "FAIL" } {
    incr missed_pins
  }
}
puts ""
say "$corner, $compared_pins of [llength $pin_rows] boundary pins compared (setup on [dict get $compared max],\
  hold on [dict get $compared min]), $untimed_pins untimed in both views"
say "$corner, largest model less flat: setup [join [dict get $largest max] { ps at }],\
  hold [join [dict get $largest min] { ps at }]"
say "$corner, $missed_pins pins over $limit ps or timed in one view only"
foreach group $groups {
  if { ![dict exists $timed_somewhere $group] } {
    say "FAIL at $corner, $group is untimed in every tile"
    exit 1
  }
}
# Count the failing groups as well, since the sign-off's bad-input step matches on that line
if { $missed_pins > 0 } {
  say "FAIL, $failed_groups of $judged_groups pin groups differ by more than $limit ps on some pin or are timed in one view only"
  say "FAIL at $corner, $missed_pins of [llength $pin_rows] boundary pins over $limit ps or timed in one view only"
  exit 1
}
say "PASS at $corner, all $compared_pins compared boundary pins within $limit ps, $untimed_pins untimed in both views"
