Both levels, sixth pass: what synthesis aims at, the resistance of vias, and the engine's own sign-off
=======================================================================================================

These runs followed the fifth pass (engine run 13 at -94.1 ps, top run 19 at
-70.0 ps after the ECO and -77.9 ps at sign-off). They ran on the machine of
the fifth pass, on seven or eight threads. Engine run 14 and top run 20 are
the figures of this landing. Every figure near a RAM rests on the abstract
RAM models and is an estimate.

What synthesis aimed at
-----------------------

The worst path of engine run 13 after the ECO was the solve's 26-bit term
sum (``g_solve[0].u_solve.term_s7``), built as a ripple of 16 majority cells
and 4 full adders behind a partial-product register: 664 ps of data path at
SS, 94 ps short. Synthesis timed the same path at -55 ps (its own
``report_checks``, ideal clocks) and still left it a ripple, since it aims
every path at the worst slack that it can reach by its estimate of the
layout, and two kinds of path held that at a miss of 49 ps:

- the transform's twiddle products (``u_input_twiddle``, ``u_pair_twiddle``:
  a sample or cavity word through a select into a 23 x 8 partial product);
- the engine's output ports. The port budgets count from the mean clock
  arrival through the sign-off helper, which before a tree gives the real
  clock. Synthesis then adds the depth of its estimated tree (36 ps plus a
  191 ps tree) to inputs and takes it from outputs, so the outputs of a
  register and an inverter missed by 48 ps.

We synthesized the engine alone with each change (our trials, not kept as
runs):

.. list-table::
   :header-rows: 1

   * - Synthesis of the engine
     - Cells
     - Estimate against 678 ps
     - Term sum, own timing (ps)
   * - As on run 13 (medium effort)
     - 367,627
     - missed by 49 ps
     - -55.2
   * - High effort alone
     - 367,627
     - missed by 49 ps (medium build kept)
     - -55.2
   * - Late derate 1.10 for synthesis, high effort
     - 361,468
     - missed by 171 ps, clock out of reach
     - not taken
   * - Port budgets from the registers' edge, high effort
     - 370,469
     - missed by 43 ps (transform)
     - -53.2
   * - Ports as above, -50 ps margin on the transform's twiddle products only
     - 363,600
     - missed by 73 ps (the cavity's damping sum)
     - -74.5
   * - Ports as above, -50 ps margin on all transform register inputs, high
       effort
     - 364,523
     - met, 1 ps in hand
     - +17.2

The last is engine run 14: the constraints put the port budgets on virtual
clocks when synthesis reads them, and ``tools/synth_margin_eq_engine.sdc``
gives the transform's register inputs 50 ps for synthesis alone. Layout and
sign-off read neither. The transform paths are then built a little slower:
the worst placed path of run 14 is a transform write into a RAM, -329 ps
against -245 ps on run 13 (ideal clocks at placement), and the layout
repairs them.

.. list-table::
   :header-rows: 1

   * - Engine, our flow's reports
     - Run 13
     - Run 14
     - Run 15 (trial)
   * - Synthesized cells
     - 367,627
     - 364,523
     - 363,073
   * - SLVT at synthesis
     - 28.3%
     - 23.0%
     - 13.6%
   * - Global route: WNS (ps), TNS (ns)
     - -108.3, -93.6
     - -74.2, -38.8
     - -109.9, -80.7
   * - Global-route overflow (tracks on edges)
     - 180 on 173
     - 53 on 50
     - not kept
   * - Routed, before the ECO (ps)
     - not kept
     - -53.6
     - -72.7
   * - After the ECO: WNS (ps), TNS (ns)
     - -94.1, -74.8
     - -78.5, -29.6
     - -72.8, -72.8
   * - Hold after the ECO (ps)
     - +3.7 at FF
     - +8.2, both corners in one session
     - +3.2, both corners in one session
   * - SLVT after the ECO
     - 27.9%
     - 27.9%
     - 27.9%
   * - Router DRC
     - 0
     - 0
     - 0

The layout's repairs took the share of SLVT cells from 23% to 36.1% on run
14, and the ECO's swaps back under the cap of 28% cost 25 ps (-52.6 ps to
-78.3 ps). Run 15 added a higher price of leakage in synthesis
(tools/README.rst, section Synthesis), which left 13.6% SLVT at synthesis, but the repairs
still went to 34.6%; it ended 6 ps better in WNS and 2.5 times worse in TNS,
so it was not kept.

The top on engine run 14
------------------------

Top run 20 is the top with the same synthesis changes (its port budgets on
virtual clocks; no margin file) on engine run 14's routed views. Two trials
on the same engine views show that the top's synthesis change is what keeps
it near its old figures:

.. list-table::
   :header-rows: 1

   * - Top, on engine run 14's views
     - Global route: WNS (ps), TNS (ns)
     - After the ECO's slow session: setup, hold (ps)
   * - Run 20: port budgets on virtual clocks, high effort
     - -166.6, -19.6
     - -115.5, +3.0
   * - Run 21: port budgets from the clock source, high effort
     - -544.6, -97.7
     - -491.0, +1.0
   * - Run 22: the synthesis of run 19
     - -176.8, -65.1
     - -155.8, -88.5 (stopped after this session)

The worst setup of run 20 is one combiner input register,
``u_combiner.in_i[2][0]``, into four partial products (-118.6 ps at
sign-off). Its clock arrives about 95 ps after that of the partial products,
and the tree builder reported a skew of 137.8 ps for the top's registers,
against the limit of 25 ps that it was given. Two trials of the tree on run
20's placement, stopped at global route:

- a skew limit of 75 ps, which the builder's message had suggested as a
  limit with room: a skew of 182.3 ps, and -287.5 ps and -145.7 ns at global
  route;
- a tree built without looking at the data paths, beside the limit of
  25 ps: a skew of 155.5 ps, and -204.2 ps and -122.9 ns at global route.

Both were worse than run 20 (137.8 ps; -166.6 ps and -19.6 ns), so the
settings stay.

The resistance of vias
----------------------

The fifth pass found that the sign-off timer saw long wires and the east
edge's clock pins later than the layout tool's extraction did. We found the
cause on top run 19, timing the slow corner with our own script in the
layout tool on four SPEF files of the same routed design:

.. list-table::
   :header-rows: 1

   * - SPEF read by our script, top run 19, SS
     - Setup WNS (ps)
   * - The layout tool's extraction (as in the flow and the ECO)
     - -70.3
   * - The layout tool's extraction with the cut layers' resistance set in
       the database, with and without resistance taken from the technology
       LEF, and with resistance on every technology via
     - -70.3 to -71.0
   * - OpenROAD's extraction with the same rules, no via resistance
     - -66.7
   * - OpenROAD's extraction with the kit's via resistances (17.2 ohm a cut
       on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 above)
     - -77.9
   * - The sign-off command's own SPEF
     - -77.9

The sign-off command extracts with OpenROAD and the kit's via resistances,
and our timer on its SPEF gives its figure to the tenth of a ps. The layout
tool's extraction has no via resistance, and no setting that we found gives
it one. On the worst path of run 19 (``taken_data[14]`` into the prior input
store) the vias made the launch clock 15.6 ps later, the 520 um of data wire
18.4 ps slower and the capture clock 5.6 ps later: 36 ps in all. So the ECO,
which repairs on the layout tool's extraction, is optimistic on long wires
and on the clock at the east edge, and the clock tree is balanced on the
same view. This is listed as a weakness; the flow does not yet compensate
for it.

The joint ECO session and the reference register
------------------------------------------------

The port budgets count from one reference register near the mean arrival.
The sign-off helper picks it per corner when one corner is loaded, and one
register for both when the ECO's joint session loads two. On top run 19 our
script with FF alone gave -18.6 ps of hold at ``u_prior_input.taken_data[13]``,
where the joint session had -0.2 ps and sign-off -12.8 ps. The joint session
is therefore not a reliable view of hold at FF on port paths; this is listed
as a weakness.

The engine's own sign-off
-------------------------

The sign-off command's timing group and its routing check ran on the engine
alone for the first time since the first pass, each as a run of its own with
``--only``:

- On engine run 13: functional setup -92.0 ps at SS (2,713 endpoints, the
  solve's term sum), met at TT, hold met at SS and FF; we stopped this run
  before its shift mode and clocks check once run 14 replaced the engine.
  The routing check took 2,674 s and passed all its items (its only miss was
  the pending row that still named it); the whole run of the second pass had
  run out of memory.
- On engine run 14: functional setup -73.3 ps at SS (1,183 endpoints, TNS
  -22.3 ns; 972 of them in the transform, whose register inputs had the
  synthesis margin, the worst a radix stage's hold register in
  ``u_xform0``), met at TT and FF; hold met at every corner in both modes;
  shift mode met setup at TT and FF. Electrical, parasitics and corners
  passed. The clocks check passed
  (port register skew 22.6 ps against 33.9 ps, mean latency 454 ps at SS,
  clock slew 28 ps); the timing group took 10,835 s in all.
  The routing check, run alone after the CI trial, passed all its items in
  2,087 s (its only miss was that the pending list still named it, and the
  row is now removed).

Sign-off of top run 20
----------------------

The sign-off command on top run 20 with the engine run 14 views (slack,
electrical and clocks) gave:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Top run 19
     - Top run 20
   * - Setup at SS
     - -77.9 ps, 836 endpoints, TNS -27.2 ns
     - -118.6 ps, 449 endpoints, TNS -12.3 ns
   * - The engine views' minimum period
     - -94.1 ps
     - -78.5 ps
   * - Hold at FF, both modes
     - -12.8 ps, 175 endpoints
     - -6.9 ps, 26 endpoints (``tone_tdata`` into the tone input register)
   * - Hold at SS, both modes
     - met
     - -2.6 ps, one endpoint (``llr_tready`` into the LLR output register)
   * - Setup at TT
     - met
     - met
   * - Electrical
     - passed
     - passed
   * - Port register skew at SS, TT, FF (limit 33.9 ps)
     - 39.9, 40.4, 40.9 ps (13 over at SS)
     - 40.7, 37.1, 34.5 ps (76, 41 and 8 over)

The failing setup endpoints of run 20 at SS are the combiner's partial
products (195), the LLR output queue from ``llr_tready`` (117) and inside
(73), the tone input's reset (27) and the prior store (15); 43 are below
-50 ps. The prior input's crossing from the east edge, which was the worst
of run 19, is no longer among them. The mean clock arrival at the port
registers is 828 ps at SS against 742 ps on run 19, and the prior input
registers at the east edge now come 41 ps early instead of late.

Flat timing of top run 20 with the engine run 14 netlists (our script, each
copy with the engine's SPEF) gave functional setup -115.7 ps at SS (6,809
endpoints, against 13,460 on run 19), the one-period bound on ``scan_in``
into the engines -102 ps (-73 ps on run 19), and hold met at SS and FF in
both modes (+2.7 ps; -1.9 ps on run 19). Setup at FF and in shift mode was
met.

The logic group on run 20 (size, structure, equiv, crossings and rtl) passed;
220 of 54,368 compare points of the rtl check rest on 20,000 random cycles,
not on proof (128 on run 19). The layout and constraint checks that ran
(placement, macros, grid, power, IR, sdc, constrained and exceptions) passed:
128.9 mW, and a static drop of 1.32% on the worse supply against 1.5%
(1.15% and 1.21% on run 19). Routing, antenna, gatesim, drc and lvs were not
run on run 20.

CI trials
---------

A clean-clone trial of the landing's first code commits stopped after
2,856 s at our floorplan check: the engine's utilization at the floorplan is
65.5%, since the outline is frozen for 66% and the new synthesis has fewer
cells. The SLVT check, which ran in the same step after it, was left out.
The two checks are now separate CI steps, each with its own pending key, and
the utilization is a listed miss. The second trial passed in 3,734 s, with
sign-off runs beside it. It reproduced engine run 14 (-78.3 ps and +8.2 ps
after the ECO) and top run 20 (-115.5 ps and +2.9 ps), and listed the
engine's utilization, both levels' setup, the engine's equivalence (no
answer within its wall budget) and the top's mutants (25 of 30). The top's
routed netlist was proved equal to its RTL, the four-state reset check and
the scan shift simulation of both levels passed, and the SLVT shares were
27.9% and 26.5%.

Excerpts of the sign-off output
-------------------------------

Lines of the sign-off command's output, shortened at ``...`` (the pending
text that it quotes after each miss is left out).

Top run 20, ``--only slack,electrical,clocks``::

   PASS  electrical   13 of 13 items passed, 347 s
   OPEN  slack        30 of 36 items passed, 348 s
     fail setup/func/SS: -0.11863 ns (at least 0), u_combiner.in_i[2][0]$_DFF_P_/QN
          to u_combiner.partial_nibble[2][0][2][17]$_DFF_P_/D; 449 of 36357 endpoints
          miss, by 12.28 ns in all
     fail hold/func/SS: -0.002649 ns ..., llr_tready to u_llr_merge.u_output.out_data[33]
     fail min_period/func/SS: -0.078462 ns (at least 0), u_engine0/clk; 4 of 4 endpoints miss
     fail hold/func/FF: -0.006923 ns ..., tone_tdata[123] to u_tone_input.beat_data[123];
          26 of 36309 endpoints miss, by 0.0925 ns in all
     (the same two hold misses in shift mode)
   OPEN  clocks       13 of 16 items passed, 1432 s
     fail port_skew/func/SS/clk: 0.040725 ns (at most 0.0339),
          u_prior_input.taken_data[102]$_DFF_P_/CLK at 0.7869, mean 0.8276;
          76 of 461 port registers over
     fail port_skew/func/TT/clk: 0.037137 ns ...; 41 of 461 port registers over
     fail port_skew/func/FF/clk: 0.034541 ns ...; 8 of 461 port registers over

Top run 20, logic group and layout checks::

   PASS  size  PASS  structure  PASS  equiv  PASS  crossings  PASS  rtl (423 s)
     note: not a full proof: 220 of 54368 compare points rest on 20000 random cycles
   PASS  placement  PASS  power  PASS  grid  PASS  macros  PASS  ir (1248 s)
   PASS  exceptions  PASS  constrained  PASS  sdc
   figures: ... power_mw=128.86 ...
   (report.json: "ir_drop_pct": 1.3201, "ir_drop_mv": 9.241)

Engine run 14, ``--only parasitics,corners,slack,clocks,electrical``::

   PASS  electrical   13 of 13 items passed, 5779 s
   PASS  parasitics   3 of 3 items passed, 5798 s
   OPEN  slack        35 of 36 items passed, 5811 s
     fail setup/func/SS: -0.073294 ns (at least 0),
          u_xform0.g_pair[0].g_lane[1].u_pair.u_stage_b.q_re_2[0]$_DFF_P_/QN to
          u_xform0.g_pair[0].g_lane[1].u_pair.u_stage_b.hold_c[0][20]$_DFFE_PP_/D; ...
   PASS  corners      11 of 11 items passed, 5812 s
