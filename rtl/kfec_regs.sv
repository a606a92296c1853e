module kfec_regs
  import kfec_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,

  // APB4 slave
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [9:0]  apb_word,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // configuration transfer to the clk domain
  output logic [6:0]  hold_n,
  output logic [3:0]  hold_p,
  output logic        config_request,
  input  logic        config_acknowledge,
  input  logic        fetch_request,
  output logic        fetch_acknowledge,

  // counter reads from the clk domain
  output logic        counter_request,
  output logic [3:0]  counter_select,
  input  logic        counter_acknowledge,
  input  logic [31:0] counter_value
);

  localparam logic [31:0] BLOCK_ID = 32'h4B464543;

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h004;
  localparam logic [9:0] WORD_LAST_COUNTER = 10'h00C;

  // synchronizers
  logic config_acknowledge_sync;
  logic fetch_request_sync;
  logic counter_acknowledge_sync;

  kfec_sync u_config_acknowledge_sync (
    .clk (pclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  kfec_sync u_fetch_request_sync (
    .clk (pclk),
    .d   (fetch_request),
    .q   (fetch_request_sync)
  );

  kfec_sync u_counter_acknowledge_sync (
    .clk (pclk),
    .d   (counter_acknowledge),
    .q   (counter_acknowledge_sync)
  );

  // address decode
  logic        is_id;
  logic        is_config;
  logic        is_status;
  logic        is_counter;
  logic        complete;

  assign is_id = apb_word == WORD_ID;
  assign is_config = apb_word == WORD_CONFIG;
  assign is_status = apb_word == WORD_STATUS;
  assign is_counter = apb_word >= WORD_FIRST_COUNTER && apb_word <= WORD_LAST_COUNTER;
  assign complete = apb_psel && apb_penable && apb_pready;

  // CONFIG with byte strobes
  logic [6:0]  config_n;
  logic [3:0]  config_p;
  logic [31:0] config_word;
  logic [6:0]  written_n;
  logic [3:0]  written_p;
  logic        written_legal;
  logic        update_pending;
  logic        dirty;

  assign config_word = {20'd0, config_p, 1'b0, config_n};

  assign written_n = apb_pstrb[0] ? apb_pwdata[6:0] : config_n;
  assign written_p = apb_pstrb[1] ? apb_pwdata[11:8] : config_p;
  assign written_legal = written_p >= 4'd1 && written_p <= 4'd8
                         && 7'(written_p) < written_n && written_n <= 7'd64;

  assign update_pending = dirty || config_request;

  // transfer phases
  logic        ready;
  logic        counter_wait;
  logic        start;
  logic        error;
  logic [31:0] read_value;

  always_comb begin
    if (apb_pwrite) begin
      error = !(is_config && written_legal);
    end else begin
      error = !(is_id || is_config || is_status || is_counter);
    end
  end

  always_comb begin
    if (is_id) begin
      read_value = BLOCK_ID;
    end else if (is_config) begin
      read_value = config_word;
    end else if (is_status) begin
      read_value = {31'd0, update_pending};
    end else begin
      read_value = 32'd0;
    end
  end

  // pready gated by the synchronized reset
  assign apb_pready = ready && presetn;

  // a transfer is taken up in either phase, so one whose setup phase fell
  // into the last cycles of presetn still completes
  assign start = apb_psel && !ready && !counter_wait;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
      counter_wait <= 1'b0;
    end else if (complete) begin
      ready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (start) begin
      if (!apb_pwrite && is_counter) begin
        counter_wait <= 1'b1;
      end else begin
        ready <= 1'b1;
        apb_pslverr <= error;
      end
    end else if (counter_wait && counter_request && counter_acknowledge_sync) begin
      counter_wait <= 1'b0;
      ready <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (start && !(is_counter && !apb_pwrite)) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
    end else if (counter_wait && counter_request && counter_acknowledge_sync) begin
      apb_prdata <= counter_value;
    end
  end

  // counter read handshake
  logic counter_access;
  logic counter_settled;

  assign counter_access = apb_psel && !apb_pwrite && is_counter && (start || counter_wait);
  assign counter_settled = !counter_request && !counter_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      counter_request <= 1'b0;
    end else if (counter_access && counter_settled) begin
      counter_request <= 1'b1;
    end else if (counter_acknowledge_sync) begin
      counter_request <= 1'b0;
    end
  end

  // the select only changes while the clk side is known to be idle
  always_ff @(posedge pclk) begin
    if (counter_access && counter_settled) begin
      counter_select <= 4'(apb_word - WORD_FIRST_COUNTER);
    end
  end

  // configuration handshake
  logic config_write;
  logic config_settled;
  logic fetch_wanted;
  logic transfer_start;

  assign config_write = complete && apb_pwrite && is_config && !apb_pslverr;
  assign config_settled = !config_request && !config_acknowledge_sync;
  assign fetch_wanted = fetch_request_sync && !fetch_acknowledge;
  assign transfer_start = config_settled && (dirty || fetch_wanted);

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      config_n <= DEFAULT_N;
      config_p <= DEFAULT_P;
    end else if (config_write) begin
      config_n <= written_n;
      config_p <= written_p;
    end
  end

  // the reset value of dirty sends the defaults across after presetn
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      dirty <= 1'b1;
      config_request <= 1'b0;
      fetch_acknowledge <= 1'b0;
    end else begin
      if (config_write) begin
        dirty <= 1'b1;
      end else if (transfer_start) begin
        dirty <= 1'b0;
      end

      if (transfer_start) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync) begin
        config_request <= 1'b0;
      end

      if (!fetch_request_sync) begin
        fetch_acknowledge <= 1'b0;
      end else if (transfer_start) begin
        fetch_acknowledge <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (transfer_start) begin
      hold_n <= config_n;
      hold_p <= config_p;
    end
  end

endmodule
