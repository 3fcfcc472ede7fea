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
over the core area, and starts at the specification's 54%. The plan
derived a core of about 250 x 156 um from an estimated 7,000 um2 of cells
after scan insertion (section 10.3). The first synthesis of the frozen RTL
came to 4,778 um2, and the outline below is derived from it and fixed at
RTL freeze. The core is rounded to the placement site (0.054 um) and the
row height (0.270 um), and the die adds a margin of 1.08 um on every side.

======================================  ======================  ==================================
Quantity                                Value                   Derivation
======================================  ======================  ==================================
Macro area                              14,045 um2              20 x 16.72 um x 42.0 um
Standard-cell area, first synthesis     4,778 um2               30,826 cells
Tap cells                               192 um2                 estimate at the kit's spacing
Core area                               35,252 um2              (14,045 + 4,778 + 192) / 0.54
Core outline                            237.384 x 148.500 um    1.60:1, 4,396 sites x 550 rows
Die outline                             239.544 x 150.660 um    core and 1.08 um margins
Utilisation at the floorplan            53.8%                   measured with the placed taps
Macro row width                         237.384 um              five pairs of 16.72 + 14.04 + 16.72
Height left for the bands               64.5 um                 148.5 - 2 x 42.0
======================================  ======================  ==================================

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
The backs of neighbouring pairs abut. The rows span the whole core width,
so the west and east macros stand flush with the core edge and the
channels take the 14.04 um left between the pairs. A placement keep-out of
1.08 um (four rows) surrounds each macro except on an abutted back.

5.3  Bands
~~~~~~~~~~

The standard cells are placed in three bands, each sliced by word under
its column, with the control logic at the centre under the check and tag
pair. The band heights below were first derived from the planned size of
each unit (section 10.3) at 0.365 um2 for each scan flop and about 0.08 um2
for other cells. With the frozen outline the north and south bands are
12.96 um and 6.48 um high and the middle band takes the rest (about 45 um),
from the share of the synthesized area in each band. The table keeps the
planned figures.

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

The line protocol and the slot pipeline are checked by two Murphi models in
``model/``. ``make model`` translates each run to C with Rumur (Debian package
``rumur``, version 2025.02.02, installed by the target when missing), compiles
it with ``cc -O2 -mcx16``, runs the verifier on four threads with a limit of
five minutes, and fails on any error or time-out. The runs are not part of CI.
Each run is a copy of one model with some constants changed, and its outputs
are kept in ``build/model/``.

12.3.1  Message model
"""""""""""""""""""""

``amo_messages.m`` holds two blocks, their home and one line, which is the
smallest system in which two local reads of a line meet at the home. Each block
has the line's partial, two snapshot entries, the intake of two requests and
one probe in acceptance order, two eviction entries, an outbound FIFO of three
entries in slot order, its credit counter and ``north_link_up``. The home holds
the reduced line, one input queue per block whose entries are that block's
credits, the pending reads, and at most one outstanding probe per block. Block 0
can take one core reset. A line value counts the updates of each block, so a
double count or a lost update always changes it. For this reason add is the only
operator modelled.

The home works each block's queue in arrival order, with one exception. While a
READ_HOME of a block is in service, the home may take an EVICT or PROBE_ACK of
the same block from behind it. It answers a read after the other block's
PROBE_ACK, and it sets ``north_home_included`` when it has merged a data message
that the reader sent after the READ_HOME. The block then returns the home line
unmerged.

The message model checks the following properties:

* A read returns every update of its own block accepted before the read slot,
  and counts none twice.
* A read returns every update of the other block accepted before the home
  received the READ_HOME, except those discarded by a core reset, and counts
  none twice.
* The reduced line, the partials and the lines held in FIFOs and home queues
  add up to the accepted updates, less those discarded by a core reset.
* No message arrives that its receiver does not expect. This covers a home line
  for a free snapshot entry or for a block whose link is low, a PROBE_ACK
  without a probe, a second READ_HOME for a pending entry, a message beyond the
  credits and a credit beyond the grant.
* Every operation budget is finite, so a state from which no rule can fire is
  reported as a deadlock unless every read is answered and every queue is empty.

12.3.2  Pipeline model
""""""""""""""""""""""

``amo_pipeline.m`` follows the slot schedule edge by edge, with one set, two
ways, two lines in that set and two words per line. A word has one bit. Add
adds one, and AND clears the word, so the two identities differ. The model holds
the tag table with each line's operator, the not-recently-used bit, every data
word with its error state, the two slots in flight with their stage registers,
the column write registers, the forward record of the slot ahead (way and
written-column mask), the two snapshot entries with their home-line registers,
the snapshot preselect register and the merge result register. A slot can start
at every even edge with any update, read or probe, or stay idle. Idle slots
stand for every stall that the eviction buffer or the FIFO can cause. One error
can be injected per run, into any word as it is written. Words that were never
written, or that belong to a line no longer resident, are held undefined, so
any read of them is an error.

The pipeline model checks the following properties:

* Every word that a slot takes from the line, from the macro or forwarded,
  equals the reference value (the identity at allocation combined with every
  later update, in slot order). Words with a double error are not compared.
* A word with a double error is never rewritten with fresh check bits, except
  by an allocation or by a slot that took the column from the write register
  and so never read the macro's word.
* A column is forwarded only from a write register that the slot ahead wrote.
* Every read response equals the home line merged with the snapshot's reference
  words, or the home line alone when the snapshot holds no partial or the line
  is marked included.
* Every response leaves within six cycles of its home line, counted as for
  ``FIGURE read_merge_cycles``, and within four when only one merge is pending.

The complete pipeline model does not finish within five minutes, so it runs in
two parts. The slot part runs every operation and injection, and releases a
snapshot entry once its words are checked. The merge part keeps the snapshot
entries until the response, restricts updates and probes to one line, and
injects no error.

12.3.3  Results
"""""""""""""""

The runs that must pass gave the following results on four threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``messages``
     - block 0 two updates, two reads and one core reset; block 1 two updates
       and one read; three credits
     - 13,066,480
     - 110 s
     - no error
   * - ``messages_two_reads``
     - both blocks one update and two reads; block 0 one core reset
     - 4,825,451
     - 41 s
     - no error
   * - ``pipeline_slots``
     - every operation, one injected error
     - 2,371,152
     - 46 s
     - no error
   * - ``pipeline_merge``
     - reads of both lines, updates and probes of one line, two snapshot entries
     - 2,686,018
     - 55 s
     - no error
   * - ``pipeline_single_merge``
     - as ``pipeline_merge`` with one snapshot entry and a limit of four cycles
     - 73,152
     - 1 s
     - no error

Each of the following runs changes one rule and must fail with the error shown.
They keep the checks able to find these faults.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Error found
   * - ``messages_strict_order``
     - home answers strictly in arrival order
     - deadlock
   * - ``messages_no_included``
     - home takes messages early but never sets included
     - read counts an own update twice
   * - ``messages_own_exact``
     - read must exclude own updates accepted after it
     - read sees an own update accepted after it
   * - ``messages_two_credits``
     - two credits, both blocks with two reads
     - deadlock
   * - ``pipeline_forward_raw``
     - write register holds the injected word without its mark
     - slot reads a stale or corrupt word
   * - ``pipeline_keep_mask``
     - double-error column stays in the written mask
     - forwarded column was not written by the slot ahead
   * - ``pipeline_latency_five``
     - merge limit of five cycles
     - read merge over its latency limit

With four threads the verifier can report a different trace on each run. The
traces below are the shortest forms of what it reported.

12.3.4  Directed tests from the counterexamples
"""""""""""""""""""""""""""""""""""""""""""""""

In the tests below, L, X and Y are lines of one set with different tags (for
example byte addresses 0x1000 and 0x5000), all updates are 64-bit add to
word 0 unless stated, and the agent model also plays a second block.

**Both blocks read one line.** In the model, both blocks update the line and
read it. Both READ_HOMEs go into service, the home probes each block for the
other's read, and each PROBE_ACK waits behind its own block's READ_HOME. A home
that answers strictly in arrival order waits forever. The test sets home word 10
and a partial of 2 for L at the agent's second block, which also has a read of L
outstanding. The block updates L with 1 and reads L. The agent probes L while it
holds the READ_HOME, takes the PROBE_ACK (word 0 = 1) before answering, and
returns home word 13 with ``north_home_included`` high. The response must be 13.
A second run answers the READ_HOME first with home word 12 and included low, and
the response must again be 13. A block that merges a line marked included
returns 14.

**Own update after a read.** In the model, a block reads the line, updates it,
and evicts it, so EVICT follows READ_HOME in the FIFO. The home takes the EVICT
first and marks the line included, so the read returns an update accepted after
it. The test sets home word 10. The block updates L with 1, reads L, updates L
with 1 again, and then updates L with another operator, which sends EVICT with
word 0 = 2. An agent that answers first with included low gives a response of
11. An agent that merges the EVICT first gives a response of 12 with included
high. Both results are correct and the testbench must accept either.

**Credits held by READ_HOME.** In the model, both blocks read twice, their
READ_HOMEs hold both credits of each block, and each PROBE_ACK waits in its FIFO
for a credit. The test grants exactly three credits. The block updates L with 1
and reads L twice, and the agent holds both READ_HOMEs and their credits and
probes L. The PROBE_ACK must leave on the third credit. Both responses must
equal the home line merged once with the update.

**Injected error forwarded.** In the model, a write register that holds the
injected word, flipped bits and all, makes the next slot add to a corrupt word
and write it with fresh check bits. The test arms INJECT for a single error in
column 0, updates X word 1 with 7 (which allocates X and writes word 0 with the
injection) and, in the next slot, X word 0 with 5, then probes X. The second
update forwards the word as written, so the PROBE_ACK must carry word 0 = 5 and
ECC_CORR must read 0. The same sequence with a double error gives the same
words. A design that forwards the flipped word gives 6 with the single error
and 8 with the double error.

**Double-error column kept in the mask.** In the model, the update that meets a
double error leaves its column in the written mask, so the next update to the
word forwards a write register that holds another line's word. The test arms
INJECT for a double error in column 0 and then runs four back-to-back updates:
Y word 0 with 1 (allocates Y, word 0 stored as 0x2), X word 0 with 5 (allocates
X in the other way), Y word 0 with 1, and Y word 0 with 1. Both later updates to
Y must be dropped, and a probe of Y must return word 0 = 0x2 with ECC_UNCORR at 3.
A design that keeps the column in the mask writes 6 with fresh check bits.

**Two home lines around an update.** In the model, two reads of a line are
outstanding behind a stream of updates. The home line for snapshot 1 arrives at
an edge after which an update holds the lanes, and the home line for snapshot 0
arrives in the next cycle. Snapshot 0 is merged first, and snapshot 1 answers
six cycles after its home line. The test streams updates to L word 1, reads L
twice, and returns the two home lines in consecutive cycles in both phases of
the update stream. Both responses must be correct and within eight cycles. These
merges met contention and are not counted in ``FIGURE read_merge_cycles``.

12.3.5  Decisions made for the models
"""""""""""""""""""""""""""""""""""""

The following rules were chosen where the design rules left a choice. The RTL,
the agent model of the testbench and the reference model follow them.

* The agent works a block's messages for a line in arrival order. While a
  READ_HOME of that block is in service, it may take an EVICT or PROBE_ACK from
  behind it, and it may start a READ_HOME queued behind it.
  ``north_home_included`` is high exactly when the agent has merged an EVICT or
  PROBE_ACK with data that the reading block sent after that READ_HOME.
* A local read therefore returns at least every own update accepted before its
  slot. It can also return own updates accepted after its slot, up to the first
  EVICT or PROBE_ACK that follows its READ_HOME, when the agent merges that
  message first. Either result is correct. A slice that needs a read to exclude
  its own later updates must not send them while the read is outstanding.
* The agent keeps a READ_HOME's credit until it sends the home line. It must
  then grant at least three credits, one more than the two reads that can be
  outstanding, or two blocks that both read twice deadlock. The eight credits
  of this specification meet this.
* At a core reset the agent still handles what it received while the link was
  up. It merges EVICT and PROBE_ACK data, a received PROBE_ACK answers its
  probe, and READ_HOMEs are dropped with their home lines. A probe without a
  PROBE_ACK counts as answered without data. The agent sends no probe to a block
  whose link is low and counts that block as holding no partial. Updates in the
  intake at the reset are lost with the partial.
* The agent has at most one probe outstanding per block, sends one probe for
  each read that needs it, and probes every other block, because no block
  announces its partials.
* READ_HOME enters the outbound FIFO at edge 2k+3, together with the loading of
  the snapshot and the eviction entries, so a home line never arrives before its
  snapshot is complete.
* An injected error lands in the macro only. The write register holds the word
  as it was meant to be written, so the slot behind it, which forwards the
  column, neither sees nor counts the error, and its write replaces the
  corrupted word. Only a later slot that reads the macro sees the error.
* In the model the snapshot word is preselected at the edge before a lane cycle
  that no update holds, for the lowest-numbered entry whose home line is
  registered or arriving at that edge. An update holds the lanes in its lane
  cycle even when a double error drops its operand. A snapshot entry is freed at
  the edge at which the response register is loaded. With two merges pending the
  worst case is six cycles. With one merge it is four, or three when no update
  holds the lanes.
* The RTL preselects as soon as an entry's home line is registered, without
  waiting for a free lane cycle, so the first home line to arrive is merged
  first. The model does not hold this schedule. The testbench covers it
  (``test=counterexamples``, two home lines in consecutive cycles in both phases
  of an update stream), where the responses took five and six cycles.
* A write of slot k to a line that slot k+1 probed or replaced still reaches the
  macro. It is harmless, because those words are rewritten or never read again.

12.3.6  Limits of the models
""""""""""""""""""""""""""""

The message model does not cover the following:

* A second line in the set. The victim update of a core stands for a conflict
  miss or an operator change that evicts the line. Other lines share the FIFO,
  the eviction entries and the credits but send no messages in the model.
* Operators other than add, 32-bit halves, errors and tag parity losses.
* More than the budgets in the results table, a core reset of block 1, and
  reissue of reads by the slice after its link rises.
* Wire delay. Messages, credits and home lines move in one step. A request that
  meets an empty intake and a free slot runs in the same step, which adds no
  new order of slots.
* Both blocks reading twice together with two updates each, which exceeds five
  minutes. That case runs with one update per block.

The pipeline model does not cover the following:

* The slot and merge parts together. The merge part uses one line's updates and
  probes and no injected error.
* More than one set, words wider than one bit, and operands other than add one
  and AND zero. A single and a double error flip the same bit and differ only
  in the flags.
* Four lanes, in which a merge takes two cycles.
* The eviction buffer, the outbound FIFO, credits, the intake and the probe
  buffer. Their stalls appear as idle slots, and a home line can arrive at any
  edge after its snapshot is loaded.
* Tag parity, the error counters, poison bits, resets and the APB side. An
  injection stands for any corrupted write, once per run.
