// Status counters

module tiler_counters (
  input  logic             clk,
  input  logic             clear,
  input  logic             scan_en,
  input  logic             snapshot,

  input  logic             prim_accepted,
  input  logic [1:0]       prims_finished,
  input  logic             job_issued,
  input  logic             record_sent,
  input  logic             output_stall,
  input  logic [5:0]       node_evals,
  input  logic [10:0]      chain_waits,

  output logic [6:0][31:0] snapshot_value
);

  logic [6:0][31:0] count;
  logic [6:0][31:0] count_next;
  logic [6:3][31:0] increment;
  // The sums are kept as nets of their own: without that, synthesis folded the
  // event into each incrementer's carry chain, and in_valid, through
  // prim_accepted, missed setup into the counters on every routed top.
  (* keep *) logic [2:0][31:0] count_plus_one;
  (* keep *) logic [31:0]      count_plus_two;
  (* keep *) logic [31:0]      count_plus_three;
  logic             snapshot_clk;

  // Select the sums of the late events
  // The intake and dispatcher events settle late in the cycle, so the sum for
  // every event value is formed from the count alone and the event only
  // selects one of them.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      count_plus_one[index] = count[index] + 32'd1;
    end
    count_plus_two = count[1] + 32'd2;
    count_plus_three = count[1] + 32'd3;
    count_next[0] = prim_accepted ? count_plus_one[0] : count[0];
    case (prims_finished)
      2'd0: count_next[1] = count[1];
      2'd1: count_next[1] = count_plus_one[1];
      2'd2: count_next[1] = count_plus_two;
      default: count_next[1] = count_plus_three;
    endcase
    count_next[2] = job_issued ? count_plus_one[2] : count[2];
  end

  // Add the registered events of the credit pipe
  assign increment[3] = {31'd0, record_sent};
  assign increment[4] = {31'd0, output_stall};
  assign increment[5] = {26'd0, node_evals};
  assign increment[6] = {21'd0, chain_waits};

  always_comb begin
    for (int index = 3; index < 7; index++) begin
      count_next[index] = count[index] + increment[index];
    end
  end

  // Count on every clk cycle and clear while the AXI reset is held
  always_ff @(posedge clk) begin
    for (int index = 0; index < 7; index++) begin
      if (clear) begin
        count[index] <= 32'd0;
      end
      else begin
        count[index] <= count_next[index];
      end
    end
  end

  tiler_clock_gate u_snapshot_gate (
    .clk(clk),
    .enable(snapshot | clear),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_value <= clear ? '0 : count;
  end

endmodule
