Borage-PCL interface
====================

Borage-PCL takes one packet key per ``clk`` cycle and returns, exactly 23
cycles later, the lowest-numbered rule whose eight field conditions all match
the key. The lookup tables are written over a 33-bit register ring on its own
clock, ``ring_clk``. There is no backpressure on either side.

This document gives everything that can be seen at the ports of ``pcl_top``
and of the field-lookup partition ``pcl_field``, the table formats and the
outcome wherever two requests meet. The clocking, the pipeline and the
floorplan are in the plan.

The number of rules per classifier is ``RULES`` (768 in this design; it
is set once in ``rtl/pcl_config.vh``). ``RULE_BITS`` is ``$clog2(RULES)``.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 943 ps in functional mode (833 ps in release 2.0)
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 4.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin
   * - ``key_valid``
     - in
     - 1
     - A key is on ``key_data`` and ``key_tag`` in this cycle
   * - ``key_data``
     - in
     - 256
     - Eight 32-bit fields, field *i* in bits 32\ *i*\ +31 to 32\ *i*
   * - ``key_tag``
     - in
     - 16
     - Returned unchanged with the key's result
   * - ``key_parity``
     - in
     - 8
     - Even parity of each field, bit *i* for field *i* (from release 1.1)
   * - ``result_valid``
     - out
     - 1
     - A result is on the other ``result_*`` ports in this cycle
   * - ``result_hit``
     - out
     - 1
     - At least one rule matches every field
   * - ``result_error``
     - out
     - 1
     - An uncorrectable node error was met in some field, or some field
       failed its parity check (from release 1.1)
   * - ``result_rule``
     - out
     - ``RULE_BITS``
     - Lowest matching rule
   * - ``result_tag``
     - out
     - 16
     - The key's tag
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - Ring words from the host, ``ring_clk`` domain
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - Ring words back to the host, ``ring_clk`` domain
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 1 in scan shift, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains 0 to 7 and 10 to 14 in the ``clk`` domain, chains 8, 9
       and 15 in the ``ring_clk`` domain

Every input is sampled and every output launched on the rising edge of its
clock. The key, result and ring ports are registered inside the top, so a
port sees exactly one register between it and any logic.


Lookup
------

Key and result timing
~~~~~~~~~~~~~~~~~~~~~

A key presented with ``key_valid`` at 1 in cycle *n* gives its result with
``result_valid`` at 1 in cycle *n* + 23. Every key gives exactly one result,
in order, except the keys lost to a core reset (see `Resets`_). While
``result_valid`` is 0, ``result_hit``, ``result_error``, ``result_rule`` and
``result_tag`` are all 0. ``key_data``, ``key_tag`` and ``key_parity`` are
ignored in a cycle with ``key_valid`` at 0.

The result of a key is defined from the eight per-field rule vectors
(`Per-field lookup`_) as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 16 20

   * - Condition
     - ``result_hit``
     - ``result_error``
     - ``result_rule``
     - ``result_tag``
   * - Some field fails its parity check (from release 1.1), or met an
       uncorrectable node error
     - 0
     - 1
     - 0
     - ``key_tag``
   * - No error, the AND of the eight vectors is non-zero
     - 1
     - 0
     - index of its lowest set bit
     - ``key_tag``
   * - No error, the AND is zero
     - 0
     - 0
     - 0
     - ``key_tag``

Rule *r* matches a key when bit *r* of every field's vector is 1.

Key parity
~~~~~~~~~~

From release 1.1 the parser protects each field with even parity. Field *i*
is good when the XOR of ``key_data[32i+31:32i]`` and ``key_parity[i]`` is 0.
For example, a field of ``32'h0000_0001`` needs ``key_parity[i]`` at 1, and
a field of ``32'h0000_0003`` needs it at 0.

A key with one or more bad fields still gives exactly one result, 23 cycles
later and in order, with ``result_valid`` 1, ``result_hit`` 0,
``result_error`` 1, ``result_rule`` 0 and the key's tag. This is the result
of a key that met an uncorrectable node error, and a key with both a bad
field and a node error gives the same result. Its fields are still looked up
in the partitions, so the keys before and after it, the ring and the table
writes see no difference. Every result of a key whose fields are all good is
as in release 1.0.

The parity check is part of the key pipeline, so a core reset clears it with
the rest, and the first key after a reset is checked like any other. Release
1.0 has no ``key_parity`` port and gives every key the result of its lookup.

Per-field lookup
~~~~~~~~~~~~~~~~

Partition *i* looks up field *i* (``f = key_data[32i+31:32i]``) in a
tree-bitmap trie of stride 4 and returns a ``RULES``-bit vector. It holds
these memories, which the host writes over the ring.

.. list-table::
   :header-rows: 1
   :widths: 12 22 20 46

   * - Code
     - Memory
     - Words
     - Contents
   * - 0
     - root table
     - 256 x 32
     - Indexed by ``f[31:24]``
   * - 1 to 6
     - node level 1 to 6
     - 256 x 64
     - Tree-bitmap nodes with SEC-DED check bits
   * - 7
     - result array
     - 256 x 32
     - Labels of the matched prefixes
   * - 8 + *j*
     - rule SRAM *j*
     - 256 x 128
     - Rules 128\ *j* to 128\ *j*\ +127 of each rule vector,
       *j* < ``RULES``/128

Root entry (32 bits):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - ``child``
     - Address of the level-1 node
   * - 8
     - ``has_child``
     - A level-1 node exists for this top byte
   * - 16:9
     - ``result``
     - Result array address of the longest prefix of length 0 to 7
   * - 17
     - ``has_result``
     - Such a prefix exists
   * - 31:18
     - reserved
     - Written as 0, ignored

Prefixes of length 0 to 7 are stored by expansion: a prefix of length *l*
is copied into each of the 2\ :sup:`8-l` root entries that it covers, and a
longer prefix overrides a shorter one in the entries that they share. A /0
prefix therefore sets ``has_result`` in all 256 entries.

Node word payload (57 bits, bits 56:0 of the stored word):

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 14:0
     - ``internal``
     - Internal bitmap. Bit (2\ :sup:`l` - 1 + *v*) stands for the prefix
       of relative length *l* (0 to 3) whose *l* bits are *v*
   * - 30:15
     - ``external``
     - External bitmap, one bit per value of the node's nibble. At levels 1
       to 5 a set bit means that a child node exists. At level 6 it means
       that the /32 prefix ending in that nibble exists
   * - 38:31
     - ``child_base``
     - Address of the first child in the next level
   * - 46:39
     - ``result_base``
     - Result array address of the node's first prefix
   * - 56:47
     - reserved
     - Written as 0, ignored

Level *k* (1 to 6) holds prefixes of length 4\ *k*\ +4 to 4\ *k*\ +7 and
uses the nibble ``n = f[27-4k:24-4k]`` (level 1: ``f[23:20]``, level 6:
``f[3:0]``). The children of a node are stored at consecutive addresses
from ``child_base`` in the order of their nibble values, and its results at
consecutive addresses from ``result_base``: first the internal prefixes in
bit order, then, at level 6, the /32 prefixes in nibble order. All address
arithmetic is modulo 256.

Result entry (32 bits): bits 7:0 are the rule vector address, bits 31:8 are
reserved (written as 0, ignored).

Rule vector: bit *b* of word *a* of rule SRAM *j* is bit 128\ *j*\ +\ *b*
of the vector at address *a*.

The lookup of one field, in which ``popcount(x[m-1:0])`` is 0 for m = 0:

.. code-block:: text

   r = ROOT[f[31:24]]
   found = r.has_result;  best = r.result
   active = r.has_child;  addr = r.child;  error = 0
   for k in 1..6:
       if not active: break
       (p, bad) = secded_decode(NODE_k[addr])
       if bad: error = 1; break
       n = f[27-4k:24-4k]
       for l in 3, 2, 1, 0:
           i = 2^l - 1 + (n >> (4-l))
           if p.internal[i]:
               found = 1; best = p.result_base + popcount(p.internal[i-1:0])
               break
       if k == 6:
           if p.external[n]:
               found = 1
               best = p.result_base + popcount(p.internal) + popcount(p.external[n-1:0])
       elif p.external[n]:
           addr = p.child_base + popcount(p.external[n-1:0])
       else:
           active = 0
   if error:   vector = 0, match_error = 1
   elif found: vector = RULE[RESULT[best].label]
   else:       vector = 0

A field that matches no prefix, a /0 prefix included, gives an all-zero
vector, so the key misses. An uncorrectable error at any level ends the walk
at that level and gives ``result_error``. A single-bit error is corrected and
is not reported.

SEC-DED code
~~~~~~~~~~~~

A node is stored as 64 bits: payload bits 56:0 in bits 56:0 and check bits
6:0 in bits 63:57. The code is a Hsiao code. Each of the 64 stored bits has a
7-bit column: check bit *c* has column 2\ :sup:`c`, and payload bit *d* has
the *d*-th value (from 0) in ascending order of the 7-bit values with an odd
number of ones, at least three. Check bit *c* is the XOR of the payload bits
whose column has bit *c* set. On a read, the syndrome is the XOR of the
columns of all stored bits that are 1. A zero syndrome is a clean word. A
syndrome with an odd number of ones names exactly one stored bit, which is
inverted. A non-zero syndrome with an even number of ones is uncorrectable.
Every double-bit error is detected.

For example, payload bit 0 has column 7 (``0000111``), bit 1 column 11, bit 2
column 13 and bit 56 column 127.


Table writes over the ring
--------------------------

The ring
~~~~~~~~

A ring word is ``valid`` and 32 bits of ``data``. ``data`` carries no meaning
in a cycle with ``valid`` at 0. The ring runs from
``ring_in`` through partitions 0, 1, 2, 3, 7, 6, 5 and 4 to ``ring_out``,
one register stage at the top's entry, two in each partition and one at
the top's exit, so a word leaves ``ring_out`` 18 ``ring_clk`` cycles after
it was sampled at ``ring_in``. Every word comes back, unchanged apart from
the taken bit of a header.

Command format
~~~~~~~~~~~~~~

A command is a header word followed by one to four data words, all on
consecutive ``ring_clk`` cycles with ``valid`` at 1. The first valid word
after a cycle with ``valid`` at 0, or after the last word of a command, is a
header. A command cut by a cycle with ``valid`` at 0 is ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``taken``
     - Sent as 0. Set to 1 by the partition that takes the command
   * - 30:28
     - ``partition``
     - Target partition, 0 to 7
   * - 27:24
     - ``memory``
     - Memory code (table in `Per-field lookup`_)
   * - 23:16
     - ``address``
     - Word address
   * - 15:14
     - ``length``
     - Number of data words minus 1
   * - 13:0
     - reserved
     - Sent as 0, passed on unchanged

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Memory
     - Data words
     - Data
   * - root, result
     - 1
     - The 32-bit entry
   * - node level
     - 2
     - Word 0 is payload bits 31:0, word 1 bits 24:0 are payload bits
       56:32, word 1 bits 31:25 are ignored
   * - node level
     - 4
     - As above, then words 2 and 3 are an error-injection mask (bits 31:0
       and 63:32) that is XORed into the encoded 64-bit word before it is
       written. The mask applies to this write alone
   * - rule SRAM
     - 4
     - Word *w* holds bits 32\ *w*\ +31 to 32\ *w* of the 128-bit word

A command with another length, or with a memory code of 8 + ``RULES``/128
or more, is illegal. It passes on untaken and is ignored. Its length field
still frames it, so the word after its last data word is a header.

Taking a command
~~~~~~~~~~~~~~~~

Partition *p* takes a legal command whose header names *p* and whose taken
bit is 0, unless it is busy or ``ring_hold`` is 1 (during a core reset). A
taken command leaves the partition with the taken bit at 1. A refused one
leaves with the taken bit at 0, and the host must resend it.

A partition holds one command. It is busy from the cycle in which it takes a
command until the command's SRAM write has been done in the ``clk`` domain and
the handshake between the two clocks has returned to idle. The write is done
in the first ``clk`` cycle in which no key is in the pipeline stage that reads
the target memory. With no key in the way, the request reaches the core two
ring cycles after the last data word, the write follows within a ring cycle,
and the handshake is idle again about seven ring cycles later. A command whose
header follows the previous header to the same partition by 16 ``ring_clk``
cycles or more is therefore taken when no keys hold the write back. Under
back-to-back keys the write waits for an idle cycle of that stage, and the
partition stays busy.

Host rules
~~~~~~~~~~

1. At most one command per partition is outstanding. The host sends the next
   command to a partition only after the previous one came back taken. A
   command sent sooner is still legal: it is taken or refused as `Taking a
   command`_ gives. A refused command is resent before any later command to
   the same partition. Otherwise a refused write B that is resent after a later write
   C to the same partition lands after C.
2. A node that others point to is written before the pointer to it (child
   before parent, result entry and rule vector before the node or root
   entry that uses them).
3. After a ring reset the host resends the last taken command of every
   partition, because a ring reset can drop a held command before it is
   written. Writes are idempotent, so a repeat does no harm.
4. Commands are sent whole. The host waits for a command to come back before
   it assumes anything about it.

Writes and lookups on one memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each memory has one port, shared by the lookups and the writes. A write uses
a cycle in which the lookup stage that reads that memory has no key, so a
lookup never waits and never sees a partly written word. The write cycle is
the ``clk`` edge at which the SRAM samples the write. A lookup that reads the
memory at a later edge sees the new word, and one that reads it at an earlier
edge sees the old word.

A key in flight reads its memories at edges 2 (root) to 17 (rule SRAMs)
after it entered the partition, so an update that lands while it is in
flight can show it the new word in one memory and the old word in another.
With host rule 2 every such mix walks only to written words. For example,
when a new child node at level 3 and then the pointer to it in its level-2
parent are written, a key that reads the new parent also reads the new
child, because the child was written first.

Two writes never meet: a partition holds one command, and the eight
partitions have their own memories.


Resets
------

Both resets are active low and asynchronous at the pins, and both clocks
must run while either reset is low. Every register has a synchronous reset
or none, so a reset acts on the clock edges after it has been synchronized.
SRAM contents survive both resets.

Times after a reset pin changes are counted in edges of the port's clock: an
access "from the *n*\ th cycle after" a pin rises is one sampled at the
*n*\ th rising edge of that clock after the pin rose, or later.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Reset
     - Minimum low time
     - Clears
     - Keeps
   * - ``rst_n``
     - 16 ``ring_clk`` cycles (64 ns, 68 ``clk`` cycles at 943 ps, 77 at
       833 ps)
     - Key pipeline, result outputs, write schedulers, the ``clk`` side of
       the ring handshake
     - Ring words in flight, commands held in the partitions
   * - ``ring_rst_n``
     - 3 ``ring_clk`` cycles (12 ns, 13 ``clk`` cycles at 943 ps, 15 at
       833 ps)
     - Ring registers and words in flight, the ``ring_clk`` side of the
       handshake
     - Key pipeline, the address and data of a held command

Between two core resets ``rst_n`` stays high for at least 8 ``ring_clk``
cycles (32 ns). After a shorter high time the keys sent since the rise may
give no result, and ring commands sent before the 12th ``ring_clk`` cycle
after the second rise may be taken or refused. At power-up both pins are
low from the start, each for at least its minimum, and they may rise in
either order.

Core reset
~~~~~~~~~~

A falling ``rst_n`` first stops the ring. It is synchronized into
``ring_clk`` and raises ``ring_hold`` to every partition, which then takes
no new command. After ``ring_hold`` has been 1 for 8 ``ring_clk`` cycles,
which covers the partitions' input register and the longest command, the
request is passed to ``clk`` and the core enters reset. Release runs the
other way: the core leaves reset first and ``ring_hold`` falls once that has
been seen in ``ring_clk``. In operation ``rst_n`` may be low for as little
as two ``ring_clk`` cycles. A reset shorter than the minimum acts as one of
the minimum length, so the windows below, and the high time of ``rst_n``
under Resets, count from a rise 64 ns after the fall. The minimum is needed
at power-up.

Seen from the ports:

* Every key sent up to 20 ns after ``rst_n`` falls gives its result. The core
  enters reset between 44 and 56 ns after the fall, so a key sent later may
  give no result. Every result that does appear is correct and exactly 23
  cycles after its key. A key sent while the core is in reset gives none.
* ``result_valid`` is 0 from the core reset until the first result of a key
  sent after it.
* A key with ``key_valid`` at 1 from the 20th ``clk`` cycle after ``rst_n``
  rises gives its result.
* A command that was held when the core reset came is written after the
  core leaves reset. One that was being written may be written twice.
* Ring commands sent while ``ring_hold`` is 1 are refused. They are taken
  again from the 12th ``ring_clk`` cycle after ``rst_n`` rises.

Ring reset
~~~~~~~~~~

A ring reset clears the ring registers, so words on the ring are lost, and
the ``ring_clk`` side of every handshake. It does not touch the core, and
keys flow through it. A command that a partition had taken but not yet
written is either written exactly as sent or not at all, so the host resends
it (host rule 3). The held address and data are not reset, and a partition
does not take a new command until its ``clk`` side has seen the old request
end, which happens within the minimum reset length.

Words on the ring when ``ring_rst_n`` falls (those sent up to 19 cycles
before the fall) and words sent while it is low may be lost, so the host sends
nothing while it is low or before the 6th ``ring_clk`` cycle after it rises.
Ring words sent from the 6th ``ring_clk`` cycle after ``ring_rst_n`` rises are
carried and taken normally. The host then treats every command that had not
come back whole as lost, and resends it together with the last taken command
of each partition. A lost command may already
have been written, so a lookup of its address can see the older word again
for the short time between the resend of the last taken command and the
resend of the lost one.

At power-up ``ring_out_valid`` may be 1, with unknown data, until the first
``ring_clk`` edge after ``ring_rst_n`` rises.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Each reset does what it does alone. Held commands may be lost to the ring
reset, and the host resends them after both resets have ended.


Scan and test
-------------

``scan_en`` and ``test_mode`` are 1 in scan shift and 0 in functional
mode. In shift both clock ports carry the 100 MHz shift clock. While
``test_mode`` is 1 no SRAM is read or written, so the tables survive a scan
test. To leave a scan test, both resets are held low for their minimum
lengths before ``test_mode`` falls, and are then released as at power-up.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Contents
   * - 0 to 7
     - ``clk``
     - 1,439
     - partition *i*'s ``clk`` chain
   * - 8
     - ``ring_clk``
     - 888
     - the ``ring_clk`` chains of partitions 0, 1, 2 and 3, in that order
   * - 9
     - ``ring_clk``
     - 888
     - the ``ring_clk`` chains of partitions 7, 6, 5 and 4, in that order
   * - 10 to 14
     - ``clk``
     - 1,072 or 1,073 (from release 1.1, 1,080 on chain 10 and 1,092 on
       chain 11, and 1,078 on each in release 2.0)
     - the top's ``clk`` registers, from west to east, and in release 1.1
       the key parity registers on chain 10 and the parity flag line on
       chain 11, in the order of the scan report (release 2.0 stitches all
       5,390 afresh)
   * - 15
     - ``ring_clk``
     - 85
     - the top's ``ring_clk`` registers

A pattern takes 1,439 shift cycles, the length of the longest chain. Scan
flops in ASAP7 have an inverting output, and every chain ends with an
inverter where it holds an odd number of them, so each chain passes its
input to ``scan_out`` unchanged. A flop at an even position from
``scan_in`` (counting from 0) holds the complement of the bit that entered.
The top's scan insertion report lists the order of chains 10 to 15. Chains
0 to 9 follow the partition's own report, which is the same for all eight
copies and is repeated in ring order on chains 8 and 9.

Capture runs with ``scan_en`` at 0 and ``test_mode`` at 1, so that the SRAMs
stay off and keep the tables. Their read data then holds its last value,
which a pattern generator must treat as unknown. Capture pulses come at the
shift rate. The captured paths are the functional ones, which are timed at
943 ps in functional mode (833 ps in release 2.0), and only the SRAM enables
and the write schedulers, which then make no write, see ``test_mode`` at 1.
The ``clk`` and ``ring_clk`` domains are asynchronous to each other, so each
capture pulses one of the two clocks, or else masks the first stages of the
synchronizers between them.


Partition ports
---------------

``pcl_field`` is hardened once and placed eight times. Every functional
input goes straight to a register and every output comes straight from one,
so the partition adds one cycle at each boundary. A field sampled at ``clk`` edge
*e* gives its vector at edge *e* + 17.

This section says what is seen at each port of the partition, fully enough
to test it at its own ports. The top drives these ports as the rest of this
document describes; a bench of the partition alone may drive them in any way
that this section allows. The partition's behaviour is stated as the
released RTL has it (release 1.0, unchanged in releases 1.1, 1.2 and 2.0).

.. list-table::
   :header-rows: 1
   :widths: 25 8 10 57

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``ring_clk``
     - in
     - 1
     - Clocks
   * - ``rst_n``
     - in
     - 1
     - Core reset from the top's reset controller, registered, synchronous
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset from the top, registered, synchronous
   * - ``part_id``
     - in
     - 3
     - Partition number, tied at the top
   * - ``ring_hold``
     - in
     - 1
     - ``ring_clk`` domain. No command is taken while it is 1
   * - ``field_valid``, ``field_data``
     - in
     - 1, 32
     - The field of one key
   * - ``match_vector``
     - out
     - ``RULES``
     - Rule vector of the longest match, 0 when there is no key
   * - ``match_error``
     - out
     - 1
     - Uncorrectable node error in this lookup
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - Ring words from the previous hop
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - Ring words to the next hop
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - Chain 0 in ``clk``, chain 1 in ``ring_clk``

Every input is sampled and every output launched on the rising edge of its
clock: ``rst_n``, ``field_valid`` and ``field_data`` on ``clk``;
``ring_rst_n``, ``ring_hold``, ``part_id``, ``ring_in_valid`` and
``ring_in_data`` on ``ring_clk``. Below, "sampled at edge *t*" is the value
that the input holds at rising edge *t* of its clock, and an output "after
edge *t*" is the value that it takes at edge *t* and holds until the next.
``ring_clk`` runs at 4.0 ns and ``clk`` at 943 ps (833 ps in release 2.0),
asynchronous to each other. The busy window and the three-cycle figure
below rely on three ``clk`` periods fitting in one ``ring_clk`` period.

``scan_en`` and ``test_mode`` are 0 in functional mode. ``test_mode`` is
not registered: it turns off every SRAM read and write, so while it is 1 no
key reads a table and a held command stays unwritten, which keeps the
partition busy. ``scan_en`` and ``scan_in`` serve only the scan chains of
the layout, and in the RTL ``scan_out`` is 0.

Lookups at the partition
~~~~~~~~~~~~~~~~~~~~~~~~

The partition takes one field per ``clk`` cycle, with no backpressure. A
field is a key when ``field_valid`` is sampled at 1; ``field_data`` is
ignored otherwise. The rule below gives both outputs after every ``clk``
edge once the partition has been reset, in reset and out of it, with and
without keys.

After edge *t*, ``match_vector`` and ``match_error`` are the lookup of the
field sampled at edge *t* - 17 when all of these hold:

* ``field_valid`` was sampled at 1 at edge *t* - 17, and
* ``rst_n`` was sampled at 1 at every edge from *t* - 18 to *t* - 1.

The lookup is the walk of `Per-field lookup`_ on the memories as they are
when the key reads them (below): ``match_vector`` is the rule vector of the
longest matching prefix and ``match_error`` is 0; with an uncorrectable node
error on the walk, ``match_vector`` is 0 and ``match_error`` is 1; with no
matching prefix both are 0. In every other case both outputs are 0 after
edge *t*. So:

* The outputs are 0 after every edge that follows an edge at which
  ``rst_n`` was sampled at 0, that is, in reset from the second edge of a
  core reset on.
* Every key in flight when a core reset is sampled is lost: a key sampled at
  edge *e* gives no vector when ``rst_n`` is sampled at 0 at any edge from
  *e* - 1 to *e* + 16.
* After a core reset whose last edge sampled at 0 is *L*, a key sampled at
  *L* + 1 is lost, and a key sampled at *L* + 2 or later gives its vector 17
  edges later. The outputs stay 0 until then.
* In a cycle without a key, and in every cycle whose key gave no vector, the
  outputs are 0 whatever ``field_data`` held.

A key sampled at edge *e* reads the root table at edge *e* + 1, node level
*k* at edge *e* + 2\ *k*, the result array at edge *e* + 15 and the rule
SRAMs at edge *e* + 16, each only where its walk reaches that memory. A key
reads the word that the memory holds at that edge: a write at an earlier
edge is seen, one at the same or a later edge is not (`Writes and lookups on
one memory`_).

A memory word that has never been written since power-up holds an unknown
value, and a key that reads one gives an unknown vector.

Ring ports
~~~~~~~~~~

Each ring word passes two registers. A word sampled at ``ring_clk`` edge *r*
leaves after edge *r* + 1, with the same ``valid`` and ``data`` except the
taken bit of a header that the partition takes, which leaves at 1. After
edge *t*, ``ring_out_valid`` is 0 when ``ring_rst_n`` was sampled at 0 at
edge *t* - 1 or *t* - 2, and is otherwise ``ring_in_valid`` sampled at edge
*t* - 1. ``ring_out_data`` carries no meaning while ``ring_out_valid`` is 0.

The partition follows the framing of all traffic as `Command format`_ gives
it, from the words sampled at ``ring_in``: after a word with ``valid`` at 0
or after a ring reset, the next valid word is a header, and a header's length
field (one less than the number of data words) says how many follow, whether
the command is legal, addressed here or taken already. A header is forwarded with its taken bit
set exactly when all of these hold for the header and the values sampled
with it at the same edge:

* its taken bit is 0 and its partition field equals ``part_id``;
* the command is legal (`Command format`_: memory code below
  8 + ``RULES``/128 and a length that the memory allows);
* ``ring_hold`` is 0;
* the partition is not busy.

Every other header leaves untaken, and every data word leaves unchanged. A
taken command raises its request at the second ``ring_clk`` edge after its
last data word is sampled, and is then written. A taken command cut short by
a word with ``valid`` at 0, or met by a ring reset sampled before its request
rises, is not written, although its header has already left taken. The
partition is then free for the next header.

Busy. The partition is busy from the edge after it samples a header that it
takes until its ``ring_clk`` side has seen the acknowledge of the write fall
(see `Taking a command`_). With the core out of reset and no key holding the
write back, a taken header whose length field is *n* keeps the partition busy
for the headers sampled up to *n* + 7 edges after it, and a header sampled
*n* + 8 edges after it or later is not refused as busy. (A node command with
its mask, *n* = 3, frees the partition for a header 11 edges after it.) While
keys hold the write back, or the core is in reset, the partition stays busy.

The write. The request passes a two-flop synchronizer into ``clk``. The
scheduler sees the request from the third ``clk`` edge after the request
rises (the fourth where the first synchronizer flop resolves late), and
writes the command at the first ``clk`` edge at which it sees the request,
has not yet acknowledged it, the core is not in reset (``rst_n`` sampled at
1 at the edge before) and the stage that reads the target memory
holds no key: at edge *w* that is a key sampled at edge *w* - 1 (root
table), *w* - 2\ *k* (node level *k*), *w* - 15 (result array) or *w* - 16
(rule SRAMs) that no core reset has cleared before edge *w*, whether or not
its walk reaches that memory. It then raises the acknowledge, which passes a
two-flop synchronizer back into ``ring_clk``. The partition drops the
request one edge after it sees the acknowledge, the scheduler drops the
acknowledge one ``clk`` edge after it sees the request low, and the
partition is free again once it sees the acknowledge low. Data words beyond
the ones that the command's length carries are ignored, as the command
format says.

Resets at the partition
~~~~~~~~~~~~~~~~~~~~~~~

Both resets are synchronous at the partition's ports, active low and
registered once inside, so a reset sampled at an edge acts from the next
edge of its clock. Both clocks run while either reset is low. SRAM contents
survive both resets. The top's reset controller delivers each reset for at
least the minimum below.

.. list-table::
   :header-rows: 1
   :widths: 16 26 29 29

   * - Reset
     - Minimum low time at the partition
     - Clears
     - Keeps
   * - ``rst_n``
     - 3 ``ring_clk`` cycles (12 ns, 13 ``clk`` cycles at 943 ps, 15 at
       833 ps), or one ``clk`` cycle while no command is held
     - Keys in flight, both outputs, the scheduler and the acknowledge
     - Ring words, framing, the held command and its request
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles (8 ns)
     - Ring words in flight, ``ring_out_valid``, framing, a command being
       taken, the request
     - Keys in flight and both match outputs, the held command's memory
       code, address and data

Core reset alone. The match outputs follow the rule of `Lookups at the
partition`_, for a core reset of any length. The minimum length protects
the handshake of a command in transfer, whose acknowledge the ring side must
see fall: while the partition holds no command (it is not busy, and no header
has been taken since it became free), a core reset as short as one ``clk``
edge clears the key
pipeline and both outputs exactly as that rule gives. No table write is done while the core is in reset, that is at
any ``clk`` edge that follows an edge at which ``rst_n`` was sampled at 0. The
ring side goes on as before: words pass and are taken as usual. A command
held when the core reset came, or taken during it (``ring_hold`` at 0), is
written after the reset ends, at the first edge at which no key reads its
memory. One that was written and whose acknowledge the reset cleared is
written a second time, with the same word, if the core still sees its
request when the reset ends.

Ring reset alone. Words sampled at ``ring_in`` while the reset is low, and
those on their way out when it was sampled, are lost (the ``ring_out_valid``
rule above). The first word that is carried is one sampled at the second
``ring_clk`` edge after the last edge that sampled ``ring_rst_n`` at 0; it
is framed as a header. A held command whose request the reset drops is
written whole, if the core saw the request and found its memory free before
it saw the request fall, or else not at all; the core sees the request fall
within three ``clk`` cycles, before the partition can take a new command.
Keys flow through a ring reset unchanged.

Both resets together. Each does what it does alone. A held command that
has not been written when the core reset is sampled, and whose request the
ring reset drops while ``rst_n`` is still sampled at 0 at the first ``clk``
edge after the request falls, is never written: the core can't write during
its reset and no longer sees the request after it. (The request falls at the
``ring_clk`` edge that follows the first edge that samples ``ring_rst_n`` at
0.) A lookup of its address then reads the word that was there before.

Power-up. Every register starts unknown, and the memories hold unknown
words. Both resets are low from power-up, each for at least its minimum,
and ``rst_n`` rises at least one ``ring_clk`` cycle after ``ring_rst_n`` has
been low for its minimum, so that the ring reset has dropped any request of
the unknown state before the core can write. The rules of this section then
hold from the second ``clk`` edge of the core reset and the third
``ring_clk`` edge of the ring reset.
