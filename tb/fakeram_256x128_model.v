// Four-state model of fakeram_256x128

module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];
  integer     index;

  // Replace the addressed word on a write and return its old contents
  // An unknown enable, write or address may have written any word, so the whole array is made unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end
    else begin
      for (index = 0; index < 256; index = index + 1) begin
        memory[index] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end
  end

endmodule
