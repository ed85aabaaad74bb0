Hualien-LEX interface
=====================

hualien_lex turns JSON records into token tapes. A record arrives on the west
port as 16-byte beats of a 128-bit AXI4-Stream, is lexed one byte per cycle in
one of N_LANES lanes, and leaves on the east port as a tape of 64-bit tokens,
four to a 256-bit beat. Tapes leave in the order in which their records
arrived. Configuration, counters and BIST results are reached through an
AHB-Lite slave on the fabric clock.

The protocols at the ports are those of AMBA AXI4-Stream and AMBA
AHB-Lite. JSON syntax follows RFC 8259 and UTF-8 validation follows RFC 3629.
Where this document is silent, the behaviour is not part of the interface.

Terms
-----

A record is the sequence of beats between a first beat and the beat with
s_axis_tlast, all carrying the same tag. A record is open from the acceptance
of its first beat until its tlast beat is accepted. A record is held from the
acceptance of its first beat until the east beat that carries the last token
of its tape has been transferred. A record that is dropped (see
`Contention`_) is not held. The oldest record is the held record whose first
beat was accepted earliest. The source is the DMA block that drives the west
port, and the tape writer is the block that takes the east port.

Parameter
---------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - name
     - value
     - meaning
   * - N_LANES
     - 16
     - Number of lexer lanes and stack macros. Legal values are 12 to 18.
       Widths that depend on the lane count are derived from it.

Ports
-----

Inputs and outputs are synchronous to the clock given in their row. A port
without a clock is static or asynchronous as stated.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - clk_core
     - 1
     - in
     -
     - Core clock, 800 MHz (1.25 ns). Clocks everything except the
       register file.
   * - clk_fab
     - 1
     - in
     -
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to clk_core.
       Clocks the register file.
   * - rst_core_n
     - 1
     - in
     - asynchronous
     - Core reset, active low. Asserted asynchronously, released
       synchronously inside the block.
   * - rst_fab_n
     - 1
     - in
     - asynchronous
     - Fabric reset, active low. Asserted asynchronously, released
       synchronously inside the block.

West stream (AXI4-Stream slave)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - s_axis_tvalid
     - 1
     - in
     - clk_core
     - Beat valid.
   * - s_axis_tready
     - 1
     - out
     - clk_core
     - Beat accepted when high together with s_axis_tvalid. Driven from a
       flop.
   * - s_axis_tdata
     - 128
     - in
     - clk_core
     - Record bytes. Byte k of the beat is tdata[8k+7:8k] and is the k-th
       byte in stream order.
   * - s_axis_tkeep
     - 16
     - in
     - clk_core
     - Bit k marks byte k as part of the record.
   * - s_axis_tlast
     - 1
     - in
     - clk_core
     - Last beat of the record.
   * - s_axis_tuser
     - 16
     - in
     - clk_core
     - Record tag, the same on every beat of a record.

East stream (AXI4-Stream master)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - m_axis_tvalid
     - 1
     - out
     - clk_core
     - Beat valid. Driven from a flop.
   * - m_axis_tready
     - 1
     - in
     - clk_core
     - Tape writer ready.
   * - m_axis_tdata
     - 256
     - out
     - clk_core
     - Token i of the beat is tdata[64i+63:64i], i = 0 to 3, in tape order.
   * - m_axis_tkeep
     - 32
     - out
     - clk_core
     - tkeep[8i+7:8i] is all ones when token i is valid and all zeros
       otherwise. Valid tokens are contiguous from token 0.
   * - m_axis_tlast
     - 1
     - out
     - clk_core
     - The beat carries the last token of its tape.
   * - m_axis_tuser
     - 16
     - out
     - clk_core
     - Tag of the record whose tape the beat carries.

AHB-Lite slave
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ahb_hsel
     - 1
     - in
     - clk_fab
     - Slave select.
   * - ahb_haddr
     - 12
     - in
     - clk_fab
     - Byte address of a 32-bit register.
   * - ahb_htrans
     - 2
     - in
     - clk_fab
     - Transfer type. IDLE and BUSY get a zero-wait OKAY response.
   * - ahb_hwrite
     - 1
     - in
     - clk_fab
     - Write when high.
   * - ahb_hsize
     - 3
     - in
     - clk_fab
     - Must be 2 (word). Any other size gets an ERROR response.
   * - ahb_hburst
     - 3
     - in
     - clk_fab
     - Not used. Each beat of a burst is decoded as a single transfer.
   * - ahb_hprot
     - 4
     - in
     - clk_fab
     - Not used.
   * - ahb_hmastlock
     - 1
     - in
     - clk_fab
     - Not used.
   * - ahb_hready
     - 1
     - in
     - clk_fab
     - Bus ready. An address phase is taken when ahb_hsel, ahb_hready and
       ahb_htrans[1] are high.
   * - ahb_hwdata
     - 32
     - in
     - clk_fab
     - Write data.
   * - ahb_hreadyout
     - 1
     - out
     - clk_fab
     - Slave ready.
   * - ahb_hresp
     - 1
     - out
     - clk_fab
     - Response, OKAY (0) or ERROR (1).
   * - ahb_hrdata
     - 32
     - out
     - clk_fab
     - Read data.

BIST and scan
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - name
     - width
     - dir
     - clock
     - meaning
   * - bist_start
     - 1
     - in
     - clk_core
     - BIST request, taken on a change from 0 to 1.
   * - bist_done
     - 1
     - out
     - clk_core
     - High from the end of a BIST run until the next run starts.
   * - bist_fail
     - 1
     - out
     - clk_core
     - High when a macro failed in the last BIST run.
   * - scan_mode
     - 1
     - in
     - static
     - Test mode. High for the whole of a scan test, low otherwise.
   * - scan_en
     - 1
     - in
     - clk_core
     - Scan shift enable. Also the test enable of every clock gate.
   * - scan_in
     - 16
     - in
     - clk_core
     - Scan chain inputs, one per chain.
   * - scan_out
     - 16
     - out
     - clk_core
     - Scan chain outputs, one per chain.

In functional and BIST operation scan_mode and scan_en must be low.

West stream
-----------

Beats
~~~~~

A beat whose tag equals the tag of an open record continues that record. A
beat with any other tag starts a new record. The tag is the only link between
the beats of a record, so a beat sent with a wrong tag either starts a new
record or continues another open record, and the lexer then reports whatever
error the resulting bytes contain. No error class is given to tags.

s_axis_tkeep must be 16'hFFFF on every beat except the tlast beat. On the
tlast beat it must be nonzero and contiguous from bit 0. Bytes with tkeep low
are not part of the record. The handling of any other tkeep value is given in
`Errors`_.

Obligations of the source
~~~~~~~~~~~~~~~~~~~~~~~~~

The source must keep to these rules:

* It keeps at most as many records open as there are enabled lanes
  (STATUS.ENABLED_LANES).
* It changes the lane enables and the depth limit only while no record is
  open.
* It keeps each record short enough for the reorder pool to absorb the
  records that start behind it while it is the oldest, or it accepts that
  records on other lanes can be cut or discarded (see `No-loss limits`_).
* After rst_core_n it starts again with the first beat of a record (see
  `Resets`_).
* For the rated throughput it pads each record with spaces (0x20) to a whole
  number of beats, which section 2 of RFC 8259 allows after a value.
  Unpadded records are lexed correctly at a lower byte rate.

The block does not hang when the first two rules are broken. The outcomes are
given in `Contention`_.

Tokens and tapes
----------------

Token format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [63:60]
     - Type.
   * - [59]
     - LAST. Set on the last token of the tape and on no other.
   * - [58:56]
     - Type flags.
   * - [55:32]
     - Byte offset of the token's first byte in its record, from 0. The
       field is 24 bits wide and wraps.
   * - [31:0]
     - Length of the token in bytes, 32 bits wide. On a closing bracket it
       holds instead the tape index of the matching opening bracket, a
       24-bit value extended with zeros.

The tape index is the position of a token in its record's tape, counted from
0 in 24 bits.

Every type that carries a length (OBJ_OPEN, ARR_OPEN, STRING, NUMBER, TRUE,
FALSE and NULL) uses all 32 bits of the field, and only the byte offset and
the tape index wrap at 2^24. The lane counts the bytes of a STRING or NUMBER
in a 32-bit counter that wraps, so a token of 2^32 bytes or more gives its
byte count modulo 2^32. A record of a quote, 16,777,214 letters ``a`` and a
quote gives the single token 0x4800000001000000 (STRING, LAST, offset 0,
length 16,777,216).

.. list-table:: Token types
   :header-rows: 1
   :widths: 8 16 38 38

   * - code
     - type
     - flags [58:56]
     - [31:0]
   * - 0
     - OBJ_OPEN
     - 0
     - 1
   * - 1
     - OBJ_CLOSE
     - 0
     - tape index of the OBJ_OPEN
   * - 2
     - ARR_OPEN
     - 0
     - 1
   * - 3
     - ARR_CLOSE
     - 0
     - tape index of the ARR_OPEN
   * - 4
     - STRING
     - [56] key, set when the string is in the key position of an object
     - bytes from the opening quote to the closing quote, both included
   * - 5
     - NUMBER
     - [56] minus sign, [57] fraction part, [58] exponent part
     - bytes of the number, from its sign or first digit to its last digit
   * - 6
     - TRUE
     - 0
     - 4
   * - 7
     - FALSE
     - 0
     - 5
   * - 8
     - NULL
     - 0
     - 4
   * - 15
     - ERROR
     - error class (see `Errors`_)
     - 0

Type codes 9 to 14 are never sent.

Tape rules
~~~~~~~~~~

A record holds exactly one JSON value, with optional whitespace before and
after it. Whitespace is 0x20, 0x09, 0x0A and 0x0D. The value can be of any
type, so a record holding only ``5`` gives a tape of one NUMBER token with
LAST set.

The token that completes the top-level value is held back until the record
ends, so that LAST can be set on it. A number is ended by whitespace, a comma,
a closing bracket or the end of the record. A literal must be followed by one
of these as well.

Strings accept the escapes ``\"``, ``\\``, ``\/``, ``\b``, ``\f``, ``\n``,
``\r``, ``\t`` and ``\uXXXX`` with exactly four hexadecimal digits of either
case. Surrogate pairing of ``\u`` escapes is not checked. Bytes of 0x80 and
above inside a string must form UTF-8 sequences that are well formed under
section 4 of RFC 3629.

A byte can give at most two tokens. A number or literal ended by a closing
bracket gives the value token and then the closing token.

For ``{"a":[1,2]}`` the tape is:

.. list-table::
   :header-rows: 1
   :widths: 12 20 12 14 14 28

   * - index
     - type
     - LAST
     - flags
     - offset
     - [31:0]
   * - 0
     - OBJ_OPEN
     - 0
     - 0
     - 0
     - 1
   * - 1
     - STRING
     - 0
     - key
     - 1
     - 3
   * - 2
     - ARR_OPEN
     - 0
     - 0
     - 5
     - 1
   * - 3
     - NUMBER
     - 0
     - 0
     - 6
     - 1
   * - 4
     - NUMBER
     - 0
     - 0
     - 8
     - 1
   * - 5
     - ARR_CLOSE
     - 0
     - 0
     - 9
     - 2
   * - 6
     - OBJ_CLOSE
     - 1
     - 0
     - 10
     - 0

Errors
~~~~~~

An error ends the tape with an ERROR token, which carries LAST and its class
in flags [58:56]. Its offset is that of the byte at which the error is
detected, except for the classes FRAMING, TRUNCATED and OVERFLOW (see the
table). The lane sends nothing more for that record and skips its remaining
bytes. A token in progress when the error is detected is not sent, so
``[1x`` gives ARR_OPEN and then ERROR NUMBER at offset 2.

.. list-table:: Error classes
   :header-rows: 1
   :widths: 8 14 50 28

   * - class
     - name
     - cause
     - offset
   * - 0
     - FRAMING
     - A beat with a tkeep value that `Beats`_ does not allow.
     - first byte of that beat
   * - 1
     - SYNTAX
     - An unexpected byte, a trailing comma, a missing colon, a bad
       literal, a byte of 0x80 or above outside a string (right after a
       number, NUMBER), or a byte other than whitespace after the
       top-level value.
     - that byte
   * - 2
     - STRING
     - A byte below 0x20 inside a string, a bad escape or a bad ``\u``
       digit.
     - that byte
   * - 3
     - UTF8
     - An overlong form, a surrogate (U+D800 to U+DFFF), a value above
       U+10FFFF, a bad continuation byte, or a sequence cut short by a
       byte that is not a continuation byte.
     - first byte that no well-formed sequence can hold in its place
   * - 4
     - NUMBER
     - A leading zero followed by a digit, a ``-`` or ``.`` not followed
       by a digit, an exponent mark (``e`` or ``E`` with its optional sign
       ``+`` or ``-``) not followed by a digit, or a byte that neither
       continues nor ends a number.
     - that byte
   * - 5
     - DEPTH
     - An opening bracket that would make the nesting deeper than the
       depth limit.
     - that bracket
   * - 6
     - TRUNCATED
     - The record ends inside a string or literal, with containers open,
       or with no value at all.
     - record length (one past the last byte)
   * - 7
     - OVERFLOW
     - The record was cut, or found no lane (see `Contention`_).
     - 0

A FRAMING error is detected at the beat, so none of that beat's bytes is
lexed. The later beats of the record are accepted and dropped.

When a record ends with containers open, the TRUNCATED token takes the place
of the closing token of the last byte, if there is one. ``[[1]`` therefore
gives ARR_OPEN, ARR_OPEN, NUMBER, ERROR TRUNCATED at offset 4, while the
same bytes padded with spaces to 16 give ARR_OPEN, ARR_OPEN, NUMBER,
ARR_CLOSE and ERROR TRUNCATED at offset 16. A record that
holds only whitespace gives a tape of one ERROR TRUNCATED token.

A number in progress at the end of the record ends there, as a number ended
by whitespace would. When the number is incomplete (``-``, ``1.``, ``1e`` or
``2e-``), the end of the record counts as the byte that should have continued
it, and the tape ends with ERROR NUMBER at the record length and no NUMBER
token. A complete literal at the end of the record is sent (``[true`` gives
ARR_OPEN, TRUE and ERROR TRUNCATED at 5). A string or an incomplete literal
at the end of the record gives TRUNCATED with no token for it.

A number or literal ended by whitespace, a comma or a closing bracket is sent
even when that byte turns out to be a syntax error, so ``[1}`` gives
ARR_OPEN, NUMBER and ERROR SYNTAX at 2. Any other byte after a number gives
NUMBER (``[1:2]`` gives ARR_OPEN and ERROR NUMBER at 2), and any other byte
after a literal gives SYNTAX.

Inside a multi-byte UTF-8 sequence, a byte outside the expected continuation
range gives UTF8 at that byte, even when it is a quote, a backslash or a
control byte.

A byte other than whitespace after the top-level value gives SYNTAX. The held
token is then sent without LAST, and the ERROR token follows it as the last
token. A FRAMING error after a complete top-level value is handled the same
way, with the held token sent without LAST and ERROR FRAMING after it.

An opening bracket met with d containers open is legal when d is less than
the depth limit, which is 1 to 256. With a limit of 256, a record nesting 256
brackets is lexed without error, and the 257th nested opening bracket gives
DEPTH at its offset.

East stream
-----------

A tape starts on a beat of its own, and a beat holds tokens of one tape
only. Token i of a tape is token (i mod 4) of beat (i div 4) of that tape.
In a tape that was not cut, all beats but the last hold four tokens, and
the last holds one to four. m_axis_tlast is set on the beat that holds the
token with LAST, and m_axis_tuser carries the record's tag on every beat of
its tape. The values of m_axis_tdata in token slots with tkeep low carry no
meaning.

Tapes leave in the order in which the first beats of their records were
accepted at the west port. A record dropped for lack of an order-queue entry
has no tape and takes no place in this order.

In a cut tape the ERROR OVERFLOW token takes the next tape position. When k
tokens were written before the cut and k mod 4 is not 0, it shares the last
beat in slot k mod 4, and tkeep covers it. When k mod 4 is 0 (k = 0
included), it leaves alone in slot 0 of a beat of its own. m_axis_tlast is
set on the beat that carries it.

Registers
---------

The register file answers on the AHB-Lite slave. Registers are 32-bit words
at word-aligned addresses. Bits not listed read as 0 and ignore writes, and
CTRL bits other than 0 and 1 are ignored. ahb_hreadyout, ahb_hresp and
ahb_hrdata are driven from flops, and read data is captured when the address
phase is taken.

Registers marked core in the access column are kept in the clk_core domain.
A read of one of them returns a value that the core held no more than 40 ns
(16 clk_fab cycles) before the read.

Responses
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 16 38

   * - transfer
     - wait states
     - response
   * - write to LANE_ENABLE or DEPTH_LIMIT
     - 1
     - OKAY, or ERROR for a value that the register refuses
   * - write to CTRL while STATUS.CORE_READY is 0
     - 1
     - OKAY, or ERROR when BIST_START is 1
   * - write to CTRL while STATUS.CORE_READY is 1
     - 0
     - OKAY
   * - read or write of a core register while STATUS.CORE_READY is 0
     - 0
     - ERROR
   * - address not in the register map, or ahb_hsize not 2
     - 0
     - ERROR
   * - write to a read-only register
     - 0
     - OKAY, no effect
   * - any other read
     - 0
     - OKAY
   * - any transfer taken just after rst_fab_n (see `rst_fab_n`_)
     - 0
     - OKAY, ignored

ERROR is the two-cycle response of the section Slave transfer responses of
AMBA AHB-Lite. In the wait state ahb_hreadyout is low and ahb_hresp is OKAY,
so a refused write takes three cycles (wait, ERROR with ahb_hreadyout low,
ERROR with ahb_hreadyout high). ahb_hwdata must stay valid through the wait
state, as AMBA AHB-Lite requires. A transfer that gets ERROR changes nothing.
STATUS.CORE_READY follows rst_core_n through a synchronizer, so a CTRL write
close to either edge of rst_core_n can be answered as for either value of
CORE_READY.

A write takes effect at the end of its last data-phase cycle, so a read that
directly follows it returns the written value. A STATUS read right behind a
write of CTRL.APPLY shows CFG_VALID = 1 and CFG_ACK = 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 16 12 14 48

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x4C45_5810
     - Block identifier.
   * - 0x004
     - CTRL
     - W1, reads 0
     - 0
     - [0] APPLY, [1] BIST_START.
   * - 0x008
     - STATUS
     - RO
     - see text
     - [0] CFG_VALID, [1] CFG_ACK, [2] CORE_READY, [12:8] ENABLED_LANES.
   * - 0x010
     - LANE_ENABLE
     - RW
     - all ones
     - [N_LANES-1:0] lane enables.
   * - 0x014
     - DEPTH_LIMIT
     - RW
     - 256
     - [8:0] depth limit.
   * - 0x020
     - BIST_STATUS
     - RO, core
     - 0
     - [0] DONE, [1] FAIL, [2] RUNNING, [3] REFUSED.
   * - 0x024
     - BIST_RESULT
     - RO, core
     - 0
     - [N_LANES-1:0] stack macro of lane i failed, [N_LANES+3:N_LANES]
       reorder bank j failed.
   * - 0x040 + 4k
     - ERR_COUNT[k]
     - RO, core
     - 0
     - Tapes that ended with error class k, for k = 0 to 7. 32 bits,
       wrapping. Counted when the east beat with the tape's last token is
       transferred, as TAPES is.
   * - 0x060
     - TAPES
     - RO, core
     - 0
     - Tapes sent east. 32 bits, wrapping.
   * - 0x064
     - DROPPED
     - RO, core
     - 0
     - Records discarded for lack of an order-queue entry. 32 bits,
       wrapping.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 26 74

   * - field
     - meaning
   * - CTRL.APPLY
     - Writing 1 sends LANE_ENABLE and DEPTH_LIMIT to the core as one
       configuration transfer and sets CFG_VALID.
   * - CTRL.BIST_START
     - Writing 1 requests a BIST run, as bist_start does. A write with
       this bit set gets ERROR while CORE_READY is 0, and an APPLY bit in
       the same word is then dropped too.
   * - STATUS.CFG_VALID
     - The register file holds a configuration written by software and
       applied with APPLY. Cleared by rst_fab_n.
   * - STATUS.CFG_ACK
     - The core has acknowledged the last configuration transfer and
       holds that configuration. Reads 0 from the cycle after a write of
       APPLY until the acknowledgement.
   * - STATUS.CORE_READY
     - The clk_core domain is out of reset and answers, and the register
       file holds a copy of the core registers taken since its own reset.
   * - STATUS.ENABLED_LANES
     - Number of enabled lanes in the configuration that the core holds.
       The register file counts them when the core's acknowledgement of the
       transfer arrives, up to three clk_fab edges after the core applies
       it and before CFG_ACK can read 1, so a word with CFG_ACK = 1 always
       counts the acknowledged configuration. Reads 0 while the core holds
       no valid configuration and while CORE_READY is 0.
   * - LANE_ENABLE
     - Bit i enables lane i for new records. A write whose field
       [N_LANES-1:0] is 0 gets ERROR. Takes effect at the next APPLY.
   * - DEPTH_LIMIT
     - Deepest legal nesting, 1 to 256. Only the field [8:0] is checked.
       A write whose field is 0 or 257 to 511 gets ERROR, and bits 31:9
       are ignored (a write of 0x300 sets 256). Takes effect at the next
       APPLY.

Writing 1 to both CTRL bits performs both actions.

Configuration
-------------

The register file owns LANE_ENABLE and DEPTH_LIMIT, and the core works on a
copy. The copy is loaded by a configuration transfer, a request and
acknowledge handshake across the clocks with the data held stable. The core
applies a transfer whole at one clk_core edge, at which the lane enables,
the depth limit and the valid flag change together, and never applies a mix
of an old and a new transfer.

s_axis_tready stays low while the core holds no valid configuration. After
power-up, and after rst_fab_n, CFG_VALID is 0 and the west port stays
closed until software has written LANE_ENABLE and DEPTH_LIMIT (if the reset
values are not wanted), written CTRL.APPLY and the core has acknowledged the
transfer. STATUS.CFG_ACK shows the acknowledgement. Every reset of either
domain ends with a configuration transfer, which is described under
`Resets`_.

An APPLY outside a reset does not close the west port. The core keeps its
valid configuration until the new one is applied. A lane enabled by a
transfer receives new records from then on. A lane disabled by a transfer
while it holds an open record finishes that record and then receives no new
one. Because LANE_ENABLE refuses 0, an applied configuration always enables
at least one lane.

A lane checks each opening bracket against the depth limit that the core
holds in that cycle. A change applied while a record is open (which the
source must avoid) therefore takes effect in that record at the edge at
which the core applies it.

.. list-table:: Configuration timing
   :header-rows: 1
   :widths: 60 40

   * - from, to
     - at most
   * - end of the data phase of an APPLY write, core applies it, with no
       transfer in flight
     - 6 clk_fab cycles
   * - end of the data phase of an APPLY write, core applies it, while
       the handshake of the previous transfer still runs
     - 9 clk_fab cycles
   * - APPLY write, STATUS.CFG_ACK = 1
     - 16 clk_fab cycles
   * - core holds a valid configuration, s_axis_tready high
     - 1 clk_core cycle

Throughput and latency
----------------------

Each lane lexes one byte per cycle, and a lane takes the first byte of its
next record in the cycle after the last byte of the one before. The rated
throughput is 16 bytes per clk_core cycle (12.8 GB/s at 800 MHz) at
N_LANES = 16. It is the sustained rate on the workload, which is traffic
with these properties:

* the source offers a beat in every cycle and interleaves beats of up to one
  open record per lane, in turn,
* records are 96 to 160 bytes long and padded with spaces to whole beats,
* every record, padding included, averages at least 6 bytes per token on
  its own, and an average over the traffic does not count,
* record lengths and contents are mixed, so that runs of tokens in
  different lanes do not line up,
* m_axis_tready is high.

The figure counts JSON bytes accepted at the west port per clk_core cycle
over the steady part of the traffic, which is the middle 80% of the accepted
beats, padding spaces included. On the same
traffic without padding the west port must accept one beat per cycle in the
steady part. Because a partial last beat carries fewer than 16 bytes, the
byte rate on unpadded records is lower. The testbench workload (test=workload)
goes beyond these properties. One record in ten is dense (under 3 bytes per
token), and 20 of its 160 records average under 6 bytes per token, but they
fall on different lanes at different times, and the run gives 16.000 bytes
per cycle (``signoff run signoff/hualien_lex.toml --only design,bench`` at
commit 96027f7).

With fewer than 16 lanes the lanes set the rate, at N_LANES bytes per
clk_core cycle on the workload. At N_LANES = 12 the workload gave 12.011
bytes per cycle and the same records unpadded 11.770 (run
interface-figures).

Traffic that keeps every lane in step is outside the rating, even where each
record meets the other properties. Records of one length keep the lanes one
cycle apart, so where records end and begin with runs of brackets, the runs
of all lanes overlap. The four reorder banks take at most four tokens per
cycle, each lane holds seven tokens ahead of them, and a lane that stops on
a full token FIFO never makes up the lost cycle, so the rate falls. Such
traffic is lexed correctly at the lower rate. The burst runs of the
testbench (signoff/bursts.toml) measure it. The figures below are from
``signoff run signoff/bursts.toml --only design,bench`` at commit 96027f7,
except that of burst, which test=unpadded of the main testbench measures in
the same run as the workload. Each set from burst to burst10 holds 64
records, four on each lane; burst_mirror holds 128, eight on each lane, and
burst_rounds 192, 64 in each round. The figures hold for sets of these
sizes.

.. list-table::
   :header-rows: 1
   :widths: 16 48 14 22

   * - case set
     - records, all lanes in step
     - bytes per token
     - bytes per cycle
   * - burst
     - 5 arrays opened, 24 spaces, a string and the 5 arrays closed, 160
       bytes
     - 14.55
     - 16.000
   * - burst6
     - as burst with 6 arrays
     - 12.31
     - 15.634
   * - burst8
     - as burst with 8 arrays
     - 9.41
     - 13.676
   * - burst8_128
     - as burst8 in 128-byte records (a shorter string)
     - 7.53
     - 13.194
   * - burst10
     - as burst with 10 arrays
     - 7.62
     - 13.342
   * - burst_mirror
     - An array holding a string of 133 characters and then 11 nested
       arrays, alternating on every lane with its mirror image, 160 bytes
       and 25 tokens each. Every boundary from the first shape to the
       second gives a run of 47 tokens in 48 bytes.
     - 6.40
     - 11.711
   * - burst_rounds
     - Three rounds, each of 16 arrays of 79 zeros (81 tokens in 160
       bytes), one on each lane, followed by 48 strings of 160 bytes.
     - 7.62 over the traffic, 1.98 in the dense records
     - 9.729, with 45 records cut

The dense records of burst_rounds break the per-record average. The 15
younger dense tapes of a round need 315 rows against the 124 of the
`No-loss limits`_, so the cut rule cuts 15 of the 16 dense records of every
round, after 28 to 44 of their 81 tokens. The rate of that run counts the
dropped beats of the cut records as accepted.

The idle latency is counted in clk_core cycles from the edge at which the
west port accepts the only beat of a 16-byte record to the edge at which the
east port transfers the beat that holds its last token. It applies with all
lanes idle, the record oldest and m_axis_tready high. It must not exceed 26
cycles. The block gives 24 cycles, and 25 when the last byte of the record
gives two tokens.

Contention
----------

The reorder pool holds 128 rows of four tokens. A record other than the
oldest takes a new row only while more than two rows are free, and the oldest
record takes any free row, so two rows are always left for it. A record
holds a row from the row's first token until the packer has read the row.
The order queue holds 128 entries. A record takes an entry when its first
beat passes from the west port's registers to the distributor, and keeps it
until the packer reads the last row of its tape, which can be up to three
east beats before those beats are transferred. The block therefore holds at
most 133 records: 128 with entries, up to three whose tapes wait in the
packer's output beats, and up to two whose first beats wait in the west
port's main and skid registers.

A lane that cannot get a row stops lexing, and once its beat buffer is full
its beats wait at the west port. East back-pressure therefore stops the
oldest record's lane first, then the other lanes as the pool fills, and then
the west port, and no token is lost. A new record waits at the west port
while no enabled lane is free or while the order queue is full, and a lane
is free once the last beat of its record has been sent to it, even while it
still lexes that record.

Cut rule
~~~~~~~~

One state remains in which the west port would never move again. The
oldest record is still open, but its next beat is behind a beat that the
block cannot take. The block then takes the waiting beat without lexing it.
It does so only when all of these conditions have held together for 16
clk_core cycles:

1. The oldest record is open, no beat of it is in its lane or on the way
   there, and none of its tokens is in its lane's token FIFO or crossbar
   stage.
2. No complete row of the oldest record is waiting to be read, and no row
   is on its way back to the free list.
3. The lane of the waiting beat has no beat credit, no credit on its way
   back and no beat on its way to it, and its lexer is stopped because the
   token FIFO is full and the token at its head needs a row that the
   reserve denies. For the first beat of a new record, either the order
   queue is full, or every enabled lane without an open record is stopped
   in this way (or there is no such lane).

The outcome depends on the waiting beat:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - waiting beat
     - outcome
   * - continues a record
     - The record is cut. Its tape holds the tokens already written to the
       pool, a prefix of the full tape, followed by ERROR OVERFLOW at
       offset 0 (packing as in `East stream`_). Only the cut record's beats
       and tokens are removed from its lane. The tape of an earlier record
       of the same lane is completed normally, with LAST.
   * - first beat of a new record, order-queue entry free
     - The record gets a tape of one ERROR OVERFLOW token.
   * - first beat of a new record, order queue full
     - The record is discarded whole. It has no tape, takes no place in the
       tape order, and DROPPED is incremented once.

In every case the remaining beats of that record are accepted and dropped.
The oldest record is never cut. The conditions cannot hold while the source
can still send a beat of the oldest record, so east back-pressure alone
never cuts or discards a record.

No-loss limits
~~~~~~~~~~~~~~

While the source keeps to its rules, no record is cut, given a one-token
tape or discarded as long as both of these hold:

* fewer than 128 records are held, and
* the records other than the oldest hold at most 124 rows between them.

A record other than the oldest holds one row for every four tokens that it
has written, rounded up. The row limit follows from the cut rule. A lane is
denied a row only while at most two rows are free, and under condition 2
the oldest record holds at most its one incomplete row, so a cut needs the
other records to hold at least 125 rows.

The source keeps inside these limits through the length of its records.
While the oldest record is open, every record that starts after it keeps
its rows until the oldest record's tape has left, and a source in turn on
16 lanes sends 15 beats to other lanes for each beat of the oldest record.
With the other 15 lanes carrying 160-byte records of 26 tokens in turn, the
densest that the rating allows at that length, an oldest record of 16 beats
(256 bytes) lost no record, and one of 17 beats had 9 records on other lanes
cut (run interface-figures). A record longer than the pool absorbs behind
it can therefore have records on other lanes cut or discarded, each a
counted outcome of the cut rule. A record of 40,044 bytes behind 375 rated
records of 96 to 160 bytes had 248 of them discarded.

Other cases
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - More records open than enabled lanes
     - The new record waits at the west port until a lane is free or the
       cut rule applies to it. The tag of a record whose beats are dropped
       is kept in the entry of a lane without an open record, or else in
       one of two extra entries, so up to N_LANES + 2 records can be open
       at once. When no entry is free, the record is not kept, and
       each of its later beats is taken as the first beat of a new record
       with the same tag and handled by the same rule. Such a record can
       leave one ERROR OVERFLOW tape, or one DROPPED count, per beat.
   * - Lane enable or depth limit changed while a record is open
     - See `Configuration`_.
   * - tkeep not allowed by `Beats`_
     - See `Errors`_.
   * - Beat with a wrong tag
     - See `Beats`_.
   * - Nesting at 256 and 257, and a closing bracket that ends a record
       with containers still open
     - See `Errors`_.
   * - BIST request while the data path holds anything
     - Refused. See `BIST`_.
   * - BIST request in the cycle in which a beat is accepted
     - Refused, and the beat is processed normally. See `BIST`_.
   * - rst_core_n alone
     - See `Resets`_.
   * - rst_fab_n alone
     - See `Resets`_.
   * - AHB access to a core register while CORE_READY is 0
     - See `Registers`_.

Resets
------

Both resets are active low and asserted asynchronously. Each must be held low
for at least the minimum in the table below, counted in rising edges of its
own clock, which must run throughout.
Either reset can be asserted alone, or both together in any order, at any
time relative to the other clock. No port accepts a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum
     - effect
   * - rst_core_n
     - 8 clk_core cycles
     - Clears all records, tapes, lanes, counters and BIST results, and
       drives bist_done and bist_fail low. The core's configuration copy
       is lost and is loaded again by a transfer when the reset ends.
   * - rst_fab_n
     - 8 clk_fab cycles
     - Returns the register file to its reset values, with CFG_VALID = 0.
       The core keeps running on its last configuration while the reset is
       low. Counters and BIST results are kept, because they live in the
       core.

The logic of each domain leaves reset at the third rising edge of its own
clock after its reset pin rises. The rst_core_n minimum is set by the
register file, which must see the core reset through a two-flop synchronizer
(up to three clk_fab edges, 7.5 ns) before the pin rises. After a shorter
core reset a read can return a counter value from before the reset. The
register file itself needs one clk_fab cycle of rst_fab_n, and its minimum
of 8 cycles leaves margin.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 60 40

   * - from, to
     - at most
   * - rst_core_n rises, STATUS.CORE_READY = 1 (the register file holds a
       copy of the core registers taken after the reset)
     - 10 clk_fab cycles
   * - rst_core_n rises, core holds a valid configuration (APPLY written
       before)
     - 12 clk_fab cycles
   * - rst_fab_n rises, core holds no valid configuration
     - 9 clk_fab cycles
   * - rst_fab_n rises, STATUS.CORE_READY = 1 (the register file holds a
       copy of the core registers taken after its reset)
     - 10 clk_fab cycles

rst_core_n
~~~~~~~~~~

s_axis_tready and m_axis_tvalid change only at clk_core edges. Both fall at
the first rising edge of clk_core after rst_core_n falls. A west beat whose
handshake completes at that edge is discarded. An east beat whose handshake
completes at that edge has been transferred. From the next edge on, the
logic behind the ports is in reset.

After the reset ends, s_axis_tready stays low until the core has acknowledged
a configuration transfer that carries a valid configuration.
m_axis_tvalid stays low until a new tape is ready.

The block holds nothing of the traffic before the reset. The source must start
again with the first beat of a record and must not send the remaining beats
of a record that was open. The tape writer must discard any tape whose
tlast beat had not been transferred by the first edge after rst_core_n fell.

bist_done and bist_fail fall at the second clk_core edge after rst_core_n
falls.

While the core is in reset, core registers and a CTRL write with BIST_START
get ERROR, and STATUS.CORE_READY reads 0. A configuration transfer in flight
when rst_core_n falls is abandoned, and a CTRL.APPLY written during the
reset is carried out by the transfer at the end of the reset. That transfer
carries the values that LANE_ENABLE and DEPTH_LIMIT hold when it starts. A BIST request
that is on its way to the core when rst_core_n falls starts at most one run,
and possibly none.

The BIST controller samples bist_start from the fourth clk_core edge after
rst_core_n rises. A pulse that ends before that edge is lost, and a pin that
is already high then counts as a change from 0 to 1.

rst_fab_n
~~~~~~~~~

The core keeps running on its last configuration while rst_fab_n is low, and
the west and east ports keep working. When the reset ends, the register file
holds its reset values with CFG_VALID = 0. The transfer at the end of the
reset tells the core that it holds no valid configuration, so s_axis_tready
falls and stays low until software has applied a configuration (see
`Configuration`_). Records already open wait at the west port during that
time, and the lanes and the east port finish the work they hold.

The master must drive ahb_htrans to IDLE while rst_fab_n is low. As the
Reset section of AMBA AHB-Lite requires, ahb_hreadyout is high and
ahb_hresp is OKAY from the first clk_fab edge after rst_fab_n falls until
the reset ends. Core registers answer ERROR after the reset until
STATUS.CORE_READY reads 1 again (see `Resets`_), although the core keeps
running. A transfer whose address phase is taken at one of the
first three clk_fab edges after rst_fab_n rises is ignored and completes with
OKAY and no wait state. A read returns 0 and a write changes nothing. A
transfer whose address phase is taken at a later edge is served normally.

BIST
----

A BIST run tests all SRAM macros with March C- (elements up w0, up r0w1,
up r1w0, down r0w1, down r1w0, up r0) under two data backgrounds (all zeros
and ones, then the checkerboards 0101 and 1010). All 20 macros are tested at
once at the clk_core rate. The reorder banks read on their read port and
write on their write port.

A run is requested by a change of bist_start from 0 to 1 or by a write of 1
to CTRL.BIST_START. A pin held high gives one run. A request that arrives
while an earlier one is being checked or while a run is in progress is
ignored.

On a request, s_axis_tready falls at the first clk_core edge after the one
that samples the request, and the west port is held closed for HOLD_CYCLES
= 4 cycles. A beat accepted at that edge makes the request refused. The 4
cycles are long enough for such a beat to reach the empty check.
The block then checks that the data path is empty, which means no open
record, no record whose tape is still to be sent, every lane idle, and no
beat in the west skid register or the east output register. If it is empty,
the run starts. Otherwise the request is refused and s_axis_tready rises
again after the 4 cycles. A refused request sets BIST_STATUS.REFUSED and
changes no record, tape or east beat. DONE, FAIL, RUNNING, BIST_RESULT,
bist_done and bist_fail keep their values.

An accepted request clears DONE, FAIL, REFUSED and BIST_RESULT, drives
bist_done low and sets RUNNING. While the run is in progress, s_axis_tready
and m_axis_tvalid are low. At the end of the run, in one cycle, bist_done
rises, RUNNING falls, DONE is set, bist_fail and FAIL show whether any macro
failed, and BIST_RESULT shows which ones. The west port then reopens. A run
must end within 11,999 clk_core cycles of the edge at which the request is
sampled. A run of this design takes about 5,160 cycles.

.. list-table:: BIST_RESULT bits at N_LANES = 16
   :header-rows: 1
   :widths: 20 80

   * - bits
     - macro
   * - [15:0]
     - Stack macro of lane 0 to 15.
   * - [19:16]
     - Reorder bank 0 to 3.

Scan
----

In scan_mode the reset synchronizers are bypassed, so rst_core_n and
rst_fab_n reset their domains directly, and each macro's read data is
replaced at its wrapper by a flop that captures the wrapper's write data in
every cycle. Scan capture therefore does not depend on SRAM contents. scan_en
high shifts the chains, and scan_en low captures. In shift both clocks run at
100 MHz from the tester.

There are 16 chains, from scan_in[c] to scan_out[c]. Their lengths are
balanced by flop count to within 5%, and the chain lengths are given by the
scan insertion report of the netlist. The clk_fab flops sit in one chain
behind a lockup latch. The two synchronizer flops of each reset synchronizer
are in no chain.

In the RTL, scan_out is driven low and scan_in is not read. The chains exist
only in the netlist after scan insertion.

SRAM macros
-----------

Each lane has one 256x32 single-port stack macro (fakeram7_256x32), and the
reorder buffer has four 128x64 macros with one read and one write port
(fakeregfile_128x64). The instance paths under the top are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - macro
     - instance path
   * - stack of lane i
     - ``g_lane[i].u_lane.u_stack.u_ram``
   * - reorder bank j
     - ``u_reorder.g_bank[j].u_bank.u_ram``

The simulation models behave as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - model
     - behaviour
   * - fakeram7_256x32
     - One access per cycle. A write (ce_in and we_in high) stores wd_in
       without a mask. A read (ce_in high, we_in low) gives rd_out after
       the edge. rd_out holds its value after any other cycle, including
       a write.
   * - fakeregfile_128x64
     - A write stores wdata_in under a bitwise wmask_in. A read (ren_in
       high) gives rdata_out after the edge and returns the old data when
       the same row is written at the same edge. rdata_out holds its value
       otherwise.

The design never reads and writes one row of a reorder bank in the same
cycle, and it always writes with a full mask.

For fault injection in the testbench, each macro model reads the plusarg
``+ram_fault=<text>``. A model whose hierarchical name contains the text has
bit 0 of its read data stuck at 1. The text should include the closing
bracket of the index (for example ``g_lane[1].``), so that lane 1 does not
also select lanes 10 to 15.
