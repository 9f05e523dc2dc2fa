Release 2.0 base
================

Release 2.0 rebuilds both levels from ``rtl/`` with the abort of 1.1 in the
RTL, revision cells behind the IDs, spare clusters and decaps at both
levels, and the turned macros joined to the top's trunks through narrow
via stacks. Every figure below comes from the clean ``make signoff`` of
commit abef04e (runs/release.rst) unless a row names another run; the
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
     - 1.9%
     - 7.8%
   * - largest distance from a logic cell to its nearest cluster
     - 126.6 um (limit 150)
     - 121.1 um (limit 150)
   * - revision pairs, farthest from its register
     - 4, 0.48 um
     - 8 in two sets, 8.64 um (limit 10)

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
     - 24,335 (run of 20395ca)
     - 43,878 (run of 20395ca)
   * - dropped by the ECO round for hold buffers and resized cells
     - 49 (run of 20395ca)
     - 280 (run of 20395ca)
   * - decaps in the final layout, area, share of the core
     - 24,292, 292,138 um2, 38.5%
     - 43,772, 547,089 um2, 12.6%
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
     - 0.706
   * - south capture macro, ``VDD!`` and ``VDDARRAY!``
     - 0.796, 0.780
     - 0.414, 0.355 (run of 20395ca)
   * - north coefficient macro (``u_coef_table.g_macro[0]``), ``VSS!``
     - 3.076 mA (1.564)
     - 0.461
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
     - +0.754, +0.059 ns
   * - top setup, hold (sign-off, worst mode)
     - +0.406, +0.123 ns
     - +0.854, +0.128 ns
   * - flat setup, hold
     - +0.41, +0.10 ns
     - every mode passes, at slow and fast
   * - power at the peak workload (partition, block)
     - 26.35, 119.26 mW
     - 26.40, 119.12 mW
   * - static IR drop at 1.25 times, top VDD / VSS
     - 0.557%, 0.660%
     - 0.68% at the workload (sign-off); 1.25 times check passes
   * - static IR drop at 1.25 times, partition VDD / VSS
     - 0.067%, 0.085%
     - 0.11% at the workload (sign-off)
   * - worst supply shape, worst via (share of the 35% allowance)
     - Metal1 rail 0.476, vias 0.23
     - macro pin 0.706; straps and vias within share
   * - placed instances, partition and top's own (decaps and fill apart)
     - 17,677 and 9,017
     - 17,938 and 9,177
   * - insertion, top ``core_clk`` (slow)
     - 1.955 ns
     - 1.90 ns
   * - top scan chains
     - 570 and 575
     - 573 and 572

The abort's registers sit on their own gated bank and clock leaves, and the
top's setup is 0.45 ns better than 1.1's.

The clean run's trunk-width check failed at the top: 10 of 133 trunk nets
(the four link clocks and six leaf nets to the partitions' ``core_clk`` and
``ring_clk`` pins) keep a Metal5 taper 4.32 um past pin access at the
partition pins, against 3.78 um allowed. The run of 20395ca, whose
partition was one site wider before the outline was frozen, passed all 160.
The taper repair of the routed stage is the place to look; it is open.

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

Not checked
-----------

No metal-only change was tried on the 2.0 databases, so the rules of a
metal-only change (Angara-DSK specification, section Metal-only changes)
rest on the placement of the spares and on the routed tie nets, not on a
routed fix. At the top, 8 of the 4,754 wire segments of the spare tie nets
use Metal4. Density rules are still not checked at the top, where the
partitions and macros are black boxes.
