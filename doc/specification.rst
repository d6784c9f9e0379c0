Kanpur-SF specification
=======================

Kanpur-SF is a snoop filter for the shared bus of a four-processor flight
computer. It keeps a duplicate of the level-one instruction and data tags of
every processor and forwards each snoop only to the processors that may hold
the line. The chip is one flat level, ``kanpur_sf``, in IHP SG13G2 with its pad
ring, ten single-port SRAM macros and about 32,000 standard cells. The tag
arrays are protected by parity and a backup copy of the line states, so that a
single-event upset costs bandwidth and never coherence.

Ports, registers and the SPI frame are specified in the Kanpur-SF interface
document. The floorplan and power grid are derived in the Kanpur-SF floorplan
document.

This specification describes release 1.4. Its layout is built anew by the
main flow from the RTL, which holds the changes of releases 1.1 and 1.3 and
the filter reset synchronizer of 1.4 (see Bus receiver and Resets).
Releases 1.1 to 1.3 were changes made in turn on the routed database of
release 1.0: 1.1 changes how the error log is cleared and how
``filter_enable`` is set (see Error log and Filter enable), 1.2 adds spare
cells, and 1.3 adds the status bit ``clear_refused`` to ``LOG_STATUS`` (see
Error log).

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``sf_bus_rx``
     - ``bus_clk``, ``core_clk``
     - samples tenures, address parity and invalidate conflicts; tenure FIFO
       toward the core; response FIFO and the answer stage toward the pads
   * - ``sf_lookup`` with eight ``sf_bank``
     - ``core_clk``
     - read and write of the ten macros, per-bank check and decision, bypass,
       castout registers, directory update
   * - ``sf_merge``
     - ``core_clk``
     - joins the eight bank decisions into one response
   * - ``sf_recover``
     - ``core_clk``
     - held sets, repair words, pending-snoop table and replay
   * - ``sf_scrub``
     - ``core_clk``
     - background parity scrub of all 256 sets
   * - ``sf_spi``
     - ``spi_sck``, ``core_clk``
     - SPI target, register file, error log and counters
   * - ``sf_test_ctrl``
     - ``spi_sck``
     - filter reset, scan and BIST controls
   * - ``sf_mbist``
     - ``core_clk``
     - March C- on all ten macros through their BIST ports

Wrappers hide the technology cells: ``sf_sram_256x48``, ``sf_sram_256x32``,
``sf_clock_gate``, ``sf_sync`` (two-flop synchronizer), ``sf_clock_mux`` and
one wrapper per pad type. ``sf_core`` holds every unit below the pad ring.

Caches and the directory
------------------------

Each processor has an instruction cache and a data cache of 16 KiB, two-way
set associative with 32-byte lines and 256 sets. A line address is
``bus_a[31:5]``. The set index is ``bus_a[12:5]`` and the tag is
``bus_a[31:13]`` (19 bits).

The directory has one bank for each processor and cache, eight in all. Bank
``b = 2p + c`` belongs to processor ``p`` and cache ``c`` (0 instruction,
1 data). Each bank is one 256x48 macro whose word holds way 0 in bits 23:0 and
way 1 in bits 47:24.

.. list-table:: Directory way (24 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 18:0
     - tag
   * - 21:19
     - state
   * - 23:22
     - parity: bit 22 is the even parity of the even-numbered bits 0 to 20,
       bit 23 the even parity of the odd-numbered bits 1 to 21

.. list-table:: Way states
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 000
     - invalid
     - the processor does not hold a line in this way
   * - 001
     - shared
     - the processor may hold the line read-only
   * - 010
     - owned
     - the processor may hold the line exclusive or modified
   * - 101
     - lost-shared
     - the tag was lost in a repair; the way may hold any line of the set,
       read-only
   * - 110
     - lost-owned
     - the tag was lost in a repair; the way may hold any line of the set,
       possibly modified

The codes 011, 100 and 111 never occur and are treated as a parity error. The
all-zero word is an invalid way with good parity, so a cleared directory is
written with zeros.

Two 256x32 backup macros hold the line state of every way in a second copy.
Backup 0 holds banks 0 to 3 (processors 0 and 1), backup 1 holds banks 4 to 7.
Entry ``k = 2 (b mod 4) + w`` for way ``w`` takes bits ``3k+2`` to ``3k``: two
state bits (00 invalid, 01 shared, 10 owned, 11 illegal) and above them their
even parity. Lost states are backed up as the state that they remember. Bits
31:24 are written as zero and never read. Every write of a bank word writes
the backup word of the same set in the same slot.

Bus protocol as seen by the filter
----------------------------------

A tenure is sampled at the ``bus_clk`` edge E0 where ``bus_ts_n`` is low. A new
tenure can start at every edge. The filter answers each coherent tenure in one
fixed cycle: the answer is launched at E7 and is valid at E8, so the answers of
back-to-back tenures occupy consecutive cycles. The filter is the only agent
that retries address tenures, so a tenure that it does not retry completes.

A tenure is coherent when ``bus_gbl_n`` is low and ``bus_tt`` holds one of the
codes below. Every other tenure is non-coherent: it is not looked up and its
answer has every output inactive.

.. list-table:: Transfer types
   :header-rows: 1

   * - ``bus_tt``
     - Name
     - From a processor
     - From a non-caching master (4 to 7)
   * - 00001
     - IFETCH
     - instruction-cache fill of way ``bus_way``, loaded shared
     - read
   * - 00010
     - READ
     - data-cache fill of way ``bus_way``; the victim needs no castout
     - read
   * - 00011
     - READ_CO
     - as READ; the victim is modified and its castout will follow
     - read
   * - 00100
     - RWITM
     - data-cache fill of way ``bus_way``, loaded owned; no castout follows
     - write (kill)
   * - 00101
     - RWITM_CO
     - as RWITM; the victim's castout will follow
     - write (kill)
   * - 00110
     - INVAL
     - upgrade of a shared data-cache line held in way ``bus_way``
     - write (kill)
   * - 00111
     - CASTOUT
     - write-back of a modified data-cache line from way ``bus_way`` or from
       the castout buffer
     - write (kill)

A kill tenure is a coherent RWITM, RWITM_CO or INVAL from any master, or a
coherent write from a non-caching master. A write with ``bus_gbl_n`` high is
not a kill and does not enter the conflict history.

Processor assumptions
~~~~~~~~~~~~~~~~~~~~~

The filter is correct for processors that behave as follows.

* A processor stops using the victim way when its fill tenure completes. A
  fill whose victim is modified is a ``_CO`` type, and that processor then
  casts the victim out with a CASTOUT tenure after the fill, from a castout
  buffer whose state is frozen from the fill on. It has at most one castout
  outstanding per data cache and always issues the announced castout, even
  after a snoop has read the buffered line.
* A clean victim, exclusive or shared, is dropped silently by a non-``_CO``
  fill. Lines dropped without a tenure (cache invalidation by software) are
  dropped silently as well.
* A processor that receives ``snp_en`` for a kill drops its copy at E8 of that
  tenure. One that receives ``snp_en`` for a read of a line that it owns
  supplies the data and keeps the line shared.
* A processor ignores its own ``snp_en`` bit during its own tenure.
* A processor upgrades a shared line with INVAL and, once the INVAL is
  retried, issues it again only if it still holds the line; otherwise it
  fetches the line with RWITM.
* The instruction cache never holds a modified line.
* A kill snoop that hits the castout buffer takes the line. The processor
  still issues the announced CASTOUT, and it writes no data.
* An owner that supplies a read also updates memory, so that a shared line
  can be dropped silently.
* A processor does not fill a line that is still waiting in its own castout
  buffer.

Answer
~~~~~~

.. list-table::
   :header-rows: 1

   * - Output
     - Asserted when
   * - ``snp_en[p]``
     - processor ``p`` other than the master may hold the line: a valid way of
       either of its banks has the tag, a way of either bank in that set is
       lost, or its castout register covers the line
   * - ``rsp_shd_n``
     - some ``snp_en`` bit is asserted; the master then loads the line shared
   * - ``rsp_mod_n``
     - another processor may own the line: an owned or lost-owned way, or its
       castout register covers the line
   * - ``rsp_rty_n``
     - the tenure is retried and nothing changes; the other outputs are then
       inactive

A processor's CASTOUT is answered with every output inactive, since no other
cache can hold a line that its master owns, also when its set is held and
when filtering is disabled. With the filter disabled (control
bit ``filter_enable`` clear), and in the conservative answer, all four
``snp_en`` bits and both ``rsp_shd_n`` and ``rsp_mod_n`` are asserted. This is
called the unfiltered answer. Retry takes precedence over every other answer.

Retry conditions
~~~~~~~~~~~~~~~~

A coherent tenure is retried, and changes nothing, when any of these holds:

#. its address parity is wrong (``bus_ap[i]`` is the even parity of the
   address bits ``bus_a[j]`` with ``j mod 4 = i``, for ``j`` from 5 to 31);
#. it is an INVAL from a processor, and a kill tenure from another master to
   the same line was sampled in the previous eight bus clocks (invalidate
   conflict);
#. it is a ``_CO`` fill and the master's castout register is occupied or
   reserved;
#. its set is held and the pending table is full;
#. it finds a parity error in a new set while every held-set register is in
   use;
#. the bus receiver answers it alone (see Bus receiver) and it is an INVAL;
#. it is sampled during a chip reset or its answer is due by the tenth
   ``bus_clk`` edge after ``rst_n`` rises (the eleventh when ``rst_n`` rises
   at an edge; see Bus receiver);
#. the tenure FIFO is full when it is sampled.

The invalidate conflict covers two upgrades of one line inside the answer
latency. When P0's INVAL is sampled at E0 and P1's at E1, the first lookup
makes P0 the owner and clears P1's way, but P1 learns of the kill only at E8
of P0's tenure. Without the retry P1's tenure would complete and P1 would take
ownership of a copy that it has lost. The conflict is counted from every kill
tenure with good parity, whether it was itself retried or not, so that it can
be computed at E0 for the tenure FIFO and for the answers that the bus
receiver gives alone. A kill that was itself retried costs at most one extra
retry, and the first INVAL of a group always passes this test.

Directory update
~~~~~~~~~~~~~~~~

Every tenure that is not retried updates the directory at lookup time, or at
replay when its set is held, whether or not filtering is enabled. The master's
fill state depends on the answer that it received.

.. list-table::
   :header-rows: 1

   * - Tenure from processor ``m``
     - Master's banks
     - Other processors' banks
   * - IFETCH
     - instruction way ``bus_way`` takes the tag as shared
     - owned ways with the tag become shared
   * - READ, READ_CO
     - data way ``bus_way`` takes the tag, owned if ``rsp_shd_n`` was not
       asserted, else shared
     - owned ways with the tag become shared
   * - RWITM, RWITM_CO
     - data way ``bus_way`` takes the tag as owned
     - ways with the tag become invalid
   * - INVAL
     - the data way with the tag becomes owned; with no such way, lost-shared
       ways of that set become lost-owned, and with none of those either, way
       ``bus_way`` takes the tag as owned
     - ways with the tag become invalid
   * - CASTOUT
     - see Castouts
     - none

A fill that writes the tag into way ``bus_way`` also invalidates the master's
other way of that bank if it holds the same tag, which can only be a line that
the processor dropped silently, so no bank holds one tag in two ways. A read
from a non-caching master turns owned ways with the tag into shared ways. A write from a non-caching master makes every way with the tag invalid.
Lost ways change only as the master's own tenures say: a fill into a lost way
rewrites it, a castout can clear it, and an INVAL of a line that matches no
valid tag turns the lost-shared ways of that set in the master's data bank
into lost-owned ways
(the upgrade may be of the lost line).

Castouts
~~~~~~~~

Each data bank has a castout register: valid, lost, reserved, set and tag. A
reserved register is valid and lost with the set of a deferred fill; it
covers that set for snoops, and no castout releases it. A
``_CO`` fill moves its victim to the register when the fill's lookup is made.
The victim is the way ``bus_way`` of the master's data bank. An owned victim
is held by set and tag. A victim in any other state is held as lost, and then
covers every line of its set, because a lost or stale way gives no tag to
match and the processor's castout must still be answered conservatively until
it arrives. The fill itself then rewrites the way.

A CASTOUT from processor ``m`` acts on the first of:

#. ``m``'s castout register, if it is valid, not reserved and matches (set and
   tag, or set alone when lost): the register is cleared;
#. an owned data way with the tag: it becomes invalid;
#. way ``bus_way``, if it is lost: it becomes invalid;
#. nothing.

A ``_CO`` fill into a set that is held goes into the pending table and is
answered before its lookup. Its castout register is then reserved (valid,
lost and reserved, with the fill's set) when the fill is deferred, and loaded
with the victim at replay. A deferred fill can therefore never find the
register occupied after its tenure has completed. While the register is valid
or reserved, that processor's ``_CO`` fills are retried.

Lookup pipeline
---------------

``sf_lookup`` reads all ten macros at one set index and writes them back
later. The macro clock is ``core_clk``. Read and write slots alternate, so one
lookup is issued every two core cycles (66.7 M lookups/s against at most
50 M tenures/s).

.. list-table::
   :header-rows: 1

   * - Core cycle
     - Stage
   * - L0
     - the selected request is in the L0 register and drives the set index to
       the ten macros, which sample it at the end of the cycle (read edge)
   * - L1
     - macro access (5.3 ns clock to data at the slow corner); read data
       registered in each bank slice
   * - L2
     - per bank: bypass, parity check, two-way compare, filter decision;
       held-set, castout-register and retry checks
   * - L3
     - merge of the eight banks into one response; directory update computed
   * - L4
     - response into the response FIFO; update register drives the macros at
       the next write edge

A lookup's state write lands five edges after its read, so the lookups in the
next two read slots read old words. The check stage compares its set index
with the updates of the two previous lookups and takes the newest matching
words instead of the read data. This is the only bypass, and nothing stalls.
A lookup that changes any way writes the words of all ten macros of its set in
its write slot, and one that changes nothing writes nothing. The held-set
registers are updated at the end of L2, and the castout registers at the end
of L3 with the directory update, so the next lookup's check stage sees both.

Each read slot carries two parts, an answer part and a lookup part. The answer
part is the next tenure from the tenure FIFO. The lookup part is chosen in
priority order:

#. that tenure, unless it is to be retried on its flags or its set is held;
#. the oldest replay whose set has been repaired;
#. a scrub read, when one is due;
#. nothing (the macros are not enabled).

A tenure to a held set therefore takes no read slot. It gets the conservative
answer in its own slot and its update waits in the pending table, so every
tenure costs exactly one read slot, at lookup or at replay.

Timing of one tenure
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - E0 capture into the tenure FIFO (3.5 ns insertion and clock to output)
     - 4 ns
   * - write pointer synchronizer and FIFO read
     - 3 core cycles
   * - wait for a read slot
     - 2 core cycles
   * - L0 to L4
     - 5 core cycles
   * - total on the core side
     - 86 ns
   * - response pointer synchronizer
     - 2 bus cycles before E7

The core side must finish within 95 ns of E0, so no stage may be added between
E0 and the response FIFO. An assertion in the testbench holds every answer
valid at E8, at every phase of the two clocks.

Recovery
--------

A parity error in a bank way (or an illegal state) found at L2 holds the set.
The lookup that found it writes the repair in its own write slot: each failing
way takes the state that the backup gives, invalid ways are cleared and the
others become lost-shared or lost-owned. A backup entry with a parity error
next to a good bank way is rewritten from that way. If a bank way and its
backup entry both fail, every way of that bank in the set becomes lost-owned.
The answer of the lookup that found the error is the conservative one. A
repaired word holds a zero tag in each lost way and all zeros in each invalid
way, and the backup entries are always rebuilt from the bank states written
with them. An error in backup entries alone holds no set: the lookup is
answered exactly and writes all ten words with the backup rebuilt from the
banks, which counts as a repair. When the pending table is full the tenure
that found the error is retried, and the repair is still written. A ``_CO``
fill retried for its castout register makes no update, but an error that its
lookup reads is logged, counted and repaired as for any other tenure, and its
set is held with nothing deferred. A lookup
logs at most one error, in the order of sources 6, 3, 1 and 2, and the lowest
macro first.

.. list-table:: Held-set registers (four)
   :header-rows: 1

   * - Field
     - Meaning
   * - valid
     - the set is held
   * - set
     - set index
   * - repaired
     - the repair write has been issued
   * - count
     - pending-table entries for the set

A fresh tenure whose set is held, or becomes held while it is in flight, is
pushed into the pending table at L3 (including the tenure that found the
error) and gets the conservative answer. A replay starts once its set's
repair write has been issued. The bypass covers the replays that read before
the repair write lands. A set is released when its repair has been issued and
its count is zero. A tenure counts against its held set from the cycle in
which it is found to go to the pending table (at L0 when it takes no read
slot, at L2 when its set has become held in flight), so that the set is not
released while such a tenure is still in the pipeline. A parity error found by a replay repairs the set again and
leaves the entry in the table to be replayed after that repair; the replay
already issued behind it is cancelled before its check stage and the table is
read again from its head, so a replay only writes when its entry is the
oldest of its set. An error read by a tenure whose set became held while it was in flight
is not logged or repaired, because that set is being repaired already and its
replay reads it again. An error found
while all four held-set registers are in use is logged; the tenure is retried
and the set is repaired when a later lookup or the scrubber finds it.

The pending table is a FIFO of ``PENDING_DEPTH`` entries, each with the line address,
``bus_tt``, ``bus_mid`` and ``bus_way``. Updates replay in arrival order, one
per free read slot, and an entry whose set is not yet repaired blocks those
behind it. A replayed fill takes the state that its conservative answer implies
(shared for IFETCH and READ, owned for RWITM and INVAL).

Drain arithmetic: every tenure costs one read slot, so at the full bus rate
(50 M tenures/s against 66.7 M slots/s) the table drains by 16.7 M entries/s
once the repair has landed, whatever share of tenures goes to the held set.
While the repair is pending every tenure to the held set adds an entry, so a
table of 48 entries lasts 48 bus clocks when every tenure goes to that set,
and then drains in 48 / 16.7 M = 2.9 us. The repair is written in the slot of
the lookup that found the error, so with one error at a time the table holds
only the few tenures in flight and never fills; it fills only when replays
keep finding errors.

``PENDING_DEPTH`` is 48. The plan allowed 16 to 48 entries, to be set after
the first synthesis so that the design comes nearest 32,000 cells. An entry
costs about 72 cells, and at 32 entries the first synthesis gave 27,418 cells
without the mapper's buffers, so even 48 entries leave the design about 2,300
cells short of the estimate (run 000 in the run records).

Scrubber
--------

``sf_scrub`` reads sets 0 to 255 in turn through lookup parts that are
otherwise free, and checks the parity of all ten words. An error starts a
repair as above, with no table entry. Held sets are skipped. The rate field
``scrub_rate`` (``n`` from 0 to 15) requests one read every ``2^(n+1)`` core
cycles, so 0 takes every free slot and 15 one set per 65,536 cycles. A pass is
counted when the read of set 255 is issued. The scrubber runs only while the
core is open.

Bus receiver
------------

``sf_bus_rx`` writes each coherent tenure at E0 straight into an eight-entry
asynchronous FIFO (Gray pointers, two-flop synchronizers) with a five-bit
sequence number, its address parity result and its invalidate-conflict flag.
The conflict history is an eight-stage shift register, one stage per bus
clock, holding the line address and master of each kill tenure with good
parity.

The answer stage keeps one record per bus clock for eight clocks and loads
the output register at E7. Responses are taken from the response FIFO as they
arrive and filed with the record of their sequence number; a response for
which no record waits is dropped. A tenure that was not written into the FIFO
is answered alone: retry for a parity error, a full FIFO or any INVAL, no
answer for a processor's CASTOUT, and the unfiltered answer otherwise. A
tenure that was written but whose response has not arrived by E7 is late. It
is answered retry only for a parity error or an invalidate conflict (which the
core retries too), with no answer for a processor's CASTOUT and the unfiltered
answer otherwise, because the core may already have made its update. A late
response while the core is open clears ``filter_enable`` and is logged as
source 5, since its directory update may be missing. A ``CONTROL`` write in
the same core cycle does not undo the clear (see Filter enable). Each late
answer reaches the core as a change of a toggle through a two-flop
synchronizer on ``core_clk``, so the core sees every late response only while
``core_clk`` runs faster than ``bus_clk``, as it does at the rated clocks.
With ``core_clk`` stopped or slower than ``bus_clk``, late responses that the
core does not sample apart cancel in pairs, go unlogged and leave
``filter_enable`` set, and the clear and the core's own lookup of a late
tenure come in either order. No response is expected to be late: at full bus
rate the answers stay on time with the response written up to nine core
cycles after the tenure leaves the FIFO.

The answer stage and its output register are cleared by the chip reset only.
Their reset value is the retry answer, and the stage leaves reset through its
own two-flop synchronizer on ``bus_clk``. Tenures sampled before the third
``bus_clk`` edge after ``rst_n`` rises have no record, so the retry answer is
driven in every slot through the tenth edge. When ``rst_n`` rises within the
setup and hold window of a ``bus_clk`` edge, that edge may not take it: the
stage then leaves reset one edge later, tenures sampled before the fourth
edge have no record, and the retry answer is driven through the eleventh
edge. Retry is the only answer that is safe for every tenure without a
record: an INVAL sampled in the reset may follow another master's kill of its
line, and an unfiltered answer would let it complete. Through a filter reset
the answer stage goes on answering alone, on ``bus_clk`` edges only. The filter reset enters the bus domain through a
two-flop synchronizer on ``bus_clk``, so the registers that it clears there
change just after a ``bus_clk`` edge, and the inputs of the answer register
and of the records never change inside the capture window of an edge.

A coherent tenure is written into the FIFO only while the core is open
(``core_open``, synchronized into the bus domain) and the FIFO has room. The
core is open from the end of the directory clear until a reset or a BIST
start.

SPI and registers
-----------------

``sf_spi`` is an SPI target in mode 0 with 48-bit frames. Its shift logic runs
on ``spi_sck``; it is held in reset while ``spi_cs_n`` is high or ``rst_n`` is
low, and leaves reset at the falling edge of ``spi_cs_n``, half a period before
the first ``spi_sck`` edge. Accesses
to core registers cross to ``core_clk`` by a four-phase request and acknowledge
handshake with two-flop synchronizers on both sides. The core side takes a
request only after it has seen the request low once since its own reset, so a
request that was raised while the core was in reset is never carried out
late. An access that has no acknowledge by its status bits returns the error
status and changes nothing. Test-control registers live in ``sf_test_ctrl`` in
the ``spi_sck`` domain and are written directly.

Error log
~~~~~~~~~

The error log keeps up to eight entries in arrival order and counts the
errors that arrive while it is full, up to 65,535. It takes one entry per
core cycle. A lookup error is logged in its own cycle. A late response or a
BIST failure waits in a flag of its own until a cycle without a lookup error,
and a waiting late response goes before a waiting BIST failure. Late
responses that arrive while the flag waits make no entry of their own. The
entry fields and sources are given in the Kanpur-SF interface under Registers.

Software handles errors by reading ``LOG_STATUS`` and the entries, and then
writing the value that it read back to ``LOG_STATUS``. The write empties the
log only if that value still equals ``LOG_STATUS`` in the core cycle in which
the write takes effect. An error logged after the read therefore refuses the
clear and stays in the log, and software reads the log again. The errors of
the clearing cycle itself, and those waiting in a flag, enter the emptied log
as in any other cycle. With this sequence a clear never removes an entry
that software has not read. The steps are given in the Kanpur-SF interface
under Registers.

``LOG_STATUS`` bit 4, ``clear_refused``, records the outcome of the last write
of ``LOG_STATUS`` that was carried out. A write whose value does not equal
``LOG_STATUS`` in the core cycle in which it takes effect sets it, and a write
that empties the log clears it. It is reset with ``log_count``, so every chip
or filter reset clears it together with the log. A write that is not carried
out (error status), a read, and an access to any other register leave it as
it is. The bit takes part in the 32-bit comparison like every other bit, and
bits 15:5 read 0 and are compared as 0. The value that software read, written
back unchanged, is therefore accepted whatever bit 4 reads. After a refused
clear software reads ``LOG_STATUS`` with bit 4 set, handles the new errors and
writes that value back. If nothing was logged in between, the write empties
the log and bit 4 returns to 0. A write that differs from the register in
bit 4 alone is refused, and bit 4 is 1 after it.

A clear that meets an error in its own cycle (a lookup error, or a late
response or BIST failure waiting in its flag) empties the log, the error
enters as ``LOG0`` and bit 4 is 0. A refused write in the same cycle leaves
the log as it was, the error is appended or counted as lost, and bit 4 is 1.
When bit 4 reads 0 after the write, the log was emptied, and every entry that
it holds was logged from the clearing cycle on.

In release 1.0 ``CONTROL.log_clear`` emptied the log and cleared its lost
count whatever the log held, and the errors of the clearing cycle and the
waiting flags were dropped. An error logged after software had read
``LOG_STATUS`` was wiped unread. The
window spanned at least the clearing frame, about 210 core cycles. Only a
counter recorded such an error, where its kind has one, without its set or
macro, so a set that had stopped filtering for a processor could not be
traced.

In releases 1.1 and 1.2 bits 15:4 of ``LOG_STATUS`` read 0. The write of
``LOG_STATUS`` was acknowledged with the normal status whether it emptied the
log or not, so software told a refused clear from an accepted one only by
comparing the entries that it had read with those that the log held after
the write.

Filter enable
~~~~~~~~~~~~~

``filter_enable`` is cleared by every chip or filter reset, by a late
response and at a BIST start, and a ``CONTROL`` write in the same core cycle
does not undo the clear. A ``CONTROL`` write with bit 0 at 0 clears it. A
write sets it only when bit 0 and ``filter_set`` (bit 3, which reads 0) are
both 1, and a write with bit 0 at 1 alone leaves it as it is. Software changes
the scrubber and interrupt fields by a read-modify-write of ``CONTROL``, and
a late response between the read and the write then leaves ``filter_enable``
clear, as it must stay until software has invalidated the caches.

In release 1.0 every ``CONTROL`` write loaded ``filter_enable`` from bit 0.
Such a read-modify-write enabled the filter again after a late response, on
a directory that might lack the late tenure's update.

Test control
------------

``sf_test_ctrl`` is reset by ``rst_n`` alone and stays off the scan chains, so
that its controls hold during shift. Scan mode needs both ``test_mode`` high
and the SPI bit ``scan_mode`` set. It switches the ``bus_clk`` root to
``core_clk`` through ``sf_clock_mux``, opens the clock gates and selects
``scan_in[3:0]`` from the ``bus_a[8:5]`` pads and ``scan_out[3:0]`` onto the
``snp_en[3:0]`` pads. The filter reset bit is held off in scan mode.

Memory BIST
-----------

``sf_mbist`` runs March C- (write 0; up read 0 write 1; up read 1 write 0; down
read 0 write 1; down read 1 write 0; read 0) on all ten macros in parallel
through their BIST ports at the core clock, with all-zero and all-one words.
Read data are compared in each bank slice from the L1 register, and only
registered fail flags travel to ``sf_mbist``.

Setting ``bist_run`` starts this core-domain sequence:

#. ``filter_enable`` is cleared, ``rdy`` falls and the core closes to new
   tenures, which the bus receiver then answers alone;
#. the tenures still in the FIFO and the pipeline are completed and the
   pending table is emptied, and the sequence goes on once the lookup has
   been drained, with the tenure FIFO empty, for 32 core cycles;
#. every memory enable is low for one cycle, ``A_BIST_EN`` rises (from a
   core-clock register), and the enables stay low one more cycle;
#. March C- runs, then ``bist_done`` rises with ``bist_pass``, a fail flag per
   macro and the first failing set.

``bist_run`` is a level: clearing it during March C- aborts the test with
``bist_done`` low, and one still set after a filter reset starts the BIST
again. A failing run makes one log entry (source 7) at its first failure.
Clearing ``bist_run`` drops ``A_BIST_EN`` with one idle cycle on each side,
clears the directory again, and raises ``rdy`` and ``core_open``. The one-cycle
rule comes from the SRAM datasheet, and an assertion at each macro holds it in
the testbench.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - chip reset
     - ``rst_n`` low
     - all three domains; asserted at once, each domain releases its own
       through a two-flop synchronizer (``sf_test_ctrl`` releases directly)
     - 2 ``bus_clk`` periods (40 ns) with both clocks running; ``rst_n`` must
       rise while ``spi_cs_n`` is high
   * - filter reset
     - ``soft_reset`` bit, set and cleared by two SPI frames
     - the core domain and the bus domain together, with both sides of both
       FIFOs, from the second or third ``bus_clk`` edge after ``soft_reset``
       rises; the answer stage and the ``spi_sck`` domain go on
     - 2 ``bus_clk`` periods (40 ns) with ``bus_clk`` running, always met,
       since two frames are at least 48 ``spi_sck`` periods apart
   * - frame reset
     - ``spi_cs_n`` high
     - the SPI shift logic
     - one ``spi_sck`` period (50 ns) between frames

The minimum lengths cover every synchronizer and handshake. The chip reset is
asserted asynchronously, so the pipelines and FIFOs clear at once, and its
length only has to span the two release edges of the slowest running clock.
The filter reset is first taken into the bus domain by a two-flop synchronizer
(``u_filter_reset_sync``) and then asserted in the core and bus domains at the
same instant, just after a ``bus_clk`` edge, to avoid a clear between edges
of ``bus_clk`` in registers that feed the answer stage, which only the chip
reset clears. Its length spans the synchronizer's entry and the release edges.
The core and bus domains are never reset one without the other, because each
FIFO has a pointer in each domain. In scan mode every domain reset is taken from ``rst_n``
directly, past its synchronizer, so that the tester controls it.

After a chip or filter reset ``filter_enable`` is clear and the bus receiver
answers every tenure alone (see Bus receiver). The core clears the directory
(256 write slots, about 4 us), then raises ``rdy`` and opens to tenures. The
lookup updates the directory from then on, whether filtering is enabled or
not. SPI accesses to core registers while the core is in reset return the
error status and change nothing.

Software invalidates the eight caches after ``rdy`` has risen and every
castout announced before the clear has been issued, and then sets
``filter_enable``, which needs ``filter_set`` in the same write (see Filter
enable). The same holds after the directory clear at BIST exit. A castout
issued after the clear matches no castout register and falls to rule 3 of
Castouts. If the processor has meanwhile filled a new line into that way and
a repair has made the way lost, the castout clears it, and a read of the new
line is then not forwarded to that processor.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``core_clk`` 7.5 ns, ``bus_clk`` 20 ns, ``spi_sck`` 50 ns
     - operation
   * - ``shift``
     - ``core_clk`` 50 ns as the scan clock, which also drives the
       ``bus_clk`` root; ``spi_sck`` 50 ns
     - scan shift on four chains
   * - ``bist``
     - as ``func``
     - March C- through the BIST ports

Scan mode is on while ``test_mode`` is high and the ``scan_mode`` bit of
``TEST`` is set (see Test control). In scan mode the ``snp_en[3:0]`` pads
carry ``scan_out[3:0]``, the last flip-flop of each scan chain, and no snoop
enables. The chains are stitched in the layout, so their order, and with it
the value on each pad, is set by the chain list of the Kanpur-SF scan
document and can change with every layout. The RTL has no chains and ties
``scan_out`` low. The values of ``snp_en`` in scan mode are therefore not
specified, and a testbench must not compare them as answers. ``rsp_shd_n``,
``rsp_mod_n`` and ``rsp_rty_n`` are not switched by scan mode. With
``test_mode`` low or ``scan_mode`` clear, every pad keeps its function.

Clocks and crossings
--------------------

The three clocks are asynchronous. The crossings are the tenure and response
FIFOs, the SPI handshake, the late-response and ``core_open`` signals, the
static scan and BIST controls, and the resets. Each is bounded by a
``set_max_delay`` of at most 7.5 ns with the hold check removed.

``core_clk`` reaches about 5,000 flip-flops and the ten macros, with the macro
clock pins at or slightly before their bank registers because the read path
binds (5.3 ns of macro access leaves about 1.5 ns for wire and skew after the
0.225 ns uncertainty and the 5% derate). The ``bus_clk`` tree stays on the east
side with at most 3.5 ns from the pad to the registers, aimed at about 2 ns so
that the 2 ns input hold needs few delay cells.

Directory clear
---------------

The clear writes zeros to all ten macros in 256 write slots. It starts once
the pipeline is idle and ``A_BIST_EN`` has been low for two cycles, clears
the castout registers and the held sets, and disarms ``INJECT``. A close of
the core (BIST start) aborts it. The core closes by lowering ``core_open``;
``drained`` follows at least 32 cycles later, once the pipeline, the pending
table and the held sets are empty and no tenure waits. Replays go on while
the core is closed.

Error injection
---------------

The ``INJECT`` register plants a bit error in the next directory write to a
chosen set, in a chosen macro and bit, so that the recovery paths can be
exercised in the system and in the testbench without reaching into the
macros. Every update write writes all ten macros of its set, so the error is
written at the first write to that set. The bit is inverted at the macro pins
only, so the bypass carries the clean word. A bit beyond the macro's width or
a macro above 9 inverts nothing, and the injection still completes. A write
of ``INJECT`` loads every field, also while ``armed`` is set, and replaces an
injection not yet written.

Derived budgets
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - response latency, core side
     - 86 ns worst case against 95 ns
   * - bus input
     - valid 9 ns after ``bus_clk`` at its pin and held 2 ns, so about 9 ns of
       setup slack before the invalidate-conflict compare
   * - bus output
     - valid at most 12 ns after ``bus_clk`` at its pin into 10 pF
   * - SPI
     - input 25 ns and output 22 ns against ``spi_sck`` at its pin
   * - static IR drop
     - 2% per rail at 1.25 times the workload power, so 1.6% at that power
   * - electromigration
     - every grid segment and via under 60% of the technology LEF's DC limit
       at 1.25 times the workload power, with a cut layer's limit read per
       cut as the SG13G2 Process Specification gives it under Maximum
       Current Densities (not per square micron of cut area, as the LEF
       format defines it)
   * - power (estimate)
     - 46 mW in the macros and 45 mW in logic at the peak workload
