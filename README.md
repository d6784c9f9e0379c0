# Kanpur-SF

Kanpur-SF is a radiation-tolerant snoop filter for the shared bus of a
four-processor flight computer. It keeps a duplicate of the level-one
instruction and data tags of every processor, protected by parity and a
backup copy of the line states, and forwards each snoop only to the
processors that may hold the line. The chip, `kanpur_sf`, is one flat level in
IHP SG13G2 with an 80-pad ring, ten single-port SRAM macros and about 29,000
standard cells, clocked at 133 MHz in the core and 50 MHz on the bus.

![routed layout](runs/layout.png)

The design is signed off: the clean-clone `make signoff` of run 012
(152dd7a, empty build folder, 8 threads) ended SIGNOFF PASS with 28 checks
passed and none open, and every own check passed with its bad case failing
(runs/012). `signoff run signoff/kanpur_sf.toml --release` on the same
database also ended SIGNOFF PASS (29 checks passed, the release bars and
the recorded figures among them; its note says that the kit's extra DRC
rules were not run, as the design has over 10,000 cells), and release 1.0
is tagged `v1.0`. In the clone the lock check had no locked limits beside
it and was not applicable; `signoff lock` in the project compares them
(LOCK PASS at the release commit). The RTL
is frozen at 6562989. The flow runs from RTL to a sealed, filled GDS and the
hand-off views; `signoff/pending` is empty. Nothing is open against the
specification; the known limits of the release are listed in
`doc/integration.rst` (Limitations).

## Targets and results

The figures come from the clean-clone sign-off of run 012 (152dd7a) unless
the row names another run.

| Target | Specification | Result | Run |
|---|---|---|---|
| snoops answered without retry per bus clock, peak workload | at least 1.0 | 1.0 | bench `+test=workload`, run 012 |
| testbench | all runs pass, under 40 s | 13 of 13 pass, 5.7 s of simulation | signoff bench, run 012 |
| CI | about 20 minutes | 365 s in a clean clone with an empty HOME, 8 threads | `.ci/run`, 4d6734d |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, 18 of 20; survivor 92 proved to change no output, 94 undecided | signoff mutants and `make mutant-proofs`, run 012 |
| coverage | 90% of lines and branches | 98.3% lines, 97.4% branches | signoff coverage, run 012 |
| standard cells | about 32,000 | 29,257 logic cells, 41,687 placed with buffers, ties, diodes and fill | signoff size, run 012 |
| core and die | square core at 53%, die at most 5,354,596 um2 | core 1,526.88 x 1,527.12 um, die 2,314 x 2,314 um (5,354,596 um2), 60.3% at sign-off | signoff goals, run 012 |
| setup, every mode, slow and fast corners | 0 or better | +0.051 ns (func and bist, slow corner), shift +1.128 ns; TNS 0 | signoff slack, run 012 |
| hold, every mode and corner | 0 or better | +0.072 ns (fast corner) | signoff slack, run 012 |
| slew, capacitance and fanout | no miss but the output pads into the board load | none (1 slew miss in run 009, 2 capacitance misses in run 011) | signoff electrical, run 012 |
| macro input slew in the macro's own measure, global route | at most 80% of 0.595 ns | 2,032 pins at or under 0.476 ns | `make macro-pins`, run 012 |
| mean clock arrival, slow corner | bus_clk at most 3.5 ns | core_clk 2.53 ns, bus_clk 1.95 ns (insertion at most 2.32 ns); clock-pin slew 113 ps at typical | signoff clocks and `make insertion-delay`, run 012 |
| detailed routing | no violation | none | signoff routing, run 012 |
| antennas | no violation | none | signoff antenna, run 012 |
| static IR drop at the workload power | 1.6% (2% at 1.25 times) | VSS 0.63% (7.55 mV), VDD 0.43% (5.16 mV) | signoff ir, run 012 |
| supply electromigration at 1.25 times the workload power | under 60% of the LEF DC limit | 46.8% of the limit, Metal1 rail; vias at most 11.5% (TopVia2) | `make electromigration`, run 012 |
| clock trunks, pad to first buffer level | twice minimum width, doubled vias | passes: 133 segments at 0.4 um or wider, 62 vias, none single-cut | `make clock-trunk`, run 012 |
| scan shift through every chain, final netlist | passes | 256 bits through each of four chains of 1,396 to 1,398 flip-flops | `make scan-shift`, run 012 |
| power, workload | none | 77.1 mW | signoff power, run 012 |
| DRC, LVS | clean, no waiver | LVS clean; DRC 0 markers (138 in run 006, 2 in run 009) | signoff drc and lvs, run 012 |
| register next states against the RTL | all pair and agree | 5,663 of 5,799 proved, the rest on random runs without difference | signoff rtl, run 012 |
| gate-level bench, every netlist | passes | 16 runs, March C- on all ten macros on the final netlist among them | signoff gatesim, run 012 |
| Murphi models | each under five minutes | 168 s, 51 s and 62 s, no error | `make model`, c17fa21 |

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
the four-state simulation with its bad case, the
flow through global placement (which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
`signoff run --early` on the placed database, and the floorplan check with its
bad-input case. Other targets: `make synth`, `floorplan`, `scan`, `pdn`,
`place`, `chains`, `cts`, `groute`, `route` (which also writes `eco.odb`,
the sizing repair on extracted wires), `finish`, `gds`, `views`, `views-case`,
`pinout`, `pictures`, `bench`, `early`, `scan-shift`, `macro-pins`,
`mutant-proofs`,
`model`, and `make signoff`, which builds the GDS and the views and runs the
whole sign-off and the project's own checks (`make signoff
SIGNOFF_FLAGS=--record` also records the figures in `runs/signoff.csv`).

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
(`flow/views.mk`) and the equivalence proofs of mutant 92
(`tests/mutant_proofs/`). `make signoff` runs the whole flow, the command and
these checks.

`build/` may be a link to a folder elsewhere; stages rerun when the content
of their inputs changes.
