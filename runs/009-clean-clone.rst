009: Clean-clone run
====================

``make gds views`` and then ``make signoff SIGNOFF_FLAGS=--record`` ran at
bf40b59 in a fresh clone with an empty build folder, at 8 threads pinned to
CPUs 7 to 14. It is the first run with arrays kept as registers in
synthesis, the 20 um pad straps, the new fill, the trunk step and two rounds
of repair on extracted wires. An earlier clone at ee967f6 stopped in the
repair with RSZ-3006, because ``set_dont_touch [all_registers]`` took in the
SRAM macros; up to that point the two runs were identical (global route
+0.20 ns, hold +0.10 ns in both).

Stage times: synthesis and floorplan to chains about 3 minutes, tree
0.8 minutes, global route 7.0, detailed routing with its antenna rounds,
the trunk step and the two repair rounds 98.6, finish 0.1, GDS 2.0.

Detailed routing ended with 0 markers, and the trunk step widened 10 stubs
and left one beside a signal wire. On its own extraction the routed
database read::

  timing on the extracted routed wires
  worst slack max 0.05
  worst slack min 0.06
  tns max 0.00

with one slew miss (0.62 ns against 0.60 ns at a macro data pin). The repair
rounds then made it worse::

  timing after eco round 1, extracted again
  worst slack max -2.61
  tns max -27.36
  timing after eco round 2, extracted again
  worst slack max -2.65
  tns max -12.01

The first round inserted 64 buffers for slew, capacitance and fanout. Nets
that the repair creates carry no parasitics in a session that reads SPEF,
and the resizer fell back on wire-load models (EST-0027), so it sized those
buffers for no wire. Once routed, ``u_core/u_lookup/wire13521`` (a
``buf_1``) drove 494 fF at 3.1 ns of slew on the BIST compare path::

  4    0.494    3.117    2.268    7.338 ^ u_core/u_lookup/wire13521/X (sg13g2_buf_1)
  ...
                                  -2.652   slack (VIOLATED)

The repair is therefore not fit to run as it stands: new nets need an
estimate of their own (for instance a global route of the changed nets and
``estimate_parasitics -global_routing`` for them alone) before its buffers
can be trusted. The database before the repair (``route.odb``) is the best
routed database of this run.

Sign-off (first results, ``make signoff`` at bf40b59 in the clone): rtl and
gatesim pass, and fail only because their pending rows were stale; clocks,
LVS, antennas, IR drop, equivalence, crossings, bench, coverage and mutants
pass. Setup misses by 2.65 ns on 14 endpoints in func and bist, with 12
slew and 4 capacitance misses on the repair's own buffers, and the routing
check finds one Metal2 spacing marker on the ``core_clk`` trunk at
(1194.26, 1112.89), beside the stub that the trunk step left narrow.

Own checks of ``make signoff`` in the clone: the ``bus_clk`` insertion delay
(2.32 ns within 3.5 ns), scan shift (256 bits through each of four chains of
1,396 to 1,398 flip-flops), four-state simulation and electromigration
(46.85% of the LEF limit, Metal1, at 1.25 times the workload) passed, each
with its bad case failing. The clock-trunk check failed on the one narrow
stub, which stopped make; the rest (trunk bad case, ``views-case``, mutant
proofs) was run after it with ``make -k`` and passed. ``make signoff`` now
uses ``make -k`` for the own checks.

Database before the repair
--------------------------

The routed database of the same run before the repair rounds
(``route.odb``), finished and streamed by the flow's own ``finish.tcl`` and
GDS steps into a folder of its own and signed off with a copy of the
configuration that points at it:

.. list-table::
   :header-rows: 1

   * - Figure
     - After two repair rounds
     - Before the repair
   * - setup, slow corner, func and bist
     - -2.65 ns, 14 endpoints
     - +0.045 ns
   * - hold, fast corner
     - +0.067 ns
     - +0.064 ns
   * - slew and capacitance misses
     - 12 and 4
     - 1 and 0 (0.617 ns against 0.595 ns at
       ``gen_bank[1].u_sram/u_macro/A_DIN[9]``)
   * - DRC
     - 2 (M2.b on the ``core_clk`` trunk)
     - 2 (the same)
   * - IR drop, worst rail
     - 0.64%
     - 0.63%
   * - power
     - 77.1 mW
     - 77.0 mW

Every other check passed on it as on the repaired database. The rounds are
therefore switched off in ``flow/eco.tcl`` (555d294); the routing session
still extracts its wires and reports their timing.

Run 010 (555d294, repair rounds off) ran the route stage again from run
009's global route, then finish and GDS: 48.4 minutes for routing, antenna
rounds, trunk step and extraction (+0.05 ns setup, +0.06 ns hold). Its
``final.def`` is byte for byte the one of the database signed off above
before the repair, so the flow now writes that database.

Slack of the database before the repair, every mode and corner (sign-off
report, run 009):

.. list-table:: Worst slack in ns
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - slow_1p08V_125C
     - +0.045
     - +0.178
   * - func
     - typ_1p20V_25C
     - +2.922
     - +0.111
   * - func
     - fast_1p32V_m40C
     - +4.399
     - +0.064
   * - shift
     - slow_1p08V_125C
     - +1.196
     - +0.178
   * - shift
     - typ_1p20V_25C
     - +3.803
     - +0.111
   * - shift
     - fast_1p32V_m40C
     - +5.245
     - +0.064
   * - bist
     - slow_1p08V_125C
     - +0.045
     - +0.178
   * - bist
     - typ_1p20V_25C
     - +2.922
     - +0.111
   * - bist
     - fast_1p32V_m40C
     - +4.399
     - +0.064

The worst paths, from sign-off's items::

  setup/func/slow_1p08V_125C: 0.045123 ns (at least 0), u_core/u_spi/u_regs/inject_bit[3]$_DFFE_PN0P_/Q to u_core/u_lookup/gen_bank[6].u_sram/u_macro/A_DIN[14]
  hold/func/fast_1p32V_m40C: 0.064093 ns (at least 0), u_core/u_spi/u_regs/gen_counter[0].count[7]$_DFF_PN0_/Q to u_core/u_spi/u_regs/gen_log[0].entry[10]$_DFF_P_/SCD
