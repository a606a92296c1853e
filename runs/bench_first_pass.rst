First pass of the testbench on the whole RTL
============================================

The first run of the ten bench runs through signoff (design, bench) on the
integrated RTL passed eight. workload and fullrate printed::

    FIGURE ingress_words_per_kcycle 999
    ERROR cycle 107223: ingress ran at 999 words per kcycle

s_axis_tready fell for 10 cycles at beat 3 of the first frame after the
reset and filler. The ingress had taken beats 0 to 2 into its queue before
beat 0 reached the head and found no coefficient packet, and the request's
round trip then stalled the stream inside the measured window.

The ingress now holds s_axis_tready low at a frame boundary when no packet
is on hand, reads the tag of the beat that the source holds on the pins,
and requests it before beat 0 is accepted. All ten runs then passed, with
1000 words per kcycle in and out, and the CI run of 7ed885a passed
mutants with 90% of the general draw and 80% of the control draw caught
(bars 26 of 30 and 14 of 20). The ten runs take 8.5 s of simulation.

Mutants that survive, all in logic that the ports do not show within a
short run: a CONFIG handshake start bit, the matrix valid pulse, an event
path reset, a clock-gate enable, and a prediction that only slows the
stream. They are listed in build/signoff/kfec.function/report.json of each
CI run.
