// Shared types, random numbers and TLP and CHI formats of the woodlark_iob testbench
`timescale 1ns/1ps

package woodlark_tb_pkg;

  // The RTL default, which the bench never overrides
  localparam int TRACKER_DEPTH = 160;

  // Run status
  int unsigned errors = 0;
  int unsigned error_limit = 8;

  bit trace = 0;
  bit steady_header = 0;

  function automatic void fail(string what);
    errors++;
    if (errors > error_limit) return;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, what);
    if (errors == error_limit) begin
      $display("BENCH FAIL: stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("[%0.3f ns] %s", $realtime, what);
  endfunction

  // Random numbers: xorshift64*, so a seed repeats exactly in any simulator
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
  endfunction

  function automatic bit [31:0] rand32();
    longint unsigned product;
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    product = rng_state * 64'h2545_F491_4F6C_DD1D;
    return product[63:32];
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic bit [255:0] rand256();
    return {rand64(), rand64(), rand64(), rand64()};
  endfunction

  function automatic int range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(rand32() % 1000) < permille;
  endfunction

  // TLP header fields
  localparam bit [2:0] FMT_3DW = 3'b000;
  localparam bit [2:0] FMT_4DW = 3'b001;
  localparam bit [2:0] FMT_3DW_DATA = 3'b010;
  localparam bit [2:0] FMT_4DW_DATA = 3'b011;

  localparam bit [4:0] TYPE_MEM = 5'b00000;
  localparam bit [4:0] TYPE_MEM_LOCK = 5'b00001;
  localparam bit [4:0] TYPE_IO = 5'b00010;
  localparam bit [4:0] TYPE_CFG0 = 5'b00100;
  localparam bit [4:0] TYPE_CFG1 = 5'b00101;
  localparam bit [4:0] TYPE_FETCH_ADD = 5'b01100;
  localparam bit [4:0] TYPE_SWAP = 5'b01101;
  localparam bit [4:0] TYPE_CAS = 5'b01110;
  localparam bit [4:0] TYPE_CPL = 5'b01010;
  localparam bit [4:0] TYPE_MSG_LOCAL = 5'b10100;

  localparam bit [2:0] STATUS_SC = 3'b000;
  localparam bit [2:0] STATUS_UR = 3'b001;
  localparam bit [2:0] STATUS_CA = 3'b100;

  // Request kinds that the bench builds
  typedef enum int {
    K_MWR, K_MRD, K_MRD_LOCK, K_IO_RD, K_IO_WR, K_CFG0_RD, K_CFG0_WR, K_CFG1_RD,
    K_FETCH_ADD, K_SWAP, K_CAS, K_MSG, K_MSG_DATA, K_CPL, K_CPL_DATA
  } tlp_kind_t;

  class tlp_item;
    bit [127:0] hdr;
    bit [255:0] data[$];
    bit [7:0] dwen[$];
    bit non_posted;
    string name;
    // Beat in which each write line of the TLP starts, filled in when the TLP is taken
    int line_start_beats[$];
    // Source cycles in which the sop and eop beats were taken
    longint sop_cycle;
    longint eop_cycle;
  endclass

  // Attr is {IDO, RO, NS}
  function automatic bit [31:0] header_dw0(bit [2:0] fmt, bit [4:0] kind_type, bit [9:0] tag, bit [2:0] tc,
                                            bit [2:0] attr, bit ep, int length_dw);
    bit [31:0] dw0;
    dw0 = '0;
    dw0[31:29] = fmt;
    dw0[28:24] = kind_type;
    dw0[23] = tag[9];
    dw0[22:20] = tc;
    dw0[19] = tag[8];
    dw0[18] = attr[2];
    dw0[14] = ep;
    dw0[13:12] = attr[1:0];
    dw0[9:0] = 10'(length_dw);
    return dw0;
  endfunction

  // A request TLP with its payload packed from DW 0 of the sop beat
  function automatic tlp_item build_tlp(tlp_kind_t kind, bit [63:0] address, int length_dw, bit [3:0] first_be,
                                        bit [3:0] last_be, bit [15:0] requester, bit [9:0] tag, bit [2:0] tc,
                                        bit [2:0] attr, bit ep, bit [31:0] payload[$]);
    tlp_item item;
    bit [2:0] fmt;
    bit [4:0] kind_type;
    bit with_data, four_dw;
    bit [31:0] dw1;
    int beats;

    item = new();
    four_dw = address[63:32] != 0;
    case (kind)
      K_MWR: begin kind_type = TYPE_MEM; with_data = 1; end
      K_MRD: begin kind_type = TYPE_MEM; with_data = 0; end
      K_MRD_LOCK: begin kind_type = TYPE_MEM_LOCK; with_data = 0; end
      K_IO_RD: begin kind_type = TYPE_IO; with_data = 0; four_dw = 0; end
      K_IO_WR: begin kind_type = TYPE_IO; with_data = 1; four_dw = 0; end
      K_CFG0_RD: begin kind_type = TYPE_CFG0; with_data = 0; four_dw = 0; end
      K_CFG0_WR: begin kind_type = TYPE_CFG0; with_data = 1; four_dw = 0; end
      K_CFG1_RD: begin kind_type = TYPE_CFG1; with_data = 0; four_dw = 0; end
      K_FETCH_ADD: begin kind_type = TYPE_FETCH_ADD; with_data = 1; end
      K_SWAP: begin kind_type = TYPE_SWAP; with_data = 1; end
      K_CAS: begin kind_type = TYPE_CAS; with_data = 1; end
      K_MSG: begin kind_type = TYPE_MSG_LOCAL; with_data = 0; four_dw = 1; end
      K_MSG_DATA: begin kind_type = TYPE_MSG_LOCAL; with_data = 1; four_dw = 1; end
      K_CPL: begin kind_type = TYPE_CPL; with_data = 0; four_dw = 0; end
      default: begin kind_type = TYPE_CPL; with_data = 1; four_dw = 0; end
    endcase
    fmt = {1'b0, with_data, four_dw};
    item.non_posted = kind inside {K_MRD, K_MRD_LOCK, K_IO_RD, K_IO_WR, K_CFG0_RD, K_CFG0_WR, K_CFG1_RD,
                                   K_FETCH_ADD, K_SWAP, K_CAS};
    item.hdr[31:0] = header_dw0(fmt, kind_type, tag, tc, attr, ep, length_dw);
    dw1 = {requester, tag[7:0], last_be, first_be};
    if (kind inside {K_MSG, K_MSG_DATA}) dw1[7:0] = 8'h7F;
    item.hdr[63:32] = dw1;
    if (kind inside {K_CPL, K_CPL_DATA}) begin
      item.hdr[63:32] = {16'h0100, 3'b000, 1'b0, 12'(4 * length_dw)};
      item.hdr[95:64] = {requester, tag[7:0], 8'h00};
    end else if (four_dw) begin
      item.hdr[95:64] = address[63:32];
      item.hdr[127:96] = {address[31:2], 2'b00};
    end else begin
      item.hdr[95:64] = {address[31:2], 2'b00};
    end

    if (!with_data) begin
      item.data.push_back(rand256());
      item.dwen.push_back(8'h00);
      return item;
    end
    beats = (payload.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      bit [255:0] word;
      bit [7:0] enables;
      word = rand256();
      enables = '0;
      for (int lane = 0; lane < 8; lane++) begin
        int index = beat * 8 + lane;
        if (index < payload.size()) begin
          word[32 * lane +: 32] = payload[index];
          enables[lane] = 1;
        end
      end
      item.data.push_back(word);
      item.dwen.push_back(enables);
    end
    return item;
  endfunction

  function automatic string hex64(bit [63:0] value);
    return $sformatf("0x%0h", value);
  endfunction

  // Byte enable helpers
  function automatic int lowest_set(bit [3:0] be);
    for (int i = 0; i < 4; i++) if (be[i]) return i;
    return 0;
  endfunction

  function automatic int highest_set(bit [3:0] be);
    for (int i = 3; i >= 0; i--) if (be[i]) return i;
    return 0;
  endfunction

  // CHI flits, Issue E layout with 11-bit node IDs and 12-bit TxnIDs
  typedef struct packed {
    bit trace_tag;
    bit [1:0] tag_op;
    bit exp_comp_ack;
    bit excl;
    bit [7:0] pgroup_id;
    bit do_dwt;
    bit snp_attr;
    bit [3:0] mem_attr;
    bit [3:0] pcrd_type;
    bit [1:0] order;
    bit allow_retry;
    bit likely_shared;
    bit ns;
    bit [51:0] addr;
    bit [2:0] size;
    bit [6:0] opcode;
    bit [11:0] return_txn_id;
    bit stash_nid_valid;
    bit [10:0] return_nid;
    bit [11:0] txn_id;
    bit [10:0] src_id;
    bit [10:0] tgt_id;
    bit [3:0] qos;
  } req_flit_t;

  typedef struct packed {
    bit trace_tag;
    bit [1:0] tag_op;
    bit [3:0] pcrd_type;
    bit [11:0] dbid;
    bit [2:0] cbusy;
    bit [2:0] fwd_state;
    bit [2:0] resp;
    bit [1:0] resp_err;
    bit [4:0] opcode;
    bit [11:0] txn_id;
    bit [10:0] src_id;
    bit [10:0] tgt_id;
    bit [3:0] qos;
  } rsp_flit_t;

  typedef struct packed {
    bit [255:0] data;
    bit [31:0] be;
    bit trace_tag;
    bit [1:0] tu;
    bit [7:0] tag;
    bit [1:0] tag_op;
    bit [1:0] data_id;
    bit [1:0] ccid;
    bit [11:0] dbid;
    bit [2:0] cbusy;
    bit [3:0] data_source;
    bit [2:0] resp;
    bit [1:0] resp_err;
    bit [3:0] opcode;
    bit [10:0] home_nid;
    bit [11:0] txn_id;
    bit [10:0] src_id;
    bit [10:0] tgt_id;
    bit [3:0] qos;
  } dat_flit_t;

  localparam bit [6:0] REQ_LCRD_RETURN = 7'h00;
  localparam bit [6:0] REQ_READ_ONCE = 7'h03;
  localparam bit [6:0] REQ_WRITE_UNIQUE_PTL = 7'h18;
  localparam bit [6:0] REQ_WRITE_UNIQUE_FULL = 7'h19;

  localparam bit [4:0] RSP_LCRD_RETURN = 5'h0;
  localparam bit [4:0] RSP_COMP_ACK = 5'h2;
  localparam bit [4:0] RSP_RETRY_ACK = 5'h3;
  localparam bit [4:0] RSP_COMP = 5'h4;
  localparam bit [4:0] RSP_COMP_DBID_RESP = 5'h5;
  localparam bit [4:0] RSP_DBID_RESP = 5'h6;
  localparam bit [4:0] RSP_PCRD_GRANT = 5'h7;

  localparam bit [3:0] DAT_LCRD_RETURN = 4'h0;
  localparam bit [3:0] DAT_WRITE_DATA = 4'h3;
  localparam bit [3:0] DAT_COMP_DATA = 4'h4;

  localparam bit [1:0] RESP_ERR_OK = 2'b00;
  localparam bit [1:0] RESP_ERR_DERR = 2'b10;
  localparam bit [1:0] RESP_ERR_NDERR = 2'b11;

  // Link states as LINK_STATUS shows them
  localparam bit [1:0] LINK_STOP = 2'd0;
  localparam bit [1:0] LINK_ACTIVATE = 2'd1;
  localparam bit [1:0] LINK_RUN = 2'd2;
  localparam bit [1:0] LINK_DEACTIVATE = 2'd3;

  // One AHB-Lite transfer
  class ahb_op;
    bit write;
    bit [11:0] address;
    bit [2:0] size = 3'd2;
    bit [31:0] wdata;
    bit [31:0] rdata;
    bit error;
    bit done;
    bit select = 1;
    bit [1:0] trans = 2'b10;
    // A transfer to the other slave on the bus, which adds this many wait states (-1: random)
    bit other = 0;
    int other_waits = -1;
    // Edge after hresetn rose at which the address phase was taken (0 while hresetn was low)
    int taken_edge;
    int waits;
    bit held;
  endclass

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_NODE_ID = 12'h008;
  localparam bit [11:0] REG_COMPLETER_ID = 12'h00C;
  localparam bit [11:0] REG_MEM_ATTR = 12'h010;
  localparam bit [11:0] REG_STATUS = 12'h020;
  localparam bit [11:0] REG_LINK_STATUS = 12'h024;
  localparam bit [11:0] REG_COUNT_BASE = 12'h030;
  localparam bit [11:0] REG_ERR_ADDR_LO = 12'h060;
  localparam bit [11:0] REG_ERR_ADDR_HI = 12'h064;
  localparam bit [31:0] ID_VALUE = 32'h574C_4B01;

  // Event counters in STATUS bit order
  localparam int EV_RETRY = 0;
  localparam int EV_WRITE_ERR = 1;
  localparam int EV_READ_ERR = 2;
  localparam int EV_UR = 3;
  localparam int EV_MALFORMED = 4;
  localparam int EV_POISONED = 5;
  localparam int EV_MESSAGE = 6;
  localparam int EV_UNEXPECTED = 7;
  localparam int EV_PCRD_GRANT = 8;
  localparam int EVENTS = 9;

  function automatic string event_name(int index);
    case (index)
      EV_RETRY: return "RETRY";
      EV_WRITE_ERR: return "WRITE_ERR";
      EV_READ_ERR: return "READ_ERR";
      EV_UR: return "UR";
      EV_MALFORMED: return "MALFORMED";
      EV_POISONED: return "POISONED";
      EV_MESSAGE: return "MESSAGE";
      EV_UNEXPECTED: return "UNEXPECTED";
      default: return "PCRD_GRANT";
    endcase
  endfunction

  // Error injection kinds, chosen by line address
  localparam int ERR_NONE = 0;
  localparam int ERR_DERR = 1;
  localparam int ERR_NDERR = 2;
  localparam int ERR_RETRY = 3;

  // Memory contents of a line that nothing has written
  function automatic bit [511:0] initial_line(longint line);
    bit [511:0] image;
    longint unsigned mix;
    mix = 64'(line) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
    for (int i = 0; i < 8; i++) begin
      mix ^= mix >> 29;
      mix *= 64'hBF58_476D_1CE4_E5B9;
      mix ^= mix >> 32;
      image[64 * i +: 64] = mix;
    end
    return image;
  endfunction

endpackage
