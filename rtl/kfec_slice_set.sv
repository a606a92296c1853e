module kfec_slice_set (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  // beat of this set, not erased (from the slice's port registers)
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [7:0]   beat_addr,
  input  logic         beat_bank,
  input  logic [31:0]  beat_data,
  input  logic [63:0]  beat_coef,

  // drain read of this set (from the slice's port registers)
  input  logic         drn_read,
  input  logic [7:0]   drn_addr,
  input  logic         drn_bank,

  // read data of the even and odd bank, lanes 0 to 3
  output logic [255:0] rd_even,
  output logic [255:0] rd_odd
);

  // valid bits (free-running clock, synchronous reset)
  logic iss_valid;
  logic r1_valid;
  logic r2_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      iss_valid <= 1'b0;
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      iss_valid <= beat_valid;
      r1_valid <= iss_valid;
      r2_valid <= r1_valid;
    end
  end

  // clock gates, open during reset
  logic iss_clk;
  logic r1_clk;
  logic r2_clk;

  kfec_clock_gate u_iss_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (iss_clk)
  );

  kfec_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (iss_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (r1_clk)
  );

  kfec_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (r2_clk)
  );

  // issue stage
  logic [31:0]  iss_data;
  logic [63:0]  iss_coef;
  logic [7:0]   iss_addr;
  logic         iss_bank;
  logic [1:0]   iss_keep;  // per bank: add the bank's read data (not a first frame)

  always_ff @(posedge iss_clk) begin
    iss_data <= beat_data;
    iss_coef <= beat_coef;
    iss_addr <= beat_addr;
    iss_bank <= beat_bank;
    iss_keep <= {beat_bank & ~beat_first, ~beat_bank & ~beat_first};
  end

  // products: lane l, syndrome j at [64l+8j +: 8]
  logic [255:0] product;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 8; j++) begin
        product[64*lane + 8*j +: 8] = kfec_pkg::gf_mul(iss_data[8*lane +: 8], iss_coef[8*j +: 8]);
      end
    end
  end

  // the bank read in the previous cycle, or nothing for a first frame
  logic [255:0] read_kept;

  assign read_kept = (rd_even & {256{iss_keep[0]}}) | (rd_odd & {256{iss_keep[1]}});

  // R1 and R2
  logic [255:0] r1_data;
  logic [7:0]   r1_addr;
  logic         r1_bank;
  logic [255:0] r2_data;
  logic [7:0]   r2_addr;
  logic         r2_bank;

  always_ff @(posedge r1_clk) begin
    r1_data <= product ^ read_kept;
    r1_addr <= iss_addr;
    r1_bank <= iss_bank;
  end

  always_ff @(posedge r2_clk) begin
    r2_data <= r1_data;
    r2_addr <= r1_addr;
    r2_bank <= r1_bank;
  end

  // macros: a bank writes back, or reads for a beat or the drain
  logic [1:0]   bank_write;
  logic [1:0]   bank_ce;
  logic [7:0]   bank_addr [2];
  logic [255:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = r2_valid & (r2_bank == bank[0]);
    assign bank_ce[bank] = bank_write[bank]
                         | (beat_valid & (beat_bank == bank[0]))
                         | (drn_read & (drn_bank == bank[0]));
    assign bank_addr[bank] = bank_write[bank] ? r2_addr
                           : drn_read ? drn_addr
                           : beat_addr;

    for (genvar half = 0; half < 2; half++) begin : g_half
      kfec_sram_256x128 u_mem (
        .clk   (clk),
        .ce    (bank_ce[bank]),
        .we    (bank_write[bank]),
        .addr  (bank_addr[bank]),
        .wdata (r2_data[128*half +: 128]),
        .rdata (bank_rdata[bank][128*half +: 128])
      );
    end
  end

  assign rd_even = bank_rdata[0];
  assign rd_odd = bank_rdata[1];

endmodule
