Both levels, fourth pass: forbidden cells, port nets and the top's windows
==========================================================================

These runs followed the third pass (engine run 10 at -75 ps, top run 14 at
-160 ps after its ECO). All ran on eight threads, as CI does, except the ECO
trials on top run 14's database, which ran on four. Engine run 11 and top
run 17 are the figures of this landing. Every figure near a RAM rests on the
abstract RAM models and is an estimate.

CI: the flow's make under a parallel step
-----------------------------------------

The landing of the third pass failed in CI after 3,165 s:

::

   cp: cannot stat '.../5_3_fillcell.odb': No such file or directory
   make[4]: *** [/opt/orfs/flow/Makefile:557: do-5_route] Error 1

The engine's layout ran in a CI step of two parallel jobs, and the flow's own
make inherited that job server, so its fill and final-route targets ran at
once. The flow's make and each parallel CI step now run one job at a time
inside. A clean-clone trial of that commit passed in 5,592 s (93 minutes,
against 144 minutes in sequence), every miss listed.

Forbidden cells
---------------

The configuration sets the fractional-drive cells (``*xp*``) apart at both
levels, but two stages did not. The flow's floorplan stage repairs setup
without setting any cell apart, and in engine run 10 it left 52,516 such
cells. The timing ECO reads its database without the flow's stage scripts,
and at the top it put fractional-drive delay cells on the output ports and
turned the ``llr_tready`` input buffer into one:

::

     1   23.0065    0.5297    0.2448    1.2972 ^ hold58968/Y (HB1xp67_ASAP7_75t_R)
                    0.5316    0.0190    1.3162 ^ llr_tdata[60] (out)
                                       -0.1389   slack (VIOLATED)

These cells were the 16 slew faults of the sign-off electrical check on top
run 14. A hook before the floorplan and the ECO now set the forbidden cells
apart. At the engine's floorplan the repair then ended at -25.9 ps against
-56.9 ps, with 113,014 threshold swaps against 165,976.

The top's ECO, tried on top run 14
----------------------------------

We reran the ECO on top run 14's routed database and timed the result at SS
with the ECO's constraints after both corners' sessions (our script, not the
sign-off command).

.. list-table::
   :header-rows: 1

   * - ECO
     - WNS SS (ps)
     - TNS SS (ns)
     - Pins over the slew limit at SS
   * - as in top run 14
     - -206.2
     - -37.0
     - 45
   * - forbidden cells apart
     - -143.5
     - -40.0
     - 30
   * - and the port nets kept as they are
     - -144.5
     - -48.1
     - 30
   * - and a 3 ps hold margin in the fast session
     - -144.7
     - -44.2
     - 30

With the port nets kept, a delay for hold goes in behind the port buffer,
which keeps driving the port's load. The remaining slew faults were all at
engine outputs (``scan_out[5]``, ``prior_rd_addr[3]``), which the engine's
larger output load below mends. The fast session still overshoots: it put
about eleven delay buffers on each end within 10 ps of its hold bound, and
three on ``llr_tdata[60]``, which had +10 ps of hold at FF. These cost setup
at SS, which that session does not see.

Engine run 11
-------------

Engine run 11 has the forbidden cells apart at every stage and an output load
of 30 fF instead of 5 fF, since the top's wires from the engine pins carry
about 35 fF. Its ECO ended at -94.1 ps (TNS -74.4 ns), worse than run 10's
-75.3 ps (TNS -21.5 ns). The misses are spread over every unit, with the
worst in the solve's ripple adders, all in LVT cells under the SLVT cap:

::

   g_solve[0].u_solve.u_term.low[5]$_DFF_P_/CLK to g_solve[0].u_solve.term_s7[25]$_DFF_P_/D
   16 MAJx2_ASAP7_75t_L in series, 34 ps each

Engine run 12 repeated run 11 with the fractional-drive cells allowed in the
engine's flow, to see whether setting them apart had cost the slack. It
ended at -114.6 ps with two router violations, so the difference is the
spread between runs at this size, not the cells. We keep run 11's settings.

.. list-table::
   :header-rows: 1

   * - Engine
     - ECO setup SS (ps)
     - TNS (ns)
     - Hold SS / FF (ps)
     - SLVT
     - Router DRC
   * - run 10
     - -75.3
     - -21.5
     - +21.7 / +11.3
     - 27.3%
     - 0
   * - run 11
     - -94.1
     - -74.4
     - +11.5 / +3.7
     - 27.9%
     - 0
   * - run 12 (not kept)
     - -114.6
     - not kept
     - +25.7 / +8.9
     - 28.0%
     - 2

The engine's outputs now drive the top's wires within the slew limit: no pin
of top run 17 is over it at SS, against 30 at engine outputs before.

Top run 15: two output registers at the LLR port
------------------------------------------------

The sign-off timing of top run 14 missed setup by 151 ps from ``llr_tready``
into the LLR queue's output register, through the register's 147-bit
enable. We tried a pair of output registers that take turns at the port, so
that ``llr_tready`` reaches four flops. The top bench passed 13 of 13. In
layout the global route overflowed at the east edge strip where it meets the
channel between the east engines:

::

   [INFO GRT-9038] Overflow: 602 tracks on 512 gcell edges, 3 edges short of tracks.
   [INFO GRT-9011] Tightest area (1094.4, 280.4) (1096.7, 282.7) um: 122% of what detailed routing can fill

Detailed routing still had 17 to 22 violations there after 30 minutes,
against one minute and none for top run 14, so we stopped the run and
reverted the RTL. The same RTL let one mutant pass the bench
(``llr_drained`` stuck at 1 in engine 3, 21 of 30 caught). The back-pressure
run now plays its slow-decoder case at two ready rates, and that mutant
fails it at each of 16 seeds on the frozen RTL (Monrovia-EQ verification,
section Coverage and mutants).

Top runs 16 and 17
------------------

Top run 16 had the frozen RTL, the engine run 11 views and the new ECO. Its
hold at SS and FF missed only at ``scan_in[39]`` into the first flop of the
``reg_clk`` chain (-26.2 ps SS, -18.1 ps FF). The stitch had put in a port
buffer for every top scan port, but later repair removed six of the eight
input buffers, and the ECO keeps port nets as they are, so the port net ran
straight into the flop. The stitch now keeps its port buffers from repair.
Top run 17 has that fix.

.. list-table::
   :header-rows: 1

   * - Top, after both ECO sessions, timed at SS and FF by our script
     - Run 14
     - Run 16
     - Run 17
   * - Setup WNS SS (ps)
     - -206.2
     - -191.7
     - -162.3
   * - Setup TNS SS (ns)
     - -37.0
     - -39.0
     - -44.4
   * - Hold SS / FF (ps)
     - +10.7 / -3.6
     - -26.2 / -18.1
     - +26.8 / +3.6
   * - Pins over the slew limit, SS
     - 45
     - 0
     - 0
   * - SLVT
     - 27.4%
     - 27.6%
     - 23.7%
   * - Global-route overflow (tracks)
     - 202
     - 212
     - 224

Top run 17's worst setup paths are the input ports into their first
registers behind delay buffers for hold (``u_prior_input.taken_data``,
-162 ps, 137 ends), ``llr_tready`` into the LLR queue (-148 ps) and the
combiner (-80 ps). Its ECO's slow session alone ended at -91.5 ps, so the
fast session's hold buffers cost about 70 ps at SS.

Sign-off and flat timing on top run 17
--------------------------------------

The sign-off command's slack, electrical and clocks checks ran on top run 17
with the engine run 11 routed hand-off views:

::

   OPEN  electrical   11 of 13 items passed, 1363 s
         fail slew/func/SS: 3 pins over; worst u_engine2/scan_in[0] 0.2522 ns (at most 0.2294)
   OPEN  slack        27 of 36 items passed, 1366 s
         fail setup/func/SS: -0.17164 ns (at least 0), prior_tdata[88] to u_prior_input.taken_data[88]$_DFF_P_/D; 893 of 36357 endpoints miss
         fail hold/func/SS: -0.002124 ns (at least 0), u_engine0/cfg_rdata[4] to u_spine0.cfg_rdata_out[4]$_DFF_P_/D; 1 of 36309 endpoints miss
         fail min_period/func/SS: -0.094092 ns (at least 0), u_engine0/clk; 4 of 4 endpoints miss
   OPEN  clocks       13 of 16 items passed, 4922 s
         fail port_skew/func/SS/clk: 0.043628 ns (at most 0.0339), u_tone_input.beat_data[91]$_DFF_P_/CLK at 0.7973, mean 0.8409; 68 of 461 port registers over

Flat timing of top run 17 with engine run 11 (our script):

::

   func   slow  setup_wns -186.1 setup_tns -348170.4 setup_failing 13496 hold_wns -2.8
   func   fast  setup_wns 7.8 hold_wns -15.2 hold_tns -297.4 hold_failing 68
   shift  slow  setup_wns 445.8 hold_wns -2.8
   shift  fast  setup_wns 568.1 hold_wns -15.2

The one-period bound on ``scan_in`` into the engines now misses by 97 ps
(125 ps on run 14). Flat hold at FF misses at ``tone_tready`` and
``llr_tdata``, which the ECO met against the engine's clocked views: the flat
run times them against the engines' real clock paths.

A clean-clone CI trial of this landing's flow (before the back-pressure
change of the bench) passed in 5,404 s with the same ECO figures as engine
run 11 and top run 17, so the flow repeats exactly at eight threads. It
proved the top's routed netlist equal to the RTL. The engine's mutants check
with the new back-pressure run passed (26 of 30 and 19 of 20). The top's
caught 22 of 30 and 18 of 20 with it, as before, and coverage passed at both
levels' benches.

Cause of the narrow windows
---------------------------

A port's budget counts from the register at the mean clock arrival, and the
clock paths of that register and of a port register share only the first
levels of an 850 ps tree, so 5% OCV takes about 85 ps on each side of every
port path. The tree builder also skews registers for timing, and it builds
the tree before the port delays count from the mean arrival, so the port
registers are not held near the mean: on top run 14 the sign-off clocks
check found port registers 46 ps from the mean against 33.9 ps. An early port
register needs hold delay at its outputs, and a late one loses setup. The
next step is to bound the skew of the port registers in the tree and to
repair hold and setup at the ports in one pass over both corners.

Not run
-------

- The sign-off command's logic group, layout group, drc, lvs and IR on top
  run 17, and every engine check that ran out of memory before
  (signoff/pending).
- Engine equivalence (no answer within its budget, as before).
