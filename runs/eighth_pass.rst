Both levels, eighth pass: a rebuild from the repository, the top's gate-level and deck checks, and the east channel's mouth
========================================================================================================================

This pass started on a new machine with an empty build folder. Both levels
were built again from the repository at eight threads, and the sign-off
checks that had no result on the top ran on that rebuild. Every figure near
a RAM rests on the abstract RAM models and is an estimate.

Rebuild from the repository
---------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time
     - After the timing ECO
     - Same as
   * - ``eq_engine``
     - 38 min, synthesis to hand-off views
     - setup -78.3 ps, hold +8.2 ps, 0 router violations, SLVT 27.9%
     - engine run 14
   * - ``monrovia_eq``
     - 18 min, synthesis to GDS, on the new engine views
     - setup -115.5 ps, hold +2.9 ps, 0 router violations, SLVT 26.5%
     - top run 20

Synthesis gave the same cell counts (364,523 and 67,249), so the records
of engine run 14 and top run 20 stand for the rebuilt databases, and the
checks below name those runs.

The top's gate-level simulation
-------------------------------

The sign-off command's gatesim check ran alone on top run 20 with six
cores. It passed in 522 s: all nine bench runs pass on the synthesized and
on the final netlist, each from three random starts and from all ones, with
the engines simulated as their RTL as the command does at a top level. The
pending row ``monrovia_eq:gatesim`` is removed.

The engine's decks again, for the top
-------------------------------------

The sign-off command takes a hardened block's GDS as checked where an earlier
run of the block passed drc and lvs on the same file, and compares only its
pins and the metal around it at the top. The configuration of the top now
names that run of the engine (``engine_report`` in its ``[vars]``). The run
is not committed with the build, so it must be repeated after each engine
layout (``signoff run signoff/eq_engine.toml --only drc,lvs --out
build/so_eng_decks``).

On the rebuilt engine run 14, lvs passed in 1,202 s and drc in 5,606 s,
with four cores. The drc deck ran on 247 of the die's 1,232 windows, as on
the seventh pass.

The top's drc and lvs then ran together on top run 20 with twelve cores
(``--only drc,lvs``). The command first held the top's GDS to the database
for about 65 minutes on one core, with up to 26 GB, and then cut 1,255
windows of 10 um (a fifth of the die's) in another 30 minutes. The deck then
finished about five windows a minute (60 in the first twelve minutes), so
the drc check alone would have needed some four hours more, past the end of
this session. We stopped it and ran lvs alone. No drc marker was judged, and
the row ``monrovia_eq:drc`` stays without a result.

The lvs check, started alone at 01:01 UTC with twelve cores (the routing
check below ran beside it for most of the time), passed all its items in
5,669 s: no wire, via, pin or cell of the database is missing from the GDS,
no n-well lacks a tap, all 647 ports carry their labels, and none of the
92,183 nets is open or shorted. The engines were traced to their pins and
not checked inside, as the engine's own passing run allows, and the prior
RAMs were taken as their LEF pins. Its only miss was the pending row that
still named it, and the row ``monrovia_eq:lvs`` is removed.

The top's routing and antenna checks had not run on top run 20. Run
together beside lvs with two cores, routing passed all six items in
3,697 s (1.37 m of wire), with the note that nets with a non-default rule
were held to the LEF's spacing and not to that rule's. Antenna does not
apply, since the kit has no antenna rules.

The engine's equivalence
------------------------

Our own equivalence check (``make eq_engine-equiv``) had never answered on
the engine. Two changes, described in Tools, section Equivalence, gave a
proof:

- The synthesis stages are now written out in full, so that the checker
  reads them as hints. Before, it had left them out and searched without
  them.
- The engine's job takes an x of the RTL as any value. The reference holds
  x where the RTL reads past an array's end, and without this the check
  gave no answer in 45 minutes even with the hints.

On engine run 14's routed netlist the check proved the engine equal to its
RTL at its 116 outputs and 2,502 RAM pins, in 11 min 4 s at four threads
(8.6 GB) and in 8 min 31 s at eight threads (9.5 GB). Registers are free,
not paired, the run starts after eight cycles of reset, and the RAMs are
compared at their pins. A copy of the netlist with one AND2 gate changed to
an OR2 failed at the RAM pin that it drives. The pending row
``eq_engine_equiv`` is removed.

The reads past an array's end are a weakness of the RTL that the x findings
of the reference list: the column holds of the one-column radix stages
(``u_stage_b``), whose column index has one bit for a one-entry array, and
the transform's history, observation, cavity and buffer reads. They explain
the sign-off command's rtl miss on the engine. Entry 0 of ``hold_1`` and
``hold_2`` in ``u_stage_b`` is written by the RTL only when the one-bit
column index is 0, and that index stays 0 from reset on, since the stage has
one column. Synthesis dropped the decode, so the next states differ only in
states that reset never reaches. We tried listing the 1,056 holds under
``[[retimed]]`` and ran the rtl check alone (1,844 s, eight cores). The
check then compared what they feed over its 64 random runs of 20,000
cycles, which start from a random state, and found 704 differences in the
stages' output register ``u_stage_b.held`` in cycle 0, where the one-bit
index can still be 1. The entry was therefore not kept, and the row
``eq_engine:rtl`` stays open. Bounding the indices in the RTL would remove
the x and the miss; we made no RTL change in this pass. In the same run,
11,671 of 186,434 compare points rested on the random cycles (the RAM
inputs of ``u_xform1.u_cav2`` among them).

The mouth of the east channel
-----------------------------

Top run 23 (seventh pass), a synthesis margin of 60 ps on the combiner's
partial products, had tripled the global route's overflow. We built it again
beside the rebuild and read its congestion report by region:

.. list-table::
   :header-rows: 1

   * - Region (um)
     - Top run 20
     - Top run 23
   * - East channel's mouth (x 1,000 to 1,100, y 200 to 300)
     - 42 edges, 64 tracks over
     - 199 edges, 807 tracks over
   * - Strip B and the spine at mid height (x 500 to 700)
     - 132 edges, 160 tracks over
     - 15 edges, 16 tracks over

Almost all of run 23's overflow lay at x 1,095 um, where the east edge strip
meets the channel between the two eastern engines. The nets there were the
LLR and prior port nets, the scan enable's buffers and clock leaves. The
port buffers, which the flow adds at global placement, belong to no region,
and timing-driven placement had put 93 of the east ones in the channel's
mouth, west of the edge strip (25 on run 20). Each such port net then runs
from the pin into the channel and back to its register in the strip.

We wrote a hook after global placement (not committed) that puts each port
buffer into the region of the cells on its inner net, so that detailed
placement moves it into the edge strip. Global placement is unchanged by it.
Two trials on the engine run 14 views, eight threads each, judged after the
tree and at global route:

.. list-table::
   :header-rows: 1

   * - Top run
     - Change
     - Port buffers outside the edge strips (east, west)
     - After the tree: setup WNS, TNS, hold
     - Global-route overflow
     - Of it at the east mouth, in strip B
   * - 20
     - none
     - 25, 36
     - -139.4 ps, -45.7 ns, +6.9 ps
     - 234 tracks on 231 edges
     - 42 edges, 132 edges
   * - 23
     - margin
     - 93, 43
     - -105.7 ps, -15.5 ns, +3.2 ps
     - 753 tracks on 457 edges
     - 199 edges, 15 edges
   * - 24
     - port buffers in the edge regions
     - 0, 0
     - -198.4 ps, -156.7 ns, +1.4 ps
     - 222 tracks on 218 edges
     - 1 edge, 184 edges
   * - 25
     - margin and port buffers
     - 0, 0
     - -156.6 ps, -55.8 ns, +1.2 ps
     - 608 tracks on 590 edges
     - 2 edges, 467 edges

The hook clears the east mouth in both trials, but the overflow moves into
strip B, and setup after the tree is worse by 41 to 59 ps than without it.
The tree's report gave the LLR merge's send registers a clock up to 260 ps
later than their neighbours in run 24. We have not found why a change that
moves only the port buffers, 61 of them out of the channels, changes the tree
and the repair this much, so neither trial was kept. The top stays as on run 20.

Excerpts of the sign-off output
-------------------------------

The top's gatesim check on top run 20, with its items as its report.json
gives them (its one miss was the pending row that still named it, now
removed)::

   FAIL  gatesim      18 of 19 items passed, 522 s
     pass synth/test=workload: passes from seed1, seed2, seed3, ones
     ...
     pass final/test=ecc,prior_single_word=1027,prior_double_word=5: passes from seed1, seed2, seed3, ones
     fail pending/*: nothing fails under the pending row monrovia_eq:gatesim: remove the row

The engine's drc and lvs on engine run 14, rebuilt::

   PASS  lvs          7 of 7 items passed, 1202 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  drc          3 of 3 items passed, 5606 s
           note: the deck ran on 247 of the die's 1232 windows; --seed draws others
           note: 91723 markers lie in 13 rules that stock blocks break too, and are not judged

The top's lvs check on top run 20::

   FAIL  lvs          7 of 8 items passed, 5669 s
           fail pending/*: nothing fails under the pending row monrovia_eq:lvs: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
           note: traced to their pins, and not checked inside: eq_engine

The top's routing check on top run 20::

   N/A   antenna      the kit has no antenna rules
   PASS  routing      6 of 6 items passed, 3697 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The engine's equivalence check at eight threads (``make eq_engine-equiv``)
ended with the verdict equivalent, registers free and ``scan_en`` held at 0,
after eight cycles of reset; the checker's own lines are in Tools, section
Equivalence.

What was not run
----------------

- The engine's gatesim check (the bench with the 430,000-cell netlist in
  place of one engine) did not run in this pass. Two compiles of that
  netlist would need about 32 GB beside the other runs.
- The top's slack, clocks, logic, layout, power and IR checks were not run
  again; their records on top run 20 stand (sixth pass).
- The top's drc check was stopped about four hours short.
