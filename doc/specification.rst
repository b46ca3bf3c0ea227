=====================
Eigg-EQ Specification
=====================

Design
======

Eigg-EQ equalizes the uplink of one scheduled 16QAM user received on two
antennas. It works on blocks of 512 chips at the chip rate of 3.84 Mchip/s.
Each chip arrives as four complex samples, one for each antenna and half-chip
phase, numbered by branch b = 2 x antenna + phase. The equalizer is a
chip-spaced linear filter with 8 taps on each branch, 32 complex taps in all.

Each block is equalized twice. Pass 1 uses the taps solved in the previous
block. Its equalized chips are descrambled and despread into soft symbols, and
the DPCCH chips of the block give the complex gain of the pass. The slicer
derotates and scales the soft symbols by that gain and takes the 16QAM
decisions. The respreader spreads and scrambles the decisions again and adds
the DPCCH chips, which rebuilds the transmitted chips of the whole block. When
the two DPCCH halves of pass 1 disagree, the decisions are not trusted and the
respreader rebuilds the DPCCH chips alone.

The rebuilt chips then serve as pilots. The solver correlates them with the
buffered samples to estimate the channel, accumulates the covariance lags of
the samples, and solves for new taps with a fixed count of Gauss-Seidel sweeps
that start from the taps in use. Pass 2 equalizes the same block with the new
taps, and its soft symbols are formatted into LLRs. The new taps stay in place
for pass 1 of the next block.

All multiply-accumulate work shares one engine. The window holds 32 complex
samples (8 chips of 4 branches), the shuffle network hands each lane its
operands, and LANES complex multiply-accumulate lanes feed one reduction tree
and one accumulator. In a pass all products go through the tree. In a
covariance and correlation round each lane accumulates a separate task. In
a Gauss-Seidel row the tree forms the dot product of one covariance row with
the taps, and the solver update writes one tap.

While block k is processed, the other chip buffer fills with block k+1 and
the LLRs of block k-1 drain to the output.

LANES is 8, the fewest lanes that meet the block-time target (see
`Block schedule`_). The sequencer and the shuffle keep a general form for
other lane counts, which the testbench does not run. `RTL freeze`_ says when
LANES is fixed.

Units
=====

Each unit is one module in one file, instantiated once in the top module
``eigg_eq`` as ``u_<module>``. The lanes are ``u_lane[0]`` to
``u_lane[LANES-1]``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - Function
   * - Input writer
     - ``sample_writer``
     - Takes the sample stream, checks the block framing, writes each chip
       into the buffer being filled and hands full buffers to the sequencer.
       Keeps the head, the three words after a chip 511.
   * - Chip buffers
     - ``sram_256x64`` (4)
     - Two blocks of chips, used as ping-pong buffers A and B.
   * - Descriptor store
     - ``desc_store``
     - Receives the four-word descriptors and holds two of them in order.
   * - Register port
     - ``reg_port``
     - Control-clock registers, request and acknowledge handshake, and the
       crossing that keeps the core copy of the registers.
   * - Sequencer
     - ``sequencer``
     - Pairs blocks with descriptors, runs the phases of a block, issues lane
       work, normalizes the round results and generates the buffer and store
       addresses.
   * - Window
     - ``window``
     - 32 complex samples that shift by one chip, fed through a small chip
       queue. Holds one covariance row while solving. Keeps the tail, the
       last four chips of the block.
   * - Shuffle
     - ``shuffle``
     - Gives each lane a window entry and its second operand. At 8 lanes each
       lane selects among its own four window entries and their taps.
   * - MAC lanes
     - ``mac_lane`` (LANES)
     - Complex product of two 10-bit operands with three real multipliers,
       lane accumulator for round tasks, and a one-cycle hold for products of
       the next output.
   * - Reduction tree
     - ``reduction_tree``
     - Pipelined complex adder tree over the lanes.
   * - Accumulator
     - ``accumulator``
     - 24-bit complex accumulator with clear and load in the same cycle, and
       rounding to 10 bits.
   * - Tap bank
     - ``tap_bank``
     - The 32 complex taps in registers, read by all lanes.
   * - Solver update
     - ``solver_update``
     - Gauss-Seidel update of one tap from the row sum and the reciprocal.
   * - Reciprocal
     - ``reciprocal``
     - One table-and-Newton reciprocal, shared by the solver and the LLR
       scaling.
   * - Scrambling code
     - ``scrambler``
     - Long uplink scrambling code. Seeks to the block start and restarts
       from the saved state for each use.
   * - Despreader
     - ``despreader``
     - Descrambles and despreads equalized chips into soft symbols, measures
       the gain of the pass on the DPCCH, and after pass 1 tests the two DPCCH
       halves for coherence.
   * - Slicer
     - ``slicer``
     - Derotates and scales pass 1 soft symbols by the gain and takes the
       16QAM decisions.
   * - Respreader
     - ``respreader``
     - Rebuilds the transmitted chips from the decisions, the DPCCH bits, the
       codes, the gains and the scrambling code, or the DPCCH chips alone.
   * - LLR formatter
     - ``llr_formatter``
     - Four 8-bit LLRs per pass 2 symbol, scaled by the noise floor, on the
       LLR stream.
   * - Wrappers
     - ``sram_256x48``, ``sram_256x64``, ``clock_gate``, ``sync_bit``,
       ``reset_sync``
     - SRAM macros, clock gates, synchronizers and reset synchronizers.

Data formats
============

Sample words, descriptor fields, LLR beats and registers are specified in the
Eigg-EQ Interface. Inside the block the quantities below are two's complement
unless marked unsigned, with I and Q of the same width.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Format
   * - Sample x_b[c]
     - 8-bit I and Q
   * - Lane operand
     - 10-bit I and Q. Samples are sign-extended without scaling, and
       halved for a covariance lag.
   * - Tap w[b][k]
     - 10-bit I and Q. The value 256 is unit gain.
   * - Reduction tree
     - 24-bit I and Q
   * - Lane accumulators, accumulator
     - 24-bit I and Q, saturating
   * - Equalized chip z[n], rebuilt chip r[n]
     - 10-bit I and Q, I in bits [9:0] and Q in [19:10] on the internal
       chip streams
   * - Descrambled chip e[n]
     - 12-bit I and Q. z = -512 - 512j with c1 = -1 and q = 1 gives +1024.
   * - DPCCH half sum D_h
     - 20-bit I and Q
   * - Gain G
     - 21-bit I and Q
   * - Soft symbol S
     - 12-bit I and Q, stored as I in [11:0] and Q in [23:12]
   * - Threshold T_m
     - Unsigned, below 2^35
   * - Loaded diagonal d_b
     - Below 2^23
   * - Normalized lag Rn, normalized diagonal dn_b
     - 10-bit I and Q
   * - Accumulator load value Pl
     - 22-bit I and Q
   * - Reciprocal of v
     - 10-bit unsigned mantissa m and exponent e, with 1/v close to m / 2^e
   * - LLR
     - 8-bit

A soft symbol fits 12 bits although a descrambled chip can reach 1024,
because q changes sign between the two chips of a pair. Two chips of a pair
sum to at most 2047 in magnitude.

Every sum that the engine forms has an exact range that fits 24 bits, as the
table shows, so no input that the ports can carry sets the status bit SAT.
The lane accumulators and the accumulator still saturate, and a saturation of
any of them sets SAT, which then marks a fault.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sum
     - Largest magnitude of I or Q
   * - Equalizer pass, 32 products of a tap and a sample
     - 2^22
   * - Covariance lag, 512 terms of halved samples, each at most 2 x 64 x 64
     - 2^22
   * - Correlation, 512 terms after the shift of 4
     - 2^22
   * - Gauss-Seidel row, Pl and 32 terms after the shift of 2
     - 2^21 + 2^22

Arithmetic
==========

The model and the RTL implement this section bit for bit.

Notation
--------

``>>`` is an arithmetic right shift (a floor), applied to I and Q
separately. ``sat_N(v)`` clamps v to the range -2^(N-1) to 2^(N-1)-1.
A complex product (a + jb)(c + jd) = (ac - bd) + j(ad + bc) is exact, and a
product shift is applied to each component of the exact product.
``conj(c + jd) = c - jd``. ``bitlen(v)`` is the number of bits of v >= 0,
with ``bitlen(0) = 0``. ``|v|`` is the magnitude of a real value.

Samples and taps
----------------

Sample x_b[c] is branch b of chip c of the current block. Chips outside the
block (c < 0 or c > 511) read as zero (see `Block edges`_). The decision delay
is D = 3.

After a core reset the taps are a unit tap on branch 0 at k = D::

    w[0][3] = 256 + 0j,   all other w[b][k] = 0

Equalizer pass
--------------

::

    acc[n] = sum over b = 0..3, k = 0..7 of  w[b][k] * x_b[n + D - k]     n = 0..511
    z[n]   = sat_10((acc[n] + 32) >> 6)                                   on I and Q

The sum is exact and has no product shift. The rounding is half up with 6
fractional bits. The chips go to the despreader in the order n = 0 to 511.

Scrambling code
---------------

The code is the long uplink scrambling code of the 3GPP specification
TS 25.213, section 4.3.2.2, for the code number n of the descriptor. Bit 23
of the 3GPP code number is taken as 0.

::

    x(0..22) = bits 0..22 of n,   x(23) = 0,   x(24) = 1
    x(i+25)  = x(i+3) xor x(i)
    y(0..24) = 1
    y(i+25)  = y(i+3) xor y(i+2) xor y(i+1) xor y(i)
    z(i)     = x(i) xor y(i)
    z2(i)    = x(i+4) xor x(i+7) xor x(i+18) xor y(i+4) xor y(i+6) xor y(i+17)
    c1(i)    = 1 - 2 z(i),   c2(i) = 1 - 2 z2(i)
    Sc(i)    = c1(i) * (1 + j (-1)^i c2(2 floor(i/2)))

Chip n of a block uses i = 512 s + n, where s is the start block of the
descriptor. A radio frame of 38,400 chips holds 75 blocks, so s is 0 to 74 in
use. Larger values up to 127 are accepted and continue the sequence. Below,
c1 = c1(i) and q = (-1)^n c2(2 floor(i/2)) for chip n.

The scrambler reaches i = 512 s by stepping 512 chips per cycle from the
start of the code, which takes s cycles. It saves that state and restarts from
it for pass 1, for each correlation round and for pass 2.

Despreading
-----------

Each equalized chip is descrambled with the conjugate code, and the results
are exact::

    e_I[n] = c1 * (z_I[n] + q * z_Q[n])
    e_Q[n] = c1 * (z_Q[n] - q * z_I[n])

The DPCCH half sums cover chips 256h to 256h + 255 for h = 0 and 1::

    D_h = sum of e[n] over the half

A code slot m is enabled by its descriptor word. Its spreading factor SF is 2
or 4 and its OVSF code number is c. The OVSF sign of chip n follows the
channelization code tree of TS 25.213, section 4.3.1.1::

    o_m(n) = (-1)^parity(rev(c) & n)

Here rev(c) reverses c over log2(SF) bits. At SF4, code 1 is ++--, code 2 is
+-+- and code 3 is +--+. At SF2, code 1 is +-. Code 0 is all +. Symbol i of
slot m, for i = 0 to 512/SF - 1, is::

    S_m[i] = (sum over n = SF*i .. SF*i + SF - 1 of o_m(n) * e[n]) >> (log2(SF) - 1)

Pass 1 writes its soft symbols to ``u_ss0`` and pass 2 to ``u_ss1`` (see
`Memories`_).

Gain and DPCCH bits
-------------------

Each pass measures its gain from the two half sums. The pilot term of
half h is ``P_h = -j * D_h``, so ``P_h,I = D_h,Q`` and ``P_h,Q = -D_h,I``.
A DPCCH bit value p_h is +1 or -1 (descriptor value 0 means +1).

When at least one DPCCH bit is known::

    G = sum over known h of p_h * P_h,   K = number of known bits (1 or 2)

and an unknown bit is decided against G, with p_h = +1 when
``Re(P_h * conj(G)) >= 0`` and -1 otherwise. The decided bit does not enter G
or K.

When neither bit is known, both bits are decided against the reference gain
Gref in the same way, and then ``G = p_0 P_0 + p_1 P_1`` with K = 2.

Gref is the full-precision G of the pass processed most recently, which is
pass 2 of the previous block for pass 1 and pass 1 of the same block for
pass 2. After
a core reset Gref is 512 + 0j. A block dropped by the pairing leaves Gref
unchanged. Only the phase of Gref affects the decisions.

The gain is then reduced so that each component fits 10 bits::

    sG = max(0, bitlen(max(|G_I|, |G_Q|)) - 9)
    Gn = G >> sG
    P  = Gn_I^2 + Gn_Q^2

The DPCCH bit values of pass 1, known or decided, are the ones that the
respreader and the coherence test use.

Slicer
------

The slicer works on pass 1 soft symbols and is replayed in each correlation
round. For code slot m with gain g_m and the DPCCH gain gc::

    T_m = (g_m * P) << sG                      unsigned
    u   = S * conj(Gn)                         exact, 23 bits
    A_x = |u_x| * gc * 64 * K                  for x = I and Q, exact
    a_x = sign(u_x) * (3 if A_x >= T_m else 1)

The sign is + when u_x >= 0. The decision is a = a_I + j a_Q with each
component in {-3, -1, 1, 3}. When T_m = 0 (g_m = 0 or P = 0) all decisions
have level 3.

Respreader
----------

For chip n = 0 to 511, with h(n) = floor(n / 256)::

    X[n]   = j * gc * p_h(n) + sum over enabled slots m of g_m * o_m(n) * a_m[floor(n / SF_m)]
    r_I[n] = c1 * (X_I - q * X_Q)
    r_Q[n] = c1 * (X_Q + q * X_I)

The result is exact and fits 10 bits. The symbol path delivers one rebuilt
chip per cycle when asked.

DPCCH-only rebuild
------------------

After pass 1 the despreader tests whether the two DPCCH halves agree. The
pilots are scaled by a common shift to 10 bits, and the test uses the DPCCH
bit values p_h of pass 1::

    sp = max(0, bitlen(max(|P_0,I|, |P_0,Q|, |P_1,I|, |P_1,Q|)) - 9)
    A  = P_0 >> sp,   B = P_1 >> sp                      10-bit I and Q
    C  = p_0 * p_1 * (A_I * B_I + A_Q * B_Q)             Re(p_0 A conj(p_1 B))
    E  = A_I^2 + A_Q^2 + B_I^2 + B_Q^2

The halves are coherent when 8C >= 3E. The block is rebuilt from the DPCCH
alone when all three of these hold:

* at least one DPCCH bit is known from the descriptor,
* gc is not 0,
* the halves are not coherent.

The DPCCH-only rebuild then scales the DPCCH chips by 2^k::

    Ptot = gc^2 + sum over enabled slots m of 10 * g_m^2        unsigned, below 2^15
    k    = the largest k >= 0 with gc^2 * 2^k <= Ptot and gc * 2^k <= 511
    X[n] = j * (gc << k) * p_h(n)

and r[n] follows from X[n] as in `Respreader`_. The rebuilt chips then hold
the DPCCH alone, so the solve is not held near the taps that produced wrong
decisions. The test changes only the rebuilt chips, and the gain and the
DPCCH bits of pass 1 stay as measured. With no DPCCH bit known the test is
not applied.

Lane tasks
----------

A round task sums over the window positions m = -4 to 507, 512 terms each.
In the rounds, chips 508 to 515 read as zero (`Window loads`_). A covariance
lag takes both samples halved and forms the exact product::

    x'_b[c]    = x_b[c] >> 1                                       on I and Q
    C(a, c, l) = sum over m of x'_a[m] * conj(x'_c[m + l])           l >= 0
    C(a, c, l) = sum over m of x'_a[m - l] * conj(x'_c[m])           l < 0

The operands are zero outside chips -4 to 507, and every product of two
non-zero operands falls inside the sum, so each lag is the complete
correlation of two finite sequences. A correlation of the rebuilt chips with
the samples uses a product shift of 4::

    p(b, k) = sum over m of (r[m + 4] * conj(x_b[m + 7 - k])) >> 4

The block needs 154 tasks, which are numbered t = 0 to 153 in this order.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Tasks t
     - Content
     - Index
   * - 0 to 3
     - C(b, b, 0), the diagonals
     - t = b
   * - 4 to 31
     - C(b, b, l), b = 0..3, l = 1..7
     - t = 4 + 7b + l - 1
   * - 32 to 121
     - C(a, c, l) for the pairs (a, c) = (0,1), (0,2), (0,3), (1,2), (1,3),
       (2,3) numbered P = 0 to 5, l = -7..7
     - t = 32 + 15P + l + 7
   * - 122 to 153
     - p(b, k), b = 0..3, k = 0..7
     - t = 122 + 8b + k

At 8 lanes the tasks are grouped by the window entries that they read. Lane
j serves branch b = floor(j / 2) and takes its sample operand only from the
window entries of branch b in columns 4 (j mod 2) to 4 (j mod 2) + 3. There
are 20 rounds. In round R
from 0 to 15 lane j takes the lag of distance d = 4 (1 - j mod 2) +
floor(R / 4) between branch b and branch o = (b + R) mod 4:

* C(b, b, d) when o = b,
* C(o, b, d) when o < b,
* C(b, o, -d) when o > b, and no task when d = 0.

Round 0 therefore holds the four diagonals, in lanes 1, 3, 5 and 7. In
rounds 16 to 19 lane j takes the correlation p(b, 4 (j mod 2) + (R mod 4)).
The 160 lane slots hold the 154 tasks and 6 idle slots.

For other lane counts L, round R gives lane j the task t = L R + j, a lane
with t > 153 is idle, and there are ceil(154 / L) rounds. In either form each
lane selects its second operand, since a round can mix tasks of different
kinds.

Covariance matrix and normalization
-----------------------------------

A lag that is not computed follows from one that is, with
``C(a, c, l) = conj(C(c, a, -l))`` for a > c, or a = c and l < 0. The
covariance matrix has rows and columns (b, k), with
``R[(b,k), (b2,k2)] = C(b2, b, k2 - k)``.

The matrix is loaded on its diagonal and normalized by a common shift s, both
set by the largest of the four diagonals::

    D    = max over b of C(b, b, 0)_I              C(b, b, 0)_Q is 0
    L    = (D >> 3) + 1
    d_b  = C(b, b, 0)_I + L
    D'   = D + L
    s0   = max(0, bitlen(D') - 9)
    s    = s0 + 1    when s0 >= 1 and D' >> (s0 - 1) = 1023
    s    = s0        otherwise

Lags and diagonals are rounded half up, on I and Q::

    round_s(v) = (v + 2^(s-1)) >> s               s >= 1
    round_s(v) = v                                s = 0
    Rn   = sat_10(round_s(C))                     computed lags
    dn_b = sat_10(round_s(d_b))                   imaginary part 0

A lag that follows from a computed one is the conjugate of the normalized
entry, ``Rn(a, c, l) = (Rn_I(c, a, -l), sat_10(-Rn_Q(c, a, -l)))``. The 32
diagonal entries of the matrix are dn_b. The correlations become accumulator
load values, on I and Q::

    Pl(b, k) = sat_22(p(b, k) << (6 - s))         s <= 6
    Pl(b, k) = sat_22(p(b, k) >> (s - 6))         s > 6

The noise floor NF does not enter the matrix. It scales the LLRs alone.

The normalized matrix is Hermitian and positive definite for every input. In
the proof below, R and L I stand for the 32 x 32 matrices that the lags and
the load give.

#. The operands of the lags are finite sequences, and R is the Gram matrix of
   their shifted copies, so R is Hermitian and positive semidefinite. By the
   Cauchy-Schwarz inequality, ``|C(a, c, l)| <= sqrt(C(a, a, 0) C(c, c, 0))
   <= D < D'``.
#. For s0 >= 1 the choice of s gives 255.75 <= D' / 2^s < 511.5, and for
   s = 0, D' <= 511. Every rounded entry therefore lies within -511 to 511,
   no entry saturates, and the mirrored entries are exact conjugates.
#. The normalized matrix is then (R + L I) / 2^s + E, where E is Hermitian,
   with \|E_ij\| <= sqrt(2) / 2 off the diagonal and \|E_ii\| <= 1/2 on it. By
   the Gershgorin circle theorem the smallest eigenvalue of E is at least
   -(0.5 + 31 x 0.7071) = -22.42.
#. L > D / 8 gives L / D' > 1/9, so for s >= 1, L / 2^s > 255.75 / 9 = 28.42,
   which exceeds 22.42. For s = 0, E is zero and L >= 1.

The sweeps of `Gauss-Seidel`_ therefore run on a positive definite matrix.

Reciprocal
----------

For v = 0 to 65535, where v = 0 is taken as 1::

    t   = bitlen(v) - 1
    f   = v << (15 - t)                           32768 to 65535
    y0  = TABLE[(f >> 11) & 15]
    err = 2^25 - f * y0                           signed
    y1  = y0 + ((y0 * err) >> 25)
    m   = min(y1, 1023)
    e   = 10 + t

``TABLE[i] = floor(1024 * 32 / (32 + 2i + 1) + 0.5)``, which gives 993, 936,
886, 840, 799, 762, 728, 697, 669, 643, 618, 596, 575, 555, 537 and 520 for
i = 0 to 15. Five reciprocals are taken per block, (m_b, e_b) of dn_b for the
four branches and (mN, eN) of NF for the LLR scaling.

One reciprocal unit serves all five. Its result comes 22 cycles after it takes
a start, and it ignores a start while it is busy. A diagonal waits at step 4
of its drain in round 0 while the unit is busy, and starts it at step 6, once
dn_b is registered. The
noise floor starts it when the solve starts, more than 10,000 cycles after the
drain of round 0 (see `Cycle budget`_), so the two kinds of start never meet.
The value is NF as latched at the block start, so a write to NOISE during a
block does not reach the unit before the next block.

Gauss-Seidel
------------

The solver runs S sweeps, with S from the core copy latched at block start.
Each sweep takes the rows i = (b, k) with b major and k minor. For row i::

    acc  = Pl(i) - sum over all j of (Rn[i][j] * w[j]) >> 2       exact, 24 bits
    w[i] = sat_10(w[i] + ((acc * m_b) >> (e_b - 2)))             on I and Q

The product acc x m_b is exact. All later rows use the updated w[i]. The taps
left by the last sweep are those of pass 2 and of pass 1 of the next block.

A row update is a relaxation step on Rn w = 4 Pl with a factor dn_b m_b /
2^e_b close to 1. Because Rn is Hermitian and positive definite
(`Covariance matrix and normalization`_), the sweeps converge towards that
solution from any start, up to the rounding of the update and the limits of
the taps.

LLRs
----

The LLR formatter uses the values Gn, P, sG, K and T_m of pass 2 and the
pass 2 soft symbols. With u = S x conj(Gn) as in the slicer, for x = I and Q::

    V       = u_x * gc * 64 * K                    signed
    L_sign  = V
    L_level = |V| - T_m
    q       = max(0, bitlen(T_m) - 10)
    LLR(v)  = sat_8(((v >> q) * mN) >> (eN - 4))

Each symbol gives four LLRs, LLR(L_sign) and LLR(L_level) for I and then for
Q. The beat layout is specified in the Eigg-EQ Interface, section LLR stream.
The formatter takes 4 cycles for each symbol, so it produces at most one beat
every 4 cycles, and exactly one every 4 cycles while the LLR stream is ready.

Block schedule
==============

A block starts when the previous block is done, a complete sample block is
buffered and a descriptor is stored. The sequencer pairs them by their tags,
and drops a block or a descriptor whose partner was lost to a framing error
without waiting for the other link, as the Eigg-EQ Interface, section Pairing
specifies. At the start it latches the
descriptor and the core copy of NF and S, and the scrambler seeks. The block
then runs these phases in order.

#. Pass 1. The chips go to the despreader and the soft symbols to ``u_ss0``.
   The gain, the DPCCH bits, the thresholds and the coherence test follow
   at the end of the pass. A block with NEXT holds before output 509 until
   the head is known (`Hold for the head`_).
#. Covariance and correlation rounds. Each round drains its results through
   the tree and the accumulator, normalizes them and writes them to ``u_ts``.
   Rounds with correlation tasks take the rebuilt chips, which the slicer
   and the respreader produce again from ``u_ss0`` in each such round.
#. S Gauss-Seidel sweeps. The reciprocal of NF is taken as the solve starts.
#. Pass 2. It starts when the last tap update has landed and the LLR
   formatter has released ``u_ss1``, and writes its soft symbols there.
#. Done. The chip buffer of the block is freed and the LLR formatter drains
   ``u_ss1`` while the next block runs.

The load L, the normalization shift s and the rounding term are formed in ten
steps once the four diagonals of round 0 have been drained. From then on each
drain normalizes its results and writes them
to ``u_ts`` while the next round runs. The reciprocals of dn_b are taken
during the drain of round 0, so no phase is spent on normalization.

The LLR formatter releases ``u_ss1`` when it has read every soft symbol of the
block and each of them has passed the stages that use the parameters of the
block (Gn, K, gc, the thresholds and the noise reciprocal). The last beats can
still wait on the LLR stream at that point.

Cycle budget
------------

Every phase of a block has a fixed length at 8 lanes, set by the sweep count
S, the start block s and the number n of enabled code slots, so the phases
below add up exactly. The figures hold with the sample stream always valid
and the LLR stream always ready.

.. list-table::
   :header-rows: 1
   :widths: 18 52 16 14

   * - Phase
     - Work
     - Cycles
     - S = 4, s = 127, n = 2
   * - Start
     - Tag compare, descriptor and register latch, counted from the release
       of the block before
     - 4
     - 4
   * - Seek
     - Scrambler steps to chip 512 s, one step a cycle, and at least 4
       cycles
     - max(4, s + 3)
     - 130
   * - Pass 1
     - 512 chips x 32 taps over 8 lanes in 2,048 cycles, plus the window
       fill and the pipeline
     - 2,058
     - 2,058
   * - Rounds
     - 20 rounds of 516 cycles (a window fill of 4 and 512 window positions)
       and the drain of the last round take 10,408 cycles. The correlation
       rounds wait 27 more cycles for the first rebuilt chips with one
       enabled code slot and 33 with two. A block with neighbours refills
       with 8 shifts, and its rounds take R'_n = 10,487, 10,503 or 10,509
       cycles, because the longer fills hide part of the wait.
     - R_n = 10,408, 10,435 or 10,441 (R'_n with neighbours)
     - 10,441 (10,509)
   * - Solve
     - Per sweep 28 rows of 10 cycles and 4 rows of 19 cycles at a branch
       change, plus 4
     - 356 S + 4
     - 1,428
   * - Last tap update
     - The update of the last row lands
     - 13
     - 13
   * - Pass 2 start
     - ``u_ss1`` released and the noise reciprocal ready
     - 1
     - 1
   * - Pass 2
     - As pass 1
     - 2,058
     - 2,058
   * - Finish
     - Pipeline drain and release of the chip buffer
     - 11
     - 11
   * - Total
     -
     - 4,149 + max(4, s + 3) + R_n + 356 S + H
     - 16,144 (16,212)

The total T is the block period, the number of cycles from the start of a
block to the start of the next one when that one is waiting. H is the hold
for the head, which is 0 unless the next block is late (`Block timing at the
ports`_). The figures in parentheses are those of a block with neighbours. The input
delivers one block every 512 / 3.84 Mchip/s = 133.3 us, which is 18,667
cycles of the core clock.

Block timing at the ports
-------------------------

Cycles are counted in rising edges of ``clk``. A block starts at the latest
of these edges:

* the third edge after the edge that accepts its last sample word,
* the second edge after the edge that accepts word 3 of its descriptor,
* the start of the block before plus its period T, when there was a block
  before since the last core reset.

When the tags of the waiting block and descriptor differ, the pairing drops
one of them at the edge that this rule gives for a start, and the next start
or drop comes no earlier than 4 cycles later. An item with a pending drop
(Eigg-EQ Interface, section Pairing) is dropped by the same rule without an
item on the other link. The edge that accepts the lost word of the other
link then counts in its place, as its last sample word for the first point
or as word 3 of its descriptor for the second. For losses that the link held
before a tag was due after a core reset (Eigg-EQ Interface, section Framing
errors), the edge that accepts the word that hands them counts instead.

A beat is offered at the first rising edge of ``clk`` that samples
``llr_valid`` high for it, and taken at the first edge from then on that
samples ``llr_ready`` high. The first LLR beat of a block is ready 89 cycles
after its pass 2 ends. The despreader decides each DPCCH bit that is not known
in a step of its own at the end of the pass, so each unknown bit adds 22
cycles. With u the number of unknown DPCCH bits of the block, the first beat
is offered at the later of T + 74 + 22 u cycles after the block start and 11
cycles after the last beat of the block before is taken. Each later beat of
the block is offered exactly 4 cycles after the one before it was taken,
because the whole formatter pipeline stops while a beat waits. With
``llr_ready`` always high the last of N beats is taken 4 (N - 1) cycles after
the first.

Pass 2 normally starts 2,073 cycles before the end of the block period. When
back-pressure still holds the formatter on the block before, pass 2 starts
instead 2 cycles after the last beat of that block is offered, whether or not
that beat has been taken. The first beat of the block, the end of its period
and so the start of the next block move by the same delay.

In a block with NEXT, pass 1 comes to the issue that shifts chip 512 into the
window max(4, s + 3) + 2,045 cycles after the block start. That issue waits
for the word which decides the head, which is the third word after the
block's chip 511, or the first of those three words that carries
``smp_last``, or the first of them when its tag is wrong. The issue is
delayed by the hold H = max(0, Ea + 1 - Es - max(4, s + 3) - 2,045) cycles,
where Es is the start edge and Ea the edge that accepts the word which
decides the head. The pass, the first beat, the end of the period and so the
start of the next block move by H. H is 0 when the next block follows at the
chip rate, because its chip 2 then arrives about 110 cycles after chip 511.

The block time is measured between the last LLR beats of consecutive blocks
in steady state, with the sample stream always valid and the LLR stream
always ready. For blocks alike in n, u and N it equals the period T of the
later block.
The target is a block time under 16,500 cycles at every legal sweep count.
S = 4 is the slowest sweep count, s = 127 the longest seek and a block with
neighbours is slower than one without, which gives the largest T, 16,212
cycles (16,144 with NEXT clear). The testbench run ``workload`` sets NEXT on
every block, measures the block time at S = 4 with start blocks 122 to 127,
reports the largest as ``FIGURE block_cycles`` and fails when it is not under
the target.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Run
     - Block time at S = 4
   * - Sign-off testbench run, commit 1c1e4e7
     - 16,140 cycles
   * - Testbench runs of commit c8eb5c7, after the engine's area reduction
     - 16,144 cycles
   * - Sign-off testbench run of commit d1d58e0 (release 1.1), NEXT on every
       block
     - 16,212 cycles

Pipelining
==========

The path from the window register through the shuffle, the multiplier and the
tree into the accumulator takes 7 cycles for any value of LANES.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Register stage
   * - 0
     - Window
   * - 1
     - Shuffle output (lane operands, halved for a covariance lag)
   * - 2
     - Three real products of the complex multiplier, reduced to carry-save
       form
   * - 3
     - Carry-propagate sum and the product shift
   * - 4
     - Lane adder, which adds to the task sum in a round and to a held
       product in a pass
   * - 5, 6
     - Reduction tree, two stages
   * - 7
     - Accumulator

A value registered in the window at clock edge 0 reaches the accumulator
register at edge 7 when the lanes read it in the first cycle after the window
shifts. The other columns of the window wait 1 to 3 more cycles there for
their issue slot. The netlist latency check measures the latency on the
netlists of the flow. The accumulator adds and clears in one cycle, and it can
be loaded with a value as it clears.

The complex product uses three real multipliers:
(a + jb)(c + jd) = k1 - k3 + j(k1 + k2), with k1 = c(a + b), k2 = a(d - c)
and k3 = b(c + d). A conjugate on either operand changes a pre-adder into a
subtraction.

A pass spreads the 32 products of each output over all lanes, so all lanes
are busy in each cycle whatever LANES is. At 8 lanes an output takes exactly
4 cycles, and in cycle c of an output lane j multiplies the window entry of
branch floor(j / 2) in column 4 (j mod 2) + c by its tap. At other lane counts
a cycle can carry products of two outputs, and the lanes with products of
the next output hold them for one cycle in the lane adder, so the tree only
ever sums products of one output.

A Gauss-Seidel row is a loop of 10 cycles. The accumulator is loaded with
Pl(i) as it clears. The products of row i that do not need the tap updated by
row i-1 are issued during the tail of row i-1, and the product with that tap
is issued last, as soon as the tap is written. Its sum reaches the accumulator
7 cycles later, and the update takes 3 cycles. At 8 lanes a row issues in 4
cycles, and each lane steps through its four window entries in an order that
starts after the residue (i-1) mod 4, so the lane that holds the tap of row
i-1 reaches it in the last cycle. When the row index crosses to a new branch
the window is loaded with a new covariance row from ``u_ts``, and that row
takes 19 cycles.

Release 1.4 keeps this map at 6.0 ns. No register stage moved, because every
core path met the period after the timing repair of the layout (run 018).

Memories
========

All seven memories are single-port macros of the kit behind the wrappers
``sram_256x64`` and ``sram_256x48``. Each wrapper holds its macro as
``u_macro`` and registers the read data in flip-flops placed at the macro
pins, because the read access takes about 5.3 ns of the core clock period at
the slow corner. A read issued in cycle t has its data registered at the end of
cycle t+1, usable in cycle t+2. Every write is a whole word, so the bit mask
is tied on. The wrappers tie A_DLY to 1 and the BIST inputs inactive, and hold
the macro disabled while ``scan_en`` is high. The input hold times of the
macros are about 1 ns at the slow corner, more than twice those at the fast
corner, so hold repair on their inputs is sized with both corners loaded.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Instance
     - Macro
     - Contents
   * - ``u_cb0``, ``u_cb1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Buffer A, even and odd chips
   * - ``u_cb2``, ``u_cb3``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Buffer B, even and odd chips
   * - ``u_ss0``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - Pass 1 soft symbols
   * - ``u_ss1``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - Pass 2 soft symbols, read by the LLR formatter
   * - ``u_ts``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - Normalized covariance table and correlation load values

Chip buffers
------------

Chip c of a block is stored at address c >> 1, in ``u_cb0`` (buffer A) or
``u_cb2`` (buffer B) when c is even and in ``u_cb1`` or ``u_cb3`` when c is
odd. The word is the sample word as received. Even and odd chips sit in
separate macros so that a window refill reads two chips per cycle. The input
writer only writes the buffer that is filling, and the sequencer only reads
the other one.

Soft-symbol stores
------------------

``u_ss0`` and ``u_ss1`` have the same map. Symbol i of code slot m is held in
word 128 m + (i >> 1), in bits [23:0] when i is even and in bits [47:24] when
i is odd. Within the 24 bits, I is in the low 12 bits and Q in the high 12.
Slot 0 uses words 0 to 127 and slot 1 words 128 to 255. At SF4 a slot fills
only the first 64 of its words.

Covariance table and load values
--------------------------------

``u_ts`` holds the normalized matrix as a table of lags and the load values
of the solve. The raw round results are not stored, and the taps live in the
tap bank, not in ``u_ts``.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Words
     - Contents
     - Layout
   * - 32b + 2(7 - l) + floor(b2 / 2), for b and b2 = 0..3 and l = -7..7
     - Table entry T[b][b2][l]
     - Two entries to a word, b2 even in the low half
   * - 32b + 30 and 32b + 31
     - Unused
     -
   * - 128 + i, for i = 8b + k
     - Load value Pl(b, k)
     - I in [21:0], Q in [43:22]
   * - 160 to 255
     - Unused
     -

The table entry T[b][b2][l] is the normalized lag of row branch b and column
branch b2, ``Rn[(b,k), (b2,k+l)]`` for every k, so T[b][b2][l] = Rn(b2, b, l).
T[b][b][0] holds dn_b with a zero imaginary part. Each round result is written
twice, as its own entry and as the mirrored entry of the conjugate lag,
``T[b2][b][-l]``, which is formed as `Covariance matrix and normalization`_
specifies.

A word that holds two entries carries the first in the low half (I in [9:0],
Q in [19:10]) and the second in the high half (I in [29:20], Q in [39:30]).
Bits [47:40] of a table word and bits [47:44] of a load word are zero. Since
every write is a whole word, an entry is written by reading its word, merging
the entry into its half and writing the word back.

Clocks, resets and modes
========================

The block has two clock domains. The core domain runs everything but the
register port.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 6.0 ns (166.7 MHz)
     - Core clock of release 1.4. Uncertainty 0.2 ns for setup and 50 ps for
       hold. The 140 MHz grade (7.142 ns) keeps release 1.3.
   * - ``ctrl_clk``
     - 20 ns (50 MHz)
     - Control clock of the register port, asynchronous to ``clk``. Same
       uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Mode
     - Pins
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - As above
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - Both clocks at the scan shift rate of the Eigg-EQ Integration Notes,
       section Test

Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and
the fast corner (1.32 V, -40 C), with 5% OCV and extracted parasitics.

Every register is scan-replaced. Clock gating uses the kit cell
``sg13g2_slgcp_1`` behind ``clock_gate``, with one gate for each group of
registers that shares an enable. The test enable of each gate is
``scan_en``.

Clock tree
----------

The core tree is built by the tree builder and balanced twice, on the
placement and on the global routes, held under the insertion bound and
trimmed on the extracted routes in up to three passes (section `Other
measures`_). The routed clock check holds the spread of its registers'
arrivals, each midway between early and late, to 0.15 ns at each corner. In
run 024 the registers arrive 1.879 to 2.013 ns after the clock pin at the slow
corner, a skew of 0.134 ns, and 0.760 to 0.850 ns at the fast corner. The
5% OCV derate costs a path a tenth of the part of the tree that its two
registers do not share, so the routed insertion is held to 2.1 ns. That
keeps the cost of an unshared tree within 0.21 ns, as the former bound of
30% of 7.142 ns did (review finding D25).

Each SRAM macro gives its read data 5.15 to 5.57 ns after ``A_CLK`` at the
slow corner, and its wrapper registers the data at the next edge with a setup
time of about 0.32 ns. At 6.0 ns with 0.2 ns of uncertainty the read
therefore needs its macro clock 5.57 + 0.32 + 0.2 - 6.0 = 0.09 ns ahead of its
register. The derates add about 0.05 of both unshared branches, about
0.13 ns, and the register can be the earliest of the tree, up to 0.07 ns
below the mean. A macro clock must therefore lead the registers' mean by at
least 0.3 ns at slow (review finding D23). The lead is planned at 0.55 ns,
which leaves about 0.25 ns for the routes. Once the tree is built, the flow
hangs each macro's clock pin from the net of the core tree that brings it
closest to that lead on the placement, through a buffer of its own beside
the pin. The balance on the global routes then delays most registers
further, so each macro's buffer is sized again there, or swapped for a delay
cell, to the cell that brings the macro closest to the lead on the routes
that its wires already have. Hold is repaired once more after that, because
a smaller lead takes from the hold of the macro inputs, which the kit gives
about 1 ns of hold time at slow. The macro inputs take the lead from their
setup, where the kit's address and data setup times are negative. The
routed clock check holds each macro clock 15% to 40% of the registers' mean
insertion ahead of that mean at each corner, 0.3 to 0.8 ns at slow, so that
the bound scales with the corner as the lead does. In run 019 the macros
lead by 0.36 to 0.64 ns at slow and 0.15 to 0.27 ns at fast, their reads
have +0.12 to +0.53 ns of setup slack at slow, their inputs at least
+1.09 ns of setup slack at slow and +0.06 ns of hold slack at fast.

In shift mode both clocks come from the tester together, and the hold of
the paths between the domains depends on the two trees' insertions. The
short control tree is delayed at its root by delay cells, the largest first,
to within 0.12 ns ahead of the core tree's mean insertion on the placement,
and never behind it. Where the clock trim stage takes buffers out of the
core tree to hold its insertion, it takes the smallest of those delay cells
out again while the control tree stays within that bound (section `Other
measures`_). In run 024 the shift mode's hold at fast is +0.0001 ns, on the
crossing from ``transfer_req`` of the control port to the core's request
synchronizer, against +0.056 ns in run 023 before the delay cell came out.

Resets
------

``rst_n`` resets the core domain and ``ctrl_rst_n`` the control domain. Each
is asserted asynchronously and released through a ``reset_sync`` of its
domain (``u_core_reset`` and ``u_ctrl_reset``), two flip-flops deep.
``test_mode`` bypasses both synchronizers. Each reset acts on its domain
alone. What each one does at the ports is specified in the Eigg-EQ
Interface, section Resets.

Register crossing
-----------------

The control domain holds the registers, and the core keeps a copy of NF
and S, reset to the defaults. A four-phase request and acknowledge crossing
carries NF, S and a mask of status bits to clear from the control domain to
the core.

The control side sets a pending flag on an accepted write to NOISE or SWEEPS,
on a write to STATUS with any bit set, at the release of the control reset,
and while the synchronized ``core_stale`` flag of the core is high and no
transfer is in flight. When the flag is set and the synchronized acknowledge
is low, the control side copies NF, S and the clear mask into a transfer
register, clears the flag and the mask, and raises the request. It lowers the
request when the synchronized acknowledge is high.

The core synchronizes the request through a ``sync_bit``. On its rising edge
the core copies the transfer register into the core copy, applies the clear
mask to the core status bits and clears ``core_stale``. The acknowledge
follows the synchronized request. A core reset sets ``core_stale``, so the
control side sends the programmed values again after a core-only reset. The
transfer register does not change while the request is high, so its bits
reach the core copy without synchronizers. Every path between the clocks is
bounded to 6.0 ns, one core clock period, and the core copies the bits two
core edges after it first samples the request, so they settle before the
synchronized request arrives.

The status bits are set in the core and are read on the control side through
one ``sync_bit`` each. The bits are independent, so they need no common
crossing. The synchronizers of the acknowledge, of ``core_stale`` and of the
status bits mirror core state and are not reset by ``ctrl_rst_n``. The
sequencer latches the core copy at block start and never waits for the
control domain.

RTL freeze
==========

At RTL freeze the outline, the die area and LANES are fixed from the
synthesized area of the frozen RTL. Later changes to the RTL must fit them.

The outline is derived from the synthesized area. The standard
cells and the seven macros fill 46% of a core that is 3.5 times as wide as it
is high. The core height is rounded to whole rows of 3.78 um and the width to
whole sites of 0.48 um. The die adds 9.60 um on the east and west sides and
11.34 um on the north and south sides, which keeps the core on the site grid
and leaves room for the pins.

LANES takes the value with the smallest synthesized area among those whose
block time meets the target. The cycle budget rules out 7, so LANES is 8
unless a measurement at 8 lanes misses the target.

The figures of each synthesis and outline are kept with the run records. Run
001, on the RTL of commit 6ec16cd, gave a core of 3560.16 x 1016.82 um at
46.0% utilization.

The RTL is frozen at commit c8eb5c7 with LANES = 8. Its synthesis gives
841,042 um2 of standard cells and 585,272 um2 of macros, so the core is
3294.24 x 941.22 um (3.500:1) at 46.0% utilization and the die is
3313.44 x 963.90 um, 3.19 mm2 (run 007).

The floorplan holds these figures fixed. The core lies 9.60 um from the
west die edge and 11.34 um from the south die edge. Release 1.0 stopped the
floorplan when a synthesis no longer fitted the fixed core at 46%, and the
frozen RTL filled it to 46.00%, which left no room. In a trial on the frozen
netlist, one added flop (53 um2) still fitted and three added flops
(158 um2) stopped the floorplan.

Release 1.1
-----------

The freeze was lifted for release 1.1 to read the neighbouring chips at the
block edges (review finding D11, section `Block edges`_). The change adds
about 450 flip-flops and their selects, about one point of utilization. The
outline, the die area, the macro places and every pin stay as release 1.0
has them, so a chip that placed release 1.0 takes release 1.1 without a
change of its floorplan.

The check that a synthesis fits the core at 46% within one point would fail
every landing of this change (review finding D15). A plain bound at the
routed limit of 56% would not be sound either, because scan, the clock tree
and repair grow the cells after synthesis. Release 1.0 grew from 46.0% at
synthesis to 53.0% routed (run 011), a factor of 1.152. The bound for a
synthesis is therefore 56% / 1.152 = 48.6%, which leaves the routed design
within 56% if it grows as release 1.0 did. The floorplan stops with an error
above this bound, and the layout check accepts 45.0% to 48.6%. The starting
utilization of 46% still defines the outline of release 1.0 above.

The synthesis of the release 1.1 RTL has 56,864 cells without the macros
(1,055 more than release 1.0) and fills the fixed core to 46.89%. The table
of cells by unit below is that of release 1.0.

The RTL is frozen again at commit 5ca256b, which holds the whole change of
release 1.1; no later commit of the release touches ``rtl/``.

Release 1.2
-----------

Release 1.1 makes the sender responsible for NEXT. A block with NEXT whose
head turns out absent reads chips 512 to 514 as zero, and nothing at the ports
shows it, so software at the baseband top cannot tell a sender that sets NEXT
wrongly, or a damaged stream, from a clean one. Release 1.2 changes the frozen
function for that reason alone: it adds the sticky status bit HEAD_MISS
(section `Head miss`_). Every other output is that of release 1.1 for every
input sequence whose STATUS writes leave bit 4 at 0 (review finding D18).

The change is made as a metal-only ECO on the routed database of release 1.1,
the way a block whose layout already stands in a chip's database is changed
(section `Release 1.2 ECO`_). ``rtl/``, ``constraints/`` and the flow stay as
release 1.1 has them, and the RTL stays frozen at commit 5ca256b. The RTL of
release 1.2 is release 1.1 with ``eco/rtl.patch`` applied, and the bench,
model and cases that test it are patches in ``eco/`` too. The patched RTL is
synthesized only as the reference that the changed netlist is proved equal
to.

Release 1.3
-----------

The block counts four times in the baseband's power budget. Release 1.3 keeps
every function, port, pin and macro of release 1.2 and draws less power on the
busy workload: at most 63.0 mW at 140 MHz, 15% below the 74.2 mW of release
1.2 (run 013). It is a new layout, built from ``rtl/``, ``constraints/`` and
the flow, with HEAD_MISS now written into the RTL. The release 1.2 text of
this specification describes the same function, and the RTL, bench, model
and cases that release 1.2 kept as patches are now the sources themselves.

Every output port and every register of the register port behaves exactly as
in release 1.2, cycle for cycle, in every run of the bench, so the block time
stays 16,212 cycles and the window-to-accumulator latency 7 cycles. The
changes are clock gates over registers that load rarely (section `Power`_).
Two checks hold the function: a trace comparison of every output in every
cycle of the twelve bench runs on the release 1.2 RTL and on the 1.3 RTL, and
proofs from reset of the 1.3 RTL against the 1.2 RTL by the equivalence
checker, for the whole block and for each changed module (review findings D19
and D22). Where the checker does not decide a module, an open prover (Yosys
with ABC) takes it, and the slicer is taken together with the respreader that
feeds it.

Release 1.4
-----------

The baseband's faster part runs the core clock at 166.7 MHz. Release 1.4 is
the same macro closed at 6.0 ns: the release 1.3 function cycle for cycle,
with the same outline, macros and pins and a new layout. Chips of the
140 MHz grade keep release 1.3, which draws less power at that clock. The
grade's period is set in the design description and in the constraints of
every mode. The specification's limits keep 7.142 ns as the longest core
period, and the project's configuration adds a goal of 6.0 ns at most.

Every figure derived from the period follows it. The functional scan budget
is a quarter of the period (1.5 ns), the paths between the clocks and from
the reset pins are bounded to one core period (6.0 ns), and the routed clock
check bounds insertion and the macros' lead as section `Clock tree`_
derives. The power goal is release 1.3's energy a cycle,
63.0 mW x 7.142 / 6.0 = 75.0 mW on the workload run. A flop added by a fix
would cost about 7.5 uW at 166.7 MHz, the 6.3 uW of section `Power`_ scaled
to the clock (review finding D24).

The RTL of release 1.4 equals release 1.3's file for file, so the block time
stays 16,212 cycles, the window-to-accumulator latency 7 cycles and the
Gauss-Seidel row 10 cycles. With the release 1.3 sources and flow at 6.0 ns
(run 018) only the SRAM reads failed after the layout's timing repair, and
no core path, port, crossing or clock gate enable did. The fix is in the
clock tree (section `Clock tree`_), and no register, RTL change or port
register was needed (review findings D26 and D27). The trace comparison of
the twelve bench runs against the release 1.3 RTL and the proofs against it
hold the function.

Run 019 built release 1.4 at 72.54 mW on the workload run, within the goal
of 75.0 mW, with setup at +0.127 ns at slow and hold at +0.040 ns in shift
mode at fast, the least of any mode and corner.

Release 1.5
-----------

Release 1.5 mends two faults of the function found on release 1.4 at its
ports (review findings D28 and D29), and keeps the 6.0 ns grade, the outline,
the macros and the pins. The tap solve works on a matrix that is positive
definite for every input (sections `Lane tasks`_ and `Covariance matrix and
normalization`_), and NF scales the LLRs alone. A missing or misplaced
marker on either link loses only its own block or descriptor, and the pairing
matches each loss by its tag. A stray word between two blocks could still
put the pairing of release 1.5 four blocks out until a core reset, which
release 1.6 mends (section `Release 1.6`_).
The timing views carry the paths from the reset pins through the
asynchronous clears to the outputs (review finding D30).

Six modules change: ``sequencer``, ``shuffle``, ``window``, ``desc_store``,
``sample_writer`` and the top, which wires the lost tags to the sequencer.
No port of the top changes. The drain of round 0 takes ten more cycles for
the load, the shift and the rounding term, within the time of the round
after it, so the block time stays 16,212 cycles, the window-to-accumulator
latency 7 cycles and the Gauss-Seidel row 10 cycles. Every bench run differs
from release 1.3 in its LLRs, and the release comparisons declare each
changed module and each run with its reason.

Release 1.6
-----------

Release 1.6 mends the stray word of review finding D31, and keeps the 6.0 ns
grade, the outline, the macros and the pins. A frame lost to a framing error
is handed to the pairing only when it carries the tag due on its link, the
tag after that of the last item taken whole or handed. Before a tag is due
after a core reset, lost frames are held and handed together at the first
word of the next frame that goes on, when it carries the last held tag or the
next (Eigg-EQ Interface, sections Framing errors, Descriptor link and
Pairing). One stray word anywhere on either link then costs at most one good
block besides the block or descriptor that it breaks, no block goes with
another block's descriptor, and neither link stops under the neighbours'
timing. Missing and misplaced markers keep the outcome and the timing of
release 1.5, except that a loss before any tag is due after a core reset is
handed at the first word of the next frame and no longer at its own lost
word (section `Block timing at the ports`_).

Four modules change: ``sample_writer``, ``desc_store``, ``sequencer`` and
the top, which wires one bit per lost tag from each link to the sequencer.
No port of the top changes, and no other module. The block time stays 16,212
cycles and the window-to-accumulator latency 7 cycles. The twelve bench runs
of release 1.5 give the same outputs in every cycle of both clocks (trace
comparison of run 021). Run 021 built release 1.6 at 73.80 mW on the workload run,
within the goal of 75.0 mW, 1.67 mW above run 020, 1.02 mW of it in the
clock tree that the trim sized on the new layout.

Release 1.6.1
-------------

Release 1.6.1 is the RTL, constraints and floorplan of release 1.6 with the
core clock tree trimmed within the skew bound of section `Clock tree`_. The
trim on the routed database now takes a second pass, planned on the routes
that the first one left, where the first leaves the routed spread above its
target (section `Other measures`_). The second pass sized four drivers of
the core tree, and the routed skew at slow fell from 0.155 to 0.144 ns
(run 022), with the latest core register 11 ps earlier. Setup, hold, the
memory leads and the port margins stay within 1 ps of run 021's, and the
power within 0.01 mW. The ports, outline, macros, function and block time
are those of release 1.6.

Release 1.7
-----------

Release 1.7 mends the second case of review finding D31: a stray word next
to a second framing error, on the same link or the other, which stopped both
links in release 1.6.1 until a core reset. It keeps the 6.0 ns grade, the
outline, the macros and the pins. The pairing (Eigg-EQ Interface, section
Pairing) changes in three ways:

* A descriptor older than the oldest sample block is dropped first, before
  the pending drops are weighed, and takes a pending drop of its own tag
  with it. A stale descriptor can no longer outlast blocks that the pending
  drops remove and then meet a block three tags on.
* A tag difference of 2 is read by the order of arrival. The descriptor is
  older when its word 3 was accepted no later than the block's chip 511,
  and the block is older when it came later. One flag per store slot and
  sample buffer, set when a descriptor is stored and cleared for a buffer
  when a block is taken whole into it, keeps that order. Under the
  neighbours' timing the descriptor two blocks before a block is complete
  before that block is, and the one two blocks after starts after it.
* A pending drop is given up once the oldest item on the other link carries
  the tag after its own, since its partner was lost as well or has gone
  already. It no longer waits four blocks for the next item with its tag.
  Only a block waiting in the idle state counts, not the block in the engine,
  whose buffer stays full to its end, and no item is counted while a
  decision removes it.

Each decision is taken at the edge that section `Block timing at the ports`_
gives, and no edge of that rule moves. Four modules change: the sequencer,
``sample_writer``, which shows the sequencer the cycle in which a block is
taken whole and its buffer, ``desc_store``, which shows the push and the
slots, and the top, which wires them. No port of the top changes. The block
time stays 16,212 cycles and the window-to-accumulator latency 7 cycles, and
the twelve bench runs of release 1.5 give the same outputs in every cycle of
both clocks (trace comparison of run 024).

The first layout of the new RTL (run 023) passed every sign-off check but
the mutant score, and failed the routed clock check on insertion at the slow
corner: the tree builder gave the core tree one level more than release
1.6.1's. Release 1.7 therefore also holds both clock trees under the
insertion bound in the clock trim stage (section `Other measures`_). Run
024 built release 1.7 at 72.79 mW on the workload run, within the goal of
75.0 mW, with setup at +0.087 ns and hold at +0.0001 ns.

Cells by unit
-------------

The requirements estimated the block at about 32,000 cells. The frozen RTL
synthesizes to 55,809 cells without the macros (run 009), 1.7 times the
estimate. The estimate was made before the RTL was written and its share for
each unit is not kept, so the difference cannot be traced unit by unit against
it. The table shows where the cells are. The eight MAC lanes hold 40% of them
and the symbol path (despreader, LLR formatter, slicer and respreader) another
27%. The first hierarchical synthesis (run 001, 77,954 cells) came before the
area steps of the engine, which brought the shuffle from 11,622 cells to
about 2,400 and the lanes from 26,000 to about 22,500.

The table is generated by ``scripts/unit_table.py`` from the cell report of a
synthesis of the frozen RTL of run 009 with every module kept
(``make units``), and is rewritten in place by that target. Each unit counts the modules below it,
and the memory wrappers include their macros. Kept borders stop optimization
across units, so the total is about 0.7% above the flat synthesis of the
flow.

.. cells-by-unit begin

.. list-table::
   :header-rows: 1
   :widths: 30 14 18 20 18

   * - Unit
     - Instances
     - Cells
     - Area (um2)
     - Share of cells
   * - ``mac_lane``
     - 8
     - 22,528
     - 288,217
     - 40.1%
   * - ``despreader``
     - 1
     - 6,000
     - 88,695
     - 10.7%
   * - ``llr_formatter``
     - 1
     - 4,385
     - 57,669
     - 7.8%
   * - ``sequencer``
     - 1
     - 3,865
     - 62,696
     - 6.9%
   * - ``slicer``
     - 1
     - 3,170
     - 41,938
     - 5.6%
   * - ``solver_update``
     - 1
     - 3,003
     - 35,246
     - 5.3%
   * - ``shuffle``
     - 1
     - 2,386
     - 37,778
     - 4.2%
   * - ``window``
     - 1
     - 1,961
     - 60,893
     - 3.5%
   * - ``reduction_tree``
     - 1
     - 1,738
     - 23,015
     - 3.1%
   * - ``tap_bank``
     - 1
     - 1,401
     - 39,928
     - 2.5%
   * - ``respreader``
     - 1
     - 1,388
     - 21,849
     - 2.5%
   * - ``reciprocal``
     - 1
     - 956
     - 13,720
     - 1.7%
   * - ``scrambler``
     - 1
     - 772
     - 12,587
     - 1.4%
   * - ``accumulator``
     - 1
     - 733
     - 10,061
     - 1.3%
   * - ``sram_256x64``
     - 4
     - 392
     - 386,221
     - 0.7%
   * - ``desc_store``
     - 1
     - 360
     - 10,374
     - 0.6%
   * - ``eigg_eq (top level)``
     - 1
     - 355
     - 2,444
     - 0.6%
   * - ``reg_port``
     - 1
     - 300
     - 6,920
     - 0.5%
   * - ``sample_writer``
     - 1
     - 268
     - 6,127
     - 0.5%
   * - ``sram_256x48``
     - 3
     - 221
     - 219,980
     - 0.4%
   * - ``reset_sync``
     - 2
     - 6
     - 232
     - 0.0%
   * - Total
     -
     - 56,188
     - 1,426,591
     - 100%

.. cells-by-unit end

Floorplan
=========

The neighbours set the shape. The receive front-end abuts the north edge and
the input buffer of the turbo decoder abuts the south edge, so the outline is
long and narrow, 3.5:1 with the long side east-west (see `RTL freeze`_).

Macro strips
------------

The macros block Metal1 to Metal4, and Metal5 runs east-west, so no signal
crosses a strip from north to south. The macros stand in two strips along the
long edges, with their signal pins facing the middle of the block. The pins of
these macros lie on the edge that is south in the unrotated macro, so the
north strip is placed unrotated and the south strip mirrored about the
east-west axis. Each macro has a halo of 20 um, and neighbours in a strip are
20 um apart.

The north strip is flush with the north core edge. From west to east it
contains ``u_cb0`` at the west core edge, ``u_ts`` 20 um east of it, the
sample pins in the gap that follows, and ``u_cb2`` at the east core edge.

The south strip is flush with the south core edge. From west to east it
contains ``u_cb1`` at the west core edge, ``u_ss0`` 20 um east of it, the LLR
pin channel, ``u_ss1`` and ``u_cb3`` at the east core edge, with ``u_ss1``
20 um west of ``u_cb3``. This strip sets the minimum width of the core,
because the floorplan stops with an error when the LLR channel is narrower
than 80 um.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - South strip
     - Length
   * - ``u_cb1`` and ``u_cb3``, 2 x 784.48 um
     - 1,568.96 um
   * - ``u_ss0`` and ``u_ss1``, 2 x 596.48 um
     - 1,192.96 um
   * - Two gaps between the macros, 20 um each
     - 40 um
   * - LLR pin channel, 80 um at least
     - 80 um
   * - Minimum core width
     - 2,881.92 um

At 3.5:1 and 46%, the core stays at least 2,882 um wide while the frozen RTL
synthesizes to at least about 506,000 um2 of standard cells. Below that the
south strip does not fit, and the floorplan changes. The core of run 001
leaves 758 um for the LLR channel.

Middle band
-----------

Between the strips lies the middle band. Its height is the core height less
two macro heights of 118.78 um and two halos of 20 um, 739 um in run 001. It
holds the logic in the order of the data flow.

* At the west end, the descriptor store, the register port, the clock and
  reset synchronizers and the entry of both clocks.
* At the centre, the window, the shuffle and the reduction tree, with the
  sequencer beside the window.
* The lanes, spread east and west of the tree along the band.
* The solver update and the reciprocal below ``u_ts``.
* The input writer below the sample pins.
* The despreader, the slicer and the respreader above ``u_ss0`` and
  ``u_ss1``, and the LLR formatter above the LLR pin channel.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Edge
     - Ports
     - Pins
     - Layer
   * - North
     - Sample stream
     - 69
     - Metal2
   * - South
     - LLR stream
     - 35
     - Metal2
   * - West
     - Descriptor link, register port, clocks, resets, test
     - 96
     - Metal3

Pins are 0.96 um apart on the north and south edges and 0.84 um apart on the
west edge. The 69 sample pins lie in the gap of the north strip between
``u_ts`` and ``u_cb2``, which is free of macros. The 35 LLR pins lie in the
LLR channel between ``u_ss0`` and ``u_ss1``. The 96 west pins lie along the
middle band, between the two strips.

Release 1.0 let the pin placer choose each pin's place within these regions.
From release 1.1 on, the floorplan places every signal pin exactly where the
abstract of release 1.0 has it, from ``flow/pin_positions.tcl``, which
``scripts/pin_positions.py`` writes from that abstract. The placer's own
choice had moved 192 of the 202 pins of the 1.1 layout. ``make
abstract-compare`` compares the size, pins, layers and port shapes of the
abstract with those of another release's abstract.

Input diodes
------------

The abstract of the block carries no antenna figures, so the router of the
chip cannot protect the gates behind the input pins. Before global routing,
one ``sg13g2_antennanp`` is placed beside the gate nearest each input pin and
joined to the net of that pin. Every input port gets one, the clocks, resets
and test inputs included, which makes 139 diodes. The layout reports list
each pin with its gate and its diode. The gates that the block's outputs
drive lie in the chip, and their diodes are the chip's to place.

Spare cells
-----------

Spare cells stand in the middle band for metal-only changes. They are placed
in clusters of a fixed mix.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_inv_2``
     - 2
     - Tied low
   * - ``sg13g2_nand2_2``
     - 2
     - Tied low
   * - ``sg13g2_nor2_2``
     - 2
     - Tied low
   * - ``sg13g2_mux2_1``
     - 1
     - Tied low
   * - ``sg13g2_dfrbp_1``
     - 1
     - D and RESET_B tied low, CLK on a clock root
   * - ``sg13g2_tielo``
     - 3
     - None, each drives six inputs at most

The outputs of the spares are left open. A spare flop is held in reset, and
its clock pin is joined to the root net of its cluster's clock. A flop with a
tied clock would leave a register unclocked, which the timing checks reject,
and a clocked spare can be taken into a change without touching the clock
tree. The tree builder balances the spare flops with the other registers.
With them among its sinks, a skew bound of 0.10 ns for the tree gave a routed
skew of 0.152 ns at the slow corner in a trial layout, so the bound is
0.09 ns, which gave 0.141 ns there and 0.136 ns in run 011. Both trial
figures were read on parasitics that scaled only the capacitance to the
corner. The spares are placed after the scan chains are stitched. They
have no scan twin and take no part in the chains.

Each top-level unit ``u_*`` gets one cluster at the centroid of its standard
cells, 33 clusters in all, and the cluster takes the clock of most of that
unit's registers. This is ``ctrl_clk`` for ``u_ctrl_reset`` and
``u_reg_port`` and ``clk`` for every other unit. A grid of 20 columns by
3 rows covers the band with 60 more clusters on ``clk``. The band is
3294.24 um long and 703.66 um high between the macro strips, so the grid
clusters are 164.7 um apart east-west and 234.6 um apart north-south. No
point of the band then lies more than about 82 um east-west and 117 um
north-south from a grid cluster.

The 93 clusters hold 744 spare gates and 279 tie cells. The synthesized
netlist has 53,746 logic cells, so the spares are 1.4% of them, within the
usual share of 1 to 2%. A cluster takes 150.6 um2, and all clusters take
14,005 um2, which raises the utilization of the core by 0.45 points.

The spares are named ``spare_<unit>_<cell>`` or
``spare_band_<row>_<column>_<cell>``, for example ``spare_lane0_nand_1``, and
their tie nets end in ``_low_<n>``. The layout checks exclude spare flops
from the scan checks by this prefix. The combinational spares and the two tie
cells that feed only them are marked dont_touch. The flops and the third tie
cell, which feeds a flop, are not marked, because a dont_touch flop stops the
clock tree builder.

Routing layers
--------------

Signals route on Metal2 to Metal5. Metal1 carries the rails and the pins of
the cells. TopMetal1 carries the power grid and TopMetal2 is left to the chip.

Power grid
----------

The grid is built from three layers.

* Metal1 rails follow the cell rows, one on each row boundary, as wide as
  the rails of the cells (0.44 um). VDD and VSS alternate, so each net has a
  rail every 7.56 um.
* TopMetal1 straps run north-south across the whole block, 4.92 um wide, with
  VDD and VSS alternating every 49.2 um, so each net has a strap every
  98.4 um. They connect to the rails through via stacks at each crossing. The
  straps carry the supply pins of the block along their full length.
* Metal5 straps run east-west over the macros only, 2.0 um wide at a pitch of
  15.12 um. They cross the vertical Metal4 supply bars of the macros and
  meet the TopMetal1 straps above. The rows have no Metal5 straps, which
  would stand in the way of the via stacks of the rails and of the east-west
  wiring of the lanes.

The static IR drop of the block is held to 3% per rail. The analysis feeds
each TopMetal1 strap at two points, 270 um and 770 um north of the south die
edge, where it takes the TopMetal2 straps of the chip to cross. The drop of
the chip grid down to those points adds to it, so the chip must budget the
two together.

The rail drop is small at this grid. A Metal1 rail of 0.135 ohm per square
and 0.44 um width has 0.307 ohm/um, and between two VDD straps 98.4 um apart
it drops at most J x 7.56 um x 0.307 ohm/um x (98.4 um)^2 / 8. Even at an
average current density J of 0.1 A/mm2 that is 0.3 mV. A strap of 4.92 um and
0.021 ohm per square has 0.0043 ohm/um and carries the current of a column
98.4 um wide. Between the two feed points, 500 um apart, it drops at most
J x 98.4 um x 0.0043 ohm/um x (500 um)^2 / 8, which is 1.3 mV at 0.1 A/mm2.
The ends beyond the feed points, about 259 um long in run 001, drop at most
J x 98.4 um x 0.0043 ohm/um x (259 um)^2 / 2, which is 1.4 mV. Most of the 3%
is therefore left to the via stacks and to the local peaks of current. DC
electromigration is held within the limits of the technology LEF.

Release 1.2 ECO
===============

Release 1.2 is made on the routed database of release 1.1 with spare cells
and new wires only. No cell is added, removed, moved or resized, the base
layers are identical, and the pins, the outline and the ports are unchanged.
The ECO stage, ``flow/eco.tcl``, runs on the ``6_final.odb`` that make
rebuilds from the frozen sources and writes its own database, GDS and views
as the flow variant ``eco``.

Start
-----

The stage writes a listing of every instance of the start database with its
master, place, orientation and status, and stops unless its SHA-256 digest
equals the one in ``eco/placement_1_1.txt``. That digest was written from the
database of the release 1.1 run (run 012), so the ECO is proved against the
layout that was released, not only against a rebuild of it. The sign-off
check of the frozen layers compares the result with the rebuild.

Nets and spares
---------------

The stage finds every 1.1 net that it reads by the name of its register and
pin (``u_reg_port.pending`` pin D, for example) or by its input port, never by
the name of a repair buffer or a net that a rebuild can rename. A query that
matches no register or more than one stops it. Spares are free while every
input sits on its cluster's tie net. Each gate takes the nearest free spare of
its cell to the mean place of its inputs, and a spare taken twice stops the
stage. New nets are named after the RTL signals that they carry
(``u_reg_port.clear_mask\[4\]``, ``status_head_miss_n``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - Spares
   * - Head miss event
     - 13 gates in the clusters between the sequencer's issue registers and
       the input writer's head state, from ``mode``, ``eq_pass``,
       ``issue_shift``, ``issue_shift_source``, ``issue_shift_index`` and
       ``head_state``
   * - Set net
     - 4 inverters as repeaters over the 1.5 mm to the register port,
       taken nearest to points spaced evenly along the way, so the five
       segments are 165 to 567 um long
   * - Core status bit
     - 1 flop on ``clk`` and 5 gates: set, clear on capture, hold
   * - Control side
     - 4 flops on ``ctrl_clk`` (clear mask, transfer, two synchronizer
       stages), 20 gates and 1 mux: the bit-4 write, the pending set, the
       send, the mask and transfer loads, the read of bit 4
   * - Scan
     - 5 muxes, one in front of each new flop
   * - Resets held high
     - 3 inverters on their cluster's tie net, for the three flops without
       a reset

Each 1.1 net that the change reads goes into one input of its first spare
gate, which is taken as near to the net's driver as the spares allow. The
1.1 net therefore carries only the wire to that gate, and the long wires are
on the new nets behind it. ``pending`` resets to 1 and the kit's scan flops
reset to 0 only, so the layout holds it inverted, and the change reads and
drives it so.

Clocks, resets and scan
-----------------------

The five flops are one on ``clk`` and four on ``ctrl_clk``. Each takes the
nearest free spare flop to the 1.1 register of the same kind (bit 3 of the
same register, or the PAIR synchronizer), where a flop of the other clock
counts 0.15 mm further off, and the two synchronizer stages are taken
together with the second as near to the first as the spares allow. A spare
flop whose clock is the other one has its clock pin moved to the nearest leaf
net of the right tree with room for one more load under the kit's fanout
limit of 8. That is a metal change, and the moved loads are timed in both
modes at every corner and counted by the clock check. The status flop takes
a leaf of the core reset tree and the mask flop one of the control reset
tree. The transfer flop and the synchronizer have no reset, so their reset
pins are held high by a spare inverter on the cluster's tie net.

Each new flop joins a scan chain through a spare mux in front of its D input,
selected by ``scan_en`` from a leaf of its tree, between two adjacent
registers of the nearest chain of its clock. The two synchronizer stages go
in together, so that the first stage drives only the second. The control
flops can only join chain 3, the one chain that passes the register port
with control-clock registers, so chain 3 grows from 1,028 to 1,033 registers
while the others keep 1,027 or 1,028. A metal-only change cannot balance the
chains again, and the longer chain adds 5 shift cycles to every pattern.

Routing
-------

The stage destroys the wires of every touched net, among them the 1.1 nets
that gained or lost a load, and routes them again incrementally. Nothing
else moves. The spare clusters hold no antenna diodes, so an antenna on a
new net could only be mended by the router's layer changes.

Block edges
===========

The equalizer of a block reaches 4 chips before it and D = 3 chips after it
(x_b[-4] to x_b[514]), and the rounds use the same window positions but read
chips 508 to 515 as zero. Chips
-4 to -1 and 512 to 514 are the neighbouring chips of the block. Release 1.0
read them all as zero, which lost the late paths of the last chips and the
early paths of the first ones (review finding D11). Release 1.1 reads the real
neighbouring chips when the blocks are contiguous on the sample stream.

Bit NEXT of descriptor word 1 says that the sender will send the next sample
block without a gap (Eigg-EQ Interface, section Descriptor link). The
neighbouring chips of block k are:

* Chips 512 to 514: the three sample words that follow chip 511 of block k on
  the stream, when NEXT of block k is set and those words are chips 0 to 2 of a
  block whose tag is the tag of block k plus 1, modulo 4, with no framing error
  among them. Otherwise they read as zero. What happens to that next block
  later does not change them, whether a framing error after its chip 2 or a
  drop by the pairing of the block or of its descriptor.
* Chips -4 to -1: chips 508 to 511 of the block processed just before block k,
  when that block's descriptor had NEXT, chip 0 of block k is the word that
  followed that block's chip 511 on the stream and no core reset came between.
  Otherwise they read as zero. The tags play no part in this rule, but a block
  dropped by the pairing or lost to a framing error in between breaks it,
  because chip 0 of block k then no longer follows the chip 511 of the block
  processed before it.

A block lost because its chip 511 has no ``smp_last`` is a framing error after
its chip 2. The block processed before it keeps chips 0 to 2 of the lost block
as its chips 512 to 514, and the block whose chip 0 is the word after the lost
chip 511 reads its chips -4 to -1 as zero, because that chip 511 ends no block.

The rule depends on the stream alone, not on when the core processes block k.
Pass 1, every round and pass 2 use the same chips -4 to -1, and the two
passes the same chips 512 to 514. The model implements the rule bit for bit.
With NEXT clear on every block, the chips outside the block read as zero and
the timing is exactly that of release 1.0.

Head and tail
-------------

The head holds chips 512 to 514 and the tail chips -4 to -1. Both are
ordinary scan flip-flops.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Register
     - Unit
     - Content
   * - Head
     - Input writer
     - 3 x 64 bits, the three words after a chip 511, and a state (empty,
       filling, valid, absent)
   * - Tail
     - Window
     - 4 x 64 bits, chips 508 to 511 of the block in processing, written as
       pass 2 shifts them into the window
   * - ``tail_valid``
     - Sequencer
     - The block just finished had NEXT. Cleared by a core reset and by a
       block dropped by the pairing.
   * - ``follow_a``, ``follow_b``
     - Input writer
     - Chip 0 of the block in the buffer was the first word after a chip 511
       whose block had not been released

The writer takes the head for the block in the buffer that its last chip 511
filled. It starts with the first word after that chip 511, provided that this
block has not been released. The state becomes absent when the first word
carries ``smp_last`` or a tag other than the block's tag plus 1, or when the
second or third word carries ``smp_last``, and valid with the third good word.
Every release of a block empties the head. The head is therefore held from its
first word until the block that it belongs to is done or dropped. The writer
cannot overwrite it in that time, because the next chip 511 fills the other
buffer, and the word after it waits until a buffer is free, which is the
release of the block that holds the head (review finding D13). A framing
error of the next block after its chip 2 restarts that block in the same
buffer but leaves the head as it is.

The window takes the tail as pass 2 shifts chips 508 to 511 in. The tail of
the block before is last used at the window fill of pass 2, before that, so
one set is enough.

Window loads
------------

The window's chip queue selects zero, the chip buffer, the head or the tail
by position.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Window shift
     - Block without neighbours
     - Block with neighbours
   * - Window fill of a pass, first 4 shifts (chips -4 to -1)
     - Zero
     - Tail when taken, else zero
   * - Pass output n = 508 to 510 (chips 512 to 514)
     - Zero
     - Head when NEXT is set and the head is valid, else zero
   * - Pass output 511 (chip 515)
     - Zero
     - Zero
   * - Round step n = 504 to 511 (chips 508 to 515)
     - Zero
     - Zero
   * - Round refill
     - 4 shifts of chips 0 to 3
     - 4 shifts of the tail or zeros, then chips 0 to 3

Round steps 504 to 507 still take chips 508 to 511 from the chip queue, so the
queue stays in step with the chip reads, and shift zeros in their place. A
block has neighbours when NEXT is set or it takes the tail. The refill of a
block without neighbours takes the zeros that the last positions of the pass
or round before left in the window as chips -4 to -1. After pass 1 of a block
with NEXT those columns hold the head, and with the tail valid they must hold
the tail (review finding D14), so a block with neighbours refills each round
with 8 shifts. The cycle budget carries the extra cycles.

Hold for the head
-----------------

A block starts under the 1.0 rule. At the chip rate, chip 2 of block k + 1
arrives about 110 cycles after chip 511 of block k, and a start rule that
waited for it would delay every block (review finding D16). Pass 1 instead
holds before output 509, the first that needs chip 512, until the head is
valid or absent. In the throughput run and at the chip rate the head is known
long before that point, so the hold only acts when the next block is late. A
sender that sets NEXT and then stops holds the block in pass 1 until it sends
again or the core is reset.

A core reset empties the head, clears ``tail_valid`` and both follow flags,
and loses the block in processing as in release 1.0. The writer discards up to
the next ``smp_last`` after the reset, so no block after a reset can take the
tail or the head of a block before it.

Head miss
---------

Release 1.2 sets STATUS bit 4, HEAD_MISS, once for each processed block whose
descriptor has NEXT and whose chips 512 to 514 read as zero under the rule
above. The set is a one-cycle event of the sequencer: the cycle in which pass 1
of a block with NEXT shifts chip 512 into the window while the head is absent.
In the RTL that cycle is decoded from registers alone:

.. code-block:: text

   status_head_miss = mode == IM_PASS && !eq_pass && issue_shift
                      && issue_shift_source == FROM_HEAD && issue_shift_index == 0
                      && head_state == HEAD_ABSENT

The shift source is FROM_HEAD only in a block with NEXT, and the issue stage
holds the shift until the head is valid or absent (`Hold for the head`_). With
the head absent the shift proceeds in the first cycle that it is issued, so
the condition is true for exactly one cycle of the block. The rounds never
shift from the head, and pass 2 has ``eq_pass`` set, so the bit is not set
again.

The event is not the level of the head state. The state can turn absent
before the block's descriptor arrives (an early ``smp_last`` at chip 0 of the
next block, with pass 1 waiting for a late descriptor) and stays absent for
the whole pass. A set on the first absent state would miss a block whose
late descriptor brings NEXT, or set for one whose descriptor has NEXT clear or
is dropped by the pairing, and a level would undo a clear written during the
pass (review finding D17). A block dropped by the pairing or lost to a core
reset never reaches the cycle, so it never sets the bit.

The bit is a sixth sticky status flop in the core, set by the event and
cleared through the register crossing like bits 0 to 3, the set winning over
a clear in the same core cycle. A core reset clears it and a control reset
leaves it. It returns to the control side through a ``sync_bit`` of its own
(``u_head_miss_sync``).

A write to STATUS counts when bits [4:0] are not all zero, where release 1.1
looked at bits [3:0]. A write of 0x10 alone, which release 1.1 ignores, now
sets the pending flag and sends a request to the core like any counted write.
A NOISE or SWEEPS write right after it then waits for that transfer, which
takes 8 to 22 core cycles, and reaches the core copy later than in release
1.1, so a block that starts in that window latches the old value in release
1.2 where release 1.1 latched the new one (review finding D18). The bound of
16 control cycles of the Eigg-EQ Interface, section Core copy and status
timing, still holds, and the model carries the extra request.

Power
=====

Power is the sign-off figure of the workload run (twelve blocks back to back,
so a fully busy block) at the typical corner, with the activity of that run
on the block's own routed netlist. The breakdown of release 1.2 as laid out
anew (run 014) puts 30.3 of its 73.3 mW in the clock network: 15.25 mW in the
tree's buffers and an estimated 14.76 mW at the registers' clock pins. The
1,955 registers that have an enable but sit on the free-running clock take
10.25 mW, although their outputs change about once in 65 cycles. Each of them
costs about 5.2 uW in the flop and about 1.1 uW in its share of the tree's
leaf buffers (10.0 mW over 1,153 leaves of at most 8 sinks). A gate that is
open for a share d of the cycles saves about 6.3 uW x (1 - d) for each
register behind it.

Clock gates
-----------

Release 1.3 puts those registers behind clock gates. Each gate opens from its
own unit's state: a state machine out of idle, a start or load pulse, a valid
bit in flight, or a result pulse that must clear in the cycle after it, never
from a phase name of the sequencer (review finding D19). An enable is a
superset of every condition under which a register behind the gate changes,
and it comes from registers through a few gates, because the gate sees an
earlier clock than the registers below it. Every gate takes ``scan_en`` as its
test enable, so the chains shift through it. The spare flops stay on the
free-running trunk.

The open windows follow the cycle budget (section `Cycle budget`_). The
share is that measured in the workload run, and the saving is estimated as
above.

.. list-table::
   :header-rows: 1
   :widths: 22 38 8 16 16

   * - Gate
     - Open while
     - Flops
     - Open share
     - Saving, mW
   * - ``u_despreader.u_control_gate``
     - A pass begins or ends, the end-of-pass sequence runs (gain, DPCCH
       bits, thresholds, coherence) and its result pulses clear: about 72
       cycles at the end of each pass
     - 436
     - 0.9%
     - 2.81
   * - ``u_despreader.u_write_gate``
     - A soft symbol is done or its store write is pending, in passes 1 and 2
     - 66
     - 5.5%
     - 0.41
   * - ``u_accumulator.u_engine_gate``
     - The accumulator adds, closes, shows a result, or a saturation flag is
       set or clearing, in the passes, the drains and the solve
     - 71
     - 29.5%
     - 0.33
   * - ``u_reciprocal.u_recip_gate``
     - A reciprocal starts, runs or shows its result: the noise term at the
       block start, the diagonals in the drain of round 0
     - 126
     - 0.7%
     - 0.81
   * - ``u_llr_formatter.u_block_gate``
     - The formatter is out of idle, from the parameters of pass 2 until the
       last word of the block is read, and at ``pass_begin`` and
       ``gain_done``; the beats that still wait on ``llr_ready`` hold only the
       output pipe, which keeps its own gate
     - 200
     - 9.6%
     - 1.18
   * - ``u_slicer.u_setup_gate``
     - Thresholds load, the gain starts, the divide runs, or a block starts
     - 125
     - 0.2%
     - 0.81
   * - ``u_slicer.u_pipe_gate``
     - A symbol or a valid bit is in flight, for 4 edges after a restart and
       for the edge after a setup edge
     - 166
     - 13%
     - 0.94
   * - ``u_respreader.u_rebuild_gate``
     - From ``rebuild_begin`` until the last rebuilt chip has left, in the
       correlation rounds
     - 177
     - 63.5%
     - 0.42
   * - ``u_sequencer.u_desc_gate``
     - A descriptor is accepted (its 20 block settings joined the existing
       gate)
     - 20
     - 0.01%
     - 0.13
   * - ``u_sequencer.u_noise_gate``
     - A block starts, a reciprocal result returns, or pass 2 waits
     - 29
     - 0.04%
     - 0.19
   * - ``u_sequencer.u_drain_gate``
     - The drain is busy, a round ends, the last round hands over to the
       solve, and the cycle after a reciprocal start
     - 128
     - 10.8%
     - 0.74
   * - ``u_sequencer.u_acc_gate``
     - Pass fill, pass and solve, or an add still in the accumulator's
       control pipe; closed through the rounds
     - 91
     - 34.3%
     - 0.39
   * - ``u_sequencer.u_solve_gate``
     - The solve prologue and the solve
     - 57
     - 8.8%
     - 0.34
   * - ``u_scrambler.u_seek_gate``
     - A block starts and the scrambler seeks to chip 512 s (max(4, s + 3)
       cycles)
     - 59
     - 0.8%
     - 0.38

The estimates add up to 9.9 mW. Run 015 measured 7.9 mW of savings in these
units and 3.7 mW in the clock tree, the trunk's smaller buffers included, and
the block draws 62.10 mW on the workload. A gate only withholds edges in
which no register behind it would change, and the trace comparison against
release 1.2 found every output equal in every cycle of the twelve bench runs.
The balance of the core tree (below) brought the block to 60.52 mW in run 016,
and its trim on the routed database to 60.63 mW in run 017. The proofs from
reset against release 1.2 decided the despreader, accumulator, reciprocal,
respreader and scrambler. The open prover decided the LLR formatter, the
sequencer and the slicer with its symbol link driven by the respreader's rule,
which it proved of the respreader, so every changed module is proved. The
whole block in one proof stays undecided (run 017).

Other measures
--------------

* SRAMs. The kit's SRAM model draws its read or write energy on ``A_CLK``
  only for an access, and nothing for a selected macro without one, so
  gating ``A_MEN`` saves nothing and the timer, which takes the duties of
  ``A_MEN`` and ``A_REN`` as independent, would report a saving that does
  not exist (review finding D20). ``A_MEN`` stays as in release 1.2. The
  SRAM class is computed from the workload's access counts and the kit's
  energies (5.72 mW in run 014, against the sign-off figure's 6.01 mW). No
  read was removed, since reads whose data go unused were not searched for.
* The lanes and the tree. The eight lanes take 22.0 mW, most of it in their
  multipliers and operand registers, which work in 90% of the cycles behind
  their own gates. The tree's inputs are not gated (review finding D21), so
  no saving is counted there.
* The clock tree. ``sg13g2_buf_8`` in the trunk in place of
  ``sg13g2_buf_16`` saved 1.2 mW at the same routed skew, and is taken.
  Tighter bounds on the tree's skew (0.06 and 0.04 ns) either did not lower
  the routed skew or cost setup slack and 1.8 mW in the tree (run 015,
  trial layouts).
* The balance of the core tree. The tree builder leaves the registers on
  free branches beside the macros up to 0.2 ns ahead of those behind the
  clock gates. The flow therefore balances the core tree twice, after the
  tree on the placement estimate and again on the global routes, within a
  window of 0.06 ns below the latest register. A branch whose registers all
  lie below the window gets an ``sg13g2_buf_2`` ahead of its driver, as high
  in the tree as its spread allows without passing the latest register.
  Early registers on a net whose other loads are late get a delay buffer of
  their own. A branch that is still early then gets a smaller driver, down
  to ``sg13g2_buf_2``, while its registers stay within the latest and their
  clock slew within 0.19 ns at the slow corner. In run 016 the two passes
  added 206 delay buffers and took a driver one size down 747 times. The routed skew at
  the slow corner fell from 0.225 to 0.161 ns and the clock power from
  11.83 to 10.46 mW, for 60.52 mW in all. The skew still missed the bound
  of 0.15 ns, because a delay buffer takes about 0.14 ns at the slow corner,
  more than the window, and detailed routing moves single arrivals by up to
  0.06 ns against the global routes' estimate.
* The insertion on the routed trees. Where the latest core register is over
  the routed check's bound of 2.10 ns at the slow corner, the last stage on
  the routed database (``flow/clock_trim.tcl``) first takes out the inner
  buffers of the single chain at the head of the core tree, each of which
  drives only the next buffer of the chain and adds its own delay to every
  register, so that the port's 16x buffer drives the chain's last. It then
  takes delay cells out of the control tree's root, the smallest first,
  while that tree's mean stays no more than 0.12 ns ahead of the core
  tree's, the rule that places them after the tree. Both edits are placed
  and routed incrementally. In run 023 the tree builder gave the core tree
  one level more than in run 022, and the routed registers lay at 2.001 to
  2.134 ns at slow and the control registers at 2.127 to 2.132 ns, over the
  bound; the chain's middle buffer, ``clkbuf_1_0_0_clk``, added 0.20 ns of
  cell delay. In run 024 the stage took it and one 0.21 ns delay cell of the
  control tree out, and the registers lay at 1.879 to 2.013 ns and 1.936 to 1.941
  ns at slow. A trim that only sized drivers against a ceiling at the bound
  moved the latest register by 7 ps on its estimate and not at all once
  routed (trial on run 023's routed database), so it is not taken.
* The trim of the routed tree. A last stage on the routed database
  (``flow/clock_trim.tcl``, ``make clock-trim``) extracts the routes as the
  slow corner's views do and sizes the core tree's drivers once more, toward
  a spread of 0.14 ns, which leaves 0.01 ns of the bound to the incremental
  routes. A branch whose registers all lie more than that spread below the
  latest register gets a driver one size smaller, down to ``sg13g2_buf_1``,
  and a branch whose registers all lie more than that spread above the
  earliest gets one a size larger, up to ``sg13g2_buf_16``. A change stays
  where its branch moves toward the others, the tree's earliest and latest
  registers move no further apart, and a smaller driver keeps its
  registers' clock slew within 0.19 ns at the slow corner. Only drivers
  change, so the extracted wires stay valid while the changes are weighed.
  The changed cells are then placed and routed incrementally, the routes are
  extracted again, and the stage keeps its result only where the routed
  spread got smaller. A pass plans on estimates of the drivers that it
  sizes, which the new routes move by a few ps, and its rounds stop where no
  single driver helps alone, so a pass that leaves the routed spread above
  0.14 ns is followed by another, planned on the routes that it left, up to
  three passes. In run 017 one pass sized 25 drivers up and 2 down, and the
  routed skew at the slow corner fell from 0.161 to 0.133 ns (0.077 ns at
  the fast corner), within the bound, for 0.11 mW more. In run 022 the
  first pass sized 471 drivers and took the routed skew at slow from 0.226
  to 0.155 ns, and the second sized 4 more and left 0.144 ns, within the
  bound; a third found no driver to change. In run 024 the stage first took the chain's middle buffer and one control delay cell out, which brought every core register 0.12 ns earlier, and its two passes then sized 60 and 2 drivers, as in run 023, and took the routed skew at slow from 0.166 to 0.134 ns.
* Sizing. A power recovery stage on the routed database, which sized cells
  down on paths with setup slack and mended hold, took 1,541 cells down,
  saved 0.10 mW and left setup at -0.088 ns in sign-off, because the
  router's own extraction reads about 0.5 ns more slack than sign-off does
  (run 015, trial layouts). It is not taken. The repair buffers that
  placement and repair add take about 1.4 mW in all. Traced stage by stage
  on the layout of run 017, 7,216 cells named ``rebuffer`` come from the
  timing-driven global placement, whose repair at its first timing
  iteration added 52,240 um2 (5.3% of the cell area) and whose last, not
  virtual, iteration keeps its cells, at a worst slack of +0.62 ns on the
  placement estimate. After the clock tree the constraints are read again
  with the propagated clock, three endpoints fail by up to 0.52 ns, and the
  repair there removes 1,544 buffers, inserts 763 and leaves 5,442 named
  ``rebuffer``. A placement that keeps none of its timing repairs left
  1,762 of them, but its later repairs added 2,530 buffers for slew and
  1,309 for fanout, and the block drew 61.11 mW with a load over its limit
  and hold at +0.002 ns (trial layout after run 017), so it is not taken.

Open items
==========

* Chips outside the block still read as zero where the neighbouring block is
  absent or not contiguous, for the first block after a reset and for a block
  whose sender leaves NEXT clear (`Block edges`_).
* No DPCCH-only rebuild is made when neither DPCCH bit is known, so a
  misaligned channel after a reset converges slowly on such blocks
  (`DPCCH-only rebuild`_).
* A marker moved to an earlier word of a block or descriptor, with the rest
  of the item still sent, costs the next good block as well where the first
  remaining word carries the next item's tag (Eigg-EQ Interface, section
  Pairing). Over the model's pairing of release 1.7 (``model/framing_mixes.py``),
  8 of 368 single framing errors and 179 of 21,160 pairs of framing errors
  cost more than the interface states at the earliest and at the full-rate
  descriptor timing, each of them with such a marker. None pairs a block
  with another block's descriptor or stops the links.
* A descriptor source that sends descriptor k only after block k has been
  accepted, later than the full-rate timing, can stop both links after two
  framing errors until a core reset: 756 of the 21,160 pairs at that timing,
  with no block paired with another's descriptor.
