Both levels, seventh pass: the engine's remaining sign-off checks, and a synthesis margin at the top
=====================================================================================================

These runs followed the sixth pass (engine run 14, top run 20), on the same
machine. No layout of this pass replaced either run: engine run 14 and top
run 20 stay the figures of this landing. Every figure near a RAM rests on
the abstract RAM models and is an estimate.

The engine's remaining sign-off checks
--------------------------------------

The sign-off command had never finished its logic, layout and deck checks on
the engine: the whole run ran out of memory on engine run 7, and the sixth
pass ran only the timing group and the routing check. In this pass each
group ran alone with ``--only`` and a folder of its own, on engine run 14,
with ``patience = 3`` now set in the engine's configuration (about 430,000
routed cells):

.. list-table::
   :header-rows: 1

   * - Checks run together
     - Result on engine run 14
     - Time
   * - logic group (size, structure, equiv, crossings, rtl, frozen)
     - equiv, structure and crossings pass; size and rtl open (below);
       frozen not applicable
     - 3,170 s
   * - placement, macros, grid, antenna, sdc, constrained, exceptions
     - all pass; antenna not applicable (the kit has no antenna rules)
     - 10,049 s
   * - drc
     - pass
     - 1,071 s
   * - lvs
     - pass
     - 464 s
   * - power, ir
     - power passes (315.5 mW); IR open (below)
     - 5,501 s
   * - gatesim
     - not run in this pass, for time
     - 

What each pass means, as the command reported it:

- equiv: the routed netlist is proved equal to the synthesized one, with
  ``scan_en`` at 0 and the eight scan outputs not compared. The pending row
  ``eq_engine:equiv`` is removed. Our own equivalence goal against the RTL
  (``eq_engine_equiv``, see Tools) still has no answer and stays listed.
- drc: the deck ran on 247 of the die's 1,232 windows, which the command
  draws; 91,723 markers lie in 13 rules that stock blocks break too and are
  not judged by it; the RAMs are black boxes taken as their LEF pins.
- lvs: the kit has no LVS deck, so the command traced the GDS's metal and
  vias to the cells' pins and extracted no device.
- rtl (open): 1,056 of 60,538 registers' next states differ from the RTL.
  All of them are entry 0 of the radix stages' column holds
  (``u_stage_b.hold_1[0]`` and ``hold_2[0]``) in the four lanes of both
  transforms. 504 of 2,502 inputs of the RAMs of ``u_xform1.u_cav2`` are
  undecided, and 274 RTL registers have no partner in the netlist (the
  transforms' ``history[1]`` and ``result_delay``, and ``damping_slot``).
  Entry 0 is written under ``valid_2`` and read unless the write of the same
  cycle is bypassed; we have not read whether synthesis changed its enable
  where the value is never observed, and no unit-by-unit proof was run. The
  row ``eq_engine:rtl`` now carries these figures.
- size (open): 362,840 cells without buffers and ties against 186,000, as
  listed.

- power: 315.5 mW on the simulated workload (60 us of the bench on the
  routed netlist, without cell delays, so glitch power is left out; the
  RAMs count only as their Liberty views and the configured estimate of 4 mW each).
- ir (open): static drop 0.759% on VDD (5.31 mV, worst at a clock leaf
  buffer) and 0.799% on VSS (5.6 mV) against the partition's 0.5%, with
  each supply fed over its 50 pin shapes on M6. The engine's grid and its
  pins are what the next pass has to change; the top's own drop (1.32% on
  top run 20) comes on top of it.

The pending rows ``eq_engine:drc``, ``eq_engine:lvs`` and
``eq_engine:power`` are removed.

Top run 23: a synthesis margin on the combiner (trial, not kept)
---------------------------------------------------------------

The worst setup path of top run 20 at sign-off (-118.6 ps at SS) runs from
a combiner input register to a 4 x 16 partial product
(``u_combiner.partial_nibble``), 177 of the 449 failing endpoints. Read
from the sign-off report:

- The data path is 587 ps from the register's output, and ends in a ripple
  of majority cells, since synthesis estimated the path met with 1 ps to
  spare, and named it as its latest path.
- The launching register is clocked 98 ps after the capturing one with
  derates. The top's registers sit about 830 ps down the tree at SS, since
  it is balanced to the engines' own latency (454 ps), and two branches
  share only their first 195 ps, so the 5% derates alone take some 60 ps.
  Synthesis times ideal clocks and counts none of this.

We gave synthesis, for the top alone, a path margin of 60 ps on the register
inputs of the combiner's partial products (``u_combiner.partial_nibble*``),
read after the functional constraints as the engine's margin file is
(Tools, section Synthesis). Synthesis then gave 66,123
cells (67,249 on run 20) and met its estimate by 6 ps, with the prior store
as its latest path; a margin of 90 ps met it by 0 ps, at the limit, and was
not taken further.

Top run 23 (engine run 14 views, eight threads) with the 60 ps margin:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top run 20
     - Top run 23
   * - After the tree and its repair: setup WNS, TNS
     - -139.4 ps, -45.7 ns
     - -105.7 ps, -15.5 ns
   * - Hold after the tree's repair
     - +6.9 ps
     - +3.2 ps
   * - Global-route overflow
     - 234 tracks on 231 edges
     - 753 tracks on 457 edges, 40 edges short of tracks
   * - Detailed route
     - 0 violations
     - 512 violations left after 7 rounds (shorts on M2, M4 and M6,
       end-of-line spacing on M2 and M4)

The ECO then stopped at its first extraction, which keeps no parasitics
on a layout with faults (237 here), so run 23 has no routed timing. The margin tripled the
global route's overflow; we have not yet read the congestion map to see
whether the overflow lies at the combiner, and there was no time in this
pass for a second run. The margin file was not committed, and the top's
synthesis is as on run 20.

A reading of top run 20's paths
-------------------------------

Read in our own timing session on top run 20's final database (the layout
tool's extraction, slow corner), to choose the next changes:

- ``llr_tready`` into the LLR output register (112 endpoints at sign-off,
  -47.7 ps): the port's budget counts from the mean arrival with the late
  derate (884 ps), and the capturing register's clock arrives at 730 ps with
  the early derate, so the port path loses about 150 ps to the tree before
  its five cells.
- The LLR merge's stored words into ``send_entry`` (64 endpoints, -51.2 ps):
  the worst path carries twelve hold buffers (330 ps at SS) and meets hold
  by 173 ps at FF and 386 ps at SS. The buffers came in three rounds (the
  tree's repair and both ECO sessions). Of 2,891 hold-buffer chains at the
  top, 1,717 feed functional pins only, 1,155 scan inputs only and 19 both.
- ``unit_reset`` into the tone input's counters (about 30 endpoints,
  -33.9 ps): one register drives the unit resets through a string of 16
  buffers (475 ps).

None of these was changed in this pass.

Memory
------

The top's LVS check, run alone on top run 20, held 22 GB after nine minutes
while the engine's power check compiled its simulation beside it, and the
machine had 5 GB left; we stopped the LVS check. A drc run on top run 20
was started later; it had cut its 247 windows but not finished after 70
minutes, and we stopped it to land. The
rows ``monrovia_eq:drc`` and ``monrovia_eq:lvs`` stay without a result.

Excerpts of the sign-off output
-------------------------------

Lines of the sign-off command's output on engine run 14, shortened at
``...`` (the pending text that it quotes after each miss is left out)::

   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 81 s
     fail cells: 3.6284e+05 cells (at most 1.86e+05), buffers and ties aside; 124000 planned
   PASS  structure    7 of 7 items passed, 163 s
   FAIL  equiv        6 of 7 items passed, 260 s
     fail pending/*: nothing fails under the pending row eq_engine:equiv: remove the row
     note: compared only with scan_en = 0
   PASS  crossings    3 of 3 items passed, 551 s
   OPEN  rtl          4 of 6 items passed, 3170 s
     fail registers: 1056 of 60538 registers' next states differ from the RTL:
          u_xform0.g_pair[0].g_lane[0].u_pair.u_stage_b.hold_1[0][0], ...
     error macros: 504 of 2502 macro inputs are undecided, with differences elsewhere:
          u_xform1.u_cav2.u_ram/addr_in[0], ...
     note: 274 registers of the RTL have no partner: u_xform0.history[1][31], ...

   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 4437 s
   PASS  grid         7 of 7 items passed, 4542 s
   PASS  macros       7 of 7 items passed, 5328 s
   PASS  exceptions   3 of 3 items passed, 10047 s
   PASS  constrained  19 of 19 items passed, 10048 s
   PASS  sdc          20 of 20 items passed, 10049 s
   figures: die_area_um2=1.1894e+05 core_area_um2=1.159e+05 cell_area_um2=60178 ...

   FAIL  drc          3 of 4 items passed, 1071 s
     fail pending/*: nothing fails under the pending row eq_engine:drc: remove the row
     note: the deck ran on 247 of the die's 1232 windows; --seed draws others
     note: 91723 markers lie in 13 rules that stock blocks break too, and are not judged

   FAIL  lvs          7 of 8 items passed, 464 s
     fail pending/*: nothing fails under the pending row eq_engine:lvs: remove the row
     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
           and no device was extracted

   FAIL  power        3 of 4 items passed, 4708 s
     fail pending/*: nothing fails under the pending row eq_engine:power: remove the row
     note: activity comes from a run without cell delays, so glitch power is left out
   OPEN  ir           0 of 2 items passed, 5501 s
     fail drop/VDD: 0.759 % (at most 0.5), 5.31 mV at clkbuf_leaf_482__062567_ (387.288, 96.93)
     fail drop/VSS: 0.79943 % (at most 0.5), 5.6 mV at clkbuf_6_38__f__062567_ (419.526, 165.78)
     note: static, with ideal supplies: VDD over its 50 pin shapes on M6; VSS over its 50 pin shapes on M6
   figures: power_mw=315.48

The only miss of the equiv, drc, lvs and power runs was the pending row that still
named the check; those rows are now removed.
