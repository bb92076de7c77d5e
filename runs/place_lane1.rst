place_lane1: one lane, first timing fixes
=========================================

We took the RTL of 22:53 (``sha256sum rtl/*.v | sha256sum`` gives ``1cf5eb45``) through synthesis and
placement with ``SKIP_SETUP_REPAIR=1``, as CI does. It has MAC_LANES = 1 (:doc:`mac_lanes`) and the
first group of control-core fixes from the path list of :doc:`place_rtl2014`: line state read in TG
and registered into DA, read beats registered ahead of the macros, the INC +1 moved to SE, and the
CAM match encoded as a plain OR. Synthesis gave 83,403 cells in 415 s, global placement took 1,260 s
on six threads and electrical repair 120 s.

The placement's own report::

    Total cells:                   91626
    tns max -1000487.62
    wns max -510.00
    worst slack min 10.16

Timing moved only from -553 to -510 ps. The worst groups, read again from the database at the slow
corner with placement parasitics and ideal clocks (slack in ps, failing endpoints, start and end)::

    -510.0    20 u_engine.u_walker.step_height -> u_engine.u_walker.search_index
    -504.1    20 u_engine.u_walker.step_height -> u_engine.u_walker.writeback_index
    -498.6     7 u_engine.u_walker.step_height -> u_engine.u_walker.evict_next
    -465.9     1 u_engine.u_node_cache.line_way_hot -> u_engine.u_node_cache.rs_write_high
    -433.7     1 u_engine.u_node_cache.da_way_hit -> u_engine.u_walker.u_queue
    -394.5    39 u_engine.u_node_cache.line_way_hot -> u_engine.u_node_cache.rs_counter_plus
    -391.8   233 u_pad_link.buffer_read -> u_engine.u_walker.beat_data

The walker's sequencer still computes the node key from the step height (shift by three bits a
level, then the set hash) in the same cycle as its decisions, and the RS write selects still follow
the way mux. The next RTL snapshot keeps the step's index, set and parent set in registers and
delays the walker's line-state writes by a cycle (run :doc:`place_ctrl3`).
