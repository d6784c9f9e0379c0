Kanpur-SF verification
======================

The self-checking testbench ``kanpur_sf_tb`` drives ``kanpur_sf`` only at its
pins and checks every answer against a reference model written from the
Kanpur-SF specification and the Kanpur-SF interface document. It instantiates
the chip once as ``dut``, overrides no parameter and uses no DPI. Verilator
builds it with ``--binary --timing`` from the design's files, ``tb/sf_reference.sv``
and ``tb/kanpur_sf_tb.sv``. Each run is selected with ``+test=NAME``, reads the
core clock period from ``+period_ns`` and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog ends a run after 4 ms of simulated time.

Testbench
---------

The bench generates ``core_clk`` at the period given by ``+period_ns``
(7.5 ns), ``bus_clk`` at 20 ns and ``spi_sck`` at 50 ns during frames, so the
three clocks are unrelated in phase. ``rst_n`` is low from time zero. No
output is judged before the second ``bus_clk`` edge with ``rst_n`` low, because
gate-level runs start from random states.

Bus inputs change 5 ns after a ``bus_clk`` edge, inside the 2 ns hold and
9 ns valid window. The answer of a tenure sampled at E0 is read 1 ns before
E8, which is the value launched at E7. Idle cycles carry random values on
every bus input with ``bus_ts_n`` high.

The SPI host runs mode 0 frames of 48 bits. ``spi_cs_n`` falls half a period
before the first rising edge, ``spi_mosi`` changes on falling edges, and bit
``n`` of ``spi_miso`` is read just before rising edge ``n``. Frames are
separated by one ``spi_sck`` period with ``spi_cs_n`` high. Every write that
enables the filter carries ``filter_set``, and every log clear writes back
the ``LOG_STATUS`` value that was read.

Reference model
~~~~~~~~~~~~~~~

``tb/sf_reference.sv`` holds the package ``sf_reference`` with three classes.

.. list-table::
   :header-rows: 1

   * - Class
     - Contents
   * - ``directory_model``
     - the eight banks of 256 sets and two ways with tag and state, the four
       castout registers (valid, lost, set, tag), the armed ``INJECT`` error,
       the bank and backup words that hold a planted error, the filtered
       answer, the directory update of every transfer type, the castout
       rules and the repair
   * - ``register_model``
     - the ``CONTROL`` fields with the rule for setting ``filter_enable``,
       the error log in arrival order with its saturating lost count,
       ``clear_refused`` and the ``LOG_STATUS`` value
   * - ``system_model``
     - the processors' instruction and data caches (256 sets, two ways,
       MESI state, tag and data version), one castout buffer per data cache,
       memory versions and the newest version of every line

Tenures are processed at E8 in bus order. The directory model computes the
expected answer from the state left by all earlier tenures, and is then
updated with the answer that was observed, because a fill's state depends on
the answer that its master received. The caches change at E8 as the
processor assumptions say: a kill snooped at E8 drops the copy, a snooped
read of an owned line leaves it shared and updates memory, a ``_CO`` fill
moves its victim into the castout buffer and the fill rewrites the way. A
kill that hits the castout buffer takes the line, and the announced CASTOUT
is still issued but writes no data. In the directory model a fill also clears
the master's other way of the bank when that way holds the same tag.

Every answer passes three checks.

* Exact: the answer is one of the answers that the specification allows for
  this tenure. Outside the cases listed below exactly one answer is allowed.
* Safety: every processor other than the master that holds the line in a
  cache or a castout buffer gets ``snp_en``, and a holder in E or M state or
  with the line in its castout buffer causes ``rsp_mod_n``. A retried tenure
  changes no cache.
* Data: every read, fill and RWITM receives the newest version of the line,
  either from a snooped owner or from memory. Stale data fails the run.

Cycles without a tenure must show the inactive answer, except during a chip
reset and for eight ``bus_clk`` cycles after ``rst_n`` rises, when every slot
must show the unfiltered answer. The hold is required up to the seventh edge
after the rising edge of ``rst_n`` and accepted up to the twelfth, which
allows for the two-flop release.

Answers where timing decides
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench accepts more than one answer only in these cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Answers accepted
   * - tenure sampled while a ``CONTROL`` write that changes
       ``filter_enable`` crosses (frame start to three ``bus_clk`` cycles
       after its end)
     - the filtered or the unfiltered answer
   * - tenure to a set within 48 ``bus_clk`` cycles of the first access
       after a planted error, extended by 16 cycles after each conservative
       answer, at most 1,024 cycles
     - the exact or the conservative answer
   * - first access after a planted bank error with the scrubber off
     - the conservative answer only
   * - first access after a planted bank error with the scrubber running,
       or after a backup-only error
     - the exact or the conservative answer
   * - ``_CO`` fill within 64 cycles of its master's CASTOUT to a set that
       may be held
     - the exact answer or retry
   * - tenure sampled while the core is closed (chip or filter reset, clear,
       BIST)
     - the unfiltered answer, retry for INVAL and address parity errors,
       the inactive or unfiltered answer for a processor CASTOUT and the
       inactive answer for a non-coherent tenure
   * - tenure sampled before ``soft_reset`` rises (bit 40 of the ``TEST``
       write) and answered at an E7 edge after the rise
     - the exact answer while E7 is no later than three ``bus_clk`` periods
       and 0.5 ns after the rise, and the answers as while closed from two
       periods less 0.5 ns after it. The synchronizer clears the bus domain
       just after the second or third ``bus_clk`` edge after the rise, so the
       answer loaded at the third edge may be either one.
   * - tenure sampled before a chip reset and answered after it
     - unfiltered (the hold)
   * - INVAL answered in the chip reset hold
     - unfiltered or retry, and the caches then show whether the upgrade was
       safe
   * - tenure sampled before a BIST start and answered after it, or within
       four ``bus_clk`` cycles after the start
     - the exact answer (before the start only) or as while closed, and also
       unfiltered for INVAL, because the core completes it with
       ``filter_enable`` clear

While the core is closed the directory model is not updated. From 1.5 us
after a reset or BIST ends, well before the 256-slot clear can finish, the
bench issues only non-caching reads until ``rdy`` has been high for six
``bus_clk`` cycles, and then starts from a cleared directory. ``rdy`` must
rise between 3 us and 12 us after the release. Software invalidation of the
caches is modelled as a silent drop of every cached line, with castout
buffers kept because an announced castout is always issued.

Processor behaviour
~~~~~~~~~~~~~~~~~~~

The random traffic follows the processor assumptions of the specification.
A processor fills only lines that it does not hold, uses a ``_CO`` type
exactly when the victim is modified, issues its announced castout before any
further ``_CO`` fill, upgrades only shared lines with INVAL and writes only
lines that it holds in E or M state with no tenure of its own to that set in
flight. A processor has at most one tenure in flight per set. Non-caching
masters 4 to 7 read and write any line. Non-coherent tenures use a separate
address range.

After every software invalidation the traffic moves to new tags, so that
owned entries left behind by the invalidation do not decide later answers.
A processor can fill a line whose tag the directory still holds in the other
way of the bank after a silent drop.

The workload profile also avoids every retry cause: no address parity
errors, no INVAL of a line killed by another master in the previous eight
cycles, and no ``_CO`` fill or castout in a set that holds a planted error.

Error planting
~~~~~~~~~~~~~~

Errors are planted only through ``INJECT``. The bench stops tenures to the
set, waits until none is in flight, writes ``INJECT`` and then lets at most
one tenure to the set be in flight until a tenure has changed a way of the
set. That tenure carries the error. Its E8 is at least eight cycles before
the next access, so the next lookup reads the macro and not the bypass.

``INJECT`` with ``with_backup`` set plants a bank way and its backup entry
together, which the model repairs as source 3. When ``INJECT`` is armed again
for the set after the first error has been written, the repair write of the
tenure that finds the first error carries the second, and the replay of that
tenure finds it. The model then applies both repairs before the tenure's own
update.

Runs
----

The time of each run is given as simulated time and as wall time of the
Verilator build of the RTL with the kit's SRAM models. All ten runs take
about 7 s together.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Simulated, wall
   * - ``test=workload``
     - a coherent tenure at every ``bus_clk`` edge from all eight masters
       over 24 sets and six tags, fills into all eight banks, scrubber at
       ``scrub_rate`` 0, three errors planted one after another in data
       banks during the 2,000-cycle window
     - every answer, counters ``0x20`` to ``0x29`` against the model, scrub
       passes, pending table empty, log entries of the three repairs,
       ``filter_enable`` still set, and the run prints
       ``FIGURE snoops_per_bus_clock``
     - 104 us, 0.11 s
   * - ``test=protocol``
     - 85% load from all masters over eight sets, every transfer type, both
       caches, ``_CO`` fills and castouts, INVAL conflicts, address parity
       errors, non-coherent tenures and unused transfer codes, with the
       filter enabled, disabled and enabled again, and at the end three sets
       for dense conflicts, then an error planted in set 02 with the
       scrubber started at ``scrub_rate`` 15
     - every answer, log of the parity errors with the overflow count,
       ``irq_n`` high with interrupts disabled, the scrubber's repair of
       set 02 later than 850 us and within 1.5 ms after ``scrub_enable``
       (its third read, two to three intervals of 65,536 cycles)
     - 1.6 ms, 1.24 s
   * - ``test=recovery``
     - planted errors: bank tag errors in five sets looked up in consecutive
       cycles, the first with a second error in its repair write and the
       fifth with a bank way and its backup entry failing together (three
       passes at shifted phases), bank tag error found with the next tenure
       to the set and three lookups of other sets right behind it, backup
       errors in both
       backup macros, a bank way and its backup entry together in bank 0, an
       error written by a repair and found by the replay, a lost-shared way
       upgraded by INVAL, every tenure to a held set at full rate for 160
       cycles, the replay order against a RWITM one to four cycles after the
       repair write, the two replay cases of the pipeline model (``INJECT``
       with tenures to the held set in consecutive cycles, eight and three
       passes at shifted clock phases), a READ_CO retried on its occupied
       castout register that finds an error, followed by a lookup that fails
       in another set and a tenure to the first set (eight passes at shifted
       phases), an error found by the scrubber alone
     - conservative answer of the finding tenure, retry and log source 6 of
       a lookup that finds every held-set register in use (in at least one
       pass) and the later repair of its set, lost-state answers (both ways
       lost-owned for source 3), the replay of the first table entry, the
       replay of a fill answered from a set held by a retried lookup, the
       directory left by the held-set stream, log source, macro and set of
       every error, error and repair counters, ``PENDING`` high-water mark
       and depth, scrub passes
     - 730 us, 0.58 s
   * - ``test=resets``
     - a tenure at every edge throughout, eight chip resets of 40 ns swept
       over the bus and core clock phases in 2.85 ns steps, four filter
       resets of two back-to-back frames at different phases, a filter reset
       with a core access in it, aborted frames, frame, filter and chip reset
       together, a chip reset during a write frame, a non-caching write
       followed by P2's INVAL of the same line with a chip reset between
       them, and an SPI access in the first frame after each reset
     - unfiltered answers and retried INVALs while closed, retry after each
       chip reset (required through the eighth ``bus_clk`` edge after
       ``rst_n`` rises, allowed through the thirteenth), no late response
       (empty log before each reset), ``rdy`` timing,
       ``TEST`` cleared by ``rst_n``, an aborted or reset write changes
       nothing, exact answers after every reopen
     - 223 us, 0.32 s
   * - ``test=registers``
     - every register read and written, unused addresses, read-only
       registers written, twelve frames back to back, counter writes,
       mixed traffic with parity errors, ten address parity errors for the
       log, 65,545 address parity errors back to back, a 52-bit frame, scan
       mode with ``test_mode`` high
     - reset values, field masks, status byte, ``PENDING_DEPTH``, counters
       ``0x20`` to ``0x29`` against the model, log order and overflow, ``irq_n``
       against ``irq_enable`` and the log clear, the lost count saturated at
       65,535, ``soft_reset`` held off in scan mode, the response pads
       inactive in scan mode, where ``snp_en`` carries the chain ends and is
       not compared
     - 1.7 ms, 1.84 s
   * - ``test=bist``
     - ``TEST.bist_run`` set during traffic and cleared during March C-,
       then set again with ``INJECT`` armed, ``BIST`` polled until done,
       ``bist_run`` cleared
     - answers while closed, ``bist_done`` low after the abort, ``STATUS``
       during BIST, pass with no failing macro, ``INJECT`` disarmed by the
       clear, exact answers after each reopen
     - 91 us, 0.11 s
   * - ``test=phases``
     - full-rate mixed traffic for 2,000 cycles while the ``bus_clk`` phase
       slides by 0.125 ns every 100 cycles
     - every answer at E8, no late response
     - 79 us, 0.09 s
   * - ``test=directed``
     - the directed cases below
     - exact answers and the named conditions of each case
     - 106 us, 0.09 s
   * - ``test=errorlog``
     - the error log clears and ``CONTROL`` writes of Release 1.1 and
       Release 1.3 below, with late responses made by stopping ``core_clk``
     - the log, ``LOG_STATUS`` with ``clear_refused`` and ``filter_enable``
       against the register model after every clear and write, and every
       answer
     - 2.3 ms, 2.16 s
   * - ``test=filterreset``
     - full-rate mixed traffic over eight sets and six tags, and 40 filter
       resets with ``soft_reset`` rising 0.2 to 19.7 ns after a ``bus_clk``
       edge in steps of 0.5 ns. Before each reset ten lines are read by two
       processors each, and ten tenures to them (INVALs from a sharer, READs
       from a third processor and from non-caching master 5) have their
       answers loaded on the edges around the rise, each with a filtered
       answer that differs from the one given alone.
     - every answer at the pins, including the window for a filter reset
       above, an SPI access right after each reset, the filter working again
       after each reset (the second READ of each shared line snoops the
       first reader alone), the error log empty at the end. The run prints
       how many answers loaded after the rise were filtered and how many
       given alone.
     - 523 us, 0.73 s

Coverage of the review cases and model findings
-----------------------------------------------

Rows M1 to M3 are the counterexamples of the message model and rows P1 and
P2 those of the pipeline model, each under the case name that the model
findings give it.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Check
   * - R1
     - ``directed``, ``workload``
     - P0 READ, P2 READ of another set and P1 RWITM of P0's line in
       consecutive cycles, the same with an idle cycle, with a scrub slot
       (scrubber at rate 0) and back to back in one set. The last lookup
       snoops P0 and later reads find only the last writer.
   * - R2
     - ``recovery``
     - in a held set P0's fill is queued and P1's RWITM follows one to four
       cycles later. The RWITM snoops P0 and a later read finds P1 alone.
   * - R3
     - ``directed``
     - in each data bank: modified victim, READ_CO, another processor reads
       the victim (snooped, data from the castout buffer), castout, the new
       line is still found and a third processor's read of the victim no
       longer snoops the castout register
   * - R4
     - ``recovery``
     - lost-shared way, INVAL from its processor, P2's read gets
       ``snp_en[0]`` and ``rsp_mod_n`` and the newest data
   * - R5
     - ``resets``
     - unfiltered answers until ``filter_enable``, empty log before every
       reset, exact answers after software invalidation
   * - R6
     - ``resets``
     - chip and filter resets in mid-traffic at every phase, first tenure
       after each
   * - R7
     - ``resets``
     - filter reset of two frames back to back, SPI access and tenure right
       after
   * - R8
     - every run, ``resets``, ``registers``
     - an ID read is the first frame after ``rst_n``, and frames run back to
       back
   * - R9
     - ``bist``
     - the BIST start sequence runs, so the one-cycle assertion in the
       SRAM wrappers is exercised
   * - R12
     - ``recovery``, ``workload``
     - every tenure to the held set at full rate with no retry, ``PENDING``
       high-water mark printed
   * - R15
     - ``phases``, every run
     - every answer is checked at E8 across the phase sweep
   * - R16
     - ``directed``, ``protocol``
     - IFETCH and READ of each processor into one set, then reads and writes
       by a non-caching master find exactly that processor
   * - C1
     - ``directed``
     - a fill over a clean exclusive victim is followed by accepted ``_CO``
       fills. After a filter reset, owned entries left behind ``rdy`` by
       invalidated caches are overwritten by ordinary fills and the next
       ``_CO`` fill is accepted.
   * - C2
     - ``directed``
     - of two INVALs of one line from P0 and P1 in consecutive cycles the
       second is retried, and P1's RWITM then gets the line from P0
   * - C3
     - ``directed``
     - a modified line in a lost-owned way is evicted by READ_CO, P1's read
       is forwarded to P0 and the castout releases the register. A castout
       straight from a lost way clears it.
   * - C4
     - ``directed``
     - READ_CO to a held set is answered conservatively, P0's next ``_CO``
       fill is retried until the castout, then accepted
   * - C5
     - ``resets``
     - every tenure sampled shortly before, during and after each chip and
       filter reset gets the unfiltered answer or a retried INVAL, never the
       inactive one, and an INVAL of a line killed just before a chip reset
       does not complete
   * - M1
     - ``directed``
     - ``duplicate_tag_upgrade``: P1 reads X into way 0, drops it silently,
       P0 reads X, P1 reads X into way 1, upgrades it with INVAL, writes it
       and reads Y into way 0. P0's read of X gets ``snp_en[1]`` and
       ``rsp_mod_n``. In a second set P1's refill of X into way 1 is
       followed by an RWITM of another line into way 1, and P2's RWITM of X
       snoops P0 alone, so the refill cleared the stale way.
   * - M2
     - ``directed``
     - ``castout_against_reservation``: P1 owns X in way 0 and Y in way 1, an
       error planted in bank 5 is found by P1's CASTOUT of X, and P1's
       READ_CO of Z into way 1 right behind it is deferred. After the
       replays P0's read of X gets neither ``snp_en[1]`` nor ``rsp_mod_n``
       and P0's read of Y gets both.
   * - M3
     - ``directed``
     - ``castout_after_kill``: P1 modifies X and reads Y with READ_CO over
       it, and master 4 writes X in the next cycle. The write snoops P1, the
       announced CASTOUT of X gets the inactive answer and writes no data,
       and P2's read of X gets no ``snp_en[1]`` and the data of the write.
   * - P1
     - ``recovery``
     - ``release_with_tenure_in_flight``: after ``INJECT`` into the set, P0's
       READ finds the error and P1's RWITM and P2's READ of the same line
       follow in consecutive cycles. P3's later RWITM must snoop P2. The
       pass is repeated eight times in new sets, with the bus clock moved by
       1.3 ns and the start moved by up to two cycles each time, because
       whether the RWITM shares its read slot with the replay of the READ
       depends on the phase of the two clocks. The pins do not show which
       pass meets the shared slot.
   * - P2
     - ``recovery``
     - ``replay_behind_second_error``: after ``INJECT`` into the set and
       ``INJECT`` armed again for the repair write, P1's RWITM finds the
       first error and P2's READ follows in the next cycle. P0's later RWITM
       must snoop P1 and P2. The pass is repeated three times at shifted
       phases.
   * - X1
     - ``filterreset``, ``make filter-reset``
     - 40 filter resets over every phase of ``bus_clk`` in 0.5 ns steps,
       each with answers that differ between the core and the answer stage
       alone loaded on the edges around the rise. The pins show one of the
       two whole answers in the window, and the probe of Release 1.4 shows
       that no input of the answer register changes between ``bus_clk``
       edges. ``make filter-reset-case`` fails the probe on a filter reset
       asserted at once.
   * - X2
     - every run
     - every write frame runs to bit 48, and the only shortened write frame
       ends at bit 30, before its request. That the words hold through the
       core's take cycle is not judged in simulation.

Coverage and mutants
--------------------

``signoff run signoff/kanpur_sf.toml --only lock,design,bench,coverage,mutants``
measures coverage on the RTL and places the mutants in the RTL as Yosys reads
it. Every run must also pass on that reading with no mutant, so the RTL keeps
to constructs that Verilator and Yosys read alike. A part-select at a
variable offset into an element of an unpacked array is one that they do
not, and the update registers of ``sf_bank`` are a packed vector for that
reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Release 1.0 RTL
     - Release 1.3 RTL (run 017)
     - Release 1.4 RTL
   * - lines covered
     - 90%
     - 98.3%
     - 98.70% (1,135 of 1,150)
     - 98.70% (1,135 of 1,150, run 018)
   * - branches covered
     - 90%
     - 97.4%
     - 97.94% (381 of 389)
     - 97.94% (381 of 389, run 018)
   * - mutants caught over all modules
     - 26 of 30
     - 30 of 30
     - 30 of 30
     - 30 of 30 (run 018)
   * - mutants caught in control logic
     - 14 of 20
     - 18 of 20
     - 18 of 20
     - 18 of 20 (run 018)

On the 1.0, 1.3 and 1.4 RTL two mutants of the default draw survive, both in
control logic. Both are proved to change no output, mutant 94 under one
stated assumption.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Status
   * - 92, ``sf_spi_shift``: the read data register shifts at every edge of a
       read frame, not only at edges 16 to 47
     - proved to change no output (below)
   * - 94, ``sf_lookup``: ``A_REN`` of backup macro 0 held high in write slots
     - proved to change no output (below), assuming that no tenure reaches
       the lookup while the BIST sequence runs

``tests/mutant_proofs/prove.tcl`` proves both mutants with SymbiYosys from
all-zero states with free inputs. Mutant 92 is proved against the RTL in two
parts:

* The ``spi_sck`` side, ``sf_spi_shift`` with ``sf_test_ctrl`` wired as in
  ``sf_spi`` and ``sf_core`` (``spi_pair.sv``): ``spi_miso``, the request,
  its write flag and address and the outputs of ``sf_test_ctrl`` are equal
  in every cycle, and the request data are equal whenever the write flag is
  set (``spi_check.sv``).
* The core side: two copies of ``sf_regs`` whose request data agree whenever
  the write flag is set have equal outputs in every cycle
  (``regs_check.sv``). The clock gates are modelled by the cell model of the
  scan shift simulation, and both clocks are free.

No output of either part follows combinationally from an input that the
other part drives, so the two parts together show that every output of the
mutated chip equals the RTL's. Each part has a bad case that must fail: the
write data register shifting past bit 40 of a write frame, and copies of
``sf_regs`` that agree only in read requests. ``tclsh
tests/mutant_proofs/prove.tcl`` runs all eight from the project root, writes
``build/mutant_proofs`` and ends with ``MUTANT PROOFS PASS`` when each case
gives its expected result.

.. list-table:: Results of ``prove.tcl`` on the release 1.0 RTL, one case at a time on one CPU
   :header-rows: 1

   * - Case
     - Expected
     - Result
     - Time
   * - ``spi_92``
     - pass
     - pass
     - 23 s
   * - ``spi_bad``
     - fail
     - fail at step 2
     - under 1 s
   * - ``regs_92``
     - pass
     - pass
     - 257 s
   * - ``regs_bad``
     - fail
     - fail at step 5
     - 5 s
   * - ``backup_94``
     - pass
     - pass
     - 15 to 25 s
   * - ``backup_bad``
     - fail
     - fail at step 3
     - 6 s
   * - ``backup_undrained``
     - fail
     - fail at step 38
     - 12 s
   * - ``backup_open``
     - fail
     - fail at step 40
     - 12 s

Mutant 94 changes no write. The SRAM model writes the same word whatever
``A_REN`` is, and with ``A_REN`` high it shows the written word on ``A_DOUT``
instead of keeping the last read word. The mutant therefore differs from the
RTL only in ``A_DOUT`` of backup macro 0, from a write until the next read.
That output is sampled only by ``backup_read_register[0]``, which is loaded in
every cycle and read by:

* the backup parity check and ``both_failed`` of banks 0 to 3, used only
  with ``l2_lookup_valid``;
* the repair registers of banks 0 to 3, loaded in every cycle and used only
  in the repair write at L3 (``l3_apply_repair``);
* the BIST fail flag of macro 8, loaded only with ``bist_compare``.

No output reads these registers combinationally. When every use finds data
sampled in the cycle after a read of the macro, both designs hold equal
values in every register that is used, and by induction their outputs are
equal in every cycle. This last step rests on the fan-out listed above and is
not mechanized. ``backup_check.sv`` proves the condition on the RTL alone,
for ``sf_lookup`` and ``sf_mbist`` wired as in ``sf_core`` with free inputs.
All ten macros are replaced by blackboxes whose read data are free in every
cycle (``macro_cut.sv``), and the pending-table words behind their clock
gates are free as well. The bus receiver is replaced by one assumption: no
tenure reaches the lookup from the cycle in which ``sf_mbist`` leaves its
closing state until it is idle again. The receiver stops accepting tenures
within three ``bus_clk`` cycles after ``core_open`` falls, so at the
specified clocks the last tenure reaches the core about 12 core cycles after
the close, while ``sf_mbist`` waits at least 33 cycles and for a drained,
empty FIFO. This rests on the clock ratio, which the proof does not cover.
The bad cases select lookups in read slots, start the march while a lookup is
still in the pipeline, and drop the assumption. The last two fail only after
about 40 cycles, so they use a bounded search (``abc bmc3``, 60 steps).
The sign-off tool takes no outside proof, so its mutant check still lists
94 as a survivor, and the bars are met without it.

Three mutants change the pins only in cases that random traffic does not
reach, and two directed cases of the recovery run catch them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Case that catches it
   * - ``sf_recover``: held-set register 0 released in the failed-check
       outcome although a tenure answered from its set is at L0
     - ``release_behind_failed_check``: P1's READ_CO is retried on its
       occupied castout register, yet its lookup finds the error in set S,
       so S is held with nothing deferred. A lookup that fails in another
       set and P0's READ of S take the next two read slots at some of the
       eight phases. The mutant then releases S while P0's READ is at L0,
       the fill stays in the pending table, and a later read of the line
       misses P0. The pins do not show which pass meets the case.
   * - ``sf_lookup``: the backup-only fix taken from the clean-check outcome
       after a failed check
     - ``four_held_sets``: four sets are held when the fifth lookup finds a
       bank way and its backup entry failing. The mutant rewrites the backup
       and counts a repair, so the later repair of that set finds the bank
       way alone (source 1 instead of 3) and leaves P1's instruction ways
       lost-shared and invalid instead of lost-owned. The bench requires the
       retry of the fifth lookup in at least one of the three passes.
   * - ``sf_recover``: every push also loads the first table word
     - ``four_held_sets``, first pass: the first entry after the chip reset
       has three entries pushed behind it before it replays

Not covered
-----------

* Retry for a full pending table cannot be reached from the pins. A tenure
  to a held set takes no read slot, so replays drain faster than one tenure
  per ``bus_clk`` cycle can fill the table. The bench checks that no such
  retry occurs and prints the high-water mark.
* A late response, and a response that reaches the answer stage only in the
  ``bus_clk`` cycle of its own E7, do not occur at the specified clocks,
  because the core side ends at most 86 ns after E0 against 95 ns. The
  errorlog run makes late responses by stopping ``core_clk`` from an edge
  after E0 until E8, which exercises the late-response path of ``sf_bus_rx``
  and log source 5. No case aims at a response that arrives in the cycle of
  its own E7.
* ``bist_run`` changes only at bit 40 of a ``TEST`` write, and two such writes
  are at least 48 ``spi_sck`` periods (about 320 core cycles) apart. An
  abort therefore lands during March C- or after ``bist_done``, never in the
  short closing, entry, settle and finish states of ``sf_mbist``.
* A BIST failure (log source 7, the fail flags and the first failing set)
  needs a faulty macro, which the SRAM models do not have and no pin can
  plant. The default arm of the ``sf_mbist`` state machine is reached by no
  state code.
* Retry for a full tenure FIFO is not driven.
* Scan shift is not driven by this bench. Scan mode is entered once, with the
  chains idle, to check the ``soft_reset`` lock and the response pads. The
  chain ends that scan mode puts on the ``snp_en`` pads depend on the layout,
  so the bench does not compare them, and the scan shift simulation of the
  Kanpur-SF scan document checks them instead.

Release 1.1
-----------

Release 1.1 changed the error log clear and the setting of ``filter_enable``
(Kanpur-SF interface, Registers). The RTL, the register model and the
testbench in ``rtl/`` and ``tb/`` hold the change. ``eco/release_1_1.patch``
keeps it as a patch on the 1.0 sources for the release's own ECO stage, which
applies it to a copy in ``build/eco/src`` and runs at commit 06978cd
(Kanpur-SF back end, Release 1.1 ECO).

A late response does not occur at the specified clocks (Not covered). The
bench makes one by stopping ``core_clk`` for a few bus cycles on its own
grid of edges, so that a tenure's answer reaches the answer stage too late.
The sign-off clock check still finds the specified periods in every run.

The run ``+test=errorlog`` holds these cases, each checked against the
reference model.

.. list-table::
   :header-rows: 1

   * - Case
     - Review row
   * - a tag parity error (``INJECT``), a backup parity error, both, an
       address parity error and a late response, each logged between the
       read of ``LOG_STATUS`` and the clearing write: the clear is refused,
       and the entries read stay with the new one behind them
     - E1
   * - a full log whose clear is stale in the lost count only (8 entries,
       3 lost when read, 4 at the write), and a clear written with 0xFFFE
       lost that meets 0xFFFF: both refused
     - E1, E4
   * - a saturated log (0xFFFF lost) cleared with an error in between:
       the count no longer moves, so the clear is taken
     - E1
   * - the clear swept over the core cycle of an address parity error
       (offsets 1 to 7), a tag parity error planted with ``INJECT`` (2 to 8)
       and a late response (-1 to 3): every pass is either refused with the
       event appended or cleared with the event in ``LOG0``, and each window
       holds both outcomes
     - E4
   * - the same sweeps of an address parity error and of a tag parity error
       with a late response waiting in its flag
     - E4
   * - a late response between the read and the write of a ``CONTROL``
       read-modify-write leaves ``filter_enable`` clear; ``filter_set`` with
       bit 0 sets it; bit 0 alone leaves it set or clear as it was; bit 0
       written as 0 clears it; bit 16 written as 1 changes nothing and reads
       0; a write with ``filter_set`` against a late response (offsets -1 to
       2) leaves it clear
     - E2

The bench may not look inside ``dut``, so the same-cycle meeting that E4 asks
for is shown by a probe in a second top-level module
(``tests/log_clear/log_clear_probe.sv``). It watches the clearing write take
effect in ``sf_regs`` together with the lookup's log request, the waiting
flags and the late response, counts the clears that met each kind of event
in one core cycle, and fails when a required count is zero. The names that
it reads are given per view: the RTL (``rtl_names.svh``) and a netlist written
by OpenROAD (``flat_names.svh``). The checks that run it are described under
Release 1.3, since they cover both releases.

Of the events that can meet a clear, only a BIST failure cannot be made from
the pins, for the reason given under Not covered. The probe counts BIST
failures that meet a clear but does not require one, so the same-cycle
meeting of a clear with a BIST failure stays untested. Log source 6 can be
made from the pins, as ``+test=recovery`` makes it (errors planted with
``INJECT`` in five sets and looked up within a few bus clocks), but no case
of this run sweeps a clear over it.

Release 1.3
-----------

Release 1.3 added ``clear_refused``, bit 4 of ``LOG_STATUS`` (Kanpur-SF
interface, Registers). The RTL, the register model and the testbench in
``rtl/`` and ``tb/`` hold it. ``eco/release_1_3.patch`` keeps it as a patch on
the 1.1 sources for the release's own stages, which apply both patches to a
copy in ``build/eco2/src`` and run at commit 06978cd. The register model keeps
``clear_refused``. A write of ``LOG_STATUS`` that differs from the model's
value in any of the 32 bits sets it, one that empties the log clears it, and
a chip or filter reset clears it. The bench compares ``LOG_STATUS`` with the
model in all 32 bits, bit 4 included, wherever it checks the log. The
protocol models (Kanpur-SF protocol models) do not hold the error log, so
they are the same in every release.

The run ``+test=errorlog`` checks bit 4 after every refused and every
accepted clear. Besides the cases of release 1.1 it holds those below.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
   * - each error logged between the read of ``LOG_STATUS`` and the clearing
       write (tag parity, backup parity, both, address parity, late
       response), as in 1.1
     - bit 4 reads 1 after each refused clear, and 0 once the value read
       again has been written back
   * - a full log whose clear is stale in the lost count, and a lost count
       that saturates between the read and the write
     - refused with bit 4 at 1. The saturated log then reads 0xFFFF0018,
       and that value written back with one more error in between is
       accepted and leaves 0
   * - a refused clear, then the value read written back
     - accepted, bit 4 returns to 0
   * - a refused clear, then the value read with bit 4 at 0, then the value
       read again
     - the first write is refused and bit 4 stays 1, the second is accepted
   * - a write with bit 4 at 1 while it reads 0
     - refused, bit 4 set
   * - with bit 4 at 1 and with it at 0: writes of ``ID``, ``STATUS``,
       ``BIST``, ``PENDING`` and ``LOG0`` and of the unused address 0x09, a
       read of 0x0A, a write of 0x48, a ``CONTROL`` and an ``INJECT`` write
       and a ``LOG0`` read
     - each failing access returns the error status, and ``LOG_STATUS`` with
       bit 4 is unchanged after them all
   * - every pass of the five sweeps of 1.1: a clear over the core cycle of
       an address parity error (offsets 1 to 7), a tag parity error (2 to 8)
       and a late response (-1 to 3), and the address and tag parity sweeps
       with a late response waiting in its flag
     - bit 4 is 1 in each pass that is refused and 0 in each pass that is
       cleared with the event in ``LOG0``, and each window holds both
       outcomes
   * - bit 4 at 1, then a chip reset in the frame of a stale ``LOG_STATUS``
       write
     - ``LOG_STATUS`` reads 0 after the reset
   * - bit 4 at 1, then a filter reset with a stale ``LOG_STATUS`` write
       inside it
     - the write returns the error status, and ``LOG_STATUS`` reads 0 after
       the reset

The same-cycle probe of release 1.1 runs with this run and requires the same
meetings. It compares the written value with ``LOG_STATUS`` with bit 4 taken
as 0, so ``tests/log_clear/refused_names.svh`` (and
``refused_flat_names.svh`` for a netlist) gives it the written bit 4 relative
to ``clear_refused``. The register has no fixed name in the final netlist,
and its value therefore comes from the bench's register model, which the
bench's reads of ``LOG_STATUS`` check against the chip.

As in 1.1, a BIST failure cannot be made from the pins, so bit 4 after a
clear that meets a BIST failure is not tested, and no case sweeps a clear
over log source 6.

Checks of the error log
~~~~~~~~~~~~~~~~~~~~~~~

``make log-clear`` runs the errorlog run with the probe on ``rtl/`` and on the
final netlist, where it must pass, and on two copies of ``rtl/`` that must
end in ``BENCH FAIL``. One copy loses the ``rtl/sf_regs.sv`` part of the 1.3
patch, the other that of the 1.3 and then the 1.1 patch. Each part is
reversed with no offset or fuzz allowed, so a patch that no longer matches
``rtl/`` stops the check instead of testing something else. The final
netlist is written from ``build/flow/final.odb`` without the bond pads and the
other cells that carry no logic.

.. list-table:: Results of ``make log-clear``
   :header-rows: 1

   * - Design
     - Expected
     - Result
   * - ``rtl/``
     - pass
     - ``BENCH PASS``, ``LOG CLEAR PROBE PASS``
   * - 1.4 final netlist (run 018)
     - pass
     - ``BENCH PASS``, ``LOG CLEAR PROBE PASS``
   * - ``rtl/`` without the 1.3 change
     - ``BENCH FAIL``
     - ``BENCH FAIL 40 errors``
   * - ``rtl/`` without the 1.3 and 1.1 changes
     - ``BENCH FAIL``
     - ``BENCH FAIL 197 errors``, ``LOG CLEAR PROBE FAIL 36``

Without the 1.3 change bit 4 reads 0 after a refused clear, so the first
refused clear already fails. Without both changes the write of
``LOG_STATUS`` is refused with the error status and the log is never
emptied.

In the sign-off bench on ``rtl/`` the errorlog run ends with ``BENCH PASS``
after 117,117 ``bus_clk`` cycles with no error, and each sweep holds both
outcomes::

  clear against an address parity error, offsets 1 to 7: cleared cleared cleared cleared refused refused refused
  clear against a tag parity error, offsets 2 to 8: cleared cleared cleared cleared refused refused refused
  clear against a late response, offsets -1 to 3: cleared cleared cleared refused refused
  clear against an address parity error with a late response waiting, edges 1 to 6: cleared cleared cleared cleared refused refused
  clear against a tag parity error with a late response waiting, edges 2 to 8: cleared cleared cleared cleared refused refused refused
  CONTROL write with filter_set against a late response, offsets -1 to 2: clear clear set set

``make bit4-mutants`` puts each mutant of the bit into a copy of ``rtl/`` and
``tb/`` by a ``sed`` on ``sf_regs`` and runs the errorlog run with the probe
on it. A mutant counts as caught only when its run ends with ``BENCH FAIL``,
so a failed build or a crash counts as a survivor. The target fails when a
``sed`` changes nothing, when the copy without a mutant fails, or when a
mutant survives. ``make bit4-mutants-case`` runs the same target with one
mutant that changes no output (``clear_refused`` loaded from ``~log_clear``
in place of ``!log_clear``), and passes only when that mutant survives while
the copy without a mutant passes.

.. list-table:: Results of ``make bit4-mutants``
   :header-rows: 1

   * - Mutant
     - Change in ``sf_regs``
     - Result
   * - none
     -
     - pass
   * - ``never_set``
     - ``clear_refused`` loads 0 on every write of ``LOG_STATUS``
     - caught, 40 errors
   * - ``never_cleared``
     - ``clear_refused`` is set by a refused write and never cleared by a
       write
     - caught, 79 errors
   * - ``out_of_compare``
     - the comparison takes bit 4 as 0, as in 1.1
     - caught, 92 errors
   * - ``read_zero``
     - bit 4 reads 0
     - caught, 88 errors
   * - ``read_inverted``
     - bit 4 reads inverted
     - caught, 108 errors

``make bit4-mutants`` gave ``BIT4 MUTANTS PASS: 5 of 5 caught, the copy
without a mutant passes``, and ``make bit4-mutants-case`` passed. Each of
these runs is a Verilator build of ten minutes or more, so ``make signoff``
runs them four at a time with its own checks, and CI does not run them.

Releases 1.1 and 1.3 were checked on their own databases by the stages and
targets of commit 06978cd:

.. list-table::
   :header-rows: 1

   * - Check
     - Release and run
     - Result
   * - errorlog run with the probe on the 1.1 RTL and the ECO's final
       netlist, and on the 1.0 RTL and the 1.0 final netlist
     - 1.1, run 014
     - passes on 1.1, fails on 1.0
   * - errorlog run with the probe on the 1.3 RTL and the 1.3 final
       netlist, and on the 1.2 final netlist
     - 1.3, run 017
     - passes on 1.3, fails on 1.2 with ``BENCH FAIL 40 errors``
   * - the five mutants of bit 4 on the 1.3 RTL
     - 1.3, run 017
     - 5 of 5 caught
   * - bench, coverage and mutants on the 1.3 RTL (nine runs)
     - 1.3, run 017
     - 9 of 9 runs pass, coverage and mutants under Coverage and mutants

Release 1.4
-----------

Release 1.4 takes the filter reset into the bus domain through a two-flop
synchronizer on ``bus_clk`` (Kanpur-SF specification, Resets and Bus
receiver), and a write frame that reaches bit 40 runs to bit 48 (Kanpur-SF
interface, SPI frame). These mend rows X1 and X2 (Kanpur-SF design review,
Release 1.4).

The filterreset run checks every answer at the pins. In zero-delay simulation
a register takes all its inputs in one instant, so an answer made of the
core's answer and the one given alone cannot appear there. What the
synchronizer changes is when the inputs of the answer register move, and a
probe in a second top-level module
(``tests/filter_reset/filter_reset_probe.sv``, with the RTL names in
``tests/filter_reset/rtl_names.svh``) watches exactly that. It follows the
inputs of the answer register in ``sf_bus_rx`` (``due_filled``,
``due_response``, ``due_answer``) and of the first record (``tenure_full``,
``sequence_number``), and fails when one of them changes in a time step
without a rising ``bus_clk`` edge while ``rst_n`` is high, or when the bus
domain is cleared outside such a step. It also requires a bus-domain clear
for every filter reset, and sorts the resets whose clear finds tenures in
flight by the phase of the rise in the ``bus_clk`` period, in 20 bins of
1 ns, all of which must be covered.

``make filter-reset`` builds the testbench with the probe and the kit's cell
and SRAM models, runs ``+test=filterreset`` on the RTL, and passes when the
run ends with ``BENCH PASS`` and the probe with ``FILTER RESET PROBE PASS``.
``make filter-reset-case`` runs the same on a copy of the RTL in which
``sf_core`` asserts the filter reset straight from ``soft_reset``, as before
the synchronizer. It checks that its edit changed exactly one line, and
passes only when the probe fails. CI and ``make signoff`` run both.

.. list-table::
   :header-rows: 1

   * - Target
     - Design
     - Expected
     - Result
   * - ``make filter-reset``
     - ``rtl/``
     - pass
     - ``BENCH PASS``, ``FILTER RESET PROBE PASS 40 resets, 20 of 20 phase
       bins, no input change between bus clock edges``
   * - ``make filter-reset-case``
     - filter reset asserted at once
     - probe fails
     - ``BENCH FAIL 79 errors``, ``FILTER RESET PROBE FAIL 120``

On ``rtl/`` every phase bin holds two clears with tenures in flight, and the
inputs changed 21,137 times, each at a ``bus_clk`` edge. Of the answers
loaded after the rise 80 were filtered and 120 given alone, and 122 answers
due near the resets differ from the answer given alone. The run took 1.06 s
of wall time with the probe. On the copy the 120 faults are 40 bus-domain
clears, 40 changes of ``due_filled`` and 40 of ``sequence_number`` inside a
``bus_clk`` cycle, each at the phase of the rise. There all 200 answers
loaded after the rise are given alone, including those at the first and
second edges after it, where the window requires the core's answer, and
these make the pin checks fail.

The run and the probe leave these cases open:

* The pin checks cannot show a mixed answer, and the probe's evidence is the
  timing of events in zero-delay RTL simulation. The clear's own timing to
  the answer register is checked on the layout through the reset-to-output
  arcs by ``make filter-reset-clear`` (+12.53 ns of setup at the slow
  corner, +1.04 ns of hold at the fast corner, run 018), which fails without
  those arcs.
* In simulation the synchronizer always clears the bus domain after the
  second ``bus_clk`` edge that follows the rise. The clear after the third
  edge, when the first stage resolves late, is accepted by the bench's
  window but never occurs.
* The run does not enter scan mode, where every domain reset is taken from
  ``rst_n`` past its synchronizer. The registers run checks only that
  ``soft_reset`` stays clear there.
* The phase of ``core_clk`` at the clear is not controlled, so the release
  of the core domain is met only at the phases that the run happens to give.
* The probe has RTL names only and does not run on a netlist.
* No simulation judges that the SPI address and data words hold through the
  core's take cycle (row X2). Every write frame of the bench runs to bit 48,
  and the sign-off crossing check holds the reason.
