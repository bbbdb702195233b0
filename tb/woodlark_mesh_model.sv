// CHI mesh model: link layer, home node for WriteUnique and ReadOnce, and memory
`timescale 1ns/1ps

package woodlark_mesh_pkg;
  import woodlark_tb_pkg::*;
  import woodlark_ref_pkg::*;

  class mesh_txn;
    bit is_read;
    bit [11:0] txn_id;
    longint line;
    bit [10:0] home;
    bit [10:0] requester;
    longint arrived;
    int error;

    write_line write;
    bit [11:0] dbid;
    bit dbid_sent;
    longint dbid_cycle;
    bit comp_sent;
    longint comp_cycle;
    bit retried;
    bit [1:0] beats_in;
    // Halves that the write carries: both for Size 6, one for a 32-byte write (Size 5)
    bit [1:0] beats_expected;
    bit [511:0] data;
    bit [63:0] enables;
    bit acked;
    bit released;

    read_line part;
    longint due;
    bit [511:0] snapshot;
    bit [1:0] beats_out;
    bit high_first;
    bit [1:0] error_beats;
  endclass

  class rsp_item;
    longint due;
    bit [4:0] opcode;
    mesh_txn txn;
    bit [11:0] txn_id;
    bit [1:0] resp_err;
    bit [3:0] pcrd_type;
    bit stale;
  endclass

  class mesh_line;
    mesh_txn writes[$];
  endclass

  localparam int PLAN_COMBINED = 0;
  localparam int PLAN_DBID_FIRST = 1;
  localparam int PLAN_COMP_FIRST = 2;

  // Order of the link credit returns when the mesh takes the receive link down
  localparam int RETURN_TOGETHER = 0;
  localparam int RETURN_RSP_FIRST = 1;
  localparam int RETURN_DAT_FIRST = 2;
endpackage

module woodlark_mesh_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         txreq_flitpend,
  input  logic         txreq_flitv,
  input  logic [151:0] txreq_flit,
  output logic         txreq_lcrdv,
  input  logic         txrsp_flitpend,
  input  logic         txrsp_flitv,
  input  logic [72:0]  txrsp_flit,
  output logic         txrsp_lcrdv,
  input  logic         txdat_flitpend,
  input  logic         txdat_flitv,
  input  logic [381:0] txdat_flit,
  output logic         txdat_lcrdv,
  output logic         rxrsp_flitpend,
  output logic         rxrsp_flitv,
  output logic [72:0]  rxrsp_flit,
  input  logic         rxrsp_lcrdv,
  output logic         rxdat_flitpend,
  output logic         rxdat_flitv,
  output logic [381:0] rxdat_flit,
  input  logic         rxdat_lcrdv,
  input  logic         txlinkactivereq,
  output logic         txlinkactiveack,
  output logic         rxlinkactivereq,
  input  logic         rxlinkactiveack,
  input  logic         txsactive,
  output logic         rxsactive
);
  import woodlark_tb_pkg::*;
  import woodlark_ref_pkg::*;
  import woodlark_mesh_pkg::*;

  woodlark_ref_model model;
  system_memory memory;

  // Knobs
  int latency_min = 8;
  int latency_max = 40;
  int read_due_min = 0;
  int read_due_max = 0;
  int deadline = 0;
  int split_min = 1;
  int split_max = 16;
  int weight_combined = 50;
  int weight_dbid_first = 30;
  int weight_comp_first = 20;
  int credit_delay_min = 1;
  int credit_delay_max = 8;
  int credit_stall_permille = 0;
  int txdat_credit_stall_permille = 0;
  int interleave_lines = 4;
  bit random_beat_order = 1;
  bit in_order = 0;
  bit hold_comp = 0;
  bit hold_line_comp = 0;
  longint held_line = 0;
  bit hold_reads = 0;
  // Held Comps that may go out all the same, by TxnID
  bit comp_permit[int];
  bit rx_link_enable = 1;
  int credit_return_order = RETURN_TOGETHER;
  int credit_return_gap = 0;
  int rsp_stall_permille = 0;
  int dat_stall_permille = 0;
  bit [10:0] home_base = 11'h040;
  bit strict_sactive = 1;

  // A home that serves writes to one line out of order, as CHI allows with Order 0. A write that
  // arrives while an older write to its line has had no Comp is answered first, and the line is
  // then held from each write's Comp until its CompAck and data are in.
  bit same_line_reorder = 0;
  mesh_txn line_owner[longint];
  longint writes_served_first = 0;

  // Statistics
  longint cycle = 0;
  longint write_data_beats = 0;
  longint comp_data_beats = 0;
  longint requests_seen = 0;
  longint compacks_seen = 0;
  real last_req_time = 0;
  longint last_req_cycle = 0;
  longint reads_seen = 0;
  int longest_round_trip = 0;
  int late_answers = 0;

  mesh_txn by_txn[int];
  mesh_txn by_dbid[int];
  mesh_line lines[longint];
  int unobserved_by_tag[int];
  rsp_item rsp_queue[$];
  mesh_txn read_wait[$];
  mesh_txn read_open[$];
  dat_flit_t stale_data[$];

  // Transmit link of the bridge: the mesh receives REQ, RSP and DAT
  int pool[3];
  int held[3];
  longint returning[3][$];
  bit tx_ack;
  int tx_ack_timer;
  bit previous_txreq;
  bit previous_pend[3];

  // Receive link of the bridge: the mesh sends RSP and DAT
  bit rx_req;
  int rx_timer;
  int rx_credits[2];
  bit previous_rxack;
  bit rsp_pend_driven;
  bit dat_pend_driven;
  int return_wait[2];

  initial begin
    reset_state();
    drive_idle();
  end

  function automatic void reset_state();
    by_txn.delete();
    by_dbid.delete();
    lines.delete();
    unobserved_by_tag.delete();
    line_owner.delete();
    comp_permit.delete();
    rsp_queue.delete();
    read_wait.delete();
    read_open.delete();
    stale_data.delete();
    for (int c = 0; c < 3; c++) begin
      pool[c] = 15;
      held[c] = 0;
      returning[c].delete();
      previous_pend[c] = 0;
    end
    tx_ack = 0;
    tx_ack_timer = 0;
    previous_txreq = 0;
    rx_req = 0;
    rx_timer = 0;
    rx_credits[0] = 0;
    rx_credits[1] = 0;
    return_wait[0] = 0;
    return_wait[1] = 0;
    previous_rxack = 0;
    rsp_pend_driven = 0;
    dat_pend_driven = 0;
  endfunction

  function automatic void drive_idle();
    txreq_lcrdv <= 0;
    txrsp_lcrdv <= 0;
    txdat_lcrdv <= 0;
    rxrsp_flitpend <= 0;
    rxrsp_flitv <= 0;
    rxrsp_flit <= '0;
    rxdat_flitpend <= 0;
    rxdat_flitv <= 0;
    rxdat_flit <= '0;
    txlinkactiveack <= 0;
    rxlinkactivereq <= 0;
    rxsactive <= 0;
  endfunction

  function automatic bit idle();
    return by_txn.size() == 0 && rsp_queue.size() == 0 && read_wait.size() == 0 && read_open.size() == 0 &&
           stale_data.size() == 0;
  endfunction

  function automatic bit tx_run();
    return tx_ack && txlinkactivereq;
  endfunction

  function automatic bit rx_run();
    return rx_req && rxlinkactiveack;
  endfunction

  function automatic mesh_line line_of(longint line);
    if (!lines.exists(line)) lines[line] = new();
    return lines[line];
  endfunction

  function automatic bit [11:0] new_dbid();
    bit [11:0] dbid;
    do dbid = 12'(rand32()); while (by_dbid.exists(int'(dbid)));
    return dbid;
  endfunction

  function automatic void schedule(mesh_txn txn, bit [4:0] opcode, longint due, bit [1:0] resp_err = RESP_ERR_OK);
    rsp_item item = new();
    item.txn = txn;
    item.opcode = opcode;
    item.due = due;
    item.txn_id = 12'h000;
    if (txn != null) item.txn_id = txn.txn_id;
    item.resp_err = resp_err;
    item.pcrd_type = 4'h1;
    rsp_queue.push_back(item);
  endfunction

  // Test hooks: flits that no entry expects
  function automatic void send_stale_response(bit [11:0] txn_id, bit [4:0] opcode);
    rsp_item item = new();
    item.txn = null;
    item.opcode = opcode;
    item.due = cycle;
    item.txn_id = txn_id;
    item.resp_err = RESP_ERR_OK;
    item.pcrd_type = 4'h0;
    item.stale = 1;
    rsp_queue.push_back(item);
  endfunction

  function automatic void send_stale_data(bit [11:0] txn_id);
    dat_flit_t flit = '0;
    flit.tgt_id = model.active.src_id;
    flit.src_id = home_base;
    flit.home_nid = home_base;
    flit.txn_id = txn_id;
    flit.opcode = DAT_COMP_DATA;
    flit.be = '1;
    flit.data = rand256();
    stale_data.push_back(flit);
  endfunction

  // Writes to one line become visible in REQ order, once Comp has gone and the data is in
  function automatic void apply_writes(longint line);
    mesh_line entry = line_of(line);
    while (entry.writes.size() != 0) begin
      mesh_txn txn = entry.writes[0];
      if (!txn.comp_sent || txn.beats_in != txn.beats_expected) break;
      memory.write(line, txn.data, txn.enables);
      model.write_committed(txn.write);
      if (memory.read(line) != model.lines[line].image[$])
        fail($sformatf("memory line %s differs from the model after a write", hex64(64'(line) << 6)));
      void'(entry.writes.pop_front());
    end
  endfunction

  function automatic void remove_from_line(mesh_txn txn);
    mesh_line entry = line_of(txn.line);
    foreach (entry.writes[i])
      if (entry.writes[i] == txn) begin
        entry.writes.delete(i);
        break;
      end
  endfunction

  function automatic void write_maybe_done(mesh_txn txn);
    if (txn.released) return;
    if (txn.retried || (txn.beats_in == txn.beats_expected && txn.acked)) begin
      txn.released = 1;
      if (!txn.retried) model.write_freed(txn.write);
      by_txn.delete(int'(txn.txn_id));
      if (!txn.retried) by_dbid.delete(int'(txn.dbid));
      if (same_line_reorder) release_line(txn);
    end
  endfunction

  function automatic bit line_held(longint line);
    if (!lines.exists(line)) return 0;
    return lines[line].writes.size() != 0 && lines[line].writes[0].comp_sent;
  endfunction

  // Comp of a write waits for the Comp of every older write to its line
  function automatic bit comp_allowed(mesh_txn txn);
    mesh_line entry;
    bit held;
    held = hold_comp || (hold_line_comp && txn.line == held_line);
    if (held && !comp_permit.exists(int'(txn.txn_id))) return 0;
    if (same_line_reorder && !line_free_for(txn)) return 0;
    entry = line_of(txn.line);
    foreach (entry.writes[i]) begin
      if (entry.writes[i] == txn) return 1;
      if (!entry.writes[i].comp_sent) return 0;
    end
    return 1;
  endfunction

  // The 64 KB tag of a line, line address bits 15:6
  function automatic int tag_of(longint line);
    return int'(line & 1023);
  endfunction

  function automatic void write_answered(mesh_txn txn);
    int tag = tag_of(txn.line);
    if (unobserved_by_tag.exists(tag) && unobserved_by_tag[tag] > 0) unobserved_by_tag[tag]--;
  endfunction

  // Lets the held Comp of the oldest write to a line go out
  function automatic bit permit_comp(longint line);
    if (!lines.exists(line)) return 0;
    foreach (lines[line].writes[i])
      if (!lines[line].writes[i].comp_sent) begin
        comp_permit[int'(lines[line].writes[i].txn_id)] = 1;
        return 1;
      end
    return 0;
  endfunction

  function automatic mesh_txn oldest_write(longint line);
    if (!lines.exists(line) || lines[line].writes.size() == 0) return null;
    return lines[line].writes[0];
  endfunction

  // Same-line order at the home
  function automatic void serve_first(mesh_line entry, mesh_txn txn);
    foreach (entry.writes[i])
      if (!entry.writes[i].comp_sent) begin
        note($sformatf("mesh: write TxnID %h to line %s served ahead of the older write TxnID %h", txn.txn_id,
                       hex64(64'(txn.line) << 6), entry.writes[i].txn_id));
        writes_served_first++;
        entry.writes.insert(i, txn);
        return;
      end
    entry.writes.push_back(txn);
  endfunction

  function automatic bit line_free_for(mesh_txn txn);
    if (!line_owner.exists(txn.line)) return 1;
    return line_owner[txn.line] == txn;
  endfunction

  function automatic void release_line(mesh_txn txn);
    if (line_owner.exists(txn.line) && line_owner[txn.line] == txn) line_owner.delete(txn.line);
  endfunction

  // A line held for a CompAck while an older write to it still waits for its Comp
  function automatic string same_line_deadlock();
    foreach (line_owner[line])
      foreach (lines[line].writes[i])
        if (!lines[line].writes[i].comp_sent && lines[line].writes[i].arrived < line_owner[line].arrived)
          return $sformatf("line %s held for the CompAck of TxnID %h while the older write TxnID %h waits for its Comp",
                           hex64(64'(line) << 6), line_owner[line].txn_id, lines[line].writes[i].txn_id);
    return "";
  endfunction

  // Requests
  function automatic void take_request(req_flit_t flit);
    mesh_txn txn;
    bit is_read, is_full, half_write;
    int latency;
    string what;

    requests_seen++;
    last_req_time = $realtime;
    last_req_cycle = cycle;
    if (!txsactive) fail("chi_txsactive low in the cycle of a request flit");
    if (!(flit.opcode inside {REQ_READ_ONCE, REQ_WRITE_UNIQUE_PTL, REQ_WRITE_UNIQUE_FULL})) begin
      fail($sformatf("REQ with opcode %h", flit.opcode));
      return;
    end
    is_read = flit.opcode == REQ_READ_ONCE;
    is_full = flit.opcode == REQ_WRITE_UNIQUE_FULL;
    what = $sformatf("REQ %s TxnID %h address %h", is_read ? "ReadOnce" : (is_full ? "WriteUniqueFull" : "WriteUniquePtl"),
                     flit.txn_id, flit.addr);
    if (flit.txn_id[11:9] != 0 || flit.txn_id[8] != is_read || int'(flit.txn_id[7:0]) >= TRACKER_DEPTH)
      fail($sformatf("%s: TxnID is not {000, %0d, index below %0d}", what, is_read, TRACKER_DEPTH));
    if (by_txn.exists(int'(flit.txn_id))) begin
      fail($sformatf("%s: TxnID still in use", what));
      return;
    end
    if (!model.config_allowed(flit.src_id, flit.tgt_id, flit.mem_attr, flit.snp_attr, flit.qos))
      fail($sformatf("%s: SrcID %h TgtID %h MemAttr %h SnpAttr %0d QoS %h, programmed %h %h %h %0d %h", what, flit.src_id,
                     flit.tgt_id, flit.mem_attr, flit.snp_attr, flit.qos, model.active.src_id, model.active.tgt_id,
                     model.active.mem_attr, model.active.snp_attr, model.active.qos));
    if (flit.return_nid != 0 || flit.stash_nid_valid || flit.return_txn_id != 0 || flit.likely_shared ||
        !flit.allow_retry || flit.order != 0 || flit.pcrd_type != 0 || flit.do_dwt || flit.pgroup_id != 0 || flit.excl ||
        flit.exp_comp_ack != !is_read || flit.tag_op != 0 || flit.trace_tag)
      fail($sformatf("%s: fixed fields wrong in flit %h", what, flit));
    if (!flit.ns) fail($sformatf("%s: NS 0, but every request must be Non-secure", what));

    // Size and address: a 64-byte line, or for a WriteUniquePtl one 32-byte half with Addr bit 5
    // naming the half
    half_write = !is_read && !is_full && flit.size == 3'd5;
    if (half_write) begin
      if (flit.addr[4:0] != 0) fail($sformatf("%s: Size 5 with Addr bits 4:0 not zero", what));
    end else if (flit.size != 3'd6 || flit.addr[5:0] != 0) begin
      fail($sformatf("%s: Size %0d with Addr bits 5:0 %h, expected Size 6 on a line address%s", what, flit.size,
                     flit.addr[5:0], is_read || is_full ? "" : " or Size 5 on a half"));
    end

    txn = new();
    txn.is_read = is_read;
    txn.txn_id = flit.txn_id;
    txn.line = longint'(flit.addr >> 6);
    txn.home = home_base + 11'(txn.line & 3);
    txn.requester = flit.src_id;
    txn.arrived = cycle;
    latency = range(latency_min, latency_max);
    by_txn[int'(txn.txn_id)] = txn;

    if (is_read) begin
      reads_seen++;
      txn.part = model.match_read(txn.line);
      txn.error = ERR_NONE;
      if (txn.part != null) txn.error = txn.part.error;
      if (txn.error == ERR_RETRY) begin
        schedule(txn, RSP_RETRY_ACK, cycle + latency);
      end else begin
        txn.due = cycle + (read_due_max > 0 ? range(read_due_min, read_due_max) : latency);
        txn.error_beats = txn.error == ERR_NONE ? 2'b00 : 2'(range(1, 3));
        read_wait.push_back(txn);
      end
      return;
    end

    txn.beats_expected = half_write ? (flit.addr[5] ? 2'b10 : 2'b01) : 2'b11;
    txn.write = model.match_write(txn.line, is_full, half_write, flit.addr[5]);
    if (txn.write == null) begin
      // Already failed; answered like any write so that one fault does not stall the run
      txn.write = new();
      txn.write.line = txn.line;
      txn.write.enables = '1;
      txn.write.full = is_full;
      txn.write.failed = 1;
      txn.write.orphan = 1;
      txn.write.error = ERR_NDERR;
    end
    txn.error = txn.write.error;

    // A write waits for the Comp, CompDBIDResp or RetryAck of every older write to its line, and of
    // every older write that shares its 64 KB tag
    begin
      mesh_line entry = line_of(txn.line);
      int tag = tag_of(txn.line);
      bit same_line = 0;
      foreach (entry.writes[i])
        if (!entry.writes[i].comp_sent) begin
          fail($sformatf("%s: issued before the older write with TxnID %h to the line had its Comp", what,
                         entry.writes[i].txn_id));
          same_line = 1;
        end
      if (!same_line && unobserved_by_tag.exists(tag) && unobserved_by_tag[tag] != 0)
        fail($sformatf("%s: issued while an older write with 64 KB tag %h is issued and unobserved", what, tag));
      unobserved_by_tag[tag] = unobserved_by_tag.exists(tag) ? unobserved_by_tag[tag] + 1 : 1;
      if (same_line_reorder) serve_first(entry, txn);
      else entry.writes.push_back(txn);
    end
    if (txn.error == ERR_RETRY) begin
      schedule(txn, RSP_RETRY_ACK, cycle + latency);
    end else begin
      int plan, total;
      bit [1:0] resp_err;
      resp_err = txn.error == ERR_DERR ? RESP_ERR_DERR : (txn.error == ERR_NDERR ? RESP_ERR_NDERR : RESP_ERR_OK);
      txn.dbid = new_dbid();
      by_dbid[int'(txn.dbid)] = txn;
      total = weight_combined + weight_dbid_first + weight_comp_first;
      plan = range(0, total - 1);
      plan = plan < weight_combined ? PLAN_COMBINED : (plan < weight_combined + weight_dbid_first ? PLAN_DBID_FIRST : PLAN_COMP_FIRST);
      if (hold_comp || (hold_line_comp && txn.line == held_line)) plan = PLAN_DBID_FIRST;
      case (plan)
        PLAN_COMBINED: schedule(txn, RSP_COMP_DBID_RESP, cycle + latency, resp_err);
        PLAN_DBID_FIRST: begin
          int early = latency - range(split_min, split_max);
          schedule(txn, RSP_DBID_RESP, cycle + (early < 1 ? 1 : early));
          schedule(txn, RSP_COMP, cycle + latency, resp_err);
        end
        default: begin
          schedule(txn, RSP_COMP, cycle + latency, resp_err);
          schedule(txn, RSP_DBID_RESP, cycle + latency + range(split_min, split_max));
        end
      endcase
    end
  endfunction

  function automatic void take_ack(rsp_flit_t flit);
    mesh_txn txn;
    compacks_seen++;
    if (flit.opcode != RSP_COMP_ACK) begin
      fail($sformatf("TXRSP with opcode %h", flit.opcode));
      return;
    end
    if (!by_dbid.exists(int'(flit.txn_id))) begin
      fail($sformatf("CompAck with TxnID %h, which is no outstanding DBID", flit.txn_id));
      return;
    end
    txn = by_dbid[int'(flit.txn_id)];
    if (!txn.comp_sent || txn.comp_cycle >= cycle) fail($sformatf("CompAck for DBID %h before its Comp", flit.txn_id));
    if (txn.acked) fail($sformatf("second CompAck for DBID %h", flit.txn_id));
    if (flit.tgt_id != txn.home || !model.source_allowed(flit.src_id) || flit.resp_err != 0 || flit.dbid != 0 ||
        flit.pcrd_type != 0 || flit.trace_tag || flit.tag_op != 0)
      fail($sformatf("CompAck for DBID %h: TgtID %h SrcID %h, expected TgtID %h; flit %h", flit.txn_id, flit.tgt_id,
                     flit.src_id, txn.home, flit));
    model.write_acked(txn.write);
    txn.acked = 1;
    write_maybe_done(txn);
  endfunction

  function automatic void take_data(dat_flit_t flit);
    mesh_txn txn;
    int half;
    bit [31:0] want_be;
    bit [255:0] want_data;
    if (flit.opcode != DAT_WRITE_DATA) begin
      fail($sformatf("TXDAT with opcode %h", flit.opcode));
      return;
    end
    write_data_beats++;
    if (!by_dbid.exists(int'(flit.txn_id))) begin
      fail($sformatf("write data with TxnID %h, which is no outstanding DBID", flit.txn_id));
      return;
    end
    txn = by_dbid[int'(flit.txn_id)];
    if (!txn.dbid_sent || txn.dbid_cycle >= cycle)
      fail($sformatf("write data for DBID %h before its DBIDResp", flit.txn_id));
    if (!(flit.data_id inside {2'd0, 2'd2})) begin
      fail($sformatf("write data for DBID %h with DataID %0d", flit.txn_id, flit.data_id));
      return;
    end
    half = flit.data_id == 2'd2;
    if (!txn.beats_expected[half]) begin
      fail($sformatf("write data beat with DataID %0d for DBID %h, a 32-byte write of line %s's other half",
                     flit.data_id, flit.txn_id, hex64(64'(txn.line) << 6)));
      return;
    end
    if (txn.beats_in[half]) fail($sformatf("second write data beat %0d for DBID %h", flit.data_id, flit.txn_id));
    if (flit.tgt_id != txn.home || !model.source_allowed(flit.src_id) || flit.resp_err != 0)
      fail($sformatf("write data for DBID %h: TgtID %h SrcID %h RespErr %0d, expected TgtID %h", flit.txn_id, flit.tgt_id,
                     flit.src_id, flit.resp_err, txn.home));
    want_be = txn.write.enables[32 * half +: 32];
    want_data = txn.write.data[256 * half +: 256];
    if (flit.be != want_be)
      fail($sformatf("write data of line %s beat %0d: BE %h, expected %h", hex64(64'(txn.line) << 6), half, flit.be, want_be));
    for (int b = 0; b < 32; b++)
      if (want_be[b] && flit.data[8 * b +: 8] != want_data[8 * b +: 8]) begin
        fail($sformatf("write data of line %s (TLP %0d) beat %0d byte %0d: %h, expected %h", hex64(64'(txn.line) << 6),
                       txn.write.seq, half, b, flit.data[8 * b +: 8], want_data[8 * b +: 8]));
        break;
      end
    txn.data[256 * half +: 256] = flit.data;
    txn.enables[32 * half +: 32] = flit.be;
    txn.beats_in[half] = 1;
    if (txn.beats_in == txn.beats_expected && !txn.write.failed) apply_writes(txn.line);
    write_maybe_done(txn);
  endfunction

  // Flits and credits from the bridge, as they stood before the edge
  always @(posedge clk) begin
    bit [2:0] flit_valid;
    if (!rst_n) begin
      reset_state();
    end else begin
      cycle++;

      // Link handshakes
      if (txlinkactivereq && !previous_txreq && tx_ack) fail("chi_txlinkactivereq rose again before the link reached STOP");
      previous_txreq = txlinkactivereq;
      if (rxlinkactiveack && !previous_rxack && !rx_req) fail("chi_rxlinkactiveack rose with no request");
      if (!rxlinkactiveack && previous_rxack && (rx_credits[0] != 0 || rx_credits[1] != 0))
        fail($sformatf("chi_rxlinkactiveack fell while the mesh still held %0d RSP and %0d DAT credits", rx_credits[0],
                       rx_credits[1]));
      previous_rxack = rxlinkactiveack;

      // Credits from the bridge
      if (rxrsp_lcrdv) begin
        if (!rxlinkactiveack) fail("chi_rxrsp_lcrdv while the receive link is not acknowledged");
        rx_credits[0]++;
        if (rx_credits[0] > 15) fail("more than 15 RXRSP credits granted");
      end
      if (rxdat_lcrdv) begin
        if (!rxlinkactiveack) fail("chi_rxdat_lcrdv while the receive link is not acknowledged");
        rx_credits[1]++;
        if (rx_credits[1] > 15) fail("more than 15 RXDAT credits granted");
      end

      // Flits from the bridge
      flit_valid = {txdat_flitv, txrsp_flitv, txreq_flitv};
      if (txreq_flitv && !previous_pend[0]) fail("TXREQ flit without flitpend in the cycle before");
      if (txrsp_flitv && !previous_pend[1]) fail("TXRSP flit without flitpend in the cycle before");
      if (txdat_flitv && !previous_pend[2]) fail("TXDAT flit without flitpend in the cycle before");
      previous_pend[0] = txreq_flitpend;
      previous_pend[1] = txrsp_flitpend;
      previous_pend[2] = txdat_flitpend;
      for (int c = 0; c < 3; c++)
        if (flit_valid[c]) begin
          if (held[c] == 0) fail($sformatf("%s flit without a link credit", c == 0 ? "TXREQ" : (c == 1 ? "TXRSP" : "TXDAT")));
          else held[c]--;
          returning[c].push_back(cycle + range(credit_delay_min, credit_delay_max));
        end
      if (trace && (txreq_flitv || txrsp_flitv || txdat_flitv || rxrsp_flitv || rxdat_flitv))
        $display("[%0.1f] chi txreq %0d %h txrsp %0d %h txdat %0d %h | rxrsp %0d %h rxdat %0d %h | sactive %0d", $realtime,
                 txreq_flitv, txreq_flit, txrsp_flitv, txrsp_flit, txdat_flitv, txdat_flit[125:0], rxrsp_flitv,
                 rxrsp_flit, rxdat_flitv, rxdat_flit[125:0], txsactive);
      if (txreq_flitv) begin
        req_flit_t flit;
        flit = txreq_flit;
        if (flit.opcode != REQ_LCRD_RETURN) take_request(flit);
      end
      if (txrsp_flitv) begin
        rsp_flit_t flit;
        flit = txrsp_flit;
        if (flit.opcode != RSP_LCRD_RETURN) take_ack(flit);
      end
      if (txdat_flitv) begin
        dat_flit_t flit;
        flit = txdat_flit;
        if (flit.opcode != DAT_LCRD_RETURN) take_data(flit);
      end

      // Checked after this cycle's flits, which may finish the last transaction
      if (strict_sactive && by_txn.size() != 0 && !txsactive)
        fail($sformatf("chi_txsactive low with %0d transactions outstanding", by_txn.size()));
    end
  end

  // Outputs for this cycle
  always @(negedge clk) begin
    if (!rst_n) begin
      reset_state();
      drive_idle();
    end else begin
      drive_transmit_link();
      drive_receive_link();
      for (int c = 0; c < 2; c++) if (return_wait[c] != 0) return_wait[c]--;
      drive_responses();
      drive_data();
      rxsactive <= !idle();
    end
  end

  function automatic void drive_transmit_link();
    bit [2:0] grant;
    if (!tx_ack && txlinkactivereq) begin
      if (tx_ack_timer == 0) tx_ack_timer = range(1, 4);
      else if (--tx_ack_timer == 0) tx_ack = 1;
    end else if (tx_ack && !txlinkactivereq && held[0] == 0 && held[1] == 0 && held[2] == 0) begin
      tx_ack = 0;
    end
    txlinkactiveack <= tx_ack;

    grant = '0;
    for (int c = 0; c < 3; c++) begin
      while (returning[c].size() != 0 && returning[c][0] <= cycle) begin
        void'(returning[c].pop_front());
        pool[c]++;
      end
      if (tx_run() && pool[c] != 0 && !chance(c == 2 ? credit_stall_permille + txdat_credit_stall_permille : credit_stall_permille)) begin
        pool[c]--;
        held[c]++;
        grant[c] = 1;
      end
    end
    txreq_lcrdv <= grant[0];
    txrsp_lcrdv <= grant[1];
    txdat_lcrdv <= grant[2];
  endfunction

  function automatic void drive_receive_link();
    if (rx_link_enable && !rx_req && !rxlinkactiveack) begin
      if (rx_timer == 0) rx_timer = range(1, 6);
      else if (--rx_timer == 0) rx_req = 1;
    end else if (!rx_link_enable && rx_req && rxlinkactiveack && rsp_queue.size() == 0 && read_open.size() == 0 &&
                 read_wait.size() == 0 && stale_data.size() == 0) begin
      rx_req = 0;
    end
    rxlinkactivereq <= rx_req;
  endfunction

  function automatic void drive_responses();
    bit sent = 0;
    rsp_flit_t flit = '0;
    if (rx_req && rxlinkactiveack && rx_credits[0] != 0 && rsp_pend_driven && !chance(rsp_stall_permille)) begin
      foreach (rsp_queue[i]) begin
        rsp_item item = rsp_queue[i];
        if (item.due > cycle) continue;
        // Nested rather than with &&: Verilator 5.046 does not always short-circuit a function call
        if (item.opcode inside {RSP_COMP, RSP_COMP_DBID_RESP}) begin
          if (!item.stale) begin
            if (!comp_allowed(item.txn)) continue;
          end
        end
        flit.opcode = item.opcode;
        flit.txn_id = item.txn_id;
        flit.resp_err = item.resp_err;
        // if rather than ?: because Verilator 5.046 evaluates both arms
        if (item.txn == null) begin
          flit.tgt_id = model.active.src_id;
          flit.src_id = home_base;
        end else begin
          flit.tgt_id = item.txn.requester;
          flit.src_id = item.txn.home;
          if (item.opcode inside {RSP_COMP, RSP_COMP_DBID_RESP, RSP_DBID_RESP}) flit.dbid = item.txn.dbid;
        end
        if (item.opcode inside {RSP_RETRY_ACK, RSP_PCRD_GRANT}) flit.pcrd_type = item.pcrd_type;
        rsp_queue.delete(i);
        response_sent(item);
        sent = 1;
        break;
      end
    end else if (!rx_req && rxlinkactiveack && rx_credits[0] != 0 && rsp_pend_driven && return_wait[0] == 0 &&
                 (credit_return_order != RETURN_DAT_FIRST || rx_credits[1] == 0)) begin
      return_wait[0] = credit_return_gap;
      flit.opcode = RSP_LCRD_RETURN;
      flit.tgt_id = model.active.src_id;
      flit.src_id = home_base;
      sent = 1;
    end
    if (sent) rx_credits[0]--;
    rxrsp_flitv <= sent;
    rxrsp_flit <= sent ? flit : rsp_flit_t'(rand64());
    rsp_pend_driven = rsp_queue.size() != 0 || (!rx_req && rx_credits[0] != 0) || chance(20);
    rxrsp_flitpend <= rsp_pend_driven;
  endfunction

  function automatic void answered(mesh_txn txn);
    int trip = int'(cycle - txn.arrived);
    if (trip > longest_round_trip) longest_round_trip = trip;
    if (deadline > 0 && trip > deadline) late_answers++;
  endfunction

  function automatic void response_sent(rsp_item item);
    mesh_txn txn = item.txn;
    if (item.stale || item.opcode == RSP_PCRD_GRANT) begin
      model.count(item.stale ? EV_UNEXPECTED : EV_PCRD_GRANT);
      return;
    end
    case (item.opcode)
      RSP_RETRY_ACK: begin
        schedule(null, RSP_PCRD_GRANT, cycle + range(4, 40));
        txn.retried = 1;
        if (txn.is_read) begin
          model.read_retried();
          by_txn.delete(int'(txn.txn_id));
        end else begin
          write_answered(txn);
          model.write_observed(txn.write, ERR_RETRY);
          remove_from_line(txn);
          write_maybe_done(txn);
        end
      end
      RSP_DBID_RESP: begin
        txn.dbid_sent = 1;
        txn.dbid_cycle = cycle;
      end
      default: begin
        if (item.opcode == RSP_COMP_DBID_RESP) begin
          txn.dbid_sent = 1;
          txn.dbid_cycle = cycle;
        end
        txn.comp_sent = 1;
        txn.comp_cycle = cycle;
        if (same_line_reorder) line_owner[txn.line] = txn;
        comp_permit.delete(int'(txn.txn_id));
        write_answered(txn);
        answered(txn);
        model.write_observed(txn.write, txn.error);
        if (txn.error != ERR_NONE) remove_from_line(txn);
        else apply_writes(txn.line);
      end
    endcase
  endfunction

  function automatic void drive_data();
    bit sent = 0;
    dat_flit_t flit = '0;
    int limit;

    // Open lines whose data is due, except a line with a performed write still missing its data
    limit = in_order ? 1 : interleave_lines;
    while (!hold_reads && read_open.size() < limit && read_wait.size() != 0) begin
      int pick = -1;
      if (in_order) begin
        if (read_wait[0].due <= cycle && !line_held(read_wait[0].line)) pick = 0;
      end else begin
        foreach (read_wait[i])
          if (read_wait[i].due <= cycle && !line_held(read_wait[i].line)) begin
            if (pick < 0) pick = i;
            else if (read_wait[i].due < read_wait[pick].due) pick = i;
          end
      end
      if (pick < 0) break;
      begin
        mesh_txn txn = read_wait[pick];
        read_wait.delete(pick);
        txn.snapshot = memory.read(txn.line);
        txn.high_first = random_beat_order && !in_order && chance(500);
        read_open.push_back(txn);
      end
    end

    if (rx_run() && rx_credits[1] != 0 && dat_pend_driven && !chance(dat_stall_permille)) begin
      if (stale_data.size() != 0) begin
        flit = stale_data.pop_front();
        model.count(EV_UNEXPECTED);
        sent = 1;
      end else if (read_open.size() != 0) begin
        int pick = in_order ? 0 : range(0, read_open.size() - 1);
        int half;
        mesh_txn txn;
        // A line about to miss its answer time goes first
        if (deadline > 0 && !in_order)
          foreach (read_open[i])
            if (read_open[i].arrived + deadline - cycle <= 3) begin
              pick = i;
              break;
            end
        txn = read_open[pick];
        half = txn.beats_out == 2'b00 ? int'(txn.high_first) : int'(!txn.beats_out[1]);
        flit.tgt_id = txn.requester;
        flit.src_id = txn.home;
        flit.home_nid = txn.home;
        flit.txn_id = txn.txn_id;
        flit.opcode = DAT_COMP_DATA;
        flit.dbid = 12'(rand32());
        flit.data_id = half ? 2'd2 : 2'd0;
        flit.be = '1;
        flit.data = txn.snapshot[256 * half +: 256];
        if (txn.error_beats[half]) flit.resp_err = txn.error == ERR_DERR ? RESP_ERR_DERR : RESP_ERR_NDERR;
        txn.beats_out[half] = 1;
        comp_data_beats++;
        sent = 1;
        if (txn.beats_out == 2'b11) begin
          answered(txn);
          read_open.delete(pick);
          if (txn.error_beats != 0) model.read_error_sent($countones(txn.error_beats));
          by_txn.delete(int'(txn.txn_id));
        end
      end
    end else if (!rx_req && rxlinkactiveack && rx_credits[1] != 0 && dat_pend_driven && return_wait[1] == 0 &&
                 (credit_return_order != RETURN_RSP_FIRST || rx_credits[0] == 0)) begin
      return_wait[1] = credit_return_gap;
      flit.opcode = DAT_LCRD_RETURN;
      flit.tgt_id = model.active.src_id;
      flit.src_id = home_base;
      sent = 1;
    end
    if (sent) rx_credits[1]--;
    rxdat_flitv <= sent;
    rxdat_flit <= sent ? flit : '0;
    dat_pend_driven = read_open.size() != 0 || read_wait.size() != 0 || stale_data.size() != 0 ||
                      (!rx_req && rx_credits[1] != 0) || chance(20);
    rxdat_flitpend <= dat_pend_driven;
  endfunction

endmodule
