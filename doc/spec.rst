Monrovia-EQ specification
=========================

Monrovia-EQ is the expectation-propagation (EP) frequency-domain equalizer of
the uplink baseband. Uplink data is DFT-spread OFDM, one layer, on four receive
antennas. The top level, ``monrovia_eq``, combines each tone's four antenna
samples against their channel estimates into one observation and gain,
dispatches user allocations of up to 1,536 tones to four identical engine
partitions (``eq_engine``, instances ``u_engine0`` to ``u_engine3``), holds the
decoder priors and merges the extrinsic LLRs. Each engine runs the EP inner
loop on two resident allocations (slots 0 and 1). Engine k serves carrier k.

This document is the plan of record. Unit sections are included at the end.
Interface behaviour seen at the ports and registers is in *Monrovia-EQ
interface*, which is the document to verify from.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Core clock
     - ``clk``
     - 0.678 ns (1.475 GHz) in mode ``func``
   * - Register clock
     - ``reg_clk``
     - 5.0 ns in ``func``, asynchronous to ``clk``
   * - Scan shift
     - mode ``shift``
     - both clocks at 10 ns, ``scan_en`` held at 1
   * - Core reset
     - ``rst_n``
     - active low, two-flop synchronizer in ``clk``, then synchronous
   * - Register reset
     - ``reg_rst_n``
     - active low, two-flop synchronizer in ``reg_clk``, then synchronous

The partition has only ``clk`` and ``rst_n``. Every reset input passes a
two-flop reset synchronizer (``reset_sync``) and a registered distribution
tree; no flop has an asynchronous reset, since ASAP7 has no scan flop with one.
The partition synchronizes ``rst_n`` again, so an engine leaves reset a few
cycles after the top's core logic. The top therefore holds its ports, commands
and observations for 16 cycles after its own reset ends, which covers the
partition's synchronizer and distribution tree. The register port's core side
leaves reset 12 cycles earlier, with the engines' own logic, because its
engine accesses reach that logic only three cycles after they are taken.

Timing is signed off at SS, 0.63 V, 100 C with 20 ps setup and 8 ps hold
uncertainty and 5% OCV.

Number formats
--------------

All arithmetic is two's complement. A right shift by ``s`` with rounding adds
``2**(s-1)`` and then shifts arithmetically (round half up). A result that
leaves its width saturates to the largest or smallest value of that width.
Every unit section states its own widths and shifts; the Python reference
model in ``model/`` follows them bit for bit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Antenna sample, channel estimate
     - 16-bit I and 16-bit Q
     - Q1.15
   * - Observation z (combined sample)
     - 16-bit I and Q
     - stated in the combiner section
   * - Gain g (sum of squared channel magnitudes)
     - 16-bit unsigned
     - stated in the combiner section
   * - Transform sample, symbol mean
     - 16-bit I and Q
     - one constellation unit (the distance from 0 to the point 1) is 256
   * - Symbol variance
     - 16-bit unsigned
     - one squared unit is 256
   * - Prior and extrinsic LLR
     - 4-bit signed, eight per symbol
     - stated in the moment-matching section

A 256-QAM symbol is two 16-PAM dimensions with points -15, -13, ..., 15.
LLR j of a symbol (j = 0 to 7) sits in bits ``4j+3:4j`` of its 32-bit field.
LLRs 0 to 3 belong to the I dimension and 4 to 7 to the Q dimension, most
significant bit of the PAM label first, Gray mapped. A positive LLR favours
bit value 0.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Signals
     - Edge
     - External delay
   * - Tones in (AXI4-Stream)
     - ``tone_tdata[127:0]``, ``tone_tuser``, ``tone_tlast``,
       ``tone_tvalid``, ``tone_tready``
     - west
     - 300 ps
   * - Allocation descriptors
     - ``desc_data[63:0]``, ``desc_valid``, ``desc_ready``
     - west
     - 300 ps
   * - Decoder priors in (AXI4-Stream)
     - ``prior_tdata[127:0]``, ``prior_tuser[7:0]``, ``prior_tlast``,
       ``prior_tvalid``, ``prior_tready``
     - east
     - 370 ps
   * - Extrinsic LLRs out (AXI4-Stream)
     - ``llr_tdata[127:0]``, ``llr_tuser[8:0]``, ``llr_tlast``,
       ``llr_tvalid``, ``llr_tready``
     - east
     - 370 ps
   * - Register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[15:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``,
       ``reg_ack``
     - north
     - 2.0 ns of 5 ns
   * - Clock, reset, test
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[39:0]``,
       ``scan_out[39:0]``
     - north
     - 40% of the 10 ns shift period

Scan chains at the top: ``scan_in[8k+7:8k]`` and ``scan_out[8k+7:8k]`` connect
the eight chains of engine k, bits 32 to 38 are the top's core chains and bit
39 is the register-port chain.

Tone beat. Antenna a (0 to 3) has I in ``tone_tdata[32a+15:32a]`` and Q in
``tone_tdata[32a+31:32a+16]``. Each tone is two beats: its channel estimate
(``tone_tuser`` = 1), then its received sample (``tone_tuser`` = 0).
``tone_tlast`` marks the sample beat of an allocation's last tone.

Descriptor fields (``desc_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - carrier, which is the engine number
   * - 12:2
     - M, the number of tones, an NR transform size from 12 to 1,536
   * - 20:13
     - allocation tag
   * - 23:21
     - inner iterations minus one
   * - 26:24
     - outer iterations minus one
   * - 47:32
     - noise variance, 16-bit unsigned, in the scale of the gain g
   * - 31:27, 63:48
     - zero

The nominal workload uses four inner and four outer iterations.

Top-level units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``combiner``
     - z = sum over antennas of conj(h)·y and g = sum of abs(h)**2, one tone
       every two beats
   * - ``dispatch``
     - takes a descriptor only while its engine has a free slot, then routes
       that allocation's combined tones to the engine
   * - ``prior_store``
     - eight 2048x39 buffers (32 data bits and a 7-bit SECDED code), write
       FIFOs, correction, erasure of uncorrectable words, counters
   * - ``llr_merge``
     - a FIFO per engine, whole LLR sets at a time onto ``llr_``
   * - ``regs``
     - register port on ``reg_clk``, handshake synchronizer into ``clk``,
       top registers and the engine windows
   * - wrappers
     - ``sram_256x128``, ``sram_2048x39``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``

Prior buffers. Engine k owns buffers 2k (even symbols) and 2k+1 (odd
symbols). Symbol n of slot s is word ``1024*s + n/2`` of buffer ``2k + n%2``,
so one read address gives the pair of symbols 2j and 2j+1.

Partition ports
---------------

Every partition port is registered inside the partition, and every port sits on
the spine edge so that one hardened view serves all four placed orientations.

.. list-table::
   :header-rows: 1

   * - Group
     - Signals
     - Direction
   * - Clock, reset
     - ``clk``, ``rst_n``
     - in
   * - Scan
     - ``scan_en``, ``scan_in[7:0]``; ``scan_out[7:0]``
     - in; out
   * - Observations
     - ``obs_valid``, ``obs_slot``, ``obs_last``, ``obs_data[63:0]``
     - in
   * - Commands
     - ``cmd_valid``, ``cmd_data[47:0]``; ``cmd_ready``
     - in; out
   * - Slot state
     - ``slot_busy[1:0]``, ``slot_wait[1:0]``
     - out
   * - Prior reads
     - ``prior_rd_en``, ``prior_rd_addr[10:0]``; ``prior_rd_data[63:0]``
     - out; in
   * - LLR out
     - ``llr_valid``, ``llr_slot``, ``llr_last``, ``llr_data[63:0]``;
       ``llr_ready``
     - out; in
   * - Configuration
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``;
       ``cfg_rdata[31:0]``
     - in; out

Observation word (``obs_data``, and half of an observation-store word): z I in
bits 15:0, z Q in 31:16, g in 47:32, zero in 63:48. One tone arrives at most
every second cycle. ``obs_last`` marks the allocation's last tone.

Commands (``cmd_data``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:46
     - type: 0 start allocation, 1 priors written
   * - 45
     - slot
   * - 10:0
     - M (start)
   * - 13:11
     - inner iterations minus one (start)
   * - 16:14
     - outer iterations minus one (start)
   * - 32:17
     - noise variance (start)
   * - 44:33
     - zero, ignored

A start command is sent only for a slot whose ``slot_busy`` is 0, and the
allocation's tones follow it. ``slot_busy[s]`` rises with the start command
and falls after slot s's final LLR word has left the partition.
``slot_wait[s]`` is high while slot s has sent an LLR set that is not final
and waits for its priors; the top then writes the priors and sends the
priors-written command. While slot s waits, its slot engine reads and writes
none of its nine memories, and their chip enables stay low.

Prior reads have a fixed latency: ``prior_rd_data`` is at the partition pins
exactly four cycles after ``prior_rd_en`` and its address were at the pins.
Bits 31:0 hold symbol 2j and bits 63:32 symbol 2j+1 of the word addressed.
An uncorrectable word is returned as eight zero LLRs.

Configuration reads: ``cfg_rdata`` is at the pins two cycles after ``cfg_req``
with ``cfg_we`` = 0 was at the pins.

LLR port: two symbols a beat (symbol 2j in bits 31:0), in symbol order, with
``llr_last`` on the last beat of a set. Because both sides register the port,
``llr_ready`` is a registered stop rather than a per-beat acknowledge: the
engine sends a beat in cycle n only if ``llr_ready`` was high at its pins in
cycle n-2, and every beat sent is taken. The top lowers ``llr_ready`` while it
has room for fewer than six more beats, which covers the beats in flight
across the partition's and the spine's registers.

Engine architecture
-------------------

Each slot has its own slot engine (``xform``, instances ``u_xform0`` and
``u_xform1``): its nine memories (three observation stores, three cavity
stores, three transform buffers, all ``sram_256x128``), four radix-stage units
of ``LANES`` samples a cycle, and all address generation for its passes. The
two slots share the solve units and the moment-matching and cavity-update
units, which are pure pipelines with fixed latency, granted to one slot for a
whole pass. ``sched`` sequences each slot's passes and grants the shared
units, ``cfg`` holds the configuration and status registers.

``LANES`` (planned 2, accepted 1 to 2) is the number of solve units, of
moment-matching units, and the samples a cycle of each radix-stage unit.
Throughput scales with it.

Passes. A transform of size M has S radix stages (radix 2, 3, 4 or 5) grouped
into P = ceil(S/2) pairs; forward pairs are decimation in frequency and inverse
pairs decimation in time, so the last forward pair and the first inverse pair
work on the same groups of tones. One inner iteration of a slot is:

.. list-table::
   :header-rows: 1

   * - Pass
     - Work
     - Rate (LANES = 2)
   * - X
     - last forward pair, solve, first inverse pair
     - 2 tones a cycle, M/2 cycles
   * - I
     - middle inverse pair (only where P = 3)
     - 4 samples a cycle, M/4 cycles
   * - Y
     - last inverse pair, moment matching and cavity update, first forward
       pair
     - 2 symbols a cycle, M/2 cycles
   * - F
     - middle forward pair (only where P = 3)
     - 4 samples a cycle, M/4 cycles

In passes I and F the four radix-stage units form two pairs that split the
data; in X and Y they form one chain with the shared units in its middle. The
solve units are granted for a whole pass X and the moment-matching units with
the prior-read port for a whole pass Y, with the larger slot yielding to the
smaller one and the phase rules of section Engine control, Grants; passes I
and F need nothing shared. A slot therefore never waits for the other slot's
radix-stage units, and two allocations of any sizes proceed independently
except where both want the same shared pass.

With P = 2 pass X holds the second forward pair and the first inverse pair,
and pass Y the second inverse pair and the first forward pair. With P = 1 the
only pair of each direction sits in pass X, and pass Y holds moment matching
alone. In every case the data that pass Y reads is called the pass-Y input.

Outer iterations. In outer iteration 0 the priors are zero and are not read.
The last pass Y of an outer iteration computes extrinsic LLRs instead of the
cavity update and writes them four symbols a word, in symbol order, into the
slot's free transform-buffer region. An output pass then sends them over the
LLR port. After an LLR set that is not final the slot waits for the
priors-written command, repeats that pass Y with the new priors from the
unchanged pass-Y input, and goes on.

Engine-internal interfaces
--------------------------

The shared pipelines have fixed latencies, set in ``eq_pkg``:

.. list-table::
   :header-rows: 1

   * - Constant
     - Meaning
   * - ``SOLVE_LATENCY``
     - cycles from operands at the ``solve`` inputs to its result
   * - ``MM_LATENCY``
     - cycles from operands at the ``mm`` inputs to its results
   * - ``PRIOR_LATENCY``
     - cycles from a prior read request inside the engine to its data inside
       the engine

``solve`` (one tone a cycle): inputs are the transformed tone (16-bit I and
Q), its observation word (z and g), and per pass the average prior variance
and the noise variance. Outputs are the solved tone and the tone's term of the
posterior-variance sum.

``mm`` (moment matching and cavity update, one symbol a cycle): inputs are the
inverse-transform output (16-bit I and Q), the symbol's cavity mean and
variance, its eight prior LLRs, and per pass the scalar constants of the
iteration, the damping factor and the final-pass flag. Outputs are the new
cavity mean and variance, the forward-transform input (the new mean), the
symbol's term of the average-variance sum and, in a final pass, its eight
extrinsic LLRs.

``ep_scalar`` computes, once per iteration and over several cycles, the
scalar constants that pass Y needs from the sums of pass X and the previous
pass Y.

Four-carrier budget
-------------------

A 100 MHz carrier at 30 kHz spacing has 3,276 tones in each of the 14 OFDM
symbols of a 0.5 ms slot, so an engine has 1.475 GHz x 0.5 ms / 14 = 52,679
cycles a symbol, or 105,358 slot-cycles with two slots. An allocation of M
tones holds its slot for the times below (nominal four inner by four outer
iterations, LANES = 2).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Load, one tone every second cycle
     - 2M
   * - 16 inner iterations
     - 16 x (1.5M + e), e the measured excess
   * - Three repeated Y passes
     - 1.5M
   * - Four output passes, two symbols a cycle
     - 2M
   * - Three prior sets written, one symbol a cycle
     - 3M
   * - Three decoder round trips
     - 3 T

Summed over a carrier's 3,276 tones this is 32.5 x 3,276 = 106,470
slot-cycles before any excess or decoder time, which is 1.1% over the 105,358
available. The budget therefore does not close with the present schedule, and
the item stays open in the review table (findings S4 and N2). The iteration
allowance of the requirements alone (16 x 1.5M) takes 78,624 of the 105,358
slot-cycles. The loads, output passes and prior writes, which hold a slot
without iterating, are the parts to overlap.

Size
----

The first synthesis of each level gave far more cells than planned (runs
recorded in runs/, synthesis at SS with LVT, RVT and SLVT cells, registers
kept by name).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Measured cells
     - Registers
     - Cell area (um2)
   * - ``eq_engine``, first synthesis
     - 62,000
     - 382,845
     - 56,730
     - 51,355
   * - ``eq_engine``, present RTL
     - 62,000
     - 378,421
     - 57,928
     - about 51,000
   * - ``monrovia_eq`` own logic, present RTL
     - 35,000
     - 61,282
     - 15,353
     - not recorded

The average cell is about 0.135 um2. Where the engine's cells go was
measured by synthesizing each unit alone for area, with the level's settings
and no constraints (``make eq_engine-unit-sizes``, present RTL):

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells alone
     - Registers
     - Instances in the engine
     - Share of the engine
   * - ``xform`` (slot engine, all below included)
     - 156,983
     - 21,121
     - 2
     - 83%
   * - ``xform_pair`` (two radix stages, two twiddle multiplies)
     - 20,809
     - 3,768
     - 4 in each slot engine
     - 44%
   * - ``radix_stage``
     - 9,265
     - 2,075
     - 2 in each pair
     - in the pairs
   * - ``xform_cmul``
     - 2,521
     - 277
     - 2 in each pair
     - in the pairs
   * - ``xform_twiddle``
     - 3,171
     - 416
     - 4 in each slot engine
     - 7%
   * - ``mm`` (two ``pam_dimension``)
     - 12,233
     - 2,470
     - 2
     - 6%
   * - ``ep_solve``
     - 5,339
     - 1,100
     - 2
     - 3%
   * - ``cavity``
     - 5,043
     - 1,168
     - 2
     - 3%
   * - ``ep_scalar``
     - 2,323
     - 426
     - 2
     - 1%
   * - ``sched`` and ``cfg``
     - 2,063
     - 455
     - 1 each
     - under 1%

The slot engine's own addressing, bank multiplexing, ring and LLR assembly
are the rest of ``xform``, about 61,000 cells by difference. Each slot has its
own four pairs in this design, which doubles the transform hardware of the
plan, and a radix-stage unit alone is 9,265 cells, so the planned 62,000 cells
per engine does not hold. We correct the planned size here rather than cut
function: the engine partition is now planned at about 380,000 cells and
51,000 um2 of cells, which with the 25,281 um2 of RAM at 66% utilization gives
a core of about 434 x 270 um. This is over the specification's ceiling of
124,000 cells, so the item stays open (the pending list, row eq_engine:size). The
sign-off command's whole run does not fit the sign-off machine at this size,
but its timing group and its routing check each ran alone on the engine in
the sixth pass (record: Both levels, sixth pass).

The counts above bound what the remaining steps can give:

- ``LANES`` = 1 halves the pairs, twiddle generators and EP pipelines, about
  120,000 cells fewer (near 260,000).
- Sharing one set of pairs between the two slots, as the plan had it, takes
  about 42,000 more at ``LANES`` = 1 (near 215,000).
- Below that, the radix-stage unit itself must shrink. Its register buffer for
  radix 3 and 5 and its butterfly multipliers dominate.

``LANES`` stays at 2. The slot engine is not yet built for ``LANES`` = 1.

RTL freeze and outline
----------------------

The RTL is frozen from the commit that adds this section. A later RTL change
needs a reason from a report, a review finding or a failing test, and its run
record names that reason. The engine's size is such a reason already: it is
three times the specification's ceiling, and the change of architecture that
it needs goes through the same review as the plan.

The outline is derived from the synthesized engine of engine run 7 and fixed
in the floorplan scripts. The engine core holds its cells and RAMs at 66%
utilization with the planned aspect of 285 um by 177 um. The top stacks two
engines with the channel between them and takes the 2:1 width.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Engine standard cells
     - 51,146 um2
     - synthesized netlist, engine run 7
   * - Engine RAMs
     - 25,281 um2
     - 18 x 16.72 x 84.0 um
   * - Engine core
     - 431.838 x 268.380 um
     - 76,427 um2 / 0.66, planned aspect, snapped to the site and row
   * - Engine die
     - 436.158 x 272.700 um
     - core and an 8-row margin (2.16 um) all round
   * - Top die height
     - 555.390 um
     - 2 x 272.700 um and a 9.99 um channel, 2,057 rows
   * - Top die width
     - 1,110.780 um
     - 2:1 outline
   * - Spine
     - 208.464 um
     - width less two 15 um edge strips and two engines
   * - Strip B
     - 99.144 um
     - spine less strips A and C (14 um each) and four buffer columns

A later engine netlist must still fit the frozen core at no more than 70%
utilization, or the floorplan stage stops.

Configuration registers
-----------------------

The register map is in *Monrovia-EQ interface*, section Registers.

.. include:: spec/xform.rst
.. include:: spec/solve_mm.rst
.. include:: spec/top_units.rst
.. include:: spec/engine_control.rst
