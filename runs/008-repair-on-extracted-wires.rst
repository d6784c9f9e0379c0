008: Repair on the extracted wires
==================================

Run 008 (f2052ad, with one repair round and no setup margin) took the
global route of run 007 (``groute.tcl`` with one more slew and capacitance
repair after the last incremental route) through
detailed routing, the antenna rounds, the trunk stubs and one round of repair
on the extracted wires, then through finishing, the GDS with the new fill, and
sign-off with a configuration of its own. The pad straps were still those of
run 006.

The repair found five setup misses and 81 slew, capacitance and fanout
items, resized five cells and inserted 55 buffers. Its own view reached
+0.014 ns, and after legalization and the reroute of 1,517 nets the
extracted slack was -0.23 ns::

  timing on the extracted routed wires
  worst slack max -0.39
  timing after the repair, extracted again
  worst slack max -0.23
  worst slack min 0.07

Sign-off agreed to the picosecond (setup -0.23242 ns, 5 of 12,420
endpoints, hold +0.072 ns). It also found three faults that the repair had
brought in:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 008
     - Cause
     - Fix
   * - routing, Min Area on Metal2 to Metal4
     - 9,294 markers (DRC M2.d to M4.d: 38,176)
     - ``extract_parasitics`` drops every patch shape of the router from the
       database that it reads (70,181 before, 0 after, on the same
       database)
     - extraction on a copy in its own session (``flow/extract.tcl``)
   * - clocks, clock-pin slew at typical
     - 223 ps against 150 ps, one pin
     - a register resized by the repair had its clock net routed again
     - none yet: ``set_dont_touch [all_registers]`` also took in the SRAM
       macros, and ``repair_design`` stopped on a macro data pin
       (RSZ-3006), so it was taken out again
   * - slack and electrical
     - -0.23 ns, 3 slew and 5 capacitance misses
     - no margin for the reroute, and fanout buffers sized on estimated
       wires
     - setup margin of 0.2 ns and a second round

Also open in run 008: 4 trunk stubs stay narrow beside signal wires routed
at minimum spacing to the tapered stub, and the Metal1 spacing between the
``bus_clk`` trunk's two-cut Via1 at the clock mux and the clock pin of its
neighbour (M1.b, and the router's one marker). The fill passed every density
rule. LVS, gatesim (16 of 16, with the scan-mode ``snp_en`` now settled),
IR drop, antennas and the rest passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006
     - Run 008
   * - setup, slow corner
     - -3.68 ns, 442 endpoints
     - -0.23 ns, 5 endpoints
   * - hold
     - +0.043 ns
     - +0.072 ns
   * - slew and capacitance misses, slow corner, output pads aside
     - 224 and 52
     - 3 and 5
   * - DRC density markers
     - about 20
     - 0
   * - power
     - 76.2 mW
     - 76.4 mW
