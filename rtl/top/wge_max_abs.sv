module wge_max_abs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             update_valid,
  input  logic [2:0]       update_index,
  input  logic [3:0][30:0] update_magnitude,
  output logic             update_idle,

  input  logic             read_active,
  input  logic [4:0]       read_channel,
  output logic [30:0]      read_magnitude,

  input  logic             write_valid,
  input  logic [4:0]       write_channel,
  input  logic [30:0]      write_value,

  input  logic [2:0]       send_beat,
  output logic [3:0][30:0] send_magnitude,

  input  logic             clear
);

  // channel 8t + i is held in tile bank t, entry i
  logic [31:0][30:0] maximum;
  logic [3:0][7:0]   seen_q;

  // read stage, with a one-hot entry select that is zero when idle, so it can
  // be ored with the issue select
  logic [7:0]       read_select_q;
  logic [3:0][30:0] read_candidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select_q <= '0;
    end else begin
      read_select_q <= {8{update_valid}} & (8'b1 << update_index);
    end
  end

  always_ff @(posedge clk) begin
    read_candidate_q <= update_magnitude;
  end

  logic [7:0]       select;
  logic [3:0][30:0] bank_read;
  logic [3:0]       bank_seen;

  assign select = read_select_q | ({8{read_active}} & (8'b1 << read_channel[2:0]));

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      bank_read[t] = '0;
      for (int i = 0; i < 8; i++) begin
        bank_read[t] = bank_read[t] | (maximum[8 * t + i] & {31{select[i]}});
      end
      bank_seen[t] = |(seen_q[t] & select);
    end
  end

  // compare stage, where back-to-back updates of one entry take the maximum
  // just formed instead of the stale register
  logic [7:0]       compare_select_q;
  logic [3:0][30:0] compare_candidate_q;
  logic [3:0][30:0] compare_stored_q;
  logic [3:0]       compare_seen_q;
  logic             forward;
  logic [3:0]       larger;
  logic [3:0][30:0] updated;

  assign forward = |(compare_select_q & read_select_q);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      larger[t] = !compare_seen_q[t] || compare_candidate_q[t] > compare_stored_q[t];
      updated[t] = larger[t] ? compare_candidate_q[t] : compare_stored_q[t];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_select_q <= '0;
    end else begin
      compare_select_q <= read_select_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      compare_candidate_q[t] <= read_candidate_q[t];
      compare_stored_q[t] <= forward ? updated[t] : bank_read[t];
      compare_seen_q[t] <= forward || bank_seen[t];
    end
  end

  assign update_idle = read_select_q == '0 && compare_select_q == '0;

  // issue read for the next-scale multiply
  logic [3:0] read_bank;

  assign read_bank = 4'b1 << read_channel[4:3];

  always_comb begin
    read_magnitude = '0;
    for (int t = 0; t < 4; t++) begin
      read_magnitude = read_magnitude | (bank_read[t] & {31{read_bank[t] && bank_seen[t]}});
    end
  end

  // next-scale beat m holds channels 4m..4m+3
  logic [7:0] send_select;

  assign send_select = 8'b1 << send_beat;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      send_magnitude[j] = '0;
      for (int m = 0; m < 8; m++) begin
        send_magnitude[j] = send_magnitude[j] | (maximum[4 * m + j] & {31{send_select[m]}});
      end
    end
  end

  // the compared entry is always rewritten, with the larger value
  logic [3:0][7:0] write_enable;

  for (genvar t = 0; t < 4; t++) begin : gen_bank
    logic [30:0] bank_data;

    assign bank_data = write_valid ? write_value : updated[t];

    for (genvar i = 0; i < 8; i++) begin : gen_entry
      wire [30:0] entry_q;

      assign write_enable[t][i] = compare_select_q[i] || (write_valid && write_channel == 5'(8*t + i));

      // One clock gate for each quarter of the entry's bits, all on the same enable. The entries are
      // placed bit-sliced beside the bank data that they take, so one entry's 31 registers span the
      // whole maxima block (about 55 x 120 um in run f3), and a single gate's leaves were long enough
      // that the wire set their clock slew (specification, section Clock tree). A quarter's registers
      // lie together, and its gate is placed among them.
      for (genvar q = 0; q < 4; q++) begin : gen_quarter
        localparam int Low = 8 * q;
        localparam int Width = (q == 3) ? 7 : 8;

        logic             quarter_clk;
        logic [Width-1:0] maximum_q;

        wge_clock_gate u_gate (
          .clk         (clk),
          .enable      (write_enable[t][i]),
          .test_enable (scan_en),
          .gated_clk   (quarter_clk)
        );

        always_ff @(posedge quarter_clk) begin
          maximum_q <= bank_data[Low +: Width];
        end

        assign entry_q[Low +: Width] = maximum_q;
      end

      assign maximum[8 * t + i] = entry_q;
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
