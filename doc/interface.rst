Killinite-FEC interface
=======================

Killinite-FEC takes a stream of 1,024-byte frames, each with a sideband that
gives its index, codeword and erased flag, and sends out the frames that it
recovers from Reed-Solomon erasure codewords over GF(2^8). The same block
encodes: the framer marks the parity slots as erased and the block sends out
the recovered parity frames. This document gives what is seen at the ports
and registers. The code itself is defined in the architecture document
(section Code and data).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk
     - in
     - 1
     -
     - main clock, 980 ps
   * - rst_n
     - in
     - 1
     - async
     - reset of the clk domain, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to clk
   * - presetn
     - in
     - 1
     - async
     - reset of the pclk domain, active low
   * - s_axis_tdata
     - in
     - 128
     - clk
     - ingress word; byte b of the word is bits [8b+7:8b]
   * - s_axis_tuser
     - in
     - 15
     - clk
     - frame sideband, read on beat 0 of each frame (see below)
   * - s_axis_tvalid
     - in
     - 1
     - clk
     - ingress beat valid
   * - s_axis_tlast
     - in
     - 1
     - clk
     - last beat of a frame
   * - s_axis_tready
     - out
     - 1
     - clk
     - ingress ready
   * - m_axis_tdata
     - out
     - 128
     - clk
     - recovered word
   * - m_axis_tuser
     - out
     - 15
     - clk
     - recovered frame's sideband, equal on all 64 beats
   * - m_axis_tvalid
     - out
     - 1
     - clk
     - egress beat valid
   * - m_axis_tlast
     - out
     - 1
     - clk
     - beat 63 of a recovered frame
   * - m_axis_tready
     - in
     - 1
     - clk
     - egress ready
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - APB4 control
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - write data
   * - apb_pstrb
     - in
     - 4
     - pclk
     - write byte strobes
   * - apb_pprot
     - in
     - 3
     - pclk
     - ignored
   * - apb_prdata
     - out
     - 32
     - pclk
     - read data, valid in the cycle with apb_pready high
   * - apb_pready
     - out
     - 1
     - pclk
     - transfer complete
   * - apb_pslverr
     - out
     - 1
     - pclk
     - transfer error, valid with apb_pready
   * - scan_en
     - in
     - 1
     - clk
     - scan shift enable; 0 in functional use
   * - test_mode
     - in
     - 1
     -
     - scan test mode; 0 in functional use
   * - scan_in
     - in
     - 8
     - clk
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk
     - scan chain outputs, 0 while test_mode is low

Both streams follow AXI4-Stream: a beat is transferred at a rising clk edge
at which tvalid and tready are both high. Every input is sampled at the
rising edge of its clock.

Sidebands
---------

.. list-table::
   :header-rows: 1

   * - Bits
     - s_axis_tuser
     - m_axis_tuser
   * - 14:13
     - group number
     - group number of the frame's group, as received
   * - 12
     - erased: the slot carries no data
     - crc_error
   * - 11:9
     - codeword c
     - codeword c
   * - 8:0
     - frame index f within the group
     - frame index f

Frame f belongs to codeword c = f mod 8 at position i = f div 8. The group
number is supplied by the source that also numbers the groups of the frame
buffer downstream, and it counts modulo 4 from one group to the next.

Ingress
-------

Normal operation
~~~~~~~~~~~~~~~~

A frame is 64 beats, and s_axis_tlast is high on beat 63. s_axis_tuser is
read on beat 0. Slots arrive in index order, 0 to 8n-1, with n the codeword
length of the group (section Configuration); a lost frame arrives as a slot
with the erased flag set, whose data is ignored. Beats of erased slots must
still be sent. A group ends with the frame of index 8n-1, and the next group
starts with index 0.

With 64-beat frames, the egress always ready, at most p erased slots in each
codeword and n of at least 10 (17 when TERMS is below 8), s_axis_tready
stays high at every beat from the second frame of the first group on, so
the stream runs at one word per cycle. The TERMS value of a build is given
in the architecture document (section Drain).

s_axis_tready is low:

* while rst_n is asserted, and after its release until the clk domain holds
  a copy of the configuration (at most 16 pclk cycles plus 16 clk cycles
  after the later of the releases of rst_n and presetn);
* for at most one cycle for each single-cycle gap in s_axis_tvalid, not
  necessarily next to the gap. The bank scheduler turns such a gap into two
  cycles, because the accumulation loop cannot issue a beat exactly two
  cycles after the one before it, and the beat that it holds waits in the
  buffer ahead of the scheduler. Longer gaps and continuous input are not
  delayed;
* at beat 0 of a frame whose coefficients have not reached the column
  slices. This happens at the first frame after a reset, after a framing
  error or a discarded frame, at the start of a group whose memory set is
  still being drained, and whenever the index is not the one that follows
  the previous frame. Where no coefficients are on hand at the end of the
  previous frame, s_axis_tready falls before beat 0 is accepted, and the
  block reads s_axis_tuser of the offered beat while it waits. Where the
  coefficients on hand turn out to be for another index, it falls after
  beat 0. At the first frame after a reset the wait may come before or
  after beat 0;
* while the internal buffer ahead of the scheduler is full.

Framing and discarded frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release of rst_n the block discards every beat up to and
including the first beat with s_axis_tlast high, and counts none of them.
From then on frames are delimited by s_axis_tlast.

A frame whose tlast is not on beat 63 has a framing error. Beats after beat
63 are dropped. The frame is counted in FRAMING_ERRORS and its slot is
treated as erased in the solve. Because its first beats are already in the
syndromes, it is not sent out as a recovered frame and it is counted in
FRAMES_UNRECOVERED instead; the other erased frames of its codeword are
recovered correctly. A slot flagged erased that has a framing error is an
ordinary erased slot that is also counted in FRAMING_ERRORS.

A whole frame is discarded (not accumulated, counted in FRAMES_DISCARDED)
when, at its beat 0:

* its codeword field differs from index[2:0];
* no group is open and its index is not 0. No group is open after a reset
  and after the end of the frame with index 8n-1;
* its group number equals that of the open group and its index is not above
  the index of the last accepted frame, or not below 8n.

A frame whose group number differs from that of the open group, and that is
not discarded by its codeword field, closes the open group; slots that did not arrive are treated as erased. It then opens a
new group if its index is 0 and is discarded otherwise. A frame whose index
is above the next expected one leaves the slots between them erased.

The framer must send one filler frame, with an index other than 0, after
each reset of the block before the frame of index 0. It is dropped with the
beats up to the first tlast after the release. Where the reset met a frame
in progress, the rest of that frame is dropped instead, and the filler is
discarded because no group is open. Either way no group is lost.

Configuration
~~~~~~~~~~~~~

A group takes n and p from the clk domain's copy of CONFIG when beat 0 of
its frame of index 0 is accepted, and keeps them until it has been drained.
A value that STATUS shows as taken before that beat is offered applies to
the group. A write that completes after the beat is accepted applies to the
next group, and one in between applies to either.

Egress
------

The egress carries recovered frames only. Each is sent as 64 contiguous
beats, with m_axis_tvalid high from beat 0 to beat 63 and m_axis_tlast on
beat 63, and m_axis_tuser constant over the frame. Frames leave group by
group, codeword 0 to 7 within a group, and in index order within a codeword.

For each codeword of a group, E is the set of positions i < n whose slot was
not received intact: erased slots, slots that never arrived and framing
errors. With 1 to p positions in E, every position of E except framing-error
frames is recovered and sent. With more than p, the codeword is
uncorrectable: it is counted in CODEWORDS_UNCORRECTABLE and nothing of it is
sent. With none, nothing is sent.

crc_error is 1 when a recovered frame at a data position (i < n-p) fails its
CRC-32 check, and always 0 at parity positions (i >= n-p). The check is the
CRC-32 of IEEE 802.3 (reflected, polynomial 0x04C11DB7, initial value and
final inversion 0xFFFFFFFF) over bytes 0 to 1019 of the frame, compared with
bytes 1020 to 1023, least significant byte first.

With m_axis_tready always high, the last beat of a group's recovered frames
leaves at most 600 + 64 * W cycles after the last beat of the group has been
accepted (for a group closed by another group's frame, after beat 0 of that
frame), or after the last beat of the previous group's recovered frames
where that is later, where W is the sum over the group's drained frames of
ceil(``|E|`` / TERMS) for their codeword. At TERMS = 8 a group with 64 erased
frames is recovered within 4,096 cycles plus that fixed latency.

m_axis_tready may fall at any beat. The block then holds the beat. Recovered
frames wait in an eight-frame buffer; when it is full the drain stops, and
once the next group needs the drained memory set, s_axis_tready falls until
it is free.

Registers
---------

All registers are 32 bits wide, in the pclk domain, at word addresses.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4B464543
     - block identifier
   * - 0x004
     - CONFIG
     - RW
     - 0x00000840
     - [6:0] n, codeword length; [11:8] p, parity count; other bits read 0
   * - 0x008
     - STATUS
     - RO
     - 0x00000001
     - [0] update_pending: a CONFIG value has not yet reached the clk domain
   * - 0x010
     - FRAMES_RECEIVED
     - RO
     - 0
     - frames accumulated intact
   * - 0x014
     - FRAMES_ERASED
     - RO
     - 0
     - accepted slots with the erased flag
   * - 0x018
     - FRAMING_ERRORS
     - RO
     - 0
     - frames whose tlast was not on beat 63, discarded frames included
   * - 0x01C
     - FRAMES_DISCARDED
     - RO
     - 0
     - whole frames discarded by their sideband
   * - 0x020
     - FRAMES_RECOVERED
     - RO
     - 0
     - recovered frames sent, counted at their last beat
   * - 0x024
     - FRAMES_UNRECOVERED
     - RO
     - 0
     - framing-error frames of correctable codewords, not sent
   * - 0x028
     - CODEWORDS_UNCORRECTABLE
     - RO
     - 0
     - codewords with more than p positions in E
   * - 0x02C
     - CRC_ERRORS
     - RO
     - 0
     - recovered frames with crc_error set
   * - 0x030
     - GROUPS_COMPLETED
     - RO
     - 0
     - groups closed and drained, with or without frames to send

Counters are 32 bits, wrap at 2^32, live in the clk domain and are cleared
by rst_n only. A read returns the value at the time the request reaches the
clk domain. The counting points are:

* FRAMES_RECEIVED and FRAMES_ERASED count at the frame's last issued beat,
  and leave out frames that are discarded;
* FRAMING_ERRORS counts at the tlast beat, discarded frames included;
* FRAMES_DISCARDED counts at beat 0 of a frame discarded by its codeword
  field, and at the start of a frame discarded by the group rules;
* CODEWORDS_UNCORRECTABLE counts a codeword after its last slot (index
  8(n-1)+c) has ended or its group has closed, and no later than
  GROUPS_COMPLETED counts the group;
* the other counters count at the events named in the table, a few clk
  cycles after them.

Accesses
~~~~~~~~

Every access except a counter read completes without wait states, refused
ones included, apart from the first cycles after presetn (section Resets). A
counter read has wait states while the request crosses to the clk domain and
the value crosses back. It completes within 16 pclk cycles of the access
phase while clk runs and rst_n is high. A counter read issued while rst_n is
asserted completes within 16 pclk cycles after rst_n is released and returns
the counter's reset value or a later one. A counter read in progress when
rst_n is asserted returns the value from before the reset or one from after
it.

A write to CONFIG takes the bytes whose strobe is set. Bits that read 0 are
ignored. The result must have 1 <= p <= 8 and p < n <= 64; otherwise the write completes with apb_pslverr
high and CONFIG is unchanged. apb_pslverr is also high for a write to a
read-only register and for any access outside the map. apb_pprot is not
used.

A CONFIG write starts its transfer to the clk domain at once, or after the
previous one has been acknowledged. The clk domain takes a written value
within 16 pclk and 16 clk cycles of the write while clk runs and rst_n is
high. A refused write starts no transfer. STATUS.update_pending is high from
the write until the clk domain has taken the value, and likewise for the
defaults after presetn. From the assertion of rst_n until the clk domain
holds its fresh copy, update_pending may read either value. When two writes
meet on one transfer, the clk domain takes the later value, and no value is
ever mixed.

clk may stop while both streams are idle and every group has been drained.
ID, CONFIG and STATUS still answer, and a counter read or a CONFIG transfer
waits until clk runs again.

Resets
------

Both resets are asserted asynchronously and released synchronously inside
the block. Each must be held for its minimum length with its clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - rst_n alone
     - 16 clk cycles
     - Clears the clk domain: frames in flight, open groups, the drain and
       the egress buffer are lost, and the counters read 0. The APB
       registers keep their values. After release, the clk domain fetches a
       copy of CONFIG and keeps s_axis_tready low until it has it.
   * - presetn alone
     - 4 pclk cycles
     - Returns CONFIG and STATUS to their reset values. The clk domain
       receives the default configuration as if it had been written,
       within 16 pclk and 16 clk cycles, so every group whose first beat
       is accepted after that uses it. Streams and counters are
       unaffected. An APB transfer in progress is abandoned.
   * - both
     - both lengths
     - Everything above; the block starts as after power-up.

s_axis_tready and m_axis_tvalid are low from the assertion of rst_n until
its synchronized release, and apb_pready is low from the assertion of
presetn until its synchronized release, so no transfer is accepted while the
logic behind a port is in reset. A transfer may start in the first cycle
after a reset pin rises. A beat offered then waits for s_axis_tready as
described under Ingress, and an APB access then has up to three extra wait
states while the release of presetn is synchronized.

Scan
----

With test_mode high, the clock gates are open, each reset synchronizer
passes its reset pin straight through, and scan_en selects shift. Eight scan
chains run from scan_in[k] to scan_out[k]. scan_out is 0 while test_mode
is low, so it carries no functional path, and no path runs from scan_en to
scan_out.
