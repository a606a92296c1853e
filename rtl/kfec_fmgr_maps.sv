module kfec_fmgr_maps (
  input  logic        clk,

  input  logic        write_valid,
  input  logic        write_framing,
  input  logic        write_set,
  input  logic [8:0]  write_index,

  input  logic        clear_valid,
  input  logic        clear_set,

  input  logic [15:0] read_select,
  output logic [63:0] read_received,
  output logic [63:0] read_framing
);

  // one row of 64 positions for each set and codeword
  logic [15:0][63:0] received;
  logic [15:0][63:0] framing;

  logic [63:0] position_select;
  logic [3:0]  write_row;
  logic [15:0] keep_row;
  logic [15:0] received_row;
  logic [15:0] framing_row;

  always_comb begin
    position_select = '0;
    position_select[write_index[8:3]] = 1'b1;
  end

  assign write_row = {write_set, write_index[2:0]};

  // a clear opens a group, and a write in the same cycle still lands
  always_comb begin
    for (int row = 0; row < 16; row++) begin
      keep_row[row] = !(clear_valid && (clear_set == row[3]));
      received_row[row] = write_valid && !write_framing && (write_row == row[3:0]);
      framing_row[row] = write_valid && write_framing && (write_row == row[3:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int row = 0; row < 16; row++) begin
      received[row] <= (received[row] & {64{keep_row[row]}}) | (position_select & {64{received_row[row]}});
      framing[row] <= (framing[row] & {64{keep_row[row]}}) | (position_select & {64{framing_row[row]}});
    end
  end

  // one-hot row select from a register, so no binary select fans out across the read
  always_comb begin
    read_received = '0;
    read_framing = '0;
    for (int row = 0; row < 16; row++) begin
      read_received = read_received | (received[row] & {64{read_select[row]}});
      read_framing = read_framing | (framing[row] & {64{read_select[row]}});
    end
  end

endmodule
