// port-only view of npu_pll for synthesis, written from the specification's PLL figures
(* blackbox *)
module npu_pll (
  input         REF_CLK,
  input  [11:0] DIV,
  input         EN,
  input         RST,
  output        LOCK,
  output        CLK_OUT
);
endmodule
