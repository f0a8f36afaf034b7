Engine control
--------------

The partition top ``eq_engine`` registers every port, runs each slot through
its passes in ``sched``, grants the shared pipelines, and holds the engine
registers in ``cfg``. The two slot engines (``u_xform0``, ``u_xform1``) do the
work of each pass. ``sched`` only starts a pass and waits for its end.

Port timing
~~~~~~~~~~~

Every input is captured in a flop before any logic and every output leaves a
flop. The figures below count clock cycles between events at the partition
pins.

.. list-table::
   :header-rows: 1

   * - Event at the pins in cycle n
     - Effect at the pins
   * - start command
     - ``slot_busy[s]`` high from cycle n+3
   * - priors-written command
     - ``slot_wait[s]`` low from cycle n+3
   * - ``cfg_req`` with ``cfg_we`` = 0
     - ``cfg_rdata`` valid in cycle n+2, held until the next read
   * - ``cfg_req`` with ``cfg_we`` = 1
     - register written at the end of cycle n+1
   * - ``prior_rd_en``
     - ``prior_rd_data`` expected in cycle n+4
   * - ``llr_ready`` low
     - no LLR beat in cycle n+2

``cmd_ready`` is low while the partition is in reset and high otherwise, because
every command is taken in the cycle it arrives. A start command for a busy
slot and a priors-written command for a slot that is not waiting are ignored.
The allocation's first tone may follow its start command in the next cycle.

The LLR port uses ``llr_ready`` as a registered stop, not as a combinational
handshake, since the partition may not act on an input before its input flop.
Every cycle with ``llr_valid`` high carries a beat that the top must take.
``llr_valid`` is high in cycle n only if ``llr_ready`` was high in cycle n-2,
so a receiver must lower ``llr_ready`` while it still has room for two beats.

``rst_n`` passes ``reset_sync`` and one more register for each unit group,
so the internal reset follows the pin by four cycles at both edges. Every
clock gate is enabled while its group is in reset. ``rst_n`` must be held low
for at least 64 cycles, because the shared pipelines have no reset on their
data path and are flushed by idle inputs.

``scan_en`` and ``scan_in`` are not registered. ``scan_en`` drives the test
enable of every clock gate, and ``scan_out`` is tied low until the chains are
stitched after placement.

Slot states
~~~~~~~~~~~

Each slot follows the sequence below. The state is readable in
``SLOT_STATE``.

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Left on
   * - 0
     - idle
     - start command for the slot
   * - 1
     - loading
     - end of the load pass (after ``obs_last``)
   * - 2
     - iterating
     - end of pass YFINAL
   * - 3
     - output
     - last LLR beat of the set at the pins
   * - 4
     - waiting for priors
     - priors-written command for the slot

After the output state the slot returns to idle when the set was the last
outer iteration, and goes to waiting for priors otherwise. ``slot_busy[s]`` is
high in every state but idle, and ``slot_wait[s]`` is high in state 4.

A start command stores M, the inner and outer iteration counts and the noise
variance for the slot. Tones on the observation port are routed to the slot
that ``obs_slot`` names and are taken only while that slot is loading.

Pass order
~~~~~~~~~~

Passes I and F exist only for sizes with three stage pairs. With the stage
split of the transform section these are the NR sizes from 216 upward, except
240 and 300. For the other sizes (12 to 192, 240 and 300) passes I and F are
left out below.

With ``Ni`` inner and ``No`` outer iterations the slot runs:

- outer iteration 0: LOAD, then ``Ni - 1`` times X I Y F, then X I YFINAL,
  then OUT;
- outer iteration k > 0: Y F (pass Y repeated with the new priors), then
  ``Ni - 1`` times X I Y F, then X I YFINAL, then OUT.

Every outer iteration therefore contains ``Ni`` solves (passes X). The slot
waits for priors after every OUT but the last. The repeated pass Y reads the
same unchanged transform-buffer region as the YFINAL before it and is the
first pass of its outer iteration.

The prior input of ``mm`` is forced to zero in outer iteration 0, and
``prior_rd_en`` is not driven for it. In every later outer iteration each pass
Y and YFINAL reads the priors. The damping factor is sampled from ``DAMPING``
into the slot when each of its passes Y or YFINAL starts, so a write takes
effect at the next such pass of each slot.

Grants
~~~~~~

Three resources are shared between the slots:

- the ``solve`` pipelines, for pass X;
- the ``mm`` and ``cavity`` pipelines with the prior-read port, for passes Y
  and YFINAL;
- the LLR port, for pass OUT.

A resource is granted to one slot for a whole pass and is released when the
slot engine reports the end of the pass. For OUT the grant is held until the
last beat has left the partition, so the two slots' LLR sets never interleave.
A slot that wants a held resource waits, and takes it when it is released.
When both slots ask for a free resource in the same cycle, the slot with the
smaller M is granted first, and slot 0 on equal M. Passes LOAD, I and F need no
grant. A loading, waiting or idle slot holds no resource.

These rules set when a slot asks:

- Yield. The slot with the larger M lets the smaller slot's pass X (or Y) go
  first when the smaller slot will want the solve (or moment-matching)
  pipelines before the larger slot's pass would end, and the larger slot's
  wait, added to its waits so far in its iteration, is no longer than the
  smaller slot's wait would be, added to the smaller slot's. ``sched``
  estimates pass lengths for this rule from M (M/2 + 85 cycles for X and Y,
  M/4 + 36 for I and F) and counts each slot's cycles in its pass and its
  waits since its last pass X. The decision is registered.
- Hold. Outside its measured iterations a slot asks only for a grant that
  makes the other slot wait in none of its measured iterations. This applies
  to the first pass X and the repeated pass Y of each outer iteration and to
  pass YFINAL. Such a pass must end before the other slot next asks for the
  same pipelines. A first pass X must also leave the slot's next pass Y
  clear of the other slot's, so that this pass Y asks no earlier than the
  other slot's coming pass Y ends, or ends before that pass starts. A
  request made while the other slot's pass holds the pipelines is granted
  as that pass ends. Two slots of one size therefore run in opposite phase,
  each pass X of one inside passes I, Y and F of the other, and most waits
  fall outside the measured iterations. The hold decisions are registered
  from the slots' state of the cycle before, so no held pass is granted in
  the cycle after the other slot begins a pass.
- Spare. A held pass may end up to 150 cycles after the other slot next asks
  for the same pipelines, except when both slots hold 1,536 tones. Beside a
  slot of the same M, a slot that starts beside a running one can then take
  its first pass X at once instead of waiting up to a whole iteration for
  opposite phase, and a repeated pass Y may start as its priors arrive.
  Beside a slot of another M, whose passes drift against its own, a held
  pass waits less often for a whole gap. The other slot's iteration then
  waits for it by up to the spare and the few cycles by which the pass
  lengths vary. Two slots of 1,536 tones keep the strict rule, because that
  size's own excess already equals its limit (Monrovia-EQ verification,
  section Runs).
- No first pass X starts while the other slot waits for pass YFINAL, or
  while the other slot's pass YFINAL would still hold the moment-matching
  pipelines when this slot's pass Y asks for them.
- Beside a slot with less than half its M, pass YFINAL waits until that
  slot's measured iterations end, because it never fits between that slot's
  passes.

For the hold rules ``sched`` keeps the length of each slot's last pass of
each kind (X, Y, I or F, YFINAL), measured in cycles, because at one size
these passes differ by up to 40 cycles. A slot's first pass of a kind is
taken at an upper bound, M/2 + 112 for X, M/2 + 104 for Y, M/4 + 40 for I and
F and M/2 + 78 for YFINAL. Pass YFINAL is longer at 576, 648, 972, 1,152 and
1,296 tones, whose transforms leave idle cycles in it, and is taken at 780,
920, 1,300, 1,285 and 1,715 cycles there. The bounds that the gaps are
compared with (pass lengths less the spare, and their sums) are registered,
and each compare is a single three-input sum, so that one carry chain
stands in front of each registered decision.

Operands are multiplexed from the granted slot. Results go to both slot
engines with their valid asserted only at the granted one. The slot engine
reports the end of pass X or Y only after its last result has come back, so
the pipelines are empty whenever a grant changes hands.

The slot engine times every result by its own counters, and its bank plan was
searched for result latencies of 16 cycles (solve) and 38 cycles (moment
matching and cavity update). ``eq_engine`` pads each pipeline up to these
figures with register stages behind it (``SOLVE_PAD`` and ``MM_PAD``, from the
latencies in ``ep_pkg``). The extrinsic LLRs leave ``mm`` after
``LLR_LATENCY`` cycles and are delayed to 38 cycles as well, so they arrive
with the cavity results. The solve and variance terms are summed before the
padding.

Between passes
~~~~~~~~~~~~~~

``sched`` keeps each slot's noise variance and damping factor. Each slot has
its own scalar unit (``ep_scalar``), which holds the slot's average prior
variance and the constants of its next pass Y. The unit is restarted when the
slot's load pass starts, so the first pass X uses the prior variance V0.

The solve terms of a pass X and the variance terms of a pass Y are summed for
the granted slot, and each sum is cleared when the slot's next pass of that
kind starts. At the end of a pass X the scalar unit computes the pass Y
constants, and at the end of a pass Y (but not YFINAL) the average variance.
The slot asks for its next pass X or Y only when the unit is done. A pass I or
F hides this time, but a size with two stage pairs waits for it. The repeated
pass Y uses the constants of the last pass X, which are still held.

Every pass starts at least one cycle after the previous pass of the slot
ended. These gaps, the pipeline fill and drain of passes X and Y and the
scalar unit make up the overhead over 1.5M in each inner iteration.

Iteration measurement
~~~~~~~~~~~~~~~~~~~~~

An inner iteration is measured from the cycle in which pass X starts to the
cycle in which the next pass X of the same slot starts, both in the same outer
iteration. Its cycle count includes every wait for a grant. The inner
iteration that ends with YFINAL is not measured, since it has no pass F and
its successor includes the output and the wait for priors. An allocation with
``Ni`` inner and ``No`` outer iterations therefore gives ``(Ni - 1) * No``
measured iterations.

The excess of an iteration is its cycle count minus 3M/2, a signed number,
and must not exceed 200 for any pair of sizes. This is not met for every
pair (section Schedule figures). Over every ordered pair of the 38 sizes
(1,444 pairs) and every start of the second allocation, at steps of 16
cycles refined to 1 cycle around each first size's largest figure, in outer
iteration 0, the largest excess is 1,182, with 1,536 tones first and 900
second. In later outer iterations, over decoder delays at steps of 16 cycles
for equal pairs and 256 for unequal ones, the largest is also 1,182, with
1,536 tones first and 900 second.

For equal sizes the slots settle into opposite phase (section Grants), and
from then on each iteration's excess is the size's own figure, that of the
size alone. One iteration of the slot that runs first can wait for the
spare while the two slots find that phase, when the second allocation
starts during the first one's iterations or when the two slots' priors
arrive close together, so below 1,536 tones the largest figure of an equal
pair is above the size's own. At 576, 648, 972 and 1,296 tones pass YFINAL
of one slot is also longer than any gap between the other one's passes Y,
and one iteration of the other waits for part of it. Two slots of 1,536
tones stay at their own figure. Among the other sizes the largest figure is
503, at 1,296 tones, and the next are 445, at 1,500, and 431, at 768.

The table gives the largest excess of equal pairs for ten of the sizes,
over starts of the second allocation (outer iteration 0) and over decoder
delays (two and three outer iterations, with the second allocation at four
inner iterations or one), from the same sweep (``make eq_engine-excess``).

.. list-table::
   :header-rows: 1

   * - M
     - Excess alone
     - Largest excess, outer iteration 0
     - Largest excess, later outer iterations
   * - 324
     - 224
     - 322
     - 264
   * - 480
     - 231
     - 347
     - 292
   * - 576
     - 232
     - 369
     - 385
   * - 648
     - 236
     - 379
     - 393
   * - 768
     - 256
     - 390
     - 431
   * - 972
     - 253
     - 413
     - 409
   * - 1,152
     - 240
     - 370
     - 389
   * - 1,296
     - 243
     - 503
     - 503
   * - 1,500
     - 268
     - 412
     - 445
   * - 1,536
     - 264
     - 264
     - 264

Clock gating
~~~~~~~~~~~~

Each slot engine, with its nine memories and radix-stage units, runs on its
own gated clock, enabled while the slot is busy. Each lane's ``solve``
pipeline is enabled while the solve grant is held, and each lane's ``mm`` and
``cavity`` pipelines with their padding while the moment-matching grant is
held. Every gate is enabled during reset, and ``scan_en`` drives its test
enable. A gate closes only after the end of the pass it served, so no result
is left in a stopped pipeline.

Schedule figures
~~~~~~~~~~~~~~~~

The scheduler testbench replaces the slot engines by counters that end
passes X and Y after M/2 cycles and passes I and F after M/4 cycles, with a
scalar unit of 8 cycles. Slot 0 runs one allocation and slot 1 takes
allocations one after another until slot 0 is done (4 inner and 2 outer
iterations). The figures are therefore those of the schedule alone.

.. list-table::
   :header-rows: 1

   * - Slot 0
     - Slot 1
     - Largest excess, slot 0
     - Largest excess, slot 1
     - Mean cycles, slot 1
   * - 1,536
     - 1,536
     - 12
     - 12
     - 2,316
   * - 1,536
     - 768
     - 592
     - 588
     - 1,306
   * - 1,536
     - 12
     - 12
     - 768
     - 94

The unequal pairs miss the bound. Beside 768 tones, the 1,536-tone slot lets
the smaller slot's passes go first (section Grants), and each slot loses
about 590 cycles in its worst iteration; the smaller slot runs two
iterations in each of the larger slot's. With 12 tones the small slot still
waits up to a whole pass X or Y of the large one (768 cycles) in one
iteration, once the large slot holds the pipeline before the small slot
needs it. At two lanes, in sustained interleaving of 1,536 and 432 tones,
one of the slots exceeds the bound under any grant scheme, even with no fill
or drain (Design review, section Bound on the iteration excess), so the
bound of 200 is not met for every pair.

In the partition testbench (M = 12, slot engines and pipelines in place) an
inner iteration takes 248 cycles against 18 + 200. Passes X and Y take 93 and
77 cycles, the scalar unit adds 56 cycles after pass X and 18 after pass Y,
which no pass I or F hides for this size, and four cycles go to the gaps
between passes.

Registers
~~~~~~~~~

The registers are word addresses on ``cfg_addr``. Addresses not listed read 0
and ignore writes. Addresses 0x10 to 0x14 are reserved.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ENGINE_ID``
     - RO
     - 0x0000_E000 + ``LANES``
     - identification
   * - 0x01
     - ``DAMPING``
     - RW
     - 0x6000
     - bits 15:0, damping factor, unsigned Q1.15 (0x8000 is 1.0)
   * - 0x02
     - ``SLOT_STATE``
     - RO
     - 0
     - bits 2:0 slot 0 state, bits 6:4 slot 1 state
   * - 0x04
     - ``ITER_CYCLES0``
     - RO
     - 0
     - cycles of slot 0's last measured inner iteration
   * - 0x05
     - ``ITER_CYCLES1``
     - RO
     - 0
     - the same for slot 1
   * - 0x06
     - ``MAX_EXCESS``
     - RO
     - 0x8000_0000
     - largest excess since the last clear, signed
   * - 0x07
     - ``STATS_CLEAR``
     - WO
     - none
     - any write clears ``MAX_EXCESS`` and ``ITER_COUNT``
   * - 0x08
     - ``ITER_COUNT``
     - RO
     - 0
     - measured iterations of both slots since the last clear

``ITER_CYCLES0`` and ``ITER_CYCLES1`` saturate at 2**24 - 1 and
``ITER_COUNT`` wraps at 2**32. A measured iteration updates its
``ITER_CYCLES`` register one cycle after its closing pass X starts, and
``MAX_EXCESS`` and ``ITER_COUNT`` one cycle later. A clear in the same cycle as
such an update wins, and that iteration is lost from the statistics.
``MAX_EXCESS`` reads 0x8000_0000 until an iteration has been measured.
