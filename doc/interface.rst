.. ----------------------------------------------------------------------
.. interface.rst: Lunette-BSF port and protocol specification
.. ----------------------------------------------------------------------

=================================
Lunette-BSF interface
=================================

Lunette-BSF takes a batch of up to 2,048 scalars on a 256-bit AXI4-Stream from the scalar fetch unit, recodes each scalar into 22 signed 12-bit window digits, sorts the points of two windows into buckets in each pass, and sends the sorted entries to the bucket adder array on two 40-bit AXI4-Stream lanes. Everything below is observable at the ports. The internal organisation is in the plan (Lunette-BSF plan).

1. Ports
========

The block has one clock and one synchronous reset. The ports are listed in the table below.

=====================  =====  =====  ====  ==================================================
Port                   Dir    Width  Edge  Function
=====================  =====  =====  ====  ==================================================
``clk``                in     1      west  Core clock, 1.0 GHz; 200 MHz while scan shifts
``rst_n``              in     1      west  Synchronous reset, active low
``scan_en``            in     1      west  Scan shift enable, 0 in functional operation
``scan_in``            in     8      west  Scan chain inputs, ignored when ``scan_en`` is 0
``scan_out``           out    8      west  Scan chain outputs, not defined when ``scan_en`` is 0
``s_axis_tdata``       in     256    north Scalar or configuration fields
``s_axis_tuser``       in     1      north 1 marks a configuration beat
``s_axis_tvalid``      in     1      north Beat valid
``s_axis_tready``      out    1      north Beat accepted
``m_axis0_tdata``      out    40     south Lane 0 entry
``m_axis0_tlast``      out    1      south Lane 0 last entry of its bucket in this pass
``m_axis0_tvalid``     out    1      south Lane 0 entry valid
``m_axis0_tready``     in     1      south Lane 0 entry accepted
``m_axis1_tdata``      out    40     south Lane 1 entry
``m_axis1_tlast``      out    1      south Lane 1 last entry of its bucket in this pass
``m_axis1_tvalid``     out    1      south Lane 1 entry valid
``m_axis1_tready``     in     1      south Lane 1 entry accepted
=====================  =====  =====  ====  ==================================================

Every port is sampled and driven on the rising edge of ``clk``. A transfer takes place on an edge where ``tvalid`` and ``tready`` are both 1. ``s_axis_tready``, ``m_axisL_tvalid``, ``m_axisL_tdata`` and ``m_axisL_tlast`` come straight from registers. ``m_axisL`` below stands for either lane (L = 0 or 1).

2. Operation
============

2.1 Passes
----------

The block works in passes. A pass is one configuration beat followed by exactly ``length`` scalar beats. In each pass, lane 0 sorts the digits of window ``window0`` and lane 1 those of window ``window1``, and each lane then sends one entry for every point whose digit in its window is not zero. A batch of N points that needs all 22 windows takes 11 passes over the same N scalars, with the window pairs (0, 1), (2, 3) up to (20, 21).

2.2 Configuration beat
----------------------

A beat with ``s_axis_tuser`` = 1, accepted while the block waits for a configuration beat, starts a pass. Its fields are given below. Every other bit is ignored.

=============  ==========  ============================================================
Field          Bits        Meaning
=============  ==========  ============================================================
``window0``    [4:0]       Window sorted by lane 0
``window1``    [12:8]      Window sorted by lane 1
``length_m1``  [26:16]     Batch length minus one; ``length`` = ``length_m1`` + 1 (1 to 2,048)
``base``       [54:32]     Point index of the first scalar of the batch
=============  ==========  ============================================================

A window number of 22 or more gives a zero digit for every point, so that lane sends nothing in the pass. Both lanes may be given the same window.

2.3 Scalar beats
----------------

The ``length`` beats that follow the configuration beat are the scalars of the batch, in order. The scalar at position p (0 to ``length`` - 1) is ``s_axis_tdata[254:0]``. Bit 255 is ignored, and ``s_axis_tuser`` is ignored during these beats, so that a beat with ``s_axis_tuser`` = 1 in the data phase is taken as a scalar.

While the block waits for a configuration beat, ``s_axis_tready`` is 1, and a beat with ``s_axis_tuser`` = 0 is accepted and discarded. During the data phase ``s_axis_tready`` may be 0 in any cycle, because the count banks stall the stream. After the last scalar beat ``s_axis_tready`` stays 0 until both lanes have written every entry of the pass to their index lists (the scatter phase of the plan). The block then waits for the next configuration beat. The drain of a pass continues while the next pass is configured and counted.

2.4 Recoding
------------

Each scalar is split into 22 signed windows. Window i has the raw value r(i) = scalar[12i+11:12i], where scalar bits above 254 are 0, so r(21) = scalar[254:252]. The carry into window 0 is 0. With carry-in c(i), if r(i) + c(i) >= 2048 then the digit is d(i) = r(i) + c(i) - 4096 and the carry out is 1, otherwise d(i) = r(i) + c(i) and the carry out is 0. Window 21 never carries out, because r(21) is at most 7. Every digit lies in -2048 to 2047.

A digit d that is not zero belongs to bucket |d| - 1 (0 to 2047), with sign 1 when d is negative. A zero digit gives no entry.

For example, the scalar 0xFFF (r(0) = 4095) gives d(0) = -1 (bucket 0, sign 1) and d(1) = 1 (bucket 0, sign 0). The scalar 0x800 gives d(0) = -2048 (bucket 2047, sign 1) and d(1) = 1.

2.5 Entries
-----------

Each lane sends, for every position p of the pass whose digit d in the lane's window is not zero, exactly one entry with the fields below.

=============  ==========  ============================================================
Field          Bits        Meaning
=============  ==========  ============================================================
``point``      [22:0]      (``base`` + p) modulo 2^23
``bucket``     [33:23]     \|d\| - 1
``sign``       [34]        1 when d is negative
``window``     [39:35]     The lane's window for this pass
=============  ==========  ============================================================

``m_axisL_tlast`` is 1 on the last entry of each bucket that the lane sends in the pass and 0 on every other entry, so each bucket that holds an entry gets exactly one ``tlast``. No signal marks the end of a pass on a lane. The order of entries on a lane is free, across buckets and within a bucket, subject only to the spacing rule of section 2.6. Entries of one pass never mix with those of another pass on the same lane: a lane sends every entry of pass N before the first entry of pass N + 1. The two lanes are independent.

2.6 Same-bucket spacing
-----------------------

The bucket adder array adds each entry into its bucket through a 48-stage pipeline, so two entries of one bucket must not meet in it. A counted cycle of lane L is every cycle except those in which ``m_axisL_tvalid`` is 1 and ``m_axisL_tready`` is 0. If two entries of the same bucket leave on one lane at edges t1 < t2, at least 48 counted cycles lie in t1 < t <= t2. The same holds between the last entry of a pass and the first entry of the next pass on that lane, whatever their buckets, which covers a window pair that repeats. Without stalls this gives t2 - t1 >= 48.

The adder array must advance its pipeline by one stage in every counted cycle, including cycles with ``m_axisL_tvalid`` at 0. A receiver may hold ``m_axisL_tready`` at 0 until it sees ``m_axisL_tvalid`` at 1: the hold then expires through the cycles with ``tvalid`` at 0. When the lane has no other entry to send, the next entry of the bucket can leave on the 49th counted cycle after the previous one.

2.7 Stream rules
----------------

Both streams follow AXI4-Stream. Once ``m_axisL_tvalid`` is 1 it stays 1, with ``m_axisL_tdata`` and ``m_axisL_tlast`` unchanged, until the transfer. ``m_axisL_tvalid`` never waits for ``m_axisL_tready``. On the north stream the block takes a beat only on an edge where ``s_axis_tvalid`` and ``s_axis_tready`` are both 1, so a beat that is withdrawn or changed before its transfer has no effect.

3. Requests that meet
=====================

Where two requests meet on one address or resource, the outcome is given in the table below.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
Two digits of one lane hit one count word       Both are counted. A digit whose word has a write in flight
while a write is in flight (count phase)        takes the updated count, never the stale SRAM word.
Same in the scatter phase                       Each entry gets its own index-list slot and exactly one entry
                                                of the bucket is flagged first (its ``tlast``).
Back-to-back scalars in one bucket              Both counted and both sent, 48 counted cycles apart.
Entry order on a lane                           Free, within the spacing rule and the pass order.
Data beat while waiting for configuration       Accepted and discarded.
Configuration beat in the data phase            Taken as a scalar.
Configuration while a lane drains               Accepted once both lanes have finished scatter. The drain keeps
                                                its own pass's window, base and entries.
Next scatter while either lane drains           Waits until every entry of the previous pass has been
                                                transferred on both lanes. Both lanes then scatter together.
Reset in any phase                              See section 4.
==============================================  ==============================================================

4. Reset
========

``rst_n`` is synchronous and active low. It must be held at 0 for at least 2 consecutive rising edges of ``clk``. The first edge that samples ``rst_n`` at 0 drives ``s_axis_tready`` and both ``m_axisL_tvalid`` to 0, so that no transfer completes on any later edge of the reset. A transfer that completes on that first edge is discarded with the rest of the state. The second edge clears every other register.

Reset discards everything: the pass in progress, its digits and counts, and every entry not yet sent. Nothing of the old pass leaves after the reset. After the first edge that samples ``rst_n`` at 1, ``m_axisL_tvalid`` stays 0 until a new pass drains, and ``s_axis_tready`` stays 0 while the count banks are cleared. ``s_axis_tready`` rises no later than 300 cycles after that edge, and the block then waits for a configuration beat. A beat offered in the first cycle after reset waits for ``s_axis_tready`` in the usual way.

The minimum length of 2 edges follows from the registered reset: the first edge loads the reset register and clears the handshake registers, and the second clears every other register, including those behind clock gates, whose enables include the reset.

5. Throughput
=============

A pass of 2,048 uniformly random scalars, with both lanes always ready, takes about 5,100 cycles from configuration beat to configuration beat. Window 21 holds only scalar bits [254:252] plus a carry, so its digits are 0 to 8 and its entries fall in buckets 0 to 6, about 256 each, and bucket 7, about 128. Its drain cannot take less than 48 times its largest bucket (about 13,500 cycles), and the next scatter into that lane waits for it. The interval that starts with the configuration beat of the pass after the window 20/21 pass (the first pass of the next batch, whose scatter waits for that drain) is therefore about 16,300 cycles. It is called the interval after the window 20/21 pass below.

The throughput figure ``pass_cycles`` is the mean of 11 consecutive configuration-to-configuration intervals of back-to-back 2,048-point batches in the window order (0, 1) to (20, 21), taken so that it includes the interval after the window 20/21 pass. It must not exceed 6,200 cycles. The per-pass requirement of 6,200 cycles cannot hold for the interval after the window 20/21 pass. This conflict between the throughput requirement and the 48-stage spacing rule is recorded in the plan, section 3, with its figures.

6. Test mode
============

With ``scan_en`` at 1 the registers form eight scan chains from ``scan_in[k]`` to ``scan_out[k]``, shifted by ``clk`` at up to 200 MHz. Chains 1 to 7 invert and chain 0 does not, because every scan flip-flop inverts and chain 0 has an even length. The SRAMs are disabled while ``scan_en`` is 1. In functional operation ``scan_en`` must be 0. A scan test leaves the state undefined, so a reset (section 4) must follow it before functional operation.
