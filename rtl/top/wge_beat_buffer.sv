module wge_beat_buffer #(
  parameter int WORDS = 8,
  parameter int WORD_WIDTH = 32,
  parameter int TAG_WIDTH = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  output logic                        ready,
  input  logic                        load,
  input  logic [WORDS*WORD_WIDTH-1:0] load_data,
  input  logic [TAG_WIDTH-1:0]        load_tag,
  output logic                        word_valid,
  output logic                        word_last,
  output logic [$clog2(WORDS)-1:0]    word_index,
  output logic [WORD_WIDTH-1:0]       word_data,
  output logic [TAG_WIDTH-1:0]        word_tag
);

  localparam int INDEX_WIDTH = $clog2(WORDS);

  logic                   busy_q;
  logic [WORDS-1:0]       select_q;
  logic [WORD_WIDTH-1:0]  words_q [WORDS];
  logic [TAG_WIDTH-1:0]   tag_q;
  logic                   load_clk;

  // a new beat may load in the cycle that sends the last word
  assign word_last = select_q[WORDS-1];
  assign ready = !busy_q || word_last;

  assign word_valid = busy_q;
  assign word_tag = tag_q;

  // one-hot word select
  always_comb begin
    word_data = '0;
    word_index = '0;
    for (int n = 0; n < WORDS; n++) begin
      word_data = word_data | (words_q[n] & {WORD_WIDTH{select_q[n]}});
      word_index = word_index | (INDEX_WIDTH'(n) & {INDEX_WIDTH{select_q[n]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      select_q <= WORDS'(1);
    end else if (load) begin
      busy_q <= 1'b1;
      select_q <= WORDS'(1);
    end else if (busy_q) begin
      busy_q <= !word_last;
      select_q <= {select_q[WORDS-2:0], select_q[WORDS-1]};
    end
  end

  wge_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    for (int n = 0; n < WORDS; n++) begin
      words_q[n] <= load_data[n*WORD_WIDTH +: WORD_WIDTH];
    end
    tag_q <= load_tag;
  end

endmodule
