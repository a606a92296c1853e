module kfec_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // recovered lanes, qualified by slice 0
  input  logic         rec_valid,
  input  logic [127:0] rec_data,

  // gathered words to the frame manager
  output logic         gat_valid,
  output logic [127:0] gat_data
);

  logic         reset_n;
  logic         middle_valid;
  logic [127:0] middle_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (128)
  ) u_middle_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (rec_valid),
    .data_in     (rec_data),
    .control_out (middle_valid),
    .data_out    (middle_data)
  );

  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (128)
  ) u_east_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (middle_valid),
    .data_in     (middle_data),
    .control_out (gat_valid),
    .data_out    (gat_data)
  );

endmodule
