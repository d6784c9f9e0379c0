Kanpur-SF design review
=======================

The plan was reviewed against the requirements before design work, and a
second time for protocol cases. The plans of releases 1.1, 1.2 and 1.3 had
their own reviews, whose rows are under those releases. Each row gives a failing case that the
review showed, its severity, the fix that the specification now carries, and
the test or run that covers it. Testbench runs are named by their ``+test`` argument
and are described in the Kanpur-SF verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A state write lands five edges after its read, so the lookups in the
       next two read slots read old words. P0 fills X, P2 reads Y and P1 reads
       X with intent to modify in consecutive slots: the third lookup misses
       P0's copy and its write erases P0's fill.
     - serious
     - Two-deep bypass in the check stage, newest match first.
     - pipeline model; ``+test=directed`` (A-s, B-t, A-s; A-s, idle, A-s;
       A-s, scrub, A-s at full rate)
   * - R2
     - The held set was released when the repair write landed while updates
       still waited, so a read with intent to modify ran ahead of a queued
       fill and left P0 with a stale copy.
     - serious
     - The set stays held until the table has no entry for it; tenures to a
       held set take no read slot and queue behind.
     - message model; ``+test=recovery`` (repair, tenures to the held set, then
       a read with intent to modify right after the repair write)
   * - R3
     - With a castout after the fill, P0 fills N into way 0 while modified V
       waits in its castout buffer. P1's read of V is not forwarded, and the
       later castout of V erases N.
     - serious
     - ``_CO`` fills move the victim to the castout register until its
       castout; a castout clears only a match; a ``_CO`` fill with the
       register in use is retried.
     - message model; ``+test=directed`` (fill, read of the victim, castout,
       read of the new line)
   * - R4
     - After a repair P0's way holds X as lost-shared. P0 upgrades X with an
       invalidate that matches no valid tag, the way stays lost-shared, and
       P1's later read gets no modified response.
     - serious
     - An INVAL from a processor that matches none of its valid tags turns
       its lost-shared ways of that set into lost-owned ways.
     - ``+test=recovery`` (planted tag error, then an upgrade from the same
       processor)
   * - R5
     - After a reset in mid-traffic the directory is cleared while the caches
       still hold lines, and enabling the filter then misses them. A late
       response sent as retry would cancel a completed tenure.
     - minor
     - The directory is updated after the clear whether or not filtering is
       enabled; software invalidates the caches after ``rdy`` and after
       every castout announced before the clear has been issued, and then
       enables the filter. A late response goes out unfiltered, is logged
       and clears filter enable.
     - ``+test=resets``; assertion that no response is late
   * - R6
     - A soft reset of the core alone restarts its FIFO read pointer while
       the bus write pointer stays, so old tenures are looked up again and
       stale responses match new tenures.
     - serious
     - The filter reset clears the core and bus domains together with both
       sides of both FIFOs; tenures are taken only with both out of reset.
     - ``+test=resets`` (filter and chip reset in mid-traffic, in each cycle
       of a FIFO transfer, from a random start; first tenure after each)
   * - R7
     - The soft-reset bit lived in the core register file that it resets, so
       the bit and its acknowledge cleared before the SPI side saw them.
     - serious
     - Soft-reset, scan and BIST bits sit in ``sf_test_ctrl`` in the
       ``spi_sck`` domain, reset by ``rst_n`` alone, off the chains, held off
       in scan mode; two frames set and clear the filter reset.
     - ``+test=resets`` (filter reset at its minimum length, then an SPI
       access and a tenure in the first cycle after release)
   * - R8
     - ``spi_sck`` runs only in frames, so a two-flop reset synchronizer on it
       releases on the first two edges of the first frame and loses two
       header bits.
     - serious
     - The SPI shift logic is held in reset while ``spi_cs_n`` is high and
       released at its falling edge.
     - ``+test=registers`` (a read as the first frame after ``rst_n``, frames back
       to back)
   * - R9
     - ``A_BIST_EN`` from a static SPI bit changes while ``A_MEN`` is high,
       which the SRAM datasheet forbids; after March C- every word is zero
       while filtering stays enabled.
     - serious
     - BIST starts and ends through a core-domain sequence that clears filter
       enable, closes the core, idles every memory enable one cycle around
       the change and clears the directory on exit.
     - ``+test=bist`` with the one-cycle assertion in each SRAM wrapper;
       March C- on the final netlist
   * - R10
     - The cell area left out scan flops, so a 1,500 um core sat at 58%, and
       twenty pads a side left no room for I/O fillers.
     - serious
     - Core sized from the scan netlist, about 1,575 um, die about 2,320 um.
     - floorplan check in CI
   * - R11
     - The backup pair did not fit under four bank pairs on a 1,500 um core
       and took the south edge meant for SPI and test.
     - minor
     - Backup pair at the south end of the west column on the larger core.
     - first placement run and its picture
   * - R12
     - The retry window was stated without the drain, while replays compete
       with new tenures.
     - minor
     - Every tenure costs one read slot, so the table drains at 16.7 M
       entries/s after the repair.
     - ``+test=workload`` (table occupancy with a repair in progress);
       ``+test=recovery`` (every tenure to the held set)
   * - R13
     - With 3.5 ns of ``bus_clk`` insertion an east input held 2 ns reaches
       its register 1.4 ns before the clock at the slow corner.
     - minor
     - ``bus_clk`` insertion aimed at about 2 ns, delay cells budgeted on bus
       inputs.
     - sign-off hold at both corners; the insertion-delay check
   * - R14
     - A BIST compare 1.7 mm away in ``sf_mbist`` does not fit after the
       macro read.
     - minor
     - Compare in each bank slice from the L1 register; only fail flags
       travel.
     - timing in mode ``bist``
   * - R15
     - The response path finishes at 86 ns against a 95 ns deadline.
     - note
     - No stage may be added between E0 and the response FIFO.
     - ``+test=phases`` (every answer checked at E8 over a sweep of clock
       phases)
   * - R16
     - The bus inputs carried no instruction or data select, so a fill could
       not reach the right bank.
     - minor
     - ``bus_tt`` tells instruction fetches and data reads apart.
     - ``+test=directed`` (fills of both caches of each processor)
   * - C1
     - A clean exclusive victim was moved to the castout register, but no
       castout follows a clean victim, so the register stayed full and every
       later fill of that cache was retried. Owned entries left after
       software invalidates the caches did the same.
     - serious
     - The fill's ``bus_tt`` says whether a castout follows (``_CO`` types);
       only those load the castout register.
     - ``+test=directed``
   * - C2
     - Two upgrades of one line sampled one bus clock apart both completed:
       the second lookup found that P1 no longer held the line, which was
       not a retry condition, so P1 took ownership of a copy that it had
       lost.
     - serious
     - An INVAL is retried when another master's kill of the same line was
       sampled in the previous eight bus clocks, also when the answer is
       conservative or unfiltered, and every INVAL is retried when the bus
       receiver answers alone.
     - message model; ``+test=directed``
   * - C3
     - A modified line in a way that became lost-owned was evicted: moving
       nothing lost the forwarding of a read before the castout, and moving
       the damaged tag left the register full for good. A write-back from the
       lost way matched nothing.
     - serious
     - A castout register can hold a lost victim that covers its whole set
       until the processor's next castout there; an otherwise unmatched
       castout clears the lost way that ``bus_way`` names.
     - ``+test=recovery``; ``+test=directed``
   * - C4
     - A ``_CO`` fill to a held set completed with the conservative answer,
       while its castout register was taken by a later fill of the same
       processor before the replay needed it.
     - serious
     - A deferred ``_CO`` fill reserves its castout register; while it is
       reserved that processor's ``_CO`` fills are retried.
     - message model; ``+test=recovery``
   * - C5
     - Tenures sampled just before, during or in flight across a filter reset
       had no record in the reset bus receiver and were answered with the
       inactive value, as if no processor held the line.
     - serious
     - The answer stage is cleared by the chip reset only and answers alone
       through a filter reset (unfiltered, INVAL retried); its reset value is
       the retry answer, held through the tenth ``bus_clk`` edge after
       ``rst_n`` rises (the eleventh when ``rst_n`` rises at an edge), since
       an INVAL sampled in the reset may follow a kill of its line.
     - ``+test=resets``

Release 1.1
-----------

The first plan of release 1.1 kept an error that met ``log_clear`` in the
same core cycle. Its review against the requirements showed the faults
below, and the plan was rewritten as the Kanpur-SF specification now gives
it. Rows E3 to E6 concern the ECO on the release 1.0 database and its
sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Software reads ``LOG_STATUS`` and the entries, a scrub error then
       enters ``LOG2``, and the ``log_clear`` of the next frame wipes it
       unread. The window is the whole clearing frame, about 210 core
       cycles, and not one cycle.
     - serious
     - The clear is a write of ``LOG_STATUS`` that empties the log only when
       the written value equals ``LOG_STATUS`` in the core cycle in which it
       takes effect. Any other value changes nothing, and software reads the
       log again.
     - ``+test=errorlog`` (an error of each kind between the read and the
       clear)
   * - E2
     - A late response clears ``filter_enable`` between the read and the
       write of a ``CONTROL`` read-modify-write, which 1.0 needed to set
       ``log_clear``. The write sets it again on a directory that may lack
       the late tenure's update.
     - serious
     - ``log_clear`` leaves ``CONTROL``. A written 1 sets ``filter_enable``
       only together with ``filter_set`` (bit 3, reads 0).
     - ``+test=errorlog`` (late response inside a ``CONTROL``
       read-modify-write)
   * - E3
     - The frozen placement check and the ECO's goals fail on a correct
       ECO. A filled start database has no free sites, a refill differs
       around every change, and the antenna diodes are not in the cone.
     - serious
     - One named start database. Fillers are removed, the change is placed,
       dead gates are removed, the changed nets are repaired, fillers are put
       back, the changed nets are routed, antennas are repaired, and the die
       is filled and sealed. Fillers and diodes are excepted by master, and
       the goals count logic cells with an allowance.
     - the ECO's sign-off configuration, frozen group and goals
   * - E4
     - Cases with one event at a time miss a waiting flag dropped in the
       clearing cycle, and a gate-level run can shift the clear by one core
       cycle, so that the 1.0 logic passes too.
     - minor
     - Cases with a waiting flag and with a full log. The testbench shows by
       probing that the clear and the event meet in one cycle, and the cases
       must fail on the 1.0 final netlist.
     - ``+test=errorlog`` cases with a waiting flag and a full log; the
       same-cycle probe check (``make log-clear-probe``); gate-level runs of
       the ``errorlog`` cases on the 1.0 and 1.1 final netlists
   * - E5
     - Removing the dead gates removes 1.0 hold cells on paths into the
       changed registers, and the copied cone brings none.
     - minor
     - Slew, capacitance and hold are repaired on the changed nets before
       routing.
     - the ECO's sign-off, hold at the fast corner
   * - E6
     - A resynthesis that read the unpatched RTL would change nothing and
       still pass equivalence.
     - minor
     - The ECO's design is the patched RTL copy, so the RTL comparison is
       made against release 1.1.
     - the ECO's sign-off, rtl check against the patched RTL

Release 1.2
-----------

The first plan of release 1.2 (spare cells on the 1.1 base) was rewritten
after the faults below were shown against the requirements. The runs named
here are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare flip-flops with their clock tied low are about 150 unclocked
       register pins, which the constraint check rejects, and a fix that
       uses one needs a clock anyway.
     - serious
     - Each spare flip-flop joins the nearest ungated clock leaf with room
       below the fanout limit; the flops stay off the scan chains, and the
       frozen clock-tree item excepts them by name.
     - Spare rules of the floorplan check (``spare_inputs``); the 1.2
       sign-off of run 016 (``constrained`` and ``clocks`` pass with 5,831
       clock pins, ``frozen`` clock_tree 0 changes) and the scan shift
       simulation on the 1.2 netlist (``make spares-checks``).
   * - S2
     - Every site that a spare takes held a 1.1 filler, so the frozen
       placement item or the cells-added goal fails on fillers; an antenna
       diode fails the same way.
     - serious
     - Fillers and diodes are not counted by the frozen check, as in 1.1;
       the goal counts the 1,566 spare cells exactly.
     - ``signoff/kanpur_sf_spares.toml`` goals in run 016: 1,566 cells
       added, 0 removed, moved or resized, ``frozen`` placement 0 changes.
   * - S3
     - 70 to 80 groups of 272 um2 are about 3% of the logic's area, not 2%.
     - minor
     - Stated with the real mix of 18 cells (294 um2) and 87 groups, and
       utilization given with and without spares.
     - ``spare_count`` in runs 015 and 016 (1,566 spares, 25,572 um2, 3.4%
       of the 1.1 standard-cell area of 742,371 um2; utilization 61.5% with
       spares, 60.4% without).
   * - S4
     - On a 150 um grid a cell at the centre of a square is 106 um from each
       point before the group's spread, and cells beside the keep-out are
       146 um from a group.
     - minor
     - The rule is 125 um from a logic cell to a cell of a complete group,
       with extra groups beside the keep-out, the macros and in the
       channels.
     - ``spare_cover`` (worst 102.6 um in runs 015 and 016) and its
       missing-group case, which fails with 170 cells beyond 125 um.
   * - S5
     - A dont_touch instance refuses connection edits, so the tie step, and
       any change that uses a spare, stops at its first edit.
     - minor
     - dont_touch is set after the ties and clocks; a change clears it on
       the spare that it uses and sets it again.
     - ``flow/spares_place.tcl``, which sets dont_touch last, and
       ``flow/spares_route.tcl``, which clears and sets it around a move;
       doc/backend.rst, Taking a spare into use. No change has yet taken a
       spare into use, so the clearing has run only in the routing stage.
   * - S6
     - The rules "every group complete, every input tied, no output
       connected" fail on the first metal-only change that uses a spare.
     - minor
     - Completeness and distance hold on the base; the tie and open-output
       rules apply to spares that the list marks unused.
     - ``spare_inputs``, ``spare_outputs`` and the used-spare case, run on
       the 1.2 final database in run 016.

Release 1.3
-----------

The first plan of release 1.3 (a refused-clear status bit made with spare
cells alone on the 1.2 base) was rewritten after the faults below were shown
against the requirements. The bit's function, its resets and the scan case
were found sound. The runs named here are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The used flip-flop keeps SCE and SCD on its group's tie-low cell,
       which is still marked unused, so the spare check's tie rule fails on
       the 1.3 database ("tie cell drives a used spare").
     - serious
     - ``flow/eco2_patch.tcl`` marks that tie-low cell in use with the
       flip-flop (``spare_71_1812_tielo2``); its other loads stay tied
       spares.
     - ``make eco2-spare-check`` on the 1.3 database with the 1.3 list, with
       the three 1.2 bad cases and a fourth: the list without the tie cell
       marked fails ``spare_tie_nets``.
   * - M2
     - Writing the spare list again with the spares of 1.3 breaks the 1.2
       list check that ``make signoff`` still runs.
     - serious
     - 1.3 has its own list, ``doc/spares_1_3.csv``, compared with its own
       database; ``doc/spares.csv`` stays the 1.2 list.
     - ``spares-list-check`` and ``eco2-spare-list-check``, both in
       ``make signoff``.
   * - M3
     - Antenna repair as in 1.1 and 1.2 removes every filler, inserts
       diodes and places fillers again, so one marker changes the active and
       contact layers while the cell figures, which leave diodes out, read 0.
     - serious
     - ``flow/eco2_route.tcl`` removes no filler and inserts no diode; an
       antenna is mended by a layer jump, and the stage stops on a violation
       left.
     - The 1.3 sign-off (frozen ``base_layers``, antenna check) and the
       mask list, in run 017; no antenna violation occurred there, so the
       layer jump has not run.
   * - M4
     - The mask list compares 1.3 with a rebuilt 1.2 stream, so a flow
       change that moved the rebuilt base would pass as metal-only while the
       base masks already made differ.
     - serious
     - Per-layer digests of the released 1.2 stream are committed
       (``eco/release_1_2_layers.csv``), and the mask list is taken only
       after the rebuilt 1.2 base layers match them.
     - ``make mask-list``, and ``make mask-list-case``, which must fail on
       the 1.0 and 1.1 streams.


Release 1.4
-----------

Two faults at crossings were found in the released design (1.0 to 1.3).
Zero-delay RTL simulation shows neither, because it clears every bit of a
reset in the same instant. Release 1.4 mends both and is laid out anew.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The filter reset cleared the bus-domain registers at the instant
       ``soft_reset`` rose, at any phase of ``bus_clk``. The answer register
       and the records, which only the chip reset clears, take their inputs
       from those registers, so an answer captured within the window could
       mix the core's answer and the retry answer: an INVAL of a shared
       line could go out with no snoop and no retry. The sign-off crossing
       entry of ``soft_reset`` had no ``to``, so every path from it was
       taken as listed.
     - serious
     - ``soft_reset`` enters the bus domain through a two-flop synchronizer,
       and both domains are cleared from its output, just after a
       ``bus_clk`` edge, so both FIFO sides still clear together. The
       crossing entries name their targets.
     - ``+test=filterreset`` (filter resets swept over every phase of
       ``bus_clk`` under traffic) with the answer-register probe of
       ``make filter-reset``, which fails on the old reset; the clear's
       timing through the reset-to-output arcs (``make
       filter-reset-clear``); sign-off ``crossings``.
   * - X2
     - The SPI address, direction and write data were said to hold while the
       handshake runs, but ``spi_cs_n`` high clears them at once, and a
       write frame ending 15 to 25 ns after bit 40 ends inside the core's
       take cycle, so part of a word could be written to another register.
     - serious
     - A write frame that reaches bit 40 runs to bit 48, so the words hold
       for at least eight ``spi_sck`` periods after the request. The crossing
       reason and the constraints say so.
     - Kanpur-SF interface document, SPI frame; sign-off ``crossings``
       (reason only, as the check does not judge data stability).
