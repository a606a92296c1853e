module kfec_slice (
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ingress beats
  input  logic         ing_valid,
  input  logic         ing_first,
  input  logic         ing_erased,
  input  logic [5:0]   ing_word,
  input  logic [31:0]  ing_data,

  // coefficients of the next frame
  input  logic         coef_valid,
  input  logic         coef_set,
  input  logic         coef_first,
  input  logic [2:0]   coef_codeword,
  input  logic [63:0]  coef_value,

  // solved matrix
  input  logic         mtx_valid,
  input  logic [511:0] mtx_value,

  // drain commands
  input  logic         drn_valid,
  input  logic         drn_set,
  input  logic [2:0]   drn_codeword,
  input  logic [5:0]   drn_word,
  input  logic [2:0]   drn_row,
  input  logic         drn_first,
  input  logic         drn_term,
  input  logic         drn_last,

  // recovered bytes
  output logic         rec_valid,
  output logic [31:0]  rec_data
);

  // reset: registered once, then used synchronously
  logic rst_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  // scan: chains are stitched by the flow
  assign scan_out = 8'd0 & {8{scan_en}};

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_unused;
  assign scan_unused = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // port registers
  logic         ing_valid_q;
  logic         ing_first_q;
  logic         ing_erased_q;
  logic [5:0]   ing_word_q;
  logic [31:0]  ing_data_q;
  logic         coef_valid_q;
  logic         coef_set_q;
  logic         coef_first_q;
  logic [2:0]   coef_codeword_q;
  logic [63:0]  coef_value_q;
  logic         mtx_valid_q;
  logic [511:0] mtx_value_q;
  logic         drn_valid_q;
  logic         drn_set_q;
  logic [2:0]   drn_codeword_q;
  logic [5:0]   drn_word_q;
  logic [2:0]   drn_row_q;
  logic         drn_first_q;
  logic         drn_term_q;
  logic         drn_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ing_valid_q <= 1'b0;
      coef_valid_q <= 1'b0;
      mtx_valid_q <= 1'b0;
      drn_valid_q <= 1'b0;
    end else begin
      ing_valid_q <= ing_valid;
      coef_valid_q <= coef_valid;
      mtx_valid_q <= mtx_valid;
      drn_valid_q <= drn_valid;
    end
  end

  always_ff @(posedge clk) begin
    ing_first_q <= ing_first;
    ing_erased_q <= ing_erased;
    ing_word_q <= ing_word;
    ing_data_q <= ing_data;
    coef_set_q <= coef_set;
    coef_first_q <= coef_first;
    coef_codeword_q <= coef_codeword;
    coef_value_q <= coef_value;
    mtx_value_q <= mtx_value;
    drn_set_q <= drn_set;
    drn_codeword_q <= drn_codeword;
    drn_word_q <= drn_word;
    drn_row_q <= drn_row;
    drn_first_q <= drn_first;
    drn_term_q <= drn_term;
    drn_last_q <= drn_last;
  end

  // coefficients: next and current packet; beat 0 uses the next one
  logic next_coef_clk;
  logic current_coef_clk;

  kfec_clock_gate u_next_coef_gate (
    .clk         (clk),
    .enable      (coef_valid_q | rst),
    .test_enable (test_mode),
    .gated_clk   (next_coef_clk)
  );

  kfec_clock_gate u_current_coef_gate (
    .clk         (clk),
    .enable      ((ing_valid_q & ing_first_q) | rst),
    .test_enable (test_mode),
    .gated_clk   (current_coef_clk)
  );

  logic         next_set;
  logic         next_first;
  logic [2:0]   next_codeword;
  logic [63:0]  next_value;
  logic         current_set;
  logic         current_first;
  logic [2:0]   current_codeword;
  logic [63:0]  current_value;

  always_ff @(posedge next_coef_clk) begin
    next_set <= coef_set_q;
    next_first <= coef_first_q;
    next_codeword <= coef_codeword_q;
    next_value <= coef_value_q;
  end

  always_ff @(posedge current_coef_clk) begin
    current_set <= next_set;
    current_first <= next_first;
    current_codeword <= next_codeword;
    current_value <= next_value;
  end

  logic         beat_set;
  logic         beat_first;
  logic [2:0]   beat_codeword;
  logic [63:0]  beat_coef;
  logic         beat_accumulate;
  logic [7:0]   beat_addr;

  assign beat_set = ing_first_q ? next_set : current_set;
  assign beat_first = ing_first_q ? next_first : current_first;
  assign beat_codeword = ing_first_q ? next_codeword : current_codeword;
  assign beat_coef = ing_first_q ? next_value : current_value;
  assign beat_accumulate = ing_valid_q & ~ing_erased_q;
  assign beat_addr = {beat_codeword, ing_word_q[5:1]};

  // the two memory sets
  logic [7:0]   drn_addr;
  logic [255:0] set_even [2];
  logic [255:0] set_odd [2];

  assign drn_addr = {drn_codeword_q, drn_word_q[5:1]};

  for (genvar set = 0; set < 2; set++) begin : g_set
    kfec_slice_set u_set (
      .clk        (clk),
      .rst        (rst),
      .test_mode  (test_mode),
      .beat_valid (beat_accumulate & (beat_set == set[0])),
      .beat_first (beat_first),
      .beat_addr  (beat_addr),
      .beat_bank  (ing_word_q[0]),
      .beat_data  (ing_data_q),
      .beat_coef  (beat_coef),
      .drn_read   (drn_valid_q & (drn_set_q == set[0])),
      .drn_addr   (drn_addr),
      .drn_bank   (drn_word_q[0]),
      .rd_even    (set_even[set]),
      .rd_odd     (set_odd[set])
    );
  end

  // drain
  kfec_slice_drain u_drain (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .drn_valid (drn_valid_q),
    .drn_set   (drn_set_q),
    .drn_bank  (drn_word_q[0]),
    .drn_row   (drn_row_q),
    .drn_first (drn_first_q),
    .drn_term  (drn_term_q),
    .drn_last  (drn_last_q),
    .mtx_valid (mtx_valid_q),
    .mtx_value (mtx_value_q),
    .set0_even (set_even[0]),
    .set0_odd  (set_odd[0]),
    .set1_even (set_even[1]),
    .set1_odd  (set_odd[1]),
    .rec_valid (rec_valid),
    .rec_data  (rec_data)
  );

endmodule
