module kfec_ingress
  import kfec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_rst_n,
  input  logic         test_mode,

  // stream pins
  input  logic [127:0] s_axis_tdata,
  input  logic [14:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // the clk domain holds a copy of CONFIG
  input  logic         config_held,
  input  logic [6:0]   cfg_n,
  input  logic [3:0]   cfg_p,

  // coefficient tags, arriving with the packets at the slice ports
  input  logic         tag_arrived,
  input  logic         tag_valid,
  input  logic         tag_discard,
  input  logic [1:0]   tag_group,
  input  logic [8:0]   tag_index,

  // issued beats
  output logic         beat_valid,
  output logic         beat_first,
  output logic         beat_erased,
  output logic [5:0]   beat_word,
  output logic [127:0] beat_data,

  // frame events
  output logic         event_start,
  output logic         event_request,
  output logic         event_end,
  output logic [1:0]   event_status,
  output logic [1:0]   event_group,
  output logic [8:0]   event_index,
  output logic [6:0]   event_n,
  output logic [3:0]   event_p,

  // counter events
  output logic         count_received,
  output logic         count_erased,
  output logic         count_framing,
  output logic         count_discarded
);

  localparam int CONTROL_WIDTH = 34;
  localparam int QUEUE_DEPTH = 3;

  logic reset_n;
  logic config_ready;
  logic ready;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      config_ready <= 1'b0;
    end else begin
      config_ready <= config_held;
    end
  end

  // input registers
  logic         pin_valid;
  logic         pin_held;
  logic [127:0] pin_data;
  logic [14:0]  pin_user;
  logic         pin_last;
  logic [6:0]   pin_n;
  logic [3:0]   pin_p;

  // tready gated by the synchronized reset
  assign s_axis_tready = ready && gate_rst_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_held <= 1'b0;
    end else begin
      pin_valid <= s_axis_tvalid && s_axis_tready;
      pin_held <= s_axis_tvalid && !s_axis_tready;
    end
  end

  // each beat carries the copy of CONFIG that the clk domain holds as the
  // beat is accepted; a group takes the value of beat 0 of its frame of
  // index 0, which reaches the frame manager with that frame's start event
  always_ff @(posedge clk) begin
    pin_data <= s_axis_tdata;
    pin_user <= s_axis_tuser;
    pin_last <= s_axis_tlast;
    pin_n <= cfg_n;
    pin_p <= cfg_p;
  end

  // framing by tlast
  logic       aligned;
  logic [6:0] beat_count;
  logic       frame_dropped;
  logic       frame_flagged;
  logic       pin_first;
  logic       codeword_mismatch;
  logic       beat_dropped;
  logic       beat_flagged;
  logic       in_window;
  logic       length_error;
  logic       push_beat;
  logic       push_end;
  logic       push;
  logic [1:0] push_status;

  assign pin_first = beat_count == 7'd0;
  assign codeword_mismatch = pin_user[11:9] != pin_user[2:0];
  assign beat_dropped = pin_first ? codeword_mismatch : frame_dropped;
  assign beat_flagged = pin_first ? pin_user[12] : frame_flagged;
  assign in_window = !beat_count[6];
  assign length_error = beat_count != 7'd63;

  // beats past 63 are dropped, but tlast on one of them still ends the frame
  assign push_beat = pin_valid && aligned && !beat_dropped && in_window;
  assign push_end = pin_valid && aligned && !beat_dropped && !in_window && pin_last;
  assign push = push_beat || push_end;

  always_comb begin
    if (beat_flagged) begin
      push_status = STATUS_ERASED;
    end else if (length_error) begin
      push_status = STATUS_FRAMING;
    end else begin
      push_status = STATUS_INTACT;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      aligned <= 1'b0;
      beat_count <= 7'd0;
      frame_dropped <= 1'b0;
      frame_flagged <= 1'b0;
    end else if (pin_valid) begin
      if (pin_last) begin
        aligned <= 1'b1;
        beat_count <= 7'd0;
      end else if (aligned && in_window) begin
        beat_count <= beat_count + 7'd1;
      end

      if (aligned && pin_first) begin
        frame_dropped <= codeword_mismatch;
        frame_flagged <= pin_user[12];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_framing <= 1'b0;
      count_discarded <= 1'b0;
    end else begin
      count_framing <= pin_valid && aligned && pin_last && length_error;
      count_discarded <= pin_valid && aligned && pin_first && codeword_mismatch;
    end
  end

  // queue ahead of the scheduler
  logic [127:0]             queue_data [QUEUE_DEPTH];
  logic [CONTROL_WIDTH-1:0] queue_control [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   write_select;
  logic [1:0]               read_slot;
  logic [QUEUE_DEPTH-1:0]   read_select;
  logic [1:0]               queue_count;
  logic [1:0]               queue_count_next;
  logic                     pop;

  // every accepted beat is written to the free slot behind the queue and
  // only push makes it an entry, which keeps the framing decision off the
  // slot clock gates
  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : each_slot
    logic                     slot_clk;
    logic [127:0]             data;
    logic [CONTROL_WIDTH-1:0] control;

    kfec_clock_gate u_gate (
      .clk         (clk),
      .enable      ((pin_valid && write_select[k]) || !reset_n),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= pin_data;
      control <= {beat_count[5:0], pin_first, push_beat, pin_last,
                  beat_flagged, push_status, pin_user[14:13], pin_user[8:0],
                  pin_n, pin_p};
    end

    assign queue_data[k] = data;
    assign queue_control[k] = control;
  end

  assign queue_count_next = queue_count + 2'(push) - 2'(pop);

  // the read pointer is kept one-hot for the wide data and binary for the
  // control bits, which keeps the data select off the scheduler decision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_select <= 3'b001;
      read_slot <= 2'd0;
      read_select <= 3'b001;
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      end

      if (pop) begin
        read_slot <= read_slot == 2'(QUEUE_DEPTH - 1) ? 2'd0 : read_slot + 2'd1;
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end

      queue_count <= queue_count_next;
    end
  end

  // tready is registered and may still take one beat as it falls, and that
  // beat is counted against the three slots
  logic boundary_hold_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else begin
      ready <= config_ready && (3'(queue_count_next) + 3'(ready)) <= 3'd2 && !boundary_hold_next;
    end
  end

  // head of the queue
  logic         head_valid;
  logic [127:0] head_data;
  logic [5:0]   head_word;
  logic         head_first;
  logic         head_issue;
  logic         head_end;
  logic         head_flagged;
  logic [1:0]   head_status;
  logic [1:0]   head_group;
  logic [8:0]   head_index;
  logic [6:0]   head_n;
  logic [3:0]   head_p;

  assign head_valid = queue_count != 2'd0;
  assign {head_word, head_first, head_issue, head_end,
          head_flagged, head_status, head_group, head_index,
          head_n, head_p} = queue_control[read_slot];

  always_comb begin
    head_data = 128'd0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      head_data = head_data | (read_select[k] ? queue_data[k] : 128'd0);
    end
  end

  // coefficient tags
  logic       landed;
  logic       landed_tagged;
  logic       landed_discard;
  logic [1:0] landed_group;
  logic [8:0] landed_index;
  logic       owed;
  logic       frame_discard;
  logic       tag_match;
  logic       coefficients_ready;
  logic       discard_now;

  assign tag_match = landed && landed_tagged && landed_group == head_group
                     && landed_index == head_index;
  assign coefficients_ready = !head_first || tag_match;
  assign discard_now = head_first ? landed_discard : frame_discard;

  // wait at the frame boundary
  logic accept_last;
  logic landed_usable;
  logic held_match;
  logic boundary_hold;
  logic boundary_release;
  logic pipeline_empty;
  logic boundary_request;

  assign accept_last = s_axis_tvalid && s_axis_tready && s_axis_tlast;
  assign landed_usable = landed && landed_tagged;
  assign held_match = landed_usable && landed_group == pin_user[14:13]
                      && landed_index == pin_user[8:0];

  // with no beat on offer a landed prediction is trusted as at any other
  // boundary, and a wrong one is caught at the queue head; a match counts
  // only once no packet is owed, so a source that withdraws its beat cannot
  // upset the owed count
  assign boundary_release = (pin_held && codeword_mismatch)
                            || (!owed && (pin_held ? held_match : landed_usable));
  assign boundary_hold_next = accept_last ? !landed_usable : boundary_hold && !boundary_release;

  // the request must follow the end event of every frame already accepted,
  // because the frame manager applies group rules in stream order
  assign pipeline_empty = !pin_valid && queue_count == 2'd0;
  assign boundary_request = boundary_hold && pin_held && !codeword_mismatch && !held_match
                            && !owed && pipeline_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      boundary_hold <= 1'b0;
    end else begin
      boundary_hold <= boundary_hold_next;
    end
  end

  // bank scheduler
  logic issued_1;
  logic issued_2;
  logic issued_3;
  logic bank_1;
  logic bank_2;
  logic bank_3;
  logic bank_free;
  logic go;
  logic issue;
  logic start;
  logic head_request;
  logic request;
  logic finish;

  // a beat after exactly one empty cycle is held as well, because the beat
  // after it would meet the write-back of its own bank and the stream would
  // not return to full rate
  assign bank_free = !(issued_3 && bank_3 == head_word[0]) && !(issued_2 && !issued_1);

  assign go = head_valid && (!head_issue || (bank_free && coefficients_ready));
  assign pop = go;
  assign issue = go && head_issue;
  assign start = issue && head_first;
  assign finish = go && head_end;
  assign head_request = head_valid && head_issue && head_first && !owed && !tag_match;
  assign request = head_request || boundary_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_1 <= 1'b0;
      issued_2 <= 1'b0;
      issued_3 <= 1'b0;
    end else begin
      issued_1 <= issue;
      issued_2 <= issued_1;
      issued_3 <= issued_2;
    end
  end

  always_ff @(posedge clk) begin
    bank_1 <= head_word[0];
    bank_2 <= bank_1;
    bank_3 <= bank_2;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      landed <= 1'b0;
      owed <= 1'b0;
      frame_discard <= 1'b0;
    end else begin
      if (tag_arrived) begin
        landed <= 1'b1;
      end else if (start) begin
        landed <= 1'b0;
      end

      // at most one packet is owed, because a start needs the packet that
      // matches and a request is only sent while none is owed
      if (start || request) begin
        owed <= 1'b1;
      end else if (tag_arrived) begin
        owed <= 1'b0;
      end

      if (start) begin
        frame_discard <= landed_discard;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_arrived) begin
      landed_tagged <= tag_valid;
      landed_discard <= tag_discard;
      landed_group <= tag_group;
      landed_index <= tag_index;
    end
  end

  // beat and event registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      event_start <= 1'b0;
      event_request <= 1'b0;
      event_end <= 1'b0;
      count_received <= 1'b0;
      count_erased <= 1'b0;
    end else begin
      beat_valid <= issue;
      event_start <= start;
      event_request <= request;
      event_end <= finish;
      count_received <= finish && head_status == STATUS_INTACT && !discard_now;
      count_erased <= finish && head_flagged && !discard_now;
    end
  end

  always_ff @(posedge clk) begin
    beat_first <= head_first;
    beat_erased <= head_flagged || discard_now;
    beat_word <= head_word;
    beat_data <= head_data;
    event_status <= head_status;
    event_group <= head_valid ? head_group : pin_user[14:13];
    event_index <= head_valid ? head_index : pin_user[8:0];
    event_n <= head_valid ? head_n : cfg_n;
    event_p <= head_valid ? head_p : cfg_p;
  end

endmodule
