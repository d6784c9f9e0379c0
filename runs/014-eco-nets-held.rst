Run 014: the ECO routes only its own nets; release 1.1 signs off
================================================================

Run 013 left release 1.1 open on one of the ECO's own goals: 550 nets
routed again against the bound of 500 set before the first run. This run
finds why the router moved 96 nets that the change did not touch, changes
the placement and routing stages of the ECO (``flow/eco1_access.tcl``,
``flow/eco1_hold.tcl``, ``flow/eco1_place.tcl``, ``flow/eco1_route.tcl``,
Kanpur-SF back end, Release 1.1 ECO) and signs the ECO off. The 1.0 RTL,
constraints, flow and database are unchanged, and the cone is that of run
013 (32 changed endpoints, 241 cells, no new or renamed register).

The ECO was built in ``build/`` at 41c6453 and again in the clean clone of
run 013 after pulling 2f59d23; both gave the same ``final.def`` (compared
byte for byte). Eight threads throughout. ``runs/layout_1_1.png`` is the
ECO's routed layout from this run.

What the runs decided
---------------------

Wires were compared net by net between the 1.0 final DEF and the ECO's, as
the frozen check writes them. Of the 550 nets of run 013, 245 are new, 109
were removed with their cells, 101 changed pins, and 96 kept their pins but
not their wires: the clock trunk nets, which the routing stage had stripped
to widen them again, ten clock leaf nets, and signal nets that the detailed
router's repair iterations moved.

* Held as special nets, with the same shapes drawn as special wires, the
  other nets stayed in place, but the detailed router stopped after its
  last iteration::

    [ERROR DRT-0300] Preferred access point is not found

  since pin access gives no access points to pins of special nets. (A hold
  and release of all 38,963 nets that way, without routing, had written a
  DEF equal byte for byte to the one before.) Holding a net instead with a
  copy of its wire whose paths are of type FIXED works: the router reads
  such a net as fixed, neither rips it up nor writes it back, and the
  original wire is attached again afterwards; the stage stops if a copy was
  replaced.
* With every other net held, the detailed route did not converge: 905
  violations after the first iteration, 243 after fifteen (special nets),
  and 299 after five (FIXED copies), nearly all Metal2 shorts of
  0.20 x 0.29 um, the Via1 enclosure at a new cell's pin against a held
  wire. Pin access chooses each pin's access point from the cell and its
  neighbours and does not look at wires, and the router reaches a pin only
  there. The new cells sit in the former filler space under 1.0 wires:
  with the largest Via1 enclosure grown by the layer spacing, 449 pins of
  the nets to route lay too close to a kept wire of 272 nets, and 122 pins
  of 74 nets with the enclosure alone. Releasing those nets would have
  broken the bound again.
* The placement stage therefore moves each new cell whose access points lie
  that close to a kept wire to the nearest free place in a row of the same
  orientation, within 24 um and six rows, where none does::

    eco access: 138 new cells moved, 1 left where their pins are covered

  The moves were 8.5 um at the median and 29.5 um at most, 56 of them over
  10 um. Only new cells move; ``eco1_cell_87`` found no such place and was
  reached by the router all the same.
* The routing stage then routes only the 345 nets of the new, repaired and
  removed cells. The global route counts the kept wires as used, and the
  detailed route ends clean::

    eco routing: 345 nets to route again
    eco routing: 38618 nets held
    [INFO DRT-0199]   Number of violations = 597.
    [INFO DRT-0199]   Number of violations = 76.
    [INFO DRT-0199]   Number of violations = 38.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    eco routing: 38618 nets released
    worst slack max 0.06
    worst slack min 0.07

  The stage took 347 s, against 10 to 12 minutes in run 013, and placement
  180 s (pin access and the search included). No antenna diode was needed.
  The clock trunks are held with the other nets and keep the widths and
  vias of the 1.0 trunk step.

Frozen figures
--------------

From the frozen check of the clone's sign-off::

  goals cells_added pass 245 (at most 321)
  goals cells_removed pass 109 (at most 254)
  goals cells_moved pass 0 (at most 20)
  goals cells_resized pass 0 (at most 60)
  goals nets_rerouted pass 454 (at most 500)

The 454 nets are the 245 new ones, the 109 removed ones and 100 nets with
changed pins; no net without a change of pins differs from 1.0. The bounds
are those set from the cone before run 013.

Sign-off
--------

``make signoff-eco1 SIGNOFF_FLAGS=--record`` in the clean clone (2f59d23,
empty HOME)::

  PASS  frozen       7 of 7 items passed, 134 s
  PASS  equiv        6 of 6 items passed, 183 s
  PASS  gatesim      18 of 18 items passed, 437 s
  PASS  rtl          7 of 7 items passed, 749 s
  PASS  lvs          21 of 21 items passed, 1162 s
  PASS  drc          3 of 3 items passed, 2149 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS kanpur_sf_eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Then ``signoff run signoff/kanpur_sf_eco1.toml --release --out
build/signoff/release_eco1`` on the same database in the clone::

  PASS  frozen       7 of 7 items passed, 228 s
  PASS  drc          3 of 3 items passed, 1151 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS kanpur_sf_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock is not applicable in a clone without the locked limits beside it;
``signoff lock`` in the project reads LOCK PASS. Release 1.1 is tagged
``v1.1``. The mutant survivors are still 92 and 94, as in 1.0 (proved to
change no output, 94 under the tenure-timing assumption of the
verification plan).

The 1.0 database is unchanged by this run. ``make signoff-1-0`` in the same
clone at 9387b53 gave::

  SIGNOFF PASS kanpur_sf: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  MUTANT PROOFS PASS

with every own check on 1.0 passing and its bad case failing (electromigration
46.76% on Metal1, clock trunks 133 segments and 62 vias), and exited 0.

Own checks on the ECO database
------------------------------

``make eco-checks`` in the clean clone (run by ``make signoff-eco1``), each
with its bad case failing::

  PASS bus_clk insertion 2.34 ns within 3.5 ns
  FAIL bus_clk insertion 4.73 ns over 3.5 ns            (slow bus clock tree)
  PASS macro pins: 2032 pins at or under 0.595 ns
  FAIL macro pins: 183 of 2032 over 0.595 ns            (drivers spoiled)
  SCAN SHIFT PASS
  SCAN SHIFT FAIL: 248 errors                           (two scan inputs swapped)
  four_state: 293 passed, 0 failed
  four_state: 290 passed, 3 failed                      (retry register unreset)
  PASS electromigration: worst 46.68% of the LEF limit on Metal1
  FAIL electromigration: 1 of 535514 items at 60% of the LEF limit or more, worst 284.09% on Metal1
  PASS clock trunks: 3 nets, 133 segments at twice the minimum width or more, 62 vias of two cuts or more
  FAIL clock trunks: 195 misses on 3 nets               (trunk narrowed)

Each spoiled view failed its read-back (GDS cut short, CDL renamed, netlist
with an unknown cell, supply pin open, abstract without VDD, Liberty pin
renamed, SPEF with nets left out, SDC naming a missing port). The trunk
table equals that of 1.0, since the trunks are no longer routed again.

The errorlog run with the same-cycle probe (``make eco-log-clear``) passes on
the 1.1 RTL and on the ECO's final netlist, where the probe saw every
required meeting, for example::

  log_clear_probe: 1550967.6 ns address parity error in the same core cycle
  log_clear_probe: 1666535.1 ns lookup error in the same core cycle
  log_clear_probe: 1741062.6 ns late response in the same core cycle
  log_clear_probe: 1846670.1 ns address parity error with a late response waiting in the same core cycle
  BENCH PASS

and fails on the 1.0 RTL and on the 1.0 final netlist::

  14759.0 ns ERROR SPI write of 00000002 to 08: status 03, expected 01
  BENCH FAIL 160 errors
  ECO LOG CLEAR PASS: passes on 1.1, fails on 1.0

``make signoff-eco1`` exited 0.

Timing per mode and corner
--------------------------

Worst slack in ns from the ECO's sign-off (clean clone):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - +0.055
     - +2.953
     - +4.417
     - +0.199
     - +0.121
     - +0.072
   * - bist
     - +0.055
     - +2.953
     - +4.417
     - +0.199
     - +0.121
     - +0.072
   * - shift
     - +1.057
     - +3.719
     - +5.206
     - +0.199
     - +0.121
     - +0.072

TNS is 0 in every mode. IR drop at the workload power: VSS 0.63% (7.54 mV
at ``macro_diode_893``), VDD 0.43% (5.16 mV at
``clkbuf_7_61_0_core_core_clk_regs``).

Before and after
----------------

1.0 from the clean-clone sign-off of run 012; run 013's ECO for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 ECO, run 013
     - 1.1 ECO, run 014
   * - cells added, removed, moved, resized
     -
     - 245, 109, 0, 0 (one antenna diode besides)
     - 245, 109, 0, 0
   * - nets routed again
     -
     - 550 (bound 500)
     - 454 (bound 500)
   * - logic cells
     - 29,257
     - 29,364
     - 29,364
   * - setup, func and bist, slow / fast
     - +0.051 / +4.416 ns
     - +0.058 / +4.423 ns
     - +0.055 / +4.417 ns
   * - setup, shift, slow / fast
     - +1.128 / +5.234 ns
     - +1.112 / +5.223 ns
     - +1.057 / +5.206 ns
   * - hold, every mode, slow / fast
     - +0.199 / +0.072 ns
     - +0.198 / +0.072 ns
     - +0.199 / +0.072 ns
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - IR drop VSS / VDD
     - 0.63% / 0.43%
     - 0.63% / 0.43%
     - 0.63% (7.54 mV) / 0.43% (5.16 mV)
   * - power, workload
     - 77.06 mW
     - 76.87 mW
     - 76.88 mW
   * - electromigration, worst
     - 46.76% (Metal1)
     - 46.68% (Metal1)
     - 46.68% (Metal1)
   * - clock trunks
     - 133 segments, 62 vias, none single-cut
     - 60 segments, 36 vias, none single-cut
     - 133 segments, 62 vias, none single-cut

Limitations
-----------

* The access step judges a pin by the largest Via1 enclosure grown by the
  spacing, which can count a wire that would just fit; it then moves a cell
  that could have stayed. It does not look beyond the via, so a pin whose
  via is free but whose way out is closed still depends on the router.
* New cells moved up to 29.5 um from the centre of their neighbours; setup
  in the shift mode lost 0.055 ns against run 013 and func kept +0.055 ns.
* The held nets lose the route guides of 1.0, which no later step reads.
