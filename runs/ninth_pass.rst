Both levels, ninth pass: the widened solve, STATUS, the engine's port load, the top's hand-off views and the engines' power at the top
======================================================================================================================================

This pass built both levels on the RTL with the widened solve weight and
the STATUS mend, with the engine's output load taken from the placed top,
and ran the sign-off command again at both levels. It ran on two machines:
the layouts below were made on the first, and the second rebuilt them from
the repository (section Rebuild). Every figure near a RAM rests on the
abstract RAM models and is an estimate.

Changes built
-------------

- The solve's weight is Q8.8 (16 bits) and its product with the error
  16 x 17 bits (specification, EP arithmetic, Solve). The bench's
  weak_channel run (four allocations at a tenth of full scale per antenna,
  30 dB) gave 284 hard-decision errors against a floating-point LMMSE on
  the same samples before the change, and none after it.
- STATUS bits 7:0 come from dispatch's free condition, with the prior store
  still waiting. A slot reads busy until two cycles after its final set's
  last beat has been transferred on ``llr_`` and free from the third; the
  bench's status run holds ``llr_tready`` low and reads STATUS back to back.
- The engine's output load is 31 fF in both engine SDCs and the engine's
  port table: the largest load that a placed engine output sees at the top
  is 25.3 fF (top run 20, ``make monrovia_eq-engine-loads``), plus 20%.
- The top's power table gives each engine copy its measured power
  (``macro_mw``), so that the top's IR analysis carries the engines' current.
- The top has hand-off views (``make monrovia_eq-handoff``), and its
  floorplan targets are checked by our floorplan script in CI.

Engine runs 15 and 16
---------------------

Engine run 15 (output load 30 fF) reached -82.2 ps of setup after the timing
ECO (TNS -18.0 ns), hold +6.9 ps, from 360,132 synthesized cells. The pin
placer put the prior band's pins at the other end of their band, since the
pins are free within their band, and top run 27, built on those views,
pulled engine 2's prior read registers into the west channel and to the
west edge: -623.6 ps after the ECO. Neither was kept.

Engine run 16 (31 fF) synthesized to 359,539 cells. After the timing ECO:
setup -102.3 ps at SS (TNS -118.2 ns), hold +4.3 ps, SLVT 26.4%, no router
violation, 86,316 um2 of cells and macros, global-route overflow 114 tracks.
The worst path runs from a transform's fill count (``u_xform1.fill``) to a
cavity RAM's address. The floorplan's utilization is 65.2% against 66%
+- 0.5 points (listed). Run 16 is the present engine.

Top runs 26 to 28
-----------------

Top run 26 put the combiner's partial products and the unit reset into
strip B. After the tree it had -255.7 ps of setup and 7,549 tracks of
global-route overflow; it was stopped in detailed routing.

Top run 28, on the engine run 16 views, synthesized to 65,359 cells. After
the timing ECO: setup -82.2 ps on register paths (TNS -15.0 ns), hold
-13.9 ps (listed), SLVT 22.3%, no router violation, 517,146 um2 of cells
and macros, global-route overflow 559 tracks. Our floorplan check passes at
the top: pins on their edges, engines and prior buffers in their
orientation, channels of 9.96 um with no logic in them, nothing above M7.
Run 28 is the present top.

The sign-off command on top run 28
----------------------------------

Placement, parasitics, electrical, corners, grid, macros, sdc, constrained,
exceptions, size, structure, equiv, crossings, rtl, gatesim (twelve bench
runs, 707 s) and routing (1,783 s) passed. Slack failed with setup -76.1 ps
at SS (881 endpoints, TNS -21.8 ns, worst the combiner input register into
its partial products), hold -29.0 ps at FF (164 endpoints, ``prior_tdata``
into the prior input register), -17.3 ps at TT and -4.9 ps at SS, and the
engine views' minimum period -102.4 ps. Clocks failed on port register skew
(60.2 ps against 33.9 ps at SS, 173 of 461 port registers over).

Flat timing of both levels (``make monrovia_eq-flat``) on top run 28 and
engine run 16: functional setup -102.4 ps at SS on the engines' own paths,
the one-period bound on ``scan_in`` into the engines -141.1 ps, hold
-13.9 ps at FF in both modes (41 endpoints, ``prior_tdata`` into the prior
input register), met at SS.

The iteration excess
--------------------

``make eq_engine-excess`` runs the pair bench (one engine's RTL, two
allocations back to back, every pair of the 38 sizes, at a sweep of
offsets) and reads MAX_EXCESS. The largest excess over every pair and
phase is 1,933 cycles (1,296 beside a 324-tone allocation); 25 of the 38
sizes exceed 200 even alone (212 to 268). The target of 1.5M + 200 is not
met, and the specification's grants (one slot a whole pass on the solve and
moment-matching pipelines) are the cause (Design review, finding N13). This pass made no change there.

Rebuild
-------

On the second machine, with an empty build folder, both levels were built
again from the repository at eight threads: the engine from synthesis to its
hand-off views in 38 min, and the top on those views to its hand-off views
in 11 min, beside the CI trial below. Synthesis gave the same cell counts
(359,539 and 65,359), and the timing ECO ended at the same figures (engine
setup -102.3 ps, hold +4.3 ps, SLVT 26.4%; top setup -82.2 ps, hold
-13.9 ps, SLVT 22.3%, no router violation at either level), so the records
of engine run 16 and top run 28 stand for the rebuilt databases.

A CI trial of the repository at this pass's last change to the flow and
checks (a clean clone, an empty home folder, ``.ci/run``) passed in
71 min 51 s at eight threads, with the engine and top builds above beside
it. Its listed misses were the engine's floorplan utilization and setup
slack and the top's setup and hold slack; the equivalence checks of both
levels, the four-state check and both scan flushes (8 and 40 chains)
passed.

The decks and the engine's power
--------------------------------

The top's drc and lvs take the engine's GDS as checked only through a run of
the engine's decks on the same file, which the top's configuration names
(``engine_report``). On the rebuilt engine run 16, with six cores, lvs passed
in 556 s and drc in 2,117 s. The drc deck ran on 247 of the die's 1,232
windows, which the command draws; 93,489 markers lie in 13 rules that stock
blocks break too and are not judged.

On top run 28, the top's lvs then ran alone with six cores and passed
all its items in 3,022 s: no wire, via, pin or cell of the database is
missing from the GDS, no n-well lacks a tap, all 647 ports carry their
labels, and none of the 91,382 nets is open or shorted. The engines were
traced to their pins, as the engine's passing decks allow, and the prior
RAMs taken as their LEF pins. The row ``monrovia_eq:lvs`` is removed. The
top's drc was not run on top run 28: on top run 20 it needed some five hours
(eighth pass).

The engine's power and IR checks then ran alone on the rebuilt engine run 16
with eight cores. Power passed in 5,313 s at 318.09 mW on the bench's
workload (the routed netlist simulated without cell delays, so glitch power
is left out; the 18 RAMs count as their Liberty views and the configured
estimate). IR stays open, in 6,628 s: 0.668% on VDD (4.68 mV, at a cell
near x 66.7 um, y 59.7 um) and 0.654% on VSS (4.58 mV, near x 386.5 um,
y 220.3 um) against the partition's 0.5%, fed over the 50 M6 pin shapes of
each supply. Engine run 14 had 0.759% and 0.799% at 315.5 mW. The top's
power table now gives each engine copy 318.1 mW.

The engine's gatesim check, which had not completed on the engine before, ran alone on
engine run 16 with four cores and passed in 4,701 s: all twelve bench runs
pass on the synthesized and on the final netlist, each from three random
starts and from all ones. The two compiles of the 430,000-cell netlist
were seen at about 11 GB each. The row ``eq_engine:gatesim`` is removed.

The engines' current in the top's IR analysis
---------------------------------------------

The top's power table gives each engine copy the engine's power on the
bench's workload, beside the specification's table (``macro_mw``). The power
and IR checks ran alone on the rebuilt top run 28, first with engine run
14's 315.5 mW and then, once the engine's own power check had run on engine
run 16 (above), with its 318.1 mW. The second run is the one that stands.
Power passed in 701 s, with 1,400.1 mW in all (127.7 mW of the top's own
cells and prior RAMs, and four times 318.1 mW). IR stays open, in 2,446 s:

.. list-table::
   :header-rows: 1

   * - Supply
     - Engines' pins, west copies (0, 2)
     - Engines' pins, east copies (1, 3)
     - Top's own cells, worst
   * - VDD
     - 5.76% and 5.67% (40.3 mV)
     - 2.49% and 2.43%
     - 1.67% (11.7 mV, clock leaf buffers in the east edge strip, x 1,100 um, y 217 um)
   * - VSS
     - 6.53% and 6.43% (45.7 mV)
     - 3.92% and 3.67%
     - 1.31% (9.2 mV, in the east edge strip, x 1,101 um, y 338 um)

The first run, at 315.5 mW an engine, gave 5.71% on VDD and 6.48% on VSS
at the engines and the same drop at the top's own cells to a tenth of a
microvolt. The target at the top is 1.5% on each supply.

The sources are ideal at the bumps, so the drop is local to each bump's
surroundings: the top's own cells did not move when the engines' power
rose, and their worst lies in the east edge strip, east of the last bump
column (x 1,087.5 um). There the top misses 1.5% on VDD by its own current.

The drop at the engines is reported at one node per engine copy. The
command runs OpenROAD's IR solver, whose public source joins an instance's
supply pin to one node in the middle of each of its pin shapes. The
engine's supply pins are 50 M6 stripes per net across its whole width, so
each copy's current enters the analysis at the middle of each stripe, and
flows there along the 0.288 um stripe from the nearest via of the top's M7.
We read the M7 straps of top run 28: the nearest VDD strap lies 3.3 um from
the stripes' middle in the west copies and 0.1 um in the east ones, and the
nearest VSS strap 4.3 um and 0.9 um. That order matches the drop (west
worse than east on both nets), so much of the engines' figure is the run
along the stripe inside the pin, which the engine's own grid, fed over the
whole stripe, does not have. We have not measured the drop with the
engines' current spread over their stripes. The row ``monrovia_eq:ir``
lists the miss with these figures.

Widening the top's M8 and M9 mesh or adding bumps toward the east edge
would lower the top's own drop; neither was tried in this pass.

Excerpts of the sign-off output
-------------------------------

The engine's decks on the rebuilt engine run 16::

   PASS  lvs          7 of 7 items passed, 556 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 2117 s
           note: the deck ran on 247 of the die's 1232 windows; --seed draws others
           note: 93489 markers lie in 13 rules that stock blocks break too, and are not judged

The top's power and IR on the rebuilt top run 28, at 318.1 mW an engine
(the text of the pending row shortened)::

   PASS  power        4 of 4 items passed, 701 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of eq_engine, fakeram7_2048x39 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   OPEN  ir           0 of 2 items passed, 2446 s
           fail drop/VDD: 5.755 % (at most 1.5), 40.3 mV at u_engine2 (233.091, 137.355) [open: ...]
           fail drop/VSS: 6.532 % (at most 1.5), 45.7 mV at u_engine0 (233.091, 417.645) [open: ...]
           note: static, with ideal supplies: VDD at the 2997 points of power.sources; VSS at the 2997 points of power.sources
   figures: power_mw=1400.1

The engine's gatesim on the rebuilt engine run 16, shortened to the first
and last items::

   FAIL  gatesim      24 of 25 items passed, 4701 s
     pass synth/test=workload: passes from seed1, seed2, seed3, ones
     ...
     pass final/test=excess: passes from seed1, seed2, seed3, ones
     fail pending/*: nothing fails under the pending row eq_engine:gatesim: remove the row

The top's lvs on the rebuilt top run 28 (its only miss is the pending row
that still named it, now removed)::

   FAIL  lvs          7 of 8 items passed, 3022 s
           fail pending/*: nothing fails under the pending row monrovia_eq:lvs: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: eq_engine

What was not run
----------------

- The engine's timing group (slack, clocks, electrical, corners,
  parasitics) and logic group (size, structure, equiv, crossings, rtl) did
  not run on engine run 16; our own equivalence check proved its routed
  netlist equal to the RTL in the CI trial.
- The top's drc did not run on top run 28 (some five hours on top run 20).
- No whole ``make signoff`` ran: each check above ran alone with
  ``--only``, so no level has a sign-off verdict.
- The top's drop with the engines' current spread over their pin stripes
  was not measured, nor was any change to the top's grid tried.
- The iteration excess is as the pair sweep of the first machine gave it;
  the sweep was not repeated.
