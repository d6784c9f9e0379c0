Kanpur-SF back end
==================

The back end takes the placed ``kanpur_sf`` database through clock tree
synthesis, global and detailed routing and finishing to a sealed, filled GDS.
Every stage is an OpenROAD script in ``flow/`` that reads the database of the
stage before it from ``build/flow/`` and writes its own there. The GDS step
runs in KLayout. The floorplan, the power grid and placement are described in
Kanpur-SF floorplan, and the scan chains, which are stitched into
``chains.odb`` between placement and the clock tree, in Kanpur-SF scan.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes
     - Run time
   * - ``cts``
     - ``flow/cts.tcl``
     - ``chains.odb``
     - ``cts.odb``
     - 0.7 minutes
   * - ``groute``
     - ``flow/groute.tcl``
     - ``cts.odb``
     - ``groute.odb``, ``groute_congestion.rpt``
     - 19 minutes in run 018
   * - ``route``
     - ``flow/route.tcl``, ``flow/eco.tcl``, ``flow/extract.tcl``,
       ``flow/trunk.tcl``
     - ``groute.odb``
     - ``route.odb``, ``eco.odb``, ``route_drc.rpt``, ``eco_drc.rpt``,
       ``route.spef``, ``eco_1.spef``
     - 62 minutes in run 018: routing, antenna rounds, extraction, one repair round and its reroute
   * - ``finish``
     - ``flow/finish.tcl``
     - ``eco.odb``
     - ``final.odb``, ``final.def``, ``final_lvs.v``, ``final.v``
     - 0.1 minutes
   * - ``gds``
     - ``flow/gds.py``, ``flow/fill.py``
     - ``final.def``
     - ``final.gds``
     - 2.3 minutes
   * - ``pictures``
     - ``flow/picture.py``, ``flow/gds.py``
     - ``place.odb``, ``merged.gds``
     - ``placed.png``, ``routed.png``
     - under a minute

Run times are wall-clock times on 8 threads, pinned to CPUs 7 to 14
(``FLOW_CPUS``). The stages before them take about 5 minutes together:
synthesis 0.5 minutes, floorplan, scan replacement and grid 0.5 minutes,
placement 1.5 to 3 minutes and chain stitching 0.5 minutes.

A stage runs again when the content of its inputs changes, not their dates.
Each stage has a stamp file under ``build/flow/stamps/`` that holds a SHA-1 of
its scripts, the common set-up, the SDC and, for synthesis, the RTL and
``flow/config.mk``. Make recomputes every stamp on each call and rewrites it
only when the hash differs, so a fresh checkout of the same content, with new
file dates, rebuilds nothing. The databases of earlier stages are compared by
date as usual, because only a rerun rewrites them. From a clean checkout the
stamps do not exist and every stage runs.

Clock trees
-----------

``clock_tree_synthesis`` builds one tree for each of ``core_clk``,
``bus_clk`` and ``spi_sck`` from its pad. The fanout limit of 8 in the IHP
Liberty binds the tree as well as the logic, so the leaves are clustered in
groups of at most eight within 60 um, and toward the root a buffer is placed at
most every 100 um. The trees use ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``, with ``sg13g2_buf_16`` at each root.

After the tree, ``::clock_tree_built`` is set and the SDC is read again, which
propagates the clocks. Setup is then repaired at the slow corner and hold at
the fast corner with a margin of 0.1 ns, and the design is legalized again.
A margin of 0.2 ns was tried and put a delay cell on nearly every scan shift
path, where a flip-flop output feeds the next scan input directly (3,671 delay
cells against 669 at 0.1 ns).

The test enable of the clock gates (``SCE``, net ``u_core/scan_mode``) is
constant in mode ``func``, so ``repair_design`` would leave it alone. The chain
stage lifts the case analysis on the scan-mode register while it repairs, as
it does for ``scan_en``, and the net gets a buffer tree before the clock tree
is built.

The tree builder puts the ten macro clock pins and the clock gates on a
separate, shallower tree, so the macros are clocked before the registers of
their own bank slice, by 0.4 to 0.9 ns. That is the intended order, because the read path
(5.3 ns macro clock to data) binds, while the address and data into the
macros have nearly 2 ns to spare. Arrivals at the slow corner, from the
``core_clk`` pad:

.. list-table::
   :header-rows: 1

   * - Bank
     - Macro ``A_CLK``
     - Bank read registers
   * - 0
     - 2.11 ns
     - 2.58 to 2.67 ns
   * - 1
     - 2.08 ns
     - 2.44 to 2.66 ns
   * - 2
     - 2.09 ns
     - 2.57 to 2.65 ns
   * - 3
     - 1.99 ns
     - 2.43 to 2.65 ns
   * - 4
     - 1.97 ns
     - 2.57 to 2.83 ns
   * - 5
     - 1.97 ns
     - 2.58 to 2.84 ns
   * - 6
     - 1.93 ns
     - 2.45 to 2.72 ns
   * - 7
     - 1.99 ns
     - 2.46 to 2.72 ns
   * - backup 0 and 1
     - 1.95 and 1.96 ns
     - none of their own

The ``bus_clk`` tree serves only the bus receiver. Placement puts its 900
registers (capture, FIFO write side, output) in the east part of the core,
between 1,350 and 1,707 um from the die's west edge against a core that ends
at 1,886 um, so the tree stays on the east side beside the ``bus_clk`` pad.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay from the pad, slow corner
     - Target
   * - ``core_clk``
     - 1.93 to 2.11 ns at the macros, up to 2.84 ns at the registers (0.90 ns
       earliest at the fast corner)
     - none; macros at or slightly before their bank registers
   * - ``bus_clk``
     - 2.20 ns (0.77 ns earliest at the fast corner)
     - at most 3.5 ns, aimed at about 2 ns
   * - ``spi_sck``
     - 0.89 ns (0.32 ns earliest at the fast corner)
     - none

Clock trunks
~~~~~~~~~~~~

The trunks of ``core_clk`` and ``bus_clk``, from the pad to the first level of
tree buffers, carry a non-default rule: twice the minimum width and twice the
minimum spacing on Metal2 to Metal5 (0.40 um wide), and two cuts in every via
(a minimum of two cuts on Via1 to Via4). The router takes the first via of
each layer that a rule lists. On the long input pin of ``sg13g2_buf_16`` only
the side-by-side pair of Via1 cuts (``Via1_DC1L``) fits, and the stacked pair
(``Via1_DC1B``) shorted against the buffer's own Metal1 on all four trunk
buffers. Beside the ``A0`` pin of the scan clock mux only the stacked pair
fits, because ``A1`` lies on both sides of it. The trunk nets therefore carry
one of two rules:

.. list-table::
   :header-rows: 1

   * - Clock
     - Trunk net
     - Rule
     - First Via1
   * - ``core_clk``
     - ``core_core_clk`` (pad to the two root buffers)
     - ``clock_trunk``
     - ``Via1_DC1L``
   * - ``bus_clk``
     - ``core_bus_clk`` (pad to the scan clock mux)
     - ``clock_trunk_mux``
     - ``Via1_DC1B``
   * - ``bus_clk``
     - ``u_core/bus_clock_root`` (mux to the two root buffers)
     - ``clock_trunk``
     - ``Via1_DC1L``

The tree's own root rule is not used, because ``repair_timing`` after the
tree stops with ODB-0445 on it. The trunks get their rule after timing repair
instead.

The detailed router tapers every wire of a non-default rule to the default
width close to each pin it reaches (0.3 to 2 um). ``flow/trunk.tcl`` redraws
those stubs after the last routing call, at the rule's width where the
spacing to every shape of another net allows it, centred or shifted by
0.1 um, and exchanges a two-cut via that breaks spacing for another two-cut
via that fits. A signal net whose wire keeps a stub from its width (one in
run 009, at the least spacing to the tapered stub) loses its wire; the stub
is widened into the room that this leaves, the net is routed again in the
same session around the wide stub, and the trunk step runs once more on
what the router drew. A stub that still does not fit stays narrow and is
reported, and the clock-trunk check then fails on it.

The registers of ``rdy`` and ``irq_n`` are clocked from the first buffer
level, on the output of the least loaded root buffer of ``core_clk``
(``core_core_clk_regs``), about 1.6 ns ahead of the other registers. The
16 mA output pad alone takes 4.5 ns into the 10 pF board load, which leaves
no room for the full insertion delay in one core period. On the root net
itself the flip-flops' clock pins would be trunk pins, where the two-cut Via1
shorts against the flip-flop's own Metal1.

Routing
-------

Signals are routed on Metal2 to Metal5, with Metal1 left to the cells' pins.
Global routing derates Metal2 alone, by 0.65. Without derating, Metal2 and
Metal3 carried a fifth of their tracks and Metal4 and Metal5 a twentieth, and
detailed routing met 43,415 violations in its first round, nearly all Metal2
shorts at pin access over the whole standard-cell area. Derating Metal3 or
Metal5 as well overflows the macro column, where only Metal5 crosses the
macros and the channels run east on Metal3 and Metal5. Region adjustments,
which would spare the column, add capacity in this OpenROAD version wherever
a gcell has none (GRT-0114), so they are not used. The macro pin edges are
aligned to the routing cells (see Kanpur-SF floorplan), so that the cell
holding the pins keeps its Metal2 tracks under the derating.

The gaps between bank pairs hold no cells. Placement blocks every gap of up
to 20 um between two macros of the column, whose routing cells are nearly all
macro.

The macros' LEF has no antenna values, so ``check_antennas`` cannot see a net
that crosses a macro edge. Before global routing, an ``sg13g2_antennanp``
diode is placed beside every macro input and beside every gate input that a
macro output drives. Each buffer on a macro address or data net then drives
eight macro pins and eight diodes, so ``repair_design`` runs again with the
diodes in place, before global routing.

Every stage that estimates wires reads ``flow/rc.tcl``, which holds
resistance and capacitance per layer for the slow and fast corners, fitted to
the chip's own extraction (``flow/rc_fit.py``, from the routed wires of run
006). The platform's values gave the long nets over the macro column about
half their extracted capacitance (0.086 against 0.263 fF/um on Metal5), so
that global route read -0.28 ns where sign-off read -3.68 ns (run 007).

After global routing, design and timing are repaired again on the
global-route parasitics, and the moved cells are routed again incrementally:
slew and capacitance to margins of 20% and 10%, setup to a margin of 0.3 ns
and hold to 0.1 ns, then slew and capacitance once more. The margin on slew
keeps the macro pins under their limit at the typical corner (0.476 ns, the
slow corner's being 0.595 ns), which the flow does not load. Case analysis
holds ``scan_en`` and the scan-mode register, and ``repair_design`` leaves
such constant nets alone, yet their trees must meet the slew limit in every
mode. Both are freed for the last repair.

The macros' views measure slew from 30% to 70% with a derate of 0.5, the
standard cells from 20% to 80%. OpenSTA, and so sign-off, converts a
driver's slew into the macro's measure at the macro pin, where it reads a
third higher; ``repair_design`` compares the driver's own slew with the
macro pin's limit without that conversion. In run 009 a ``nor3_1`` gave
0.463 ns at its output and 0.617 ns at ``gen_bank[1]`` ``A_DIN[9]``, against
the limit of 0.595 ns. ``flow/macro_pins.tcl`` therefore reads every macro
input as sign-off does and sizes its driver up one drive strength at a time
until the pin is at or under 80% of the limit (0.476 ns). On run 010's global route it sized 48 drivers, whose pins went from up
to 0.636 ns to at most 0.336 ns, with setup and hold slack unchanged. The
own check ``make macro-pins`` reads the pins of ``groute.odb`` again, and
``make macro-pins-case`` shows it failing on drivers set back to drive
strength 1 and the step failing on a target that no size reaches.

The last ``repair_design`` keeps a capacitance margin of 20%, because run
011 left a ``buf_1`` at 367 fF against 300 fF after its last reroute, which
sign-off extracted at 378 fF at the slow corner (1.12 times the nominal).
Then ``repair_antennas`` runs with a ratio margin of 30%. Sized cells move
their pins, legalization their neighbours, and the diodes add load, so up
to three closing rounds follow on the final routes: the macro pins and every
standard-cell driver's capacitance are read again, drivers over are sized
up, and the changes are routed incrementally, until a round sizes nothing.
The stage fails if a macro pin stays over its target or a driver over its
limit. These rounds only resize cells: ``repair_design`` after a cell had
been resized by ``replace_cell`` stopped with EST-0104 (inconsistent
parasitics state). A global route that keeps overflow, in the first pass
or in any incremental pass, is still timed and written, as
``groute_congested.odb``, and the stage then fails.

Detailed routing is started only when global routing shows no overflow and
its timing is within reach of the target. It stops after 30 rounds, so that a
run that does not converge ends with its report instead of running on.

Repair on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~

After the antenna rounds the routing session writes ``route.odb`` and goes on
with ``flow/eco.tcl``. A routed database that is read back cannot be routed
again by this OpenROAD version (DRT-1010 on its own clock wires in run 007,
DRT-0206 on the widened ``bus_clk`` trunk in run 011), so the repair runs in
the same session, before the trunk step. The wires are extracted with OpenRCX
and the kit's rules, in a separate session on a copy (``flow/extract.tcl``),
because extraction drops the router's patch shapes from the database that it
reads. The slow and fast corners read the nominal SPEF with its capacitance
scaled by 1.12 and 0.88. One round then repairs setup to a margin of 0.05 ns
by sizing cells up, and by nothing else: no buffers, whose new nets would
carry no parasitics in a session that reads SPEF (EST-0027), no pin swaps
and no downsizing. The same round sizes the driver of every pin over its
slew limit at the slow corner, the output pads aside, to the four-times
buffer or inverter, since setup repair leaves a weak driver on a long wire
alone while its paths have slack. It also moves each register that the tree
builder hung on an upper tree net with more than 0.2 ns of clock slew at the
slow corner to the nearest leaf buffer of its tree that drives fewer than
eight cells, so that the register gets a sharp edge and the latency of the
leaves. Only resized cells may move in legalization. The nets on them, and
the clock nets that lose or gain a register, lose their wires and are routed
again from fresh guides, followed by up to three antenna rounds, and the
wires are extracted and reported again.
The trunk step and the rerouting of nets that block a trunk stub follow, and
the session writes ``eco.odb``, which the finishing stage reads.

The flow's timing on its own extraction equals sign-off's: on run 006 both
read -3.68 ns of setup slack and -446.93 ns of TNS.

Finishing
---------

Filler cells (``sg13g2_fill_8`` down to ``sg13g2_fill_1``) fill every row.
Decap cells are not used as fill, because they break the Metal1 spacing rule
M1.b. The keep-out has no rows and stays empty, which ``flow/finish.tcl``
checks before it writes the database.

The finishing stage writes:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``build/flow/final.odb``
     - routed and filled database
   * - ``build/flow/final.def``
     - the same, as DEF for the GDS step
   * - ``build/flow/final_lvs.v``
     - netlist with supply pins, for LVS
   * - ``build/flow/final.v``
     - netlist without supply pins
   * - ``build/flow/final.gds``
     - sealed and filled layout

The GDS is built in four steps:

#. ``flow/gds.py`` reads the DEF with the technology and cell LEFs given by
   full path (the technology file would count them from the DEF's folder and
   lose the vias), replaces every cell abstract with the cell's layout from the
   kit (standard cells, both SRAM macros, the I/O cells and the bond pad), and
   fails on any cell left without a layout. It also draws the keep-out on the
   kit's no-fill layers for Activ, GatPoly and metal (1/23, 5/23, 160/0).
#. The kit's ``sealring.py`` adds the seal ring around the whole die.
#. ``flow/fill.py`` adds Activ and GatPoly fill in tiles of 7 by 5 um (a
   3.4 um Activ square and a 1.4 by 3.4 um GatPoly bar 1.1 um from it),
   1.1 um clear of every cell outline, outside the 140 um band of bond pads and
   seal ring, and outside the keep-out. The kit's own Activ and GatPoly fill
   is too slow on a die of this size.
#. The kit's ``filler.py`` adds Metal1 to Metal5 and TopMetal fill, with its
   Activ step switched off.

Pictures
--------

``flow/picture.py`` renders a GDS headless in KLayout (``klayout -zz`` and
``pya.LayoutView``) with the platform's layer properties, 800 pixels a side,
which keeps each picture under 300 kB. ``make pictures`` writes
``build/flow/placed.png`` from the placed database, which ``flow/gds.py``
first merges with the cell layouts, and ``build/flow/routed.png`` from the
merged GDS of the final database, before seal ring and fill.

Results
-------

The figures of run 018 (release 1.4), whose sign-off passed. Sign-off
extracts the final database with OpenRCX and times each corner on its own,
with 5% derates. The first database of that run failed sign-off on slew
alone, and the repair round of the routing stage now mends what it found
(see Repair on extracted wires).

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Flow's extraction after the repair round
     - Sign-off
   * - worst setup, slow corner
     - +0.09 ns
     - +0.11 ns
     - +0.112 ns
   * - TNS
     - 0
     - 0
     - 0
   * - worst hold
     - +0.08 ns
     - +0.05 ns
     - +0.045 ns
   * - overflow, detailed-routing markers
     - 0
     - 0
     - 0
   * - utilization, keep-out included
     - not measured
     -
     - 60.5%
   * - mean clock arrival, slow corner
     -
     -
     - ``core_clk`` 2.52 ns, ``bus_clk`` 1.99 ns
   * - wire length
     -
     -
     - 3.07 m

Run times at 8 threads (run 018): synthesis, floorplan, scan replacement,
grid, placement, chains and tree about 6 minutes, global route 19, routing
stage 42 (62 with the slew and clock-sink repair), finish 0.1, GDS 4. The
sign-off run took 34 minutes at 7 jobs, most of it in DRC. The first whole
sign-off (run 006) read -3.68 ns of setup and 138 DRC markers; runs/ gives
each step from there.

.. list-table::
   :header-rows: 1

   * - Size
     - Figure
   * - die
     - 2,314 x 2,314 um (5,354,596 um2)
   * - core
     - 1,526.88 x 1,527.12 um (2,331,729 um2)
   * - keep-out
     - 381.78 um square

Release 1.4
-----------

Release 1.4 is a new layout, made by the stages above in ``build/flow`` from
``rtl/``, which holds the changes of releases 1.1 and 1.3 and the filter
reset synchronizer (Kanpur-SF design review, Release 1.4). The other mend of
1.4, that a write frame which reaches bit 40 runs to bit 48, is a rule of the
SPI frame (Kanpur-SF interface, SPI frame) and changes no logic. The layout
has no spare cells. The figures under Results are those of the 1.4 layout
(run 018).

The sections on the 1.1 ECO, the 1.2 spare cells and the 1.3 metal-only
change describe the stages of those releases. Their scripts, patches and
sign-off configurations stay in the tree outside the Makefile, so they are
part of neither the build nor CI. They run at commit 06978cd, where the
stages above build the 1.0 database, and the ``make`` targets that these
sections name are those of that commit. Taking a spare into use applies to
the 1.2 base alone.

Release 1.1 ECO
---------------

Release 1.1 was made on the 1.0 final database as a functional ECO. ``make
eco-gds`` runs the steps below from ``flow/eco1.mk`` in ``build/eco``, and
each step saves its own database.

#. ``eco-src``: ``rtl/`` and ``tb/`` are copied to ``build/eco/src`` and
   ``eco/release_1_1.patch`` is applied to the copy.
#. ``eco-synth``: the patched RTL is synthesized with the 1.0 settings
   (``flow/config.mk``, 8 threads). Only the patched RTL decides whether this
   step runs again, so a testbench change leaves the layout alone.
#. ``eco-cone``: both netlists are flattened with the database's hierarchy
   separator, and ``flow/eco_cone.py`` compares them endpoint by endpoint.
   An endpoint is a data pin of a register, clock gate, macro or pad, or a
   pin outside the changed modules that their logic drives. Each endpoint's
   logic is written for both releases over the same stable sources (register
   outputs, macros, pads, ports and the logic of unchanged modules), and
   yosys proves which pairs are equal. Registers that synthesis left unnamed
   are matched by their output net. A register or endpoint found in one
   netlist only stops the step, since the change must add no flip-flop. The
   fan-in cones of the endpoints that differ are written out without their
   synthesis buffers, as ``build/eco/cone.tcl``, with a report in
   ``cone.rpt``.
#. ``eco-place`` (``flow/eco1_place.tcl``): the 1.0 final database is read and
   its fillers removed (``eco1_start.odb``, the named start). The cone's
   cells are created, their sources found by cell and pin name, the changed
   endpoints connected to the new logic, and the new cells placed at the
   centre of their placed neighbours and legalized with every other cell
   locked (``eco1_inserted.odb``). The 1.0 logic that fed only the changed
   endpoints is then removed, walking back from their old nets
   (``eco1_removed.odb``). Slew, capacitance and hold are repaired with every
   other net held by dont_touch, and the repaired cells legalized with the
   rest locked. The detailed router reaches a pin only at the access point
   that pin access chose for it, and pin access does not look at wires, so
   ``flow/eco1_access.tcl`` then moves each new cell whose access points lie
   closer to a kept wire than the Via1 enclosure and the layer spacing allow
   to the nearest free place in a row of the same orientation (within 24 um
   and six rows) where none does. Only new cells move. The fillers are put
   back last (``eco1_placed.odb``).
#. ``eco-route`` (``flow/eco1_route.tcl``): the nets of new, repaired and
   removed cells lose their wires, and no other net is touched. A database
   read from disk has no global routing state, so ``global_route
   -start_incremental`` does nothing there; a full global route with the
   1.0 settings gives the nets without wires their guides and counts the
   kept wires as used. The detailed router rips up and moves neighbouring
   wires in its repair iterations, but leaves alone a net whose wire paths
   are of type FIXED, so every other net is held (``flow/eco1_hold.tcl``):
   its wire is set aside and a FIXED copy stands in for it through the
   detailed route and the antenna rounds, after which the copies are deleted
   and the original wires attached again. Held as special nets instead, the
   router stopped with DRT-0300. The clock trunks are held with the rest and
   keep the widths of the 1.0 trunk step. Antenna repair lifts the fillers
   around each round. The wires are extracted and timed, and the stage fails
   on any net without wires before it writes ``final.odb``, ``final.def`` and
   the netlists.
#. ``eco-gds`` and ``eco-views``: the 1.0 rules for the GDS and the views run
   in a second make on ``build/eco/flow``.

``make eco-frozen-list`` writes the names of the removed cells into
``signoff/kanpur_sf_eco1_removed.toml``, the exceptions of the frozen
check. The sign-off configuration ``signoff/kanpur_sf_eco1.toml`` reads the
patched RTL copy as its design and the resynthesized netlist as
``files.synth``, and bounds the cells added, removed, moved and resized and
the nets routed again.

Run 013 routed the trunks and every net of the change again with the
neighbours free, and the router moved 96 nets that the change did not touch
(550 nets routed again against the bound of 500). Holding the other nets
left the new cells' pins under kept wires: 243 violations remained after 15
iterations. With the new cells moved off the kept wires first, the detailed
route is clean after four iterations and only the nets of the change differ
from 1.0 (runs/014).

Release 1.2 spare cells
-----------------------

Release 1.2 kept the 1.1 logic and added spare cells to its base, so that a
later fix of a few gates needs new metal and via masks only. ``make
spares-route`` runs the steps from ``flow/spares.mk`` in ``build/spares`` on
the 1.1 final database.

A group holds the cells below. Drive 2 is used where the library has it, so
that a spare can drive a repair net across its area.

========================  =====  ==========================================
Master                    Count  Inputs
========================  =====  ==========================================
``sg13g2_nand2_2``        2      A, B tied low
``sg13g2_nor2_2``         2      A, B tied low
``sg13g2_inv_2``          2      A tied low
``sg13g2_mux2_2``         1      A0, A1, S tied low
``sg13g2_a21oi_2``        1      A1, A2, B1 tied low
``sg13g2_o21ai_1``        1      A1, A2, B1 tied low (no drive 2)
``sg13g2_xor2_1``         1      A, B tied low (no drive 2)
``sg13g2_buf_4``          1      A tied low
``sg13g2_sdfrbpq_1``      2      D, SCD, SCE tied low, RESET_B tied high,
                                 CLK on a clock leaf
``sg13g2_tielo``          4      drives at most seven inputs
``sg13g2_tiehi``          1      drives the two RESET_B pins
========================  =====  ==========================================

The 28 tied-low inputs of a group would give one tie cell more than
Liberty's fanout limit of 8, so a group has four tie-low cells and 18 cells
in all (294 um2). Outputs are left open.

Placement (``flow/spares_place.tcl``, on the 1.1 database with its fillers
removed) works in these steps, each saving its database:

#. Anchors: a grid of 150 um over the core. A point with no logic cell
   within 110 um is dropped, and one over a macro, a blockage or the
   keep-out, or without room for a group within 25 um, moves to the nearest
   point with room. Extra anchors are then added where logic cells are still
   out of reach, beside the keep-out, the macros and in the macro channels.
   Two blocks of registers are packed to 99%, and their groups spread wider.
#. Each cell goes to the nearest free site-aligned place in a row of its
   orientation, within 60 um of the anchor (or 120 or 240 um where the
   flip-flops find no gap), and is named ``spare_<row>_<column>_<cell><n>``
   after the anchor's row and site.
#. Ties: each tie-low cell takes the seven nearest tied inputs of its group.
#. Clocks: each spare flip-flop joins the nearest ungated leaf (a net from a
   tree buffer to registers and the tree's dummy loads only) of the clock
   that most registers within 50 um use, with fewer than eight loads, and
   not a leaf whose registers start or end a setup path within 0.5 ns at
   the slow corner or end a hold path within 0.15 ns at the fast corner.
#. The 1.1 access step moves a spare whose access points lie near a kept
   wire. That step judges the pins of signal nets only, so a spare whose
   clock pin lies near a kept wire, or that the step left covered, searches
   again with its clock pin judged: 60 um and 16 rows, then 120, 250 and 500
   um. A flip-flop among the registers packed to 99% finds no gap with all
   five pins clear nearby, and a few move over 100 um; their clock leaf and
   ties stay those chosen above.
#. Spares are set FIXED and dont_touch, since dont_touch refuses the
   connection edits of the steps above, and the fillers go back.

Routing (``flow/spares_route.tcl``) routes only the tie nets and the clock
leaves that gained a flip-flop, with every other net held as in 1.1:

#. The wires of those nets are removed, and the global router routes them
   with the other wires taken as used tracks, no layer derated and 10
   overflow iterations. At 100 iterations a clock leaf between two macros
   was pushed round the macro column (1.2 mm of guide for 0.1 mm of pins).
#. Every other net is held by a copy of its wire with FIXED paths, and the
   detailed router runs five passes; later passes mended nothing among the
   held wires and took over ten minutes each.
#. A spare whose pins a marker lies beside (within 1 um across or a row
   above or below), or else the spare of the marker's net nearest to it
   within 15 um, moves to the free place within 40 um and ten rows (then
   120, 250 and 500 um) with the fewest held Metal2 shapes over it and no
   access point near a held wire. The round then saves its database and
   ends, and the next round routes every spare net again in a new session,
   up to six rounds: the detailed router keeps its own copy of the design
   between calls in one session, so wires removed or cells moved after its
   first call are not seen by it.
#. Antennas are repaired with the other nets still held, the held wires go
   back, and the stage stops if any marker is left. It reports the five
   routed nets with the most wire against the half perimeter of their
   pins.

Run 015 placed 87 groups (73 on the grid, 12 extra, 2 in dense logic), 1,566
cells, 435 tie nets and 101 changed clock leaves; the worst logic cell lies
102.6 um from a spare. Its detailed route, in one session, left 81 markers,
most of them at spare flip-flop clock pins that the 1.1 access step had not
judged. Run 016 judged them (110 spares searched further, 50 of them for
their clock pin, none left covered; eight flip-flops moved 64 to 160 um),
and routed in four rounds with 19, 6, 6 and 0 markers, 5 to 6 minutes a
round at 8 threads.

Taking a spare into use
~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change clears dont_touch on the spares that it uses, disconnects
their inputs from the tie nets, connects them to the logic, sets dont_touch
again and routes only the changed nets with the others held. It keeps
``base_layers`` in its own ``[frozen]`` table, writes a spare list of its own
with the spares in use marked, and runs the spare check with that list, the
sign-off with its own configuration, and the own checks of the release before
it. Release 1.3 is the first such change; what it needed beyond this is
listed under Release 1.3 below.

Release 1.3 metal-only change
-----------------------------

Release 1.3 added ``LOG_STATUS`` bit 4, ``clear_refused`` (Kanpur-SF
specification, Error log), with spare cells alone on the 1.2 final database:
no cell is added, removed, moved or resized, and only metal and via masks
are made again. ``make eco2-route`` runs ``flow/eco2_patch.tcl`` and
``flow/eco2_route.tcl`` from ``flow/eco2.mk`` in ``build/eco2``; ``make
eco2-gds`` streams the result with ``flow/eco2_fill.py``.

The patch
~~~~~~~~~

``flow/eco2_patch.tcl`` holds the patch as a table of pins, each with the
RTL signal that its connection makes. The nets of the 1.1 logic that it
joins were read from the 1.2 final netlist, and the script checks each by its
driver, so that another start database stops it. Wire lengths are those of
run 017.

.. list-table::
   :header-rows: 1
   :widths: 20 14 26 28 12

   * - Spare
     - Master
     - Function
     - Connections
     - Wire of the output net
   * - ``spare_71_1812_dff2``
     - ``sg13g2_sdfrbpq_1``
     - ``clear_refused``
     - Q to ``eco2_clear_refused``; D from ``eco2_clear_refused_next``;
       ``RESET_B`` cut from the group's tie-high and joined to
       ``u_core/net8655``, a branch of the reset tree of ``log_count`` with
       six loads, 5.7 um away; CLK on its 1.2 leaf
       ``clknet_leaf_383_core_core_clk_regs``; SCE and SCD kept on
       ``spare_71_1812_tielo2``
     - 414.0 um for 296.7 um of pins (four loads)
   * - ``spare_71_1812_nor1``
     - ``sg13g2_nor2_2``
     - hold term, ``!(log_status_write | clear_refused)``
     - A from ``eco1_net_100`` (``log_status_write``, ``eco1_cell_71/Y``);
       B from ``eco2_clear_refused``; Y to ``eco2_refused_hold``
     - 9.7 um
   * - ``spare_71_1812_nor2``
     - ``sg13g2_nor2_2``
     - next state, ``!(log_clear | hold term)``, which equals
       ``log_status_write ? !log_clear : clear_refused``
     - A from ``net13477`` (``log_clear``, the buffer ``fanout13477`` of
       ``eco1_cell_120/Y``); B from ``eco2_refused_hold``; Y to
       ``eco2_clear_refused_next``
     - 55.0 um
   * - ``spare_33_1718_xor1``
     - ``sg13g2_xor2_1``
     - comparison bit 4, ``request_data[4] ^ clear_refused``
     - A from ``u_core/u_spi/request_data[4]``; B from
       ``eco2_clear_refused``; X to ``eco2_compare_bit4``, which takes input
       C of ``eco1_cell_103`` and ``eco1_cell_184`` from ``request_data[4]``
     - 76.4 um
   * - ``spare_71_1500_mux1``
     - ``sg13g2_mux2_2``
     - read bit 4: ``clear_refused`` at ``LOG_STATUS``, else the 1.1
       ``read_value[4]``
     - S from ``eco1_net_86`` (``request_address == LOG_STATUS``,
       ``eco1_cell_55/Y``); A0 from ``read_value[4]``; A1 from
       ``eco2_clear_refused``; X to ``eco2_read_bit4``, which takes D of
       ``acknowledge_data[4]`` from ``read_value[4]``
     - 82.9 um
   * - ``spare_71_1812_tielo2``
     - ``sg13g2_tielo``
     - still ties SCE and SCD of the used flip-flop, so it is marked in use
       with it (design review M1); its other loads stay tied spares
     - unchanged
     - 53.5 um

The 1.1 netlist holds the comparison of the written value with
``LOG_STATUS`` twice: synthesis built one copy for ``log_count``,
``log_lost[8:2]`` and the gate of entry 0 (bit 4 enters at ``eco1_cell_103``)
and another for the other ``log_lost`` bits (``eco1_cell_184``). Both take
the XOR. The write strobe and ``log_clear`` exist as nets, so no further
gate was needed.

17 nets are routed again: the five new ones, the five nets of the 1.1 logic
that gain or lose a pin, the reset branch, and six tie nets that lose a load.
The sign-off goal ``nets_rerouted`` is set to 17 from this count.

Routing and stream
~~~~~~~~~~~~~~~~~~

``flow/eco2_route.tcl`` removes the wires of the 17 nets, draws their guides
on Metal2 to Metal4, holds every other net as in 1.1 and 1.2 and runs ten
detailed-route passes (70, 10, 5 and 0 violations in run 017, 11 minutes at
8 threads). Fillers stay in place and no antenna diode is inserted (design
review M3): an antenna violation would be mended by a layer jump
(``repair_antennas -jumper_only``), and the stage stops on any violation or
routing marker left. Run 017 had none, so the jump has not yet run.

The stream of 1.3 is made as for 1.2 up to the seal ring. Then
``flow/eco2_fill.py`` copies the 1.2 fill into it and drops only the metal
fill pieces that lie within the fill's spacing of geometry that is new on
their layer; whole pieces are dropped, never cut. In run 017 it dropped 102
pieces on Metal2, 72 on Metal3, 18 on Metal4 and 1 on Metal5, and none on
Metal1, the top metals, Activ or GatPoly. The script fails when an expected
fill layer or cell is missing, when anything is new on Activ or GatPoly, or
when the result's non-fill geometry differs from the sealed stream.

What the procedure needed beyond the 1.2 text
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Pins of the 1.1 logic move too, not only spare inputs: the XOR output
  takes input C of two comparison gates, and the multiplexer takes the D
  input of ``acknowledge_data[4]``.
* A net that loses a pin is routed again whole. ``request_data[4]`` had a
  Metal5 segment in 1.2 and has none in 1.3, so Metal5 and Via4 change
  although no new wire needs them; the top metals stay.
* The detailed router stops at the held nets' Metal5 guides if the routing
  range is lowered (DRT-0155), so it keeps the 1.2 range and the stage
  checks the layers of each routed net instead. One changed net,
  ``net13477``, took Metal5 in run 017.
* A used flip-flop keeps its scan inputs on its group's tie-low cell, which
  must then be marked in use (design review M1), and the spare list of the
  release is a file of its own, ``doc/spares_1_3.csv``, since the 1.2 checks
  still compare ``doc/spares.csv`` (M2).
* Fillers are not removed and no diode is inserted (M3); the stream keeps
  the 1.2 fill outside the new wires' windows, so that only the routed
  layers differ (M4, ``make mask-list``).
* The reset branch is chosen in the script: the branch of the reset tree of
  ``log_count`` nearest to the flip-flop with at most seven loads.

Limitations
-----------

* In run 009 the repair on extracted wires, with buffering, took the routed
  wires from +0.05 ns of setup to -2.65 ns: its 64 new buffers were sized on
  wire-load models (EST-0027), and once routed one ``buf_1`` drove 494 fF at
  3.1 ns of slew. The repair now only sizes cells up, so that it creates no
  net; it cannot insert a buffer where only a buffer would help.
* A register resized by the repair has its clock net routed again (one clock
  pin at 223 ps against 150 ps at typical in run 008).
* A stub beside a signal wire that the router placed at minimum spacing to
  the tapered stub (one in run 009, four in run 008) is now handled by
  routing that net again around the widened stub. Runs 011 and 012 had no
  such stub, so that path of the routing stage has not yet run on this
  design.
