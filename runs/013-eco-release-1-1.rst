Run 013: release 1.1 as an ECO on the 1.0 database
==================================================

Release 1.1 changes the log clear and the setting of ``filter_enable`` in
``sf_regs`` (Kanpur-SF interface, Registers) and is made on the 1.0 final
database by ``flow/eco1.mk`` (Kanpur-SF back end, Release 1.1 ECO). The 1.0
database was rebuilt in ``build/`` and in a clean clone at 70b9982 with 8
threads, and both gave the same ``final.def``. The ECO runs below were made
in ``build/`` at de91bf1 to 02b2fbc and repeated in the clone, whose ECO
database equalled that of ``build/`` (``final.def`` and ``cone.tcl``
compared byte for byte).

``runs/layout_1_1.png`` is the ECO's routed layout (``make eco-gds``,
drawn by ``flow/picture.py``). At this scale it shows no visible difference
from 1.0, since the change is 245 cells of the register block and the nets
routed again.

The cone
--------

The resynthesized netlist differs from 1.0 in three modules, ``sf_regs`` and,
by synthesis alone, ``sf_recover`` and ``sf_spi_shift``. Of 8,127 endpoints
compared, yosys proved 8,095 equal::

  endpoints compared: 8127, changed: 32
  cone: 241 cells, 241 nets, 69 sources, 76 buffers left out
  1.0 cone of the same endpoints: 166 cells, 28 buffers left out

The 32 changed endpoints are the D pins of ``acknowledge_error``,
``bist_pending``, ``late_pending``, ``filter_enable``, ``log_count[3:0]``
and ``log_lost[15:0]`` and the enables of the eight log entry clock gates.
All eight gates change, and not only that of entry 0, because the log event
no longer waits for the clear. No register is new or renamed, so the scan
chains are those of 1.0. The goals were set from these counts before the
first layout run (``signoff/kanpur_sf_eco1.toml``).

What the runs decided
---------------------

* The first route left the 241 new nets and four repair nets without wires.
  The ECO's view read-back found it::

    Error: views_check.tcl, 243 245 loaded drivers without parasitics, first eco1_cell_0/Y ...

  A database read from disk has no global routing state, so
  ``global_route -start_incremental`` did nothing and the new nets got no
  guides. Connecting their pins again inside the incremental window did not
  help either. The stage now runs a full global route with the 1.0 settings
  and fails on any net without wires.
* The full global route changed the detailed routes enough for one antenna
  violation, and the diode could not be placed with the fillers back::

    [INFO DPL-0035]  ANTENNA_287
    [ERROR DPL-0036] Detailed placement failed.

  The fillers are now lifted around each antenna round.
* Sign-off's LVS then found the GDS older than the database (``6180 shapes
  of the database are missing from the GDS``): the second make that streams
  the ECO's GDS took the database as old and kept the GDS of the first
  route. The GDS and views are now deleted before they are built again.
* The four-state simulation could not build the 1.1 RTL: Icarus rejects the
  genvar comparison ``i == 0`` in the entry-0 gate enable. The patch now
  uses a localparam, and the cone came out the same.
* The macro pin check uses global-route parasitics, which a routed database
  lacks, so its bad case passed on the ECO database. It now reads the
  extracted wires of a routed database and holds it to the 0.5952 ns limit
  (2,032 pins pass, 183 fail with the drivers spoiled). The
  electromigration check picks the final database where the run also names
  the frozen start.

Own checks on the ECO database
------------------------------

``make eco-checks`` in the clean clone at 4cecda8, each with its bad case
failing::

  PASS bus_clk insertion 2.34 ns within 3.5 ns
  PASS macro pins: 2032 pins at or under 0.595 ns
  FAIL macro pins: 183 of 2032 over 0.595 ns        (drivers spoiled)
  SCAN SHIFT PASS
  SCAN SHIFT FAIL: 248 errors                       (two scan inputs swapped)
  four_state: 293 passed, 0 failed
  four_state: 290 passed, 3 failed                  (retry register unreset)
  PASS electromigration: worst 46.68% of the LEF limit on Metal1
  FAIL electromigration: 1 of 535552 items at 60% of the LEF limit or more, worst 284.09% on Metal1
  PASS clock trunks: 3 nets, 60 segments at twice the minimum width or more, 36 vias of two cuts or more
  FAIL clock trunks: 96 misses on 3 nets            (trunk narrowed)

The view read-backs failed on each spoiled view as well. The clone's last
own check, the errorlog run on both releases below, was still building when
this record was written; the lines below come from ``build/``, whose ECO
database and patch equal the clone's.

The errorlog run on both releases
---------------------------------

``make eco-log-clear`` (in ``build/``, at 4cecda8's patch) ran the errorlog
run with the same-cycle probe on four designs, each build about 6 to 8
minutes on four CPUs. It passes on the 1.1 RTL and on the ECO's final
netlist, where the probe saw every required meeting, for example::

  log_clear_probe: 1550967.6 ns address parity error in the same core cycle
  log_clear_probe: 1666535.1 ns lookup error in the same core cycle
  log_clear_probe: 1741062.6 ns late response in the same core cycle
  log_clear_probe: 1846670.1 ns address parity error with a late response waiting in the same core cycle
  log_clear_probe: 1975550.1 ns lookup error with a late response waiting in the same core cycle
  clear against a tag parity error, offsets 2 to 8: cleared cleared cleared cleared refused refused refused

It fails on the 1.0 RTL and on the 1.0 final netlist, with the same lines on
both, because 1.0 refuses a write of ``LOG_STATUS``::

  14759.0 ns ERROR SPI write of 00000002 to 08: status 03, expected 01
  log_clear_probe:  119870.1 ns clear left 7 entries and 0 lost, expected 0 and 0
  BENCH FAIL 160 errors

Open: nets routed again
-----------------------

The frozen group passes and every start cell keeps its place, but the ECO's
own bound on nets routed again is missed::

  fail nets_rerouted: 550 (at most 500)

The routing stage removes the wires of 348 nets: the 245 new ones, the
source and endpoint nets, the nets of removed cells and the four clock trunk
nets. After the full global route the detailed router also moved about 90
neighbouring nets. One attempt kept the wires of nets that only gained pins,
but it left ``u_core/u_spi/u_regs/log_count[0]`` without wires and was not
pursued in this run. The bound stays at 500 and the miss stands in
``signoff/pending``, so the ECO's sign-off is SIGNOFF OPEN and release 1.1
is not tagged.

Before and after
----------------

Figures from ``signoff run`` on the 1.0 database (clean clone) and on the
ECO database (``build/``, 02b2fbc).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 ECO
   * - cells added, removed, moved, resized
     - 
     - 245, 109, 0, 0 (one antenna diode besides)
   * - nets routed again
     - 
     - 550 (bound 500)
   * - logic cells
     - 29,257
     - 29,364
   * - setup, func and bist, slow / fast
     - +0.051 / +4.416 ns
     - +0.058 / +4.423 ns
   * - setup, shift, slow / fast
     - +1.128 / +5.234 ns
     - +1.112 / +5.223 ns
   * - hold, func and bist, slow / fast
     - +0.199 / +0.072 ns
     - +0.198 / +0.072 ns
   * - hold, shift, slow / fast
     - +0.199 / +0.072 ns
     - +0.198 / +0.072 ns
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - IR drop VSS / VDD
     - 0.63% / 0.43%
     - 0.63% (7.54 mV) / 0.43% (5.15 mV)
   * - power, workload
     - 77.06 mW
     - 76.87 mW
   * - electromigration, worst
     - 46.76% (Metal1)
     - 46.68% (Metal1)
   * - clock trunks
     - 133 segments, 62 vias, none single-cut
     - 60 segments, 36 vias, none single-cut

The trunk check passes on both. The trunks were routed again in the ECO, and
the router drew them in fewer, longer segments.

In the clean clone at 4cecda8, ``make signoff-1-0 SIGNOFF_FLAGS=--record``
ended SIGNOFF PASS for 1.0 (28 checks, every own check passing and each bad
case failing), and ``make signoff-eco1 SIGNOFF_FLAGS=--record`` gave, with
the same figures as ``build/`` but the bench's simulation time::

  OPEN  goals        6 of 7 items passed, 0 s
          fail nets_rerouted: 550 (at most 500) [open: ...]
  SIGNOFF OPEN kanpur_sf_eco1 (not signed off): 28 passed; open: goals; not applicable: lock, rebuilt, levels, faults, record

The lock is not applicable in a clone, and ``signoff lock`` in the project
reads LOCK PASS. ``--release`` was not run on the ECO, because nothing may be
open at a release. Every other check of the ECO's sign-off passed, among them equivalence with the
resynthesized netlist, the RTL comparison with the 1.1 RTL, LVS, and the
gate-level bench on both netlists with March C- on all ten macros and the
errorlog run. The errorlog run with the same-cycle probe passes on the 1.1
RTL.
