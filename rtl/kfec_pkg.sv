package kfec_pkg;

  // drain terms per lane and cycle; set from the first synthesis
  localparam int TERMS = 8;

  // cycles per drained word
  localparam int TERM_GROUPS = (8 + TERMS - 1) / TERMS;

  // code
  localparam int FRAME_WORDS = 64;
  localparam int MAX_N = 64;
  localparam int MAX_P = 8;
  localparam logic [7:0] GF_POLY = 8'h1d;

  // configuration defaults
  localparam logic [6:0] DEFAULT_N = 7'd64;
  localparam logic [3:0] DEFAULT_P = 4'd8;

  // frame end status on sb_status
  localparam logic [1:0] STATUS_INTACT = 2'd0;
  localparam logic [1:0] STATUS_ERASED = 2'd1;
  localparam logic [1:0] STATUS_FRAMING = 2'd2;

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'd0;
    shifted = a;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? GF_POLY : 8'd0);
    end
    return product;
  endfunction

endpackage
