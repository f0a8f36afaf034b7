Both levels, thirteenth pass: grant holds, the SLVT cap, plain channels, and engine run 18 and top run 42
=========================================================================================================

This pass replaced the scheduler's phase rules by holds, so that equal
pairs keep their size's own excess in every outer iteration, brought the
engine's SLVT share under the cap, kept logic out of the top's channels,
and laid out both levels again: engine run 18 and top run 42 are the
present layouts. The top's placement needed four more changes before it
routed and met hold on the engine run 18 views, each found on a run of its
own (top runs 36 to 42). The workload's slot time is not back at its figure
before the grant rules, and the top's setup is far worse than before.

The grants
----------

Cause. In later outer iterations the repeated pass Y asked for the
moment-matching pipelines as soon as the priors arrived, and could take
them just before the other slot's pass Y, which then waited inside a
measured iteration (1,095 at 1,500 tones with the decoder's delay at 1,140
cycles, 1,063 at 1,536). The phase rule and the hold of pass YFINAL behind
the other slot's pass Y made the slots wait outside their iterations, 6,285
to 8,090 cycles an allocation over four outer iterations on the sequence of
1,536, 1,500 and 240 tones.

Mend. The first pass X, the repeated pass Y and pass YFINAL now ask only
when the pass ends before the other slot next wants the pipeline in its
measured iterations, judged on each slot's measured pass lengths
(specification, Engine control, section Grants). Registered down-counters
of the cycles left in a pass and copies of ``pass_kind`` and ``size_m``
keep the holds' sums off the slot engines' fanout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the grant rules
     - Twelfth pass
     - This pass
   * - workload, slot-cycles a tone (bound 44.39)
     - 44.39
     - 46.75
     - 44.77
   * - workload, last LLR beat (bound 87,805)
     - 87,805
     - 83,687
     - 86,361
   * - excess run, delay rounds (limits 264, 1,002, 264, 420)
     - 264, 491, 941, 967
     - 717, 1,095, 921, 520
     - 264, 268, 264, 253
   * - pair sweep, outer iteration 0
     - 1,933
     - 1,219
     - 1,339 (1,296 beside 648)
   * - pair sweep, later outer iterations
     - not run
     - 1,182, every equal size over its own figure
     - 1,182 (1,536 beside 900), every equal size at its own figure

The workload run now fails on its slot-time bound, and with it the sign-off
command's coverage, mutants and gatesim checks, which need every bench run
to pass. The second allocation of the 972-tone and 1,500-tone pairs waits
outside its iterations for its holds (51,475 and 61,051 slot-cycles against
46,351 and 57,812 before the grant rules). Two variants were tried on the
bench and not kept: pass YFINAL granted first come where it never fits
(44.49 a tone, but 967 at 972 tones), and a grant that may keep the other
slot's pass Y waiting up to 160 cycles (45.12).

The engine
----------

The transform's stream counters and its cavity fill count now keep their
step's RAM and row in counters of their own, which takes the mod-3 and
divide-by-3 decode off the paths into the cavity RAMs (326 endpoints more
than 60 ps short on engine run 17).

The SLVT recovery had stopped at 36% on engine run 17, once no cell with 30
ps of slack was left. It now goes on at a cost in total slack, among cells
with 20 ps more slack than the worst path, and takes back the swaps that
then lie on the worst paths. On engine run 17's routed database a first
version, which took back whole rounds, reached 27.9% at -134.7 ps (from
-123.9 ps), with a ripple carry of the transform's c term made LVT as the
worst path; the kept version reached 27.9% at -123.9 ps. The joint session
also removes hold buffers whose output misses setup and keeps 30 ps of hold
slack: on engine run 17 the worst path ran through three of them (about 53
ps at SS) into an end with 71.8 ps of hold slack at FF.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Engine run 17
     - Engine run 18
   * - synthesized cells
     - 347,297
     - 355,638
   * - setup at SS after the timing ECO
     - -118.6 ps
     - -101.5 ps
   * - TNS
     - -222.3 ns
     - -185.8 ns
   * - hold, both corners in one session
     - +6.7 ps
     - +6.5 ps
   * - SLVT share
     - 36.5%
     - 27.9%
   * - hold buffers removed by the ECO
     - none
     - 442
   * - router violations
     - 0
     - 0

The flow's worst path on engine run 18 is the scheduler's hold logic
(``u_sched.phase`` into ``solve_fits``, -101.5 ps), the sums of pass lengths
that decide whether a first pass X fits.

Engine run 18's clock tree reaches its port registers earlier than run 17's
did (the views' minimum clock tree path is 282 ps against 314 ps, the
maximum 504 against 464), so its inputs must arrive earlier at the top:
``prior_rd_data`` by 85 ps, ``cmd_data`` by 131 ps and ``obs_data`` by 34 ps,
against the engine run 17 views.

The top
-------

Legalization does not see soft blockages, and on top run 31 it had left 74
cells and the unit reset register in the channels. The unit reset register
is now held in strip B, and after placement and after the tree's repair a
legalization under hard blockages moves every cell other than a buffer or
inverter out of the channels (``flow/monrovia_eq/channels.tcl``; CKINVDC
cells count as inverters, in our floorplan check too). On the engine run 17
views this gave plain channels and -118.7 ps after the ECO (trial top runs
32 and 35), against -215.3 ps on top run 31. Trial top run 33 balanced the
port registers' clocks at the tree on placement wires and was stopped,
because the routed arrivals did not follow (the LLR output registers sat
+8 to +14 ps from the mean at the tree and -6.5 to +28.7 ps routed on trial
run 32); trial run 34 forbade CKINVDC cells and was stopped after 30 minutes
of detailed routing at the east channel's mouth.

On the engine run 18 views:

.. list-table::
   :header-rows: 1

   * - Top run
     - Change
     - Outcome
   * - 36
     - as trial run 35
     - detailed routing ended with 97 violations at the east channel's mouth,
       and the ECO's extraction stopped on them
   * - 37
     - east edge region 180 um tall
     - 15 to 24 violations at the mouth after 40 passes; stopped
   * - 38
     - soft blockages over 5 um on either side of both mouths, kept free of
       logic like the channels
     - routed clean; -519 ps and hold -10 ps: legalization had moved an
       inverter of a prior read path from over ``u_engine2`` to the west
       edge strip and back
   * - 39
     - cells over the engines moved beside the engines' pin edges before
       legalization
     - -369 ps and hold -127 ps: repair had removed 19 input buffers, so
       those ports drove their registers straight, and the ECO, which keeps
       port nets, could add no hold delay
   * - 40
     - port buffers kept
     - hold +3.1 ps, but -392 ps: east-edge port buffers moved to the
       engines' pin edges, 400 um from their pins
   * - 41
     - cells over the engines moved to the centre of their connections off
       the engines
     - -572.6 ps, hold +4.0 ps: the inverter of run 38 went west again,
       through cells over the engine that it took as its connections
   * - 42
     - as run 40, with the SLVT recovery kept off dont_touch cells (run
       41's ECO had stopped on a port buffer)
     - the hand-off: the same figures as run 40

.. list-table::
   :header-rows: 1

   * - Figure (flow, after the timing ECO)
     - Top run 28
     - Top run 31
     - Trial top run 35 (engine run 17 views)
     - Top run 42
   * - synthesized cells
     - 65,359
     - 64,947
     - 64,947
     - 66,009
   * - setup at SS (ps)
     - -82.2
     - -215.3
     - -118.8
     - -398.0
   * - hold, both corners in one session (ps)
     - -13.9
     - +5.0
     - +2.9
     - +3.2
   * - SLVT share
     - 22.3%
     - 27.8%
     - 25.3%
     - 23.2%
   * - cells other than buffers in the channels
     - none
     - 75
     - none
     - none
   * - global-route overflow (tracks)
     - not kept
     - 175
     - 357
     - 728

Top run 42's worst paths are the east edge's prior inputs. Placement left
their port buffers over ``u_engine1`` and ``u_engine3``, and the step that
moves cells off the engines took them to the engines' pin edges at the
spine, 400 um from their ports (``prior_tdata[103]`` into
``u_prior_input.taken_data[103]``, -392 ps in our timer). Next come
``llr_tready`` into the LLR output register and the prior read data into the
engines, whose inputs engine run 18's views require earlier than engine run
17's did. On the engine run 17 views the same top flow gave -118.8 ps.

The sign-off command on these layouts
-------------------------------------

Each group ran alone with ``--only``, several side by side; three runs were
stopped by our memory watch or the kernel when the machine ran short of
memory, and are named below.

Engine run 18::

   PASS  lvs          7 of 7 items passed, 689 s
   PASS  drc          3 of 3 items passed, 5701 s
   PASS  lock, design; OPEN bench (run/test=workload), coverage, mutants (they stop on that run)
   OPEN  size         1 of 2 items passed (3.5504e+05 cells, at most 1.86e+05)
   PASS  structure    7 of 7 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 349 s

The timing group's slack sessions give functional setup -98.4 ps at SS
(6,270 endpoints, worst a transform pair stage's c-term hold), met at TT
(+72.0 ps) and FF (+133.9 ps), and hold met at every corner in both modes
(+3.7 ps at FF); its audit for the sdc, constrained and exceptions items
had not ended at landing, so the group's verdict is not recorded here.

Top run 42::

   OPEN  slack        29 of 36 items passed, 670 s
           fail setup/func/SS: -0.43783 ns, prior_tdata[103] to u_prior_input.taken_data[103]$_DFF_P_/D; 1263 of 36357 endpoints miss, by 83.41 ns in all
           fail output_setup/func/SS: -0.021614 ns, u_llr_merge.u_output.out_data[84]$_DFFE_PP_/QN to llr_tdata[84]
           fail min_period/func/SS: -0.10145 ns, u_engine0/clk
           fail setup/func/TT: -0.28889 ns; setup/func/FF: -0.20305 ns
           fail hold/func/FF and hold/shift/FF: -0.003226 ns, u_combiner.antenna_real[2][32]$_DFF_P_/QN to u_combiner.pair_real[1][32]$_DFF_P_/D; 5 endpoints
   PASS  parasitics, electrical, corners
   OPEN  clocks       11 of 16 items passed, 2780 s
           fail port_skew/func/SS/clk: 0.050837 ns (at most 0.0339), u_prior_input.taken_data[121]$_DFF_P_/CLK at 0.7629, mean 0.8138; 121 of 461 port registers over
           fail port_skew/func/TT/clk: 0.038637 ns; port_skew/func/FF/clk: 0.037181 ns
           fail slew/func/TT and slew/shift/TT: 67.744 ps (at most 60), u_llr_merge.u_output.storage[1][40]$_DFFE_PP_/CLK; 82 of 17563 pins over
   PASS  sdc, constrained, exceptions (2,780 s)
   ERROR power        the workload test fails on the final netlist; ir could not run
   PASS  lvs          7 of 7 items passed, 3157 s
   PASS  lock, design; OPEN bench (run/test=workload)

The port registers of the east edge, in the taller region, sit 51 ps ahead
of the mean at SS, and the LLR output queue's leaf clocks exceed the slew
limit there.

CI steps on this landing
------------------------

No clean-clone trial of ``.ci/run`` ran on this landing. Its steps were run
one by one on this machine on the final commit's files: the engine's and the
top's flows to hand-off views (the same make targets), the sign-off
command's lock, design, bench, coverage and mutants checks at the engine
(SIGNOFF OPEN, the three misses listed) and lock, design and bench at the
top (the run was stopped in its mutants check to free memory), the early
checks at both levels (all passed), our floorplan checks and their bad
inputs, the SLVT checks, the bump check, both equivalence checks (both
proved), the four-state reset check and the scan flush at both levels (all
passed).

Against the figures listed before
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Listed before
     - Engine run 17, top run 31
     - Engine run 18, top run 42
   * - Engine setup at SS after the timing ECO
     - -78.5 ps (run 14)
     - -118.6 ps
     - -101.5 ps
   * - Engine setup at SS, sign-off
     - -73.3 ps (run 14)
     - -113.1 ps
     - -98.4 ps (slack sessions)
   * - Engine SLVT share
     - 26.4% (run 16)
     - 36.5%
     - 27.9%, met
   * - Logic in the top's channels
     - none (run 28)
     - 75 cells
     - none, met
   * - Top setup at SS after the timing ECO
     - -82.2 ps (run 28)
     - -215.3 ps
     - -398.0 ps
   * - Top setup at SS, sign-off
     - -76.1 ps (run 28)
     - -238.5 ps
     - -437.8 ps
   * - Top hold at FF, sign-off
     - -6.9 ps (run 20)
     - met
     - -3.2 ps (5 endpoints)
   * - Top port register skew at SS
     - 40.7 ps (run 20)
     - 46.9 ps
     - 50.8 ps
   * - Flat timing, setup at SS
     - -102.4 ps (run 28)
     - -215.8 ps
     - not run

Back or closed: the engine's SLVT share, the logic in the channels, and the
engine's setup against engine run 17, though not against engine run 14. Not
back: the top's setup, far worse than before because of the port buffers
that placement took to the spine and the engine views' earlier input
requirement; the top's hold at FF, 3.2 ps short at 5 endpoints; the top's
port register skew, 50.8 ps, with a new clock slew miss at TT in the east
edge region; the engine's setup against run 14.

What was not run
----------------

- The top's drc, and gatesim, the logic group and the layout group at both
  levels, for the time left after the top's six layouts of this pass.
- Power and IR at both levels: the power check takes its activity from the
  workload run, which fails.
- Coverage and mutants at both levels: they stop on the same run.
- The engine's power, logic and layout groups were started and stopped to
  free memory. The top's first lvs run was stopped by the kernel for
  memory; the second passed.
- The engine's timing group: its slack sessions ended (figures above), but
  its audit for the clocks, sdc, constrained and exceptions items on the
  routed engine had not ended at landing.
- Flat timing of both levels, and a clean-clone CI trial.
