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
     - passed, 5 of 5 items, with the hold flop as the one listed change of
       the clock tree (its figures come with the run's report once it ends)

.. image:: images/014-eco-cells.png
   :alt: The AND gates at the enable pins of banks 0 and 1 and the leaf buffers of the hold net, over the faded placement

The picture shows the ECO's cells at the data and tag macros of banks 0 and
1, with the hold's net highlighted (eco/memory_hold_picture.tcl).

Checks of release 1.2
---------------------

A whole sign-off run of release 1.2's configuration
(``signoff run signoff/aln_engine_eco.toml -j 8 --record``, the layout of commit cec8b24 and the configuration of 1e4c453
layout and configuration) was still running when this record was written.
These checks had passed, in the order they ended: lock, size, placement,
structure, bench, grid, design, coverage, frozen, lvs, crossings, macros,
power, equiv, rtl, electrical, parasitics, slack (72 of 72 items), corners,
ir, gatesim (24 of 24), routing, drc and mutants. Clocks, sdc, constrained,
exceptions, levels, goals, faults and record had not ended, so the run has
no verdict yet, and release 1.1's configuration was not run again on the
start layout in this session.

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
* A build of the flow in the build folder by a wrong make call replaced the
  release's stage results under build/flow/orfs (not its final files, whose
  DEF still matches), so release 1.1's own netlist runs and reports were not
  repeated in this session.

Not run
-------

* The whole sign-off run of release 1.2 had no verdict when the session
  ended its work (see above), and release 1.1's configuration was not run
  again. `make signoff` on a clean checkout, which builds both, was not run,
  so release 1.2 is not declared.
* The hand-off views were not written from the ECO's layout (``make
  handoff``), and CI was not run on the commits of release 1.2.
* The ECO's netlist runs and reports ran from this build folder, not from a
  clean checkout, and the failing cases of release 1.2 ran once each here
  (the scan shift access bar, memory retention, the scan enable window at
  the bench's 0.3 ns, the macro pin report, the hold tests, the start check
  and the router check).
* Weaknesses: the zero-delay runs cannot see the hold's own timing, which
  rests on the shift and capture timing; the scan enable run cuts the
  capture window term by case analysis and lists the root switch's flops
  without judging them; the AND gates near bank 6 pulled 8 clock nets'
  wires aside, which costs 0.3 to 0.7 ps (skew 57.6 against 56.9 ps at SS);
  the hold flop has no reset, so the interface asks for ``test_clk`` to run
  before ``test_mode`` rises.
