module kfec_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // events from the ingress
  input  logic        count_received,
  input  logic        count_erased,
  input  logic        count_framing,
  input  logic        count_discarded,

  // events from the frame manager
  input  logic        sts_group_done,
  input  logic        sts_recovered,
  input  logic        sts_unrecovered,
  input  logic        sts_uncorrectable,
  input  logic        sts_crc_error,
  input  logic        sts_discarded,

  // read handshake with the pclk domain
  input  logic        counter_request,
  input  logic [3:0]  counter_select,
  output logic        counter_acknowledge,
  output logic [31:0] counter_value
);

  localparam int COUNTERS = 9;

  logic reset_n;
  logic counter_request_sync;

  // two stages, because the read side below has no reset and must not see
  // a metastable reset
  kfec_sync u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  kfec_sync u_counter_request_sync (
    .clk (clk),
    .d   (counter_request),
    .q   (counter_request_sync)
  );

  // event registers
  logic received;
  logic erased;
  logic framing;
  logic ingress_discarded;
  logic group_done;
  logic recovered;
  logic unrecovered;
  logic uncorrectable;
  logic crc_error;
  logic manager_discarded;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      received <= 1'b0;
      erased <= 1'b0;
      framing <= 1'b0;
      ingress_discarded <= 1'b0;
      group_done <= 1'b0;
      recovered <= 1'b0;
      unrecovered <= 1'b0;
      uncorrectable <= 1'b0;
      crc_error <= 1'b0;
      manager_discarded <= 1'b0;
    end else begin
      received <= count_received;
      erased <= count_erased;
      framing <= count_framing;
      ingress_discarded <= count_discarded;
      group_done <= sts_group_done;
      recovered <= sts_recovered;
      unrecovered <= sts_unrecovered;
      uncorrectable <= sts_uncorrectable;
      crc_error <= sts_crc_error;
      manager_discarded <= sts_discarded;
    end
  end

  // counters in register map order
  logic [31:0] counter [COUNTERS];
  logic        carry [COUNTERS];
  logic [1:0]  increment [COUNTERS];

  assign increment[0] = 2'(received);
  assign increment[1] = 2'(erased);
  assign increment[2] = 2'(framing);
  assign increment[3] = 2'(ingress_discarded) + 2'(manager_discarded);
  assign increment[4] = 2'(recovered);
  assign increment[5] = 2'(unrecovered);
  assign increment[6] = 2'(uncorrectable);
  assign increment[7] = 2'(crc_error);
  assign increment[8] = 2'(group_done);

  // the carry of the low half reaches the high half one cycle later, which
  // keeps the 32-bit carry chain out of one cycle. a read waits out a
  // pending carry, which lasts one cycle
  for (genvar k = 0; k < COUNTERS; k++) begin : each_counter
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_carry;

    // each counter idles between its events
    kfec_clock_gate u_gate (
      .clk         (clk),
      .enable      (increment[k] != 2'd0 || low_carry || !reset_n),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n) begin
        low <= 16'd0;
        low_carry <= 1'b0;
        high <= 16'd0;
      end else begin
        {low_carry, low} <= 17'(low) + 17'(increment[k]);
        high <= high + 16'(low_carry);
      end
    end

    assign counter[k] = {high, low};
    assign carry[k] = low_carry;
  end

  // read side
  logic settled;
  logic take;

  assign settled = counter_select < 4'(COUNTERS) ? !carry[counter_select] : 1'b1;
  assign take = counter_request_sync && !counter_acknowledge && settled && reset_n;

  // the acknowledge and the value keep their state through rst_n, so a
  // value that the pclk side may be taking never changes under it
  always_ff @(posedge clk) begin
    if (take) begin
      counter_acknowledge <= 1'b1;
    end else if (!counter_request_sync) begin
      counter_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      counter_value <= counter_select < 4'(COUNTERS) ? counter[counter_select] : 32'd0;
    end
  end

endmodule
