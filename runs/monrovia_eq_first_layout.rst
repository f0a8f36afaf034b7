Top level, first layout on a placeholder engine
===============================================

These runs took the synthesized top (engines as black boxes) through
floorplan, placement, clock tree, global and detailed routing. The hardened
engine views did not exist yet, so every run used a placeholder abstract of
the planned 285.12 x 177.12 um engine with its 358 pins on the spine edge,
and a budget Liberty view (inputs set up 400 ps before the edge, outputs
valid 260 ps after it). All slack figures rest on that placeholder and on the
abstract RAM models, and are estimates.

.. image:: monrovia_eq_floorplan.png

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
   * - 1
     - first floorplan
     - clock tree
     - -142
     - -279
     - +10
     - not run
     - not run
   * - 2
     - global-route trial
     - global route
     - -137 (tree)
     - -201 (tree)
     - +10
     - 190 edges over adjusted capacity, none over full capacity
     - not run
   * - 3
     - M7 over the engines kept for power, channel blockages at 30%
     - global route
     - not timed
     - not timed
     - not timed
     - failed, 0.6% of the die over capacity
     - not run
   * - 4
     - M7 open
     - detailed route
     - -226
     - -432
     - +2
     - 42 edges over adjusted capacity
     - 106,319
   * - 5
     - placeholder blocks M6, rows one site off the macro sides
     - detailed route
     - -226
     - -400
     - -5
     - 1.3% of the die over capacity
     - 12
   * - 6
     - channel blockages removed before legalization
     - global route
     - -196 (tree)
     - -281 (tree)
     - +10
     - failed, 1.3% of the die over capacity
     - not run
   * - 7
     - soft channel blockages, M5 straps 2 um from the die edge
     - detailed route
     - -325
     - -342
     - +25 (slow), +11 (fast)
     - 0.8% of the die over capacity, tightest 108%
     - 0

WNS and TNS are setup at the slow corner. Runs 1, 2 and 6 are after the clock
tree with placement estimates, runs 4 and 5 after global routing with its
estimates, and run 7 after detailed routing with extracted parasitics. "Tree"
marks figures taken after the clock tree where the later stage was not timed.
In run 7 the top's standard cells, taps and buffers took 10,373 um2 (87,037
instances) of the 265,327 um2 die, of which the macros take 229,098 um2.

Cause and fix
-------------

Run 4 left 106,319 router violations, nearly all in the supply. 96,096 were
V6 cut spacing between two via arrays at the same M6 and M7 crossing, because
the placeholder abstract did not block M6 and the top grid laid its own M6 straps
over the engines' M6 pins. The engine's real abstract blocks M6, and so does
the placeholder now. Another 7,700 were shorts where the M1 and M2 rails ended
on a macro edge, into its obstruction::

   violation type: Short
       srcs: net:VDD inst:u_engine0
       bbox = (15.0110, 187.1010) - (15.0130, 187.1190) on Layer M2

The tap script now stops rows one site short of every macro side.

With M6 blocked over the engines, every east-west top net must pass through
a channel. Run 6 failed global routing at the mouth of the east channel::

   [INFO GRT-9011] Tightest area (428.6, 175.6) (430.9, 177.8) um: 134% of what detailed routing can fill; 1.3% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

Of 8,953 congested gcells, 8,839 lay in the east channel, all horizontal.
444 nets crossed its mouth beside strip C, against the 279 of the prior and
LLR streams, because the placer had spread stream logic into the channel.
Soft blockages now keep global placement out of both channels, so that only
repair buffers land there. Run 7 then routed with no violation. A partial
blockage of 10%, removed before legalization, also routed with no violation
and less wire (793 against 871 mm), but with three times the TNS, so we kept
the soft blockages.

The 12 violations of run 5 were corner and end-of-line spacing between six
west-edge M4 pins and the M2 to M5 via stacks of the first M5 strap, 0.3 um
from the die edge. That strap now starts 2 um in.

Run 3 tried to keep M7 over the engines for power alone, as planned. Global
routing failed at the same east channel mouth, so M7 stays open to top
signals over the engines.

Remaining misses
----------------

The worst paths of run 7 (slow corner, extracted) are in the RTL or in the
bus budgets, not in the floorplan:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Worst slack (ps)
     - Endpoints in the worst 132
   * - ``llr_tready``
     - ``u_llr_merge``
     - -325
     - 5
   * - ``u_dispatch``
     - ``u_combiner``
     - -325
     - 22
   * - ``u_combiner``
     - ``u_combiner``
     - -284
     - 39
   * - ``u_llr_merge``
     - ``llr_tuser``
     - -172
     - 1
   * - ``u_engine1``, ``u_engine3`` (``cmd_ready``)
     - ``u_dispatch``
     - -167
     - 2
   * - ``u_prior_input``
     - ``u_prior_store``
     - -151
     - 37
   * - engine ``llr_data``
     - ``u_llr_merge``
     - -107
     - 2

- ``llr_tready`` and the LLR outputs run between the east pins and logic in
  strip B, about 330 um, with no register at the east edge.
- The combiner and prior-store paths have 16 to 20 levels of logic (430 to
  560 ps) before any wire.
- ``cmd_ready`` and ``llr_data`` go from the engine pins straight to
  ``dispatch`` and ``llr_merge`` in strip B, with no register stage in strips
  A and C next to the engine pins.
- In an earlier run ``cfg_req`` and the engine reset reached the engines from
  single registers in strip B, about 310 um away.

The clock tree of run 7 has 312 to 460 ps of latency and 148 ps of skew
(prior buffers included). It was built by the tree builder from the placed
sinks, and the planned trunk down strip B is not built yet.

Not run or not checked
----------------------

- The engines' real views, and so real boundary timing, clock insertion and
  the engine's supply pins.
- The drop analysis and the bump feed points in sign-off, the fast-corner
  hold repair and shift-mode timing in the flow, scan stitching of the top's
  chains 32 to 39, the final stage and GDS, and every sign-off group beyond
  ``design`` and ``--early``.
- ``signoff --early`` passed (sdc, constrained, exceptions and taps) on the
  placed DEF of runs 1 and 7 with the placeholder views. The run on run 7 was
  made in a copy of the tree without ``tb/pending``, because sign-off stops
  with SIGNOFF ERROR while the tree holds both ``tb/pending`` and
  ``signoff/pending``.
