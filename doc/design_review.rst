Design review
=============

The plan was reviewed from the requirements and the plan alone, and the
reviewers had no part in it. Each finding below is a failing case that was
worked through with numbers. The fix is in the Monrovia-EQ specification; the
last column names the test or run that must show it. A finding whose test has
not run yet says so in the status column.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, status
   * - R1
     - Slots locked in step: with M = 1,536 and 12 the small slot waits 768
       cycles for the solve pair, 2,304 cycles an iteration against 218.
     - high
     - No lockstep. Each slot has its own slot engine and radix-stage units;
       only the solve and moment-matching pipelines are shared, granted per
       pass (specification, section Engine architecture).
     - Workload run with the 1,536 and 12 pair: the 12-tone slot waits for
       the other's whole pass; scheduler bench 768. Still open.
   * - R2
     - LLRs of a (4·4) last inverse pass leave in group order (symbols 0, 1,
       96, 97 in one beat).
     - high
     - The final pass Y writes LLRs in symbol order into the slot's free
       transform-buffer region and an output pass sends them; pass Y is
       repeated from the unchanged pass-I output.
     - Workload run: all 10,344 LLR beats equal to the model in order, at
       1,536, 1,500, 972, 768 and 12. Passed.
   * - R3
     - Radix-3 and radix-5 stages at three samples a cycle stretch passes I and
       F for M = 972.
     - high
     - Every radix-stage unit sustains its full rate at every radix.
     - Slot-engine unit bench over all 38 NR sizes: transforms bit-exact,
       cycles per pass printed. The iteration still misses 1.5M + 200 by up
       to 64 cycles from 216 tones up (listed).
   * - R4
     - A busy engine holds the shared tone stream (third allocation of a full
       carrier waits up to 40,064 cycles).
     - high
     - A descriptor is taken only while its engine has a free slot and its
       tones follow it; the front end interleaves carriers.
     - Workload run on four carriers with one engine busy. Not run yet.
   * - R5
     - No cycles for new priors at an outer-iteration boundary; a shared prior
       stream can block the other engines.
     - high
     - Per-engine prior write FIFO into cycles without prior reads; a waiting
       slot releases the shared pipelines; the decoder returns priors only
       from LLRs already sent.
     - Testbench runs late_priors and backpressure pass.
   * - R6
     - A double-bit error turns a +7 prior into -5 unmarked.
     - medium
     - An uncorrectable word reaches the engine as eight zero LLRs and is
       counted; a triple error can still be miscorrected.
     - SECDED unit bench: all 9,984 single and 55,872 double errors.
       Passed. Not reachable from the top-level ports.
   * - R7
     - With the datapath at the partition's east edge, 1,440 to 4,256 nets
       cross RAM columns on M6 against about 1,650 free tracks.
     - high
     - Datapath between the observation-and-cavity group (west) and the
       transform-buffer group (east), bank multiplexing in the RAM channels.
     - Global-route trials of the full-size partition (runs 2 to 4): all
       overflow is horizontal M6 across the transform-buffer columns, 199
       edges in run 4, and detailed routing clears it with 0 violations.
       Still watched.
   * - R8
     - Bumps at 40 um leave the top's IR drop at 1.5 to 2.5% against 1.5%.
     - high
     - Bumps at about 30 um, each given as several points under its pad.
     - IR check at both levels. Not run yet.
   * - R9
     - A 16x16 multiply needs about 770 ps in LVT against about 520 ps of
       logic a stage.
     - high
     - Two stages for every multiply; latencies counted stage by stage.
     - Unit benches: solve 11 cycles (18 from observation read to
       transform-buffer write in the slot-engine bench), moment matching and
       cavity update 23 of 40. Routed timing of the engine -65 ps against
       -34 ps (engine run 8): still open.
   * - R10
     - Row segments under 14 um beside RAMs get no taps.
     - medium
     - Channels and strips of at least 14 um, or taps placed by our own
       script.
     - Floorplan check and ``signoff --early`` taps on the placed
       partition. Passed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, status
   * - S1
     - Slots of 1,536 and 768 tones with two solve units and two
       moment-matching units shared per transform group: every phase overlaps
       by at least 384 cycles and the large slot needs at least 2,688 cycles
       against 2,504.
     - high
     - Radix-stage units are no longer shared. The shared pipelines are
       granted per pass, first come first served; the prior-read port (two
       symbols a cycle per engine) still binds the two slots' Y passes, so the
       pair may still miss. Measured, not argued.
     - Scheduler bench: 1,164 cycles of excess for the 768-tone slot beside
       1,536. Still open.
   * - S2
     - Fusing the solve into the first inverse pair exceeds 18 cycles from
       observation read to transform-buffer write for M = 1,296 (21 cycles
       before any adder).
     - high
     - Pass X writes the solved tones to the transform buffer within 18
       cycles and the first inverse pair reads them back one group later in
       the same pass (specification, slot engine section).
     - Slot-engine bench: 18 cycles from observation read to
       transform-buffer write. Fixed.
   * - S3
     - One damping register for the pass gives slot A slot B's table entry
       after the late change.
     - medium
     - The shared moment-matching pipelines serve one slot for a whole pass Y
       and the damping value is held per slot; the late change selects the
       table entry per slot at pass start.
     - Bench run with unequal sizes and the late change's four-entry table.
       Not built yet.
   * - S4
     - Four full carriers with three 1,080-tone allocations each leave about
       380 cycles for LDPC decoding and two die crossings per outer iteration.
     - high
     - Not fixed in this release. The four-carrier budget in the
       specification counts the decoder round trip with the measured
       iteration times; load of the next allocation overlaps the last
       output pass.
     - Four-carrier budget in the specification. Still open.
   * - S5
     - For M = 1,500 a first forward pass of (4·3) gives prior symbol pairs
       that do not share an address, and LLR words 125 to 128.
     - high
     - Factor orders whose first forward pass has a group count divisible by
       four, for example 1,500 = (5·5)(4·3)(5), stated for every NR size.
     - Factor-order rule in the slot-engine section; bench over all 38 NR
       sizes, and LLR order in the workload at 1,500. Fixed.

Review of the specification
---------------------------

The architecture changed from the plan (a slot engine per slot, shared solve
and moment-matching pipelines granted per pass), so the specification was
reviewed again in the same way, from the requirements and the specification
alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by, status
   * - N1
     - Shared pipelines granted per whole pass, first come first served: an
       M = 48 slot beside an M = 1,536 slot waits 768 cycles, 816 cycles an
       iteration against 272; M = 1,536 beside M = 300 takes 2,604 against
       2,504.
     - high
     - Grants stay whole passes; the larger slot yields to a smaller slot
       that will want the pipeline soon, and the first pass X, the repeated
       pass Y and pass YFINAL ask only when they end before the other slot
       next needs the pipeline (specification, Engine control, section
       Grants). The bound of 200 is still not met for every pair (N13).
     - Workload run with unequal pairs, the excess run and the scheduler
       bench. Still open as N13.
   * - N2
     - A full carrier (1,536 + 1,536 + 192 + 12 tones) needs about 104,000 of
       the engine's 105,358 slot-cycles a symbol before any decoder round
       trip, and 109,442 at the full 1.5M + 200 allowance.
     - high
     - Not fixed. The four-carrier budget is stated in the specification
       with the measured iteration times; it joins finding S4.
     - Four-carrier budget. Still open.
   * - N3
     - One in-order descriptor and tone stream: with descriptors in carrier
       order the other three engines idle for 39,168 cycles behind one busy
       engine.
     - high
     - The interface requires the front end to interleave carriers, and the
       STATUS register shows free slots. An in-band free-slot indication on
       the ``desc_`` interface would remove the dependence on that rule.
     - Workload run on four carriers. Still open.
   * - N4
     - A registered valid/ready LLR port cannot send a beat every cycle.
     - medium
     - ``llr_ready`` is a credit signal with eight entries of slack
       (specification, section Partition ports).
     - Back-pressure run on ``llr_tready``. Not run yet.
   * - N5
     - The solve's end point (transform-buffer write) does not exist in a
       fused pass X.
     - medium
     - As S2.
     - As S2.
   * - N6
     - With one stage pair (M = 12) passes X and Y as written apply both
       transforms twice; "pass-I output" is undefined without pass I.
     - medium
     - Pass contents for P = 1 and P = 2 stated; the repeated pass Y reads
       the pass-Y input.
     - Slot-engine bench and workload at M = 12. Not run yet.
   * - N7
     - Reset lengths and single-domain resets unstated; an engine leaves
       reset after the top, so a held register write can reach an engine
       still in reset.
     - medium
     - Reset behaviour and minimum lengths in the interface document; the
       top holds ports, commands and observations for 16 cycles after its
       reset, and the register port's core side leaves reset with the
       engines' logic.
     - Runs ``resets`` and ``reset_transfer`` of the testbench pass.
   * - N8
     - About 358 partition pins against the roughly 250 of the requirements'
       risk note.
     - medium
     - Accepted: the extra pins are the prior-read and slot-state signals
       that the schedule needs; the pin edge is checked against the outline.
     - Floorplan check. Not run yet.
   * - N9
     - One engine's blocked prior writes stall the shared prior stream for
       up to 768 cycles.
     - low
     - Stated as the worst-case ``prior_tready`` stall.
     - Late-priors run. Not run yet.
   * - N10
     - The late change's four-entry damping table has no entry for inner
       iterations 5 to 8.
     - low
     - The late change uses entry min(iteration, 3).
     - Late change bench. Not built yet.
   * - N11
     - At one lane per engine no engine pair can serve one carrier.
     - low
     - Accepted: one lane halves throughput, as the requirements state.
     - None needed.
   * - N12
     - The RTL reads past the end of some arrays, where it gives x: the
       column holds of the one-column radix stages (a one-bit column index
       into a one-entry array), and the transform's history, observation,
       cavity and buffer reads. Synthesis may give any value there, and the
       sign-off rtl check flags entry 0 of those column holds.
     - low
     - None yet. The one-column index stays 0 from reset on, and the
       engine's equivalence proof takes each such x as any value; bounding
       the indices would remove the x at the next RTL change.
     - The engine's equivalence check (record: Both levels, eighth pass);
       the rtl row of the pending list.
   * - N13
     - Inner-iteration excess of two allocations in one engine (pair sweep
       on the engine RTL). Outer iteration 0, over every ordered pair of the
       38 sizes and every start of the second, gives the largest excess and
       the equal pairs' figures of the specification (Engine control,
       section Iteration measurement). In later outer iterations, over
       decoder delays up to 1.5M + 300, the largest is 1,182 (1,536 beside
       900); equal pairs below 1,536 tones exceed their size's own figure
       there by one wait for the spare of the grants (up to 503, at 1,296). Alone, 25 of the 38 sizes already exceed 200
       (212 to 268) from the passes' fill and drain.
     - high
     - Not fixed, and no grant scheme can fix it at two lanes: in sustained
       interleaving of 1,536 and 432 one of the two slots exceeds 200 under
       whole-pass, per-group or per-cycle grants alike, even with no fill,
       drain or gap at all (section Bound on the iteration excess below).
       Meeting 200 for every pair needs solve and moment-matching pipelines
       faster than two tones a cycle, that is more than the requirements'
       two lanes, in an engine already over its size ceiling. The grants
       must keep every pair under the largest excess that the design listed
       before its grant rules (1,416 for any pair; 264, 1,002 and 420 for
       two of 1,536, 1,500 and 972), and must not hold the slots longer
       than the scheduler did then (44.39 cycles a tone on case workload,
       45.83 on case workload_three, counted from acceptance).
     - ``make eq_engine-excess``; bench run excess, which holds each pair
       to those figures in outer iteration 0, in its delay rounds in later
       outer iterations, and on the three held-YFINAL pairs; bench run
       workload, which holds both cases to those slot times; the goals row of
       the pending list. Still open.

Bound on the iteration excess
-----------------------------

This bound is worked out from the pass lengths of the specification (Slot
engine; Engine control, section Pass order). It holds for any way of sharing
the solve and moment-matching pipelines between the two slots.

At two lanes the solve pipelines take two tones a cycle and the
moment-matching pipelines two symbols a cycle. An inner iteration of an
M-tone allocation with three stage pairs needs M/2 cycles of the solve
(pass X), M/2 cycles of moment matching (pass Y), and M/4 cycles each for
the middle pairs (passes I and F), which use neither. The function fixes the
order within a slot: every tone of a solve is a sum over all symbols of the
moment matching before it, and every symbol of a moment matching is a sum
over all tones of the solve before it, with the middle pairs in between.

Take slot A at 1,536 tones and slot B at 432, both with three stage pairs.
Their budgets are 2,304 + 200 = 2,504 and 648 + 200 = 848 cycles an
iteration. Let o be B's own fixed time in an iteration (fill, drain, gaps
and the scalar unit, all without a shared pipeline), at least 0.

1. A's solve work, 768 cycles of both lanes, lies in a window W_X from its
   first to its last solve operand. W_X lasts at least 768 + b cycles, where
   b is the solve work that B does inside it. If B did a whole pass X
   (216 cycles of solve work) inside W_X, A's iteration would take at least
   2,304 + 216 cycles, over its budget. The same holds for A's moment
   matching window W_Y, which does not overlap W_X.
2. So W_X holds at most one stretch of B's work between two solves: passes
   I, Y and F (108 + 216 + 108 = 432 cycles) and at most o cycles of fixed
   time, besides the b cycles of solve work. B therefore stands still for
   at least (768 + b) - 432 - o - b = 336 - o cycles inside W_X. Inside
   W_Y, B's work between two moment matchings is passes F, X and I, again
   432 cycles, so B stands still as long there: 672 - 2o cycles in every
   iteration of A.
3. Each iteration of B has 648 + o cycles of work and may stand still for
   at most 200 - o cycles, so in sustained interleaving B stands still for
   at most a share (200 - o)/848 of the time, at most
   2,504 x (200 - o)/848 cycles in one iteration of A. For o = 0 that is
   591 cycles against the 672 needed, and the gap grows with o.

Hence in sustained interleaving one of the two slots exceeds 1.5M + 200 in
some iteration, whatever the grants. The figures that make it so are the
large slot's solve and moment-matching windows (M/2 at two tones a cycle)
against the small slot's work between two solves; fill and drain only add
to it. The argument is for many iterations in a row. The specification
measures (Ni - 1) iterations of each outer iteration and leaves out the one
that holds pass YFINAL, the output and the wait for priors, and such an
unmeasured iteration can take up standing-still time at the ends of a run;
the pair bench, whose runs are short, gives 884 cycles for this pair in
outer iteration 0, at every start of the second on a 16-cycle step.
