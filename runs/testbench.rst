.. ----------------------------------------------------------------------
.. testbench.rst  Testbench at other core periods and its two gaps, B1 to B3
.. ----------------------------------------------------------------------

======================================================
Runs B1 to B3: testbench at other core periods and gaps
======================================================

1  Run B1: a core reset on a core edge
======================================

The bench of release 1.0 was run with a design file equal to
``design.json`` but with ``core_clk`` at 1.0 ns, through
``signoff run --only lock,design,bench``. Fourteen of fifteen items
passed, and ``test=core_reset,seed=7`` failed::

    core reset of 1 cycles 0.0 ns after the setup edge of an APB write of INJECT, which ended 25.0 ns after it: pslverr 1
    BENCH FAIL cycle 3561 (3561250): south_req_ready high one edge after core_rst_n was sampled low (logic held in reset)
    BENCH FAIL cycle 3561 (3561250): north_probe_ready high one edge after core_rst_n was sampled low (logic held in reset)

The same bench binary failed in the same way when run by hand with
``+period_ns=1.0``, and so did the simulator (cycle 3556), while both
passed at 1.176 ns. The first line belongs to the access before the
failing one, since the bench prints it when an access ends. A trace of
``core_clk``, ``core_rst_n``, the synchroniser output, the timed reset and
both ready outputs showed the cause.

The failing reset is the second of the ten in the APB part of the run,
started 1.7 ns after the setup edge of an APB read at 3558.8 ns. APB rising
edges fall at 3.8 + 5k ns and, at 1.0 ns, core rising edges at 0.5 + k ns,
so this reset fell at 3560.5 ns, in the time step of a core rising edge.
The bench's own register of the reset (``core_reset_last_edge <=
!core_rst_n``) read the port after the bench had lowered it, and took the
reset at that edge. The design's timed reset register samples the
synchroniser's output, which the asynchronous clear changes in the
nonblocking region, and took it at the next edge, 3561.5 ns. The bench
then required the ready outputs to be low one edge early. The fault was
the bench's, and the RTL is unchanged.

The fix is in commit ``6a397ac``:

- The bench samples copies of ``core_rst_n`` and ``apb_presetn`` that
  follow their ports in the nonblocking region, as the synchroniser's
  output does, and times each reset pulse in edges seen through that copy.
  A reset that falls on an edge is then taken at the next edge in the bench
  and in the design, whatever order the simulator runs the two processes
  in. The Insolation-AMO Interface, section 9, states the rule.
- ``test=core_reset`` adds a reset asserted in the time step of a rising
  edge, after which the ready outputs must stay high up to the next edge
  and be low after it.
- The link check is exact. The link and ready outputs rise after the 256th
  edge after the block leaves reset, which is the 259th edge after the
  release. The old check asked for at least 256 cycles since the reset was
  last seen low at a sample a quarter period before an edge, so a pulse of
  one cycle that fell and rose between two samples was never seen, and the
  count ran on from the reset before. The exact check found that in the
  four-lane runs, and the count is now kept in edges.
- ``make bench-fast-clock`` runs every bench run of the frozen RTL and of
  the ECO's patched copy at 1.0 ns in CI, through ``scripts/bench_runs``.

The table gives ``test=core_reset,seed=7`` before and after.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Bench of release 1.0
     - Bench of commit ``6a397ac``
   * - Sign-off's simulator, 1.0 ns
     - FAIL, 2 mismatches
     - PASS
   * - The simulator, 1.0 ns
     - FAIL, 2 mismatches
     - PASS
   * - Both simulators, 1.176 ns
     - PASS
     - PASS

Each new check was seen to fail on a copy of the RTL, outside the
repository, that breaks its rule:

- a timed reset register with an asynchronous set, so that the reset is
  taken at the edge on which it falls: ``BENCH FAIL cycle 6848 (8053542):
  core reset that fell on a rising edge was taken at that edge: a ready
  output fell``;
- a reset synchroniser without the ``test_mode`` bypass: ``north_link_up
  rose after edge 259 from the release of core_rst_n with test_mode 1,
  expected 257`` in ``test=core_reset``, and ``APB read of ID with its setup
  phase at the first edge after apb_presetn rose, test_mode 1: 3 wait
  states, expected 1`` in ``test=apb_reset``.

2  Run B2: periods from 1.0 to 1.25 ns
======================================

``make bench-periods`` ran every run of the frozen RTL (11) and of the
ECO's copy (12) in the simulator at 1.0, 1.02, 1.05, 1.1, 1.111, 1.15, 1.2
and 1.25 ns, at commit ``479929a`` with the counter sequence of run B3
included. All 184 runs passed, in 1 minute 51 seconds. The bench binaries
that sign-off built for the function checks of both RTLs (section 3) were
also run by hand at the same periods and at 1.176 ns, and all 207 runs
passed. At 1.0 ns (five core cycles to an APB cycle) and 1.25 ns (four)
the two clocks keep a fixed phase. The periods run outside CI are not
repeated there.

3  Run B3: the two gaps
=======================

Counter saturation
------------------

``test=upsets`` now ends with a stream of updates over eight sets. In each
slot the bench posts upsets of the check macro and the tag macros through
the SRAM model, so that the eviction of a line decodes eight words with
single or double errors and the tag lookup finds one or two ways with bad
parity. The RTL counts at most eight ECC events and two parity errors in a
slot, so the 40,859 slots of the sequence are close to the least number
that brings all three counters to 0xFFFF. The counts are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Counter
     - Slots to 0xFFFF
     - Held at 0xFFFF
     - Cleared, then counted
   * - ``ECC_CORR``
     - 7,940 at +8
     - 4 more slots
     - write of 0x0000_FFFF, then 24
   * - ``ECC_UNCORR``
     - 8,191 at +8
     - 4 more slots
     - write of 0x8000_0001, then 16
   * - ``TAG_PARITY``
     - 24,698 at +2, after the ECC slots at +1
     - 4 more slots
     - write of 0x1234_5678, then 15

Every value is read over APB against the reference model on all 32 bits.
The model now counts bad parity on an invalid way as the block does. The
run takes 95,950 cycles at 1.176 ns instead of 12,910, and all runs of the
frozen RTL together take 2.8 s in sign-off's simulator instead of 0.7 s.
Sign-off's gate-level simulation of the frozen synthesized and routed
netlists passed 22 of 22 items in 273 s with the longer run.

Copies of the RTL, outside the repository, in which a counter wraps,
saturates one below the top, clears only on some written values, or stops
counting once full each made the run fail, for example::

    BENCH FAIL cycle 28683 (33732550): counters, 7940 single error slots: ECC_CORR reads 00000003, expected 0000ffff
    BENCH FAIL cycle 95686 (112527550): counters, counting after the clears: ECC_CORR reads 00000000, expected 00000018

Reset bypass
------------

With ``test_mode`` high, ``test=core_reset`` runs two core resets in
traffic and ``test=apb_reset`` two APB resets with the core running, each
followed by an access in the first cycle after it. The bypass changes only
the release (Insolation-AMO Interface, section 9.3), and the exact link and
wait-state checks of run B1 hold it to two edges fewer.

Function checks
---------------

``make function-checks`` and ``make eco-function-checks`` ran at commit
``479929a``.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Frozen, 1.0
     - Frozen, now
     - ECO, 1.0
     - ECO, now
   * - Line coverage (%)
     - 98.3
     - 99.3
     - 98.3
     - 99.3
   * - Branch coverage (%)
     - 97.5
     - 99.2
     - 97.5
     - 99.2
   * - Mutants caught, all and control (%)
     - 100, 100
     - 100, 100
     - 100, 100
     - 100, 100

The saturation branches of the counters and the bypass branch of the reset
synchroniser are now covered. Two branches of the APB side remain
uncovered (``acknowledge_seen`` and the default of its state case). No
mutant survived, so no test was added for one.

Sign-off's simulator placed the idle window of ``test=idle`` one core
cycle later with the new bench (``bench_idle_start_ns`` 369.6 to 370.7,
``bench_idle_end_ns`` 3,897.6 to 3,898.7). The simulator gives 370.7 with
the old and the new bench, and with a few trace lines added to both, the
old and the new bench gave the same window in sign-off's simulator. The design's
events are the same in both traces, so the difference lies in the order in
which that simulator resumes a process waiting on the bench's sample event.
It was not traced further.

4  Not checked
==============

- A release at the same instant as a rising edge, which the interface
  leaves free. Every release in the bench falls 0.3 or 0.4 of a core period
  after an edge.
- A clearing write and counted events in the same core cycle, whose order
  the interface leaves free. The bench clears each counter while the block
  is quiet, and a copy of the RTL that drops the events of the clearing
  cycle passes.
- Gate-level simulation at periods other than 1.176 ns.
