Both levels, third pass: timing ECO, SLVT share and port hold
=============================================================

These runs followed the second pass (engine run 7 at -88 ps, top run 9 at
-214 ps). All ran on eight threads, but for the top's runs 11, 12 and 14 on
six. Engine run 9 and top runs 11 and 12 were trials in a build folder of
their own. Engine run 10 and top run 14 are the figures of this landing.
Every figure near a RAM rests on the abstract RAM models and is an estimate.

Engine: repair settings and the timing ECO
------------------------------------------

The repair after the clock tree in engine run 7 stopped early. Its log gave
the reason:

::

   [INFO RSZ-9933] Room was not short (28555 um^2 free, 49.0 % of the cells):
   further steps gained less than they cost (rows marked x). At this slack
   1 % of the period is worth 1.6 % of area.
   [INFO RSZ-9945] The repair goes by the worst end, so some of the 9603 ends
   that miss may be within reach.

The violations of run 7 were spread over every unit (the twiddle generators,
moment matching, the cavity update, the solve, the RAM inputs) at -66 to
-88 ps, so no single RTL path explained them. Two synthesis trials gained
nothing: high effort was rated 10.1% worse and dropped, and 50 ps of extra
setup uncertainty made the estimate worse by 28 ps at the same area.

We made three changes to the flow. Repair may now pay up to 20% of area for
1% of period and closes the ends within reach when the worst one stays
missed (both stored in the database at the floorplan). A timing ECO stage
follows detailed routing: it repairs on extracted wires, routes the changed
nets again and keeps a round only where it gains. The wiring check for opens
moved into that stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 7 WNS (ps)
     - Run 7 TNS (ns)
     - Run 9 WNS (ps)
     - Run 9 TNS (ns)
   * - after the clock tree
     - -89
     - -352
     - -83
     - -114
   * - global route
     - -92
     - -437
     - -81
     - not kept
   * - detailed route
     - -88
     - -356
     - -65
     - -42
   * - after the ECO
     - no ECO
     -
     - -33
     - -20

The clock tree repair took 15.5 minutes against 2 before. Engine run 10 is the
same flow on the committed RTL, and gave the same figures to the picosecond.

Engine: SLVT share after routing
--------------------------------

Our SLVT script had measured the placed DEF (17.6% in run 10). On the final
DEF of run 10 it failed:

::

   vt: 429725 cells, LVT 125195, RVT 149171, SLVT 155359 (36.2%); flops LVT 60189, RVT 0, SLVT 73
   FAIL SLVT share 36.2% is over 28%

Repair after placement swaps cells to SLVT wherever that gains. The flow's
own power recovery did nothing on the routed engine. We wrote
``flow/common/slvt_recover.tcl``: SLVT cells whose outputs and input nets keep
30 ps of setup slack go back to LVT (same footprint, so the routes stand),
most slack first, in rounds that time the design again. A round that costs
worst slack is taken back while such free swaps remain. That took the share
from 37.0% to 33.6% at no cost. The rest had to come from cells on failing or
near-failing paths. The CI check now reads the routed DEF at both levels.

The ECO now runs in one session a corner (see the top below). At the slow
corner it repairs, brings the SLVT share under 27.9% and repairs once more
with every cell's threshold voltage kept. At the fast corner it repairs hold.

.. list-table::
   :header-rows: 1

   * - Engine run 10
     - Setup WNS (ps)
     - TNS (ns)
     - Hold SS (ps)
     - Hold FF (ps)
     - SLVT
   * - detailed route
     - -64.8
     - -41.7
     - +15.6
     - +2.8
     - 35.5% (clock tree)
   * - ECO, slow corner repaired
     - -33.1
     - -21.9
     - +21.7
     -
     - 37.0%
   * - SLVT share under the cap
     - -79.0
     - -34.1
     - +21.7
     -
     - 27.9%
   * - final, after the fast corner
     - -75.3
     - -21.5
     - +21.7
     - +11.3
     - 27.3%

The specification's SLVT cap therefore costs the engine about 42 ps at this
size.

Top: hold buffers at the data ports
-----------------------------------

Top run 11 (the new repair settings and a one-session ECO) routed at -357 ps.
Its worst path was ``llr_tready`` into the LLR queue, behind nine hold
buffers:

::

   370.00 1224.12 v input external delay
          1236.04 v llr_tready (in)
     40.38 1276.41 v hold49931/Y (HB1xp67_ASAP7_75t_R)
     ...
     17.40 1545.01 v hold26488/Y (BUFx6f_ASAP7_75t_SL)
                    -344.49   slack (VIOLATED)

Timed one corner at a time with the functional constraints, the same path
met hold by 198 ps at SS and by 74 ps at FF. With both corners loaded in one
session, the port delays at the mean clock arrival take the fast corner's
latency in the slow scene, so the flow's hold repair saw misses of about
300 ps that do not exist. Run 10 of the second pass had shown the same (about
300 ps of hold buffers on the port inputs).

Top run 12 left hold at the data ports out of the flow's constraints
(``flow/monrovia_eq/flow_port_hold.sdc``). It routed at -98 ps (TNS -21 ns),
against -177 ps in run 9. The sign-off command's timing check on run 12 then
showed real hold misses at the ports when each corner is timed alone:

::

   fail setup/func/SS: -0.091678 ns, u_engine3/prior_rd_en to u_prior_store.queue_count[3][2]; 914 of 36357 endpoints miss
   fail hold/func/SS: -0.098771 ns, prior_tdata[123] to u_prior_input.taken_data[123]; 313 of 36309 endpoints miss
   fail hold/func/FF: -0.061442 ns, tone_tdata[96] to u_tone_input.beat_data[96]; 311 of 36309 endpoints miss

Top: the ECO one corner a session
---------------------------------

The ECO now reads the full functional constraints and repairs each corner in
a session of its own, so the port references are right. In top run 13 the
slow session mended hold at the ports (-95.6 to +10.1 ps) and setup went from
-98.0 to -206.2 ps. The fast session left -4.7 ps of hold.

The worst setup paths of run 13 start at the engine's outputs (for example
``u_engine3/prior_rd_addr[3]``, 742 ps from the engine's clock pin into 35 fF
with a 341 ps slew) and at the LLR queue behind ``llr_tready``. The port
windows are narrow because the top's tree is about 850 ps deep at SS, which
balances the top's registers against the engine's own insertion delay. Each
port path loses 5% of that on each side (about 85 ps for setup and 85 ps for
hold) between the mean arrival and the port register. We keep hold met and
setup listed. Two fixes are left for the next pass: a larger output load in
the engine's constraints, so that its port buffers can drive the top's
wires, and a smaller engine, whose tree sets the top's depth.

Top: scan input hold
--------------------

Top run 13 also gave the scan inputs the shift mode's minimum delays in the
flow, to mend the -27 ps of shift hold at ``scan_in[39]`` of run 9. With both
corners loaded this put about 300 ps of hold buffers on them, and flat
timing of run 13 showed the functional one-period bound on ``scan_in`` into
the engines missed by 146 ps. Run 14 repairs scan input hold in the ECO
only, one corner a session. Flat timing of run 14 still misses that bound by
125 ps, so the ECO's buffers are also too many for it, and shift hold at the
top's own chain needs another way (a delay cell on ``scan_in[39]`` alone).

.. list-table::
   :header-rows: 1

   * - Top
     - ECO setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Flat setup SS (ps)
     - Flat hold FF (ps)
     - SLVT
   * - run 13
     - -206.2
     - +10.1
     - -4.7
     - -153.1
     - -12.0
     - 26.0%
   * - run 14
     - -159.9
     - +7.8
     - -3.6
     - -199.4
     - -6.2
     - 27.4%

Run 14's flat setup is worse than its own ECO figure because the flat run
times the ``llr_tdata`` outputs against the engines' real clock paths, and
the ECO's hold buffers at the outputs cost them setup.

Gate-level runs and the reset assertion
---------------------------------------

The sign-off command's logic checks on top run 9 (structure, crossings,
gatesim, rtl, alone at two cores) passed structure, crossings and rtl, with
the configuration of the second pass. Gatesim failed every run from every
random start:

::

   %Error: xform.sv:593: Assertion failed in monrovia_eq_tb.dut.u_u_engine1.u_xform1...:
   transform buffer 2: 5 accesses in one cycle

The assertion fired before reset had reached the engines. It now starts at
the first reset, through a flag that only the assertion reads and that
synthesis removes (the netlist of engine run 10 equals run 9's). The logs
also showed the bench judging ``llr_tvalid`` in cycle 0 from the all-ones
start, which the testbench no longer does while the core is in reset.

Sign-off runs
-------------

On top run 14, with the engine's routed hand-off views of engine run 10, the
timing and layout groups (two cores, 75 minutes beside the CI trial):

::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   8 of 13 items passed
         fail slew/func/SS: 16 pins over; worst hold58968/Y 0.5297 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[39]
   OPEN  slack        28 of 36 items passed
         fail setup/func/SS: -0.15116 ns, llr_tready to u_llr_merge.u_output.out_data[35]; 884 of 36357 endpoints miss
         fail output_setup/func/SS: -0.13892 ns, u_llr_merge.u_output.out_data[60] to llr_tdata[60]
         fail min_period/func/SS: -0.075481 ns, u_engine0/clk
         fail hold/func/FF: -0.01427 ns, u_engine1/llr_data[4] to u_spine1.llr_data_out[4]; 3 of 36309 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.429 % (at most 1.5), 17 mV at clkbuf_leaf_674_clk (1100.47, 217.35)
         fail drop/VSS: 2.4539 % (at most 1.5), 17.2 mV at clkbuf_leaf_663_clk (1101.28, 338.04)

Macros, sdc, constrained, exceptions and routing passed in the same run.
Clocks failed on port register skew:

::

   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk: 0.046106 ns (at most 0.0339), u_llr_merge.u_output.out_data[138] at 0.8853, mean 0.8392; 12 of 461 port registers over The logic group
(structure, crossings, gatesim, rtl, equiv) and drc and lvs were not run on
top run 14, for memory beside the CI trial.

At the engine, structure and crossings ran alone on engine run 10 (two
cores): crossings passed, and structure failed only on 28 unread inputs
(``cfg_wdata[31:16]``, ``cmd_data[44:33]``), which the interface leaves
unused. They are now allowed by name, and structure then passed.

The clean-clone CI trial of this pass ran the checks one after another on
eight threads and passed in 144 minutes (8,629 s), with 15 listed misses. It
gave the engine's figures above to the picosecond (-75.3 ps, hold +11.3 ps,
SLVT 27.3%) and the top's of run 14 (-159.9 ps, hold -3.6 ps, 0 router
violations), proved the top's routed netlist equivalent and flushed all 40
top chains. That is too near CI's 170-minute limit, so CI now runs the top's
front checks beside the engine's layout and the engine's equivalence check
(a listed miss that spends its 900 s budget) beside the top's layout. No
full trial has run that arrangement yet.

Not run or not checked
----------------------

- The engine output load and a smaller top tree were not tried.
- The engine's routed SLVT share before this pass (run 7) was not measured,
  since its DEF was overwritten.
- The whole sign-off run at the engine was not attempted: at about 430,000
  routed cells its routing check ran out of memory in the second pass.
