Owerri-SSU design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it step by step, recomputed its budgets, and reported only
faults that they could show with a failing case. Findings 1 to 12 come from that review, and
cases C1 to C5 from a second review of the revised plan. Every row below changed the plan or the
interface specification, and no requirement was eased.

The bench runs named in the last column are runs of the top-level testbench. Every run checks
each transfer against the reference model with a scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With 256-entry B fibers and one-beat rows, the next tile's packet arrived only after the
       current tile's last A beat. A lane then had about 144 cycles of work left, while the fill
       needs 256 cycles plus the NoC latency, so lanes idled for more than 100 cycles at each
       tile change and the rate fell to 56 to 82% of the target.
     - serious
     - The packet of tile n+1 is sent right after the B fiber of tile n. The unit keeps three
       descriptors, and a fill starts as soon as its buffer is released.
     - bench run workload (beats and rows per 1000 cycles over twelve tile changes)
   * - 2
     - Every row scanned its B fiber from word 0. A row such as {1, 64, ..., 448} against the even
       coordinates 0 to 510 needed about 30 compares for 4 gathered rows, about 0.13 rows a cycle
       in a lane.
     - serious
     - The trunk keeps the first coordinate of each B word and sends a row's start word with its
       first beat. The throughput condition (at most four compares a beat, which at ``WINDOW`` 4
       covers a beat that spans eight B entries) is stated
       with the target.
     - bench run limits (rows that start deep in B), bench run workload (built to the condition)
   * - 3
     - With a 16-entry match FIFO, back-to-back compares in which all eight entries match lost six
       matches at the third compare, because the stop rule ignored the matches still in the
       match-vector register.
     - serious
     - The intersector stops when the free entries, less the matches in the vector register, are
       fewer than ``WINDOW``. The FIFO has four times ``WINDOW`` entries, 16 at ``WINDOW`` 4.
     - bench run limits (five or more full-match compares into an empty FIFO with ``te_ready`` low)
   * - 4
     - A lane sending one row a cycle saw a one-cycle ``te_ready`` drop a cycle late and sent
       a row that had nowhere to go. The unregistered stall path to lane 3 was also 55 to 120 ps
       short at SS.
     - serious
     - ``te_ready`` is registered at its pin, and each lane has an 8-row output queue in
       ``ssu_te_out`` with credits back to the lane, bypassed when empty. The port's final form is
       C1.
     - bench run backpressure
   * - 5
     - The row end was not carried. In row {4, 401} the only match is known to be the last only
       about 26 compares later. A row with no match gave no transfer, so its context never freed.
       Pads counted in a window maximum kept a row open to the end of B, and match FIFO entries
       had no context.
     - serious
     - Pads take no part in a maximum, and a row closes when its last real entry is consumed.
       FIFO entries carry context, last and empty, and a row without a match writes one empty
       entry. The latency bound is stated for a row whose first match lies in its first compare.
     - bench run latency (cycle-exact, with {4, 401} and rows without a match)
   * - 6
     - Two packets for context 1, the first with zero rows, started the second fill while the
       first was still running, and rows were gathered from the wrong tile with ``te_err`` clear.
       A tile with mask 0 and A rows held ``fib_ready`` low for ever.
     - serious
     - A context stays in use until its fill is done and its rows are finished. A mask-0 tile has
       no fill, and its B fiber and rows are taken and dropped.
     - bench run contexts
   * - 7
     - ``WINDOW`` was to be sized on the synthesized cell count, but the requirement counts cells as
       placed. Hold buffers on about 560 macro inputs a lane and the scan chains add 18,000 to
       19,000 cells, so 108,000 synthesized cells would land near 126,000 placed.
     - serious
     - ``WINDOW`` is chosen from the placed count that the first synthesis predicts, and confirmed
       at the first placement. The first synthesis chose ``WINDOW`` 4.
     - runs table, records r02, r04 and r06 (synthesized and placed cell counts)
   * - 8
     - A NoC reset with two fills outstanding reissued only one. The other never completed, and
       the next packet for its context waited for ever.
     - minor
     - Every fill that is not done is reissued, in the order of its packets.
     - bench run noc_reset (two fills outstanding)
   * - 9
     - A tile base of 0x1010 needed 129 beats and shifted all rows by one, all wrong with OKAY
       responses.
     - minor
     - The base must be a multiple of 32 bytes. A misaligned base fails the fill at once, without a
       read, and its rows carry ``te_err``.
     - bench run axi (misaligned base, base just below a 4 KB boundary)
   * - 10
     - A crossing FIFO of 6 entries changes three Gray pointer bits at its wrap, and at 4 entries
       the pointer loop allows 0.46 beats a ns against the 0.5 needed.
     - minor
     - The FIFO has 8 entries, a power of two that covers the pointer loop at one row a cycle.
     - bench runs workload and axi, with ``noc_clk`` at its period
   * - 11
     - ``rst_n`` arrives with about 470 ps left in the cycle, and the far output registers need 520
       to 610 ps.
     - minor
     - ``rst_n`` is registered at its pin and again in each lane. The interface specification
       states when the outputs go quiet.
     - bench run core_reset
   * - 12
     - Rows of 64 beats fill their lane's queue at about 52 beats, and the port then runs at a
       quarter rate for that row, about 2.6 rows a cycle overall.
     - minor
     - No change to the design. The interface specification states 32 beats as the longest row
       of its throughput condition, bounds what 32-beat rows that meet full staging queues cost a
       window, and gives the measured rates.
     - bench runs long_rows (32-beat rows, 64-beat rows that stall) and workload (32-beat tiles
       after tiles of 1-, 32-, 16- and mixed-length rows, and five streams in which 32-beat rows
       meet full and part-full staging queues)
   * - C1
     - A registered ``te_ready`` cannot run a valid/ready port at one row a cycle, because the unit
       sees a drop a cycle late and then repeats or loses a row. An unregistered ``te_ready``
       cannot reach 160 output registers along the edge in time.
     - serious
     - ``te_ready`` is a permission for a transfer two edges later, and ``te_valid`` is raised only
       with permission.
     - bench runs backpressure and random
   * - C2
     - Holding a row's newest match until its next match or end delays the first row of a long A
       row far beyond 12 cycles in an idle unit, for example a ten-beat row whose only match is in
       beat 0.
     - serious
     - When the gather would idle, the held match is sent without ``te_last``, and the row ends
       later with an empty ``te_last`` transfer.
     - bench run latency (row {4, 401}), and every run's scoreboard, which accepts both forms of
       a row's end
   * - C3
     - After a NoC reset alone, data of a burst issued before the reset can still arrive and be
       written, with OKAY responses, as rows of the reissued fill.
     - serious
     - The interconnect port must be reset with ``noc_rst_n`` and return no data for earlier
       bursts. A data beat with no burst outstanding is dropped.
     - bench run noc_reset, whose memory model is reset with ``noc_rst_n`` and checks that no beat
       of an earlier burst arrives
   * - C4
     - An A row without nonzeros has no real entry, so a rule that closes a row on its last real
       entry does not close it, and its context is not released.
     - serious
     - An empty row is sent as one beat of eight pads with ``fib_last``. It closes in its first
       compare and gives one empty transfer.
     - bench runs latency and limits
   * - C5
     - It was not defined whether a tile's first row goes to the lowest lane of its mask or
       continues the round robin, and the tensor engine needs to know.
     - minor
     - The first row of every tile goes to the lowest-numbered lane of its mask, then upwards with
       wrap.
     - every run's scoreboard (the model follows this order), bench run contexts
