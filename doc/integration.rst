Kanpur-SF integration notes
===========================

Kanpur-SF is delivered as one flat, sealed and filled layout of ``kanpur_sf``,
2,314 um square, with its own ring of 80 pads and an empty square in the
southeast corner of the core for the total-dose monitor that is added at
assembly. These notes give what a board, package or assembly needs beyond the
Kanpur-SF specification, interface and floorplan documents. The figures come
from the final database of run 018 (``build/flow/final.odb``, release 1.4)
and from the views written from it, unless a table names another run. That
database is signed off (SIGNOFF PASS, runs/018).

Views
-----

``make views`` writes every view into ``build/flow/views/`` from
``build/flow/final.odb`` and ``build/flow/final.gds``. The rule is in
``flow/views.mk`` and the scripts are ``flow/views.tcl`` (netlists and
abstract), ``flow/views_corner.tcl`` (parasitics and timing model, one
OpenROAD session per corner), ``flow/pinout.tcl`` (pad list),
``flow/views_check.tcl`` and ``flow/views_read.py`` (reading back). The folder
can be moved with ``VIEWS_DIR``.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/flow/views/``
     - Corner or mode
     - Made by
   * - layout
     - ``kanpur_sf.gds``
     - all
     - copy of ``final.gds``, which sign-off judges: seal ring, Activ and
       GatPoly fill, the kit's metal fill
   * - LVS netlist
     - ``kanpur_sf.cdl``
     - all
     - ``write_cdl`` with the kit's CDL of the standard cells, the I/O cells
       and both SRAM macros, with supplies, fillers and corner cells; the bond
       pad is an empty subcircuit with its one pin
   * - Verilog netlist with supplies
     - ``kanpur_sf_pwr.v``
     - all
     - ``write_verilog -include_pwr_gnd``, without ``sg13g2_fill_*`` cells
   * - Verilog netlist
     - ``kanpur_sf.v``
     - all
     - ``write_verilog``, without ``sg13g2_fill_*`` cells
   * - abstract
     - ``kanpur_sf.lef``
     - all
     - ``write_abstract_lef``: outline, the 60 signal ports on Metal5, the four
       supply ports on TopMetal2, obstructions on Metal1 to TopMetal2
   * - timing model, slow
     - ``kanpur_sf_slow.lib``
     - ``func``, slow (1.08 V, 125 C)
     - ``write_timing_model`` with the slow Liberty alone, propagated clocks,
       ``kanpur_sf_slow.spef`` and the functional constraints without their
       driving cell
   * - timing model, fast
     - ``kanpur_sf_fast.lib``
     - ``func``, fast (1.32 V, -40 C)
     - the same with the fast Liberty and ``kanpur_sf_fast.spef``
   * - parasitics, slow
     - ``kanpur_sf_slow.spef``
     - slow, maximum capacitance
     - ``extract_parasitics`` (OpenRCX) with the kit's
       ``IHP_rcx_patterns.rules``, model index 0, capacitance times 1.12
   * - parasitics, fast
     - ``kanpur_sf_fast.spef``
     - fast, minimum capacitance
     - the same, capacitance times 0.88
   * - constraints
     - ``kanpur_sf_func.sdc``, ``kanpur_sf_shift.sdc``, ``kanpur_sf_bist.sdc``
     - ``func``, ``shift``, ``bist``
     - copies of the files in ``constraints/`` that sign-off reads; the
       ``bist`` file sources ``kanpur_sf_func.sdc`` from its own folder
   * - pad list
     - ``kanpur_sf_pinout.csv``
     - all
     - ``flow/pinout.tcl``; ``make pinout`` writes the same table to
       ``doc/pinout.csv``

The timing model is written from ``kanpur_sf_func_model.sdc``, the functional
constraints less ``set_driving_cell``, which ``make views`` writes beside the
views. With the driving cell in place, ``write_timing_model`` would count the
board driver into every input arc. Each corner has its own session, because
with both corners loaded a model written for the fast corner takes the slow
delays. The same holds for extraction, which annotates nothing when two
timing corners are defined.

The kit's OpenRCX rules hold one nominal model (``DensityRate 1`` with model
0 alone), so index 0 is the only choice and the rules have no maximum or
minimum model. The nominal extraction of run 006 gives 563.9 pF of wire, as
sign-off's typical corner does, and sign-off's slow and fast corners read
631.5 and 496.2 pF, exactly 1.12 and 0.88 times as much. The views therefore
scale the extracted capacitance by these factors (``adjust_rc``) and keep the
resistance nominal, which reproduces sign-off's wire capacitance and slack at
both corners (see below). The files ``ihp-sg13g2.max.magic.rules`` and
``ihp-sg13g2.min.magic.rules`` in the same folder of the kit are not used. A
trial extraction of the slow corner with the first gave 3.2 times the nominal
wire capacitance (1,853 pF against 564 pF) and a worst setup slack of
-25.1 ns.

The timing models have one cell, ``kanpur_sf``, with setup and hold arcs at
the inputs, clock-to-output arcs in tables from 1 to 15 pF of load, and the
insertion delay of each clock (``min_clock_tree_path`` and
``max_clock_tree_path``). The supply ports appear as plain input pins without
timing. Paths inside the chip are not modelled, so the models say nothing
about its internal slack.

Reading back
~~~~~~~~~~~~

Every view is read back by the tool that takes it, and the target fails and
deletes the view when the reading fails. ``make views-case`` runs each reader
on a spoiled copy of its view in ``build/flow/views/spoiled/`` and fails if
any of them passes.

.. list-table::
   :header-rows: 1

   * - View
     - Reader
     - Checked
     - Result on run 018
     - Spoiled copy, which fails
   * - ``kanpur_sf.gds``
     - KLayout
     - one top cell ``kanpur_sf``; layers over the keep-out listed
     - 313 cells, 60 layers, extent 0 to 2,314 um
     - file cut at 50 MB
   * - ``kanpur_sf.cdl``
     - KLayout SPICE reader
     - circuit ``kanpur_sf`` with nets VDD, VSS, IOVDD and IOVSS
     - 64 pins, 114,997 instances
     - top circuit renamed
   * - ``kanpur_sf.v``
     - OpenROAD, with the cell LEFs and the slow Liberty
     - links as ``kanpur_sf``
     - 42,140 instances, 38,916 nets, 60 ports
     - one buffer given an unknown cell
   * - ``kanpur_sf_pwr.v``
     - OpenROAD, as above
     - links, and every supply pin that a cell's LEF declares is on one of
       the four supply nets
     - 64 ports, supply pins of all 42,140 instances connected
     - one ``VDD`` pin left open
   * - ``kanpur_sf.lef``
     - OpenROAD, with the technology LEF
     - macro ``kanpur_sf``, every pin with a shape, four supply pins,
       obstructions
     - 2,314 x 2,314 um, 60 signal pins
     - ``VDD`` pin removed
   * - ``kanpur_sf_slow.lib``, ``kanpur_sf_fast.lib``
     - OpenSTA, with the abstract
     - cell ``kanpur_sf`` with exactly the abstract's pins
     - 69 pins and buses at each corner
     - pin ``rdy`` renamed
   * - ``kanpur_sf_slow.spef``, ``kanpur_sf_fast.spef``
     - OpenSTA, on ``kanpur_sf.v``
     - every driver with a load annotated
     - 656 drivers without wires, all pad nets (joined by abutment) or
       without a load
     - every 50th net removed
   * - ``kanpur_sf_func.sdc``, ``kanpur_sf_shift.sdc``,
       ``kanpur_sf_bist.sdc``
     - OpenSTA, on ``kanpur_sf.v``
     - read without error and without an object that matches nothing
     - all three read
     - a load on a port that does not exist

.. list-table:: Slack in ``func`` in the session that writes each model, against sign-off on the same database (run 006)
   :header-rows: 1

   * - Corner
     - Wire capacitance
     - Worst setup slack, views
     - Worst setup slack, sign-off
     - Worst hold slack, views
     - Worst hold slack, sign-off
   * - slow
     - 631.5 pF
     - -3.68 ns
     - -3.680 ns
     - +0.21 ns
     - +0.206 ns
   * - fast
     - 496.2 pF
     - +3.46 ns
     - +3.457 ns
     - +0.04 ns
     - +0.043 ns

With the nominal wires of the rules alone, the slow corner read -2.76 ns of
setup slack and the fast corner +0.03 ns of hold slack.

Die and pad ring
----------------

The die origin is its lower left corner. All figures are in um.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - die
     - 0 to 2,314 in x and y
   * - core
     - 393.12 to 1,920.00 in x, 393.12 to 1,920.24 in y
   * - seal ring
     - 25.0 to 36.4 from the die edge
   * - bond pads (``bondpad_70x70``)
     - 70 x 70, from 70 to 140 from the die edge, centres 105 from the edge
   * - I/O cells
     - 80 x 180, from 140 to 320 from the die edge, with 180 x 180 corner
       cells
   * - pad pitch
     - 20 pads a side in slots of 83.7, so bond pad centres lie 83 or 84
       apart on the 1 um grid, from 361 to 1,952 along each side
   * - ports in the abstract
     - the outer 70 x 3 strip of each I/O cell, 140 from the die edge, on
       Metal5 for signals and on TopMetal2 for supplies

Pads are numbered from 1 at the north end of the west side, counterclockwise,
so that 1 to 20 run down the west side, 21 to 40 along the south side from
the west, 41 to 60 up the east side and 61 to 80 along the north side from
the east. The pad list in ``doc/pinout.csv`` gives each pad's number, side,
slot (as the Kanpur-SF floorplan counts them), signal, direction, cell, drive
and bond pad centre. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA`` (16 mA). There are no bidirectional pads.

.. list-table:: Supply pads
   :header-rows: 1

   * - Rail
     - Pad cell
     - Pads
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 5, 21, 27, 37, 44, 75
   * - VSS
     - ``sg13g2_IOPadVss``
     - 17, 22, 28, 38, 43, 64
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 11, 23, 39, 42
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 36, 40, 41, 69

Keep-out for the dose monitor
-----------------------------

The keep-out is the southeast square of the core, a quarter of the core's
width on a side. The flow records it in ``build/flow/keepout.txt``, and the
placement blockage and the routing obstructions are drawn slightly larger,
on the nearest row and track positions.

.. list-table::
   :header-rows: 1

   * - Item
     - Lower left (um)
     - Upper right (um)
     - Side (um)
   * - keep-out, as recorded
     - 1,538.28, 393.12
     - 1,920.00, 774.84
     - 381.72
   * - placement blockage and obstructions, Metal1 to TopMetal2
     - 1,538.22, 393.12
     - 1,920.00, 774.90
     - 381.78

No cell, wire, grid strap or fill of the chip lies in the square. The GDS
carries the kit's no-fill markers over the whole square (Activ.nofill 1/23,
GatPoly.nofill 5/23 and NoMetFiller 160/0), besides the die's own prBoundary
(189/4) and EdgeSeal.boundary (39/4), which cover the whole die. Only the row
of standard cells along its north edge reaches into it, by less than 0.4 um.

.. list-table:: Shapes of the cell row north of the keep-out that reach into it
   :header-rows: 1

   * - Layer
     - Lowest edge (um)
     - Depth into the square (um)
   * - NWell (31/0)
     - 774.51
     - 0.33
   * - Metal1 (8/0 and pin 8/2)
     - 774.68
     - 0.16
   * - Activ (1/0)
     - 774.75
     - 0.09
   * - Cont (6/0)
     - 774.82
     - 0.02

The monitor can therefore use every layer of the kit inside the square, keeping the kit's spacings to that row and to the supply metal around
it. The core ring runs outside the core and passes the square on its south and
east sides, and the grid is cut back at its west and north edges.

.. list-table:: Supply metal around the keep-out
   :header-rows: 1

   * - Side
     - Net
     - Layer
     - Position (um)
   * - south
     - VSS, inner ring, 10 wide
     - TopMetal2
     - y 378.12 to 388.12
   * - south
     - VDD, outer ring, 10 wide
     - TopMetal2
     - y 363.12 to 373.12
   * - east
     - VSS, inner ring, 10 wide
     - TopMetal1
     - x 1,925.00 to 1,935.00
   * - east
     - VDD, outer ring, 10 wide
     - TopMetal1
     - x 1,940.00 to 1,950.00
   * - west
     - VSS strap to the ring, 6 wide
     - TopMetal1
     - x 1,530.12 to 1,536.12
   * - west
     - VSS straps ending at x 1,536.12, 6 wide
     - TopMetal2
     - y from 430.12, 530.12, 630.12 and 730.12
   * - north
     - VDD straps starting at y 781.83, 6 wide
     - TopMetal1
     - x from 1,546.12, 1,646.12, 1,746.12 and 1,846.12
   * - north
     - VSS straps starting at y 778.05, 6 wide
     - TopMetal1
     - x from 1,630.12, 1,730.12 and 1,830.12

The abstract keeps the database's obstructions, so it shows the square as
blocked on Metal1 to TopMetal2. The monitor is merged into the GDS, and the
LVS netlist and the Verilog netlists have no port for it.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Rail
     - Use
     - Nominal
     - Slow and fast corners
   * - VDD, VSS
     - core logic, SRAM macros, the core side of the I/O cells
     - 1.2 V
     - 1.08 V, 1.32 V
   * - IOVDD, IOVSS
     - pad drivers and input stages
     - 3.3 V
     - 3.0 V, 3.6 V

Every supply pad must be bonded. The six pads of each core rail feed the core
ring, the VDD pads through TopMetal2 straps to the outer ring and the VSS pads
to the inner ring, as the Kanpur-SF floorplan describes. The I/O rails run
through the abutted I/O cells, fillers and corner cells of the pad ring.

.. list-table:: Static IR drop and electromigration
   :header-rows: 1

   * - Figure
     - Limit or plan
     - Result
   * - core power at the workload
     - about 91 mW, 76 mA a rail (estimate)
     - 77.2 mW (run 018)
   * - static IR drop, VDD, at the workload
     - 1.6% (19 mV)
     - 0.42% (5.06 mV) at (1030.32, 865.11) (run 018)
   * - static IR drop, VSS, at the workload
     - 1.6% (19 mV)
     - 0.64% (7.73 mV) at (709.68, 1731.24) (run 018)
   * - current in a core supply pad, 20 um strap
     - 16 mA (estimate)
     - 13 to 16 mA at 1.25 times the workload, against 180 mA allowed (run 012)
   * - highest current density, grid segment, 1.25 times the workload
     - 60% of the technology LEF's DC limit
     - 49.7%, Metal1 rail (run 018)
   * - highest current density, via, 1.25 times the workload
     - 60% of the technology LEF's DC limit
     - 11.5%, TopVia2 (run 018)

A cut layer's limit is read per cut, as the SG13G2 Process Specification
gives it under Maximum Current Densities. The LEF format defines the value
per square micron of cut area, and read that way Via1 to Via4 would stand at
about 95% of the limit.

Board loads and timing at the pins
----------------------------------

The constraints assume the board below. Every budget counts from the rising
edge of its clock at the chip's pin, and every output drives 10 pF. The
constraints drive every input with ``sg13g2_buf_4``. The timing models are
written without that driver, so a board model adds its own.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Board side
     - Chip at its pins, slow corner
     - Chip at its pins, fast corner
   * - bus inputs (``bus_a``, ``bus_ap``, ``bus_tt``, ``bus_mid``,
       ``bus_way``, ``bus_ts_n``, ``bus_gbl_n``)
     - ``bus_clk``, 20 ns
     - valid 9 ns after the edge, held 2 ns after the next one
     - setup at most 4.32 ns, hold at most 1.23 ns
     - setup at most 1.55 ns, hold at most 0.53 ns
   * - ``snp_en[3:0]``, ``rsp_shd_n``, ``rsp_mod_n``, ``rsp_rty_n``
     - ``bus_clk``
     - 10 pF, valid by 12 ns, held 2 ns
     - 6.43 to 7.23 ns into 10 pF
     - 2.49 to 3.01 ns into 10 pF
   * - ``spi_cs_n``, ``spi_mosi``
     - ``spi_sck``, 50 ns
     - driven at most 25 ns after the edge
     - setup at most 2.90 ns, no hold
     - setup at most 1.09 ns, no hold
   * - ``spi_miso``
     - ``spi_sck``
     - 10 pF, read 22 ns before the next edge
     - 5.18 to 5.61 ns into 10 pF
     - 1.98 to 2.37 ns into 10 pF
   * - ``rdy``, ``irq_n``
     - ``core_clk``, 7.5 ns
     - 10 pF, levels that the board synchronizes
     - 5.31 to 5.75 ns into 10 pF
     - 2.08 to 2.48 ns into 10 pF
   * - ``rst_n``, ``test_mode``, ``scan_en``
     - none
     - asynchronous or static; ``scan_en`` low outside test
     -
     -

The chip's figures are the setup and hold arcs and the clock-to-output arcs
of the timing models, over all pins of a row, rising and falling, at the
clock edge of the pin. The models include the clock insertion delay, which at
the slow corner is 1.73 to 2.35 ns for ``bus_clk`` and up to 3.41 ns for
``core_clk``. The Liberty of the 16 mA pad limits its outside pin to about
2 pF, below the 10 pF board load, while its delay tables reach 15 pF. The
output tables of the timing models span the same 1 to 15 pF, and sign-off
holds the board load to that range.

A write frame that reaches bit 40 must run to bit 48 (Kanpur-SF interface,
SPI frame).

In scan shift the tester takes the place of the bus. Inputs change 10 to 20 ns
after the rising edge of the 50 ns scan clock, and outputs are strobed 10 ns
before the next rising edge, as the Kanpur-SF scan document gives.

Clock and reset sequence
------------------------

The Kanpur-SF specification gives the resets and their lengths under Resets.
From the board, start-up runs as follows.

#. Supplies up, ``core_clk`` (133 MHz) and ``bus_clk`` (50 MHz) running,
   ``spi_cs_n`` high and ``spi_sck`` low, ``test_mode`` and ``scan_en`` low.
#. ``rst_n`` low for at least 40 ns (two ``bus_clk`` periods), then high while
   ``spi_cs_n`` is still high.
#. Every answer through the tenth ``bus_clk`` edge after ``rst_n`` rises
   (the eleventh when ``rst_n`` rises at an edge) is retry, and after that
   tenures get the unfiltered answer.
#. The core clears the directory (256 write slots, about 4 us) and raises
   ``rdy``.
#. Software invalidates the eight caches only after every castout announced
   before the clear has been issued, and then sets ``filter_enable`` (bit 0
   of ``CONTROL``, address 0x01) by an SPI write that also sets
   ``filter_set`` (bit 3).

``test_mode`` and ``scan_en`` must stay low in operation. The functional
timing holds ``scan_en`` at 0, and ``test_mode`` only allows scan mode.

Test and BIST entry
-------------------

Memory BIST runs on the functional clocks and needs no test pin. It is
started and ended through the ``TEST`` register (address 0x40), which lives in
the ``spi_sck`` domain.

#. Write 0x00000004 (``bist_run``) to ``TEST``. ``rdy`` falls, and tenures are
   then answered by the bus receiver alone (unfiltered, INVAL retried).
#. Read ``BIST`` (address 0x03) until ``bist_done`` (bit 0) is set. Bit 1 is
   ``bist_pass``, bits 11:2 flag the failing macros (banks 0 to 7, then
   backups 0 and 1) and bits 23:16 give the first failing set.
#. Write 0 to ``TEST``. The directory is cleared again and ``rdy`` rises.
#. Software invalidates the caches only after every castout announced before
   the clear has been issued, and then sets ``filter_enable`` again, with
   ``filter_set`` in the same write.

Scan uses these pads. The chain order is written by the flow into
``build/scan/chains.txt``. The chains hold 1,398 flip-flops and one lockup
latch each, as the Kanpur-SF scan document lists
them, so N bits pass through every chain in 1,398 + N shift cycles.

.. list-table::
   :header-rows: 1

   * - Function
     - Port
     - Pad
   * - scan clock, 20 MHz
     - ``core_clk``
     - 29
   * - scan enable
     - ``scan_en``
     - 25
   * - test mode
     - ``test_mode``
     - 24
   * - reset
     - ``rst_n``
     - 26
   * - ``scan_in[0]`` to ``scan_in[3]``
     - ``bus_a[5]`` to ``bus_a[8]``
     - 70, 71, 72, 73
   * - ``scan_out[0]`` to ``scan_out[3]``
     - ``snp_en[0]`` to ``snp_en[3]``
     - 51, 50, 49, 48
   * - SPI for the entry
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 30, 31, 32, 33

Scan mode is entered with ``test_mode`` high, ``scan_en`` low and ``spi_cs_n``
high: a chip reset as above, an SPI write of 0x00000002 (``scan_mode``) to
``TEST`` whose status byte reads 0x01, and a read of ``TEST`` that returns
0x00000002. ``bus_clk`` may then stop, and ``scan_en`` goes high for shift.
During shift ``rst_n`` stays high and ``spi_sck`` low.

Release 1.1
-----------

Release 1.1 changes two outcomes of the register block. Nothing changes at
the pins.

.. list-table:: Register changes
   :header-rows: 1

   * - Register
     - Release 1.0
     - Release 1.1
   * - ``LOG_STATUS`` (0x08)
     - read only
     - read and write. A write empties the log and its lost count only if
       the written value (all 32 bits) equals ``LOG_STATUS`` in the core
       cycle in which the write takes effect. Any other value changes
       nothing, and the status is normal in both cases.
   * - ``CONTROL`` bit 16
     - ``log_clear``, write 1 to empty the log and clear its lost count
     - reserved, reads 0 and ignores writes
   * - ``CONTROL`` bit 0, ``filter_enable``
     - loaded from the written value
     - A written 0 clears it. A written 1 sets it only with ``filter_set``
       (bit 3, reads 0) in the same write and otherwise leaves it as it is.

Errors of the clearing cycle, and a late response or BIST failure waiting in
its flag, enter the emptied log, and ``LOG0`` then holds the first of them. A late response still clears ``filter_enable`` against a
``CONTROL`` write in the same cycle. Every other register outcome is that of
release 1.0, ``counter_clear`` included.

Software clears the error log as follows:

#. Read ``LOG_STATUS`` and the entries that it counts.
#. Write the value read back to ``LOG_STATUS``.
#. Read ``LOG_STATUS`` and the entries again. A refused clear leaves the
   entries already read in place, with the later errors behind them or in
   the lost count. Handle those and write the new value.

The Kanpur-SF interface gives the rule in full under Registers. Software
written for release 1.0 must change in two places. Its ``log_clear`` writes
now do nothing, and a write of 1 to ``filter_enable`` without ``filter_set``
(for example 0x00000001 in place of 0x00000009) never enables the filter.

Release 1.3
-----------

Release 1.3 adds one status bit to the error log, so that software can tell
whether its clear of the log was refused. Nothing changes at the pins.

.. list-table:: Register changes
   :header-rows: 1

   * - Register
     - Release 1.1 and 1.2
     - Release 1.3
   * - ``LOG_STATUS`` (0x08) bit 4
     - reads 0, compared as 0 by a write
     - ``clear_refused``. A write of ``LOG_STATUS`` that does not empty the
       log sets it, and one that empties the log clears it. Every chip or
       filter reset clears it with the log. A write that returns the error
       status and every other access leave it as it is.
   * - ``LOG_STATUS`` bits 15:5
     - read 0, compared as 0 by a write
     - as in release 1.1

Bit 4 takes part in the comparison like every other bit, so the value that
software read, written back unchanged, is accepted whatever bit 4 reads. The
status byte of the write is that of release 1.1, and every other register
outcome is that of release 1.1. A clear that meets an error in its own core
cycle empties the log, the error enters as ``LOG0`` and bit 4 reads 0.

Software clears the error log as follows:

#. Read ``LOG_STATUS`` and the entries that it counts.
#. Write the value read back to ``LOG_STATUS``, all 32 bits.
#. Read ``LOG_STATUS``. Bit 4 at 0 means that the log was emptied. Bit 4 at 1
   means that the clear was refused, and the entries already read are still
   in place, with the later errors behind them or in the lost count. Handle
   those and write back the value read in this step, with bit 4 set.

Comparing the entries with those read in step 1 stays as a cross-check.
Software written for release 1.1 that writes back the value it read needs no
change. Software that builds the written value from the count and the lost
count, with bit 4 at 0, is refused for as long as bit 4 reads 1, and every
such write sets it again, so that software never empties the log after its
first refused clear.

Release 1.4
-----------

Release 1.4 mends two crossings and is laid out anew, with the function of
release 1.3. The pinout and the ports of the abstract and of the timing
models are those of the earlier releases (``make views`` fails if the pad
list differs from ``doc/pinout.csv``), while the placement, the clock tree,
the scan chains and the timing models are new.

* The filter reset acts from the second or third ``bus_clk`` edge after
  bit 40 of the frame that sets ``soft_reset``, in the core and bus domains
  at once, so ``bus_clk`` must run while ``soft_reset`` is set. An answer due
  before then goes out as the core gave it.
* A write frame that reaches bit 40 runs to bit 48 (Kanpur-SF interface,
  SPI frame).
* The flip-flop of ``clear_refused`` is on a scan chain, and the four chains
  hold 1,398 flip-flops each.

Limitations
-----------

* The design is signed off by the project's sign-off (run 018); the own
  checks listed in the README stand beside it.
* The kit's extraction rules have no maximum or minimum model. The corners'
  wire capacitance is scaled from the nominal model by the factors that
  reproduce sign-off's extraction, and their wire resistance is nominal.
* There is one timing model per corner, for the functional mode. The
  ``shift`` and ``bist`` modes are handed over as constraints only.
* The supply ports are plain input pins in the timing models.
* The abstract shows the keep-out as blocked.
* The LVS netlist has been read back by KLayout's netlist reader only. It has
  not been compared with the GDS by the kit's LVS deck, and sign-off's LVS
  compares the GDS with the database instead.
* The views come from the signed-off database of run 018. Its worst setup
  slack is +0.112 ns at the slow corner, and its worst hold slack +0.045 ns
  at the fast corner.
* With the 1.1 clear, software cannot always tell a refused clear from an
  accepted one followed by new errors, since both are acknowledged with the
  normal status and the count may come out equal. Comparing the entries that
  were read with ``LOG0`` onwards decides it, except where two entries are
  equal.
  Release 1.3 closes this with ``LOG_STATUS`` bit 4.
* In release 1.3 the status byte of the clearing write still does not show
  its outcome, so software needs one more read of ``LOG_STATUS``. Bit 4 gives
  the outcome of the last write of ``LOG_STATUS`` that was carried out, and a
  reset between that write and the read clears it together with the log.
* The same-cycle meeting of a clear with a BIST failure is not tested: no
  pin can make a macro fail its march with the kit's SRAM models.
