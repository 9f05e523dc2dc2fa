Angara-DSK specification
========================

Angara-DSK lines up the eight channels of four dual-channel 12-bit ADCs, so
that samples taken at one instant leave the east edge in one 96-bit word.
Each ADC sends two samples per cycle of its forwarded link clock into a
partition. The partition moves them into the core clock, finds the injected
reference step on each channel, and delays each channel by whole samples in
an SRAM delay line and by a fraction of a sample in a FIR filter. The top
averages the step timestamps, works out each ADC's delay against the
reference ADC and loads the partitions.

The block is built in IHP SG13G2 for a 133 MHz core clock (7.52 ns). It is a
top, ``angara_dsk``, that holds four copies of one hardened partition,
``dsk_adc``, placed as ``u_adc0`` to ``u_adc3`` from north to south. What is
seen at the ports and in the registers is given in Angara-DSK interface.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - module
     - job
   * - ``dsk_adc``
     - ``dsk_link_fifo``
     - link word registered at the pins, 16-entry asynchronous FIFO into
       ``core_clk`` with 5-bit Gray pointers
   * - ``dsk_adc``
     - ``dsk_timestamper`` (one per channel)
     - first threshold crossing in the search window, interpolated to 1/64
       sample by a six-step divider, marker on the crossing sample
   * - ``dsk_adc``
     - ``dsk_delay_line`` (one per channel)
     - 0 to 255 samples in one two-port 256x16 macro, with a register bypass
       for D = 0
   * - ``dsk_adc``
     - ``dsk_fir`` (one per channel)
     - FIR_TAPS taps, two-stage multipliers, two-stage adder tree, rounding
       and saturation to 12 bits
   * - ``dsk_adc``
     - ``dsk_ring_node``, ``dsk_adc_regs``, ``dsk_adc_bist``
     - the partition's registers on the ring, BIST access to both macros
       with local compare
   * - ``angara_dsk``
     - ``dsk_solver``
     - averages 16 firings per ADC, computes and clamps the delays, reads
       the coefficient rows and loads the partitions
   * - ``angara_dsk``
     - ``dsk_coef_table``
     - 64 phases of up to 8 taps in two single-port 64x64 macros
   * - ``angara_dsk``
     - ``dsk_capture``
     - 256 east-port words around the step in two single-port 256x48 macros
   * - ``angara_dsk``
     - ``dsk_step_seq``
     - ``step_fire`` and ``step_arm`` for the 16 firings
   * - ``angara_dsk``
     - ``dsk_mbist``, ``dsk_tap``
     - March C- on all 12 macros, started and read through the TAP
   * - ``angara_dsk``
     - ``dsk_ring_node``, ``dsk_ring_exit``
     - ring entry and exit and the top's registers

Macros, clock gates, clock multiplexers and synchronizers are used only
through the wrappers ``sram_2p_256x16``, ``sram_1p_64x64``,
``sram_1p_256x48``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and
``reset_sync``.

The only sizing parameter is ``FIR_TAPS`` in ``dsk_adc``. It is planned at 6
and the accepted range is 4 to 8. We fix it once after the first synthesis
and never override it at an instance, so all four partitions stay one
hardened view.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock (port and SDC name)
     - ``func``
     - ``mbist``
     - ``shift``
     - reaches
   * - ``core_clk``
     - 7.52 ns
     - 7.52 ns
     - 40 ns
     - all core registers and macros, and the other domains in
       ``test_mode``
   * - ``link0_clk`` to ``link3_clk`` (``link_clk`` in the partition)
     - 7.52 ns
     - 7.52 ns
     - replaced by ``core_clk``
     - FIFO write side and the link pin registers
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - replaced by ``core_clk``
     - ring nodes
   * - ``tck``
     - 40 ns
     - 40 ns
     - replaced by ``core_clk``
     - TAP

Each mode has its own SDC. ``func`` and ``mbist`` set ``test_mode`` and
``scan_en`` to 0 by case analysis. ``shift`` sets only ``test_mode`` to 1 and
leaves ``scan_en`` free, so one 40 ns analysis times both the shift and the
capture cycles, including the paths between domains that share
``core_clk`` in test mode. The link clocks run at the core frequency at an
unknown, slowly changing phase. We time them as asynchronous to the core
and to each other, and each crossing goes through ``sync_2ff`` or the
FIFO's Gray pointers.

Setup uncertainty is 3% of each period (0.226 ns at 7.52 ns, 1.2 ns at
40 ns) and hold uncertainty is 50 ps, with 5% OCV. Setup is closed at the
slow corner (1.08 V, 125 C) and hold at both the slow and the fast corner.

Port budgets count from the mean arrival of the port's clock at the level's
registers (``at_mean_arrival`` in the SDC), so the insertion delay of the
block's tree does not enter them. Port registers must stay within
300 ps of that mean. For the east outputs this leaves
7.52 - 3.0 - 0.226 = 4.29 ns for the port register's clock-to-output and
the wire to the pin.

The link inputs need more care, because the same reference hides the link
tree. The ADC side may change ``linkN_data`` anywhere from 0 to 3.4 ns
after the ``linkN_clk`` edge at the port, while the pin registers see that
edge only after the link tree's insertion, which may be up to 2.7 ns. A
path without padding would then fail hold by about the insertion delay. We
check the link inputs separately with clock and data both referenced to the
ports, at both corners, and the flow repairs hold on the link inputs after
the clock tree is built. Setup has room for the padding because the capture
edge moves by the same insertion. Of the period, 7.52 - 3.4 - 0.226 =
3.89 ns remain for the register's setup and for the difference between the
padded input path and the tree.

Resets
------

``core_rst_n`` is synchronized once at the top by ``reset_sync`` and reaches
the partitions through the same number of register stages, so all four
partitions leave reset in the same cycle and the lanes keep one latency.
Inside each partition a ``reset_sync`` on ``link_clk`` resets the FIFO write
side from the same core reset. The link domains have no reset of their own,
so the two FIFO pointers always restart together. A core
reset alone clears the datapath, the calibration and capture state and the
loaded delays, and leaves the macro contents, the coefficient table, the
ring nodes and the TAP alone. Because the FIFO crossing can come back one
cycle different, a calibration must follow every core reset.

``ring_rst_n`` alone resets only the ring nodes. The registers that a node
hands to the core (address, data and direction) have no reset and change
only while request and acknowledge are both low. A ring reset in the middle
of a write therefore lands that write once or not at all, and never writes
a cleared address. A half-received frame is dropped. The ring host drives
``ring_rst_n`` on ``ring_clk``, so the nodes take it without a synchronizer
and accept a frame in the first cycle after the reset ends.

A core reset under a ring access is handled from both sides. The core half
of each handshake accepts a request only after it has seen the request low
once since its own reset, so a request that was already high when the core
came out of reset is not executed a second time. The request synchronizer
leaves reset showing the request high, because a reset of one or two core
cycles can end before the ring side has dropped the request, and a reset
value of low would then count as that low. The node sees the core
reset through a ``reset_sync`` on ``ring_clk``. While it is asserted the node
ends the access in flight and answers new ones with status 2, and it also
ends an access with status 2 when no acknowledge comes within 64 ring
cycles.

``trst_n`` alone resets only the TAP into Test-Logic-Reset with IDCODE
selected. The BIST controller runs on ``core_clk`` and keeps going. In
``test_mode`` the reset synchronizers are bypassed so that scan controls the
resets directly. The link write side then leaves reset with the core, and
the first word that it writes is the one already in the link pin register,
sampled before the reset ended. Test mode makes no promise about that word.
What each reset does at the ports is listed in Angara-DSK interface, section
Resets.

Datapath timing
---------------

The SRAM read path is the one that binds. The slow-corner Liberty of the
three macros gives a clock-to-output delay of 5.09 to 5.41 ns at the clock
slews and loads we expect, which the 5% derate takes to 5.68 ns. Read data
therefore goes straight into a register placed at the macro's pins.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - core clock period
     - 7.52
   * - macro access, slow corner, with 5% derate (5.41 x 1.05)
     - -5.68
   * - setup uncertainty
     - -0.23
   * - setup of a scan flop with sharp edges, slow corner
     - about -0.35
   * - left for the wire from the macro pins and the clock skew
     - about 1.26

The fixed latency keeps us from pipelining this path away, so the read
register must sit within a few tens of microns of the macro's bottom edge,
and the macro and its register should share a clock leaf.

Latency
~~~~~~~

Counting the stages in Angara-DSK interface, section Latency, a sample
through tap 0 takes 1 + (D + 2) + 6 + 1 + 1 = 11 + D cycles from the FIFO
read register to the east port, against a limit of 16 + D. A filter that
puts its main tap at the centre of 8 taps adds 4 cycles (15 + D), and at the
centre of the planned 6 taps it adds 3 (14 + D), so any accepted
``FIR_TAPS`` meets the limit. The latency does not depend on reset history
because all partitions leave reset together and each stage after the FIFO
read register has a fixed length.

Link FIFO depth
~~~~~~~~~~~~~~~

Each pointer crosses through a Gray register and a two-flop synchronizer,
so each side sees the other's pointer two to three cycles late. The reader
starts at a seen fill of 6 and then reads every cycle while the writer
writes every cycle. The cycle-by-cycle count in Angara-DSK design review
(R2) gives, over all link phases, at most 11 of 16 entries as seen by the
write side and at least 5 as seen by the read side. Both overflow and
underflow are thus five entries away, which covers the phase wander of the
mesochronous link clock. For
comparison, 8 entries with a start at 4 leave the write side seeing 7 or 8
of 8, so overflow would set in normal running at some link phases.

Size
----

The planned counts below come from the register inventory of the units
above. The measured column comes from the first full-size synthesis and
placement, recorded in runs/ as the trial placement (commit 0368a5f), with
the placed counts taken after scan, timing repair and, for the last two
rows, the clock tree and routing of commit c30e659.

.. list-table::
   :header-rows: 1

   * - quantity
     - Planned
     - Measured
   * - ``dsk_adc`` cells after synthesis
     - not planned
     - 14,908 (11,821 logic, 2,685 flops, 358 buffers, 36 clock gates)
   * - ``dsk_adc`` flops
     - 2,400
     - 2,685
   * - ``dsk_adc`` cell area with scan
     - 275,000 um2
     - 287,321 um2
   * - ``dsk_adc`` placed instances
     - 16,000
     - 16,394 placed, 17,524 routed (fill excluded)
   * - ``angara_dsk`` cells after synthesis, partitions excluded
     - not planned
     - 4,946 (1,077 flops)
   * - ``angara_dsk`` placed instances, partitions excluded
     - 10,000
     - 7,883 placed, 8,671 routed (fill excluded)
   * - ``angara_dsk`` cell area with scan, partitions excluded
     - 188,000 um2
     - 134,665 um2 placed
   * - unique instances (one partition and the top)
     - 26,000
     - 26,195 routed
   * - placed instances (4 partitions and the top)
     - 74,000
     - 78,767 routed
   * - ``FIR_TAPS``
     - 6
     - 6

The partition came out within 3% of its planned instance count at
placement with FIR_TAPS at 6, so the parameter stays there. The clock tree, hold buffers and
the antenna diodes at the top add about 7% after placement. The top holds
fewer cells than planned. Its strip was first sized by the coefficient
macro's width, and after the first full pass by its cells, its macros and
the corridor (section Die outline), where the resized top routes 8,582
cells of its own (commit eadec2d).

Cell area is estimated from the IHP cell LEF. A scan flop
(``sg13g2_sdfrbpq_1``) is 63.5 um2, and we take 9.0 um2 for an average
logic cell, between a NAND2 (7.3 um2) and an XOR2 (14.5 um2). For a
partition that gives 2,400 x 63.5 + 13,600 x 9.0 = 274,800 um2. For the top
we take the flop count at its ceiling of two chains of 900, so
1,800 x 63.5 + 8,200 x 9.0 = 188,100 um2.

Macro areas come from the SIZE lines of the macro LEFs.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - area (um2)
     - count
     - total (um2)
   * - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 419.95 x 136.97
     - 57,521
     - 2 per partition
     - 115,041 per partition
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 50,489
     - 2 at the top
     - 100,978
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 70,850
     - 2 at the top
     - 141,700

The macros have their signal pins on the bottom edge and its supply pins
running upright on Metal4. ``A_DLY`` and ``B_DLY`` are tied to 1.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

At the required 53% starting utilization (cells and macros over the core
area) a partition needs (274,800 + 115,041) / 0.53 = 735,900 um2. A 1.5:1
rectangle of that area is 1,051 by 700 um, which we round up to 1,052 by
701 um (737,500 um2, 52.9% utilization).

Inside the partition the data flows from west to east. The link pins are on
the west edge, so the FIFO and the timestampers sit in the western half.
The two delay-line macros stand against the north edge (R0, pins facing
south) and the south edge (MX, pins facing north), also in the western
half, which leaves 701 - 2 x 137 = 427 um between them for each channel's
FIFO output, timestamper, write register and read register. The FIR arrays
fill the eastern half next to the east pins, where the lanes leave for the
top.

::

    +--------------------------+--------------------------+
    | delay line ch0 (R0)      |                          |
    |--------------------------+                          |
    | link pins, FIFO,         |   FIR ch0 and ch1,       |
    | timestampers, read regs  |   output registers       |  east pins
    |--------------------------+                          |
    | delay line ch1 (MX)      |                          |
    +--------------------------+--------------------------+
      west pins                                  1,052 x 701 um

Metal5 carries power only over the macros, where it has to cross their
Metal4 supply pins. Elsewhere the partition grid goes from the Metal1 rails
straight to TopMetal1, which leaves Metal5 (horizontal) to the FIR arrays
and the east-bound lanes.

Die outline
~~~~~~~~~~~

The four partitions stand in one column against the west edge with 37.8 um
(ten-row) channels between them, which is 4 x 718.2 + 3 x 37.8 = 2,986.2 um
tall. Each ADC's link pins then sit at the height of its partition.

Between the west edge and the column a strip of 14.4 um (30 sites) holds
the link input buffers, each beside its port and its partition pin. The
partitions' 10 um halo would take its rows, so the floorplan puts them back
after the cut, and the strip gets a pair of 2 um TopMetal1 straps of its own,
because the regular straps miss it. A first layout without those rows
legalized the buffers into the channels, up to 750 um from their ports, and
its global route overflowed 1,422 tracks along the west edge.

East of the column the strip holds the top's own cells and macros, and we
size it by what it holds. The four macros are turned a quarter turn to R270
(DEF ``E``), so their long sides run north-south and their bottom-edge pins
face west, toward the logic. They stand in one column along the east side:
the two coefficient macros (64.4 x 784.5 um each) from the north end down,
the two capture macros (118.8 x 596.5 um) from the south end up, 20 um
apart within a pair. That leaves a gap from 1,216.7 to 1,401.0 um beside
``u_adc2``, where ``core_clk``, ``core_rst_n`` and ``out_valid`` enter the
east edge. The capture macro that holds the lanes of ``u_adc0`` and
``u_adc1`` is the upper one, so those lanes stop short of ``u_adc3``.

Between the column and the macros runs the corridor. It holds the top's
cells, the clock spine and every north-south bus, because the macro column
blocks Metal1 to Metal4 over 2,760 um of the 2,986 um height. We size it
from the nets that must cross it beside the capture pair: the lanes of
``u_adc0`` and ``u_adc1`` on their way to the capture buffer (48), the
stamps of the far partitions to the solver (about 80), the load, BIST, ring
and scan groups and the test controls. On the placed top, 302 signal nets
cross a cut through the corridor at the top of the capture pair and 231 at
its middle (floorplan check on the layout of commit eadec2d). Local wiring of the corridor's own cells takes
about as much again, so we want about 600 vertical tracks at global route.
Metal2 and Metal4 (vertical, 0.48 um pitch) give 2 / 0.48 = 4.2 tracks per
um, and the global route keeps 60% of Metal2 and 85% of Metal4, which is
(0.60 + 0.85) / 0.48 = 3.0 tracks per um. Metal3 and Metal5 (horizontal,
0.42 um pitch) carry the east-west traffic and give 2.4 tracks per um of
height each. In a partition's 220 um lane band that is 523 tracks of Metal5
across the macro column for its 24 lanes, and at global route (half of
Metal3, 85% of Metal5) the two give about 700 for the nets that leave the
partition's east pins, 136 of them between 200 and 520 um from its south
edge.
600 tracks then need 200 um between the keep-outs, and with the two 10 um
keep-outs and the rail stacks under the corridor's straps we take 230 um.
The first full pass routed a corridor of about 100 um between keep-outs
with the same nets and ended global routing 8 tracks over.

The core is then 14.4 + 1,077.6 + 230 + 118.8 + 10 = 1,450.8 um wide, and
the die 1,460.64 x 2,993.76 um = 4,372,800 um2 after snapping to the row
and site grid, within the outline goal of 4,400,000 um2. The strip from the
column's east edge to the core's is 359.0 um and holds 137,000 um2 of cells
and 242,700 um2 of macros, 35% of its area. No rows lie east of the
corridor except through the gap, so the supply trunks over the macros reach
no rails.

::

          north: step_fire, ring (within the corridor)
    +--------------+---------+---+
    | u_adc0       |         | c |
    |              | c       | o |  east: out_data on Metal5,
    +--------------+ o       | e |  one lane group at each
    | u_adc1       | r       | f |  partition's height
    |              | r       +---+
    +--------------+ i    gap     <- core_clk, core_rst_n, out_valid
    | u_adc2       | d       +---+
    |              | o       | c |
    +--------------+ r       | a |
    | u_adc3       |         | p |
    |              |         |   |
    +--------------+---------+---+
          south: TAP, test controls, scan (within the corridor)

The placement of the top's units follows their pins and their traffic.
Each partition's lanes are registered in the corridor at their own height
and cross the macro column to the east pins on Metal5, which the macros
leave free, so the lane ports stand at the height of the partition's own
lane pins. The coefficient table's logic sits at the north end next to the
ring entry and the step sequencer, whose pins are on the north edge, and
the capture buffer's at the south end next to the BIST controller and the
TAP. The solver sits near mid-height, where the stamps of all four
partitions arrive over similar distances. The north and south pins stay
within the corridor, because the partition column's ends leave no room to
route along the die edge and the macros block Metal2 to Metal4.

Nets that reach several of the top's SRAMs (the BIST data bit reaches 220
pins on all four) get a two-level buffer tree at each macro before
placement: one buffer for every eight pins along the macro's pin edge and
one that drives those from the middle. The SRAMs' slow-corner hold time is
0.86 ns, and left to repair such a net became one chain along the whole
column, padded at its root, so its far end missed setup by 0.13 ns.

Signals route on Metal1 to Metal5. The partition grids use Metal5 and
TopMetal1, and the top adds TopMetal2.

Clock tree
----------

``core_clk`` enters the east edge in the gap between the coefficient and
capture macros (at 1,317 um from the south edge, near the gap's centre at
1,309 um), runs west through the gap
to a spine in the corridor and branches to each partition's ``core_clk``
pin at its mid-height, about 1,300 um north to ``u_adc0`` and 1,000 um
south to ``u_adc3``. The port buffer stands against the pin in the gap's
rows, so the trunk starts at a cell. Inside a partition the tree fans out
from that pin. The top's sinks hang off the spine and are balanced to
the partitions' flops within 100 ps at the slow corner.

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - limit
     - margin
   * - block port to partition pin
     - 2.2 ns
     - part of 5.1 ns
     - see below
   * - partition pin to any flop or macro clock pin
     - 2.5 ns
     - 2.7 ns
     - 0.2 ns
   * - block port to any flop or macro clock pin (2.2 + 2.5)
     - 4.7 ns
     - 5.1 ns
     - 0.4 ns

The trunks from the block port to each partition and from the partition pin
to the leaf buffers are routed at twice the minimum width, 0.40 um on
Metal2 to Metal5. This load is the main risk to the budget, since the same
tree drives twelve macros and four partitions. IHP's fanout limit of 8
applies on clock nets as well.

Hold on the registered paths across the partition boundary is fixed with
delay cells on the top side. At the fast corner the OCV on the unshared
part of the two clock paths is larger than such a path's delay, so the
balance of the tree alone does not cover it.

Each ``linkN_clk`` enters on the west edge at its partition's height and
has a tree inside the partition, within the same 2.7 ns.
``ring_clk`` enters on the north edge and ``tck`` on the south edge. In
``test_mode`` a ``clock_mux`` puts each non-core domain on ``core_clk``, and
those branches are balanced to the core tree within 300 ps so that the
capture cycle between domains holds at the fast corner.

Power grid
----------

Supply enters at six TopMetal2 taps per rail, three on the north edge and
three on the south edge, from the chip's core ring. TopMetal2 straps
(horizontal, 10 um at a 60 um pitch) cross the whole die and land on the
partitions' TopMetal1 pins. The macros' ``VDD!`` and ``VDDARRAY!`` connect
to VDD and ``VSS!`` to VSS.

The whole column's current runs north-south to the taps at both ends, and
it does so in TopMetal1, which carries no signal at the top. At 1.25 times
the measured 119 mW, about 124 mA a rail drawn evenly over 2,990 um and fed
from both ends, TopMetal1 at 0.021 ohm/sq drops I R / 8 = 0.97 / W volts at
mid-column for W um of TopMetal1 a rail. 1.4% of 1.2 V is 16.8 mV, so W
must be well above 58 um to leave room for the TopMetal2 straps, the vias
and the rails. The macro column is the place for it. Its macros block
Metal1 to Metal4 and no rows lie under it, so three pairs of 18.6 um
TopMetal1 trunks (2.4 um apart, ground first) stand over it and reach no
rail. The turned macros' supply pins lie east-west on Metal4 under them and
join them through via stacks, whose Metal5 pads are the only Metal5 over
the macros, so the lanes cross there on Metal5. Ground comes first because
the macros' ``VSS!`` pins lie only in the 38.8 um next to their pin edge.
The corridor keeps the regular 6 um straps at a 50.4 um pitch, which run
the full height too, so each rail has 3 x 18.6 = 55.8 um of trunk plus 30 um
(VDD) or 24 um (VSS) of corridor straps, about 80 um in all, or 12 mV at
mid-column by the estimate above.

The taps stand where the outermost TopMetal2 strap of each rail crosses
that rail's three trunks. The rails join each corridor strap through a via
stack two cuts wide instead of one as wide as the strap, because full stacks
blocked most of the Metal2 and Metal4 tracks under the nine corridor
straps (global route capacity 3 instead of 19 tracks in those gcells). A
rail segment draws a few microamperes at each strap.

TopMetal1 across the channels that joined the partitions' own straps north
to south would share the column's current, but the top's analysis reads a
partition only as current at its pins, and the partition's straps are
signed off for its own current alone, so we do not route the column's
current through them.

IR drop
~~~~~~~

The requirement is a static drop of at most 2% per rail at 1.25 times peak
power. The drops of the two levels add, so we share the 2% as 1.4% for the
top (taps to partition pins) and 0.6% inside a partition. Static drop is
linear in current, so at the peak workload's power itself the limits are
1.4 / 1.25 = 1.12% for the top and 0.6 / 1.25 = 0.48% for a partition.
At 1.2 V these are 13.4 mV and 5.8 mV.

The peak workload is a step calibration while all eight channels stream
full-scale noise through the filters and the capture buffer writes. The
testbench's sustained workload run produces its activity.

Electromigration
~~~~~~~~~~~~~~~~

The DC limits in the technology LEF are halved for 15 years at a 110 C
junction, and every strap, ring and via must stay under 70% of that, so
under 35% of the LEF figure at 1.25 times peak power.

.. list-table::
   :header-rows: 1

   * - shape
     - LEF DC limit
     - allowed (35%)
   * - Metal1 rail
     - 1 mA/um
     - 0.35 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.70 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.14 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 5.25 mA/um
   * - TopVia2
     - 10 mA a cut
     - 3.5 mA a cut
   * - TopMetal2
     - 16 mA/um
     - 5.6 mA/um

Our first estimate of peak power is 100 to 150 mW. At the upper end and
1.08 V that is 139 mA a rail, or 174 mA at 1.25 times, which is 29 mA a tap
if the six taps share it evenly. Each tap then needs at least
29 / 5.6 = 5.2 um of TopMetal2 and 9 TopVia2 cuts. These figures are
estimates until the power analysis of the routed design.

The routed block draws 118.8 mW at the workload, 99 mA a rail, and the
taps do not share it evenly: those nearest the middle of the die feed the
most, 25.6 mA at the workload and 32 mA at 1.25 times (Angara-DSK
integration notes, section Supply taps). The 10 um TopMetal2 strap at the
busiest VDD tap runs at 0.33 of its allowance, and the busiest TopVia2
array (45 cuts, at a VSS tap) at 0.16.

Test
----

All flops are mux-D scan flops, and all of them shift on ``core_clk`` in
``test_mode``. Clock gates take ``scan_en`` on their test enable.

The interface fixes 18 chains: four per partition (chains 4N to 4N + 3 run
through ``u_adcN``) and two at the top. With 2,400 flops a partition chain
holds 600. We keep chains at no more than 900 flops, which leaves the
partition room to grow to 3,600 flops and the top to 1,800 before the
1,000-flop limit comes near. The longest chain sets the shift time, at most
1,000 x 40 ns = 40 us a pattern.

Memory BIST runs March C- on all 12 macros at 7.52 ns in the ``mbist``
mode, both ports of each two-port macro, with pass and fail per macro read
through the TAP. A 256-word two-port macro takes
256 x 10 x 2 backgrounds x 2 ports = 10,240 accesses, about 77 us at one
access a cycle.

Checks
------

``signoff`` runs each level. The project's scripts cover the scan shift through
every chain, the four-state reset simulation, flat timing across the
hierarchy, the link input check, insertion delay, trunk width, utilization
and floorplan rules, latency, IR drop and electromigration at 1.25 times
peak power with a count of the supply shapes and vias covered, and memory
BIST on the final netlists of both levels. The sign-off run simulates the
top with the partitions as RTL, so the last check is the only one in which
BIST runs through the partition's final netlist. The hand-off is read back
as an integrator would read it (runs/handoff.rst). The testbench's sustained workload run reports the
samples leaving the east port per core cycle (8 expected) and those of the
slowest partition (2 expected).

RTL freeze
----------

The RTL is frozen at commit cee1e39, after the last changes that the bench
and the sign-off runs asked for (the ring reset taken on ``ring_clk``, one
BIST data bit for each delay-line macro, and ``tdo`` held low outside the
shift states). At that point the bench covered 90% of lines and branches
and its ten runs passed on the RTL and both netlists.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - synthesized cells
     - flops
   * - ``dsk_adc``
     - die 1078.08 x 718.20, core 1068.48 x 710.64
     - 14,875
     - 2,684
   * - ``angara_dsk``
     - die about 2,062 x 2,994, partitions in a column on the west edge
     - 4,929 without the partitions
     - 1,077

The outlines moved after the freeze. The top's die grew by 4.8 um in
width when the input strip was widened to hold its own rows and straps
(commit ab9519e). After the ring node change below, the partition
synthesizes to 14,914 cells and its floorplan comes out one site narrower,
so the outlines of the first full pass were 1,077.60 x 718.20 um for
``dsk_adc`` and 2,066.40 x 2,993.76 um for the top, which synthesizes to
4,939 cells. The top was then resized to its contents (section Die
outline), to 1,460.64 x 2,993.76 um = 4,372,800 um2 (commit eadec2d). With
the freeze the outlines joined the targets as goals of at most 780,000 um2
for the partition (773,930 um2 measured) and 4,400,000 um2 for the top.

Any later RTL change needs a reason from a report, a review finding or a
failing test, and is recorded with it.

.. list-table::
   :header-rows: 1

   * - change after the freeze
     - reason
   * - The ring node's request synchronizer leaves reset showing the request
       high (``dsk_ring_node``, both levels).
     - Testbench run ``shortreset`` failed: a one-cycle core reset during a
       COEF_DATA write let the write run a second time (Angara-DSK design
       review, row S4a).

Release 1.1: calibration abort
------------------------------

Release 1.1 adds the calibration abort of the interface document (section
Release 1.1: calibration abort) to the top. The 1.0 RTL, bench and scripts
stay frozen, so ``make`` still rebuilds and signs off 1.0. The change is two
patches in ``eco/``, which ``make`` applies to copies under ``build/eco1``,
and a scripted ECO stage on the routed 1.0 top. The partition and its views
serve both releases unchanged.

RTL change
~~~~~~~~~~

Four top files change: the register block (abort bit, STATUS bit 6, ID
0xD5C1, and an abort in the same write as a start wins), the sequencer
(stops firing, lets a pulse finish, reports that it is running), the solver
(a drain state, delays and clamp bits committed with ``load_commit``, the
table given back once no row read is in flight) and the top's wiring. The
patched RTL synthesizes with the 1.0 script to 5,206 cells and 1,145
registers, 68 more than 1.0:

.. list-table::
   :header-rows: 1

   * - new registers
     - bits
   * - committed DELAY0 to DELAY3
     - 56
   * - clamp bits of the run, until commit
     - 4
   * - drain count
     - 4
   * - abort pulse, aborted flag, row read in flight, sequencer stopping
     - 4

The new registers use plain enables rather than new clock gates, so that
each hangs on an existing core_clk leaf and the ECO builds no clock tree.

Cone count and ECO goals
~~~~~~~~~~~~~~~~~~~~~~~~

The patched netlist is first given the 1.0 scan structure (the same scan
flop types, scan sources, lockup latches and scan outputs, traced through
the tree's buffers on the routed top), and then matched to the routed
database by register, block and port name. The matching proves which nets
still carry the same signal and counts what changes:

.. list-table::
   :header-rows: 1

   * - count of the patched netlist's cones
     - figure
   * - inputs of registers, blocks and output ports that get another signal
     - 354 of 7,249 (340 on the new registers, 14 on 1.0 registers)
   * - cells that come: registers, and gates of their cones
     - 349 (68 and 281)
   * - gates of 1.0 that no longer drive anything
     - 64
   * - nets with other pins (existing nets that lose their wires, and new nets)
     - 644 (371 and 273)

The goals in ``signoff/angara_dsk_eco1.toml`` follow from these counts:

* cells moved: 0, since every 1.0 cell is locked.
* cells removed: at most 64, the swept gates.
* cells added: at most 525, the 349 cells of the cones and up to half as many
  again for the fanout, slew and hold repair of the new nets. The 1.0 top
  placed 0.74 repair, tree and antenna cells for each synthesized cell, and
  the new nets need no tree.
* nets rerouted: at most 1,750. The cones touch 644 nets, scan stitching
  another 68 (one scan input of a 1.0 register for each new register), the
  new registers' clock connections at most 68 leaves, and each repair cell
  one net (at most 176), which is 956. The router must also be free to move
  the signal nets whose Metal1 or Metal2 wire crosses a new cell, since
  these shut in its pins. The new cells sit in former fill space under the
  corridor's routing, and the stage counts these nets before it routes (708
  in the recorded run). Clock nets are held, leaves that shut in a pin
  aside.

The figures that the stage reached are in runs/eco1.rst.

ECO stage
~~~~~~~~~

The stage (``flow/scripts/eco_functional.tcl``) starts from
``build/angara_dsk/6_final.odb`` and its extracted parasitics:

#. Remove the fill cells and remember them, then take in the patched netlist
   with its scan structure. New gates get the prefix ``eco1_``, because the
   two netlists number their gates alike.
#. Lock every 1.0 cell and legalize the new ones into the free rows.
#. Join each new register's clock to the nearest leaf of the ungated
   core_clk tree that still drives fewer than 8 pins (review row E7), has
   taken fewer than two new registers and lies within a level of the
   tree's usual depth (the few shallow leaves beside the clock port arrive
   over a nanosecond early, past the skew limit of the scan ports in shift
   mode). Each added sink slows its leaf
   and every 1.0 register on it, and the solver's leaves launch its longest
   paths: with no share limit, four or five new registers on the leaves of
   the solver's state and ADC registers cost those paths about 0.15 ns. A
   register whose leaf lies more than 40 um away moves beside the leaf's
   buffer, since its data path has slack to spare and a long leaf wire
   would delay the whole leaf.
#. Put each new register into the scan chain in front of its nearest 1.0
   register on a core_clk leaf. No chain can pass 1,000 flops (chains 16
   and 17 hold 539 and 538).
#. Mark every 1.0 cell and every net that keeps its wires dont_touch, and
   repair design rules, setup and hold on the rest.
#. Repair antennas on the new global routes, put back the 1.0 fill cells
   that no new cell covers under their own names, and fill the rest.
#. Route in detail with every 1.0 clock net held as a special net (review
   row E4), repair antennas again until none is left, extract and write the
   final database, DEF, netlist and parasitics.

The ECO's own sign-off configuration holds the outline, ports, pins, pin
order, placement and clock tree to the 1.0 top, with the swept gates and
the new clock sinks excepted (review row E3).
