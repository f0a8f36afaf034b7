# Monrovia-EQ

Monrovia-EQ is the expectation-propagation frequency-domain equalizer of a 5G
uplink baseband SoC, on ASAP7 at 1.475 GHz (0.678 ns, SS 0.63 V 100 C). It
takes DFT-spread OFDM tones from four receive antennas, combines them against
their channel estimates, and runs the EP inner loop (mixed-radix 2/3/4/5
transform, per-tone MMSE solve, inverse transform, 256-QAM moment matching,
damped cavity update) on four identical hardened engine partitions, one per
100 MHz carrier, with 80 SRAMs in all. Extrinsic LLRs go to the LDPC decoder
and its priors come back for the next outer iteration.

![Top level routed on the engine's views, run 9](runs/monrovia_eq_floorplan.png)

The picture is the top level's routed layout from run 9: the four engine
partitions in the corners, the spine with the prior buffers and strips A, B and
C between them, and the west and east edge strips at mid height.

**Not signed off.** The specification, model, RTL, testbench and both
levels' layouts to GDS exist, but timing, the engine's size, the iteration
budget and several sign-off checks are still open. Every open item stands in
`signoff/pending` with its figure. The RTL is not frozen: the engine's size
still needs an architecture change (specification, section Size).

## Targets and results

Figures are from the runs named, recorded in `runs/index.rst` and
`runs/second_pass.rst`. Every figure near a RAM rests on the abstract SRAM
models and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.678 ns, WNS >= 0 | engine -88 ps after routing; top -177 ps after routing on the engine's clocked views | eq_engine 7; monrovia_eq 9 |
| Hold, slow corner | >= 0 | engine -0.2 ps; top -1.7 ps | eq_engine 7; monrovia_eq 9 |
| Router DRC | 0 | engine 0; top 0 | eq_engine 7; monrovia_eq 9 |
| Cells, engine partition | about 62,000, ceiling 124,000 | 370,491 synthesized | eq_engine 7 |
| Cells, top level | about 35,000, ceiling 70,000 | 67,715 synthesized (engines as black boxes) | monrovia_eq 9 |
| Inner iteration | at most 1.5M + 200 cycles | largest excess 1,416 (1,536 beside 12); equal pairs 264 at 1,536 | testbench run test=workload |
| Solve latency | at most 18 cycles | 18 | slot-engine unit bench |
| Moment matching and cavity update | at most 40 cycles | 23 (padded to 38) | moment-matching unit bench |
| SLVT share | at most 28% | engine 17.2%; top 13.6% | eq_engine 7; monrovia_eq 9 (our script) |
| Channels between partitions | at most 10 um | 9.99 um | monrovia_eq 8 |
| Static IR drop | 0.5% engine, 1.5% top | top 2.28% (VDD) and 2.30% (VSS) from the sign-off command, at the bump points; engine not run | monrovia_eq 9 |
| Testbench | every run passes | 9 of 9 runs pass at both levels | sign-off bench check |
| Coverage | 90% of lines and branches | engine 99.3% and 96.7%; top 99.3% and 96.8% | sign-off coverage check |
| Mutants | 26 of 30 and 14 of 20 | engine 26 and 19; top 20 and 18 | sign-off mutants check |
| Equivalence of the routed netlist | proved | top proved, engines compared at their pins; engine no answer in 900 s | monrovia_eq 9; eq_engine 7 |
| Scan chains | 8 per engine, flushed | 8 of 7,400 or 7,401 flops per engine and 8 top chains (7 of about 2,500 on clk, 88 on reg_clk), all 40 flushed | eq_engine 7; monrovia_eq 9 |
| Four-state reset check | no control output unknown | passes at both levels | make xcheck |
| Sign-off | SIGNOFF PASS at every level | not signed off; what ran is listed below | |

### What the sign-off command has run

- Lock, design, bench, coverage and mutants at both levels, and `--early` on
  both placed levels, in CI.
- On the engine's layout of this pass: placement, grid and macros passed. The
  routing check ran out of memory on the engine of about 426,000 routed cells, and drc, lvs,
  the timing, power and IR checks and the function checks on netlists were
  not completed. On the layout of the first pass the timing group finished:
  functional setup -265 ps at the slow corner (the scan enable's paths, since
  mended in the constraints), hold +2.9 ps, and shift mode met setup and hold.
- The whole run on the top (run 9, with the engine's routed hand-off views)
  passed lock, design, size, placement, grid and equiv. Structure failed on
  25 unread inputs and crossings on the functional scan inputs and on a
  crossing entry for the shift mode; the configuration has been changed for
  both but not run again. The run was then stopped by the machine's memory
  (the command took 28 GB beside the CI trial), so gatesim,
  rtl, drc and lvs have no result at the top yet. A second run of the
  timing and layout groups passed power, macros, parasitics and corners. Its
  slack check failed with functional setup -200 ps and shift hold -27 ps, and
  its IR check with 2.28% and 2.30% static drop against 1.5%. That run had not
  reached the electrical and clock checks when this landing was made.

Flat timing across both levels (`make monrovia_eq-flat`, our own script) is
in `runs/second_pass.rst`.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It took 97 minutes in a clean-clone trial on four threads. It runs the
sign-off command's lock, design, bench, coverage and mutants
checks at both levels, the flow at full size through detailed routing, the
sign-off command's early checks on each placed level, our floorplan and scan
check, the equivalence check, the four-state reset check and the scan shift
simulation of both levels.
`make signoff` rebuilds every level from a clean checkout and runs the whole
sign-off. `build/` holds all output; it may be a link to a cache folder.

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
| `doc/` | specification, interface, floorplan, verification plan, review table |
| `runs/` | run table and run records |
| `scripts/` | our own checks |
