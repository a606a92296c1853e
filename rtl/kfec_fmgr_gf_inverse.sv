module kfec_fmgr_gf_inverse (
  input  logic [7:0] operand,
  output logic [7:0] inverse
);

  // the inverse of a^k is a^(255-k), and zero maps to zero
  function automatic logic [2047:0] build_table();
    logic [2047:0] entries;
    logic [2047:0] powers;
    logic [7:0] power;
    entries = '0;
    powers = '0;
    power = 8'h01;
    for (int k = 0; k < 255; k++) begin
      powers[8*k +: 8] = power;
      power = kfec_pkg::gf_mul(power, 8'h02);
    end
    for (int k = 0; k < 255; k++) begin
      entries[8*powers[8*k +: 8] +: 8] = powers[8*((255 - k) % 255) +: 8];
    end
    return entries;
  endfunction

  localparam logic [2047:0] TABLE = build_table();

  assign inverse = TABLE[{operand, 3'd0} +: 8];

endmodule
