Pune-LFE interface
==================

Pune-LFE takes one frame descriptor every two core cycles, maps it to a context, looks up its destination and
source addresses in the MAC table and returns one 96-bit result for every descriptor, in order. This document
gives what you see at the ports and registers, fully enough to verify the block from. Sizes and derivations are
in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 78.125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - descriptor valid
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - block takes the descriptor at the next edge
   * - ``desc_data``
     - in
     - 240
     - ``clk``
     - descriptor
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - result valid
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - queue manager takes the result at the next edge
   * - ``result_data``
     - out
     - 96
     - ``clk``
     - result
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB3 response
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Both links are valid/ready links. A transfer takes place at a rising edge of ``clk`` at which valid and ready are
both high. ``result_valid`` and ``result_data`` stay unchanged while ``result_valid`` is high and
``result_ready`` is low. ``desc_ready`` does not depend on ``desc_valid``.

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 239:208
     - top label stack entry
     - label 239:220, traffic class 219:217, bottom of stack (S) 216, TTL 215:208
   * - 207:176
     - second label stack entry
     - label 207:188, traffic class 187:185, S 184, TTL 183:176
   * - 175:128
     - destination address (DA)
     - first octet in 175:168, so the group bit is bit 168
   * - 127:80
     - source address (SA)
     - first octet in 127:120, so the group bit is bit 120
   * - 79:64
     - attachment-circuit field
     - 79 is the kind flag (1 for a frame that arrived on a pseudowire, 0 for one from an attachment circuit),
       78:64 is the attachment-circuit index
   * - 63:48
     - VLAN tag control information
     -
   * - 47:0
     - frame handle
     - returned in the result

The PW label of a frame from a pseudowire is the top label when the top entry's S bit is 1, and the second label
otherwise. The following bits are never read, because the engine forwards on contexts and MAC addresses alone and
the queue manager keeps the frame's own copy of them:

* traffic class and TTL of both label stack entries (219:208 and 187:176),
* the second entry's S bit (184), since a frame whose top entry has S = 0 uses the second label whatever its S bit,
* the VLAN tag control information (63:48), since the VSI comes from the context, not from the tag.

The attachment-circuit index is read for every frame, and both labels only for frames from a pseudowire.

Result
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 95:48
     - frame handle
     - descriptor bits 47:0
   * - 47:46
     - action
     - 0 drop, 1 unicast, 2 flood
   * - 45:43
     - drop reason
     - see below, 0 unless the action is drop
   * - 42:34
     - ingress context
     - context index of the frame
   * - 33:32
     - ingress split-horizon group
     - from the ingress word
   * - 31
     - ingress kind
     - descriptor bit 79
   * - 30
     - control word
     - control-word flag of the ingress word
   * - 29:0
     - destination
     - unicast: PW label 29:10, tunnel index 9:5, port 4:0 of the egress word of the destination context.
       Flood: VSI in 9:0, 0 in 29:10. Drop: 0.

For drop reasons 1 and 2, bits 42:32 and 30 are 0, because no context was read. For every other result they hold
the context index and the fields of the ingress word that was read for the frame.

The control-word flag tells the queue manager that four control-word bytes follow the PW label of a frame from a
pseudowire, and must be removed before the frame leaves on an attachment circuit. The flag is carried for frames
from attachment circuits too, where the queue manager ignores it.

.. list-table:: Drop reasons
   :header-rows: 1

   * - Code
     - Reason
     - Condition
   * - 1
     - label range
     - frame from a pseudowire whose PW label minus ``PW_BASE`` is negative or 512 or more
   * - 2
     - circuit range
     - frame from an attachment circuit whose index is 512 or more
   * - 3
     - invalid context
     - the ingress word's valid bit is 0
   * - 4
     - kind mismatch
     - the ingress word's kind bit differs from descriptor bit 79
   * - 5
     - group SA
     - the SA's group bit is 1
   * - 6
     - hairpin
     - an individual DA (group bit 0) hits, and its destination context equals the ingress context
   * - 7
     - split horizon
     - an individual DA (group bit 0) hits, and the ingress and egress split-horizon groups are equal and not 0

When several conditions hold, the lowest code is given.

Forwarding
----------

A frame from a pseudowire maps to context ``label - PW_BASE`` (20-bit unsigned subtraction, in range when the
difference is below 512 without borrow). A frame from an attachment circuit maps to context equal to its index.
The context's ingress word gives the VSI. The MAC key of an address is ``{VSI, MAC}``, 58 bits, VSI in 57:48.

For a frame that is not dropped by reasons 1 to 5, the decision is:

#. the DA's group bit is 1: flood to the VSI;
#. the DA key misses the table: flood to the VSI;
#. the DA key hits with destination context *d*: drop as hairpin when *d* equals the ingress context, drop as
   split horizon when the egress word of *d* has the ingress group and that group is not 0, else unicast with the
   egress word of *d*.

Every accepted descriptor gives exactly one result, in the order of acceptance. The block neither drops nor
reorders frames, except that frames in flight at a core reset are lost.

Timing
~~~~~~

Without back-pressure, a descriptor accepted at one edge gives ``result_valid`` high after the eighth edge that
follows, so the result is taken at the ninth edge at the earliest. The block takes at most one descriptor every
two cycles, which is 39.06 Mpps at 78.125 MHz. ``desc_ready`` is low in the cycle that follows an acceptance,
while the core is in reset or clearing, and while every one of the eight result slots is reserved. A slot is
reserved at acceptance and freed when its result is taken, so back-pressure on ``result_ready`` holds the
descriptor link, and never a frame already accepted.

Contexts and MAC table
----------------------

.. list-table:: Ingress word, address 0x1000 + 4 x context
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - kind, 1 for a pseudowire context
   * - 29
     - control-word flag
   * - 28:12
     - reserved, stored and read back, never used
   * - 11:10
     - split-horizon group, 0 for none
   * - 9:0
     - VSI

.. list-table:: Egress word, address 0x2000 + 4 x context
   :header-rows: 1

   * - Bits
     - Field
   * - 31:12
     - outgoing PW label
   * - 11:7
     - tunnel index
   * - 6:2
     - port
   * - 1:0
     - split-horizon group, 0 for none

The MAC table holds 512 buckets of four ways, and a CAM of ``CAM_DEPTH`` entries (read it from ``PARAM``). A key
*k* lives in bucket

``bucket(k) = k[8:0] ^ H(k[57:9])``, where for ``t = k[57:9]``
``H(t) = t[8:0] ^ t[17:9] ^ t[26:18] ^ t[35:27] ^ t[44:36] ^ {5'b0, t[48:45]}``.

A way stores ``t`` as its tag, so ``k[8:0] = bucket ^ H(t)``. An entry holds a destination context (9 bits), an
age (4 bits), a static bit and a valid bit. A key is held in at most one way or CAM entry. When software breaks
that rule, a lookup takes a way hit over a CAM hit, the lowest way or the lowest CAM entry among equals, and
counts a multiple hit.

Learning and aging
------------------

The SA lookup of a frame that is not dropped by reasons 1 to 5 sends a learn request when ``CTRL.LEARN`` is 1
and the SA key

* misses, or
* hits a non-static entry whose destination differs from the ingress context (a move), or
* hits a non-static entry with a non-zero age (a refresh).

Requests queued before ``CTRL.LEARN`` is cleared still run.

A miss whose lookup saw four valid ways and a full CAM is dropped at once and counted as a learn drop. Other
requests enter a learn queue of eight entries, and a request that finds the queue full is dropped and counted as
a learn drop. A request that merges with a queued one, or is discarded as a duplicate, is never dropped for a full
queue. The learn engine then runs each request, one every two cycles at most:

* A CAM hit is refreshed or moved in place, after the entry's key is compared again. If the entry no longer holds
  the key (the sweep or a command removed it), the request is dropped and counted as a learn drop.
* A way hit or a miss reads the bucket. If a way holds the key, that way is refreshed or moved. Otherwise the key
  is learned into the lowest free way, else into the lowest free CAM entry, else dropped and counted as a learn
  drop.

A learned or moved entry gets the ingress context as its destination and age 0. A refresh sets the age to 0.
Static entries are never moved, refreshed or aged, and a lookup that hits one sends no request.

Requests for the same key are merged before they run:

* A request whose key and destination equal those of a queued request, of a request in execution, or of one that
  completed after its own lookup read the bucket, is discarded and counted as a duplicate.
* A request whose key equals that of a queued request but whose destination differs replaces that request's
  destination, and is counted as a duplicate. Among requests, the frame that arrived last decides the destination.
  A frame whose lookup finds the entry already at its own context with age 0 sends no request, so a move queued
  before it still runs, and the station's next frame moves the entry back.
* A request whose key equals that of a request in execution or of one completed after its lookup read, with a
  different destination, is queued to run afterwards, at the way or CAM entry that the earlier request used.

Every table command (write or insert or delete, by key or by index) discards the requests for the key that it
names, whether queued or with a lookup that read the bucket before the command completed. Each is counted as a
duplicate. A by-index write names the key in the holding registers.

The sweep visits every bucket and then every CAM entry in turn, one step every ``SWEEP_STEP + 1`` cycles while
``CTRL.AGE`` is 1. A step adds one to the age of each valid, non-static entry that it visits, and removes the
entry, by clearing only its valid bit, when the new age equals ``AGE_MAX``. Each removal is counted as aged. A
step that falls due while an earlier one is still waiting makes the sweep overdue, and an overdue step is run ahead
of learning, so the sweep keeps its interval under any learn load. A full pass takes
``(512 + CAM_DEPTH) x (SWEEP_STEP + 1)`` cycles. Each table command can lengthen the pass by up to its own length.
The engine runs at most one step every two cycles, so ``SWEEP_STEP`` values below 3 act as 3. Steps then come at
most every four cycles, and learning keeps every other port-0 slot. After a core reset the sweep starts at bucket 0.
Clearing ``CTRL.AGE`` stops it where it is, and setting it again resumes there, with the first step
``SWEEP_STEP + 1`` cycles later.

Port 0 of the macros is shared in the order: table command, clear, overdue sweep step, learning, sweep step. Two
read-modify-writes of different buckets overlap. A request for a bucket that is already being changed waits.

Registers
---------

Every register is 32 bits wide at a 4-byte aligned address. Accesses complete with ``apb_pslverr`` and have no
effect when the address is not aligned, not listed, or when the core is in reset or clearing its tables. Writes to
read-only registers are ignored without error. Bits not listed read 0. No register clears on read.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C464501
     - block identifier and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x1
     - 0 ``LEARN``, 1 ``AGE``
   * - 0x0008
     - ``PW_BASE``
     - RW
     - 0
     - 19:0 label of context 0
   * - 0x000C
     - ``SWEEP_STEP``
     - RW
     - 0xFFFF
     - 15:0 cycles between sweep steps, less one. A write applies at once, to the step being timed.
   * - 0x0010
     - ``AGE_MAX``
     - RW
     - 0xF
     - 3:0 age at which an entry is removed
   * - 0x0014
     - ``STATUS``
     - RO
     -
     - 0 ``IDLE``: learn queue empty and no request, command or sweep step in execution
   * - 0x0018
     - ``PARAM``
     - RO
     -
     - 7:0 ``CAM_DEPTH``
   * - 0x0020 to 0x005C
     - counters
     - RO
     - 0
     - see below
   * - 0x0100
     - ``HOLD_MAC_LO``
     - RW
     - 0
     - 31:0 MAC bits 31:0
   * - 0x0104
     - ``HOLD_MAC_HI``
     - RW
     - 0
     - 15:0 MAC bits 47:32, 25:16 VSI
   * - 0x0108
     - ``HOLD_ENTRY``
     - RW
     - 0
     - 8:0 destination context, 19:16 age, 24 static, 31 valid
   * - 0x010C
     - ``CMD``
     - RW
     - 0
     - 2:0 ``OP``, 4:3 ``WAY``, 24:16 ``INDEX``; a write runs the command
   * - 0x0110
     - ``CMD_STATUS``
     - RO
     - 0
     - 1:0 outcome, 2 found in the CAM, 4:3 way, 24:16 bucket or CAM entry
   * - 0x1000 to 0x17FC
     - ingress words
     - RW
     - 0
     - one word per context
   * - 0x2000 to 0x27FC
     - egress words
     - RW
     - 0
     - one word per context

.. list-table:: Counters, 32 bits, wrapping
   :header-rows: 1

   * - Address
     - Counts
   * - 0x0020
     - results
   * - 0x0024
     - unicast results
   * - 0x0028
     - flood results
   * - 0x002C to 0x0044
     - drop results for reasons 1 to 7, in order
   * - 0x0048
     - entries learned
   * - 0x004C
     - moves
   * - 0x0050
     - learn drops
   * - 0x0054
     - duplicates
   * - 0x0058
     - lookups with a multiple hit, DA and SA alike; frames dropped for reasons 1 to 5 make no lookup
   * - 0x005C
     - entries removed by the sweep

A counter counts an event in the cycle after it, so a read of a counter sees every event up to a few cycles
before the read.

Table commands
~~~~~~~~~~~~~~

You fill the holding registers and write ``CMD``. The write completes on the bus when the command has run, and
``CMD_STATUS`` then holds its outcome. Each command is run by the learn engine as one read-modify-write of a
bucket on port 0, or as one CAM write, so lookups never see half an entry.

.. list-table::
   :header-rows: 1

   * - ``OP``
     - Command
     - Effect
   * - 1
     - read way
     - copies way ``WAY`` of bucket ``INDEX`` into the holding registers, with the key rebuilt from the tag
   * - 2
     - write way
     - writes the holding registers into way ``WAY`` of bucket ``INDEX``; the tag is taken from the held key
   * - 3
     - read CAM
     - copies CAM entry ``INDEX`` into the holding registers
   * - 4
     - write CAM
     - writes the holding registers into CAM entry ``INDEX``
   * - 5
     - insert
     - searches the held key's bucket and the CAM; writes the held entry, valid, into the way or CAM entry that
       holds the key, else the lowest free way, else the lowest free CAM entry
   * - 6
     - delete
     - searches as insert does, and clears the valid bit of the entry that holds the key

.. list-table:: Outcome in ``CMD_STATUS`` 1:0
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - done; for insert and delete, bits 24:2 give the entry used
   * - 1
     - not found (delete)
   * - 2
     - no free way or CAM entry (insert)
   * - 3
     - ``INDEX`` beyond the CAM

After other commands and outcomes, bits 24:2 are undefined.

``OP`` 0 and 7 complete with ``apb_pslverr``, run nothing and leave ``CMD`` unchanged. A by-key search reads the
bucket once and then compares one CAM entry a cycle, so insert and delete take about ``CAM_DEPTH + 8`` cycles.

Resets
------

``rst_n`` and ``presetn`` assert asynchronously and are released through a synchronizer in their own domain.

A core reset alone (``rst_n``) empties the MAC table, the CAM and both context tables, and returns every register
and counter to its reset value. Frames in flight and results not yet taken are lost, and the learn queue is
emptied. Once the clear is done, every way and CAM entry is invalid and reads 0, except that a way's key is
rebuilt from a tag of 0, so MAC bits 8:0 read back as the bucket.
``desc_ready`` and ``result_valid`` are low during the reset. After the release, the block writes 0 to all 512
words of every table, which takes about 520 cycles, and then raises ``desc_ready``. ``STATUS`` cannot be read in
that time, because while the core is in reset or clearing, APB accesses to it complete with ``apb_pslverr`` and
have no effect, without a wait state when the ``pclk`` edge that ends the setup phase is the third after ``rst_n``
falls or later. Every access whose setup phase ends earlier completes by the sixth ``pclk`` edge after the fall.
The core reports itself ready through a synchronizer 16 cycles before the clear ends, so an access that starts in
those last cycles waits for the clear to end and then runs normally. An access that was waiting for the core when
the reset came completes with ``apb_pslverr`` too.

An APB reset alone (``presetn``) abandons the access in progress, and ``apb_pready`` is low while ``presetn`` is
low. A table access or command that the core had already started is completed in the core. Before the next access
is taken, the handshake between the domains returns to idle on both sides, so every later access gets its own
answer. Lookups, learning and aging go on through an APB reset.

In functional operation ``scan_mode`` and ``scan_en`` must be 0. With ``scan_mode`` at 1 the reset synchronizers
pass both resets straight through, so that the tester controls them.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - port-0 write and port-1 lookup read of one word in one cycle
     - the lookup sees the new word
   * - a lookup and a learn, move, sweep removal or table command on the same key
     - the lookup sees the old or the new entry; the order is free
   * - a CAM write and a CAM search in one cycle
     - the search sees the entries from before the write
   * - an APB write of a context word and frames that read it
     - each frame sees the old or the new word, never a mix
   * - a table command and a learn request for the same key
     - they run one after the other and the later one decides the entry; the requests for the key, whether queued
       or with a lookup that read the bucket before the command completed, are discarded as duplicates
   * - a table command and a sweep step on the same bucket or CAM entry
     - they run one after the other; the order is free
   * - two learn requests for the same key
     - merged or ordered as in Learning and aging; the latest frame decides the destination
   * - a learn request and a sweep step on the same bucket
     - they run one after the other; the order is free
   * - a CAM refresh or move whose entry was removed or reused after the lookup
     - the request is dropped and counted as a learn drop
   * - a lookup with several hits for one key
     - a way hit over a CAM hit, the lowest way or entry among equals; one multiple hit counted
   * - descriptors while the result link is stalled
     - at most eight results are reserved, then ``desc_ready`` stays low; nothing is lost
   * - an APB access while the core is in reset or clearing
     - ``apb_pslverr`` with the wait states given in Resets, no effect
   * - ``presetn`` during an access
     - the access is abandoned on the bus, and completed in the core if the core had started it
