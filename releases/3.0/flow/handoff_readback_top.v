// Read-back top: the hand-off block as the SoC instantiates it, every port straight to a port of the top
module iru_readback (
    input         clk,
    input         rst_n,
    input         in_valid,
    input  [31:0] in_data,
    input         in_last,
    output        in_ready,
    output        out_valid,
    output [31:0] out_data,
    output        out_last,
    output        out_repaired,
    output        out_overflow,
    input         out_ready,
    input         ring_clk,
    input         ring_rst_n,
    input         ring_in,
    input         ring_shift,
    input         ring_update,
    output        ring_out,
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out
);

    iru u_iru (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .in_last      (in_last),
        .in_ready     (in_ready),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_last     (out_last),
        .out_repaired (out_repaired),
        .out_overflow (out_overflow),
        .out_ready    (out_ready),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_in      (ring_in),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_out     (ring_out),
        .scan_en      (scan_en),
        .scan_mode    (scan_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

endmodule
