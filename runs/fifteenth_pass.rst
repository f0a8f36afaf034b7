Bench, fifteenth pass: combiner saturation
==========================================

This pass changed one bench case and no RTL, constraint or layout setting.
Engine run 20 and top run 66 stay the present layouts, and their figures in
the run table and in the record *Both levels, fourteenth pass* stand.

Cause
-----

No case reached the combiner's saturation, and coverage listed it as
unreached. A part of z saturates only when estimates and samples are at or
next to full scale on all four antennas with matching signs, which the
drawn channels never give. A fault that takes the direction of the
saturation from bit 15 of the shifted sum instead of its sign bit 16, so
that a sum that rounds to +32,768 gives -32,768, therefore passed every run.

Mend
----

The system model takes ``saturating_tones`` per allocation (*Monrovia-EQ
verification*, section Model and vectors): h = y = (-32,768, -32,768)
saturates z_i, and h = (-32,768, -32,768) with y = (32,767, -32,768)
saturates z_q. Case extremes lists tones 0 and 61 (z_i) and 30 and 119
(z_q) of its first allocation and tones 5 (z_i) and 17 (z_q) of its last.
Over all inputs neither part of z gets below -32,768 after rounding (real sum
at least -2**33 + 2**18, imaginary sum at least -2**33 + 2**17, both found
at the corners of the input range, where these bilinear sums have their
extremes), so the arm that saturates to -32,768 stays unreached. Generating
every case again changed only the three vector files of case extremes.

Runs
----

All on this RTL, at +seed=1 and +period_ns=0.678.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Sign-off bench check, top, present vectors
     - pass, all twelve runs (the runs took 60 s)
   * - The same, with the z_i fault made by hand in a copy of the RTL
     - fails ``extremes`` at cycle 1,864, first LLR beat of tag 90; the
       other runs pass
   * - The same, with the z_q fault made by hand
     - fails ``extremes`` at cycle 1,864, first LLR beat of tag 90; the
       other runs pass
   * - The z_i fault with the previous vectors of case extremes
     - passes all twelve runs
   * - ``extremes`` in the four-state simulator, checking RAM model
     - pass, 9,308 cycles
   * - Sign-off lock, design, bench, coverage, mutants, engine
     - all pass: lines 99.8% (1,957 of 1,961), branches 98.1% (665 of 678),
       mutants 27 of 30 and 19 of 20 (1,527 s)
   * - Sign-off lock, design, bench, coverage, mutants, top
     - coverage passes: lines 99.8% (2,611 of 2,615), branches 98.2% (913
       of 930), against 99.7% and 97.7% before; mutants 24 of 30 (bar 26,
       listed) and 17 of 20 (1,946 s), the same draw and survivors as before

The combiner is a top-level unit, so only the top's coverage moved. Its
uncovered branches now include the combiner only as the two -32,768 arms.
Neither mutant draw holds a mutant of the combiner's saturation, so the
draws' figures did not change.

A clean-clone CI trial with an empty HOME, on the commit that added the
coverage figures above, passed in 5,991 s at eight threads (against 3,292 s
for the CI run of the last landing; nothing else ran on the machine). Its
layouts gave the figures of engine run 20 and top run 66 again: engine
setup -2.2 ps after the timing ECO, top setup -128.8 ps and hold -31.1 ps,
each a listed miss, and every other step passed.

Not run in this pass: any layout stage or sign-off group other than those
above.
