module kfec_distribution (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // beats from the ingress
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_erased,
  input  logic [5:0]   beat_word,
  input  logic [127:0] beat_data,

  // beats to every slice
  output logic         ing_valid,
  output logic         ing_first,
  output logic         ing_erased,
  output logic [5:0]   ing_word,
  output logic [127:0] ing_data
);

  localparam int BEAT_WIDTH = 136;

  logic                  reset_n;
  logic                  west_valid;
  logic [BEAT_WIDTH-1:0] west_beat;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (BEAT_WIDTH)
  ) u_west_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (beat_valid),
    .data_in     ({beat_first, beat_erased, beat_word, beat_data}),
    .control_out (west_valid),
    .data_out    (west_beat)
  );

  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (BEAT_WIDTH)
  ) u_middle_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (west_valid),
    .data_in     (west_beat),
    .control_out (ing_valid),
    .data_out    ({ing_first, ing_erased, ing_word, ing_data})
  );

endmodule
