module kfec_fmgr (
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // configuration, held by the top
  input  logic [6:0]   cfg_n,
  input  logic [3:0]   cfg_p,

  // frame events from the ingress
  input  logic         sb_start,
  input  logic         sb_request,
  input  logic         sb_end,
  input  logic [1:0]   sb_status,
  input  logic         sb_erased,
  input  logic [1:0]   sb_group,
  input  logic [8:0]   sb_index,

  // coefficients of the next frame
  output logic         coef_valid,
  output logic         coef_tag_valid,
  output logic         coef_discard,
  output logic [1:0]   coef_group,
  output logic [8:0]   coef_index,
  output logic         coef_set,
  output logic         coef_first,
  output logic [2:0]   coef_codeword,
  output logic [63:0]  coef_value,

  // solved matrix
  output logic         mtx_valid,
  output logic [511:0] mtx_value,

  // drain commands
  output logic         drn_valid,
  output logic         drn_set,
  output logic [2:0]   drn_codeword,
  output logic [5:0]   drn_word,
  output logic [2:0]   drn_row,
  output logic         drn_first,
  output logic         drn_term,
  output logic         drn_last,

  // gathered recovered words
  input  logic         gat_valid,
  input  logic [127:0] gat_data,

  // event pulses for the counters
  output logic         sts_group_done,
  output logic         sts_recovered,
  output logic         sts_unrecovered,
  output logic         sts_uncorrectable,
  output logic         sts_crc_error,
  output logic         sts_discarded,

  // egress stream
  output logic [127:0] m_axis_tdata,
  output logic [14:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

endmodule
