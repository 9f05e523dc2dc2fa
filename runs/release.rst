Release 1.0
===========

Release 1.0 is commit e860fe6, tagged ``v1.0``. We cloned it into a fresh
folder with an empty build folder and ran ``make signoff`` with 8 threads.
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
-------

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

A first release run failed
--------------------------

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
-------

The lock comparison ran against the locked limits beside the checkout, as
in the project's own folder. The stricter antenna deck was not run again,
since the layouts are unchanged since it found nothing on them.
