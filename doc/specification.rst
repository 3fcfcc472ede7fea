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

The block is one flat level in ASAP7 at 850 MHz. It contains 30,824
standard cells after synthesis and 40,354 after layout (section 10.3),
and 20 single-port SRAM macros of 256 x 64 bits. Requests and read
responses use the south edge, the coherence agent the north edge, and the
APB configuration port and the test ports the east edge. Ports, messages,
registers and the outcome of each collision are specified in the
Insolation-AMO Interface. A 1.0 GHz grade of the block, which carries the
late change, takes the same place on the chip with the same outline and
pins (section 13).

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

The figures in this document were planned before the first synthesis.
Where a run has since measured one, the measured figure is given with the
run that made it (``runs/``), and the figures that rest on the
typical-only SRAM model are marked as estimates.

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

Each single-port macro takes one read or one write at an edge. The slot
that starts at edge s uses the edges in the table below.

========  ================================================================
Edge      Action
========  ================================================================
s         both tag macros read at the set index
s+1       tag macros written (allocation or invalidation), data and check
          macros of the hit or victim way read
s+2       corrected words registered after the decoders
s+3       lane result registered
s+4       data word and merged check word written, and held in the
          column's write register
========  ================================================================

A slot never starts one or three edges after the slot before. A start one
edge later would read the tag macros at the previous slot's tag write, and
a start three edges later would read the data and check macros at the
previous slot's data write. Other spacings, two, four, five or more edges,
are allowed, so a macro's reads do not keep to one edge parity over a run
of slots.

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

When slot k starts at edge s and slot k+1 two edges later, slot k+1 reads
data at edge s+3, one edge before slot k writes at s+4.
The race controller therefore keeps the set, way and mask of written
columns of slot k, and compares them with the set and way of slot k+1 once
its tag lookup is done. Each column in the mask takes the word and check
field of slot k from the column's write register in place of the macro
output, ahead of the lane, the snapshot entry and the eviction buffer.
The decoder of a forwarded column still decodes the macro word, which the
column does not use, so its error flags are masked and are neither counted
nor taken as poison. An allocation writes all eight columns, so the
unwritten words of an allocated line are forwarded as identity.

A column in which slot k met a double error is not written and is removed
from the mask. Slot k+1 then reads the macro and finds the same double
error. The write register of that column holds a word that did not reach
the macro, and forwarding it with masked flags would turn a corrupt word
into a valid one.

The match is registered by edge s+3. The loop that back-to-back updates to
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
treats its outstanding probes as answered without data and starts no new
transfer (Insolation-AMO Interface, section 5).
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

The slice keeps at most two local reads outstanding (Insolation-AMO
Interface, section 5). With two snapshot entries, a read never waits for
an entry. This matters because a snapshot entry is freed only by its home
line, and the home line may wait for this block's answer to a probe. A
probe accepted behind a read that waited for an entry would close a cycle
of waits.

With the south rule, a slot waits only for an eviction-buffer entry or room
in the FIFO, and both are freed by messages leaving, which needs only
credits. The agent returns each credit without waiting for a probe answer,
and keeps back only the credits of READ_HOMEs, at most two, until it sends
their home lines. With the three credits or more that it then grants
(Insolation-AMO Interface, section 5), one credit is always free to
return. A home line waits at most for probe answers, and these need only
credits too. No wait therefore depends on itself.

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
forces the domain's ready outputs low at once, and in the core domain the
link-up outputs, ``south_rsp_valid`` and ``north_msg_valid`` as well, each
output being its register gated by the timed reset. The extra register
keeps the asynchronous assertion away from the outputs, where it would be
an untimed path from a reset pin to a port. The timed reset register
samples the synchroniser's output as it stood before the edge, so an
assertion at the same instant as a rising edge clears the synchroniser at
that edge and is taken by the timed reset at the next one. ``test_mode`` bypasses both
synchronisers so that the tester controls reset, and a release then
reaches the timed reset two edges earlier. What a reset of one domain
alone does at the ports, on an edge and with ``test_mode`` high, is
specified in the Insolation-AMO Interface, section 9.

APB accesses to core registers cross by a four-phase request and
acknowledge through two-flop synchronisers, and the address and data stay
stable while the request is high. A core-active flag, cleared by the core
reset and set when the tag initialisation ends, is synchronised to the APB
side. The APB side raises a request only while the flag is set and the
acknowledge is low. It answers ``apb_pslverr`` without effect when the
flag is clear at the start of the access, or falls before the core side
has acted on the request. The acknowledge and the core-side read data
take no core reset, so an access that the core side acted on by edge R
ends normally (Insolation-AMO Interface, section 9.1). After its reset the
core ignores a request until it has seen the request low.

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
rail. Sign-off places a source point every 4 um along each M9 strap under a
pad, 84 for ``VDD`` and 72 for ``VSS`` (Insolation-AMO Integration Notes,
section 3.2). The specification's limit on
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

The block is one level with no hardened partition inside it, and it is
synthesised, placed and routed flat. Sign-off times the whole block from
its routed netlist and extracted parasitics, and a separate flat timing
run across a hierarchy does not apply, because there are no partition
timing views for it to check against the flat netlist.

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
about 12,900 of the 40,354 routed cells of run W2. SLVT is meant for the
combine, the home merge and the forward multiplexer. Even if every routed
cell of the eight lanes and their feed (10,458, section 10.3) were SLVT,
the share would be 26%. The routed block has 0.3% (run W2).

10.3  Cell budget
~~~~~~~~~~~~~~~~~

The size of each unit is given below for eight lanes, planned beside
measured. The measured figures come from the synthesised netlist of run S1
of the frozen RTL (commit ``6bc1d29``), before scan and repair, and from
the routed netlist of run W2. That synthesised netlist holds 30,824 cells,
two fewer than the record of run S1. Both tables of this section are made
by ``scripts/cell_budget`` from the synthesised, placed and routed
netlists, and areas are the Liberty areas of the slow corner.

The netlist is flat. Synthesis keeps the instance names of the flops, the
clock gates and the macros only, 8,434 of the 30,824 cells, and these are
counted by instance-name prefix (``u_intake``, ``u_tag``, ``u_race``,
``u_evict``, ``u_apb``, and the register names inside ``u_column`` and
``u_column_north``). The other 22,390 cells are gates whose names lost
their prefix. Each of them is counted with the unit of the nearest
register, clock gate or macro input that it drives, and a gate that drives
only output ports is counted with the register that drives it. The lanes
hold no register, so their row takes the gates between the lane feed
registers and the update and merge result registers, except the gate at
each register's input. In the routed column, a cell that the layout added
is counted with the unit that it drives.

==================================================  =======  ========  =======  ========  ======  ======
Unit                                                Planned  Measured  Planned  Measured  Area    Routed
                                                    flops    flops     cells    cells     (um2)   cells
==================================================  =======  ========  =======  ========  ======  ======
Intake and probe buffer                             250      289       1,500    485       102     1,101
Tag lookup and replacement                          450      279       3,500    1,292     190     1,508
Race controller, snapshots and home-line registers  2,500    2,402     8,000    4,343     928     7,172
SEC-DED and write registers, eight columns          1,800    1,680     9,500    8,472     1,210   10,722
Merge lanes and lane feed, eight                    1,100    600       13,000   9,720     1,163   10,458
Eviction buffer, outbound FIFO and register         1,700    1,800     6,000    3,164     659     5,030
South response and merge result registers           1,050    1,024     2,000    2,638     422     3,461
APB, synchronisers, counters, gates                 350      197       2,500    710       107     902
Total                                               9,200    8,271     46,000   30,824    4,781   40,354
==================================================  =======  ========  =======  ========  ======  ======

The plan assumed about five cells for each flop, and the netlist has 3.7,
because most registers load whole words and need one gate or none at
their input. The rows that differ from the plan by more than about 25% are
explained below.

* Intake and probe buffer, 68% fewer cells. The entries load straight
  from the ports, and the select between the two entries is counted with
  the slot registers of the race controller that it feeds.
* Tag lookup, 38% fewer flops and 63% fewer cells. The tag words are
  compared as they leave the macros and only the outcome is registered, in
  the slot stage of the race controller. The unit keeps the 256
  not-recently-used bits and its initialisation and parity counters, and
  its 1,012 gates cover the parity trees, the compare and the write decode
  of the not-recently-used bits.
* Race controller, 46% fewer cells. Of its 2,402 flops, 2,048 hold the
  snapshot and home-line words, which load whole words from the forward
  path or the pins with about one gate for each bit. The slot schedule and
  the forwarding control are small.
* Merge lanes, 45% fewer flops and 25% fewer cells. The lane feed
  registers hold only the selects and the preselected snapshot word, 75
  flops for each column. The stored word and the operand are not
  registered again but selected from the corrected-word, write and
  home-line registers. Each lane shares one adder between 32-bit and
  64-bit operations, compares with two 32-bit comparators and one 32-bit
  equality, and picks its result in one AND-OR level, so that a lane with
  its feed selects comes to about 1,140 gates against about 1,490 planned.
* Eviction buffer, 47% fewer cells. The outbound FIFO holds only message
  headers (type, address, operator, snapshot flag and entry index, 50 bits
  for each of its four entries), and the lines stay in the two eviction
  entries. The outbound register then takes its line through one two-way
  select for each bit.
* South response and merge result registers, 32% more cells. Each of the
  512 response bits leaves through an inverter, because the flop that
  synthesis uses (DFFHQN) has only an inverted output, and each of the
  1,024 flops has a gate at its input that applies the synchronous reset.
* APB, synchronisers, counters and gates, 44% fewer flops and 72% fewer
  cells. The error counters are 16 bits wide, a core register crosses to
  the APB side in 16 bits, and the identification register is a constant.
  The row holds only the 31 branch and macro clock gates at the top level,
  and the 132 leaf gates are counted with their units.

The routed netlist of run W2 holds 40,354 cells, 9,530 more than the
synthesised one. The cells that the layout added and removed are given
below by kind. Added cells are told apart by cell type and by the instance
names that the layout flow gives them (``clkbuf_``, ``hold``, ``input``
and ``output``, ``rebuffer`` and ``load_slew``, ``remap``). A synthesised
cell that is missing from the placed netlist was replaced by the design
repair at placement, and one that goes later by setup repair. The area
is that of the added cells less the removed ones. Fill cells are not
counted.

=====================================  ======  =======  =====  ======
Kind                                   Added   Removed  Net    Area
                                                               (um2)
=====================================  ======  =======  =====  ======
Clock-tree buffers                     608     0        608    123
Hold buffers                           4,506   0        4,506  355
Port buffers                           1,836   0        1,836  137
Slew, capacitance and fan-out buffers  2,719   204      2,515  211
Setup repair, remapped gates           423     423      0      5
Tie cells                              65      0        65     3
Total                                  10,157  627      9,530  833
=====================================  ======  =======  =====  ======

The clock tree adds buffers only, and its 163 clock gates are those of
the RTL. Hold repair uses BUFx2 and BUFx4 buffers and no delay cell. Of
the hold buffers, 2,287 lie on paths to scan inputs, which matter in the
shift mode, 881 on paths from input ports, 689 before macro inputs and 649
on other paths. The slew, capacitance and fan-out buffers come from the
design repair during and after global placement, which also replaced 204
synthesised buffers and inverters. Setup repair remapped 423 gates and
left the count unchanged. Scan insertion swaps 8,267 flops for scan
flops of the same name, which adds 603 um2, and resizing adds about
30 um2. The 4,750 tap cells (139 um2) are not in the netlist.

The plan estimated about 7,000 um2 of cells after scan insertion, at
0.365 um2 for each scan flop and about 0.08 um2 for each other cell, and
the outline was first sized from that estimate. The synthesised netlist
has 4,781 um2, of which 2,412 um2 is in flops. The routed netlist has
6,249 um2, of which 3,015 um2 is in flops and 3,234 um2 in the other
32,083 cells (about 0.10 um2 each), and the taps add 139 um2. With the
macros (14,045 um2) this gives the 58.0% utilisation of the 35,252 um2
core that sign-off reports for run W2.

The specification's limit of 100,000 cells is its ceiling on cells, not a
plan, and sign-off accepts a synthesised netlist of up to 1.5 times that,
buffers and ties aside. The planned size of the block is now the measured
one, 30,824 cells after synthesis and 40,354 after layout.

--------------------
11  Late change
--------------------

After sign-off, a stored word that the block reads with a double error is
sent poisoned on the outgoing line instead of merged. In the frozen database
``south_rsp_poison`` and ``north_msg_poison`` are tied low and listed as
constant outputs. The change drives them from the double-error flag
(``double_error``) that each column registers after its decoder, beside the
data macros, and that already feeds the error counters. It is made as an
ECO on the signed-off database, with the outline, the pins and the macro
placement unchanged and the same limits, and a poisoned-word test is added.
The RTL changes in ``amo_column``, ``amo_column_north``, ``amo`` and, by one
output, ``amo_race``. The outcome at the ports of both databases is given
in the Insolation-AMO Interface, section 8.1.

11.1  Poison registers
~~~~~~~~~~~~~~~~~~~~~~

Every register in which a word of an outgoing line waits gains one poison
bit for that word. The bit takes the clock gate of its word, so it loads
exactly when the word loads and is reset with it, and no clock gate is
added. The registers are listed below with their count over the eight
columns, where ``e`` is the entry index.

======================  ====================  =====  =====  ===================  ========================
Register                Module                Width  Count  Clock gate           Poison bit
======================  ====================  =====  =====  ===================  ========================
``g_snapshot[e].word``  ``amo_column``        64     16     ``u_gate_snapshot``  ``g_snapshot[e].poison``
``presel_word``         ``amo_column``        64     8      ``u_gate_presel``    ``presel_poison``
``merge_word``          ``amo_column``        64     8      ``u_gate_merge``     ``merge_poison``
``response_word``       ``amo_column``        64     8      ``u_gate_response``  ``response_poison``
``g_evict[e].word``     ``amo_column_north``  64     16     ``u_gate_evict``     ``g_evict[e].poison``
``outbound_word``       ``amo_column_north``  64     8      ``u_gate_outbound``  ``outbound_poison``
Total                                                64
======================  ====================  =====  =====  ===================  ========================

These are 64 flops. The race controller adds 102 more, which follow the
data messages that leave while a read waits (section 11.2), so the change
adds 166 flops. The other registers that hold a word gain no bit, for the
reasons below.

====================  ====================  ==============================================
Register              Module                Reason
====================  ====================  ==============================================
``corrected_word``,   ``amo_column``        source of the flag
``double_error``
``write_word``        ``amo_column``        holds only words written with fresh check bits
``result_word``       ``amo_column``        a flagged word is neither written nor forwarded
``g_home[e].word``    ``amo_column_north``  the home line has no poison input
FIFO entries          ``amo_evict``         hold no line data
====================  ====================  ==============================================

11.2  Flag path
~~~~~~~~~~~~~~~

Each column forms the poison of the word that it passes on
(``forward_poison``, beside ``forward_word``) as ``double_error`` masked by
``forward_select``, and sends it to its north slice with the word. A word
read from the macro with a double error is poisoned. A word with a single
error is corrected and is not. A column that takes the write register of
the slot ahead (section 2.3) passes poison 0, because that register holds
only words written with fresh check bits. A column with a double error
leaves the written mask and is never forwarded, and the decoder flag of a
forwarded column belongs to the stale macro word and is masked, as it is
for the counters. The flag is loaded only into entries of slots that read
all eight columns (read hit, probe hit, eviction), so it is never left over
from an earlier slot.

The poison bits are loaded as given below.

==================  =====================  ====================================================
Register            Load enable            Poison loaded
==================  =====================  ====================================================
snapshot entry e    ``snapshot_load[e]``   column poison, edge s+3 of a read hit
eviction entry e    ``evict_load[e]``      column poison, edge s+3 of an eviction or probe hit
preselect           ``presel_load``        poison of the selected entry while the entry holds
                                           a partial line, included or not, else 0, and with
                                           an included home line ORed with ``presel_sent``
merge result        ``merge_load``         preselect poison
response            ``response_load``      merge result poison
outbound            ``outbound_load``      poison of the message's eviction entry for EVICT and
                                           PROBE_ACK with data, else 0
==================  =====================  ====================================================

The race controller gives the preselect two more signals for this.
``presel_partial`` is high while the selected entry holds a partial line.
The existing ``presel_snapshot`` is also low for an included home line,
and the preselect must keep the bit in that case (section 11.4). The
snapshot entry of a read that missed keeps stale words and bits, which the
preselect ignores because the entry holds no partial line.
``presel_sent`` carries, for an included home line, the bits of the words
that left the block poisoned while the read waited, and is 0 otherwise.

For each snapshot entry e the race controller watches the north port with
the registers below (``g_sent[e]`` in ``amo_race``, on the control clock).
A message counts when it is sampled after the entry's READ_HOME and before
its home line. One sampled at the edge of the home line does not count,
because the agent built that home line without it.

================  =====  =====================================================
Register          Width  Loaded
================  =====  =====================================================
``line``          42     the read's line, at the tag lookup of its slot
``watching``      1      set when the entry's READ_HOME is sampled, cleared
                         when its home line is sampled
``poison``        8      cleared when the READ_HOME is sampled, then ORed with
                         ``north_msg_poison`` of each EVICT or PROBE_ACK of the
                         line sampled while ``watching`` is set
================  =====  =====================================================

The two entries add 102 flops and two 42-bit compares of
``north_msg_addr``, and no clock gate.

``south_rsp_poison[w]`` is the response poison bit of column w, and
``north_msg_poison[w]`` the outbound poison bit, in place of the tie-offs.
Like the line bits, they are meaningful only in a cycle in which
``south_rsp_valid`` or ``north_msg_valid`` is high.

11.3  Updates and the held result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An update that meets a double error behaves as before the change. Its
column leaves the written mask, so the data word, its check field and the
column's write register keep their contents. The operand is dropped, the
data arm of ``INJECT`` stays set and ``ECC_UNCORR`` counts the word. The
next update to the word reads the macro, finds the same double error and is
dropped too. An update sets no poison bit, because its word does not leave
the block. The lane result register (``result_word``) still loads the
flagged column, but its word is neither written nor forwarded.

For a read merge, the preselect register takes the identity of the
snapshot's operator in place of a poisoned word, as it does for an entry
without a partial line. The lane then combines nothing of the poisoned word
and returns the home word in that column, and this is the held result. It
reuses the identity path of the preselect and leaves the lanes, the merge
result and the response data path unchanged. On the north port the decoder
passes the raw bits of a poisoned word, as before the change. The data bits
of a poisoned word are therefore defined on both ports, as the
Insolation-AMO Interface, section 8.1, gives them, and the testbench checks
them.

11.4  Lines in flight
~~~~~~~~~~~~~~~~~~~~~

A poisoned word keeps its bit wherever its line waits, as given below.

======================================  ==================================================
Line                                    Outcome
======================================  ==================================================
read waiting for a delayed home line    The snapshot entry holds the bit for as long as
                                        the read waits, and later updates, evictions and
                                        probes of the line leave it unchanged. The
                                        response carries the home word and the bit in each
                                        poisoned column. With ``north_home_included`` low
                                        the other columns are merged, and with it high
                                        the home line is returned unchanged, with the
                                        bits of the words that an EVICT or PROBE_ACK of
                                        the line carried poisoned while the read
                                        waited.
eviction entry waiting for a credit     The entry holds the bit, and the EVICT carries it
                                        when it leaves in FIFO order. The allocation that
                                        evicted the line has already rewritten the word.
probe response                          PROBE_ACK with data carries the bits of its
                                        eviction entry. PROBE_ACK without data and
                                        READ_HOME carry none.
outbound register                       It loads only when a message leaves and never
                                        stalls. It holds the word and the bit until the
                                        next message.
core reset                              Every poison bit is cleared with its word, and the
                                        lines in flight are discarded as before.
======================================  ==================================================

An included home line is built by the agent from the EVICT or PROBE_ACK
of the line that followed the READ_HOME, without the words that the
message carried poisoned (section 11.6). The block is then the only place
that still knows that the returned line lacks them, so the response
carries the bit of every word sent poisoned while the read waited. A word
forwarded clean into the snapshot from the slot ahead, or upset in the
macro after the snapshot was taken, is one of them although the snapshot
holds it clean. The response also keeps the bit of every snapshot word
read with a double error, whether or not a message sent it. After a tag
parity loss this is conservative, because the partial line was already
lost and reported.

11.5  End of poison
~~~~~~~~~~~~~~~~~~~

Poison is not stored with the line. A word with a double error keeps its bad
bits and check field in the macros, and each read of it from the macro
poisons it again, until one of the events below.

======================================  ==================================================
Event                                   Effect on the word
======================================  ==================================================
allocation of a line in the way, on a   The line that the way holds, if valid, leaves as
miss or an operator change              EVICT with the bit set. All eight words and check
                                        fields are rewritten in the same slot, and the
                                        word is clean.
update to the word, 32 or 64 bits       Dropped, and the word stays bad. The block has no
                                        full-word write.
update that forwards the word           The update combines the clean word of the write
                                        register, and its write replaces the bad word.
                                        This happens only when the error was injected by
                                        the write of the slot ahead.
probe hit                               The PROBE_ACK carries the bit and the line becomes
                                        invalid. The word is not read again before an
                                        allocation rewrites it.
read                                    None.
core reset                              Every poison bit is cleared. The tag
                                        initialisation makes every line invalid, so no old
                                        word is read before an allocation rewrites it.
APB reset, counter or sticky bit clear  None.
======================================  ==================================================

11.6  Agent and home line
~~~~~~~~~~~~~~~~~~~~~~~~~

The home line has no poison input, and the pins do not change. The agent
must therefore not merge a word that arrives with its poison bit set into
its home copy, and must hold that word as poisoned on its own side. What a
later home line carries in that word is the agent's choice, and the block
merges it like any other home word and cannot mark it, unless the home line
is included and answers a READ_HOME that the poisoned message followed
(section 11.4). The rule and this
known limit of the ECO are stated in the Insolation-AMO Interface, sections
5 and 8.1. The agent model of the testbench follows the rule. Its
end-to-end comparison leaves out every line that held a double error, and
so every such word.

Whether an operation forwards from the one ahead depends on the slot
schedule. The Insolation-AMO Interface, section 8.2, gives the port timing
under which it does and does not, and declares the outcome free otherwise.
It matters only for an injected error written by the slot ahead, whose word
the next operation sees clean when it forwards and poisoned when it reads
the macro.

11.7  What does not change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ports and their widths, the pins, the outline, the macros and their
placement stay as they are. The single-error path, the error counters, the
sticky bits, ``INJECT`` and the APB register map are unchanged, and so are
the slot schedule, forwarding, the merge schedule, the read-merge latency
and the update rate. A tag parity loss sends no line and sets no poison bit.
The clock gates and their enables are unchanged. ``ECC_UNCORR`` and
``ERR_STICKY`` record each double error when the word is read from the
macro, as before, and not again at the port.

11.8  Sources of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

The frozen RTL in ``rtl/`` and the frozen testbench in ``tb/`` stay as they
are, so that make rebuilds the frozen database and its sign-off still
checks the poison outputs low. The change is kept as two patches, and
``make eco-sources`` applies them to fresh copies of both folders. A patch
that needs fuzz or leaves a reject stops the target. The files are listed
below.

===========================  ==============================================================
File                         Content
===========================  ==============================================================
``eco/poison_rtl.patch``     RTL change of this section
``eco/poison_tb.patch``      reference model and agent model following the ECO's rules,
                             the tie-low checks removed, and the poisoned-word run
                             (``tb/amo_poison_pkg.sv``)
``eco/patch.mk``             target ``eco-sources``, redone only when an input changes
``build/eco/rtl``,           patched copies
``build/eco/tb``
``build/eco/design.json``    design file of the copies, with the poisoned-word run added
                             and the patched reference model
===========================  ==============================================================

The ECO's sign-off configuration names ``build/eco/design.json`` and drops
only the constant-output allowance of the two poison ports.

11.9  Poisoned-word test
~~~~~~~~~~~~~~~~~~~~~~~~

In every run on the ECO sources, the reference model expects the poison bit
of each word that it reads with a double error, the raw bits of that word
on the north port and the home word on the south port. Its agent keeps,
for each read whose home line is pending, the poison bits of the EVICT and
PROBE_ACK messages of the line that it takes, and expects them on the
response when it answers with ``north_home_included`` high. The run
``test=poison`` (seed 12) adds the directed cases below. Each bad word is
made by arming ``INJECT`` for a double error in its column before the update
that allocates the line, so an add of n to an untouched word stores n with
bits 0 and 1 flipped. The agent answers reads with ``north_home_included``
low unless the case says otherwise.

========================  ==============================================  =====================================
Case                      Sequence                                        Expected
========================  ==============================================  =====================================
local read                bad word 4 in line A (add 1234), add 5 to       response poison 0x10, word 4 the
                          word 2, read A, two adds to word 0 and one to   home word, word 0 the home word,
                          word 4 while the home line is held 30 cycles    word 2 home plus 5,
                                                                          ``ECC_UNCORR`` 2
updates to the word       two adds to A word 4 in consecutive slots, one  both dropped, response poison 0x10,
                          to word 2, read A                               word 0 home plus 2, word 2 home
                                                                          plus 6, ``ECC_UNCORR`` 5
eviction                  two set mates evict A, then read A              EVICT poison 0x10, word 4 1233,
                                                                          word 2 6, home word 4 not merged,
                                                                          response poison 0 with the home line
probe                     bad word 1 in C (add 40), add 3 to word 6,      PROBE_ACK poison 0x02, word 1 43,
                          probe C, read C                                 response poison 0
single error              single error in word 3 of S (add 9), read S,    poison 0, word 3 home plus 9 and 9,
                          probe S                                         ``ECC_CORR`` 2
every column              for each word w, bad word w in two lines, two   bit w on both responses and both
                          reads and then two probes in consecutive slots  PROBE_ACKs, through entries 0 and 1
read after allocation     add 7 to X word 1 with word 0 injected, read X  first response poison 0,
                          in the next slot, read X again later            ``ECC_UNCORR`` 0, second poison 0x01
forwarded over the error  bad word 0 in Y, operator change on Y (OR 1 to  EVICT poison 0x01, response poison 0
                          word 1), read Y in the next slot                with word 1 home OR 1,
                                                                          ``ECC_UNCORR`` 1
forwarded, probe          as above with a probe in place of the read      PROBE_ACK poison 0 with words 0 and
                                                                          1 at 0 and 1, ``ECC_UNCORR`` 1
included after a probe    bad word 4 in D, read D, probe D while the      PROBE_ACK poison 0x10, response
                          home line is held, agent answers with           poison 0x10 with the home line as
                          included high                                   sent, home word 4 not merged
included, folded          bad word 5 in E, read E, agent folds the        response poison 0x20 with the home
                          snapshot without word 5, included high          line as sent
sent poisoned after the   twelve lines: a clean word w in the snapshot,   message poison bit w, response poison
READ_HOME                 forwarded from an add of 0x10F in the slot      bit w with the home line as sent,
                          ahead or upset by one after the read, the line  home included high, ``ECC_UNCORR``
                          sent home by a probe, by two set mates or by    1, for w over all columns
                          an operator change, through entries 0 and 1
sent right behind the     four lines as above with the word upset after   the same
READ_HOME                 the read, credits spent first so that the
                          READ_HOME and the PROBE_ACK or EVICT leave in
                          consecutive cycles
another line sent         read G, bad word 3 of G2 probed, then G probed  response poison 0 with the home line
poisoned                  clean, included high                            as sent
sent poisoned, included   read H, word 6 upset, probe H, agent answers    response poison 0, word 0 home plus
low                       in order                                        7
read that missed          read J misses, an add allocates J with word 1   response poison 0 with the home line
                          injected, probe J, agent answers in order
poisoned, then clean      read K, word 2 upset, probe K, an add           response poison 0x04 with the home
                          allocates K again, probe K, included high       line as sent
core reset                poisoned response and PROBE_ACK, then a core    no response to the waiting read,
                          reset while a poisoned read of F waits          both poison outputs low from the
                                                                          reset until the next message
========================  ==============================================  =====================================

The read after allocation and the two forwarded cases start their second
operation in the slot right after the first, as the Insolation-AMO
Interface, section 8.2, defines it. They check that the flag of a forwarded
column is masked.

11.10  Layout
~~~~~~~~~~~~~

The added flops are scan flops (SDFH). Each poison bit is placed in free
space beside the register that it extends, on the clock net of that
register's gate, and stitched into the chain that already passes that
register. The 102 flops of the race controller stand near their logic,
hang in groups of up to 24 on five new clock buffers, each a twin of a
leaf buffer of the control clock's tree and driven from the same net, and
shift just ahead of a frozen flop of ``amo_race``. A leaf that feeds clock
gates reaches a flop 50 to 90 ps early, which would break the port
registers' skew, and the frozen leaf buffers have no drive to spare. The
ECO added 875 cells and removed 78, 120.0 um2 of cell area in all (run E2,
``eco/changes.txt``). The outline, the pins and the macro placement are
unchanged, and the tie-offs of the poison ports are removed.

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
The read merge follows the merge schedule of the race controller edge by
edge, from the home-line register through the preselect, the combine and
the merge result register to the response register (section 12.3.5). The
model includes only the stalls and bypasses that this specification
states, and checks the data that each update, read and probe leaves or
returns.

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
the snapshot preselect register, the combine of the next cycle and the merge
result register. A slot can start at every even edge with any update, read or
probe, or stay idle. Idle slots stand for every stall that the eviction buffer
or the FIFO can cause. One error can be injected per run, into any word as it is
written. Words that were never written, or that belong to a line no longer
resident, are held undefined, so any read of them is an error.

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
  ``FIGURE read_merge_cycles``, and within five when only one merge is pending.

The latency limits follow from the merge schedule. Updates hold at most every
other lane cycle, so a combine waits at most one cycle. A lone merge takes four
cycles, or five when an update holds the lane cycle after the preselect. The
table below gives the worst case with two merges, counted in edges from the
first home line. The second home line waits for the first combine to end and
then for the next update, and its response comes six cycles after it.

=====  ==========================  ==========================  ==============
Edge   First home line             Second home line            Next cycle
=====  ==========================  ==========================  ==============
0      registered
1      preselected                 registered                  update
2                                                              first combine
3      merge result                preselected                 update
4      response register                                       second combine
5      response sampled, 5 cycles  merge result
6                                  response register
7                                  response sampled, 6 cycles
=====  ==========================  ==========================  ==============

The complete pipeline model does not finish within five minutes, so it runs in
two parts. The slot part runs every operation and injection, and releases a
snapshot entry once its words are checked. The merge part keeps the snapshot
entries until the response, restricts updates and probes to one line, and
injects no error.

12.3.3  Results
"""""""""""""""

The runs that must pass gave the following results in ``make model`` on four
threads.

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
     - 117 s
     - no error
   * - ``messages_two_reads``
     - both blocks one update and two reads; block 0 one core reset
     - 4,825,451
     - 45 s
     - no error
   * - ``pipeline_slots``
     - every operation, one injected error
     - 2,371,152
     - 55 s
     - no error
   * - ``pipeline_merge``
     - reads of both lines, updates and probes of one line, two snapshot entries
     - 5,023,522
     - 110 s
     - no error
   * - ``pipeline_single_merge``
     - as ``pipeline_merge`` with one snapshot entry and a limit of five cycles
     - 97,664
     - 2 s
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
   * - ``pipeline_single_latency_four``
     - one snapshot entry, merge limit of four cycles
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
outstanding behind a stream of updates. The home line for snapshot 0 is
preselected at an edge after which an update holds the lanes, and the home line
for snapshot 1 is registered at that edge. Snapshot 1 is preselected when the
combine of snapshot 0 ends, waits for the next update, and answers six cycles
after its home line. The test streams updates to L word 1, reads L
twice, and returns the two home lines in consecutive cycles in both phases of
the update stream. Both responses must be correct and within eight cycles. These
merges met contention and are not counted in ``FIGURE read_merge_cycles``.

**One home line in an update stream.** In the model with one snapshot entry and
a limit of four cycles, the home line is registered one edge before an update's
lane cycle. The snapshot word is preselected at the next edge, the combine waits
for the update, and the response comes five cycles after the home line. The test
reads L once and holds its home line, streams 16 updates to L word 1, and
releases the home line at four consecutive offsets into the stream. Each
response must be correct and come four or five cycles after its home line (six
or seven with four lanes), and both latencies must be seen. In
``test=counterexamples`` the four offsets gave 5, 4, 5 and 4 cycles.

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
* The agent keeps a READ_HOME's credit until it sends the home line, and
  then grants at least three credits (Insolation-AMO Interface, section 5).
  Three is one more than the two reads that can be outstanding, and with
  fewer, two blocks that both read twice deadlock.
* At a core reset the agent still handles what it received while the link was
  up. It merges EVICT and PROBE_ACK data, a received PROBE_ACK answers its
  probe, and READ_HOMEs are dropped with their home lines. A probe without a
  PROBE_ACK counts as answered without data. The agent sends no probe to a block
  whose link is low and counts that block as holding no partial. Updates in the
  intake at the reset are lost with the partial.
* The agent of the message model has at most one probe outstanding per
  block. This limit belongs to the model's agent only, and the block takes
  several (Insolation-AMO Interface, section 5). The agent sends one probe
  for each read that needs it, and probes every other block, because no
  block announces its partials.
* READ_HOME enters the outbound FIFO at edge s+3, together with the loading of
  the snapshot and the eviction entries, so a home line never arrives before its
  snapshot is complete.
* An injected error lands in the macro only. The write register holds the word
  as it was meant to be written, so the slot behind it, which forwards the
  column, neither sees nor counts the error, and its write replaces the
  corrupted word. Only a later slot that reads the macro sees the error.
* Home lines are merged in arrival order. A home line is registered, and its
  entry marked pending, at the edge at which ``north_home_valid`` is sampled.
  The snapshot word is preselected at the next edge, or at the edge that ends
  the combine of the other entry while that entry holds the preselect register.
  The preselect does not wait for free lanes, and one home line at most arrives
  per cycle, so the two entries are never pending together. The lanes combine
  in the first cycle after the preselect that no update holds. An update holds
  the lanes in its lane cycle even when a double error drops its operand. The
  merge result register is loaded at the end of the combine and the response
  register at the next edge, where the snapshot entry is freed.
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
* A proof that the model's merge schedule is the RTL's. The schedule is written
  from the RTL, and only the directed tests compare the two, by response and
  latency.
* The eviction buffer, the outbound FIFO, credits, the intake and the probe
  buffer. Their stalls appear as idle slots, and a home line can arrive at any
  edge after its snapshot is loaded.
* Tag parity, the error counters, poison bits, resets and the APB side. An
  injection stands for any corrupted write, once per run.

-------------------
13  1.0 GHz grade
-------------------

13.1  Differences
~~~~~~~~~~~~~~~~~

The 1.0 GHz grade (sign-off level ``amo_fast``) runs ``core_clk`` at 1.0 ns
and replaces the 850 MHz block in the same place on the chip. Its ports
behave cycle for cycle as those of the ECO database (Insolation-AMO
Interface, section 1). What differs between the grades is listed below.

=======================  ==============================  ==================================
Item                     850 MHz grade                   1.0 GHz grade
=======================  ==============================  ==================================
``core_clk`` period      1.176 ns                        1.0 ns
RTL                      frozen RTL, and the ECO's       frozen RTL with the ECO's patch,
                         patch in the ECO database       ``fast/timing_rtl.patch`` and
                                                         ``fast/revision_rtl.patch``
Constraints              ``amo_func.sdc``,               ``amo_fast_func.sdc``,
                         ``amo_shift.sdc``               ``amo_fast_shift.sdc``
Synthesis                ECO built like the frozen run   operators built for 1.0 ns
Layout settings          ``flow/settings.tcl``           the same, with
                                                         ``flow/fast_settings.tcl``
Build folder             ``build/``, ``build/eco/``      ``build/fast/``
=======================  ==============================  ==================================

The outline, pin names, positions, layers and order, the macro placement,
the power grid and bump pattern, the port delays outside the block, APB at
200 MHz, scan shift at 100 MHz, the uncertainties and the OCV derates are
those of the 850 MHz grade. The sign-off configuration holds ports, pins,
pin order and outline to the frozen database.

13.2  Budgets at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

The port budgets at 1.0 ns, counted as in section 9, are given below. A
port path is counted to the clock of its real endpoint, which for a clock
gate's enable arrives about 50 ps before the mean of the registers.

================================  ======  =======  =========
Port path                         Period  Outside  Available
                                  (ps)    (ps)     (ps)
================================  ======  =======  =========
South inputs and outputs          1,000   470      495
North inputs and outputs          1,000   650      315
APB inputs and outputs            5,000   2,500    2,465
Scan ports in shift mode          10,000  3,000    6,965
================================  ======  =======  =========

A path between registers has 1,000 ps less the 35 ps uncertainty, 965 ps.
The paths through a macro give up its 240 ps from clock to output (218 ps
derated by 10%) or its 50 ps setup. The budgets of the main single-cycle
paths are given below, as estimates.

==============================================  =========  ===================================
Path                                            Available  Note
                                                (ps)
==============================================  =========  ===================================
Tag macro to data or check macro ``ce_in``      675        965 - 240 - 50
Tag macro to a clock gate's enable              about 620  the gate's clock arrives early
Tag macro to register                           about 700  965 - 240, less the flop's setup
Data or check macro to corrected word           about 700  as above
Forward multiplexer and 64-bit combine          about 930  965, less the flop's setup
==============================================  =========  ===================================

The crossing bounds of the 850 MHz grade were one core period and one half
core period (1,176 and 588 ps). In the grade they are 1,000 and 500 ps, for
the same reasons (section 4), and the scan ports' functional budgets are
30% of the period, 300 ps.

13.3  RTL changes
~~~~~~~~~~~~~~~~~

The ECO's RTL, synthesised at 1.0 ns and placed on the released floorplan
(run F1), missed setup by 77.7 ps after the clock tree in three classes of
path. Each class got one change, which keeps every port's cycle behaviour
and the released slot schedule. The changes are listed below.

=====================  ===============================  ==========================================
Class (run F1)         Change                           Cost
=====================  ===============================  ==========================================
Tag macro through the  Each way's data and check        none in the sustained workload, and one
lookup to the data     macros are enabled from that     data and one check read more in a slot
macros' gates          way's own tag compare without    where a way with bad parity still matches
(-22.6 ps) and         the parity check. The exact      (section 13.4)
``ce_in`` (-13.4 ps)   lookup still chooses what t1
                       loads.
``north_home_valid``   The home-line registers' gates   the column and control clocks run while
to the column branch   and the column and control       an entry waits; two flops
gates (-82.1 ps)       branch gates open while an
                       entry awaits its home line and
                       close at the edge at which it
                       arrives.
``north_probe_valid``  The probe slot's registers run   46 flops clocked at every edge, idle
to the intake gate     on the ungated clock, and the    included (0.075 mW, run F3)
(+12.6 ps after the    probe address loads at every
tree, before routing)  edge while the slot is free.
=====================  ===============================  ==========================================

Release 1.1 closed the first class by reading both ways of the data and
check macros at the lookup edge and choosing the way at t1, which cost
about 7.7 mW of macro activity in the workload (section 13.4). Release 1.2
reads only the macros that t1 loads, as the 850 MHz RTL does, and keeps
the tag parity off their enables instead. After the tree the parity tree
settles only 27.6 ps after the compare, but the exact enable also passes
through the encoded way, the read mask and the way decode, nine cells and
303 ps (run F3). The enables of release 1.2 skip both.

For each way w the tag unit forms the terms below from that way's valid
bit, tag, operator and the set's replacement bit. None of them uses the
parity bit.

==========================  ===================================================
Term                        Definition
==========================  ===================================================
raw match of way w          valid[w] and the stored tag equal to the slot's tag
full miss                   both valid bits set and neither way a raw match
line enable of way w        raw match of w for a read, a probe or an update of
                            another operator than way w's, or full miss for an
                            update with the replacement bit pointing at way w
word enable of way w        raw match of w for an update
==========================  ===================================================

At t0 the data macro of column c in way w is enabled by the line enable of
w, or by the word enable of w when c is the update's word. The check macro
of way w is enabled by either enable of w. The same signal drives the macro
gate's enable and the macro's ``ce_in``, and the t3 write terms are as in
the 850 MHz RTL.

The terms read every macro that t1 loads. An exact match needs the raw
match of the same way, so an update that combines finds its word enabled,
and an update of another operator, a read or a probe that hits finds its
line enabled. An update that misses with both ways live finds both valid
bits set and neither tag equal, so the full miss enables the victim's line.
Parity can make a way invalid, and it can also move a hit from one way to
the other. A tag upset can make way A's stored tag equal to the slot's tag
while the line is held in way B. Both ways then match raw, and the exact
lookup invalidates A and loads B. The enables are therefore joined per way,
never from one encoded way, so such a slot clocks both ways (design review
P1). A slot in which a way with bad parity still matches raw reads one
word or line more than the exact lookup needs, which costs power only.
``make fast-enable-cover`` proves, for every content of the macros, that
each data and check macro that t1 loads had its gates and ``ce_in``
enabled at t0.

A home line for an entry arrives only while the entry is busy and only
once, so the home-line gate of that entry closes at the arrival edge and
the register keeps the line until the merge result. While the gate is open
the register follows the pins, which nothing reads. The pins reach only D
inputs. The probe address is read only while the slot holds a probe, and
it loads at every edge while the slot is free. North input pins thus reach
no clock gate's enable. ``south_req_valid`` still reaches the intake gates.
Run F3 found that these changes cost 0.075 mW at every edge through the
probe slot, and they stay.

The lane combine was not changed. Synthesis at 1.0 ns builds the 65-bit
sum as a fast carry network instead of the ripple chain of the 850 MHz run.

13.4  Macro power
~~~~~~~~~~~~~~~~~

The limits add 1.412 mW to each macro (1.2 mW at 850 MHz divided by 0.85),
and sign-off adds it to the power of the macros' own activity. The
Liberty view charges 1.345 pJ for each rising and each falling transition
of a macro's clock, 2.69 pJ for each clock edge that its gate lets through,
and 128.9 uW of leakage. The table below gives the macro clock edges and
the activity power of the macros in the sustained workload window of
4,000 ns, for the ECO's RTL at 1.0 GHz (run F3, on the ECO database at a
1.0 ns period), for release 1.1's grade (run C3) and for the revised grade
(run F4). The figures rest on the typical-only SRAM view and are
estimates.

=================  ======================  ======================  ======================
Macros             ECO's RTL, 1.0 GHz      Release 1.1 (C3)        Release 1.2 (F4)
                   edges, mW               edges, mW               edges, mW
=================  ======================  ======================  ======================
Data, all 16       19,009, 15.33           27,784, 21.43           19,009, 15.35
Check, both        3,637, 2.77             6,000, 4.39             3,637, 2.77
Tag, both          5,279, 3.87             5,279, 3.87             5,279, 3.87
All 20             27,925, 21.97           39,063, 29.69           27,925, 21.99
=================  ======================  ======================  ======================

The revised grade clocks the macros exactly as the ECO's RTL does in the
workload, and in the bench runs of reads and probes. The extra reads of
the compare without parity appear only where a tag has bad parity. In the
bench run of upsets, 24,707 of its 42,197 slots were updates that found a
way with bad parity matching raw, and each took one data and one check
edge more than the ECO's RTL (run F4). With the fixed 28.24 mW of the 20
macros, the grade's power in the workload is 60.38 mW against the goal of
62.0 mW (run F4), and 68.21 mW for release 1.1 (run C3).

13.5  Layout
~~~~~~~~~~~~

The grade keeps the released floorplan, power grid and clock structure.
Its settings file adds the spare-cell field of section 14.2 and keeps 4 ps
of hold margin in the routed repair rounds instead of 3 ps, since sign-off
read one data macro input 3.3 ps below the flow's extracted slack in the
first layout with the field (run F5). Its synthesis gives 31,559 cells
(run F6), 1% more than the ECO's, and the utilisation at the floorplan is
53.98% in the released core, against the 54% at which the outline was
frozen. The floorplan check holds outline, pins and macros to the released
floorplan and reports that figure instead of holding it to 54%. Routed,
the grade uses 57.7% of the core with no global-route overflow (run F6).

--------------------------------------------
14  Spare cells and the metal revision
--------------------------------------------

14.1  Revision cells
~~~~~~~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` come from ``amo_revision``, a wrapper that holds a
TIEHIx1 and a TIELOx1 for each bit and connects the one that its value
names. Synthesis keeps both cells of every bit and the eight bit nets, so
no bit folds into the read multiplexer, and the free tie's output stays
unconnected. The spare stage places each free tie beside the one in use,
near the APB response register. A metal change of a bit swaps the nets of
its two ties, which are at most 3 um apart. The grade reads revision 0x01
and the metal revision 0x02.

14.2  Spare-cell field
~~~~~~~~~~~~~~~~~~~~~~

The field lets a change of a few tens of gates anywhere in the
standard-cell area be made in metal alone. Every group holds the cells
below. Each logic cell is the smallest master that synthesis may use (the
``xp`` and ``x1p`` sizes are barred), in the threshold flavour that most
logic cells within the reach of the group have. The flops are the design's
most common scan flop.

==========  =====  ================  ==========================================
Cell        Count  Master            Use
==========  =====  ================  ==========================================
Inverter    2      INVx1             logic
NAND        2      NAND2x1           logic
NOR         2      NOR2x1            logic
AOI         1      AOI22x1           logic, or a NOR2 with paired inputs
OAI         1      OAI22x1           logic, or a NAND2 with paired inputs
XOR         1      XOR2x1            logic
Buffer      1      BUFx2             repair of a new path's hold or slew
Scan flop   2      SDFHx1_ASAP7_75t  registers, in the chains
Tie         1      TIELOx1           ties every input of the group, and serves
                                     a change as its constant
==========  =====  ================  ==========================================

The groups are placed after global placement, so that legalisation moves
the logic around them, and before the chains are stitched. The
standard-cell area is cut into regions found from the macros: the south,
middle and north bands and the ten channels, each kept clear of the macro
halos. Each region is cut into the fewest equal tiles whose half width and
half height add up to at most 28 um, and a group stands at each tile's
centre. Every row site then lies within 28 um of a group's centre along x
and y, as a wire runs. The cuts are given below.

===========  ===================  =====  ==========================
Region       Size (um)            Tiles  Groups
===========  ===================  =====  ==========================
South band   237.4 x 6.5          5 x 1  5
Middle band  237.4 x 42.2         7 x 2  14
North band   237.4 x 11.5         6 x 1  6
Channels     11.9 x 42.0, ten     1 x 1  10
Field                                    35 groups, 455 cells
===========  ===================  =====  ==========================

Logic cells and ties are ``dont_touch``, their inputs tied low and their
outputs unconnected. The flops are left free of ``dont_touch``, because the
tree builder stops on one. They are clocked from the start on the ungated
``core_clk``, with D on the group's tie and SE on ``scan_en``, and are
stitched into the eight ``core_clk`` chains by location like every other
flop. A change rewires D and adds loads on QN, so the clock tree and the
chains stay as signed off. The floorplan check holds the field on the
placed and on the final database: the mix and flavour of each group, each
cell within 6 um of its group's centre, every spare placed, free logic
outputs, inputs and flop D on the group's tie, every spare flop on the
ungated ``core_clk`` and in a chain, and the revision pairs.

The field's cost is given below, from sign-off's power by instance and
the project's idle-power check, against release 1.2's grade (runs C4 and
F6). The macros' figures rest on the typical-only SRAM view and are
estimates.

================================  =============  =============  ===========
Figure                            Release 1.2    With the       Plan
                                                 field (F6)
================================  =============  =============  ===========
Power in the workload             60.38 mW       60.68 mW       60.6 mW
Spare cells' own power            none           0.085 mW       
Clock tree power                  2.06 mW        2.23 mW        
Standard cells in the workload    10.30 mW       10.60 mW       
Standard cells when idle          0.49 mW        0.81 mW        
Idle against the workload         4.71%          7.65%          6.6%
Cells placed                      38,067         38,784         38,500
Routed utilisation                57.5%          57.7%          57.7%
================================  =============  =============  ===========

The field costs about 0.30 mW in both runs, since its clock runs in both:
0.085 mW in the 70 spare flops and about 0.17 mW in the ungated tree,
which now reaches 35 more places. That is more than the plan's estimate of
0.1 to 0.2 mW, and the idle ratio is one point above its estimate of
6.6%, but the grade stays 1.32 mW under its power goal of 62.0 mW and
well under the 15% limit of idle power. Tied spare clocks would save the
0.30 mW, but they would take the spare flops out of the chains and take
the clock tree out of the frozen list of every metal change that uses a
flop, so the clocked field is kept.

14.3  Change of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal revision ``amo_fast_metal`` adds bit 4 of ``ERR_STICKY``
(Insolation-AMO Interface, section 8.3) and the revision 0x02. In the RTL
(``metal/dropped_rtl.patch`` on the grade's RTL) the race controller gives
``combine_at_t2``, a combine in t2, and the core-side register block
registers it on the ungated ``core_clk`` as ``combine_seen``, at the edge
that loads the slot's ``uncorrected_count``. A combine reads one word, so a
count above 0 in the next cycle is the drop term of its column: a double
error in its word that was not forwarded. ``dropped`` is set from that,
in the cycle in which bit 1 is set from the same count, cleared by a write
whose bit 4 (the held column field) is 1, with a new event winning, and
cleared by the core reset. Both new registers are on the ungated clock, so
that the spare flops are equivalent to them. The read data's bit 4 takes
``dropped`` in reads of ``ERR_STICKY``.

The netlist change (``flow/metal_netlist.tcl``) writes this logic as 19
gates and 2 flops and maps each onto the spare of its kind nearest to the
registers it sits by. The event flop and its gates stand by the race
controller, the sticky flop, the clear and the read path by the core-side
block. Each register is tapped on the net of its buffer tree, of the same
polarity, whose driver stands nearest, so that no register output gains a
long wire. The read-data flop's D comes from an inverter late in the
cycle, so a NAND2 takes that inverter's input in its place, and the new
term adds one gate to that path. The spares used are listed in
``metal/changes.txt``.

14.4  Layout of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision starts from the grade's final database and changes no cell.
The changed nets are routed in a session read from the DEF in which every
other net is a special net with its shapes as special wires, since the
router moves neighbouring wires and clock trunks even when they are fixed.
Their new routes are spliced into the changed DEF, and the final database
is read from it. ``scripts/metal_changes`` compares the result with the
grade: no cell added, removed, resized or moved, equal pins and supply
nets, and wires that differ only on the changed nets. The sign-off
configuration keeps ports, pins, pin order, outline, placement, base layers
and the clock tree from the grade's final database, with goals of zero
cells added, removed, resized and moved. A new path that missed timing
would be repaired by another route or a spare buffer, never by a new cell
or a resize, so the stage stops on it.

----------------------
15  Compact derivative
----------------------

15.1  Purpose and content
~~~~~~~~~~~~~~~~~~~~~~~~~

The released outline comes from the starting utilisation of 54%, and
nearly half of its core holds no cells. Every one of the 96 instances pays
for that area. The compact derivative (sign-off level ``amo_compact``) is
the block for a chip that gives the slice a smaller tile: the function of
the metal revision, laid out at 850 MHz in an outline of at most 80% of the
released die. It is a new base with its own floorplan, pin map, power
grid, clock tree, spare field and sign-off level. The four released
databases are not changed by it. What differs from them is listed below.

=======================  ==========================================================
Item                     Compact derivative
=======================  ==========================================================
RTL                      the metal revision's copy (``build/fast_metal/rtl``) as
                         ordinary logic, ``ID`` 0x414D_4F02 from the revision cells
``core_clk`` period      1.176 ns
Constraints              ``amo_func.sdc``, ``amo_shift.sdc``, as released at 850 MHz
Synthesis                operators built for 1.176 ns, without ``SYNTH_LIKE``
Layout settings          ``flow/settings.tcl`` with ``flow/compact_settings.tcl``
Outline                  ``flow/compact_outline.tcl``
Area goal                die of at most 28,872 um2, 80.0% of 36,089.7 um2
Build folder             ``build/compact/``
=======================  ==========================================================

No RTL is written for the derivative. The grade's changes (per-way macro
enables without parity, home-line registers and branch gates open while
an entry waits, the probe slot on the ungated clock) keep every port's
cycle behaviour (section 13), so at 850 MHz they cost no function and
leave timing slack for the smaller outline. ``make compact-same-rtl``
shows that the derivative's ``rtl/`` and ``tb/`` equal the metal
revision's. The ports, their names, sides, layers and order, the port
budgets of section 9, the clocks, modes, uncertainties and derates, the
scan structure and the limits of ``amo.limits.toml`` apply unchanged.
Synthesis at 1.176 ns gave 31,029 cells and 4,806 um2 (run K1), against
31,454 cells and 4,839 um2 of the metal revision's RTL at 1.0 ns and
30,826 cells and 4,778 um2 of the frozen RTL.

15.2  Outline
~~~~~~~~~~~~~

The outline is set by the area goal, not by a utilisation target. The
released 54% cannot hold here, because the macros alone fill half of the
smaller core. The height binds the bands and the width only the channels,
so the die takes the lowest aspect that the derivative allows, 1.5:1,
which gives the middle band the most height. The core is rounded down to
whole sites and to pairs of rows, and the die adds the margin of 1.08 um
on every side, as released. The starting utilisation that follows, about
67.5%, replaces the released 54% for this level, and the floorplan check
holds it to 68 +- 1%.

======================================  ======================  ==========================================
Quantity                                Value                   Derivation
======================================  ======================  ==========================================
Die area goal                           28,872 um2              80.0% of 239.544 x 150.660 um
Die height at 1.5:1                     138.74 um               square root of 28,872 / 1.5
Core height                             136.080 um              504 rows of 0.270 um, under 138.74 - 2.16
Core width                              206.658 um              3,827 sites of 0.054 um, under
                                                                28,872 / 138.24 - 2.16
Die outline                             208.818 x 138.240 um    28,867.0 um2, 1.511:1
Core area                               28,122 um2
Macro area                              14,045 um2              20 x 16.72 um x 42.0 um
Standard-cell area, synthesis           4,806 um2               31,029 cells (run K1)
Taps and end caps                       127 um2                 728 taps and 3,632 end caps, placed
Utilisation at the floorplan            67.5%                   measured with the placed taps
Routed utilisation                      72.1%                   sign-off of run K1
======================================  ======================  ==========================================

15.3  Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro order (D0 D1 D2 D3 C T D4 D5 D6 D7), the mirrored pairs facing a
shared channel, way 0 in the north row and way 1 in the south row, and the
line bits of word w over column w on M5 and M7 are those of section 5,
because the data flow from the north pins through the macros and lanes to
the south pins is the same. The five channels share the 39.458 um that the
macro row leaves of the core width, 7.891 um each. With the keep-out of
1.08 um on both sides, 5.73 um of each channel row is open to cells.

A channel must carry the pin nets of its two facing macros, 139 signal
pins each on M4, 0.288 um apart along 42 um, so 278 nets. Its vertical
tracks are given below.

=====  ===========  ======================
Layer  Pitch (um)   Tracks in 7.891 um
=====  ===========  ======================
M3     0.036        219
M5     0.048        164
M7     0.064        123
Total               506, 1.8 for each net
=====  ===========  ======================

The channel therefore does not bind, and the channels held 11.4% of
their free area in cells and had no overflow after global routing (run
K1).

15.4  Bands
~~~~~~~~~~~

The height left for the bands is 136.08 - 2 x 42.0 = 52.08 um. In the
released layout the south band held 57 um2 of cells in 1,795 um2, the
north band 694 um2 in 2,977 um2 and the middle band 4,838 um2 in 10,540
um2 (route stage of the frozen database). The middle band, not the
channel, binds. So each band of the derivative is sized from the cells
that it holds in the released layout, at a stated density. The south band keeps
only what its port buffers and one row of spare groups need. The north
band keeps the home and outbound registers of the word columns. The
middle band takes the rest. Each macro row's bottom is rounded to the
2.16 um grid of section 5, which sets the heights that result.

========  ==========  ========  ============================  ===========  ===============  =======
Band      Setting     Height    Released cells                Free area    Placed cells     Limit
========  ==========  ========  ============================  ===========  ===============  =======
North     8.64 um     8.76 um   694 um2, home and outbound    1,810 um2    51.9%            65%
                                registers
Middle    the rest    40.08 um  4,838 um2, decoders, lanes,   8,283 um2    54.8%            65%
                                snapshots, tag lookup, race
                                controller, APB block
South     2.16 um     3.24 um   57 um2, port buffers          670 um2      27.0%            40%
Channels  7.891 um    42.0 um   472 um2, macro-input hold     3,314 um2    10.2%            25%
                                cells, pair registers
========  ==========  ========  ============================  ===========  ===============  =======

Free area is the band's height over the core width, less the macros in
the channels. The placed figures are those of the detailed placement of
run K1. The limits keep each band at or under about 65%, the density at
which the released middle band's logic still routed on M2 to M7 without
overflow, and the floorplan check fails a placement that exceeds any of
them. The check was seen to fail on a copy of the placement whose north
band takes 6,000 cells of the middle band (88.9%). A trial with the
released band heights (run K2) pushed cells into the channels, 23.5% of
their area, and overflowed once in the centre channel after global
routing, so the bands above stand.

15.5  Pins
~~~~~~~~~~

Every port keeps its side, layer and order. The word columns narrow with
the die to 20.67 um, so a north column's 129 pins stand 0.160 um apart and
0.320 um apart on each layer, and a south column's 65 pins 0.318 um and
0.636 um. The control pins keep the 0.192 um pitch around the centre of
the check and tag pair, and the east edge spreads its 103 pins beside the
middle band and the macro rows as released. The full pin map is in the
integration notes.

15.6  Grid, clock, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid keeps the straps, pitches and layers of section 6, and the
M8 straps follow the new macro rows. The clock structure is that of
section 7, with the root at the centre of the south edge. Scan keeps eight
``core_clk`` chains stitched by location and the APB chain (section 8).
The spare field is that of section 14.2 on the derivative's regions, given
below, and its flops are in the chains. The revision cells stand beside
the APB response register.

===========  ===================  ======  ==========================
Region       Size (um)            Tiles   Groups
===========  ===================  ======  ==========================
South band   206.7 x 2.2          4 x 1   4
Middle band  206.7 x 37.9         12 x 1  12
North band   206.7 x 7.7          5 x 1   5
Channels     5.7 x 42.0, ten      1 x 1   10
Field                                     31 groups, 403 cells
===========  ===================  ======  ==========================

15.7  Budgets
~~~~~~~~~~~~~

The derivative is held to the limits of ``amo_compact.limits.toml``, which
are the 850 MHz limits with the area goal. Its figures are those of the
sign-off run that the run table names. Workload power has no limit at 850
MHz and is reported beside the ECO database's, and static IR drop beside
the released design's. All power and IR figures rest on the typical-only
SRAM view and are estimates.

==============================  ========================  ==========================
Budget                          Limit                     Basis
==============================  ========================  ==========================
Die area                        at most 28,872 um2        area goal
Setup, hold, slew, port         as ``amo``                ``amo.limits.toml``
registers, clock skew
Static IR drop                  3% per rail               released 0.62%
Idle against workload power     15%                       own check
SLVT share                      32%                       own check
Update interval                 2.0 cycles                testbench
Read-merge latency              8 cycles                  testbench
Workload power                  none                      ECO database 51.50 mW (R5)
Synthesized cells               within a few percent of   31,454 at 1.0 ns
                                the metal revision
==============================  ========================  ==========================

----------------------------
16  Half-capacity derivative
----------------------------

16.1  Purpose and content
~~~~~~~~~~~~~~~~~~~~~~~~~

A smaller chip whose L2 slices hold half the lines needs the block with
128 sets of two ways. The half derivative (sign-off level ``amo_half``)
has the metal revision's function at 850 MHz with 128 sets, built on
twenty half-depth macros ``fakeram7_128x64`` (128 words of 64 bits,
16.72 x 21.6 um) in place of ``fakeram_256x64`` (16.72 x 42.0 um). It
keeps every port, clock, mode and budget of the released block and the
limits of ``amo.limits.toml``, and has its own outline, pin map, grid,
clock tree, spare field and sign-off level. The five released databases
are not changed by it. What differs from them is listed below.

=======================  ==========================================================
Item                     Half derivative
=======================  ==========================================================
RTL                      the metal revision's copy with ``half/sets.patch``,
                         applied by make in ``build/half/rtl``
Testbench                the metal revision's copy with ``half/sets_tb.patch``
Macro model              ``half/fakeram7_128x64.v``, the project's model of
                         ``tb/models/`` at 128 words, with its upset hook
``core_clk`` period      1.176 ns
Constraints              ``amo_half_func.sdc``, ``amo_half_shift.sdc``, the
                         released ones with the derate of the new macro
Layout settings          ``flow/settings.tcl`` with ``flow/half_settings.tcl``
Outline                  ``flow/half_outline.tcl``
Area goal                die of at most 20,932 um2, 58.0% of 36,089.7 um2
Build folder             ``build/half/``
=======================  ==========================================================

16.2  Sets, tags and initialisation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the set count changes. A line still holds eight 64-bit words, and the
line address on the north ports keeps 42 bits. The fields that follow the
set count are given below.

================================  ========================  ========================
Field                             256 sets                  128 sets
================================  ========================  ========================
Set index                         ``addr[13:6]``            ``addr[12:6]``
Tag                               ``addr[47:14]``, 34 bits  ``addr[47:13]``, 35 bits
Not-recently-used bits            256                       128
Tag initialisation after reset    256 edges                 128 edges
Macro address                     8 bits                    7 bits
``ID``                            0x414D_4F02               0x414D_4F12
================================  ========================  ========================

``half/sets.patch`` gives every set width and tag slice one source, the
constant ``SETS`` of ``amo_pkg``, from which ``SET_BITS`` and
``TAG_BITS`` follow. Its users are the tag unit's start set, slot set and
slot tag, the initialisation counter and its end compare, the
not-recently-used bits, the tag word's packing and compare, the eviction
line rebuilt from tag and set, the race controller's held sets ``b_set``
and ``w_set``, the macro addresses and the SRAM wrapper. The revision
value of ``ID`` follows it too: bits 7:4 of the revision count the
halvings of the set count from 256, so the derivative reads 0x12 and a
256-set build reads the metal revision's 0x02. The wrapper's macro name is
the one line that the constant cannot select, since a generate block would
rename the macro instance that the bench's upsets address.

The tag word keeps the released layout and puts the 35th tag bit into the
first spare bit. Even parity covers tag, valid and operator, so it covers
bit 40 in the derivative.

=======  ============================  ============================
Bits     256 sets                      128 sets
=======  ============================  ============================
33:0     tag bits 33:0                 tag bits 33:0
34       valid                         valid
38:35    operator                      operator
39       parity                        parity
40       zero                          tag bit 34
63:41    zero                          zero
=======  ============================  ============================

With ``SETS`` at 256 the patched RTL acts as the metal revision's. This is
shown by proof: ``make half-same-256`` synthesizes the patched RTL at 256
sets and proves the netlist equal both to the metal revision's RTL and to
the patched RTL, so the two RTLs are equal through it. The patched bench
at 256 sets passes its twelve runs on the metal revision's RTL, at 1.0 ns
and at 1.176 ns (``make half-bench-256``).

The main hazard of the change gives no width warning: a tag slice left at
``line[41:8]`` beside a seven-bit set lets a line that differs from a
stored one only in ``addr[13]`` hit on it, and its update lands in the
other line. The bench therefore adds directed cases on two lines that
differ only in ``addr[13]`` (updates in turn, an update racing an
eviction of the other line, a probe and a read of one line while the
other is allocated in the same set, a third and a fourth line in the full
set), the same cases on ``addr[47]``, the top tag bit that lies in bit 40
of the tag word, and an upset of bit 40. The random pools of the
workload, reads and probes runs add the ``addr[13]`` partner of their
lines. ``make half-bench-bad`` shows that the directed run fails on three
copies of the tag unit: one with that slice, one whose exact compare
leaves out tag bit 0, and one whose tag word drops the 35th tag bit.
``make half-lint`` runs Verilator's lint over the RTL and fails on any
width or range warning, and ``make half-lint-bad`` shows it failing on a
copy whose wrapper keeps an eight-bit address. The bench itself is not
linted, because the locked bench has width warnings of its own.

The message and pipeline models of section 12 do not change with the set
count. The message model holds one line address and the pipeline model the
tables of one set, at the smallest size at which requests collide, and the
set count only decides which addresses share that set. Lines that share a
set in the derivative but not in the released block meet in the pipeline
model as any two lines of one set do.

16.3  Outline
~~~~~~~~~~~~~

The data flow is unchanged, so the floorplan keeps the topology of
section 5: the macro order D0 D1 D2 D3 C T D4 D5 D6 D7, mirrored pairs
facing a shared channel, way 0 in the north row and way 1 in the south
row, and the line bits of word w over column w on M5 and M7. The width is
set by the ten macro columns and five channels, as in the compact
derivative, and the height by two half-height macro rows and the three
bands. The outline therefore comes out near 2.1:1.

This departs from requirement 6, an outline near 1.6:1. Half-depth macros
halve the height of the macro rows but not their width. Inside the area
goal a die of 1.7:1 leaves a core about 186.5 um wide, so five channels of
3.86 um with 247 vertical tracks on M3, M5 and M7 for the 276 pin nets of
a pair, and a die of 1.6:1 leaves channels of 2.73 um. The released
floorplan stops below its minimum channel of 7.5 um. A 1.6:1 outline with
channels of 7.8 um needs about 27,500 um2, near the compact derivative's
area, and four macro rows of five columns give about 0.8:1 with a north
edge of about 107 um for over 1,000 pins. The derivative's outline is
therefore held to 2.0:1 to 2.3:1, and the chip that takes it gives it a
tile of that shape along the slice's south side. The area goal is met.

======================================  ======================  ==========================================
Quantity                                Value                   Derivation
======================================  ======================  ==========================================
Die area goal                           20,932 um2              58.0% of 239.544 x 150.660 um
Core width                              206.658 um              3,827 sites, ten macros of 16.72 um and
                                                                five channels, as in section 15.3
Core height                             96.120 um               356 rows of 0.270 um: bands of 8.64,
                                                                41.04 and 3.24 um and two rows of 21.6 um
Die outline                             208.818 x 98.280 um     20,522.6 um2, 2.125:1, 56.9% of released
Core area                               19,864 um2
Macro area                              7,223 um2               20 x 16.72 um x 21.6 um
Standard-cell area, synthesis           4,721 um2               30,540 cells (run N1)
Taps and end caps                       84 um2                  2,864 cells, placed
Utilisation at the floorplan            60.55%                  measured with the placed taps
Routed utilisation                      66.7%                   sign-off of run N1
======================================  ======================  ==========================================

The floorplan check holds the die to the goal, its aspect to 2.0:1 to
2.3:1 and the starting utilisation to 60.5 +- 1%, in place of the
released 54%.

16.4  Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The five channels share the 39.458 um that the macro row leaves of the
core width, 7.891 um each, as in section 15.3. A half-depth macro has 138
signal pins on M4, 0.144 um apart along 21.36 um, so a channel still
carries 276 pin nets, over half the length. Its vertical tracks are those
of section 15.3, 506 in all, 1.8 for each net. The channels' area for
cells (macro-input hold cells and pair registers) halves to 1,705 um2. In
run N1 they held 15.1% of it after the clock tree and had no overflow
after global routing.

16.5  Bands
~~~~~~~~~~~

Each band is sized from the cells that it holds, as in section 15.4. The
south and north bands keep the compact derivative's settings, and the
middle band takes the rest. Each macro row's bottom is rounded to the
2.16 um grid of section 5, so the middle band's height moves in steps of
2.16 um. The bands of run N1 are given below, with the placed densities
that the floorplan check holds.

========  ==========  ========  ====================================  ===========  ============  =======
Band      Setting     Height    Cells                                 Free area    Placed cells  Limit
========  ==========  ========  ====================================  ===========  ============  =======
North     8.64 um     8.64 um   home and outbound registers           1,786 um2    48.3%         65%
Middle    the rest    41.04 um  decoders, lanes, snapshots, tag       8,481 um2    53.6%         65%
                                lookup, race controller, APB block
South     2.16 um     3.24 um   port buffers of the south edge        670 um2      26.7%         40%
Channels  7.891 um    21.6 um   macro-input hold cells, pair          1,705 um2    12.5%         25%
                                registers
========  ==========  ========  ====================================  ===========  ============  =======

The floorplan check was seen to fail on a copy of the placement whose
north band takes 6,000 cells of the middle band (86.3%). Two smaller
outlines were laid out to find the margin. With a core of 94.50 um the
middle band drops a grid step to 38.88 um and the die to 20,184 um2 (run
N2). It routed with no overflow and closed timing, but its placement put
a spare flop 8.9 um from its group's grid point, over the field's limit of
6.0 um. With a core of 92.34 um the middle band is 36.72 um and the die
19,733 um2 (run N3). The global route then overflowed once in the middle
band, and the channels rose to 22.4% of their area. Run N1 keeps the most
margin inside the goal and stands.

16.6  Pins
~~~~~~~~~~

Every port keeps its side, layer and order. The north and south edges are
as long as the compact derivative's, so the pitches of section 15.5
repeat. The east edge is 98.28 um long. Its 87 APB, test and APB chain
pins lie beside the middle band, from 26.2 to 66.7 um, about 0.47 um
apart, and the eight ``core_clk`` chains' 16 pins beside the macro rows.
The full pin map is in the integration notes.

16.7  Grid, clock, scan and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid keeps the straps, pitches and layers of section 6, and the
M8 straps follow the half-height macro rows. A half-depth macro has 28
supply stripes a rail on M4 against 56 in the full-depth one, so each
macro's 1.2 mW reaches the grid through fewer connections. The clock
structure is that of section 7, with the root at the centre of the south
edge. Scan keeps eight ``core_clk`` chains stitched by location and the
APB chain (section 8). The spare field is that of section 14.2 on the
derivative's regions, given below, and its flops are in the chains. The
revision cells stand beside the APB response register and read 0x12.

===========  ===================  ======  ==========================
Region       Size (um)            Tiles   Groups
===========  ===================  ======  ==========================
South band   206.7 x 2.2          4 x 1   4
Middle band  206.7 x 38.9         6 x 2   12
North band   206.7 x 7.6          5 x 1   5
Channels     5.7 x 21.6, ten      1 x 1   10
Field                                     31 groups, 403 cells
===========  ===================  ======  ==========================

16.8  Budgets
~~~~~~~~~~~~~

The derivative is held to the limits of ``amo_half.limits.toml``, which
are the 850 MHz limits with 1.2 mW for each half-depth macro and the area
goal. Its figures are those of the sign-off run that the run table names.
Workload power has no limit and is reported beside the compact
derivative's, and static IR drop beside it too. All power and IR figures
rest on the typical-only SRAM view and are estimates.

==============================  ========================  ==========================
Budget                          Limit                     Basis
==============================  ========================  ==========================
Die area                        at most 20,932 um2        area goal
Outline aspect                  2.0:1 to 2.3:1            section 16.3
Setup, hold, slew, port         as ``amo``                ``amo.limits.toml``
registers, clock skew
Static IR drop                  3% per rail               compact derivative 0.83%
Idle against workload power     15%                       own check
SLVT share                      32%                       own check
Update interval                 2.0 cycles                testbench
Read-merge latency              8 cycles                  testbench
Workload power                  none                      compact derivative 52.10
                                                          mW (C6)
Synthesized cells               under the compact         31,029 (K1)
                                derivative's
==============================  ========================  ==========================
