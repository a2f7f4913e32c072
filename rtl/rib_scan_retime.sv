module rib_scan_retime (
  input  logic        clk,
  input  logic [31:0] port_scan_in,
  output logic [31:0] partition_scan_in,
  input  logic [31:0] partition_scan_out,
  output logic [31:0] port_scan_out
);

  logic [31:0] scan_in_q;
  logic [31:0] scan_out_q;

  // the tester times every scan port against phase 0, so the partitions' chains enter and leave
  // through one phase 0 register each way: phase p then launches or captures 2.5p ns later
  always_ff @(posedge clk) begin
    scan_in_q <= port_scan_in;
    scan_out_q <= partition_scan_out;
  end

  assign partition_scan_in = scan_in_q;
  assign port_scan_out = scan_out_q;

endmodule
