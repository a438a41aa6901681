// Four-state run of the top from an unknown state through reset.
`timescale 1ns / 1ps
module reset_x_tb;

  // PORTS
  logic        clk_core = 0;
  logic        clk_link = 0;
  logic        rst_core_n = 0;
  logic        rst_link_n = 0;
  logic [11:0] adc_hg0 = '0, adc_hg1 = '0, adc_hg2 = '0, adc_hg3 = '0;
  logic [11:0] adc_lg0 = '0, adc_lg1 = '0, adc_lg2 = '0, adc_lg3 = '0;
  logic [11:0] phase_rf = '0;
  logic [9:0]  phase_bucket = '0;
  wire  [31:0] fb_word0, fb_word1, fb_word2, fb_word3;
  wire         fb_valid;
  wire  [31:0] link_ro_data;
  wire         link_ro_valid;
  logic        link_ro_ready = 1'b1;
  logic [15:0] link_cfg_data = '0;
  logic        link_cfg_valid = 1'b0;
  wire         link_cfg_ready;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [39:0] scan_in = '0;
  wire  [39:0] scan_out;

  skua_ldm dut (.*);

  // CLOCKS
  always #4.35 clk_core = ~clk_core;
  always #6.25 clk_link = ~clk_link;

  // CHECKS
  // Sampled on every edge of either clock from four link cycles into reset,
  // by which time both domains are held, to the end of the run.
  bit checking = 0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(string edge_name);
    if (checking) begin
      samples++;
      if ($isunknown({link_ro_valid, link_cfg_ready, fb_valid})) begin
        if (unknown < 5)
          $display("%t %s: link_ro_valid %b link_cfg_ready %b fb_valid %b", $time, edge_name,
                   link_ro_valid, link_cfg_ready, fb_valid);
        unknown++;
      end
    end
  endtask

  always @(posedge clk_core) sample("clk_core");
  always @(posedge clk_link) sample("clk_link");

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk_link);
    checking = 1;
    repeat (6) @(posedge clk_link);
    @(negedge clk_link);
    rst_link_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (600) @(posedge clk_core);

    $display("reset_x: %0d samples, %0d with a control output unknown", samples, unknown);
    if (unknown > 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end

endmodule
