module wge_max_abs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            update_valid,
  input  logic [2:0]      update_index,
  input  logic [3:0][30:0] update_magnitude,

  input  logic            read_active,
  input  logic [4:0]      read_channel,
  output logic [30:0]     read_magnitude,

  input  logic            write_valid,
  input  logic [4:0]      write_channel,
  input  logic [30:0]     write_value,

  input  logic [2:0]      send_beat,
  output logic [3:0][30:0] send_magnitude,

  input  logic            clear
);

  // channel 8t + i is held in tile bank t, entry i
  logic [3:0][7:0][30:0] maximum;
  logic [3:0][7:0]       seen_q;

  // update stage, compared one cycle after the beat was packed
  logic             pending_q;
  logic [2:0]       pending_index_q;
  logic [3:0][30:0] pending_magnitude_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_index_q <= update_index;
    pending_magnitude_q <= update_magnitude;
  end

  logic [2:0]       select;
  logic [3:0][30:0] bank_read;
  logic [3:0]       bank_seen;
  logic [3:0]       larger;

  assign select = read_active ? read_channel[2:0] : pending_index_q;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      bank_read[t] = maximum[t][select];
      bank_seen[t] = seen_q[t][select];
      larger[t] = !bank_seen[t] || pending_magnitude_q[t] > bank_read[t];
    end
  end

  assign read_magnitude = bank_seen[read_channel[4:3]] ? bank_read[read_channel[4:3]] : 31'd0;

  // next-scale beat m holds channels 4m..4m+3
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      send_magnitude[j] = maximum[send_beat[2:1]][{send_beat[0], 2'(j)}];
    end
  end

  // registers, each clocked only when written
  logic [3:0][7:0] write_enable;
  logic [3:0][7:0] entry_clk;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) begin
        write_enable[t][i] = (pending_q && pending_index_q == 3'(i) && larger[t])
                          || (write_valid && write_channel == 5'(8*t + i));
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : gen_bank
    logic [30:0] bank_data;

    assign bank_data = write_valid ? write_value : pending_magnitude_q[t];

    for (genvar i = 0; i < 8; i++) begin : gen_entry
      logic [30:0] maximum_q;

      wge_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[t][i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[t][i])
      );

      always_ff @(posedge entry_clk[t][i]) begin
        maximum_q <= bank_data;
      end

      assign maximum[t][i] = maximum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen_q <= '0;
    end else begin
      seen_q <= seen_q | write_enable;
    end
  end

endmodule
