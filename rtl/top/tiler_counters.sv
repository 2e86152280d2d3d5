// Status counters

module tiler_counters (
  input  logic             clk,
  input  logic             clear,
  input  logic             core_reset,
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
  logic [31:0]      finished_base;
  logic [31:0]      finished_plus_one;
  logic [31:0]      finished_plus_two;
  logic [8:0]       in_flight;
  logic [8:0]       in_flight_next;
  (* keep *) logic [8:0] in_flight_plus_one;
  (* keep *) logic [8:0] in_flight_minus_one;
  (* keep *) logic [8:0] in_flight_minus_two;
  logic [8:0]       skip;
  logic [8:0]       skip_next;
  logic [8:0]       skip_minus_one;
  logic [8:0]       skip_minus_two;
  logic             skip_zero;
  logic             skip_one;
  logic             snapshot_clk;

  // Track the primitives accepted and not yet finished
  // A core reset discards every one of them, and the AXI reset leaves them running. As for the
  // counts, each sum is formed from the register alone and the late events only select one.
  assign in_flight_plus_one = in_flight + 9'd1;
  assign in_flight_minus_one = in_flight - 9'd1;
  assign in_flight_minus_two = in_flight - 9'd2;

  always_comb begin
    case ({prim_accepted, prims_finished})
      3'b0_01,
      3'b1_10,
      3'b1_11: in_flight_next = in_flight_minus_one;
      3'b0_10,
      3'b0_11: in_flight_next = in_flight_minus_two;
      3'b1_00: in_flight_next = in_flight_plus_one;
      default: in_flight_next = in_flight;
    endcase
  end

  // Skip the finish events of primitives accepted before counting restarted
  assign skip_zero = (skip == 9'd0);
  assign skip_one = (skip == 9'd1);
  assign skip_minus_one = skip - 9'd1;
  assign skip_minus_two = skip - 9'd2;

  always_comb begin
    if (clear) begin
      skip_next = in_flight_next;
    end
    else if (skip_zero) begin
      skip_next = skip;
    end
    else begin
      case (prims_finished)
        2'd0: skip_next = skip;
        2'd1: skip_next = skip_minus_one;
        default: skip_next = skip_one ? 9'd0 : skip_minus_two;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_flight <= 9'd0;
      skip <= 9'd0;
    end
    else begin
      in_flight <= in_flight_next;
      skip <= skip_next;
    end
  end

  // Select the sums of the late events
  // The intake and dispatcher events settle late in the cycle, so the sum for
  // every event value is formed from the count alone and the event only
  // selects one of them. A core reset counts every discarded primitive as
  // finished, so PRIMS_FINISHED takes the value of PRIMS_ACCEPTED.
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      count_plus_one[index] = count[index] + 32'd1;
    end
    count_plus_two = count[1] + 32'd2;
    finished_base = core_reset ? count[0] : count[1];
    finished_plus_one = core_reset ? count[0] : (skip_zero ? count_plus_one[1] : count[1]);
    finished_plus_two = core_reset ? count[0]
                      : skip_zero ? count_plus_two
                      : skip_one ? count_plus_one[1]
                      : count[1];
    count_next[0] = prim_accepted ? count_plus_one[0] : count[0];
    case (prims_finished)
      2'd0: count_next[1] = finished_base;
      2'd1: count_next[1] = finished_plus_one;
      default: count_next[1] = finished_plus_two;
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

  always_ff @(posedge clk) begin
    if (~core_reset) begin
      a_in_flight_low: assert (!(in_flight == 9'd0 && prims_finished != 2'd0 && !prim_accepted))
        else $error("tiler_counters: a primitive finished that was never accepted");
      a_in_flight_high: assert (!(in_flight == 9'd511 && prim_accepted && prims_finished == 2'd0))
        else $error("tiler_counters: primitives in flight above 511");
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
