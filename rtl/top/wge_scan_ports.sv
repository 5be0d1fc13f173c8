module wge_scan_ports (
  input  logic        clk,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] chain_in,
  input  logic [15:0] chain_out,
  output logic [15:0] scan_out
);

  // Each port bit has a flop on the falling edge, half a period from its chain's first or last scan flop,
  // so shift hold between the top's tree and a partition's needs no delay buffers. The kit cell is
  // instantiated so that the scan swap (DFFHQN only) leaves it and the stitching finds it as written.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_bit
    logic scan_out_n;

    DFFLQNx1_ASAP7_75t_R u_in_flop (
      .CLK (clk),
      .D   (scan_in[bit_index]),
      .QN  (chain_in[bit_index])
    );

    DFFLQNx1_ASAP7_75t_R u_out_flop (
      .CLK (clk),
      .D   (chain_out[bit_index]),
      .QN  (scan_out_n)
    );

    // quiet outside test mode, and known before the core clock starts
    AND2x2_ASAP7_75t_R u_out_gate (
      .A (scan_out_n),
      .B (test_mode),
      .Y (scan_out[bit_index])
    );
  end

endmodule
