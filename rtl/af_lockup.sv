module af_lockup (
  input  logic d,
  input  logic clk,
  output logic q
);

  // transparent while clk is low, so the next chain segment sees the bit half a cycle late
  sg13g2_dllrq_1 u_cell (
    .D       (d),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
