module kfec_fmgr_coef (
  input  logic        clk,
  input  logic        reset,

  input  logic        packet_valid,
  input  logic        packet_tag_valid,
  input  logic        packet_discard,
  input  logic [1:0]  packet_group,
  input  logic [8:0]  packet_index,
  input  logic        packet_set,
  input  logic        packet_first,
  input  logic        packet_opens,

  input  logic [1:0]  set_free,

  output logic        coef_valid,
  output logic        coef_tag_valid,
  output logic        coef_discard,
  output logic [1:0]  coef_group,
  output logic [8:0]  coef_index,
  output logic        coef_set,
  output logic        coef_first,
  output logic [2:0]  coef_codeword,
  output logic [63:0] coef_value
);

  localparam int PACKET_BITS = 16;

  // packet fields {opens, first, set, index, group, discard, tag_valid}
  logic [PACKET_BITS-1:0] incoming;
  logic [1:0]             queue_valid;
  logic [1:0][PACKET_BITS-1:0] queue;

  logic                   head_opens;
  logic                   head_set;
  logic                   hold;
  logic                   send;
  logic [63:0]            table_value;

  assign incoming = {packet_opens, packet_first, packet_set, packet_index, packet_group, packet_discard, packet_tag_valid};

  // every packet passes the head register, so the table is addressed from a register
  assign head_opens = queue[0][15];
  assign head_set = queue[0][13];

  // a packet that opens a group waits until its set is free, and later packets queue behind it
  assign hold = head_opens && !set_free[head_set];
  assign send = queue_valid[0] && !hold;

  kfec_fmgr_coef_table u_table (
    .position (queue[0][12:7]),
    .value    (table_value)
  );

  // queue of two packets
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= 2'b00;
    end else if (send) begin
      queue_valid <= {queue_valid[1] && packet_valid, queue_valid[1] || packet_valid};
    end else if (packet_valid) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      queue[0] <= queue_valid[1] ? queue[1] : incoming;
      queue[1] <= incoming;
    end else if (packet_valid && queue_valid[0]) begin
      queue[1] <= incoming;
    end else if (packet_valid) begin
      queue[0] <= incoming;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      coef_tag_valid <= queue[0][0];
      coef_discard <= queue[0][1];
      coef_group <= queue[0][3:2];
      coef_index <= queue[0][12:4];
      coef_set <= queue[0][13];
      coef_first <= queue[0][14];
      coef_codeword <= queue[0][6:4];
      coef_value <= table_value;
    end
  end

endmodule
