module kfec_fmgr_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,

  input  logic         alloc_valid,
  input  logic [2:0]   alloc_slot,
  input  logic [1:0]   alloc_group,
  input  logic [8:0]   alloc_index,
  input  logic         alloc_data,

  input  logic         gather_valid,
  input  logic [127:0] gather_data,

  output logic         credit_return,

  output logic [127:0] m_axis_tdata,
  output logic [14:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  output logic         sts_recovered,
  output logic         sts_crc_error
);

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int OUTPUT_DEPTH = 3;

  // reflected crc-32 over the word, bit 0 first
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [127:0] data);
    logic [31:0] value;
    logic feedback;
    value = state;
    for (int b = 0; b < 128; b++) begin
      feedback = value[0] ^ data[b];
      value = (value >> 1) ^ (CRC_POLY & {32{feedback}});
    end
    return value;
  endfunction

  // Each crc bit is taken as the parity of a masked word, because the bit-serial form
  // maps to a long xor chain.
  function automatic logic [4095:0] data_masks();
    logic [4095:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int b = 0; b < 128; b++) begin
      column = crc_advance(32'd0, 128'd1 << b);
      for (int i = 0; i < 32; i++) begin
        masks[128*i + b] = column[i];
      end
    end
    return masks;
  endfunction

  function automatic logic [1023:0] state_masks();
    logic [1023:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int b = 0; b < 32; b++) begin
      column = crc_advance(32'd1 << b, 128'd0);
      for (int i = 0; i < 32; i++) begin
        masks[32*i + b] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [4095:0] DATA_MASKS = data_masks();
  localparam logic [1023:0] STATE_MASKS = state_masks();

  // frame slots
  logic [7:0][1:0] slot_group;
  logic [7:0][8:0] slot_index;
  logic [7:0]      slot_data;
  logic [7:0]      slot_crc_error;

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_group[alloc_slot] <= alloc_group;
      slot_index[alloc_slot] <= alloc_index;
      slot_data[alloc_slot] <= alloc_data;
    end
  end

  // write side
  logic [2:0] write_slot;
  logic [5:0] write_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 3'd0;
      write_word <= 6'd0;
    end else if (gather_valid) begin
      write_word <= write_word + 6'd1;
      if (write_word == 6'd63) begin
        write_slot <= write_slot + 3'd1;
      end
    end
  end

  // read side
  logic        read_active;
  logic [2:0]  read_slot;
  logic [2:0]  next_slot;
  logic [5:0]  read_word;
  logic [14:0] read_user;
  logic [3:0]  ready_frames;
  logic        issue;
  logic        start_frame;
  logic        space;

  logic         fetch_valid;
  logic         fetch_odd;
  logic         fetch_last;
  logic [14:0]  fetch_user;
  logic [127:0] fetch_data;

  logic [1:0]   queue_count;
  logic [2:0]   occupancy;

  // words in the queue, in the output register and in the macros
  assign occupancy = {1'b0, queue_count} + {2'd0, m_axis_tvalid} + {2'd0, fetch_valid};
  assign space = (occupancy < 3'(OUTPUT_DEPTH));
  assign issue = read_active && space;
  assign start_frame = (ready_frames != 4'd0) && (!read_active || (issue && (read_word == 6'd63)));

  // buffer macros, even words in A and odd words in B
  // A read wins its macro, and the write then waits one cycle in the pending register.
  logic         read_even;
  logic         read_odd;
  logic         incoming_even;
  logic         incoming_odd;
  logic         write_even;
  logic         write_odd;
  logic         pending_even;
  logic         pending_odd;
  logic [7:0]   pending_even_address;
  logic [7:0]   pending_odd_address;
  logic [127:0] pending_even_data;
  logic [127:0] pending_odd_data;
  logic [7:0]   read_address;
  logic [7:0]   write_address;
  logic [7:0]   even_address;
  logic [7:0]   odd_address;
  logic [127:0] even_wdata;
  logic [127:0] odd_wdata;
  logic [127:0] even_rdata;
  logic [127:0] odd_rdata;

  assign read_even = issue && !read_word[0];
  assign read_odd = issue && read_word[0];
  assign incoming_even = gather_valid && !write_word[0];
  assign incoming_odd = gather_valid && write_word[0];
  assign write_even = !read_even && (pending_even || incoming_even);
  assign write_odd = !read_odd && (pending_odd || incoming_odd);

  assign read_address = {read_slot, read_word[5:1]};
  assign write_address = {write_slot, write_word[5:1]};
  assign even_address = read_even ? read_address : (pending_even ? pending_even_address : write_address);
  assign odd_address = read_odd ? read_address : (pending_odd ? pending_odd_address : write_address);
  assign even_wdata = pending_even ? pending_even_data : gather_data;
  assign odd_wdata = pending_odd ? pending_odd_data : gather_data;

  kfec_sram_256x128 u_even (
    .clk   (clk),
    .ce    (read_even || write_even),
    .we    (write_even),
    .addr  (even_address),
    .wdata (even_wdata),
    .rdata (even_rdata)
  );

  kfec_sram_256x128 u_odd (
    .clk   (clk),
    .ce    (read_odd || write_odd),
    .we    (write_odd),
    .addr  (odd_address),
    .wdata (odd_wdata),
    .rdata (odd_rdata)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_even <= 1'b0;
      pending_odd <= 1'b0;
    end else begin
      pending_even <= incoming_even && (read_even || pending_even);
      pending_odd <= incoming_odd && (read_odd || pending_odd);
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_even) begin
      pending_even_address <= write_address;
      pending_even_data <= gather_data;
    end
    if (incoming_odd) begin
      pending_odd_address <= write_address;
      pending_odd_data <= gather_data;
    end
  end

  // crc, data part a cycle ahead of the state part
  logic        crc_clk;
  logic        crc_stage_valid;
  logic        crc_stage_first;
  logic        crc_stage_last;
  logic [2:0]  crc_stage_slot;
  logic [31:0] crc_stage_data;
  logic [31:0] crc_value;
  logic        crc_final;
  logic [2:0]  crc_final_slot;

  kfec_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (gather_valid || crc_stage_valid || reset),
    .test_enable (test_mode),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      crc_stage_valid <= 1'b0;
      crc_final <= 1'b0;
    end else begin
      crc_stage_valid <= gather_valid;
      crc_final <= crc_stage_valid && crc_stage_last;
    end
  end

  logic [31:0] crc_data_part;
  logic [31:0] crc_state;
  logic [31:0] crc_state_part;

  assign crc_state = crc_stage_first ? 32'hFFFFFFFF : crc_value;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      crc_data_part[i] = ^(gather_data & DATA_MASKS[128*i +: 128]);
      crc_state_part[i] = ^(crc_state & STATE_MASKS[32*i +: 32]);
    end
  end

  always_ff @(posedge crc_clk) begin
    if (gather_valid) begin
      crc_stage_first <= (write_word == 6'd0);
      crc_stage_last <= (write_word == 6'd63);
      crc_stage_slot <= write_slot;
      crc_stage_data <= crc_data_part;
    end
    if (crc_stage_valid) begin
      crc_value <= crc_state_part ^ crc_stage_data;
      crc_final_slot <= crc_stage_slot;
    end
  end

  // crc over all 1,024 bytes, stored crc included, leaves the fixed residue
  always_ff @(posedge clk) begin
    if (crc_final) begin
      slot_crc_error[crc_final_slot] <= slot_data[crc_final_slot] && (crc_value != CRC_RESIDUE);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_frames <= 4'd0;
    end else begin
      ready_frames <= ready_frames + {3'd0, crc_final} - {3'd0, start_frame};
    end
  end

  // read sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_slot <= 3'd0;
      next_slot <= 3'd0;
      read_word <= 6'd0;
    end else begin
      if (issue) begin
        read_word <= read_word + 6'd1;
      end
      if (start_frame) begin
        read_active <= 1'b1;
        read_slot <= next_slot;
        next_slot <= next_slot + 3'd1;
      end else if (issue && (read_word == 6'd63)) begin
        read_active <= 1'b0;
      end
    end
  end

  logic [8:0] next_index;

  assign next_index = slot_index[next_slot];

  always_ff @(posedge clk) begin
    if (start_frame) begin
      read_user <= {slot_group[next_slot], slot_crc_error[next_slot], next_index[2:0], next_index};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_odd <= read_word[0];
      fetch_last <= (read_word == 6'd63);
      fetch_user <= read_user;
    end
  end

  assign fetch_data = fetch_odd ? odd_rdata : even_rdata;

  // output queue
  // m_axis_tready reaches only the gate of the output register and the queue pointers.
  logic [1:0][127:0] queue_data;
  logic [1:0][14:0]  queue_user;
  logic [1:0]        queue_last;
  logic              queue_head;
  logic              queue_tail;
  logic              advance;
  logic              from_queue;
  logic              push;
  logic              output_clk;

  assign advance = !m_axis_tvalid || m_axis_tready;
  assign from_queue = (queue_count != 2'd0);
  assign push = fetch_valid && !(advance && !from_queue);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, advance && from_queue};
      if (push) begin
        queue_tail <= !queue_tail;
      end
      if (advance && from_queue) begin
        queue_head <= !queue_head;
      end
    end
  end

  // the tail entry is always free when a word arrives, so it is written even when the word bypasses
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      queue_data[queue_tail] <= fetch_data;
      queue_user[queue_tail] <= fetch_user;
      queue_last[queue_tail] <= fetch_last;
    end
  end

  kfec_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (advance || reset),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= from_queue || fetch_valid;
    end
  end

  // tuser and tlast are control outputs, so they take the reset and load
  // only with a beat; tdata is qualified by tvalid
  always_ff @(posedge output_clk) begin
    if (reset) begin
      m_axis_tuser <= 15'd0;
      m_axis_tlast <= 1'b0;
    end else if (from_queue || fetch_valid) begin
      m_axis_tuser <= from_queue ? queue_user[queue_head] : fetch_user;
      m_axis_tlast <= from_queue ? queue_last[queue_head] : fetch_last;
    end
  end

  always_ff @(posedge output_clk) begin
    if (from_queue || fetch_valid) begin
      m_axis_tdata <= from_queue ? queue_data[queue_head] : fetch_data;
    end
  end

  // a slot is free again once its last beat has left
  logic frame_sent;

  assign frame_sent = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      sts_recovered <= 1'b0;
      sts_crc_error <= 1'b0;
    end else begin
      credit_return <= frame_sent;
      sts_recovered <= frame_sent;
      sts_crc_error <= frame_sent && m_axis_tuser[12];
    end
  end

endmodule
