Burst ranging estimator: specification
======================================

``bre`` estimates the delay, Doppler and phase of a pilot burst. It takes bursts of 1,024 complex
samples from the front end, finds the preamble with a 128-point FFT correlation over four Doppler
hypotheses, refines the estimate with a Newton loop over a two-lane correlator, and sends one
four-beat result record per burst. It is one flat sky130hd block with nine SRAM macros, clocked at
75 MHz. The ports, record and registers are specified in :doc:`interface`. This document gives the
units, their arithmetic to the bit, the memories, clocks, resets and the physical plan.

The block is delivered in two revisions. The base revision is the frozen RTL in ``rtl/``. The ECO
revision adds two changes to it: the delay split rounds to nearest, and a sticky flag reports
accumulator overflow in the record and in STATUS. Everything not marked as belonging to one
revision holds for both. The changes are made as patches in ``eco/`` (see ECO revision).

Data flow
---------

Normal operation runs four units in a pipeline over two burst banks:

#. Capture writes a burst into the free bank and records its burst context.
#. The coarse search transforms the first 128 samples, correlates them against the stored reference
   spectrum for four Doppler hypotheses and keeps the peak.
#. Refinement runs passes of the correlator and the Newton solver on the bank until it converges or
   reaches the iteration limit.
#. The result unit sends the record.

Bursts leave in window-start order. While burst k is refined in one bank, burst k+1 is captured and
searched in the other.

Capture and burst banks
-----------------------

Each bank holds one burst in two macros: sample n goes to the even macro when n[0] = 0 and to the
odd macro otherwise, at word n[9:1]. A burst word holds the sample in [23:0] (I in [11:0], Q in
[23:12], as on ``s_axis_tdata``) and 0 in [31:24]. Capture writes through port 0.

A sample with ``s_axis_tuser`` set is a window start. It always begins a new burst:

* If the enable (CTRL.ENABLE) is clear, the window start and the samples after it are ignored.
* If a burst is still being captured, that burst ends there and is marked short.
* If a bank is free, the new burst takes it (bank 0 first when both are free), the stamp is sampled
  with this sample and the settings are copied into the bank's context.
* If no bank is free, the burst is dropped: DROPS is incremented and the next accepted burst carries
  the dropped flag.

Samples of an accepted burst are written until 1,024 are in. Further samples are ignored until the
next window start. Clearing the enable also ends a burst being captured, as a short burst. A sample
may arrive in any cycle; the front end sends at most one every four cycles.

The burst context holds everything that belongs to one burst, so a later window start changes nothing
in flight:

==================  ======  ====================================================
field               bits    written
==================  ======  ====================================================
stamp               48      at the window start
sequence            8       at the window start (accepted bursts, modulo 256)
settings            171     at the window start, copied from the registers
sample count        11      during capture (0 to 1,024)
short, dropped      2       at the window start (dropped) and at the cut (short)
coarse result       42      when the search ends: lag (7), hypothesis (2),
                            peak (32), detected (1)
==================  ======  ====================================================

The settings copied are ITER_LIMIT, SPAN_SCHED, THR_DELAY, THR_FREQ, CLAMP_DELAY, CLAMP_FREQ,
DETECT_THR and HYP. A register written now takes effect on the next window start.

A bank is busy from its window start until its record has been written into the result buffer.

Coarse search
-------------

The search of a bank starts when its first 128 samples are in and the search unit is free. A burst
cut short before 128 samples is not searched: its coarse result is "not detected" with lag 0,
hypothesis 0 and peak 0.

The unit uses one complex multiplier (four 16 x 16) for butterflies and the spectrum product, and two
16 x 16 squarers for the peak search. All arithmetic is two's complement; ``>>>`` is an arithmetic
shift right, which rounds towards minus infinity. Every value stored in the work memory fits 16 bits,
by the bounds given below.

Forward transform
~~~~~~~~~~~~~~~~~

The 128 preamble samples are read from the bank's port 1 and scaled to x = sample << 2, so each
component lies in [-8192, 8188]. The transform is an in-place decimation-in-frequency FFT with three
radix-4 stages and one radix-2 stage, on words 0 to 127 of ``u_fftw``. The first stage reads the
samples from the bank instead of the work memory.

Radix-4 stage s (s = 1, 2, 3) has quarter length Q = 32, 8, 2. Its 32 butterflies t = 0 to 31 have
g = t / Q, j = t mod Q, base = 4Qg, and inputs a, b, c, d at positions base + j + {0, Q, 2Q, 3Q}.
The butterfly forms, in 18 bits::

    y0 = a + b + c + d
    y1 = a - jb - c + jd
    y2 = a - b + c - d
    y3 = a + jb - c - jd

where jb = (-b.im, b.re). Each output is scaled, z_p = y_p >>> 2 per component, then output p = 1,
2, 3 is multiplied by the twiddle W^e with e = p * j * (32 / Q)::

    re = (z.re * w.re - z.im * w.im) >>> 14
    im = (z.re * w.im + z.im * w.re) >>> 14

Output p is written to position base + j + pQ. W^e = exp(-j 2 pi e / 128) in Q1.14 comes from the
twiddle table (below): entry e for e < 64, and the negated entry e - 64 for e >= 64.

The radix-2 stage takes the pairs (2t, 2t + 1), t = 0 to 63, and writes (a + b) >>> 1 and
(a - b) >>> 1 back to them.

Position P then holds bin k with P = 32 (k mod 4) + 8 ((k / 4) mod 4) + 2 ((k / 16) mod 4) + k / 64.

Bounds: the input components are below 2^13. A radix-4 stage quadruples a component and the shift
divides by four; the twiddle rotates by up to 45 degrees, which raises a component by at most
sqrt(2). After the three radix-4 stages the components are below 2^13 x 2^1.5 = 23,170, and the
radix-2 stage keeps them there, so 16 bits hold every stored value.

Correlation per hypothesis
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each hypothesis i = 0 to 3 has a signed bin offset h_i (HYP register). Its inverse transform is the
transpose of the forward one, a decimation-in-time FFT with conjugate twiddles and +j butterflies,
working on words 128 to 255. The product with the shifted conjugate reference spectrum is folded
into its first stage and the peak search into its last, so each hypothesis takes four stages.

Stage 1 (radix-2) reads positions a = 2t and b = 2t + 1 (t = 0 to 63) from words 0 to 127. Each
value X at position P, holding bin k, is multiplied by the conjugate of the reference bin
r = (k - h_i) mod 128::

    re = (X.re * R.re + X.im * R.im) >>> 15
    im = (X.im * R.re - X.re * R.im) >>> 15

and the products pa, pb give (pa + pb) >>> 1 and (pa - pb) >>> 1 at words 128 + a and 128 + b.

Stages 2, 3 and 4 are radix-4 with Q = 2, 8, 32 and the same butterfly numbering as the forward
stages. Each input q = 1, 2, 3 at position base + j + qQ is first multiplied by the conjugate
twiddle, e = q * j * (32 / Q)::

    re = (x.re * w.re + x.im * w.im) >>> 14
    im = (x.im * w.re - x.re * w.im) >>> 14

then the butterfly forms::

    y0 = a + b + c + d
    y1 = a + jb - c - jd
    y2 = a - b + c - d
    y3 = a - jb - c + jd

and z_p = y_p >>> 2. Stages 2 and 3 write z_p to word 128 + base + j + pQ. Stage 4 writes nothing:
its output z_p is the correlation at lag L = j + 32p.

The reference spectrum must have |R| below 2^14 (software scales it so). Then every product and every
stage output of the inverse has a magnitude below 2^14.

Peak
~~~~

For each lag the power is |z|^2 = z.re^2 + z.im^2 (below 2^29). The search keeps the largest power
over the four hypotheses and 128 lags. A tie goes to the lower hypothesis, then the lower lag. The
burst is detected when the peak power is greater than DETECT_THR. The lag L maps to the signed coarse
delay L for L < 64 and L - 128 otherwise, so the search covers delays of -64 to +63 samples.

Memory traffic and cycles
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stage reads one word a cycle on port 1 of ``u_fftw`` (or of the bank) and writes one a cycle on
port 0. The next stage starts after the last write of the stage before it, so reads never overtake
writes. Twiddles are read on port 0 of ``u_ref`` and the reference spectrum on its port 1. Five
transforms of four stages take about 20 x (128 + latency) cycles, about 2,800, inside the 3,584
cycles from the 128th sample to the burst's last sample at the front end's rate.

Reference memory
~~~~~~~~~~~~~~~~

``u_ref`` words 0 to 127 hold the reference spectrum R, bin k at word k, I in [15:0] and Q in
[31:16]. Words 128 to 191 hold the twiddles W^e for e = 0 to 63, with cos(2 pi e / 128) x 16384
rounded in [15:0] and -sin(2 pi e / 128) x 16384 rounded in [31:16]. Words 192 to 255 are not used.
Software preloads all of it.

Refinement
----------

Refinement takes the banks in window-start order. It starts on a bank when the bank's capture has
ended (1,024 samples, or cut) and its search is done. A burst that was not detected gets its record
at once, with the no-detection flag and no pass.

The loop state is the delay D (16 bits, signed, 8 fraction bits, in samples), the frequency F
(32 bits, signed, in cycles per sample x 2^32) and the phase PHI (32 bits, in cycles x 2^32, the
phase of the carrier at sample 0). The search gives D = L_signed << 8, F = h_i << 25 and PHI = 0.

Each iteration is one correlator pass followed by one solver step. Iteration i uses the span code
SPAN_SCHED field i for i < 3 and code 3 afterwards; code c gives a span of 128 << c samples and
M = 64 << c pairs. The loop stops when a full-span (1,024) iteration has converged, or when the
iteration count reaches or passes ITER_LIMIT.

Delay split
~~~~~~~~~~~

Before a pass, D is split into the integer offset k (9 bits, signed) and the fraction u = D - 256k
(9 bits, signed). k sets the replica offset and u enters the solver. Both are registered.

========  ==================  ===========  ============  =========================================
revision  k                   u            k range       in the RTL
========  ==================  ===========  ============  =========================================
base      D >>> 8             [0, 255]     [-128, 127]   k = D[15:8] sign-extended, u = {0, D[7:0]}
ECO       (D + 128) >>> 8     [-128, 127]  [-128, 128]   k = D[15:8] sign-extended + D[7],
                                                         u = {D[7], D[7:0]}
========  ==================  ===========  ============  =========================================

The ECO revision rounds to the nearest sample. A delay exactly half a sample above an integer
(D[7:0] = 0x80) rounds up, so k = (D >>> 8) + 1 and u = -128. For example D = 383 gives k = 1 and
u = 127, and D = 384 gives k = 2 and u = -128. The solver and the correlator take u and k as signed
values in both revisions, so nothing else changes.

Correlator pass
~~~~~~~~~~~~~~~

The pass streams pairs m = 0 to M - 1, one a cycle. Lane 0 takes sample n0 = 2m from the even
macro, lane 1 sample n1 = 2m + 1 from the odd macro, both at word m on port 0 of the bank.

Replica sample j = n - k meets sample n. Replica words hold sample 2w in [15:0] and 2w + 1 in
[31:16], each with I in the low byte and Q in the high byte, signed. The pass reads word
w = m - ((k + 1) >>> 1) on port 0 and word w + 1 on port 1 of ``u_rep``, ``u_der1`` and ``u_der2``:

* k even: lane 0 takes the low half and lane 1 the high half of word w (port 0).
* k odd: lane 0 takes the high half of word w (port 0) and lane 1 the low half of word w + 1 (port 1).

A lane is valid when 0 <= j <= 1,023 and n is below the burst's sample count. An invalid lane
contributes zero, so the correlation never sees replica samples beyond either end of the pilot, and
a short burst never sees stale samples.

The NCO phase of sample n is theta(n) = PHI + n F (mod 2^32). Its top ten bits p = theta[31:22]
address a quarter-wave table of 256 entries T[i] = round(2047 sin(2 pi (i + 0.5) / 1024)). With
quadrant q = p[9:8] and i = p[7:0], sin(p) is T[i], T[255 - i], -T[i], -T[255 - i] for q = 0, 1, 2,
3, and cos(p) = sin(p + 256 mod 1024). Both are 12-bit signed.

Derotation multiplies by the conjugate NCO and rounds to 16 bits::

    y.re = (x.re * c + x.im * s + 128) >>> 8
    y.im = (x.im * c - x.re * s + 128) >>> 8

with x the 12-bit sample, c = cos(p) and s = sin(p). |y| is at most 2,048 x sqrt(2) x 2,047 / 256,
which is below 23,170.

Each lane correlates y with the conjugate of the replica sample r, first derivative d1 and second
derivative d2 (8-bit I and Q)::

    P.re = y.re * r.re + y.im * r.im
    P.im = y.im * r.re - y.re * r.im

The two lanes' products are added (26 bits) and accumulated in twelve 40-bit two's complement
accumulators, which wrap. For each of the three replicas there are S (plain sum) and T (time-weighted
sum), each with I and Q. Both start at 0, and for each pair::

    S <- S + P(lane 0) + P(lane 1)
    T <- T + S(new)

so after M pairs T = sum over m of (M - m) P_m.

Accumulator bounds
~~~~~~~~~~~~~~~~~~

A lane product's component is at most |y| |r| <= 23,170 x 181 < 2^22, so a pair adds less than 2^23.
Then |S| < M x 2^23 <= 2^32, and |T| < 2^23 x M (M + 1) / 2, which is 2^40 for M = 512. T spans the
signed range only up to 2^39, so a full-scale coherent burst wraps T in a full-span pass. A burst at
-12 dBFS has a quarter of the amplitude, so |T| < 2^38 and nothing wraps. The solver never uses T
itself. It forms the centred sum W = T - (M / 2) S modulo 2^40, which equals the sum over m of
(M / 2 - m) P_m, and |W| < 2^23 x M^2 / 4 <= 2^39. W is exact even where T wrapped.

Overflow flag (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision reports a wrap of the time-weighted sums. The estimates stay exact when T wraps, so
the flag tells software that the burst came in at or near full scale, not that a result is wrong.

A pass wraps when one of the six T accumulators (T0, T1, T2, each I and Q) overflows in one of its
adds T <- T + S: the two operands have the same sign and the 40-bit result has the other. Nothing
has wrapped before the first such add, so a pass wraps exactly when, for some T and some pair m,
the exact running sum (the sum of S over pairs 0 to m) lies outside [-2^39, 2^39 - 1].

The six S accumulators are not watched. By the bounds above |S| < 2^32, so no input can wrap an S
sum, and a detector on it would be logic that no test can exercise.

The flag is kept at three levels:

* The pass flag is cleared when a pass starts and set by any wrap in it.
* The burst flag is cleared when the refinement of a burst starts and set at the end of every pass
  whose pass flag is set. It is written into the record slot as record bit 60 (OVERFLOW). A burst
  without a pass (no detection) has OVERFLOW = 0.
* STATUS.OVERFLOW is sticky. It is set at the clock edge that writes a record with OVERFLOW = 1 into
  a record slot, so it is set before that record's first beat leaves the block. A ring write to
  STATUS with bit 2 set clears it. Where that write and the setting edge fall in one cycle, the bit
  stays set. Writes to CTRL and to every other register leave it unchanged.

``rst_n`` clears STATUS.OVERFLOW and abandons the flags of the pass and burst in flight together with
their record. ``ring_rst_n`` does not touch any of them, since the core keeps processing bursts.

Solver
~~~~~~

The solver starts when the pass has drained and ends within 56 cycles. It uses two 24 x 24
multipliers (two stages each), one radix-4 divider and one CORDIC. The steps and their arithmetic
are:

1. **Centre.** W0, W1, W2 = T - (S << (log2 M - 1)) modulo 2^40, for I and Q.
2. **Normalize.** e is the smallest value in 0 to 16 for which every one of the twelve values
   S0, S1, S2, W0, W1, W2 (I and Q), shifted right by e (``>>>``), lies in [-2^23, 2^23 - 1].
   Lower-case names below are the 24-bit shifted values.
3. **Delay.** With 48-bit products::

       num = s0.re s1.re + s0.im s1.im
       den = s1.re^2 + s1.im^2 + s0.re s2.re + s0.im s2.im

   The Newton offset from k is du = num / den samples (the correlation expanded around k with the
   first and second derivative sums). In units of 1/256, q = floor(|num| x 256 / |den|), limited to
   32,767, and du = q when num and den have the same sign, -q otherwise. When den >= 0 there is no
   maximum on this side: q = 32,767 and du = -q for num > 0, +q for num < 0 and 0 for num = 0.
4. **Delay step.** The step is st = du - u, limited to [-CLAMP_DELAY, +CLAMP_DELAY]. The new delay
   is D + st, limited to the 16-bit range.
5. **Interpolate.** v = u + st is the new delay relative to k, limited to [-512, 511], and
   b = (v x v) >> 9. Each of the sums is moved to the new delay::

       c = (s0 - ((v s1) >>> 8) + ((b s2) >>> 8)) >>> 2
       w = (w0 - ((v w1) >>> 8) + ((b w2) >>> 8)) >>> 2

   per component, each result limited to [-2^23, 2^23 - 1].
6. **Frequency.** With 48-bit products::

       fnum = c.im w.re - c.re w.im
       fden = c.re^2 + c.im^2

   qf = floor(|fnum| x 256 / fden), limited to 65,535 (0 when fden = 0). The magnitude of the
   frequency step is (31,291 qf) >> (2 log2 M - 9), negative when fnum < 0, then limited to
   [-CLAMP_FREQ, +CLAMP_FREQ]. The new frequency is F + step (mod 2^32).

   The constant follows from the phase slope. Near the peak, P_m has the phase of the residual
   frequency delta at sample 2m, so Im(C conj(W)) / |C|^2 = pi delta M^2 / 3, and
   delta x 2^32 = (3 x 2^24 / pi) qf / M^2 = 31,291 x 2^9 qf / 2^(2 log2 M).
7. **Phase.** The CORDIC takes (c.re, c.im) to an angle a in cycles x 2^16: if c.re < 0 the vector
   is first negated and a starts at 32,768, else at 0; then for i = 0 to 14, if y >= 0 then
   x, y, a = x + (y >>> i), y - (x >>> i), a + A_i, else x - (y >>> i), y + (x >>> i), a - A_i,
   with A_i = round(2^16 atan(2^-i) / (2 pi)), in 27-bit x and y. The new phase is
   PHI + (a << 16) - (frequency step << log2 M) (mod 2^32), which keeps the carrier phase at the
   pass centre, sample M, where the correlation measured it.
8. **Convergence.** A full-span iteration has converged when |st| < THR_DELAY and
   |frequency step| < THR_FREQ, both after limiting.
9. **Metric.** The likelihood metric is {e (5 bits) in [28:24], fden >> 25 limited to 2^24 - 1 in
   [23:0]}, from the last iteration. It stands for |C|^2 ~ fden x 2^(2e + 4).

Between iterations the refinement waits two cycles to split the new delay and restart the NCO.

Accuracy
~~~~~~~~

Each pass expands the correlation around the integer offset k again, so the loop settles where the
one-step Newton estimate from k agrees with itself. The expansion error grows steeply with the
distance u from k. With the base revision's truncating split u runs up to one sample, and with the
ECO revision's rounding split it stays within half a sample. The model gives this bias of the final
delay against the true delay, for the project's pilot, a burst at -6 dBFS without noise, true delay
10 samples plus the fraction shown, and default settings (``python3 model/delay_bias.py``, model at
c572d3c). The pilot (``Pilot`` in model/signals.py) is 255 tones on the bins k / 1,024 for k from
-127 to 127, so its band is within 0.124 cycles per sample either side of 0, with random amplitudes
clipped to a low peak-to-average ratio; -6 dBFS puts its largest I or Q component 6 dB under 2,047:

===========================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
fraction above the integer   0.0     0.1     0.2     0.3     0.4     0.5     0.6     0.7     0.8     0.9
base revision (samples)      0.000   -0.002  -0.001  0.005   0.018   0.035   0.064   0.109   0.173   0.260
ECO revision (samples)       0.000   -0.002  -0.001  0.005   0.018   -0.035  -0.014  -0.005  0.001   0.002
===========================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

Over fractions 0.00 to 0.99 in steps of 0.01 the same command gives:

* Base revision: the bias reaches 0.356 samples. The loop does not converge for fractions 0.82 to
  0.98, where the delay alternates between two offsets until the iteration limit.
* ECO revision: the bias stays within 0.040 samples. The loop does not converge for fractions 0.47
  to 0.52. There the estimate from k lands just above the half sample and the estimate from k + 1
  just below it, so k alternates, the record has CONVERGED clear and the iteration count at the
  limit, and the delay is still within 0.04 samples of the truth.

So the base revision meets the delay tolerance of :doc:`verification` only for true delays less than
about 0.55 samples above an integer, while the ECO revision's bias stays inside it (0.040 against
0.05 samples) for every fraction. The table and these figures hold for this pilot without noise.
Another band-limited pilot gives other figures, since the expansion error depends on its spectrum.
Noise widens the zones where the loop does not converge, and inside them the frequency estimate is
affected as well as the delay. In the base revision the frequency estimate is also off where the
delay bias is large, in its zone and just below it.

Iteration budget
~~~~~~~~~~~~~~~~

A full-span iteration at two lanes takes 512 pairs, at most 14 cycles of fill and drain, at most 56
cycles of solver and 2 of restart, 584 cycles in all, within 600. The worst burst, eight full-span
iterations, takes 8 x 584 = 4,672 cycles plus the record, within 5,000. The default schedule takes
(64 + 72) + (128 + 72) + (256 + 72) + 5 x 584 = 3,584 cycles at eight iterations.

Refinement of burst k runs from its last sample, 4,096 cycles after its window start at the front
end's rate, to at most about 8,800. Its bank is then free before burst k + 2, 10,000 cycles after
burst k at the shortest spacing, and the search of burst k + 1 runs in the other bank meanwhile.

The lane count is LANES = 2, a parameter of the top (see Size).

Result unit
-----------

The result buffer holds two records of four 64-bit beats. Refinement writes a record in one cycle
when a slot is free, and waits otherwise. The stream sends the slots in the order written. The
record is specified in :doc:`interface`. In the ECO revision each slot also holds the burst's
OVERFLOW flag.

Registers and ring node
-----------------------

The register file lives in the core domain. The ring node lives in the ring domain and forwards every
byte with a latency of ten ring cycles. A frame for our node becomes a request to the core over a
two-phase handshake with held fields, specified with the register map in :doc:`interface`.

Engine-idle (STATUS.IDLE) is set when CTRL.ENABLE is clear and no bank is busy and both record slots
are empty. Memory windows are accessed only while it is set. Otherwise the access is refused: a write
is dropped, a read returns 0, and STATUS.MEM_ERR is set. So software clears the enable and polls
idle before a preload, and a preload can never meet a pass or a search on the same port.

In the ECO revision STATUS.OVERFLOW (bit 2) is the sticky overflow flag (see Overflow flag). In the
base revision it reads 0.

Clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~

The ring node owns the request toggle REQ and the held request fields (read flag, address, write
data). The core bridge owns the acknowledge toggle ACK and the held response (read data). A request
is outstanding while REQ differs from ACK.

* The ring node issues a request by loading the fields and inverting REQ, only when REQ equals its
  synchronized copy of ACK. The fields stay unchanged until the next request.
* The core bridge sees REQ through a four-stage synchronizer. When the synchronized REQ differs from
  ACK, it performs the request (at most two core cycles), loads the response, and sets ACK to the
  synchronized REQ.
* The ring node sees ACK through a three-stage synchronizer and takes the response when the
  synchronized ACK equals REQ.

Crossing signals are REQ (into a four-stage synchronizer), ACK (three stages), the request and
response fields (qualified by those synchronizers), ``rst_n`` into a two-stage synchronizer in the
ring domain (core-in-reset status) and ``ring_rst_n`` into a two-stage synchronizer in the core domain
(ring-in-reset status). Each is bounded in the constraints by one core period.

Clocks, resets and modes
------------------------

``clk`` drives the core, every macro and scan chains 0 to 6. ``ring_clk`` drives the ring node and
chain 7. Clock gates (sky130_fd_sc_hd__sdlclkp behind a wrapper, test enable on ``scan_en``) gate
the correlator datapath between passes, the coarse search datapath while it is idle, the solver
while it is idle, the result buffer except when a record is written, and the register file except
when a register is written.

Each reset is asserted asynchronously and released by a two-stage synchronizer in its own domain.
``test_mode`` bypasses both synchronizers. The SRAM address, data and control registers have no
reset, and their chip selects are forced inactive by the synchronized reset, so a reset never moves an
address under a write.

Core reset
~~~~~~~~~~

``rst_n`` low returns the core to its reset state: every register to its reset value, both banks
free, search and refinement stopped, both record slots empty and ``m_axis_tvalid`` low. SRAM
contents are kept. The ring keeps forwarding. The bridge sets ACK to the synchronized REQ in every
cycle of the reset, so no request is performed during it and none is left outstanding. The ring node
sees the core in reset through its two-stage synchronizer one ring cycle before it can see such an
ACK through three stages, so every request that is outstanding when the core reset begins, other
than a read cut after its address, is marked not performed (RING_STATUS.LOST), and a read of it
returns 0. A write among them may already have been performed, since its own ACK can arrive one ring
cycle after the reset view: a memory word then keeps it, and the reset clears every register anyway.
No new request is issued while the ring node sees the core in reset; a request that meets that view
waits until the first idle cycle after its frame (:doc:`interface`, Requests that meet a core
reset).

Minimum length: 16 ``clk`` cycles. The reset must cover the two-stage reset synchronizer, the
four-stage REQ synchronizer (so ACK is loaded from a settled REQ) and the longest pipeline that must
empty (the solver's multipliers, 3 cycles), with margin.

Ring reset
~~~~~~~~~~

``ring_rst_n`` low clears the ring node: the forwarding pipeline (``ring_out_valid`` low), the frame
parser, REQ and the outstanding request. The core keeps processing bursts with its settings. The bridge
sees the ring reset through its two-stage synchronizer, two core cycles before it could see REQ
change through four stages, and while it sees the reset it sets ACK to the synchronized REQ without
performing anything. A request that the core had already started is completed, so a register or
memory write is done whole or not at all. After release the node takes a byte as a header only after
it has seen an idle cycle, and forwards nothing before that idle cycle.

Minimum length: 8 ``ring_clk`` cycles. That covers the two-stage reset synchronizer, and at 24 core
cycles it is longer than the core bridge's two-stage reset view plus its four-stage REQ synchronizer.

Both resets are asserted together at power-up. Only then is the handshake state known.

Modes
~~~~~

========  ==========  ================  ========  ==========  =========================
mode      clk         ring_clk          scan_en   test_mode   resets
========  ==========  ================  ========  ==========  =========================
func      13.333 ns   40 ns, async      0         0           functional
shift     40 ns       40 ns             1         1           held inactive
========  ==========  ================  ========  ==========  =========================

Memories
--------

=======================  ===========================  ========================  ==========================
instance                 kit cell                     port 0                    port 1
=======================  ===========================  ========================  ==========================
u_bb0e, u_bb0o,          sky130_sram_2kbyte_1rw1r     capture write,            coarse read
u_bb1e, u_bb1o           _32x512_8                    refinement read
u_rep, u_der1, u_der2    sky130_sram_2kbyte_1rw1r     preload and readback,     read word w + 1
                         _32x512_8                    read word w
u_fftw                   sky130_sram_1kbyte_1rw1r     butterfly write           butterfly read
                         _32x256_8
u_ref                    sky130_sram_1kbyte_1rw1r     preload and readback,     spectrum read
                         _32x256_8                    twiddle read
=======================  ===========================  ========================  ==========================

Each macro sits behind a wrapper (``bre_sram512``, ``bre_sram256``) whose ports are active high. The
macros register address and control on the rising edge and give read data after the falling edge, so
a read register takes the data one cycle after the address register. The kit has typical timing only,
so the macros' paths are timed with a 10% derate and every figure that rests on them is an estimate.

The replica memories hold the pilot p, its first derivative dp/dn and its second derivative
d^2p/dn^2, per sample and in the same scale, because the solver's Taylor expansion assumes it.

Size
----

The first synthesis with the flow's settings (run P4, full-adder mapping, before scan replacement)
gives these counts:

=============================  =======  ==========
unit                           cells    plan
=============================  =======  ==========
correlator                     35,732   18,000
solver                         20,552   6,000
coarse search                  13,230   6,000
bank control and contexts      1,789
result unit                    1,381    2,500 with capture
register file                  1,382
ring node and bridge           742      3,500 with registers
capture, refinement, split     743
total                          75,775   38,000
=============================  =======  ==========

The multipliers make the difference. The 24 correlation multipliers (16 x 8) take about 730 cells
each, the eight derotation multipliers about 410, and each of the solver's two 24 x 24 multipliers
about 4,500. With one lane the correlator would lose one derotator and half of the correlation
multipliers, about 13,500 cells, for about 62,000 in all: still 1.6 times the plan's figure, at half
the correlator's throughput and an iteration limit of four. The count lies within the sign-off bound
of 1.5 x 76,000 logic cells, and the throughput targets assume two lanes.

We build two lanes and keep them. One lane, about 62,000 cells by the estimate above, is not
built. The top keeps its ``LANES`` parameter, and elaboration stops with an error for any value other
than 2, because no tool may produce a netlist for a lane count that the RTL does not implement. The
check is a generate branch with ``$error``. It adds no logic and leaves the synthesized netlist
unchanged.

Floorplan
---------

The outline follows from the synthesized area at 44% utilization, where utilization is the placed
instance area (cells, taps and macros) over the core area. With the full-adder mapping the cells
come to about 0.61 mm2 after scan replacement, the taps to about 0.08 mm2 and the nine macros to
2.373 mm2, so the core needs about (0.61 + 0.08 + 2.373) / 0.44 = 6.96 mm2, or about 3,120 x
2,230 um at 1.4:1. The flow sizes the core from the netlist it is given and keeps a 10 um margin to
the die. The outline is fixed at RTL freeze.

We stack the rows by data flow, south to north:

================================  ==========  ==========================================================
row                               height      content
================================  ==========  ==========================================================
south strip                       80 um       replica far-port read registers, clock and reset entry
replica row                       416.5 um    ``u_rep``, ``u_der1``, ``u_der2``, flipped (MX), port 0 north
correlator band                   520 um      capture (west), correlator and NCO, solver, registers,
                                              result unit (east)
bank row                          416.5 um    ``u_bb0e``, ``u_bb1e``, ``u_bb0o``, ``u_bb1o`` (R0), port 0 south
coarse band                       rest        FFT engine and peak search
FFT row and north strip           397.5 um    ``u_fftw``, ``u_ref`` at the centre (R0); ring node north-east
================================  ==========  ==========================================================

The three replica macros are 683 um wide and stand 200 um apart, so the 96 read bits of their far
ports run north through the gaps. The four bank macros stand 100 um apart and the FFT pair 60 um: about
400 nets cross the bank row between the correlator band and the solver, most of them between x =
1.1 and 2.5 mm, and with 55 um channels the router took many of them round the macros (run R14
against R10, runs/r14_channels.rst).
Each macro's top edge sits 0.8 um above a multiple of 6.9 um, which the router needs to reach its
pins. Halos of 5 um and soft blockages at the channel mouths keep cells out of the channels'
ends. The read buses converge on the correlator from three sides, so the correlator band is placed
at a density limit of 40% while the block as a whole is placed at 50%.

Power grid
----------

The grid uses met1 rails under the rows, met4 straps (vertical, 1.6 um every 27.14 um) and met5
straps (horizontal, 1.6 um every 27.2 um). Each macro's met4 supply pins are joined by met5 straps
across it. The block pins of VPWR and VGND are the ends of every met5 strap on the east and west
edges, where the chip feeds the block, so static IR analysis takes those points as its sources
with 6 mW for each macro. Signals route on met1 to met5.

Clock tree
----------

``clk`` enters at the south edge centre, and every flop and macro clock pin must see it within
3.0 ns at the slow corner. At ss_100C_1v60 a clkbuf_16 stage costs 0.45 to 0.9 ns with its wire,
a clock gate about 0.5 ns, and the farthest sinks lie 3.7 mm from the pin in Manhattan distance.
That leaves room for exactly three buffer stages and one gate or leaf buffer between the pin and
any register, so the tree is built by script (flow/cts.tcl) as a fishbone:

* Root buffers for each 300 um row of the core sit beside the pin, each driving one trunk net up
  the centre line to at most seven row drivers of its row.
* Row drivers on the trunk, just outside the macro rows, each drive at most six taps along one
  side of the row.
* A tap serves at most eight clock gates and leaf buffers (clkbuf_8) within one 300 um tile. Each
  macro clock pin has a tap of its own.
* Every register hangs on a gate or a leaf buffer in a cluster of at most six within 60 um, which
  keeps the clock-pin slew at the typical corner under 150 ps.

The RTL's three wide clock gates (correlator, solver, coarse search) serve registers spread over up
to 3 mm. Each is cloned per cluster, every clone taking the same enable and test enable, so no gate
sits at the root of a wide group. The enable nets then fan out to up to 618 clones (the
correlator's, run R18) and are buffered by the repair after the tree. The small gates of the
register file and the result slots are clustered the same way.

Trunk and row nets carry buffer inputs only. The global router keeps the clock layers (met3 to
met5) only for clock nets without register pins, and a trunk net with a register on it was laid
on met1 and met2 with more than 1 ns of wire delay. Even without one, the router moved trunk nets
through the crowded channel mouths onto met2 unless it weighs resistance, so global routing runs
with ``-resistance_aware``.

Registers on port paths must be clocked within 0.5 ns of the mean arrival. The scan chains end in
the south strip, next to the root, about 0.9 ns early, so the gate or leaf buffer of each port
register ahead of the mean (placement estimate at ss_100C_1v60) gets clkbuf_2 delay cells in front
of it, one per round for up to six rounds, until it is not. ``ring_clk`` drives only the ring node's
257 registers, from a small tree built by the tree builder under the north pins, with leaves of at
most 12 registers within 60 um.

The far rows miss the 3.0 ns limit. At ss_100C_1v60 the worst sinks (coarse-search registers near
the north-west corner) sit behind five stages: root, row driver, tap, gate, and the port's own
drive, and the trunks of rows 5 to 7 detour round ``u_der1``, which sits on the centre line just
above the pin (runs/r2_clock_stages.rst). A lift buffer past ``u_der1``, roots fed straight from the
port, and trunks held to met4 and met5 were tried at global route (runs/r3_clock_trials.rst); none
gave a tree that both routes and meets the limit.

ECO revision
------------

The ECO revision is the base RTL with two patches applied in this order: ``eco/rounding.patch``
(delay rounding) and ``eco/overflow.patch`` (overflow flag). Each patch also applies alone to
``rtl/``. ``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl/`` and applies both, and
``make eco-rounding`` and ``make eco-overflow`` apply one each into ``build/eco_rounding/`` and
``build/eco_overflow/``. ``make eco-lint`` runs Verilator lint and the read_slang elaboration on the
ECO revision, and ``make eco-synth`` synthesizes it with the flow's settings into ``build/eco/flow/``.
``rtl/`` itself stays frozen, so make still rebuilds the base database from it.

Each change is applied by script to the routed database of the base revision. Macros, pins, clock
tree and power grid stay frozen, and each change adds or moves at most 300 instances. A new flop is
clocked from the existing leaf of the flops beside it, gets no clock gate of its own, and joins an
existing scan chain. The patches are kept small to fit:

=========  ===================  ============================  ===============================================
change     module               new flops (clock)             new logic
=========  ===================  ============================  ===============================================
rounding   ``bre_delay_split``  k[8] (``clk``, beside the     9-bit incrementer on k (D[15:8] + D[7]); u[8]
                                other split registers)        is a copy of u[7]
overflow   ``bre_accumulator``  none                          overflow detector on the T add, in each of six
overflow   ``bre_correlator``   pass flag (correlator gate)   OR of the six detectors
overflow   ``bre_refine``       burst flag (``clk``, beside   set at the end of a wrapped pass
                                CONVERGED)
overflow   ``bre_result``       one bit in each slot (slot    record bit 60
                                gates)
overflow   ``bre_regs``         STATUS.OVERFLOW (``clk``,     set, clear and read of STATUS bit 2
                                beside MEM_ERR, reset by
                                ``rst_n``)
=========  ===================  ============================  ===============================================

In the base netlist k[8] is a buffer of k[7], because both hold D[15]. In the ECO revision they
differ for D >= 32,640, where k = 128, so k[8] gets a flop of its own. u[8] and u[7] both hold D[7],
and synthesis merges them into one flop.

The incrementer lies on the loop path from the solver's new delay to the split registers. The base
revision keeps that path as bare wiring, so its slack absorbs the carry chain. The detectors add
about three gate levels after the top bit of each T adder, inside the pass flag's cycle.

Synthesis with the flow's settings (``make synth``, ``make eco-synth`` and the same for each patch
alone, RTL at d89c490 and patches at d15317b) gives:

=======================  =========  ======  =======================================================
RTL                      cells      flops   change against the base
=======================  =========  ======  =======================================================
base                     75,790     6,118
rounding alone           75,823     6,119   +33 cells, all in ``bre_delay_split``
overflow alone           75,067     6,123   +5 flops; ABC maps unchanged logic differently
ECO revision (both)      75,100     6,124   as the two above
=======================  =========  ======  =======================================================

The rounding change stays inside its module. The overflow change moves the mapping of logic that
it does not touch: each accumulator's registers and muxes drop from 507 to 357 cells, and the sine
tables and multipliers shift by a few cells. A resynthesis is therefore no measure of the ECO. In
the modules that carry the new flops the flow's netlist grows by 4 cells in the correlator, 3 in the
refinement, 4 in the result unit, 28 in the register file (remapped in part) and 2 at the top. By
estimate the overflow ECO needs six detectors of three gates, an OR of six, five flops and their
input and read gates, about 50 instances, and the rounding ECO about 35. Both lie well within the
300 allowed.

ECO stages
~~~~~~~~~~

Each change is a stage on the routed database (``flow/eco_rounding.tcl`` and
``flow/eco_overflow.tcl``, which share ``flow/eco_stage.tcl``). ``make eco`` runs both in the
FLOW_RUN of the base revision: the rounding stage turns ``final.odb`` into ``eco/1_rounding.odb``,
the overflow stage turns that into ``eco/2_overflow.odb``, and ``eco/final.odb``, ``final.def``,
``final.v`` and ``final.gds`` are taken from the last. Each stage synthesizes its RTL (rounding
alone, then both patches) with the flow's settings into ``eco/rounding/`` or ``eco/overflow/``.

A stage finds the logic that must change with ``flow/eco_patch.py``, which reads the database's
netlist and the new synthesis, flattened. No tool computes such a patch, and the two syntheses name
gates and nets differently, so the patch is found by simulating both netlists on the same 8,192
random vectors (half unbiased, a quarter biased to 0 and a quarter to 1, so that wide decodes are
exercised):

* Shared inputs are the ports, the macro outputs and the register outputs. Registers pair up by
  name without the cell suffix that synthesis appends. Registers that the two syntheses merged
  differently pair up by the name of their output net, or else by an equal next state.
* A net that carries the same RTL name in both netlists (a module port, such as ``u[8]`` or
  ``time_next[39]`` of an accumulator) is compared by its function. A named net that differs, with
  no other differing named net in its fan-in, becomes a cut: both netlists read one shared value
  there, and the database net gets a new driver. This keeps a change at a module boundary from
  spreading into the logic behind it, which the solver's and correlator's copies of ``u[8]`` and
  ``k[8]`` would otherwise do.
* Endpoints are the registers, macro pins and cuts whose function differs, the registers that the
  new netlist has and the database lacks, and every register that reads one of those new
  registers, however rarely. The last rule is needed because STATUS is read only through a wide
  address decode that random vectors hardly open.
* Each endpoint's fan-in cone is copied from the new netlist, cell by cell, back to the nets whose
  value matches a database net (the cone boundary). A net that reads a new register never matches,
  and neither does a value with fewer than 32 ones or zeros. Where several database nets match,
  one not driven by a buffer or delay cell is taken.

The stage then rewires the changed registers' data pins, drives the cut nets from their copies,
and removes the gates that no longer reach a load (with their antenna diodes). The new cells start
at the mean of the cells they connect to and are legalized with every other cell locked. A new
flop joins the clock leaf or gate clone of the registers that share its clock in the new netlist,
the nearest one with fewer than 12 sinks, and is drawn to within 30 um of it. It enters the
nearest clk chain between two flops joined directly by Q and SCD. The stage log holds the new chain
lengths, which ``make eco-scansim`` compares with the traced chains. Every net that lost or gained
a pin loses its wires and is routed again incrementally, with up to three rounds of diode repair,
then the stage fills the rows again.

Random simulation proves nothing, so the patched database is judged by the sign-off equivalence
check against the synthesis of the same RTL. ``signoff/bre-eco.toml`` judges one stage at a time
against the database it started from (``-D eco=rounding``, or the default for the overflow
stage), with each stage's files and frozen table in ``signoff/bre-eco-rounding.toml`` and
``signoff/bre-eco-overflow.toml``. The frozen tables list the new flops and the swept cells by
name, as the stage logs print them, so they must be checked against the logs whenever the base
database is rebuilt. Its goals bound each stage to 300 instances added, removed or moved (the
frozen check's figures, in which antenna diodes and fill are not counted) and ask the ECO bench's
sustained run for ``FIGURE rounding_changed`` and ``FIGURE overflow_flagged`` of at least 1. The
ECO bench is the base bench with ``eco/tb.patch`` applied (``make eco-tb``, into
``build/eco/tb/``), which ``eco/design.json`` names.
