// Work bank SRAM (512x32) with registered pins, whole words only
module iru_sram_512x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Request registers
  logic request_q;
  logic write_q;

  always_ff @(posedge clk) begin
    request_q <= request;
    write_q <= request & write;
  end

  // The address loads only with a request, and the write data only with a
  // write, since the macro ignores its pins in other cycles.
  logic address_clock;
  logic write_clock;

  iru_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (request),
    .test_enable(test_enable),
    .gated_clock(address_clock)
  );

  iru_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (request & write),
    .test_enable(test_enable),
    .gated_clock(write_clock)
  );

  logic [8:0]  address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge address_clock) begin
    address_q <= address;
  end

  always_ff @(posedge write_clock) begin
    write_data_q <= write_data;
  end

  // Macro
  logic [31:0] macro_data;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (request_q),
    .A_WEN       (write_q),
    .A_REN       (request_q & ~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ('1),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The read data is registered right at the pins because the macro's
  // clock-to-output takes most of the cycle at the slow corner. It loads only
  // at the edge after a read, which is the only time that it is used.
  logic read_q;
  logic read_clock;

  always_ff @(posedge clk) begin
    read_q <= request_q & ~write_q;
  end

  iru_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_q),
    .test_enable(test_enable),
    .gated_clock(read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= macro_data;
  end

endmodule
