# Monrovia-EQ

Monrovia-EQ is the expectation-propagation frequency-domain equalizer of a 5G
uplink baseband SoC, on ASAP7 at 1.475 GHz (0.678 ns, SS 0.63 V 100 C). It
takes DFT-spread OFDM tones from four receive antennas, combines them against
their channel estimates, and runs the EP inner loop (mixed-radix 2/3/4/5
transform, per-tone MMSE solve, inverse transform, 256-QAM moment matching,
damped cavity update) on four identical hardened engine partitions, one per
100 MHz carrier, with 80 SRAMs in all. Extrinsic LLRs go to the LDPC decoder
and its priors come back for the next outer iteration.

![Top level on a placeholder engine view, run 7](runs/monrovia_eq_floorplan.png)

The picture is the top level's routed layout from run 7, which used a
placeholder view of the engine partition.

**Not signed off.** This release is the trial netlist stage: the
specification, model, RTL and testbench exist, and the layout flow runs as far
as the table below says. Every open item stands in `signoff/pending` with its
figure.

## Targets and results

Figures are from the runs named, recorded in `runs/index.rst`. Every figure
near a RAM rests on the abstract SRAM models and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 0.678 ns, WNS >= 0 | engine -277 ps after routing; top -819 ps after routing on the engine's own views | eq_engine 6; monrovia_eq 8 |
| Hold, slow corner | >= 0 | engine +1.7 ps; top +0.96 ps | eq_engine 6; monrovia_eq 8 |
| Router DRC | 0 | engine 0; top 0 | eq_engine 6; monrovia_eq 8 |
| Cells, engine partition | about 62,000, ceiling 124,000 | 378,421 synthesized | first synthesis of the present RTL |
| Cells, top level | about 35,000, ceiling 70,000 | 61,282 synthesized (engines as black boxes) | top synthesis of the present RTL |
| Inner iteration | at most 1.5M + 200 cycles | largest excess 1,416 (1,536 beside 12); equal pairs 264 at 1,536 | testbench run test=workload |
| Solve latency | at most 18 cycles | 18 | slot-engine unit bench |
| Moment matching and cavity update | at most 40 cycles | 22 | moment-matching unit bench |
| Utilization at the floorplan | 66% | 66.0% (engine) | eq_engine 4 |
| SLVT share | at most 28% | 9.9% (engine) | eq_engine 4 |
| Channels between partitions | at most 10 um | 9.99 um (die 1,114 x 557 um) | monrovia_eq 8 |
| Static IR drop | 0.5% engine, 1.5% top | not run | |
| Testbench | every run passes | 5 of 6 runs pass; test=reset_transfer fails on acknowledge timing | sign-off bench check |
| Equivalence of the routed netlist | proved | no answer yet (exit 2) | eq_engine 5 |
| Sign-off | SIGNOFF PASS at every level | not run beyond lock, design and bench | |


## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels,
the flow at full size as far as it goes, the sign-off command's early checks on
each placed level, our floorplan and scan check, and the equivalence check.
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
