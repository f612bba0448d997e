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
burst generator of the model uses this pulse, and the correlator reads only
the symbol-centred phase at its peak.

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
the power of one sample and a history of 2L entries supplies ``P(n-2L)``. Both equal the
definitions above exactly once 2L valid samples have arrived since reset.
Samples count only when valid, so n is the index in the valid stream.

The widths of the values are given in the following table. None of them can
overflow for any 8-bit input.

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

The detector searches every window for the peak of each subcarrier, the
window index i from 0 to 127 with the largest M(i). Where two indices have
equal M the earlier one is kept. The correlator keeps shifting between
windows, so at small i the metric reads valid samples from before the window.
The peak passes the threshold when both of the following hold:

* ``E(i) > 0``
* ``16 M(i) >= T E(i)``, with T the threshold register in 4.4 format

The detected flag is set when the peak passes and its index is 2L - 1 or
later, so that the whole preamble that ends at the peak lies in the window.
The trailer carries the peak index in both cases. With the flag set it marks
the last symbol-centred preamble sample. With the flag clear it is the index
of the largest metric, which the estimator does not use.

A preamble that begins before the window has its true peak before index
2L - 1, or before the window altogether. Its side peak L samples later reads
only one half of the preamble and reaches about half the true peak, so it
does not become the peak of the window and the subcarrier is not flagged. The
subcarrier is still flagged when payload later in the window correlates more
strongly than the true peak, which is the same event that misplaces the
coarse timing of a burst inside the window (Offset range section). A
preamble that the window cuts at its end is outside this rule. Its true peak
lies beyond index 127, and its side peak can be flagged.

For a noise-free preamble with equal power on both polarizations behind a
unitary polarization matrix, M/E at the peak is L/4 (4.0 at L = 16, 1.5 at
L = 6), while noise and random payload give M/E of about 1 on average. The
threshold default therefore scales with L. It is L/8 in 4.4 format, which is
2L as an integer (0x20 at L = 16, 0x0C at L = 6), and both the partition and
the ring node's threshold registers take it from the same CORR_LEN. At the
default a window of noise alone is often flagged as detected, because M/E of
noise exceeds the default at its largest metric. In the model case
``window_basic`` 4 of the 10 noise-only subcarriers of the second window are
flagged.

The ratio alone cannot tell a preamble from noise at small L. The model
measured M/E at the true peak of 200 bursts (offsets 0, +-0.5 and +-0.95 of
the range, 4 rotations, 10 payloads, amplitude 40, noise deviation 2) and the
largest M/E in each of 160 noise-only subcarrier windows and 10 payload-only
windows with the same noise (``python3 model/partition.py --detection
--corr-len L``). The results are given in the following table.

==============================  ==========  ==========  ==========
Figure                          L = 6       L = 8       L = 16
==============================  ==========  ==========  ==========
Threshold default (M/E)         0.750       1.000       2.000
True peak M/E, smallest         0.675       1.682       2.446
True peak M/E, median           1.314       2.247       3.518
True peak M/E, largest          1.714       2.572       4.090
Bursts at or above default      66.5 %      100 %       100 %
Noise-only windows, largest     2.676       2.884       3.529
Noise-only windows at default   100 %       100 %       95.0 %
Payload-only windows, largest   2.231       2.542       2.673
Payload-only at default         100 %       100 %       70.0 %
==============================  ==========  ==========  ==========

At L = 6, the size set for the design, the largest ratio over noise or payload
is above the largest true peak, so no threshold separates a preamble from an
empty window. Every burst at 0 and +-0.5 of the offset range reaches the
default, but only 13 of the 80 bursts at +-0.95 do, because the peak falls to
about half its value at the edge of the range. At L = 6 the payload also
correlates more strongly than the true peak in most windows, so the peak is
usually found in the payload. The detected flag and the coarse timing are
therefore weak at L = 6. This is a known limit of sizing CORR_LEN for cell
count.

The window start of an entry must lie from 1 to 129 - 2L samples before the
first symbol-centred preamble sample (1 to 97 at L = 16). A preamble whose
first sample is at window index 0 ends its true peak at index 2L - 2 and is
not flagged.

The rule was measured with the model on windows that carry one burst on each
subcarrier, at the default threshold, offsets 0, +-0.5 and +-0.95 of the
range, amplitude 40 and noise deviation 2, with 4L samples before the window
(``python3 model/partition.py --edges --corr-len L``). A burst counts as
early when its first preamble sample lies 1 to 2L - 1 samples before the
window, and as inside when it lies at index 1 to 129 - 2L. The noise-only and
payload-only windows are 160 subcarrier windows each. The earlier rule, which
flagged a subcarrier when any index from 2L - 1 on passed the threshold and
reported the largest of those, was measured on the same windows. The results
are given in the following table.

==============================  =============  =============  =============  =============
Windows flagged                 L = 6          L = 6 earlier  L = 16         L = 16 earlier
==============================  =============  =============  =============  =============
Early bursts                    855 of 880     880 of 880     204 of 2480    2031 of 2480
Inside bursts                   9264 of 9360   9360 of 9360   7760 of 7760   7760 of 7760
Inside, at the true peak        1243           1243           7550           7550
Noise-only windows              141 of 160     160 of 160     87 of 160      150 of 160
Payload-only windows            150 of 160     160 of 160     108 of 160     121 of 160
==============================  =============  =============  =============  =============

At L = 16 the rule removes the side peaks. Of the 204 early bursts still
flagged, 183 are at +-0.95 of the offset range, where payload correlates more
strongly than the weakened true peak. The other 21 are at 0 and +-0.5. Of
those, 17 start 2L - 1 samples early, so their true peak lies before the
window, which then holds payload only, and 4 are among the other 1,440 early
bursts. Bursts inside the window are flagged as before, and the same 7,550
are flagged at their true peak. At L = 6 the peak of most windows lies in the
payload, so an early burst is flagged almost as often as a payload-only
window, and 96 inside bursts whose largest metric fails the threshold are no
longer flagged.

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
8k+6 .. 8k     peak index of subcarrier k, k = 0 to 15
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
3      squares summed by pairs, running energy E
4      metric M (0 in the warm-up), T x E part products
5      T x E
6      threshold flag
7      peak value, index and threshold flag                trailer ready
8                                                          trailer in the write register,
                                                           index checked against 2L - 1
=====  ==================================================  ================================

Each squarer and multiplier spans two stages, with the part products of a
signed high part and an unsigned low part registered between them. Word i of
a window is offered to the window FIFO two cycles after its sample is at
stage 0, and the trailer follows word 127 by 6 port cycles.

Reset and warm-up
-----------------

The delay lines and the pipeline data registers have no reset. The valid
flags, the energy sums, the peak registers, the counter, the entry and window
state and the credit are reset synchronously from the port domain reset. The
first 2L valid samples after reset (counts 0 to 2L - 1) are the warm-up. In
the warm-up the subtraction of ``P(n-2L)`` is masked, so the running energy
is exact from then on, and the metric register is cleared. A window that
opens near count 0 therefore sees M = 0 at the warm-up samples, and the peak
search and the trailer never depend on the delay line contents at reset.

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
the true peak falls to about 0.64 of its value at the edge of the range. The
detection rule therefore finds the coarse timing reliably up to about half the
range at L = 16 and misses it in about a third of bursts near the edge.

Unit testbench
--------------

``tests/partition_unit_tb.sv`` drives ``bma_port`` with a case from
``tests/cases/partition``, written by ``python3 model/partition.py --cases
tests/cases/partition``, and compares every window word and trailer and the
number of event toggles with the model. A valid gap pattern is drawn at random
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
                      index 98, including index 0 and 1, of which only those
                      from index 1 on are flagged at their true peak, and one
                      cut at the window end that is flagged at its side peak
early_preamble_6  6   preambles from 11 samples before the window to one past
                      the latest start, most of them flagged in the payload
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
corr_len_L        L   one window for each other L from 6 to 18
================  ==  ============================================================

The testbench takes CORR_LEN as a parameter, which must match the case, and
the plusargs listed in the following table. It prints ``BENCH PASS`` or
``BENCH FAIL`` as its last line. Every case has passed in Verilator, with
random register start values, and in the four-state simulator, at full and at
reduced rate.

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
