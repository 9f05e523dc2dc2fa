Power, drop and current over the peak window
============================================

Up to release 3.0 the sign-off's power was the average of the whole
``test=workload`` run: bring-up, the ring writes that set up the
calibration, the calibration itself and the tail after the commit. Drop and
current were taken at 1.25 times that average. This record is of the
first power window, inside the run's only calibration, which starts from
reset, rerun on the release 3.0 layout. The window now lies in a second
calibration on committed rows (runs/power_peak.rst).

All figures come from the release 3.0 build of commit e3065f6 (the layout
serves both grades), with ``signoff run CONFIG --only power,lvs,ir`` for
each partition grade and ``--only power,ir`` for each top, every run in its
own folder and each top reading its own window's partition run. Drop and
current are from ``make check-ir-em-133`` and ``check-ir-em-160`` with
``IR_<level>_<grade>`` pointing at those runs. The "whole run" columns are
the release run's own. The ``make signoff`` of commit 650785a, the first
with the window in its configurations, read the same power, drop and
current on the same layout, gave ``SIGNOFF PASS`` at all four
configurations and recorded the window's power in runs/signoff.csv.

Window
------

The timeline probe (``scripts/window_probe.sv``, beside the bench on the
RTL) gave 83.8 to 87.0 us at 7.52 ns and 82.5 to 85.8 us at 6.25 ns.
``make check-power-window`` counted every cycle of each window:

::

    PASS power window 83800.0 to 87000.0 ns: all 425 cycles with the calibration running, the capture buffer armed and every lane valid
    PASS power window 82500.0 to 85800.0 ns: all 528 cycles with the calibration running, the capture buffer armed and every lane valid

The first and last microsecond of each window hold 133 (7.52 ns) and 160
(6.25 ns) cycles, with the capture buffer armed, the east port, all four
partitions and all four links valid in each of them. The calibration is not
the 15 to 87 us stretch that the earlier record of the capture macros
called its window: that is the time the capture buffer stays armed, and
for most of it the bench writes the step plan and coefficient rows over the
ring while the solver is idle. The calibration proper (solver busy, 16 steps
fired) lasts about 10 us, and the capture buffer freezes and is re-armed
twice (6.25 ns) or three times (7.52 ns) in it.

Power
-----

.. list-table::
   :header-rows: 1

   * - sign-off power (mW)
     - whole run
     - window
     - after the commit
   * - ``dsk_adc``, 7.52 ns
     - 26.39
     - 25.13
     - 35.87
   * - ``angara_dsk``, 7.52 ns
     - 119.62
     - 121.35
     - 151.41
   * - ``dsk_adc_160``, 6.25 ns
     - 31.86
     - 30.21
     - 43.03
   * - ``angara_dsk_160``, 6.25 ns
     - 147.62
     - 145.83
     - 197.21

In the window the capture macros write every cycle, both enables are high
throughout, and the power tool's product of their probabilities is exact.
Each capture macro reads 8.21 mW at 6.25 ns and 6.82 mW at 7.52 ns. The
Liberty's write energy, 48.443 pJ a rising ``A_CLK`` edge, times one write a
cycle gives 7.75 and 6.44 mW, and the 48 data pins add 0.46 and 0.38 mW,
which is the sign-off's figure to within 0.01 mW. Over the whole run the
sign-off had 5.82 and 3.45 mW.

The partitions draw less in the window than over the whole run, 5% less at
both grades, and the top's total moves by -1.2% (160 MHz) and +1.4%
(133 MHz). The bench calibrates from reset, so in the calibration every
filter runs on its reset row, one tap, and the power tables show 910 of the
partition's 1,520 FIR registers idle in the window (runs/power_units.rst).

After the commit the filters and delay lines run on the solved values, and
a partition draws 43.0 mW at 6.25 ns. We took the stretch from 94 to 112 us
of the 6.25 ns run, where the last re-arm keeps the capture buffer writing
every cycle and every lane is valid (2,880 cycles, counted by the same
probe), and 97.5 to 114 us of the 7.52 ns run, where the capture buffer has
frozen (2,195 cycles, every lane valid, no write). A calibration repeated
on committed coefficients would draw about as much as this stretch, so the
window, which follows the specification's definition on the bench as it
stands, reads the top's peak 26% low at 6.25 ns.

Drop and current
----------------

At 1.25 times each run's power. The EM columns give the worst shape of each
class as a fraction of its allowance (35% of the LEF's DC limit), and for
macro pins of the 0.8 share that the design sets itself.

.. list-table::
   :header-rows: 1

   * - 160 MHz (6.25 ns)
     - whole run
     - window
     - after the commit
     - limit
   * - top drop, VDD / VSS
     - 1.086%, 1.183%
     - 1.068%, 1.164%
     - **1.450%, 1.579%**
     - 1.4%
   * - partition drop, VDD / VSS
     - 0.118%, 0.077%
     - 0.116%, 0.077%
     - 0.119%, 0.084%
     - 0.6%
   * - top vias
     - 0.718
     - 0.698
     - 0.955
     - 1
   * - top macro supply pins
     - 0.613
     - 0.596
     - 0.815
     - 1
   * - top TopMetal straps
     - 0.457
     - 0.443
     - 0.609
     - 1
   * - partition supply pins at the top
     - 0.337
     - 0.323
     - 0.454
     - 1
   * - top Metal1 rails
     - 0.569
     - 0.563
     - 0.548
     - 1
   * - partition Metal1 rails, vias
     - 0.493, 0.075
     - 0.493, 0.072
     - 0.491, 0.090
     - 1

.. list-table::
   :header-rows: 1

   * - 133 MHz (7.52 ns)
     - whole run
     - window
     - after the commit (no writes)
     - limit
   * - top drop, VDD / VSS
     - 0.882%, 0.961%
     - 0.889%, 0.968%
     - 1.124%, 1.224%
     - 1.4%
   * - partition drop, VDD / VSS
     - 0.099%, 0.064%
     - 0.097%, 0.064%
     - 0.099%, 0.070%
     - 0.6%
   * - top vias
     - 0.587
     - 0.581
     - 0.760
     - 1
   * - top macro supply pins
     - 0.501
     - 0.496
     - 0.649
     - 1
   * - top TopMetal straps
     - 0.375
     - 0.368
     - 0.489
     - 1
   * - partition supply pins at the top
     - 0.278
     - 0.269
     - 0.373
     - 1
   * - top Metal1 rails
     - 0.474
     - 0.457
     - 0.457
     - 1
   * - partition Metal1 rails, vias
     - 0.409, 0.062
     - 0.410, 0.060
     - 0.408, 0.075
     - 1

Every limit holds in the window at both grades. After the commit at
6.25 ns the top's drop is over its 1.4% share on both rails: the sign-off's
own ``ir`` check failed that run (1.160% and 1.263% at the workload's power
against 1.12%), and ``check-ir-em-160`` failed it the same way. With the
partition's 0.12% the block stays under the requirement's 2%, but not under
the top's share of it. EM holds there, the worst being the top's Via4 stacks
at 0.955 of their allowance. At 7.52 ns the stretch after the commit passes.
With the capture buffer writing as well it would add about 13.6 mW, which by
scaling gives about 1.33% (VSS), still under 1.4%.

What followed
-------------

The workload run now calibrates a second time on the committed rows and
delays, and each grade's window lies in that calibration
(runs/power_peak.rst). At 6.25 ns it reads 42.57 mW a partition and
195.31 mW in all, within 1% of the stretch after the commit above, and the
top's drop at 1.25 times is 1.436% (VDD) and 1.564% (VSS), over its 1.4%
share. The 133 MHz grade passes at 1.190% and 1.296%.
