Capture macro supply at 160 MHz
===============================

The top's two capture macros (``RM_IHPSG13_1P_256x48_c2_bm_bist``,
``u_capture.g_macro[0]`` and ``[1]``) stand turned in the south half of the
macro column under the TopMetal1 trunks. The trial at 6.25 ns found their
power 1.68 times that at 7.52 ns, for a clock 1.20 times faster, and put the
south macro's ``VSS!`` pin near or over its EM share at 160 MHz. This record
explains the power and changes how the capture macros join the trunks.

All figures come from the 3.0 base build of commit 0fdcdc4, copied as it
was, and from the top rebuilt on it with the grid of commit 82fcc11. The
layout is the same for both grades, so each grade's sign-off power ran on it
(``signoff run signoff/dsk_adc_160.toml --only power,lvs``, then
``signoff run signoff/angara_dsk_160.toml --only power`` and
``--only power,ir``, each into its own folder). The 7.52 ns figures are
those of the base's clean sign-off.

Capture macro power
-------------------

The sign-off reads each capture macro at 3.453 mW at 7.52 ns and 5.818 mW at
6.25 ns. Nearly all of it is the clock pin's write energy, a scalar
48.443 pJ a rising edge of ``A_CLK`` under the condition
``A_MEN & A_WEN & !A_REN``. The table has no slew index, so the clock's edge
does not enter, and leakage is 0.15 uW, 0.004% of the total. Reads are
37.82 pJ, but the workload makes none (``A_REN`` is low throughout). Summed
pin by pin from the Liberty and the sign-off's activity, the macro power
matches the sign-off's to four digits:

.. list-table::
   :header-rows: 1

   * - capture macro, sign-off power (mW)
     - 7.52 ns
     - 6.25 ns
     - ratio
   * - ``A_CLK`` (write energy)
     - 3.057
     - 5.340
     - 1.747
   * - ``A_DIN`` (48 data pins)
     - 0.395
     - 0.476
     - 1.205
   * - ``A_ADDR``, leakage
     - 0.0016
     - 0.0021
     -
   * - total
     - 3.453
     - 5.818
     - 1.685

The clock part rises 1.75 times, which is the clock's 1.203 times twice the
rise in write duty (1.206). The activity file shows that ``A_MEN`` and
``A_WEN`` are high 68.7% of the workload at 7.52 ns and 82.9% at 6.25 ns.
Both are the capture buffer's ``armed`` flag, so they are the same signal.

The duty rises because of the bench, not the design. A probe on the RTL
bench (the same workload, both periods) counted the writes and the armed
windows:

.. list-table::
   :header-rows: 1

   * - workload
     - 7.52 ns
     - 6.25 ns
   * - measured time, core cycles
     - 114.49 us, 15,224
     - 112.84 us, 18,054
   * - writes, and per us
     - 10,463, 91.4
     - 14,970, 132.7
   * - reads
     - 0
     - 0
   * - calibration window (armed)
     - 15.26 to 87.21 us, 9,567 writes
     - 15.13 to 85.95 us, 11,331 writes
   * - three re-arms after it
     - 324, 283 and 289 writes, the last ending on its 272-cycle timeout
     - 291 and 259 writes, then the last arm at 93.53 us never freezes
       (3,089 writes to the end of the run)

The bench re-arms the buffer from the ring (40 ns clock) while the
calibration runs, so where its last arm falls against the core cycles
depends on the period. At 6.25 ns it lands after the last search window has
closed, so neither a marker nor the timeout freezes the buffer and it writes
every cycle for the last 19.3 us. Writes per us rise 1.45 times, the clock's
1.20 times the extra armed time's 1.21.

The power tool then counts the write condition as the product of two
independent probabilities, 0.687 x 0.687 = 0.472 where the true share is
0.687, and 0.829 x 0.829 = 0.687 where it is 0.829. That squares the duty
ratio and gives 1.75 for the clock part. From the write counts, the clock
part is 48.443 pJ x 91.4 / us = 4.43 mW at 7.52 ns and 6.43 mW at
6.25 ns (an estimate by hand), so the sign-off reads it 31% and 17% low. At
a fixed armed duty the capture macros' power scales with the clock alone.

Macro supply
------------

The IR solver joins all shapes of a macro's supply pin in one node. A turned
capture macro is then a 596 um north-south bar beside the trunks, joined to
them at each of its 52 ``VSS!`` shapes through a stack two cuts wide, and
the column's current takes the bar between the stacks at its ends. At
6.25 ns and 1.25 times the workload power, the south macro's busiest
``VSS!`` shape was the one nearest the south taps, and about 96% of its
current was column current.

The power grid now keeps a capture macro's stacks only within 100 um about
the macro's middle (``block(capture_supply_span)``). The stage finds the
macros by master name, and after ``pdngen`` takes out every Metal4 to
TopMetal1 stack and its Metal5 pad over a capture macro that lies farther
from its middle. Each pin keeps 8 of its shapes joined, and the two
macros hold 48 stacks a net instead of 312. The top was rebuilt from its grid stage
(``make angara_dsk CORE_PERIOD_NS=7.52 THREADS=4``), and the taps are
unchanged.

The sign-off's power at 6.25 ns is 146.8 mW on both layouts, with each
partition at its own run's 31.68 mW. The project's IR and EM script ran on
each ``--only power,ir`` result (``scripts/ir_em.py --level angara_dsk``,
as ``make check-ir-em`` calls it), at 1.25 times that power:

.. list-table::
   :header-rows: 1

   * - at 1.25 times the 160 MHz workload power
     - 3.0 base grid
     - capture stacks within 100 um
     - limit
   * - top drop, VDD / VSS
     - 0.952%, 1.047%
     - 1.079%, 1.176%
     - 1.4%
   * - south capture macro ``VSS!``, busiest shape
     - 1.749 mA (0.889) at (1,379.03, 14.46), beside the south taps
     - 0.735 mA (0.374) at (1,379.03, 261.75)
     - 0.8
   * - north capture macro ``VSS!``
     - 0.917 mA (0.466)
     - 0.512 mA (0.260)
     - 0.8
   * - south capture macro ``VDD!``, ``VDDARRAY!``
     - 0.520, 0.445
     - 0.230, 0.243
     - 0.8
   * - worst macro pin
     - south capture ``VSS!``, 0.889
     - north coefficient macro ``VSS!``, 1.198 mA (0.609), was 0.562
     - 0.8
   * - Via4 at the north VSS taps (a cut)
     - 0.658
     - 0.713
     - 1
   * - Metal1 rail, VDD
     - 0.523
     - 0.518
     - 1

Shares are of the 35% allowance. The sign-off's own drop at the workload
power rose from 0.838% to 0.941% (10.05 to 11.29 mV). Every capture macro
pin now stays under half its share, and the drop stays 0.22% inside the
top's 1.4%. The column current that the macros carried now runs in the
trunks, so the drop rose by 0.13% on each net and the Via4 cuts at the
north taps took 8% more.

What failed or was left unchecked
---------------------------------

- No extra TopMetal1 beside the capture pair was added. A ground strap 6 um
  wide east of the trunks (x 1,446.8 to 1,452.8 um) was defined in the core
  grid, but the grid tool made no shape for it and gave no message, at
  three widths and with either net first. The only room there is 9 um, and
  the supply-tap script takes any vertical TopMetal1 wider than 6 um for a
  trunk.
- Timing: the rebuilt top's ``final_slack.rpt`` reads func setup +0.752 ns
  against +0.761 ns in the copy, hold +0.137 ns at the fast corner as
  before (-0.3 ps), and shift setup +1.331 against +1.328 ns. The copy was
  built with 8 threads and the rebuild with 4, so the 8 ps cannot be told
  apart from the thread count without a control build, which did not run.
  Route, ECO and final DRC reports are empty (0 violations).
- The partition's 160 MHz power counts at the top only from a run that also
  read its GDS. ``--only power`` alone records no GDS digest, so the top took
  the partitions at zero, so ``--only power,lvs`` was run. The rebuild
  rewrote the partition GDS (same layout, new file), and that run was
  repeated.
- No full sign-off ran, and ``make check-ir-em`` ran only as its top-level
  command on these IR results (the make target would overwrite the
  partition's 160 MHz report).
- The capture macros' sign-off power stays as the tool reads it. The bench's
  last re-arm and the tool's product of ``A_MEN`` and ``A_WEN`` are both
  untouched.
