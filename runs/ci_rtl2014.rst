ci_rtl2014: the CI flow from a clean checkout
=============================================

We ran ``scripts/ci_flow.sh`` in a fresh clone with an empty ``build/`` and an empty home folder, on the
same RTL snapshot as :doc:`place_rtl2014` (20:14, ``ebc461d1``) and with four to six threads.
Synthesis took 457 s, the floorplan stages 33 s and placement about 1,420 s, so the flow reached a
placed database at 1,907 s. The functional check passed and the shift check failed::

    mode shift: Warning: There are 6485 unconstrained endpoints. {scan_out[0]} {scan_out[1]} ...

In shift the test enable holds every clock gate open, and OpenSTA then passes no clock edge through
the gate, so the registers behind the clock gates of the lanes, the pad link and the memory port are
unclocked there. The check already excused those registers and the pins they drive through buffers.
On the real RTL, some endpoints are reached from them only through logic, such as four chain ends
and the walker's ``wr_data_q``, and one register (``u_mem_port.rready_q``) only from
``mem_rst_n``, which test mode takes straight from the pin and which is bounded by ``set_max_delay``. Sign-off times all of them.

The check now traces each remaining endpoint's startpoints over enabled arcs, and excuses it only when
every startpoint is a register behind a clock gate or one of the static test and reset ports. It
still fails on a real fault. With ``req_ready`` taken out of the output delays it reported
``There is 1 unconstrained endpoint. req_ready`` in the functional mode and flagged ``req_ready`` in
shift.

.. list-table::
   :header-rows: 1

   * - Shift check on the placed database
     - Before
     - After
   * - Shift check verdict
     - failed, first endpoints ``scan_out[0]`` to ``scan_out[3]``
     - passed
   * - Time of the check
     - 31 s
     - 65 s

Placement, not synthesis, is the long step. Most of it is the timing-driven placer's rebuffering,
which works on every failing path while the RTL misses timing by over half a nanosecond.
