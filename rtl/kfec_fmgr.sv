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

  // reset, registered before use
  logic reset_n_first;
  logic reset_n_second;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_first <= rst_n;
    reset_n_second <= reset_n_first;
  end

  assign reset = !reset_n_second;

  // port registers
  logic         start_in;
  logic         request_in;
  logic         end_in;
  logic [1:0]   status_in;
  logic [1:0]   group_in;
  logic [8:0]   index_in;
  logic [6:0]   length_in;
  logic [3:0]   parity_in;
  logic         gather_valid_in;
  logic [127:0] gather_data_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_in <= 1'b0;
      request_in <= 1'b0;
      end_in <= 1'b0;
      gather_valid_in <= 1'b0;
    end else begin
      start_in <= sb_start;
      request_in <= sb_request;
      end_in <= sb_end;
      gather_valid_in <= gat_valid;
    end
  end

  always_ff @(posedge clk) begin
    status_in <= sb_status;
    group_in <= sb_group;
    index_in <= sb_index;
    length_in <= cfg_n;
    parity_in <= cfg_p;
    gather_data_in <= gat_data;
  end

  // chains are stitched by the flow
  assign scan_out = 8'd0;

  // frame events and group rules
  logic            packet_valid;
  logic            packet_tag_valid;
  logic            packet_discard;
  logic [1:0]      packet_group;
  logic [8:0]      packet_index;
  logic            packet_set;
  logic            packet_first;
  logic            packet_opens;
  logic            map_write;
  logic            map_framing;
  logic            map_set;
  logic [8:0]      map_index;
  logic            map_clear;
  logic            map_clear_set;
  logic [1:0]      set_free;
  logic [1:0]      set_active;
  logic [1:0]      set_open;
  logic [1:0]      set_drain_ready;
  logic [1:0][6:0] set_n;
  logic [1:0][3:0] set_p;
  logic [1:0][1:0] set_group;
  logic [1:0][9:0] set_ended;
  logic            drain_start;
  logic            drain_release;
  logic            drain_set;

  kfec_fmgr_group u_group (
    .clk              (clk),
    .reset            (reset),
    .cfg_n            (length_in),
    .cfg_p            (parity_in),
    .event_start      (start_in),
    .event_request    (request_in),
    .event_end        (end_in),
    .event_status     (status_in),
    .event_group      (group_in),
    .event_index      (index_in),
    .drain_start      (drain_start),
    .drain_release    (drain_release),
    .drain_set        (drain_set),
    .packet_valid     (packet_valid),
    .packet_tag_valid (packet_tag_valid),
    .packet_discard   (packet_discard),
    .packet_group     (packet_group),
    .packet_index     (packet_index),
    .packet_set       (packet_set),
    .packet_first     (packet_first),
    .packet_opens     (packet_opens),
    .map_write        (map_write),
    .map_framing      (map_framing),
    .map_set          (map_set),
    .map_index        (map_index),
    .map_clear        (map_clear),
    .map_clear_set    (map_clear_set),
    .set_free         (set_free),
    .set_active       (set_active),
    .set_open         (set_open),
    .set_drain_ready  (set_drain_ready),
    .set_n            (set_n),
    .set_p            (set_p),
    .set_group        (set_group),
    .set_ended        (set_ended),
    .sts_discarded    (sts_discarded)
  );

  // coefficient packets
  kfec_fmgr_coef u_coef (
    .clk              (clk),
    .reset            (reset),
    .packet_valid     (packet_valid),
    .packet_tag_valid (packet_tag_valid),
    .packet_discard   (packet_discard),
    .packet_group     (packet_group),
    .packet_index     (packet_index),
    .packet_set       (packet_set),
    .packet_first     (packet_first),
    .packet_opens     (packet_opens),
    .set_free         (set_free),
    .coef_valid       (coef_valid),
    .coef_tag_valid   (coef_tag_valid),
    .coef_discard     (coef_discard),
    .coef_group       (coef_group),
    .coef_index       (coef_index),
    .coef_set         (coef_set),
    .coef_first       (coef_first),
    .coef_codeword    (coef_codeword),
    .coef_value       (coef_value)
  );

  // erasure maps
  logic [15:0] read_select;
  logic [63:0] read_received;
  logic [63:0] read_framing;

  kfec_fmgr_maps u_maps (
    .clk           (clk),
    .write_valid   (map_write),
    .write_framing (map_framing),
    .write_set     (map_set),
    .write_index   (map_index),
    .clear_valid   (map_clear),
    .clear_set     (map_clear_set),
    .read_select   (read_select),
    .read_received (read_received),
    .read_framing  (read_framing)
  );

  // solver
  logic            result_room;
  logic            matrix_free;
  logic            result_valid;
  logic            result_drain;
  logic            result_last;
  logic [2:0]      result_codeword;
  logic [3:0]      result_count;
  logic [7:0][5:0] result_positions;
  logic [7:0]      result_framing;

  kfec_fmgr_solver u_solver (
    .clk               (clk),
    .reset             (reset),
    .test_mode         (test_mode),
    .set_active        (set_active),
    .set_open          (set_open),
    .set_n             (set_n),
    .set_p             (set_p),
    .set_ended         (set_ended),
    .map_select        (read_select),
    .map_received      (read_received),
    .map_framing       (read_framing),
    .result_room       (result_room),
    .matrix_free       (matrix_free),
    .result_valid      (result_valid),
    .result_drain      (result_drain),
    .result_last       (result_last),
    .result_codeword   (result_codeword),
    .result_count      (result_count),
    .result_positions  (result_positions),
    .result_framing    (result_framing),
    .mtx_valid         (mtx_valid),
    .mtx_value         (mtx_value),
    .sts_uncorrectable (sts_uncorrectable)
  );

  // drain sequencer
  logic       credit_return;
  logic       alloc_valid;
  logic [2:0] alloc_slot;
  logic [1:0] alloc_group;
  logic [8:0] alloc_index;
  logic       alloc_data;

  kfec_fmgr_drain u_drain (
    .clk              (clk),
    .reset            (reset),
    .set_drain_ready  (set_drain_ready),
    .set_n            (set_n),
    .set_p            (set_p),
    .set_group        (set_group),
    .drain_start      (drain_start),
    .drain_release    (drain_release),
    .drain_set        (drain_set),
    .result_valid     (result_valid),
    .result_drain     (result_drain),
    .result_last      (result_last),
    .result_codeword  (result_codeword),
    .result_count     (result_count),
    .result_positions (result_positions),
    .result_framing   (result_framing),
    .result_room      (result_room),
    .matrix_free      (matrix_free),
    .credit_return    (credit_return),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_group      (alloc_group),
    .alloc_index      (alloc_index),
    .alloc_data       (alloc_data),
    .drn_valid        (drn_valid),
    .drn_set          (drn_set),
    .drn_codeword     (drn_codeword),
    .drn_word         (drn_word),
    .drn_row          (drn_row),
    .drn_first        (drn_first),
    .drn_term         (drn_term),
    .drn_last         (drn_last),
    .sts_unrecovered  (sts_unrecovered),
    .sts_group_done   (sts_group_done)
  );

  // egress buffer and stream
  kfec_fmgr_egress u_egress (
    .clk           (clk),
    .reset         (reset),
    .test_mode     (test_mode),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_group   (alloc_group),
    .alloc_index   (alloc_index),
    .alloc_data    (alloc_data),
    .gather_valid  (gather_valid_in),
    .gather_data   (gather_data_in),
    .credit_return (credit_return),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .sts_recovered (sts_recovered),
    .sts_crc_error (sts_crc_error)
  );

endmodule
