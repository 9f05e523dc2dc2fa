Trial at 160 MHz
================

Release 3.0 adds a 160 MHz speed grade, with the core and link clocks at
6.25 ns instead of 7.52 ns. We took both levels of the 3.0 base RTL
through synthesis, floorplan, power grid, placement, clock tree and global
route at 6.25 ns, with the release flow's settings, floorplan, spares and
decaps left as they are. Only the period changed: the constraints take it
from ``CORE_PERIOD_NS``, and the setup uncertainty, the crossing bounds,
the top's reset bound and the partition's pin budgets follow it. The
specification's external budgets (link 3.4 ns, east outputs 3.0 ns,
``step_fire`` 4.1 ns, ring 18 ns) and the 25 MHz clocks stay as they are.

The run was ``make trial160`` and ``make trial160-power`` on commit
40c3792, with 8 threads, into ``build/trial160``. The same targets with
``TRIAL=build/trial133 TRIAL_PERIOD_NS=7.52`` gave the comparison at
7.52 ns from the same commit and stage. The route stage stops after global
route (``FLOW_GLOBAL_ROUTE_ONLY``), after its repair and incremental
route and before antennas, decaps and detailed routing, so every figure
here comes from estimated wires. The top reads partition timing views
written from the partition's global-route database with wires estimated
from its global routes, one corner a session (``FLOW_ABSTRACT_STAGE``).
The estimate uses the same wire values at every corner, where the release
scales extracted capacitance by corner.

.. image:: dsk_adc_trial160_place.png
   :alt: placed partition at 6.25 ns, delay-line macros at the west end
   :width: 600

.. image:: angara_dsk_trial160_place.png
   :alt: placed top at 6.25 ns, partitions in the west column and macros on the east side
   :width: 300

Synthesis at 6.25 ns gave 14,910 partition cells (14,916 at 7.52 ns) and
5,136 top cells (5,061), and synthesis estimated both clocks met with
0.02 and 0.04 ns to spare. At global route the partition holds 17,915
instances at 57% utilization and the top 9,118, against 17,828 and 9,150 at
7.52 ns. The pictures are of the placement (``3_place.def``).

Timing by mode
--------------

Slack is from ``flow/scripts/trial_report.tcl`` on the global-route
database, one mode and corner a session, with the mode's own constraints
and propagated clocks. Setup is at the slow corner and hold at the fast
one. TNS is 0.00 in every row.

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup WNS at 7.52 ns
     - setup WNS at 6.25 ns
     - hold WNS at 7.52 ns
     - hold WNS at 6.25 ns
   * - ``dsk_adc``, ``func``
     - +0.910
     - +0.313
     - +0.044
     - +0.052
   * - ``dsk_adc``, ``mbist``
     - +0.910
     - +0.313
     - +0.044
     - +0.052
   * - ``dsk_adc``, ``shift``
     - +7.023
     - +6.683
     - +0.045
     - +0.054
   * - ``angara_dsk``, ``func``
     - +0.945
     - +0.158
     - +0.102
     - +0.102
   * - ``angara_dsk``, ``mbist``
     - +0.945
     - +0.158
     - +0.102
     - +0.102
   * - ``angara_dsk``, ``shift``
     - +2.068
     - +1.933
     - +0.102
     - +0.102

``mbist`` reads the same constraints as ``func`` (the files differ only in
their title line), so its figures are the same. The worst hold path of the
partition is the ``load_valid`` input into its pin register, and of the
top the capture buffer's write data into the south capture macro.

At 7.52 ns the same stage read +0.910 and +0.945 ns, where the 2.1
sign-off read +0.771 and +0.856 ns on the routed layouts, so sign-off came
out 0.14 and 0.09 ns below this stage. If the same offsets hold at
6.25 ns, sign-off would read about +0.17 ns in the partition and +0.07 ns
at the top (an estimate, not a run).

Global route
------------

The partition's first global route overflowed 118 tracks on 95 gcell
edges (66 on 63 at 7.52 ns), and one extra iteration cleared it. The top's
overflowed 12,260 tracks on 3,870 edges (8,408 on 2,921) and ended with 1
track on one Metal2 edge at (1,310, 1,966) um, near the corridor's east
side, where 7.52 ns ended with none. After repair the partition's
incremental route printed no overflow, and the top's stored no new
congestion marker. The global routes' wire grew from 953,053 to 958,390 um
in the partition and from 1,127,120 to 1,198,086 um at the top.

Worst path by class
-------------------

Each path end goes to the first class whose pattern takes it, in the order
of the table. Levels count the cells between the launching and capturing
register, and wire is the sum of driver-to-load distances along the path.
Slack is setup in ``func`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - class
     - 7.52 ns
     - 6.25 ns
     - levels, wire (um)
     - what limits it
   * - partition: SRAM read into its register
     - +1.535
     - +0.313
     - 0, 21
     - macro access 5.38 ns with derate, setup 0.32, uncertainty 0.19, and the
       read register clocked 0.11 ns before the macro
   * - partition: at-speed BIST compare
     - +3.266
     - +2.681
     - 8, 652
     - compare of both read registers against the expected bit
   * - partition: FIR
     - +1.101
     - +0.358
     - 31, 297
     - logic depth of the product-to-pair-sum adder
   * - partition: link inputs
     - +0.910
     - +0.315
     - 5, 39
     - the 3.74 ns budget and 1.24 ns of hold padding (two delay gates) that
       the link tree's insertion calls for
   * - partition: pin inputs
     - +1.184
     - +0.952
     - 1, 1,185
     - 4.32 ns budget on ``scan_in`` and the wire to its first flop
   * - partition: pin outputs
     - +0.955
     - +0.511
     - 2, 741
     - 4.32 ns budget on ``scan_out`` and the wire from the last flop
   * - partition: core reset recovery
     - +1.677
     - +0.927
     - 10, 1,232
     - 2.49 ns budget and the reset's buffer tree to every register
   * - partition: clock gating
     - +2.922
     - +1.810
     - 13, 379
     - FIFO entry enable from the read pointer's synchronizer
   * - partition: crossings (``set_max_delay``)
     - +1.725
     - +1.037
     - 8, 982
     - core reset into the link reset synchronizer, bounded to one period
   * - top: SRAM read into its register
     - +1.120
     - +0.158
     - 0, 16
     - capture macro access 5.56 ns with derate, setup 0.32, uncertainty 0.19,
       and the read register, behind its read clock gate, clocked 0.09 ns
       before the macro
   * - top: at-speed BIST compare
     - +1.266
     - +0.327
     - 14, 1,714
     - the expected bit fans out across both coefficient macros through 2.1 ns
       of buffers before the compare
   * - top: delay solver
     - +0.945
     - +0.284
     - 28, 1,204
     - state decode into the channel sums
   * - top: link inputs
     - +2.881
     - +1.599
     - 1, 21
     - 3.4 ns budget into the partition pin, whose view asks 0.96 ns of setup
   * - top: east outputs
     - +2.532
     - +1.162
     - 3, 340
     - 3.0 ns budget after the port register
   * - top: north ``step_fire``
     - +1.689
     - +0.681
     - 3, 1,300
     - 4.1 ns budget and 1.3 mm from its register to the north pin
   * - top: partition pins, into the partitions
     - +1.401
     - +0.645
     - 2, 3,004
     - ``scan_in`` from the south edge to ``u_adc0`` against the 2.49 ns pin
       budget
   * - top: partition pins, out of the partitions
     - +1.632
     - +0.725
     - 5, 2,657
     - ``scan_out`` from ``u_adc0`` to the south edge
   * - top: reset recovery
     - +3.536
     - +3.032
     - 7, 740
     - the synchronized reset into the solver
   * - top: clock gating
     - +1.466
     - +1.610
     - 6, 1,463
     - solver busy into a sum gate's enable
   * - top: crossings (``set_max_delay``)
     - +3.322
     - +3.256
     - 2, 3,103
     - scan lockup latch into the TAP's ``tdo``

Nothing fails at this stage. The period lost 1.27 ns, and the classes that
were bound by a fixed delay lost about that much (the SRAM reads, 1.22 and
0.96 ns), while logic that synthesis could rebuild lost less (the FIR, the
solver and the BIST compares lost 0.6 to 0.9 ns).

From the FIR path::

    g_channel[0].u_fir.product[3][0]$_DFF_P_/Q to g_channel[0].u_fir.pair_sum[1][23]$_DFF_P_/D
    6.49 data arrival time, 6.85 data required time, 0.36 slack (MET), 31 levels

From the top's SRAM read::

    1.90 ^ u_capture.g_macro[0].u_sram.u_macro/A_CLK
    7.46 ^ u_capture.g_macro[0].u_sram.u_macro/A_DOUT[37]
    8.06 ^ u_capture.g_macro[0].held[37]$_DFF_P_/CLK
    -0.19 clock uncertainty, -0.32 library setup time, 0.16 slack (MET)

Power
-----

The workload bench (``+test=workload +period_ns=6.25``) ran on both
levels' global-route netlists with the kit's cell and SRAM models and no
delays, and passed (15,916 cycles with all eight lanes valid, against
13,428 at 7.52 ns in about the same 100 us of measurement). ``flow/scripts/trial_power.tcl`` then
read its VCD into each level at the typical corner with wires estimated
from the global routes. Every net was annotated. The partition's timing view
carries no power, so each partition copy was read from its own scope.

.. list-table::
   :header-rows: 1

   * - part (mW, whole run)
     - 7.52 ns
     - 6.25 ns
     - ratio
   * - ``u_adc0``, ``u_adc1``, ``u_adc2``, ``u_adc3``
     - 21.0, 19.9, 20.9, 21.1
     - 25.9, 24.3, 25.8, 26.0
     - 1.23
   * - top's own cells and macros
     - 13.0 (macros 7.0)
     - 19.0 (macros 11.8)
     - 1.46
   * - whole chip
     - 95.9
     - 121.0
     - 1.26

This method reads lower than sign-off: at 7.52 ns the 2.1 sign-off gave
26.30 mW a partition and 119.14 mW in all on the routed layouts. Scaled by
the ratios above, sign-off at 6.25 ns would give about 32.3 mW a partition
and 150 mW in all (estimates). The capture macros' power rose 1.68 times,
more than the clock's 1.20, which we have not explained.

Static drop and EM, first estimate
----------------------------------

We did not route or analyse the grid at 6.25 ns. The estimate scales the
2.1 sign-off figures at 1.25 times peak power (the 2.1 hand-off's IR
reports, and Release 2.0 base, section Macro supply) by the power ratios
above. That rests on the grid and floorplan being those of 2.1, on a
static drop and a supply current that are linear in the power drawn, and
on the current keeping its share between cells, macros and partitions.
The last holds only roughly, since the top's own power rose more than the
partitions'.

.. list-table::
   :header-rows: 1

   * - at 1.25 times peak power
     - 2.1 sign-off
     - 6.25 ns (estimate)
     - limit
   * - top drop, VDD / VSS
     - 0.754%, 0.852%
     - 0.95%, 1.08%
     - 1.4%
   * - partition drop, VDD / VSS
     - 0.137%, 0.120%
     - 0.17%, 0.15%
     - 0.6%
   * - south capture macro ``VSS!``, share of the 35% allowance
     - 0.706
     - 0.89 by the chip's ratio, 1.19 by the capture macros' own
     - 1
   * - top Via4 at the north VSS taps
     - 0.540
     - 0.68
     - 1
   * - top Metal1 rail
     - 0.519
     - 0.66
     - 1
   * - partition Metal1 rail
     - 0.362
     - 0.45
     - 1

The drops stay inside their limits. The south capture macro's ``VSS!`` pin
may exceed its EM allowance, because its own current rises with the capture
macros' power.

What failed or went unchecked
-----------------------------

- The sign-off's early run at 6.25 ns (``signoff run signoff/dsk_adc.toml
  --early build/trial160/dsk_adc/3_place.def -D core_period_ns=6.25``)
  failed ``uncertainty/func`` and ``uncertainty/mbist``: 0.1875 ns against
  the limits file's 0.2256 ns, which is 3% of 7.52 ns. Port budgets, now
  shares of the period, passed. The limits and the design descriptions
  (``period_ns`` and ``target_ns`` 7.52) still name only the 133 MHz grade,
  and the bench's period for the sign-off's runs comes from them.
- No detailed routing, extraction, sign-off timing, IR or EM analysis ran
  at 6.25 ns, and the partition views for the top are from estimated wires.
- The 1.68 times rise of the capture macros' power is not explained.

Run times, on 8 threads: partition to global route 34 s, each partition
view 2 s, top to global route with the other views 43 s, timing reports and
pictures 11 s, the workload on the netlists 32 s, and power 5 min for the
top and about 3 min for each partition copy (18 min in all).

Fixes
-----

No class fails at global route, so nothing here is needed yet. Sign-off
took 0.09 to 0.14 ns off this stage at 7.52 ns, so these classes, with
the least margin, would fail first, and each calls for its own fix:

- Top and partition SRAM reads (+0.158, +0.313 ns): the read register
  already sits at the macro pins, and the access time is fixed, so the
  margin comes from skew. Clock the read registers later than the macros, by
  taking the macro's branch off earlier in the tree or delaying the
  register's leaf, instead of the 0.09 and 0.11 ns that they now arrive early.
- Top BIST compare (+0.327 ns, 1.7 mm): a BIST compare register beside each
  coefficient macro's read register, so that the compare stays local and
  only a fail bit crosses the column.
- Delay solver (+0.284 ns, 28 levels) and FIR (+0.358 ns, 31 levels):
  move logic between existing stages, taking the state decode into the
  solver's state register and the first adder stage into the FIR's product
  stage.
- Partition link inputs (+0.315 ns): skew. A shorter link tree to the pin
  registers needs less hold padding, and the padding is what takes the
  setup margin.
- Top ``step_fire`` and the partition scan pins (+0.68, +0.645 ns):
  floorplan. The ``step_fire`` register belongs beside the north pin, and
  the scan pins beside the partition column.
