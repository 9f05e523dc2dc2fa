3.0 base at 133 MHz
===================

Revision 4 is the base of release 3.0: the function of release 2.1 with the
FIFO overflow flag written in the partition's register block, new revision
values (partition ID 0xD5A2, top ID 0xD5C4, IDCODE 0x4D5C0A01), and both
levels laid out anew with the 2.0 flow (spares, decap, revision cells) at
133 MHz. The constraints now take the core and link period from
``CORE_PERIOD_NS``, here 7.52 ns. It is not a release.

The run of record is a clean ``make signoff THREADS=8`` of commit
0fdcdc4e in a fresh clone with an empty build folder. It rebuilt both
levels, ran the sign-off command on each, then the project's checks, the
hand-off and the bad-input cases, and ended with exit 0 after 36 min 55 s.
The commits after it change only documents and records.

Result
------

::

    SIGNOFF PASS dsk_adc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS angara_dsk: 31 passed; not applicable: frozen, rebuilt, faults
    mutants  dsk_adc 29 of 30 caught, control 20 of 20; angara_dsk 29 of 30, control 18 of 20
    coverage dsk_adc lines 406 of 409, branches 162 of 166; angara_dsk 980 of 989, 419 of 441
    record   17 of 17 items within 2% of runs/signoff.csv at both levels

Every project check passed (scan shift through all 18 chains, four-state
reset at both levels, flat timing in every mode at both corners, insertion,
trunk width, IR and EM, the link check, memory BIST on the final netlists
with the injected fault caught in its own macro), as did every bad-input
case, and the hand-off was built and read (its MANIFEST names release
3.0-base and commit 0fdcdc4). The placed instances are 17,445 cells, 414
spares and 2 macros a partition, and 7,978 cells, 766 spares, 657 antenna
diodes and 4 macros at the top, with 24,431 and 43,668 decaps beside them.

The first clean run, of 1099e26, passed both sign-offs, the checks and the
hand-off in 44 min 19 s, then stopped in the bad-input cases: the hand-off
read case ran before the hand-off had written its parasitics
(``cannot read file build/handoff/angara_dsk_slow.spef``). ``make
signoff`` now builds the hand-off first and runs every case, and that case
names the hand-off files as prerequisites (0fdcdc4). The layouts of both
runs are the same, DEF for DEF.

Against 2.0 and 2.1
-------------------

Release 2.1 changed 2.0 in metal alone and kept its figures (runs/eco2.rst),
so its column stands for both.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - 2.1
     - 3.0 base
   * - partition setup, hold (worst mode)
     - +0.771, +0.040 ns
     - +0.948, +0.046 ns
   * - top setup, hold (worst mode)
     - +0.856, +0.126 ns
     - +0.817, +0.121 ns
   * - synthesized cells, partition and top
     - 14,887 and 5,044 (2.0)
     - 14,914 and 5,083
   * - flops in the partition's chains
     - 2,684 (the flag in none)
     - 2,685 (672, 672, 672 and 669)
   * - power at the workload
     - 26.30 and 119.14 mW
     - 26.24 and 118.93 mW
   * - signal wire
     - 669,115 and 937,042 um
     - 652,129 and 925,608 um
   * - static drop at 1.25 times, partition (``make check-ir-em``)
     - 0.14% VDD, 0.12% VSS
     - 0.17%, 0.08%
   * - static drop at 1.25 times, top
     - 0.75%, 0.85%
     - 0.78%, 0.86%
   * - worst macro supply pin, share of the 35% allowance
     - 0.706
     - 0.705
   * - insertion, top ``core_clk`` and partition alone
     - 1.90 and 1.27 ns
     - 1.90 and 1.18 ns
   * - spare reach, partition and top
     - 126.6 and 121.1 um
     - 129.6 and 123.1 um

The worst setup paths are those of 2.0. At the top it is the solver's
accumulation, ``u_solver.state[1]`` into a 23-bit ``sum`` register
(+0.817 ns); in the partition it is a link input into its pin register
(+0.948 ns), which holds the hold padding against the link tree. In shift
mode ``scan_en`` into the TAP's ``tdo`` register is worst at the top
(+1.29 ns at 40 ns).

A partition clock port without a buffer
----------------------------------------

The first build of the 3.0 base at 7.52 ns (commit 297e5c3, in place)
signed off at both levels apart from the bench and the record, but the
trunk-width check failed in the partition::

    ring_clk  ring_clk  Metal5,Metal4,Metal3  3  5.49  5.04 FAIL 2 narrow segments beyond pin access:
      Metal5 0.44 um at (1076.68 398.58), Metal4 5.04 um at (1077.12 398.58)
    FAIL trunk_width: 1 of 148 clock trunk nets narrower than twice minimum width beyond pin access, or unrouted

``ring_clk`` was the one partition clock port without a port buffer, since
in 1.0 to 2.1 its clock mux sat on the pin's own row, 8 to 24 um in, and
the route stayed on the pin's layer. The
new placement put the mux 35 um in and five rows below the pin, and the
router made the 5.04 um jog beside the pin on Metal4 at the layer's own
width. The final stage's reroute of tapered trunks drew the same jog. The
flow now gives ``ring_clk`` a buffer against its pin like ``core_clk`` and
``link_clk`` (commit 05e6dd0), so the long run starts at a cell pin. The
rebuild has no trunk tapered beyond pin access at either level, and the
partition's setup went from +0.880 to +0.948 ns and the top's from +0.670
to +0.817 ns, since the top's placement changed with the new partition
views.

The layer-digest case also failed once on that build (``cannot find the
router version in tools/README.rst``), because two rows of the tools' step
table then named routing. The row of the equivalence before a metal-only
route was reworded.

The partition's static drop
---------------------------

The partition reads 0.17% (VDD) at 1.25 times peak power, against 0.067% in
1.1 and 0.137% in 2.0 (limit 0.6%). runs/partition_ir.rst traces the rise to
the decap cells' supply-pin shapes in the IR solver's Metal1 network, not
to their current, the spares, the macro stacks or the power map. Without
decaps the 3.0 base reads 0.059%. The figure needs no change.

What was not run
----------------

Density rules are not checked at the top, whose partitions and macros are
black boxes there. No sign-off ran at 6.25 ns; the 160 MHz figures are the
trial's (runs/trial160.rst), from global route.
