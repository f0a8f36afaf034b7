# Monrovia-EQ

Monrovia-EQ is the expectation-propagation frequency-domain equalizer of a 5G
uplink baseband SoC, on ASAP7 at 1.475 GHz (0.678 ns, SS 0.63 V 100 C). It
takes DFT-spread OFDM tones from four receive antennas, combines them against
their channel estimates, and runs the EP inner loop (mixed-radix 2/3/4/5
transform, per-tone MMSE solve, inverse transform, 256-QAM moment matching,
damped cavity update) on four identical hardened engine partitions, one per
100 MHz carrier, with 80 SRAMs in all. Extrinsic LLRs go to the LDPC decoder
and its priors come back for the next outer iteration.

![Top level routed on the engine's views, run 28](runs/monrovia_eq_floorplan.png)

The picture is the top level's routed layout from run 28: the four engine
partitions in the corners, the spine with the prior buffers and strips A, B and
C between them, and the west and east edge strips at mid height.

**Not signed off.** The specification, model, RTL, testbench and both
levels' layouts to GDS exist, but timing, the engine's size, the iteration
budget and several sign-off checks are still open. Every open item stands in
`signoff/pending` with its figure. The RTL is frozen, with the outline derived
in the specification (section RTL freeze and outline). The engine's size is a
known reason for a later change of architecture.

## Targets and results

Figures are from the runs named, recorded in the run table (*Runs*, in
`runs/`) and in the run records *Both levels, second pass* to *Both levels,
eleventh pass* beside it. Every figure near a RAM
rests on the abstract SRAM models and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.678 ns, WNS >= 0 | engine -102.3 ps after the timing ECO (TNS -118.2 ns; -82.2 ps on engine run 15, see below), -98.4 ps at sign-off (3,216 endpoints, TNS -99.6 ns); top -82.2 ps after the ECO on register paths, -76.1 ps at sign-off (881 endpoints, TNS -21.8 ns) | eq_engine 16; monrovia_eq 28 |
| Hold | >= 0 | engine +4.3 ps after the ECO (both corners in one session), met at every corner at sign-off; top -13.9 ps after the ECO (our script), -29.0 ps at FF at sign-off (164 endpoints, prior_tdata into its input register) | eq_engine 16; monrovia_eq 28 |
| Router DRC | 0 | engine 0; top 0 | eq_engine 16; monrovia_eq 28 |
| Cells, engine partition | about 62,000, ceiling 124,000 | 359,539 synthesized | eq_engine 16 |
| Cells, top level | about 35,000, ceiling 70,000 | 65,359 synthesized (engines as black boxes) | monrovia_eq 28 |
| Inner iteration | at most 1.5M + 200 cycles | largest excess 1,219 over every pair of sizes and phase (1,500 beside 480); equal pairs at each size's own figure (264 at 1,536, 413 at 972, 503 at 1,296 the largest); 25 of the 38 sizes exceed 200 alone (212 to 268); excess run 1,058, workload 1,017; at two lanes no grant scheme meets 200 for 1,536 beside 432 (Design review, section Bound on the iteration excess) | `make eq_engine-excess` (pair sweep on the engine RTL); testbench runs excess and workload |
| Solve latency | at most 18 cycles | 18 | slot-engine unit bench |
| Moment matching and cavity update | at most 40 cycles | 23 (padded to 38) | moment-matching unit bench |
| SLVT share, routed | at most 28% | engine 26.4%; top 22.3% | eq_engine 16; monrovia_eq 28 (our script) |
| Channels between partitions | at most 10 um, plain | 9.96 um, no logic in them | monrovia_eq 28 (our floorplan check) |
| Outline | 2:1, fixed at RTL freeze | die 1,110.780 x 555.390 um; engine 436.158 x 272.700 um | specification, section RTL freeze and outline |
| Static IR drop | 0.5% engine, 1.5% top | top 1.69% (VDD) at 16 clock leaf buffers on one rail in the east edge strip, VSS 1.37%, with each engine at 318.1 mW (1,400.1 mW in all), 37 x 18 bumps, and the engines' current spread over their M6 stripes (`make monrovia_eq-ir-spread`: engines' pins 0.17% and 0.18%); the sign-off command's own run, which feeds each engine at the middle of each stripe, reads 6.53% (VSS) and 5.76% (VDD) at the engines' pins; engine 0.67% (VDD; VSS 0.65%) fed over its M6 pins | monrovia_eq 28, eq_engine 16 |
| Testbench | every run passes | 12 of 12 runs pass at both levels, among them weak_channel (no hard-decision error at 0.1 of full scale per antenna) and status | sign-off bench check, CI trial of this landing |
| Coverage | 90% of lines and branches | engine 99.8% and 97.9%; top 99.7% and 97.6% | sign-off coverage check, fifth pass |
| Mutants | 26 of 30 and 14 of 20 | engine passes; top 25 of 30 and 18 of 20 | sign-off mutants check, CI trial of this landing |
| Equivalence of the routed netlist | proved | top proved, engines compared at their pins; engine proved (registers free, x of the RTL taken as any value, see tools/) | monrovia_eq 28, eq_engine 16 (CI trial of this landing) |
| Scan chains | 8 per engine, flushed | 8 per engine and 8 top chains (7 on clk, 88 flops on reg_clk), all 40 flushed | eq_engine 16; monrovia_eq 28 (CI trial) |
| Four-state reset check | no control output unknown | passes at both levels | make xcheck |
| Sign-off | SIGNOFF PASS at every level | not signed off; what ran is listed below | |

### What the sign-off command has run

- Lock, design, bench, coverage and mutants at both levels, and `--early` on
  both placed levels, in CI.
- At the engine (second pass): placement, grid and macros passed. The
  whole run ran out of memory on the engine of about 426,000 routed
  cells, and drc, lvs, the timing, power and IR checks and the function
  checks on netlists were not completed. In the sixth pass the timing group
  and the routing check each ran alone (below). On the layout of the first pass the
  timing group finished: functional setup -265 ps at the slow corner (the
  scan enable's paths, since mended in the constraints), hold +2.9 ps, and
  shift mode met setup and hold.
- At the top, on run 9 with the engine's routed hand-off views: lock, design,
  size, placement, grid, equiv, power, macros, parasitics and corners passed
  in the second pass. The logic checks, run alone in this pass, passed
  structure, crossings and rtl. Gatesim failed on an RTL assertion before
  reset, since mended (record: Both levels, third pass).
- At the top, on run 14 with the engine's routed hand-off views: placement,
  grid, parasitics, corners, power, macros, sdc, constrained, exceptions and
  routing passed. Clocks failed on port register skew (46 ps against 33.9 ps,
  12 of 461 port registers, at the east edge strip). Slack failed with
  functional setup -151 ps at SS (884 endpoints, `llr_tready` into the LLR
  queue) and hold -14.3 ps at FF (3 endpoints), electrical with 16 pins over
  the slew limit at SS and `scan_out[39]` without a port buffer, and IR with
  2.43% and 2.45% drop. The logic group, drc and lvs were not run on run 14.
- At the engine, on run 10: structure (after the unread configuration and
  command bits were allowed) and crossings passed.
- At the top, on run 17 with the engine run 11 routed hand-off views (slack,
  electrical and clocks only): functional setup -172 ps at SS, hold -2.1 ps
  at SS and -1.3 ps at FF, 3 engine input pins over their slew limits, and
  port register skew 43.6 ps against 33.9 ps (68 of 461 port registers over).
- At the top, on run 18 with the engine run 13 routed hand-off views (timing
  and layout groups): placement, grid, parasitics, corners, power (128 mW),
  macros, exceptions, constrained, sdc, routing and electrical passed. Slack
  failed with setup -157 ps at SS, and IR with 2.26% and 2.32% on a bump
  table left from an earlier outline, since replaced (record: Both levels, fifth pass).
- At the top, on run 19 (slack, electrical, clocks and IR): electrical passed
  and IR passed with 1.15% on VDD and 1.21% on VSS. Slack failed with
  functional setup -77.9 ps at SS (836 endpoints, the prior input register
  into the prior input store), hold -12.8 ps at FF in both modes (175
  endpoints, `prior_tdata` into the prior input register) and the engine
  views' minimum period -94.1 ps; TT met. Clocks failed on port register
  skew (39.9 ps against 33.9 ps at SS, 13 of 461 port registers over, worst
  the LLR output register at the east edge). The logic group passed size,
  structure, equiv, crossings and rtl (128 of 54,368 compare points of the
  rtl check rest on 20,000 random cycles, not on proof). Gatesim, drc and lvs
  were not run on runs 18 and 19.
- At the engine, on engine run 13 (sixth pass, each with `--only`): the
  timing group gave functional setup -92.0 ps at SS (2,713 endpoints) with
  hold met (stopped before its shift mode and clocks check, once run 14
  replaced the engine); the routing check passed all its items in 2,674 s.
- At the engine, on engine run 14 (timing group): functional setup -73.3 ps
  at SS (1,183 endpoints, TNS -22.3 ns, most in the transform), met at TT and
  FF; hold met at every corner in both modes. Electrical, parasitics and
  corners passed. The clocks check passed
  (port register skew 22.6 ps against 33.9 ps, mean latency 454 ps at SS,
  clock slew 28 ps); the timing group took 10,835 s in all.
  The routing check, run alone after the CI trial, passed all its items in
  2,087 s (its only miss was that the pending list still named it, and the
  row is now removed).
- At the engine, on engine run 14, the remaining checks (seventh pass, one
  group at a time): equiv, structure, crossings, placement, macros, grid,
  sdc, constrained, exceptions, drc and lvs passed (the drc deck ran on 247
  of the die's 1,232 windows that the command draws, and lvs traced metal to
  the cells' pins, since the kit has no LVS deck); antenna does not apply.
  Size is open as listed, and rtl is open: 1,056 of 60,538 registers differ
  in their next state from the RTL, all in entry 0 of the radix stages'
  column holds, and 274 RTL registers have no partner in the netlist.
  Power passed (315.5 mW on the bench's workload); IR is open, with a
  static drop of 0.76% on VDD and 0.80% on VSS against the partition's
  0.5%. Gatesim was not run on the engine
  (record: Both levels, seventh pass).
- At the top, on run 20 with the engine run 14 routed views (slack,
  electrical and clocks): electrical passed. Slack failed with functional
  setup -118.6 ps at SS (449 endpoints, TNS -12.3 ns, one combiner input
  register into its partial products), the engine views' minimum period
  -78.5 ps, hold -6.9 ps at FF (26 endpoints) and -2.6 ps at SS (one
  endpoint) in both modes; TT met. Clocks failed on port register skew
  (40.7 ps against 33.9 ps at SS, 76 of 461 port registers over, the prior
  input registers at the east edge 41 ps early).
  The logic group (size, structure, equiv, crossings, rtl) passed, and so
  did placement, macros, grid, power (128.9 mW) and IR (1.32% against 1.5%),
  both without the engines' power, which the configuration did not give then,
  and
  sdc, constrained and exceptions. Routing, antenna, gatesim, drc and lvs
  were not run on run 20 in that pass.
- Eighth pass, on a new machine: both levels were built again from the
  repository and gave engine run 14 and top run 20 again. At the top, gatesim
  passed (all nine runs on the synthesized and final netlists, from three
  random starts and from all ones, 522 s). The engine's drc and lvs passed
  again on the rebuilt GDS (5,606 s with four cores), and the top's
  configuration now names that run, so that its decks take the engine's
  GDS as checked. The top's routing check passed (3,697 s) and antenna does
  not apply. The top's drc was stopped about four hours short of its 1,255
  windows. The top's lvs passed (5,669 s, every net traced, the engines to
  their pins). Gatesim was not run
  on the engine (record: Both levels, eighth pass).
- Ninth pass, on engine run 16 and top run 28: at the top the logic group
  and gatesim (all twelve runs) passed, and so did placement, parasitics,
  electrical, corners, grid, macros, sdc, constrained and exceptions. Slack
  failed with setup -76.1 ps at SS (881 endpoints), hold -29.0 ps at FF
  (164 endpoints, `prior_tdata` into its input register) and the engine
  views' minimum period -102.4 ps; clocks failed on port register skew
  (60.2 ps against 33.9 ps). Routing passed (1,783 s). With each engine
  copy at its measured 318.1 mW, power passed (1,400.1 mW) and IR failed:
  6.53% on VSS and 5.76% on VDD at the engines' supply pins, which the
  analysis feeds at the middle of each M6 pin stripe, and 1.67% at the top's
  own cells in the east edge strip, against 1.5%. On a rebuild of both levels on a new machine the
  engine's lvs (556 s) and drc (2,117 s) passed again on engine run 16's
  GDS, and the top's lvs passed on top run 28 (3,022 s, none of 91,382 nets
  open or shorted, the engines traced to their pins). The top's drc was not
  run on top run 28. On engine run 16 power passed (318.1 mW) and IR
  stays open at 0.67% on VDD and 0.65% on VSS against 0.5%.
  The engine's gatesim passed on engine run 16 (all twelve runs on the
  synthesized and final netlists, from three random starts and from all
  ones, 4,701 s).
  (record: Both levels, ninth pass).
- Tenth pass, on the same engine run 16 and top run 28, each check alone:
  the top's drc passed (9,729 s on eight cores, 1,255 of the die's 6,272
  windows, the GDS held to the database with no wire, via, pin or cell
  missing), so every check of the top's layout and decks groups has now run
  on top run 28. The top's slack and clocks gave the ninth pass's figures
  again. The top's IR with the engines' current spread over their stripes
  (`make monrovia_eq-ir-spread`) read 0.17% and 0.18% at the engines' pins
  and 1.69% on VDD at 16 clock leaf buffers on one rail of the east edge
  strip, where the rest of the top stays under 1.5%. On engine run 16 the
  timing group gave setup -98.4 ps at SS with hold met at every corner,
  and electrical, parasitics and corners passed; the logic group passed
  structure, equiv and crossings, with rtl open as on engine run 14.
  The engine's clocks check failed on port register skew (38.7 ps against
  33.9 ps at SS, 33 of 327 port registers over, the observation input
  register early), where engine run 14 had passed at 22.6 ps; sdc,
  constrained and exceptions passed (the timing group took 11,537 s). The
  engine's placement, macros, grid and routing passed (routing 2,843 s), so
  every check of the engine's layout, deck, timing and logic groups has run
  on engine run 16
  (record: Both levels, tenth pass).
- Eleventh pass, on the same engine run 16 and top run 28: the rebuilt check
  passed at both levels on the committed hand-off views, run alone. Two trial
  top layouts with the clock tree bounded at 80 ps and no skew on purpose
  ran slack, clocks and IR alone. On trial run 30, which also gave the
  tree's leaf buffers room on both sides, clocks passed (port register skew
  32.3 ps at SS, clock slew 53.4 ps at TT), setup was -75.7 ps at SS and hold
  -13.7 ps at FF, and the top's IR with the engines' current spread passed
  (0.98% on VDD, 1.17% on VSS); trial run 29 gave setup -41.9 ps and hold
  -11.8 ps but failed the clock slew at TT (65.9 ps on one leaf net). On run
  30 the other checks of the layout, deck, timing and logic groups and power
  then passed, lvs among them; its drc did not run, so the hand-off stays on
  run 28 (record: Both levels, eleventh pass).

Flat timing across both levels (`make monrovia_eq-flat`, our own script) on
top run 28 and engine run 16: functional setup -102.4 ps at SS on the
engines' own paths (a cavity RAM's address in each copy), the one-period
bound on `scan_in` into the engines missed by 141 ps, and hold -13.9 ps at
FF in both modes (41 endpoints, `prior_tdata` into the prior input
register), met at SS (record: Both levels, ninth pass).

The sign-off command extracts vias with the kit's resistance, and the layout
tool's extraction, which the flow and its ECO use, gives them none. On top
run 19 that alone made the difference between our timer's -70.3 ps on the
layout tool's extraction and sign-off's -77.9 ps at SS (record: Both levels, sixth pass); the flow does not yet
compensate for it, and it is listed as a weakness.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

CI runs the top's front checks beside the engine's layout and the engine's
equivalence check beside the top's layout, and deletes each level's stage
files that no later step reads once the level is routed. A clean-clone trial
of that arrangement passed in 70 minutes (4,213 s) on eight threads in the
eleventh pass, with its build folder at most 13.6 GiB (record: Both levels,
eleventh pass), against 72 minutes in the ninth pass, 62 in the sixth and
93 on the machine of the fourth. A CI run needs that much free disk.
It runs the
sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the flow at full size through detailed routing, the
sign-off command's early checks on each placed level, our floorplan and scan
check at both levels (each also on a bad input that must fail), our check of
the bump table against the top's floorplan, the equivalence check, the
four-state reset check and the scan shift simulation of both levels.

`make signoff` rebuilds every level from a clean checkout and runs the
sign-off command at each level and then our own scripts: the floorplan and
SLVT checks and the scan flush at both levels, the bump and four-state
checks, the top's IR check with the engines' current spread over their
stripes, flat timing and the GDS check. A miss that `signoff/pending` lists
lets the rest run. `make views` writes the hand-off views of both levels
(GDS, LEF, Liberty for each corner, netlist, SPEF and the mode SDCs) into
`build/eq_engine/handoff` and `build/monrovia_eq/handoff`, and the
abstracts and Liberty views of both into `build/views`, whose committed
copies are in `handoff/`; Monrovia-EQ is delivered as the block
`monrovia_eq` (*Integration notes*).
`make eq_engine-excess` sweeps the iteration excess over every pair of
sizes. `build/` holds all output; it may be a link to a cache folder.

Tools needed: the sign-off command `signoff`, OpenROAD-flow-scripts with the
ASAP7 platform, Python 3 with NumPy, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also says which tool runs
each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/cases/` | top-level testbench, unit benches, generated vectors and the cases they come from |
| `model/` | bit-accurate Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | layout settings and scripts by level |
| `tools/` | tool-specific make include, synthesis script and notes |
| `signoff/`, `designs/` | sign-off configuration, limits and open items |
| `handoff/` | committed hand-off views of both levels (abstracts and Liberty at SS, TT and FF), generated |
| `doc/` | specification, interface, floorplan, verification plan, review table |
| `runs/` | run table and run records |
| `scripts/` | our own checks |
