// Shetland-TLR top-level testbench

module tiler_tb;

  localparam int MAX_PRIMS = 2048;
  localparam int MAX_SLOTS = 4;
  localparam int MAX_RECORDS = 16384;
  localparam int CORE_RESET_CYCLES = 26;
  localparam int AXI_RESET_CYCLES = 16;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h544C_5201;
  localparam logic [31:0] SCISSOR_RESET = 32'h0FFF_0000;
  localparam logic [31:0] SCISSOR_BITS = 32'h0FFF_0FFF;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SCISSOR_X = 8'h04;
  localparam logic [7:0] ADDR_SCISSOR_Y = 8'h08;
  localparam logic [7:0] ADDR_CONTROL = 8'h0C;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;
  localparam int COUNTERS = 7;
  localparam int MIN_RECORDS_PER_KCYCLE = 990;

  // Reset windows, in edges of the reset's own domain after its input changes. The readies fall within three
  // cycles, so they may still be high on the third edge. They stay low on the first three edges after the release,
  // since the two-flop synchronizer frees the logic on the second at the earliest and the readies follow a cycle
  // later, and must have risen by the seventh.
  localparam int READY_FALL_EDGES = 3;
  localparam int OUTPUT_FALL_EDGES = 4;
  localparam int RELEASE_LOW_EDGES = 3;
  localparam int READY_RISE_EDGES = 7;

  // Clock
  real  period_ns;
  real  drive_ns;
  logic clk;

  real  high_ns;

  // Split the period into whole picoseconds so that it is kept exactly
  initial begin
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("bench: clk period %0.3f ns", period_ns);
    end
    drive_ns = period_ns / 10.0;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Design ports
  logic         rst_n;
  logic         rst_axi_n;
  logic         clk_phase;
  logic         in_valid;
  logic         in_ready;
  logic [383:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [279:0] out_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [7:0]   axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [7:0]   axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;

  tiler dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_axi_n   (rst_axi_n),
    .clk_phase   (clk_phase),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Core reset length, the specification's minimum unless a run asks for another
  int    core_reset_length;

  // Errors and progress
  int    errors;
  int    cycle;
  string test_name;
  bit    checking;
  bit    verbose;
  int    max_errors;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH ERROR: cycle %0d: %s", cycle, message);
    if (errors >= max_errors) begin
      $display("bench: too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Clock phase checks
  int phase_errors;
  int phase_edges;

  phase_checker u_phase_checker (
    .clk         (clk),
    .enable      (checking),
    .rst_axi_n   (rst_axi_n),
    .clk_phase   (clk_phase),
    .errors      (phase_errors),
    .phase_edges (phase_edges)
  );

  // Case files
  logic [31:0]  case_head [0:2 + 2 * MAX_SLOTS - 1];
  logic [383:0] case_prims [0:MAX_PRIMS - 1];
  logic [63:0]  case_index [0:MAX_PRIMS * MAX_SLOTS - 1];
  logic [279:0] case_records [0:MAX_RECORDS - 1];
  int           case_prim_count;
  int           case_slot_count;
  int           full_slot;

  task automatic load_case(input string name);
    $readmemh($sformatf("tests/cases/%s.head.hex", name), case_head);
    $readmemh($sformatf("tests/cases/%s.prims.hex", name), case_prims);
    $readmemh($sformatf("tests/cases/%s.index.hex", name), case_index);
    $readmemh($sformatf("tests/cases/%s.records.hex", name), case_records);
    case_prim_count = int'(case_head[0]);
    case_slot_count = int'(case_head[1]);
    if (case_prim_count < 1 || case_prim_count > MAX_PRIMS || case_slot_count < 1 || case_slot_count > MAX_SLOTS) begin
      $display("BENCH ERROR: case %s could not be read", name);
      $display("BENCH FAIL");
      $finish;
    end
    full_slot = -1;
    for (int slot = 0; slot < case_slot_count; slot++) begin
      if (case_head[2 + 2 * slot] == SCISSOR_RESET && case_head[3 + 2 * slot] == SCISSOR_RESET) begin
        full_slot = slot;
      end
    end
    $display("bench: case %s, %0d primitives, %0d scissors", name, case_prim_count, case_slot_count);
  endtask

  function automatic int record_count(input int prim, input int slot);
    if (prim < 0) begin
      return 0;
    end
    return int'(case_index[prim * case_slot_count + slot][31:20]);
  endfunction

  function automatic int record_start(input int prim, input int slot);
    return int'(case_index[prim * case_slot_count + slot][19:0]);
  endfunction

  function automatic int node_evals(input int prim, input int slot);
    if (prim < 0) begin
      return 0;
    end
    return int'(case_index[prim * case_slot_count + slot][47:32]);
  endfunction

  function automatic logic [MAX_SLOTS-1:0] slot_of(input logic [31:0] scissor_x, input logic [31:0] scissor_y);
    for (int slot = 0; slot < case_slot_count; slot++) begin
      if (case_head[2 + 2 * slot] == scissor_x && case_head[3 + 2 * slot] == scissor_y) begin
        return MAX_SLOTS'(1) << slot;
      end
    end
    return '0;
  endfunction

  // Bench totals, for the counters
  int unsigned total_accepted;
  int unsigned total_finished;
  int unsigned total_jobs;
  int unsigned total_records;
  int unsigned total_stalls;
  int unsigned total_node_evals;
  bit          node_evals_exact;

  // Scoreboard of accepted primitives and the scissors each may have seen
  int                   board_prim [$];
  logic [MAX_SLOTS-1:0] board_slots [$];
  int                   board_position;
  logic [MAX_SLOTS-1:0] expect_slots;

  task automatic board_push(input int prim);
    board_prim.push_back(prim);
    board_slots.push_back(expect_slots);
    if (verbose) begin
      $display("bench: case primitive %0d accepted, scissors %b", prim, expect_slots);
    end
    if (expect_slots == '0) begin
      fail("a primitive was accepted under a scissor that no case slot holds");
    end
  endtask

  function automatic logic [MAX_SLOTS-1:0] board_complete_slots(input int prim, input logic [MAX_SLOTS-1:0] slots,
                                                               input int position);
    logic [MAX_SLOTS-1:0] done;
    done = '0;
    for (int slot = 0; slot < case_slot_count; slot++) begin
      if (slots[slot] && record_count(prim, slot) == position) begin
        done[slot] = 1'b1;
      end
    end
    return done;
  endfunction

  task automatic board_pop(input logic [MAX_SLOTS-1:0] done);
    int first;
    int evals;
    int prim;
    prim = board_prim[0];
    first = -1;
    for (int slot = case_slot_count - 1; slot >= 0; slot--) begin
      if (done[slot]) begin
        if (first >= 0 && node_evals(prim, slot) != node_evals(prim, first)) begin
          node_evals_exact = 1'b0;
        end
        first = slot;
      end
    end
    evals = node_evals(prim, first);
    if (verbose) begin
      $display("bench: case primitive %0d complete with %0d records, scissors %b", prim, board_position, done);
    end
    total_finished = total_finished + 1;
    total_jobs = total_jobs + board_position;
    total_node_evals = total_node_evals + evals;
    void'(board_prim.pop_front());
    void'(board_slots.pop_front());
    board_position = 0;
  endtask

  task automatic board_check(input logic [279:0] data);
    logic [MAX_SLOTS-1:0] matched;
    logic [MAX_SLOTS-1:0] done;
    int                   prim;
    forever begin
      if (board_prim.size() == 0) begin
        fail($sformatf("unexpected record prim_id %h tile %0d,%0d", data[271:256], data[275:272], data[279:276]));
        return;
      end
      prim = board_prim[0];
      matched = '0;
      for (int slot = 0; slot < case_slot_count; slot++) begin
        if (board_slots[0][slot] && board_position < record_count(prim, slot)) begin
          if (case_records[record_start(prim, slot) + board_position] == data) begin
            matched[slot] = 1'b1;
          end
        end
      end
      if (matched != '0) begin
        board_slots[0] = matched;
        board_position = board_position + 1;
        return;
      end
      done = board_complete_slots(prim, board_slots[0], board_position);
      if (done == '0) begin
        for (int slot = 0; slot < case_slot_count; slot++) begin
          if (board_slots[0][slot]) begin
            if (board_position < record_count(prim, slot)) begin
              $display("bench: expected %h", case_records[record_start(prim, slot) + board_position]);
            end else begin
              $display("bench: expected no further record of case primitive %0d under scissor %0d", prim, slot);
            end
          end
        end
        $display("bench: got      %h", data);
        fail($sformatf("record %0d of case primitive %0d differs from the model (prim_id %h tile %0d,%0d)",
                       board_position, prim, data[271:256], data[275:272], data[279:276]));
        board_position = board_position + 1;
        return;
      end
      board_pop(done);
    end
  endtask

  // Retire every primitive that has received all its records. A primitive that may still be owed records under
  // another scissor is retired only when forced, once the output has been idle long enough.
  task automatic board_settle(input bit force_done);
    logic [MAX_SLOTS-1:0] done;
    while (board_prim.size() > 0) begin
      done = board_complete_slots(board_prim[0], board_slots[0], board_position);
      if (done == '0 || (!force_done && done != board_slots[0])) begin
        return;
      end
      board_pop(done);
    end
  endtask

  // Allow a second scissor for every primitive that has sent no record yet
  task automatic board_widen(input logic [MAX_SLOTS-1:0] extra);
    for (int index = 0; index < board_slots.size(); index++) begin
      if (index > 0 || board_position == 0) begin
        board_slots[index] = board_slots[index] | extra;
      end
    end
  endtask

  task automatic board_flush();
    board_prim.delete();
    board_slots.delete();
    board_position = 0;
  endtask

  // Intake and output policy, set by the tests
  int   feed [$];
  int   feed_idle_percent;
  bit   feed_garbage;
  int   out_mode;
  int   out_low_percent;
  int   out_gap_min;
  int   out_gap_max;
  int   out_gap;
  int   core_low_edges;
  int   axi_low_edges;
  int   core_release_edges;
  int   axi_release_edges;
  bit   core_ready_seen;
  bit   core_first_taken;
  bit   [2:0] axi_ready_seen;
  bit   [2:0] axi_first_taken;
  bit   axi_edge_now;
  bit   core_reset_event;
  bit   axi_reset_event;
  bit   previous_out_valid;
  bit   previous_out_ready;
  logic [279:0] previous_out_data;
  bit   core_reset_since_snapshot;
  int   last_record_cycle;
  int   read_slot_cycle;
  bit   read_slot_known;
  int   last_accept_cycle;
  int   ready_rise_cycle;
  bit   previous_in_ready;
  int   axi_address_cycle;
  int   axi_response_cycle;

  // Reset bookkeeping: checks outside the tests' own traffic, and counts by kind
  bit   core_reset_checks;
  bit   axi_reset_checks;
  bit   core_overlap;
  bit   axi_overlap;
  int   core_resets [2];
  int   axi_resets [2];
  int   core_shortest;
  int   axi_shortest;

  localparam int EMPTY_PRIM = -1;

  function automatic logic [383:0] empty_record();
    logic [383:0] record;
    record = '0;
    record[278:267] = 12'd1;
    record[290:279] = 12'd0;
    record[314:303] = 12'd4095;
    record[330:315] = 16'hE000;
    return record;
  endfunction

  function automatic logic [383:0] garbage_record();
    logic [383:0] record;
    for (int word = 0; word < 12; word++) begin
      record[32 * word +: 32] = $urandom();
    end
    return record;
  endfunction

  always @(negedge rst_n) core_reset_event = 1'b1;
  always @(negedge rst_axi_n) axi_reset_event = 1'b1;

  // Count each reset by kind when it is released, and hold every one to its minimum length
  task automatic note_reset_length(input string name, input int edges, input int minimum, input bit overlap,
                                  inout int count [2], inout int shortest);
    count[overlap] = count[overlap] + 1;
    if (shortest == 0 || edges < shortest) begin
      shortest = edges;
    end
    if (edges < minimum) begin
      fail($sformatf("%s reset low for %0d cycles of its clock, below the minimum of %0d", name, edges, minimum));
    end
  endtask

  // Core-side monitor and drivers, sampling just before each edge
  always @(posedge clk) begin
    bit in_fire;
    bit out_fire;
    cycle = cycle + 1;
    in_fire = in_valid && in_ready;
    out_fire = out_valid && out_ready;
    if (verbose && (in_fire || out_fire || rst_n == 1'b0)) begin
      $display("bench: cycle %0d rst_n %b in %b%b prim_id %h, out %b%b prim_id %h tile %0d,%0d", cycle, rst_n,
               in_valid, in_ready, in_data[330:315], out_valid, out_ready, out_data[271:256], out_data[275:272],
               out_data[279:276]);
    end

    // Track both resets, each in edges of its own domain
    axi_edge_now = clk_phase === 1'b1;
    axi_overlap = axi_overlap | (!rst_axi_n && !rst_n);
    if (!rst_n) begin
      core_low_edges = core_low_edges + 1;
      core_release_edges = 0;
      core_overlap = core_overlap | !rst_axi_n;
    end else begin
      if (core_low_edges > 0) begin
        note_reset_length("core", core_low_edges, CORE_RESET_CYCLES, core_overlap, core_resets, core_shortest);
        core_overlap = 1'b0;
        core_release_edges = 1;
        core_ready_seen = 1'b0;

        // Count every primitive that the reset discarded as finished, as PRIMS_FINISHED does
        if (checking) begin
          total_finished = total_finished + board_prim.size();
          board_flush();
        end
      end else if (core_release_edges > 0 && core_release_edges <= READY_RISE_EDGES) begin
        core_release_edges = core_release_edges + 1;
      end
      core_low_edges = 0;
    end
    if (axi_edge_now) begin
      if (!rst_axi_n) begin
        axi_low_edges = axi_low_edges + 1;
        axi_release_edges = 0;
      end else begin
        if (axi_low_edges > 0) begin
          note_reset_length("AXI", axi_low_edges, AXI_RESET_CYCLES / 2, axi_overlap, axi_resets, axi_shortest);
          axi_overlap = 1'b0;
          axi_release_edges = 1;
          axi_ready_seen = '0;
        end else if (axi_release_edges > 0 && axi_release_edges <= READY_RISE_EDGES) begin
          axi_release_edges = axi_release_edges + 1;
        end
        axi_low_edges = 0;
      end
    end

    // Note the last intake transfer, and the first rise of in_ready once a test clears ready_rise_cycle
    if (in_fire) begin
      last_accept_cycle = cycle;
    end
    if (in_ready && !previous_in_ready && ready_rise_cycle == 0) begin
      ready_rise_cycle = cycle;
    end
    previous_in_ready = in_ready;

    // Note the first cycle of in_ready after each core reset, since the setup store reads in that cycle and in
    // every second cycle after it
    if (!rst_n) begin
      read_slot_known = 1'b0;
    end else if (!read_slot_known && in_ready) begin
      read_slot_known = 1'b1;
      read_slot_cycle = cycle;
    end

    if (checking || core_reset_checks) begin
      // Check that no intake or output transfer can complete while the core is in reset
      if ((core_low_edges > READY_FALL_EDGES && in_ready) || (core_low_edges > OUTPUT_FALL_EDGES && out_valid)) begin
        fail($sformatf("in_ready %b out_valid %b, %0d cycles into a core reset", in_ready, out_valid,
                       core_low_edges));
      end
      if (core_release_edges > 0 && core_release_edges <= RELEASE_LOW_EDGES && (in_ready || out_valid)) begin
        fail($sformatf("in_ready %b out_valid %b, %0d cycles after the core reset was released", in_ready,
                       out_valid, core_release_edges));
      end

      // Check that in_ready rises again in time and note whether a record was waiting
      if (core_release_edges > 0 && core_release_edges <= READY_RISE_EDGES && !core_ready_seen && in_ready) begin
        core_ready_seen = 1'b1;
        core_first_taken = in_valid;
        if (in_valid) begin
          $display("bench: in_ready rose %0d cycles after the core reset was released, taking the waiting record",
                   core_release_edges);
        end else begin
          $display("bench: in_ready rose %0d cycles after the core reset was released", core_release_edges);
        end
      end
      if (core_release_edges == READY_RISE_EDGES && !core_ready_seen) begin
        fail($sformatf("in_ready still low %0d cycles after the core reset was released", READY_RISE_EDGES));
      end
    end

    if ((checking || axi_reset_checks) && axi_edge_now) begin
      // Check that no AXI transfer can complete while the AXI logic is in reset
      if (axi_low_edges > READY_FALL_EDGES || (axi_release_edges > 0 && axi_release_edges <= RELEASE_LOW_EDGES)) begin
        if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
          fail($sformatf("AXI outputs high %0d axi_clk cycles %s the AXI reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                         rst_axi_n ? axi_release_edges : axi_low_edges, rst_axi_n ? "after" : "into ", axi_awready,
                         axi_wready, axi_arready, axi_bvalid, axi_rvalid));
        end
      end

      // Check that the AXI readies rise again in time and note whether an access was waiting
      if (axi_release_edges > 0 && axi_release_edges <= READY_RISE_EDGES) begin
        if (axi_ready_seen == '0 && (axi_awready || axi_wready || axi_arready)) begin
          $display("bench: AXI readies rose %0d axi_clk cycles after the AXI reset was released (awready %b wready %b arready %b, valids %b%b%b)",
                   axi_release_edges, axi_awready, axi_wready, axi_arready, axi_awvalid, axi_wvalid, axi_arvalid);
        end
        if (!axi_ready_seen[0] && axi_awready) begin
          axi_first_taken[0] = axi_awvalid;
        end
        if (!axi_ready_seen[1] && axi_wready) begin
          axi_first_taken[1] = axi_wvalid;
        end
        if (!axi_ready_seen[2] && axi_arready) begin
          axi_first_taken[2] = axi_arvalid;
        end
        axi_ready_seen = axi_ready_seen | {axi_arready, axi_wready, axi_awready};
      end
      if (axi_release_edges == READY_RISE_EDGES && axi_ready_seen != 3'b111) begin
        fail($sformatf("AXI readies still low %0d axi_clk cycles after the AXI reset was released (awready %b wready %b arready %b seen)",
                       READY_RISE_EDGES, axi_ready_seen[0], axi_ready_seen[1], axi_ready_seen[2]));
      end

      // Note the cycles of the last write address transfer and write response
      if (axi_awvalid && axi_awready) begin
        axi_address_cycle = cycle;
      end
      if (axi_bvalid && axi_bready) begin
        axi_response_cycle = cycle;
      end

      // Check that a response only answers an open access, so that a discarded one never returns
      if (rst_axi_n) begin
        if (axi_bvalid && !write_open) begin
          fail("write response with no write outstanding");
        end
        if (axi_rvalid && !read_open) begin
          fail("read data with no read outstanding");
        end
      end
    end

    if (checking) begin
      // Check the output handshake rules
      if (previous_out_valid && !previous_out_ready && core_low_edges == 0 && !core_reset_event) begin
        if (!out_valid) begin
          fail("out_valid fell without a transfer");
        end else if (out_data != previous_out_data) begin
          fail("out_data changed while out_valid was high and out_ready low");
        end
      end

      // Count and check transfers
      if (in_fire) begin
        total_accepted = total_accepted + 1;
        if (!feed_garbage && feed.size() > 0) begin
          board_push(feed[0]);
        end
      end
      if (out_fire) begin
        total_records = total_records + 1;
        last_record_cycle = cycle;
        board_check(out_data);
      end
      if (out_valid && !out_ready) begin
        total_stalls = total_stalls + 1;
      end
    end
    if (in_fire && feed.size() > 0) begin
      void'(feed.pop_front());
    end
    core_reset_event = 1'b0;
    previous_out_valid = out_valid;
    previous_out_ready = out_ready;
    previous_out_data = out_data;

    // Drive the next intake and output values a little after the edge
    #(drive_ns);
    if (feed.size() > 0 && !(in_valid && !in_fire) && $urandom_range(99) < feed_idle_percent) begin
      in_valid = 1'b0;
    end else if (feed.size() > 0) begin
      in_valid = 1'b1;
      if (feed_garbage) begin
        if (in_fire || !in_valid) begin
          in_data = garbage_record();
        end
        in_valid = $urandom_range(1) == 1;
      end else if (feed[0] == EMPTY_PRIM) begin
        in_data = empty_record();
      end else begin
        in_data = case_prims[feed[0]];
      end
    end else begin
      in_valid = 1'b0;
    end
    case (out_mode)
      0: out_ready = 1'b1;
      1: out_ready = $urandom_range(99) >= out_low_percent;
      2: begin
        if (out_gap == 0) begin
          out_ready = 1'b0;
          out_gap = $urandom_range(out_gap_max, out_gap_min);
        end else begin
          out_ready = 1'b1;
          out_gap = out_gap - 1;
        end
      end
      3: out_ready = $urandom_range(1) == 1;
      default: out_ready = 1'b0;
    endcase
  end

  // AXI4-Lite master on the divided clock
  bit          axi_busy;
  bit          write_open;
  bit          read_open;
  logic [31:0] register_x;
  logic [31:0] register_y;
  logic [31:0] committed_x;
  logic [31:0] committed_y;
  int          axi_responses;

  // Wait for the next axi_clk edge: a clk edge that ends a cycle with clk_phase high
  task automatic axi_edge();
    int waited;
    waited = 0;
    forever begin
      @(posedge clk);
      if (clk_phase === 1'b1) begin
        return;
      end
      waited = waited + 1;
      if (waited > 4) begin
        if (checking) begin
          fail("no axi_clk edge marked by clk_phase for four cycles");
        end
        return;
      end
    end
  endtask

  // Keep the master in reset with the slave, every valid low
  task automatic axi_wait_reset();
    while (rst_axi_n !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  function automatic bit axi_aborted();
    return !rst_axi_n || axi_reset_event;
  endfunction

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input logic [1:0] expected, input int address_delay = 0, input int data_delay = 0);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    axi_reset_event = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    axi_wait_reset();
    axi_edge();
    write_open = 1'b1;
    #(drive_ns);
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_bready = 1'b1;
    while (!response_done) begin
      if (address_delay == 0 && !address_done) begin
        axi_awvalid = 1'b1;
      end
      if (data_delay == 0 && !data_done) begin
        axi_wvalid = 1'b1;
      end
      address_delay = address_delay > 0 ? address_delay - 1 : 0;
      data_delay = data_delay > 0 ? data_delay - 1 : 0;
      axi_edge();
      if (axi_aborted()) begin
        #(drive_ns);
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        write_open = 1'b0;
        return;
      end
      if (axi_awvalid && axi_awready) begin
        address_done = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        data_done = 1'b1;
      end
      if (axi_bvalid && axi_bready) begin
        if (!(address_done && data_done)) begin
          fail("write response before both write channels were accepted");
        end
        response_done = 1'b1;
        axi_responses = axi_responses + 1;
        if (axi_bresp != expected) begin
          fail($sformatf("write to %h: response %b, expected %b", addr, axi_bresp, expected));
        end
      end
      #(drive_ns);
      if (address_done) begin
        axi_awvalid = 1'b0;
      end
      if (data_done) begin
        axi_wvalid = 1'b0;
      end
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("write to %h got no response", addr));
        write_open = 1'b0;
        return;
      end
    end
    axi_bready = 1'b0;
    write_open = 1'b0;

    // Follow the write in the register model
    if (expected == OKAY) begin
      if (addr[7:2] == ADDR_SCISSOR_X[7:2]) begin
        register_x = apply_strobe(register_x, data, strobe);
      end
      if (addr[7:2] == ADDR_SCISSOR_Y[7:2]) begin
        register_y = apply_strobe(register_y, data, strobe);
        committed_x = register_x;
        committed_y = register_y;
      end
    end
  endtask

  function automatic logic [31:0] apply_strobe(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) begin
        value[8 * lane +: 8] = data[8 * lane +: 8];
      end
    end
    return value & SCISSOR_BITS;
  endfunction

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, input logic [1:0] expected,
                          input int ready_delay = 0);
    bit address_done;
    int waited;
    axi_reset_event = 1'b0;
    address_done = 1'b0;
    waited = 0;
    data = 'x;
    axi_wait_reset();
    axi_edge();
    read_open = 1'b1;
    #(drive_ns);
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = ready_delay == 0;
    forever begin
      axi_edge();
      if (axi_aborted()) begin
        #(drive_ns);
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        read_open = 1'b0;
        return;
      end
      if (axi_arvalid && axi_arready) begin
        address_done = 1'b1;
      end
      if (axi_rvalid && axi_rready) begin
        if (!address_done) begin
          fail("read data before the read address was accepted");
        end
        data = axi_rdata;
        axi_responses = axi_responses + 1;
        if (axi_rresp != expected) begin
          fail($sformatf("read of %h: response %b, expected %b", addr, axi_rresp, expected));
        end
        #(drive_ns);
        axi_rready = 1'b0;
        axi_arvalid = 1'b0;
        read_open = 1'b0;
        return;
      end
      #(drive_ns);
      if (address_done) begin
        axi_arvalid = 1'b0;
      end
      ready_delay = ready_delay > 0 ? ready_delay - 1 : 0;
      axi_rready = ready_delay == 0;
      waited = waited + 1;
      if (waited > 64) begin
        fail($sformatf("read of %h got no data", addr));
        read_open = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_check_read(input logic [7:0] addr, input logic [31:0] expected_data,
                                input logic [1:0] expected = OKAY);
    logic [31:0] data;
    axi_read(addr, data, expected);
    if (!axi_aborted() && data !== expected_data) begin
      fail($sformatf("read of %h returned %h, expected %h", addr, data, expected_data));
    end
  endtask

  task automatic axi_lock();
    while (axi_busy) @(posedge clk);
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  // Commit a scissor and clamp the following primitives to it
  task automatic set_scissor(input int slot);
    axi_lock();
    axi_write(ADDR_SCISSOR_X, case_head[2 + 2 * slot], 4'hF, OKAY);
    axi_write(ADDR_SCISSOR_Y, case_head[3 + 2 * slot], 4'hF, OKAY);
    axi_unlock();
    expect_slots = slot_of(committed_x, committed_y);
  endtask

  // Counter snapshots
  logic [31:0] snapshot_value [COUNTERS];
  logic [31:0] baseline_value [COUNTERS];
  int unsigned baseline_total [COUNTERS];
  bit          baseline_valid;
  string       counter_name [COUNTERS] = '{"PRIMS_ACCEPTED", "PRIMS_FINISHED", "JOBS_ISSUED", "RECORDS_SENT",
                                           "OUTPUT_STALLS", "NODE_EVALS", "CHAIN_WAITS"};

  task automatic take_snapshot();
    axi_lock();
    axi_write(ADDR_CONTROL, 32'h1, 4'hF, OKAY);
    for (int index = 0; index < COUNTERS; index++) begin
      axi_read(ADDR_COUNTERS + 8'(4 * index), snapshot_value[index], OKAY);
    end
    axi_unlock();
  endtask

  function automatic int unsigned bench_total(input int index);
    case (index)
      0: return total_accepted;
      1: return total_finished;
      2: return total_jobs;
      3: return total_records;
      4: return total_stalls;
      5: return total_node_evals;
      default: return 0;
    endcase
  endfunction

  // Stop the intake and wait until every expected record has arrived
  task automatic quiesce(input int limit = 200000);
    int waited;
    waited = 0;
    while (feed.size() > 0 || in_valid) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail("the intake stopped taking records");
        feed.delete();
      end
    end
    waited = 0;
    forever begin
      board_settle(cycle - last_record_cycle > 200);
      if (board_prim.size() == 0) begin
        break;
      end
      @(posedge clk);
      waited = waited + 1;
      if (waited > 4000 + 3 * limit / 100) begin
        fail($sformatf("%0d primitives still wait for records", board_prim.size()));
        board_flush();
      end
    end
    out_mode = 0;
    wait_cycles(48);
  endtask

  // Compare the counters with the bench's own counts since the baseline
  task automatic check_counters(input string where);
    int unsigned delta;
    int unsigned expected;
    take_snapshot();
    if (baseline_valid) begin
      for (int index = 0; index < COUNTERS; index++) begin
        delta = snapshot_value[index] - baseline_value[index];
        expected = bench_total(index) - baseline_total[index];
        if (index == 6) begin
          if (delta > 32 * (snapshot_value[2] - baseline_value[2])) begin
            fail($sformatf("%s: CHAIN_WAITS rose by %0d for %0d jobs", where, delta,
                           snapshot_value[2] - baseline_value[2]));
          end
        end else if (index == 5 && !node_evals_exact) begin
          if (delta < expected) begin
            fail($sformatf("%s: NODE_EVALS rose by %0d, below %0d", where, delta, expected));
          end
        end else if (core_reset_since_snapshot && (index == 2 || index == 5)) begin
          if (delta < expected) begin
            fail($sformatf("%s: %s rose by %0d across a core reset, bench saw %0d", where, counter_name[index],
                           delta, expected));
          end
        end else if (delta != expected) begin
          fail($sformatf("%s: %s rose by %0d, bench counted %0d", where, counter_name[index], delta, expected));
        end
      end
      $display("bench: %s: counters checked (%0d accepted, %0d finished, %0d jobs, %0d records, %0d stalls, %0d node evaluations, %0d chain waits)",
               where, snapshot_value[0] - baseline_value[0], snapshot_value[1] - baseline_value[1],
               snapshot_value[2] - baseline_value[2],
               snapshot_value[3] - baseline_value[3], snapshot_value[4] - baseline_value[4],
               snapshot_value[5] - baseline_value[5], snapshot_value[6] - baseline_value[6]);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      baseline_value[index] = snapshot_value[index];
      baseline_total[index] = bench_total(index);
    end
    baseline_valid = 1'b1;
    core_reset_since_snapshot = 1'b0;
    node_evals_exact = 1'b1;
  endtask

  // Resets, asserted between clock edges at a fraction of the period
  task automatic core_reset(input int cycles, input real fraction = 0.4);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    core_reset_since_snapshot = 1'b1;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles, input bit before_edge = 1'b1, input real fraction = 0.6);
    forever begin
      @(posedge clk);
      #(period_ns * fraction);
      if (clk_phase === before_edge) begin
        break;
      end
    end
    rst_axi_n = 1'b0;
    axi_reset_assert();
    #(period_ns * cycles);
    rst_axi_n = 1'b1;
  endtask

  // Follow an AXI reset in the register model and the scoreboard
  task automatic axi_reset_assert();
    logic [MAX_SLOTS-1:0] cleared;
    register_x = SCISSOR_RESET;
    register_y = SCISSOR_RESET;
    committed_x = SCISSOR_RESET;
    committed_y = SCISSOR_RESET;
    cleared = slot_of(SCISSOR_RESET, SCISSOR_RESET);
    board_widen(cleared);
    expect_slots = expect_slots | cleared;
    baseline_valid = 1'b0;
  endtask

  task automatic both_resets(input real fraction = 0.3);
    @(posedge clk);
    #(period_ns * fraction);
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    core_reset_since_snapshot = 1'b1;
    axi_reset_assert();
    #(period_ns * AXI_RESET_CYCLES);
    rst_axi_n = 1'b1;
    #(period_ns * (core_reset_length - AXI_RESET_CYCLES));
    rst_n = 1'b1;
  endtask

  // Queue case primitives for the intake
  task automatic feed_case(input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      feed.push_back(index % case_prim_count);
    end
  endtask

  task automatic wait_feed(input int remaining = 0);
    int waited;
    waited = 0;
    while (feed.size() > remaining) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 400000) begin
        fail("the intake stopped taking records");
        feed.delete();
      end
    end
  endtask

  localparam int START_TOGETHER = 0;
  localparam int START_CORE_FIRST = 1;
  localparam int START_AXI_FIRST = 2;

  // Reset the core alone with a record waiting for the first cycle of in_ready. Its records follow whatever
  // scissor the AXI domain holds, which is unknown before the AXI reset, so they are drained unchecked.
  task automatic core_reset_from_start();
    $display("bench: core reset alone from the random start, a record waiting");
    core_reset_checks = 1'b1;
    fork
      core_reset(core_reset_length, 0.3);
      begin
        @(negedge rst_n);
        wait_cycles(READY_FALL_EDGES + 1);
        feed.push_back(0);
      end
    join
    check_core_first_taken("core reset from the random start");
    wait_cycles(300);
    core_reset_checks = 1'b0;
  endtask

  // Reset the AXI domain alone, then offer a write and a read from the first axi_clk edge after the release
  task automatic axi_reset_from_start();
    $display("bench: AXI reset alone from the random start, a write and a read waiting");
    fork
      axi_reset(AXI_RESET_CYCLES, 1'b1, 0.6);
      begin
        @(negedge rst_axi_n);
        axi_reset_checks = 1'b1;
      end
    join
    axi_lock();
    fork
      axi_write(ADDR_SCISSOR_X, SCISSOR_RESET, 4'hF, OKAY);
      axi_check_read(ADDR_ID, ID_VALUE);
    join
    axi_unlock();
    if (axi_first_taken != 3'b111) begin
      fail($sformatf("accesses offered at the AXI release from the random start were not waiting when the readies rose (%b)",
                     axi_first_taken));
    end
    axi_reset_checks = 1'b0;
  endtask

  // Random start: random inputs and traffic, then both resets at their minimum length, together or one at a time
  task automatic start_up(input int order = START_TOGETHER);
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    feed_garbage = 1'b1;
    feed_idle_percent = 0;
    out_mode = 3;
    for (int index = 0; index < 64; index++) begin
      feed.push_back(0);
    end
    repeat (40) begin
      @(posedge clk);
      #(drive_ns);
      axi_awvalid = $urandom_range(1) == 1;
      axi_awaddr = 8'($urandom());
      axi_wvalid = $urandom_range(1) == 1;
      axi_wdata = $urandom();
      axi_wstrb = 4'($urandom());
      axi_bready = $urandom_range(1) == 1;
      axi_arvalid = $urandom_range(1) == 1;
      axi_araddr = 8'($urandom());
      axi_rready = $urandom_range(1) == 1;
    end
    @(posedge clk);
    #(drive_ns);
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    feed.delete();
    feed_garbage = 1'b0;
    out_mode = 0;
    case (order)
      START_CORE_FIRST: begin
        core_reset_from_start();
        axi_reset_from_start();
      end
      START_AXI_FIRST: begin
        axi_reset_from_start();
        core_reset_from_start();
      end
      default: both_resets(0.3);
    endcase
    wait_cycles(8);
    total_accepted = 0;
    total_finished = 0;
    total_jobs = 0;
    total_records = 0;
    total_stalls = 0;
    total_node_evals = 0;
    register_x = SCISSOR_RESET;
    register_y = SCISSOR_RESET;
    committed_x = SCISSOR_RESET;
    committed_y = SCISSOR_RESET;
    expect_slots = slot_of(SCISSOR_RESET, SCISSOR_RESET);
    board_flush();
    checking = 1'b1;
    $display("bench: out of the first reset at cycle %0d", cycle);

    // Check that an AXI reset leaves every counter and the snapshot at zero. After an AXI reset ahead of the core
    // reset the counters have counted the random core state, so they only set the baseline.
    if (order != START_AXI_FIRST) begin
      axi_lock();
      for (int index = 0; index < COUNTERS; index++) begin
        axi_check_read(ADDR_COUNTERS + 8'(4 * index), 32'h0);
      end
      axi_unlock();
    end
    take_snapshot();
    for (int index = 0; index < COUNTERS; index++) begin
      if (snapshot_value[index] != 0 && order != START_AXI_FIRST) begin
        fail($sformatf("%s is %0d after the AXI reset", counter_name[index], snapshot_value[index]));
      end
    end
    if (order == START_AXI_FIRST) begin
      $display("bench: counters after the random core state: %0d accepted, %0d jobs, %0d records", snapshot_value[0],
               snapshot_value[2], snapshot_value[3]);
    end
    check_counters("start");
  endtask

  task automatic finish();
    quiesce();
    check_counters("end");
    if (board_prim.size() != 0) begin
      fail("primitives left on the scoreboard");
    end
    errors = errors + phase_errors;
    $display("bench: resets: core %0d alone and %0d with the AXI reset, shortest %0d clk cycles; AXI %0d alone and %0d with the core reset, shortest %0d axi_clk cycles",
             core_resets[0], core_resets[1], core_shortest, axi_resets[0], axi_resets[1], axi_shortest);
    $display("bench: %0d cycles, %0d primitives accepted, %0d records checked, %0d AXI responses, %0d errors",
             cycle, total_accepted, total_records, axi_responses, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Tests
  `include "tiler_tb_tests.svh"

  // Watchdog
  initial begin
    int limit;
    limit = 400000;
    #(period_ns * limit);
    $display("BENCH ERROR: watchdog expired after %0d cycles in test %s", limit, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    axi_busy = 1'b0;
    write_open = 1'b0;
    read_open = 1'b0;
    axi_responses = 0;
    out_gap = 0;
    out_gap_min = 4;
    out_gap_max = 12;
    out_low_percent = 0;
    core_low_edges = 0;
    axi_low_edges = 0;
    core_release_edges = 0;
    axi_release_edges = 0;
    core_ready_seen = 1'b1;
    core_first_taken = 1'b0;
    read_slot_known = 1'b0;
    read_slot_cycle = 0;
    core_reset_checks = 1'b0;
    axi_reset_checks = 1'b0;
    core_overlap = 1'b0;
    axi_overlap = 1'b0;
    core_resets = '{0, 0};
    axi_resets = '{0, 0};
    core_shortest = 0;
    axi_shortest = 0;
    axi_address_cycle = 0;
    axi_response_cycle = 0;
    last_accept_cycle = 0;
    ready_rise_cycle = 0;
    previous_in_ready = 1'b0;
    axi_ready_seen = '1;
    axi_first_taken = '0;
    core_reset_event = 1'b0;
    axi_reset_event = 1'b0;
    previous_out_valid = 1'b0;
    previous_out_ready = 1'b0;
    baseline_valid = 1'b0;
    node_evals_exact = 1'b1;
    core_reset_since_snapshot = 1'b0;
    board_position = 0;
    last_record_cycle = 0;
    expect_slots = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "directed";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_reset_length = CORE_RESET_CYCLES;
    if ($value$plusargs("core_reset_cycles=%d", core_reset_length)) begin
      $display("bench: core resets of %0d cycles", core_reset_length);
    end
    verbose = $test$plusargs("verbose");
    max_errors = 20;
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    $display("bench: test %s, seed %0d", test_name, seed);
    run_test(test_name);
  end

endmodule
