Power by unit, by class and idle registers of release 3.0
=========================================================

We split the sign-off power of both levels of release 3.0 by unit and by
class, and counted the registers that are clocked at the full rate while
their output never changes. The figures come from the release's sign-off
runs of both grades, read in place, with the netlists of the release build.
Each run was read twice: as signed off, with the activity averaged over the
whole workload, and again with the power window set (82.5 to 85.8 us of the
run at 6.25 ns, 528 cycles, and 83.8 to 87.0 us at 7.52 ns, 425 cycles).
``make power-tables`` wrote the tables, with ``POWER_SO_<level>_<grade>`` and
``POWER_NETLIST_<level>_<grade>`` pointing at those runs and ``POWER_OUT``
keeping the window's tables apart. Every table adds up to the sign-off's
``power_mw`` to the third decimal, and ``make power-tables-case`` passed.

Method
------

Every instance falls in exactly one unit row, by the rule table at the top of
scripts/power_units.py. Named cells go by their hierarchical name. An
unnamed cell (the synthesis's ``_N_`` cells and the layout's rebuffer,
fanout, hold, input, output, load_slew, remap, max_cap, max_length,
macro_branch and select_buffer cells) takes the unit of most of the named
cells that its output reaches through other unnamed cells. A cell whose
output reaches none takes the unit of the named cells that drive it, traced
back the same way, and a cell that joins only ports and partition pins
counts with the port registers. Partitions, fill, decap and antenna diodes
give no vote. A reset or scan-enable buffer tree therefore lands in the unit
with the most registers, the FIR in the partition. At the top, 182 cells
between the link ports and the partition pins join only ports and partition
pins.

.. list-table::
   :header-rows: 1

   * - level
     - instances by connectivity
     - their power, whole run 160 MHz
     - share of the level's own power
   * - ``dsk_adc``
     - 15,146 of 50,831
     - 3.515 mW
     - 11.0% (8.5% in the window)
   * - ``angara_dsk``
     - 6,414 of 57,899
     - 2.030 mW
     - 10.1% (8.0% in the window)

The clock network class holds every cell on a net traced from the clock
ports through buffers, inverters, clock gates (from their clock pin) and
muxes (from their data pins) up to the register, macro and partition pins.
It comes out at 5.489 mW in the partition and 2.723 mW at the top, the
sign-off's own clock figures. A register's clock pin power is its clock
toggle rate times the clock pin energy of its cell, which we measure as the
median internal power per clock toggle of that cell's registers that run at
the full rate with every other pin steady. The rest of its internal power
and all of its switching power count as register data. Only a cell without
such a register takes the Liberty's energy instead. Leakage is taken out of
every class.

The power tool adds the Liberty's clock pin group that has no condition in
full to the conditional groups, so a flop's clock pin costs about 0.021 pJ a
toggle, twice the 0.0104 pJ of one conditional table. The Liberty figure
below is computed the same way, at 0.1 ns of slew.

.. list-table::
   :header-rows: 1

   * - cell
     - steady registers (partition, 160 MHz)
     - measured pJ
     - Liberty pJ
     - ratio
   * - ``sg13g2_sdfrbpq_1``
     - 128
     - 0.02144
     - 0.02084
     - 1.029
   * - ``sg13g2_sdfrbp_2`` (spare flops)
     - 23
     - 0.02067
     - 0.02068
     - 0.999
   * - ``sg13g2_dllrq_1`` (lock-up latches)
     - 0 (2 in the window)
     - 0.02180 in the window
     - 0.02473
     - 0.88

On the busiest flops the split gives, for example,
``g_channel[0].u_delay_line.write_addr[0]`` (Q toggles every cycle) 13.91 uW
internal, of which 6.86 uW is the clock pin against 6.67 uW from the
Liberty, and 7.05 uW data.

Results
-------

.. list-table::
   :header-rows: 1

   * - ``dsk_adc`` (mW)
     - 133 MHz
     - 160 MHz
     - 133 MHz window
     - 160 MHz window
   * - FIR filters
     - 10.561
     - 12.818
     - 9.459
     - 11.385
   * - delay lines and SRAMs
     - 6.648
     - 8.028
     - 6.507
     - 7.828
   * - clock network
     - 4.471
     - 5.372
     - 4.471
     - 5.372
   * - link FIFO
     - 2.410
     - 2.899
     - 2.354
     - 2.831
   * - timestampers
     - 1.337
     - 1.608
     - 1.376
     - 1.653
   * - other units
     - 0.962
     - 1.135
     - 0.963
     - 1.136
   * - total
     - 26.389
     - 31.860
     - 25.130
     - 30.205
   * - class: clock network
     - 4.568
     - 5.489
     - 4.568
     - 5.489
   * - class: register clock pins
     - 10.631
     - 12.773
     - 10.659
     - 12.805
   * - class: register data
     - 3.208
     - 3.898
     - 2.760
     - 3.321
   * - class: combinational
     - 2.859
     - 3.513
     - 2.140
     - 2.574
   * - class: macros
     - 5.101
     - 6.165
     - 4.982
     - 5.994
   * - class: leakage
     - 0.022
     - 0.022
     - 0.022
     - 0.022

The clock network unit holds the tree buffers alone, and the clock gates
count with the unit that owns them. The top's own 20.182 mW at 160 MHz
(14.059 mW at 133 MHz) is mostly the capture buffer with its macros, 13.483
mW (8.427 mW), and 18.259 mW in the 160 MHz window, where the capture
macros' enable and write enable are high throughout. Each partition copy counts at its own run's power, 31.860
mW at 160 MHz, and the top's second table splits the 127.442 mW of the four
copies by the partition's units. At the top, register clock pins are 36.9%
of the 147.624 mW and the clock network 16.7%.

Over the whole run at 160 MHz, 352 of the partition's 1,836 registers at the
full rate never toggle, at 2.482 mW (7.8% of the partition), and 186 of the
top's 477 at 1.283 mW. None of them sits behind a clock gate, because every
gated register runs below the full rate. The largest groups by RTL name are
the FIR's ``product_low`` (74 bits, 0.520 mW), ``product_high`` (38 bits,
0.278 mW) and ``pair_carry`` (34 bits, 0.239 mW), the delay line's
``bist_a_rdata`` (32 bits, 0.233 mW) and the timestamper's ``divisor``,
``stamp_time`` and ``whole`` (0.14 to 0.15 mW each). At the top they are the memory
BIST (70 of its 72 registers), ``u_capture.cap_addr`` and
``u_step_seq.position``. In the 160 MHz window 1,197 partition registers are
idle at 8.443 mW, 910 of them in the FIR. The window is shorter than 1,000
cycles, so the count of registers that toggle less than once per 1,000
cycles equals the idle count there.

After the commit
----------------

Normal streaming after the commit, with the solved coefficients and delays
(94 to 112 us of the 6.25 ns run, runs/power_window.rst), is the run's
busiest stretch. ``make power-tables`` with ``POWER_SO_*`` on those runs:

.. list-table::
   :header-rows: 1

   * - ``dsk_adc`` at 6.25 ns (mW)
     - window
     - after the commit
   * - FIR filters
     - 11.385
     - 19.408
   * - delay lines and SRAMs
     - 7.828
     - 12.539
   * - clock network
     - 5.372
     - 5.372
   * - link FIFO
     - 2.831
     - 2.899
   * - timestampers
     - 1.653
     - 1.658
   * - total
     - 30.205
     - 43.031
   * - class: register clock pins
     - 12.805
     - 12.828
   * - class: register data
     - 3.321
     - 6.872
   * - class: combinational
     - 2.574
     - 7.276
   * - class: macros
     - 5.994
     - 10.545
   * - idle registers at the full rate
     - 1,197 (910 FIR), 8.443
     - 527 (185 FIR, 160 timestamper), 3.848

The FIR's products and sums toggle once the rows are no longer the reset
row, and port B of each delay-line SRAM reads every cycle once the delay is
set (in the window it is idle). The clock network and the register clock
pins do not move.

Not checked
-----------

The sign-off's activity comes from a run without cell delays, so glitch
power is in no row. The split of a register's clock pin assumes that the pin
costs the same whether the data toggles or not, which the conditional
Liberty tables hold to within 4% for the states that functional mode uses.
The lock-up latches take the Liberty's energy over the whole run, because
none of them is steady there. The tables here were made from the release's runs in
place, not by ``make power-tables`` on the default folders, which ``make
signoff`` now runs among its own checks. A top read with the other grade's partition table fails the
0.1% check (125.740 against 147.624 mW at 160 MHz), which we tried by hand.
