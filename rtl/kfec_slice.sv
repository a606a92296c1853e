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

endmodule
