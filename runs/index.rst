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
