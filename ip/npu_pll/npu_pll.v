// behavioural simulation model of npu_pll, written from the specification's PLL figures
`timescale 1ns/1ps

module npu_pll (
  input         REF_CLK,
  input  [11:0] DIV,
  input         EN,
  input         RST,
  output        LOCK,
  output        CLK_OUT
);

  // LOCK is unknown until RST is first known, as a four-state power-up should show
  reg clk_r = 1'b0;
  reg lock_r;
  reg [5:0] lock_count;

  // reference period measurement
  real ref_period = 0.0;
  real ref_last = -1.0;
  reg ref_measured = 1'b0;

  always @(posedge REF_CLK) begin
    if (ref_last >= 0.0) begin
      ref_period = $realtime - ref_last;
      ref_measured = 1'b1;
    end
    ref_last = $realtime;
  end

  wire run = !RST && EN && (DIV != 12'd0) && ref_measured;

  // lock after 32 reference edges
  always @(posedge REF_CLK or posedge RST) begin
    if (RST) begin
      lock_count <= 6'd0;
      lock_r <= 1'b0;
    end else if (!EN || DIV == 12'd0) begin
      lock_count <= 6'd0;
      lock_r <= 1'b0;
    end else if (lock_count == 6'd31) begin
      lock_r <= 1'b1;
    end else begin
      lock_count <= lock_count + 6'd1;
    end
  end

  assign LOCK = lock_r && !RST && EN;

  // output clock
  // Edges are scheduled against absolute time, so the 1 ps rounding of each delay does not accumulate.
  // Every start begins with a full low phase, so the output never carries a short pulse when it starts.
  integer epoch = 0;
  integer start_epoch;
  real half_period;
  real next_edge;

  always @(negedge run) begin
    clk_r = 1'b0;
    epoch = epoch + 1;
  end

  initial begin
    forever begin
      wait (run);
      start_epoch = epoch;
      half_period = ref_period / (2.0 * DIV);
      next_edge = $realtime + half_period;
      while (run && epoch == start_epoch) begin
        // verilator lint_off ZERODLY
        #(next_edge - $realtime);
        // verilator lint_on ZERODLY
        if (run && epoch == start_epoch) begin
          clk_r = ~clk_r;
          half_period = ref_period / (2.0 * DIV);
          next_edge = next_edge + half_period;
        end
      end
    end
  end

  assign CLK_OUT = clk_r;

endmodule
