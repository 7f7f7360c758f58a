Bench run B01: bench, coverage and mutants on the RTL
=====================================================

The sign-off function checks ran on the RTL of two lanes. The first run
(commit 62ab066, with coverage) gave:

::

   PASS  bench        16 of 16 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 83 s
   FAIL  mutants      1 of 2 items passed, 646 s
           fail all: 80 % (at least 85), 24 of 30 caught

Coverage was 98.7% of lines and 97.8% of branches. The control mutants
passed at exactly the bar, 14 of 20.

The survivors showed three gaps in the bench. It never entered a test mode,
so a shift sequencer stuck on two groups and a capture window that never
opened went unseen. Its index switch did not touch every cache set, so a
tag sweep that skipped sets left no stale line in use. And no read popped to
a parent whose mismatch count differed from the child's. The idle run now
shifts and captures and counts cfg_phase changes (one every fourth test
clock from the thirteenth edge, and exactly the programmed number of capture
pulses), the enable run fills all 2,048 cache lines from one index and
re-enables on another with different blocks, and the search run adds short
reads with several hits each. After that (commit bc85157):

::

   PASS  bench        16 of 16 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 363 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 24 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 14 of 20
     - 16 of 20
   * - Bench time, twelve runs
     - 11.2 s
     - 13.9 s

Four survivors stay, none visible at the ports within the bench's limits. A
pair's extra reservation of bank 4 costs throughput only. The first failing
macro index and one BIST write condition show only with a faulty macro,
which the bench cannot plant. Bank 3's output register reloading while idle
is never taken by the crossbar. These are weaknesses of the bench, not
waived checks.

The bench figures of the workload run were bench_lane_ext_per_cycle = 0.983
and bench_exact_read_slots = 150.
