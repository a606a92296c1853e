module kfec (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // ingress stream
  input  logic [127:0] s_axis_tdata,
  input  logic [14:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // egress stream
  output logic [127:0] m_axis_tdata,
  output logic [14:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // APB4 slave
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // resets
  logic clk_reset_n;
  logic ingress_reset_n;
  logic egress_reset_n;
  logic pclk_reset_n;

  kfec_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_reset_n)
  );

  // each stream gate has its own copy of the clk reset so that it can be
  // placed beside its pins; a copy may release a cycle apart from
  // u_clk_reset_sync, which is harmless because tready and the egress valid
  // stay low for many cycles after any release
  kfec_reset_sync u_ingress_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (ingress_reset_n)
  );

  kfec_reset_sync u_egress_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (egress_reset_n)
  );

  kfec_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_reset_n)
  );

  // registers and crossings
  logic [6:0]  hold_n;
  logic [3:0]  hold_p;
  logic        config_request;
  logic        config_acknowledge;
  logic        fetch_request;
  logic        fetch_acknowledge;
  logic        counter_request;
  logic [3:0]  counter_select;
  logic        counter_acknowledge;
  logic [31:0] counter_value;
  logic [6:0]  cfg_n;
  logic [3:0]  cfg_p;
  logic        config_held;

  kfec_regs u_regs (
    .pclk                (pclk),
    .presetn             (pclk_reset_n),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_word            (apb_paddr[11:2]),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .hold_n              (hold_n),
    .hold_p              (hold_p),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge),
    .fetch_request       (fetch_request),
    .fetch_acknowledge   (fetch_acknowledge),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_value       (counter_value)
  );

  kfec_config_copy u_config_copy (
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .hold_n             (hold_n),
    .hold_p             (hold_p),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .fetch_request      (fetch_request),
    .fetch_acknowledge  (fetch_acknowledge),
    .cfg_n              (cfg_n),
    .cfg_p              (cfg_p),
    .config_held        (config_held)
  );

  // ingress
  logic         tag_arrived;
  logic         tag_valid;
  logic         tag_discard;
  logic [1:0]   tag_group;
  logic [8:0]   tag_index;
  logic         beat_valid;
  logic         beat_first;
  logic         beat_erased;
  logic [5:0]   beat_word;
  logic [127:0] beat_data;
  logic         event_start;
  logic         event_request;
  logic         event_end;
  logic [1:0]   event_status;
  logic [1:0]   event_group;
  logic [8:0]   event_index;
  logic [6:0]   event_n;
  logic [3:0]   event_p;
  logic         count_received;
  logic         count_erased;
  logic         count_framing;
  logic         count_discarded;

  kfec_ingress u_ingress (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .gate_rst_n      (ingress_reset_n),
    .test_mode       (test_mode),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tready   (s_axis_tready),
    .config_held     (config_held),
    .cfg_n           (cfg_n),
    .cfg_p           (cfg_p),
    .tag_arrived     (tag_arrived),
    .tag_valid       (tag_valid),
    .tag_discard     (tag_discard),
    .tag_group       (tag_group),
    .tag_index       (tag_index),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_erased     (beat_erased),
    .beat_word       (beat_word),
    .beat_data       (beat_data),
    .event_start     (event_start),
    .event_request   (event_request),
    .event_end       (event_end),
    .event_status    (event_status),
    .event_group     (event_group),
    .event_index     (event_index),
    .event_n         (event_n),
    .event_p         (event_p),
    .count_received  (count_received),
    .count_erased    (count_erased),
    .count_framing   (count_framing),
    .count_discarded (count_discarded)
  );

  // ingress beats to the slices
  logic         ing_valid;
  logic         ing_first;
  logic         ing_erased;
  logic [5:0]   ing_word;
  logic [127:0] ing_data;

  kfec_distribution u_distribution (
    .clk         (clk),
    .rst_n       (clk_reset_n),
    .test_mode   (test_mode),
    .beat_valid  (beat_valid),
    .beat_first  (beat_first),
    .beat_erased (beat_erased),
    .beat_word   (beat_word),
    .beat_data   (beat_data),
    .ing_valid   (ing_valid),
    .ing_first   (ing_first),
    .ing_erased  (ing_erased),
    .ing_word    (ing_word),
    .ing_data    (ing_data)
  );

  // frame events to the frame manager; a start carries the copy of CONFIG
  // that the clk domain held as beat 0 of its frame was accepted, and the
  // frame manager takes n and p from it when that frame opens a group
  logic       sb_start;
  logic       sb_request;
  logic       sb_end;
  logic [1:0] sb_status;
  logic [1:0] sb_group;
  logic [8:0] sb_index;
  logic [6:0] sb_n;
  logic [3:0] sb_p;

  kfec_event_path u_event_path (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .test_mode     (test_mode),
    .event_start   (event_start),
    .event_request (event_request),
    .event_end     (event_end),
    .event_status  (event_status),
    .event_group   (event_group),
    .event_index   (event_index),
    .event_n       (event_n),
    .event_p       (event_p),
    .sb_start      (sb_start),
    .sb_request    (sb_request),
    .sb_end        (sb_end),
    .sb_status     (sb_status),
    .sb_group      (sb_group),
    .sb_index      (sb_index),
    .sb_n          (sb_n),
    .sb_p          (sb_p)
  );

  // coefficient packets to the slices, tags back to the ingress
  logic        packet_valid;
  logic        packet_tag_valid;
  logic        packet_discard;
  logic [1:0]  packet_group;
  logic [8:0]  packet_index;
  logic        packet_set;
  logic        packet_first;
  logic [2:0]  packet_codeword;
  logic [63:0] packet_value;
  logic        coef_valid;
  logic        coef_set;
  logic        coef_first;
  logic [2:0]  coef_codeword;
  logic [63:0] coef_value;

  // syndrome 0's coefficient is a^0 = 1 for every frame, so it is tied
  // here rather than carried along the spine
  assign coef_value[7:0] = 8'h01;

  kfec_coefficient_path u_coefficient_path (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .test_mode        (test_mode),
    .packet_valid     (packet_valid),
    .packet_tag_valid (packet_tag_valid),
    .packet_discard   (packet_discard),
    .packet_group     (packet_group),
    .packet_index     (packet_index),
    .packet_set       (packet_set),
    .packet_first     (packet_first),
    .packet_codeword  (packet_codeword),
    .packet_value     (packet_value[63:8]),
    .coef_valid       (coef_valid),
    .coef_set         (coef_set),
    .coef_first       (coef_first),
    .coef_codeword    (coef_codeword),
    .coef_value       (coef_value[63:8]),
    .tag_arrived      (tag_arrived),
    .tag_valid        (tag_valid),
    .tag_discard      (tag_discard),
    .tag_group        (tag_group),
    .tag_index        (tag_index)
  );

  // matrix and drain commands to the slices
  logic         matrix_valid;
  logic [511:0] matrix_value;
  logic         command_valid;
  logic         command_set;
  logic [2:0]   command_codeword;
  logic [5:0]   command_word;
  logic [2:0]   command_row;
  logic         command_first;
  logic         command_term;
  logic         command_last;
  logic         mtx_valid;
  logic [511:0] mtx_value;
  logic         drn_valid;
  logic         drn_set;
  logic [2:0]   drn_codeword;
  logic [5:0]   drn_word;
  logic [2:0]   drn_row;
  logic         drn_first;
  logic         drn_term;
  logic         drn_last;

  kfec_matrix_broadcast u_matrix_broadcast (
    .clk              (clk),
    .rst_n            (clk_reset_n),
    .test_mode        (test_mode),
    .matrix_valid     (matrix_valid),
    .matrix_value     (matrix_value),
    .command_valid    (command_valid),
    .command_set      (command_set),
    .command_codeword (command_codeword),
    .command_word     (command_word),
    .command_row      (command_row),
    .command_first    (command_first),
    .command_term     (command_term),
    .command_last     (command_last),
    .mtx_valid        (mtx_valid),
    .mtx_value        (mtx_value),
    .drn_valid        (drn_valid),
    .drn_set          (drn_set),
    .drn_codeword     (drn_codeword),
    .drn_word         (drn_word),
    .drn_row          (drn_row),
    .drn_first        (drn_first),
    .drn_term         (drn_term),
    .drn_last         (drn_last)
  );

  // recovered lanes to the frame manager
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         gat_valid;
  logic [127:0] gat_data;

  kfec_gather u_gather (
    .clk       (clk),
    .rst_n     (clk_reset_n),
    .test_mode (test_mode),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .gat_valid (gat_valid),
    .gat_data  (gat_data)
  );

  // column slices
  kfec_slice u_slice0 (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_erased    (ing_erased),
    .ing_word      (ing_word),
    .ing_data      (ing_data[31:0]),
    .coef_valid    (coef_valid),
    .coef_set      (coef_set),
    .coef_first    (coef_first),
    .coef_codeword (coef_codeword),
    .coef_value    (coef_value),
    .mtx_valid     (mtx_valid),
    .mtx_value     (mtx_value),
    .drn_valid     (drn_valid),
    .drn_set       (drn_set),
    .drn_codeword  (drn_codeword),
    .drn_word      (drn_word),
    .drn_row       (drn_row),
    .drn_first     (drn_first),
    .drn_term      (drn_term),
    .drn_last      (drn_last),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data[31:0])
  );

  kfec_slice u_slice1 (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_erased    (ing_erased),
    .ing_word      (ing_word),
    .ing_data      (ing_data[63:32]),
    .coef_valid    (coef_valid),
    .coef_set      (coef_set),
    .coef_first    (coef_first),
    .coef_codeword (coef_codeword),
    .coef_value    (coef_value),
    .mtx_valid     (mtx_valid),
    .mtx_value     (mtx_value),
    .drn_valid     (drn_valid),
    .drn_set       (drn_set),
    .drn_codeword  (drn_codeword),
    .drn_word      (drn_word),
    .drn_row       (drn_row),
    .drn_first     (drn_first),
    .drn_term      (drn_term),
    .drn_last      (drn_last),
    .rec_valid     (),
    .rec_data      (rec_data[63:32])
  );

  kfec_slice u_slice2 (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_erased    (ing_erased),
    .ing_word      (ing_word),
    .ing_data      (ing_data[95:64]),
    .coef_valid    (coef_valid),
    .coef_set      (coef_set),
    .coef_first    (coef_first),
    .coef_codeword (coef_codeword),
    .coef_value    (coef_value),
    .mtx_valid     (mtx_valid),
    .mtx_value     (mtx_value),
    .drn_valid     (drn_valid),
    .drn_set       (drn_set),
    .drn_codeword  (drn_codeword),
    .drn_word      (drn_word),
    .drn_row       (drn_row),
    .drn_first     (drn_first),
    .drn_term      (drn_term),
    .drn_last      (drn_last),
    .rec_valid     (),
    .rec_data      (rec_data[95:64])
  );

  kfec_slice u_slice3 (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (),
    .ing_valid     (ing_valid),
    .ing_first     (ing_first),
    .ing_erased    (ing_erased),
    .ing_word      (ing_word),
    .ing_data      (ing_data[127:96]),
    .coef_valid    (coef_valid),
    .coef_set      (coef_set),
    .coef_first    (coef_first),
    .coef_codeword (coef_codeword),
    .coef_value    (coef_value),
    .mtx_valid     (mtx_valid),
    .mtx_value     (mtx_value),
    .drn_valid     (drn_valid),
    .drn_set       (drn_set),
    .drn_codeword  (drn_codeword),
    .drn_word      (drn_word),
    .drn_row       (drn_row),
    .drn_first     (drn_first),
    .drn_term      (drn_term),
    .drn_last      (drn_last),
    .rec_valid     (),
    .rec_data      (rec_data[127:96])
  );

  // frame manager
  logic       sts_group_done;
  logic       sts_recovered;
  logic       sts_unrecovered;
  logic       sts_uncorrectable;
  logic       sts_crc_error;
  logic       sts_discarded;
  logic       egress_valid;

  kfec_fmgr u_fmgr (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (),
    .cfg_n             (sb_n),
    .cfg_p             (sb_p),
    .sb_start          (sb_start),
    .sb_request        (sb_request),
    .sb_end            (sb_end),
    .sb_status         (sb_status),
    .sb_group          (sb_group),
    .sb_index          (sb_index),
    .coef_valid        (packet_valid),
    .coef_tag_valid    (packet_tag_valid),
    .coef_discard      (packet_discard),
    .coef_group        (packet_group),
    .coef_index        (packet_index),
    .coef_set          (packet_set),
    .coef_first        (packet_first),
    .coef_codeword     (packet_codeword),
    .coef_value        (packet_value),
    .mtx_valid         (matrix_valid),
    .mtx_value         (matrix_value),
    .drn_valid         (command_valid),
    .drn_set           (command_set),
    .drn_codeword      (command_codeword),
    .drn_word          (command_word),
    .drn_row           (command_row),
    .drn_first         (command_first),
    .drn_term          (command_term),
    .drn_last          (command_last),
    .gat_valid         (gat_valid),
    .gat_data          (gat_data),
    .sts_group_done    (sts_group_done),
    .sts_recovered     (sts_recovered),
    .sts_unrecovered   (sts_unrecovered),
    .sts_uncorrectable (sts_uncorrectable),
    .sts_crc_error     (sts_crc_error),
    .sts_discarded     (sts_discarded),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tvalid     (egress_valid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (m_axis_tready)
  );

  // egress valid gated by the synchronized reset
  assign m_axis_tvalid = egress_valid && egress_reset_n;

  // counters
  kfec_counters u_counters (
    .clk                 (clk),
    .rst_n               (clk_reset_n),
    .test_mode           (test_mode),
    .count_received      (count_received),
    .count_erased        (count_erased),
    .count_framing       (count_framing),
    .count_discarded     (count_discarded),
    .sts_group_done      (sts_group_done),
    .sts_recovered       (sts_recovered),
    .sts_unrecovered     (sts_unrecovered),
    .sts_uncorrectable   (sts_uncorrectable),
    .sts_crc_error       (sts_crc_error),
    .sts_discarded       (sts_discarded),
    .counter_request     (counter_request),
    .counter_select      (counter_select),
    .counter_acknowledge (counter_acknowledge),
    .counter_value       (counter_value)
  );

  // the chains are stitched by the scan flow
  assign scan_out = 8'd0;

endmodule
