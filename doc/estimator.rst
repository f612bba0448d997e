.. ============================================================================
.. estimator.rst : arithmetic and timing of the shared estimator
.. ============================================================================

Estimator
=========

The estimator serves the 64 subcarriers in turn, one 256-cycle slot each. For
a detected subcarrier it reads the 2L preamble samples of the window once
(L = ``CORR_LEN``), measures the frequency offset from the lag-L
autocorrelation, and keeps the L symbol-centred samples in a local store.
Two NLMS training passes then run over the stored samples, each derotated by
the measured offset and scaled by a step taken from a running power estimate.
The result is packed into one estimate word and written to the estimate bank.

Every operation below is exact integer arithmetic, and the model in
``model/estimator.py`` computes it bit for bit. Two operators are used
throughout. ``a >> n`` is the arithmetic right shift, which rounds toward
minus infinity. ``rnd(a, n)`` is ``(a + 2^(n-1)) >> n``, which rounds half up.
``sat(a, b)`` clamps a to the range of a b-bit two's complement number.

Ports
-----

The ports of module ``estimator`` are listed in the following table. All are
synchronous to ``clk`` (clk_core), and every output is driven by a register.

===================  ===  ========  ===========================================
Port                 Dir  Width     Use
===================  ===  ========  ===========================================
clk                  in   1         clk_core
rst_n                in   1         synchronous reset of the control state
mu0                  in   8         NLMS step, taken in each slot's first cycle
lambda_shift         in   3         forgetting shift, taken with mu0
buffer_held          in   4         buffer p is held
buffer_take          out  4         pulse, buffer p goes from held to taken
buffer_release       out  4         pulse, buffer p goes from taken to free
trailer              in   4 x 176   trailer bits 175:0 of the window of port p
read_enable          out  32        read of macro 8p+j, one bit at most
read_address         out  7         window index of the read
read_data            in   32 x 64   macro outputs, valid the cycle after a read
estimate_write       out  1         write one estimate word
estimate_index       out  6         bank address s = 16p + k
estimate_word        out  256       estimate word
round_continue       in   1         the other bank has been sent
round_end            out  1         pulse in the last cycle of a round
stat_round_cycles    out  16        cycles between the last two round starts
stat_latency_max     out  16        largest slot cycle of an estimate write
===================  ===  ========  ===========================================

The parameter ``CORR_LEN`` takes every even value from 6 to 18.

Slots and rounds
----------------

The first cycle after ``rst_n`` rises is cycle 0 of slot 0. Slot s serves
subcarrier k = s mod 16 of port p = s / 16. In cycle 0 of slot 16p the
estimator samples ``buffer_held[p]``. If it is high, ``buffer_take[p]`` is
asserted in cycle 1 and the port counts as taken for its 16 slots, and
``buffer_release[p]`` is asserted in cycle 255 of slot 16p+15. A port that is
not taken is never read and never released.

``round_end`` is asserted in cycle 255 of slot 63. If ``round_continue`` is
high in that cycle, the next cycle is cycle 0 of the next round. Otherwise
the estimator waits, and the round starts in the cycle after the first cycle
in which ``round_continue`` is high. ``stat_round_cycles`` holds the number of
cycles between the starts of the last two rounds (16,384 when there was no
wait), saturating at 65,535, and is zero until the second round starts.

One word is written in every slot, with ``estimate_index`` equal to s. The
kinds of word are given in the following table.

=================================  ==========  ================================
Case                               Written in  Contents
=================================  ==========  ================================
port not taken                     cycle 3     index only, fresh clear
taken, detected flag clear         cycle 3     tag, index, peak, fresh set
taken, detected flag set           see below   every field
=================================  ==========  ================================

``stat_latency_max`` holds the largest slot cycle in which an estimate was
written since reset. Every read and every write of a slot falls inside its own
256 cycles, so a released buffer is never read and two slots never overlap.

Reading the window
------------------

The estimator reads the samples of one subcarrier from macro 8p + k/2, bits
32(k mod 2)+31 to 32(k mod 2), at address equal to the window index. All
addresses are taken modulo 128. With peak index n and L = ``CORR_LEN``, the
2L reads come in pairs, the older sample first::

   a(j) = n - 2L + 1 + j,  b(j) = n - L + 1 + j,  j = 0 .. L-1

Each read drives one bit of ``read_enable`` in one cycle. The read data are
selected in two registered stages, first within the port and then across the
ports.

The symbol-centred training samples are x(m) at window index n - 2(L-1-m),
for m = 0 to L-1. They are a(j) and b(j) with odd j, and are copied into the
local store as they pass, so the buffer is not read again.

Frequency offset
----------------

The autocorrelation and the power sum are taken over both polarizations of
the 2L samples. For each polarization with components (re, im)::

   A_re = sum over j of b_re a_re + b_im a_im
   A_im = sum over j of b_im a_re - b_re a_im
   E    = sum over all 2L samples of re^2 + im^2

The sums are exact. A fits in 22 bits signed and E in 22 bits unsigned.

The angle of A is found by CORDIC vectoring in units of 2^-20 turn. The vector
is first turned into the right half plane:

* A_re >= 0: x = A_re, y = A_im, z = 0.
* A_re < 0 and A_im >= 0: x = A_im, y = -A_re, z = 2^18.
* A_re < 0 and A_im < 0: x = -A_im, y = A_re, z = -2^18.

Then 19 iterations i = 0 to 18 follow, one a cycle. If y >= 0 the iteration
sets x = x + (y >> i), y = y - (x >> i) and z = z + T(i), and otherwise
x = x - (y >> i), y = y + (x >> i) and z = z - T(i), all from the old x and y.
x and y are 24 bits signed, which the gain of 1.65 does not overflow. The
angle table T is given in the following table, as round(atan(2^-i) 2^20 / 2pi).

=====  ======  =====  =====  =====  =====  =====  =====  =====  =====
i      0       1      2      3      4      5      6      7      8
T(i)   131072  77376  40884  20753  10417  5213   2607   1304   652
i      9       10     11     12     13     14     15     16     17, 18
T(i)   326     163    81     41     20     10     5      3      1
=====  ======  =====  =====  =====  =====  =====  =====  =====  =====

The phase increment per sample is the angle divided by L through the constant
R = round(2^16 / L), which is exact for L = 16::

   inc = rnd(z R, 16)

The increment is signed, in units of 2^-20 turn per sample. It covers the
specified offset range of fs / (2L). ``|z|`` is at most 553,073, so near half
a turn ``|inc|`` can exceed 2^19 / L by up to 5.5%, and the offset field holds
it exactly. The preamble power P0, the mean of ``|x|^2`` per sample over both
polarizations in U17.7, uses the same constant::

   P0 = rnd(E R, 10)

The values of R are given in the following table.

=====  =====  ====  ====  ====  ====  ====  ====
L      6      8     10    12    14    16    18
R      10923  8192  6554  5461  4681  4096  3641
=====  =====  ====  ====  ====  ====  ====  ====

Training front end
------------------

A training pass takes the symbols m = 0 to L-1 from the local store, one every
four cycles. Both passes compute the same values, because the phase and the
power estimate restart at each pass.

The derotation phase is phi(0) = 0 and phi(m+1) = phi(m) - 2 inc, modulo
2^20. Its table index is q = rnd(phi, 10) mod 1024, and the table holds
SIN(q) = round(2047 sin(2 pi q / 1024)) and COS(q) = SIN((q + 256) mod 1024),
12 bits signed. The RTL keeps the quarter wave of 257 values, which gives the
same numbers. Each polarization is turned by phi::

   x'_re = rnd(re COS - im SIN, 11)
   x'_im = rnd(re SIN + im COS, 11)

The results fit in 9 bits signed (``|x'| <= 181``). The power recursion then
follows ``P(k) = lambda P(k-1) + (1 - lambda) |x(k)|^2`` of "Design of a
normalized delayless LMS adaptive subband digital filter" (Section 2 and Table
1), with lambda = 1 - 2^-s for s = ``lambda_shift``, and P in U17.7::

   g(m) = |x'_X|^2 + |x'_Y|^2
   P(m) = P(m-1) - (P(m-1) >> s) + ((g(m) << 7) >> s),  P(-1) = P0

P fits in 24 bits unsigned. The step is mu(m) = (mu0 / 128) / (P(m) / 128),
so mu0 is U1.7 and the normalized step runs from 0 to 2. It is formed by
normalization and a table of 64 reciprocals::

   Pf = max(P(m), 1024)
   t  = position of the leading one of Pf (10 to 23)
   j  = (Pf >> (t - 6)) mod 64
   RT(j) = round(2^22 / (2j + 129))
   M  = mu0 RT(j)

The floor of 8.0 on P bounds the step for an almost silent symbol. RT(j) is the
reciprocal of 1 + (j + 0.5)/64 in U1.15, from 32514 down to 16448. The step
times the conjugate sample is computed ahead of the update loop, 16 bits
signed with 16 fractional bits::

   v_re = sat(rnd(M x'_re, t - 1), 16)
   v_im = sat(rnd(M (-x'_im), t - 1), 16)

NLMS update
-----------

The two rows of W are trained together, row 0 towards the X-polarization
preamble pX and row 1 towards pY. The target of row r at symbol m is
d = 64 p_r(m) (1 + j), which is the transmitted preamble symbol at an
amplitude of 64 per component, so W maps the received samples onto the
transmitted constellation. The preamble tables are given with the burst
detector in this specification. Each weight is 22 bits signed with 18
fractional bits (Q3.18), and every weight starts at zero.

For each symbol each row computes its error from the current weights and
updates them at once, so there is no adaptation delay. The output product uses
the weights floored to 13 fractional bits, Wt = W >> 5::

   y     = Wt(r,X) x'_X + Wt(r,Y) x'_Y                  (13 fractional bits)
   e_re  = sat(rnd(64 p_r(m) 2^13 - y_re, 11), 10)
   e_im  = sat(rnd(64 p_r(m) 2^13 - y_im, 11), 10)
   W(r,c) = sat(W(r,c) + e v_c, 22)                     for c = X, Y

Here the products are complex, e has 2 fractional bits and e v_c has 18, so
the update needs no rounding. A pass is L updates, and two passes are run.

Results
-------

The estimate word of a detected subcarrier holds the fields given in the
following table. The field positions are given in the Mallard-BMA Interface
Specification.

==========  ========  =========================================================
Field       Format    Value
==========  ========  =========================================================
matrix      Q2.13     sat(rnd(W(r,c), 5), 16) for each component
offset      S24       inc, sign extended
power       U17.7     P(L-1), the power estimate after the last symbol
residual    U20.4     sum of e_re^2 + e_im^2 over both rows and the L symbols
                      of the second pass, saturated at 2^24 - 1
==========  ========  =========================================================

The residual uses the error before each update. A residual of 2L x 8192 x 16
(U20.4) would mean an error as large as the target itself.

Configuration
-------------

The two configuration registers are given in the following table.

========  =============  =======  ==========  =================================
Register  Field          Format   Default     Meaning
========  =============  =======  ==========  =================================
0x08      mu0            U1.7     0x40 (0.5)  normalized NLMS step
0x09      lambda_shift   3 bits   3           lambda = 1 - 2^-3 = 0.875
========  =============  =======  ==========  =================================

Both are taken from the core copy in the first cycle of each slot and held
for the slot, so every training step of an estimate uses one mu0 and one
forgetting shift. A step of 0 leaves W at zero. A shift of 0 sets P to the power of the current
symbol alone. The defaults were chosen with the model's self-test, which
trains on noiseless bursts of amplitude 40 to 90 per component, each with the
leading half sample of its first pulse, through a
random unitary polarization rotation, with frequency offsets up to 95% of the
range of both signs. Its figures (``python3 model/estimator.py selftest``, 200
bursts for each L) are given in the following table as the error power of
W x' against the target power over the training symbols.

=====  ===============  ================  ============================
L      Median residual  Largest residual  Largest offset error (2^-20)
=====  ===============  ================  ============================
6      -34.8 dB         -18.4 dB          2880 (3.3% of the range)
8      -37.6 dB         -16.1 dB          1717
10     -42.5 dB         -18.5 dB          667
12     -42.0 dB         -18.9 dB          484
14     -42.5 dB         -17.4 dB          607
16     -41.9 dB         -18.0 dB          398 (0.8% of the range)
18     -41.9 dB         -19.7 dB          339
=====  ===============  ================  ============================

The largest residuals come from bursts above an amplitude of 64, which the
8-bit samples clip after the rotation. Below that amplitude the largest
residual over 400 bursts is -32 dB. With noise of deviation 4 per
component added, the median residual is about -23 dB for every L.

Cycle budget
------------

The slot cycles of a detected subcarrier are given in the following table,
as the RTL produces them in the unit testbench. Every step takes the same
number of cycles for every subcarrier, so the write cycle depends on L alone.

============================================  ===========  ===============
Step                                          L = 16       any even L
============================================  ===========  ===============
Sample ``buffer_held``, take, trailer fields  0 to 1       0 to 1
Preamble reads (``read_enable`` high)         3 to 34      3 to 2L+2
Autocorrelation and power sum complete        40           2L+8
CORDIC, increment and P0 ready                62           2L+30
First pass, a symbol issued every 4 cycles    63 to 123    2L+31 to 6L+27
Second pass                                   127 to 187   6L+31 to 10L+27
Update loop, first product to last update     83 to 211    2L+51 to 10L+51
Estimate written                              214          10L+54
============================================  ===========  ===============

The estimate is written in cycle 114 at L = 6 and 234 at L = 18, inside the
slot and within the specification's limit of 300 cycles.

Pipelining
----------

Every multiplier spans two register stages. One operand is split into a
signed upper part and an unsigned lower part, both partial products are
registered, and they are combined in the next stage.

The front end carries a symbol through the table address, the sine and then
the cosine from one quarter-wave table, the rotation of the X polarization and
then of the Y polarization on one set of multipliers, two energy stages, the
power recursion, normalization, the reciprocal, two stages of the step
mantissa, and five stages of the step times sample, which handles one of the
four components a cycle on one multiplier. Its rounding shift by s takes two
stages, a shift by s - 1 and then ``(a + 1) >> 1``, which gives the same
result as ``rnd(a, s)``. The first loop step of a symbol comes 19 cycles after
its issue. The power recursion is a one-cycle loop on
its own register.

The two rows of W share one update datapath of eight multipliers. One
iteration takes four cycles, each with one use of the multipliers:

1. Wt x' of row 0.
2. Wt x' of row 1, and the error of row 0 from the products of step 1.
3. e v of row 0, and the error of row 1.
4. e v of row 1, and the update of row 0.

The update of row 1 falls in step 1 of the next iteration. Every product
Wt x' therefore uses the weights of the previous update, and the iteration
interval is four cycles. The operands of each step are loaded into registers
in the cycle before it, from the values that the weight and error registers
take at that edge, so no operand select lies in front of the multipliers. The
two output steps share their sample operands and the two update steps their
v operands, which are therefore loaded once.

The real part of each column is a difference of two products. It is formed as
``a b + (~a') b' + b'``, because ``-a'`` equals ``~a' + 1``, so the product
stage has no subtractor. The autocorrelation keeps one term for each
polarization and adds both in its accumulator, and the CORDIC output products
split the angle and the power sum into three parts of seven or eight bits.
Each of these changes keeps every value bit for bit.

Verification
------------

The unit testbench ``tests/estimator_tb.sv`` models the 32 burst buffers and
the held, taken and free states of the four ports, and checks every estimate
word bit for bit against the model. It also checks that a held port is taken
in cycle 1 of its first slot and released in cycle 255 of its last, that only
the macro of the slot's own subcarrier pair in a taken port is read, that one
word is written in every slot within 300 cycles, that ``round_end`` falls
16,383 cycles after the round start, and the two statistics outputs. After
the last slot of a port the testbench loads the next round's window for that
port, so a buffer that becomes held during the port's own slots is served in
the next round. With ``+reset_cycle=N`` it pulses ``rst_n`` in cycle N and
then expects the whole case again from round 0, which shows that no state of
an interrupted slot reaches the next estimate. The cases are written by ``python3 model/estimator.py cases``
and are listed in the following table.

==========  ==  ======  ====  =====  ==============  =====================
Case        L   Rounds  mu0   Shift  Held ports      Wait after round
==========  ==  ======  ====  =====  ==============  =====================
length6     6   1       0x40  3      all             0
length8     8   1       0x40  3      all             0
length10    10  1       0x40  3      all             0
length12    12  1       0x40  3      all             0
length14    14  1       0x40  3      all             0
length16    16  3       0x40  3      all, 0 2, 1 3   0, 37, 0 cycles
length18    18  2       0x40  3      all, 0 3        5, 0 cycles
settings16  16  2       0xFF  0      all, all        0, 0
settings18  18  1       0xFF  0      all             0
slow16      16  1       0x01  7      1 2             0
==========  ==  ======  ====  =====  ==============  =====================

The 16 subcarriers of each port and round are drawn in a random order from
ten bursts (noiseless or with noise of deviation 2 or 6), one burst of
amplitude 80 to 127 at 95% of the offset range, one window of random samples
with a peak index below 2L-1 so that the addresses wrap, one of random samples,
one of constant full-scale samples, one of samples within plus or minus 2, and
one without detection.

