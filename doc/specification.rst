.. ----------------------------------------------------------------------
.. specification.rst  Block specification of Insolation-AMO
.. ----------------------------------------------------------------------

============================
Insolation-AMO Specification
============================

------------
1  Design
------------

Insolation-AMO (top module ``amo``) is the update-only line cache and merge
engine of one L2 slice in a 96-core server processor. Cores issue
commutative updates (add, AND, OR, XOR, signed and unsigned min and max, on
32-bit or 64-bit operands) through the L2 slice pipeline. The block
accumulates them in partial lines that it holds without ownership, and an
untouched word of a partial line holds the identity of the line's operator.
A partial line goes home to the coherence agent when it is evicted or
probed. A local read returns the home's reduced line merged with the local
partial line.

The block is one flat level in ASAP7 at 850 MHz. It contains about 46,000
standard cells before scan and layout, about 55,000 after layout (planned),
and 20 single-port SRAM macros of 256 x 64 bits. Requests and read
responses use the south edge, the coherence agent the north edge, and the
APB configuration port and the test ports the east edge. Ports, messages,
registers and the outcome of each collision are specified in the
Insolation-AMO Interface.

The block is divided into the units below.

=========================  ==============================  ==========================================
Unit                       Modules                         Function
=========================  ==============================  ==========================================
Request intake             ``amo_intake``                  two-entry request skid buffer and
                                                           one-entry probe buffer, registered ready
Tag lookup, replacement    ``amo_tag``                     reads both tag macros, checks parity,
                                                           compares the 34-bit tag, chooses the
                                                           victim from 256 not-recently-used bits
Merge lanes                ``amo_lane``                    combine a stored word with an operand or
                                                           a home word in one cycle, ``LANES`` copies
SEC-DED correction         ``amo_secded_dec``,             (72,64) Hsiao code, one decoder and one
                           ``amo_secded_enc``              encoder beside each data column
Eviction buffer            ``amo_evict``                   two line entries, the outbound FIFO of
                                                           all message types, the outbound register
Race controller            ``amo_race``                    slot schedule, record of the slot in
                                                           flight, forwarding, snapshot entries and
                                                           their home-line registers
Register block             ``amo_apb``                     APB slave, crossing to the core, error
                                                           counters, error injection
Wrappers                   ``amo_sram``,                   SRAM macro, clock gate, two-flop
                           ``amo_clock_gate``,             synchroniser, reset synchroniser with
                           ``amo_sync``,                   test bypass
                           ``amo_reset_sync``
=========================  ==============================  ==========================================

``LANES`` sets the size of the block. Eight lanes are planned and four are
also legal. With four lanes, lane j serves words 2j and 2j+1 and a line
merge takes two cycles. The value nearest the planned size at the first
synthesis is kept.

No synthesis, layout or simulation has been run yet. The figures in this
document are planned or derived from planned figures, and the figures that
rest on the typical-only SRAM model are marked as estimates. Each will be
replaced by the figure of the run that measures it.

---------------
2  Operation
---------------

2.1  Slots and ordering
~~~~~~~~~~~~~~~~~~~~~~~

Each operation takes one slot of two core cycles. Updates and local reads
arrive from the south, probes from the north. Operations take slots
strictly in the order in which their ports accepted them, and a request
accepted at the same edge as a probe goes first. The intake holds two
requests and the probe buffer holds one probe.

A slot starts for the next operation only when the resources it may need
are free. An update or a probe needs a free eviction-buffer entry and room
in the outbound FIFO, because whether it sends a partial line home is known
only after its tag lookup. A read needs a free snapshot entry and room in
the FIFO. While the operation at the head waits, all operations behind it
wait too. Without waits, a stream of updates is accepted at one slot per
two cycles.

2.2  Slot pipeline
~~~~~~~~~~~~~~~~~~

Each single-port macro alternates between one read and one write. The tag
macros are read on even edges and written on odd edges. The data and check
macros are read on odd edges and written on even edges. The slot that
starts at edge 2k uses the edges in the table below.

========  ================================================================
Edge      Action
========  ================================================================
2k        both tag macros read at the set index
2k+1      tag macros written (allocation or invalidation), data and check
          macros of the hit or victim way read
2k+2      corrected words registered after the decoders
2k+3      lane result registered
2k+4      data word and merged check word written, and held in the
          column's write register
========  ================================================================

An update that hits reads the data macro of its word and the check macro of
its way, and writes both back. An update that misses chooses its victim way
from the valid bits and the set's not-recently-used bit, by the rule of the
Insolation-AMO Interface, section 4.2. A valid victim is read whole, passes
through the decoders into the eviction buffer and is sent as EVICT. The new
line is written in the same write, with the identity in all words except the
updated one. An update whose operator differs from the line's operator sends
the line as EVICT and allocates it again, in the way where it hit, in the
same slot.

A local read that hits copies the whole line into a snapshot entry and
queues READ_HOME, and the line stays. A read that misses marks its entry as
holding no partial line and queues READ_HOME without allocating. A probe
that hits reads the line into the eviction buffer, queues PROBE_ACK with
data and writes the tag invalid. A probe that misses queues PROBE_ACK
without data.

2.3  Forwarding
~~~~~~~~~~~~~~~

Slot k+1 reads data at edge 2k+3, one edge before slot k writes at 2k+4.
The race controller therefore keeps the set, way and mask of written
columns of slot k, and compares them with the set and way of slot k+1 once
its tag lookup is done. Each column in the mask takes the word and check
field of slot k from the column's write register in place of the macro
output, ahead of the lane, the snapshot entry and the eviction buffer.
Forwarded columns are not decoded, and their error flags are masked so that
they are not counted. An allocation writes all eight columns, so the
unwritten words of an allocated line are forwarded as identity.

A column in which slot k met a double error is not written and is removed
from the mask. Slot k+1 then reads the macro and finds the same double
error. The write register of that column holds a word that did not reach
the macro, and forwarding it with masked flags would turn a corrupt word
into a valid one.

The match is registered by edge 2k+3. The loop that back-to-back updates to
one word close therefore holds only the forward multiplexer and the 64-bit
combine (section 9).

2.4  Local read merge
~~~~~~~~~~~~~~~~~~~~~

A read reserves a snapshot entry before its READ_HOME is queued, and each of
the two entries has a home-line register. The home line therefore needs no
back-pressure. It is registered in the home-line register that its snapshot
index selects. In the next cycle that no update holds the lanes, the lanes
combine it with the snapshot, using the operator stored with the snapshot.
The snapshot word of each column is selected into a register one cycle ahead
of the combine, to keep the snapshot index from fanning out across the block
within the combine's cycle. The result passes through a merge result
register to the south response register. The merge has a result register
apart from the lane result register, so that a merge in a free cycle leaves
the result of an update in flight untouched.

The home line is returned unchanged when the entry holds no partial line or
when it arrives with ``north_home_included`` high. The planned latency is
three cycles, one more while an update holds the lanes, and one more with
four lanes, against the specification's limit given in the Insolation-AMO
Interface, section 4.6.

2.5  Outbound messages and link state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All outbound messages enter one FIFO in slot order. EVICT and PROBE_ACK
with data take their partial line from an eviction-buffer entry, and
PROBE_ACK without data and READ_HOME carry only the line address and, for
READ_HOME, the snapshot index. A message leaves through the outbound
register while ``north_link_up`` is high and the credit counter is not
zero. The FIFO holds four messages. Because a slot queues at most one
message and a message with a credit leaves in the next cycle, the FIFO
fills only while the agent withholds credits.

``north_link_up`` is low from core reset until the tag initialisation ends.
While it is low the agent drops the home lines that it owes the block,
treats its outstanding probes as answered without data and sends nothing.
When it rises the agent grants its credits to a counter that starts at
zero. ``south_link_up`` carries the same value to the slice, which cancels
its outstanding reads while it is low. Without it, a core reset alone would
discard the snapshot entries while the slice still waited for their
responses.

Two blocks that read one line can each have a READ_HOME waiting at the
home while the home needs a partial line from the other. To avoid a
deadlock, the home may take a PROBE_ACK or an EVICT from a block while that
block's READ_HOME waits. Its home line then already includes the block's
partial line, and the agent returns it with ``north_home_included`` high.
The block returns such a home line unmerged, to avoid counting the partial
line twice.

2.6  Freedom from deadlock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice keeps at most two local reads outstanding, from acceptance to
response. With two snapshot entries, a read never waits for an entry. This
matters because a snapshot entry is freed only by its home line, and the
home line may wait for this block's answer to a probe. A probe accepted
behind a read that waited for an entry would close a cycle of waits.

With the south rule, a slot waits only for an eviction-buffer entry or room
in the FIFO, and both are freed by messages leaving, which needs only
credits. The agent takes each message and returns its credit without
waiting for a home line or a probe answer. A home line waits at most for
probe answers, and these need only credits too. No wait therefore depends
on itself.

2.7  Errors
~~~~~~~~~~~

Each 64-bit word is protected by a (72,64) Hsiao SEC-DED code. The eight
check fields of a line are held in the check macro of its way, field w at
bits 8w+7 to 8w. A word is decoded when it is read from a data macro and
used. The decoder corrects a single error and flags a double error, and
the flags feed the error counters. An update that meets a double error
writes nothing back. The outcome of each error at the ports is given in
the Insolation-AMO Interface, section 8.

Each tag macro word carries one even parity bit over the tag, valid bit and
operator. A way with a parity error does not hit and is not sent home. The
slot that finds it writes it invalid, or allocates over it when the way is
the victim, and the partial line that it held is lost. The event is counted
and a sticky bit is set to report the loss.

------------
3  Memories
------------

All 20 macros are ``fakeram_256x64`` (16.72 x 42.0 um). Their pins lie on M4
along the left edge (in R0), and M1 to M4 are obstructed over the whole
macro. The output is registered at a clock edge with ``ce_in`` high, and a
write also returns the old word. The Liberty view is typical only and is
derated by 10%, and the figures that pass through a macro are estimates. The
view gives 218 ps from clock to output (240 ps derated), a setup and hold
time of 50 ps on each input, and 1.3 pJ for each clock edge even while the
macro is not enabled.

The macros hold the contents below.

==================  =====  ==================================================  =====
Macros              Count  Content                                             Row
==================  =====  ==================================================  =====
Data word w, way 0  8      64-bit word w of each set                           north
Data word w, way 1  8      64-bit word w of each set                           south
Check, way 0        1      eight 8-bit check fields of way 0                   north
Check, way 1        1      eight 8-bit check fields of way 1                   south
Tag, way 0          1      34-bit tag, valid, 4-bit operator, parity, spare    north
                           bits zero
Tag, way 1          1      the same for way 1                                  south
==================  =====  ==================================================  =====

After the core reset ends, the block writes invalid entries to all 256
sets of both tag macros (256 cycles), while the ready and link outputs stay
low. The data and check macros need no initialisation, because an
allocation writes all words and their check fields.

-------------------------------
4  Clocks, resets and modes
-------------------------------

The block has two clock domains, and the SDC names each clock after its
port. The periods are given in the table below.

=============  ==========================  ======================
Clock          Functional                  Scan shift
=============  ==========================  ======================
``core_clk``   1.176 ns (850 MHz)          10 ns
``apb_pclk``   5.0 ns, asynchronous        10 ns, asynchronous
=============  ==========================  ======================

The two modes are set by case analysis as follows.

===========  =========  =======================================
Mode         Name       Case analysis
===========  =========  =======================================
Functional   ``func``   ``test_mode`` = 0, ``scan_en`` = 0
Scan shift   ``shift``  ``test_mode`` = 1, ``scan_en`` = 1
===========  =========  =======================================

Each domain has a reset synchroniser (``amo_reset_sync``) with asynchronous
assertion and synchronous release, followed by one more register in the
domain, the timed reset. The timed reset resets the registers of the domain
synchronously, because no ASAP7 scan flop has an asynchronous reset. It also
forces the domain's ready outputs low at once, each ready output being its
ready register gated by the timed reset. The extra register keeps the
asynchronous assertion away from the outputs, where it would be an untimed
path from a reset pin to a port. ``test_mode`` bypasses both synchronisers
so that the tester controls reset. What a reset of one domain alone does at
the ports is specified in the Insolation-AMO Interface, section 9.

APB accesses to core registers cross by a four-phase request and
acknowledge through two-flop synchronisers, and the address and data stay
stable while the request is high. A core-active flag, cleared by the core
reset and set when the tag initialisation ends, is synchronised to the APB
side. The APB side raises a request only while the flag is set and the
acknowledge is low, and answers ``apb_pslverr`` without effect when the
flag is clear or falls during the access. After its reset the core ignores
a request until it has seen the request low.

----------------
5  Floorplan
----------------

5.1  Outline
~~~~~~~~~~~~

Utilisation is measured as sign-off measures it, standard cells and macros
over the core area, and starts at the specification's 54%. The
standard-cell area of the first synthesis is not known yet, and the outline
below is derived from the planned estimate of about 7,000 um2 after scan
insertion (section 10.3). It is derived again from the first synthesis and
fixed at RTL freeze.

======================================  ================  ================================
Quantity                                Value             Derivation
======================================  ================  ================================
Macro area                              14,045 um2        20 x 16.72 um x 42.0 um
Standard-cell area after scan           7,000 um2         planned estimate
Core area                               39,000 um2        (14,045 + 7,000) / 0.54
Core outline                            250 x 156 um      1.6:1
Macro row width                         237.2 um          five pairs of 16.72 + 14 + 16.72
Height left for the bands               72 um             156 - 2 x 42.0
Cell density outside the macros         28%               7,000 / (39,000 - 14,045)
======================================  ================  ================================

5.2  Macro placement
~~~~~~~~~~~~~~~~~~~~

The floorplan follows the data flow. Lines enter and leave at the north,
requests and responses at the south, and each 64-bit word travels in its
column between the two. The macros stand in two rows of ten, way 0 in the
north row and way 1 in the south row, in the order D0 D1 D2 D3 C T D4 D5
D6 D7 from west to east. D is a data macro, C the check macro and
T the tag macro of the row's way.

The macros are placed in mirrored pairs (MY, then R0), with the pins of
each pair facing one shared channel of 14 um. The channel holds the hold
cells of the macro inputs and the registers that drive and read the pair.
The backs of neighbouring pairs abut. Each row is 237.2 um wide and leaves
6.4 um at the west and east ends of the core. A placement keep-out of 1 um
surrounds each macro except on an abutted back.

5.3  Bands
~~~~~~~~~~

The standard cells are placed in three bands, each sliced by word under
its column, with the control logic at the centre under the check and tag
pair. The band heights below are derived from the planned size of each unit
(section 10.3) at 0.365 um2 for each scan flop and about 0.08 um2 for other
cells, and are set again with the outline.

=============  =========  ======================================  =====  ==========  =======
Band           Height     Contents                                Flops  Cells       Density
=============  =========  ======================================  =====  ==========  =======
North          16 um      home-line registers, eviction buffer,   2,700  1,350 um2   34%
                          outbound FIFO and register
Middle         44 um      way multiplexer, decoder, lane,         5,700  5,250 um2   31%
                          encoder, write register and snapshot
                          slice of each column, tag lookup and
                          race controller at the centre, APB
                          block at the east end
South          12 um      response register, intake at the        800    400 um2     13%
                          centre
=============  =========  ======================================  =====  ==========  =======

The middle band's density counts the ten channels (5,880 um2) with it,
because the column logic spreads into them. The densities are kept low to
leave room for the layout's growth of about 10,000 cells and for the late
change (section 11).

5.4  Pins
~~~~~~~~~

Word w's line pins lie over column w on the north and south edges. Control
pins sit at the centre of each edge, over the check and tag pair, and
``core_clk`` and ``core_rst_n`` enter at the centre of the south edge. The
512-bit lines cross each macro row on M5 and M7 above the macros. The pin
counts and their spacing are given below.

=====  ===============================  =====  ========  ========================
Edge   Interface                        Pins   Layers    Spacing on each layer
=====  ===============================  =====  ========  ========================
North  coherence agent                  1,131  M5, M7    0.37 um over a column
South  L2 slice pipeline, clock, reset  651    M5, M7    0.72 um over a column
East   APB, test                        103    M4, M6    3 um
=====  ===============================  =====  ========  ========================

The west edge has no pins. A north column carries 129 pins (64 home-line
bits, 64 message bits and one poison bit) over about 23.7 um, which leaves
more than five routing tracks for each pin on either layer.

A local read carries its line across the macro field twice, from the north
pins to the lanes and from the lanes to the south pins. Each crossing has a
full cycle, from the home-line register to the merge result register and
from there to the response register (section 9).

----------------
6  Power grid
----------------

The rails are on M1 and M2. Straps on M5 run over the core and the macros,
where they reach the macros' M4 supply pins, and M6 and M7 carry further
straps. M8 and M9 carry a mesh of wide straps, widened over the macro rows,
and carry no signals.

The grid is fed from bump pads of about 16 um at a 50 um pitch for each
rail. Sign-off gets one source point for each pad on the M9 strap under it,
about fifteen for each rail over the core. The specification's limit on
static drop is 3% for each rail, which is 21 mV at the 0.70 V of the
typical corner where sign-off computes the power. The block is flat, so
the whole limit belongs to this level. Sign-off adds 1.2 mW to the power of
each macro, 24 mW or 34 mA for each rail over the 20 macros. The check and
tag macros are accessed in almost all slots and are the heaviest loads.
The clock of each macro is gated while it is not accessed, because its
clock pin draws 1.3 pJ an edge even while disabled.

---------------------------------
7  Clock tree and gating
---------------------------------

The core clock runs from the south-centre port to the middle of the block,
and then in a balanced trunk to ten branch gates: one for each word column,
one for the control at the centre and one for the south intake. Below each
branch gate stand the leaf gates of that branch, one for each register
group (slot stage, snapshot entry, eviction entry, home-line and response
registers, intake entries, not-recently-used bits, each macro). A gate is
enabled one cycle ahead by any read, write or reset of its group. Only a
few tens of flops run ungated, and in the idle block the clock stops at the
branch gates. Each clock gate takes ``scan_en`` on its test input.

The skew over all sinks, flops and macro clock pins together, must stay
within the specification's 80 ps at the slow and fast corners. No useful
skew is taken for the macros. All gates have the same depth below them,
with delay buffers under the small groups.

The macros need 50 ps of hold on their inputs. At the fast corner, data
must reach a register-driven macro input at least 58 ps (hold and hold
uncertainty) plus the clock skew between the register and the macro after
the macro's clock edge. One or two delay cells on each such input, placed
in the channels, provide it.

-----------
8  Scan
-----------

All flops except the two stages of each reset synchroniser are scan flops
of the SDFH type. SDFH has only an inverted output, and the chains invert
from one flop to the next. The core domain has eight chains and the APB
domain one (``scan_in[8]`` to ``scan_out[8]``). No chain crosses a domain.
The chains are stitched by location after global placement. About 9,100
core flops give chains of about 1,140 flops, which shift in about 11.4 us
at 100 MHz.

The two stages of a data synchroniser are stitched next to each other, and
no chain ends on a first stage. The first stage then drives only the second
stage, as the crossing check requires.

-------------------
9  Timing budgets
-------------------

Budgets are counted at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, the
35 ps setup uncertainty and the 10% derate of the macros. A port path gets
the period less the delay outside the block and the uncertainty, counted
from the mean clock arrival at the port registers. The port budgets are
given below.

================================  ======  =======  =========
Port path                         Period  Outside  Available
                                  (ps)    (ps)     (ps)
================================  ======  =======  =========
South inputs and outputs          1,176   470      671
North inputs and outputs          1,176   650      491
APB inputs and outputs            5,000   2,500    2,465
Scan ports in shift mode          10,000  3,000    6,965
================================  ======  =======  =========

A path between registers has 1,176 ps less the uncertainty, 1,141 ps. The
planned delay of each single-cycle path in the core, derates included, is
given below.

======================================================  =======  ======
Path                                                    Planned  Margin
                                                        (ps)     (ps)
======================================================  =======  ======
Tag macro to compare, hit way and data macro enables    650      491
Data macro to corrected word register                   650      491
Forward multiplexer and 64-bit combine                  600      541
Encode and check-word merge to macro                    450      691
Home-line register and snapshot word to merge result    750      391
Merge result register to south response register        250      891
======================================================  =======  ======

The figures through a macro include its 240 ps from clock to output or its
50 ps setup, and are estimates. The smallest margin (391 ps) also covers
the full skew budget of 80 ps. The minimum delay outside the ports is
zero. Each input path must therefore exceed the flop's hold time and 8 ps
at the fast corner, which the port buffers provide.

------------------------------------------
10  Power, threshold and cell budgets
------------------------------------------

10.1  Idle power
~~~~~~~~~~~~~~~~

The standard-cell power of the idle block (no requests, APB quiet) must stay
within the specification's 15% of its power under the sustained workload,
because the chip's idle budget counts all 96 instances. The power that the
workload adds is estimated at about 1.7 mW. The idle power P must then be at
most 0.15 (P + 1.7 mW), which gives an idle budget of about 0.30 mW
(estimate). It is spent on leakage, the trunk up to the branch gates and the
ungated flops. Cells off the critical paths are RVT or LVT, and no flop is
SLVT, to keep the leakage low.

10.2  Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification allows SLVT cells to make up at most 32% of the cells,
about 17,600 of the planned 55,000. SLVT is meant for the combine, the home
merge and the forward multiplexer. Even if every cell of the eight lanes
(13,000) were SLVT, the share would be 24%.

10.3  Cell budget
~~~~~~~~~~~~~~~~~

The planned size for eight lanes, before scan and repair, is given below.

=======================================================  =====  ======
Unit                                                     Flops  Cells
=======================================================  =====  ======
Intake and probe buffer                                  250    1,500
Tag lookup and replacement                               450    3,500
Race controller, snapshots and home-line registers       2,500  8,000
SEC-DED and write registers, eight columns               1,800  9,500
Merge lanes, eight                                       1,100  13,000
Eviction buffer, outbound FIFO and register              1,700  6,000
South response and merge result registers                1,050  2,000
APB, synchronisers, counters, gates                      350    2,500
Total                                                    9,200  46,000
=======================================================  =====  ======

Layout adds about 10,000 cells for macro-input hold, port buffers,
scan-shift hold, the clock tree and setup repair, and the block is planned
near 55,000 cells. At 0.365 um2 for each scan flop (3,360 um2) and about
0.08 um2 for each other cell (3,700 um2), the area is about 7,000 um2,
the estimate used for the outline. The specification's planned size is
100,000 cells, and sign-off accepts a synthesised netlist of up to 1.5
times that, which leaves a wide margin.

--------------------
11  Late change
--------------------

After sign-off, a word read with a double error will be poisoned on the
outgoing line instead of merged. Until then ``south_rsp_poison`` and
``north_msg_poison`` are tied low and listed as constant outputs. The
change drives them from the double-error flags beside the data columns,
which already exist because they feed the error counters, and holds the
result of the flagged lane.

The change adds a poison bit for each word to each snapshot entry, each
eviction entry, the outbound register and the response register, 48 flops
in all, set when the word is read with a double error. The added flops are
scan flops stitched into the chain of their column, and free space is
kept beside each of these registers for them. The change is made as an ECO
on the signed-off database, with the outline, the pins and the macro placement
unchanged and the same limits, and a poisoned-word test is added.

--------------------------------------
12  Message and pipeline models
--------------------------------------

The ordering of probes, evictions and local reads is a main job of the
block, and it is model-checked in two small Murphi models before the RTL of
the race controller is written. The models are checked with Rumur, and
``make model`` runs them outside CI. Each counterexample becomes a
directed test.

12.1  Message model
~~~~~~~~~~~~~~~~~~~

The message model holds one block in full and the home, with a second
block reduced to the messages that it sends to the home for the same line.
It includes the outbound FIFO with credits, probes, ``north_link_up`` and
``south_link_up``, ``north_home_included`` and a core reset. It runs at the
smallest size at which requests collide: one line address, two snapshot
entries, two eviction entries and two credits. A message that a state does
not expect is an error. The model checks the value that each local read
returns, the order of messages for one line, and freedom from deadlock.

12.2  Pipeline model
~~~~~~~~~~~~~~~~~~~~

The pipeline model follows the slot schedule of section 2.2 cycle by
cycle, with the tag and data tables of one set, the forwarding of
section 2.3 with probe and read slots between updates, the double-error
removal from the written mask, and the snapshot and home-line registers.
It includes only the stalls and bypasses that this specification states,
and checks the data that each update, read and probe leaves or returns.

12.3  Model-checking results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results are entered from the models' runs.
