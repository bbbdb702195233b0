Woodlark-IOB interface
======================

Woodlark-IOB takes memory requests from the PCIe controller's transaction layer, issues them to the
mesh as CHI requests, and returns read completions to the controller. This page gives what is seen
at every port and register, so that the block can be verified from it alone.

Every input is captured by a register at the boundary and every output comes from one, so no
combinational path runs through the block.

Ports
-----

TLP receive (``clk``, west edge, north half)

======================= ===== ======= ==========================================================
Port                    Dir   Width   Meaning
======================= ===== ======= ==========================================================
``tlp_rx_valid``        in    1       A beat is offered
``tlp_rx_ready``        out   1       The beat is taken in a cycle in which valid and ready are both high
``tlp_rx_sop``          in    1       First beat of a TLP, with ``tlp_rx_hdr`` valid
``tlp_rx_eop``          in    1       Last beat of a TLP
``tlp_rx_hdr``          in    128     TLP header, DW0 in bits 31:0 up to DW3 in bits 127:96
``tlp_rx_data``         in    256     Payload, DW *i* of the beat in bits 32 *i* + 31 : 32 *i*
``tlp_rx_dwen``         in    8       Bit *i* set when DW *i* of the beat carries payload
``tlp_rx_np_ready``     out   1       A non-posted TLP may start in this cycle
======================= ===== ======= ==========================================================

TLP transmit (``clk``, west edge, south half)

======================= ===== ======= ==========================================================
``tlp_tx_valid``        out   1       A completion beat is offered
``tlp_tx_ready``        in    1       The beat is taken when valid and ready are both high
``tlp_tx_sop``          out   1       First beat, with ``tlp_tx_hdr`` valid
``tlp_tx_eop``          out   1       Last beat
``tlp_tx_hdr``          out   128     Completion header, DW0 in bits 31:0 and bits 127:96 at 0
``tlp_tx_data``         out   256     Payload, first DW of the completion in DW 0 of the first beat
``tlp_tx_dwen``         out   8       DWs of the beat that carry payload
======================= ===== ======= ==========================================================

CHI (``clk``, east edge). Each channel has ``flitpend``, ``flitv``, ``flit`` and ``lcrdv``.
The bridge does not read ``chi_rxrsp_flitpend`` or ``chi_rxdat_flitpend``.

======================= ===== ======= ==========================================================
``chi_txreq_*``         out   152     Request flits (``chi_txreq_lcrdv`` is an input)
``chi_txrsp_*``         out   73      CompAck flits (``chi_txrsp_lcrdv`` is an input)
``chi_txdat_*``         out   382     Write data flits (``chi_txdat_lcrdv`` is an input)
``chi_rxrsp_*``         in    73      Responses (``chi_rxrsp_lcrdv`` is an output)
``chi_rxdat_*``         in    382     Read data (``chi_rxdat_lcrdv`` is an output)
``chi_txlinkactivereq`` out   1       Transmit link activation request
``chi_txlinkactiveack`` in    1
``chi_rxlinkactivereq`` in    1       Receive link activation request from the mesh
``chi_rxlinkactiveack`` out   1
``chi_txsactive``       out   1       High while any transaction is outstanding or queued
``chi_rxsactive``       in    1       Taken and ignored
======================= ===== ======= ==========================================================

AHB-Lite slave (``hclk``, south edge). The inputs are ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]`` and ``ahb_hready``, and the outputs are ``ahb_hreadyout``, ``ahb_hrdata[31:0]``
and ``ahb_hresp``. Only 32-bit accesses are supported. Any other size, and any address outside the
register map, gets an ERROR response (two cycles, as AHB-Lite requires). ``ahb_htrans[0]`` is not
read, so SEQ is handled as NONSEQ and BUSY as IDLE. ``hburst`` and ``hprot``
are taken and ignored. ``ahb_hrdata`` is valid only in the data phase of a read transfer with an
OKAY response, in the cycle in which ``ahb_hreadyout`` is high. At any other time, including wait
states, write transfers, ERROR responses, idle cycles and reset, its value is undefined, as the
AMBA AHB protocol allows.

Clocks, resets and test (south edge): ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``,
``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``. In function, ``scan_en`` and ``test_mode``
are 0, and each ``scan_out`` follows the last flop of its chain, so it must be ignored.

TLP formats
-----------

Each header DW is numbered as in the PCI Express Base Specification figures, so bit 31 of DW0 is
bit 7 of header byte 0. Payload bytes are little-endian: byte 4 *i* + *k* of a beat is in bits
32 *i* + 8 *k* + 7 : 32 *i* + 8 *k*. The first payload DW is in DW 0 of the sop beat whatever the
address, and every beat but the last has all ``dwen`` bits set. A TLP without payload is one beat
with sop, eop and ``dwen`` of 0. An eop beat whose ``dwen`` ends before or after the last DW of
Length counts as an early or late eop.

Header fields used (DW0): Fmt [31:29], Type [28:24], T9 [23], TC [22:20], T8 [19], Attr[2] [18],
TD [15], EP [14], Attr[1:0] [13:12], Length [9:0] (0 means 1024 DW). DW1 of a request: Requester
ID [31:16], Tag[7:0] [15:8], Last DW BE [7:4], First DW BE [3:0]. The tag is 10 bits with T9 and T8
above Tag[7:0]. The address is in DW2 [31:2] of a 3DW header, and in DW2 (Address[63:32]) and
DW3 [31:2] of a 4DW header. AT, TH, LN and the processing hint are taken and ignored. TD is
ignored too, because the controller checks and removes any ECRC before this interface, so no beat
carries a digest.

In the completion header sent, DW0 has Fmt 010 (CplD) or 000 (Cpl), Type 01010, T9, TC, T8 and
Attr as the request, and Length. DW1 has Completer ID [31:16] (register), Status [15:13] (000 SC,
001 UR, 100 CA), BCM 0 and Byte Count [11:0]. DW2 has Requester ID [31:16], Tag[7:0] [15:8] and
Lower Address [6:0]. EP is set on a CplD whose line returned DERR, and all other header bits are 0.

Classification
--------------

========================================= ======================================================
TLP                                       Outcome
========================================= ======================================================
MWr, 3DW or 4DW, EP 0, address below 2^52 Written as line requests (see below)
MWr with EP 1                             Discarded, poisoned counter, STATUS.POISONED
MWr with an address bit 52 or above set   Discarded, unsupported counter, STATUS.UR
MRd, 3DW or 4DW, address below 2^52       Read, one completion per 64-byte line (RCB 64 bytes).
                                          A zero-length MRd issues a ReadOnce of its line,
                                          ordered like any read, and gets one CplD of one DW
                                          with Byte Count 1
MRd with an address bit 52 or above set   One Cpl with status UR
Other non-posted (MRdLk, IO, Cfg, atomic) One Cpl with status UR
Msg, MsgD                                 Discarded, message counter
Cpl, CplD                                 Discarded, unexpected-completion counter
Any request crossing a 4 KB boundary      Malformed: discarded, malformed counter
MWr whose eop comes early                 Lines delivered are written with the bytes received,
                                          malformed counter. A long malformed write can therefore be
                                          partly performed.
MWr whose eop comes late                  Bytes beyond Length are discarded, malformed counter
========================================= ======================================================

The rows are tried in the order of the PCIe receive rules, malformed checks first. A memory request
that crosses a 4 KB boundary is malformed whatever its address or EP, so an MRd that crosses one
with an address bit 52 or above set is counted as malformed and gets no completion. Of the rest,
an address bit 52 or above set decides before EP, so a poisoned MWr there counts as unsupported.
A poisoned or unsupported MWr whose eop comes early or late counts as malformed and writes nothing.

EP on a TLP without payload is ignored. A non-posted TLP may start (sop beat taken) only in a
cycle in which ``tlp_rx_np_ready`` is high, and the bridge may still refuse the beat with
``tlp_rx_ready``. The flag is high only while the bridge has room for two more non-posted TLPs in
its header queue (8) and its descriptor table (16), counting every non-posted TLP already taken,
as *Woodlark-IOB specification*, "Non-posted header queue", gives in full. Two consequences can be
seen at the port. After a non-posted TLP starts in cycle *n*, the flag is low in cycle *n* + 2, so
at most two start in consecutive cycles. While every non-posted TLP taken waits behind an
unobserved write, the flag is never high with 16 of them held.

Write lines
-----------

A write is cut at 64-byte line boundaries. A line whose 64 bytes are all written goes out as
WriteUniqueFull, any other as WriteUniquePtl with the byte enables of the bytes received (First
and Last DW BE apply to the first and last DW of the TLP). A WriteUniquePtl whose enabled bytes all
lie in one 32-byte half of the line is a 32-byte write of that half, with one data beat, so a
stream of writes that start or end in mid-line costs TXDAT only the beats that carry its bytes. A
write with no enabled byte issues nothing. Each line's REQ goes out only after all its beats are in
(for a write whose eop comes early, all the beats it delivered). The first line of a posted write
reaches ``chi_txreq_flitv`` at most 6 cycles after the cycle in which its sop beat was taken, when
nothing else contends.

The receive port takes one beat a cycle, with one exception. The aligner shifts a write's payload
to its address, and a write whose shifted payload covers one more 32-byte beat than it arrived in
(a single-beat write at offset 16 covers bytes 16 to 47 of its line, for example) needs one more
cycle to write that beat, in which the receive port may refuse the next one. A stream of
single-beat writes at offset 16 therefore runs at about half a beat a cycle. The bench measures
only streams without this extra beat (the ``unaligned`` run starts its writes 32 bytes into a
line).

CHI flits
---------

CHI Issue E field layout with 11-bit node IDs, 52-bit addresses and 12-bit TxnIDs, no MPAM, RSVDC,
DataCheck or Poison fields. Bits from 0 upward:

REQ (152): QoS 3:0, TgtID 14:4, SrcID 25:15, TxnID 37:26, ReturnNID 48:38, StashNIDValid 49,
ReturnTxnID 61:50, Opcode 68:62, Size 71:69, Addr 123:72, NS 124, LikelyShared 125, AllowRetry 126,
Order 128:127, PCrdType 132:129, MemAttr 136:133, SnpAttr 137, DoDWT 138, PGroupID 146:139,
Excl 147, ExpCompAck 148, TagOp 150:149, TraceTag 151.

RSP (73): QoS 3:0, TgtID 14:4, SrcID 25:15, TxnID 37:26, Opcode 42:38, RespErr 44:43, Resp 47:45,
FwdState 50:48, CBusy 53:51, DBID 65:54, PCrdType 69:66, TagOp 71:70, TraceTag 72.

DAT (382): QoS 3:0, TgtID 14:4, SrcID 25:15, TxnID 37:26, HomeNID 48:38, Opcode 52:49,
RespErr 54:53, Resp 57:55, DataSource 61:58, CBusy 64:62, DBID 76:65, CCID 78:77, DataID 80:79,
TagOp 82:81, Tag 90:83, TU 92:91, TraceTag 93, BE 125:94, Data 381:126.

Opcodes: REQ ReadOnce 0x03, WriteUniquePtl 0x18, WriteUniqueFull 0x19, link credit return 0x00.
RSP CompAck 0x2, RetryAck 0x3, Comp 0x4, CompDBIDResp 0x5, DBIDResp 0x6, PCrdGrant 0x7, link
credit return 0x0. DAT NonCopyBackWrData 0x3, CompData 0x4, link credit return 0x0.

Requests: TgtID and SrcID from NODE_ID, TxnID = {3'b000, ring, index} with ring 0 for writes and 1
for reads, Size 6 (64 bytes) and Addr the line address with bits 5:0 zero, NS 1 (Non-secure,
since every request comes from a device behind the root port), AllowRetry 1, Order 0, MemAttr,
SnpAttr and QoS from MEM_ATTR, ExpCompAck 1 on writes and 0 on reads, other fields 0. A 32-byte
write has Size 5 and Addr bit 5 set when it writes the upper half, with bits 4:0 zero.
Write data: two beats a line, DataID 0 (bytes 0 to 31) and 2 (bytes 32 to 63), or for a 32-byte
write the one beat of its half with that half's DataID, TgtID = SrcID of the
DBIDResp or CompDBIDResp, TxnID = its DBID, BE per byte. CompAck: TgtID = the home's SrcID, TxnID =
the DBID. Write data and CompAck flits take SrcID and QoS as requests do and have all other fields
at 0, and a link credit return flit is all zeros. CompData beats are matched by TxnID and DataID.

The responses accepted on RSP are DBIDResp, Comp and CompDBIDResp for a write, RetryAck for either,
and PCrdGrant (counted and dropped). A response or data flit that the addressed entry does not
expect is counted and dropped. The bridge reads only Opcode, TxnID, SrcID, DBID and RespErr bit 1
of a response, so DERR and NDERR both count as a write error. Of read data it reads only Opcode,
TxnID, RespErr, DataID and Data.

Link layer: standard CHI link activation (STOP, ACTIVATE, RUN, DEACTIVATE) on each direction. The
bridge raises ``chi_txlinkactivereq`` once CTRL.LINK_EN is set and the configuration has arrived.
It acknowledges ``chi_rxlinkactivereq`` and then grants the mesh 15 credits on RXRSP and RXDAT, one
a cycle. A flit needs a credit. Credits held when a link leaves RUN are returned with link credit
return flits. ``tlp_rx_ready`` is low from the second cycle after the mesh lowers
``chi_rxlinkactivereq``; a TLP taken before then is served once the link is back in RUN.

Ordering at the ports
---------------------

================================================ ==============================================
Requests meeting on one address or resource      Outcome
================================================ ==============================================
Two writes to one line                           Observed in TLP order (CompAck order), and memory
                                                 holds the later write's bytes
Writes to different lines                        REQs may leave out of TLP order when a line
                                                 waits for an older write with its 64 KB tag.
                                                 CompAcks still leave in TLP order
A line that waits and lines behind it            Up to 16 lines can wait at depth 160 without
                                                 holding any other line. Of the lines able to
                                                 issue, waiting lines go oldest first, ahead of
                                                 lines that never waited
A read after a write to the same line, ordered   The read is issued only after the write's Comp,
                                                 so it returns the written data
A relaxed-ordered read after a write             Order free, the read may return old or new data
Reads among themselves                           Order free on CHI. Completions leave in request
                                                 order over all non-posted TLPs
Completions of one tag                           In address order, and none follows a UR or CA
                                                 completion of that request
A posted TLP behind a non-posted one             Never blocked by it (``tlp_rx_np_ready``)
================================================ ==============================================

Registers
---------

Registers are 32-bit, on ``hclk``. Reserved bits read 0. Writes to reserved bits have no effect.

======== ================ ===== ================================================================
Offset   Name             Type  Fields (reset)
======== ================ ===== ================================================================
0x000    ID               RO    0x574C4B01
0x004    CTRL             RW    [0] LINK_EN (0)
0x008    NODE_ID          RW    [10:0] SRC_ID (0x001), [26:16] TGT_ID (0x000)
0x00C    COMPLETER_ID     RW    [15:0] (0x0000)
0x010    MEM_ATTR         RW    [3:0] MemAttr (0xD), [4] SnpAttr (1), [11:8] QoS (0)
0x020    STATUS           W1C   Sticky: [0] RETRY, [1] WRITE_ERR, [2] READ_ERR, [3] UR,
                                [4] MALFORMED, [5] POISONED, [6] MESSAGE, [7] UNEXPECTED,
                                [8] PCRD_GRANT
0x024    LINK_STATUS      RO    [0] CONFIG_LOADED, [2:1] TX link state, [4:3] RX link state
                                (0 STOP, 1 ACTIVATE, 2 RUN, 3 DEACTIVATE), [5] IDLE (both rings
                                empty and no TLP between the receive port and the rings)
0x030    RETRY_COUNT      RO    16-bit wrapping event counters, one a register in the order of
0x034    WRITE_ERR_COUNT  RO    the STATUS bits
0x038    READ_ERR_COUNT   RO
0x03C    UR_COUNT         RO
0x040    MALFORMED_COUNT  RO
0x044    POISONED_COUNT   RO
0x048    MESSAGE_COUNT    RO
0x04C    UNEXPECTED_COUNT RO
0x050    PCRD_GRANT_COUNT RO
0x060    ERR_ADDR_LO      RO    Line address [31:6] in [31:6] of the last failed or retried write
                                (0)
0x064    ERR_ADDR_HI      RO    Line address [51:32] in [19:0] (0)
======== ================ ===== ================================================================

The counters and ERR_ADDR are kept on ``clk`` and copied to ``hclk`` continuously, and STATUS is an
``hclk`` register. ``rst_n`` alone restarts the counters and ERR_ADDR at 0 and keeps STATUS.
``hresetn`` alone clears STATUS and keeps the counts and ERR_ADDR. The first copy after either
reset sets no STATUS bit. A register read that starts 64 clk cycles after an event shows it. A
STATUS bit is set by any new event and cleared by writing 1.

A TLP's event happens when the header decoder has classified it (at its eop beat where the eop
decides), which can be later than the port while earlier write lines wait for ring entries. Every
UR completion and every MWr discarded as unsupported counts in UR_COUNT. READ_ERR_COUNT counts
each CompData beat with RespErr DERR or NDERR, so one line can count twice.

The register file answers every transfer from ``hclk`` registers alone, so the number of wait
states is fixed and never depends on ``clk`` or on earlier transfers. A wait state is a cycle of the
data phase with ``ahb_hreadyout`` low.

============================== =========== ===========================================================
Transfer                       Wait states Data phase
============================== =========== ===========================================================
OKAY write                     0           One cycle. The register takes the value at the end of it.
OKAY read                      1           Two cycles. ``ahb_hrdata`` is valid in the second, with
                                           ``ahb_hreadyout`` high.
ERROR                          1           Two cycles from the first cycle of the data phase:
                                           ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both
                                           high. The transfer has no effect.
Register file in reset         0           One cycle, OKAY, with no effect (see Resets).
============================== =========== ===========================================================

A read right behind a write returns the value written, because the read data is formed in the
read's wait state, after the write has taken effect.

Resets
------

``rst_n`` and ``hresetn`` are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each must be held low for at least 16 ns (16 clk and 4 hclk
cycles). While a domain is in reset its ports accept nothing: ``tlp_rx_ready``,
``tlp_rx_np_ready``, ``tlp_tx_valid``, every ``flitv``, ``lcrdv`` and link request, and
``ahb_hreadyout`` high with OKAY and no effect for AHB.

``rst_n`` alone clears every request, ring, credit and link state, and restarts the counters and
ERR_ADDR at 0. The mesh port of this requester must be reset with it, because outstanding CHI
transactions are lost. The hclk registers, STATUS among them, keep their values. The configuration
is sent to clk again and ``tlp_rx_ready`` stays low until it has arrived and both links are in RUN.
``hresetn`` alone returns the registers to their reset values and clears STATUS, while the counts
and ERR_ADDR are kept on clk and come back with the next copy. The register values reach clk with
the next configuration transfer (LINK_EN 0 then stops new TLPs, drains what is outstanding and takes
the transmit link down).
