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
