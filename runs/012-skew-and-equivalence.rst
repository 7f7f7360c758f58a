Run 012: clock skew balance in the ECO stage, and the group balance proved
==========================================================================

This record covers the builds after release 1.0. The first is a whole
sign-off of 0ec9632 (the mended root switch inverters), the second a series
of trials of a skew balance step in the ECO stage, and the last the release
run of the commit that carries it. The trials ran from a copy of the build
folder of the CI trial of d322bcc, whose layout is that of 0ec9632, so only
the ECO stage and what follows ran again (6 to 12 minutes a trial at eight
threads).

Sign-off of 0ec9632
-------------------

``make signoff`` of 0ec9632 on a clean checkout gave the same final DEF as the
CI trial of d322bcc (sha256 ff5d879c53e6f7d4...), and every sign-off check
passed but one item of the clocks check::

   FAIL  clocks       38 of 39 items passed, 5037 s
   pending/slew/*/TT: nothing fails under the pending row aln_engine:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL aln_engine (not signed off): 27 passed; failed: clocks

So the larger inverters of 26689be mended the clock slew at the root switch's
flops, and the row came out of the pending list. Setup was +8.572 ps and hold
+11.953 ps, as in run 011. Of the project scripts only the skew report failed
(116.9 ps at the slow corner, 86.5 ps at the fast one).

Skew
----

On that layout the registers spread from 638.5 to 727.3 ps at the slow corner,
and the SRAM clocks from 585.7 to 702.6 ps. The causes were read from each
sink's arrival and the chain of buffers above it:

* Most registers lie within 641 to 694 ps (0.5% and 99.5% of them), and each
  leaf net spreads its own sinks by 2.5 ps at most, so the spread comes from
  a few whole leaves.
* The latest 22 registers (701 to 727 ps) are those of clockgate$_435, whose
  flops lie 200 um apart, so its branch has four levels, and the ECO's
  buffer ahead of the gate (the late-enable step of a9c2afa) adds about
  30 ps to all of them.
* The bank output registers lie at 694 to 696 ps on one BUFx8 or BUFx10
  behind each gate.
* Each SRAM's clock buffer, a BUFx4, drives the macro's pin of about 25 fF
  with a 100 ps edge and takes 80 to 90 ps, and the three latest SRAMs hang
  on tree nets 50 to 120 um away. The tree was built on placement
  estimates, which the routed wires do not follow.

The ECO stage therefore got a step that works on the leaves on extracted
wires, after the late-enable buffers and before the last setup pass. The
trials, each a whole ECO stage:

Registers are the spread of the register clocks alone; judged is the skew
report's figure, with the SRAMs counted 50 ps early (the first three trials
printed it with the wrong sign, so it is left out for them).

.. list-table::
   :header-rows: 1

   * - Trial
     - Step
     - Registers SS / FF (ps)
     - Judged SS / FF (ps)
   * - before
     - none
     - 94.8 / 47.5
     - 120.1 / 86.6
   * - 1
     - early leaves padded, late leaves moved up to the net above their
       driver, window following the register mean
     - 141.1 / n/a after one round, 488.1 / 216.7 after three
     - n/a
   * - 2
     - as 1, with no leaf moved onto a gate's output
     - 141.3 / 62.4 after one round
     - n/a
   * - 3
     - late leaves keep their place and get their branch's buffers sized up,
       SRAM buffers sized up
     - 65.7 / 45.9 after one round
     - n/a
   * - 4
     - as 3, SRAMs padded in the second round
     - 72.3 / 56.9 after two rounds, 84.2 / 56.5 after three
     - 72.6 / 78.4, then 94.1 / 78.6
   * - 5
     - as 4, window fixed at the register mean before the first round
     - 65.6 / 46.7 after two rounds, 65.6 / 47.0 after three
     - 66.5 / 65.8, then 71.5 / 65.5
   * - 6
     - no buffer right behind a gate sized up, launch slack of a padded leaf
       down to 0 ps; late SRAMs moved up with buffers in series
     - 57.1 / 44.2 after one round, 64.8 / 49.9 after three
     - 76.3 / 78.3 after three
   * - 7
     - late SRAMs on a new buffer at the driver of a net higher up
     - 56.6 / 44.9 after two rounds, 56.5 / 44.9 after three
     - 63.2 / 66.0, then 78.4 / 65.4
   * - 8
     - as 7, two SRAMs a net, two rounds
     - 56.6 / 44.9
     - 61.2 / 67.0 (skew report)
   * - 9
     - the new buffer beside the branch buffer that the higher net feeds, in
       the second round only, three rounds
     - 56.6 / 44.8
     - 56.9 / 54.9 (skew report)

Moving a leaf's driver up its tree (trials 1 and 2) put another input and its
wire on the net above, which slowed every sibling: a leaf of
clockgate$_435 moved up went from 720 to 783 ps, one left in place from 722
to 753 ps, and each round chased the last. Sizing a buffer
right behind a synthesized gate (trials 3 to 5) slowed the gate's x1 output
by more than the buffer gained, so the bank output registers went from 695 to
705 ps. A window that followed the register mean (trial 4) moved up with every
round of padding. A new buffer at the higher net's driver (trials 7 and 8)
drove a longer wire to the SRAM than before, so bank 0's data SRAM came out at
655 ps where 606 ps was aimed.

Trial 9 is the committed step (ec6ce11). Its build gave the final DEF
c59ad4dd778e00da..., twice (before and after a change of comments only). The
ECO ended at +4.1 ps of setup and +32.6 / +11.6 ps of hold in its own timing,
with no slew miss, and sign-off's slack and electrical checks alone on it
read::

   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed, 1119 s
   figures: period_ns=0.833 setup_slack_ns=0.005028 hold_slack_ns=0.011307

The skew report::

   registers only: 56.6 ps
   PASS skew: func slow: 56.9 ps over 23589 sinks (limit 60 ps)
   registers only: 44.8 ps
   PASS skew: func fast: 54.9 ps over 23589 sinks (limit 60 ps)

Hold buffers rose from 5.95% to 6.21% of cell area.

Equivalence
-----------

The last step of the chain compared the routed netlist with the copy that has
the group balance undone. It ended INCONCLUSIVE again on this layout
(460 s), and two other claims were tried on the same pair: paired registers
with gates allowed to be copies ended at once (the moved units' clock pins
differ, 366 points), and a search over moved registers alone found none. The
balance moves units between the four shared gates only, and outside shift
all four open on the same term (``awake`` or ``mbist_mode``). The step now
proves exactly that: two copies of the routed netlist bring the four enables
out as ports, one with each gate's own and one with the first gate's on all
four, and the proof pairs every register. The script first checks that the
four gates' clocks come from one source through buffers
(``u_clocks.u_root_mux.u_or``). With the enables equal, a unit passes the
same pulses on any of the four gates from the first low phase of the clock
on, so the routed netlist acts as the copy with the moves undone, which the
step before proves equal to the synthesized netlist. On the trial build all
four steps ended EQUIVALENT (exit 0) in about a minute. The failing case puts
the second lane gate's enable on the second port and ends NOT-EQUIVALENT
(exit 1).

What the proof does not show is the first half-cycle after power-up, where
each gate's latch holds any value, and the step from equal enables to equal
clock pulses, which rests on the argument above.

Release run
-----------

Release 1.1 is 0c1742f. ``make signoff SIGNOFF_ARGS="--record -j 8"`` on a
clean checkout took from 22:37 to 00:37 (flow 13 minutes, sign-off 87
minutes, the netlist simulations and reports the rest), beside a CI trial of
the same commit, which passed in 1,598 s. Both builds, and the last trial,
gave the same final DEF::

   c59ad4dd778e00da6bf45cce114899c585433edb10f265948fcfe25a7339787d  aln_engine.def
   1a3f0288a21bd5206729f03a86247e0ad1a198c56663909b13a7485a4cf07c7c  aln_engine.v

Sign-off::

   PASS  slack        72 of 72 items passed, 1278 s
   PASS  clocks       38 of 38 items passed, 5210 s
   PASS  mutants      2 of 2 items passed, 2806 s
   SIGNOFF PASS aln_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project scripts::

   PASS skew: func slow: 56.9 ps over 23589 sinks (limit 60 ps)
   PASS skew: func fast: 54.9 ps over 23589 sinks (limit 60 ps)
   PASS hold_buffers: hold buffers 6.21% of cell area
   PASS ir: func at 1.25 times its power: VDD 2.03%, VSS 2.02%
   PASS ir: shift at 1.25 times its power: VDD 0.49%, VSS 0.60%
   PASS vt_mix: SLVT 0.00% of 124437 cells
   PASS utilization: floorplan utilization 60.11%, outline 1.4000 to 1
   Idle standard-cell power is 2.2% of full load (limit 15%).
   PASS scan_shift
   PASS bist_netlist
   PASS reset_x

``make equivalence handoff`` on the same build then ended EQUIVALENT in all
four steps of the chain and passed the four hand-off checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 011 (release 1.0)
     - Run 012 (release 1.1)
   * - Sign-off
     - FAIL (clocks, 77.3 ps slew at two root flops)
     - PASS
   * - Setup, worst mode at SS (ps)
     - +8.6
     - +5.0
   * - Hold, worst (ps)
     - +12.0
     - +11.3
   * - Skew SS / FF (ps)
     - 116.9 / 86.5
     - 56.9 / 54.9
   * - Registers alone SS / FF (ps)
     - 88.7 / 47.5
     - 56.6 / 44.8
   * - Clock buffers and inverters
     - 3,770
     - 4,063
   * - Hold buffers (% of cell area)
     - 5.95
     - 6.21
   * - Cell area, sign-off (um2)
     - 18,295
     - 18,384
   * - Power, sign-off (mW)
     - 157.2
     - 157.8
   * - IR at 1.25 x peak, VDD / VSS (%)
     - 1.81 / 2.02
     - 2.03 / 2.02
   * - Equivalence, balance step
     - INCONCLUSIVE
     - EQUIVALENT

The skew balance cost 3.6 ps of setup margin, 0.26 points of hold buffers and
0.6 mW. Sign-off still notes that the capture count's multicycle paths
(constraints/aln_engine.sdc, lines 205 and 206) need the project's proof or
assertion, which the capture count checker on the RTL is.
