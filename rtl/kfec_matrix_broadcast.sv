module kfec_matrix_broadcast (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // matrix and drain commands from the frame manager
  input  logic         matrix_valid,
  input  logic [511:0] matrix_value,
  input  logic         command_valid,
  input  logic         command_set,
  input  logic [2:0]   command_codeword,
  input  logic [5:0]   command_word,
  input  logic [2:0]   command_row,
  input  logic         command_first,
  input  logic         command_term,
  input  logic         command_last,

  // both to every slice, at equal depth
  output logic         mtx_valid,
  output logic [511:0] mtx_value,
  output logic         drn_valid,
  output logic         drn_set,
  output logic [2:0]   drn_codeword,
  output logic [5:0]   drn_word,
  output logic [2:0]   drn_row,
  output logic         drn_first,
  output logic         drn_term,
  output logic         drn_last
);

  localparam int COMMAND_WIDTH = 16;

  logic                     reset_n;
  logic                     east_matrix_valid;
  logic [511:0]             east_matrix_value;
  logic                     east_command_valid;
  logic [COMMAND_WIDTH-1:0] east_command;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // matrix
  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (512)
  ) u_matrix_east_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (matrix_valid),
    .data_in     (matrix_value),
    .control_out (east_matrix_valid),
    .data_out    (east_matrix_value)
  );

  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (512)
  ) u_matrix_middle_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (east_matrix_valid),
    .data_in     (east_matrix_value),
    .control_out (mtx_valid),
    .data_out    (mtx_value)
  );

  // drain commands
  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (COMMAND_WIDTH)
  ) u_command_east_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (command_valid),
    .data_in     ({command_set, command_codeword, command_word, command_row,
                   command_first, command_term, command_last}),
    .control_out (east_command_valid),
    .data_out    (east_command)
  );

  kfec_spine_stage #(
    .CONTROL_WIDTH (1),
    .DATA_WIDTH    (COMMAND_WIDTH)
  ) u_command_middle_stage (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .control_in  (east_command_valid),
    .data_in     (east_command),
    .control_out (drn_valid),
    .data_out    ({drn_set, drn_codeword, drn_word, drn_row,
                   drn_first, drn_term, drn_last})
  );

endmodule
