Montbretia-RLC interface
========================

The array takes cell grants from the MAC scheduler and SDUs from the PDCP DMA,
and streams RLC subPDUs, each behind its MAC subheader, out of four lanes.
This note gives everything that is seen at the ports of ``rlc_array`` and of
the lane partition ``rlc_lane``, and every register on the configuration
ring. Times are in cycles of ``clk`` unless a ring cycle is named.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0 GHz. Every port below except the ring and test ports is
       sampled and driven on its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin. Synchronized to ``clk``
       inside the array.
   * - ``ring_clk``
     - in
     - Configuration ring clock, 200 MHz, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous at the pin. Synchronized to
       ``ring_clk`` inside the array.

Each reset asserts at once and is released two edges of its own clock after
the pin rises. Every flop other than the reset synchronizers uses a
synchronous reset.

Minimum lengths. ``rst_n`` must stay low for at least 4 ``clk`` cycles and
``ring_rst_n`` for at least 4 ``ring_clk`` cycles (20 ns). Both resets held low
together must also meet both figures. These lengths cover the two-flop
synchronizer and one edge of synchronous reset in every pipeline of the
domain, with margin. No handshake between the domains has to be cleared by a
reset, because each side of a crossing restarts from its own idle state (see
`Resetting one domain`_).

Grant ports
-----------

Four ports, ``grant0`` to ``grant3``. Port *p* feeds lane *p*.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``grantN_valid``
     - in
     - A grant is offered.
   * - ``grantN_ready``
     - out
     - The grant is accepted in a cycle in which valid and ready are both 1.
       Driven from a flop.
   * - ``grantN_data[31:0]``
     - in
     - ``[31:24]`` bearer, ``[23:20]`` carrier, ``[19:4]`` budget *B* in bytes,
       ``[3:0]`` reserved (ignored).

Valid must stay high, with data unchanged, until the grant is accepted.
Ready may be high while valid is low. Up to two grants are reserved per cycle
over all ports. Priority rotates: a pointer names the first port to be
considered, the arbiter takes the first two ports with a pending grant
counting upward from it (wrapping from 3 to 0), and the pointer then moves to
the port after the last one taken. Two grants taken in one cycle are reserved
in that order, also when they name the same bearer. The ranges of one bearer
follow the order in which its grants are reserved.

A port's ready is low while its lane's grant queue cannot take more
reservations, while the array is in reset or sweeping its context table, and
for a cycle or more while the bearer table fills or evicts an entry. While
its lane is at its share of the bearer table (below), a port keeps the
grants it has accepted, up to two, and its ready falls when they fill its
registers.

The rotation passes over a port that the share holds back as if it had no
grant, and the pointer moves only past the ports taken. A grant accepted on
a held-back port is therefore reserved after grants of the same bearer that
other ports accepted in the same cycle or later. For example, with the
pointer at 0 and grants A on port 0 and B on port 1 for one bearer, B is
reserved first and takes the bearer's first range if port 0 is held back.
Every range still carries its own SN and segment offset, so only the split
of the bearer's bytes between the two grants changes.

A lane holds a bearer while the lane has an unserved reservation of it.
Grants taken by the arbiter and not yet reserved count as holdings of new
bearers. The share holds back port *N*'s grants only while lane *N* holds 2
or more bearers and the sum over the four lanes of the greater of 2 and the
lane's holdings is 16 or more. A lane that holds fewer than 2 is never held
back, and a lane whose output is held keeps at most 10 bearers while the
other lanes hold none.

Ingress port
------------

AXI4-Stream, one SDU a packet.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sdu_tvalid``
     - in
     - A beat is offered.
   * - ``sdu_tready``
     - out
     - The beat is accepted when valid and ready are both 1.
   * - ``sdu_tdata[127:0]``
     - in
     - Payload; byte *i* of the beat is ``[8i+7:8i]``, and the SDU's bytes
       follow in beat order and, within a beat, from byte 0 upward.
   * - ``sdu_tkeep[15:0]``
     - in
     - Bytes present. All ones on every beat but the last; on the last beat a
       contiguous run from bit 0, at least one byte.
   * - ``sdu_tlast``
     - in
     - Last beat of the SDU.
   * - ``sdu_tuser[7:0]``
     - in
     - Bearer. Taken from the SDU's first beat; it must not change within the
       SDU.

An SDU holds 1 to 9,000 bytes. A longer SDU, a beat with ``tkeep`` of zero
or with gaps, and a change of ``tuser`` within an SDU are protocol errors
whose outcome is not specified.

``sdu_tready`` is low while the array is in reset or sweeping its context
table, while no payload block is free, while a flush of the bearer of the
SDU's first beat reads its slots, and for some cycles while the bearer table
fills or evicts an entry or the previous SDU's descriptor is still being
written. Between beats of one SDU it can be low for other cycles too, for
example while the payload banks are busy. The array takes up to two beats of
an SDU whose bearer already holds seven, then holds ``sdu_tready`` low for
every bearer until a slot of that bearer frees, so the DMA must not start an
SDU for a bearer that already holds seven.

An SDU becomes available to grants once its last beat is written to the
payload banks, which is some cycles after ``tlast`` is accepted. A grant is
reserved when the arbiter takes it, which is two or more cycles after its
acceptance at the port (more while other ports are served or the bearer
table fills). A grant sees every SDU whose ``tlast`` was accepted 64 or more cycles before
the grant was accepted, and sees none whose ``tlast`` was accepted after the
grant's reservation. For an SDU that completes in between, either outcome is
allowed.

Lane output ports
-----------------

Four ports, ``pdu0`` to ``pdu3``: lanes 0 and 1 on the west edge, lanes 2 and
3 on the east edge.

Without other traffic, a grant for a bearer that is held in the bearer table
and has data available gives its first beat at most 15 cycles after the
grant is accepted, counted from the edge that accepts the grant to the edge
that takes the beat with ``pduN_ready`` high (plan, Latency budget). The
specification's limit is 20 cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pduN_valid``
     - out
     - A beat is offered.
   * - ``pduN_ready``
     - in
     - The beat is taken when valid and ready are both 1. Registered inside
       the lane, so it may fall at any time.
   * - ``pduN_data[127:0]``
     - out
     - Byte *i* of the beat is ``[8i+7:8i]``.
   * - ``pduN_be[15:0]``
     - out
     - Bytes present: all ones on every beat of a subPDU but its last, a
       contiguous run from bit 0 on its last beat, zero on an empty beat.
   * - ``pduN_first``
     - out
     - First beat of a subPDU.
   * - ``pduN_last``
     - out
     - Last beat of a subPDU (both flags on a one-beat subPDU).
   * - ``pduN_eog``
     - out
     - End of grant: on the last beat of the grant's last subPDU, or on the
       grant's empty beat.
   * - ``pduN_carrier[3:0]``
     - out
     - The grant's carrier, on every beat of the grant.
   * - ``pduN_pad[15:0]``
     - out
     - On a beat with ``eog``: *B* minus the bytes of all the grant's subPDUs.
       Zero on other beats.

Once valid is high it stays high with all outputs unchanged until the beat is
taken. A lane serves its grants in the order in which its grant port accepted
them, and the beats of one grant are never interleaved with another's. Every
subPDU starts on a new beat at byte 0. A grant whose range holds no data (a
budget of 8 bytes or less, an empty bearer, or a range that ends inside the
header bytes of an SDU) gives one empty beat: ``be`` zero, ``first`` and
``last`` zero, ``eog`` one, and ``pad`` equal to *B*.

subPDU format
-------------

A subPDU is a MAC subheader with a 16-bit length, followed by an RLC AMD PDU.
Bytes in the order they appear on the port:

.. list-table::
   :header-rows: 1

   * - Byte
     - 12-bit SN
     - 18-bit SN
   * - 0
     - R = 0, F = 1, LCID[5:0]
     - R = 0, F = 1, LCID[5:0]
   * - 1, 2
     - L[15:8], L[7:0]
     - L[15:8], L[7:0]
   * - 3
     - D/C = 1, P = 0, SI[1:0], SN[11:8]
     - D/C = 1, P = 0, SI[1:0], R = 0, R = 0, SN[17:16]
   * - 4
     - SN[7:0]
     - SN[15:8]
   * - 5
     - SO[15:8] if present, else payload
     - SN[7:0]
   * - then
     - SO[7:0] if present, then payload
     - SO[15:8], SO[7:0] if present, then payload

Bit 7 is the first named field of each byte. L counts the RLC PDU, that is
the RLC header, the SO field if present and the payload. SI is 00 for a whole
SDU, 01 for a first segment, 10 for a last segment and 11 for a middle
segment. SO is present for last and middle segments and gives the byte offset
of the segment's first payload byte within the SDU. SN is the SDU's sequence
number: the first SDU queued on a bearer after a core reset or a
configuration has SN 0, and each further SDU of the bearer has the next
number, modulo 2^12 or 2^18.

Header accounting and segmentation
----------------------------------

Let H be 5 for a 12-bit SN and 6 for an 18-bit SN (the MAC subheader and the
RLC header without SO). Each queued SDU of length *n* occupies *n* + H bytes
of the bearer's virtual stream, in queue order: the first H are its header
bytes, the rest its payload bytes. The bearer's cursor is a position in that
stream, and ``avail`` is the number of virtual bytes from the cursor to the
end of the queue that no reservation holds yet.

A grant with budget *B* reserves L = min(*B* - 8, ``avail``) bytes, or none
if *B* <= 8, and takes them from ``avail`` at once. The grants of one bearer
take consecutive ranges in the order in which they were reserved, and each
range is cut into subPDUs as follows, starting at offset *a* of the SDU under
the cursor, with *V* = *n* + H that SDU's span:

#. The piece covers the SDU's virtual bytes [*a*, *b*), where *b* is the
   smaller of *V* and *a* plus the range's remaining bytes.
#. If *b* <= H the range ends inside the header bytes. Those *b* - *a* bytes
   are padding, no subPDU is made, and the cursor stays on this SDU at *b*.
#. Otherwise a subPDU is made. If *a* <= H it carries the SDU's payload from
   byte 0, with SI 00 or 01. Otherwise it starts at payload byte *a* - H and
   carries SO, with SI 10 or 11. It ends at payload byte *b* - H.
#. If *b* = *V* the cursor moves to the next SDU, at offset 0, and a range
   with bytes left goes on there. Otherwise the cursor stays at *b*.

No subPDU without payload is ever sent. The first subPDU of a range can carry
up to 8 header bytes that the range did not pay for (H + 2 for a segment with
SO, or *a* for a range that starts inside the header bytes), so the grant's
subPDUs never exceed *B*. The last subPDU of a grant carries ``eog``, and
``pad`` is *B* minus the bytes that the grant's subPDUs carry, trailing
padding included.

``avail`` is credited by *n* + H when an SDU's last beat has been written.
The array holds 256 payload blocks of 128 bytes; an SDU takes ceil(*n* / 128)
of them, and they are freed once each lane that got a piece of the SDU has
read every piece sent to it before the cursor passed the SDU, or once a flush
has passed the SDU.

Configuration ring
------------------

A 16-bit word moves one node a ``ring_clk`` cycle. The nodes, in ring order:
the spine (hop 0), lane 0 (hop 1), lane 1, lane 2 and lane 3 (hop 4). The
array's ring latency is five ``ring_clk`` cycles from ``ring_in`` to
``ring_out``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - command
     - ``[15]`` = 1, ``[14]`` write, ``[13:11]`` hops, ``[10:0]`` address
   * - data
     - the word right after a command: write data, or the read slot
   * - idle
     - any other word with ``[15]`` = 0

Each node forwards every word one cycle later. A node that receives a command
with hops 0 serves it: a write stores the data word, a read replaces the
data word with the register's value. Every node forwards a command with hops
decremented modulo 8, so the target is the node at the hop count given, and
the command that reaches ``ring_out`` shows hops minus 5 modulo 8. A read of
an address that the node does not have returns zero, and a write to it is
ignored. Software must not start a command in the word that follows a
command.

Bits that a register does not list read 0 and are ignored on write. Ring
registers reset to 0, except ``STATUS[0]`` (busy), which reads 1 after a ring
reset until the ``clk`` side has finished any command in flight.

Spine registers (hop 0):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - R
     - 0x524C
   * - 0x001
     - ``COMMAND``
     - W
     - ``[9:8]`` operation (1 configure, 2 flush, 3 read), ``[7:0]`` bearer;
       reads as the last command written
   * - 0x002
     - ``CONFIG``
     - RW
     - ``[6]`` 18-bit SN, ``[5:0]`` LCID; the values that a configure command
       writes
   * - 0x003
     - ``STATUS``
     - R
     - ``[0]`` busy, ``[1]`` the last command was refused, ``[15:8]`` count of
       completed commands modulo 256
   * - 0x004
     - ``BEARER``
     - R
     - after a read command: ``[6]`` 18-bit SN, ``[5:0]`` LCID, ``[8]`` empty,
       ``[9]`` held in the bearer table, ``[10]`` flush pending
   * - 0x005
     - ``AVAIL``
     - R
     - after a read command: ``avail``
   * - 0x006
     - ``SN_LOW``
     - R
     - after a read command: the cursor SDU's SN, bits [15:0]; for an empty
       bearer, the SN that its next SDU will get
   * - 0x007
     - ``SN_HIGH``
     - R
     - after a read command: bits [17:16] of that SN

A command runs in the ``clk`` domain and takes some tens of ``ring_clk``
cycles. A write to ``COMMAND`` while ``STATUS`` shows busy is ignored. The
operations:

- Configure sets the bearer's LCID and SN size from ``CONFIG``. It is done
  only if the bearer is empty (no queued SDU), has no pending reservation,
  no SDU being received and no flush pending. Otherwise nothing changes and
  the command is refused. A configure resets the bearer's next SN to 0. A
  reservation is pending until the spine has cut it into pieces. Pieces
  already sent to a lane keep their header.
- Flush marks the bearer for flushing. From then on every grant for it
  reserves nothing. Once its pending reservations have all been served, the
  cursor moves to the end of the queue, ``avail`` becomes 0, the SN advances
  by the number of SDUs passed, and those SDUs' blocks are freed when the
  lanes have read the pieces already sent. The mark is then cleared. An SDU
  being received when the flush completes is queued normally. The command
  completes once the mark is set, and ``BEARER[10]`` shows the mark until
  the flush has run.
- Read copies the bearer's state into ``BEARER``, ``AVAIL``, ``SN_LOW`` and
  ``SN_HIGH``. A bearer held in the bearer table reads with ``BEARER[9]``
  at 1, also while its reservations are parked, and ``BEARER[10]`` shows
  its flush mark in either case. A bearer that is not held reads with both
  bits at 0.

After a core reset every bearer has LCID 0, a 12-bit SN and an empty queue.

Lane registers (hops 1 to 4):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - R
     - 0x4C4E
   * - 0x001
     - ``SCRATCH``
     - RW
     - 16 bits, reset by ``ring_rst_n``
   * - 0x002
     - ``PDU_COUNT``
     - R
     - subPDUs completed on the lane's output modulo 2^16, a count that the
       lane held at most 16 ``ring_clk`` cycles before the edge at which its
       node puts the value into the read's data word

Resetting one domain
--------------------

Core reset alone. Everything on ``clk`` returns to its reset state: bearer
configuration and queues, payload blocks, grant queues, the lanes' pieces and
outputs. The output ports drop valid during the reset. A partly received SDU
is dropped, so the DMA starts again on an SDU boundary. A grant offered
during the reset may be withdrawn. After the release,
the spine writes all 256 rows of the context table to their reset state,
which takes 256 cycles. ``grantN_ready`` and ``sdu_tready`` stay low from the
assertion of ``rst_n`` until the sweep ends, at most 272 cycles after the pin
rises, and a configuration command waits for it too. Ring registers keep
their values. A command is in flight until the ``clk`` side has carried it
out. A command that was in flight when the core reset came is carried out
after the sweep, possibly twice, which gives the same result. A command
carried out before the reset is not repeated, and the reset clears its
effect with the rest, so software configures its bearers again after a core
reset. The command handshake keeps its state through a core reset, so the
next command always gets an acknowledge of its own.

Ring reset alone. Ring registers and nodes return to their reset state, and
``ring_out`` is idle during the reset. Traffic on ``clk`` goes on. A command
in flight is completed in the ``clk`` domain, and its result is not
reported. ``STATUS`` shows busy from the reset until the ``clk`` side has
finished that command and dropped its acknowledge, so a new command starts
only then.

The lane's PDU_COUNT copy crosses from ``clk`` to ``ring_clk`` by a
four-phase handshake whose ``clk`` side takes no reset, so a core reset
never cuts a request short. After its own reset the ring side acts as if it
had just acknowledged a request and waits for a new one, so ``PDU_COUNT``
is 0 until the first copy arrives. After a core reset it shows the last
count copied before the reset until a copy of the restarted count arrives,
within the 16 ``ring_clk`` cycles of the register's bound.

Both together act as each alone.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two grants for one bearer in one cycle
     - Reserved in the arbiter's order for that cycle; the first takes its
       range from ``avail``, the second takes from what is left, which can be
       nothing.
   * - Ingress credit and a reservation on one bearer in one cycle
     - The reservation is computed on ``avail`` before the credit. The credit
       is added in the same cycle, so the next cycle's reservations see it.
   * - A configuration command against traffic on that bearer
     - A configure is refused while anything is queued, pending or being
       received. A flush waits for pending reservations and makes later
       grants reserve nothing.
   * - Flush against pieces in flight
     - Pieces already sent to lanes are completed and sent out. Blocks are
       freed only after those pieces have been read.
   * - Two lanes, or ingress and a lane, on one bank in one cycle
     - One access a bank a cycle. Lanes win over ingress, with rotating
       priority between lanes; ingress wins after it has been refused four
       times in a row. The order does not change any output's content.
   * - A block freed and allocated in one cycle
     - The allocation takes a block that was already free; the freed block
       can be allocated from the next cycle on.
   * - A grant for a bearer whose SDU's last beat is still being written
     - The grant sees the SDU only if the last beat's write was granted
       before the grant's reservation, so either outcome is allowed (see
       `Ingress port`_).
   * - A lane whose output is held
     - Its reservations hold their bearers, within its share. Other grant
       ports and ingress go on for bearers that the held lane does not
       hold, except in three cases. A lane whose queue head is a later
       reservation of a bearer that the held lane holds waits with it,
       because the ranges of one bearer are served in order.
       Ingress takes up to two beats of an SDU whose bearer already holds
       seven, then holds ``sdu_tready`` low for every bearer until a slot
       of that bearer frees, so the DMA must not start an SDU for a bearer
       that already holds seven. ``sdu_tready`` is also low for every
       bearer while no payload block is free. Ingress waits when every block
       belongs to an SDU that the held lane keeps by the freeing rule of
       `Header accounting and segmentation`_, which includes SDUs whose
       pieces in that lane have already been read.

Lane partition ports
--------------------

These ports join ``rlc_lane`` to the spine. Each is driven from a flop and
sampled into a flop unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the spine's synchronized core reset (synchronous).
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - Ring clock and the spine's synchronized ring reset (synchronous).
   * - ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, in, out
     - Scan chains 0 and 1 on ``clk``, chain 2 on ``ring_clk``.
   * - ``resv_valid``, ``resv_bearer[7:0]``, ``resv_carrier[3:0]``,
       ``resv_len[15:0]``, ``resv_budget[15:0]``, ``resv_num[7:0]``,
       ``resv_age[8:0]``
     - in
     - One reservation in a cycle with valid. L, *B*, the bearer's
       reservation number and the array-wide age stamp. The spine never
       sends more than the 64 that the grant queue holds.
   * - ``head_valid``, ``head_bearer[7:0]``, ``head_carrier[3:0]``,
       ``head_len[15:0]``, ``head_budget[15:0]``, ``head_num[7:0]``,
       ``head_age[8:0]``
     - out
     - The oldest reservation still queued.
   * - ``head_pop``
     - in
     - The spine has taken the head. ``head_valid`` is 0 in the next cycle.
   * - ``job_valid``, ``job_block[7:0]``, ``job_offset[6:0]``,
       ``job_len[13:0]``, ``job_sn[17:0]``, ``job_so[15:0]``, ``job_si[1:0]``,
       ``job_lcid[5:0]``, ``job_sn18``, ``job_carrier[3:0]``, ``job_eog``,
       ``job_pad[15:0]``
     - in
     - One piece in a cycle with valid: the block and byte offset of its
       first payload byte, its payload length (0 for a grant's empty piece)
       and its header fields. The spine sends a piece only while the lane has
       a free job entry, counting ``JOBS`` entries less one for each piece
       sent and plus one for each ``retire``.
   * - ``rd_req_valid``, ``rd_req_block[7:0]``, ``rd_req_beat[2:0]``
     - out
     - A read of beat *k* of a block, which lies in bank *k*.
   * - ``rd_req_ready``
     - in
     - The read is accepted in this cycle. Combinational from the spine's
       bank arbiter.
   * - ``rd_valid``, ``rd_data[127:0]``
     - in
     - The data of a read accepted in cycle *t*, in cycle *t* + 3.
   * - ``link_req_valid``, ``link_req_block[7:0]``
     - out
     - A lookup of the block that follows a block in its chain.
   * - ``link_req_ready``
     - in
     - The lookup is accepted in this cycle. Combinational from the spine.
   * - ``link_rsp_valid``, ``link_rsp_next[7:0]``
     - in
     - The answer to a lookup accepted in cycle *t*, in cycle *t* + 2.
   * - ``retire``
     - out
     - One piece retired, in the order in which pieces were sent, at most one
       a cycle. A piece retires once all its beats have arrived on ``rd_``,
       and a piece without payload once every earlier piece has retired.
   * - ``pdu_*``
     - out, ``pdu_ready`` in
     - As ``pduN_*`` of the array.
   * - ``ring_in[15:0]``, ``ring_out[15:0]``
     - in, out
     - The ring, on ``ring_clk``, one cycle through the lane.

The array's scan ports are ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]``: chains 3*p* to 3*p* + 2 are lane *p*'s, chains 12 to 14
are the spine's on ``clk`` and chain 15 the spine's on ``ring_clk``. In
``func`` mode ``scan_en`` and ``test_mode`` are 0.
