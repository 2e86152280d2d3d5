# Shetland-TLR top setup and hold repair, one corner a session

# With both corners loaded, OpenSTA gives axi_clk at the fast corner the slow corner's latency
# up to the divider's clock gate. The tree step's hold repair then saw a 514 ps miss at the
# AXI registers' scan inputs that single-corner timing puts at 46 ps, and spent 10,240
# iterations and 11,229 buffers on misses of that kind (top-d01), which crowded the intake's
# pins and pushed the input paths 160 ps over setup. So setup and hold are repaired here with
# one corner loaded a session, as sign-off times them, in four passes: the slow corner, the
# fast one, the slow one again and the fast one again.
#
# The fast session sees no slow-corner setup, and its hold buffers cost slow-corner setup that
# it cannot weigh: top-d02 read -475.7 ps at SS after it, at an intake clock gate. The second
# slow pass repairs that setup again, keeping the hold buffers, and the second fast pass mends
# the hold that the second slow pass broke.
set corner $::env(HOLD_CORNER)
if { $corner ni {slow fast} } {
  error "HOLD_CORNER must be slow or fast"
}
set pass $::env(HOLD_PASS)
if { $pass ni {1 2 shift} } {
  error "HOLD_PASS must be 1, 2 or shift"
}
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(HOLD_SOURCE).odb
set_dont_use $::env(DONT_USE_CELLS)

# Estimate the clock wires before reading the SDC
# The SDC references the port budgets to the register that stands nearest the mean clock
# arrival, and picks it when it is read. Picked with no wires estimated, that register stood
# 223 ps early of the routed mean at FF, so that the flow met hold at scan_in[19] while
# sign-off, which reads its parasitics first, missed it by 92.8 ps (top-d03). Every wire is
# first estimated with the clock's wire figures (back_end.mk), which gives the clock nets the
# values that they keep, and the signal wires are estimated again once the SDC has named the
# clock nets.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -h_resistance $::env(CLOCK_WIRE_RES) -h_capacitance $::env(CLOCK_WIRE_CAP) \
  -v_resistance $::env(CLOCK_WIRE_RES_V) -v_capacitance $::env(CLOCK_WIRE_CAP_V)
estimate_parasitics -placement
set ::clock_tree_built 1
# A shift pass reads the shift mode's constraints and repairs hold only
# In the shift mode every port is timed against the clk registers' mean, and the AXI registers
# shift on clk through their open clock gate at the AXI tree's latency, about 200 ps before that
# mean, so their outputs missed output hold by up to 96 ps there (top-e01), which no functional
# pass sees. The scan enable is held high as sign-off holds it, and the clock gates' own test
# enables low, since OpenSTA passes no clock edge through a gate whose enable is held high.
# Only the outputs are repaired here: with every endpoint open, this pass found 3,128 endpoints
# and placed 8,463 buffers on the tree step's estimate of top-e01, against 39 outputs that
# sign-off's shift mode reported missing hold.
if { $pass eq "shift" } {
  read_sdc $::env(PROJECT_ROOT)/constraints/tiler_shift.sdc
  set_case_analysis 1 [get_ports $::env(SCAN_ENABLE_PORT)]
  set_case_analysis 1 [get_pins */scan_en_in]
  set_false_path -hold -to [all_registers]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set_false_path -hold -to [get_pins [$inst getName]/*]
    }
  }
} else {
  read_sdc $::env(CONSTRAINTS_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -h_resistance $::env(CLOCK_WIRE_RES) -h_capacitance $::env(CLOCK_WIRE_CAP) \
  -v_resistance $::env(CLOCK_WIRE_RES_V) -v_capacitance $::env(CLOCK_WIRE_CAP_V)
estimate_parasitics -placement

# Hold the clock gates' test enables as sign-off does
# The scan enable is left free, so that the shift paths are repaired too.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set_case_analysis 0 [get_pins [$inst getName]/SE]
  }
}

puts "Hold repair: $corner corner, pass $pass, from $::env(HOLD_SOURCE).odb"

proc report_slacks {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Repair setup in the functional mode at the slow corner
# Sign-off holds scan_en at 0 in the functional mode and at 1 in the shift mode, so it never
# times scan_en as data. Left free during setup repair, its 3,000 paths to the scan enables
# were the most of the misses (top-d01: down to -187 ps) and took the repair's effort. In the
# second pass the buffers that hold repair placed are kept.
proc repair_setup { pass } {
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
  set options {}
  if { $pass == 2 } {
    lappend options -skip_buffer_removal
  }
  repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) {*}$options -verbose
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  detailed_placement
  estimate_parasitics -placement
}

# Give each scan input that misses hold a net of its own
# A flop's output that feeds the next flop's scan input mostly feeds logic too. Hold repair
# then strung its buffers ahead of the split, on the functional path as well: in top-d03 a
# scan hop from a scissor register into the core reset synchronizer took 24 buffers on the
# scissor register's output, which the paths into the counters shared, and those paths missed
# setup at SS by 757 ps. A buffer right at such a scan input takes it off the shared net, so
# that the hold buffers go on its own branch.
# find_timing_paths reads its slack bound in the SDC's unit, ps. Given in seconds up to top-d09,
# the bound was 1e-11 ps, so that only scan inputs already missing hold were isolated, and those
# within the margin were left to the hold repair on their shared nets.
proc isolate_scan_inputs { margin } {
  set count 0
  set ends [sta::find_timing_paths -path_delay min -slack_max $margin \
    -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    set pin [$end pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { [[$iterm getMTerm] getName] ne "SI" } {
      continue
    }
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isInputSignal] } {
        incr loads
      }
    }
    if { $loads < 2 } {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(SCAN_INPUT_BUFFER) -net [get_nets -of_objects $pin] \
      -load_pins $pin -buffer_name scan_input_$count -net_name scan_input_${count}_net
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        [$other getInst] setLocation $x $y
        [$other getInst] setPlacementStatus PLACED
      }
    }
    incr count
  }
  puts "Hold repair: $count scan inputs that miss hold given nets of their own"
  detailed_placement
  estimate_parasitics -placement
}

# Repair slew and capacitance with a margin first, at the slow corner
# Routed wires run longer than the placement's estimate: top-d01 left seven pins 30 ps over
# the slew limit after routing, which the tree step's repair had passed.
# The second slow pass repairs them again, since the fast pass's hold buffers, weak cells on
# long wires, left 26 intake data pins over the slew limit at SS (top-d04, 0.579 ns at most).
if { $corner eq "slow" && $pass ne "shift" } {
  repair_design -slew_margin 15 -cap_margin 15 -verbose
  estimate_parasitics -placement
}
report_slacks
if { $corner eq "slow" && $pass ne "shift" } {
  repair_setup $pass
  report_slacks
}
if { $pass ne "shift" } {
  isolate_scan_inputs $::env(HOLD_SLACK_MARGIN)
}

# Buffers are capped at a share of the instances; each miss left stands in sign-off's report.
# At 10% the fast session stopped with 5,090 buffers and 66.9 ps left (top-d02), mostly scan
# inputs between register trees, which have setup to spare.
set percent [dict get {slow 10 fast 15} $corner]
if { [catch { repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
                -max_buffer_percent $percent -verbose } message] } {
  puts "Hold repair: stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slacks

write_db $::env(RESULTS_DIR)/$::env(HOLD_TARGET).odb
puts "Hold repair: done, $::env(HOLD_TARGET).odb written"
