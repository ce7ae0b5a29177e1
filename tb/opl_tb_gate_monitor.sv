module opl_tb_gate_monitor (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  import opl_tb_pkg::*;

  int stream;
  string path;

  // The slice is taken from the instance path, which holds u_slice0 to u_slice3 in the RTL and in a
  // flattened copy of it alike. Gates outside the slices count as stream -1.
  initial begin
    path = $sformatf("%m");
    stream = -1;
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "u_slice" && path[i + 7] >= "0" && path[i + 7] <= "3")
        stream = int'(path[i + 7] - "0");
    if (stream >= 0)
      gate_monitors[stream]++;
    else
      gate_monitors[4]++;
  end

  // TEST ENABLE
  always @(posedge CLK)
    if (SE !== opl_tb.scan_en)
      fail($sformatf("%s: test enable %b, scan_en %b", path, SE, opl_tb.scan_en));

  // ROOT GATE OF AN IDLE SLICE
  always @(posedge GCLK)
    if (stream >= 0 && cycle >= gate_closed_from[stream])
      fail($sformatf("%s: slice %0d root gate passes a clock edge while the slice is idle", path, stream));

endmodule

// Every ICG cell of the RTL gets a monitor. A netlist has its cells flattened and gets none.
bind ICGx1_ASAP7_75t_R opl_tb_gate_monitor u_gate_monitor (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);
