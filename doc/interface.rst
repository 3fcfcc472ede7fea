.. ----------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering of Insolation-AMO
.. ----------------------------------------------------------------------

========================
Insolation-AMO Interface
========================

-----------------
1  Interfaces
-----------------

Insolation-AMO (top module ``amo``) accepts commutative updates and local
reads from the L2 slice pipeline, exchanges partial lines, home lines and
probes with the coherence agent, and is configured over APB. The interfaces
and their edges are listed below. The port delays budgeted for each
interface are given in the Insolation-AMO Specification, section 9.

=========================  ======  ==================  ============
Interface                  Edge    Prefix              Clock
=========================  ======  ==================  ============
L2 slice pipeline          south   ``south_``          ``core_clk``
Coherence agent            north   ``north_``          ``core_clk``
Configuration (APB3)       east    ``apb_``            ``apb_pclk``
Test                       east    ``scan_``,          both
                                   ``test_mode``
=========================  ======  ==================  ============

The block comes in two speed grades with the same ports, pins and outline,
listed below. The 1.0 GHz grade carries the late change of section 8.1.
Every port of the 1.0 GHz grade behaves cycle for cycle as the 850 MHz
grade with that change: latencies, wait states, the update interval and the
order of messages are the same, and only the period of ``core_clk`` differs.
The port delays outside the block are the same in picoseconds in both
grades.

==============  ===================  ============  ===========================
Grade           Sign-off level       ``core_clk``  Poisoned words
==============  ===================  ============  ===========================
850 MHz         ``amo``              1.176 ns      in the ECO database only
1.0 GHz         ``amo_fast``         1.0 ns        yes
1.0 GHz         ``amo_fast_metal``   1.0 ns        yes
850 MHz         ``amo_compact``      1.176 ns      yes
==============  ===================  ============  ===========================

``amo_fast_metal`` is a metal-only revision of the 1.0 GHz grade. It adds
bit 4 of ``ERR_STICKY`` (section 8.3) and reads revision 0x02 in ``ID``.
Every other port and register behaves as in ``amo_fast``. ``amo_compact``
is the compact derivative, a block of a smaller outline for another chip.
Its registers and ports behave as those of ``amo_fast_metal``, cycle for
cycle, at the 850 MHz period.

------------
2  Ports
------------

A transfer on a valid and ready pair takes place at a rising edge at which
both are high. Ports without a ready output take a transfer at each rising
edge at which their valid input is high.

2.1  Clocks, resets and test ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock, reset and test ports are listed below.

================  ===  =====  ============  ==========================================
Port              Dir  Width  Clock         Meaning
================  ===  =====  ============  ==========================================
``core_clk``      in   1      ``core_clk``  core clock, 850 MHz or 1.0 GHz by grade,
                                            100 MHz in scan shift
``core_rst_n``    in   1      async         core reset, active low
``apb_pclk``      in   1      ``apb_pclk``  APB clock, 200 MHz, asynchronous to
                                            ``core_clk``, 100 MHz in scan shift
``apb_presetn``   in   1      async         APB reset, active low
``test_mode``     in   1      static        1 in scan, bypasses both reset
                                            synchronisers
``scan_en``       in   1      static        1 during scan shift
``scan_in``       in   9      see meaning   chain inputs, chains 0 to 7 on
                                            ``core_clk``, chain 8 on ``apb_pclk``
``scan_out``      out  9      see meaning   chain outputs, low in the RTL and
                                            connected when the chains are stitched
================  ===  =====  ============  ==========================================

2.2  South ports
~~~~~~~~~~~~~~~~

The south ports, all on ``core_clk``, are listed below.

======================  ===  =====  ==========================================
Port                    Dir  Width  Meaning
======================  ===  =====  ==========================================
``south_req_valid``     in   1      request valid
``south_req_ready``     out  1      registered ready
``south_req_read``      in   1      1 for a local read, 0 for an update
``south_req_addr``      in   48     byte address
``south_req_operand``   in   64     update operand, ignored for a read
``south_req_op``        in   4      operator (section 3.2), ignored for a read
``south_req_tag``       in   4      read tag, returned with the response,
                                    ignored for an update
``south_rsp_valid``     out  1      read response, one cycle, no back-pressure
``south_rsp_tag``       out  4      tag of the read
``south_rsp_line``      out  512    merged line
``south_rsp_poison``    out  8      poison bit of each word (section 8.1)
``south_link_up``       out  1      same value as ``north_link_up``
======================  ===  =====  ==========================================

2.3  North ports
~~~~~~~~~~~~~~~~

The north ports, all on ``core_clk``, are listed below.

========================  ===  =====  ==========================================
Port                      Dir  Width  Meaning
========================  ===  =====  ==========================================
``north_link_up``         out  1      high while the block can exchange
                                      messages (section 4.5)
``north_msg_valid``       out  1      one message in each cycle that it is
                                      high, credit based, no ready
``north_msg_type``        out  2      message type (section 4.5)
``north_msg_addr``        out  42     line address
``north_msg_op``          out  4      operator of the partial line
``north_msg_snap``        out  1      snapshot index of a READ_HOME
``north_msg_line``        out  512    partial line
``north_msg_poison``      out  8      poison bit of each word (section 8.1)
``north_credit``          in   1      one credit returned in each cycle that it
                                      is high
``north_home_valid``      in   1      home line, one cycle, no back-pressure
``north_home_snap``       in   1      snapshot index that the home line answers
``north_home_included``   in   1      1 when the home line already includes
                                      this block's partial line (section 6.7)
``north_home_line``       in   512    reduced home line
``north_probe_valid``     in   1      probe valid
``north_probe_ready``     out  1      registered ready
``north_probe_addr``      in   42     line address of the probe
========================  ===  =====  ==========================================

2.4  APB ports
~~~~~~~~~~~~~~

The APB3 slave ports, all on ``apb_pclk``, are listed below. The slave has
no protection or strobe inputs.

==================  ===  =====  ==========================================
Port                Dir  Width  Meaning
==================  ===  =====  ==========================================
``apb_paddr``       in   12     byte address
``apb_psel``        in   1      select
``apb_penable``     in   1      access phase
``apb_pwrite``      in   1      1 for a write
``apb_pwdata``      in   32     write data
``apb_prdata``      out  32     read data, 0 on an error
``apb_pready``      out  1      transfer done, low while the APB logic is
                                in reset
``apb_pslverr``     out  1      access failed and had no effect
==================  ===  =====  ==========================================

--------------------------------
3  Addresses and operators
--------------------------------

3.1  Address fields
~~~~~~~~~~~~~~~~~~~

A line holds 64 bytes in eight 64-bit words. The fields of the byte address
are given below for 256 sets. The half derivative has 128 sets, and its
fields are given after this table.

==============  ==================  ==========================================
Field           Bits                Use
==============  ==================  ==========================================
Line address    ``addr[47:6]``      42 bits, used on the north ports
Tag             ``addr[47:14]``     34 bits
Set index       ``addr[13:6]``      256 sets of two ways
Word            ``addr[5:3]``       word within the line
Half            ``addr[2]``         0 for bits 31:0, 1 for bits 63:32, used
                                    by 32-bit operators only
Unused          ``addr[1:0]``       ignored
==============  ==================  ==========================================

Word w of a line occupies line bits 64w+63 to 64w, and poison bit w belongs
to word w.

The table below gives, for each database, the set and tag fields, the
length of the tag initialisation after a core reset (section 9.1) and the
value that ``ID`` reads (section 7).

===================  =====  ===============  ===============  ==============  ===========
Database             Sets   Set index        Tag              Initialisation  ``ID``
===================  =====  ===============  ===============  ==============  ===========
``amo``              256    ``addr[13:6]``   ``addr[47:14]``  256 edges       0x414D_4F01
``amo-eco``          256    ``addr[13:6]``   ``addr[47:14]``  256 edges       0x414D_4F01
``amo_fast``         256    ``addr[13:6]``   ``addr[47:14]``  256 edges       0x414D_4F01
``amo_fast_metal``   256    ``addr[13:6]``   ``addr[47:14]``  256 edges       0x414D_4F02
``amo_compact``      256    ``addr[13:6]``   ``addr[47:14]``  256 edges       0x414D_4F02
``amo_half``         128    ``addr[12:6]``   ``addr[47:13]``  128 edges       0x414D_4F12
===================  =====  ===============  ===============  ==============  ===========

In ``amo_half`` two lines that differ only in ``addr[13]`` fall in one set
and differ in the lowest tag bit, so they compete for the set's two ways.
Nothing else seen at the ports changes: the line address keeps 42 bits on
the north ports, and every rule of sections 4 to 9 holds with 128 in place
of 256 where the initialisation length appears.

3.2  Operators
~~~~~~~~~~~~~~

The operator code ``op[3:0]`` holds the width in ``op[3]`` (0 for 64-bit,
1 for 32-bit) and the kind in ``op[2:0]``. Each kind and its identity are
given below.

====  ==============  =========================  ==================
Kind  Operation       64-bit identity            32-bit identity
====  ==============  =========================  ==================
0     add, wrapping   0x0000_0000_0000_0000      0x0000_0000
1     AND             0xFFFF_FFFF_FFFF_FFFF      0xFFFF_FFFF
2     OR              0x0000_0000_0000_0000      0x0000_0000
3     XOR             0x0000_0000_0000_0000      0x0000_0000
4     signed min      0x7FFF_FFFF_FFFF_FFFF      0x7FFF_FFFF
5     signed max      0x8000_0000_0000_0000      0x8000_0000
6     unsigned min    0xFFFF_FFFF_FFFF_FFFF      0xFFFF_FFFF
7     unsigned max    0x0000_0000_0000_0000      0x0000_0000
====  ==============  =========================  ==================

A line holds one operator code, all four bits of it. A 32-bit and a 64-bit
operator of the same kind are different codes. An untouched word holds the
identity of the line's operator, and with a 32-bit operator both halves
hold the 32-bit identity.

3.3  Combining
~~~~~~~~~~~~~~

An update with a 64-bit operator replaces the word by the word combined
with the operand. An update with a 32-bit operator combines the half that
``addr[2]`` selects with ``operand[31:0]``, and the other half keeps its
value. ``operand[63:32]`` is then ignored.

A local read combines each word of the home line with the same word of the
partial line, using the partial line's operator. With a 32-bit operator
each half is combined on its own.

-----------------
4  Operation
-----------------

4.1  Order of operations
~~~~~~~~~~~~~~~~~~~~~~~~

Updates, local reads and probes take effect one at a time, strictly in the
order in which their ports accepted them. A request and a probe accepted
at the same edge are ordered request first. Each operation sees the effect
of all operations accepted before it and of none accepted after it. The
block holds two requests and one probe that have not yet taken effect, and
``south_req_ready`` and ``north_probe_ready`` are low while these are full
or while the operation at the head waits.

4.2  Updates
~~~~~~~~~~~~

An update to a line that the block holds with the same operator combines
the word as section 3.3 describes. An update to a line that the block does
not hold allocates it, and sends home the line that it replaces as EVICT.
The new line holds the identity in all words except the updated one, which
holds the identity combined with the operand. The victim is way 0 if it is
invalid, else way 1 if it is invalid, else the way named by the set's
not-recently-used bit. A way with bad tag parity counts as invalid in this
choice. A hit by an update or a local read, or an allocation, sets that
bit to the other way of the set. Probes and invalidations leave it
unchanged, and the core reset clears it.

4.3  Local reads
~~~~~~~~~~~~~~~~

A local read takes a snapshot of the line if the block holds it, and sends
READ_HOME with the line address and the snapshot index. The line stays in
the block. When the home line for that index arrives, the block returns one
response with the read's tag. Its line is the home line combined with the
snapshot, or the home line unchanged when the block did not hold the line
or ``north_home_included`` is high. A read that misses does not allocate.

4.4  Probes
~~~~~~~~~~~

A probe to a line that the block holds sends the line home as PROBE_ACK
with data and invalidates it. A probe to a line that the block does not
hold is answered by PROBE_ACK without data.

4.5  Messages, credits and link state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Messages leave in the order of the operations that queued them. The fields
of each message type are given below. A field that the type does not use
is zero.

====  ==========================  ==============  ========  ========  =============
Type  Message                     Address         Operator  Snapshot  Line
====  ==========================  ==============  ========  ========  =============
0     EVICT                       victim line     line's    0         partial line
1     PROBE_ACK with data         probed line     line's    0         partial line
2     PROBE_ACK without data      probed line     0         0         0
3     READ_HOME                   read line       0         index     0
====  ==========================  ==============  ========  ========  =============

``north_link_up`` is low from the core reset until the tag initialisation
ends, and ``south_link_up`` has the same value. A message leaves only in a
cycle in which ``north_link_up`` is high and the credit counter is not zero,
and each message uses one credit. The counter is zero after the core reset.
Each cycle in which ``north_credit`` is sampled high adds one credit.

4.6  Timing figures
~~~~~~~~~~~~~~~~~~~

The figures that verification measures are given below.

=====================  ==================================================
Figure                 Value
=====================  ==================================================
Update rate            one update accepted every two cycles, sustained
                       over a stream of updates only, while each credit
                       returns within 12 cycles of its message
Read-merge latency     at most 8 cycles (3 to 5 planned), from the edge
                       at which ``north_home_valid`` is sampled high to
                       the edge at which ``south_rsp_valid`` is sampled
                       high, for a merge that meets no contention
Initialisation         256 cycles of ``core_clk`` after the core domain
                       leaves reset, 128 in ``amo_half``
Core register access   at most 16 cycles of ``apb_pclk`` while the core
                       is active (about six planned), from the setup
                       phase to the edge at which ``apb_pready`` is
                       sampled high
=====================  ==================================================

The update rate and the read-merge latency are the specification's limits. A
merge meets contention when the merge of the other snapshot entry is waiting
or in progress as its home line arrives. Updates in the lanes are not
contention. The testbench prints the largest update interval over the
sustained window as ``FIGURE update_interval_cycles`` and the largest
latency of merges without contention as ``FIGURE read_merge_cycles``.

-----------------------------------------
5  Rules for the slice and the agent
-----------------------------------------

The block relies on the rules below. A testbench that models the slice or
the agent must keep them and may check them.

The L2 slice:

* holds a request's valid and fields stable from the cycle valid rises
  until the transfer,
* keeps at most two local reads outstanding, where a read stops being
  outstanding at the edge at which its response is sampled and another
  read may be accepted at that edge,
* gives its outstanding reads different tags, because their responses may
  return in either order,
* takes a response in any cycle,
* cancels all its outstanding reads while ``south_link_up`` is low, expects
  no response for them, and may issue them again after it rises.

The coherence agent:

* starts no probe and sends no credit or home line while ``north_link_up``
  is low, and while it is low drops the home lines that it owes the block
  and treats the block's outstanding probes as answered without data,
* grants its credits when ``north_link_up`` rises, with at most eight
  outstanding,
* takes each message and returns its credit without waiting for a probe
  answer or a message of another block, except that it may keep a
  READ_HOME's credit until it sends the home line, and then grants at
  least three credits,
* handles the messages of one line in the order in which they arrive,
* answers each READ_HOME with one home line that carries its snapshot
  index, in a later cycle than the READ_HOME,
* may take an EVICT or PROBE_ACK from the block while that block's
  READ_HOME of the same line waits, and sets ``north_home_included`` when
  the home line includes the partial line of such a message,
* may have several probes outstanding, holds a probe's valid and address
  stable until the transfer, and expects one PROBE_ACK for each accepted
  probe,
* may withdraw a probe that is not transferred when ``north_link_up``
  falls, or hold it until the block takes it after the link rises,
* with the ECO database, does not merge a word that arrives with its poison
  bit set into its home copy, and holds that word as poisoned on its own
  side (section 8.1).

-------------------------------
6  Where requests meet
-------------------------------

The outcomes below follow from the order of section 4.1. Where the order
is free, the testbench must accept either outcome.

6.1  Updates to one word
~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back updates to one word both take effect in order. With stored
value s and operands a and b the word becomes (s op a) op b. The second
update sees the first without a stall, and the rate stays one update every
two cycles.

6.2  Updates to one line and one set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Updates to different words of one line change only their own words.
Updates to different lines of one set allocate by the victim rule of
section 4.2. Because an allocation points the set's not-recently-used bit
at the other way, a line just allocated is not the next victim while the
other way is valid.

6.3  Allocation then hit
~~~~~~~~~~~~~~~~~~~~~~~~

An update that allocates a line, followed by an update to another word of
the same line, leaves the identity combined with the second operand in
that word. No word of the evicted line appears in the new line, and the
evicted line goes home once.

6.4  Updates, probes and reads on one line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A local read sees all updates accepted before it. Updates accepted after
it change the line but not the read's snapshot. A probe takes the line with
all updates accepted before it. An update after the probe allocates the
line again from the identity, and its value goes home in a later EVICT or
PROBE_ACK. An update, a probe and an update to one word therefore send the
first operand home with the PROBE_ACK and start the second from the
identity, and each operand is counted once. A read after a probe misses and
returns the home line.

6.5  32-bit updates to both halves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Back-to-back 32-bit updates to the low and the high half of one word, with
the same operator, both take effect, and each half is combined on its own.
A 32-bit update leaves the other half of the word unchanged.

6.6  Operator change
~~~~~~~~~~~~~~~~~~~~

An update whose operator code differs from that of a line the block holds
sends the line home as EVICT with its old operator, and allocates it again
with the new operator in the same way, in the same operation. The new line
holds the new identity in all words except the updated one. Alternating
operators on one line therefore send one EVICT for each change.

6.7  READ_HOME against EVICT and PROBE_ACK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A READ_HOME leaves after the EVICT and PROBE_ACK messages of earlier
operations and before those of later ones. When the home line arrives with
``north_home_included`` low, the response is the home line combined with
the snapshot. It then contains all updates of the block to that line that
were accepted before the read and none accepted after it. When it arrives
with ``north_home_included`` high, the response is the home line unchanged.
It then contains all updates accepted before the read, and also the later
ones that the included partial line carried. With the ECO database a word
of the snapshot that was read with a double error is poisoned in both
cases. With ``north_home_included`` high, so is every word that the block
sent poisoned in an EVICT or PROBE_ACK with data of the line after the
READ_HOME and before the home line, because the agent left that word out
of the home line (section 8.1).

6.8  Home lines in consecutive cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Home lines for the two snapshot entries may arrive in consecutive cycles,
and both are taken. Each response carries the tag of its read. The order of
the two responses is free, and a response delayed by the other merge is
not held to the latency limit of section 4.6.

6.9  Credits and link state
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The agent sends no credit or home line while ``north_link_up`` is low, and
those that reach the block while the core domain is in reset are discarded
(section 9.1). While credits are withheld, messages queue in order and the
block goes on taking operations until the FIFO or the eviction buffer is
full. The count stays within the eight credits that the agent may have
outstanding.

6.10  Registers
~~~~~~~~~~~~~~~

A write that clears a counter and the events counted in the same core
cycle leave the counter at 0 or at the number of those events, and the
order is free. A write of
1 to a bit of ``ERR_STICKY`` and the setting of that bit in the same cycle
leave it 0 or 1, and the order is free, except for bit 4, which is then 1. The same holds for a write to
``INJECT`` in the cycle in which an arm is used.

----------------
7  Registers
----------------

The registers are 32 bits wide at the byte addresses below. Bits not
listed read 0 and ignore writes. Registers on the APB side are reset by
the APB reset, and those on the core side by the core reset.

=======  ==============  ==================  =====  ===========  ==========================
Address  Name            Access              Side   Reset        Content
=======  ==============  ==================  =====  ===========  ==========================
0x000    ``ID``          RO                  APB    0x414D_4F01  block identifier, revision in
                                                                     bits 7:0
0x004    ``STATUS``      RO                  APB    0x0000_0000  bit 0, core active
0x010    ``ECC_CORR``    RO, write clears    core   0x0000_0000  bits 15:0, corrected words
0x014    ``ECC_UNCORR``  RO, write clears    core   0x0000_0000  bits 15:0, double errors
0x018    ``TAG_PARITY``  RO, write clears    core   0x0000_0000  bits 15:0, tag parity errors
0x01C    ``ERR_STICKY``  W1C                 core   0x0000_0000  sticky error bits
0x020    ``INJECT``      RW                  core   0x0000_0000  error injection
=======  ==============  ==================  =====  ===========  ==========================

``STATUS`` bit 0 is the core-active flag after its synchroniser. It is set
when the tag initialisation ends and cleared by the core reset. The three
counters saturate at 0xFFFF, and a write of any value clears them. Writes
to ``ID`` and ``STATUS`` are ignored without an error. The value that
``ID`` reads in each database is given below.

===================  ===========  ====================================
Database             ``ID``       Revision cells
===================  ===========  ====================================
``amo``              0x414D_4F01  none, a constant of the RTL
``amo-eco``          0x414D_4F01  none, a constant of the RTL
``amo_fast``         0x414D_4F01  eight tie pairs, revision 0x01
``amo_fast_metal``   0x414D_4F02  the grade's pairs, two swapped in metal
``amo_compact``      0x414D_4F02  eight tie pairs, revision 0x02
``amo_half``         0x414D_4F12  eight tie pairs, revision 0x12
===================  ===========  ====================================

Bits 7:4 of the revision count the halvings of the set count from 256,
so software tells the half derivative from the 256-set databases.

The fields of ``ERR_STICKY`` and ``INJECT`` are given below.

============  =====  ==========  ================================================
Register      Bits   Field       Meaning
============  =====  ==========  ================================================
ERR_STICKY    0      corr        a single error was corrected
ERR_STICKY    1      uncorr      a double error was found
ERR_STICKY    2      parity      a tag parity error was found
ERR_STICKY    4      dropped     an update's operand was dropped on a double
                                 error (``amo_fast_metal`` and ``amo_compact``
                                 only, reads 0 in the other databases)
INJECT        0      data_arm    flip bits of the next data word written in
                                 column ``word``, reads 1 until used
INJECT        1      double      0 flips bit 0, 1 flips bits 0 and 1
INJECT        6:4    word        column of the data injection
INJECT        8      tag_arm     flip the parity bit of the next tag written
                                 valid, reads 1 until used
============  =====  ==========  ================================================

The outcome of each APB access is given below. Section 9.1 describes the
accesses that meet a core reset.

===============================================  ==========================  =======  ======
Access                                           Wait states                 pslverr  Effect
===============================================  ==========================  =======  ======
``ID`` or ``STATUS``                             none                        0        yes
Core register, core active                       until the crossing returns  0        yes
Core register, core inactive at start            one                         1        none
Core register, core reset, acted by edge R       until the crossing returns  0        yes
Core register, core reset, not acted by edge R   until the flag falls        1        none
Other address, unaligned included                none                        1        none
===============================================  ==========================  =======  ======

-------------------------------
8  Errors and error injection
-------------------------------

A data word is decoded when it is read from a data macro and used. A hit by
an update reads one word, and an eviction, an operator change, a read hit
and a probe hit read all eight. A word that the block forwards from the
previous operation on the same set and way is not decoded and not counted.
The outcome of each error is given below.

=============  ====================  ==========================  ==============  ======
Error          Met by                Outcome                     Counter         Sticky
=============  ====================  ==========================  ==============  ======
Single error   any read of the word  corrected value used, and   ``ECC_CORR``    bit 0
                                     written back corrected by   +1 per word
                                     an update
Double error   update                word and check bits left    ``ECC_UNCORR``  bit 1,
                                     unchanged, operand dropped  +1              and bit 4
                                                                                 in the
                                                                                 metal
                                                                                 revision
Double error   eviction, operator    raw data bits sent on, the  ``ECC_UNCORR``  bit 1
               change, read, probe   read combines them with     +1 per word
                                     the home word
Tag parity     any tag lookup        way never hits, is not      ``TAG_PARITY``  bit 2
                                     sent home, is written       +1 per way
                                     invalid or allocated over,
                                     and its partial line is
                                     lost
=============  ====================  ==========================  ==============  ======

The table gives the outcome in the frozen database. The late change, an
ECO, poisons a word read with a double error instead of merging it
(section 8.1).

The data arm of ``INJECT`` acts on the next data word written in column
``word``, in either way and any set. Words written by an allocation count,
identity words included. After the check bits are computed, it flips bit 0
(single) or bits 0 and 1 (double) of the word sent to the macro, and then
clears. The flip reaches the macro only. An operation that forwards the word
from the previous operation on the same set and way sees the unflipped word
and no error (section 8.2). The error is found at the first later read of
the word from the macro, unless an update rewrites the word first. An
update that meets a double error writes nothing and leaves the arm set.

The tag arm flips the parity bit of the next tag written valid, which is an
allocation, and then clears. The next operation on that set finds the
parity error, and the allocated line and its first update are lost.

8.1  Poisoned words
~~~~~~~~~~~~~~~~~~~

The frozen database ties both poison outputs low. The ECO database sets the
poison bit of each word that it read from a data macro with a double error,
on the line that carries the word out, and does not merge that word. Poison
is not stored with the line, so every later read of the word from the macro
poisons it again until an allocation rewrites it. The outcome of each case
on the ports is given below.

=============================================  ============================  ====================================
Case                                           Frozen database               ECO database
=============================================  ============================  ====================================
double error in a word of EVICT or PROBE_ACK   raw bits as read from the     raw bits as read from the macro,
with data                                      macro, poison bit low         poison bit high
double error in a snapshot word,               home word combined with the   home word as it arrived, not
``north_home_included`` low                    raw bits, poison bit low      combined, poison bit high
double error in a snapshot word,               home word, poison bit low     home word, poison bit high
``north_home_included`` high
word sent poisoned in an EVICT or PROBE_ACK    home word, poison bit low     home word, poison bit high
of the line after the read's READ_HOME and
before its home line,
``north_home_included`` high
other words of those lines                     sections 4 and 6,             the same
                                               poison bits low
double error met by an update                  operand dropped, word and     the same
                                               check bits unchanged
single error                                   corrected word, poison low    the same
word forwarded from the operation ahead        written word, poison low      the same, unless the row on words
(section 8.2)                                                                sent after the READ_HOME applies
read that misses                               home line, poison low         the same, unless the row on words
                                                                             sent after the READ_HOME applies
PROBE_ACK without data, READ_HOME              zero line, poison low         the same
cycle without ``south_rsp_valid`` or           poison outputs low            free, except after a core reset
``north_msg_valid``
core reset                                     poison outputs low            poison outputs low from edge R+1
                                                                             until the next response or message
word with its poison bit set, at the agent     does not occur                not merged into the home copy, held
                                                                             as poisoned by the agent (section 5)
later home line for such a word                home word with the merged     the agent's choice, merged by the
                                               raw bits                      block as any home word, unless the
                                                                             row on words sent after the
                                                                             READ_HOME applies
=============================================  ============================  ====================================

``ECC_UNCORR`` and ``ERR_STICKY`` bit 1 count each word read with a double
error in both databases, and a poison bit adds no count.

The home line has no poison input. The block marks a word that it sent
poisoned only in the response to a read whose READ_HOME the message
followed, and only when that home line is included. A word that the block
sent poisoned before a read's READ_HOME, and that the agent keeps
poisoned, is returned by that read's home line without its bit. The poison
of such a word must reach the slice by a path outside the block. This is a
known limit of the ECO database.

8.2  Forwarded words
~~~~~~~~~~~~~~~~~~~~

An operation forwards a word when the operation ahead of it used the same
set and way, wrote the word, and had its slot start two edges before its
own. A slot starts with the tag lookup, and its start follows from the port
timing by the rules below.

* It starts one edge after the operation is accepted at the earliest, and
  after the slot of every operation accepted before it.
* It starts two edges after the slot ahead at the earliest, and never three.
* It starts later while it waits for an eviction-buffer entry or room in the
  outbound FIFO. Such a wait can occur only after the block has used every
  credit that it was granted.

From the time the block has used every credit until it has accepted no
operation for twelve cycles and has sent every message of the operations
accepted so far, whether an operation forwards is free. Forwarding changes
only what the operation sees of an error injected by the write of the
operation ahead. When it forwards, it takes the clean word, counts nothing
and sets no poison bit. When it reads the macro, it counts the error and,
with a double error in the ECO database, poisons the word.

8.3  Dropped operands
~~~~~~~~~~~~~~~~~~~~~

In ``amo_fast_metal`` and ``amo_compact``, ``ERR_STICKY`` bit 4 tells
software that an update was lost, which no port shows, apart from words
that leave the block poisoned. An update that reads its stored word from the macro with a
double error drops its operand and sets bit 4 in the same core cycle in
which it sets bit 1. An update that forwards its word counts nothing and
sets neither bit. An eviction, an operator change, a read or a probe that
meets a double error sets bit 1 only. The outcome of each case is given
below.

=========================================  ==========================================
Case                                       Bit 4
=========================================  ==========================================
update meets a double error                set, in the cycle in which bit 1 is set
eviction, operator change, read or probe   unchanged
meets a double error
write with bit 4 of ``apb_pwdata`` high    cleared
write with bit 4 of ``apb_pwdata`` low     unchanged
write of 1 to bit 4 in the cycle in which  set
an update sets it
core reset                                 cleared from edge R+1
APB reset alone                            unchanged, and an abandoned clearing write
                                           takes effect whole or not at all
                                           (section 9.2)
=========================================  ==========================================

The clear acts in the core cycle in which the write is applied, as for
bits 2:0, and a write to ``ERR_STICKY`` clears bits 2:0 and bit 4 together
as its data bits say.

--------------
9  Resets
--------------

Each clock domain has a reset of its own. ``core_rst_n`` and ``apb_presetn``
are asserted asynchronously. A domain enters reset at the first rising edge
of its clock after the assertion (edge R), and its registers are reset at
each edge from R+1 on. It leaves reset at the third rising edge after the
release (edge L), and its registers act again from edge L+1.
The ready outputs of the domain (``south_req_ready`` and
``north_probe_ready``, or ``apb_pready``) are low from edge R, so that no
port accepts a transfer while the logic behind it is held in reset. A
transfer at edge R is still accepted, and is discarded with the rest of the
domain's state at R+1.

An assertion at the same instant as a rising edge is taken at the next
edge, which is then edge R, exactly as an assertion just after the edge.
The ready outputs therefore stay as they were for that edge and fall from
the next. In the laid-out block the hold check from a reset pin is not
timed, so an assertion within a few tens of picoseconds of an edge can be
taken at either edge, and the rules above then count from the edge that
took it. A release at the same instant as a rising edge can likewise give
either edge L, because the synchroniser resolves it.

9.1  Core reset alone
~~~~~~~~~~~~~~~~~~~~~

A core reset discards all partial lines, snapshots, eviction entries, queued
messages and credits, clears the error counters, ``ERR_STICKY`` and
``INJECT``, and clears the core-active flag. After it the block writes the
tag macros invalid over 256 cycles (128 in ``amo_half``) and clears the
not-recently-used bits.
The ready, link-up and valid outputs (``south_req_ready``,
``north_probe_ready``, ``south_link_up``, ``north_link_up``,
``south_rsp_valid`` and ``north_msg_valid``) are low from edge R, so no
response or message is sampled at R+1. Credits and home lines sampled from
edge R until the domain leaves reset are discarded. The initialisation
takes the 256 edges after edge L. The link-up outputs rise after edge
L+256 and the ready outputs one edge later, after edge L+257, because the
intake registers its ready from the core-active flag (L+128 and L+129 in
``amo_half``). A request or probe presented in the first cycle in which
the ready outputs are high is accepted and handled normally.

The agent and the slice follow the link outputs as section 5 requires.
Updates whose partial lines are still in the block are lost with them. APB
accesses to core registers answer ``apb_pslverr`` without effect while the
core is not active. A core register access in progress at a core reset
ends normally when the core side acted on it at edge R or earlier, with
the value from before the reset or with a write that the reset then
clears. Such an access ends within four cycles of ``apb_pclk`` after edge
R. Every other access in progress ends with ``apb_pslverr`` and has no
effect.

9.2  APB reset alone
~~~~~~~~~~~~~~~~~~~~

An APB reset clears the APB side and abandons an access in progress.
``apb_pready`` is low while the APB domain is in reset, and the bus inputs
are ignored then, whatever the master drives. Whether an abandoned write to
a core register took effect is free, but it takes effect whole, on the
register that it addressed, or not at all. The core side is not
disturbed, its registers keep their values and the south and north
interfaces carry on. After the reset the APB side raises a new request to
the core only once the acknowledge of the abandoned one is low, so a stale
acknowledge cannot end a new access. The synchroniser of the core-active
flag has no reset, so an APB reset alone leaves the synchronised flag as it
was, and ``STATUS`` reads the core-active flag from the first access. An
access in the first cycle after the reset is handled normally. A read of
``ID`` whose setup phase is at the first edge after the release has three
wait states, since the APB side acts from edge L+1.

9.3  Resets with test_mode high
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` high bypasses both reset synchronisers, and each reset port
then drives its domain's timed reset register directly. With ``scan_en``
low the block works normally in this state, which the tester uses for
capture. A reset is then taken only when it is held across a rising edge,
which is edge R, and a pulse between two edges has no effect. A domain
leaves reset at the first rising edge after the release instead of the
third, so the core's link-up and ready outputs rise two cycles earlier, at
the edges that section 9.1 counts from edge L, and the read of ``ID``
described in section 9.2 has one wait state. An assertion or a release at
the same instant as a rising edge is a race in this state, and the tester
keeps releases away from the edges. ``test_mode`` changes only while both
resets are released, or while both are asserted.
