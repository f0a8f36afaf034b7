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

Not run or not checked
----------------------

- A post-route repair stage (ECO) for the last setup and hold misses.
- The engine's timing, IR and the function checks of the sign-off command on
  these layouts (see the sign-off section of the README for what ran).
