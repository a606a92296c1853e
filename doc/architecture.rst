Killinite-FEC architecture
==========================

Killinite-FEC recovers erased 1,024-byte frames of a laser-link stream with a
Reed-Solomon erasure code over GF(2^8). The same netlist encodes the uplink,
where the framer marks the parity slots as erased, and decodes the downlink.
It is built in ASAP7 from four copies of a hardened column slice
(kfec_slice), one hardened frame manager (kfec_fmgr) and the top (kfec). The
functional clock has a 980 ps period; a timing ECO later takes the same RTL
to 943 ps. The ports and registers are specified in the interface document.

Code and data
-------------

A group is eight interleaved codewords of n frames each (n up to 64, so up
to 512 frames). Frame f of a group belongs to codeword c = f mod 8 at
position i = f div 8. A frame is 64 words of 128 bits, and word w (0 to 63)
holds bytes 16w to 16w+15.

The field is GF(2^8) with the polynomial x^8+x^4+x^3+x^2+1 (0x11D), and a is
its primitive element 0x02. The parity check matrix is H[j][i] = a^(i*j) for
j = 0..7. For every byte position the block accumulates the syndromes

    S_j = sum over received frames i of a^(i*j) * d_i,   j = 0..7.

Let E be the set of positions of a codeword that were not received intact,
with k = ``|E|`` <= p. Because the whole codeword satisfies H d = 0, the
syndromes equal the sum over E, and the erased bytes solve

    V_E d_E = (S_0 .. S_(k-1)),   V_E[j][m] = a^(e_m * j),   e_0 < e_1 < ... < e_(k-1).

V_E is a Vandermonde matrix on distinct nodes, so every leading minor is
non-zero and Gauss-Jordan elimination needs no row swaps. The frame manager
computes M = V_E^-1, and the slices compute d_(e_m) = sum over j < k of
M[m][j] * S_j. A codeword with more than p positions in E is uncorrectable.
The parity positions are the last p of each codeword (i = n-p to n-1).

A frame with a framing error is already partly in the syndromes when the
error is seen at its tlast. Its position stays in E, so the other positions
solve correctly, and the frame itself is not sent. Such a frame also leaves
its codeword's first-frame state as it was, so that the next intact frame of
the codeword overwrites every word that the bad frame wrote.

The CRC-32 of a recovered frame is checked only at data positions, because a
GF(2^8) combination of frames carries no valid CRC.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ingress
     - top
     - skid buffer, framing by tlast, beat counter, coefficient tags, bank
       scheduler, four 32-bit lanes
   * - distribution
     - top
     - pipelined spine from the west edge to each slice, with beat control
   * - coefficient path
     - top
     - coefficient packets from the frame manager to all four slices, with
       their tags towards the ingress
   * - matrix broadcast
     - top
     - 512-bit solved matrix and drain commands from the frame manager to
       all four slices
   * - gather
     - top
     - four 32-bit recovered lanes into one 128-bit word for the frame
       manager
   * - registers
     - top
     - APB4 slave, configuration, status and counters, pclk to clk crossings
   * - accumulate
     - slice
     - byte times eight coefficients, read-XOR-write of 256-bit syndrome
       words
   * - drain
     - slice
     - one matrix row times the draining set, TERMS terms a cycle, 32
       recovered bits a cycle
   * - coefficients
     - frame manager
     - a^(i*j), j = 0..7, for the next frame, sent one frame ahead with its
       tag, first-frame flag and set
   * - erasure maps
     - frame manager
     - received and framing-error maps (8 x 64 bits) for each set, group
       state, n and p of each set
   * - solver
     - frame manager
     - sequential Gauss-Jordan over GF(2^8), one row operation a cycle;
       codeword c starts once its last slot 8(n-1)+c has ended
   * - drain sequencer
     - frame manager
     - codeword, frame and word order of the drain, with credits from the
       egress buffer
   * - egress merge
     - frame manager
     - recovered frames into two buffer macros, CRC-32 check, frames out on
       m_axis

Slice s handles bytes 4s to 4s+3 of every word (tdata[32s+31:32s]); its lane
l is byte 4s+l. Its syndrome word is 256 bits, lane l and syndrome j at bits
[64l+8j +: 8].

Coefficients and tags
~~~~~~~~~~~~~~~~~~~~~

The frame manager generates each frame's coefficients ahead of it, and every
coefficient packet carries the tag (group number, index) of the frame it is
for. The ingress holds beat 0 of a frame until a packet with the frame's tag
has reached the slices, so a prediction that turns out wrong costs time but
never corrupts a syndrome.

The ingress reports every frame to the frame manager on the ``sb_`` port: a
start event when beat 0 is issued, an end event with the frame's status when
its last beat is issued, and a request event when beat 0 waits for a tag
that is not on its way. The frame manager answers each start and each
request with exactly one coefficient packet, in order. After a start it
sends its prediction of the next frame (index + 1, or index 0 of the next
group after index 8n-1), or a packet without a tag when it has none. After a
request it sends the requested tag. A packet for a frame that must not be
accumulated carries the discard flag, and the ingress then marks every beat
of that frame as erased. The ingress counts the packets it is owed, and
sends a request only when none is owed and the last packet that arrived
does not carry the tag at its head. When no packet is on hand at the end of
a frame, the ingress drops s_axis_tready before beat 0, reads the tag of
the beat that the source holds on the pins, and sends its request from
there, so that the wait comes before the beat is accepted.

Each beat accepted at the pins takes the clk domain's copy of CONFIG (n and
p) with it through the queue ahead of the bank scheduler. A start event
carries the value of its frame's beat 0 through the event path, and the
frame manager takes n and p from it when that frame opens a group. The
value is therefore the one held as that beat was accepted, however long the
beat then waits for its coefficients or for a free set.

The frame manager holds a packet back while it cannot be used: the first
frame of a new group waits until the other memory set has been drained.
This is the only way in which a draining set holds back the ingress.

Accumulation loop
~~~~~~~~~~~~~~~~~

Each set holds 512 syndrome words (8 codewords x 64 positions) in an even and
an odd bank, bank = w[0], address {c, w[5:1]}. Each bank is a pair of
macros, the low one for lanes 0 and 1 and the high one for lanes 2 and 3.
The loop has a fixed latency of three cycles from read issue to write-back:

1. Edge t: the read address of word w enters bank w[0] of the frame's set.
2. Edge t+1: R1 takes the bank's rd_out XOR the product, or the product
   alone when the frame is the first intact frame of its codeword in the
   group.
3. Edge t+2: R2 takes R1. Edge t+3: R2 is written back into bank w[0].

Because the latency is odd, a continuous stream reads one bank while the
other is written. A beat issued at edge t may not share its bank with the
beat issued at t-3. The ingress bank scheduler in the top enforces this for
all four slices, which run in lock step, and it also holds any beat that
would issue exactly two cycles after the previous one. Consecutive beats
alternate banks within a frame and across 64-beat frames, so with that
second rule the gaps between issued beats are one cycle or at least three,
two beats three cycles apart never share a bank, and a stream that resumes
after a one-cycle gap returns to full rate at once. The first rule remains
for frames of odd length. No word is read again within 512 beats, so the
loop has no read-after-write hazard.

The first-frame select replaces any clearing of a set. Beats of erased slots
pass through the loop without enabling a macro.

The kit's fakeram model drives rd_out to X after a cycle with ce_in low, so
only the bank read in the previous cycle may be selected. It also ORs each
write into the stored word, which would break read-XOR-write and the
first-frame overwrite. Every simulation therefore compiles the project's own
model of fakeram_256x128 (sim/fakeram_256x128.v), with the same pins and the
same X after an idle cycle but a plain write, and sign-off names it as the
macro model.

Each set's loop registers are clock-gated on that loop's own valid bits
(issue, R1, R2), not on the set's role, so the last three write-backs of a
group complete after the set changes role.

Drain
~~~~~

When a group closes, its set becomes the draining set. For each codeword
c = 0..7 with 1 to p positions in E, the frame manager loads the codeword's
matrix into the slices, and then for each position of E in index order,
except framing-error frames, for w = 0..63, it sends a drain command for
word {c, w}. The slice reads the word and computes four recovered bytes in
ceil(``|E|``/TERMS) cycles, one command a cycle, with the address and ce_in held
for every cycle of the word so that rd_out stays valid. The parameter TERMS
(kfec_pkg, 4 to 8) sets the multipliers, TERMS for each lane. It is set
after the first synthesis to bring the slice nearest 21,000 cells.

A group with 64 erased frames drains in 4,096 cycles at TERMS = 8 and 8,192
at TERMS = 4. A set must be drained before its next group opens, and a group
lasts 512n cycles, so full rate with eight erasures in every codeword needs
n of at least 10 at TERMS = 8 and at least 17 below it. Shorter codewords
are legal and run slower.

Egress
~~~~~~

Each recovered frame is written whole into the egress buffer, checked
against its CRC-32 on the way in, and then sent as 64 contiguous beats. The
buffer is two single-port macros: even words of every frame in macro A and
odd words in macro B, eight frame slots of 32 words in each. Reads have
priority, and writes wait in a two-word queue, so a read and a write never
meet on one macro, whatever m_axis_tready does. The drain sequencer starts a
frame only when a frame slot is free.

Levels and sizes
----------------

The block is built in three levels. The slice and the frame manager are
hardened partitions, and the top places their five instances and puts its
own logic in the spine and the channels between them (physical design
document, section Floorplan). The planned sizes are those of the
requirements. The synthesized sizes are the standard cells of
build/<level>/1_synth.v from the synthesis at commit 15a8c11, which has
both RTL changes since the freeze (section RTL freeze). Macros and
partition instances are not counted as cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
     - Planned cells
     - Synthesized cells
     - Flops
   * - top
     - kfec
     - 1
     - none of its own
     - 12,000
     - 7,873
     - 3,096
   * - slice
     - kfec_slice
     - u_slice0 to u_slice3
     - 8
     - 21,000
     - 21,644
     - 3,518
   * - frame manager
     - kfec_fmgr
     - u_fmgr
     - 2
     - 20,000
     - 24,965
     - 5,601
   * - one of each level
     -
     -
     - 10
     - 53,000
     - 54,482
     - 12,215
   * - whole block
     - kfec
     - four slices, frame manager, top
     - 34
     - 116,000
     - 119,414
     - 22,769

The synthesized sizes replace the planned ones. TERMS is already at its
largest value (section Drain), so the frame manager, a quarter above its
estimate, and the top, a third below it, are neither padded nor cut. The
first placement (physical design document, section First placement) was run
at commit 9c7f521, before the last three RTL changes, so its synthesized
counts of the frame manager and the top differ from these.

The requirements give about 116,000 placed cells for the whole block (four
slices, the frame manager and the top). Sign-off counts 27,657 placed cells
in the slice (third pass), 27,227 in the frame manager (fourth pass) and
13,154 at the top (third pass), with tap cells and the buffers of repair
and the clock trees, which makes 151,009 for the whole block; its logic
cells across all levels, buffers and taps aside, were 110,454 in the
third pass's top run (sign-off figure all_levels_cells). Both figures are
from the sign-off runs named; the closing run will give them for one
build.

Cells by unit
~~~~~~~~~~~~~

Synthesis keeps every unit that a level instantiates directly as a module
and flattens below it (flow/synth.tcl), so every standard cell of
1_synth.v lies either in one unit or in the level itself. The counts below
are made by flow/unit_cells.py from the same synthesis at commit 00497e8.
The row named after the level holds the cells that it instantiates itself,
such as port registers, port buffers and tie cells.

.. list-table:: Frame manager (kfec_fmgr)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Share
   * - u_solver
     - 8,955
     - 1,990
     - 35.9%
   * - u_egress
     - 6,377
     - 935
     - 25.5%
   * - u_maps
     - 6,375
     - 2,048
     - 25.5%
   * - u_drain
     - 1,054
     - 210
     - 4.2%
   * - u_group
     - 948
     - 163
     - 3.8%
   * - u_coef
     - 927
     - 97
     - 3.7%
   * - kfec_fmgr
     - 329
     - 158
     - 1.3%
   * - total
     - 24,965
     - 5,601
     - 100%

The solver, the egress merge and the erasure maps hold 87% of the frame
manager's cells and 89% of its flops. The solver holds the eight 128-bit
working rows of [V^T | I] (1,024 flops), the 512-bit matrix register and a
128-bit pivot row, and multiplies a whole row by a scalar every cycle with
sixteen GF(2^8) multipliers. The maps hold both the received and the
framing-error map of each set (2,048 flops), and each bit has its own write
and clear logic behind a 16-way row select. The egress merge holds five
128-bit word registers (the two pending writes, the two-word output queue
and m_axis_tdata) and computes the CRC-32 over a whole word each cycle,
which accounts for most of its 1,446 XOR and XNOR cells. The coefficient
table and the GF(2^8) inverse (kfec_fmgr_coef_table, kfec_fmgr_gf_inverse)
are constant tables without registers, flattened into the coefficients unit
and the solver (which has a table of its own), and their cells are counted
there.

.. list-table:: Slice (kfec_slice)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Share
   * - u_drain
     - 7,727
     - 1,458
     - 35.7%
   * - g_set[0].u_set
     - 6,127
     - 640
     - 28.3%
   * - g_set[1].u_set
     - 6,127
     - 640
     - 28.3%
   * - u_next_coef_gate, u_current_coef_gate
     - 2
     - 0
     - 0.0%
   * - kfec_slice
     - 1,661
     - 780
     - 7.7%
   * - total
     - 21,644
     - 3,518
     - 100%

.. list-table:: Top (kfec), partitions excluded
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Share
   * - u_matrix_broadcast
     - 2,132
     - 1,061
     - 27.1%
   * - u_ingress
     - 1,873
     - 852
     - 23.8%
   * - u_counters
     - 1,865
     - 344
     - 23.7%
   * - u_distribution
     - 555
     - 275
     - 7.0%
   * - u_gather
     - 523
     - 259
     - 6.6%
   * - u_regs
     - 381
     - 71
     - 4.8%
   * - u_coefficient_path
     - 308
     - 151
     - 3.9%
   * - u_event_path
     - 120
     - 55
     - 1.5%
   * - u_config_copy
     - 81
     - 20
     - 1.0%
   * - four kfec_reset_sync
     - 24
     - 8
     - 0.3%
   * - kfec
     - 11
     - 0
     - 0.1%
   * - total
     - 7,873
     - 3,096
     - 100%

The clock gates are counted among the cells: 6 in the frame manager, 14 in
the slice and 24 in the top.

Partition interfaces
--------------------

Every partition port is registered inside its partition, so top paths run
flop to flop along the spine. The four slices run in lock step: the top
gives every slice the same pipeline depth on each path. Widths are in the
module headers. The prefixes are ``ing_`` (ingress lanes and beat control),
``coef_`` (coefficients), ``sb_`` (frame events to the frame manager), ``mtx_``
(matrix), ``drn_`` (drain commands), ``rec_`` (recovered lanes), ``gat_`` (gathered
words), ``cfg_`` (configuration) and ``sts_`` (counter events), plus clk, rst_n and
the scan ports.

Reset
~~~~~

rst_n of a partition is the top's synchronized clk reset, asserted
asynchronously and released on a clk edge. A partition registers it before
use, at most two stages, and every register that has a reset takes it
synchronously. Wide data registers that are always qualified by a valid bit
have no reset.

Slice ports
~~~~~~~~~~~

``ing_`` (from the top ingress, one beat a cycle at most):

* ing_valid: a beat of a frame; ing_word is its word position w.
* ing_first: beat 0 of a frame. The slice moves its next-coefficient
  register into the current one and uses it for this beat and the rest of
  the frame.
* ing_erased: the beat is not accumulated; no macro is enabled for it.
* ing_data[8l+7:8l]: the byte of lane l.

``coef_`` (from the frame manager through the top):

* coef_valid loads coef_set, coef_first, coef_codeword and coef_value into
  the next-coefficient register. coef_value[8j+7:8j] is a^(i*j).
* The top delivers a packet to the slice ports at least one cycle before
  the beat 0 that uses it, and never sends a new packet before that beat 0
  has reached the slice ports.

``mtx_`` and ``drn_`` (from the frame manager through the top, same depth on both
paths):

* mtx_valid loads mtx_value into the next-matrix register. mtx_value
  [64m+8j +: 8] is M[m][j]; entries outside the k x k matrix are zero.
* drn_valid is one cycle of a drain command: read word {drn_codeword,
  drn_word} of set drn_set, and multiply it by row drn_row of the matrix,
  terms drn_term*TERMS to drn_term*TERMS+TERMS-1. drn_first marks the first
  command of a codeword: the next matrix becomes the current one for this
  command and every later one. drn_last marks the last term group of the
  word. The term groups of one word come in consecutive cycles.
* The frame manager sends a matrix at least one cycle before the first
  command of its codeword, and at least eight cycles after the first
  command of the codeword before.

``rec_`` (to the top): rec_valid is high once for each command with drn_last,
at a fixed latency that is the same in every slice, and rec_data[8l+7:8l]
is lane l's recovered byte.

Frame manager ports
~~~~~~~~~~~~~~~~~~~

``sb_`` (from the top ingress):

* sb_start: beat 0 of the frame with tag (sb_group, sb_index) has been
  issued. Whether the frame was erased comes with its sb_end, in
  sb_status.
* sb_request: beat 0 of the frame with tag (sb_group, sb_index) waits for
  its coefficients.
* sb_end: the last beat of the frame that started last has been issued;
  sb_status is STATUS_INTACT (64 beats, tlast on beat 63, not erased),
  STATUS_ERASED (erased flag, whatever the length) or STATUS_FRAMING (not
  erased, tlast not on beat 63).
* sb_start and sb_request never come in one cycle. sb_end may come with
  either; with sb_start it ends the frame that starts in the same cycle (a
  one-beat frame). Events arrive in the order the ingress made them.

``coef_`` (to the top): one packet (coef_valid) for each sb_start and each
sb_request, in order. coef_tag_valid, coef_group and coef_index give the
tag, and coef_discard marks a frame that is not accumulated. coef_set,
coef_first, coef_codeword and coef_value go on to the slices.

Group rules, applied by the frame manager to each tag it receives:

* No group open: index 0 opens a group in the free set, taking the cfg_n
  and cfg_p that came with its start event; any other index is discarded.
* Group g open: a tag of group g with an index above the last accepted one
  and below 8n is accepted; other tags of group g are discarded. A tag of
  another group closes group g, and then follows the rule for no group
  open.
* The end event of index 8n-1 closes the group.
* first is 1 for a frame of codeword c until an intact frame of c has ended
  in the group.
* A group opens only when the other set is free, so a packet that opens a
  group waits until then.

The drain of a closed set starts at least 16 cycles after the end event
of its last frame, so that the last write-backs have landed. A set becomes
free 16 cycles after its last drain command, so that a new group never
reads a macro that the drain still reads.

``gat_`` (from the top): gat_valid with gat_data, four recovered lanes, slice s
at bits [32s+31:32s]. Words come back in the order of the drain commands
with drn_last.

cfg_n and cfg_p come from the top's event path with the ``sb_`` fields. With
sb_start they hold the clk-domain copy of CONFIG as it was when beat 0 of
that frame was accepted at the pins. The frame manager registers them
beside sb_start and reads them only at a start event that opens a group.

``sts_`` pulses, one cycle per event, to the counters in the top:
sts_group_done (a set's drain finished), sts_recovered (last beat of a
recovered frame sent), sts_unrecovered (a framing-error frame skipped by the
drain), sts_uncorrectable (a codeword found uncorrectable), sts_crc_error
(a recovered frame with crc_error), sts_discarded (a start event for a
discarded frame).

``m_axis_`` goes straight to the top's egress pins, m_axis_tvalid through the
top's reset gate.

Memories
--------

34 fakeram_256x128 macros (16.72 x 84 um, one read-write port, pins on one
long edge in M4, obstruction M1 to M4, typical view only) behind the wrapper
kfec_sram_256x128. Each slice has eight (2 sets x 2 banks x 2 halves), the
frame manager two. Read data comes 218 ps after the clock in the macro's
typical view, 240 ps with the 10% derate that a typical-only view takes at
sign-off.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - clk
     - clock
     - 980 ps functional (943 ps after the ECO), 10 ns in shift; pin at the
       southwest corner
   * - pclk
     - clock
     - 10 ns, asynchronous to clk; APB only, in the top
   * - rst_n
     - reset
     - clk domain, asserted asynchronously, released through
       kfec_reset_sync
   * - presetn
     - reset
     - pclk domain, likewise
   * - func
     - mode
     - test_mode = 0 and scan_en = 0 by case analysis
   * - shift
     - mode
     - clk and pclk at 10 ns, test_mode = 1, scan_en left free so that shift
       and capture are both timed

ASAP7 scan flops have no asynchronous reset, so every register except those
of the reset synchronizers takes the synchronized reset synchronously. Clock
gates (an ICG cell behind kfec_clock_gate, test enable from test_mode) stop
the idle set's loop registers, the drain, the matrix registers, the solver
and the CRC. Every gate is open while its domain is in reset, so a
synchronous reset reaches every gated register.

Configuration crosses from pclk to clk as held registers qualified by a
synchronized update toggle. When rst_n is released, the clk side asks for a
fresh copy, and s_axis_tready stays low until it has one, so rst_n alone
never reverts the configuration behind the registers' back. Counter reads
cross by a request and acknowledge handshake. Synchronizers are kfec_sync.
No port accepts a transfer while its domain's synchronized reset is
asserted: s_axis_tready, m_axis_tvalid and apb_pready are gated by it. The
two stream gates have synchronizers of their own beside their pins, because
one synchronizer cannot reach both edges of the die in a cycle.

Scan has eight chains at the top (scan_in[7:0], scan_out[7:0]). Chain k runs
through slices 0 to 3 and the frame manager, each of which has eight chains
of its own, and then through the top's own segment, which ends on the top's
flop nearest scan_out[k]. A lockup latch sits wherever a chain leaves one
clock tree for another, at partition exits and between pclk and clk, so the
frame manager's exit reaches the top's first flop with half a shift period.
Scan outputs are held low outside shift, and every partition's scan_in is
gated by test_mode at the top, so that it is constant outside test as in
the RTL, where the partitions' scan_in are tied low. scan_en and test_mode
each enter every level through a port buffer.

Throughput figures
------------------

The testbench's sustained workload (a filler frame after the reset, then
n = 64, p = 8, a burst of 64 consecutive erased frames, continuous ingress,
egress always ready, at least three groups) prints two figures, both
rounded down and both required to reach 1000:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
   * - ingress_words_per_kcycle
     - 1000 times the ingress beats accepted from beat 0 of the second frame
       after reset on, over the cycles from that beat to the last accepted
       beat, both included
   * - egress_words_per_kcycle
     - 1000 times the egress beats over the cycles in which an egress frame
       was open, from its first beat to its last, both included

Sign-off levels
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Testbench
   * - kfec
     - signoff/kfec.toml
     - the top testbench
   * - kfec_slice
     - signoff/kfec_slice.toml
     - the top testbench, instance dut.u_slice0
   * - kfec_fmgr
     - signoff/kfec_fmgr.toml
     - the top testbench, instance dut.u_fmgr

RTL freeze
----------

The RTL is frozen as it stands in rtl/ (last changed at commit ee9b444).
At the freeze it passed the bench's eleven runs, the mutant draws and
coverage in the sign-off runs of the second routed pass, and every level
had been routed: the slice and the frame manager clean of router markers
but for five in the slice's pin strip, the top with markers left in its
spine_east region (the run record of the top route gives them). The
outline that the partitions' starting utilizations (slice 51.8%, frame
manager 53.8%) give is 482.112 x 241.056 um, 2:1, a die area of
116,216.0 um2.

A later RTL change needs a reason from a report, a review or a failing
test. Two changes have been made since the freeze. The frame manager's
sign-off run of the second routed pass reported sb_erased as an unread
input (structure check), because the frame manager takes a frame's erasure
from sb_status at sb_end and never read the flag that came with sb_start.
The first change (commit 7d07903) removed sb_erased from the frame manager's
ports, its bit from the event path's two spine stages and event_erased from
the ingress. It changes the frame manager and the top, and the slice's
synthesized netlist is unchanged, byte for byte.

The second change (commit 15a8c11) makes a group take n and p when beat 0 of
its frame of index 0 is accepted (interface document, section
Configuration), because the frame manager can open the group a whole drain
after that beat. Every entry of the ingress queue and both spine stages of
the event path carry n and p (24 data bits a stage), and the frame manager's
cfg_n and cfg_p are fed from the event path (section Coefficients and tags).
It changes only the top's RTL.
