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
     - FIR_TAPS taps, partial products of 4-bit coefficient slices, pair
       sums and their total in carry-save form, the final add with
       rounding, and saturation to 12 bits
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

The core and link period is one setting a speed grade, ``CORE_PERIOD_NS``:
7.52 ns for 133 MHz and 6.25 ns for the 160 MHz grade of release 3.0. The
layout is built at 6.25 ns and signed off at both. The flow and every
sign-off mode set it, and the constraints stop
without it. What follows the period is derived from it in the SDC: the
setup uncertainty (3%, 0.1875 ns at 6.25 ns), the bounds on the crossings
between the core and the link and ring clocks (one core period), the
bound on the reset input, and the partition's pin budgets, which keep their
shares of the period (4.5, 5.2 and 3.0 ns at 7.52 ns are 59.8%, 69.1% and
39.9%). The external budgets stay in nanoseconds at both grades (link
inputs 3.4 ns, east outputs 3.0 ns, step fire 4.1 ns, ring 18 ns), because
the deserializer's and the writer's timing does not shrink with the clock.
Hold uncertainty, OCV, the ring clock, ``tck`` and scan shift are the same
at both grades.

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

``trst_n`` alone resets only the TAP's state machine and instruction
register into Test-Logic-Reset with IDCODE selected. The BIST controller
runs on ``core_clk`` and keeps going. The MBIST_CTRL bits (the start toggle
and the fault select) clear with the core reset, through a ``reset_sync`` on
``tck``, and not with ``trst_n``. The controller reads every change of the
toggle as a start, so a TAP reset that cleared a toggle left high by the
last start would itself start a run. Clearing both sides with one reset
keeps them equal. In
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
has a tree inside the partition, within the same 2.7 ns. The 25 registers
behind the link pins hang on a short branch of their own from the link
test mux, because their hold padding grows with their clock's insertion
(section Release 3.0). Each SRAM takes its clock from an earlier net of the
tree than its read registers, through a buffer of its own (the same
section).
``ring_clk`` enters on the north edge and ``tck`` on the south edge. Their
first cells, the ring tree's root and the TAP's test mux, stand 695 um and
287 um from the pins, so each of the two ports, like ``core_clk``, drives
one buffer against its pin and the chip sees that buffer's input alone. In
``test_mode`` a ``clock_mux`` puts each non-core domain on ``core_clk``, and
those branches are balanced to the core tree within 300 ps so that the
capture cycle between domains holds at the fast corner. Each of the top's
clock muxes gets its select from a buffer of its own beside it. The select
is constant in every mode, but a timer that takes the largest slew of all
arcs into a pin would otherwise hand the ring clock the 1.6 ns edge of the
``test_mode`` fanout tree at the mux's output.

Power grid
----------

Supply enters at six TopMetal2 taps per rail, three on the north edge and
three on the south edge, from the chip's core ring. TopMetal2 straps
(horizontal, 14 um at a 60 um pitch) cross the whole die and land on the
partitions' TopMetal1 pins. The macros' ``VDD!`` and ``VDDARRAY!`` connect
to VDD and ``VSS!`` to VSS.

The whole column's current runs north-south to the taps at both ends, and
it does so in TopMetal1, which carries no signal at the top. We size it for
the peak at 6.25 ns, 197 mW with every filter on committed coefficients
(IR drop below). At 1.25 times that, about 205 mA a rail drawn evenly over
2,990 um and fed from both ends, TopMetal1 at 0.021 ohm/sq drops
I R / 8 = 1.61 / W volts at mid-column for W um of TopMetal1 a rail. The
top's share of the drop is 1.4% of 1.2 V, 16.8 mV, and the taps and the way
west to the partitions take part of it, so W must be well above 96 um. The
macro column is the place for most of it. Its macros block Metal1 to Metal4
and no rows lie under it, so three pairs of 18.6 um TopMetal1 trunks
(2.4 um apart, ground first) stand over it and reach no rail. The turned
macros' supply pins lie east-west on Metal4 under them and join them
through via stacks, whose Metal5 pads are the only Metal5 over the macros,
so the lanes cross there on Metal5. Ground comes first because the macros'
``VSS!`` pins lie only in the 38.8 um next to their pin edge. The four
straps a rail in the corridor run the full height too, 16 um wide at a
50.4 um pitch (``block(corridor_strap_width)``). The straps over the
channels keep 6 um, which leaves room beside the input strip's own pair.
Each rail then has 3 x 18.6 = 55.8 um of trunk and 64 um of corridor
straps, about 120 um in all, or 13 mV at mid-column by the estimate above.

The drop divides into three parts, which we read from the corridor cells'
supply voltages in the sign-off's IR results. The busiest tap of each rail,
the one on the westmost trunk, sends most of its current west along its
TopMetal2 strap to the corridor, the column carries it to mid-height, and
each partition takes its current from about twelve TopMetal2 straps a rail,
each of which lands on its 2.2 um pins through one column of TopVia2 cuts
(4 cuts on a 10 um strap, 7 on 14 um). The first and last parts scale with
the TopMetal2 width and the middle one with the TopMetal1 width.

.. list-table::
   :header-rows: 1

   * - drop at 1.25 times 197 mW, VDD / VSS (mV)
     - 10 um TopMetal2, 6 um corridor straps
     - 14 um TopMetal2, 16 um corridor straps
   * - taps to the corridor beside them
     - 4.4 / 4.7
     - 3.5 / 3.8
   * - along the column to ``u_adc2``'s height
     - 11.3 / 12.3
     - 8.3 / 8.9
   * - corridor to ``u_adc2``
     - 1.7 / 1.9
     - 1.3 / 1.4
   * - total, % of 1.2 V
     - 17.4 / 18.9, 1.45% / 1.58%
     - 13.0 / 14.0, 1.09% / 1.17%

The TopMetal2 width is set by the kit's rule TM2.bR, which asks for 5 um
between TopMetal2 lines over a parallel run of more than 50 um once one of
them is wider than 5 um. In three channels between partitions the grid tool
adds a narrow strap of the rail that has none there, centred at 730, 1,510
and 2,258 um and narrowed until it fits. At 14 um it is 3.5 um wide and
stands 5.03 um from its neighbour. At 16 to 18 um it is narrowed to about
2 um but stands only 4.2 to 4.8 um away, which breaks the rule (the
sign-off's DRC flagged both straps at 18 um).
Straps of the two rails stand 16 um apart on TopMetal2 and 9.2 um apart in
the corridor. TopMetal2 covers 46% of the die, inside its 25% to 70%
density window, and no strap reaches the 30 um width above which a slot is
required. The widths leave every strap's centre line, and so the taps on
them, in place.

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
testbench's workload run produces its activity, and the sign-off's power
reads a window of it (``[power]`` ``from_ns`` and ``to_ns`` in each grade's
configuration).

The workload run calibrates twice. The first calibration starts from reset,
when every filter has its reset row (unity in tap 0) and every delay line
its reset delay, so it does not show the peak. Its commit loads the solved
rows and delays, and the second calibration runs on them. Its skews differ
from the first by whole samples, so at its commit the delays of the three
ADCs other than the reference change and every row stays. The reference ADC always solves to phase 0, and the bench
writes a six-tap test row there. With a unity row at phase 0 the reference
ADC's two filters would do almost nothing, so the window covers the heavier
case.

The window comes from the run's own timeline, which a probe beside the bench
prints (``scripts/window_probe.sv``). The solver is busy for about 10 us
while the sequencer fires 16 steps. The capture buffer freezes 255 words
after the first marker it sees, so the bench re-arms it between steps, and
it writes in three stretches during each calibration. Between the two
calibrations the bench reads the first one's results over the ring.

.. list-table::
   :header-rows: 1

   * - workload run
     - 7.52 ns
     - 6.25 ns
   * - first calibration, solver busy
     - 83.47 to 95.26 us
     - 82.34 to 92.14 us
   * - filters leave the reset row
     - 95.27 us
     - 92.15 us
   * - second calibration, solver busy
     - 113.87 to 125.66 us
     - 112.74 to 122.53 us
   * - capture buffer writing in it
     - start to 117.65, 118.67 to 121.26, 121.87 to 124.15 us
     - start to 116.48, 117.54 to 119.48, 120.74 to 122.48 us
   * - window
     - 113.90 to 117.60 us, 492 cycles
     - 112.75 to 116.45 us, 592 cycles
   * - end of the run
     - 144.8 us
     - 143.2 us

The window is the first writing stretch of the second calibration, from
the solver's start to the capture buffer's first freeze, with a few cycles
left at each end. The buffer was armed before the calibration started, so
this stretch is the longest (3.7 us against at most 2.6 us for the others).
In every cycle of the window the solver is busy in the second calibration,
all eight filters have a committed row other than the reset row, the
capture buffer writes, and all four links, all four partitions and the east
port are valid (``make check-power-window`` counts each cycle and fails
otherwise). Both enables of the capture macros are high throughout, so the
power tool's product of their probabilities is exact. The partition's power
comes from ``u_adc0`` in the same window.

Around each step ramp the bench keeps the noise below the channel's
threshold, so that only the ramp can cross it. This quiet noise spans the
lower 72% of the code range and lasts about 55 of the 96 cycles between
steps, in either calibration.

On the release 3.0 layout the window gives the following
(runs/power_peak.rst). Drop is at 1.25 times each grade's power, and EM is
the worst shape of the top as a fraction of its allowance.

.. list-table::
   :header-rows: 1

   * - window
     - 160 MHz
     - 133 MHz
     - limit
   * - partition power
     - 42.57 mW
     - 35.25 mW
     -
   * - top power
     - 195.31 mW
     - 161.91 mW
     -
   * - top drop, VDD / VSS
     - **1.436%, 1.564%**
     - 1.190%, 1.296%
     - 1.4%
   * - partition drop, VDD / VSS
     - 0.117%, 0.082%
     - 0.096%, 0.068%
     - 0.6%
   * - top EM, worst (Via4 at a north tap)
     - 0.946
     - 0.783
     - 1

At 160 MHz the top's drop is over its 1.4% share on both rails, and the
sign-off's own ``ir`` check fails it at the workload's power (1.149% and
1.251% against 1.12%). With the partition's 0.12% the block stays under the
requirement's 2%, and the top's share needs a lower grid resistance
between the taps and ``u_adc2``. The 133 MHz grade and every EM class keep
their limits. The wider straps of section Power grid remove that excess
(runs/grid_peak160.rst).

The partition's sign-off drop at 1.25 times peak power rose from 0.067%
(VDD) in 1.1 to 0.137% in 2.0 and reads 0.17% on the 3.0 base, because of
the decap cells, not the spares, the macro stacks or the power map
(runs/partition_ir.rst). The IR solver builds its Metal1 network from the
rails and from every cell's supply-pin shapes, and where the pin fingers of
cells above and below a rail overlap by a few nanometres it carries the
rail's current through that sliver instead of along the rail. With decaps
in every free site such a sliver lands next to a busy rail end, beyond the
outermost strap. Without decaps the same layouts read 0.056% and 0.059%,
below 1.1. The figure is pessimistic and moves from build to build, and at
under a third of the 0.6% limit it calls for no change to the grid or the
decap fill.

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

At the peak of 197 mW after the commit, 164 mA a rail, the taps do not
share the current evenly. The two on each rail's westmost trunk, nearest
the partitions, feed 46 to 50 mA each (up to 62 mA at 1.25 times), and the
other four 14 to 23 mA. At 1.25 times, the 14 um TopMetal2 strap beside the
busiest VSS tap runs at 0.48 of its allowance and the busiest TopVia2 cut at
0.14. The busiest Via4 cut, in a coefficient macro's stack under a north VSS
tap, runs at 0.80.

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
through the TAP. March C- on one solid background already writes and reads
both values in every cell in both address orders. A 256-word two-port macro
takes 256 x 10 x 2 ports = 5,120 accesses, about 39 us at one access a
cycle.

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
   * - The calibration abort: CAL_CTRL bit 1, STATUS bit 6, the solver's
       drain, DELAYn and the clamp bits written at commit (``dsk_top_regs``,
       ``dsk_step_seq``, ``dsk_solver``, ``angara_dsk``).
     - Release 1.1 added the abort (Angara-DSK interface, section Calibration
       abort) as an ECO. Release 2.0 builds it from the RTL, so that its
       registers are placed, clocked and scanned like the rest.
   * - Revision cells behind the top ID, the TAP's IDCODE version and the
       partition ID (``revision_cells``, both levels); ID 0xD5C2, IDCODE
       0x2D5C0A01.
     - Release 2.0, so that the revision that firmware reads can change in
       metal alone (Angara-DSK design review, row N3).
   * - FIFO_OVERFLOW, partition STATUS bit 2, as a register of
       ``dsk_adc_regs`` fed by the FIFO's ``draining`` (``dsk_link_fifo``,
       ``dsk_adc``); revision 4: partition ID 0xD5A2, top ID 0xD5C4, IDCODE
       0x4D5C0A01.
     - Release 3.0 base. Release 2.1 made the flag in metal on 2.0 from
       spare cells (Angara-DSK interface, section FIFO error flags); the new
       base builds it from the RTL, so that it is placed, clocked and
       scanned like the rest, and marks the new die as revision 4.
   * - The solver keeps a copy of the COLLECT state in a register of its
       own, set and cleared with the state, and the report counters and
       stamp sums read it instead of decoding the state (``dsk_solver``).
     - Release 3.0. In Trial at 160 MHz (section Worst path by class) the
       solver's worst path ran from the state register through the decode
       into the channel sums, with 28 levels and 0.284 ns of slack at
       global route. Sign-off reads 0.13 to 0.28 ns less than that stage,
       which leaves no clear margin.
   * - The FIR's second stage reduces the partial products of two taps to
       a sum and a carry word with rows of full adders. The third reduces
       all pair words and the rounding constant to one sum and carry word
       and adds only their low ten bits, for the carry, and the fourth adds
       the upper bits (``dsk_fir``). Stages, latency and results are
       unchanged.
     - Release 3.0. The same trial found the pair-sum adder after the
       product registers at 31 levels and 0.358 ns.
   * - The coefficient table registers the BIST expected bit again beside
       each macro, in place of its second central stage, and compares there
       (``dsk_coef_table``). The copies carry a keep attribute, so that
       no synthesis merges the equal registers.
     - Release 3.0. In the same trial the expected bit travelled 1.7 mm
       from the central register to the compares through 2.1 ns of buffers,
       and the top's BIST compare had 0.327 ns.
   * - The TAP's MBIST_CTRL bits reset with ``core_rst_n`` through a
       ``reset_sync`` on ``tck`` instead of ``trst_n``, and ``dsk_mbist``
       drops its edge guard after a core reset (``dsk_tap``, ``dsk_mbist``,
       ``angara_dsk``).
     - Release 3.1. In 3.0 a TAP reset after an odd number of BIST starts
       began a run with no Update-DR, and one just after the Update-DR of a
       fault run dropped the fault (testbench run ``mbist``; Angara-DSK
       interface, sections Resets and Test access port).
   * - The solver takes REF_ADC and BASE_DELAY in the cycle it accepts the
       start (``dsk_solver``).
     - Release 3.1. In 3.0 a BASE_DELAY write between two compute cycles
       gave DELAY0 to DELAY3 = 3654, 4032, 4718, 4710 in place of 3654,
       4032, 3886, 3878 (testbench run ``testmode``; Angara-DSK interface,
       section Calibration).
   * - Each firing holds STEP_WIDTH and STEP_WINDOW from its first cycle,
       and the interval's lower bound uses the held window
       (``dsk_step_seq``).
     - Release 3.1. In 3.0 a write during a firing could cut a pulse to
       neither width, or shrink the window and start the next firing with
       ``step_arm`` still high, so that a timestamper gave one report for
       two firings (Angara-DSK interface, sections Edge timestamper and
       Calibration).

Release 1.1
-----------

Release 1.1 (commit 58f25fb) added the calibration abort to the top as an
ECO on the routed 1.0 top: the RTL and bench changes were patches, and a
scripted stage matched the patched netlist to the database, placed the new
cells in fill space and routed them with every other net held. runs/eco1.rst
records that stage and its sign-off. The ECO cost 0.18 ns of setup, because
its new registers loaded existing clock leaves, and the router moved 335
signal nets beside the new cells. Release 2.0 builds the abort from
``rtl/`` and leaves the ECO behind.

Release 2.0: a base for metal-only changes
------------------------------------------

Releases 1.0 and 1.1 hold no spare cells and no decoupling capacitance, so
any fix after masks needs a full mask set, and the revision that firmware
reads is set in logic that only a new synthesis changes. Release 2.0 is a
new base with the outline, pins, ports, clocks and limits of 1.1 and its
function, built so that the next fix can be made in metal alone. Four
things change in the layout: revision cells, spare cells, decap cells, and
the way the macros' supply pins join the grid.

Revision cells
~~~~~~~~~~~~~~

``revision_cells`` holds, for each of four bits, one ``sg13g2_tiehi`` and
one ``sg13g2_tielo`` side by side, and takes the bit from one of them. The
other output stays open. Both cells' outputs are Metal1 pins a few
micrometres apart, so a revision moves one Metal1 or Metal2 wire and its
Via1 from one cell to the other. Synthesis keeps both cells, and the
placement stage marks them and their nets dont_touch, so that no repair step
folds the constant into the read logic.

Each pair is placed against the register that its bit reaches first, so
that the changed wire stays short. The top has two sets, because the ID
read path (the ring node's answer register, at the north end of the
corridor) and the TAP's data register (at the south end) are about 800 um
apart; a single set would either fail the adjacency rule for one of them or
drive a long constant net through the corridor (Angara-DSK design review,
row N3). Both sets always carry the same value, and a revision edits both.

.. list-table::
   :header-rows: 1

   * - level
     - set
     - drives
     - next to
     - value in 2.0
   * - ``dsk_adc``
     - ``u_regs.u_revision``
     - ID[3:0]
     - the ring node's answer register, bits 0 to 3
     - 0
   * - ``angara_dsk``
     - ``u_regs.u_revision``
     - ID[3:0]
     - the ring node's answer register, bits 0 to 3
     - 2
   * - ``angara_dsk``
     - ``u_tap.u_revision``
     - IDCODE[31:28]
     - ``u_tap.dr[28]`` to ``dr[31]``
     - 2

Spare cells
~~~~~~~~~~~

A metal-only fix needs gates within a short wire of the logic it changes.
We place clusters of spare cells so that every logic cell has a cluster
within 150 um (Manhattan), which keeps the new wire of a typical fix below
the length that the router gives an ordinary net across a partition. The
floorplan check measures the reach as the largest distance from any logic
cell's centre to the nearest cluster, not as a grid pitch.

On a square grid of pitch p a cell in the middle of a square is p from
each corner, so a plain 150 um grid gives 150 um only with clusters at
every point. A staggered grid does it with half as many: rows 150 um apart,
clusters 300 um apart in a row, and alternate rows offset by 150 um. The
diamonds of radius 150 um around those points then tile the plane, and no
point is further than 150 um from a cluster. The stage fits the pitches to
the core (at most 150 and 300 um) so that the first and last rows lie on
its edges, which the edges need since no row lies beyond them.

In a partition that grid has 27 points over the 1,068 x 711 um core, of
which 4 fall on the delay-line macros and their keep-outs and are left out,
so 23 clusters. Cells beside the macros are still reached from the rows
above and below them. At the top the logic lies in the corridor, which is
about 230 um wide and 2,990 um tall, and in the input strip. The corridor
gets two columns a quarter of its width in from each side, with clusters
alternating between them at most 90 um apart, so each column holds one
about every 180 um (35 clusters). The input strip gets one cluster beside
the middle of each partition (4). The placer also puts a few cells at the
mouths of the channels between partitions and the east-edge port buffers
in the gap between the macro pairs, about 180 um from the corridor's east
column, so each channel mouth (3) and the gap (1) get a cluster too, 43 in
all.

A cluster is packed into three rows, 24 um wide, and fixed before the
legalizer runs, so the logic is placed around it.

.. list-table::
   :header-rows: 1

   * - cells of a cluster
     - count
     - area (um2)
   * - ``sg13g2_inv_2``
     - 2
     - 14.5
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - 43.6
   * - ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - 1 each
     - 21.8
   * - ``sg13g2_xor2_1``, ``sg13g2_a21oi_2``, ``sg13g2_buf_4``
     - 1 each
     - 43.6
   * - ``sg13g2_mux2_2``
     - 1
     - 20.0
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.1
   * - ``sg13g2_sdfrbp_2``
     - 1
     - 72.6
   * - ``sg13g2_tielo``
     - 4
     - 29.0
   * - total
     - 18
     - 254.0

The kit has no ``xor2_2`` or ``o21ai_2``, so those two are drive-1 cells
(Angara-DSK design review, row N5). The 30 tied inputs share four tie
cells at eight, eight, eight and six loads, within the fanout limit of 8.
The input strip's rows are only 9 sites (4.32 um) wide, so its four
clusters leave out the mux and the flop, which do not fit, and hold 16
cells.

Every input is tied low, so no spare switches and the spares add only
leakage. The flop is held in reset (``RESET_B`` low) with ``D``, ``SCD``
and ``SCE`` low, is in no scan chain, and its ``CLK`` is put on the
ungated ``core_clk`` net before the clock tree is built, so the tree
balances it with the other sinks. A metal-only change can't add a clock
leaf, and most leaves already drive the kit's fanout limit of 8, so a
spare flop that was left off the tree could not be clocked later (row N4).
Outputs stay open. The spares are named ``spare_<cluster>_<function>``
(``spare_c07_nand2_1``). Gates, ties and the tie nets are dont_touch; the
flop is not, because the tree builder does not take a dont_touch sink.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - area (um2)
     - share of the level's logic cell area
   * - ``dsk_adc``
     - 23
     - 414
     - 5,842
     - about 2.0%
   * - ``angara_dsk``
     - 43
     - 766
     - 10,553
     - about 8.1%

A partition's spares serve all four instances alike, so a partition fix is
made once in the partition's own database and the top takes the new
partition views.

Decoupling
~~~~~~~~~~

``sg13g2_decap_8`` and ``sg13g2_decap_4`` fill every free site after the
last step that moves or adds cells (repair after global routing and antenna
repair) and before detailed routing. Their Metal1 reaches from the rails to
mid-height, where plain fill has rails only, so the router must see them:
placed after routing they would land within the spacing rule of the
router's pin-access patches and jogs (rule M1.b) or short to them (row N1).
The gaps of one to three sites that no decap fits get plain fill after
detailed routing.

The ECO round that closes the routed level adds hold buffers and resizes
cells. It records every decap, takes decaps and fill out, repairs and
legalizes, puts back each decap whose sites are still free exactly where it
was, and drops the others. Plain fill then closes the gaps after the ECO's
detailed route. A later functional change follows the same rule: it takes
the space it needs from decaps and refills only with plain fill.

Decaps are physical cells (LEF class CORE SPACER). They count among neither
the logic cells nor the placed instances of the size targets, and leak
about 0.2 nW each at the slow corner.

Macro supply
~~~~~~~~~~~~

The IR solver joins every shape of a macro's supply pin at one node of its
own, as the macro's internal grid does, so each turned macro stands beside
the TopMetal1 trunks like a north-south bar of 600 to 780 um with almost no
resistance. In 1.0 and 1.1 the trunks reached the macros' Metal4 pins
through via stacks as wide as the trunks (6 x 39 Via4 and 2 x 21 TopVia1
cuts at each crossing), so part of the column's current left the trunks
through the pins at one end of a macro, ran along it and came back out
through the pins near the taps. The south capture macro's ``VSS!`` pins
then carried 33.7 mA in all against the macro's own 2.9 mA, and its busiest
shape 1.7 times its share of the DC limit.

In 2.0 each crossing of a turned macro's pin and a trunk joins through a
stack two cuts wide (6 x 2 Via4 and 2 x 2 TopVia1). Every pin still joins
every trunk that it crosses, but through enough resistance that little of
the column's current takes the path through the macro. We chose the width
from the solver's figures on the new grid with the partitions' and macros'
power: four columns left the worst pin at its share, two columns put it at
0.77 of it with the stacks' own vias at about 0.6, and one column loaded
the vias harder and raised the drop further. The top's drop at 1.25 times
peak power rises from 0.56% and 0.66% (1.1) to 0.75% and 0.85% (limit
1.4%), because the macros no longer carry current that was never theirs:
the 2.0 top rebuilt with full stacks reads 0.51% and 0.67%, with the south
capture macro's ``VSS!`` back at 1.72 times its share (runs/base20.rst). The stacks also leave more
Metal5 free over the macro column for the lanes (4,500 um2 of pads instead
of 45,000).

At 160 MHz the capture macros draw more, and the south one's ``VSS!`` rose
to 0.89 of its share with two-cut stacks, almost all of it column current
again. The capture macros therefore join the trunks only within part of
their length about the middle (``block(capture_supply_span)``), 300 um in
release 3.1, so that little column current passes along the bar. The
solver's one-node pin says nothing about the stripes left unjoined, so the
span is judged by a model of the macro's own wiring (section Capture macro
wiring below). The coefficient macros keep their stacks along the whole
length.

The partition's delay-line macros stand upright, and their Metal4 pins are
crossed by Metal5 stripes every 12 um, fed from all 21 of the partition's
TopMetal1 pins, so no column current runs along them and their busiest
shapes stay below 3% of their share. The IR and EM check now judges every
macro and partition supply pin like a strap and fails above 35% of the DC
limit.

Capture macro wiring
~~~~~~~~~~~~~~~~~~~~

Because the solver takes each macro pin as one node, its reports say
nothing about the wiring inside a capture macro, where the current of the
44 to 48 stripes that are not joined runs to the joined ones. The kit's GDS
shows how the macro ties its Metal4 stripes (2.81 um wide, pitch 11.24 um)
together along its 596 um:

.. list-table::
   :header-rows: 1

   * - pin
     - Metal4 stripes
     - joined at the top
     - wiring along the macro
   * - ``VDD!``
     - 48 in the periphery (38.8 um long), 4 full height in the decoder
     - 8
     - Metal3 lines 0.77 to 6.66 um wide and Metal1 rails in the periphery
   * - ``VDDARRAY!``
     - 48 over the array (73.3 um long)
     - 4
     - 66 Metal3 lines 0.28 um wide, 6 of them through the decoder
   * - ``VSS!``
     - 52 full height
     - 8
     - 64 Metal3 lines 0.28 um wide over the array, wider Metal3 and Metal1
       in the periphery

Metal1 has 0.135 ohm/sq, Metal2 to Metal4 0.103 ohm/sq and each Via1 to
Via3 cut 20 ohm (technology LEF). ``make check-macro-supply-160`` builds a
resistor network of every Metal1 to Metal4 shape and cut of each pin from
the GDS and draws the macro's whole current from each pin, evenly over the
contacts under its Metal1. The Liberty gives all of the macro's power to
``VDD`` and names no split with ``VDDARRAY``. Every stripe whose crossing
with a trunk lies within half of ``block(capture_supply_span)`` of the
macro's middle gets a stack like the layout's (12 Via4 and 4 TopVia1
cuts), held at the trunk's drop there, so the check never uses the
solver's one-node pin. The span is read from ``setup.tcl``, and the check
fails when the DEF's stacks differ from it. Other spans are reported
beside it.

On the release 3.0 layout, at 1.25 times the peak window's power at
160 MHz (8.56 mA a macro), the worst pin of each macro read:

.. list-table::
   :header-rows: 1

   * - span (um)
     - north, trunk + inside
     - south, trunk + inside
     - busiest shape, of its share
     - column current, south ``VSS!``
   * - 100 (3.0)
     - 14.0 + 8.3 mV, 1.86%
     - 8.1 + 8.0 mV, 1.34%
     - 1.66 (``VDD!`` Metal1)
     - 0.9 mA
   * - 200
     - 14.2 + 5.7 mV, 1.66%
     - 8.6 + 5.3 mV, 1.16%
     - 1.05
     - 1.9 mA
   * - 300
     - 14.4 + 3.5 mV, 1.49%
     - 9.3 + 3.1 mV, 1.03%
     - 1.05
     - 2.7 mA
   * - 400
     - 16.4 + 0.5 mV, 1.41%
     - 9.8 + 1.8 mV, 0.97%
     - 1.21
     - 3.5 mA
   * - 596 (all)
     - 16.5 - 0.1 mV, 1.37%
     - 12.1 - 0.4 mV, 0.97%
     - 1.30
     - 4.4 mA

The limits are 1.4% of 1.2 V and a share of 1. A short span leaves the
macro's own wiring to carry its current along the bar, and a long one lets
the trunks' difference drive column current through the south macro. On
the 3.0 grid no span met both limits at 160 MHz, and 300 um missed least,
so release 3.1 joins each capture macro within 300 um of its middle
(``block(capture_supply_span)``: 26 of the 52 ``VDD!`` and ``VSS!`` stripes
and 22 of the 48 ``VDDARRAY!`` stripes). With the wider top straps of
section Power grid the trunks' drop at the stacks fell by about 4 mV, and
the as-built layout reads, at 1.25 times the 160 MHz peak window's power
(``make check-macro-supply-160``):

.. list-table::
   :header-rows: 1

   * - pin, 300 um span
     - north, trunk + inside
     - south, trunk + inside
     - busiest shape, of its share
   * - ``VDD!``
     - 10.3 + 3.6 mV, 1.16%
     - 6.1 + 3.3 mV, 0.78%
     - 0.67 (south, Metal1)
   * - ``VDDARRAY!``
     - 10.3 + 2.9 mV, 1.10%
     - 6.2 + 2.6 mV, 0.73%
     - 0.37 (Metal3)
   * - ``VSS!``
     - 11.5 + 1.5 mV, 1.08%
     - 7.2 + 1.2 mV, 0.70%
     - 0.65 (south, Metal1)

Metal-only changes
~~~~~~~~~~~~~~~~~~

The next release is planned as a metal-only change of the routed 2.0
databases. Every cell, decap and fill cell stays in place with the same
master, and spare and revision cells are rewired. By default such a change
edits Metal1, Via1, Metal2, Via2 and Metal3. Metal4 to TopMetal2 carry the
grid, the macros' supply, the clock trunks and most of the long lanes, and
are left as they are.

Those three layers reach every spare pin. Each spare input and output is a
Metal1 shape inside its cell, which the router reaches with Via1 from
Metal2, as it already does for every tie connection of the spares. In the
partition the tie nets are routed on Metal1 to Metal3 alone, and at the top
all but 8 of their 4,754 wire segments are. A cluster is three rows of 24
um, so no spare pin lies more than 12 um from the cluster's edge, and
Metal2 (vertical) and Metal3 (horizontal) leave the cluster in both
directions. Decap Metal1 counts as a blockage: a new wire crosses decap
rows on Metal2 and Metal3 only, and lands on Metal1 only at pins. To change
a tie-driven input the Metal1 or Metal2 wire from its tie is cut and the new
net is brought in on Metal2 and Metal3. To reach the logic being changed,
the new wire joins the existing net at one of its cells' pins or at a
Metal2 or Metal3 segment of it.

A fix is then made as an ECO on the routed database: connect the spares,
cut only the wire that served the pins left, route the new branches with
every other wire held, and check that no cell, decap or fill cell moved and
that no mask from Via3 up changed (the sign-off's frozen check, with
``base_layers`` kept and ``layers`` naming the layers whose wires, vias and
fill stay unchanged: Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2
and TopMetal2). Release 2.1 is the first such change.

Release 2.1: FIFO overflow flag as a metal-only change
------------------------------------------------------

Release 2.1 adds the partition's STATUS bit 2, FIFO_OVERFLOW, and new
revision values (Angara-DSK interface, sections FIFO error flags and
Releases). It is made on the routed 2.0 databases of both levels without
adding, removing, moving or resizing a cell: spare and revision cells are
rewired, and only Metal1, Via1, Metal2, Via2 and Metal3 change. The 2.0 RTL,
scripts and databases stay as they are. In the release commit (f40e87c)
eco/rtl.patch holds the RTL change and eco/tb.patch the testbench and model
change, which ``make`` applies to copies under build/eco2/src. The patched RTL is synthesized with the 2.0
settings only as the reference for equivalence; none of its cells go into
the layout.

Function in the layout
~~~~~~~~~~~~~~~~~~~~~~

In the 2.0 RTL the FIFO's registered ``error`` is high in the cycle after
an overflow or underflow is seen, and ``draining`` is high in the cycle
after an overflow and low in the cycle after an underflow, since an
underflow needs ``running`` and an overflow clears it. So ``error`` and
``draining`` together mark an overflow in the cycle in which FIFO_ERROR
takes its set. The flag is one register:

``next = (error and draining) or (flag and not clear)``

where ``clear`` is the write of 1 to STATUS bit 0. The 2.0 netlist already
has ``not clear`` as the output of the NAND4 that feeds FIFO_ERROR's own
next state (``_24264_``, net ``_12111_``), and the STATUS address decode
as the NOR4 ``_12765_`` (net ``_00612_``). The read of bit 2 joins the
other bit-2 terms of the ring node's answer register, which the read mux
combines in the A21OI ``_12791_``: its input ``A2`` carries the inverted
OR of the THRESH1 and DELAY terms, and takes instead that term AND NOT
(STATUS selected AND flag).

The cells come from the cluster nearest FIFO_ERROR's register
(``u_regs.fifo_error_flag``), which the ECO script finds by query: cluster
``c13``, about 120 um away, whose six cells below do all of it. The flop is
a sink of the ungated ``core_clk`` tree since 2.0 (row N4), so its clock
stays as it is.

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - pins and nets after the change
   * - ``spare_c13_and2_0``
     - ``sg13g2_and2_2``
     - A ``u_link_fifo.error``, B ``u_link_fifo.draining``, X
       ``fifo_overflow_set``
   * - ``spare_c13_or2_0``
     - ``sg13g2_or2_2``
     - A ``fifo_overflow_set``, B ``u_regs.fifo_overflow_flag``, X
       ``fifo_overflow_hold``
   * - ``spare_c13_mux2_0``
     - ``sg13g2_mux2_2``
     - A0 ``fifo_overflow_set``, A1 ``fifo_overflow_hold``, S ``_12111_``
       (not clear), X ``fifo_overflow_next``
   * - ``spare_c13_flop_0``
     - ``sg13g2_sdfrbp_2``
     - D ``fifo_overflow_next``, RESET_B ``net1591``, Q
       ``u_regs.fifo_overflow_flag``; CLK on its 2.0 leaf, SCD and SCE
       still tied low, Q_N open
   * - ``spare_c13_inv_0``
     - ``sg13g2_inv_2``
     - A ``_00637_`` (the other bit-2 terms, inverted), Y
       ``status_bit2_terms``
   * - ``spare_c13_a21oi_0``
     - ``sg13g2_a21oi_2``
     - A1 ``_00612_`` (STATUS selected), A2 ``u_regs.fifo_overflow_flag``,
       B1 ``status_bit2_terms``, Y ``status_bit2_terms_n``, which drives
       ``_12791_`` pin A2 in place of ``_00637_``

``net1591`` is the reset net of FIFO_ERROR's own register, so the flag
leaves reset with it. It drove 7 pins and now drives 8, the fanout limit,
and each other existing net that gains a load stays below it
(``u_link_fifo.error`` 3, ``u_link_fifo.draining`` 5, ``_12111_`` 2,
``_00612_`` 4). Had a driver been full, the load would have taken another
net of the same buffer tree. Every input that the change uses is cut from
its tie, and no used cell has an input left tied. The cuts take the branches
of three tie nets: ``spare_c13_low_0`` (mux A0 and A1, flop D and RESET_B),
``spare_c13_low_1`` (mux S, A21OI A1, A2 and B1) and ``spare_c13_low_3``
(AND and OR inputs, inverter A).

The revision moves bit 0 of each set from its tie-low cell to the tie-high
cell beside it (row N3): the tie-high cell's output joins the bit's net and
the tie-low cell's output is cut from it, so the net keeps its wire to the
register and only its end at the tie pair changes. The partition's set
becomes 1 (ID 0xD5A1) and both top sets 3 (ID 0xD5C3, IDCODE 0x3D5C0A01).
The tie-low cell takes the tie-high cell's former net, which has no load,
so each cell of the pair keeps a net as in 2.0.

.. list-table::
   :header-rows: 1

   * - level
     - edited nets
     - of which
     - allowance for repairs
     - ``nets_rerouted`` goal
   * - ``dsk_adc``
     - 17
     - 6 new nets, 5 existing nets with a new load, ``_00637_`` with a
       load moved, 3 tie nets, the revision bit's net and the tie-high
       cell's former net
     - 5: one spare ``buf_4`` on a long branch (2 nets) and one inverter
       pair for hold (3 nets)
     - 22
   * - ``angara_dsk``
     - 4
     - the two revision bits' nets and the two tie-high cells' former nets
     - none: the two branches are a few micrometres of tie wire
     - 4

The goals stand in signoff/dsk_adc_eco2.toml and signoff/angara_dsk_eco2.toml of the release commit
and were written before the change was first run. The change needed neither
repair.

Routing
~~~~~~~

Every net keeps its wire, edited nets included, because a long net such as
the FIFO's ``error`` already runs on Metal4 and Metal5 across the partition,
and its Via3 and above are masks that 2.1 reuses (row M1). The edit stage
(flow/scripts/metal_edit.tcl, named eco2_edit.tcl in the release commit,
with each level's connection list in flow/<level>/eco2.tcl there) makes the connections and removes only the wire
elements that lead to no pin once a pin has left: the tie branches and the
read-path segment of ``_00637_``. For a revision bit, which gains a new
driver beside the old one, it removes only what stands on the tie-low
cell's pin. It stops if an element to be removed lies above Metal3.

The route stage (flow/scripts/metal_route.tcl, eco2_route.tcl in the
release commit) holds every unedited net as
a fixed wire. An existing net that gains a load is held whole as well, and
a temporary net takes its driver's pin and the new loads, so that each new
branch starts at the driver's pin, whose diffusion protects the new gate
when the branch's top layer is made. New nets, tie nets whose remaining wire
crosses a pin that the change uses, and the revision bits' nets are routed
by the router. All of them are held to Metal2 and Metal3, with Metal1 only
inside pins, but for a revision net with wire above Metal3, which would be
routed anew under a layer range and so gets none. Decap Metal1 is part of
the cells and so a blockage. After the route the temporary nets' wires join
their nets, stubs that lead to no pin are removed, and the stage stops if
any unedited net changed in any shape, or an edited net gained or lost a
shape on Via3 or above, or the wiring has an open, dead end or loop.

Equivalence and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Equivalence runs on the edited netlist before routing (row M3), against the
patched RTL's netlist before scan, with ``scan_en`` held at 0 as in 2.0.
The spare flop keeps its name, since a renamed cell counts as one removed
and one added; the check pairs it with ``u_regs.fifo_overflow_flag`` by
function. Each level's sign-off configuration includes its locked limits
unchanged, takes the patched RTL and bench, and has a frozen table whose
start is the routed 2.0 DEF, which keeps ``base_layers``, ``ports``,
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` with no exception
and holds Via3 to TopMetal2. The top's configuration takes the partition of
the change for ``levels``, and its LEF, which must come out equal to 2.0's,
since the top's wires to the partition pins stay.

The change must start from the 2.0 that went to masks, not only from a
rebuild (row M2). eco/base20.digest (release commit) holds one digest a layer of each
level's 2.0 GDS, flattened and merged, with the tool and kit versions and
the source of the GDS. ``make`` compares the rebuilt 2.0 GDS with it before
the change and stops on any difference. The 2.1 hand-off lists, for each
level, the layers whose digest differs from 2.0's, as the mask list of the
metal respin; it must name only Metal1, Via1, Metal2, Via2 and Metal3.

Scan
~~~~

In release 2.1 the flag is a spare flop outside the scan chains, since
joining it would have rewired a chain for one flop. Its capture coverage
there rests on the functional testbench. From revision 4 the flag is an
ordinary register and joins a chain like its neighbours.

Revision 4: the base of release 3.0
-----------------------------------

Release 3.0 is planned as a 160 MHz speed grade of the same function, on one
database per level that signs off at 133 MHz and at 160 MHz. Revision 4 is
its base. The RTL holds 2.1's flag as an ordinary register, which joins a
partition chain (2,685 flops in four chains of at most 672), and revision 4
(Angara-DSK interface, section Releases). Both levels are laid out from
``rtl/`` with the 2.0 flow at 133 MHz, so spares, decap, revision cells,
macro supply and outlines are as in 2.0. The one flow change gives the
partition's ``ring_clk`` a port buffer, because on the new placement its
clock mux landed five rows from the pin and the router tapered the trunk
beside the pin (runs/base30.rst).

The constraints take the period from the grade's setting (section Clocks
and modes). A first trial took both levels through placement, clock tree
and global route at 6.25 ns with nothing else changed, and met setup with
0.31 ns (partition) and 0.16 ns (top) at the slow corner on estimated wires
(runs/trial160.rst). The thinnest classes there are the SRAM reads into
their registers, the solver and FIR logic depth, and the BIST compare's
fanout at the top. The 3.0 plan starts from that record, and the RTL
changes that answer the solver, the FIR and the BIST compare are listed
under RTL freeze.


Release 3.0: the 160 MHz grade
------------------------------

Release 3.0 is revision 4 laid out at 6.25 ns and signed off at 133 and
160 MHz on the same databases: ``dsk_adc`` and ``angara_dsk`` with the
133 MHz limits, ``dsk_adc_160`` and ``angara_dsk_160`` with the 160 MHz
limits (setup uncertainty 0.1875 ns, everything else as at 133 MHz). Each
grade has its own design description, so the testbench, the workload and
power run at the grade's period. A part either runs at 160 MHz or is
screened to 133 MHz, with the same pins, views and revision.

Margins
~~~~~~~

Closure aims at +0.10 ns of setup at the slow corner at each level and in
flat timing, and +0.02 ns of hold at the fast corner. The loss from global
route to sign-off was measured by path class on the 3.0 RTL at 6.25 ns
(runs/closure160.rst): under 0.04 ns on register classes, where the wires
are known by global route, and up to 0.40 ns either way on port classes,
whose budgets count from a tree arrival that repair still moves. A port
class keeps over 0.7 ns at global route. We route a build only once it has
+0.40 ns at the top and +0.25 ns in the partition at global route with no
overflow. The 133 MHz sign-off of the same layout has 1.27 ns more on every
path held to the core period and about 0.35 ns more on the partition's core
pins, whose budgets are shares of the period.

SRAM read skew
~~~~~~~~~~~~~~

The SRAM read is the binding path at both levels and has no logic to
remove. At the slow corner the capture macro's access time is 5.56 ns after
derate and the read register's setup 0.32 ns, so with 0.19 ns of
uncertainty a read that starts and ends on the same clock arrival has
6.25 - 5.56 - 0.32 - 0.19 = 0.18 ns, less the wire to the register. We
therefore clock each SRAM 0.15 to 0.25 ns before its read registers. The
lower bound makes the read path at least as good as the solver and FIR
classes, and the upper bound keeps the write path into the SRAM, which
loses the same amount, far from its own limit (over 1.6 ns at the top).
The flow tries every net of the tree above the SRAM's old leaf, four sizes
of its buffer and a second buffer at the pins, and keeps the largest lead
inside the bounds with an edge of 0.15 ns at most. A slower edge costs
access time, 0.28 ns for each ns of clock slew in the kit's model. With 5%
derates on the clock path that the SRAM and its registers no longer share,
sign-off sees about 0.05 ns less lead than the tree stage.

Other classes
~~~~~~~~~~~~~

The solver, the FIR and the BIST compare got the RTL changes listed under
RTL freeze. The two copies of the BIST expected bit are fixed in the row
nearest their macro's read data before global placement, as is the
``step_fire`` register at its north pin, whose 4.1 ns outside budget leaves
2.15 ns of the period inside. The scan ports of chains 0 to 7, which run
through ``u_adc0`` and ``u_adc1``, stand on the north edge and the rest on
the south edge, and each partition's scan ports sit at 255 to 295 um on its
east edge, so no scan wire crosses more than about 1.2 mm. The link input
registers' branch is described under Clock tree; it removes one of the two
delay cells that their hold needs at the fast corner.

Macro supply at 160 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The grid is designed for the 160 MHz power, which is the larger. The
capture macros join the supply trunks only within 300 um of their middle
(section Macro supply), and each grade's IR drop and EM are checked at 1.25
times its own peak window's power.

