Run 003: clock tree, global and detailed routing
================================================

The placement of run 002 was taken through the clock tree and routing with
the new stage scripts: SRAM clock pins taken off before the tree and hung on
their own groups' trees after it, clock wires estimated on M5, the tree held
to 45 ps, the constraints read again against the tree's mean arrival, then
setup and hold repair at both corners with an 8 ps hold margin.

The stock clock tree stage reads ``3_place.odb``, which is the placement from
before timing repair. The place stage now copies the repaired placement
there, so the tree starts from the layout that met timing.

Clock tree
----------

The register tree of clk came out at 600 to 632 ps of insertion delay with
31.7 ps of skew by the tree builder's count, and 129 ps over all ways and
edges with derates. The SRAM clock pins landed between 33 and 70 ps ahead of
the register mean (601 ps at the slow corner), except the data macro of bank
3, which is 27 ps late: the tree net that the script picked for it was the
nearest in arrival but its branch came out slower than the estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Register clock mean (ps)
     - 601.0
     - 324.1
   * - Setup WNS / TNS after repair
     - -650.4 ps / -305.3 ns
     - -84.6 ps / -0.08 ns
   * - Hold worst after repair (ps)
     - +7.0
     - +8.0
   * - Hold buffers
     - 8,731 (4.01% of cell area)
     -
   * - SLVT cells
     - 0%
     -

The setup misses all come from the configuration clock. Its divider toggles
on a flop of group 3, which the tree balances with the other registers at
about 600 ps, and the configuration tree below the divider adds as much
again, so its 339 registers sit near 1,190 ps. Every path between cfg_clk
and clk then misses by about 500 ps, as do the scan outputs whose last flop
is a configuration register (scan_out[15], -650 ps). Clocking the toggle
straight from its gate's output (run 003b) made the configuration registers
early instead and broke hold by 536 ps, so that change was taken back. Note
that with both corners loaded the generated clock's latency mixes them, so
these cfg_clk figures are rough. The cure is a configuration tree balanced
with the core tree: the toggle clocked early by exactly the configuration
tree's own delay, measured one corner at a time.

Routing
-------

Global routing ended with 5,638 tracks of overflow (M6 3,843, M4 1,090, M2
655) at 32% average use, and repair on its estimates reached -452.6 ps (TNS
-122.3 ns, 533 endpoints, all on cfg_clk paths), adding 6,127 hold buffers.
Detailed routing left 12 violations after 7 rounds, all at the four places
where the two tag macros of a pair channel abut. The tags are 42 um high and
a data macro 84 um, so stacked in one column they touch, and the router
shorted a pin near the corner of one tag to the body of the other:

::

  violation type: Short
      srcs: net:_026168_ inst:g_bank\[4\].u_bank.u_tag.u_ram
      bbox = (108.0000, 61.4400) - (108.0730, 61.4640) on Layer M4

The extraction of the ECO stage refused this layout (4 faults). The macro
placement now sets the two tags of a channel side by side, each 6 um from its
own data macro's pin edge, and the layout is being rebuilt from the
floorplan. Overflow and timing were not met when detailed routing started,
so this run only shows where routing stands.
