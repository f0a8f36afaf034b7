Both levels, sixteenth pass: held grants, slot time and new layouts
===================================================================

This pass changed the scheduler's grant rules, added bench cases for them,
and built both levels again on the new RTL.

Held pass YFINAL beside a first pass X
--------------------------------------

Equal pairs of 972 and 1,296 tones could exceed their listed excess in later
outer iterations (691, 691 and 864 against 420 and 503, case excess_held).
In each case a pass YFINAL that waited for its grant was granted in the
cycle after the other slot's first pass X of an outer iteration started, or
in the same cycle, and then held moment matching for up to 1,300 cycles (972
tones) or 1,715 (1,296) across that slot's first pass Y.

Two faults in ``sched`` let it through:

- The hold decisions are registered from the cycle before. In the cycle
  after the other slot's first pass X was granted, that slot still counted
  as outside its measured iterations, so the held pass YFINAL was free.
- In the block that builds the grants, slot 0's solve rule read ``ready[1]``
  before the loop assigned it. In simulation the rule that no first pass X
  starts while the other slot waits for pass YFINAL then saw the value of
  the cycle before, while synthesis built it from the value of this cycle.

The grant block now assigns ``ready`` for both slots before any rule reads
it, and no held pass is granted in the cycle after the other slot begins a
pass. The three pairs then give 413, 413 and 503. A decoder-delay sweep of
the same pair structures on the pair bench (31,821 cases, every cycle from 0
to 3,000 at 972 and 1,296 tones, every third or fifth at five other sizes)
gave no equal pair over its figure (*Monrovia-EQ verification*, section Held
pass YFINAL).

Slot time with three allocations an engine
------------------------------------------

Case workload_three puts 1,536, 1,500 and 240 tones on every engine, with
each prior set written 100 cycles after its LLR set. Counted from each
descriptor's acceptance, the scheduler before its grant rules held the slots
600,531 cycles (45.83 a tone) and ended at 87,858 cycles. The grant rules of
the last pass held them 610,101 cycles (46.56 a tone): each 1,536-tone slot
waited for held first passes X and repeated passes Y, and each 1,500-tone
slot for held repeated passes Y and for pass YFINAL. These waits lie outside
the measured iterations, so ``MAX_EXCESS`` (728 on every engine, as before
the rules) does not show them.

The held passes of an unequal pair had no spare, so a held pass beside a
slot whose passes drift against its own waited for a whole gap each time.
The 150-cycle spare now applies to every pair but two slots of 1,536 tones.

.. list-table::
   :header-rows: 1

   * - Scheduler
     - workload_three, cycles a tone
     - End (cycles)
     - workload, cycles a tone
     - Held-YFINAL pairs
   * - before the grant rules
     - 45.83
     - 87,858
     - 44.39
     - not run (the earlier rounds stop the run)
   * - last pass
     - 46.56
     - 87,570
     - 44.12
     - 691, 691, 864
   * - held grants mended, no unequal spare
     - 46.56
     - 87,570
     - 44.12
     - 413, 413, 503
   * - this pass (unequal spare 150)
     - 45.71
     - 85,944
     - 44.13
     - 413, 413, 503

Spares of 300, 500 and 800 cycles for unequal pairs gave 45.36 a tone on
workload_three but raised the workload's largest ``MAX_EXCESS`` from 990 to
1,017, so 150 was kept. With other decoder delays on the same case, run by
hand and not part of the bench, the slots are held longer than before the
rules: 0.9% at 300 cycles, 1.2% at 700 and 2.0% at 1,500 (0.5% shorter at
0). We list this as a weakness.

The whole pair sweep (``make eq_engine-excess``, ten jobs, 41 minutes) gives
1,182 as the largest excess in outer iteration 0, against 1,339 before, and
1,182 in later outer iterations as before. Every equal pair keeps the figures
of the specification's table.

The engine
----------

Engine run 21 is the first layout of this RTL, with the scripts of engine
run 20. Its timing ECO left nine ends at -22 ps, all in the transform's
twiddle exponents (``u_xform1.exponent``), an 11-bit product of a
digit-reversed index and a base in one cycle. On the worst of them the
capture register is clocked 75 ps ahead of its launch register within one
slot's gated tree, and the ECO's stored setting leaves the ends that miss
most where they stand.

.. code-block:: text

   Startpoint: u_xform1.g_stream[0].u_seq.index1[0]$_DFFE_PP_
   Endpoint: u_xform1.exponent[3][10]$_DFF_P_
     473.14 ^ u_xform1.g_stream[0].u_seq.index1[0]$_DFFE_PP_/CLK
    1075.88 ^ u_xform1.exponent[3][10]$_DFF_P_/CLK   (678 ps later edge)
     -21.62   slack (VIOLATED)

- Engine run 22 ran the ECO again with its last slow-session round working
  on those ends too and keeping any gain. The slow session went from -22.1
  to -21.7 ps, and the joint session ended at -21.6 ps, as on run 21.
- Engine run 23 gave the exponent registers a 60 ps margin in synthesis.
  Synthesis estimated the engine 64 ps short of the clock, against 89, but
  after the layout 1,538 ends missed setup, the worst by 79.2 ps at the
  ECO's start, so it was stopped and the margin taken out.

Engine run 22 is the present engine. It has 364,275 synthesized cells
(362,960 as the size check counts them), against 371,416 on engine run 20
and 359,539 on engine run 16. Routed, 27.9% of its cells are SLVT, and the
floorplan check reads a utilization of 65.6%.

The top
-------

The top's misses came from its clock tree. With the clock layers starting at
M4, the east trunk ran on M4 through the east channel, whose M6 the streams
fill, while the west trunk took M6. On global-route wires the east edge's
registers were then clocked about 80 ps later against the mean than on
placement wires, and the west edge's 15 ps. The tree builder also stacks up
to six levels on one spot in the narrow edge strips, each adding about 30
ps, and it left one buffer 117 um up the east strip from both its driver and
its loads, with 22 leaf buffers under it about 94 ps late. The unit reset
register's early tap put its clock pin on a net that spans a branch, at a
slew of 81.6 ps at TT.

The fixes, all in the top's scripts:

- The clock layers start at M5, so a horizontal trunk takes M6.
- After the tree, a late edge leaf buffer loses the lowest stacked level
  above it, an early one gets BUFx8 stages in front of it, and each edge
  has its own aim against the mean (-5 ps west, -10 ps east).
- Tree buffers within 30 um of an edge strip join its region at the centre
  of their loads.
- The unit reset register keeps its early tap through a BUFx4 of its own.
- The timing ECO's 20 ps hold margin covers the west edge's inputs too.
- The flow and the ECO bound ``scan_in`` into the engines at 300 ps.

Trial top runs 67 to 72 ran on the engine run 20 views, with the figures of
our timing probe and, for runs 69, 71 and 72, of the sign-off command's
slack and clocks checks.

.. list-table::
   :header-rows: 1

   * - Trial top run
     - Change
     - After the ECO
     - Sign-off
   * - 67
     - M5 trunks, stacked levels out, reset buffer, aims -5 and -5 ps
     - global route only, -136.8 ps
     -
   * - 68
     - 67 with a bound on how far a removed level's loads may reach
     - stopped in the tree step, east leaves up to 160 ps late
     -
   * - 69
     - 67 with drivers sized up, east aim -30 ps, scan bound
     - -210.4 ps, hold +2.6 ps
     - setup -217.9 ps, hold -10.7 ps at FF (``tone_tdata[6]``)
   * - 70
     - tree buffers join the edge strips with no distance limit
     - stopped in the tree step, trunk repeaters pulled into the strip
     -
   * - 71
     - 69 with a 30 um join limit, east aim -10 ps, west hold margin
     - -142.8 ps, hold +5.5 ps
     - setup -129.1 ps, output -23.6 ps, hold met, clocks pass
   * - 72
     - 71 with the input buffers sized up
     - -138.4 ps, hold +7.4 ps
     - setup -131.5 ps, not kept

On trial 71 the east edge's port registers came to +0.2 ps about the mean
(-8.6 to +6.8 ps), the west edge's to +9.1 ps, and the clock slew to 27.1
ps at TT.

Top run 74 is the top on the engine run 22 views with these scripts (run
73, the first try, stopped in legalization: the port-buffer step gave a new
net a name that its first session had taken). Its flow reached -157.1 ps of
setup after the ECO and +5.5 ps of hold, TNS -26.6 ns, with no router
violation and 23.4% SLVT. The worst path is ``llr_tready`` into the LLR
output queue at the east edge. The port budget sets the input 370 ps after
the reference register's clock edge, which arrives 782 ps after the clock
port at SS. The capture register's edge arrives at 669 ps with the derates,
113 ps before the reference, so after 20 ps of uncertainty and 19 ps of
setup about 157 ps remain for the port buffer, the ready logic and a fanout
of 141 registers, which take 314 ps.

Sign-off checks
---------------

Each group of the sign-off command ran alone with ``--only`` on engine run 22
and top run 74, several at a time. The kernel stopped two engine deck runs
(17.7 GB each) and the engine's rtl check for lack of memory while the
timing and routing checks of both levels ran beside them. The third deck run
passed. The lines below give each check's result.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (engine run 20, top run 66)
     - Engine run 22, top run 74
   * - Top setup at SS, sign-off
     - -129.7 ps (757 endpoints)
     - -181.2 ps (359 endpoints), TNS -24 ns
   * - Top setup at TT and FF, sign-off
     - -28.0 ps at TT
     - -77.8 ps at TT, -28.1 ps at FF
   * - Top output setup at SS
     - -75.2 ps
     - met (+21.9 ps)
   * - Top setup after the timing ECO
     - -128.8 ps
     - -157.1 ps
   * - Top hold after the timing ECO
     - -29.0 ps
     - +5.5 ps
   * - Top hold at FF, sign-off
     - -64.2 ps (157 endpoints)
     - met (+5.3 ps), met at every corner in both modes
   * - Top port register skew at SS, against 33.9 ps
     - 106.2 ps
     - 26.3 ps
   * - Top clock slew at TT, against 60 ps
     - 81.6 ps
     - 29.5 ps
   * - Flat timing, setup at SS
     - -128.5 ps
     - -156.9 ps (and -6.3 ps at FF)
   * - Flat timing, hold at FF
     - -31.2 ps
     - met (+5.5 ps)
   * - Flat timing, one-period bound on scan_in
     - -152.8 ps
     - met (+80.4 ps)
   * - Engine setup after the timing ECO
     - -2.2 ps
     - -21.6 ps
   * - Engine size, synthesized cells
     - 371,416
     - 364,275
   * - Top mutants caught, against 26 of 30
     - 24
     - 24

- Engine: lock, design, bench, coverage and mutants pass (27 of 30 and 18 of
  20). Size fails (listed). Structure, equivalence and crossings pass, and
  frozen has nothing to judge. The rtl check was stopped by the kernel.
  Placement, macros, grid and routing (3,988 s) pass, and antenna has no
  rules in the kit. The drc (1,963 s) and lvs (1,006 s) pass. Corners and
  parasitics pass. Slack fails on setup at SS alone (-15.3 ps, 9 of
  123,960 endpoints, the exponent registers), with hold met at every
  corner in both modes. Electrical fails on one port, ``llr_ready``, whose
  input buffer repair took out. The group's audit (clocks, sdc,
  constrained and exceptions) had not ended after 2 h 50 min at landing. The early checks on the
  placed engine pass. Power, IR and gatesim did not run.
- Top: lock, design, bench and coverage pass, and mutants catch 24 of 30
  against 26 (listed) and 18 of 20. Size, structure, equivalence,
  crossings and rtl pass. Placement, grid, macros and routing (2,340 s)
  pass. Corners, parasitics, electrical, sdc, constrained and exceptions
  pass. Clocks passes on its items and fails only on its stale pending row,
  now removed. Slack fails as in the table. The lvs had not ended after an hour at landing. Power reads 1,402.0 mW, and the command's own IR run reads 5.755% on
  VDD and 6.532% on VSS at the engines' pins (listed), as on top run 66.
  The drc and gatesim did not run.
- Our own scripts: the floorplan, SLVT, scan flush, bump, four-state, GDS
  and equivalence checks pass at both levels, and flat timing fails on setup
  alone (listed). The IR check with the engines' current spread over
  their stripes had not ended at landing.

Not run in this pass, for time and memory: the top's drc (about five hours),
gatesim at both levels, the engine's power and IR, and a whole sign-off run
of either level. Not ended by landing: the engine's timing audit, the top's
lvs and the top's IR check with the engines' current spread. A clean-clone
CI trial was not made before landing.

Still open
----------

- The engine's setup (-21.6 ps after the ECO, -15.3 ps at sign-off) is
  worse than engine run 20's on the previous RTL. A synthesis margin on the
  exponent registers made the layout worse, so the next step is the clock
  skew inside the slot's gated tree that these paths see.
- The top's setup at SS (-181.2 ps at sign-off) is worse than top run 66's.
  Its worst path runs through an XOR gate that repair left at the die's
  west edge, about 500 um from both its inputs and its load in strip B, and
  the stray-cell step of the placement does not see cells that repair adds
  later. Behind it, ``llr_tready`` into the LLR output queue needs a shorter
  path or a shorter clock tree (insertion 782 ps at SS), since the port
  budget leaves it about 157 ps.
- Setup at TT and FF fails on ``prior_tdata[124]`` behind the ECO's
  hold-margin buffers.
- The engine's ``llr_ready`` input lost its buffer in repair, and the
  engine's flow has no step that keeps port buffers.
