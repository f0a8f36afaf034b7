EP arithmetic
-------------

The EP arithmetic is four units: ``ep_solve`` (pass X, one tone a cycle),
``mm`` and ``cavity`` (pass Y, one symbol a cycle) and ``ep_scalar`` (the
scalars between passes). The solve unit is named ``ep_solve`` because
``solve`` is a reserved word in SystemVerilog. The engine has ``LANES``
copies of ``ep_solve``, ``mm`` and ``cavity`` and one ``ep_scalar`` per slot,
whose output registers hold that slot's constants until its next start.
``model/ep.py`` is the bit-accurate model of every unit, and of an inner
iteration given the transform functions.

Moment matching works over a window of the four PAM points nearest the
extrinsic mean of each dimension, not over all sixteen. This is the design's
approximation, and the sections below state every other rounding and limit
that the model reproduces.

Each pipeline carries a valid bit with its data and never stalls. The valid
bits have no reset, so ``in_valid`` must be held low for the pipeline's
latency after power-up before ``out_valid`` is used. Per-pass inputs
(``avg_var``, ``noise_var``, ``pass_const``, ``final_pass``, ``damping``)
must hold from the first ``in_valid`` of a pass until its last result.

Interface assumptions
~~~~~~~~~~~~~~~~~~~~~

We need the combined observation in the following form, and the combiner
section must match it:

- z (I and Q) has the constellation scale, 256 to a unit, so that
  z = g·X + noise with X the transmitted tone;
- g is unsigned Q4.12 (4096 is a gain of 1.0);
- the noise variance of a tone is g·sigma2, where sigma2 is the descriptor's
  noise variance, unsigned Q4.12 in squared constellation units (4096 is one
  squared unit), the same fixed-point scale as g.

The forward transform is unitary, so the tone-domain average of the solve
terms gives the time-domain posterior variance.

Labels and LLRs
~~~~~~~~~~~~~~~

A dimension's label (c0 c1 c2 c3) is LLRs 0 to 3 (I) or 4 to 7 (Q), c0
first. The Gray mapping is the one of 3GPP TS 38.211, section 5.1.5, applied
per dimension:

  x = (1 - 2c0)·(8 - (1 - 2c1)·(4 - (1 - 2c2)·(2 - (1 - 2c3))))

.. list-table::
   :header-rows: 1

   * - Point
     - 1
     - 3
     - 5
     - 7
     - 9
     - 11
     - 13
     - 15
   * - Label
     - 0011
     - 0010
     - 0000
     - 0001
     - 0101
     - 0100
     - 0110
     - 0111

Point -x has the label of x with c0 set. One LSB of a prior or extrinsic LLR
is ln 2 (0.693) in natural-log units, that is a likelihood ratio of two. A
positive LLR favours bit value 0. Extrinsic LLRs are saturated to -7 to 7.

Scalars
~~~~~~~

``ep_scalar`` works with exact integer division, round(n/d) =
floor((n + floor(d/2))/d), on three restoring dividers that take two quotient
bits a cycle, and one sequential multiplier that takes four multiplier bits a
cycle for vbar·mean term. Every result is clamped as listed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Computation
     - Clamp
   * - vbar (from ``avg_var_in``)
     - as given
     - at least 8
   * - mean term
     - round(sum_gain_term / M)
     - at most 65535
   * - nu
     - round(vbar·mean term / 2**16)
     - 4 to vbar - 1
   * - ``inv_ve``
     - round((round(2**30/nu) - round(2**30/vbar)) / 64)
     - at least 256 (ve at most 65536)
   * - ``gain``
     - round(256·vbar / (vbar - nu))
     - at most 16383
   * - ``curve``
     - round((round(K_C/nu) - round(K_C/vbar)) / 16), K_C = 756,388
     - at least 0
   * - ``avg_var_out``
     - round(sum_var / M)
     - 8 to 65535

With ``after_y`` = 1 the unit computes only ``avg_var_out`` and asserts
``done`` 18 cycles after the start cycle. With ``after_y`` = 0 it computes
``pass_const`` and asserts ``done`` after 41 cycles. After reset
``avg_var_out`` is V0 = 43,520 (170 squared units).

The extrinsic variance ve follows from 1/ve = 1/nu - 1/vbar, and the
extrinsic mean is t = ve·(x/nu - mu/vbar) = mu + a·(x - mu) with
a = vbar/(vbar - nu). ``gain`` is a in Q6.8, so an extrinsic gain of 64 or
more is taken as 63.996. ``curve`` is C = 128·log2(e)/ve with ve in squared
units, the metric curvature in 1/32 bit. K_C is 16·32768·log2(e), rounded.

Solve
~~~~~

Per tone, with mean M, observation (z, g), vbar and sigma2:

- vbar is taken with 10 significant bits, vbar' = floor(vbar / 2**v) with
  v = max(0, bit length of vbar - 10);
- D = g·vbar'·2**v + 256·sigma2 + 1 (the 1 keeps D above zero);
- e = sat16(z - round(g·M / 2**12)), per component;
- w = sat16u(round(vbar'·r·2**(k + v - 22))), the gain
  vbar/(g·vbar + sigma2) in unsigned Q8.8;
- term = sat16u(round(sigma2·r·2**(k - 18))), sigma2/(g·vbar + sigma2) in
  Q0.16;
- out = sat16(M + round(w·e / 2**8)).

The reciprocal comes from one table. With k the leading zeros of D in 33
bits, held at 26, the index i is bits 31:25 of D·2**k, and r = R[i] with
R[i] = round(2**17/(128 + i + 0.5)), so 1/D is about r·2**(k - 42) with a
relative error below 0.4%. D is below 2**32, so k is at least 1 and k + v
at most 32. A denominator below 2**6 has no noise part, so the term is zero.
The weight then saturates for either shift, because vbar'·r is at least
8·513 for vbar of 8 or more (the scalar unit's floor), which gives more than
65535 already at k = 26.

The term is the posterior variance over vbar. Its average over a pass,
times vbar, is nu (nu = vbar·(sum of terms)/M), and its sum over a pass is
at most 27 bits.

The product w·e is 16 by 17 bits, signed, taken as two 16x9 partial
products split at bit 8 of w. round(w·e / 2**8) fits 24 bits and the sum
with M 25 bits before the saturation.

Range. The weight is 1/g without noise and smaller with it, so it stays
below saturation for every g of 16 (1/256) or more, with any noise field and
any vbar from 8 up. From g = 16 to the combiner's largest gain, 32768 (8.0),
the solve is therefore an MMSE solve within the table's 0.4% and the
rounding of w. At g = 16 itself the weight may meet its saturation within
that error. Below g = 16 the weight can saturate at 255.996, which is less
than the MMSE weight at low noise, so such a tone is pulled toward the prior
mean. We do not widen the weight further, because there the Q4.12 gain has
fewer than five significant bits, and its rounding alone can move an outer
256-QAM point (15 units) by half the distance to a decision boundary or
more.

For a channel of rms gain a on each of the four antennas (a as a fraction of
Q1.15 full scale), g averages 4·a², so g = 16 is reached at a = 1/32 on
average and at larger a in a fade. A sample component clips when the real
or imaginary part of h·x reaches 16 units (32767 at 2048 a unit). A
DFT-spread 256-QAM tone is 13 units rms, so clipping begins near a = 0.3 and
reaches about 1% of the sample components at a = 0.5. z saturates only
above that. In the model, 256-QAM allocations of 96 to 300 tones with one to
four taps and 30 dB SNR per antenna decode without a hard-decision error
from a = 0.1 to 0.3. Below about 0.08 some tones in a fade are misplaced
even at 50 dB, and a floating-point LMMSE on the same rounded z and g also
makes errors there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input registers, vbar' and v
   * - 2
     - partial products g·vbar', g·M (I and Q, four each)
   * - 3
     - D, sum g·M
   * - 4
     - leading zeros (held at 26) and table index of D, residual e
   * - 5
     - table lookup of r
   * - 6, 7
     - vbar'·r, sigma2·r
   * - 8
     - shift by the exponent, round, saturate w and term
   * - 9, 10
     - w·e, two 16x9 partial products and their sum
   * - 11
     - add M, saturate

``SOLVE_LATENCY`` is 11. With the store read and the transform-buffer write
around it this leaves 7 of the specification's 18 cycles.

Moment matching
~~~~~~~~~~~~~~~

Each dimension is matched over the four points nearest its extrinsic mean.
With sample x and cavity mean mu (256 a unit):

- t = sat12(round((256·mu + gain·(x - mu)) / 2**10)), at 64 a unit, so t
  saturates at ±32 units;
- the window holds the points p_j = 2(s + j) - 15, j = 0 to 3, with
  tc = t limited to -1024 to 1023 and
  s = min(12, max(0, floor((tc + 960)/128) - 1)), so that tc lies between
  p_1 and p_2 except at the edges of the constellation;
- delta = tc - 64·p_0, at 1/64 unit (-64 to 447);
- lambda_0 = 32·P_0 and lambda_j = floor((j·C·delta - 64·j²·C)/64) + 32·P_j
  in 1/32 bit, where P_j is minus the sum of the prior LLRs of the label bits
  of p_j that are 1;
- d_j = min(63, floor((max lambda - lambda_j)/4)), in 1/8 bit;
- weight w_j = E[d_j], E[d] = round(255·2**(-d/8)), so the most likely point
  weighs 255 and every window point at least 1.

The metric is the log-likelihood -(p - t)²/ve of a dimension, taken relative
to p_0 with the terms common to the window dropped. The moments are taken
about the most likely window point c (the lowest j with d_j = 0), so that a
narrow posterior keeps its precision:

- W = sum of w_j (258 to 1020), C1 = sum of (j - c)·w_j and
  C2 = sum of (j - c)²·w_j, exact integers;
- with h = 1 where W < 512 and 0 otherwise, r = R[bits 8:2 of W·2**h] from
  the solve's table, so 1/W is about r·2**(h - 19);
- offset = round(C1·r / 2**(9-h)) and moment = round(C2·r / 2**(9-h)), at
  2**10 to a window step of two units;
- variance = max(0, moment - round(offset² / 2**10));
- mean = (p_0 + 2c)·4096 + 8·offset, at 2**12 a unit.

The posterior variance is s2 = max(1, variance I + variance Q), 256 to a
squared unit, since a window step is two units. The floor of 1 is S2_FLOOR.
``out_tv_i`` and ``out_tv_q`` carry t, sign-extended.

In a final pass the extrinsic LLR of bit b is taken over the window. Where
the window holds points of both values of the bit, it is
sat7(round((d1 - d0 - 8·L) / 8)), where dv is the least d_j of the window
points whose bit b is v and L is the prior LLR of bit b. Where every window
point has the same value of the bit, the LLR is 7 for value 0 and -7 for
value 1. This is cheaper than a max-log over all 16 points, whose metrics
would have to be formed for every point.

The largest metric is found from the six pair differences, each saturated
to 9 bits in stage 8. The distance of a point is its largest pair
difference, or zero, so the saturation loses nothing below 63/8 bit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input registers
   * - 2
     - x - mu
   * - 3, 4
     - gain·(x - mu), t
   * - 5
     - window start and delta
   * - 6
     - partial products C·delta, window priors P_j
   * - 7
     - metrics, each one sum of the partial products
   * - 8
     - pair differences
   * - 9
     - distances d_j
   * - 10
     - weights, W, sums, most likely point, nearest point of each bit value
   * - 11
     - extrinsic LLRs out (``LLR_LATENCY`` = 11); C1, C2, table lookup of r
   * - 12, 13
     - C1·r, C2·r, rounding
   * - 14, 15
     - offset², variance, mean

The outputs of ``mm`` come from the registers of stage 15, through one adder
for s2, and ``cavity`` registers them first. The pass constants are
registered in ``mm`` with the first symbol and again with the input
registers, and 9·C one cycle later, before its first use in stage 7.

Cavity update
~~~~~~~~~~~~~

The update takes one reciprocal, of 1 - s2/ve, from a table:

- ratio = floor(s2·inv_ve / 2**16), s2/ve at 1/256;
- r = G[ratio], G[i] = round(512/(1 - (i + 0.5)/256)), for ratios below
  192;
- vnew = sat16u(round(s2·r / 2**9)), which is s2/(1 - s2/ve);
- gap = sat17(round(m/4) - 16·t), m - t at 2**10 a unit;
- munew = sat16(4·t + round(gap·r / 2**11)), at 256 a unit, which is
  t + (m - t)/(1 - s2/ve) = (m - t·s2/ve)/(1 - s2/ve);
- clamp: where ratio ≥ 192 (s2 at least 3/4 of ve) or vnew < V_FLOOR,
  vnew = V_FLOOR and munew = sat16(round(m/16)), the posterior mean.
  V_FLOOR is the constant 1;
- damping: beta = 64 for a damping factor of 1.0 or more, else bits 14:9 of
  ``damping``, and each output is old + round(beta·(new - old)/64) for the
  two means and the variance. It lies between the old and the new value.

The clamp starts at 3/4 rather than at s2 = ve because a ratio near 1 puts a
far mean with a huge variance into the cavity, which the average-variance
solve does not survive. In a trial of this design with the clamp at s2 ≥ ve
only, one allocation of six diverged in the end-to-end check below (292 bit
errors of 4,608 at 26 dB).

The output word is mean I [15:0], mean Q [31:16], variance [47:32] and zero,
and ``out_var_term`` is the new variance. Its sum over a pass Y is the input
``sum_var`` of the scalar unit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input registers
   * - 2
     - partial products s2·inv_ve, gap, posterior mean at 256 a unit
   * - 3
     - ratio, clamp flag, table lookup of r
   * - 4, 5
     - s2·r, gap·r, round and saturate vnew and munew
   * - 6
     - clamp and step new - old
   * - 7, 8
     - damping products and sum

The clamp stage holds the comparisons, the multiplexer and the step from the
old value, so that a comparison against a floor register fits there later.
The damping factor is registered in the unit, first used in stage 7.

``MM_LATENCY`` is 15 + 8 = 23 cycles, from operands at the ``mm`` inputs to
the cavity word at the ``cavity`` outputs. It leaves 17 of the
specification's 40 cycles for the prior and store reads and the
forward-transform write.

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Inputs
     - Outputs
   * - ``ep_solve``
     - ``in_valid``, ``in_tone[31:0]``, ``in_obs[63:0]``, ``avg_var[15:0]``,
       ``noise_var[15:0]``
     - ``out_valid``, ``out_tone[31:0]``, ``out_term[15:0]``
   * - ``mm``
     - ``in_valid``, ``in_sample[31:0]``, ``in_cavity[63:0]``,
       ``in_prior[31:0]``, ``pass_const``, ``final_pass``
     - ``out_valid``, ``out_mean_i[17:0]``, ``out_mean_q[17:0]``,
       ``out_post_var[15:0]``, ``out_tv_i[30:0]``, ``out_tv_q[30:0]``,
       ``out_cavity[47:0]``, ``out_llr_valid``, ``out_llr[31:0]``
   * - ``cavity``
     - ``in_valid`` and the ``mm`` outputs of the same names,
       ``inv_ve[22:0]``, ``damping[15:0]``
     - ``out_valid``, ``out_cavity[63:0]``, ``out_var_term[15:0]``
   * - ``ep_scalar``
     - ``rst``, ``start``, ``after_y``, ``size_m[10:0]``,
       ``sum_gain_term[26:0]``, ``sum_var[26:0]``, ``avg_var_in[15:0]``
     - ``pass_const``, ``avg_var_out[15:0]``, ``done``

``pass_const`` is ``ep_pass_t`` of ``ep_pkg``: ``gain[13:0]``,
``curve[13:0]`` and ``inv_ve[22:0]``, 51 bits. ``out_llr_valid`` is high in
final passes only.

Verification
~~~~~~~~~~~~

``model/gen_ep_vectors.py`` writes the vectors under ``tb/unit/vectors/ep``
from the model. ``tb/unit/solve_tb.sv`` runs 576 tones in nine passes, the
last with D near 2**6, and ``tb/unit/mm_tb.sv`` runs the scalar unit and
then 512 symbols through ``mm`` and ``cavity`` in eight passes, two of them
final. Both check every result bit for bit, measure the latencies and pass
in the simulator and in Verilator. A vector file with one expected bit
changed (a solve term, a cavity variance, a final-pass LLR or a pass
constant) makes the bench fail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``SOLVE_LATENCY``
     - 14
     - 11
   * - ``MM_LATENCY``
     - 38
     - 23
   * - ``LLR_LATENCY``
     - none
     - 11
   * - Scalar unit, average variance
     - none
     - 18 cycles
   * - Scalar unit, pass constants
     - none
     - 41 cycles

The mm vectors clamp 322 of 512 updates, saturate t in 175 symbols and use
every window start from 0 to 12. They never reach vnew < V_FLOOR, which a floor of 1 cannot give.

Synthesis
~~~~~~~~~

Each unit is synthesized alone with the team's synthesis script (see
``tools/``) at SS and 678 ps, with 20 ps of uncertainty and 100 ps of input
and output delay, since the caller registers both sides. The figures are
estimates before placement, per lane for ``ep_solve``, ``mm`` and ``cavity``
and per slot for ``ep_scalar``. Run ``narrow-mm`` is the previous version and
run ``window`` the present one. The worst slack is the one that the netlist
timing reports. The synthesis estimate, which adds wires and port buffers but
optimizes to its own figure, is given beside it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Run
     - Cells
     - Registers
     - Worst slack
     - Estimate
     - Budget (cells)
   * - ``ep_solve``
     - narrow-mm
     - 11,302
     - 1,650
     - -105 ps
     - met, 1 ps
     - 4,000
   * - ``ep_solve``
     - window
     - 6,332
     - 1,100
     - -77 ps
     - met, 4 ps
     - 4,000
   * - ``mm``
     - narrow-mm
     - 39,334
     - 5,538
     - -106 ps
     - missed, 28 ps
     - 10,000
   * - ``mm``
     - window
     - 14,388
     - 2,470
     - -110 ps
     - met, 1 ps
     - 10,000
   * - ``cavity``
     - narrow-mm
     - 21,952
     - 3,750
     - -54 ps
     - met, 2 ps
     - 5,000
   * - ``cavity``
     - window
     - 6,086
     - 1,168
     - -32 ps
     - met, 3 ps
     - 5,000
   * - ``ep_scalar``
     - narrow-mm
     - 3,806
     - 572
     - -15 ps
     - met, 4 ps
     - 3,000
   * - ``ep_scalar``
     - window
     - 2,830
     - 426
     - -8 ps
     - met, 3 ps
     - 3,000

At ``LANES`` = 2 with two scalar units the EP arithmetic comes to about
59,000 cells, against about 153,000 in run ``narrow-mm``. Only ``ep_scalar``
meets its cell budget. ``mm``, ``cavity`` and ``ep_solve`` miss theirs by
44%, 22% and 58%, and every unit misses 678 ps in the netlist timing.

Every register costs about two cells here, because the flops have an inverted
output only and the register policy keeps the polarity. The delay lines
that the ports require are a large share: the old cavity word is carried 21
stages through ``mm`` and ``cavity`` (1,008 registers), and t and the priors
another 12 and 8 stages in each dimension of ``mm``. Most multipliers now
have one operand of 13 bits or less, but ``mm`` still holds five per
dimension, and ``cavity`` and ``ep_solve`` keep the 24 by 17 product
s2·inv_ve and the two 16 by 17 products g·M.

The worst paths are the input subtraction x - mu of ``mm``, the
normalization of ``avg_var`` at the input of ``ep_solve``, the first
partial product of s2·inv_ve in ``cavity`` and the restoring step of the
dividers. In each the synthesis builds a ripple adder or drives a fanout of
10 to 19 with a small cell, because its estimate finds the path met.

End-to-end check. The model was run through four inner iterations of one
outer iteration with an exact unitary DFT in place of the transform, M = 96,
random allocations of 256-QAM, gains uniform in 0.3 to 4.0 and noise at the
given ratio of symbol energy to noise.

.. list-table::
   :header-rows: 1

   * - Model
     - Allocations
     - Bit errors at 26 dB
     - Bit errors at 30 dB
   * - narrow-mm
     - 6
     - 8 of 4,608
     - 0 of 4,608
   * - window
     - 6
     - 5 of 4,608
     - 0 of 4,608
   * - narrow-mm
     - 24
     - 29 of 18,432
     - 0 of 18,432
   * - window
     - 24
     - 19 of 18,432
     - 0 of 18,432
