// Dumps partition 0's ports in the workload, from reset to the end of the
// full-load window; placement and repair price power by it.
module workload_ports;
  string file;
  int unsigned until_ns;

  initial begin
    if (!$value$plusargs("ports_vcd=%s", file) || !$value$plusargs("ports_until_ns=%d", until_ns)) begin
      $fatal(1, "workload_ports: +ports_vcd and +ports_until_ns are needed");
    end
    $dumpfile(file);
    $dumpvars(1, mceq_tb.dut.u_carrier0);
    #until_ns;
    $dumpoff;
  end
endmodule

bind mceq_tb workload_ports u_workload_ports ();
