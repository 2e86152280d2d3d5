# Netlist, SPEF and SDC read-back

set start_time [clock milliseconds]
set misses {}

proc say { message } {
  set seconds [expr { ([clock milliseconds] - $::start_time) / 1000.0 }]
  puts [format "Netlist check: %s (%.0f s)" $message $seconds]
}

proc verdict { name passed detail } {
  puts "[expr { $passed ? {PASS} : {FAIL} }]  $name: $detail"
  if { !$passed } {
    lappend ::misses $name
  }
}

proc finish {} {
  if { [llength $::misses] > 0 } {
    say "FAIL, [llength $::misses] misses: [join $::misses {, }]"
    exit 1
  }
  say "PASS"
  exit 0
}

proc existing_file { path } {
  if { ![file readable $path] } {
    say "FAIL, $path not found"
    exit 1
  }
  return $path
}

set design $::env(CHECK_DESIGN)
set mode $::env(CHECK_MODE)
set netlist [existing_file $::env(CHECK_NETLIST)]
set sdc [existing_file $::env(CHECK_SDC)]
set spef_files {}
foreach spef $::env(CHECK_SPEF) {
  lappend spef_files [existing_file $spef]
}
if { [llength $spef_files] == 0 } {
  say "FAIL, no SPEF named"
  exit 1
}

# Leave out the clock gates' conditional output arcs
# The kit's ICG Liberty gives GCLK a falling arc alone under (ENA) + (!ENA * SE), and OpenSTA turns
# off the unconditional arc, the only one that rises, where that condition is held true. The shift
# mode holds SE high, so the gates are read from a copy without those arcs, to time them through the
# unconditional arc as the functional mode does rather than leave every register behind them unclocked.
proc mend_clock_gates { text } {
  set kept {}
  set group {}
  set group_depth -1
  set depth 0
  set cell ""
  set gating 0
  set dropped 0
  foreach line [split $text "\n"] {
    set change [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
    if { $group_depth >= 0 } {
      lappend group $line
      incr depth $change
      if { $depth == $group_depth } {
        set body [join $group "\n"]
        if { [regexp {\n\s*when\s*:} $body] && [regexp {timing_type\s*:\s*combinational_(rise|fall)} $body] } {
          incr dropped
        } else {
          lappend kept {*}$group
        }
        set group_depth -1
      }
      continue
    }
    if { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      set gating 0
    }
    if { [regexp {^\s*clock_gating_integrated_cell\s*:} $line] } {
      set gating 1
      dict set ::gate_cells $cell 1
    }
    if { $gating && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line] } {
      set group [list $line]
      set group_depth $depth
      incr depth $change
      continue
    }
    lappend kept $line
    incr depth $change
  }
  return [list [join $kept "\n"] $dropped]
}

# Read the slow corner's cells, the clock gates from a mended copy, and link
suppress_msg 1212
if { ![info exists ::env(CHECK_OUT)] } {
  say "FAIL, no output folder named for the clock gates' Liberty"
  exit 1
}
set check_out $::env(CHECK_OUT)
file mkdir $check_out
set gate_cells {}
set gate_arcs 0
foreach library $::env(CHECK_LIBS) {
  set channel [open [existing_file $library] rb]
  set text [read $channel]
  close $channel
  if { [string match "*.gz" $library] } {
    set text [zlib gunzip $text]
  }
  if { ![string match "*clock_gating_integrated_cell*" $text] } {
    read_liberty $library
    continue
  }
  lassign [mend_clock_gates $text] text dropped
  incr gate_arcs $dropped
  regsub {\.gz$} [file tail $library] {} name
  set copy [file join $check_out [file rootname $name]_gates.lib]
  set channel [open $copy wb]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
say "[dict size $gate_cells] clock gate cells read with $gate_arcs conditional output arcs left out"
read_verilog $netlist
link_design $design
say "$design linked from $netlist, [llength [get_cells *]] instances at the top"

# Read each corner's parasitics and count the unannotated drivers
# An output without a net (the clock tree's load cells) has nothing to annotate. The nets that join
# two abutting tile pins have no wire at all, so they are counted apart and pass only when every
# pin on them is a tile pin.
set block_masters [split [expr { [info exists ::env(CHECK_BLOCKS)] ? $::env(CHECK_BLOCKS) : "" }]]
foreach spef $spef_files {
  if { [catch { read_spef $spef } message] } {
    verdict "parasitics [file tail $spef]" 0 "not read: $message"
    continue
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
    verdict "parasitics [file tail $spef]" 0 "annotation report not understood"
    continue
  }
  set abutting 0
  set unconnected 0
  set unloaded 0
  set missing {}
  set section ""
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section] } {
      continue
    }
    set name [string trim $line]
    if { $name eq "" } {
      continue
    }
    set pin [get_pins -quiet $name]
    set net ""
    if { [llength $pin] == 1 } {
      if { [catch { get_nets -quiet -of_objects $pin } net] || $net in {"" NULL} } {
        incr unconnected
        continue
      }
    }
    # A driver with no load has no wire to extract: the routed top's unread AXI address, data
    # and strobe bits (62 ports) and the SRAM outputs that nothing reads were counted as missing
    # parasitics before.
    if { [llength $pin] == 1 && [llength [get_pins -quiet -of_objects $net]] == 1
         && [llength [get_ports -quiet -of_objects $net]] == 0 } {
      incr unloaded
      continue
    }
    set port [get_ports -quiet $name]
    if { [llength $pin] == 0 && [llength $port] == 1 } {
      set net [get_nets -quiet -of_objects [sta::find_pin [get_full_name $port]]]
      if { [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net]] == 0 } {
        incr unloaded
        continue
      }
    }
    set tile_pins_only [expr { $section eq "unannotated" && [llength $net] == 1 && [llength $block_masters] > 0 }]
    if { $tile_pins_only } {
      foreach other [get_pins -quiet -of_objects $net] {
        if { [lsearch -exact $block_masters [get_property [get_cells -of_objects $other] ref_name]] < 0 } {
          set tile_pins_only 0
        }
      }
      if { [llength [get_ports -quiet -of_objects $net]] > 0 } {
        set tile_pins_only 0
      }
    }
    if { $tile_pins_only } {
      incr abutting
    } else {
      lappend missing $name
    }
  }
  verdict "parasitics [file tail $spef]" [expr { [llength $missing] == 0 }] \
    [format "%d drivers without full parasitics%s, %d outputs without a net, %d drivers without a load, %d nets between abutting block pins" \
      [llength $missing] [expr { [llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : "" }] \
      $unconnected $unloaded $abutting]
}

# Read the mode's constraints and keep every warning
# A command whose object is not in the netlist gives a warning and is dropped, so any warning
# here is a miss.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set warnings [sta::redirect_string_end]
set warning_lines {}
foreach line [split $warnings "\n"] {
  if { [string match "*Warning*" $line] || [string match "*Error*" $line] } {
    lappend warning_lines [string trim $line]
  }
}
if { $failed } {
  lappend warning_lines $message
}
verdict "constraints $mode" [expr { [llength $warning_lines] == 0 }] \
  [expr { [llength $warning_lines] ? "[llength $warning_lines] warnings: [join [lrange $warning_lines 0 4] {; }]"
          : "[file tail $sdc] read, every command matched" }]
say "constraints read, [llength [all_clocks]] clocks"

# Check that the mode holds every scan enable
# The functional mode holds scan enable low and the shift mode high, at every scan flop and clock gate.
set enable_values {func 0 shift 1}
if { ![dict exists $enable_values $mode] } {
  verdict "scan enable $mode" 0 "no scan enable value known for the mode"
} else {
  set enable_pins [get_pins -quiet */SE]
  set loose {}
  foreach pin $enable_pins {
    if { [sta::pin_sim_logic_value $pin] ne [dict get $enable_values $mode] } {
      lappend loose [get_full_name $pin]
    }
  }
  verdict "scan enable $mode" [expr { [llength $enable_pins] > 0 && [llength $loose] == 0 }] \
    [expr { [llength $loose] ? "[llength $loose] of [llength $enable_pins] SE pins not held at [dict get $enable_values $mode]: [join [lrange $loose 0 4] {, }]"
            : "[llength $enable_pins] SE pins held at [dict get $enable_values $mode]" }]
}

# Check that every clock gate passes a rising clock edge
set gates {}
set closed {}
foreach cell [dict keys $gate_cells] {
  foreach gate [get_cells -quiet -filter "ref_name == $cell" *] {
    lappend gates $gate
    set rising 0
    foreach output [get_pins -quiet -of_objects $gate -filter "direction == output"] {
      sta::redirect_string_begin
      report_arrival $output
      set arrivals [sta::redirect_string_end]
      if { [regexp {\) r -?[0-9]} $arrivals] } {
        set rising 1
      }
    }
    if { !$rising } {
      lappend closed [get_full_name $gate]
    }
  }
}
verdict "clock gates $mode" [expr { [llength $closed] == 0 }] \
  [expr { [llength $closed] ? "[llength $closed] of [llength $gates] pass no rising clock edge: [join [lrange $closed 0 4] {, }]"
          : "[llength $gates] pass a rising clock edge" }]

# Look for unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained 0
if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count] } {
  set unconstrained $count
} elseif { [string trim $report] ne "" } {
  verdict "endpoints $mode" 0 "check_setup report not understood: [string range $report 0 200]"
  finish
}
set endpoints [lrange [lsearch -all -inline -regexp [split $report "\n"] {^\s+\S}] 0 4]
verdict "endpoints $mode" [expr { $unconstrained == 0 }] \
  [expr { $unconstrained ? "$unconstrained unconstrained: [join [lmap line $endpoints {string trim $line}] {, }]"
          : "no unconstrained endpoint" }]

# Time the mode to show that the views load together
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
finish
