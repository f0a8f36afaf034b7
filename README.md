# Monrovia-EQ

Monrovia-EQ is the expectation-propagation frequency-domain equalizer of a 5G
uplink baseband SoC, on ASAP7 at 1.475 GHz (0.678 ns, SS 0.63 V 100 C). It
takes DFT-spread OFDM tones from four receive antennas, combines them against
their channel estimates, and runs the EP inner loop (mixed-radix 2/3/4/5
transform, per-tone MMSE solve, inverse transform, 256-QAM moment matching,
damped cavity update) on four identical hardened engine partitions, one per
100 MHz carrier, with 80 SRAMs in all. Extrinsic LLRs go to the LDPC decoder
and its priors come back for the next outer iteration.

![Top level routed on the engine's views, run 42](runs/monrovia_eq_floorplan.png)

The picture is the top level's routed layout from run 42: the four engine
partitions in the corners, the spine with the prior buffers and strips A, B and
C between them, and the west and east edge strips at mid height.

**Not signed off.** The specification, model, RTL, testbench and both
levels' layouts to GDS exist, but timing, the engine's size, the iteration
budget, the workload's slot time and several sign-off checks are still
open. Every open item stands in `signoff/pending` with its figure. The
engine's size is a known reason for a later change of architecture.

The present layouts are engine run 18 and top run 42, with the scheduler's
grant holds (specification, Engine control, section Grants). How each
figure came about, pass by pass, is in the run table (*Runs*, in `runs/`)
and the run records beside it; the record of these layouts is *Both levels,
thirteenth pass*.

## Targets and results

Every figure near a RAM rests on the abstract SRAM models and is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.678 ns, WNS >= 0 | engine -101.5 ps after the timing ECO (TNS -185.8 ns, the scheduler's hold logic), -98.4 ps at SS in the sign-off command's slack sessions (6,270 endpoints), met at TT and FF; top -398.0 ps after the ECO (TNS -91.1 ns, the east edge's prior inputs through port buffers that placement left at the spine, and the prior read data into the engines), -437.8 ps at SS at sign-off (1,263 endpoints, TNS -83.4 ns), -288.9 ps at TT and -203.1 ps at FF, output setup -21.6 ps on llr_tdata, the engine views' minimum period -101.5 ps | eq_engine 18; monrovia_eq 42 |
| Hold | >= 0 | engine +6.5 ps after the ECO (both corners in one session), met at every corner in both modes in the sign-off slack sessions (+3.7 ps at FF); top +3.2 ps after the ECO (both corners in one session), -3.2 ps at FF at sign-off (5 endpoints in the combiner) | eq_engine 18; monrovia_eq 42 |
| Router DRC | 0 | engine 0; top 0 | eq_engine 18; monrovia_eq 42 |
| Cells, engine partition | about 62,000, ceiling 124,000 | 355,638 synthesized | eq_engine 18 |
| Cells, top level | about 35,000, ceiling 70,000 | 66,009 synthesized (engines as black boxes) | monrovia_eq 42 |
| Inner iteration | at most 1.5M + 200 cycles | largest excess over every pair of sizes and phase 1,339 in outer iteration 0 (1,296 beside 648) and 1,182 in later outer iterations (1,536 beside 900); equal pairs at each size's own figure in later outer iterations at every decoder delay, and in outer iteration 0 but where the second starts during the first's iterations (413 at 972, 503 at 1,296 the largest); 25 of the 38 sizes exceed 200 alone (212 to 268); excess run 1,058, workload 1,017; at two lanes no grant scheme meets 200 for 1,536 beside 432 (Design review, section Bound on the iteration excess) | `make eq_engine-excess` (pair sweep on the engine RTL); testbench runs excess and workload |
| Four-carrier budget | slots no slower than before the grant rules | workload 44.77 slot-cycles a tone against 44.39, end 86,361 cycles against 87,805 | testbench run workload |
| Solve latency | at most 18 cycles | 18 | slot-engine unit bench |
| Moment matching and cavity update | at most 40 cycles | 23 (padded to 38) | moment-matching unit bench |
| SLVT share, routed | at most 28% | engine 27.9%; top 23.2% | eq_engine 18; monrovia_eq 42 (our script) |
| Channels between partitions | at most 10 um, plain | 9.96 um; no cell other than buffers and inverters in them | monrovia_eq 42 (our floorplan check) |
| Outline | 2:1, fixed at RTL freeze | die 1,110.780 x 555.390 um; engine 436.158 x 272.700 um | specification, section RTL freeze and outline |
| Static IR drop | 0.5% engine, 1.5% top | not measured on these layouts: the sign-off command's power check, which its IR check needs, takes its activity from the workload run, which fails; on top run 31 the top's IR with the engines' current spread over their stripes passed at 1.26% on VDD and 1.24% on VSS, at engine run 16's 318.1 mW, and engine run 16 read 0.67% against 0.5% | monrovia_eq 42 |
| Testbench | every run passes | 11 of 12 runs pass at both levels; workload fails on its slot-time bound (listed) | sign-off bench check, run alone on this landing |
| Coverage | 90% of lines and branches | not measured on this RTL: the check stops while the workload run fails; 99.8% and 98.0% (engine), 99.7% and 97.7% (top) on the twelfth pass's RTL | sign-off coverage check |
| Mutants | 26 of 30 and 14 of 20 | not measured on this RTL, for the same reason; 27 of 30 and 20 of 20 (engine), 25 of 30 and 17 of 20 (top) on the twelfth pass's RTL | sign-off mutants check |
| Equivalence of the routed netlist | proved | engine proved (registers free, x of the RTL taken as any value, see tools/); top proved, engines compared at their pins | eq_engine 18; monrovia_eq 42 |
| Scan chains | 8 per engine, flushed | 8 per engine (7,567 and 7,568 flops) and 8 top chains (7 on clk, 88 flops on reg_clk), all 40 flushed | eq_engine 18; monrovia_eq 42 |
| Four-state reset check | no control output unknown | passes at both levels | make xcheck |
| Sign-off | SIGNOFF PASS at every level | not signed off; what ran is listed below | |

### Sign-off checks on the present layouts

Each group of the sign-off command ran alone with `--only`, on engine run 18
and top run 42:

- Engine run 18: drc passed (5,701 s) and lvs passed (689 s). Lock and
  design passed; bench failed on the workload run alone, and coverage and
  mutants stopped on it (all three listed). In the logic group size failed
  (listed), structure and equivalence passed; the group was stopped during
  its rtl check to free memory, so crossings, rtl and frozen have no
  result. The timing group's slack sessions give setup -98.4 ps at SS and
  hold met at every corner; the group's audit had not ended at landing, so
  its verdict, and the clocks, sdc, constrained and exceptions items on the
  routed engine, are not recorded (the early checks on the placed engine,
  lock, placement, sdc, constrained and exceptions, passed). Power and IR
  could not run, since the power check takes its activity from the failing
  workload run; the layout group (placement, macros, grid, routing,
  antenna) was started and stopped to free memory; gatesim did not run.
- Top run 42: slack failed on setup (-437.8 ps at SS), output setup, the
  engine views' minimum period and hold at FF (-3.2 ps), all listed;
  parasitics, electrical and corners passed. Clocks failed on port register
  skew (50.8 ps at SS against 33.9 ps, 38.6 ps at TT, 37.2 ps at FF) and on
  clock slew at TT (67.7 ps against 60 ps at 82 pins of the LLR output
  queue), both listed; sdc, constrained and exceptions passed. Power stopped on the
  failing workload run, so IR could not run. Lvs passed (3,157 s; metal and
  vias traced to the cells' pins, the engines to their pins) after a first
  run that the kernel stopped for memory. The early
  checks on the placed top passed, and rebuilt passed at both levels. Lock
  and design passed, and bench failed on the workload run alone (listed). The drc,
  gatesim, the logic group and the layout group did not run.
- Our own scripts on these layouts: the floorplan check passes at the top
  (no logic in the channels) and fails at the engine on utilization (64.8%
  against 66% +- 0.5, listed); the SLVT check passes at both levels (27.9%
  and 23.2%); our equivalence check proves both routed netlists; the scan
  flush, the four-state reset check, the bump check and both levels'
  floorplan checks on their bad inputs pass. Flat timing was not run on
  these layouts.

The sign-off command extracts vias with the kit's resistance, and the layout
tool's extraction, which the flow and its ECO use, gives them none. On top
run 19 that alone made the difference between our timer's -70.3 ps on the
layout tool's extraction and sign-off's -77.9 ps at SS (record: Both levels,
sixth pass). The flow does not compensate for it, except by the timing ECO's
hold margin on the decoder's inputs at the top, and it is listed as a
weakness.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

CI runs the top's front checks beside the engine's layout and the engine's
equivalence check beside the top's layout, and deletes each level's stage
files that no later step reads once the level is routed. A clean-clone trial
with an empty HOME passed in 62 minutes (3,710 s) on eight threads in the
twelfth pass (record: Both levels, twelfth pass); no such trial ran on this
landing, whose CI steps were run one by one on this machine instead (record:
Both levels, thirteenth pass). The build folder of
such a run peaked at 13.6 GiB in the eleventh pass's trial (record: Both
levels, eleventh pass), and a CI run needs that much free disk.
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
