Both levels, fifth pass: the top's port windows, its ECO sessions and its bump table
===================================================================================

These runs followed the fourth pass (engine run 11 at -94 ps, top run 17 at
-162 ps after both ECO sessions). They ran on a new machine with an empty
build folder, on eight threads, as CI does. Engine run 13 and top run 19 are
the figures of this landing. Every figure near a RAM rests on the abstract
RAM models and is an estimate.

Engine run 13
-------------

Engine run 13 rebuilt the engine from the RTL with the settings of run 11.
It gave the same figures: -94.1 ps after the ECO at SS (TNS -74.5 ns), hold
+11.5 ps at SS and +3.7 ps at FF, 180 tracks of global-route overflow on 173
edges, no router violation, SLVT 27.9% and 86,533 um2 of cells and macros.
It was then repeated with the new ECO below, which changed none of these
figures. Its routed hand-off views feed the top from this pass on.

The top's clock tree and views (top run 18)
-------------------------------------------

Top run 18 changed two things against top run 17:

- The top is built on the routed engine's hand-off views instead of the
  views of the engine's clock tree. Those gave a clock latency above the
  routed engine's, and a top balanced to them missed hold at sign-off.
- The tree builder gets a skew limit of 25 ps. Without it the builder spends
  skew on timing, and the port registers of top run 17 lay up to 44 ps from
  the mean arrival against the 33.9 ps (5% of the period) of the sign-off
  clocks check.

The sign-off command's clocks check then gave 41.0 ps at SS with 14 of 461
port registers over (68 on top run 17), the worst the LLR output register.
Its electrical check found no pin over a limit, and hold passed in both
modes. Setup at SS failed by 157 ps at ``prior_tdata[0]`` into the prior
input register, behind nine delay buffers:

::

   Startpoint: prior_tdata[0] (input port clocked by clk)
       767.9  clock network delay (propagated), reference register
       370.0  input external delay
        44.6  input55/Y (BUFx2_ASAP7_75t_R)
       ...    hold38986 to hold46284, eight BUFx2 and BUFx4, 30 to 45 ps each
       696.6  clock network delay at the capture register (early)
      -158.1  slack (VIOLATED)          (our script, SS, after both sessions)

The ECO's slow session had left this end at +12.2 ps with four of the
buffers, and hold at FF at -17.7 ps. Its fast session, timing FF alone, then
put four more buffers on it, which gave +53 ps of hold at FF and cost 170 ps
at SS. Over the whole top the fast session took setup at SS from -63 ps to
-158 ps.

The port windows
----------------

We timed that end at both corners in one session (our script). The port
delays count from a reference register near the mean clock arrival, and
both ends of each window carry the 5% derates of a tree of about 770 ps at
SS and 430 ps at FF. Without the hold buffers the input path has +144 ps of
setup at SS, and needs 71 ps more delay for hold at FF. A buffer is about 2.8
times slower at SS than at FF, so the window is closed by some 55 ps of SS
delay. Two causes were found and fixed:

- The constraints pick the reference register when they are read. The ECO
  read them before extracting, on unloaded wires, and picked a register that
  is 22 ps ahead of the mean at FF once the wires are loaded. Read again
  after the first extraction, they pick one within 5 ps of the mean at both
  corners, and the same end then has 18.8 ps more hold at FF and 8.5 ps less
  setup at SS.
- The hold repair at FF ran without the slow corner. The ECO's second session
  now loads both corners, so its hold repair stops where setup at SS would
  fail, and keeps every cell's threshold voltage.

Top run 19 is top run 18 with both fixes.

.. list-table::
   :header-rows: 1

   * - Top, after the ECO, both corners timed in one session by our script
     - Run 18
     - Run 19
   * - Setup WNS SS (ps)
     - -158.1
     - -70.0
   * - Setup TNS (ns)
     - not taken
     - -11.3 (583 endpoints)
   * - Hold WNS FF (ps)
     - +4.4
     - -0.2 (1 endpoint)
   * - SLVT
     - 27.8%
     - 27.8%
   * - Global-route overflow (tracks on edges)
     - 142 on 139
     - 142 on 139
   * - Router DRC
     - 0
     - 0

The worst setup of top run 19 is inside the combiner (a partial product of
a 16x16 multiply), with 62 ps of clock skew against it, followed by the
prior and LLR port registers at -42 to -52 ps.

The sign-off command on top run 19 (slack, clocks and electrical) gave:

- setup -77.9 ps at SS (836 endpoints, TNS -27.2 ns, worst
  ``u_prior_input.taken_data[14]`` into the prior input store through
  430 ps of buffered wire), setup met at TT;
- the engine views' minimum period -94.1 ps;
- hold -12.8 ps at FF in both modes (175 endpoints, ``prior_tdata`` into the
  prior input register);
- no pin over an electrical limit;
- port register skew 39.9 ps at SS, 40.4 ps at TT and 40.9 ps at FF against
  33.9 ps (13 of 461 port registers over, worst the LLR output register at
  the east edge, 782 ps against a mean of 742 ps at SS).

The run on top run 18 (timing and layout groups) also passed placement,
grid, parasitics, corners, power (128 mW), macros, exceptions, constrained,
sdc and routing.

The sign-off timer puts these east-edge clock pins about 12 ps later at FF
than the layout tool's own extraction does, and long data wires about 36 ps
slower at SS, so the ECO meets hold at FF in its own timing and still misses
it at sign-off. The window is closed at sign-off too, so a larger hold
margin in the ECO would move the miss to setup at SS.

Two tries on the tree at top run 18's placement did not help. A distance of
50 um between tree buffers and a slew aim of 40 ps each made the tree about
90 ps longer (909 and 915 ps against 820), which adds to the derates, and we
stopped them. A repair of the routed tree (``repair_clock_tree`` with the
25 ps limit, both corners) undid its only round, since hold got worse. A
rerun of top run 19 from the clock tree with clock wires from M5 up and the
non-default rule on every level of the tree gave the same figures to the
tenth of a ps, so we kept run 19's settings. No skew on purpose
(``-may_skew 0 -useful_skew 0`` beside the 25 ps limit) gave the same tree,
339 to 820 ps of latency with the engine pins, and the builder reported its
skew of 122 ps as within the limit. By our count the top's own registers lie
between 27 ps ahead of and 56 ps behind the mean at SS on top run 18.

Flat timing
-----------

Flat timing of top run 19 with the engine run 13 netlists (our script, each
copy with the engine's SPEF):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Failing setup ends
     - Hold WNS (ps)
     - Failing hold ends
   * - func, SS
     - -94.1
     - 13,460
     - +11.5
     - 0
   * - func, FF
     - +97.5
     - 0
     - -1.9
     - 20
   * - shift, SS
     - +453.3
     - 0
     - +11.5
     - 0
   * - shift, FF
     - +571.5
     - 0
     - -1.9
     - 20

The worst setup is the engine's own (the solve's adders). The one-period
bound on ``scan_in`` into the engines' chains misses by 73 ps (97 ps on top
run 17). On top run 17 flat timing gave -186.1 ps at SS and -15.2 ps of hold
at FF over 68 endpoints.

The bump table
--------------

The drop analysis of top run 18 failed with 2.26% on VDD and 2.32% on VSS
against 1.5%, worst at clock buffers of the east edge strip (x = 1,100 um).
The feed points in the sign-off configuration came from an earlier outline:
24 x 12 bumps over the south-west 716 x 352 um of the 1,110.78 x 555.39 um
die, so the east half of the die was fed only through the mesh. The table
now holds 37 x 18 bumps over the whole die, read off the floorplan, and CI
checks it against each run's floorplan (``make monrovia_eq-bumps-check``,
which failed on the old table). The rewrite of the table had also dropped
the coverage exclusions that follow it in the configuration, which the
script now keeps.

The sign-off command's IR check on top run 19 with the new table passed:

::

   drop/VDD: 1.1457 % (at most 1.5), 8.02 mV at clkbuf_5_1_0_clk (451.764, 272.97)
   drop/VSS: 1.209 % (at most 1.5), 8.46 mV at clkbuf_leaf_192_clk (1099.98, 338.04)

These figures take the power of the engines and the prior buffers from their
views, so they are estimates, and the engine's own share of the drop (0.5%)
was not measured.

CI trial
--------

A clean-clone trial of the flow of this landing (commit 6b4a403, before the
testbench changes below) with an empty home folder passed in 3,446 s
(57 minutes) on eight threads, every miss listed. It repeated engine run 13
and top run 19 exactly (ECO -94.1 ps and -70.0 ps, SLVT 27.9% and 27.8%),
proved the top's routed netlist equal to the RTL with the engines compared at
their pins, matched the bump table against the floorplan and flushed all 40
scan chains. The engine's equivalence check again gave no answer within its
900 s. The testbench changes and the RAM model of the sign-off
configurations came after this trial. Their bench, coverage and mutants
checks were run on their own at both levels (Monrovia-EQ verification,
section Coverage and mutants).

A second clean-clone trial, of commit 7fac2d5 with the testbench changes
and the RAM model, passed in 3,416 s (57 minutes), every miss listed. Its
mutants check caught 25 of 30 at the top (bar 26, listed) and passed at the
engine, and the flow repeated the figures above.

Not run or not checked
----------------------

- The sign-off command's drc and lvs at the top. The top's GDS holds four
  engines of about 430,000 cells each, and the whole run on top run 9 ran
  out of memory before them.
- Gatesim at the top on top runs 18 and 19. The logic group on top run 19
  passed size, structure, equiv, crossings and rtl, with 128 of 54,368
  compare points of the rtl check resting on 20,000 random cycles (the prior
  store's corrected-error counters), not on proof.
- Any sign-off check at the engine level in this pass.
- The layout tool's extraction was not calibrated against the sign-off
  command's; the differences above come from comparing one path in each.
