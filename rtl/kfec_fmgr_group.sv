module kfec_fmgr_group (
  input  logic            clk,
  input  logic            reset,

  input  logic [6:0]      cfg_n,
  input  logic [3:0]      cfg_p,

  input  logic            event_start,
  input  logic            event_request,
  input  logic            event_end,
  input  logic [1:0]      event_status,
  input  logic [1:0]      event_group,
  input  logic [8:0]      event_index,

  input  logic            drain_start,
  input  logic            drain_release,
  input  logic            drain_set,

  output logic            packet_valid,
  output logic            packet_tag_valid,
  output logic            packet_discard,
  output logic [1:0]      packet_group,
  output logic [8:0]      packet_index,
  output logic            packet_set,
  output logic            packet_first,
  output logic            packet_opens,

  output logic            map_write,
  output logic            map_framing,
  output logic            map_set,
  output logic [8:0]      map_index,
  output logic            map_clear,
  output logic            map_clear_set,

  output logic [1:0]      set_free,
  output logic [1:0]      set_active,
  output logic [1:0]      set_open,
  output logic [1:0]      set_drain_ready,
  output logic [1:0][6:0] set_n,
  output logic [1:0][3:0] set_p,
  output logic [1:0][1:0] set_group,
  output logic [1:0][9:0] set_ended,

  output logic            sts_discarded
);

  import kfec_pkg::STATUS_INTACT;
  import kfec_pkg::STATUS_ERASED;
  import kfec_pkg::STATUS_FRAMING;

  localparam logic [1:0] SET_FREE = 2'd0;
  localparam logic [1:0] SET_OPEN = 2'd1;
  localparam logic [1:0] SET_CLOSED = 2'd2;
  localparam logic [1:0] SET_DRAINING = 2'd3;

  // open group
  logic       group_open;
  logic [1:0] group_number;
  logic       group_set;
  logic [8:0] group_last;
  logic [7:0] first_done;

  // frame that started last
  logic       frame_accepted;
  logic       frame_set;
  logic [8:0] frame_index;
  logic       frame_final;

  // expected next frame
  logic       expect_valid;
  logic [1:0] expect_group;
  logic [8:0] expect_index;
  logic       expect_opens;

  // a request waits one cycle so that an end event in its cycle is applied first
  logic       request_pending;
  logic [1:0] request_group;
  logic [8:0] request_index;

  // end event applied to the maps
  logic       end_stage_valid;
  logic [1:0] end_stage_status;
  logic       end_stage_set;
  logic [8:0] end_stage_index;

  logic [1:0][1:0] set_state;
  logic [1:0][4:0] set_quiet;
  logic [1:0][8:0] set_final;

  // group rules, for the tag of a start and for the tag of the waiting request
  logic [8:0] open_final;
  logic [8:0] config_final;
  logic       evaluate_request;

  assign open_final = set_final[group_set];
  assign config_final = {cfg_n[5:0] - 6'd1, 3'b111};
  assign evaluate_request = request_pending && !event_start;

  logic       tag_same;
  logic       tag_opens;
  logic       tag_accept;
  logic       tag_set;
  logic       tag_final;
  logic       start_closes;
  logic       start_accept;
  logic       start_discard;

  assign tag_same = group_open && (event_group == group_number);
  assign tag_opens = !tag_same && (event_index == 9'd0);
  assign tag_accept = tag_same ? ((event_index > group_last) && (event_index <= open_final)) : tag_opens;
  assign tag_set = tag_opens ? !group_set : group_set;
  assign tag_final = tag_opens ? (event_index == config_final) : (event_index == open_final);

  assign start_closes = event_start && group_open && !tag_same;
  assign start_accept = event_start && tag_accept;
  assign start_discard = event_start && !tag_accept;

  logic       request_same;
  logic       request_opens;
  logic       request_accept;
  logic       request_set;
  logic       request_first;

  assign request_same = group_open && (request_group == group_number);
  assign request_opens = !request_same && (request_index == 9'd0);
  assign request_accept = request_same ? ((request_index > group_last) && (request_index <= open_final)) : request_opens;
  assign request_set = request_opens ? !group_set : group_set;
  assign request_first = request_opens || !first_done[request_index[2:0]];

  // an end in the cycle of a start belongs to that start
  logic       end_accepted;
  logic       end_set;
  logic [8:0] end_index;
  logic       end_final;
  logic       end_hit;
  logic       end_close;
  logic       end_intact;

  assign end_accepted = event_start ? tag_accept : frame_accepted;
  assign end_set = event_start ? tag_set : frame_set;
  assign end_index = event_start ? event_index : frame_index;
  assign end_final = event_start ? tag_final : frame_final;
  assign end_hit = event_end && end_accepted;
  assign end_close = end_hit && end_final;
  assign end_intact = end_hit && (event_status == STATUS_INTACT);

  // prediction after a start
  logic [8:0] next_index;
  logic       predict_valid;
  logic [1:0] predict_group;
  logic [8:0] predict_index;
  logic       predict_opens;
  logic       predict_set;
  logic       predict_first;

  assign next_index = event_index + 9'd1;

  always_comb begin
    if (tag_accept && tag_final) begin
      predict_valid = 1'b1;
      predict_group = event_group + 2'd1;
      predict_index = 9'd0;
      predict_opens = 1'b1;
      predict_set = !tag_set;
      predict_first = 1'b1;
    end else if (tag_accept) begin
      predict_valid = 1'b1;
      predict_group = event_group;
      predict_index = next_index;
      predict_opens = 1'b0;
      predict_set = tag_set;
      predict_first = tag_opens || !first_done[next_index[2:0]];
    end else begin
      predict_valid = expect_valid && !start_closes;
      predict_group = expect_group;
      predict_index = expect_index;
      predict_opens = expect_opens;
      predict_set = expect_opens ? !group_set : group_set;
      predict_first = expect_opens || !first_done[expect_index[2:0]];
    end
  end

  // coefficient packet
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_valid <= 1'b0;
    end else begin
      packet_valid <= event_start || evaluate_request;
    end
  end

  always_ff @(posedge clk) begin
    if (event_start) begin
      packet_tag_valid <= predict_valid;
      packet_discard <= 1'b0;
      packet_group <= predict_group;
      packet_index <= predict_index;
      packet_set <= predict_set;
      packet_first <= predict_first;
      packet_opens <= predict_opens;
    end else if (evaluate_request) begin
      packet_tag_valid <= 1'b1;
      packet_discard <= !request_accept;
      packet_group <= request_group;
      packet_index <= request_index;
      packet_set <= request_set;
      packet_first <= request_first;
      packet_opens <= request_accept && request_opens;
    end
  end

  // waiting request
  always_ff @(posedge clk) begin
    if (reset) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= event_request || (request_pending && event_start);
    end
  end

  always_ff @(posedge clk) begin
    if (event_request) begin
      request_group <= event_group;
      request_index <= event_index;
    end
  end

  // group state
  always_ff @(posedge clk) begin
    if (reset) begin
      group_open <= 1'b0;
      group_number <= 2'd0;
      group_set <= 1'b1;
      group_last <= 9'd0;
      first_done <= 8'd0;
    end else begin
      if (start_accept) begin
        group_open <= 1'b1;
        group_last <= event_index;
      end else if (start_closes) begin
        group_open <= 1'b0;
      end
      if (start_accept && tag_opens) begin
        group_number <= event_group;
        group_set <= tag_set;
      end
      if (end_close) begin
        group_open <= 1'b0;
      end
      for (int c = 0; c < 8; c++) begin
        if (end_intact && (end_index[2:0] == c[2:0])) begin
          first_done[c] <= 1'b1;
        end else if (start_accept && tag_opens) begin
          first_done[c] <= 1'b0;
        end
      end
    end
  end

  // frame in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_accepted <= 1'b0;
    end else if (event_start) begin
      frame_accepted <= tag_accept && !event_end;
    end else if (event_end) begin
      frame_accepted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (event_start) begin
      frame_set <= tag_set;
      frame_index <= event_index;
      frame_final <= tag_final;
    end
  end

  // expected next frame
  always_ff @(posedge clk) begin
    if (reset) begin
      expect_valid <= 1'b0;
      expect_group <= 2'd0;
      expect_index <= 9'd0;
      expect_opens <= 1'b0;
    end else if (event_start) begin
      expect_valid <= predict_valid;
      expect_group <= predict_group;
      expect_index <= predict_index;
      expect_opens <= predict_opens;
    end
  end

  // discarded frames
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_discarded <= 1'b0;
    end else begin
      sts_discarded <= start_discard;
    end
  end

  // end events reach the maps one cycle later
  always_ff @(posedge clk) begin
    if (reset) begin
      end_stage_valid <= 1'b0;
    end else begin
      end_stage_valid <= end_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (end_hit) begin
      end_stage_status <= event_status;
      end_stage_set <= end_set;
      end_stage_index <= end_index;
    end
  end

  assign map_write = end_stage_valid && (end_stage_status != STATUS_ERASED);
  assign map_framing = (end_stage_status == STATUS_FRAMING);
  assign map_set = end_stage_set;
  assign map_index = end_stage_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_clear <= 1'b0;
    end else begin
      map_clear <= start_accept && tag_opens;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept && tag_opens) begin
      map_clear_set <= tag_set;
    end
  end

  // memory sets
  always_ff @(posedge clk) begin
    if (reset) begin
      set_state <= {SET_FREE, SET_FREE};
      set_ended <= '0;
      set_quiet <= {5'd16, 5'd16};
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (start_closes && (group_set == s[0])) begin
          set_state[s] <= SET_CLOSED;
        end
        if (start_accept && tag_opens && (tag_set == s[0])) begin
          set_state[s] <= SET_OPEN;
        end
        if (end_close && (end_set == s[0])) begin
          set_state[s] <= SET_CLOSED;
        end
        if (drain_start && (drain_set == s[0])) begin
          set_state[s] <= SET_DRAINING;
        end
        if (drain_release && (drain_set == s[0])) begin
          set_state[s] <= SET_FREE;
        end
        if (end_stage_valid && (end_stage_set == s[0])) begin
          set_ended[s] <= {1'b0, end_stage_index} + 10'd1;
        end else if (start_accept && tag_opens && (tag_set == s[0])) begin
          set_ended[s] <= 10'd0;
        end
        if (end_stage_valid && (end_stage_set == s[0])) begin
          set_quiet[s] <= 5'd0;
        end else if (set_quiet[s] < 5'd16) begin
          set_quiet[s] <= set_quiet[s] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (start_accept && tag_opens && (tag_set == s[0])) begin
        set_n[s] <= cfg_n;
        set_p[s] <= cfg_p;
        set_final[s] <= config_final;
        set_group[s] <= event_group;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      set_free[s] = (set_state[s] == SET_FREE);
      set_open[s] = (set_state[s] == SET_OPEN);
      set_active[s] = (set_state[s] == SET_OPEN) || (set_state[s] == SET_CLOSED);
      set_drain_ready[s] = (set_state[s] == SET_CLOSED) && (set_quiet[s] == 5'd16);
    end
  end

endmodule
