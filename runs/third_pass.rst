Both levels, third pass: timing ECO, SLVT share and port hold
=============================================================

These runs followed the second pass (engine run 7 at -88 ps, top run 9 at
-214 ps). All ran on eight threads, but for the top's trial runs 11 and 12 on
six. Engine run 9 and top runs 11 and 12 were trials in a build folder of
their own. Engine run 10 and top run 13 are the figures of this landing.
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

Not run or not checked
----------------------

- The engine output load and a smaller top tree were not tried.
- The engine's routed SLVT share before this pass (run 7) was not measured,
  since its DEF was overwritten.
- The whole sign-off run at the engine was not attempted: at about 430,000
  routed cells its routing check ran out of memory in the second pass.
