=========================
Maragheh-NS Specification
=========================

1 Overview
==========

Maragheh-NS is the multi-hop neighbor sampler of a GNN training accelerator, built in ASAP7 for a
900 MHz core clock. The top level ``maragheh_ns`` holds a spine of ordinary logic and four instances
of one hardened partition, ``ns_tile``. The chip carries two Maragheh-NS blocks, one for each
feature-gather engine.

Seed nodes arrive on a 64-bit AXI4-Stream. The spine groups them into mini-batches and deals whole
batches to the tiles. A tile expands every seed to at most f1 hop-1 neighbors and every hop-1 node to
at most f2 hop-2 neighbors, using Floyd's algorithm to pick distinct offsets into the node's neighbor
list. Each tile reads row pointers and neighbor lists over its own AXI4 read port, deduplicates the
sampled nodes of a batch and emits one 64-bit record per sampled node. The spine packs eight records
into each beat of a 512-bit AXI4-Stream. Configuration, status and memory BIST results are reached
over APB on a separate, asynchronous clock.

1.1 Data flow
-------------

A node passes the tile units in the order given in Table 1.

.. list-table:: Table 1. Path of a node through a tile
   :header-rows: 1
   :widths: 6 22 72

   * - Step
     - Unit
     - Action
   * - 1
     - ``ns_work_sched``
     - Takes a seed from the spine, or a first-seen hop-1 node from the hop-1 queue, and hands it
       on with its batch slot, hop and parent index.
   * - 2
     - ``ns_rowptr_cache``
     - Looks up the node's edge index and degree, reading the row pointer from memory on a miss.
   * - 3
     - ``ns_lane``
     - Picks min(fanout, degree) distinct offsets with Floyd's algorithm, one per cycle.
   * - 4
     - ``ns_fetch``
     - Allocates a prefetch row for every distinct 32-byte beat the picks touch and reads the beat.
   * - 5
     - ``ns_gather``
     - Reads each picked 32-bit neighbor id from the prefetch buffer once its beat has arrived.
   * - 6
     - ``ns_dedup``
     - Probes the batch's hash table, decides first-seen or duplicate, and writes expanded hop-1
       nodes to the hop-1 queue, which returns them to step 1.
   * - 7
     - ``ns_rec_out``
     - Sends two records per cycle to the spine, parking records in the hop-2 queue when the spine
       cannot take them.

1.2 Names
---------

The names in Table 2 are fixed. The locked limits, the constraints and the layout scripts use them.

.. table:: Table 2. Fixed names

   ===============  ==========================================================================
   Item             Name
   ===============  ==========================================================================
   Top level        ``maragheh_ns``
   Partition        ``ns_tile``, instances ``u_tile0`` (west, south), ``u_tile1`` (west, north),
                    ``u_tile2`` (east, south), ``u_tile3`` (east, north)
   Clocks           ``clk`` (core), ``pclk`` (APB)
   Resets           ``rst_n``, ``presetn``, both active low
   Modes            ``func``, ``shift``, ``bist``
   Lanes            tile parameter ``LANES``, 3 (3 to 5 accepted)
   ===============  ==========================================================================

1.3 Targets
-----------

Table 3 lists the targets that the block is built and signed off against. The cell counts are
planning estimates, and the measured counts are given in Table 4.

.. table:: Table 3. Targets

   ==========================================  ==================================================
   Target                                      Value
   ==========================================  ==================================================
   Core clock at SS, 0.63 V, 100 C             900 MHz (1,111 ps)
   APB clock                                   100 MHz, asynchronous
   Sustained rate on the bench workload        at least 5 sampled neighbors per cycle
   Cells per tile, spine                       26,000 and 14,000 (planning estimates)
   SRAM instances                              40 (10 per tile)
   Memory BIST                                 March C- (10N), all 40 SRAMs, within 50,000 cycles
   Scan chain length                           at most 700 flops, chains identical in every tile
   Setup slack on every SRAM pin path          55 ps in ``func`` at SS
   Tile utilization                            54%
   Channel between tiles of a column           at most 10 um
   SLVT cells                                  at most 25%
   Static IR drop                              3% per rail (2% top, 1% tile)
   ==========================================  ==================================================

The first synthesis of the RTL (run R002) measured the sizes in Table 4 against the plan.

.. table:: Table 4. Measured sizes

   ===========================  ============  ==========  ==========  =========
   Level                        Cells         Registers   Planned     Run
   ===========================  ============  ==========  ==========  =========
   ``ns_tile``, LANES = 3       60,986        13,224      26,000      R002
   ``ns_tile``, LANES = 4       66,014        14,128      26,000      R002
   ``ns_tile``, LANES = 5       70,341        15,033      26,000      R002
   spine, first synthesis       21,763        5,235       14,000      R002
   spine, later synthesis       about 17,200              14,000
   ===========================  ============  ==========  ==========  =========

Each lane costs about 4,700 cells, so no value of LANES brings the tile near the plan. The tile is more
than twice the estimate because most of its storage is in flops (pick FIFOs, row-pointer pending FIFO,
dedup bitmaps and hop-1 flags, read tags and port registers). The tile is above the locked ceiling
of 52,000 cells and passes only by the 1.5 margin of the size check. At the last synthesis, with the
third dedup context and the larger queues, the tile held about 16,400 registers.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

Both clocks enter at their own pins and are asynchronous to each other. Table 5 gives their periods.

.. table:: Table 5. Clocks

   =========  =============  ===========  ======================================================
   Clock      func, bist     shift        Use
   =========  =============  ===========  ======================================================
   ``clk``    1,111 ps       10 ns        spine, tiles, SRAMs, BIST, memory ports and streams
   ``pclk``   10 ns          10 ns        APB register file, pclk halves of the crossings
   =========  =============  ===========  ======================================================

Clock uncertainty is 33 ps for setup and 8 ps for hold on both clocks.

2.2 Modes
---------

Each mode has its own constraint set. Table 6 states what each mode holds.

.. table:: Table 6. Modes

   ========  ==========================================================================
   Mode      Conditions
   ========  ==========================================================================
   func      ``scan_en`` = 0, ``scan_mode`` = 0, memory collars in functional position
   shift     ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 100 MHz, collars hold chip
             enables low
   bist      ``scan_en`` = 0, ``scan_mode`` = 0, collars in test position, ``clk`` at 900 MHz
   ========  ==========================================================================

2.3 Resets
----------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. The reset synchronizers (one for ``presetn``, one for the ``rst_n`` core and one at each of
the six port groups, described below) hold the only flops with an asynchronous reset, because no ASAP7
scan flop has one. They stay off the scan chains, and ``scan_mode`` = 1 routes the raw pin to the reset
network. Every other flop resets synchronously. The spine passes the synchronized ``rst_n`` to the
tiles through two further registers (the reset pipeline), and the tile registers it once more at its
edge.

A reset of one domain alone has the effects listed in Table 7.

.. list-table:: Table 7. Effect of one reset alone
   :header-rows: 1
   :widths: 18 41 41

   * - Item
     - ``rst_n`` alone
     - ``presetn`` alone
   * - Cleared
     - every ``clk`` flop, including the dealer, batch numbers, tiles, packer, counters, BIST
       results, the ``clk`` halves of the crossings and the core copy of the configuration
       (ENABLE 0, f1 = f2 = 1, seed 0, bases 0, CONFIGURED 0)
     - the APB state machine, the request registers and the ``pclk`` halves of the synchronizers
   * - Kept
     - the staging registers and the APB state machine
     - the staging registers, the core copy and all sampling, which runs on
   * - Ports held off
     - ``seed_tready``, ``sample_tvalid``, every ``memN_arvalid`` and ``memN_rready`` fall in the
       cycle ``rst_n`` falls, even with ``clk`` stopped
     - ``apb_pready`` stays low while the ``pclk`` domain is in reset
   * - After release
     - the core is unconfigured and keeps ``seed_tready`` low until a configuration with ENABLE = 1
       is applied
     - a request that the core has taken is completed, and STATUS[0] reads 1 until the core's
       acknowledge is seen low (section 3.3)

``rst_n`` is also ARESETn of the four memory ports and both streams. No read response from before a
reset can therefore arrive after it. The four port outputs named in Table 7 are ANDed, after their edge
registers, with the asynchronously asserted output of an ``rst_n`` synchronizer, which a
synchronous-reset register alone could not do. Each port group (seed, sample and the four memory
ports) has a synchronizer of its own beside its gate, because one synchronizer could not reach every
edge of the die within the output budgets (run R010). A gate may release one cycle apart from the
core, while the edge registers behind it are still in reset, so no transfer is taken early.

2.4 Minimum reset length
------------------------

A reset must stay asserted until every flop, pipeline and crossing handshake that it clears has
settled. For ``rst_n`` the ``clk`` side and the ``pclk`` side proceed in parallel from the assertion,
as Table 8 shows.

.. table:: Table 8. Settling after ``rst_n`` asserts

   ==================================================================  ========  ========
   Step                                                                clk       pclk
   ==================================================================  ========  ========
   Spine flops take the synchronized reset at the next edge            1
   Reset pipeline (2 registers) and the tile's edge register           3
   First ``pclk`` edge samples the core-reset flag                               1
   Second synchronizer stage                                                     1
   APB side ends a read with PSLVERR and withdraws requests                      1
   Allowance for synchronizer resolution                                         1
   **Total**                                                           **4**     **4**
   ==================================================================  ========  ========

The ``clk`` side needs 4 cycles (4.4 ns) and the ``pclk`` side 4 cycles (40 ns). The withdrawn
request is low before the core's own synchronizers leave reset, because those leave reset only two
``clk`` edges after ``rst_n`` rises. The minimum length of ``rst_n`` is therefore set to
**8 pclk cycles (80 ns)**, twice the derived 40 ns. ``clk`` must run for at least 4 cycles while
``rst_n`` is low.

For ``presetn`` the derivation is shorter. Every ``pclk`` flop takes its reset at the first ``pclk``
edge, and the release synchronizer holds the domain in reset for two more edges after ``presetn``
rises. The request registers are therefore low for at least 20 ns, against the 3 ``clk`` cycles
(3.3 ns) that the core's synchronizer and handshake stage need to see them low. The derived minimum
is one ``pclk`` cycle. The minimum length of ``presetn`` is also set to **8 pclk cycles (80 ns)**, so
that one rule serves both pins.

The testbench's resets run applies each reset alone and both together at exactly this length, in
mid-traffic and from a random start state. Its crossings run applies them in each cycle of a crossing
handshake.

3 Configuration
===============

3.1 Staging and core copy
-------------------------

The core holds the configuration that sampling uses. APB writes go to staging registers in the
``pclk`` domain, and a request copies all of them into the core at once. APB reads of the
configuration registers return the core copy, which is what the sampler uses. The
registers, their fields and the access rules are given in Maragheh-NS Interface, section 2.

``presetn`` does not reset the staging registers. Their content after power-up is undefined, so
software writes every staging register before the first APPLY.

3.2 Request handshake
---------------------

A CTRL write with APPLY = 1 or BIST_START = 1 raises a four-phase request with a two-flop
synchronizer in each direction. The APB write itself completes without wait state, and STATUS[0]
(APPLY_PENDING) shows the request in flight. The request is served in these steps:

1. The core sees the request, takes it and raises its acknowledge.
2. The core stops accepting seeds (``seed_tready`` low). If a batch is open, the dealer closes it by
   sending a close marker to that batch's tile.
3. The core waits until every tile reports idle and the packer has sent every record, end-of-batch
   records included.
4. For APPLY, the core copies every staging register in one ``clk`` cycle, sets CONFIGURED and
   pulses ``cfg_clear`` to the tiles, which clears the row-pointer cache valid bits. For BIST_START,
   the tiles run the memory BIST (section 8.1). With both bits set in one write, the copy comes first
   and the BIST follows within the same request.
5. Having seen the acknowledge high, the ``pclk`` side lowers the request.
6. The core lowers its acknowledge once its work is complete and the request is low.
7. The ``pclk`` side sees the acknowledge low and clears STATUS[0]. Seed acceptance resumes if the
   core's ENABLE is 1.

A pending APPLY with ENABLE = 0 (a disable) follows the same steps, and ``seed_tready`` then stays
low. Batch numbers continue across a request, since only ``rst_n`` clears them.

The acknowledge rises when the core takes the request and falls only after the copy or the BIST is
complete. Staging and CTRL writes receive PSLVERR while STATUS[0] is 1, and STATUS[0] stays 1 until
the acknowledge has fallen. The staging data is therefore stable during every cycle in which the core
may copy it.

3.3 Requests across resets
--------------------------

A ``presetn`` pulse during a request lowers the request register and refills the ``pclk`` halves of
the synchronizers. Because the acknowledge synchronizer resets to the busy value, STATUS[0] reads 1
after the release until the core's acknowledge has been seen low through the synchronizer. A request
that the core has already taken runs to completion with the staging values, which ``presetn`` leaves
in place. While ``clk`` runs, a request made at least one ``pclk`` cycle before ``presetn`` asserts
has always been taken. The core can thus never copy cleared or changing staging data.

An ``rst_n`` pulse during a request cancels it. The core drops its handshake state, the ``pclk`` side
sees the core-reset flag, withdraws the request and clears STATUS[0] once the acknowledge is low.
After the release the core copy holds its defaults and CONFIGURED is 0, and software must apply its
configuration again.

4 Batches and records
=====================

4.1 Batches
-----------

A mini-batch is the scope of deduplication. Its seed limit S follows from the fanouts:

.. math::

   S = \min\left(4, \left\lfloor \frac{256}{1 + f_1 + f_1 f_2} \right\rfloor\right)

so that a batch holds at most 256 nodes and at most S f1 <= 64 hop-1 samples. Fanouts f1 and f2 range
from 1 to 16. A FANOUT write with a fanout outside that range, or with 1 + f1 + f1 f2 > 256, is
refused with PSLVERR and leaves the register unchanged. Table 9 gives S for some configurations.

.. table:: Table 9. Seeds per batch

   =====  =====  ================  =========
   f1     f2     1 + f1 + f1 f2    S
   =====  =====  ================  =========
   1      1      3                 4
   10     5      61                4 (bench)
   8      8      73                3
   10     10     111               2
   15     15     241               1
   16     14     241               1
   16     15     257               refused
   =====  =====  ================  =========

A batch closes at the seed that carries TLAST, at its S-th seed, or on a close marker from a
configuration or BIST request. The dealer numbers batches 0, 1, 2 and so on (10 bits, wrapping) in the
order of their first seeds, and ``rst_n`` clears the count. It deals whole batches, round robin, to
tiles that report a free batch slot. The seed position is the order of a seed within its batch
(0 to S-1).

4.2 Record format
-----------------

Every record is 64 bits wide. Table 10 gives its fields.

.. list-table:: Table 10. Record fields
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - kind
     - 0 null, 1 seed, 2 hop 1, 3 hop 2, 4 end of batch. Values 5 to 7 are never sent.
   * - 60
     - first
     - the node's first occurrence in its batch, as dedup saw it (seed, hop 1, hop 2)
   * - 59
     - expanded
     - 1 for a hop-1 record whose node was expanded to hop 2, and for every seed record
   * - 58:53
     - frontier
     - frontier index of an expanded hop-1 node (0 to 63, in order of expansion within the batch),
       else 0
   * - 52:47
     - parent
     - seed, its own seed position. Hop 1, the seed position of its parent seed. Hop 2, the frontier
       index of its parent.
   * - 46:42
     - reserved
     - 0
   * - 41:32
     - batch
     - batch number
   * - 31:0
     - node
     - node id, or the tail of an end-of-batch record

The end-of-batch record (kind 4) has first, expanded, frontier and parent at 0 and the batch number
set. Its tail is given in Table 11.

.. table:: Table 11. End-of-batch tail

   =======  ==================================================================================
   Bits     Meaning
   =======  ==================================================================================
   15:0     records of the batch other than this one, saturating at 65,535
   27:16    dedup collisions of the batch, saturating at 4,095
   30:28    0
   31       error flag, set when a memory response error touched the batch
   =======  ==================================================================================

A null record is all zeros. For every batch, the multiset of (kind, node id, parent node id) is exact
for the seeds, their hop-1 samples and the hop-2 samples of every expanded hop-1 node. A node expanded
twice after a collision repeats the same picks and is compared once. The first bits,
the frontier numbering, the hop-2 parent indices, the collision count and the record count depend on
arrival order at dedup. The testbench compares them per batch up to renaming, with the rules of
section 5.4.

4.3 Record order
----------------

Within one batch, records leave the block in this order:

* a seed record before the hop-1 records of that seed,
* a hop-1 record before the hop-2 records of its expansion,
* the end-of-batch record after every other record of the batch.

Records of different batches interleave freely. Section 6.5 shows how the tile keeps the rule, and
the packer keeps each tile's order when it builds a beat.

5 Sampling
==========

5.1 Graph memory
----------------

The graph lies in read memory in compressed sparse row form. The row pointer of node n is a 64-bit
little-endian word at byte address rowptr_base + 8 n, holding the edge index in bits [39:0] and the
degree in bits [63:40]. Neighbor e of node n is a 32-bit word at col_base + 4 (edge(n) + e). Both
bases are 32-byte aligned, and addresses wrap at 40 bits. A 32-byte beat holds four row pointers or
eight neighbor ids. The beat address is the byte address with bits [4:0] cleared, and the word within
the beat is address[4:3] for row pointers and address[4:2] for neighbors.

5.2 Random stream
-----------------

The offsets that a node's expansion picks are a function of the configuration, the batch number, the
hop and the node id alone. The lane that runs the expansion and the time at which it runs have no
effect. The reference model therefore predicts every expansion bit for bit. The stream is built from a
32-bit xorshift with logical shifts:

::

   xs(x)   x = x ^ (x << 13)
           x = x ^ (x >> 17)
           x = x ^ (x << 5)

   key     k = node ^ cfg_seed ^ {hop[1:0], batch[9:0], 20'b0}
           k = 32'h9E3779B9 if k == 0
   state   s0 = xs(xs(k))
   word i  w_i = xs(s_i),  s_(i+1) = w_i

The hop is 1 for the expansion of a seed, whose picks are hop-1 samples, and 2 for the expansion of a
hop-1 node.

5.3 Floyd selection
-------------------

For a node of degree d and a fanout f, the expansion picks K = min(f, d) distinct offsets:

* If d <= f, the picks are offsets 0, 1, ..., d-1 in that order and no random word is used.
* Otherwise, for i = 0 to f-1, let j = d - f + i and t = (w_i[31:8] x (j + 1)) >> 24, a 24 x 24-bit
  product whose result lies in [0, j]. Pick i is j if t equals one of picks 0 to i-1, and t otherwise.
* Degree 0 gives no pick.

The product does not depend on the picks held and is pipelined ahead of the compare. Only the
compare of t against up to 16 held picks and the insert close in one cycle.

5.4 Deduplication
-----------------

Dedup hashes each node id to a bank and an entry:

::

   h[8:0] = node[8:0] ^ node[17:9] ^ node[26:18] ^ {4'b0, node[31:27]}
   bank   = h[8]
   entry  = h[7:0]

A tile has three dedup contexts, one for each ACTIVE batch. Each of the two bank SRAMs (256 x 34)
holds one node per entry as the word {ctx[1:0], node[31:0]}, where ctx is the context (0 to 2) that
stored it. Each context keeps a 512-bit occupancy bitmap in flops, and the bitmaps alone qualify the
entries, so the word carries no valid mark. One 512-bit array of hop-1-seen flags sits beside the
bitmaps. One probe is made per seed and per sampled node, and it touches exactly one entry. Table 12
gives its outcome.

.. list-table:: Table 12. Probe outcomes
   :header-rows: 1
   :widths: 30 26 14 14 16

   * - Entry state
     - Outcome
     - SRAM access
     - Collision
     - First bit
   * - clear in every bitmap
     - first-seen, stored
     - write
     - no
     - 1
   * - set in the bitmap of any other context
     - first-seen, not stored
     - none
     - counted
     - 1
   * - set in the own bitmap, word holds the own ctx and the same node
     - duplicate
     - read
     - no
     - 0
   * - set in the own bitmap, other node
     - first-seen, not stored
     - read
     - counted
     - 1

A stored entry takes the flag value (probe is hop 1). Expansion then follows these rules:

* A seed is always expanded, by the work scheduler, and sets no flag.
* A first-seen hop-1 probe, stored or not, is expanded.
* A duplicate hop-1 probe whose flag is clear sets the flag and is expanded. Its record has
  first = 0 and expanded = 1.
* A duplicate hop-1 probe whose flag is set is not expanded.
* A hop-2 probe is never expanded and sets no flag.

A node that is not stored is first-seen again when sampled again, so a hop-1 node can be expanded
twice after a collision. Because randomness is keyed by node, the second expansion repeats the first
one's picks.

The result of a probe is due three cycles after it is launched, which an RTL assertion checks. The
items that reach dedup are seed tokens, picks and node-end markers, and a window of up to six of
them pairs items for launch. The oldest item always launches. One younger item may launch beside it
when it needs the other bank (a marker needs none) and the two are not both hop-1 probes, because
the hop-1 queue takes one write per cycle. The window takes in up to two items per cycle, either
with two entries free, or with one entry free while the record output has room, because the oldest
item is then sure to launch. The window keeps two ordering rules:

* no item launches ahead of an older seed token of its batch (the window in fact holds every item
  behind an older seed token of any batch),
* a node end, whether a node's last pick or a marker, passes no older item, so it launches only as
  the oldest item or beside it.

The effects are those of launching the items one at a time in launch order. A probe sees the bitmap
bit, the entry and the flag as left by every earlier probe, including one in the previous cycle,
through forwarding from every insertion in flight. The flags are set and read in one pipeline stage,
and back-to-back probes of one node always see each other.

When a batch finishes, its bitmap clears in one cycle. The SRAMs never need clearing, and no probe
depends on another entry.

The testbench holds the records of each batch, in tile output order, to these consequences of the
rules:

* every duplicate record follows a first-seen record of its node, and no first-seen record follows a
  duplicate of its node,
* a first-seen hop-1 record is always expanded,
* a duplicate hop-1 record is expanded only if it is the first duplicate hop-1 record of its node
  and the node's stored record (its last first-seen record before the first duplicate) is not a
  hop-1 record,
* the collision count is at least the number of first-seen records beyond one per node, and at most
  the number of first-seen records less one for every node that has a duplicate record.

5.5 Response errors
-------------------

A read beat with RRESP other than OKAY or with RLAST = 0 is a response error. Every response error
is counted in RESP_ERRORS. A failed row-pointer read gives the node degree 0, does not fill the
cache, and sets the error flag of the node's batch. A failed neighbor beat marks its prefetch row
with an error, every pick that reads that row is dropped, and the batch's error flag is set. A
dropped pick that ends its node still passes its node end to dedup as a marker. The batch therefore
still finishes and sends its end-of-batch record.

6 Tile
======

6.1 Units
---------

The tile is one hardened partition. Every signal output leaves a register, and every input but the
skid buffers' handshake inputs meets one at the port (section 9.3). Its units are given in Table 13
in data-flow order.

.. list-table:: Table 13. Tile units
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function and sizes
     - Memories
   * - ``ns_work_sched``
     - 4 batch slots (at most 3 ACTIVE, each with a dedup context, and 1 RUNAHEAD). Node sources by
       priority: hop-1 queue, seeds of ACTIVE batches, seeds of the RUNAHEAD batch. Hop-1 queue
       reservation.
     -
   * - ``ns_rowptr_cache``
     - direct mapped, 256 entries, index node[7:0], tag node[31:8]. Valid bits in flops, cleared by
       ``rst_n``, ``cfg_clear`` and the end of BIST. Lookups in order through a 32-entry pending FIFO,
       one lookup per cycle. A miss sets its valid bit when it is resolved, and its tag waits in a
       holding register for the next cycle without a tag read. The fill writes the data word. A miss
       on an index that an older pending lookup still holds, or a hit on an index with an older
       pending miss, is instead sent to memory as a miss to the spare entry (the index with bit 7
       inverted). The spare entry is invalidated and the tags are left alone. Such a lookup waits
       only while a pending lookup also holds the spare entry.
     - ``fakeram_256x64`` data, ``fakeram7_256x32`` tags
   * - ``ns_lane`` x LANES
     - Floyd selection, one pick per cycle, 16 held entries, double-buffered so that one node's picks
       leave while the next node's selection runs. Each pick carries first-of-beat, last-of-beat and
       a leader index. A node's last pick carries its node end, and a node without picks (degree 0
       or a failed row-pointer read) emits one node-end marker instead. The key is advanced when
       the node is accepted, so the first pick can issue in the next cycle.
     -
   * - ``ns_fetch``
     - merges up to 2 lane emissions per cycle. Allocates a prefetch row on each first-of-beat pick
       (128 rows, free bitmap, freed one at a time in any order). A RUNAHEAD batch holds at most 64
       rows. Every item of one node goes to one pick FIFO.
     - ``fakeregfile_128x64`` x 4 (prefetch buffer, row r holds beat r, bank b holds words 2b and
       2b+1)
   * - ``ns_axi_rd``
     - one AR channel (cache misses before neighbor beats), ARLEN 0. A cache miss is held in one
       register, and a new miss is taken in the cycle the held one issues. An 8-entry neighbor-beat
       request queue lets fetch allocate a row and queue its read without waiting for the AR grant.
       A 64-entry in-order tag FIFO steers each R beat to a cache fill or a prefetch row.
     -
   * - ``ns_gather``
     - active pick FIFO (128 entries) and run-ahead pick FIFO (72 entries). Reads up to 2 picks per
       cycle whose rows are valid and in different banks, frees a row after its last pick, passes
       probes, seed tokens and node ends to dedup. A seed token shares its cycle with at most one
       pick, which belongs to another batch.
     -
   * - ``ns_dedup``
     - section 5.4, three contexts. Per context, pending count, frontier counter, record count and
       collision count.
       Emits the end-of-batch record and clears the bitmap when the batch finishes.
     - ``fakeram7_256x34`` x 2 (hash banks)
   * - ``ns_frontier_q`` x 2
     - FIFOs with pointers in flops. Hop-1 queue entries {node, ctx, frontier index, slot}. Hop-2
       queue entries are records.
     - ``fakeregfile_64x64`` x 2
   * - ``ns_rec_out``
     - two records per cycle to the spine, straight from dedup or from the hop-2 queue.
     -
   * - ``ns_mbist``
     - March C- with two data backgrounds on all ten macros at once, pass bit per macro.
     - collar on every macro

The ten SRAM wrappers, each a macro with its BIST collar mux, are instantiated at the tile level. Each
unit reaches its memories through plain memory ports, and ``ns_mbist`` drives the test side of every
collar.

The tile is built with LANES = 3, the value nearest the planned size (Table 4). With three dedup
contexts the throughput model meets its goal of 1.4 samples per cycle per tile at LANES = 3, and a
fourth lane adds little (run R005). The RTL meets the bench goal at LANES = 3 (run R007), as
section 9.1 shows.

6.2 Batch slots and run-ahead
-----------------------------

Two dependent memory round trips separate a seed from its first hop-1 probe. To keep them off the
time a dedup context is held, the tile runs the next batch ahead. The tile has four batch slots and
three dedup contexts. A slot is FREE, RUNAHEAD or ACTIVE (holding context 0, 1 or 2), so up to three
batches are ACTIVE and one more is RUNAHEAD. Seeds of a new batch take a free slot, and
``batch_ready`` is high while a slot is free and no batch is RUNAHEAD. A slot returns to FREE when
its batch's end-of-batch record is made, which can be before that record leaves the tile. A RUNAHEAD batch passes
through the cache, the lanes and fetch like any other, but its picks wait in the run-ahead pick FIFO
and gather does not read them. The batch becomes ACTIVE when a context is free and the hop-1 queue
can reserve its entries (section 6.4). On activation its seed probe tokens, one per seed in seed
order, go to gather ahead of any of its picks, and gather reads its picks only after every seed
token known so far has been sent.

A context is thus held from the batch's first probe to its last hop-2 probe, two round trips shorter
than the whole batch.

6.3 Prefetch rows
-----------------

Rows are allocated per lane on the first pick of each beat, and later picks of the same node in that
beat use the leader's row. A row is freed on its own as soon as gather has read its last pick. Two
lanes never use one row. The RUNAHEAD batch may hold at most 64 of the 128 rows. The argument that
every batch holding a context always gets rows runs as follows.

1. A RUNAHEAD batch expands only its seeds. It makes at most S f1 <= 64 picks and at most 64 row
   allocations. A seed gives either its picks or one marker, so the batch's items fill at most
   S f1 <= 64 of the 72 run-ahead FIFO entries. Neither the cap nor the FIFO stops it, and it never
   holds a lane waiting for fetch.
2. At least 64 rows are therefore always free or held by ACTIVE batches.
3. A row of an ACTIVE batch is freed without any new allocation. Its picks already sit in the active
   pick FIFO, gather reads them in order once their beats have arrived, and dedup never waits on the
   hop-1 queue (section 6.4). Every read is answered, because the memory ports follow AXI and a
   response error still completes the row.
4. Every allocation of an ACTIVE batch therefore succeeds in bounded time. ACTIVE batches finish,
   their contexts and hop-1 reservations return, and the RUNAHEAD batch becomes ACTIVE in turn.

Back-pressure on the sample stream can stall this chain for as long as ``sample_tready`` stays low,
but it cannot close a cycle of waits.

Once a RUNAHEAD batch turns ACTIVE, its entries still in the run-ahead FIFO are read in order, and a
new RUNAHEAD batch queues behind them. Its picks may then find the FIFO full for a while, which
delays but never blocks, since the older entries all belong to ACTIVE batches.

6.4 Hop-1 queue reservation
---------------------------

Dedup writes every expanded hop-1 node to the 64-entry hop-1 queue, and the work scheduler returns
those nodes to the lanes. The loop from the queue through the cache, lanes, fetch and gather back to
dedup is a cycle of bounded buffers, so dedup must never wait for room in the queue. A batch expands
at most one node per hop-1 probe, at most S f1 nodes. A RUNAHEAD batch becomes ACTIVE only when

::

   avail = 64 - sum over the three contexts c, if ACTIVE, of (S f1 - popped[c])
   avail >= S f1

where popped[c] counts the entries that the scheduler has taken for context c. The entries in the
queue never exceed the sum of the reservations, which is at most 64. A write always finds room, and
the loop cannot deadlock. The reservation uses the configured S even for a batch closed early by
TLAST. With the bench fanouts (S f1 = 40), a batch activates only once the ACTIVE batches together
still owe at most 24 entries, so a second batch waits until the first has popped 16.

6.5 Record output
-----------------

Dedup produces the records of each batch in an order that meets section 4.3. A seed record leaves
dedup when the seed's token passes, and none of the seed's picks may enter dedup before that token.
A hop-1 record and the hop-1 queue write of its node happen in the same cycle, and the node's hop-2
picks reach dedup only after that. The end-of-batch record is made only when the batch is closed,
all its seed tokens have passed, its pending count (seed tokens plus expanded hop-1 results, less
node ends) is zero and nothing of the batch is in flight. Every expanded node gives exactly one node
end, on its last pick or, for a node without picks, on a marker. Since every item of a node travels
in one pick FIFO and a node end passes no older item in the dedup window (section 5.4), no node end
overtakes an item of its own node.

``ns_rec_out`` keeps that order per context. A record from dedup goes straight to the spine only if
its context has no record waiting in the hop-2 queue. Otherwise it is written behind them, and the
queue head leaves first. Slot 0 of the record port precedes slot 1. When the queue cannot take two
more records, dedup stalls.

6.6 Memories
------------

Every macro has its pins on one of its long sides. Table 14 lists the ten macros of a tile with their
index, which also numbers their BIST pass bits.

.. table:: Table 14. Tile macros

   =====  ========================  ==================  ==============  ===========
   Index  Use                       Macro               Size (um)       Power (mW)
   =====  ========================  ==================  ==============  ===========
   0      row-pointer data          fakeram_256x64      16.72 x 42.0    3.0
   1      row-pointer tags          fakeram7_256x32     8.36 x 42.0     3.0
   2      dedup bank 0              fakeram7_256x34     8.93 x 42.0     3.0
   3      dedup bank 1              fakeram7_256x34     8.93 x 42.0     3.0
   4-7    prefetch banks 0 to 3     fakeregfile_128x64  8.36 x 33.6     1.5 each
   8      hop-1 queue               fakeregfile_64x64   8.36 x 28.0     1.5
   9      hop-2 queue               fakeregfile_64x64   8.36 x 28.0     1.5
   =====  ========================  ==================  ==============  ===========

Every piece of state that lives in an SRAM is qualified by flops (cache valid bits, dedup bitmaps,
queue pointers), which ``rst_n``, the end of BIST and, for the cache, a configuration change clear.

The row-pointer cache serves one lookup per cycle only because its data macro keeps its read output
while it is idle and while it is written. The word of the oldest pending lookup waits in the macro
output until the output register takes it, and the next lookup is read in that same cycle. The
macro models behave so, and any macro that replaces them must do the same.

7 Spine
=======

7.1 Units
---------

The spine is ordinary logic at the top level. It contains:

* the seed dealer, which assembles batches, numbers them, sends close markers and deals batches
  round robin to tiles with ``batch_ready`` high,
* the record packer, which takes up to 8 tile record slots per cycle into a 16-record staging buffer
  and back-pressures a tile whose records it cannot take,
* an edge register on every top-level port, with a two-entry skid buffer on the seed, sample and
  read address channels,
* the APB register file in ``pclk``,
* the crossings, BIST start and result collection (40 pass bits and a cycle count),
* the reset synchronizers and the reset pipeline, and the response-error and batch counters.

The dealer loads its output register only when the register is empty, so it sends at most one seed
or close marker every other cycle. A tile needs about one seed per dozen cycles, and the rule keeps
the tiles' ``seed_ready`` out of the load path. A tile that has just taken a seed or close marker is
left out of the choice of a new batch for 8 cycles, because the dealer sees ``batch_ready`` through
its own registers.

The read data channel of each memory port passes one plain register, without a skid buffer. The tiles
never lower ``memN_rready`` after reset, so no beat can be caught in flight, and the spine holds
``memN_rready`` low until the tiles have left reset.

A sample beat leaves when 8 records are staged, when an end-of-batch record is among the first 8
staged, or after 16 cycles without a new record while a partial beat is staged. Null records pad the
end of a partial beat.

7.2 Crossings
-------------

No crossing carries a multi-bit value without a synchronized control that qualifies it. Table 15
lists them.

.. table:: Table 15. Clock-domain crossings

   ====================  =============  ===================================================
   Crossing              Direction      Method
   ====================  =============  ===================================================
   request               pclk to clk    level, two-flop synchronizer
   staging data          pclk to clk    held stable by the request, copied under it
   acknowledge           clk to pclk    level, two-flop synchronizer
   read request          pclk to clk    level, two-flop synchronizer, address held
   read acknowledge      clk to pclk    level, two-flop synchronizer
   read data             clk to pclk    32-bit holding register, stable while acknowledged
   core-reset flag       clk to pclk    level, two-flop synchronizer
   ====================  =============  ===================================================

8 Test
======

8.1 Memory BIST
---------------

BIST is started over APB (section 3.2), runs in all four tiles at once at 900 MHz and reports a pass
bit per SRAM instance and a cycle count. Each tile's ``ns_mbist`` runs March C- on its ten macros in
parallel, one operation per cycle per macro:

::

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

The test runs twice, once with a solid background (all 0, then all 1) and once with a checkerboard
that alternates between neighboring bits and between even and odd addresses. The smaller macros
finish each element early and wait for the 256-word ones. The length follows from the deepest macro:

::

   operations per word      1 + 2 + 2 + 2 + 2 + 1   = 10
   one background           10 x 256                = 2,560 cycles
   two backgrounds          2 x 10 x 256            = 5,120 cycles
   pipeline                 start and done registers, test register, read,
                            compare and a 3-cycle drain, about 10 cycles
   total                    about 5,130 cycles (estimate)

The estimate is a tenth of the 50,000-cycle limit, and the testbench's bist run reads BIST_CYCLES =
5,129. At the end each tile clears the flops that qualify its SRAM contents. The collar mux sits on
the same SRAM pins as the functional path, and both keep 55 ps of setup slack at SS.

BIST_CYCLES is a 16-bit count. If any tile has not reported done after 65,535 cycles, the run ends
there so that the request cannot hang. BIST_CYCLES then reads 65,535, and the pass bits of every tile
that did not finish read 0.

The BIST instance number is 10 x tile + macro index (Table 14). Tile 2's dedup bank 1, for example,
is instance 23. The bist_fault run injects a stuck bit into chosen instances and checks that their
pass bits fall and no others.

8.2 Scan
--------

Scan uses muxed-D flops (ASAP7 SDFH), whose QN output inverts the data between neighboring flops of a
chain. Each chain runs on one clock, ``clk`` or ``pclk``, at 100 MHz in ``shift``, and no lockup latch
is needed. Clock gates take ``scan_en`` on their SE pin, and while ``scan_en`` is high every memory
collar holds its chip enables low.

A chain holds at most 700 flops, so a domain needs ceil(flops / 700) chains. Table 16 derives the
chain plan from the measured flop counts and leaves room for growth. The spine's ``clk`` count is
bounded by the register count of the whole spine in run R002.

.. table:: Table 16. Scan chains

   ==================  ==========================  ===========  ============  ===================
   Domain              Flops                       Flops / 700  Chains        Port index
   ==================  ==========================  ===========  ============  ===================
   tile t, ``clk``     about 16,400 (last          23.4         28 per tile   28 t + c for chain
                       synthesis)                                             c (0 to 111)
   spine ``clk``       at most 5,235 (run R002)    7.5          8             112 to 119
   spine ``pclk``      about 170                   0.2          1             120
   ==================  ==========================  ===========  ============  ===================

The top has 4 x 28 + 8 + 1 = 121 chains, so its ``scan_in`` and ``scan_out`` are 121 bits wide, and
each tile's are 28 bits wide. The 28 tile chains hold up to 19,600 flops and the 8 spine ``clk``
chains up to 5,600.

The tile's chains are stitched once in the partition and are identical in all four instances by
construction. The chain counts are the package parameters TILE_CHAINS, CLK_CHAINS and PCLK_CHAINS. If
a later synthesis outgrows a domain's room, chains are added, in equal numbers in every tile, and the
scan ports widen to match.

9 Budgets
=========

9.1 Throughput
--------------

The target is 5 sampled neighbors per cycle for the block, 1.25 per tile. The bench workload runs on a
graph of 65,536 nodes whose out-degrees follow a power law with exponent 2.0 between 4 and 2,048 (mean
about 24.6) and whose neighbor ids are uniform. Degree n is min(2048, floor(2^43 / (2^41 - 511 u)))
where u is the result of applying xs to 0x2545F491 n + 1 times. Neighbor id e is
xs(xs(xs(e + 0x9E3779B9)))[15:0]. The row pointers lie at 0x10_0000_0000 and the neighbor array at
0x20_0000_0000. The bench memory answers 40 cycles after the AR handshake, then one beat per cycle.
The fanouts are 10 and 5, which gives S = 4.

From the graph, a bench batch averages about 29.5 hop-1 and 141.7 hop-2 samples (171 in all), 33.5
row-pointer reads and 72 neighbor beats, before dedup and cache hits. Every bench node has a degree
of at least 4, so every node end rides on a pick and no marker is sent. Table 17 gives the capacity
of each tile resource against that demand. Its figures are derived from the graph and the design,
not measured.

.. list-table:: Table 17. Throughput budget per tile (bench workload)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Resource
     - Capacity per cycle
     - Demand per sample
     - Samples per cycle
   * - memory read beats
     - 1
     - 0.62 (row pointers and neighbor beats)
     - 1.6
   * - dedup probes
     - 2, in different banks
     - 1.02 (seeds included)
     - about 1.6 after bank conflicts (estimate)
   * - lane picks
     - LANES = 3
     - 1
     - 3.0
   * - fetch merge
     - 2 emissions
     - 1
     - 2.0
   * - records to the spine
     - 2
     - 1.03 (seed and end-of-batch records included)
     - 1.9
   * - batch latency (Little's law)
     - 3 contexts of 171 samples
     - context held about 245 cycles with run-ahead (model, two contexts)
     - about 2.1 (estimate)

Without run-ahead a context would be held for four dependent round trips of about 44 cycles each
plus the batch's read beats, 280 to 320 cycles, which gives only 1.1 to 1.2 samples per cycle per
tile. With two contexts and run-ahead a context is still held about 245 cycles, which caps a tile
near 1.4.

The cycle-level model of the tile includes every pipeline stage, the round trips, bank conflicts and
the hop-1 reservation, and must show at least 1.4 samples per cycle per tile. At the first sizes it
gave 0.96. With the node end carried on the last pick, the queue sizes of Table 13, three dedup
contexts and four batch slots it gives 1.44 to 1.47 samples per cycle per tile at LANES = 3 (run
R005), from this command:

::

   model/throughput.py --contexts 3 --hop1-queue 64 --end-on-pick --cache-pending 32
                       --active-fifo 128 --beat-queue 8

The testbench's workload run measures the sustained rate of the whole block on the RTL
(bench_samples_per_kcycle, goal at least 5,000) and records the activity used for power analysis. On
commit 69432c3 with LANES = 3 it reads 5,493 samples per 1,000 cycles in Verilator, about 1.37 per
tile, and 5,368 to 5,479 over seeds 2 to 6 (run R007). The four-state simulator then read 5,323,
because the bench's processes shared one random stream and it runs them in another order. Since
release 1.1 every process of the bench draws from its own stream, and the workload reads 5,390,
5,356 and 5,404 samples per 1,000 cycles at seeds 1 to 3 in both simulators (run R015). The RTL
therefore meets the 5,000 goal.

The model figure of 1.44 to 1.47 remains the estimate made before the RTL. The model does not
include the RTL details of the row-pointer cache, the lanes, the dedup window and gather given in
sections 5.4 and 6.1.

9.2 Timing at SS
----------------

Timing is closed at the SS corner (0.63 V, 100 C) with the derates in Table 18.

.. table:: Table 18. Timing terms

   ======================================  =================================================
   Term                                    Value
   ======================================  =================================================
   ``clk`` period                          1,111 ps
   Setup uncertainty                       33 ps
   Hold uncertainty                        8 ps
   On-chip variation                       5% (late 1.05, early 0.95) on cells and nets
   SRAM views (typical only)               10% (late 1.10, early 0.90)
   SRAM access                             218 ps, 240 ps derated
   SRAM setup and hold                     50 ps each, 55 ps derated
   Scan flop clock to QN, setup (SS)       about 90 ps and 35 ps (estimates)
   ======================================  =================================================

Every path to or from an SRAM pin keeps 55 ps of setup slack in ``func`` with BIST and scan logic in
place. A path that starts at an SRAM output has 1,111 - 33 - 240 - 35 - 55 = 748 ps for logic and
wire at late derate, about 710 ps before derate. A path into an SRAM pin has
1,111 - 33 - 90 - 55 - 55 = 878 ps, about 835 ps before derate, which the collar mux shares with the
functional logic. The dedup probe compares the read entry with the probe's node and selects any
insertion in flight within the 748 ps that follow the read.

These budgets take the SRAM and its registers as clocked together. Their clock paths part at a leaf
driver at most one stage apart (section 11.3), so the derates cost a few ps there. A path whose
registers sit under other branches loses about a tenth of the tile's tree depth beyond the common
point, 26 to 35 ps, and the late derate adds 4.5 ps to the clock-to-QN. The SRAM pin slack check
measures the full sum flat.

Since the SRAM views are typical only, every figure that depends on them is an estimate until a
characterized view exists.

9.3 Tile port budgets
---------------------

The tile spends at most 30% of the period on the path between a port and its first register:

::

   tile share     0.30 x 1,111 ps = 333 ps
   spine share    0.70 x 1,111 ps = 778 ps   (input and output delay of the tile)
   tile path      333 - 33 uncertainty = 300 ps

An input's wire, buffers, logic and register setup, and an output's clock-to-QN, buffers and wire,
must each fit in 300 ps inside the tile. The spine's 778 ps hold the launching register's clock-to-QN,
the wires along the spine, the capturing register's setup and the derated difference of the two clock
paths beyond their common point (about a tenth of T, 45 ps at T = 450 ps). Flat timing checks the sum.
The minimum input and output delay is 0 ps, so hold at the tile ports is checked against the spine's
shortest path in flat timing.

Every output is driven from a register, and most inputs meet one at the port. The handshake inputs
of the skid buffers are the exception, because a skid decides its next occupancy in the cycle the
handshake arrives. Table 18a gives the logic between each port group and its first register in the
RTL.

.. list-table:: Table 18a. Tile ports and their first register
   :header-rows: 1
   :widths: 30 30 40

   * - Ports
     - First register
     - Logic between port and register
   * - ``rst_n``
     - ``core_rst_n``
     - none
   * - ``cfg_*``, ``bist_start``
     - one ``_q`` register per bit
     - the synchronous reset's gate
   * - ``seed_node``, ``seed_batch``, ``seed_last``, ``seed_close``
     - the seed skid's two data entries, stored inverted
     - an inverter and the entry select
   * - ``seed_valid``
     - the seed skid's ready and valid flags, ``batch_ready_q``
     - the skid's occupancy logic, a few gates
   * - ``rec_ready``, ``mem_arready``
     - the record and AR skids' flags and data entries (129 and 48 bits)
     - the skid's occupancy logic, and the load enable of its data entries, which synthesis makes
       a clock gate's enable
   * - ``mem_rvalid``
     - ``r_valid_q``
     - an AND with ``mem_rready``'s register
   * - ``mem_rdata``, ``mem_rresp``, ``mem_rlast``
     - the R beat register (data stored inverted)
     - an inverter on the data, the reset's gate
   * - ``scan_in``
     - the first flop of each chain
     - none
   * - ``scan_en``
     - none
     - drives the scan enable of every flop and clock gate and holds the SRAM enables low in the
       collars. It is held constant in every mode (0 in ``func`` and ``bist``, 1 in ``shift``),
       so it takes no part in the budget.
   * - ``scan_mode``
     - none
     - no load in the tile
   * - ``seed_ready``, ``batch_ready``, ``idle``, ``resp_error``, ``bist_busy``, ``bist_done``,
       ``bist_pass``, ``mem_rready``, ``mem_arvalid``
     - driven by a register
     - none
   * - ``rec_valid``
     - driven by the record skid's valid flag
     - bit 1 through one AND gate with a data entry
   * - ``rec_data``, ``mem_araddr``, ``mem_arlen``
     - driven by the skids' data entries, on the flops' inverting outputs
     - none
   * - ``scan_out``
     - driven by the last flop of each chain
     - none

In run R013 ``seed_valid`` into the seed skid's ready flag was the tile's worst setup path at SS
(+31.5 ps), and ``mem_arready`` into the AR skid's valid flag the worst at TT and FF. No closure run
brought ``mem_arready`` within 10 ps of its budget, so the handshake inputs were left unregistered.

9.4 Top port budgets
--------------------

The top-level ports take the external delays set in the requirements. Every top port is registered in
the spine at its edge, and Table 19 derives the time left inside the block.

.. table:: Table 19. Top port budgets

   =============================  ========  ===========  ===========  =============================
   Interface                      Edge      Clock        External     Internal (period - ext - 33)
   =============================  ========  ===========  ===========  =============================
   ``memN_*`` (N = 0 to 3)        south     ``clk``      555 ps       523 ps
   ``seed_*``                     west      ``clk``      500 ps       578 ps
   ``sample_*``                   notch     ``clk``      390 ps       688 ps
   ``apb_*``                      west      ``pclk``     4.5 ns       5,467 ps
   ``scan_*`` (``shift``)         west      both         4.5 ns       5,467 ps
   ``scan_*`` (other modes)       west      ``clk``      222 ps       856 ps
   =============================  ========  ===========  ===========  =============================

Outside shift the scan pins carry no function, but the chains' end flops are still timed, so the
``clk`` chains' pins take a fifth of the period there. They lie on the west edge above the north
tiles, up to 400 um from the tiles' scan ports at the spine.

For outputs the internal figure also holds the clock latency of the edge register, which the top
tree matches to the tile's insertion delay (section 11), and for ``seed_tready``, ``sample_tvalid``,
``memN_arvalid`` and ``memN_rready`` one AND gate. With a latency of about 200 ps (estimate) the
memory port outputs keep about 320 ps for clock-to-QN, the gate and the wire to the pin. Ports take a
BUFx4 driver and a 5 fF load.

9.5 Registers and their polarity
--------------------------------

The kit's flip-flops, and their scan twins, have only an inverted output (QN). The equivalence
checks compare each register's stored value with the RTL's, register by register, so synthesis
keeps every register at the RTL's polarity, and an inverter behind QN restores the true value where a
reader needs it. Release 1.1's tile holds 5,126 such inverters, one for almost every third register
(run R016). Synthesis may not store a complement on its own, because the checks could not pair that
register with the RTL's.

From release 1.2 the RTL itself stores the complement where its readers take it, so that QN drives
them directly. Each group was kept only if the synthesized tile came out smaller with it, and each
was checked again by leaving it out alone. Table 16a lists the groups. A register that stores a
complement is named for what it stores, with an ``_n`` suffix or, for the dedup bitmap, as vacant
bits that reset to all ones. Tile ports keep their true polarity. Both equivalence checks pair every
register as before, since the RTL is the reference.

.. table:: Table 16a. Registers that store a complement

   ================================  ======  ==============================================
   Group                             Flops   Synthesized cells saved (left out alone)
   ================================  ======  ==============================================
   skid buffers (seed, AR, records)  442     1,027
   dedup hop-1 flags                 512     781
   dedup bitmap (vacant bits)        1,536   445
   frontier queue heads              318     418
   memory R beat register            256     309
   dedup stage 2                     106     301
   dedup window items                252     145
   record output holding register    61      117
   gather node and probe item        118     60
   lane node base and parent         123     40
   ================================  ======  ==============================================

Synthesis runs at high effort, which builds the tile at medium effort as well and keeps the better
netlist. With both changes the tile synthesizes to 53,704 cells, against 57,857 in release 1.1, and
2,860 inverters remain behind QN. The rest of the 52,000-cell target is not met: the tile's 16,569
registers and 2,259 clock gates are fixed by the RTL's storage, and the largest remaining group, the
bitmap's 1,536 bits, maps to an AO32 and an inverter each in every coding that was tried.

9.6 Clock gates
---------------

Synthesis turns the enable of a register group into a clock gate. Left to cost and drive, it gave
each gate at most 6 registers, so the tile held 2,259 gates (R017). Each gate's clock pin toggles on
every cycle, and the tree has to reach all of them: in R017 the clock network, gates and tree, took
8.1 mW of the tile's 19.8 mW outside the SRAMs. A gate now takes up to 32 registers of one enable.
The tree builder puts a subtree below a gate that drives more than its own drive allows, as it does
below the root. With gates of up to 32 registers the tile synthesizes to 631 gates and 52,662 cells,
and in a trial layout (its power measured by the sign-off power check alone) the clock network took
5.1 mW. The registers' stored values, names and polarity do not change; only the number of gates
behind one enable does, and the equivalence checks prove the gated netlist against the RTL as
before. Gates of up to 16 gave more cells (54,442), and of up to 64 more as well (53,367), so 32 is
kept.

9.7 The 1 GHz grade
-------------------

Release 1.3 adds a speed grade with ``clk`` at 1,000 ps at SS in ``func`` and ``bist``, in the same
die and with the same pins. Each level is laid out once, against the 1 GHz constraints, and the
configurations of both grades sign off the same databases. The constraints of the two grades differ
only in the ``clk`` period, and scan shift runs at 100 MHz in both. The top's port delays are the
neighbouring blocks' own, so they keep their values in ps (memory ports 555 ps, seed stream 500 ps,
sample stream 390 ps, APB and test pins 4,500 ps). The tile's ports keep their 30% share.

Table 18b gives the timing terms of both grades. The uncertainty, derates and SRAM terms of Table 18
do not change. An SRAM is clocked ahead of its input registers to give its input pins hold at FF
(section 11.3), so each input budget loses that SRAM's clock lead. The lead is set from hold first and
does not shrink with the period; at release 1.2's worst input pin it was about 66 ps.

.. table:: Table 18b. Timing budgets of the two grades

   =========================================  ==============  ==============
   Term                                       900 MHz         1 GHz
   =========================================  ==============  ==============
   ``clk`` period                             1,111 ps        1,000 ps
   after an SRAM output, late derate          748 ps          637 ps
   into an SRAM pin, before the clock lead    873 ps          762 ps
   into an SRAM pin, 66 ps lead               807 ps          696 ps
   tile share of a port path                  333 ps          300 ps
   spine share (tile input and output delay)  778 ps          700 ps
   =========================================  ==============  ==============

The SRAM input terms count the launching flop's clock-to-QN at late derate (94.5 ps), the SRAM's
derated setup and the 55 ps of SRAM pin slack.

**Measurement.** Release 1.2's routed layouts were timed with the 1 GHz constraints first, at both
levels and flat (run R019, section 2 of its record). The failing paths were sorted by cause, and
that table decides what changes. A trial layout of the unchanged RTL against the 1 GHz constraints
(run R020) then closed setup at the tile to within 6 ps and met the SRAM pin slack by 51 ps, so
release 1.3 changes no RTL and no pipeline stage.

**Pipeline and throughput.** With no RTL change, the dedup probe's result stays due three cycles
after issue, which the RTL assertion of section 5.4 checks, and the workload keeps release 1.2's
samples per 1,000 cycles at every seed. Samples per second therefore rise with the clock, by 11.1%.

**Threshold voltage.** Synthesis maps to LVT and RVT, as at 900 MHz. The layout's repairs may swap
cells on failing paths to SLVT. The specification's bar is 25% of the cells at each level and over
the die; the plan keeps SLVT under 10% at each level, because SLVT leaks most and the power outside
the SRAMs may rise only 18% over release 1.2's (section 9.1's workload at TT).

**Clock.** The clock plan of section 11 stays. The tile pins take ``clk`` from the top of the
spine's tree, and the spine's registers are balanced to the tiles' mean arrival. The SRAM clock
leads are set from hold at FF as before. The top's mean arrival at SS must stay at or below
release 1.2's 413.8 ps, and port skew at or below 12.4 ps in the tile and 14.8 ps at the top.
The tiles' registers are aligned with the spine's mean by the delay buffers at each tile's clock
pin. Whole buffers of about 31 ps left the south tiles' registers 18 to 23 ps after the spine's mean
in the first 1 GHz layouts (R024), which the top's port budgets, counted from the flat mean, paid
for on the memory read-data paths; each delay buffer therefore takes the size that brings the
registers nearest the mean, or is left out.

**Outline.** The tile outline is derived again by section 10.4 from the 1 GHz synthesis. It must
fit the fixed die of 468.72 x 334.8 um: two tiles stand under the notch, so the tile keeps the
119.88 um height, and a spine of at least 28 um leaves it at most 218.16 um of width. That bounds
the synthesized cell area (flops at their scan twins' size) at about 10,600 um2. Two SRAMs stacked
in one column now stand one row step (2.16 um) further apart than the row grid leaves them, to give
the wires that cross the prefetch column room between the banks (run R021).

10 Floorplan
============

10.1 First estimate
-------------------

Each macro has all its pins on one long side (42, 33.6 or 28 um, on M4). The pin sides of a tile's
ten macros total 358 um, more than a tile edge can take, so the macros stand in columns, unrotated,
with their pin sides facing a logic channel. The tile outline follows from that arrangement and the
cell area at 54% utilization. The first estimate, made before any synthesis, runs as follows:

::

   SRAM area per tile      3,395 um2 (Table 14)
   cell area per tile      about 3,000 um2 for 26,000 cells (estimate)
   tile area at 54%        (3,395 + 3,000) / 0.54 = 11,840, about 12,000 um2
   tile height h           5 macro columns of two, tallest 42 + 33.6 = 75.6 um
                           plus halos, about 82 um
   tile width              12,000 / 82, about 146 um
   east column under the notch
                           strip + 2 h + 10 <= 0.8 H
                           22 + 164 + 10 = 196 um, so H >= 245 um
   die width W             1.4 H, about 340 um
   spine width             340 - 2 x 146 - edge clearance, about 38 um
   notch                   W / 4 x H / 5, about 86 x 49 um

The south strip (about 22 um, estimate) holds the memory port registers. The die comes to about
80,000 um2 in this estimate. The outlines are set by the same steps from the measured tile. The
first placement (runs R003 and R004), from the LANES = 4 synthesis, used a tile of 210.82 x 120.96
um and a die of 475.2 x 334.8 um with a 118.8 x 66.96 um notch.

10.2 Tile
---------

The ten macros form five columns of two. The four 42 um macros each head a column over a 33.6 um
prefetch bank, and the two queues fill the fifth. Columns stand in R0 and MY pairs so that two pin
sides face one logic channel, and the fifth column faces the channel next to the tile's spine-facing
edge. Every tile signal pin lies on that edge, 691 pins over its height on the horizontal layers,
with the memory port group at its south end. Tiles route M1 to M6 and keep their supply grid at or
below M6.

10.3 Die and pins
-----------------

The die is the 1.4:1 rectangle W x H with its north-east corner (W/4 by H/5) cut out for the
feature-gather engine, drawn as a polygon. Table 20 places the main regions.

.. table:: Table 20. Die regions

   =====================  ==========================================================================
   Region                 Placement
   =====================  ==========================================================================
   south strip            whole width along the south edge, memory port registers of all tiles
   west column            ``u_tile0`` (south) and ``u_tile1`` (north), R0, at most 10 um apart
   east column            ``u_tile2`` and ``u_tile3``, mirrored about the spine (MY), below the notch
   spine                  full-height strip between the columns, carrying the north tiles' buses
                          down to the south strip
   APB and seed input     top of the west column
   sample packer          between the spine and the notch
   =====================  ==========================================================================

The 1,244 memory port pins (4 x 311) spread along the whole south edge on the vertical layers, an
average pitch of about 0.39 um. The 515 sample stream pins lie on the notch's west wall, alternating
between M4 and M6, each layer's pins 0.192 um apart, so they take 258 x 0.192 = 49.5 um of the wall,
which must hold them and 72 nm beyond them within H/5. The notch floor lies only a tile gap above tile 3, and the top has no
horizontal layer over a tile (M7 runs north-south), so pins on the floor could reach the packer only
through that gap (run R011). For the same reason the seed stream, APB, test pins, ``pclk`` and both
resets lie on the west edge above the north tiles, and ``clk`` enters on the south edge at the
spine. The top routes signals up to M7, and M8 and M9 carry its supply.

The floorplan draws the notch as an obstruction on every layer, which the router treats as wide
metal of another net, 72 nm away from any wire. The sample pins end on the wall, so in their band
(the pins' extent and 72 nm beyond it) the obstruction on M4 and M6 starts 72 nm east of the wall.
The notch there holds only the feature-gather engine's wires that land on these pins. Everywhere
else, and on every other layer, the block keeps its metal 72 nm from the wall. Release 1.1 reached
the same shapes by an ECO of the routed top (run R015); from release 1.2 the floorplan places them.

10.4 Die outline
----------------

The outlines are derived by the floorplan scripts from the synthesized tile, in this order:

1. The tile's cell area is summed from the synthesized netlist, each flop at the size of its scan
   twin.
2. The five SRAM columns and their channels fix the width of the macro region and the least core
   height. Two macros stacked in one column stand one 2.16 um row step further apart than the row
   grid leaves them, and the gap counts as blocked.
3. The core area is the cell area at 54% utilization plus the area that the columns and their
   halos block. Utilization here is the synthesized cell area, flops at their scan twins' size,
   over the core less the blocked area, taken at the floorplan. The placed figure, after the tree
   and repair, is reported beside it and may stand a few points higher. Of the heights on a
   1.08 um step (four rows) that hold the columns, those that give the smallest die (next step)
   are kept, and of them the one that leaves the widest spine is taken; the width follows from
   the area.
4. The die height H is the larger of two bounds: the east column (south strip, two tiles and the
   gap between them) must fit under the notch, in four fifths of H less the 2.16 um core margin
   that stays clear under the notch floor, and the width W = 1.4 H must hold two tiles and a spine of at
   least 28 um. H is rounded up to the 10.8 um step, and W is exactly 1.4 H, so the ratio holds
   exactly. The notch floor (4H/5) then stays on the 2.16 um grid and the notch wall (3W/4) on the
   0.054 um site grid.
5. The notch is W/4 by H/5. Tiles stand on multiples of 8.64 um with at least 1.08 um between
   them in a column, so the channel is at most 9.72 um, under the 10 um of the floorplan rules.
6. The south strip is sized from the memory port registers at half utilization, at least 12.96 um.

Pins, SRAM places and the supply grid are placed from the outline by query, so a new tile area
moves all of them without any edited coordinate.

Table 20a gives the outline of each release. Release 1.1 used the tile of run R010 (LANES = 3).
Release 1.2's figures are those of its release run R018; the die is set by the height bound, so the
narrower tile widens the spine (43.63 um) rather than shrinking the die further. The 1 GHz grade's
synthesis gives 0.4% more cell area, and with the gap between stacked macros the tile grows by
1.296 um in width; the die does not change and the spine narrows to 41.04 um.

.. table:: Table 20a. Outlines

   ========================  ========================  ========================  ========================
   Quantity                  Release 1.1 (R015)        Release 1.2 (R018)        1 GHz layout (R024)
   ========================  ========================  ========================  ========================
   tile cells (synthesized)  57,857                    52,662 (bar 52,000)       53,952
   tile cell area            10,748 um2 (scan twins)   10,126 um2 (scan twins)   10,169 um2 (scan twins)
   tile outline              214.704 x 123.12 um       210.384 x 119.88 um       211.68 x 119.88 um
   spine                     --                        43.63 um                  41.04 um
   die                       483.84 x 345.6 um         468.72 x 334.8 um         468.72 x 334.8 um
   notch                     120.96 x 69.12 um         117.18 x 66.96 um         117.18 x 66.96 um
   ========================  ========================  ========================  ========================

11 Clocking
===========

11.1 Register paths between the levels
--------------------------------------

Registers at the two levels meet only at the tile ports and at the top's pins. Table 22 lists the
register paths that cross a tile edge or a top pin. Every other path starts and ends inside one
level: a tile's lanes, dedup, fetch and SRAMs, and the spine's dealer state, packer staging, counters
and APB file.

.. table:: Table 22. Register paths that cross a level

   ========================  ==================================  ==================================
   Path                      Launch                              Capture
   ========================  ==================================  ==================================
   seed deal                 dealer output register (spine)      tile seed input registers
   seed ready                tile slot state                     dealer
   records                   tile record output registers        packer slot registers (spine)
   record ready              packer                              tile record output
   memory read address       tile AR register                    spine skid buffer, south strip
   memory read data          spine R register, south strip       tile R input registers
   configuration             spine configuration registers       tile configuration registers
   BIST start and results    spine BIST control                  tile BIST controller, and back
   top pins                  outside, or spine edge registers    spine edge registers, or outside
   scan chains (``shift``)   spine chain ends, tile chain ends   tile chain starts, spine chain ends
   ========================  ==================================  ==================================

11.2 Arrival plan
-----------------

The sign-off command counts every port budget from the mean clock arrival at a level's registers and
holds each register on a port path within 30 ps of that mean. At the top four fifths of the ``clk``
registers lie in the tiles, so the mean is the tiles' register arrival, here called T, and the
spine's edge registers and every spine register of Table 22 must be clocked at T.

Release 1.1 met that rule late (run R016, flat, at SS). The tile clock pin saw ``clk`` about 200 ps
after the top's pin, two BUFx4 delay cells added 72 ps, and the tile's own tree about 360 ps, so the
tiles' registers sat at 633 ps on average. The spine's tree was built 13 and 14 cells deep to match
them, and its registers' mean, which the sign-off command reports for the top, was 622 ps. Each of the 5% early and late derates acts on
the part of two clock paths that they do not share, so this depth also cost hold margin on every
path between the levels and between distant registers inside them.

Release 1.2 keeps the rule and shortens both terms of T:

* **Tile pins.** The tile clock pins take ``clk`` from the top of the spine's tree, with no delay
  cells. The spine's own registers are balanced to the tiles by the tree builder, which reads the
  tiles' insertion delay from their timing views.
* **Tile tree.** The tile's tree is built from fewer and stronger levels: clock buffers of the
  fast Vt class, clusters sized by the slew limit rather than by the default fanout, and clock gates
  placed as sinks of the same tree. Its depth is chosen from the measured tree of release 1.1 (run
  R016).
* **Spine registers.** Registers of the spine that take part in no path of Table 22 talk to those
  that do, so they are balanced to T as well. Skewing them would save little wire and cost hold
  buffers.

The spine's mean arrival at SS, as the top's sign-off run reports it, must come at least 25% below
622 ps, at most 466 ps. Since the spine's registers are balanced to T, T itself must stay within
that bar and the 30 ps window, and the tiles' registers, measured flat, must come at least 25% below
633 ps. The largest distance of a port register from the mean must be no larger than in release 1.1
at either level. Both are goals of the sign-off
configurations, measured on the final layout with extracted parasitics.

11.3 Hold at the ports and at the SRAMs
---------------------------------------

The tile's input budgets start at the mean arrival with a minimum delay of 0 ps, so an input
register needs, beside its library hold time, the 8 ps of hold uncertainty and the late derate on its
own clock path (5% of its arrival beyond the common point, about 8 ps at FF) from its own input
wire. An input register beside its pin has a few ps of wire, so it is clocked 15 to 25 ps before the
tile's mean, inside the 30 ps window, and output port registers at the mean. The spine's registers of
Table 22 follow the same rule at the top. Scan chains enter and leave the tile at ports too, in
``shift`` only, where the period is 10 ns; their end flops keep to the same window.

The SRAMs' clock pins come off the tree before it is built and are hung on it after, each on a
driver of its own beside the nearest leaf (section 10.2). Their views are typical only, so their
55 ps of hold, with 8 ps of uncertainty, holds at every corner, while the launching registers'
clock-to-QN at FF is about half of SS's. The SRAM clock joins the tree at the depth that gives its
input pins hold at FF with the fewest buffers, and the advance is charged to the 878 ps input budget
of section 9.2. The read data need no buffer: the SRAM's access time alone, early-derated, covers
the capturing registers' hold.

11.4 Other trees
----------------

``pclk`` drives a small tree at the west edge for the APB block and the ``pclk`` halves of the
crossings. In ``shift`` both trees carry their 100 MHz shift clocks. ``scan_en`` gets its own buffer
tree with at most 64 loads a driver. Clock slew is held to the trees' limit of 55 ps on the final layout at every
pin of both trees, in every corner and mode, and the trees are built to meet it at SS.

12 Power
========

The SRAMs dissipate 3 mW per 256-word instance and 1.5 mW per smaller one (estimates on abstract
models), 21 mW per tile and 84 mW for the block. The static IR drop limit of 3% per rail is split
between the levels, whose drops add. The top's grid (M8 and M9, down to the tile pins) takes 2%, and
the tile's grid (up to M6) takes 1%. At the SS supply of 0.63 V these are 12.6 mV and 6.3 mV. The
activity for the power analysis comes from the testbench's workload run.

Table 21 gives the supply grids. The sign-off command adds the locked SRAM estimates to the SRAM
models' own Liberty power, so a tile draws 82.2 mW on the workload, 61.1 mW of it in the SRAMs
(run R012), about three times the plan's 21 mW. The grids are sized for that figure.

.. table:: Table 21. Supply grids

   =====  =====================================  ===========================================
   Level  Straps                                 Connections
   =====  =====================================  ===========================================
   tile   M1 and M2 rails; M5 0.216 um every     SRAM M4 bars to M5; M6 straps are the
          5.4 um; M6 0.288 um every 5.4 um       tile's supply pins
   top    M1 and M2 rails and M5 0.216 um every  M5 to M8 through stacked vias of at most
          5.4 um in the spine and strips; M8     six rows (M6 at most 0.64 um); M7 straps
          and M9 2 um every 10.8 um; M7 0.544    join the tiles' M6 pins to M8
          um every 2.7 um over the tiles
   =====  =====================================  ===========================================

The tile reads 0.700% on VDD and 0.916% on VSS, and the top's grid 1.32% and 1.44% (runs R011 and
R012, estimates on abstract SRAM power).

12.1 Power and area of release 1.2
----------------------------------

Release 1.2 recovers power and area at their causes, against release 1.1's layouts as run R016
measured them. Of a tile's 21.17 mW outside the SRAMs at TT, 9.35 mW go to the clock network (3,001
tree buffers and 2,259 clock gates), 8.05 mW to the registers and 3.78 mW to the logic. The spine
spends 4.19 mW in 12,977 repair and port buffers. Table 21a gives the targets, each against its
baseline and with the check that measures it on the final layouts. None replaces a limit of the
specification.

.. table:: Table 21a. Targets of release 1.2

   ====================================  ====================  ====================  ==========================
   Target                                Release 1.1 (R016)    Release 1.2 bar       Measured by
   ====================================  ====================  ====================  ==========================
   tile cells, synthesized               57,857                at most 52,000        sign-off goal
   tile placed cell area                 11,792 um2            at most 10,849 um2    sign-off goal
   hold buffers, tile and top            3,711 and 4,980       at most 1,855, 2,490  target check
   mean register arrival at SS, top      622 ps                at most 466 ps        sign-off goal
   tile registers' arrival at SS, flat   633 ps                at most 474 ps        clock measurement
   port register distance from the mean  22.9 and 18.4 ps      no larger             sign-off goal
   power outside the SRAMs, TT, tile     21.17 mW              at most 19.05 mW      target check
   power outside the SRAMs, TT, die      98.50 mW              at most 88.65 mW      target check
   tile outline                          214.704 x 123.12 um   smaller               sign-off goal
   die                                   483.84 x 345.6 um     smaller               sign-off goal
   global-route overflow, each level     27 and 178 tracks     0                     target check
   sample pins from the notch wall       0 nm (by ECO)         0 nm, no ECO          target check
   ====================================  ====================  ====================  ==========================

The power of the die outside the SRAMs is the top's run total less the 40 SRAMs' Liberty power and
their added estimates. The overflow is read at the end of the global-route step, before detailed
routing. Every limit of the specification still holds at both levels and flat, and a worst slack
that falls by more than 10 ps against release 1.1 is explained in the release record.
