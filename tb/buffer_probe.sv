module buffer_probe (
  input logic       clk,
  input logic [7:0] used_entries
);

  import tb_pkg::*;

  int port = -1;

  // The port number is taken from the instance path (tb.dut.u_portN...).
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 7 <= path.len(); i++)
      if (path.substr(i, i + 5) == "u_port" && path[i + 6] >= "0" && path[i + 6] <= "3") port = path[i + 6] - "0";
    if (port < 0) $display("ERROR: no port number in the probe path %s", path);
  end

  always @(posedge clk)
    if (port >= 0 && !$isunknown(used_entries) && int'(used_entries) > buffer_peak[port])
      buffer_peak[port] = int'(used_entries);

endmodule

bind rs_correct buffer_probe u_buffer_probe (.clk(clk), .used_entries(used_entries));
