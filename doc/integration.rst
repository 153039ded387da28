Integration notes
=================

KVPF is delivered as a hardened block with its GDS, a LEF abstract, Liberty
timing views at the slow and fast corners, the final netlist, its parasitics
and the constraints of both modes. This page tells you what the chip around
it must provide. The ports and registers are specified in :doc:`interface`.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Neighbour
     - Edge
     - What it must do
   * - Batch sequencer
     - north, west half
     - Send one beat per sequence in deadline order and end each step with
       ``seq_tlast``. Keep the deadlines of the beats that can be in flight
       together within the 24-bit range without wrapping.
   * - Page allocator
     - north, east half
     - End the writes meant for each step with an ``alloc_tlast`` beat. After a
       core reset or a BIST run, resend every entry that the next step will
       read, then an ``alloc_tlast`` beat. When a page's share count rises
       above 1, rewrite every entry that names the page before that step's
       ``alloc_tlast``.
   * - Controller halves
     - south
     - Return one ``credit`` pulse for each queue entry after reset and one for
       each descriptor taken. Keep the issue queues in reset whenever
       ``core_rst_n`` is low, and send no credit before the eighth
       ``core_clk`` edge after it rises.
   * - Control processor
     - west
     - Program the registers, then write CTRL.COMMIT. Commit again after an
       APB reset before relying on new values.

Clocks and resets
-----------------

``core_clk`` and ``pclk`` enter on the west edge and are unrelated. Drive each
reset low for at least 50 ns. The block synchronizes both resets itself, so
they can be released in any order and at any time. In scan shift both clocks
run at 100 MHz from the tester, in phase, with ``scan_en`` high.

The root clock gates of the block keep its clock tree quiet between steps,
so the block draws mostly leakage when no step is in flight. The enable of
a port's gate includes its registered credit input, so a credit wakes an idle
port without any action from you.

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - Budget
     - Note
   * - ``seq_*``
     - 400 ps each way
     - Sequencer, adjacent.
   * - ``alloc_*``
     - 550 ps each way
     - Allocator, across the NoC.
   * - ``iss0_*``, ``iss1_*``
     - 450 ps each way
     - Controller halves, abutting.
   * - ``apb_*``
     - 5 ns each way
     - Read data is registered in the setup phase.

The budgets count from the mean clock arrival at the block's port registers.
Every output is driven from a flip-flop and no input reaches an output
through logic.

Power
-----

The grid uses M1 and M2 rails and straps on M5 to M9. The block expects
50 um bumps over it on M9, each rail's bumps on a 50 um grid with VSS offset
from VDD by half a pitch in both directions. The sign-off drop figure counts
the 14 macros at their stated power, 34 mW in all.
