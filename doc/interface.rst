Tourmaline-ALN interface
========================

The engine (module ``aln_engine``) takes reads on a 128-bit stream, searches
each one in an FM-index that it fetches through an AXI4 read master, and sends
one record per hit and one end record per read on a second 128-bit stream.
Software sets it up over AXI4-Lite. This document gives everything that can be
seen at the ports and registers, so that a testbench and a reference model can
be written from it alone. The engine is built with the parameter ``LANES`` =
2, and the figures are for that value unless a row says otherwise.

Ports
-----

Every input and output is registered at the block edge, with the first or last
flop beside its pin. The exceptions are the clocks, the resets, ``test_mode``,
``scan_en``, ``mbist_mode``, the scan ports and the three constant AR fields.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 0.833 ns
   * - ``test_clk``
     - in
     - 1
     -
     - Test clock for shift and capture, 2.5 ns, asynchronous to ``clk``. It
       may be stopped in the functional and self-test modes.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Configuration-domain reset, active low
   * - ``cfg_phase``
     - out
     - 1
     - clk
     - High in the core cycle that ends on a rising edge of ``cfg_clk``
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - Read stream data
   * - ``s_axis_tvalid``, ``s_axis_tlast``
     - in
     - 1 each
     - clk
     - Read stream valid and packet end
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Read stream ready
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - Result records
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Result valid
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - High whenever ``m_axis_tvalid`` is high, because every record is one beat
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Result ready
   * - ``m_axi_araddr``
     - out
     - 40
     - clk
     - Byte address of one checkpoint block
   * - ``m_axi_arid``
     - out
     - 3
     - clk
     - Read ID, 0 to 7
   * - ``m_axi_arlen``
     - out
     - 8
     - clk
     - Constant 0
   * - ``m_axi_arsize``
     - out
     - 3
     - clk
     - Constant 3'b101 (32 bytes)
   * - ``m_axi_arburst``
     - out
     - 2
     - clk
     - Constant 2'b01 (INCR)
   * - ``m_axi_arvalid``
     - out
     - 1
     - clk
     - Read address valid
   * - ``m_axi_arready``
     - in
     - 1
     - clk
     - Read address ready
   * - ``m_axi_rdata``
     - in
     - 256
     - clk
     - One checkpoint block
   * - ``m_axi_rid``, ``m_axi_rresp``
     - in
     - 3, 2
     - clk
     - Response ID and status
   * - ``m_axi_rlast``, ``m_axi_rvalid``
     - in
     - 1 each
     - clk
     - Last beat and valid. A beat with ``rlast`` low counts as an error
       response.
   * - ``m_axi_rready``
     - out
     - 1
     - clk
     - Read data ready
   * - ``s_axil_awaddr``, ``s_axil_araddr``
     - in
     - 12 each
     - cfg_clk
     - Register byte address
   * - ``s_axil_wdata``, ``s_axil_wstrb``
     - in
     - 32, 4
     - cfg_clk
     - Write data and byte strobes
   * - ``s_axil_awvalid``, ``s_axil_wvalid``, ``s_axil_arvalid``
     - in
     - 1 each
     - cfg_clk
     - Request valids
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - out
     - 1 each
     - cfg_clk
     - Request readies
   * - ``s_axil_bresp``, ``s_axil_bvalid``
     - out
     - 2, 1
     - cfg_clk
     - Write response
   * - ``s_axil_bready``
     - in
     - 1
     - cfg_clk
     - Write response ready
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``
     - out
     - 32, 2, 1
     - cfg_clk
     - Read data and response
   * - ``s_axil_rready``
     - in
     - 1
     - cfg_clk
     - Read data ready
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test (shift and capture)
   * - ``scan_en``
     - in
     - 1
     - static per mode
     - High in shift, low in capture
   * - ``scan_in``
     - in
     - 16
     - test_clk
     - Chain inputs, unread in the RTL because the chains are stitched in layout
   * - ``scan_out``
     - out
     - 16
     - test_clk
     - Chain outputs, tied to 0 in the RTL
   * - ``mbist_mode``
     - in
     - 1
     - static
     - Memory self-test mode
   * - ``mbist_start``
     - in
     - 1
     - async
     - A rising edge starts the self-test, synchronized into ``clk``
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1 each
     - clk
     - Self-test finished, and any macro failed

``cfg_clk`` is ``clk`` divided by two inside the block. The AXI4-Lite ports are
timed against it, and ``cfg_phase`` tells the outside which core edges are its
rising edges. The integration notes give the port timing budgets.

Index format and rank
---------------------

The index is the Burrows-Wheeler transform (BWT) of the reference genome with a
sentinel ``$`` appended, so it has n = genome length + 1 rows, numbered 0 to
n - 1. Row 0 is the row of the suffix ``$``. Bases are coded A = 0, C = 1,
G = 2 and T = 3. The engine needs n <= 2^32.

Checkpoint blocks
~~~~~~~~~~~~~~~~~

Block b covers rows 64b to 64b + 63 and sits at byte address
``INDEX_BASE + 32*b``. Its 32 bytes are read as one little-endian 256-bit word,
exactly as it arrives on ``m_axi_rdata[255:0]`` (bit 0 is bit 0 of byte 0).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [2j+1:2j], j = 0 to 63
     - BWT symbol of row 64b + j
   * - [159:128]
     - count of A in rows 0 to 64b - 1
   * - [191:160]
     - count of C in rows 0 to 64b - 1
   * - [223:192]
     - count of G in rows 0 to 64b - 1
   * - [255:224]
     - count of T in rows 0 to 64b - 1

The sentinel's BWT symbol is stored as A, and it is counted as A in the counts
of every later block. Rows of the last block beyond n - 1 are written as 0 and
are never counted, because the engine ranks no row above ``LAST_ROW``.

Rank
~~~~

O(a, r) is the number of symbols equal to a in rows 0 to r. The engine computes
it from the block of row r as

   O(a, r) = count_a(block r >> 6) + #{ j in 0 .. (r mod 64) : symbol j = a } - s

where s = 1 if a = A and r >= ``SENTINEL_ROW``, else 0. O(a, -1) = 0, and the
engine makes no fetch for it. Note that the count covers the rows before the
block and the popcount includes row r itself.

The cache splits the 26-bit block index into bank = block[2:0],
set = block[10:3] and tag = block[25:11]. This is invisible at the ports except
through timing and the number of index reads.

Worked example
~~~~~~~~~~~~~~

Take the genome ``CACGTACCA`` (9 bases, n = 10). Its sorted suffixes and BWT
are below. The sentinel's symbol sits in row 5, so ``SENTINEL_ROW`` = 5 and
``LAST_ROW`` = 9.

.. list-table::
   :header-rows: 1
   :widths: 10 20 30 20 20

   * - Row
     - Suffix start
     - Suffix
     - BWT symbol
     - Stored as
   * - 0
     - 9
     - ``$``
     - A
     - A
   * - 1
     - 8
     - ``A$``
     - C
     - C
   * - 2
     - 5
     - ``ACCA$``
     - T
     - T
   * - 3
     - 1
     - ``ACGTACCA$``
     - C
     - C
   * - 4
     - 7
     - ``CA$``
     - C
     - C
   * - 5
     - 0
     - ``CACGTACCA$``
     - ``$``
     - A
   * - 6
     - 6
     - ``CCA$``
     - A
     - A
   * - 7
     - 2
     - ``CGTACCA$``
     - A
     - A
   * - 8
     - 3
     - ``GTACCA$``
     - C
     - C
   * - 9
     - 4
     - ``TACCA$``
     - G
     - G

The whole index is block 0, with all four counts zero. Byte 0 holds rows 0 to 3
(A, C, T, C), so it is ``01_11_01_00`` = 0x74. Byte 1 holds rows 4 to 7 (C, A,
A, A) = 0x01, and byte 2 holds rows 8 to 11 (C, G, then two padding rows) =
0x09. Every other byte is 0, so the block reads as the 256-bit value
0x...0009_0174.

For O(C, 3), the mask keeps symbols 0 to 3, which are A, C, T, C. Two of them
are C, and count_C is 0, so O(C, 3) = 2. For O(A, 6), symbols 0 to 6 hold three
A (rows 0, 5 and 6), and 6 >= ``SENTINEL_ROW``, so O(A, 6) = 0 + 3 - 1 = 2,
which is the true number of A in rows 0 to 6. In a larger index the same rows
of, say, block 2 (rows 128 to 131) would add that block's C count from bits
[191:160]. With a count of 31 there, O(C, 131) = 31 + 2 = 33.

Search
------

Configuration
~~~~~~~~~~~~~

The search uses the budget B (0 to 3), the quality threshold Q (0 to 3), C(a)
for each base, ``SENTINEL_ROW`` and ``LAST_ROW`` = n - 1. C(a) is the number of
genome bases smaller than a, without the sentinel, so C(A) = 0. In the example
above C = (0, 3, 7, 8).

Each read position p carries its base, a quality bin qual(p) and a lower bound
D(p). D(p) is a lower bound on the mismatches that read positions 0 to p need
to occur in the genome. The engine does not check it. A bound that is too high
loses hits, and D = 0 everywhere turns pruning off.

Steps
~~~~~

A context holds the interval [k, l], the position i, the mismatch count z and,
for a re-rank, a mask M of bases still to try. A read of length L (1 to 150)
starts with k = 0, l = ``LAST_ROW``, i = L - 1, z = 0 and all four bases open.

One step ranks every base a at k - 1 and at l and forms the child interval

   k_a = C(a) + O(a, k - 1) + 1,   l_a = C(a) + O(a, l)

in 32-bit arithmetic. With n = 2^32, an absent base can give k_a = 2^32,
which wraps to 0, so the engine tests emptiness as
C(a) + O(a, k - 1) < C(a) + O(a, l), which cannot overflow. Base a is a
candidate when all of these hold:

* C(a) + O(a, k - 1) < C(a) + O(a, l), that is k_a <= l_a.
* If a = base(i), z_a = z. Otherwise qual(i) <= Q and z_a = z + 1.
* z_a + D(i - 1) <= B, with D(-1) = 0.
* In a re-rank, a is in M.

The candidates are ordered with the read's own base first, if it is a
candidate, and then the others in the order A, C, G, T. What follows depends on
the candidates:

* With no candidate, the context pops. Its next step is a re-rank of the stack
  top with that entry's mask. If the stack is empty, the read ends.
* Otherwise the first candidate c is taken and the rest form the set R. A fresh
  step with R not empty pushes (k, l, i, z, R). A re-rank sets the top entry's
  mask to R, and removes the entry when R is empty.
* If i > 0, the next step is fresh at (k_c, l_c, i - 1, z_c).
* If i = 0, the engine sends a hit record (k_c, l_c, z_c). The context then pops,
  or the read ends if the stack is empty.

When a read ends, the engine sends its end record. Each read gets exactly one
end record, after its last hit.

The stack entries of a lane's 16 contexts share one pool of 256 entries. A push
that finds the pool empty is dropped, so that branch point's untried bases are
lost, and the read's end record carries the truncated flag. Only a push over an
existing top entry needs a pool entry. Which read of a lane meets an empty pool
depends on the timing of its other reads, so the testbench accepts the hits of
a truncated read when they are a subsequence, in order, of the model's hits.

Example search
~~~~~~~~~~~~~~

The read ``ACC`` (positions 0, 1, 2) with qualities (3, 0, 3), B = 1, Q = 1
and D = 0, on the genome above. Position 2 is searched first.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Step
     - State
     - Candidates
     - Action
   * - 1
     - [0, 9], i = 2, z = 0
     - C gives [4, 7]. No substitution, since qual(2) > Q.
     - Continue with C
   * - 2
     - [4, 7], i = 1, z = 0
     - C gives [6, 6] with z = 0, A gives [2, 3] with z = 1. G and T are empty.
     - Push ([4, 7], 1, 0, {A}), continue with C
   * - 3
     - [6, 6], i = 0, z = 0
     - A gives [2, 2]
     - Hit (2, 2, 0), then pop
   * - 4
     - re-rank of [4, 7], i = 1, mask {A}
     - A gives [2, 3] with z = 1
     - Remove the entry, continue with A
   * - 5
     - [2, 3], i = 0, z = 1
     - A gives k = 2, l = 1, which is empty
     - Stack empty, end record

Row 2 is the suffix starting at genome position 5, where ``ACC`` occurs. The
read costs five steps and gives two records.

Read stream
-----------

Each read is one packet on ``s_axis``. Beat 0 is the header. Bits [31:0] hold
the read ID and bits [39:32] the length L. The other header bits should be 0
and are ignored.

The engine does not interpret the read ID, so it need not be unique, but a
testbench that compares records per read must keep its IDs unique.

The positions follow in W = ceil(L / 10) words of 64 bits, two words a beat,
so the packet has P = ceil(W / 2) position beats after the header. Word 2j sits
in bits [63:0] of beat j + 1 and word 2j + 1 in bits [127:64]. ``tlast`` is
high on beat P only. The unused upper word of an odd last beat is ignored.

Word w carries positions 10w to 10w + 9. Position 10w + p takes bits
[6p+5:6p] of the word:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of the field
     - Content
   * - [1:0]
     - base
   * - [3:2]
     - quality bin
   * - [5:4]
     - lower bound D(10w + p)
   * - Word bits [61:60]
     - D(10w - 1), the bound of the last position of the previous word (0 in
       word 0)
   * - Word bits [63:62]
     - 0, ignored

Bits [61:60] are there because the step at position 10w prunes with
D(10w - 1), which belongs to the previous word. Fields of positions at or
beyond L are sent as 0 and ignored.

For the example read ``ACC`` with read ID 7, the header beat is
0x...0000_0003_0000_0007. W = 1 and P = 1, and beat 1 carries word 0 =
0xD04C in bits [63:0] with ``tlast`` high. Position 0 there is
``00_11_00`` = 0x0C, position 1 is 0x01 and position 2 is 0x0D.

A packet is a format error when L = 0, L > 150, or ``tlast`` comes on any beat
other than beat P (including the header itself). The engine takes such a packet
up to and including its ``tlast`` beat, makes no search, and sends one end
record with the format-error flag and the header's read ID. If beat P has no
``tlast``, the packet runs on until a beat with ``tlast``. A bad packet waits
for a free context like a good one, because its end record leaves through the
normal path.

The engine sleeps after 16 quiet cycles, and ``s_axis_tready`` is then low.
The quiet cycles count from the last of these: a handshake on ``s_axis``,
``m_axis`` or the R channel, the rise of ``s_axil_bvalid`` for a write to
CONTROL or COUNTER_CLEAR (one ``cfg_clk`` period later for a write that clears
the counters), and the release of a reset, with no packet in progress and no
index read outstanding. While the engine is RUNNING, a beat offered to a
sleeping engine is accepted by the end of the fourth cycle, counting the cycle
in which ``tvalid`` rises.

Result stream
-------------

Every record is a single beat with ``m_axis_tlast`` high.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bits
     - Hit record
     - End record
   * - [31:0]
     - read ID
     - read ID
   * - [63:32]
     - k
     - 0
   * - [95:64]
     - l
     - 0
   * - [97:96]
     - mismatches z
     - 0
   * - [123:98]
     - 0
     - 0
   * - [124]
     - 0
     - format error
   * - [125]
     - 0
     - memory error
   * - [126]
     - 0
     - truncated
   * - [127]
     - 0
     - 1

The example read gives the hit 0x0000_0000_0000_0002_0000_0002_0000_0007 and
then the end record 0x8000_0000_0000_0000_0000_0000_0000_0007.

The hits of one read leave in the order of the search above, and the end record
comes last. Records of different reads interleave in any order, since reads run
on any of the lanes' contexts. ``m_axis_tvalid`` and ``m_axis_tdata`` stay
stable until ``m_axis_tready`` is high, and no record is lost however long
``tready`` stays low.

A read whose end record carries the memory-error flag has sent a prefix of the
model's hits (a subsequence if it is also truncated). Those hits are valid.

Index read master
-----------------

Each miss reads one block with a single-beat read, with ``ARLEN`` = 0,
``ARSIZE`` = 5 (32 bytes), ``ARBURST`` = INCR and
``ARADDR`` = ``INDEX_BASE`` + 32 * block, truncated to 40 bits. ``ARID`` is
the number of the miss-table entry (0 to 7). At most eight reads are
outstanding, at most one per ID, and responses may return in any order across
IDs. ``arvalid`` and the AR payload stay stable until ``arready``, also across
a core reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Response
     - Effect
   * - OKAY or EXOKAY with ``rlast`` high
     - The block is written to the cache and every context waiting on it
       replays its step
   * - SLVERR or DECERR, or ``rlast`` low
     - The block is not cached. Every read waiting on it ends at once with an
       end record carrying the memory-error flag
   * - ID not outstanding
     - Accepted and dropped

While the engine is awake, ``m_axi_rready`` is high at most every other cycle,
because its register rises only after a cycle in which it was low. It is low
during a core reset and while the engine sleeps, and may also fall for a cycle
when the cache cannot take a fill. The engine issues a second read of a block
only after the first has returned (see `Where requests meet`_).

Configuration registers
-----------------------

The registers sit on ``s_axil`` at 12-bit byte addresses, one 32-bit word
each, clocked by ``cfg_clk``. Reset values are 0 except where the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - [0] enable, [9:8] capture pulses minus one (reset value 1)
   * - 0x004
     - STATUS
     - RO
     - [0] running, [1] sweeping, [2] busy (a context live or an index read
       outstanding), [3] draining, [4] BIST done, [5] BIST fail
   * - 0x008
     - SEARCH
     - RW
     - [1:0] budget B, [5:4] quality threshold Q
   * - 0x00C
     - SENTINEL_ROW
     - RW
     - [31:0]
   * - 0x010
     - LAST_ROW
     - RW
     - [31:0] n - 1
   * - 0x014
     - INDEX_BASE_LO
     - RW
     - [31:5] base address bits 31:5, [4:0] read as 0
   * - 0x018
     - INDEX_BASE_HI
     - RW
     - [7:0] base address bits 39:32
   * - 0x020
     - COUNT_A
     - RW
     - C(A)
   * - 0x024
     - COUNT_C
     - RW
     - C(C)
   * - 0x028
     - COUNT_G
     - RW
     - C(G)
   * - 0x02C
     - COUNT_T
     - RW
     - C(T)
   * - 0x040
     - READS_DONE
     - RO
     - End records sent
   * - 0x044
     - HITS
     - RO
     - Hit records sent
   * - 0x048
     - STEPS
     - RO
     - Rank steps issued by all lanes. A replay after a miss counts again.
   * - 0x04C
     - FILLS
     - RO
     - Index reads issued
   * - 0x050
     - COUNTER_CLEAR
     - WO
     - Writing 1 to [0] clears the four counters. Reads return 0.
   * - 0x060
     - MBIST_RESULT
     - RO
     - [0] done, [1] fail, [12:8] index of the first failing macro (0 to 19)
   * - 0x064
     - MBIST_FAIL_MAP
     - RO
     - [19:0] one bit per macro, numbered as in `Test and self-test`_
   * - 0x0FC
     - IDENT
     - RO
     - 0x414C_4E01

Access rules:

* Address bits [1:0] are ignored.
* Bits not listed read as 0 and ignore writes.
* Writes honour ``wstrb`` byte by byte.
* A write to an RO register is ignored and answered OKAY. A read of
  COUNTER_CLEAR returns 0 with OKAY.
* A read of an unmapped offset returns 0 with SLVERR, and a write there is
  ignored with SLVERR.
* The slave holds one write and one read in progress at once. The write address
  and write data may arrive in either order.
* The engine works on a shadow copy of SEARCH, SENTINEL_ROW, LAST_ROW,
  INDEX_BASE and the four counts, loaded when it starts (see
  `Enable and status`_). A write to these while the engine runs takes effect at
  the next start. CONTROL acts at once.
* The four counters are 32 bits wide, wrap, live in the core domain, and clear
  on a core reset and on COUNTER_CLEAR. READS_DONE and HITS count a record when
  it leaves its lane for the output register, so while ``m_axis_tvalid`` is low
  they equal the records delivered since the last clear.

Enable and status
-----------------

The engine has four states, shown in STATUS. It leaves STOPPED only when the
enable is set and nothing of an earlier run is left, which keeps blocks of an
old index out of the cache.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - State
     - Behaviour
     - Leaves when
   * - STOPPED
     - Accepts no read. All STATUS state bits are 0, except busy while stale
       index reads are outstanding.
     - enable = 1, no context live, no index read outstanding and no packet in
       progress. The shadow copy is then loaded.
   * - SWEEP
     - All tags are written invalid, 256 cycles. STATUS.sweeping = 1. Accepts
       no read.
     - The sweep ends. With enable still 1 it goes to RUNNING, otherwise to
       DRAINING.
   * - RUNNING
     - Accepts reads. STATUS.running = 1.
     - enable = 0
   * - DRAINING
     - Takes no new packet. ``s_axis_tready`` is registered, so it may still
       be high in the first cycle, and a header taken then is a read in
       flight. A packet whose header was accepted is taken to its end and
       searched, and every read in flight finishes on the shadow copy.
       STATUS.draining = 1.
     - No context live, no index read outstanding, no packet in progress and
       ``s_axis_tready`` low

A core reset puts the engine in STOPPED. If the enable is still set, the engine
starts again by itself once the old index reads have returned, reloading the
shadow copy and sweeping the tags.

To change the index, software clears the enable, waits for STATUS[3:0] = 0
(busy included), writes the new base and counts, and sets the enable again. Setting
the enable early does no harm, because the engine waits in DRAINING or STOPPED
until the conditions above hold.

Resets at the ports
-------------------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain.
Its assertion and its release both pass a synchronizer. The table of
outstanding read IDs, the loader's in-packet flag, and the AR and result output
registers are cleared only while both resets are asserted, as at power-up. No
port accepts a transfer while the logic behind it is in reset.

The synchronizers delay the reset, so a port stops a few ``clk`` edges after
its pin falls. Before those edges the logic behind the port is not yet in
reset, and a transfer accepted then is handled normally. The edges below are
counted from the pin, and where two are given the count depends on the phase
of ``cfg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Reset
     - Outputs that fall to 0
     - By ``clk`` edge
   * - ``cfg_rst_n`` alone falls
     - AXI4-Lite ready and valid
     - 6th or 7th
   * - Both fall together
     - AXI4-Lite ready and valid
     - 4th or 5th
   * - ``rst_n`` alone falls
     - ``s_axis_tready``, ``m_axi_rready``
     - 4th

After ``cfg_rst_n`` alone rises, the AXI4-Lite readies are high again within 8
``clk`` edges, and after a power-up reset after 7.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Port
     - Core reset alone (``rst_n``)
     - Configuration reset alone (``cfg_rst_n``)
   * - ``s_axis``
     - ``tready`` is 0 during the reset. Afterwards it stays 0 until RUNNING,
       except that the rest of a packet cut by the reset is taken and
       discarded. The cut read gets no record.
     - The enable clears, so the engine drains. A packet already started is
       taken to its end, and no new packet is accepted.
   * - ``m_axis``
     - A record held in the output register stays valid and stable until
       accepted. One more record can enter the output register at the 4th
       ``clk`` edge after ``rst_n`` falls, the first at which the core logic
       is in reset, and it is then offered during the reset. No other record
       is sent. A read in flight gets no end record. The hits that it sent
       before stand, with at most that one record, and the chip drops them
       when it sends the read again.
     - Unchanged. Reads in flight finish and send their records.
   * - ``m_axi`` AR
     - A request held in the output register stays until ``arready``. No new
       request during the reset.
     - Unchanged
   * - ``m_axi`` R
     - ``rready`` is 0 during the reset. Afterwards, responses to reads issued
       before the reset are accepted and dropped, and their IDs are not reused
       until they return.
     - Unchanged
   * - ``s_axil``
     - Works. Configuration registers keep their values. STATUS, the counters
       and the BIST results read their reset values during the reset, except
       STATUS.busy, which shows index reads still outstanding.
     - All ready and valid outputs are 0 during the reset. A transaction in
       progress is abandoned, and the registers return to their reset values.
   * - ``cfg_phase``
     - Keeps running
     - Keeps running
   * - ``mbist_*``
     - A self-test in progress stops, and done and fail clear
     - Unchanged

``cfg_clk`` keeps its period through a reset of either domain alone. While
both resets are asserted it follows ``clk``, and ``cfg_phase`` stays low, as
the integration notes describe. After either reset, a transfer may be offered
in the first cycle after the pin rises, and the port takes it once its logic is
out of reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Lanes need one cache bank in one cycle
     - The lanes are served in an order that rotates every cycle, and each
       lane takes its oldest buffered step whose banks are still free. The
       others wait. Records do not change, only their timing.
   * - Both blocks of one step lie in one bank
     - The bank serves them in two consecutive cycles and returns them
       together. The step takes one issue slot and one more cycle.
   * - A fill and a lookup on one bank
     - The fill goes first and the lookup waits. A lookup of the block being
       filled either hits or misses and replays. In the second case the block
       may be read from memory a second time after the first read has
       returned, and FILLS counts both.
   * - Two misses on one block
     - While a read of the block is outstanding, later misses join it and no
       second read is issued. One fill wakes every waiter.
   * - Misses from several banks in one cycle, or a full miss table
     - One miss is taken a cycle, round robin over the banks. A miss that is
       not taken is replayed at once, which STEPS counts again.
   * - Loader and lane on one lane's read store
     - The lane goes first and the loader waits, which can hold
       ``s_axis_tready`` low. The lane never reads a context that is being
       loaded.
   * - New reads and free contexts
     - The loader picks the next lane with a free context, round robin, and its
       lowest free context. Which lane serves a read is free. While every
       context is busy, the loader takes the header of one more packet and
       holds it until a context frees.
   * - Contexts of one lane on the stack pool
     - A push that finds the pool empty truncates its own read. Which read that
       is depends on timing.
   * - Records from the lanes
     - At most one record every two cycles enters the output register, round
       robin over the lanes. Within a read the order is kept, across reads it
       is free.
   * - A write and a read of one register in flight together
     - The read returns the new value if the write's address and data were both
       accepted in an earlier cycle than the read address. A read accepted in
       the same cycle as the later of the two, or before it, returns the old
       value. A write also waits behind an older read that cannot go yet
       because the master has not taken the previous read data.
   * - COUNTER_CLEAR against counted events
     - The clear takes effect before the write response. Events between the
       acceptance of the write and its response may or may not be counted.
   * - Enable changes while reads are in flight
     - A falling enable drains. A rising enable takes effect in STOPPED only,
       after every read has finished and every index read has returned, as in
       `Enable and status`_.
   * - Responses on different IDs
     - Accepted in any order

Test and self-test
------------------

``test_mode``, ``scan_en`` and ``mbist_mode`` are static within a mode and
select it:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Clock
   * - functional
     - 0
     - 0
     - 0
     - ``clk``
   * - shift
     - 1
     - 1
     - 0
     - ``test_clk``, one group of chains a cycle
   * - capture
     - 1
     - 0
     - 0
     - CONTROL[9:8] + 1 pulses of ``clk``
   * - self-test
     - 0
     - 0
     - 1
     - ``clk``

Chains ``scan_in[4g+3:4g]`` to ``scan_out[4g+3:4g]`` form group g. The
integration notes give the shift and capture sequence.

``scan_en`` may change only between 0.7 ns and 2.0 ns after a rising edge of
``test_clk`` at the block's pins, at shift entry and at shift exit alike. Its
buffer tree is fast against the group clocks, so a change earlier in the
cycle reaches the SE pins of the group that takes that edge before its clock
does, and that group's last shift bit is lost. The window keeps every SE pin,
the group clock gates' enables and the shift sequencer settled around the
group pulses at SS and FF. After ``scan_en`` falls, and after ``test_mode``
rises, ``scan_en`` stays low for at least 16 ``test_clk`` cycles, and
``test_mode`` falls no earlier than two ``test_clk`` cycles after
``scan_en``. Leaving shift straight for functional mode would release the
memories while the last shift pulse is still on its way to them.
``test_clk`` must run for at least two cycles with ``scan_en`` low before
``test_mode`` rises, and on after ``scan_en`` falls until the capture pulses
have ended. After ``scan_en`` falls, no flop and no macro takes a pulse until
the first capture pulse.

From release 1.2 the macros keep their contents through shift:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Macros
   * - functional
     - read and written by the engine
   * - shift
     - neither read nor written from the first shift pulse to the last, so
       every word is kept, and a scan dump of a stopped engine leaves the
       cache, stacks and read stores as they were. If ``test_mode`` rises
       while the engine runs, a word that a macro writes in that core cycle
       may be lost.
   * - capture
     - read and written by the capture pulses as in functional mode, from
       the loaded pattern's enables, addresses and data
   * - self-test
     - read and written by the self-test, which overwrites every word

A macro's read data is unknown after shift, as after any cycle in which it
was not read. In release 1.1 every macro was read and written at random
addresses on each shift pulse of its group.

In self-test mode a rising ``mbist_start`` runs March C- on every macro in
parallel, and the pin is ignored outside self-test mode. The march is up(w0),
up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with solid
backgrounds of all zeros and all ones. ``mbist_done`` rises at the end and
stays high until the next start or a core reset. ``mbist_fail`` is high
with it if any macro failed. MBIST_RESULT and MBIST_FAIL_MAP give the same
result per macro, numbered as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Macro index
     - Macro
   * - 0 to 7
     - cache data, banks 0 to 7
   * - 8 to 15
     - cache tags, banks 0 to 7
   * - 16 and 17
     - stack pools, lanes 0 and 1
   * - 18 and 19
     - read stores, lanes 0 and 1

In general the stacks take 16 to 16 + ``LANES`` - 1 and the read stores the
next ``LANES`` indices. Bits of MBIST_FAIL_MAP above the last macro read as
0.

``mbist_mode`` may change only after ``rst_n`` has been asserted for 8 core
cycles, and only while it stays asserted. Leaving test mode for functional use
needs both resets asserted together, with ``test_mode`` low, for at least 16
core cycles. The self-test
overwrites every macro, which does no harm, since the tag sweep at the next
start clears the cache and the other macros are written before they are read.
