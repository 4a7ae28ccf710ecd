// ============================================================================
// sre_host.sv   Host link: recovered lane clocks and PHY words
// ============================================================================

`timescale 1ns/1fs

module sre_host
  import sre_tb_pkg::*;
  import sre_link_pkg::*;
(
  output wire [LANES-1:0]       rx_clk,
  output wire [LANES-1:0][65:0] rx_data
);

  // Set by the testbench at time zero
  sre_link link;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    bit        clock = 1'b0;
    bit [65:0] line  = '0;
    longint    rise  = 0;

    assign rx_clk[lane]  = clock;
    assign rx_data[lane] = line;

    // Every edge is placed from its own edge count in whole femtoseconds, so
    // a lane keeps its frequency offset exactly over any run length.
    initial begin
      longint edge_number;
      longint now_fs;
      longint next_fs;
      edge_number = 0;
      now_fs      = 1000;
      #1ps;
      forever begin
        next_fs = link.rise_time(lane, edge_number);
        #(real'(next_fs - now_fs) * 1.0e-6);
        now_fs = next_fs;
        rise   = next_fs;
        clock  = 1'b1;
        next_fs = link.fall_time(lane, edge_number);
        #(real'(next_fs - now_fs) * 1.0e-6);
        now_fs = next_fs;
        clock  = 1'b0;
        edge_number++;
      end
    end

    always @(posedge clock) begin
      link.transmit(lane, rise);
      line <= link.line_out[lane];
    end
  end

endmodule
