module kfec_fmgr_solver (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_mode,

  input  logic [1:0]      set_active,
  input  logic [1:0]      set_open,
  input  logic [1:0][6:0] set_n,
  input  logic [1:0][3:0] set_p,
  input  logic [1:0][9:0] set_ended,

  output logic [15:0]     map_select,
  input  logic [63:0]     map_received,
  input  logic [63:0]     map_framing,

  input  logic            result_room,
  input  logic            matrix_free,
  output logic            result_valid,
  output logic            result_drain,
  output logic            result_last,
  output logic [2:0]      result_codeword,
  output logic [3:0]      result_count,
  output logic [7:0][5:0] result_positions,
  output logic [7:0]      result_framing,

  output logic            mtx_valid,
  output logic [511:0]    mtx_value,

  output logic            sts_uncorrectable
);

  localparam logic [3:0] ST_SET = 4'd0;
  localparam logic [3:0] ST_WAIT = 4'd1;
  localparam logic [3:0] ST_FETCH = 4'd2;
  localparam logic [3:0] ST_SCAN = 4'd3;
  localparam logic [3:0] ST_LOAD = 4'd4;
  localparam logic [3:0] ST_SELECT = 4'd5;
  localparam logic [3:0] ST_INVERT = 4'd6;
  localparam logic [3:0] ST_SCALE = 4'd7;
  localparam logic [3:0] ST_ROW = 4'd8;
  localparam logic [3:0] ST_ALIGN = 4'd9;
  localparam logic [3:0] ST_PUBLISH = 4'd10;

  // a scalar s is held as s * x^b for b = 0..7, so a product is an and-xor of the operand bits
  function automatic logic [63:0] multiples(input logic [7:0] scalar);
    logic [63:0] result;
    logic [7:0] term;
    term = scalar;
    for (int b = 0; b < 8; b++) begin
      result[8*b +: 8] = term;
      term = {term[6:0], 1'b0} ^ (term[7] ? kfec_pkg::GF_POLY : 8'd0);
    end
    return result;
  endfunction

  function automatic logic [7:0] scaled(input logic [7:0] operand, input logic [63:0] scale_terms);
    logic [7:0] result;
    logic [7:0] terms;
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 8; b++) begin
        terms[b] = operand[b] & scale_terms[8*b + k];
      end
      result[k] = ^terms;
    end
    return result;
  endfunction

  logic [3:0]  state;
  logic        solve_set;
  logic [2:0]  solve_codeword;
  logic [63:0] remaining;
  logic [7:0]  framing_window;
  logic [63:0] framing_bits;
  logic [3:0]  count;
  logic [3:0]  step;
  logic [2:0]  pivot;
  logic [7:0][5:0] positions;
  logic [7:0]  framing;

  // working rows {right half, left half} of [V^T | I], left byte j in column j
  logic [7:0][127:0] rows;
  logic [127:0] pivot_row;
  logic [7:0]   inverse;
  logic [63:0]  scale;

  logic [6:0]  set_length;
  logic [3:0]  set_parity;
  logic [9:0]  ready_threshold;
  logic        codeword_ready;
  logic [63:0] length_mask;

  assign set_length = set_n[solve_set];
  assign set_parity = set_p[solve_set];

  // last slot 8(n-1)+c has ended
  assign ready_threshold = {set_length, 3'd0} - 10'd7 + {7'd0, solve_codeword};
  assign codeword_ready = !set_open[solve_set] || (set_ended[solve_set] >= ready_threshold);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      length_mask[i] = (i < set_length);
    end
  end

  // the select is a cycle behind solve_set and solve_codeword, which settle in ST_WAIT
  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      map_select[row] <= ({solve_set, solve_codeword} == row[3:0]);
    end
  end

  // erasure scan, lowest position first, over a window of eight positions
  // The window keeps every step shallow, because a 64-bit priority encoder maps to a
  // ripple of or gates in an area-driven mapping.
  logic [2:0]  byte_index;
  logic [7:0]  window;
  logic        window_empty;
  logic [2:0]  window_bit;
  logic        window_framing;
  logic        scan_done;
  logic        too_many;

  assign window = remaining[7:0];
  assign window_empty = (window == 8'd0);

  always_comb begin
    window_bit = 3'd0;
    for (int b = 7; b >= 0; b--) begin
      if (window[b]) begin
        window_bit = b[2:0];
      end
    end
  end

  assign window_framing = framing_window[window_bit];
  assign too_many = (count > set_parity);
  assign scan_done = too_many || (window_empty && (byte_index == 3'd7));

  // row loading
  logic [63:0]  table_value;
  logic [127:0] load_row;

  // the list rotates once per loaded row, and eight rotations restore it
  kfec_fmgr_coef_table u_table (
    .position (positions[0]),
    .value    (table_value)
  );

  always_comb begin
    load_row = '0;
    if ({1'b0, step[2:0]} < count) begin
      load_row[63:0] = table_value;
      load_row[64 + {step[2:0], 3'd0}] = 1'b1;
    end
  end

  // row operation
  logic [7:0]   pivot_value;
  logic [7:0]   pivot_selected;
  logic [7:0]   next_factor;
  logic [7:0]   pivot_inverse;
  logic         pivot_step;
  logic         loading;
  logic [127:0] product;
  logic [127:0] operation_row;

  assign pivot_value = rows[0][{1'b0, pivot, 3'd0} +: 8];
  assign next_factor = rows[1][{1'b0, pivot, 3'd0} +: 8];

  kfec_fmgr_gf_inverse u_inverse (
    .operand (pivot_selected),
    .inverse (pivot_inverse)
  );

  // the pivot row is copied before its own step, so one product serves both kinds of step:
  // the pivot row times its inverse, or another row plus its factor times the pivot row
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      product[8*b +: 8] = scaled(pivot_row[8*b +: 8], scale);
    end
  end

  assign operation_row = (rows[0] & {128{!pivot_step}}) ^ product;

  // control
  logic rotate;
  logic publish;
  logic publish_drain;
  logic result_is_drain;
  logic drain_found;

  assign result_is_drain = (count != 4'd0) && !too_many;
  assign rotate = (state == ST_LOAD) || (state == ST_ROW) || ((state == ST_ALIGN) && (step != 4'd0));
  assign publish = (state == ST_PUBLISH) && result_room && (!drain_found || matrix_free);
  assign publish_drain = publish && drain_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      pivot_step <= 1'b0;
      loading <= 1'b0;
    end else begin
      pivot_step <= (state == ST_SCALE);
      loading <= ((state == ST_SCAN) && scan_done && result_is_drain) || ((state == ST_LOAD) && (step != 4'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ST_SET;
      solve_set <= 1'b0;
      solve_codeword <= 3'd0;
      count <= 4'd0;
      step <= 4'd0;
      pivot <= 3'd0;
      drain_found <= 1'b0;
      sts_uncorrectable <= 1'b0;
    end else begin
      sts_uncorrectable <= 1'b0;
      case (state)
        ST_SET: begin
          if (set_active[solve_set]) begin
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (codeword_ready) begin
            state <= ST_FETCH;
          end
        end
        ST_FETCH: begin
          count <= 4'd0;
          state <= ST_SCAN;
        end
        ST_SCAN: begin
          if (scan_done) begin
            step <= 4'd0;
            drain_found <= result_is_drain;
            if (too_many) begin
              sts_uncorrectable <= 1'b1;
            end
            if (result_is_drain) begin
              state <= ST_LOAD;
            end else if (solve_codeword == 3'd7) begin
              state <= ST_PUBLISH;
            end else begin
              solve_codeword <= solve_codeword + 3'd1;
              state <= ST_WAIT;
            end
          end else if (!window_empty) begin
            count <= count + 4'd1;
          end
        end
        ST_LOAD: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            step <= 4'd0;
            pivot <= 3'd0;
            state <= ST_SELECT;
          end
        end
        ST_SELECT: begin
          state <= ST_INVERT;
        end
        ST_INVERT: begin
          state <= ST_SCALE;
        end
        ST_SCALE: begin
          state <= ST_ROW;
        end
        ST_ROW: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            if ({1'b0, pivot} == (count - 4'd1)) begin
              step <= {1'b0, 3'd0 - count[2:0]};
              state <= ST_ALIGN;
            end else begin
              step <= 4'd0;
              pivot <= pivot + 3'd1;
              state <= ST_SELECT;
            end
          end
        end
        ST_ALIGN: begin
          if (step == 4'd0) begin
            state <= ST_PUBLISH;
          end else begin
            step <= step - 4'd1;
          end
        end
        ST_PUBLISH: begin
          if (publish) begin
            solve_codeword <= solve_codeword + 3'd1;
            if (solve_codeword == 3'd7) begin
              solve_set <= !solve_set;
              state <= ST_SET;
            end else begin
              state <= ST_WAIT;
            end
          end
        end
        default: begin
          state <= ST_SET;
        end
      endcase
    end
  end

  // erasure list
  logic found;

  assign found = (state == ST_SCAN) && !scan_done && !window_empty;

  always_ff @(posedge clk) begin
    if (state == ST_FETCH) begin
      remaining <= ~map_received & length_mask;
      framing_bits <= map_framing;
      byte_index <= 3'd0;
    end else if (found) begin
      remaining[{3'd0, window_bit}] <= 1'b0;
    end else if ((state == ST_SCAN) && !scan_done) begin
      remaining <= {8'd0, remaining[63:8]};
      framing_bits <= {8'd0, framing_bits[63:8]};
      byte_index <= byte_index + 3'd1;
    end
  end

  assign framing_window = framing_bits[7:0];

  always_ff @(posedge clk) begin
    if (found && !count[3]) begin
      positions[count[2:0]] <= {byte_index, window_bit};
    end else if (state == ST_LOAD) begin
      for (int m = 0; m < 8; m++) begin
        positions[m] <= positions[(m + 1) % 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (found && !count[3]) begin
      framing[count[2:0]] <= window_framing;
    end
  end

  // gated working registers
  logic rows_clk;
  logic pivot_clk;
  logic scalar_clk;
  logic matrix_clk;

  kfec_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (rotate || reset),
    .test_enable (test_mode),
    .gated_clk   (rows_clk)
  );

  kfec_clock_gate u_pivot_gate (
    .clk         (clk),
    .enable      ((state == ST_SCALE) || pivot_step || reset),
    .test_enable (test_mode),
    .gated_clk   (pivot_clk)
  );

  kfec_clock_gate u_scalar_gate (
    .clk         (clk),
    .enable      ((state == ST_SELECT) || (state == ST_INVERT) || (state == ST_SCALE) || (state == ST_ROW) || reset),
    .test_enable (test_mode),
    .gated_clk   (scalar_clk)
  );

  kfec_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (publish_drain || reset),
    .test_enable (test_mode),
    .gated_clk   (matrix_clk)
  );

  always_ff @(posedge rows_clk) begin
    for (int r = 0; r < 7; r++) begin
      rows[r] <= rows[r + 1];
    end
    rows[7] <= loading ? load_row : operation_row;
  end

  always_ff @(posedge pivot_clk) begin
    pivot_row <= pivot_step ? product : rows[0];
  end

  always_ff @(posedge scalar_clk) begin
    if (state == ST_SELECT) begin
      pivot_selected <= pivot_value;
    end
    if (state == ST_INVERT) begin
      inverse <= pivot_inverse;
    end
    if (state == ST_SCALE) begin
      scale <= multiples(inverse);
    end else if ((state == ST_ROW) && (step >= 4'd7)) begin
      scale <= 64'd0;
    end else if (state == ST_ROW) begin
      scale <= multiples(next_factor);
    end
  end

  // right half of row j, byte m, is M[m][j]
  logic [1023:0] rows_flat;

  assign rows_flat = rows;

  always_ff @(posedge matrix_clk) begin
    for (int m = 0; m < 8; m++) begin
      for (int j = 0; j < 8; j++) begin
        mtx_value[64*m + 8*j +: 8] <= rows_flat[128*j + 64 + 8*m +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mtx_valid <= 1'b0;
    end else begin
      mtx_valid <= publish_drain;
    end
  end

  // result towards the drain
  // A codeword with nothing to drain sends no result, except codeword 7, which ends the set.
  assign result_valid = publish;
  assign result_drain = drain_found;
  assign result_last = (solve_codeword == 3'd7);
  assign result_codeword = solve_codeword;
  assign result_count = count;
  assign result_positions = positions;
  assign result_framing = framing;

endmodule
