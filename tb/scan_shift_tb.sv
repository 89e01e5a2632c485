// Scan shift test of the mcs_top netlist through all 16 chains
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int HALF_PERIOD = 5;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              tck = 1'b0;
  logic              trst_n = 1'b1;
  logic              tms = 1'b1;
  logic              tdi = 1'b0;
  wire               tdo;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire  [3:0]   enq_ready;
  wire  [31:0]  enq_full;
  wire          xbar_valid;
  wire  [191:0] xbar_sel;
  wire  [3:0]   rel_valid;
  wire          rel_type;
  wire  [19:0]  rel_input;
  wire  [63:0]  rel_ptr;
  wire  [127:0] rel_fanout;
  wire  [31:0]  rel_seq;

  mcs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .enq_valid  (4'b0000),
    .enq_ready  (enq_ready),
    .enq_type   (1'b0),
    .enq_input  (20'd0),
    .enq_desc   (256'd0),
    .enq_full   (enq_full),
    .xbar_valid (xbar_valid),
    .xbar_sel   (xbar_sel),
    .rel_valid  (rel_valid),
    .rel_type   (rel_type),
    .rel_input  (rel_input),
    .rel_ptr    (rel_ptr),
    .rel_fanout (rel_fanout),
    .rel_seq    (rel_seq)
  );

  int lengths [CHAINS];
  bit inverts [CHAINS];
  int longest;
  int cycles;
  int seed;

  // Every bit driven into a chain is kept, so that the bit leaving it can be checked against
  // the one that entered length cycles earlier.
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int broken;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), lengths[k]) || lengths[k] < 1) begin
        $display("scan_shift: FAIL, no length for chain %0d", k);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), inverts[k])) begin
        $display("scan_shift: FAIL, no inversion for chain %0d", k);
        $finish;
      end
      longest = (lengths[k] > longest) ? lengths[k] : longest;
      checked[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // A first load fills every chain, and a second one pushes the first out past scan_out.
    cycles = 2 * longest + 8;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = 1'($urandom);
        sent[k].push_back(scan_in[k]);
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;

      // scan_out now shows the bit that entered lengths[k] edges ago
      for (int k = 0; k < CHAINS; k++) begin
        if (sent[k].size() >= lengths[k]) begin
          checked[k]++;
          if (scan_out[k] !== (sent[k][sent[k].size() - lengths[k]] ^ inverts[k])) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = cycle;
            end
          end
        end
      end
    end

    broken = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] > 0 || checked[k] < lengths[k]) begin
        broken++;
        $display("scan_shift: chain %0d broken, %0d of %0d bits wrong, first after edge %0d (length %0d)",
                 k, mismatches[k], checked[k], first_mismatch[k] + 1, lengths[k]);
      end else begin
        $display("scan_shift: chain %0d passes, %0d flops, %0d bits compared", k, lengths[k], checked[k]);
      end
    end
    if (broken == 0) begin
      $display("scan_shift: PASS, %0d chains shifted over %0d cycles", CHAINS, cycles);
    end else begin
      $display("scan_shift: FAIL, %0d of %0d chains broken", broken, CHAINS);
    end
    $finish;
  end

endmodule
