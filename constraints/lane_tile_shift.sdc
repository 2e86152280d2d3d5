# Lane tile, scan shift mode

# Shift clock, 100 MHz
set clock_period 10000
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan enable high, since every flop shifts in this mode
set_case_analysis 1 [get_ports scan_en_in]

# Neighbouring tile drivers and loads
# The abstract views leave the driver out, because write_timing_model would add it to every arc.
if {![info exists ::env(LANE_TILE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# Chain budgets
# East registers clock about 20 ps after the tile mean and west registers about at it. Each side of
# a hop between abutting tiles gets half of the period less uncertainty and twice that offset, which
# leaves the hop 20 ps to spare.
set edge_offset 20
set tile_share [expr {int(($clock_period - 28 - 2 * $edge_offset) / 2)}]
set chain_inputs [get_ports {job_in* res_in* ctl_in}]
set chain_outputs [get_ports {job_out* res_out* ctl_out}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {$edge_offset + $tile_share}] $chain_inputs
set_input_delay {*}$outside -min $edge_offset $chain_inputs
set_output_delay {*}$outside -max [expr {$edge_offset + $tile_share}] $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Scan chain budgets
# The lockup latch at each scan output opens on the falling edge, so scan data leaves
# half a period late. The latch gets 144 ps to its port, and the first flop of the next
# tile's chain the rest of the period.
set half_period [expr {int($clock_period / 2)}]
set latch_share 144
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {$half_period + $latch_share}] $scan_inputs
set_input_delay {*}$outside -min $edge_offset $scan_inputs
set_output_delay {*}$outside -max [expr {$clock_period - 28 - $half_period - $latch_share}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# Scan enable budget
# The enable passes through the tile, so arrival, passage and departure get a third each.
set enable_share [expr {int(($clock_period - 28) / 3)}]
set_input_delay {*}$outside -max $enable_share [get_ports scan_en_in]
set_input_delay {*}$outside -min 0 [get_ports scan_en_in]
set_output_delay {*}$outside -max $enable_share [get_ports scan_en_out]
set_output_delay {*}$outside -min 0 [get_ports scan_en_out]
