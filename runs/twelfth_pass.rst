Both levels, twelfth pass: the scheduler's grant rules, and engine run 17 and top run 31
==========================================================================================

This pass changed the engine's scheduler so that no measured iteration of
any pair of allocations exceeds the figures first listed for the iteration
miss, laid out both levels again with it (engine run 17 and top run 31,
the present layouts), and ran the sign-off command's checks on them one
group at a time. The README now states the present layouts only; the
account of each earlier pass stands in that pass's record.

The iteration excess
--------------------

Cause. The scheduler granted the solve and moment-matching pipelines for a
whole pass, first come first served, and set no phase for a slot's first
pass X. On the pair bench, with 1,536 tones beside 432, the small slot
missed the large slot's pass Y by 16 cycles and its pass X by 11, waited
for each whole pass (849 and 869 cycles), and then ran one iteration in each
iteration of the large slot: 2,568 cycles, an excess of 1,920. Two slots of
972 tones that started in phase waited in measured iterations until they
drifted apart (967). Pass YFINAL, which holds moment matching for up to
1.3M cycles at 576, 648, 972, 1,152 and 1,296 tones, stalled the other
slot's pass Y (1,788 for 1,296 beside 12 at one offset in the first trial
of the rules below).

Mend. Grants stay whole passes (specification, Engine control, section
Grants):

- the larger slot yields its pass X or Y to the smaller slot when the
  smaller slot will want that pipeline before the larger slot's pass would
  end and the larger slot's wait, with its waits so far in the iteration, is
  no longer than the smaller slot's would be; pass lengths are estimated
  from M;
- a slot's first pass X of an outer iteration, unless it is the smaller
  slot, waits for the other slot's next pass Y, so equal sizes run in
  opposite phase, and no first pass X starts while the other slot is in or
  waiting for pass YFINAL;
- pass YFINAL starts right behind the other slot's pass Y; it waits until
  the other slot's measured iterations end if that slot has under half as
  many tones, and is granted as pass Y is if it has over twice as many.

The rules were tried on the engine RTL with the pair sweep before the
layout. Holding pass YFINAL until the other slot's iterations end for every
pair met the figures but made the workload 26% slower (110,971 cycles); the
rules above give 83,687.

Figures, on the engine RTL of this pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - pair sweep, largest excess over every ordered pair and phase
     - 1,933 (1,296 beside 324)
     - 1,219 (1,500 beside 480, 349,881 cases, 5.4 minutes on five threads)
   * - equal pairs
     - 967 for 972 twice back to back, 1,006 for 1,536 twice (excess run)
     - pair sweep: each size's own figure, largest 503 (1,296); 264 at 1,536, 268 at
       1,500, 413 at 972
   * - bench run excess (twelve pair rounds, seven of them new, and the
       new slot 0 rounds)
     - 1,920
     - 1,058, every pair under its limit
   * - bench run workload: excess, cycles
     - 1,416, 87,805
     - 1,017, 83,687
   * - workload: slot-cycles a tone
     - 44.39 (459,209 for 10,344 tones)
     - 46.75 (483,579)
   * - scheduler bench (stand-in slot engines), 1,536 with 768
     - 12 and 1,164
     - 592 and 588
   * - scheduler bench, 1,536 with 12
     - 12 and 771
     - 37 and 771

The excess run now holds each engine's ``MAX_EXCESS`` to the figures first
listed for the miss (264, 1,002 and 420 for two of 1,536, 1,500 and 972,
and 1,416 for any other pair), and has four new rounds of equal pairs
(1,536, 1,500 and 972 twice each, and 1,296 with 324, back to back and at
three offsets). Run on the scheduler of the last pass it fails (1,920 for
1,536 with 432, 1,006 for 1,536 twice at 5,000 cycles, 967 and 880 for
972 twice); on this pass's scheduler it passes. The requirements' 200 is
still not met for unequal pairs and stays a listed miss.

The sign-off command's mutants check, run on that bench, left two survivors
in the new phase rule, both in slot 0's bits (the phase latch never set,
and the rule switched off while the other slot iterates): in every pair
round slot 0 held the first allocation. The excess run now also bounds how
late the second of two equal allocations may start (its LLR set at most the
difference of the loads' ends and 1.5M + 300 cycles after the first's),
plays the equal pairs on every engine (case excess_equal_rotated), and puts
the second of two 1,536-tone allocations in slot 0 behind a small one on
each engine (case excess_slot0). Each of the two mutants, made by hand for
slot 0 and for slot 1, fails the run, and the RTL passes it (453,637
cycles). A third survivor at the top, the saturation of the scheduler's
pass cycle count, changes nothing that any output shows: the count is read
only in passes X, Y, I and F, which end within 1,000 cycles, and it is
reset at each pass start; this is reasoning, not a proof.

The layouts
-----------

Engine run 17 is the engine's flow on this pass's RTL with the settings of
engine run 16. Top run 31 is the top's flow on the engine run 17 views with
the balanced clock tree (bound 80 ps, no skew on purpose) and ten free sites
beside each leaf buffer, the settings of trial top run 30, now the
defaults, and with a hold margin of 20 ps on the decoder's inputs for the
repair of the timing ECO's joint session (``flow/monrovia_eq/eco_port_hold.tcl``).
That margin was read on top run 28's database first: it moved only those
ports' hold (``prior_tdata`` from -19.3 to -33.9 ps at FF in the session's
view) and left setup as it was.

.. list-table::
   :header-rows: 1

   * - Figure (flow, after the timing ECO)
     - Engine run 16
     - Engine run 17
     - Top run 28
     - Trial top run 30
     - Top run 31
   * - synthesized cells
     - 359,539
     - 347,297
     - 65,359
     - 65,359
     - 64,947
   * - setup at SS (ps)
     - -102.3
     - -118.6
     - -82.2
     - -83.7
     - -215.3
   * - TNS (ns)
     - -118.2
     - -222.3
     - -15.0
     - -14.2
     - -73.8
   * - hold, both corners in one session (ps)
     - +4.3
     - +6.7
     - -13.9
     - +2.2
     - +5.0
   * - SLVT share
     - 26.4%
     - 36.5%
     - 22.3%
     - 26.1%
     - 27.8%
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0

The engine's worst path after the ECO is the second stage of a transform
pair's product (``u_xform1``, pair 0, lane 0, ``u_stage_a.dd_im_1`` into
``q_im_2``): a ripple of full adders and AO22 cells that the ECO counts as
out of reach and leaves as it is. 6,549 endpoints missed setup before the
ECO. The SLVT recovery swaps back only cells with 30 ps of setup slack, and
ran out of them at 36%, against the cap of 28%. Synthesis gave 12,242 cells
fewer than on run 16 for an RTL change of a few hundred cells, and estimated
the clock missed by 170 ps on the widened solve's gain term.

The top's worst path after the ECO is the prior store's SECDED decode
(``u_prior_store.raw_even`` into ``prior_rd_data``), 739 ps of logic launched
142 ps later than its capture register is clocked. After global placement the
top already missed by 307 ps (161 ps on top run 28), and placement put the
unit reset register in the channel between the east engines, about 1,000 um
from the tone input that it resets at the west edge. Our floorplan check fails on run 31's
placement: 74 cells other than buffers in the channel between ``u_engine0``
and ``u_engine2`` near the spine, and the unit reset register in the channel
between ``u_engine1`` and ``u_engine3``. The channels hold soft blockages,
which keep global placement out but not the legalization after it.

The sign-off command on these layouts
-------------------------------------

Each group ran alone with ``--only``, four threads each, several side by
side.

Top run 31, slack and clocks (the pending rows' texts cut)::

   OPEN  slack        33 of 36 items passed, 520 s
           fail setup/func/SS: -0.2385 ns (at least 0), unit_reset$_DFF_P_/QN to u_tone_input.owed_arrived[10]$_DFF_P_/D; 1444 of 36357 endpoints miss, by 81.86 ns in all
           fail min_period/func/SS: -0.11864 ns (at least 0), u_engine0/clk; 4 of 4 endpoints miss, by 0.4746 ns in all
           fail setup/func/TT: -0.050307 ns (at least 0), unit_reset$_DFF_P_/QN to u_tone_input.owed_arrived[10]$_DFF_P_/D; 33 of 36357 endpoints miss, by 1.287 ns in all
   OPEN  clocks       13 of 16 items passed, 1672 s
           fail port_skew/func/SS/clk: 0.04688 ns (at most 0.0339), u_llr_merge.u_output.out_data[14]$_DFFE_PP_/CLK at 0.8213, mean 0.7744; 190 of 461 port registers over
           fail port_skew/func/TT/clk: 0.043765 ns (at most 0.0339), u_llr_merge.u_output.out_data[14]$_DFFE_PP_/CLK at 0.6271, mean 0.5833; 97 of 461 port registers over
           fail port_skew/func/FF/clk: 0.041967 ns (at most 0.0339), u_llr_merge.u_output.out_data[14]$_DFFE_PP_/CLK at 0.5147, mean 0.4727; 72 of 461 port registers over

Hold passed at every corner in both modes (sign-off's hold figure
+4.9 ps), and the clock slew at TT passed at 49.8 ps. Below the unit reset
path, the worst setup ends at SS are the prior store's SECDED decode
(-218.4 ps), ``llr_tready`` into the LLR output register (-183.4 ps) and the
combiner's input registers into its partial products (-144.9 ps).

Top run 31, IR with the engines' current spread over their stripes (``make
monrovia_eq-ir-spread``, each engine copy at engine run 16's 318.1 mW)::

   FAIL  ir           2 of 3 items passed, 2248 s
           pass drop/VDD 1.2581 % (at most 1.5), 8.81 mV at clkbuf_leaf_27_clk (1101.49, 217.35)
           pass drop/VSS 1.2434 % (at most 1.5), 8.7 mV at clkbuf_19_7__f_clk (1101.01, 338.04)
           fail pending/*: nothing fails under the pending row monrovia_eq:ir: remove the row

The row stands for the sign-off command's own IR run, which feeds the
engines at the middle of their stripes and did not run on run 31.

Top run 31, early checks on the placed top: lock, placement (24 s), sdc,
constrained and exceptions (221 s) passed. Bench, run alone on this pass's
RTL: 16 of 16 items passed (132 s; the twelve runs took 43 s in all on the
loaded machine, and the command notes that over 40 s slows gatesim and
mutants). Rebuilt passed at both levels on the committed views.

Engine run 17, slack and clocks (the pending rows' texts cut)::

   OPEN  slack        35 of 36 items passed, 5913 s
           fail setup/func/SS: -0.11306 ns (at least 0), u_xform1.g_pair[0].g_lane[0].u_pair.u_stage_a.dd_im_1[0]$_DFF_P_/QN to u_xform1.g_pair[0].g_lane[0].u_pair.u_stage_a.q_im_2[13]$_DFF_P_/D; 5406 of 122928 endpoints miss, by 200.5 ns in all
   FAIL  clocks       10 of 11 items passed, 11170 s
           fail pending/*: nothing fails under the pending row eq_engine:clocks: remove the row

Setup met at TT (+87.5 ps) and FF (+153.9 ps), hold at every corner in
both modes (sign-off's hold figure +6.0 ps), and shift met. Of the clocks
items, port_skew/func/SS/clk read 0.025305 ns (at most 0.0339), TT
0.023816 ns and FF 0.02268 ns, 0 of 327 port registers over, and the clock
slew at TT 25.96 ps. The clocks check failed only on its pending row,
written for engine run 16, which is now removed.

Engine run 17, decks (the GDS that the top's decks take as checked;
``build/so_eng_decks``)::

   PASS  lvs          7 of 7 items passed, 657 s
   PASS  drc          3 of 3 items passed, 3172 s

Engine run 17, early checks on the placed engine: lock, placement (78 s),
sdc, constrained and exceptions (757 s) passed.

Front checks on this pass's final bench and RTL, run alone:

.. list-table::
   :header-rows: 1

   * - Check
     - ``eq_engine``
     - ``monrovia_eq``
   * - bench
     - 15 of 15 items (44 s of runs)
     - 16 of 16 items (41 s of runs)
   * - coverage, lines and branches
     - 99.8%, 98.0%
     - 99.7%, 97.7%
   * - mutants, all and control logic
     - 27 of 30, 20 of 20 (passes)
     - 25 of 30 (against 26), 17 of 20

Flat timing of both levels (``make monrovia_eq-flat``, our own script, four
sessions)::

   func   slow  setup_wns -215.8 setup_tns -969256.0 setup_failing 24143 hold_wns 11.3 hold_tns 0.0 hold_failing 0 annotated_missing 0
   func   fast  setup_wns 29.4 setup_tns 0.0 setup_failing 0 hold_wns 5.0 hold_tns 0.0 hold_failing 0 annotated_missing 0
   shift  slow  setup_wns 430.6 setup_tns 0.0 setup_failing 0 hold_wns 11.3 hold_tns 0.0 hold_failing 0 annotated_missing 0
   shift  fast  setup_wns 561.7 setup_tns 0.0 setup_failing 0 hold_wns 5.0 hold_tns 0.0 hold_failing 0 annotated_missing 0

The one-period bound on ``scan_in`` into the engines is the worst path of
its group at -90.6 ps, into ``u_engine3``'s first scan flop of a transform
pair's column hold.

Our own scripts: the engine's floorplan check fails on utilization (64.5%
against 66% +- 0.5), the top's on 75 cells other than buffers in the
channels; the SLVT check fails at the engine (36.5%) and passes at the top
(27.8%); the flow's slack script lists both setup misses and finds hold met
at both levels (engine +6.7 ps, top +5.0 ps).

Trial engine run, synthesis aim
-------------------------------

Synthesis aims every path at the worst slack that it can reach, and on
this pass's RTL it estimated the clock missed by 170 ps, on the widened
solve's gain term (``g_solve[0].u_solve.u_gain_var``). A trial engine run,
not kept and not numbered, added a synthesis path margin of -120 ps on that
term's registers, so that the rest would be aimed nearer the clock. It gave
344,691 cells, with the transform's pair stages as the latest path by
synthesis's estimate (210 ps over), -114.4 ps after the tree's repair and
-117.3 ps with 34.6% SLVT after the timing ECO's slow session, against
-123.9 ps and 36.0% on engine run 17 at the same point. That is within the
run-to-run spread, so the aim does not explain the engine's setup, and the
trial was stopped there to free the machine for the sign-off runs.

CI trial
--------

A clean-clone trial of ``.ci/run`` with an empty HOME, on the commit with
these layouts' settings, pending rows and hand-off views and with the bench
before its slot 0 rounds and its late-start bound, passed in 3,710 s on
eight threads, while sign-off runs shared the machine. It rebuilt engine
run 17 and top run 31 (the same flow figures: engine setup -118.6 ps, SLVT
36.5%; top setup -215.3 ps, hold +5.0 ps), proved both routed netlists
equivalent to the RTL with our own check, passed the four-state reset check
and the scan flush of all chains, and listed the misses of the pending list
(the engine's utilization, SLVT share and setup, the top's channels and
setup, the top's mutants). The bench, coverage and mutants checks of both
levels were then run alone on the final bench (above).

Against the figures listed before
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Engine run 14, top run 20
     - Engine run 16, top run 28
     - Engine run 17, top run 31
   * - Engine setup at SS after the timing ECO
     - -78.5 ps
     - -102.3 ps
     - -118.6 ps
   * - Engine setup at SS, sign-off timing group
     - -73.3 ps
     - -98.4 ps
     - -113.1 ps
   * - Engine port register skew at SS
     - 22.6 ps, met
     - 38.7 ps
     - 25.3 ps, met
   * - Top hold after the timing ECO
     - +2.9 ps
     - -13.9 ps
     - +5.0 ps
   * - Top hold at FF, sign-off
     - -6.9 ps (26 endpoints)
     - -29.0 ps (164 endpoints)
     - met at every corner
   * - Top port register skew at SS
     - 40.7 ps
     - 60.2 ps
     - 46.9 ps
   * - Flat timing, hold at FF
     - met (+2.7 ps)
     - -13.9 ps
     - met (+5.0 ps)
   * - Flat timing, one-period bound on scan_in
     - -102 ps
     - -141.1 ps
     - -90.6 ps

Back at or beyond the earlier figure, or closed: the engine's port register
skew (met, 25.3 ps, against 22.6 ps on engine run 14), the top's hold after
the ECO and at sign-off, flat hold and the one-period bound on ``scan_in``. The top's hold
came back through the timing ECO's margin on the decoder's inputs, which
are the paths where sign-off had found the misses. Not back:

- the engine's setup, -118.6 ps after the ECO and -113.1 ps at sign-off:
  the transform pair's product stage that the ECO leaves as out of reach,
  on a synthesis that moved by 12,242 cells for a small RTL change; the
  trial above shows that synthesis's aim on the solve is not the cause;
- the top's port register skew, 46.9 ps against the 40.7 ps of top run 20
  and the 32.3 ps of trial top run 30 with the same tree settings: the LLR
  output registers at the east edge are clocked 47 ps after the mean, at
  the end of the branch that reaches the edge strip through the channel.

New misses on these layouts, each with its row in the pending list: the
engine's SLVT share (36.5%), logic in the top's channels (75 cells), the
engine's utilization at the floorplan (64.5%, 65.2% before), and the top's
setup (-238.5 ps at sign-off, -76.1 ps on top run 28), whose worst paths are
the unit reset register placed in the east channel into the west edge, the
prior store's SECDED decode, ``llr_tready`` into the LLR output register and
the combiner's partial products.

What was not run
----------------

- The top's drc (9,729 s on eight cores on top run 28). The top's lvs ran
  alone after a first start beside the CI trial was stopped by our memory
  watch, and passed (2,658 s, the engines traced to their pins).
- The sign-off command's own IR run at the top; the engine's power and IR;
  gatesim at both levels.
- At the engine, the timing group's electrical, parasitics and corners and,
  on the routed engine, sdc, constrained and exceptions (these three passed
  on the placed engine); at the top, electrical, parasitics and corners.
- Routing, grid and macros at both levels, and the logic group (size,
  structure, equiv, crossings, rtl) in the sign-off command at both levels.
  CI runs our own equivalence check of both routed netlists.
- No whole sign-off run at either level.
