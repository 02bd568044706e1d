Window size from the first synthesis
====================================

The specification counts about 108,000 cells as placed for the whole unit, and accepts
``WINDOW`` from 4 to 8. We synthesized the lane with ORFS on the release kit at three sizes
(``VERILOG_TOP_PARAMS``, commit 7d9afc2 RTL), everything else equal.

=========  ==================  =================================
WINDOW     lane cells          unit, placed (predicted)
=========  ==================  =================================
8          34,653              about 175,000
6          26,539              about 146,000
4          19,086              about 113,000
=========  ==================  =================================

The prediction takes four lanes and the top's own logic (about 24,000 cells synthesized), less
the synthesis buffers that placement strips, plus 15% for hold, scan and repair buffers. Only
``WINDOW`` 4 comes near 108,000, so the lane is built with ``WINDOW`` 4 (commit 5747df2). The
throughput condition is tighter there: a beat of eight entries always takes two compares, and four
compares cover a beat that spans at most eight B entries beyond the row's previous position. The
interface specification and the plan state this.

The first placement at ``WINDOW`` 4 (record r04) confirmed the lane at 20,359 placed cells.
