Angara-DSK integration notes
============================

Angara-DSK is handed to the chip as one hard block, ``angara_dsk``,
1,460.64 by 2,993.76 um, with its four partitions already merged in. The link
inputs are on the west edge, the aligned samples on the east edge, the ring
and ``step_fire`` on the north edge and the TAP and test controls on the
south edge. Supply comes in from the chip's core ring through taps on the
north and south edges. The ports and registers are specified in Angara-DSK
interface, and the sizes and budgets behind the numbers below are derived in
Angara-DSK specification.

Six releases exist, and 3.1 is the one handed off. Release 1.1 added a
calibration abort to the top's registers as an ECO on the routed 1.0 top.
Release 2.0 is a new base (every mask) with 1.1's function built from the
RTL, spare cells and decap at both levels, revision cells behind the ID
registers, and the macros' supply joined so that the column's current no
longer runs along their pins. Release 2.1 adds a FIFO overflow flag to the
partition's STATUS register and new revision values, as a change of Metal1
to Metal3 on the routed 2.0 databases of both levels. Outline, supply taps,
ports and clocks are those of 1.0 in every release, and so are the pins up
to 2.1. Figures below that name no release come from the clean run of
release 2.1 (runs/release.rst); those of release 3.0 name it.

Release 3.0 is a new base (every mask) for two speed grades of one die,
160 MHz and 133 MHz. It has 2.1's function, with the overflow flag written
in the RTL, and revision 4 in its ID registers. It is laid out once at
6.25 ns and signed off on that layout at 6.25 ns and at 7.52 ns, so the
pins, views, netlist and parasitics are the same at both grades and only
the constraints differ (section Speed grades). Its outline and supply taps
are those of 1.0; the scan ports of chains 0 to 7 moved to the north edge
(section Outline and pins).

Release 3.1 is a new layout of both levels with 3.0's outline, pins, taps,
ports, register map and revision 4 identities. A TAP reset no longer starts
or alters a BIST run, a calibration takes REF_ADC and BASE_DELAY when it
starts, and each firing holds its STEP_WIDTH and STEP_WINDOW (Angara-DSK
interface, sections Resets and Calibration). The top's TopMetal2 and
corridor TopMetal1 straps are wider and the capture macros join the
trunks within 300 um of their middle, so its IR and EM figures hold at the
peak workload on committed coefficients. Figures of release 3.1 name it.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - how it is rebuilt
   * - 3.1 (handed off), revision 4
     - this tree (release run of b86043247f2ff465d086b0d6bfb6b4f4327a78fd)
     - ``make signoff``: both levels, their sign-off, the project's checks
       and the hand-off in ``build/handoff``
   * - 3.0, revision 4
     - e3065f6b2c1d5750d1923d62d4fc2e1b4c0fd7f4
     - check out that commit, then ``make signoff``
   * - 2.1 (handed off)
     - f40e87cde4b91bedbbff7e54ef4f8578dc1d8141
     - check out that commit, then ``make signoff``: the 2.0 levels, the
       comparison with the 2.0 layer digests, the change of both levels,
       their sign-off and the 2.1 hand-off in ``build/handoff``
   * - 2.0
     - 0c02f02ea935e0d8e23f882b5cf6031460d43959
     - check out that commit, then ``make signoff``
   * - 1.1
     - 58f25fb183bcba140e06eb8933a27422c60edd3c
     - check out that commit, then ``make signoff`` (1.0 levels, the ECO,
       its sign-off and the 1.1 hand-off)
   * - 1.0
     - e860fe6dfeb3f8e03faba0912cb3060a87bfea8b
     - check out that commit, then ``make signoff``

What 2.1 changes for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - pins, outline, LEF, supply taps, clock pin loads
     - none; the partition's LEF is equal to 2.0's and the top's abstract
       has the same pins and obstructions
   * - registers
     - partition STATUS bit 2 reads FIFO_OVERFLOW; partition ID 0xD5A1, top
       ID 0xD5C3, TAP IDCODE 0x3D5C0A01 (Angara-DSK interface, sections FIFO
       error flags and Releases)
   * - partition GDS, netlist, parasitics and timing models
     - six spare cells of the partition are wired as the flag and its read,
       and one revision bit moves to its tie-high cell; 17 nets are edited
       on Metal1 to Metal3, every cell stays in place
   * - top GDS, netlist, parasitics, timing model and SDC
     - the top takes the new partition views, and bit 0 of both revision
       sets moves to its tie-high cell (4 nets); the SDC is the same
   * - masks
     - a metal respin: only Metal1, Via1, Metal2, Via2 and Metal3 differ from
       2.0 at either level; every base layer and every mask from Via3 up is
       2.0's (the hand-off's mask list, ``reports/masks_<level>.rpt``)
   * - power and supply
     - as 2.0 within the run's spread; six spare cells switch
   * - firmware
     - can tell an overflow (STATUS bits 0 and 2) from an underflow (bit 0
       alone), and reads revision 3 at the top and 1 in each partition

What 2.0 changed for the chip:

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - pins, outline, LEF, supply taps
     - none
   * - clock pin loads
     - ``ring_clk`` and ``tck``, like ``core_clk``, now drive one buffer
       beside the pin: 9.5 and 9.6 fF at the typical corner in the Liberty
       model, where the 2.0 layout without those buffers loaded them with
       102 and 34 fF of wire
   * - registers
     - as 1.1 (CAL_CTRL bit 1 aborts, STATUS bit 6 reads aborted, DELAY0 to
       DELAY3 and the clamp bits change only at commit), with ID 0xD5C2, TAP
       IDCODE 0x2D5C0A01 and partition ID 0xD5A0 (Angara-DSK interface,
       section Releases)
   * - netlist, parasitics, GDS
     - rebuilt from the RTL; spare clusters, revision cells and decaps in
       both levels, fill only in the gaps that no decap fits
   * - timing model and SDC
     - rebuilt on the 2.0 top, the same constraints
   * - power and supply
     - the same workload power within a fraction of a milliwatt, a little
       more leakage from spares and decaps, and a higher static drop inside
       the block (still within its share, section Power, IR drop and
       electromigration)
   * - firmware
     - as 1.1; the revision in ID[3:0] and IDCODE[31:28] reads 2

Spare cells and revision cells
------------------------------

Both levels hold clusters of spare cells, so that a logic fix after masks
can be made in metal alone. The partition has 23 clusters on a staggered
grid over its core, the top 43 (two columns in the corridor, one cluster
beside each partition in the input strip, one at the mouth of each channel
and one in the gap between the macro pairs). Every logic cell lies within
150 um of a cluster. A cluster holds 2 ``inv_2``, 2 ``nand2_2``, 2
``nor2_2`` and one each of ``and2_2``, ``or2_2``, ``xor2_1``, ``mux2_2``,
``a21oi_2``, ``o21ai_1``, ``buf_4`` and ``sdfrbp_2``, with every input on
one of its four ``tielo`` cells and every output open (the input strip's
narrow rows leave out the mux and the flop). Each spare flop is held in
reset and clocked by a leaf of the ungated ``core_clk`` tree. The hand-off
reports ``reports/spares_dsk_adc.rpt`` and ``reports/spares_angara_dsk.rpt``
list every cluster with each cell's name, master, place and the state of
each pin.

The revision bits sit in pairs of one ``tiehi`` and one ``tielo`` cell
beside the register that reads them: four pairs in the partition (its
ID[3:0]), four at the top's ID read register and four at the TAP's data
register (IDCODE[31:28]). The same reports list them with the cell that
drives each bit.

A metal-only change is made on the routed databases of a released base as
an ECO stage (Angara-DSK specification, sections Metal-only changes and
Release 2.1): the spares or revision cells are rewired, only the wire that
served a pin left is cut, the new branches are routed on Metal2 and Metal3
with every other wire held, and fill stays where it is. Release 2.1 was made
this way on 2.0, and its commit holds the make rules (eco2.mk), patches and
sign-off configurations. A later change on revision 4 reuses the same
parts of this tree:

1. Write the base's layer digests from its release run's GDS or a clean
   rebuild of its commit: ``make base-digest-write BASE_DIGEST=eco/base.digest
   BASE_SOURCE="..."``, committed with the change. ``make base-digest`` then
   stops the change on any difference in the rebuilt base.
2. Write each level's connection list as a Tcl file of calls to the
   procedures in flow/scripts/metal_eco.tcl (spare queries, ``eco_connect``,
   ``eco_disconnect``, ``revision_bit_high``), and run the edit stage
   flow/scripts/metal_edit.tcl on a copy of the routed database with
   ``FLOW_CHANGE`` naming that list. It writes the edited database, the
   netlist for equivalence and the list of used spares.
3. Prove the edited netlist equal to the changed RTL before routing, then run
   the route stage flow/scripts/metal_route.tcl, the views and the GDS.
4. Sign off with a configuration that includes the locked limits and a
   ``[frozen]`` table whose start is the base DEF, keeping ``base_layers``,
   ports, pins, pin order, outline and clock tree with no exception, and
   ``layers`` from Via3 to TopMetal2.
5. Run the project's checks with ``PART_USED_SPARES`` and ``TOP_USED_SPARES``
   naming the used-spare lists (the floorplan check and the spare reports
   then hold used spares to their new nets and free ones to their ties), and
   build the hand-off with ``MASK_LEVELS="dsk_adc angara_dsk"``, which adds
   the mask list of each level against the base GDS.

Hand-off
--------

``make handoff`` builds every file below from the routed layouts, and
``make signoff`` runs it after the sign-off runs. The mask list is built only
for a metal-only change (``MASK_LEVELS``). The files land in
``build/handoff``, with a ``MANIFEST`` that gives each file's sha256 and the
commit it was built from. Each one can also be made alone, as the last
column gives it.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corners or modes
     - made by ``make``
   * - ``angara_dsk.gds``
     - the block with its partitions, SRAMs and cells merged
     - one
     - ``build/handoff/angara_dsk.gds``
   * - ``angara_dsk.lef``
     - outline, pins with their layers, VDD and VSS on the TopMetal2 straps,
       routing obstructions on Metal1 to TopMetal2
     - one
     - ``build/handoff/angara_dsk.lef``
   * - ``angara_dsk_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the ports, with the block's clock insertion
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
     - ``build/handoff/angara_dsk_<corner>.lib``
   * - ``angara_dsk.v``
     - the routed netlist of both levels, scan included, ``dsk_adc`` first
     - one
     - ``build/handoff/angara_dsk.v``
   * - ``angara_dsk_<corner>.spef``, ``dsk_adc_<corner>.spef``
     - parasitics of the top, and of the partition for each of its four
       instances (``read_spef -path u_adcN``)
     - slow, typical, fast
     - ``build/handoff/angara_dsk_<corner>.spef`` and
       ``build/handoff/dsk_adc_<corner>.spef``
   * - ``angara_dsk_<mode>_160.sdc``, ``angara_dsk_<mode>_133.sdc``
     - the block's constraints for each grade, resolved so that they read
       without the project's scripts, every exception with its reason
     - ``func``, ``shift``, ``mbist`` at 6.25 ns and at 7.52 ns
     - ``build/handoff/angara_dsk_<mode>_<grade>.sdc``
   * - ``reports/ir_em_<level>_160.rpt``, ``reports/ir_em_<level>_133.rpt``
     - static drop and EM at 1.25 times each grade's power over the peak
       window of the workload, with the current of each tap and a count of
       the supply
       shapes and vias covered
     - each grade's workload
     - ``check-ir-em-160``, ``check-ir-em-133``
   * - ``reports/clock_trunks_angara_dsk.rpt``,
       ``reports/clock_trunks_dsk_adc.rpt``
     - every clock trunk net of both levels, its width on each layer and each
       taper at a pin
     - one
     - ``check-trunks``
   * - ``reports/mbist_final.rpt``
     - memory BIST on the final netlists at 6.25 ns, clean and with a fault
       held from outside
     - functional
     - ``mbist-final``
   * - ``reports/spares_angara_dsk.rpt``, ``reports/spares_dsk_adc.rpt``
     - every spare cluster and cell (name, master, place, pins), each marked
       used or free, with the net of each used pin, and the revision cells
       with the cell that drives each bit
     - one
     - ``build/handoff/reports/spares_<level>.rpt``
   * - ``reports/masks_dsk_adc.rpt``, ``reports/masks_angara_dsk.rpt``
     - the mask list of the metal respin: the GDS layers whose digest
       differs from 2.0's at each level, which must lie within Metal1,
       Via1, Metal2, Via2 and Metal3 (2.1: Via1, Metal2, Via2 and Metal3 at
       both levels)
     - one
     - ``build/handoff/reports/masks_<level>.rpt``
   * - ``reports/insertion_<corner>.rpt``, ``reports/instances.rpt``
     - clock insertion from each clock port, placed instances by kind
     - slow, typical, fast
     - ``handoff-insertion``, ``build/handoff/reports/instances.rpt``

runs/handoff.rst records how each file was read as it is read here, and
what differed.

Speed grades
------------

A part that passes the 160 MHz screen runs its core and link clocks at
6.25 ns, and one that passes only the 133 MHz screen at 7.52 ns. The chip
uses the same GDS, LEF, netlist, parasitics and Liberty views for both,
since the views carry arcs and insertion, not the period. Only the
constraints change: time the block with the ``_160`` set at 160 MHz and
with the ``_133`` set at 133 MHz. In each set the setup uncertainty is 3%
of the period and the block's own pin budgets are those of the port
timing table below, which stay in nanoseconds at both grades. The ring,
TAP and scan shift run at 25 MHz at both grades. The power, drop and EM
figures of each grade come from its own workload run.

The timing model carries the block's insertion as clock tree path arcs, so
it must be timed with propagated clocks. It must also be timed with the
chip's OCV, because it folds the derate into its setup and hold arcs but
not into its clock-to-output arcs. So read, its port arcs are never more
than 10 ps more optimistic than the full netlist at any corner, and at most
20 ps more pessimistic (10.1 ps on ``ring_out_data`` at the slow corner of
1.1).

Each port budget in the SDC counts from a reference register
(``-reference_pin``), which stands for the mean arrival of the port's clock
at the block's registers. The register was chosen on the routed block as
the one nearest that mean at all three corners, within 5.5 ps.

The block uses every metal up to TopMetal2, so the chip should route
nothing over it. Signals inside use Metal1 to Metal5 and the supply grid
uses Metal5 to TopMetal2.

Outline and pins
----------------

The block is 1,460.64 by 2,993.76 um. Pins are 0.4 um deep at the edge,
and their places below are the pin centres in the hand-off LEF, in um from
the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - place
   * - west
     - ``linkN_clk``, ``linkN_data[23:0]``, ``linkN_valid``
     - Metal3
     - y 2,541.0 to 2,704.8 (N = 0), 1,785.0 to 1,948.8 (1), 1,029.0 to
       1,192.8 (2), 273.0 to 436.8 (3), opposite each partition's own pins
   * - east
     - ``out_data[24N+23:24N]``
     - Metal5
     - y 2,572.1 to 2,789.6 (N = 0), 1,816.1 to 2,033.6 (1), 1,060.1 to
       1,277.6 (2), 304.1 to 521.6 (3)
   * - east
     - ``core_clk``, ``core_rst_n``, ``out_valid``
     - Metal3
     - y 1,316.7, 1,320.9 and 1,325.1, in the gap between the macros
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``, ``step_fire``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2 and Metal4
     - x 1,107.8 to 1,185.6, ``step_fire`` at 1,185.6
   * - south
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[17:8]``, ``scan_out[17:8]``
     - Metal2 and Metal4
     - x 1,107.8 to 1,310.9

Port timing
-----------

The budgets below are those of the SDCs. In ``func`` and ``mbist`` an
output budget counts from the reference register of its clock (the mean
arrival of that clock at the block's registers), so the block's insertion
does not enter it. The link inputs count from the edge of ``linkN_clk`` at
the block pin, because at the top the link clocks reach only the
partitions, whose models carry that insertion themselves. The Liberty model
adds the block's insertion at each corner, so chip timing done with the
model is correct as it stands.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - ``func`` and ``mbist``
     - ``shift``
   * - ``linkN_data[23:0]``, ``linkN_valid``
     - west
     - ``linkN_clk``, rising
     - input, changes 0 to 3.4 ns after the edge at the pin
     - input, 0 to 16 ns on ``core_clk``
   * - ``out_data[95:0]``, ``out_valid``
     - east
     - ``core_clk``, rising
     - output, 3.0 ns left to the receiving register
     - output, 16 ns on ``core_clk``
   * - ``step_fire``
     - north
     - ``core_clk``, rising
     - output, 4.1 ns left to the receiving register
     - output, 16 ns on ``core_clk``
   * - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_rst_n``
     - north
     - ``ring_clk``, rising
     - input, 0 to 18 ns
     - input, 0 to 16 ns on ``core_clk``
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - north
     - ``ring_clk``, rising
     - output, 18 ns left to the receiving register
     - output, 16 ns on ``core_clk``
   * - ``tms``, ``tdi``
     - south
     - ``tck``, rising
     - input, 0 to 16 ns
     - input, 0 to 16 ns on ``core_clk``
   * - ``tdo``
     - south
     - ``tck``, falling
     - output, 16 ns left to the receiving register
     - output, 16 ns on ``core_clk``
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - north (7:0), south (17:8)
     - ``core_clk``, rising
     - 3.0 ns each way, held by ``scan_en`` at 0
     - 16 ns each way
   * - ``core_rst_n``, ``trst_n``
     - east, south
     - none
     - asynchronous, at most one core or ``tck`` period to the synchronizer
     - 0 to 16 ns on ``core_clk``

In ``shift`` the link and ring clocks are held low, ``test_mode`` is 1 and
``scan_en`` is free, so the one analysis times both shift and capture at
25 MHz.

Each input is timed with an ``sg13g2_buf_4`` driving it (``sg13g2_buf_8`` on
clock inputs) and each output with 20 fF of load. A heavier load needs a
buffer next to the pin on the chip side.

The east outputs and ``step_fire`` leave the block about one insertion delay
after the edge at its ``core_clk`` pin (1.90 ns at the slow corner, see
Clocks). The acquisition memory writer and the pulser should see the edge at
the same time as the block's registers, which the chip's tree can do by
feeding the block's ``core_clk`` pin earlier by the insertion that the
Liberty model gives.

Each link is a source-synchronous interface. Route ``linkN_clk`` with its
own data and valid bits, so that at the block pins the data changes no
earlier than the rising edge of ``linkN_clk`` and no later than 3.4 ns
after it. The block captures on the next rising edge. The four links may
have any phase against each other and against ``core_clk``, and the
calibration removes the skew between them, so no matching between links is
needed.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
   * - ``core_clk``
     - 133 MHz (7.52 ns), 25 MHz during scan shift
     - reference for the links
   * - ``link0_clk`` to ``link3_clk``
     - 133 MHz, forwarded by each ADC
     - same frequency as ``core_clk`` at any phase, treated as asynchronous
   * - ``ring_clk``
     - 25 MHz
     - asynchronous
   * - ``tck``
     - up to 25 MHz
     - asynchronous, ``tdo`` changes on the falling edge

Insertion from each clock port to the registers and SRAM clock pins that
it reaches, the latest and the earliest, as the hand-off's
``reports/insertion_<corner>.rpt`` give it on the hand-off netlist and
parasitics (limit 5.1 ns). A link clock runs straight to its partition's
pin, so its insertion is the partition's own.

.. list-table::
   :header-rows: 1

   * - clock port
     - sinks
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``core_clk``
     - 9,742
     - 1.896 to 1.715
     - 1.153 to 1.062
     - 0.742 to 0.684
   * - ``link0_clk`` to ``link3_clk``
     - 450 each
     - 1.126 to 1.032
     - 0.696 to 0.646
     - 0.451 to 0.421
   * - ``ring_clk``
     - 450
     - 1.625 to 1.536
     - 0.993 to 0.943
     - 0.639 to 0.602
   * - ``tck``
     - 80
     - 1.041 to 0.983
     - 0.646 to 0.601
     - 0.418 to 0.384

The link clocks must come from the same reference as ``core_clk``. A link
that runs even slightly slower or faster than the core will drain or fill
its FIFO, and after about five samples of drift the partition reports
FIFO_ERROR and needs a new calibration.

A link clock may stop and restart. The lanes of that partition then go
invalid, FIFO_ERROR is set, and the FIFO restarts by itself once the clock
is back. The word sampled at the last edge before the stop is written into
the FIFO at the first edge after the restart. The delays stay loaded but must be calibrated again because the
crossing may have moved.

Resets
------

The three resets are independent and may be asserted and released in any
order. ``core_rst_n`` and ``trst_n`` are asserted asynchronously and
released inside the block on their own clocks. ``ring_rst_n`` is driven on
``ring_clk`` by the ring host, with the budget of the ring bytes.

* ``core_rst_n``: keep ``core_clk`` running and hold the reset for at least
  16 core cycles, because the synchronized reset reaches the partitions
  through register stages. It also resets the link write sides, which
  release on the first link clock edges after it ends, whether the link
  clocks run during the reset or start later.
* ``ring_rst_n``: hold for at least one ``ring_clk`` cycle with the clock
  running. A frame can start in the first cycle after the reset. A
  half-received frame is lost, so the host should resend a frame whose answer
  it has not seen.
* ``trst_n``: hold low at power-up. The TAP can also be reset at any time
  by five ``tck`` cycles with ``tms`` high. A TAP reset leaves MBIST_CTRL
  and a BIST run alone. Those bits clear with ``core_rst_n`` and are
  released on ``tck``, so a BIST start needs a core reset since power-up
  and a few ``tck`` cycles after it.

After every core reset, and after power-up, a calibration is needed before
the output is aligned. After power-up the coefficient table holds unknown
data and must be loaded first.

Supply taps
-----------

There is one supply (VDD, 1.2 V) and one ground (VSS). Each rail has six
taps on TopMetal2, three on the north edge and three on the south edge,
where the outermost TopMetal2 strap of the rail crosses its three TopMetal1
trunks over the macro column. The chip's core ring must connect to all
twelve taps, each over a 10 by 10 um square of its strap. The LEF gives
every TopMetal2 strap of a rail as its supply pin, but the IR and EM
figures below hold only for a feed at these taps.

The currents are those of release 3.1 at the 160 MHz peak window (196.0 mW,
163 mA a rail) and at 1.25 times that, from the hand-off's
``reports/ir_em_angara_dsk_160.rpt``. At 133 MHz they scale with the power
(162.5 mW). The taps on the westmost trunk feed the most, so a core ring
sized for an even share of 27 mA a tap would be short there.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
     - peak (mA)
     - 1.25 times (mA)
   * - VDD
     - 1,351.1
     - 2,933.78 (north), 53.78 (south)
     - 48.72, 46.43
     - 60.90, 58.03
   * - VDD
     - 1,393.1
     - 2,933.78, 53.78
     - 21.80, 17.05
     - 27.25, 21.31
   * - VDD
     - 1,435.1
     - 2,933.78, 53.78
     - 13.89, 15.44
     - 17.36, 19.30
   * - VSS
     - 1,330.1
     - 2,963.78 (north), 23.78 (south)
     - 46.78, 45.49
     - 58.47, 56.86
   * - VSS
     - 1,372.1
     - 2,963.78, 23.78
     - 22.38, 18.11
     - 27.97, 22.64
   * - VSS
     - 1,414.1
     - 2,963.78, 23.78
     - 14.80, 15.75
     - 18.50, 19.69

Power, IR drop and electromigration
-----------------------------------

Power at the peak workload (a step calibration on committed coefficients
while all eight channels stream full-scale noise through the filters and
the capture buffers write) is 196.0 mW for the block at 160 MHz and
162.5 mW at 133 MHz, from the release 3.1 sign-off runs' power check on the
final netlists with their parasitics at the typical corner, over the peak
window of the workload run. Each partition draws 42.6 mW and 35.2 mW.

The block holds its static drop at 1.25 times peak power, counted from the
taps, to 1.135% (VDD) and 1.146% (VSS) of 1.2 V in the top and 0.117% and
0.082% in each partition at 160 MHz (0.943%, 0.950%, 0.096% and 0.068% at
133 MHz), against 1.4% and 0.6% of the 2% limit. Any drop in the core ring
up to the taps belongs to the chip's budget.

Every supply shape and via at both levels, and every supply pin of the
macros and partitions, stays within 35% of its DC limit in the technology
LEF at 1.25 times peak power. At 160 MHz the worst are the Metal4 vias of
the stacks at the north VSS taps (0.789 of that allowance), the north
coefficient macro's ``VSS!`` pin (0.674), the Metal1 rails (0.548 at the
top, 0.492 in a partition) and the TopMetal2 straps (0.478). The capture
macros join the trunks within 300 um of their middle, and their own wiring
to the stripes beyond stays within 1.16% of drop and 0.67 of its allowance
(``make check-macro-supply``). The reports list every macro and partition
supply pin with its current, and count every special-wiring segment and
via of VDD and VSS in the final DEFs to show that each one is covered by
the analysis.

Driving the register ring
-------------------------

The host sends four-byte frames on ``ring_in`` and reads answers on
``ring_out``, one frame at a time. The frame format, hops and status codes
are in Angara-DSK interface, section Register ring. Two examples:

.. list-table::
   :header-rows: 1

   * - access
     - bytes sent
   * - write 20 to BASE_DELAY at the top (hop 0, address 0x04)
     - 0x40, 0x04, 0x00, 0x14
   * - read STATUS of ``u_adc2`` (hop 3, address 0x01)
     - 0x98, 0x01, 0x00, 0x00

Each answer carries kind 3 in bits [7:6] of its header and the status in
bits [2:0]. In the worst case an answer leaves ``ring_out`` about 100 ring
cycles (4 us) after the last byte of its request, which is six node passes
of at most 6 cycles plus a 64-cycle access timeout. A host should wait 128
ring cycles before it treats a frame as lost.

A typical bring-up after the resets runs as follows:

#. Read ID at hop 0 (0xD5C4) and at hops 1 to 4 (0xD5A2) to check the ring.
#. Write 0 to COEF_ADDR, then the 512 coefficients to COEF_DATA, row by
   row and tap 0 to 7 within a row. COEF_DATA increments the address.
#. Write THRESH0 and THRESH1 in each partition to the middle of the step as
   that channel sees it.
#. Write REF_ADC and BASE_DELAY. The base must be at least the number of
   whole samples by which the latest ADC lags the reference.
#. Optionally arm the capture buffer with CAP_CTRL to record the step.
#. Write 1 to CAL_CTRL and poll STATUS until bit 0 clears. With the default
   STEP_INTERVAL of 2,048 cycles the 16 firings take 16 x 2,048 x 7.52 ns,
   about 250 us.
#. Check STATUS bit 1 (done) or bit 2 (failed), and read DELAY0 to DELAY3.

If STATUS reports a missing stamp, the usual cause is a threshold outside
the step on that ADC's channels. If a delay clamped, BASE_DELAY is too small
for the skew between the ADCs.

Running memory BIST through the TAP
-----------------------------------

BIST runs in the ``mbist`` mode, so ``core_clk`` must run at speed with
``test_mode`` and ``scan_en`` low. Instructions are 4 bits and data
registers are shifted in and out least significant bit first, as usual for
IEEE 1149.1.

#. Reset the TAP with ``trst_n`` or with five ``tck`` cycles with ``tms``
   high. IDCODE reads 0x4D5C0A01.
#. Shift instruction 1000 (MBIST_CTRL) and data 0x01. The run starts on
   Update-DR.
#. Shift instruction 1001 (MBIST_STATUS) and capture and shift its 16 bits
   until bit 1 (done) is set. A run takes about 5,200 core cycles (39 us
   at 7.52 ns, 33 us at 6.25 ns).
#. Bit 2 set means every macro passed. Otherwise bits [15:4] show which of
   the 12 macros failed, numbered as in Angara-DSK interface, section
   Memory BIST.

To check the BIST itself, start a run with data ``(N << 4) | 0x03``, which
injects a fault into macro N. That macro must then fail.

On the final netlists of both levels this sequence passes all 12 macros
(status 0x0006), a run with a fault injected into macro 5 and then macro 10
reports only that macro (0x0202, 0x4002), and a read-data bit of macro 3
held at 0 from outside the design makes macro 3 fail in every run and no
other (the hand-off's ``reports/mbist_final.rpt``).

BIST overwrites every macro. Reload the coefficient table and run a
calibration afterwards.

Scan
----

Scan runs with ``test_mode`` high, which puts every flop on ``core_clk``
and bypasses the reset synchronizers. The other clock inputs are not used
in test mode. Shift runs at up to 25 MHz with ``scan_en`` high through the
18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. Chains 4N to 4N + 3
run through partition ``u_adcN`` and hold 661, 661, 661 and 658 flops, and
chains 16 and 17 run through the top and hold 589 and 588. A bit shifted in appears at
``scan_out`` after that many shift cycles on the final netlists
(``make scan-shift scan-shift-top``). Where a chain passes from one clock
tree to another, a lockup latch holds the bit for half a cycle.
