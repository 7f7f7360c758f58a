Tourmaline-ALN aligner engine
=============================

Tourmaline-ALN is the inexact-match engine of an FM-index short-read mapper. It
takes reads of up to 150 bases, searches each one backwards through the index
with up to three substitutions at low-quality positions, and reports the
suffix-array intervals that match. The chip carries 32 engines, so we harden
the engine once as one flat block, ``aln_engine``, in ASAP7 at 1.2 GHz, and the
chip places it 32 times. The plan assumed four rank lanes, about 83,000 placed
cells and 24 SRAM macros. The first synthesis gave 134,979 cells at four lanes
and 75,778 at two (see the run record of the first synthesis), so the engine is
built with ``LANES`` = 2. It then carries 20 macros, which are 8 cache data
macros, 8 tag macros, 2 stacks and 2 read stores.

The ports, formats, search rules and registers are fixed in the interface
description. This document covers how the engine works inside, its clocks,
resets and modes, the floorplan, and how we verify it.

How the engine works
--------------------

A read enters on the read stream and the loader writes it into the read store
of a lane with a free context. The lane's scheduler then issues one context a
cycle. Each issue is one step of the backward search. It fetches the checkpoint
blocks of rows k - 1 and l from the cache, ranks all four bases at both rows,
and forms the child intervals. The extend unit applies the substitution rule
and the pruning bound, picks the child to follow, and pushes the rest onto the
context's stack. A hit leaves as a record on the result stream, and a read ends
with one end record when its stack is empty.

On a cache hit, a step takes 11 cycles from issue until its context is ready
again, so a lane keeps about 11 of its 16 contexts in flight. A miss sends an
index read out on the AXI4 master, and the context sleeps until the fill wakes
it to replay the step. When every step hits, each lane retires almost one
extension a cycle, and an exact 150-base read takes 150 lane slots.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Unit
     - Instance
     - Count
     - Job
   * - ``read_loader``
     - ``u_loader``
     - 1
     - Read-stream slave. Parses packets, claims a context, writes the lane's
       read store in the cycles the lane leaves free, starts the context.
   * - ``rank_lane``
     - ``g_lane[0].u_lane``, ``g_lane[1].u_lane``
     - LANES
     - 16 contexts, scheduler, request buffer, two rank units, extend unit,
       stack pool, emit picker and result queue
   * - ``context_scheduler``
     - in each lane
     - 1
     - One-cycle round-robin pick of a ready context, including one that
       becomes ready in the same cycle
   * - ``rank_unit``
     - in each lane
     - 2
     - Masked popcount over one 256-bit block in four 16-row partial counts,
       then the add, with the sentinel correction, over two cycles
   * - ``extend_unit``
     - in each lane
     - 1
     - Child intervals, substitution rule, pruning, push and pop
   * - ``cache_xbar``
     - ``u_xbar``
     - 1
     - Allocation of the lanes' request slots to the eight banks, and the
       pipelined 256-bit return to the lane channels
   * - ``cache_bank``
     - ``g_bank[0].u_bank`` to ``g_bank[7].u_bank``
     - 8
     - Direct-mapped bank of 256 blocks. Tag compare, output register, fills,
       tag sweep.
   * - ``miss_unit``
     - ``u_miss``
     - 1
     - 8-entry miss table with same-block merge, AXI4 read master with its ID
       scoreboard, fills and wakes
   * - ``result_writer``
     - ``u_writer``
     - 1
     - Round robin over the lanes' result queues into the result-stream
       output register
   * - ``config_regs``
     - ``u_config``
     - 1
     - AXI4-Lite slave on ``cfg_clk``, enable state machine, shadow copy,
       counters and ``cfg_phase`` on the core side
   * - ``mbist_ctrl``
     - ``u_mbist``
     - 1
     - March C- over every macro through the wrappers' BIST ports
   * - clocking and test
     - ``u_clocks``
     - 1
     - Root clock mux, lane, group and control clock gates, wake logic,
       clock divider, shift sequencer, capture controller, reset
       synchronizers

SRAMs, clock gates, the clock mux, the divider and the synchronizers sit behind
wrappers (``sram_256x256``, ``sram_256x32``, ``sram_256x128``,
``sram_256x64``, ``clock_gate``, ``clock_mux``, ``clock_divider``,
``reset_sync``, ``sync_2ff``). Each SRAM wrapper names its macro ``u_ram`` and
carries a BIST port with its own comparator. From release 1.2 each wrapper
also takes ``memory_hold`` from the clocking unit and holds the macro's
``ce`` and ``we`` low while it is high, behind the BIST select (see `Memories
in shift`_).

The step loop
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Cycle
     - Where
     - Work
   * - 1
     - lane
     - Pick a ready context and read its registers
   * - 2
     - lane
     - Block indices of k - 1 and l, need bits, read-store read on a word
       change or a re-rank, entry into the request buffer
   * - 3
     - crossbar
     - Allocation of banks to the buffered requests of every lane, grant
   * - 4
     - crossbar to bank
     - Set and tag of the granted request into the bank's SRAM and register
   * - 5
     - bank
     - Tag and data read, tag compare, bank output register
   * - 6, 7
     - crossbar
     - Return mux at the channel middle, then the register at the lane input
   * - 8, 9
     - lane
     - Rank, with 16-row partial counts in cycle 8 and the sums in cycle 9
   * - 10, 11
     - lane
     - Extend, decision and stack access in cycle 10, context write and
       wakeup in cycle 11
   * - 12
     - lane
     - The context can be picked again

Cycle 2 forms the block indices and need bits without a 32-bit compare. Each
context keeps four flags of its interval beside k and l, and each stack entry
keeps them for its own interval: k = 0, k - 1 at or past the sentinel row, l at
or past the sentinel row, and k - 1 and l in one block. The flags of a child
interval are computed in the cycle after its writeback, which is still before
the context's next cycle 2.

Each lane has a four-entry request buffer. It is a compacting queue with slot 0
the oldest, and the lane stops picking while the buffer, counting the step in
cycle 2, has no free slot. A step needs the block of k - 1 (unless k = 0) and
the block of l, and one fetch serves both when they are the same block. Two
fetches are needed while the interval spans more than a block, which happens
near the start of every search, and when a narrow interval straddles a block
edge, about twice in an exact read.

Every valid slot of every lane competes for the banks in cycle 3, and a step
is granted whole. Fills and the second blocks of same-bank pairs take their
banks first. The lanes are then served in an order that rotates by one lane
every cycle, and each lane in turn is granted its oldest slot whose banks are
all still free, that is, not taken by a fill, a pair or an earlier lane's grant
in this cycle. A lane gets at most one grant a cycle. The granted slot leaves
the buffer and the younger ones move down at the same edge.

For example, take two lanes with lane 0 first in the rotation. Lane 0's slot 0
needs bank 3. Lane 1's slot 0 also needs bank 3, and its slot 1 needs banks 6
and 7. Lane 0 is granted slot 0, and lane 1 is granted slot 1. In the next
cycle lane 1 comes first, and its slot 0 gets bank 3 unless a fill holds it.
In general a lane's slot 0 gets every bank that no fill or pair holds when the
lane comes first, so no request waits for ever. Every return carries its
context, so steps of one lane may finish in any order, and no completion queue
is needed.

When both blocks of a step lie in one bank, the bank serves them in two
consecutive cycles and the second block follows the first by a cycle. That lane
gets no grant in the next cycle, so returns of two steps never meet at a
lane.

A lookup that misses returns with a miss flag at the normal latency. The miss
unit takes one miss a cycle, merges it with an entry for the same block or
allocates a free entry whose ID is not outstanding, and tells the lane within
three cycles of the lookup. A miss that the unit cannot take is not recorded,
and the step replays at once. Each context has three bits for this:

* ``wake_pending``, set by any wake from a fill,
* ``error_pending``, set by a wake from a failed fill,
* ``recorded``, set when the miss unit has taken the context's miss.

All three clear when the context is picked. At the writeback of a step that
missed, an error ends the read with the memory-error flag, a recorded miss
without a pending wake puts the context to sleep, and anything else makes it
ready to replay at once. The pending wake covers a fill that lands between the
lookup and the writeback, which would otherwise be lost.

A context stays a waiter of an entry until that entry's fill or error, even if
it has left the entry's step behind, for example by replaying at once on a wake
from another fill. So a context that frees, or is claimed by the loader, pulses
its waiter-clear line, and the miss unit removes it from every entry. A late
wake or error of an earlier read can then never reach the next read in that
context.

When one block of a two-block step hits and the other misses, the lane keeps
the hit half's four ranks and the replay fetches only the missing half, so two
blocks that alias in one set cannot evict each other for ever. The halves are
held in four slots shared by the lane's contexts, because a 128-bit register in
every context would cost about 2,100 cells a lane. When all four slots are
busy, the step keeps nothing and its replay fetches both blocks again. This
cannot hold a lane up for ever. A slot holder needs one block on its replay,
like any one-block step, and frees its slot when that step completes, so a
waiting step finds a free slot later.

Each context keeps its top stack entry in registers. A push over a valid top
spills the old top to the lane's stack SRAM, and a re-rank that empties the top
refills it with one read. The 256 entries of a lane form one pool with a free
map and a link in each entry, because a read with many low-quality bases near
its end needs more than 16 entries. The SRAM is accessed in cycle 10, before
the extend unit has decided, so its pins see registered signals only. The pool
keeps up to three free entries queued ahead of the free map. A fresh step with
a valid top writes the top to the entry at the head of that queue, and the
entry is kept only when the step spills. A re-rank step whose top has a link
reads the next entry, which is used only when the top empties. A step still
makes at most one stack access. A read that ends on a memory error may leave a
chain of entries behind, so its context walks that chain back to the free map
before it frees, using cycles in which no step is in cycle 10. Each context
also keeps its current read-store word in registers and reads the store only on
a word change or a re-rank, about one step in ten. That leaves the store port
free for the loader in most cycles.

A step that ends a read or finds a hit puts its context into an emit state. A
separate emit picker moves one such context a cycle into the lane's four-entry
result queue when there is room, and the context goes on after that. Records
therefore take no issue slot and are never lost, however long the result
stream is held off.

Sizes and margins
-----------------

Loop latency
~~~~~~~~~~~~

The requirement allows 12 cycles from issue until the context is ready again.
The loop takes 11, so one cycle is spare. We keep it for a register stage that
placement may need in the crossbar.

Arbitration sits in cycle 3. It starts from the lanes' slot registers and ends
at ordinary flops, the crossbar's per-bank select registers and the lanes'
queue shift, so it has the whole period. Cycle 4 carries only the set and tag
of each granted slot, through a one-hot mux from registered copies of the
slots, to the macro pins. The SRAM clock pins are placed about 50 ps early
(see `SRAM clocks`_), which takes 50 ps from that path:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Core period
     - 833
   * - Setup uncertainty
     - -25
   * - Early SRAM clock
     - -50
   * - SRAM setup, 50 ps with the 10% derate
     - -55
   * - Clock to output of a scan flop at the slow corner, about
     - -80
   * - Left for the set and tag mux and the wire to the macro pins
     - 623
   * - The same in nominal delay, with the 5% late derate taken off
     - 593

About 590 ps holds a dozen levels of ASAP7 logic and a buffered wire of about
100 um from the crossbar channel to the pair channels, far more than the mux
needs. Cycle 5 gains the same 50 ps, and it needs only the SRAM's 218 ps read
(240 ps derated) and a 15-bit compare. The rank cycles share a 64-symbol masked
popcount (about 250 ps) and a 32-bit add (150 to 200 ps). Cycle 8 counts each
base in four partial counts of 16 rows and, beside them, adds the block's
counts to C(a). Cycle 9 adds the partial counts to that sum.

Contexts per lane
~~~~~~~~~~~~~~~~~

A lane issues every cycle as long as one of its contexts is ready each cycle.
With N live contexts and a mean loop of T cycles, it issues min(1, N / T) steps
a cycle. With 16 contexts the loop may stretch to 16 cycles on average before
slots are lost, which leaves five cycles for arbitration waits, same-bank pairs
and replays. While a context reloads a read (about 27 cycles for 150 bases) it
does not issue, which costs about 1.5% of the context's time on an exact read
of 150 steps at 12 cycles each.

Bank load
~~~~~~~~~

On a genome of 3.1 Gb an exact read's interval spans more than one block for
about the first log4(3.1e9 / 64), or 13, steps, and a unique interval straddles
a block edge with a chance of about 1 in 64 a step, about 2 more steps of 150.
So about 10% of steps need two blocks, and a step makes 1.1 lookups on average.
Two lanes then make about 2.2 lookups a cycle on eight banks, a mean load of
about 0.28 a bank (0.55 at four lanes). A two-block step lands both blocks in
one bank in about one case of eight, about 1% of all steps, and each costs one
more cycle. Neighbouring blocks always sit in different banks, so straddling
steps never do.

Conflicts cost latency and not slots only while the other steps of a lane can
get past the one that waits, which is why every slot of the buffer competes. A
lane that offered only the head of its buffer lost the whole cycle to one lost
bank, and a cycle-by-cycle estimate with random banks and 10% two-block steps
gave about 0.77 steps per lane per cycle at four lanes. Offering every slot,
with each bank going to the first slot in the rotating order and each lane
taking its oldest slot that had won all its banks, reached 0.948 at two lanes,
because banks won by slots that were not granted stayed idle. The greedy
allocation gives the following, against the 0.95 that the sustained run must
show:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Measurement, all hits
     - Lanes
     - Steps per lane per cycle
   * - Crossbar and lane bench, random banks
     - 2
     - 0.990
   * - Crossbar and lane bench, random banks
     - 4
     - 0.934
   * - Sustained run of the testbench (``test=workload``)
     - 2
     - 0.983
   * - Sustained run, 320 exact 150-base reads on a warm cache
     - 4
     - 0.925 to 0.934 over 40 runs

Loader and read store
~~~~~~~~~~~~~~~~~~~~~

The loader writes one store word a cycle, and it moves a beat into its write
buffer only once both words of the previous beat are written. With every
context free and ``tvalid`` always high, ``s_axis_tready`` is therefore high
one cycle in three, and the loader takes one 128-bit beat every three cycles.
A 150-base read is 15 words in nine beats and takes about 27 cycles with its
claim and start. Two lanes finish an exact 150-base read about every 75 cycles
together, so the loader is busy about a third of the time on exact reads, and
less on inexact ones. The lane reads its store about one step in ten, so the
loader finds the port free in about nine cycles of ten.

Results and misses
~~~~~~~~~~~~~~~~~~

Typical reads give a record every few hundred steps, far below the one record
every two cycles that the output register passes. One-base reads can give a
record per lane every cycle, and then the emit states hold the contexts until
the queue drains.

Misses are bounded by the eight outstanding index reads. With a memory latency
of T cycles the engine completes at most 8 / T fills a cycle (0.04 at 200
cycles), so throughput on a cold or large index is set by the memory, not the
lanes. The requirement asks for one extension per lane per cycle on hits only.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 24 30

   * - Macro
     - Count
     - Size (um)
     - Use
     - Address
   * - ``fakeram7_256x256``
     - 8
     - 33.25 x 84.00
     - cache data, one per bank
     - set = block[10:3] in bank block[2:0]
   * - ``fakeram7_256x32``
     - 8
     - 8.36 x 42.00
     - cache tags, [15] valid, [14:0] block[25:11]
     - as the data
   * - ``fakeram_256x128``
     - LANES
     - 16.72 x 84.00
     - stack pool of the lane
     - entry from the free map
   * - ``fakeram_256x64``
     - LANES
     - 16.72 x 42.00
     - read store of the lane
     - {context, word}

The cache holds 2048 blocks (64 KiB), the whole index of a genome of up to
about 131,000 rows, so the small test genome fits in it. A fill writes data and
tag in one cycle. After every start of the engine the eight tag macros are
swept to invalid together in 256 cycles, since SRAM contents are unknown at
power-up and the index base may have changed while the engine was stopped.

The kit's Liberty for these macros is typical only, so timing applies a 10%
derate to them and every figure that rests on them is an estimate. A macro's
read data is unknown in a cycle after ``ce`` was low, so every user registers
what it needs in the cycle after a read. For IR analysis the macros draw 4.0,
1.0, 2.5 and 1.5 mW each at full access rate, 48 mW in all at two lanes
(56 mW at four).

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 40 14 30

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk``
     - port
     - 0.833 ns
     - functional, capture, self-test
   * - ``cfg_clk``
     - ``clk`` divided by two
     - 1.666 ns
     - functional, capture, self-test
   * - ``test_clk``
     - port, asynchronous to ``clk``
     - 2.5 ns
     - shift and capture, and may be stopped in the functional and self-test
       modes
   * - group clocks
     - ``test_clk`` through the group gates
     - 10 ns
     - shift

The root clock is a glitch-free mux of ``clk`` and ``test_clk``. It selects
``test_clk`` only while ``test_mode`` and ``scan_en`` are both high. The mux is
two clock gates, one on each clock, whose enables are synchronized on the
falling edge in their own domain and interlocked, followed by an OR.

``test_mode`` may rise and fall while ``clk`` runs, for a capture straight
from functional mode, so the capture controller and the gate selects below
read it only through two stages in the mux, the first on the falling edge of
``clk`` and the second on the next rising edge. The mux's ``clk`` gate passes
no pulse between the two stages, so that no register takes a functional edge
after ``test_mode`` rises while the selects switch over a whole cycle. It
also passes none from the end of a capture window until the first stage
falls, while the selects are already back on their functional enables, so
that the registers take their first functional edge right after
``test_mode`` falls. The first stage has half a cycle to settle before the
gate's latch beside it closes. After the falling edge that samples a rise,
neither of the next two rising edges reaches a register, and the window's
CONTROL[9:8] + 1 pulses follow. The rising edge after the falling edge that
samples the fall is functional again, so the registers lose as many cycles
to a capture as with the pin wired straight to the selects.

Just below the root sit nine clock gates. Each shift group g has a lane gate
``lane_clk[g]`` and a shared gate ``shared_clk[g]`` for its share of the
common logic, and group 3 also has the control gate ``control_clk``. There
are four lane gates at every ``LANES``. With two lanes, lane g runs its
pipeline and contexts 0 to 7 on ``lane_clk[g]`` and contexts 8 to 15 on
``lane_clk[g + 2]``, and both gates follow lane g's enable. Each lane's flops
thus fall into two shift groups. A lane's gates open while any of these
holds:

* a context is live or claimed by the loader, from one cycle before the claim,
* a step or request is in flight,
* the result queue holds a record,
* the core reset is asserted,
* self-test mode is on.

The four shared gates have one enable in the functional modes, the flop
``awake`` of the wake logic (see `Sleep and wake`_), so the common logic
stops with the lanes when the engine has nothing to do. The control gate is
always open outside test mode. It clocks what must run while the engine
sleeps:

* the lanes' enable flops and the wake logic,
* the reset synchronizers,
* the divider, its power-up stretch and ``cfg_phase``,
* the flops that sample ``s_axis_tvalid`` and ``m_axi_rvalid`` for the wake
  logic,
* through the divider, ``cfg_clk`` with the configuration registers and the
  AXI4-Lite slave.

With no reads loaded, only this logic runs, and this is what meets the idle
power limit. With the shared gates always open, the clock tree below them
drew 4.86 mW of the 8.41 mW idle cell power of run 009, which was 16.4% of
full load.

The gates' own test pin is tied low, and in test mode the enables of all nine
come from the shift sequencer and the capture controller. Each group's select
in front of its gates is built from kit cells, one AND-OR term per source, so
that holding the mode pins cuts the sources of the other modes at a fixed
cell. In self-test mode ``mbist_mode`` opens the shared gates through an OR
cell ahead of that term, so that ``awake`` does not reach them. Synthesis
would otherwise merge the select into gates where a held pin no longer cuts
them, and timing and crossing analysis would see the shift sequencer drive
the gates in functional mode. Synthesis also infers clock gates for registers
with enables, so the wide registers of the crossbar and the banks load only
with their valid bits.

``cfg_clk`` comes from a toggle flop on ``control_clk`` and a clock mux
cell. In shift the mux passes ``control_clk`` itself, so the configuration
flops shift with group 3. In capture the divider stays in, and ``cfg_clk``
keeps its 1.666 ns period. The divider's flops are on no chain. ``cfg_clk``
keeps running through a reset of either domain alone and while the engine
sleeps, and its phase is set only while both resets are asserted.
``cfg_phase`` is a flop on the core clock that is high in the core cycle that
ends on a rising edge of ``cfg_clk``.

During a power-up reset, with both resets asserted outside test mode, the
divider holds its phase and ``cfg_clk`` follows ``clk`` through the mux, so the
configuration logic gets the edges it needs to be reset. The select comes from
a flop on the falling edge of ``clk``, so the mux switches while ``clk`` is low
and makes no short pulse, and dividing resumes about three ``clk`` cycles after
the first of the two resets is released. The configuration reset is held for
two more ``clk`` cycles, so that its release is timed over a whole period of
the divided clock. Timing in the functional modes leaves out the bypass arc,
because no transfer is timed during that reset.

Sleep and wake
~~~~~~~~~~~~~~

The wake logic sets ``awake`` at the end of every core cycle in which one of
the wake terms below holds, and clears it after 16 core cycles in a row
without one. The shared registers therefore take their first edge at the end
of the cycle after a wake term, and their last edge at the end of the 16th
quiet cycle. A stopped register keeps its value, and the engine goes to sleep
only when none of its units is busy, so sleep and wake change no function.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Wake term
     - Holds while
   * - reset
     - the core reset or the configuration reset is asserted in the core
       domain, from the early copy of either synchronizer on
   * - lanes
     - any lane's enable or activity is high
   * - read stream
     - ``s_axis_tvalid`` was high in the cycle before, or the loader holds a
       beat or a claim or is inside a packet
   * - index reads
     - an index read is outstanding (stale ones included) or waits in the AR
       register, ``m_axi_rvalid`` was high in the cycle before, or the miss
       unit holds a response, a fill, a bank miss or a table entry
   * - results
     - the result writer holds a record, in its holding register or on
       ``m_axis_tvalid``
   * - engine control
     - the state machine is in SWEEP or DRAINING, a bank is sweeping, the
       enable is set in any other state than RUNNING or clear in RUNNING, or
       the counter clear is high
   * - register write
     - the AXI4-Lite slave executes a write to CONTROL or COUNTER_CLEAR
   * - self-test
     - ``mbist_mode`` is high

The two stream valids pass a flop on ``control_clk`` beside their pins before
they reach the wake logic, so that these inputs, like all others, are
registered at the block edge. Writes to the other registers need no wake,
because the core reads them only through the shadow copy, which loads at the
next start, and the start itself is a wake term. Reads need none either. The
status and counters that the slave returns come from core registers, which
hold their values while their clock is stopped, and no counter can count
while the engine sleeps. A counter clear is a pulse of one ``cfg_clk``
period, and its write wakes the engine a period before it, so the core sees
it.

A stopped register must never take a transfer, so every port ready that a
shared register drives is low while the engine sleeps. These readies,
``s_axis_tready`` and ``m_axi_rready``, are registered, so the wake logic
announces the sleep one cycle ahead. The flop ``sleep_pending`` is high in
the 16th quiet cycle and while the engine sleeps, and both readies are
computed low while it is high. They are therefore low at the last shared
edge and stay low until the shared registers compute them again after a
wake. The other ports need no gating. ``m_axi_arvalid`` and ``m_axis_tvalid``
keep the engine awake while they are high, and the AXI4-Lite slave runs on
``cfg_clk``.

For example, take a read beat offered in a cycle t while the engine sleeps.
Its valid flop is high in cycle t + 1, ``awake`` rises at the end of t + 1,
the loader computes its ready at the end of t + 2, and the beat is accepted
at the end of t + 3. A beat offered in the 16th quiet cycle meets the ready
that was computed in the cycle before, so it may be accepted at once. The
loader is then busy, which wakes the engine again after a stop of one cycle,
and nothing is lost because no port handshake falls in that cycle.

A response on the index read port meets a running engine, since an
outstanding read keeps it awake. A response without an outstanding read,
which AXI4 does not allow, finds ``m_axi_rready`` low, wakes the engine and is
then taken and dropped like a response with an unknown ID. A reset of either
domain wakes the engine through the early copy of its synchronizer, so the
shared registers see every cycle of the reset, and the readies fall with the
early copy as before. The synchronizers have three stages. The early copy is
the second, a cycle ahead of the third, which drives the reset of the
registers, so the wake logic never sees the first stage, which may be
metastable, and the shared gates are open before the first cycle of the
reset. After the reset the quiet count starts again. For example, take
``cfg_rst_n`` asserted in a cycle t while the engine sleeps. The early copy is
high in t + 2 and ``awake`` rises at its end. The reset itself holds from
t + 3, and the shared registers take the edge that ends t + 3, at which the
miss unit computes ``m_axi_rready`` high.

In shift and capture the shared gates follow the shift sequencer and the
capture window like every other gate, and ``awake``, ``sleep_pending`` and
the quiet count are ordinary flops of group 3's chains whose values do not
reach the gates. Leaving test mode for functional use needs both resets,
asserted together with ``test_mode`` low for at least 16 core cycles, which
wake the engine and clear the pattern values of the wake flops and the
readies.
In self-test mode the shared gates are held open at the select, and
``mbist_mode`` is also a wake term, so the engine is awake when the mode
ends. The pin reaches the gate enables through an OR cell without a
synchronizer, so it may change only after ``rst_n`` has been asserted for 8
core cycles, when the reset term already holds the gates open and the OR
output does not move.

Clock tree
~~~~~~~~~~

Release 1.1 leaves the tree to the tree builder from the clk pin on, with
the root switch and the nine gates wherever the placer puts them. Its
register clock mean is 663 ps at SS, and about 390 ps of it (late derate)
lie between the pin and a shared gate's output: root inverters, the root
switch, two BUFx12 and the gate. Two registers under different shared gates
part just below the root switch, so the 5% OCV is charged on 280 to 380 ps
of each clock path. The plan below, the designed tree, fixes the root, the
gates and a trunk from the pin before the tree is built, and leaves the
builder the part below the gates. The flow builds it when the clock tree
setting of its configuration (``CLOCK_TREE``) is ``designed``; its trials
are those of run 013.

Where the clock cells stand:

* The clk and test_clk pins stand at the middle of the south edge (x =
  162.9 um), as before.
* The root switch stands at the clock root, the middle of the crossbar
  channel between the two rows of data macros, at (162.9, 116.4) um: its
  two root gates on the row below the root and its OR on the root row.
* The nine gates and the divider's gate stand on the two rows above the OR,
  the four lane gates on the first (lane 2, 0, 1, 3 from west to east) and
  the shared gates, the control gate and the divider's gate on the second
  (shared 0, 2, control, divider, shared 3, shared 1), each row centred on
  the root. All are fixed before global placement, so that the placer puts
  the selects and enable flops beside them.

The trunk:

* A BUFx12f on the first row inside the core, straight in from the clk pin,
  drives one wire of about 118 um up the seam between the data macros of
  banks 5 and 6, where no row lies, to the root switch's clk gate. The wire
  has twice the width and spacing of the layer, as the upper levels of the
  tree have, on the clock layers (M4 to M7); in trial A the router laid it
  as one run of M7 up the seam. Its delay is that of the buffer into about
  20 fF, 45 to 50 ps at SS.
* The OR of the root switch, an OR2x6, drives the nine gates' clock pins,
  which lie within about 6 um of it on one net of 13 to 19 fF. Every gate
  therefore sees the same clock edge by construction and not by balance, at
  either corner; a gate's output then differs from the others only by its
  own load, the first buffer of its tree. A gate's arrival is set by the
  trunk, whatever the placement.
* The pin's net, the trunk and the root net are kept out of the tree
  builder, which builds each gate's tree from the gate's output and
  balances the branches behind the synthesized gates against the rest, with
  the same skew bound of 45 ps as release 1.1.

Arrival of a rising clk edge at SS and FF, stage by stage, midway between
the early and late arrival, on the routed wires before the ECO stage of
trial A of run 013:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Stage
     - SS (ps)
     - FF (ps)
   * - Port, with the driver that the constraints give it, and the BUFx12f
       beside it driving the trunk
     - 76
     - 31
   * - Trunk wire and the root switch's clk gate (ICGx1)
     - 121
     - 60
   * - The OR2x6, driving the nine gates
     - 169
     - 84
   * - The nine gates (ICGx1): the lane and shared gates, then the control
       gate, which drives the most load
     - 199 to 209, 222
     - 99 to 104, 109
   * - The tree below the gates: five to nine levels of buffers, a
       synthesized gate and the leaf buffer; register mean
     - 528
     - n/a

The clock paths of two registers under different gates part at the OR, at
169 ps, and those under one gate at the gate's output or below it. The 5%
OCV is then charged on about 360 ps of each path, against 280 to 380 ps in
release 1.1, so the shorter insertion pays for the earlier parting point
only where two paths part at the root.

Registers keep the shared gates that the synthesis gave them, with the
group balance below. Each shared gate's tree could cover one band of the
die instead, if the shared units were given to the gates by place, with
the four groups' flop counts kept equal. The lane gates, which carry 65% of
the flops, have their members by the RTL and reach both the lane's strip
and the bank block, so the trees of all nine gates start at the root and
spread over most of the die either way.

The SRAM clock pins keep their plan (see `SRAM clocks`_): each hangs, after
the tree is built, on the net of its own gate's tree whose arrival comes
nearest 50 ps before the register mean, through a buffer beside its pin.
The builder takes no latency on a pin, so the early offset is built at that
step, on the standing tree, and the ECO stage corrects it on the routed
wires as before.

What the trials found (run 013): at the tree the plan gave a register mean
of 519 ps at SS, met setup after the tree's repair and took 10% fewer hold
buffers than release 1.1's tree. Routed, it did not close. With the root
switch and its gates fixed at the middle of the channel, the upper levels
of all nine trees start where the crossbar's wires cross it, and the router
sent 25 of the tree's nets round over the lower data macros, up to twice
their span. The registers then
spread over 112 ps at SS before the ECO stage, against 61 ps on release
1.1's tree, and the ECO stage's routed setup repairs did not converge. A
tighter slew aim, a length bound for the router and buffers every 100 um in
the tree did not change that. With the root in the strip beside the clk pin
instead (``CLOCK_ROOT_PLACE = south``) the tree was as tight as release
1.1's at 540 ps of mean, but all nine trees then climbed through the
columns between the lower data macros, and the registers spread over 300
ps at global route. The released tree is therefore still the builder's from
the clk pin (``CLOCK_TREE = builder``). A designed tree needs its upper
levels kept clear of the crowded routing, by routing room or by the
crossbar's wires kept off their way, before it can be tried again.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are taken off the register tree before tree building and
hung about 50 ps early. The macros need 50 ps of hold (55 ps derated) on their
inputs, and almost all of those inputs come from registers on the normal tree.
At the fast corner, the path from such a register to a macro pin must then be
at least:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - SRAM clock against the register tree
     - Minimum path (ps)
     - Against a flop's 34 ps clock to output at the fast corner
   * - aligned
     - 55 + 8 = 63
     - short by about 30 ps, two or three hold buffers per input
   * - 50 ps late
     - 113
     - short by about 80 ps, about six hold buffers per input
   * - 50 ps early
     - 13
     - met without buffers

There are 3,312 macro inputs at four lanes (8 x 266, 8 x 42, 4 x 138 and 4 x
74), and 2,888 at two. A kit hold buffer adds 12 to 16 ps at the fast corner
and takes 0.058 um2, so one on every macro input costs about 1.2% of the cell
area. A late clock would therefore take about 7% in hold buffers on the SRAM
inputs alone, which is the whole limit, and an aligned one about 3%. The early
clock costs 50 ps of cycle 4 (see `Loop latency`_) and gives the same 50 ps to
cycle 5. The registers that capture read data see the SRAM's 218 ps access
after an early edge, so their hold is not at risk. With two lanes the cell area
shrinks more than the number of macro inputs (by 45% against 13% at the first
synthesis), so these shares only grow, and the early clock matters more.

The skew target of 60 ps covers every register of the tree. The SRAM clock pins are held to
their planned offset within the same spread.

The flow hangs each SRAM on the register tree after the tree is built. A
buffer beside the clock pin is fed from the net of its own gate's tree
(never another gate's, so a bank macro keeps its clock through the tag sweep
and stops with the shared gates), within 80 um, whose arrival comes nearest
the aim, and while the SRAM is still more than 10 ps
early, up to four more buffers go in series ahead of it. The tree's levels
lie tens of ps apart, so one buffer alone left the SRAMs of run 006 between
106 ps early and 6 ps late.

Two further steps of the flow shape the tree. A synthesized gate hangs on a
leaf of its group's tree, and the tree balances the flops behind it against
the others by estimate only, so a gate whose flops come more than 20 ps
after the register mean moves to an earlier net of the same tree. The root
switch's flops and the capture controller drive the enables of gates at the
root, so they are taken off the tree and clocked from the root net, about
500 ps ahead of the registers. Balanced with the registers, the switch's
flops left their paths into the root gates 302 ps short in run 006. These
flops, with the two stages that bring ``test_mode`` onto ``clk``, exchange
data with no register of the tree, and the skew report lists them apart.
The flops that register the lane and shared gates' functional enables
(``lane_func_enable`` and ``awake``) are registers of the tree. In the
released layout they hang on the leaf of their tree nearest to them, inside
the registers' spread, and their paths into the root gates keep about 13 ps
at SS in the flow's timing. The flow itself hangs them 100 ps before the
register mean, which the ECO on the routed layout undoes.

The tree is built on placement estimates, and on the routed wires the
registers of release 1.0 spread over 88.7 ps at the slow corner and the
SRAMs from 47 ps before to 70 ps after their planned offset. The ECO stage
therefore balances the leaves on extracted wires at the slow corner. A leaf
is a clock net that a buffer drives and only register or SRAM clock pins
load. The registers are brought into a window 42 ps wide whose top lies 32
ps above their mean. An early leaf gets buffers in series ahead of its
driver, which changes the load of no other net. A late leaf gets the
buffers of its branch sized up, as far as every leaf below each buffer is
late, and never a buffer right behind a gate, whose x1 output slows more
than the buffer gains. Each SRAM's own clock buffer drives a pin of about
25 fF and is sized up. The SRAMs aim 50 ps before the register mean at the
slow corner. The tree's delays at the fast corner are about half of those
at the slow one while the planned offset is not, so only near that aim do
both corners see them within the spread. An SRAM that stays late takes its
clock from a net higher up its tree, through a new buffer beside the branch
buffer that the net feeds. Moving late leaves up their tree directly loaded
the nets above them and widened the spread in the trials of run 012. Gates
and the nets that feed them are never changed, so no enable loses time. The
setup passes then run once more.

Resets
~~~~~~

``rst_n`` goes through a synchronizer on ``control_clk`` to become
``core_reset``, and ``cfg_rst_n`` through a synchronizer on ``cfg_clk`` to
become ``cfg_reset``. Both the assertion and the release pass the
synchronizer, because all logic resets synchronously. The kit's scan flops have
no asynchronous reset, and only control state carries a reset. ``test_mode``
bypasses both synchronizers, so in test the logic sees the pins directly. The
bypass is an AND-OR of kit cells whose raw reset term has ``test_mode`` as its
other input, so that in the functional modes the raw pin stops at that cell. A
second synchronizer takes ``cfg_rst_n`` into the core domain, where it marks
a power-up reset (both resets asserted) for the persistent state and the
divider. Since ``cfg_clk`` is derived from ``clk``, ``cfg_reset`` is also
usable in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Class
     - Cleared by
     - Holds
   * - core
     - ``core_reset``
     - every core-domain register not listed below, including contexts, miss
       table, queues, counters and the enable state machine
   * - persistent
     - ``core_reset`` and ``cfg_reset`` both asserted, as at power-up
     - the ID scoreboard of the miss unit, the loader's in-packet flag, the AR
       output register and the result output register, valid bit and payload
   * - configuration
     - ``cfg_reset``
     - the register file and the AXI4-Lite slave

A core reset alone clears the contexts, the miss table, the queues and the
counters, and leaves the engine in STOPPED, so the next start sweeps the tags.
The configuration is kept and the shadow copy is reloaded at the next start.
Outstanding index reads are marked stale. Their responses are accepted and
dropped after the reset, and their IDs are not reused until they return, so an
old response can never fill a new entry. The loader discards the rest of a
packet that the reset cut, instead of parsing it as a header. The AR and result
output registers keep a transfer that the other side has not accepted, because
AXI4 does not allow a valid to fall before its handshake.

A configuration reset alone returns the registers to their reset values, which
clears the enable. The core then drains, finishing the reads in flight on its
shadow copy. It does not touch the scoreboard or the in-packet flag, because
reads are still outstanding and a packet may still be arriving.

No port accepts a transfer while the logic behind it is in reset. The
synchronizers delay the reset by a few clock edges, so a port stops accepting
a few edges after its pin falls. The interface description gives those edges
and what each port does in each reset.

Enable state machine
~~~~~~~~~~~~~~~~~~~~

The state machine lives in the core side of ``config_regs``. It drives ``run``
(the lanes may issue), ``loader_accept`` and ``sweep_start``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - State
     - Outputs
     - Next
   * - STOPPED
     - run and loader_accept low
     - SWEEP when the enable is set, no context is live, no index read is
       outstanding (stale ones included) and no packet is in progress. The
       shadow copy loads on the way.
   * - SWEEP
     - sweep_start pulses on entry, run and loader_accept low
     - RUNNING after 256 cycles if the enable is still set, else DRAINING
   * - RUNNING
     - run and loader_accept high
     - DRAINING when the enable clears
   * - DRAINING
     - run high, loader_accept low except to finish a packet in progress
     - STOPPED when no context is live, no index read is outstanding, no
       packet is in progress and the loader's registered ready is low

``s_axis_tready`` is a register computed from the cycle before, so it is
still high in the first cycle of DRAINING, and a header taken then claims a
context a cycle later. The loader's ready therefore counts as busy in the
exit from DRAINING (and in the start from STOPPED, where it is never high on
its own), and such a read is searched to its end. The wait in STOPPED is what keeps a late response from an old index out of a
freshly swept cache. A core reset returns the machine to STOPPED.

Modes, shift groups and capture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modes are functional, shift, capture and self-test, selected by
``test_mode``, ``scan_en`` and ``mbist_mode`` as the interface description
shows.

Sixteen chains form four groups of four. Group g holds the flops under
``lane_clk[g]`` and ``shared_clk[g]``, and group 3 also those under
``control_clk``, and the common logic is divided among
the shared clocks so that the four groups hold about the same number of flops.
With two lanes, the RTL gives these groups:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Group
     - Logic
   * - 0
     - lane 0 pipeline and contexts 0 to 7, loader, bank 0
   * - 1
     - lane 1 pipeline and contexts 0 to 7, banks 1 and 2
   * - 2
     - lane 0 contexts 8 to 15, crossbar, bank 3, self-test controller
   * - 3
     - lane 1 contexts 8 to 15, the control gate's logic (clocking,
       resets, wake logic and configuration registers), engine control,
       miss unit, result writer, banks 4 to 7

All sixteen chains are balanced to one flop. Outside shift the four shared
gates have one enable, so any flop or synthesized gate under a shared gate
can move to another group's shared gate without a change in function. The
layout moves such units, nearest first, from the larger groups to the smaller
ones until the groups differ by at most one flop a chain. The control gate
has an enable of its own, which stays open while the shared gates are
closed, so its flops are never moved and stay in group 3. In run 006 the
synthesized groups of 5,986, 5,988, 5,537 and 6,036 flops became 5,888, 5,888,
5,887 and 5,884, in chains of 1,471 and 1,472 flops. Chains never leave their
group. Every flop is on a chain except the synchronizers, the divider's flops,
the shift sequencer and the capture controller. A lockup latch sits wherever a
chain passes from one clock-gate branch to another.

In shift, each group shifts in its own quarter of the 100 MHz shift cycle, so
that no two groups switch together and the shift current stays within the
tester's limit. The shift sequencer runs on ``test_clk``. It counts eight
``test_clk`` cycles from the rise of ``scan_en`` with every gate closed, which
covers the root mux's hand-over, and then its two-bit count opens group 0, 1,
2, 3, 0 and so on, one ``test_clk`` pulse each. Group g therefore gets one
pulse every 10 ns, 2.5 ns after group g - 1. The count starts from ``scan_en``,
which the tester drives on ``test_clk``, and not from the hand-over, whose
moment depends on the phase of ``clk``, so the first shift pulse falls on the
same ``test_clk`` edge in every pattern. An assertion checks that the
hand-over has completed when group 0 opens.

In capture, the capture controller on ``clk`` waits until ``scan_en`` has
fallen and the root mux has handed over to ``clk``, then opens every gate for
exactly CONTROL[9:8] + 1 pulses, and keeps them closed until the next capture.
The pulse count (two after reset) comes from the shifted pattern, since
CONTROL is on a chain. Both mux hand-overs happen with all gates closed.

Each group's gate enable takes ``scan_en`` itself through its select cell,
and not only the sequencer's count. When ``scan_en`` falls after the last
shift edge, the enables of all nine gates fall with it, so no group takes the
next ``test_clk`` edge, although the sequencer's ``active`` flop only falls
on that edge. The flops then see no pulse until the first capture pulse, and
the memories none either. What the block cannot ensure is the timing of
``scan_en`` itself. Its buffer tree reaches about 20,000 SE pins, the group
gates' enables and the root mux, and no sign-off mode times its transitions,
since each mode holds it by case analysis. The interface description
therefore gives the window after a rising ``test_clk`` edge in which the
tester may change ``scan_en``, 0.7 ns to 2.0 ns at the pins. A timing run of
the project, with ``scan_en`` launched on ``test_clk`` at both edges of that
window and the shift mode's group clocks, times it against the SE pins, the
gate enables and the sequencer at SS and FF (see `Verification`_).

The top-level testbench changes ``scan_en`` 0.3 ns after the edge. On release
1.1's layout that misses hold at the SE pins of the group that takes the
edge by up to 341 ps at SS and 55 ps at FF, since the group clocks arrive
575 to 778 ps after the edge at SS and ``scan_en`` reaches its nearest SE pins
in about 150 ps. The last shift bit of those flops would then be lost, and
the synthesized clock gates' SE pins miss in the same way. The zero-delay
simulations cannot show this. The lower edge of the window is set by hold at
the SE pins of group 3, and the upper edge by the setup of the group gates'
enables before the next edge, each with at least 50 ps to spare at both
corners.

Memories in shift
~~~~~~~~~~~~~~~~~

The macros' clocks come from their group's gates, and their ``ce``, ``we``,
address and write data come from chain flops. In release 1.1 every macro was
therefore read and written at random addresses on each of its group's shift
pulses, so that a scan load destroyed the cache, the stacks and the read
stores, and a pattern generator had to take every macro output as unknown in
capture.

From release 1.2 each SRAM wrapper ANDs the macro's ``ce`` and ``we`` with the
inverse of ``memory_hold``, after the BIST select. ``memory_hold`` is
``test_mode`` AND the shift sequencer's ``hold`` flop, which takes ``active``
on each falling edge of ``test_clk``. The flop rises half a ``test_clk``
period after ``active``, that is half a period before group 0's first pulse on
edge 10, and falls half a period after the first rising edge after
``scan_en`` falls, on which no group pulses. It therefore changes only while
every gate is closed, and no macro is accessed from the first shift pulse to
the last. Address and write data still toggle, but with ``ce`` low the macro
neither reads nor writes, and its read data is unknown afterwards as after
any cycle with ``ce`` low.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Mode
     - ``memory_hold``
     - Macros
   * - functional
     - 0 (``test_mode`` low)
     - read and written by the engine
   * - self-test
     - 0 (``test_mode`` low)
     - read and written by the BIST controller
   * - shift
     - 1 from edge 9.5 to the falling edge after the last shift
     - not accessed, contents kept
   * - capture
     - 0 from the falling edge after the first rising edge after ``scan_en``
       fell
     - read and written by the capture pulses as in functional mode

The hold flop has no reset, since it follows ``active`` on every falling edge
of ``test_clk``. With ``test_clk`` stopped from power-up, its value is
unknown when ``test_mode`` rises, so ``test_clk`` must run for two cycles with
``scan_en`` low before ``test_mode`` rises. Take the last shift edge as N,
with ``scan_en`` falling inside its window. The hold falls on the falling
edge N + 1.5 (3.75 ns after edge N). The root mux's test side samples
``scan_en`` on two falling ``test_clk`` edges, N + 0.5 and N + 1.5, so its
gate closes on N + 1.5 at the earliest. The clock side then needs two
falling ``clk`` edges, the first of which can come at once. The capture
controller, on ``clk`` itself, leaves its wait state on the next rising edge,
and the group gates pass the rising edge after that, so the first capture
pulse leaves the root at least 2.5 ``clk`` periods, about 2.08 ns, after the
hold flop's edge. The capture constraints bound the hold's paths to the
macro pins to one ``clk`` period (833 ps) without clock latency and drop
their hold check, which leaves about 1.25 ns as margin before the macros'
own clock insertion. The hold then stays still through capture, and ``scan_en`` stays
low for 16 ``test_clk`` cycles after it falls. ``test_mode`` itself must
fall no earlier than two ``test_clk`` cycles after ``scan_en``, because the
hold's AND with ``test_mode`` would otherwise release the macros 0.7 to 2 ns
after the last shift edge, while that edge's pulse can still be on its way
through about 600 ps of tree. In functional and self-test
mode ``test_mode`` is held low, the hold is a constant 0, and the macro
enables see one more AND gate.

The hold gates the enables rather than the macro clocks. A clock gate at each
SRAM's clock pin would delay the SRAM clocks, which are hung early on the
register tree for their input hold (see `SRAM clocks`_), and would spend the
3.1 ps of skew margin of release 1.1. On release 1.1's layout the enables
had at least 94.6 ps of setup slack at SS (``ce``; 146.9 ps at ``we``) in
functional and capture mode and 123.8 ps in self-test, against +5.0 ps for
the block's worst path, and their hold slack at FF was 35.0 ps. An AND gate
of about 15 to 20 ps at SS therefore costs no block margin and adds hold
slack. The kit's
macro Liberty charges every clock edge and input transition whatever ``ce``
is, so the hold does not lower the computed shift power, although a real
macro would draw less with ``ce`` low.

Self-test
~~~~~~~~~

``mbist_ctrl`` runs March C- on all macros in parallel through the wrappers'
BIST ports. Each macro has 256 words and March C- makes ten accesses per word,
so a run takes about 2,600 core cycles (2,628 in ``test=bist``). The lane and
shared gates stay open in self-test mode, whatever the wake logic holds, so
that every macro and its BIST port get their clock.

Floorplan
---------

The block is one flat level, since the sign-off machine fits about 110,000
cells in one level. The outline is a 1.4:1 rectangle. The floorplan step sizes
the core from the synthesized netlist so that the cells, with the growth of
the scan flops, and the macros fill 60% of it, and the floorplan run records
the resulting core and die.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan, 4 lanes
     - Built, 2 lanes
     - Source of the built figure
   * - Cells
     - 83,000
     - 75,778
     - first synthesis
   * - Cell area
     - 16,700 um2
     - 11,536 um2
     - first synthesis, before scan and repair
   * - Macros
     - 24
     - 20
     - ``LANES``
   * - Macro area
     - 33,580 um2
     - 29,366 um2
     - macro views
   * - Core area at 60%
     - 83,800 um2
     - from the netlist
     - floorplan run
   * - Core, width x height
     - 342.5 x 244.7 um
     - from the netlist
     - floorplan run

The macro area is 8 x 2,793 + 8 x 351 + 2 x 1,404 + 2 x 702 um2 at two lanes.
The RTL changes after the first synthesis added cells, so the floorplan step
takes the cell area from the netlist that it places. The derivations below use
the plan's core. The two-lane core is smaller, and the floorplan run and the
floorplan check confirm the arrangement in it.

Macro arrangement
~~~~~~~~~~~~~~~~~

A single row of the eight data macros with their tags would be 333 um wide, too
wide for the core, and a crossbar along it would get only M6 over the macros.
So the banks form a block at the centre of the die:

* Two rows of four data macros, banks 0 to 3 in one row and 4 to 7 in the
  other, each row made of two mirrored pairs whose pin edges face a channel of
  about 33 um.
* Each pair channel holds the pair's two tag macros stacked (84 um, the row's
  height) and the two banks' logic.
* A macro-free crossbar channel of about 25 um runs east to west between the
  rows, with the return muxes and the clock root at its middle.

The bank block is then 2 x (2 x 33.25 + 33), about 199 um wide, and
2 x 84 + 25 = 193 um tall. In the plan's core that leaves strips of about
72 um on the west and east and about 26 um on the north and south.

Lane 0 takes the west strip and lane 1 the east strip, beside the crossbar
channel's two ends, and banks 0 and 1 sit in lane 0's quarter of the bank
block and banks 2 and 3 in lane 1's. Each lane's stack stands against the die
edge at the north corner, and its read store against the north edge beside
it, across a pin channel, both with their pins towards the core. The south
corners are where lanes 2 and 3 would go. The loader and result writer share
the middle of the west strip with the stream pins, the miss unit sits in the
north strip under the AXI4 pins, and the configuration registers, the test
logic and the clock pins sit in the south strip.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Edge
     - Ports
     - Pins
     - Mean pitch, plan's core
   * - west
     - ``s_axis_*``, ``m_axis_*``
     - 262
     - 0.93 um on 245 um
   * - north
     - ``m_axi_*``
     - 322
     - 1.06 um on 343 um
   * - south
     - ``s_axil_*``, clocks, resets, ``cfg_phase``, test and self-test
     - 149
     - 2.3 um on 343 um

Pins go on M4 and M5, whose tracks are 48 nm apart, so every edge has room to
spare.

Return wires against tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar is the wire-bound part of the loop. With two lanes each side of
the bank block faces one lane, and these cross it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Signals across the west side
     - Wires
   * - Return data, 2 channels x 256
     - 512
   * - Return control (valid, hit, context, pair flag)
     - 9
   * - Requests, 4 slots x (valid, context, need bits, 2 x 26-bit block,
       8-bit bank mask, pair flag)
     - 272
   * - Grants
     - 4
   * - Total
     - about 800

The wires run east to west. In the 25 um crossbar channel they can use M2
(about 650 tracks), M4 (520) and M6 (390). Over the two macro rows, 168 um
tall, only M6 is open, with 2,625 tracks, because the macros block M1 to M4.
That is about 4,200 horizontal tracks. If we allow half of them for rails,
straps, via stacks of the M8 and M9 mesh and local wiring, about 2,100 remain
against 800 wires, a use of 38%. The plan's four lanes, with two lanes on a
side and only the head of each buffer offered, needed about 1,160 wires, or
55%. Four lanes that offer every slot would need about 1,600, or 76%. The north
side carries the fill data and the miss reports, about 550 wires across 199 um
of vertical tracks on M5 and M7, which is far less demanding. Each pair channel
carries about 830 vertical wires (two banks' return data, the fill bus and
lookups) against about 1,900 vertical tracks on M3, M5 and M7 beside the tag
macros. The global route's overflow map around the bank block confirms these
figures.

Each return stage crosses at most about 170 um, from a pair channel to the
middle of the crossbar channel and from there to the lane's input register,
and both stages have a full cycle.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, light M5 and M6 straps over the logic, M5 straps
over the macros' M4 rails, M7 straps at 10.8 um, and an M8 and M9 mesh fed
from the VDD and VSS bumps at 50 um pitch above the block. Signals use M1 to
M7. M8 and M9 carry power alone, so their straps (1.6 um) repeat every 10 um
for each rail, which divides the bump pitch. Every bump pad then lands on an
M9 strap of its own net, and no cell lies more than 5 um from a strap of
either rail on either layer. The M5 straps that feed the thin cell rails
stand 5.4 um apart. Sign-off takes every M9 strap under a bump's pad as a
feed point, with the pad size stated in the integration notes.

The bump grid is centred on the die. VDD and VSS bumps alternate every
25 um along rows 50 um apart, so both rails have a row near the north and
the south edge, and the outermost bump centres lie as far from the die edge
on both sides, at least 8 um in, so that every pad lies on the block. On the
die of 325.836 x 232.740 um, VDD bumps sit at (12.918 + 50i, 16.370 + 50j)
um and VSS bumps 25 um east of them, which gives 35 VDD bumps and 30 VSS
bumps. With the bumps at (25, 25) um and one M7, M8 and M9 strap a bump,
the north-east corner lay 77 um from its nearest VDD bump and drew 10.8% of
drop in run 005. With VSS bumps half a pitch on in both directions, as in
run 007, the south edge lay 41 um from its nearest VSS row and the project's
IR script read 3.24% on VSS there at 1.25 times the peak.

The limit is 3% of the supply on each rail at 1.25 times the peak functional
power, where peak means all lanes hitting and every bank read each cycle.
Static drop grows linearly with current, so 3% at 1.25 times the peak is 2.4%
at the peak itself. Sign-off computes the drop from the sustained workload's
cell activity with every macro at its full-access power, 48 mW at two lanes.
The workload keeps every lane issuing, but it reads about 2.2 banks a cycle,
not eight, so sign-off's power can sit below the peak in the bank logic, and
in the lanes too if the measured issue rate stays below one. Our own IR script
therefore repeats the analysis at exactly 1.25 times the peak, with the bank
logic scaled to eight reads a cycle and the lanes to one step a cycle, and at
1.25 times the shift power from a staggered-shift simulation. Shift power
clocks each flop at 100 MHz instead of 1.2 GHz, so it should sit well below
the functional figure, but the staggered simulation decides.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Core clock
     - 1.2 GHz at SS, 0.63 V, 100 C, 5% OCV, hold also at FF
   * - Uncertainty
     - 25 ps setup, 8 ps hold
   * - Setup and hold
     - met in functional, shift, capture and self-test modes
   * - Functional skew
     - 60 ps
   * - Loop latency on a hit without conflicts
     - at most 12 cycles
   * - Context pick with same-cycle wakeup
     - one cycle
   * - Sustained extensions per lane per cycle
     - at least 0.95, met at ``LANES`` = 2 and not at 4
   * - Lane slots of an exact 150-base read
     - 150
   * - Idle standard-cell power
     - at most 15% of full load, over the whole idle run
   * - SLVT cells
     - at most 35%
   * - Hold buffers
     - under 7% of cell area
   * - Static IR drop
     - 3% per rail at 1.25 times peak functional and 1.25 times shift power
   * - Utilization at the floorplan
     - 60%, outline 1.4:1

The port budgets are in the integration notes.

Verification
------------

The reference model is written from the interface description. It builds a
small genome of about 64,000 rows, whose whole index fits the cache, and a
larger one of about 256,000 rows that forces capacity misses. For each it
writes the BWT with the sentinel, the checkpoint blocks in the exact bit
layout, C(a), the sentinel row, the lower bounds of each read and the expected
records in search order. The generated files are kept with the test cases, and
each names the command that made it.

The self-checking testbench drives the top ports only. It serves the index
from an AXI4 memory model with configurable and reordering latency,
``arready`` backpressure and error injection, drives both streams with random
gaps and long ``tready``-low periods, and compares records per read in the
model's order within a read and any order across reads. It checks the AXI4
master's rules and the stream stability rules on every run. The bench has its
own models of the four SRAM macros, which sign-off uses too. They count the
accesses of all macros together and can hold one cell stuck in the macros
that the bench names. Memories and flops start random in gate-level runs.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``test=search``
     - Exact and inexact reads on a warm cache, a mismatch at each word
       boundary (positions 9 and 10, 19 and 20, and so on), steps that
       straddle a block edge, same-bank and same-set two-block steps, rank at
       offsets 0 and 63 and at the sentinel row. Then a 40-base read whose
       sixth step needs bank 4 runs beside the four-base read TTTT, whose
       third and fourth steps are same-bank pairs in bank 7, started 16 to
       39 cycles later, once with TTTT in each lane. While they overlap the
       long read needs none of TTTT's banks, so its time from header to end
       record must equal its time alone.
   * - ``test=misses``
     - Many contexts missing one block with 0 to 2 cycles of memory latency
   * - ``test=capacity``
     - Capacity misses on the large genome with slow and reordered memory,
       cold same-bank and same-set two-block steps, and a step whose second
       block hits while the first misses, whose replay must fetch only the
       missing block
   * - ``test=errors``
     - SLVERR, DECERR and ``rlast`` low on fills, format errors of every kind,
       and sixteen copies of one read that meet an error block with slow
       memory, so that an error lands between a lookup and its writeback
   * - ``test=pool``
     - 20 low-quality bases at a read's end, stack pool exhaustion and the
       truncated flag
   * - ``test=backpressure``
     - One-base reads under long result backpressure, reads that end at other
       positions and error records under a full result path
   * - ``test=workload``
     - Sustained workload on a warm cache with all lanes busy and reads
       loading. Prints ``FIGURE lane_ext_per_cycle`` and
       ``FIGURE exact_read_slots``, and gives the activity for power.
   * - ``test=idle``
     - No reads, AXI4-Lite traffic only, for the idle power ratio, writes
       with partial byte strobes read back, then the first read after idle.
       Shift and capture for each pulse count with the engine enabled and
       the loader inside a packet whose header alone was sent, and a shift
       with both resets asserted, in which ``s_axis_tready`` must fall
       with group 0's first pulse (the tenth ``test_clk`` edge after
       ``scan_en`` rises) unless chains are present
   * - ``test=core_reset``
     - ``rst_n`` alone in mid-traffic with misses outstanding, ``arvalid``
       held against a low ``arready``, a record held against a low ``tready``
       and a read cut mid-packet, then an access in the first cycle after
   * - ``test=cfg_reset``
     - ``cfg_rst_n`` alone in mid-traffic in the same way, then an access in
       the first cycle after. Then the engine is stopped and must sleep, and
       ``cfg_rst_n`` alone while it sleeps must raise ``m_axi_rready`` at the
       end of t + 3, as in the example under `Sleep and wake`_
   * - ``test=enable``
     - Enable cleared and set again with index reads outstanding at 600
       cycles of latency and a new index base, register access rules
       (``wstrb``, SLVERR, writes to read-only registers, a write and a read of
       one register together, counter clear)
   * - ``test=bist``
     - March C- on every macro, done without fail, with exactly five writes
       and five reads of every word. A second run with a stuck cell in data
       bank 3 (macro 3) and in the last read store must report both in
       MBIST_FAIL_MAP and 3 as the first failing macro. A third run is held
       in test mode for 30 cycles with a capture of four pulses, and must
       end 26 cycles later than the first.

``lane_ext_per_cycle`` is the STEPS increase divided by cycles times
``LANES`` over a window of the sustained run. ``exact_read_slots`` is the STEPS
increase for one exact 150-base read with no low-quality base, on an otherwise
idle engine whose cache already holds the read's blocks.

The bench also has ``test=sleep``, which the sleep cases script runs, since
sign-off takes twelve runs at most. All twelve runs pass on the RTL in both
simulators that the project uses. The
sustained run gives ``lane_ext_per_cycle`` = 0.983 and ``exact_read_slots`` =
150. The design review lists which run covers each finding.

Two mutants of sign-off's draw change no output, so no test can catch them.
In the first, bank 3 loads its output register in every cycle instead of only
after a lookup. The crossbar reads a bank's output register only through its
select for that bank, which is set only in the cycle in which the bank's
``out_valid`` is high (an assertion of the crossbar checks this in every run).
The register was loaded at the same edge as ``out_valid`` and holds the word
of that lookup either way. In the second, the loader's ``header_last`` flag is
read inverted, and its hold path stores what it reads, so the flag inverts in
every cycle after a load. The flag is read only in CLAIM, which always comes
one cycle after the load, in RESERVE, so it is read inverted twice, which is
the loaded value. This holds as long as the loader's clock runs in both
cycles.

Sign-off runs the testbench on the RTL and on the netlists, with coverage from
RTL freeze (90% of lines and branches) and mutants from the first passing
bench. It also checks equivalence, clock-domain crossings, timing in all four
modes at both corners with extracted parasitics, electrical rules, the power
grid and static IR drop, DRC and LVS. The project's own scripts cover the rest:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Covers
   * - scan shift simulation
     - A flush and a random pattern through every chain of the final netlist
       from an unknown start, staggered by the shift sequencer as on the
       tester, and the activity of steady shifting for shift IR
   * - four-state reset check
     - No control output is unknown from core cycle 12 after both resets,
       on the final netlist and on the RTL, through the programming of the
       small index, the first batch of ``test=misses`` and at least eight
       index reads served
   * - capture and group pulse checks
     - ``test=idle`` on the RTL with checkers: no configuration clock edge
       in the cycle before the capture count loads, and each group's shared
       and lane gates pulse on schedule, in shift on edge 10 + g after the
       rise of ``scan_en`` and every fourth edge after it, in capture exactly
       CONTROL[9:8] + 1 times, and in self-test on every ``clk`` edge.
       Outside test mode every shared gate passes the ``clk`` edge that ends
       a cycle with either reset asserted in the core domain
   * - sleep cases
     - ``test=sleep`` on the RTL with the same checkers. The engine must
       sleep before each case, stopped as well as enabled, and then a header
       offered from four cycles
       before sleep to three cycles into it is taken within four cycles,
       and not at once while asleep. A response with no outstanding read
       finds ``m_axi_rready`` low and is taken within four cycles, and an
       outstanding read of 200 cycles keeps the engine awake. Register
       reads and a SEARCH write while asleep read back right and leave the
       engine asleep, and a start while asleep sweeps the tags. Each reset
       alone while asleep and in the first cycle after a wake leaves the
       engine able to run a read, and the configuration reset raises
       ``m_axi_rready`` at the end of t + 3 as in ``test=cfg_reset``.
       Shift, capture and self-test entered from sleep give every gate its
       test pulses, and self-test makes five writes and five reads of every
       word.
   * - sleep delay
     - ``test=sleep`` on the RTL with a monitor beside the bench as a second
       top. Every fall of ``awake`` comes exactly 16 quiet cycles after the
       last wake term
   * - idle ratio
     - Idle against full-load cell power from ``test=idle`` and
       ``test=workload`` on the final netlist
   * - IR at peak
     - Static drop at 1.25 times peak and 1.25 times shift power
   * - skew
     - Functional skew over every register of the tree and the SRAM clock
       offsets, the flops on the raw clock listed apart
   * - cells
     - SLVT share and hold-buffer share
   * - floorplan and scan check
     - Utilization, outline, keep-outs, pin sides, macro orientation, chains
       and routing layers, in CI on the placed design
   * - routed check
     - Router violations, unrouted nets and slack after the ECO stage against
       the pending list, in CI on the routed design
   * - BIST on the netlist
     - ``test=bist`` on the final netlist
   * - equivalence proof
     - The final netlist against the RTL, through the ungated and gated
       synthesized netlists and a copy of the final netlist with the group
       balance undone, with ``test_mode`` and ``scan_en`` held at 0 and
       ``mbist_mode`` free, so in the functional and self-test modes. The
       balance moves units between the four shared gates only, so the last
       step proves that their enables are equal in every state and checks
       that their clocks come from one source through buffers. Shift is
       left to the scan shift simulation and capture to sign-off's checks of
       that mode, since the held pins cut both out of the proof

Release 1.2 adds these, on the patched RTL and the ECO's layout:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Covers
   * - macro accesses in shift
     - The scan shift simulation with a monitor bound to every macro, which
       counts each clock edge with ``ce`` high while ``scan_en`` is high. It
       fails above a bar of none on the ECO's netlist, and on release 1.1's
       netlist as its failing case
   * - memory retention
     - Every word of the 20 macros filled, a full load and unload of the
       staggered shift, and every word compared, on the final netlist
   * - memory hold tests
     - Random ``ce``, ``we``, address and data on every wrapper through a scan
       load and unload, with and without traffic in flight at entry, every
       word checked after, and every group pulse and hold edge checked around
       shift entry, exit and capture, on the RTL
   * - scan enable timing
     - ``scan_en`` free in shift and launched at both edges of the
       interface's window, against the SE pins, the group gate enables and
       the sequencer at SS and FF, with 50 ps of margin
   * - macro pin slack
     - Worst setup and hold at each kind of macro input in the functional,
       capture and self-test modes at SS and FF

Release 1.3 adds these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Script
     - Covers
   * - drain bench
     - A header offered from the cycle in which a write clears the enable,
       over the end of the tag sweep, and after ``cfg_rst_n`` alone falls,
       each over a range of offsets. Every accepted read must end with its
       records, the engine must reach STOPPED, STATUS must never show
       running after the enable falls, and the engine must run a read again
       once the enable is set. It fails release 1.2's RTL in every case
   * - ``test_mode`` crossing
     - The combinational fan-out of ``test_mode`` in the routed netlist may
       reach the capture controller and the gate enables only through the
       root mux's first stage, and other endpoints only where a listed rule
       with its reason allows. It fails release 1.2's routed netlist

The flow runs decide the physical figures, and the run records keep them. The
first synthesis gave the cell count that fixed ``LANES``. The floorplan and
placement run gives the die, the utilization and the placed timing of the loop
stages at the slow corner, cycles 3 and 4 and the rank cycles above all. The
global route gives the overflow map around the bank block. The clock tree run
gives the skew, the SRAM clock offset and hold at the fast corner, and the
routed run gives timing in all four modes, IR drop, DRC and LVS.

Out of scope
------------

* Building the FM-index, the suffix array lookup that turns intervals into
  genome positions, and the lower bounds of each read, which the host computes.
* Insertions and deletions. The engine allows substitutions only.
* The chip's bump map, package and any grid above M9, and the drop in them.
* Test pattern generation. The block delivers its chains and test modes.
* Dynamic IR drop, power gating and more than one supply.
