011: Macro pin slew and the clean-clone run at 050d626
======================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran at 050d626 in a fresh
clone with an empty build folder, 8 threads pinned to CPUs 7 to 14, in
6,461 s (1 h 48 min) from synthesis to the last own check.

Cause of the slew miss of run 009
---------------------------------

Run 009's one slew miss was ``gen_bank[1].u_sram/u_macro/A_DIN[9]`` at
0.617 ns against 0.595 ns. The net is 68 um long and has 90 ohm of wire;
its driver, a ``nor3_1``, gave 0.463 ns at its own output. The two numbers
are the same edge in two measures: the standard cells' Liberty measures slew
from 20% to 80%, the SRAMs' from 30% to 70% with a derate of 0.5, and
OpenSTA converts the slew into the load's measure at the load pin
(0.463 / 0.6 x 0.4 / 0.5 = 0.617). ``repair_design`` compares the driver's
own slew with the load pin's limit without that conversion, so on run 010's
global route it passed this pin at 0.411 ns (0.548 ns in the macro's
measure) under its 20% margin of 0.476 ns.

``flow/macro_pins.tcl`` reads every macro input pin as sign-off does
(``slew_max`` at the pin) and sizes its driver up one drive strength at a
time until the pin is at or under 80% of the limit. On run 010's global
route it sized 48 drivers (nearly all ``nor3_1`` to ``nor3_2`` on write
data), with the worst pin going from 0.636 ns to 0.336 ns and setup and hold
slack at global route unchanged (+0.20 ns, +0.10 ns). The own check
``make macro-pins`` fails on run 010's global route (50 pins over 0.476 ns)
and on drivers set back to strength 1 (234 pins), and the step fails on a
target of 0.1 ns (353 pins).

Results
-------

Global route 427 s, +0.19 ns setup and +0.08 ns hold on global-route
parasitics. After the first sizing and reroute one pin was over the target
again, and after the antenna repair three; a second sizing left none.

Detailed routing with the antenna rounds and the extraction took 3,301 s.
The trunk step widened 8 stubs and left none narrow, so the new rerouting
of trunk-blocking nets had nothing to do and did not run. The flow's own
extraction read +0.0011 ns of setup and +0.07 ns of hold.

Sign-off: SIGNOFF FAIL, 25 checks passed. Failed:

* ``routing`` and ``drc``: no marker at all; each fails only because its
  pending row (the Metal2 spacing on the trunk of run 009) no longer fails.
* ``electrical`` (open under its stale row): no slew miss, and two
  capacitance misses::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst
      u_core/u_lookup/place9058/X 377.7 fF (at most 300),
      u_core/u_lookup/gen_bank[7].u_sram/u_macro/A_DOUT[25] 68.44 fF (at most 64)

  Global route already showed the first one after its last reroute
  (``place9058``, a ``buf_1``, 367 fF against 300 fF) and the second at
  58 fF against 64 fF, with no repair after that reroute. The slow corner
  reads the nominal extraction times 1.12.

Every other check passed, among them slack (63 items), clocks (clock-pin
slew 110 ps at typical), antennas, LVS, equivalence, crossings, gatesim,
rtl, coverage, mutants, IR drop (VSS 0.627%, 7.52 mV at
``macro_diode_893`` (684.24, 1731.24); VDD 0.430%, 5.16 mV), power
77.04 mW and the die goal.

Worst slack in ns, sign-off report:

.. list-table::
   :header-rows: 1

   * - Mode
     - slow setup
     - slow hold
     - typ setup
     - typ hold
     - fast setup
     - fast hold
   * - func
     - +0.001
     - +0.204
     - +2.889
     - +0.124
     - +4.414
     - +0.072
   * - shift
     - +1.046
     - +0.204
     - +3.719
     - +0.124
     - +5.211
     - +0.072
   * - bist
     - +0.001
     - +0.204
     - +2.889
     - +0.124
     - +4.414
     - +0.072

The worst setup path (the flow's extraction, slow corner) runs from
``u_recover/check_failed`` through a hold delay cell (``hold12643``,
``dlygate4sd3_1``, 0.746 ns) into ``u_recover/replay_candidate[9]``::

  0.014    0.121    0.746    7.550 ^ u_core/u_lookup/u_recover/hold12643/X (sg13g2_dlygate4sd3_1)
  0.021    0.426    0.543    9.504 v u_core/u_lookup/u_recover/_5256_/Y (sg13g2_a22oi_1)
                                    0.001   slack (MET)

Own checks, all passing with each bad case failing: ``bus_clk`` insertion
2.32 ns (limit 3.5 ns), macro pins (2,032 at or under 0.476 ns), scan shift,
four-state, electromigration 46.76% of the LEF limit on Metal1, clock trunks
(3 nets, 128 segments at twice the minimum width or more, 56 vias of two
cuts or more), the view read-backs and the mutant 92 proofs.

A routed database read back from disk could not be routed again for a
sizing repair: detailed_route stopped with DRT-0206 (checkConnectivity) on
the widened ``bus_clk`` trunk at its pad. The repair therefore stays in the
routing session, ahead of the trunk step (a317139).
