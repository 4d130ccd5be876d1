=====================
Maragheh-NS Interface
=====================

1 Ports
=======

Maragheh-NS has a seed stream in, a sample stream out, one AXI4 read port per tile, an APB register
port and the test pins. Every top-level port is registered in the spine at its edge. The functions
behind the ports are specified in Maragheh-NS Specification, and this document gives what can be
seen at the ports and registers.

1.1 Clocks, resets and test
---------------------------

Table 1 lists the clock, reset and test pins.

.. list-table:: Table 1. Clock, reset and test pins
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1,111 ps in ``func`` and ``bist``, 10 ns in ``shift``
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, at least 80 ns. Also ARESETn of the memory ports and both streams.
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, at least 80 ns
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode, routes the raw reset pins to the reset networks
   * - ``scan_in``
     - in
     - 121
     - chain inputs. Index 28 t + c is chain c of tile t (0 to 111), 112 to 119 are the spine ``clk``
       chains and 120 the spine ``pclk`` chain.
   * - ``scan_out``
     - out
     - 121
     - chain outputs, same indices

Both resets may assert at any time, asynchronously to both clocks. Their release is synchronized
inside the block. The minimum lengths are derived in Maragheh-NS Specification, section 2.4.

1.2 Seed stream
---------------

The seed stream is an AXI4-Stream slave on ``clk`` with the signals in Table 2. It has no TKEEP,
TSTRB, TID, TDEST or TUSER.

.. list-table:: Table 2. Seed stream
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``seed_tvalid``
     - in
     - 1
     - seed beat valid
   * - ``seed_tready``
     - out
     - 1
     - the block takes the beat
   * - ``seed_tdata``
     - in
     - 64
     - node id in [31:0]. Bits [63:32] are ignored.
   * - ``seed_tlast``
     - in
     - 1
     - this seed closes its batch

A seed is taken at a rising ``clk`` edge with ``seed_tvalid`` and ``seed_tready`` both high. Seeds are
never dropped or repeated, and batch numbers and seed positions follow the order in which seeds are
taken. The batch rules are in Maragheh-NS Specification, section 4.1. ``seed_tready`` is low while
any of these hold:

* ``rst_n`` is asserted, from the edge at which it falls,
* the core is unconfigured or its ENABLE is 0,
* a configuration or BIST request is being served,
* the dealer's buffers are full, for example because no tile has a free batch slot.

1.3 Sample stream
-----------------

The sample stream is an AXI4-Stream master on ``clk`` with the signals in Table 3.

.. list-table:: Table 3. Sample stream
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``sample_tvalid``
     - out
     - 1
     - beat valid
   * - ``sample_tready``
     - in
     - 1
     - the receiver takes the beat
   * - ``sample_tdata``
     - out
     - 512
     - eight records, record i in bits [64 i + 63:64 i]
   * - ``sample_tlast``
     - out
     - 1
     - the beat holds at least one end-of-batch record

Record 0 is the earliest, and null records appear only at the end of a beat, as
padding. Once ``sample_tvalid`` is high, data and last are held until ``sample_tready`` is high. The
record format and the order rule are in Maragheh-NS Specification, sections 4.2 and 4.3, and the
rules for sending a partial beat in section 7.1. ``sample_tready`` may stay low for any time, and
sampling then stalls without loss.

1.4 Memory read ports
---------------------

Each tile N (0 to 3) has its own AXI4 read master on ``clk``, with the signals in Table 4. ARSIZE is
32 bytes and ARBURST is INCR. ARID and the other AR fields are not brought out. Every read uses one ID,
and responses return in order.

.. list-table:: Table 4. Memory read port of tile N
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``memN_arvalid``
     - out
     - 1
     - read address valid
   * - ``memN_arready``
     - in
     - 1
     - address taken
   * - ``memN_araddr``
     - out
     - 40
     - byte address of a 32-byte beat, bits [4:0] always 0
   * - ``memN_arlen``
     - out
     - 8
     - always 0 (one beat)
   * - ``memN_rvalid``
     - in
     - 1
     - read data valid
   * - ``memN_rready``
     - out
     - 1
     - the tile takes the beat
   * - ``memN_rdata``
     - in
     - 256
     - one beat, word w (32 bits) in bits [32 w + 31:32 w]
   * - ``memN_rresp``
     - in
     - 2
     - response, OKAY expected
   * - ``memN_rlast``
     - in
     - 1
     - must be 1 on every beat

A tile reads row-pointer beats (address rowptr_base + 8 n with bits [4:0] cleared) and neighbor
beats. It keeps at most 64 reads outstanding. ``memN_rready`` is low during ``rst_n`` and until the
tiles have left reset, and it then stays high. A beat with RRESP other than OKAY, or with RLAST = 0,
is a response error. It is taken like any other beat, counted in RESP_ERRORS, and handled as in
Maragheh-NS Specification, section 5.5.

1.5 APB
-------

The register port is an APB slave on ``pclk`` with PREADY and PSLVERR and without PPROT and PSTRB.
Table 5 lists its signals.

.. list-table:: Table 5. APB port
   :header-rows: 1
   :widths: 16 8 8 68

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 write, 0 read
   * - ``apb_paddr``
     - in
     - 12
     - byte address. An address with bits [1:0] other than 0 is unmapped.
   * - ``apb_pwdata``
     - in
     - 32
     - write data, all four bytes written
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid with PREADY. 0 for writes and for every PSLVERR.
   * - ``apb_pready``
     - out
     - 1
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - transfer failed, valid with PREADY

1.6 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. Table 6 gives the ports' state
during each reset and in the first cycles after it.

.. list-table:: Table 6. Ports and resets
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - During ``rst_n``
     - During ``presetn``
     - After the release
   * - ``seed_tready``
     - low from the falling edge of ``rst_n``, even with ``clk`` stopped
     - unaffected
     - low until a configuration with ENABLE = 1 has been applied
   * - ``sample_tvalid``
     - low from the falling edge of ``rst_n``
     - unaffected
     - low until records exist
   * - ``memN_arvalid``, ``memN_rready``
     - low from the falling edge of ``rst_n``
     - unaffected
     - no read until a configuration is applied and seeds arrive
   * - ``apb_pready``
     - unaffected. Clk-domain reads end with PSLVERR (section 2.4).
     - low while the ``pclk`` domain is in reset
     - a transfer in progress at the release completes normally. STATUS[0] reads 1 until the
       acknowledge is seen low (section 3).

The ``pclk`` side learns of ``rst_n`` through a synchronizer, and sees ``rst_n`` at the second
``pclk`` edge after it falls. After ``rst_n`` rises, the core leaves reset at the fifth ``clk``
edge (reset synchronizer, reset pipeline, tile edge register), and the ``pclk`` side sees that at the
second ``pclk`` edge after it. A synchronizer that resolves late adds one edge. Until then STATUS[6]
reads 1 and clk-domain reads other than STATUS end with PSLVERR.

2 Registers
===========

2.1 Register map
----------------

The registers are 32 bits wide and word aligned. Table 7 lists them. The reset column gives the
value read after ``rst_n`` once the core is out of reset. Staging registers have no reset and are
never read back, because a read of 0x004 to 0x01C returns the core copy.

.. table:: Table 7. Register map

   =======  ==============  ======  ===========  =============================================
   Address  Name            Access  Reset        Content
   =======  ==============  ======  ===========  =============================================
   0x000    ID              RO      0x4E530001   block identifier
   0x004    CTRL            RW      0x00000000   enable and request bits (Table 8)
   0x008    FANOUT          RW      0x00000101   f1 in [4:0], f2 in [12:8]
   0x00C    SEED            RW      0x00000000   random seed
   0x010    ROWPTR_LO       RW      0x00000000   row-pointer base [31:5] in [31:5]
   0x014    ROWPTR_HI       RW      0x00000000   row-pointer base [39:32] in [7:0]
   0x018    COL_LO          RW      0x00000000   neighbor array base [31:5] in [31:5]
   0x01C    COL_HI          RW      0x00000000   neighbor array base [39:32] in [7:0]
   0x020    STATUS          RO      0x00000000   state bits (Table 9)
   0x024    BIST_PASS_LO    RO      0x00000000   pass bits of instances 0 to 31
   0x028    BIST_PASS_HI    RO      0x00000000   pass bits of instances 32 to 39 in [7:0]
   0x02C    BIST_CYCLES     RO      0x00000000   ``clk`` cycles of the last BIST in [15:0]
   0x030    BATCHES         RO      0x00000000   end-of-batch records sent, wrapping
   0x034    RESP_ERRORS     RO      0x00000000   memory response errors, saturating
   =======  ==============  ======  ===========  =============================================

Bits not named in Table 7 read 0 and are ignored on write. Bits [4:0] of ROWPTR_LO and COL_LO read 0
and are ignored on write. Both bases are therefore 32-byte aligned.

2.2 Control and status
----------------------

CTRL holds the staged enable and the two request bits described in Table 8.

.. table:: Table 8. CTRL

   =====  ============  ===========================================================================
   Bit    Name          Meaning
   =====  ============  ===========================================================================
   0      ENABLE        write, staged enable. Read, the core's ENABLE.
   1      APPLY         write 1 to copy all staging registers to the core. Reads 0.
   2      BIST_START    write 1 to run the memory BIST. Reads 0.
   =====  ============  ===========================================================================

A CTRL write with neither request bit only updates the staged ENABLE. A write with APPLY or
BIST_START starts the request handshake of Maragheh-NS Specification, section 3.2. STATUS holds the
bits described in Table 9. Bit 0 and bit 6 are kept on the ``pclk`` side, and the others are read
from the core. Bit 0 is sampled as the read completes, after the core bits, so the first read that
shows APPLY_PENDING 0 may still carry core bits from before the request ended.

.. table:: Table 9. STATUS

   =====  ==============  ======  =====================================================================
   Bit    Name            Side    Meaning
   =====  ==============  ======  =====================================================================
   0      APPLY_PENDING   pclk    a configuration or BIST request is in flight
   1      ENABLED         clk     the core's ENABLE
   2      BUSY            clk     batches in flight, records not yet sent, or a tile running its BIST
   3      BIST_RUNNING    clk     the BIST is running
   4      BIST_DONE       clk     a BIST has finished since ``rst_n``. Held until the next start.
   5      BIST_PASS       clk     all 40 instances passed, valid with BIST_DONE
   6      CORE_RESET      pclk    ``rst_n`` is asserted or the core is still in reset
   7      CONFIGURED      clk     the core holds a configuration applied since ``rst_n``
   =====  ==============  ======  =====================================================================

A STATUS read while CORE_RESET is 1 completes without wait state and without error. It returns
bits 0 and 6 and reads the core's bits as 0, which is how software sees the core reset.

BIST_PASS_LO and BIST_PASS_HI hold one pass bit per SRAM instance, numbered 10 x tile + macro as in
Maragheh-NS Specification, section 6.6. They are valid while BIST_DONE is 1, and ``rst_n`` clears
them. BIST_CYCLES counts from the start of the test to the last tile's done. A test that has not
finished after 65,535 cycles ends there, BIST_CYCLES reads 65,535 and the pass bits of every tile
that did not finish read 0. BATCHES counts end-of-batch records in beats that the receiver has taken.

2.3 Access timing
-----------------

Every access has a fixed path, given in Table 10.

.. table:: Table 10. Access timing

   ==============================================  ==========================================
   Access                                          Wait states
   ==============================================  ==========================================
   read of ID                                      0
   read of an unmapped address                     0, with PSLVERR
   write of CTRL or a staging register             0
   write of a read-only or unmapped address        0, with PSLVERR
   read of STATUS while CORE_RESET is 1            0
   any other clk-domain read while CORE_RESET      0, with PSLVERR
   clk-domain read with the core out of reset      4 to 6 with ``clk`` at 1,111 ps
   ==============================================  ==========================================

A clk-domain read crosses to the core and back. The request is synchronized to ``clk``, the value is
captured into a holding register in one ``clk`` cycle, and the acknowledge is synchronized back. A
read takes 4 wait states, also directly after another read. Each of its two synchronizers can add
one when it resolves late, which gives the upper bound of Table 10. A read of a counter returns its value in the capture cycle.

2.4 Error responses
-------------------

PSLVERR is given, together with PREADY, for these accesses and no others:

* an unmapped address (0x038 to 0xFFC, or any address with bits [1:0] other than 0),
* a write to a read-only register,
* a FANOUT write with f1 or f2 outside 1 to 16, or with 1 + f1 + f1 f2 > 256,
* a write to CTRL or a staging register while STATUS[0] is 1,
* a CTRL write with APPLY or BIST_START while CORE_RESET is 1,
* a clk-domain read other than STATUS while CORE_RESET is 1,
* a clk-domain read during which ``rst_n`` asserts, unless the acknowledge arrived first.

A write that receives PSLVERR changes nothing.

3 Requests that meet
====================

Where two requests can meet on one address or resource, Table 11 gives the outcome or states that
the order is free. Outcomes that depend on order are also covered by the record rules of
Maragheh-NS Specification, section 5.4.

.. list-table:: Table 11. Outcomes where requests meet
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - two probes on one hash entry
     - They never launch in the same cycle, because probes launched together lie in different
       banks. The later one sees the earlier one's effect, as if the probes ran one at a time. The
       same node of the same batch gives a duplicate. Another node, or a probe of another batch,
       gives first-seen, not stored, and a counted collision. Which of the two launches first is
       free.
   * - a probe and the insertion in flight
     - The probe sees the insertion through forwarding, whatever cycle it launches in, and its
       result is still due three cycles after launch. The hop-1-seen flag is set and read in one
       stage, and a back-to-back hop-1 probe of the node sees the flag.
   * - a probe and the clearing of another context's bitmap
     - The probe sees the entry either as held by the other batch (first-seen, not stored, counted)
       or as empty (first-seen, stored). The order is free.
   * - two lanes on one prefetch row
     - Cannot happen. Each lane allocates its own rows, so two lanes that pick from one beat read it
       twice into two rows. Within a lane, the picks of one node in one beat use one row, which is
       freed after its last pick has been read.
   * - a beat written into a prefetch row and a read of that bank
     - The register files have separate read and write ports and both proceed. A row is read only
       after its beat has arrived and is never read while it is written.
   * - a cache miss and a lookup of the same node
     - Lookups complete in order, and both return the node's row pointer. While the miss is
       pending, the second lookup reads memory again and its word goes to the spare entry (the
       index with bit 7 inverted), so the number of row-pointer reads is free. No lookup reads an
       entry before its fill has been written, and none sees half an entry.
   * - a cache fill and a lookup of another node on the same index
     - Both return their own row pointers. If the earlier lookup is still pending, the later node's
       word goes to the spare entry, which is invalidated, and the entry and its tag keep the
       earlier node. Otherwise the later node replaces the earlier one. The later lookup waits only
       while a pending lookup also holds the spare entry.
   * - APB during a configuration copy
     - Writes to CTRL and the staging registers receive PSLVERR and change nothing. A read of 0x004
       to 0x01C returns each register entirely from the old or entirely from the new core copy,
       because the copy takes one ``clk`` cycle. Successive reads may straddle the copy. ID and
       STATUS reads proceed.
   * - BIST start while busy
     - The request stops seeds, closes the open batch, waits until every record has been sent and
       then runs the BIST. BIST_RUNNING is 1 during the test and APPLY_PENDING until it ends. A
       second CTRL write in that time receives PSLVERR. ENABLE and the core copy are unchanged, and
       seeds resume after the test if ENABLE is 1.
   * - APPLY and BIST_START in one write
     - One request. The copy is made first, then the BIST runs.
   * - configuration write while seeds keep arriving
     - Staging writes do not touch the running core. An APPLY stops seed acceptance, closes the
       partial batch with the seeds it already has, drains and then copies. Every batch is sampled
       entirely with one configuration, batches dealt before the request with the old one and later
       batches with the new one. Every seed taken before ``seed_tready`` falls is sampled with the old
       configuration. ``seed_tready`` falls within 8 ``clk`` cycles after the edge that
       completes the APB write.
   * - ``presetn`` during a pending request
     - The staging registers keep their values. A request that the core has taken completes with
       them. One made at least a ``pclk`` cycle before ``presetn`` has always been taken while
       ``clk`` runs. STATUS[0] reads 1 after the release until the core's acknowledge is seen low,
       so staging writes receive PSLVERR until then. Software reads CONFIGURED, ENABLED or the core
       copy to see what was applied.
   * - ``rst_n`` during a pending request
     - The request is cancelled. STATUS[0] clears once the ``pclk`` side has seen the reset and the
       acknowledge low. After the release CONFIGURED is 0 and the core copy holds its defaults.
   * - ``rst_n`` during a clk-domain read
     - If the acknowledge reaches the ``pclk`` side first, the read completes with the value captured
       before the reset. Otherwise it ends with PSLVERR and PRDATA 0. No value captured after the
       reset asserted is returned.
   * - two seeds with one node id in one batch
     - Both give seed records. The second is a duplicate (first = 0). Both are expanded, with the same
       picks.
   * - a seed that is the S-th of its batch and carries TLAST
     - The batch closes once. The next seed opens a new batch.
   * - records of several tiles in one beat
     - Each tile's records keep their order. The interleaving between tiles is free.
   * - a response error and the last records of its batch
     - The batch still finishes. Its end-of-batch record comes last, with the error flag set.

4 Tile ports
============

4.1 Port list
-------------

The tile ``ns_tile`` is one hardened partition placed four times. Table 12 lists its ports as the
spine sees them. The tile spends at most 30% of the period (333 ps at 900 MHz, 300 ps at 1 GHz) on
the path between a port and its first register. Every output leaves a register, and every input but
the skid buffers' handshake inputs meets one at the port (Maragheh-NS Specification, section 9.3).
All pins lie on the spine-facing edge.

.. list-table:: Table 12. Tile ports
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the spine's reset pipeline, already synchronized
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28
     - the tile's chains. ``scan_out`` is driven 0 in RTL, and the chains are stitched after
       placement.
   * - ``cfg_enable``
     - in
     - 1
     - core copy of ENABLE
   * - ``cfg_f1``, ``cfg_f2``
     - in
     - 5
     - fanouts
   * - ``cfg_batch_max``
     - in
     - 3
     - S (1 to 4)
   * - ``cfg_seed``
     - in
     - 32
     - random seed
   * - ``cfg_rowptr_base``, ``cfg_col_base``
     - in
     - 40
     - graph memory bases
   * - ``cfg_clear``
     - in
     - 1
     - one-cycle pulse when a configuration is applied. Clears the cache valid bits.
   * - ``seed_valid``, ``seed_ready``
     - in, out
     - 1
     - one seed or close marker per handshake
   * - ``seed_node``
     - in
     - 32
     - node id
   * - ``seed_batch``
     - in
     - 10
     - batch number
   * - ``seed_last``
     - in
     - 1
     - this seed closes its batch
   * - ``seed_close``
     - in
     - 1
     - close marker, which carries no seed and closes the open batch. Always with ``seed_last``.
   * - ``batch_ready``
     - out
     - 1
     - a batch slot is free and no batch waits as RUNAHEAD
   * - ``rec_valid``
     - out
     - 2
     - record slots valid. Slot 1 only with slot 0.
   * - ``rec_data``
     - out
     - 128
     - slot 0 in [63:0], slot 1 in [127:64]
   * - ``rec_ready``
     - in
     - 1
     - the spine takes every valid slot in a cycle with ``rec_ready`` high, and the tile holds its
       slots while it is low
   * - ``mem_arvalid``, ``mem_arready``
     - out, in
     - 1
     - read address handshake
   * - ``mem_araddr``
     - out
     - 40
     - beat address
   * - ``mem_arlen``
     - out
     - 8
     - always 0
   * - ``mem_rvalid``, ``mem_rready``
     - in, out
     - 1
     - read data handshake
   * - ``mem_rdata``
     - in
     - 256
     - read beat
   * - ``mem_rresp``
     - in
     - 2
     - response
   * - ``mem_rlast``
     - in
     - 1
     - last beat
   * - ``idle``
     - out
     - 1
     - no batch, nothing in flight, no record waiting and no BIST running. It can still read 1 in
       the cycle after a seed or close-marker handshake.
   * - ``resp_error``
     - out
     - 1
     - one-cycle pulse per response error
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse, only while ``idle`` is 1
   * - ``bist_busy``, ``bist_done``
     - out
     - 1
     - BIST running, and BIST finished. ``bist_done`` holds until the next ``bist_start`` or reset.
   * - ``bist_pass``
     - out
     - 10
     - pass bit per macro index, valid with ``bist_done``

4.2 Rules at the tile ports
---------------------------

The spine keeps the tile's inputs to these rules:

* the ``cfg_*`` inputs change only while ``idle`` is 1, since a configuration is applied only after
  every tile is idle,
* a new batch starts on a tile only while its ``batch_ready`` is 1, and all seeds of a batch go to
  that tile in order, the last one with ``seed_last`` = 1. ``batch_ready`` is 0 from the cycle after
  a seed or close-marker handshake, so it needs no wait,
* a close marker is sent only for an open batch that has at least one seed,
* ``bist_start`` is pulsed only while every tile is idle, and no seed is sent until ``bist_done``.

The memory port of tile N is the top-level port ``memN_*`` behind the spine's edge registers, and
``resp_error`` pulses feed RESP_ERRORS. The records of a tile leave in the order of Maragheh-NS
Specification, section 4.3, slot 0 before slot 1.
