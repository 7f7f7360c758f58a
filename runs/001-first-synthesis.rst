Run 001: first synthesis and the choice of LANES
================================================

The complete RTL (commit eb2aca9) was synthesized flat at the slow corner
(SS, 0.63 V, 100 C) with RVT and LVT cells, registers kept, clock gating
inferred from 24 bits, and the flow constraints at 833 ps. The tool and its
settings are listed in tools/README.rst.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Clock gates
     - Cell area (um2)
     - Macros
     - Timing estimate
   * - 4
     - 134,979
     - 38,060
     - 1,577
     - 21,127
     - 24
     - 44 ps short
   * - 2
     - 75,778
     - 21,379
     - 865
     - 11,536
     - 20
     - 76 ps short

With the units kept apart, one rank lane is 24,681 cells (6,982 flops), the
crossbar 19,772, the eight banks 12,413 and the miss unit 6,300. Most of a
lane is its sixteen contexts' registers and the multiplexers that read them
at pick and at return. LANES = 3 was not built; by the per-lane figure it
would be about 105,000 cells.

The specification sets LANES to the value in range whose cell count comes
nearest 83,000, so LANES = 2 (8.7% under). The sign-off machine fits about
110,000 cells in one level, which rules out 4 lanes in any case. The engine
then carries 20 macros instead of 24. The die and core that 60% utilization
gives are recorded with the floorplan run.

Both estimates miss 833 ps. The latest path at 4 lanes runs from the
crossbar's return valid into a lane's rank unit (the 256-bit block select
ahead of the popcount). The RTL was changed before placement (run 002).
