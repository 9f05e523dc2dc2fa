Release 2.0 base
================

Release 2.0 rebuilds both levels from ``rtl/`` with the abort of 1.1 in the
RTL, revision cells behind the IDs, spare clusters and decaps at both
levels, and the turned macros joined to the top's trunks through narrow
via stacks. Every figure below comes from the clean ``make signoff`` of
commit 0c02f02 (runs/release.rst) unless a row names another run; the
1.1 figures are those of its own clean run.

Spares and revision cells
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsk_adc``
     - ``angara_dsk``
   * - clusters
     - 23 (27 grid points, 4 on the delay-line macros)
     - 43 (35 in the corridor, 4 in the input strip, 3 at channel mouths,
       1 in the macro gap)
   * - spare cells, area
     - 414, 5,842 um2
     - 766, 10,553 um2
   * - share of the level's logic cell area
     - 2.0%
     - 8.1%
   * - largest distance from a logic cell to its nearest cluster
     - 126.6 um (limit 150)
     - 121.1 um (limit 150)
   * - revision pairs, farthest from its register
     - 4, 0.48 um
     - 8 in two sets, 6.24 um (limit 10)

The first top grid had only the corridor columns and the input strip. A
flop that the placer put into a channel between two partitions was then
151.6 um from its nearest cluster, and the east-edge port buffers in the
gap between the macro pairs stood about 180 um beyond the corridor's east
column, so each channel mouth and the gap got a cluster. The input strip's
rows are 9 sites wide, too narrow for ``mux2_2`` (11 sites) and
``sdfrbp_2`` (40 sites), so its four clusters hold 16 cells. The spare
flops join the clock tree as ordinary sinks: the partition's tree went from
2,696 to 2,719 sinks and its skew stayed within 0.22 ns at the tree stage.

The floorplan check holds the clusters, their content and reach, the tie
fanout, the open outputs, the spare flops on ``core_clk`` and out of every
chain, and the revision pairs, on the placed and the routed levels. Each of
its twelve bad inputs (tests/cases/floorplan_spare and
floorplan_spare_top: a cluster removed, a pair split, a set removed, a tie
overloaded and others) fails with its own line. The spare report fails on a
database whose dont_touch was cleared.

Decaps
------

Decaps go in after antenna repair and before detailed routing, and plain
fill goes into the gaps of one to three sites after routing. The ECO round
that follows takes them out, repairs, and puts back every decap whose sites
are still free.

.. list-table::
   :header-rows: 1

   * - figure
     - ``dsk_adc``
     - ``angara_dsk``
   * - decaps at route (count)
     - 24,334
     - 43,896
   * - dropped by the ECO round for hold buffers and resized cells
     - 42
     - 129
   * - decaps in the final layout, area, share of the core
     - 24,292, 292,138 um2, 38.5%
     - 43,767, 547,009 um2, 12.6%
   * - sign-off ``routing`` and ``drc``
     - 0 violations, 0 markers
     - 0 violations, 0 markers

On a like-for-like rerun from the same clock tree stage (4 threads), the
router drew exactly the same wires with decaps as with plain fill before
routing, and the decaps cost about 12 ps of setup in the partition and
5 ps at the top through the extra Metal1 under the Metal2 wires (1.3% more
signal-net capacitance). The router lays no Metal1 wires here, only via
landings on pins, so this layout does not show the fault of review row N1
either way; the clean decks show that the new order is clean.

Macro supply
------------

The IR solver joins every shape of a macro's supply pin in one node, so a
turned macro stands beside the TopMetal1 trunks like a north-south bar. In
1.1 the trunks reached the macros through stacks as wide as the trunks,
and part of the column's current ran along the macros from one end to the
other. The busiest shape of each macro pin at 1.25 times peak power, as a
share of the 35% allowance:

.. list-table::
   :header-rows: 1

   * - macro, pin
     - 1.1
     - 2.0
   * - south capture macro (``u_capture.g_macro[1]``), ``VSS!``
     - 3.369 mA (1.713)
     - 1.389 mA (0.706)
   * - south capture macro, ``VDD!`` and ``VDDARRAY!``
     - 0.796, 0.780
     - 0.412, 0.354
   * - north coefficient macro (``u_coef_table.g_macro[0]``), ``VSS!``
     - 3.076 mA (1.564)
     - 0.907 mA (0.461)
   * - delay-line macros of a partition, worst
     - 0.026
     - 0.026

Trial widths at the grid stage, with the solver on the new grid and only
the partitions' and macros' power, gave 1.84 for full stacks, 1.00 for four
cut columns, 0.77 for two and 0.57 for one; one column raised the vias'
own load to 0.69 and the drop further, so two columns were taken. The 1.1
record listed the macro pins without judging them, and the coefficient
macro's ``VSS!`` was over its share too (the old report showed only the
worst pin a layer). The IR and EM check now fails on any macro or
partition supply pin over its share, and its new bad input
(tests/cases/ir_em/macro_pin_over_limit) fails on it.

Against 1.1
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - partition setup, hold (sign-off, worst mode)
     - +0.827, +0.058 ns
     - +0.771, +0.040 ns
   * - top setup, hold (sign-off, worst mode)
     - +0.406, +0.123 ns
     - +0.856, +0.126 ns
   * - flat setup, hold
     - +0.41, +0.10 ns
     - every mode passes, at slow and fast
   * - power at the peak workload (partition, block)
     - 26.35, 119.26 mW
     - 26.30, 119.14 mW
   * - static IR drop at 1.25 times, top VDD / VSS (limit 1.4%)
     - 0.557%, 0.660%
     - 0.754%, 0.852% (sign-off at the workload: 0.68%)
   * - static IR drop at 1.25 times, partition VDD / VSS (limit 0.6%)
     - 0.067%, 0.085%
     - 0.137%, 0.120% (sign-off at the workload: 0.11%)
   * - worst supply shape, worst via (share of the 35% allowance)
     - Metal1 rail 0.476, vias 0.23
     - south capture macro's ``VSS!`` 0.706; Via4 at the north VSS taps
       0.540; Metal1 rail 0.519; TopMetal2 0.343
   * - placed instances, partition and top's own (decaps and fill apart)
     - 17,677 and 9,017
     - 17,936 and 9,205
   * - insertion, top ``core_clk`` (slow)
     - 1.955 ns
     - 1.896 ns
   * - hand-off model against the netlist, worst port arc
     - within 10 ps
     - 6.4 ps optimistic (typical), 5.5 ps pessimistic (slow)
   * - top scan chains
     - 570 and 575
     - 573 and 572

The abort's registers sit on their own gated bank and clock leaves, and the
top's setup is 0.45 ns better than 1.1's. The static drop at 1.25 times
rose at both levels against 1.1 and stays at 61% of its limit at the top
(0.852% of 1.4%) and 23% in a partition (0.137% of 0.6%).

The top's rise comes from the narrower macro stacks. A trial during the 2.1
work rebuilt the 2.0 top with full stacks (``macro_via_columns`` left out,
everything else as the release) and ran the sign-off's power and IR with
the partition's own run, at the same 119.14 mW:

.. list-table::
   :header-rows: 1

   * - top at 1.25 times peak power
     - 1.1
     - 2.0 with full stacks (trial)
     - 2.0 (two-cut stacks)
   * - static drop, VDD / VSS
     - 0.557%, 0.660%
     - 0.505%, 0.667%
     - 0.754%, 0.852%
   * - south capture macro ``VSS!``, share of the 35% allowance
     - 1.713
     - 1.718
     - 0.706
   * - north coefficient macro ``VSS!``
     - 1.564
     - 1.567
     - 0.461

With full stacks the 2.0 layout gives back 1.1's drop and 1.1's overloaded
macro pins, so the rest of the 2.0 changes (spares, decaps, the new
placement) do not account for it: the macros carried part of the column's
current as parallel conductors, and with the narrow stacks the trunks carry
it alone. The partition's rise, from 0.067% to 0.137% with ideal supplies
on its own pins, was not analysed.

Trunk tapers and the ring clock
-------------------------------

The clean run of abef04e failed the top's trunk-width check: 10 of 133
trunk nets (the four link clocks and six leaf nets into the partitions'
``core_clk`` and ``ring_clk`` pins) had their rule given up over the whole
gcell of the partition pin, a taper 4.32 um long ending 4.90 um past the
pin, against 3.78 um of pin access. The router said so itself (50.4 um of
wire of 12 nets that could not keep their rule away from pins). The ECO
round's own reroute of those nets, inside its session, drew the same
tapers. On that run's final database, the same ten nets routed alone in a
new session kept the rule to 2.4 um past the pin (2.88 um tapers), with
timing on or off and with their neighbours' wires removed or not. The
flow now ends with a final stage that opens the ECO round's database in a
session of its own and routes any such net again there (flow/scripts/final.tcl).

The same run's hand-off model read 11.1 ps optimistic on the hold of
``ring_in_data`` at slow (limit 10 ps; 19.8 ps on 20395ca). Timed with the
two timers stage by stage, the path agreed everywhere but at the ring
clock's test mux: its select, held constant, came from the fanout tree of
``test_mode`` with a 1.63 ns edge, and the sign-off timer takes the largest
slew of all arcs into a pin, so the ring clock left the mux with 0.107 ns
instead of 0.080 ns and the next buffer read 14 ps slower than the layout
tool and its model had it. With the select arc disabled in a trial, the
netlist read -0.6404 ns against the model's -0.6364 ns. Two changes
followed: each top clock mux takes its select from its own buffer beside
it, and ``ring_clk`` and ``tck`` drive a buffer against their pins (their
first cells stood 695 um and 287 um away, so the ports drove 102 fF and
34 fF of wire, which the model lumps at the pin; the port buffers alone,
tried first, took the clock port's share of the gap from 6.3 ps to 0.1 ps
but raised the total to 18.8 ps, since the mux gap grew with the ring
clock's insertion). The final layout routes with one net reported by the
router instead of twelve, every trunk net passes (150 and 135), and the
model reads within 6.4 ps of the netlist at every corner.

What failed on the way
----------------------

* The memory BIST check on the final netlists read IDCODE 0x2D5C0A01
  against the 1.1 bench's 0x0D5C0A01, until the bench took the 2.0 values.
* The 1.1 bench patch no longer applies to the 2.0 bench, so the 1.1
  configuration, patches and ECO stage left ``make signoff`` and CI; 1.1 is
  rebuilt from its own commit.
* The first 2.0 mutant run of the top left ``u_regs.access_valid`` without
  its reset alive (28 of 30). A bench case with core resets shorter than a
  cycle under a COEF_DATA write in test mode now catches it (29 of 30).
* The hand-off's spare report first ran through a layout session with its
  own build folder, which the 1.1 cleanup had removed from the tool
  settings; it now runs in the usual session.
* The clean run of e4ca89b passed every figure of the record, trunk width
  and the model read, but failed the sign-off command's ``record`` item on
  the pending rows that nothing failed under any more, and stopped in the
  hand-off's parasitics read: an open spare or revision output gave the
  timer's null net, and each of 2,013 lookups on it raised a warning, which
  that read counts as a failure. Both were fixed in 0c02f02.

Not checked
-----------

No metal-only change was tried on the 2.0 databases, so the rules of a
metal-only change (Angara-DSK specification, section Metal-only changes)
rest on the placement of the spares and on the routed tie nets, not on a
routed fix. At the top, 8 of the 4,754 wire segments of the spare tie nets
use Metal4. Density rules are still not checked at the top, where the
partitions and macros are black boxes.
