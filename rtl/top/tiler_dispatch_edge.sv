// Dispatcher edge arithmetic

module tiler_dispatch_edge (
  input  logic               clk,
  input  logic               clamp_clk,
  input  logic               corner_clk,

  input  logic signed [21:0] record_a,
  input  logic signed [21:0] record_b,
  input  logic signed [44:0] record_c,
  input  logic               top_left,
  input  logic [3:0]         first_column,
  input  logic [3:0]         first_row,

  input  logic [2:1]         entry_valid,
  input  logic [2:0]         entry_clk,
  input  logic               walk_load,
  input  logic               walk_step,
  input  logic               row_end,

  output logic signed [21:0] job_a,
  output logic signed [21:0] job_b,
  output logic signed [44:0] job_value,
  output logic               most_positive_negative,
  output logic               least_positive_negative
);

  logic [143:0]       clamped_terms;
  logic [143:0] head_terms;
  logic [143:0] middle_terms;
  logic [143:0] tail_terms;
  logic signed [21:0] next_a;
  logic signed [21:0] next_b;
  logic signed [29:0] next_c_high;
  logic [15:0]        next_c_low;
  logic signed [26:0] next_product_a;
  logic signed [26:0] next_product_b;

  logic signed [21:0] walk_a;
  logic signed [21:0] walk_b;
  logic [15:0]        walk_low;
  logic signed [29:0] row_high;
  logic signed [29:0] tile_high;

  logic [15:0]        biased_low;
  logic               bias_borrow;
  logic signed [26:0] product_a;
  logic signed [26:0] product_b;
  logic signed [29:0] origin_high;
  logic signed [29:0] origin_term_a;
  logic signed [29:0] origin_term_b;
  logic signed [29:0] origin_sum;
  logic signed [29:0] origin_carry;
  logic signed [29:0] step_base;
  logic signed [21:0] step_size;
  logic signed [29:0] step_high;

  logic signed [21:0] positive_a;
  logic signed [21:0] positive_b;
  logic signed [21:0] negative_a;
  logic signed [21:0] negative_b;
  logic signed [22:0] most_positive_step;
  logic signed [22:0] least_positive_step;
  logic signed [22:0] walk_most_positive_step;
  logic signed [22:0] walk_least_positive_step;
  logic signed [29:0] most_positive_high;
  logic signed [29:0] least_positive_high;
  logic signed [45:0] tile_value;
  logic signed [44:0] saturated_value;

  // Fold the top-left bias into the low half of C and carry its borrow upward
  assign biased_low = record_c[15:0] - {15'd0, ~top_left};
  assign bias_borrow = ~top_left & (record_c[15:0] == 16'd0);

  // Offset of the first macro-tile origin from the screen origin
  // Each product is registered alone and the walk load adds both, because
  // the clamp ahead of the products leaves no room for their sum here.
  assign product_a = record_a * signed'({1'b0, first_column});
  assign product_b = record_b * signed'({1'b0, first_row});

  always_ff @(posedge clamp_clk) begin
    clamped_terms <= {record_a, record_b, {record_c[44], record_c[44:16]} - {29'd0, bias_borrow}, biased_low,
                      product_a, product_b};
  end

  // Shift the queue of terms with the dispatcher's queue
  always_ff @(posedge entry_clk[0]) begin
    head_terms <= entry_valid[1] ? middle_terms : clamped_terms;
  end

  always_ff @(posedge entry_clk[1]) begin
    middle_terms <= entry_valid[2] ? tail_terms : clamped_terms;
  end

  always_ff @(posedge entry_clk[2]) begin
    tail_terms <= clamped_terms;
  end

  // Read the queue head
  assign {next_a, next_b, next_c_high, next_c_low, next_product_a, next_product_b} = head_terms;

  // Edge value at the first macro-tile origin
  // Reduce the three terms to two with one carry-save level before the carry-propagate add
  assign origin_term_a = {{3{next_product_a[26]}}, next_product_a};
  assign origin_term_b = {{3{next_product_b[26]}}, next_product_b};
  assign origin_sum = next_c_high ^ origin_term_a ^ origin_term_b;
  assign origin_carry = {(next_c_high[28:0] & origin_term_a[28:0]) | (next_c_high[28:0] & origin_term_b[28:0]) | (origin_term_a[28:0] & origin_term_b[28:0]), 1'b0};
  assign origin_high = origin_sum + origin_carry;

  // Step one macro-tile in x, or back to the row start and one row down
  assign step_base = row_end ? row_high : tile_high;
  assign step_size = row_end ? walk_b : walk_a;
  assign step_high = step_base + {{8{step_size[21]}}, step_size};

  // Offsets of the most and least positive corners from the tile origin
  assign positive_a = next_a[21] ? 22'sd0 : next_a;
  assign positive_b = next_b[21] ? 22'sd0 : next_b;
  assign negative_a = next_a[21] ? next_a : 22'sd0;
  assign negative_b = next_b[21] ? next_b : 22'sd0;
  assign most_positive_step = {positive_a[21], positive_a} + {positive_b[21], positive_b};
  assign least_positive_step = {negative_a[21], negative_a} + {negative_b[21], negative_b};

  // The low 16 bits of every tile-origin value equal those of C
  always_ff @(posedge clk) begin
    if (walk_load) begin
      walk_a <= next_a;
      walk_b <= next_b;
      walk_most_positive_step <= most_positive_step;
      walk_least_positive_step <= least_positive_step;
      walk_low <= next_c_low;
      row_high <= origin_high;
      tile_high <= origin_high;
    end
    else if (walk_step) begin
      tile_high <= step_high;
      if (row_end) begin
        row_high <= step_high;
      end
    end
  end

  // Values at the most and least positive corners of the macro-tile
  assign most_positive_high = tile_high + {{7{walk_most_positive_step[22]}}, walk_most_positive_step};
  assign least_positive_high = tile_high + {{7{walk_least_positive_step[22]}}, walk_least_positive_step};

  // Saturate the tile-origin value to plus or minus 2^43
  assign tile_value = {tile_high, walk_low};

  always_comb begin
    if (~tile_value[45] & (tile_value[44] | tile_value[43])) begin
      saturated_value = 45'sh080000000000;
    end
    else if (tile_value[45] & ~(tile_value[44] & tile_value[43])) begin
      saturated_value = -45'sh080000000000;
    end
    else begin
      saturated_value = tile_value[44:0];
    end
  end

  always_ff @(posedge corner_clk) begin
    job_a <= walk_a;
    job_b <= walk_b;
    job_value <= saturated_value;
    most_positive_negative <= most_positive_high[29];
    least_positive_negative <= least_positive_high[29];
  end

endmodule
