Release 2.1: the metal-only change
==================================

Release 2.1 adds the partition's FIFO_OVERFLOW flag and new revision values
as a change of Metal1 to Metal3 on the routed 2.0 databases (Angara-DSK
specification, section Release 2.1). This record covers the change of both
levels and what failed on the way. The branch, path and connection figures
come from the edit and route stages (``build/<level>_eco2/reports/``), which
repeat exactly, and the sign-off figures from the clean release run
(runs/release.rst).

.. image:: dsk_adc_eco2_change.png
   :alt: partition around cluster c13 and the link FIFO, new wire in red and removed wire in blue over the 2.0 routing
   :width: 600

The picture (``make eco2-pictures``, scripts/eco_picture.py) shows the
partition from x 220 to 430 um and y 340 to 500 um: the shapes that the 2.1
GDS adds to the 2.0 GDS in red and those it removes in blue, over the
routing layers in grey. Cluster ``c13`` sits at the right, the FIFO's
``error`` and ``draining`` registers at the upper left, the register block
and the read mux at the lower middle. The top's two windows
(``angara_dsk_eco2_change_regs.png``, ``angara_dsk_eco2_change_tap.png``)
each show one revision pair, with the tie-low cell's stub in blue and the
tie-high cell's new wire in red.

Spares and connections
----------------------

The edit stage found cluster ``c13`` as the one nearest
``u_regs.fifo_error_flag`` (120 um) and took, by master, the first free
cell of each: ``spare_c13_flop_0`` (``sdfrbp_2``), ``spare_c13_and2_0``,
``spare_c13_or2_0``, ``spare_c13_mux2_0``, ``spare_c13_a21oi_0`` and
``spare_c13_inv_0``. It made 21 connections and cut 17 pins, 13 of them
from three tie nets, and equivalence then passed on the edited netlist
against the patched RTL before routing (EQUIVALENT, the spare flop paired
with ``u_regs.fifo_overflow_flag`` by function, in 6 s). The same check on
the unedited 2.0 netlist against the patched RTL fails, as it must.

Each new branch, with the metal that the route stage added (the stubs and
tie branches it removed are counted apart):

.. list-table::
   :header-rows: 1

   * - net
     - what it gained
     - added, Metal2 / Metal3 (um)
   * - ``u_link_fifo.error``
     - the AND's A, from the FIFO register's pin
     - 35.6 / 140.9
   * - ``u_link_fifo.draining``
     - the AND's B
     - 58.6 / 167.2
   * - ``_12111_`` (not clear)
     - the MUX's S
     - 45.4 / 34.3
   * - ``_00612_`` (STATUS selected)
     - the A21OI's A1
     - 72.8 / 40.4
   * - ``net1591`` (core reset)
     - the flop's RESET_B
     - 47.8 / 94.8
   * - ``_00637_``
     - the inverter's A in place of ``_12791_`` A2
     - 53.3 / 70.7
   * - ``status_bit2_terms_n``
     - new: the A21OI's Y to ``_12791_`` A2
     - 50.2 / 67.0
   * - ``u_regs.fifo_overflow_flag``, ``fifo_overflow_set``, ``_hold``,
       ``_next``, ``status_bit2_terms``
     - new, inside the cluster
     - 26.3 / 22.4 together
   * - ``spare_c13_low_0``
     - re-routed: its remaining wire lay over the flop's D and RESET_B
     - 6.9 / 7.1 (12 shapes removed)
   * - ``u_regs.u_revision.g_bit[0].low``
     - the tie-high cell as its driver
     - 2.7 / 16.5 (3 stub shapes removed)

No branch uses Metal4 or above, and no shape of Via3 or above changed at
either level. Every existing net kept every shape it had after the edit
stage. At the top the two revision nets gained 1.0 / 7.9 um
(``u_regs.u_revision``) and 5.2 / 14.6 um (``u_tap.u_revision``). The
partition's LEF came out equal to 2.0's.

Timing through the new logic
----------------------------

From the route stage's report of the worst paths through each new cell
(``reports/eco2_paths.rpt``), in the sign-off's modes:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - ``u_ring_node.xfer_addr[4]`` through the STATUS decode and not clear
       to the flag's D
     - +3.18 ns (max delay 7.52)
     - 
   * - the FIFO's ``error`` and ``draining`` to the flag's D
     - +5.61 ns
     - +0.38 ns
   * - the flag to itself through the OR and the MUX
     - 
     - +0.32 ns
   * - the flag to ``u_ring_node.answer_rdata[2]``
     - +5.88 ns
     - +0.36 ns
   * - ``xfer_addr[4]`` through the new A21OI to ``answer_rdata[2]``
     - +3.74 ns
     - 

The STATUS decode NOR4 ``_12765_`` now drives four loads with 113 um of new
wire, and its edge at the slow corner is 1.32 ns, within the library's
2.51 ns limit. No repair was needed, so the allowance in the goals went
unused.

Sign-off against 2.0
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0
     - 2.1
   * - partition setup, hold (sign-off, worst mode)
     - +0.771, +0.040 ns
     - +0.771, +0.040 ns
   * - top setup, hold
     - +0.856, +0.126 ns
     - +0.856, +0.126 ns
   * - power at the peak workload, partition and block
     - 26.30, 119.14 mW
     - 26.30, 119.14 mW
   * - static drop at the workload, partition and top (sign-off)
     - 0.11%, 0.68%
     - 0.11%, 0.68%
   * - signal wire, partition and top
     - 668,134 and 937,038 um
     - 669,115 and 937,042 um
   * - frozen figures, partition (goal)
     - 
     - 0 cells added, removed, moved or resized (0); 16 nets rerouted (22)
   * - frozen figures, top (goal)
     - 
     - 0 cells added, removed, moved or resized (0); 2 nets rerouted (4)

Both changed levels passed every check of the sign-off with the frozen
table keeping ``base_layers``, ``ports``, ``pins``, ``pin_order``,
``outline`` and ``clock_tree``, and ``layers`` from Via3 to TopMetal2.
The sign-off counts 16 and 2 rerouted nets where the specification counted
17 and 4 edited ones: the tie-high cells' former nets carry no wire before
or after. The partition's drop at 1.25 times peak power and the EM figures
of both levels are in runs/release.rst with the project's IR and EM check.

The 2.0 base
------------

eco/base20.digest was written by scripts/gds_digest.py from a clean rebuild
of the 2.0 release commit 0c02f02, since the GDS of the 2.0 release run was
not kept: 35 layer rows for the partition and 43 for the top, each the
SHA-256 of the flattened shapes merged in fixed 100 um tiles. Both clean
runs of 2.1 rebuilt 2.0 and matched it on every layer. On the release run's
build, with the partition's GDS replaced by a copy in which one Metal4
shape had moved by 10 nm, ``make build/eco2/base20.ok`` stopped with exit
status 2 before any change ran::

    DIFF dsk_adc Metal4.drawing 50/0: 9511 6d6e630da043 in the digest file, 9511 ea4e760a6760 in the GDS
    FAIL gds_digest: 1 layers of dsk_adc differ from eco/base20.digest
    DIFF angara_dsk Metal4.drawing 50/0: 53607 0dfe2302e74a in the digest file, 53607 0cab28a1d8da in the GDS
    FAIL gds_digest: 1 layers of angara_dsk differ from eco/base20.digest

The top, whose GDS make rebuilt with the moved partition inside, failed on
Metal4 as well. ``make base-digest-case`` repeats the partition's part of
this on a copy.

What failed on the way
----------------------

* With every net but the edited ones held and the edited nets free, the
  router drew the FIFO ``error`` branch on Metal4 and Metal5, and re-routed
  a tie net that had lost a pin, with new Via3 and Metal4 shapes. The layer
  range of the edited nets (``set_net_routing -layers Metal2-Metal3``) keeps
  new wire low, but a net with wire above Metal3 is then routed anew on the
  allowed layers: the top's ``u_regs`` revision net, whose 190 um run from
  the tie pair to its register uses Metal4, lost 4 Metal4 shapes and 4 Via3
  cuts in a trial. Such a net now takes no layer range, and the stage's own
  comparison refuses any frozen shape.
* An existing net split into its Metal1-to-Metal3 part and a held rest
  touched the held part at each cut via, which the router saw as a short
  and mended by moving the kept Metal3 off the via, opening the net. The
  stage now holds such a net whole and routes a temporary net from its
  driver's pin to the new loads, joining the two wires afterwards.
* A tie net pruned to the loads it kept still ran Metal2 over the spare
  flop's D and RESET_B, which then had no access point (DRT-0073). Tie nets
  whose wire lies on Metal1 to Metal3 are left to the router.
* Pruning dead ends first counted a min-area patch as joined only where a
  via's centre lay inside it, and removed a Metal4 patch of ``error``; the
  route stage's check stopped the run. A patch now counts as joined within
  half a micron. On the 2.0 database the pruning removes nothing from any
  net.
* A revision bit moved to the tie-high cell first left the tie-low cell with
  no connection. The sign-off's frozen check counted that cell as removed
  (``cells_removed`` 1 in the partition, 2 at the top) although the DEF held
  every instance in place. The tie-low cell now takes the tie-high cell's
  former one-pin net, as the unused cell of each pair had in 2.0.
* Not checked: density rules at the top (black boxes, as in 2.0); the
  same-cycle flag cases run only on the partition's own bench, which the
  sign-off runs under coverage and mutants, not under its bench check or in
  CI.
