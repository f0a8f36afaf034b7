Monrovia-EQ verification
========================

The top-level testbench, ``monrovia_eq_tb`` in ``tb/monrovia_eq_tb.sv``,
drives one ``monrovia_eq`` (instance ``dut``) through its ports alone, in the
roles of the front end, the LDPC decoder and the L1 controller. It was written
from *Monrovia-EQ specification* and *Monrovia-EQ interface*, not from the
RTL. Expected LLRs come from the system model, ``model/system.py``, which
takes each allocation from transmitted bits through the channel, the
combiner and the EP loop, bit for bit with the unit models of ``model/``.
The model of the 256x128 RAM, ``tb/sram_256x128_checks.sv``, also checks
the pins of every engine memory against what the bench has seen at the ports
(see Memory pin checks).

Model and vectors
-----------------

The inputs that we write ourselves are in ``tests/cases/``, one JSON file per
case. A case lists its allocations in the order the front end offers their
descriptors (carrier, M, tag, inner and outer iterations, seed), with the SNR,
channel and decoder reliability of the case.

For each allocation the model:

- draws the bits from the allocation's seed, maps them to 256-QAM points and
  transforms them with the transform model;
- passes the tones through a Rayleigh channel of a few taps per antenna and
  adds noise for the SNR, in floating point;
- quantizes estimates and samples to Q1.15 at the scale of the interface
  (one constellation unit at unit gain is 2048) and writes the noise field as
  ``round(p * 2**20)``;
- replaces the estimates and samples of the tones that the allocation lists
  under ``saturating_tones`` with the words that saturate the combiner's
  output (below);
- runs the combiner and the EP loop in the pass order of the specification,
  section Engine control;
- turns each LLR set that is not final into the next prior set with a
  decoder stand-in.

The decoder stand-in adds the case's reliability ``r`` to each extrinsic LLR
in the direction of the transmitted bit and saturates to -7..7. It stands for
a decoder that makes progress, so each outer iteration sees new priors. Each
outer iteration takes the damping that is in force when its passes Y start
(0x6000 unless the case gives a list).

The combiner's sums reach +32,768 after rounding, which saturates to
32,767, but never -32,769: over all inputs the real sum lies in
[-2**33 + 2**18, 2**33] and the imaginary sum in [-2**33 + 2**17,
2**33 - 2**17], and z is the sum plus 2**17, shifted right by 18. Only
estimates and samples at or next to full scale on all four antennas saturate
a part, so drawn channels almost never do. Under ``"saturating_tones":
{"z_i": [...], "z_q": [...]}`` the model sets every antenna of a listed tone
to the words of ``SATURATING_WORDS`` in ``model/system.py``:

- ``z_i``: h = y = (-32,768, -32,768), a real sum of 2**33 (z_i saturates
  to 32,767) and z_q = 0;
- ``z_q``: h = (-32,768, -32,768) and y = (32,767, -32,768), an imaginary
  sum of 2**33 - 2**17 (z_q saturates to 32,767) and z_i = 1.

The gain of both words is 32,768. The arm that saturates to -32,768 is never
taken in either part.

Case weak_channel (channel kind ``weak``, ``model/weak_channel.py``) is drawn
differently, to test the solve where the channel is weak:

- the symbols go through a floating-point unitary DFT instead of the
  transform model;
- each antenna has its own channel of one to four taps with an exponential
  delay profile, scaled to an rms gain of exactly 0.1, so estimates are near
  3,300 LSB and samples near 2,700 LSB rms;
- noise is 30 dB below the signal on every antenna, and no estimate or
  sample may reach full scale.

The generator then runs a floating-point per-tone LMMSE on the same
quantized estimates and samples, removes the mean bias of the tones after the
inverse DFT and slices each dimension to the nearest PAM point. It stops with
an error if any bit differs from the bit sent, so the case is one that an
MMSE solve decodes without error. It writes the sent bits for the bench.

``python3 model/gen_cases.py [NAME ...]`` (or ``make vectors``) writes
``tb/vectors/NAME_*.hex`` for every case, or for those named. The workload
case takes about a minute.

.. list-table::
   :header-rows: 1

   * - File
     - One line per
     - Contents
   * - ``NAME_desc.hex``
     - descriptor
     - ``desc_data`` in offer order
   * - ``NAME_index.hex``
     - descriptor
     - refused flag and the first tone, LLR and prior beat of the allocation,
       after a first line of totals
   * - ``NAME_tone.hex``
     - tone beat
     - ``tone_tlast``, ``tone_tuser``, ``tone_tdata``
   * - ``NAME_llr.hex``
     - expected LLR beat
     - ``llr_tlast``, ``llr_tuser``, ``llr_tdata``, grouped by allocation
   * - ``NAME_prior.hex``
     - prior beat
     - ``prior_tlast``, ``prior_tuser``, ``prior_tdata``, grouped by
       allocation
   * - ``NAME_bits.hex``
     - expected LLR beat (case weak_channel)
     - the bit sent for each LLR, in bit 0 of the LLR's nibble

The vectors are committed so that the bench runs without Python. They total
about 10.9 MB.

How the bench works
-------------------

The front end offers descriptors in case order, one at a time. By default it
interleaves carriers: it offers the first descriptor that has not been sent
and whose carrier has fewer than two allocations in flight, keeping the
order within a carrier. In strict mode it offers them in case order,
whatever the carrier. A run can hold back every descriptor from a given one
on, or offer a descriptor a given number of cycles after the first tone beat
of the one before it. Tone beats follow in the order the descriptors were
taken, at one beat a cycle unless a run adds gaps.

The decoder stand-in takes every LLR beat and compares it with the next
expected beat of the allocation that has its tag, including ``llr_tuser``
and ``llr_tlast``. Sets of different engines may arrive in any order, so
each tag is followed on its own. When the last beat of a set that is not
final has been taken, the prior set for it is queued, and it is offered from
the next cycle on, or after the run's delay for that carrier. Prior sets go
out whole, one after another.

Sequences drive inputs after the clock edge (a quarter period for ``clk``,
2.0 ns for ``reg_clk``), and every output is sampled at the rising edge. The
``reg_clk`` phase against ``clk`` depends on ``+seed``. The clock period comes
from ``+period_ns``.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

- Every LLR beat outside a core reset equals the model's, in order per tag,
  and no beat of another set appears inside a set.
- An LLR beat does not change while ``llr_tready`` is low.
- At the end, every LLR beat and every prior beat has been transferred.
- ``prior_tready`` is never low for more than M/LANES + 12 cycles in a row
  while a beat waits, with M the largest size of the run (780 cycles for
  1,536 and two lanes).
- At the end of a run with traffic, ``ECC_CORRECTED`` and ``ECC_ERASED`` are
  0, and ``DESC_REJECTED`` and ``PRIOR_DROPPED`` hold the counts of the run.
- Every register access outside a reset is acknowledged in cycle 4 or 5 of
  the access, for exactly one cycle and only while ``reg_req`` is high, with ``reg_rdata`` = 0
  on a write. ``reg_rdata`` does not change between accesses.
- After a stop of 1,000 cycles or more with ``llr_tready`` then held high,
  at least 13 LLR beats come in consecutive cycles and the gap after them is
  at most three cycles, unless the set ends first (interface, section LLRs).
  These bounds are what the RTL gives (13 to 15 beats, then a gap of three
  cycles), with no margin, so a change of the LLR merge's credit or queue
  depth must revisit them.
- A watchdog in ``clk`` cycles ends every run.

Reset timing is counted as in the interface, in rising edges from the first
edge that samples the reset pin at its new level (edge 0). Whenever
``rst_n`` is applied:

- ``desc_ready``, ``tone_tready``, ``prior_tready`` and ``llr_tvalid`` are 0,
  and ``llr_tuser`` and ``llr_tlast`` are 0, from edge 4 after the fall to
  edge 19 after the rise;
- ``desc_ready`` and ``prior_tready`` are first high from edge 20 after the
  rise;
- ``tone_tready`` stays 0 after the rise until a descriptor has been taken.

Whenever ``reg_rst_n`` is applied, ``reg_ack`` and ``reg_rdata`` are 0 from
``reg_clk`` edge 4 after the fall to edge 3 after the rise.

Memory pin checks
~~~~~~~~~~~~~~~~~

No port shows an engine memory that is enabled without need, or the unused
bits of an observation word, so ``tb/sram_256x128_checks.sv`` checks them at
the memory pins. It replaces the kit's model of ``fakeram_256x128`` and reads
and writes as that model does. It finds its engine, slot and kind from its
instance name (``u_engineK``, ``u_xformS``, ``u_obsN``), which is the same in
the RTL and in flattened netlists. The bench passes it two facts through the
package ``monrovia_eq_tb_state``: whether the core is out of reset, and which
slots wait for priors. It reports through the same package, and every report
is an error of the run.

- While a slot waits for priors, every memory of its slot engine has
  ``ce_in`` low (specification, section Partition ports). The bench counts
  the wait from 16 cycles after the last beat of a set that is not final,
  since the engine may end the set after that beat, to the last beat of its
  priors. It gives slots lowest free first, and a descriptor taken while
  both slots of its engine are held gets the first slot to free.
- Each half of a word written to an observation store either equals the word
  read in the cycle before or has bits 63:48 zero (specification, section
  Partition ports). The merge of a tone reads the word in the cycle before
  its write, so the half that it keeps is not judged.

Both sign-off configurations name the file as the model of
``fakeram_256x128``, as they do for ``tb/prior_ram_errors.sv``. With the
kit's own model in its place these checks are absent and the bench still
passes.

Iteration statistics
~~~~~~~~~~~~~~~~~~~~

At the end of the traffic runs the bench reads ``ITER_CYCLES0``,
``ITER_CYCLES1``, ``MAX_EXCESS`` and ``ITER_COUNT`` of every engine and holds
them to what the ports showed:

- ``ITER_COUNT`` is the sum of (Ni - 1) * No over the engine's allocations;
- an outer iteration is bounded at the ports by the last tone beat (outer
  iteration 0) or the last prior beat, and by the first beat of its LLR set.
  ``MAX_EXCESS`` is at most the largest such span less 3M/2;
- for each slot, ``ITER_CYCLES`` lies between M and the span of the last
  outer iteration of the slot's last allocation, and ``MAX_EXCESS`` is at
  least ``ITER_CYCLES`` less 3M/2. Slots are assigned as the interface
  states, lowest free slot first.

Runs
----

Every run is one plusarg set. ``+case=NAME`` takes the vectors of another
case, and ``+seed=N`` (default 1) sets the random choices. All runs end with
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checks beyond the common ones
     - Covers
   * - ``+test=workload``
     - Case workload. Four carriers in sustained traffic, four inner and four
       outer iterations: equal pairs 1,536, 1,500 and 972 on carriers 0 to 2,
       the unequal pair 1,536 with 12 on carrier 3, then two more 12-tone
       allocations and a 768 on carrier 3 beside the 1,536. Then case
       workload_three: 1,536, 1,500 and 240 tones on every carrier, four inner
       and four outer iterations, offered by size (every carrier's 1,536
       first), with each prior set written 100 cycles after its LLR set and
       ``STATS_CLEAR`` of every engine before it.
     - Tone beats of other carriers are taken while an engine is full and its
       next descriptor waits. Prints ``FIGURE iteration_excess_cycles`` (the
       largest ``MAX_EXCESS``), ``FIGURE cycles`` (first descriptor to last
       LLR beat) and the slot time of each allocation, from its first tone
       beat to the last beat of its final LLR set, against the four-carrier
       budget of the specification. Fails when the slots are held more than
       44.39 cycles a tone on average or when ``FIGURE cycles`` exceeds
       87,805. In workload_three the slot time runs from the acceptance of
       each descriptor, and the run fails above 45.83 cycles a tone or when
       the last LLR beat comes more than 87,859 cycles after the first
       descriptor. The figures of workload_three are printed but are not
       ``FIGURE`` lines.
     - throughput, activity for power, review cases R1 to R4
   * - ``+test=resets``
     - Case resets, small allocations on all carriers. The register-port reset
       alone, then the core reset alone, then both, each at its minimum
       length at a random cycle of the traffic (from ``+seed``) and of a
       register access.
     - The rules of the interface, section Resets, for the access in flight.
       After a register-port reset a read raised in the cycle of the rise is
       taken at edge 4 and acknowledged in cycle 4 or 5 counted from there,
       and the traffic completes. After a core reset the first descriptor and
       a prior beat of an unknown tag, both offered from edge 20 after the
       rise, are taken at once, and the whole case runs again and matches.
       ``PRIOR_DROPPED`` is then 1.
     - interface, section Resets
   * - ``+test=reset_transfer``
     - No traffic. The core reset at every ``clk`` cycle from the rise of a
       request to seven ``reg_clk`` cycles later, the register-port reset and
       both resets at every ``reg_clk`` cycle 0 to 6 of an access, each for a
       read and for a write of ``SCRATCH``.
     - Core reset: an acknowledge in reset returns the value from before it
       and leaves ``SCRATCH`` at its reset value, and a later one comes
       within 8 ``reg_clk`` cycles of the rise with the result from after it.
       Register-port reset: the access in flight is never acknowledged, the
       next one is taken at edge 4 after the rise and acknowledged with the
       normal timing, and ``SCRATCH`` holds the old or the written value.
       Both: the next access is acknowledged only after ``rst_n`` rose,
       within 8 ``reg_clk`` cycles, and reads 0.
     - interface, section Resets
   * - ``+test=backpressure``
     - Case backpressure. ``llr_tready`` high in 35% of the cycles, with one
       stop of 2,500 cycles once 20 beats have gone, and gaps in 25% of the
       tone cycles. Each engine whose beats did not follow that stop then
       gets a stop of 1,100 cycles inside a set with 26 beats or more to go.
       After each stop ``llr_tready`` is high for 26 cycles. Then case slots:
       both slots of every engine busy (M = 96 on carriers 0 and 2, 288 on
       carriers 1 and 3), run twice with ``llr_tready`` high in 5% and then
       7% of the cycles.
     - All LLR beats match after the stalls. The beats after a stop are
       checked for every engine.
     - review case R5, interface section Back-pressure
   * - ``+test=late_priors``
     - Case backpressure (the default of this run), in strict order, with the priors of carrier 2 held for
       2,000 cycles each time. The third allocation of carrier 0 is offered
       before the second of carrier 1.
     - ``STATUS`` and ``SLOT_STATE`` show engine 2 waiting. Other engines send
       LLR beats while it waits. The third descriptor of carrier 0 gets tones
       only after a slot of engine 0 has freed, and the descriptor behind it
       is not taken before then.
     - review cases R4 and R5, head of line under Requests that meet
   * - ``+test=registers``
     - Case registers: four refused descriptors (M of 13, 0, 1,620 and 2,047)
       among two small allocations.
     - Reset values of every register. Writes to read-only registers,
       unlisted addresses and the reserved engine words 0x10 to 0x14 have no
       effect. ``SCRATCH`` read-back, back-to-back accesses, byte address bits
       1:0 ignored. ``DAMPING`` of one engine leaves the others alone.
       ``DAMPING`` of engine 1 is written while its allocation waits for
       priors, and the model uses the new value from the next outer
       iteration on. Two extra prior beats after a full set and three beats of
       an unknown tag are dropped and counted. ``COUNTER_CLEAR`` clears only
       the counters whose bits are set, ``STATS_CLEAR`` only its own engine.
     - interface, sections Registers and Requests that meet
   * - ``+test=sizes``
     - Case sizes. The 23 NR sizes that no other case uses: equal pairs at
       24, 48, 216 and 288, and unequal pairs beside 1,152 to 1,440.
       ``STATS_CLEAR`` of engine 2 in mid-traffic.
     - Every LLR beat. The iteration statistics of engine 2 are held to a
       lower and an upper bound, since the clear falls inside an iteration.
     - transform sizes at the ports, ``STATS_CLEAR`` in traffic
   * - ``+test=extremes``
     - Case extremes. Estimates and samples at full scale, SNR from -8 to
       90 dB, priors of reliability 1 to 7, ``DAMPING`` of 0x8000, 0xFFFF,
       0x0200 and 0x7FFF. Six tones saturate the combiner's output: tones 0
       and 61 (z_i) and 30 and 119 (z_q) of the first allocation (carrier 0,
       120 tones), tones 5 (z_i) and 17 (z_q) of the last (carrier 3, 24
       tones).
     - Every LLR beat.
     - saturation and clamps in the datapath
   * - ``+test=ecc``
     - Case ecc, with ``+prior_single_word=1027 +prior_double_word=5``. The
       prior RAM model ``tb/prior_ram_errors.sv`` flips one data bit of the
       first word and a data and a check bit of the second, in every prior
       buffer.
     - Every LLR beat, with the double-error symbols taken as zero priors
       (erasures). ``ECC_CORRECTED`` and ``ECC_ERASED`` are exactly 48 each,
       and each clear bit of ``COUNTER_CLEAR`` clears only its counter.
     - review case R6, interface section Prior storage errors
   * - ``+test=weak_channel``
     - Case weak_channel. One allocation on each carrier (M = 96, 144, 192
       and 300), four inner iterations and one outer, on a weak channel with
       noise 30 dB below the signal (see Model and vectors).
     - Every LLR beat. The hard decision of every LLR of the final sets (its
       sign bit, so a zero LLR counts as bit value 0) equals the bit sent.
     - the per-tone MMSE solve of the specification, section EP arithmetic
   * - ``+test=status``
     - Case status, in strict order with ``llr_tready`` held low. One
       allocation of 48 tones (one inner and one outer iteration) on each
       carrier in turn, then one of two outer iterations on carrier 1 whose
       priors are held back.
     - While each final set waits at ``llr_``, 200 back-to-back ``STATUS``
       reads show its slot busy and nothing else. Once ``llr_tready`` rises,
       a read raised more than 4 cycles after the last beat shows every slot
       free. Before the first set of the second allocation has left, the slot
       shows busy and not waiting. After that, while the priors are held, it
       shows busy and waiting, and a read raised more than 28 cycles after the
       last prior beat shows no wait bit.
     - interface, sections One allocation, Decoder contract and Registers
   * - ``+test=excess``
     - Cases excess_unequal, excess_mixed, excess_equal,
       excess_equal_rotated and excess_slot0, four inner and one outer
       iteration, then case excess_outer, all in strict order with tones at
       one beat a cycle. Twelve rounds of
       one pair an engine, with ``STATS_CLEAR`` of every engine before
       each: 1,536 with 432, 600, 648 and 768 back to back, then 1,536 with
       1,536 (second offered 5,000 cycles after the first tone beat of the
       first), 972 with 972 and 972 with 324 back to back and 1,536 with 432
       at 3,393, then the unequal pairs three more times at 3,714, 4,356 and
       4,998, each engine at each offset once; then 1,536, 1,500 and 972 each
       twice and 1,296 with 324, back to back and at three offsets a quarter
       of an iteration apart, and the same pairs on other engines back to
       back and at two offsets. Then, on each engine, a small allocation
       (12, 96, 288 or 600 tones) and 1,536 tones twice, the second offered
       4,356 to 5,000 cycles after the first, so that it takes slot 0 while
       the first iterates in slot 1; ``STATS_CLEAR`` follows the small
       allocation's end. Then three delay rounds of case excess_outer, with
       ``STATS_CLEAR`` of every engine before each, in which the decoder
       stand-in answers each engine's LLR sets after a delay of its own
       (Delay rounds below). Last, the three pairs of case excess_held, each
       alone on its engine with ``STATS_CLEAR`` before it (Held pass YFINAL
       below).
     - The iteration statistics of every round, and each engine's
       ``MAX_EXCESS`` against the largest excess that the design listed
       before its grant rules: 264 for two 1,536-tone allocations, 1,002 for
       two of 1,500, 420 for two of 972 and 1,416 for any other pair. Equal
       pairs of the other sizes in the specification's table of equal pairs
       are held to the larger of its two figures for the size (503 at
       1,296). For
       two allocations of one size, the second LLR set follows the first by
       at most the difference of their loads' ends and 1.5M + 300 cycles,
       since the second slot's first pass X waits for at most one inner
       iteration of the first. Prints
       each pair's offset, the cycles between the ends of its two loads, its
       ``MAX_EXCESS`` and limit, for each delay round each engine's delay
       and the largest extra wait of a prior set beyond it, and
       ``FIGURE iteration_excess_cycles``, the largest ``MAX_EXCESS`` of all
       rounds. The bound of 200 is held by the sign-off goals, not by the
       run.
     - throughput of the requirements for unequal and equal pairs at
       several phases, and for equal pairs in later outer iterations

In ``status`` a read samples ``STATUS`` after its request rises and before
its acknowledge, so a read that straddles the last beat may show either
value. The margin of 4 cycles is one cycle for the slot to free, one for
``STATUS``, which shows the slot state one cycle late, and two to spare, and
the register crossing adds more. Priors-written reaches the engine at most 24
cycles after the last prior beat, so the wait bit has 28.

In ``excess`` the offsets are counted from the first tone beat of the first
allocation, so that the tone loads of other engines do not move them. A
1,536-tone load ends 3,072 cycles after its first beat, and the three swept
offsets add a quarter, a half and three quarters of the 2,568 cycles of its
iteration. In the rounds of equal pairs each engine's offsets step by a
quarter of its own size's iteration from the end of the first load, and
excess_equal_rotated puts each pair on another engine, so that every engine
runs an equal pair.

The sign-off command takes ``FIGURE iteration_excess_cycles`` of the
workload run as ``bench_iteration_excess_cycles``, which the locked goal
holds to 200, and the largest over all runs as
``bench_max_iteration_excess_cycles``. The sign-off configuration of the top
holds that second figure to the same 200, so the pairs of ``excess`` count
against the bound as well. A run passes or fails on its own checks, and
a miss of the bound is reported by the goals check.

The workload's bounds of 44.39 cycles a tone and 87,805 cycles are what the
scheduler gave before its grant rules, so that grants which cut the
iteration excess cannot cost throughput. The slot time is compared as
printed, to two places, because that scheduler's 459,209 slot-cycles for
10,344 tones came out two cycles longer in Verilator.

Case workload_three holds the same rule for three allocations an engine.
The 240-tone descriptors are offered only once a slot of their engine is
free, so their slot time is counted from acceptance, not from the first tone
beat. The scheduler before its grant rules held the slots 600,531 cycles for
13,104 tones (45.83 a tone) and gave the last LLR beat 87,858 or 87,859
cycles after the first descriptor, depending on the seed. We take the later
end as the bound. The decoder stand-in offers each set's first prior beat one
cycle after the delay it is given, so the run gives it 99 cycles.

The bench holds workload_three at a delay of 100 cycles alone. Runs by hand
of the same case with the decoder answering after 300, 700 and 1,500
cycles held the slots 0.9%, 1.2% and 2.0% longer than the scheduler before
its grant rules (0.5% shorter at 0). This is a known weakness of the grant
rules, and the bench does not hold those delays.

The DAMPING write in ``registers`` is made while the slot waits for priors, so
the pass Y that first samples it is known. A write at any other time is
allowed by the interface to land on either side of a pass, and the bench then
could not predict the LLRs.

Delay rounds
~~~~~~~~~~~~

In case excess_outer each engine runs two allocations of one size, offered
back to back. The decoder delay sets where the second slot's repeated pass Y
falls against the first slot's measured iterations. Each engine has a delay
of its own in each round, and over the three rounds the delays of an engine
span most of 0 to 1.5M + 300 cycles. A prior set is offered its engine's delay
after the last beat of the LLR set that it answers. It can leave later while
the prior stream carries another engine's set, so the delay is approximate,
and the bench prints the largest extra wait.

.. list-table::
   :header-rows: 1

   * - Engine
     - Allocations (inner and outer iterations)
     - Delay, rounds 0, 1 and 2 (cycles)
     - Limit
   * - 0
     - 1,536 (4 and 3), then 1,536 (1 and 3)
     - 2,000, 1,100, 0
     - 264
   * - 1
     - 1,500 (4 and 3), then 1,500 (1 and 3)
     - 1,140, 510, 2,550
     - 1,002
   * - 2
     - 1,536 (4 and 2), twice
     - 1,300, 0, 2,600
     - 264
   * - 3
     - 972 (4 and 3), then 972 (1 and 3)
     - 0, 1,600, 800
     - 420

The second allocation of engines 0, 1 and 3 has one inner iteration, so it
has no measured iteration of its own. In each outer iteration it only loads
or repeats pass Y, solves once and sends its set, and these passes fall
among the first slot's measured iterations.

Held pass YFINAL
~~~~~~~~~~~~~~~~

In case excess_held a pass YFINAL that is held for one slot of an equal pair
meets the first pass X of the other slot's next outer iteration. Each pair
runs alone, with no traffic on the other engines, because another engine's
tones or prior sets would move the alignment. Tones come at one beat a
cycle. The second descriptor is offered back to back or a given number of
cycles after the first load ends (2M cycles after its first beat). Each
prior set starts the given delay after the last beat of the LLR set that it
answers. ``MAX_EXCESS`` is read once both allocations are done and held to
the equal-pair figure of the size.

.. list-table::
   :header-rows: 1

   * - Engine
     - Allocations (inner and outer iterations)
     - Second offer
     - Decoder delay (cycles)
     - Limit
   * - 3
     - 972 (3 and 2), then 972 (4 and 3)
     - 2,328 cycles after the first load ends
     - 1,769
     - 420
   * - 1
     - 972 (2 and 3), then 972 (5 and 2)
     - back to back
     - 2,556
     - 420
   * - 2
     - 1,296 (2 and 3), then 1,296 (4 and 3)
     - back to back
     - 985
     - 503

The alignments must be kept exactly. Without the rule that no held pass
starts in the cycle after the other slot begins a pass, the three pairs give
691, 691 and 864, and one cycle of delay or offer either way gives 413 or
503. With it they give 413, 413 and 503.

The pair bench swept the decoder delay over 0 to 3,000 cycles for the three
structures of the table (31,821 cases): at every cycle for 972 and 1,296
tones, and every third or fifth cycle for 576, 648, 768, 1,152 and 1,500.
No equal pair exceeded its figure. The largest were 385 at 576, 393 at 648,
431 at 768, 413 at 972, 387 at 1,152, 503 at 1,296 and 443 at 1,500.

Running
-------

The sign-off command builds the bench in Verilator (``--binary --timing``) and
runs every plusarg set from the project root. By hand, the file list is the
RTL with its packages first, the RAM models ``tb/unit/prior_ram_model.sv`` and
``tb/sram_256x128_checks.sv``, a model of the kit's clock-gate cell
(``ICGx1_ASAP7_75t_R``) and the bench::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 \
        --top-module monrovia_eq_tb -Mdir build/bench/obj -f FILES
    build/bench/obj/Vmonrovia_eq_tb +test=resets +seed=3 +period_ns=0.678

``+max_errors=N`` raises the number of errors after which a run stops (20).
The same file list runs in the four-state simulator (see tools/).

The vectors follow the unit models. Whenever ``model/`` changes, run
``python3 model/gen_cases.py`` again and commit the new vectors with it.

Results
-------

We ran the twelve runs in Verilator 5.046 on this RTL, with the committed
vectors, through the sign-off command's bench check of the engine, which runs
the bench on the top with the four engines as its instances and
``tb/sram_256x128_checks.sv`` as the model of ``fakeram_256x128`` (see Memory
pin checks). ``+seed`` was 1 and ``+period_ns`` 0.678. The top's bench check
ran on this RTL and these vectors too, and all twelve runs passed. The
``extremes`` run on these vectors also passed in the four-state simulator
with the checking RAM model (9,308 cycles). On earlier RTL the first nine runs also passed by
hand in Verilator from a start of ones and from random starts at seeds 2 and
7, and in the four-state simulator with the checking RAM model. These have
not been repeated on this RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Notes
   * - ``workload``
     - pass
     - slots held 44.13 cycles a tone against 44.39; last LLR beat 83,206
       cycles after the first descriptor (bound 87,805); all 10,344 LLR beats
       equal to the model, longest ``prior_tready`` stall 769 cycles (bound
       780). In workload_three the slots are held 45.71 cycles a tone from
       acceptance against 45.83, the last LLR beat comes at 85,944 cycles
       (bound 87,859) and ``MAX_EXCESS`` is 728 on every engine
   * - ``resets``
     - pass
     - all LLR beats equal after every reset
   * - ``reset_transfer``
     - pass
     - every acknowledge within the interface's cycles
   * - ``backpressure``
     - pass
     - longest ``prior_tready`` stall 1 cycle (bound 252). The beats after a
       stop were checked once for each engine.
   * - ``late_priors``
     - pass
     - 357 LLR beats of other engines while engine 2 waited
   * - ``registers``
     - pass
     -
   * - ``sizes``
     - pass
     - all LLR beats equal, 23 further NR sizes
   * - ``extremes``
     - pass
     - all LLR beats equal
   * - ``ecc``
     - pass
     - 48 corrected and 48 erased words, LLRs with the erasures equal
   * - ``weak_channel``
     - pass
     - all 183 LLR beats equal to the model, none of the 5,856 hard
       decisions wrong
   * - ``status``
     - pass
     - every ``STATUS`` read as expected, all LLR beats equal
   * - ``excess``
     - pass
     - 751,653 cycles, all LLR beats equal to the model, largest
       ``MAX_EXCESS`` 1,058, every pair and delay round within its limits.
       The held-YFINAL pairs give 413, 413 and 503

Every run passes on this RTL, in the sign-off command's bench check at both
levels.

On a loaded machine with one thread the twelve runs took 63 s in the bench
check, over the 40 s that the check advises (a note of the check, not a
failure). ``excess`` is the longest run at about 40 s, and ``workload``
takes about 9 s.

.. list-table::
   :header-rows: 1

   * - Engine pair (tones)
     - Second descriptor offered at
     - ``MAX_EXCESS``
     - Limit
   * - 1,536 and 432
     - back to back, 3,393, 3,714, 4,356 and 4,998
     - 636, 636, 574, 884, 636
     - 1,416
   * - 1,536 and 600
     - back to back, 3,714, 4,356 and 4,998
     - 791, 1,058, 791, 791
     - 1,416
   * - 1,536 and 648
     - back to back, 3,714, 4,356 and 4,998
     - 854, 978, 854, 854
     - 1,416
   * - 1,536 and 768
     - back to back, 3,714, 4,356 and 4,998
     - 1,017 at each
     - 1,416
   * - 1,536 and 1,536
     - back to back (twice), 3,714, 4,356 (twice), 4,998 (twice) and 5,000
     - 264 at each
     - 264
   * - 1,500 and 1,500
     - back to back (twice), 3,630, 4,260 (twice) and 4,890 (twice)
     - 268 at each
     - 1,002
   * - 972 and 972
     - back to back (three times), 2,372, 2,800 (twice) and 3,228 (twice)
     - 253, and 413 at 3,228
     - 420
   * - 972 and 324
     - back to back
     - 571
     - 1,416
   * - 1,296 and 324
     - back to back (twice), 3,234, 3,558 (twice) and 3,882 (twice)
     - 614, 478, 618 and 614 at each offset
     - 1,416

``excess`` prints ``FIGURE iteration_excess_cycles 1058``, and the goals
check reports it against 200 as ``bench_max_iteration_excess_cycles``. The
same run on the scheduler before its grant rules fails on the limits (1,920
for 1,536 with 432, 1,006 for 1,536 twice at 5,000, 967 and 880 for 972
twice, among others). The second LLR set of an equal pair came 1,200 to
6,803 cycles after the first, inside its bound in every round. In the
slot 0 rounds it came 6,031 to 6,205 cycles after the first (bounds 6,967
to 8,915), with ``MAX_EXCESS`` 264 on every engine. These rounds put the
later allocation in slot 0, so that slot 0's half of the scheduler's
per-slot logic is checked as well. The late-start bound was seen to fail on
hand-made mutants of an earlier scheduler (10,188 and 10,210 cycles against
7,612).

In the delay rounds every engine gave the same ``MAX_EXCESS`` at each of its
three delays: 264 on engines 0 and 2 (1,536 tones), 268 on engine 1 (1,500)
and 253 on engine 3 (972). A prior set waited at most 691 cycles beyond its
delay (engine 3 in round 0), and the longest ``prior_tready`` stall was 751
cycles (bound 780). The scheduler of the previous pass fails these rounds
with 1,095 on engine 1 (delay 1,140), 717 and 765 on the 1,536-tone
engines and 520 on engine 3.

The workload prints ``FIGURE iteration_excess_cycles 990`` and
``FIGURE cycles 83206``. The bound of 200 is not met for unequal pairs
(*Design review*, finding N13).

The slots were held 44.12 cycles a tone on average, against 32.16 in the
specification's four-carrier budget (105,358 slot-cycles for 3,276 tones),
although the decoder stand-in answers at once. The table gives each
allocation's slot time against the scheduler before its grant rules, which
sets the run's bound.

.. list-table::
   :header-rows: 1

   * - Tag
     - Carrier
     - M
     - Slot-cycles
     - Before the grant rules
   * - 1
     - 0
     - 1,536
     - 61,369
     - 61,331
   * - 2
     - 1
     - 1,500
     - 60,148
     - 62,287
   * - 3
     - 2
     - 972
     - 46,718
     - 44,478
   * - 4
     - 3
     - 1,536
     - 59,280
     - 59,236
   * - 5
     - 0
     - 1,536
     - 59,403
     - 59,036
   * - 6
     - 1
     - 1,500
     - 58,179
     - 57,812
   * - 7
     - 2
     - 972
     - 47,248
     - 46,351
   * - 8
     - 3
     - 12
     - 14,815
     - 14,819
   * - 9
     - 3
     - 12
     - 14,577
     - 16,623
   * - 10
     - 3
     - 768
     - 34,689
     - 37,238
   * - all
     -
     -
     - 456,426
     - 459,211

The second allocation of an equal pair below 1,536 tones may take its held
passes up to 150 cycles early (specification, Engine control, section
Grants). The second 972-tone allocation (tag 7) still waits for the first
one's passes YFINAL, which no gap between the other slot's passes Y can
hold, and is held 897 cycles longer than before the grant rules.

Most checks have been seen to fail, on the RTL as it developed, on a
stand-in of the design with fixed outputs, or on a copy of the bench that
corrupts one port as the design drives or sees it (``reg_ack`` held for two
cycles, given without a request or given while the core is in reset,
``reg_rdata`` changed between accesses or on given addresses, LLR data
changed while stalled, a foreign tag inside a set, ``prior_tready`` held low,
a wrong counter or ``MAX_EXCESS`` value, ``desc_ready`` hidden for one
descriptor, ``tone_tvalid`` held low while an engine is full). Two have not
been seen to fail: the count of tone beats taken while an engine is full
(holding tones back made the design stall first) and the count of extra prior
beats.

The hard decisions of ``weak_channel`` failed on an earlier solve (284 of
5,856 wrong), and the reads of ``status`` while a set waits at ``llr_``
failed on an earlier ``STATUS`` (199 of 200 reads showed the slot free). The
read after the release, the
waiting state and both ends of the wait were seen to fail on a copy of the
bench with each expected value changed. The branch for a read acknowledged
between the release and the last beat was not, since no read completes in
the few cycles that a 12-beat set takes to leave. The generator's LMMSE check
stopped the case at an SNR of 15 dB (121 bit errors), and its full-scale
check at an rms gain of 0.9.

Not covered here
----------------

- The order of LLR sets between engines (round robin). The bench cannot see
  which engines have a set waiting, so it accepts any order of whole sets.
- A ``COUNTER_CLEAR`` or ``STATS_CLEAR`` in the same cycle as a counted event.
  The register access time makes the cycle unpredictable from the port. The
  bounds the bench applies after such a clear have not been seen to fail.
- Counter saturation, which needs 2**32 events.
- Scan, which has its own shift simulation (below).

Coverage and mutants
--------------------

The sign-off command measures coverage and draws mutants over the RTL with
this bench. Both checks, and gatesim, need every run of the bench to pass.
The figures below were measured on this RTL and bench (record: Both levels,
sixteenth pass, in ``runs/``). Three lines are
excluded in signoff/*.toml, each with its reason (a ``default`` of two state
machines that no input reaches, and two slots closing an iteration in the
same cycle, which the shared solve pipelines rule out).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all modules
     - Mutants caught, control logic
   * - ``eq_engine``
     - 99.8% (1,960 of 1,964)
     - 98.1% (665 of 678)
     - 27 of 30
     - 18 of 20
   * - ``monrovia_eq``
     - 99.8% (2,614 of 2,618)
     - 98.2% (913 of 930)
     - 24 of 30 (bar 26)
     - 18 of 20

These figures come from the sign-off command's coverage and mutants checks
with the checking RAM model at both levels. The engine's draw proved five
mutants equivalent over all modules and six in control logic, and set one
aside in each by the command's rule. It leaves three survivors over all
modules, which need tests that the bench does not have yet:

- ``pam_dimension``, one bit of the compare of the distance against -1,024,
  which needs more extreme inputs;
- ``ep_solve``, a bit of the leading-zero count, which needs more extreme
  inputs;
- ``xform_twiddle``, the low bit of a cosine, too small to change an LLR of
  the cases run.

Its control-logic survivors are ``phase[s] == PHASE_RUN`` stuck at 1 in the
condition that records a slot's measured pass lengths in ``sched``, and the
root-twiddle table entry for the stage pair (12, 5) in ``xform_pkg`` stuck
at 0. We expect the first to change nothing, since ``pass_done`` is raised
only in a running pass (reasoning, not a proof), and the command did not
prove it equivalent. No case of the bench runs a size whose transform uses
that table entry, so the second needs a case that does, which is not
written yet.

The top's draw tried no survivor for equivalence, since the command found
the design too large for that. It leaves six survivors over all modules: a
constant bit in a radix stage's tap select, a bit of the measured pass Y
length in ``sched``, a bit of the cavity update's step, and three that differ
only inside a reset (dispatch's start load, the register block's write
strobe, the prior input count). Its two control-logic survivors are the
saturation of the scheduler's pass cycle count and the pass start as the
condition of a transform's exponent register. The saturation changes nothing that an
output shows, since the count is read only in passes that end within 1,700
cycles and is reset at each pass start (reasoning, not a proof). The pass
length bit moves a hold decision by a few cycles, which the excess figures
absorb. Tests for it and for the exponent register are not written yet.

The top's draw on the previous landing left ten survivors over all modules.
We made nine of them by hand in a copy of the RTL (all but the radix stage's
constant) and ran the bench on each, the register mutant on five of the nine
runs. Two needed new stimulus, and the ``backpressure``
run now ends with case slots for them. That case gives both slots of every
engine an allocation of one size (96 tones on carriers 0 and 2, 288 on
carriers 1 and 3). The run plays it twice, with the decoder stand-in taking
an LLR beat in 5% and then 7% of the cycles.

- ``llr_drained`` stuck at 1 in engine 3 lets an output pass end while the
  engine's LLR queue still holds beats. When the other slot's set starts at
  once, those beats leave with its tag. This needs a slow decoder and both
  slots waiting to send, and the run now sees a beat of one tag inside a set
  of the other. Only about one pass end in three leaves beats in the queue,
  and at one rate the ends tend to repeat the same outcome. In a trial of a
  second output register at the east edge (top run 15, since reverted) the
  5% pass alone missed the mutant, so the run adds a pass at 7%. With both passes the mutant
  failed the run at each of 16 seeds, and the RTL passed at 8.
- The pair twiddle W_8^6, lost in slot 1 of engine 2, is used only by sizes
  whose first stage pair has eight points (96, 288 and 1,152). No case had
  one in that slot. Case slots has one in slot 1 of every engine, and the
  mutant changes the first LLR set of tag 126.

Both hand-made mutants fail the changed run, and the RTL passes it. The
sign-off command's draw then caught 22 of 30 over all modules (bar 26) and
18 of 20 in control logic, with no survivor proved equivalent. Three of the
eight survivors acted only on memory pins or on the timing of LLR beats, and
the bench now has a check for each. We made each of them by hand in a copy of
the RTL outside the repository and ran the nine runs in Verilator with the
checking RAM model and ``+seed=1``. The RTL passed the same runs.

.. list-table::
   :header-rows: 1

   * - Survivor (draw number)
     - Check
     - Hand-made mutant
   * - ``sram_256x128``, ``ce_in`` of observation store 0 of engine 0 slot 1
       held at 1 (19)
     - every memory of a slot has ``ce_in`` low while the slot waits for
       priors (Memory pin checks)
     - ``workload``, ``backpressure``, ``late_priors``, ``sizes`` and ``ecc``
       fail
   * - ``combiner``, bit 63 of the observation word inverted (20)
     - a changed half of an observation-store word has bits 63:48 zero
       (Memory pin checks)
     - every run with traffic fails (all but ``reset_transfer``)
   * - ``llr_merge``, bit 1 of engine 1's room less ``have_low`` held at 0
       (21)
     - the beats after a stop of 1,000 cycles or more (Checks made in every
       run); ``backpressure`` now stops ``llr_tready`` inside a set of every
       engine
     - ``backpressure`` fails at each of seeds 1 to 6, where the RTL passes

The LLR merge mutant stops engine 1 one engine beat early and starts it one
cycle late after a stop. At the ports, the first beat after the 13 to 15
beats that leave in consecutive cycles comes after a gap of four cycles
instead of three. A copy with bit 1 of every engine's credit held at 0 gave
only 12 consecutive beats, which the same check reported in the four-state
simulator. There, ``workload`` and ``backpressure`` gave the same outcomes
as in Verilator for the three mutants.

The sign-off command's draw on this landing, which is the same draw, caught
25 of 30 over all modules and 18 of 20 in control logic. A run with the
kit's own RAM model caught 23 of 30, with mutants 19 and 20 among the
survivors. No survivor was proved equivalent, and the command
did not try the survivors for differences that no output uses, because the
design is too large. We found no test for the five that remain over all
modules:

- ``radix_stage`` (0), a constant bit on the tap arm of a select whose
  condition is constant true (n = r - 1). That arm would read tap 0, which
  does not exist, and it is never selected.
- ``cavity`` (9), bit 1 of the mean step forced to 1 before 1,024 is added
  and bits 10:0 are dropped. The rounded step could change only where bits
  10:0 are 1,022 or 1,023, and both have bit 1 set already. A SAT proof in
  Yosys that the new mean is the same for all inputs passed, and the same
  proof failed with bit 10 forced instead.
- ``dispatch`` (18), ``start_loaded`` set while an engine's command register
  is full and its ``cmd_ready`` is low. An engine raises ``cmd_ready`` in
  every cycle outside its reset, and the top's units enter reset before the
  engines and leave it 16 cycles after them, so this cannot happen once the
  core has been reset.
- ``regs`` (23), the condition ``busy && step == 3'd1`` of the engine access
  fields (``cfg_we``, ``cfg_addr``, ``cfg_wdata``) stuck at 1. The fields are
  then copied in every cycle. Their source changes only when a request is
  taken, which is followed by step 1 unless the core side is in reset, and an
  engine reads them only with ``cfg_req``, which comes only with step 1. Both
  copies therefore agree whenever an engine reads them.
- ``axis_skid`` (27), the reset of the prior input's count removed. The prior
  store takes a beat in every cycle of its own reset, so the count is 0 well
  before the top's units leave reset.

These five act on no port and on no memory pin. A check on the register
fields or on the prior input's count would need the bench to reach inside the
design, which the sign-off command's design check refuses (it reported a
``bind`` onto the RAM macro as reaching inside), and the mutants run on a
flattened netlist in which only the memories and clock gates keep their
instance names. The top therefore stays at 25 of 30 against the bar of 26
over all modules.

For the dispatch and prior input cases we added a monitor to a copy of the
RTL and ran four runs (``resets`` and ``reset_transfer`` from a start of
zeros, ``resets`` from random values and ``registers`` from ones).
``cmd_ready`` never fell while the top's units were out of reset, and the
count was 0 at each of the 128 ends of their reset.

The two control-logic survivors are an index bit of a transform sequencer,
which only M = 1,500 in slot 1 of engine 3 reaches, and the pass start of
slot 1's exponent register in engine 0. We wrote no test for them, since the
control logic meets its bar.

The combiner saturates only on the tones that case extremes lists for it
(Model and vectors). Two mutants of that saturation were made by hand in a
copy of the RTL outside the repository, each taking the direction of one
part's saturation from bit 15 of the shifted sum instead of its sign bit 16
(``z_i``, and ``z_q``), so that a sum that rounds to +32,768 gives -32,768.
Through the sign-off command's bench check of the top, each fails the
``extremes`` run at the first LLR beat of tag 90 (cycle 1,864), and the
other eleven runs pass; the RTL passes all twelve. The combiner's unit bench
``tb/unit/combiner_tb.sv`` has the z_i word as its first vector and prints
BENCH FAIL on the z_i mutant (tone 0, 0x8000 for 0x7FFF) in the four-state
simulator, but it is not run by make, CI or sign-off, and it exits 0 when it
fails, since it reports with ``$display`` alone. Both are weaknesses.

Still unreached by coverage: the combiner's saturation to -32,768 in both
parts, which no input reaches (Model and vectors), several clamps of the
scalar unit, the negative-variance clamp of moment matching, one saturation
of the cavity update, one bypass case of the radix stage and ``llr_ready`` low
in one state of the slot engine's output pass. Counter saturation (2**32
events), the 2**24-cycle saturation of the iteration counter and a command
held while an engine is in reset are reachable only in far longer runs.

Scan shift simulation
---------------------

``make eq_engine-scan`` and ``make monrovia_eq-scan`` flush every chain of a
level's stitched netlist in the simulator. ``scripts/scan_flush.py trace``
follows each ``scan_in`` through buffers and inverters to its ``scan_out``,
counts flops and inversions, and holds them to the chain lengths that the
stitch script logged. It also checks that every flop is a scan cell in a chain
with ``scan_en`` on its enable. ``tb/scan/scan_flush_tb.sv`` then shifts a
marker and a 0011 pattern through every chain with ``scan_en`` high, for the
longest chain plus 32 cycles, and every ``scan_out`` must give the pattern
back after exactly its chain's length. Cells are zero-delay models written
from the SS Liberty files by ``scripts/cell_models.py``. At the top each
engine stands in as a model of its eight chains, with the lengths and
inversions traced from the engine's netlist.

Two bad inputs were seen to fail it: an engine netlist with the scan inputs of
two flops swapped between chains, and one with a falling-edge flop in a chain.
A missing netlist or stitch log fails it too.

Four-state reset check
----------------------

``make xcheck`` runs ``tb/xcheck/eq_engine_xcheck_tb.sv`` and
``tb/xcheck/monrovia_eq_xcheck_tb.sv`` on the RTL in the four-state simulator.
Every register starts unknown, both resets are held for their minimum length,
and the inputs that a valid or request qualifies are driven unknown. From edge
4 of each reset to 600 cycles after release, an unknown or floating control
output is an error:

- engine: ``cmd_ready``, ``slot_busy``, ``slot_wait``, ``prior_rd_en``,
  ``llr_valid``, ``llr_slot``, ``llr_last``;
- top: ``tone_tready``, ``desc_ready``, ``prior_tready``, ``llr_tvalid``,
  ``llr_tlast``, ``llr_tuser``, ``reg_ack`` and ``reg_rdata``.

A copy of the engine with the reset of ``llr_last`` removed was seen to fail
it. The check has a known weakness: while the reset synchronizer is still
unknown, ``if (reset)`` takes the else branch in the simulator, so a register
whose next value does not depend on its own state gets a known value without
its reset, and the check misses a lost reset there. Removing the reset of
``cmd_ready`` or ``slot_busy`` was not caught for this reason. A random start
state was not tried.

Pair sweep of the iteration excess
----------------------------------

``make eq_engine-excess`` runs the pair bench ``tb/unit/engine_pair_tb.sv``
on the engine RTL. A case gives two sizes, the cycles from the first start
command to the second, the inner and outer iterations of each allocation and
a decoder delay D. The bench writes ``STATS_CLEAR``, starts the first
allocation in slot 0 and the second in slot 1, loads tones at one every
second cycle and reads ``MAX_EXCESS`` and ``ITER_COUNT`` at the end. It holds
``ITER_COUNT`` and the number of LLR beats to the case. D is counted at the
engine, from the last LLR beat of a set to its priors command, which the
bench gives once the slot waits. The delay of the top-level bench is counted
on the decoder's side and differs from D by about M/2 + 14 cycles.

``scripts/excess_sweep.py`` runs two sweeps:

- Outer iteration 0. Every ordered pair of the 38 sizes, four inner and one
  outer iteration each, with the second start stepped by 16 cycles up to the
  point where the two slots share no grant, then every cycle within 16 of
  each size's largest figure. It prints each size's figure alone, the
  largest excess for each first size and ``FIGURE iteration_excess_cycles``.
- Later outer iterations. Equal pairs of every size at two and three outer
  iterations, the second with four inner iterations or one, started back to
  back and 2.75M cycles after the first, with D from 0 to 1.5M + 300 in
  steps of 16, refined near each size's largest figure. Unequal pairs at
  four inner and two outer iterations, back to back, with D in steps of 256.
  It prints each size's largest figure against its figure alone and
  ``FIGURE outer_iteration_excess_cycles``.

The sweep exits 1 on a failed bench run and after any ``FAIL`` line. In
outer iteration 0 these are a delay range too short to reach the larger
size's figure alone, a miss of the 200-cycle bound and a pair over 1,416. In
later outer iterations they are an equal pair over its size's figure alone
or over 264, 1,002 or 420 (1,536, 1,500 and 972 tones), and any pair over
1,416. ``EXCESS_OPTIONS=--outer-only`` or ``--first-only`` runs one sweep,
and ``EXCESS_SIZES`` names a few sizes for a shorter run. The full run takes
about 25 minutes on five jobs. A pair bench with a wrong ``ITER_COUNT`` check
and one with a wrong LLR-beat check were seen to fail it, and on the
previous scheduler every equal size exceeded its figure alone in later
outer iterations (1,113 at 1,536).

``make eq_engine-sequence`` plays a list of allocations (``SEQUENCE_LIST``,
each as size, inner and outer iterations) on one engine, each started in the
first free slot, with the decoder answering ``SEQUENCE_DELAY`` cycles after
each set. It prints each allocation's slot time, the end cycle and the
slot-cycles a tone.

Alone, 25 of the 38 sizes exceed 200 (212 to 268) and 24 to 192, 240 and
300 stay within it. On this RTL the whole run (ten jobs on a loaded
machine, 41 minutes) gives these figures. The sweep of outer
iteration 0 (349,386 cases, on the pair bench of one outer iteration, which
runs the same cases four times faster) gives 1,182 as its largest, for
1,536 tones first and 900 second with the second command 3,968 cycles after
the first, and no pair over 1,416. The sweep of later outer iterations
(37,289 cases) gives 1,182 as its largest, for 1,536 beside 900, and no pair
over 1,416. Equal pairs of 1,536, 1,500 and 972 tones give 264, 445 and 409
there, within 264, 1,002 and 420. The sweep still exits 1: every equal pair
below 1,536 tones exceeds its size's figure alone in later outer iterations
(503 at 1,296, 445 at 1,500 and 431 at 768 the largest), since one
iteration may wait once for the spare (specification, Engine control,
section Iteration measurement), and the 200-cycle bound is missed. The
excess is a listed miss (*Design review*, finding N13).

The engine unit bench ``tb/unit/eq_engine_tb.sv`` fails on the present RTL
on its iteration check alone: it reads ``MAX_EXCESS`` 215 against 200 (the
12-tone figure alone above). Every LLR beat equals the words that
``model/gen_engine_smoke.py`` gives, which the bench holds. It is not run by
make, CI or sign-off, and is listed here as a miss.
