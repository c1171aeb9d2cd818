Interface
=========

The unit ``eci`` serves the 32 host-facing ports of the switch. Port p is
lane p mod 4 of slice p div 4. For every port it keeps the number of packets
outstanding to each of 1,024 destinations, averages the delay that the
acknowledgments of each destination report, and paces requests to a
destination that the unit has flagged as congested. Every other request is
granted. This chapter gives everything that is visible at the ports and
registers. The internal structure is in :doc:`plan`.

Times are in cycles of ``clk`` unless a port of ``egr_clk`` is named. A
transfer on a valid/ready interface happens on each rising edge of its clock
at which valid and ready are both high. A sender holds valid and data until
the transfer. Ready may depend on nothing that the sender drives in the same
cycle.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``BUCKETS``
     - 12 (4 to 12)
     - token buckets per port, and entries of the class table
   * - ``S``
     - 43
     - scan chains of the unit

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - core clock, 800 MHz (850 MHz in the 850 MHz grade)
   * - ``egr_clk``
     - 1
     - in
     -
     - egress clock, asynchronous to ``clk``, 534 to 750 MHz (567 to
       750 MHz in the 850 MHz grade)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``egr_rst_n``
     - 1
     - in
     - async
     - egress reset, active low
   * - ``req_valid``
     - 32
     - in
     - clk
     - request valid, bit p for port p
   * - ``req_data``
     - 1024
     - in
     - clk
     - request word, bits ``[32p+31:32p]``
   * - ``req_ready``
     - 32
     - out
     - clk
     - request ready
   * - ``gnt_valid``
     - 32
     - out
     - clk
     - answer valid, one cycle per answer, no ready
   * - ``gnt_pace``
     - 32
     - out
     - clk
     - 1 for pace, 0 for grant
   * - ``gnt_dest``
     - 320
     - out
     - clk
     - destination of the answer, bits ``[10p+9:10p]``
   * - ``gnt_stamp``
     - 512
     - out
     - clk
     - send stamp, bits ``[16p+15:16p]``
   * - ``ack_valid``
     - 32
     - in
     - egr_clk
     - acknowledgment valid
   * - ``ack_data``
     - 1024
     - in
     - egr_clk
     - acknowledgment word, bits ``[32p+31:32p]``
   * - ``ack_ready``
     - 32
     - out
     - egr_clk
     - acknowledgment ready
   * - ``cfg_valid``, ``cfg_data[31:0]``
     - 33
     - in
     - clk
     - configuration stream
   * - ``cfg_ready``
     - 1
     - out
     - clk
     - configuration ready
   * - ``rsp_valid``, ``rsp_data[31:0]``
     - 33
     - out
     - clk
     - response stream
   * - ``rsp_ready``
     - 1
     - in
     - clk
     - response ready
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable, 0 in function mode
   * - ``scan_in``
     - S
     - in
     -
     - scan chain inputs
   * - ``scan_out``
     - S
     - out
     -
     - scan chain outputs

Outputs whose valid is low carry no meaning, except that they are never
unknown once reset has acted.

Words
~~~~~

.. list-table:: Request word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - destination
   * - ``[12:10]``
     - traffic class (0 to 7)
   * - ``[26:13]``
     - length in bytes (0 to 16,383)
   * - ``[31:27]``
     - reserved, ignored

.. list-table:: Acknowledgment word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[9:0]``
     - destination
   * - ``[25:10]``
     - echoed send stamp
   * - ``[31:26]``
     - packet count (0 to 63)

Injection
---------

Each request gets exactly one answer on ``gnt_valid`` of its port, in the
order of the requests of that port. The answer carries the request's
destination and, for a grant, the send stamp. For a pace ``gnt_stamp`` is
the stamp counter in the same way, and the scheduler ignores it.

The decision for a request of traffic class ``tc`` to destination ``D``:

1. The throttle class ``c`` of ``D`` is looked up (0 when ``D`` is not
   flagged, else ``k+1`` for class table entry ``k``).
2. If ``c`` is 0, or bit ``tc`` of ``PACE_MASK`` is 0, the request is
   granted.
3. Otherwise bucket ``c-1`` of the port decides. The request is paced when
   the integer part of the bucket is less than the length, and granted
   otherwise.

A grant adds 1 to the port's count of ``D``, which saturates at 255. A pace
changes no count and no bucket.

Buckets
~~~~~~~

Each port has ``BUCKETS`` buckets of 24 bits, in bytes with 8 fraction bits.
Bucket ``k`` uses the registers ``RATE[k]`` (bytes per cycle, 8.8 fixed
point) and ``BURST[k]`` (bytes), which all 32 ports share. In every cycle
each bucket becomes ``min(tokens + RATE[k] - taken, BURST[k] * 256)``, where
``taken`` is ``length * 256`` for a grant that the bucket decided in that
cycle and 0 otherwise. The decision reads the value before the update of its
own cycle. Reset fills every bucket to ``BURST[k] * 256`` of the reset value.
A broadcast that gives class ``k+1`` to a destination that entry ``k`` of the
slice did not hold before fills bucket ``k`` of the slice's four ports to
``BURST[k] * 256`` in the cycle in which it is applied (see Class changes).

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

With ``req_valid`` held high and no acknowledgment waiting, a port accepts a
request on every cycle. A request accepted on edge ``t`` is answered on edge
``t+3`` (``gnt_valid`` is high in the cycle after edge ``t+3``) when its lane
has no acknowledgment waiting, and on ``t+4`` at most when it alternates with
one. The bench figure ``grant_latency_cycles`` is the largest such distance
seen in the sustained workload, and its limit is 5.

A lane handles one event per cycle: an injection or the application of one
acknowledgment. When both are waiting, the lane takes the kind that it
did not take in its last event, however long ago that was, so each gets half
of the cycles. A slice therefore applies four events per cycle, 3.2 G
events/s at 800 MHz and 3.4 G events/s in the 850 MHz grade. The bench figure ``slice_gevents_per_s`` measures this
with both kinds offered on every port.

Because a request has the turn after an acknowledgment, ``req_ready`` of a
port is high in every cycle from the one after its lane applies an
acknowledgment until the port accepts a request, whatever acknowledgments
arrive meanwhile. This holds outside reset, the sweep and a count clear.

Acknowledgments
---------------

An acknowledgment transfer on ``egr_clk`` enters the port's FIFO (8
entries). The lane applies it in its turn: the count of ``D`` becomes
``max(count - n, 0)`` for the packet count ``n``. An acknowledgment that
finds its FIFO empty is applied in a cycle that starts 5 to 8 cycles after
its transfer. It gives a delay sample ``(stamp_now - stamp) mod 65536``,
where ``stamp_now`` is the slice's stamp counter in the cycle that computes
the new count.

The stamp counter of each slice is 0 in the first cycle of the sweep, on the
same cycle in every slice, counts ``clk`` cycles and wraps at 65,536. A grant
carries the counter's value of the cycle that decides the new count, so an
acknowledgment that returns through the same slice after ``T`` cycles gives a
sample of ``T``. Grants of the four ports of a slice that are decided in one
cycle carry the same stamp.

Delay averages
~~~~~~~~~~~~~~

Each slice keeps one 16-bit average per destination, over the acknowledgments
of its four ports. In each cycle it samples at most one applied
acknowledgment, taking the lanes that offer one in round-robin order from the
lane after the one last taken. Acknowledgments that are not sampled still
change their counts. A sample ``x`` changes the average ``a`` of ``D`` to::

    a' = a - (a >> SHIFT) + (x >> SHIFT)

in unsigned arithmetic. The result never exceeds 65,535, so no bit is lost.
Two samples of one destination in consecutive cycles are applied in order,
the second to the result of the first.

Verdict
~~~~~~~

Each sample is compared with the slice's limits together with the count
that its acknowledgment left in its own lane. The slice keeps a local copy
of the class table (``BUCKETS`` entries of destination and class) with an
own bit for each entry, set by a broadcast that names this slice. For a
sample of ``D`` with average ``a`` and count ``n``:

.. list-table::
   :header-rows: 1

   * - Condition
     - Request
   * - ``a >= AVG_ON`` and ``n >= COUNT_ON``, and ``D`` is not in the local
       table or is there without the own bit
     - flag ``D``
   * - ``D`` is in the local table with the own bit, and ``a < AVG_OFF``
     - release ``D``, and clear the own bit when the release enters the slot
       register
   * - ``D`` is in the local table with the own bit, ``a >= AVG_OFF``, and the
       entry's renewal is due
     - flag ``D`` (renewal)

The average ``a`` is the one that the sample has just produced. A broadcast
to an entry restarts its lease and so clears its renewal. The renewal of
every entry becomes due once in each ``RENEW`` period, and is cleared when the
renewal flag enters the slot register, so an owner whose samples of ``D`` stay
at or above ``AVG_OFF`` renews the lease exactly once per period whatever its
counts are. A renewal that finds the slot register full stays due, and the
next sample of ``D`` repeats it. Software keeps ``RENEW`` at
most half of ``LEASE``.

A slice holds one request at a time, and sends it in its slot toward the top.
The slot of slice s comes once in every 8 cycles, and a request reaches the
class table ``2 + s`` to ``9 + s`` cycles after it enters the slot register.
A new request that finds the slot register full is dropped and counted in
``FLAG_DROPS``. The next sample of the same destination repeats it.

Class table
~~~~~~~~~~~

The top keeps ``BUCKETS`` entries of valid, destination, slice mask and lease.
It takes one request per cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Action
     - Broadcast
   * - flag ``D`` from slice s, entry k holds ``D``
     - set mask bit s, restart the lease
     - ``(D, k+1, s)`` if bit s was clear
   * - flag ``D`` from slice s, no entry holds ``D``, entry k is the lowest free
     - entry k takes ``D``, mask = bit s, lease started
     - ``(D, k+1, s)``
   * - flag ``D``, no entry holds ``D``, none free
     - dropped, ``FLAG_FULL`` counts it
     - none
   * - release ``D`` from slice s, entry k holds ``D``
     - clear mask bit s; an empty mask frees the entry
     - ``(D, 0, s)`` if freed
   * - release of a destination that no entry holds
     - none
     - none
   * - lease of entry k runs out
     - entry freed
     - ``(D, 0, 0)``
   * - software release of entry k (``CT_RELEASE``)
     - entry freed if valid
     - ``(D, 0, 0)``

A lease is ``LEASE`` units of 1,024 cycles. A lease runs with the value that
``LEASE`` had when the lease was last started. It runs out between
``(LEASE-1)*1024 + 1`` and ``LEASE*1024`` cycles after it was last started.
At most one broadcast leaves the table per cycle. A broadcast for a request
goes first. A lease that runs out, or a software release, waits for a cycle
without one; a flag of that destination in the meantime restarts the lease
and the entry stays. When no request broadcast is in its way, every request
accepted 10 cycles or more after the edge that takes the first word of a
``CT_RELEASE`` write's response gets class 0.

Flag mask
~~~~~~~~~

From release 1.1 the top register ``FLAG_MASK`` decides which slices' flag
requests the class table takes, so that software can keep one slice's flags
out of the table while that slice's ports are diagnosed. A flag request from
slice s with bit s of ``FLAG_MASK`` clear is discarded at the west end of the
flag stream, before the class table. It is not counted in ``FLAGS``, takes or
restarts no entry, sets no mask bit and causes no broadcast. The slice is not
told: it counts the request in its own ``FLAGS_SENT`` as before, its own bit
stays as it was, and it repeats the flag with later samples as the Verdict
rules say. Renewals are flag requests, so the renewals of a masked slice are
discarded too, and an entry that only masked slices hold runs out with its
lease.

Release requests are taken from every slice, whatever ``FLAG_MASK`` holds. A
masked slice can therefore still free an entry that it flagged before, and a
destination that only that slice flagged stops being paced when the slice
releases it, not when its lease runs out. ``FLAG_MASK`` changes no entry,
mask bit or lease when it is written.

An entry that a masked slice and an unmasked one both hold keeps both mask
bits. The unmasked slice's renewals keep its lease running, and the masked
slice's bit is cleared only by that slice's release or when the entry is
freed.

A write of ``FLAG_MASK`` is applied on the ``clk`` edge that ends its
execution, the edge on which its response starts. Each request is judged on
the edge on which it leaves the west end of the flag stream for the class
table. A request judged on the edge on which the write is applied, or on an
earlier one, is judged by the old value; a request judged on a later edge is
judged by the new value. Each request is judged by exactly one value and is
either taken whole or discarded whole. At the ports the order is free for
requests on the flag stream while the write executes. Every flag request
caused by an acknowledgment that is accepted after the write's response
header has left ``rsp_data`` is judged by the new value.

``rst_n`` sets ``FLAG_MASK`` to 0xFF, so after a core reset the unit takes
every slice's flags, as release 1.0.1 does, until software writes the
register. A read in the first access after the sweep returns 0xFF.
``egr_rst_n`` alone leaves ``FLAG_MASK`` as it is. An erroneous packet to
address 0x09 (for example with reserved header bits set) changes nothing, and
a write or read of any other register leaves ``FLAG_MASK`` as it is.

Class changes
~~~~~~~~~~~~~

Every slice receives every broadcast, in the order in which the table sent
them, some cycles after the table and at a different cycle in each slice. A
broadcast ``(D, c, s)`` writes class ``c`` for ``D`` into the slice's four
throttle tables and updates its local table: with ``c > 0``, entry ``c-1``
takes ``D`` (the own bit is set when s is this slice, and kept when the entry
already held ``D``); with ``c = 0``, the entry that holds ``D`` is cleared.
An injection whose decision is made in the cycle after the broadcast reaches
the slice uses the new class. An injection decided earlier uses the old one.
At the ports this order is free: a request accepted before the broadcast's
effect is seen may get either class, and every request accepted 16 cycles or
more after a class change leaves the table gets the new class. A request
accepted 38 cycles or more after the transfer of the acknowledgment whose
sample flags or releases its destination gets the new class, when the slot
register of the sample's slice is free.

Events meeting on one resource
------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two events of one lane to one destination in consecutive cycles
     - the second sees the count that the first left (exact)
   * - two events of one lane to destinations in one count word (same
       ``D[9:3]``) in consecutive cycles
     - each sees its own destination's count, unchanged by the other (exact)
   * - an injection and an acknowledgment waiting on one lane
     - they alternate, order as stated above; each event sees the count that
       all earlier events of the lane left
   * - samples of one destination on consecutive cycles
     - applied in order, as stated above
   * - a class broadcast and a lookup of the same destination
     - as in Class changes; the order within the 16 cycles is free
   * - flag and release of one entry in one cycle
     - cannot happen: one request per cycle reaches the table
   * - flag, lease expiry or software release of one entry
     - as in Class table; a flag first restarts the lease
   * - a broadcast that refills a bucket, and a decision by that bucket in
       the same cycle
     - the decision sees the refilled bucket, and a grant leaves
       ``BURST[k] * 256 - length * 256``, with no ``RATE[k]`` added in that
       cycle
   * - a configuration write during traffic
     - events decided after the write's response leaves ``rsp_data`` use the
       new value; earlier ones use either value
   * - count clear during traffic
     - see Count clear
   * - a write of ``FLAG_MASK`` and a flag request on the stream
     - as in Flag mask: judged on the edge on which the request leaves the
       stream, by the old value on the write's edge and earlier; free at the
       ports while the write executes

Count clear
~~~~~~~~~~~

Writing 1 to bit 0 of a slice's ``CMD`` register clears every count of that
slice's four ports. The slice stops selecting events, lets the events already
selected finish and write their counts, then writes 0 to all 128 words of
each count table, forgets both bypass results of every lane, and starts
selecting again. Events selected before the command reaches the slice use and
keep the old counts until the clear overwrites them; events selected after it
start from 0. Requests and acknowledgments wait meanwhile in their input
queues, so ``req_ready`` and ``ack_ready`` may fall. ``STATUS`` bit 0 reads 1
while the clear runs. It takes 136 cycles at most. The response to the
``CMD`` write is sent once the clear has started in every slice that it
addresses, and ``STATUS`` bit 0 shows when it ends. A count clear written
while the slice is in reset, in its sweep or in its quiet time is ignored,
because the counts are zero then.

Table accesses
--------------

The register files take most of the slice's dynamic power, so each is
enabled only for an access that an event needs. The enables are those at the
macro pins of each slice, inside the unit and not at its ports.

.. list-table::
   :header-rows: 1

   * - Table
     - Macro instance in ``eci_slice``
     - Read enable (``ren_in``) high
     - Write enable (``wen_in``) high
   * - throttle, lane ``i``
     - ``gen_lane[i].u_lane.u_throttle.u_macro``
     - once for each request that the lane selects
     - once for each class broadcast that the slice applies, and on each
       sweep cycle
   * - count, lane ``i``
     - ``gen_lane[i].u_lane.u_count.u_macro``
     - once for each request that the lane selects, and once for each
       acknowledgment that it applies
     - once for each grant and each applied acknowledgment, and on each
       sweep and count-clear cycle
   * - delay, bank ``b``
     - ``u_delay.u_bank<b>.u_macro``
     - once for each sample of a destination with ``D[9]`` equal to ``b``
     - once for each such sample, and on each sweep cycle

A pace writes no count. Acknowledgments discarded in the quiet time after a
core reset read and write no table. In every other cycle both enables are
low: in idle cycles, while the slice waits for a count clear to start, and in
a core reset from the 31st ``clk`` edge after ``rst_n`` falls until the sweep. Each read enable is therefore high in at most as many cycles as the
events counted above that have been selected so far, and in exactly as many
once the lanes are idle.

Configuration
-------------

Configuration arrives as packets on ``cfg_valid``/``cfg_data``. Each packet
gives one register access and gets one response packet of two words on
``rsp_valid``/``rsp_data``. One access is in flight at a time, so
``cfg_ready`` is low from the edge that takes the last word of a packet with
a response until the edge that takes the last word of that response.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - opcode: 1 read, 2 write, 15 sync; other values are errors
   * - ``[27:24]``
     - target: 0 to 7 slice, 8 all slices (write only), 15 top; other values
       are errors
   * - ``[23:16]``
     - register address
   * - ``[15:0]``
     - reserved, must be 0

A read packet is the header alone. A write packet is the header and one data
word. A sync packet is the word ``0xFFFFFFFF`` and is skipped with no
response. The response is a header word with ``[31:28]`` the opcode, ``[27:24]``
the target, ``[23:16]`` the address, ``[15:1]`` zero and ``[0]`` the error
flag, followed by a data word: the register value for a read, and 0 for a
write or an error.

Malformed packets
~~~~~~~~~~~~~~~~~

A header whose opcode, target, address or reserved bits are not allowed is an
error. A word with opcode 15 that is not all ones is an erroneous header. A
write's data word may take any value, ``0xFFFFFFFF`` included. A write header takes its data word in every case, so framing is kept;
any other erroneous header is one word. An error changes no register, counts
in ``CFG_ERRORS``, and gets a response with the error flag set and data 0.
A read of a write-only register, a write of a read-only one, and a read with
target 8 are errors.

Framing after reset
~~~~~~~~~~~~~~~~~~~

After a core reset the decoder does not know where a packet starts, because
the sender was not reset. It discards words until it has seen three sync
words in a row, and takes the next word that is not a sync word as a header.
A word taken in a core reset before the reset reaches the decoder belongs to
the stream before the reset. A sender therefore starts with three sync words
from the 10th ``clk`` edge after ``rst_n`` falls, from which ``cfg_ready``
stays low until the sweep ends, and whenever it wants to be sure of framing.
Before its first response after reset the encoder sends three sync words on
``rsp_data``, so the receiver can find the frame in the same way.

Registers
---------

A write ignores the bits above the register's width, and a read returns them
as 0.

Slice registers (targets 0 to 7; writes also with target 8):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``AVG_ON``
     - RW
     - 16
     - 0x1000
     - average on-limit, cycles
   * - 0x01
     - ``AVG_OFF``
     - RW
     - 16
     - 0x0800
     - average off-limit, cycles
   * - 0x02
     - ``COUNT_ON``
     - RW
     - 8
     - 32
     - count on-limit
   * - 0x03
     - ``SHIFT``
     - RW
     - 4
     - 3
     - shift of the delay average
   * - 0x04
     - ``PACE_MASK``
     - RW
     - 8
     - 0xFF
     - traffic classes subject to pacing
   * - 0x05
     - ``RENEW``
     - RW
     - 12
     - 32
     - renewal period, units of 1,024 cycles; a write of 0 is ignored
   * - 0x06
     - ``CMD``
     - WO
     - 1
     -
     - bit 0: count clear
   * - 0x07
     - ``STATUS``
     - RO
     - 1
     - 0
     - bit 0: count clear running
   * - 0x10 + k
     - ``RATE[k]``
     - RW
     - 16
     - 0x0400
     - refill per cycle, bytes in 8.8 fixed point
   * - 0x20 + k
     - ``BURST[k]``
     - RW
     - 16
     - 0x2000
     - bucket size, bytes
   * - 0x30
     - ``EVENTS``
     - RO
     - 32
     - 0
     - events applied by the four lanes
   * - 0x31
     - ``GRANTS``
     - RO
     - 32
     - 0
     - grants
   * - 0x32
     - ``PACES``
     - RO
     - 32
     - 0
     - paces
   * - 0x33
     - ``ACKS``
     - RO
     - 32
     - 0
     - acknowledgments applied
   * - 0x34
     - ``FLAGS_SENT``
     - RO
     - 32
     - 0
     - flag and release requests sent
   * - 0x35
     - ``FLAG_DROPS``
     - RO
     - 32
     - 0
     - requests dropped at the slot register

``RATE[k]`` and ``BURST[k]`` exist for k below ``BUCKETS``. Counters wrap, and a read returns the value of a fixed number of cycles
before it.
The value of ``EVENTS`` that a read returns is taken a fixed number of cycles
after the header's transfer while the configuration path is otherwise idle,
so the difference of two reads measures the events between their headers.

Top registers (target 15):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - RO
     - 32
     - 0xEC100000 + ``BUCKETS``
     - identification
   * - 0x01
     - ``LEASE``
     - RW
     - 12
     - 64
     - lease, units of 1,024 cycles; a write of 0 is ignored
   * - 0x02
     - ``CT_INDEX``
     - RW
     - 4
     - 0
     - entry that ``CT_ENTRY`` shows
   * - 0x03
     - ``CT_ENTRY``
     - RO
     - 32
     -
     - ``[31]`` valid, ``[29:18]`` lease left, ``[17:10]`` slice mask,
       ``[9:0]`` destination
   * - 0x04
     - ``CT_RELEASE``
     - WO
     - 4
     -
     - frees the entry written
   * - 0x05
     - ``FLAGS``
     - RO
     - 32
     - 0
     - flag and release requests that reach the class table, those that
       ``FLAG_FULL`` counts included
   * - 0x06
     - ``FLAG_FULL``
     - RO
     - 32
     - 0
     - flags dropped for want of a free entry
   * - 0x07
     - ``CASTS``
     - RO
     - 32
     - 0
     - broadcasts sent
   * - 0x08
     - ``CFG_ERRORS``
     - RO
     - 32
     - 0
     - malformed packets
   * - 0x09
     - ``FLAG_MASK``
     - RW
     - 8
     - 0xFF
     - bit s set: flag requests of slice s are taken (from release 1.1)

``FLAG_MASK`` exists from release 1.1. In release 1.0.1 top address 0x09 is
not listed, so any access to it is an error there.

An address not listed for the target, or a ``CT_INDEX`` at or above
``BUCKETS`` when ``CT_ENTRY`` is read, is an error. ``CT_INDEX`` takes any
4-bit value. A ``CT_RELEASE`` of an index at or above ``BUCKETS`` is ignored
and is no error. A software release takes effect as a lease that runs out,
so ``CT_ENTRY`` can show the entry valid with no lease left for a few cycles
before it is freed.

The response to a read of a slice register follows its header by a fixed
number of cycles for each slice (more for slices further east). The response
to a write, to one slice or to all, is sent once every slice that it
addresses has applied it.

Resets
------

``rst_n`` and ``egr_rst_n`` are asserted asynchronously and may be released
at any time; each must stay low for at least 4 cycles of both clocks, and for
at least 40 cycles of both clocks at power-up, so that every state machine
is cleared from whatever state the flops come up in. From such a power-up,
``req_ready``, ``cfg_ready`` and ``ack_ready`` are known from the 10th edge
of their clock after the reset falls, and ``gnt_valid``, ``gnt_pace`` and
``rsp_valid`` from the 30th ``clk`` edge. Each is
synchronized into both clock domains, and all slices see the result on the
same cycle. While the logic behind a port is in reset the port accepts no
transfer.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset of any allowed length clears all core state: counts, averages,
throttle classes, the class table, the local tables, flag requests and
broadcasts on their way, buckets, registers, counters and the stamp counters.

1. ``req_ready`` and ``cfg_ready`` are low from the 10th ``clk`` edge after
   ``rst_n`` falls at the latest. Every request accepted before then is
   answered, within 12 cycles after ``req_ready`` falls or after the reset
   reaches the slices (during a count clear), whichever is later, and no
   answer follows until requests are accepted again. A configuration packet
   cut by the reset gets no response. ``rsp_valid`` is low from the 10th
   ``clk`` edge after ``rst_n`` falls at the latest until the first response
   after the reset, and a response that the reset cuts is not finished.
2. ``ack_ready`` is low from the 10th ``egr_clk`` edge after ``rst_n`` falls
   at the latest. Acknowledgments held in the FIFOs are discarded.
3. After the reset, the slices clear their tables in a sweep of 128 cycles.
   ``cfg_ready`` rises 142 to 143 cycles after ``rst_n`` rises, and the
   decoder then looks for framing.
4. ``ack_ready`` rises between 4 ``egr_clk`` cycles before and 8 after
   ``cfg_ready`` rises. Acknowledgments taken from then until 5 to 8 cycles
   before ``req_ready`` rises are discarded, because they belong to packets
   granted before the reset, whose counts and stamps are gone.
5. ``req_ready`` rises 4,091 to 4,101 cycles after ``cfg_ready``, 4,233 to
   4,243 cycles after ``rst_n`` rises. A request offered then is accepted on
   that first edge.

Egress reset alone
~~~~~~~~~~~~~~~~~~

``egr_rst_n`` resets both sides of every acknowledgment FIFO and nothing
else. ``ack_ready`` is low from the 10th ``egr_clk`` edge after
``egr_rst_n`` falls at the latest, and rises again at most 40 ``egr_clk``
cycles after ``egr_rst_n`` rises. Acknowledgments held in a FIFO are lost and
their counts are not decremented; software restores the counts with the
count clear. Acknowledgments taken before ``ack_ready`` falls can be lost
with the FIFO, also after ``egr_rst_n`` has risen. Injections go on
throughout.

Scan
----

With ``scan_en`` high, each ``scan_out`` bit shifts out the chain that
``scan_in`` of the same index feeds, one bit per edge of the chain's clock.
Chains ``[5s+3:5s]`` of slice s run on ``clk`` and chain ``5s+4`` on
``egr_clk``; chains 40 and 41 belong to the top's ``clk`` logic and 42 to its
``egr_clk`` logic. With ``scan_en`` low, ``scan_out`` carries no meaning.
