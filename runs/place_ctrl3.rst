place_ctrl3: walker step registers and late line-state writes
=============================================================

We placed the RTL of 23:13 (``a0250390``), the one now committed, with ``SKIP_SETUP_REPAIR=1`` as CI
does. Since :doc:`place_lane1`, the walker keeps the step's index, set and parent set in registers,
so the sequencer no longer shifts and hashes a key from the step height, and its line-state writes
land a cycle late from a register, with bypasses for every reader. Synthesis gave 84,885 cells,
global placement took 1,295 s on eight threads.

The placement's own report::

    Total cells:                   92597
    tns max -851332.69
    wns max -622.55
    worst slack min 10.24

TNS improved by 15% and the step-height paths are gone, but WNS is 112 ps worse. The worst groups::

    -622.5    10 u_engine.u_walker.step -> u_engine.u_walker.search_domain
    -612.9     7 u_engine.u_walker.step -> u_engine.u_walker.step
    -610.7     7 u_engine.u_walker.step -> u_engine.u_walker.evict_next
    -602.1    20 u_engine.u_walker.step -> u_engine.u_walker.writeback_index
    -601.9    20 u_engine.u_walker.step -> u_engine.u_walker.search_index

Every one starts at the sequencer's state register ``step``. A few gates of state decode drive one
net with hundreds of loads, which the placer buffers in a chain of about 22 cells, and about 25 more
levels of next-state and operand selection follow. The fix is to register a one-hot decode of
``step`` (and the conditions that now depend on live search state) so that the wide selects start
from flops. It has not been made yet.
