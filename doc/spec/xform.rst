Slot engine
-----------

The slot engine ``xform`` holds one slot's nine memories, four radix-stage
units and every address generator of the slot's passes. The solve and
moment-matching pipelines sit outside it and are reached through the operand
and result ports below. Everything here assumes ``LANES`` = 2 unless stated.

Transform
~~~~~~~~~

A transform of size M runs as up to three stage pairs. The first forward pair
(pass Y) has size G1, the middle pair (pass F) G2 and the last pair (pass X)
G3, with M = G1·G2·G3. A pair of size G = ra·rb is two radix stages, ra first
in the forward direction. A pair with one stage has rb = 1, and a missing pair
has size 1. The inverse transform runs the same pairs in the reverse order, so
the last forward pair and the first inverse pair work on the same groups.

Each sample of a transform has a position p = j·G2·G3 + f·G3 + l (j, f and l
are its local indices in the first, middle and last pair). Time samples sit in
natural order (symbol n at position n). After the forward transform, tone
k = K1(j) + G1·K2(f) + G1·G2·K3(l) sits at position p, where K(d) of a pair
with radices (ra, rb) is d div rb + ra·(d mod rb). Every pass works in place
on these positions.

The factor orders obey three rules:

- the last pair size G3 is a multiple of four, so a transform-buffer word never
  spans two groups of pass X and four adjacent groups of passes F, I and Y
  share one word;
- M/G1, the number of groups of the first forward pair, is a multiple of four,
  so a group pair of pass Y gives the symbol pairs (2i, 2i+1) and four adjacent
  groups give the four-symbol LLR words;
- no pair is larger than 20, and the sizes with three pairs use a split for
  which the bank search below finds a conflict-free plan.

M = 12 is the only size with one pair. Its pass Y runs no stage and its
pass X holds the whole transform.

.. list-table::
   :header-rows: 1

   * - M
     - First pair (Y)
     - Middle pair (F, I)
     - Last pair (X)
     - Shifts
     - K_M (Q2.14)
   * - 12
     - –
     - –
     - (3·4)
     - – – 11
     - 18919
   * - 24
     - (2·3)
     - –
     - (4)
     - 01 – 1
     - 13377
   * - 36
     - (3·3)
     - –
     - (4)
     - 11 – 1
     - 21845
   * - 48
     - (4)
     - –
     - (3·4)
     - 1 – 11
     - 18919
   * - 60
     - (5)
     - –
     - (4·3)
     - 1 – 11
     - 16921
   * - 72
     - (3·3)
     - –
     - (2·4)
     - 11 – 01
     - 15447
   * - 96
     - (2·4)
     - –
     - (4·3)
     - 01 – 11
     - 13377
   * - 108
     - (3·3)
     - –
     - (4·3)
     - 11 – 11
     - 25225
   * - 120
     - (5·2)
     - –
     - (4·3)
     - 10 – 11
     - 11965
   * - 144
     - (3·4)
     - –
     - (4·3)
     - 11 – 11
     - 21845
   * - 180
     - (3·5)
     - –
     - (4·3)
     - 11 – 11
     - 19539
   * - 192
     - (4·3)
     - –
     - (4·4)
     - 11 – 11
     - 18919
   * - 216
     - (2·3)
     - (3·3)
     - (4)
     - 01 11 1
     - 17837
   * - 240
     - (5·3)
     - –
     - (4·4)
     - 11 – 11
     - 16921
   * - 288
     - (4·2)
     - (3·3)
     - (4)
     - 10 11 1
     - 15447
   * - 300
     - (3·5)
     - –
     - (4·5)
     - 11 – 11
     - 15135
   * - 324
     - (3·3)
     - (3·3)
     - (4)
     - 11 11 1
     - 29127
   * - 360
     - (3·3)
     - (5)
     - (2·4)
     - 11 1 01
     - 13816
   * - 384
     - (4)
     - (4·3)
     - (2·4)
     - 1 11 01
     - 13377
   * - 432
     - (3)
     - (3·4)
     - (3·4)
     - 1 11 11
     - 25225
   * - 480
     - (4)
     - (2·5)
     - (4·3)
     - 1 01 11
     - 11965
   * - 540
     - (3·3)
     - (5·3)
     - (4)
     - 11 11 1
     - 22562
   * - 576
     - (4)
     - (4·3)
     - (3·4)
     - 1 11 11
     - 21845
   * - 600
     - (5)
     - (2·5)
     - (4·3)
     - 1 01 11
     - 10702
   * - 648
     - (3·2)
     - (3·3)
     - (4·3)
     - 10 11 11
     - 20596
   * - 720
     - (5)
     - (3·4)
     - (4·3)
     - 1 11 11
     - 19539
   * - 768
     - (3)
     - (4·4)
     - (4·4)
     - 1 11 11
     - 18919
   * - 864
     - (2·3)
     - (3·4)
     - (3·4)
     - 01 11 11
     - 17837
   * - 900
     - (3·5)
     - (5)
     - (4·3)
     - 11 1 11
     - 17476
   * - 960
     - (5)
     - (4·4)
     - (4·3)
     - 1 11 11
     - 16921
   * - 972
     - (3·3)
     - (3·3)
     - (4·3)
     - 11 11 01
     - 16817
   * - 1080
     - (3·3)
     - (2·5)
     - (4·3)
     - 11 01 11
     - 15954
   * - 1152
     - (2·4)
     - (3·4)
     - (3·4)
     - 01 11 11
     - 15447
   * - 1200
     - (3·5)
     - (5)
     - (4·4)
     - 11 1 11
     - 15135
   * - 1296
     - (3·3)
     - (4·3)
     - (3·4)
     - 11 11 11
     - 29127
   * - 1440
     - (3·4)
     - (2·5)
     - (3·4)
     - 11 01 11
     - 13816
   * - 1500
     - (5)
     - (5·3)
     - (4·5)
     - 1 11 11
     - 13537
   * - 1536
     - (3·2)
     - (4·4)
     - (4·4)
     - 10 11 11
     - 13377

The shifts column lists the right shift of each radix stage above 1, pair by
pair.

Fixed point
~~~~~~~~~~~

Samples are 16-bit I and Q, one constellation unit is 256. Twiddles and
butterfly constants are 16-bit signed Q2.14 (16384 is 1.0). Every rounding
adds half an LSB and shifts arithmetically, and every 16-bit result saturates.

- Twiddle multiply (pair input and between the stages of a pair): the exact
  complex product, shifted right by 14.
- Butterfly: a small DFT with two fraction bits, formed as in the table
  below, then shifted right by 2 + s. The shift s is 0 for radix 2 and 1 for
  radix 3, 4 and 5. M = 972 keeps the bit of its last pair's radix-4 stage,
  since its scale would otherwise reach 2. Sums are exact. A product c·t of a
  real constant c (Q2.14) and a complex term t is shifted right by 12 with
  rounding on each component. The forward outputs are
  y0 = z, y1 = r1 − jA, y2 = r2 − jB, y3 = r2 + jB, y4 = r1 + jA with
  r1 = b + p, r2 = b − p, A = q + u and B = q − v. Radix 5 gives
  (y0, y1, y2, y3, y4), radix 4 (y0, y1, y2, y4), radix 3 (y0, y1, y4) and
  radix 2 (y0, y1). The inverse takes forward output r − k as its output k.
- Scale: K_M = round(16384·2^S/sqrt(M)), S the sum of the shifts, is the input
  twiddle of the first pair of each direction (first forward pair in pass Y,
  first inverse pair in pass X). The forward transform is therefore
  DFT(x)/sqrt(M) and the inverse IDFT(X)·sqrt(M)/M within the rounding.
- Between pairs the input twiddle of a pair is W_M^e, with
  e = K1(j)·(f·G3 + l) at the middle forward pair,
  e = G1·K2(f)·l (three pairs) or K1(j)·l (two pairs) at the last forward pair,
  and the conjugates of the same factors (e = G1·K2(f)·l at the middle inverse
  pair, K1(j)·(f·G3 + l) at the last inverse pair). Inside a pair the twiddle
  between the stages is W_G^(ka·b) from a table.
- W_M^e is generated from the binary angle φ = e·round(2^32/M) mod 2^32. The
  top three bits select the octant, the next seven a table entry (cos and sin
  of the centre of the step, Q1.17), and the remaining 22 bits, less 2^21, a
  linear correction θ = ((δ >> 8)·25736) >> 12 in units of 2^-24 rad
  (cos − sin·θ, sin + cos·θ, each product shifted right by 24 with
  rounding). The result is unfolded and shifted right by 3 to Q2.14. It is
  within 0.7 LSB of the true value for every NR size.

.. list-table::
   :header-rows: 1

   * - Radix
     - z
     - b
     - p
     - q
     - u
     - v
   * - 5
     - 4(x0 + t1 + t2)
     - 4·x0 − t1 − t2
     - 9159·(t1 − t2)
     - 9630·(t3 + t4)
     - 5952·t3
     - 25212·t4
   * - 4
     - 4(s02 + s13)
     - 2(d02 + s02 − s13)
     - 2(d02 − s02 + s13)
     - 4·d13
     - 0
     - 4·d13
   * - 3
     - 4(x0 + x1 + x2)
     - 4·x0 − 2(x1 + x2)
     - 0
     - 14189·(x1 − x2)
     - 0
     - 0
   * - 2
     - 4(x0 + x1)
     - 4(x0 − x1)
     - 0
     - 0
     - 0
     - 0

Here t1 = x1 + x4, t2 = x2 + x3, t3 = x1 − x4, t4 = x2 − x3, s02 and d02
are x0 + x2 and x0 − x2, s13 and d13 are x1 + x3 and x1 − x3. The radix-5
constants are (cos 72° − cos 144°)/2, sin 144°, sin 72° − sin 144° and
sin 72° + sin 144°, and (cos 72° + cos 144°)/2 = −1/4 is exact. The radix-3
constant is sin 60°.

The model in ``model/xform.py`` (``forward`` and ``inverse``) follows these
rules bit for bit. Over one random 256-QAM block of every NR size the forward
result is within 1.35 LSB rms (20 LSB worst) per component of the exact
unitary DFT, and ``inverse(forward(x))`` returns x within 2.1 LSB rms (30 LSB
worst, M = 1536). The earlier form, with every root product rounded, gave
1.34 and 2.1 LSB rms on the same blocks.

Radix-stage units
~~~~~~~~~~~~~~~~~

A pair unit is two radix-stage units with an input twiddle multiplier in front
and the inter-stage twiddle multiplier between them. It takes one sample a
cycle and lane, in position order, and gives one sample a cycle in position
order. One stage unit of each pair runs interleaved butterflies (up to five
columns), the other consecutive ones. The forward pair uses the interleaved
unit first, the inverse pair second.

A stage unit keeps the earlier rows of a group in a shift register of
(r − 1)·columns samples (15 in the interleaved unit, 4 in the other). When
the last row of a column arrives, the column's butterfly runs in three
cycles: input sums, constant products, output terms. Row 0 leaves directly.
The other rows wait as output terms in a hold register until they are read
out: r1 and A (88 bits a column), r2 (44 bits) and B (44 bits, only for the
three columns that radix 5 can have). The output is formed and rounded as it leaves. One set of input
adders and constant multipliers serves all radices, so a stage unit has five
real-by-complex constant products (ten multipliers).

From a group's first input to its first output a pair takes G + 11 cycles:
three for each twiddle multiply (two for the product, one for rounding) and
three for each stage, plus the wait for the last input row of the
interleaved stage.

``xform`` has two pair units of two lanes. In passes F and I both units work
on the same direction, four groups at a time. In pass X unit 0 runs the last
forward pair and unit 1 the first inverse pair. In pass Y unit 0 runs the last
inverse pair and unit 1 the first forward pair. Each lane has its own twiddle
generator.

The twiddle exponents are built from counters. Digit-reversed indices K(d)
are stepped with their index (K grows by ra, or restarts at the next high
digit), the group position of pass X and the offset f·G3 of pass F are
stepped with their groups, so no division remains. The exponent stream
starts with ``pass_start``, one cycle ahead of the others, and its exponents
are registered before the generators. The generator splits e·round(2^32/M)
into four products of at most 6 by 16 bits and keeps only the bits below
2^32.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Store
     - Instances
     - Word
     - Address
   * - Observation
     - ``u_obs0`` to ``u_obs2``
     - bits 63:0 tone of lane 0, 127:64 tone of lane 1 (zero for a lone
       group)
     - sequence index t = π·G3 + l of pass X (group pair π, last-pair position
       l) in RAM t mod 3, address t div 3
   * - Cavity
     - ``u_cav0`` to ``u_cav2``
     - bits 63:0 symbol 2i, 127:64 symbol 2i+1
     - sequence index u = 2·G1·q + G1·h + l of pass Y (quad q, half h,
       first-pair position l) in RAM u mod 3, address u div 3
   * - Transform buffer
     - ``u_tbuf0`` to ``u_tbuf2``
     - positions 4w to 4w+3, position 4w+s in bits 32s+31:32s
     - word w of region R in RAM (w + k1·a + k2·(a div s) + d·R) mod 3,
       address 128·R + a, with a = w div 3

The three words of one address always fall into three different RAMs. Each
region holds 384 words. The regions of the passes are:

.. list-table::
   :header-rows: 1

   * - Pass
     - Three pairs
     - One or two pairs
   * - X
     - reads 0, writes 1, ring in 0
     - reads 0, writes 1, ring in 0
   * - I
     - reads 1, writes 0
     - not run
   * - Y
     - reads 0, writes 1
     - reads 1, writes 0
   * - YFINAL
     - reads 0, LLR words to 1
     - reads 1, LLR words to 0
   * - F
     - reads 1, writes 0
     - not run
   * - LOAD
     - clears region 0
     - clears region 0

A pass Y repeated after an output pass reads the same unchanged region as the
pass YFINAL before it.

Every transform-buffer access has its RAM and address computed four cycles
ahead (``PLACE_LATENCY``) by early copies of the read, write and ring
sequencers: word index, a = w div 3, a div s by the per-size reciprocal
ceil(2^13/s) (exact for a below 128 and s up to 48), then the bank. The size
table holds the reciprocal in place of s.

The bank coefficients, the ring distance of pass X and two small write delays
were found per size by a search over the exact access schedule of passes X,
Y, F and I. With them no RAM gets two accesses in one cycle for any NR size.
The LLR words of pass YFINAL, which only pass OUT reads, have bank
coefficients of their own (region term 0) and a write delay of their own,
searched against the reads of pass YFINAL. For 576, 648, 972, 1,152 and 1,296
no such choice exists, so their pass YFINAL idles for the listed number of
cycles after each half, which puts every LLR write into a cycle without a
read. The searches are ``search_bank_plan`` and ``yfinal_plan`` in the model.
The schedule depends on ``SOLVE_LATENCY`` and ``MM_LATENCY``, so there is one
plan for each latency pair that ``xform`` supports, and elaboration stops for
any other pair. The table below is the plan for 16 and 38. The plan for the
reduced pipelines (10 and 23) is listed after it. ``xform_pkg`` holds both
and is written by ``model/gen_xform_pkg.py`` from the model.

.. list-table::
   :header-rows: 1

   * - M
     - Data k1, k2, s, d
     - Ring
     - Y delay
     - F/I delay
     - LLR k1, k2, s
     - LLR delay
     - YFINAL gap
   * - 12
     - 0, 0, 1, 2
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 24
     - 0, 0, 1, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 36
     - 0, 0, 1, 1
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 48
     - 2, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 60
     - 2, 1, 2, 2
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 72
     - 0, 0, 1, 2
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 96
     - 2, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 108
     - 2, 1, 2, 2
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 120
     - 2, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 144
     - 2, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 180
     - 2, 1, 2, 2
     - 1
     - 0
     - 0
     - 0, 1, 1
     - 0
     - 0
   * - 192
     - 0, 0, 1, 0
     - 7
     - 0
     - 0
     - 0, 0, 1
     - 1
     - 0
   * - 216
     - 0, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 1, 2
     - 0
     - 0
   * - 240
     - 0, 0, 1, 1
     - 7
     - 1
     - 0
     - 0, 0, 1
     - 1
     - 0
   * - 288
     - 0, 0, 1, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 300
     - 0, 2, 13, 2
     - 1
     - 1
     - 0
     - 0, 2, 8
     - 2
     - 0
   * - 324
     - 0, 1, 3, 2
     - 1
     - 0
     - 2
     - 0, 1, 3
     - 1
     - 0
   * - 360
     - 0, 0, 1, 2
     - 1
     - 0
     - 2
     - 0, 0, 1
     - 1
     - 0
   * - 384
     - 0, 1, 8, 0
     - 1
     - 0
     - 2
     - 0, 1, 14
     - 0
     - 0
   * - 432
     - 2, 2, 2, 1
     - 1
     - 1
     - 0
     - 1, 1, 2
     - 0
     - 0
   * - 480
     - 2, 1, 2, 1
     - 1
     - 3
     - 1
     - 0, 2, 2
     - 3
     - 0
   * - 540
     - 0, 1, 2, 2
     - 1
     - 0
     - 0
     - 1, 2, 2
     - 2
     - 0
   * - 576
     - 2, 1, 2, 0
     - 1
     - 0
     - 1
     - 2, 1, 2
     - 0
     - 6
   * - 600
     - 2, 1, 2, 2
     - 1
     - 3
     - 3
     - 1, 1, 27
     - 1
     - 0
   * - 648
     - 0, 2, 1, 0
     - 5
     - 0
     - 0
     - 0, 2, 1
     - 0
     - 10
   * - 720
     - 2, 2, 12, 1
     - 5
     - 0
     - 0
     - 2, 2, 12
     - 1
     - 0
   * - 768
     - 0, 0, 1, 0
     - 7
     - 0
     - 0
     - 0, 0, 1
     - 1
     - 0
   * - 864
     - 2, 1, 2, 1
     - 1
     - 0
     - 3
     - 2, 1, 2
     - 0
     - 0
   * - 900
     - 2, 1, 2, 2
     - 1
     - 1
     - 0
     - 2, 1, 2
     - 0
     - 0
   * - 960
     - 2, 1, 2, 2
     - 1
     - 3
     - 3
     - 1, 1, 45
     - 1
     - 0
   * - 972
     - 0, 2, 1, 2
     - 5
     - 1
     - 2
     - 0, 2, 1
     - 0
     - 14
   * - 1080
     - 2, 1, 2, 1
     - 1
     - 2
     - 1
     - 0, 2, 2
     - 2
     - 0
   * - 1152
     - 2, 1, 2, 0
     - 1
     - 0
     - 1
     - 2, 1, 2
     - 0
     - 9
   * - 1200
     - 0, 0, 1, 1
     - 7
     - 2
     - 0
     - 0, 1, 33
     - 0
     - 0
   * - 1296
     - 2, 1, 2, 0
     - 1
     - 1
     - 1
     - 2, 1, 2
     - 0
     - 14
   * - 1440
     - 2, 1, 2, 1
     - 1
     - 0
     - 1
     - 0, 1, 1
     - 0
     - 0
   * - 1500
     - 0, 1, 10, 2
     - 1
     - 0
     - 2
     - 0, 1, 10
     - 2
     - 0
   * - 1536
     - 0, 0, 1, 1
     - 7
     - 0
     - 1
     - 0, 0, 1
     - 0
     - 0


Plan for ``SOLVE_LATENCY`` = 10 and ``MM_LATENCY`` = 23. For M = 972 the
search had to allow longer write delays (Y up to 7, F/I up to 5).

.. list-table::
   :header-rows: 1

   * - M
     - Data k1, k2, s, d
     - Ring
     - Y delay
     - F/I delay
     - LLR k1, k2, s
     - LLR delay
     - YFINAL gap
   * - 12
     - 0, 0, 1, 2
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 24
     - 0, 0, 1, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 36
     - 0, 0, 1, 1
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 48
     - 2, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 60
     - 2, 1, 2, 2
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 72
     - 0, 0, 1, 2
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 96
     - 2, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 108
     - 2, 1, 2, 2
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 120
     - 2, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 1, 3
     - 0
     - 0
   * - 144
     - 2, 1, 2, 0
     - 1
     - 0
     - 0
     - 0, 2, 2
     - 0
     - 0
   * - 180
     - 2, 1, 2, 2
     - 1
     - 0
     - 0
     - 0, 1, 1
     - 0
     - 0
   * - 192
     - 0, 0, 1, 0
     - 7
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 216
     - 0, 0, 1, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 240
     - 0, 0, 1, 1
     - 7
     - 1
     - 0
     - 0, 0, 1
     - 1
     - 0
   * - 288
     - 0, 0, 1, 0
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 10
   * - 300
     - 0, 0, 1, 2
     - 1
     - 1
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 324
     - 0, 1, 3, 1
     - 1
     - 0
     - 0
     - 0, 1, 3
     - 1
     - 0
   * - 360
     - 0, 0, 1, 2
     - 1
     - 0
     - 2
     - 0, 0, 1
     - 1
     - 0
   * - 384
     - 0, 1, 8, 2
     - 1
     - 0
     - 1
     - 0, 1, 7
     - 0
     - 0
   * - 432
     - 2, 1, 2, 0
     - 1
     - 0
     - 1
     - 2, 1, 2
     - 0
     - 3
   * - 480
     - 2, 1, 2, 1
     - 1
     - 1
     - 1
     - 2, 1, 2
     - 0
     - 0
   * - 540
     - 0, 1, 5, 2
     - 1
     - 0
     - 0
     - 0, 1, 5
     - 1
     - 0
   * - 576
     - 2, 1, 2, 1
     - 1
     - 0
     - 3
     - 2, 1, 2
     - 0
     - 0
   * - 600
     - 2, 2, 2, 2
     - 1
     - 0
     - 1
     - 0, 0, 1
     - 4
     - 0
   * - 648
     - 0, 2, 1, 2
     - 5
     - 0
     - 2
     - 0, 2, 1
     - 0
     - 6
   * - 720
     - 2, 2, 2, 1
     - 1
     - 0
     - 0
     - 0, 0, 1
     - 4
     - 0
   * - 768
     - 0, 0, 1, 0
     - 7
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 864
     - 2, 1, 2, 0
     - 1
     - 0
     - 1
     - 2, 1, 2
     - 0
     - 6
   * - 900
     - 0, 2, 1, 2
     - 5
     - 0
     - 2
     - 0, 2, 1
     - 0
     - 0
   * - 960
     - 2, 2, 2, 1
     - 1
     - 0
     - 2
     - 0, 0, 1
     - 4
     - 0
   * - 972
     - 1, 2, 2, 0
     - 7
     - 7
     - 5
     - 0, 1, 2
     - 0
     - 0
   * - 1080
     - 2, 1, 2, 1
     - 1
     - 0
     - 1
     - 0, 1, 1
     - 0
     - 0
   * - 1152
     - 0, 2, 1, 1
     - 5
     - 0
     - 1
     - 0, 1, 2
     - 0
     - 0
   * - 1200
     - 0, 0, 1, 1
     - 7
     - 1
     - 0
     - 0, 0, 1
     - 0
     - 0
   * - 1296
     - 0, 2, 1, 1
     - 5
     - 0
     - 1
     - 0, 1, 2
     - 0
     - 0
   * - 1440
     - 2, 1, 2, 1
     - 1
     - 1
     - 1
     - 0, 2, 2
     - 0
     - 0
   * - 1500
     - 0, 0, 1, 2
     - 1
     - 0
     - 2
     - 0, 0, 1
     - 0
     - 0
   * - 1536
     - 0, 0, 1, 0
     - 7
     - 0
     - 0
     - 0, 0, 1
     - 0
     - 0

Passes
~~~~~~

Every pass reads its words in a fixed order and writes each result word at a
fixed number of cycles after the read of the same word.

LOAD
  Tones arrive in natural order, at most one every second cycle. Each tone is
  written into its half of its observation word by read-modify-write. In
  parallel the cavity stores are filled with mean 0 and variance
  V0 = 170·256 = 43520, and region 0 of the transform buffer is cleared
  (the forward transform of zero means). ``pass_done`` follows the last of
  these writes.

X
  Lanes 0 and 1 take groups 2π and 2π+1 of the last pair (a lone last group
  runs on lane 0). Both lanes' input words are read in the same cycle, one
  word every four cycles. The forward pair output goes to ``solve_tone`` one
  cycle after the observation word is read. The two lanes' results of
  positions 2k and 2k+1 form one ring word, which is written in the cycle the
  second result returns into the group pair's own input words in region 0
  (a lone group uses its region 1 output words for odd k). The ring word is
  read back 2·(ring distance) cycles later and feeds the first inverse pair,
  whose output words are written to region 1.

I and F
  Four adjacent groups (positions 4w to 4w+3 of each middle-pair step) run
  at once, one word a cycle, in the order j, then the quarter of l, then f.

Y
  Groups 4q, 4q+1 run on lanes 0 and 1 (half 0), then groups 4q+2, 4q+3
  (half 1). Every word is read once for each half. The inverse output meets
  the cavity word (read one cycle earlier) and the prior pair (requested
  ``PRIOR_LATENCY`` cycles earlier at ``1024·SLOT + n/2``) at the ``mm``
  inputs in one cycle, lane 0 with the even symbol. ``mm_ret_cavity`` is
  written back to the cavity store and its mean enters the first forward
  pair. Half-0 results wait in a hold buffer and are written with the half-1
  results as whole words.

YFINAL
  As Y without the forward pair and the cavity write. The LLR fields of half
  0 wait in the same hold buffer, and each four-symbol word is written into
  the free region at word index n/4. The LLR words use their own bank
  function, and five sizes add idle cycles after each half (see the bank
  plan).

OUT
  LLR words are read in symbol order and sent as two beats each on
  ``llr_data``. A beat is taken in a cycle in which ``llr_valid`` and
  ``llr_ready`` are both high. The first read waits four cycles after
  ``pass_start`` for the placement of its word. Then a word takes five cycles
  while ``llr_ready`` stays high (read, RAM, capture, one cycle for each
  beat).

The schedules and the bank plan are built for ``LANES`` = 2. ``LANES`` = 1
is not implemented yet, and ``xform`` stops at elaboration for it.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - observation read to ``solve_valid``
     - 1
   * - ``solve_valid`` to ``solved_valid``
     - ``SOLVE_LATENCY`` (16)
   * - observation read to ring-word write
     - ``SOLVE_LATENCY`` + 2 = 18 for the first tone of a word, 17 for the
       second
   * - ``mm_valid`` to ``mm_ret_valid``
     - ``MM_LATENCY`` (38)
   * - cavity read to ``mm_valid``
     - 1
   * - ``prior_rd_en`` to ``mm_valid``
     - ``PRIOR_LATENCY`` (6)

The solve limit of the specification (18 cycles) holds for ``SOLVE_LATENCY``
up to 16. The figures in brackets are the planned pair. ``xform`` also takes
10 and 23, and 10 and 22, the latencies of the reduced solve and
moment-matching pipelines. For 22 the search
finds no conflict-free plan for M = 972, even with write delays up to 7 and
ring distances up to 11. With ``MM_LATENCY`` = 22 ``xform`` therefore
registers ``mm_ret_valid``, ``mm_ret_cavity`` and ``mm_ret_llr`` once more
and runs the plan for 23, which costs pass Y one cycle. Any other pair needs
a new search and a new plan in the size table.

Cycle budget
~~~~~~~~~~~~

The table counts each pass from the cycle with ``pass_start`` to the cycle
with ``pass_done``, both included, with the pipeline depths above. The first
read of a pass comes seven cycles after ``pass_start``, since the twiddle
generators must run ahead of it. The scheduler's gaps between passes and the
scalar unit are not included. The unit testbench measures every entry.

.. list-table::
   :header-rows: 1

   * - M
     - X
     - I
     - Y
     - F
     - Iteration
     - 1.5M + 200
     - Margin
   * - 12
     - 94
     - –
     - 78
     - –
     - 172
     - 218
     - 46
   * - 24
     - 78
     - –
     - 94
     - –
     - 172
     - 236
     - 64
   * - 36
     - 86
     - –
     - 106
     - –
     - 192
     - 254
     - 62
   * - 48
     - 106
     - –
     - 102
     - –
     - 208
     - 272
     - 64
   * - 60
     - 118
     - –
     - 110
     - –
     - 228
     - 290
     - 62
   * - 72
     - 114
     - –
     - 124
     - –
     - 238
     - 308
     - 70
   * - 96
     - 130
     - –
     - 134
     - –
     - 264
     - 344
     - 80
   * - 108
     - 142
     - –
     - 142
     - –
     - 284
     - 362
     - 78
   * - 120
     - 142
     - –
     - 150
     - –
     - 292
     - 380
     - 88
   * - 144
     - 154
     - –
     - 166
     - –
     - 320
     - 416
     - 96
   * - 180
     - 178
     - –
     - 190
     - –
     - 368
     - 470
     - 102
   * - 192
     - 198
     - –
     - 190
     - –
     - 388
     - 488
     - 100
   * - 216
     - 174
     - 84
     - 190
     - 84
     - 532
     - 524
     - -8
   * - 240
     - 230
     - –
     - 221
     - –
     - 451
     - 560
     - 109
   * - 288
     - 210
     - 102
     - 230
     - 102
     - 644
     - 632
     - -12
   * - 300
     - 258
     - –
     - 251
     - –
     - 509
     - 650
     - 141
   * - 324
     - 230
     - 113
     - 250
     - 113
     - 706
     - 686
     - -20
   * - 360
     - 258
     - 118
     - 268
     - 118
     - 762
     - 740
     - -22
   * - 384
     - 266
     - 131
     - 270
     - 131
     - 798
     - 776
     - -22
   * - 432
     - 298
     - 141
     - 293
     - 141
     - 873
     - 848
     - -25
   * - 480
     - 322
     - 152
     - 321
     - 152
     - 947
     - 920
     - -27
   * - 540
     - 338
     - 171
     - 358
     - 171
     - 1038
     - 1010
     - -28
   * - 576
     - 370
     - 178
     - 366
     - 178
     - 1092
     - 1064
     - -28
   * - 600
     - 382
     - 184
     - 383
     - 184
     - 1133
     - 1100
     - -33
   * - 648
     - 414
     - 192
     - 406
     - 192
     - 1204
     - 1172
     - -32
   * - 720
     - 450
     - 213
     - 440
     - 213
     - 1316
     - 1280
     - -36
   * - 768
     - 486
     - 229
     - 460
     - 229
     - 1404
     - 1352
     - -52
   * - 864
     - 514
     - 252
     - 514
     - 252
     - 1532
     - 1496
     - -36
   * - 900
     - 538
     - 251
     - 551
     - 251
     - 1591
     - 1550
     - -41
   * - 960
     - 562
     - 280
     - 563
     - 280
     - 1685
     - 1640
     - -45
   * - 972
     - 582
     - 275
     - 575
     - 275
     - 1707
     - 1658
     - -49
   * - 1080
     - 622
     - 302
     - 630
     - 302
     - 1856
     - 1820
     - -36
   * - 1152
     - 658
     - 322
     - 662
     - 322
     - 1964
     - 1928
     - -36
   * - 1200
     - 710
     - 326
     - 702
     - 326
     - 2064
     - 2000
     - -64
   * - 1296
     - 730
     - 358
     - 737
     - 358
     - 2183
     - 2144
     - -39
   * - 1440
     - 802
     - 392
     - 814
     - 392
     - 2400
     - 2360
     - -40
   * - 1500
     - 858
     - 413
     - 830
     - 413
     - 2514
     - 2450
     - -64
   * - 1536
     - 870
     - 422
     - 850
     - 422
     - 2564
     - 2504
     - -60

The sizes up to 192, and 240 and 300, meet the iteration budget. The 24 sizes
with three pairs from 216 upward miss it by 8 to 64 cycles before the
scheduler's own gaps are added (1,536 by 60, 1,500 by 64). The overhead of an
iteration is about twice the sum of the pair sizes, the two shared latencies
(54 cycles), six pair pipelines of 11 cycles and four pass starts of 7 cycles.
These misses stay listed. Overlapping the start of a pass with the drain of
the previous one would recover most of them, since the first words of a pass
are written early in the pass before it, but the bank plan does not cover
two passes at once yet.

With the reduced pipelines (``SOLVE_LATENCY`` = 10, ``MM_LATENCY`` = 23, or
22 with the extra register) and their own bank plan the unit testbench
measured the table below. The solve and moment-matching units now take 11 and
23 cycles, so running them unpadded needs a plan for that pair, which has not
been searched yet; the engine pads both to 16 and 38. The 21
sizes from 360 upward still miss the budget, by 1 to 46 cycles.

.. list-table::
   :header-rows: 1

   * - M
     - X
     - I
     - Y
     - F
     - Iteration
     - Margin
   * - 12
     - 90
     - –
     - 63
     - –
     - 153
     - 65
   * - 24
     - 74
     - –
     - 79
     - –
     - 153
     - 83
   * - 36
     - 82
     - –
     - 91
     - –
     - 173
     - 81
   * - 48
     - 102
     - –
     - 87
     - –
     - 189
     - 83
   * - 60
     - 114
     - –
     - 95
     - –
     - 209
     - 81
   * - 72
     - 110
     - –
     - 109
     - –
     - 219
     - 89
   * - 96
     - 126
     - –
     - 119
     - –
     - 245
     - 99
   * - 108
     - 138
     - –
     - 127
     - –
     - 265
     - 97
   * - 120
     - 138
     - –
     - 135
     - –
     - 273
     - 107
   * - 144
     - 150
     - –
     - 151
     - –
     - 301
     - 115
   * - 180
     - 174
     - –
     - 175
     - –
     - 349
     - 121
   * - 192
     - 194
     - –
     - 175
     - –
     - 369
     - 119
   * - 216
     - 170
     - 84
     - 175
     - 84
     - 513
     - 11
   * - 240
     - 226
     - –
     - 206
     - –
     - 432
     - 128
   * - 288
     - 206
     - 102
     - 215
     - 102
     - 625
     - 7
   * - 300
     - 254
     - –
     - 236
     - –
     - 490
     - 160
   * - 324
     - 226
     - 111
     - 235
     - 111
     - 683
     - 3
   * - 360
     - 254
     - 118
     - 253
     - 118
     - 743
     - -3
   * - 384
     - 262
     - 130
     - 255
     - 130
     - 777
     - -1
   * - 432
     - 294
     - 142
     - 277
     - 142
     - 855
     - -7
   * - 480
     - 318
     - 152
     - 304
     - 152
     - 926
     - -6
   * - 540
     - 334
     - 171
     - 343
     - 171
     - 1019
     - -9
   * - 576
     - 366
     - 180
     - 351
     - 180
     - 1077
     - -13
   * - 600
     - 378
     - 182
     - 365
     - 182
     - 1107
     - -7
   * - 648
     - 410
     - 194
     - 391
     - 194
     - 1189
     - -17
   * - 720
     - 438
     - 213
     - 425
     - 213
     - 1289
     - -9
   * - 768
     - 482
     - 229
     - 445
     - 229
     - 1385
     - -33
   * - 864
     - 510
     - 250
     - 499
     - 250
     - 1509
     - -13
   * - 900
     - 542
     - 253
     - 535
     - 253
     - 1583
     - -33
   * - 960
     - 558
     - 279
     - 545
     - 279
     - 1661
     - -21
   * - 972
     - 582
     - 278
     - 566
     - 278
     - 1704
     - -46
   * - 1080
     - 618
     - 302
     - 613
     - 302
     - 1835
     - -15
   * - 1152
     - 662
     - 322
     - 647
     - 322
     - 1953
     - -25
   * - 1200
     - 706
     - 326
     - 686
     - 326
     - 2044
     - -44
   * - 1296
     - 734
     - 358
     - 721
     - 358
     - 2171
     - -27
   * - 1440
     - 798
     - 392
     - 800
     - 392
     - 2382
     - -22
   * - 1500
     - 854
     - 413
     - 815
     - 413
     - 2495
     - -45
   * - 1536
     - 866
     - 421
     - 835
     - 421
     - 2543
     - -39

Synthesis
~~~~~~~~~

One ``xform`` with ``LANES`` = 2 and the planned latencies, synthesized alone
at the SS corner with the LVT, RVT and SLVT libraries at 0.678 ns, with 0 ps
port delays. Slack is the synthesis estimate with layout effects, and in
brackets the path report with longer wires.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Cells
     - Registers
     - Worst slack (ps)
   * - ``xform/synth2``
     - accumulating stage units, dividers in the address paths
     - 157,680
     - 20,522
     - −1,586 (−1,740)
   * - ``xform2/s_final2``
     - small-DFT stage units, counters and placement pipelines
     - 150,453
     - 21,121
     - −107 (−338)

The timing gain comes from the exponent counters, the placement pipelines,
the registered stage settings and the split angle product. The area is far
above the planned 62,000 cells for two instances. A pair lane (two stage
units and two twiddle multipliers) still takes about 26,000 cells, because
each stage unit has ten constant multipliers and every twiddle multiplier
four 16-by-16 products, and the four twiddle generators take about 14,000.
The remaining path runs from the decoded radix of a stage unit through the
input sums into the product operands.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - in
     - clock, synchronous active-high reset
   * - ``pass_start``, ``pass_kind``, ``size_m[10:0]``
     - in
     - start of a pass (pulse), its code from ``eq_pkg``, M
   * - ``pass_done``
     - out
     - pulse one cycle after the last write of the pass (OUT: after the last
       beat)
   * - ``load_valid``, ``load_data[63:0]``, ``load_last``
     - in
     - tones of pass LOAD, natural order
   * - ``solve_valid``, ``solve_tone``, ``solve_obs``
     - out
     - per lane, operands of the solve pipelines
   * - ``solved_valid``, ``solved_tone``
     - in
     - per lane, results ``SOLVE_LATENCY`` cycles later
   * - ``mm_valid``, ``mm_sample``, ``mm_cavity``
     - out
     - per lane, inverse output and old cavity word
   * - ``prior_rd_en``, ``prior_rd_addr[10:0]``
     - out
     - prior read of symbol pair n/2
   * - ``mm_ret_valid``, ``mm_ret_cavity``, ``mm_ret_llr``
     - in
     - per lane, results ``MM_LATENCY`` cycles later
   * - ``llr_valid``, ``llr_data[63:0]``, ``llr_last``
     - out
     - LLR beats of pass OUT
   * - ``llr_ready``
     - in
     - beats may leave

Parameters: ``LANES`` (1 or 2), ``SLOT`` (0 or 1, the prior address offset),
``SOLVE_LATENCY`` and ``MM_LATENCY``.
