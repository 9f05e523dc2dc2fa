Capture macro supply wiring model
=================================

Release 3.0 joins each capture macro (``RM_IHPSG13_1P_256x48_c2_bm_bist``)
to the TopMetal1 trunks only within 100 um of its middle, at 8 of the 52
``VDD!`` and ``VSS!`` stripes and 4 of the 48 ``VDDARRAY!`` stripes. The IR
solver takes each macro pin as one ideal node, so its reports cover neither
the macro's own wiring nor the stripes that are not joined. This record
gives the kit's data for that wiring, a resistor model of it
(``scripts/macro_supply.py``, ``make check-macro-supply-160``) and its
figures for the layout as built and for every stripe joined.

All figures come from the 3.0 base build of commit c0b0a85, copied as it
was (every stage key matched, so nothing was rebuilt), with
``signoff run signoff/dsk_adc_160.toml --only power,lvs`` (partition
30.205 mW) and then ``signoff run signoff/angara_dsk_160.toml --only
power,ir`` (top 145.83 mW), each into its own folder. The power is that of
the 3.0 window (82,500 to 85,800 ns of the 160 MHz workload). That window
is due to move to a calibration on committed coefficients, where the
capture macros draw about 8.2 mW each at 6.25 ns before the 1.25 factor,
so the figures here will change with it, the pin drops most.

Kit data
--------

The GDS layers come from the kit's KLayout layer properties, the sheet and
cut resistances and the DC limits from the technology LEF. The nets are
traced from the ``VDD!``, ``VDDARRAY!`` and ``VSS!`` labels on Metal4
through Via3, Metal3, Via2, Metal2, Via1 and Metal1, and each net's Metal4
shapes match the LEF's ports exactly.

.. list-table::
   :header-rows: 1

   * - pin
     - Metal4 stripes, 2.81 um wide
     - Metal3 along the macro
     - Metal1
     - Via1, Via2, Via3 cuts
     - contacts under Metal1
   * - ``VDD!``
     - 48 of 38.8 um over the periphery, 4 of 118.8 um in the decoder
     - 28 shapes, lines 0.77 to 6.66 um wide and combs
     - 62 shapes, combs on 593.6 um rails
     - 2,166, 3,382, 6,086
     - 16,226
   * - ``VDDARRAY!``
     - 48 of 73.3 um over the array
     - 60 lines of 0.28 um on each half, 6 through the decoder
     - 14,420 bit-cell pads
     - 14,420, 7,060, 12,096
     - 15,380
   * - ``VSS!``
     - 52 of 118.8 um
     - 64 lines of 0.28 um over the array, wider periphery lines
     - 7,722 shapes
     - 18,126, 17,430, 18,065
     - 27,611

The stripes stand at a pitch of 11.24 um. Metal1 has 0.135 ohm/sq, Metal2
to Metal4 0.103 ohm/sq, and a Via1 to Via3 cut 20 ohm. The DC limits are
1 mA/um (Metal1), 2 mA/um (Metal2 to Metal4) and 0.4 mA a cut, of which the
project allows 35%. The datasheet draws supply stripes over the whole array
and says their number and place are approximate. The Liberty gives all of
the macro's power to its ``VDD`` pin and names no share for ``VDDARRAY``.

The model
---------

A grid with cells of at most 1.405 x 1.07 um, whose column edges follow
every Metal4 stripe, cuts each layer of a net into pieces, one node each.
Two pieces join where their metal crosses the cell edge between them, with
the resistance of each from its middle to the edge taken as slices across
the path, so that comb teeth add nothing. The cuts between two pieces form
one resistor. The macro's whole current, 1.25 times the sign-off's power
over 1.2 V, is drawn from each of the three pins in turn, evenly over the
contacts under its Metal1. Taking the whole current on each pin is an upper
bound, since the kit does not split it.

For the layout as built, the Metal4 pieces under each Via4 stack of the DEF
are held at the solver's voltage of that pin, scaled by 1.25. For every
stripe joined, each crossing of a stripe and a trunk of its net gets a
stack like the layout's (12 Via4 and 4 TopVia1 cuts), held at the trunk's
drop there. That drop is summed from the solver's TopMetal1 currents along
the trunk and pinned to the solver's pin voltage at the macro's middle. The
solver's file gives currents without sign, so the profile is taken as
rising northward over both macros. The trunks' current is least at about
y = 1,232 um, just north of the north capture macro, which puts the peak
of their drop there. The column current is the current that the trunks' difference alone drives
into the macro.

The network holds 28,000 (``VDD!``) to 114,000 (``VSS!``) nodes a net,
solved directly column by column, and the whole check runs in about 110 s
on one core. A hand
estimate of ``VDDARRAY!`` from its Metal3 lines alone (66 lines of 0.28 um,
4.28 mA over 250 um) gives 3.0 mV against the model's 5.39 mV, which also
counts the stripes, cuts and the split of the lines at the decoder.

Results
-------

``make check-macro-supply-160`` fails::

  FAIL macro_supply at 160 MHz: VDD! of u_capture.g_macro[0].u_sram.u_macro drops 1.453% at 1.25 times peak power, over 1.4%
  FAIL macro_supply at 160 MHz: VDD! Metal3 of u_capture.g_macro[0].u_sram.u_macro at (1345.94, 966.61) carries 0.1926 mA, 1.058 of its share
  FAIL macro_supply at 160 MHz: VDD! Metal3 of u_capture.g_macro[1].u_sram.u_macro at (1346.45, 350.12) carries 0.1924 mA, 1.057 of its share
  FAIL macro_supply at 160 MHz: VDDARRAY! of u_capture.g_macro[0].u_sram.u_macro drops 1.451% at 1.25 times peak power, over 1.4%

Each macro draws 8.21 mW, 8.55 mA at 1.25 times. Drop at 1.25 times, in mV
and % of 1.2 V (limit 1.4%):

.. list-table::
   :header-rows: 1

   * - pin, macro
     - at the pin
     - inside, as built
     - total, as built
     - inside, all joined
     - total, all joined
   * - ``VDD!``, north
     - 11.21
     - 6.23
     - 1.453%
     - 2.33
     - 1.128%
   * - ``VDD!``, south
     - 6.22
     - 6.22
     - 1.037%
     - 2.97
     - 0.766%
   * - ``VDDARRAY!``, north
     - 12.02
     - 5.39
     - 1.451%
     - 0.79
     - 1.067%
   * - ``VDDARRAY!``, south
     - 7.28
     - 5.39
     - 1.056%
     - 2.77
     - 0.838%
   * - ``VSS!``, north
     - 12.59
     - 3.02
     - 1.301%
     - 1.07
     - 1.138%
   * - ``VSS!``, south
     - 7.24
     - 3.02
     - 0.855%
     - 2.69
     - 0.827%

Busiest shape or cut of each layer as built, share of the allowance (both
macros alike within 0.001):

.. list-table::
   :header-rows: 1

   * - layer
     - ``VDD!``
     - ``VDDARRAY!``
     - ``VSS!``
   * - Metal1
     - 0.921
     - 0.008
     - 0.632
   * - Metal2
     - 0.350
     - 0.027
     - 0.229
   * - Metal3
     - 1.058 (0.193 mA in a 0.26 um neck beside the outermost joined stripe)
     - 0.575
     - 0.423
   * - Metal4
     - 0.514 (1.01 mA in a joined stripe)
     - 0.227
     - 0.187
   * - Via1, Via2, Via3
     - 0.404, 0.214, 0.261
     - 0.008, 0.014, 0.096
     - 0.194, 0.111, 0.094

With every stripe joined, the trunks' difference drives 0.50, 0.70 and
1.35 mA through the north macro's ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and
1.26, 2.11 and 3.30 mA through the south one's. The busiest shape is then a
``VDD!`` Metal1 shape of the south macro at 1.024 of its share and a
``VSS!`` Metal1 shape at 0.825. The added stacks stay below 0.2 of their
share (Via4 0.191, TopVia1 0.164 a cut).

Drop and shares grow with the current, so the last column of the check's
report gives the part of the macro's current that a pin could carry within
both limits as built: 90% for ``VDD!`` and 89% for ``VDDARRAY!`` of the
north macro, 139% for its ``VSS!``. The partial feed would pass if neither
supply pin drew more than 89% of the macro's current, which the kit's data
cannot show. As it stands this is a miss by 0.05% of drop on ``VDD!`` and
``VDDARRAY!`` of the north macro and by up to 6% of current share in one
``VDD!`` Metal3 neck of each macro.

Cell size
---------

.. list-table::
   :header-rows: 1

   * - largest cell (um)
     - 2.81 x 2.14
     - 1.405 x 1.07 (the check)
     - 0.7025 x 0.535
   * - ``VDD!`` inside, north
     - 5.58 mV
     - 6.23 mV
     - 6.49 mV
   * - ``VDDARRAY!`` inside
     - 5.45 mV
     - 5.39 mV
     - 5.41 mV
   * - ``VSS!`` inside
     - 2.97 mV
     - 3.02 mV
     - 3.08 mV
   * - ``VDD!`` Metal3, Metal1 share
     - 1.073, 1.639
     - 1.058, 0.921
     - 1.002, 0.889
   * - ``VSS!`` Metal1 share
     - 1.139
     - 0.632
     - 0.610
   * - run time, one core
     - 50 s
     - 110 s
     - 5 min

The drops settle within 0.3 mV, and the ``VDD!`` drop of the north macro
rises to 1.475% at the finest size. The Metal1 figures of the coarsest grid
come from comb teeth that a cell edge cuts, and they vanish at the check's
size. The ``VDD!`` Metal3 neck falls from 1.058 to 1.002 of its share as
the cells shrink, so at the finest size it sits at its limit rather than
over it. The drop misses at every size.

Bad-input case
--------------

``make check-macro-supply-case`` runs the check with the capture macros at
ten times their power (``tests/cases/macro_supply/capture_power_x10.tsv``,
the two rows of the sign-off's power table with every figure times ten) and
expects ``VSS!`` of the south macro, which passes at the real power, to
fail on its drop. It failed at 3.121%, with every layer of ``VDD!`` over
its share. It then points the check at a folder without the solver's files
and expects ``FAIL macro_supply: no tests/cases/macro_supply/VDD.voltage.csv``.
Both failed as expected.

What the model leaves out
-------------------------

- The split of the macro's current between ``VDD!`` and ``VDDARRAY!``,
  which the kit does not give. Each pin carries the whole current, so the
  two figures cannot both be reached at once.
- Where the current is drawn. It is spread evenly over the contacts under
  each pin's Metal1, and the periphery's write drivers and the decoder may
  draw more than their share.
- The drop and current inside a piece. Metal is judged where it crosses a
  cell edge, every 1.405 um along the macro and 1.07 um across it, so a
  neck that no edge crosses is not seen. A crossing narrower than the
  layer's minimum width is judged at that width.
- Contacts, devices and the substrate below Metal1, and the Metal5 pads
  of the added stacks.
- The trunk profile's direction, since the solver's currents carry no sign,
  and the change that joining every stripe would make to the trunks' own
  voltages. Both bear on the full join only.

What failed or was not run
--------------------------

- ``make check-macro-supply-160`` fails as listed. It is not part of
  ``own-checks-top``, so the top's own checks still pass on the layout as
  built. The 133 MHz target was not run, because no 133 MHz sign-off run of
  this build exists here.
- The coefficient macros were not modelled. They stay joined along their
  whole length.
- No full sign-off ran, and the top's IR and EM script was not run on these
  results.
