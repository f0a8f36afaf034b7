Runs
====

Each row is a run that decided something. The record named in the last
column gives the paths, the diagnosis and the fix. WNS, TNS and hold are at
the slow corner. Area is that of the standard cells at the last stage
reached.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``eq_engine``
     - 1
     - placement
     - -1,716
     - not kept
     - not timed
     - not run
     - not run
     - not kept
     - Engine partition, first synthesis and layout
   * - ``eq_engine``
     - 2
     - detailed route
     - -1,571
     - -17,393
     - +0.8
     - 323
     - 35
     - 58,695 (placed)
     - Engine partition, first synthesis and layout
   * - ``eq_engine``
     - 3
     - detailed route
     - -1,594
     - -20,470
     - +0.9
     - 254
     - 0
     - 60,246
     - Engine partition, first synthesis and layout
   * - ``eq_engine``
     - 4
     - detailed route
     - -315
     - -5,376
     - -0.3
     - 199
     - 0
     - 60,872
     - Engine partition, first synthesis and layout
   * - ``eq_engine``
     - 5
     - clock tree
     - -297
     - not kept
     - +1.3
     - not run
     - not run
     - not kept
     - Engine partition, first synthesis and layout
   * - ``monrovia_eq``
     - 2
     - global route
     - -137 (clock tree)
     - -201 (clock tree)
     - +10
     - 190 edges over adjusted capacity
     - not run
     - not kept
     - Top level, first layout on a placeholder engine
   * - ``monrovia_eq``
     - 4
     - detailed route
     - -226
     - -432
     - +2
     - 42 edges over adjusted capacity
     - 106,319
     - not kept
     - Top level, first layout on a placeholder engine
   * - ``monrovia_eq``
     - 7
     - detailed route
     - -325
     - -342
     - +25
     - 0.8% of the die over capacity
     - 0
     - not kept
     - Top level, first layout on a placeholder engine

The top-level runs used a placeholder abstract of the planned 285 x 177 um
engine, so their figures are estimates of the top's own paths only.

The last two runs are the CI trial of this landing on the present RTL, in a
clean clone with four threads. The top's run 8 is its first on the engine's
own views: the die grows to 1,114 x 557 um with the engine's measured size.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``eq_engine``
     - 6
     - detailed route
     - -277
     - -5,896
     - +1.7
     - not recorded
     - 0
     - 59,560 (cells, at global route)
     - this table; ``signoff --early`` passed on its placement
   * - ``monrovia_eq``
     - 8
     - detailed route
     - -819
     - -100,391
     - +0.96
     - not recorded
     - 0
     - 517,455 (cells and macros)
     - this table

The second pass (record: Both levels, second pass) changed the scan enable's
constraints, the RTL's long stages, the engine views and the top's register
placement. Engine run 7 and top run 9 ran on eight threads and are the
figures of this landing. Runs 8 and 10 added a 20 ps hold margin, which the
top could not take (its port inputs got about 300 ps of hold buffers), so the
margin went back to 10 ps. WNS and TNS are the flow's final report, hold at
the slow corner after detailed routing.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``eq_engine``
     - 7
     - GDS
     - -88
     - -356
     - -0.2
     - 135 tracks on 121 edges
     - 0
     - 85,698 (cells and macros)
     - Both levels, second pass
   * - ``eq_engine``
     - 8
     - GDS
     - -65
     - -235
     - -2.0
     - 129 tracks on 121 edges
     - 0
     - 88,778 (cells and macros)
     - Both levels, second pass
   * - ``monrovia_eq``
     - 9
     - GDS
     - -214
     - -109
     - -1.7
     - 163 tracks on 158 edges
     - 0
     - 517,402 (cells and macros)
     - Both levels, second pass
   * - ``monrovia_eq``
     - 10
     - detailed route
     - -619
     - not kept
     - +0.8
     - 437 tracks on 415 edges
     - 0
     - not kept
     - Both levels, second pass

The third pass (record: Both levels, third pass) added the repair settings,
the timing ECO and the SLVT recovery, and took port hold out of the flow's
own constraints. Engine run 9 and top runs 11 and 12 were trials; engine run
10 and top run 14 are the figures of this landing (top run 13 repaired scan
input hold in the flow, which run 14 moved into the ECO). WNS and TNS are after the
timing ECO at the slow corner timed alone, hold the worse of the two corners
each timed alone. Engine run 9 and top run 11 had the one-session ECO, so
their hold is the flow's, with both corners loaded.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``eq_engine``
     - 9
     - GDS
     - -33 (SLVT 36.2%)
     - -17
     - +11.4
     - 89 tracks on 85 edges
     - 0
     - 86,545 (cells and macros)
     - Both levels, third pass
   * - ``eq_engine``
     - 10
     - GDS
     - -75 (SLVT 27.3%)
     - -21.5
     - +11.3
     - 89 tracks on 85 edges
     - 0
     - 86,554 (cells and macros)
     - Both levels, third pass
   * - ``monrovia_eq``
     - 11
     - detailed route
     - -357
     - -149
     - +7.9
     - not kept
     - 0
     - not kept
     - Both levels, third pass
   * - ``monrovia_eq``
     - 12
     - GDS
     - -98
     - -19
     - +7.9 in the flow, -99 at sign-off
     - 220 tracks on 215 edges
     - 0
     - 517,028 (cells and macros)
     - Both levels, third pass
   * - ``monrovia_eq``
     - 13
     - GDS
     - -206
     - -37
     - -4.7 (FF)
     - 220 tracks on 215 edges
     - 0
     - 517,085 (cells and macros)
     - Both levels, third pass
   * - ``monrovia_eq``
     - 14
     - GDS
     - -160
     - -27
     - -3.6 (FF)
     - 202 tracks on 194 edges
     - 0
     - 517,229 (cells and macros)
     - Both levels, third pass

The fourth pass (record: Both levels, fourth pass) set the forbidden cells
apart at every stage, sized the engine's outputs for the top's wires, kept
the ECO off the port nets and kept the top's scan port buffers. Engine run 11
and top run 17 are the figures of this landing. Engine run 12 and top run 15
were trials that were not kept. WNS, TNS and hold are after both ECO
sessions, the top's timed at SS by our script with the ECO's constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``eq_engine``
     - 11
     - GDS
     - -94 (SLVT 27.9%)
     - -74.4
     - +11.5
     - 180 tracks on 173 edges
     - 0
     - 86,533 (cells and macros)
     - Both levels, fourth pass
   * - ``eq_engine``
     - 12
     - detailed route and ECO
     - -115 (SLVT 28.0%)
     - not kept
     - +25.7
     - not kept
     - 2
     - not kept
     - Both levels, fourth pass
   * - ``monrovia_eq``
     - 15
     - detailed route, stopped
     - not timed
     - not timed
     - not timed
     - 602 tracks on 512 edges
     - 17 to 22, not converging
     - not kept
     - Both levels, fourth pass
   * - ``monrovia_eq``
     - 16
     - ECO
     - -192
     - -39.0
     - -26.2
     - 212 tracks on 207 edges
     - 0
     - not kept
     - Both levels, fourth pass
   * - ``monrovia_eq``
     - 17
     - GDS
     - -162
     - -44.4
     - +26.8 (+3.6 FF)
     - 224 tracks on 213 edges
     - 0
     - 517,695 (cells and macros)
     - Both levels, fourth pass

The fifth pass (record: Both levels, fifth pass) built the top on the routed
engine's views with a skew limit on its clock tree, read the port budgets
again on extracted wires in the ECO, and repaired hold at FF with both
corners loaded. Engine run 13 and top run 19 are the figures of this
landing. The top's WNS, TNS and hold are from the ECO's joint session, which
times SS and FF together (hold at FF).

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``eq_engine``
     - 13
     - GDS
     - -94 (SLVT 27.9%)
     - -74.5
     - +11.5 (+3.7 FF)
     - 180 tracks on 173 edges
     - 0
     - 86,533 (cells and macros)
     - Both levels, fifth pass
   * - ``monrovia_eq``
     - 18
     - GDS
     - -158
     - not taken
     - +4.4 (FF)
     - 142 tracks on 139 edges
     - 0
     - 517,156 (cells and macros)
     - Both levels, fifth pass
   * - ``monrovia_eq``
     - 19
     - GDS
     - -70.0 (SLVT 27.8%)
     - -11.3
     - -0.2 (FF)
     - 142 tracks on 139 edges
     - 0
     - 517,045 (cells and macros)
     - Both levels, fifth pass

The sixth pass (record: Both levels, sixth pass) changed what synthesis
aims at: port budgets from the registers' clock edge and, at the engine, a
margin that takes the transform's register inputs out of the aim. Engine
run 14 and top run 20 are the figures of this landing. Engine run 15 was a
trial of a higher price of leakage in synthesis, and top runs 21 and 22 were
trials of the top's old synthesis on the engine run 14 views. WNS, TNS and
hold are from the ECO (the top's joint session times SS and FF together);
overflow is the last figure of the global route.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``eq_engine``
     - 14
     - GDS
     - -78.5 (SLVT 27.9%)
     - -29.6
     - +8.2 (both corners)
     - 53 tracks on 50 edges
     - 0
     - 85,856 (cells and macros)
     - Both levels, sixth pass
   * - ``eq_engine``
     - 15
     - final report
     - -72.8 (SLVT 27.9%)
     - -72.8
     - +3.2 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, sixth pass
   * - ``monrovia_eq``
     - 20
     - GDS
     - -115.5 (SLVT 26.5%)
     - -12.3
     - +2.9 (both corners)
     - 234 tracks on 231 edges
     - 0
     - 517,191 (cells and macros)
     - Both levels, sixth pass
   * - ``monrovia_eq``
     - 21
     - ECO
     - -491.0
     - not kept
     - +2.0 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, sixth pass
   * - ``monrovia_eq``
     - 22
     - ECO, slow session
     - -155.8
     - not kept
     - -88.5 (SS)
     - not kept
     - 0
     - not kept
     - Both levels, sixth pass

The seventh pass (record: Both levels, seventh pass) ran the engine's
remaining sign-off checks on engine run 14, one group at a time, and tried
a synthesis margin on the top's combiner (top run 23, not kept). WNS, TNS
and hold of run 23 are those after the tree's repair, on estimated wires,
since its detailed route left violations and its ECO did not run.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``monrovia_eq``
     - 23
     - detailed route
     - -105.7 (after the tree)
     - -15.5 (after the tree)
     - +3.2 (after the tree)
     - 753 tracks on 457 edges
     - 512
     - not kept
     - Both levels, seventh pass

The eighth pass (record: Both levels, eighth pass) built both levels again
from the repository on a new machine, which gave engine run 14 and top run
20 again, and tried two changes at the top's placement (top runs 24 and 25,
not kept). Their WNS, TNS and hold are those after the tree's repair, on
estimated wires, and both stopped at global route.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``monrovia_eq``
     - 24
     - global route
     - -198.4 (after the tree)
     - -156.7 (after the tree)
     - +1.4 (after the tree)
     - 222 tracks on 218 edges
     - not run
     - not kept
     - Both levels, eighth pass
   * - ``monrovia_eq``
     - 25
     - global route
     - -156.6 (after the tree)
     - -55.8 (after the tree)
     - +1.2 (after the tree)
     - 608 tracks on 590 edges
     - not run
     - not kept
     - Both levels, eighth pass

The ninth pass (record: Both levels, ninth pass) widened the solve's weight,
mended STATUS and set the engine's output load from the placed top. Engine
run 15 (30 fF) and top run 27 on its views were not kept, because the
engine's prior pins moved within their band and the top missed by 623.6 ps;
engine run 16 (31 fF) and top run 28 are the present layouts. Top run 26
tried the combiner's partial products in strip B and stopped in detailed
routing. WNS, TNS and hold of runs 15, 16, 27 and 28 are after the timing ECO
(our script); those of run 26 after the tree's repair. Engine run 16 and
top run 28 were built again from the repository on a second machine and gave
the same cell counts and figures.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Area (um2)
     - Record
   * - ``eq_engine``
     - 15
     - hand-off views
     - -82.2
     - -18.0
     - +6.9
     - not kept
     - 0
     - not kept
     - Both levels, ninth pass
   * - ``eq_engine``
     - 16
     - hand-off views
     - -102.3
     - -118.2
     - +4.3
     - 114 tracks
     - 0
     - 86,316 (cells and macros)
     - Both levels, ninth pass
   * - ``monrovia_eq``
     - 26
     - detailed route, stopped
     - -255.7 (after the tree)
     - -493.9 (after the tree)
     - +1.2 (after the tree)
     - 7,549 tracks
     - not run
     - not kept
     - Both levels, ninth pass
   * - ``monrovia_eq``
     - 27
     - GDS
     - -623.6
     - not kept
     - +1.9
     - not kept
     - 0
     - not kept
     - Both levels, ninth pass
   * - ``monrovia_eq``
     - 28
     - GDS
     - -82.2
     - -15.0
     - -13.9
     - 559 tracks
     - 0
     - 517,146 (cells and macros)
     - Both levels, ninth pass
   * - ``monrovia_eq``
     - 29 (trial)
     - GDS
     - -39.4
     - -5.8
     - +1.0
     - 291 tracks
     - 0
     - 518,125 (cells and macros)
     - Both levels, eleventh pass
   * - ``monrovia_eq``
     - 30 (trial)
     - GDS
     - -83.7
     - -14.2
     - +2.2
     - 392 tracks
     - 0
     - 517,469 (cells and macros)
     - Both levels, eleventh pass
   * - ``eq_engine``
     - 17
     - hand-off views
     - -118.6 (SLVT 36.5%)
     - -222.3
     - +6.7 (both corners)
     - 83 tracks
     - 0
     - 87,256 (cells and macros)
     - Both levels, twelfth pass
   * - ``monrovia_eq``
     - 31
     - GDS
     - -215.3 (SLVT 27.8%)
     - -73.8
     - +5.0 (both corners)
     - 175 tracks
     - 0
     - 517,684 (cells and macros)
     - Both levels, twelfth pass
   * - ``eq_engine``
     - 18
     - hand-off views
     - -101.5 (SLVT 27.9%)
     - -185.8
     - +6.5 (both corners)
     - 87 tracks
     - 0
     - 87,220 (cells and macros)
     - Both levels, thirteenth pass
   * - ``monrovia_eq``
     - 36
     - detailed route
     - not timed
     - not timed
     - not timed
     - not kept
     - 97
     - not kept
     - Both levels, thirteenth pass
   * - ``monrovia_eq``
     - 38
     - GDS
     - -519.1 (SLVT 27.8%)
     - not kept
     - -10.0 (both corners)
     - 407 tracks
     - 0
     - not kept
     - Both levels, thirteenth pass
   * - ``monrovia_eq``
     - 42
     - GDS
     - -398.0 (SLVT 23.2%)
     - -91.1
     - +3.2 (both corners)
     - 728 tracks
     - 0
     - 518,128 (cells and macros)
     - Both levels, thirteenth pass
   * - ``eq_engine``
     - 19
     - GDS
     - -16.9 (SLVT 27.9%)
     - -0.39
     - +9.2 (both corners)
     - 1,308 gcells
     - 0
     - 87,566 (cells and macros)
     - Both levels, fourteenth pass
   * - ``eq_engine``
     - 20
     - GDS
     - -2.2 (SLVT 27.9%)
     - -0.013
     - +8.6 (both corners)
     - 126 gcells
     - 0
     - 87,132 (cells and macros)
     - Both levels, fourteenth pass
   * - ``monrovia_eq``
     - 50
     - GDS (engine run 18 views)
     - -103.6
     - not kept
     - +6.9 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, fourteenth pass
   * - ``monrovia_eq``
     - 55
     - GDS (engine run 19 views)
     - -136.0
     - not kept
     - -162.8 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, fourteenth pass
   * - ``monrovia_eq``
     - 57
     - GDS
     - -176.4
     - -86.0
     - -32.3 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, fourteenth pass
   * - ``monrovia_eq``
     - 59
     - detailed route
     - -149.9
     - not kept
     - -34.3 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, fourteenth pass
   * - ``monrovia_eq``
     - 63
     - detailed route
     - -128.8 (SLVT 27.9%)
     - not kept
     - -29.0 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, fourteenth pass
   * - ``monrovia_eq``
     - 65
     - detailed route
     - -134.6
     - not kept
     - -42.2 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, fourteenth pass
   * - ``monrovia_eq``
     - 66
     - GDS
     - -128.8 (SLVT 27.9%)
     - -31.8
     - -29.0 (both corners)
     - 518 gcells
     - 0
     - 517,417 (cells and macros)
     - Both levels, fourteenth pass
   * - ``eq_engine``
     - 21
     - GDS
     - -21.6 (SLVT 27.9%)
     - -0.1
     - +9.0 (both corners)
     - 211 gcell edges
     - 0
     - not kept
     - Both levels, sixteenth pass
   * - ``eq_engine``
     - 22
     - GDS (timing ECO of run 21 again)
     - -21.6 (SLVT 27.9%)
     - -0.06
     - +9.0 (both corners)
     - 211 gcell edges
     - 0
     - not kept
     - Both levels, sixteenth pass
   * - ``eq_engine``
     - 23
     - timing ECO, stopped
     - -78.6
     - -39.1 (slow session)
     - +21.6 (slow session)
     - not kept
     - 0
     - not kept
     - Both levels, sixteenth pass
   * - ``monrovia_eq``
     - 71 (trial)
     - detailed route
     - -142.8
     - not kept
     - +5.5 (both corners)
     - not kept
     - 0
     - not kept
     - Both levels, sixteenth pass
   * - ``monrovia_eq``
     - 74
     - GDS
     - -157.1 (SLVT 23.4%)
     - -26.6
     - +5.5 (both corners)
     - 15 gcell edges
     - 0
     - 516,929 (cells and macros)
     - Both levels, sixteenth pass

The tenth pass (record: Both levels, tenth pass) made no layout. It ran the
sign-off command's checks that had not run on engine run 16 and top run 28,
among them the top's drc, which passed, and the top's IR check with the
engines' current spread over their supply stripes.

The eleventh pass (record: Both levels, eleventh pass) kept engine run 16
and top run 28 as the hand-off. Trial top runs 29 and 30 bounded the top's
clock tree at 80 ps with no skew on purpose, and run 30 also gave each leaf
buffer of the tree room on both sides; on run 30 the sign-off command's
clocks check passed, where run 28 fails it on port register skew. Run 30
then passed every other check of the top's layout, deck, timing and logic
groups that ran; its drc did not run, so it is not the hand-off.

The twelfth pass (record: Both levels, twelfth pass) changed the
scheduler's grants, so both levels were laid out again: engine run 17 and
top run 31 are the present layouts, the top with the balanced clock tree
and the room beside the leaf buffers of trial top run 30 and with a hold
margin on the decoder's inputs in its timing ECO.

The thirteenth pass (record: Both levels, thirteenth pass) replaced the
scheduler's phase rules by holds and brought the engine's SLVT share under
the cap, so both levels were laid out again: engine run 18 and top run 42
are the present layouts. Trial top runs 32 to 35 on the engine run 17 views
and top runs 36 to 41 on the engine run 18 views each tried one change to the
top's placement; the record gives them all.

The fourteenth pass (record: Both levels, fourteenth pass) let held passes
of equal pairs start a little early, narrowed the engine's synthesis
margin, mended the scan stitch's synchronizer test and changed the top's
placement, clock tree and repair effort: engine run 20 and top run 66 are
the present layouts. Trial top runs 43 to 65, on the engine run 18, 19 and
20 views, each tried one change to the top; the record gives them all, and
the table the ones that decided. WNS and hold of the top runs are from the
timing ECO's joint session, TNS from the flow's final report.

The fifteenth pass (record: Bench, fifteenth pass) changed one bench case so
that the combiner's output saturates, and no RTL or layout: engine run 20
and top run 66 stay the present layouts, and no row was added.

The sixteenth pass (record: Both levels, sixteenth pass) mended the
scheduler's held grants and gave unequal pairs the grants' spare, so both
levels were laid out again: engine run 22 and top run 74 are the present
layouts. Engine run 23 tried a synthesis margin and was stopped. Trial top
runs 67 to 72, on the engine run 20 views, tried the top's clock tree
changes; the record gives them all, and the table the one that decided. WNS
and hold of the engine and top runs are from the timing ECO's joint
session, TNS from the flow's final report.
