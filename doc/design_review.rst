Design review
=============

The plan was reviewed against the requirements before the RTL was written, by
reviewers who had no part in it. Each row gives a failing case that they
showed, how the plan was fixed, and the testbench run or flow run that covers
it. Bench runs are named by their ``+test`` argument, as listed in
:doc:`verification`.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With one credit every four cycles in a 2,048-page step, the filled list
       reaches 256 while the drained list still holds descriptors. A forced
       swap would overwrite them or issue them after later deadlines.
     - high
     - Lists swap only when the drained list is empty. A full filled list
       stops the port's FIFO, the filter and the intake.
     - ``credits``: throttled 2,048-page step with ``T`` = 0, every page
       exactly once, stream order per port.
   * - 2
     - 32 sequences of 64 pages sharing a 32-page prefix give 2,048 references
       for 1,056 distinct pages. At two references a cycle the lookups alone
       take 1,024 cycles against a bound of 934.
     - high
     - Four references a cycle from the generator and the block table.
       Unshared pages bypass the bitmap. The bound stands as the requirements
       give it and is still missed where the two lanes need S / 2 cycles, as
       with 32 sequences of a 48-page shared prefix and 16 own pages (795
       cycles against 636), and where the intake's one sequence beat a cycle
       is too slow, as with 800 one-page sequences (814 against 780).
     - ``workload``: no sharing, 25% duplicates and two prefix mixes, each step
       after the first within 0.6N + 300. ``make drain``, outside sign-off,
       runs the steps that miss the bound.
   * - 3
     - A bank-17 entry written in the cycle in which bank 17 issues copies the
       timer's zero and issues a cycle later to a busy bank.
     - high
     - The entry written in that cycle joins the same-bank reload.
     - ``fence``: pages on two banks per port with ``T`` = 8, bank spacing
       checked on every issue, and the run fails unless most issues
       reach their bank ``T`` or ``T`` + 1 cycles after the last. The
       same-cycle write itself is made likely, not observed.
   * - 4
     - Bitmap bits set before a mid-step core reset, or at power-up, are never
       cleared, so shared pages of the next step are never issued.
     - high
     - A core reset sweeps all eight banks, with ``seq_tready`` low until the
       sweep ends.
     - ``reset_core`` and ``dedup``: a 50 ns core reset in mid-step with shared
       pages set, then the resent step issues every shared page exactly
       once. Gate simulation from all ones not yet run.
   * - 5
     - A root gate that is closed at reset never clocks the synchronous reset
       of its region, and BIST started in idle clocks no macro.
     - high
     - Every root enable includes the synchronized reset and the BIST busy
       flag.
     - ``bist``: BIST in idle, mask 0, every macro identified. The
       four-state simulation (``make xprop``) passes 27 of 27 checks after
       each reset.
   * - 6
     - A core reset that reloads the credit counts lets a port issue past a
       full controller queue.
     - high
     - Credit counts reset to zero. Every credit comes from the controller,
       whose queues are reset with ``core_rst_n``.
     - ``credits``: controller model that flags overflow, core reset alone with
       0 to 8 descriptors outstanding, then exactly 8 issues per port.
   * - 7
     - A toggle crossing breaks when one side resets alone, so the core loads
       defaults in mid-step or misses a change.
     - high
     - Four-phase request and acknowledge. Each side ignores the handshake
       while the other is in reset, and the core asks for a fresh copy after
       its own reset.
     - ``reset_core``, ``reset_apb``, ``reset_sweep``: each reset alone after
       one and after several commits, in mid-step, during allocator
       traffic and in idle. The next step's words show the running
       configuration.
   * - 8
     - Back-to-back steps let the next step's first beat in early, so one
       step's count absorbs the previous one.
     - medium
     - ``seq_tready`` stays low from ``seq_tlast`` until the step's last page
       has left the filter and the sweep has ended.
     - ``workload``: back-to-back steps, figure from step 2 onward.
   * - 9
     - An allocator write that arrives after a step's first beat is read
       stale, and a share count raised in mid-step fetches a page twice.
     - medium
     - The allocator ends each step's writes with ``alloc_tlast``. Lookups wait
       for it, and later allocator beats wait for the step's last lookup.
     - ``fence``: delayed boundary entry and a raised share count.
   * - 10
     - The drop analysis adds the locked macro power to the kit views' own
       clock-pin power, about 95 mW for the 14 macros instead of 34 mW.
     - high
     - Run-time copies of the macro views without power groups, timing
       unchanged. Feed points inside each 16 um bump pad.
     - ``make macro_views`` writes the copies that sign-off reads; power
       and IR on the routed database are not run yet.
   * - 11
     - Branches of very different sizes under hand-built subtrees, and the
       SRAMs on their own early tree, give 84 to 165 ps of skew.
     - medium
     - One tree run from the central gate cluster, wide leaf gates cloned
       to at most 16 flip-flops within 30 um, each leaf gate driving its
       flip-flops directly, the SRAM clock pins clustered by the tree builder
       and buffered beside each SRAM, early register groups padded. The
       matching cell at the head of the free branch is left out, because the
       tree builder skips a net that already carries a buffer; the tree's
       root buffer starts that branch. The builder moves the four root gates
       off the cluster to the middle of their regions (front at 122.7, 89.2;
       port 0 at 55.4, 47.2; port 1 at 173.7, 37.1; bist at 48.3, 109.7 um),
       so the plan's central cluster is not kept in the layout.
     - Runs ``cts_first`` 1 to 4 give each branch's insertion at SS and FF.
       With the leaf gates driving their flip-flops (run
       ``tree_leaf_gates``) the clock script measured 77.8 ps at SS and
       52.7 ps at FF after the tree, with the SRAM pins and estimated
       parasitics; on the routed database with extracted parasitics
       97.7 ps at SS and 66.5 ps at FF, and 101.2 and 78.7 ps in the rerun
       ``constraints_ports``, so the target is open at SS
       (``signoff/pending``).
   * - 12
     - Input register, counter, enable register, gated edge and output
       register use all five cycles of the credit loop once a gate has closed.
     - medium
     - The registered credit pulse feeds the port's root enable directly.
     - ``credits``: 300 cycles without credit, then single credits about 100
       cycles apart, four per port, issue by edge k + 4.
   * - 13
     - A two-entry stage FIFO gives 1.67 pages a cycle, which alone uses the
       0.6N term of the drain bound.
     - medium
     - 16 entries per port, about 1.94 pages a cycle.
     - ``workload``: drain figure only. Pages a cycle into staging are not
       measured by the bench.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - The controller leaves reset and sends its credits at once, while the
       credit register is still held by the reset synchronizer. Credits are
       lost for good and the port runs short until the next reset.
     - high
     - The controller's queues are reset with ``core_rst_n`` and send no
       credit before the eighth ``core_clk`` edge after its release. A credit
       from that edge on is counted.
     - Every run: the controller model sends its first credit at exactly the
       eighth edge. ``credits``: exactly 8 issues per port after each
       core reset.
   * - 15
     - A core reset in mid-step leaves the pairing of allocator writes with
       steps undefined, and a write taken just before the reset may be lost.
     - high
     - A core reset or BIST closes the fence and leaves the table undefined.
       The allocator resends every live entry and an ``alloc_tlast`` before
       the next step. This is in the integration notes.
     - ``reset_core`` and ``dedup``: table sent again after a core reset during
       allocator beats. ``bist``: after every BIST run.
   * - 16
     - After an APB reset alone, the first register write would send default
       hash and bank timing to a core in mid-step.
     - high
     - Only CTRL.COMMIT sends the set, and the core applies it between steps.
     - ``apb``: a commit of several registers during a step applies from the
       next step. ``reset_apb``: APB reset alone in mid-step, then a
       write without a commit leaves the core unchanged and a commit
       applies from the next step.
   * - 17
     - Ten sequences with a 108-page shared prefix and 80 own pages each
       (N = 908, S = 1,080) need about 950 cycles against 845, because
       unshared pages wait behind the prefix.
     - high
     - A queue of 64 shared references ahead of the two lanes lets unshared
       pages flow while the prefix drains.
     - ``workload``: this mix. ``make drain``: the same step alone, 645
       cycles.
   * - 18
     - A page that becomes shared between steps, with the old entry left at a
       share count of 1, bypasses the bitmap and is fetched twice.
     - medium
     - The allocator rewrites every entry that names a page when its count
       rises above 1, before the step's ``alloc_tlast``. This is in the
       integration notes. The block cannot detect a stale count.
     - ``dedup``: a page that becomes shared between steps, with the rewrite.
   * - 19
     - The asynchronous reset edge reaches synchronous resets and gate
       enables, so a macro's address register can take the reset while its
       write enable does not.
     - high
     - Two free-running flip-flops without asynchronous clear after each
       reset synchronizer drive every synchronous reset and gate enable.
       Their delay is in the minimum reset length.
     - ``reset_sweep``: 50 ns resets, alone and together, at 1.5 ns steps
       across a configuration transfer, in idle. Crossing check not yet
       run.

Power change review
-------------------

The front-end stall gating and the new full-load window change the
architecture, so the change was reviewed against the requirements and the
specification before its RTL was written, by a reviewer who had no part in
it. Rows 20 to 23 come from reading the plan's power section against the
requirements, rows 24 to 29 from that review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The lists sit under the front-end gate while the ports read them. At
       half load port 0 inserts from its list in nearly every cycle, so the
       front-end gate stays open about 97% of the time. Left out of the
       enable instead, the port reads a stopped macro, takes one entry twice
       and loses the next, and at a step's end the swap waits for a
       front-end edge that never comes.
     - high
     - Each port's FIFO read side, lists, swap and hand-off register move
       into the port's clock region (``kvpf_port_list``).
     - ``half``: every page exactly once and in stream order under 341 gate
       closings on the RTL of ee56df8, the open share printed, and 308 words
       of a 512-page step issued after the front end's last edge. With the
       lists left on the front clock the bench sees words issued twice.
   * - 21
     - After a core reset both ``tready`` are low and every stage is empty.
       If only movable pages count as busy, the sweep stops at row 1 or 2
       and ``tready`` never rises.
     - high
     - The busy term keeps every other reason (sweep, configuration fetch
       and apply, counts, stream beats). Only a page without FIFO room stops
       counting.
     - ``half`` gate cases: a core reset and the dedup sweep arriving behind
       a stalled step, and an ``alloc_tlast`` beat waiting for its step
       while the gate closes (back-to-back steps with the allocator idle).
       Without the sweep term the bench fails.
   * - 22
     - 60% has little room. On a line through the first pass's idle and
       full-load points, a full-load window at 1.6 issues a cycle gives 64%
       at half load, and one near 1.94 with the front end's clock halved
       about 54%.
     - high
     - Full load is the steady state of the sustained run, held to at least
       1.8 issues a cycle, and the front end's clock follows its work.
     - ``workload``: 1.983 issues a cycle in the window on the RTL of
       ee56df8. On the signed-off database of the frozen RTL the new
       windows give 63.01% at half load (:doc:`../runs/full_load_window`).
       The routed figure with the gating is open.
   * - 23
     - The drop limit may lose its room at full load. The first pass gave
       1.68% at 49.9 mW, and 57 to 72 mW may give 1.9 to 2.4% against the
       locked 2.4%.
     - high
     - Measured first on the existing database with the new window: 60.3
       mW and 2.37% on VSS. The M8 and M9 straps of each rail are now 5.4
       um apart instead of 10.8.
     - ``signoff`` power and IR with the full-load window
       (:doc:`../runs/full_load_window`), and on each routed run after the
       grid change.
   * - 24
     - The busy table counted the block table's read register and the
       filter's read and set stages as pages that can move, with no
       condition on room ahead. With a group held behind a full word
       register, the front end stays open for the whole half-load window,
       and no functional check notices.
     - medium
     - Each entry of the table carries its exact move condition, checked
       against the RTL.
     - ``half``: the open share is bounded, and a front enable or stage
       busy stuck at 1, planted in a copy of the RTL of d38d8e5, fails it
       (share 1.000, no closings).
   * - 25
     - The general contract kept a producer's wake high whenever it
       presents data, so the stream input would clock the front end through
       every stall at half load.
     - medium
     - A producer's wake may be masked by its consumer's ready when that
       ready changes only at the consumer's edges.
     - ``half``: open-share bound, and a beat taken at a closing edge and at
       the first skipped edge.
   * - 26
     - The expected open share ignored the filter's refill after each
       burst: each empty edge adds about 3.5 points, and a third one costs
       port 0 3.5% of its rate.
     - medium
     - The plan states the burst-start requirement (at most two refill
       edges) and the estimate (13 + r) / 24.
     - ``half``: share bounded at 0.70 and port 0's rate at 0.95. The RTL
       of d38d8e5 took four refill edges, was open 0.707 of the window and
       failed the check. The RTL of ee56df8 meets it at 0.625, about 15 open
       edges in every 24 cycles, with port 0 at 0.997.
   * - 27
     - The hold-back cost about 0.01 issues a cycle at full load, because a
       port runs dry exactly when its window is empty.
     - low
     - A pair that carries a page for the other port is taken whatever the
       hold-back.
     - ``tests/test_model.py``: full-load rate within 0.006 of the rate
       without hold-back, on three seeds. ``workload``: 1.983 on the RTL of
       ee56df8.
   * - 28
     - The region of the configuration core and what clocks the front end
       after BIST were not stated. In the front region a BIST request in
       idle would never be seen.
     - medium
     - The configuration core is free-running. ``need_resume`` keeps the
       front end clocked after BIST until the allocator stream restarts.
     - ``half`` gate cases: a commit and a BIST request behind a stalled
       step.
   * - 29
     - Filter lane 1 might hold a reference alone, which the busy terms on
       lane 0 would not see.
     - low
     - None needed: lane 1 never holds a reference without lane 0, as the
       plan now states.
     - Not covered by a case of its own.

Faults found in the implementation
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 30
     - With the sequence stream open between steps, a BIST request left
       ``seq_tready`` high through the run and after it, and a beat could be
       taken at the edge at which the run or a committed set started. The
       step was then looked up in the next step's table.
     - high
     - The port closes between steps while a commit or BIST waits or runs
       and while the fence is shut. BIST starts and a set is applied only at
       an edge that samples ``seq_tready`` low.
     - ``bist``: one-beat steps offered at 13 offsets around a request.
       ``apb``: 16 offsets around a commit. Both fail on the earlier RTL.
   * - 31
     - The scan reorder moved a buffer with functional loads along with a
       chain's tail, and the final netlist differed from synthesis in six
       registers.
     - high
     - The walk from the port stops at a net with any other sink, and the
       port's own net is renamed before the port leaves it.
     - ``signoff run --only equiv`` on the tree stage's database: 6
       registers differ with the earlier script, none with the fix. The
       full ``signoff run`` of the layout with the fix: equiv and the 24
       gate-level runs pass (run record *Scan reorder that leaves
       functional loads in place*).
