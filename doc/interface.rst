Apus-EDM interface
==================

Apus-EDM takes up to four candidate identifiers a cycle from the field
extractor, looks each one up in a table of fingerprints of protected records,
and returns one result per candidate to the policy engine, in the order of
acceptance. A hit also updates the flow's co-occurrence row, and the result
says when enough fields of one record have been seen in that flow. Keys,
policies and the table are written through the register port.

This document gives everything that can be seen at the ports. It is the
reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 854.7 ps (1.17 GHz). Every ``ex_`` and ``pe_`` port is
       synchronous to its rising edge.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``clk_rp``
     - in
     - Register-port clock, 4.0 ns, asynchronous to ``clk``.
   * - ``rst_rp_n``
     - in
     - Register-port reset, active low, asynchronous at the pin.

Both clocks must run while either reset is low. ``clk_rp`` may stop while
``rp_req`` is low and both resets are high. Each reset must stay low
for at least 8 ``clk_rp`` cycles (32 ns). This covers the two-flop
synchronizers in both directions and the handshake that closes the register
port before the core enters reset.

Core reset (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~

When ``rst_n`` falls:

1. ``ex_ready`` falls within 3 ``clk`` cycles.
2. The register port closes within 3 ``clk_rp`` cycles. A request that has
   not been acknowledged then is not acknowledged until the port opens again.
3. The core logic enters reset once the port is closed, within
   4 ``clk_rp`` plus 4 ``clk`` cycles of the falling edge. From then on
   ``pe_valid`` is zero. Results that had not been delivered are lost.

A core reset sets every register to its reset value (see the register
map): all policies are disabled, the key and threshold are zero, counters and
status bits are zero. Register writes that were acknowledged but not yet
executed are discarded. The fingerprint table, the stash and the flow table
are emptied by a clear that starts when ``rst_n`` rises and takes about 260
``clk`` cycles. ``ex_ready`` rises and the register port opens only when that
clear has finished.

Register-port reset (``rst_rp_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``rst_rp_n`` falls alone, the register port closes within 3 ``clk_rp``
cycles. Commands waiting in the command FIFO that the core has not yet
executed are discarded, and a read in progress is dropped without an
acknowledgement. The core keeps running: candidates, results, keys, policies,
the threshold, the table and the counters are not affected. The port opens
again within 4 ``clk_rp`` plus 4 ``clk`` cycles after ``rst_rp_n`` rises.

A request that is still presented when the port opens (``rp_req`` high) is
taken as a new request. A request therefore never completes twice, and a
read that was dropped by a reset is answered once the port opens, provided the
requester keeps ``rp_req`` high.

Both resets together act as a core reset.

Extractor interface
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``ex_valid``
     - 4
     - in
     - Lane ``i`` holds a candidate.
   * - ``ex_ready``
     - 4
     - out
     - All four bits are equal and come from one register. High when four
       candidates can be accepted.
   * - ``ex_data``
     - 512
     - in
     - Lane ``i`` in bits ``128i+127:128i``. Byte ``j`` of a lane is bits
       ``8j+7:8j`` and is the ``j``-th character of the field.
   * - ``ex_type``
     - 16
     - in
     - Field type, 4 bits a lane (lane ``i`` in bits ``4i+3:4i``).
   * - ``ex_flow``
     - 36
     - in
     - Flow ID, 9 bits a lane.
   * - ``ex_seq``
     - 64
     - in
     - Sequence number, 16 bits a lane. Returned unchanged with the result.

A transfer takes place at a rising edge of ``clk`` where ``ex_ready`` is high.
Every lane whose ``ex_valid`` bit is high is accepted at that edge, and the
accepted lanes are ordered by lane number, lane 0 first. Lanes need not be
contiguous. Nothing is accepted while ``ex_ready`` is low, and ``ex_ready``
does not depend on ``ex_valid`` in the same cycle. The extractor must keep a
lane's fields stable while its ``ex_valid`` bit is high and ``ex_ready`` is
low.

``ex_ready`` is low during a reset, during the clear after a reset, during
BIST and table clear, and when the input buffers are full.

Policy engine interface
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``pe_valid``
     - 4
     - out
     - Lane ``i`` holds a result. Valid lanes are always contiguous from
       lane 0 (``0000``, ``0001``, ``0011``, ``0111`` or ``1111``).
   * - ``pe_ready``
     - 1
     - in
     - The policy engine takes every valid lane at this edge.
   * - ``pe_flow``
     - 36
     - out
     - Flow ID of the candidate, 9 bits a lane.
   * - ``pe_seq``
     - 64
     - out
     - Sequence number of the candidate, 16 bits a lane.
   * - ``pe_type``
     - 16
     - out
     - Field type of the candidate, 4 bits a lane.
   * - ``pe_status``
     - 8
     - out
     - 2 bits a lane: 0 invalid field, 1 miss, 2 hit. Value 3 is never sent.
   * - ``pe_rec``
     - 80
     - out
     - Record ID of the hit entry, 20 bits a lane; zero unless hit.
   * - ``pe_fidx``
     - 12
     - out
     - Field index of the hit entry, 3 bits a lane; zero unless hit.
   * - ``pe_match``
     - 4
     - out
     - Record match, 1 bit a lane; zero unless hit.
   * - ``pe_fmap``
     - 32
     - out
     - Field bitmap of the record in this flow after this hit, 8 bits a
       lane; zero unless hit.

Lane ``i`` of a ``pe_`` bus is at bits ``w*i+w-1:w*i`` for a field of ``w``
bits. A result is delivered at a rising edge where ``pe_ready`` is high and
its ``pe_valid`` bit is high. While ``pe_ready`` is low the outputs hold their
values. Every accepted candidate gives exactly one result, and results are
delivered in the order of acceptance, lane 0 first within a cycle. Per-flow
order follows from this.

Latency is counted from the edge that accepts a candidate to the edge after
which its result is first presented. With ``pe_ready`` held high and no bank
conflict it is 22 cycles, against a limit of 26. A flow-table bank conflict is
a hit on a flow-table macro that took a hit in the cycle before, other than a
hit merged with one of the same flow and record in its retire group (up to
four consecutive results that leave the reorder window in one cycle). A cycle
in which a starved engine access takes a table bank (see Insert time) is a
bank conflict too. With no inserts pending,
``pe_ready`` high and at most one hit on each flow-table macro every second
cycle, four candidates are accepted every cycle.

An insert costs the extractor nothing when a transfer of three candidates or
fewer arrives within 96 cycles of the insert's execution (see Inserts), so
the extractor can keep full rate beside inserts by leaving one lane empty at
an interval of 96 cycles or less. When only transfers of four candidates
arrive for 96 cycles, ``ex_ready`` falls for exactly one cycle to make room
for the insert. No candidate is lost, and the candidates of the two
transfers accepted just before that cycle can take one cycle more than the
usual latency.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``rp_req``
     - 1
     - in
     - A request is presented.
   * - ``rp_we``
     - 1
     - in
     - 1 for a write, 0 for a read.
   * - ``rp_addr``
     - 12
     - in
     - Word address.
   * - ``rp_wdata``
     - 32
     - in
     - Write data.
   * - ``rp_ack``
     - 1
     - out
     - The request is complete. High for one ``clk_rp`` cycle.
   * - ``rp_rdata``
     - 32
     - out
     - Read data, valid while ``rp_ack`` is high after a read; zero otherwise.

Every port is synchronous to ``clk_rp``. The port takes a request at a rising
edge where ``rp_req`` is high and ``rp_ack`` is low. The requester holds
``rp_req``, ``rp_we``, ``rp_addr`` and ``rp_wdata`` until it samples
``rp_ack`` high, and then presents the next request or drops ``rp_req`` at
that edge. A write is acknowledged when it enters the 8-entry command FIFO,
one cycle after it is taken if there is room. A read also passes through the
FIFO, so it is executed after every earlier write, and is acknowledged when
its data returns from the core, normally 4 or 5 ``clk_rp`` cycles later.

Commands are executed by the core in the order taken. A read therefore acts
as a fence: once it is acknowledged, every earlier write has taken effect at
the core, and an insert, key, policy or flow-clear write has taken its place
in the candidate order (see Ordering rules). A key, policy or flow-clear
write waits for a place in the candidate stream, so while ``pe_ready`` is low
and the input buffers are full it waits, and so does every command behind it.

After an ``INS_GO`` the core executes no further command until that insert
has taken its place or has been refused for an invalid field (see Inserts).
Later writes are still acknowledged while the FIFO has room, and a later read
is answered after that point.

While BIST or a table clear runs, the core executes no command. Writes are
still acknowledged while the FIFO has room. A read waits until the run has
finished.

Register map
~~~~~~~~~~~~

Unlisted addresses read as zero and ignore writes. Write-only registers read
as zero.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x4544_4D01
     - Block identity.
   * - 0x001
     - ``STATUS``
     - RO
     - 0
     - [0] a BIST has finished since the last start. [1] the last BIST found
       a fault. [2] an insert was refused because the stash was full
       (sticky). [3] an insert was refused because its field was invalid
       (sticky). [7:4] stash entries in use, 0 to 8.
   * - 0x002
     - ``CONTROL``
     - WO
     - \-
     - Write 1 to start: [0] BIST of all 18 macros, followed by a clear.
       [1] table clear. [2] clear STATUS bits [3:2]. [3] clear the six
       counters (see Counter clear). Bit 0 wins over bit 1.
   * - 0x003
     - ``BIST_FAIL``
     - RO
     - 0
     - Macros that failed the last BIST. Bit ``4p+b`` is bank ``b`` of
       partition ``p``, bit 16 is flow-table macro 0, bit 17 flow-table
       macro 1.
   * - 0x004 to 0x007
     - ``KEY0`` to ``KEY3``
     - WO
     - 0
     - The 128-bit hash key, 32 bits each.
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0
     - [3:0] number of fields of one record that makes a match. 0 disables
       matching. [31:4] read as zero.
   * - 0x010 to 0x01F
     - ``POLICY0`` to ``POLICY15``
     - RW
     - 0
     - Policy word of field type 0 to 15 (see Field checks).
   * - 0x020 to 0x023
     - ``INS_DATA0`` to ``INS_DATA3``
     - RW
     - 0
     - Field bytes of the next insert. ``INS_DATAn`` holds bytes ``4n`` to
       ``4n+3``, byte ``4n`` in bits [7:0].
   * - 0x024
     - ``INS_GO``
     - WO
     - \-
     - Insert the field in ``INS_DATA0`` to ``INS_DATA3``: [3:0] type,
       [6:4] field index, [27:8] record ID.
   * - 0x025
     - ``FLOW_CLEAR``
     - WO
     - \-
     - Clear the co-occurrence row of flow [8:0].
   * - 0x030
     - ``CNT_LOOKUPS``
     - RO
     - 0
     - Results delivered at ``pe_``.
   * - 0x031
     - ``CNT_HITS``
     - RO
     - 0
     - Hit results delivered.
   * - 0x032
     - ``CNT_MATCHES``
     - RO
     - 0
     - Results delivered with ``pe_match`` set.
   * - 0x033
     - ``CNT_INVALID``
     - RO
     - 0
     - Invalid-field results delivered.
   * - 0x034
     - ``CNT_INS_DONE``
     - RO
     - 0
     - Inserts stored or replaced.
   * - 0x035
     - ``CNT_INS_REFUSED``
     - RO
     - 0
     - Inserts refused, for a full stash or an invalid field.

Counters are 32 bits wide and wrap. Only ``rst_n`` and a counter clear set
them to zero.

Counter clear
~~~~~~~~~~~~~

Writing 1 to ``CONTROL`` bit 3 sets the six counters, ``CNT_LOOKUPS`` to
``CNT_INS_REFUSED``, to zero. You can then read the statistics over an
interval without ``rst_n``, which would also empty the tables. Releases 1.4
and later have the clear. Release 1.3 has no bit 3 and ignores it.

The clear is a register command like the others. The core executes it in the
order taken, in one ``clk`` cycle, which is called the clear's cycle here.
That cycle comes after the ``clk_rp`` edge that takes the write and before
any later command is executed. When no earlier command is waiting and no
insert, BIST or table clear holds the commands, the clear's cycle lies
between the edge that takes the write and the edge at which ``rp_ack`` is
seen high, as the sample of a read does.

Each counter counts its events as follows:

- A result counts when it is delivered at ``pe_``. A result delivered at the
  rising edge of ``clk`` that begins the clear's cycle, or at a later edge,
  counts after the clear. A result delivered at an earlier edge is cleared.
- An insert counts when its outcome is decided, not when its ``INS_GO`` is
  written. A refusal for an invalid field is decided in the hash pass, before
  the next register command is executed, so a clear written after the
  ``INS_GO`` always clears it. Any other outcome (stored, replaced, or
  refused on a full stash) is decided after the insert's place, and at least
  12 ``clk`` cycles after the next command has been executed, when that
  command was taken before the insert's place, as one written right behind
  the ``INS_GO`` is. An insert whose ``INS_GO`` is followed at once by the
  clear is therefore counted after the clear. A clear that is written later
  can come before or after the decision, which is taken at most 950 cycles
  after the place while results leave at ``pe_`` (see Insert time).

A read queued after the clear returns zero plus what has been counted from
the clear's cycle up to the read's sample. For example, with the stash full,
an ``INS_GO`` followed at once by the clear and then by reads of
``CNT_INS_REFUSED`` returns 0 until the refusal is decided and 1 from then
on.

Bit 3 can be written together with bits 0 to 2, and each requested action
happens. The counters are cleared in the clear's cycle, bit 2 clears
``STATUS`` bits [3:2] in the same write, and BIST or the table clear then
runs as it does alone, with bit 0 still winning over bit 1. Results that are
delivered from the clear's cycle until BIST or the table clear starts count
after the clear, and the counters keep their values through the run.

No port accepts the write while the logic behind it is in reset. A clear that
is presented during a reset is taken once the port opens, like any other
first command. The clear does not change how a counter wraps.

Field checks and normalization
------------------------------

Each candidate and each insert carries 16 bytes and a type. The type selects
a policy word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - [0]
     - enable
     - The type is in use. A field of a disabled type is invalid.
   * - [1]
     - fold
     - Lower-case letters (0x61 to 0x7A) become upper case.
   * - [2]
     - drop space
     - Remove 0x20.
   * - [3]
     - drop hyphen
     - Remove 0x2D.
   * - [4]
     - drop dot
     - Remove 0x2E.
   * - [5]
     - drop slash
     - Remove 0x2F.
   * - [7:6]
     - charset
     - Bytes allowed after removal: 0 printable (0x20 to 0x7E), 1 digits,
       2 digits and letters of either case, 3 digits and upper-case letters.
   * - [12:8]
     - min length
     - Shortest valid length, 0 to 16.
   * - [17:13]
     - max length
     - Longest valid length, 0 to 16.
   * - [19:18]
     - check
     - 0 none, 1 Luhn, 2 weighted mod 11, 3 mod 97.
   * - [31:20]
     - \-
     - Stored and read back, no effect.

The field is normalized in this order:

1. Bytes of value 0x00 are padding and are removed, and so are the separators
   that the policy drops.
2. If fold is set, lower-case letters become upper case.
3. The remaining bytes keep their order. Their count is the length ``L``.
4. The normalized field ``N`` is 16 bytes, right-aligned: the ``j``-th
   remaining byte goes to ``N[16-L+j]``, and ``N[0]`` to ``N[15-L]`` are
   zero.

The field is valid when the policy is enabled, ``L`` lies between min and max
length, every remaining byte is in the character set after folding, and the
check passes. The length bounds are compared as written, so a minimum above
the maximum makes every field of the type invalid.
The checks count digit positions from the right: ``d_0`` is ``N[15]``,
``d_1`` is ``N[14]``, and so on up to ``d_(L-1)``.

- Luhn: every remaining byte is a digit, and the sum of ``d_i`` for even
  ``i`` and of ``2d_i`` (less 9 when above 9) for odd ``i`` is a multiple of
  10.
- Weighted mod 11: every remaining byte is a digit, except that ``N[15]`` may
  be ``X`` (0x58) with value 10. The sum of ``(i+1) * d_i`` is a multiple of
  11.
- Mod 97: every remaining byte is a digit, and the decimal number that the
  digits form, read from left to right, leaves 1 when divided by 97.

An invalid candidate gives status 0 and touches neither table. An invalid
insert is refused.

Hash and fingerprint
--------------------

The hash runs on the normalized field, the type ``T`` and the length ``L``,
with the key ``K0`` to ``K3``. All arithmetic is on 32-bit words, ``+`` wraps,
and ``rotl(x, n)`` rotates left by ``n`` bits.

1. ``w_i = {N[4i+3], N[4i+2], N[4i+1], N[4i]}`` for ``i`` = 0 to 3.
2. ``v0 = w0 ^ K0``, ``v1 = w1 ^ K1``, ``v2 = w2 ^ K2``,
   ``v3 = w3 ^ K3 ^ t``, where ``t`` holds ``T`` in bits [31:28] and ``L``
   in bits [20:16].
3. Eight rounds, each:

   .. code-block:: text

      v0 = v0 + v1;  v1 = rotl(v1, 5) ^ v0;  v0 = rotl(v0, 16);
      v2 = v2 + v3;  v3 = rotl(v3, 8) ^ v2;
      v0 = v0 + v3;  v3 = rotl(v3, 7) ^ v0;
      v2 = v2 + v1;  v1 = rotl(v1, 13) ^ v2;  v2 = rotl(v2, 16);

4. ``x0 = v0 ^ v1`` and ``x1 = v2 ^ v3``. The fingerprint is
   ``fp = {x1[7:0], x0}`` (40 bits) and the first bucket is
   ``b1 = x1[17:8]`` (10 bits).

The second bucket is ``b2 = b1 ^ alt(fp)``, with
``alt(fp) = {a, fp[37:30]}`` where ``a`` is ``fp[39:38]``, or ``01`` when
``fp[39:38]`` is ``00``. A bucket's bank is its bits [9:8] and its row its
bits [7:0]. Because ``a`` is never zero, the two buckets of a field are always
in different banks, and ``alt()`` of an entry's fingerprint leads from either
of its buckets to the other.

Fields with equal fingerprints share an entry only where their buckets meet
or in the stash.

Fingerprint table
-----------------

The table has 1024 buckets of two entries, in four banks of 256 rows, and a
stash of 8 entries. Every partition holds an identical copy. An entry is 64
bits: valid [63], field index [62:60], record ID [59:40], fingerprint [39:0].
Slot 0 of a row is bits [63:0], slot 1 bits [127:64].

A lookup hits when a valid entry with the field's fingerprint is in bucket
``b1``, bucket ``b2`` or the stash, and gives that entry's record ID and field
index. A lookup that matches more than one entry takes the entry that the
displacement engine is moving, then ``b1`` slot 0, ``b1`` slot 1, ``b2``
slot 0, ``b2`` slot 1, then the lowest stash entry.

An insert with entry ``E`` (fingerprint, record ID, field index) runs these
steps, in order:

1. If an entry with ``E``'s fingerprint is in ``b1``, ``b2`` or the stash,
   the first such entry in ``b1``, then ``b2`` (slot 0 first), then the stash
   (lowest entry first) takes ``E``'s record ID and field index. Done.
2. If ``b1`` has a free slot, ``E`` goes into the lowest free slot of ``b1``.
   Done.
3. If ``b2`` has a free slot, ``E`` goes into the lowest free slot of ``b2``.
   Done.
4. If all 8 stash entries are in use, the insert is refused and nothing
   changes.
5. Otherwise the carried entry ``C`` is ``E``, the bucket ``X`` is ``b1`` and
   the kick count is 0. Repeat:

   a. The victim ``V`` is slot ``C.fp[0]`` of ``X``. ``C`` takes its place,
      ``V`` becomes the carried entry, and the kick count grows by one.
   b. ``X`` becomes ``X ^ alt(V.fp)``, the victim's other bucket.
   c. If ``X`` has a free slot, ``C`` goes into the lowest one. Done.
   d. If the kick count is 16, ``C`` goes into the lowest free stash entry.
      Done.

Stash entries stay until the table is cleared. Steps 1 to 3 and 5 count in
``CNT_INS_DONE``. Step 4 and an invalid field count in ``CNT_INS_REFUSED`` and
set their STATUS bits.

The table is cleared, stash included, after ``rst_n``, after BIST and by a
table clear.

Inserts
~~~~~~~

An ``INS_GO`` is executed in three parts:

1. Hash pass. The field is normalized and hashed once, in one partition, in
   a free candidate place of a transfer of three candidates or fewer. When
   no transfer is waiting, the pass is sent at once. When only transfers of
   four candidates arrive, the pass waits 96 ``clk`` cycles from the cycle
   after the ``INS_GO`` is executed and takes a dispatch cycle of its own in
   the next one. An invalid field is refused here: it
   sets ``STATUS`` bit 3 and counts in ``CNT_INS_REFUSED``.
2. Broadcast. The hashed entry (fingerprint, first bucket, record ID and
   field index) is sent to the four partitions in one cycle, once the insert
   before it has finished in every partition. The broadcast is the insert's
   place in the candidate order. Every candidate dispatched in the same
   cycle or later is looked up with the insert applied, and every earlier
   one without it.
3. Table update. Each partition runs the steps of the fingerprint table
   above on its own copy, beside full-rate lookups.

An insert's entry can be seen from its place even while the displacement
engine still carries it. With a free stash entry an insert is never refused.
When all 8 stash entries are in use, no candidate after the place is looked
up until the first decision has been taken, so a refused entry is never seen.

Insert time
~~~~~~~~~~~

Lookups and the displacement engine share the banks of each partition, and
lookups have priority. A lookup reads the banks of both its buckets in one
cycle, and so does a hash pass. The engine reads at most one bank a cycle:
the first decision reads its two buckets one at a time, and each kick reads
the victim's other bucket. Every row that the engine decides on goes into a
write buffer of one row for each bank, which lookups and the engine search
like the stash, and the buffer writes the row into its bank in a later cycle
in which no lookup or hash pass reads that bank.

An engine access that is denied its bank 24 cycles in a row wins it in the
next cycle, and the partition issues no lookup in that cycle. With random
candidates on every lane a given bank is free in half of all cycles, so an
access is held that long with a chance of 2^-24 (about 6e-8), or about
1.2e-7 where the bank's buffer must first write an older row, and an insert
of 16 kicks meets one with a chance of about 2e-6. A write buffer that must be
emptied before its bank can take the next row is an access of the same
kind. An engine step therefore needs at most two accesses of 25 cycles each,
50 ``clk`` cycles, under any traffic. An insert with ``k`` kicks finishes in
every partition at most ``50(k+3)`` cycles after its broadcast (the first
decision, ``k`` kicks and the placement), and any insert within 50 x 19 =
950 cycles. This bound holds with candidates on every lane in every cycle
while results leave at ``pe_``. While they back up behind a low ``pe_ready``,
the insert first waits until the candidates dispatched before its place have
been looked up.

From the execution of its ``INS_GO`` an insert reaches its place after the
pass's wait for a free place (at most 97 cycles), about 20 cycles for the
pass's result to return, and the time left of the insert before it. With
``pe_ready`` held high that is at most 121 cycles, or 5 cycles after the
last outcome of the insert before it if that is later. The next register
command is executed after that, and no sooner than 25 cycles after the
``INS_GO``. While ``pe_ready`` is low the pass's result cannot return, so
the wait has no bound.

Co-occurrence
-------------

Each of the 512 flows has a row of four slots. Flows with an even ID are held
in flow-table macro 0 and flows with an odd ID in macro 1, at row ``flow[8:1]``. A slot holds a record ID (20
bits), a field bitmap (8 bits) and an age (4 bits), and is in use when its
bitmap is not zero. Hits are applied to their flow's row one at a time, in the
order of acceptance. For a hit of record ``R`` and field index ``F``:

1. The slot is the one in use with record ID ``R``. If there is none, it is
   the lowest free slot, or, with no free slot, the slot in use with the
   largest age (the lowest one among equals). A slot taken for ``R`` starts
   with record ID ``R`` and an empty bitmap.
2. Bit ``F`` of the slot's bitmap is set and its age becomes 0. Every other
   slot in use ages by one, up to 15.
3. The result carries the slot's bitmap as ``pe_fmap``. ``pe_match`` is set
   when ``THRESHOLD`` is not zero and the bitmap has at least ``THRESHOLD``
   bits set.

A flow clear makes every slot of its row free. Misses and invalid fields do
not touch the row. The flow table is cleared after ``rst_n``, after BIST and
by a table clear.

BIST and table clear
--------------------

Writing ``CONTROL`` bit 0 starts BIST. The core stops accepting candidates
(``ex_ready`` falls) and executing commands, waits until every accepted
candidate has been delivered at ``pe_`` and every insert has finished, and
then runs March C- on all 18 macros at the core clock. The flow table and the
fingerprint table, stash included, are then cleared. ``STATUS`` bit 0 rises,
``BIST_FAIL`` and ``STATUS`` bit 1 give the outcome, and the block opens
again. The whole run takes about 2,900 ``clk`` cycles after the last result is
delivered. Keys, policies, the threshold and the counters are kept. The table
must be loaded again.

Writing ``CONTROL`` bit 1 runs the same sequence without the March test.
A table clear leaves ``STATUS`` bits [1:0] and ``BIST_FAIL`` unchanged.
The clear writes one row of every macro in each cycle, 256 cycles in all.
Together with the eight idle cycles that the block waits before it starts
and the start, busy and ready registers around it, ``ex_ready`` rises at most
280 ``clk`` cycles after the later of its fall and the delivery of the last
result accepted before it fell. An insert that is still running delays the
start by its own time, and the command waits behind an insert that has not
yet taken its place (see Inserts).

Ordering rules
--------------

Insert, key, policy and flow-clear writes each take one place in the order of
candidates. A candidate accepted before that place is handled wholly with the
old state, and one accepted after it wholly with the new state. The place is
reached after the ``clk_rp`` edge that takes the write, at a time that is
free with respect to traffic at ``ex_``: it can come before the write's
acknowledgement. A candidate accepted before that edge is always before the
place, and one accepted after a later read has been acknowledged is always
after it.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Lookup against an insert of the same fingerprint
     - The lookup hits with the new record if it is after the insert's
       place, and otherwise gives the old outcome (a miss, or the record
       that was replaced).
   * - Lookup against an entry that is being moved by the displacement
       engine
     - The lookup always finds the entry.
   * - Lookup against an insert that is refused
     - The lookup gives the outcome without the insert. A refused entry is
       never seen.
   * - Two hits of one flow in one retire group, same record
     - As if applied one at a time in acceptance order: the earlier lane
       reports the bitmap up to its own field, the later lane the bitmap with
       both.
   * - Two hits of one flow in one retire group, other record
     - As if applied one at a time in acceptance order.
   * - Hits on one flow-table macro in consecutive cycles
     - The results are unchanged. The later hit is delayed by a cycle.
   * - Flow clear against hits of that flow in flight
     - Hits before the clear's place are applied and then erased. Hits after
       it start from an empty row.
   * - Key or policy write against candidates in flight
     - Each candidate uses the old or the new value throughout, by its place.
   * - Threshold write against hits in flight
     - The new threshold applies to every hit first presented after the
       write is executed. A hit already presented keeps its ``pe_match``. A
       candidate accepted after a later read has been acknowledged uses the
       new value.
   * - Table load or BIST start against traffic
     - A table load is an insert (above). BIST and table clear first deliver
       every accepted candidate, then close the ports until they finish.
   * - Counter read while the counter counts
     - The value is sampled in one ``clk`` cycle between the request and the
       acknowledgement.
   * - Counter clear while results are delivered
     - A result delivered at the edge that begins the clear's cycle, or
       later, counts after the clear. An earlier one is cleared.
   * - Counter clear against inserts in flight
     - An insert counts when its outcome is decided. A refusal for an invalid
       field always comes before a later clear. Any other outcome of an
       insert whose ``INS_GO`` is followed at once by the clear counts after
       the clear.
   * - Read after a counter clear
     - Zero plus the results delivered and the insert outcomes decided from
       the clear's cycle up to the read's sample.
   * - Counter clear with ``CONTROL`` bits 0 to 2
     - Each requested action happens. The counters are cleared first, and
       results delivered from the clear's cycle until BIST or the table
       clear starts count after the clear.
   * - Insert refused on a full stash
     - The table is unchanged, ``STATUS`` bit 2 is set and
       ``CNT_INS_REFUSED`` counts it.
   * - Key, policy, threshold, flow-clear or control write, or a read,
       after an insert
     - Executed after the insert's place, or after its refusal for an
       invalid field. A candidate that sees the new value therefore sees the
       insert.
   * - Candidates dispatched beside an insert's hash pass
     - Unaffected by the insert. Its place is the later broadcast.
   * - Two register requests
     - Executed in the order taken.
   * - Reset of one domain alone
     - See Clocks and resets. No port accepts a transfer while the logic
       behind it is in reset.
