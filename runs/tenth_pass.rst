Both levels, tenth pass: the iteration excess bound, the top's drop with the engines' current spread, and sign-off checks on the present layouts
==============================================================================================================================================

This pass made no new layout. Engine run 16 and top run 28 stay the present
layouts, and the sign-off command ran on them the checks that had not run
on them before. Every figure near a RAM rests on the abstract RAM models and
is an estimate.

The iteration excess
--------------------

No RTL changed. The design review now holds a bound worked out from the
pass lengths (Design review, section Bound on the iteration excess): at two
lanes, in sustained interleaving of a 1,536-tone and a 432-tone allocation,
one of the two slots exceeds 1.5M + 200 under any sharing of the solve and
moment-matching pipelines, whole-pass, per group or per cycle, even with no
fill, drain or gap. Each window of 768 cycles in which the large slot holds
a shared pipeline leaves the small slot 432 cycles of other work, so the
small slot stands still at least 672 cycles in each of the large slot's
iterations, while its own budget allows it at most 591. The target for every
pair therefore needs shared pipelines faster than two tones a cycle, beyond
the requirements' two lanes, and stays a listed miss (``monrovia_eq:goals``).
The pair sweep was not run again; its figures are those of the ninth pass.

The top's drop with the engines' current spread
-----------------------------------------------

The top's IR check joins each engine copy to one node in the middle of each
of its 50 M6 stripes a supply, so a stripe's whole current enters the top's
grid at one point and runs along the 0.288 um stripe to the nearest M7
straps. Inside the engine the current reaches each stripe through the vias
from its 80 M5 straps of the same net, 5.4 um apart.
``scripts/supply_pieces.py`` writes an analysis copy of the engine's
abstract whose stripes are cut half-way between those straps (4,000 pieces
a net), so that each piece carries one crossing's share at the crossing; the
metal is the same. ``make monrovia_eq-ir-spread`` runs the same IR check of
the sign-off command on top run 28 with that copy, and is part of ``make
signoff``. The hand-off abstract keeps whole stripes.

.. list-table::
   :header-rows: 1

   * - Point
     - Whole stripes (ninth pass)
     - Stripes in pieces (this pass)
   * - Engines' pins, VDD
     - 5.76% (west copies), 2.49% (east)
     - 0.165% (west), 0.140% (east)
   * - Engines' pins, VSS
     - 6.53% (west), 3.92% (east)
     - 0.182% (west), 0.168% (east)
   * - Top's own cells, VDD
     - 1.67% (11.7 mV)
     - 1.69% (11.8 mV)
   * - Top's own cells, VSS
     - 1.31%
     - 1.37% (passes)

The engines' figure in the ninth pass was therefore almost all the run along
the stripe to the one feed node. With the current spread, the check fails
only on VDD at the top's own cells, at 1.69% against 1.5%. We read the
voltages of the cells around the worst point (x 1,100 um, y 217 um, in the
east edge strip): the cells on the VDD rail at y 217.35 um read 5.5 to
11.8 mV between x 1,095 and 1,110 um, while every rail within 5 um above
and below it reads 1 to 3 mV. On that rail sit 16 leaf buffers of the clock
net ``clknet_18_11__f_clk`` (BUFx8 and BUFx12), abutted in the two rows
that share it, with the rail's vias to the M5 straps every 5.4 um. Only 9
cells of the top exceed 1.5%, all on that rail. The fix is to spread those
leaf buffers over more rails (padding on the tree's leaf buffers in the
edge strips before the tree's placement is legalised) or to add M5 straps
at a finer pitch in the edge strips; it needs a new top layout and was not
made in this pass. The row ``monrovia_eq:ir`` lists the miss.

Slack and clocks of top run 28 on this machine
----------------------------------------------

The slack and clocks checks ran again on the rebuilt top run 28 and gave the
figures of the ninth pass exactly: setup -76.1 ps at SS (881 endpoints),
hold -29.0 ps at FF (164 endpoints), -17.3 ps at TT and -4.9 ps at SS, the
engine views' minimum period -102.4 ps, and port register skew 60.2 ps at
SS, 51.4 ps at TT and 46.2 ps at FF against 33.9 ps.

The hold miss and the skew miss have one cause. At FF the port budgets count
from the register that the constraints take for the mean clock arrival
(``u_spine3.obs_data[42]``, clocked at 442.6 ps), while the prior input
register at the east edge is clocked at 546.6 ps, 104 ps later; the mean of
the 461 port registers is 470.3 ps. The four hold buffers that the timing
ECO put on ``prior_tdata[70]`` add 59 ps. Balancing the east edge's port
registers to the others would mend both; the tree was not changed in this
pass.

The top's drc on top run 28
---------------------------

The top's drc ran alone on eight cores and passed in 9,729 s. It first held
the GDS to the database (no wire, via, pin or cell missing, no cell
different), then ran the flow's KLayout deck on 1,255 of the die's 6,272
windows of 10 um, the fifth that the command draws. 1,042,644 markers lie
in 15 rules that stock blocks break too and are not judged; no other marker
was found. The engines' GDS counts as checked through the engine's deck run
of the ninth pass on the same file. The row ``monrovia_eq:drc`` is removed.
With this, every check of the top's layout, deck, timing and logic groups
has run on top run 28.

Engine run 16 on the sign-off command
-------------------------------------

The groups that had not run on engine run 16 ran alone, on four to eight
cores each:

- Timing (11,537 s): functional setup -98.4 ps at SS (3,216 of 122,820
  endpoints, TNS -99.6 ns, worst ``u_xform1.fill[2]`` into the address of
  the cavity RAM ``u_xform1.u_cav2``), against -102.3 ps in the flow's
  timer after the ECO; hold met at every corner in both modes (worst
  +3.7 ps); electrical, parasitics, corners, sdc, constrained and
  exceptions passed. Clocks failed on port register skew: 38.7 ps against
  33.9 ps at SS, 33 of 327 port registers over, worst the observation input
  register ``obs_data_q[47]`` at 418.1 ps against a mean of 456.9 ps; TT
  and FF within. Engine run 14 had passed at 22.6 ps. New row
  ``eq_engine:clocks``.
- Logic: structure (160 s), equiv (276 s) and crossings (582 s) passed;
  size is open as listed (357,740 cells, buffers and ties aside, against
  186,000). rtl (3,326 s) is open as on engine run 14: the same 1,056
  column-hold registers differ in their next state, 539 of 2,502 RAM
  inputs are undecided (504 on run 14) and 274 RTL registers have no
  partner.
- Layout: placement, macros, grid and routing (2,843 s) passed; antenna
  does not apply.

With the ninth pass's lvs, drc, gatesim, power and IR, every check of the
engine's layout, deck, timing and logic groups has now run on engine run 16.
The function group runs in CI, and the project group (rebuilt, levels,
goals, faults, record) only in a whole run, which was not made.

The IR target
-------------

``make monrovia_eq-ir-spread`` ran once more from the committed files after
the first run by hand, and gave 1.6907% on VDD again (2,297 s).

Excerpts of the sign-off output
-------------------------------

The top's drc on top run 28 (its only miss is the pending row that still
named it, now removed)::

   FAIL  drc          3 of 4 items passed, 9729 s
           fail pending/*: nothing fails under the pending row monrovia_eq:drc: remove the row
           note: black boxes with no layout, taken as their LEF pins: fakeram7_2048x39
           note: the deck ran on 1255 of the die's 6272 windows; --seed draws others
           note: 1042644 markers lie in 15 rules that stock blocks break too, and are not judged

The top's IR with the engines' current spread (the text of the pending row
shortened)::

   OPEN  ir           1 of 2 items passed, 2297 s
           fail drop/VDD: 1.6907 % (at most 1.5), 11.8 mV at clkbuf_leaf_596_clk (1100.47, 217.35) [open: ...]
           note: static, with ideal supplies: VDD at the 2997 points of power.sources; VSS at the 2997 points of power.sources

The engine's timing group on engine run 16, shortened::

   PASS  electrical   13 of 13 items passed, 5669 s
   PASS  parasitics   3 of 3 items passed, 5693 s
   OPEN  slack        35 of 36 items passed, 5708 s
           fail setup/func/SS: -0.098419 ns (at least 0), u_xform1.fill[2]$_DFFE_PP_/QN to u_xform1.u_cav2.u_ram/addr_in[2]; 3216 of 122820 endpoints miss, by 99.57 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 5710 s
   PASS  exceptions   3 of 3 items passed, 11533 s
   PASS  constrained  19 of 19 items passed, 11536 s
   FAIL  clocks       9 of 10 items passed, 11536 s
           fail port_skew/func/SS/clk: 0.038732 ns (at most 0.0339), obs_data_q[47]$_DFF_P_/CLK at 0.4181, mean 0.4569; 33 of 327 port registers over
   PASS  sdc          20 of 20 items passed, 11537 s

The engine's layout group on engine run 16::

   N/A   antenna      the kit has no antenna rules
   PASS  grid         7 of 7 items passed, 450 s
   PASS  macros       7 of 7 items passed, 757 s
   PASS  placement    4 of 4 items passed, 866 s
   PASS  routing      6 of 6 items passed, 2843 s

What was not run
----------------

- No new layout was made, so the IR fix at the east edge strip, the
  balancing of the top's east edge port registers and the engine's port
  register skew are open.
- The pair sweep of the iteration excess was not run again.
- No whole sign-off run was made at either level, so the project group's
  checks (rebuilt, levels, goals, faults, record) did not run.
