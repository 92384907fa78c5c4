`timescale 1ps / 1ps

module reset_xsim_tb;

  localparam int DIR_HALF = 555;
  localparam int RING_HALF = 5000;
  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 4;
  localparam int WALK_CYCLES = 320;

  logic dir_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic dir_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  wire host_rxlinkactiveack;
  wire host_txlinkactivereq;
  wire host_rxsnplcrdv;
  wire host_txrspflitv;
  wire acc0_req_ready;
  wire acc1_req_ready;
  wire acc0_cmp_valid;
  wire acc1_cmp_valid;
  wire acc_snp_valid;
  wire acc_snprsp_ready;
  wire mem_awvalid;
  wire mem_wvalid;
  wire mem_bready;
  wire mem_arvalid;
  wire mem_rready;
  wire ring_out_valid;

  // The ring clock starts 3.3 ns late so that its edges fall between directory edges.
  always #DIR_HALF dir_clk = ~dir_clk;
  initial begin
    #3300;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  sdir dut (
    .dir_clk              (dir_clk),
    .dir_rst_n            (dir_rst_n),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              ('0),
    .scan_out             (),
    .host_rxlinkactivereq (1'b0),
    .host_rxlinkactiveack (host_rxlinkactiveack),
    .host_txlinkactivereq (host_txlinkactivereq),
    .host_txlinkactiveack (1'b0),
    .host_rxsnpflitv      (1'b0),
    .host_rxsnpflit       ('0),
    .host_rxsnplcrdv      (host_rxsnplcrdv),
    .host_txrspflitv      (host_txrspflitv),
    .host_txrspflit       (),
    .host_txrsplcrdv      (1'b0),
    .acc0_req_valid       (1'b0),
    .acc0_req_ready       (acc0_req_ready),
    .acc0_req_data        ('0),
    .acc1_req_valid       (1'b0),
    .acc1_req_ready       (acc1_req_ready),
    .acc1_req_data        ('0),
    .acc0_cmp_valid       (acc0_cmp_valid),
    .acc0_cmp_ready       (1'b0),
    .acc0_cmp_data        (),
    .acc1_cmp_valid       (acc1_cmp_valid),
    .acc1_cmp_ready       (1'b0),
    .acc1_cmp_data        (),
    .acc_snp_valid        (acc_snp_valid),
    .acc_snp_ready        (1'b0),
    .acc_snp_data         (),
    .acc_snprsp_valid     (1'b0),
    .acc_snprsp_ready     (acc_snprsp_ready),
    .acc_snprsp_data      ('0),
    .mem_awvalid          (mem_awvalid),
    .mem_awready          (1'b0),
    .mem_awid             (),
    .mem_awaddr           (),
    .mem_awlen            (),
    .mem_awsize           (),
    .mem_awburst          (),
    .mem_wvalid           (mem_wvalid),
    .mem_wready           (1'b0),
    .mem_wdata            (),
    .mem_wstrb            (),
    .mem_wlast            (),
    .mem_bvalid           (1'b0),
    .mem_bready           (mem_bready),
    .mem_bid              ('0),
    .mem_bresp            ('0),
    .mem_arvalid          (mem_arvalid),
    .mem_arready          (1'b0),
    .mem_arid             (),
    .mem_araddr           (),
    .mem_arlen            (),
    .mem_arsize           (),
    .mem_arburst          (),
    .mem_rvalid           (1'b0),
    .mem_rready           (mem_rready),
    .mem_rid              ('0),
    .mem_rdata            ('0),
    .mem_rresp            ('0),
    .mem_rlast            (1'b0),
    .ring_in_valid        (1'b0),
    .ring_in_data         ('0),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        ()
  );

  // control outputs
  localparam int OUTPUTS = 16;
  wire [OUTPUTS-1:0] control = {
    host_rxlinkactiveack, host_txlinkactivereq, host_rxsnplcrdv, host_txrspflitv,
    acc0_req_ready, acc1_req_ready, acc0_cmp_valid, acc1_cmp_valid,
    acc_snp_valid, acc_snprsp_ready, mem_awvalid, mem_wvalid,
    mem_bready, mem_arvalid, mem_rready, ring_out_valid
  };
  string names [OUTPUTS] = '{
    "host_rxlinkactiveack", "host_txlinkactivereq", "host_rxsnplcrdv", "host_txrspflitv",
    "acc0_req_ready", "acc1_req_ready", "acc0_cmp_valid", "acc1_cmp_valid",
    "acc_snp_valid", "acc_snprsp_ready", "mem_awvalid", "mem_wvalid",
    "mem_bready", "mem_arvalid", "mem_rready", "ring_out_valid"
  };

  bit monitoring = 1'b0;
  bit [OUTPUTS-1:0] unknown = '0;
  bit [OUTPUTS-1:0] reported = '0;

  task automatic check(input string point);
    int count = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      logic value;
      value = control[OUTPUTS - 1 - index];
      if (value !== 1'b0 && value !== 1'b1) begin
        $display("FAIL %s is %b %s (%0t ps)", names[index], value, point, $time);
        unknown[index] = 1'b1;
        count++;
      end
    end
    $display("%s: %0d of %0d control outputs known, values %b", point, OUTPUTS - count, OUTPUTS, control);
  endtask

  // Between the checkpoints every sample of every control output must be known too.
  always @(negedge dir_clk)
    if (monitoring)
      for (int index = 0; index < OUTPUTS; index++)
        if (^control[OUTPUTS - 1 - index] === 1'bx && !reported[index]) begin
          $display("FAIL %s is %b between the checks (%0t ps)", names[index], control[OUTPUTS - 1 - index], $time);
          reported[index] = 1'b1;
          unknown[index] = 1'b1;
        end

  initial begin
    $write("checked outputs:");
    for (int index = 0; index < OUTPUTS; index++)
      $write(" %s", names[index]);
    $write("\n");

    repeat (RESET_CYCLES) @(negedge dir_clk);
    check("in reset");

    dir_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge ring_clk);
    check("after reset");

    monitoring = 1'b1;
    repeat (WALK_CYCLES) @(negedge dir_clk);
    monitoring = 1'b0;
    check("after the walk");

    if (unknown == '0) begin
      $display("reset_xsim: PASS");
    end else begin
      $write("reset_xsim: FAIL, unknown:");
      for (int index = 0; index < OUTPUTS; index++)
        if (unknown[index])
          $write(" %s", names[index]);
      $write("\n");
    end
    $finish;
  end

endmodule
