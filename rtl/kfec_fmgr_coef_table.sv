module kfec_fmgr_coef_table (
  input  logic [5:0]  position,
  output logic [63:0] value
);

  // entry i, byte j holds a^(i*j)
  function automatic logic [4095:0] build_table();
    logic [4095:0] entries;
    logic [7:0] base;
    logic [7:0] power;
    entries = '0;
    base = 8'h01;
    for (int i = 0; i < 64; i++) begin
      power = 8'h01;
      for (int j = 0; j < 8; j++) begin
        entries[64*i+8*j +: 8] = power;
        power = kfec_pkg::gf_mul(power, base);
      end
      base = kfec_pkg::gf_mul(base, 8'h02);
    end
    return entries;
  endfunction

  localparam logic [4095:0] TABLE = build_table();

  assign value = TABLE[{position, 6'd0} +: 64];

endmodule
