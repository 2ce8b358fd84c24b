Penang-SAV interface
====================

Penang-SAV validates the IPv6 source address of every packet on eight
400GbE subscriber ports. This document gives what you see at the pins and
registers of the top level (``sav_top``) and of the lane partition
(``sav_lane``), with the outcome of every case in which two requests meet on
one address or resource. It is written so that a testbench and a reference
model can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 893 MHz (1.12 ns) in the functional mode
   * - ``core_rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a
       synchronizer in ``core_clk``
   * - ``reg_clk``
     - in
     - Register port clock, 100 MHz (10 ns), asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asserted asynchronously, released
       through a synchronizer in ``reg_clk``

``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles, and
``reg_rst_n`` for at least 4 ``reg_clk`` cycles. Both clocks must run during
a reset. The core minimum covers the two-stage synchronizer, the three
registered stages of the reset tree to the lanes and the lane's own reset
register, with margin for the descriptor and verdict stations to empty.
The register minimum covers the two-stage synchronizer and the time that the
core needs to see ``reg_req`` fall (see below).

The resets are independent. A reset of one domain alone has these effects.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Every lane and every core-domain unit of the top returns to its reset
       state: rules, registers, counters, pending writes, event queues and the
       aging sweeper. ``desc_ready``, ``vrd_valid`` and ``evt_valid`` fall in
       the same cycle as the pin (they are gated by the synchronizer output).
       No verdict is
       produced for a descriptor that was accepted before the reset and had not
       reached ``vrd_valid``. After the release each lane clears its macros
       for 256 cycles with ``desc_ready`` low. The SRAM contents are
       otherwise kept, but every binding and prefix entry is invalid after the
       clear.
   * - ``reg_rst_n``
     - ``reg_ack`` falls at once, and ``reg_rdata`` returns to zero at the
       next ``reg_clk`` edge. An access that has reached the core completes
       there, and only its acknowledge is dropped. The core is not reset.

Descriptors, verdicts and events
--------------------------------

Top-level ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``desc_valid[7:0]``
     - in
     - ``core_clk``
     - Descriptor valid, one bit for each lane
   * - ``desc_data[2559:0]``
     - in
     - ``core_clk``
     - Lane *n* owns bits 320\ *n*\ +319 to 320\ *n*
   * - ``desc_ready[7:0]``
     - out
     - ``core_clk``
     - Lane *n* accepts a descriptor in a cycle in which ``desc_valid[n]``
       and ``desc_ready[n]`` are both high
   * - ``vrd_valid[7:0]``
     - out
     - ``core_clk``
     - Verdict valid, for one cycle for each verdict. There is no ready.
   * - ``vrd_data[191:0]``
     - out
     - ``core_clk``
     - Lane *n* owns bits 24\ *n*\ +23 to 24\ *n*
   * - ``evt_valid``
     - out
     - ``core_clk``
     - Event valid
   * - ``evt_data[95:0]``
     - out
     - ``core_clk``
     - Event
   * - ``evt_ready``
     - in
     - ``core_clk``
     - An event moves in a cycle in which ``evt_valid`` and ``evt_ready``
       are both high. ``evt_valid`` and ``evt_data`` hold until then.

Descriptor
~~~~~~~~~~

Fields are given LSB first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Packet handle
   * - 31:20
     - Subscriber. A subscriber of 512 or more has no session.
   * - 63:32
     - Header key: next header (39:32), ICMPv6 type (47:40), ICMPv6 code
       (55:48), hop limit (63:56)
   * - 191:64
     - Source address, address bit 127 (the first bit on the wire) at
       descriptor bit 191
   * - 319:192
     - ND target address, address bit 127 at descriptor bit 319

The interface ID of an address is its bits 63:0.

Verdict
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - Packet handle of the descriptor
   * - 20
     - Pass (1) or drop (0)
   * - 23:21
     - Reason

.. list-table:: Reason codes
   :header-rows: 1

   * - Code
     - Name
     - Verdict
   * - 0
     - Prefix match
     - pass
   * - 1
     - Binding match
     - pass
   * - 2
     - Rule pass
     - pass
   * - 3
     - Rule drop
     - drop
   * - 4
     - No session
     - drop
   * - 5
     - Outside prefix
     - drop
   * - 6
     - No binding
     - drop
   * - 7
     - Spare, never produced by this version
     -

Each lane returns its verdicts in the order in which it accepted the
descriptors, exactly 8 cycles after acceptance: a descriptor accepted at the
pins in cycle *t* has ``vrd_valid`` high in cycle *t* + 8. Lanes are
independent, so verdicts of different lanes have no order between them.

Event
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Interface ID
   * - 65:64
     - Way
   * - 73:66
     - Bucket
   * - 85:74
     - Subscriber (the descriptor's 12 bits)
   * - 88:86
     - Reason: the reason code of the packet's verdict, 0 for aging events
   * - 91:89
     - Kind
   * - 94:92
     - Lane
   * - 95
     - Loss: one or more events of this lane were dropped after its previous
       event entered its queue

.. list-table:: Event kinds
   :header-rows: 1

   * - Kind
     - Name
     - Cause
   * - 0
     - Learned
     - A learn placed a new binding in (bucket, way)
   * - 1
     - Refreshed
     - A learn found its binding and set its age to 0
   * - 2
     - Table full
     - A learn found no free way in its bucket and was refused
   * - 3
     - Learn dropped
     - A learn found no free pending-write entry and was dropped
   * - 4
     - Expired
     - An aging step invalidated the binding in (bucket, way)
   * - 5
     - Aging skipped
     - An aging step found no free pending-write entry and was not applied.
       Subscriber, way and interface ID are 0.
   * - 6, 7
     - Spare
     -

For kinds 2 and 3 the way field is 0. For kind 5 the subscriber, way and
interface ID fields are 0.

Each lane keeps a queue of 4 events. A lane whose queue is full drops the new
event, counts it, and sets the loss bit of the next event that it queues. A
full queue never stalls lookups. The top merges the lanes' queues round-robin
into one stream. Events of one lane leave in the order in which they were
queued; the order between lanes is free. Up to 4 more events of a lane can
wait in the top's merge (two places for each lane and two shared by all
lanes), so a lane drops an event only when its own queue of 4 is full.

Packet processing
-----------------

Acceptance schedule
~~~~~~~~~~~~~~~~~~~

Each lane accepts a descriptor in two cycles of every three. The pattern of
``desc_ready[n]`` is high, high, low, repeating, for as long as the lane
runs; its phase is set by the lane's own slot counter and can differ between
lanes. ``desc_ready[n]`` is low while the core is in reset and during the 256
cycles in which the lane clears its macros after the reset.
``desc_ready[n]`` first rises 262 ``core_clk`` cycles after ``core_rst_n``
rises. It is never lowered for any other reason, so a source that keeps ``desc_valid[n]`` high
gets 2/3 of the core clock rate: 595.24 M lookups/s at 893 MHz.

Classifier
~~~~~~~~~~

Each lane has ``CLASSIFIER_RULES`` rules (a parameter of the lane package).
Rule *i* holds a 32-bit value, a 32-bit mask and an action. It matches the
header key *k* when ``((k xor value) and mask) == 0``, so a mask bit of 1
compares that bit and a mask of 0 matches every packet. The lowest-numbered
matching rule gives the action. A packet that matches no rule gets the
action check. After reset every rule has value 0, mask 0 and action check.

.. list-table:: Rule actions
   :header-rows: 1

   * - Code
     - Action
   * - 0
     - Check: validate the source address
   * - 1
     - Learn: a neighbor discovery packet that may create or refresh a
       binding, as given below
   * - 2
     - Pass with reason 2
   * - 3
     - Drop with reason 3

Address classes
~~~~~~~~~~~~~~~

The source and the ND target are each put in one class.

.. list-table::
   :header-rows: 1

   * - Class
     - Condition
     - Binding kind
   * - Unspecified
     - All 128 bits are 0
     - none
   * - Link-local
     - Bits 127:64 are ``fe80:0000:0000:0000``
     - 0
   * - WAN link
     - Bits 127:64 equal the lane's ``WAN_PREFIX`` register
     - 1
   * - Other
     - Anything else
     - none

When ``WAN_PREFIX`` equals ``fe80::``, link-local wins.

Learn address
~~~~~~~~~~~~~

A packet with the action learn chooses one address to learn. The message type
is the ICMPv6 type of the header key (135 neighbor solicitation, 136 neighbor
advertisement).

.. list-table::
   :header-rows: 1

   * - Packet
     - Learn address
   * - Source unspecified (duplicate address detection)
     - ND target
   * - Type 136, source equal to the ND target
     - ND target (the same address)
   * - Type 136, source not equal to the ND target
     - none: the packet is checked as for the action check
   * - Any other
     - Source. The ND target of an ordinary solicitation belongs to
       another node and is never learned.

A learn takes place only when all of these hold: the learn address is
link-local or WAN link, the subscriber is below 512, the subscriber's prefix
entry is valid, and its learn flag is 1. Otherwise the packet is checked as
for the action check, except that a packet with an unspecified source passes
with reason 2.

Prefix entry and bucket
~~~~~~~~~~~~~~~~~~~~~~~

Each subscriber below 512 has one prefix entry (see the prefix word below).
The source lies inside the delegated prefix when the entry is valid and
source bits 127 to 128 - *L* equal the entry's prefix bits, with *L* the
entry's length (0 to 56; a length above 56 counts as 56, and a length of 0
matches every source).

A binding is identified by subscriber (9 bits), interface ID (64 bits) and
kind (link-local 0, WAN link 1). Its bucket is the CRC-8 of the interface ID,
with polynomial x^8 + x^2 + x + 1, initial value 0, no final XOR, bits fed
from 63 down to 0. The bucket depends on the interface ID alone, so every
binding of one interface ID lies in one bucket. Each bucket holds 4 ways.

Verdict rules
~~~~~~~~~~~~~

The first row that applies gives the verdict. *Looked-up address* is the
learn address for a learn, otherwise the source.

.. list-table::
   :header-rows: 1

   * - Condition
     - Verdict, reason
   * - Subscriber 512 or more, or its prefix entry is not valid
     - drop, 4
   * - Action drop
     - drop, 3
   * - Action pass
     - pass, 2
   * - A learn took place and the binding is present after it (learned or
       refreshed)
     - pass, 1
   * - Source unspecified and the action is learn
     - pass, 2
   * - Source inside the delegated prefix
     - pass, 0
   * - Source link-local or WAN link, and a binding of (subscriber, source
       interface ID, source kind) is present
     - pass, 1
   * - Source link-local or WAN link
     - drop, 6
   * - Any other
     - drop, 5

A learn that was refused (table full) or dropped (no pending-write entry)
falls to the later rows, so a packet is never passed on a source that is
neither bound nor inside the prefix, except a duplicate address detection
probe, whose source is unspecified.

Learn outcome
~~~~~~~~~~~~~

A learn looks up (subscriber, learn interface ID, learn kind) in its bucket.

.. list-table::
   :header-rows: 1

   * - Bucket state
     - Outcome
     - Event
   * - A valid way holds the binding
     - Its age is set to 0
     - Refreshed
   * - No valid way holds it, and a way is invalid
     - The binding is written into the lowest-numbered invalid way with age 0
     - Learned
   * - All four ways are valid with other bindings
     - Refused. No valid binding is ever evicted.
     - Table full
   * - The update needs a new pending-write entry and fewer than two are free
     - Dropped
     - Learn dropped

With a uniform hash and no aging, a lane places about 240 bindings of
distinct interface IDs before the first table-full refusal (one of 256
buckets is then asked for a fifth way), and about 824 of its 1,024 ways are
filled when 1,024 distinct interface IDs have been offered (the expectation of
min(X, 4) for X binomial with n = 1,024 and p = 1/256, times 256). The
testbench measures the second figure and must find it within 5% of 824.

Ordering between packets
~~~~~~~~~~~~~~~~~~~~~~~~

A lane behaves as if it processed its descriptors one at a time, in
acceptance order, with each learn complete before the next descriptor is
looked up. In particular a lookup accepted in the cycle after a learn of its
binding sees that binding, and two learns of one bucket accepted in
consecutive cycles pick different ways.

Aging
-----

The top's aging sweeper steps through the buckets 0 to 255 and round again.
After ``AGE_INTERVAL`` core cycles it sends the next bucket to every lane,
and it waits until every lane has finished that step before the interval
starts again. ``AGE_INTERVAL`` of 0 stops the sweeper. A write of
``AGE_INTERVAL`` starts the interval again.

An aging step of bucket *b* in a lane:

1. adds 1 to the age of every valid way whose age is below ``AGE_LIMIT``,
2. then invalidates the lowest-numbered valid way whose age is at least
   ``AGE_LIMIT``, and reports it with an expired event.

Only one way expires in a step, so other ways at the limit expire in later
sweeps. An ``AGE_LIMIT`` of 0 stops the lane from aging. A step that needs a
new pending-write entry and finds none free is not applied, and is counted
and reported with an aging-skipped event. One entry is kept for aging and
register updates, so a flood of learns alone cannot stop aging, but a step can
still be skipped when learns hold the other entries and the previous step or a
host command still holds the kept one. Which steps are skipped then is free;
every skip is counted and reported.

Aging, learns and register updates of one bucket take effect in the order in
which they reach the lane's SRAM read cycle, and each sees the result of
the one before. A learn that refreshes a binding in the cycle before an aging
step of its bucket leaves age 1 after the step.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``reg_req``
     - in
     - Request, four-phase
   * - ``reg_wr``
     - in
     - 1 for a write
   * - ``reg_addr[15:0]``
     - in
     - Word address
   * - ``reg_wdata[31:0]``
     - in
     - Write data
   * - ``reg_ack``
     - out
     - Acknowledge, four-phase
   * - ``reg_rdata[31:0]``
     - out
     - Read data, valid while ``reg_ack`` is high

All are timed on ``reg_clk``. An access is a four-phase handshake:

1. The host drives ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them all until ``reg_ack`` is high.
2. The port raises ``reg_ack`` when the access is done, with the read data on
   ``reg_rdata`` (zero for a write).
3. The host lowers ``reg_req``.
4. The port lowers ``reg_ack``. The host may then start the next access.

``reg_req`` must be low while ``reg_rst_n`` is low. An access takes about
8 ``reg_clk`` cycles from ``reg_req`` to ``reg_ack`` when its lane has a
free M cycle, and a few cycles more under full traffic.

``reg_addr[15:12]`` selects the unit: 0 the top, 1 to 8 lanes 0 to 7. Other
values read zero and ignore writes. ``reg_addr[11:0]`` is the address in the
unit. Unlisted addresses read zero and ignore writes. A write to a read-only
register has no effect.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - An access whose ``reg_req`` rises while the core is in reset or the
       lanes clear their macros
     - Not acknowledged until the clear is over. It is then served like any
       other access: a write takes effect, and a read returns the register's
       value
   * - ``core_rst_n`` falls after ``reg_ack`` has risen
     - ``reg_ack`` and the read data stay until the host lowers
       ``reg_req``
   * - ``core_rst_n`` falls while an access is in progress and not yet
       acknowledged
     - After the reset and the lanes' clear, the access is acknowledged with
       read data 0, and a write has no effect (the reset has cleared the state
       that it could have changed)
   * - ``core_rst_n`` falls while the core's acknowledge crosses to
       ``reg_clk``
     - If the acknowledge is captured at the first or second ``reg_clk``
       edge after the fall, ``reg_ack`` rises with the access's read data.
       A later one is dropped, and the access is acknowledged after the
       clear with read data 0. Where the synchronizer resolves late, the
       third edge can still capture it.
   * - ``reg_rst_n`` falls during an access
     - ``reg_ack`` falls at once. The core completes the access (a write takes
       effect), then waits for ``reg_req`` to be low before it serves the next

The fall of ``core_rst_n`` and the rise of ``reg_req`` are asynchronous. An
access whose ``reg_req`` rises from one ``core_clk`` cycle before the fall to
two cycles after it is either completed with read data 0 and no effect, or
served after the clear. Every other access has exactly the outcome in the
table.

Top registers (``reg_addr[15:12]`` = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``AGE_INTERVAL``
     - read/write
     - 0
     - Bits 31:0: core cycles between aging steps; 0 stops the sweeper
   * - 0x001
     - ``AGE_NEXT``
     - read
     - 0
     - Bits 7:0: the next bucket that the sweeper sends

Lane registers (``reg_addr[15:12]`` = lane + 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x002
     - ``WAN_PREFIX_LO``
     - read/write
     - 0
     - WAN-link prefix, address bits 95:64
   * - 0x003
     - ``WAN_PREFIX_HI``
     - read/write
     - 0
     - WAN-link prefix, address bits 127:96
   * - 0x004
     - ``AGE_LIMIT``
     - read/write
     - 0
     - Bits 4:0: age at which a binding expires; 0 stops aging in this lane
   * - 0x010
     - ``BIND_IID_LO``
     - read/write
     - 0
     - Staged interface ID, bits 31:0
   * - 0x011
     - ``BIND_IID_HI``
     - read/write
     - 0
     - Staged interface ID, bits 63:32
   * - 0x012
     - ``BIND_KEY``
     - read/write
     - 0
     - Staged subscriber (8:0) and kind (12)
   * - 0x013
     - ``BIND_CMD``
     - write: command, read: result
     - 0
     - Write 1 to insert the staged binding, 2 to remove it; other values do
       nothing. The write is acknowledged when the command is done. A read
       gives the result of the last command in bits 2:0 (table below).
   * - 0x018
     - ``PREFIX_STAGE``
     - read/write
     - 0
     - Low half of the next prefix word to be written
   * - 0x040 to 0x046
     - ``COUNT_REASON_0`` to ``_6``
     - read, write clears
     - 0
     - Verdicts given with reason 0 to 6
   * - 0x047
     - ``COUNT_REFUSED``
     - read
     - 0
     - Reserved for duplicate-address refusals; reads 0 in this version
   * - 0x048
     - ``COUNT_LOOKUPS``
     - read, write clears
     - 0
     - Descriptors accepted
   * - 0x049
     - ``COUNT_LEARNED``
     - read, write clears
     - 0
     - Learned events
   * - 0x04A
     - ``COUNT_REFRESHED``
     - read, write clears
     - 0
     - Refreshed events
   * - 0x04B
     - ``COUNT_TABLE_FULL``
     - read, write clears
     - 0
     - Table-full events
   * - 0x04C
     - ``COUNT_LEARN_DROPPED``
     - read, write clears
     - 0
     - Learn-dropped events
   * - 0x04D
     - ``COUNT_EXPIRED``
     - read, write clears
     - 0
     - Expired events
   * - 0x04E
     - ``COUNT_AGING_SKIPPED``
     - read, write clears
     - 0
     - Aging-skipped events
   * - 0x04F
     - ``COUNT_EVENTS_LOST``
     - read, write clears
     - 0
     - Events dropped because the lane's queue was full
   * - 0x100 + 4\ *i*
     - ``RULE_VALUE[i]``
     - read/write
     - 0
     - Rule *i* value, for *i* below ``CLASSIFIER_RULES``
   * - 0x101 + 4\ *i*
     - ``RULE_MASK[i]``
     - read/write
     - 0
     - Rule *i* mask
   * - 0x102 + 4\ *i*
     - ``RULE_ACTION[i]``
     - read/write
     - 0
     - Rule *i* action, bits 1:0
   * - 0x200 + 2\ *b* + *h*
     - ``BIND_META[b]``
     - read
     -
     - Metadata word of bucket *b*, low (*h* = 0) or high half
   * - 0x400 + 2\ *s* + *h*
     - ``PREFIX[s]``
     - read/write
     -
     - Prefix word of subscriber *s* (0 to 511), low (*h* = 0) or high half.
       A write to the low half writes ``PREFIX_STAGE``; a write to the high
       half writes the whole word, with ``PREFIX_STAGE`` as its low half.
   * - 0x800 + 8\ *b* + 2\ *w* + *h*
     - ``BIND_IID[b][w]``
     - read
     -
     - Interface ID of way *w* of bucket *b*, low (*h* = 0) or high half

Counters are 32 bits and wrap. A write clears a counter; if it counts in the
same cycle, the clear wins. Bits of a register that are not listed read 0.

.. list-table:: ``BIND_CMD`` results
   :header-rows: 1

   * - Code
     - Result
   * - 0
     - No command since reset
   * - 1
     - Inserted into the lowest-numbered invalid way
   * - 2
     - Insert found the binding present; its age is set to 0
   * - 3
     - Insert refused: all four ways hold other bindings
   * - 4
     - Removed
   * - 5
     - Remove found no such binding
   * - 6
     - Not applied: no pending-write entry was free; the host should try again

A command is one update of its bucket, like a learn, and the lane chooses the
way, so host commands and learns never overwrite each other's bindings.
Host commands emit no events.

Memory words
~~~~~~~~~~~~

.. list-table:: Prefix word (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 55:0
     - Prefix, address bits 127:72
   * - 61:56
     - Length, 0 to 56
   * - 62
     - Valid
   * - 63
     - Learn flag: 1 lets the lane learn bindings for this subscriber

.. list-table:: Metadata word (64 bits), way *w* at bits 16\ *w*\ +15 to 16\ *w*
   :header-rows: 1

   * - Bits of the way's field
     - Field
   * - 8:0
     - Subscriber
   * - 9
     - Kind
   * - 10
     - Valid
   * - 15:11
     - Age

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Learn and learn, one bucket
     - In acceptance order; the second sees the first
   * - Learn and lookup, one binding
     - A lookup accepted at least one cycle after the learn sees it
   * - Aging and learn, one bucket
     - In the order in which they reach the SRAM read cycle; each sees the
       other's result
   * - Host command and learn, or host command and aging, one bucket
     - As for aging and learn
   * - Host read of a binding or metadata word, and a pending write to it
     - The read returns the pending data
   * - Host prefix write and lookup of that subscriber
     - A lookup whose SRAM read comes after the write's M cycle sees the new
       word; an earlier one sees the old. The order is free for a lookup
       accepted within 3 cycles of the write's acknowledge leaving the lane.
       At the pins, a lookup accepted before ``reg_req`` rises sees the old
       value and one accepted after ``reg_ack`` rises sees the new, and the
       change happens once.
   * - Host rule or ``WAN_PREFIX`` write and lookup
     - The same: the order is free for lookups accepted within 3 cycles of
       the write reaching the lane, fixed after that. At the pins, a lookup
       accepted before ``reg_req`` rises sees the old value and one accepted
       after ``reg_ack`` rises sees the new, and the change happens once.
   * - Counter clear and count in one cycle
     - The clear wins
   * - Two register accesses
     - One at a time, by the handshake
   * - Both resets together
     - Each has its own effect; neither port completes a transfer until
       both are released and the clear is over

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - 1 shifts every chain; 0 in the functional mode
   * - ``scan_in[8:0]``
     - in
     - Chain inputs. Chains 0 to 7 run on ``core_clk`` and hold lane 0 to 7
       and the top's core flops; chain 8 runs on ``reg_clk``.
   * - ``scan_out[8:0]``
     - out
     - Chain outputs

Chains are stitched after synthesis, so in RTL ``scan_out`` is 0. The
ASAP7 scan flop has only an inverted output, so a chain inverts some bits;
the stitched netlist's chain order and inversions are written by the flow.

Lane partition pins
-------------------

``sav_lane`` has these pins. Every pin is on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Clock
   * - ``core_rst_n``
     - in
     - Synchronous reset, active low, from the top's reset tree
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - Four scan chains
   * - ``desc_valid``, ``desc_data[319:0]``, ``desc_ready``
     - in, in, out
     - Descriptor; ``desc_ready`` is a register output that shows the
       lane's schedule one cycle ahead of its SRAM port
   * - ``vrd_valid``, ``vrd_data[23:0]``
     - out
     - Verdict, 4 cycles after the descriptor at the lane pins
   * - ``rbus_valid``, ``rbus_wr``, ``rbus_addr[11:0]``, ``rbus_wdata[31:0]``
     - in
     - Register request, valid for one cycle; at most one outstanding
   * - ``rbus_ack``, ``rbus_rdata[31:0]``
     - out
     - Completion, valid for one cycle
   * - ``age_valid``, ``age_bucket[7:0]``
     - in
     - Aging step, valid for one cycle; at most one outstanding
   * - ``age_done``
     - out
     - One cycle when the step has been applied or skipped
   * - ``evt_valid``, ``evt_data[92:0]``, ``evt_ready``
     - out, out, in
     - Event without its lane field: bits 91:0 as in the event, bit 92 the
       loss bit. ``evt_valid`` and ``evt_data`` are register outputs.
