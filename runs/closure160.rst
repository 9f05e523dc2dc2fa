Closure at 6.25 ns
==================

Release 3.0 builds both levels once at 6.25 ns and signs the same layout off
at 133 and 160 MHz. This record covers the runs that decided the closure:
the 3.0 base RTL taken through the whole flow at 6.25 ns to measure the loss
from global route to sign-off, then the clock, floorplan and RTL fixes by
path class. Every run used 8 threads. Slack is setup in ``func`` at the slow
corner unless a line says otherwise, in ns.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed
   * - base-625
     - 203ec3b
     - 3.0 base RTL and flow, first build through the final stage at 6.25 ns,
       then ``signoff run --only timing`` of ``dsk_adc_160`` and ``angara_dsk_160``
   * - clocks
     - 0c5a4ce
     - SRAM clock branches, link input branch, ``step_fire`` register at its
       pin, scan ports by half (flow only, 3.0 base RTL), with ``--only timing``
       of all four configurations
   * - rtl
     - af83990
     - solver, FIR and BIST compare RTL, expected-bit copies at their macros,
       SRAM branches chosen by size and net

Class tables come from ``make classes`` (``flow/scripts/class_report.tcl``) on
the global-route database with estimated wires and on the final database
with the final stage's extracted parasitics.

Loss from global route to sign-off
----------------------------------

On base-625 the worst setup read +0.309 (partition) and +0.164 (top) at
global route, +0.317 and +0.138 after the final stage, and +0.317 and +0.124
at sign-off. Register classes moved by 0.04 ns or less from global route to
the final stage (partition SRAM read +0.024, FIR -0.037, link inputs +0.001;
top SRAM read -0.026, solver +0.015), and the final stage read within 0.014
ns of sign-off. Port classes moved more in either direction, up to 0.40 ns
(top east outputs -0.40, partition inputs +0.51), because the port budgets
count from the tree's mean arrival, which repair after global route shifts.
Each of those classes keeps over 0.7 ns at global route.

The loss that the plan took from two 7.52 ns builds (0.13 to 0.28 ns at the
top, all on the solver path) did not show at 6.25 ns. We kept the plan's
gate for detailed routing all the same, +0.40 ns at the top and +0.25 ns in
the partition at global route with no overflow, because one build per RTL
gives no spread. The rtl run reached +0.389 and +0.410 (the top 0.011 ns
short of its gate) and was routed, since its register classes had moved by
less than 0.1 ns in every run of this record.

Fixes by class
--------------

.. list-table:: Worst setup by class, global route / final stage
   :header-rows: 1

   * - class
     - base-625
     - rtl
     - fix
   * - partition: SRAM read
     - +0.309 / +0.333
     - +0.410 / +0.417
     - SRAM clocked ahead of its read registers
   * - partition: FIR
     - +0.358 / +0.321
     - +0.443 / +0.350
     - first adder level in the product stage, carry-save pair sums
   * - partition: link inputs
     - +0.315 / +0.316
     - +0.444 / +0.344
     - short branch for the link input registers
   * - partition: pin outputs
     - +0.494 / +0.431
     - +0.426 / +0.361
     - none (scan outputs moved with the scan ports)
   * - partition: crossings
     - +1.151 / +1.091
     - +0.514 / +0.337
     - none, see below
   * - top: SRAM read
     - +0.164 / +0.138
     - +0.406 / +0.401
     - SRAM clocked ahead of its read registers
   * - top: delay solver
     - +0.287 / +0.302
     - +0.389 / +0.475
     - COLLECT state held in a register of its own
   * - top: BIST compare
     - +1.055 / +1.317
     - +1.318 / +1.214
     - expected bit registered again at each coefficient macro
   * - top: north ``step_fire``
     - +0.442 / +0.668
     - +0.975 / +0.918
     - register fixed at its pin
   * - top: into the partitions
     - +0.487 / +0.995
     - +0.806 / +1.095
     - scan ports of chains 0 to 7 on the north edge
   * - top: shift mode, all paths
     - +0.942 / +1.182
     - +2.050 / +2.012
     - the same
   * - whole partition
     - +0.309 / +0.317
     - +0.410 / +0.337
     -
   * - whole top
     - +0.164 / +0.138
     - +0.389 / +0.401
     -

Hold at the fast corner stayed at +0.046 to +0.055 ns in the partition and
+0.100 to +0.141 ns at the top in every run.

SRAM reads
~~~~~~~~~~

At 6.25 ns the base tree clocked each SRAM 0.02 to 0.03 ns before its read
registers in the partition and within 0.04 ns of them at the top, so the
read path had only the access time against the period. The clock stage now
gives each SRAM its own buffer on an earlier net of the tree
(``flow/scripts/macro_clocks.tcl``). It tries every net up to the test mux,
four buffer sizes and an optional second buffer at the pins, and keeps the
largest lead within 0.15 to 0.25 ns with at most 0.15 ns of slew at the
clock pin, since the access time grows by about 0.28 ns for each ns of clock
slew. Leads in the rtl run (``macro_clocks.rpt``, nominal, before repair):

.. list-table::
   :header-rows: 1

   * - SRAM
     - SRAM clock (ns)
     - read registers (ns)
     - lead (ns)
     - slew (ns)
   * - partition, channel 0
     - 0.932
     - 1.111
     - 0.179
     - 0.062
   * - partition, channel 1
     - 0.976
     - 1.124
     - 0.148
     - 0.065
   * - top, capture 0
     - 1.640
     - 1.881
     - 0.240
     - 0.054
   * - top, capture 1
     - 1.905
     - 2.137
     - 0.231
     - 0.044
   * - top, coefficient 0
     - 1.662
     - 1.887
     - 0.226
     - 0.044
   * - top, coefficient 1
     - 1.627
     - 1.869
     - 0.243
     - 0.054

The partition's tree has no net that gives channel 1 the full 0.15 ns: its
best choice falls 2 ps short, and the flow prints a warning for it. With 5%
derates on the part of the clock path that the SRAM and its registers no
longer share, sign-off sees about 0.05 ns less lead than these figures.
The first version stopped at the first net whose lead reached the bound and
gave the partition's SRAMs 0.43 to 0.47 ns, so the search now covers every
net and size.

What the reads gained, the paths into the SRAMs lost. Their worst setup is
+2.523 ns in the partition (write address into ``B_ADDR``) and +1.656 ns at
the top (capture write address), and their hold at the fast corner is
+0.154 and +0.147 ns. The paths that the read registers launch keep
+3.903 and +1.337 ns setup, and +0.170 and +0.155 ns hold at the fast
corner. The read paths themselves hold +1.651 and +1.665 ns at the fast
corner. All figures are from the rtl run's final stage. Insertion stays far inside its limits (the SRAM clocks
1.6 to 1.9 ns at the top against 5.1 ns, the partition's registers
1.1 ns against 2.7 ns).

Link inputs
~~~~~~~~~~~

The 25 registers behind ``link_data`` and ``link_valid`` were balanced with
the whole core tree behind the link test mux, 0.97 ns from the port. Their
hold padding (two delay cells and two buffers, 1.46 ns at the slow corner)
took the setup. ``flow/scripts/link_clocks.tcl`` now hangs them on four leaf
buffers and one branch buffer straight from the mux output. In the clocks
run their insertion fell to 0.62 to 0.64 ns and the padding to one delay
cell and four buffers (1.06 ns), and the class gained 0.07 to 0.13 ns. In
the rtl run the tree builder had placed them at 0.83 to 0.85 ns, and the
branch took them to 0.71 to 0.73 ns. The
registers already stand within 13 um of their pins. The rest of the FIFO's
write side stays balanced with the core tree, so the input budget still
counts from the tree's mean arrival (1.1 ns); a tree of its own for the
whole write side would gain more and was not tried.

Solver, FIR and BIST compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the synthesized netlists without wires, the solver's worst path went
from +1.256 ns (29 levels, the state decode into a sum) to +1.547 ns (26
levels), the FIR's from +0.957 ns (33 levels, product into pair sum) to
+1.465 ns (26 levels, now the slice multiplier), and the BIST compare from
+4.002 to +4.335 ns. In the layout the expected-bit copies first landed next
to the central register, 600 um from their macros, and the compare did not
gain. The placement stage now fixes each copy in the row nearest its
macro's read data pins before global placement (19 and 20 um away). The
partition's cell count grew by 977 (2% of its area) for the full-adder rows,
and its flops fell from 2,685 to 2,641.

Crossings
~~~~~~~~~

The partition's ``core_rst_n`` bound (one core period into the reset
synchronizers) fell from +1.09 to +0.34 ns between base-625 and rtl, and is
the partition's worst path in the rtl run. It is a ``set_max_delay`` into
the link and ring reset synchronizers, so the shorter link branch and the
new placement move it. It was not worked on.

What was not run
----------------

No build was repeated at another thread count, so the spread between
builds of one RTL is not known. The loss was measured on one build per
RTL. The partition's whole FIFO write side on a tree of its own was not
tried.
