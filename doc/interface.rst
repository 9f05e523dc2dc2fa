Angara-DSK interface
====================

Angara-DSK takes four dual-channel 12-bit ADC links on the west edge and
delivers the eight channels, aligned in time, as one 96-bit word per core
cycle on the east edge. This document gives what is seen at the ports and in
the registers, for the top (``angara_dsk``) and for the hardened partition
(``dsk_adc``, placed as ``u_adc0`` to ``u_adc3`` from north to south). The
numbers that the testbench needs are stated here once. The document
describes release 3.1, revision 4 of the die. The section Releases lists
what differs in 1.0 to 3.0.

Conventions
-----------

Samples are 12-bit two's complement. Channel ``c`` (0 to 7) belongs to ADC
``c / 2`` and partition ``u_adc(c / 2)``. Within a link word, the even
channel sits in bits [11:0] and the odd channel in bits [23:12]. One sample
per channel arrives every link cycle, and every port that carries samples
moves one sample per channel per core cycle. A "cycle" below is a
``core_clk`` cycle unless it says otherwise.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``link0_clk`` to ``link3_clk``
     - in
     - own
     - forwarded link clock of ADC N, 133 MHz
   * - ``link0_data[23:0]`` to ``link3_data[23:0]``
     - in
     - linkN_clk
     - two samples, channel 2N in [11:0], channel 2N+1 in [23:12]
   * - ``link0_valid`` to ``link3_valid``
     - in
     - linkN_clk
     - the word on ``linkN_data`` holds samples
   * - ``core_clk``
     - in
     - own
     - core clock, 133 MHz; 25 MHz during scan shift
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low; also resets the link write sides
   * - ``out_data[95:0]``
     - out
     - core_clk
     - aligned samples, channel c in [12c+11:12c]
   * - ``out_valid``
     - out
     - core_clk
     - all eight lanes of ``out_data`` are valid
   * - ``step_fire``
     - out
     - core_clk
     - step request to the calibration pulser, high for STEP_WIDTH cycles
   * - ``ring_clk``
     - in
     - own
     - register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - ring_clk
     - ring reset, active low, driven by the ring host on ``ring_clk``; resets
       only the ring nodes
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - ring_clk
     - ring bytes from the host
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - ring_clk
     - ring bytes to the host
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - tck
     - IEEE 1149.1 test access port; ``trst_n`` resets only the TAP
   * - ``tdo``
     - out
     - tck
     - test data out, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - static
     - 1 puts every flop on ``core_clk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - core_clk
     - scan shift enable
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - core_clk
     - scan chains: 4N to 4N+3 run through ``u_adcN``, 16 and 17 through the top

Every input is driven by ``sg13g2_buf_4`` (clock inputs by ``sg13g2_buf_8``)
and every output drives 20 fF.

Partition ports
---------------

Every port but clocks, resets and test controls is registered inside the
partition next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``link_clk``, ``link_data[23:0]``, ``link_valid``
     - in
     - link_clk
     - as ``linkN_*`` at the top
   * - ``core_clk``
     - in
     - own
     - core clock
   * - ``core_rst_n``
     - in
     - core_clk
     - core reset, already synchronized by the top (asserted asynchronously,
       released on a ``core_clk`` edge)
   * - ``out_data[23:0]``
     - out
     - core_clk
     - the partition's two delayed and filtered lanes
   * - ``out_valid``
     - out
     - core_clk
     - both lanes valid
   * - ``out_marker[1:0]``
     - out
     - core_clk
     - lane word carries the marked crossing sample of a step
   * - ``out_overrange[1:0]``
     - out
     - core_clk
     - lane's input sample was at a code limit, or the filter saturated
   * - ``stamp_valid[1:0]``
     - out
     - core_clk
     - one-cycle report of a channel's search result, once per search
   * - ``stamp_found[1:0]``
     - out
     - core_clk
     - with ``stamp_valid``: 1 if a crossing was found in the window
   * - ``stamp_time[35:0]``
     - out
     - core_clk
     - channel k's stamp in [18k+17:18k]: 12 whole cycles, 6 fraction bits
   * - ``step_arm``
     - in
     - core_clk
     - high while the search window is open
   * - ``load_valid``, ``load_addr[4:0]``, ``load_data[11:0]``
     - in
     - core_clk
     - write into the shadow delay and coefficient registers
   * - ``load_commit``
     - in
     - core_clk
     - one-cycle pulse: shadow registers become active
   * - ``mbist_en``
     - in
     - core_clk
     - memory BIST owns both macros
   * - ``mbist_port``
     - in
     - core_clk
     - 0: BIST works through port A, 1: through port B
   * - ``mbist_write``, ``mbist_read``
     - in
     - core_clk
     - BIST write or read in this cycle, both macros at once
   * - ``mbist_addr[7:0]``, ``mbist_data[1:0]``
     - in
     - core_clk
     - BIST address, and the background bit written to every data bit of the
       channel 0 and channel 1 macro
   * - ``mbist_compare``, ``mbist_expect``
     - in
     - core_clk
     - compare the data of the read issued in this cycle against ``mbist_expect``
       in every bit
   * - ``mbist_clear``
     - in
     - core_clk
     - clears ``mbist_fail``
   * - ``mbist_fail[1:0]``
     - out
     - core_clk
     - sticky mismatch flag of the channel 0 and channel 1 macro
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[7:0]``,
       ``ring_out_valid``, ``ring_out_data[7:0]``
     - as at the top
     - ring_clk
     - the ring's path through this partition
   * - ``test_mode``, ``scan_en``
     - in
     - static, core_clk
     - as at the top
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - core_clk
     - the partition's four scan chains

Data path
---------

Link capture
~~~~~~~~~~~~

The partition registers ``link_data`` and ``link_valid`` at its pins on
``link_clk`` and writes every link cycle, valid or not, into a 16-entry
asynchronous FIFO with 5-bit Gray pointers. Valid travels as a data bit. The
core side is stopped after reset. It starts when the fill it sees (write
pointer as synchronized, minus read pointer) reaches 6, and then reads one
entry every cycle while the fill it sees is above zero.

If the core side sees a fill of zero while running (underflow), or the write
side sees a full FIFO (overflow, in which case it does not write), the lanes go
invalid, reading stops until the start fill of 6 is seen again, and the sticky
flag ``FIFO_ERROR`` is set in the partition's STATUS register. After an
overflow the write side stays stopped until it sees the FIFO empty, while the
core side drains the remaining entries as invalid words, so the restart begins
from an empty FIFO. A new calibration is needed after either error. With all link clocks running at the core
frequency, at any phase, the flag never sets and no sample is lost or
repeated.

An overflow also sets ``FIFO_OVERFLOW`` in the same STATUS register, in the
same cycle as ``FIFO_ERROR``, and an underflow does not. Firmware can then
tell the two errors apart: an overflow points at a link clock faster than
the core's, or at a link that wrote while the core side was stopped, and an
underflow at a link that stalled or started late. The two flags and their
clear are described under Partition registers.

The FIFO read register is the partition's first core register. All latency
figures count from it. With the link clock at the core frequency, a link
word reaches the FIFO read register 6 to 13 core cycles after it is
sampled at the link pins, by the phase between the two clocks and the
crossing's synchronizers. The exact count is free within that range and
moves by up to one cycle at a core reset.

Edge timestamper
~~~~~~~~~~~~~~~~

Each channel has a timestamper. A search opens in the first cycle in which
the partition's ``step_arm`` pin register is high, and stays open while that
register is high. At the top, the search of every channel opens one cycle
after ``step_fire`` rises at the north port and stays open for STEP_WINDOW
cycles. Let the
samples that leave the FIFO during the search be numbered ``x[0]``,
``x[1]``, and so on, with ``x[0]`` the sample in the FIFO read register in
the cycle the search opens. The first ``n >= 1`` with ``x[n-1] < T`` and
``x[n] >= T``, where ``T`` is the channel's THRESH register, is the crossing.
Invalid samples never form a crossing and break the pair. The stamp is

    ``stamp = 64 * (n - 1) + floor(64 * (T - x[n-1]) / (x[n] - x[n-1]))``

computed by a six-step restoring divider, so it is exact. The whole part is
12 bits, so a window is at most 4095 cycles. Sample ``x[n]`` carries the
marker bit through the delay line and filter.

Each search ends with exactly one report, a one-cycle ``stamp_valid`` with
``stamp_found`` and ``stamp_time``: found, no later than 8 cycles after the
crossing sample; or not found, two cycles after ``step_arm`` falls at the partition pin
(one pin register, then the search logic). A new
search never opens while the divider of the last one is still busy, because
the sequencer keeps ``step_arm`` low for at least 16 cycles between windows.

Delay line
~~~~~~~~~~

Each channel writes a 16-bit word into its two-port 256x16 macro every
cycle at write address ``w`` (incrementing), and reads at ``w - D`` through
the other port. The word holds the sample in [11:0], over-range in [12]
(the input sample is -2048 or +2047), the marker in [13] and valid in [14].
For ``D = 0`` the word takes a register bypass of the same latency, because
the macro gives no defined data when one address is read and written in the
same cycle. The read data is registered at the macro's pins. A word read from
an address that has not been written since reset (or since a BIST run) is
treated as invalid, so macro contents never reach the east port as valid
samples after D is raised.

Fractional-delay filter
~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has an FIR_TAPS-tap filter (FIR_TAPS = 6, fixed for the design)
on the delay line output ``d[n]``:

    ``y[n] = sat12((sum over k of c[k] * d[n-k] + 512) >>> 10)``

with 12-bit two's complement coefficients ``c[k]`` (1024 is unity), an
arithmetic shift, and saturation to -2048..2047. ``d[n-k]`` for an invalid
word counts as 0. Valid, marker and over-range follow tap 0: the output word
takes them from ``d[n]``, and over-range is also set when ``sat12`` clipped.
Coefficients sit in shadow registers and become active on ``load_commit``.
The reset value of every coefficient is 0, except tap 0, which resets to
1024.

Latency
~~~~~~~

A sample that enters the FIFO read register in cycle ``t`` leaves the top's
east port in cycle ``t + 11 + D`` when it passes through tap 0 (unity in tap
0, others zero). This is the same for every lane, after every reset, and
for every D from 0 to 255.

.. list-table::
   :header-rows: 1

   * - stage from the FIFO read register
     - cycles
   * - delay-line write register
     - 1
   * - macro write, read at distance D, read data register
     - D + 2
   * - tap register, product (2), sum (2), round and saturate (1)
     - 6
   * - partition output register
     - 1
   * - top port register at the east edge
     - 1
   * - total through tap 0
     - 11 + D

Partition load interface
------------------------

.. list-table::
   :header-rows: 1

   * - ``load_addr``
     - shadow register
   * - 0 to 7
     - channel 0, coefficient of tap 0 to 7
   * - 8 to 15
     - channel 1, coefficient of tap 0 to 7
   * - 16
     - channel 0 integer delay D in ``load_data[7:0]``
   * - 17
     - channel 1 integer delay D in ``load_data[7:0]``
   * - 18 to 31
     - ignored

Taps at or beyond FIR_TAPS are accepted and ignored. ``load_commit`` copies
every shadow register into the active one in one cycle, for both channels
at once. A load word in the cycle of ``load_commit`` goes to its shadow
register only and takes effect at the next commit. The active D and coefficients change between two samples: the word
that leaves the read register in the cycle after the commit is read at the
new distance, so samples around a change of D are skipped or repeated, and
the filter history mixes old and new delays for FIR_TAPS - 1 words. The
new coefficients act on a partition output no later than the first word
read at the new distance, which leaves the partition 11 cycles after the
cycle in which ``load_commit`` is high at its pin. Before that word, the
cycle in which they take over is free. After reset, D is 0 in both channels and the shadow registers equal
the active ones.

Register ring
-------------

The ring runs on ``ring_clk`` from ``ring_in`` through the top node, then
``u_adc0``, ``u_adc1``, ``u_adc2`` and ``u_adc3``, and back through the top
to ``ring_out``. The host sends frames of four bytes on consecutive cycles
with ``ring_in_valid`` high, and sends the next frame only after the answer
to the last one has left ``ring_out``.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - header: [7:6] kind (0 idle, 1 write, 2 read, 3 answer), [5:3] hop, [2:0] status
   * - 1
     - register address
   * - 2
     - data [15:8]
   * - 3
     - data [7:0]

Each node stores a whole frame before it acts. A write or read whose hop is
0 is for this node: the node performs it and sends on an answer frame with
the same address, hop 0, a status and, for a read, the read data. The answer
to a write carries the request's data unchanged, also for a read-only
register, where the write is answered done and changes nothing. A request
with hop above 0 leaves with hop minus 1. Answers and idle frames (kind 0)
pass every node and the top exit unchanged.
The top node has hop 0 and ``u_adcN`` hop N + 1. A request that comes back to
the top exit unanswered leaves as an answer with status 4. Each node adds a
delay of at most 6 ring cycles plus the access time. At a node, a read and a write reach
the core side the same number of core cycles after their frames are
stored.

.. list-table::
   :header-rows: 1

   * - status
     - meaning
   * - 0
     - done
   * - 1
     - busy: the resource is in use; nothing was changed
   * - 2
     - core in reset, or the access timed out; a write may or may not have
       taken effect
   * - 3
     - no register at this address; nothing was changed
   * - 4
     - no node at this hop

A node hands each access to its core-clock registers by a four-phase request
and acknowledge. The address, data and direction registers that it hands
over have no reset and change only while request and acknowledge are both
low, so a reset of either side alone cannot create or corrupt a register
write: the write issued lands once or not at all. The core side accepts a
request only after it has seen the request low at least once since its own
reset, sampled through its synchronizer. The synchronizer comes out of reset
showing the request high, so a core reset of any length, even one core
cycle, cannot make a request that is still high look new. The node sees the core's reset through a reset synchronizer on
``ring_clk``: while it is asserted, the node ends any access in flight and
answers new ones with status 2. It also ends an access with status 2 when no
acknowledge arrives within 64 ring cycles. The ring host drives
``ring_rst_n`` on ``ring_clk``, like the ring bytes, and the nodes take it
without a synchronizer, so a frame may start in the first ring cycle after
the reset ends. After a ring reset every node is idle and any half-received
frame is lost.

Every register of the top and the partitions is 16 bits. Unused bits read 0
and ignore writes.

Top registers (hop 0)
~~~~~~~~~~~~~~~~~~~~~

A read of the write-only CAL_CTRL or CAP_CTRL is answered done with data 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - R
     - 0xD5C4
     - block identity, [15:4] fixed, [3:0] from revision cells
   * - 0x01
     - CAL_CTRL
     - W
     - 0
     - writing 1 to bit 0 starts a calibration (ignored while one runs);
       writing 1 to bit 1 aborts a running calibration (ignored while none
       runs and once the solver has reached its commit); a write with both
       bits 1 is an abort only
   * - 0x02
     - STATUS
     - R
     - 0
     - [0] calibration busy, [1] calibration done, [2] calibration failed,
       [3] capture armed, [4] capture frozen, [5] capture froze without a
       marker, [6] calibration aborted, [11:8] delay clamped for ADC 3..0,
       [15:12] stamp missing for ADC 3..0
   * - 0x03
     - REF_ADC
     - RW
     - 0
     - [1:0] reference ADC
   * - 0x04
     - BASE_DELAY
     - RW
     - 16
     - [7:0] base delay in whole samples
   * - 0x05
     - STEP_INTERVAL
     - RW
     - 2048
     - cycles from one firing to the next; values below STEP_WINDOW + 16
       act as STEP_WINDOW + 16
   * - 0x06
     - STEP_WIDTH
     - RW
     - 8
     - [7:0] cycles that ``step_fire`` stays high; 0 acts as 1 and reads
       back as 0
   * - 0x07
     - STEP_WINDOW
     - RW
     - 1024
     - [11:0] cycles that ``step_arm`` stays high; 0 and 1 act as 2 and
       read back as written
   * - 0x08
     - CAP_CTRL
     - W
     - 0
     - writing 1 to bit 0 arms the capture buffer; 1 to bit 1 freezes it
   * - 0x09
     - CAP_POST
     - RW
     - 128
     - [7:0] words kept after the marker word
   * - 0x0A
     - CAP_ADDR
     - RW
     - 0
     - [10:3] word, [2:0] lane for the next CAP_DATA read
   * - 0x0B
     - CAP_DATA
     - R
     - 0
     - [11:0] the sample at CAP_ADDR, counted from the oldest word written
       since arming; then CAP_ADDR increments
   * - 0x0C
     - CAP_MARK
     - R
     - 0
     - [7:0] position of the marker word, counted from the oldest word
       written since arming
   * - 0x10
     - COEF_ADDR
     - RW
     - 0
     - [8:3] phase row, [2:0] tap for the next COEF_DATA access
   * - 0x11
     - COEF_DATA
     - RW
     - 0
     - [11:0] coefficient at COEF_ADDR; every access increments COEF_ADDR
   * - 0x20 to 0x23
     - DELAY0 to DELAY3
     - R
     - 0
     - [13:0] delay loaded for ADC N, in 1/64 samples, written at the
       commit

ID[3:0] are set by revision cells, tie cells whose value can be changed by a
metal-only revision, and read 4 in this revision. The top holds a second set
of revision cells at the TAP for the version field of its IDCODE. The two
sets always carry the same value, so ID[3:0] equals IDCODE[31:28].

Partition registers (hop N + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - R
     - 0xD5A2
     - partition identity, [15:4] fixed, [3:0] from the partition's revision
       cells
   * - 0x01
     - STATUS
     - R, W1C
     - 0
     - [0] FIFO_ERROR (write 1 to clear), [1] FIFO running (read only),
       [2] FIFO_OVERFLOW (read only, cleared with FIFO_ERROR)
   * - 0x02
     - THRESH0
     - RW
     - 0
     - [11:0] channel 0 threshold, two's complement
   * - 0x03
     - THRESH1
     - RW
     - 0
     - [11:0] channel 1 threshold
   * - 0x04
     - DELAY
     - R
     - 0
     - [7:0] active D of channel 0, [15:8] of channel 1

FIFO error flags
~~~~~~~~~~~~~~~~

STATUS holds two sticky flags of the link FIFO. ``FIFO_ERROR`` (bit 0) is
set by an overflow or an underflow, and ``FIFO_OVERFLOW`` (bit 2) by an
overflow only. Both are core-clock registers. The FIFO's core side registers
its error in the cycle after it sees the overflow or underflow, and both
flags read 1 from the cycle after that. An overflow therefore sets the two
flags in the same cycle, and a read of STATUS sees both or neither. An
overflow sets ``FIFO_OVERFLOW`` also when ``FIFO_ERROR`` is already set by an
earlier underflow. ``FIFO_OVERFLOW`` never reads 1 while ``FIFO_ERROR``
reads 0.

A write to STATUS with bit 0 set clears both flags. They read 0 from the
cycle after the core side performs the write. Bit 2 of the written data is
ignored, so a write of bit 2 alone, or any write with bit 0 clear, changes
neither flag. Bit 1 ignores writes. A new error that the core side registers
in the same cycle as the clearing write wins over the clear for the flags it
sets:

.. list-table::
   :header-rows: 1

   * - in the cycle of the clearing write
     - FIFO_ERROR after it
     - FIFO_OVERFLOW after it
   * - no new error
     - 0
     - 0
   * - an overflow registered
     - 1
     - 1
   * - an underflow registered
     - 1
     - 0

A core reset (``core_rst_n``) clears both flags, and a ring reset
(``ring_rst_n``) leaves both as they are. A ring read of STATUS that the core
side performs in the first cycle after a core reset ends reads both flags 0,
or is answered with status 2 as described under Register ring. After a ring
reset alone, the first read reads the flags as they were before it.

Releases
--------

Release 3.1 has the ports, pins, register map and identities of 3.0
(revision 4). In 3.0 a TAP reset cleared the MBIST_CTRL bits and could
start a BIST run, the solver read REF_ADC and BASE_DELAY in each ADC's
compute cycle, and the sequencer read STEP_WIDTH and STEP_WINDOW in every
cycle of a firing. Revision 4, the base of release 3.0, has the ports,
pins, register map and function of 2.1 and new revision values. Release 2.1 has the ports, pins and
register map of 2.0 with one bit more, partition STATUS bit 2
(FIFO_OVERFLOW), and new revision values. Release 2.0 has the ports, pins
and register map of 1.1, and the two differ only in the top's ID and the
TAP's IDCODE. Release 1.0 is commit e860fe6, release 1.1 is commit 58f25fb,
release 2.0 is commit 0c02f02 and release 2.1 is commit f40e87c.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0
     - 1.1
     - 2.0
     - 2.1
     - 3.0 base (revision 4)
   * - top ID (0x00)
     - 0xD5C0
     - 0xD5C1
     - 0xD5C2, [3:0] from revision cells
     - 0xD5C3, [3:0] from revision cells
     - 0xD5C4, [3:0] from revision cells
   * - TAP IDCODE
     - 0x0D5C0A01
     - 0x0D5C0A01
     - 0x2D5C0A01, [31:28] from revision cells
     - 0x3D5C0A01, [31:28] from revision cells
     - 0x4D5C0A01, [31:28] from revision cells
   * - partition ID (0x00)
     - 0xD5A0
     - 0xD5A0
     - 0xD5A0, [3:0] from revision cells
     - 0xD5A1, [3:0] from revision cells
     - 0xD5A2, [3:0] from revision cells
   * - partition STATUS bit 2
     - reads 0
     - reads 0
     - reads 0
     - FIFO_OVERFLOW
     - FIFO_OVERFLOW
   * - CAL_CTRL bit 1
     - none
     - abort
     - abort
     - abort
     - abort
   * - CAL_CTRL with bits 0 and 1 both 1
     - a start
     - an abort only
     - an abort only
     - an abort only
     - an abort only
   * - STATUS bit 6
     - reads 0
     - calibration aborted
     - calibration aborted
     - calibration aborted
     - calibration aborted
   * - DELAY0 to DELAY3, STATUS [11:8]
     - written for each ADC as its delay is computed, ahead of its load
     - written for all four ADCs in the cycle that ``load_commit`` is high
     - as in 1.1
     - as in 1.1
     - as in 1.1
   * - end of a calibration
     - done or failed
     - done, failed or aborted
     - done, failed or aborted
     - done, failed or aborted
     - done, failed or aborted

Nothing differs at the pins or ports between these releases. Release 1.1 was
made as an ECO on the routed 1.0 top and changed only the top, so its
partition is that of 1.0. Release 2.1 is a change of Metal1 to Metal3 and
Via1 and Via2 on the routed 2.0 databases of both levels, made with spare
and revision cells, so every cell of 2.0 stays in place. Revision 4 is laid
out anew from its RTL, where FIFO_OVERFLOW is an ordinary register of the
partition's register block.

Calibration
-----------

Writing 1 to CAL_CTRL bit 0 starts a calibration, and writing 1 to bit 1
aborts it (see Calibration abort below). Every CAL_CTRL write is answered
done. A write of 0, or of bit 1 alone while idle, changes nothing. A
calibration that starts clears the done, failed, aborted, clamp and
stamp-missing bits of STATUS.

The sequencer fires 16 times. Each firing raises ``step_fire`` for STEP_WIDTH
cycles and ``step_arm`` for STEP_WINDOW cycles, both starting in the same
cycle, to all four partitions through the same number of registers. Firings
start STEP_INTERVAL cycles apart. Each firing takes STEP_WIDTH and
STEP_WINDOW in its first cycle and keeps them to its end, so a write of
either during a calibration acts from the next firing. A STEP_INTERVAL write
acts from the cycle after it, on the firing under way too.

A calibration takes REF_ADC and BASE_DELAY in the cycle its start is
accepted and uses that pair for all four ADCs, so a later write of either
acts from the next calibration.

The solver waits for all 16 reports of each of the eight channels. It adds
the found stamps of both channels of each ADC (23-bit sums). If an ADC has
fewer than 32 found stamps, nothing is loaded, STATUS bit 2 and that ADC's
stamp-missing bit are set, and the delays stay as they were. Otherwise, with
``m(N) = floor(sum(N) / 32)`` in 1/64 samples:

    ``delay(N) = 64 * BASE_DELAY + m(REF_ADC) - m(N)``

clamped to 0..16383, and the ADC's clamp bit is set when it clamps. Then
``D = delay >> 6`` and the phase row ``p = delay & 63``. For each ADC the
solver reads row ``p`` of the coefficient table, writes taps 0 to 7 and D of
both channels over the load interface, and after the last ADC pulses
``load_commit`` to all four partitions in one cycle. DELAY0 to DELAY3 and the
clamp bits (STATUS [11:8]) are written for all four ADCs in the cycle that
``load_commit`` is high, so DELAY0 to DELAY3 always give the delays that the
partitions use. STATUS bit 1 is then set. A calibration thus ends done
(bit 1), failed (bit 2) or, after an abort, aborted (bit 6).

Solver timing
~~~~~~~~~~~~~

The solver keeps a fixed schedule, which the abort below refers to. Let
cycle ``r`` be the cycle in which the last of the 128 reports is on the
partition pins (``stamp_valid`` high); the solver takes a report in the cycle
it is on the pins.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
   * - collect
     - from the start to ``r + 1``
   * - check (missing stamps)
     - ``r + 2``
   * - compute ADC ``N``
     - ``r + 3 + 22N``
   * - fetch of ADC ``N``'s row (three cycles)
     - ``r + 4 + 22N`` to ``r + 6 + 22N``
   * - load of ADC ``N`` (18 words)
     - ``r + 7 + 22N`` to ``r + 24 + 22N``; word ``k`` is on the load
       interface (``load_valid`` high) in cycle ``r + 8 + 22N + k``
   * - commit
     - ``r + 91``; ``load_commit`` is high in ``r + 92``

The coefficient table
~~~~~~~~~~~~~~~~~~~~~

Row ``p`` holds the eight 12-bit taps of phase ``p``: taps 0 to 3 in the
first 64x64 macro, taps 4 to 7 in the second, tap ``k`` in bits
[12(k mod 4)+11 : 12(k mod 4)]. The table is written and read over the ring
through COEF_ADDR and COEF_DATA. The solver has the table to itself from the
cycle a calibration starts until the taps of the last row it read have been
loaded into the partitions, or after an abort until no row read of the
solver is in flight (see Calibration abort). A COEF_DATA access in that time
is answered busy and changes nothing. The table has no reset; its content
after power-up is unknown.

Calibration abort
~~~~~~~~~~~~~~~~~

An abort lets firmware stop a calibration without a core reset, which would
also clear the loaded delays and restart every FIFO. Let cycle ``A`` be the
cycle after the CAL_CTRL write reaches the top's register block; this is the
cycle in which an abort takes effect. An abort counts when the solver is in
collect, check, compute, fetch or load in cycle ``A``. In the commit cycle
(``r + 91``, in which the last word, ADC 3 address 17, is on the load
interface) it is ignored and the calibration ends as usual. One cycle earlier
it counts, and that last word is never issued. A write with bits 0 and 1
both 1 is an abort only: a running calibration is aborted and none is
started, and while idle nothing happens.

From cycle ``A``:

* The sequencer starts no further firing. The last rising edge of
  ``step_fire`` is at most in cycle ``A + 1``. A ``step_fire`` pulse that has
  risen runs to its full STEP_WIDTH, exactly as without the abort.
* ``step_arm`` at the partition pins is low from cycle ``A + 2``, which closes
  every open search window. Each timestamper sends its one report for that
  window as usual: a stamp after its divider, or not found.
* The solver takes no report from cycle ``A`` on. No load word is issued
  from cycle ``A + 1`` on, and no ``load_commit`` follows, so the partitions
  keep their active D and taps. Words already written into the partitions'
  shadow registers by the cut load are never committed, and the next
  calibration that passes writes all 18 words of every partition again
  before its commit.
* DELAY0 to DELAY3 keep the committed delays, and the clamp, stamp-missing,
  done and failed bits read 0 (they were cleared at the start).
* The coefficient table goes back to the ring once no row read of the solver
  is in flight: from cycle ``A + 2``, or ``A + 4``, ``A + 3`` and ``A + 2``
  when the abort takes effect in the first, second and third fetch cycle. A
  COEF_DATA access whose frame starts after the answer to the aborting write
  has left ``ring_out`` is always served.

The solver then drains. The last report of a cut window can reach it in
cycle ``A + 9`` (a crossing in the last cycle that the partition's arm
register is high, then the six-step divider and the report register). The
drain lasts at least 16 cycles and ends in cycle ``E``, the first cycle at or
after ``A + 16`` in which the sequencer is idle and ``step_fire`` is low. With
STEP_WIDTH 255 and an abort in the first cycle of a firing, ``E`` is the
cycle in which ``step_fire`` first reads low again. During the drain
STATUS reads busy, every report is ignored, and a start is ignored as any
start while busy. From cycle ``E + 1``, busy reads 0 and aborted reads 1, in
the same STATUS read, and aborted stays 1 until the next calibration starts
or a core reset. A start after the drain behaves as any other, and its first
``step_fire`` rises at least three cycles after the last one fell.

The capture buffer is not told of the abort. An armed buffer treats the cut
window like any other: if the reference lane's crossing was found before the
cut, its marker word reaches the east port at most 272 cycles later and the
buffer freezes CAP_POST words after it; otherwise it freezes with the
no-marker flag 272 cycles after the window closed.

Capture buffer
--------------

Arming clears the frozen and no-marker flags and starts writing the east-port
word (the value on ``out_data``) into the two 256x48 macros every cycle, as
a ring of 256 words. The first word after arming whose reference lane
(channel ``2 * REF_ADC``) carries a marker is the marker word. CAP_POST
words after it, the buffer freezes. If no marker word has been seen, it
freezes with the no-marker flag after writing the east-port word of the
272nd cycle after ``step_arm`` falls at the partition pins at the end of the
first search window after arming (272 cycles being the longest pipeline from
a crossing to the east port). Writing bit 1 of CAP_CTRL freezes it at once.
A freeze while not armed does nothing. A write with both bits set arms and
freezes the buffer at once: the earlier record is dropped, CAP_MARK reads 0
and no new word is written. While armed, a CAP_DATA read
completes at once with status busy.

Memory BIST
-----------

The BIST runs March C- on each of the 12 macros through its BIST ports, at
the full core clock, on one solid background whose first element writes 0:
up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0). March C-
writes and reads both values in every cell in both address orders, so one
background is complete. Two-port macros are tested once through port A and
once through port B, so a delay-line macro takes 256 x 10 x 2 = 5,120
accesses and a run is done about 5,200 core cycles after Update-DR. All macros
run in parallel; the 64-word coefficient macros finish early. While BIST
runs, functional writes to the macros are blocked, so a calibration or
capture in progress is spoiled and must be repeated.

.. list-table::
   :header-rows: 1

   * - macro index
     - macro
   * - 0, 1
     - ``u_adc0`` channel 0, channel 1 delay lines
   * - 2 to 7
     - ``u_adc1`` to ``u_adc3``, in the same order
   * - 8, 9
     - coefficient table, taps 0 to 3 and taps 4 to 7
   * - 10, 11
     - capture buffer, lanes 0 to 3 and lanes 4 to 7

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 for its state machine, instruction register
(4 bits, captures 0001) and BYPASS. It holds no boundary-scan register.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - IDCODE (after reset)
     - 0001
     - 32 bits, 0x4D5C0A01: version 4 in [31:28] from the TAP's revision
       cells, part 0xD5C0 in [27:12], manufacturer 0x500 in [11:1], and 1 in
       bit 0
   * - MBIST_CTRL
     - 1000
     - 8 bits; on Update-DR with bit 0 set the BIST starts; bit 1 asks for a
       fault to be injected into the macro numbered in bits [7:4] (12 to 15
       inject nothing); captures 0
   * - MBIST_STATUS
     - 1001
     - 16 bits captured on Capture-DR: [0] busy, [1] done, [2] all passed
       (reads 1 only together with bit 1), [15:4] fail flag of macro 11..0,
       set as soon as its mismatch is found during the run
   * - BYPASS
     - 1111 and every other code
     - 1 bit

An injected fault inverts the data written to word 37 by the first w1
element of that macro (bit 0 of a top macro's word, every bit of a
delay-line word, whose background bit is the macro's own at the partition's
pins), so the following r1 must fail in that macro and in no other. A run starts
only on an Update-DR of MBIST_CTRL with bit 0 set, never on a TAP reset. A
start while busy is ignored. The status clears when a new run starts.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - resets
     - does not touch
   * - ``core_rst_n``
     - every core-clock register at the top and in the partitions; the link
       write sides, through a synchronizer on each link clock; the core halves
       of the ring handshakes; the MBIST_CTRL start and fault-select bits,
       through a synchronizer on ``tck``
     - ring nodes, TAP state machine and instruction register, macro
       contents, coefficient table
   * - ``ring_rst_n``
     - the ring nodes (frame buffers, request and acknowledge on the ring side)
     - everything on ``core_clk`` and ``tck``
   * - ``trst_n``
     - the TAP state machine and instruction register (Test-Logic-Reset,
       IDCODE selected)
     - the MBIST_CTRL bits and the BIST controller, so a TAP reset never
       starts, stops or changes a BIST run

During a core reset the east port shows ``out_valid`` low, the calibration
and capture state is cleared and the loaded delays return to D = 0 with tap 0
at unity. A core reset moves the FIFO crossing by up to one cycle, so a
calibration is needed after every core reset. A ring access in the first
cycles after a reset of either side is answered normally or with status 2,
never acted on twice. No port accepts a transfer while the logic behind it
is in reset: link words before the core reset ends are not written, ring
requests during a core reset are answered with status 2, and the TAP ignores
``tms`` while ``trst_n`` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write and read of one delay-line word in one cycle (D = 0)
     - the register bypass is used; the macro is not read
   * - ring access to COEF_DATA while the solver owns the table
     - answered busy, nothing changed
   * - ring read of CAP_DATA while the capture is armed
     - answered busy at once
   * - start written to CAL_CTRL while a calibration runs
     - ignored, answered done
   * - ``load_commit`` while samples stream
     - takes effect between two samples, as described under the load interface
   * - MBIST start during a calibration or capture
     - BIST runs; the calibration and capture results are not valid
   * - ring reset while a write is in flight
     - the write lands once or not at all
   * - core reset while a ring write is in flight
     - answered with status 2; the write landed once or not at all
   * - overflow registered in the cycle of a STATUS write that clears bit 0
     - FIFO_ERROR and FIFO_OVERFLOW stay set
   * - underflow registered in the cycle of a STATUS write that clears bit 0
     - FIFO_ERROR stays set, FIFO_OVERFLOW clears

An abort meets the other requests as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - abort while idle, or in the drain of an earlier abort
     - ignored; the aborted bit keeps its value
   * - abort and start in one write
     - abort only (see Calibration abort)
   * - start during the drain
     - ignored, answered done
   * - abort in the commit cycle
     - ignored; ``load_commit`` follows and the calibration ends done
   * - abort in the cycle of a report
     - the report is taken; every later one is ignored
   * - abort in a firing's first cycle
     - the firing runs its full width; no other firing follows
   * - COEF_DATA access in the cycles around the abort
     - answered busy while the table is still owned (see Calibration abort),
       served after
   * - core reset during the drain
     - as any core reset: busy, aborted and the drain are cleared, the
       delays return to D = 0
   * - ring reset during the aborting CAL_CTRL write
     - the write lands once or not at all, so the calibration is either
       aborted or runs on to its end
   * - MBIST start during the drain
     - BIST runs as at any other time
