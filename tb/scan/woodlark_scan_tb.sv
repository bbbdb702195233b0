// Scan shift through every chain of the gate-level netlist
`timescale 1ns/1ps

module woodlark_scan_tb;

  localparam integer CHAINS = 16;
  localparam integer FLUSH_CYCLES = 64;
  localparam integer HISTORY = 16384;
  localparam real HALF_PERIOD_NS = 5.0;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg scan_en = 1'b1;
  reg test_mode = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Both clocks at the shift rate
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) hclk = ~hclk;

  // Functional inputs held low, functional outputs left open
  woodlark_iob dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .hclk                (hclk),
    .hresetn             (hresetn),
    .tlp_rx_valid        (1'b0),
    .tlp_rx_ready        (),
    .tlp_rx_sop          (1'b0),
    .tlp_rx_eop          (1'b0),
    .tlp_rx_hdr          (128'd0),
    .tlp_rx_data         (256'd0),
    .tlp_rx_dwen         (8'd0),
    .tlp_rx_np_ready     (),
    .tlp_tx_valid        (),
    .tlp_tx_ready        (1'b0),
    .tlp_tx_sop          (),
    .tlp_tx_eop          (),
    .tlp_tx_hdr          (),
    .tlp_tx_data         (),
    .tlp_tx_dwen         (),
    .chi_txreq_flitpend  (),
    .chi_txreq_flitv     (),
    .chi_txreq_flit      (),
    .chi_txreq_lcrdv     (1'b0),
    .chi_txrsp_flitpend  (),
    .chi_txrsp_flitv     (),
    .chi_txrsp_flit      (),
    .chi_txrsp_lcrdv     (1'b0),
    .chi_txdat_flitpend  (),
    .chi_txdat_flitv     (),
    .chi_txdat_flit      (),
    .chi_txdat_lcrdv     (1'b0),
    .chi_rxrsp_flitpend  (1'b0),
    .chi_rxrsp_flitv     (1'b0),
    .chi_rxrsp_flit      (73'd0),
    .chi_rxrsp_lcrdv     (),
    .chi_rxdat_flitpend  (1'b0),
    .chi_rxdat_flitv     (1'b0),
    .chi_rxdat_flit      (382'd0),
    .chi_rxdat_lcrdv     (),
    .chi_txlinkactivereq (),
    .chi_txlinkactiveack (1'b0),
    .chi_rxlinkactivereq (1'b0),
    .chi_rxlinkactiveack (),
    .chi_txsactive       (),
    .chi_rxsactive       (1'b0),
    .ahb_hsel            (1'b0),
    .ahb_haddr           (12'd0),
    .ahb_htrans          (2'd0),
    .ahb_hwrite          (1'b0),
    .ahb_hsize           (3'd0),
    .ahb_hburst          (3'd0),
    .ahb_hprot           (4'd0),
    .ahb_hwdata          (32'd0),
    .ahb_hready          (1'b1),
    .ahb_hreadyout       (),
    .ahb_hrdata          (),
    .ahb_hresp           (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Chain list from scripts/check_chains.tcl
  integer length [0:CHAINS-1];
  reg invert [0:CHAINS-1];
  reg [8*8-1:0] clock_name [0:CHAINS-1];
  integer longest;

  task automatic read_chain_list(input reg [8*1024-1:0] path, output integer errors);
    integer file;
    integer index;
    integer chain_length;
    integer chain_inversions;
    integer found;
    integer status;
    reg [8*8-1:0] clock;
    reg [8*1024-1:0] line;
    begin
      errors = 0;
      found = 0;
      for (index = 0; index < CHAINS; index = index + 1) begin
        length[index] = -1;
      end
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("chain list %0s cannot be read", path);
        errors = 1;
      end else begin
        while (!$feof(file)) begin
          line = 0;
          status = $fgets(line, file);
          if (status > 0 && $sscanf(line, "chain %d clock %s length %d inversions %d",
                                    index, clock, chain_length, chain_inversions) == 4) begin
            if (index < 0 || index >= CHAINS || length[index] != -1 || chain_length < 1) begin
              $display("chain list: bad entry %0s", line);
              errors = errors + 1;
            end else begin
              length[index] = chain_length;
              invert[index] = chain_inversions % 2;
              clock_name[index] = clock;
              found = found + 1;
            end
          end
        end
        $fclose(file);
        if (found != CHAINS) begin
          $display("chain list: %0d chains, %0d expected", found, CHAINS);
          errors = errors + 1;
        end
      end
    end
  endtask

  // One 32-bit xorshift generator a chain, each from its own seed
  reg [31:0] state [0:CHAINS-1];

  function automatic [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  reg [CHAINS-1:0] history [0:HISTORY-1];
  integer correct [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer unknown [0:CHAINS-1];
  integer first_miss [0:CHAINS-1];
  reg expected_at_miss [0:CHAINS-1];
  reg actual_at_miss [0:CHAINS-1];

  reg [8*1024-1:0] list_path;
  integer errors;
  integer cycles;
  integer cycle;
  integer index;
  integer failed;
  reg expected;
  reg actual;

  initial begin
    if (!$value$plusargs("chains=%s", list_path)) begin
      $display("scan shift: no +chains=FILE given");
      $display("scan shift: 1 failed");
      $fatal(1);
    end
    read_chain_list(list_path, errors);
    longest = 0;
    for (index = 0; index < CHAINS; index = index + 1) begin
      if (errors == 0 && length[index] > longest) begin
        longest = length[index];
      end
    end
    cycles = longest + FLUSH_CYCLES;
    if (errors == 0 && cycles >= HISTORY) begin
      $display("scan shift: %0d cycles do not fit the %0d-cycle history", cycles, HISTORY);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $display("scan shift: %0d failed", errors);
      $fatal(1);
    end

    for (index = 0; index < CHAINS; index = index + 1) begin
      state[index] = 32'h9e3779b9 ^ (32'h01000193 * (index + 1));
      correct[index] = 0;
      wrong[index] = 0;
      unknown[index] = 0;
      first_miss[index] = -1;
    end

    // Reset pulse through the bypassed synchronizers, then shift
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (2) @(negedge clk);

    // Inputs change and outputs are sampled on the falling edge, so the sample
    // taken after c shift edges shows the input applied c - length cycles before
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      for (index = 0; index < CHAINS; index = index + 1) begin
        if (cycle >= length[index]) begin
          expected = history[cycle - length[index]][index] ^ invert[index];
          actual = scan_out[index];
          if (actual === expected) begin
            correct[index] = correct[index] + 1;
          end else begin
            wrong[index] = wrong[index] + 1;
            if (actual !== 1'b0 && actual !== 1'b1) begin
              unknown[index] = unknown[index] + 1;
            end
            if (first_miss[index] < 0) begin
              first_miss[index] = cycle;
              expected_at_miss[index] = expected;
              actual_at_miss[index] = actual;
            end
          end
        end
      end
      if (cycle < cycles) begin
        for (index = 0; index < CHAINS; index = index + 1) begin
          state[index] = xorshift(state[index]);
          history[cycle][index] = state[index][0];
        end
        scan_in = history[cycle];
      end
      @(negedge clk);
    end

    failed = 0;
    for (index = 0; index < CHAINS; index = index + 1) begin
      if (wrong[index] == 0 && correct[index] > FLUSH_CYCLES) begin
        $display("chain %2d %-4s length %5d polarity %-4s pass: %0d of %0d cycles match",
                 index, clock_name[index], length[index], invert[index] ? "odd" : "even",
                 correct[index], correct[index]);
      end else begin
        failed = failed + 1;
        $display("chain %2d %-4s length %5d polarity %-4s MISS: %0d of %0d cycles wrong, %0d unknown, first at cycle %0d (expected %b, got %b)",
                 index, clock_name[index], length[index], invert[index] ? "odd" : "even",
                 wrong[index], correct[index] + wrong[index], unknown[index], first_miss[index],
                 expected_at_miss[index], actual_at_miss[index]);
      end
    end
    $display("scan shift: %0d chains, %0d shift cycles, longest chain %0d", CHAINS, cycles, longest);
    $display("scan shift: %0d failed", failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
