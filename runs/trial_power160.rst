Power-recovery trial at 160 MHz
===============================

The power tables of release 3.0 (runs/power_units.rst) show where the
160 MHz power goes. In the peak window, register clock pins take 37% of the
top's 145.8 mW, the macros 28% and the clock network 17%, and 1,197 of a
partition's 1,836 registers at the full rate never change, 910 of them in
the FIR. After the commit the FIR and the delay lines' SRAMs grow and the
idle count falls to 527. We tried the causes that can be cut without
changing any function, latency or cycle count, each as a candidate built
through the final stage at 6.25 ns.

``make trial160 TRIAL_CANDIDATES=...`` copies the committed tree, applies the
candidate's patches from trial/, builds both levels at 8 threads like the
release, and runs the sign-off's power (partition with LVS, so that the top
counts it) and IR in the window, the same over normal streaming after the
commit (94 to 112 us, runs/power_window.rst), and ``make power-tables``.
``make trial160-compare`` lists the unit and class changes. The base is the
release 3.0 build, whose window runs and tables are those of
runs/power_window.rst. The candidates were built from commits 3dcd26a to
41f8a2f, whose RTL, constraints and flow equal the release's but for a
comment in the tree stage's SRAM branch script (its output is byte for byte
the release's). The power tables of ``gate_all`` and ``gate_fir`` were
rerun by hand with the rule fix of 41f8a2f, which their copies predate.

Candidates
----------

``spare_clock`` (flow, trial/spare_clock.patch) ties each spare flop's
clock pin low with its other inputs instead of joining the core clock tree.
A used spare flop then needs a connection to the nearest leaf net in its
metal change, one more edited net. The floorplan check and the spare report
would need to accept a tied clock pin.

The RTL candidates put registers that load only now and then behind a clock
gate, with the group's own load condition as the enable and ``scan_en``
opening it in shift (trial/README.rst gives each group, its enable, its
lines and the checks run on it). ``gate_fir`` gates the FIR's product banks
by coefficient slice, which close while a slice is zero. ``gate_other``
gathers the other eight: timestamper divider and report, delay-line port A
read register, ring node answer, step sequencer, memory BIST, capture write
side and address, solver counters and sequence, and coefficient table
address. ``gate_all`` is both. Every RTL candidate passes the top's 12
bench runs and the partition's 3 at both periods.

Results
-------

Power is the sign-off's (mW), at 6.25 ns. Slack is the flow's own report
at global route and after the final stage, worst setup over the functional
modes at the slow corner and worst hold at the fast corner (ns); the
release's sign-off read +0.370 and +0.364 where the flow read +0.336 and
+0.401.

.. list-table::
   :header-rows: 1

   * - candidate
     - partition / top, window
     - top saved, window
     - partition / top, after the commit
     - top saved, after the commit
     - partition setup GR / final, hold final
     - top setup GR / final, hold final
     - synthesized cells, clock gates (partition / top)
   * - release 3.0
     - 30.21 / 145.83
     -
     - 43.03 / 197.21
     -
     - +0.410 / +0.336, +0.050
     - +0.387 / +0.401, +0.141
     - 15,887 / 5,132, 36 / 22
   * - ``spare_clock``
     - 29.90 / 144.08
     - 1.75 (1.2%)
     - 42.73 / 195.44
     - 1.77 (0.9%)
     - +0.465 / +0.411, +0.077
     - +0.284 / +0.342, +0.140
     - the same
   * - ``gate_fir``
     - 25.52 / 126.97
     - 18.86 (12.9%)
     - 42.79 / 196.10
     - 1.11 (0.6%)
     - +0.375 / +0.377, +0.076
     - +0.274 / +0.305, +0.122
     - 15,915 / 5,115, 72 / 22
   * - ``gate_other``
     - 28.84 / 139.07
     - 6.77 (4.6%)
     - 41.56 / 189.28
     - 7.93 (4.0%)
     - +0.493 / +0.491, +0.079
     - +0.275 / +0.336, +0.132
     - 15,852 / 5,098, 43 / 31
   * - ``gate_all``
     - 24.33 / 121.05
     - 24.78 (17.0%)
     - 42.18 / 191.80
     - 5.41 (2.7%)
     - +0.391 / +0.380, +0.073
     - +0.206 / +0.271, +0.117
     - 15,940 / 5,095, 79 / 31
   * - ``gate_other`` and ``spare_clock``
     - 28.60 / 137.66
     - 8.17 (5.6%)
     - 41.31 / 187.82
     - 9.39 (4.8%)
     - +0.496 / +0.453, +0.061
     - +0.320 / +0.368, +0.139
     - 15,852 / 5,128, 43 / 31
   * - ``gate_all`` and ``spare_clock``
     - 23.79 / 118.41
     - 27.42 (18.8%)
     - 41.47 / 188.40
     - 8.81 (4.5%)
     - +0.467 / +0.465, +0.080
     - +0.240 / +0.257, +0.134
     - 15,940 / 5,081, 79 / 31

Where the window's saving comes from, by unit, for ``gate_all`` and
``spare_clock`` (``make trial160-compare``): in each partition the FIR
-3.82 mW, the clock network -1.39, the timestampers -0.72, the delay lines
-0.20, the spare flops -0.15 and the ring node -0.13; at the top the
partitions -25.64, the clock network -0.62, the memory BIST -0.38, the spare
flops -0.26, the solver -0.20, the coefficient table -0.15 and the ring
-0.13. By class it is all clock: register clock pins -21.7 mW and the clock
network -5.7 mW, while register data, combinational logic and the macros
stay within 0.2 mW.

What the figures say
--------------------

The FIR's gates save 3.7 mW a partition in the window and almost nothing
after the commit. In the window every filter runs on its reset row, so 17
of a channel's 18 banks stay closed. With solved rows most slices are
non-zero, the banks stay open and the gates and their subtrees add clock
power, so the partition's clock network read 6.44 mW after the commit with
``gate_all`` against 5.49 mW for the release. ``gate_other`` saves about
the same in both runs, since its groups idle between their own events
whatever the coefficients.

The top's timing moved by up to 0.18 ns at global route in every
candidate, also with ``gate_fir``, which leaves the top's RTL alone and
changes only the partition views it reads. The worst top path after the
final stage is a capture macro read in each of them (+0.26 to +0.34 ns,
+0.40 in the release), and with ``gate_all`` also the solver's
``collecting`` to its sums (+0.21 ns at global route, +0.27 final), which
the gated sequence registers now launch later. The SRAM branch search found
capture macro leads of 0.15 to 0.24 ns, against 0.23 and 0.24 ns in the
release, so the loss follows the tree and moves from build to build. The partition
kept or gained slack in every candidate. Every slack stays positive with
hold unchanged, but the top is 0.11 to 0.14 ns under its release figure
after the final stage, and a 3.1 build would need the release's closure
steps for the capture reads again.

Worth taking into 3.1: ``gate_other`` and ``spare_clock`` together, which
save in both runs, 8.2 mW (5.6%) at the top in the window and 9.4 mW (4.8%)
after the commit, with the top at +0.368 ns after the final stage (its worst
path from ``u_adc2`` into the solver's sums) and the partition at +0.453 ns.
``gate_fir``
saves 18.9 mW only while the filters hold their reset rows, which is what
the window measures on the bench as it stands. Taken with a window in the
calibration it would make most of the 3.1 saving (27.4 mW for everything),
but it does not lower the power that the block draws in use, and it adds
144 gated clocks that nearly double the sign-off's bench and mutant run
time. We would take it only if the 3.1 peak stays the calibration from
reset.

None of the candidates brings the top's drop after the commit under its
share: with everything, the sign-off's IR reads 1.205% at that power
(1.506% at 1.25 times, limit 1.4%), against 1.263% for the release, and
1.201% with ``gate_other`` and ``spare_clock``.

The first build of ``gate_other`` with ``spare_clock`` stopped at the
partition's tree stage: the tree builder had put port B's clock pins of one
delay-line SRAM on a different leaf from port A's, and the SRAM branch
script refused that. It now moves them to the first pin's net and removes a
leaf buffer that is left without loads (6cf1b74, 3cad628), and the
release's tree comes out byte for byte the same. That candidate's figures
come from the second build.

Not run
-------

No candidate went through the whole sign-off: timing, the flat and link
checks, DRC, LVS of the top, mutants, coverage, gate-level runs and the
equivalence of the routed netlists were not run. The RTL candidates' own
checks are in trial/README.rst, where the FIR's equivalence needed a proof
by induction outside the equivalence tool (its script is not kept here).
Each figure comes from one build, so the spread between builds is seen only
in the top's timing above.
