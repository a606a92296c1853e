module kfec_config_copy
  import kfec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // held CONFIG value and handshakes from the pclk domain
  input  logic [6:0] hold_n,
  input  logic [3:0] hold_p,
  input  logic       config_request,
  output logic       config_acknowledge,
  output logic       fetch_request,
  input  logic       fetch_acknowledge,

  // clk-domain copy
  output logic [6:0] cfg_n,
  output logic [3:0] cfg_p,
  output logic       config_held
);

  logic reset_n;
  logic config_request_sync;
  logic fetch_acknowledge_sync;
  logic take;

  // two stages, because the acknowledge below has no reset and must not see
  // a metastable reset
  kfec_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  kfec_sync u_config_request_sync (
    .clk (clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  kfec_sync u_fetch_acknowledge_sync (
    .clk (clk),
    .d   (fetch_acknowledge),
    .q   (fetch_acknowledge_sync)
  );

  assign take = config_request_sync && !config_acknowledge && reset_n;

  // the acknowledge has no reset, because a pulse cut short by rst_n could
  // end a transfer on the pclk side that this side then takes again
  always_ff @(posedge clk) begin
    if (take) begin
      config_acknowledge <= 1'b1;
    end else if (!config_request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_n <= DEFAULT_N;
      cfg_p <= DEFAULT_P;
      config_held <= 1'b0;
    end else if (take) begin
      cfg_n <= hold_n;
      cfg_p <= hold_p;
      config_held <= 1'b1;
    end
  end

  // fresh copy after rst_n, asked for once the last fetch has settled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_request <= 1'b0;
    end else if (config_held || take) begin
      fetch_request <= 1'b0;
    end else if (!fetch_acknowledge_sync) begin
      fetch_request <= 1'b1;
    end
  end

endmodule
