012: Clean-clone run at 152dd7a, SIGNOFF PASS
==============================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran at 152dd7a in a fresh
clone with an empty build folder, 8 threads pinned to CPUs 7 to 14. Against
run 011 it adds the 20% capacitance margin of the last ``repair_design`` at
global route, the closing rounds after the antenna repair (macro pins and
standard-cell drivers over their capacitance limit, sized up), the
sizing-only repair on extracted wires ahead of the trunk step, and an empty
``signoff/pending``.

Verdict::

  SIGNOFF PASS kanpur_sf: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in a clone without the locked limits beside it;
the limits themselves are copied into ``signoff/``.

``signoff run signoff/kanpur_sf.toml --release --out build/signoff/release``
on the same database, after ``make signoff``::

  SIGNOFF PASS kanpur_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with the note ``the kit's extra rules were not run: this is a release of
over 10,000 cells``. ``signoff lock`` in the project, beside the locked
limits, read LOCK PASS.

``make signoff`` exited 0 after 6,486 s (1 h 48 min) in all. Stage times: floorplan, scan, grid, placement, chains and tree about
3 minutes; global route 948 s; detailed routing with the antenna rounds,
the extraction, the repair round, its reroute and the trunk step 2,853 s;
finish 7 s; GDS 136 s. Sign-off 1,451 s for its longest check (DRC).

Global route
------------

The last ``repair_design`` (20% slew and capacitance margins) and the macro
pin step (48 drivers) ran before the antenna repair. After it, the first
closing round found two macro pins over 0.476 ns and ``place9058`` again
over its limit (368 fF against 300 fF, after the antenna repair's diodes and
jumpers), and sized them; the second round found nothing::

  capacitance driver u_core/u_lookup/place9058/X: 0.3684 pF against 0.3000 pF, sg13g2_buf_2 (met)
  closing round 1: 2 macro pins over the target, 3 size steps
  closing round 2: 0 macro pins over the target, 0 size steps

Global route then read +0.16 ns of setup and +0.10 ns of hold.

Repair on extracted wires
-------------------------

The flow's own extraction of the routed wires read -0.01 ns of setup (TNS
-0.01 ns). One sizing-only round (setup margin 0.05 ns) resized 337 cells,
and 1,414 nets on them were routed again in the same session::

  timing on the extracted routed wires
  worst slack max -0.01
  worst slack min 0.07
  eco round 1: 337 new or resized cells
  eco round 1: 1414 nets to route again
  timing after eco round 1, extracted again
  worst slack max 0.05
  worst slack min 0.07
  tns max 0.00

Sign-off then read +0.051 ns of setup and +0.072 ns of hold, within 0.01 ns
of the flow's own figures. The trunk step widened 9 stubs and left none
narrow; no net blocked a stub, so the trunk rerouting did not run.

Sign-off figures
----------------

.. list-table:: Worst slack in ns (sign-off report)
   :header-rows: 1

   * - Mode
     - slow setup
     - slow hold
     - typ setup
     - typ hold
     - fast setup
     - fast hold
   * - func
     - +0.051
     - +0.199
     - +2.970
     - +0.121
     - +4.416
     - +0.072
   * - shift
     - +1.128
     - +0.199
     - +3.763
     - +0.121
     - +5.234
     - +0.072
   * - bist
     - +0.051
     - +0.199
     - +2.970
     - +0.121
     - +4.416
     - +0.072

TNS is 0 in every mode and corner. Worst paths, from sign-off's timing
items::

  setup/func/slow_1p08V_125C: +0.051 ns, u_core/u_lookup/u_recover/check_failed$_DFF_PN0_/Q -> u_core/u_lookup/u_recover/replay_candidate[9]$_DFFE_PP_/D
  setup/func/fast_1p32V_m40C: +4.416 ns, u_core/u_mbist/state[0]$_DFFE_PN0P_/Q -> u_core/u_lookup/gen_bank[1].u_sram/u_macro/A_BIST_WEN
  setup/shift/slow_1p08V_125C: +1.128 ns, u_core/u_spi/u_shift/address[1]$_DFFE_PN0P_/Q -> u_core/u_spi/u_regs/gen_counter[8].u_gate/u_cell/GATE
  setup/bist/slow_1p08V_125C: +0.051 ns, as func
  hold/func/fast_1p32V_m40C: +0.072 ns, u_core/u_lookup/u_recover/gen_entry[42].word[28]$_DFF_P_/Q -> u_core/u_lookup/u_recover/gen_entry[8].word[28]$_DFF_P_/SCD
  hold/shift/fast_1p32V_m40C: +0.072 ns, the same path
  hold/bist/fast_1p32V_m40C: +0.072 ns, the same path

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - 28 of 28 items: no slew, capacitance or fanout miss but the listed
       output pads into the board load
   * - DRC
     - 0 markers, 863 KLayout rules and density
   * - routing
     - 0 violations, 0 opens, 0 shorts
   * - LVS, equivalence, antennas, crossings
     - pass
   * - clocks
     - clock-pin slew 113 ps at typical (at most 150 ps); ``bus_clk`` port
       skew 0.085 ns at the slow corner
   * - IR drop
     - VSS 0.629% (7.55 mV) at ``macro_diode_893`` (684.24, 1731.24); VDD
       0.430% (5.16 mV) at ``clkload178`` (1312.76, 1130.67)
   * - power
     - 77.06 mW at the workload (typical corner)
   * - bench, gatesim, rtl, coverage, mutants
     - pass
   * - goals
     - die 5,354,596 um2 (at most 5,354,596); snoops per bus clock 1

Hand-off checks
---------------

March C- through the BIST ports on the final netlist (sign-off gatesim,
``final/test=bist``, from seeds 1 to 3 and all-ones)::

  March C- passed on all ten macros after 8 polls
  BENCH PASS

Clock trunks on the final database (``make clock-trunk``)::

  trunk core_core_clk of core_clk: 110 segments (Metal2 711.2 um, Metal3 193.6 um, Metal4 169.7 um, Metal5 5.8 um), narrowest 0.400 um on Metal3 at (1031.040, 319.200), 41 vias, 0 single-cut
  trunk core_bus_clk of bus_clk: 15 segments (Metal2 105.4 um, Metal3 495.0 um, Metal5 14.4 um), narrowest 0.400 um on Metal3 at (1954.560, 1283.940), 10 vias, 0 single-cut
  trunk u_core/bus_clock_root of bus_clk: 8 segments (Metal2 20.2 um, Metal3 120.4 um, Metal4 32.3 um), narrowest 0.400 um on Metal2 at (1486.080, 1384.320), 11 vias, 0 single-cut
  PASS clock trunks: 3 nets, 133 segments at twice the minimum width or more, 62 vias of two cuts or more

Electromigration at 1.25 times the workload power (``make
electromigration``, on sign-off's IR run): worst 46.76% of the LEF limit on
a Metal1 rail; worst vias by layer 3.44% (Via1 to Via4, VSS at
(833.12, 1428.84)), 5.83% (TopVia1, VDD at (449.12, 1660.22)) and 11.45%
(TopVia2, VSS at (1719.26, 1928.28)).

Own checks, each with its bad case failing: ``bus_clk`` insertion 2.32 ns
within 3.5 ns (0.5 ns limit and a slowed trunk fail), macro pins (234 pins
over on drivers set back to strength 1), scan shift (256 bits through each
of four chains; swapped scan inputs fail with 248 errors), four-state,
electromigration (an overloaded segment fails at 284%), clock trunks (the
trunk redrawn narrow fails with 195 misses), the read-back of every view
(each spoiled copy fails) and the mutant 92 proofs.

Views (``build/flow/views/``): GDS 119 MB, CDL 10.7 MB, Verilog netlists
10.5 and 11.7 MB (with supplies), LEF 0.29 MB, Liberty 39 kB at each
corner, SPEF 48.9 MB at each corner, SDC for func, shift and bist, and the
pinout, which is the same as ``doc/pinout.csv``.

After the release
-----------------

After ``v1.0``, ``flow/macro_pins.tcl`` was reworked so that the macro pin
and capacitance sizing share one size-up loop, which reads the
capacitance report once per step instead of twice, and ``flow/groute.tcl``
lost a congestion report name that no step writes any more. On run 010's
global route the macro pin step made the same 48 size steps with the same
cells, on run 011's global route the capacitance step the same one
(``place9058`` to ``buf_2``), and ``make macro-pins``, ``make
macro-pins-case`` gave the same results (232 and 353 pins over on their bad
inputs). No whole run has been made since; the signed-off flow is that of
152dd7a.
