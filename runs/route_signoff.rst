Routing and the first sign-off runs
===================================

Flow at commit 02862a0 and later (clock trunks c30e659, ring reset 341d663,
BIST data bits cee1e39, GDS rule 045fd29); sign-off of both levels on commit
2e5762e with ``signoff run -j 8``.

Both levels were taken from placement through the clock tree, routing, an
ECO round, fill and GDS. After the tree the flow repairs setup and hold in
three constraint sets at once (``func``, ``shift`` and the link inputs
referenced to the port clock) at the slow and fast corners, with 0.10 ns of
hold margin into the SRAMs. Routing uses Metal2 to Metal5 for signals and
ends with no router violation and no antenna fault at either level.

.. image:: dsk_adc_route.png

The partition's sign-off run passed every check (``SIGNOFF PASS dsk_adc: 29
passed``). Its figures, kept in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - figure
     - dsk_adc
     - angara_dsk
   * - setup slack, every mode, slow corner (ns)
     - +0.468
     - +0.833
   * - hold slack, every mode and corner (ns)
     - +0.056
     - +0.057
   * - power at the peak workload (mW)
     - 26.1
     - 118.35
   * - synthesized cells
     - 14,875
     - 4,929
   * - cell area (um2)
     - 312,743
     - 137,500
   * - static drop at the workload's power
     - pass (limit 0.48%)
     - 1.68% VDD, 1.72% VSS (limit 1.12%)
   * - DRC, LVS
     - pass, pass
     - pass, pass

The first partition run failed drc and lvs with 242,555 database shapes
missing from the GDS. The final DEF was declared as a rule without a recipe,
so make kept a GDS older than the DEF. The ECO stage's outputs are now one
grouped target, and the next run passed both decks.

The top's run failed five checks:

* ``ir``: ``drop/VDD: 1.6755 % (at most 1.12), 20.1 mV at u_adc2``. The
  taps sit on the north and south edges of a 3 mm die, and the current
  reaches the middle partition through TopMetal1 straps of 2.2 um. The top's
  TopMetal1 straps are now 6.0 um and its TopMetal2 straps 10.0 um. The
  project's own electromigration check of that run passes (worst TopVia2 at
  0.64 of its allowance, worst TopMetal2 strap at 0.56).
* ``electrical``: ``101 ports meet logic with no buffer or pad between:
  link0_data[0] ...``. The partitions stood flush with the west edge, so no
  row was left for the link input buffers. A strip of 20 sites now lies
  west of the column, and every input gets a buffer.
* ``crossings``: scan chains of a partition started on a link flop, which
  the partition's timing view shows as a link-clock input behind a
  core-clock port, and a TAP status synchronizer's first stage fed a lockup
  latch. Chains now start and end on core flops, and no first stage stands
  where a chain changes clock. The reset entry named the synchronized reset
  stages, which are core registers, and no longer does.
* ``constrained``: in ``shift`` the link and ring clock ports had no input
  delay and the partitions' ring clock pins no clock. The tester holds those
  ports low in scan mode, which ``shift`` now states by case analysis.
* ``mutants``: 23 of 30 caught (76.7%, at least 85%). The survivors are in
  signoff/pending and need better tests.

After these fixes the partition's whole run passed again on its rebuilt
layout (setup +0.959 ns, hold +0.054 ns, 26.2 mW; commit 29368b1), and
runs/signoff.csv was renewed from it. A partial run of the top (ir,
electrical, constrained, slack, clocks, power, crossings) then passed ir
(within 1.12%), electrical and constrained, with setup +0.579 ns, hold
+0.060 ns and 118.9 mW. crossings still failed on a TAP status synchronizer's
first stage ahead of a lockup latch, because the database keeps a bus bit's
brackets escaped and the first-stage patterns missed that form (mended in
commit 549b467, not yet measured). No whole run of the top was made on the
mended layout, so the top has no row in runs/signoff.csv.

Not run here: the top's density rules, the stricter antenna deck, and the
own IR and electromigration check on the widened top grid.
