module kfec_slice_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // port registers of the slice
  input  logic         drn_valid,
  input  logic         drn_set,
  input  logic         drn_bank,
  input  logic [2:0]   drn_row,
  input  logic         drn_first,
  input  logic         drn_term,
  input  logic         drn_last,
  input  logic         mtx_valid,
  input  logic [511:0] mtx_value,

  // read data of both sets
  input  logic [255:0] set0_even,
  input  logic [255:0] set0_odd,
  input  logic [255:0] set1_even,
  input  logic [255:0] set1_odd,

  output logic         rec_valid,
  output logic [31:0]  rec_data
);

  import kfec_pkg::TERMS;

  // valid bits
  logic s1_valid;
  logic s2_valid;
  logic s2_last;
  logic s3_valid;
  logic s3_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      s1_valid <= drn_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      rec_valid <= s3_valid & s3_last;
    end
  end

  // clock gates, open during reset
  logic next_clk;
  logic current_clk;
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;
  logic s4_clk;

  kfec_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (mtx_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (next_clk)
  );

  kfec_clock_gate u_current_gate (
    .clk         (clk),
    .enable      ((drn_valid & drn_first) | rst),
    .test_enable (test_mode),
    .gated_clk   (current_clk)
  );

  kfec_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (drn_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (s1_clk)
  );

  kfec_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (s2_clk)
  );

  kfec_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (s3_clk)
  );

  kfec_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (s4_clk)
  );

  // matrix: M[m][j] at [64m+8j +: 8]
  logic [511:0] next_matrix;
  logic [511:0] current_matrix;

  always_ff @(posedge next_clk) begin
    next_matrix <= mtx_value;
  end

  always_ff @(posedge current_clk) begin
    current_matrix <= next_matrix;
  end

  // stage 1
  logic [3:0] s1_source;  // one-hot {set1 odd, set1 even, set0 odd, set0 even}
  logic [7:0] s1_row;     // one-hot row of the matrix
  logic       s1_term;
  logic       s1_last;

  always_ff @(posedge s1_clk) begin
    s1_source <= {drn_set & drn_bank, drn_set & ~drn_bank,
                  ~drn_set & drn_bank, ~drn_set & ~drn_bank};
    s1_row <= 8'd1 << drn_row;
    s1_term <= drn_term;
    s1_last <= drn_last;
  end

  // stage 2: the term group of the word and of the row
  logic [255:0] read_word;
  logic [63:0]  row;
  logic [32*TERMS-1:0]     term_syndromes;  // lane l, term t at [8*(TERMS*l+t) +: 8]
  logic [8*TERMS-1:0]      term_matrix;

  assign read_word = (set0_even & {256{s1_source[0]}})
                   | (set0_odd & {256{s1_source[1]}})
                   | (set1_even & {256{s1_source[2]}})
                   | (set1_odd & {256{s1_source[3]}});

  always_comb begin
    row = 64'd0;
    for (int m = 0; m < 8; m++) begin
      row = row | (current_matrix[64*m +: 64] & {64{s1_row[m]}});
    end
  end

  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      if (TERMS + t < 8) begin
        term_matrix[8*t +: 8] = s1_term ? row[8*(TERMS+t) +: 8] : row[8*t +: 8];
        for (int lane = 0; lane < 4; lane++) begin
          term_syndromes[8*(TERMS*lane+t) +: 8] = s1_term ? read_word[64*lane + 8*(TERMS+t) +: 8]
                                                   : read_word[64*lane + 8*t +: 8];
        end
      end else begin
        // no such term in the second group: its matrix byte is zero
        term_matrix[8*t +: 8] = s1_term ? 8'd0 : row[8*t +: 8];
        for (int lane = 0; lane < 4; lane++) begin
          term_syndromes[8*(TERMS*lane+t) +: 8] = read_word[64*lane + 8*t +: 8];
        end
      end
    end
  end

  logic [32*TERMS-1:0]     s2_syndromes;
  logic [8*TERMS-1:0]      s2_matrix;
  logic                    s2_start;

  always_ff @(posedge s2_clk) begin
    s2_syndromes <= term_syndromes;
    s2_matrix <= term_matrix;
    s2_start <= ~s1_term;
    s2_last <= s1_last;
  end

  // stage 3: carry-less products, summed over the terms (the reduction
  // modulo the field polynomial is linear, so it is done once on the sum)
  function automatic logic [14:0] clmul(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    product = 15'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      product = product ^ (({7'd0, a} << bit_index) & {15{b[bit_index]}});
    end
    return product;
  endfunction

  function automatic logic [7:0] reduce(input logic [14:0] product);
    logic [14:0] remainder;
    remainder = product;
    for (int bit_index = 14; bit_index >= 8; bit_index--) begin
      remainder = remainder ^ (({6'd0, 1'b1, kfec_pkg::GF_POLY} << (bit_index - 8))
                               & {15{remainder[bit_index]}});
    end
    return remainder[7:0];
  endfunction

  logic [59:0] term_sum;  // lane l at [15l +: 15]

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      term_sum[15*lane +: 15] = 15'd0;
      for (int t = 0; t < TERMS; t++) begin
        term_sum[15*lane +: 15] = term_sum[15*lane +: 15]
                                ^ clmul(s2_matrix[8*t +: 8], s2_syndromes[8*(TERMS*lane+t) +: 8]);
      end
    end
  end

  logic [59:0] s3_sum;
  logic        s3_start;

  always_ff @(posedge s3_clk) begin
    s3_sum <= term_sum;
    s3_start <= s2_start;
    s3_last <= s2_last;
  end

  // stage 4: reduce, accumulate the term groups of the word
  logic [31:0] reduced;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      reduced[8*lane +: 8] = reduce(s3_sum[15*lane +: 15]);
    end
  end

  always_ff @(posedge s4_clk) begin
    rec_data <= (s3_start ? 32'd0 : rec_data) ^ reduced;
  end

endmodule
