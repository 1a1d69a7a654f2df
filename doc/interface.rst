Sheki-EQ interface
==================

Sheki-EQ takes frequency-domain bins and slot channel estimates from four receive ports,
equalizes each mirrored bin pair of a pi/2-BPSK DFT-s-OFDM allocation and sends the pairs to
the IDFT. This document gives what is seen at the ports and registers of the top level
(``sheki_eq``) and of the port partition (``eq_port``). The arithmetic is in the plan
(Sheki-EQ design plan, sections "Pair order" and "Arithmetic").

Top-level ports
---------------

All core-side ports are sampled and driven on the rising edge of ``clk``. AHB-Lite ports
belong to ``hclk``. ``p`` runs from 0 to 3.

=========================== ===== ====== ==========================================================
Port                        Dir   Width  Description
=========================== ===== ====== ==========================================================
``clk``                     in    1      Core clock, 1.0 GHz
``rst_n``                   in    1      Core reset, active low, asynchronous assertion and release
``hclk``                    in    1      Fabric clock, up to 400 MHz, asynchronous to ``clk``
``hresetn``                 in    1      Fabric reset, active low, released synchronously to ``hclk``
``rx<p>_bin_tvalid``        in    1      Bin stream of port p
``rx<p>_bin_tready``        out   1
``rx<p>_bin_tdata``         in    64     Two bins a beat (beat format below)
``rx<p>_bin_tlast``         in    1      Last beat of a bin block
``rx<p>_est_tvalid``        in    1      Estimate stream of port p
``rx<p>_est_tready``        out   1
``rx<p>_est_tdata``         in    64     Set header, then two estimates a beat
``rx<p>_est_tlast``         in    1      Last beat of an estimate set
``idft_tvalid``             out   1      One equalized pair
``idft_tdata``              out   64     Pair (output format below)
``idft_tlast``              out   1      Last pair of a block
``hsel``                    in    1      AHB-Lite slave select
``haddr``                   in    12     Byte address
``htrans``                  in    2      IDLE, BUSY, NONSEQ, SEQ
``hwrite``                  in    1
``hsize``                   in    3      Only 32-bit transfers (2) are supported
``hwdata``                  in    32
``hready``                  in    1      Bus ready, from the interconnect
``hreadyout``               out   1
``hrdata``                  out   32
``hresp``                   out   1      OKAY (0) or ERROR (1)
``test_mode``               in    1      0 in functional operation
``scan_en``                 in    1      0 in functional operation
``scan_in``                 in    20     Chains 4p+3 to 4p in ``u_port<p>``, 19 to 16 in the top
``scan_out``                out   20
=========================== ===== ====== ==========================================================

The streams are AXI4-Stream: a beat transfers on a rising edge where ``tvalid`` and ``tready``
are both high. ``tready`` may depend combinationally on nothing but the reset pin. The IDFT
output has no ``tready``: the IDFT must take one pair in every cycle.

Beat formats
------------

Bins and estimates share one beat layout. Each component is a signed 16-bit two's-complement
value with 15 fraction bits (Q1.15).

========== ====================================
Bits       Field
========== ====================================
15:0       Even bin, in-phase (I)
31:16      Even bin, quadrature (Q)
47:32      Odd bin, I
63:48      Odd bin, Q
========== ====================================

Beat ``i`` of a block carries bins ``2i`` and ``2i + 1``. A bin block of ``M`` bins is ``M/2``
beats, with ``tlast`` on the last one. An estimate set is one header beat followed by ``M/2``
estimate beats, with ``tlast`` on the last estimate beat. Estimate beat ``i`` carries the channel
estimates of bins ``2i`` and ``2i + 1``.

The set header:

========== =========== =================================================================
Bits       Field       Meaning
========== =========== =================================================================
6:0        ``PRB``     Allocation size in PRBs, 1 to 80; ``M = 12 * PRB``
7          reserved    0
15:8       ``BLOCKS``  Number of bin blocks that use this set, 1 to 255
47:16      ``NVAR``    Noise variance, unsigned, in units of 2^-30 (the scale of ``|h|^2``)
55:48      ``BASE``    Filter-table word address of the filter that this set uses
63:56      reserved    0
========== =========== =================================================================

A header with ``PRB`` of 0 or above ``PRB_MAX``, or with ``BLOCKS`` of 0, is invalid.
``PRB_MAX`` is ``floor(BINS_PER_PORT / 12)`` capped at 80 (80 at the chosen
``BINS_PER_PORT`` of 1,024). Every ``PRB`` from 1 to ``PRB_MAX`` is processed, including sizes
that are not of the form 2^a 3^b 5^c, which the IDFT does not accept. A filter takes 65 table words
from ``BASE``, and the word address wraps at 256. Reserved bits are ignored.

The output pair:

========== ====================================
Bits       Field
========== ====================================
15:0       ``lo`` bin, I
31:16      ``lo`` bin, Q
47:32      ``hi`` bin, I
63:48      ``hi`` bin, Q
========== ====================================

Output components are signed 16-bit with 12 fraction bits (Q4.12), saturated. Slot ``p`` of a
block carries the bins of the plan's pair order:

========================== =============== ==================
Slot                       ``lo``          ``hi``
========================== =============== ==================
``p = 0 ... M/4 - 1``      ``p``           ``M/2 - p``
``p = M/4``                ``M/4``         ``3M/4``
``p = M/4 + j``, j >= 1    ``M/2 + j``     ``M - j``
========================== =============== ==================

A block gives exactly ``M/2`` pairs in slot order, with ``idft_tlast`` on slot ``M/2 - 1``.
Slots ``0`` to ``M/4 - 1`` leave on consecutive cycles, and so do the slots from ``M/4`` on. A gap
stands between slots ``M/4 - 1`` and ``M/4`` only when some port did not yet hold the whole block
when its slot ``M/4 - 1`` was issued. Blocks leave in the order in which they were issued. Between blocks the output
may idle.

``idft_tdata`` carries a pair only while ``idft_tvalid`` is high, and the IDFT must ignore it in
other cycles. The output register and the pipeline stages that feed it are clock-gated and load only
while pairs move through them, so an idle output keeps its last pair. When the next pair follows 16
or more cycles after a pair and ``rst_n`` stays high between them, ``idft_tdata`` keeps the earlier
pair in every cycle between the two. After the last pair of the traffic it keeps that pair for as
long as no block is issued and ``rst_n`` stays high. Between pairs fewer than 16 cycles apart, and
from the fall of ``rst_n`` to the first pair after it, ``idft_tdata`` shows what the idle pipeline
stages hold, which includes SRAM outputs of cycles without a read, so its value there is not
specified. For example, when a block's first pair follows the previous block's last pair by 15
cycles, the last cycle before it may already show another value.

Stream rules
------------

Blocks bind to sets by count. The first ``BLOCKS`` bin blocks of a port after set ``s`` began use
set ``s``, the next ones set ``s + 1``, and so on. A port holds two bin blocks and one set. It
loads set ``s + 1`` once the last block of set ``s`` has been read out of its buffers. Each
stream's input register takes up to two beats ahead of the buffers, so the header of set
``s + 1`` and the beat after it are taken as soon as set ``s`` is whole. Blocks of set ``s + 1``
wait in the bin buffer until that set's last estimate beat is written.

The eight input streams must progress independently: a source must never wait for a transfer on
one stream before it offers data on another, and it must buffer any bin blocks beyond the two that
a port holds. A source that holds its estimate stream back until later bin blocks are taken can
hang the port, because bin blocks wait for their set and the bin buffer has two sides. Likewise a
source that serves the ports one after another can hang the block, because a block is read only
when all four ports hold it.

A block starts once every port holds the first ``M/4 + 1`` beats of it, or the whole block if
it ended sooner, and its whole estimate set. Its slots ``0`` to ``M/4 - 1`` are then issued.
Slot ``M/4`` onward is issued once every port holds the whole block. A block longer than ``M/2``
beats is whole at its ``tlast``, or where it is cut. A block whose ports disagree
on ``PRB``, ``BLOCKS`` or ``BASE`` starts only once every port holds the whole block, since each
port judges its first ``M/4 + 1`` beats by its own ``PRB``. With sources streaming without gaps, a 960-bin block starts exactly
480 cycles after the previous one. A side is not used again for 8 cycles after the last slot of
its block was issued, so back-to-back 1-PRB blocks (6 pairs) start 7 cycles apart on average.
Blocks of 2 PRBs or more of one set run back to back.

``CTRL.RUN`` must be 1 for a block to start. A block that has started always runs to its end.

Errors and their outcome
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Outcome
     - Counter
   * - Invalid set header
     - The header and the following beats up to ``tlast`` are accepted and dropped. The port
       waits for the next header.
     - ``COUNT_HEADER``
   * - Estimate ``tlast`` before estimate beat ``M/2``
     - The set ends there. Missing estimates read as zero.
     - ``COUNT_EST_LENGTH``
   * - No estimate ``tlast`` on estimate beat ``M/2``
     - The set ends after ``M/2`` estimate beats. Later beats up to ``tlast`` are accepted and
       dropped.
     - ``COUNT_EST_LENGTH``
   * - Bin block of ``L`` beats, ``L`` other than ``M/2``
     - The block is read as ``M/2`` beats. Beats from ``L`` on read as zero and beats beyond
       ``M/2`` are ignored. Counted when the block is read.
     - ``COUNT_BIN_LENGTH``
   * - Bin block of ``BINS_PER_PORT/2`` beats (512) without ``tlast``
     - The block ends there. Later beats up to ``tlast`` are accepted and dropped.
     - ``COUNT_BIN_LENGTH``
   * - Ports disagree on ``PRB``, ``BLOCKS`` or ``BASE`` of the block's set
     - Counted once for each block that starts so. The block uses port 0's ``PRB``, ``NVAR`` and
       ``BASE`` on every port, and each port binds its own blocks with its own ``BLOCKS``. Each
       port's block is then read, zero-filled and judged for ``COUNT_BIN_LENGTH`` with port 0's
       ``M``.
     - ``COUNT_MISMATCH``
   * - Zero denominator (no energy and ``NVAR`` of 0)
     - The pair is output as zero.
     - none

Zero estimates make ``g`` and ``m`` zero, so with a nonzero ``NVAR`` such bins come out as zero.
``NVAR`` is not compared between ports, and port 0's is used. A header or estimate length error is
counted when the port loads its set, so for set ``s + 1`` not before the last block of set ``s``
has been read out.

AHB-Lite register map
---------------------

Only 32-bit, word-aligned transfers are supported. A transfer with ``hsize`` other than 2, with
``haddr[1:0]`` other than 0, or to an address not in the table below gets an ERROR response
(two cycles, as AHB-Lite defines). Writes to read-only registers are ignored with an OKAY
response. Registers marked core live in the ``clk`` domain and are reached over a four-phase
request and acknowledge handshake, so their transfers take wait states. While the core domain
is in reset, every transfer to a core register or to the table gets an ERROR response.

========== ===================== ====== ======== ==============================================================
Address    Name                  Access Domain   Description
========== ===================== ====== ======== ==============================================================
0x000      ``ID``                RO     fabric   0x5E4B_0100
0x004      ``CTRL``              RW     fabric   bit 0 ``RUN`` (reset 0): blocks may start
0x008      ``STATUS``            RO     fabric   bit 0 ``CORE_RESET``: core domain in reset; bit 1 ``BUSY``:
                                                 a block is in flight, from the issue of its first slot
                                                 until its last pair has left on ``idft_*``
0x010      ``COUNT_BLOCKS``      RW     core     Blocks sent to the IDFT, 32 bits, wraps; a write clears it
0x014      ``COUNT_MISMATCH``    RW     core     16 bits, saturates; a write clears it
0x018      ``COUNT_BIN_LENGTH``  RW     core     16 bits, saturates, one count per port and block; a write clears it
0x01C      ``COUNT_EST_LENGTH``  RW     core     16 bits, saturates, one count per port and set; a write clears it
0x020      ``COUNT_HEADER``      RW     core     16 bits, saturates, one count per port and header; a write clears it
0x800      ``TABLE``             RW     core     Filter table, 256 words of 64 bits, 0x800 to 0xFFF
========== ===================== ====== ======== ==============================================================

A counter event in the same cycle as a clearing write is kept, so the counter reads 1 after
the write. Status fields read through ``STATUS`` pass through two-flop synchronizers, so they lag the core
domain by up to three ``hclk`` cycles. Unused register bits read as zero.

The filter table
^^^^^^^^^^^^^^^^

Table word ``w`` is at byte address ``0x800 + 8w`` (bits 31:0) and ``0x804 + 8w`` (bits 63:32).
The table SRAM has no write mask, so a word is written in two transfers: a write to the low half
only loads a holding register in the fabric domain, and a write to the high half writes the whole
word, with the holding register as its low half. A read of either half reads the word from the
SRAM. Software therefore writes the low half first. The holding register is cleared by
``hresetn``. A low-half write that gets ERROR leaves it unchanged.

The equalizer reads the table while it runs. A table access by AHB waits for the first core cycle
in which the pipeline does not read the table. The pipeline reads the table only when it moves to
a new table word, at most once every slot, so accesses are served within a few cycles except
during back-to-back blocks of 10 PRBs or fewer, where a wait can last until such traffic pauses.
An AHB write to a filter that a block in flight uses gives that block old gains up to some slot
and new gains after it; which slot is free. Software loads a filter before the first set that
names it, and reloads only filters that no set in flight uses.

The content of a filter is described in the plan (section "Filter compensation").

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Reset
     - Minimum length
     - Effect of that reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles and 2 ``hclk`` cycles
     - The core domain is cleared: both buffers are emptied, blocks and sets in flight are
       discarded, the pipelines are emptied and the counters cleared. Every ``tready`` and
       ``idft_tvalid`` is low from the cycle ``rst_n`` falls. Table contents are kept. Transfers
       to core registers and the table get ERROR until the fabric sees the core leave reset.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - The fabric domain is cleared: ``CTRL.RUN`` returns to 0, so no new block starts, and a
       pending access is dropped. ``hreadyout`` is high and ``hresp`` OKAY from the cycle
       ``hresetn`` falls. The core domain, the table and the counters are kept. A table write
       or counter clear that has already crossed to the core domain completes.

``rst_n`` may fall and rise at any time. It passes a two-flop synchronizer and reaches the spine
and the four partitions over equal registered paths, so they leave reset in the same cycle. The
minimum length covers the synchronizer, the distribution registers, the clock-gate latch and one
clearing edge, and the fabric's synchronizer of ``STATUS.CORE_RESET``, which must see the reset.
Every clock gate is held open while its domain is in reset. In functional mode ``tready`` rises no
earlier than the fifth rising edge of ``clk`` after ``rst_n`` rises, in test mode the third.

``hresetn`` must be released synchronously to ``hclk``, as AMBA AHB-Lite defines, and meets the
AHB input timing. It resets the fabric flops directly, so a transfer whose address phase is in the
first cycle after release is served normally. A transfer whose address phase falls while
``hresetn`` is low is ignored.

A four-phase handshake carries each core-register or table access from ``hclk`` to ``clk``. A
reset of either side alone returns that side to idle, and the other side completes or abandons
its phase, so the next access after either reset is served. When the fabric sees the core
domain in reset while an access waits, it ends the access with ERROR, also if the acknowledge
arrives in the same cycle. A table write ended so may or may not have reached the table.

In test mode (``test_mode`` = 1) the core reset synchronizer is bypassed, so ``rst_n`` drives the
core reset directly, and ``scan_en`` opens every clock gate.

Port partition ports
--------------------

``eq_port`` is hardened once and placed four times. Its stream ports are those of one receive
port of the top with the ``rx<p>_`` prefix shortened to ``rx_``. All outputs are registered,
except the two ``tready`` outputs, which are gated by ``rst_pin_n``.

========================= ===== ====== =============================================================
Port                      Dir   Width  Description
========================= ===== ====== =============================================================
``clk``                   in    1
``rst_n``                 in    1      Synchronized core reset from the spine, registered inside
``rst_pin_n``             in    1      The raw ``rst_n`` pin, gates both ``tready`` outputs
``rx_bin_*``              -     -      The port's bin stream
``rx_est_*``              -     -      The port's estimate stream
``sp_cmd_valid``          in    1      Slot command from the sequencer
``sp_cmd_slot``           in    9      Slot index ``p``
``sp_cmd_prb``            in    7      ``PRB`` of the block
``sp_cmd_last``           in    1      Last slot of the block
``sp_side_first``         out   2      Per buffer side: its block may start (the first ``M/4 + 1``
                                       beats, or the whole block if shorter, and the whole set
                                       are held)
``sp_side_full``          out   2      Per buffer side: its whole block and set are held
``sp_set_valid``          out   1      A valid set is loaded
``sp_set_prb``            out   7      That set's ``PRB``
``sp_set_blocks``         out   8      ``BLOCKS``
``sp_set_nvar``           out   32     ``NVAR``
``sp_set_base``           out   8      ``BASE``
``sp_term_valid``         out   1      Terms of one slot
``sp_m_lo_re``            out   33     ``m_lo``, signed
``sp_m_lo_im``            out   33
``sp_m_hi_re``            out   33     ``m_hi``, signed
``sp_m_hi_im``            out   33
``sp_g_lo``               out   32     ``g_lo``, unsigned
``sp_g_hi``               out   32     ``g_hi``, unsigned
``sp_count_bin_length``   out   1      One-cycle pulse per counted bin length error
``sp_count_est_length``   out   1      One-cycle pulse per counted estimate length error
``sp_count_header``       out   1      One-cycle pulse per invalid header
``scan_en``               in    1
``scan_in``               in    4      Four chains
``scan_out``              out   4
========================= ===== ====== =============================================================

The sequencer issues blocks on sides 0, 1, 0, 1 and so on from reset, so side ``b mod 2`` holds
block ``b`` in every port. The terms of a slot leave ``sp_term_*`` exactly 8 cycles after its
command arrives at ``sp_cmd_*``: command register, address stage, SRAM read, pair assembly,
three product stages and the output register. After the last slot of a side, that side's
``sp_side_first`` and ``sp_side_full`` fall within 4 cycles of ``sp_cmd_last`` arriving.

The term outputs carry a slot's terms only in the cycle in which ``sp_term_valid`` is high. In
other cycles, during a core reset too, they show what the clock-gated product stages hold, and
their value is not specified.
