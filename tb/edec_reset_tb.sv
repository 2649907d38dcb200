`timescale 1ns/1ps

// Reset from an unknown start: every register and memory begins unknown, both
// resets are held with both clocks running, and after the release no control
// output may be unknown in any cycle.
module edec_reset_tb;

  localparam real CorePeriod = 1.111;
  localparam real FabPeriod = 1.25;
  localparam int ResetCycles = 6;
  localparam int CheckCycles = 400;

  // clocks and resets
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;

  // dut ports
  logic             bs_valid;
  logic [63:0]      bs_data;
  logic             bs_ready;
  logic [3:0]       bs_room;
  logic [3:0]       tok_valid;
  logic [3:0][31:0] tok_value;
  logic [3:0][7:0]  tok_ctx;
  logic [3:0]       tok_credit;
  logic             scan_en;
  logic [15:0]      scan_in;
  logic [15:0]      scan_out;

  edec dut (
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .bs_valid    (bs_valid),
    .bs_data     (bs_data),
    .bs_ready    (bs_ready),
    .bs_room     (bs_room),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .tok0_valid  (tok_valid[0]),
    .tok0_value  (tok_value[0]),
    .tok0_ctx    (tok_ctx[0]),
    .tok0_credit (tok_credit[0]),
    .tok1_valid  (tok_valid[1]),
    .tok1_value  (tok_value[1]),
    .tok1_ctx    (tok_ctx[1]),
    .tok1_credit (tok_credit[1]),
    .tok2_valid  (tok_valid[2]),
    .tok2_value  (tok_value[2]),
    .tok2_ctx    (tok_ctx[2]),
    .tok2_credit (tok_credit[2]),
    .tok3_valid  (tok_valid[3]),
    .tok3_value  (tok_value[3]),
    .tok3_ctx    (tok_ctx[3]),
    .tok3_credit (tok_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // The fabric clock starts a third of a period late, so the two domains
  // never share an edge.
  initial begin
    forever begin
      #(CorePeriod / 2.0);
      core_clk = !core_clk;
    end
  end

  initial begin
    #(FabPeriod / 3.0);
    forever begin
      #(FabPeriod / 2.0);
      fab_clk = !fab_clk;
    end
  end

  // idle inputs
  initial begin
    bs_valid = 1'b0;
    bs_data = '0;
    tok_credit = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // Both resets are held from time zero and released apart, the core first.
  bit   checking;
  int   core_cycles;
  int   fab_cycles;
  int   failures;

  // The run means nothing unless the registers start unknown.
  initial begin
    #(CorePeriod / 4.0);
    if (!$isunknown(tok_value)) begin
      $fatal(1, "RESET FAIL: the token registers start known (%h)", tok_value);
    end
  end

  initial begin
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    checking = 1'b0;
    repeat (ResetCycles) @(posedge fab_clk);
    #0.2 core_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    #0.2 fab_rst_n = 1'b1;
    checking = 1'b1;
  end

  // checks, mid-cycle in each domain
  always @(negedge fab_clk) begin
    if (checking) begin
      fab_cycles++;
      if ($isunknown({bs_ready, bs_room})) begin
        failures++;
        if (failures <= 10) begin
          $display("fab cycle %0d after release: bs_ready %b bs_room %b", fab_cycles, bs_ready, bs_room);
        end
      end
    end
  end

  // A stitched netlist drives scan_out from the last register of each chain,
  // which may be a data register without reset: the interface specification
  // holds scan_out low only until the chains are stitched. With +stitched,
  // scan_out is left out of the check.
  bit check_scan_out;
  initial check_scan_out = !$test$plusargs("stitched");

  always @(negedge core_clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(tok_valid) || (check_scan_out && $isunknown(scan_out))) begin
        failures++;
        if (failures <= 10) begin
          $display("core cycle %0d after release: tok_valid %b scan_out %h", core_cycles, tok_valid, scan_out);
        end
      end
    end
  end

  initial begin
    wait (checking);
    wait (core_cycles == CheckCycles);
    if (failures > 0) begin
      $error("RESET FAIL: %0d cycles with unknown control outputs", failures);
    end else begin
      $display("RESET PASS: no unknown control output in %0d core and %0d fabric cycles after reset%s",
               core_cycles, fab_cycles, check_scan_out ? "" : " (scan_out not checked: +stitched)");
    end
    $finish;
  end

endmodule
