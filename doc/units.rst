Unit interfaces
===============

The block is one flat level, ``woodlark_iob``, built from the units below. This page fixes the
signals between units, so that each unit can be written and tested on its own. Signal names are
the port names of the units, and the top joins equal names.

Common conventions
------------------

* ``clk`` domain units take ``clk`` and ``rst_n`` (the synchronized reset, active low, synchronous
  in every unit). ``hclk`` units take ``hclk`` and ``hresetn`` alike.
* ``TRACKER_DEPTH`` (D, 160 to 256) is a parameter of the top passed to every unit that needs it.
  Ring indices are 8 bits and wrap at D. Ring pointers carry a lap bit above the index (9 bits) and
  wrap at 2 D.
* A ``_valid`` without a ``_ready`` is a one-cycle event that the receiver must take.
* Every unit registers its outputs unless this page says otherwise.

Receive and write path (``woodlark_tlp_rx``, ``woodlark_hdr_decode``, ``woodlark_line_split``,
``woodlark_wr_align``, ``woodlark_wr_buffer``, ``woodlark_wr_table``)
---------------------------------------------------------------------------------------------

TLPs pass in order through one pipeline up to the write allocation point in
``woodlark_line_split``. A write line takes the write ring's tail entry when its first beat reaches
that point, and a non-posted header reaches it only after every line of every earlier write has an
entry, so the boundary that the scoreboard records for it covers all earlier writes. The
non-posted header then leaves the posted pipeline for the header queue, so a read waiting for read
ring entries never holds the receive interface.

Write ring allocation (scoreboard to line splitter)

===================== ===== =====================================================================
``wr_alloc_idx[7:0]`` out   Index of the tail entry, the next to be allocated
``wr_alloc_ok``       out   The tail entry is free
``wr_alloc``          in    Pulse: the splitter takes the tail entry (at most one a cycle)
===================== ===== =====================================================================

Write request (line splitter to scoreboard), one pulse per line, in allocation order, no ready

======================== ==================================================================
``wreq_valid``           All beats of the line are in the write buffer and its row is in the
                         write table, so a buffer or table read accepted in this cycle or later
                         returns them
``wreq_idx[7:0]``        Its entry
``wreq_addr[51:6]``      Line address
``wreq_full``            All 64 bytes enabled (WriteUniqueFull), else WriteUniquePtl
``wreq_beats[1:0]``      Beats with enabled bytes, bit 0 for bytes 0 to 31 and bit 1 for bytes
                         32 to 63. A line with one bit set is a 32-byte write of that half with
                         one data beat. A line with no enabled byte has bit 0 set
======================== ==================================================================

Non-posted header at the allocation point (line splitter to scoreboard), no ready

======================== ==================================================================
``np_push``              Pulse: a non-posted TLP passes the allocation point. The scoreboard
                         records its boundary as the tail after any ``wr_alloc`` of the same
                         cycle
``np_line_addr[51:6]``   Its first line
``np_lines[6:0]``        Its line count, 1 to 65 (0 for a UR request, which takes one read
                         ring entry and issues nothing)
``np_relaxed``           Relaxed Ordering set (a UR request is pushed as relaxed)
======================== ==================================================================

The push never waits. ``woodlark_tlp_rx`` lets a non-posted TLP in only while a descriptor and a
header queue entry are kept for it, and it counts non-posted TLPs from these signals:

======================== ==================================================================
``np_drop``              (decoder) Pulse: a non-posted TLP is discarded and never reaches the
                         allocation point
``np_push``              (splitter) As above
``np_pop``               (splitter) Pulse: the header at the head of the header queue requests
                         the read ring entry of its last line and leaves the queue. The entry
                         is always granted in the next cycle
``np_space``             (scoreboard, registered) Room for two more descriptors, counting
                         every push and retirement up to the cycle before
======================== ==================================================================

Read ring allocation (scoreboard to line splitter): ``rd_alloc_idx[7:0]``, ``rd_alloc_ok``, and
``rd_alloc`` (in, at most every other cycle), as for the write ring. Entries are taken for the
lines of non-posted TLPs in ``np_push`` order, one entry per line and one for a UR request. In the
cycle of ``rd_alloc`` the splitter writes the entry's completion table row.

Completion table write (line splitter to completion table), no ready: ``ctab_wr_valid``,
``ctab_wr_idx[7:0]``, ``ctab_wr_data[63:0]``. Row layout:

=========== ===================================================================
Bits        Field
=========== ===================================================================
15:0        Requester ID
25:16       Tag (10 bits)
37:26       Byte count: bytes remaining including this completion (4096 as 0)
44:38       Lower address of this completion
49:45       DW count of this completion, 1 to 16
53:50       Index of its first DW within the line, 0 to 15
56:54       TC
59:57       Attr {IDO, RO, NS}
60          Last line of the TLP
61          UR request: no data, one Cpl with status UR
63:62       0
=========== ===================================================================

Write buffer read (issue unit to write buffer): ``wbuf_rd_valid``, ``wbuf_rd_ready``,
``wbuf_rd_idx[7:0]``, ``wbuf_rd_beat``. The response (``wbuf_rdata_valid``, ``wbuf_rdata[255:0]``)
comes in request order, with no ready, so the issue unit keeps room for every accepted request.
It comes three cycles after the request is taken when no earlier request is still waiting to be
read and the writer leaves its bank free, and later otherwise. The issue unit sends TXDAT at one
beat a cycle only while responses take three cycles (*Woodlark-IOB specification*, Data buffer
banks).

Write table read (scoreboard and issue unit to write table): ``wtab_rd_valid``, ``wtab_rd_ready``,
``wtab_rd_idx[7:0]``. The response (``wtab_rdata_valid``, ``wtab_rdata[127:0]``) comes in request
order with no ready. Row layout: line address [51:6] in 45:0, byte enables in 109:46, full in 110, 0 above.

An entry's buffer row and table row are written again only after the scoreboard frees the entry,
and the scoreboard frees it only after every read of it has returned.

Scoreboard, issue unit and link layer (``woodlark_order_sb``, ``woodlark_chi_issue``, ``woodlark_chi_link``)
------------------------------------------------------------------------------------------------------------

These three units own the CHI ports and everything named above on the scoreboard side. Read data
leaves them toward the completion path as:

======================== ==================================================================
``cdat_valid``           A CompData beat for an outstanding read entry
``cdat_idx[7:0]``        Read ring entry (TxnID bits 7:0)
``cdat_beat``            DataID bit 1 (0 for bytes 0 to 31 of the line)
``cdat_data[255:0]``     Data
``cdat_err[1:0]``        RespErr (DERR gives a poisoned completion, NDERR a Completer Abort)
``cfail_valid``          A read entry ends without data (RetryAck), giving a Completer Abort
``cfail_idx[7:0]``       Its entry
======================== ==================================================================

``rd_free`` (in, from the completion builder) frees the oldest read ring entry. ``links_run_next``
(out) is high when both links are in RUN in the next cycle, and ``sb_idle`` (out) while both rings
are empty and nothing is queued. ``woodlark_tlp_rx`` turns ``sb_idle`` into ``bridge_idle``, which is also low while a TLP is
in progress at the port or a beat is in the capture, skid, decoder or aligner registers, and for
one cycle after, because a line or token leaves that path a cycle before ``sb_idle`` falls for it.
The teardown after LINK_EN 0, LINK_STATUS.IDLE and the take of new node IDs all wait for
``bridge_idle``.

Completion path (``woodlark_cpl_buffer``, ``woodlark_cpl_table``, ``woodlark_cpl_build``, ``woodlark_tlp_tx``)
--------------------------------------------------------------------------------------------------------------

The completion builder follows the read ring itself: it sees every ``rd_alloc`` (with
``rd_alloc_idx``) and ``ctab_wr_valid``, walks the entries in allocation order, waits for both
beats of a line (or ``cfail_valid``, while a UR row waits for nothing), sends one completion a line, and
pulses ``rd_free`` for each entry it retires. After a UR or CA completion the remaining lines of
that TLP are retired without TLPs once their data or failure has arrived.

Registers and crossing (``woodlark_regs``, ``woodlark_cdc``)
------------------------------------------------------------

Configuration on ``clk`` (from the crossing): ``cfg_loaded``, ``cfg_link_en``, ``cfg_src_id[10:0]``,
``cfg_tgt_id[10:0]``, ``cfg_completer_id[15:0]``, ``cfg_memattr[3:0]``, ``cfg_snpattr``,
``cfg_qos[3:0]``. ``cfg_loaded`` rises with the first transfer after ``rst_n`` and stays high.

Events on ``clk`` (to the crossing), one-cycle pulses: ``ev_retry``, ``ev_write_err``,
``ev_read_err``, ``ev_ur``, ``ev_malformed``, ``ev_poisoned``, ``ev_message``, ``ev_unexpected``,
``ev_pcrd_grant``, and ``ev_err_addr_valid`` with ``ev_err_addr[51:6]``. Link state on ``clk``:
``tx_link_state[1:0]``, ``rx_link_state[1:0]`` (0 STOP, 1 ACTIVATE, 2 RUN, 3 DEACTIVATE),
``bridge_idle``.

Wrappers
--------

================================ ==========================================================
``woodlark_sram_256x128``        ``clk``, ``scan_en``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``,
                                 ``rdata[127:0]`` (one cycle after a read). ``fakeram_256x128``,
                                 chip enable held off while ``scan_en`` is high
``woodlark_sram_256x64``         The same with 64 bits, ``fakeram_256x64``
``woodlark_clock_gate``          ``clk``, ``enable``, ``test_enable``, ``gated_clk``: ICGx1_ASAP7_75t_R
``woodlark_sync``                ``clk``, ``rst_n``, ``d``, ``q``: two flip-flops, parameter WIDTH
``woodlark_reset_sync``          ``clk``, ``rst_n_in``, ``test_mode``, ``rst_n_out``: asserted at once,
                                 released after two edges, bypassed in test mode
================================ ==========================================================
