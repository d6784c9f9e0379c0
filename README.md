# Kanpur-SF

Kanpur-SF is a radiation-tolerant snoop filter for the shared bus of a
four-processor flight computer. It keeps a duplicate of the level-one
instruction and data tags of every processor, protected by parity and a
backup copy of the line states, and forwards each snoop only to the
processors that may hold the line. The chip, `kanpur_sf`, is one flat level in
IHP SG13G2 with an 80-pad ring, ten single-port SRAM macros and about 29,000
standard cells, clocked at 133 MHz in the core and 50 MHz on the bus.

![routed layout](runs/layout.png)

Release 1.0 is signed off and tagged `v1.0`: the clean-clone `make signoff`
of run 012 (152dd7a) ended SIGNOFF PASS with 28 checks passed and none open,
`signoff run --release` on the same database also passed (29 checks; the
kit's extra DRC rules were not run, as the design has over 10,000 cells), and
every own check passed with its bad case failing. The 1.0 database was built
again from a clean clone in run 013 (identical `final.def`), and its
sign-off with the current configuration again ended SIGNOFF PASS (28
checks). The 1.0 RTL is frozen at 6562989.

Release 1.1 changes the error log clear and the setting of `filter_enable`
(the Kanpur-SF interface document, Registers, and the integration notes,
Release 1.1). It is made as a functional ECO on the 1.0 final database: the
RTL, model and testbench change is the patch `eco/release_1_1.patch`, the
ECO is `flow/eco1.mk` with `flow/eco_cone.py`, `flow/eco1_place.tcl`,
`flow/eco1_access.tcl`, `flow/eco1_route.tcl` and `flow/eco1_hold.tcl`, and
its sign-off configuration is `signoff/kanpur_sf_eco1.toml`. Nothing changes
at the pins. Release 1.1 is signed off
and tagged `v1.1`: in the clean clone of run 014 (2f59d23) the ECO's
sign-off ended SIGNOFF PASS with 29 checks passed and none open, the frozen
group and the ECO's own goals included (454 nets routed again against the
bound of 500), `signoff run --release` on the same database also passed (30
checks), and every own check passed on the ECO database with its bad case
failing. The known limits of
both releases are listed in `doc/integration.rst` (Limitations).

Release 1.2 keeps the 1.1 logic and adds 87 groups of spare cells (1,566
cells: NAND2, NOR2, inverters, MUX2, AOI21, OAI21, XOR2, a buffer, two scan
flip-flops and five tie cells a group) to the 1.1 base, so that a later fix
of a few gates needs new metal and via masks only (`doc/backend.rst`,
Release 1.2 spare cells; the spare list is `doc/spares.csv`). It is made by
`flow/spares.mk` with `flow/spares_place.tcl` and `flow/spares_route.tcl` on the 1.1 final database, and signed off with
`signoff/kanpur_sf_spares.toml`. Release 1.2 is signed off and tagged
`v1.2`: in run 016 the sign-off of the database built at 3cd1c1e (built
identically in a clean clone) ended SIGNOFF PASS with 30 checks passed and
none open, the frozen 1.1 base and the spare goals included (1,566 cells
added, none removed, moved or resized, 536 nets routed again against the
bound of 536), `signoff run --release` on the same database also passed (31
checks), and every own check passed on the 1.2 database with its bad case
failing.

![release 1.2 layout](runs/layout_1_2.png)

Release 1.3 adds `LOG_STATUS` bit 4, `clear_refused`, which tells software
whether its last write of `LOG_STATUS` was refused (the Kanpur-SF interface
document, Registers, and the integration notes, Release 1.3). It is the first
change made with spare cells alone: on the 1.2 final database six spares are
taken into use and 17 nets routed again, no cell is added, removed, moved or
resized, and only metal and via masks are made again (`doc/backend.rst`,
Release 1.3 metal-only change). The RTL, model and testbench change is the
patch `eco/release_1_3.patch` on the 1.1 sources; the layout is
`flow/eco2.mk` with `flow/eco2_patch.tcl`, which names every spare, pin and
RTL signal of the patch, `flow/eco2_route.tcl` and `flow/eco2_fill.py`; its
sign-off configuration is `signoff/kanpur_sf_eco2.toml`, and its spare list
`doc/spares_1_3.csv`. Release 1.3 is signed off and tagged
`v1.3`: in run 017 the sign-off of the 1.3 database ended SIGNOFF PASS with
30 checks passed and none open, the frozen 1.2 base (base layers and top
metals among it) and the goals (no cell added, removed, moved or resized, 17
nets routed again against the bound of 17) included; `signoff run
--release` on the same database passed in the build folder (31 checks) and
in the clean clone, which built the same database (30 checks, the lock not
being beside it there); and every own check passed on the 1.3 database with
its bad case failing, the mask list showing metal and via layers only.

![release 1.3 patch region: spares in use red, unused spares blue, new wires green](runs/layout_1_3.png)

A clone does not always carry the tags, so the table below is the record of
the releases.

| Release | Signed-off design | Tag | Sign-off |
|---|---|---|---|
| 1.0 | 152dd7a, the flow of run 012 | `v1.0` at de94715 | run 012 at 152dd7a, and again in run 014 at 9387b53 |
| 1.1 | ECO database built at 41c6453, signed off from a clean clone at 2f59d23 | `v1.1` at f017943 | run 014 at 2f59d23, recorded at 9387b53 |
| 1.2 | spare database built at 3cd1c1e (identical in the clean clone) | `v1.2` at a914735 | run 016, recorded at b0bf075 |
| 1.3 | metal-only database built with the flow of 67f3290 (identical in the clean clone) | `v1.3` at 63d2855 | run 017, recorded at ef561e3 |

Between 2f59d23 and `v1.1` the flow changed only in `flow/eco1_hold.tcl`,
which now takes the shape decoding from the trunk step. A placement run with
it moved the same 138 cells by the same offsets, so the database of run 014
stands for `v1.1`. After `v1.2`, `access_points` in `flow/eco1_hold.tcl`
took the pin types as an argument, so that the spare stages judge clock pins
without a copy of it, and `flow/spares_route.tcl` reads its marker report
with one procedure; the 1.1 and 1.2 stages run again with them gave the
same `final.def` as the signed-off databases.

## Targets and results

1.3 figures come from the sign-off of run 017 on the 1.3 database built with
the flow of 67f3290, and from the own checks and reports named in runs/017;
1.2 figures come from the sign-off of run 016 on the 1.2 database built at
3cd1c1e (the clean clone built the same `final.def`), and the own checks
named in runs/016; 1.1 figures come from the ECO's sign-off in the clean
clone of run 014 (2f59d23, SIGNOFF PASS with 29 checks passed) unless the
row names another run; 1.0 figures come from the clean-clone sign-off of
run 012 (152dd7a).

| Target | Specification | 1.3 (metal-only) | 1.2 (spares) | 1.1 (ECO) | 1.0 |
|---|---| --- | --- |---|---|
| snoops answered without retry per bus clock, peak workload | at least 1.0 | 1.0 (1.3 RTL) | 1.0 (1.1 RTL) | 1.0 | 1.0 |
| testbench | all runs pass, under 40 s | 14 of 14 (9 runs), 9.08 s of simulation (`make bench-eco2`) | 14 of 14 (1.1 RTL and bench) | 14 of 14 pass (9 runs, errorlog among them), 8.8 s of simulation | 13 of 13, 5.7 s |
| errorlog run with the same-cycle probe | passes on 1.1, fails on 1.0 | bit 4 checked after every refused and accepted clear; passes on the 1.3 RTL and final netlist, fails on the 1.2 final netlist (`make eco2-log-clear`) | 1.1 RTL unchanged | passes on the 1.1 RTL and the ECO's final netlist | fails (`make eco-log-clear`) |
| CI | about 20 minutes | 977 s in a fresh clone with an empty HOME, 8 threads (e5a243c), the 1.3 bench among it, while two sign-offs of the clean clone ran beside it | 717 s in a clean clone with an empty HOME, 8 threads (b0bf075); 1.2 adds no CI stage | 643 s in a clean clone with an empty HOME, 8 threads (2f59d23), the 1.1 bench and mutants among it | 365 s (4d6734d) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, 18 of 20 (1.3 RTL); the five mutants of bit 4 caught (`make eco2-mutants`) | 30 of 30, 18 of 20 (1.1 RTL) | 30 of 30, 18 of 20; survivors 92 and 94 proved to change no output (94 under a stated assumption) | 30 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 98.7% lines, 97.9% branches | as 1.1 | 98.7% lines, 97.9% branches | 98.3%, 97.4% |
| frozen 1.0 database | ports, pins, outline, clock tree and placement kept | 1.2 base kept: ports, pins, pin order, outline, clock tree, placement, base layers and the top metals 0 changes; 0 cells added, removed, moved or resized (goals 0) | 1.1 base kept: ports, pins, pin order, outline, clock tree, placement and logic 0 changes; 1,566 cells added (goal exactly 1,566), 0 removed, moved or resized | kept; 245 cells added (bound 321), 109 removed (254), 0 moved (20), 0 resized (60) | |
| nets routed again | at most 500 (the ECO's own bound) | 17 (goal 17: 5 new, 6 that gain or lose a pin, 6 tie nets) | 536 (bound 536: 435 tie nets and 101 clock leaves) | 454, all with new, removed or changed pins (550 in run 013) | |
| standard cells | about 32,000 | 29,364 logic cells plus 1,566 spares, 6 of them in use | 29,364 logic cells plus 1,566 spares | 29,364 logic cells | 29,257 |
| core and die | square core at 53%, die at most 5,354,596 um2 | unchanged, 61.5% | unchanged; 61.5% with the spares (25,572 um2), 60.4% without | unchanged, 60.4% at sign-off | 60.3% |
| setup, every mode, slow and fast corners | 0 or better | as 1.2: +0.066 ns (func and bist, slow), shift +1.044 ns; new paths at least +1.140 ns (func and bist) and +1.458 ns (shift) at the slow corner | +0.066 ns (func and bist, slow), shift +1.044 ns; typical +2.945, fast +4.415 | +0.055 ns (func and bist, slow), shift +1.057 ns; TNS 0 | +0.051 ns, shift +1.128 ns |
| hold, every mode and corner | 0 or better | as 1.2: +0.072 ns (fast); new paths at least +0.362 ns (fast) | +0.072 ns (fast), +0.121 typical, +0.198 slow | +0.072 ns (fast corner) | +0.072 ns |
| slew, capacitance and fanout | no miss but the output pads into the board load | none | none | none | none |
| macro input slew in the macro's own measure | at most 0.595 ns | 2,032 pins at or under 0.595 ns on extracted wires | 2,032 pins under 0.595 ns on extracted wires | 2,032 pins under 0.595 ns on extracted wires | 2,032 pins at or under 0.476 ns at global route |
| mean clock arrival, slow corner | bus_clk at most 3.5 ns | bus_clk insertion 2.37 ns | bus_clk insertion 2.37 ns | bus_clk insertion 2.34 ns | 2.32 ns |
| detailed routing, antennas | no violation | none (0 markers, 0 antenna violations, no diode, no filler moved) | none (four routing rounds, 0 markers) | none | none |
| static IR drop at the workload power | 1.6% (2% at 1.25 times) | VSS 0.63% (7.6 mV), VDD 0.43% (5.22 mV) | VSS 0.63% (7.6 mV), VDD 0.43% (5.22 mV) | VSS 0.63% (7.54 mV), VDD 0.43% (5.16 mV) | VSS 0.63%, VDD 0.43% |
| supply electromigration at 1.25 times the workload power | under 60% of the LEF DC limit | 47.4% (Metal1) | 47.4% (Metal1) | 46.7% (Metal1) | 46.8% |
| clock trunks, pad to first buffer level | twice minimum width, doubled vias | passes: 133 segments, 62 vias, none single-cut (the 1.2 trunks, held) | passes: 133 segments, 62 vias, none single-cut (the 1.1 trunks, held) | passes: 133 segments at 0.4 um or wider, 62 vias, none single-cut (the trunks of 1.0, held by the ECO) | passes: 133 segments, 62 vias |
| power, workload | none | 78.1 mW | 78.1 mW | 76.9 mW | 77.1 mW |
| DRC, LVS | clean, no waiver | DRC 0 markers (863 rules), LVS clean | DRC 0 markers, LVS clean | DRC 0 markers, LVS clean | same |
| equivalence and RTL comparison | all points agree | with the 1.3 resynthesized netlist and the 1.3 RTL | with the 1.1 resynthesized netlist and RTL | with the resynthesized netlist and the 1.1 RTL | with 1.0 |
| gate-level bench, every netlist | passes | 18 runs, March C- on all ten macros and errorlog on the 1.3 final netlist | 18 runs, March C- on all ten macros on the 1.2 final netlist | 18 runs, March C- on all ten macros and errorlog on the final netlist among them | 16 runs |
| Murphi models | each under five minutes | unchanged (they hold no error log) | unchanged | unchanged | 168 s, 51 s and 62 s (c17fa21) |
| masks made again | metal and via only for a metal-only change | Metal1 to Metal5 and Via1 to Via4 with the fill of Metal2 to Metal5; no layer below Metal1 and no top metal (`make mask-list`) | | | |

## Open

Releases 1.0, 1.1, 1.2 and 1.3 are signed off with nothing in
`signoff/pending`. Open points of 1.3:

- The bench change of 1.3 was written from the specification's text, but
  after the RTL change had been seen (its patch hunk was printed while the
  bench was set up), so the two are less independent than the project's
  rule asks.
- The same-cycle probe of the errorlog run takes the value of bit 4 from the
  bench's register model, since the register has no fixed name in the final
  netlist (it is the spare `spare_71_1812_dff2`); the bench's reads of
  `LOG_STATUS` check that model against the chip.
- A write of `LOG_STATUS` that returns the error status can be made only
  during a reset, which clears bit 4 anyway, so "a write not carried out
  leaves bit 4" is shown only by failed accesses to other registers. A clear
  that meets a BIST failure is still not tested, as in 1.1.
- Metal5 and Via4 are made again although no new wire needs them:
  `request_data[4]` loses its 1.2 Metal5 segment when it is routed again (a
  net that loses a pin is routed again whole), and `net13477` took Metal5.
  Pruning only the cut branch would keep them; it is not done.
- The antenna mend by a layer jump (`repair_antennas -jumper_only`) has not
  run: run 017 had no antenna violation.
- The fill pieces dropped beside the new wires (193) are not replaced;
  sign-off's density rules passed without them.
- The layer digests of the mask list hash the union of each layer's shapes,
  so a duplicated shape does not change a digest; they were made with the
  `klayout` 0.30.8 binary, and whether `$PYTHON_EXE`'s 0.30.12 module gives
  the same digests has not been checked.
- The new-path report (`make eco2-paths`) times on the flow's extraction, not
  on sign-off's; sign-off's own worst paths are those of 1.2.
- `make signoff` has not been run as one command from an empty build
  folder since 1.3 was added: run 017 ran its parts in the clean clone, two
  or three at a time, and found four faults of the make files on the way
  (runs/017); the estimate of about six hours is added up from those parts.
- The tail of `flow/eco2_route.tcl` (extraction, keep-out, views) repeats
  that of `flow/spares_route.tcl` and `flow/eco1_route.tcl`, and
  `flow/spares_place.tcl` repeats the candidate loop of
  `flow/eco1_access.tcl`; sharing them would change the 1.1 and 1.2 stages
  and rebuild them.

Open points of 1.2:

- Eight spare flip-flops sit 64 to 160 um from their group, since no nearer
  gap among the registers packed to 99% had all five pins clear of held
  wires; they keep the clock leaf and ties chosen before the move, so those
  branches are long (the longest routed spare net is a clock leaf with 715
  um of wire for 495 um of pins, run 016).
- A group holds 18 cells, not 15: four tie-low cells, because 28 tied inputs
  on one tie cell would break Liberty's fanout limit of 8. 87 groups are
  more than the planned 70 to 80, because two blocks of registers packed to
  99% and the macro channels need groups of their own (doc/backend.rst,
  Release 1.2 spare cells).
- The frozen check of 1.2 lists only `spare_*` under `except`: fillers and
  antenna diodes are not counted as changes by the check, as in 1.1, and a
  pattern that matches no change fails its `listed` item.

- The meeting of a 1.1 clear with a BIST failure in one core cycle, and log
  source 6, cannot be made from the pins with the kit's SRAM models; late
  responses for the clear tests are made by stopping `core_clk` in the
  testbench (doc/verification.rst, Release 1.1).
- With the 1.1 and 1.2 clear, software cannot always tell a refused clear
  from an accepted one followed by new errors (doc/integration.rst,
  Limitations); release 1.3 closes this with `LOG_STATUS` bit 4.
- Mutants 92 and 94 survive the bench; they are proved to change no output,
  94 under the tenure-timing assumption stated in doc/verification.rst.
- The ECO's access step judges a pin by the largest Via1 enclosure grown by
  the spacing, so it may move a new cell that could have stayed (runs/014).

## Documents

- `doc/specification.rst`: the specification, with protocol, pipeline,
  recovery, resets, modes and budgets.
- `doc/interface.rst`: ports, bus timing, SPI frame, registers, and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review table.
- `doc/models.rst`: the Murphi models.
- `doc/verification.rst`: the test plan.
- `doc/constraints.rst`, `doc/floorplan.rst`, `doc/scan.rst`,
  `doc/backend.rst`: constraints by mode, floorplan, power grid and fill,
  scan chains, clock trees, routing and the repair on extracted wires.
- `doc/integration.rst` and `doc/pinout.csv`: the hand-off views and what an
  integrator needs; the pad list is generated by `flow/pinout.tcl`.
- `runs/`: the table of runs and a record of each deciding run.

## Tools

The project needs the tools installed on its build machine: Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD with OpenROAD-flow-scripts
(`$FLOW_HOME`), KLayout, the IHP SG13G2 kit (`$PDK_ROOT`), and the `signoff`
command, which is the project's sign-off. `make model` also needs Debian's
`rumur`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/kanpur_sf.toml --only lock,design,bench,coverage,mutants`,
the same on the configurations of 1.1 (`signoff/kanpur_sf_eco1.toml`) and
1.3 (`signoff/kanpur_sf_eco2.toml`) with their patched RTL and testbench, the four-state simulation with its bad case, the
flow through global placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan check with its
bad-input case. Other targets: `make synth`, `floorplan`, `scan`, `pdn`,
`place`, `chains`, `cts`, `groute`, `route` (which also writes `eco.odb`,
the sizing repair on extracted wires), `finish`, `gds`, `views`, `views-case`,
`pinout`, `pictures`, `bench`, `early`, `scan-shift`, `macro-pins`,
`mutant-proofs`,
`model`, the ECO's `eco-src`, `eco-synth`, `eco-cone`, `eco-place`,
`eco-route`, `eco-gds`, `eco-views`, `eco-checks`, `eco-log-clear` and
`eco-frozen-list`, the spares' `spares-place`, `spares-route`,
`spares-gds`, `spares-views`, `spares-checks`, `spare-list`, `spare-check`
and `spare-check-case`, the 1.3 change's `eco2-src`, `eco2-synth`,
`eco2-patch`, `eco2-route`, `eco2-gds`, `eco2-views`, `eco2-paths`,
`eco2-picture`, `eco2-checks`, `eco2-log-clear`, `eco2-mutants`,
`eco2-mutants-case`, `eco2-spare-check`, `eco2-fill-case`, `bench-eco2`,
`mask-list`, `mask-list-case` and `layer-digests-1-2`, and `make signoff`,
which builds 1.0, the 1.1 ECO, the 1.2 spares and the 1.3 metal-only change
to GDS with their views (`make views-all` builds all four, `make views` those of 1.0) and runs the four
sign-offs and the project's own checks on the four databases (`make signoff
SIGNOFF_FLAGS=--record` also records the figures in `runs/signoff.csv`).
The sign-off of each release, with its own checks, runs beside the build of
the next one: the builds at 8 threads on CPUs 7 to 14 (`FLOW_CPUS`), the
sign-offs with 7 jobs on CPUs 0 to 6 (`SIGNOFF_CPUS`, `SIGNOFF_JOBS`), and
each sign-off's output goes to `build/signoff/release_1_N.log`.
How long `make signoff` takes, from parts measured in the clean clone at
8 threads (runs 016 and 017): 1.0 to GDS and views about 1 h 55 min (1.0
and 1.1 together took 2 h 11 min in run 016, of which 81 min were the 1.0
detailed route and 17 min its global route); 1.1, 1.2 and 1.3 to GDS and
views 73 min together (run 017, beside the 1.0 sign-off); each sign-off with
its own checks 55 min (1.0), 62 min (1.1) and 55 min (1.2, beside 1.1's),
and 68 min for 1.3, where the sign-off's DRC, LVS and RTL comparison and
the Verilator builds of the errorlog runs and mutants take most of the time.
With each sign-off beside the next build, the whole comes to about six
hours: 1 h 55 min of 1.0 build, then the four sign-offs one after another.
The parts were run as such in run 017, not as one `make signoff` command.

The project's own checks stand in where `signoff` does not measure, each
with a bad input that must fail: the floorplan check
(`tests/floorplan_check.tcl`), the scan shift simulation
(`tests/scan_shift/`), the four-state Icarus simulation in which no control
output is unknown after reset (`tests/four_state/`), the `bus_clk`
insertion-delay check (`tests/insertion_delay.tcl`), the macro input slew
check at global route (`tests/macro_pins/`), the supply
electromigration check on the sign-off IR run's branch currents
(`tests/electromigration/`), the clock-trunk check on the final database
(`tests/clock_trunk/`), the read-back of every hand-off view
(`flow/views.mk`), the proofs of mutants 92 and 94
(`tests/mutant_proofs/`), and for 1.1 the errorlog run with its same-cycle
probe on both releases' RTL and final netlists (`tests/log_clear/`), and for
1.2 the spare rules of the floorplan check with three bad cases and the
comparison of `doc/spares.csv` with the database (`tests/spares/`), and for
1.3 the errorlog run with bit 4 on the 1.3 RTL and final netlist and its
failure on the 1.2 final netlist, the five mutants of the bit with a bad
case (`tests/log_clear/eco2.mk`), the spare rules with the 1.3 list and a
fourth bad case (the used tie cell unmarked), the used flip-flop off the
scan chains (`eco2-scan-off`), the fill copy with its bad case
(`flow/eco2_fill.py`), and the mask list, which fails when a base layer of
the released 1.2 stream or of 1.3 differs (`tests/mask_list/`). `make
signoff` runs the whole flow, the command and these checks.

`build/` may be a link to a folder elsewhere; stages rerun when the content
of their inputs changes.
