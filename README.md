# Monrovia-EQ

Monrovia-EQ is the expectation-propagation frequency-domain equalizer of a 5G
uplink baseband SoC, on ASAP7 at 1.475 GHz (0.678 ns, SS 0.63 V 100 C). It
takes DFT-spread OFDM tones from four receive antennas, combines them against
their channel estimates, and runs the EP inner loop (mixed-radix 2/3/4/5
transform, per-tone MMSE solve, inverse transform, 256-QAM moment matching,
damped cavity update) on four identical hardened engine partitions, one per
100 MHz carrier, with 80 SRAMs in all. Extrinsic LLRs go to the LDPC decoder
and its priors come back for the next outer iteration.

![Top level routed on the engine's views, run 31](runs/monrovia_eq_floorplan.png)

The picture is the top level's routed layout from run 31: the four engine
partitions in the corners, the spine with the prior buffers and strips A, B and
C between them, and the west and east edge strips at mid height.

**Not signed off.** The specification, model, RTL, testbench and both
levels' layouts to GDS exist, but timing, the engine's size and SLVT share,
the iteration budget and several sign-off checks are still open. Every open
item stands in `signoff/pending` with its figure. The engine's size is a
known reason for a later change of architecture.

The present layouts are engine run 17 and top run 31, the first with the
scheduler's grant rules (specification, Engine control, section Grants).
How each figure came about, pass by pass, is in the run table (*Runs*, in
`runs/`) and the run records beside it; the record of these layouts is
*Both levels, twelfth pass*.

## Targets and results

Every figure near a RAM rests on the abstract SRAM models and is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.678 ns, WNS >= 0 | engine -118.6 ps after the timing ECO (TNS -222.3 ns), -113.1 ps at sign-off (5,406 endpoints, TNS -200.5 ns); top -215.3 ps after the ECO, -238.5 ps at sign-off (1,444 endpoints, the unit reset register into the tone input at the west edge), -50.3 ps at TT | eq_engine 17; monrovia_eq 31 |
| Hold | >= 0 | engine +6.7 ps after the ECO (both corners in one session), met at every corner in both modes at sign-off; top +5.0 ps after the ECO (our script, both corners in one session), met at every corner in both modes at sign-off | eq_engine 17; monrovia_eq 31 |
| Router DRC | 0 | engine 0; top 0 | eq_engine 17; monrovia_eq 31 |
| Cells, engine partition | about 62,000, ceiling 124,000 | 347,297 synthesized | eq_engine 17 |
| Cells, top level | about 35,000, ceiling 70,000 | 64,947 synthesized (engines as black boxes) | monrovia_eq 31 |
| Inner iteration | at most 1.5M + 200 cycles | largest excess 1,219 over every pair of sizes and phase (1,500 beside 480); equal pairs at each size's own figure (264 at 1,536, 413 at 972, 503 at 1,296 the largest); 25 of the 38 sizes exceed 200 alone (212 to 268); excess run 1,058, workload 1,017; at two lanes no grant scheme meets 200 for 1,536 beside 432 (Design review, section Bound on the iteration excess) | `make eq_engine-excess` (pair sweep on the engine RTL); testbench runs excess and workload |
| Solve latency | at most 18 cycles | 18 | slot-engine unit bench |
| Moment matching and cavity update | at most 40 cycles | 23 (padded to 38) | moment-matching unit bench |
| SLVT share, routed | at most 28% | engine 36.5%; top 27.8% | eq_engine 17; monrovia_eq 31 (our script) |
| Channels between partitions | at most 10 um, plain | 9.96 um; 75 cells other than buffers placed in them (74 between u_engine0 and u_engine2, the unit reset register between u_engine1 and u_engine3) | monrovia_eq 31 (our floorplan check) |
| Outline | 2:1, fixed at RTL freeze | die 1,110.780 x 555.390 um; engine 436.158 x 272.700 um | specification, section RTL freeze and outline |
| Static IR drop | 0.5% engine, 1.5% top | top 1.26% (VDD, at a clock leaf buffer of the east edge strip) and 1.24% (VSS) with the engines' current spread over their M6 stripes (`make monrovia_eq-ir-spread`), each engine copy at engine run 16's measured 318.1 mW, since the engine's power has not run on engine run 17; the sign-off command's own IR run, which feeds each engine at the middle of each stripe, has not run on run 31 (6.53% at the engines' pins on top run 28); the engine's IR has not run on engine run 17 (0.67% on run 16) | monrovia_eq 31 |
| Testbench | every run passes | 12 of 12 runs pass at both levels (the sign-off bench check, 15 of 15 items at the engine and 16 of 16 at the top), among them excess, which holds each pair to its limit, weak_channel and status | sign-off bench check, run alone on this landing |
| Coverage | 90% of lines and branches | engine 99.8% and 98.0%; top 99.7% and 97.7% | sign-off coverage check, run alone on this landing |
| Mutants | 26 of 30 and 14 of 20 | engine 27 of 30 and 20 of 20; top 25 of 30 and 17 of 20 | sign-off mutants check, run alone on this landing |
| Equivalence of the routed netlist | proved | top proved, engines compared at their pins; engine proved (registers free, x of the RTL taken as any value, see tools/) | monrovia_eq 31, eq_engine 17 (CI trial of this landing) |
| Scan chains | 8 per engine, flushed | 8 per engine (7,542 flops each) and 8 top chains (7 on clk, 88 flops on reg_clk), all 40 flushed | eq_engine 17; monrovia_eq 31 (CI trial of this landing) |
| Four-state reset check | no control output unknown | passes at both levels | make xcheck, CI trial of this landing |
| Sign-off | SIGNOFF PASS at every level | not signed off; what ran is listed below | |

### Sign-off checks on the present layouts

Each group of the sign-off command ran alone with `--only`, on engine run 17
and top run 31:

- Engine run 17: slack failed on setup at SS, -113.1 ps (5,406 endpoints),
  and met at TT and FF; hold passed at every corner in both modes. Clocks
  passed (port register skew 25.3 ps at SS against 33.9 ps, clock slew
  26.0 ps at TT). Drc passed (3,172 s, 3 of 3 items) and lvs passed (657 s; the kit has no
  LVS deck, so metal and vias were traced to the cells' pins). The early
  checks on the placed engine passed (lock, placement, sdc, constrained,
  exceptions), and rebuilt passed on the committed views.
- Top run 31: slack failed on setup, -238.5 ps at SS (1,444 endpoints) and
  -50.3 ps at TT, and on the engine views' minimum period (-118.6 ps); hold
  passed at every corner in both modes. Clocks failed on port register skew
  (46.9 ps at SS against 33.9 ps, 43.8 ps at TT and 42.0 ps at FF, the LLR
  output registers at the east edge latest) and passed its other items. The
  IR with the engines' current spread over their stripes passed (1.26% on
  VDD, 1.24% on VSS). The early checks on the placed top passed (lock,
  placement, sdc, constrained, exceptions), the bench check passed run alone
  (16 of 16 items), and rebuilt passed on the committed views. Lvs passed
  (2,658 s; metal and vias traced to the cells' pins, the
  engines to their pins).
- Our own scripts on these layouts: the engine's floorplan check fails on
  utilization (64.5% against 66% +- 0.5), the top's on 75 cells other than
  buffers in the channels between the engines; the SLVT check fails at the
  engine (36.5%) and passes at the top (27.8%); the flow's slack script
  lists both levels' setup misses and finds hold met at both.
- Not run on these layouts: the top's drc (9,729 s on eight cores on top
  run 28), the sign-off command's own IR run at the top, the engine's power
  and IR, gatesim at both levels, the engine's electrical, parasitics,
  corners, sdc, constrained and exceptions in the timing group, the top's
  electrical, parasitics and corners, routing, grid and macros at both
  levels, and the logic group (size, structure, equiv, crossings, rtl) in
  the sign-off command at both levels; CI runs our own equivalence check
  of the routed netlists. No whole sign-off run was made at either level.

Flat timing across both levels (`make monrovia_eq-flat`, our own script) on
top run 31 and engine run 17: functional setup -215.8 ps at SS (24,143
endpoints, worst the prior store's SECDED decode and then the LLR output
register), the one-period bound on `scan_in` into the engines missed by
90.6 ps, and hold met at SS and FF in both modes.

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
twelfth pass, on the layouts of this landing with the bench as it was before
its slot 0 rounds (record: Both levels, twelfth pass). The build folder of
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
