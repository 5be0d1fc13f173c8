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

  // update stage, compared one cycle after the beat was packed; the entry
  // select is held one-hot and zero when idle, so it ORs with the issue select
  logic [7:0]       pending_select_q;
  logic [3:0][30:0] pending_magnitude_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_select_q <= '0;
    end else begin
      pending_select_q <= {8{update_valid}} & (8'b1 << update_index);
    end
  end

  always_ff @(posedge clk) begin
    pending_magnitude_q <= update_magnitude;
  end

  // one-hot selects keep the wide reads to and-or trees
  logic [7:0]       select;
  logic [3:0]       read_bank;
  logic [7:0]       send_select;
  logic [3:0][30:0] bank_read;
  logic [3:0]       bank_seen;
  logic [3:0]       larger;

  assign select = pending_select_q | ({8{read_active}} & (8'b1 << read_channel[2:0]));
  assign read_bank = 4'b1 << read_channel[4:3];
  assign send_select = 8'b1 << send_beat;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      bank_read[t] = '0;
      for (int i = 0; i < 8; i++) begin
        bank_read[t] = bank_read[t] | (maximum[t][i] & {31{select[i]}});
      end
      bank_seen[t] = |(seen_q[t] & select);
      larger[t] = !bank_seen[t] || pending_magnitude_q[t] > bank_read[t];
    end
  end

  always_comb begin
    read_magnitude = '0;
    for (int t = 0; t < 4; t++) begin
      read_magnitude = read_magnitude | (bank_read[t] & {31{read_bank[t] && bank_seen[t]}});
    end
  end

  // next-scale beat m holds channels 4m..4m+3
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      send_magnitude[j] = '0;
      for (int m = 0; m < 8; m++) begin
        send_magnitude[j] = send_magnitude[j] | (maximum[m / 2][4 * (m % 2) + j] & {31{send_select[m]}});
      end
    end
  end

  // registers, each clocked only when written
  logic [3:0][7:0] write_enable;
  logic [3:0][7:0] entry_clk;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 8; i++) begin
        write_enable[t][i] = (pending_select_q[i] && larger[t])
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
