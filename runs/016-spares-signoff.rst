Run 016: release 1.2 spare cells routed and signed off
=====================================================

Built in the project's build folder at 8 threads (CPUs 7 to 14), and again
from a clean clone (started at 54e7b82 for 1.0 and 1.1, brought to 3cd1c1e
for 1.2, CPUs 0 to 6). The 1.0, 1.1 and 1.2 ``final.def`` of the clean clone
equal those of the build folder but for their date line.

Placement
---------

The 1.1 access step judges the pins of signal nets only, so in run 015 the
clock pins of 50 spare flip-flops lay under held wires, and most of its 81
markers were there. The spare stages now add the clock pin to the
judged points, and a spare still covered searches out to 500 um::

  spares: 87 groups, 1566 cells placed
  spares: 435 tie nets
  spares: 101 clock leaves gain a spare flip-flop
  eco access: 791 new cells moved, 60 left where their pins are covered
  spares access: 110 spares search further, 50 of them for their clock pin
  spares access: 0 spares left where their pins are covered
  spares: worst distance from a logic cell to a spare 102.6 um, 0 cells beyond 125 um
  elapsed 318.02 s

Eight flip-flops moved 64 to 160 um (``spare_115_447_dff2`` 160 um,
``spare_263_2533_dff2`` 134 um, ``spare_263_2533_dff1`` and
``spare_115_447_dff1`` 130 um), since no nearer gap among the packed
registers had all five pins clear. They keep the clock leaf and ties chosen
before the move, so those branches are long.

Routing
-------

Two faults were found on the way:

* Spares moved between two detailed-route calls of one session were not
  seen: the router keeps its own copy of the design, and the markers of the
  first call came back at the same places with the same nets (81, then 118
  and 153 in the next calls). Each round that moves spares now saves its
  database and ends, and the next round starts a new session.
* With 100 overflow iterations and Metal2 derated by 0.65, the global
  router sent ``clknet_leaf_129_core_core_clk_regs``, whose pins lie within
  0.1 mm between two macros, round the macro column: 2.3 mm of wire. Global
  routing of the 536 nets now derates no layer and stops after 10
  iterations; the longest routed net is then a clock leaf with 715 um of wire
  for 495 um of pins.

Detailed-route violations by pass, one line a round::

  round 1: 1035 126 69 25 19 19    19 markers, 15 spares moved
  round 2: 1075 102 44 7 6 6        6 markers, 6 spares moved
  round 3: 1071 84 47 8 6 6         6 markers, 3 spares moved
  round 4: 1057 86 36 1 0           0 markers
  elapsed 320, 302, 350 and 363 s

The markers left after round 1 were tie nets of groups in the macro
channels. The tie nets were first named as their tie cells, which made the
extracted nodes (``spare_..._tielo1:16``) read as pins of those cells: the
views' SPEF check found 3,045 loaded drivers without parasitics. They are
now named ``<cell>_net``.

Sign-off
--------

The goals of ``signoff/kanpur_sf_spares.toml`` were set before run 015:
exactly 1,566 cells added, none removed, moved or resized, at most 536 nets
routed again (435 tie nets and 101 clock leaves). A first ``--release`` run
passed every check but ``record``, since ``runs/signoff.csv`` had no row for
the configuration; ``--record`` then wrote it (b0bf075)::

  PASS  frozen       8 of 8 items passed      (ports ... logic: 0 changes)
  PASS  goals        8 of 8 items passed      (cells_added 1566, cells_removed 0,
                                               cells_moved 0, cells_resized 0,
                                               nets_rerouted 536)
  PASS  routing      6 of 6 items passed      (0 of 39458 signal nets open, 0 shorts)
  PASS  drc          3 of 3 items passed      (591 KLayout rules, density)
  PASS  lvs          21 of 21 items passed
  PASS  gatesim      18 of 18 items passed    (March C- on all ten macros among them)
  SIGNOFF PASS kanpur_sf_spares: 30 passed; not applicable: rebuilt, levels, faults, record

and ``signoff run signoff/kanpur_sf_spares.toml --release`` on the same
database, with the record row committed::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS kanpur_sf_spares: 31 passed; not applicable: rebuilt, levels, faults

Own checks on 1.2 in the clean clone (``make signoff-spares``): scan shift
passes with chains of 1,398, 1,397, 1,398 and 1,396 flip-flops (unchanged,
the spare flip-flops are on no chain); four-state 293 passed, 0 failed;
``bus_clk`` insertion 2.37 ns; 2,032 macro pins under 0.595 ns;
electromigration worst 47.39% of the LEF limit on Metal1; clock trunks 133
segments and 62 vias; the views read back and the pinout equals
``doc/pinout.csv``; ``doc/spares.csv`` equals the list written from the
database; the eight spare rules pass. Every bad case failed for its own
reason. The sign-off in that run failed only on the missing record row; run
again after b0bf075 (``signoff run`` at 6 jobs), it ended::

  SIGNOFF PASS kanpur_sf_spares: 30 passed; not applicable: lock, rebuilt, levels, faults

with the same figures as the build folder's run (setup 0.066085 ns, hold
0.071861 ns, 78.14 mW). ``lock`` is not applicable in the clone, which has
no locked limits beside it to compare.

Before and after::

  Figure                                   1.1 (run 014)            1.2 (run 016)
  logic cells                              29,364                   29,364
  spare cells                              0                        1,566
    nand2_2, nor2_2, inv_2, sdfrbpq_1      0                        174 each
    mux2_2, a21oi_2, o21ai_1, xor2_1,      0                        87 each
    buf_4, tiehi
    tielo                                  0                        348
  standard-cell area                       742,371 um2              767,943 um2
  utilization (core 2,331,729 um2)         60.4%                    61.5% (60.4% without spares)
  nets routed again                        454                      536 (bound 536)
  setup func and bist, slow/typ/fast       +0.055/+2.953/+4.417 ns  +0.066/+2.945/+4.415 ns
  setup shift, slow/typ/fast               +1.057/+3.719/+5.206 ns  +1.044/+3.711/+5.201 ns
  hold every mode, slow/typ/fast           +0.199/+0.121/+0.072 ns  +0.198/+0.121/+0.072 ns
  bus_clk insertion, slow (own check)      2.34 ns                  2.37 ns
  clock pins in the trees                  5,657                    5,831 (174 spare flip-flops)
  clock slew, typical                      113.24 ps                113.27 ps (at most 150)
  bus_clk port-register skew, slow         0.085 ns                 0.078 ns (at most 0.6)
  power, workload                          76.88 mW                 78.14 mW
  IR drop VSS / VDD                        0.63% / 0.43%            0.63% (7.6 mV) / 0.43% (5.22 mV)
  electromigration, worst                  46.68% Metal1            47.39% Metal1
  DRC markers, routing violations          0, 0                     0, 0

The 1.1 figures of clock pins, slew and skew are from the clean clone's
1.1 sign-off of this run. The hold path is the same in both releases (``gen_entry[42].word[28]`` to
``gen_entry[8].word[28]``); the worst setup path moved to
``check_failed`` to ``replay_candidate[9]`` in ``u_recover``.

Clean clone
-----------

A clone of 54e7b82 with an empty build folder, 8 threads on CPUs 0 to 6
while the build folder's runs used CPUs 7 to 14:

* 15:02 to 17:13: 1.0 and 1.1 to GDS and views (1.0 detailed routing 81
  minutes, global routing 17); the 1.0 and 1.1 ``final.def`` equal those of
  the build folder.
* 17:16 to 18:12 and 17:16 to 18:43, side by side at 4 threads each: ``make
  signoff-1-0`` (SIGNOFF PASS, 29 passed) and ``make signoff-eco1``
  (SIGNOFF PASS, 30 passed), every own check passing and every bad case
  failing.
* brought to 8c30063, 18:46 to 19:20: 1.2 placement, four routing rounds,
  GDS and views; ``final.def`` equal to the build folder's.
* brought to 3cd1c1e, 19:41 to 20:19: ``make signoff-spares`` as above.

The three releases and their sign-offs took about five hours of machine
time, most of it in the 1.0 detailed route and the three sign-offs with
their own checks (40 to 90 minutes each). ``make signoff`` was run as its
parts (``gds views eco-gds eco-views``, ``signoff-1-0``, ``signoff-eco1``,
``spares-gds spares-views``, ``signoff-spares``), two of them side by side,
not as one command.

CI
--

``.ci/run`` of b0bf075 in a fresh clone with an empty HOME, 8 threads on
CPUs 7 to 14 (the clean clone's sign-off ran beside it): passed in 717 s.
It builds no 1.2 stage.
