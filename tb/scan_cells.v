// Sequential cell models for scan simulation

// These stand in for the kit's table-based models. Every output is written with a nonblocking
// assignment, so that a flop behind a clock gate still samples its neighbour's old value in a
// zero-delay simulation, as it does in silicon.

// Scan flops
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Plain flops
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D, CLK;

  always @(posedge CLK) QN <= ~D;
endmodule

// Latches open while the clock is low
module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (!CLK) Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (!CLK) Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (!CLK) Q <= D;
endmodule

// Latches open while the clock is high
module DHLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (CLK) Q <= D;
endmodule

module DHLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (CLK) Q <= D;
endmodule

module DHLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input      D, CLK;

  always @(CLK or D) if (CLK) Q <= D;
endmodule

// Clock gates
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;

  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;

  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;

  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;

  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enable;

  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
