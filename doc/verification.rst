Owerri-SSU verification
=======================

The unit is verified with one self-checking testbench, ``tb/ssu_tb.sv``, which drives ``ssu_top``
only at its ports. A reference model (``model/ssu_model.sv``) takes every beat that the fiber port
accepts, opens the tiles, steers the rows to their lanes and keeps a queue of expected rows for
each lane. Every transfer on a lane is checked against the head of that lane's queue: the dense row,
the A value and the B scale of each match, ``te_err``, where ``te_last`` falls, and that a closing
transfer without a match is all zero. Both forms of a row end that the Owerri-SSU interface
specification allows are accepted, except where a run says otherwise below. The bench also checks
that ``te_valid`` only rises with permission from ``te_ready``, that idle lanes drive zeros, and that
``fib_ready`` and ``te_valid`` stay low through a core reset.

The NoC side is a memory model behind the AXI4 read port. It returns every dense element as a fixed
hash of its byte address, so the model can predict each gathered row without a stored image. It
checks the read address channel (fields at 0 while ``arvalid`` is low, ``arsize`` 5, INCR bursts, no
4 KB crossing, no change before ``arready``, at most two bursts open) and matches every burst
against the fill that the model expects next. It can stall either channel, stretch the latency and
return SLVERR, DECERR or EXOKAY on chosen beats.

``noc_clk`` starts 0.37 ns off the core clock grid, so the two clocks never share an edge. Every run
has a cycle limit and a watchdog that fails the run after 4,000 core cycles with neither a beat
taken nor a transfer.

The lane is not tested on its own. The lane-level sign-off builds the same bench with the top's RTL
around the lane and finds ``ssu_lane`` as ``dut.u_lane0`` to ``dut.u_lane3``, so every lane figure
below comes from the same twelve runs.

Runs
----

The run is chosen with ``+test=NAME`` and, for the random runs, ``+seed=N``. The cycle counts and
times are from the lane-level bench build (Verilator 5.046, one thread).

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - clk cycles
     - time (s)
   * - ``workload``
     - five tiles of 1,024 A beats on all four lanes, built to the throughput condition. The
       steady window of tile 2 must take one beat and send four gathered rows in every cycle. Before
       the window the tensor engine pauses for 16 cycles and the sender idles for 32, so the
       staging queues no longer hold the backlog of the first tile's fill (record r12). It prints
       the throughput figures.
     - 5,832
     - 0.45
   * - ``latency``
     - rows sent one at a time into an idle unit, each timed against ``11 + k`` from the model, and
       the latency figure. Also rows that run past the end of short B fibers and end in the drain,
       rows that must put ``te_last`` on their last match, and trains of rows on one lane (see
       Timing checks).
     - 12,951
     - 0.32
   * - ``backpressure``
     - five ``te_ready`` patterns (random, alternating, long holds, mostly low, bursts) with AXI
       stalls
     - 8,776
     - 0.24
   * - ``limits``
     - rows that overrun the match FIFO while ``te_ready`` is low, on one lane and on four, a B
       fiber of one entry, coordinates 0 and 0xFFFE, pads and short last beats, single-lane masks,
       and a row that closes on a compare of four matches followed by rows without a match
     - 3,165
     - 0.10
   * - ``contexts``
     - eleven tiles per pass with reused contexts, mask 0, tiles without rows and late packets,
       in three passes with and without stalls
     - 5,655
     - 0.18
   * - ``axi``
     - fixed bases and lengths for single 128-beat bursts, 4 KB splits, misaligned bases and the
       top of the address space, error responses of every kind, then random tiles
     - 3,962
     - 0.12
   * - ``core_reset``
     - 24 core resets during a fill, in mid-stream, after a few rows and with an address waiting
       for ``arready``
     - 5,548
     - 0.14
   * - ``noc_reset``
     - 24 NoC resets at varying distances after a data beat, fills read again with their errors
       cleared, and a reset with two fills open
     - 10,757
     - 0.47
   * - ``both_resets``
     - 16 overlapping core and NoC resets with the NoC reset starting before and after the core
       reset
     - 11,264
     - 0.40
   * - ``long_rows``
     - rows of 32 and 64 beats. Rows of 32 beats must keep the port at 950 beats per 1,000 cycles
       or more.
     - 2,586
     - 0.13
   * - ``random`` seed 1
     - 30,000 cycles of random tiles, ``te_ready`` patterns, AXI stalls, gaps at the fiber port,
       reserved beats and random core and NoC resets
     - 30,679
     - 0.75
   * - ``random`` seed 2
     - the same with another seed
     - 30,490
     - 0.93

All twelve runs take about 4.2 s of simulation together, well inside the 40 s set in the design
files.

Timing checks
-------------

Most checks accept any timing, because the interface leaves most timing open. Three checks in the
``latency`` run hold the unit to exact cycles where the Latency section of the interface
specification fixes them.

Each row sent into an idle unit must reach the port exactly ``11 + k`` cycles after its first beat,
where ``k`` is the compare of its first match or of its close under the window rule. The model works
``k`` out, and for the directed rows the run also checks the model against a hand-worked value.

A row whose lane still has matches of the row to send when the row closes must put ``te_last`` on
its last match. For example, ``{0, 2, 4, 6, 7}`` against the even B coordinates finds four matches
in its first compare and closes without a match in the second, so the lane is never idle in
between and no match may go out early. Four such patterns are sent to every lane.

A train is two or three rows sent to one lane a few cycles apart, each arriving while the row ahead
still runs. A row that waits for the row ahead starts its compares in the cycle after that row's
closing compare, so its first transfer comes ``11 + k`` cycles after the first beat of the row
ahead plus that row's closing compare, or after its own first beat if that is later. For example,
``{1, 101}`` closes in compare 13, so ``{6}`` sent three cycles behind it must reach the port 25
cycles after the first beat of ``{1, 101}``. The gap within a train runs from two to eight cycles.

Mutants
-------

The mutants check draws 30 mutants over all modules and 20 more in control logic, and a mutant is
caught when some run fails or hangs. The table gives the results of the draw with the default seed
before and after the checks that the ``latency`` and ``limits`` runs now make.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
   * - ``ssu_lane``
     - all
     - 29 of 30 (96.7%), 2 proved equivalent
     - 29 of 30 (96.7%), 2 proved equivalent
   * - ``ssu_lane``
     - control
     - 16 of 20 (80%)
     - 17 of 20 (85%)
   * - ``ssu_top``
     - all
     - 27 of 30 (90%), 1 proved equivalent
     - 29 of 30 (96.7%), 1 proved equivalent
   * - ``ssu_top``
     - control
     - 16 of 20 (80%)
     - 19 of 20 (95%)

The new checks catch these mutants:

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - caught by
   * - ``ssu_lane``
     - 106, ``held_open`` takes ``match_close`` instead of its inverse
     - ``limits`` (a closed row's held match makes the next row lose its empty transfer) and
       ``latency`` (empty transfer where ``te_last`` belongs on the last match)
   * - ``ssu_top``
     - 100, ``one_pending`` stuck at 1 with nothing held
     - ``latency``, empty transfer where ``te_last`` belongs on the last match
   * - ``ssu_top``
     - 105, ``held_open`` stuck at 0
     - ``latency``, as for 100
   * - ``ssu_top``
     - 107, ``next_ends`` inverted in ``next_at_third``
     - ``latency`` trains, the row behind a two-beat row loads one cycle late
   * - ``ssu_top``
     - 27, one bit of ``last_cat_b`` inverted
     - ``latency``, a row on a B fiber of three entries closes one compare early
   * - ``ssu_top``
     - 21, one term of ``view_b_real`` forced on
     - ``latency``, rows without a match that run past the end of a B fiber of 100 entries close
       in a later compare than the window rule gives

Surviving mutants
~~~~~~~~~~~~~~~~~

Every survivor left was studied in the RTL. Mutants 30, 103 and 109 of the lane and 11 of the top
are equivalent at the ports. We also ran mutants 30, 103 and 109 through all twelve runs with every
transfer and every read burst logged, and the logs match the unmutated design cycle for cycle.
Mutants 97 and 95 change timing only, and only in cycles that the interface does not time.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason no run catches it
   * - ``ssu_lane``
     - 30, ``ssu_isect.sv:360``, ``wa_real[3]`` stuck at 1 in ``a_end_seen``
     - Equivalent for legal streams. ``wa_real[3]`` is low only after a pad has entered the A
       window. Pads fill only the end of a row's last beat, so the first entry of the A view is
       then a pad too or the row has no beat left, and ``view_a_first_pad`` is already high. Only a
       beat with a pad ahead of a real entry would show the difference, and the fiber port does
       not allow one.
   * - ``ssu_lane``
     - 97, ``ssu_isect.sv:620``, ``row_must_read`` stuck at 0
     - Timing only. At a window of four a refill can wait a cycle, so ``row_must_read`` is high
       only while the slot word is missing, which happens only after a B-store write has taken
       the read port. The mutant then lets the next row's start word go first and the running
       row compares one cycle later, with the same data. The interface says only that the
       intersector waits while a write holds the store, and its latency rule covers an idle unit,
       which a unit taking a B fiber is not. In ``workload``, ``noc_reset``, ``long_rows`` and
       ``random`` some transfers move by one cycle next to B fibers and every check passes.
   * - ``ssu_lane``
     - 103, ``ssu_lane_in.sv:100``, reset value of ``beat_first_q`` at 1
     - Equivalent. ``beat_first_q`` is stored in the beat FIFO only with a push, and
       ``beat_valid_q`` is cleared by the same reset. For one cycle after the reset the value
       reaches ``head_small`` while ``a_head_valid`` is low, and the intersector reads
       ``a_head_first`` only together with ``a_head_valid``.
   * - ``ssu_lane``
     - 109, ``ssu_bmem.sv:18``, chip enable of the B store tied high
     - Equivalent. The macro also reads in cycles where the intersector asks for nothing. The
       intersector uses read data only in the cycle after a read that it asked for (under
       ``look_valid`` or ``start_valid``), so the extra reads cost power and nothing else.
   * - ``ssu_top``
     - 11, ``ssu_fiber_in.sv:223``, reset value of ``row_lane`` bit 0 at 1
     - Equivalent. ``row_lane`` is loaded with the lowest lane of the mask at the end of every B
       fiber, and no A beat is steered before that, because ``stage_write`` needs ``active_valid``,
       which the same reset clears.
   * - ``ssu_top``
     - 95, ``ssu_isect.sv:543``, ``pick_next & a_next_first`` stuck at 0 in ``u_lane1``
     - Timing only, as for 97. This term fetches the start word of a row whose first beat sits
       second in the beat FIFO. The same word is fetched earlier on every other path (when the
       beat arrives, at the load of the row ahead, or from the third place) unless a B-store write
       refused that fetch. With all transfers logged, the runs differ from the unmutated design
       only right after B fibers.

Another draw
~~~~~~~~~~~~

The bars are met on the default draw. With ``--seed 2`` the lane catches 28 of 30 and 18 of 20, and
the top 28 of 30 and 16 of 20, so the bars hold there too. Of the ten survivors of that draw, five
are explained: ``refill_possible`` (lane and top) matters
only when a refill cannot wait, which never happens at this window, ``a_next_first`` in
``after_row_valid`` is always set when a single-beat row is at the head, the bit forced on in the
``start_pad`` compare can only make ``start_pad`` rarer and no run sets it at all, and a low bit of the start word cleared on the ``pick_next``
path starts a row earlier in B, which costs compares but loses no match. The other five
(``out_credit_q`` and ``beat_last_q`` losing their reset, a ``write_hit`` bit stuck at 1, the
stage's ``last_grant`` and ``beat_load`` in the trunk) have not been studied in full.

Coverage
--------

The coverage check asks for 90% of the RTL's lines and branches over all runs.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - not reached
   * - ``ssu_lane``
     - 100% (512 of 512)
     - 99.3% (137 of 138)
     - ``ssu_isect.sv:787``, the pad arm of ``start_pad``
   * - ``ssu_top``
     - 99.8% (932 of 934)
     - 99.3% (282 of 284)
     - ``ssu_isect.sv:787`` as above, and ``ssu_axi_rd.sv:92`` to 97, a NoC reset that comes after
       a flush has ended but before ``core_hold`` has fallen

``start_pad`` is set when a row's start word lies past the last word of its B fiber. We have not
shown whether the top can send such a start word, so the arm is left uncovered and not excluded.
The NoC reset arm needs a NoC reset to arrive in the few NoC cycles between the end of a flush and
the fall of ``core_hold``, and no run times a reset that closely.

Commands
--------

These commands run the coverage check at each level. The times are wall-clock times on the build
machine with four jobs.

.. code-block:: sh

   signoff run signoff/ssu_lane.toml --only coverage -j 4 --out build/verif/cov_lane
   signoff run signoff/ssu_top.toml --only coverage -j 4 --out build/verif/cov_top

.. list-table::
   :header-rows: 1

   * - command
     - time
   * - lane coverage
     - 30 to 41 s
   * - top coverage
     - 32 to 43 s
   * - lane bench and mutants (``--only lock,design,bench,mutants``)
     - 2 min 0 s to 2 min 15 s
   * - top bench and mutants (``--only lock,design,bench,mutants``)
     - 4 min 15 s to 5 min 35 s

Gaps
----

* Timing is checked exactly only in the ``latency`` run and in the throughput windows. Rows that
  wait for B-store writes, fills, credits or ``te_ready`` are checked for content and order, not
  for their cycle.
* The bench does not check that a match goes out early only when its lane would otherwise idle,
  except for the directed rows in ``latency``.
* Five survivors of the draw with ``--seed 2`` have not been studied in full.
* The ``pick_next`` path of the intersector is taken only about 35 times over all twelve runs,
  because it is needed only when a B-store write has just held up the running row. The mutants
  seen on it so far change timing only.
