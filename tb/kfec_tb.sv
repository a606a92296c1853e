`timescale 1ns/1ps

module kfec_tb;

  localparam int COMMAND_DEPTH = 8192;
  localparam int EXPECTED_DEPTH = 4096;
  localparam int EXPLICIT_DEPTH = 4096;
  localparam int SETS = 16;

  localparam logic [7:0] OP_FRAME = 8'h01;
  localparam logic [7:0] OP_SET = 8'h02;
  localparam logic [7:0] OP_CONFIG = 8'h03;
  localparam logic [7:0] OP_APB = 8'h04;
  localparam logic [7:0] OP_CHECK = 8'h05;
  localparam logic [7:0] OP_RESET = 8'h06;
  localparam logic [7:0] OP_SWEEP = 8'h07;
  localparam logic [7:0] OP_EGRESS = 8'h08;
  localparam logic [7:0] OP_WAIT = 8'h09;
  localparam logic [7:0] OP_MEASURE = 8'h0A;
  localparam logic [7:0] OP_ARM = 8'h0B;
  localparam logic [7:0] OP_END = 8'h0F;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_FRAMES_RECEIVED = 12'h010;
  localparam logic [11:0] ADDRESS_GROUPS_COMPLETED = 12'h030;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h0000_0840;

  localparam logic [14:0] FILLER_TUSER = {2'd3, 1'b1, 3'd7, 9'h1FF};
  localparam logic [14:0] DISCARD_TUSER = {2'd0, 1'b0, 3'd5, 9'd5};

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [14:0]  s_axis_tuser = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [14:0]  m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready = 1'b0;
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

  // run settings
  string test_name = "";
  string case_folder = "tests/cases";
  int seed = 1;
  int terms = 8;
  int max_errors = 1;
  bit trace = 1'b0;
  longint max_cycles = 600000;
  int clk_high_ps = 490;
  int clk_low_ps = 490;

  // case data
  logic [63:0] command_memory [COMMAND_DEPTH];
  logic [63:0] expected_memory [EXPECTED_DEPTH];
  logic [127:0] explicit_memory [EXPLICIT_DEPTH];
  int record_count = 0;

  // bench state
  longint cycle = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit finished = 1'b0;

  // field tables
  logic [7:0] gf_exp [512];
  logic [7:0] gf_log [256];
  logic [31:0] crc_table [256];

  // data sets
  logic [31:0] set_key [SETS];
  int set_n [SETS];
  int set_p [SETS];
  logic [7:0] set_matrix [SETS][8][64];
  logic [7:0] parity_bytes [SETS][8][8][1024];
  logic [7:0] generated_bytes [1024];
  logic [127:0] generated_words [64];

  // ingress
  bit ingress_abort = 1'b0;
  longint frame_end_cycle [COMMAND_DEPTH];
  bit window_active = 1'b0;
  int window_beats = 0;
  bit measure_active = 1'b0;
  longint measure_first = 0;
  longint measure_last = 0;
  longint measure_beats = 0;
  longint ingress_rate = 0;
  bit print_figures = 1'b0;
  bit strict_figures = 1'b0;
  int stall_run = 0;
  longint frames_started = 0;
  longint frames_finished = 0;
  int frame_beats = 0;

  // action armed on the next frame
  int armed_actions = 0;
  bit armed_presetn = 1'b0;
  int armed_delay = 0;
  logic [31:0] armed_value = '0;
  logic [31:0] armed_expected = '0;
  longint armed_started = 0;
  longint armed_finished = 0;

  // egress
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_burst = 0;
  bit ready_release = 1'b0;
  int egress_pointer = 0;
  int frames_checked = 0;
  int current_segment = 0;
  bit egress_open = 1'b0;
  int egress_beat = 0;
  longint egress_first_cycle = 0;
  logic [127:0] expected_words [64];
  logic [14:0] expected_tuser = '0;
  longint egress_beats = 0;
  longint egress_open_cycles = 0;
  int group_weight = 0;
  longint worst_latency = -1;
  bit held = 1'b0;
  logic [127:0] held_data = '0;
  logic [14:0] held_user = '0;
  logic held_last = 1'b0;
  bit always_ready = 1'b1;

  // sampling points just before each rising edge
  event clk_sample;
  event pclk_sample;
  realtime next_clk_rise = 0;
  realtime last_clk_rise = 0;
  realtime next_pclk_rise = 0;
  realtime last_pclk_rise = 0;

  // resets and apb
  int reset_assert_count = 0;
  int apb_transfer_count = 0;
  bit apb_busy = 1'b0;
  realtime last_presetn_release = 0;
  bit rst_n_seen_low = 1'b0;

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d error(s)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= max_errors)
      finish_bench();
  endtask

  // field and checksum tables
  function automatic void build_tables();
    logic [8:0] value;
    logic [31:0] crc;
    value = 9'd1;
    for (int power = 0; power < 255; power++) begin
      gf_exp[power] = value[7:0];
      gf_log[value[7:0]] = 8'(power);
      value = {value[7:0], 1'b0};
      if (value[8])
        value = value ^ 9'h11D;
    end
    for (int power = 255; power < 512; power++)
      gf_exp[power] = gf_exp[power - 255];
    gf_log[0] = 8'd0;
    for (int entry = 0; entry < 256; entry++) begin
      crc = 32'(entry);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
      crc_table[entry] = crc;
    end
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    return crc_table[crc[7:0] ^ data] ^ (crc >> 8);
  endfunction

  function automatic logic [31:0] digest_of_words(input logic [127:0] words [64]);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int word = 0; word < 64; word++)
      for (int lane = 0; lane < 16; lane++)
        crc = crc_step(crc, words[word][8 * lane +: 8]);
    return ~crc;
  endfunction

  // frame payloads
  function automatic void generate_frame(input int set, input int number);
    int position;
    int codeword;
    logic [31:0] state;
    logic [31:0] crc;
    position = number / 8;
    codeword = number % 8;
    if (position < set_n[set] - set_p[set]) begin
      state = (set_key[set] * 32'h0100_0193) ^ (32'(number) * 32'h9E37_79B1) ^ 32'h6A09_E667;
      if (state == 0)
        state = 32'd1;
      crc = 32'hFFFF_FFFF;
      for (int k = 0; k < 255; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        for (int lane = 0; lane < 4; lane++) begin
          generated_bytes[4 * k + lane] = state[8 * lane +: 8];
          crc = crc_step(crc, state[8 * lane +: 8]);
        end
      end
      crc = ~crc;
      for (int lane = 0; lane < 4; lane++)
        generated_bytes[1020 + lane] = crc[8 * lane +: 8];
    end else begin
      for (int index = 0; index < 1024; index++)
        generated_bytes[index] = parity_bytes[set][codeword][position - (set_n[set] - set_p[set])][index];
    end
    for (int word = 0; word < 64; word++)
      for (int lane = 0; lane < 16; lane++)
        generated_words[word][8 * lane +: 8] = generated_bytes[16 * word + lane];
  endfunction

  function automatic void corrupt_generated(input int kind);
    if (kind == 1)
      generated_words[7] = generated_words[7] ^ {16{8'h3C}};
    else if (kind == 2)
      generated_words[0][0] = ~generated_words[0][0];
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // data sets
  task automatic define_set(input int address, output int length);
    logic [63:0] head;
    int set;
    int n;
    int p;
    int data_count;
    int matrix_words;
    int digest_words;
    int term_log [8];
    bit term_zero [8];
    logic [31:0] expected_digest;
    head = command_memory[address];
    set = int'(head[7:0]);
    n = int'(head[14:8]);
    p = int'(head[19:16]);
    data_count = n - p;
    matrix_words = (p * data_count + 7) / 8;
    digest_words = (1 + 8 * p + 1) / 2;
    length = 1 + matrix_words + digest_words;
    if (set >= SETS) begin
      fail($sformatf("data set %0d is beyond the bench's %0d", set, SETS));
      return;
    end
    set_key[set] = head[51:20];
    set_n[set] = n;
    set_p[set] = p;
    for (int k = 0; k < p * data_count; k++)
      set_matrix[set][k / data_count][k % data_count] = command_memory[address + 1 + k / 8][8 * (k % 8) +: 8];

    for (int codeword = 0; codeword < 8; codeword++) begin
      for (int r = 0; r < p; r++)
        for (int index = 0; index < 1024; index++)
          parity_bytes[set][codeword][r][index] = 8'd0;
      for (int position = 0; position < data_count; position++) begin
        generate_frame(set, 8 * position + codeword);
        for (int r = 0; r < p; r++) begin
          term_zero[r] = set_matrix[set][r][position] == 8'd0;
          term_log[r] = int'(gf_log[set_matrix[set][r][position]]);
        end
        for (int index = 0; index < 1024; index++) begin
          if (generated_bytes[index] != 8'd0) begin
            int data_log;
            data_log = int'(gf_log[generated_bytes[index]]);
            for (int r = 0; r < p; r++)
              if (!term_zero[r])
                parity_bytes[set][codeword][r][index] ^= gf_exp[data_log + term_log[r]];
          end
        end
      end
    end

    for (int k = 0; k < 1 + 8 * p; k++) begin
      expected_digest = command_memory[address + 1 + matrix_words + k / 2][32 * (k % 2) +: 32];
      if (k == 0)
        generate_frame(set, 0);
      else
        generate_frame(set, 8 * (data_count + (k - 1) % p) + (k - 1) / p);
      if (digest_of_words(generated_words) != expected_digest)
        fail($sformatf("bench and model disagree on frame %0d of data set %0d", k, set));
    end
  endtask

  // records of expected egress frames
  function automatic logic [63:0] record_head(input int record);
    return expected_memory[1 + 2 * record];
  endfunction

  function automatic logic [63:0] record_tail(input int record);
    return expected_memory[2 + 2 * record];
  endfunction

  function automatic int record_segment(input int record);
    return int'(record_head(record)[63:52]);
  endfunction

  function automatic void build_expected(input int record);
    logic [63:0] head;
    int explicit_index;
    head = record_head(record);
    if (head[15]) begin
      explicit_index = int'(head[44:33]);
      for (int word = 0; word < 64; word++)
        expected_words[word] = explicit_memory[64 * explicit_index + word];
    end else begin
      generate_frame(int'(head[23:16]), int'(head[32:24]));
      expected_words = generated_words;
    end
    expected_tuser = head[14:0];
  endfunction

  function automatic void egress_advance();
    current_segment++;
    egress_open = 1'b0;
    held = 1'b0;
    while (egress_pointer < record_count && record_segment(egress_pointer) < current_segment)
      egress_pointer++;
  endfunction

  function automatic bit egress_caught_up(input int address);
    if (egress_open)
      return 1'b0;
    if (egress_pointer >= record_count)
      return 1'b1;
    if (record_segment(egress_pointer) != current_segment)
      return 1'b1;
    return int'(record_tail(egress_pointer)[47:32]) >= address;
  endfunction

  // clocks
  initial begin
    real period_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.98;
    period_ps = int'(period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #(real'($urandom_range(1, 9999)) / 1000.0);
    next_pclk_rise = $realtime + 5.0;
    forever begin
      #4.98 -> pclk_sample;
      #0.02 pclk = 1'b1;
      last_pclk_rise = $realtime;
      next_pclk_rise = $realtime + 10.0;
      #5.0 pclk = 1'b0;
    end
  end

  // outputs are read 20 ps ahead of each rising edge and inputs change 100 ps after it. Verilator may run the
  // clocked logic after a process that was woken by the same edge, so nothing is read or driven at the edge itself.
  initial begin
    next_clk_rise = 0.2 + real'(clk_low_ps) / 1000.0;
    #0.2;
    forever begin
      #(real'(clk_low_ps - 20) / 1000.0) -> clk_sample;
      #0.02 clk = 1'b1;
      last_clk_rise = $realtime;
      next_clk_rise = $realtime + real'(clk_low_ps + clk_high_ps) / 1000.0;
      #(real'(clk_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  task automatic clk_drive_point();
    if (next_clk_rise - $realtime < 0.05)
      @(posedge clk);
    if ($realtime - last_clk_rise < 0.1)
      #(0.1 - ($realtime - last_clk_rise));
  endtask

  task automatic pclk_drive_point();
    if (next_pclk_rise - $realtime < 0.05)
      @(posedge pclk);
    if ($realtime - last_pclk_rise < 0.1)
      #(0.1 - ($realtime - last_pclk_rise));
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles", max_cycles));
      finish_bench();
    end
  end

  // port checks during resets
  always @(clk_sample) begin
    if (checking && !rst_n) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is not low while rst_n is asserted");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low while rst_n is asserted");
    end
    if (checking && scan_out !== 8'h00)
      fail($sformatf("scan_out is %h with scan_en low", scan_out));
  end

  always @(pclk_sample) begin
    if (checking && !presetn && apb_pready !== 1'b0)
      fail("apb_pready is not low while presetn is asserted");
  end

  // ingress stall tracking
  always @(clk_sample) begin
    if (rst_n && s_axis_tvalid && s_axis_tready !== 1'b1)
      stall_run = stall_run + 1;
    else
      stall_run = 0;
    if (trace && measure_active && stall_run > 0)
      $display("cycle %0d: ingress stall, frame %h", cycle, s_axis_tuser);
    if (checking && rst_n && s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
      fail("s_axis_tready is unknown");
  end

  // egress ready
  always @(posedge clk) begin
    #0.1;
    if (ready_mode == 2 && (stall_run >= 256 || ready_release)) begin
      ready_mode = 1;
      $display("cycle %0d: egress hold released after an ingress stall of %0d cycles", cycle, stall_run);
    end
    case (ready_mode)
      0: m_axis_tready = 1'b1;
      1: begin
        if (ready_burst > 0) begin
          ready_burst = ready_burst - 1;
          m_axis_tready = 1'b0;
        end else if ($urandom_range(0, 999) < 3) begin
          ready_burst = $urandom_range(20, 300);
          m_axis_tready = 1'b0;
        end else begin
          m_axis_tready = $urandom_range(0, 99) < ready_percent;
        end
      end
      default: m_axis_tready = 1'b0;
    endcase
  end

  // egress checks
  always @(clk_sample) begin
    if (!checking || !rst_n) begin
      held = 1'b0;
    end else begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid is unknown");
      if (held) begin
        if (m_axis_tvalid !== 1'b1)
          fail("m_axis_tvalid fell before its beat was taken");
        else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last)
          fail("egress beat changed while m_axis_tready was low");
      end
      if (egress_open && m_axis_tvalid !== 1'b1)
        fail($sformatf("m_axis_tvalid low inside a frame at beat %0d", egress_beat));
      held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_data = m_axis_tdata;
      held_user = m_axis_tuser;
      held_last = m_axis_tlast;
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        egress_take_beat();
    end
  end

  task automatic egress_take_beat();
    logic [63:0] head;
    logic [63:0] tail;
    if (!egress_open) begin
      if (egress_pointer >= record_count || record_segment(egress_pointer) != current_segment) begin
        fail($sformatf("unexpected egress frame, tuser %h", m_axis_tuser));
        return;
      end
      build_expected(egress_pointer);
      tail = record_tail(egress_pointer);
      if (digest_of_words(expected_words) != tail[31:0])
        fail($sformatf("bench and model disagree on expected frame %0d", egress_pointer));
      egress_open = 1'b1;
      egress_beat = 0;
      egress_first_cycle = cycle;
      if (trace)
        $display("cycle %0d: egress frame %0d starts, tuser %h", cycle, egress_pointer, m_axis_tuser);
    end
    if (m_axis_tuser !== expected_tuser)
      fail($sformatf("frame %0d beat %0d: m_axis_tuser %h, expected %h", egress_pointer, egress_beat, m_axis_tuser,
                     expected_tuser));
    if (m_axis_tdata !== expected_words[egress_beat])
      fail($sformatf("frame %0d (tuser %h) beat %0d: m_axis_tdata %h, expected %h", egress_pointer, expected_tuser,
                     egress_beat, m_axis_tdata, expected_words[egress_beat]));
    if (m_axis_tlast !== (egress_beat == 63))
      fail($sformatf("frame %0d beat %0d: m_axis_tlast %b", egress_pointer, egress_beat, m_axis_tlast));
    egress_beat++;
    if (egress_beat == 64) begin
      head = record_head(egress_pointer);
      tail = record_tail(egress_pointer);
      egress_open = 1'b0;
      egress_beats += 64;
      egress_open_cycles += cycle - egress_first_cycle + 1;
      if (head[49])
        group_weight = 0;
      group_weight += (int'(head[48:45]) + terms - 1) / terms;
      if (head[50] && head[51]) begin
        longint latency;
        longint bound;
        latency = cycle - frame_end_cycle[int'(tail[47:32])];
        bound = 600 + 64 * longint'(group_weight);
        if (latency > worst_latency)
          worst_latency = latency;
        $display("cycle %0d: group %0d recovered %0d cycles after its last beat, bound %0d", cycle, head[14:13],
                 latency, bound);
        if (latency > bound)
          fail($sformatf("recovery latency %0d cycles is over the bound of %0d", latency, bound));
      end
      egress_pointer++;
      frames_checked++;
    end
  endtask

  // ingress
  function automatic int random_gap();
    int roll;
    roll = $urandom_range(0, 99);
    if (roll < 60)
      return 0;
    if (roll < 72)
      return 1;
    if (roll < 82)
      return 2;
    if (roll < 90)
      return 3;
    return $urandom_range(4, 20);
  endfunction

  task automatic send_frame(input logic [14:0] tuser, input int length, input int set, input int number,
                            input int corruption, input int gap_mode, input int gap_length, input bit random_data,
                            input int address);
    logic [127:0] words [64];
    longint gap_start;
    longint taken_cycle;
    bit taken;
    gap_start = 0;
    taken_cycle = cycle;
    clk_drive_point();
    if (!random_data) begin
      generate_frame(set, number);
      corrupt_generated(corruption);
      words = generated_words;
    end
    for (int beat = 0; beat < length; beat++) begin
      int gap;
      gap = 0;
      if (gap_mode == 2)
        gap = random_gap();
      else if (gap_mode == 3 && beat == 8)
        gap = gap_length;
      if (gap > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (gap) begin
          @(posedge clk);
          #0.1;
          if (ingress_abort)
            return;
        end
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = (random_data || beat >= 64) ? random_word() : words[beat];
      s_axis_tuser = tuser;
      s_axis_tlast = beat == length - 1;
      do begin
        @(clk_sample);
        taken = rst_n && s_axis_tready === 1'b1;
        taken_cycle = cycle;
        @(posedge clk);
        #0.1;
        if (ingress_abort) begin
          s_axis_tvalid = 1'b0;
          return;
        end
      end while (!taken);
      if (measure_active) begin
        if (measure_beats == 0)
          measure_first = taken_cycle;
        measure_last = taken_cycle;
        measure_beats++;
      end
      if (window_active)
        window_beats++;
      frame_beats = beat + 1;
      if (beat == 0)
        frames_started++;
      if (gap_mode == 3 && beat == 7)
        gap_start = taken_cycle;
      if (gap_mode == 3 && beat == 63) begin
        longint spent;
        longint allowed;
        spent = taken_cycle - gap_start;
        allowed = 56 + gap_length + (gap_length == 1 ? 1 : 0);
        $display("cycle %0d: 56 beats after a gap of %0d took %0d cycles (allowed %0d)", cycle, gap_length, spent,
                 allowed);
        if (spent > allowed)
          fail($sformatf("ingress did not return to full rate after a gap of %0d: %0d cycles for 56 beats",
                         gap_length, spent - gap_length));
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    frames_finished++;
    if (address >= 0)
      frame_end_cycle[address] = taken_cycle;
    if (trace)
      $display("cycle %0d: ingress frame %h of %0d beats ends", cycle, tuser, length);
  endtask

  task automatic send_command_frame(input int address);
    logic [63:0] command;
    command = command_memory[address];
    send_frame(command[14:0], int'(command[22:15]), int'(command[30:23]), int'(command[39:31]), int'(command[43:40]),
               int'(command[47:44]), int'(command[51:48]), command[52], address);
  endtask

  // apb master
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error,
                              output int cycles, output bit abandoned, output bit clean);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    apb_transfer_count++;
    read_data = '0;
    error = 1'b0;
    cycles = 0;
    abandoned = 1'b0;
    clean = presetn && rst_n && ($realtime - last_presetn_release > 60.0);
    rst_n_seen_low = !rst_n;
    pclk_drive_point();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    apb_pstrb = write ? strobe : 4'd0;
    apb_pprot = 3'($urandom);
    @(pclk_sample);
    abandoned = !presetn;
    @(posedge pclk);
    #0.1;
    if (!abandoned) begin
      apb_penable = 1'b1;
      forever begin
        @(pclk_sample);
        cycles++;
        if (!rst_n)
          rst_n_seen_low = 1'b1;
        if (!presetn) begin
          abandoned = 1'b1;
          @(posedge pclk);
          #0.1;
          break;
        end
        if (apb_pready === 1'b1) begin
          read_data = apb_prdata;
          error = apb_pslverr;
          @(posedge pclk);
          #0.1;
          break;
        end
        if (apb_pready !== 1'b0)
          fail($sformatf("apb_pready is unknown at address %h", address));
        if (cycles > 400) begin
          fail($sformatf("APB access to %h did not complete", address));
          break;
        end
        @(posedge pclk);
        #0.1;
      end
    end
    if (rst_n_seen_low)
      clean = 1'b0;
    if (trace)
      $display("cycle %0d: APB %s %h data %h pslverr %b after %0d cycles%s", cycle, write ? "write" : "read", address,
               write ? data : read_data, error, cycles, abandoned ? ", abandoned" : "");
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data);
    logic error;
    int cycles;
    bit abandoned;
    bit clean;
    apb_transfer(1'b0, address, '0, '0, read_data, error, cycles, abandoned, clean);
    if (abandoned)
      fail($sformatf("APB read of %h abandoned", address));
    if (error !== 1'b0)
      fail($sformatf("APB read of %h gave pslverr %b", address, error));
    if (^read_data === 1'bx)
      fail($sformatf("APB read of %h gave unknown data", address));
    check_wait_states(address, cycles, clean);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input logic expect_error);
    logic [31:0] read_data;
    logic error;
    int cycles;
    bit abandoned;
    bit clean;
    apb_transfer(1'b1, address, data, strobe, read_data, error, cycles, abandoned, clean);
    if (abandoned)
      fail($sformatf("APB write of %h abandoned", address));
    if (error !== expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    if (clean && cycles != 1 && address[11:2] <= 10'd2)
      fail($sformatf("APB write to %h took %0d wait states", address, cycles - 1));
  endtask

  task automatic check_wait_states(input logic [11:0] address, input int cycles, input bit clean);
    if (!clean)
      return;
    if (address[11:2] <= 10'd2 && cycles != 1)
      fail($sformatf("APB read of %h took %0d wait states", address, cycles - 1));
    if (address[11:2] >= 10'h4 && address[11:2] <= 10'hC && cycles > 16)
      fail($sformatf("counter read of %h took %0d access cycles", address, cycles));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] read_data;
    apb_read(address, read_data);
    if (read_data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, read_data, address, expected));
  endtask

  task automatic wait_config_taken(input logic [31:0] expected_config);
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(ADDRESS_STATUS, status);
      if (status[31:1] !== '0)
        fail($sformatf("STATUS reads %h", status));
      if (status[0] === 1'b0)
        break;
      polls++;
      if (polls > 40) begin
        fail("STATUS.update_pending stays high");
        break;
      end
    end
    expect_read(ADDRESS_CONFIG, expected_config, "CONFIG after its transfer");
  endtask

  // resets
  task automatic avoid_edges();
    while (next_clk_rise - $realtime < 0.06 || next_pclk_rise - $realtime < 0.06 || $realtime - last_clk_rise < 0.15
           || $realtime - last_pclk_rise < 0.15)
      #0.05;
  endtask

  task automatic wait_random_phase();
    #(real'($urandom_range(50, clk_high_ps + clk_low_ps - 50)) / 1000.0);
    avoid_edges();
  endtask

  task automatic assert_resets(input logic [1:0] kind, input bit abort_ingress);
    wait_random_phase();
    if (kind[0]) begin
      rst_n = 1'b0;
      if (abort_ingress)
        ingress_abort = 1'b1;
      egress_advance();
    end
    if (kind[1])
      presetn = 1'b0;
    reset_assert_count++;
    if (trace)
      $display("cycle %0d: reset %b asserted, ingress %s", cycle, kind, s_axis_tvalid ? "busy" : "idle");
  endtask

  task automatic release_rst_n();
    repeat (16) @(posedge clk);
    wait_random_phase();
    rst_n = 1'b1;
  endtask

  task automatic release_presetn();
    repeat (4) @(posedge pclk);
    #(real'($urandom_range(100, 9900)) / 1000.0);
    avoid_edges();
    presetn = 1'b1;
    last_presetn_release = $realtime;
  endtask

  // releases each reset at its minimum length and makes an APB access in the first cycle after
  task automatic pulse_resets(input logic [1:0] kind, input bit abort_ingress);
    assert_resets(kind, abort_ingress);
    fork
      if (kind[0])
        release_rst_n();
      if (kind[1])
        release_presetn();
    join
    if (kind[1])
      expect_read(ADDRESS_CONFIG, CONFIG_DEFAULT, "CONFIG after presetn");
    if (kind[0])
      expect_read(ADDRESS_GROUPS_COMPLETED, 32'd0, "GROUPS_COMPLETED after rst_n");
  endtask

  task automatic long_reset(input logic [31:0] value);
    logic [31:0] status;
    logic [31:0] read_data;
    realtime released;
    assert_resets(2'b01, 1'b0);
    repeat (20) @(posedge clk);
    apb_write(ADDRESS_CONFIG, value, 4'hF, 1'b0);
    apb_read(ADDRESS_STATUS, status);
    if (status !== 32'd1)
      fail($sformatf("STATUS reads %h while rst_n holds the clk domain, expected 1", status));
    released = 0;
    fork
      begin
        apb_read(ADDRESS_GROUPS_COMPLETED, read_data);
        if (released == 0 || $realtime < released)
          fail("a counter read completed while rst_n was asserted");
        if (read_data !== 32'd0)
          fail($sformatf("counter read across rst_n returned %h", read_data));
      end
      begin
        repeat (300) @(posedge clk);
        wait_random_phase();
        rst_n = 1'b1;
        released = $realtime;
      end
    join
    wait_config_taken(value);
  endtask

  task automatic fire_in_window(input logic [1:0] kind, input int fire_beat, input int delay);
    wait (window_beats >= fire_beat);
    repeat (delay) @(posedge clk);
    if (kind[0])
      pulse_resets(kind, 1'b1);
    else
      pulse_resets(kind, 1'b0);
  endtask

  task automatic sweep_iteration(input logic [1:0] kind, input bit config_write, input int offset,
                                 input logic [31:0] first_operand, input logic [31:0] second_operand,
                                 input logic [31:0] old_value, input logic [31:0] new_value);
    int transfers;
    int resets;
    transfers = apb_transfer_count;
    resets = reset_assert_count;
    fork
      begin
        logic [31:0] read_data;
        logic error;
        int cycles;
        bit abandoned;
        bit clean;
        apb_transfer(config_write, config_write ? ADDRESS_CONFIG : first_operand[11:0], first_operand, 4'hF,
                     read_data, error, cycles, abandoned, clean);
        if (!abandoned && config_write && error !== 1'b0)
          fail("CONFIG write in a sweep gave pslverr");
        if (!abandoned && !config_write) begin
          if (kind[0] ? (read_data !== old_value && read_data !== 32'd0) : read_data !== old_value)
            fail($sformatf("counter read across a reset at offset %0d returned %h", offset, read_data));
          if (error !== 1'b0)
            fail("counter read in a sweep gave pslverr");
        end
        if (abandoned && !kind[1])
          fail("APB transfer abandoned without presetn");
      end
      begin
        wait (apb_transfer_count != transfers);
        repeat (offset) @(posedge clk);
        assert_resets(kind, 1'b0);
        fork
          if (kind[0])
            release_rst_n();
          if (kind[1])
            release_presetn();
        join
        if (config_write) begin
          apb_write(ADDRESS_CONFIG, second_operand, 4'hF, 1'b0);
        end else begin
          logic [31:0] read_data;
          apb_read(second_operand[11:0], read_data);
          if (read_data !== new_value)
            fail($sformatf("counter %h read after a reset at offset %0d: %h, expected %h", second_operand[11:0],
                           offset, read_data, new_value));
        end
      end
      begin
        if (kind[0]) begin
          wait (reset_assert_count != resets);
          send_frame(FILLER_TUSER, 64, 0, 0, 0, 0, 0, 1'b1, -1);
        end else begin
          wait (reset_assert_count != resets);
          wait (presetn);
          send_frame(DISCARD_TUSER, 64, 0, 0, 0, 0, 0, 1'b1, -1);
        end
      end
    join
    if (config_write)
      wait_config_taken(second_operand);
  endtask

  // the action has to reach the clk domain while its frame still waits in the ingress, otherwise the case does
  // not test a late configuration
  task automatic run_armed();
    bit pulse;
    int delay;
    logic [31:0] value;
    logic [31:0] expected;
    longint started;
    longint finished;
    longint beat_cycle;
    pulse = armed_presetn;
    delay = armed_delay;
    value = armed_value;
    expected = armed_expected;
    started = armed_started;
    finished = armed_finished;
    wait (frames_started != started);
    beat_cycle = cycle;
    repeat (delay) @(posedge clk);
    if (pulse)
      pulse_resets(2'b10, 1'b0);
    else
      apb_write(ADDRESS_CONFIG, value, 4'hF, 1'b0);
    wait_config_taken(expected);
    $display("cycle %0d: %s taken by the clk domain %0d cycles after beat 0, %0d beats of frame %h accepted", cycle,
             pulse ? "presetn" : $sformatf("CONFIG write of %h", value), cycle - beat_cycle, frame_beats,
             s_axis_tuser);
    if (frames_finished != finished)
      fail($sformatf("%s reached the clk domain after its frame was taken", pulse ? "presetn" : "CONFIG write"));
    armed_actions--;
  endtask

  // commands
  task automatic wait_egress(input int address);
    longint waited;
    waited = 0;
    ready_release = 1'b1;
    while (!egress_caught_up(address)) begin
      @(posedge clk);
      waited++;
      if (waited > 200000) begin
        fail($sformatf("egress stopped at frame %0d of %0d", egress_pointer, record_count));
        return;
      end
    end
    repeat (2000) @(posedge clk);
  endtask

  task automatic check_counters(input int address);
    logic [31:0] value;
    logic [31:0] expected;
    wait (armed_actions == 0);
    wait_egress(address);
    for (int counter = 0; counter < 9; counter++) begin
      expected = command_memory[address + 1 + counter / 2][32 * (counter % 2) +: 32];
      apb_read(ADDRESS_FRAMES_RECEIVED + 12'(4 * counter), value);
      if (value !== expected)
        fail($sformatf("counter at %h reads %0d, expected %0d", ADDRESS_FRAMES_RECEIVED + 12'(4 * counter), value,
                       expected));
    end
  endtask

  task automatic report_figures();
    longint egress_rate;
    egress_rate = egress_open_cycles == 0 ? 0 : (1000 * egress_beats) / egress_open_cycles;
    if (print_figures) begin
      $display("FIGURE ingress_words_per_kcycle %0d", ingress_rate);
      $display("FIGURE egress_words_per_kcycle %0d", egress_rate);
    end
    if (strict_figures && ingress_rate < 1000)
      fail($sformatf("ingress ran at %0d words per kcycle", ingress_rate));
    if (strict_figures && always_ready && egress_rate < 1000)
      fail($sformatf("egress ran at %0d words per kcycle", egress_rate));
  endtask

  task automatic run_commands();
    int address;
    int window_left;
    int window_resets;
    logic [1:0] window_kind;
    address = 0;
    window_resets = 0;
    window_left = 0;
    window_kind = 2'b00;
    forever begin
      logic [63:0] command;
      command = command_memory[address];
      if (address >= COMMAND_DEPTH - 8) begin
        fail("command list has no end");
        return;
      end
      case (command[63:56])
        OP_FRAME: begin
          if (!(window_left > 0 && ingress_abort))
            send_command_frame(address);
          if (window_left > 0) begin
            window_left--;
            if (window_left == 0) begin
              window_active = 1'b0;
              if (window_kind[0]) begin
                wait (reset_assert_count != window_resets);
                ingress_abort = 1'b0;
              end
            end
          end
          address += 1;
        end
        OP_SET: begin
          int length;
          define_set(address, length);
          address += length;
        end
        OP_CONFIG: begin
          apb_write(ADDRESS_CONFIG, command[31:0], command[35:32], command[36]);
          if (command[37])
            wait_config_taken({20'd0, command[51:40]});
          else if (command[36])
            expect_read(ADDRESS_CONFIG, {20'd0, command[51:40]}, "CONFIG after a refused write");
          address += 1;
        end
        OP_APB: begin
          logic [63:0] operands;
          logic [31:0] read_data;
          logic error;
          int cycles;
          bit abandoned;
          bit clean;
          operands = command_memory[address + 1];
          apb_transfer(command[12], command[11:0], operands[31:0], command[17:14], read_data, error, cycles,
                       abandoned, clean);
          if (abandoned)
            fail($sformatf("APB access to %h abandoned", command[11:0]));
          if (error !== command[13])
            fail($sformatf("APB %s of %h: pslverr %b, expected %b", command[12] ? "write" : "read", command[11:0],
                           error, command[13]));
          if (command[18] && read_data !== operands[63:32])
            fail($sformatf("APB read of %h: %h, expected %h", command[11:0], read_data, operands[63:32]));
          if (command[19] && clean && cycles != 1)
            fail($sformatf("APB access to %h took %0d wait states", command[11:0], cycles - 1));
          if (!command[12] && !command[13])
            check_wait_states(command[11:0], cycles, clean);
          address += 2;
        end
        OP_CHECK: begin
          check_counters(address);
          address += 6;
        end
        OP_RESET: begin
          int resets;
          resets = reset_assert_count;
          if (command[18]) begin
            fork
              long_reset({20'd0, command[31:20]});
            join_none
            wait (reset_assert_count != resets);
          end else if (command[2]) begin
            int total;
            int fire_beat;
            int delay;
            int last_frame;
            window_left = int'(command[17:8]);
            window_kind = command[1:0];
            window_resets = reset_assert_count;
            last_frame = command[19] ? $urandom_range(0, window_left - 2) : window_left - 1;
            total = 0;
            for (int k = 0; k <= last_frame; k++)
              total += int'(command_memory[address + 1 + k][22:15]);
            fire_beat = command[19] ? total : $urandom_range(1, total - 1);
            delay = command[19] ? $urandom_range(0, 8) : 0;
            window_beats = 0;
            window_active = 1'b1;
            fork
              fire_in_window(command[1:0], fire_beat, delay);
            join_none
          end else begin
            fork
              pulse_resets(command[1:0], 1'b0);
            join_none
            wait (reset_assert_count != resets);
          end
          address += 1;
        end
        OP_SWEEP: begin
          logic [63:0] transfer;
          logic [63:0] values;
          transfer = command_memory[address + 1];
          values = command_memory[address + 2];
          for (int offset = int'(command[19:8]); offset <= int'(command[31:20]); offset += int'(command[39:32]))
            sweep_iteration(command[1:0], command[2], offset, transfer[31:0], transfer[63:32], values[31:0],
                            values[63:32]);
          address += 3;
        end
        OP_EGRESS: begin
          ready_mode = int'(command[1:0]);
          ready_percent = int'(command[15:8]);
          ready_release = 1'b0;
          if (command[1:0] != 2'd0)
            always_ready = 1'b0;
          address += 1;
        end
        OP_WAIT: begin
          repeat (int'(command[31:0])) @(posedge clk);
          address += 1;
        end
        OP_MEASURE: begin
          if (command[0]) begin
            measure_beats = 0;
            measure_active = 1'b1;
          end else begin
            measure_active = 1'b0;
            ingress_rate = measure_beats == 0 ? 0 : (1000 * measure_beats) / (measure_last - measure_first + 1);
            $display("cycle %0d: %0d ingress beats in %0d cycles, %0d words per kcycle", cycle, measure_beats,
                     measure_last - measure_first + 1, ingress_rate);
            print_figures = command[1];
            strict_figures = command[2];
          end
          address += 1;
        end
        OP_ARM: begin
          logic [63:0] operands;
          operands = command_memory[address + 1];
          armed_presetn = command[0];
          armed_delay = int'(command[23:8]);
          armed_value = operands[31:0];
          armed_expected = operands[63:32];
          armed_started = frames_started;
          armed_finished = frames_finished;
          armed_actions++;
          fork
            run_armed();
          join_none
          address += 2;
        end
        OP_END: begin
          wait (armed_actions == 0);
          wait_egress(COMMAND_DEPTH);
          if (egress_pointer != record_count)
            fail($sformatf("%0d of %0d expected frames left", record_count - egress_pointer, record_count));
          report_figures();
          return;
        end
        default: begin
          fail($sformatf("unknown command %h at %0d", command, address));
          return;
        end
      endcase
    end
  endtask

  task automatic load_case();
    string base;
    int handle;
    base = $sformatf("%s/%s", case_folder, test_name);
    handle = $fopen({base, ".commands.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("no case files for run '%s'", test_name));
      finish_bench();
    end
    $fclose(handle);
    for (int k = 0; k < COMMAND_DEPTH; k++)
      command_memory[k] = '0;
    for (int k = 0; k < EXPECTED_DEPTH; k++)
      expected_memory[k] = '0;
    $readmemh({base, ".commands.hex"}, command_memory);
    $readmemh({base, ".expected.hex"}, expected_memory);
    $readmemh({base, ".frames.hex"}, explicit_memory);
    record_count = int'(expected_memory[0][31:0]);
    if (2 * record_count + 1 > EXPECTED_DEPTH)
      fail("too many expected frames for the bench");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("terms=%d", terms));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    void'($value$plusargs("cases=%s", case_folder));
    build_tables();
    load_case();

    // power-up reset of both domains
    #0.3;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (2) @(posedge clk);
    checking = 1'b1;
    fork
      begin
        repeat (32) @(posedge clk);
        wait_random_phase();
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(posedge pclk);
        #(real'($urandom_range(100, 9900)) / 1000.0);
        avoid_edges();
        presetn = 1'b1;
        last_presetn_release = $realtime;
      end
    join

    run_commands();
    $display("run %s: %0d of %0d expected frames checked, %0d cycles, worst recovery latency %0d", test_name,
             frames_checked, record_count, cycle, worst_latency);
    finish_bench();
  end

endmodule
