Top resize: the strip cut to its contents
=========================================

Layout flow at commit eadec2d (outline, grid, macro branches), reproduced
unchanged by ff84078. Figures from the whole sign-off run of the top on that
layout and from ``make own-checks`` on the same build.

Why
---

The first full pass signed off with a 974 um strip east of the partitions,
set by the unrotated 784.5 um coefficient macro. The strip held 138,200 um2
of cells and 242,700 um2 of macros in about 2.9 mm2 (13%), and the routed
picture showed almost no logic east of the corridor, so the die came to
6,186,305 um2 against the frozen outline's goal of 4,400,000 um2. The top
sign-off failed that goal, listed in the pending file until this run.

Outline
-------

The four top macros now stand R270 (DEF ``E``) in one column east of a
230 um corridor: the coefficient pair from the north end, the capture pair
from the south end, pins facing west. The column blocks Metal1 to Metal4
over 2,760 um, so the corridor carries every north-south net. Its width
comes from the nets that cross it beside the capture pair (302 at the top
of the pair, 231 at its middle on the placed top) and the 3.0 vertical
tracks per um that Metal2 and Metal4 give at global route, as the
specification derives. The lanes leave on Metal5 across the macros at their
partitions' heights, and ``core_clk``, ``core_rst_n`` and ``out_valid``
enter through the gap between the pairs. No rows lie east of the corridor
outside the gap.

The grid puts three pairs of 18.6 um TopMetal1 trunks over the macro column
and moves the taps onto them (``build/angara_dsk/supply_taps.txt``, copied
into the sign-off configuration's sources).

Timing at the clock tree: the BIST data bit
-------------------------------------------

The first layout of the new outline missed setup after the tree::

    u_mbist.top_data$_DFF_P_ -> u_coef_table.g_macro[0].u_sram.u_macro/A_BIST_DIN[1]
      hold3507 hold3508 hold3483 ... rebuffer1790 ... (30 buffers in a chain)
      slack -0.13 (func, slow)

``top_data`` reaches 220 BIST data pins on all four macros, now spread over
the whole column. Repair made it one chain along the column, and hold repair
then padded its root by 1.6 ns for the nearest macro, whose slow-corner
hold time is 0.86 ns with its clock 0.14 ns later than the register's. The
pad delayed every far pin too. A script now gives each macro its own
two-level tree on every net that reaches several SRAMs (one buffer for
eight pins, one that drives those), before global placement, so hold is
padded in each macro's branch. Setup after the tree went to +0.95 ns.

Global route and the congestion map
-----------------------------------

The first global route of the new outline overflowed 323 tracks on 319
edges, every one of them in a gcell column under a corridor strap::

    Vertical congestion  capacity:3 usage:6  (1123.2, 1821.6) - (1130.4, 1828.8)
    Vertical congestion  capacity:3 usage:5  (1274.4, 1677.6) - (1281.6, 1684.8)

The rails joined each 6 um TopMetal1 strap through a via stack as wide as
the strap, so Metal2 and Metal4 under each of the nine corridor straps kept
3 of about 19 tracks. The stacks are now two cuts wide, since a rail draws
only microamperes at each strap, and the overflow fell to 5 tracks on 5
edges. Those lay beside the partitions' east pins at the lane bands, where
136 partition pins leave over 320 um and the nets turn north and south.
Metal2's reserve for pin access (the adjustment) was 0.50, set for cells;
at the corridor's 21% cell use we reserve 0.40, and the global route then
ended with no overflow, before and after the repairs at global route.

The map (``runs/angara_dsk_congestion.png``, from ``make
build/angara_dsk/congestion.png``) is the open global router's heat map on
the top after the clock tree with the same capacity settings, the blocks in
grey. It shows the load along the partitions' east edges and the macros'
pin edges and the diagonal of the lanes from ``u_adc0`` and ``u_adc1`` to
the capture buffer. That router, unlike the flow's, also reports six gcells
on Metal5 over the macros without capacity for a lane, where the via pads
stand. The flow's router routed those lanes, and detailed routing and the
sign-off's routing check found no fault.

.. image:: angara_dsk_congestion.png
   :width: 250

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (2e807e1)
     - resized (eadec2d)
   * - die (um)
     - 2,066.40 x 2,993.76 = 6,186,305 um2
     - 1,460.64 x 2,993.76 = 4,372,800 um2
   * - strip east of the column
     - 974 um
     - 359.0 um (corridor 230, macros 118.8, keep-out 10.3)
   * - strip use (cells and macros)
     - 13%
     - 35%
   * - setup WNS / TNS (slow)
     - +0.791 / 0
     - +0.584 / 0
   * - hold WNS (fast)
     - +0.077
     - +0.124
   * - global-route overflow
     - 8 tracks on 6 edges
     - 0
   * - router DRC / sign-off DRC
     - 0 / pass
     - 0 / pass
   * - IR drop at workload, sign-off
     - 0.65%
     - 0.53% (limit 1.12%)
   * - IR drop at 1.25 times, own script
     - 0.81% / 0.86%
     - 0.55% / 0.66% (limit 1.4%)
   * - worst EM, share of 35%
     - 0.49 (Metal1 rail)
     - 0.48 (Metal1 rail); supply straps 0.33 (TopMetal2 at the south VDD taps)
   * - wire length
     - 1,167,290 um
     - 925,876 um
   * - power (workload)
     - 119.14 mW
     - 118.80 mW

Sign-off and checks on this layout
----------------------------------

The whole top run passed 29 checks and failed two: ``goals``, because the
pending row for the die area no longer had anything to excuse, and
``record``, whose row in ``runs/signoff.csv`` still held the first pass's
area, wire length and slack. Both are bookkeeping, and the row and the
record were then brought up to date. The worst setup path is the solver's
accumulator (``u_solver.state[1]`` to ``u_solver.g_adc[1].sum[22]``).

::

    PASS  slack        72 of 72 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    fail pending/*: nothing fails under the pending row angara_dsk:goals: remove the row

The project's checks on the same build all passed: floorplan checks at
both levels (the top's now holding the turned column, the corridor of 210
um between keep-outs, the strip of 359 um and the pin sides), scan shift
through all 18 chains, four-state reset at both levels, flat timing in
every mode (setup +0.691 ns, hold +0.101 ns in shift at the fast corner),
insertion 1.92 ns at the top against 5.1 ns, trunk width on 141 top and
175 partition trunk nets, link check, and IR and EM as above. The IR and
EM script first stopped on the turned macros (orientation ``E`` not
handled) and was extended. It lists the capture macro's own ``VSS!`` pin
next to the south taps at 3.37 mA, 1.7 times the 35% share of its width;
macro pins are the kit's and are not judged.

The kit's antenna deck, made stricter as the sign-off notes for IHP
describe (a diode counts only where it joins the net itself, not through a
higher metal), found nothing on the resized top's GDS (0 items, about 7
minutes in KLayout). It is run by hand and is not part of ``make signoff``.

The partition did not change. Its sign-off with the new limits passed with
``die_area_um2`` 773,930.

Clean rebuild
-------------

``make signoff`` in a fresh clone of commit c89a6b2 (the layout scripts of
eadec2d and the testbench with the threshold-write case) rebuilt both
levels to GDS in 24 minutes and gave the same figures as above::

    SIGNOFF PASS dsk_adc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS angara_dsk: 30 passed; not applicable: lock, frozen, rebuilt, faults

Every project check passed in the same run. The lock comparison needs the
locked limits next to the checkout, so it had nothing to compare in the
clone. It passes in the project's own checkout. The top's mutants in that
run: 28 of 30 and 18 of 20 in control logic.
