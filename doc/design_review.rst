Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Rows 1 to 19 are the
faults found then. Rows S1 to S6 are cases from a later reading of the same
plan, all of which held. Rows I1 to I7 are faults found while the design was
built and verified. Row I8 is the idle power miss of run 009, and rows I9 to
I13 are the cases worked through its fix before the RTL changed, and rows R1
to R9 are the findings of a review of the changed plan against the
requirements, which worked those cases and others through it. Row I14 was
found in the netlist runs from an unknown start. Rows T1 to T3 are the test
mode faults of release 1.1 that release 1.2 mends. Rows T4 to T11 are the
findings of a review of the changed plan, which worked shift exit and entry,
the first capture pulse, self-test, resets in shift and the tag sweep through
it, and row T12 was found by the hold's tests. The specification describes the design with every fix in
place. A result stays open until its test or run has passed on the design. The
testbench results are from its twelve runs on the current RTL, which all pass
in both simulators that the project uses.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - [k, l] = [1001, 1500] needs blocks 15 and 23, both in bank 7. A bank
       grants one request a cycle and steps are granted whole, so the step
       never goes and blocks its lane. Blocks 5000 and 7048 share bank 0 and
       set 113, so their fills evict each other for ever.
     - serious
     - The bank serves a same-bank pair in two consecutive cycles and returns
       both blocks. The hit half of a two-block step waits in one of the
       lane's four half-result slots while the missing half replays alone.
     - ``test=search``, ``test=capacity``
     - passed
   * - 2
     - The step at position 70 reads word 7 but prunes with D(69) from word 6.
       With one low-quality error at 70, budget 1, D(69) = 0 and D(70) = 1,
       the true hit is pruned.
     - serious
     - Bits 61:60 of word w carry D(10w - 1).
     - ``test=search``
     - passed
   * - 3
     - Every step read the single-port read store, so the 15 loader writes of
       a read took issue slots, and an exact 150-base read cost 165 cycles.
     - serious
     - Each context keeps its current word in registers and reads the store
       only on a word change or a re-rank. The loader writes in free cycles.
     - ``test=workload``
     - passed, 150 slots
   * - 4
     - c2 misses block X in cycle 5 and joins its entry in cycle 7. The fill
       lands in cycle 8 and wakes c2, which only goes to sleep at its
       writeback in cycle 11, so it sleeps for ever.
     - serious
     - A wake-pending bit per context. A miss written back with it set
       replays at once.
     - ``test=misses``
     - passed
   * - 5
     - The plan cited a paper whose blocks store the count at the last row and
       subtract. Adding a prefix popcount to that count gives O(C, 3) = 3
       where the paper gives 1.
     - serious
     - The format is the project's own (counts of the rows before the block,
       prefix popcount and add, sentinel stored and counted as A with a
       correction), defined bit by bit in the interface description. The model
       is built from that text.
     - ``test=search``
     - passed
   * - 6
     - The lane clock gate opened only with a live context, so the loader's
       writes to an idle lane, the synchronous resets and the self-test of the
       lane macros got no clock.
     - serious
     - The gate also opens from one cycle before a claim, with steps in flight
       or records queued, during core reset and in self-test mode.
     - ``test=idle``, four-state reset check, ``test=bist``
     - ``test=idle`` and ``test=bist`` passed, the four-state reset check
       is open
   * - 7
     - A core reset alone with eight misses out cleared the miss table. New
       misses reused IDs 0 to 7 and an old beat filled a new entry with the
       wrong block. The loader parsed the rest of a cut read as a header and
       the next read ran on reset values.
     - serious
     - The ID scoreboard, with stale marks, and the in-packet flag survive a
       core reset alone. Records are single beats. The shadow copy reloads at
       the next start.
     - ``test=core_reset``
     - passed
   * - 8
     - Tags live in SRAM, which starts random, so the cache gave false hits
       after power-up, and a new index base left stale lines.
     - serious
     - All tags are swept invalid at every start of the engine, which follows
       every core reset and every rising enable. The engine uses the index
       base only from the shadow copy loaded at start.
     - gate-level runs from random memories, ``test=enable``
     - ``test=enable`` passed, gate-level runs open
   * - 9
     - A read whose last 20 bases are below the threshold pushes at each of its
       first 20 steps, beyond the 16 entries of a context's stack.
     - serious
     - The 256 entries of a lane form one pool with a free map and links. A
       push into an empty pool marks the read truncated.
     - ``test=pool``
     - passed
   * - 10
     - Eight data and eight tag macros in one row are 333 um wide against a
       core of about 337 um, and the 84 um stacks did not fit the 79 um
       strips.
     - serious
     - A central bank block of two rows of mirrored pairs with the tags in the
       pair channels, and lanes on the west and east.
     - floorplan run, floorplan and scan check
     - open
   * - 11
     - Across the cut between banks 3 and 4 about 2,500 wires had only M6
       over the macros, about 984 tracks.
     - serious
     - A macro-free crossbar channel between the bank rows, with the muxes at
       its middle. About 1,160 wires cross each side against about 2,100
       usable tracks.
     - global route overflow map
     - open
   * - 12
     - Sign-off computes drop at the sustained workload, which reads about
       4.25 banks a cycle, not eight, so 2.4% there can be 3.3% at the
       required condition.
     - serious
     - Sign-off keeps 2.4% with every macro at full-access power, and the
       project's IR script repeats the analysis at exactly 1.25 times the
       peak, scaled to eight bank reads and one step per lane a cycle, and at
       1.25 times the shift power.
     - IR script
     - open
   * - 13
     - About five hold buffers on each of the 3,312 macro inputs would take
       8% of the cell area, over the 7% limit.
     - minor
     - First fixed with a late SRAM clock, which row S6 shows to be wrong. The
       SRAM clock pins now sit about 50 ps early.
     - hold at the fast corner, hold-buffer share
     - open
   * - 14
     - With one-base reads every step is a hit, four records a cycle against
       one leaving.
     - minor
     - Records wait in emit states and a four-entry queue per lane, so none
       is lost and none takes an issue slot. This replaces the first fix,
       see row S3.
     - ``test=backpressure``
     - passed
   * - 15
     - The root mux switched asynchronous clocks with no glitch protection,
       and the test-mode divider bypass made ``cfg_clk`` equal ``clk`` in
       capture.
     - minor
     - A glitch-free mux, and the divider bypass in shift only.
     - capture-mode timing of ``cfg_clk`` paths
     - open
   * - 16
     - AXI4 error responses were unspecified.
     - minor
     - An error response, or ``rlast`` low, is not cached, and its waiting
       reads end with the memory-error flag.
     - ``test=errors``
     - passed
   * - 17
     - The rank's popcount and 32-bit add in one cycle take about 0.87 ns.
     - minor
     - The popcount is split into 16-row partial counts in the first rank
       cycle, which the second adds to the block's counts.
     - placed timing of the rank stages
     - open
   * - 18
     - One feed point per bump reads about 4% at this power density.
     - minor
     - Feed points on every M9 strap under each bump's pad, with the pad size
       stated in the integration notes.
     - sign-off IR check
     - open
   * - 19
     - Two-block steps also occur mid-read when a narrow interval straddles a
       block edge.
     - minor
     - The bank-load estimate and the tests include them.
     - ``test=search``
     - passed
   * - S1
     - Block A's read is out on ID 3 when ``cfg_rst_n`` alone clears the ID
       scoreboard. The next miss reuses ID 3 for block B, and A's data is
       cached as B, or A's waiter never wakes. The rest of a half-received
       packet is parsed as a new read.
     - serious
     - The scoreboard and the in-packet flag clear only while both resets are
       asserted.
     - ``test=cfg_reset``
     - passed
   * - S2
     - With a read of block 7 out at 600 cycles of latency, the enable is
       cleared, the base changed and the enable set within 100 cycles. The
       sweep ends first, and the old response lands as a valid block of the
       new index.
     - serious
     - The engine leaves STOPPED only with no live context, no index read
       outstanding and no packet in progress, then loads the shadow copy and
       sweeps.
     - ``test=enable``
     - passed
   * - S3
     - With the result queue full, a read that ends at position 57 loses its
       end record, because only contexts at position 0 waited for room.
       Error records are lost the same way, and the lane clock closed with
       records still queued.
     - serious
     - Emit states and an emit picker move records into the queue only when
       there is room, and the lane gate stays open while the queue holds a
       record.
     - ``test=backpressure``
     - passed
   * - S4
     - With ``scan_en`` low for 50 ns, ``clk`` gives up to 60 edges instead of
       two, and the count varies. Going back to shift, groups whose quarters
       pass during the mux hand-over miss a shift.
     - serious
     - A capture controller gives exactly CONTROL[9:8] + 1 pulses. Both
       hand-overs happen with all gates closed, and the sequencer starts at
       group 0 a fixed eight ``test_clk`` cycles after ``scan_en`` rises.
     - ``test=idle`` counts the shift pulses of group 3 and the capture
       pulses at the ports; the scan shift simulation of the netlist follows
     - passed in RTL simulation
   * - S5
     - A core reset alone drops ``m_axi_arvalid`` for ID 5 while ``arready``
       is low, and ``m_axis_tvalid`` while ``tready`` is low, against AXI4.
       The ID may never be freed.
     - serious
     - The AR and result output registers keep their transfer through a core
       reset alone until it is accepted, and clear only with both resets.
     - ``test=core_reset``
     - passed
   * - S6
     - With the SRAM clock 50 ps late, a path from a register into a macro
       needs 113 ps at the fast corner instead of 63, about six hold buffers
       on each of 3,312 inputs and 7% of the cell area.
     - minor
     - The SRAM clock pins sit about 50 ps early, so 13 ps is needed, which
       a flop's own delay covers. Cycle 4 keeps about 590 ps for the set and
       tag mux into the macros, and arbitration has cycle 3 to itself.
     - hold at the fast corner, hold-buffer share, placed timing of cycle 4
     - partly: in run 003 the SRAM clocks landed 33 to 70 ps early, one
       27 ps late, and hold buffers took 4.0% of the cell area after the tree
   * - I1
     - A lane offered only the head of its request buffer, so one lost bank
       cost the whole lane a cycle, about 0.77 steps per lane per cycle at four
       lanes. Offering every slot with a winner per bank still gave 0.948 at
       two lanes, under the 0.95 target, because banks won by slots that were
       not granted stayed idle.
     - serious
     - Every slot competes, and the lanes in a rotating order each take their
       oldest slot whose banks are still free.
     - ``test=workload``, crossbar and lane bench
     - passed, 0.983
   * - I2
     - The divider held ``cfg_clk`` while both resets were asserted, so the
       configuration logic got no edge and was never reset. In four-state
       simulation the AXI4-Lite ready and valid outputs stayed unknown until
       about three cycles after release, and every run failed.
     - serious
     - During a power-up reset ``cfg_clk`` follows ``clk`` through the
       divider's bypass, switched on the falling edge of ``clk``.
     - every run in four-state simulation from time 0
     - passed
   * - I3
     - In ``test=idle`` a read accepted in the same cycle as the last of a
       write's address and data returned the new value, against the interface
       description.
     - minor
     - The slave marks which of a held read and a held write is older. Such a
       read goes first and returns the old value, and a write waits behind an
       older read.
     - ``test=idle``, ``test=enable``
     - passed
   * - I4
     - A context can stay a waiter of a miss-table entry after it has left
       that step, for example by replaying at once on a wake from another
       fill. If its read then ends and the context takes a new read, the
       entry's late error response ends the new read with the memory-error
       flag. Found by reasoning.
     - serious
     - A context that frees or is claimed clears its waiter bit in every
       entry.
     - ``test=errors``, ``test=misses``, though neither forces the case
     - passed
   * - I5
     - The shift sequencer started when the root mux reported the hand-over,
       whose moment depends on the phase of ``clk``, so group 0's first pulse
       could move by one ``test_clk`` cycle between patterns. Found by
       reasoning.
     - serious
     - The sequencer counts eight ``test_clk`` cycles from the rise of
       ``scan_en``, and an assertion checks that the hand-over has completed
       by then.
     - scan shift simulation
     - open
   * - I6
     - The capture controller, clocked at the root so that its window reaches
       the gates in time, loads the pulse count from a register at the end of
       the tree. Timed as a one-cycle path, it missed by 97 ps at the slow
       corner in run 008.
     - minor
     - The count is loaded only while every group gate is shut, so its
       register has no edge in the cycle before the load, and the path has
       two core periods.
     - the capture count checker on the idle run, sign-off slack in capture
     - passed: the checker in RTL simulation, the path in sign-off's capture
       timing of runs 009 and 010
   * - I7
     - CONTROL is on a scan chain, so after a chain shift the pattern sets
       the capture pulse count. The idle run compared the pulses with the
       written count and failed on the final netlist of run 008.
     - minor
     - After a chain shift the bench asks only for one run of at most four
       changes, and the exact check runs on a capture from functional mode
       for every count.
     - ``test=idle`` on the RTL and the final netlist
     - passed on the RTL and on run 009's final netlist
   * - I8
     - The idle ratio of run 009 was 16.4% (8.41 against 51.2 mW of cell
       power), over the 15% limit. The shared gates were always open in
       functional mode, and the clock tree below them drew 4.86 mW of the
       idle figure.
     - serious
     - The four shared gates share the enable ``awake``, which wake terms set
       and 16 quiet cycles clear. The logic that must run asleep (lane
       enables, wake logic, resets, divider and the configuration clock)
       moves to an always-open control gate in group 3, which the group
       balance never moves. ``s_axis_tready`` and ``m_axi_rready`` are
       computed low in the last cycle before sleep.
     - idle ratio on the final netlist, ``test=idle``
     - open
   * - I9
     - A read beat arrives while the engine sleeps, or in its last awake
       cycle. A stopped loader register would take the beat and lose it.
     - serious
     - While asleep ``tready`` is low, and the beat's valid wakes the engine
       through its pin flop, so it is accepted at the end of the fourth
       cycle. In the last awake cycle the ready computed before is still
       high and the running loader takes the beat, then wakes the engine
       after one stopped cycle.
     - testbench idle cases
     - open
   * - I10
     - An index read returns while the engine sleeps, and its fill and wake
       are lost.
     - serious
     - The engine never sleeps with a read outstanding, stale ones included.
       A response without one finds ``rready`` low, wakes the engine and is
       dropped as an unknown ID.
     - testbench idle cases
     - open
   * - I11
     - Registers are read and written while the engine sleeps, and the tag
       sweep is started from sleep.
     - serious
     - The slave and the register file run on ``cfg_clk`` below the control
       gate. Status and counters come from stopped registers that hold their
       values. A write to CONTROL or COUNTER_CLEAR wakes the engine a
       ``cfg_clk`` period before the register changes, and the enable set in
       STOPPED and the sweep keep it awake.
     - testbench idle cases, ``test=idle``
     - open
   * - I12
     - ``rst_n`` or ``cfg_rst_n`` alone falls while the engine sleeps, or in
       the first cycle after a wake. A stopped register would miss the
       synchronous reset.
     - serious
     - The synchronizers run on the control gate, and their early copies
       wake the engine, so every shared register sees every cycle of the
       reset. The enable cleared by a configuration reset in RUNNING is
       itself a wake term, so the engine drains awake.
     - testbench idle cases, ``test=core_reset``, ``test=cfg_reset``
     - open
   * - I13
     - In shift, capture and self-test the wake logic closes the shared
       gates under the test logic.
     - serious
     - The select passes ``awake`` only through an AND term with the inverse
       of ``test_mode``, and ``mbist_mode`` opens the shared gates at an OR
       cell ahead of it. The control gate takes group 3's test enable, so
       the wake flops shift and capture with group 3.
     - testbench idle cases, ``test=idle``, ``test=bist``, scan shift
       simulation
     - open
   * - I14
     - From an unknown start, the search and workload runs of the netlist
       showed an unknown ``m_axi_arvalid`` from cycle 455. The half-result
       flags of contexts not yet claimed had no reset and reach the lane's
       free-slot pick, so the first half-result step formed an unknown bank
       mask, which passed through the crossbar's lookups to the miss unit.
       The request slots' bank masks, first taken for the cause, only carried
       the value. Found by tracing the unknown back through the netlist.
     - minor
     - The half-result flags are reset with the core reset.
     - gate-level runs from an unknown start
     - passed on the synthesized netlist, all twelve runs from an unknown
       start in the simulator; the final netlist is open
   * - R1
     - The path from ``awake`` to the shared gates has no budget. Balanced with
       the registers, ``awake`` launches about 500 ps after the root
       edge and its enable path to the root gates has about 228 ps for
       the select cells and the wire.
     - serious
     - ``awake`` hangs early on its tree like the lanes' enable flops, and
       sign-off times the path as a clock-gating check in every mode.
     - sign-off slack
     - open
   * - R2
     - The idle target was reworded to hold with the shared gates closed, which
       narrows the requirement's idle condition.
     - serious
     - The target is measured over the whole idle run, wakes included.
     - idle power script
     - open
   * - R3
     - The verification plan has no sleep cases: a beat near the 16th quiet
       cycle and the four-cycle bound, each reset while asleep and after
       a wake, register writes while asleep, a response without a read.
     - serious
     - Directed idle cases are added to the testbench.
     - testbench idle cases
     - open
   * - R4
     - The early copy of the reset synchronizers is not defined. The first
       stage may be metastable, and the third leaves the first cycle of
       the reset without a shared edge.
     - minor
     - The early copy is the second of three stages, as the specification now
       states.
     - ``test=core_reset``, ``test=cfg_reset``
     - open
   * - R5
     - ``mbist_mode`` reaches the shared gate enables through an OR cell
       without a synchronizer, so a change near a clock edge can make a
       runt pulse.
     - minor
     - The pin may change only after ``rst_n`` has been asserted for 8 core
       cycles, when the reset term holds the gates open.
     - interface description, integration notes
     - closed
   * - R6
     - The SRAM hang could feed a macro from another gate's tree, so a bank
       macro on a lane net would stop during the tag sweep.
     - minor
     - The hang takes only nets of the macro's own gate's tree, as the flow
       already did, and the specification now says so.
     - flow, ``test=enable``
     - closed
   * - R7
     - The interface's four-cycle wake bound lacks its conditions and its quiet
       cycles are not defined at the ports.
     - minor
     - The bound holds while RUNNING, and the quiet cycles are defined by port
       events.
     - interface description
     - closed
   * - R8
     - The rule that leaving test mode needs both resets is not given at the
       ports. Without it a beat in the first functional cycle after
       capture can meet pattern values and be lost.
     - minor
     - Both resets with ``test_mode`` low for 16 core cycles before functional
       use, in the interface and the integration notes.
     - interface description, integration notes
     - closed
   * - R9
     - The shift group section still puts only the lane and shared gates' flops
       in group g.
     - minor
     - Group 3 also holds the flops under ``control_clk``.
     - specification
     - closed
   * - T1
     - The bench changes ``scan_en`` 0.3 ns after a ``test_clk`` edge. It
       reaches the SE pins of the group that takes that edge before the
       group's clock, missing hold by up to 341 ps at SS, so the last shift
       bit is lost. No mode times it, since each holds ``scan_en``.
     - major
     - The interface gives the window 0.7 ns to 2.0 ns after the edge, and a
       timing run with ``scan_en`` free times it at SS and FF.
     - scan enable timing run
     - closed
   * - T2
     - Every macro is read and written at random addresses on each shift
       pulse of its group (54,178 accesses in release 1.1's scan shift
       simulation), so a scan load destroys the cache, stacks and read
       stores.
     - major
     - ``memory_hold`` from a falling-edge flop of the shift sequencer holds
       ``ce`` and ``we`` low in each SRAM wrapper, from half a cycle before
       the first shift pulse to half a cycle after the first edge without one.
     - scan shift simulation, memory retention run, memory hold tests
     - closed
   * - T3
     - The scan shift report's count of macro accesses counted a message that
       the bench's macro models never print, so it read 0 on any netlist.
     - minor
     - A monitor bound to every macro counts its enabled edges while
       ``scan_en`` is high, and the report fails above a given bar.
     - scan shift simulation and its failing case
     - closed
   * - T4
     - The hold's bound in capture gave no figure, so nothing showed that it
       settles before the first capture pulse at every phase of ``clk``.
     - medium
     - The specification derives it: the first capture pulse leaves the root
       at least 2.08 ns after the hold flop's edge, and capture timing bounds
       the hold's paths to one core period.
     - capture timing at SS and FF, memory hold tests
     - closed
   * - T5
     - No run tested the change: a netlist without the AND gates passed every
       bench run and every project script, and the proof holds
       ``test_mode`` low.
     - medium
     - The scan shift simulation fails on any macro access, the memory
       retention run compares every word before and after a load and
       unload, and the RTL tests check the hold against the gate pulses.
     - scan shift simulation, memory retention run, memory hold tests
     - closed
   * - T6
     - Only the integration notes asked for 16 ``test_clk`` cycles before
       ``scan_en`` rises again, so under the interface alone it could rise
       while the capture pulses were running and cut them short.
     - medium
     - The interface states the 16 cycles after ``scan_en`` falls and after
       ``test_mode`` rises.
     - interface description
     - closed
   * - T7
     - ``test_mode`` rising while the engine writes a macro switches the gate
       enables inside the cycle and can cut that write short.
     - medium
     - None in the design, as in release 1.1. The interface says that the
       contents are kept for a stopped engine, and that a word written in the
       cycle in which ``test_mode`` rises may be lost.
     - interface description
     - closed
   * - T8
     - The hold flop has no reset, so with ``test_clk`` stopped from power-up
       it is unknown when ``test_mode`` rises, and a capture during self-test
       could drop BIST accesses.
     - medium
     - ``test_clk`` must run for two cycles with ``scan_en`` low before
       ``test_mode`` rises, and the benches run it from time zero.
     - interface description, ``test=bist``
     - closed
   * - T9
     - The mode table said the hold is low from the first falling edge after
       ``scan_en`` falls, half a cycle too early.
     - minor
     - The table names the falling edge after the first rising edge.
     - specification
     - closed
   * - T10
     - The interface said the ``scan_en`` window keeps the macro enables
       settled, but ``scan_en`` no longer reaches them, and the run left out
       the sequencer's flops.
     - minor
     - The interface names the SE pins, gate enables and sequencer, and the
       timing run covers the sequencer's flops.
     - scan enable timing run
     - closed
   * - T11
     - The specification claimed no functional margin lost from the extra AND
       gate on release 1.1's slacks alone.
     - minor
     - The ECO's routed slack at the enables is read and given: 72.5 ps
       of setup at SS at ``ce`` and 113.8 ps at ``we`` (run 014).
     - macro pin slack report
     - closed
   * - T12
     - Leaving shift straight for functional mode, with ``test_mode`` and
       ``scan_en`` falling together as the top-level bench does, releases the
       hold through its AND with ``test_mode`` while the last shift pulse is
       still high at the gates, so a macro can take one random access.
     - medium
     - The interface asks for ``test_mode`` to fall no earlier than two
       ``test_clk`` cycles after ``scan_en``.
     - memory hold tests (a scratch case showed the failure)
     - closed
