Release 1.1 testbench
=====================

Release 1.1 adds a calibration abort to the top (Angara-DSK interface, section
"Release 1.1: calibration abort"). The 1.0 testbench stays in ``tb/``, and
``tb.patch`` turns it into the 1.1 bench. It changes the expected top ID to
0xD5C1, lets the ``testmode`` and ``resets`` runs go on with the abort cases
once their 1.0 part is over, and raises those two watchdogs. The model package
gains the solver timing and the drain end. The cases sit in a new file,
``tb/eco1_abort_tests.svh``, which is included at the end of the testbench
module. The bench keeps the twelve 1.0 runs, and the 1.0 part of every run is
unchanged and passes on the patched RTL.

How the abort is observed
-------------------------

The bench sees the block only at its ports: ``step_fire``, ``out_data`` and
``out_valid``, the register ring and the TAP. The abort's rules are stated at
the partition pins (the cycles ``A`` and ``r``, ``step_arm``, the load
interface), so we tie them to the ports through a few latencies that the
``testmode`` run measures once and then holds every later case to.

In test mode the ring runs on ``core_clk``, so a frame starts in exactly the
cycle the bench asks for and every ring latency is fixed. The bench knows
where it placed each crossing, and from the east port's alignment it knows
the cycle in which each crossing sample sits in the FIFO read register. Each
latency below comes from a binary search over frame offsets, in which every
read must show one of the two states expected around the boundary.

.. list-table::
   :header-rows: 1

   * - latency
     - found from
     - patched RTL
   * - read: frame start to the cycle that a top read samples
     - STATUS around the drain end. With STEP_WIDTH 255 and an abort early in
       a firing, the drain ends in the cycle in which ``step_fire`` falls, and
       busy gives way to aborted in the next.
     - 10
   * - write: frame start to ``A``
     - The no-marker freeze of the capture buffer. A window that closes on its
       own closes STEP_WINDOW cycles after ``step_fire`` rose, one cut by an
       abort closes in ``A + 2``, and the freeze follows both by the same
       number of cycles.
     - 11
   * - report: crossing sample in the FIFO read register to ``r``
     - DELAY3 reads around the commit, where the delays change in ``r + 92``.
       The specification allows at most 8.
     - 7
   * - start: a start acting to the first ``step_fire``
     - The first calibration after the write latency is known.
     - 2

The commit boundary then checks the latencies together. An abort placed at
``r + 91`` must be ignored, the calibration ending done with the new delays,
and one at ``r + 90`` must count and leave the old ones. An error of one cycle
in any latency, or in the boundary itself, fails one of the two.

Every aborted calibration ends with the same checks once the drain is over:
STATUS reads aborted with the busy, done, failed, clamp and stamp-missing bits
at 0, DELAY0 to DELAY3 hold the committed delays, and the east port has stayed
on the committed D and taps throughout. Every ``step_fire`` pulse must have its
full STEP_WIDTH, and none may rise after ``A + 1``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - run
     - case
     - checked
   * - ``testmode``
     - Abort in firing ``k``, ``j`` cycles after its rise: ``step_fire`` high
       (first, middle and last cycle), ``step_arm`` alone high (first, middle
       and last window cycle), between firings (first cycle after the window,
       two and one cycles before the next rise), and in the last firing.
     - The number of firings, and the state after the drain. One more firing
       is accepted only for the abort one cycle before a rise.
   * - ``testmode``
     - Abort in the solver: collect (``r - 20``, ``r + 1``), check, and for
       each ADC compute, a fetch cycle and the first and last load cycle (the
       three fetch cycles are spread over the ADCs). ADCs 0 to 2 are cut with
       settings that clamp them at 0, ADC 3 with settings that clamp it at
       16383.
     - DELAYn, the clamp bits and the east port keep the committed values.
       After each fetch and first-load abort, the first frame after the answer
       reads or writes COEF_DATA, is answered done with the right data and
       moves COEF_ADDR on. After the cut in the last load cycle of ADC 1 and
       of ADC 3, a full calibration with other delays commits and the east
       port follows it.
   * - ``testmode``
     - Abort at ``r + 91`` and at ``r + 90``; STATUS read in ``r + 91`` and
       ``r + 92`` with settings that clamp.
     - Ignored, then counted. Busy with no clamp bits, then done with them.
   * - ``testmode``
     - Capture buffer armed, abort after the reference crossing.
     - Frozen on the marker. CAP_MARK, the marker word and the oldest and
       newest words match the east port. The not-found case is the write
       latency search, in which a natural window must freeze 272 or 273
       cycles after it closed.
   * - ``testmode``
     - STEP_WIDTH 255 and an abort in a firing's first cycle. A start 50
       cycles later, an abort 100 cycles later and a start acting in ``E``,
       then a start acting in ``E + 1``.
     - STATUS stays busy in the drain and nothing starts. The new
       calibration's first ``step_fire`` rises at least three cycles after the
       fall, every pulse has 255 cycles, and DELAYn, D and the taps are exact.
   * - ``resets``
     - Top ID; abort, both bits and 0 written while idle.
     - 0xD5C1. STATUS unchanged and no ``step_fire``; the aborted bit keeps 0
       and then 1.
   * - ``resets``
     - Both bits while running.
     - Aborted, no firing after the answer, nothing started after the drain.
   * - ``resets``
     - Ring reset at each ring cycle of the aborting CAL_CTRL write, from its
       first byte to its answer (39 ring cycles).
     - Either aborted, with no firing after the first answer after the reset,
       or done with exact delays. Both outcomes occur.
   * - ``resets``
     - Core reset in the drain (STEP_WIDTH 255, reset once the answer is back
       while ``step_fire`` is still high).
     - STATUS reads 0 and stays 0, DELAYn and the partition DELAY registers
       read 0, and the east port restarts at D = 0.

In normal mode the ring runs on its own clock, so the cycle ``A`` is known only
to lie before the answer to the aborting write.

Reading of the specification
----------------------------

* "Written in the cycle that ``load_commit`` is high" is taken to mean that a
  read sampling in ``r + 92`` sees the new DELAYn and clamp bits and one in
  ``r + 91`` the old ones. The report lag is measured under this reading. If
  the values were meant to change a cycle later, the measured lag comes out
  one too small and the commit boundary fails.
* "The last rising edge of ``step_fire`` is at most in cycle ``A + 1``" allows
  a firing that rises in ``A + 1``. The bench accepts it with or without that
  firing. The patched RTL fires.
* "Freezes with the no-marker flag 272 cycles after the window closed" is
  taken as the flag reading 1 from the 272nd or the 273rd cycle after the
  first cycle in which ``step_arm`` is low at the pins. The patched RTL shows
  it from the 273rd.

What is not checked directly
----------------------------

* The load interface. Which word an abort cuts, and the cycle and data of each
  word, are not seen. Words left in the shadow registers by a cut load show
  only through the next commit, which must match the model exactly.
* ``step_arm`` at the pins (low from ``A + 2``) and the report of a cut
  window. The cut enters only through the capture freeze, as the write
  latency.
* The solver state that an abort meets. Every abort before the commit gives
  the same result at the ports, so an abort that lands in compute and one
  that lands in fetch differ only in when the coefficient table returns.
* The cycle in which the table returns to the ring (``A + 2`` to ``A + 4``).
  Only the first frame after the answer is checked.
* Which reports the solver takes around ``A``.
* The 16-cycle minimum of the drain. With no firing running the drain ends in
  ``A + 16``, but the answer to the aborting write leaves the ring about 30
  cycles after ``A``, and the host may not start a frame before it. A drain
  of 15 cycles passes. When a firing outlasts ``A + 16``, the drain end
  is checked exactly.
* The write latency, read latency and report lag on their own, which the
  specification does not give. Only the report lag's bound of 8 cycles and
  the three together at the commit boundary are checked.
* A memory BIST start during the drain.

Run lengths
-----------

The abort cases add about 630 us of simulated time to ``testmode`` (813 us in
all) and 635 us to ``resets`` (665 us in all). Most of it is calibrations: one
for each abort in the solver, and one for each ring cycle of the ring reset
loop. With the sign-off's build of the bench, ``testmode`` takes 6.4 s and
``resets`` 4.2 s, and the twelve runs take 27 s together.

Running
-------

The runs are started as in 1.0, with ``+test=testmode`` and ``+test=resets``.
The ``tb`` folder must be on the include path for ``eco1_abort_tests.svh``.
