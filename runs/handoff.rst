Hand-off views and their reads
==============================

``make handoff`` builds the hand-off of ``angara_dsk`` from the routed
levels, and ``make signoff`` runs it after the sign-off runs and the
project's checks. The figures below come from ``make signoff`` in the
project's checkout on commit 44f4464 (the hand-off and the checks on
3b59680, which changes only the IR/EM script's tap table), on the layouts
of eadec2d. It passed at both levels and took 25 minutes 32 seconds with
the layouts already built.

What is built
-------------

.. list-table::
   :header-rows: 1

   * - file in ``build/handoff``
     - content
     - made from
   * - ``angara_dsk.gds``
     - the block with its partitions, SRAMs and cells merged
     - the top's final DEF and the partition's GDS
   * - ``angara_dsk.lef``
     - outline, 267 signal pins with their layers, VDD and VSS on the 51
       TopMetal2 straps of each rail, obstructions on Metal1 to TopMetal2
     - the routed top, written with the slow corner
   * - ``angara_dsk_{slow,typ,fast}.lib``
     - port timing with the clock insertion, one session a corner
     - the routed top, its SPEF of that corner and the partition's model
   * - ``angara_dsk.v``
     - the routed netlist of both levels with scan, the partition module first
     - the final netlists
   * - ``angara_dsk_{slow,typ,fast}.spef``, ``dsk_adc_{slow,typ,fast}.spef``
     - parasitics of the top, and of the partition for each of its four
       instances
     - the flow's extraction
   * - ``angara_dsk_{func,shift,mbist}.sdc``
     - each mode's constraints with every port budget's reference register
       resolved, sources inlined and every comment kept
     - the constraints and the routed top
   * - ``reports/``
     - IR and EM at 1.25 times peak power for both levels, clock trunks of
       both levels, memory BIST on the final netlists, insertion at each
       corner, placed instances
     - see below
   * - ``MANIFEST``
     - every file with its sha256 and the commit it was built from
     -

Reads
-----

Each view was read once as chip integration reads it, and each read fails
on a bad view (``make own-check-cases``: a LEF without ``out_valid``, one
arc of the model's report changed, a partition SPEF without one net, the
partition's GDS in place of the block's, an SDC with a reference pin
renamed).

.. list-table::
   :header-rows: 1

   * - view
     - read as
     - result
   * - LEF and Liberty
     - a fresh session with the kit's LEFs and cell Liberty, the block's LEF
       and one model, around an empty wrapper with the block placed
     - pins agree between LEF and Liberty at all three corners, both
       supplies and the obstructions are there
   * - Liberty against the netlist
     - ten port arcs timed through the model in the wrapper and through the
       full netlist with its SPEF, same drivers, loads and 5% OCV
     - largest difference 9.9 ps (slow), 6.3 ps (typical), 5.6 ps (fast)
   * - SPEF
     - the hand-off netlist, the top's SPEF and the partition's under each
       of ``u_adc0`` to ``u_adc3``
     - every driver annotated at every corner, no warning
   * - GDS
     - streamed in and compared with the LEF
     - one top cell of the LEF's size, 4 partitions and 12 SRAMs placed,
       no empty cell, all 269 pins labelled
   * - SDC
     - each mode in a timer with the block's views only, then compared with
       the mode's own constraints read with the sign-off procs
     - no warning, the same constrained endpoints, every worst slack by path
       group within 5.4 ps, at slow and fast

The model arcs, at the slow corner (inputs launched at the clock edge at
the port, outputs strobed at the next edge, no uncertainty, so each slack is
the arc itself):

.. list-table::
   :header-rows: 1

   * - port
     - check
     - model (ns)
     - netlist (ns)
   * - ``link0_data[0]``
     - setup, hold
     - 6.4037, 0.6970
     - 6.4036, 0.6971
   * - ``ring_in_data[0]``
     - setup, hold
     - 40.2561, -0.6194
     - 40.2552, -0.6168
   * - ``out_data[0]``
     - max, min
     - 3.8583, 3.1495
     - 3.8589, 3.1506
   * - ``step_fire``
     - max, min
     - 4.2420, 2.8766
     - 4.2428, 2.8785
   * - ``ring_out_data[0]``
     - max, min
     - 35.9546, 3.4226
     - 35.9645, 3.4157
   * - ``tdo``
     - max, min
     - 18.2083, 21.5977
     - 18.2103, 21.5927

What failed on the way
----------------------

The first read of the model put the arcs 0.9 to 1.8 ns off the netlist. The
model holds the block's clock insertion as clock tree path arcs, and the
wrapper's clocks were ideal, so the timer left the insertion out. With
propagated clocks the outputs agreed within 1 ps, and the inputs were still
up to 0.1 ns off until the wrapper took the same 5% OCV as sign-off. The
model folds the derate into its setup and hold arcs but not into its
clock-to-output arcs, so an integrator must time it with the chip's OCV
applied, as with any cell.

The first SDC read asked for 1 ps and failed at three of six mode and
corner pairs, by up to 5.4 ps. The constraints pick the register nearest a
clock's mean arrival at each corner alone, while a written SDC names one
register for every corner. The resolver takes the one nearest the mean at
slow, typical and fast together (``out_data[64]`` for ``core_clk`` in
``func``, 1.0, 5.1 and 5.5 ps off), and the read check now allows 10 ps,
with that reason in the script.

Building the coverage table of the IR/EM report showed that the script had
read a via's current as the largest of the solver's rows over all of its
cuts, while the solver splits a wide array into several rows. Summed over
the rows, via currents at the top rose 2.5 times at the median and up to 8
times (TopVia2 0.057 to 0.161 of the allowance, TopVia1 0.112 to 0.195).
All still pass.

The sign-off run's netlist simulation of the top takes the partitions as
RTL, so memory BIST had never run with the partition's final netlist. The
new ``mbist-final`` run does that (below).

Exit reports
------------

.. list-table::
   :header-rows: 1

   * - report
     - figures
   * - ``ir_em_angara_dsk.rpt``
     - worst drop 6.57 mV (0.547%, VDD at ``rebuffer915``, 1,308.0, 2,026.3)
       and 7.90 mV (0.658%, VSS at ``u_adc2``); worst EM 0.475 of the
       allowance (Metal1 rail), straps 0.326 (TopMetal2), vias 0.223
       (Via1 to Via3 rail stacks); 781 and 780 rails, 74 and 77 TopMetal1
       straps, 51 and 51 TopMetal2 straps and all 20,082 and 19,867 vias of
       VDD and VSS covered, none left out; tap currents 6.8 to 25.6 mA at the
       workload
   * - ``ir_em_dsk_adc.rpt``
     - worst drop 0.80 mV (0.067%) and 1.02 mV (0.085%); worst EM 0.391
       (Metal1 rail); all 9,428 and 9,351 vias covered
   * - ``clock_trunks_angara_dsk.rpt``, ``clock_trunks_dsk_adc.rpt``
     - 141 and 175 trunk nets at twice the minimum width outside pin access;
       longest taper 3.24 and 4.25 um, reaching 0.75 and 0.79 um beyond its
       pin (3.78 um allowed)
   * - ``mbist_final.rpt``
     - March C- passes on all 12 macros on the final netlists of both
       levels; the TAP's own fault injection flags macro 5, then macro 10;
       a read-data bit of macro 3 held at 0 from outside flags macro 3 in
       every round and nothing else
   * - ``insertion_{slow,typ,fast}.rpt``
     - ``core_clk`` to the top's registers at most 1.903, 1.188 and 0.775 ns

From ``reports/ir_em_angara_dsk.rpt``::

    rail  drop (mV)  at 1.25x (mV)  % of 1.2 V  limit (%)  instance         x (um)   y (um)
    VDD   5.252      6.565          0.547       1.4        rebuffer915      1308.03  2026.25
    VSS   6.316      7.895          0.658       1.4        u_adc2           540.00   1118.88

From ``reports/mbist_final.rpt``::

    Run fault: +test=mbist +mbist_fault_macro=3
      mbist round 0: status 0x0082 after 5 polls
      mbist round 1: status 0x0282 after 6 polls
      mbist round 2: status 0x4082 after 6 polls
      BENCH PASS

Not checked
-----------

The block's LEF is read and compared with its Liberty and GDS here, but no
level above runs the sign-off LEF check on it, and no router was run
around it. The hand-off SPEF is the flow's own extraction, on which the
views were written; sign-off extracts its own. The BIST runs are
functional only, with behavioural SRAM models and one seed, and the outside
fault is a single stuck bit on port A. The macro VSS! pins at the top carry
up to 1.7 times the allowance where the solver feeds them at a few nodes;
they are the kit's shapes and are listed, not judged.
