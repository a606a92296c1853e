`timescale 1ns/1ps

// slice ports
`define CHECK_SLICE(slice) \
  expect_known(`"slice.ing_valid`", dut.slice.ing_valid, 1'b1); \
  expect_known(`"slice.ing_first`", dut.slice.ing_first, dut.slice.ing_valid); \
  expect_known(`"slice.ing_erased`", dut.slice.ing_erased, dut.slice.ing_valid); \
  expect_known(`"slice.ing_word`", dut.slice.ing_word, dut.slice.ing_valid); \
  expect_known(`"slice.coef_valid`", dut.slice.coef_valid, 1'b1); \
  expect_known(`"slice.coef_set`", dut.slice.coef_set, dut.slice.coef_valid); \
  expect_known(`"slice.coef_first`", dut.slice.coef_first, dut.slice.coef_valid); \
  expect_known(`"slice.coef_codeword`", dut.slice.coef_codeword, dut.slice.coef_valid); \
  expect_known(`"slice.mtx_valid`", dut.slice.mtx_valid, 1'b1); \
  expect_known(`"slice.drn_valid`", dut.slice.drn_valid, 1'b1); \
  expect_known(`"slice.drn_set`", dut.slice.drn_set, dut.slice.drn_valid); \
  expect_known(`"slice.drn_codeword`", dut.slice.drn_codeword, dut.slice.drn_valid); \
  expect_known(`"slice.drn_word`", dut.slice.drn_word, dut.slice.drn_valid); \
  expect_known(`"slice.drn_row`", dut.slice.drn_row, dut.slice.drn_valid); \
  expect_known(`"slice.drn_first`", dut.slice.drn_first, dut.slice.drn_valid); \
  expect_known(`"slice.drn_term`", dut.slice.drn_term, dut.slice.drn_valid); \
  expect_known(`"slice.drn_last`", dut.slice.drn_last, dut.slice.drn_valid); \
  expect_known(`"slice.rec_valid`", dut.slice.rec_valid, 1'b1);

module kfec_four_state_tb;

  localparam int RESET_CLK_CYCLES = 16;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 4000;

  // n = 2 and p = 1 make a group of 16 frames
  localparam logic [31:0] CONFIG_SHORT = 32'h0000_0102;
  localparam int GROUP_FRAMES = 16;
  localparam int RECOVERED_BEATS = 128;
  localparam logic [14:0] FILLER_TUSER = {2'd3, 1'b1, 3'd7, 9'h1FF};

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [127:0] s_axis_tdata = '0;
  logic [14:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [14:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b1;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  kfec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  always #0.49 clk = !clk;

  // pclk starts 0.3 ns late to keep its edges apart from those of clk.
  initial begin
    #0.3;
    forever #5 pclk = !pclk;
  end

  // unknown values
  int  clk_cycle = 0;
  int  unknown_samples = 0;
  bit  clk_checking = 1'b0;
  bit  pclk_checking = 1'b0;

  string unknown_names [$];
  int    unknown_counts [$];
  int    unknown_firsts [$];
  int    unknown_lasts [$];

  task automatic expect_known(input string name, input logic [511:0] value, input logic qualifier);
    int slot;
    if (qualifier !== 1'b0 && (^value) === 1'bx) begin
      unknown_samples++;
      slot = unknown_names.size();
      for (int k = 0; k < unknown_names.size(); k++)
        if (unknown_names[k] == name)
          slot = k;
      if (slot == unknown_names.size()) begin
        unknown_names.push_back(name);
        unknown_counts.push_back(0);
        unknown_firsts.push_back(clk_cycle);
        unknown_lasts.push_back(clk_cycle);
      end
      unknown_counts[slot]++;
      unknown_lasts[slot] = clk_cycle;
    end
  endtask

  task automatic report_unknowns();
    for (int k = 0; k < unknown_names.size(); k++)
      $display("unknown: %s in %0d samples, clk cycles %0d to %0d",
               unknown_names[k], unknown_counts[k], unknown_firsts[k], unknown_lasts[k]);
  endtask

  always @(posedge clk)
    clk_cycle++;

  logic sideband_valid;

  assign sideband_valid = dut.u_fmgr.sb_start | dut.u_fmgr.sb_request | dut.u_fmgr.sb_end;

  always @(negedge clk) begin
    if (clk_checking) begin
      expect_known("s_axis_tready", s_axis_tready, 1'b1);
      expect_known("m_axis_tvalid", m_axis_tvalid, 1'b1);
      expect_known("m_axis_tlast", m_axis_tlast, 1'b1);
      expect_known("m_axis_tuser", m_axis_tuser, 1'b1);
      expect_known("scan_out", scan_out, 1'b1);

      `CHECK_SLICE(u_slice0)
      `CHECK_SLICE(u_slice1)
      `CHECK_SLICE(u_slice2)
      `CHECK_SLICE(u_slice3)

      expect_known("u_fmgr.cfg_n", dut.u_fmgr.cfg_n, 1'b1);
      expect_known("u_fmgr.cfg_p", dut.u_fmgr.cfg_p, 1'b1);
      expect_known("u_fmgr.sb_start", dut.u_fmgr.sb_start, 1'b1);
      expect_known("u_fmgr.sb_request", dut.u_fmgr.sb_request, 1'b1);
      expect_known("u_fmgr.sb_end", dut.u_fmgr.sb_end, 1'b1);
      expect_known("u_fmgr.sb_status", dut.u_fmgr.sb_status, sideband_valid);
      expect_known("u_fmgr.sb_group", dut.u_fmgr.sb_group, sideband_valid);
      expect_known("u_fmgr.sb_index", dut.u_fmgr.sb_index, sideband_valid);
      expect_known("u_fmgr.coef_valid", dut.u_fmgr.coef_valid, 1'b1);
      expect_known("u_fmgr.coef_tag_valid", dut.u_fmgr.coef_tag_valid, dut.u_fmgr.coef_valid);
      expect_known("u_fmgr.coef_discard", dut.u_fmgr.coef_discard, dut.u_fmgr.coef_valid);
      expect_known("u_fmgr.coef_group", dut.u_fmgr.coef_group, dut.u_fmgr.coef_valid);
      expect_known("u_fmgr.coef_index", dut.u_fmgr.coef_index, dut.u_fmgr.coef_valid);
      expect_known("u_fmgr.coef_set", dut.u_fmgr.coef_set, dut.u_fmgr.coef_valid);
      expect_known("u_fmgr.coef_first", dut.u_fmgr.coef_first, dut.u_fmgr.coef_valid);
      expect_known("u_fmgr.coef_codeword", dut.u_fmgr.coef_codeword, dut.u_fmgr.coef_valid);
      expect_known("u_fmgr.mtx_valid", dut.u_fmgr.mtx_valid, 1'b1);
      expect_known("u_fmgr.drn_valid", dut.u_fmgr.drn_valid, 1'b1);
      expect_known("u_fmgr.drn_set", dut.u_fmgr.drn_set, dut.u_fmgr.drn_valid);
      expect_known("u_fmgr.drn_codeword", dut.u_fmgr.drn_codeword, dut.u_fmgr.drn_valid);
      expect_known("u_fmgr.drn_word", dut.u_fmgr.drn_word, dut.u_fmgr.drn_valid);
      expect_known("u_fmgr.drn_row", dut.u_fmgr.drn_row, dut.u_fmgr.drn_valid);
      expect_known("u_fmgr.drn_first", dut.u_fmgr.drn_first, dut.u_fmgr.drn_valid);
      expect_known("u_fmgr.drn_term", dut.u_fmgr.drn_term, dut.u_fmgr.drn_valid);
      expect_known("u_fmgr.drn_last", dut.u_fmgr.drn_last, dut.u_fmgr.drn_valid);
      expect_known("u_fmgr.gat_valid", dut.u_fmgr.gat_valid, 1'b1);
      expect_known("u_fmgr.sts_group_done", dut.u_fmgr.sts_group_done, 1'b1);
      expect_known("u_fmgr.sts_recovered", dut.u_fmgr.sts_recovered, 1'b1);
      expect_known("u_fmgr.sts_unrecovered", dut.u_fmgr.sts_unrecovered, 1'b1);
      expect_known("u_fmgr.sts_uncorrectable", dut.u_fmgr.sts_uncorrectable, 1'b1);
      expect_known("u_fmgr.sts_crc_error", dut.u_fmgr.sts_crc_error, 1'b1);
      expect_known("u_fmgr.sts_discarded", dut.u_fmgr.sts_discarded, 1'b1);
      expect_known("u_fmgr.m_axis_tvalid", dut.u_fmgr.m_axis_tvalid, 1'b1);
      expect_known("u_fmgr.m_axis_tlast", dut.u_fmgr.m_axis_tlast, 1'b1);
      expect_known("u_fmgr.m_axis_tuser", dut.u_fmgr.m_axis_tuser, 1'b1);
    end
  end

  always @(negedge pclk) begin
    if (pclk_checking) begin
      expect_known("apb_pready", apb_pready, 1'b1);
      expect_known("apb_pslverr", apb_pslverr, 1'b1);
    end
  end

  // traffic counts
  int ingress_beats = 0;
  int egress_beats = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      ingress_beats++;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      egress_beats++;
  end

  // stimulus
  // Inputs change on falling edges. A ready sampled there holds until the
  // next rising edge, because every ready is registered or gated by a
  // registered reset.
  task automatic send_frame(input logic [14:0] user);
    bit accepted;
    for (int beat = 0; beat < 64; beat++) begin
      s_axis_tvalid = 1'b1;
      s_axis_tuser = user;
      s_axis_tlast = beat == 63;
      for (int lane = 0; lane < 4; lane++)
        s_axis_tdata[32 * lane +: 32] = $urandom;
      accepted = 1'b0;
      while (!accepted) begin
        accepted = s_axis_tready === 1'b1;
        @(negedge clk);
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    bit done;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    while (!done) begin
      done = apb_pready === 1'b1;
      read_data = apb_prdata;
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  endtask

  logic [31:0] read_data;
  int          cycle_limit;
  int          seed = 7;

  // A ready that is unknown stalls the stimulus, and this watchdog then ends
  // the run.
  initial begin
    #20000;
    $display("clk cycles %0d, ingress beats %0d, egress beats %0d", clk_cycle, ingress_beats, egress_beats);
    report_unknowns();
    $display("FOUR-STATE FAIL: stimulus stalled, %0d unknown samples", unknown_samples);
    $finish;
  end

  initial begin
    void'($urandom(seed));

    // both resets together, each for its minimum length
    // Each reset rises just after the falling edge that follows its last
    // rising edge, so it is held for the full count of periods and no more
    // rising edges.
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        @(negedge clk);
        #0.1 rst_n = 1'b1;
        clk_checking = 1'b1;
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        @(negedge pclk);
        #1 presetn = 1'b1;
        pclk_checking = 1'b1;
      end
    join

    // idle
    repeat (IDLE_CYCLES) @(negedge clk);

    // short group
    apb_access(1'b1, 12'h004, CONFIG_SHORT, read_data);
    read_data = 32'd1;
    while (read_data[0] !== 1'b0)
      apb_access(1'b0, 12'h008, 32'd0, read_data);

    @(negedge clk);
    send_frame(FILLER_TUSER);
    for (int index = 0; index < GROUP_FRAMES; index++)
      send_frame({2'd0, index == 3 || index == 12, 3'(index % 8), 9'(index)});

    // drain and egress
    cycle_limit = clk_cycle + DRAIN_CYCLES;
    while (egress_beats < RECOVERED_BEATS && clk_cycle < cycle_limit)
      @(negedge clk);
    repeat (20) @(negedge clk);
    apb_access(1'b0, 12'h020, 32'd0, read_data);

    $display("clk cycles %0d, ingress beats %0d, egress beats %0d, FRAMES_RECOVERED %0d",
             clk_cycle, ingress_beats, egress_beats, read_data);
    report_unknowns();
    if (egress_beats < RECOVERED_BEATS)
      $display("FOUR-STATE FAIL: %0d of %0d recovered beats left, the drain went unchecked", egress_beats, RECOVERED_BEATS);
    else if (unknown_samples > 0)
      $display("FOUR-STATE FAIL: %0d unknown samples", unknown_samples);
    else
      $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
