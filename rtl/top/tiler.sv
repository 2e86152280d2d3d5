// Shetland-TLR binning tiler

module tiler #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_axi_n,
  output logic         clk_phase,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [383:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [279:0] out_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  localparam int COLUMNS = LANES / 2;
  localparam int PIPE_STAGES = 6;

  // Clocks and resets
  logic core_port_enable;
  logic core_reset;
  logic axi_port_enable;
  logic axi_reset;
  logic axi_clk;
  logic axi_edge;

  // West end
  logic         intake_valid;
  logic [333:0] intake_data;
  logic         intake_written;
  logic         store_pop;
  logic         prim_accepted;
  logic         fetch_valid;
  logic [333:0] fetch_data;
  logic         fetch_taken;
  logic [47:0]  scissor;
  logic [47:0]  scissor_core;
  logic         job_issued;
  logic [1:0]   prims_finished;

  // Lane rows
  logic [1:0][COLUMNS:0][299:0] job_chain;
  logic [1:0][COLUMNS:0][279:0] result_chain;
  logic [1:0][COLUMNS:0]        control_chain;
  logic [1:0][COLUMNS:0]        scan_enable_chain;
  logic [1:0][COLUMNS:0][7:0]   scan_chain;
  logic [1:0][299:0]            row_job;
  logic [1:0]                   row_control;
  logic [1:0][279:0]            row_result;

  // Middle channel and east end
  logic         tag_issue_valid;
  logic [23:0]  tag_issue;
  logic         tag_valid;
  logic [23:0]  tag;
  logic         credit_take;
  logic         credit_return;
  logic [18:0]  west_events;
  logic [5:0]   node_evals;
  logic [10:0]  chain_waits;
  logic [7:0]   head_sequence;
  logic         head_valid;
  logic         read_valid;
  logic [7:0]   read_sequence;
  logic         data_valid;
  logic [279:0] data_record;
  logic         record_sent;
  logic         output_stall;

  // Status
  logic [6:0][31:0] snapshot_value;
  logic             snapshot_request;

  tiler_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .port_enable(core_port_enable),
    .reset(core_reset)
  );

  tiler_clock_div u_clock_div (
    .clk(clk),
    .scan_en(scan_en),
    .axi_reset(axi_reset),
    .axi_clk(axi_clk),
    .axi_edge(axi_edge),
    .clk_phase(clk_phase)
  );

  tiler_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .reset_in_n(rst_axi_n),
    .port_enable(axi_port_enable),
    .reset(axi_reset)
  );

  tiler_intake u_intake (
    .clk(clk),
    .reset(core_reset),
    .port_enable(core_port_enable),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .record_valid(intake_valid),
    .record_data(intake_data),
    .record_written(intake_written),
    .store_pop(store_pop),
    .accepted(prim_accepted)
  );

  tiler_setup_store u_setup_store (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .record_valid(intake_valid),
    .record_data(intake_data),
    .record_written(intake_written),
    .store_pop(store_pop),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_taken(fetch_taken)
  );

  // Capture the committed scissor on clk, on the branch matched to axi_clk
  always_ff @(posedge clk) begin
    scissor_core <= scissor;
  end

  tiler_dispatch #(
    .LANES(LANES)
  ) u_dispatch (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .fetch_valid(fetch_valid),
    .fetch_data(fetch_data),
    .fetch_taken(fetch_taken),
    .scissor(scissor_core),
    .row_job(row_job),
    .row_control(row_control),
    .tag_valid(tag_issue_valid),
    .tag(tag_issue),
    .credit_return(credit_return),
    .job_issued(job_issued),
    .prims_finished(prims_finished)
  );

  // Two rows of lane tiles, chained west to east
  for (genvar row = 0; row < 2; row++) begin : g_row
    assign job_chain[row][0] = row_job[row];
    assign result_chain[row][0] = '0;
    assign control_chain[row][0] = row_control[row];
    assign scan_enable_chain[row][0] = scan_en;
    assign scan_chain[row][0] = scan_in[8*row +: 8];

    for (genvar column = 0; column < COLUMNS; column++) begin : g_col
      lane_tile u_lane_tile (
        .clk(clk),
        .job_in(job_chain[row][column]),
        .job_out(job_chain[row][column+1]),
        .res_in(result_chain[row][column]),
        .res_out(result_chain[row][column+1]),
        .ctl_in(control_chain[row][column]),
        .ctl_out(control_chain[row][column+1]),
        .scan_en_in(scan_enable_chain[row][column]),
        .scan_en_out(scan_enable_chain[row][column+1]),
        .scan_in(scan_chain[row][column]),
        .scan_out(scan_chain[row][column+1])
      );
    end

    assign row_result[row] = result_chain[row][COLUMNS];
    assign scan_out[8*row +: 8] = scan_chain[row][COLUMNS];
  end

  // The top's own scan chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  tiler_tag_pipe #(
    .STAGES(PIPE_STAGES)
  ) u_tag_pipe (
    .clk(clk),
    .reset(core_reset),
    .in_valid(tag_issue_valid),
    .in_tag(tag_issue),
    .out_valid(tag_valid),
    .out_tag(tag)
  );

  tiler_reorder u_reorder (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .row_result(row_result),
    .tag_valid(tag_valid),
    .tag(tag),
    .head_sequence(head_sequence),
    .head_valid(head_valid),
    .head_take(credit_take),
    .read_valid(read_valid),
    .read_sequence(read_sequence),
    .data_valid(data_valid),
    .data_record(data_record),
    .node_evals(node_evals),
    .chain_waits(chain_waits)
  );

  tiler_drain u_drain (
    .clk(clk),
    .reset(core_reset),
    .port_enable(core_port_enable),
    .scan_en(scan_en),
    .head_sequence(head_sequence),
    .head_valid(head_valid),
    .head_take(credit_take),
    .read_valid(read_valid),
    .read_sequence(read_sequence),
    .data_valid(data_valid),
    .data_record(data_record),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .record_sent(record_sent),
    .output_stall(output_stall)
  );

  tiler_credit_pipe #(
    .STAGES(PIPE_STAGES)
  ) u_credit_pipe (
    .clk(clk),
    .reset(core_reset),
    .in_credit(credit_take),
    .in_events({chain_waits, node_evals, output_stall, record_sent}),
    .out_credit(credit_return),
    .out_events(west_events)
  );

  tiler_counters u_counters (
    .clk(clk),
    .clear(axi_reset),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .snapshot(snapshot_request & axi_edge),
    .prim_accepted(prim_accepted),
    .prims_finished(prims_finished),
    .job_issued(job_issued),
    .record_sent(west_events[0]),
    .output_stall(west_events[1]),
    .node_evals(west_events[7:2]),
    .chain_waits(west_events[18:8]),
    .snapshot_value(snapshot_value)
  );

  tiler_axi u_axi (
    .clk(clk),
    .axi_clk(axi_clk),
    .reset(axi_reset),
    .port_enable(axi_port_enable),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .snapshot_value(snapshot_value),
    .snapshot_request(snapshot_request),
    .scissor(scissor)
  );

endmodule
