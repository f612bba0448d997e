.. ============================================================================
.. partition.rst : partition DSP and window capture
.. ============================================================================

Partition
=========

The partition ``bma_port`` runs its data path in the port clock domain. The
port input register takes one 512-bit channelizer word a cycle. Each of the 16
subcarriers feeds its own preamble correlator and burst detector, built from
``preamble_correlator`` and ``burst_detector`` in the generate block
``g_subcarrier[k]``. The capture controller follows the valid-sample counter
and the schedule entries, and writes the window words and the trailer into the
window FIFO, which hands them to clk_core. Every value below is an exact
integer, and the model in ``model/partition.py`` computes each one bit for
bit. In the formulas L stands for ``CORR_LEN`` and H for L/2.

The units of the data path are listed in the following table, with their
register counts from a trial synthesis of ``bma_port`` at L = 16 on the slow
corner libraries. That synthesis gave 112,993 cells in all, 37,852 of them
registers, and a cell area of 17,092 um².

====================  ===================================  ==================
Unit                  Instance                             Registers at L=16
====================  ===================================  ==================
port_input            ``u_port_input``                     513
preamble_correlator   ``g_subcarrier[k].u_correlator``     1,774 each
burst_detector        ``g_subcarrier[k].u_detector``       170 each
capture_controller    ``u_capture_controller``             1,272
window_fifo           ``u_window_fifo``                    4,653
====================  ===================================  ==================

Preamble
--------

The preamble is L symbols long on each polarization. The X-pol sequence pX
and the Y-pol sequence pY take the values +1 and -1, and each consists of two
identical halves, so ``p[m] = p[m + H]``. The halves were chosen by an
exhaustive search over all sign patterns of length H. The search ranked each
pair first by the larger of the periodic sidelobe of the X half and the
periodic cross-correlation with the Y half, then by the cross-correlation at
zero lag, then by whether the Y half varies, and last by the aperiodic
sidelobes. At L = 6 and L = 14 every varying Y half correlates more strongly
with the X half, so the Y half is constant there. The correlators use pX
alone, and the estimator uses both. The sequences are given in the
following table, first symbol on the left, with + for +1 and - for -1.

==  ======================  ======================  ========  =========  =========
L   pX                      pY                      X side    XY lag 0   XY any
==  ======================  ======================  ========  =========  =========
6   ``+-++-+``              ``++++++``              1         1          1
8   ``+-+++-++``            ``++--++--``            0         2          2
10  ``+-++++-+++``          ``++--+++--+``          1         1          3
12  ``+--++++--+++``        ``+-+-+-+-+-+-``        2         0          0
14  ``+-+--+++-+--++``      ``++++++++++++++``      1         1          1
16  ``++-+-+++++-+-+++``    ``++--++--++--++--``    4         0          0
18  ``+----+--++----+--+``  ``+-+-+-+-++-+-+-+-+``  3         1          3
==  ======================  ======================  ========  =========  =========

The last three columns are taken over one half of H symbols. X side is the
largest periodic autocorrelation of the X half at a non-zero lag, XY lag 0 is
the magnitude of the cross-correlation of the two halves at zero lag, and XY
any is the largest periodic cross-correlation at any lag. The peak of the X
half is H.

A preamble symbol is sent as ``p[m] (1 + j)`` on its polarization. At two
samples per symbol, sample 2m holds symbol m and sample 2m + 1 holds the mean
of symbols m and m + 1, which is a triangular pulse two symbols wide. The
pulse of the first symbol therefore starts one sample early, and the sample
before the first preamble sample carries half of that symbol (a quarter of
its power). The burst generator of the model uses this pulse, that sample
included, and the correlator reads only the symbol-centred phase at its peak.

Correlation, metric and energy
------------------------------

Sample n of subcarrier k holds ``rX(n) = XI + j XQ`` and ``rY(n) = YI + j YQ``
as 8-bit two's complement values. The correlation of received polarization r
with half h of the X-pol preamble is

    ``C[r,h](n) = sum over m = 0 .. H-1 of pX[m] r(n - 2(H-1-m) - (1-h) L)``

with real and imaginary parts summed separately. Half 1 is the newer half and
ends at sample n. The metric and the energy are

    ``M(n) = sum over r in {X, Y} and h in {0, 1} of Re(C[r,h](n))^2 + Im(C[r,h](n))^2``

    ``E(n) = sum over m = 0 .. L-1 of |rX(n - 2m)|^2 + |rY(n - 2m)|^2``

The older half at sample n is the newer half at sample n - L, because both
read the same samples. The correlator therefore computes only the four real
sums of the newer half and the sum of their squared magnitudes ``Q(n)``,
keeps Q in a delay line of L entries, and forms ``M(n) = Q(n) + Q(n - L)``.
The energy is a running sum ``E(n) = E(n-2) + P(n) - P(n-2L)``, where P is
the power of one sample and a history of 2L entries supplies ``P(n-2L)``. The
running sums are reset to 0, and the subtracted ``P(n-2L)`` is forced to 0
while the count is under 2L, so E equals its definition at every count, with
the samples before count 0 taken as zero. M equals its definition from count
2L - 2 on. Samples count only when valid, so n is the index in the valid
stream.

The widths of the values are given in the following table. None of them can
overflow for any 8-bit input. At L = 6, M is at most
8 x 384^2 = 1,179,648, below 2^21, so bits 21 to 23 of M stay at zero in
the hardened partition and are exercised only by cases at a larger L.

==========================  ========  ===========================  ======================
Value                       Width     Range                        Storage at L=16
==========================  ========  ===========================  ======================
Sample component            8 bits    -128 to 127, signed
``Re C``, ``Im C``          12 bits   -1152 to 1152, signed
``Q`` (newer half)          23 bits   up to 4 x (128 H)^2          16 x 23 bits
``M``                       24 bits   below 2^24
``P`` (one sample)          17 bits   up to 65,536                 32 x 17 bits
``E``                       21 bits   up to 65,536 x L
Threshold T                 8 bits    unsigned 4.4, 0 to 15.9375
Floor F                     12 bits   16 f, f from 0 to 255        f, 8 bits
``T x E``                   29 bits
``16 x M``                  28 bits
==========================  ========  ===========================  ======================

The sample delay line holds the L - 2 samples before the input register, so
the taps n, n-2, ..., n-L+2 of the newer half are all present. At L = 16 a
correlator stores 448 sample bits, 368 bits of Q and 544 bits of P. The
sample, Q and P delay lines shift only on valid samples, each through its own
clock gate, and have no reset.

Detection
---------

The detector locates each burst by the rise of its sample power and uses the
metric only to confirm the burst and to choose the sample phase at the
preamble end. A burst follows a guard interval in which its subcarrier carries
noise alone, so its first preamble sample s0 is a step in the sample power P
that the correlator already computes for the energy. The detector compares
every P with the floor ``F = 16 f``, where f is the 8-bit floor register, and
keeps a flag ``below(n) = P(n) < F`` for the last 2L + 1 samples. Samples
before count 0 count as over the floor.

A confirmed step lies at sample s when all of the following hold:

* ``below(s - 3)`` and ``below(s - 2)``, the guard of two samples
* ``P(s + 2m) >= F`` for every m from 0 to L - 2, the L - 1 symbol-spaced
  samples s to s + 2L - 4

Sample s - 1 is not part of the guard, because it carries the leading half of
the first symbol's pulse, which lies over the floor at the design's amplitude.
A confirmed step predicts the last symbol-centred preamble sample at
``e = s + 2L - 2``. The confirmation ends at e - 2, so that every sample it
reads has arrived when the span opens at e - 1. A step is taken when its
window index s lies from 1 to ``126 - 2L`` and no span is open, and it then
opens a span of the three window indices e - 1, e and e + 1. A step found at
s0 - 1, where the leading half sample and the mid-symbol samples of the
preamble confirm it at L = 6, opens the span one index early, and the span
still holds the true end. The span keeps the index with the largest metric,
the earliest on a tie, and that index passes the threshold when both of the
following hold:

* ``E > 0``
* ``16 M >= T E``, with T the threshold register in 4.4 format

The first span of a window whose index passes sets the detected flag, and
later spans are then ignored. While no span has passed, each new span
replaces the result. The trailer therefore carries, for each subcarrier, the
index chosen in the first passing span with the flag set, the index chosen in
the last span with the flag clear where no span passed, and 0 with the flag
clear where the window holds no confirmed step.

A confirmed step lies at most three samples before s0 (the leading half sample
or one noise sample over the floor before the burst), so a step taken at
``126 - 2L`` or earlier always belongs to a preamble whose last symbol-centred
sample lies in the window, and no preamble cut by the window end is flagged.
The margin that this gives the schedule is stated in the Window margin
section. Confirmed steps lie at least 2L - 1 samples apart, except steps at s
and s + 1 when s - 1 is also under the floor. The later of the two finds the
span of the earlier open and is not taken, so two spans never overlap. Within a
burst every symbol-centred sample is at full power, so a dip of one odd sample
(zero power with probability 1/16 in QPSK payload) cannot form the guard. A
burst must follow the previous burst on its subcarrier by at least two samples
under the floor before its leading half sample, which is one symbol of
silence. A shorter gap merges the two bursts, and the second is not detected.

The detector stages advance on every port clock cycle, and each sample carries
its own window index and valid tag down the pipeline, so gaps in the valid
stream move neither the span nor the trailer against the sample indices. The
floor flags and the step test advance only on valid samples.

A new threshold or floor is taken into the port domain only while no window is
open or waiting for its trailer, so that every window sees one threshold and
one floor. The flags of the samples before a window opens were taken with the
floor in effect when those samples arrived, so a floor write must reach the
port domain at least two samples before the window opens to hold for every
step that the window can take.

Floor and threshold
-------------------

The floor separates the guard from the burst. Its upper bound is half the
symbol power of the weakest burst, so that every symbol-spaced preamble sample
clears it with margin for noise. Its lower bound is the noise tail, and it is
a requirement on the register setting, not a tuning aid. At L = 6 the
threshold rejects neither noise nor payload (about 90% of noise-only indices
reach M/E = 0.5), so the floor is the only guard against flags in empty
windows. The noise power of a sample
with deviation σ on each of its four components is σ² times a chi-square value
with four degrees of freedom, which exceeds x with probability
``exp(-x/2) (1 + x/2)``. A noise sample over the floor in the two guard
samples moves or loses the step, and can set the flag at a wrong index (see
Detection figures), so the floor must lie above 13 σ² (1% of samples) and
should lie above 33 σ² (one sample in 10^6). The bounds
for the signals that the model measures are given in the following table, with
the symbol power ``4 a²`` of a QPSK burst of amplitude a.

=====================  ============  ============  ===============  ============
Signal                 Symbol power  Upper bound   Lower bound      Floor used
=====================  ============  ============  ===============  ============
a = 40, σ = 2          6,400         3,200         53 to 134        1,024 (0x40)
a = 20, σ = 2          1,600         800           53 to 134        1,024 (0x40)
a = 30, σ = 3          3,600         1,800         120 to 300       1,024 (0x40)
a = 40, σ = 10         6,400         3,200         1,330 to 3,340   2,048 (0x80)
a = 10, σ = 16         400           200           3,330 to 8,550   none
=====================  ============  ============  ===============  ============

The floor's reset value is 0x40 (F = 1,024), which meets both bounds at the
design's amplitude of 40 and noise deviation of 2 with a factor of three on
either side. A floor of 0 would flag no sample as under the floor and detect
nothing, so the reset value is never 0. The burst at a = 20 lies under the
upper bound and was still detected in every case measured, because the even
samples at σ = 2 never fall under the floor.

With the step rejecting empty windows, the threshold only confirms that a
preamble ends at the predicted index. Its default is set from the smallest
ratio M/E measured at the true end (``python3 model/partition.py --detection
--corr-len L``, inside bursts at every fourth start, offsets 0, ±0.5 and
±0.95 of the range, 16 rotations, a = 40, σ = 2). The results are given in the
following table.

=====================================  ==========  ==========
Figure                                 L = 6       L = 16
=====================================  ==========  ==========
Bursts measured                        2,320       1,920
M/E at the true end, smallest          0.653       2.439
M/E at the true end, 1st percentile    0.677       2.499
M/E at the true end, median            1.312       3.516
M/E at ±0.95 of the range, smallest    0.653       2.439
M/E at offset 0, smallest              1.582       3.857
=====================================  ==========  ==========

The smallest ratio lies at the edge of the offset range, where the true metric
falls to about 0.44 of its value at L = 6. The default is L/12, which is
``floor(4L / 3)`` in 4.4 format (0x08, a ratio of 0.5, at L = 6), about 0.77
of the smallest measured ratio at L = 6 and 0.54 at L = 16. The partition and
the ring node take it from the same CORR_LEN. At L = 6 random payload gives
M/E of about 1 on average, so the threshold cannot tell a preamble from a burst
that has none. The rule depends on every burst carrying its preamble.

Because both halves of the metric read exactly the L samples of E, M is at
most L/2 times E. A threshold of ``8L + 1`` or more (0x31 at L = 6, 0x81 at
L = 16) therefore flags nothing, and a threshold of 0 flags every span with
``E > 0``.

Detection figures
-----------------

The rule was measured with the model on windows that carry one burst on every
subcarrier, at the default threshold and floor, offsets 0, ±0.5 and ±0.95 of
the range, rotations of 0.3k on subcarrier k and noise under the whole
stream, guard included (``python3 model/partition.py --edges --corr-len L
--amplitude A --noise S --floor F``). Every burst carries the leading half
sample of its pulse. A burst is early when its first preamble sample lies 1
to 2L - 1 samples before the window, inside when it lies at index 1 to
``126 - 2L``, at the edge when it lies at index 0 or from ``127 - 2L`` to
``129 - 2L`` (whole preamble in the window, outside the margin), and cut when
it lies at index ``130 - 2L`` to 127. The noise-only and payload-only groups
are 160 subcarrier windows each. A flag counts as right only at the burst's
last symbol-centred preamble sample, and any other flagged index is counted
as elsewhere. The results are given in the following table.

=========================  ============  ============  ============  ============  ============
Subcarriers flagged        L = 6         L = 16        L = 6         L = 6         L = 6
                           a 40, σ 2     a 40, σ 2     a 40, σ 10    a 40, σ 10    a 10, σ 16
                           F 0x40        F 0x40        F 0x40        F 0x80        F 0x40
=========================  ============  ============  ============  ============  ============
Early bursts               0 of 880      0 of 2,480    0 of 880      4 of 880      641 of 880
Inside bursts              9,120         7,520         8,999         9,052         5,504
                           of 9,120      of 7,520      of 9,120      of 9,120      of 9,120
Inside, at the true end    9,120         7,520         7,828         8,761         195
Inside, elsewhere          0             0             1,171         291           5,309
Edge bursts                80 of 320     0 of 320      76 of 320     65 of 320     170 of 320
Edge, elsewhere            0             0             9             11            170
Cut at the window end      0 of 800      0 of 2,400    5 of 800      0 of 800      340 of 800
Noise-only windows         0 of 160      0 of 160      0 of 160      0 of 160      64 of 160
Payload-only windows       0 of 160      0 of 160      0 of 160      0 of 160      117 of 160
=========================  ============  ============  ============  ============  ============

At the design point every inside burst is flagged at its true end and no
other window is flagged, at L = 6 and at L = 16. The goal of 99% of inside
bursts flagged, with no flag at a wrong index, is therefore met at σ = 2 and
not met in noise of deviation 10. There the default floor lies under the noise
tail (3.6% of noise samples exceed it), and 13.0% of the flagged inside bursts
carry a wrong index. With the floor at 0x80 that share falls to 3.2% (291
bursts, 356 of the 368 misses and misplacements at ±0.95 of the range), and 4
early bursts are flagged. A flag at a wrong index comes mainly from one noise
sample over the floor two or three samples before the burst, which confirms a
step one symbol early. Two attempts to catch it were measured and rejected. A
span widened late to e + 3 placed 25% of the inside bursts at ±0.95 of the
range one symbol late at L = 6, because the metric one symbol after the true
end is the larger there. The guard taken at s - 2 and s - 1 loses every burst
whose leading half sample lies over the floor (all of them at L = 16 and
a = 40). The wrong-index flag in a noisy guard is therefore an open fault of
the rule. The datasets of weak bursts in strong noise (a = 10, σ = 16) lie
outside the rule, because their symbol power is under the noise power and no
floor meets both bounds. With the floor at 0xFF no subcarrier of any group is
flagged at that setting.

The faults of the rule are checked one by one on subcarrier 0 by
``python3 model/partition.py --faults --corr-len L``, with the outcomes given
in the following table for L = 6 and L = 16.

=================================================  ==================  ==================
Case                                               L = 6               L = 16
=================================================  ==================  ==================
floor equal to the smallest symbol power           flagged at the end  flagged at the end
symbol power one floor step under the floor        not flagged         not flagged
first preamble sample at index 0                   not flagged         not flagged
first preamble sample at index 1                   flagged at the end  flagged at the end
first preamble sample at 126 - 2L                  flagged at the end  flagged at the end
first preamble sample at 127 - 2L                  flagged at the end  not flagged
first preamble sample at 129 - 2L                  not flagged         not flagged
first preamble sample at 130 - 2L and 131 - 2L     not flagged         not flagged
the same, one sample over the floor at 129 - 2L    not flagged         not flagged
one-sample dip in payload                          not flagged         not flagged
two-sample dip in payload                          span opened, flag   not flagged
symbol power 2,116, twice the floor                flagged at the end  flagged at the end
symbol power 1,089 in noise 6, near the floor      flagged 26 late     not flagged
                                                   (listed miss)       (listed miss)
noise sample over the floor 1 or 4 before s0       flagged at the end  flagged at the end
noise sample over the floor 2 before s0            not flagged         flagged 1 early
                                                                       (listed miss)
noise sample over the floor 3 before s0            flagged 2 early     not flagged
                                                   (listed miss)
window at count 0, first preamble sample at 0, 1   not flagged         not flagged
window at count 0, first preamble sample at 3      flagged at the end  flagged at the end
=================================================  ==================  ==================

The table gives the outcome for the one burst of each fault case. With a
noise sample two or three samples before s0 the outcome also depends on the
burst's offset and phase. In the guard dataset of the bench cases (L = 6,
noise deviation 2, offsets 0, 0.5 and ±0.95) three of four subcarriers with
the noise sample two before s0 are flagged two samples early, and every one
with it three before s0. Both distances are the same open fault. Every other
outcome in the table is an expected one. The checks for index 0,
for ``127 - 2L`` to ``129 - 2L`` and for a noise sample two or three samples
before s0 also accept no flag, because these bursts lie outside the margin or
lose their guard, and they fail only on a flag at a wrong index. The check was
seen to fail on a bad input: with the guard at s - 2 and s - 1 the first
preamble sample at 1 is not flagged. A window that opens at count 0 after a
reset finds no guard before count 0, so a burst whose first preamble sample
lies at index 1 or 2 of that window is given up. This keeps a reset in the
middle of a burst from flagging its payload, which forcing the samples before
count 0 under the floor did (all three payload subcarriers of the unit case
``reset_to_zero_6``).

Capture
-------

The valid-sample counter is 32 bits wide and gives count 0 to the first valid
sample after the port domain leaves reset. The capture controller takes
schedule entries in order and holds one at a time. For that entry and each
valid sample it forms ``d = (count - start) mod 2^32``, with count the count
of that sample. The outcomes are given in the following table.

=====================================  ==========================================  =========
Condition at a valid sample            Action                                      Event bit
=====================================  ==========================================  =========
d = 0, credit held, no window pending  open the window at this sample              none
d = 0 otherwise                        drop the entry (no credit)                  1
1 <= d <= 2^31 - 1                     drop the entry (late)                       2
d >= 2^31                              keep waiting                                none
=====================================  ==========================================  =========

A window is pending from its first sample until its trailer is written. The
controller keeps ``count - start`` of the next sample in a register, so each
sample needs one zero test and one sign test. After an entry leaves, the next
one is compared from the third port cycle on, so the two samples that can
arrive in the meantime are not compared with it. An entry therefore opens its
window only if its start lies at least 16 samples after the sample at which
the previous entry left, and after the entry has crossed the schedule FIFO.
The model treats a case that comes closer as undecided.

The partition holds at most one credit. Each change of ``win_grant`` gives a
one-cycle grant in the port domain, which sets the credit, and opening a
window clears it. A grant in the same cycle as an opening is kept for the next
window.

An open window writes its 128 valid samples unchanged as words 0 to 127, with
``win_first`` on word 0. After sample 127 the controller waits until that
sample has passed the detector pipeline and then writes the trailer with
``win_last``. The format of the trailer word is given in the following table.

=============  ===================================================
Bits           Content
=============  ===================================================
8k+6 .. 8k     peak index of subcarrier k, k = 0 to 15 (Detection)
8k+7           detected flag of subcarrier k
143 .. 128     burst tag of the entry
175 .. 144     start value of the entry (count of word 0)
511 .. 176     zero
=============  ===================================================

The event pulses to ``port_config`` are bit 0 when a trailer is written,
bit 1 when an entry is dropped for lack of credit and bit 2 when an entry is
late. A reset of either domain clears the controller, so an open window is
abandoned without a trailer and the credit is lost.

Pipeline and latency
--------------------

A sample is at stage 0 in the cycle after its channelizer word is taken, when
it sits in the input register. The stages are given in the following table,
by the cycle after stage 0 in which each register holds the result for that
sample.

=====  ==================================================  ================================
Stage  Correlator and detector                             Capture path
=====  ==================================================  ================================
0      taps of the delay line                              counter compare, window index
1      newer-half sums, byte part products                 sample register, tags
2      part products of the squares, sample power P        write register to the FIFO
3      squares summed by pairs, running energy E, floor
       flag ``below``, step test
4      metric M (0 in the warm-up), T x E part products
5      T x E
6      threshold flag
7      span value, index and threshold flag                trailer ready
8                                                          trailer in the write register
=====  ==================================================  ================================

Each squarer and multiplier spans two stages, with the part products of a
signed high part and an unsigned low part registered between them. Word i of
a window is offered to the window FIFO two cycles after its sample is at
stage 0, and the trailer follows word 127 by 6 port cycles.

Reset and warm-up
-----------------

The delay lines and the pipeline data registers have no reset. The valid
flags, the energy sums, the floor flags, the span registers, the counter, the
entry and window state and the credit are reset synchronously from the port
domain reset. The first 2L valid samples after reset (counts 0 to 2L - 1) are
the warm-up of the energy, in which the subtraction of ``P(n-2L)`` is forced
to 0, so the running energy is exact at every count. The metric is exact from
count 2L - 2 on and is held at 0 before it. The floor flags reset to over the
floor, so no guard is formed from samples before count 0. A span therefore
starts at index 2L - 2 or later, where M is exact, and the trailer never
depends on the delay line contents at reset, in four-state simulation as in
silicon.

Offset range
------------

The true peak and the side peak at a distance of L samples were computed by the
model for a single burst with payload, without noise, at amplitude 40, with a
rotated polarization (``python3 model/partition.py --offset``, L = 16). The
results are given in the following table, as fractions of the range
``|df| < fs / (2L)``.

======  ========  ========  ======================  ==================
Offset  True M    Side M    Largest M elsewhere     True / elsewhere
======  ========  ========  ======================  ==================
0       415,104   239,982   311,328 (payload)       1.33
+0.50   364,612   248,340   288,644 (payload)       1.26
-0.50   363,660   203,500   255,617 (payload)       1.42
+0.95   266,390   224,412   226,711 (payload)       1.18
-0.95   264,643   161,583   249,927 (preamble)      1.06
======  ========  ========  ======================  ==================

The true peak is the largest in each of these bursts, but the side peak is
not half of it. The later side peak reads half a preamble and half a window
of payload, and the payload adds its own correlation. Over 80 bursts for each
offset (``python3 model/partition.py --sweep``, 20 payloads and 4 rotations)
the true peak was the largest in every burst at 0 and -0.5, and lost to
another sample in 4 bursts at +0.5, 28 at +0.95 and 24 at -0.95. Most of those
losses are to payload samples, whose metric is not reduced by the offset while
the true peak falls to about 0.64 of its value at the edge of the range. A
search of the whole window for the largest metric would therefore lose the
coarse timing in about a third of bursts near the edge. The detector reads the
metric only in the span of three samples that the power step places (Detection
section), where every burst measured at ±0.95 of the range was found at its
true end.

Unit testbench
--------------

``tests/partition_unit_tb.sv`` drives ``bma_port`` with a case from
``tests/cases/partition``, written by ``python3 model/partition.py --cases
tests/cases/partition``, and compares every window word and trailer and the
number of event toggles with the model. The case's threshold and floor are
driven on ``cfg_data`` and loaded after reset. A valid gap pattern is drawn at random
from the case's gap share. A reset case sends the samples before the reset,
stops, holds the reset, and sends the rest as a new stream. The testbench
holds each window until its trailer and counts a window that a new first word
or the end of the run cuts short as abandoned. The cases are listed in the
following table.

================  ==  ============================================================
Case              L   Content
================  ==  ============================================================
window_basic      16  two windows, preambles from index 1 to 91, noise-only
                      subcarriers in the second
start_at_zero     16  a window from count 0 after reset, so the first 2L indices
                      fall in the warm-up with M = 0
equal_peaks       16  two identical preambles a subcarrier without noise, so the
                      earlier of two equal metrics must be kept
port_reset        16  rst_port_n for 20 ns in the middle of the second window,
                      then a new stream from count 0 with one window
core_reset        16  the same with rst_core_n
early_preamble    16  preambles starting from 30 samples before the window to
                      index 98, including index 0 and 1
early_preamble_6  6   preambles from 11 samples before the window to index 118,
                      of which those at 1 and 50 are flagged
floor_equal_6     6   bursts without noise or rotation whose symbol power equals
                      the floor (f = 100), all flagged
floor_over_6      6   the same with the floor one step over (f = 101), none
                      flagged
step_edges_6      6   first preamble samples at 0, 1, 126 - 2L and 130 - 2L at
                      four offsets up to ±0.95
offset_range_6    6   offsets ±0.95 of the range against the threshold default
payload_dip_6     6   payload with a one-sample dip (not flagged) or a
                      two-sample dip (a span opens) on each subcarrier
weak_burst_6      6   symbol power 2,116, twice the floor
weak_noisy_6      6   symbol power 1,089 in noise of deviation 6, flagged late
                      or at a wrong index as the model gives it
guard_noise_6     6   one sample over the floor 1 to 4 samples before the
                      first preamble sample
start_at_zero_6   6   a window from count 0 after reset, first preamble samples
                      at 0 to 3
reset_to_zero_6   6   a port reset in the middle of a window, then a window at
                      count 0 with bursts at 0 to 2 and two that cross the reset
late_and_wrap     16  four late entries, two with starts across the 2^32 wrap and
                      two with d just below 2^31, then a window, then an entry
                      with d just above 2^31 that waits
no_credit         16  entries before the first grant and while a window is
                      pending, two windows with credit
double_grant      16  two grants before one window, then an entry that must be
                      dropped because the credit does not count past one
offset_range      16  offsets 0, +-0.5 and +-0.95 of the range, no noise
full_scale_L      16  preambles at full scale on both polarizations, which
                      bring Q, M and E to their largest values (also L = 18)
high_metric       16  preambles on both polarizations whose M lies just over
                      2^22 at the true end and under it beside the end, so
                      the span compare must use every bit of M
corr_len_L        L   one window for each other L from 6 to 18
================  ==  ============================================================

The testbench takes CORR_LEN as a parameter, which must match the case, and
the plusargs listed in the following table. It prints ``BENCH PASS`` or
``BENCH FAIL`` as its last line. Every case at L = 6, 16 and 18 has passed
in Verilator with random register start values, at full and at reduced rate.
Every one of them except high_metric has also passed in the four-state
simulator at full rate, starting from unknown register values. The reduced
rate and high_metric were not run there.

===============  ===========================================================
Plusarg          Effect
===============  ===========================================================
``+case=DIR``    case folder to run
``+reduced``     rate_sel high, samples driven on clk_ph
``+corrupt=N``   flips bit 0 of expected word N, to see the check fail
===============  ===========================================================

The counter cannot reach 2^32 in a simulation, so wrap-around is covered by
start values that lie across the 2^32 boundary and across the 2^31 late limit
relative to the counter. The exact boundary count of 2^31 itself is not hit,
because the count at which an entry is first compared depends on the clock
crossing.
