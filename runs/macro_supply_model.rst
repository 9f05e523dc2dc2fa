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

All figures come from the sign-off runs of the peak window's calibration
on committed coefficients, made on the 3.0 layout (the DEF is the same
byte for byte as that of the 3.0 base build of commit c0b0a85). The top
draws 195.31 mW at 6.25 ns and 161.91 mW at 7.52 ns, and each capture
macro 8.22 mW at both grades. The ``runs`` results of the 3.0 window
(145.83 mW) are kept only where a row says so.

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

Each crossing of a stripe and a trunk of its net within half the span of
the macro's middle gets a stack like the layout's (12 Via4 and 4 TopVia1
cuts), held at the trunk's drop there, and the other stripes are left
unjoined. ``block(capture_supply_span)`` is read from the layout's
``setup.tcl``, and the check fails when the DEF's own stacks are not
exactly the crossings that this span keeps. Other spans (``--study``) are
reported beside it but not judged.

The trunk's drop along its length is summed from the solver's TopMetal1
currents. The solver reports no voltage on the trunk itself, so we anchor
each trunk at the layout's stacks: the drop of the macro pin that a stack
lands on, less the solver's Via4 current of that stack times the stack's
resistance, averaged over the 8 stacks of each trunk (they agree within
0.3 to 1.4 mV at 160 MHz). The solver's file gives currents without sign, so the
profile is taken as rising northward over both macros. The column current
is the current that the trunks' difference alone drives into the macro.
The drop at the stacks is the largest trunk drop among the joined
crossings, and the inside part is the rest, through the stacks and the
macro's own wiring.

The network holds 28,000 (``VDD!``) to 114,000 (``VSS!``) nodes a net,
solved directly column by column, and the whole check runs in about 110 s
on one core. A hand
estimate of ``VDDARRAY!`` from its Metal3 lines alone (66 lines of 0.28 um,
4.28 mA over 250 um) gives 3.0 mV against the model's 5.39 mV, which also
counts the stripes, cuts and the split of the lines at the decoder.

Results
-------

``make check-macro-supply-160`` fails on the layout as built (span
100 um)::

  FAIL macro_supply at 160 MHz: VDD! of u_capture.g_macro[0].u_sram.u_macro drops 1.863% at 1.25 times peak power, over 1.4%
  FAIL macro_supply at 160 MHz: VDD! Metal1 of u_capture.g_macro[0].u_sram.u_macro at (1361.43, 946.81) carries 0.08526 mA, 1.499 of its share
  FAIL macro_supply at 160 MHz: VDD! Metal1 of u_capture.g_macro[1].u_sram.u_macro at (1361.43, 330.32) carries 0.09281 mA, 1.656 of its share
  FAIL macro_supply at 160 MHz: VDDARRAY! of u_capture.g_macro[0].u_sram.u_macro drops 1.860% at 1.25 times peak power, over 1.4%

The whole list also names ``VSS!`` of the north macro (1.633%) and
``VDD!`` and ``VDDARRAY!`` of the south one (1.331% and 1.339% pass). Each
macro draws 8.56 mA at 1.25 times. Per span at 160 MHz, the worse pin of
each macro (drop in mV, limit 1.4% of 1.2 V, which is 16.8 mV):

.. list-table::
   :header-rows: 1

   * - span (um)
     - stripes joined, ``VDD!``/``VDDARRAY!``/``VSS!``
     - north, at the stacks + inside
     - north total
     - south, at the stacks + inside
     - south total
     - column current, north/south (mA)
   * - 100 (as built)
     - 8/4/8
     - 14.02 + 8.34 (``VDD!``)
     - 1.863%
     - 8.11 + 7.96 (``VDDARRAY!``)
     - 1.339%
     - 0.40/0.88 (``VSS!``)
   * - 200
     - 16/12/18
     - 14.21 + 5.71 (``VDD!``)
     - 1.660%
     - 9.79 + 1.81 (``VSS!``), 8.59 + 5.29 (``VDD!``)
     - 1.157%
     - 0.87/1.91
   * - 300
     - 26/22/26
     - 14.39 + 3.53 (``VDD!``)
     - 1.493%
     - 9.30 + 3.09 (``VDD!``)
     - 1.033%
     - 1.22/2.75
   * - 400
     - 34/30/36
     - 16.42 + 0.49 (``VSS!``)
     - 1.410%
     - 9.82 + 1.80 (``VDD!``)
     - 0.969%
     - 1.52/3.53
   * - 596 (all)
     - 52/48/52
     - 16.54 - 0.09 (``VSS!``)
     - 1.371%
     - 12.06 - 0.43 (``VSS!``)
     - 0.969%
     - 1.79/4.36

The inside part of the worst pin of the north macro falls from 8.3 mV
(100 um) to 5.7, 3.5, 2.2 and 1.6 mV (``VDD!``). With every stripe joined
it turns negative for ``VSS!``, because the column current lifts the
macro's wiring between the trunks' ends. Busiest shape or cut of each
layer over both macros and all three pins, share of the allowance:

.. list-table::
   :header-rows: 1

   * - span (um)
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Via1, Via2, Via3
     - Via4, TopVia1
   * - 100
     - 1.656
     - 0.413
     - 0.985
     - 0.312
     - 0.421, 0.234, 0.194
     - 0.748, 0.641
   * - 200
     - 1.052
     - 0.368
     - 0.811
     - 0.247
     - 0.409, 0.221, 0.168
     - 0.566, 0.485
   * - 300
     - 1.049
     - 0.354
     - 0.626
     - 0.211
     - 0.404, 0.216, 0.146
     - 0.491, 0.421
   * - 400
     - 1.214
     - 0.351
     - 0.610
     - 0.187
     - 0.403, 0.215, 0.131
     - 0.438, 0.376
   * - 596
     - 1.303
     - 0.349
     - 0.629
     - 0.139
     - 0.403, 0.214, 0.079
     - 0.238, 0.204

The Metal1 figure is a ``VDD!`` Metal1 shape in every row. At 100 um it
sits near the macro's middle and carries the macro's own current toward
the few stacks; from 200 um on it is in the south macro and follows the
column current, which grows with the span. No span meets both limits at
160 MHz. The 300 um span comes nearest on both: its worst share is 1.049
(200 um gives 1.052 with 0.17% more drop), and its drop misses by 0.093%
with only 3.5 mV inside, so the north trunk must fall by 1.1 mV at the
stacks. Longer spans trade drop for column current, and at 596 um the
drop passes but the south macro's ``VDD!`` Metal1 reaches 1.303.

At 133 MHz (7.12 mA a macro) ``make check-macro-supply-133`` fails on the
100 um span with 1.547% on ``VDD!`` of the north macro (11.63 + 6.94 mV)
and a ``VDD!`` Metal1 shape at 1.375. The 300 um span passes both limits
there, with 1.239% (11.93 + 2.94 mV) and a worst share of 0.870 in the
south macro's ``VDD!`` Metal1, carrying 1.05 mA of column current.

With the stacks held ideal and the trunks flat, the same network gives
1.453% for ``VDD!`` of the north macro on the 3.0 window run, as the
earlier one-node model did. On that run the 100 um span now reads 1.587%
(10.74 + 8.31 mV), so about 2 mV of the rise comes from the stacks' own
resistance and the trunks' slope, and the rest from the new window.

Cell size
---------

On the 3.0 window run, with the joined stripes held at the pin's voltage
(the model before the stacks were drawn):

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
ten times their power (``tests/cases/macro_supply/capture_power_x10.tsv``)
and expects ``VSS!`` of the south macro, which passes at the real power,
to fail on its drop. It then points the check at a folder without the
solver's files and expects ``FAIL macro_supply: no
tests/cases/macro_supply/VDD.voltage.csv``. Both failed as expected with
the span model.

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
- The trunk profile's direction, since the solver's currents carry no
  sign, and the change that more stacks would make to the trunks' own
  currents. The profile comes from the 100 um layout for every span.
- The trunk's own voltage. It is anchored at the layout's stacks through
  the solver's pin voltages and stack currents, and the 8 estimates of a
  trunk spread by up to 1.4 mV, mostly between ``VDD!`` and ``VDDARRAY!``
  stacks.
- A cell-size study of the span model. The Metal1 shares that set the
  verdict were not checked at a finer grid.

What failed or was not run
--------------------------

- ``make check-macro-supply-160`` and ``-133`` fail on the layout as built,
  as listed. They are not part of ``own-checks-top``.
- The coefficient macros were not modelled. They stay joined along their
  whole length.
- No full sign-off ran, and the top's IR and EM script was not run on these
  results.
