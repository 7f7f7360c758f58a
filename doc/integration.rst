Tourmaline-ALN integration notes
================================

The engine is one hard block, ``aln_engine``, placed 32 times on the chip. It
has streams on its west edge, the AXI4 read master on its north edge towards
the fabric stop, and configuration, clocks, resets and test on its south edge.
These notes give what the chip has to provide around it. The ports, formats and
registers are in the interface description.

Outline and placement
---------------------

The die is 325.836 x 232.740 um, the outline that the floorplan took at the
RTL freeze, and the layout keeps it. Signals use M1 to M7 and the supply mesh
M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Edge
     - Layer
     - Pins
   * - west
     - M4
     - ``s_axis_*`` and ``m_axis_*``, between the two stack macros in the
       west corners
   * - north
     - M5
     - ``m_axi_*``, 60 um in from each corner
   * - south
     - M5
     - ``clk`` and ``test_clk`` at the middle; ``s_axil_*``, ``rst_n``,
       ``cfg_rst_n`` and ``cfg_phase`` to the west of them; ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out`` and ``mbist_*`` to the east
   * - east
     - none
     - no pins

Pins sit on the die edge, and the block needs no halo of its own, since its
core starts 2.16 um inside the die and its obstructions cover M1 to M7 over
the whole die. The east edge has no pins, so two copies may abut there. The
other three edges need the chip's routing to reach their pins. The bumps
must fall on the block's feed points (see Power grid and bumps), so copies
stand at a pitch that is a multiple of the 50 um bump pitch in each
direction: 350 um across and 250 um up leave channels of 24.2 um and
17.3 um between copies.

Clocks and ``cfg_phase``
------------------------

The chip supplies ``clk`` at 1.2 GHz and ``test_clk`` at 400 MHz from the test
controller. The two are asynchronous, and the block needs no phase relation
between them.

The configuration port runs on ``cfg_clk``, which the block divides from
``clk`` by two. The block does not export ``cfg_clk``. It exports
``cfg_phase`` instead, a flop on ``clk`` that is high in the core cycle ending
on a rising edge of ``cfg_clk``. The simplest AXI4-Lite master runs on ``clk``
with ``cfg_phase`` as its clock enable. It then launches and samples exactly on
the rising edges of ``cfg_clk``, and timing between the two sides is ordinary
single-clock timing on ``clk``. A master on a separate 600 MHz clock must be
phase-aligned to ``cfg_clk`` by the same means.

``cfg_clk`` keeps its period through a reset of either domain alone, so
``cfg_phase`` never skips or doubles except at power-up. While both resets are
asserted outside test mode, ``cfg_clk`` follows ``clk`` through the divider's
bypass so that the configuration logic is reset, and ``cfg_phase`` stays low.
Dividing resumes about three ``clk`` cycles after the first reset is
released.

Reset sequencing
----------------

At power-up, both resets are asserted together with ``clk`` running and
``test_mode`` low, for at least 16 core cycles. That clears the state that only
both resets clear (the read-ID scoreboard, the loader's in-packet flag and the
two output registers) and sets the phase of ``cfg_clk``. The two resets may
then be released in either order.

Later, either reset may be used alone:

* ``rst_n`` alone, held for at least 8 core cycles, restarts the search
  engine. A read in flight gets no end record, and the chip must send it
  again. The hits that it sent before stand, with at most one more record
  during the reset, and the chip drops them when it sends the read again.
  The configuration is kept, and if the enable is still set the engine
  starts again once the index reads issued before the reset have returned.
* ``cfg_rst_n`` alone, held for at least 8 cycles of ``cfg_clk``, clears the
  registers and so the enable. The engine finishes its reads in flight. The
  AXI4-Lite master should be reset together with it, because a transaction in
  progress gets no response.

A port keeps working for a few ``clk`` edges after its reset pin falls, while
the reset passes its synchronizer, and a transfer it accepts then is handled
normally. The interface description gives the number of edges for each port.

The fabric must answer every index read, also across a core reset. A read that
never returns keeps its ID out of use and keeps the engine from starting again,
and only a reset of both domains clears it.

``mbist_mode`` may change only after ``rst_n`` has been asserted for 8 core
cycles, and only while it stays asserted. In test mode both reset
synchronizers are bypassed, so the pins act on the logic at the next clock
edge. The tester holds both resets high in shift and capture unless a pattern
tests them. Before functional use after test mode, both resets are asserted
together with ``test_mode`` low for at least 16 core cycles, which clears the
pattern values of the wake logic and the port readies.

Sleep and wake
--------------

The engine stops the clocks of its shared logic when it has had nothing to
do for 16 quiet cycles, and its lanes when they have no read. The ports show
it only through the readies. While asleep, ``s_axis_tready`` and
``m_axi_rready`` are low. A read beat offered then wakes the engine and, in
RUNNING, is accepted by the end of the fourth cycle counting the cycle in
which ``tvalid`` rises. An index read is never outstanding while the engine
sleeps. A response that comes without one finds ``m_axi_rready`` low, wakes
the engine and is dropped. ``m_axis_tvalid`` keeps the engine awake until its
record is taken, and the AXI4-Lite port runs on while the engine sleeps, with
status and counters held. The interface description defines the quiet
cycles by port events.

Port timing
-----------

Every functional port is registered beside its pin. The budgets give the share
of the period that the chip side may use, counted from the mean clock arrival
at the block's port registers.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 20 22

   * - Ports
     - Edge
     - Outside, inputs
     - Outside, outputs
     - Clock
   * - ``s_axis_*``, ``m_axis_*``
     - west
     - 45%, 375 ps
     - 40%, 333 ps
     - ``clk``
   * - ``m_axi_*``
     - north
     - 35%, 292 ps
     - 35%, 292 ps
     - ``clk``
   * - ``s_axil_*``
     - south
     - 50%, 833 ps
     - 50%, 833 ps
     - ``cfg_clk``, 1.666 ns
   * - ``cfg_phase``
     - south
     -
     - 50%, 417 ps
     - ``clk``

The west budgets are the largest because the chip's read distributor is across
the die. ``rst_n``, ``cfg_rst_n`` and ``mbist_start`` are asynchronous and
synchronized inside. ``mbist_done`` and ``mbist_fail`` come from flops on
``clk`` and stay constant once ``mbist_done`` is high. ``test_mode``,
``scan_en`` and ``mbist_mode`` are static within a mode. The scan ports are
timed against their group's 10 ns shift clock.

AXI4 and stream fields
----------------------

The read master drives ``ARLEN`` = 0, ``ARSIZE`` = 3'b101 and
``ARBURST`` = 2'b01 as constants, without flops. The block has no ``ARLOCK``,
``ARCACHE``, ``ARPROT``, ``ARQOS``, ``ARREGION`` or user fields, and no write
channels. The fabric stop ties these to the values its fabric needs for
read-only data. Every read is 32 bytes on a 32-byte boundary of a 256-bit bus,
so the index must sit 32-byte aligned. IDs run from 0 to 7 with at most one
read outstanding on each.

The streams have no ``tkeep``, ``tstrb``, ``tid``, ``tdest`` or ``tuser``.
Every beat carries all 16 bytes.

A sustained engine takes a 150-base read (nine beats) about every 75 core
cycles and gives a few records per read, so the read distributor sees about
2.3 GB/s per engine at 1.2 GHz. Index reads depend on the hit rate. Each engine
keeps at most eight outstanding.

Power grid and bumps
--------------------

The block's M8 and M9 mesh is fed straight from the chip's VDD and VSS bumps,
which sit at 50 um pitch across the block. Signals stay on M1 to M7, so the
chip may route nothing over the block on M8 and M9 except the bump landings.

For IR analysis we assume:

* each rail's bumps on a 50 um grid, VDD and VSS alternating every 25 um
  along rows 50 um apart, with VDD bumps at (12.918 + 50i, 16.370 + 50j) um
  from the block's origin and VSS bumps 25 um east of them (35 VDD and 30
  VSS bumps), so the block must be placed on the chip's bump grid at that
  offset,
* a pad of 16 um x 16 um centred on each bump, landing on the block's M9
  straps,
* a feed point on every M9 strap of the bump's net under its pad.

Sign-off and the project's IR script use these feed points. The block's limit
of 3% per rail is counted from them. Drops in the bumps, the package and any
chip grid above M9 add to it and belong to the chip's own share of the supply
budget.

Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Group
     - Chains
     - Shift pulse in each 10 ns
     - Logic
   * - 0
     - ``scan_in[3:0]``
     - 1st ``test_clk`` pulse
     - lane 0 pipeline and contexts 0 to 7, loader, bank 0
   * - 1
     - ``scan_in[7:4]``
     - 2nd
     - lane 1 pipeline and contexts 0 to 7, banks 1 and 2
   * - 2
     - ``scan_in[11:8]``
     - 3rd
     - lane 0 contexts 8 to 15, crossbar, bank 3, self-test controller
   * - 3
     - ``scan_in[15:12]``
     - 4th
     - lane 1 contexts 8 to 15, configuration registers, clocking, miss unit,
       result writer, banks 4 to 7

Each group's ``scan_out`` bits match its ``scan_in`` bits. All sixteen chains
are balanced to one flop. Their lengths and polarities come with the stitched
netlist, since the kit's scan flops have an inverted output only.

Shift starts with ``test_mode`` and ``scan_en`` high. The tester drives
``scan_en`` on ``test_clk``, and the block counts from it. If ``scan_en`` rises
after ``test_clk`` edge 0, edges 1 to 9 reach no group while the root clock
hands over to ``test_clk``, and group 0 takes edge 10. This does not depend on
the phase of ``clk``. From then on group g shifts on every fourth edge, so each
chain runs at 100 MHz and only one group switches at a time. The tester holds
each group's ``scan_in`` stable around that group's edge and samples its
``scan_out`` before the group's next edge.

The tester changes ``scan_en`` only between 0.7 ns and 2.0 ns after a rising
edge of ``test_clk`` at the block's pins, at entry and at exit. A change
earlier in the cycle reaches the SE pins of the group that takes that edge
before its clock does, and a change later misses the group gates' enables
before the next edge. The top-level testbench's 0.3 ns is outside the window
and works only in zero-delay simulation. ``test_mode`` falls no earlier than
two ``test_clk`` cycles after ``scan_en``, and ``test_clk`` runs for two
cycles with ``scan_en`` low before ``test_mode`` rises.

From release 1.2 the memories are neither read nor written from the first
shift pulse to the last, so a pattern generator may take every word of the
cache, stacks and read stores as kept through shift, and a scan dump of a
stopped engine leaves them as they were. Their read data is unknown after
shift, as after any cycle without a read, and in capture they are read and
written by the capture pulses from the loaded pattern's enables, addresses
and data. A word that a macro writes in the core cycle in which ``test_mode``
rises may be lost, so enter test mode from a stopped engine when the
contents matter. In release 1.1 every macro was read and written at random
addresses on each shift pulse of its group.

For capture the tester drops ``scan_en``. Once the root clock has handed over to
``clk``, the block gives every flop exactly CONTROL[9:8] + 1 pulses of ``clk``
at speed. CONTROL is on a chain, so each pattern loads its own count, and two
pulses (launch and capture) is the reset value. The tester waits at least 16
``test_clk`` cycles before raising ``scan_en`` again. The same window opens when
``test_mode`` rises while ``scan_en`` stays low, so a capture can also start
straight from functional mode. ``test_mode`` may then change at any time
against ``clk``. The block samples it on a falling edge of ``clk``, and
neither of the next two rising edges reaches a register before the window's
pulses. After ``test_mode`` falls, the rising edge that follows the next
falling edge is functional again. In capture ``cfg_clk``
rises on every other ``clk`` pulse. The divider's flops are on no chain, so a
pattern that captures in the configuration domain must model its state, which
follows from the number of group-3 pulses since the last reset.

For the memory self-test, set ``mbist_mode`` under ``rst_n``, release both
resets, raise ``mbist_start`` for at least three core cycles, and wait for
``mbist_done`` (about 2,600 core cycles). ``mbist_fail`` and the MBIST_RESULT
and MBIST_FAIL_MAP registers give the result.

``LANES``
---------

``LANES`` sets the number of rank lanes, from 2 to 4. It was fixed at the
first synthesis to the value whose cell count comes nearest 83,000. Four lanes
gave 134,979 cells and two gave 75,778, so the block is built with two lanes.
Each lane adds 16 contexts, one stack macro and one read-store macro, so the
block has 16 + 2 x ``LANES`` macros, 20 in all, and the self-test's macro
numbering follows it. Sustained throughput on hits scales with ``LANES``, at
0.983 extensions per lane per cycle with two lanes and about 0.93 with four.
The block keeps four lane clock gates at every ``LANES``, and with two lanes
each lane spreads over two shift groups. The ports do not change.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 16 20 24

   * - Figure
     - Value
     - Limit
     - Run
   * - Standard-cell power, full load
     - 49.3 mW
     -
     - ``test=workload`` from 11,715 to 18,499 ns, final netlist, typical
       corner
   * - Macro power at full access
     - 48 mW
     -
     - fixed by the macro figures
   * - Standard-cell power, idle
     - 1.08 mW
     -
     - ``test=idle`` from 876 to 4,880 ns, final netlist, typical corner
   * - Idle over full load
     - 2.2%
     - 15%
     - idle ratio script
   * - Shift power
     - 23.7 mW, of it 10.7 mW in macros
     -
     - staggered scan shift simulation of the final netlist
   * - Peak functional power
     - 107.1 mW, of it 48 mW in macros
     -
     - IR script, scaled from ``test=workload``
   * - Static IR, VDD and VSS, at 1.25 times peak
     - 2.03% and 2.02%
     - 3%
     - IR script
   * - Static IR, VDD and VSS, at 1.25 times shift power
     - 0.49% and 0.60%
     - 3%
     - IR script
   * - Static IR at sign-off's power
     - 1.75% on the worse rail
     - 2.4%
     - sign-off

Every figure is from release 1.1 (run 012). The IR script's figures are
1.25 times the powers above, with the feed points of Power grid and bumps.

Open items
----------

Release 1.3 (run 015) is signed off, every project target is met, and the
pending list of the sign-off configuration holds no sign-off item. The
weaknesses that the checks or reasoning found are listed in the README.
Two of them concern integration. The worst setup margin is 2.35 ps at the
slow corner, on an input path from ``s_axis_tvalid``. The budget counts from
the register nearest the mean clock arrival. Release 1.3's ECO moved the
mean by 0.12 ps and that start by 3.0 ps, so the margin holds for this
layout only. The skew balance of the ECO stage is fitted to this layout's clock tree, so a new layout of
the block must show the skew report passing again.

Hand-off views
--------------

The block is handed over as the routed database, GDS, LEF, Liberty at the slow
and fast corners, the netlist, SPEF and the SDC of each mode, together with the
IR and power reports and the workloads they used. ``make handoff`` writes them
from the final layout into build/handoff and then runs the check of each view.
``index.txt`` there lists every file with its size and hash, the layout it came
from and the commit of the scripts. It reads release 1.3's layout, which is
release 1.1's with the ECOs of releases 1.2 and 1.3 (build/eco_1_3/final),
with the patched constraints, the ECO's reports and release 1.3's sign-off
run. ``make handoff
HANDOFF_FINAL=build/flow/final HANDOFF_SDC_DIR=constraints
HANDOFF_REPORTS_DIR=build/flow/reports HANDOFF_NETSIM_WORK=build/flow/netsim
HANDOFF_SIGNOFF=build/signoff/aln_engine`` writes release 1.1's views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``aln_engine.gds``
     - final layout, merged with the kit's cells and fill by the flow
   * - ``aln_engine.def``, ``aln_engine.odb``
     - routed database, as DEF and in the layout tool's own format
   * - ``aln_engine.lef``
     - abstract with the outline, the signal pins on their edges, obstructions
       over the whole die on M1 to M7, the supply pins with their M8 and M9
       straps, and one bump port on M9 for each bump
   * - ``aln_engine_slow.lib``, ``aln_engine_fast.lib``
     - timing models, with setup and hold to ``clk``, ``cfg_clk`` and
       ``test_clk`` and clock-to-output arcs
   * - ``aln_engine.v``, ``aln_engine.physical.v``
     - final netlist without fill, decap and tap cells, and with them and the
       supply connections
   * - ``aln_engine_slow.spef``, ``aln_engine_fast.spef``
     - parasitics of the final layout
   * - ``sdc/func.sdc`` and the other modes
     - each mode's constraints as read on the final netlist, with the port
       budgets written against their reference pins
   * - ``power/``
     - the IR and power reports and their activity files

The signal pins are on M4 on the west and east edges and on M5 on the north
and south edges. A bump port is the piece of M9 strap under the bump's 16 um
pad, at the feed points that sign-off and the IR script use (35 VDD and 30
VSS bumps). The chip may land the bumps there and must route nothing else on
M8 and M9 over the block.

The four memory macros are empty cells in the GDS, because the kit has no
layout for them. The chip's GDS merge must supply their layout.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in two sessions of its own, with the
functional and the shift constraints, and the two are joined into one
Liberty cell. The functional arcs carry ``mode(aln_engine_mode, "func")`` and
the shift arcs ``mode(aln_engine_mode, "shift")``, so a timer that knows
Liberty modes can keep them apart. The arcs of the configuration port relate
to ``cfg_clk``, an internal clock pin of the model with a ``generated_clock``
group on ``clk`` (edges 1, 2 and 5, as in the constraints). A chip-level
timer that ignores that group should time the ``s_axil_*`` ports against
every other rising edge of ``clk``, as the simplest AXI4-Lite master above
does.

The models read the constraints without ``set_driving_cell``, because the
model counts an input's driving cell into every arc and the chip adds its own
driver again. Setup and hold arcs include the constraints' 5% derates.
Clock-to-output arcs are written without them, since the chip's own derates
apply to the model like any other cell. The paths of ``rst_n``, ``cfg_rst_n``
and ``mbist_start`` are bounded by ``set_max_delay`` to one core period, which
the models leave out. The chip keeps that bound with the handed-over SDC.

The kit's extraction rules hold a single model, so both SPEF files come from
one extraction and the corners differ only in their Liberty.

Checks
~~~~~~

Each view is checked once it is written, and ``make handoff_fails`` shows
each check failing on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - View
     - Check
     - Bad input
   * - GDS
     - one top cell ``aln_engine`` within the DEF's die, and every placed cell
       drawn except the kit's memories
     - a GDS that places a flop with no layout
   * - LEF
     - size, class, each signal pin's name, direction, layer and place against
       the final DEF and on the die's edge, obstructions on M1 to M7 only,
       supply straps as in the DEF, and a bump port under every feed point
     - a pin moved 1 um along its edge, a pin dropped and the width 1 um
       short
   * - Liberty
     - every setup, hold and clock-to-output arc of the slow model against the
       worst path of its port in the flat timing of the final netlist with the
       functional constraints, within 3 ps
     - one input's setup arc 40 ps short
   * - Netlist
     - the memory self-test of the netlist simulations, run on the
       handed-over netlist
     - one macro data bit tied high

The timing sessions also fail if a driver with a load has no parasitics in
the SPEF. Drivers of nets without a load are listed only, since the
extraction writes no such net.
