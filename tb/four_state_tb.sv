// Four-state reset bench

`timescale 1ns/1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 26;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 40;
  localparam int RECORDS = 6;
  localparam int MAX_CASE_PRIMS = 2048;
  localparam int DRAIN_QUIET_CYCLES = 300;
  localparam int CONTROLS = 12;
  localparam real PERIOD_NS = 0.943;
  localparam real DRIVE_NS = 0.1;
  localparam logic [31:0] ID_VALUE = 32'h544C_5201;
  localparam logic [31:0] SCISSOR_RESET = 32'h0FFF_0000;

  // Clock
  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Design ports, every input known from time zero
  logic         rst_n = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         clk_phase;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [383:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [279:0] out_data;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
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

  // Control outputs, one bit each
  wire [CONTROLS-1:0] controls = {axi_rresp, axi_rvalid, axi_arready, axi_bresp, axi_bvalid, axi_wready,
                                  axi_awready, out_valid, in_ready, clk_phase};

  function automatic string control_name(input int index);
    case (index)
      0: return "clk_phase";
      1: return "in_ready";
      2: return "out_valid";
      3: return "axi_awready";
      4: return "axi_wready";
      5: return "axi_bvalid";
      6: return "axi_bresp[0]";
      7: return "axi_bresp[1]";
      8: return "axi_arready";
      9: return "axi_rvalid";
      10: return "axi_rresp[0]";
      11: return "axi_rresp[1]";
      default: return "unknown";
    endcase
  endfunction

  // Errors and progress
  int errors = 0;
  int cycle = 0;
  int edges_checked = 0;
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20) begin
      $display("four_state: ERROR at clk edge %0d: %s", cycle, message);
    end
  endtask

  // Note the edge from which each control output stays known
  int known_since [CONTROLS];

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      known_since[index] = -1;
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Check every control output at both clock edges once both resets are released
  task automatic check_controls(input string edge_name);
    for (int index = 0; index < CONTROLS; index++) begin
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        known_since[index] = -1;
        if (checking) begin
          fail($sformatf("%s is %b at the %s edge", control_name(index), controls[index], edge_name));
        end
      end else if (known_since[index] < 0) begin
        known_since[index] = cycle;
      end
    end
    if (checking) begin
      edges_checked = edges_checked + 1;
    end
  endtask

  always @(posedge clk) check_controls("rising");
  always @(negedge clk) check_controls("falling");

  // Case records and their expected record counts, full-screen scissor in slot 0
  logic [31:0]  case_head [0:9];
  logic [383:0] case_prims [0:MAX_CASE_PRIMS-1];
  logic [63:0]  case_index [0:4*MAX_CASE_PRIMS-1];
  int           records_expected = 0;
  int           records_taken = 0;
  int           records_unknown = 0;

  // Count and check the coverage records
  always @(posedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready === 1'b1) begin
      records_taken = records_taken + 1;
      if (^out_data === 1'bx) begin
        records_unknown = records_unknown + 1;
        fail($sformatf("coverage record %0d has unknown bits (prim_id %h)", records_taken, out_data[271:256]));
      end
    end
  end

  // Wait for an axi_clk edge, a clk edge that ends a cycle with clk_phase high
  task automatic axi_edge();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > 4) begin
        fail("no axi_clk edge marked by clk_phase for four cycles");
        return;
      end
    end while (clk_phase !== 1'b1);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axi_edge();
    #(DRIVE_NS);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    waited = 0;
    forever begin
      axi_edge();
      if (axi_arvalid && axi_arready === 1'b1) begin
        #(DRIVE_NS);
        axi_arvalid = 1'b0;
        break;
      end
      waited = waited + 1;
      if (waited > 20) begin
        fail($sformatf("read address %h not accepted", address));
        return;
      end
    end
    waited = 0;
    do begin
      if (axi_rvalid === 1'b1) begin
        break;
      end
      axi_edge();
      waited = waited + 1;
    end while (waited <= 20);
    if (axi_rvalid !== 1'b1) begin
      fail($sformatf("no read response for address %h", address));
      return;
    end
    data = axi_rdata;
    response = axi_rresp;
    #(DRIVE_NS);
    axi_rready = 1'b0;
    $display("four_state: read %h returned %h, response %b", address, data, response);
    if (^data === 1'bx) begin
      fail($sformatf("read of %h returned unknown data %h", address, data));
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited;
    bit address_done;
    bit data_done;
    axi_edge();
    #(DRIVE_NS);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    forever begin
      axi_edge();
      address_done = address_done | (axi_awvalid && axi_awready === 1'b1);
      data_done = data_done | (axi_wvalid && axi_wready === 1'b1);
      if (axi_bvalid === 1'b1) begin
        $display("four_state: write %h of %h, response %b", address, data, axi_bresp);
        #(DRIVE_NS);
        axi_bready = 1'b0;
        return;
      end
      #(DRIVE_NS);
      axi_awvalid = axi_awvalid & ~address_done;
      axi_wvalid = axi_wvalid & ~data_done;
      waited = waited + 1;
      if (waited > 20) begin
        fail($sformatf("write of %h not answered", address));
        return;
      end
    end
  endtask

  // Offer records one at a time, each held until taken
  task automatic send_records(input int count);
    int waited;
    for (int record = 0; record < count; record++) begin
      @(posedge clk);
      #(DRIVE_NS);
      in_data = case_prims[record];
      in_valid = 1'b1;
      waited = 0;
      do begin
        @(posedge clk);
        waited = waited + 1;
        if (waited > 1000) begin
          fail($sformatf("record %0d not taken", record));
          return;
        end
      end while (in_ready !== 1'b1);
      #(DRIVE_NS);
      in_valid = 1'b0;
    end
  endtask

  logic [31:0] read_data;
  logic [1:0]  read_response;
  int          quiet;
  int          last_taken;

  initial begin
    string case_name;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "tests/cases/directed";
    end
    $readmemh({case_name, ".head.hex"}, case_head);
    $readmemh({case_name, ".prims.hex"}, case_prims);
    $readmemh({case_name, ".index.hex"}, case_index);
    if (case_head[2] !== SCISSOR_RESET || case_head[3] !== SCISSOR_RESET || case_head[1] > 4 || case_head[0] < RECORDS) begin
      $display("four_state: ERROR case %s can't be used (head %h %h %h %h)", case_name, case_head[0], case_head[1],
               case_head[2], case_head[3]);
      $display("FOUR STATE FAIL");
      $finish;
    end
    for (int prim = 0; prim < RECORDS; prim++) begin
      records_expected = records_expected + int'(case_index[prim * case_head[1]][31:20]);
    end
    $display("four_state: case %s, %0d records expected from %0d primitives", case_name, records_expected, RECORDS);

    // Hold both resets for their minimum times
    $display("four_state: both resets asserted, rst_axi_n for %0d and rst_n for %0d clk cycles",
             AXI_RESET_CYCLES, CORE_RESET_CYCLES);
    repeat (AXI_RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_axi_n = 1'b1;
    repeat (CORE_RESET_CYCLES - AXI_RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("four_state: %-12s known since clk edge %0d", control_name(index), known_since[index]);
    end
    $display("four_state: both resets released, checking from clk edge %0d", cycle);

    // Run idle, then read the identifier and a scissor register
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("four_state: %0d idle cycles done", IDLE_CYCLES);
    axi_read(8'h00, read_data, read_response);
    if (read_data !== ID_VALUE || read_response !== 2'b00) begin
      fail($sformatf("ID read %h with response %b", read_data, read_response));
    end
    axi_read(8'h08, read_data, read_response);
    if (read_data !== SCISSOR_RESET) begin
      fail($sformatf("SCISSOR_Y read %h after reset", read_data));
    end
    axi_read(8'h40, read_data, read_response);
    if (read_response !== 2'b10) begin
      fail($sformatf("read of an unused address gave response %b", read_response));
    end

    // Send records and wait until the output has been quiet for a while
    send_records(RECORDS);
    $display("four_state: %0d records sent", RECORDS);
    quiet = 0;
    last_taken = 0;
    while (quiet < DRAIN_QUIET_CYCLES) begin
      @(posedge clk);
      quiet = (records_taken == last_taken) ? quiet + 1 : 0;
      last_taken = records_taken;
    end
    $display("four_state: %0d coverage records taken, %0d expected", records_taken, records_expected);
    if (records_taken != records_expected) begin
      fail($sformatf("%0d coverage records taken, %0d expected", records_taken, records_expected));
    end

    // Snapshot the counters and read two of them back
    axi_write(8'h0C, 32'd1);
    axi_read(8'h10, read_data, read_response);
    if (read_data !== RECORDS) begin
      fail($sformatf("PRIMS_ACCEPTED read %0d, %0d sent", read_data, RECORDS));
    end
    axi_read(8'h1C, read_data, read_response);
    if (read_data !== records_expected) begin
      fail($sformatf("RECORDS_SENT read %0d, %0d expected", read_data, records_expected));
    end
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("four_state: %0d clk edges checked after reset, %0d errors", edges_checked, errors);
    if (errors == 0 && edges_checked > 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 20000);
    $display("four_state: ERROR time-out at clk edge %0d", cycle);
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
