Both levels, eleventh pass: CI's disk, committed hand-off views and trials of the top's clock tree
==================================================================================================

Engine run 16 and top run 28 stay the hand-off layouts. This pass made CI
fit its disk, committed the hand-off views, and tried two settings of the
top's clock tree in trial top runs 29 and 30, which were judged by the
sign-off command's slack, clocks and IR checks and not taken into the
hand-off.

CI and its disk
---------------

The CI run of the last submission stopped after 3,249 s, with no space left on
its disk, while the engine's equivalence check and the top's layout ran
side by side. A whole CI run had filled about 22 GiB: every stage's database
of both levels (the engine's alone 13 GiB), six copies of the engine's
parasitics from the timing ECO (430 MB each) and up to four copies of each GDS.
CI now deletes the stage files that no later step reads, once a level is
routed and again once the engine's hand-off views are written
(``ci_prune`` in the Makefile); other builds keep every stage. ``.ci/run``
prints the disk's free space at its start.

A clean-clone trial with an empty HOME of the first version (prune after the
engine's hand-off and after the top's routing) passed in 4,724 s at eight
threads, with the same listed misses as before, while the top's trial runs
below shared the machine. Its build folder, sampled once a minute, peaked at
17.6 GiB and ended at 12.0 GiB, where a whole build had filled 22 GiB. The
second version also prunes the engine's files right after its routing. Its
clean-clone trial, on the commit that also holds the clock tree settings
below, passed in 4,213 s with the same listed misses, and its build folder
peaked at 13.6 GiB. In that trial the sign-off command's proof of the top's
mutant survivors was stopped by the machine for want of memory (exit -9),
while the trial layouts below shared the machine, so the survivors were not
tried for equivalence; the top's figure stayed 25 of 30 caught. The first
trial's log was not kept.

Committed hand-off views
------------------------

The abstract and the SS, TT and FF Liberty views of both levels are now in
``handoff/`` (``handoff/README.rst``), written by ``make committed-views``
from the hand-off sets of engine run 16 and top run 28. The sign-off
command's rebuilt check, which had nothing to judge before, holds them to
the built views and passed at both levels, run alone (2 s each).

The top's clock tree
--------------------

On top run 28 the port register skew failed at sign-off (60.2 ps against
33.9 ps at SS) and hold failed at FF on the prior input (-29.0 ps), with the
east edge's port registers clocked late and the west edge's early. The tree
builder's log gave the cause: its skew bound of 25 ps lay below the
builder's own reserve for cells, legalizing and routing (69 ps), and the
builder then spent 166 ps of skew on purpose (``tools/tools.mk`` names the
messages). The flow's timer on the routed run 28 put the west edge's stream port registers 12 to
62 ps before the mean clock arrival of all registers and the east edge's 3
to 46 ps after it.

Three trials restarted the top from its placement, with the engine run 16
views as before:

- The bound of 25 ps with skew on purpose forbidden built the same tree as
  run 28 and was stopped after the tree.
- Top run 29: a bound of 80 ps with skew on purpose forbidden (``TOP_CTS_TREE
  = balanced``). The builder reported no gain from skew on purpose within
  8 ps and a tree skew of 68.4 ps, against 166.1 ps.
- Top run 30: the same, and ten free sites on either side of each leaf buffer
  after the tree (``LEAF_BUFFER_PADDING``), against the abutted leaf buffers
  under the IR miss of run 28.

Run 30 was built at three threads and again at eight, with the same timing
ECO figures to the last digit.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off command, with --only)
     - Top run 28
     - Top run 29
     - Top run 30
   * - setup at SS (ps, endpoints)
     - -76.1 (881)
     - -41.9 (303)
     - -75.7 (518)
   * - hold at SS, TT, FF (ps)
     - -4.9, -17.3, -29.0
     - -8.1, -8.4, -11.8
     - -11.2, -12.2, -13.7
   * - engine views' minimum period (ps)
     - -102.4
     - -102.4
     - -102.4
   * - port register skew at SS, TT, FF (ps, bound 33.9)
     - 60.2, 51.4, 46.2
     - 28.0, 18.6, 12.7
     - 32.3, 21.0, 14.3
   * - clock slew at TT (ps, bound 60)
     - 58.9
     - 65.9 (26 pins)
     - 53.4
   * - clocks check
     - fails
     - fails on slew
     - passes
   * - top's IR with the engines' current spread (VDD, VSS)
     - 1.69%, 1.37%
     - 1.31%, 1.25%
     - 0.98%, 1.17%
   * - flow after the timing ECO: setup, hold (ps)
     - -82.2, -13.9
     - -39.4, +1.0
     - -83.7, +2.2

The worst setup path of runs 29 and 30 runs from the top's unit reset
register to the LLR output registers at the east edge, which the balanced
tree now clocks earlier; on run 28 it was a combiner input register. The
setup figures of runs 29 and 30 differ by 34 ps although only the leaf
buffers' places differ, which is the spread that the timing repair gives
from run to run here, so the setup gain of run 29 is not credited to the
tree setting. The slew miss of run 29 is one leaf net, ``clknet_leaf_331_clk``,
whose buffer sits at x 613 um while its 26 registers lie at x 558 to 576 um;
on run 30 no pin exceeds 53.4 ps.

The IR figures are those of ``make monrovia_eq-ir-spread`` (the engines'
current spread over their stripes), run on each trial. Both trials pass
against the top's 1.5%. On run 29 the worst points are still clock leaf
buffers in the east edge strip, on the rails at y 217.35 um (VDD, 1.31%) and
y 338.04 um (VSS, 1.25%), where run 28 read 1.69% on VDD. On run 30, with
room beside the leaf buffers, the worst VDD point moves to a repair buffer in
the spine at x 506 um (0.98%), and the worst VSS point stays at a leaf
buffer of the east strip (1.17%). The sign-off command's own IR run, which
feeds each engine at the middle of each of its stripes, was not run on the
trials.

The remaining hold misses are port paths: ``prior_tdata`` into the prior
input register at FF and ``llr_tready`` into the LLR output register at SS
and TT. The timing ECO's joint session saw no hold miss on run 30 (worst +2.2 ps),
since it times both corners against one reference register (a weakness
listed since the sixth pass).

Why the hand-off stays on top run 28: taking run 30 would have needed every
check of the top's layout, deck, timing, power and logic groups to run again
on it, the drc alone 9,729 s on eight cores and the lvs 3,022 s, one after
the other for want of memory, and that did not fit the time of this pass
beside a final CI trial. Both settings are in the repository with the values
of run 28 as defaults: ``TOP_CTS_TREE`` in ``tools/tools.mk`` and
``LEAF_BUFFER_PADDING`` in ``flow/monrovia_eq/config.mk``. Run 30 rebuilds
with::

    rm build/monrovia_eq/cts.sum
    make monrovia_eq-final TOP_CTS_TREE=balanced LEAF_BUFFER_PADDING=10

With the defaults, the top rebuilt at eight threads gave run 28 again, bit
for bit: the same final DEF, abstract and Liberty views. With the two
settings given as above, the top rebuilt at four threads from the committed
files gave the final DEF of run 30 bit for bit; the two GDS files have the
same length and differ in 1,830 bytes, the first of them the library's date
fields, and the rest were not examined.

Other checks on trial top run 30
--------------------------------

With the time left, the sign-off command's other checks of the layout, deck
and timing groups ran on run 30, each group with ``--only`` and the lvs
alone: placement, grid and macros passed; routing passed (1,467 s); frozen
and antenna do not apply; gatesim passed (24 of 24 items, 387 s);
electrical, parasitics, corners, sdc, constrained and exceptions passed;
power passed (1,400.3 mW, against 1,400.1 mW on run 28); lvs passed
(2,745 s, metal and vias traced to the cells' pins, the engines to their
pins). A first lvs run beside other checks was stopped by the machine for
want of memory and gave no verdict. The logic group passed: size, structure,
equiv, crossings and rtl (459 s; 267 of 54,368 compare points of the rtl
check rest on 20,000 random cycles, not on proof). The top's drc did not
run on run 30: it took 9,729 s on eight cores on run 28 and could not have
finished before this pass ended. So on run 30 every check of the top's
layout, deck, timing and logic groups has run except the drc, and so have
power and the IR with the engines' current spread. Of these only slack
fails; the clocks and IR runs fail only on the pending rows written for run
28, which have nothing under them there. The sign-off command's own IR run,
which on run 28 fails at the engines' pins, did not run on run 30. The next
pass can take run 30 as the hand-off once its drc has run on a rebuild that
gives the same final DEF.

Sign-off excerpts, trial top run 30
-----------------------------------

Slack and clocks, run together (the pending rows' texts cut)::

   OPEN  slack        28 of 36 items passed, 429 s
           fail setup/func/SS: -0.075713 ns (at least 0), unit_reset$_DFF_P_/QN to u_llr_merge.u_output.out_data[83]$_DFFE_PP_/D; 518 of 36357 endpoints miss, by 12.76 ns in all
           fail hold/func/SS: -0.011203 ns (at least 0), llr_tready to u_llr_merge.u_output.out_taken$_SDFF_PP0_/D; 8 of 36309 endpoints miss, by 0.04431 ns in all
           fail min_period/func/SS: -0.10235 ns (at least 0), u_engine0/clk; 4 of 4 endpoints miss, by 0.4094 ns in all
           fail hold/func/TT: -0.01217 ns (at least 0), llr_tready to u_llr_merge.u_output.out_taken$_SDFF_PP0_/D; 134 of 36309 endpoints miss, by 0.6303 ns in all
           fail hold/func/FF: -0.013733 ns (at least 0), prior_tdata[12] to u_prior_input.taken_data[12]$_DFF_P_/D; 138 of 36309 endpoints miss, by 1.219 ns in all
           (the shift mode's hold items repeat the functional ones)
   FAIL  clocks       16 of 17 items passed, 1786 s
           fail pending/*: nothing fails under the pending row monrovia_eq:clocks: remove the row

Of the clocks items, port_skew/func/SS/clk read 0.032336 ns (at most
0.0339), TT 0.021043 ns and FF 0.014313 ns, and slew/func/TT 53.35 ps (at
most 60). The clocks check fails only because the pending row, written for
run 28, has nothing under it on run 30.

IR with the engines' current spread (the passing items as the run's report gives them)::

   FAIL  ir           2 of 3 items passed, 2670 s
           pass drop/VDD 0.97714 % (at most 1.5), 6.84 mV at rebuffer20415 (506.142, 217.35)
           pass drop/VSS 1.1653 % (at most 1.5), 8.16 mV at clkbuf_leaf_649_clk (1101.28, 338.04)
           fail pending/*: nothing fails under the pending row monrovia_eq:ir: remove the row

What was not run
----------------

- Trial run 29 ran only the slack, clocks and IR checks. Trial run 30 ran
  every check of the layout, deck and timing groups and the power and IR
  checks except the drc (above); the sign-off command's own IR run, which
  feeds the engines at the middle of their stripes, did not run on it. The
  function group's checks on the RTL (design, bench, coverage, mutants) do
  not depend on the layout and ran in CI.
- The engine's own tree was not tried with the same setting, although its
  port register skew fails (38.7 ps on engine run 16) and its flow gives the
  tree builder no skew bound at all.
- No whole sign-off run was made at either level. The project group's
  checks ran alone: rebuilt passed at both levels, faults has no entry,
  goals stays open at the top, levels stays open at the top on the engine's
  partial runs, and record failed run alone, since no check of that run gave
  a figure; the repository has no table of the command's figures for it
  yet.
