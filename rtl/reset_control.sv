// Reset sequencing of the core and link domains and of the crossing FIFOs.
module reset_control (
  input  logic clk_core,
  input  logic clk_link,
  input  logic rst_core_n,
  input  logic rst_link_n,
  input  logic scan_mode,
  output logic core_rst_n,
  output logic link_rst_n,
  output logic core_xfifo_rst_n,
  output logic link_xfifo_rst_n,
  output logic link_storage_rst_n,
  output logic port_open
);

  logic link_reset_synced;
  logic core_pin_synced;        // rst_core_n seen in clk_link
  logic core_acknowledge_n;
  logic link_xfifo_released;
  logic link_xfifo_request_n;
  logic core_request_n;
  logic link_storage_released;
  logic core_xfifo_input;
  logic core_reset_synced;
  logic core_xfifo_synced;
  logic core_running_synced;

  // LINK DOMAIN
  // A link reset reaches the link domain only as data through this
  // synchronizer, so the link domain and the link sides of the crossings
  // enter reset just after a clk_link edge and are cleared before the next
  // one. The command FIFO's words, which are not in that reset, and every
  // other clk_link register outside it never load from a register while it
  // clears. Outside scan_mode rst_link_n reaches a clear only through the
  // core reset request, and only while rst_core_n is low.
  sync_2ff u_link_reset_sync (
    .clk   (clk_link),
    .rst_n (1'b1),
    .d     (rst_link_n),
    .q     (link_reset_synced)
  );

  assign link_rst_n = scan_mode ? rst_link_n : link_reset_synced;

  sync_2ff u_core_pin_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (rst_core_n),
    .q     (core_pin_synced)
  );

  // The acknowledge comes one edge after the port has closed. It is held
  // while the link domain is in reset, so a core reset then asserts at once
  // and stays asserted when the link leaves reset first.
  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      core_acknowledge_n <= 1'b0;
    end else begin
      core_acknowledge_n <= core_pin_synced || port_open;
    end
  end

  // Link sides of the crossings
  assign link_xfifo_request_n = scan_mode ? rst_link_n : link_reset_synced && core_acknowledge_n;

  always_ff @(posedge clk_link or negedge link_xfifo_request_n) begin
    if (!link_xfifo_request_n) begin
      link_xfifo_released <= 1'b0;
    end else begin
      link_xfifo_released <= 1'b1;
    end
  end

  assign link_xfifo_rst_n = scan_mode ? rst_link_n : link_xfifo_released;

  // CORE DOMAIN
  // With both pins low the core reset asserts at once, so that it does not
  // wait for the link domain's synchronizer after power-up.
  assign core_request_n = scan_mode ? rst_core_n : rst_core_n || (core_acknowledge_n && rst_link_n);

  // Command FIFO words
  // The core side reads these words until its own reset, which a link reset
  // reaches only through a synchronizer, so a link reset alone leaves them.
  // They are reset with the core reset request.
  sync_2ff u_link_storage_sync (
    .clk   (clk_link),
    .rst_n (core_request_n),
    .d     (1'b1),
    .q     (link_storage_released)
  );

  assign link_storage_rst_n = scan_mode ? rst_link_n : link_storage_released;

  sync_2ff u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (core_request_n),
    .d     (1'b1),
    .q     (core_reset_synced)
  );

  assign core_rst_n = scan_mode ? rst_core_n : core_reset_synced;

  // Core sides of the crossings leave reset two cycles after the core logic.
  // A link reset reaches them as data through this synchronizer, so they
  // enter reset just after a clk_core edge and are cleared before the next
  // one, and the core registers outside them never sample them while they
  // clear. The words of the drain and response FIFOs, which the link side
  // reads, are not in this reset but in the core reset.
  assign core_xfifo_input = core_reset_synced && rst_link_n;

  sync_2ff u_core_xfifo_sync (
    .clk   (clk_core),
    .rst_n (core_request_n),
    .d     (core_xfifo_input),
    .q     (core_xfifo_synced)
  );

  assign core_xfifo_rst_n = scan_mode ? rst_core_n : core_xfifo_synced;

  // PORT
  sync_2ff u_core_running_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (core_xfifo_synced),
    .q     (core_running_synced)
  );

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      port_open <= 1'b0;
    end else begin
      port_open <= core_pin_synced && core_acknowledge_n && link_xfifo_released && link_storage_released
                   && core_running_synced;
    end
  end

endmodule
