// Shetland-TLR testbench tests

  // Background AXI traffic, every response checked
  bit background_axi;

  task automatic axi_background();
    while (background_axi) begin
      axi_lock();
      case ($urandom_range(5))
        0: axi_check_read(ADDR_ID, ID_VALUE);
        1: axi_check_read(ADDR_SCISSOR_X, register_x);
        2: axi_check_read(ADDR_SCISSOR_Y, register_y);
        3: axi_write(ADDR_SCISSOR_X, register_x, 4'hF, OKAY);
        4: axi_write(ADDR_SCISSOR_Y, register_y, 4'hF, OKAY);
        default: axi_write(8'h40, 32'hFFFF_FFFF, 4'hF, SLVERR);
      endcase
      axi_unlock();
      wait_cycles($urandom_range(3));
    end
  endtask

  task automatic start_background();
    background_axi = 1'b1;
    fork
      axi_background();
    join_none
  endtask

  task automatic stop_background();
    background_axi = 1'b0;
    axi_lock();
    axi_unlock();
  endtask

  // Change the scissor between draws as the interface specification prescribes
  task automatic change_scissor(input int slot);
    int rounds;
    wait_feed();
    wait_cycles(2);
    rounds = 0;
    forever begin
      take_snapshot();
      rounds = rounds + 1;
      if (snapshot_value[1] == snapshot_value[0]) begin
        break;
      end
      if (rounds > 200) begin
        fail("PRIMS_FINISHED never reached PRIMS_ACCEPTED");
        break;
      end
    end
    set_scissor(slot);
    $display("bench: scissor %0d committed after %0d snapshots, %0d primitives still owe records", slot, rounds,
             board_prim.size());
  endtask

  // Counters after an AXI reset with traffic around it: no more than the bench saw since the reset began
  task automatic check_counters_bounded(input int unsigned since [COUNTERS], input string where);
    take_snapshot();
    for (int index = 0; index < 5; index++) begin
      if (snapshot_value[index] > bench_total(index) - since[index]) begin
        fail($sformatf("%s: %s is %0d, above the %0d events since the AXI reset began", where, counter_name[index],
                       snapshot_value[index], bench_total(index) - since[index]));
      end
    end

    // Check that the idle block has finished every primitive counted since the restart, and no other
    if (snapshot_value[1] != snapshot_value[0]) begin
      fail($sformatf("%s: PRIMS_FINISHED is %0d and PRIMS_ACCEPTED %0d once idle after the AXI reset", where,
                     snapshot_value[1], snapshot_value[0]));
    end
    $display("bench: %s: counters restarted from the AXI reset (%0d accepted, %0d finished, %0d records)", where,
             snapshot_value[0], snapshot_value[1], snapshot_value[3]);
  endtask

  task automatic mark_totals(output int unsigned totals [COUNTERS]);
    for (int index = 0; index < COUNTERS; index++) begin
      totals[index] = bench_total(index);
    end
  endtask

  // Directed cases, register map and scissor clamping
  task automatic test_directed();
    logic [31:0] data;
    load_case("directed");
    start_up();

    $display("bench: register map");
    axi_lock();
    axi_check_read(ADDR_ID, ID_VALUE);
    axi_check_read(8'h03, ID_VALUE);
    axi_check_read(ADDR_SCISSOR_X, SCISSOR_RESET);
    axi_check_read(ADDR_SCISSOR_Y, SCISSOR_RESET);
    axi_write(ADDR_ID, 32'h0, 4'hF, SLVERR);
    axi_check_read(ADDR_ID, ID_VALUE);
    for (int index = 0; index < COUNTERS; index++) begin
      axi_write(ADDR_COUNTERS + 8'(4 * index), 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    axi_write(8'h2C, 32'h1234_5678, 4'hF, SLVERR);
    axi_check_read(8'h2C, 32'h0, SLVERR);
    axi_check_read(8'hFC, 32'h0, SLVERR);
    axi_check_read(ADDR_CONTROL, 32'h0);
    axi_write(ADDR_SCISSOR_X, 32'hFFFF_FFFF, 4'hF, OKAY);
    axi_check_read(ADDR_SCISSOR_X, 32'h0FFF_0FFF);
    axi_write(ADDR_SCISSOR_X, 32'h0123_0456, 4'b0101, OKAY);
    axi_check_read(ADDR_SCISSOR_X, register_x);
    axi_write(ADDR_SCISSOR_X, 32'h0ABC_0DEF, 4'b1010, OKAY);
    axi_check_read(ADDR_SCISSOR_X, register_x);
    axi_write(ADDR_SCISSOR_X, 32'h0ABC_0DEF, 4'b0000, OKAY);
    axi_check_read(ADDR_SCISSOR_X, register_x);

    // Accept the write address and data channels in either order
    axi_write(ADDR_SCISSOR_X, case_head[4], 4'hF, OKAY, 3, 0);
    axi_check_read(ADDR_SCISSOR_X, case_head[4]);
    axi_write(ADDR_SCISSOR_X, SCISSOR_RESET, 4'hF, OKAY, 0, 3);

    // Apply strobes and ignore address bits 1:0 on SCISSOR_Y, ending at the full screen
    axi_write(ADDR_SCISSOR_Y, 32'h0123_0456, 4'b0110, OKAY);
    axi_check_read(ADDR_SCISSOR_Y, register_y);
    axi_write(ADDR_SCISSOR_Y | 8'h3, SCISSOR_RESET, 4'hF, OKAY);
    axi_check_read(ADDR_SCISSOR_Y, SCISSOR_RESET);
    axi_read(ADDR_ID, data, OKAY, 3);
    if (data != ID_VALUE) begin
      fail("ID read with a late rready returned the wrong value");
    end

    // Leave a scissor register written but not committed
    axi_write(ADDR_SCISSOR_X, case_head[4], 4'hF, OKAY);
    axi_unlock();
    feed_case(0, 12);
    quiesce();
    check_counters("register map");

    // Queue empty primitives behind long ones, so that several finish in one cycle
    for (int prim = 0; prim < case_prim_count; prim++) begin
      if (record_count(prim, 0) >= 64 && feed.size() < 120) begin
        feed.push_back(prim);
        for (int index = 0; index < 36; index++) begin
          feed.push_back(EMPTY_PRIM);
        end
      end
    end
    $display("bench: %0d empty and long primitives queued", feed.size());
    wait_feed();
    quiesce();
    check_counters("empty primitives behind long ones");

    // Take no snapshot on a CONTROL write without bit 0 or without its strobe
    feed_case(12, 6);
    quiesce();
    axi_lock();
    axi_write(ADDR_CONTROL, 32'h1, 4'b1110, OKAY);
    axi_write(ADDR_CONTROL | 8'h1, 32'hFFFF_FFFE, 4'hF, OKAY);
    for (int index = 0; index < COUNTERS; index++) begin
      axi_check_read(ADDR_COUNTERS + 8'(4 * index), baseline_value[index]);
    end
    axi_unlock();
    check_counters("control strobes");

    // Stream every directed primitive under each scissor, with back-pressure on the second
    for (int slot = 0; slot < case_slot_count; slot++) begin
      set_scissor(slot);
      out_mode = slot == 1 ? 1 : 0;
      out_low_percent = 40;
      $display("bench: directed primitives under scissor %0d", slot);
      feed_case(0, case_prim_count);
      wait_feed();
      quiesce();
      check_counters($sformatf("directed, scissor %0d", slot));
    end
    finish();
  endtask

  // Random traffic with idle intake cycles, back-pressure and scissor changes between draws
  task automatic test_random(input int first);
    int chunk;
    load_case("random");
    start_up();
    start_background();
    chunk = 75;
    for (int draw = 0; draw < 12; draw++) begin
      change_scissor($urandom_range(case_slot_count - 1));
      feed_idle_percent = $urandom_range(60);
      out_mode = 1;
      out_low_percent = $urandom_range(50);
      $display("bench: draw %0d, %0d%% idle intake, %0d%% output stalls", draw, feed_idle_percent, out_low_percent);
      feed_case(first + draw * chunk, chunk);
      wait_feed();
    end
    feed_idle_percent = 0;
    stop_background();
    finish();
  endtask

  // Number of records the block takes with out_ready low: the intake and setup store, the fetch and
  // clamped-primitive registers, the three-entry next-primitive queue, the walk and corner registers, 256
  // reorder credits and the four records in the drain's output and skid
  localparam int STALLED_CAPACITY = 256 + 2 + 3 + 2 + 256 + 4;

  // Credit return after the first record transfer out of a stopped block, until the issue and the fetch
  localparam int CREDIT_TO_FETCH = 8;

  // Fill the setup store with out_ready low, then check in_ready to the cycle as the store leaves the full state
  task automatic check_full_store(input int rounds);
    int single [$];
    int accepted;
    int previous_accept;
    int low_run;
    int release_cycle;
    int expected_rise;
    int rise;
    bit usable;
    load_case("random");
    expect_slots = slot_of(committed_x, committed_y);
    for (int prim = 0; prim < case_prim_count; prim++) begin
      usable = 1'b1;
      for (int slot = 0; slot < case_slot_count; slot++) begin
        if (expect_slots[slot] && record_count(prim, slot) != 1) begin
          usable = 1'b0;
        end
      end
      if (usable) begin
        single.push_back(prim);
      end
    end
    $display("bench: %0d one-tile primitives for the full store", single.size());
    for (int round = 0; round < rounds; round++) begin
      out_mode = 4;
      feed_idle_percent = 0;
      for (int index = 0; index < STALLED_CAPACITY + 80; index++) begin
        feed.push_back(single[(index + 7 * round) % single.size()]);
      end

      // Take records every second cycle until the store is full
      accepted = 0;
      previous_accept = -1;
      low_run = 0;
      while (low_run < 64) begin
        @(posedge clk);
        #(drive_ns);
        if (last_accept_cycle != previous_accept && last_accept_cycle == cycle) begin
          accepted = accepted + 1;
          if (previous_accept >= 0 && last_accept_cycle - previous_accept != 2) begin
            fail($sformatf("full store round %0d: record %0d taken %0d cycles after the one before", round,
                           accepted, last_accept_cycle - previous_accept));
          end
          previous_accept = last_accept_cycle;
          low_run = 0;
        end else begin
          low_run = low_run + 1;
        end
      end
      $display("bench: full store round %0d: %0d records taken with out_ready low, in_ready low from cycle %0d",
               round, accepted, previous_accept + 1);
      if (accepted != STALLED_CAPACITY) begin
        fail($sformatf("full store round %0d: %0d records taken with out_ready low, expected %0d", round, accepted,
                       STALLED_CAPACITY));
      end

      // Raise out_ready in a cycle of either parity against the store's read slots
      forever begin
        @(posedge clk);
        #(drive_ns);
        if ((cycle + 1 + CREDIT_TO_FETCH - read_slot_cycle) % 2 == round % 2) begin
          break;
        end
      end
      out_mode = 0;
      out_ready = 1'b1;
      release_cycle = cycle + 1;
      ready_rise_cycle = 0;
      expected_rise = release_cycle + CREDIT_TO_FETCH + 1 + round % 2;
      wait_cycles(CREDIT_TO_FETCH + 4);
      #(drive_ns);
      rise = ready_rise_cycle > 0 ? ready_rise_cycle : -1;
      $display("bench: full store round %0d: out_ready high from cycle %0d, in_ready rose in cycle %0d, expected %0d",
               round, release_cycle, rise, expected_rise);
      if (rise != expected_rise) begin
        fail($sformatf("full store round %0d: in_ready rose in cycle %0d, expected %0d", round, rise,
                       expected_rise));
      end
      wait_feed();
      quiesce();
      check_counters($sformatf("full store %0d", round));
    end
  endtask

  // Sustained traffic with single cycles of out_ready low
  task automatic test_stalls(input bit last = 1'b1);
    load_case("workload");
    start_up();
    out_mode = 2;
    out_gap_min = 2;
    out_gap_max = 14;
    feed_case(0, case_prim_count);
    wait_feed();
    quiesce();
    check_counters("stalls");

    // Reset the core one cycle later in each round of a stream of heavy jobs, whose records must all be lost
    out_mode = 0;
    for (int round = 0; round < 24; round++) begin
      for (int pass = 0; pass < 4; pass++) begin
        for (int prim = 0; prim < case_prim_count; prim++) begin
          if (record_count(prim, 0) > 0 && node_evals(prim, 0) >= 9 * record_count(prim, 0)) begin
            feed.push_back(prim);
          end
        end
      end
      while (!in_valid) @(posedge clk);
      wait_cycles(16 + round);
      $display("bench: core reset %0d in a stream of heavy jobs", round);
      core_reset(core_reset_length, 0.5);

      // Follow with enough jobs to pass every sequence number
      // A stray record is overwritten by the next record of its sequence number unless the drain reaches its entry
      // first, which the case in reset_long_jobs arranges.
      feed.delete();
      feed_case(round * 50, 60);
      wait_feed();
      quiesce();
      check_counters($sformatf("heavy core reset %0d", round));
    end
    check_full_store(4);
    if (last) begin
      finish();
    end else begin
      quiesce();
      check_counters("end of the first case");
    end
  endtask

  // Records per 1000 cycles once skip more records are out, until the intake holds tail primitives
  task automatic measure_rate(input int skip, input int tail, output real rate);
    int start_cycle;
    int start_records;
    int records;
    int cycles;
    start_records = total_records;
    while (total_records < start_records + skip) @(posedge clk);
    start_cycle = cycle;
    start_records = total_records;
    while (feed.size() > tail) @(posedge clk);
    records = total_records - start_records;
    cycles = cycle - start_cycle;
    rate = 1000.0 * records / cycles;
    $display("bench: %0d records in %0d cycles of steady state", records, cycles);
  endtask

  // Sustained workload: intake never empty, output always ready
  task automatic test_workload();
    real  rate;
    load_case("workload");
    start_up();
    out_mode = 0;
    feed_idle_percent = 0;
    feed_case(0, case_prim_count);
    measure_rate(400, 60, rate);
    $display("FIGURE records_per_kcycle %0.1f", rate);
    if (rate < MIN_RECORDS_PER_KCYCLE) begin
      fail($sformatf("%0.1f records per 1000 cycles in steady state, below the specification's %0d",
                     rate, MIN_RECORDS_PER_KCYCLE));
    end
    wait_feed();
    quiesce();
    check_counters("workload");

    // Repeat with every job at a reservation of 16, so that each lane is needed again in the cycle its
    // reservation runs out and a lane lost from the rotation stalls the dispatcher
    load_case("reserve");
    expect_slots = slot_of(committed_x, committed_y);
    feed_case(0, case_prim_count);
    measure_rate(100, 20, rate);
    $display("bench: %0.1f records per 1000 cycles with every reservation at 16", rate);
    if (rate < MIN_RECORDS_PER_KCYCLE) begin
      fail($sformatf("%0.1f records per 1000 cycles with every reservation at 16, below the specification's %0d",
                     rate, MIN_RECORDS_PER_KCYCLE));
    end
    wait_feed();
    quiesce();
    check_counters("full reservations");
    finish();
  endtask

  // Core reset alone from a random start and in mid-traffic, with AXI traffic running and the scissor kept
  task automatic test_core_reset(input bit last = 1'b1);
    int unsigned accepted;
    load_case("random");
    start_up(START_CORE_FIRST);
    set_scissor(2);
    check_counters("scissor set");

    // Assert the core reset one and a half cycles before PRIMS_ACCEPTED can step from 0x0FFF to 0x1000, so that
    // the three cycles that in_ready may take to fall hold exactly one more transfer
    $display("bench: stepping PRIMS_ACCEPTED to 0x0FFF");
    for (int index = 0; index < 'h1000 - total_accepted + 8; index++) begin
      feed.push_back(EMPTY_PRIM);
    end
    while (total_accepted != 32'h0FFF) begin
      @(posedge clk);
      #(drive_ns * 2);
    end
    #(period_ns * 0.5 - drive_ns * 2);
    rst_n = 1'b0;
    core_reset_since_snapshot = 1'b1;
    #(period_ns * core_reset_length);
    rst_n = 1'b1;
    accepted = total_accepted;
    feed.delete();
    quiesce();
    take_snapshot();
    if (snapshot_value[0] != 32'h0FFF && snapshot_value[0] != 32'h1000) begin
      fail($sformatf("PRIMS_ACCEPTED is %h after a core reset at its step from 0x0FFF", snapshot_value[0]));
    end
    if (snapshot_value[0] != accepted) begin
      fail($sformatf("PRIMS_ACCEPTED is %h, the bench saw %h records taken", snapshot_value[0], accepted));
    end
    $display("bench: PRIMS_ACCEPTED %h after the reset at the step", snapshot_value[0]);
    check_counters("counter step");

    // Reset the core in mid-traffic six times, from different points
    start_background();
    for (int round = 0; round < 6; round++) begin
      out_mode = round % 3 == 2 ? 1 : 0;
      out_low_percent = 30;
      feed_case(round * 150, 150);
      wait_feed(40 + 20 * (round % 4));
      $display("bench: core reset %0d in mid-traffic", round);
      core_reset(core_reset_length, 0.15 + 0.14 * round);
      wait_feed();
      quiesce();
      check_counters($sformatf("core reset %0d", round));
    end
    stop_background();

    // Reset the core over long jobs in row 1 twice, the second time one primitive later
    for (int round = 0; round < 2; round++) begin
      reset_long_jobs(round);
    end
    if (last) begin
      finish();
    end else begin
      quiesce();
      check_counters("end of the first case");
    end
  endtask

  // Primitives for a core reset over long jobs: two-tile ones of the workload case whose jobs each evaluate at least
  // 6 partial children, since no job evaluates more than 12, then long and short one-tile ones of the random case in
  // pairs spaced by empty primitives
  localparam int LONG_PRIM_EVALS = 18;
  localparam int LONG_PRIMS_BEFORE_RESET = 24;
  localparam int LONG_JOB_EVALS = 8;
  localparam int SHORT_JOB_EVALS = 1;
  localparam int PAIR_SPACING = 6;

  // Core reset with long jobs in the lanes of row 1, then each sequence number given to a long job behind a short one
  // A record that reaches the east end after it has left reset fills the reorder entry of its sequence number, and
  // the drain reads an entry as soon as it is filled. Such a record leaves in place of the next job with that number
  // only if that job's record lands well after the one ahead of it, so every odd job after the reset is long, every
  // even one short, and each pair starts once the long record ahead of it has left.
  task automatic reset_long_jobs(input int round);
    int long_prims [$];
    int long_single [$];
    int short_single [$];
    int unsigned accepted_before;
    logic [31:0] jobs_before;
    int issued;

    // Restart the sequence numbers and the lane rotation on an idle block
    quiesce();
    load_case("workload");
    set_scissor(full_slot);
    core_reset(core_reset_length);
    while (!in_ready) begin
      @(posedge clk);
      #(drive_ns);
    end
    check_counters($sformatf("long jobs %0d, idle core reset", round));
    for (int prim = 0; prim < case_prim_count; prim++) begin
      if (record_count(prim, full_slot) == 2 && node_evals(prim, full_slot) >= LONG_PRIM_EVALS) begin
        long_prims.push_back(prim);
      end
    end
    $display("bench: long jobs %0d: %0d two-tile primitives of at least %0d node evaluations", round,
             long_prims.size(), LONG_PRIM_EVALS);

    // Stream them at one job a cycle and reset the core once every lane has turned over
    out_mode = 0;
    feed_idle_percent = 0;
    for (int index = 0; index < 2 * LONG_PRIMS_BEFORE_RESET; index++) begin
      feed.push_back(long_prims[index % long_prims.size()]);
    end
    accepted_before = total_accepted;
    while (total_accepted < accepted_before + LONG_PRIMS_BEFORE_RESET + round) begin
      @(posedge clk);
    end
    core_reset(core_reset_length);
    feed.delete();
    while (!in_ready) begin
      @(posedge clk);
      #(drive_ns);
    end
    jobs_before = baseline_value[2];
    check_counters($sformatf("long jobs %0d, core reset", round));
    issued = int'(snapshot_value[2] - jobs_before);
    $display("bench: long jobs %0d: core reset after %0d jobs", round, issued);
    if (issued < 16) begin
      fail($sformatf("long jobs %0d: %0d jobs before the core reset, fewer than one a lane", round, issued));
    end

    // Pick one-tile primitives of either length under the full screen
    load_case("random");
    expect_slots = slot_of(committed_x, committed_y);
    for (int prim = 0; prim < case_prim_count; prim++) begin
      if (record_count(prim, full_slot) == 1 && node_evals(prim, full_slot) >= LONG_JOB_EVALS) begin
        long_single.push_back(prim);
      end else if (record_count(prim, full_slot) == 1 && node_evals(prim, full_slot) <= SHORT_JOB_EVALS) begin
        short_single.push_back(prim);
      end
    end
    if (long_single.size() == 0 || short_single.size() == 0) begin
      fail("no one-tile primitives of the lengths needed after the long jobs");
      return;
    end

    // Offer short and long jobs in turn past the last sequence number used before the reset
    // Empty primitives hold each pair back by 12 cycles, which covers the 12 partial children a long job may have.
    for (int index = 0; index < issued / 2 + 1; index++) begin
      feed.push_back(short_single[index % short_single.size()]);
      feed.push_back(long_single[index % long_single.size()]);
      for (int gap = 0; gap < PAIR_SPACING; gap++) begin
        feed.push_back(EMPTY_PRIM);
      end
    end
    $display("bench: long jobs %0d: %0d pairs of short and long one-tile primitives, sequence numbers 0 to %0d", round,
             issued / 2 + 1, 2 * (issued / 2) + 1);
    wait_feed();
    quiesce();
    check_counters($sformatf("long jobs %0d, short and long jobs after the reset", round));
  endtask

  // AXI reset alone from a random start and with core traffic running
  task automatic test_axi_reset(input bit last = 1'b1);
    int unsigned since [COUNTERS];
    load_case("scissor");
    start_up(START_AXI_FIRST);
    set_scissor(1);
    feed_case(0, 20);
    quiesce();
    check_counters("narrow scissor");

    // Reset the AXI domain just before an axi_clk edge with the narrow scissor committed
    out_mode = 0;
    feed_case(20, 60);
    wait_feed(40);
    $display("bench: AXI reset just before an axi_clk edge");
    mark_totals(since);
    axi_reset(AXI_RESET_CYCLES, 1'b1, 0.85);
    expect_slots = slot_of(SCISSOR_RESET, SCISSOR_RESET);
    axi_lock();
    axi_check_read(ADDR_SCISSOR_X, SCISSOR_RESET);
    axi_check_read(ADDR_SCISSOR_Y, SCISSOR_RESET);
    axi_unlock();
    wait_feed();
    quiesce();
    check_counters_bounded(since, "AXI reset 0");
    check_counters("baseline");

    // Reset it again in a cycle with clk_phase low, with back-pressure and the HD scissor
    set_scissor(3);
    out_mode = 1;
    out_low_percent = 30;
    feed_case(80, 60);
    wait_feed(30);
    mark_totals(since);
    axi_reset(AXI_RESET_CYCLES, 1'b0, 0.5);
    expect_slots = slot_of(SCISSOR_RESET, SCISSOR_RESET);
    wait_feed();
    quiesce();
    check_counters_bounded(since, "AXI reset 1");
    check_counters("baseline");

    // Primitives after the reset alone are clamped to the full screen
    feed_case(140, 20);
    wait_feed();
    if (last) begin
      finish();
    end else begin
      quiesce();
      check_counters("end of the first case");
    end
  endtask

  // Both resets together in mid-traffic
  task automatic test_both_reset();
    int unsigned since [COUNTERS];
    load_case("random");
    start_up();
    set_scissor(1);
    start_background();
    for (int round = 0; round < 2; round++) begin
      out_mode = round;
      out_low_percent = 40;
      feed_case(round * 120, 120);
      wait_feed(50);
      $display("bench: both resets in mid-traffic, round %0d", round);
      mark_totals(since);
      both_resets(0.5 + 0.4 * round);
      expect_slots = slot_of(SCISSOR_RESET, SCISSOR_RESET);
      wait_feed();
      quiesce();
      check_counters_bounded(since, $sformatf("both resets %0d", round));
      check_counters("baseline");
      set_scissor(1);
    end
    stop_background();
    feed_case(300, 40);
    wait_feed();
    finish();
  endtask

  // A reset in each clk cycle of the scissor commit and of the snapshot, on both clk_phase values
  task automatic test_reset_sweep();
    int   offset;
    int   fall;
    int   address_before;
    int   response_before;
    load_case("scissor");
    start_up();
    for (int kind = 0; kind < 3; kind++) begin
      for (offset = 0; offset < 10; offset++) begin
        set_scissor(2);
        axi_lock();
        axi_write(ADDR_SCISSOR_X, case_head[2 + 2 * 3], 4'hF, OKAY);
        address_before = axi_address_cycle;
        response_before = axi_response_cycle;
        fork
          begin
            axi_edge();
            #(period_ns * (offset + 0.5));
            fall = cycle + 1;
            case (kind)
              0: core_reset_now();
              1: axi_reset_now();
              default: both_resets_now();
            endcase
          end
          axi_write(ADDR_SCISSOR_Y, case_head[3 + 2 * 3], 4'hF, OKAY);
        join
        axi_unlock();
        report_sweep_position(kind, offset, "scissor commit", fall, address_before, response_before);
        wait_cycles(8);
        if (kind == 0 && (committed_x != case_head[2 + 2 * 3] || committed_y != case_head[3 + 2 * 3])) begin
          fail("the scissor write did not complete through a core reset");
        end
        axi_lock();
        axi_check_read(ADDR_SCISSOR_X, register_x);
        axi_check_read(ADDR_SCISSOR_Y, register_y);
        axi_unlock();
        if (kind > 0) begin
          take_snapshot();
          for (int index = 0; index < COUNTERS; index++) begin
            if (snapshot_value[index] != 0) begin
              fail($sformatf("%s is %0d after an AXI reset", counter_name[index], snapshot_value[index]));
            end
          end
          check_counters("baseline");
        end
        expect_slots = slot_of(committed_x, committed_y);
        feed_case(offset * 3 + kind * 30, 3);
        wait_feed();
        quiesce();
        check_counters($sformatf("reset %0d at cycle %0d of a scissor commit", kind, offset));
      end
    end

    // Sweep the core reset, the AXI reset and both over a snapshot transfer
    for (int kind = 0; kind < 3; kind++) begin
      for (offset = 0; offset < 10; offset++) begin
        feed_case(100 + offset + 10 * kind, 2);
        wait_feed();
        quiesce();
        axi_lock();
        address_before = axi_address_cycle;
        response_before = axi_response_cycle;
        fork
          begin
            axi_edge();
            #(period_ns * (offset + 0.5));
            fall = cycle + 1;
            case (kind)
              0: core_reset_now();
              1: axi_reset_now();
              default: both_resets_now();
            endcase
          end
          axi_write(ADDR_CONTROL, 32'h1, 4'hF, OKAY);
        join
        axi_unlock();
        report_sweep_position(kind, offset, "snapshot", fall, address_before, response_before);
        wait_cycles(4);
        if (kind == 0) begin
          take_snapshot();
          if (snapshot_value[0] != total_accepted - baseline_total[0] + baseline_value[0]) begin
            fail("PRIMS_ACCEPTED changed through a core reset during a snapshot");
          end
        end else begin
          take_snapshot();
          for (int index = 0; index < COUNTERS; index++) begin
            if (snapshot_value[index] != 0) begin
              fail($sformatf("%s is %0d after an AXI reset during a snapshot", counter_name[index],
                             snapshot_value[index]));
            end
          end
          set_scissor(0);
        end
        check_counters($sformatf("reset %0d at cycle %0d of a snapshot", kind, offset));
      end
    end
    finish();
  endtask

  // Print where the reset input fell against the write that carries the transfer
  task automatic report_sweep_position(input int kind, input int offset, input string transfer, input int fall,
                                       input int address_before, input int response_before);
    string kinds [3] = '{"core reset", "AXI reset", "both resets"};
    if (axi_address_cycle == address_before) begin
      $display("bench: %s at step %0d of a %s: input low from cycle %0d, before the write address was taken",
               kinds[kind], offset, transfer, fall);
    end else if (axi_response_cycle == response_before) begin
      $display("bench: %s at step %0d of a %s: input low from write cycle %0d, no response", kinds[kind], offset,
               transfer, fall - axi_address_cycle);
    end else begin
      $display("bench: %s at step %0d of a %s: input low from write cycle %0d, response in write cycle %0d",
               kinds[kind], offset, transfer, fall - axi_address_cycle, axi_response_cycle - axi_address_cycle);
    end
  endtask

  task automatic core_reset_now();
    rst_n = 1'b0;
    core_reset_since_snapshot = 1'b1;
    #(period_ns * core_reset_length);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_now();
    rst_axi_n = 1'b0;
    axi_reset_assert();
    #(period_ns * AXI_RESET_CYCLES);
    rst_axi_n = 1'b1;
  endtask

  task automatic both_resets_now();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    core_reset_since_snapshot = 1'b1;
    axi_reset_assert();
    #(period_ns * AXI_RESET_CYCLES);
    rst_axi_n = 1'b1;
    #(period_ns * (core_reset_length - AXI_RESET_CYCLES));
    rst_n = 1'b1;
  endtask

  // Queue case primitives that give records under every scissor the scoreboard allows
  task automatic feed_with_records(input int first, input int count);
    int  prim;
    int  added;
    bit  usable;
    prim = first;
    added = 0;
    while (added < count) begin
      usable = 1'b1;
      for (int slot = 0; slot < case_slot_count; slot++) begin
        if (expect_slots[slot] && record_count(prim % case_prim_count, slot) == 0) begin
          usable = 1'b0;
        end
      end
      if (usable) begin
        feed.push_back(prim % case_prim_count);
        added = added + 1;
      end
      prim = prim + 1;
    end
  endtask

  // Check that the record held through a core reset was taken in the first cycle in_ready was high
  task automatic check_core_first_taken(input string where);
    while (!rst_n || core_release_edges <= READY_RISE_EDGES) begin
      @(posedge clk);
    end
    if (!core_first_taken) begin
      fail($sformatf("%s: no record was waiting when in_ready rose after the core reset", where));
    end
  endtask

  // Hold a write and a read across an AXI reset, then access in the first cycle after it. A held write or read
  // may complete before the readies fall and is then discarded, so the write to SCISSOR_Y must not survive.
  task automatic axi_hold_reset(input int lead, input real fraction, input bit with_core, input bit blocked,
                                input logic [31:0] value);
    int  edges;
    int  waited;
    bit  address_done;
    bit  data_done;
    bit  read_done;
    axi_lock();
    axi_wait_reset();
    axi_edge();
    write_open = 1'b1;
    read_open = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    #(drive_ns);
    axi_awaddr = ADDR_SCISSOR_Y;
    axi_wdata = case_head[3 + 2 * 2];
    axi_wstrb = 4'hF;
    axi_araddr = ADDR_ID;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = !blocked;
    axi_rready = !blocked;

    // Leave the write response and the read data waiting, so that a second write and read find the readies low
    if (blocked) begin
      waited = 0;
      while (!(axi_bvalid && axi_rvalid)) begin
        axi_edge();
        if (axi_awvalid && axi_awready) begin
          address_done = 1'b1;
        end
        if (axi_wvalid && axi_wready) begin
          data_done = 1'b1;
        end
        if (axi_arvalid && axi_arready) begin
          read_done = 1'b1;
        end
        #(drive_ns);
        if (address_done) begin
          axi_awvalid = 1'b0;
        end
        if (data_done) begin
          axi_wvalid = 1'b0;
        end
        if (read_done) begin
          axi_arvalid = 1'b0;
        end
        waited = waited + 1;
        if (waited > 16) begin
          fail("the write response and read data to be left waiting did not arrive");
          break;
        end
      end
      address_done = 1'b0;
      data_done = 1'b0;
      read_done = 1'b0;
      axi_awaddr = ADDR_SCISSOR_X;
      axi_wdata = case_head[2 + 2 * 2];
      axi_araddr = ADDR_SCISSOR_Y;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_arvalid = 1'b1;
    end
    fork
      begin
        repeat (lead) @(posedge clk);
        #(period_ns * fraction);
        rst_axi_n = 1'b0;
        axi_reset_assert();
        if (with_core) begin
          rst_n = 1'b0;
          core_reset_since_snapshot = 1'b1;
        end
        #(period_ns * AXI_RESET_CYCLES);
        rst_axi_n = 1'b1;
      end

      // Watch the held channels until the readies must be low, then reset the master
      begin
        edges = 0;
        while (edges < READY_FALL_EDGES) begin
          axi_edge();
          if (!rst_axi_n) begin
            edges = edges + 1;
          end
          if (axi_awvalid && axi_awready) begin
            address_done = 1'b1;
          end
          if (axi_wvalid && axi_wready) begin
            data_done = 1'b1;
          end
          if (axi_arvalid && axi_arready) begin
            read_done = 1'b1;
          end
          if (axi_bvalid && axi_bready && axi_bresp != OKAY) begin
            fail($sformatf("held write answered with %b", axi_bresp));
          end
          if (axi_rvalid && axi_rready && (axi_rdata != ID_VALUE || axi_rresp != OKAY) && !blocked) begin
            fail($sformatf("held read of ID returned %h, response %b", axi_rdata, axi_rresp));
          end
          #(drive_ns);
          if (address_done) begin
            axi_awvalid = 1'b0;
          end
          if (data_done) begin
            axi_wvalid = 1'b0;
          end
          if (read_done) begin
            axi_arvalid = 1'b0;
          end
        end
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready = 1'b0;
        axi_rready = 1'b0;
        write_open = 1'b0;
        read_open = 1'b0;
        $display("bench: held channels completed before the readies fell: address %b, data %b, read %b, blocked %b",
                 address_done, data_done, read_done, blocked);
      end
    join
    if (with_core) begin
      fork
        begin
          #(period_ns * (core_reset_length - AXI_RESET_CYCLES));
          rst_n = 1'b1;
        end
      join_none
    end

    // Offer a write and a read from the first axi_clk edge after the release
    fork
      axi_write(ADDR_SCISSOR_X, value, 4'hF, OKAY);
      axi_check_read(ADDR_SCISSOR_Y, SCISSOR_RESET);
    join
    if (axi_first_taken != 3'b111) begin
      fail($sformatf("accesses offered at the AXI release were not waiting when the readies rose (%b)",
                     axi_first_taken));
    end
    axi_check_read(ADDR_SCISSOR_X, value);
    axi_check_read(ADDR_ID, ID_VALUE);
    axi_unlock();
  endtask

  // Each reset asserted between edges with valid held high on the intake and on every AXI channel
  task automatic test_reset_hold();
    real fraction;
    load_case("random");
    start_up();
    for (int round = 0; round < 4; round++) begin
      fraction = 0.15 + 0.23 * round;

      // Hold in_valid high through a core reset
      feed_with_records(round * 20, 20);
      wait_feed(12);
      while (!in_valid) @(posedge clk);
      if (round % 2 == 1) begin
        @(posedge clk);
      end
      $display("bench: core reset with in_valid held, at %0.2f of a cycle", fraction);
      core_reset(core_reset_length, fraction);
      check_core_first_taken("core reset hold");
      wait_feed();
      quiesce();
      check_counters($sformatf("core reset hold %0d", round));

      // Hold the write and read channels across an AXI reset
      $display("bench: AXI reset with the AXI valids held, %0d cycles after they rose, at %0.2f of a cycle", round,
               fraction);
      axi_hold_reset(round, fraction, 1'b0, round % 2 == 1, 32'h0123_0456 + 32'(round));
      check_counters("baseline");

      // Hold all of them across both resets in mid-traffic
      feed_with_records(100 + round * 20, 20);
      wait_feed(12);
      $display("bench: both resets with every valid held, at %0.2f of a cycle", fraction);
      axi_hold_reset(round, fraction, 1'b1, round % 2 == 0, 32'h0456_0123 + 32'(round));
      check_core_first_taken("both resets hold");
      expect_slots = slot_of(committed_x, committed_y);
      wait_feed();
      quiesce();
      check_counters("baseline");
      set_scissor(round % case_slot_count);
    end
    finish();
  endtask

  // Check that every counter read returns the last snapshot while traffic runs and other writes land
  task automatic check_snapshot_held(input string where);
    axi_lock();
    axi_write(ADDR_SCISSOR_X, register_x, 4'hF, OKAY);
    axi_write(ADDR_CONTROL, 32'h1, 4'b1110, OKAY);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFE, 4'hF, OKAY);
    for (int index = 0; index < COUNTERS; index++) begin
      axi_check_read(ADDR_COUNTERS + 8'(4 * index), baseline_value[index]);
    end
    axi_unlock();
    $display("bench: %s: snapshot held", where);
  endtask

  // Arbitrary edge equations of every slope scale, under two scissors, with the snapshot read during traffic
  task automatic test_edges();
    load_case("edges");
    start_up();
    for (int slot = 0; slot < case_slot_count; slot++) begin
      change_scissor(slot);
      check_counters($sformatf("scissor %0d", slot));
      out_mode = 1;
      out_low_percent = 20 + 30 * slot;
      feed_idle_percent = 10;
      $display("bench: edge primitives under scissor %0d", slot);
      feed_case(0, case_prim_count);
      for (int round = 0; round < 6; round++) begin
        wait_feed(case_prim_count - 40 * (round + 1));
        check_snapshot_held($sformatf("round %0d", round));
      end
      wait_feed();
      quiesce();
      check_counters($sformatf("edges, scissor %0d", slot));
    end
    feed_idle_percent = 0;
    finish();
  endtask

  // Scissor changes between draws while earlier draws still wait at the output
  task automatic test_scissor_draws();
    int order [6] = '{2, 1, 3, 0, 1, 2};
    load_case("scissor");
    start_up();
    out_mode = 1;
    out_low_percent = 60;
    for (int draw = 0; draw < 6; draw++) begin
      change_scissor(order[draw]);
      feed_case(draw * 25, 25);
      wait_feed();
    end
    finish();
  endtask

  // Case primitives with the given number of records under every scissor the scoreboard allows
  task automatic find_prims(input int tiles, input bit one_row, ref int found [$]);
    bit usable;
    found.delete();
    for (int prim = 0; prim < case_prim_count; prim++) begin
      usable = !one_row || case_prims[prim][302:299] == case_prims[prim][314:311];
      for (int slot = 0; slot < case_slot_count; slot++) begin
        if (expect_slots[slot] && record_count(prim, slot) != tiles) begin
          usable = 1'b0;
        end
      end
      if (usable) begin
        found.push_back(prim);
      end
    end
    if (found.size() == 0) begin
      fail($sformatf("no primitive of %0d macro-tiles%s in the case", tiles, one_row ? " in one row" : ""));
    end
  endtask

  // Start a case from power-up, or reset both domains when it follows another case in the same run
  task automatic start_case(input bit first);
    int unsigned since [COUNTERS];
    if (first) begin
      start_up();
    end else begin
      quiesce();
      $display("bench: both resets before the next case");
      mark_totals(since);
      both_resets();
      expect_slots = slot_of(SCISSOR_RESET, SCISSOR_RESET);
      quiesce();
      check_counters_bounded(since, "both resets before the next case");
      check_counters("baseline");
    end
  endtask

  // Take snapshots until PRIMS_FINISHED equals PRIMS_ACCEPTED, a few at most
  localparam int FINISH_SNAPSHOTS = 4;

  task automatic wait_prims_finished(input string where);
    logic [31:0] accepted;
    logic [31:0] finished;
    for (int round = 1; round <= FINISH_SNAPSHOTS; round++) begin
      axi_lock();
      axi_write(ADDR_CONTROL, 32'h1, 4'hF, OKAY);
      axi_read(ADDR_COUNTERS, accepted, OKAY);
      axi_read(ADDR_COUNTERS + 8'h4, finished, OKAY);
      axi_unlock();
      $display("bench: %s: snapshot %0d, PRIMS_ACCEPTED %0d, PRIMS_FINISHED %0d", where, round, accepted, finished);
      if (finished == accepted) begin
        return;
      end
      wait_cycles(32);
    end
    fail($sformatf("%s: PRIMS_FINISHED %0d still differs from PRIMS_ACCEPTED %0d after %0d snapshots", where,
                   finished, accepted, FINISH_SNAPSHOTS));
  endtask

  // Two-tile primitives held with out_ready low: 260 jobs behind the reorder credits and the drain, so that 130
  // primitives finish and 170 wait in the intake, the setup store and the dispatcher
  localparam int HELD_PRIMS = 300;
  localparam int HELD_JOBS = 256 + 4;
  localparam int HELD_RESET_CYCLE = 700;

  task automatic hold_two_tile_prims(input bit first);
    int two_tile [$];
    int unsigned accepted_before;
    int first_cycle;
    load_case("random");
    start_case(first);
    find_prims(2, 1'b0, two_tile);

    // Offer the primitives back to back with out_ready low
    out_mode = 4;
    feed_idle_percent = 0;
    accepted_before = total_accepted;
    for (int index = 0; index < HELD_PRIMS; index++) begin
      feed.push_back(two_tile[index % two_tile.size()]);
    end
    while (total_accepted == accepted_before) begin
      @(posedge clk);
      #(drive_ns);
    end
    first_cycle = last_accept_cycle;
    $display("bench: %0d two-tile primitives offered with out_ready low, the first taken in cycle %0d", HELD_PRIMS,
             first_cycle);
    wait_feed();
    $display("bench: last primitive taken in cycle %0d", last_accept_cycle);

    // Check that the intake took one record every two cycles
    if (last_accept_cycle - first_cycle != 2 * (HELD_PRIMS - 1)) begin
      fail($sformatf("held: %0d primitives taken over %0d cycles, not one every two cycles", HELD_PRIMS,
                     last_accept_cycle - first_cycle + 1));
    end

    // Read the counters once the dispatcher has stopped
    wait_cycles(first_cycle + HELD_RESET_CYCLE - 100 - cycle);
    take_snapshot();
    $display("bench: held: PRIMS_ACCEPTED %0d, PRIMS_FINISHED %0d, JOBS_ISSUED %0d",
             snapshot_value[0] - baseline_value[0], snapshot_value[1] - baseline_value[1],
             snapshot_value[2] - baseline_value[2]);
    if (snapshot_value[0] - baseline_value[0] != HELD_PRIMS || snapshot_value[2] - baseline_value[2] != HELD_JOBS) begin
      fail($sformatf("held: %0d primitives accepted and %0d jobs issued, expected %0d and %0d",
                     snapshot_value[0] - baseline_value[0], snapshot_value[2] - baseline_value[2], HELD_PRIMS,
                     HELD_JOBS));
    end

    // Wait until about 700 cycles after the first record
    wait_cycles(first_cycle + HELD_RESET_CYCLE - 1 - cycle);
  endtask

  // Counters after a core reset that discards primitives in every stage
  task automatic test_counter_core_reset(input bit first = 1'b1);
    int one_tile [$];
    hold_two_tile_prims(first);

    // Reset the core and wait for in_ready
    $display("bench: core reset with %0d primitives on the scoreboard", board_prim.size());
    core_reset(core_reset_length);
    while (!in_ready) begin
      @(posedge clk);
      #(drive_ns);
    end

    // Drain twenty one-tile primitives, then wait for the counters to agree
    find_prims(1, 1'b0, one_tile);
    out_mode = 0;
    for (int index = 0; index < 20; index++) begin
      feed.push_back(one_tile[index]);
    end
    wait_feed();
    quiesce();
    wait_prims_finished("after the core reset");
    finish();
  endtask

  // Counters after an AXI reset while primitives wait in every stage of the core
  // Two- and three-tile primitives carry more jobs than the reorder credits, so that primitives are still in
  // flight when the AXI reset comes
  localparam string HELD_MIX = "2E3EE2E32E23E";

  task automatic test_counter_axi_reset(input bit first = 1'b1);
    int unsigned since [COUNTERS];
    int one_tile [$];
    int two_tile [$];
    int three_tile [$];
    hold_two_tile_prims(first);

    // Reset the AXI domain alone
    $display("bench: AXI reset with %0d primitives on the scoreboard", board_prim.size());
    mark_totals(since);
    axi_reset(AXI_RESET_CYCLES);
    expect_slots = slot_of(SCISSOR_RESET, SCISSOR_RESET);

    // Drain the core with no record offered, then wait for the counters to agree
    out_mode = 0;
    quiesce();
    wait_prims_finished("after the AXI reset");
    check_counters_bounded(since, "AXI reset with primitives held");

    // Hold two-tile, three-tile and empty primitives in a mix, so that an empty primitive is dropped in
    // the cycle of another's last job while finish events are still being skipped
    // Records offered after the reset must all be counted, which a skip count left too high would not
    // do, and the second round holds one record more, which turns the skip count's parity.
    find_prims(1, 1'b0, one_tile);
    find_prims(2, 1'b0, two_tile);
    find_prims(3, 1'b0, three_tile);
    for (int round = 0; round < 2; round++) begin
      out_mode = 4;
      feed_idle_percent = 0;
      for (int index = 0; index < HELD_PRIMS + round; index++) begin
        case (HELD_MIX[index % HELD_MIX.len()])
          "2": feed.push_back(two_tile[index % two_tile.size()]);
          "3": feed.push_back(three_tile[index % three_tile.size()]);
          default: feed.push_back(EMPTY_PRIM);
        endcase
      end
      wait_feed();
      wait_cycles(200);
      $display("bench: AXI reset %0d with %0d two-tile, three-tile and empty primitives on the scoreboard", round,
               board_prim.size());
      mark_totals(since);
      axi_reset(AXI_RESET_CYCLES);
      for (int index = 0; index < 20; index++) begin
        feed.push_back(one_tile[index]);
      end

      // Drain with back-pressure, which moves the drops against the last jobs from cycle to cycle
      out_mode = 1;
      out_low_percent = 30;
      quiesce();
      out_mode = 0;
      wait_prims_finished($sformatf("after AXI reset %0d with empty primitives", round));
      check_counters_bounded(since, $sformatf("AXI reset %0d with a mix of primitives held", round));
    end
    finish();
  endtask

  // Records sent over a window with the setup store full, for mixes of empty and one-row primitives
  localparam int MIX_WINDOW = 6000;
  localparam int MIX_MIN_RECORDS = 5940;
  localparam int MIX_FEED = 8;

  // Records of a mix to take before the store and the dispatcher hold that mix alone: the intake and the
  // store, the fetch and clamped-primitive registers, the next-primitive queue, the walk and corner
  // registers, and a margin of four
  localparam int MIX_SWITCH_RECORDS = 256 + 2 + 3 + 2 + 4;

  // Keep the intake queue filled with the mix, E for an empty primitive and a digit for that many macro-tiles
  task automatic offer_mix(input string mix, inout int position, ref int three_tile [$], ref int four_tile [$]);
    while (feed.size() < MIX_FEED) begin
      case (mix[position % mix.len()])
        "E": feed.push_back(EMPTY_PRIM);
        "3": feed.push_back(three_tile[position % three_tile.size()]);
        default: feed.push_back(four_tile[position % four_tile.size()]);
      endcase
      position = position + 1;
    end
  endtask

  task automatic test_empty_mixes(input bit first = 1'b1);
    string mixes [6] = '{"E333", "E3333", "E33333", "E3333333", "EE333333", "E333E44"};
    int    three_tile [$];
    int    four_tile [$];
    int    position;
    int    switch_accepted;
    int    start_records;
    int    records;
    int    waited;
    bit    store_full;
    string label;
    load_case("workload");
    start_case(first);
    find_prims(3, 1'b1, three_tile);
    find_prims(4, 1'b1, four_tile);
    $display("bench: %0d three-tile and %0d four-tile primitives in one row", three_tile.size(), four_tile.size());
    out_mode = 0;
    feed_idle_percent = 0;
    for (int mix = 0; mix < 6; mix++) begin

      // Name the mix for the log
      label = "";
      for (int index = 0; index < mixes[mix].len(); index++) begin
        if (index > 0) begin
          label = {label, " "};
        end
        label = {label, mixes[mix].substr(index, index)};
      end

      // Switch the intake to the mix and wait until the store is full of its records alone
      switch_accepted = total_accepted + feed.size();
      position = 0;
      store_full = 1'b0;
      waited = 0;
      while (!store_full) begin
        offer_mix(mixes[mix], position, three_tile, four_tile);
        @(posedge clk);
        #(drive_ns);
        store_full = !in_ready && last_accept_cycle != cycle && total_accepted >= switch_accepted + MIX_SWITCH_RECORDS;
        waited = waited + 1;
        if (waited > 20000) begin
          fail($sformatf("mix %s: the setup store did not fill", label));
          break;
        end
      end
      $display("bench: mix %s: setup store full in cycle %0d", label, cycle + 1);

      // Count the records sent over the window
      start_records = total_records;
      repeat (MIX_WINDOW) begin
        offer_mix(mixes[mix], position, three_tile, four_tile);
        @(posedge clk);
        #(drive_ns);
      end
      records = total_records - start_records;
      $display("bench: mix %s: %0d records in %0d cycles", label, records, MIX_WINDOW);
      if (records < MIX_MIN_RECORDS) begin
        fail($sformatf("mix %s: %0d records in %0d cycles with the setup store full, below %0d", label, records,
                       MIX_WINDOW, MIX_MIN_RECORDS));
      end
    end
    wait_feed();
    quiesce();
    check_counters("empty mixes");
    finish();
  endtask

  task automatic run_test(input string name);
    case (name)
      "directed": test_directed();
      "random": test_random(300 * $urandom_range(2));
      "stalls": begin
        test_stalls(1'b0);
        test_empty_mixes(1'b0);
      end
      "workload": test_workload();
      "core_reset": begin
        test_core_reset(1'b0);
        test_counter_core_reset(1'b0);
      end
      "axi_reset": begin
        test_axi_reset(1'b0);
        test_counter_axi_reset(1'b0);
      end
      "both_reset": test_both_reset();
      "reset_sweep": test_reset_sweep();
      "reset_hold": test_reset_hold();
      "scissor_draws": test_scissor_draws();
      "edges": test_edges();
      "counter_core_reset": test_counter_core_reset();
      "counter_axi_reset": test_counter_axi_reset();
      "empty_mixes": test_empty_mixes();
      default: begin
        $display("BENCH ERROR: unknown test %s", name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  endtask
