Top closure: input strip, crossings and the whole top run
=========================================================

Flow at commits ab9519e (input strip and pins), b62fafa (crossing entry),
f209798 (trunk tapers in the ECO round), ba4a0f2 (partition first-stage
patterns), b2d8ad8 (ring node), 5bf28f1 (top trunk rule), 97f301e (port
nets after repair) and 2e807e1 (top hold margin). Whole sign-off runs with ``signoff run``, one at
a time.

Input strip
-----------

The last top layout met its timing, but its global route had grown to 1,422
overflowed tracks on 363 edges, nearly all of them along the west edge
beside ``u_adc0`` and ``u_adc3``. The layout showed why. The 9.6 um strip
west of the partition column had no rows at all, because the partitions'
10 um halo took them in ``cut_rows``. The link input buffers were then
legalized into the channels between the partitions, up to 750 um from their
ports (``link1_data`` buffers sat at y = 1,497 and 2,245 um for a pin near
1,876 um), and every link net ran that far along the die edge on Metal2.

::

    {link1_data[10]} input3877 10.56 2245.32 sg13g2_buf_1
    {link1_data[12]} input3879  6.72 1496.88 sg13g2_buf_1

The strip is now 14.4 um wide, gets its rows back after the cut, and has a
pair of 2 um TopMetal1 straps of its own, since the regular 50.4 um strap
pattern misses it and a narrower pair could not take TopVia2. The buffers
now stand beside their ports.

The next hot spot was the south edge at x = 1,072 to 1,094 um, under
``u_adc3``'s south end, where the scan and test pins had been placed with
only the 3.78 um core margin to route along. North and south pins now stay
east of the partition column, on Metal2 and Metal4, 4 um apart. The last
overflow lay in the corridor, where the vertical buses cross Metal2, so the
top keeps Metal2 at an adjustment of 0.50 instead of the partition's 0.65.

.. list-table::
   :header-rows: 1

   * - top layout
     - overflowed tracks
     - edges
     - where
   * - before (strip without rows)
     - 1,422
     - 363
     - west edge at u_adc0 and u_adc3, south edge
   * - strip with rows and straps
     - 19
     - 8
     - south edge under u_adc3
   * - pins east of the column
     - 20
     - 18
     - corridor, Metal2
   * - Metal2 at 0.50
     - 5
     - 5
     - corridor, under TopMetal1 via stacks

The five remaining edges are each one track over, in gcells whose vertical
capacity the via stacks of the TopMetal1 straps bring down to three tracks.
Detailed routing ends with no violation. On the final layout (after the
changes below) the count is 8 tracks on 6 edges, in the corridor beside
the partitions' east edge and under the via stacks of one strap. A trial at a placement density of
0.55 left three such edges, which did not justify the change.

Whole top run
-------------

The crossings check then found the synchronized core reset entering the
ring node's core-ready synchronizer without an entry. It is a reset that a
reset synchronizer on ``ring_clk`` releases, and got a reset entry. The
whole top run on commit b62fafa ended ``SIGNOFF OPEN angara_dsk: 29
passed; open: mutants, record``:

::

    PASS  slack   setup/func/slow_1p08V_125C  0.72008 ns, u_solver.state[2] to u_solver.g_adc[1].sum[22]
    PASS  ir      drop/VDD 0.63833 % (at most 1.12), 7.66 mV at u_adc2
    PASS  ir      drop/VSS 0.68275 % (at most 1.12), 8.19 mV at u_adc2
    PASS  power   118.51 mW
    PASS  drc     3 of 3 items passed, 906 s
    PASS  lvs     12 of 12 items passed, 382 s
    OPEN  mutants 23 of 30 caught (76.7%, at least 85)

The project's own checks on that layout passed except two. The trunk width
check found a 0.15 um Metal5 taper at a via in the middle of
``clknet_leaf_14_core_clk``, a net that feeds four clock gates and two tree
buffers, where the router could not keep the rule's spacing. The ECO round
now drops the wire of every ruled net with a taper more than a row height
from its pins, and the incremental route draws it again at full width: one
net at the top and none in the partition. The IR and electromigration
script found no supply shape under 41,581 rows of the solver's current
file. The solver splits the 14-cut via stacks under the 6 um TopMetal1
straps into nodes along the cuts and lists the metal between them. Those
rows are now taken onto the vias' enclosure on that layer, and both levels
pass (top drop 0.80% and 0.85% at 1.25 times peak power, limit 1.4%).

Stricter antenna deck
---------------------

The sign-off antenna check reads the router's own figures and does not see
nets that cross a partition's edge. The kit's antenna deck was therefore
also run on the top's GDS of commit f209798 in the stricter form that
counts no diode unless it stands on the net itself (made at run time from
the kit's deck with ``sed``, as the closing notes of the sign-off command
give it, then ``klayout -b -r strict.drc -rd input=final.gds -rd
topcell=angara_dsk``). All seven rules ran in 8 minutes and reported no
item.

Ring node change and the last runs
----------------------------------

Better bench runs for the surviving mutants (``linkstop`` over all four
partitions, CAP_POST 0 in ``clamp``, a ``testmode`` run) brought the mutant
check to 27 of 30. A new run, ``shortreset``, found a design fault: a core
reset of one core cycle during a COEF_DATA write let the write run again
after the reset. The ring node's request synchronizer now leaves reset
showing the request high (commit b2d8ad8, the first RTL change after the
freeze), and both levels were rebuilt.

On the rebuilt top the trunk check failed again, on four 0.15 um Metal5
tapers, each where a trunk turned down beside the via stack of a TopMetal1
strap. Routing those nets again drew the same tapers, because the rule's
double spacing does not fit beside a stack, so the top's trunk rule now
sets only the width (twice minimum), which is the requirement. The next
whole top run (commit 3f2f2d4 and its pending change) failed one item:

::

    FAIL  electrical   27 of 28 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Timing repair after the tree had rebuffered the net between ``scan_en`` and
its port buffer and moved the SCE pin of ``u_tap.tdo`` onto it. The nets
between the ports and their buffers are now dont-touch once the port
buffers stand, and every port of both levels meets only buffers, clock
ports aside.

The following whole top run (commit 97f301e) passed every check, with the
least hold +0.014 ns on ``scan_en`` into ``u_capture.g_macro[0].held[4]``
in ``shift`` at the fast corner. The project's flat timing of both levels
read the same path at -0.001 ns, because the mean clock arrival that the
port budget counts from includes the partitions' registers there. The flow,
with both corners in one session, had read +0.089 ns and so had left it
alone. The top now repairs hold to 0.10 ns instead of 0.03 ns (232 hold
buffers in all), and its setup in the flow's reports went from +0.80 to
+0.70 ns.

.. list-table::
   :header-rows: 1

   * - whole run
     - commit
     - verdict
     - setup (ns)
     - hold (ns)
     - power (mW)
     - open or failed
   * - top, first on the new floorplan
     - b62fafa
     - OPEN
     - +0.720
     - +0.089
     - 118.51
     - mutants, record
   * - partition after the ring node change
     - 3f2f2d4
     - PASS
     - +0.827
     - +0.058
     - 26.35
     -
   * - top after the ring node change
     - 3f2f2d4
     - FAIL
     - +0.879
     - +0.105
     - 119.25
     - electrical (scan_en)
   * - top after the port nets
     - 97f301e
     - PASS
     - +0.903
     - +0.014
     - 119.11
     - flat hold -0.001 ns (own check)
   * - partition, final
     - 97f301e
     - PASS
     - +0.827
     - +0.058
     - 26.35
     -
   * - top, final
     - 2e807e1
     - PASS
     - +0.791
     - +0.077
     - 119.14
     - 

The project's own checks on the final layouts: scan shift through all 18
chains of the final netlists, four-state reset at both levels, flat timing
in every mode (setup +0.791 ns, hold +0.062 ns in ``shift`` at the fast
corner), insertion 1.98 ns at the top and 1.20 ns in a partition, trunk width at both levels, IR drop 0.81% and 0.86%
at the top against 1.4%, and the link check at both corners, all pass.

The stricter antenna deck ran again on the top GDS of commit 97f301e and
reported no item. It was not run on the final GDS of commit 2e807e1, which
adds hold buffers only.

Not run here: the top's density rules, which sign-off leaves out at a level
with black boxes.

Clean sign-off
--------------

``make clean`` and then ``make signoff`` on commit e6ec84e rebuilt both levels
from synthesis to GDS and views and ran both whole sign-off runs and the
project's own checks in 33 minutes at 8 threads:

::

    SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  record       17 of 17 items passed

The record check compared every figure with runs/signoff.csv and found them
equal, so the rebuild reproduced the recorded layouts.
