Both levels, fourteenth pass: spare in the grants, the engine's synthesis margin, the top's strays, edge clocks and repair effort, and engine run 20 and top run 66
===========================================================================================================================================================

This pass let held passes of equal pairs start a little early, so that the
workload's slot time is back under its bound, narrowed the engine's
synthesis margin to the transform's twiddle products, mended the scan
stitch's synchronizer test, and changed the top's placement, clock tree and
repair effort. Engine run 20 and top run 66 are the present layouts. Trial
top runs 43 to 50 ran on the engine run 18 views, top runs 51 to 56 on the
engine run 19 views and top runs 57 to 66 on the engine run 20 views; each
that decided something is in the run table. The pass was made in two
sessions: the machine of the first was shut down before it landed, with
engine run 19 and top run 56 under way, and the second rebuilt both levels
from the repository on a new machine.

The grants
----------

Cause. The holds of the last pass kept the second allocation of an equal
pair outside its iterations until it could run in opposite phase: on the
972-tone pair of the workload it waited 1,097 cycles for its first pass X,
780 for a repeated pass Y and 1,158 to 1,285 for each pass YFINAL, which at
1,297 cycles no gap between the other slot's passes Y can hold.

Mend. Beside a slot of the same size below 1,536 tones, a held pass may now
end up to 150 cycles after the other slot next asks for the same pipelines
(specification, Engine control, section Grants). The 1,536-tone pairs keep
the strict rule, since their own excess equals their limit. The bounds
that the gaps are compared with, and the sums of pass lengths, are
registered, so that one three-input sum stands in front of each registered
decision. A spare of 160 gave 419 at 972 tones against the limit of 420,
and a spare of 100 failed the workload (44.74 a tone).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the grant rules
     - Thirteenth pass
     - This pass
   * - workload, slot-cycles a tone (bound 44.39)
     - 44.39
     - 44.77
     - 44.12
   * - workload, last LLR beat (bound 87,805)
     - 87,805
     - 86,361
     - 83,206
   * - excess run, delay rounds (limits 264, 1,002, 264, 420)
     - 264, 491, 941, 967
     - 264, 268, 264, 253
     - 264, 268, 264, 253
   * - equal pairs, largest in later outer iterations
     - not run
     - each size's own figure
     - 409 at 972, 437 at 1,500, 264 at 1,536

The bench passes every run at both levels, so the sign-off command's
coverage and mutants checks ran again. The engine passes both (99.8% of
lines, 98.1% of branches, 27 of 30 and 19 of 20 mutants caught); the top
passes coverage (99.7% and 97.7%) and misses the mutants bar over all
modules (24 of 30 against 26). The survivors are in the verification plan.
On the descriptor sequence of 1,536, 1,500 and 240 tones with the decoder
100 cycles behind (``make eq_engine-sequence``), the last allocation ends
at 65,409 cycles, with the slots held 38.11 cycles a tone.

The pair sweep (``make eq_engine-excess``, five jobs, about 25 minutes) ran
whole on this RTL for the first time since the grant rules: 1,444 ordered
pairs in outer iteration 0 (349,296 cases) and 37,289 cases in later outer
iterations. The largest excess is 1,339 in outer iteration 0 (1,296 tones
beside 648) and 1,182 in later ones (1,536 beside 900), within 1,416. Equal
pairs of 1,536, 1,500 and 972 tones give 264, 445 and 409 in later outer
iterations and 264, 412 and 413 in outer iteration 0, within 264, 1,002 and
420. Every equal pair below 1,536 tones exceeds its size's own figure in
later outer iterations, by the one wait for the spare that the grants
allow (largest 503 at 1,296, 445 at 1,500, 431 at 768), and the sweep's own
check lists each of them, so it exits 1. The 38 sizes:

.. list-table::
   :header-rows: 1

   * - M
     - Alone
     - Equal pair, outer iteration 0
     - Equal pair, later outer iterations
   * - 12
     - 215
     - 290
     - 267
   * - 24
     - 197
     - 250
     - 249
   * - 36
     - 199
     - 264
     - 263
   * - 48
     - 197
     - 280
     - 261
   * - 60
     - 199
     - 292
     - 275
   * - 72
     - 191
     - 283
     - 273
   * - 96
     - 181
     - 290
     - 272
   * - 108
     - 183
     - 292
     - 277
   * - 120
     - 173
     - 282
     - 270
   * - 144
     - 165
     - 274
     - 275
   * - 180
     - 159
     - 268
     - 269
   * - 192
     - 161
     - 294
     - 294
   * - 216
     - 212
     - 314
     - 340
   * - 240
     - 152
     - 270
     - 271
   * - 288
     - 216
     - 314
     - 258
   * - 300
     - 120
     - 244
     - 237
   * - 324
     - 224
     - 322
     - 264
   * - 360
     - 226
     - 330
     - 264
   * - 384
     - 226
     - 328
     - 230
   * - 432
     - 229
     - 344
     - 254
   * - 480
     - 231
     - 347
     - 292
   * - 540
     - 232
     - 334
     - 349
   * - 576
     - 232
     - 369
     - 385
   * - 600
     - 237
     - 345
     - 379
   * - 648
     - 236
     - 379
     - 393
   * - 720
     - 240
     - 362
     - 399
   * - 768
     - 256
     - 390
     - 431
   * - 864
     - 240
     - 354
     - 389
   * - 900
     - 245
     - 369
     - 394
   * - 960
     - 249
     - 361
     - 398
   * - 972
     - 253
     - 413
     - 409
   * - 1,080
     - 240
     - 358
     - 389
   * - 1,152
     - 240
     - 370
     - 389
   * - 1,200
     - 268
     - 410
     - 425
   * - 1,296
     - 243
     - 503
     - 503
   * - 1,440
     - 244
     - 362
     - 393
   * - 1,500
     - 268
     - 412
     - 445
   * - 1,536
     - 264
     - 264
     - 264

The engine
----------

Synthesis aims every path at the worst slack it can reach. The margin of
-50 ps that kept the transform's twiddle products out of that aim had been
set on every transform register, so the radix stages' sums were built as
ripples too, and one of them was the engine's worst path at sign-off (-98.4
ps, engine run 18). With the margin on the twiddle product registers alone,
synthesis estimates the engine 50 ps short of the clock, against 135 ps, for
4% more cells. Each scan chain now begins and ends on a free-running flop,
since chain ends behind the slot clock gates were port registers clocked 63
ps after the mean (the clocks check of engine run 18).

Engine run 19 ended scan chain 5 on the reset synchronizer's first stage
(``u_reset_sync.sample[0]``), and the sign-off command's crossings check
failed on it. The scan stitch keeps such a flop off a chain's end by its
name, and its name test did not match the escaped brackets that the
database gives (``sample\[0\]``). The test now takes either form, at both
levels, and at the top also the two-flop synchronizers' ``first_stage``.
Engine run 20 is the layout with the mended test, on a new machine: the
same synthesis (371,416 cells), and a different stitch from run 19's.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Engine run 18
     - Engine run 19
     - Engine run 20
   * - synthesized cells
     - 355,638
     - 371,416
     - 371,416
   * - setup at SS after the timing ECO
     - -101.5 ps
     - -16.9 ps
     - -2.2 ps
   * - WNS and TNS at the flow's final report
     - not kept, -185.8 ns
     - -17.1 ps, -0.39 ns
     - -2.3 ps, -0.013 ns
   * - hold after the timing ECO
     - +6.5 ps
     - +9.2 ps
     - +8.6 ps
   * - SLVT share
     - 27.9%
     - 27.9%
     - 27.9% (121,193 of 434,400 cells)
   * - utilization at the floorplan (66% +- 0.5)
     - 64.8%
     - 66.2%
     - 66.2%
   * - global-route congestion (gcells over capacity)
     - not kept
     - 1,308
     - 126
   * - router violations
     - 0
     - 0
     - 0

Engine run 20 took 20 minutes from synthesis to GDS on eight threads. Its
worst path at the final report runs in a cavity update
(``g_mm[1].u_cavity``, the mean's product into ``mean_new_q_s5``).

The top
-------

Global placement leaves some thousands of cells over the engines, in the
channels and in the edge strips, far from their loads, and they form
chains. On top run 42 a prior read register over ``u_engine0`` drove an
inverter at the die's west edge whose loads lay in the spine (-408 ps), and
the east edge's port buffers had been taken to the spine, 420 um from their
pins (-438 ps). These cells now move together after global placement and
again before legalization: each goes to the mean of its nets' centres, with
the rest held, for 40 rounds; port buffers over an engine or in a channel go
to their ports; output buffers are sized for their port load.

The clock tree then set the edge strips' port registers apart from the
mean, once by -28 to +98 ps (trial top run 44), because legalization took
the edge regions' leaf buffers to the regions' ends. Leaf buffers now join
their sinks' region, and each leaf buffer of the edge strips got two
buffers in front of it on these trials (later made adaptive, below). The
unit reset register is clocked three levels up
the tree, which takes about 100 ps off its path to the LLR output queue.

.. list-table::
   :header-rows: 1

   * - Trial top run (engine run 18 views)
     - Change
     - Setup after the ECO
     - Hold after the ECO
     - Port registers from the mean
   * - 42 (hand-off of the last pass)
     - none
     - -398.0 ps
     - +3.2 ps
     - 50.8 ps (sign-off)
   * - 43
     - strays moved before legalization only
     - -184.2 ps at global route, not routed
     -
     -
   * - 44
     - strays moved after global placement too
     - -154.1 ps
     - -18.6 ps
     - -28 to +98 ps
   * - 45
     - leaf buffers join their regions
     - -146.6 ps
     - +3.1 ps
     - -41 to +40 ps
   * - 46
     - output buffers sized up
     - -205.7 ps
     - +7.0 ps
     - -64 to -33 ps
   * - 47
     - unit reset clocked three levels up
     - -214.5 ps
     - +4.9 ps
     - -63 to -27 ps
   * - 48
     - one buffer before each edge leaf buffer
     - -133.1 ps
     - +3.8 ps
     - -48 to -14 ps
   * - 49
     - three buffers
     - -97.9 ps
     - -10.4 ps
     - -7 to +28 ps
   * - 50
     - two buffers
     - -103.6 ps
     - +6.9 ps
     - within 18.1 ps

The port register figures of the trials come from our own timing probe on
the ECO's parasitics, with the mean over all clock sinks, and not from the
sign-off command. Runs 46 and 47 show how much the tree moves between runs
with small changes: the unit reset path left the worst list on run 47, but
the edge strips came out 55 to 63 ps early on both.

On the engine run 19 views, top run 51 left 46 output buffers in the east
channel beside its mouth, whose port wires crossed the mouth twice, and
detailed routing still had 251 violations after ten iterations, so it was
stopped. Taking every port buffer to its port (top run 52) crowded the east
strip so that global routing failed with congestion there. Top run 53
moved only the port buffers over an engine or in a channel and was stopped
at detailed routing, at 242 violations after eight iterations. The east
strip's region then went from 180 to 240 um tall (top run 54, which still
did not converge), and with port buffers in the channels moved out as well,
top run 55 routed with no violations: -136.0 ps after the ECO, but hold
-162.8 ps on ``prior_tdata[66]`` and ``[74]``, whose input buffers repair
had removed before the port buffers were kept, so that the ports drove
their registers directly and the ECO could add no delay there. Such an
input now gets a buffer at its port again. Top run 56, the first with that
change, was under way when the first session's machine was shut down, and
has no result.

On the engine run 20 views, top run 57, with the same scripts, gave -176.4
ps after the ECO and hold -32.3 ps in the ECO's joint session. Its worst
paths were the top's long crossings in one cycle: ``send_entry`` in strip B
to the LLR output queue's ``land_data`` at the east edge, 558 um, spent 674
ps in buffers where the best wires take 186 ps (the layout tool's own
report of failing paths); the prior input's registers at the east edge into
the prior buffer's storage in strip B, 617 um, 407 ps against 206; and the
LLR outputs. At normal effort repair took these ends to be out of reach (a
miss of 27% of the period after the tree) and left the weak repeaters that
placement's design repair had put there. The east edge's port registers
were also clocked 69 ps after the mean on average, 111 ps at most (our
timing probe on the final parasitics): two delay buffers before each edge
leaf buffer had been right for the engine run 18 views and were too many
here.

.. list-table::
   :header-rows: 1

   * - Trial top run (engine run 20 views)
     - Change from top run 57
     - Setup after the ECO
     - Hold after the ECO, both corners
     - East edge port registers from the mean (our probe)
   * - 57
     - none
     - -176.4 ps
     - -32.3 ps
     - +69 ps on average, +111 ps at most
   * - 58
     - long late nets may take a wider rule
     - -176.4 ps (no change)
     - -32.3 ps
     - as 57
   * - 59
     - high repair effort and wider late nets
     - -149.9 ps
     - -34.3 ps
     - not probed
   * - 60
     - repair of the worst ends too (no closing of reachable ends alone)
     - -196.3 ps
     - -39.8 ps
     - not probed
   * - 61
     - 60 at high effort
     - -144.6 ps
     - -32.7 ps
     - not probed
   * - 62
     - 61 with edge delay stages added per leaf buffer until within 8 ps
     - -155.5 ps
     - -21.7 ps
     - +28 ps, +61 ps
   * - 63
     - 59 with the same edge delay stages
     - -128.8 ps
     - -29.0 ps
     - +40 ps, +72 ps
   * - 64
     - 62 with repair choosing among all buffers
     - -164.4 ps
     - -54.4 ps
     - not probed
   * - 65
     - 63 with aims of -5 and -28 ps per edge, late leaf buffers clocked one
       level up the tree
     - -134.6 ps
     - -42.2 ps
     - +56 ps, +93 ps
   * - 66
     - 63 from the repository (hand-off)
     - -128.8 ps
     - -29.0 ps
     - +40 ps, +72 ps

On top run 63 our probe at FF alone, on the flow's constraints, gave hold
+7.8 ps; the ECO's joint session, whose constraints add a 20 ps hold margin
on the decoder's inputs, reads -29.0 ps on ``prior_tdata`` into
``u_prior_input.taken_data`` (-36.5 ps in our probe with those
constraints). The east edge's registers are late against the mean, which
makes the inputs' hold at the east edge tighter. On run 65 the estimate on
placement wires had put the lifted leaf buffers near their aim, but the
routed tree clocked the east edge later still, most likely because the
lifted leaves loaded the few nets above them; the aims were calibrated on
runs 62 and 63, where routing had moved the east edge 28 ps later against
the mean than the placement wires had put it, and the west edge 5 ps.

Top run 66 is run 63's settings from the repository (the top's own repair
settings and the adaptive edge delay), at five threads as the trial, and
it gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Top run 42
     - Top run 66
   * - synthesized cells (engines as black boxes)
     - 66,009
     - 67,249
   * - cells after layout
     - not kept
     - 88,048
   * - setup at SS after the timing ECO
     - -398.0 ps
     - -128.8 ps
   * - WNS and TNS at the flow's final report
     - not kept, -91.1 ns
     - -126.7 ps, -31.8 ns
   * - hold after the timing ECO, both corners
     - +3.2 ps
     - -29.0 ps (-31.1 ps at the final report)
   * - SLVT share
     - 23.2%
     - 27.9%
   * - global-route congestion (gcells over capacity)
     - 728 tracks
     - 518
   * - router violations
     - 0
     - 0

Sign-off
--------

Each group of the sign-off command ran alone with ``--only`` on engine run
20 and top run 66, a few side by side as memory allowed (the machine has 47
GB). A memory guard of ours, meant to stop the engine's rtl check if memory
ran short, named its target by an option that every sign-off run shares,
and at 07:16 it stopped all of them at once: the engine's timing group
(after 70 minutes of slack sessions, whose results had been written), its
logic group during the rtl check, its decks and the top's timing group.
The top's timing group and the engine's decks were run again whole; the
engine's timing audit was not, for time, and a second run of the engine's
rtl check was stopped by the same guard, this time as meant, when memory
ran short beside the engine's power and routing runs. The kernel stopped
the top's first routing check and the engine's first power run for lack of
memory; the top's routing ran again and passed, and the engine's second
power run was stopped by hand to leave memory for the top's lvs.

.. list-table::
   :header-rows: 1

   * - Check
     - Engine run 20
     - Top run 66
   * - lock, design, bench
     - pass
     - pass
   * - coverage, mutants (first session, same RTL and bench)
     - pass (99.8% and 98.1%; 27 of 30 and 19 of 20)
     - coverage pass (99.7%, 97.7%); mutants 24 of 30 against 26 (listed)
   * - size
     - 370,030 against 186,000 (listed)
     - pass
   * - structure, equivalence, crossings
     - pass
     - pass
   * - rtl
     - stopped twice before its end
     - pass (359 s)
   * - drc
     - pass (2,177 s)
     - not run
   * - lvs
     - pass (524 s)
     - pass (2,349 s)
   * - corners, parasitics, electrical
     - pass
     - pass
   * - slack
     - setup -11.2 ps at SS (12 endpoints, prior read data inputs); hold
       met (+8.1 ps at FF)
     - setup -129.7 ps at SS, -28.0 ps at TT; output setup -75.2 ps; hold
       -64.2 ps at FF; minimum period of the engine views -2.3 ps
   * - clocks
     - stopped before its end
     - port register skew 106.2 ps at SS (against 33.9); clock slew 81.6
       ps at TT at the unit reset register
   * - sdc, constrained, exceptions
     - stopped before their end (pass on the placed engine)
     - pass
   * - placement, macros, grid
     - pass
     - pass
   * - routing
     - pass (2,769 s)
     - pass (1,622 s)
   * - power, ir
     - no figure: the third run had not ended at landing
     - 1,401.6 mW; IR 5.755% on VDD and 6.532% on VSS at the engines' pins
       (listed); 0.80% and 0.74% with the engines' current spread over their stripes
   * - gatesim
     - not run
     - not run
   * - rebuilt
     - pass
     - pass

Our own scripts: the floorplan check passes at both levels, the SLVT check
at both (27.9% each), our equivalence check proves both routed netlists
(EQUIVALENT), the scan flush passes at both levels (all 40 chains), and the
four-state reset check, the bump check and the GDS check pass. The top's
floorplan check had stopped on top run 66 because it read the chain
settings from the global placement hook alone, which now sources the scan
stitch; it now follows that source line, and it still fails on its bad
case. Flat timing of both levels (the layout tool's extraction) gives
functional setup -128.5 ps at SS, the one-period bound on ``scan_in`` into
the engines' first scan flops -152.8 ps, and hold -31.2 ps at FF on 57
prior input registers.

The engine's sign-off setup misses by 11.2 ps on 12 paths from the prior
read data inputs, whose nets the timing ECO keeps as they are so that the
engine's pins keep their port buffers. The top's misses come from the long
crossings between strip B and the edge strips, and from the east edge's
clock: its registers are clocked late against the mean (the tree's own
east branch; the edge delay stages add delay only where leaves are early),
so the decoder inputs there have no window. Hold at FF needs more delay on
``prior_tdata`` into ``u_prior_input.taken_data`` while setup at SS on the
same paths has -46.7 to +28.0 ps, so no hold buffer fits. The timing ECO's
hold repair reached -2.5 ps and undid that round for the setup it cost.
A trial of the layout tool's tree repair on the routed top (skew bound 30
ps) took the tree's skew from 240 to 204 ps and setup from -126.8 to
-162.3 ps, and was not kept.

What was not run
----------------

- The top's drc (about five hours at this size) and gatesim at both
  levels, for time and memory.
- The engine's rtl check and timing audit, stopped as told above, and the
  engine's power and IR: the third power run was still building the
  workload simulation of the routed netlist at landing.
- A clean-clone CI trial. The CI steps were run one by one on this machine:
  the engine's layout at CI's eight threads (engine run 20), the top's
  layout at eight threads in a build of its own (the same figures as top
  run 66 at five), the early checks, the floorplan, SLVT, bump and slack
  checks, both equivalence checks, the four-state check, both scan checks,
  both floorplan checks on their bad inputs and the front checks' lock,
  design and bench; the front's coverage and mutants ran in the first
  session of this pass on the same RTL and bench.
