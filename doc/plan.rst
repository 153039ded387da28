KVPF plan
=========

KVPF is the KV-cache page prefetch scheduler that sits beside one HBM3E stack
of an LLM decode accelerator. For every decode step it reads the batch's
sequences, looks up each sequence's pages in a block-table cache, removes pages
that several sequences share, maps each page to a pseudo-channel and bank, and
issues one descriptor per distinct page to the two halves of the memory
controller. The chip carries eight copies, one per stack. Each is one flat
block in ASAP7 at 1.0 GHz with about 50,000 placed instances and 14 SRAM
macros. Everything that you can see at the ports and registers is in
:doc:`interface`. This page gives the function of the units, the clocking,
resets and floorplan, and the sizes and margins behind them.

Data flow
---------

The data flows from the north edge to the south edge.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - Unit
     - Function
     - Memories
   * - ``kvpf_stream_in``
     - Two-entry input register of each stream on the free-running clock.
       Stops after a ``tlast`` beat until its consumer resumes it.
     -
   * - ``kvpf_intake``
     - Sequence decode, page count, and the generator, which sends up to four
       consecutive entries of one sequence a cycle. Step tracking.
     -
   * - ``kvpf_btc``
     - Block-table cache. Four lookups a cycle. Allocator writes as
       read-modify-write of a 128-bit word of four entries. The fence.
     - 2 x fakeram_256x128
   * - ``kvpf_dedup``
     - A queue of 64 shared references, two test-and-set lanes on the page
       bitmap, the bypass of unshared pages, and the merge into two lanes.
       Sweeps the bitmap after a step and after a core reset.
     - 8 x fakeregfile_128x64
   * - ``kvpf_stage``
     - Pool and port checks, the hash, a 16-entry FIFO per port, and ping and
       pong lists per port that feed the windows.
     - 4 x fakeram_256x64
   * - ``kvpf_issue`` (two)
     - ``WINDOW_DEPTH`` entries, the one-cycle earliest-deadline pick among
       entries with a free bank, 256 bank timers, the credit count, SECDED
       and the output register.
     -
   * - ``kvpf_apb``
     - APB3 registers on ``pclk``, and the sending side of the configuration
       crossing.
     -
   * - ``kvpf_csr_core``
     - Core side of the crossings: the running configuration, the commit and
       BIST requests, and the counters sent back to the APB side.
     -
   * - ``kvpf_bist``
     - March C- of all 14 macros through their wrappers.
     -
   * - ``kvpf_gate_ctrl``
     - The registered enables of the four root clock gates.
     -

Macros, clock gates and synchronizers sit behind wrappers: ``kvpf_sram_sp``
(fakeram_256x128 and fakeram_256x64), ``kvpf_sram_rf`` (fakeregfile_128x64),
``kvpf_clock_gate``, ``kvpf_sync`` and ``kvpf_reset_sync``. A macro's chip
enable is asserted only in a cycle that reads or writes it.

Macro numbering, used by BIST_FAIL_MASK and the floorplan:

.. list-table::
   :header-rows: 1

   * - Bits
     - Macros
   * - 0, 1
     - block table, even and odd words
   * - 2 to 9
     - bitmap banks 0 to 7
   * - 10, 11
     - port 0 ping and pong lists
   * - 12, 13
     - port 1 ping and pong lists

Block-table cache
~~~~~~~~~~~~~~~~~

The 2,048 entries are stored four to a 128-bit word, entry ``e`` in word
``e >> 2`` at bits ``32 * (e mod 4)``. Even words are in macro 0 and odd
words in macro 1, at address ``e >> 3``, so any four consecutive entries are
read in one cycle with one read of each macro. The generator sends the entries
of a sequence in groups of four from ``bt_base``, the last group holding the
remainder.

Allocator writes and lookups never contend for a macro, because of the fence
in :doc:`interface`. A write reads the word, replaces one entry and writes it
back. Consecutive writes to one word are forwarded.

Duplicate filter
~~~~~~~~~~~~~~~~

Only references whose share count is two or more are tested. They enter a
queue of 64 references, so that unshared pages keep flowing to the stage while
a long shared prefix drains through the two lanes. The bitmap has one bit per
page of the 65,536-page pool: bank ``page[2:0]``, row ``page[9:3]``, bit
``page[15:10]``. A lane reads the row, tests the bit, and sets it with a
one-bit write mask, so a test-and-set takes no read-modify-write. References
in flight are compared with each other, so that a page tested before an
earlier copy's write has landed is still found. When both lanes address one
bank in a cycle, the second waits a cycle. The first copy of each shared page
and the unshared pages merge into two lanes to the stage, first copies first.

After the last page of a step has left the filter, every bank that was
written in the step is swept, 128 rows of zeros with a full mask. A core reset
sweeps all eight banks, because their contents are unknown.

Stage
~~~~~

Each of the two lanes is checked against POOL_SIZE and PORT_ENABLE, hashed to
its port, pseudo-channel and bank, registered in the hash stage, and written
into its port's FIFO of 16 descriptors at the next edge. The hash stage is the
register that the stage has always had between the checks and the FIFO, so the
first-issue bounds are unchanged. Each FIFO writes one descriptor a cycle into
the port's filled list. The port's window reads one descriptor a cycle from its
drained list. The two lists swap only when the drained list is empty, including
reads in flight, and the filled list holds at least one descriptor. A full
filled list stops the FIFO, and through it the stage. A port's list macros are
never enabled while no page maps to that port.

Each FIFO is the boundary between two clock regions. The hash, the hash stage,
the FIFO entries, the write pointer and the claim pointer belong to the front
end (``kvpf_stage_fifo``). The read pointer, the two lists with their counts,
the drain pointer and the swap, and the hand-off register to the window belong
to the port (``kvpf_port_list``). Each side keeps its own FIFO pointers of five
bits (entry and wrap), and the number of entries held is ``write_ptr -
read_ptr`` modulo 32, computed by the port from both pointers. There is no
shared count, because no register may change at the edges of two regions. The
claim pointer is the write pointer plus the hash stage's pages for the port.
It moves when the stage takes a pair, so the front end finds the room with one
subtraction.

The stage takes a pair from the filter (``st_ready``) at an edge where both
ports are ready. For port ``p``, with ``q`` the other port:

.. code-block:: text

   room[p]     = 16 - (claim_ptr[p] - read_ptr[p]) mod 32
   pair_has[q] = the pair holds a page that passes the checks and maps to q
   ready[p]    = room[p] >= 2 && (fill[p] || room[p] >= 12 || port_en[q] || pair_has[q])
   fill[p]    <= ready[p]                      at every front-end edge

So once a FIFO has run out of room for a pair, the stage waits until it holds
at most four entries, unless the other port's gate is open or the pair carries
a page for the other port. This hold-back lets the front end run in long
bursts at half load (see `Stall and reopen`_). At full load both port gates
are open and the stage takes pairs as soon as there is room for them, as it
did before. A pair with a page for the other port is never held back, because
holding it would also delay that port, which may be about to run dry.

Issue
~~~~~

A descriptor from the stage passes an input register, where its check byte is
computed and its bank's timer is read, and a staging register, where its
deadline and bank are compared with every window entry. The staging register
counts like a window entry while it waits, so its copy of the busy count stays
exact. A descriptor can be picked from the third edge after the stage hands it
over.

Each window entry holds the 72-bit word, a valid bit, a copy of its bank's busy
count and a ready flag, which is set when the count reaches zero. Two
half-size matrices are written with the entry. The priority matrix holds
deadline order, with ties to the older entry. The same-bank matrix marks the
entries that share its bank. The pick is then, in one cycle, a masked AND-OR
over the priority matrix of the ready entries, the one-hot select of the
output word, and a masked AND-OR over the same-bank matrix that reloads the
counts of every entry of the issued bank. No bank comparison sits on that
loop.

The 256 bank timers load the busy time one edge after the issue, from the
bank field of the output register, and the timer copies of new entries allow
for that edge. The timers count only when non-zero, in 16 groups of 16 that
synthesis gates as groups. A countdown that reloads with the busy time on each
issue tells when every timer of the port is zero.

The credit count and its input register run on the free-running clock. The
registered credit pulse also feeds the port's root gate enable directly.
A credit sampled at edge ``k`` is counted at edge ``k + 1``, the pick sees it
in the next cycle and the output register is loaded at edge ``k + 2``. With the
gate closed, the enable register is loaded at ``k + 1`` and the port's first
edge is ``k + 2``, which is the same edge. The controller's five cycles leave
two cycles of margin.

Internal interfaces
-------------------

All units of the core run on gated copies of ``core_clk`` and share one
synchronous, active-high reset ``rst`` from ``kvpf_reset_sync``. A transfer
between units uses ``valid`` and ``ready`` and takes place at a clock edge
where both are high. Signals below are named from the producer's side.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - From, to
     - Signals
     - Meaning
   * - stream_in to intake
     - ``m_valid``, ``m_ready``, ``m_data[127:0]``, ``m_last``
     - One sequence beat.
   * - stream_in to btc
     - ``m_valid``, ``m_ready``, ``m_data[63:0]``, ``m_last``
     - One allocator beat.
   * - intake to stream_in, btc to stream_in
     - ``resume``
     - One-cycle pulse that lets the stream accept beats again after a
       ``tlast`` beat or after reset.
   * - intake to btc
     - ``lk_valid``, ``lk_ready``, ``lk_entry[10:0]``, ``lk_count[2:0]``,
       ``lk_seq_id[15:0]``, ``lk_deadline[23:0]``, ``lk_last``
     - A group of 1 to 4 consecutive entries of one sequence, the first at
       ``lk_entry``. ``lk_last`` marks the step's last group.
   * - btc to intake
     - ``fence_open``
     - An ``alloc_tlast`` beat has been applied and the step may look up.
   * - btc to dedup
     - ``rf_valid``, ``rf_ready``, ``rf_mask[3:0]``, ``rf_page[3:0][15:0]``,
       ``rf_shared[3:0]``, ``rf_seq_id[15:0]``, ``rf_deadline[23:0]``,
       ``rf_last``
     - The entries of one group, in order from lane 0. ``rf_shared`` is set
       where the share count is 2 or more.
   * - dedup to stage
     - ``st_valid[1:0]``, ``st_ready``, ``st_page[1:0][15:0]``,
       ``st_seq_id[1:0][15:0]``, ``st_deadline[1:0][23:0]``
     - Up to two pages a cycle, lane 0 first. Lane 1 is valid only with
       lane 0. Both are taken together.
   * - dedup to intake
     - ``step_done``, ``sweep_busy``
     - One-cycle pulse when a step's last page has left the filter and its
       sweep has ended, and the sweep after reset.
   * - stage to issue N
     - ``wr_valid``, ``wr_ready``, ``wr_desc[63:0]``
     - One descriptor into the window.
   * - unit to gate_ctrl
     - ``busy``, ``wake``
     - See `Clock gating`_.
   * - units to csr_core
     - ``step_inc``, ``dup_inc[1:0]``, ``drop_inc[1:0]``
     - Counter increments, in entries per cycle.
   * - csr_core to units
     - ``cfg`` (``kvpf_pkg::cfg_t``), ``cfg_valid``, ``hold``
     - The running configuration. ``hold`` stops the next step from
       starting while a new set or BIST waits.
   * - bist to wrappers
     - ``bist`` (``kvpf_pkg::bist_cmd_t``), ``bist_fail``
     - One access a cycle to every macro, and the sticky compare result.

Clocks and clock gating
-----------------------

``core_clk`` enters on the west edge and a trunk carries it to a root point at
the die center. Four root clock gates sit there as one cluster, one for each
region.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - Front end
     - Intake, block table, filter, and the stage's hash, hash stage and FIFO
       write side (entries and write pointer)
   * - Port 0, port 1
     - The port's FIFO read pointer, lists, list pointers, swap and hand-off
       register, its list macros, and its window, timers, SECDED and issue
       register
   * - BIST
     - The March sequencer

Each gate's enable is a flip-flop beside the gate in ``kvpf_gate_ctrl``. Its
input is computed one cycle ahead, because the gate's latch samples it before
the leaves see the edge. The region clock passes edge ``k + 1`` exactly when
the enable register was loaded with 1 at edge ``k``.

Clock gating
~~~~~~~~~~~~

Every region obeys one contract.

- ``busy`` is high in every cycle in which the region holds state that needs
  a later edge: data that can move, a running count or timer, a sweep, or an
  output strobe that must fall.
- ``wake`` from a producer in another region is high in the cycle before it
  first presents valid data to that region and in every cycle in which it
  presents it. The wake may be masked by the consumer's ready, when that
  ready changes only at the consumer's own edges. A ready that rises at such
  an edge raises the wake in the next cycle, and the producer hands the data
  over only in a cycle in which the consumer's enable register is 1.
- The enable is ``rst | bist_busy | busy | wake`` of the region, and for the
  ports also the registered credit pulse.
- A free-running register that takes data or a strobe from a gated region
  qualifies it with that region's enable register.

A register that is loaded by a move needs no term for the edge after it,
because the move held the enable input high one cycle earlier, so that edge
passes. The hash stage relies on this, since it is always written into its
FIFO at the next edge. So do registered readies such as the filter's
``rf_ready`` and the stage's ``fill``, which settle at that edge.

The free-running branch holds only the stream input registers, the credit
counts, the enable registers and the crossing receivers, under 8% of the
flip-flops. Leaf gates inside the regions are inferred in synthesis from the
register enables of the RTL.

``pclk`` drives only the APB registers.

Front-end gate
~~~~~~~~~~~~~~

The front end's enable input is ``rst | bist_busy | set_pending | seq_wake |
alloc_wake`` and the busy flags of its four units. A stream's wake is
``(head_valid | accept) & m_ready``, so a beat that its consumer cannot take
waits in the stream input register without clocking the front end. Each busy
flag keeps every other reason that it had and counts a page only where it can
move.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Unit
     - Other reasons
     - Pages that can move
   * - Intake
     - ``resume``, ``step_inc``, ``wait_resume & fence_open``
     - ``load`` (``decode_valid & group_free``), ``send`` (``lk_valid &
       lk_ready``)
   * - Block table
     - ``fetch_valid``, ``store_valid``, ``a_resume``, ``need_resume``
     - ``read_valid``, ``word_move`` (``word_valid & (out_count != 3 |
       pop)``, with ``pop`` = ``rf_valid & rf_ready``),
       ``rf_valid & rf_ready``
   * - Filter
     - ``sweeping``, ``step_done``, ``dup_inc != 0``, the sweep start
       (``closing & !swept & !sweeping & tests_idle``) and the step end
       (``closing & swept & outputs_idle``)
     - ``shared_pop != 0``, ``take0`` (``head_valid[0] & owner_room``),
       ``read_valid[0]``, ``set_valid[0]``, and ``!st_valid[0] &
       (owner_count != 0 | bypass_count != 0)``
   * - Stage
     - ``drop_inc != 0``
     - ``st_valid[0] & st_ready``

Each entry is a move at the next edge. Three of them need no condition,
because their room was reserved when the page entered. The block table takes
a lookup only while its read register, word register and output queue hold
at most three groups together after the edge's ``pop``, so the read
register always empties into the word register at the next edge. The filter
starts a test only while the owner queue has room for every test in flight,
so its read and set stages always move. Lane 1 of the filter never holds a reference without lane 0, because
the head pair refills from lane 0 and moves lane 1 down when only lane 0 is
taken, so the ``[0]`` terms cover both lanes. The filter's last term counts
only a load into an empty pair register (``st_valid``). A full pair register
moves with ``st_ready``, which the stage's own term counts, so ``st_ready``
reaches the enable through one term only.

A group that waits for the fence (``group_valid & !fence_open``) does not
count. The fence opens at an edge of the block table's store stage, whose
``store_valid`` term keeps the next edge, and ``send`` counts from then on. In
normal operation the generator is empty whenever the fence is closed, because
the fence closes with the step's last lookup and the sequence stream resumes
only once the next step's fence is open.

The filter's ``closing`` counts only at its two transitions, because between
them it waits for its pages, which count themselves. A pair waits for FIFO
room when ``st_valid[0] & !st_ready``. A page that waits only because the
stage ahead of it is full, in a chain that ends at such a pair, counts
nowhere. The gate therefore closes when the front end holds nothing else, no
stream beat can be taken and no other reason holds. It reopens through the
stage's own term: ``room`` is computed from the port's read pointer, so the
term rises in the cycle after the pop that gives the waiting pair room.

The filter loads ``rf_ready`` from its queue counts as they stand after the
edge, with that edge's pushes and pops. It can therefore rise only at an edge
that one of the filter's terms keeps (a move, the end of a sweep or the step
end), and the next edge, which such an edge always keeps, can take the group
that it lets in.

The other reasons must stay. After a core reset every stage is empty and both
``tready`` are low, so with pages alone the gate would close as the reset
ends, the sweep would stop at its first rows and ``tready`` would never rise.
The other events that need the front end reach it as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Event
     - Term that clocks the front end
   * - Core reset
     - ``rst`` loads 1 into every enable register, so every region sees the
       reset from its second edge. The filter's sweep and ``need_resume``,
       which waits for the configuration, then keep the front end clocked
       until ``alloc_tready`` rises. ``seq_tready`` follows the first
       ``alloc_tlast`` beat through ``wait_resume & fence_open``.
   * - Configuration commit
     - ``set_pending``, until the set is applied.
   * - BIST request
     - None. ``kvpf_csr_core`` runs on the free-running clock, so it sees the
       request in idle. The request raises ``hold`` and ``alloc_hold``. The
       front end reads ``hold`` only while another reason clocks it
       (``wait_resume & fence_open``, ``need_resume``), and ``alloc_hold``
       goes to the free-running stream input. The run starts from the BIST
       region once the block is idle, and ``bist_busy`` opens every gate.
   * - BIST end
     - ``need_resume``, which the block table sets while BIST owns the
       macros. It keeps the front end clocked after ``bist_busy`` falls until
       ``a_resume`` restarts the allocator stream, which a ``tlast`` beat
       before the run had stopped. The next ``alloc_tlast`` beat then opens
       the fence.
   * - Filter sweep
     - ``sweeping``, set by the reset itself or by the sweep start term.
   * - Stream beat
     - ``seq_wake`` or ``alloc_wake``.
   * - FIFO room
     - ``st_valid[0] & st_ready``.

``kvpf_csr_core`` holds the running configuration, ``set_pending``, the BIST
request and the counters on the free-running clock. It counts the front end's
strobes (``step_inc``, ``dup_inc``, ``drop_inc``) only in cycles in which
``front_en`` is 1, so each is counted once. ISSUED0 and ISSUED1 count
``iss_valid`` directly. It is one of the port's busy terms, so the port's next
edge always lowers it.

A step's last descriptors leave with both streams idle. The ports stay
clocked on their own terms, swap their lists and drain, while the front end
closes once its sweep and strobes have passed. With the allocator idle, the
next step's ``alloc_tlast`` beat is accepted after the step's last lookup and
waits in the stream input register, without a wake, while the block table's
read and word registers still hold the step's last groups. Its wake rises
once they are empty. The start of the next step (``wait_resume &
fence_open``) then clocks the front end until ``resume``.

Stall and reopen
~~~~~~~~~~~~~~~~

At half load the stage writes two pages an edge into port 0's FIFO and the
port takes one, so the FIFO fills and the hold-back in `Stage`_ stops the
stage. The filter, block table and intake fill up behind it, and the front
end's gate closes. The reopen threshold of 12 free entries
follows from the enable latency. The pop at edge ``c`` that makes the room 12
is seen in the next cycle, the enable register is loaded at ``c + 1``, the
stage takes the pair at ``c + 2`` and writes it at ``c + 3``. The port pops at
``c + 1``, ``c + 2`` and ``c + 3``, so the four entries held at ``c`` cover
those pops with one to spare. At 13 none is spare, and at 14 the port finds
the FIFO empty.

Once the gate is open, the FIFO gains one entry an edge. The room falls from
13 to 2 in 12 edges that move 24 pages, which the port takes in 24 cycles.
The spare entry of the threshold allows for a filter that cannot present a
pair at every edge of a burst. After the stage takes the first pair of a
burst, the filter must present the following pairs with at most two empty
edges before the FIFO is back above four entries. A third empty edge lets
the port find the FIFO empty, which costs about 3% of its rate. The filter's
bypass queue, which is full when the gate closes, holds more than the 24
pages of a burst, and the block table refills it at up to four pages an edge,
so unshared pages meet this. First copies can miss it, because the owner
queue holds at most eight of them when the gate closes, the test lanes restart
only once it holds two or fewer, and their results land two edges later, at
about 1.8 pages an edge.

The front end is clocked for the 12 edges of a burst and the one after the
last move, so at half load the stage alone keeps it open for ``(T + 1) /
(2T)`` = 13/24 = 54% of the cycles, with ``T`` = 12. After each burst the
filter, the block table and the generator refill their queues while the stage
already waits, and each such edge adds 1/24, about 4 points. With ``r``
refill edges a burst, the front end is open for ``(T + 1 + r) / (2T)`` of the
half-load window, 58% at one and 62% at two. The half-load window is the
steady state of the steps, as for full load, so it holds no step end. A
window that spans step ends also counts each end's sweep of 128 edges and the
wait from ``wait_resume & fence_open`` to ``resume``, about 3 to 6 points
more. If the share is still well above 60%, deeper FIFOs are the lever: with
``T`` about the FIFO depth less 4, 32 entries give ``(29 + r) / 56``.

With unshared pages ``r`` is 2, so the gate is open for 15 edges of every
24. The bypass queue is full when the gate reopens, and the filter takes a
group of four as soon as the queue holds at most 28 pages after the edge. It
therefore takes one at every second edge of the burst, and the sixth at the
edge after the last pair. The block table refills its output queue behind
each group in two edges. At the edge at which the filter takes a group
(``pop``) the word register moves into the freed slot and the generator's next
lookup is taken, and at the next edge the read lands in the word register. A
ready computed from the counts before the edge takes the last groups of a
burst later, and a word register that waits for a free slot adds an edge to
each refill, which together make four refill edges.

At full load both ports are clocked, so the hold-back is off, and the gate
closes only while a FIFO is full and the filter, block table and intake are
full behind it. The stage's rate and the drain bound are unchanged.

``model/kvpf_gate_model.py`` models this cycle by cycle: the stream input, a
stage pair, the hash stage, both FIFOs with their two pointers, the lists
drained at one a cycle, the hand-off registers and the three enable registers,
with pairs of pages arriving one a cycle. It leaves out the filter and block
table, and the window. It gives 54.1% open at half load with 1.000 page a
cycle issued. At full load it gives 1.918 to 1.925 pages a cycle over three
seeds, within 0.004 of the rate without the hold-back (1.922 to 1.925).
Without the exemption for a pair that carries a page for the other port, the
rate falls to 1.909, because the held pair also delays the other port until
it runs dry and closes its gate. ``tests/test_model.py`` holds the model to
these figures and to the delivery of every page exactly once and in order,
under random backpressure and gate closings.

Port gates
~~~~~~~~~~

A port's enable input is ``rst | bist_busy | credit_q`` and its issue unit's
``busy``, as before, and two new terms.

- ``list_busy`` is ``write_ptr != read_ptr``, a list that is not empty
  (``filled_count != 0``, ``drain_ptr != drain_count`` or ``drain_pending``),
  or ``wr_valid`` of the hand-off register. It has no credit term, so the FIFO and the lists drain into
  the window whatever the credit count. The window's own term keeps its
  credit qualification, because a window without credit changes only when a
  credit returns, and ``credit_q`` then opens the gate.
- ``map_wake`` is high while the hash stage holds a page for the port that
  passed the pool and port checks. It opens the gate one cycle ahead of the
  FIFO write, so the port's first edge is the one after the write, the edge
  at which the pass path moved the head before. The first-issue bounds in
  :doc:`interface` are therefore unchanged.

Region crossings
~~~~~~~~~~~~~~~~

Both sides of a crossing run on gated copies of ``core_clk``, so every path
is synchronous, but each side changes only at its own edges.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Signal
     - Owner
     - Read by
     - Why the reader's value is correct
   * - ``write_ptr``, FIFO entries
     - front end
     - port
     - The pointer only moves forward, and an entry is written at the edge
       that moves the pointer past it, so every entry below the pointer that
       the port sees is stable. A write at an edge that both regions share is
       seen at the next edge, as from any flip-flop.
   * - ``read_ptr``
     - port
     - front end
     - It only moves forward, so the front end never sees more room than
       there is. A stopped port shows the room that it left.
   * - ``map_wake``
     - front end
     - port's enable
     - The hash stage was loaded by a move, so the front end's next edge
       passes and writes it.
   * - ``port_en``
     - enable registers
     - stage (``ready``)
     - It sets only how long the stage waits, never whether a write fits,
       because ``room[p] >= 2`` is always required.
   * - ``list_busy``, lists empty
     - port
     - enables, BIST
     - Stable while the port is stopped.

``wr_valid``, ``wr_ready`` and ``wr_desc`` now sit in one region with the
window, so a descriptor is taken exactly once. Had the lists stayed under the
front end's gate while the stall took them out of its enable, the window
would take the hand-off register again at each of its own edges while the list
side stood still, taking one descriptor twice and losing the next, and the
last swap of a step would wait for a front-end edge that never comes.

The two pointers of a FIFO reset in different regions and may differ at the
first edge of a core reset, so the port side qualifies its pops and its list
macro enables with ``!rst``.

The stream input registers and ``tready`` do not change. A beat offered in
the cycle in which the front end's gate closes is accepted into the head or
spare entry if ``tready`` is high, and ``tready`` falls at the edge that fills
the spare entry. A beat leaves the stream input only in a
cycle in which ``m_ready`` and the front end's enable register are both high,
and the consumer registers it at the edge that ends that cycle, so no beat is
taken twice or lost. At half load ``seq_tready`` is low while the intake is
full, as before.

Clock tree
~~~~~~~~~~

The flow builds the tree in two stages, ``cts`` and ``cts_repair``.

1. Each leaf gate that clocks more than 16 flip-flops, or flip-flops more
   than 30 um apart, is cloned. The clones share its clock, enable and test
   enable, and each clocks the flip-flops of one part of its area. A wide
   leaf gate otherwise gets a tree of its own below it, so that its clock pin
   arrives that tree's delay, up to 260 ps at the slow corner, ahead of the
   registers that launch its enable. Every leaf gate is an ``ICGx5`` and
   drives its flip-flops directly, without buffers below it.
2. One tree run builds ``core_clk`` from the port through the root gates and
   every leaf gate, and ``pclk`` on its own. Clock wires are estimated on M5.
   The leaf gates' output nets are marked special for the run, so that the
   tree builder puts no buffer below a leaf gate. The builder balances the
   gated branches by delay buffers ahead of the earlier ones. It skips a net
   that already carries a buffer, so the free-running branch starts at the
   tree's own root buffer.
3. The tree builder places each root gate in the middle of its region, so
   the four gates do not form a cluster at the die center. The stage starts
   them side by side at the center, and the builder moves the front end's
   gate to (123, 89) um, port 0's to (55, 47) um, port 1's to (174, 37) um
   and BIST's to (48, 110) um.
4. The SRAM clock pins stay on their nets. The builder clusters them by
   place, at most 8 pins within 50 um, so that their 25 fF pins do not load
   the register leaves. Each SRAM then gets a ``BUFx12`` of its own beside its
   clock pins, one for each clock net of its pins, so that the long wire to
   the SRAM carries one buffer input.
5. In ``cts_repair`` the builder's dummy loads are removed from ``core_clk``.
   They even out the builder's own model of the tree, and the padding below
   measures the tree without them. A root branch whose mean latency lies well
   above the median then loses delay buffers ahead of its gate.
6. Early subtrees are padded. The late edge is the 99.9th percentile of the
   registers' slow-corner latency, and the threshold lies 55 ps below it. A
   group of sinks (the registers on one net, or the clock pins of one SRAM)
   is early when its mean latency lies below the threshold, and a tree node
   is early when every group below it is. Each round puts one ``BUFx4`` ahead
   of every early node whose parent is not early, and the rounds repeat until
   no node is early, eight rounds at most. A branch that is early as a whole therefore takes one
   pad ahead of its root gate or tree buffer, not one pad for each leaf
   gate. The SRAM clock pins are timed at their own rising edge, because the
   timer does not count a register file's ``wclk`` as a register clock pin.
7. Setup and hold are repaired with propagated clocks at both corners.

The settings (``CTS_*`` in ``flow/config.mk``) give the window, the late
edge's percentile and the buffer cells. ``reports/cts_branches.txt`` and
``reports/cts_repair_branches.txt`` in the build folder give each branch's
insertion delay at the slow and fast corners after each step.

Scan chains
~~~~~~~~~~~

Every flip-flop except the reset synchronizers is an ``SDFHx1`` scan
flip-flop, and every clock gate's test enable is tied to ``scan_en``. There
are eight chains, of equal length within one flip-flop. Chain 0 starts with
the ``pclk`` flip-flops, followed by the lockup latch ``scan_lockup``, which
is open while ``pclk`` is low. No chain ends on a synchronizer's first stage.
The cell has only an inverted output, so each chain inverts at every stage.

The chains are stitched by location after global placement, and stitched
again in ``cts`` once the tree is built, in the order of a walk down the
``core_clk`` tree. Chain neighbours on different leaf nets see the 5% derate
on every tree cell below their common point, which cost about 17 ps of
hold slack at the fast corner and one or two hold buffers on each shift
path. After the walk about 85% of the neighbours share a leaf net.

Clock crossings
~~~~~~~~~~~~~~~

Configuration crosses from ``pclk`` to ``core_clk`` as a held bus under a
four-phase request and acknowledge handshake. The counters and BIST status
cross back the same way, continuously. Each side synchronizes the other
side's reset and ignores the handshake while it is asserted. Each crossing
has a ``set_max_delay`` of 1.0 ns with ``set_false_path -hold``.

Resets
------

Each reset is asserted asynchronously into ``kvpf_reset_sync``, released
through two flip-flops of its own domain, and then passed through two more
free-running flip-flops without an asynchronous clear. All synchronous resets
and gate enables come from the last of them, so that no register or gate
enable sees the asynchronous edge. The effects of each reset alone are given
in :doc:`interface`.

A reset must cover the release synchronizer (2 edges), the retiming stages
(2), the gate enable register (1) and one gated edge (1) of its own domain,
and the other domain's synchronizer (2 edges) before that domain stops the
handshake. In ``pclk`` cycles that is 2 + 2 + 1, so the minimum low time is
five ``pclk`` cycles, 50 ns, which is 50 ``core_clk`` cycles.

Throughput and the drain bound
------------------------------

In a sustained run with credits available and pages spread evenly over the
banks, a step of N distinct pages must take at most 0.6N + 300 cycles from its
first accepted beat to its last issue. The requirements set no limit on
sharing or on the number of sequences. Let the step hold R references, S of
them shared. Four stages work in parallel, and the slowest sets the rate.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Stage
     - Rate
     - Cycles for the step
   * - Generator and block table
     - 4 entries a cycle, one sequence per group
     - R / 4, plus one for each sequence whose count is not a multiple of 4
   * - Duplicate filter
     - 2 shared references a cycle, less bank conflicts
     - about S / 1.8
   * - Stage and lists
     - about 1.94 pages a cycle with 16-entry FIFOs
     - N / 1.94 = 0.52N
   * - Issue
     - 1 per port a cycle
     - N / 2 when the ports share the pages evenly

The constant term covers the pipeline fill from the input register to the
first issue, the last list swap, the drain of the windows and the last bank
waits. The sweep of the bitmap after the step runs while the windows drain.
The 64-entry queue ahead of the lanes keeps the generator and the stage busy
while a long shared prefix drains, because the prefix and the unshared pages
then overlap.

The block misses the bound for two kinds of step. The two lanes test at most
two shared references a cycle, so a step takes at least S / 2 cycles, which
is over the bound once S is above about 1.2N + 600. The intake takes one
sequence beat a cycle, so a step takes at least one cycle for each sequence,
which is over the bound once a step has more than 0.6N + 300 sequences, for
example more than 750 sequences of one page each. ``make drain`` runs three
such steps and one within both limits, each alone on the reset configuration,
with pages spread over both ports and all of their banks.

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 14 12

   * - Step
     - N
     - S
     - Cycles
     - 0.6N + 300
     - Slack
   * - 32 sequences of a 48-page shared prefix and 16 own pages
     - 560
     - 1,536
     - 795
     - 636
     - -159
   * - 16 sequences of a 100-page shared prefix and 20 own pages
     - 420
     - 1,600
     - 814
     - 552
     - -262
   * - 800 sequences of one unshared page
     - 800
     - 0
     - 814
     - 780
     - -34
   * - 10 sequences of a 108-page shared prefix and 80 own pages
     - 908
     - 1,080
     - 645
     - 844.8
     - 199.8

The first two steps take S / 2 cycles plus 27 and 14, and the third one cycle
a sequence plus 14. The sign-off runs hold only steps within both limits.

Full load
~~~~~~~~~

Full load is the steady state of the sustained run. Its steps are long and
hold only distinct, unshared pages, spread evenly over both ports and all of
their banks, and credits are always available, so both ports issue in nearly
every cycle. The idle and half-load targets are ratios to full load, so the
full-load window holds this steady state alone. A window over a whole mixed
workload also holds pipeline fills, drains and shared-prefix steps, in which
the two ports issue about 0.75 descriptors a cycle together, and a ratio to it
measures the pace of the workload rather than the clock gating.

The full-load window begins in the cycle after the first cycle in which both
ports issue, once the pipeline has filled, and ends with the last issue before
the block drains. In it the two ports must issue at least 1.8 descriptors a
cycle together. That is 90% of the rate of two ports, and above the 1.67 pages
a cycle (1 / 0.6) that the drain bound allows a long step. The power run of
sign-off takes its activity from this window, so the static IR drop is also
taken at full load.

Half load runs the same steps with the same bank time, with every page mapped
to port 0 and port 1's half-stack in self-refresh (PORT_ENABLE = 1), so port 1
gets no page. Its window is the steady state of those steps, in which port 0
issues in nearly every cycle. The idle window is unchanged.

Window depth and size
---------------------

The first synthesis at ``WINDOW_DEPTH`` = 32 gave 98,249 cells, of which about
7,700 were buffers, with the stock flow, leaf clock gates and RVT and LVT
cells. One issue port alone came to 25,952 cells, so the two windows and their
timers hold over half of the block, as planned. The total is about twice the
planned 50,000 instances, because every ASAP7 flip-flop has only an inverted
output and most window and timer bits need a flip-flop, an inverter and a
small mux or gate. The accepted depths are 24 to 48, and 24 comes nearest the
plan, so ``WINDOW_DEPTH`` is 24. The synthesis at 24 gave 85,358 cells. The
drain bound is unchanged at that depth, because the windows stay far larger
than the bank conflicts need (on the RTL of commit ee56df8 the worst workload
step takes 650 cycles for 908 pages against 845).

Floorplan
---------

The outline is a rectangle of 1.6 to 1 with the long edges north and south,
sized for 54% starting utilization of standard cells and macros over the core,
from the synthesized netlist. The script computes the size from the netlist
and rounds the core to whole rows and sites.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value at ``WINDOW_DEPTH`` = 24
   * - Standard cells after synthesis
     - 11,535 um\ :sup:`2`
   * - Macros (2 x 256x128, 8 x 128x64, 4 x 256x64)
     - 7,865 um\ :sup:`2`
   * - Core
     - 241.056 x 149.040 um, 54.0% utilization
   * - Die, with a 2.16 um margin
     - 245.376 x 153.360 um

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - North corners
     - The two block-table macros against the north edge and their side
       edge, pins facing inward. The west one is mirrored. They stand 0.24 um
       below the north edge, less than a row, because the macro's 84 um is
       not a whole number of rows.
   * - North middle
     - Intake, block-table and filter logic under the ``seq_`` pins (west of
       center) and the ``alloc_`` pins (east of center).
   * - Center
     - The eight bitmap macros in four pairs. Each pair's pins face a shared
       channel of 10.8 um, and the pairs stand 8.64 um apart.
   * - South middle
     - Each port's two list macros stacked on the south edge, pins facing that
       port's window logic, with a 40 um corridor between the stacks for the
       stage unit.
   * - South west, south east
     - Port 0 and port 1 windows and timers, under the ``iss0_`` and ``iss1_``
       pins.
   * - West edge
     - ``apb_``, clock, reset and ``scan_`` pins below the north-west macro.

Macros keep the kit's pin edge (M4 on their left side), so they are mirrored
and never rotated. Every macro has a 2.16 um halo, and rows narrower than
14 um beside a macro are removed, so that no row lacks a tap. Channels between
macros carry soft placement blockages. Signals route on M2 to M7.
