Kanpur-SF interface
===================

This document gives what is seen at the pins and registers of ``kanpur_sf``
in release 1.4. The behaviour behind it is in the Kanpur-SF specification.
Release 1.1 differs from release 1.0 only in how the error log is cleared and
how ``filter_enable`` is set. Release 1.2 adds spare cells to the layout and
changes nothing that this document describes. Release 1.3 adds bit 4 of
``LOG_STATUS``, ``clear_refused``, which shows whether the last write of
``LOG_STATUS`` was refused (see Registers). In release 1.4 the filter reset
acts from the second or third ``bus_clk`` edge after bit 40 and needs
``bus_clk`` running (see Registers), and a write frame that reaches bit 40 runs
to bit 48 (see SPI frame). The pins are the same in every release.

Ports
-----

Bus signals that end in ``_n`` are active low. Every port is a pad. Inputs use
the plain input pad and outputs the 16 mA output pad.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``bus_a[31:5]``
     - in
     - ``bus_clk``
     - line address; ``bus_a[8:5]`` carry ``scan_in[3:0]`` in scan mode
   * - ``bus_ap[3:0]``
     - in
     - ``bus_clk``
     - address parity, ``bus_ap[i]`` even over ``bus_a[j]``, ``j mod 4 = i``
   * - ``bus_tt[4:0]``
     - in
     - ``bus_clk``
     - transfer type
   * - ``bus_mid[2:0]``
     - in
     - ``bus_clk``
     - master: 0 to 3 processors, 4 to 7 non-caching masters
   * - ``bus_way``
     - in
     - ``bus_clk``
     - way that the master fills, upgrades or casts out
   * - ``bus_ts_n``
     - in
     - ``bus_clk``
     - tenure start, sampled at E0
   * - ``bus_gbl_n``
     - in
     - ``bus_clk``
     - coherent tenure
   * - ``bus_clk``
     - in
     -
     - bus clock, at most 50 MHz
   * - ``snp_en[3:0]``
     - out
     - ``bus_clk``
     - snoop enable per processor, valid at E8; ``scan_out[3:0]`` in scan mode
   * - ``rsp_shd_n``
     - out
     - ``bus_clk``
     - shared response, valid at E8
   * - ``rsp_mod_n``
     - out
     - ``bus_clk``
     - modified response, valid at E8
   * - ``rsp_rty_n``
     - out
     - ``bus_clk``
     - retry, valid at E8
   * - ``core_clk``
     - in
     -
     - 133 MHz core clock; scan clock in scan mode
   * - ``rst_n``
     - in
     - async
     - chip reset
   * - ``rdy``
     - out
     - async
     - directory cleared and the core open to tenures
   * - ``irq_n``
     - out
     - async
     - an enabled error is logged
   * - ``test_mode``
     - in
     - static
     - allows scan mode
   * - ``scan_en``
     - in
     - ``core_clk``
     - scan shift enable
   * - ``spi_sck``
     - in
     -
     - SPI clock, at most 20 MHz, low between frames
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - frame select
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data in
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data out, zero outside data and status bits

Bus timing
~~~~~~~~~~

Inputs are valid 9 ns after the rising edge of ``bus_clk`` at its pin and held
2 ns after the next one. Outputs are valid at most 12 ns after the rising edge
of ``bus_clk`` at its pin into 10 pF and held at least 2 ns after it. The
answer to a tenure sampled at E0 is launched at E7 and sampled by the bus at
E8. In every other cycle the outputs are inactive (``snp_en`` low,
``rsp_*_n`` high), except from a chip reset through the tenth ``bus_clk``
edge after ``rst_n`` rises (the eleventh when ``rst_n`` rises at an edge),
when they hold the retry answer.

.. list-table:: Answers
   :header-rows: 1

   * - Answer
     - ``snp_en``
     - ``rsp_shd_n``
     - ``rsp_mod_n``
     - ``rsp_rty_n``
   * - filtered
     - per holder, master's bit low
     - low if any ``snp_en``
     - low if a holder may own
     - high
   * - unfiltered (filter disabled, conservative, answered alone)
     - 1111
     - low
     - low
     - high
   * - retry
     - 0000
     - high
     - high
     - low
   * - none (non-coherent, processor CASTOUT)
     - 0000
     - high
     - high
     - high

SPI frame
---------

The SPI port is mode 0: ``spi_sck`` idles low and ``spi_mosi`` is captured on
the rising edge. ``spi_miso`` is also launched on the rising edge, one bit
behind: bit ``n`` is launched at rising edge ``n - 1`` and read by the host at
rising edge ``n``, the edge that captures ``spi_mosi`` bit ``n``. A frame is 48
bits, most significant bit first, between a falling and a rising edge of
``spi_cs_n``. Bit numbers count rising edges from 1.

.. list-table::
   :header-rows: 1

   * - Bits
     - Read frame
     - Write frame
   * - 1
     - ``spi_mosi`` 0
     - ``spi_mosi`` 1
   * - 2 to 8
     - ``spi_mosi`` register address
     - ``spi_mosi`` register address
   * - 9 to 16
     - ``spi_miso`` status byte
     - ``spi_mosi`` write data 31:24
   * - 17 to 40
     - ``spi_miso`` read data 31:8
     - ``spi_mosi`` write data 23:0
   * - 41 to 48
     - ``spi_miso`` read data 7:0
     - ``spi_miso`` status byte

A read request is raised at bit 8, and a write request at bit 40. The status
is decided at edge 14 for a read and edge 46 for a write. The status byte is ``0000 00EA``: ``A`` is set when the access was acknowledged, and
``E`` when it was not carried out, because the core was in reset (no
acknowledge) or the address is unused or read-only for a write
(acknowledged, nothing changes, reads zero). Addresses 0x41 to 0x7F give
``E`` and ``A`` at once, without a handshake. A
frame that ends before bit 40 writes nothing. A write frame that reaches bit
40 must run to bit 48, because the end of the frame clears the address and
data, which the core takes a few core cycles after bit 40. Bits after 48 are
ignored and read as zero. ``spi_cs_n`` must stay high at least one
``spi_sck`` period between frames.

Registers
---------

Every register is 32 bits. Unused bits read as zero and ignore writes. Core
registers (addresses 0x00 to 0x3F) are reached through the handshake; 0x40 is
in the ``spi_sck`` domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x00
     - ``ID``
     - read
     - 0x4B534631
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0
   * - 0x02
     - ``STATUS``
     - read
     -
   * - 0x03
     - ``BIST``
     - read
     - 0
   * - 0x04
     - ``PENDING``
     - read
     - 0x00300000
   * - 0x05
     - ``INJECT``
     - read, write
     - 0
   * - 0x08
     - ``LOG_STATUS``
     - read, write
     - 0
   * - 0x10 to 0x17
     - ``LOG0`` to ``LOG7``
     - read
     - 0
   * - 0x20 to 0x2A
     - counters
     - read, write
     - 0
   * - 0x40
     - ``TEST``
     - read, write
     - 0

.. list-table:: ``CONTROL``
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``filter_enable``
     - answer filtered. A written 0 clears it, and a written 1 sets it only
       together with ``filter_set``. Every reset, a late response and a BIST
       start also clear it.
   * - 1
     - ``scrub_enable``
     - run the scrubber
   * - 3
     - ``filter_set``
     - write 1 together with ``filter_enable`` 1 to set ``filter_enable``;
       reads 0
   * - 7:4
     - ``scrub_rate``
     - one scrub read every ``2^(n+1)`` core cycles
   * - 14:8
     - ``irq_enable``
     - one bit per log source 1 to 7 (bit 8 for source 1)
   * - 16
     -
     - reserved, reads 0 and ignores writes (``log_clear`` in release 1.0)
   * - 17
     - ``counter_clear``
     - write 1 to clear every counter; reads 0

Every ``CONTROL`` write loads ``scrub_enable``, ``scrub_rate`` and
``irq_enable`` as written. Because a written 1 alone never sets
``filter_enable``, a read-modify-write of ``CONTROL`` leaves it clear when a
late response has cleared it between the read and the write. Software enables
the filter with a write that has both bit 0 and bit 3 set and the other fields
at the values that it wants.

.. list-table:: ``STATUS``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``rdy``
   * - 1
     - ``core_open``
   * - 2
     - ``filter_enable``
   * - 3
     - ``bist_active``
   * - 10:8
     - held sets in use (0 to 4)

``bist_active`` is set from the BIST start until the core has seen
``bist_run`` cleared.

.. list-table:: ``BIST``
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - ``bist_done``
   * - 1
     - ``bist_pass``
   * - 11:2
     - fail flag per macro (bit 2 for bank 0 up to bank 7, then backup 0 and 1)
   * - 23:16
     - first failing set

``BIST`` keeps the result of the last run until the next BIST start or a
chip or filter reset.

.. list-table:: ``PENDING``
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - entries in the pending table
   * - 13:8
     - most entries seen since the last ``counter_clear``
   * - 21:16
     - ``PENDING_DEPTH``

.. list-table:: ``INJECT``
   :header-rows: 1

   * - Bits
     - Field
   * - 5:0
     - bit of the macro word to invert
   * - 11:8
     - macro (0 to 7 banks, 8 and 9 backups)
   * - 23:16
     - set
   * - 30
     - ``with_backup``; the parity bit of the way's backup entry is inverted too
   * - 31
     - ``armed``; cleared when the error has been written

While ``armed`` is set, the next directory write to the set (a lookup update,
a replay or a repair) inverts the chosen bit of the chosen macro's word as it
is written, without correcting its parity. This lets software and the
testbench plant single-event upsets. A directory clear disarms it without
writing the error.

When ``with_backup`` is set and the macro is a bank (0 to 7), the same write
also inverts the parity bit of the backup entry that covers way ``bit / 24``
of that bank in the set. The bank way and its backup entry then fail
together. The next lookup of the set logs this as source 3 and counts it in
both the bank and the backup parity error counters. The field has no effect
for a backup macro or for a bit beyond the bank word.

.. list-table:: ``LOG_STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 3:0
     - ``log_count``
     - entries in the log (0 to 8)
   * - 4
     - ``clear_refused``
     - 1 when the last write of ``LOG_STATUS`` that was carried out did not
       empty the log; cleared by a write that empties it and by every reset
       (release 1.3; reads 0 in earlier releases)
   * - 15:5
     -
     - reserved, read 0
   * - 31:16
     - ``log_lost``
     - errors lost since the log was full (saturates at 65,535)

Log entries are kept in arrival order from ``LOG0``. An entry reads as source
in bits 31:28, macro in bits 27:24 and set in bits 23:16. Bits 15:0 hold the
low 16 bits of the tenure counter (0x20) in the cycle in which the entry is
written. For an error found by a tenure, that count includes the tenure and
can already include one later tenure. An empty entry reads zero.

.. list-table:: Log sources
   :header-rows: 1

   * - Source
     - Error
     - Macro field
     - Set field
   * - 1
     - tag parity error in a bank way
     - bank 0 to 7
     - set of the lookup
   * - 2
     - parity error in a backup entry
     - 8 or 9
     - set of the lookup
   * - 3
     - a bank way and its backup entry both failed
     - bank
     - set of the lookup
   * - 4
     - address parity error on the bus
     - 0
     - ``bus_a[12:5]`` of the tenure
   * - 5
     - late response
     - 0
     - 0
   * - 6
     - error found with every held-set register in use
     - bank
     - set of the lookup
   * - 7
     - BIST failure
     - first failing macro
     - first failing set

Counters and the log see only tenures taken into the core. A tenure that the
bus receiver answers alone is neither counted nor logged.

``irq_n`` is low while the log holds an entry whose source has its
``irq_enable`` bit set.

A write of ``LOG_STATUS`` empties the log and clears the lost count only if
the written value, all 32 bits, equals ``LOG_STATUS`` in the core cycle in
which the write takes effect. Bit 4 takes part in this comparison, and bits
15:5 are compared as 0. A write that empties the log clears
``clear_refused``. Any other value leaves the entries and the lost count as
they are and sets ``clear_refused``. The write is acknowledged with the normal status in both
cases, so the status byte does not show whether the log was emptied. Bit 4
shows it. A write that returns the error status, a read, and an access to
any other register leave ``clear_refused`` as it is. Every chip or filter
reset empties the log and clears ``clear_refused``.

An error of the clearing cycle, or a late response or BIST failure waiting
in its flag, enters the emptied log as in any other cycle, and ``LOG0`` then
holds the first of them. ``clear_refused`` is 0 after such a clear.

Software empties the log as follows:

#. Read ``LOG_STATUS`` and the ``n`` entries that it counts, from ``LOG0``
   up.
#. Write the value read back to ``LOG_STATUS``, bit 4 included.
#. Read ``LOG_STATUS``. Bit 4 at 0 means that the log was emptied, and every
   entry that it now holds was logged from the clearing cycle on. Bit 4 at 1
   means that the clear was refused. ``LOG0`` to ``LOG(n-1)`` are then as
   they were read, with the errors logged since behind them or in the lost
   count. Software reads and handles those errors and returns to step 2 with
   the value read in this step, whose bit 4 is 1.

Comparing the entries read in step 1 with ``LOG0`` onwards remains a
cross-check of bit 4. A refused clear leaves the first ``n`` entries as they
were read, and an accepted one leaves only entries logged from the clearing
cycle on. Where entries are equal, the comparison cannot tell the two apart,
and bit 4 decides.

.. list-table:: Counters (32 bits, wrap)
   :header-rows: 1

   * - Address
     - Counts
   * - 0x20
     - coherent tenures taken into the core, retried ones included
   * - 0x21 to 0x24
     - answers with ``snp_en[p]`` asserted, processors 0 to 3 (filtered and
       unfiltered answers from the core)
   * - 0x25
     - retries given by the core
   * - 0x26
     - address parity errors of tenures taken into the core
   * - 0x27
     - bank tag parity errors
   * - 0x28
     - backup parity errors
   * - 0x29
     - repairs written
   * - 0x2A
     - scrub passes

A counter write loads the written value. A lookup that logs source 6 still
counts its bank and backup errors in 0x27 and 0x28.

.. list-table:: ``TEST`` (``spi_sck`` domain, reset by ``rst_n`` alone)
   :header-rows: 1

   * - Bits
     - Field
     - Function
   * - 0
     - ``soft_reset``
     - filter reset while set; held off in scan mode
   * - 1
     - ``scan_mode``
     - scan mode while set and ``test_mode`` is high
   * - 2
     - ``bist_run``
     - start (set) and end (clear) the BIST sequence

A write to ``TEST`` takes effect at the rising edge of bit 40 and is always
acknowledged. ``soft_reset`` written while scan mode is active stays clear
and reads back 0. The filter reset acts from the second or third ``bus_clk``
edge after bit 40, so ``bus_clk`` must run while ``soft_reset`` is set.

Changes from releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 ``LOG_STATUS`` was read only, and a write of it returned the
error status. The log was emptied and its lost count cleared, whatever it
held, by writing 1 to bit 16 of ``CONTROL``. An error of that core cycle was
lost, together with any late response or BIST failure waiting in its flag. A
``CONTROL`` write loaded ``filter_enable`` from bit 0, and bit 3 was unused.

In releases 1.1 and 1.2 bit 4 of ``LOG_STATUS`` read 0 and was compared as 0.
Software found the outcome of a clear only by reading the entries again and
comparing them with those read before the write. Where entries were equal,
a refused clear could not be told from an accepted one followed by new
errors.

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Release 1.0
     - Releases 1.1 and 1.2
     - Release 1.3
   * - write of ``LOG_STATUS``
     - error status, nothing changes
     - empties the log if all 32 bits equal the register, else changes
       nothing; normal status
     - as 1.1, with bit 4 compared with ``clear_refused``, which is set
       when the write is refused and cleared when it empties the log
   * - ``LOG_STATUS`` bit 4
     - reads 0
     - reads 0
     - ``clear_refused``
   * - ``CONTROL`` bit 16
     - ``log_clear``, empties the log and clears its lost count
     - reserved, reads 0
     - reserved, reads 0
   * - ``CONTROL`` bit 0 written as 1
     - sets ``filter_enable``
     - sets it only with ``filter_set`` (bit 3)
     - as 1.1
   * - error of the clearing cycle, or waiting in its flag
     - lost
     - enters the emptied log as ``LOG0``
     - as 1.1, with ``clear_refused`` 0
   * - outcome of a clear seen by software
     - always emptied
     - by comparing the entries
     - bit 4 of ``LOG_STATUS``

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - back-to-back tenures to one set
     - the second lookup takes the first one's update through the bypass, so
       each tenure is answered and updated as if the earlier one had
       completed
   * - tenures to one line within eight bus clocks
     - as above; an INVAL after another master's kill of that line is retried
   * - a replay and a new tenure to its set
     - the new tenure goes behind the replay into the pending table, so the
       updates keep their bus order
   * - a replay and a new tenure in one read slot
     - the tenure has priority for the read; the replay waits for a slot that
       no tenure needs, unless the tenure's own set is held
   * - scrub read and repair of the same set
     - the scrubber skips a held set; an error that it finds is repaired in its
       own write slot
   * - a lookup that finds a bank tag error while four other sets are held
     - the tenure is retried and log source 6 names the lowest failing bank;
       nothing is repaired, and the error stays until a later lookup of the
       set finds a held-set register free
   * - scrub read and a tenure
     - the tenure has priority; the scrub read waits
   * - SPI write against a counter update in the same core cycle
     - the write wins and that cycle's increment is lost
   * - ``counter_clear`` against a counter update
     - the clear wins; it also clears the most-entries field of ``PENDING``
   * - an SPI write of ``INJECT`` against the error being written
     - the SPI write wins
   * - a write of ``LOG_STATUS`` with its current value against a new
       error in the same core cycle (a lookup error, or a late response or
       BIST failure waiting in its flag)
     - the value is compared with ``LOG_STATUS`` before the error is
       counted, so the log is emptied, the error enters it as ``LOG0`` and
       ``clear_refused`` is 0. In release 1.0 the clear
       (``CONTROL.log_clear``) won and the error was lost.
   * - a write of ``LOG_STATUS`` with a stale value against a new error in
       the same core cycle
     - the log is left as it was, the error is appended or counted as lost,
       and ``clear_refused`` is 1
   * - a write of ``LOG_STATUS`` against a chip or filter reset
     - the reset empties the log and clears ``clear_refused``, whether or
       not the core took the write before the reset. A write during the
       reset changes nothing, so ``LOG_STATUS`` reads 0 after the reset
       until an error is logged or a write is refused
   * - a late response clearing ``filter_enable`` against an SPI write of
       ``CONTROL`` in the same cycle
     - the clear wins, also against a write that carries ``filter_set``
   * - BIST start against traffic
     - tenures already in the FIFO are completed; later ones are answered
       alone (unfiltered, INVAL retried) until ``rdy`` rises after BIST exit
   * - chip or filter reset during a FIFO transfer
     - both sides of the FIFO are cleared together and the answer stage
       answers alone the tenures that were in flight; the first tenure after
       ``rdy`` is looked up normally
   * - filter reset against an answer due at the next ``bus_clk`` edge
     - the answer goes out whole: the one that the core gave if the reset
       reaches the bus domain after that edge, else the one that the bus
       receiver gives alone
   * - SPI access during a filter reset
     - a core register returns the error status and nothing changes; ``TEST``
       works
   * - SPI access in the first cycle after a reset ends
     - the core side takes a request only after seeing it low once, so an
       access started during the reset fails with the error status and the
       next one succeeds
