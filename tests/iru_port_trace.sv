// Output ports of iru at every edge of clk and ring_clk, bound into the testbench's dut

module iru_port_trace (
  input logic        clk,
  input logic        ring_clk,
  input logic        in_ready,
  input logic        out_valid,
  input logic [31:0] out_data,
  input logic        out_last,
  input logic        out_repaired,
  input logic        out_overflow,
  input logic        ring_out,
  input logic [7:0]  scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // The ports are taken as a clocking block samples them, just before the edge, so that the testbench's
  // drives at the same edge cannot race the trace.
  clocking clk_rise @(posedge clk);
    input in_ready, out_valid, out_data, out_last, out_repaired, out_overflow, ring_out, scan_out;
  endclocking

  clocking clk_fall @(negedge clk);
    input in_ready, out_valid, out_data, out_last, out_repaired, out_overflow, ring_out, scan_out;
  endclocking

  clocking ring_rise @(posedge ring_clk);
    input in_ready, out_valid, out_data, out_last, out_repaired, out_overflow, ring_out, scan_out;
  endclocking

  clocking ring_fall @(negedge ring_clk);
    input in_ready, out_valid, out_data, out_last, out_repaired, out_overflow, ring_out, scan_out;
  endclocking

  // Trace file
  int     trace;
  string  path;
  longint clk_edges = 0;
  longint ring_edges = 0;
  string  clk_ports = "";
  string  ring_ports = "";

  initial begin
    if (!$value$plusargs("port_trace=%s", path))
      $fatal(1, "iru_port_trace: no +port_trace=FILE given");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "iru_port_trace: cannot write %s", path);
    $fdisplay(trace, "# Port trace of iru, written by tests/iru_port_trace.sv");
    $fdisplay(trace, "# clock edge kind time_ps in_ready out_valid out_data out_last out_repaired out_overflow",
              " ring_out scan_out");
  end

  // A line is written only where the ports differ from the last edge of the same clock, so two traces
  // agree at every edge exactly when their lines agree.
  task automatic note(string clock, longint edge_count, string kind, string ports, inout string last_ports);
    if (ports != last_ports)
      $fdisplay(trace, "%s %0d %s %0d %s", clock, edge_count, kind, longint'($realtime * 1000.0), ports);
    last_ports = ports;
  endtask

  // Edges
  always @(clk_rise) begin
    clk_edges++;
    note("clk", clk_edges, "rise", $sformatf("%b %b %h %b %b %b %b %h", clk_rise.in_ready, clk_rise.out_valid,
         clk_rise.out_data, clk_rise.out_last, clk_rise.out_repaired, clk_rise.out_overflow, clk_rise.ring_out,
         clk_rise.scan_out), clk_ports);
  end

  always @(clk_fall) begin
    clk_edges++;
    note("clk", clk_edges, "fall", $sformatf("%b %b %h %b %b %b %b %h", clk_fall.in_ready, clk_fall.out_valid,
         clk_fall.out_data, clk_fall.out_last, clk_fall.out_repaired, clk_fall.out_overflow, clk_fall.ring_out,
         clk_fall.scan_out), clk_ports);
  end

  always @(ring_rise) begin
    ring_edges++;
    note("ring_clk", ring_edges, "rise", $sformatf("%b %b %h %b %b %b %b %h", ring_rise.in_ready,
         ring_rise.out_valid, ring_rise.out_data, ring_rise.out_last, ring_rise.out_repaired, ring_rise.out_overflow,
         ring_rise.ring_out, ring_rise.scan_out), ring_ports);
  end

  always @(ring_fall) begin
    ring_edges++;
    note("ring_clk", ring_edges, "fall", $sformatf("%b %b %h %b %b %b %b %h", ring_fall.in_ready,
         ring_fall.out_valid, ring_fall.out_data, ring_fall.out_last, ring_fall.out_repaired, ring_fall.out_overflow,
         ring_fall.ring_out, ring_fall.scan_out), ring_ports);
  end

  // The end line tells a finished run from one cut short
  final begin
    $fdisplay(trace, "end %0d %0d %0d", clk_edges, ring_edges, longint'($realtime * 1000.0));
    $fclose(trace);
  end

endmodule

bind iru iru_port_trace u_port_trace (.*);
