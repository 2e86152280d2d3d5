// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_CYCLES = 65536;
  localparam real PERIOD_NS = 10.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  int                cycles;
  int                cycle;
  int                samples;
  string             pattern_file;
  string             observed_file;

  // Hold every functional input low and shift on clk with the scan enable high
`ifdef SCAN_TOP
  wire  [279:0] out_data;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_bresp;
  wire  [1:0]   axi_rresp;
  wire          clk_phase;
  wire          in_ready;
  wire          out_valid;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire          axi_arready;
  wire          axi_rvalid;

  tiler dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .rst_axi_n   (1'b1),
    .clk_phase   (clk_phase),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (384'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .out_data    (out_data),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (8'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (8'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wire  [299:0] job_out;
  wire  [279:0] res_out;
  wire          ctl_out;
  wire          scan_en_out;

  lane_tile dut (
    .clk         (clk),
    .job_in      (300'd0),
    .job_out     (job_out),
    .res_in      (280'd0),
    .res_out     (res_out),
    .ctl_in      (1'b0),
    .ctl_out     (ctl_out),
    .scan_en_in  (1'b1),
    .scan_en_out (scan_en_out),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Shift one pattern bit into every chain each cycle and record the outputs just before each rising edge
  integer observed;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("scan_shift: ERROR +pattern, +observed and +cycles (at most %0d) are required", MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    $display("scan_shift: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
    samples = 0;
    scan_in = pattern[0];
    for (cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      $fwrite(observed, "%b\n", scan_out);
      samples++;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
      if ((cycle + 1) % 1000 == 0) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end
    $fclose(observed);
    $display("scan_shift: %0d samples written to %s", samples, observed_file);
    $display("SCAN SHIFT DONE");
    $finish;
  end

endmodule
