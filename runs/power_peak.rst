Power, drop and current at the peak workload
============================================

The power window of release 3.0 lay in the workload run's only
calibration, which starts from reset. Every filter then runs its reset row
(unity in tap 0) and every delay line its reset delay, so the window read
the peak workload well below what the requirement means. Normal streaming
after the commit drew 43.0 mW a partition and 197.2 mW in all at 6.25 ns,
against 30.2 and 145.8 mW in the window (runs/power_window.rst).

We changed the workload run so that it calibrates a second time on the
committed rows and delays. The second plan moves the skews by whole
samples, so the commit changes three delays and needs no new coefficient
row, and the run grows from 113 to 143 us at 6.25 ns. The reference ADC
always solves to phase 0, whose row was the reset row, so the bench now
writes a six-tap test row there before the first calibration. Each grade's
window is the first writing stretch of the capture buffer in the second
calibration (Angara-DSK specification, IR drop). ``make
check-power-window`` now also proves that every window cycle lies in the
second calibration with all eight filters off the reset row. Its cases
fail a window that opens before the second calibration on the solver
alone, and the release 3.0 window, now in the calibration from reset, on
the two new conditions alone.

::

    PASS power window 113900.0 to 117600.0 ns: all 492 cycles in the second calibration, with every filter on a committed row, the capture buffer armed and every lane valid
    PASS power window 112750.0 to 116450.0 ns: all 592 cycles in the second calibration, with every filter on a committed row, the capture buffer armed and every lane valid
    FAIL power window 82500.0 to 85800.0 ns: 528 cycles, second calibration 0, filters committed 0

Every figure comes from the bench and windows of commit d011302 on the
release 3.0 layout as rebuilt by ``make angara_dsk`` at commit c0b0a85.
Each grade ran ``signoff run CONFIG --only power,lvs,ir`` for the partition
and ``--only power,ir`` for the top, each top reading its own grade's
partition run, then ``make check-ir-em-160``, ``check-ir-em-133`` and
``power-tables``. Both partition runs passed LVS. The sign-off's lock,
design and bench checks of ``angara_dsk_160`` and ``angara_dsk`` passed
with the new run (21 of 21 bench items, ``bench_samples_per_cycle=8``).

::

    FAIL  ir           0 of 2 items passed, 332 s
            fail drop/VDD: 1.1487 % (at most 1.12), 13.8 mV at u_adc2 (565.2, 1118.88)
            fail drop/VSS: 1.251 % (at most 1.12), 15 mV at u_adc2 (540, 1118.88)
    FAIL ir_em angara_dsk at 160 MHz (6.25 ns): VDD drops 1.436% at 1.25 times peak power, over 1.4%
    FAIL ir_em angara_dsk at 160 MHz (6.25 ns): VSS drops 1.564% at 1.25 times peak power, over 1.4%
    PASS ir_em angara_dsk at 133 MHz (7.52 ns): drop and current within limits at 1.25 times peak power

Results
-------

Drop is at 1.25 times each run's power. EM gives the worst shape of each
class as a fraction of its allowance, over both rails.

.. list-table::
   :header-rows: 1

   * - 160 MHz (6.25 ns)
     - 3.0 window
     - peak window
     - limit
   * - ``dsk_adc`` power
     - 30.21 mW
     - 42.57 mW
     -
   * - ``angara_dsk`` power
     - 145.83 mW
     - 195.31 mW
     -
   * - top drop, VDD / VSS
     - 1.068%, 1.164%
     - **1.436%, 1.564%**
     - 1.4%
   * - partition drop, VDD / VSS
     - 0.116%, 0.077%
     - 0.117%, 0.082%
     - 0.6%
   * - top vias
     - 0.698
     - 0.946
     - 1
   * - top macro supply pins
     - 0.596
     - 0.808
     - 1
   * - top TopMetal straps
     - 0.443
     - 0.603
     - 1
   * - partition supply pins at the top
     - 0.323
     - 0.449
     - 1
   * - top Metal1 rails
     - 0.563
     - 0.547
     - 1
   * - partition Metal1 rails, vias
     - 0.493, 0.072
     - 0.492, 0.089
     - 1

.. list-table::
   :header-rows: 1

   * - 133 MHz (7.52 ns)
     - 3.0 window
     - peak window
     - limit
   * - ``dsk_adc`` power
     - 25.13 mW
     - 35.25 mW
     -
   * - ``angara_dsk`` power
     - 121.35 mW
     - 161.91 mW
     -
   * - top drop, VDD / VSS
     - 0.889%, 0.968%
     - 1.190%, 1.296%
     - 1.4%
   * - partition drop, VDD / VSS
     - 0.097%, 0.064%
     - 0.096%, 0.068%
     - 0.6%
   * - top vias
     - 0.581
     - 0.783
     - 1
   * - top macro supply pins
     - 0.496
     - 0.669
     - 1
   * - top TopMetal straps
     - 0.368
     - 0.500
     - 1
   * - partition supply pins at the top
     - 0.269
     - 0.372
     - 1
   * - top Metal1 rails
     - 0.457
     - 0.458
     - 1
   * - partition Metal1 rails, vias
     - 0.410, 0.060
     - 0.409, 0.074
     - 1

The partition rises by 41% at both grades and the top by 34% (160 MHz) and
33% (133 MHz). The top's own cells stay at about 25.0 and 20.9 mW, so the whole
rise is in the partitions. By the power tables the partition's FIR grows
from 11.39 to 19.03 mW at 6.25 ns and from 9.46 to 15.68 mW at 7.52 ns, and
its delay lines and SRAMs from 7.83 to 12.52 mW and from 6.51 to 10.40 mW.
At 6.25 ns the idle registers at the full rate fall from 1,197 (910 in the
FIR) to 427 (168 in the FIR). At 6.25 ns the peak window reads 1% under the stretch
after the commit of release 3.0's run (42.57 against 43.03 mW, 195.31
against 197.21 mW), as expected of a calibration that runs on the same
rows and delays.

At 160 MHz the top's drop is over its 1.4% share by 0.036 points on VDD and
0.164 points on VSS, and the sign-off's own ``ir`` check of
``angara_dsk_160`` fails (1.149% and 1.251% against 1.12%). Meeting it
needs about 10% less current or a lower grid resistance between the taps
and ``u_adc2``. Every other limit holds. The nearest EM class is the top's
Via4 stack under the north VSS tap at 0.946 of its allowance, and at
133 MHz the top's VSS drop leaves 0.104 points.

What was not checked
--------------------

Only power, LVS and IR ran at sign-off, and no recording run was made, so
runs/signoff.csv still holds the 3.0 window's power. The make of the copied
build wrote the GDS again from the same DEF files (the bytes differ, the
DEF files do not).

The window has limits of its own. Between the step ramps the bench keeps
each channel below its threshold for about 55 of every 96 cycles, so the
noise is not full-scale throughout. The solver's compute and load at the
end of the calibration fall outside the window, since the capture buffer is
then frozen or writes only in short stretches (the solver unit reads
0.73 mW in the window). A unity row at phase 0, as a real table may have,
would leave the reference ADC's filters lighter than here.
