# Shetland-TLR top, functional mode

# Core clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Find the clock gate of the divider wrapper
set divider_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *] {
  if {[string match *clock_div* [get_full_name $gate]]} {
    lappend divider_gates $gate
  }
}
if {[llength $divider_gates] != 1} {
  error "expected one clock gate in the clock divider, found [llength $divider_gates]"
}

# AXI clock
# axi_clk is clk divided by two at the output of the divider's clock gate,
# which passes every other high phase of clk, so its edges are master edges
# 1, 2 and 5. It is created on the gate and not on a register, because the
# tree builder stops on a generated clock at a register's own output.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins -of_objects $divider_gates -filter "direction == output"]
set_clock_uncertainty -setup 28 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs twice as much, because their Liberty has only a typical corner
foreach sram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# Reset synchronizers
# Launch both resets at the clock edge, so that the bounds below are timed.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports rst_axi_n]

# rst_n is asynchronous and feeds only the first stage of its synchronizer,
# so its delay is bounded to one clk period instead of a port budget.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]

# rst_axi_n is asynchronous and feeds only the first stage of its
# synchronizer, so its delay is bounded to one axi_clk period instead.
set_max_delay 1886 -ignore_clock_latency -from [get_ports rst_axi_n]

# Drop the hold checks of both resets, because a release that lands on a
# clock edge is resolved by the second synchronizer stage.
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]

# Reference the port budgets to the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set axi_reference [at_mean_arrival axi_clk]

# Intake interface, west edge
set intake_inputs [get_ports {in_valid in_data[*]}]
set intake_outputs [get_ports in_ready]
set_input_delay {*}$core_reference -max 380 $intake_inputs
set_input_delay {*}$core_reference -min 0 $intake_inputs
set_output_delay {*}$core_reference -max 380 $intake_outputs
set_output_delay {*}$core_reference -min 0 $intake_outputs

# Coverage interface, east edge
set coverage_inputs [get_ports out_ready]
set coverage_outputs [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core_reference -max 470 $coverage_inputs
set_input_delay {*}$core_reference -min 0 $coverage_inputs
set_output_delay {*}$core_reference -max 470 $coverage_outputs
set_output_delay {*}$core_reference -min 0 $coverage_outputs

# Divided clock phase, south edge
set_output_delay {*}$core_reference -max 470 [get_ports clk_phase]
set_output_delay {*}$core_reference -min 0 [get_ports clk_phase]

# AXI4-Lite interface, south edge
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_reference -max 850 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 850 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Hold scan enable low
# scan_en passes combinationally through the eight tiles of a row and toggles
# only in shift mode, at 10 ns, so its path through the tiles is held at 0 here
# and timed in the shift mode. The tile views carry no logic function, so the
# constant is set on each tile's own enable pin. The port itself is held only
# at sign-off, so that the flow buffers and repairs the enable of the top's
# own scan flops.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_pins */scan_en_in]

# Scan ports
# The scan inputs take the intake edge's budget. The scan outputs of the tile
# rows leave a tile's lockup latch, which opens on the falling edge, so they
# get the 300 ps that the tile's own scan output budget leaves outside it.
# In the flow the enable arrives 400 ps ahead of the clock edge instead,
# because it only toggles in the shift mode. Its tree to every scan flop and
# clock gate is then buffered without steering timing-driven placement.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_reference -max 380 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_reference -max -400 [get_ports scan_en]
}
set_output_delay {*}$core_reference -max 300 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
