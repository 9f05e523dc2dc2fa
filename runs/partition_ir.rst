Partition static drop from 1.1 to 2.0
=====================================

The sign-off's static drop of ``dsk_adc`` at 1.25 times peak power rose
from 0.067% (VDD) and 0.085% (VSS) in release 1.1 to 0.137% and 0.120% in
release 2.0, against a limit of 0.6%. The rise comes from the decap cells,
and from neither their current nor the spares, the macro stacks or the
current map. The IR solver builds its Metal1 network from the rails and
from the supply-pin shapes of every cell. Where the pin fingers of a cell
above the rail and of one below it overlap by a few nanometres, the solver
carries the rail's current along that sliver instead of along the rail,
and reads about 39 ohm where the rail has a fraction of an ohm. Decaps fill
every free site with such fingers, so one of these slivers now lies next to
a busy rail stack. The layout's rails are whole and unchanged, so the extra
drop exists in the model only.

All figures come from the sign-off's own ``power`` and ``ir`` items, at the
workload's power, times 1.25, since the static drop is linear in current
(Angara-DSK specification, IR drop). Each layout's run has its own
``--out`` folder. Scratch configurations are copies of signoff/dsk_adc.toml
of the layout's own commit that differ only in ``[files]``.

Where the drop sits
-------------------

We compared the 1.1 sign-off (58f25fb, rebuilt, below) with a sign-off
run of the 2.0 build (0c02f02), which gives the released 2.0 figures.

.. list-table::
   :header-rows: 1

   * - figure, at the workload
     - 1.1
     - 2.0
   * - power (``total``)
     - 26.35 mW
     - 26.30 mW
   * - worst VDD node
     - 0.641 mV, ``out_data[20]`` flop at the east edge (1064.2, 204.6)
     - 1.316 mV, west of the first VDD strap, rail y = 325.08 (5.7 to 41.2 um)
   * - next VDD spot (worst of any other 50 um square)
     - 0.636 mV
     - 0.765 mV
   * - worst VSS node
     - 0.817 mV, ``core_clk`` port buffer, east end of rail y = 359.10
     - 1.151 mV, the same buffer and rail
   * - next VSS spot
     - 0.584 mV
     - 0.571 mV
   * - mean node drop, VDD / VSS
     - 0.201 / 0.209 mV
     - 0.199 / 0.202 mV
   * - 99th percentile of node drop, VDD / VSS
     - 0.425 / 0.461 mV
     - 0.442 / 0.429 mV
   * - supply wires and vias (``SPECIALNETS`` of the final DEF)
     - 9,428 VDD and 9,351 VSS via resistors in the solver
     - byte for byte the same as 1.1, so the same resistors
   * - Metal1 resistors in the solver, VDD / VSS
     - 91,307 / 87,712
     - 215,639 / 253,305
   * - of these, crossing a rail from a pin above to a pin below
     - 402 / 77
     - 3,088 / 1,149

In 2.0 both drops are single spots on Metal1 rails at the ends of the
core, where the rails run 37 um (VDD, west) and 48 um (VSS, east) past the
outermost strap of their net (first VDD strap at x = 42.0 um, last VSS
strap at x = 1024.8 um). The mean and 99th percentile agree within
0.03 mV. The TopMetal1 straps are the ideal sources, and every rail stack
is the same 18 ohm (five cuts of Via1 to Via4, two of TopVia1, at the
sign-off's 20 and 4 ohm a cut), so neither vias nor straps differ.

Power is the same by kind and by region:

.. list-table::
   :header-rows: 1

   * - power at the workload
     - 1.1
     - 2.0
   * - flops and latches
     - 14.02 mW (2,688)
     - 14.04 mW (2,688)
   * - SRAM macros
     - 5.10 mW
     - 5.10 mW
   * - clock leaf buffers
     - 2.92 mW (483, mostly ``buf_2`` and ``buf_4``)
     - 3.31 mW (430, mostly ``buf_4``, 22 ``buf_8``)
   * - other clock buffers
     - 1.67 mW
     - 1.03 mW
   * - spare cells
     - none
     - 0.127 mW (414)
   * - decaps
     - none
     - 0.018 mW (24,292, leakage only)
   * - cells west of the first VDD strap (x < 42 um)
     - 0.405 mW
     - 0.430 mW
   * - cells east of the last VSS strap (x > 1025 um)
     - 1.051 mW
     - 1.120 mW

The partition's delay-line macros stand upright (N and FS) and take Metal5
stripes over their Metal4 pins. The grid script limits the stack width
(``macro_via_columns``) only for turned macros, and the partition sets no
such limit, so the partition has had full stacks in every release. A 2.0 or
3.0 partition rebuilt with full stacks is the same layout, and we did not
run it.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - layout
     - what differs
     - power
     - VDD at 1.25x
     - VSS at 1.25x
     - worst VDD / VSS node
   * - 1.1 (58f25fb)
     - rebuilt as released
     - 26.35 mW
     - 0.067%
     - 0.085%
     - ``out_data[20]`` flop (1064.2, 204.6) / ``core_clk`` port buffer
       (1062.2, 359.4)
   * - 1.1 with decaps
     - the ECO round's fill puts decaps in the free sites
     - 26.37 mW
     - 0.115%
     - 0.083%
     - ``input2152`` (5.7, 310.1), west stub / clock leaf (1059.1, 200.0)
   * - 2.0 (0c02f02)
     - as released
     - 26.30 mW
     - 0.137%
     - 0.120%
     - ``input2306`` (5.7, 324.9), west stub / ``core_clk`` port buffer
       (1066.0, 359.4)
   * - 2.0 less its decaps
     - the same DEF without its 24,292 decaps
     - 26.29 mW
     - 0.056%
     - 0.072%
     - ``output2386`` (1071.8, 302.2) / ``core_clk`` port buffer
       (1066.0, 359.4)
   * - 3.0 base (535ecd2)
     - rebuilt as committed
     - 26.24 mW
     - 0.174%
     - 0.083%
     - ``link_clk`` port buffer (8.1, 423.8), west stub / clock leaf
       (1056.4, 366.3)
   * - 3.0 without decaps
     - no decap cells at routing; placement and tree as 3.0
     - 26.22 mW
     - 0.059%
     - 0.085%
     - ``core_clk`` port buffer (1068.0, 363.3) / clock leaf
       (1056.4, 366.3)

Without decaps each layout reads at or below 1.1, including 2.0 with its
spares, revision cells and new clock tree. With decaps the VDD figure
rises in every layout, the 1.1 placement and power map included, and the
worst node each time sits west of the first VDD strap. The VSS figure rises
only in 2.0. The decaps' own current is 18 uW, so their effect comes from
their pins. Apart from decaps and fill, the 3.0 layout without decaps
differs from 3.0 only in 40 hold buffers of the route and ECO repair.

Cause
-----

At the 2.0 VDD spot the clock leaf ``clkbuf_leaf_4__00114_`` (``buf_8``,
13.9 uW) and the flop ``u_link_fifo.link_data_q[13]`` feed 23.6 uA into rail
y = 325.08 at x = 41.2 um, half a micron west of its stack under the
VDD strap at x = 42.0 um. The solver's node voltages, from
``ir/VDD.voltage.csv``, are 1.310 mV down at the buffer and 0.398 mV at
the decap beside the stack, which is the stack's own drop (21.8 uA through
18 ohm)::

    clkbuf_leaf_4__00114_,VDD,Metal1,38.3570,325.5320,1.198690
    DECAP_85_76,VDD,Metal1,42.9690,325.6780,1.199602

and its segments between them, from ``ir/VDD.current.csv``::

    Metal1,41.2100,325.0800,Metal1,41.4650,324.3400,2.359e-05
    Metal1,41.4650,324.3400,Metal1,41.4700,325.7570,2.359e-05
    Metal1,41.4700,325.7570,Metal1,41.7250,325.0800,1.772e-05

The flop's VDD finger (x = 41.21 to 41.47 um, below the rail) and the
finger of ``DECAP_85_76`` (41.465 to 41.725 um, above it) overlap by 5 nm.
The network has no rail segment between x = 41.21 and 41.725 um, and the
rail's current runs 1.42 um along the 5 nm sliver instead, which is
0.135 x 1.42 / 0.005 = 38 ohm of Metal1. The solver's own figures give
0.91 mV at 23.6 uA, 39 ohm, where 0.5 um of the 0.44 um rail is 0.16 ohm.
Without the decaps the same cells sit at 0.353 mV (19.6 uA through the
18 ohm stack). The 3.0 spot shows the same sliver (x = 40.025 to 40.030 um
at y = 423.36, 1.27 mV at 32.8 uA beside the stack at x = 42.0 um), and the
2.0 VSS spot a smaller detour through pin shapes (0.49 mV at 44.6 uA,
x = 1026.9 to 1029.9 um on rail y = 359.10). With decaps the solver's
Metal1 network has 2.3 to 2.9 times the resistors and about 8 to 15 times
the rail crossings, so such a sliver beside a busy stack is likely in any
build. The figure therefore moves from build to build (0.115% to 0.174% so
far), while the figure without decaps stays at 0.056% to 0.067%.

The drop stays far inside the budget. The highest figure, 0.174% (3.0 base),
is 29% of the 0.6% limit, and the sign-off's limit at the workload (0.48%)
is met by a margin of 0.34% or more. No change of the design or the flow is
needed. The sign-off figure is pessimistic at these spots and is kept as
the figure of record.

Commands
--------

Release 1.1, in a clone of 58f25fb with its own build folder::

    make THREADS=4 build/dsk_adc/final.def build/dsk_adc/final.gds
    signoff run signoff/dsk_adc.toml --only power,ir --out build/so11_power_ir

1.1 with decaps, the same clone with one line of flow/scripts/eco_round.tcl
changed (the ECO round's fill), rebuilt from the 1.1 build (the ECO stage
alone reran)::

    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_1}

    make THREADS=4 build/dsk_adc/final.def
    signoff run signoff/dsk_adc.toml --only power,ir --out build/so11_decap

Release 2.0: the ``power`` and ``ir`` items of a sign-off run of the
0c02f02 build. For 2.0 less its decaps, in a checkout of 0c02f02, the
release's final DEF without its decap components, and a scratch copy of
signoff/dsk_adc.toml whose ``def`` names it. The same scratch copy naming
the release's own DEF gave the release's figures exactly (26.3 mW, 0.10967%
and 0.095917% at the workload)::

    awk '/^    - DECAP_/ {next} /^COMPONENTS / {$2 = $2 - 24292} {print}' \
      build/dsk_adc/final.def > build/exp_nodecap/final.def
    signoff run build/exp_nodecap/dsk_adc.toml --only power,ir \
      --out build/so_nodecap

3.0 base, at 535ecd2::

    make THREADS=4 build/dsk_adc/final.def build/dsk_adc/final.gds
    signoff run signoff/dsk_adc.toml --only power,ir --out build/so30_power_ir

3.0 without decaps, in a clone of 535ecd2 whose build folder is a copy of
the 3.0 build, with this line added to flow/scripts/route.tcl after
``set_dont_use`` (the route, ECO and final stages reran)::

    set kit(decap_cells) {}

    make THREADS=4 build/dsk_adc/final.def
    signoff run signoff/dsk_adc.toml --only power,ir --out build/so30n_power_ir

The node and segment figures above come from each run's ``ir/*.voltage.csv``
and ``ir/*.current.csv``, and the power by kind and region from
``power/instances.tsv`` with the cells' places in the final DEF. All
layouts were built with 4 threads. The 2.0 build used 8, and the 1.1
rebuild at 4 threads gave the released 1.1 figures to the last digit
(26.35 mW, 0.053417% and 0.068083% at the workload).

Not checked
-----------

- We did not build a 2.0 or 3.0 partition with full macro stacks, because
  the partition already has them (above).
- Spares were not taken out in a run of their own. With the decaps out, 2.0
  with its spares reads below 1.1, so the spares do not raise the drop.
- The 2.0 layout less its decaps is a DEF edit of the release build, not a
  rebuild. The 3.0 pair is the rebuilt form of the same experiment.
- The claim that the detours exist in the model only rests on the DEF,
  where each of the 189 Metal1 rails is one shape over its whole row, the
  same in every layout. No second solver was run on these layouts.
- The hand-off's IR and EM check (``make check-ir-em``) was not rerun on the
  experiments. Its drop column is the same sign-off figure times 1.25.
