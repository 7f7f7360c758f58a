Run 016: make signoff as one target on a clean checkout, and the sleep delay
============================================================================

Release 1.3's layout, RTL and sign-off configuration are those of run 015.
This run takes ``make signoff`` from an empty build folder to its end in one
call, runs ``make fails`` whole on that build, traces the setup that release
1.3 lost on its worst input path, and measures the sleep delay that the
bench's own figure overstates.

make signoff
------------

A fresh clone of e5c3855, whose RTL, constraints, layout scripts and
sign-off configuration equal run 015's, ran ``make signoff
SIGNOFF_ARGS="-j 10"`` with an empty build folder, an empty HOME and a bare
environment. It ended with exit 0 after 93 minutes (15:27 to 17:00 UTC), with
nothing else on the machine.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
   * - release 1.1's flow to the final DEF (before the parts)
     - 15 minutes, final DEF c59ad4dd...
   * - layout: release 1.2's and release 1.3's ECOs
     - passed in 3 minutes, final DEFs 8a512441... and 434f1136...
   * - release: ``signoff run signoff/aln_engine_1_3.toml -j 10``
     - SIGNOFF PASS, 29 passed, in 4,390 s
   * - function checks
     - passed: the drain, hold and shift pulse benches, the capture and
       group pulse checkers, the sleep cases, scan shift, BIST, four-state
       reset, idle power, memory retention, the ``test_mode`` crossing check
       and the equivalence chain (EQUIVALENT in all four steps)
   * - reports
     - passed: skew 57.6 / 55.4 ps, utilization 60.11%, SLVT 0%, hold
       buffers 6.20%, IR 2.02% and 0.60%, macro pin, scan enable and
       register slack as in run 015

The sign-off figures equal run 015's: setup +2.352 ps at SS, hold
+11.3 ps, cell area 18,391 um2, power 157.79 mW, and the record check
passed its 26 items.

An earlier call at 6fd3c09 stopped in its release part with status 137. The
kernel's out-of-memory killer had stopped sign-off's process, 11 GB
resident, while a sign-off extraction of release 1.2 for the trace below ran
beside it. Its other three parts passed. The call above ran alone, and two
readings of the machine's memory during it showed 24 and 25 GB in use of
47 GB.

make fails
----------

``make -k fails`` then ran on the same build folder at b0092a6. Every
failing case refused its bad input except the hand-off view checks' three,
which stopped because build/handoff held no views: those cases read the
views of ``make handoff`` without naming them as prerequisites. They now
name them (b58f418), and ``make -k handoff_fails`` on that build then made
the views, and each of the four refused its bad input: the GDS with a placed
cell left without layout (1 fault), the LEF with a pin moved, a pin dropped
and the width shrunk (3 faults), the slow Liberty with one setup arc 40 ps
short (1 of 1,412 arcs), and BIST on the hand-off netlist with a stuck data
bit in one macro. With that, every failing case of ``make fails`` has run
and refused its bad input on one build.

The balance step's failing case ended NOT-EQUIVALENT on this machine, a
proved difference, where on the machine of run 013 it ended without an
answer that named the port.

The setup lost in release 1.3
-----------------------------

``make eco_port_reference`` (runs record 015) shows that the 2.6 ps lost on
the path from ``s_axis_tvalid`` lie in where the input budget starts. The
register taken as the mean clock arrival changed, and the new one arrives
3.0 ps later at the late corner while the data path kept its delay.

The sleep delay
---------------

The bench reports ``sleep_after_end_record`` as 51 cycles. It looks for sleep
only after ``wait_results_drained``, which waits 50 cycles after the read's
end record, so the figure is the first cycle it looks and not when the
engine slept. The bench is held by sign-off's lock, so tb/sleep_monitor.sv
runs as a second top beside it and counts, for each fall of ``awake``, the
quiet cycles since the last wake term::

   SLEEP_MONITOR sleep at cycle 2597: 16 quiet cycles, 16 cycles after the last record
   SLEEP_MONITOR sleeps 32 off 0 expected 16

``make sleep_delay`` passed on release 1.1's RTL and on release 1.3's
patched RTL, and ``make sleep_delay_fails``, which expects 15, refused all 32
sleeps.

CI
--

A trial of b58f418 on a clean checkout (``.ci/run`` with an empty HOME and a
bare environment) passed in 1,778 s, its four parts with status 0. It built
the same final DEFs (c59ad4dd... and 434f1136...), and it ran the sleep
delay with its failing case on release 1.1's RTL and the sleep delay on
release 1.3's.

Not run
-------

* ``make signoff`` at b0092a6 and later, whose function checks part also
  runs the sleep delay on release 1.3's RTL. That check ran by hand and in
  the CI trial.
* ``make handoff``'s own checks on the good views were not run again here;
  the views above come from the same targets as run 015's.
