Integration notes
=================

Monrovia-EQ is delivered as one hard block, ``monrovia_eq``, which contains
four placements of the hardened engine partition ``eq_engine``. These notes
are for the team that places the block in the baseband die. The port
behaviour is in *Monrovia-EQ interface* and the plan of record in
*Monrovia-EQ specification*.

What the block needs
--------------------

- One core clock ``clk`` at 1.475 GHz and one register clock ``reg_clk`` at
  200 MHz, asynchronous to each other. Both enter on the north edge.
- Two active-low resets, ``rst_n`` (core) and ``reg_rst_n`` (register port),
  each synchronized inside the block. Their minimum lengths and the effect of
  each one alone are in the interface document, section Resets.
- Supplies VDD and VSS on the M8 and M9 mesh, fed from bumps at about 30 um
  pitch over the whole block (see *Monrovia-EQ floorplan*). The static drop
  limit of 2% is shared as 1.5% for the top and 0.5% inside a partition,
  because the drops of the two levels add.
- Scan: ``scan_en`` and forty chains on ``scan_in[39:0]`` and
  ``scan_out[39:0]``, shifted at 100 MHz.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Neighbour
     - Budget at the pins
   * - west
     - ``tone_``, ``desc_``
     - front end
     - 300 ps of the 678 ps cycle, both directions
   * - east
     - ``prior_``, ``llr_``
     - LDPC decoder, across the die
     - 370 ps, both directions
   * - north
     - ``reg_``
     - L1 controller
     - 2.0 ns of the 5 ns ``reg_clk`` cycle
   * - north
     - ``clk``, ``rst_n``, ``scan_``
     - clock and test
     - scan ports 40% of the 10 ns shift period

Every input is registered at the edge before any logic and every output
leaves a register, so the budgets above are the whole of the block's share.

The front end must interleave its carriers' descriptors. A descriptor for an
engine whose two slots are busy holds ``desc_ready`` low and so holds the
descriptors of every other carrier behind it (review finding N3). The STATUS
register shows which slots are free.

The decoder must return an allocation's priors only after that allocation's
LLR set has left ``llr_``. The four-carrier budget in the specification does
not close with the present schedule (review findings S4 and N2).

Figures that rest on abstract models
------------------------------------

The SRAMs (``fakeram_256x128`` and ``fakeram7_2048x39``) are abstract models
with typical-only timing. Every timing figure that involves a RAM pin, the RAM
power of 4 mW per 256x128 and 5 mW per 2048x39 used for the static drop, and
the RAM areas are estimates and must be rechecked with the real memories.

Hand-off views
--------------

``make monrovia_eq-handoff`` writes the block's hand-off set into
``build/monrovia_eq/handoff`` from the routed top, and ``make views`` writes
it together with the engine's sets. Every file is named after the block.
The abstract and the three Liberty views of each level are also committed,
under ``handoff/monrovia_eq`` and ``handoff/eq_engine``, from top run 74 and
engine run 22; the sign-off command's rebuilt check holds them to the built
ones (``handoff/README.rst``). The GDS, netlists and SPEF are too large to
commit and are built.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - Layout
     - ``monrovia_eq.gds``
     - the flow's merged GDS, with the engine's own layout in each of its
       four placements
   * - Abstract
     - ``monrovia_eq.lef``
     - the die outline, every signal pin on its edge as placed, obstructions
       over M1 to M7, and ``VDD`` and ``VSS`` pins on the M8 and M9 mesh
       straps
   * - Timing
     - ``monrovia_eq_slow.lib``, ``monrovia_eq_typical.lib``,
       ``monrovia_eq_fast.lib``
     - SS, TT and FF, with propagated clocks and no source latency, the
       engines timed by their own views of the same corner
   * - Netlist
     - ``monrovia_eq.v``
     - the routed netlist, with the engines and prior buffers as instances
   * - Parasitics
     - ``monrovia_eq_slow.spef``, ``monrovia_eq_typical.spef``,
       ``monrovia_eq_fast.spef``
     - the top's extracted nets; ASAP7 has one set of extraction rules, so
       the three are one file, and the engines' nets are in the engine's set
   * - Constraints
     - ``monrovia_eq_func.sdc``, ``monrovia_eq_shift.sdc``
     - the two modes' constraints as committed, with the budgets of the
       table above

The Liberty views are written one corner per session, because with several
corners loaded every view takes the slow clock-to-output and hides hold at
the next level. They are timed from the functional constraints without the
driving-cell lines, since a driving cell on the clock port is otherwise
counted into every arc. The mesh layers above the top's routing become the
abstract's supply pins, so the die connects to the block on M8 and M9 alone.
Note that both SDC files read the sign-off command's SDC helper for the
port budgets at the mean clock arrival. An integrator without that helper
must replace those lines with its own clock reference.

``make eq_engine-handoff`` writes the engine partition's set into
``build/eq_engine/handoff`` in the same form: the routed GDS and netlist, the
LEF abstract with its M6 supply pins, Liberty views at the slow, typical and
fast corners, the SPEF and the functional and shift SDC. The top's own flow
is built on these routed views. ``make eq_engine-views`` writes early views
from the engine's clock-tree database, which can start a top before the
engine is routed. Their clock latency is above the routed engine's, so a top
balanced against them misses hold at sign-off.

The engine's timing views carry the insertion delay of its own tree (about
300 to 500 ps at the slow corner). A top that balances its tree against the views of
a placed engine with an ideal clock misses its spine-to-engine paths by about
360 ps, so only the clocked or routed views serve.
