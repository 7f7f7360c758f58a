Run 014: the memory hold and the scan enable window, an ECO on release 1.1
==========================================================================

Three faults of release 1.1 in test mode were found after its release by
reading the RTL, the scripts and the benches. This record covers how each
was measured on release 1.1's final netlist, the change, the ECO that puts
it into release 1.1's routed layout, and the checks on the result. Release
1.1's rtl/, tb/, constraints/ and flow stay as they were, so that make still
builds its layout. The change is three patches in eco/patches, which make
applies to a copy in build/eco/src, and a layout script, eco/memory_hold.tcl,
which runs on release 1.1's final database. Release 1.2 has its own sign-off
configuration, signoff/aln_engine_eco.toml.

What release 1.1 does
---------------------

Macro accesses in shift. The scan shift report counted a message that only
the kit's own macro models print, so its line read 0 on any netlist. A
monitor bound to every macro now counts each clock edge with ``ce_in`` high
while ``scan_en`` is high. On release 1.1's final netlist (the scan shift
simulation, 4,419 shifts a chain, seed 1):

.. code-block:: text

   Macro accesses while shifting: 54178 at 20 of 20 macros (18407 reads,
   31649 writes, 4122 with we_in unknown) and 17301 clock edges with ce_in
   unknown, counted at each macro clock edge with ce_in high while scan_en
   is high

The memory retention run fills every word, shifts a full load and unload
(2,946 shifts) and compares every word. It lost 4,661 of 5,120 words, in all
20 macros. Every chain output came back as loaded, so the shift itself
worked.

Shift exit and entry. The first half of the fault did not hold. Each group's
gate enable is an AND-OR term that takes ``scan_en`` itself, so when
``scan_en`` falls after the last shift edge the enables of all nine gates fall
with it, although the sequencer's ``active`` flop falls only on the next
edge. The timing run below shows that the enables settle at least 386 ps at
SS ahead of the next edge, and the RTL pulse test counts no group pulse
between the fall of ``scan_en`` and the first capture pulse. The second half
held. With ``scan_en`` free and launched 0.3 ns after the edge at the pins,
as the top-level bench drives it, the SE pins of the group that takes that
edge miss hold:

.. list-table::
   :header-rows: 1

   * - Check (worst hold, ps)
     - SS
     - FF
   * - SE pins, groups 0 to 3
     - -251.8, -306.7, -293.0, -341.3
     - +7.2, -26.3, -17.8, -55.2
   * - SE pins of the synthesized clock gates, groups 0 to 3
     - -88.7, -88.0, -135.8, -162.3
     - +90.8, +86.6, +64.2, +39.7
   * - shift sequencer D pins
     - -165 to -193
     - +41 to +53
   * - group gate enables
     - +386 to +501
     - +339 to +408

The worst path at SS runs from ``scan_en`` at 300 ps to
``g_bank[7].u_bank.out_data[190]/SE`` at 453.8 ps, while that flop's
group 3 clock arrives at 776 ps. The group clocks reach their flops 575 to
778 ps after the edge at SS, and ``scan_en`` reaches its nearest SE pins in
about 150 ps. Such a flop would take its functional input on the last shift
edge. The zero-delay simulations cannot show this.

Slack at the macro pins on release 1.1's layout, from the macro pin report
on sign-off's parasitics (ps, setup / hold):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - ``ce_in``
     - ``we_in``
     - ``addr_in``
     - ``wd_in``
   * - func and capture, SS
     - 94.6 / 137.4
     - 146.9 / 140.7
     - 19.9 / 119.1
     - 18.3 / 103.1
   * - func and capture, FF
     - 430.5 / 35.0
     - 446.1 / 35.7
     - 361.7 / 29.1
     - 365.9 / 24.2
   * - mbist, SS
     - 123.8 / 235.7
     - 174.6 / 184.0
     - 36.6 / 170.3
     - 12.8 / 155.6
   * - mbist, FF
     - 433.8 / 83.9
     - 430.6 / 59.9
     - 373.3 / 61.8
     - 339.7 / 49.6

The change
----------

The specification's sections on the modes and on memories in shift, and the
interface description's test section, were changed first, and the changed
plan went through a review that worked shift exit on a live pulse, entry
from functional mode, sleep and capture, the first capture pulse, self-test,
resets during shift and the tag sweep through it. Its findings are rows T4
to T11 of the design review, and row T12 came from the new tests.

* A falling-edge flop of the shift sequencer, ``hold``, takes ``active``
  half a ``test_clk`` period late, so it rises before group 0's first pulse
  and falls after the first edge that has none, while every gate is shut.
  ``memory_hold`` is ``test_mode`` AND ``hold``, and each SRAM wrapper ANDs
  ``ce`` and ``we`` with its inverse behind the BIST select. In functional
  and self-test mode ``test_mode`` is held low, so the hold is a constant.
* The enables were gated rather than the SRAM clocks, since a gate at each
  SRAM clock pin would delay the clocks that are hung early for the macros'
  hold and spend release 1.1's 3.1 ps of skew margin, while the enables had
  at least 94.6 ps of setup slack at SS.
* The interface gives the window for ``scan_en``, 0.7 ns to 2.0 ns after a
  rising ``test_clk`` edge at the pins, 16 ``test_clk`` cycles low after it
  falls, and ``test_mode`` falling no earlier than two cycles after it.
* In capture the hold's paths to the macros are bounded to one core period
  and their hold check dropped, since the first capture pulse leaves the
  root at least 2.08 ns after the hold falls.

The ECO
-------

eco/memory_hold.tcl starts from release 1.1's final database, after make
has checked its DEF (sha256 c59ad4dd...). It finds the 20 macros' ``ce_in``
and ``we_in`` pins, the sequencer's ``active`` flop and its ``test_clk``
leaf, and the ``test_mode`` buffer tree by query. It adds the hold flop on
that leaf with an inverter on each side, so that it stores ``active`` as the
patched synthesis's register does, the NAND with ``test_mode``, a tree of
nine buffers, and an AND at each of the 40 pins. Each cell is placed in
filler space beside the pin or flop that it serves with every existing cell
locked, the touched nets are rerouted, and the gaps are filled again. The
flow's own final report and GDS steps then run in a work folder of their
own. The stage takes 2 minutes 30 seconds at eight threads and gives the
same database on a second run.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
   * - cells added
     - 53 (40 AND2x2, 9 buffers, 2 INVx1, 1 DFFLQNx1, 1 NAND2x2)
   * - cells removed, resized or moved
     - 0, no timing repair was needed
   * - filler cells
     - 94 removed, 77 added, 22 of another size
   * - nets
     - 53 added, 43 reconnected, 285 of release 1.1's nets with other wiring
   * - router violations
     - 0
   * - sign-off frozen check
     - passed, 5 of 5 items: 53 cells added, none removed, resized or moved,
       and the hold flop, the one except entry, the one change of the clock
       tree

.. image:: images/014-eco-cells.png
   :alt: The AND gates at the enable pins of banks 0 and 1 and the leaf buffers of the hold net, over the faded placement

The picture shows the ECO's cells at the data and tag macros of banks 0 and
1, with the hold's net highlighted (eco/memory_hold_picture.tcl).

Checks of release 1.2
---------------------

Release 1.2's whole sign-off run (``signoff run
signoff/aln_engine_eco.toml -j 6 --record``, configuration of commit
1e4c453 on the ECO layout of cec8b24, DEF sha256 8a512441...) ended SIGNOFF
PASS in 12,481 s, with the machine shared for part of the time (a CI trial,
the hand-off views and netlist runs beside it). Its longest part was the
exceptions audit at SS, one session a mode, 63 to 104 minutes each and two
at a time. An earlier whole run on the same layout (-j 8) had passed 24
checks when it was stopped before its end. Sign-off::

   PASS  frozen       5 of 5 items passed, 869 s
   PASS  slack        72 of 72 items passed, 2750 s
   PASS  mutants      2 of 2 items passed, 7798 s
   PASS  clocks       38 of 38 items passed, 12480 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aln_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check against release 1.1's final DEF counts 53 cells added and
none removed, resized or moved, no change of placement, clock tree, pins or
outline, and the hold flop as the one except entry (goals: cells_added 53
of at most 300, cells_moved 0 of at most 0). The record step wrote the
run's 24 figures under aln_engine_eco in runs/signoff.csv.

Worst slack of each mode and corner, release 1.1's whole run of run 013 on
the same start layout against this run (ps; func, capture and mbist give
the same figures):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - setup, func / capture / mbist, SS, TT, FF
     - +5.03, +135.0, +200.6
     - +4.98, +135.7, +201.3
   * - hold, func / capture / mbist, SS, TT, FF
     - +32.6, +19.2, +11.3
     - +32.6, +19.2, +11.3
   * - setup, shift, SS, TT, FF
     - +122.6, +244.2, +275.5
     - +122.8, +244.1, +275.5
   * - hold, shift, SS, TT, FF
     - +32.6, +19.2, +11.3
     - +32.6, +19.2, +11.3
   * - output setup at ``cfg_phase``, SS, TT, FF
     - +80.6, +176.6, +230.3
     - +77.8, +173.7, +227.3
   * - output hold at ``m_axis_tdata``, FF
     - +63.9
     - +63.6

The target that each mode's worst setup and hold stay at or above release
1.1's is missed by 0.05 ps at SS (+4.98 against +5.03 ps, on the same path
from ``s_axis_tvalid`` to ``u_loader.beat_data[27]``) and by 0.01 ps in
shift at TT and FF. The path's cells are unchanged; its input budget's
reference pin takes its clock 0.1 ps later. The ECO's detailed route
rerouted 285 of release 1.1's nets beside the new wires
(build/eco/final/layout_changes.txt), among them the clock tree nets
``clknet_0__026281_`` and ``clknet_0__026272_`` near the sequencer, and the
first one's extracted load rose from 21.23 to 21.32 fF. The output setup at
``cfg_phase`` is 2.8 to 3.1 ps lower; that flop's clock passes the same
net, through the control gate of group 3, and how much of the loss comes
from the net and how much from other rerouted nets is not traced. Hold is
unchanged in every mode and corner. Holding the clock nets' wiring while
the router routes the changed nets (the nets made special in a scratch
session, their wiring spliced back into the patched DEF) would keep them
as they were; the ECO stage does not do that.

The project's checks on the ECO's layout and the patched RTL, each run once:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - macro accesses while shifting
     - 54,178 on 20 macros
     - 0 (PASS with a bar of none)
   * - memory retention, words changed
     - 4,661 of 5,120 (FAIL)
     - 0 (PASS)
   * - memory hold tests on the RTL
     - FAIL (33,217 and 32,831 errors)
     - PASS, three runs
   * - capture and group pulse checks, sleep cases
     - PASS
     - PASS on the patched RTL
   * - scan enable timing, 0.7 to 2.0 ns, worst setup / hold
     - bench's 0.3 ns: hold -341.3 ps at SS (FAIL)
     - SS 98.4 / 59.2 ps, FF 268.5 / 345.3 ps (PASS)
   * - worst ``ce_in`` / ``we_in`` setup at SS, func
     - 94.6 / 146.9 ps
     - 72.5 / 113.8 ps
   * - worst ``ce_in`` / ``we_in`` hold at FF, func
     - 35.0 / 35.7 ps
     - 54.0 / 46.4 ps
   * - worst macro pin setup at SS, func / mbist
     - 18.3 / 12.8 ps (``wd_in``)
     - 18.7 / 13.2 ps
   * - worst setup inside the block at SS, func / mbist
     - 14.0 / 12.8 ps
     - 13.7 / 13.2 ps
   * - skew at SS and FF (limit 60 ps)
     - 56.9 / 54.9 ps
     - 57.6 / 54.9 ps
   * - hold buffers (limit 7%)
     - 6.21%
     - 6.20%
   * - SLVT
     - 0%
     - 0%
   * - idle over full load (limit 15%)
     - 2.2%
     - 2.2% (1.076 against 49.3 mW)
   * - IR at 1.25 times peak, VDD / VSS
     - 2.03% / 2.02%
     - 2.02% / 2.02%
   * - shift power, of it in macros
     - 23.7 mW, 10.7 mW
     - 23.6 mW, 10.6 mW
   * - IR at 1.25 times shift power, VDD / VSS
     - 0.49% / 0.60%
     - 0.49% / 0.60%
   * - BIST on the final netlist
     - PASS, 2,628 cycles
     - PASS, 2,628 cycles
   * - four-state reset check, netlist and RTL
     - PASS
     - PASS (patched RTL)
   * - equivalence chain, patched RTL to routed netlist
     - EQUIVALENT
     - EQUIVALENT in all four steps

The release 1.1 column is run 012's and this record's step above. The
shift power is unchanged because the kit's macro Liberty charges every
clock edge and input transition whatever ``ce_in`` is. The equivalence tool
cannot prove that the enables stay low while the groups shift: the property
is sequential (the hold is low for the first nine edges of shift, when no
group pulses), and the tool compares two designs with ``test_mode`` and
``scan_en`` held at 0. The memory retention run and the monitor stand in
for it.

.. code-block:: text

   Macro accesses while shifting: 0 at 0 of 20 macros (0 reads, 0 writes,
   0 with we_in unknown) and 0 clock edges with ce_in unknown, ...
   PASS scan_shift
   Words: 0 of 5120 words changed in 0 of 20 macros
   PASS memory_retention
   PASS scan_en_timing: SS worst setup 98.4 ps (gate g_lane[3]), hold 59.2 ps (SE shift_group_3), margin 50 ps
   PASS scan_en_timing: FF worst setup 268.5 ps (gate g_lane[0]), hold 345.3 ps (SE shift_group_3), margin 50 ps

Failed attempts
---------------

* The first ECO wired the hold flop's D to ``active``'s QN, so the flop held
  the complement of the patched synthesis's register. The equivalence step
  that pairs registers by name ended INCONCLUSIVE on it (``hold$_DFF_N_:data
  differs``). Two inverters mended it, and a whole sign-off run that had
  started on the first ECO was stopped after 16 minutes.
* The buffer tree of the hold net: a root beside the sequencer driving six
  leaves left 7 slew violations of up to 494 ps, and two branch buffers with
  the root still at the sequencer left 257 and 222 ps. A BUFx8 root between
  the branches gave none. The tree builder's own repair of that net also
  buffered a ``test_mode`` net into the root switch's flops, so the tree was
  built by hand.
* The hold's own benches reach into the design, which sign-off's mutant
  builds do not allow, so they are not listed as extra benches of the
  configuration and run as the project's memory hold tests instead.
* CI of 13bc456 failed after 45 minutes: the ECO stage's router check took
  its reports from a pattern that make expanded before the stage had
  written them, so on a clean build it found none and stopped the ECO
  layout. The shell now expands it after the stage (d25c8da), and the
  failing cases gained a pattern that matches no report. The CI trial of
  e6edef3 then passed in 48 minutes, and that of 1d34561 in 42 minutes,
  each with the same final DEFs.
* A build of the flow in the build folder by a wrong make call replaced the
  release's stage results under build/flow/orfs (not its final files, whose
  DEF still matches), so release 1.1's own netlist runs and reports were not
  repeated in run 014.

Not run
-------

* `make signoff` on a clean checkout, which runs both configurations and
  every project check, was not run, so release 1.2 is not declared. Its two
  whole sign-off runs come one after the other: release 1.1's took 87
  minutes in run 012 and 3 hours 46 minutes with the project checks in run
  013 (machine shared), and release 1.2's 3 hours 28 minutes here (machine
  shared), so the whole target takes about five hours or more. It now runs
  the project checks beside the sign-off runs (e6edef3); that form has been
  run only in parts, on the CI trial's clean checkout of e6edef3: release
  1.1's netlist simulations passed in 583 s (54,178 macro accesses in
  shift, as above) and the ECO's layout, RTL checks, netlist simulations
  and equivalence (``make eco_prepare``) in 626 s.
* Release 1.1's configuration was not run again on the start layout: its
  last whole run is run 013's, on the same DEF.
* The ECO's netlist runs and reports that feed the table above ran from
  this build folder; the failing cases of release 1.2 ran once each here
  (the scan shift access bar, memory retention, the scan enable window at
  the bench's 0.3 ns, the macro pin report, the hold tests, the start check
  and the router check).
* ``make handoff`` wrote the views from the ECO's layout (DEF 8a512441...)
  with the scripts of e6edef3, and its four checks passed (GDS, LEF, 1,412
  Liberty port arcs against the port timing report, BIST on the hand-off
  netlist).
* Weaknesses: the zero-delay runs cannot see the hold's own timing, which
  rests on the shift and capture timing; the scan enable run cuts the
  capture window term by case analysis and lists the root switch's flops
  without judging them; the AND gates near bank 6 pulled 8 clock nets'
  wires aside, which costs 0.3 to 0.7 ps (skew 57.6 against 56.9 ps at SS);
  the hold flop has no reset, so the interface asks for ``test_clk`` to run
  before ``test_mode`` rises; the worst setup at SS is 0.05 ps below
  release 1.1's (above).
