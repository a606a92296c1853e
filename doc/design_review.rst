Design review
=============

Before design work the plan, and later each change to its architecture, was
checked against the requirements by working concrete cases through it: area
and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the hazards of the design itself.
Each row is a fault shown by such a case, with the fix that the
specification now carries. DR-1 to DR-18 come from the check of the original
plan, R2-1 to R2-6 from the check of the changes that followed, R3-1 to
R3-6 from the check of the changed clock tree and scan chain order of the
fourth pass, R4-1 to R4-6 from the check of the tap trim and the
other clock changes of the tenth pass, and R5-1 to R5-3 from the check of
the change that carries CONFIG with each frame (architecture, section RTL
freeze). The
algebra of the code, the single-cycle step of the accumulation loop at both
periods, the registered port budgets and the SLVT headroom of the ECO were
recomputed and held. Bench runs are named by the plusarg that selects them,
sign-off checks as signoff CHECK, and the project's scripts by their role.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The coefficients and the first-frame flag pass through more register
       stages on their way from the frame manager than the beats from the
       ingress. Beats 0 and 1 of a frame then use the controls of the frame
       before, and the frame recovered from them fails the CRC check.
     - The frame manager sends the coefficients, first-frame flag and set
       of a frame one frame ahead, and the slices hold them until beat 0.
       The erased flag and the word position move along with the beat (see
       R2-4).
     - ``workload`` with erasures at positions 0 and 1 of each codeword,
       compared byte for byte with the model
   * - DR-2
     - serious
     - The kit's model of the macro merges each write into the stored
       word by OR, and the word starts unknown. The first-frame write
       stores X, all syndromes become X, and a reused egress buffer slot
       mixes two frames.
     - All simulations compile a project model of fakeram_256x128 with the
       kit's pins, a plain write and unknown read data after an idle cycle.
       The sign-off configuration lists it as the model of the macro.
     - signoff bench, signoff gatesim, signoff macros (model pins against
       the LEF)
   * - DR-3
     - serious
     - Below TERMS = 8 a drained word takes two cycles. rd_out goes unknown
       once ce_in has been low for a cycle, and terms 4 to 7 read X.
     - The drain holds the address and ce_in for all cycles of a word.
     - ``workload``, ``encode`` and ``uncorrectable`` on a copy of the RTL
       built at TERMS = 4 (tests/run_terms.py), since the bench may not
       override parameters
   * - DR-4
     - moderate
     - CRC-32 does not survive the GF(2^8) scaling of frames. All
       recovered parity frames, and with them the whole output of the
       encoder, were flagged with a CRC error.
     - Parity occupies the last p positions of each codeword. Only data
       positions get a CRC check, and crc_error stays 0 for parity frames.
     - ``encode`` (parity frames equal to the model's, CRC_ERRORS 0)
   * - DR-5
     - moderate
     - Under egress backpressure, recovered frames of groups g and g+1 may
       still be leaving while group g+2 arrives. A 9-bit index does not tell
       the downstream buffer where to put them.
     - A two-bit group number is added to m_axis_tuser (see R2-5).
     - ``backpressure`` (egress held across two group ends, group number of
       each frame)
   * - DR-6
     - minor
     - The solver waited for the end of the group before codeword 0, and
       recovering 64 erased frames took a full solve longer than the 4,096
       cycles claimed.
     - The solve of codeword c starts when its last slot has ended, and the
       specification bounds recovery from the end of the group plus a fixed
       latency.
     - ``workload`` (cycles between the end of the group and the final
       recovered beat, against the bound in the interface specification)
   * - DR-7
     - serious
     - rst_n alone returned the clk-side n and p to their defaults while
       CONFIG still read the programmed values. A link programmed for 256
       slots was then framed in groups of 512.
     - After rst_n the clk side fetches a fresh copy of CONFIG and holds
       s_axis_tready low until the copy is in.
     - ``resets`` (rst_n alone in mid-traffic after programming, then
       traffic and an APB access in the cycle right after release)
   * - DR-8
     - serious
     - Clock gates closed as soon as their control logic was reset. Gated
       registers such as the drain valid bits saw no clock edge in reset and
       drove X to m_axis_tvalid.
     - kfec_clock_gate stays open during a reset of its domain. The
       specified minimum reset length is enough for the synchronizer, the
       latch in the gate and the reset pipeline to clear.
     - four-state simulation script, ``resets`` and ``reset_sweep`` at the
       minimum length from a random state
   * - DR-9
     - serious
     - Framing by beat count does not realign. rst_n at beat 20, or one
       short or long frame, splits all later frames across two slots, and
       the group does not end.
     - tlast marks the end of each frame. Following a reset the ingress
       drops beats through the first tlast, and a frame with tlast off beat
       63 is a framing error (see R2-3).
     - ``resets`` (rst_n in mid-frame) and ``framing`` (short and long
       frames), each with correct recovery afterwards
   * - DR-10
     - serious
     - Lowering p from 8 to 4 in mid-group took effect while that group
       drained, and a codeword with six erasures was dropped as
       uncorrectable.
     - Each set keeps the n and p in force when its group opened until its
       drain has finished.
     - ``registers`` (CONFIG written in mid-group, draining and next group
       checked)
   * - DR-11
     - moderate
     - Gating the loop registers of a set on its role stopped them at the
       swap. The last write-backs of a group (words 62 and 63 of codeword 7)
       were lost.
     - The loop of each set is gated on the valid bits of its issue, R1 and
       R2 stages.
     - ``workload`` (bytes 992 to 1023 of codeword 7 in each group), signoff
       gatesim
   * - DR-12
     - moderate
     - At TERMS = 4 with n = 12 and p = 8, the drain of a group needs 8,192
       cycles while the next group takes only 6,144, which holds the
       ingress at 75%.
     - None in the logic. The specification promises full rate only from
       n = 10 at TERMS = 8 and from n = 17 at lower TERMS. Shorter
       codewords are legal at a reduced rate.
     - ``fullrate`` (smallest full-rate n, eight erasures in each codeword,
       ingress rate measured)
   * - DR-13
     - minor
     - When rst_n was asserted shortly before a clock edge at which
       s_axis_tvalid and s_axis_tready were both high, the registered tready
       took a beat that the reset then discarded. apb_pready did the same.
     - The synchronized reset of each domain forces s_axis_tready,
       m_axis_tvalid and apb_pready low.
     - ``resets`` and ``reset_sweep`` (reset asserted in each cycle of a
       transfer)
   * - DR-14
     - serious
     - With a separate logic band, 52% needed 4,037 um2 of cells in the
       slice against the 2,800 to 3,450 um2 expected, because the four
       channels alone gave 5,040 um2 of free area.
     - No logic band. The cells sit in the macro channels, the slice is
       about 88 um high, and the channel width is set from the first
       synthesis.
     - floorplan check script (utilization of the first placement within a
       point of 52%)
   * - DR-15
     - serious
     - A 25 um spine offered 683 usable M4 and M6 tracks to about 745 routes
       between the slice columns, with M1 to M6 blocked over the
       partitions.
     - The spine is about 50 um high, sized by the route count of the
       physical design document (section Spine). The 512-bit matrix
       broadcast is kept as the requirements give it.
     - top global route without overflow, congestion map in the run record,
       signoff routing
   * - DR-16
     - serious
     - At 4 mW per SRAM the slices carry nearly 2 W/mm2. A 60 um bump pitch
       gave an estimated 2.5% to 5% drop at the top alone, over its share.
     - Bumps of one rail are spaced 50 um or less, and sign-off feeds each
       bump at points spread over its pad. The 3% is split as 2.5% at the
       top and 0.5% in each partition.
     - signoff ir at each level, IR sum
   * - DR-17
     - moderate
     - The row of eight 16.72 um macros with four 15 um channels is
       193.8 um wide and does not fit the 190 um slice of the plan, even
       without halos.
     - Slice width raised to about 196 um and outline to about
       464 x 232 um.
     - floorplan check script in CI (slice width, channel widths, macro
       orientation)
   * - DR-18
     - minor
     - The farthest loop register of a slice was about 171 um from its
       clock pin. Root, trunk, clock gate and leaf came to 229 to 294 ps
       against a 215 ps share.
     - The top trunk takes at most 300 ps, a partition 270 ps with 50 ps of
       skew, and the partitions differ by at most 40 ps.
     - flat timing script (insertion and skew across the hierarchy at each
       corner), signoff clocks
   * - R2-1
     - serious
     - After a one-cycle input gap a beat can issue two cycles after the one
       before it. The next beat then shares its bank with the beat three
       cycles back and is held, which repeats and leaves the ingress at half
       rate indefinitely.
     - The bank scheduler also holds any beat that would issue two cycles
       after the previous one. Gaps between issued beats are then one cycle
       or at least three.
     - ``bubbles`` (single-cycle gaps, return to full rate), ``workload``
   * - R2-2
     - serious
     - Frames discarded after a reset were treated as received, and the
       first group after the reset was solved with wrong erasure sets.
     - A group opens only at index 0, and all frames before the first index
       0 are discarded whole. The framer sends one filler frame after each
       reset.
     - ``resets`` (rst_n in mid-group, first group after release checked)
   * - R2-3
     - serious
     - A frame with a misplaced tlast is already in the syndromes when it is
       declared erased. It was sent as recovered, and it cleared the
       first-frame state, leaving words that it did not reach with the
       previous group's syndromes.
     - The frame stays in E for the solve, is not sent, and is counted in
       FRAMES_UNRECOVERED. It leaves the first-frame state of its codeword
       as it was.
     - ``framing`` (short and long frames in codewords with other erasures)
   * - R2-4
     - serious
     - Coefficients are predicted one frame ahead. After a framing error or
       a skipped index the prediction is wrong, and good frames are
       multiplied by the coefficients of another frame.
     - Coefficient packets carry the tag of their frame, and beat 0 waits in
       the ingress until the packet with its tag has reached the slices. The
       ingress requests tags that were not predicted, and skipped slots stay
       erased.
     - ``framing`` (frames after a framing error and after skipped indices,
       byte for byte)
   * - R2-5
     - moderate
     - The egress group number was counted inside the block. After rst_n
       alone it no longer matched the groups of the downstream frame buffer.
     - group[1:0] is added to s_axis_tuser, stored with the set when its
       group opens, and returned in m_axis_tuser.
     - ``resets`` (group number of each frame after rst_n alone),
       ``backpressure``
   * - R2-6
     - serious
     - With egress backpressure, a read and a write of the egress buffer
       could meet on one single-port macro.
     - Even words go to one macro and odd words to the other. Reads take
       priority, writes wait in a two-word queue, and the credits count free
       frame slots.
     - ``backpressure`` (random m_axis_tready), signoff gatesim
   * - R3-1
     - serious
     - The changed clock plan states the 60 ps clock slew limit at TT, while
       wire-limited pins barely improve from SS to TT (a 100 um M5 segment:
       50.6 ps at SS, 49.7 ps at TT), and a trial slice tree had 53 of 3,927
       clock pins over 60 ps at SS on placement estimates.
     - The constraints set no slew limit on clock paths; 60 ps is the limit
       of sign-off's clock slew check, which judges TT. The partition trees
       now buffer every clock wire over 65 um. At 50 um no pin was over at
       TT, but the slice's register arrivals spread over 105 ps, against 81
       at 65 um. The pins that stay over are listed as open.
     - signoff clocks (slew), fourth pass
   * - R3-2
     - moderate
     - The branch point was placed where the latest partition is earliest.
       Every path from the clock pin runs monotone to the frame manager, so
       the rule has no unique answer, and a branch point at the west end
       leaves the west slices about 129 ps early.
     - The branch point stands where the longest branch is shortest, and
       every branch starts at that length.
     - cts_trunk report of the top's clock tree stage, fourth pass
   * - R3-3
     - moderate
     - The nets from the branch point to the branch buffers have no
       repeaters; with the branch point at x 240 the east one runs 195 um.
     - With the branch point where the longest branch is shortest (x 258),
       no segment of a branch is longer than about 110 um, and a branch
       that would need more than 60 um over the longest length gets a like
       stage instead.
     - signoff clocks (slew), fourth pass
   * - R3-4
     - moderate
     - Detours are sized at 0.5 ps/um, but a detour inside one stage adds
       only 0.08 to 0.14 ps/um once routed at double width, so a 5 ps
       balance is not reached by the planned lengths.
     - The branch trim measures the delay of each branch's added length
       after every step and sizes the next from it. The partitions are
       measured again on global routes at SS and FF.
     - taps report of the top's tap stage, make clock-report, fourth pass
   * - R3-5
     - moderate
     - Plain -min input and output delays against a propagated clock count
       from the clock edge at the partition pin, not from the registers'
       mean arrival, so -min -50 on the outputs never binds.
     - The partitions' constraints give every port delay against the mean
       register arrival of the layout (sign-off's at_mean_arrival), which
       the changed plan did not state. The plan now says so; no change.
     - make flat-timing (hold across the partition boundaries), fourth pass
   * - R3-6
     - minor
     - The top's first flop after the frame manager's exit latch may be a
       pclk flop, and a clk to pclk path could go untimed in shift mode.
     - The shift constraints bound every path between clk and pclk to one
       period with the hold check dropped; the exit latch launches on the
       falling edge. No change.
     - signoff slack (shift), scan shift on the final netlists, fourth pass
   * - R4-1
     - serious
     - The tap trim of the repair runs meets the taps by adding a stacked
       stage in front of the top's own tree. On the ninth pass's release
       top the top registers then rose from 590.5 to 612.2 ps mean and
       650.9 to 673.1 ps latest at SS, so flat insertion stays near 670 ps
       against 595 ps even with the frame manager's pin 70 ps earlier.
     - Open. Insertion needs a shorter trunk and a shallower slice tree;
       the trim's cost weighs hold at FF, not insertion.
     - make clock-report, eleventh pass: insertion 663.4 ps at SS at a
       top register, skew 166.3 ps
   * - R4-2
     - moderate
     - A rejected step was undone by its opposite, which removed the stage
       that the new cell stood in front of instead of the new cell.
     - The new cell itself is taken out again and the taps are measured
       again after every undo.
     - taps report of the first repair run, trial on the release top
   * - R4-3
     - moderate
     - The frame manager's corners stand 23 ps apart after the trim, more
       than its 8 ps tolerance, so every repair run searched again and the
       third could change the tree with no later run to repair on it.
     - The second run takes only steps worth half a stage; the third only
       reports.
     - taps reports of the three repair runs, eleventh pass (three steps,
       none, report only)
   * - R4-4
     - moderate
     - The trim's figures came from trials on the release top's first
       repair database; the routed result of the committed script, its
       repeatability and the margin left on m_axis_tready at 943 ps are
       unmeasured.
     - Measured on one full build of the top: flat setup at SS +10.4 ps
       at 980 ps and +3.6 ps at 943 ps. Repeatability across builds is
       still unmeasured.
     - make flat-timing and flat-timing-eco, signoff runs of kfec and
       kfec_eco, eleventh pass
   * - R4-5
     - minor
     - A register moved from an upper net of the tree to the nearest leaf
       could go far: in the slice trial one went to a leaf 65 um away and
       came 110 ps late.
     - Only a leaf within 25 um is taken; the distance is logged.
     - tree stage log (FLW-0124, FLW-0129), signoff clocks
   * - R4-6
     - minor
     - The plan still stated double-width trunk wires.
     - Physical design and integration notes corrected.
     - none needed
   * - R5-1
     - minor
     - The bench had no case in which CONFIG changes while beat 0 of a
       group's first frame waits in the ingress, so the RTL from before the
       change passed it.
     - The ``config_midgroup`` case writes CONFIG, and in a second part
       pulses presetn alone, while that beat waits for the set that the
       previous group drains, and checks that the group keeps its n and p.
     - ``config_midgroup`` at TERMS 8 and 4; it fails on the RTL before the
       change (FRAMES_RECEIVED 51 against 83)
   * - R5-2
     - minor
     - The top's unit table still gave the sizes of the synthesis before
       the change, against the level totals above it.
     - Unit table taken from the same synthesis as the totals.
     - none needed
   * - R5-3
     - minor
     - The physical design notes still routed ``cfg_`` from the registers,
       where it now comes from the event path beside ``sb_``.
     - Bundle table corrected.
     - none needed
