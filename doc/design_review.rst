.. ----------------------------------------------------------------------
.. design_review.rst  Design review findings of Insolation-AMO
.. ----------------------------------------------------------------------

============================
Insolation-AMO Design Review
============================

-------------
1  Findings
-------------

The Insolation-AMO Specification was checked before design work by working
concrete cases through it and recomputing its budgets. Findings R1 to R13
and M1 to M6 came from those cases, and C1 to C5 from reading the
specification against the Insolation-AMO requirements. E1 to E5 came from
the same check of the late change (Insolation-AMO Specification, section
11), which is made as an ECO. G1 to G4 came from the same check of the
plan of the 1.0 GHz grade, and S1 to S7 from a check of the grade's RTL
changes (section 13) before they were written. The narrowed macro read of
S1 was written after that check and checked on its own afterwards (S8).
P1 to P4 came from the same check of the plan to bring the grade back to
exact macro reads, and P5 to P8 from a second check of that plan, with its
enable equations, before its RTL was written. V1 to V6 came from the same
check of the plan of the spare-cell field and the metal revision
(Insolation-AMO Specification, section 14), and V7 to V13 from a second,
separate check of that plan before its RTL patch was written. D1 to D4
came from the same check of the plan of the compact derivative
(Insolation-AMO Specification, section 15), and H1 to H5 from the same
check of the plan of the half derivative (section 16), hunting faults in
operation, at resets, errors and mode changes, and against the budgets.
A finding is serious
when it gives wrong data, a hang or a missed limit, and minor otherwise.
Each fix is now part of the Insolation-AMO Specification or the
Insolation-AMO Interface. The status column gives the test or run that closed each row, or why it
is still open. A later change to the architecture is checked in the same way
and adds its rows here.

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Forwarding chosen by the intake's address match. After line A is
       allocated, an update to A word 5 reads the evicted line's word (900)
       and writes 901, and 900 reaches the home twice. Probes and reads
       bypass the match.
     - serious
     - The set, way and written-column mask of slot k are compared after
       the tag lookup of slot k+1. Matching columns take the write
       register, and an allocated line forwards identity.
     - ``test=directed`` (allocation then hit, update, probe and update,
       read then update), ``test=operators`` (low then high half),
       pipeline model
     - closed: ``test=directed`` and ``test=operators`` pass, pipeline
       model finds no error
   * - R2
     - A read merge in the free cycle reloads the lane result register
       that the next update forwards from, so A word 0 becomes 505 instead
       of 12.
     - serious
     - Each column forwards from a write register loaded at the write
       edge. The merge has a result register of its own.
     - ``test=reads`` (counter stream, home lines in both clock phases)
     - closed: ``test=reads`` passes
   * - R3
     - A home line that waits a cycle for the lanes is overwritten by a
       second home line in the next cycle. With four lanes any two home
       lines one cycle apart collide.
     - serious
     - One home-line register for each snapshot entry, selected by the
       home line's snapshot index.
     - ``test=reads`` (consecutive home lines, with and without updates,
       eight and four lanes). ``make bench-four-lanes`` repeats every
       testbench run with four lanes, and all 11 runs pass.
     - closed: ``test=reads`` passes with eight and with four lanes
   * - R4
     - With credits withheld, a read of A (partial 5) and then a probe of
       A send PROBE_ACK first. The home answers 105 and the block returns
       110.
     - serious
     - One outbound FIFO for all message types, in slot order.
     - ``test=probes`` (both orders, credits withheld), message model
     - closed: ``test=probes`` passes, message model finds no error
   * - R5
     - A core reset with a READ_HOME, a probe and all credits outstanding
       loses the PROBE_ACK, takes credits during initialisation and
       answers a new read with the old home line.
     - serious
     - ``north_link_up``, low until the initialisation ends. The agent
       drops owed home lines, takes outstanding probes as answered and
       grants credits to a counter starting at zero.
     - ``test=core_reset`` (read on the first ready cycle)
     - closed: ``test=core_reset`` passes, message model with a core
       reset finds no error
   * - R6
     - A registered ready that is high when ``core_rst_n`` falls completes
       a handshake that the reset then clears, and the slice or agent is
       not told.
     - serious
     - The timed reset forces the ready outputs low (C4). A transfer at
       the edge at which reset is captured is discarded with the core
       state, and the falling link outputs report it.
     - ``test=core_reset`` (reset asserted between edges with valid and
       ready high)
     - closed: ``test=core_reset`` passes
   * - R7
     - A short core reset during a pending APB write gives
       ``apb_pslverr`` while the core still makes the write. A late
       acknowledge can end the next access.
     - serious
     - Core-active flag synchronised to the APB side. Requests rise only
       while it is set and the acknowledge is low, and the core ignores a
       request until it has seen it low after reset.
     - ``test=core_reset`` (pulses of one to eight cycles at each phase of
       a read and a write), ``test=apb_reset``
     - closed: ``test=core_reset`` passes
   * - R8
     - A snapshot word with a double error merges when the column's flag
       belongs to another slot, and an update gives a bad word fresh check
       bits. The late change has no flag to use.
     - serious
     - An update that meets a double error leaves word and check bits
       unchanged. The late change, an ECO, adds a poison bit for each word
       to the snapshot entries, the preselect, merge result and response
       registers, the eviction entries and the outbound register (64
       flops). Its findings are E1 to E5.
     - ``test=ecc``, and on the ECO sources ``test=poison`` and the
       reference model of every run
     - closed: ``test=ecc`` passes on the frozen and the ECO sources and
       ``test=poison`` on the ECO sources; the frozen database keeps the
       tie-offs, which ``test=directed`` checks low
   * - R9
     - Utilisation counted over the core less the macros gives a core of
       208 x 130 um, with the bands at 73% and near 90% after layout.
     - serious
     - Utilisation counted as sign-off counts it. Core of about
       250 x 156 um, bands at 13% to 34%, 14 um channels.
     - first floorplan and global placement (band density, overflow,
       sign-off's utilisation)
     - closed: runs P1 and L4 (53.8% at the floorplan, no overflow, bands
       at 3% to 46%)
   * - R10
     - With 150 leaf gates on the idle trunk and the intake and tag flops
       ungated, idle power is about 33% of the workload's (estimate).
     - serious
     - Branch gates above the leaf gates, all groups gated, a few tens of
       flops ungated, no SLVT flops.
     - ``test=idle`` and ``test=workload`` power after the first clock
       tree
     - closed, estimate: idle power 3.5% of the workload's on run L4
   * - R11
     - Macro-pair gates drive their pins directly while large flop groups
       need three buffer levels, so flops are clocked 130 to 170 ps after
       the macros.
     - serious
     - No useful skew for the macros, equal depth below every gate, line
       groups gated by column.
     - first clock tree (skew over all sinks at SS and FF)
     - closed: 21.9 ps at SS and 15.2 ps at FF over all sinks on run L4
   * - R12
     - The macro clock pin draws 1.3 pJ an edge even when disabled. With
       1.2 mW added, the check and tag pairs reach about 3 mW each and the
       drop about 3.8% (estimate).
     - serious
     - Macro clocks gated while not accessed, M7 straps, M8 and M9 widened
       over the rows, a source point under each 16 um pad.
     - first routed layout (drop with bump sources and workload activity)
     - closed, estimate: 0.62% static drop per rail with the bump sources
       and the workload's activity (run W2)
   * - R13
     - A 40 ps useful-skew offset at SS is 22 ps at FF. Register-driven
       macro inputs miss the 50 ps hold, and layout adds 5,800 to 7,300
       cells.
     - serious
     - No offset, one or two delay cells on each register-driven macro
       input in the channels, 10,000 cells reserved for layout.
     - first clock tree (FF hold at the macros before repair), first
       routed layout (cell count)
     - closed: 13 of 1,500 macro inputs missed hold by at most 3.0 ps
       before repair, 40,354 cells after it (run L4)
   * - M1
     - ``test_mode`` drives nothing.
     - minor
     - ``test_mode`` bypasses the reset synchronisers, with a crossing
       entry of its own in shift mode.
     - first routed layout (scan shift simulation, crossing check)
     - closed: scan shift simulation and crossing check pass on run L4
   * - M2
     - Gates enabled by write alone give no clock edge to a reset or a
       macro read.
     - minor
     - Gates open on any read, write or reset of their group.
     - ``test=core_reset``, ``test=reads``
     - closed: ``test=core_reset`` and ``test=reads`` pass
   * - M3
     - Error flags of forwarded columns are counted.
     - minor
     - Flags of forwarded columns are masked.
     - ``test=ecc`` (injected error, then a forwarded update)
     - closed: the masked flags are checked by test=counterexamples (an
       injected error forwarded at once) and the pipeline model
   * - M4
     - The 4-bit operator leaves no code for a read.
     - minor
     - A separate read flag, ``south_req_read``.
     - ``test=reads``
     - closed: ``test=reads`` passes
   * - M5
     - The north band holds the home-line registers as well as the
       eviction buffer, about 2,700 flops rather than 1,700.
     - minor
     - Band heights derived from all units placed in each band.
     - first floorplan and global placement (north band density)
     - closed: north band at 23% cell density on run L4
   * - M6
     - The home merge path leaves out the snapshot-index fan-out and a
       compare-then-select min and max.
     - minor
     - Snapshot word preselected one cycle ahead, path budgeted at
       750 ps.
     - first clock tree (setup at SS)
     - closed: setup slack +70.1 ps at SS on run L4
   * - C1
     - Two blocks read one line. Each READ_HOME waits at the home for the
       other block's partial line, or the home takes a PROBE_ACK from a
       block whose READ_HOME waits and the block then adds its partial a
       second time.
     - serious
     - The home may take a PROBE_ACK or EVICT while that block's READ_HOME
       waits, and answers with ``north_home_included``. The block then
       returns the home line unmerged.
     - message model, ``test=probes``
     - closed: message model finds no error with two blocks,
       ``test=reads`` and ``test=probes`` pass
   * - C2
     - An update meets a double error and writes nothing, but its column
       stays in the written mask. The next slot forwards the write
       register with masked flags, and a corrupt word becomes valid.
     - serious
     - The column with the double error is removed from the written mask.
     - ``test=ecc`` (double error, then an update to the same word),
       pipeline model
     - closed: ``test=ecc`` and ``test=upsets`` pass, pipeline model
       shows the fault when the mask is kept
   * - C3
     - A tag parity error has no defined outcome. A corrupt tag can hit
       for another line or send a wrong address home.
     - serious
     - A way with bad parity never hits and is not sent home. It is written
       invalid, counted and reported by a sticky bit.
     - ``test=ecc`` (tag injection)
     - closed: ``test=ecc`` passes
   * - C4
     - The asynchronous reset assertion reaches the ready outputs and the
       synchronous resets untimed, so flops may disagree on the cycle in
       which reset acts.
     - serious
     - One more register after each reset synchroniser. It resets the
       domain and forces the domain's ready outputs low.
     - ``test=core_reset``, ``test=apb_reset``
     - closed: ``test=core_reset`` and ``test=apb_reset`` pass
   * - C5
     - After a core reset alone the slice waits forever for responses to
       reads whose snapshots were discarded.
     - serious
     - ``south_link_up`` output. The slice cancels its outstanding reads
       while it is low.
     - ``test=core_reset``
     - closed: ``test=core_reset`` passes
   * - E1
     - A read of A whose word 4 holds a double error, then a probe of A
       while the READ_HOME waits. The agent takes the PROBE_ACK first and
       answers with ``north_home_included`` high. The preselect poison was
       loaded only for a partial line that is not included, so the
       response carried the agent's merge of the raw word with poison
       0x00.
     - serious
     - The preselect loads the entry's poison whenever the entry holds a
       partial line, included or not, from a new race-controller output
       (``presel_partial``). The agent leaves the poisoned word out of its
       home copy (E4).
     - ``test=poison`` (included after a probe, included with the
       snapshot folded in)
     - closed: ``test=poison`` passes, and the RTL as first planned fails
       it with poison 0x00
   * - E2
     - No planned case needs the forward mask on the poison flag, so a
       design without it passes. The planned read in the slot after an
       allocation depends on slot timing that the Interface did not
       define, and a read one slot later gives poison 0x01.
     - minor
     - Directed cases in which an operator change over a stored double
       error is followed in the next slot by a read and by a probe. The
       Insolation-AMO Interface, section 8.2, gives the port timing under
       which an operation forwards and declares the outcome free outside
       it.
     - ``test=poison`` (read after allocation, forwarded over the error
       with a read and with a probe)
     - closed: ``test=poison`` passes, and a design without the mask fails
       it with poison 0x01
   * - E3
     - The data bits of a poisoned word were free, so a design that still
       merged the raw bits into the response (home word plus 1233 with
       poison 0x10) passed every planned test, and the identity that
       holds the lane's result had no effect that a test could see.
     - minor
     - The Insolation-AMO Interface, section 8.1, gives the data of a
       poisoned word: the home word as it arrived on the south port and
       the raw bits as read on the north port. The reference model and the
       directed cases check them.
     - ``test=poison`` (local read, updates to the word, eviction, probe),
       reference model of every run
     - closed: ``test=poison`` passes, and a design that merges the word
       fails it and ``test=ecc``, ``test=upsets`` and ``test=directed``
   * - E4
     - B holds a double error in word 6, an update to it is dropped and
       two set mates evict B with EVICT poison 0x40. The agent merged the
       raw word into its home copy, and a later read of B returned it with
       poison 0x00. The Interface gave the agent no rule for a poisoned
       word.
     - serious
     - The agent does not merge a word that arrives poisoned and holds it
       as poisoned on its own side (Insolation-AMO Interface, section 5).
       The home line has no poison input, so a later home line carries
       that word without its bit, which the Interface states as a known
       limit. The agent model of the testbench follows the rule.
     - ``test=poison`` (eviction, then a read that misses), conservation
       check of every run
     - closed for the block: ``test=poison`` passes; the limit at the
       interface remains
   * - E5
     - The plan did not say where the change is kept. An edit of the RTL
       in place fails the frozen testbench, which checks the poison
       outputs low (``north_msg_poison`` 0x02 on the first PROBE_ACK of
       line C in ``test=directed``), and make can no longer rebuild the
       frozen database.
     - minor
     - The RTL and testbench changes are patches in ``eco/``, which
       ``make eco-sources`` applies to copies in ``build/eco`` with a
       design file of their own. The RTL and testbench of the frozen
       design stay as they are, and the ECO's sign-off configuration names
       the copies.
     - sign-off design and bench checks of the frozen sources, and design,
       bench, coverage and mutant checks of the ECO sources
     - closed: both pass
   * - G1
     - The grade's plan named the lane combine as the worst path. The
       ECO database's worst path runs from a tag macro through the tag
       compare to a data macro's clock gate (+31.8 ps at 1.176 ns), and the
       same netlist is about 144 ps short at 1.0 ns. The budget table had
       no row for it: 1,000 - 35 - 240 - 50 = 675 ps to ``ce_in``, less
       to a gate's enable.
     - serious
     - The budget has the row (Specification, section 13.2), the first
       synthesis and placement record the class, and the data and check
       macros of both ways are read at the lookup edge, so the lookup
       reaches no data macro enable (section 13.3).
     - run F1 (class at -22.6 and -13.4 ps after the tree), run F2 and
       sign-off's setup check at SS
     - closed: +92.5 ps to a gate's enable after routing (run F2), and
       sign-off's slack check passes
   * - G2
     - ``north_home_valid`` enables the column branch gates and the
       home-line gates, and ``north_probe_valid`` the intake gate. A gate's
       clock arrives at least 52 ps before its registers, which leaves
       about 220 ps against about 150 ps of buffers, gate and wire.
     - serious
     - Port paths are budgeted to the clock of their real endpoint. The
       home-line registers and the branch gates open while an entry waits
       for its home line, and the probe slot runs on the ungated clock, so
       the north pins drive only D inputs (section 13.3).
     - run F1 (-82.1 ps to a column branch gate), run F2 (endpoint kind
       of every input port group), sign-off's port timing
     - closed: no north input reaches a gate in run F2, whose worst north
       input has +55.0 ps
   * - G3
     - The plan kept a change of schedule as the last lever. A listed
       bench failure gives no sign-off, the testbench and the update
       interval are locked, and the bench accepts merges of four or five
       cycles only.
     - serious
     - Every path closes inside the released schedule, and no lever adds
       a cycle.
     - the twelve locked bench runs on the grade's RTL and netlists, and
       ``make fast-port-compare``
     - closed: sign-off's bench and gate-level runs pass, and the ports of
       both RTLs are equal in nine runs
   * - G4
     - The floorplan check held the starting utilisation to 54 +/- 1%,
       which leaves about 5,200 um2 of synthesised cells in the fixed
       outline, while a dense prefix adder in every lane costs about
       520 um2.
     - medium
     - The grade's floorplan check holds the outline, pins and macros to
       the released ones and reports the utilisation with its reason.
       Synthesis chooses the adder for 1.0 ns.
     - ``make fast-check-floorplan`` and its bad case, routed utilisation
       and overflow in the run table
     - closed: 53.95% at the floorplan, no overflow (run F2)
   * - S1
     - Reading every data and check macro in every slot costs about
       16 mW on the sustained workload at 1.0 GHz (estimate), about 27% of
       the block's power, because sign-off adds the 1.412 mW of each macro
       to the activity power of its accesses, not in place of it.
     - medium
     - Updates read both ways of their own word only, and every column
       only when the tag compare without parity allows an eviction. The
       cost is measured by sign-off and stated in the Specification,
       section 13.4.
     - run F2 (trial of both forms), sign-off's power figure
     - closed: both forms met setup after the tree, and the narrower one
       was kept
   * - S2
     - Hold multiplexers on the 1,024 home-line flops cost 90 to 134 um2,
       and ``north_home_valid`` and ``north_home_snap`` would drive about
       1,030 selects instead of about 29 loads.
     - minor
     - No multiplexer. A flag per entry closes the entry's home-line gate
       at the edge at which its line arrives, and the register follows the
       pins only while nothing reads it.
     - the twelve bench runs, ``make fast-port-compare``
     - closed: both pass
   * - S3
     - The need for the probe change was not shown, and it clocks 46 flops
       at every idle edge.
     - minor
     - The slack was read: ``north_probe_valid`` to the intake gate had
       +12.6 ps after the tree of run F1, before routing. The change is
       kept, and the idle ratio is measured.
     - run F1 database, ``make fast-own-checks`` (idle ratio)
     - closed: idle ratio 4.65% against 15% (run F2)
   * - S4
     - After the change, the lookup still reaches the tag macros' gates
       and ``ce_in``, with no figure given.
     - minor
     - Measured after routing.
     - run F2
     - closed: +127.4 ps at the tag macros' inputs, +99.2 ps at their
       gates
   * - S5
     - ``south_req_valid`` still reaches the intake branch gate and the
       entry gates.
     - minor
     - Measured after routing.
     - run F2
     - closed: +170.2 ps at the worst of those gates
   * - S6
     - Moving the probe slot to the ungated clock changes the capture
       clock of the north input path to ``probe_ahead``.
     - minor
     - Measured after routing.
     - run F2
     - closed: the worst north input has +55.0 ps
   * - S7
     - Nothing proves that the grade's RTL behaves as the released RTL at
       the ports, and the locked bench posts no error into the way that a
       slot does not look up, which every slot now reads.
     - medium
     - ``scripts/port_compare`` runs both RTLs side by side under the
       locked bench and compares every output at each falling clock edge.
       ``scripts/other_way`` posts single and double errors into every
       column of the way that a line's slots do not look up, and checks
       that they stay unseen on that line and show on the other.
     - ``make fast-port-compare``, ``make fast-other-way`` and their bad
       cases
     - closed in part: ports equal in nine runs, other-way errors unseen
       on both RTLs; the three runs with upsets are not compared port by
       port
   * - S8
     - The narrowed read enable (``t0`` with reads, probes, the update's
       own word or ``evict_hint``) was written after the review of S1 to
       S7, so its claim to cover every read of the exact lookup had not
       been checked. A mutant that only widens it adds unused reads and no
       port can show it.
     - minor
     - Checked afterwards by working the cases. The enumeration then made
       was not kept as a script, and its claim that parity can only remove
       a hit was wrong, because parity can also move a hit from one way to
       the other (P1). The enable of release 1.1 read both ways, so that
       case lost no read.
     - ``make fast-enable-cover``, a proof over every content of the tag
       macros, in place of the enumeration
     - closed: the proof passes on release 1.1's RTL, the ECO's RTL and
       the revised RTL (Insolation-AMO Specification, section 13.3)
   * - P1
     - A raw double hit clocks the wrong way. Way A holds a line whose tag
       differs from line X's in one bit, way B holds X, and an upset flips
       that bit of A's stored tag. An update to X then matches both ways
       without parity. An enable that encodes one raw way clocks A only,
       the exact lookup finds A's parity bad and loads B, whose outputs
       still hold a read of another set with matching check bits, so
       SEC-DED flags nothing and t3 writes a wrong word.
     - serious
     - Each way's enables are made from that way's own compare, operator
       compare and victim term, and are joined per way. The way is never
       encoded before the decode.
     - ``make fast-enable-cover`` and ``make fast-enable-cover-bad``
     - closed: the proof passes, and the copy that encodes the way is
       refused with the raw double hit as its counterexample
   * - P2
     - The enable path's slack was quoted from three stages (placed with
       ideal clocks, after the tree, routed), and the levers were credited
       with the whole parity tree, although the compare runs beside it.
     - medium
     - One baseline after the tree with propagated clocks, at ``ce_in``
       and at the gate's enable, with the compare alone timed on the same
       paths (``scripts/enable_path.tcl``).
     - run F3
     - closed: -13.4 ps at ``ce_in`` and -22.6 ps at the gate, and the
       compare alone settles 27.6 ps before the parity tree
   * - P3
     - The plan said fewer macro clocks raise the idle ratio to about 5.2%,
       which holds only against the whole power. The limit divides
       standard-cell idle power by standard-cell workload power.
     - medium
     - The ratio is stated against standard-cell power and stays near
       release 1.1's.
     - ``make fast-own-checks`` (idle ratio)
     - closed: 4.71% against 4.65% for release 1.1 (run F4)
   * - P4
     - The allowance under the goal was rounded, and the goal rests on the
       typical-only SRAM view.
     - minor
     - The allowance is derived from unrounded figures, and the goal is
       marked an estimate until the revised RTL's placement gives its
       standard-cell power.
     - sign-off's ``power_mw`` against the goal
     - closed: 60.38 mW against 62.0 mW, with 10.15 mW in standard cells
       (runs F4 and C4)
   * - P5
     - The proof is accepted when it refuses two altered enables, but an
       enable without its probe term would still be proved if the proof's
       inputs never issued a probe, and a bounded proof from reset never
       reaches a slot, because the 256-set initialisation comes first.
     - minor
     - The proof is unbounded, with the macros' outputs and all inputs
       free, and each term of the enable (read, probe, operator change,
       the update's word, the check macro's update term, the victim and the
       encoded way) has an altered copy that the proof must refuse. Covers
       show that each slot kind reaches t1.
     - ``make fast-enable-cover-bad``
     - closed: all eight altered copies are refused with their own case,
       and a trace from reset loads at t1 for each of five slot kinds
   * - P6
     - The plan said that IR drop falls with the macro activity. If
       sign-off's drop counted only the macros' fixed figure, it would
       instead grow with the standard cells, by up to 1.49 mW under the
       goal.
     - minor
     - No change to the plan. IR drop is checked again on the revised
       database.
     - sign-off's ``ir`` check
     - closed: the drop fell from 0.71% to 0.62% on the worst rail (run
       F4), so it follows the macro activity and the finding did not hold
   * - P7
     - The allowance is 62.0 - (28.24 + 22.0 + 10.27) = 1.49 mW, not
       1.46 mW, 60.6 mW is the ECO database scaled by the clock while
       60.51 mW is the ECO's RTL with the grade's standard cells, and
       0.74 W over 96 instances follows only from the second.
     - minor
     - The Specification, section 13.4, derives each figure from its run.
     - none needed
     - closed: figures given with their runs
   * - P8
     - "Tag macros see reads on one edge parity and writes on the other"
       does not follow from the start rule, since slots may start five
       edges apart. What holds is that a tag read and write meet only at a
       gap of one edge, and a data read and another slot's t3 write only at
       a gap of three, and the start rule excludes both.
     - minor
     - The Specification states the two exclusions. The RTL comment of the
       frozen design is left as it is.
     - ``make fast-enable-cover`` also proves that no slot starts one or
       three edges after another, and ``make fast-enable-cover-bad``
     - closed: the three spacing assertions are proved, and a copy that
       may start two edges after t0 is refused
   * - V1
     - A clear of ``ERR_STICKY`` bit 3 cannot be made in metal. The APB side
       holds only ``apb_pwdata[2:0]``, ``[6:4]`` and ``[8]``, so a write of
       0x8 reaches the core side with no bit to clear, and holding the pin
       needs flops on ``apb_pclk`` and in the synchroniser.
     - serious
     - The new field is bit 4, whose write bit already crosses as the held
       column field.
     - metal revision's bench: the clears and the clear swept against an
       update (``ecc`` and ``directed`` runs)
     - closed: both pass on the revised RTL and its netlists (run M1), and
       ``make metal-bench-bad`` refuses copies that clear bit 4 by data bit
       0 or let a clear win over a new event
   * - V2
     - An event register on the gated ``control_clock`` in the RTL is not
       equivalent to a spare flop on ``core_clk``: idle with the register
       at 1, the RTL sets the bit again after each clear, the netlist does
       not.
     - medium
     - Every new register is in the core-side block on the ungated
       ``core_clk``, fed by a combinational t2 term of the race controller.
     - sign-off's ``equiv`` and ``rtl``, ``make metal-equivalence``
     - closed: all three pass on run M1
   * - V3
     - Spare flops outside the chains leave the logic of a change
       untestable and fail the chain-coverage check.
     - medium
     - The spare flops are stitched into the ``core_clk`` chains with D tied
       low, so a change rewires D and QN loads only.
     - scan shift check on the grade and the metal revision, floorplan
       check's chain items
     - closed: 8,403 of 8,403 scan flops shift in both (runs F6, M1)
   * - V4
     - Hold cannot be repaired in metal, and incremental routing moves
       neighbouring wires and clock trunks even when they are fixed, while
       the grade has under 2 ps of hold slack at FF.
     - medium
     - The changed nets are routed in a session from the DEF in which every
       other net is a special net, and their routes are spliced back.
     - ``make metal-changes``, sign-off's hold at FF on the metal revision
     - closed: only the 46 changed nets with wires have other wires, and
       hold passes (run M1)
   * - V5
     - The smallest drives (``xp``, ``x1p``) are barred by synthesis for
       pin access, so such spares would be cells that no netlist uses and
       that the router may not reach.
     - minor
     - Each spare is the smallest master that synthesis may use.
     - floorplan check's mix item, the metal route
     - closed: the mix passes and the changed nets route with no
       violation (run M1)
   * - V6
     - The idle ratio with the field was rounded down to 6.5%.
     - minor
     - The plan gives 6.6%.
     - idle-power check on the grade
     - closed against the 15% limit at 7.65% (run F6); the estimate of 6.6%
       was missed, since the field's clock costs 0.30 mW, not 0.1 to 0.2
       (Specification, section 14.2)
   * - V7
     - The new logic taps registers of the race controller and the
       register block, whose outputs cannot be resized. A tap on the far
       register output itself puts a long wire on paths that it already
       drives, and the bit read path adds gates behind a late
       signal. A tap on the count load alone is also 1 for a read, eviction
       or probe that meets one bad word, which is the wrong function.
     - serious
     - The event is a combine's t2 registered beside the count that it
       loads. Each register is tapped on the net of its buffer tree
       nearest the spare; the event flop and its gates stand by the race
       controller; a NAND2 takes the read-data inverter's input in its
       place. The metal stage stops on any missed path.
     - run M1's timing; bench tests of a read, probe, eviction and operator
       change
     - closed: taps on the register outputs first gave -97.5 ps at the read
       data and -48.7 ps at ``north_probe_ready``; with the fix the flow
       reads +28.9 ps and sign-off passes; ``make metal-bench-bad`` refuses
       a copy in which a read sets bit 4
   * - V8
     - A 30 um grid has at most eight columns over 237 um, so whole
       channels of the macro rows get no group and their far ends are more
       than 21 um of wire from one.
     - medium
     - Groups stand at the centres of tiles of each band and of every
       channel, each tile's half width and half height adding up to at
       most 28 um, a distance along x and y.
     - floorplan check's grid and group items, and its refusal of a
       placement without group 17
     - closed: 35 groups in place on the placed and final databases (run
       F6)
   * - V9
     - Cells added after global placement are missed by a stitching and a
       CI check that come earlier, and ``dont_touch`` does not stop moves.
     - medium
     - The field is placed between global placement and stitching, so CI's
       floorplan check on the placed database holds it. The flops cannot be
       resized, since repairs bar every scan flop, and the grid allows 6 um
       of legalisation.
     - floorplan check in CI and on the final database
     - closed: every spare within 6 um of its centre on both (run F6)
   * - V10
     - The specification gave no outcome for bit 4 under an APB reset alone
       with a clear in flight.
     - medium
     - An APB reset leaves bit 4, and an abandoned clear takes effect whole
       or not at all, as for bits 2:0 (Interface, section 8.3).
     - metal revision's bench, ``apb_reset`` run; sign-off's crossing
       check on the metal revision
     - closed: 16 abandoned clears pass, and crossings pass (run M1)
   * - V11
     - Every spare flop is on ``core_clk``, so a change that needs a flop
       on ``apb_pclk`` cannot be made in metal.
     - minor
     - None in release 1.3: the limit is stated in the Integration Notes,
       section 12.2.
     - none
     - open: stated as a limit
   * - V12
     - The mix is 13 cells a group, not 15, and one tie drives 23 inputs.
     - minor
     - The figures are 35 groups and 455 cells. One tie is kept, since
       sign-off holds no fanout limit below that.
     - sign-off's electrical check on the grade
     - closed: passes (run F6)
   * - V13
     - Antenna repair in the metal stage would insert diode cells, a base
       layer change.
     - minor
     - The metal stage runs no antenna repair.
     - sign-off's ``frozen`` check on the metal revision
     - closed: no cell added (run M1); the kit has no antenna rules, so
       sign-off's antenna check does not apply
   * - D1
     - The middle band was counted at 48% dense, the average over all free
       area with the channels, which hold little logic. It holds most of
       the routed cells, and with the north and south bands kept at their
       released heights it is 28.1 um high at 1.6:1, about 57% dense against
       32% released.
     - serious
     - The outline takes 1.5:1. Each band is sized from the cells that it
       holds in the released layout to a density that the specification
       states, and the floorplan check holds every band to its limit.
       The release counts about 4,800 um2 in the middle band, not 3,400, so
       the south and north bands shrink to 3.24 and 8.76 um and the middle
       band keeps 40.08 um.
     - floorplan check's band item and its refusal of an overfilled north
       band, the global route's overflow by band
     - closed: bands at 51.9%, 54.8%, 27.0% and 10.2% and no overflow (run
       K1); released band heights overflowed once in a channel (run K2)
   * - D2
     - The released starting utilisation of 54% leaves about 1,100 um2 for
       about 5,000 um2 of cells in the goal's outline, so the released
       floorplan check would fail the first landing.
     - serious
     - The outline is set by the area goal. Its starting utilisation of
       67.5% is stated in the specification and held by the derivative's
       floorplan check at 68 +- 1%, in place of 54%. The area goal is not
       relaxed.
     - the derivative's floorplan check in CI, with its area goal and
       aspect items
     - closed: 67.48% and 28,867 um2 at 1.511:1 (run K1)
   * - D3
     - A flow to detailed placement was added to CI with no measured time,
       while CI took about 16 minutes.
     - medium
     - The derivative's flow in CI stops at detailed placement, which CI's
       equivalence and early sign-off need, and CI runs in three lanes side
       by side. Its time is measured before and after.
     - the CI runs in the run table
     - closed: 16 min 18 s in one lane before (run CI1), 7 min 17 s with
       the derivative, 34 steps in three lanes (run CI2)
   * - D4
     - The channel's pin count was taken as about 274 nets.
     - minor
     - The abstract has 139 signal pins a macro, so 278 a channel, which the
       derivation uses.
     - specification, section 15.3
     - closed: 278 nets against 506 vertical tracks, no channel overflow
       (run K1)
   * - H1
     - The plan claimed every limit of the released block, but its own
       figures give a die of 208.8 x 97.4 um, 2.14:1. Inside 20,932 um2 a
       1.7:1 die leaves a core about 186.5 um wide and five channels of
       3.86 um (247 vertical tracks for 276 pin nets), 1.6:1 leaves 2.73
       um, and four rows of five macros give about 0.8:1.
     - serious
     - The outline is the derivative's own, held to 2.0:1 to 2.3:1, and
       the specification states the departure from requirement 6 with this
       derivation. The area goal stands.
     - floorplan check's area goal and die aspect items, global route
       overflow in the channels
     - closed: 20,522.6 um2 at 2.125:1, no channel overflow (run N1)
   * - H2
     - The bench's start-up checks fix 256 edges: the link rise must come
       (test_mode ? 1 : 3) + 256 edges after the release, and the poison
       run needs 256 checked reset cycles. With 128 sets the link rises at
       edge 131 and every run fails at start-up.
     - minor
     - Both checks take the initialisation length from the bench's set
       count, and the Interface gives it for each database.
     - the twelve runs at 128 sets on the derivative and at 256 sets on the
       metal revision's RTL
     - closed: all twelve pass both ways (``make half-bench-256``, run N1's
       sign-off)
   * - H3
     - A new revision value breaks the 256-set identity: the patched RTL
       at 256 sets no longer equals the metal revision's, and one
       ``ID_VALUE`` cannot pass both builds.
     - minor
     - The revision value is derived from the set count, 0x02 at 256 sets
       and 0x12 at 128, and the bench's ``ID_VALUE`` follows its own set
       count.
     - ``make half-same-256``, the ID reads of both builds
     - closed: the 256-set netlist is proved equal to both RTLs, and both
       benches pass
   * - H4
     - The kit's Verilog of ``fakeram7_128x64`` is an empty black box, and
       the project's model is 256 words deep and named in every sign-off
       configuration, so sign-off can't elaborate the derivative.
     - minor
     - A 128-word model of the same behaviour, with the upset hook, in
       ``half/``, named in the derivative's configuration and model list.
     - sign-off's bench and gate simulation, the four-state reset, scan
       shift and idle checks on the derivative
     - closed: all pass (run N1)
   * - H5
     - The corrupting hazard gives no width warning: a tag slice left at
       ``[41:8]`` beside a seven-bit set lets update B, equal to A but for
       ``addr[13]``, hit on A and merge into A's line. Random traffic that
       folds lines modulo 128 sets never sets ``addr[13]``.
     - minor
     - No width warning in the RTL (``make half-lint``), directed cases on
       lines that differ only in ``addr[13]``, and random pools that vary
       it.
     - the derivative's bench and mutants, ``make half-bench-bad``, the
       width lint and its bad case
     - closed: the directed run fails on a copy with that slice, and the
       lint refuses a wrapper with an eight-bit address (run N1)
