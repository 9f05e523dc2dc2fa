Top grid for the peak after the commit at 160 MHz
=================================================

After the commit every filter runs on its solved coefficients, and in the
stretch from 94 to 112 us of the 6.25 ns workload run the top draws
197.2 mW (each partition 43.0 mW). A calibration repeated on committed
coefficients would draw about as much, and on the release 3.0 grid the top's
drop at 1.25 times that power was 1.450% (VDD) and 1.579% (VSS), over the
top's 1.4% share. We widened the top's TopMetal2 straps from 10 to 14 um and
its corridor TopMetal1 straps from 6 to 16 um, and the drop is now 1.087%
and 1.169%.

All figures come from the release 3.0 build of commit c0b0a85, copied as it
was, and from its top rebuilt from the floorplan stage with the new grid
settings (``make angara_dsk THREADS=4``). The partition was not rebuilt. Its
grid stage reran because the grid script changed and wrote the same
database byte for byte, so no later stage ran. Power and IR were run as the
trial does for the stretch after the commit. Configurations with
``[power]`` from 94,000 to 112,000 ns were made in the build folder from
each grade's own, the partition ran ``--only power,lvs`` and each top
``--only power,ir``, every run in its own folder. The IR and EM figures
are from ``scripts/ir_em.py`` with the arguments that ``check-ir-em-160``
gives it.

Cause
-----

The solver's voltages at the corridor cells show where the drop builds up.
At 1.25 times the power, the VDD rail loses 4.4 mV between the taps and
the corridor cells beside them, 11.3 mV along the column to the height of
``u_adc2`` and 1.7 mV from the corridor to ``u_adc2``'s pins (VSS 4.7, 12.3
and 1.9 mV).

::

    VDD    drop  13.918 mV,  17.397 mV at 1.25 times = 1.450% of 1.2 V (limit 1.4%) at u_adc2
    VSS    drop  15.158 mV,  18.947 mV at 1.25 times = 1.579% of 1.2 V (limit 1.4%) at u_adc2
    VSS  via        Via4         2486 covered, worst 0.1336 of 0.14 mA a cut (0.955) at (1372.10, 2967.45)
    VDD  stripe     TopMetal2      51 covered, worst 34.11 of 56 mA (0.609) at (1348.16, 2933.78)

The column part is the TopMetal1 width. Below ``u_adc2`` the rail's
current crosses the channel at 20 mA in the trunks, 11 mA in the corridor
straps and 2 mA in the input strip's strap, roughly as their widths (55.8,
24 and 2 um a rail). The trunks fill the macro column, but the four
corridor straps a rail were 6 um wide in a 25.2 um half pitch. The tap
part is the TopMetal2 strap that each tap sits on. The tap on the westmost
trunk of each rail feeds about 44 mA at the workload power, and 22 to 27 mA
of it runs west along the 10 um strap to the corridor. The last part
is the TopMetal2 straps between the corridor and the partition and the
single column of TopVia2 cuts where each strap lands on a 2.2 um partition
pin (4 cuts under a 10 um strap). The same column current also ran through
the north coefficient macro's ``VSS!`` pin next to a north tap, which put
that stack's Via4 cuts at 0.955 of their allowance.

Change
------

The top's corridor straps (``block(corridor_strap_width)``, new) are 16 um
wide, while those over the channels keep 6 um, which keeps them clear of
the input strip's pair. The grid stage places the straps in two sets for
this, and the supply-tap script now takes only straps of the trunk width
for trunks. The TopMetal2 straps (``block(top_strap_width)``) are 14 um
wide. Both keep their centres and pitches, so the taps, the rail stacks and
the global route are unchanged. Each rail gets 120 um of full-height
TopMetal1 instead of 80 um, and 7 TopVia2 cuts at every partition pin
instead of 4. Straps of the two rails stand 16 um apart on TopMetal2 and
9.2 um apart in the corridor, and TopMetal2 covers 46% of the die (the kit
allows 25% to 70%). No strap reaches the 30 um width above which a slot is
required.

The first build had 18 um TopMetal2 straps and read 1.016% and 1.087%, but
the sign-off's DRC failed it on rule TM2.bR:

::

    fail rule/TM2.bR: 2 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (567.37, 1505.19) in angara_dsk, (580.26, 732.47) in angara_dsk

Both markers are the narrow straps that the grid tool adds in a channel
between partitions for the rail that has no strap there. They are centred
at 730 and 1,510 um and narrowed until they fit, to 2 um at 18 um, which
left 4.62 and 4.82 um to the next strap. We ran only the grid stage at 14,
15, 16, 17 and 20 um to see where those straps land. At 14 um they are
3.5 um wide and 5.03 um from the next strap. At 15 to 17 um they come
within 4.2 to 4.8 um, and at 20 um the tool adds none, which leaves the
channels' VDD TopMetal1 without a TopMetal2 strap. The 14 um build is the
one recorded below.

Results
-------

At 1.25 times each run's power, 197.21 mW on the 3.0 grid and 197.23 mW on
the new ones:

.. list-table::
   :header-rows: 1

   * - 160 MHz, after the commit
     - 3.0 grid
     - 18 um, DRC failed
     - 14 um
     - limit
   * - top drop, VDD / VSS
     - 1.450%, 1.579%
     - 1.016%, 1.087%
     - **1.087%, 1.169%**
     - 1.4%
   * - taps to corridor, column, corridor to ``u_adc2`` (VDD, mV)
     - 4.4, 11.3, 1.7
     - 2.9, 8.3, 1.0
     - 3.5, 8.3, 1.3
     -
   * - the same, VSS (mV)
     - 4.7, 12.3, 1.9
     - 3.1, 8.9, 1.0
     - 3.8, 8.9, 1.4
     -
   * - Via4, TopVia1 (macro stacks under the north taps)
     - 0.955, 0.818
     - 0.769, 0.659
     - 0.804, 0.689
     - 1
   * - Via1 to Via3 (rail stacks)
     - 0.183
     - 0.167
     - 0.173
     - 1
   * - TopVia2
     - 0.215
     - 0.102
     - 0.137
     - 1
   * - macro supply pins (north coefficient macro ``VSS!``)
     - 0.815
     - 0.657
     - 0.686
     - 1
   * - partition supply pins at the top
     - 0.454
     - 0.424
     - 0.414
     - 1
   * - TopMetal1 straps
     - 0.303
     - 0.225
     - 0.232
     - 1
   * - TopMetal2 straps
     - 0.609
     - 0.395
     - 0.484
     - 1
   * - Metal1 rails
     - 0.548
     - 0.577
     - 0.567
     - 1
   * - busiest tap at 1.25 times (west trunk, north)
     - 56.0 mA (VSS)
     - 61.2 mA (VSS)
     - 62.4 mA (VDD)
     -
   * - func setup / hold after the final stage (ns)
     - +0.401 / +0.141
     - +0.403 / +0.142
     - +0.403 / +0.142
     -
   * - shift setup after the final stage (ns)
     - +2.013
     - +2.004
     - +2.004
     -
   * - route, ECO and final DRC reports, antenna
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     -
   * - sign-off DRC (``--only drc``)
     - not run
     - TM2.bR, 2 markers
     - pass (3 of 3 items)
     -

EM shares are of the 35% allowance, the worst of both rails. The 14 um
run's lines:

::

    VDD    drop  10.439 mV,  13.049 mV at 1.25 times = 1.087% of 1.2 V (limit 1.4%) at u_adc2
    VSS    drop  11.219 mV,  14.024 mV at 1.25 times = 1.169% of 1.2 V (limit 1.4%) at u_adc2
    VSS  via        Via4         2486 covered, worst 0.1125 of 0.14 mA a cut (0.804) at (1372.10, 2978.70)
    PASS ir_em angara_dsk at 160 MHz (6.25 ns): drop and current within limits at 1.25 times peak power

The sign-off's own ``ir`` passed on both new tops (0.870% and 0.935% at the
workload power on the 14 um one, against 1.12%) and failed on the 3.0 grid (1.160% and
1.263%). Placement is the same (identical placement timing report) and so
is the global route. The detailed route and the ECO round differ a little
(56 instead of 59 hold endpoints repaired, 11 um less wire), and the base
was built with 8 threads and the rebuild with 4.

Tap currents
------------

The IR and EM check counted each tap's current over a 10 um square. On an
18 um strap the solver spreads the feed over nine nodes across the strap
instead of two, and that square then found 32.6 of the rail's 164.4 mA.
The check now takes the square as wide as the strap under the tap and
fails when the taps together do not feed the current that the sign-off's
power draws (case ``tests/cases/ir_em/taps_without_south_vdd.txt``, which
fails with ``VDD taps feed 85.72 mA together, not the 164.36 mA``). On the
14 um grid the taps sum to 164.3 mA on both rails.

What failed or was left unchecked
---------------------------------

- The 18 um grid failed the sign-off's DRC (above). The 14 um grid passed
  it (``PASS drc 3 of 3 items``), with the partition and macros as black
  boxes and density not checked.
- The solver's feed at a tap grows with the strap, so part of the tap
  part's gain comes from the model rather than the metal. The feed now
  reaches 6 um west of the tap on the westmost trunk, which is worth about
  0.2 mV at 1.25 times by the strap's resistance.
- 133 MHz was not rerun, nor the window, nor a full sign-off. The timing
  difference of a few picoseconds cannot be told apart from the thread
  count without a control build at 4 threads, which did not run.
- ``make check-ir-em-160`` itself did not run, because no partition IR run
  after the commit exists; ``scripts/ir_em.py`` ran on the top with the
  target's arguments. The new case ran the same way against these runs,
  not through ``check-phys-cases``, which needs the default sign-off runs.
- The standard-cell pin that the check lists but does not judge reads
  0.911 of the Metal1 allowance (0.896 on the 3.0 grid), at the same cell
  in the corridor.
- Density is not checked by the sign-off at the top. The TopMetal2 figure
  above is summed from the DEF.
