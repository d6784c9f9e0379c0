Kanpur-SF floorplan
===================

Kanpur-SF is one flat chip, ``kanpur_sf``, with a ring of 80 pads around a
square core. The ten SRAM macros stand in one column along the west edge of the
core, each bank pair facing across a channel that holds its bank logic. The
southeast corner of the core is kept empty for the total-dose monitor. The
power grid is a mesh of TopMetal1 and TopMetal2 straps inside a core ring fed
from the six core supply pads of each rail, with Metal5 straps over the macros.

The flow derives every size below from the synthesized netlist at each run,
so the figures move with the design, and the floorplan check holds the placed
result to the targets. The tables give the figures of the plan and of the
synthesis of run 006 (release 1.0). Release 1.4 (run 018) keeps that outline
and the macro positions.

Die and core
------------

The core is a square sized for 53% utilization, counting the standard cells of
the scan netlist and the macros over the whole square, keep-out included. The
flow counts every flip-flop at the area of its scan twin
(``sg13g2_sdfrbpq_1``, 63.5 um2, in place of 49.0 um2), because scan
replacement comes after the floorplan. The buffers that the mapper leaves
between logic cells are removed before the count, and placement puts back
those that electrical repair needs.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Plan
     - Run 006
   * - standard cells, scan area
     - from the netlist
     - 650,000 um2
     - 566,603 um2
   * - macros
     - 8 x 596.48 x 118.78 um and 2 x 416.64 x 118.78 um
     - 665,776 um2
     - 665,776 um2
   * - core side
     - square root of the sum over 0.53, rounded up to whole rows of 3.78 um
     - 1,576.26 um
     - 1,527.12 um
   * - channel of a macro pair
     - see below
     - 60.00 um
     - 62.80 um, or 70.00 um for the two northern pairs
   * - gap between bank pairs
     - see below
     - 20.00 um
     - 2.04 um
   * - core origin
     - pad offset 140 um, pad depth 180 um and 40 um for the ring, rounded up
       to a multiple of 30.24 um, and raised by that step until 20 pads fit
       on a side
     - 362.88 um
     - 393.12 um
   * - die side
     - core side plus twice the origin, rounded up to a whole micron
     - 2,303 um
     - 2,314 um
   * - die area
     - die side squared
     - 5,303,809 um2
     - 5,354,596 um2
   * - pad slot
     - die side less two corners and two pad offsets, over 20 pads
     - 83.15 um
     - 83.70 um

The core origin is a multiple of 30.24 um, the least common multiple of the
site width (0.48 um) and the row height (3.78 um), so that rows and the Metal1
to Metal5 tracks (0.48 um across, 0.42 um up) start on the same grid at the
core's lower left corner. The core is square to within one site (0.48 um).
In run 006 the core side and the first origin step (393.12 um)
give a die of 2,314 um, on which 20 pads of 82 um fit a side.

Channels and gaps
~~~~~~~~~~~~~~~~~

The macro column holds five pairs of macros 118.78 um tall, each pair facing
across a channel of at least 60 um that holds the two ``sf_bank`` slices and
the macro pins, with a gap of at least 2 um between pairs. The column is
built from the south edge up, and each channel and gap is stretched to the
next position at which the macro pin edges lie 1.0 um inside a global routing
cell. The cells are 7.2 um (15 Metal2 pitches) on a grid from the die origin,
so the pin edge of an R0 macro sits 6.2 um above a multiple of 7.2 um and
that of an MX macro 1.0 um above one. The global router derates Metal2, and
a routing cell cut deep by a macro edge keeps few Metal2 tracks for the pins.
With both edges aligned, a channel is 62.80 um and a gap 2.04 um. Whole
routing cells left over at the north edge widen the channels from the north.
The column starts 0.30 um above the core's lower edge, and 2.46 um stay empty
above bank 0 in run 006.

The column of run 006 takes 1,524.36 um of the 1,527.12 um core:

.. math::

   10 \times 118.78 + 3 \times 62.80 + 2 \times 70.00 + 4 \times 2.04 = 1{,}524.36

A narrow gap is safe because the pairs meet back to back. The D-cache macro of
one pair (MX) and the I-cache macro of the next (R0) turn their pin-less edges
toward each other, so no signal enters the gap. Both macros draw Metal2 shapes
0.025 um from that edge, and the widest Metal2 spacing of the technology LEF is
0.6 um (wide metal beside a long run). Both also draw their N-wells to that
edge, and the P-well between two N-wells must be 1.8 um wide (NW.b1). A gap
of 1.44 um broke that rule in 703 places (run 005), so the gap is at least
2 um. No row fits in a gap under 7.78 um (a row and the
2 um row halo on both sides), and placement blocks every gap of up to 20 um,
so the gaps hold no cells. Should the cell area fall so far that the column
at 60 um channels and 2 um gaps no longer fits, the column sets the core side
and the utilization falls short, which the floorplan check reports. Should
the aligned column not fit, the floorplan stage stops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan
     - After placement
   * - cells, scan area
     - 566,603 um2
     - 597,743 um2 with repair buffers and tie cells
   * - utilization, keep-out included
     - 52.9%
     - 54.2%

Electrical repair during placement adds buffers after the core has been
sized, and placement splits the tie nets that hold the ``RESET_B`` pins of
flip-flops without a reset into groups of eight (654 tie cells added). Together
they add 1.3 points in run 006, which is why the floorplan check
allows 53% within 2 points. The clock tree and timing repair add more, which
Kanpur-SF back end lists.

Pad ring
--------

Each side holds 20 pads of 80 um in equal slots, with a corner cell of 180 um
at each end. Every pad is centred in its slot, so that an I/O filler of about
2 um separates any two pads. Some supply pads break the kit's rules where they
abut another pad, and the filler avoids that. Bond pads (70 um) lie outside the
pads, and the seal ring outside them, 140 um from the pad row to the die edge.

The bus inputs run clockwise around the ring in descending order from the
southwest corner, from ``bus_a[31]`` up the west side, across the north side
and down to ``bus_gbl_n`` on the east side. ``bus_clk`` follows at the middle
of the east side, between the last bus input and the first output, because the
capture registers, the FIFOs and the output registers of the bus receiver sit
on the east side north of the keep-out. The four supply pads of the east side
stand next to the southeast corner, and the south side ends in five supply
pads, so that no signal pad lies beside the keep-out. ``core_clk`` sits near
the middle of the south side, between a VDD and VSS pair, which puts the root
of the core clock tree equally far from the macro column and from the east
logic. The SPI and test pads are grouped beside it, next to the south-centre
logic.

West side, north to south:

.. list-table::
   :header-rows: 1

   * - Slots
     - Pads
   * - 1 to 5
     - ``bus_a[15]``, ``bus_a[16]``, ``bus_a[17]``, ``bus_a[18]``, VDD
   * - 6 to 11
     - ``bus_a[19]`` to ``bus_a[23]``, IOVDD
   * - 12 to 17
     - ``bus_a[24]`` to ``bus_a[28]``, VSS
   * - 18 to 20
     - ``bus_a[29]``, ``bus_a[30]``, ``bus_a[31]``

North side, west to east:

.. list-table::
   :header-rows: 1

   * - Slots
     - Pads
   * - 1 to 6
     - ``bus_a[14]`` to ``bus_a[10]``, VDD
   * - 7 to 12
     - ``bus_a[9]`` to ``bus_a[5]``, IOVSS
   * - 13 to 17
     - ``bus_ap[3]`` to ``bus_ap[0]``, VSS
   * - 18 to 20
     - ``bus_tt[4]``, ``bus_tt[3]``, ``bus_tt[2]``

East side, north to south:

.. list-table::
   :header-rows: 1

   * - Slots
     - Pads
   * - 1 to 8
     - ``bus_tt[1]``, ``bus_tt[0]``, ``bus_mid[2]``, ``bus_mid[1]``,
       ``bus_mid[0]``, ``bus_way``, ``bus_ts_n``, ``bus_gbl_n``
   * - 9
     - ``bus_clk``
   * - 10 to 16
     - ``snp_en[0]`` to ``snp_en[3]``, ``rsp_shd_n``, ``rsp_mod_n``,
       ``rsp_rty_n``
   * - 17 to 20
     - VDD, VSS, IOVDD, IOVSS

South side, west to east:

.. list-table::
   :header-rows: 1

   * - Slots
     - Pads
   * - 1 to 6
     - VDD, VSS, IOVDD, ``test_mode``, ``scan_en``, ``rst_n``
   * - 7 to 9
     - VDD, VSS, ``core_clk``
   * - 10 to 15
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rdy``,
       ``irq_n``
   * - 16 to 20
     - IOVSS, VDD, VSS, IOVDD, IOVSS

In scan shift, ``scan_in[3:0]`` arrive on the ``bus_a[8:5]`` pads of the north
side and ``scan_out[3:0]`` leave on the ``snp_en[3:0]`` pads of the east side.

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every chip
port is drawn on the outer strip of its own pad (70 by 3 um at the die edge
side), signals on Metal5 so that no signal shape rises above it, and the
supply ports VDD, VSS, IOVDD and IOVSS on TopMetal2 over their supply pads.

Macro column
------------

The macros are found by master, and the bank or backup number is taken from
the instance name (``gen_bank[b]`` and ``gen_backup[k]``). All stand flush with
the west edge of the core. The LEF puts every signal pin of both macro types
on the lower edge (Metal2), so a macro in R0 has its pins down and one in MX
has them up. Each pair faces across a channel, which holds the two
``sf_bank`` slices and opens east toward the lookup control. Channels and
gaps are derived under Die and core, and the backup pair stands on the south
edge with its own channel. The positions below are those of run 006, as
the lower edge of each macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Contents
     - Orientation
     - Lower edge (die)
   * - bank 0
     - processor 0, I-cache
     - R0, pins down
     - 1,799.00 um
   * - bank 1
     - processor 0, D-cache
     - MX, pins up
     - 1,610.22 um
   * - bank 2
     - processor 1, I-cache
     - R0
     - 1,489.40 um
   * - bank 3
     - processor 1, D-cache
     - MX
     - 1,300.62 um
   * - bank 4
     - processor 2, I-cache
     - R0
     - 1,179.80 um
   * - bank 5
     - processor 2, D-cache
     - MX
     - 998.22 um
   * - bank 6
     - processor 3, I-cache
     - R0
     - 877.40 um
   * - bank 7
     - processor 3, D-cache
     - MX
     - 695.82 um
   * - backup 0
     - processors 0 and 1
     - R0
     - 575.00 um
   * - backup 1
     - processors 2 and 3
     - MX
     - 393.42 um, 0.30 um above the core's lower edge

The backup macros are 416.64 um wide, so their channel also opens east of the
column between x = 416.64 um and the lookup logic. Rows stop 2 um short of
every macro on each side. The macros block Metal1 to Metal3 and keep their
supply pins on Metal4, so a signal crosses the column on Metal5 or through a
channel.

Keep-out
--------

The southeast square of the core, a quarter of the core side, is left for the
total-dose monitor. It is 381.72 um wide in run 006 (394.07 um in
the plan) and takes 6.25% of the core. The rows are cut short at its west
edge, a hard placement blockage covers it, and a routing obstruction covers it
on every metal from Metal1 to TopMetal2. The obstruction also keeps every strap
of the power grid out of it. The core ring passes outside the core and is not
affected. In the GDS the square also carries the kit's no-fill markers for
Activ, GatPoly and metal (layers 1/23, 5/23 and 160/0), so that fill keeps
out of it too.

Power grid
----------

The core grid has these parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Layer
     - Width
     - Pitch and spacing
   * - core ring, VSS inside and VDD outside
     - TopMetal1 (west and east), TopMetal2 (north and south)
     - 10 um
     - 5 um from the core, 5 um between the rings
   * - cell rails
     - Metal1, along the rows
     - 0.44 um
     - one per row edge
   * - straps north to south
     - TopMetal1
     - 6 um
     - 100 um per pair, 10 um between VDD and VSS
   * - straps east to west
     - TopMetal2
     - 6 um
     - 100 um per pair, 10 um between VDD and VSS
   * - macro straps, one pair per macro
     - Metal5
     - 4 um
     - VDD 50 um and VSS 60 um above the macro's lower edge

The TopMetal1 straps reach the Metal1 rails through via stacks, and the two
top layers are joined where they cross. Each macro pair of Metal5 straps
crosses every Metal4 supply pin of the macro (``VDD!``, ``VDDARRAY!`` and
``VSS!``) and is joined to it and to the TopMetal1 straps above. Both straps
lie in the band from 45.5 to 73.3 um above the macro's lower edge, where
``VDDARRAY!`` runs in either orientation. The pair takes 8 um of the 118.78 um
of Metal5 over each macro, so that signals keep the rest of that layer.

The ring is joined to every pad on the west and east sides over the pad on
TopMetal2. Two further kinds of connection are drawn by the flow, because
pdngen makes neither. Each VDD pad gets a TopMetal2 strap from its own
TopMetal2 pin straight to the outer ring. Each VSS pad of the north and south
sides gets a TopMetal1 strap from its inner rail, under the VDD ring, to the
inner ring, with a TopVia2 array where the two meet. Every strap is 20 um wide,
centred in the room that the straps of the other rail leave, and covers the
grid straps of its own net that it meets. TopMetal1 and TopMetal2 need slits
beyond 30 um of width (Slt.c), and no merged shape of a strap reaches that.
Where a grid strap meets the ring under a pad strap, pdngen has already placed
a TopVia2 array, so the pad strap's array leaves out every cut that would come
within the cut spacing (1.06 um) of it. The stage stops if any core supply pad
is left without a strap of its own.

The widths are set by current density, and the pitches by drop. The limits are
60% of the technology LEF's DC limits, at 1.25 times the peak workload's
power, which gives about 95 mA a rail and 16 mA a core pad.

.. list-table::
   :header-rows: 1

   * - Element
     - Current
     - Allowed at 60%
   * - ring segment, 10 um
     - at most 48 mA (three pads of one rail)
     - 90 mA (TopMetal1), 96 mA (TopMetal2)
   * - TopMetal1 strap, 6 um
     - about 6 mA (a 100 um band of the core)
     - 54 mA
   * - pad strap, 20 um
     - 16 mA
     - 180 mA (TopMetal1), 192 mA (TopMetal2)
   * - Metal5 macro strap, 4 um
     - 4.8 mA a macro, fed from about six TopMetal1 straps
     - 4.8 mA
   * - Metal1 rail between two TopMetal1 straps
     - about 0.01 mA
     - 0.26 mA

The drop across the mesh is estimated as that of a square sheet fed along its
edge and loaded evenly, 0.0737 times the current times the sheet resistance.
The TopMetal2 straps give 0.0145 ohm per square over 6 um in every 100 um
(0.24 ohm), the TopMetal1 straps 0.021 ohm per square likewise (0.35 ohm), and
their geometric mean is 0.29 ohm. At 95 mA the mesh drops about 2.0 mV at the
centre, and the Metal1 rails and their via stacks add less than 0.3 mV. Both
are small against the 19 mV (1.6%) allowed at the workload's power, which
leaves the margin to the ring, the pad connections and the crowding of the
macro current in the west column. These figures are estimates. The static drop
and the current density of every segment are judged by the sign-off analysis
on the routed design.

Routing layers
--------------

Signals are routed on Metal2 to Metal5, with Metal1 left to the cells' own
pins, and the database records Metal5 as the top routing layer. The grid uses
Metal5 (over the macros only), TopMetal1 and TopMetal2.

Fill
----

The GDS stage draws fill after the seal ring. The kit's density rules count
each layer in windows of 800 um that step by 400 um from the die's lower left
corner, with a last row and column flush with the upper and right edges, so
the windows start at 0, 400, 800, 1,200 and 1,514 um on the 2,314 um die.
Every window must hold at least 25% of Activ and of each of Metal1 to Metal5,
and the whole die 35% of Activ and 15% of GatPoly. The keep-out takes up to
22.8% of a window (145,710 um2 of 640,000 um2), so the rest of such a window
must reach 32.4%, and 36.0% of Activ and 15.4% of GatPoly must lie outside it
on the whole die.

The filler cells of the rows already carry Activ and GatPoly, so the rows hold
no room for more. The flow therefore draws Activ and GatPoly fill in tiles of
5 um in the ring between the core and the pads and in the pad frame between
the seal ring and the bond pads. A tile holds an Activ block of 4.5 by 3.84 um
crossed by two GatPoly bars of 1.6 by 4.2 um, which is 69% Activ and 54%
GatPoly. Tiles keep 1.1 um from every cell outline and 5 um from the seal
ring. Within 12 um of a bond pad only the GatPoly bars are drawn, because
Activ keeps 11.2 um from a pad.

Metal1 to Metal4 are filled over the rows by the flow as well. The kit's metal
fill places whole squares on a fixed grid and finds little room between the
routes, so it left Metal2 to Metal4 near 12% in the rows. The flow cuts the
free space of each layer, 0.42 um from its shapes, with a grid of 3 um squares
at a pitch of 3.6 um and keeps every piece at least 1 um wide, which adds 15%
to 26% in the rows. The kit's fill then covers Metal5, the two top metals and
what is left of the lower layers. Fill stays out of the macros, the pads and
the keep-out.

The table gives the worst windows of the run 006 database before the change
and of the same database with the new pad straps and this fill after it, as
the kit's density deck and the same window count report them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Window (lower left, um)
     - Keep-out share
     - Needed outside the keep-out
     - Before
     - After
   * - AFil.g2, Activ
     - 1,514, 400
     - 22.4%
     - 32.2%
     - 22.00%
     - 27.08%
   * - AFil.g2, Activ
     - 1,514, 0
     - 22.8%
     - 32.4%
     - 22.51%
     - 32.20%
   * - AFil.g, Activ, whole die
     - \-
     - 2.7%
     - 36.0%
     - 32.84%
     - 39.73%
   * - GFil.g, GatPoly, whole die
     - \-
     - 2.7%
     - 15.4%
     - 10.88%
     - 18.05%
   * - M1Fil.h
     - 1,200, 400
     - 22.4%
     - 32.2%
     - 21.29%
     - 35.01%
   * - M2Fil.h
     - 800, 400
     - 3.6%
     - 25.9%
     - 15.82%
     - 35.26%
   * - M3Fil.h
     - 1,200, 400
     - 22.4%
     - 32.2%
     - 16.98%
     - 32.38%
   * - M4Fil.h
     - 1,200, 400
     - 22.4%
     - 32.2%
     - 16.00%
     - 37.71%

Metal2 to Metal4 also failed in windows that hold no part of the keep-out
(Metal2 16.67% at 800, 800), so the cause there was the fill pattern and not
the keep-out. After the fill the lowest metal window is Metal2 at 1,200, 400
with 32.23%. The densest window holds 59.5% of Metal4 against the 75% maximum,
and the die 54.37% of Metal4 against the 60% maximum. Metal5 is unchanged, and
its worst window (1,200, 400) holds 25.82%, which is the thinnest margin left.

Scan replacement
----------------

Every flip-flop becomes its scan twin after the floorplan and before the power
grid, because ``scan_replace`` crashes on a flip-flop whose supply pins are
already on a net, which is the case once the grid is built. The stage lets go
of the supply pins of the flip-flops, replaces them and joins the pins again.
The chains are stitched after global placement. Until then the scan inputs of
the flip-flops (SCD and SCE) are open, and they are the only endpoints that the
constraint check lets through.

Flow stages
-----------

Synthesis runs through ORFS, and the later stages are the project's own
OpenROAD scripts in ``flow/``, each saving its database. Every stage runs on 8
threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Stops on
   * - ``synth``
     - ``build/flow/synth.v``
     - an elaboration or mapping error
   * - ``floorplan``
     - ``build/flow/floorplan.odb``
     - a constraint that matches nothing, an unconstrained endpoint, an
       unclocked register, a macro outside the core, off grid or overlapping
       another, an unconnected supply pin
   * - ``scan``
     - ``build/flow/scan.odb``
     - a flip-flop left without its scan twin
   * - ``pdn``
     - ``build/flow/pdn.odb``
     - an unconnected shape or instance on VDD or VSS, a core supply pad
       without its own strap
   * - ``place``
     - ``build/flow/place.odb``
     - the constraint checks again, an illegal placement, an illegal macro, an
       unconnected supply pin

The clock tree, routing and finishing stages that follow are described in
Kanpur-SF back end.

``make floorplan-check`` holds the placed design to this document: the
utilization, the core shape, the keep-out (no cell, no row, a placement
blockage, obstructions from Metal1 to TopMetal2 and no grid shape), the side
and order of every pad, the port shapes, the side, orientation and channel of
every macro, the routing layers in the database and in the flow, and the scan
flip-flops. ``make floorplan-check-case`` runs the same check on a copy in
which bank 2 is turned away from its channel and one cell is moved into the
keep-out, and passes only if the check fails there.

Limitations
-----------

The drop and current figures above are estimates from the planned power. The
measured drop and current density are in the run records and the README.
