// Write buffer and lane queue probe

module occupancy_probe_tb;

  localparam int COLUMNS = 8;

  // Hold columns 0 to 2 to one queued record. Further east a lane can hold two, as row 1, column 7 does in the
  // workload run.
  localparam int CHECKED_COLUMNS = 3;
  localparam int FORCE_CYCLE = 1500;

  tiler_tb u_bench ();

  logic clk;
  logic core_reset;

  assign clk = u_bench.clk;
  assign core_reset = u_bench.dut.core_reset;

  // Arm after 16 cycles of core reset, as the RTL checks do, because a random start can fill any entry
  int cycle = 0;
  int reset_cycles = 0;
  int armed_cycle = -1;
  bit armed = 1'b0;
  int failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!core_reset) begin
      reset_cycles <= 0;
    end
    else if (reset_cycles < 16) begin
      reset_cycles <= reset_cycles + 1;
    end
    if (reset_cycles == 16 && !armed) begin
      armed <= 1'b1;
      armed_cycle <= cycle;
    end
  end

  // Watch both write buffers
  int parked_peak [2] = '{0, 0};
  int two_parked_cycles [2] = '{0, 0};
  int entry_two_cycles [2] = '{0, 0};

  for (genvar row = 0; row < 2; row++) begin : g_buffer
    logic [3:0] buffer_valid;
    int parked;

    assign buffer_valid = u_bench.dut.u_reorder.buffer_valid[row];
    assign parked = $countones(buffer_valid);

    always @(posedge clk) begin
      if (armed && !core_reset) begin
        if (parked > parked_peak[row]) begin
          parked_peak[row] = parked;
        end
        if (parked == 2) begin
          two_parked_cycles[row]++;
        end
        if (buffer_valid[2]) begin
          entry_two_cycles[row]++;
        end
        if (parked > 2 || buffer_valid[3]) begin
          $display("occupancy_probe: FAIL, cycle %0d: row %0d write buffer holds %0d records (valid %b), the bound is 2 and entry 3 stays empty",
                   cycle, row, parked, buffer_valid);
          failures++;
        end
      end
    end
  end

  // Watch every lane queue
  int two_held_pops [2][COLUMNS];

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_col
      logic [1:0] entry_valid;
      logic       pop;

      assign entry_valid = u_bench.dut.g_row[row].g_col[column].u_lane_tile.u_result.entry_valid;
      assign pop = u_bench.dut.g_row[row].g_col[column].u_lane_tile.u_result.pop;

      initial two_held_pops[row][column] = 0;

      always @(posedge clk) begin
        if (armed && !core_reset) begin
          if (pop && entry_valid == 2'b11) begin
            two_held_pops[row][column]++;
          end
          if (column < CHECKED_COLUMNS && entry_valid == 2'b11) begin
            $display("occupancy_probe: FAIL, cycle %0d: lane queue of row %0d, column %0d holds two records", cycle, row, column);
            failures++;
          end
        end
      end
    end
  end

  // Put both states in for one cycle to show that the checks fire
  initial begin
    if ($test$plusargs("probe_force_states")) begin
      wait (armed);
      repeat (FORCE_CYCLE) @(posedge clk);
      $display("occupancy_probe: forcing three parked records in row 1 and two queued records in row 1, column 2 at cycle %0d", cycle);
      force u_bench.dut.u_reorder.buffer_valid[1] = 4'b0111;
      force u_bench.dut.g_row[1].g_col[2].u_lane_tile.u_result.entry_valid = 2'b11;
      @(posedge clk);
      #(u_bench.period_ns / 4.0);
      release u_bench.dut.u_reorder.buffer_valid[1];
      release u_bench.dut.g_row[1].g_col[2].u_lane_tile.u_result.entry_valid;
    end
  end

  // Report the peaks
  final begin
    string pops;

    pops = "";
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < COLUMNS; column++) begin
        if (two_held_pops[row][column] != 0) begin
          pops = {pops, (pops == "") ? "" : ",", $sformatf(" row %0d column %0d %0d", row, column, two_held_pops[row][column])};
        end
      end
    end
    if (pops == "") begin
      pops = " none";
    end
    if (armed_cycle < 0) begin
      $display("occupancy_probe: FAIL, the core reset was never held for 16 cycles, nothing was checked");
    end
    else begin
      $display("occupancy_probe: checked from cycle %0d to %0d", armed_cycle, cycle);
      $display("occupancy_probe: parked records, peak row 0 %0d and row 1 %0d; cycles with two parked, row 0 %0d and row 1 %0d; cycles with entry 2 in use, row 0 %0d and row 1 %0d",
               parked_peak[0], parked_peak[1], two_parked_cycles[0], two_parked_cycles[1], entry_two_cycles[0], entry_two_cycles[1]);
      $display("occupancy_probe: lane queue pops with two records held:%s", pops);
      $display("occupancy_probe: %0d failures", failures);
    end
  end

endmodule
