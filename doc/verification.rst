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
times are from the lane-level bench build of the default draw's last mutants run (Verilator 5.046,
one thread), on the build machine.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
     - clk cycles
     - time (s)
   * - ``workload``
     - six streams on all four lanes, each from a core reset, built to the throughput condition,
       with ``te_ready`` high and no pause. The first has eight tiles of about 2,000 A beats with
       rows of 1 beat (the first tile), then of 32, 32, 16, 32, 1 to 4, 1 to 32 and 32 beats, in
       groups of four of one length. The other five are written as runs of rows (interface
       specification, Throughput), and in them 32-beat rows meet full and part-full staging
       queues. It counts beats and gathered rows in every window of 1,000 cycles between a tile's
       first and last A beats (a first tile's from its first gathered row), and prints the fewest
       of each over all tiles as the throughput figures, which the sign-off goals judge. Options
       for hand runs: ``+wide_beats`` and ``+mixed_rows`` leave the condition, ``+tiles=`` sends
       one stream of its own, and ``+least=N`` with ``+span_rows`` keeps rows whose beats all take
       at least N compares.
     - 38,871
     - 2.14
   * - ``latency``
     - rows sent one at a time into an idle unit, each timed against ``11 + k`` from the model, and
       the latency figure, the largest over all of them. Also rows that run past the end of short B fibers and end in the drain,
       rows that must put ``te_last`` on their last match, trains of rows on one lane, and one-beat
       rows beside a busy lane (see Timing checks).
     - 18,929
     - 0.49
   * - ``backpressure``
     - five ``te_ready`` patterns (random, alternating, long holds, mostly low, bursts) with AXI
       stalls
     - 9,351
     - 0.32
   * - ``limits``
     - rows that overrun the match FIFO while ``te_ready`` is low, on one lane and on four, a B
       fiber of one entry, coordinates 0 and 0xFFFE, pads and short last beats, single-lane masks,
       and a row that closes on a compare of four matches followed by rows without a match
     - 3,165
     - 0.08
   * - ``contexts``
     - eleven tiles per pass with reused contexts, mask 0, tiles without rows and late packets,
       in three passes with and without stalls
     - 5,687
     - 0.18
   * - ``axi``
     - fixed bases and lengths for single 128-beat bursts, 4 KB splits, misaligned bases and the
       top of the address space, error responses of every kind, then random tiles
     - 3,768
     - 0.12
   * - ``core_reset``
     - 24 core resets during a fill, in mid-stream, after a few rows and with an address waiting
       for ``arready``
     - 5,548
     - 0.23
   * - ``noc_reset``
     - 24 NoC resets at varying distances after a data beat, fills read again with their errors
       cleared, and a reset with two fills open
     - 10,757
     - 0.34
   * - ``both_resets``
     - 16 overlapping core and NoC resets with the NoC reset starting before and after the core
       reset
     - 11,251
     - 0.39
   * - ``long_rows``
     - rows of 32 and 64 beats. Rows of 32 beats must keep the port at 950 beats per 1,000 cycles
       or more.
     - 2,586
     - 0.12
   * - ``random`` seed 1
     - 30,000 cycles of random tiles, ``te_ready`` patterns, AXI stalls, gaps at the fiber port,
       reserved beats and random core and NoC resets
     - 30,904
     - 0.99
   * - ``random`` seed 2
     - the same with another seed
     - 31,091
     - 1.02

Times are the wall times that Verilator printed in ``make bench``. All twelve runs take about
5.6 s of simulation together, well inside the 40 s set in the design files.

Timing checks
-------------

Most checks accept any timing, because the interface leaves most timing open. Four checks in the
``latency`` run hold the unit to exact cycles, or to a bound, where the Latency section and the
round robin of the interface specification fix them.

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
cycles after the first beat of ``{1, 101}``. One train starts with ``{1, 3, 5, 7, 95, 97, 99, 100}``,
whose last window holds four real entries that end its beat and no pad. It closes in compare 13,
so ``{6}`` behind it must again reach the port 25 cycles after the first beat of the row ahead. The gap within a
train runs from two to ten cycles.

A row beside a busy lane is a one-beat row sent into its own empty lane right behind a row of 16
beats for the other lane of a two-lane mask. The long rows hold the coordinates 600 to 727, above
the end of the even B coordinates, so they drain one beat a compare and the busy lane always has
beats waiting for the staging read. The short row's lane is empty and has its credits, so round
robin lets at most one beat of the busy lane go ahead of its beat, and the short row must reach
the port ``11 + k`` or ``11 + k + 1`` cycles after its beat. Every pair of neighbouring lanes in
the round robin (0 and 1, 1 and 2, 2 and 3, 3 and 0) is run twice, once with each lane busy, with
five or six timed rows each. In the unmodified design every one of these rows takes exactly
``11 + k`` cycles.

Mutants
-------

The mutants check draws 30 mutants over all modules and 20 more in control logic, and a mutant is
caught when some run fails or hangs. The bars are 26 of 30 and 14 of 20. The default draw is the
one that counts, and the draw with ``--seed 2`` is a second sample. The figures below are from the
last runs of the commands under Commands, with the bench as it stands.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - default seed
     - ``--seed 2``
   * - ``ssu_lane``
     - all
     - 29 of 30, 2 proved equivalent
     - 28 of 30, 1 proved equivalent
   * - ``ssu_lane``
     - control
     - 17 of 20
     - 18 of 20
   * - ``ssu_top``
     - all
     - 29 of 30, 1 proved equivalent
     - 28 of 30, 1 set aside by rule
   * - ``ssu_top``
     - control
     - 19 of 20
     - 17 of 20, 1 proved equivalent

The row-end and train checks of the ``latency`` and ``limits`` runs, the train behind
``{1, 3, 5, 7, 95, 97, 99, 100}`` and the rows beside a busy lane catch the following mutants,
numbered as in the current draws.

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
     - 102, ``one_pending`` stuck at 1 with nothing held
     - ``latency``, empty transfer where ``te_last`` belongs on the last match
   * - ``ssu_top``
     - 107, ``held_open`` stuck at 0
     - ``latency``, as for 102
   * - ``ssu_top``
     - 109, ``next_ends`` inverted in ``next_at_third``
     - ``latency`` trains, the row behind a two-beat row loads one cycle late
   * - ``ssu_top``
     - 27, one bit of ``last_cat_b`` inverted
     - ``latency``, a row on a B fiber of three entries closes one compare early
   * - ``ssu_top``
     - 21, one term of ``view_b_real`` forced on
     - ``latency``, rows without a match that run past the end of a B fiber of 100 entries close
       in a later compare than the window rule gives
   * - ``ssu_top``, ``--seed 2``
     - 109, ``a_more`` stuck at 1 in ``view_a_first_pad`` of ``u_lane2``
     - ``latency`` trains, ``{1, 3, 5, 7, 95, 97, 99, 100}`` closes in compare 14 instead of 13, so
       the row behind it is one cycle late
   * - ``ssu_top``, ``--seed 2``
     - 90, bit 0 of ``grant`` stuck at 0 where ``last_grant`` is loaded in ``ssu_stage``
     - ``latency`` rows beside a busy lane. ``last_grant`` then holds only lanes 0 and 2, so after
       a grant to lane 1 or 3 the search starts at that lane again, and it keeps the staging read
       while it has a beat and a credit. Behind a row of 16 beats for lane 1, the row ``{2, 3}``
       for lane 2 takes 15 cycles instead of 12.

No mutant of ``held_open`` survives in any of the four draws.

Surviving mutants
~~~~~~~~~~~~~~~~~

Every survivor of the default draw was studied in the RTL, and none changes anything that the
interface specification defines. Lane mutants 30, 103 and 109 and top mutant 10 are equivalent for
all streams that the fiber port allows. Mutants 97 and 95 change timing only, in cycles that the
interface does not time. To check this, the twelve runs of the bench of commit fb2d316 were
repeated with all outputs of ``ssu_top`` logged in each ``clk`` and ``noc_clk`` cycle
(``fib_ready``, all ``te_*`` signals, ``scan_out``, the read address channel and ``rready``). With
lane mutants 30, 103 and 109 the logs match the unmutated design cycle for cycle. These logs were
not made again with the present workload run.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason no run catches it
   * - ``ssu_lane``
     - 30, ``ssu_isect.sv:360``, ``wa_real[3]`` stuck at 1 in ``a_end_seen``
     - Equivalent for legal streams, because ``a_end_seen`` is then ``view_a_first_pad`` alone.
       ``wa_real[3]`` is low only when the A window reaches past the row's last real entry, into
       the pads at the end of its last beat or past that beat. The first entry of the A view is
       then a pad of the same beat, or the last beat has left the beat FIFO, and
       ``view_a_first_pad`` is high in both cases. Only a pad followed by a real entry in the same
       row would show the difference, and the fiber port allows pads only at the end of a row's
       last beat. Giving such a pad a meaning in the interface would not describe the unmodified
       design either, which takes a pad in the last place of its A window as the end of the row,
       whatever follows.
   * - ``ssu_lane``
     - 97, ``ssu_isect.sv:620``, ``row_must_read`` stuck at 0
     - Timing only, and only next to B fibers. The mutant lets the next row's start-word fetch go
       ahead of a running row's read of its missing slot word. The two requests meet only when a
       B-store write has just refused the row's read while the next row's start word was still to
       be fetched, so without B beats the mutant changes nothing. Next to B fibers it moves
       transfers both ways. In ``long_rows`` some rows
       go out up to 22 cycles later on one lane and up to 21 earlier on another, and 489 beats are
       taken at the fiber port one cycle earlier. In ``workload``, ``noc_reset`` and ``random``
       transfers move by 1 to 10 cycles. Every lane still sends the same transfers in the same
       order. Because the mutant is neither always slower nor always faster, no bound on latency or
       rate separates it from the design. Only a cycle-exact rule for rows next to B beats would,
       and that rule is the arbitration of the lane's B-store port, which the interface leaves
       open.
   * - ``ssu_lane``
     - 103, ``ssu_lane_in.sv:100``, ``beat_first`` stuck at 1 in the logic of ``beat_first_q``
     - Equivalent for all beat sequences that the top sends. The mutant marks each beat after the
       lane's reset as the first of a row (the reset value is unchanged). The intersector takes
       the next row's first beat from the place right after the running row's last beat (the
       head, second or third entry of the beat FIFO, or the beat in the input register) and reads
       the first flag only there. The top marks the beat after each last beat as first
       (``row_first`` follows ``fib_last`` in ``ssu_fiber_in``), and the lane's reset empties
       the beat FIFO, so the flag is always set in those places. The fiber port has no first flag
       of its own, because ``fib_last`` alone delimits the rows, so no port of ``ssu_top`` can show
       the flag.
   * - ``ssu_lane``
     - 109, ``ssu_bmem.sv:18``, ``write`` stuck at 1 in ``write | read``
     - Equivalent. The chip enable of the B store is then always high, so the macro reads in each
       cycle without a write. The intersector uses the read data only in the cycle after a read
       that it asked for (under ``look_valid`` or ``start_valid``) and keeps it in its held or
       slot register, so the extra reads cost power and nothing else. The interface says nothing
       about the activity of the B store.
   * - ``ssu_top``
     - 10, ``ssu_fiber_in.sv:223``, reset value of ``row_lane`` bit 0 at 1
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

The draw with ``--seed 2`` leaves these survivors. For lane mutant 7 and top mutants 0 and 102,
the same outputs were logged in every ``clk`` and ``noc_clk`` cycle of the twelve runs of the
bench of commit 1bf204f, with ``te_data`` folded to 64 bits, and the logs match the unmutated
design cycle for cycle. These logs were not made again with the present workload run.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason no run catches it
   * - ``ssu_lane``
     - 30, ``b_last_word`` bit 2 forced on in the ``start_pad`` compare
     - Equivalent. The mutant can only make ``start_pad`` rarer, and ``start_pad`` is never set,
       because the trunk only sends start words up to the last word of the fiber.
   * - ``ssu_lane``
     - 98, ``a_next_first`` stuck at 1 in ``after_row_valid``
     - Equivalent, for the reason given for 103. The flag is read only at the place after a
       row's last beat, where it is always set.
   * - ``ssu_lane`` and ``ssu_top``
     - lane 105 and top 101, ``refill_possible`` changed
     - Equivalent at ``WINDOW`` 4. ``refill_possible`` only matters when a refill cannot wait a
       cycle, and ``refill_can_wait`` is always true at this window.
   * - ``ssu_top``
     - 100, ``beat_last_q`` loses its reset in ``u_lane0``
     - Equivalent. Every use of the flag is qualified by ``beat_valid_q`` or by a valid bit of the
       beat FIFO, and both are reset.
   * - ``ssu_top``
     - 2, bit 1 of the start word cleared on the ``pick_next`` path of ``u_lane0``
     - Timing only. The row starts earlier in B, which costs compares but loses no match.
   * - ``ssu_lane``
     - 7, ``ssu_lane_in.sv:84``, ``out_credit_q`` loses its reset
     - Equivalent under ``ssu_top``. The lane's ``out_credit`` is ``credit_q`` of the top's
       ``ssu_te_out``, which is cleared at every edge that samples ``core_rst_n`` low.
       ``lane_rst_n`` is ``core_rst_n`` one edge later, so at every edge that samples
       ``lane_rst_n`` low, ``out_credit`` was loaded at an edge that sampled ``core_rst_n`` low
       and is 0. The register then loads 0 with or without its reset branch. A lane driven on its
       own could differ, because ``out_credit`` high in the last cycle of its reset would leave
       the gather with seven output credits instead of six, but the lane is only used under the
       top.
   * - ``ssu_top``
     - 0, ``ssu_compact.sv:103``, bit 3 of ``write_hit`` stuck at 1 in ``u_lane0``
     - Equivalent. Place 3 of the match vector is then written in every cycle with
       ``match_valid``, at the FIFO place that its rank gives, and the write count is unchanged.
       A newest match that is held back lands on the place that the held entry takes later. A
       place without a match lands right after the places of the held entry and the cycle's
       matches, or on the cycle's empty entry if it writes one. The stop rule (``room``) lets a
       compare or a drain close start only while the FIFO, the held entry and a whole window fit
       in 16 entries, so the FIFO holds at most 12 entries in a cycle with ``match_valid`` and the
       four places after the write pointer are free. A free place is written again before the
       count reaches it. On an empty entry the extra write ORs an index, an A value and a B scale
       into it but leaves its empty, last and context bits as they were. The gather reads no dense
       row for an empty entry and sends its data as zero, so the transfer does not change.
   * - ``ssu_top``
     - 102, ``ssu_trunk.sv:110``, ``commit`` stuck at 1 in ``beat_load``
     - Equivalent. ``beat_load`` is the clock enable of the trunk's beat register, which then
       also loads the staged side bits and data in cycles without a beat. ``beat_valid`` has its
       own logic and stays 0 in those cycles. In the lane, the B-store write, the beat FIFO push
       and the start request of an arriving beat are qualified by ``beat_valid_q``, and the small
       fields of the arriving beat go only to FIFO places past the count, which are not valid.
       What is left is the address of a B-store read whose word is not used, as for lane mutant
       109 above. The extra loads cost power and nothing else.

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
     - 99.3% (284 of 286)
     - ``ssu_isect.sv:787`` as above, and ``ssu_axi_rd.sv:92`` to 97, a NoC reset that comes after
       a flush has ended but before ``core_hold`` has fallen

``start_pad`` is set when a row's start word lies past the last word of its B fiber. We have not
shown whether the top can send such a start word, so the arm is left uncovered and not excluded.
The NoC reset arm needs a NoC reset to arrive in the few NoC cycles between the end of a flush and
the fall of ``core_hold``, and no run times a reset that closely.

Throughput streams
------------------

Two hand-run tools back the bounds of the interface specification (Throughput), and neither is
part of sign-off or CI. ``make throughput-search`` runs the bench's ``workload`` run on streams
passed with ``+tiles=``: 800 drawn at random within the throughput condition, then 30 rounds of
changed copies of the six worst for beats and 30 for rows. Its last run, on the bench as it
stands, tried 2,240 streams in about four minutes and found none below 894 beats or 3834 gathered
rows. The stream ``20x8,40x8,40x8/512x1/40x2,64x32`` of the workload run came from an earlier
search of the same kind. ``make throughput-losses`` builds the bench with ``THROUGHPUT_TRACE``,
which traces the staging queues, beat FIFOs and match FIFOs through hierarchical names, runs the
workload with seeds 1 to 16 and splits each lane's idle cycles in the worst windows into dry
cycles, the wait for the first row after running dry, and the rest. Its last run gave a restart of
8 to 14 cycles at a tile's first A beat, at most 27 cycles a lane with beats held, at most 14
cycles to the first row after running dry, at most 23 and 54 dry cycles in lanes 2 and 3, and at
most 106 refused cycles in a window.

Commands
--------

These commands run the bench alone (as ``make bench`` does), and the bench, the mutants check
with both draws and the coverage check at each level. The times are wall-clock times of their
last runs, on the bench of commit 912fd9e, while other work of the project ran beside them.

.. code-block:: sh

   signoff run signoff/ssu_top.toml --only lock,design,bench -j 4 --out build/signoff/bench_top
   signoff run signoff/ssu_lane.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/mut_lane
   signoff run signoff/ssu_top.toml --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/mut_top
   signoff run signoff/ssu_lane.toml --only lock,design,bench,mutants --seed 2 -j 3 --out build/signoff/mut2_lane
   signoff run signoff/ssu_top.toml --only lock,design,bench,mutants --seed 2 -j 3 --out build/signoff/mut2_top

.. list-table::
   :header-rows: 1

   * - command
     - time
   * - top bench
     - 41 s
   * - lane bench, mutants and coverage, default draw
     - 2 min 6 s
   * - top bench, mutants and coverage, default draw
     - 4 min 19 s
   * - lane bench and mutants, ``--seed 2``
     - 3 min 59 s
   * - top bench and mutants, ``--seed 2``
     - 8 min 11 s

Gaps
----

* Timing is checked exactly only in the ``latency`` run. The throughput windows are counted, and
  only the sign-off goals judge them. The bench does not compare them with the bounds of the
  interface specification, and the bounds' figure for lanes idle with beats held (27 cycles in a
  window) is the largest seen in the workload run with seeds 1 to 16, not derived. Rows that
  wait for B-store writes, fills, credits or ``te_ready`` are checked for content and order, not
  for their cycle.
* The condition that every tile but the last has at least 512 A beats, which hides the next fill,
  is checked on the stream lists of the workload run, not by watching the fills. A search stream
  with tiles of 296 beats, outside the condition, made the lanes wait for the fill.
* The bench does not check that a match goes out early only when its lane would otherwise idle,
  except for the directed rows in ``latency``.
* The round robin of the staging read is timed only with two lanes in the mask. With three or four
  lanes holding beats, its fairness shows only in the throughput windows. Top mutant 90 of the
  ``--seed 2`` draw, which breaks that round robin, is caught in the ``latency`` run.
* Lane mutant 7 of the ``--seed 2`` draw is equivalent only with the top around the lane. The
  lane has no rule of its own that ``out_credit`` is low during a reset, so a lane used under
  another top would need that rule, or the reset branch that the mutant removes.
* The ``pick_next`` path of the intersector is taken only about 35 times over all twelve runs,
  because it is needed only when a B-store write has just held up the running row. The mutants
  seen on it so far change timing only.
