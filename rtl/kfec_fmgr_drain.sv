module kfec_fmgr_drain (
  input  logic            clk,
  input  logic            reset,

  input  logic [1:0]      set_drain_ready,
  input  logic [1:0][6:0] set_n,
  input  logic [1:0][3:0] set_p,
  input  logic [1:0][1:0] set_group,
  output logic            drain_start,
  output logic            drain_release,
  output logic            drain_set,

  input  logic            result_valid,
  input  logic            result_drain,
  input  logic            result_last,
  input  logic [2:0]      result_codeword,
  input  logic [3:0]      result_count,
  input  logic [7:0][5:0] result_positions,
  input  logic [7:0]      result_framing,
  output logic            result_room,
  output logic            matrix_free,

  input  logic            credit_return,
  output logic            alloc_valid,
  output logic [2:0]      alloc_slot,
  output logic [1:0]      alloc_group,
  output logic [8:0]      alloc_index,
  output logic            alloc_data,

  output logic            drn_valid,
  output logic            drn_set,
  output logic [2:0]      drn_codeword,
  output logic [5:0]      drn_word,
  output logic [2:0]      drn_row,
  output logic            drn_first,
  output logic            drn_term,
  output logic            drn_last,

  output logic            sts_unrecovered,
  output logic            sts_group_done
);

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_ENTRY = 3'd1;
  localparam logic [2:0] ST_FRAME = 3'd2;
  localparam logic [2:0] ST_WORD = 3'd3;
  localparam logic [2:0] ST_RELEASE = 3'd4;

  localparam int ENTRY_BITS = 1 + 1 + 3 + 4 + 48 + 8;

  // queue of two solved codewords {framing, positions, count, codeword, last, drain}
  // An entry without drain only marks the end of a set.
  logic [1:0]                  queue_valid;
  logic [1:0][ENTRY_BITS-1:0]  queue;
  logic [ENTRY_BITS-1:0]       incoming;
  logic                        pop;

  logic            head_drain;
  logic            head_last;
  logic [2:0]      head_codeword;
  logic [3:0]      head_count;
  logic [7:0][5:0] head_positions;
  logic [7:0]      head_framing;

  assign incoming = {result_framing, result_positions, result_count, result_codeword, result_last, result_drain};
  assign head_drain = queue[0][0];
  assign head_last = queue[0][1];
  assign head_codeword = queue[0][4:2];
  assign head_count = queue[0][8:5];
  assign head_positions = queue[0][56:9];
  assign head_framing = queue[0][64:57];

  assign result_room = !queue_valid[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 2'b00;
    end else begin
      case ({result_valid, pop})
        2'b10: queue_valid <= {queue_valid[0], 1'b1};
        2'b01: queue_valid <= {1'b0, queue_valid[1]};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue_valid[1] ? queue[1] : incoming;
      queue[1] <= incoming;
    end else if (result_valid && queue_valid[0]) begin
      queue[1] <= incoming;
    end else if (result_valid) begin
      queue[0] <= incoming;
    end
  end

  // matrix hand-over to the slices
  logic       matrix_pending;
  logic [3:0] since_first;

  assign matrix_free = !matrix_pending && since_first[3];

  // sequencer
  logic [2:0] state;
  logic [3:0] row;
  logic [5:0] word;
  logic       term;
  logic       first_pending;
  logic [3:0] credits;
  logic [2:0] slot;
  logic [4:0] since_command;

  logic       two_terms;
  logic       word_last;
  logic       frame_last;
  logic [3:0] next_row;
  logic       more_rows;
  logic       next_framing;
  logic       has_credit;
  logic       frame_begin;
  logic       emit;
  logic [5:0] frame_position;
  logic [6:0] data_limit;

  assign two_terms = (head_count > 4'(kfec_pkg::TERMS));
  assign word_last = !two_terms || term;
  assign frame_last = word_last && (word == 6'd63);
  assign next_row = row + 4'd1;
  assign more_rows = (next_row < head_count);
  assign next_framing = head_framing[next_row[2:0]];
  assign has_credit = (credits != 4'd0);
  assign emit = (state == ST_WORD);

  // a frame starts from ST_FRAME, or straight after the last command of the frame before
  always_comb begin
    frame_begin = 1'b0;
    frame_position = head_positions[row[2:0]];
    if ((state == ST_FRAME) && (row < head_count) && !head_framing[row[2:0]] && has_credit) begin
      frame_begin = 1'b1;
    end
    if (emit && frame_last && more_rows && !next_framing && has_credit) begin
      frame_begin = 1'b1;
      frame_position = head_positions[next_row[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    data_limit <= set_n[drain_set] - {3'd0, set_p[drain_set]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ST_IDLE;
      drain_set <= 1'b0;
      row <= 4'd0;
      word <= 6'd0;
      term <= 1'b0;
      first_pending <= 1'b0;
      since_command <= 5'd16;
      pop <= 1'b0;
    end else begin
      pop <= 1'b0;
      if (emit) begin
        since_command <= 5'd0;
      end else if (!since_command[4]) begin
        since_command <= since_command + 5'd1;
      end
      case (state)
        ST_IDLE: begin
          if (set_drain_ready[drain_set]) begin
            state <= ST_ENTRY;
          end
        end
        ST_ENTRY: begin
          if (queue_valid[0] && !pop) begin
            row <= 4'd0;
            first_pending <= 1'b1;
            if (head_drain) begin
              state <= ST_FRAME;
            end else begin
              pop <= 1'b1;
              state <= ST_RELEASE;
            end
          end
        end
        ST_FRAME: begin
          if (row >= head_count) begin
            pop <= 1'b1;
            state <= head_last ? ST_RELEASE : ST_ENTRY;
          end else if (head_framing[row[2:0]]) begin
            row <= row + 4'd1;
          end else if (has_credit) begin
            word <= 6'd0;
            term <= 1'b0;
            state <= ST_WORD;
          end
        end
        ST_WORD: begin
          first_pending <= 1'b0;
          if (!word_last) begin
            term <= 1'b1;
          end else begin
            term <= 1'b0;
            word <= word + 6'd1;
            if (word == 6'd63) begin
              row <= row + 4'd1;
              if (!frame_begin) begin
                state <= ST_FRAME;
              end
            end
          end
        end
        ST_RELEASE: begin
          if (since_command[4]) begin
            drain_set <= !drain_set;
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign drain_start = (state == ST_IDLE) && set_drain_ready[drain_set];
  assign drain_release = (state == ST_RELEASE) && since_command[4];

  // matrix timing: at least eight cycles after the first command of the codeword before
  always_ff @(posedge clk) begin
    if (reset) begin
      matrix_pending <= 1'b0;
      since_first <= 4'd8;
    end else begin
      if (result_valid && result_drain) begin
        matrix_pending <= 1'b1;
      end else if (emit && first_pending) begin
        matrix_pending <= 1'b0;
      end else if ((state == ST_FRAME) && (row >= head_count) && first_pending) begin
        matrix_pending <= 1'b0;
      end
      if (emit && first_pending) begin
        since_first <= 4'd0;
      end else if (!since_first[3]) begin
        since_first <= since_first + 4'd1;
      end
    end
  end

  // egress frame slots
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 4'd8;
      slot <= 3'd0;
    end else begin
      credits <= credits - {3'd0, frame_begin} + {3'd0, credit_return};
      if (frame_begin) begin
        slot <= slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= frame_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      alloc_slot <= slot;
      alloc_group <= set_group[drain_set];
      alloc_index <= {frame_position, head_codeword};
      alloc_data <= ({1'b0, frame_position} < data_limit);
    end
  end

  // commands
  always_ff @(posedge clk) begin
    if (reset) begin
      drn_valid <= 1'b0;
    end else begin
      drn_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      drn_set <= drain_set;
      drn_codeword <= head_codeword;
      drn_word <= word;
      drn_row <= row[2:0];
      drn_first <= first_pending;
      drn_term <= term;
      drn_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sts_unrecovered <= 1'b0;
      sts_group_done <= 1'b0;
    end else begin
      sts_unrecovered <= (state == ST_FRAME) && (row < head_count) && head_framing[row[2:0]];
      sts_group_done <= drain_release;
    end
  end

endmodule
