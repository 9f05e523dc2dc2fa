Release 1.1: the calibration abort as an ECO on the routed top
===============================================================

The ECO stage (``flow/scripts/eco_functional.tcl``) takes the patched
netlist into the routed 1.0 top. Every figure below comes from the stage as
committed in 1c6eb27 (unchanged since), at 8 threads, and from the sign-off runs of the
``angara_dsk_eco1`` configuration on its layout; the clean release run
(runs/release.rst) rebuilt the same layout.

Cone count against the result
-----------------------------

The plan (section Release 1.1: calibration abort) derives the goals from
the matching of the patched netlist to the database. The stage reached:

.. list-table::
   :header-rows: 1

   * - figure
     - cone count
     - goal
     - reached
   * - cells added
     - 349 (68 registers, 281 gates and ties)
     - at most 525
     - 499: the 349, 90 slew, 46 fanout and 13 capacitance buffers, 1 hold
       buffer
   * - cells removed
     - 64
     - at most 64
     - 64, the list under ``except`` in the configuration
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 644 nets with other pins; 956 with scan, clock and repair
     - at most 1,750 (956 and the 708 signal nets that cross a new cell)
     - 1,251 (sign-off ``frozen``); 393 of the 1.0 nets have other pins and
       335 more moved beside the new cells
   * - fill cells
     - none counted by the frozen check
     - none
     - 43,847 of 44,711 back under their own names, 864 gave way

Scan chains 16 and 17 hold 570 and 575 flops (539 and 538 in 1.0). Every
1.0 clock net but 15 leaves was held while the changed nets routed; the
trunk check passes on all 141 trunk nets. The router found no DRC violation
and no antenna violation was left. The new cells (green below) sit in the
corridor beside the solver, and the registers that moved to their clock
leaves further north and south.

.. image:: angara_dsk_eco1_cells.png
   :alt: corridor beside the solver with the ECO's new cells highlighted
   :width: 300

Power at the peak workload rose from 118.80 to 119.26 mW. Static drop at
1.25 times peak power is 0.557% (VDD) and 0.660% (VSS) against 0.547% and
0.658% in 1.0, and the worst EM use stays on a Metal1 rail (0.476 of the
allowance, 0.475 in 1.0). Flat timing across both levels gives +0.41 ns
setup and +0.10 ns hold. Insertion from the block's ``core_clk`` port rose
from 1.917 to 1.955 ns at the slow corner.

Timing before and after
-----------------------

Sign-off, mode ``func``, with extracted parasitics and 5% OCV (TNS is 0 in
every row):

.. list-table::
   :header-rows: 1

   * - corner
     - setup 1.0
     - setup 1.1
     - hold 1.0
     - hold 1.1
   * - slow (1.08 V, 125 C)
     - +0.584
     - +0.406
     - +0.403
     - +0.406
   * - typical (1.2 V, 25 C)
     - +2.261
     - +2.117
     - +0.231
     - +0.231
   * - fast (1.32 V, -40 C)
     - +2.456
     - +2.458
     - +0.124
     - +0.123

The setup loss is in the solver: its state and ADC registers launch the
sums and the delay arithmetic, and the new registers sit on their clock
leaves. Each added sink slows the leaf and every register on it.

What failed on the way
----------------------

The stage was developed in runs of about 10 seconds each on the checkout's
build. The goals in the configuration were written from the matching's
count, after the first of those runs. The rerouted-net goal was first 1,500,
with 535 signal nets counted across the new cells of the first placement,
and was derived again (1,750, with 708) once the leaf rule below moved the
registers that sit far from their leaves.

#. The first complete stage let the router move any net. It moved 266 nets
   whose pins had not changed, among them ``clknet_10_3__f_core_clk``, a
   core_clk trunk above the leaves, and left three antenna violations. The
   stage now repairs antennas and routes again until none is left.
#. Holding every 1.0 net as a special net stopped the router with 313 pins
   that it could not reach (DRT-0073): the new cells stand in former fill
   space under the corridor's Metal2. Freeing the 535 signal nets whose
   Metal1 or Metal2 wire crossed a new cell still left 10 pins shut in, by
   clock leaves. Holding every clock net but the leaves that cross a new
   cell routes clean, with no trunk moved.
#. With each new register on the nearest leaf with a free pin, the solver's
   own leaves took four to six new registers and sign-off setup fell to
   +0.191 ns (from +0.584). At most two new registers a leaf, and a move
   beside the leaf for a register more than 40 um from it, gave +0.347 ns
   in the flow's own timing, but sign-off then failed ``clocks``::

       fail port_skew/shift/slow_1p08V_125C/core_clk: 1.2087 ns (at most 1.2),
         u_solver.g_delay[3].committed[6]$_DFFE_PP0P_/CLK at 0.5273, mean 1.736

   Two new registers had landed on leaves four levels from the port, which
   serve the registers beside the clock entry. Leaves now qualify only
   within a level of the tree's usual depth (11 of 4 to 12), and sign-off
   gives +0.406 ns setup and +0.123 ns hold with every clock item passing.

Not done
--------

The router still moves signal nets beside the new cells, 335 of them, so
"every other net's wiring held" holds for the clock nets only. The 1.0
clock tree is not rebalanced for the added sinks; the ECO takes the slack
that they cost.
