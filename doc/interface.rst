Monrovia-EQ interface
=====================

Monrovia-EQ takes tones and allocation descriptors from the front end on its
west edge, exchanges extrinsic LLRs and decoder priors with the LDPC decoder on
its east edge, and is configured over a register port on its north edge. Every
stream is registered at the edge before any logic, and every ready signal
leaves a flop. The core runs on ``clk`` (0.678 ns). The register port runs on
``reg_clk`` (5.0 ns), asynchronous to the core, and reaches the core through a
request and acknowledge handshake.

This note states what a test sees at the ports and registers. Cycle counts are
``clk`` cycles unless ``reg_clk`` is named. "Cycle n" means the clock period
that starts at rising edge n, and a signal "in cycle n" is the value sampled at
the end of that cycle.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``tone_tdata``
     - in
     - 128
     - ``clk``
     - channel estimate or received sample of four antennas
   * - ``tone_tuser``
     - in
     - 1
     - ``clk``
     - 1 on the estimate beat, 0 on the sample beat
   * - ``tone_tlast``
     - in
     - 1
     - ``clk``
     - 1 on the sample beat of an allocation's last tone
   * - ``tone_tvalid``, ``tone_tready``
     - in, out
     - 1, 1
     - ``clk``
     - tone handshake
   * - ``desc_data``
     - in
     - 64
     - ``clk``
     - allocation descriptor
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor handshake
   * - ``prior_tdata``
     - in
     - 128
     - ``clk``
     - four symbols of decoder priors
   * - ``prior_tuser``
     - in
     - 8
     - ``clk``
     - allocation tag
   * - ``prior_tlast``
     - in
     - 1
     - ``clk``
     - 1 on the last beat of a prior set
   * - ``prior_tvalid``, ``prior_tready``
     - in, out
     - 1, 1
     - ``clk``
     - prior handshake
   * - ``llr_tdata``
     - out
     - 128
     - ``clk``
     - four symbols of extrinsic LLRs
   * - ``llr_tuser``
     - out
     - 9
     - ``clk``
     - bit 8 final set, bits 7:0 allocation tag
   * - ``llr_tlast``
     - out
     - 1
     - ``clk``
     - 1 on the last beat of an LLR set
   * - ``llr_tvalid``, ``llr_tready``
     - out, in
     - 1, 1
     - ``clk``
     - LLR handshake
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - register port reset, active low
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - ``reg_clk``
     - access request, write when 1
   * - ``reg_addr``
     - in
     - 16
     - ``reg_clk``
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid with ``reg_ack``
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - access complete, one cycle
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - both
     - scan chains

The tone and descriptor inputs arrive 300 ps into the cycle and the decoder
streams 370 ps into the cycle. Register port inputs arrive 2.0 ns into the
5 ns ``reg_clk`` cycle.

Data formats
------------

Tone beats
~~~~~~~~~~

Antenna a (0 to 3) carries I in ``tone_tdata[32a+15:32a]`` and Q in
``tone_tdata[32a+31:32a+16]``, both signed 16-bit Q1.15. Each tone is two
beats, its channel estimate h and then its received sample y. The tones of an
allocation are sent in tone order, 2M beats in all.

The sample scale is fixed. One constellation unit at unit channel gain is
2048 in y, so with a channel estimate h (Q1.15, 32768 is 1.0) and a
transmitted point x in constellation units the noiseless sample is
y = (h / 32768) * x * 2048. A 256-QAM edge point (15 units) at unit gain is
30720. This leaves headroom for four antennas in the combiner.

The front end sets the level. With a channel of rms gain a per antenna (a as
a fraction of Q1.15 full scale) the combined gain g averages 4a² in Q4.12,
and the solve is an MMSE solve for every tone with g of 1/256 (16) or more,
which is a = 1/32 on average. A DFT-spread 256-QAM tone is about 13
constellation units rms, so y starts to clip near a = 0.3 and about 1% of the
sample components clip at a = 0.5. In the model, allocations of 96 to 300
tones over one to four taps at 30 dB SNR decode without a hard-decision
error from a = 0.1 to 0.3, and below about a = 0.08 tones in a fade lose
bits to the rounding of g, where a floating-point LMMSE on the same rounded z
and g loses bits too.

The design pairs beats by position. The first beat taken for an allocation
and every second beat after it are used as estimates, and the other beats as
samples. The allocation ends with its 2M-th beat. ``tone_tuser`` and
``tone_tlast`` must follow the format above but are not checked.

Descriptors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``desc_data``
     - Field
   * - 1:0
     - carrier, which is the engine number
   * - 12:2
     - M, the number of tones
   * - 20:13
     - allocation tag
   * - 23:21
     - inner iterations minus one
   * - 26:24
     - outer iterations minus one
   * - 47:32
     - noise variance, unsigned, in the scale of the gain (4096 is 1.0)
   * - 31:27, 63:48
     - zero, ignored

M must be an NR transform size, ``12 * 2**a * 3**b * 5**c`` with M at most
1,536. There are 38 such sizes from 12 to 1,536. Any other M is refused. The
noise variance is the per-antenna noise power of y, in squared constellation
units at unit gain, times 4096. For noise of power p on each I and Q pair of
y in Q1.15 (as a fraction of full scale squared), the field is
``round(p * 2**20)``.

LLR and prior beats
~~~~~~~~~~~~~~~~~~~

Both decoder streams carry four symbols a beat. Beat b of a set holds symbols
4b to 4b+3, symbol 4b+i in bits ``32i+31:32i``. Within a symbol, LLR j (0 to
7) is the signed 4-bit value in bits ``4j+3:4j``. LLRs 0 to 3 belong to the I
dimension and 4 to 7 to the Q dimension, most significant bit of the Gray
label first, and a positive LLR favours bit value 0. A set of an M-tone
allocation is M/4 beats with ``tlast`` on the last.

Tags
~~~~

A tag identifies one allocation in flight, from the cycle its descriptor is
taken until the last beat of its final LLR set has left ``llr_``. The front end
must not give a tag to a new descriptor while an allocation with that tag is
in flight on any carrier. On ``llr_``, every beat of a set carries
``llr_tuser[7:0]`` = tag and ``llr_tuser[8]`` = 1 when the set is the
allocation's final one. On ``prior_``, every beat carries ``prior_tuser`` =
tag.

Streams
-------

All four streams transfer a beat at a rising edge of ``clk`` where valid and
ready are both high. The source must hold valid and its data until the
transfer. Ready may rise and fall in any cycle. The design never makes a
ready depend on the valid or data in the same cycle.

Descriptors
~~~~~~~~~~~

The descriptor input holds one descriptor. ``desc_ready`` is low while it
holds one. While the input is empty, ``desc_ready`` is high in every second
cycle, so a descriptor offered steadily is taken within two cycles of the
input emptying. A held descriptor
is handled by dispatch in order of arrival:

- when M is not an NR size it is refused. It is dropped, ``DESC_REJECTED``
  counts it, and no tones may follow for it;
- otherwise it waits until its engine has a slot that is free and at most one
  other accepted allocation is still loading tones. It is then accepted, the
  engine's lowest free slot is started, and its tones are owed.

A descriptor that waits for a slot keeps the input full, so every descriptor
behind it waits too (head of line), whatever its carrier. A slot is free from
the third cycle after the last beat of its allocation's final LLR set has been
transferred on ``llr_`` until the next start.

Tones
~~~~~

``tone_tready`` is high only while tone beats are owed, that is while an
accepted allocation has not had all its 2M beats taken. It is low in the
cycle after the last owed beat is taken, and it can fall one cycle early near
the end of a load when ``tone_tvalid`` was low, because the design counts a
beat offered in the previous cycle as taken until it knows otherwise. Tones
for accepted allocations are taken in the order the allocations were accepted,
with no gap needed between allocations. The tone path never stalls once a
beat is taken, so ``tone_tready`` stays high at one beat a cycle as long as
beats are owed.

Priors
~~~~~~

``prior_tready`` is high while the prior input buffer has room and falls only
when the buffer is full. The buffer fills only when the beat at its head is
for an engine whose write queue is full. Beats are otherwise routed at one a
cycle. See Back-pressure for the worst case.

LLRs
~~~~

``llr_tvalid``, ``llr_tdata``, ``llr_tuser`` and ``llr_tlast`` leave flops and
hold while ``llr_tready`` is low. A set is sent whole. Once its first beat has
been sent, no beat of another set is sent until its last beat. ``llr_tvalid``
can be low for some cycles inside a set, since an engine produces two symbols
a cycle and the port carries four. An engine's sets leave in the order the
engine ended them. When a set ends, the next set comes from the next engine in
round-robin order (engine k+1, k+2, and so on, modulo 4) that has a beat of a
set waiting.

After a stop, the beats that the LLR merge holds for the engine leave first,
and the merge starts the engine again early enough for its next beats to
follow within a few cycles. When ``llr_tready`` has been low for 1,000
cycles or more with a beat waiting and is then held high, at least 13 beats
leave in consecutive cycles, and the gap after them is at most three cycles,
unless the set ends first. The merge raises the engine's ``llr_ready`` as
soon as it has room for six engine beats again (Monrovia-EQ specification,
section Partition ports).

One allocation
--------------

For an allocation of M tones with Ni inner and No outer iterations on
carrier k, the ports see these events in this order:

#. The descriptor is taken on ``desc_`` and accepted as described above.
   ``STATUS`` shows the slot busy from then on.
#. The 2M tone beats are taken on ``tone_``.
#. For each outer iteration but the last, an LLR set of M/4 beats leaves on
   ``llr_`` with ``llr_tuser`` = {0, tag}. The slot then waits for priors
   (``STATUS`` slot_wait bit).
#. The decoder sends the priors for that set on ``prior_``: M/4 beats, symbol
   order, ``prior_tuser`` = tag, ``prior_tlast`` on the last. Once the last
   beat is written, the engine goes on with the next outer iteration.
#. After the last outer iteration the final LLR set leaves with
   ``llr_tuser`` = {1, tag}. The slot is then free and the tag may be reused.

In outer iteration 0 the priors are zero. An allocation with No = 1 sends
only its final set and takes no priors.

Decoder contract
----------------

- The priors for an LLR set are sent only after the set's last beat has
  been transferred on ``llr_``. The first prior beat may be offered in the
  next cycle.
- Priors depend only on LLR sets already sent. No prior set may wait for an
  LLR set of an allocation that has not been accepted, or the system can
  deadlock.
- A prior set is exactly M/4 beats in symbol order with ``prior_tlast`` on the
  last and ``prior_tuser`` = tag on every beat. Sets for different
  allocations may not interleave beat by beat on ``prior_``.
- The round trip, from the last LLR beat of a set to the last prior beat of
  its answer, delays that allocation's next outer iteration by the same
  amount. It is counted in the four-carrier budget of the Monrovia-EQ
  specification. The priors-written command reaches the engine at most 24
  cycles after the last prior beat is taken when the engine is not reading
  priors for its other slot, and at most the worst-case stall below later
  otherwise.

Four carriers
-------------

Engine k serves carrier k, and each engine holds two allocations (slots 0 and
1). The four engines run independently. They share the descriptor and tone
streams on the west edge and the two decoder streams on the east edge. The
front end should interleave the carriers' descriptors and send a descriptor
only for a carrier with fewer than two allocations in flight. The slot of an
allocation stays busy until its final LLR set has left ``llr_``, as
``STATUS`` shows. A descriptor that meets a full engine blocks the
descriptor and tone streams of all carriers until a slot of that engine frees.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. All of them are in the
``clk`` domain and are reached through the register port. Addresses not listed
read 0 and ignore writes, and every access is acknowledged. Writes to
read-only registers are ignored.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D45_5101
     - identification
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - bits 7:0 slot busy, bits 15:8 slot waiting for priors, engine k slot s
       at bit 2k+s of each byte
   * - 0x0008
     - ``ECC_CORRECTED``
     - RO
     - 0
     - prior words read with a corrected single-bit error
   * - 0x000C
     - ``ECC_ERASED``
     - RO
     - 0
     - prior words read with an uncorrectable error and sent as erasures
   * - 0x0010
     - ``DESC_REJECTED``
     - RO
     - 0
     - descriptors refused because M is not an NR size
   * - 0x0014
     - ``PRIOR_DROPPED``
     - RO
     - 0
     - prior beats dropped
   * - 0x0018
     - ``COUNTER_CLEAR``
     - WO
     -
     - writing 1 to bit i clears counter i (0 ``ECC_CORRECTED``,
       1 ``ECC_ERASED``, 2 ``DESC_REJECTED``, 3 ``PRIOR_DROPPED``)
   * - 0x001C
     - ``SCRATCH``
     - RW
     - 0
     - read-back only

The four counters saturate at 0xFFFF_FFFF. ``COUNTER_CLEAR`` reads 0.
``STATUS`` shows a slot busy from the cycle after dispatch accepts its
descriptor until two cycles after the last beat of its final LLR set has been
transferred on ``llr_``, and free from the third, when dispatch can accept the
next descriptor for it. It shows a slot waiting for priors from the third
cycle after the last beat of a set that is not final has been transferred on
``llr_`` until two cycles after that set's ``prior_tlast`` beat is taken,
or later by as long as that beat waits behind earlier beats in the prior
input buffer. A read returns the state of the core cycle that takes its data
(section Register port).

Engine windows
~~~~~~~~~~~~~~

Addresses 0x1000 + 0x400k to 0x13FF + 0x400k reach engine k (k = 0 to 3).
Byte address bits 9:2 go unchanged to the engine's configuration address, so
registers added to the engine later need no change at the top.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ENGINE_ID``
     - RO
     - 0x0000_E000 + LANES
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
     - bits 2:0 slot 0, bits 6:4 slot 1 (0 idle, 1 loading, 2 iterating,
       3 output, 4 waiting for priors)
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
     - signed, largest (cycles - 1.5M) of any inner iteration since the last
       clear
   * - 0x07
     - ``STATS_CLEAR``
     - WO
     -
     - any write clears ``MAX_EXCESS`` to 0x8000_0000 and ``ITER_COUNT`` to
       0; reads 0
   * - 0x08
     - ``ITER_COUNT``
     - RO
     - 0
     - inner iterations measured since the last clear, both slots

Engine byte addresses 0x1040 to 0x1053 (words 0x10 to 0x14) and their
copies in the other windows are reserved for a later damping table and
variance floor. The frozen design reads 0 there and ignores writes. Every
engine register ignores write data bits 31:16. The
Monrovia-EQ specification, section Engine control, defines when an engine
updates its statistics.

Register port
-------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four stable until ``reg_ack``. ``reg_ack`` is high for exactly
one ``reg_clk`` cycle. In that cycle ``reg_rdata`` holds the read data (0 for a
write). The master then lowers ``reg_req`` and keeps it low for at least one
cycle before the next request. ``reg_rdata`` keeps its value between accesses
and is 0 after ``reg_rst_n``.

Counting the first cycle with ``reg_req`` high as cycle 0, ``reg_ack`` is high
in cycle 4 or 5 when the core is out of reset. Which of the two depends on the
phase of ``clk`` against ``reg_clk``. The core takes the request 2 to 3
``clk`` cycles after the ``reg_clk`` edge that samples ``reg_req``, drives an
engine access onto the engine's configuration port two cycles later, and
raises its acknowledge 6 cycles after taking the request. A write has taken effect in the core
when ``reg_ack`` is given, so a read that follows returns the written value.
Back-to-back accesses keep this timing, because the request of cycle N+2 after
an acknowledge in cycle N is taken at once.
``reg_clk`` may stop between accesses, from cycle N+2 after an acknowledge in
cycle N.

Prior storage errors
--------------------

Each prior symbol is stored as one 39-bit word, its 32 LLR bits and a 7-bit
extended Hamming code. Every read of a word is checked:

- a single-bit error is corrected, the engine gets the stored LLRs, and
  ``ECC_CORRECTED`` counts the word;
- a double-bit error is detected, the engine gets eight zero LLRs for the
  symbol (an erasure), and ``ECC_ERASED`` counts the word;
- three or more errors may be miscorrected or pass unseen.

A word is checked and counted at each read, and an engine reads its priors in
each pass Y of an outer iteration, so one faulty word is counted once for each
such pass. Errors cannot be injected at the ports. A test injects them in the
model of the 2048x39 SRAM (a bit mask applied to the word read) and observes
the counters and the LLRs that follow.

Back-pressure
-------------

- ``llr_tready`` low holds the LLR output. Each engine has its own LLR queue,
  so an engine stalls only when its own queue is full. The other engines go
  on until they too have a set to send.
- ``prior_tready`` stalls only when the beat at the head of the prior input is
  for an engine whose write queue is full. Writes go into the prior buffers
  only in cycles in which that engine does not read them, and a queued beat
  needs two free cycles. An engine reads at most R cycles in a row, one pass Y
  of its other slot, with R = M/2 for two lanes (768 cycles for M = 1,536).
  ``prior_tready`` is therefore low for at most R + 12 consecutive cycles,
  780 cycles for M = 1,536. This bound holds for every engine, so a prior
  stream blocked for one engine blocks the others no longer.
- Tones never stall once owed, and a descriptor waits only as described under
  Descriptors.

Refused descriptors and dropped priors
--------------------------------------

A refused descriptor is taken and dropped, counted in ``DESC_REJECTED``, and
starts nothing. The inner and outer iteration fields are three bits wide and
cannot be out of range.

A prior beat is dropped and counted in ``PRIOR_DROPPED`` when its tag belongs
to no allocation that waits for priors, or when it comes after the first M/4
beats of a set. An allocation waits for priors from the cycle after the last
beat of a set that is not final has been transferred on ``llr_`` until the
beat with ``prior_tlast`` for it is taken. A dropped beat that carries
``prior_tlast`` for a waiting allocation still ends its set. A set with fewer
than M/4 beats leaves the missing symbols with the values of an earlier set,
which the decoder must avoid.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two register accesses
     - cannot meet, because the port carries one access at a time
   * - register write to ``DAMPING`` during an allocation
     - each slot samples ``DAMPING`` when its pass Y starts, so the new value
       is used from the next pass Y of each slot. Which pass that is depends
       on timing and is free
   * - ``COUNTER_CLEAR`` and a counted event in the same core cycle
     - the clear wins and the event is not counted. Events within the
       register access time of the clear may fall on either side
   * - two counted events in one cycle (several engines reading priors)
     - all are counted
   * - ``STATS_CLEAR`` and an engine statistics update
     - the clear wins (the engine's rule)
   * - prior write and prior read on one buffer
     - the read wins and the write waits. They never touch the same word,
       because a slot's priors are written only while it waits, and a waiting
       slot reads none
   * - priors-written and start commands for one engine
     - sent one after the other. The order is free
   * - descriptor for an engine whose slots are full
     - the descriptor stays held, ``desc_ready`` stays low, and every
       descriptor behind it waits (head of line)
   * - LLR sets of several engines
     - whole sets in round-robin order, as under LLRs
   * - prior beat whose tag matches two waiting allocations
     - cannot happen with unique tags. If it does, the lowest engine and slot
       number takes the beat

Resets
------

Each reset input passes a two-flop synchronizer and a register in its own
clock, so its internal reset follows the pin by 3 cycles at both edges. The
design has no asynchronous reset. Below, "edge n" counts rising edges of the
named clock from the edge that first samples the reset pin at its new level
(edge 0).

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum low time
   * - ``rst_n``
     - the whole core: engines, dispatch, prior and LLR queues, combiner
       control, top registers and counters, and the core side of the register
       handshake
     - 64 ``clk`` cycles and 4 ``reg_clk`` cycles, both clocks running
   * - ``reg_rst_n``
     - the register-port side only: the access state, ``reg_ack`` and
       ``reg_rdata``
     - 4 ``reg_clk`` cycles, both clocks running

The 64 cycles flush the engines' data pipelines, which have no reset. The 4
``reg_clk`` cycles cover the handshake. A core reset must outlast an
acknowledge already on its way to the register side, and a register-port reset
must outlast the core's reply to a request it withdraws.

Core reset alone
~~~~~~~~~~~~~~~~

From edge 4 after ``rst_n`` falls, ``desc_ready``, ``tone_tready``,
``prior_tready`` and ``llr_tvalid`` are low and ``llr_tuser`` and ``llr_tlast``
are 0. Every beat not yet sent is lost, and so are beats taken before edge 4.
The front end and the decoder must drop every descriptor, tone beat and prior
beat not taken by edge 4, and every prior set that answers an LLR set sent
before the reset. The front end then starts with a new descriptor.
The engines' ``rst_n`` pins follow at edge 4 as well. The prior buffers are not
cleared, but an engine reads no prior before the decoder has written it.

After ``rst_n`` rises, the engines leave reset first, and the top's units 16
cycles later. ``desc_ready`` and ``prior_tready`` are high from edge 20, and a
descriptor or prior beat offered then is taken cleanly. ``tone_tready`` stays
low until a descriptor is accepted.

A register access in flight is not acknowledged while the core is in reset.
The request stays pending and the core performs it after its reset ends, so
a read returns the value after reset and a write takes effect after reset.
``reg_ack`` then comes within 8 ``reg_clk`` cycles after ``rst_n`` rises. One
case differs: when the core had already finished the access as its reset
began, the register side may still take that acknowledge, with the result
from before the reset. Both outcomes are correct, and a test must accept
either.

Register-port reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

From ``reg_clk`` edge 4 after ``reg_rst_n`` falls, ``reg_ack`` and
``reg_rdata`` are 0 and the access in flight is abandoned. It is never
acknowledged, and its write may or may not have taken effect in the core. The
core side drops the abandoned access within a few ``clk`` cycles. The first
access offered after the reset is taken cleanly: a request held high on
``reg_req`` is taken at ``reg_clk`` edge 4 after ``reg_rst_n`` rises and is
acknowledged with the normal timing, counting that edge as the end of cycle 0. The core, its streams and its
registers are not affected.

Both resets
~~~~~~~~~~~

Each side behaves as when reset alone. When both resets end, a new register
access is acknowledged within 8 ``reg_clk`` cycles after the later of the two
rising edges.

Observing the design
--------------------

A test sees the design through the streams and the registers:

- slot occupancy and waiting for priors in ``STATUS``, and each slot's state
  in ``SLOT_STATE`` of its engine;
- refusals in ``DESC_REJECTED`` and dropped prior beats in
  ``PRIOR_DROPPED``;
- storage errors in ``ECC_CORRECTED`` and ``ECC_ERASED``, with the injection
  described under Prior storage errors;
- iteration timing in ``ITER_CYCLES0``, ``ITER_CYCLES1``, ``MAX_EXCESS`` and
  ``ITER_COUNT``;
- reset behaviour through the ready signals, ``llr_tvalid``, ``reg_ack`` and
  the reset values of the registers.

Every LLR beat, with its tag and final bit, can be compared in order with the
reference model of the Monrovia-EQ specification.

Scan
----

``scan_en`` must be 0 in functional mode. ``scan_in[8k+7:8k]`` and
``scan_out[8k+7:8k]`` are the eight chains of engine k. Bits 32 to 38 are the
top's core chains and bit 39 is the register-port chain. In functional mode
``scan_out`` carries no information.
