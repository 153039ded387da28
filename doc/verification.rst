KVPF verification
=================

KVPF is verified at its ports by one self-checking testbench, ``kvpf_tb``,
against a reference model written from :doc:`interface`. The model gives the
exact words that every step must issue, the counters, and the outcome of each
configuration change. The testbench drives the same beats into the RTL, plays
the memory controller on both issue ports, and compares everything that leaves
the block. It never reaches inside the design. The sign-off command builds it
with Verilator and runs it twelve times, each run selected by ``+test=NAME``.
A thirteenth run, ``drain``, is kept outside sign-off (see `The drain run`_).

Reference model and cases
-------------------------

``model/kvpf_model.py`` models the block one step at a time, as it is seen at
the ports. It holds the block-table fence, the page set of each sequence, the
removal of duplicates by share count, the pool and port checks, the hash, the
descriptor with its check byte, and the five counters. It has no notion of
time. A step that reads an entry that the allocator has not written since a
core reset or BIST, or that has no applied ``alloc_tlast`` beat, raises an
error, so a case can never depend on undefined table contents.

``model/gen_cases.py`` builds one case for each run, with a fixed seed, and
writes it to ``tests/cases`` as four hex files: the records, the allocator
beats, the sequence beats, and the expected issue words with their port. Each
record is one step. It gives the ranges of its beats and words, the expected
counter increments, the configuration that the step runs on, and flags that
tell the testbench what to do before the step (commit, drain, core reset,
BIST, late allocator beats, counter check) and whether to check stream order
or measure the drain time. When an outcome may follow either of two
configurations, the case holds one record for each and the testbench accepts
either. After a change to the model or the generator you regenerate the cases
with ``make cases`` and commit them with the change.

``tests/test_model.py`` holds the model to worked examples: page counts at a
page boundary, the wrap at the end of the table, the hash with and without
fold, the descriptor fields and check bytes, duplicates and stale share
counts, pool and port drops, the fence rules and the counters.

Testbench
---------

The testbench is ``tb/kvpf_tb.sv``, with the macro probe in
``tb/kvpf_macro_probe.sv`` and the macro models in ``tb/models``.

Stream drivers
~~~~~~~~~~~~~~

The sequence and allocator drivers send the beats of the queued records in
order, one beat a cycle. They hold ``tvalid`` high for as long as they have a
beat, and they keep offering beats while the core is in reset, so every beat
waits only on ``tready``. A record's allocator beats are queued ahead of its
sequence beats. A record flagged for a late allocator has its sequence beats
queued first and its allocator beats a set number of cycles later. APB
transfers take the minimum two cycles, and a wait state outside an APB reset
fails the run.

Controller model
~~~~~~~~~~~~~~~~

Each port has a controller model with a queue of a set depth (32 entries, 64 in
``workload`` and 8 in ``credits``). The queue takes one entry for each issue
and frees one every P cycles, where P is 1 unless a run throttles it. Every
freed entry owes one credit. While ``core_rst_n`` is low the queue is empty and
owes its full depth. The model drives the first credit high at the eighth
``core_clk`` edge after ``core_rst_n`` rises and then one credit a cycle while
it owes any. A run can withhold credits or send a single one.

Scoreboard
~~~~~~~~~~

When a record is queued, its expected words are entered in the scoreboard,
keyed by port and all 72 bits, so the check byte is compared too. Every issue
must match an entered word that has not yet been seen. A drain waits until all
entered words have been issued and fails after a limit. The generator makes
sure that no word repeats across the steps of a case, so a word issued twice
is always an error. A core reset drops all work in flight, so the testbench
then discards every expectation and every beat not yet sent, and expects the
record queued with the reset in full. The counters are compared with the
model's sums 1,200 cycles after the last issue, once their APB copies have
caught up.

Checks
~~~~~~

The testbench has no concurrent assertions. Its checks are written as
procedural code in the ``core_clk`` process and the run tasks, and every failed
check prints ``ERROR`` with the time and cycle. A run stops after 40 errors,
and a watchdog ends it after 400 us of simulated time.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - What fails it
   * - Scoreboard
     - An issued word that no queued step expects, or a word that a step
       expects and that is not issued by the end of a drain.
   * - Stream order
     - For steps flagged for it, a port that issues its words in another
       order than the model's stream order.
   * - Bank spacing
     - Two issues of one port to one bank ``{pc, bank}`` closer than
       ``max(T, 1)`` cycles, in every run on both ports. Around a commit the
       smaller of the old and new ``T`` is used.
   * - Controller queue
     - A port that issues more descriptors than its controller model has sent
       credits since the last core reset.
   * - Single credit
     - A single credit at edge ``k``, sent to a port that has no other credit
       and a waiting descriptor, without ``issN_valid`` high by edge
       ``k + 4``.
   * - Reset outputs
     - ``seq_tready`` or ``alloc_tready`` high at the fourth edge of a core
       reset, or ``issN_valid`` high at the fifth. These are the latest edges
       that the interface allows when the reset falls inside an edge's setup
       window.
   * - Stream fence
     - ``seq_tready`` high after a core reset, or after a BIST run has been
       seen to end, before an ``alloc_tlast`` beat has been taken, high in the
       cycle after a ``seq_tlast`` beat, or a step's first beat taken before
       its own ``alloc_tlast`` beat.
   * - Offered beats
     - A step whose first beat was taken before a BIST run was seen to end and
       that had not issued every word by then, or a step offered with a commit
       whose words match neither the old set nor the new one (see `Beats
       offered around BIST and a commit`_).
   * - Counters
     - STEPS, ISSUED0, ISSUED1, DUPLICATES or DROPPED differing from the
       model's sums since the last core reset.
   * - Registers
     - A read value, ``apb_pslverr`` or ``apb_pready`` that differs from the
       interface, also for the transfer after an abandoned setup phase.
   * - Drain bound
     - A measured step of N pages that takes more than 0.6N + 300 cycles from
       its first accepted beat to its last issue.
   * - Full-load rate
     - Both ports together issuing fewer descriptors a cycle in the full-load
       window than the rate in :doc:`plan` (Full load), or a load window that
       never opens.
   * - Macro activity
     - A macro enable or an issue in the idle window, an enable of a port 1
       list macro in the half-load run, or an issue on a port that gets no
       page.
   * - BIST
     - BIST_BUSY high for more than 8,000 cycles, BIST_DONE low after a run,
       or BIST_FAIL and BIST_FAIL_MASK that do not match the faults injected.
   * - Half-load rate
     - Port 0 issuing fewer than 0.95 descriptors a cycle in the half-load
       window. The plan expects one a cycle, and a filter that leaves a third
       empty edge in a burst costs about 3%.
   * - Front-end share
     - The front end clocked in more than 0.70 of the half-load window. The
       plan (Stall and reopen) estimates ``(T + 1 + r) / (2T)`` with
       ``T`` = 12, which is 15/24 at two refill edges a burst, and up to 6
       points more for the step ends inside the window.
   * - Gate closings
     - Fewer than 10 closings of the front-end gate in the half-load window or
       in the throttled step, or none between an ``alloc_tlast`` beat and the
       first beat of its step in the half-load window. These show that the
       gate is exercised while the other checks hold.

Macro activity probe
~~~~~~~~~~~~~~~~~~~~

The three macro models register with the package ``kvpf_macro_probe`` at time
zero. Each gets a slot and a kind (block table, bitmap or list) and counts the
cycles in which its chip enable is high, or for the register file a read or
write enable. It also counts the rising edges at its clock pin. The probe can
also invert the read data of chosen slots, which makes BIST fail on those
macros.

The block-table macros are clocked by the front end's root gate, so their
clock edges show the gate without a reference into the design. After each
``core_clk`` edge the testbench notes whether the front end's clock passed
it. The gate closes at edge ``k`` when its clock passes edge ``k`` and skips
edge ``k + 1``, which is the edge at which the enable register is loaded with
0. The macro models stand in for the macros in RTL, gate and mutant runs
alike, so this works in all of them. In a local RTL run the edges matched the
front end's enable register in every one of 60,258 cycles of ``half``.

The core logic enters reset at the third ``core_clk`` edge after
``core_rst_n`` falls (:doc:`interface`, Resets), or at the fourth when its
root gate was closed, since the gate enable register takes the reset one edge
before the gated logic (:doc:`plan`, Resets). Up to that edge the macros are
driven by the state from before the reset. From a random or all-ones start
in gate simulation, that state enables block-table and list macros in those
edges. The probe counts the enables of the first four edges of each core
reset apart, and the enable budget leaves them out. The bitmap banks need no
such exception, because their budget already allows one enable for every edge
with ``core_rst_n`` low.

Because the testbench does not reach inside the design, it cannot tell from
a slot which macro of the plan's numbering it is. It finds out with BIST. It
runs BIST four times, and in run ``b`` it makes faulty every slot ``s`` whose
number ``s + 1`` has bit ``b`` set. The four BIST_FAIL_MASK readings then give
each mask bit the number of its slot. The testbench fails when a code is
missing, out of range or used twice, or when the slot's kind does not match
the macro number (0 and 1 block table, 2 to 9 bitmap, 10 to 13 lists).

Running the bench
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make bench``
     - Runs ``signoff run signoff/kvpf.toml --only lock,design,bench``. The
       design check reads ``design.json`` and holds the bench to its rules
       (at most twelve runs, no access inside the design, no files written).
       The bench check builds the bench with Verilator, runs each ``+test``
       from the project root with ``+period_ns=1`` added, and passes a run
       whose last line is ``BENCH PASS``. The twelve runs must take under 40
       seconds together.
   * - ``make tb-run``
     - Builds the bench locally with Verilator into ``build/tb`` and runs the
       tests in ``TB_TESTS`` (all twelve by default), ``TB_JOBS`` at a time,
       printing each verdict. Each log is ``build/tb/NAME.log``. The build
       takes about a minute and a half, because it compiles the largest
       generated file without optimization, as the sign-off command does.
   * - ``make test``
     - Runs the model tests with pytest.
   * - ``make cases``
     - Writes ``tests/cases`` again from the model.
   * - ``make drain``
     - Builds the bench into ``build/tb`` and runs ``+test=drain`` alone. It
       exits non-zero when a step of the run misses the drain bound.

To repeat one run, call ``build/tb/obj/Vkvpf_tb +test=credits`` from the
project root, because the cases are read from ``tests/cases`` by a relative
path. ``TB_PERIOD_NS`` sets the ``core_clk`` period. ``pclk`` is always 10 ns.

The ``workload`` run prints ``FIGURE step_pages`` and ``FIGURE step_cycles``
for its step with the least slack, which sign-off turns into
``bench_step_pages`` and ``bench_step_cycles`` for the locked goal
``step_drain_slack_cycles``.

Power windows
~~~~~~~~~~~~~

The runs print the bounds of their power windows as FIGURE lines in
nanoseconds. Sign-off's power run and IR drop use the ``workload`` window,
and ``scripts/power_targets.py`` names the others.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - FIGURE lines
     - Window
   * - ``workload``
     - ``workload_from_ns``, ``workload_to_ns``, ``full_load_issue_rate``
     - The full-load steady state, and the issues a cycle of both ports in it
   * - ``workload``
     - ``workload_all_from_ns``, ``workload_all_to_ns``
     - The twelve measured steps and their drain, the full-load window of
       earlier runs. It is printed for comparison only.
   * - ``half``
     - ``half_from_ns``, ``half_to_ns``, ``half_load_issue_rate``,
       ``half_front_open_share``
     - The half-load steady state, port 0's issues a cycle in it, and the
       share of its edges that reach the front end
   * - ``idle``
     - ``idle_from_ns``, ``idle_to_ns``
     - The idle window

A load window opens at the edge at which every port that gets pages is first
seen issuing, and closes at the edge of the last issue before the drain. The
rate is the issues of the edges after the opening one, divided by the cycles
between the two edges.

Runs
----

Every run starts with both resets low, releases ``presetn`` at 100 ns and
``core_rst_n`` at 107.3 ns, and waits for ``alloc_tready``. The checks of the
table above apply to every run. The table lists what each run adds.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Run
     - What it does
     - What it checks
   * - ``workload``
     - Twelve steps back to back at the reset configuration (``T`` = 32),
       controller queues of 64. Steps 1 to 3 have 16 sequences of 127 unshared
       pages, and 6 and then 5 more sequences open a boundary page in steps 2
       and 3. Steps 4 to 6 have 16 sequences of 128 entries in which 512 pages
       are each named by two entries. Steps 7 to 9 have 10 sequences of a
       108-page shared prefix and 80 own pages. Steps 10 to 12 have 32
       sequences of a 32-page shared prefix and 32 own pages. After a drain,
       four full-load steps of 16 sequences of 128 unshared pages, all from
       one table written ahead of the first. Their pages take the two ports
       in turn in stream order, and each port walks its 256 banks in a fixed
       order.
     - Every word once, counters, each step from step 2 to step 12 within
       0.6N + 300 cycles, and the full-load rate. Stream order on each port
       in the full-load steps.
   * - ``idle``
     - Commits a configuration (``T`` = 20), waits 300 cycles, then holds the
       streams idle for 4,000 cycles. Then runs one step of 32 pages.
     - No macro enable and no issue in the idle window. The step after it
       enables a macro and issues every word.
   * - ``half``
     - Identifies the macros by BIST, applies a 100 ns core reset, commits
       PORT_ENABLE = 1 with ``T`` = 32, then runs the four full-load steps with
       every page on port 0, which walks its 256 banks in turn. A fifth step
       of the same pages follows with port 0's credits throttled so that its
       lists fill. Then the front-end gate cases of the table below.
     - No issue on port 1, no enable of list macros 12 and 13, at least one
       enable of list macro 10 or 11 in the throttled step, counters. Stream
       order on port 0 in every step without shared pages. The half-load
       rate, the front-end share and the gate closings.
   * - ``reset_core``
     - Commits POOL_SIZE = 0xF000, KEY = 0x1C7 and ``T`` = 8, then runs two
       sequences of 512 pages sharing a 64-page prefix. A 50 ns core reset
       alone falls once 100 of the step's 900 words have issued. The table
       and the step are sent again with one credit every 3 cycles, then a
       step that reuses the table. A second part keeps a 1,000 ns core reset
       during allocator beats, with counter reads.
     - STATUS.CORE_RESET reads 1 during the reset and ISSUED0 holds still.
       The two steps after the reset run on the committed configuration,
       which the core fetches from the APB registers, and the counters
       restart from zero.
   * - ``reset_apb``
     - Commits a running configuration and starts a step. A 50 ns APB reset
       alone falls once 100 of its 1,024 words have issued. A second set is
       then written without a commit, then committed. During a later step a
       commit of set A is followed at once by a commit of set B, and the APB
       reset falls while B still waits behind A. Random gaps in ``tvalid``.
       Ends with a commit of the reset values.
     - The first transfer after each APB reset completes. The registers read
       their reset values. The step in flight and the next step run on the
       old set, the step after the commit on the new one. After the cancelled
       commit the core runs on set A, never on B.
   * - ``reset_sweep``
     - 120 minimum-length (50 ns) resets with the block idle: core alone, APB
       alone and both, each started 0 to 58.5 ns after the access phase of a
       CTRL.COMMIT in steps of 1.5 ns. With both, the APB reset is moved by
       up to 7.7 ns at the start or the end. After each reset a probe step of
       up to 8 pages runs.
     - ``alloc_tready`` rises within 3,000 cycles. The probe step runs on the
       new set after a core reset alone, on the old or the new set after an
       APB reset alone, and on the reset values after both.
   * - ``credits``
     - Controller queues of 8 and ``T`` = 0. A step of 2,048 pages with one
       credit every four cycles on each port. Then a 64-page step with
       credits withheld, so each port stops once its stored credits are used,
       followed 300 cycles later by eight single credits, alternating ports 52
       cycles apart. Then nine core resets alone with 0 to 8 descriptors held
       in each controller queue, each followed by a step of 16 pages a port.
     - Stream order on each port in the throttled step. An issue by edge
       ``k + 4`` after each single credit. Exactly 8 issues on each port after
       each reset.
   * - ``apb``
     - Checks reset values, writes all ones, zeros and 0x5A5A5A5A to each
       configuration register, writes with address bits 1:0 set, and accesses
       read-only and unlisted addresses. It abandons the setup phase of a
       write to BANK_TIME, of a read of ID and of a write to POOL_SIZE, each
       followed by a transfer elsewhere, and of a write to BANK_TIME followed
       by a 50 ns APB reset. Then four steps: the second commit is
       made once the first step has started, and the fourth follows a commit
       of a decoy set that is not waited for and a second commit. Then the
       commit offers of `Beats offered around BIST and a commit`_. Ends with
       a 2,000 ns core reset.
     - Read values under each field mask, ``apb_pslverr``, read data 0 on an
       error. After an abandoned setup phase ``apb_pready`` stays high and the
       next transfer ends in its first access cycle with the outcome of
       :doc:`interface` (Abandoned transfers): the abandoned register takes
       its data, a read returns ID and writes nothing, a read returns 0, and
       after the APB reset the write goes to its own register. Each step runs
       wholly on the set committed before it, and the
       last of two quick commits wins. Each offered step runs wholly on the
       old or the new set. Counters read during the core reset
       hold their last values, STATUS.CORE_RESET is 1, and all counters read
       0 after it.
   * - ``bist``
     - The BIST offers of `Beats offered around BIST and a commit`_, from the
       core reset on. Then a step of 912 pages with 16-page shared prefixes,
       BIST in idle, the table sent again, BIST requested once a step has
       started, the macro identification with four faulty BIST runs, and the
       table sent again after each BIST.
     - BIST passes with mask 0 and ends within 8,000 cycles. The step running
       at the request is issued completely. Every macro is identified and of
       the right kind. Steps after BIST issue every word. Each offered step
       issues the words of the table sent for it.
   * - ``dedup``
     - One page in four consecutive entries, 8 pages in one bitmap bank, 8
       pages in one bitmap row, repeats 1 to 12 entries apart, an unshared
       page named twice with share 1, and a page named with share 1, 2 and
       2, all in three sequences that repeat each other's shared pages. The
       same step twice. A page that becomes shared between steps, with every
       entry that names it rewritten. A step of 64 shared pages named by
       1,024 entries, on a committed set with ``T`` = 12, with a 50 ns core
       reset alone once 20 of its 64 words have issued. Then the same step
       after the reset, throttled, with random gaps in ``tvalid``.
     - Every word once, including the page issued twice for its stale share
       count, and the duplicate count of each step. The 64 pages after the
       reset issue once each.
   * - ``fence``
     - A step of 1,008 pages. A step whose 16 boundary entries are rewritten
       with new pages by allocator beats sent 60 cycles after its sequence
       beats. A step sent while the next step's beats, which raise one page to
       share 2 and point a second entry at it, wait behind it. Two writes to
       one entry and an ``alloc_tlast`` beat that carries a write. Two steps
       with ``T`` = 8 whose pages fall on two banks a port, 384 and 48 pages,
       with random gaps in ``tvalid``.
     - The step waits for its late allocator beats. Each step reads the table
       exactly as its own beats left it: the new pages once, the retired pages
       never, the raised page once, the later of two writes. In the two-bank
       steps the bank spacing holds and at least half of the issues reach
       their bank ``T`` or ``T`` + 1 cycles after the last, so the spacing
       check is known to be exercised.
   * - ``order``
     - Four configurations with ``T`` = 0 (default, no fold with key 0x1A5,
       POOL_SIZE = 0x9000, PORT_ENABLE = 2 with PAGE_SHIFT = 3), two steps of
       8 sequences of 64 unshared pages each. Two of the configurations give
       every sequence the same deadline. Random gaps in ``tvalid``.
     - Stream order on each port, drops in DROPPED.

Beats offered around BIST and a commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A system can rely on the sequence port to order its steps around BIST and a
commit. Every step whose first beat is taken before BIST_DONE has run before
BIST, and after the run the allocator sends the table of the first step not
yet taken. A step whose first beat is taken at the edge at which the
core takes a set runs on the old set, and no beat is taken while the set
waits to be applied.

Each case starts with the stream open between steps: the first step's
``alloc_tlast`` beat has been applied, ``seq_tready`` is high and no beat is
offered. The testbench then waits for a ``pclk`` edge, writes CTRL in the
transfer that follows it, and offers two one-beat steps in every cycle from a
set number of ``core_clk`` cycles after that edge. The core takes the request
at the 44th edge after the ``pclk`` edge, so the offsets put the first beat at
the port before the request arrives, at the edge at which it arrives, and
while it waits or runs.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Case
     - What the testbench does
     - What it checks
   * - BIST offers
     - Thirteen BIST requests, the first straight after the core reset, with
       the first beat offered 0, 20, 36, 40, 42 to 46, 48, 60, 200 and 5,000
       cycles after the ``pclk`` edge. The last offset falls after the run.
       Each step reads 16 unshared entries from a table of its own. The
       testbench polls STATUS until BIST_BUSY has risen and fallen. If the
       first step has been taken by then, the allocator sends the second
       step's table, and otherwise the first step's table again.
     - Each step taken before the run was seen to end has issued every word
       by then. ``seq_tready`` stays low from then until an ``alloc_tlast``
       beat has been taken. Every step issues the words of the table sent for
       it. At least one first step runs before BIST and one after it.
   * - Commit offers
     - Sixteen commits, alternating between PAGE_SHIFT = 4 with KEY 0x0A3 and
       fold, and PAGE_SHIFT = 3 with KEY 0x15C and no fold, both with
       ``T`` = 6. The first beat is offered 36 to 51 cycles after the ``pclk``
       edge. The first step names 9 entries on one set and 17 on the other,
       and its words are collected by its ``seq_id``.
     - The first step issues exactly the words of the old set or of the new
       one, and the next step those of the new set. At least one first step
       runs on each set.

The take of a request and the application of a set are not seen at the
ports, so both cases check their consequences. A BIST run closes the fence,
so a beat taken at or after the run's first edge cannot issue before the run
has ended. A beat taken while a set waits is decoded on one set and mapped
on the other when the set is applied between the two, and its step then
matches neither record.

Front-end gate cases
~~~~~~~~~~~~~~~~~~~~

The ``half`` run ends with these cases, in this order, on the half-load
table. A stalled step is a step of 1,024 pages that starts with port 0's
credits withheld. Once the port has used the credits it held, its window,
lists and FIFO fill, and the testbench waits until the front end has had no
edge for 64 cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Case
     - What the testbench does
     - What it checks
   * - Closing beat
     - A step of 2,048 pages whose sequence beats are held back once the gate
       closes at a steady period. Each beat waits until the stream input has
       room and is then offered so that it is taken at the next predicted
       closing edge, or at the edge after it, in turn.
     - Every word once and in stream order. At least one beat taken at an
       edge at which the gate closed, and one at the first edge that the
       gate skipped.
   * - Last descriptors
     - A step of 512 pages with one credit every four cycles, and nothing
       after it.
     - Every word once and in order, and at least 256 of them, a whole list,
       issued after the front end's last edge.
   * - Commit
     - A commit of POOL_SIZE = 0x8000 and ``T`` = 20 during a stalled step,
       then the step that follows it. The credits return after 200 cycles.
     - The front end clocked at every edge of the 200 cycles after the core
       has taken the set. The stalled step runs on the old set, the next on
       the new one.
   * - BIST
     - A BIST request during a stalled step. The credits return 300 cycles
       after BIST_BUSY reads 1. The table is sent again after the run.
     - No front-end edge and no enable of a block-table or port 1 list macro
       while the request waits. BIST starts only after the step's last
       issue, which the first enable of list macro 12 shows, and passes. The
       step after it issues every word.
   * - Sweep
     - A stalled step of three sequences of 128 entries, whose first eight
       entries name eight shared pages, one on each bitmap bank. The same
       step follows after the credits return.
     - Before the stall settles, the last 128 cycles with a bitmap enable,
       which are the sweep, are consecutive, and the front end stops within
       8 cycles after them. The next step issues the shared pages again.
   * - Core reset
     - A 50 ns core reset during a stalled step, then the table and a step.
     - At least one front-end edge while ``core_rst_n`` is low, the checks of
       every core reset, every word of the step after it, and the counters.

The closing beat takes the sequence stream only. The allocator stream's
beats between steps are covered by the gate closings counted between an
``alloc_tlast`` beat and its step.

The drain run
~~~~~~~~~~~~~

``make drain`` runs ``+test=drain``, which is not one of the sign-off runs
because three of its steps miss the drain bound. It runs four steps on the
reset configuration, each after a drain and 100 idle cycles, with controller
queues of 64. Each step writes a table of its own, whose pages take the two
ports in turn in the order of their first reference while each port walks all
of its 256 banks. Prefix pages carry the number of sequences as their share
count. Every word is checked against the model, each step is measured as in
``workload``, and the run prints one line per step (pages, shared references,
cycles, bound and slack) and then the worst step. It ends with ``BENCH FAIL``
when a step misses the bound. The steps and their figures are in :doc:`plan`
(Throughput and the drain bound).

Results
-------

These results come from ``make tb-run`` on commit ee56df8, with
``WINDOW_DEPTH`` = 24 and ``core_clk`` at 1.0 ns. All twelve runs pass, in
5.2 s of simulation together. ``signoff run signoff/kvpf.toml --only
lock,design,bench`` on the same commit passes all twelve runs and prints the
same figures. Its bench check takes 100 s with the build, and the runs take
3.5 s of simulation. The ``apb`` and ``bist`` rows come from the bench with
the offered beats, on the RTL of commit 24ab716, on which the other ten runs
print the figures of the table. All twelve runs pass there, in 5.8 s
of simulation together, and so does the sign-off bench check, in 131 s with
the build.

.. list-table::
   :header-rows: 1
   :widths: 14 9 12 16 49

   * - Run
     - Result
     - Cycles
     - Issued (port 0, 1)
     - Printed by the run
   * - ``workload``
     - pass
     - 30,789
     - 12,628, 12,177
     - 7,428 duplicates, worst step 908 pages in 650 cycles
   * - ``idle``
     - pass
     - 7,189
     - 59, 55
     - Idle window from 808 ns to 4,808 ns
   * - ``half``
     - pass
     - 60,259
     - 18,200, 0
     - Macros 0 and 1 have 3,328 enables, 2 to 9 have 132, 12 and 13 have 0
   * - ``reset_core``
     - pass
     - 12,269
     - 1,543, 1,481
     - STATUS.CORE_RESET seen 50.4 ns after ``core_rst_n`` fell
   * - ``reset_apb``
     - pass
     - 6,689
     - 1,150, 1,230
     - The commit before the APB reset was taken
   * - ``reset_sweep``
     - pass
     - 120,519
     - 230, 154
     - 120 resets. Of 40 APB resets alone, 0 cancelled the commit
   * - ``credits``
     - pass
     - 16,676
     - 1,256, 1,216
     - A single credit led to an issue 2 edges later at most
   * - ``apb``
     - pass
     - 25,439
     - 1,613, 1,727
     - 300 pages dropped. Of the commit offers, 8 first steps ran on the old
       set and 8 on the new one
   * - ``bist``
     - pass
     - 74,139
     - 2,449, 2,527
     - BIST took 3,830 cycles in idle and 4,370 when asked during a step. Of
       the BIST offers, 6 first steps ran before BIST and 7 after it
   * - ``dedup``
     - pass
     - 9,469
     - 602, 546
     - 482 duplicates before the reset, 960 after it
   * - ``fence``
     - pass
     - 8,189
     - 2,777, 2,757
     - 2 duplicates
   * - ``order``
     - pass
     - 20,519
     - 3,738, 4,210
     - 920 pages dropped

The offered beats were also run on the RTL of commit 57810f5, whose sequence
port stayed open while a set or a BIST request waited and while BIST ran. The
bench and cases were copied into a worktree of that commit.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - RTL of commit 57810f5
     - RTL that follows it
   * - ``bist``
     - ``BENCH FAIL: 40 errors, stopped``. The first beat offered 44 cycles
       after the ``pclk`` edge was taken at the 45th edge, at or after the
       run's first edge, and none of its 16 words had issued when the run was
       seen to end. It then read the next step's table.
     - ``BENCH PASS``. First beats offered from 44 cycles on were held until
       the first step's table had been sent again.
   * - ``apb``
     - ``BENCH FAIL: 4 errors``. The first beat offered 43 cycles after the
       ``pclk`` edge was taken at the 44th edge and issued 17 words that match
       neither set. The three other errors are the counter checks that
       follow, because that step matched no record.
     - ``BENCH PASS``. Beats offered 44 to 46 cycles after the edge were all
       taken at the 47th edge and ran on the new set.

With the error limit lifted in a copy of that bench, the ``bist`` run on the
RTL of commit 57810f5 failed again at later offsets, though on the state that
the first failure left. At 5,000 cycles, where no beat was offered during the
run, ``seq_tready`` was high after the run before an ``alloc_tlast`` beat.

The ``workload`` run on commit ee56df8 measured these steps. The first step
is not measured, because nothing precedes it.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Sharing profile
     - Steps
     - N
     - Cycles
     - 0.6N + 300
     - Slack
   * - No sharing
     - 2, 3
     - 2,038, 2,043
     - 1,106, 1,108
     - 1,522.8, 1,525.8
     - 416.8, 417.8
   * - 25% duplicates
     - 4 to 6
     - 1,536
     - 838
     - 1,221.6
     - 383.6
   * - 108-page prefix
     - 7 to 9
     - 908
     - 650
     - 844.8
     - 194.8
   * - 32-page prefix
     - 10 to 12
     - 1,056
     - 605
     - 933.6
     - 328.6

The frozen RTL and the RTL of commit d38d8e5 took 1,105 and 1,107 cycles in
steps 2 and 3 and 696 cycles in steps 7 to 9, a slack of 148.8. The other
steps took the cycles above.

The load windows below come from the bench with the full-load steps, run on
the RTL of commit 65fb369 at 1.0 ns, which is the frozen RTL. The last row is
the whole-workload window that earlier power runs took as full load.

.. list-table::
   :header-rows: 1
   :widths: 24 12 26 20 18

   * - Window
     - Cycles
     - From, to (ns)
     - Issues (port 0, 1)
     - Issues a cycle
   * - Full load (``workload``)
     - 4,131
     - 25,444.5, 29,575.5
     - 4,095, 4,095
     - 1.983
   * - Half load (``half``)
     - 8,191
     - 19,653.5, 27,844.5
     - 8,191, 0
     - 1.000
   * - Whole workload
     - 22,109
     - 241, 22,350
     - 8,532, 8,081
     - 0.751

At full load both ports issue in every cycle except for 12 cycles at each of
the three boundaries between steps, where the next step's pages are still on
their way to the ports. These 36 cycles account for the whole shortfall from
two issues a cycle. At half load port 0's FIFO holds enough pages to cover
those cycles, so port 0 issues in every cycle of the window.

The full-load floor and the window were each seen to fail once on cases from
a changed copy of the generator. With three pages of four on port 0 in the
full-load steps, the run failed at 1.331 issues a cycle. With no page on
port 1, it failed because the window never opened.

Front-end gate results
~~~~~~~~~~~~~~~~~~~~~~

These figures come from the run on commit ee56df8 in `Results`_. All twelve
runs pass, and ``half`` passes every check, including all six gate cases.
``workload`` gives 1.983 issues a cycle at full load, where the front end is
clocked at 4,127 edges, 0.999 of the window, and its gate closes once.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure of ``half``
     - Measured
     - Limit
   * - Port 0's issues a cycle in the half-load window
     - 0.997 (8,191 in 8,215 cycles)
     - at least 0.95
   * - Front-end share of the half-load window
     - 0.625 (5,131 edges)
     - at most 0.70
   * - Gate closings in the half-load window, and in the throttled step
     - 341 and 88
     - at least 10
   * - Closings while an ``alloc_tlast`` beat waited for its step
     - 6
     - at least 1
   * - Closing beat: beats taken at the closing edge and at the next edge
     - 6 and 5, none missed
     - at least 1 each
   * - Last descriptors: words issued after the front end's last edge
     - 308 of 512
     - at least 256
   * - Commit: front-end edges in the 200 cycles after the set was taken
     - 199
     - at least 199
   * - BIST: cycles from the stalled step's last issue to the run's start
     - 6
     - after the last issue
   * - Sweep: cycles of the last 128 bitmap enables, and the front end's stop
     - 128, stopped 1 cycle after them
     - 128, within 8
   * - Core reset: front-end edges while ``core_rst_n`` was low
     - 47
     - at least 1

In the half-load window the gate closes once every 24.1 cycles on average
and is open for 15.0 edges each time, so the stage's 13 edges a burst are
followed by two refill edges. The share of 0.625 is the plan's estimate of
15/24 (Stall and reopen). The RTL of commit d38d8e5 opened the gate for 17
edges of every 24, with four refill edges, and failed the share check at
0.707. Its other figures were the same, except 345 and 92 gate closings.

Each new check was seen to fail on a copy of the RTL of commit d38d8e5 with
one planted fault, built and run outside the repository. These faults were
not run again on the RTL of commit ee56df8.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Planted fault
     - First failure of ``half``
   * - Front-end enable stuck at 1, or the stage's busy term stuck at 1
     - Front-end share 1.000, no gate closing in the window, the throttled
       step or between a beat and its step, no closing beat, 1 word after the
       front end's last edge, the front end clocked while BIST waited
   * - Reopen at 6 free entries instead of 12
     - Front-end share 0.832
   * - Reopen only when the FIFO is empty
     - Port 0 at 0.897 issues a cycle
   * - A pair taken into a full FIFO
     - ``port 0 issued ... out of stream order`` in the throttled step
   * - List side left on the front end's clock
     - Words issued twice from the first half-load step on
   * - Stream input that takes beats only at front-end edges
     - None of the 8,192 words of the half-load steps issues
   * - No allocator wake in the front-end enable
     - None of the 8,192 words of the half-load steps issues
   * - No ``set_pending`` term
     - The front end clocked at 0 of the 200 edges after a commit
   * - The BIST request as a front-end term
     - The front end clocked while a BIST request waited
   * - BIST start waiting for the streams alone
     - BIST started with 581 words of the stalled step not issued
   * - No ``sweeping`` term in the filter's busy flag
     - Only 15 cycles with a bitmap enable before the stall settled
   * - Reset loads the front-end enable only while both ports are closed
     - No front-end edge during the core reset, then old words issued

Four-state reset simulation
---------------------------

``make xprop`` runs ``scripts/xprop_sim.sh``, which builds the RTL with
Icarus Verilog and the bench ``tests/xsim/kvpf_xprop_tb.sv``, with plain macro
models from ``tests/xsim``. Every register and memory starts unknown, the
inputs are idle, and both resets are held low for the minimum 50 ns. From the
fifth ``core_clk`` edge and the fourth ``pclk`` edge after a reset falls, the
bench checks at every falling edge of ``core_clk`` that ``seq_tready``,
``alloc_tready``, both ``issN_valid``, ``apb_pready``, ``apb_pslverr`` and
``scan_out`` are known, that no issue appears, and that the stream outputs
and ``apb_pready`` stay low in reset. It then resets the core alone, the APB
side alone and both, each from a state where the output, gate-enable and
synchronizer flip-flops are forced unknown, and reads ID and an unlisted
address after each. The script ends with a line of passed and failed checks
and exits non-zero on any failure.

Five selects of the RTL are written in forms that Icarus reads (a generate
block in place of a variable index followed by a select, and one constant
mask for each SECDED check bit). ``make rtl_equiv`` proves every instance
below ``kvpf`` equivalent to an earlier revision with Yosys and fails on
deliberately broken copies. On the RTL all 27 checks pass. With a copy of the
RTL that leaves ``iss_valid`` unreset, the script fails with 50 errors each
in two checks, which shows that the checks can fail.

Scan shift simulation
---------------------

``make scan_shift_sim`` runs ``scripts/scan_shift_sim.sh`` on a layout
database. It writes the netlist, traces each chain from ``scan_in[k]`` to
``scan_out[k]`` through buffers, inverters and the lockup latch, and fails on
a cut, a branch, a loop, a wrong end, a flip-flop outside every chain or
lengths that differ by more than one. It then builds the netlist with cell
models from the kit's Liberty and shifts a flush of zeros, a flush of ones
and a random pattern through all eight chains with ``scan_en`` high and both
clocks in phase, comparing every cycle. ``make scan_shift_self_test``
expects it to fail on a cut chain and on a missing scan enable. The
simulation has no delays, so it proves the connections and the shift order
only; capture is not simulated.

What is not checked
-------------------

The following are not checked by the testbench, or only weakly.

- Mutants: before the stall gating, the default draw caught 30 of 30 and
  19 of 20, the draw of seed 3 passed, and the draw of seed 2 caught 24 of
  30, with the front end's root gate enable stuck at 1 among its survivors.
  On the RTL of commit ee56df8 the draw of seed 2 catches 25 of 30 (one
  more proved equivalent), one short of the bar, and 18 of 20 (two more
  proved equivalent), and ``half`` catches the enable stuck at 1. Its
  survivors are port 1's ``fill`` stuck at 0 (the hold-back
  of a port that no run stalls while the other port is idle), a commit
  applied one cycle late, an APB reset that the core side never sees, a
  sequence beat held at the input while BIST waits, a priority pair and a
  same-bank slot of the pick, and ``in_step`` stuck at 0 in the core's
  step boundary. The pick mutants break one pair of window slots, which no
  step of the bench fills in that state; the others need timing that the
  bench does not make. The 15-cycle and two-cycle issue bounds are the RTL's
  measured behaviour, not margins, and a new entry's one-cycle delay is seen
  only in entries 0 and 23.
- On the RTL of commit ee56df8 sign-off's mutant check catches 29 of 30 in
  the default draw (one more proved equivalent) and 20 of 20 in the control
  draw. The mutant with ``u_apb.setup`` stuck at 1 in the APB write logic,
  number 106 of the frozen RTL's draw and 107 of this one, is caught by
  ``apb`` through the abandoned setup phases. ``make formal_mutant106``
  still proves it equal to the RTL for any master that keeps the APB3 rules.
  The survivor is number 24, ``shared_pop != 0`` stuck at 0 in the filter's
  busy flag. It only removes a reason to clock the front end, the filter's
  head pair taking pages from its shared queue, and no run tells it apart
  from the RTL. The bench bounds the front-end share from above and counts
  closings, so a gate that closes too early is seen only when a word is
  lost, repeated, reordered or late past a bound.
- The earliest-deadline pick is checked only as stream order, and only in
  steps with ``T`` = 0 and no shared page (``credits`` and ``order``), where
  every bank is always free. In every case the deadlines rise or stay equal
  in stream order. With busy banks the testbench checks completeness and
  spacing, not the order of issue.
- The reset sweep covers only the configuration transfer, in idle, at offsets
  1.5 ns apart, so it reaches every ``pclk`` cycle of the transfer but not
  every ``core_clk`` cycle. It starts from a clean state, not a random one.
- The credit loop is measured only with ``T`` = 0. The testbench cannot see
  whether a port's clock gate has closed before a credit, and relies on the
  300 cycles and 100 cycles of quiet before the single credits.
- The counters are compared 1,200 cycles after the traffic ends. Their lag of
  less than 1 us is assumed, not measured, and no counter wraps.
- BIST_BUSY also reads 1 while a request waits, so the ``bist`` run does not
  check that BIST starts only after the running step has been issued. It
  checks only that the step was issued completely and correctly. The BIST
  case of ``half`` finds the start from the first enable of a port 1 list
  macro, which only BIST enables there. BIST faults are whole-word
  inversions of every read of a macro.
- The ``idle`` window follows reset and one commit, not a step.
- The drain bound is measured only at 1.0 ns, with credits always available,
  and no run reports the pages a cycle into staging or the stall cycles. The
  steps that miss it run only in ``drain``, outside sign-off.
- The take of a BIST request or a set and the application of a set are not
  seen at the ports. The commit offers find a beat taken while a set waits
  only when its step is decoded on one set and mapped on the other. On the
  RTL of commit 57810f5, which took beats while a set waited, only the offset
  of 43 cycles failed. Beats taken one and two edges later ran wholly on the
  new set and passed.
- The offered beats meet each request at one phase of ``pclk`` to
  ``core_clk``, 0.2 ns after a ``core_clk`` edge, and only with the stream
  open between steps and every unit idle.
- The full-load steps use one table and one bank order on each port, so no
  page waits for a bank in the full-load window.
- The front-end gate is followed only at the block-table macros' clock pins.
  The port gates are not followed, and the gate cases run only in ``half``,
  with port 1 idle and one configuration for each case.
- The closing beat is a sequence beat. The share of half-load window and its
  bound rest on the plan's estimate, not on measured power.
- The sweep case depends on its step's size: with other window, list or FIFO
  depths the step may still be in the block table when the stall settles,
  and the case then fails with too few bitmap enables rather than passing
  untested.
- The testbench does not exercise scan: ``scan_en`` and ``scan_in`` are
  tied low and ``scan_out`` is not read. The scan shift simulation covers the
  shift on the layout.
- The simulation is two-state, and memories and flip-flops start at zero, so
  an unknown control output after reset and stale bitmap contents at power-up
  are not seen here. The four-state simulation covers the first after a
  reset with idle inputs. Sign-off's gate
  simulation from all ones, which covers the second, has not been run.
- Issue latency is bounded only in the directed steps of ``idle`` (first
  descriptor within 24 cycles of the step's first beat, every page to a free
  bank within 24 cycles plus one a page plus 6). Bank timers that never count
  down are caught only where a new entry meets a bank issued to within the
  last 63 cycles. The entry written in the cycle in which its bank issues is
  made likely in ``fence``, not observed.
- Macro chip enables are held to budgets per run (block table: one a lookup
  group plus two a write; bitmap: two a shared reference plus 128 a swept
  bank; lists: two a descriptor). The bitmap budget allows one enable a
  cycle while the core is in reset, because the filter holds its sweep at
  row 0 in reset and writes that row of every bank on each edge, as the
  specification states under resets. The budget does not check that the
  enables in reset go to row 0 alone.
- Each mid-step reset falls at one point of one step. There is no sweep of
  mid-step resets over cycles or random start states.
- The cancelled commit depends on handshake timing that the bench cannot
  observe.
- The ``workload`` drivers never leave a gap in ``tvalid``. No page set wraps
  past entry 2,047, and no sequence references more than 1,024 entries.
