module kfec_event_path (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // frame events from the ingress
  input  logic       event_start,
  input  logic       event_request,
  input  logic       event_end,
  input  logic [1:0] event_status,
  input  logic [1:0] event_group,
  input  logic [8:0] event_index,
  input  logic [6:0] event_n,
  input  logic [3:0] event_p,

  // frame events to the frame manager
  output logic       sb_start,
  output logic       sb_request,
  output logic       sb_end,
  output logic [1:0] sb_status,
  output logic [1:0] sb_group,
  output logic [8:0] sb_index,
  output logic [6:0] sb_n,
  output logic [3:0] sb_p
);

  localparam int FIELD_WIDTH = 24;

  logic                   reset_n;
  logic [2:0]             west_events;
  logic [FIELD_WIDTH-1:0] west_fields;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  kfec_spine_stage #(
    .CONTROL_WIDTH (3),
    .DATA_WIDTH    (FIELD_WIDTH)
  ) u_west_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  ({event_start, event_request, event_end}),
    .data_in     ({event_status, event_group, event_index, event_n, event_p}),
    .control_out (west_events),
    .data_out    (west_fields)
  );

  kfec_spine_stage #(
    .CONTROL_WIDTH (3),
    .DATA_WIDTH    (FIELD_WIDTH)
  ) u_middle_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (west_events),
    .data_in     (west_fields),
    .control_out ({sb_start, sb_request, sb_end}),
    .data_out    ({sb_status, sb_group, sb_index, sb_n, sb_p})
  );

endmodule
