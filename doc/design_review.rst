Angara-DSK design review
========================

The specification was reviewed against the requirements before any RTL was
written, by engineers who had not worked on it. They worked concrete cases
through the plan, recomputed its budgets and reported only faults they could
show with a failing case. Rows R1 to R11 come from that review and rows S1
to S4 from a second reading of the fixed plan. Rows T1 to T3 come from a
review of the top's outline as revised after the first full pass, which
narrowed the strip east of the partitions and turned the top's macros into
one column. Every fix is already part of
Angara-DSK specification and Angara-DSK interface.

A row stays open until the test or run that covers it exists and passes.
The testbench runs named below pass on the RTL and on both netlists in the
partition's sign-off run recorded in runs/, which also records the flow and
own checks named below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The solver subtracted in the wrong direction. With a reference mean
       of 40.00 samples, ADC 1 at 43.25 and a base of 16, ADC 1 was loaded
       with 19.25 and its skew grew from 3.25 to 6.5 samples. A model and a
       bench written from the same text would have agreed with the wrong
       RTL.
     - high
     - Delay is base + mean(reference) - mean(ADC), here 12.75. The base
       must cover the latest ADC behind the reference, and each ADC has a
       clamp flag.
     - Testbench ``+test=skews`` (known skews of both signs, whole and
       fractional, on the four links, with the loaded D and phase and the
       aligned east output checked) and ``+test=clamp`` (both clamp ends).
   * - R2
     - An 8-entry link FIFO starting at a seen fill of 4. With two to three
       cycles of synchronizer lag each way the write side sees 7 or 8 of 8,
       so overflow sets in normal running at some link phases.
     - high
     - 16 entries, 5-bit Gray pointers, start at a seen fill of 6. A
       cycle-by-cycle count gives at most 11 of 16 on the write side and at
       least 5 on the read side.
     - Testbench ``+test=phase``, which sweeps each link clock's phase
       across the core period and checks that no flag sets and no sample is
       lost or repeated.
   * - R3
     - The link clock stops after edge m. The reader kept reading and
       returned entries m-7 to m again as valid, and after the clock came
       back the crossing delay was off by up to 7 cycles.
     - high
     - Read only while the seen fill is above zero. On underflow or
       overflow the lanes go invalid, reading restarts at the start fill
       and the sticky FIFO_ERROR flag asks for a new calibration.
     - Testbench ``+test=linkstop``, which stops and restarts a link clock
       in mid-traffic and checks the invalid lanes, the flag and the
       restart.
   * - R4
     - One channel misses one of 16 steps. Dividing 31 stamps by 32 put
       that ADC 1.25 samples off, or the solver waited for a stamp that
       never came. With no marker the capture buffer never froze and a ring
       read of it could not finish.
     - medium
     - Search window after ``step_arm`` and a stamp count per channel. A
       missing stamp loads nothing and sets calibration-failed. The capture
       freezes without a marker, and a ring read while armed is answered
       busy at once.
     - Testbench ``+test=missed``, with steps lost on one channel, checking
       the status, the unchanged delays, the capture freeze and the busy
       read.
   * - R5
     - The host writes 0x5A to register 0x12. A ring reset cleared the
       address and data while the core's synchronizer already held the
       request, so the core wrote 0 to register 0.
     - medium
     - The node's outgoing address, data and direction registers have no
       reset and change only while request and acknowledge are both low.
     - Testbench ``+test=ringreset`` (``ring_rst_n`` at each phase of a
       write in flight, checking that it lands once or not at all) and
       ``+test=resets`` (core reset under a ring read).
   * - R6
     - ``shift`` held ``scan_en`` at 1 and the other modes run each domain on
       its own clock. In a capture cycle the core-to-link synchronizer paths
       become ``core_clk`` paths through two trees with about 0.15 ns of data
       delay at the fast corner, and no mode timed their hold.
     - medium
     - ``shift`` holds only ``test_mode`` and leaves ``scan_en`` free, so one
       40 ns analysis times shift and capture. Test-mode branches are
       balanced to the core tree within 300 ps.
     - Sign-off timing in mode ``shift`` at the fast corner (partition hold
       +0.06 ns), and the scan shift simulation through all 18 chains
       (``make scan-shift scan-shift-top``).
   * - R7
     - Two 784 um coefficient macros at mid-height left a 55 um gap (about
       210 tracks) for at least 209 north-south signals plus the BIST group,
       right where the clock spine passes.
     - medium
     - Coefficient table at the north end, capture buffer at the south end,
       and a macro-free corridor of at least 100 um along the partitions'
       east edges for the spine and the vertical buses.
     - Global route of the resized top ends with no overflow, before and
       after the repairs at global route (run record: top resize, with its
       congestion map). The floorplan check holds the corridor (210 um
       between keep-outs) and the macro column. The first full pass, with a
       100 um corridor, ended 8 tracks over on 6 edges.
   * - R8
     - Four chains of 900 flops meant 3,600 scan flops (229,000 um2 of a
       250,000 um2 budget), while the registers of the plan count about
       2,400 flops, which gives about 276,000 um2 and a larger die.
     - medium
     - Area and chains derived from one flop count (2,400 flops, four
       chains of 600), partition 1,052 by 701 um, die about 2,050 by
       2,970 um, all replaced by the first synthesis.
     - First synthesis cell and flop counts in Angara-DSK specification,
       section Size (2,685 flops, four chains of at most 672), and the
       floorplan check (53%, 1.504:1).
   * - R9
     - The plan claimed no hold padding across the partition boundary. At
       the fast corner 150 ps of skew plus about 0.18 ns of OCV on the
       unshared clock path beat a 0.18 ns data path, giving -0.11 ns, and
       only +0.04 ns at zero skew.
     - medium
     - Claim dropped. Top sinks balanced to partition flops within 100 ps,
       and boundary hold fixed with delay cells on the top side.
     - Flat timing across the hierarchy (``make check-flat``). Boundary hold
       at the fast corner was +0.055 ns on the routed levels.
   * - R10
     - Port registers clocked at 4.4 ns would miss a 3.0 ns output delay
       counted from the clock port.
     - not a fault
     - No change. Port budgets count from the mean clock arrival at the
       level's registers (``at_mean_arrival``), so insertion cancels. An
       early branch for the port registers would break the 300 ps
       port-register skew check. The plan now says so.
     - Sign-off timing on the top (sdc, slack and clocks), passed in the
       top's whole run on commit 2e807e1 (east outputs and ``step_fire``
       meet their output delays at every corner).
   * - R11
     - The latency table left out the macro's write edge. With two top
       stages it read 11 + D, while the count is 12 + D.
     - low
     - One top port register. The table is recounted to 11 + D through tap
       0, and 15 + D for a main tap at the centre of 8 taps.
     - Testbench ``+test=latency``, at D = 0, 1 and 255 in every lane and
       across core resets.
   * - S1
     - ``at_mean_arrival`` also hides the link tree. Link data may change
       0 to 3.4 ns after the ``linkN_clk`` edge at the port, while the pin
       registers see that edge up to 2.7 ns later, so an unpadded input
       captures a torn word.
     - high
     - A separate link input check at both corners with clock and data
       referenced to the ports, and hold repair of the link inputs in the
       flow.
     - Link input check (``make check-link``), on the routed layouts with
       their clock trees: worst hold +0.20 ns (partition) and +0.22 ns
       (top) at the fast corner, after the flow's hold repair against the
       port-referenced link clock.
   * - S2
     - A crossing late in the window but still valid had not been stamped
       yet when the window closed. The solver and the capture buffer acted
       at the close and treated the stamp or marker as missing.
     - medium
     - Each timestamper reports exactly once per search, found or not, and
       the solver waits for every report. The capture's no-marker freeze
       waits 272 cycles after the window closes.
     - Testbench ``+test=missed``, whose last calibration has a late
       crossing and checks that the stamp is used and the capture keeps the
       marker.
   * - S3
     - A ring write to COEF_DATA during a calibration met the solver's read
       on the single-port coefficient macro, so the write or the solver's
       row was lost.
     - medium
     - The solver owns the table from the start of a calibration to its
       last row read. A COEF_DATA access in that time is answered busy and
       changes nothing.
     - Testbench ``+test=skews``, which writes and reads COEF_DATA during a
       calibration and checks the busy status, COEF_ADDR and the table.
   * - S4
     - A core reset while a ring write was in flight. The request was still
       high when the core came out of reset, and the core side executed the
       completed write a second time.
     - medium
     - The core side accepts a request only after it has seen it low once
       since its own reset. The node sees the core reset through a reset
       synchronizer and ends accesses with status 2, with a 64-cycle
       timeout.
     - Testbench ``+test=ringreset``, which asserts ``core_rst_n`` at many
       points of a ring write and checks status 2 or done and that the write
       landed once or not at all, and ``+test=resets`` (an access as the
       core reset ends).
   * - S4a
     - A core reset of one core cycle during a COEF_DATA write. The
       request synchronizer's reset value (low) counted as the request seen
       low, the ring side had not yet dropped the request, and the write ran
       again after the reset, into word 0, sometimes after it had already
       landed at its own address.
     - medium
     - The request synchronizer leaves reset showing the request high, so
       only a sampled low arms the core side (RTL change after freeze, for
       this failing run).
     - Testbench ``+test=shortreset``, a one-cycle core reset at each core
       cycle from 20 to 51 after the write frame starts. It failed before
       the change and passes after it.

Revised top outline
-------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - A 300 um strip left at most 181 um beside the turned capture pair
       less keep-outs, narrower than the first pass's corridor that still
       overflowed, while the macro column blocks Metal1 to Metal4 over
       2,762 of 2,994 um, so every north-south net, including the 48 lane
       bits of ``u_adc0`` and ``u_adc1`` on their way to the capture
       buffer, must pass there.
     - high
     - Corridor sized from the nets that cross it beside the capture pair
       (302 on the placed top) and the vertical tracks at global route:
       230 um, 210 um between keep-outs, strip 359 um, die 4,372,800 um2
       within the 4,400,000 um2 goal.
     - Global route with no overflow and its congestion map (run record:
       top resize); the floorplan check holds the corridor and strip width.
   * - T2
     - A quarter turn R90 (DEF ``W``) put the macros' pin edges east, facing
       the die edge.
     - medium
     - R270 (DEF ``E``) for all four macros, pins facing the corridor.
     - The floorplan check reads each macro's pin side from its placed pin
       shapes, and fails on a case with one macro in R90
       (``make top-check-case``).
   * - T3
     - The gap between the macro pairs lies at about 1,285 to 1,425 um,
       beside ``u_adc2``, while ``core_clk`` was still to enter at
       mid-height (1,497 um), behind a macro.
     - low
     - ``core_clk`` and ``core_rst_n`` enter the east edge in the gap
       (1,317 and 1,321 um; the gap runs from 1,216.7 to 1,401.0 um), and
       the tree is built from there.
     - Insertion script (1.92 ns at the top against 5.1 ns) and the
       sign-off clock checks on the resized top.

Release 1.1: calibration abort as an ECO
-----------------------------------------

The release 1.1 section of the specification and of the interface document
was reviewed in the same way, with aborts worked through every phase of the
sequencer and every state of the solver. The 1.1 bench was the 1.0 bench
with a patch (commit 58f25fb), and its cases now stand in the bench itself
(tb/abort_tests.svh).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - STEP_WIDTH 255 and an abort in the first cycle of a firing: the pulse
       runs 254 more cycles while the report drain takes about 10, so a new
       start about 160 cycles later restarts the sequencer with ``step_fire``
       still high, and the pulser sees one pulse of about 415 cycles and no
       rising edge for the new run's first firing.
     - high
     - The drain ends only once the sequencer is idle with ``step_fire`` low
       and at least 16 cycles have passed; a start in the drain is ignored.
     - 1.1 bench, ``testmode``: STEP_WIDTH 255, abort in a firing's first
       cycle, starts in the drain and in ``E`` ignored, a start in ``E + 1``
       rises three cycles after the fall, every pulse 255 cycles, DELAYn, D
       and taps exact.
   * - E2
     - Abort in the fetch of ADC 1: DELAY0 and DELAY1 already hold the delays
       written at compute, while nothing commits and the partitions keep the
       old D; clamp bits set at compute stay set.
     - medium
     - DELAY0 to DELAY3 and the clamp bits are written only with
       ``load_commit``.
     - 1.1 bench, ``testmode``: aborts in compute, fetch and the first and
       last load cycle of each ADC with settings that clamp, checking DELAYn,
       the clamp bits and the east port; a later calibration commits exactly.
   * - E3
     - The new ID replaces the read multiplexer's cone, so the swept gates
       count as removed start cells and ``frozen`` fails with only the clock
       connections excepted.
     - high
     - The removed cells stand under ``except`` with their reason.
     - ECO sign-off ``frozen`` passes; its 64 excepted cells are the stage's
       removed-cell list (runs/eco1.rst).
   * - E4
     - The router moves untouched nets and clock trunks, and antenna repair
       reroutes long nets, so ``nets_rerouted`` passes a goal taken from the
       cone count and a rerouted trunk can narrow.
     - medium
     - Every clock net is held as a special net while the changed nets
       route, leaves that cross a new cell aside; the goal counts antenna
       reroutes and the signal nets that must move for pin access.
     - ECO sign-off goals (nets rerouted within 1,750); ``make check-trunks``
       on the ECO database, all 141 trunk nets. Signal nets beside new cells
       still move (runs/eco1.rst).
   * - E5
     - The configuration name ``angara_dsk_eco1`` has no locked limits file.
     - not a fault
     - None needed: it includes the locked ``angara_dsk.limits.toml``.
     - ECO sign-off ``lock``.
   * - E6
     - A crossing found before the abort still sends its marker word to the
       east port, so the capture buffer freezes on it, not with the
       no-marker flag.
     - low
     - The interface document states both outcomes.
     - 1.1 bench, ``testmode``: capture armed across an abort after the
       reference crossing freezes on the marker; the write-latency search
       freezes with the no-marker flag.
   * - E7
     - 55 of the 181 ``core_clk`` leaf nets of the 1.0 top already drive 8
       pins, the kit's fanout limit.
     - low
     - A new register joins the nearest leaf with fewer than 8 pins (and at
       most two new registers, within a level of the tree's usual depth).
     - ECO sign-off ``electrical`` (fanout) and ``clocks``.

Release 2.0: a base for metal-only changes
------------------------------------------

The release 2.0 section of the specification (spare cells, revision cells,
decap and the macro supply) was reviewed against the requirements, the
sign-off command's notes and the kit's cell LEF and Liberty, with the spares
and revision cells worked through ordinary operation and a later metal-only
change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - N1
     - ``sg13g2_decap_4`` has Metal1 from its rails to mid-height, where
       plain fill has rails only. Placed with the fill after routing, decaps
       land within 0.18 um of the router's pin-access patches and jogs, or on
       them: Metal1 spacing errors and supply shorts, which IHP's deck does
       not waive.
     - high
     - Decaps fill the free sites after the last repair that moves or adds
       cells and before detailed routing; plain fill goes in after routing,
       and an ECO round refills with plain fill only.
     - Sign-off ``routing`` and ``drc`` on both 2.0 layouts; decap counts in
       runs/base20.rst.
   * - N2
     - On a square grid of pitch p a cell in the middle of a square is p from
       each cluster, so a 150 um grid gives 150 um, not 100 um; the input
       strip, over 1 mm from the corridor, had no cluster.
     - medium
     - Reach stated as 150 um and measured as the largest distance from any
       logic cell to its nearest cluster; a staggered grid, two corridor
       columns at about 180 um, one cluster in the input strip at each
       partition's height.
     - Floorplan check at both levels (largest distance, cluster count and
       content), with bad inputs that remove a cluster.
   * - N3
     - A top revision bit feeds the ID read path (north) and the TAP's
       IDCODE (south), about 2 mm apart in the plan; one pair cannot sit next
       to both.
     - medium
     - Two sets of four pairs at the top, one at each register, always set
       alike.
     - Bench reads of ID 0xD5C2, IDCODE 0x2D5C0A01 and partition ID 0xD5A0;
       floorplan check of pair adjacency (a split pair and a removed set as
       bad inputs); sign-off ``equiv`` and ``rtl`` on the final netlists.
   * - N4
     - Clock leaves are built to the fanout limit of 8, so a spare flop
       joined to the nearest leaf in metal makes it 9 and fails
       ``electrical``, and splicing the cluster's buffer under the leaf
       delays its sinks by about 0.19 ns.
     - medium
     - Spare flops are sinks of the ungated ``core_clk`` tree from the start,
       balanced with the others, held in reset with data and scan inputs
       low.
     - Sign-off ``clocks`` and ``electrical``; insertion and trunk checks;
       floorplan check that every spare flop is on ``core_clk`` and in no
       chain.
   * - N5
     - The kit has no ``xor2_2`` or ``o21ai_2``, and with the drive-1 cells
       and four tie cells for the tied inputs a cluster is about 254 um2, not
       230.
     - low
     - ``xor2_1`` and ``o21ai_1``; tie cells counted; shares restated.
     - Cell counts by master in the hand-off's spare-cell report.

Release 2.1: FIFO overflow flag as a metal-only change
------------------------------------------------------

The release 2.1 section of the specification was reviewed against the
requirements, the whole plan and the sign-off command's notes, with the new
flag, the revision bits, the reroute, the frozen comparison and the
equivalence worked through ordinary operation, resets, a flag set meeting a
clear, and the budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - M1
     - The FIFO's ``error`` runs across the partition to the register block
       and uses Metal4 and Metal5. Given a new gate input and rerouted in
       full on Metal1 to Metal3, it would lose its Via3 to Metal5 shapes:
       ``frozen`` fails on ``layers``, and the reused upper masks would land
       on moved Metal3.
     - high
     - Every net keeps its wire; only the elements that serve a pin left are
       removed, and new branches are routed on Metal2 and Metal3 from the
       driver's pin, with every other wire held. The route stage stops on
       any removed or added shape on Via3 or above, or on any change to an
       unedited net.
     - The route stage's own comparison; sign-off ``frozen`` (``layers``,
       ``base_layers``) and ``antenna`` on both changed levels; each new
       branch's layers and length in runs/eco2.rst.
   * - M2
     - ``make signoff`` rebuilds 2.0 and changes the rebuild. A changed tool
       or kit, or a route drawn differently, would move a Metal4 wire, and
       ``frozen`` and the mask list would still pass against the rebuild
       while the masks reused from 2.0 no longer fit.
     - high
     - eco/base20.digest (in the 2.1 release commit, f40e87c) holds one digest a layer of each level's 2.0 GDS
       with the tool and kit versions and its source; ``make`` stops before
       the change if the rebuilt 2.0 differs; the 2.1 hand-off lists the
       layers whose digest changed.
     - The digest comparison in the clean ``make signoff`` of 2.1, seen to
       stop once on a copy with one Metal4 shape moved; the mask list in the
       2.1 hand-off.
   * - M3
     - The reference netlist has the flag as a register of the register
       block, the changed layout as ``spare_c13_flop_0``. Renaming the spare
       would count one cell removed and one added against goals of 0.
     - medium
     - The spare keeps its name; equivalence pairs it by function against
       the patched RTL's netlist before scan, with ``scan_en`` held at 0;
       the first run is on the edited netlist before routing.
     - Equivalence on the edited netlist in the ECO's make rules; sign-off
       ``equiv`` and ``rtl`` at the partition level.
   * - M4
     - A long branch from a small FIFO flop could miss the slew limit, and a
       spare ``buf_4`` on it edits two more nets, so a goal equal to the
       connection list's count would fail, and raising it afterwards sets a
       goal after the result.
     - low
     - The goal counts the connection list plus an allowance written before
       the first run: one buffer (2 nets) and one inverter pair (3 nets) in
       the partition, none at the top.
     - Sign-off ``goals`` on both changed levels.

Release 3.0: the 160 MHz grade
------------------------------

The release 3.0 section of the specification was reviewed against the
requirements, the trial at 6.25 ns and the sign-off command's notes, with
the macro supply, the margins and the two grades on one layout worked
through.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The IR solver joins every shape of a macro supply pin in one node, so a
       turned capture macro is a bar beside the TopMetal1 trunks. About 96%
       of the south capture macro's busiest ``VSS!`` shape is column current
       passing through it, which reaches about 0.89 of its share at 160 MHz
       and more with more connections.
     - high
     - The capture macros join the trunks only within 300 um of their
       middle (stacks elsewhere removed after the grid is built), and a
       model of the macro's own wiring from the kit's GDS judges the drop
       and current to the unjoined stripes. The 1.68
       times power rise is explained in runs/macro_supply160.rst: more
       writes per microsecond in the workload at 6.25 ns, squared by the
       power tool's reading of the macro's enable and write enable as
       independent. No TopMetal1 was added beside the south pair: the
       9 um left there took no strap from the grid generator, and the drop
       stays within its limit without one.
     - ``make check-ir-em`` and ``make check-macro-supply`` at 1.25 times
       each grade's peak window power (``-160``, ``-133``); sign-off ``ir``
       of ``angara_dsk_160``; worst shape before and after in
       runs/macro_supply160.rst and runs/macro_supply_model.rst.
   * - G2
     - The loss from global route to sign-off was taken from 2.1, not from
       the 3.0 RTL. Applied at 6.25 ns, the solver and the BIST compare
       would sign off near zero.
     - high
     - Measured by path class on the 3.0 RTL built at 6.25 ns: 0.04 ns or
       less on register classes, up to 0.40 ns either way on port classes
       with over 0.7 ns to spare. The plan's gate (+0.40 ns top, +0.25 ns
       partition at global route) was kept.
     - runs/closure160.rst (base-625 against its sign-off timing); sign-off
       ``slack`` of ``dsk_adc_160`` and ``angara_dsk_160``.
   * - G3
     - Both grades sign off one GDS, and a top takes the newest passing
       partition run on it. With ``dsk_adc`` run after ``dsk_adc_160``, the
       160 MHz top would count 26.24 mW a partition instead of about 32 mW
       and read a lower drop.
     - medium
     - Each top configuration names its own grade's partition report under
       the ``dsk_adc`` macro, and ``make signoff`` runs each grade's
       partition before its top.
     - ``check-grade-order`` in ``make signoff``, which reruns the 160 MHz
       top's power, size and levels after the 133 MHz partition run and
       compares them with the whole run; ``check-grade-order-case`` without
       the report key, which must differ.

The review also checked the following and found them sound:

* the D = 0 bypass, and that D = 1 to 255 never read the address being
  written
* macro sizes, bottom-edge pins and registered reads at the slow-corner
  access time
* the solver widths (23-bit sums, 18-bit stamps, 1/64 result)
* one coefficient row per phase, with four 12-bit taps in each 64-bit word
* port widths, lane mapping, the 18 scan ports and the pin count on every
  edge
* two-stage multipliers at the slow corner
* the 2.2 and 2.5 ns insertion budgets
* IR drop and electromigration at an estimated 130 mW
* for the revised outline: its arithmetic, 99 east pins against 523 Metal5
  tracks in each lane band, the 3.0 ns output budget across the strip, a
  shorter clock trunk, and the TopMetal1 trunk arithmetic
* for release 2.0: decap leakage and its exclusion from the size targets,
  dont_touch on spare gates with the flop left free, tie fanout within 8, a
  spare flop known after reset, a revision bit changed in Metal1, Metal2 and
  Via1 alone, IDCODE bit 0 still 1, spares out of the 18 chains, static IR
  unaffected, and 1.0 and 1.1 still building from their commits
* for release 2.1: the three revision values with bit 0 moved in all three
  sets and both top sets equal, the flag setting in the same cycle as
  FIFO_ERROR from the registered ``error`` and ``draining``, an overflow or
  an underflow meeting the clear, a write of bit 2 alone, the flag never set
  without FIFO_ERROR, a core reset clearing both flags and a ring reset
  leaving them, the first access after reset, the spare flop already a sink
  of ``core_clk`` so the clock tree needs no exception, the logic fitting
  one cluster, two loads on the flag, timing and hold on the new paths, and
  the layer list; and the 2.0 plan's count of tied inputs, which is 30
