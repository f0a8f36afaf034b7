Both levels, second pass: scan enable, clocked views and register stages
=========================================================================

These runs followed the CI trial of the first landing (engine run 6 at
-277 ps, top run 8 at -819 ps). Engine runs 7 and 8 and top runs 9 and 10
took the full RTL from synthesis through detailed routing, the engine on
eight and six threads, the top on eight and six. Every figure near a RAM
rests on the abstract RAM models and is an estimate.

Engine: the scan enable in functional mode
------------------------------------------

The sign-off command's timing check on the engine's run 6 layout showed the
worst functional setup paths starting at ``scan_en``, for example:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_mm[1].u_mm.cavity_pipe[2][5]$_DFF_P_

The functional constraints gave ``scan_en`` a 40% input budget, like a data
port, so its tree to about 60,000 scan enables had to fit in 60% of the
period. At placement there is no tree yet, and the placer's repair spent its
effort on these endpoints too. In functional mode the enable is low, as the
top's constraints already said. The engine's functional SDC now holds it at 0.
The flow still needs the shift paths timed for hold repair, so it reads the
functional SDC with ``flow/common/flow_scan.sdc`` appended, which frees the
enable again and drops only its setup (mode shift signs it off at 10 ns).

Engine: RTL stages
------------------

The worst functional paths of the placed baseline and what was changed:

.. list-table::
   :header-rows: 1

   * - Paths
     - Placed slack before (ps)
     - After (ps)
     - Change
   * - input twiddle multiplies
     - -434
     - -204
     - input mux ahead of the multiplier registers, two register copies of
       sample and twiddle
   * - moment-matching LLR output
     - -273
     - -35
     - LLR stage split, all ``mm`` inputs registered
   * - pair twiddle root
     - -247
     - -98
     - exponent stepped instead of a 3x3 multiply
   * - observation RAM inputs
     - -196
     - -54
     - pass X and load addresses registered a cycle earlier

The solve went from 10 to 11 cycles and moment matching from 22 to 23, still
padded to 16 and 38, so the fixed latencies (18 and 40) and the cycles per
pass of all 38 sizes are unchanged. Single placed runs moved by 100 to 140 ps
between netlists that differ in untouched logic, so these figures are read as
trends.

Top: views of the clocked engine
--------------------------------

Top run 8 had -819 ps on engine views written from the placed engine with an
ideal clock. Such a view shows the engine's clock pin as 881 fF with no
insertion delay, so the top's tree reached the engine pins early and could not
balance them against the spine registers. Every spine register to engine
``obs_data`` path failed by about -360 ps. Views written from the engine's
clock-tree database (``4_cts.odb``, clock propagated) show 15.6 fF and 325 to
490 ps of insertion, and those paths then pass. The views are now built that
way, with a typical view beside the slow and fast ones.

Top: edge and strip registers
-----------------------------

With clocked views the top was at -586 ps at the clock tree. Its worst paths
ran between the edge pins and registers that the placer had pulled 300 to
500 um toward strip B (``llr_tready`` -337, the LLR outputs -297, the
descriptor input -294, ``tone_tready`` -177), and from engine ``scan_out`` to
the top's ``scan_out`` ports (-577). Placement regions now hold the edge
registers in the west and east strips and the spine registers in strips A and
C. The LLR queue got a landing register, the combiner's multiply a third
stage, the tone stream an arrival register in strip B, and ``scan_out`` is no
longer timed in functional mode (its value has no meaning there; mode shift
times it). The top reached -98 ps at the clock tree in that trial.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine run 6 (first landing)
     - Engine run 7
     - Engine run 8
   * - Synthesized cells
     - 378,421
     - 370,491
     - 367,627
   * - Setup WNS after routing (ps)
     - -277
     - -88
     - -65
   * - Setup TNS (ns)
     - -5,896
     - -356
     - -235
   * - Hold after routing (ps)
     - +1.7
     - -0.2
     - -2.0
   * - Global-route overflow
     - not recorded
     - 135 tracks on 121 edges
     - 129 tracks on 121 edges
   * - Router DRC
     - 0
     - 0
     - 0
   * - SLVT share of cells
     - 9.9%
     - 17.2%
     - 17.7%

Engine run 8 differs from run 7 by the observation-store merge written as one
concatenation (same function) and a hold margin of 20 ps instead of 10. The
hold misses stayed: the repair leaves endpoints whose setup is negative as
well. The worst setup paths of run 8 end in the final adds of the twiddle
generators and of the input twiddle multiplies (``lo_lo``, ``sum_im``), which
need a further stage inside the transform pairs. That lengthens every pass,
so it was left for the next RTL change with new pass-cycle counts.

Top results
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top run 8 (first landing)
     - Top run 9
     - Top run 10
   * - Synthesized cells (own logic)
     - 61,282
     - 67,715
     - about the same
   * - Setup WNS (ps)
     - -819
     - -177 after routing, -214 in the final report
     - -619 after routing
   * - Hold after routing (ps)
     - +0.96
     - -1.7
     - +0.8
   * - Global-route overflow
     - not recorded
     - 163 tracks on 158 edges
     - 437 tracks on 415 edges
   * - Router DRC
     - 0
     - 0
     - 0
   * - SLVT share of cells
     - not recorded
     - 13.6%
     - 12.8%

The worst path of run 9 runs from ``llr_tready`` to the enable of the LLR
output queue's data register (-214 ps), where the east strip's clock arrives
about 60 ps late against the tree's other branches. The edge strips need the
branch of their own that the plan gives them.

Run 10 had a hold margin of 20 ps. The hold repair then put up to seven
buffers on each port input (``prior_tdata`` to ``u_prior_input.taken_data``
-840 ps at the clock tree), since the edge registers' clock arrives about
300 ps after the port's zero-delay minimum. We went back to 10 ps.

Top scan and equivalence
------------------------

The top's 17,563 flops became scan flops after the floorplan and were
stitched after global placement, seven chains of 2,496 or 2,497 flops on
``clk`` (``scan_in[38:32]``) and one of 88 flops on ``reg_clk``
(``scan_in[39]``). The scan shift simulation flushed all 40 chains of run 9
(the top's eight and the engines' 32, each engine chain of 7,532 or 7,533
stages as the engine model gives them). The equivalence check proved the
routed top netlist of run 9 equal to the RTL, with the engines and RAMs
compared at their pins and both clocks listed.

Flat timing
-----------

``make monrovia_eq-flat`` read the top's final netlist of run 9 with the
engine's routed netlist of run 7 under each of the four instances, each with
its extracted SPEF, one session for each mode and corner. Every loaded net
was annotated.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Failing setup endpoints
     - Hold WNS (ps)
     - Failing hold endpoints
   * - func
     - slow
     - -213.8
     - -1,531
     - 42,324
     - +12.1
     - 0
   * - func
     - fast
     - +0.5
     - 0
     - 0
     - -0.2
     - 4
   * - shift
     - slow
     - +391.3
     - 0
     - 0
     - -27.0
     - 5
   * - shift
     - fast
     - +541.2
     - 0
     - 0
     - -19.0
     - 9

The worst functional setup paths are the top's own (the LLR output queue,
as above), then the engines' transform pairs. The shift-mode hold misses are
at scan inputs of the top's own chains (a combiner register, a prior-store
address, an LLR merge input and the register-port reset synchronizer, -22 to
-27 ps). The top's flow times those paths with the scan enable free and
repairs their hold, so the gap between its figures and the flat run's is not
explained yet. The functional fast-corner misses (-0.2 ps) are at one scan
input inside each engine copy.

Sign-off runs
-------------

The whole sign-off run on top run 9, with the engine's routed hand-off views,
gave these results before the machine's memory stopped it (the command had
reached 28 GB beside the CI trial, and was killed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, equiv
     - pass
   * - structure
     - fail: 25 unread inputs (``desc_data[31:27]``, ``desc_data[63:48]``,
       ``reg_addr[1:0]`` and two more), which the interface says are
       ignored
   * - crossings
     - fail: ``scan_in`` into the engines' chains in functional mode had no
       entry, and the entry for the shift mode matched nothing, since the
       check does not search that mode
   * - the rest
     - no result

A second run of the timing and layout groups alone, on the same layout,
passed placement, grid, power, macros, parasitics and corners. Its slack
check failed: functional setup -200 ps at the slow corner (1,775 endpoints,
worst ``llr_tready`` to the LLR queue's data register) and -63 ps at the
typical corner, the engine views' minimum period -88 ps, and shift hold
-27 ps from ``scan_in[39]`` into the first flop of its chain, the
register-port reset synchronizer (5 endpoints). Its IR check failed with
2.28% static drop on VDD and 2.30% on VSS against the top's 1.5%, fed at the
1,296 bump points, worst at clock buffers of the east edge strip. The
electrical and clock checks had not run when this landing was made.

The configuration now allows the ignored inputs by name, lists ``scan_in``
as a static crossing in functional mode and drops the shift entry. Neither
change has been run.

Not run or not checked
----------------------

- A post-route repair stage (ECO) for the last setup and hold misses.
- On the engine's run 7 layout the sign-off command's placement, grid and
  macros checks passed; its routing check ran out of memory (the machine's
  47 GB, shared with other runs), and drc, lvs, timing, power, IR and the
  function checks on netlists did not run. The engine is far over the size
  that the sign-off machine fits in one level.
