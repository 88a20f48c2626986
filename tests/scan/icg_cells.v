// LATCH AND GATE
// The enable latch is transparent while CLK is low, as in the cell's statetable.
module icg_latch_gate (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  always @*
    if (!CLK) enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// KIT CELLS
module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx2p67DC_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx3_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4DC_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx4_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx5p33DC_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx6p67DC_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx8DC_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  icg_latch_gate gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
