Runs
====

Every run that decided something has a row here and a record beside this
file. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the
SDC's uncertainty, in ns. Placement figures use ideal clocks and estimated
wires.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - instances
     - area (um2)
     - record
   * - trial-place
     - dsk_adc
     - placement
     - +1.15
     - 0.00
     - -0.41 (not repaired)
     - not routed
     - not routed
     - 16,406
     - 412,234 (54%)
     - `trial placement <trial_place.rst>`_
   * - trial-place
     - angara_dsk
     - placement
     - +0.77
     - 0.00
     - -0.59 (not repaired)
     - not routed
     - not routed
     - 7,904 (4 partitions as macros)
     - 3,473,301 (57%)
     - `trial placement <trial_place.rst>`_
   * - first-route
     - dsk_adc
     - GDS and sign-off
     - +0.468
     - 0.00
     - +0.056 (fast)
     - 0
     - 0
     - 14,875 synthesized, 17,524 routed
     - 312,743 cells, die 774,277
     - `routing and sign-off <route_signoff.rst>`_
   * - first-route
     - angara_dsk
     - GDS and sign-off
     - +0.833
     - 0.00
     - +0.057 (fast)
     - 7 at global route, 0 after
     - 0
     - 4,929 synthesized, 8,671 routed
     - 137,500 cells, die 6,144,600
     - `routing and sign-off <route_signoff.rst>`_
   * - strip-route
     - angara_dsk
     - routing (flow reports)
     - +0.682 (flow)
     - 0.00
     - +0.079 (fast, flow)
     - 1,422 before, 5 after the strip and pin fixes
     - 0
     - 8,900 routed
     - die 6,187,742
     - `top closure <top_closure.rst>`_
   * - top-closure
     - angara_dsk
     - GDS and sign-off (OPEN: mutants, record)
     - +0.720
     - 0.00
     - +0.089
     - 5 at global route, 0 after
     - 0
     - 4,932 synthesized
     - 137,900 cells, die 6,187,742
     - `top closure <top_closure.rst>`_
   * - ring-node
     - dsk_adc
     - GDS and sign-off (PASS)
     - +0.827
     - 0.00
     - +0.058
     - 0
     - 0
     - 14,914 synthesized, 17,679 routed
     - 311,297 cells, die 773,932
     - `top closure <top_closure.rst>`_
   * - ring-node
     - angara_dsk
     - GDS and sign-off (FAIL: electrical)
     - +0.879
     - 0.00
     - +0.105
     - 4 at global route, 0 after
     - 0
     - 4,939 synthesized
     - 137,854 cells, die 6,186,305
     - `top closure <top_closure.rst>`_
   * - final
     - dsk_adc
     - GDS and sign-off (PASS)
     - +0.827
     - 0.00
     - +0.058
     - 0
     - 0
     - 14,914 synthesized, 17,679 routed
     - 311,297 cells, die 773,932
     - `top closure <top_closure.rst>`_
   * - final
     - angara_dsk
     - GDS and sign-off (PASS)
     - +0.791
     - 0.00
     - +0.077
     - 8 on 6 edges at global route, 0 after
     - 0
     - 4,939 synthesized, 8,925 routed
     - 138,170 cells, die 6,186,305
     - `top closure <top_closure.rst>`_
   * - resize-tree
     - angara_dsk
     - clock tree
     - -0.131
     - -0.78
     - +0.056
     - not routed
     - not routed
     - 4,939 synthesized
     - die 4,372,800
     - `top resize <top_resize.rst>`_
   * - resize-gr
     - angara_dsk
     - global route
     - +0.945 after the tree
     - 0.00
     - +0.071
     - 323 on 319 edges, 52 after repair
     - not routed
     - 4,939 synthesized
     - die 4,372,800
     - `top resize <top_resize.rst>`_
   * - resize
     - angara_dsk
     - GDS and sign-off (goals and record pending)
     - +0.584
     - 0.00
     - +0.124
     - 0
     - 0
     - 4,939 synthesized, 8,582 routed
     - 137,020 cells, die 4,372,800
     - `top resize <top_resize.rst>`_
   * - final
     - dsk_adc
     - sign-off with the outline goal (PASS)
     - +0.827
     - 0.00
     - +0.058
     - 0
     - 0
     - 14,914 synthesized, 17,679 routed
     - 311,297 cells, die 773,930
     - `top resize <top_resize.rst>`_
   * - handoff
     - angara_dsk
     - GDS, sign-off (PASS at both levels) and hand-off, layouts unchanged
     - +0.584
     - 0.00
     - +0.124
     - 0
     - 0
     - 4,939 synthesized, 8,582 routed
     - 137,020 cells, die 4,372,800
     - `hand-off views <handoff.rst>`_
   * - release-1.0
     - both
     - clean rebuild, sign-off (PASS at both levels), own checks and hand-off
     - +0.827 / +0.584
     - 0.00
     - +0.058 / +0.124
     - 0
     - 0
     - 14,914 and 4,939 synthesized, 79,302 placed
     - die 773,932 and 4,372,806
     - `release 1.0 <release.rst>`_
   * - eco1
     - angara_dsk_eco1
     - ECO on the routed 1.0 top, sign-off (PASS)
     - +0.406
     - 0.00
     - +0.123
     - 0
     - 0
     - 5,198 synthesized, 9,017 routed (499 added, 64 removed, 0 moved)
     - die 4,372,806
     - `release 1.1 ECO <eco1.rst>`_
   * - base20 (abef04e)
     - dsk_adc
     - GDS and sign-off (record failed)
     - +0.771
     - 0.00
     - +0.040 (fast)
     - 0
     - 0
     - 14,887 synthesized, 17,936 placed
     - 316,722 cells, die 773,932
     - `release 2.0 base <base20.rst>`_
   * - base20 (abef04e)
     - angara_dsk
     - GDS and sign-off (record, levels, trunk width failed)
     - +0.854
     - 0.00
     - +0.128 (fast)
     - 0
     - 0
     - 5,044 synthesized, 9,177 placed
     - 150,070 cells, die 4,372,806
     - `release 2.0 base <base20.rst>`_
   * - release-1.1
     - all three
     - clean rebuild of 1.0, ECO, sign-off (PASS at all three), own checks
       on both tops and the 1.1 hand-off
     - +0.827 / +0.584 / +0.406
     - 0.00
     - +0.058 / +0.124 / +0.123
     - 0
     - 0
     - 14,914, 4,939 and 5,198 synthesized
     - die 773,932 and 4,372,806
     - `releases <release.rst>`_
   * - release-2.0 (e4ca89b)
     - both
     - clean rebuild, sign-off (record failed on stale pending rows), own
       checks pass, hand-off stopped in the parasitics read
     - +0.771 / +0.856
     - 0.00
     - +0.040 / +0.126
     - 0
     - 0
     - 17,936 and 9,205 placed
     - die 773,932 and 4,372,806
     - `release 2.0 base <base20.rst>`_
   * - release-2.0 (0c02f02)
     - both
     - clean rebuild, sign-off (PASS at both levels), own checks, the 2.0
       hand-off
     - +0.771 / +0.856
     - 0.00
     - +0.040 / +0.126
     - 0
     - 0
     - 14,887 and 5,044 synthesized, 17,936 and 9,205 placed
     - die 773,932 and 4,372,806
     - `releases <release.rst>`_
   * - eco2 (0ba139c)
     - both, changed
     - metal-only change of the 2.0 databases, sign-off of both changed
       levels (PASS, record written)
     - +0.771 / +0.856
     - 0.00
     - +0.040 / +0.126
     - 0
     - 0
     - no cell added; 16 and 2 nets rerouted
     - die 773,932 and 4,372,806
     - `release 2.1 change <eco2.rst>`_
   * - trial-ir (6722fbb)
     - angara_dsk
     - 2.0 top rebuilt with full macro stacks, power and IR only
     - not timed
     - 
     - 
     - 0
     - not run
     - 9,205 placed
     - die 4,372,806
     - `release 2.0 base <base20.rst>`_
   * - trial160 (40c3792)
     - both
     - global route at 6.25 ns, release flow settings, partition views from
       its global-route database
     - +0.313 / +0.158
     - 0.00
     - +0.052 / +0.102
     - 0 / 1 track, then none after repair
     - not routed
     - 17,915 and 9,118 at global route
     - die 773,932 and 4,372,806
     - `trial at 160 MHz <trial160.rst>`_
   * - base30 (297e5c3)
     - both
     - full flow at 7.52 ns in place, sign-off with the 2.1 bench (bench
       items fail on the new IDs); trunk check fails on the partition's
       ``ring_clk``
     - +0.880 / +0.670
     - 0.00
     - +0.057 / +0.126
     - 0
     - 0
     - 14,914 and 5,076 synthesized
     - die 773,932 and 4,372,806
     - `3.0 base <base30.rst>`_
   * - base30 clean (1099e26)
     - both
     - clean make signoff: SIGNOFF PASS at both levels, checks and hand-off
       pass, then a bad-input case reads the hand-off before it exists
     - +0.948 / +0.817
     - 0.00
     - +0.046 / +0.121
     - 0
     - 0
     - 14,914 and 5,083 synthesized
     - die 773,932 and 4,372,806
     - `3.0 base <base30.rst>`_
   * - base30 clean (0fdcdc4)
     - both
     - clean make signoff at 7.52 ns with the ``ring_clk`` port buffer:
       SIGNOFF PASS at both levels, every project check passes
     - +0.948 / +0.817
     - 0.00
     - +0.046 / +0.121
     - 0
     - 0
     - 14,914 and 5,083 synthesized
     - die 773,932 and 4,372,806
     - `3.0 base <base30.rst>`_
   * - partition-ir (c6eb753)
     - dsk_adc
     - power and IR only, on 1.1, 2.0 and 3.0 partitions with and without
       decaps
     - not timed
     - 
     - 
     - not read
     - not run
     - 
     - die 773,932
     - `partition static drop <partition_ir.rst>`_
   * - base-625 (203ec3b)
     - dsk_adc
     - sign-off timing at 6.25 ns
     - +0.317 (global route +0.309)
     - 0.00
     - +0.064
     - 0
     - 0
     - 3.0 base RTL
     - die 773,932
     - `closure at 6.25 ns <closure160.rst>`_
   * - base-625 (203ec3b)
     - angara_dsk
     - sign-off timing at 6.25 ns
     - +0.124 (global route +0.164)
     - 0.00
     - +0.127
     - 0
     - 0
     - 3.0 base RTL
     - die 4,372,806
     - `closure at 6.25 ns <closure160.rst>`_
   * - clocks (0c5a4ce)
     - dsk_adc
     - sign-off timing at 6.25 and 7.52 ns
     - +0.400 at 6.25, +0.872 at 7.52
     - 0.00
     - +0.065
     - 0
     - 0
     - 3.0 base RTL
     - die 773,932
     - `closure at 6.25 ns <closure160.rst>`_
   * - clocks (0c5a4ce)
     - angara_dsk
     - sign-off timing at 6.25 and 7.52 ns
     - +0.378 at 6.25, +1.257 at 7.52
     - 0.00
     - +0.133
     - 0
     - 0
     - 3.0 base RTL
     - die 4,372,806
     - `closure at 6.25 ns <closure160.rst>`_
   * - macro-supply (82fcc11)
     - angara_dsk
     - power and IR at 6.25 ns on a 7.52 ns layout with the new grid
     - not timed
     - 
     - 
     - 
     - 0
     - 
     - die 4,372,806
     - `macro supply at 160 MHz <macro_supply160.rst>`_
   * - release 3.0 (e3065f6)
     - both, two grades
     - clean make signoff, SIGNOFF PASS at all four configurations
     - +0.370 / +0.364 at 6.25, +0.823 / +1.596 at 7.52
     - 0.00
     - +0.043 / +0.129
     - 0
     - 0
     - 18,937 and 9,371 placed
     - die 773,932 and 4,372,806
     - `releases <release.rst>`_
   * - power window (e3065f6 layout, windows of 650785a)
     - both, two grades
     - power and IR over the peak window and after the commit
     - not timed
     - 
     - 
     - 
     - 0
     - 
     - die 773,932 and 4,372,806
     - `power over the peak window <power_window.rst>`_
   * - power tables (e3065f6)
     - both, two grades
     - power by unit and class, idle registers
     - not timed
     - 
     - 
     - 
     - 0
     - 
     - 
     - `power by unit and class <power_units.rst>`_
   * - trial160 (3dcd26a to 3cad628)
     - both
     - power trial candidates through the final stage at 6.25 ns
     - see record
     - 0.00
     - see record
     - 0
     - 
     - 
     - die 773,932 and 4,372,806
     - `power-recovery trial at 160 MHz <trial_power160.rst>`_
   * - peak window (c0b0a85 layout, bench and windows of d011302)
     - both, two grades
     - power, LVS and IR in the second calibration; top IR fails at 160 MHz
     - not timed
     - 
     - 
     - 
     - 0
     - 
     - die 773,932 and 4,372,806
     - `power at the peak workload <power_peak.rst>`_
   * - macro-supply-model (c0b0a85)
     - angara_dsk
     - capture macro wiring from the kit's GDS, 160 MHz power and IR
     - not timed
     - 
     - 
     - 
     - 0
     - 
     - die 4,372,806
     - `capture macro supply wiring model <macro_supply_model.rst>`_
   * - grid-peak160 (c0b0a85 layout, grid of this record)
     - angara_dsk
     - top rebuilt from the floorplan, power and IR after the commit at 6.25 ns, sign-off DRC
     - +0.403 (flow)
     - 0.00
     - +0.142 (fast, flow)
     - 
     - 0
     - 
     - die 4,372,806
     - `top grid for the peak at 160 MHz <grid_peak160.rst>`_
   * - release 3.1 (b860432)
     - both, two grades
     - sign-off, SIGNOFF PASS at all four configurations
     - +0.370 / +0.356 (160 MHz)
     - 0.00
     - +0.043 / +0.113 (fast)
     - 0
     - 0
     - 18,937 and 9,472 placed (85,220 in all)
     - die 773,932 and 4,372,806
     - `releases <release.rst>`_
