Run 017: release 1.3, refused-clear bit as a metal-only change
===============================================================

Built in the project's build folder at 8 threads (patch and routing with
the flow of 67f3290, sign-off at 7 jobs), and again in the clean clone of
runs 016 and 017, brought from b0bf075 to 67f3290 and then to 26b5eb8. The RTL change is ``eco/release_1_3.patch``
on the 1.1 sources; the layout change starts from the 1.2 final database.

Patch
-----

The 1.1 netlist holds ``log_status_write`` (``eco1_net_100``), the address
decode of ``LOG_STATUS`` (``eco1_net_86``) and ``log_clear`` (``eco1_cell_120``,
buffered as ``net13477``) as nets, and its comparison of the written value
twice: synthesis built one copy for ``log_count``, ``log_lost[8:2]`` and the
gate of entry 0 (bit 4 enters ``eco1_cell_103``) and one for the other
``log_lost`` bits (``eco1_cell_184``). Five spares and no extra gate were
needed. ``flow/eco2_patch.tcl`` (``make eco2-patch``)::

  eco2 patch: reset branch u_core/net8655, 6 loads, 5.7 um from spare_71_1812_dff2
  eco2 patch: 6 spares in use (spare_33_1718_xor1, spare_71_1500_mux1, spare_71_1812_dff2,
              spare_71_1812_nor1, spare_71_1812_nor2, spare_71_1812_tielo2)
  eco2 patch: 17 nets to route again, 6 of them tie nets that lose a load

Before any layout, signoff's equiv and rtl checks passed on the patched,
unrouted netlist against the 1.3 resynthesis and RTL (6 of 6 and 7 of 7
items).

Spares used, with the distance from each to the cells at the other end of
its connections (centres, Manhattan)::

  spare                 master            function                     distances
  spare_71_1812_dff2    sg13g2_sdfrbpq_1  clear_refused                D 44 um (nor2), RESET_B 125 um (place8655),
                                                                       Q 45, 149 and 161 um (nor1, mux, xor)
  spare_71_1812_nor1    sg13g2_nor2_2     hold term                    A 140 um (eco1_cell_71)
  spare_71_1812_nor2    sg13g2_nor2_2     next state                   A 96 um (fanout13477)
  spare_33_1718_xor1    sg13g2_xor2_1     comparison bit 4             A 125 um (request_data[4]), X 44 and 58 um
  spare_71_1500_mux1    sg13g2_mux2_2     read bit 4                   S 112 um, A0 199 um, X 83 um (acknowledge_data[4])
  spare_71_1812_tielo2  sg13g2_tielo      still ties SCE and SCD       (marked in use, M1)

None of them is one of the eight flip-flops that 1.2 moved from their
groups; the flip-flop's clock is its 1.2 leaf
``clknet_leaf_383_core_core_clk_regs``.

Routing
-------

Two faults were found on the way:

* With the routing range lowered to Metal2 to Metal4 for the whole stage,
  the detailed router stopped at once on the held nets' Metal5 guides
  (DRT-0155, ``core_bus_a[11]``). The guides of the changed nets are now
  drawn on Metal2 to Metal4 and the detailed router keeps Metal2 to Metal5.
* It then took Metal5 for ``net13477``, and the layer check stopped the
  stage. Metal5 changes anyway, since ``request_data[4]`` loses its 1.2
  Metal5 segment when it is routed again, so the check now allows Metal1 to
  Metal5 and stops on any top metal.

``flow/eco2_route.tcl`` at 8 threads: 39,386 nets held, ten passes allowed,
violations by pass 70, 10, 5, 0; no antenna violation, so no layer jump was
needed; 666 s in all. The same routing at 4 threads gave the same wire
lengths. Wire of each net routed again, against its 1.2 wire::

  net                           1.3 wire   1.2 wire   pins' half perimeter   layers
  eco2_clear_refused            414.0 um   new        296.7 um               Metal1-3
  eco2_clear_refused_next        55.0 um   new         57.5 um               Metal1-3
  eco2_refused_hold               9.7 um   new         15.2 um               Metal1-3
  eco2_compare_bit4              76.4 um   new         65.1 um               Metal1-4
  eco2_read_bit4                 82.9 um   new         98.2 um               Metal1-3
  eco1_net_100                  160.1 um    56.3 um   145.9 um               Metal1-4
  eco1_net_86                   188.7 um    77.6 um   164.9 um               Metal1-4
  net13477                      132.8 um    41.9 um   109.4 um               Metal1-5
  u_core/net8655                382.9 um   367.1 um   335.1 um               Metal1-4
  request_data[4]               418.3 um   422.7 um   387.2 um               Metal1-4 (1.2: Metal1-5)
  read_value[4]                 216.4 um   126.5 um   206.5 um               Metal1-3
  six tie nets                49 to 71 um  54 to 78 um                       Metal1-3

The stream keeps the 1.2 fill and drops the metal fill pieces within the fill
spacing of geometry new on their layer (``flow/eco2_fill.py``, 77 s)::

  Metal2 10/22: kept 165653, dropped 102
  Metal3 30/22: kept 94587, dropped 72
  Metal4 50/22: kept 125118, dropped 18
  Metal5 67/22: kept 108092, dropped 1
  Activ, GatPoly, Metal1, TopMetal1, TopMetal2 fill: dropped 0
  non-fill geometry of build/eco2/flow/final.gds equals build/eco2/flow/sealed.gds

Sign-off
--------

The goals of ``signoff/kanpur_sf_eco2.toml`` were committed before the first
run (39a0582): no cell added, removed, moved or resized, at most 17 nets
routed again. ``signoff run signoff/kanpur_sf_eco2.toml --record``::

  PASS  frozen       11 of 11 items passed   (ports, pins, pin_order, outline, clock_tree,
                                              placement, base_layers, TopMetal1, TopMetal2,
                                              TopVia1, TopVia2: 0 changes)
  PASS  goals        7 of 7 items passed     (cells_added 0, cells_removed 0, cells_moved 0,
                                              cells_resized 0, nets_rerouted 17 of at most 17)
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  bench        14 of 14 items passed
  PASS  gatesim      18 of 18 items passed   (errorlog and March C- on the final netlist among them)
  PASS  routing      6 of 6 items passed     (0 of 39463 signal nets open, 0 shorts)
  PASS  antenna      1 of 1 items passed
  PASS  ir           2 of 2 items passed     (VSS 0.633%, 7.6 mV; VDD 0.435%, 5.22 mV)
  PASS  drc          3 of 3 items passed     (863 KLayout rules, density)
  PASS  lvs          21 of 21 items passed
  SIGNOFF PASS kanpur_sf_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

In the clean clone, ``make signoff-eco2 SIGNOFF_FLAGS=--release`` on the same
database (its ``final.def`` equals the build folder's), with the record row
committed (ef561e3)::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS kanpur_sf_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no locked limits beside
it. In the build folder, ``signoff run signoff/kanpur_sf_eco2.toml --release``
on the same database, with the locked limits beside it::

  SIGNOFF PASS kanpur_sf_eco2: 31 passed; not applicable: rebuilt, levels, faults

New paths
---------

``make eco2-paths`` times the paths through the five new nets, one session
for each mode and corner, on the flow's extraction (capacitance scaled by
1.12 and 0.88), with the modes' SDC and its uncertainties::

  mode   corner  worst setup through the new nets        worst hold            new reset pin
  func   slow    +1.140 ns (clear_refused to the gate     +1.038 ns             recovery +4.589, removal +2.118
                 of entry 0)
  func   fast    +5.000 ns                                +0.362 ns (its own D) recovery +6.322, removal +0.687
  shift  slow    +1.458 ns (read bit 4)                   +1.038 ns             recovery +4.427, removal not timed
  shift  fast    +5.335 ns                                +0.362 ns             recovery +6.379, removal not timed
  bist   slow    +1.140 ns                                +1.038 ns             recovery +4.589, removal +2.118
  bist   fast    +5.000 ns                                +0.362 ns             recovery +6.322, removal +0.687

No buffer was needed. The worst paths of the chip are those of 1.2.

Own checks
----------

``make eco2-checks`` in the build folder (exit 0), each bad case failing for
its own reason:

* scan shift: chains of 1,398, 1,397, 1,398 and 1,396 flip-flops, 256 bits
  through each (unchanged); the swapped-input case fails.
  ``spare_71_1812_dff2: off the scan chains, SCE and SCD tied low``.
* four-state: 293 passed, 0 failed; the case fails 3.
* ``bus_clk`` insertion 2.37 ns (at most 3.5 ns); the slow-clock case fails.
* macro pins: 2,032 at or under 0.595 ns; the case fails 185.
* electromigration: worst 47.39% of the LEF limit on Metal1, on sign-off's
  IR run; the overload case fails at 284.09%.
* clock trunks: 3 nets, 133 segments at twice the minimum width or more, 62
  vias of two cuts or more; the narrow-trunk case fails 195 misses.
* views: the 1.3 views read back, their pinout equals ``doc/pinout.csv``,
  and every spoiled view fails its reader.
* spare check with ``doc/spares_1_3.csv``: eight rules pass (6 spares in use,
  1,560 unused with every input on its group's ties); the keep-out,
  used-unmarked and missing-group cases fail, and the list without the tie
  cell marked fails ``spare_tie_nets`` (M1).
* errorlog run: passes on the 1.3 RTL and the 1.3 final netlist and fails on
  the 1.2 final netlist (``BENCH FAIL 40 errors``).
* mutants of bit 4: five of five caught (never set 40, never cleared 79, out
  of the comparison 92, reads 0 88, reads inverted 108 errors); the case
  with a mutant that changes nothing fails.
* mask list: passes (below); its case fails.
* ``make bench-eco2``: 14 of 14, 9.08 s of simulation, 98.70% of lines,
  97.94% of branches, 30 of 30 mutants (18 of 20 in control logic).

Faults of the make files found in this run: the views make of 1.3 read the
1.1 and 1.2 rules and took the 1.3 database for the 1.0 one (it started the
1.1 cone and placement, which stopped at an error before writing), and the
views check of the 1.0 own checks depended on every release's views, so it
started the 1.3 routing beside the clean clone's own build of it. Both
were fixed (77fa2d8, e5a243c); the 1.3 database of the clean clone came out
equal to the build folder's.

Masks
-----

``make mask-list`` first checked the 1.2 stream's base layers against
``eco/release_1_2_layers.csv`` (equal), then compared the 1.2 and 1.3 streams
layer by layer (718 s)::

  metal and via layers that differ: Metal1.drawing 8/0, Metal2.drawing 10/0, Metal2.filler 10/22,
    Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, Metal3.filler 30/22, Via3.drawing 49/0,
    Metal4.drawing 50/0, Metal4.filler 50/22, Via4.drawing 66/0, Metal5.drawing 67/0, Metal5.filler 67/22
  wrote build/eco2/mask_list/mask_list.csv: 60 layers, 0 base and 13 metal layers differ
  MASK LIST PASS

The masks to make again are Metal1 to Metal5 and Via1 to Via4; TopVia1,
TopMetal1, TopVia2, TopMetal2 and every layer below Metal1 stay those of
1.2. ``make mask-list-case`` fails on the 1.0 and 1.1 streams (Activ,
GatPoly and Cont differ) and on a missing stream.

Before and after
----------------

::

  Figure                                 1.2 (run 016)                 1.3 (run 017)
  spares in use                          0                             6 (dff 1, nor2 2, xor2 1, mux2 1, tielo 1)
  cells added, removed, moved, resized   1566, 0, 0, 0                 0, 0, 0, 0
  nets routed again                      536                           17
  wire of the new nets                   -                             638 um in five nets
  setup func and bist, slow/typ/fast     +0.066/+2.945/+4.415 ns       +0.066/+2.945/+4.415 ns
  setup shift, slow/typ/fast             +1.044/+3.711/+5.201 ns       +1.044/+3.710/+5.201 ns
  hold every mode, slow/typ/fast         +0.198/+0.121/+0.072 ns       +0.198/+0.121/+0.072 ns
  new paths, setup slow / hold fast      -                             +1.140 ns / +0.362 ns
  power, workload                        78.14 mW                      78.14 mW
  IR drop VSS / VDD                      0.63% / 0.43%                 0.63% (7.6 mV) / 0.43% (5.22 mV)
  electromigration, worst                47.39% Metal1                 47.39% Metal1
  DRC markers, routing violations        0, 0                          0, 0
  masks changed against the release before all                        Metal1-5, Via1-4

Clean clone
-----------

The clone of run 016 (8 threads; builds on CPUs 7 to 14, sign-offs on CPUs 0
to 6 or beside):

* brought to 67f3290, 00:16 to 01:29: 1.1, 1.2 and 1.3 to GDS and views.
  The stage stamps of 1.1 and 1.2 had changed with 47d5e08, so both were
  built again; their ``final.def`` and that of 1.3 equal the build folder's
  (the 1.2 routing again took four rounds, with 19, 6, 6 and 0 markers).
* 00:37 to 01:32: ``make signoff-1-0``, SIGNOFF PASS with 29 checks, every
  own check passing and every bad case failing, but for the views check,
  which was stopped when it began to build the 1.3 views (the second fault
  above); ``make views-case`` run again at e5a243c passed.
* 01:32 to 02:35, side by side: ``make signoff-eco1`` (SIGNOFF PASS, 30
  checks, 62 min with its own checks, the 1.1 errorlog run passing on 1.1
  and failing on 1.0) and ``make signoff-spares`` (SIGNOFF PASS, 30 checks,
  55 min, the 1.2 list and spare rules passing).
* 02:23: ``make signoff-eco2`` found no 1.3 RTL copy and no resynthesis,
  since the 1.3 layout stages do not need them; the target now makes them
  first (26b5eb8).
* 02:54 to 04:02: ``make signoff-eco2 SIGNOFF_FLAGS=--release`` as above,
  then ``eco2-checks``: every own check passed and every bad case
  failed, as in the build folder (scan shift, four-state 293 passed,
  insertion 2.37 ns, 2,032 macro pins, electromigration 47.39%, trunks,
  views, spare check and its four cases, errorlog run, five mutants and
  their case, mask list and its case); 68 min in all.

CI
--

``.ci/run`` of e5a243c in a fresh clone with an empty HOME, 8 threads, while
two sign-offs of the clean clone ran beside it: passed in 977 s. It now runs
the 1.3 bench (``make bench-eco2``) too.
