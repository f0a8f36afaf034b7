Engine partition, first synthesis and layout
============================================

These runs took the full ``eq_engine`` RTL (``LANES`` = 2) from synthesis
through floorplan, placement with scan, clock tree, global and detailed
routing. All RAM figures rest on the abstract ``fakeram_256x128`` model
(typical view only), so every timing figure near a RAM is an estimate.

.. image:: eq_engine_grt_trial.png

The picture is the routing heat map of the global-route trial on the placed
design (run 2). Yellow marks gcells near full, red marks gcells above 100%.
The RAM columns show as yellow bands, because they block M1 to M4.

Synthesis
---------

The first synthesis that elaborated gave a netlist about six times the
planned size.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - Runs 1 to 3
     - Run 4 (later RTL)
   * - Cells
     - 62,000
     - 382,845
     - 378,421
   * - Registers
     - not planned
     - 56,730
     - 57,928
   * - Cell area (um2)
     - 6,800
     - 51,869
     - 51,718
   * - RAM area (um2)
     - 25,281
     - 25,281
     - 25,281
   * - Estimated miss of the 678 ps clock
     - 0
     - 1,916 ps
     - 316 ps

The locked ceiling is 124,000 cells. Most registers sit in the two slot
engines (20,522 each, of which 15,728 are in ``g_pair``, the radix-stage
pairs) and in the moment-matching pipelines (11,550 in ``g_mm``). We did not
reduce the design to fit, and the flow runs on it at full size.

Outline
-------

The outline script derives the core from the synthesized area. The core
holds cells and RAMs at 66% utilization with the planned aspect of 285:177.

- core area = (51,869 + 25,281) um2 / 0.66 = 116,916 um2
- width = sqrt(core area x 285 / 177) = 433.9 um, height = 269.5 um

Run 4 gave 433.5 x 269.2 um by the same formula.

The planned 285 x 177 um core would have held the planned 62,000 cells.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Global-route overflow
     - Router DRC
     - Cell area (um2)
   * - 1
     - first floorplan and placement
     - placement
     - -1,716
     - not kept
     - not timed
     - not run
     - not run
     - not kept
   * - 2
     - scan flops forced to LVT
     - detailed route
     - -1,571 (route estimate)
     - -17,393 (tree)
     - +0.8
     - 323, 1.3% of the die above 100%
     - 35
     - 58,695 (placed)
   * - 3
     - gaps between the RAMs, RAM clocks fed three levels up
     - detailed route
     - -1,594 (route estimate)
     - -20,470 (route estimate)
     - +0.9
     - 254, 1.0% of the die above 100%
     - 0
     - 60,246 (routed)
   * - 4
     - later RTL, RAM clocks fed four levels up
     - detailed route
     - -315 (route estimate)
     - -5,376 (route estimate)
     - -0.3
     - 199, 1.0% of the die above 100%
     - 0
     - 60,872 (routed)

WNS and TNS are setup at the slow corner with placement or global-route
estimates. Hold is the worst hold slack after the repair that follows the
clock tree.

Cause and fix
-------------

In run 1 the scan flops came out 95% RVT. The flow's timing repair at the
floorplan runs before the scan swap and without the project's don't-use
list, and it swapped most LVT flops to RVT. The scan swap copied that Vt.
The swap now always takes the LVT scan flop, and run 2 had 56,570 LVT scan
flops and none of the other Vts.

The global-route trial of run 2 found 323 overflowing edges, 223 of them on
M6, all horizontal and all inside the transform-buffer group::

   [INFO GRT-9011] Tightest area (354.5, 131.1) (356.8, 133.4) um: 112% of what detailed routing can fill; 1.3% of the die is above 100%.

This is the crossing that the plan foresaw: the port nets and the datapath
nets cross the transform-buffer columns on M6 only. The west group, with
twelve RAMs, showed no overflow.

Detailed routing of run 2 left 35 violations, all on M4 at the RAM seams::

   violation type: Corner Spacing
       srcs: inst:u_xform0.u_obs0.u_ram inst:u_xform1.u_obs1.u_ram
       bbox = (34.8800, 136.6560) - ... on Layer M4

The RAM views obstruct M4 to their edges, so two abutted RAMs break M4
spacing along the seam, and pins near the top edge of a lower RAM have no
room for their wires. Run 3 keeps 0.54 um between the columns of a pair and
0.48 um between the RAMs of a column, and routed with no violation and no
open (``check_wiring``: 0 faults). Its global route still overflowed 254
edges, 183 of them on M6 in the transform-buffer group.

In run 3 the RAMs, the standard cells and the taps fill 73% of the core
(85,527 of 116,916 um2), against 66% at the floorplan. Scan, clock tree and
repair added 8,377 um2, among them 10,872 hold buffers placed after the tree.

Clock tree
----------

The register tree of run 2 has 467 to 494 ps of insertion and 27 ps of skew.
The RAM clock pins are taken off before the tree is built and driven by a
buffer of their own, fed a few levels above the leaf net of the nearest
register. Fed two levels up (run 2), the RAMs were clocked 35 ps after their
interface registers. Fed three levels up (run 3), they were clocked about
10 ps ahead, against the 40 to 60 ps of the plan::

   430.19 ^ ram_clock_buffer_6/Y (BUFx4_ASAP7_75t_L)
   432.74 ^ u_xform0.u_tbuf0.u_ram/clk (fakeram_256x128)
   443.77 ^ u_xform0.g_stream[4].u_seq.index0[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

Run 4 fed them four levels up, but from the nearest register of any clock
(see Equivalence). Run 5 repeated the clock tree of run 4 with the branch
taken from the RAM's own gated clock, at most four levels up. The RAM of
this path is now clocked 60 ps ahead of its interface registers::

   188.54 ^ g_slot_gate[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   381.97 ^ ram_clock_buffer_6/Y (BUFx4_ASAP7_75t_L)
   384.20 ^ u_xform0.u_tbuf0.u_ram/clk (fakeram_256x128)
   444.53 ^ u_xform0.placed[0][0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The register tree of run 5 has 464 to 493 ps of insertion and 29 ps of
skew. After the repair that follows it, setup WNS is -297 ps and hold WNS
+1.3 ps. Run 5 stopped after the clock tree.

Worst paths
-----------

The worst paths are in the RTL, not in the floorplan. With the RTL of
runs 1 to 3, each of the 15 worst endpoints after the clock tree was in the
twiddle generators, from the slot engine's configuration register through
the address and twiddle step arithmetic in one cycle. The later RTL of run 4
moved the worst slack from -1,571 to -295 ps.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ps)
     - Run and stage
   * - ``u_xform1.g_twiddle[*].u_twiddle.step_lo``, from ``u_xform1.cfg``
     - -1,571
     - 2, after the tree
   * - ``u_xform1.u_tbuf2.u_ram/wd_in``, ``u_tbuf1`` alike
     - -295
     - 4, after global routing
   * - ``u_xform1.g_pair[1].g_lane[0].u_pair.u_input_twiddle.rr_lo``
     - -289
     - 4, after global routing
   * - ``g_mm[0].u_mm.u_dim_i.metric_s6``
     - -280
     - 4, after global routing

All are at the slow corner with propagated clocks and placement or
global-route estimates. The RAM input paths of run 4 rest on RAM clock
branches that were hung on the wrong part of the tree (next section).

Equivalence
-----------

The equivalence check of the run 4 netlist against the RTL found a
difference at the RAM clock pin ``u_xform1.u_cav0.u_ram.clk`` (the checker's
lines are in tools/logs/eq_engine_equiv.txt).

The RAMs of a slot engine run on that slot's gated clock, and the repair
script fed each RAM branch from the tree of the nearest register, which can
belong to the free clock or to the other slot. That dropped the clock gate
of some RAMs. The script now keeps each RAM's own clock net from before the
tree and takes the nearest register whose tree descends from that net.

The check of the run 5 netlist (after the clock tree) found no difference
but no proof either, because no relation between the registers was found
without a named reset.

The job now names ``rst_n`` as the reset. The checker also skipped the
synthesis stages as hints, because they instantiate the RAM without a
module for it.

Not run or not checked
----------------------

- ``signoff run --early`` stops with SIGNOFF ERROR while the tree holds both
  ``tb/pending`` and ``signoff/pending``. In a copy of the tree without
  ``tb/pending`` it passed on the placed DEF of run 3 (sdc 20 of 20,
  constrained 19 of 19, exceptions and taps), in 20 minutes. The copy had no
  locked limits beside it, so ``lock`` was not judged there.
- A proof of equivalence for any layout netlist (see Equivalence).
- The hand-off views for the top (abstract LEF, slow and fast Liberty) were
  written from the placed database of run 3, with placement estimates and
  no clock tree.
- Shift-mode timing in the flow, the scan shift simulation, the final stage
  and GDS, and every sign-off group beyond ``lock``, ``design`` and
  ``bench``.
