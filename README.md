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

A clone does not always carry the tags, so the table below is the record of
the releases.

| Release | Signed-off design | Tag | Sign-off |
|---|---|---|---|
| 1.0 | 152dd7a, the flow of run 012 | `v1.0` at de94715 | run 012 at 152dd7a, and again in run 014 at 9387b53 |
| 1.1 | ECO database built at 41c6453, signed off from a clean clone at 2f59d23 | `v1.1` at f017943 | run 014 at 2f59d23, recorded at 9387b53 |
| 1.2 | spare database built at 3cd1c1e (identical in the clean clone) | `v1.2` at a914735 | run 016, recorded at b0bf075 |

Between 2f59d23 and `v1.1` the flow changed only in `flow/eco1_hold.tcl`,
which now takes the shape decoding from the trunk step. A placement run with
it moved the same 138 cells by the same offsets, so the database of run 014
stands for `v1.1`. After `v1.2`, `access_points` in `flow/eco1_hold.tcl`
took the pin types as an argument, so that the spare stages judge clock pins
without a copy of it, and `flow/spares_route.tcl` reads its marker report
with one procedure; the 1.1 and 1.2 stages run again with them gave the
same `final.def` as the signed-off databases.

## Targets and results

1.2 figures come from the sign-off of run 016 on the 1.2 database built at
3cd1c1e (the clean clone built the same `final.def`), and the own checks
named in runs/016; 1.1 figures come from the ECO's sign-off in the clean
clone of run 014 (2f59d23, SIGNOFF PASS with 29 checks passed) unless the
row names another run; 1.0 figures come from the clean-clone sign-off of
run 012 (152dd7a).

| Target | Specification | 1.2 (spares) | 1.1 (ECO) | 1.0 |
|---|---| --- |---|---|
| snoops answered without retry per bus clock, peak workload | at least 1.0 | 1.0 (1.1 RTL) | 1.0 | 1.0 |
| testbench | all runs pass, under 40 s | 14 of 14 (1.1 RTL and bench) | 14 of 14 pass (9 runs, errorlog among them), 8.8 s of simulation | 13 of 13, 5.7 s |
| errorlog run with the same-cycle probe | passes on 1.1, fails on 1.0 | 1.1 RTL unchanged | passes on the 1.1 RTL and the ECO's final netlist | fails (`make eco-log-clear`) |
| CI | about 20 minutes | 717 s in a clean clone with an empty HOME, 8 threads (b0bf075); 1.2 adds no CI stage | 643 s in a clean clone with an empty HOME, 8 threads (2f59d23), the 1.1 bench and mutants among it | 365 s (4d6734d) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, 18 of 20 (1.1 RTL) | 30 of 30, 18 of 20; survivors 92 and 94 proved to change no output (94 under a stated assumption) | 30 of 30, 18 of 20 |
| coverage | 90% of lines and branches | as 1.1 | 98.7% lines, 97.9% branches | 98.3%, 97.4% |
| frozen 1.0 database | ports, pins, outline, clock tree and placement kept | 1.1 base kept: ports, pins, pin order, outline, clock tree, placement and logic 0 changes; 1,566 cells added (goal exactly 1,566), 0 removed, moved or resized | kept; 245 cells added (bound 321), 109 removed (254), 0 moved (20), 0 resized (60) | |
| nets routed again | at most 500 (the ECO's own bound) | 536 (bound 536: 435 tie nets and 101 clock leaves) | 454, all with new, removed or changed pins (550 in run 013) | |
| standard cells | about 32,000 | 29,364 logic cells plus 1,566 spares | 29,364 logic cells | 29,257 |
| core and die | square core at 53%, die at most 5,354,596 um2 | unchanged; 61.5% with the spares (25,572 um2), 60.4% without | unchanged, 60.4% at sign-off | 60.3% |
| setup, every mode, slow and fast corners | 0 or better | +0.066 ns (func and bist, slow), shift +1.044 ns; typical +2.945, fast +4.415 | +0.055 ns (func and bist, slow), shift +1.057 ns; TNS 0 | +0.051 ns, shift +1.128 ns |
| hold, every mode and corner | 0 or better | +0.072 ns (fast), +0.121 typical, +0.198 slow | +0.072 ns (fast corner) | +0.072 ns |
| slew, capacitance and fanout | no miss but the output pads into the board load | none | none | none |
| macro input slew in the macro's own measure | at most 0.595 ns | 2,032 pins under 0.595 ns on extracted wires | 2,032 pins under 0.595 ns on extracted wires | 2,032 pins at or under 0.476 ns at global route |
| mean clock arrival, slow corner | bus_clk at most 3.5 ns | bus_clk insertion 2.37 ns | bus_clk insertion 2.34 ns | 2.32 ns |
| detailed routing, antennas | no violation | none (four routing rounds, 0 markers) | none | none |
| static IR drop at the workload power | 1.6% (2% at 1.25 times) | VSS 0.63% (7.6 mV), VDD 0.43% (5.22 mV) | VSS 0.63% (7.54 mV), VDD 0.43% (5.16 mV) | VSS 0.63%, VDD 0.43% |
| supply electromigration at 1.25 times the workload power | under 60% of the LEF DC limit | 47.4% (Metal1) | 46.7% (Metal1) | 46.8% |
| clock trunks, pad to first buffer level | twice minimum width, doubled vias | passes: 133 segments, 62 vias, none single-cut (the 1.1 trunks, held) | passes: 133 segments at 0.4 um or wider, 62 vias, none single-cut (the trunks of 1.0, held by the ECO) | passes: 133 segments, 62 vias |
| power, workload | none | 78.1 mW | 76.9 mW | 77.1 mW |
| DRC, LVS | clean, no waiver | DRC 0 markers, LVS clean | DRC 0 markers, LVS clean | same |
| equivalence and RTL comparison | all points agree | with the 1.1 resynthesized netlist and RTL | with the resynthesized netlist and the 1.1 RTL | with 1.0 |
| gate-level bench, every netlist | passes | 18 runs, March C- on all ten macros on the 1.2 final netlist | 18 runs, March C- on all ten macros and errorlog on the final netlist among them | 16 runs |
| Murphi models | each under five minutes | unchanged | unchanged | 168 s, 51 s and 62 s (c17fa21) |

## Open

Releases 1.0, 1.1 and 1.2 are signed off with nothing in
`signoff/pending`. Open points of 1.2:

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
- No change has yet taken a spare into use, so the procedure in
  doc/backend.rst (Taking a spare into use) has been checked only by the
  used-spare bad case of the spare check.
- The frozen check of 1.2 lists only `spare_*` under `except`: fillers and
  antenna diodes are not counted as changes by the check, as in 1.1, and a
  pattern that matches no change fails its `listed` item.

- The meeting of a 1.1 clear with a BIST failure in one core cycle, and log
  source 6, cannot be made from the pins with the kit's SRAM models; late
  responses for the clear tests are made by stopping `core_clk` in the
  testbench (doc/verification.rst, Release 1.1).
- With the 1.1 clear, software cannot always tell a refused clear from an
  accepted one followed by new errors (doc/integration.rst, Limitations).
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
the same on the ECO's configuration `signoff/kanpur_sf_eco1.toml` with the
patched RTL and testbench, the four-state simulation with its bad case, the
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
and `spare-check-case`, and `make signoff`, which builds 1.0, the 1.1 ECO and
the 1.2 spares to GDS with their views (`make views` builds all three) and
runs the three sign-offs and the project's own checks on the three
databases (`make signoff SIGNOFF_FLAGS=--record` also records the figures
in `runs/signoff.csv`).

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
comparison of `doc/spares.csv` with the database (`tests/spares/`). `make signoff` runs the whole flow, the command and
these checks.

`build/` may be a link to a folder elsewhere; stages rerun when the content
of their inputs changes.
