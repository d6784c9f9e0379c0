# Kanpur-SF

Kanpur-SF is a radiation-tolerant snoop filter for the shared bus of a
four-processor flight computer. It keeps a duplicate of the level-one
instruction and data tags of every processor, protected by parity and a
backup copy of the line states, and forwards each snoop only to the
processors that may hold the line. The chip, `kanpur_sf`, is one flat level in
IHP SG13G2 with an 80-pad ring, ten single-port SRAM macros and about 29,000
standard cells, clocked at 133 MHz in the core and 50 MHz on the bus.

![routed layout of release 1.4](runs/layout_1_4.png)

Release 1.4 is the current design. It has the function of release 1.3 and
mends two crossings. The filter reset now enters the bus domain through a
two-flop synchronizer on `bus_clk` and clears the core and bus domains from
its output, just after a `bus_clk` edge, so the inputs of the answer
register never change between edges (the Kanpur-SF specification, Bus
receiver and Resets). A write frame that reaches bit 40 runs to bit 48, and
the hold of the SPI address and data on which the core's take rests is
stated on that rule (the Kanpur-SF interface document, SPI frame). The RTL,
reference model and testbench in `rtl/` and `tb/` hold the changes of
releases 1.1 and 1.3, and the chip is laid out anew by the main flow from
them, with no spare cells. In run 018 the sign-off of this database ended SIGNOFF PASS with 29 checks
passed and none open, and `make signoff SIGNOFF_FLAGS=--release`, run as
one command on the same database, ended SIGNOFF PASS with 30 checks and
every own check passing with its bad case failing.
The first 1.4 database of that run failed the sign-off's slew checks, and a
scripted repair in the routing stage mended them (runs/018).

Releases 1.0 to 1.3 were signed off and tagged. Release 1.1 was a
functional ECO on the 1.0 database, 1.2 added 1,566 spare cells to the 1.1
base, and 1.3 was a metal-only change that took six of them into use
(`doc/backend.rst`). The scripts of those stages (`flow/eco1.mk`,
`flow/spares.mk`, `flow/eco2.mk`, `flow/eco2_gds.mk` and the scripts that
they name), their patches in `eco/`, their sign-off configurations
(`signoff/kanpur_sf_eco1.toml`, `signoff/kanpur_sf_spares.toml`,
`signoff/kanpur_sf_eco2.toml`) and their checks (`tests/spares/`,
`tests/mask_list/`, `tests/log_clear/eco2.mk`) stay in the tree, outside the
build and CI. They run at commit 06978cd, the last whose `make signoff`
builds and signs off the four releases.

A clone does not always carry the tags, so the table below is the record of
the releases.

| Release | Signed-off design | Tag | Sign-off |
|---|---|---|---|
| 1.0 | 152dd7a, the flow of run 012 | `v1.0` at de94715 | run 012 at 152dd7a, and again in run 014 at 9387b53 |
| 1.1 | ECO database built at 41c6453, signed off from a clean clone at 2f59d23 | `v1.1` at f017943 | run 014 at 2f59d23, recorded at 9387b53 |
| 1.2 | spare database built at 3cd1c1e (identical in the clean clone) | `v1.2` at a914735 | run 016, recorded at b0bf075 |
| 1.3 | metal-only database built with the flow of 67f3290 (identical in the clean clone) | `v1.3` at 63d2855 | run 017, recorded at ef561e3 |
| 1.4 | new layout built with the flow of 3960ab9 | `v1.4` at 1e9a473 | run 018 at d862d16, `--release` at 1e9a473 |

## Targets and results

1.4 figures come from the sign-off of run 018 on the database built with the
flow of 3960ab9, and from the own checks and reports named in runs/018. The
1.3 figures are those of run 017 (the metal-only change on the 1.2
database); runs/012 to runs/016 give those of 1.0 to 1.2.

| Target | Specification | 1.4 | 1.3 |
|---|---|---|---|
| snoops answered without retry per bus clock, peak workload | at least 1.0 | 1.0 | 1.0 |
| testbench | all runs pass, under 40 s | 15 of 15 items (10 runs, filterreset among them), 12.7 s of simulation | 14 of 14 (9 runs), 9.08 s |
| filter reset against the answer register | whole answers at E8 through a filter reset in mid-traffic | no input of the answer register changes between `bus_clk` edges over 40 resets in 20 phase bins (`make filter-reset`; the old reset fails it with 120 changes); the clear reaches the answer stage with +12.53 ns of setup (slow) and +1.04 ns of hold (fast) through the reset-to-output arcs (`make filter-reset-clear`) | not met: the bus domain was cleared at any phase of `bus_clk` |
| errorlog run with the same-cycle probe | passes on 1.1 and later | passes on the RTL and the final netlist, fails on the RTL without the 1.3 change and without both changes (`make log-clear`) | passed on the 1.3 RTL and final netlist |
| CI | about 20 minutes | 575 s (db02ab1) and 927 s (d862d16) in fresh clones with an empty HOME, 8 threads, beside a sign-off; 678 s (02c2907) with nothing beside it | 977 s (e5a243c) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 30 of 30, 18 of 20; survivors 92 and 94 proved to change no output (94 under a stated assumption); the five mutants of bit 4 caught (`make bit4-mutants`) | 30 of 30, 18 of 20 |
| coverage | 90% of lines and branches | 98.7% lines, 97.9% branches | 98.7%, 97.9% |
| standard cells | about 32,000 | 29,250 logic cells (31,651 in the synthesized netlist), no spares | 29,364 logic cells plus 1,566 spares |
| core and die | square core at 53%, die at most 5,354,596 um2 | outline unchanged, 60.5% | outline unchanged, 61.5% with the spares |
| setup, every mode, slow and fast corners | 0 or better | +0.112 ns (func and bist, slow), shift +0.937 ns; typical +2.980, fast +4.497 | +0.066 ns, shift +1.044 ns |
| hold, every mode and corner | 0 or better | +0.045 ns (fast), +0.126 typical, +0.205 slow | +0.072 ns (fast) |
| slew, capacitance and fanout | no miss but the output pads into the board load | none | none |
| clock slew at register pins | sign-off's 150 ps at the typical corner | 115.9 ps | passed |
| macro input slew in the macro's own measure | at most 0.595 ns | 2,032 pins at or under 0.476 ns at global route | 2,032 pins at or under 0.595 ns |
| mean clock arrival, slow corner | bus_clk at most 3.5 ns | bus_clk insertion 2.34 ns after the tree; sign-off's mean arrival 1.99 ns (bus_clk), 2.52 ns (core_clk) | 2.37 ns |
| detailed routing, antennas | no violation | none | none |
| static IR drop at the workload power | 1.6% (2% at 1.25 times) | VSS 0.64% (7.73 mV), VDD 0.42% (5.06 mV) | VSS 0.63%, VDD 0.43% |
| supply electromigration at 1.25 times the workload power | under 60% of the LEF DC limit, cut layers per cut (SG13G2 Process Specification, Maximum Current Densities) | 49.7% (Metal1); vias at most 11.5% (TopVia2) | 47.4% (Metal1) |
| clock trunks, pad to first buffer level | twice minimum width, doubled vias | passes: 124 segments, 51 vias, none single-cut | passes: 133 segments, 62 vias |
| power, workload | none | 77.2 mW | 78.1 mW |
| DRC, LVS | clean, no waiver | DRC 0 markers (863 rules), LVS clean | DRC 0 markers, LVS clean |
| equivalence and RTL comparison | all points agree | with the synthesized netlist and the RTL | with the 1.3 resynthesis and RTL |
| gate-level bench, every netlist | passes | 20 runs: the ten runs on the synthesized and on the final netlist, March C- on all ten macros among them | 18 runs |
| scan chains | four chains from the bus_a pads to the snp_en pads | 1,398 flip-flops each; the shift simulation passes | 1,398, 1,397, 1,398, 1,396 |
| Murphi models | each under five minutes | unchanged (168 s, 51 s and 62 s, c17fa21) | unchanged |

## Open

Release 1.4 is signed off with nothing in `signoff/pending`. Open points:

- The 1.4 layout has no spare cells, so a later fix of a few gates needs a
  full mask set, or spare cells placed on this database by a stage of its
  own (the 1.2 stage places them on the 1.1 base alone).
- The filter reset acts only while `bus_clk` runs: with `bus_clk` stopped,
  setting `soft_reset` clears neither domain (the Kanpur-SF interface
  document, `TEST`).
- The testbench and the probe run without delays, so they cannot show a
  mixed answer. The probe shows that no input of the answer register
  changes between `bus_clk` edges, and the clear's own timing is checked
  through the reset-to-output arcs; the synchronizer's first stage going
  metastable, scan mode and a controlled phase of `core_clk` are not
  simulated. The bench's window for the filter reset follows the
  specification's text of 1.4, which was written with the RTL change.
- That a write frame runs to bit 48 is a rule for the SPI host. The chip
  still clears the address and data when `spi_cs_n` rises, and nothing
  checks that a host keeps the rule: the bench's write frames run to bit
  48, and the sign-off crossing check does not judge data stability.
- The routing stage's repair of run 018 sized 337 cells (336 of them for
  setup, as in the first database, and one for slew) and moved two
  registers to other leaves of their clock tree; the move takes only
  registers with more than 0.2 ns of clock slew at the slow corner.
- The signed-off database was built with the flow of 3960ab9. Since then
  only comments of `flow/eco.tcl` changed (44ff940), but the routing stage's
  inputs are compared by content, so `make` at a later commit routes again
  (about 62 minutes); that the new `final.def` equals run 018's has not been
  shown.
- Hold slack is +0.045 ns at the fast corner, against +0.072 ns in 1.0 to
  1.3.
- `make signoff` ran as one command on a build folder whose stages were up
  to date (run 018), so its rebuild from an empty folder is timed from the
  parts: 70 minutes of flow, 3 of views and 60 of sign-off and own checks.
- The bench change of 1.3 was written from the specification's text, but
  after the RTL change had been seen, so the two are less independent than
  the project's rule asks.
- The same-cycle probe of the errorlog run takes the value of bit 4 from the
  bench's register model, whose reads of `LOG_STATUS` check it against the
  chip.
- A write of `LOG_STATUS` that returns the error status can be made only
  during a reset, which clears bit 4 anyway, so "a write not carried out
  leaves bit 4" is shown only by failed accesses to other registers.
- The meeting of a 1.1 clear with a BIST failure in one core cycle cannot
  be made from the pins with the kit's SRAM models. Late responses for the
  clear tests are made by stopping `core_clk` in the testbench (Kanpur-SF
  verification, Release 1.1).
- Mutants 92 and 94 survive the bench; they are proved to change no output,
  94 under the tenure-timing assumption stated in doc/verification.rst.

Open points of the 1.1, 1.2 and 1.3 stages, which run at 06978cd:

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
- The tail of `flow/eco2_route.tcl` (extraction, keep-out, views) repeats
  that of `flow/spares_route.tcl` and `flow/eco1_route.tcl`, and
  `flow/spares_place.tcl` repeats the candidate loop of
  `flow/eco1_access.tcl`; sharing them would change the 1.1 and 1.2 stages
  and rebuild them.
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
the four-state simulation with its bad case, the flow through global
placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, the floorplan check with its bad-input case,
and the filter reset probe with its bad case. Other targets: `make synth`,
`floorplan`, `scan`, `pdn`, `place`, `chains`, `cts`, `groute`, `route`
(which also writes `eco.odb`, the repair on extracted wires), `finish`,
`gds`, `views`, `views-case`, `pinout`, `pictures`, `bench`, `early`,
`scan-shift`, `macro-pins`, `mutant-proofs`, `log-clear`, `bit4-mutants`,
`bit4-mutants-case`, `filter-reset`, `filter-reset-case`,
`filter-reset-clear`, `filter-reset-clear-case`, `model`, and `make
signoff`, which builds the GDS and the views, runs the command on
`signoff/kanpur_sf.toml` and then the project's own checks, three at a time
(`make signoff SIGNOFF_FLAGS=--record` also records the figures in
`runs/signoff.csv`). The build runs at 8 threads on CPUs 7 to 14
(`FLOW_CPUS`), the command with 8 jobs and the checks on CPUs 0 to 14
(`SIGNOFF_CPUS`, `SIGNOFF_JOBS`, `SIGNOFF_CHECK_JOBS`), and the command's
output goes to `build/signoff/kanpur_sf.log`.
In run 018 the flow from synthesis to GDS took 70 minutes at 8 threads (42
of them in the routing stage, which took 62 when it ran again with the
repair) and the views 3; `make signoff` on the built folder took 60 minutes
(the command 34 of them).

The project's own checks stand in where `signoff` does not measure, each
with a bad input that must fail: the floorplan check
(`tests/floorplan_check.tcl`), the scan shift simulation
(`tests/scan_shift/`), the four-state Icarus simulation in which no control
output is unknown after reset (`tests/four_state/`), the `bus_clk`
insertion-delay check (`tests/insertion_delay.tcl`), the macro input slew
check at global route (`tests/macro_pins/`), the supply electromigration
check on the sign-off IR run's branch currents
(`tests/electromigration/`), the clock-trunk check on the final database
(`tests/clock_trunk/`), the read-back of every hand-off view
(`flow/views.mk`), the proofs of mutants 92 and 94
(`tests/mutant_proofs/`), the errorlog run with its same-cycle probe on the
RTL and the final netlist, which must fail on the RTL without the 1.3
change and without both the 1.1 and 1.3 changes (`make log-clear`), the
five mutants of `LOG_STATUS` bit 4 with a bad case (`make bit4-mutants`,
both in `tests/log_clear/`), the filter reset probe, which fails on the RTL
with the filter reset asserted at once, and the timing of the filter reset's
clear through the reset-to-output arcs, which fails without those arcs
(`tests/filter_reset/`). `make signoff` runs the whole flow, the command and
these checks.

`build/` may be a link to a folder elsewhere; stages rerun when the content
of their inputs changes.
