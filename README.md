# Monrovia-EQ

Monrovia-EQ is the expectation-propagation frequency-domain equalizer of a 5G
uplink baseband SoC, on ASAP7 at 1.475 GHz (0.678 ns, SS 0.63 V 100 C). It
takes DFT-spread OFDM tones from four receive antennas, combines them against
their channel estimates, and runs the EP inner loop (mixed-radix 2/3/4/5
transform, per-tone MMSE solve, inverse transform, 256-QAM moment matching,
damped cavity update) on four identical hardened engine partitions, one per
100 MHz carrier, with 80 SRAMs in all. Extrinsic LLRs go to the LDPC decoder
and its priors come back for the next outer iteration.

![Top level routed on the engine's views, run 74](runs/monrovia_eq_floorplan.png)

The picture is the top level's routed layout from run 74: the four engine
partitions in the corners, the spine with the prior buffers and strips A, B and
C between them, and the west and east edge strips at mid height.

**Not signed off.** The specification, model, RTL, testbench and both
levels' layouts to GDS exist, but timing, the engine's size, the iteration
budget and several sign-off checks are still open. Every open item stands
in `signoff/pending` with its figure. The engine's size is a known reason
for a later change of architecture.

The present layouts are engine run 22 and top run 74 (record: *Both
levels, sixteenth pass*, in `runs/`, beside the run table *Runs*). No ECO
script or metal change of an earlier layout was dropped for them.

## Targets and results

Every figure near a RAM rests on the abstract SRAM models and is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.678 ns, WNS >= 0 | engine -21.6 ps after the timing ECO (11 ends, the transform's twiddle exponents), -15.3 ps at SS in the sign-off command's slack sessions (9 of 123,960 endpoints, the same exponent registers), met at TT and FF; top -157.1 ps after the ECO (TNS -26.6 ns at the flow's final report, llr_tready into the LLR output queue), -181.2 ps at SS at sign-off (359 endpoints, a combiner path that repair routed through a gate at the die's west edge), -77.8 ps at TT and -28.1 ps at FF (prior_tdata[124]), output setup met, the engine views' minimum period -21.6 ps | eq_engine 22; monrovia_eq 74 |
| Hold | >= 0 | engine +9.0 ps after the ECO, met at every corner in both modes at sign-off; top +5.5 ps after the ECO, met at every corner in both modes at sign-off (+5.3 ps at FF) | eq_engine 22; monrovia_eq 74 |
| Router DRC | 0 | engine 0; top 0 | eq_engine 22; monrovia_eq 74 |
| Cells, engine partition | about 62,000, ceiling 124,000 | 364,275 synthesized | eq_engine 21 and 22 |
| Cells, top level | about 35,000, ceiling 70,000 | 65,442 synthesized (engines as black boxes) | monrovia_eq 74 |
| Inner iteration | at most 1.5M + 200 cycles | largest excess over every ordered pair of the 38 sizes and every phase 1,182 in outer iteration 0 and in later outer iterations (1,536 beside 900); equal pairs 264 at 1,536, 445 at 1,500 and 409 at 972 tones, up to 503 at 1,296; 25 of the 38 sizes exceed 200 alone (212 to 268); excess run 1,058, workload 990; at two lanes no grant scheme meets 200 for 1,536 beside 432 (Design review, section Bound on the iteration excess) | `make eq_engine-excess` (pair sweep on the engine RTL); testbench runs excess and workload |
| Four-carrier budget | slots no slower than before the grant rules | workload 44.13 slot-cycles a tone against 44.39, end 83,206 cycles against 87,805; workload_three (1,536, 1,500 and 240 tones on every engine) 45.71 against 45.83, end 85,944 against 87,859 | testbench run workload |
| Solve latency | at most 18 cycles | 18 | slot-engine unit bench |
| Moment matching and cavity update | at most 40 cycles | 23 (padded to 38) | moment-matching unit bench |
| SLVT share, routed | at most 28% | engine 27.9%; top 23.4% | eq_engine 22; monrovia_eq 74 (our script) |
| Channels between partitions | at most 10 um, plain | 9.96 um; no cell other than buffers and inverters in them | monrovia_eq 74 (our floorplan check) |
| Outline | 2:1, fixed at RTL freeze | die 1,110.780 x 555.390 um; engine 436.158 x 272.700 um | specification, section RTL freeze and outline |
| Static IR drop | 0.5% engine, 1.5% top | engine not measured on run 22 (its power check did not run, listed; 0.67% on engine run 16); top 5.755% on VDD and 6.532% on VSS in the sign-off command's own run, which joins each engine at the middle of each stripe (listed), and 0.80% and 0.74% with the engines' current spread over their stripes on top run 66 (`make monrovia_eq-ir-spread`, not finished on run 74 by landing); top power 1,402.0 mW | eq_engine 22; monrovia_eq 74 |
| Testbench | every run passes | every run passes at both levels | sign-off bench check |
| Coverage | 90% of lines and branches | 99.8% and 98.1% (engine), 99.8% and 98.2% (top) | sign-off coverage check (record: Both levels, sixteenth pass) |
| Mutants | 26 of 30 and 14 of 20 | engine 27 of 30 and 18 of 20; top 24 of 30 (listed) and 18 of 20 | sign-off mutants check (record: Both levels, sixteenth pass) |
| Equivalence of the routed netlist | proved | engine proved (registers free, x of the RTL taken as any value, see tools/); top proved, engines compared at their pins | eq_engine 22; monrovia_eq 74 |
| Scan chains | 8 per engine, flushed | 8 per engine (7,609 flops each) and 8 top chains (7 on clk, 88 flops on reg_clk), all 40 flushed | eq_engine 22; monrovia_eq 74 |
| Four-state reset check | no control output unknown | passes at both levels | make xcheck |
| Sign-off | SIGNOFF PASS at every level | not signed off; what ran is listed below | |

### Sign-off checks on the present layouts

Each group of the sign-off command ran alone with `--only`, on engine run
22 and top run 74 (record: Both levels, sixteenth pass). No whole run of
either level was made, for time.

- Engine run 22: lock, design, bench, coverage and mutants pass. In the
  logic group size fails (listed), structure and equivalence pass and frozen
  has nothing to judge; crossings passes, and the rtl check was
  stopped by the kernel for lack of memory (listed). The drc passes (1,963 s) and lvs passes (1,006 s), in one run, which the
  top's decks take as the engine's. In the layout group
  placement, macros, grid and routing (3,988 s) pass, and antenna has no
  rules in the kit. In the timing group corners and parasitics pass,
  slack fails on setup at SS alone (-15.3 ps, 9 endpoints, listed), and
  electrical fails on one input without a buffer (llr_ready, listed). The
  group's audit (clocks, sdc, constrained and exceptions on the routed
  engine) had not ended after 2 h 50 min at landing. The early checks on the placed engine
  (lock, placement, sdc, constrained, exceptions) pass. Power and IR did not
  run (listed).
  Gatesim did not run, for time.
- Top run 74: lock, design, bench and coverage pass, and mutants miss their
  bar (24 of 30, listed). In the timing group corners, parasitics,
  electrical, sdc, constrained and exceptions pass. Slack fails on setup
  (-181.2 ps at SS, -77.8 ps at TT, -28.1 ps at FF) and on the engine views'
  minimum period (-21.6 ps), all listed, with hold, output setup and output
  hold met at every corner. Clocks passes (port register skew 26.3 ps
  against 33.9 ps, clock slew 29.5 ps at TT) and fails only on its stale
  pending row, which is now removed. Placement, grid, macros and routing (2,340 s)
  pass, and antenna has no rules in the kit. Size, structure, equivalence, crossings and
  rtl pass. The lvs had not ended after an hour at landing.
  Power reads 1,402.0 mW, and
  the command's own IR run fails at the engines' pins (5.755% on VDD, 6.532%
  on VSS, listed). The early checks on the placed top pass. The drc (about five
  hours at this size) and gatesim did not run, for time.
- Our own scripts on these layouts: the floorplan check passes at both
  levels (65.6% at the engine, no logic in the top's channels), the SLVT
  check passes at both (27.9% and 23.4%), our equivalence check proves both
  routed netlists, the scan flush passes at both levels, and the four-state
  reset check, the bump check and the GDS check pass. Flat timing fails on
  setup (-156.9 ps at SS, -6.3 ps at FF, listed) and meets hold at both
  corners and the one-period bound on scan_in into the engines (+80.4 ps).
  The IR check with the engines' current spread had not ended at landing.

The sign-off command extracts vias with the kit's resistance, and the layout
tool's extraction, which the flow and its ECO use, gives them none. The flow
does not compensate for it, except by the timing ECO's hold margin on the
top's edge inputs, and it is listed as a weakness.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

CI runs the top's front checks beside the engine's layout and the engine's
equivalence check beside the top's layout, and deletes each level's stage
files that no later step reads once the level is routed. The CI run of the
fifteenth pass's landing passed in 5,959 s on eight threads. No clean-clone
trial was made on this pass's commit, whose excess run is longer (751,653
cycles against 634,367), so the mutants checks take longer too. The build
folder of such a run peaked at 13.6 GiB in the eleventh pass's trial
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
