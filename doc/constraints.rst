Kanpur-SF timing constraints
============================

Kanpur-SF is timed in three modes, each with its own SDC in ``constraints/``.
The functional mode ``func`` is also the constraint set of the flow. The scan
shift mode ``shift`` times the four chains on the 50 ns scan clock, and the
memory BIST mode ``bist`` runs March C- on the functional clocks. The three
clocks are asynchronous, as the Kanpur-SF specification states under Clocks
and crossings, so every path between them is bounded by an exception rather
than timed as a synchronous path.

Every SDC names only ports, leaf cells and leaf pins, and finds inner objects
by a name pattern that holds whether synthesis keeps a module or flattens it.
The files can be read again after clock tree synthesis. With
``::clock_tree_built`` set, all clocks are propagated.

Clocks
------

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Modes
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``core_clk``
     - port ``core_clk``
     - ``func``, ``bist``
     - 7.5
     - 0.225
     - 0.05
   * - ``core_clk``
     - port ``core_clk`` (scan clock)
     - ``shift``
     - 50
     - 1.5
     - 0.05
   * - ``core_clk_bus_root``
     - output of the bus clock mux, generated from ``core_clk``
     - ``shift``
     - 50
     - 1.5
     - 0.05
   * - ``bus_clk``
     - port ``bus_clk``
     - all
     - 20
     - 0.6
     - 0.05
   * - ``spi_sck``
     - port ``spi_sck``
     - all
     - 50
     - 1.5
     - 0.05

In scan mode the clock mux ``u_core/u_bus_clock_mux`` passes ``core_clk`` to
every bus-side register. That branch is named ``core_clk_bus_root`` so that
its registers are judged against their own tree. ``bus_clk`` keeps its
definition in ``shift`` but reaches no register there.

Mode selection
--------------

Scan mode needs ``test_mode`` high and the scan-mode register of
``sf_test_ctrl`` set. The register output is held by case analysis, since no
port can drive it.

.. list-table::
   :header-rows: 1

   * - Object
     - ``func``, ``bist``
     - ``shift``
   * - ``test_mode``
     - free (asynchronous input)
     - 1
   * - ``u_core/u_test/scan_select`` output
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - bus clock mux arc disabled
     - ``A1`` to ``X`` (``core_clk``)
     - ``A0`` to ``X`` (``bus_clk``)

The mux arc of the deselected clock is disabled as well. OpenSTA's
``check_setup`` traces clocks past case analysis, and without the disabled arc
it reports both clocks on every bus-side register. The ``rst_n`` input is not
held in any mode.

Port budgets
------------

Every budget counts from the clock edge at its own pin, and the clocks are
propagated after the tree is built. The clock insertion delay therefore comes
out of the budget, as the interface requires. Every input, the clock inputs
included, is driven by ``sg13g2_buf_4``, and every output drives 10 pF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Clock
     - Delay (ns)
     - Source of the figure
   * - bus inputs (``bus_a``, ``bus_ap``, ``bus_tt``, ``bus_mid``,
       ``bus_way``, ``bus_ts_n``, ``bus_gbl_n``)
     - ``func``, ``bist``
     - ``bus_clk``
     - input, max 9, min 2
     - valid 9 ns after the edge, held 2 ns after the next one
   * - ``snp_en``, ``rsp_shd_n``, ``rsp_mod_n``, ``rsp_rty_n``
     - ``func``, ``bist``
     - ``bus_clk``
     - output, max 8, min -2
     - valid 12 ns after the edge into 10 pF, held 2 ns
   * - ``spi_cs_n``, ``spi_mosi``
     - all
     - ``spi_sck``
     - input, max 25, min 0
     - SPI input delay 25 ns
   * - ``spi_miso``
     - all
     - ``spi_sck``
     - output, max 22, min 0
     - SPI output delay 22 ns
   * - ``rdy``, ``irq_n``
     - ``func``, ``bist``
     - ``core_clk``
     - output, max 0, min 0
     - level outputs that the board synchronizes, at the pin within one
       core period
   * - bus inputs
     - ``shift``
     - ``core_clk``
     - input, max 20, min 10
     - tester inputs change 10 to 20 ns after the scan clock edge
   * - ``snp_en``, ``rsp_shd_n``, ``rsp_mod_n``, ``rsp_rty_n``, ``rdy``,
       ``irq_n``
     - ``shift``
     - ``core_clk``
     - output, max 10, min 0
     - tester strobes 10 ns before the next edge

The derivations follow from the 20 ns bus period and the figures above.

* A bus input that is valid 9 ns after the edge leaves 20 - 9 - 0.6 =
  10.4 ns for the pad, the wire and the register setup, plus the insertion
  delay of the capturing register. For hold, the input may change 2 ns after
  the edge at its pin while the register sees that edge only after the
  insertion delay (at most 3.5 ns, aimed at about 2 ns). Pad and wire must
  therefore exceed the insertion delay plus the register hold time, less
  2 ns. Where the insertion delay nears 3.5 ns this takes up to 1.5 ns of
  delay cells.
* An output valid 12 ns after the edge gives an output delay of
  20 - 12 = 8 ns. Insertion delay, clock to output and the 16 mA pad (about
  4.3 ns into 10 pF) must fit 12 - 0.6 = 11.4 ns. The 2 ns hold gives the
  minimum output delay of -2 ns.
* In SPI mode 0 the host drives ``spi_mosi`` and ``spi_cs_n`` at most 25 ns
  after a rising edge, which leaves 25 - 1.5 = 23.5 ns to the next rising
  edge. ``spi_miso`` is launched at a rising edge and must be at the pin
  22 ns before the next one, so clock to output has 50 - 22 - 1.5 = 26.5 ns.
* In ``shift`` the inputs leave 50 - 20 - 1.5 = 28.5 ns of setup and at
  least 10 ns of hold before the insertion delay. Outputs have
  50 - 10 - 1.5 = 38.5 ns from the scan clock edge.

``spi_cs_n`` also resets the SPI shift logic, so its budget applies to the
recovery and removal checks of those registers. The asynchronous inputs
``rst_n`` and ``test_mode`` have no input delay and are bounded as crossings.

On-chip variation
-----------------

Cell and net delays are derated by 5%, early and late, in every mode. The
SRAM macros and pads have slow and fast views, so no instance needs the larger
derate of a typical-only view.

Crossings and asynchronous inputs
---------------------------------

Each crossing is bounded by ``set_max_delay 7.5 -ignore_clock_latency``, one
core period, and its hold check is removed by ``set_false_path -hold``. There
is no false path over a whole clock pair and no clock group. A pointer or
level crossing is named by the first stage of its synchronizer, and a data
crossing by its source registers.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From
     - To
     - Reason for the bound
   * - tenure FIFO write pointer
     - ``bus_clk``
     - ``u_tenure_fifo/u_write_gray_sync``
     - Gray code. With every bit within 7.5 ns, which is no longer than the
       period of either clock, at most one bit is in flight.
   * - tenure FIFO words
     - ``u_tenure_fifo`` words
     - ``core_clk``
     - The core reads a word only after its pointer has passed two
       synchronizer stages (at least 15 ns).
   * - tenure FIFO read pointer
     - ``core_clk``
     - ``u_tenure_fifo/u_read_gray_sync``
     - Gray code, as above.
   * - response FIFO write pointer
     - ``core_clk``
     - ``u_response_fifo/u_write_gray_sync``
     - Gray code, as above.
   * - response FIFO words
     - ``u_response_fifo`` words
     - ``bus_clk``
     - The answer stage reads a word only after two bus-clock synchronizer
       stages (at least 40 ns).
   * - response FIFO read pointer
     - ``bus_clk``
     - ``u_response_fifo/u_read_gray_sync``
     - Gray code, as above.
   * - ``core_open``
     - ``core_clk``
     - ``u_open_sync``
     - A level that changes only at a reset, a BIST start or the end of a
       directory clear.
   * - late-response toggle
     - ``bus_clk``
     - ``u_late_sync``
     - It changes at most once a bus cycle (20 ns), and the core takes every
       change while ``core_clk`` runs faster than ``bus_clk``.
   * - synchronized filter reset
     - ``bus_clk``
     - reset inputs of ``u_core_reset_sync``
     - Asserted just after a ``bus_clk`` edge, at the instant the bus domain
       is cleared, and released through the two synchronizer stages. Case
       analysis removes the path in ``shift``, so this bound is left out
       there.
   * - SPI request
     - ``spi_sck``
     - ``u_request_sync``
     - Level of the four-phase handshake.
   * - SPI address, direction and write data
     - ``u_shift`` registers
     - ``core_clk``
     - They change no later than the request and hold until ``spi_cs_n``
       rises, which for a write frame comes after bit 48, at least eight
       ``spi_sck`` periods after the request. The core uses them two core
       cycles after its synchronizer first sees the request.
   * - ``bist_run``
     - ``spi_sck``
     - ``u_run_sync``
     - Static control. The core sequences the BIST entry and exit.
   * - filter reset
     - ``u_test/soft_reset``
     - ``u_filter_reset_sync``
     - Level held for at least one frame, into a two-flop synchronizer on the
       bus clock.
   * - SPI acknowledge
     - ``core_clk``
     - ``u_acknowledge_sync``
     - Level of the four-phase handshake.
   * - SPI read data and error flag
     - ``u_regs`` registers
     - ``spi_sck``
     - Registered with the acknowledge and held until the next request. The
       SPI side samples them after the synchronized acknowledge.
   * - ``rst_n``
     - port
     - every register that it reaches
     - Asserted at once in every domain. In ``func`` and ``bist`` each domain
       is released through its own synchronizer, and ``sf_test_ctrl`` and the
       SPI shift logic are released while ``spi_sck`` is low. In ``shift`` it
       reaches every register past the synchronizers, as the tester's reset.
   * - ``test_mode``
     - port
     - ``u_test/soft_reset``
     - Static. Outside scan mode it reaches only the write of the ``TEST``
       register. It is held at 1 in ``shift``, where it has no bound.

All of these exceptions apply in every mode, except those on ``test_mode``
and on the synchronized filter reset, which are left out of ``shift``. In ``shift`` the FIFO crossings lie between
``core_clk`` and ``core_clk_bus_root``. The registers shift through their
scan inputs there, and the bounds on their functional inputs are kept.

Sign-off settings
-----------------

The timing and logic part of the sign-off configuration holds the following
entries.

.. list-table::
   :header-rows: 1

   * - Entry
     - Content
     - Reason
   * - ``[[corner]]``
     - the kit's slow, typical and fast corners, each with the pad Liberty
       of the same corner as ``extra_lib``
     - Without the pad views no clock passes the input pads.
   * - ``[[timing.macro_pin]]``
     - the outside pin ``pad`` of every output pad
     - The 16 mA pad limits that pin to about 2 pF in Liberty, below the
       10 pF board load, while its delay tables reach 15 pF.
   * - ``[[crossing]]`` other, ``shift``
     - ``rst_n``
     - Reset bypass of scan mode.
   * - ``[[crossing]]`` reset, ``func`` and ``bist``
     - ``rst_n`` into the four reset synchronizers
     - Chip reset.
   * - ``[[crossing]]`` other
     - ``rst_n`` into ``sf_test_ctrl`` and the SPI shift logic
     - Released while ``spi_sck`` is low and the frame reset still holds.
   * - ``[[crossing]]`` synchroniser
     - ``soft_reset`` into ``u_filter_reset_sync``
     - Filter reset level, taken into the bus domain.
   * - ``[[crossing]]`` reset
     - ``u_filter_reset_sync`` output into ``u_core_reset_sync``
     - Filter reset, asserted in the core as the bus domain is cleared.
   * - ``[[crossing]]`` synchroniser
     - FIFO pointers, ``core_open``, late-response toggle, SPI request and
       acknowledge, ``bist_run``
     - Single bits into two-flop synchronizers. Synthesis shares the top bit
       of each Gray pointer with its binary count, so both registers are
       listed.
   * - ``[[crossing]]`` qualified
     - FIFO words, SPI shift registers, acknowledged read data and error
     - Held while the synchronized pointer or handshake selects them.
   * - ``[[crossing]]`` static
     - ``test_mode``
     - Static pin.
   * - ``[[inserted]]``
     - ``scan_en`` and ``test_mode`` held at 0, stage ``layout``
     - Scan insertion in the flow takes ``scan_en`` and stitches the chains
       from the ``bus_a[8:5]`` pads to the ``scan_out`` inputs of the
       ``snp_en`` muxes, which the RTL ties low. With ``test_mode`` low these
       pads keep their function, so the netlists are compared at every port.

No ``[[allow]]`` entry is needed. Before scan insertion ``scan_en`` is read by
nothing, which the structure check reports on a synthesized netlist. The final
netlist reads it at every scan flip-flop.

Checks
------

The early sign-off run holds these files to the specification's limits in all
three modes on a synthesized netlist: periods, uncertainty, derates, port
budgets, drivers and loads, unconstrained endpoints, the bound on every
crossing, and that every exception has a reason and matches a path. Slack,
clock latency and skew, the reference of each port budget to its pin, and the
electrical limits at the pads are judged only by the full run on the routed
database.
