# Monrovia-EQ

Monrovia-EQ is the expectation-propagation frequency-domain equalizer of a 5G
uplink baseband SoC, on ASAP7 at 1.475 GHz (0.678 ns, SS 0.63 V 100 C). It
takes DFT-spread OFDM tones from four receive antennas, combines them against
their channel estimates, and runs the EP inner loop (mixed-radix 2/3/4/5
transform, per-tone MMSE solve, inverse transform, 256-QAM moment matching,
damped cavity update) on four identical hardened engine partitions, one per
100 MHz carrier, with 80 SRAMs in all. Extrinsic LLRs go to the LDPC decoder
and its priors come back for the next outer iteration.

![Top level routed on the engine's views, run 66](runs/monrovia_eq_floorplan.png)

The picture is the top level's routed layout from run 66: the four engine
partitions in the corners, the spine with the prior buffers and strips A, B and
C between them, and the west and east edge strips at mid height.

**Not signed off.** The specification, model, RTL, testbench and both
levels' layouts to GDS exist, but timing, the engine's size, the iteration
budget and several sign-off checks are still open. Every open item stands
in `signoff/pending` with its figure. The engine's size is a known reason
for a later change of architecture.

The present layouts are engine run 20 and top run 66 (record: *Both
levels, fourteenth pass*, in `runs/`, beside the run table *Runs*).

## Targets and results

Every figure near a RAM rests on the abstract SRAM models and is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.678 ns, WNS >= 0 | engine -2.2 ps after the timing ECO, -11.2 ps at SS in the sign-off command's slack sessions (12 of 123,956 endpoints, the prior read data inputs), met at TT and FF; top -128.8 ps after the ECO (TNS -31.8 ns at the flow's final report; the prior input's taken register into the prior buffer's storage, about 550 um in one cycle, and the LLR outputs), -129.7 ps at SS at sign-off (757 endpoints), -28.0 ps at TT, output setup -75.2 ps at SS, the engine views' minimum period -2.3 ps | eq_engine 20; monrovia_eq 66 |
| Hold | >= 0 | engine +8.6 ps after the ECO, met at every corner in both modes at sign-off (+8.1 ps at FF); top -29.0 ps after the ECO (both corners, 20 ps margin on the decoder inputs), -64.2 ps at FF at sign-off (157 endpoints, prior_tdata into its input register at the east edge, where setup at SS leaves no room) | eq_engine 20; monrovia_eq 66 |
| Router DRC | 0 | engine 0; top 0 | eq_engine 20; monrovia_eq 66 |
| Cells, engine partition | about 62,000, ceiling 124,000 | 371,416 synthesized | eq_engine 20 |
| Cells, top level | about 35,000, ceiling 70,000 | 67,249 synthesized (engines as black boxes) | monrovia_eq 66 |
| Inner iteration | at most 1.5M + 200 cycles | largest excess over every ordered pair of the 38 sizes and every phase 1,182 in outer iteration 0 and in later outer iterations (1,536 beside 900); equal pairs 264 at 1,536, 445 at 1,500 and 409 at 972 tones, up to 503 at 1,296; 25 of the 38 sizes exceed 200 alone (212 to 268); excess run 1,058, workload 990; at two lanes no grant scheme meets 200 for 1,536 beside 432 (Design review, section Bound on the iteration excess) | `make eq_engine-excess` (pair sweep on the engine RTL); testbench runs excess and workload |
| Four-carrier budget | slots no slower than before the grant rules | workload 44.13 slot-cycles a tone against 44.39, end 83,206 cycles against 87,805; workload_three (1,536, 1,500 and 240 tones on every engine) 45.71 against 45.83, end 85,944 against 87,859 | testbench run workload |
| Solve latency | at most 18 cycles | 18 | slot-engine unit bench |
| Moment matching and cavity update | at most 40 cycles | 23 (padded to 38) | moment-matching unit bench |
| SLVT share, routed | at most 28% | engine 27.9%; top 27.9% | eq_engine 20; monrovia_eq 66 (our script) |
| Channels between partitions | at most 10 um, plain | 9.96 um; no cell other than buffers and inverters in them | monrovia_eq 66 (our floorplan check) |
| Outline | 2:1, fixed at RTL freeze | die 1,110.780 x 555.390 um; engine 436.158 x 272.700 um | specification, section RTL freeze and outline |
| Static IR drop | 0.5% engine, 1.5% top | engine not measured on run 20 (its power check had no figure by landing; 0.67% on engine run 16, listed); top 0.80% on VDD and 0.74% on VSS with the engines' current spread over their stripes (`make monrovia_eq-ir-spread`), 5.755% and 6.532% in the sign-off command's own run, which joins each engine at the middle of each stripe (listed); top power 1,401.6 mW | eq_engine 20; monrovia_eq 66 |
| Testbench | every run passes | every run passes at both levels | sign-off bench check |
| Coverage | 90% of lines and branches | 99.8% and 98.1% (engine), 99.8% and 98.2% (top) | sign-off coverage check (record: Bench, fifteenth pass) |
| Mutants | 26 of 30 and 14 of 20 | engine 27 of 30 and 19 of 20; top 24 of 30 (listed) and 17 of 20 | sign-off mutants check (record: Bench, fifteenth pass) |
| Equivalence of the routed netlist | proved | engine proved (registers free, x of the RTL taken as any value, see tools/); top proved, engines compared at their pins | eq_engine 20; monrovia_eq 66 |
| Scan chains | 8 per engine, flushed | 8 per engine (7,608 and 7,609 flops) and 8 top chains (7 on clk, 88 flops on reg_clk), all 40 flushed | eq_engine 20; monrovia_eq 66 |
| Four-state reset check | no control output unknown | passes at both levels | make xcheck |
| Sign-off | SIGNOFF PASS at every level | not signed off; what ran is listed below | |

### Sign-off checks on the present layouts

Each group of the sign-off command ran alone with `--only`, on engine run
20 and top run 66 (record: Both levels, fourteenth pass):

- Engine run 20: lock, design, bench, coverage and mutants pass on this RTL
  and the present bench (record: Bench, fifteenth pass). In the logic group size fails (listed), structure, equivalence
  and crossings pass (the stale pending row for crossings is removed), and
  frozen has nothing to judge; the rtl check was stopped before its end
  (below). drc passes (2,177 s) and lvs passes (524 s), in one run, which
  the top's decks take as the engine's. In the timing group corners,
  parasitics and electrical pass and slack fails on setup at SS alone
  (-11.2 ps, 12 endpoints, listed); clocks, sdc, constrained and exceptions
  on the routed engine were stopped before the group's audit ended (below),
  and on the placed engine the early checks (lock, placement, sdc,
  constrained, exceptions) pass. Placement, macros, grid and routing (2,769 s) pass. Power had no figure by landing: the first run stopped when the kernel
  ended its netlist build for lack of memory, the second was stopped to
  leave memory for the top's lvs, and the third had not ended; IR needs
  it (both listed). Gatesim did not run. The rebuilt check passes.
- Top run 66: lock, design, bench and coverage pass and mutants miss their
  bar (24 of 30, listed) on this RTL and the present bench (record: Bench,
  fifteenth pass). Size, structure, equivalence, crossings and rtl pass. In the timing group corners, parasitics, electrical, sdc,
  constrained and exceptions pass; slack fails (setup -129.7 ps at SS,
  output setup -75.2 ps, hold -64.2 ps at FF, the engine views' minimum
  period -2.3 ps) and clocks fails (port register skew 106.2 ps at SS
  against 33.9 ps, the east edge's registers late; clock slew 81.6 ps at TT
  at the unit reset register's clock pin), all listed. Placement, grid and
  macros pass, antenna has no rules in the kit. Routing passes (1,622 s). Lvs passes (2,349
  s, the engines taken as checked by their own passing run). Power reads
  1,401.6 mW; the command's own IR run fails at the engines' pins (5.755%
  on VDD, 6.532% on VSS, listed), and with each engine stripe cut at the
  engine's own straps the same check passes (0.80% and 0.74%). The drc and gatesim did not run. The early checks on the
  placed top pass, and the rebuilt check passes.
- A memory guard of ours, meant to stop the engine's rtl check if memory
  ran short, named its target by an option that every sign-off run shares
  and stopped them all at once: the engine's timing, logic and deck runs
  and the top's timing run. The top's timing group and the engine's decks
  were run again whole; the engine's rtl check and timing audit were not,
  for time. The kernel stopped the top's first routing check and the
  engine's first power run for lack of memory.
- Our own scripts on these layouts: the floorplan check passes at both
  levels (66.2% at the engine; no logic in the top's channels), the SLVT
  check passes at both (27.9% and 27.9%), our equivalence check proves both
  routed netlists, the scan flush passes at both levels, and the four-state
  reset check, the bump check, the GDS check and both levels' floorplan
  checks on their bad inputs pass. Flat timing fails (functional setup
  -128.5 ps at SS, the one-period bound on scan_in into the engines -152.8
  ps, hold -31.2 ps at FF; listed).

The sign-off command extracts vias with the kit's resistance, and the layout
tool's extraction, which the flow and its ECO use, gives them none. The flow
does not compensate for it, except by the timing ECO's hold margin on the
decoder's inputs at the top, and it is listed as a weakness.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

CI runs the top's front checks beside the engine's layout and the engine's
equivalence check beside the top's layout, and deletes each level's stage
files that no later step reads once the level is routed. A clean-clone trial
with an empty HOME passed in 62 minutes (3,710 s) on eight threads in the
twelfth pass (record: Both levels, twelfth pass). The CI run of the
thirteenth pass failed because the machine's disk was full (the engine's
floorplan could not write its database); the CI run of the fourteenth
pass's landing passed in 3,292 s, and a clean-clone trial with an empty
HOME on the fifteenth pass's commit passed in 5,991 s (record: Bench,
fifteenth pass). The
build folder of such a run peaked at 13.6 GiB in the eleventh pass's trial
(record: Both levels, eleventh pass), and a CI run needs that much free
disk.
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
