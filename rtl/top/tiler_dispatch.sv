// Job dispatcher

module tiler_dispatch #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fetch_valid,
  input  logic [333:0] fetch_data,
  output logic         fetch_taken,

  input  logic [47:0]  scissor,

  output logic [1:0][299:0] row_job,
  output logic [1:0]   row_control,

  output logic         tag_valid,
  output logic [23:0]  tag,
  input  logic         credit_return,

  output logic         job_issued,
  output logic [1:0]   prims_finished
);

  // Record fields
  logic [11:0] record_x_min;
  logic [11:0] record_x_max;
  logic [11:0] record_y_min;
  logic [11:0] record_y_max;
  logic [15:0] record_prim;
  logic [2:0]  record_top_left;

  // Clamp stage
  logic [11:0] scissor_x_min;
  logic [11:0] scissor_x_max;
  logic [11:0] scissor_y_min;
  logic [11:0] scissor_y_max;
  logic [11:0] clamp_x_min;
  logic [11:0] clamp_x_max;
  logic [11:0] clamp_y_min;
  logic [11:0] clamp_y_max;
  logic        clamp_empty;
  logic [3:0]  clamp_first_column;
  logic [3:0]  clamp_first_row;
  logic        clamp_load;
  logic        clamp_clk;
  logic        clamped_valid;
  logic [63:0] clamped_box;

  // Next-primitive queue, entry 0 at its head
  logic [2:0]  entry_valid;
  logic        next_valid;
  logic        clamped_taken;
  logic [2:0]  entry_shift;
  logic [2:0]  entry_write;
  logic [2:0]  entry_load;
  logic [2:0]  entry_clk;
  logic [63:0] head_box;
  logic [63:0] middle_box;
  logic [63:0] tail_box;
  logic [11:0] next_x_min;
  logic [11:0] next_x_max;
  logic [11:0] next_y_min;
  logic [11:0] next_y_max;
  logic [15:0] next_prim;

  // Walk stage
  logic        walk_valid;
  logic [11:0] walk_x_min;
  logic [11:0] walk_x_max;
  logic [11:0] walk_y_min;
  logic [11:0] walk_y_max;
  logic [15:0] walk_prim;
  logic [3:0]  walk_tx;
  logic [3:0]  walk_ty;
  logic        row_end;
  logic        row_last;
  logic        column_first;
  logic        row_first;
  logic        single_column;
  logic        walk_last;
  logic        walk_free;
  logic        walk_load;
  logic        walk_step;
  logic [3:0]  bin_first_column;
  logic [3:0]  bin_last_column;
  logic [3:0]  bin_first_row;
  logic [3:0]  bin_last_row;
  logic [2:0]  child_columns;
  logic [2:0]  child_rows;
  logic [4:0]  children;

  // Corner stage
  logic        corner_valid;
  logic        corner_load;
  logic        corner_clk;
  logic [15:0] corner_bin_box;
  logic [4:0]  corner_children;
  logic [15:0] corner_prim;
  logic [3:0]  corner_tx;
  logic [3:0]  corner_ty;
  logic        corner_last;
  logic [2:0][21:0] edge_a;
  logic [2:0][21:0] edge_b;
  logic [2:0][44:0] edge_value;
  logic [2:0]  most_positive_negative;
  logic [2:0]  least_positive_negative;

  // Issue stage
  logic        stall;
  logic        issue;
  logic [7:0]  sequence_number;
  logic        row;
  logic [1:0]  crossing_count;
  logic [4:0]  crossing_bound;
  logic [4:0]  reservation;
  logic [1:0][2:0] row_hop;
  logic [1:0]  row_free;
  logic [8:0]  credits;
  logic [8:0]  credits_next;
  logic        credit_available;
  logic [299:0] job_word;

  assign record_x_min = fetch_data[278:267];
  assign record_x_max = fetch_data[290:279];
  assign record_y_min = fetch_data[302:291];
  assign record_y_max = fetch_data[314:303];
  assign record_prim = fetch_data[330:315];
  assign record_top_left = fetch_data[333:331];

  // Clamp the box to the committed scissor
  assign scissor_x_min = scissor[11:0];
  assign scissor_x_max = scissor[23:12];
  assign scissor_y_min = scissor[35:24];
  assign scissor_y_max = scissor[47:36];
  assign clamp_x_min = (record_x_min > scissor_x_min) ? record_x_min : scissor_x_min;
  assign clamp_x_max = (record_x_max < scissor_x_max) ? record_x_max : scissor_x_max;
  assign clamp_y_min = (record_y_min > scissor_y_min) ? record_y_min : scissor_y_min;
  assign clamp_y_max = (record_y_max < scissor_y_max) ? record_y_max : scissor_y_max;

  // Test every pair of bounds in parallel, because a maximum exceeds a minimum
  // exactly when one of its inputs exceeds one of the other's.
  assign clamp_empty = (record_x_min > record_x_max) | (record_x_min > scissor_x_max)
                     | (scissor_x_min > record_x_max) | (scissor_x_min > scissor_x_max)
                     | (record_y_min > record_y_max) | (record_y_min > scissor_y_max)
                     | (scissor_y_min > record_y_max) | (scissor_y_min > scissor_y_max);

  // First macro-tile of the clamped box for the origin products
  // The upper four bits of a maximum are the maximum of the upper four bits,
  // so this equals clamp_x_min[11:8] without waiting for the full compare.
  assign clamp_first_column = (record_x_min[11:8] > scissor_x_min[11:8]) ? record_x_min[11:8] : scissor_x_min[11:8];
  assign clamp_first_row = (record_y_min[11:8] > scissor_y_min[11:8]) ? record_y_min[11:8] : scissor_y_min[11:8];

  // Take a record when the clamped-primitive register is free, and drop it when its box is empty
  // The register keeps the clamp and the origin products on a path of their own, and the queue
  // behind it holds three more primitives, which cover the read slots that bring no job, such as
  // two empty primitives in a row behind primitives of three macro-tiles.
  assign walk_free = ~walk_valid | ~stall;
  assign next_valid = entry_valid[0];
  assign walk_load = next_valid & walk_free & (~walk_valid | walk_last);
  assign clamped_taken = clamped_valid & (~entry_valid[2] | walk_load);
  assign fetch_taken = fetch_valid & (~clamped_valid | clamped_taken);
  assign clamp_load = fetch_taken & ~clamp_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      clamped_valid <= 1'b0;
    end
    else begin
      clamped_valid <= clamp_load | (clamped_valid & ~clamped_taken);
    end
  end

  // Clock the clamped-primitive and corner registers only when they load
  tiler_clock_gate u_clamp_gate (
    .clk(clk),
    .enable(clamp_load),
    .test_enable(scan_en),
    .gated_clk(clamp_clk)
  );

  always_ff @(posedge clamp_clk) begin
    clamped_box <= {record_prim, clamp_y_max, clamp_y_min, clamp_x_max, clamp_x_min};
  end

  // Shift the queue toward its head as the walk loads, and append the clamped primitive
  // Each entry loads from the entry behind it when that one is valid and from the clamped
  // register otherwise, so the data select comes from a register.
  always_comb begin
    entry_shift[0] = walk_load & entry_valid[1];
    entry_shift[1] = walk_load & entry_valid[2];
    entry_shift[2] = 1'b0;
    entry_write[0] = clamped_taken & (walk_load ? ~entry_valid[1] : ~entry_valid[0]);
    entry_write[1] = clamped_taken & (walk_load ? entry_valid[1] & ~entry_valid[2] : entry_valid[0] & ~entry_valid[1]);
    entry_write[2] = clamped_taken & (walk_load ? entry_valid[2] : entry_valid[1] & ~entry_valid[2]);
    entry_load = entry_shift | entry_write;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 3'b000;
    end
    else if (walk_load & ~clamped_taken) begin
      entry_valid <= {1'b0, entry_valid[2:1]};
    end
    else if (clamped_taken & ~walk_load) begin
      entry_valid <= {entry_valid[1:0], 1'b1};
    end
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry_gate
    tiler_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );
  end

  always_ff @(posedge entry_clk[0]) begin
    head_box <= entry_valid[1] ? middle_box : clamped_box;
  end

  always_ff @(posedge entry_clk[1]) begin
    middle_box <= entry_valid[2] ? tail_box : clamped_box;
  end

  always_ff @(posedge entry_clk[2]) begin
    tail_box <= clamped_box;
  end

  // Read the queue head
  assign {next_prim, next_y_max, next_y_min, next_x_max, next_x_min} = head_box;

  tiler_clock_gate u_corner_gate (
    .clk(clk),
    .enable(corner_load),
    .test_enable(scan_en),
    .gated_clk(corner_clk)
  );

  // Walk the macro-tiles, x inner and y outer
  assign walk_last = row_end & row_last;
  assign walk_step = walk_valid & ~stall & ~walk_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
    end
    else if (walk_free) begin
      walk_valid <= walk_load | (walk_valid & ~walk_last);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_x_min <= next_x_min;
      walk_x_max <= next_x_max;
      walk_y_min <= next_y_min;
      walk_y_max <= next_y_max;
      walk_prim <= next_prim;
      walk_tx <= next_x_min[11:8];
      walk_ty <= next_y_min[11:8];
    end
    else if (walk_step) begin
      if (row_end) begin
        walk_tx <= walk_x_min[11:8];
        walk_ty <= walk_ty + 4'd1;
      end
      else begin
        walk_tx <= walk_tx + 4'd1;
      end
    end
  end

  // Track the box edges for the tile after this one
  // These flags equal the compares of walk_tx and walk_ty with the box's
  // macro-tiles, and are registered to keep the compares off the step adders.
  always_ff @(posedge clk) begin
    if (walk_load) begin
      single_column <= (next_x_min[11:8] == next_x_max[11:8]);
      row_end <= (next_x_min[11:8] == next_x_max[11:8]);
      row_last <= (next_y_min[11:8] == next_y_max[11:8]);
      column_first <= 1'b1;
      row_first <= 1'b1;
    end
    else if (walk_step) begin
      if (row_end) begin
        row_end <= single_column;
        row_last <= (walk_ty + 4'd1 == walk_y_max[11:8]);
        column_first <= 1'b1;
        row_first <= 1'b0;
      end
      else begin
        row_end <= (walk_tx + 4'd1 == walk_x_max[11:8]);
        column_first <= 1'b0;
      end
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_edge
    tiler_dispatch_edge u_edge (
      .clk(clk),
      .clamp_clk(clamp_clk),
      .corner_clk(corner_clk),
      .record_a(fetch_data[89*index +: 22]),
      .record_b(fetch_data[89*index+22 +: 22]),
      .record_c(fetch_data[89*index+44 +: 45]),
      .top_left(record_top_left[index]),
      .first_column(clamp_first_column),
      .first_row(clamp_first_row),
      .entry_valid(entry_valid[2:1]),
      .entry_clk(entry_clk),
      .walk_load(walk_load),
      .walk_step(walk_step),
      .row_end(row_end),
      .job_a(edge_a[index]),
      .job_b(edge_b[index]),
      .job_value(edge_value[index]),
      .most_positive_negative(most_positive_negative[index]),
      .least_positive_negative(least_positive_negative[index])
    );
  end

  // Bin box of the tile and the children it touches
  assign bin_first_column = column_first ? walk_x_min[7:4] : 4'd0;
  assign bin_last_column = row_end ? walk_x_max[7:4] : 4'd15;
  assign bin_first_row = row_first ? walk_y_min[7:4] : 4'd0;
  assign bin_last_row = row_last ? walk_y_max[7:4] : 4'd15;
  assign child_columns = {1'b0, bin_last_column[3:2]} - {1'b0, bin_first_column[3:2]} + 3'd1;
  assign child_rows = {1'b0, bin_last_row[3:2]} - {1'b0, bin_first_row[3:2]} + 3'd1;
  assign children = child_columns * child_rows;

  // Move the tile into the corner stage unless the issue stage holds
  assign corner_load = walk_valid & ~stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      corner_valid <= 1'b0;
    end
    else if (~stall) begin
      corner_valid <= walk_valid;
    end
  end

  always_ff @(posedge corner_clk) begin
    corner_bin_box <= {bin_last_row, bin_first_row, bin_last_column, bin_first_column};
    corner_children <= children;
    corner_prim <= walk_prim;
    corner_tx <= walk_tx;
    corner_ty <= walk_ty;
    corner_last <= walk_last;
  end

  // Reservation from the edges that cross the tile
  always_comb begin
    crossing_count = 2'd0;
    for (int index = 0; index < 3; index++) begin
      crossing_count = crossing_count + {1'b0, ~most_positive_negative[index] & least_positive_negative[index]};
    end
  end

  always_comb begin
    case (crossing_count)
      2'd1: crossing_bound = 5'd7;
      2'd2: crossing_bound = 5'd14;
      default: crossing_bound = 5'd16;
    endcase
  end

  always_comb begin
    if ((most_positive_negative != 3'd0) | (crossing_count == 2'd0)) begin
      reservation = 5'd1;
    end
    else if (crossing_bound < corner_children) begin
      reservation = crossing_bound;
    end
    else begin
      reservation = corner_children;
    end
  end

  // Issue to the row of the sequence number when a lane and a credit are free
  assign row = sequence_number[0];
  assign issue = corner_valid & row_free[row] & credit_available;
  assign stall = corner_valid & ~(row_free[row] & credit_available);

  for (genvar index = 0; index < 2; index++) begin : g_lane_select
    tiler_dispatch_lane_select #(
      .LANES_PER_ROW(LANES / 2)
    ) u_lane_select (
      .clk(clk),
      .reset(reset),
      .issue(issue & (row == 1'(index))),
      .reservation(reservation),
      .hop(row_hop[index]),
      .row_free(row_free[index])
    );
  end

  always_comb begin
    job_word = '0;
    job_word[0] = 1'b1;
    job_word[3:1] = row_hop[row];
    job_word[11:4] = sequence_number;
    job_word[16:12] = reservation;
    job_word[32:17] = corner_bin_box;
    for (int index = 0; index < 3; index++) begin
      job_word[33+89*index +: 22] = edge_a[index];
      job_word[33+89*index+22 +: 22] = edge_b[index];
      job_word[33+89*index+44 +: 45] = edge_value[index];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_number <= 8'd0;
    end
    else if (issue) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

  // Chain-start registers of both rows
  for (genvar index = 0; index < 2; index++) begin : g_row_start
    always_ff @(posedge clk) begin
      if (reset) begin
        row_job[index][0] <= 1'b0;
      end
      else begin
        row_job[index][0] <= issue & (row == 1'(index));
      end
    end

    always_ff @(posedge clk) begin
      row_job[index][299:1] <= job_word[299:1];
    end

    always_ff @(posedge clk) begin
      row_control[index] <= reset;
    end
  end

  // Reorder credits, returned by the drain
  always_comb begin
    credits_next = credits;
    if (issue & ~credit_return) begin
      credits_next = credits - 9'd1;
    end
    else if (credit_return & ~issue) begin
      credits_next = credits + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 9'd256;
      credit_available <= 1'b1;
    end
    else begin
      credits <= credits_next;
      credit_available <= (credits_next != 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (~reset) begin
      a_credit_low: assert (!(credits == 9'd0 && issue && !credit_return))
        else $error("tiler_dispatch: reorder credits below zero");
      a_credit_high: assert (!(credits == 9'd256 && credit_return && !issue))
        else $error("tiler_dispatch: reorder credits above 256");
    end
  end

  // Tag and counter events
  assign tag_valid = issue;
  assign tag = {corner_ty, corner_tx, corner_prim};
  assign job_issued = issue;
  assign prims_finished = {1'b0, issue & corner_last} + {1'b0, fetch_taken & clamp_empty};

endmodule
