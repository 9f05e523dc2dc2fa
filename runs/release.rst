Releases
========

Release 3.1
-----------

Release commit b86043247f2ff465d086b0d6bfb6b4f4327a78fd. A fresh clone with
an empty build folder ran ``make signoff THREADS=8 SIGNOFF_RECORD=--record``
(every sign-off run with 8 cores), which built both levels at 6.25 ns and
ran the four configurations in the order that the 160 MHz top needs:

::

    SIGNOFF PASS dsk_adc_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS angara_dsk_160: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS dsk_adc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS angara_dsk: 30 passed; not applicable: frozen, rebuilt, faults, record

The record check is not applicable in a run that writes runs/signoff.csv,
which this run renewed for the peak window's power (committed afterwards,
6dee3bd). That file is the one change that the hand-off's MANIFEST means by
"with changes not committed".

Every project check passed at both grades but the last, the power tables:
``power-tables-133`` stopped on the two flops of the new reset
synchronizer of the TAP's MBIST_CTRL bits, which matched no unit
(``FAIL power_units: unit rules: 2 instances match none``), so
``own_checks.status`` read 2 and ``power-tables-160`` did not run. The
unit rule was added (02a91af) and ``make power-tables`` was rerun on the
release run's sign-off folders and netlists with the fixed script. All four
tables passed, each within 0.1% of the sign-off's power, and so did
``power-tables-case``. The checks before it in the run passed: floorplan,
scan shift of all 18 chains, the four-state reset runs, flat timing in
every mode and corner at both grades, insertion, trunks, IR and EM, the
capture macros' wiring, the link ports, memory BIST on the final netlists
and the power window. The partition's RTL,
flow settings and layout are those of 3.0, and its figures equal 3.0's
apart from power, which follows the new window.

.. list-table::
   :header-rows: 1

   * - figure
     - 160 MHz, 3.0
     - 160 MHz, 3.1
     - 133 MHz, 3.1
   * - setup WNS, partition / top (ns)
     - +0.370 / +0.364
     - +0.370 / +0.356
     - +0.823 / +1.588
   * - hold WNS at the fast corner (ns)
     - +0.043 / +0.129
     - +0.043 / +0.113
     - the same
   * - power in the peak window, partition / top (mW)
     - 42.57 / 195.31 (3.0 layout, runs/power_peak.rst)
     - 42.57 / 196.00
     - 35.25 / 162.48
   * - static drop at 1.25x, top VDD / VSS
     - 1.436% / 1.564%
     - 1.135% / 1.146%
     - 0.943% / 0.950%
   * - static drop at 1.25x, partition VDD / VSS
     - 0.117% / 0.082%
     - 0.117% / 0.082%
     - 0.096% / 0.068%
   * - worst top via, macro pin, TopMetal2 strap (share of allowance)
     - 0.946 / 0.808 / 0.603
     - 0.789 / 0.674 / 0.478
     - 0.654 / 0.559 / 0.396
   * - capture macro wiring, worst drop / share (check-macro-supply)
     - 1.863% / 1.656 (100 um span)
     - 1.156% / 0.669 (300 um span)
     - 0.959% / 0.555
   * - cells synthesized, partition / top
     - 15,885 / 5,124
     - 15,885 / 5,243
     - the same layout
   * - top scan chains
     - 574 / 573
     - 589 / 588
     - the same layout

The top gained 119 synthesized cells: the reset synchronizer on ``tck``
for the MBIST_CTRL bits, the solver's copies of REF_ADC and BASE_DELAY, and
the sequencer's held width and window.

Sign-off with the memory BIST run-length checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 0fa709c adds the bench's memory BIST run-length bounds
(tb/README.rst, Memory BIST run length) and the power tables' unit rule of
02a91af is in it too; the RTL, constraints, flow settings and layout inputs
are those of the release commit. A fresh clone with an empty build folder
ran ``make signoff THREADS=8`` (no ``--record``), which rebuilt both levels
and exited 0 after 4,683 s (78 min):

::

    SIGNOFF PASS dsk_adc_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angara_dsk_160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen, rebuilt, faults

The record check passed in all four (17 of 17 figures each, equal to
runs/signoff.csv, which the release run wrote), so timing, power and area
are the release's. Every project check at both grades, the power tables
included, every bad-input case, the grade-order check and the hand-off
(MANIFEST: release 3.1, built from 0fa709c) passed. The mutant survivors
and the top's coverage (99.1% of lines, 95.1% of branches) are as in the
release run. Every memory BIST run of the sign-off's bench (RTL, synthesized
and final netlists) and of ``make mbist-final`` kept to the bounds: at
6.25 ns the last busy read came 4,209 to 4,477 and the first not-busy one
5,619 cycles after the start, at 7.52 ns 4,097 to 4,320 and 5,579 to 5,580,
and in ``testmode`` 4,598 and 5,435. ``mbist`` now simulates 118.2 us at
6.25 ns and 139.2 us at 7.52 ns.

Release 3.0
-----------

Release commit e3065f6b2c1d5750d1923d62d4fc2e1b4c0fd7f4. A fresh clone with
an empty build folder ran ``make signoff THREADS=8`` (every sign-off run
with 8 cores) in 80 min 17 s with exit 0. It built both levels at 6.25 ns
and ran the four configurations in the order that the 160 MHz top needs:

::

    SIGNOFF PASS dsk_adc_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angara_dsk_160: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen, rebuilt, faults

Then every project check passed at both grades (flat timing in every mode
at 6.25 and 7.52 ns, the link ports, insertion, trunks, IR and EM at each
grade's workload, scan shift, the four-state reset run, memory BIST on the
final netlists at 6.25 ns, the floorplan checks), the hand-off was built
and read (MANIFEST: release 3.0, e3065f6), every bad-input case failed as
expected, and the grade-order check reran the 160 MHz top's power, size
and levels after the 133 MHz partition run and found them unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 160 MHz
     - 133 MHz
   * - setup WNS, partition / top (ns)
     - +0.370 / +0.364
     - +0.823 / +1.596
   * - hold WNS at the fast corner (ns)
     - +0.043 / +0.129
     - the same
   * - power, partition / top (mW)
     - 31.86 / 147.62
     - 26.39 / 119.62
   * - static drop at 1.25x, top VDD / VSS
     - 1.09% / 1.18%
     - 0.88% / 0.96%
   * - static drop at 1.25x, partition VDD / VSS
     - 0.12% / 0.08%
     - 0.10% / 0.06%
   * - worst macro supply pin, share of its EM allowance
     - 0.61 (north coefficient macro ``VSS!``)
     - 0.50
   * - worst supply via / Metal1 rail, share of allowance
     - 0.72 / 0.57
     - 0.59 / 0.47

Every figure equals that of the recording run of af83990 (same layout, same
reports byte for byte where compared), whose figures are in runs/signoff.csv.

Release 2.1
-----------

Release 2.1 is commit f40e87cde4b91bedbbff7e54ef4f8578dc1d8141. It was
cloned into a fresh folder with an empty build folder, and ``make signoff``
ran with 8 threads. It rebuilt both 2.0 levels to GDS, compared them with
the committed 2.0 layer digests, made the metal-only change of both levels
(edit, equivalence of the edited netlist, route, views and GDS), ran the
sign-off command on all four configurations, the project's checks and their
bad-input cases on the changed layouts and the 2.1 hand-off, and passed in
55 minutes 5 seconds, every step with exit status 0.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - 2.0 GDS against eco/base20.digest
     - ``PASS gds_digest`` at both levels (35 and 43 layer rows)
   * - equivalence of each edited netlist with the patched RTL
     - EQUIVALENT at both levels, before routing
   * - ``signoff run signoff/dsk_adc.toml``
     - ``SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
   * - ``signoff run signoff/angara_dsk.toml``
     - ``SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen,
       rebuilt, faults``
   * - ``signoff run signoff/dsk_adc_eco2.toml``
     - ``SIGNOFF PASS dsk_adc_eco2: 31 passed; not applicable: rebuilt,
       levels, faults``
   * - ``signoff run signoff/angara_dsk_eco2.toml``
     - ``SIGNOFF PASS angara_dsk_eco2: 32 passed; not applicable: rebuilt,
       faults``
   * - ``make eco2-checks``
     - pass: floorplan checks with the 6 used spares from the change's list
       and every other spare rule as strict, scan shift through all 18
       chains, four-state reset with the new flag known after reset (in
       the partition and in all four at the top), flat timing in every mode
       at slow and fast, insertion, trunk width (150 and 135 nets), IR and
       EM, link check, memory BIST on the changed netlists
   * - ``make eco2-check-cases``
     - pass: a free spare on a signal, a used flop's scan enable off its
       tie, an open used input, a renamed used spare, the check without its
       used list, the used flop without reset, and a Metal4 shape moved in
       the changed partition each fail as they must
   * - ``make handoff21``
     - pass: mask lists ``Metal2 Metal3 Via1 Via2`` at both levels, spare
       reports with 6 used spares in the partition and none at the top,
       model read within 6.4 ps, parasitics, GDS and SDC reads; MANIFEST
       names release 2.1 and f40e87c

From the log::

    PASS gds_digest: build/angara_dsk/final.gds equals eco/base20.digest on every layer of angara_dsk
    PASS  frozen       14 of 14 items passed, 58 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dsk_adc_eco2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS angara_dsk_eco2: 32 passed; not applicable: rebuilt, faults
    PASS masks dsk_adc: Metal2 Metal3 Via1 Via2, within Metal1 Via1 Metal2 Via2 Metal3
    PASS masks angara_dsk: Metal2 Metal3 Via1 Via2, within Metal1 Via1 Metal2 Via2 Metal3

Figures of the run (sign-off, worst mode and corner), equal to 2.0's to
the digit but for wire length: partition setup +0.771 ns, hold +0.040 ns,
26.30 mW, wire 669,115 um (2.0: 668,134); top setup +0.856 ns, hold +0.126
ns, 119.14 mW, wire 937,042 um (937,038); static drop at the workload 0.11%
and 0.68%. Frozen figures: no cell added, removed, moved or resized at
either level; 16 nets rerouted in the partition (goal 22) and 2 at the top
(goal 4). runs/eco2.rst has the change itself.

The first clean run, of commit 9ab09e2, passed the 2.0 levels, the digest
comparison and the change, then failed the sign-off of ``dsk_adc_eco2``
(design, bench, power and the checks after them), because ``make signoff``
did not build the patched bench before the sign-off runs. Commit f40e87c
adds it as a prerequisite. A CI clone of 9ab09e2 (.ci/run with an empty
HOME) passed in 726 s while that run shared the machine.

Release 2.0
-----------

Release 2.0 is commit 0c02f02ea935e0d8e23f882b5cf6031460d43959. It was
cloned into a fresh folder with an empty build folder, and ``make signoff``
ran with 8 threads. It rebuilt both levels from ``rtl/`` to GDS, ran the
sign-off command on both, the project's checks on both levels and the 2.0
hand-off, and passed in 38 minutes 1 second, every step with exit status 0.
Its sign-off figures are equal to the digit to those of the e4ca89b run
below, whose layout it reproduced (the top's final DEF is identical).
Later commits change only documents and records.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/dsk_adc.toml``
     - ``SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
   * - ``signoff run signoff/angara_dsk.toml``
     - ``SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen,
       rebuilt, faults``
   * - ``make own-checks``
     - pass: floorplan checks with spares and revision pairs at both
       levels, scan shift through all 18 chains, four-state reset, flat
       timing in every mode at slow and fast, insertion, trunk width (150
       and 135 nets), IR and EM with every macro and partition pin judged,
       link check
   * - ``make handoff``
     - pass: memory BIST on the final netlists, spare reports of both
       levels, model read against the netlist (within 6.4 ps), parasitics
       read at three corners, GDS against LEF, the three SDCs read against
       their modes; MANIFEST names 0c02f02

From the log::

    PASS  mutants      2 of 2 items passed, 499 s
    PASS  drc          3 of 3 items passed, 510 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen, rebuilt, faults
    PASS trunk_width: 135 clock trunk nets at twice minimum width outside pin access (209 leaf nets not judged)
    PASS handoff_read_arcs: slow, model at most 0.0052 ns optimistic and 0.0055 ns pessimistic
    PASS handoff_read_spef: slow, every driver annotated

Figures of the run (sign-off, worst mode and corner): partition setup
+0.771 ns, hold +0.040 ns, 26.30 mW; top setup +0.856 ns, hold +0.126 ns,
119.14 mW; static drop in sign-off at the workload 0.68% (top) and 0.11%
(partition). runs/base20.rst has the rest.

Release 2.0 runs before it
--------------------------

Commit e4ca89b, cloned and run the same way (34 minutes 21 seconds, exit
status 2): every figure matched runs/signoff.csv, but the sign-off
command's ``record`` item failed at both levels on the rows of
signoff/pending that nothing failed under any more (and ``levels`` at the
top stayed open for the same reason)::

    fail pending/*: nothing fails under the pending row dsk_adc:record: remove the row
    SIGNOFF FAIL dsk_adc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL angara_dsk (not signed off): 29 passed; failed: record; open: levels; not applicable: frozen, rebuilt, faults

Every project check passed, trunk width included, and the model read
passed, but the hand-off stopped in the parasitics read: its verdict was
PASS, but it printed 2,013 warnings on the timer's null net of open spare
and revision outputs, and the make rule counts any warning as a failure.
Commit 0c02f02 fixed both.

Commit abef04ee2fbd587255d6bea95f5bb1e795fe959c, cloned and run the same
way, stopped with exit status 2 after 35 minutes 8 seconds.


.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/dsk_adc.toml``
     - ``SIGNOFF FAIL dsk_adc: 29 passed; failed: record``
   * - ``signoff run signoff/angara_dsk.toml``
     - ``SIGNOFF FAIL angara_dsk: 29 passed; failed: levels, record``
   * - ``make own-checks``
     - floorplan checks (spares and revision pairs), scan shift through all
       18 chains, four-state reset, flat timing in every mode at slow and
       fast, insertion, IR and EM with the macro pins judged: pass. Trunk
       width: partition pass (150 nets), top fail (10 of 133)
   * - ``make handoff``
     - stopped at the trunk check; memory BIST on the final netlists passed

From the log::

    fail wire_length_um: 6.6813e+05, recorded as 6.5252e+05 (within 1.31e+04)
    SIGNOFF FAIL dsk_adc (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    fail setup_slack_ns: 0.854, recorded as 0.54149 (within 0.15)
    fail wire_length_um: 9.3733e+05, recorded as 9.5917e+05 (within 1.92e+04)
    SIGNOFF FAIL angara_dsk (not signed off): 29 passed; failed: levels, record; not applicable: frozen, rebuilt, faults
    FAIL trunk_width: 10 of 133 clock trunk nets narrower than twice minimum width beyond pin access, or unrouted

The recorded figures came from the clean run of 20395ca, before the
partition outline was frozen at the 1.0 core (that run built the partition
one site wider, 1,078.08 um). runs/signoff.csv then took the figures of
the abef04e run, against which the e4ca89b and 0c02f02 runs were judged;
after the release run, ``signoff run --record`` on its build renewed the
top's rows with the release figures (the partition's were equal). The 20395ca run had passed ``dsk_adc`` (30 checks) and every
check of ``angara_dsk`` but ``record``, and its own checks failed on flat
timing and insertion, which counted the open outputs of spare and revision
cells as drivers without parasitics (fixed in 032de51), and on the hand-off
model read (19.8 ps optimistic on ``ring_in_data`` hold at slow, against
10 ps), which the abef04e run did not reach. runs/base20.rst has the
figures.

Release 1.1
-----------

Release 1.1 is commit 58f25fb183bcba140e06eb8933a27422c60edd3c. A fresh
clone of it with an empty build folder ran ``make signoff`` with 8 threads. It rebuilt both levels
of 1.0 from the frozen RTL to GDS, applied the two patches of ``eco/``,
synthesized the patched RTL, ran the ECO stage on the routed 1.0 top, ran
the sign-off command on ``dsk_adc``, ``angara_dsk`` and
``angara_dsk_eco1``, ran the project's own checks on the 1.0 top
(``RELEASE=1.0``) and on the 1.1 top, and built and read the 1.1 hand-off.
It passed in 38 minutes 32 seconds, every step with exit status 0. Later
commits change only documents and records.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/dsk_adc.toml``
     - ``SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
   * - ``signoff run signoff/angara_dsk.toml``
     - ``SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen,
       rebuilt, faults``
   * - ``signoff run signoff/angara_dsk_eco1.toml``
     - ``SIGNOFF PASS angara_dsk_eco1: 32 passed; not applicable: rebuilt,
       faults``
   * - ``make own-checks RELEASE=1.0``
     - pass, as in the 1.0 run below
   * - ``make own-checks-top RELEASE=1.1``
     - pass: floorplan check, scan shift through all 18 chains, four-state
       reset, flat timing in every mode at slow and fast, insertion, trunk
       width, IR and EM, the link check, memory BIST on the final netlists
   * - ``make handoff RELEASE=1.1``
     - pass: every view built and read, ``MANIFEST`` written from the
       release commit

From the log::

    figures: ... synth_cells=5198 die_area_um2=4.3728e+06 ... power_mw=119.26 period_ns=7.52
             setup_slack_ns=0.40591 hold_slack_ns=0.1229 ...
    pass frozen: ports, pins, pin_order, outline, placement, clock_tree: 0 changes
    pass goals: cells_moved 0 (at most 0), cells_added 499 (at most 525),
                cells_removed 64 (at most 64), nets_rerouted 1251 (at most 1750)
    pass mutants: all 28 of 30 caught, control 18 of 20
    pass coverage: lines 99.084 %, branches 94.977 %
    SIGNOFF PASS angara_dsk_eco1: 32 passed; not applicable: rebuilt, faults
    PASS trunk_width: 141 clock trunk nets at twice minimum width outside pin access
    PASS ir_em angara_dsk: drop and current within limits at 1.25 times peak power
    # angara_dsk release 1.1 hand-off, built from commit 58f25fb

Figures of the 1.1 top:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup WNS, slow corner, every mode
     - +0.584 ns (flat +0.584 ns)
     - +0.406 ns (flat +0.41 ns)
   * - hold WNS, fast corner, every mode
     - +0.124 ns (flat +0.101 ns)
     - +0.123 ns (flat +0.10 ns)
   * - top cells, synthesized and placed
     - 4,939 and 8,582
     - 5,198 and 9,017
   * - power at the peak workload
     - 118.80 mW
     - 119.26 mW
   * - static drop at 1.25 times peak power
     - 0.547% VDD, 0.658% VSS
     - 0.557% VDD, 0.660% VSS
   * - worst EM at 1.25 times peak power, of 35% of the LEF limit
     - 0.475 (Metal1 rail)
     - 0.476 (Metal1 rail)
   * - clock insertion, slow corner
     - 1.917 ns
     - 1.955 ns
   * - top scan chains
     - 539 and 538 flops
     - 570 and 575 flops
   * - mutants caught, all and in control logic
     - 93.3%, 90%
     - 93.3%, 90% (no survivor in the new logic)
   * - ECO: cells moved, added, removed; nets rerouted
     -
     - 0, 499, 64; 1,251

In the same clone, ``make handoff RELEASE=1.0`` then built and read the 1.0
hand-off into ``build/handoff-1.0`` from the rebuilt 1.0 top, with every read
passing (model arcs within 6.9 ps of optimism and 9.9 ps of pessimism).

The partition and the 1.0 top signed off with the figures of the 1.0 run
below, and the ECO's figures equal those of the sign-off run in the
project's checkout that runs/signoff.csv records.

A first 1.1 run failed
~~~~~~~~~~~~~~~~~~~~~~

The first clean run, of commit 2e7bb02, passed ``dsk_adc`` and
``angara_dsk`` and failed ``angara_dsk_eco1`` in every item that runs the
bench::

    FAIL  design       8 of 10 items passed, 1 s
            fail files: 1 named files do not exist: build/eco1/src/tb/dsk_model_pkg.sv

No target of ``make signoff`` applied the bench patch, which the checkout
had applied by hand. The ECO target now does (a1c4fcf). The record item also
failed, because runs/signoff.csv had no ``angara_dsk_eco1`` rows until a
whole ECO sign-off run in the project's checkout recorded them (58f25fb). A clean CI run of d735f6f
found that the top's floorplan check in CI read an unbuilt placement, since
its prerequisite named a variable set further down the Makefile.

Release 1.0
-----------

Release 1.0 is commit e860fe6dfeb3f8e03faba0912cb3060a87bfea8b. A fresh
clone of it with an empty build folder ran ``make signoff`` with 8 threads.
It rebuilt both levels from the RTL to GDS, ran the sign-off command on
each, ran the project's own checks and built and read the hand-off. It
passed in 27 minutes 18 seconds (123 minutes of processor time). Later
commits change only documents and records.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/dsk_adc.toml``
     - ``SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt,
       levels, faults``
   * - ``signoff run signoff/angara_dsk.toml``
     - ``SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen,
       rebuilt, faults``
   * - ``make own-checks``
     - pass: floorplan checks at both levels, scan shift through all 18
       chains, four-state reset at both levels, flat timing in every mode at
       slow and fast, insertion, trunk width, IR and EM, the link check,
       memory BIST on the final netlists
   * - ``make handoff``
     - pass: every view built and read, ``MANIFEST`` written from commit
       e860fe6

From the log::

    figures: ... synth_cells=14914 die_area_um2=7.7393e+05 ... power_mw=26.354 period_ns=7.52
             setup_slack_ns=0.82666 hold_slack_ns=0.058351 ...
    SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    figures: ... synth_cells=4939 die_area_um2=4.3728e+06 ... power_mw=118.8 period_ns=7.52
             setup_slack_ns=0.58429 hold_slack_ns=0.12432 ...
    SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen, rebuilt, faults
    PASS flat_timing shift fast: no negative slack, parasitics on every level
    PASS ir_em angara_dsk: drop and current within limits at 1.25 times peak power
    mbist final: PASS

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsk_adc``
     - ``angara_dsk``
   * - setup WNS, slow corner, every mode
     - +0.827 ns
     - +0.584 ns (flat +0.584 ns)
   * - hold WNS, fast corner, every mode
     - +0.058 ns
     - +0.124 ns (flat +0.101 ns, ``shift``)
   * - die
     - 1,077.60 x 718.20 um = 773,932 um2
     - 1,460.64 x 2,993.76 um = 4,372,806 um2
   * - cells, synthesized and placed
     - 14,914 and 17,677, with 2 SRAMs
     - 4,939 and 8,582, with 4 SRAMs and 4 partitions
   * - power at the peak workload
     - 26.35 mW
     - 118.80 mW
   * - static drop at 1.25 times peak power
     - 0.067% VDD, 0.085% VSS (limit 0.6%)
     - 0.547% VDD, 0.658% VSS (limit 1.4%)
   * - worst EM at 1.25 times peak power, of 35% of the LEF limit
     - 0.391 (Metal1 rail)
     - 0.475 (Metal1 rail)
   * - clock insertion, slow corner
     - 1.201 ns (limit 2.7)
     - 1.917 ns (limit 5.1)
   * - clock trunks at twice minimum width
     - 175 nets
     - 141 nets
   * - mutants caught, all and in control logic
     - 90%, 90%
     - 93.3%, 90%
   * - bench coverage, lines and branches
     - 99.3%, 97.5%
     - 98.8%, 94.6%

The sign-off figures equal, to the last digit, those of the ``make
signoff`` in the project's checkout of 44f4464 that runs/handoff.rst
records, apart from the simulators' run times. Every hand-off file but the
GDS and the BIST report is identical byte for byte. The GDS carries the
time it was written, and the BIST report the simulation's run time.

A first 1.0 run failed
~~~~~~~~~~~~~~~~~~~~~~

The first clean run, of commit 45542d2, passed both sign-off runs and every
own check and then failed in the hand-off::

    /bin/sh: 2: cannot create build/handoff/reads/insertion_slow.log: Directory nonexistent
    make[2]: *** [handoff.mk:139: handoff-insertion] Error 1
    rm build/angara_dsk/angara_dsk_fast.lib build/angara_dsk/angara_dsk_typ.lib

The insertion runs wrote their logs into the reads folder before any rule
had made it, which the project's checkout, where the folder already
existed, could not show. make also deleted the top's typical and fast
Liberty as intermediate files of their hand-off copies. Commit e860fe6 makes
the folder and names the top's views in the ``angara_dsk`` target, and the
second run above passed.

Not run
~~~~~~~

The lock comparison ran against the locked limits beside the checkout, as
in the project's own folder. The stricter antenna deck was not run again,
since the layouts are unchanged since it found nothing on them.
