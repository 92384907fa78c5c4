`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 16384;
  localparam int MIN_OVERLAP = 128;

  logic dir_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  // both clock pins at the 100 MHz shift rate
  always #5 dir_clk = ~dir_clk;
  always #5 ring_clk = ~ring_clk;

  sdir dut (
    .dir_clk              (dir_clk),
    .dir_rst_n            (1'b1),
    .ring_clk             (ring_clk),
    .ring_rst_n           (1'b1),
    .test_mode            (1'b1),
    .scan_en              (1'b1),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .host_rxlinkactivereq (1'b0),
    .host_rxlinkactiveack (),
    .host_txlinkactivereq (),
    .host_txlinkactiveack (1'b0),
    .host_rxsnpflitv      (1'b0),
    .host_rxsnpflit       ('0),
    .host_rxsnplcrdv      (),
    .host_txrspflitv      (),
    .host_txrspflit       (),
    .host_txrsplcrdv      (1'b0),
    .acc0_req_valid       (1'b0),
    .acc0_req_ready       (),
    .acc0_req_data        ('0),
    .acc1_req_valid       (1'b0),
    .acc1_req_ready       (),
    .acc1_req_data        ('0),
    .acc0_cmp_valid       (),
    .acc0_cmp_ready       (1'b0),
    .acc0_cmp_data        (),
    .acc1_cmp_valid       (),
    .acc1_cmp_ready       (1'b0),
    .acc1_cmp_data        (),
    .acc_snp_valid        (),
    .acc_snp_ready        (1'b0),
    .acc_snp_data         (),
    .acc_snprsp_valid     (1'b0),
    .acc_snprsp_ready     (),
    .acc_snprsp_data      ('0),
    .mem_awvalid          (),
    .mem_awready          (1'b0),
    .mem_awid             (),
    .mem_awaddr           (),
    .mem_awlen            (),
    .mem_awsize           (),
    .mem_awburst          (),
    .mem_wvalid           (),
    .mem_wready           (1'b0),
    .mem_wdata            (),
    .mem_wstrb            (),
    .mem_wlast            (),
    .mem_bvalid           (1'b0),
    .mem_bready           (),
    .mem_bid              ('0),
    .mem_bresp            ('0),
    .mem_arvalid          (),
    .mem_arready          (1'b0),
    .mem_arid             (),
    .mem_araddr           (),
    .mem_arlen            (),
    .mem_arsize           (),
    .mem_arburst          (),
    .mem_rvalid           (1'b0),
    .mem_rready           (),
    .mem_rid              ('0),
    .mem_rdata            ('0),
    .mem_rresp            ('0),
    .mem_rlast            (1'b0),
    .ring_in_valid        (1'b0),
    .ring_in_data         ('0),
    .ring_out_valid       (),
    .ring_out_data        ()
  );

  logic [MAX_CYCLES-1:0] sent     [CHAINS];
  logic [MAX_CYCLES-1:0] received [CHAINS];
  logic [15:0] lfsr [CHAINS];
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2 * MIN_OVERLAP || cycles > MAX_CYCLES) begin
      $display("FAIL scan shift: +cycles missing or outside %0d to %0d", 2 * MIN_OVERLAP, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 16'hace1 ^ (16'(chain) * 16'h1d3b);

    // Both pins change 2.5 ns after the rising edge, away from both clock edges. A bit
    // put on scan_in in cycle t reaches scan_out in cycle t + L on a chain of L
    // rising-edge flops.
    #2.5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      #10;
    end

    // the smallest delay and polarity that reproduce the sequence sent
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int polarity;
      length = -1;
      polarity = 0;
      for (int delay = 1; delay <= cycles - MIN_OVERLAP && length < 0; delay++) begin
        for (int invert = 0; invert < 2 && length < 0; invert++) begin
          bit match;
          match = 1'b1;
          for (int cycle = delay; cycle < cycles && match; cycle++)
            if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ 1'(invert)))
              match = 1'b0;
          if (match) begin
            length = delay;
            polarity = invert;
          end
        end
      end
      $display("measured chain %0d length %0d inverted %0d", chain, length, polarity);
    end
    $finish;
  end

endmodule
