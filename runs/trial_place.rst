Trial placement at full size
============================

Commit 0368a5f, ``make ci-flow`` and ``make top-place``, 8 threads.

The first full-size synthesis of the partition gave 14,908 cells: 11,821
logic cells without buffers, ties and clock gates, 2,685 flops, 358
buffers, 36 clock gates and the two delay-line macros. With every flop
counted as its scan twin the cells take 287,321 um2, and the macros
115,041 um2. At 53% starting utilization and 1.5:1 the core came out at
1068.5 x 710.6 um. After scan swap, stitching (four chains of 672, 672, 672
and 669 flops, two lockup latches) and timing repair the partition holds
16,406 placed instances. Four copies and the top's 7,904 give about 73,500,
against the 74,000 planned, so FIR_TAPS stays at 6.

.. image:: dsk_adc_place.png

The placed partition meets setup with +1.15 ns. The worst paths are the
synchronized core reset into the filter flops (recovery, 3.0 ns input
budget) and a filter pair sum into the scan output that stitching added.
The delay-line read path, 5.35 ns of macro access into the read register,
has +1.61 ns. Hold is -0.41 ns from the write-address register into the
macro, which is left for repair after the clock tree.

Before ``repair_timing`` joined the placement stage, the worst partition
path was the BIST compare across the two macros at +0.34 ns, and the top
missed by -0.60 ns. The first scan order chained link flops straight into
ring flops, which made a -2.16 ns path in functional mode. Chains are now
grouped by clock root with the core group in the middle, so a chain crosses
between the core and one other domain only, behind a lockup latch.

.. image:: angara_dsk_place.png

The top was placed on the placed partition's abstract, so its figures are
estimates: +0.77 ns setup (solver sums) and -0.59 ns hold (capture macro,
not repaired). The floorplan check passes at both levels and rejects a case
with the south macro in R0.

Not run here: clock tree, routing, sign-off timing, IR drop.
