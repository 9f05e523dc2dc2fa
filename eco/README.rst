Release 2.1 testbench
=====================

Release 2.1 adds FIFO_OVERFLOW (bit 2 of the partition's STATUS register) and
new revision values to the 2.0 design. The 2.0 RTL and testbench stay as they
are in ``rtl/`` and ``tb/``. ``eco/tb.patch`` turns a copy of the 2.0
testbench into the 2.1 one, the way ``eco/rtl.patch`` turns a copy of the RTL
into the 2.1 RTL, and ``make eco2-src`` applies both under ``build/eco2/src``.
The sign-off configurations ``angara_dsk_eco2`` and ``dsk_adc_eco2`` take
these copies. The expected values come from the Angara-DSK interface
document alone (Link capture, FIFO error flags, Releases, Resets, Where
requests meet and Register ring), not from the patched RTL.

Every 2.0 check stays in its run and passes on the 2.1 RTL. The top bench
keeps its twelve runs and the new cases join ``skews``, ``linkstop``,
``resets``, ``mbist`` and ``testmode``. The partition bench gains one run,
``overflow``.

Revision values
---------------

The three values stand at the head of ``angara_dsk_tb.sv``, and the partition
bench keeps its own copy of the partition ID. Every bit is compared at the
ports.

.. list-table::
   :header-rows: 1

   * - value
     - read through
     - expected
     - runs
   * - top ID (hop 0, address 0x00)
     - the ring
     - 0xD5C3
     - ``skews``, ``testmode``, ``resets``
   * - partition ID (hops 1 to 4, address 0x00)
     - the ring, in every partition
     - 0xD5A1
     - ``skews``, ``testmode``
   * - partition ID (hop 0 at the partition's own pins)
     - the ring
     - 0xD5A1
     - ``overflow`` (partition bench)
   * - IDCODE
     - the TAP, after a TAP reset and after ``trst_n``
     - 0x3D5C0A01
     - ``resets``, ``mbist``, ``testmode``

FIFO flags at the top
---------------------

``linkstop`` already stops each link for 120 cycles (an underflow) and runs
link 1 at 1.5 times the core rate for 24 cycles (an overflow), and then
checks FIFO_ERROR once the stream has resumed. After each of these five
events the run now also reads FIFO_OVERFLOW, which must be 1 after the
overflow only, and 0 in the other three partitions. A write of bit 2 alone
must leave STATUS as it was (0x0007 after the overflow, 0x0003 after a
stop), and the write of 1 that clears FIFO_ERROR must clear FIFO_OVERFLOW
too.

``resets`` ends with both resets alone in mid-traffic, with the east port
checked throughout. Link 2 overflows and link 0 stops, so STATUS of
``u_adc2`` reads 0x0007 and that of ``u_adc0`` 0x0003. Then ``ring_rst_n``
falls for three ring cycles, and a STATUS read of ``u_adc2`` starts in the
first ring cycle after it. It must be answered with status 2 or read both
flags set, and both partitions must read their flags as before. Last,
``core_rst_n`` falls for 12 cycles and rises on a falling ring edge, where a
STATUS read of ``u_adc2`` starts at once. It must be answered with status 2
or read both flags 0, and once the lanes have been found again every
partition reads 0x0002.

The top cannot place an error and a clear in one chosen core cycle, because
the ring runs on its own clock there. These cases are on the partition
bench.

The partition's ``overflow`` run
--------------------------------

The partition bench drives the ring at the partition's own pins, where the
partition answers hop 0. In this run ``ring_clk`` is locked to ``core_clk``
at a sixth of its rate (45.12 ns, slower than the 40 ns of the other runs),
so a frame reaches the core side a fixed number of core cycles after it
starts. The link clock stays at the core rate, 0.3 of a period behind
``core_clk``, and can run at twice the core rate or stop for whole core
cycles without losing that phase. An overflow is made by 16 cycles at twice
the rate, an underflow by 16 cycles stopped.

Each trial starts with a core reset, so every trial meets the FIFO in the
same state. A STATUS frame starts in a cycle ``F`` on a falling ring edge,
and the link event starts in cycle ``F + offset``. A read returns the flags
it sampled, and a clearing write (STATUS = 1) is followed by a read once the
FIFO runs again. For an underflow the trial first overflows the FIFO and lets
it restart, and clears both flags before a read, so that the underflow meets
the FIFO after a restart in both kinds of trial. A clear then meets
FIFO_OVERFLOW set, which shows that an underflow meeting the clear leaves
FIFO_ERROR but clears FIFO_OVERFLOW.

Two binary searches over the offset (-47 to 60 cycles) are run for each
kind of error, as the 1.1 bench measured its latencies:

* Reads. The last offset at which the read still sees the error is where the
  error registers in the cycle before the read samples. Every read of the
  search must show one of the two states around it: both flags or neither
  for an overflow, FIFO_ERROR alone or neither for an underflow.
* Clears. The last offset at which the clear still leaves both flags 0 is
  where the error registers one cycle before the clear is performed. Every
  outcome must be either both flags 0 or the flags that the error sets.

The frame-to-core latency is the same for a read and for a write of STATUS,
because both go through the same node handshake and register block. The
clear boundary must therefore lie exactly one cycle after the read boundary,
and a design in which the clear beat a new error, or in which a flag became
visible a cycle late, moves one boundary and not the other. The run then
checks three clears against the read boundary with the flag rule of
``dsk_model_pkg`` (``fifo_flags_after``): the error one cycle before the
clear, in its cycle, and one cycle after.

.. list-table::
   :header-rows: 1

   * - error
     - last read to see it
     - last clear to miss it
     - clear in the error's cycle
   * - overflow
     - frame 24 cycles before the burst
     - frame 24 cycles before the burst
     - both flags stay 1
   * - underflow
     - frame 26 cycles before the stop
     - frame 26 cycles before the stop
     - FIFO_ERROR stays 1, FIFO_OVERFLOW clears

The boundaries are frame-to-event offsets. The frame-to-core latency and the
event-to-error latency are not seen apart at the ports, and the difference
of two cycles between the two kinds is the FIFO's own.

The run then sets FIFO_ERROR by an underflow and FIFO_OVERFLOW by a later
overflow (both must read 1), and writes 0x0004 and 0xFFFE, after each of
which both flags must still read 1, before a write of 1 clears them. Last,
with the lanes checked against the model as in ``limits``, an overflow sets
both flags, a ring reset of three ring cycles is followed by a STATUS read
in the first ring cycle after it (status 2, or both flags 1), and a core
reset by one likewise (status 2, or both flags 0). STATUS must read 0x0007
after the ring reset and 0x0002 after the core reset.

The run simulates 155 us and takes about 0.3 s. The sign-off's ``bench``
check runs only the top bench. The partition bench runs under
``coverage`` and ``mutants`` of ``dsk_adc_eco2``.

Runs and cases
--------------

.. list-table::
   :header-rows: 1

   * - case
     - runs
   * - overflow sets FIFO_ERROR and FIFO_OVERFLOW in one cycle, underflow
       sets FIFO_ERROR alone
     - ``overflow`` (exactly), ``linkstop`` and ``resets`` (after the event)
   * - overflow after an underflow sets FIFO_OVERFLOW
     - ``overflow``
   * - a write of 1 clears both, a write of bit 2 alone or with bit 0
       clear changes nothing
     - ``linkstop``, ``overflow``
   * - overflow and underflow in the cycle of the clear, and one cycle
       either side
     - ``overflow``
   * - ring reset alone keeps both flags, core reset clears both, a read in
       the first ring cycle after each
     - ``resets``, ``overflow``
   * - revision values
     - see Revision values

Seen to fail on the 2.0 RTL
---------------------------

The patched bench was built with the 2.0 RTL of ``rtl/`` and run directly.
``skews`` failed on the top ID and on the ID of each of the four partitions,
``testmode`` on the same five and IDCODE, ``mbist`` on IDCODE, and
``resets`` on IDCODE, the top ID and the FIFO flags of ``u_adc2`` after the
overflow and after the ring reset. ``linkstop``, which reads no ID, failed
only on FIFO_OVERFLOW after the overflow of link 1 and on the write of bit 2
alone. The partition's ``overflow`` run failed on the partition ID and on
every read and clear that met an overflow (FIFO_ERROR 1 with FIFO_OVERFLOW
0). Because 2.0 and 2.1 differ in exactly one bit of each revision value,
these runs also stand for single-bit changes of the three values.

Mutants and coverage
--------------------

The figures below come from the sign-off's mutant and coverage checks of
both levels on the patched RTL, with this bench and four cores
(``signoff run signoff/NAME_eco2.toml --only mutants,coverage``).

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all
     - mutants caught, control logic
     - lines
     - branches
   * - ``angara_dsk``
     - 29 of 30 (96.7 %), 2 equivalent, 2 set aside
     - 18 of 20 (90 %), 2 equivalent
     - 980 of 989 (99.1 %)
     - 419 of 441 (95.0 %)
   * - ``dsk_adc`` with the partition bench
     - 29 of 30 (96.7 %), 1 equivalent
     - 20 of 20 (100 %), 2 equivalent
     - 406 of 409 (99.3 %)
     - 162 of 166 (97.6 %)
   * - ``dsk_adc``, top bench alone (the release bar)
     - 28 of 30 (93.3 %)
     - 20 of 20 (100 %)
     - 99.3 %
     - 97.6 %

The draws are those of 2.0 apart from one mutant of the new logic at the
top, the overflow flag's set term stuck at 1 in ``u_adc3``, which
``linkstop`` catches. The survivors are the four of 2.0, listed and
explained in the testbench document (section Mutants that survive):
``whole[6]`` of the timestamper inverted, ``test_mode`` inverted in the
reset synchronizer of a ring node's core-ready flag, and
``u_link_fifo.u_overflow_sync.q`` without its reset, at the top in
``u_adc3`` and in the partition's own draw. The delay line's over-range
mutant is again caught only by the partition bench (``limits``).

Because the draws barely reach the new logic, the flag register was also
tested with hand-made changes to a scratch copy of the patched RTL, run
through the partition's ``overflow`` run. Every change fails it.

.. list-table::
   :header-rows: 1

   * - change
     - ``overflow`` fails on
   * - FIFO_OVERFLOW set by any FIFO error
     - the underflow reads
   * - FIFO_OVERFLOW set by the FIFO's draining alone
     - the overflow clears
   * - FIFO_OVERFLOW never set
     - the overflow reads
   * - FIFO_OVERFLOW set one cycle after FIFO_ERROR
     - the read at the boundary
   * - the clear wins over a new overflow
     - the clear at the boundary
   * - FIFO_OVERFLOW cleared by bit 2 instead of bit 0
     - the overflow clears
   * - FIFO_OVERFLOW cleared by any STATUS write
     - the write of bit 2 alone
   * - FIFO_OVERFLOW never cleared
     - the overflow clears
   * - FIFO_OVERFLOW without its reset
     - the reads after a reset
   * - STATUS bit 2 reads FIFO_ERROR
     - the underflow reads
   * - STATUS bit 2 reads 0
     - the overflow reads

The same changes were not run through the top bench. From the cases alone,
``linkstop`` and ``resets`` see every change that shows after the event and
its restart, while the clear that wins over a new overflow and the flag
that sets one cycle late differ only in the cycle of the event, which the
top cannot choose.

Run times and CI
----------------

In the CI run below the twelve top runs took 21.8 s together (the bar is
40 s). ``resets`` simulates 683 us (665 us in 2.0) and takes 3.6 s, and
``linkstop`` 220 us in 2.0 s. The partition's ``overflow`` run takes 0.3 s.

``make ci-bench`` runs the 2.1 configurations after the 2.0 ones, on the
copies that ``eco2-src`` makes: ``angara_dsk_eco2`` with bench, mutants and
coverage, and ``dsk_adc_eco2`` with its bench. On four cores, with other
jobs on the machine, they took 645 s and 108 s, 12 minutes 33 seconds in
all. Most of it is the top's mutants (each mutant repeats the twelve runs).

What the bench does not see
---------------------------

* The cycle rule of the flags (an error in the cycle of a clear) is checked
  only on the partition bench. That bench runs under ``coverage`` and
  ``mutants`` of ``dsk_adc_eco2``, not under its ``bench`` check, not at a
  release, and not in CI.
* The rule rests on a STATUS read and a STATUS write taking equally long
  from the frame to the core side. A design in which they differ by one
  cycle would move the clear boundary and fail the run although the flags
  behave as specified.
* The frame-to-core latency and the event-to-error latency are seen only
  together, as the boundaries above.
* The read after a reset starts in the first ring cycle after it. Which
  core cycle then performs it is not seen, so "the first cycle after a core
  reset" is met by the earliest frame the host can send.
* The overflow run drives ``ring_clk`` at 45.12 ns, locked to ``core_clk``.
  A ring on its own clock is covered only by the top bench, which cannot
  choose the cycle.
