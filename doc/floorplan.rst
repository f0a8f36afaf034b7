Monrovia-EQ floorplan
=====================

Top level
---------

The top level is a 2:1 die with the four engine partitions in its corners and
a vertical spine between them. The spine holds the eight prior buffers and the
top's own logic, which meets every partition bus on its way to the buffers and
to the streams at the die edges. Tones and descriptors enter on the west edge,
priors and LLRs leave on the east edge, and the register port, clock, resets
and scan come in on the north edge over the middle of the spine.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
     - Pin edge
   * - ``u_engine0``
     - north-west
     - R0
     - east
   * - ``u_engine1``
     - north-east
     - MY
     - west
   * - ``u_engine2``
     - south-west
     - MX
     - east
   * - ``u_engine3``
     - south-east
     - R180
     - west

Every engine pin lies on the spine edge, so one hardened view serves all four
orientations. The engines sit flush with the north and south die edges.

Outline
-------

The outline follows from the engine abstract and is computed by
``flow/monrovia_eq/outline.py``. We take the engine size (Wp by Hp) and work
outwards:

- height H = 2 Hp + c, where the channel c is the widest that is at most
  10 um and keeps H a whole number of 0.27 um rows;
- width W = 2 H, for the 2:1 outline;
- spine S = W - 2 x 15 um - 2 Wp, after the two edge strips;
- strip B = S - 2 x 14 um - 4 x 20.33 um, after strips A and C and the four
  buffer columns.

The script stops if the channel falls under 5 um, if strip B falls under
14 um, or if two stacked buffers and the channel no longer fit the height.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Planned engine (285.12 x 177.12 um)
   * - Die
     - 728.46 x 364.23 um
   * - Channel between north and south engines
     - 9.99 um
   * - Edge strips, west and east
     - 15.0 um
   * - Spine
     - 128.22 um
   * - Strips A and C
     - 14.0 um
   * - Strip B
     - 18.9 um

The figures above are those of the planned engine size. The engine's outline
is frozen at RTL freeze (436.158 x 272.700 um, specification, section RTL
freeze and outline), which gives a die of 1,110.780 x 555.390 um with a spine
of 208.464 um and strip B of 99.144 um.

Spine
-----

From west to east the spine holds strip A, buffer columns 1 and 2 back to back,
strip B, columns 3 and 4 back to back, and strip C. Each column holds two
``fakeram7_2048x39`` buffers (20.33 x 166.6 um, pins on the left edge on M4,
obstruction on M1 to M4) and faces its pins into the strip beside it.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width
     - Contents
   * - A
     - 14 um
     - bus registers of ``u_engine0`` and ``u_engine2``, interface of column 1
   * - B
     - 18.9 um
     - ``combiner``, ``dispatch``, ``llr_merge``, ``regs``, interface of
       columns 2 and 3
   * - C
     - 14 um
     - bus registers of ``u_engine1`` and ``u_engine3``, interface of column 4

Engine k owns buffers 2k and 2k+1, placed in its own quadrant of the spine.
The script finds the buffers by their master and takes k from the instance
name (``u_prior_store.u_priorN.u_ram``).

.. list-table::
   :header-rows: 1

   * - Buffer
     - Engine
     - Column
     - Half
     - Orientation
   * - ``u_prior0``, ``u_prior1``
     - 0
     - 1, 2
     - north
     - R0, MY
   * - ``u_prior2``, ``u_prior3``
     - 1
     - 3, 4
     - north
     - R0, MY
   * - ``u_prior4``, ``u_prior5``
     - 2
     - 1, 2
     - south
     - MX, R180
   * - ``u_prior6``, ``u_prior7``
     - 3
     - 3, 4
     - south
     - MX, R180

The north buffers start at the bottom edge of the north engines and the south
buffers end at the top edge of the south engines. The gap between them is
therefore level with the engine channels, and rows in it give a horizontal
route across the whole die at mid height. The 10.5 um above and below each
column pair also holds rows.

Top signals cross the buffer columns on M5 to M7, since the buffers block only
M1 to M4. M6 is the only horizontal layer there. A column of 166.6 um offers
about 2,600 M6 tracks, of which the M6 straps take about 14%. The traffic from
strip A to strip B is the two western engine buses (about 700 nets) and the
interface of column 1 (about 180 nets), well within that.

Channels and edge strips
------------------------

The west strip holds the tone and descriptor input registers. Their outputs
run east through the west channel at mid height, where M2, M4 and M6 give
about 620 horizontal tracks in 10 um (about 470 after the router's 25%
reserve) for about 200 nets. The east strip and channel carry the prior and
LLR streams in the same way.

Soft placement blockages keep global placement out of both channels, so that
only repair buffers land there. With only a 30% density limit during global
placement, the placer spread stream logic into the east channel, 444 nets
crossed its mouth against the 279 of the streams, and global routing failed
there.

Legalization does not see soft blockages and moves cells into the channels'
rows when the rows beside them are full. After detailed placement and again
after the tree's repair, ``flow/monrovia_eq/channels.tcl`` therefore holds
the buffers and inverters in the channels where they are and legalizes once
more under hard blockages over the channels, which moves every other cell
out. Every stream wire crosses a channel's mouth at its edge strip, so soft
blockages also cover 5 um on either side of both mouths, which the same
clearing keeps free of logic, and the east strip's region is 240 um tall
where the west strip's is 120 um.

Global placement leaves some thousands of cells over the engines, in the
channels and in the edge strips, far from their loads, and they form
chains: a prior read register over ``u_engine0`` drove an inverter at the
die's west edge whose loads lay in the spine. Repair then buffers such a
chain where it lies. Right after global placement, and again before
legalization, ``flow/monrovia_eq/engine_spill.tcl`` moves these cells
together. Each goes to the mean of its nets' centres, with every other
cell, port and engine pin held, for 40 rounds, and a cell that still ends
over an engine goes just beyond the engine's pin edge at its own height.
Only cells in the edge strips that touch no port, port buffer or region
move. A port buffer over an engine or in a channel goes to its port, and an
input that repair left without a buffer gets one there.

The port buffers are kept from then on, so that repair cannot remove them
and leave a port wired straight to a register, where the timing ECO could
put no hold delay. Each output buffer is sized to BUFx12f first, since a
kept BUFx2 took 98 ps to drive a decoder port.

The placer pulled the edge registers 300 to 500 um toward strip B, which
put whole die crossings into single cycles. Placement regions in
``flow/monrovia_eq/macros.tcl`` now hold the plan's registers in place: the
tone, descriptor and prior input registers and the LLR output queue in the
west and east strips at mid height, the four spine register sets in strips A
and C, and the strip-B ends of the edge wires and the unit reset register,
whose loads span the die, in strip B at mid height. Gates
whose loads all lie in one region are placed in it too. A region for the whole
of strip B made placement fail, and regions that held only registers left
their driving gates far away, so neither is used.

Rows stop one site (0.054 um) short of every macro side, because a rail that
ends on the macro edge shorts to its obstruction. Strips A and C therefore
have 13.9 um of rows. One row is dropped above and below every macro, because
a rail that close to the macro edge gets no via from the straps. The tap
script checks that every site lies within 30 um of a tap in its own row, and
fails otherwise.

Routing layers
--------------

The top routes signals on M2 to M7, and M8 and M9 carry only the mesh. Over
an engine the top has only M7, which it shares between the power straps
(about 10% of the tracks) and its own north-south signals. A global-route
trial with M7 over the engines kept for power alone failed at the mouth of
the east channel beside strip C, with 0.6% of the die over capacity, while
the same trial with M7 open passed. We therefore leave M7 open. The engine
abstract blocks M1 to M6, which keeps top wiring off the engines' own layers.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer and pitch
     - Position
   * - ``tone_*``, ``desc_*`` (198)
     - west
     - M4, 0.192 um
     - centred on mid height
   * - ``prior_*``, ``llr_*`` (279)
     - east
     - M4, 0.192 um
     - centred on mid height
   * - ``clk``
     - north
     - M5
     - centre of strip B
   * - ``scan_*``, ``rst_n`` (82)
     - north
     - M5, 0.096 um
     - west of ``clk``, over strip B
   * - ``reg_*`` (85)
     - north
     - M5, 0.096 um
     - east of ``clk``, over strip B

Bits keep their index order within each bus. The pin script fails if any port
is left without a place.

Power grid
----------

The engines bring their own grid up to M6 supply pins. The top adds the
following.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Where
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (rails)
     - top rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - top area and over the buffers
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - top area
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - whole die, landing on the engines' M6 pins
   * - M8
     - horizontal
     - 1.6 um
     - 6.0 um
     - whole die
   * - M9
     - vertical
     - 1.6 um
     - 6.0 um
     - whole die

Vias from M6 to M7 and from M7 to M8 use a cut pitch of 0.08 um, and vias
from M8 to M9 a cut pitch of 0.114 um, because the default via arrays break
the cut spacing of V6, V7 (45 nm) and V8 (57 nm). The buffers' M4 supply bars
connect to the M5 straps over them.

Supply comes from a bump array at 30 um, with VDD and VSS alternating along
both rows and columns: 37 x 18 bumps over the whole die, 333 of each net.
Each bump is centred
between a VDD and a VSS strap, so every 15 um pad covers three M9 straps of
its own net. Sign-off takes each bump as nine feed points, three along each
of those straps. ``flow/monrovia_eq/bumps.py`` reads the straps from the
floorplan DEF and writes the ``[power]`` table of the sign-off configuration,
and CI checks that table against each run's floorplan.

The static drop limit at the top is 1.5% of the supply, the top's share of
the 2% total. On the bench's workload the die draws about 1.40 W (each
engine copy at the 318.1 mW measured on engine run 16), about 2.3 W/mm2 or
2.0 A at 0.7 V, about 6 mA a bump. The sign-off command's own drop analysis
joins each engine to the middle of each of its M6 pin stripes, and on top
run 28 it read 5.76% on VDD and 6.53% on VSS there. With each stripe given
as pieces cut between the engine's own M5 straps (``make
monrovia_eq-ir-spread``), so that the current enters where the engine's
grid draws it, top run 31 reads 1.26% on VDD, at a clock leaf buffer of the
east edge strip, and 1.24% on VSS, within the top's share (record: Both
levels, twelfth pass); on top run 42 neither analysis could run, because
the power check takes its activity from the workload run, which fails. The
analysis takes the engines' power from the power
table of the top's sign-off configuration and the prior buffers' from their
views, so the figure is an estimate.

Clock
-----

``clk`` enters on the north edge at the centre of strip B. The planned trunk
runs down strip B to the die centre, then west and east through the
mid-height gap between the stacked buffers to strips A and C, and from there
north and south to the engine clock pins, which sit at mid height of each
spine edge. Each engine pin is then about 330 um of trunk from the clock pin,
the same for all four. The engines' clock pins are sinks with the insertion
delay of the engine's timing view, so the top's bus registers in strips A and
C are balanced against the engines' own port registers. The edge strips get
their own branches through the channels.

At present the tree builder builds the whole tree from the placed sinks,
bounded at 80 ps with no skew on purpose, and each leaf buffer gets ten free
sites on either side after the tree. The trunk nets, which drive no register
or macro, are routed on M5 to M7, so that a horizontal trunk takes M6. From
M4 up, the east trunk took M4 through the east channel, whose M6 the streams
fill, and the east edge came out late on routed wires. The hand-placed trunk
is not built yet. After the tree, ``flow/monrovia_eq/repair.tcl`` makes
these changes before timing repair:

- A leaf buffer whose sinks all lie in one placement region joins that
  region, at the centre of its sinks. In the edge strips the tree buffers
  within 30 um of the strip join too, level by level, at the centre of
  their loads. Without this, legalization took the edge strips' leaf
  buffers up to 40 um from their sinks, and the builder left buffers of the
  east branch far from both their drivers and their loads.
- Each leaf buffer of the west and east edge strips is set against the mean
  clock arrival of all registers at SS on placement wires, with an aim of
  -5 ps at the west edge and -10 ps at the east edge for what routing adds,
  and a tolerance of 16 ps, half a stage. Above a late leaf buffer, the
  lowest tree buffer that stands within 30 um of its driver and clocks only
  that edge is taken out, and its driver takes the larger cell. The
  builder stacks its last levels on one spot in the narrow strips, and each
  adds about 30 ps. An early leaf buffer gets BUFx8 stages in front of it.
  Each step runs at most four rounds.
- The unit reset register takes its clock three levels up the tree, about
  100 ps early at SS, since its path to the LLR output queue crosses half
  the die. A BUFx4 of its own beside it takes the tap, because the tap net
  spans a whole branch and its slew at the register broke the clock slew
  limit. Hold on its nearer loads is repaired like any other.
