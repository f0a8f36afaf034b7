Top-level units
---------------

The top level ``monrovia_eq`` holds the edge buffers, ``combiner``,
``dispatch``, ``prior_store``, ``llr_merge`` and ``regs`` around the four
engines. Every partition bus passes one register in the spine next to the
partition pins. The port behaviour is specified in *Monrovia-EQ interface*.
This section gives the arithmetic, codes and latencies behind it.

Edge buffers
~~~~~~~~~~~~

Inputs arrive 300 ps (west) or 370 ps (east) into the 678 ps cycle, so each
input stream is captured in flops at its edge before any logic, and every
ready leaves a flop at its edge. The edge strips are about 330 um from
strip B, so each long wire between an edge and the units has a flop at both
ends.

``axis_skid`` registers the data and ``valid && ready`` unconditionally at
the edge, then queues the beat beside its consumer. The queue shifts towards
entry 0, so its head leaves a flop. Because the design does not see a beat
offered in cycle n until cycle n+1, the ready flop counts an offered beat as
taken. It also ignores the pop of its own cycle, which would otherwise cross
the long wire twice:

  ready(n+1) = (occupancy(n) + taken(n) + ready(n) <= DEPTH - 1)

With ``DEPTH`` = 4 this sustains one beat a cycle, which we use for the
priors. With ``DEPTH`` = 1 it gives the descriptor input. There, ready is high
only while the input is empty and at most every second cycle, so exactly one
descriptor waits in the top. Ready returns in the second cycle after the
descriptor leaves.

The tone input (``tone_input``) has no queue because the tone path never
stalls. A flop on ``tone_tvalid && tone_tready`` and an unconditional data
register feed the combiner. The owed-beat count and ``tone_tready`` sit with
them at the west edge, and ``dispatch`` adds 2M to the count one cycle after
a start command leaves it:

  tone_tready(n) = (owed(n) > tone_tready(n-1))

where owed(n) has already been reduced by the beats that are known to be
taken.

The LLR output uses ``axis_out_skid``, an eight-entry queue at the east edge
whose output register drives the port. Beats from strip B first land in a
landing register at the edge. ``llr_tready`` enables the output register and
the queue's read pointer, which is the one place where a port input drives
logic before a flop (a register enable). Everything else sees a registered
copy. ``llr_merge`` feeds the queue from its own send register in strip B, on
a registered credit that passes one more register on its way back (R = 1).
The queue offers room while

  used(n) + landing(n) + in_valid(n) <= 8 - 2 - R = 5

which covers the beats in flight on the wire, in the landing register and in
the send register, and keeps one beat a cycle.

Spine registers
~~~~~~~~~~~~~~~

Every signal between the top's units and an engine passes exactly one
register next to the engine pins, in both directions, so that no unit in
strip B drives or samples an engine pin across the spine. ``engine_spine``
holds these registers for one engine (``u_spine0`` to ``u_spine3``). They
have no reset, because each follows a source that is in reset for longer
than the engine.

.. list-table::
   :header-rows: 1

   * - Group
     - Top side
     - Engine side
   * - reset
     - ``!core_reset``
     - ``rst_n``
   * - observations, commands
     - ``dispatch`` registers
     - ``obs_*``, ``cmd_valid``, ``cmd_data``
   * - command ready, slot state
     - ``dispatch``, ``prior_store``, ``regs``
     - ``cmd_ready``, ``slot_busy``, ``slot_wait``
   * - LLRs
     - ``llr_merge`` input registers and ``llr_ready`` register
     - ``llr_*``
   * - configuration
     - ``regs`` registers and read select
     - ``cfg_*``
   * - prior reads
     - RAM port register, ``prior_store`` output register
     - ``prior_rd_*``

The prior read bus has no separate spine register. Its request is registered
in the RAM port register and its data in the output register of
``prior_store``, both beside the engine's own buffers, which keeps the read
latency at four cycles.

Combiner
~~~~~~~~

Each tone is an estimate beat h and then a sample beat y, four antennas a
beat, I and Q signed Q1.15. The combiner forms

  z = sum over a of conj(h_a) * y_a,   g = sum over a of abs(h_a)**2

Each antenna has four 16x16 multipliers that serve both beats. On an estimate
beat products 0 and 1 are h_I * h_I and h_Q * h_Q. The beat's h is also held
for the sample. On a sample beat the products are h_I * y_I, h_Q * y_Q,
h_I * y_Q and h_Q * y_I. The beat comes from the west edge, so the combiner
first registers it with the left operands of products 0 and 1 already
selected (h on an estimate beat, the held h otherwise). Every multiply takes
two stages. The first forms the left operand's signed high byte and unsigned
low byte times the right operand, and the second adds them (high shifted left
by 8).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
     - Width
   * - 0
     - input register, operand select
     - 16 bits
   * - 1
     - partial products
     - 24 and 25 bits
   * - 2
     - products
     - 32 bits
   * - 3
     - per antenna, p0 + p1 (real or gain) and p2 - p3 (imaginary)
     - 33 bits
   * - 4
     - antennas 0 + 1 and 2 + 3
     - 34 bits
   * - 5
     - sum, plus 2**17, arithmetic shift right by 18
     - 35 bits, then 17
   * - 6
     - saturation of z to 16 bits, gain hold, observation word
     - 16 bits each

Scaling. A sample of one constellation unit at unit gain is 2**11, so with h
in Q1.15 the sum is g * x * 2**26. The shift by 18 leaves z = g * x * 256,
the constellation scale of the engine (256 a unit), and g in unsigned Q4.12
(4096 is 1.0). Rounding adds 2**17 before the arithmetic shift. A z outside
-32768 to 32767 saturates. The gain is at most 8 * 2**30 before the shift,
which is 32768 after it, so it never saturates. The observation word is z I in
bits 15:0, z Q in 31:16, g in 47:32 and zero above. The Python model in
``model/combiner.py`` follows this bit for bit, and the unit testbench
compares 400 tones with it, 36 of them at full-scale corners.

The descriptor's noise variance is in the scale of g. For noise power p on
each antenna sample, as a fraction of Q1.15 full scale squared, the field is
``round(p * 2**20)`` (p * 256 squared units, times 4096).

Dispatch
~~~~~~~~

The held descriptor is refused when M is none of the 38 NR sizes
``12 * 2**a * 3**b * 5**c`` up to 1,536. A refused descriptor is dropped and
counted. Otherwise it is accepted when all of these hold:

- its engine has a slot with ``slot_busy`` low that the top has not reserved
  and whose last final LLR set has left ``llr_`` (the engine lowers
  ``slot_busy`` when the set's last word leaves the partition, several cycles
  before the word reaches the port);
- no start command is waiting to be sent;
- fewer than two started allocations are still loading tones.

On acceptance the lowest free slot is reserved, its tag, M/4 and outer count
are written to the allocation table, and a start command is queued. The
reservation covers the five cycles before ``slot_busy`` shows at the top (the
spine register on the way in, three cycles in the partition and the spine
register on the way out) and ends when it does.

``STATUS`` takes its busy bits from the same condition (``slot_busy``, the
reservation, or a final set not yet sent on ``llr_``) and its wait bits from
the prior store's waiting flags, so that both follow the ports and not the
engines' pins.

Each engine has one command register. A priors-written request takes it
before a start command. When the start command transfers at the pins, the
allocation joins the load queue and 2M beats are added to the owed count at
the west edge. The command reaches the partition pins one cycle later, and
the first tone reaches them at least ten cycles after that. ``cmd_ready`` is
taken from its spine register, which is safe because the partition takes
every command while it is out of reset and the top's units leave reset 16
cycles after the partition. Beats are paired by position within the load
queue's head. The even
beats are estimates, and the 2M-th beat pops the queue and marks the
observation as last.

Observations leave the combiner with their engine, slot and last flag, are
registered per engine in ``dispatch`` and again in the spine register next to
the partition. A sample beat taken in cycle n is at the engine pins in cycle
n+10, and tones reach an engine at most every second cycle because each takes
two beats.

Prior store
~~~~~~~~~~~

Buffers. Engine k owns ``u_prior`` 2k (even symbols) and 2k+1 (odd symbols).
Symbol n of slot s is word ``1024*s + n/2`` of buffer ``2k + n%2``, so slot 0
uses words 0 to 767 and slot 1 words 1024 to 1791.

Word. A stored word is the symbol's 32 LLR bits in bits 31:0 and a 7-bit
extended Hamming code in bits 38:32. Data bit i sits at Hamming position
p(i), the i-th number from 3 to 38 that is not a power of two (3, 5, 6, 7, 9,
..., 31, 33, ..., 38). Check bit j (j = 0 to 5, word bit 32+j) is the XOR of
the data bits whose p(i) has bit j set. Check bit 6 (word bit 38) makes the
parity of the whole 39-bit word even. On a read, the syndrome s is the
recomputed checks XOR the stored ones, and the overall parity e is the XOR of
all 39 bits.

.. list-table::
   :header-rows: 1

   * - s
     - e
     - Result
   * - 0
     - 0
     - clean
   * - 0 or a power of two
     - 1
     - check bit in error, data used as read, corrected
   * - p(i) for some i
     - 1
     - data bit i flipped, corrected
   * - 39 to 63
     - 1
     - three or more errors, erased
   * - not 0
     - 0
     - two errors, erased

An erased word gives the engine 32 zero bits. ``model/secded.py`` is the
reference, and the unit testbench checks every single error and about 56,000
double errors over 256 words.

Writes. A prior beat at the head of the input looks up the slot that waits
with its tag, and is encoded (four encoders, shared) into a lookup register.
Every beat taken for a slot advances that slot's beat index, and a flag per
slot holds whether the index is still below M/4, so no compare follows the
slot select. From the lookup register, beats with an index below M/4 are
pushed into the engine's write queue of four beats. A beat with no waiting slot, or
one past M/4, is dropped and counted, but a dropped beat with ``prior_tlast``
pushes a marker so that the set still ends. A slot starts waiting one cycle
after the last beat of a set that is not final leaves ``llr_``, and stops
waiting when the beat with ``prior_tlast`` is taken.

A queued beat needs two write cycles, symbols 4b and 4b+1 at word
``1024*s + 2b`` and then 4b+2 and 4b+3 at ``1024*s + 2b + 1``. A write cycle is
any cycle with ``prior_rd_en`` low at the pins, since the RAM port register is
the spine register of the read request. When the last beat of a set has been
written, the slot's priors-written request is raised, and it is sent as a
command once ``slot_wait`` shows at the top.

Reads. The read path has fixed latency, with data at the engine pins exactly
four cycles after the request:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
   * - n
     - ``prior_rd_en`` and ``prior_rd_addr`` at the engine pins
   * - n+1
     - RAM port register in the spine
   * - n+2
     - RAM read data
   * - n+3
     - raw word register, decode
   * - n+4
     - corrected data register at the engine pins

Corrected and erased events are registered with the data and counted in
``regs``, up to eight of each a cycle.

Worst-case stall. The queue fills only while its engine reads in every cycle,
which happens only in a pass Y of the other slot, R = M/2 cycles for two
lanes (768 for M = 1,536). After the last read the head beat is written in
the next two cycles, the queue pops, the lookup register moves into it a cycle
later and takes the input head, and the input ready recovers two cycles after
that. ``prior_tready`` is therefore low for at most R + 12 cycles, 780 cycles
in the worst case. The priors-written command for a set reaches the engine
pins at most 24 cycles after its last beat is taken when the engine is not
reading. Up to eight beats are ahead of it (three in the input, one in the
lookup register, four in the queue) at two write cycles each, its own two
writes follow, and the input, pending, command and spine registers add four.

LLR merge
~~~~~~~~~

Each engine's LLR beats (two symbols) pass the spine register, are registered
again in ``llr_merge``, paired into four-symbol entries and queued, eight
entries an engine. An entry holds no engine number, since the queue gives it. Every set has M/2
engine beats, an even number, so a set's last beat always closes a pair. The
entry records the tag from the allocation table and the final flag, which is
set when the slot has already sent as many sets as its outer count minus one.

``llr_ready`` is a registered stop, and it passes the spine register on its
way to the engine. The engine sends a beat in cycle n only if ``llr_ready``
was high at its pins in cycle n-2. Counted from the cycle in which
``llr_merge`` decides, the engine can therefore still send in the next three
cycles, and three earlier beats are at the pins, in the spine register and in
the input register. Ready is held high only while the queue has room for six
more engine beats beyond the pending half entry and the beat in the input
register.

The arbiter locks onto one engine and passes that engine's entries through
the send register to the east-edge queue until the entry with the set's last
beat. It then picks the next engine in round-robin order that has an entry.
The lock costs one idle cycle per set. When the last beat of a set that is not
final transfers on ``llr_``, the slot is marked as waiting for priors in the
next cycle, from the registered transfer and a registered copy of the beat's
slot.

Registers
~~~~~~~~~

The register side takes ``reg_req`` when idle and the previous acknowledge
has fallen, holds the address and data, and raises a request level. The core
synchronizes it with ``sync_2ff``, copies the held fields, and runs a fixed
six-cycle access. An engine access passes the spine register in each
direction:

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Action
   * - c
     - request seen, fields copied
   * - c+1
     - top register write, or ``cfg_req`` leaves ``regs``
   * - c+2
     - ``cfg_req`` at the engine pins
   * - c+4
     - ``cfg_rdata`` at the engine pins
   * - c+5
     - ``cfg_rdata`` in the spine register
   * - c+6
     - read data held, acknowledge level raised

The acknowledge level falls when the request level does. The register side
synchronizes it, gives ``reg_ack`` for one ``reg_clk`` cycle with the held
read data, and drops its request. The core's acknowledge comes 8 to 9 clk
cycles (5.42 to 6.10 ns) after the ``reg_clk`` edge that raised the request,
and two more synchronizer stages and the state register give ``reg_ack`` in
cycle 5 of the access, within the 4 or 5 that the interface gives. Every crossing is a level held stable while the
other side samples it, so the synchronizers see no pulses in normal
operation.

The resets shape the minimum lengths in *Monrovia-EQ interface*. The core
raises its acknowledge only while the request is still high, and its held
read data has no reset, because the register side may be taking it while the
core reset starts. A core reset that begins after the core has acknowledged
may let the register side take the old result or not. If it is not taken, the
core repeats the access after its reset. The repeat is safe only if the
register side, having taken the result, has dropped its request before the
core leaves reset. That takes up to three ``reg_clk`` cycles and the core's
synchronizer, which the minimum of four ``reg_clk`` cycles on ``rst_n``
covers. A register-port reset drops the request level. The core drops its
acknowledge within three clk cycles, or after finishing the access it had
started (at most six), and the register side's synchronizer shows the low
level two ``reg_clk`` cycles later. Four ``reg_clk`` cycles of ``reg_rst_n``
cover this, and the idle state still waits for the acknowledge to fall.

Reset sequencing
~~~~~~~~~~~~~~~~

``rst_n`` passes ``reset_sync`` (two flops and a register) and the spine
register next to each engine before it drives the engines' ``rst_n`` pins. The engines take three
more cycles. The top's units stay in reset for 16 cycles after the engines'
pins rise, so that no command or observation reaches an engine that is still
in reset and ``cmd_ready`` is high when the units start. The core side of
``regs`` leaves reset at cycle 4 of those 16, when the engines' logic is out of
reset. A request raised in the first ``reg_clk`` cycle after ``rst_n`` rises
then gets its acknowledge in cycle 4 or 5, and its engine access reaches the
engine three cycles after it is taken.
The 64-cycle minimum on ``rst_n`` is the engines' own.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - sample beat taken on ``tone_`` to observation at the engine pins
     - 10
   * - prior read request to data, at the engine pins
     - 4, fixed
   * - second LLR beat of a pair at the engine pins to ``llr_tvalid``
     - 6, or 7 at the start of a set
   * - register access, core request seen to acknowledge level
     - 6
   * - ``rst_n`` sampled high to ``desc_ready`` and ``prior_tready``
     - 20

Verification
~~~~~~~~~~~~

Unit testbenches in ``tb/unit`` run in the simulator and in Verilator:

- ``combiner_tb`` against vectors written by the combiner model;
- ``secded_tb`` with the model's code words, every single error and a sweep of
  double errors;
- ``regs_tb`` with both clocks at five phase offsets, top registers, counters,
  engine windows, back-to-back accesses and each reset during an access;
- ``dispatch_tb`` with refusals, slot choice, a head-of-line wait, two queued
  loads and tone routing;
- ``prior_store_tb`` with drops (including a beat past M/4 that carries the
  set's last flag), writes held off by reads, the priors-written request, read
  latency, and single and double errors injected in its RAM model
  (``prior_ram_model.sv``, which overwrites on a write).

``llr_merge`` has no unit testbench yet and is left to the top-level one.
