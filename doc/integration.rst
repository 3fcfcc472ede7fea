.. ----------------------------------------------------------------------
.. integration.rst  Placing and connecting the amo block
.. ----------------------------------------------------------------------

================================
Insolation-AMO Integration Notes
================================

------------
1  Block
------------

Insolation-AMO (top module ``amo``) is the update-only line cache and merge
engine of one L2 slice, a flat ASAP7 block with 20 SRAM macros
(``fakeram_256x64``), clocked by ``core_clk`` at 850 MHz and ``apb_pclk`` at
200 MHz. It comes as four databases with one outline, pin map and power
grid, and as two derivatives of smaller outlines for other chips: the
compact derivative (section 13) and the half derivative with 128 sets in
half-depth macros (section 14). The frozen database is the signed-off design, built by ``make final``
in ``build/final/``, with the poison outputs tied low. The ECO database is
built from it by ``make eco`` in ``build/eco/final/`` and drives the poison
outputs (section 10). The 1.0 GHz grade and its metal revision are
described in sections 11 and 12. Coordinates are in um from the lower left corner of
the die, the block's origin.

Unless a figure names another source, it comes from run C1, the
``make signoff`` of a fresh clone of commit ``32e9841``, which gave SIGNOFF
PASS for both databases (``build/signoff/amo/report.json`` and
``build/signoff/amo-eco/report.json``). Its layouts are the same, byte for
byte, as those of runs W3 and E1.

----------------------
2  Outline and pins
----------------------

2.1  Outline
~~~~~~~~~~~~

The outline was fixed at RTL freeze (Insolation-AMO Specification, section
5.1). The die is 239.544 x 150.660 um (36,089.7 um2) and the core runs from
(1.080, 1.080) to (238.464, 149.580) (35,251.5 um2), in 550 rows of 4,396
sites of 0.054 x 0.270 um. The macro rows lie at y 8.64 to 50.64 (way 1)
and y 95.04 to 137.04 (way 0). Standard cells and macros fill 57.2% of the
core.

2.2  Pin map
~~~~~~~~~~~~

The pins are placed by ``flow/floorplan.tcl``. The counts below are taken
from the ``PINS`` section of ``build/final/amo.def``. Every signal pin lies
on the die edge, and the west edge has none.

=====  ===  ===  ===  ===  =====  ==============================================
Edge   M4   M5   M6   M7   Total  Port groups
=====  ===  ===  ===  ===  =====  ==============================================
North  0    570  0    561  1,131  ``north_`` (coherence agent)
South  0    330  0    321  651    ``south_`` (L2 slice), ``core_clk``,
                                  ``core_rst_n``
East   52   0    51   0    103    ``apb_``, ``test_mode``, ``scan_en``,
                                  ``scan_in``, ``scan_out``
=====  ===  ===  ===  ===  =====  ==============================================

The position of each port group along its edge is given below.

=====  ==============================================  =====  ========================
Edge   Ports                                           Pins   Position
=====  ==============================================  =====  ========================
North  ``north_home_line`` (M5), ``north_msg_line``    1,032  word w over column w,
       (M7), ``north_msg_poison`` (M5)                        x 1.164 to 238.380
North  other ``north_`` ports                          99     x 110.364 to 129.180
South  ``south_rsp_line`` (M5 and M7 alternating),     520    word w over column w,
       ``south_rsp_poison``                                   x 1.260 to 238.284
South  other ``south_`` ports                          129    x 107.292 to 132.252
South  ``core_clk`` (M5), ``core_rst_n`` (M7)          2      x 119.580, x 119.760
East   ``apb_`` ports, ``test_mode``, ``scan_en``,     87     y 50.892 to 94.764
       ``scan_in[8]``, ``scan_out[8]``
East   ``scan_in[7:0]``, ``scan_out[7:0]``             16     section 7
=====  ==============================================  =====  ========================

Word w is line bits 64w+63 to 64w. A north column holds 129 pins in about
23.7 um (0.368 um apart on each layer), a south column 65. The control pins
stand at a 0.192 um pitch around the centre of the check and tag pair.
Pin shapes are 0.024 x 0.084 um on M5, 0.032 x 0.070 um on M7,
0.084 x 0.024 um on M4 and 0.070 x 0.032 um on M6.

2.3  Layers, blockages and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals are routed on M2 to M7 and the clock trees on M4 to M7, and the
428,687 um of routed wire lies on M2 to M7 only. M1 and M2 carry the supply
rails, M5 to M7 supply straps beside signals, and M8 and M9 the supply mesh
alone. M9 is the top supply layer. The DEF has no blockage statements, but
the abstract (``amo.lef``) is written with its occupied layers bloated and
obstructs M1 to M9 over the whole die. The top therefore routes no signal
over the block and reaches each pin from outside the die edge on the pin's
layer. Only the bump layer above M9 crosses the block, to land on the M9
supply pins.

------------------
3  Power hookup
------------------

3.1  Grid
~~~~~~~~~

The grid is built by ``flow/pdn.tcl``. The straps of each rail, as the
DEF's special nets hold them, are given below with the pitch of one rail.

=======  ==========  ==========  ==========================================
Layer    Width (um)  Pitch (um)  Placement
=======  ==========  ==========  ==========================================
M1, M2   0.018       0.54        rails on the row edges
M5       0.120       5.4         over the core, at 2.16 over each macro
M6       0.288       5.4         over the core
M7       0.544       10.8        over the core
M8       1.6         10.8        beside the macro rows
M8       2.0         7.2         over the two macro rows
M9       1.6         10.8        22 straps a rail, y 1.071 to 149.589
=======  ==========  ==========  ==========================================

The M9 straps are the ``VDD`` and ``VSS`` pins of the abstract. ``VSS`` straps
are centred at x = 3.08 + 10.8k and ``VDD`` straps at x = 8.48 + 10.8k, for
k = 0 to 21, 3.8 um apart from edge to edge.

3.2  Bumps assumed by sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR analysis of sign-off feeds the grid from bump pads of 16 um at a 50 um
pitch for each rail, with the two rails 25 um apart along x on a grid
centred on the die. Under each pad a source point stands every 4 um along
each M9 strap of its rail. ``scripts/bump_sources`` lists them from the
DEF, and they are the ``[power]`` sources of ``signoff/amo.toml``. The pads
are given below.

=====  ==========================================  =====================  ======
Rail   Pad centres, x                              Pad centres, y         Points
=====  ==========================================  =====================  ======
VDD    7.272, 57.272, 107.272, 157.272, 207.272    25.33, 75.33, 125.33   84
VSS    32.272, 82.272, 132.272, 182.272, 232.272   25.33, 75.33, 125.33   72
=====  ==========================================  =====================  ======

The chip's bumps must land on these straps near these 15 positions for each
rail, because the measured drop holds only for them. Another bump grid over
the block needs its own IR analysis at the top.

3.3  IR budget
~~~~~~~~~~~~~~

The limit is 3% static drop on each rail (``ir_drop_pct`` in
``signoff/amo.limits.toml``), 21 mV at the 0.70 V of the typical corner. The
block is flat, so the whole limit is spent inside it, and the drop from the
package to the pads is not part of it. The run measured 0.529% (3.70 mV) on
``VDD``, worst at ``u_tag_way1.u_ram`` (135.148, 29.808), and 0.617%
(4.32 mV) on ``VSS``, worst at ``clkbuf_leaf_0_core_clk`` (66.96, 96.12). The
drop comes from the power of the sign-off workload, 51.5 mW, of which
43.1 mW is in the macros. The drop is therefore an estimate (section 9).

-----------------
4  Clock entry
-----------------

``core_clk`` (1.176 ns) enters on the south edge at x 119.580 on M5 and
``apb_pclk`` (5.0 ns, asynchronous) on the east edge at y 57.036 on M4. Both
run at 10 ns in scan shift. ``core_clk`` runs from its pin to the middle of
the block and then in a balanced trunk to ten branch gates, with the leaf
clock gates below them (163 gates), built of LVT buffers only.

The insertion delay from each clock pin is given below. Earliest, latest
and skew come from ``make check-skew`` on the extracted routed database
(``build/repair/clock_skew.rpt``), over every register and macro clock pin.
The mean is the ``clock_arrival`` figure of sign-off at the registers.

==========  ======  ========  ========  ========  ========
Clock       Corner  Earliest  Latest    Mean      Skew
                    (ps)      (ps)      (ps)      (ps)
==========  ======  ========  ========  ========  ========
core_clk    SS      254.3     275.6     268.0     21.3
core_clk    FF      145.0     159.6     154.5     14.6
apb_pclk    SS      56.8      58.1      57.1      1.4
apb_pclk    FF      33.5      34.7      33.9      1.2
==========  ======  ========  ========  ========  ========

The port budgets of section 6 count from the mean arrival, not from the
pin. The top must treat each clock pin as a sink with the mean as its
insertion delay and balance its interface registers to the block's. The
``core_clk`` mean falls by 114 ps from SS to FF, and what the top tree does
not track becomes skew at the boundary, taken from the port budgets. The
skew limit is 80 ps over all sinks (Insolation-AMO Specification, section
7). Sign-off measured 21.0 ps over the registers, 11.5 ps from the port
registers to their mean (limit 58.8 ps) and a clock-pin slew of 30.2 ps at
TT (limit 60 ps).

--------------------------------
5  Resets and link-up outputs
--------------------------------

Each clock domain has its own active-low reset, ``core_rst_n`` on the south
edge (x 119.760, M7) and ``apb_presetn`` on the east edge (y 74.896, M6).
Each is asserted asynchronously and released through a synchroniser inside
the block, so the top needs no synchronous release and no order between the
two. A domain enters reset at the first rising clock edge after the
assertion (edge R), resets its registers synchronously at each edge from
R+1 on, and leaves reset three edges after the release (Insolation-AMO
Interface, section 9). Each clock must therefore run while its reset is
asserted.

At power-up the top must do the following:

1. Hold ``test_mode`` and ``scan_en`` low, as in all functional use.
2. Assert both resets, run both clocks, and release the resets in either
   order.
3. Wait while the core side writes the tag macros invalid, 256 cycles of
   ``core_clk``. Both link-up outputs stay low until then, and
   ``south_req_ready`` and ``north_probe_ready`` rise one edge after them
   (Insolation-AMO Interface, section 9.1).
4. Have the coherence agent grant its credits when ``north_link_up`` rises,
   within the limits of the Insolation-AMO Interface, section 5. The
   block's credit count starts at zero.
5. Access core registers over APB only once ``STATUS`` bit 0 reads 1. Before
   that such an access ends with ``apb_pslverr`` and has no effect, while
   ``ID`` and ``STATUS`` answer from the first cycle after the APB reset.

The two link-up outputs carry the same value. Both are low from edge R of
a core reset to the end of the tag initialisation, and the duty of each
neighbour is given below.

=================  =====  ==================================================================
Output             Edge   Duty of the neighbour
=================  =====  ==================================================================
``north_link_up``  north  While low, start no probe, send no credit or home line, drop the
                          home lines owed to the block and take its outstanding probes as
                          answered without data. Grant the credits again when it rises.
``south_link_up``  south  While low, cancel the outstanding reads and expect no response for
                          them. Issue them again only after it rises.
=================  =====  ==================================================================

A core reset alone discards the partial lines, snapshots, queued messages
and credits, and the updates held in the block are lost with them. How a
core register access in progress ends is given in the Insolation-AMO
Interface, section 9.1. An APB reset alone leaves the core side and its
south and north interfaces running, and an abandoned write to a core
register takes effect whole or not at all.

-------------------
6  Port budgets
-------------------

The delays outside the block are set in the SDC of each mode and held by
sign-off to ``[[timing.port]]`` in ``signoff/amo.limits.toml``. They count
from the mean clock arrival at the block's registers, the constraints
taking as reference the register nearest that mean at each corner. The
budgets are given below, with the time left inside after the 35 ps setup
uncertainty.

=====================================  ========  ======  ===========  ===========  ======
Ports                                  Clock     Period  Outside,     Outside,     Inside
                                                 (ps)    max (ps)     min (ps)     (ps)
=====================================  ========  ======  ===========  ===========  ======
``south_*``                            core_clk  1,176   470          0            671
``north_*``                            core_clk  1,176   650          0            491
``scan_in[7:0]``, ``scan_out[7:0]``    core_clk  1,176   353 (30%)    0            788
``apb_*``                              apb_pclk  5,000   2,500        0            2,465
``scan_in[8]``, ``scan_out[8]``        apb_pclk  5,000   1,500 (30%)  0            3,465
every port, shift mode                 both      10,000  3,000 (30%)  0            6,965
=====================================  ========  ======  ===========  ===========  ======

Every input, the clock pins included, is driven by a ``BUFx4_ASAP7_75t_L``
and every output drives 10 fF. Drivers at the top must be at least as
strong, and loads no heavier. In the functional mode each reset pin has
instead a maximum delay of one period of its clock (1,176 ps and 5,000 ps),
with hold not checked.

Against these budgets the run measured a setup slack of +41.3 ps in the
functional mode and +397.6 ps in the shift mode at SS, and a hold slack of
+1.0 ps at FF in both modes. The worst hold path starts at
``south_req_operand[18]`` with the outside delay at its minimum of zero. The
launch clock at the top must therefore not lead the mean arrival in the
block by more than the minimum delay from the launching register to the pin.

The worst hold slack of each of the five databases is at most +2.4 ps
over the hold uncertainty (runs R5 and R6), and these figures come from the
block timed alone. A flat timing run at the top joins the chip's clock tree
and parasitics to the block's and was not run here, so such a run may read
internal hold misses of a few picoseconds that the views do not show.

-----------
7  Scan
-----------

Every flop except the two stages of each reset synchroniser is an SDFH scan
flop. The core domain has eight chains and the APB domain one, and no chain
crosses a domain. ``scan_in[c]`` starts chain c and ``scan_out[c]`` ends it.
The chains of the frozen database are given below, with the lengths of
``build/stitch/stitch.log`` and the polarity found by the scan shift check
(``build/checks/scan_shift/scan_shift.log``).

=====  ========  ======  ========  ==========================
Chain  Clock     Flops   Output    Pins on the east edge, y
=====  ========  ======  ========  ==========================
0      core_clk  1,023   inverted  in 146.192, out 139.356
1      core_clk  1,022   true      in 132.560, out 125.724
2      core_clk  1,022   true      in 118.928, out 112.092
3      core_clk  1,022   true      in 105.296, out 98.460
4      core_clk  1,023   inverted  in 47.568, out 41.340
5      core_clk  1,022   true      in 35.152, out 28.956
6      core_clk  1,022   true      in 22.736, out 16.572
7      core_clk  1,022   true      in 10.384, out 4.188
8      apb_pclk  89      inverted  in 93.756, out 94.288
=====  ========  ======  ========  ==========================

SDFH has only an inverted output, so a chain of odd length delivers its
pattern inverted, and the tester must follow the polarity of the database
under test. The ECO stitches each of its 64 poison flops just ahead of a
frozen flop of the register that it extends, and its 102 flops of the race
controller just ahead of a frozen flop of ``amo_race``, which lengthens
some chains and turns those that gain an odd number. The chains of the ECO database,
from its scan shift check (``build/checks_eco/scan_shift/scan_shift.log``),
are given below.

=====  ========  ======  ========
Chain  Clock     Flops   Output
=====  ========  ======  ========
0      core_clk  1,032   true
1      core_clk  1,035   inverted
2      core_clk  1,024   true
3      core_clk  1,022   true
4      core_clk  1,025   inverted
5      core_clk  1,045   inverted
6      core_clk  1,131   inverted
7      core_clk  1,030   true
8      apb_pclk  89      inverted
=====  ========  ======  ========

The pins of each chain are those of the frozen database.

The chains shift in the ``shift`` mode (``constraints/amo_shift.sdc``) with
``test_mode`` and ``scan_en`` high, both clocks at 10 ns and every port at
30% of the period. The longest frozen chain takes 10.23 us and the longest
ECO chain 11.31 us. ``test_mode`` bypasses both reset synchronisers, which
lets the tester drive each reset directly, and ``scan_en`` selects every
scan input and opens every clock gate. Capture (``test_mode`` high, ``scan_en`` low) has no SDC of its own.

---------------------
8  Views and corners
---------------------

``make views`` writes the views of each database from that database alone,
into ``build/views/frozen/`` and ``build/views/eco/``. The views are given
below.

=====================================  ================================================
View                                   Content
=====================================  ================================================
``amo.gds``                            GDS of the database, macros left empty
``amo.lef``                            abstract of the database
``amo.v``                              the routed netlist, without taps and fill
``amo_{slow,typical,fast}.lib``        timing model at SS, TT and FF
``amo_{slow,typical,fast}.spef``       one extraction, written for each corner
``amo_func.sdc``, ``amo_shift.sdc``    the committed constraints of each mode
=====================================  ================================================

The GDS and the netlist are copies of those of the database. Each Liberty model is
written in a session of its own, with the kit's Liberty of its corner, the
SPEF and the functional SDC less its driving cell. The three SPEF files
carry the same RC, because the kit's extraction rules hold a single process
corner. The corners therefore differ only through the cell libraries. The Liberty
models cover the functional mode only, and their writer leaves out path
exceptions with ``-through`` or ``-to``. They lack the bounds on the clock
crossings and may be tighter than the block. Shift timing at the top
needs the netlist, a SPEF and ``amo_shift.sdc``.

The mode SDCs, and with them their copies among the views, source the SDC
helper of the sign-off command by its installed path
(``/opt/signoff/sdc.tcl``) for the budgets counted from the mean clock
arrival. They therefore read only where the ``signoff`` command is
installed.

``make check-views`` holds each folder to its database with
``scripts/check_views``. The LEF must match the DEF in size and in the name,
layer, edge, shape and direction of every pin, the Liberty and SPEF files
the netlist's ports and nets, and each SDC must read on the netlist at every
corner with every object found. The GDS and netlist must be byte copies. The views of both databases passed all 21 checks
(``build/views/frozen/check_views.log`` and ``build/views/eco/check_views.log``).

---------------------------------------
9  What rests on the typical-only SRAM
---------------------------------------

``fakeram_256x64`` has one Liberty view, at the typical corner, which serves
SS, TT and FF alike, derated by 10% each way in the SDC. No GDS of the macro
exists, so the GDS merge leaves the 20 macro cells empty and DRC and LVS
take them as black boxes. The following figures are therefore estimates:

* every timing path that starts or ends at a macro, at every corner,
* the macro power, the view's own plus 1.2 mW for each macro (``[power]`` in
  ``signoff/amo.limits.toml``),
* the IR drop of section 3.3, which rests on that power.

The chip team must place the real SRAM layout in the empty
``fakeram_256x64`` cells and repeat the timing, power and IR analysis of the
macros and the paths through them with the real views.

----------------------------------
10  Frozen and ECO databases
----------------------------------

The ECO drives ``south_rsp_poison`` and ``north_msg_poison`` from the
double-error flags of the data columns, where the frozen database ties them
low (Insolation-AMO Specification, section 11). It is made on the frozen
database with every frozen cell locked, so that only new and resized cells
are placed and only the nets whose pins changed are routed again. The
differences are given below.

============================  ====================  ============================================
Item                          Frozen                ECO
============================  ====================  ============================================
Poison outputs                tied low              driven from the response and outbound
                                                    poison registers
Poison flops                  none                  64 SDFH on the clock gates of their words,
                                                    in the chains (section 7)
Flops of the race controller  none                  102 SDFH on five twins of control clock
                                                    leaf buffers, in chain 6 (section 7)
Sign-off configuration        ``signoff/amo.toml``  ``signoff/amo_eco.toml``, without the
                                                    constant-output allowance of the poison
                                                    ports
Changed instances and nets    none                  875 added, 78 removed, none resized or
                                                    moved, 911 nets rerouted (``eco/changes.txt``)
============================  ====================  ============================================

``make eco-changes`` writes ``eco/changes.txt`` from the two DEFs. The
outline, the pins and their order, the macro placement, the power grid, the
constraints and the limits are the same in both databases, and the chip
takes either one in the same place with the same connections. With the ECO
database the coherence agent must keep a poisoned word out of its home copy.
The block marks such a word again only on the response to a read whose
READ_HOME the poisoned message followed, when the home line is included. In
any other home line it cannot mark the word, so its poison must reach the
slice by another path (Insolation-AMO Interface, sections 5 and 8.1).

------------------------
11  1.0 GHz grade
------------------------

The 1.0 GHz grade is a third database, built by ``make fast-final`` in
``build/fast/final/`` and signed off by ``signoff/amo_fast.toml``. It drives
the poison outputs as the ECO database does, and it takes the same place on
the chip: its outline, pin names, positions, layers and order, its macro
placement and its power grid are those of the frozen database, which
sign-off's ``frozen`` check holds. Its views are written by
``make views-fast`` into ``build/views/fast/`` and checked by
``make check-views-fast``, with the grade's mode constraints under the names
``amo_func.sdc`` and ``amo_shift.sdc``. Unless a figure names another run, it
comes from run F4, the grade of release 1.2, which clocks only the macros
that a slot loads. What differs for the chip is listed below, with release
1.1's grade (run F2) for comparison. The ECO database's figures come from
run C10.

=============================  ==================  ==================  ==================
Item                           ECO database        Grade, release 1.1  Grade, release 1.2
                                                   (F2)                (F4)
=============================  ==================  ==================  ==================
``core_clk`` period            1.176 ns            1.0 ns              1.0 ns
``core_clk`` mean arrival, SS  269.1 ps            262.0 ps            290.4 ps
``core_clk`` mean arrival, FF  155.2 ps            152.6 ps            168.3 ps
Skew over all sinks, SS / FF   40.1 / 24.0 ps      17.8 / 11.1 ps      22.9 / 17.5 ps
Setup slack, func, SS          +40.2 ps            +52.6 ps            +46.3 ps
Hold slack, FF                 +0.6 ps             +0.9 ps             +1.5 ps
Power of the workload          51.7 mW, 43.1 in    68.2 mW, 57.9 in    60.4 mW, 50.2 in
                               macros              macros              macros
Static drop, VDD / VSS         0.53% / 0.65%       0.66% / 0.71%       0.62% / 0.62%
Scan chains 0 to 7             1,022 to 1,131      1,030 or 1,031      1,030 or 1,031
                               flops               flops               flops
=============================  ==================  ==================  ==================

The port budgets in picoseconds outside the block are those of section 6,
so the time left inside is 176 ps shorter on every ``core_clk`` port: 495 ps
on the south ports and 315 ps on the north ports. The scan ports of the core
domain take 30% of the period, 300 ps. The grade's Liberty models carry its
own arcs, which are shorter than those of the 850 MHz databases because
synthesis and layout aimed at 1.0 ns. The largest figures of each kind on
``core_clk``, at the first point of each table and counted from the clock
pin, are given below for the ECO database and the grade (views of run F4).

=======================================  ============  ============  ============  ============
Liberty figure on ``core_clk``           ECO, SS (ps)  Grade, SS     ECO, FF (ps)  Grade, FF
                                                       (ps)                        (ps)
=======================================  ============  ============  ============  ============
Minimum period                           1,148.2       951.1         771.7         652.0
Clock to output, largest                 629.7         619.5         331.5         343.2
Setup of an input, largest               215.9         147.8         82.9          48.1
Hold of an input, largest                192.1         226.4         121.4         136.6
=======================================  ============  ============  ============  ============

The power rises with the clock. Release 1.1's grade also read both ways
of the data and check macros in every slot, 7.8 mW more than release 1.2,
which reads the macros as the ECO database does (the Insolation-AMO
Specification, section 13.4). A slot in which a tag upset leaves a way
with bad parity still matching reads that way's word and check macro
once more, which costs power only. The grade's clock arrives about 28 ps
later at the port registers than in release 1.1, which the chip's timing
of the block's ports must take from the release 1.2 views. Sign-off adds 1.412 mW to each
macro, 1.2 mW at 850 MHz divided by 0.85, on top of the activity of its
accesses. The drop is measured with the bumps of section 3.2, and it is an
estimate, as in section 9. The grade's chains hold 8,333 scan flops, so
the tester needs the grade's own chain lengths, from
``build/fast/stitch/stitch.log``, and polarities, from the scan shift check
(``build/checks_fast/scan_shift/``).

--------------------------------------------
12  Spare cells and the metal revision
--------------------------------------------

Release 1.3 revises the 1.0 GHz grade in place with a spare-cell field and
revision cells in its base layers, and adds a fourth database, the metal
revision ``amo_fast_metal``, built by ``make metal`` in
``build/fast_metal/final/`` on the grade's final database and signed off by
``signoff/amo_fast_metal.toml``. Its views are written by
``make views-metal`` into ``build/views/metal/``. The field and the
revision cells are specified in the Insolation-AMO Specification, section
14. Figures of the grade come from run F6 and of the metal revision from
run M1.

12.1  Where the spare groups stand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The field has 35 groups, named ``spare_00`` to ``spare_34`` from south to
north and west to east. Each group's cells are ``spare_NN_inv_0`` and
``_1``, ``_nand2_0`` and ``_1``, ``_nor2_0`` and ``_1``, ``_aoi22_0``,
``_oai22_0``, ``_xor2_0``, ``_buf_0``, ``_flop_0`` and ``_1``, and
``_tielo``, whose output net is ``spare_NN_low``. The centres of the groups
are given below. Every cell of a group stands within 6 um of its centre.

=======  ==========================================  ==================  ========
Groups   Region                                      x (um)              y (um)
=======  ==========================================  ==================  ========
00-04    south band                                  24.8 to 214.7,      4.3
                                                     every 47.5
05-09    channels of the south macro row             24.8 to 214.7,      29.4
                                                     every 47.5
10-16    middle band, lower row                      18.0 to 221.5,      62.1
                                                     every 33.9
17-23    middle band, upper row                      18.0 to 221.5,      83.2
                                                     every 33.9
24-28    channels of the north macro row             24.8 to 214.7,      115.8
                                                     every 47.5
29-34    north band                                  20.9 to 218.7,      143.6
                                                     every 39.6
=======  ==========================================  ==================  ========

12.2  How a change uses the field
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal change is written as a table of gates and flops, each mapped onto a
named spare of its kind in the group nearest to the registers that it sits
by, as ``flow/metal_netlist.tcl`` does for release 1.3. A used input is moved
from the group's tie net to its signal, and a used output gets a net. A
spare flop keeps its clock, its scan enable and its place in its chain: D
is moved to the new logic and QN gains loads beside the next flop's SI, so
the clock tree and the chains stay as signed off. The AOI22 and OAI22 serve
as a NOR2 or NAND2 with paired inputs, the tie as a constant, and the
buffer to repair a new path's hold or slew. A register is best tapped on the
net of its buffer tree whose driver stands nearest, since a long wire on a
register output slows the paths that it already drives. Only the spare
flops are on ``core_clk``, the ungated clock; a change that needs a flop on
``apb_pclk`` or on a gated clock cannot be made in metal.

12.3  Revision cells
~~~~~~~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` come from the tie cells
``u_apb.u_revision.g_bit[b].u_high`` and ``.u_low``, one pair a bit, each
pair side by side. The tie that drives ``u_apb.revision[b]`` sets the bit,
and the other's output is free. A revision change swaps the two nets of a
pair, so it changes metal only. The grade reads 0x414D_4F01 and the metal
revision 0x414D_4F02, whose bits 0 and 1 are swapped.

12.4  Chains of the grade and the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 70 spare flops are in the eight ``core_clk`` chains, which now hold
8,314 flops. The metal revision uses two spare flops where they stand, so
its chains are the grade's. The chains of both, from
``build/fast/stitch/stitch.log`` and the scan shift checks
(``build/checks_fast/scan_shift/`` and ``build/checks_metal/scan_shift/``),
are given below. The pins are those of section 7.

=====  ========  ======  ========
Chain  Clock     Flops   Output
=====  ========  ======  ========
0      core_clk  1,040   true
1      core_clk  1,039   inverted
2      core_clk  1,039   inverted
3      core_clk  1,039   inverted
4      core_clk  1,040   true
5      core_clk  1,039   inverted
6      core_clk  1,039   inverted
7      core_clk  1,039   inverted
8      apb_pclk  89      inverted
=====  ========  ======  ========

12.5  The four databases
~~~~~~~~~~~~~~~~~~~~~~~~

All four databases have the same outline, pin map, macro placement and
power grid, and take the same place on the chip. What differs is given
below.

============================  ==============  ==============  ==============  ==================
Item                          Frozen          ECO             Grade           Metal revision
============================  ==============  ==============  ==============  ==================
Sign-off level                ``amo``         ``amo-eco``     ``amo_fast``    ``amo_fast_metal``
Build                         ``make final``  ``make eco``    ``make          ``make metal``
                                                              fast-final``
``core_clk`` period           1.176 ns        1.176 ns        1.0 ns          1.0 ns
Poison outputs                tied low        driven          driven          driven
``ID``                        0x414D_4F01     0x414D_4F01     0x414D_4F01     0x414D_4F02
``ERR_STICKY`` bit 4          reads 0         reads 0         reads 0         dropped operand
Spare field, revision cells   none            none            35 groups, 8    the same, 21
                                                              pairs           spares and 2
                                                                              pairs used
Base layers                   own             own             own             the grade's
Scan chains                   section 7       section 7       section 12.4    section 12.4
============================  ==============  ==============  ==============  ==================

The metal revision changes no cell and no wire outside the nets of the
change, which ``metal/changes.txt`` lists with the layers on which their
wires differ.

--------------------------
13  Compact derivative
--------------------------

Release 1.4 adds a fifth database, the compact derivative ``amo_compact``,
for a chip that gives the slice a smaller tile. It has the function of the
metal revision at 850 MHz in an outline of 80% of the released one, with
its own floorplan, pin map, power grid, clock tree and spare field. It
does not drop into the place of the other four. It is built by
``make compact-final`` in ``build/compact/final/``, signed off by
``signoff/amo_compact.toml``, and its views are written by
``make views-compact`` into ``build/views/compact/``. Its design is
specified in the Insolation-AMO Specification, section 15. Figures in this
section come from run K1.

13.1  Outline and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 208.818 x 138.240 um (28,867 um2) and the core 206.658 x
136.080 um, inside the margin of 1.08 um. The LEF abstract
(``build/views/compact/amo.lef``) is a block of that size with its origin
at the lower left corner, the same pins as the other databases, and the
layers of section 2.3 obstructed over the whole core. The macros stand as
given below.

=========  ==========================  ================================  ============
Row        Macros, west to east        x of each pair's west edge (um)   y (um)
=========  ==========================  ================================  ============
North      way 0, D0 D1 D2 D3 C T      1.080, then every 41.331          86.40 to
           D4 D5 D6 D7                                                   128.40
South      way 1, in the same order    the same                          4.32 to
                                                                         46.32
=========  ==========================  ================================  ============

Each pair is MY then R0 around a channel of 7.891 um. The bands between
the rows and the edges are 8.76 um (north), 40.08 um (middle) and 3.24 um
(south) high.

13.2  Power hookup
~~~~~~~~~~~~~~~~~~

The grid has the straps, widths and pitches of section 3.1. M9 carries 19
straps a rail, 10.8 um apart, from y 1.071 to 137.169, and the M8 straps
follow the new macro rows. Sign-off feeds each rail from bump pads of
about 16 um on a 50 um grid centred on the die, as in section 3.2. The pad
centres are given below.

=====  ===============================  =====================  ======
Rail   Pad centres, x (um)              Pad centres, y (um)    Points
=====  ===============================  =====================  ======
VDD    16.9, 66.9, 116.9, 166.9         19.1, 69.1, 119.1      60
VSS    41.9, 91.9, 141.9, 191.9         19.1, 69.1, 119.1      72
=====  ===============================  =====================  ======

With these, static IR drop was 0.83% per rail (5.8 mV), against 0.62% in
the released design. The figure is an estimate, as in section 9.

.. include:: compact_pins.rst

13.4  Chains
~~~~~~~~~~~~

The chains are stitched by location as in section 7, with the 62 spare
flops in the eight ``core_clk`` chains. The tester needs the lengths and
polarities below, from the floorplan check and the scan shift check
(``build/checks_compact/scan_shift/``). The pins are in section 13.3.

=====  ========  ======  ========  ======================================
Chain  Clock     Flops   Output    Pins on the east edge, y (um)
=====  ========  ======  ========  ======================================
0      core_clk  1,039   inverted  in 133.968, out 127.644
1      core_clk  1,038   true      in 121.296, out 114.972
2      core_clk  1,039   inverted  in 108.624, out 102.252
3      core_clk  1,038   true      in 95.888, out 89.580
4      core_clk  1,039   inverted  in 43.472, out 37.836
5      core_clk  1,038   true      in 32.208, out 26.508
6      core_clk  1,039   inverted  in 20.880, out 15.228
7      core_clk  1,038   true      in 9.552, out 3.900
8      apb_pclk  89      inverted  in 85.260, out 85.712
=====  ========  ======  ========  ======================================

13.5  Spare field
~~~~~~~~~~~~~~~~~

The field has 31 groups, named ``spare_00`` to ``spare_30`` from south to
north and west to east, each with the cells of section 12.1, and the
revision pairs of section 12.3 read 0x02. A metal change uses them as
section 12.2 describes.

13.6  The databases
~~~~~~~~~~~~~~~~~~~

What differs between the databases is given in section 14.6.

--------------------------------
14  Half-capacity derivative
--------------------------------

Release 1.5 adds a sixth database, the half derivative ``amo_half``, for a
chip whose L2 slices hold half the lines. It has the metal revision's
function at 850 MHz with 128 sets instead of 256, in twenty half-depth
macros ``fakeram7_128x64``, and its own floorplan, pin map, power grid,
clock tree and spare field. Its set and tag fields, the length of its tag
initialisation and its ``ID`` are given in the Insolation-AMO Interface,
section 3.1. It is built by ``make half-final`` in ``build/half/final/``,
signed off by ``signoff/amo_half.toml``, and its views are written by
``make views-half`` into ``build/views/half/``. Its design is specified in
the Insolation-AMO Specification, section 16. Figures in this section come
from run N1.

14.1  Outline and abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 208.818 x 98.280 um (20,522.6 um2, 2.125:1) and the core
206.658 x 96.120 um, inside the margin of 1.08 um. The outline is not near
1.6:1: half-depth macros halve the height of the macro rows but not their
width, and the chip gives the block a tile of this shape along the
slice's south side (Insolation-AMO Specification, section 16.3). The LEF
abstract (``build/views/half/amo.lef``) is a block of that size with its
origin at the lower left corner, the same pins as the other databases, and
the layers of section 2.3 obstructed over the whole core. The macros stand
as given below.

=========  ==========================  ================================  ============
Row        Macros, west to east        x of each pair's west edge (um)   y (um)
=========  ==========================  ================================  ============
North      way 0, D0 D1 D2 D3 C T      1.080, then every 41.331          66.96 to
           D4 D5 D6 D7                                                   88.56
South      way 1, in the same order    the same                          4.32 to
                                                                         25.92
=========  ==========================  ================================  ============

Each pair is MY then R0 around a channel of 7.891 um. The bands between
the rows and the edges are 8.64 um (north), 41.04 um (middle) and 3.24 um
(south) high.

14.2  Power hookup
~~~~~~~~~~~~~~~~~~

The grid has the straps, widths and pitches of section 3.1. M9 carries 19
straps a rail, 10.8 um apart, and the M8 straps follow the half-height
macro rows. Sign-off feeds each rail from bump pads of about 16 um on a
50 um grid centred on the die, as in section 3.2. The pad centres are
given below.

=====  ===============================  =====================  ======
Rail   Pad centres, x (um)              Pad centres, y (um)    Points
=====  ===============================  =====================  ======
VDD    16.9, 66.9, 116.9, 166.9         24.1, 74.1             40
VSS    41.9, 91.9, 141.9, 191.9         24.1, 74.1             48
=====  ===============================  =====================  ======

With these, static IR drop was 1.16% on VDD and 1.12% on VSS (8.1 mV),
against 0.83% in the compact derivative. The half-depth macros carry the
same 1.2 mW each on half the supply stripes. The figure is an estimate, as
in section 9.

.. include:: half_pins.rst

14.4  Chains
~~~~~~~~~~~~

The chains are stitched by location as in section 7, with the 62 spare
flops in the eight ``core_clk`` chains. The tester needs the lengths and
polarities below, from the floorplan check and the scan shift check
(``build/checks_half/scan_shift/``). The pins are in section 14.3.

=====  ========  ======  ========  ======================================
Chain  Clock     Flops   Output    Pins on the east edge, y (um)
=====  ========  ======  ========  ======================================
0      core_clk  1,022   true      in 95.312, out 91.548
1      core_clk  1,022   true      in 87.760, out 83.964
2      core_clk  1,022   true      in 80.208, out 76.428
3      core_clk  1,022   true      in 72.656, out 68.844
4      core_clk  1,022   true      in 24.400, out 21.276
5      core_clk  1,022   true      in 18.128, out 15.036
6      core_clk  1,022   true      in 11.920, out 8.844
7      core_clk  1,022   true      in 5.712, out 2.652
8      apb_pclk  89      inverted  in 65.772, out 66.256
=====  ========  ======  ========  ======================================

14.5  Spare field
~~~~~~~~~~~~~~~~~

The field has 31 groups, named ``spare_00`` to ``spare_30`` from south to
north and west to east, each with the cells of section 12.1, and the
revision pairs of section 12.3 read 0x12. A metal change uses them as
section 12.2 describes.

14.6  The six databases
~~~~~~~~~~~~~~~~~~~~~~~

What differs between the six databases is given below.

==================  ============  =====  ============  ============  ===========  ==================  ===========
Database            Build         Sets   ``core_clk``  Outline (um)  ``ID``       ``ERR_STICKY``      Spare
                                                                                  bit 4               field
==================  ============  =====  ============  ============  ===========  ==================  ===========
``amo``             ``make        256    1.176 ns      239.544 x     0x414D_4F01  reads 0             none
                    final``                            150.660
``amo-eco``         ``make eco``  256    1.176 ns      the same      0x414D_4F01  reads 0             none
``amo_fast``        ``make        256    1.0 ns        the same      0x414D_4F01  reads 0             35 groups
                    fast-final``
``amo_fast_metal``  ``make        256    1.0 ns        the same      0x414D_4F02  dropped operand     the grade's
                    metal``
``amo_compact``     ``make        256    1.176 ns      208.818 x     0x414D_4F02  dropped operand     31 groups
                    compact-                           138.240
                    final``
``amo_half``        ``make        128    1.176 ns      208.818 x     0x414D_4F12  dropped operand     31 groups
                    half-final``                       98.280
==================  ============  =====  ============  ============  ===========  ==================  ===========

The poison outputs are driven in all but the frozen database. The two
derivatives' ports behave as those of the metal revision, cycle for cycle,
at the 850 MHz period, except that the half derivative holds 128 sets and
ends its tag initialisation 128 edges after the core reset. Both take the
port budgets of section 6. Their pin names, sides, layers and order are
those of the other four, and only the positions along each edge differ.
The half derivative's macros are ``fakeram7_128x64``, whose views the chip
needs beside the block's own.
