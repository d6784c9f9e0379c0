Run 018: release 1.4, filter reset synchronizer and a new layout
=================================================================

Built in the project's build folder at 8 threads from 50e1af3 (RTL with the
1.1 and 1.3 changes and the filter reset synchronizer) and d42579f
(constraints), sign-off at 7 jobs, and the routing stage run again with the
repair of 3960ab9. The whole flow, synthesis to GDS, took 70 minutes (the
routing stage 42 of them, and 62 when it ran again).

Mend
----

``soft_reset`` used to clear the bus domain at the instant it rose. The
answer register and the records, which only the chip reset clears, take
their inputs from registers of that domain, so a filter reset close to an
E7 edge could be captured as a mix of the core's answer and the retry
answer. ``u_filter_reset_sync`` now samples ``soft_reset`` on the bus clock,
and the filter reset of both domains comes from its output. The new probe
(``make filter-reset``) shows the difference in zero-delay simulation::

  old reset:  FILTER RESET PROBE FAIL 120 (40 bus-domain clears, 40 due_filled and
              40 sequence_number changes inside a bus cycle), BENCH FAIL 79 errors
  new reset:  FILTER RESET PROBE PASS 40 resets, 20 of 20 phase bins, no input change
              between bus clock edges

The clear itself, timed through the reset-to-output arcs from the
synchronizer to the 112 inputs of the answer register and the records
(``make filter-reset-clear``) has +12.53 ns of setup at the slow corner and
+1.04 ns of hold at the fast corner; without those arcs no such path is
found, and the check fails.

The sign-off crossing check takes ``soft_reset`` into ``u_filter_reset_sync``
as a synchroniser, and the synchronized reset into ``u_core_reset_sync`` as
a reset; a crossing run on the placed database passed (14 of 14 items)
before routing.

First sign-off
--------------

The first database failed two checks of sign-off, and passed the other 27
(DRC, LVS, crossings, equivalence, RTL comparison and gate-level bench
among them), with +0.143 ns of setup and +0.065 ns of hold::

  FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 3 pins over; worst u_core/wire13540/A 2.658 ns (at most 2.507),
             u_core/u_lookup/fanout11747/A 2.545 ns (at most 2.507)
  FAIL  clocks       24 of 27 items passed
        fail slew/func/typ_1p20V_25C: 429.81 ps (at most 150),
             u_core/u_lookup/gen_bank[4].u_bank/read_register[0]$_DFF_P_/CLK; 2 of 5650 pins over

The data slew came from ``u_core/fanout12230``, an ``sg13g2_buf_1`` left by
placement repair, driving 0.39 pF across 280 um; setup repair on the
extracted wires sizes only cells on failing paths, and this one had slack.
The clock slew came from two bank read registers that the tree builder had
hung on level-7 nets among the leaf buffers, 270 um from their drivers
(0.488 and 0.290 ns at the slow corner). The repair round of
``flow/eco.tcl`` now also sizes every driver of a pin over its slew limit to
the four-times cell, and moves a register with more than 0.2 ns of clock
slew at the slow corner to the nearest leaf buffer of its tree with room,
routing both clock nets again. The routing stage ran again from the same
global route::

  slew: u_core/fanout12230 from sg13g2_buf_1 to sg13g2_buf_4
  clock sink: u_core/u_lookup/gen_bank\[4\].u_bank/read_register\[0\]$_DFF_P_, slew 0.487 ns,
              from clknet_7_64_0_core_core_clk_regs to clknet_leaf_59_core_core_clk_regs
  clock sink: u_core/u_lookup/gen_bank\[4\].u_bank/read_register\[30\]$_DFF_P_, slew 0.287 ns,
              from clknet_7_70_0_core_core_clk_regs to clknet_leaf_27_core_core_clk_regs
  eco round 1: 337 new or resized cells
  eco round 1: 1413 nets to route again

The same round sized 336 cells for setup in the first database; the slew
round added one. The other driver that the report named before the round,
``wire13098`` (already ``sg13g2_buf_4``), was no longer over its limit once
the round's nets were routed and extracted again.

Sign-off
--------

``signoff run signoff/kanpur_sf.toml --record`` on the repaired database::

  SIGNOFF PASS kanpur_sf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks, run in one make beside it (23 minutes, three at a time),
all passed with their bad cases failing: insertion delay (bus_clk 2.34 ns),
macro input slew (2,032 pins at or under 0.476 ns), scan shift, four-state
(293 checks), electromigration (49.66% on Metal1), clock trunks (124
segments, 51 vias), view read-back, the proofs of mutants 92 and 94,
``make log-clear`` (the RTL and the final netlist pass, the RTL without the
1.3 change fails with 40 errors and without both with 197), the five bit-4
mutants and their bad case, and the filter reset probe and clear timing
with their bad cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 017)
     - 1.4, first database
     - 1.4
   * - setup, slow corner (func)
     - +0.066 ns
     - +0.143 ns
     - +0.112 ns
   * - hold, fast corner
     - +0.072 ns
     - +0.065 ns
     - +0.045 ns
   * - data slew misses, slow corner
     - 0
     - 3 pins (2.66 ns against 2.51)
     - 0
   * - clock slew at register pins, typical corner
     - passed
     - 429.8 ps (2 pins over 150)
     - 115.9 ps
   * - standard cells (logic)
     - 29,364 and 1,566 spares
     - 29,250
     - 29,250
   * - utilization
     - 61.5%
     - 60.5%
     - 60.5%
   * - power, workload
     - 78.1 mW
     - 77.2 mW
     - 77.2 mW
   * - static IR drop, VSS
     - 0.63%
     - 0.64%
     - 0.64% (7.73 mV)
   * - wire length
     - 3.13 m
     - 3.07 m
     - 3.07 m
   * - sign-off verdict
     - PASS, 30 checks
     - FAIL (clocks, electrical), 27 passed
     - PASS, 29 checks

After the record was committed (d862d16), ``make signoff
SIGNOFF_FLAGS=--release`` ran as one command on the same build folder: its
``make gds views`` found nothing to do, the command ended ``SIGNOFF PASS
kanpur_sf: 30 passed`` (the record check among them), and every own check
passed with its bad case failing, in 3,575 s at 8 jobs and three checks at a
time. CI in a fresh clone of d862d16 with an empty HOME passed in 927 s,
beside that sign-off.

What was not run or stays open is listed in the README (Open).
