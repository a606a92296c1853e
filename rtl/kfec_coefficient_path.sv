module kfec_coefficient_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // packets from the frame manager
  input  logic        packet_valid,
  input  logic        packet_tag_valid,
  input  logic        packet_discard,
  input  logic [1:0]  packet_group,
  input  logic [8:0]  packet_index,
  input  logic        packet_set,
  input  logic        packet_first,
  input  logic [2:0]  packet_codeword,
  input  logic [63:8] packet_value,

  // packets to every slice
  output logic        coef_valid,
  output logic        coef_set,
  output logic        coef_first,
  output logic [2:0]  coef_codeword,
  output logic [63:8] coef_value,

  // tag copy towards the ingress
  output logic        tag_arrived,
  output logic        tag_valid,
  output logic        tag_discard,
  output logic [1:0]  tag_group,
  output logic [8:0]  tag_index
);

  localparam int PACKET_WIDTH = 74;

  logic                    reset_n;
  logic                    east_valid;
  logic [PACKET_WIDTH-1:0] east_packet;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (PACKET_WIDTH)
  ) u_east_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (packet_valid),
    .data_in     ({packet_tag_valid, packet_discard, packet_group, packet_index,
                   packet_set, packet_first, packet_codeword, packet_value}),
    .control_out (east_valid),
    .data_out    (east_packet)
  );

  // the ingress registers the tag at the edge at which the slice port
  // registers take the packet, never earlier
  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (PACKET_WIDTH)
  ) u_middle_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (east_valid),
    .data_in     (east_packet),
    .control_out (coef_valid),
    .data_out    ({tag_valid, tag_discard, tag_group, tag_index,
                   coef_set, coef_first, coef_codeword, coef_value})
  );

  assign tag_arrived = coef_valid;

endmodule
