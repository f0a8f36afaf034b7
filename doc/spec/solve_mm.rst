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
bits a cycle. Every result is clamped as listed.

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
   * - ``coef_x``, ``coef_mu``
     - round(K_A / nu), round(K_A / vbar), K_A = 3,025,551
     - at most 2**20 - 1
   * - ``inv_ve``
     - round((round(2**30/nu) - round(2**30/vbar)) / 64)
     - at least 256 (ve at most 65536)
   * - ``quad``
     - round(inv_ve·K_G / 2**24), K_G = 94,548
     - at most 65535
   * - ``avg_var_out``
     - round(sum_var / M)
     - 8 to 65535

With ``after_y`` = 1 the unit computes only ``avg_var_out`` and asserts
``done`` 18 cycles after the start cycle. With ``after_y`` = 0 it computes
``pass_const`` and asserts ``done`` after 41 cycles. After reset
``avg_var_out`` is V0 = 43,520 (170 squared units).

K_A is 512·log2(e)·2**12 and K_G is 65536·log2(e), both rounded. The
extrinsic mean t and variance ve of the plan never appear as numbers. We use
t/ve = x/nu - mu/vbar and 1/ve = 1/nu - 1/vbar, which hold because
a = ve/nu and b = ve/vbar.

Solve
~~~~~

Per tone, with mean M, observation (z, g), vbar and sigma2:

- D = g·vbar + 256·sigma2 + 1 (the 1 keeps D above zero);
- e = sat18(z - round(g·M / 2**12)), per component;
- w = sat18u(vbar·2**26 / D), the gain vbar/(g·vbar + sigma2) in Q4.14;
- term = sat16u(sigma2·2**24 / D), sigma2/(g·vbar + sigma2) in Q0.16;
- out = sat16(M + round(w·e / 2**14)).

The term is (vbar - posterior variance)/vbar, so nu = vbar·(sum of terms)/M.
Its sum over a pass is at most 27 bits.

Reciprocals use a mantissa x in [2**15, 2**16), a seed
y0 = SEED[x bits 14:8] = round(2**25/(32768 + 256i + 128)) of 10 bits, and
one Newton step with the correction m17 = 2**17 - 1 - floor(x·y0 / 2**9), so
y0·m17 is about 2**41/x with a relative error below 2**-14.8. The solve folds
vbar and sigma2 into the Newton step, so w = round(vbar·y0·m17 / 2**(32-z))
and term = round(sigma2·y0·m17 / 2**(34-z)), where z is the number of leading
zeros of D in 33 bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - partial products g·vbar, g·M (I and Q)
   * - 2
     - D, round(g·M / 2**12)
   * - 3
     - residual e, leading zeros and mantissa of D
   * - 4
     - seed
   * - 5, 6
     - x·y0, vbar·y0, sigma2·y0
   * - 7, 8
     - times m17
   * - 9
     - shift by the exponent, round, saturate w and term
   * - 10, 11
     - w·e
   * - 12
     - add M, saturate

``SOLVE_LATENCY`` is 12. With the store read and the transform-buffer write
around it this leaves 2 of the specification's 18 cycles.

Moment matching
~~~~~~~~~~~~~~~

Metrics are in 1/256 of a bit (log2 units) before they are narrowed. Per
dimension, with sample x and cavity mean mu:

- U = sat22(round((x·coef_x - mu·coef_mu) / 2**12)), which is
  512·log2(e)·t/ve;
- for point p = ±k, lambda(p) = (p·U - k²·quad - 256·(sum of the prior LLRs
  of the label bits of p that are 1)) >> 5, in 1/8 bit (22 bits);
- d(p) = min(63, max lambda - lambda(p));
- weight(p) = E[d], E[j] = round(255·2**(-j/8)), so the most likely point
  always weighs 255;
- W, S1, S2 are the sums of weight, p·weight and p²·weight.

The moments are taken about the most likely point c (the lowest p with
d = 0), so that a narrow posterior keeps its precision:

- C1 = S1 - c·W and C2 = S2 - 2c·S1 + c²·W, exact integers;
- with s = 11 - (index of the leading one of W), a table gives
  r = R[((W << s) >> 3) - 256], R[i] = round(2**20/(256 + i + 0.5)), so
  1/W is about r·2**(s-23);
- offset = round(C1·r / 2**(13-s)), the mean minus c at 2**10 a unit;
- second = round(C2·r / 2**(7-s)) and
  variance = second - round(offset² / 2**4), at 2**16 a squared unit;
- mean = c·2**16 + offset·2**6.

The posterior variance s2 is max(1, round((var I + var Q) / 2**8)), at most
65535, 256 to a squared unit. The floor of 1 is S2_FLOOR. The posterior mean
goes to the cavity update at 2**12 to a unit (18 bits), and t/ve at 2**16 per
unit as sat31(round(floor(U_full / 2**8)·22713 / 2**12)), where U_full is the
unrounded x·coef_x - mu·coef_mu.

In a final pass the extrinsic LLR of bit j is
sat7(round((d1 - d0 - 8·L) / 8)), where db is the least d of the points
whose bit j is b and L is the prior LLR of bit j. This is max-log with the
bit's own prior removed.

The largest metric is found in two stages. Stage 5 keeps each point's
saturated distance to the largest metric of its group of four, and stage 6
each group's saturated distance to the overall largest. Both are never
negative, so their saturated sum in stage 7 is exactly d(p).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - input registers (sample, cavity mean, priors)
   * - 2, 3
     - x·coef_x - mu·coef_mu, U, half-label prior sums
   * - 4
     - 16 metrics per dimension; t/ve product starts
   * - 5
     - largest metric of each group of four, distances within the group
   * - 6
     - largest metric, distance of each group to it
   * - 7
     - d(p)
   * - 8
     - weights, pair sums, most likely point, least distance per bit value
   * - 9
     - W, S1, S2; extrinsic LLRs out (``LLR_LATENCY`` = 9)
   * - 10
     - C1, C2, normalize W, table lookup of r
   * - 11, 12
     - C1·r, C2·r
   * - 13
     - shift and round offset and second moment
   * - 14, 15
     - offset², variance, mean
   * - 16
     - s2 with floor, mean rounded to 2**12

The pass constants are registered in ``mm`` with the first symbol, and the
eight values k²·quad one cycle later, before their first use in stage 4.

Cavity update
~~~~~~~~~~~~~

The update works in precisions at 2**24 (1/v is 2**24/v):

- recip = round(y0·m17 / 2**(17-z)) is 2**24/s2, from a 16-bit mantissa of
  s2 with z leading zeros (first reciprocal);
- P = recip - inv_ve, which is 2**24/vnew;
- N = sat30(round(m·recip / 2**12) - t/ve), the numerator m/s2 - t/ve at 2**16;
- vnew = sat16u(round(y0'·m17' / 2**(27-z'))) and
  munew = sat16(round(floor(N·y0' / 2**10)·m17' / 2**(33-z'))), from a
  mantissa of P with z' leading zeros in 26 bits (second reciprocal);
- clamp: where P ≤ 0 or vnew < V_FLOOR, vnew = V_FLOOR and munew is the
  posterior mean rounded to 256 to a unit. V_FLOOR is the constant 1;
- damping: beta = min(damping, 0x8000), and the output is
  sat(round((beta·new + (0x8000 - beta)·old) / 2**15)) for the mean and the
  variance. A damping factor above 1.0 is taken as 1.0.

The output word is mean I [15:0], mean Q [31:16], variance [47:32] and zero,
and ``out_var_term`` is the new variance. Its sum over a pass Y is the input
``sum_var`` of the scalar unit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - leading zeros and mantissa of s2
   * - 2
     - seed
   * - 3, 4
     - x·y0
   * - 5, 6
     - y0·m17
   * - 7
     - recip
   * - 8
     - P; m·recip starts
   * - 9
     - leading zeros and mantissa of P, clamp flag
   * - 10
     - seed of P, numerator N
   * - 11, 12
     - x'·y0', N·y0'
   * - 13, 14
     - times m17'
   * - 15
     - shift, round, saturate vnew and munew
   * - 16
     - clamp
   * - 17, 18
     - damping products and sum

The clamp has a stage of its own, holding one 16-bit comparison and a
multiplexer, so that a comparison against a floor register fits there later.
The damping factor is registered in the unit, first used in stage 17.

``MM_LATENCY`` is 16 + 18 = 34 cycles, from operands at the ``mm`` inputs to
the cavity word at the ``cavity`` outputs. It leaves 6 of the specification's
40 cycles for the prior and store reads and the forward-transform write.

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

``pass_const`` is ``ep_pass_t`` of ``ep_pkg``: ``coef_x[19:0]``,
``coef_mu[19:0]``, ``quad[15:0]`` and ``inv_ve[22:0]``.
``out_llr_valid`` is high in final passes only.

Verification
~~~~~~~~~~~~

``model/gen_ep_vectors.py`` writes the vectors under ``tb/unit/vectors/ep``
from the model. ``tb/unit/solve_tb.sv`` runs 512 tones in eight passes, and
``tb/unit/mm_tb.sv`` runs the scalar unit and then 512 symbols through ``mm``
and ``cavity`` in eight passes, two of them final. Both check every result
bit for bit, measure the latencies and pass in the simulator and in
Verilator.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``SOLVE_LATENCY``
     - 14
     - 12
   * - ``MM_LATENCY``
     - 38
     - 34
   * - ``LLR_LATENCY``
     - none
     - 9
   * - Scalar unit, average variance
     - none
     - 18 cycles
   * - Scalar unit, pass constants
     - none
     - 41 cycles

The vectors reach the clamp on P ≤ 0 but never vnew < V_FLOOR, which a
positive P cannot give with a floor of 1.

Synthesis
~~~~~~~~~

Each unit is synthesized alone with the team's synthesis script (see
``tools/``) at SS and 678 ps, with 20 ps of uncertainty and 100 ps of input
and output delay, since the caller registers both sides. The figures are
estimates before placement. Run ``before`` is the first version of the units
and run ``narrow-mm`` the present one, in which only ``mm`` has changed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Run
     - Cells
     - Registers
     - Worst slack
     - Budget (cells)
   * - ``ep_solve``
     - before, narrow-mm
     - 11,302
     - 1,650
     - -105 ps
     - 4,000
   * - ``mm``
     - before
     - 52,338
     - 6,017
     - -285 ps
     - 14,000 with ``cavity``
   * - ``mm``
     - narrow-mm
     - 39,334
     - 5,538
     - -106 ps
     - 14,000 with ``cavity``
   * - ``cavity``
     - before, narrow-mm
     - 21,952
     - 3,750
     - -54 ps
     - 14,000 with ``mm``
   * - ``ep_scalar``
     - before, narrow-mm
     - 3,806
     - 572
     - -15 ps
     - 3,000

No unit meets its budget yet, and none closes 678 ps. The worst path of
``mm`` is now the point metrics of stage 4. The worst paths of the other units
run from an input port into the first multiplier (``ep_solve``, ``cavity``)
and through the vbar·mean term product (``ep_scalar``). At ``LANES`` = 2 the
units still exceed the planned 62,000 cells of an engine.

End-to-end check. The model was run through four inner iterations of one
outer iteration with an exact unitary DFT in place of the transform, M = 96,
six random allocations of 256-QAM, gains uniform in 0.3 to 4.0 and noise
at the given ratio of symbol energy to noise. The narrowed moment matching
gave 8 bit errors in 4,608 bits at 26 dB (12 with the first version) and none
at 30 dB (none before).
