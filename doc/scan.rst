Kanpur-SF scan
==============

Every flip-flop of the core and bus clock domains of ``kanpur_sf`` is a scan
flip-flop (``sg13g2_sdfrbpq_1``) on one of four chains. The chains enter on the
``bus_a[8:5]`` pads and leave on the ``snp_en[3:0]`` pads, and they shift on
``core_clk`` at 20 MHz while scan mode is on. Scan mode is entered through the
SPI port as the Kanpur-SF specification describes under Test control. The
flip-flops are replaced before the power grid, and the chains are stitched
after placement by ``flow/scan_chains.tcl``, which orders them by location.

Chains
------

Each chain starts in the bus clock domain, passes one lockup latch and ends in
the core domain. The figures below are those of the chain list of run 018
(release 1.4), which the scan shift simulation follows on the final database.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan input
     - Scan output
     - Flip-flops
     - ``bus_clk`` flip-flops
     - ``core_clk`` flip-flops
     - Lockup latch
   * - 0
     - ``bus_a[5]``
     - ``snp_en[0]``
     - 1,398
     - 191
     - 1,207
     - ``scan_lockup_0``
   * - 1
     - ``bus_a[6]``
     - ``snp_en[1]``
     - 1,398
     - 190
     - 1,208
     - ``scan_lockup_1``
   * - 2
     - ``bus_a[7]``
     - ``snp_en[2]``
     - 1,398
     - 190
     - 1,208
     - ``scan_lockup_2``
   * - 3
     - ``bus_a[8]``
     - ``snp_en[3]``
     - 1,398
     - 190
     - 1,208
     - ``scan_lockup_3``

The four chains hold 5,592 of the 5,646 scan flip-flops. The other 54 are the
``spi_sck`` flip-flops described below.

The stage writes the order of the chains to ``build/scan/chains.txt``. This
list is the chain description for the tester and for the shift simulation. A
line ``chain N in PORT out PORT length L`` opens each chain, followed by one
line per cell from the scan input on, ``flop NAME`` or ``lockup NAME``. The
length L counts the flip-flops and not the latch.

Flip-flops off the chains
~~~~~~~~~~~~~~~~~~~~~~~~~

The 54 flip-flops clocked by ``spi_sck`` stay off the chains. They are the
test controls in ``sf_test_ctrl`` and the SPI shift logic, which is the test
access port. They must hold ``scan_mode`` and the other test bits while the
chains shift, and a chain through them would overwrite the scan-mode bit in
the first shift cycle. They keep the scan cell that placement sized and
placed, with SCE and SCD tied low by a tie cell each (``scan_tie_*``). No
cell then changes its footprint after placement, and the checks that count
scan flip-flops in the flow hold without an exception. The cost is 54 tie
cells and 14.5 um2 for each of these flip-flops.

Scan mode
---------

Scan mode needs ``test_mode`` high and the ``scan_mode`` bit of the ``TEST``
register set. It takes the bus clock root from ``core_clk`` through the clock
mux, opens the clock gates through their SCE inputs, takes the domain resets
from ``rst_n`` past their synchronizers and switches the ``snp_en`` pads to the
chain ends. The tester enters it as follows:

#. ``test_mode`` high, ``scan_en`` low, ``spi_cs_n`` high;
#. ``rst_n`` low for at least two ``bus_clk`` periods with the clocks running,
   then high while ``spi_cs_n`` is high;
#. an SPI write of 0x00000002 to ``TEST`` (0x40), whose status byte must read
   0x01, and a read of ``TEST`` that returns 0x00000002;
#. ``bus_clk`` may then stop, and ``scan_en`` goes high for shift.

During shift ``rst_n`` stays high and ``spi_sck`` stays low. The inputs change
10 to 20 ns after the rising edge of the scan clock, and the outputs are
strobed 10 ns before the next rising edge.

Stitching
---------

Location order
~~~~~~~~~~~~~~

The flip-flops of each domain are sorted along a serpentine over horizontal
stripes, running east in one stripe and west in the next, from the north edge
of the core down. With N flip-flops spread over a core of side W and stripes
of height h, the stitched length is about N h / 3 within the stripes plus
W / h stripe crossings of length W. This is least for h = W sqrt(3 / N).
With W = 1,493 um and N = 4,807 that gives 37 um, and the stage uses 40 um.
At the best height the estimate is 2 W sqrt(N / 3) = 120 mm, and the
stitched length came out at 105 mm, because the flip-flops cluster in the bank
channels and around the lookup control.

Each domain's order is cut into four pieces of equal length, and chain k
takes bus piece k followed by core piece k. A chain starts in the bus domain
because its scan input is a bus pad, and the path from the pad to the first
flip-flop then stays within ``bus_clk`` in the functional mode. Its end
reaches the ``snp_en`` pad only through the scan-out mux, whose select is held
low outside scan mode, and no functional path leaves the chain end either.

A synchronizer's first stage is stitched straight into its own second stage,
which already takes its output. No chain can then end on a first stage, and a
first stage drives nothing but its second stage, as the crossing check
requires. Where a pair would straddle a cut, it stays whole, and the lengths
then differ by one at most.

Lockup latches
~~~~~~~~~~~~~~

In shift both clock trees carry ``core_clk``, but they are built separately
and their insertion delays differ. Between the last bus flip-flop and the
first core flip-flop of each chain an ``sg13g2_dllrq_1`` latch, with
``RESET_B`` tied high, is clocked by the clock of the last bus flip-flop and
is open while that clock is low. The bit launched at a rising edge reaches
the core tree at the next falling edge and is captured at the following
rising edge, which leaves half a scan period (25 ns) on each side against the
skew.

An AND gate (``scan_lockup_gate_*``) with ``scan_mode`` follows each latch.
Outside scan mode the two trees are the asynchronous ``bus_clk`` and
``core_clk``, and the gate, held at 0 by the case analysis of the functional
constraints, removes that path from the functional and BIST modes. They then
need no exception for it, and the crossing check finds no crossing on the
chains.

Scan-out muxes
~~~~~~~~~~~~~~

The RTL ties ``scan_out`` low, and synthesis reduces each ``snp_en`` mux to an
``sg13g2_nor2b_1`` whose inputs are ``scan_mode`` and the functional answer.
The stage finds that gate by query, from the ``snp_en`` pad back through
buffers, checks that one input is ``scan_mode``, and puts an
``sg13g2_mux2_1`` (``scan_out_mux_*``) in its place with the chain end on A1.
With ``scan_mode`` low the function is unchanged.

Cells added
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``sg13g2_tielo``
     - 54
     - SCE and SCD of the ``spi_sck`` flip-flops
   * - ``sg13g2_dllrq_1``, ``sg13g2_tiehi``, ``sg13g2_and2_1``
     - 4 each
     - lockup latch, its reset tie and its gate
   * - ``sg13g2_mux2_1``
     - 4
     - scan-out muxes, in place of four ``sg13g2_nor2b_1``
   * - buffers
     - 898
     - 851 in the ``scan_en`` tree to 4,807 SCE pins at a fanout of 8, the
       rest on long scan nets

The functional constraints hold ``scan_en`` at 0, and ``repair_design`` leaves
a constant net alone. The stage therefore lifts that case while it builds the
``scan_en`` tree. The stage adds 7,300 um2 of cells (0.6%).

Timing
------

The kit's scan flip-flops have no condition on their SCD checks. Each chain
step is therefore also timed in the functional mode at its domain's period, and
the flow repairs its hold with the functional paths. The shift mode times the
chains on the 50 ns scan clock, with both trees as ``core_clk`` and the lockup
latches as latches.

.. list-table:: Slack before and after stitching, ideal clocks and placement parasitics
   :header-rows: 1

   * - Mode
     - Item
     - Before
     - After
   * - ``func``
     - worst setup slack
     - -1.49 ns
     - -1.59 ns
   * - ``func``
     - total negative setup slack
     - -870 ns
     - -956 ns
   * - ``shift``
     - worst setup slack at an SCD pin
     -
     - 21.57 ns
   * - ``shift``
     - worst hold slack at an SCD pin
     -
     - 0.17 ns

The hold exceptions from the tenure and response FIFO words (``set_false_path
-hold -from`` the words) must name the clock that reads them. Otherwise they
also cover the 440 chain steps out of those words, whose hold is then neither
checked nor repaired. At present they name no clock in the ``func`` and
``shift`` constraints, and the early sign-off run reports them as false paths
inside one clock.

Shift simulation
----------------

``make scan-shift`` writes the netlist of the stitched database, builds it
with Verilator and shifts a pattern through all four chains. The cells are the
kit's, as Yosys reads them from its typical Liberty files, and the SRAMs use
the kit's functional model. The kit's clock gate (``sg13g2_slgcp_1``) is
described in Liberty by a state table, which Yosys does not read, so
``tests/scan_shift/sg13g2_slgcp_1.v`` models it. The testbench enters scan
mode as the tester does, through the ``TEST`` register, and checks the SPI
status and read-back. It then drives a different 16-bit LFSR stream into each
chain for L + 256 cycles, L being the longest chain, and requires that each
chain returns its own stream, delayed by the length in the chain list, for 256
bits. Because each chain has its own stream, a chain that takes the
tail of another is caught even where the lengths agree.

``SCAN_DB`` selects the database, the final one (``build/flow/final.odb``)
by default, with the hold cells that the tree and routing stages put on the
scan paths. ``SCAN_DB=build/flow/chains.odb`` runs it on the stitched
database before the tree.

``make scan-shift-case`` runs the same simulation on a copy written by
``tests/cases/swapped_scan_inputs.tcl``, in which the scan inputs of the
hundredth flip-flops of chains 1 and 2 are swapped. The two chains keep their
lengths and exchange their tails. The target fails if the simulation passes.

.. list-table:: Results on the final database (run 006)
   :header-rows: 1

   * - Netlist
     - Result
     - Build
     - Run
   * - final
     - ``SCAN SHIFT PASS``, 256 bits through each chain in 1,654 cycles
     - 160 s on one CPU
     - 0.2 s
   * - two scan inputs swapped
     - ``SCAN SHIFT FAIL``, chains 1 and 2 mismatch from cycle 1,397, chains
       0 and 3 pass
     - 161 s on one CPU
     - 0.3 s

The 1,654 cycles are the 1,398 flip-flops of the longest chain plus the
256-bit window, because the lockup latch passes its bit on within the scan
period in which it was launched.
Run 014 gave the same results on the final databases of both releases.

The simulation has no delays. It proves the connection and order of the
chains and the entry into scan mode, not the shift timing, which the shift mode
of the sign-off timing covers. Capture is not simulated.

Flow targets
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes
     - Time
   * - ``chains``
     - ``build/flow/place.odb``
     - ``build/flow/chains.odb``, ``build/scan/chains.txt``,
       ``build/flow/logs/chains.log``
     - 30 s on 4 threads
   * - ``scan-shift``
     - ``SCAN_DB``, ``build/scan/chains.txt``
     - ``build/scan/scan_shift.log``
     - 55 s
   * - ``scan-shift-case``
     - ``SCAN_DB``, ``build/scan/chains.txt``
     - ``build/scan/swapped_shift.log``
     - 65 s

The clock tree stage must read ``build/flow/chains.odb``. The stage stops on
a clock net that it cannot trace to the ``core_clk`` pad, the ``spi_sck`` pad
or the bus clock mux, on a first stage without a second stage, on an
``snp_en`` pad that no ``scan_mode`` gate drives, and on any scan input left
open.

Sign-off configuration
----------------------

``[[inserted]]`` holds ``scan_en`` and ``test_mode`` at 0 for the equivalence
checks, and names ``scan_en`` as a port that the flow rewires. The ``bus_a``
and ``snp_en`` pads keep their function with ``test_mode`` low and are compared
like the other ports. An ``[[allow]]`` entry names the four lockup latches
(``scan_lockup_0`` to ``scan_lockup_3``) for the structure check.

In the gate-level simulation the testbench drives ``test_mode`` and ``scan_en``
itself. ``scan_en`` stays low, and the ``test=registers`` run enters scan mode
once. The ``snp_en`` pads then show the chain ends of the final netlist and
the tied-low scan outputs of the RTL and the synthesized netlist. The
testbench does not compare ``snp_en`` while scan mode is on, as the Kanpur-SF
specification states under Modes, and compares the response pads as usual.
