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

Views
-----

``make`` builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - corners or modes
   * - GDS
     - the block with its macros and partitions merged
     - one
   * - LEF abstract
     - outline, pins, routing obstructions, supply taps
     - one
   * - Liberty
     - timing model of the ports, with the block's clock insertion
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C)
   * - Verilog netlist
     - the routed netlist, scan included
     - one
   * - SPEF
     - parasitics of the routed block
     - per corner
   * - SDC
     - the block's constraints
     - ``func``, ``shift``, ``mbist``
   * - EM and IR reports
     - every supply shape and via at 1.25 times peak power
     - peak workload

The block uses every metal up to TopMetal2, so the chip should route
nothing over it. Signals inside use Metal1 to Metal5 and the supply grid
uses Metal5 to TopMetal2.

Pins
----

.. list-table::
   :header-rows: 1

   * - pins
     - edge and layer
     - place (um from the die's lower left corner)
   * - ``linkN_clk``, ``linkN_data``, ``linkN_valid``
     - west, Metal3
     - opposite partition N's own link pins
   * - ``out_data[24N+23:24N]``
     - east, Metal5
     - y 2,572 to 2,790 (N = 0), 1,816 to 2,034 (1), 1,060 to 1,278 (2),
       304 to 522 (3)
   * - ``core_clk``, ``core_rst_n``, ``out_valid``
     - east, Metal3
     - y 1,316.7, 1,320.9 and 1,325.1, in the gap between the macros
   * - ``step_fire`` and the ring group
     - north, Metal2 and Metal4
     - x 1,106.8 to 1,316.8
   * - TAP, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, Metal2 and Metal4
     - x 1,106.8 to 1,316.8

Port timing
-----------

Every budget below counts from the mean arrival of the port's clock at the
block's registers, not from the clock port. The Liberty model adds the
block's insertion delay for each corner, so chip timing done with the model
is correct as it stands.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - budget
   * - ``linkN_data[23:0]``, ``linkN_valid``
     - west
     - ``linkN_clk``, rising
     - input, may change 0 to 3.4 ns after the edge
   * - ``out_data[95:0]``, ``out_valid``
     - east
     - ``core_clk``, rising
     - output, 3.0 ns left to the receiving register
   * - ``step_fire``
     - north
     - ``core_clk``, rising
     - output, 4.1 ns left to the receiving register
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - north
     - ``ring_clk``, rising
     - input, 18 ns
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - north
     - ``ring_clk``, rising
     - output, 18 ns left to the receiving register
   * - TAP, ``test_mode``, ``scan_en``, scan chains
     - south
     - ``tck`` or ``core_clk``
     - as in the ``shift`` and ``func`` SDCs

Each input is timed with an ``sg13g2_buf_4`` driving it (``sg13g2_buf_8`` on
clock inputs) and each output with 20 fF of load. A heavier load needs a
buffer next to the pin on the chip side.

The planned insertion of ``core_clk`` inside the block is 4.7 ns, and the
limit is 5.1 ns. The east outputs and ``step_fire`` leave about that long
after the edge at the ``core_clk`` pin, so the acquisition memory writer and
the pulser should see the edge at the same time as the block's registers.
The chip's tree can do this by feeding the block's ``core_clk`` pin earlier
by the insertion that the Liberty model gives.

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

The link clocks must come from the same reference as ``core_clk``. A link
that runs even slightly slower or faster than the core will drain or fill
its FIFO, and after about five samples of drift the partition reports
FIFO_ERROR and needs a new calibration.

A link clock may stop and restart. The lanes of that partition then go
invalid, FIFO_ERROR is set, and the FIFO restarts by itself once the clock
is back. The delays stay loaded but must be calibrated again because the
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
  by five ``tck`` cycles with ``tms`` high.

After every core reset, and after power-up, a calibration is needed before
the output is aligned. After power-up the coefficient table holds unknown
data and must be loaded first.

Supply taps
-----------

There is one supply (VDD, 1.2 V) and one ground (VSS). Each rail has six
taps on TopMetal2, three on the north edge and three on the south edge,
where the outermost TopMetal2 strap of the rail crosses its three TopMetal1
trunks over the macro column. The chip's core ring must connect to all
twelve taps.

.. list-table::
   :header-rows: 1

   * - rail
     - taps (x in um)
     - strap centre (y in um)
     - current a tap at 1.25 times peak power
   * - VDD
     - 1,351.1, 1,393.1 and 1,435.1
     - 53.78 (south) and 2,933.78 (north)
     - about 21 mA
   * - VSS
     - 1,330.1, 1,372.1 and 1,414.1
     - 23.78 (south) and 2,963.78 (north)
     - about 21 mA

The currents share the 124 mA a rail of 1.25 times the measured 118.8 mW
peak evenly. The block holds its static drop to 0.55% (VDD) and 0.66%
(VSS) of 1.2 V at 1.25 times peak power in the top and under 0.1% in each
partition (commit eadec2d).

The block holds its static drop under 2% at 1.25 times peak power,
counted from the taps. Any drop in the core ring up to the taps belongs to
the chip's budget.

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

#. Read ID at hop 0 (0xD5C0) and at hops 1 to 4 (0xD5A0) to check the ring.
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
   high. IDCODE reads 0x0D5C0A01.
#. Shift instruction 1000 (MBIST_CTRL) and data 0x01. The run starts on
   Update-DR.
#. Shift instruction 1001 (MBIST_STATUS) and capture and shift its 16 bits
   until bit 1 (done) is set. A run takes roughly 10,000 core cycles
   (about 80 us).
#. Bit 2 set means every macro passed. Otherwise bits [15:4] show which of
   the 12 macros failed, numbered as in Angara-DSK interface, section
   Memory BIST.

To check the BIST itself, start a run with data ``(N << 4) | 0x03``, which
injects a fault into macro N. That macro must then fail.

BIST overwrites every macro. Reload the coefficient table and run a
calibration afterwards.

Scan
----

Scan runs with ``test_mode`` high, which puts every flop on ``core_clk``
and bypasses the reset synchronizers. The other clock inputs are not used
in test mode. Shift runs at up to 25 MHz with ``scan_en`` high through the
18 chains on ``scan_in[17:0]`` and ``scan_out[17:0]``. Chains 4N to 4N + 3
run through partition ``u_adcN`` and chains 16 and 17 through the top. No
chain holds more than 1,000 flops, and the netlist handed off gives their
exact lengths.
