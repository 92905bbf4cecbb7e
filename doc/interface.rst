Interface specification
=======================

The engine is one block, ``sse_top``, with three clock domains. It takes compressed scan
patterns from the test port on the link clock, sends each pattern to the compute tiles of
its tile mask over the fabric, compares every tile's four response beats against the
expected data under the care mask, logs the failures and returns the responses of one
selected tile to the tester. Control and status registers are reached over the register
ring. This document gives everything that is seen at the ports and registers.

This specification describes release 2.0, whose ports, registers and cycle behaviour are
those of release 1.1. Release 1.1 added the ``LOG_CONTROL`` register and made a ring reset
abandon a waiting log read, as a functional ECO on the routed block of release 1.0.1.
Release 2.0 has that change in its RTL and adds clock gates, which change nothing at the
ports. Release 1.0.1 differs in two points. It has no ``LOG_CONTROL`` (`Registers`_), so
only a core reset empties the fail log, and after a ring reset it can answer the first
core request with the data of an old log read instead of carrying the request out (`Reset
of one domain`_).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain contents
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - ingress decode, egress, expect store, reorder buffer, compare, fail log, almost every register
   * - ``link_clk``
     - 1000 ps
     - PHY input registers, write side of the ingress FIFO, read side of the return FIFO, link counters
   * - ``ring_clk``
     - 10 ns
     - ring node and ``RING_SCRATCH``

The clocks are mutually asynchronous. Each domain has an active-low reset port
(``core_rst_n``, ``link_rst_n``, ``ring_rst_n``) that may be asserted and released at any
time, independently of the other two. Each reset is synchronized in its own domain, so a
domain leaves reset two to three of its own clock edges after its port is released. What
a reset of one domain alone does is given in `Reset of one domain`_. With ``test_mode``
high, each reset port drives its domain directly, without the synchronizer. The core and
link clocks may stop while the ring clock runs, and a register access to a domain whose
clock is stopped waits until the clock runs again.

Ports
-----

All ports are sampled or driven by registers on the rising edge of their clock. A
transfer on a valid and ready pair takes place on an edge at which both are high. The two
ready outputs ``phy_rx_ready`` and ``ring_in_ready`` are also gated with the synchronized
reset of their domain, because the reset clears their registers one edge after it takes
effect, and a transfer at that edge would be lost.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``phy_rx_valid``
     - in
     - 1
     - link
     - a test port beat is offered
   * - ``phy_rx_sop``
     - in
     - 1
     - link
     - the beat is the first (header) beat of a packet
   * - ``phy_rx_data``
     - in
     - 256
     - link
     - beat data
   * - ``phy_rx_ready``
     - out
     - 1
     - link
     - the engine takes the beat; low while the link side is in reset and while the
       ingress FIFO is flushed, which a core reset brings to the port by the seventh link
       edge after ``core_rst_n`` falls (`Ingress recovery`_)
   * - ``phy_tx_valid``
     - out
     - 1
     - link
     - a returned beat of the selected tile is offered
   * - ``phy_tx_data``
     - out
     - 256
     - link
     - the tile's scan-out data as received
   * - ``phy_tx_beat``
     - out
     - 2
     - link
     - beat index within the response (0 to 3)
   * - ``phy_tx_seq``
     - out
     - 8
     - link
     - bits 7:0 of the pattern sequence number
   * - ``phy_tx_ready``
     - in
     - 1
     - link
     - the tester takes the beat
   * - ``fab_tx_send``
     - out
     - 2
     - core
     - bit i high: a flit is sent on virtual channel i (at most one bit high)
   * - ``fab_tx_flit``
     - out
     - 256
     - core
     - the flit
   * - ``fab_tx_accept``
     - in
     - 2
     - core
     - bit i high: the fabric can take a flit on channel i in the next cycle
   * - ``fab_rx_send``
     - in
     - 1
     - core
     - a response beat is sent to the engine
   * - ``fab_rx_flit``
     - in
     - 256
     - core
     - response beat data (scan-out)
   * - ``fab_rx_tag``
     - in
     - 5
     - core
     - return tag of the UNLOAD that the beat answers
   * - ``fab_rx_beat``
     - in
     - 2
     - core
     - beat index (0 to 3)
   * - ``fab_rx_src``
     - in
     - 8
     - core
     - source tile, stamped by the fabric
   * - ``fab_rx_accept``
     - out
     - 1
     - core
     - the engine can take a beat in the next cycle
   * - ``fab_cr_valid``
     - in
     - 1
     - core
     - a tile returns one credit
   * - ``fab_cr_vc``
     - in
     - 1
     - core
     - virtual channel of the returned credit
   * - ``fab_cr_tile``
     - in
     - 8
     - core
     - tile that returns the credit
   * - ``ring_in_valid``, ``ring_in_data`` (64), ``ring_in_ready``
     - in, in, out
     -
     - ring
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data`` (64), ``ring_out_ready``
     - out, out, in
     -
     - ring
     - ring words to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test
     - scan shift enable and test mode; both low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - per chain
     - scan chains, inserted in the layout flow; ``scan_out`` is low in the RTL, and low
       in the netlist while ``test_mode`` is low

Send and accept on the fabric
-----------------------------

Both fabric directions use the per-channel send and accept rule of the reference paper
(Tran et al., a design-for-test architecture for an asynchronous network on chip, section
5.1): a flit may be sent on channel i in cycle t only if the receiver asserted accept on
channel i in cycle t-1. A receiver that asserts accept must take the flit that follows.

* On ``fab_tx`` the engine obeys the rule on each channel, and ``fab_tx_accept[i]`` feeds
  the register that drives ``fab_tx_send[i]`` with no register between them. At most one
  flit is sent per cycle. An UNLOAD (channel 1) goes ahead of a LOAD flit (channel 0)
  whenever both may go in the same cycle, so LOAD flits never delay an UNLOAD. While
  ``fab_tx_accept[1]`` is low a LOAD flit may go. UNLOADs of an earlier pattern may be
  sent between the flits of a LOAD.
* On ``fab_rx`` the engine holds ``fab_rx_accept`` high whenever the core domain is out of
  reset, because every outstanding tag already owns its four reorder-buffer entries.
  ``fab_rx_accept`` is low during a core reset, and a beat sent against a low accept is
  lost without being counted.

Test port packets
-----------------

A packet is 14 beats on ``phy_rx``: a header, four scan-in beats, four expected beats,
four care-mask beats and a trailer. ``phy_rx_sop`` is high on the header beat and low on
every other beat.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0, header
     - bits 255:248 packet type ``8'hC5``, bits 247:232 sequence number, bits 231:144
       ignored, bits 143:0 tile mask (bit t selects tile t)
   * - 1 to 4
     - scan-in beats 0 to 3
   * - 5 to 8
     - expected beats 0 to 3
   * - 9 to 12
     - care-mask beats 0 to 3 (bit high: the bit is compared)
   * - 13, trailer
     - bits 31:0 CRC of beats 0 to 12, bits 255:32 ignored

The CRC is CRC-32 with polynomial ``32'h04C11DB7``, initial value ``32'hFFFFFFFF``, no
reflection and no final inversion. The beats are fed in order, each from bit 255 down to
bit 0. For each bit d the register c becomes ``{c[30:0], 1'b0} ^ ((c[31] ^ d) ? 32'h04C11DB7 : 32'h0)``.

The core side of the ingress FIFO decodes the beats in order.

* Beats are dropped until a beat with ``phy_rx_sop`` high is seen (counted in ``COUNT_STRAY``).
* A good header waits in the FIFO until a pattern buffer entry and an expect slot are free.
* A header whose type is not ``8'hC5``, or whose tile mask is zero, is malformed. It does
  not wait for space. The packet is discarded and counted in ``COUNT_MALFORMED``, and its
  remaining beats are dropped as stray beats.
* The scan-in beats go to the pattern buffer entry and the expected and mask beats to the
  expect slot as they arrive.
* At the trailer the packet is committed if the CRC matches, and otherwise discarded and
  counted in ``COUNT_CRC_ERROR``. A committed packet is counted in ``COUNT_COMMITTED``.
* A beat with ``phy_rx_sop`` high inside a packet aborts that packet and starts a new one,
  which is counted as malformed too if its header is. A flush of the ingress FIFO also
  aborts the packet in decode, and a good header that waits for space when the flush
  comes. Each is counted in ``COUNT_ABORTED``.
* ``phy_rx_ready`` is low while fewer than four FIFO entries are free, so every beat that
  is transferred has room.

A discarded or aborted packet leaves no trace in the fabric, and its pattern buffer entry
and expect slot are used by the next packet. Nothing of a packet reaches the fabric
before it is committed. Committed patterns are sent in the order of commitment.

Fabric flits and responses
--------------------------

.. list-table::
   :header-rows: 1

   * - Flit
     - Channel
     - Contents
   * - LOAD header
     - 0
     - bits 255:252 ``4'h1``, bits 251:236 sequence number, bits 235:231 expect slot,
       bits 230:144 zero, bits 143:0 tile mask without fenced tiles
   * - LOAD payload
     - 0
     - scan-in beat 0, 1, 2 or 3 (four flits, in order, right after the header on channel 0)
   * - UNLOAD
     - 1
     - bits 255:252 ``4'h2``, bits 251:236 sequence number, bits 235:231 expect slot,
       bits 230:226 return tag, bits 225:8 zero, bits 7:0 tile

A LOAD is five flits on channel 0, multicast by the fabric to every tile of its header's
mask. It is sent only when every tile of that mask holds a channel 0 credit, and takes one
credit of each. An UNLOAD is one flit to one tile, which answers with four response beats
on ``fab_rx`` carrying the UNLOAD's tag and beat indices 0 to 3. The fabric stamps each
beat with its source tile on ``fab_rx_src``. Beats of different tags may arrive in any
order and interleaved. A pattern's LOAD goes before any of its UNLOADs.

For each pattern the egress sends the LOAD and then one UNLOAD to each tile of the mask
that is not fenced, in ascending tile order. An UNLOAD is sent when all of these hold:

* a return tag is free (at most 32 are outstanding), tags being allocated in order 0 to 31
  and round again (the block is built with ``NUM_TAGS`` of 32, and a response beat with a
  tag of ``NUM_TAGS`` or more is dropped as not outstanding),
* the tile holds a channel 1 credit, which the UNLOAD takes,
* the session is enabled,
* for the selected tile while ``RETURN_ENABLE`` is set, the return FIFO has four entries
  that are neither occupied nor reserved by an earlier tag. The UNLOAD reserves them and
  marks its tag for return.

All five flits of a LOAD are sent before the first UNLOAD of its pattern. The LOAD of
pattern n+1 may be sent while the UNLOADs of pattern n are still being sent, and the
LOAD of pattern n+2 waits until every UNLOAD of pattern n has been sent or skipped, so at
most one pattern is loaded ahead of the UNLOADs. A pattern that sends nothing is not
counted. A pattern whose mask holds no unfenced tile when its LOAD is due sends nothing,
and frees its pattern buffer entry and its slot in order. A queued UNLOAD whose tile is
fenced before it is sent is skipped in one cycle.

Credits
-------

The engine keeps a credit counter for each tile and channel, which counts the free
entries of the tile's buffer for that channel. The counters are loaded with
``CREDIT_INIT`` when ``SESSION_ENABLE`` is first set after a core reset. Setting it
again later does not reload them. A credit return (``fab_cr_valid``) adds one. A return
that would raise a counter above ``CREDIT_INIT`` is counted in ``COUNT_CREDIT_ERROR`` and
changes nothing. A return for a tile number above 143, or while the session is not
enabled, is dropped and counted in ``COUNT_CREDIT_DROP``, and so is a return in the cycle
in which the session starts. A send counts in the cycle in which its flit is on
``fab_tx`` and a return in the cycle in which ``fab_cr_valid`` is high, and a return and
a send for the same tile and channel in one cycle leave the counter unchanged.

Reorder buffer and head check
-----------------------------

A response beat taken from ``fab_rx`` is checked in the cycle after it is sampled. It is
dropped and counted in ``COUNT_RX_DROP`` when the session is not enabled, when its tag
is not outstanding, when the beat of that tag has already been received since the tag
was allocated, or when ``fab_rx_src`` is not the tag's tile. Otherwise it is written to
the reorder buffer entry of its tag and beat, and that entry's valid and received bits
are set. Allocation of a tag clears the received and valid bits of its four beats.

The head names one beat, starting at beat 0 of tag 0, and walks the beats of each tag in
order and the tags in allocation order. In every cycle the head beat is taken if its
valid bit is set, or if the beat checked in the same cycle is the head beat (bypass).
Taking a beat clears its valid bit and advances the head. The data of a taken beat is
always read from the reorder buffer in the cycle after the take, so a beat that is taken
through the bypass is read after its write. Only beats of an outstanding tag are taken.
A tag is freed when its beat 3 is taken, and a freed tag can be allocated from the next
cycle on.

A head beat that has not been taken ``TIMEOUT`` cycles after its tag became outstanding
at the head, or after the previous beat of its tag was taken, ends its tag (head
timeout). A no-response record is written, the tile's sticky fail bit is set, the tile
is fenced, the rest of the tag is skipped and the tag is freed. When the head reaches a
tag whose tile was fenced after the UNLOAD was sent, the tag is ended at once in the same
way but without a record, even if its head beat has arrived. Ending a tag discards the
beats of it that were received and not taken. Beats from a tile are dropped from the
cycle after its fence on.

A beat that repeats one of an earlier use of its tag, and arrives after the tag has been
freed and allocated again to the same tile, cannot be told from the new response and is
taken. The fabric must not repeat beats.

Compare and fail log
--------------------

Each taken beat is compared with beat b of the expect slot of its pattern: a bit fails
when the returned bit differs from the expected bit and the care-mask bit is high. The
fail count is the number of failing bits (0 to 256) and the first failing bit is the
lowest failing bit index. A beat fails when its fail count is not zero. Its fail flag is
registered six core cycles after the take, within the limit of eight. Every compared beat is counted in
``COUNT_COMPARED``, every failing beat in ``COUNT_FAILED``, and a failing beat sets the
sticky fail bit of its tile and writes a fail record.

The fail log holds 256 records of 128 bits, written in order from index 0. When it is
full, each further record is dropped and sets ``LOG_OVERFLOW``, while counters and sticky
bits go on.

.. list-table::
   :header-rows: 1

   * - Record bits
     - Field
   * - 8:0
     - fail count (0 for a no-response record)
   * - 23:16
     - first failing bit (0 for a no-response record)
   * - 47:32
     - sequence number of the pattern
   * - 55:48
     - tile
   * - 57:56
     - beat index (the head beat for a head timeout, 0 otherwise)
   * - 62:58
     - tag (0 for a credit timeout)
   * - 65:64
     - kind: 0 compare failure, 1 head timeout, 2 LOAD credit timeout, 3 UNLOAD credit timeout
   * - all others
     - zero

Fail records and head timeout records are written in the order of the takes. Records
of the credit timeouts are written in the first cycle in which neither is written. A read
of a record at or above the number written returns zero.

A core reset empties the log, and so does a clear. A write to ``LOG_CONTROL`` with
``LOG_CLEAR`` set is a clear if the engine is idle (``STATUS`` bit 4) and is ignored
otherwise. The clear is taken in the core cycle in which the register access is carried
out. It sets the number of records written to zero and clears ``LOG_OVERFLOW``, and the
next record is written at index 0. The log memory is not erased, and a read of a record
at or above the number written still returns zero. Counters, sticky fail bits, fences,
``LOG_INDEX`` and the session are kept. An ignored clear leaves the count and
``LOG_OVERFLOW`` as they were.

A long session can fill the log, and every later failure is then lost behind
``LOG_OVERFLOW``. To drain the log without ending the session, the tester:

#. stops sending packets,
#. waits until ``STATUS`` reads idle,
#. reads ``LOG_STATUS`` and the records below its count,
#. writes ``LOG_CONTROL`` with ``LOG_CLEAR`` set,
#. reads ``LOG_STATUS`` again and checks that the count is zero.

No record is produced while the engine is idle, so none can be lost between the last read
and the clear. The last records of the compare pipeline are still written after idle
rises, but before any later register access can reach the core domain, because the answer
to the ``STATUS`` read must first cross to the ring domain and the next request back. A
clear that meets a record in its own cycle keeps it (`Requests that meet`_).

Timeouts and fences
-------------------

``TIMEOUT`` (default 1,024 core cycles) bounds three waits. A value of zero turns all
three off and clears their counts. The timers count only while the session is enabled,
and start again from zero when it is enabled again. A timer expires in the cycle in which
its count reaches ``TIMEOUT``, so lowering ``TIMEOUT`` below a running count ends that
wait at once.

.. list-table::
   :header-rows: 1

   * - Wait
     - Counted while
     - On expiry
   * - head timeout
     - a tag is outstanding and its head beat has not been taken
     - record kind 1, the tag ends as above
   * - LOAD credit timeout
     - a LOAD that the order rules would let go waits for credits, and a tile of its mask
       that lacks a channel 0 credit is idle (no UNLOAD of an earlier pattern waits for it
       and none of its tags is outstanding)
     - every tile that has been idle and lacking a credit in every cycle since the timer
       started is fenced, one a cycle in tile order with a record of kind 2 for each, and
       the LOAD waits meanwhile
   * - UNLOAD credit timeout
     - an UNLOAD waits only for its tile's channel 1 credit and none of that tile's tags is
       outstanding
     - the tile is fenced with a record of kind 3, and its UNLOAD is skipped in the next
       cycle

A timer restarts when the condition that it counts under ends, and the LOAD credit
timer also when no tile meets its condition any more. After an expiry a timer starts
again from zero. Every fence sets the tile's sticky fail bit and is counted in
``COUNT_NO_RESPONSE``. A fence request for a tile that is
already fenced is not a new fence. A head timeout and an UNLOAD credit timeout of the
same tile in one cycle make one fence with the head timeout's record. A fenced tile is left out
of every later credit condition, LOAD mask and UNLOAD until the next core reset, and its
beats fail the source check.

Slots and pattern buffer entries
--------------------------------

The expect store has 32 slots of four beats and the pattern buffer two entries, both used
and freed in order. A pattern buffer entry is freed when its LOAD has been sent or
skipped. A slot is freed when every UNLOAD of its pattern has been sent or skipped and
none of its tags is outstanding.

Return stream
-------------

The beats of tags that are marked for return are written to the return FIFO in the order
of the takes, with their beat index and the low 8 bits of their sequence number, and
leave on ``phy_tx`` in that order. The reservation of a marked tag is released beat by
beat as its beats are taken or skipped. A change of ``RETURN_TILE`` or ``RETURN_ENABLE``
affects only UNLOADs sent after it. Beats that meet a flush of the return FIFO are lost,
and the head never waits for the return FIFO. The tester must discard every response
that does not show beats 0 to 3 of one sequence number in order.

Register ring
-------------

The ring node takes 64-bit words on ``ring_in`` and passes them on ``ring_out`` in the
same order. A request whose node field equals the node's number (0) is carried out and
replaced by its response. Every other word passes unchanged. The node holds one word at
a time and takes at most one word every two ring cycles, so ``ring_in_ready`` stays low
while a request waits for its register. Addresses ``0x000`` to ``0x0FF`` belong to the
core domain, ``0x100`` to ``0x1FF`` to the link domain and ``0x200`` to ``0x2FF`` to the
ring domain. A request to any other address is answered at once.

.. list-table::
   :header-rows: 1

   * - Word bits
     - Field
   * - 63:62
     - kind: 0 read request, 1 write request, 2 read response, 3 write response
   * - 61:56
     - node number
   * - 55:48
     - zero in requests and responses
   * - 47:32
     - register address
   * - 31:0
     - write data in a write request, read data in a read response, the request's data in a write response

A read of an unmapped address returns zero, and a write to it or to a read-only
register is ignored. Both are still answered. A request to a register of the core or
link domain while that domain is in reset waits until the reset ends. Because every
register access is idempotent, a request that meets the reset of its register's domain
may be carried out a second time after the reset, with the same outcome. A write that
meets the reset of its domain can be undone by it even when it is answered after the
reset ends, so the tester writes such registers again after the reset.

Registers
---------

Registers are 32 bits. Counters wrap and are cleared by the reset of their domain, and
count an event in the cycle after it. Fields not listed read zero, and only the listed
fields of a writable register are written. Each read of a ``LOG_DATA`` register reads
the log again. A write to ``CREDIT_INIT`` whose bits 1:0 are zero is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - ``0x000``
     - ``ID``
     - core
     - RO
     - ``0x53534531``
     - block identifier
   * - ``0x001``
     - ``CONTROL``
     - core
     - RW
     - 0
     - bit 0 ``SESSION_ENABLE``, bit 1 ``RETURN_ENABLE``
   * - ``0x002``
     - ``CREDIT_INIT``
     - core
     - RW
     - 2
     - bits 1:0 initial credits for every tile and channel
   * - ``0x003``
     - ``TIMEOUT``
     - core
     - RW
     - 1024
     - bits 15:0 timeout in core cycles, 0 for none
   * - ``0x004``
     - ``RETURN_TILE``
     - core
     - RW
     - 0
     - bits 7:0 tile whose responses return on ``phy_tx``
   * - ``0x005``
     - ``STATUS``
     - core
     - RO
     -
     - bit 0 session started (set by the first ``SESSION_ENABLE`` after a core reset,
       cleared by a core reset), bit 1 ingress FIFO flushing, bit 2 return FIFO flushing,
       bit 3 ``LOG_OVERFLOW``, bit 4 idle (nothing committed, sent or outstanding),
       bits 13:8 outstanding tags, bits 21:16 used slots
   * - ``0x010``
     - ``COUNT_COMMITTED``
     - core
     - RO
     - 0
     - committed packets
   * - ``0x011``
     - ``COUNT_CRC_ERROR``
     - core
     - RO
     - 0
     - packets discarded for their CRC
   * - ``0x012``
     - ``COUNT_MALFORMED``
     - core
     - RO
     - 0
     - packets discarded for their header
   * - ``0x013``
     - ``COUNT_ABORTED``
     - core
     - RO
     - 0
     - packets aborted by a start of packet or a flush
   * - ``0x014``
     - ``COUNT_STRAY``
     - core
     - RO
     - 0
     - beats dropped outside a packet
   * - ``0x015``
     - ``COUNT_RX_DROP``
     - core
     - RO
     - 0
     - response beats dropped
   * - ``0x016``
     - ``COUNT_CREDIT_DROP``
     - core
     - RO
     - 0
     - credit returns dropped
   * - ``0x017``
     - ``COUNT_CREDIT_ERROR``
     - core
     - RO
     - 0
     - credit returns beyond ``CREDIT_INIT``
   * - ``0x018``
     - ``COUNT_LOADS``
     - core
     - RO
     - 0
     - LOADs sent
   * - ``0x019``
     - ``COUNT_UNLOADS``
     - core
     - RO
     - 0
     - UNLOADs sent
   * - ``0x01A``
     - ``COUNT_COMPARED``
     - core
     - RO
     - 0
     - beats compared
   * - ``0x01B``
     - ``COUNT_FAILED``
     - core
     - RO
     - 0
     - beats with a failing bit
   * - ``0x01C``
     - ``COUNT_NO_RESPONSE``
     - core
     - RO
     - 0
     - fences
   * - ``0x020``
     - ``LOG_STATUS``
     - core
     - RO
     - 0
     - bits 8:0 records written (0 to 256), bit 31 ``LOG_OVERFLOW``
   * - ``0x021``
     - ``LOG_INDEX``
     - core
     - RW
     - 0
     - bits 7:0 record read by ``LOG_DATA``
   * - ``0x022`` to ``0x025``
     - ``LOG_DATA0`` to ``LOG_DATA3``
     - core
     - RO
     -
     - bits 32k+31:32k of record ``LOG_INDEX``
   * - ``0x026``
     - ``LOG_CONTROL``
     - core
     - WO
     -
     - bit 0 ``LOG_CLEAR``, which clears the fail log when written as 1. The register
       reads zero.
   * - ``0x030`` to ``0x034``
     - ``STICKY_FAIL0`` to ``STICKY_FAIL4``
     - core
     - RO
     - 0
     - bit j of word k is tile 32k+j
   * - ``0x038`` to ``0x03C``
     - ``FENCE0`` to ``FENCE4``
     - core
     - RO
     - 0
     - bit j of word k is tile 32k+j
   * - ``0x100``
     - ``LINK_RX_BEATS``
     - link
     - RO
     - 0
     - beats taken on ``phy_rx``
   * - ``0x101``
     - ``LINK_TX_BEATS``
     - link
     - RO
     - 0
     - beats sent on ``phy_tx``
   * - ``0x200``
     - ``RING_SCRATCH``
     - ring
     - RW
     - 0
     - free for the tester

Release 1.0.1 has no ``LOG_CONTROL``. Its address is unmapped there, so a read returns
zero and a write is answered and ignored, whatever its bit 0.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a beat is written to the reorder buffer while the head takes the same entry
     - the take is through the bypass, the valid bit stays clear and the data is read in the next cycle
   * - a repeated beat arrives after its entry was taken
     - dropped by the received bit
   * - a head beat arrives in the cycle in which its head timeout expires
     - the beat is taken and the timeout does not act
   * - a fail record and a ring read of the log in one cycle
     - the record is written and the read waits for a cycle without a write
   * - a credit return and a send for one tile and channel in one cycle
     - the counter is unchanged
   * - a tag freed and an UNLOAD waiting for a tag in one cycle
     - the UNLOAD takes the freed tag in the next cycle at the earliest
   * - an UNLOAD and a LOAD flit ready in one cycle
     - the UNLOAD is sent
   * - a flush of a two-clock FIFO against a write or a read
     - the write is lost and the read side reports empty until both sides have ended their flush
   * - a ring read of a counter that changes in the same cycle
     - the value from before that cycle's change is returned
   * - a ring write of ``TIMEOUT`` while a timer runs
     - the new value applies from the next cycle
   * - a ring write of ``RETURN_TILE`` while the selected tile has tags outstanding
     - those tags still return, later UNLOADs follow the new value
   * - a write of ``LOG_CLEAR`` while the engine is not idle
     - ignored, and answered as any write
   * - a clear and a record write in one cycle (the last records of the compare pipeline
       are written a few cycles after idle rises)
     - the record is written at index 0 and the number written becomes 1, so the clear
       loses no record
   * - a clear while the log is full and ``LOG_OVERFLOW`` is set
     - the next record is written at index 0
   * - a clear and a ring read of ``LOG_DATA``
     - cannot meet, because the ring node holds one request at a time and a read is
       answered before the next request is taken

The four cases of ``LOG_CLEAR`` are of release 1.1 only.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core alone
     - Ends the session. Core registers, counters, sticky bits, fences, tags, slots,
       credits and the fail log index return to reset values, and both two-clock FIFOs are
       flushed. ``fab_tx_send`` and ``fab_rx_accept`` are low, and beats and credit returns
       are ignored. Ring requests to the core domain wait. Link counters are kept. Up to
       two beats that had already reached the link side's output registers still leave on
       ``phy_tx``. Beats taken on ``phy_rx`` before ``phy_rx_ready`` falls are lost, as
       given in `Ingress recovery`_.
   * - link alone
     - Flushes both two-clock FIFOs, aborts the packet in decode and clears the link
       counters. ``phy_rx_ready`` and ``phy_tx_valid`` are low. Beats of the return stream
       that are taken during the flush are lost. Egress, tags and compare go on.
   * - ring alone
     - ``ring_in_ready`` and ``ring_out_valid`` are low and the word held in the node is
       lost, so at most one request goes unanswered. No register outside the ring domain
       changes. A ``LOG_DATA`` read that waits for a cycle without a record write is
       abandoned and sends no acknowledge, and the first request after the reset is
       carried out and answered normally. Releases 1.0 and 1.0.1 answer that request
       with the old read's data and do not carry it out.

In every case the port behind the reset accepts nothing until the reset ends, and the
first access after the reset ends is served normally. A clear that comes during a core
reset waits until the reset ends, as every core register access does. A clear in the
first core cycle after a core reset is served and has no visible effect, because the log
is already empty. A two-clock FIFO stays in its flush for about 20 cycles of each clock
after either of its resets ends, and ``phy_rx_ready`` is low and the return stream lost
until the flush is over. The flush of each side waits while the clock of the other side
is stopped and ends only after that clock has run again, so a core reset with
``link_clk`` stopped, or a link reset with ``core_clk`` stopped, leaves no old entry to
be read again. While ``SESSION_ENABLE`` is clear the egress sends nothing, and response
beats and credit returns are dropped and counted.

Ingress recovery
----------------

After a link reset and at power-up, ``phy_rx_ready`` is low at every ``link_clk`` rising
edge after the release of ``link_rst_n`` up to the edge given in the table, and high at
that edge, where the first beat can be taken. Edges are counted from the release, and
the first edge after it is edge 1. The figures hold when ``link_rst_n`` is released away
from a ``link_clk`` edge, so that its synchronizer takes the release at the second edge,
and when ``core_rst_n`` stays high from the release until that edge. A release that
violates the synchronizer's setup or hold can make each figure one edge later.

.. list-table::
   :header-rows: 1

   * - Case
     - First edge with ``phy_rx_ready`` high
   * - link reset of at least 16 link cycles, ``core_rst_n`` released at least 30 ns before ``link_rst_n`` falls
     - 22
   * - link reset of at most 14 link cycles, ``core_rst_n`` as above
     - 25
   * - power-up, ``core_rst_n`` released together with ``link_rst_n`` or at most 16 ns before it
     - 25
   * - power-up, ``core_rst_n`` released at least 17 ns before ``link_rst_n``
     - 22

A short link reset, or a power-up with the two releases close together, ends while the
read side of the ingress FIFO is still in its flush. The write side then sees that flush
and starts its own again, which adds three edges. Between the bounds of the table either
figure can occur. After a core reset, and at power-up when ``link_rst_n`` is released
first, ``phy_rx_ready`` returns about 20 to 25 link cycles after the release of
``core_rst_n``. That figure depends on the length of the core reset and on the phase of
the two clocks, and it is not specified.

When ``core_rst_n`` falls, ``phy_rx_ready`` can stay high, or rise at the end of an earlier
flush, up to the sixth link edge after the fall, which is at most 6 ns later. Two core
edges bring the reset to the read side, two link flops carry its flush flag across and
two link registers lead to the port. From the seventh link edge it is low. Every beat
taken from the fall of ``core_rst_n`` until ``phy_rx_ready`` falls is lost to the flush,
as is every beat still in the ingress FIFO, so the tester must not count on them.
